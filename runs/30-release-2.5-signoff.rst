Run 30: sign-off of release 2.5's layout (run 29)
=================================================

Run 29 (``29-release-2.5.rst``) built release 2.5's layout from synthesis in a fresh clone of
commit f163247; its ``--release`` sign-off failed ``record`` only, since ``runs/signoff.csv`` then
held run 28's figures. Run 30 is sign-off's normal run of the same layout, with ``--record`` and
the kit's extra DRC rules, and the project's checks.

The run
-------

The clone of run 29 (``/var/cache/run29``, ``build/`` linked to ``/var/cache/run29-build``) was
pulled from commit 1be24b7 to 46ecd4e, which changes documents and run records only. ``make
signoff-run NUM_CORES=14`` began on 2026-12-31 at 18:00 on fifteen cores and ended at 22:15. It
builds the views after the antenna stage, and the stage stamp printed ``stamp: unchanged: synth
floorplan place cts route final eco antenna; to build: views``, so no stage of run 29 was built
again. The run held sign-off with ``--record`` at 14 threads, the views with their checks and
``make antenna-strict`` beside it, and the project's other checks after it. Sign-off's ``drc``
group with the kit's extra rules took 14,270 s; two of its six extra decks ran on one thread each
from 18:20 to 21:51 and 21:58 (in run 28 two decks took until 07:00 and 07:17 from 04:36). The
clone had no lock folder beside it, so sign-off's ``lock`` group was not applicable there; ``signoff run signoff/stronsay_bft.toml --only lock`` in the project's
checkout at 7892ae4, with this run's ``runs/signoff.csv``, passed (3 of 3 items).

``signoff run signoff/stronsay_bft.toml --release -j 8 --out build/signoff/release`` ran from
21:58 to 22:33 in the same clone, beside the project's last checks, and ended::

   SIGNOFF PASS stronsay_bft: 30 passed; not applicable: lock, rebuilt, levels, faults

Its ``record`` group compared the run's figures with this run's ``runs/signoff.csv`` (18 of 18
within bounds), and its figures line equals the one below. Its ``drc`` ran the kit's main rules
only (590 KLayout rules, no marker, 2,052 s) and noted ``the kit's extra rules were not run: this
is a release of over 10,000 cells``; the extra rules were judged in the sign-off run above.

At 18:38, during the run, ``runs/layout.png`` was drawn from the antenna stage's database in the
same clone (``29-release-2.5.rst``).

Sign-off
--------

Sign-off ended::

   figures: bench_cycles=5840 bench_throughput_pct=100 bench_trigger_latency_cycles=11 synth_cells=86712 die_area_um2=3.1223e+06 core_area_um2=3.0446e+06 cell_area_um2=1.3509e+06 wire_length_um=3.9721e+06 power_mw=128.8 period_ns=7.407 setup_slack_ns=0.11378 hold_slack_ns=0.041558 timed_endpoints=54622 exceptions=15 excepted_endpoints=39812 max_delays_ns=61.407
   SIGNOFF PASS stronsay_bft: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The goals, from ``report.json``::

   bench_throughput_pct                       100 (at least 100)
   bench_trigger_latency_cycles               11 (at most 14)
   die_area_um2                               3.1223e+06 (at most 3.1223e+06)
   period_clk_ns                              7.407 (at most 7.407)
   power_mw                                   128.8 (at most 137)
   clock_power_mw                             23.582 (at most 29.5)
   clock_arrival_clk_func_slow_1p08V_125C_ns  1.6006 (at most 2)

The clock power goal that ``make signoff`` of commit ebe3e89 failed (29.564 mW) holds on this
layout with 5.92 mW to spare. Other figures of the run:

* Setup +0.114 ns at the slow corner (``u_notch_1/y1[2]`` to ``y1[7]``); hold +0.042 ns at the
  fast corner (the input ``apb_pwdata[14]`` to ``u_apb.hold_wdata[14]``); recovery +3.300 ns
  (slow), removal +0.313 ns (fast). 15 exceptions cover 39,812 endpoints.
* ``clk``: mean insertion 1.601 ns at the slow corner, skew over every register 0.172 ns
  (``clock_skew_ns``), clock pin slew 113.83 ps at the typical corner
  (``u_notch_6/ksel_local[0]``, limit 150 ps), port registers within 0.099 ns of the mean arrival
  (``port_skew_ns``; 0.079 ns in functional mode).
* Static IR drop 0.854 mV (0.071%) on VDD and 0.72 mV (0.060%) on VSS.
* DRC: 862 KLayout rules, the kit's main and extra rules, no marker. LVS compared 386,473 instances, 97,389 nets and 397 ports.
* Lines 551 of 551 and branches 230 of 230 covered; mutants 30 of 30, control mutants 18 of 20
  (survivors 101 and 104, as in runs 25 and 28). 24 gate-level runs passed. ``equiv`` and ``rtl``
  proved the layout against its synthesis and the RTL.
* 86,712 cells after synthesis by sign-off's count.

The project's checks ended ``signoff: 10 passed, 0 failed, 0 listed misses``:

* ``release-1.0-check``: release 1.0's layout, rebuilt by run 29, matches its digests.
* ``views``: ``views-check: PASS`` (the test top joins each supply from TopMetal2 with 392 via
  arrays) and ``views-sdc-check: PASS, 125760 slacks within 0.010 ns, largest difference 0.0020 ns``;
  ``scan_en`` in shift mode over 8,696 endpoints has setup +25.249 ns (slow) and hold +0.6734 ns
  (fast).
* ``antenna-strict``: ``31 rules, 0 markers on 0 gates``.
* ``bench-120`` (16 of 16 items) and ``apb-reset-skew`` (``240 cases, inputs late by 0.5 ns``)
  passed.
* ``scan-check``: eight chains (1,180 flip-flops in chains 0 to 5, 1,178 in chain 6, all ``clk``,
  and 82 on ``apb_clk`` in chain 7) shifted 1,244 cycles at 40 ns.
* ``check-floorplan``: ``PASS``, aspect 1.499, 1,197,268 um2 of cells, utilization 51.00% (bound
  45 to 51%), read from the floorplan stage's database, with the scan chains read from the antenna
  stage's.
* ``clock-report``: passed at every corner. The SRAM clocks lead their capture flip-flops by 0.576
  to 0.627 ns at the slow corner and 0.245 to 0.259 ns at the fast corner; ``clk`` arrives at its
  8,258 registers between 1.577 and 1.757 ns at the slow corner (report's mean 1.681 ns, a
  different mean from sign-off's, which lies between early and late arrival).
* ``xpoint-tracks``: Metal2 22.3%, Metal3 30.0%, Metal4 20.1%, Metal5 13.5%.

``make power-parts`` on this sign-off's power data::

   flip-flops and latches         8340 cells    44.333 mW
   SRAMs                             4 cells    38.699 mW
   other logic                  375013 cells    22.628 mW
   clock leaf buffers             2329 cells    16.716 mW
   clock tap buffers                82 cells     2.566 mW
   clock gates                     356 cells     1.649 mW
   clock trunk and H-tree           34 cells     1.109 mW
   clock pad buffers               236 cells     0.916 mW
   clock SRAM buffers                4 cells     0.083 mW
   hold buffers                     71 cells     0.079 mW
   apb_clk buffers                   4 cells     0.018 mW
   total                        386473 cells   128.798 mW

Of the 2,329 clock leaf buffers, 1,623 are sg13g2_buf_4 (the trim) and 706 sg13g2_buf_8.

``runs/signoff.csv`` is the file that this run's ``--record`` wrote.
