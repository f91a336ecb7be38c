Run 21: make signoff from a clean checkout, release 2.0
=======================================================

Commit fce8423, cloned afresh with ``build/`` linked to an empty folder, ``make signoff
NUM_CORES=7`` on fifteen cores (``taskset -c 0-14``), started at 11:15. It built the 2.0 layout
from synthesis through the ECO and the antenna stage at seven threads, and release 1.0's layout
from commit a5792c8's own sources at eight threads beside it. Sign-off started at 14:11 with
``--record`` and the kit's extra rules, the hand-off views and ``make antenna-strict`` beside it,
and the project's other checks after it. It ended::

   SIGNOFF PASS stronsay_bft: 30 passed; not applicable: rebuilt, levels, faults, record

   release-1.0-check pass      0 s
   signoff-command  pass   6108 s
   bench-120        pass     14 s
   scan-check       pass    320 s
   check-floorplan  pass     11 s
   clock-report     pass    105 s
   xpoint-tracks    pass     13 s
   views            pass   6571 s
   antenna-strict   pass   6571 s
   signoff: 9 passed, 0 failed

The whole run took 4 h 46 min (11:15 to 16:00). The two checks that ran beside sign-off are
counted until the others had ended; ``make antenna-strict`` had passed by 15:00 and the views
check at about 15:20 (section A fault of the flow's stamp).

Beside this run, from 11:15 to 13:39 at ``nice -n 19`` and four jobs, sign-off judged the antenna
stage's layout of run 20's development build (seven threads, its ECO and antenna stage run with
the scripts of commit 9c0aa51), without ``--record`` and with ``--out`` a folder of its own. Every
group passed but ``record``, which compared the figures with release 1.3's ``runs/signoff.csv``.
This run's DEFs of the base, ECO and antenna stages are byte for byte that build's, and so is its netlist.

Layout
------

``flow/stamp.sh`` found every stage to build. Stage times at seven threads, from the log of the
run: global placement 6.6 min, placement repair 2.6 min, detailed placement 3.1 min, clock tree
5.6 min, global routing 8.7 min, detailed routing 62 min, the final report 6.8 min; the ECO's pin
access 223 s and detailed routing 776 s, its final report 6.3 min; then the antenna stage's two
rounds and its final report. Layout and release 1.0 took 2 h 56 min together.

* Floorplan: utilization 49.8% (the check's bound is 45 to 51%; release 1.3 48.75%).
* The clock tree stage held every SRAM clock above the lead floor of 0.3 ns (S3), at its own
  estimate: ``A_CLK`` leads its capture flip-flops by 0.555, 0.638, 0.575 and 0.625 ns
  (``u_dbuf_0`` to ``u_dbuf_3``).
* The ECO held 11 nets that are over the fanout limit only through antenna diodes, added or
  resized 25 cells and routed 54 nets again.
* The antenna stage flagged 46 gates on 44 of 92,766 signal nets before it, and none after two
  rounds::

     antenna-mend: before: 46 gates over 170 (metal) or 17.0 (via) without a diffusion, on 44 of 92766 signal nets
     antenna-mend: round 1, 46 diodes, detailed route 0 markers
     antenna-mend: round 1: 2 gates over 170 (metal) or 17.0 (via) without a diffusion, on 2 of 92766 signal nets
     antenna-mend: round 2, 4 diodes, detailed route 0 markers
     antenna-mend: after: 0 gates over 170 (metal) or 17.0 (via) without a diffusion, on 0 of 92766 signal nets
     antenna-mend: 50 cells added, 0 other cells moved, changed or removed, 712 nets routed again
     antenna-mend: router checker, 0 markers

  The 9 gates over the deck's 200 were all SRAM address inputs, up to 259.4 (``A_ADDR[5]`` of
  ``u_dbuf_0``'s SRAM, at Metal4). Run 20's record gave the highest as 255.6 at Metal3, which is
  the highest at Metal3 only. The highest ratios left are 169.6 (Metal4, a detector and a
  crosspoint clock-gate input).

``make release-1.0-check`` printed ``base/6_final.def: OK`` and ``eco/6_final.def: OK`` against
``runs/11-release.sha256``.

A fault of the flow's stamp
---------------------------

The views check, which runs ``make views`` beside sign-off, began by routing the base layout
again: global routing at 14:11 and detailed routing until about 15:00, then the final report,
and wrote its views at 15:08 (the check passed at about 15:20). Its stamp sync had found every
stage unchanged, and then ORFS copied ``4_1_cts.odb`` to ``4_cts.odb`` again and went on from
there. ``flow/stamp.sh`` dated kept results with ``touch``, which takes the kernel's tick (4 ms
on this machine), so files that had the same date could come out a tick apart in either order:
after the sync ``4_cts.odb`` read 1798380673.349 s and ``4_1_cts.odb`` 1798380673.353 s. The ECO
and antenna results were dated after the base results and were kept, so the views were written
from this run's antenna stage, and the base layout came out again byte for byte (its DEF is the
same file). The same fault explains run 20's placement that ORFS began again after an ECO was
stopped.

