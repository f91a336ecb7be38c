Run 22: make signoff from a clean checkout, release 2.1
=======================================================

Release 2.1 is release 2.0 with two faults of its RTL mended: the notch's LMS took its sign from
the numerator output and settled between two carriers, and a fall of ``rst_n`` reached the APB
side's ``apb_pready`` and ``apb_pslverr`` through different logic (design review L15 and L16).
The RTL, model, vectors, tests and documents are those of commits 0c9fb83 to 87e6cf1.

The run began at 22:47 as ``make signoff NUM_CORES=7`` on fifteen cores (``taskset -c 0-14``) in a
fresh clone of commit 87e6cf1, with ``build/`` linked to an empty folder. It built the layout from
synthesis through the final report of the base stages and release 1.0's layout beside it, and
then stopped in the ECO, on a fault of the flow. Two commits mended the flow, and the run went on
in the same folder from the ECO.

Two faults of the flow
----------------------

The ECO stopped at once, after its report of the base layout::

   clkbuf_2_3__f_clk_tap_5_flops_2_net/X      8      9        (VIOLATED)
   Error: eco.tcl, 19 invalid command name "NULL"

``flow/clock_split.tcl`` numbered its buffers from ``clock_split_0`` in both places that source it.
This layout's clock tree stage had split 18 groups (``clock split: 18 buffers`` in
``4_1_cts.log``), so the ECO's ``dbInst_create`` of ``clock_split_0`` returned NULL. Release 2.0's
ECO had found no clock buffer over the fanout limit, so the collision never showed. Commit 6ab9e1d
starts the split at the first free index. On this layout's routed base database it added
``clock_split_18`` and ``clock_split_19`` for the one leaf buffer with nine sinks
(``clkbuf_2_3__f_clk_tap_5_flops_2_net``).

The script is also an input of the clock tree stage. There it finds no split buffer and names its
buffers from 0 as before, so the stage's result does not depend on the change. The clone was
moved to 6ab9e1d and the stage stamp's hash of the script (``build/flow/stamps/cts``) was set to
the new file's by hand, so that the stamp kept the clock tree stage and the stages built from it.
To check this, the clock tree stage was built again at seven threads, at commit 4ce155e, from
copies of this run's synthesis, floorplan and placement results: its ``4_1_cts.odb`` and
``4_cts.odb`` came out byte for byte this run's (SHA-1 c6f8a19aec7840974b030ee2e808069cb4c28d44).

The next ``make antenna`` then began the floorplan again although the stamp had kept every base
stage, and was stopped within a minute, before it wrote a result. ``flow/stamp.sh`` had piped each
stage's outputs into ``retouch``, which so ran in a subshell, and every stage's dates started
again from the same tick: ``3_1_place_gp_skip_io.odb`` came out 9 microseconds older than
``1_synth.odb``, and ORFS goes by dates. The first sync of the run, ahead of the ECO, had already
dated the kept stages so; the ECO itself reads only the final database, so nothing was rebuilt
then. Commit 9e94db2 reads each stage's list from a process substitution and tests the dates
stage by stage (``make stamp-dates`` fails with the pipe put back). With the clone at 9e94db2,
``make antenna`` kept synthesis to the final report (ORFS only merged the base GDS again, as it
does on every ``make final``) and built the ECO and the antenna stage.

Layout
------

Stage times at seven threads, from the logs: global placement 4.6 min, placement repair 2.0 min,
detailed placement 2.0 min, clock tree 4.9 min, global routing 6.3 min, detailed routing 38 min,
the final report 6.4 min; the ECO's pin access 201 s and detailed routing 647 s; then the antenna
stage's two rounds and its final report. Release 1.0's layout was rebuilt beside it at eight
threads, and ``make release-1.0-check`` found both of its DEFs equal to the recorded digests.

* Synthesis: 89,117 cells by sign-off's count, 1,744,705 um2 with the SRAMs (release 2.0:
  83,802 cells, 1,685,737 um2). Each notch is 47,948 um2 (40,556 in release 2.0).
* Floorplan: utilization 52.3% in the floorplan stage's estimate and 52.04% by
  ``make check-floorplan``, against its bound of 51% (release 2.0: 49.8% and 49.57%). This is the
  miss of design review L17.
* Clock tree: 18 split buffers; the SRAM clocks lead their capture flip-flops by 0.580 to 0.598 ns
  at the stage's own estimate (floor 0.3 ns). The stage's report read setup -1.40 ns on a
  clock-gate enable of the register file and -63.87 ns in total.
* Global routing: no overflow (Metal2 63.3%, Metal3 58.5%, Metal4 15.4%, Metal5 16.4% of their
  resources), setup -0.73 ns and -293.61 ns in total on the estimate without repair, hold +0.04 ns.
