Run 15: make signoff, release 1.2
=================================

Commit d05c2aa, cloned afresh with ``build/`` linked to an empty folder, ``make signoff
NUM_CORES=7`` on fifteen cores (``taskset -c 0-14``): the flow from synthesis with the repair ECO
at seven threads, and beside it the layout of release 1.0 from commit a5792c8's own sources at
eight threads. It then wrote the hand-off views, ran the sign-off command with ``--record`` and
the project's own checks. It took 7,570 s (2 h 06 min) and ended::

   SIGNOFF FAIL stronsay_bft (not signed off): 29 passed; failed: crossings; not applicable: rebuilt, levels, faults, record

   release-base-check pass      0 s
   views-write      pass    455 s
   views-check      pass     54 s
   views-sdc-check  pass    187 s
   signoff-command  FAIL    878 s
   scan-check       FAIL      8 s
   check-floorplan  pass     12 s
   clock-report     pass    103 s
   xpoint-tracks    pass      9 s
   signoff: 7 passed, 2 failed

Both failures came from the two changes of this release rather than from the layout:

- ``crossings: unlisted/shift``: 5,339 crossings from ``rst_n`` and ``apb_rst_n``. With
  ``scan_en`` no longer held in shift mode, sign-off's search of that mode follows the
  functional paths, and there ``scan_mode`` takes both internal resets straight from their ports
  past the synchronizers. Commit 31c7daf lists them as scheme ``other`` for shift mode, because
  the tester holds both resets high for the whole of shifting.
- ``scan-check``: ``tests/scan/scan_trace.py`` recognised an inverter by the function ``!A``,
  while the kit writes ``!(A)``, so every register behind the inverter trunk read as clocked from
  a ``clk_h4_*`` cell. Commit 31c7daf compares the function without parentheses.

Neither fix is an input of a layout stage, and ``make signoff`` in the same clone at 31c7daf
reported ``stamp: unchanged: synth floorplan place cts route final eco views; to build: none``.
A second ``make signoff`` was stopped once it was seen to rerun release 1.0's final report by
date; its rewritten base DEF still matched run 11's digest. ``make signoff-run NUM_CORES=12`` at
31c7daf then judged the same layouts again in 1,792 s and ended::

   SIGNOFF PASS stronsay_bft: 30 passed; not applicable: rebuilt, levels, faults, record

   release-base-check pass      1 s
   views-write      pass      0 s
   views-check      pass     57 s
   views-sdc-check  pass    210 s
   signoff-command  pass   1008 s
   scan-check       pass    379 s
   check-floorplan  pass     16 s
   clock-report     pass    111 s
   xpoint-tracks    pass     10 s
   signoff: 9 passed, 0 failed

`signoff run signoff/stronsay_bft.toml --release -j 12` on the same layout then ended `SIGNOFF PASS stronsay_bft: 31 passed; not applicable: rebuilt, levels, faults` in 17 minutes (record 18 of 18).

A ``make signoff`` from a clean checkout of 31c7daf was not run in this round.

Flow
----

Stage times at seven threads, from the flow's log: synthesis 18 s, floorplan 36 s, placement
8.4 min (188 clock gate copies, a scan enable tree of 1,215 buffers for 8,462 loads and the reset
tree of 759 buffers), clock tree 3.9 min, global routing 8.2 min with no overflow (28.76% of the
track supply), detailed routing 51 min with zero violations after three antenna rounds, final
report 5.4 min, and in the repair ECO pin access 147 s, detailed routing 537 s and its final
report 5.5 min.

The tree and its balance::

   clock balance: clk round 1, 360 leaf groups, means 1.666 to 2.055 ns, target 2.055 ns, 183 roots to pad
   clock balance: clk round 3, 360 leaf groups, means 1.895 to 2.053 ns, target 2.055 ns, 0 roots to pad
   clock balance: 192 pad buffers
   clock balance: u_dbuf_0/u_sram.u_macro A_CLK 1.396 ns, leads its capture flops by 0.557 ns

