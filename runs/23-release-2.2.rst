Run 23: make signoff from a clean checkout, release 2.2
=======================================================

Release 2.2 is release 2.1 with its notch adaptation mended and the floorplan back within its
utilization budget (design review L17, L18 and L19). A weaker carrier near the null's starting
point held the notch of release 2.1; each channel now acquires on the numerator output after reset
and after every ``COEF`` write, and then tracks on the notch state. The regressor is 12 bits and
the coefficient is the accumulator's integer part, which frees the area that release 2.1's
16-bit regressor took. The reset pins have an input delay on ``apb_clk``, so the level
synchronizers' data inputs are timed. The RTL, model, vectors, tests and constraints are those of
commit 04817e7; commit 2018903 changes the documents only.

An earlier start of this run on another machine reached the antenna stage and was lost with that
machine; nothing of it is used here.

The run began on 2026-12-28 at 07:06 as ``make signoff NUM_CORES=7`` on fifteen cores in a fresh clone of
commit 04817e7, with ``build/`` linked to an empty folder. It built the layout from synthesis
through the ECO and the antenna stage, and release 1.0's layout beside it, without a stop, and
then ran sign-off and the project's checks. It ended at 11:44.

Layout
------

Stage times at seven threads, from the logs: global placement 6.4 min, placement repair 2.1 min,
detailed placement 2.2 min, clock tree 5.4 min, global routing 5.6 min, detailed routing 41 min,
the final report 7.7 min; the ECO's pin access 170 s and detailed routing 687 s, and its final
report 5.3 min; the antenna stage's three rounds and its final report (6.6 min). Release 1.0's
layout was rebuilt beside it at eight threads, and ``make release-1.0-check`` found both of its
DEFs equal to the recorded digests.

* Synthesis: 85,817 cells by sign-off's count, 1,713,225 um2 with the SRAMs (release 2.1:
  89,117 cells, 1,744,705 um2). Each notch is 43,823 um2 (47,948 in release 2.1, 40,556 in
  release 2.0).
* Floorplan: utilization 0.510 in the floorplan stage's estimate and 50.73% by
  ``make check-floorplan`` (cells 1,191,056 um2, SRAMs with their halos 696,982 um2), within its
  bound of 48 +- 3% (release 2.1: 52.3% and 52.04%).
* Clock tree: 12 split buffers; the SRAM clocks lead their capture flip-flops by 0.594 to 0.628 ns
  at the stage's own estimate (floor 0.3 ns). The stage's report read setup -1.04 ns and
  -55.44 ns in total.
* Global routing: no overflow (Metal2 62.21%, Metal3 57.55%, Metal4 15.62%, Metal5 16.19% of
  their resources), setup -0.86 ns and -332.12 ns in total on the estimate without repair, hold
  +0.05 ns.
* Detailed routing: 0 violations after the last iteration. The final report of the base stages
  read setup +0.30 ns.
* ECO: before it, setup +0.06 ns and hold +0.03 ns on the extracted base layout. No clock buffer
  was over the fanout limit (``clock split: 0 buffers``). It held 9 nets that are over the fanout
  limit only through antenna diodes, added or resized 22 cells and routed 48 nets again. Its final
  report read setup +0.32 ns.
* Antenna stage::

     antenna-mend: before: 51 gates over 170 (metal) or 17.0 (via) without a diffusion, on 48 of 96576 signal nets
     antenna-mend: round 1, 51 diodes, detailed route 0 markers
     antenna-mend: round 2, 14 diodes, detailed route 0 markers
     antenna-mend: round 3, 1 diodes, detailed route 0 markers
     antenna-mend: round 3: 0 gates over 170 (metal) or 17.0 (via) without a diffusion, on 0 of 96576 signal nets
     antenna-mend: 66 cells added, 0 other cells moved, changed or removed, 1024 nets routed again: ...
     antenna-mend: router checker, 0 markers

  The highest ratio before it was 208.1 at Metal3, on ``u_dbuf_3/sram_addr[2]`` into ``A_ADDR[2]``
  of ``u_dbuf_3``'s SRAM, the one gate over the deck's 200. Rounds 1 and 2 left 4 gates on 3 nets
  and 1 gate on 1 net.