Commit f11b72f, after this run, gives each kept result an explicit date in the order of its old
one, equal dates staying equal, and ``make stamp-dates`` (``tests/flow/stamp_dates.sh``, in
``make ci``) checks the order over 200 rounds. It was seen to fail with a touch of one file a tick
after the other (``4_1_cts.odb`` newer than ``4_cts.odb``). The commit changes no stage's inputs
and nothing that ``make signoff`` builds from an empty folder. With it checked out over this run's
build, ``make antenna`` found every stage unchanged and ran no stage again in 19 s; ORFS only
merged the base GDS again and copied it, which it does on every ``make final``, since that rule
has the phony ``check-klayout`` among its prerequisites.

Sign-off
--------

Every group passed. The kit's extra rules were run: 862 KLayout rules and no marker, the
``drc`` group taking 6,092 s, most of it the latch-up part on one thread::

   PASS  drc          3 of 3 items passed, 6092 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  frozen       4 of 4 items passed, 463 s
   PASS  goals        7 of 7 items passed, 0 s

``[frozen]`` reported ``0 changes`` in ``ports``, ``pins``, ``pin_order`` and ``outline`` against
release 1.0's layout, built beside this run. ``equiv`` proved the layout against 2.0's synthesis
(8,121 registers and 228 outputs) and ``rtl`` against the RTL. LVS compared 390,383 instances,
92,930 nets and 397 ports with no difference, and sign-off's antenna check found no net. The
goals: ``period_clk_ns`` 7.407 (at most 7.407), ``power_mw`` 129.67 (at most 137),
``clock_power_mw`` 28.418 (at most 29.5), mean ``clk`` arrival at the slow corner 1.5639 ns (at
most 2). The mutants group passed, 30 of 30 caught and 18 of 20 control mutants caught; the two
control survivors are ``u_xpoint.sum_valid`` never reset (release 1.3's survivor) and
``u_apb.u_regs.response_pending`` never reset, the register that S1 added. Reset is held for at
least 80 ns while ``clk`` runs, and the first ``clk`` edge in reset loads the reset
``read_pending`` into ``response_pending``, so no run within the specification's reset can tell
the mutant apart; no test was added for it.

The ``--record`` run wrote ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 (release 1.3, 8.333 ns)
     - Run 21 (release 2.0, 7.407 ns)
   * - setup slack, slow corner
     - +0.627 ns
     - +0.149 ns
   * - hold slack, fast corner
     - +0.051 ns
     - +0.038 ns
   * - power on the workload
     - 115.9 mW
     - 129.7 mW
   * - of it the clock network
     - 25.0 mW
     - 28.4 mW
   * - mean ``clk`` arrival, slow corner
     - 1.534 ns
     - 1.564 ns
   * - IR drop, the worse rail
     - 0.56 mV
     - 0.749 mV
   * - synthesized cells
     - 78,732
     - 83,802
   * - endpoints timed, excepted
     - 53,052, 27,906
     - 53,074, 27,920
   * - wire length
     - 3.730 m
     - 3.811 m

Its figures are those of the development build's sign-off, the simulation time aside. The setup
path is a detector's tracker sum (``beam[7].u_detector/q_local[0]`` to ``accum[39]``), and hold
is held by an SRAM data input (``u_dbuf_1/sram_wdata[26]`` to ``A_DIN[26]``) at the fast corner.
Power by part (``flow/power_parts.py`` on sign-off's instance power): flip-flops and latches
42.6 mW, SRAMs 38.7, clock leaf buffers 21.6 (2,305 sg13g2_buf_8), clock tap buffers 2.6, clock
gates 1.5 (347), clock pad buffers 1.1 (184), clock trunk and H-tree 1.1 (34 sg13g2_inv_16),
hold buffers 0.08 (80), other logic 20.3.

Views and the stricter antenna reading
--------------------------------------

``make views`` wrote the views from the antenna stage's database and checked them:
``views-check: PASS`` (395 signal pins alike in the netlist, abstract and six models, antenna
values on the 387 pins that reach a cell, every loaded net annotated in the three parasitics
files, the test top joining both supplies from TopMetal2 with 392 via arrays on each net and
routing all 395 ports with no violation), and ``views-sdc-check: PASS, 122433 slacks within
0.010 ns, largest difference 0.0021 ns``. The project's SDC on the handed-over parasitics gave
setup +0.1485 ns at the slow corner and hold +0.0378 ns at the fast one, as sign-off. ``scan_en``
in shift mode, 8,468 endpoints: setup +25.34 ns (slow), hold +0.677 ns (fast).

``make antenna-strict`` ran beside sign-off at four threads and printed::

   antenna-strict: 31 rules, 0 markers on 0 gates in .../antenna/6_final.gds
   antenna-strict: PASS

The project's other checks of the final layout
-----------------------------------------------

* ``make bench-120``: the locked bench at 8.333 ns, ``bench 16 of 16 items passed``.
* ``make scan-check``: ``scan shift: PASS 1213 cycles at 40 ns``, chains 0 to 5 of 1,149
  flip-flops, chain 6 of 1,148 and chain 7 (``apb_clk``) of 79.
* ``make check-floorplan``: ``check_floorplan: PASS``, aspect 1.499, utilization 49.57% on the
  final layout.
* ``make clock-report``: SRAM clocks 0.546 to 0.632 ns ahead of their capture flip-flops at the
  slow corner (floor 0.3 ns, limit 1.0 ns), 0.345 to 0.397 ns at typical and 0.234 to 0.265 ns at
  the fast corner, no buffer on ``A_DOUT``.
* ``make xpoint-tracks``: Metal2 22.0%, Metal3 30.2%, Metal4 17.0%, Metal5 13.4% of the crosspoint
  region's tracks.

Release run
-----------

``signoff run signoff/stronsay_bft.toml --release -j 8 --out build/signoff-release`` on the same
layout, started at 15:59 once sign-off had written ``runs/signoff.csv``, ended in 824 s::

   PASS  drc          3 of 3 items passed, 811 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stronsay_bft: 31 passed; not applicable: rebuilt, levels, faults

A release leaves the extra rules out above 10,000 cells, so they stand on ``make signoff``'s own
sign-off run above.

Other work on the machine
-------------------------

The development build's sign-off ran at ``nice -n 19`` and four jobs from 11:15 to 13:39.
``.ci/run`` at commit f11b72f ran on seven cores (``taskset -c 8-14``) from 15:22, with an empty
environment and a fresh clone, while sign-off's DRC ran: ``ci: 8 passed, 0 failed`` in 910 s.
The unit map (``runs/layout.png``) was drawn from this run's antenna stage database at two
threads.