The post-tree repair ended at +0.200 ns of setup with 183 hold buffers. Global routing's repair
ended at +0.158 ns (the 0.2 ns margin not reached on 15 endpoints). The flow's final report of
the base layout read +0.59 ns (``clk``, slow) and +0.01 ns of hold (fast), with four fanout
misses of 9 loads on repair buffers and one slew miss on the gate enable shared by three copies
of ``u_dbuf_0/u_gate_word_a``. The repair ECO read::

   eco: before
   worst slack max 0.59
   worst slack min 0.01
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0035] Found 4 fanout violations.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   eco: 18 new or resized cells, 88572 cells locked
   eco: 38 nets to route again

The flow's final report of the ECO layout (``6_finish.rpt``, ``6_final_corners.rpt``) has no
violation: ``clk`` setup +0.63 ns at the slow corner, hold +0.05 ns at the fast corner, path
delay groups +3.44 ns, and zero setup, slew, capacitance and fanout violations. The ``scan_en``
paths that read -1.18 and -0.86 ns on the layouts of both earlier releases are gone.

Figures
-------

Sign-off figures of the second judgement (the first gave the same power, setup and hold):

.. list-table::
   :header-rows: 1

   * - Item
     - Run 13 (release 1.1)
     - Run 15 (release 1.2)
   * - setup, func, slow
     - +0.516 ns
     - +0.627 ns (``u_notch_5/out_valid`` to ``u_dbuf_2/u_gate_wdata.u_cell/GATE``)
   * - hold, every mode and corner
     - +0.051 ns (fast)
     - +0.051 ns (fast, ``u_dbuf_2/sram_wdata[31]`` to ``A_DIN[31]``)
   * - recovery (slow), removal (fast)
     - +3.42 ns, +0.38 ns
     - +3.44 ns, +0.56 ns
   * - ``scan_en`` in shift mode
     - held at 1, not timed
     - setup +25.11 ns (slow), hold +0.699 ns (fast), 8,462 endpoints
   * - power on ``test=workload``
     - 134.2 mW
     - 115.9 mW (goal at most 126.0)
   * - clock network
     - 43.3 mW
     - 25.0 mW (goal at most 34.6)
   * - sequential, SRAMs, combinational, leakage
     - 38.3, 34.8, 17.7, 0.02 mW
     - 38.3, 34.8, 17.7, 0.02 mW
   * - mean ``clk`` arrival, slow, typical, fast
     - 2.548, 1.636, 1.129 ns
     - 1.534 (goal at most 2.0), 1.008, 0.714 ns
   * - SRAM ``A_CLK`` ahead of its capture flip-flops, slow (``make clock-report``)
     - 1.262 to 1.283 ns
     - 0.539 to 0.615 ns (at most 1.0)
   * - clock skew, clock pin slew (typical)
     - 0.239 ns, 76.9 ps
     - 0.219 ns, 70.5 ps
   * - static IR drop, VDD and VSS
     - 0.78, 0.85 mV
     - 0.55, 0.56 mV
   * - cell area, wire length
     - not recorded here
     - 1,291,724 um2, 3,729,683 um
   * - ``[frozen]`` against release 1.0
     - ports, pins, pin order, outline, placement kept
     - ports, pins, pin order, outline kept; 9,838 cells added, 11,198 removed, 9,170 resized,
       78,654 moved, 99,733 nets rerouted

By part, from sign-off's power of each cell (``make power-parts``), the clock leaf buffers fell
from 34.7 mW (2,263 buf_16) to 19.1 mW (2,256 buf_8), the pads from 3.0 mW (275) to 0.8 mW (153),
and the hold buffers from 313 to 80 cells (0.19 to 0.07 mW). The 188 gate copies and the
inverter trunk added 0.9 mW. Sign-off's DRC notes, as in run 13: the kit's extra rules were not run
(``decks.extra_rules`` is false above 10,000 cells), density was not checked, and the SRAMs are
black boxes whose inside the deck does not check.


``.ci/run`` passed from a fresh clone of 31c7daf with an empty environment (``ci: 5 passed, 0
failed``, 19.3 minutes on 3 cores beside the sign-off run).

Commit 431202f changes ``flow/clock_tree.tcl``, ``flow/post_cts.tcl`` and
``flow/clock_tree_post.tcl`` without changing what they build: the clock tree step at seven
threads on run 15's ``3_place.odb`` wrote a DEF equal to run 15's ``4_1_cts`` (sha256
5dfcaa9d...).