Sign-off and the project's checks
---------------------------------

``make signoff-run`` then ran sign-off with ``--record`` and the kit's extra rules, the views and
``make antenna-strict`` beside it, and the project's other checks after it::

   SIGNOFF PASS stronsay_bft: 30 passed; not applicable: rebuilt, levels, faults, record

   release-1.0-check pass      0 s
   signoff-command  pass   7065 s
   bench-120        pass     19 s
   apb-reset-skew   pass     51 s
   scan-check       pass    505 s
   check-floorplan  pass     21 s
   clock-report     pass    164 s
   xpoint-tracks    pass     14 s
   views            FAIL   7839 s
   antenna-strict   pass   7839 s
   signoff: 9 passed, 1 failed, 0 listed misses

``make check-floorplan`` printed ``floorplan: cells 1191056 um2, SRAMs with halos 696982 um2,
utilization 50.73%`` and ``check_floorplan: PASS``. ``make antenna-strict`` found ``31 rules, 0
markers on 0 gates``. The scan chains shifted 1,236 cycles at 40 ns (chains 0 to 6 of 1,172
flip-flops on ``clk``, chain 7 of 82 on ``apb_clk``), ``make apb-reset-skew`` passed its 240
cases, ``make clock-report`` passed at every corner, and the crosspoint's routed track usage was
Metal2 22.1%, Metal3 30.3%, Metal4 17.6%, Metal5 16.9%.

The views failed in their own script, after the abstract, netlist and parasitics were written and
before the timing models, which read the handed-over SDC::

   [ERROR FLW-0031] port budget without a reference register: set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -add_delay [get_ports {apb_rst_n}]

``flow/views_sdc.tcl`` writes the handed-over SDC with a fixed reference register for every port
budget and stops on an input or output delay without one. The reset pins' input delay of 0 on
``apb_clk``, new in commit 04817e7, is not a port budget: it gives the level synchronizers' data
inputs a launch clock, and the ``set_max_delay -ignore_clock_latency`` of 4 ns (10 ns in shift
mode) from the pins bounds them. Commit f0cc5f8 lets the script accept an input delay without a
reference only on a port that such a ``set_max_delay -from`` names, and it still stops on any
other; on this run's written SDC it stopped on an added input delay on ``smp_valid``, and on the
reset pins with the ``set_max_delay`` removed. The script is an input of the views alone, not of
the layout or of sign-off. With the clone at f0cc5f8, ``make views`` (the stage stamp kept every
layout stage; ``views: input delay on apb_rst_n without a reference register, bounded by
set_max_delay from the port``) wrote the views and passed its checks: ``views-check: PASS`` and
``views-sdc-check: PASS, 124878 slacks within 0.010 ns, largest difference 0.0009 ns``. So the
views of release 2.2 come from the script of f0cc5f8, a commit after the release's layout commit.

The clone in which the run was made was lost, and with it the run's
``runs/signoff.csv``; its build folder was kept. In a fresh clone of f0cc5f8 with ``build/`` linked
to that folder, ``make views`` ran again: it kept every layout stage (ORFS only merged the base GDS
again, as it does on every ``make final``) and the views written at f0cc5f8, and their checks passed
again with the same figures. Then ``make signoff-command NUM_CORES=7`` ran sign-off with
``--record`` once more on the same layout from 15:17 to 17:05 (DRC 6,445 s). It ended with the same
verdict and the same sixteen figures, and its ``runs/signoff.csv`` is the one committed::

   figures: bench_cycles=5840 bench_throughput_pct=100 bench_trigger_latency_cycles=11 synth_cells=85817 die_area_um2=3.1223e+06 core_area_um2=3.0446e+06 cell_area_um2=1.3623e+06 wire_length_um=3.9629e+06 power_mw=133.81 period_ns=7.407 setup_slack_ns=0.16385 hold_slack_ns=0.050203 timed_endpoints=54223 exceptions=15 excepted_endpoints=39474 max_delays_ns=61.407
   SIGNOFF PASS stronsay_bft: 30 passed; not applicable: rebuilt, levels, faults, record