* Detailed routing: 0 violations after the last iteration. The final report of the base stages read
  setup +0.34 ns.
* ECO: before it, setup +0.13 ns and hold +0.03 ns on the extracted base layout. It split one
  clock buffer (2 buffers), held 8 nets that are over the fanout limit only through antenna
  diodes, added or resized 24 cells and routed 49 nets again.
* Antenna stage::

     antenna-mend: before: 25 gates over 170 (metal) or 17.0 (via) without a diffusion, on 23 of 98248 signal nets
     antenna-mend: round 1, 25 diodes, detailed route 0 markers
     antenna-mend: round 2, 2 diodes, detailed route 0 markers
     antenna-mend: after: 0 gates over 170 (metal) or 17.0 (via) without a diffusion, on 0 of 98248 signal nets
     antenna-mend: router checker, 0 markers

  The highest ratio before it was 199.5 at Metal4, so no gate was over the deck's 200. It added 27
  cells and routed 726 nets again.

Sign-off
--------

With the clone at e86c48c (documents and the check runner's listed misses beside 9e94db2; no flow
input differs), ``make signoff-run`` ran sign-off with ``--record`` and the kit's extra rules, the
views and ``make antenna-strict`` beside it, and the project's other checks after it. The layouts
target was not run again, since both layouts were complete. It took 1 h 48 min and ended::

   SIGNOFF PASS stronsay_bft: 30 passed; not applicable: rebuilt, levels, faults, record

   release-1.0-check pass      0 s
   signoff-command  pass   5871 s
   bench-120        pass     20 s
   apb-reset-skew   pass     60 s
   scan-check       pass    407 s
   check-floorplan  MISS     16 s
   clock-report     pass    122 s
   xpoint-tracks    pass     13 s
   views            pass   6509 s
   antenna-strict   pass   6509 s
   signoff: 9 passed, 0 failed, 1 listed misses

``make check-floorplan`` printed ``check_floorplan: FAIL utilization 52.04% is outside 48 +-3%``,
the line that ``tests/misses.txt`` lists. Lines from sign-off's report::

   setup/func/slow_1p08V_125C | 0.13406 ns (at least 0), u_notch_5/stage2_valid$_DFF_PN0_/Q to u_notch_5/z[18]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C | 0.049076 ns (at least 0), u_dbuf_0/sram_addr[7]$_DFF_P_/Q to u_dbuf_0/u_sram.u_macro/A_ADDR[7]
   power_mw | 135.15 (at most 137)
   clock_power_mw | 29.104 (at most 29.5)
   clock_arrival_clk_func_slow_1p08V_125C_ns | 1.5563 (at most 2)
   drop/VDD | 0.093333 % (at most 3), 1.12 mV at input3696 (11.01, 997.752)
   top/stronsay_bft | compared 378772 instances, 98440 nets and 397 ports
   deck | ran 862 KLayout rules
   branches | 99.512 % (at least 90), 204 of 205 covered; not rtl/sbft_notch.v:189 (cond_then)

The setup path now ends in the notch: the valid bit of stage 2 selects ``y[n-2]`` for the pole
term, whose sum goes into ``z``. In release 2.0 it ended in a detector's tracker sum (+0.149 ns).
The branch that the bench never takes is the overflow arm of the regressor's saturation.

``runs/signoff.csv`` is this run's ``--record`` output. ``signoff run signoff/stronsay_bft.toml
--release -j 8 --out build/signoff/release`` on the same layout then ended, in 1,066 s::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stronsay_bft: 31 passed; not applicable: rebuilt, levels, faults

It notes that a release leaves the kit's extra rules out above 10,000 cells, so those rest on the
run above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 21)
     - Release 2.1 (run 22)
   * - setup, slow corner
     - +0.149 ns
     - +0.134 ns
   * - hold, fast corner
     - +0.038 ns
     - +0.049 ns
   * - power on the workload, 135 MHz
     - 129.7 mW
     - 135.1 mW (goal 137)
   * - clock network
     - 28.4 mW
     - 29.1 mW (goal 29.5)
   * - mean ``clk`` insertion, slow corner
     - 1.564 ns
     - 1.556 ns
   * - SRAM clock lead, slow corner
     - 0.546 to 0.632 ns
     - 0.581 to 0.590 ns
   * - IR drop, VDD
     - 0.748 mV
     - 1.12 mV
   * - synthesized cells
     - 83,802
     - 89,117
   * - utilization at the floorplan (``make check-floorplan``)
     - 49.57%
     - 52.04% (bound 51%, missed)

