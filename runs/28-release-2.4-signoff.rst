Run 28: sign-off of release 2.4's layout (run 27)
=================================================

Run 27 (``27-release-2.4.rst``) built release 2.4's layout from synthesis, with the clock leaf trim
in the ECO, but its sign-off was stopped before ``drc`` and ``goals`` had ended. Run 28 is sign-off
of the same layout to its verdict.

The run
-------

The clone of run 27 (``/var/cache/run27``, ``build/`` linked to ``/var/cache/run27-build``) was
pulled from commit fb0cf15 to 09cda67, which changes documents only. ``make signoff-run
NUM_CORES=14`` began on 2026-12-31 at 04:19 on fifteen cores and ended at 07:31. It builds the
views after the antenna stage, and the stage stamp printed ``stamp: unchanged: synth floorplan
place cts route final eco antenna views; to build: none``, so no stage of run 27 was built again.
The run held sign-off with ``--record`` at 14 threads, the views with their checks and ``make
antenna-strict`` beside it, and the project's other checks after it. Sign-off's ``drc`` group with
the kit's extra rules took 10,650 s; two of its six extra decks ran on one thread each from
04:36 to 07:00 and 07:17. The clone had no lock folder beside it, so sign-off's ``lock`` group was not
applicable there; ``signoff run signoff/stronsay_bft.toml --only lock`` in the project's checkout
at 09cda67 with the documents of this run passed (3 of 3 items).

``signoff run signoff/stronsay_bft.toml --release -j 10 --out build/signoff/release`` ran from
07:28 to 07:53 in the same clone, beside the project's last checks, and ended::

   SIGNOFF PASS stronsay_bft: 30 passed; not applicable: lock, rebuilt, levels, faults

Its ``record`` group compared the run's figures with this run's ``runs/signoff.csv`` (18 of 18
within bounds). Its ``drc`` ran the kit's main rules only (590 KLayout rules, no marker, 1,498 s)
and noted ``the kit's extra rules were not run: this is a release of over 10,000 cells``; the
extra rules were judged in the sign-off run above.

Sign-off
--------

Sign-off ended::

   figures: bench_cycles=5840 bench_throughput_pct=100 bench_trigger_latency_cycles=11 synth_cells=86859 die_area_um2=3.1223e+06 core_area_um2=3.0446e+06 cell_area_um2=1.3531e+06 wire_length_um=4.0425e+06 power_mw=128.97 period_ns=7.407 setup_slack_ns=0.12711 hold_slack_ns=0.034919 timed_endpoints=54754 exceptions=15 excepted_endpoints=39920 max_delays_ns=61.407
   SIGNOFF PASS stronsay_bft: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The goals, from ``report.json``::

   bench_throughput_pct                       100 (at least 100)
   bench_trigger_latency_cycles               11 (at most 14)
   die_area_um2                               3.1223e+06 (at most 3.1223e+06)
   period_clk_ns                              7.407 (at most 7.407)
   power_mw                                   128.97 (at most 137)
   clock_power_mw                             24.052 (at most 29.5)
   clock_arrival_clk_func_slow_1p08V_125C_ns  1.5605 (at most 2)

The clock power goal that ``make signoff`` of commit ebe3e89 failed (29.564 mW) now holds with
5.45 mW to spare. Other figures of the run:

* Setup +0.127 ns at the slow corner (``beam[4].u_detector/noise_load`` to ``threshold[23]``);
  hold +0.035 ns at the fast corner (``u_dbuf_3/sram_wdata[5]`` to the SRAM's ``A_DIN[5]``);
  recovery +3.356 ns (slow), removal +0.269 ns (fast). 15 exceptions cover 39,920 endpoints.
* ``clk``: mean insertion 1.561 ns at the slow corner, skew over every register 0.189 ns
  (``clock_skew_ns``), clock pin slew 110.75 ps at the typical corner
  (``u_notch_0/out_valid``, limit 150 ps), port registers within 0.110 ns of the mean arrival
  (``port_skew_ns``; 0.095 ns in functional mode).
* Static IR drop 0.672 mV (0.056%) on VDD and 0.676 mV (0.056%) on VSS.
* DRC: 862 KLayout rules, no marker. LVS compared 385,738 instances, 97,245 nets and 397 ports.
* Lines 555 of 555 and branches 230 of 230 covered; mutants 30 of 30, control mutants 18 of 20
  (survivors 101 and 104, as in runs 23 and 25). 24 gate-level runs passed. ``equiv`` and ``rtl``
  proved the layout against its synthesis and the RTL.
* 86,859 cells after synthesis by sign-off's count.

The project's checks ended ``signoff: 9 passed, 0 failed, 1 listed misses``:

* ``release-1.0-check``: release 1.0's layout, rebuilt by run 27, matches its digests.
* ``views``: ``views-check: PASS`` (the test top joins each supply from TopMetal2 with 392 via
  arrays) and ``views-sdc-check: PASS, 126105 slacks within 0.010 ns, largest difference 0.0050 ns``.
* ``antenna-strict``: ``31 rules, 0 markers on 0 gates``.
* ``bench-120`` and ``apb-reset-skew`` (``240 cases, inputs late by 0.5 ns``) passed.
* ``scan-check``: eight chains (1,182 flip-flops in chains 0 to 5, 1,181 in chain 6, all ``clk``,
  and 82 on ``apb_clk`` in chain 7) shifted 1,246 cycles at 40 ns.
* ``check-floorplan``: the listed miss, ``utilization 51.13%`` against the bound of 51%.
* ``clock-report``: passed at every corner. The SRAM clocks lead their capture flip-flops by 0.576
  to 0.636 ns at the slow corner and 0.241 to 0.256 ns at the fast corner; ``clk`` arrives at its
  8,273 registers between 1.523 and 1.721 ns at the slow corner (report's mean 1.639 ns, a
  different mean from sign-off's, which lies between early and late arrival).
* ``xpoint-tracks``: Metal2 21.8%, Metal3 29.9%, Metal4 19.4%, Metal5 13.8%.

``make power-parts`` on this sign-off's power data gives the same figures as on run 27's stopped
sign-off (the layout and the workload are the same)::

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

Of the 2,363 clock leaf buffers, 1,615 are sg13g2_buf_4 (the trim) and 748 sg13g2_buf_8.

The worst clock pin slew at the typical corner is 110.75 ps, under the limit of 150 ps, against
69.1 ps in release 2.2 (run 23, a layout without the trim). That the rise comes from the
sg13g2_buf_4 leaves is inferred, not measured on this layout with and without the trim. Of the
748 leaf buffers that stay sg13g2_buf_8, 52 are those that the trim's rounds set back in run 27;
the other 696 are the 2,363 leaves less the 1,667 that the trim found driving only register
clock pins, a difference of counts, not a listing.

``runs/signoff.csv`` is the file that this run's ``--record`` wrote.