Lines from sign-off's report (second run)::

   setup/func/slow_1p08V_125C | 0.16385 ns (at least 0), u_notch_1/stage2_valid$_DFF_PN0_/Q to u_notch_1/g1[0]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C | 0.050203 ns (at least 0), scan_in[7] to u_rst_apb.stage1$_DFF_PN0_/SCD
   recovery/func/slow_1p08V_125C | 3.4304 ns (at least 0), rst_n to u_rst_clk.stage2$_DFF_PN0_/RESET_B
   removal/func/fast_1p32V_m40C | 0.45792 ns (at least 0), u_rst_apb.stage2$_DFF_PN0_/Q to u_apb.request$_DFF_PN0_/RESET_B
   power_mw | 133.81 (at most 137)
   clock_power_mw | 28.811 (at most 29.5)
   clock_arrival_clk_func_slow_1p08V_125C_ns | 1.5493 (at most 2)
   drop/VDD | 0.070833 % (at most 3), 0.85 mV at clkbuf_4_10_0_u_notch_1/stage1_clk (261.557, 853.827)
   drop/VSS | 0.076083 % (at most 3), 0.913 mV at clkbuf_3_3__f_u_dbuf_3/u_gate_word_b.gated_clk_1 (1955.48, 283.197)
   top/stronsay_bft | compared 382265 instances, 96769 nets and 397 ports
   deck | ran 862 KLayout rules
   lines | 100 % (at least 90), 515 of 515 covered
   branches | 100 % (at least 90), 214 of 214 covered
   control | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The setup path still ends in a notch, now at the 12-bit regressor's register ``g1``. Every branch
is covered. The saturation arm of the 12-bit regressor (``g_overflow`` in ``rtl/sbft_notch.v``,
line 180) is taken 18,461 times in ``test=notch_carrier`` and 30 times in ``test=notch_lms``
(sign-off's coverage data), so the bench compares the RTL's saturation with the model; release
2.1's bench never reached its regressor's saturation. The two control mutants that survive
are those of release 2.1 (99, ``u_apb.u_regs.response_pending`` not reset, and 102,
``u_xpoint.sum_valid`` not reset). The timing exceptions are the same 15, and they cover 39,474
endpoints against 28,904 in run 22; in shift mode at the slow corner, sign-off's exceptions audit
counts 5,494 endpoints under each of the two exceptions from the reset pins (``constraints/shift.sdc``,
lines 66 and 67), which now have an input delay on ``apb_clk``. Run 22's audit was not kept, so
the split of its count was not compared.

``signoff run signoff/stronsay_bft.toml --release -j 8 --out build/signoff/release`` on the same
layout then ended in 1,297 s (17:10 to 17:32)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stronsay_bft: 31 passed; not applicable: rebuilt, levels, faults

It notes that a release leaves the kit's extra rules out above 10,000 cells, so those rest on the
two runs above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 22)
     - Release 2.2 (run 23)
   * - setup, slow corner
     - +0.134 ns
     - +0.164 ns
   * - hold, fast corner
     - +0.049 ns
     - +0.050 ns
   * - power on the workload, 135 MHz
     - 135.1 mW
     - 133.8 mW (goal 137)
   * - clock network
     - 29.1 mW
     - 28.8 mW (goal 29.5)
   * - mean ``clk`` insertion, slow corner
     - 1.556 ns
     - 1.549 ns
   * - SRAM clock lead, slow corner
     - 0.581 to 0.590 ns
     - 0.593 to 0.624 ns
   * - skew over every register
     - 0.251 ns
     - 0.225 ns
   * - IR drop, VDD
     - 1.12 mV
     - 0.85 mV
   * - synthesized cells
     - 89,117
     - 85,817
   * - notch, flow synthesis
     - 47,948 um2
     - 43,823 um2
   * - utilization at the floorplan (``make check-floorplan``)
     - 52.04% (bound 51%, missed)
     - 50.73% (bound 51%)
   * - ``make check-place`` in ``make ci``
     - two unconstrained endpoints (listed miss)
     - pass
   * - stronger carrier's rejection, bench case of the fault
     - -0.5 dB
     - 22.5 dB (limit 18 dB)