Against run 21, power grew by 5.5 mW: 2.2 mW in the flip-flops, which gained the 256 registers
of the eight regressors, 2.6 mW in the combinational logic and 0.7 mW in the clock network.
``make power-parts``::

   flip-flops and latches         8372 cells    44.837 mW
   SRAMs                             4 cells    38.705 mW
   other logic                  367337 cells    22.923 mW
   clock leaf buffers             2286 cells    21.716 mW
   clock tap buffers                84 cells     2.666 mW
   clock gates                     346 cells     1.592 mW
   clock pad buffers               231 cells     1.411 mW
   clock trunk and H-tree           34 cells     1.125 mW

Other checks: the views passed their checks (``views-sdc-check``: 126,126 slacks within 0.010 ns
of the project's SDC, largest difference 0.0012 ns), ``make antenna-strict`` found ``31 rules, 0
markers on 0 gates``, the scan chains shifted 1,249 cycles at 40 ns, ``make clock-report`` passed
at every corner, and the crosspoint's routed track usage was Metal2 21.8%, Metal3 29.8%, Metal4
18.5%, Metal5 14.7%.

The mends and their tests
-------------------------

Before the RTL, offline models of the specified arithmetic compared LMS signs on the notch's own
output (120 MHz sampling, 600-count carriers at 5.5 to 54.5 MHz from ``COEF = 0``, 1,300 samples
at MU 7 and 300 at MU 3, as ``test=notch_lms`` adapts):

* ``y[n-2]`` against ``x[n-3]`` settled up to 9 LSB off single carriers at the band edges at
  k = 4 and kept moving away, since the notch's phase turns the product's sign over a few LSB from
  the null. Rejection 2.5 dB at 5.5 MHz.
* ``y[n-2]`` against ``x[n-3] - r y[n-3]`` is unbiased, but at the band edges at k = 4 its mean
  step is about a quarter of a full step, so at 5.5 MHz it had reached -168 of -491 after the
  1,600 samples.
* ``y[n-2]`` against ``g[n-2]``, the kept form, settled within 1 LSB at every k and frequency, and
  on two carriers 18 dB apart at 135 MHz within 0.7 LSB of the strong one on all eight channels.

``make bench`` then passed every case on the mended RTL and model, with ``test=notch_lms`` at
28.6 to 39.7 dB at k = 4 in the model (26.5 to 42.4 dB before; commit 0c9fb83's message gives
28.4, which is the lowest figure at k = 3). Its new two-carrier phase
measured 0.8 dB on the worst channel of release 2.0's RTL and model (coefficients 3 to 26 LSB off)
and 17.3 to 17.5 dB on release 2.1's (within 0.8 LSB), against a limit of 12 dB.

A first APB mend cleared ``request`` only through ``u_apb_running``. It failed the bench's
``access_held`` assertion in ``test=apb_resets``: the APB reset cleared ``busy`` at once, so the
master's next access loaded the holding registers while the ``clk`` side still captured the
request in flight. The kept form clears ``request`` at once and gates the loads with
``request_seen``. ``make apb-reset-skew`` failed 42 of its 240 cases on release 2.0's RTL, all
with ``apb_pslverr``'s D input late::

   apb-reset-skew: FAIL pslverr late 0.500 ns, rst_n falls 0.020 ns before edge 2: HOLDOFF read ended in cycle 2 with apb_pready, no apb_pslverr and apb_prdata 0x00000004, not 0x00000400

It passed all 240 with no delay on release 2.0's RTL, and all 240 on release 2.1's, in CI and in
this run.

Area
----

Flow synthesis of one notch, as ``make synth`` maps it (``synth_stat.txt``):

.. list-table::
   :header-rows: 1

   * - Notch
     - um2
   * - release 2.0, sign of ``w``
     - 40,556
   * - release 2.1, 16-bit regressor
     - 47,948
   * - 8-bit regressor on inputs shifted by 3, without rounding (not kept; biased)
     - 45,622

The kept outline leaves about 28,000 um2 under the floorplan check's 51%, so even the cut-down
regressor (51.5% by the same reckoning) misses it. The 16-bit regressor was kept.

Not checked, and weaknesses
---------------------------

* The base stages were built at commit 87e6cf1 and the ECO and antenna stage at 9e94db2, with the
  clock tree stage's stamp set by hand; a ``make signoff`` from one commit at the end of this run
  was not done. The clock tree stage rebuilt at 4ce155e matched byte for byte.
* ``make check-floorplan`` misses its bound (L17), and ``check-place`` in ``make ci`` finds two
  unconstrained endpoints at the new synchronizers (L18); both are listed misses.
* The bench never takes the regressor's saturation arm.
* No test skews the APB reset at the holding registers; that argument rests on the RTL.
* The layout was not signed off at 8.333 ns.
