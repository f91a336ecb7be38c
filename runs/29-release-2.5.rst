Run 29: release 2.5 from synthesis
==================================

Release 2.5 is release 2.4 with the notch check's hold removed (design review L27): a channel is
judged only once its tick count has reached 31, and the check's sum is 20 bits with a floor. The
RTL is that of commit f163247; later commits change tests, vectors and documents only.

The run
-------

The run began on 2026-12-31 at 10:51 as ``make layouts NUM_CORES=7`` on fifteen cores in a fresh
clone of commit f163247 (``/var/cache/run29``), with ``build/`` linked to an empty folder. It built
release 2.5's layout from synthesis through the ECO and the antenna stage, and release 1.0's
layout from commit a5792c8's own sources beside it at eight threads. Other work shared the
machine: model tests, synthesis trials, ``make function`` at two jobs and, from 11:44, CI at
``nice 19`` in another clone, so the stage times below are longer than a quiet machine's.

Stage times at seven threads, from the logs: synthesis 31 s, floorplan 62 s, global placement
7.7 min, placement repair 3.3 min, detailed placement 3.4 min, clock tree 8.5 min, global routing
13.1 min, detailed routing 105.3 min with its antenna round, the final report 8.7 min.

* Floorplan: core 2136.48 x 1425.06 um, 1,197,268 um2 of cells, 51.00% (``make check-floorplan``
  on the floorplan stage's database; bound 45 to 51%).
* Clock tree: 314 pad buffers from the leaf balance; the SRAM clocks lead their capture flip-flops
  by 0.593 to 0.625 ns at the stage's own estimate (floor 0.3 ns).
* Global routing: no overflow (Metal2 62.10%, Metal3 57.46%, Metal4 16.39%, Metal5 15.78% of their
  resources), setup -1.02 ns and -355.72 ns in total on the estimate, hold +0.05 ns.
* Detailed routing: 0 violations after the last iteration. The final report of the base stages
  read setup +0.31 ns.
* ECO: before it, setup +0.16 ns and hold +0.02 ns on the extracted base layout. It swapped 236
  one-load clock pads to sg13g2_buf_2. The clock trim found 1,659 leaves of sg13g2_buf_8 that
  drive only register clock pins (6 of two registers, 68 of three, 1,016 of four, 100 of five, 462
  of six, 7 of seven), took ``clk``'s register arrivals before it as 1.573 to 1.755 ns and
  ``apb_clk``'s as 0.930 to 1.040 ns at the slow corner, and set back 18, 11 and 7 leaves in
  three rounds (a fourth set back none), so 1,623 are sg13g2_buf_4; setup read +0.12 ns and hold
  +0.02 ns after it. The ECO held 10 nets that are over the fanout limit only through antenna
  diodes, found no setup violation, inserted 4 hold buffers, changed or added 1,884 cells with
  95,172 locked, and routed 2,399 nets again (0 violations after five iterations).
* Antenna stage: 34 gates over 170 (metal) or 17.0 (via) without a diffusion, on 31 of 97,207
  signal nets; round 1 left 4 gates on 3 nets, round 2 left none (its detailed routing of round 1
  started from 3,442 violations and ended with 0). The stage wrote its final GDS at 15:51, and
  ``make layouts`` ended then, release 1.0's layout having ended earlier.

``runs/layout.png`` is the unit map of the antenna stage's ``6_final.odb``, drawn by ``make
flow-map FLOW_MAP_ODB=build/flow/results/ihp-sg13g2/stronsay_bft/antenna/6_final.odb`` in the clone.

Sign-off
--------

``signoff run signoff/stronsay_bft.toml --release -j 14 --out build/signoff/release`` ran from
16:03 to about 17:00 in the clone, pulled to commit 1be24b7 (documents only), and ended::

   figures: ... synth_cells=86712 ... cell_area_um2=1.3509e+06 wire_length_um=3.9721e+06 power_mw=128.8 period_ns=7.407 setup_slack_ns=0.11378 hold_slack_ns=0.041558 timed_endpoints=54622 exceptions=15 excepted_endpoints=39812 max_delays_ns=61.407
   SIGNOFF FAIL stronsay_bft (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Every group but ``record`` passed, ``goals`` among them: power 128.80 mW (goal 137), clock network
23.582 mW (goal 29.5), mean ``clk`` insertion 1.601 ns (goal 2.0); ``drc`` ran the kit's main rules
only, as sign-off does for a release of over 10,000 cells, and ``lvs`` passed. ``record`` failed on
one item: ``excepted_endpoints: 39812, recorded as 39920 (within 0.02)``, since
``runs/signoff.csv`` holds run 28's figures of release 2.4's layout. Renewing it needs sign-off's
normal run with ``--record`` (with the kit's extra DRC rules, about three hours), which was not
run in this run. Run 30 (``30-release-2.5-signoff.rst``) ran it on the same layout, and sign-off
passed.