Against run 22, power fell by 1.3 mW: 0.8 mW in the flip-flops, of which there are 86 fewer (8,286
against 8,372), 0.2 mW in the combinational logic and 0.3 mW in the clock network. ``make
power-parts`` on this run's sign-off::

   flip-flops and latches         8286 cells    44.019 mW
   SRAMs                             4 cells    38.706 mW
   other logic                  370962 cells    22.557 mW
   clock leaf buffers             2293 cells    21.900 mW
   clock tap buffers                83 cells     2.672 mW
   clock gates                     349 cells     1.591 mW
   clock trunk and H-tree           34 cells     1.121 mW
   clock pad buffers               173 cells     1.060 mW
   clock SRAM buffers                4 cells     0.083 mW
   hold buffers                     73 cells     0.083 mW
   apb_clk buffers                   4 cells     0.018 mW
   total                        382265 cells   133.810 mW

The mends and their tests
-------------------------

* Acquisition: after reset and after every ``COEF`` write each channel steps on
  ``sgn(w[n-1])`` against ``sgn(x[n-2])``, release 2.0's rule, whose one equilibrium lies nearest
  the strongest carrier, for fifteen ticks of a phase that the eight channels share (14 to 15
  times ``2^(15 - MU)`` unfrozen samples), and then tracks on release 2.1's rule
  (``doc/specification.rst``, Coefficient adaptation).
* ``test=notch_carrier`` ends with the case of the fault at k = 4 on all eight channels, then
  freezes the coefficients and removes the weaker carriers, so that the bench's power figure is
  the stronger carrier's own rejection over a window that the bench sums in full; limit 18 dB.
  It read -0.5 dB on release 2.1's RTL and model and fails there, and 22.5 dB or more on
  release 2.2's.
* ``make notch-sweep`` (``tests/notch/sweep.py``, in ``make ci``) runs random pairs of carriers
  6 dB apart through the model's notch at every k, from the reset value, the weaker carrier and
  the far band edge, and fails when a null settles nearer the weaker carrier. With the
  acquisition switched off in a copy of the model it failed (24 and 37 of 60 runs nearer the
  stronger carrier at k = 4). With ``--pairs 60`` every null settled nearer the stronger carrier,
  up to 7 LSB off it at k = 4 and 52 LSB at k = 1; that residual pull is listed as open (L19).
* Every measurement command of the bench's notch runs now goes ahead of its window, and the
  vector generator stops if one does not.

The ``make ci`` run before this layout, from a fresh clone of commit 2018903 on seven cores
beside the antenna stage, ended ``ci: 10 passed, 0 failed, 0 listed misses`` in 861 s, with
``check-place`` passing now that the synchronizers' data inputs are timed (L18).

Area
----

Flow synthesis of one notch, as ``make synth`` maps it (``synth_stat.txt``), and the utilization
that ``make check-floorplan`` reads:

.. list-table::
   :header-rows: 1

   * - Notch
     - um2
     - Utilization
   * - release 2.0, sign of ``w``
     - 40,556
     - 49.57% (run 21)
   * - release 2.1, 16-bit regressor
     - 47,948
     - 52.04% (run 22)
   * - 10-bit regressor (not kept; its saturation moved the null 3 LSB off a 1200-count carrier)
     - not recorded
     - 50.96% (the flow's floorplan, before this run)
   * - release 2.2, 12-bit regressor, coefficient as ``acc >>> 8``
     - 43,823
     - 50.73% (run 23)

Not checked, and weaknesses
---------------------------

* The views of release 2.2 were written by the script of commit f0cc5f8, after the layout commit
  04817e7, and ``make signoff-run`` at 04817e7 lists the views as failed.
* Sign-off's record was written by a second sign-off run on the same layout, in another clone,
  since the first run's record was lost with its clone.
* A second carrier still pulls the tracking equilibrium off the stronger carrier by up to 7 LSB at
  k = 4 and 52 LSB at k = 1 in the sweep (L19); no limit binds it.
* No test skews the APB reset at the holding registers; that argument rests on the RTL.
* The layout was not signed off at 8.333 ns; the bench passes at that period.
