Run 27: release 2.4 from synthesis, with the clock leaf trim in the ECO
======================================================================

Release 2.4 is release 2.3 with the notch's shared check mended (design review L25, L26): the
check compares the power of the output with that of the input less the output, and a channel that
it restarts is held until a judged window sums to 0 or less or a ``COEF`` write frees it. The RTL,
model, vectors and tests are those of commit e0c6f61 (documents to ebe3e89). Commit 86772ff adds
the clock leaf trim to the ECO (``flow/clock_trim.tcl``) and fb0cf15 bounds it by the registers'
clock arrivals; without the trim, ``make signoff`` of ebe3e89 read 29.564 mW in the clock network,
over the goal of 29.5 mW, and ``make power-parts`` on an earlier sign-off of that layout (run 26,
whose record was not kept) gave 134.600 mW in total and 22.564 mW in the clock leaf buffers.

The run
-------

The run began on 2026-12-30 at 19:35 as ``make layouts NUM_CORES=7`` on fifteen cores in a fresh
clone of commit ebe3e89 (``/var/cache/run27``), with ``build/`` linked to an empty folder. It built
synthesis to the final report of the base stages and release 1.0's layout beside it. The clone's
``flow/clock_trim.tcl`` was replaced by a stop while the trim was tried on the routed base layout
outside the clone, so the first ECO stopped at once; the clone was then pulled to fb0cf15 and
``make antenna NUM_CORES=7`` began at 22:00. The stage stamp kept synthesis to the final report
(``stamp: unchanged: synth floorplan place cts route final; to build: eco antenna views``) and
built the ECO and the antenna stage, which ended at 01:02. ``make signoff-run NUM_CORES=14`` began
at 01:03 in the same clone. Other work shared the machine during the base stages (the trim's
trials at four and seven threads), so the stage times below are longer than run 25's.

Stage times at seven threads, from the logs: synthesis 45 s, global placement 9.4 min, placement
repair 3.1 min, detailed placement 3.5 min, clock tree 9.0 min, global routing 13.5 min, detailed
routing 86.2 min with its antenna round, the final report 9.4 min; the ECO's pin access 434 s and
detailed routing 1,952 s.

* Clock tree: 12 split buffers, 313 pad buffers from the leaf balance; the SRAM clocks lead their
  capture flip-flops by 0.577 to 0.640 ns at the stage's own estimate (floor 0.3 ns).
* Global routing: no overflow (Metal2 62.80%, Metal3 57.76%, Metal4 17.01%, Metal5 16.38% of their
  resources), setup -0.97 ns and -365.91 ns in total on the estimate, hold +0.04 ns.
* Detailed routing: 0 violations after the last iteration. The final report of the base stages
  read setup +0.28 ns.
* ECO: before it, setup +0.05 ns and hold +0.02 ns on the extracted base layout. It swapped 244
  one-load clock pads to sg13g2_buf_2. The clock trim found 1,667 leaves of sg13g2_buf_8 that
  drive only register clock pins (2 of one register, 2 of two, 89 of three, 1,046 of four, 73 of
  five, 445 of six, 10 of seven), took ``clk``'s register arrivals before it as 1.522 to 1.717 ns
  and ``apb_clk``'s as 0.946 to 1.043 ns at the slow corner, and set back 41, 8 and 3 leaves in
  three rounds (10 for slack, 43 for arrival; a leaf can be both), so 1,615 stay sg13g2_buf_4.
  OpenROAD's ``report_power`` at the slow corner with its default activity put the clock group
  at 15.2 mW before the trim and 13.0 mW after it (a study, not sign-off's figure); setup read
  +0.04 ns and hold +0.02 ns after it. The ECO held 8 nets that are over the fanout limit only
  through antenna diodes, resized 3 cells for setup (to +0.128 ns on its own timing), inserted 42
  hold buffers, changed or added 1,907 cells with 94,996 locked, and routed 2,462 nets again.
  Its final report read setup +0.13 ns and hold +0.03 ns (fast corner).
* Antenna stage: 50 gates over 170 (metal) or 17.0 (via) without a diffusion, on 47 of 97,055
  signal nets; round 1 placed 50 diodes and left 3 gates on 2 nets, round 2 placed 8 and left 1,
  round 3 placed 7 and left none, with 65 cells added, 1,373 nets routed again and 0 markers from
  the router's checker.

Before the layout, the trim was tried outside the clone on the clock tree stage's database
(estimated parasitics) and then on the routed base layout with its extracted corners. On the
routed layout, trimming every candidate moved ``clk``'s register arrivals to 1.501 to 1.745 ns
(a trimmed leaf's registers about 50 ps later, a lighter net's about 20 ps earlier); the rule
of fb0cf15 keeps them within 1.522 to 1.717 ns. Setting every leaf back restored each arrival to
the picosecond, so the timing of a swapped cell keeps the extracted parasitics. On the clock tree
stage's estimated parasitics, setting leaves back did not restore the arrivals (a re-estimate of
the swapped nets), so that trial's figures were not used.

Sign-off
--------

``make signoff-run NUM_CORES=14`` began at 01:03. By 01:16 these groups had passed: design,
size, bench, coverage, structure, placement, parasitics, electrical, slack, corners, equiv and
antenna; by 01:25 also macros, gatesim, constrained, clocks, exceptions, sdc, frozen and power.
``rebuilt`` and ``lock`` were not applicable (no lock folder beside the clone);
``signoff run signoff/stronsay_bft.toml --only lock`` in the project's checkout passed (3 of 3).
By 02:41 the groups passed were: design, size, bench, coverage, structure, placement, parasitics, electrical, slack, corners, equiv, antenna, mutants, grid, crossings, macros, gatesim, constrained, clocks, exceptions, sdc, frozen, power, rtl, ir, routing, lvs; 0 had failed. drc and goals were still running when the
session's time ran out, so this run has no verdict. Run 28 (``28-release-2.4-signoff.rst``) ran
sign-off on the same layout to its verdict, ``SIGNOFF PASS``.

``make power-parts`` on sign-off's power data::

   flip-flops and latches         8355 cells    44.420 mW
   SRAMs                             4 cells    38.708 mW
   other logic                  374216 cells    22.210 mW
   clock leaf buffers             2363 cells    17.056 mW
   clock tap buffers                86 cells     2.690 mW
   clock gates                     365 cells     1.644 mW
   clock trunk and H-tree           34 cells     1.137 mW
   clock pad buffers               244 cells     0.950 mW
   clock SRAM buffers                4 cells     0.083 mW
   hold buffers                     63 cells     0.058 mW
   apb_clk buffers                   4 cells     0.018 mW
   total                        385738 cells   128.973 mW

The instances that sign-off's ``power/clocks.log`` lists in the clock group sum to 24.05 mW in its
``power/instances.tsv`` (goal 29.5 mW); this sum is a reading of sign-off's files by the project,
not sign-off's ``goals`` verdict, which this run did not reach; run 28's ``goals`` read 24.052 mW.
