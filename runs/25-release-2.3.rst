Run 25: make signoff from a clean checkout, release 2.3
=======================================================

Release 2.3 is release 2.2 with the notch's adaptation mended three times over (design review
L20, L22 and L23): a check shared by the eight channels restarts acquisition where the notch
passes a carrier stronger than the one at its null, judged on magnitudes; the coefficient and the
regressor's products round half up. The RTL, model, vectors and tests are those of commit b3a702d;
be8882d and 3ed717a add documents and a test, and b1b9fc5 changes the ECO (below).

First pass: the layout of b3a702d and its sign-off
--------------------------------------------------

The run began on 2026-12-28 at 23:33 as ``make signoff NUM_CORES=7`` on fifteen cores in a fresh
clone of commit b3a702d, with ``build/`` linked to an empty folder. It built the layout from
synthesis through the ECO and the antenna stage, and release 1.0's layout beside it, without a
stop (sign-off began at 01:24), and ended at 02:38. The clone had no lock folder beside it, so
sign-off's ``lock`` group was not applicable there; ``signoff run signoff/stronsay_bft.toml --only
lock`` in the project's own checkout passed (3 of 3 items).

Stage times at seven threads, from the logs: synthesis 14 s, global placement 5.6 min, placement
repair 2.0 min, detailed placement 2.1 min, clock tree 5.6 min, global routing 5.1 min, detailed
routing 38.8 min, the final report 4.8 min; the ECO's pin access 137 s and detailed routing 501 s,
and its final report 4.2 min; the antenna stage's final report 4.0 min.

* Synthesis: 86,565 cells by sign-off's count (release 2.2: 85,817).
* Floorplan: ``make check-floorplan`` printed ``floorplan: cells 1195755 um2, SRAMs with halos
  696982 um2, utilization 50.93%`` and ``check_floorplan: PASS`` (bound 51%; release 2.2: 50.73%).
* Clock tree: 12 split buffers; the SRAM clocks lead their capture flip-flops by 0.565 to 0.632 ns
  at the stage's own estimate (floor 0.3 ns).
* Global routing: no overflow (Metal2 62.64%, Metal3 57.46%, Metal4 17.13%, Metal5 16.17% of their
  resources), setup -0.90 ns and -373.30 ns in total on the estimate without repair, hold +0.04 ns
  (release 2.2 in run 23: -0.86 and -332.12 ns).
* Detailed routing: 0 violations after the last iteration. The final report of the base stages
  read setup +0.30 ns.
* ECO: before it, setup +0.02 ns and hold +0.01 ns on the extracted base layout. It held 12 nets
  that are over the fanout limit only through antenna diodes, added or resized 27 cells and routed
  68 nets again. Its final report read setup +0.35 ns.
* Antenna stage: 33 gates over 170 (metal) or 17.0 (via) without a diffusion, on 30 of 96,480
  signal nets; round 1 placed 33 diodes and round 2 13, with 0 gates left, 46 cells added and 847
  nets routed again; the router's checker found 0 markers.

Sign-off ended::

   figures: bench_cycles=5840 bench_throughput_pct=100 bench_trigger_latency_cycles=11 synth_cells=86565 die_area_um2=3.1223e+06 core_area_um2=3.0446e+06 cell_area_um2=1.3636e+06 wire_length_um=4.0172e+06 power_mw=134.46 period_ns=7.407 setup_slack_ns=0.10339 hold_slack_ns=0.039576 timed_endpoints=54522 exceptions=15 excepted_endpoints=39716 max_delays_ns=61.407
   SIGNOFF FAIL stronsay_bft (not signed off): 28 passed; failed: goals; not applicable: lock, rebuilt, levels, faults, record

   fail clock_power_mw: 29.648 (at most 29.5)

Every other group passed, DRC with the kit's extra rules (862 KLayout rules) among them, and LVS
compared 381,729 instances, 96,666 nets and 397 ports. Setup held +0.103 ns
(``beam[4].u_detector/q_local[0]`` to ``accum[37]``), hold +0.040 ns (``u_dbuf_2/sram_wdata[0]`` to
the SRAM's ``A_DIN[0]``), power 134.46 mW (goal 137), mean ``clk`` insertion 1.581 ns (goal 2.0),
IR drop 0.948 mV on VDD and 0.772 mV on VSS, lines 542 of 542 and branches 228 of 228 covered,
control mutants 18 of 20 (survivors 101 and 104, the two of release 2.2). The project's checks
ended ``signoff: 8 passed, 2 failed, 0 listed misses``: ``signoff-command`` on the goal, and
``scan-check``. The views (``views-sdc-check: PASS, 125658 slacks within 0.010 ns, largest
difference 0.0003 ns``), ``make antenna-strict`` (``31 rules, 0 markers on 0 gates``), the bench at
8.333 ns, the APB reset skew test, ``check-floorplan``, ``clock-report`` and the crosspoint's track
usage (Metal2 21.8%, Metal3 29.2%, Metal4 19.1%, Metal5 13.7%) passed.

``make power-parts`` on this sign-off, against run 23::

   flip-flops and latches         8318 cells    44.383 mW   (run 23: 8286 cells, 44.019 mW)
   SRAMs                             4 cells    38.710 mW   (38.706)
   other logic                  370259 cells    22.136 mW   (22.557)
   clock leaf buffers             2333 cells    22.038 mW   (2293 cells, 21.900)
   clock tap buffers                87 cells     2.752 mW   (83 cells, 2.672)
   clock gates                     374 cells     1.683 mW   (349 cells, 1.591)
   clock pad buffers               232 cells     1.415 mW   (173 cells, 1.060)
   clock trunk and H-tree           34 cells     1.165 mW   (1.121)
   clock SRAM buffers                4 cells     0.083 mW   (0.083)
   hold buffers                     80 cells     0.073 mW   (73 cells, 0.083)
   apb_clk buffers                   4 cells     0.017 mW   (0.018)
   total                        381729 cells   134.456 mW   (382265 cells, 133.810)

Most of the clock network's rise is in the leaf balance's pad buffers (59 more, 0.36 mW) and in
the clock gates' copies (25 more, 0.09 mW); the pads balance leaf groups that the tree builder left
early, and their number follows the placement. Every pad of the leaf balance is a sg13g2_buf_4
that drives one pin, a clock gate's or the next pad's.

``scan-check`` failed in its own netlist reader, not on the chains: the netlist writes the bits of
the notch's ``check_ksel`` output of notches 1 to 7, which the top leaves unconnected, as bits of
escaped vectors (``\u_notch_1/check_ksel [1]``), and the reader took the escaped name as a whole
net and read the select as the next pin, so it reported ``ksel_local[1]`` of notches 1 to 7 as
clocked from an undriven net and chains 1, 2, 3 and 5 as broken. Commit b1b9fc5 reads the select
as part of the net's name.
With the reader of b1b9fc5, ``make scan-check`` on the same antenna-stage database passed: eight
chains (seven of 1,174 to 1,177 flip-flops on ``clk`` and one of 82 on ``apb_clk``, 8,318 scan
flip-flops) shifted 1,241 cycles at 40 ns (``scan shift: PASS 1241 cycles at 40 ns``).

Second pass: from the ECO of b1b9fc5
------------------------------------

Commit b1b9fc5 makes the ECO swap every pad of the leaf balance that drives one pin from
sg13g2_buf_4 to sg13g2_buf_2, before its repair. On the first pass's antenna-stage database,
OpenROAD's ``report_power`` with the typical Liberty and its default activity put the clock group
at 20.8 mW before the swap and 20.2 mW after (a study, not sign-off's figure). In the same clone,
pulled to b1b9fc5, ``make antenna NUM_CORES=7`` began at 03:30: the stage stamp kept every base
stage and built the ECO and the antenna stage again. The ECO swapped 232 pads, held 12 nets over
the fanout limit only through antenna diodes, added or resized 267 cells, routed 377 nets again
(pin access 150 s, detailed routing 598 s) and inserted 9 hold buffers. Before it the extracted
base layout read setup +0.02 ns and hold +0.01 ns, as in the first pass; its final report read
setup +0.36 ns. The antenna stage flagged 33 gates on 30 of 96,488 signal nets; round 1 placed 33
diodes and left 3 gates on 3 nets, round 2 placed 16 and left none, with 49 cells added, 874 nets
routed again and 0 markers from the router's checker. The stage ended at 04:29, and
``make signoff-run NUM_CORES=14`` began at once in the same clone: sign-off with ``--record`` at
14 threads, the views and ``make antenna-strict`` beside it, and the project's other checks after
it.

Sign-off of the second pass, at 14 threads, in the same clone (no lock folder beside it, so
``lock`` was not applicable; rebuilt not listed). By 05:50 every group but ``drc`` and ``goals``
had passed: design, size, bench, structure, coverage, placement, parasitics, electrical, slack,
corners, antenna, equiv, grid, crossings, macros, mutants, clocks, exceptions, constrained, sdc,
gatesim, frozen, power, rtl, routing, ir and lvs. ``drc`` with the kit's extra rules was still
running after 80 minutes, and ``goals`` is judged at the end. Beside it the views passed their
checks (``views-check: PASS``; ``views-sdc-check: PASS, 125658 slacks within 0.010 ns, largest
difference 0.0004 ns``) and ``make antenna-strict`` found ``31 rules, 0 markers on 0 gates``.

``make power-parts`` on the second pass's power data (sign-off's ``power`` group)::

   flip-flops and latches         8318 cells    44.383 mW
   SRAMs                             4 cells    38.710 mW
   other logic                  370657 cells    22.143 mW
   clock leaf buffers             2333 cells    22.039 mW
   clock tap buffers                87 cells     2.698 mW
   clock gates                     374 cells     1.683 mW
   clock trunk and H-tree           34 cells     1.163 mW
   clock pad buffers               232 cells     0.902 mW
   clock SRAM buffers                4 cells     0.083 mW
   hold buffers                     80 cells     0.073 mW
   apb_clk buffers                   4 cells     0.017 mW
   total                        382127 cells   133.896 mW

Against the first pass the pads draw 0.513 mW less and the total 0.560 mW less. Sign-off's
``clock_power_mw`` of the second pass is 29.08 mW (below).

``runs/layout.png`` is the unit map of the second pass's antenna-stage database
(``make flow-map``).

Sign-off of the second pass ended at 06:06 (``drc`` 5,790 s)::

   figures: bench_cycles=5840 bench_throughput_pct=100 bench_trigger_latency_cycles=11 synth_cells=86565 die_area_um2=3.1223e+06 core_area_um2=3.0446e+06 cell_area_um2=1.3625e+06 wire_length_um=4.0179e+06 power_mw=133.9 period_ns=7.407 setup_slack_ns=0.11586 hold_slack_ns=0.038939 timed_endpoints=54522 exceptions=15 excepted_endpoints=39716 max_delays_ns=61.407
   SIGNOFF PASS stronsay_bft: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Lines from sign-off's report::

   setup/func/slow_1p08V_125C | 0.11586 ns, beam[4].u_detector/q_local[0]$_DFF_PN0_/Q to beam[4].u_detector/accum[37]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C | 0.038939 ns, u_dbuf_2/sram_wdata[0]$_DFF_P_/Q to u_dbuf_2/u_sram.u_macro/A_DIN[0]
   recovery/func/slow_1p08V_125C | 3.3368 ns, rst_n to u_rst_clk.stage1$_DFF_PN0_/RESET_B
   removal/func/fast_1p32V_m40C | 0.40636 ns, u_rst_apb.stage2$_DFF_PN0_/Q to u_apb.apb_pready$_DFF_PN0_/RESET_B
   power_mw | 133.9 (at most 137)
   clock_power_mw | 29.08 (at most 29.5)
   clock_arrival_clk_func_slow_1p08V_125C_ns | 1.5699 (at most 2)
   drop/VDD | 0.079 %, 0.948 mV; drop/VSS | 0.06425 %, 0.771 mV
   top/stronsay_bft | compared 382127 instances, 96674 nets and 397 ports
   lines 542 of 542, branches 228 of 228, mutants 30 of 30, control 18 of 20

``runs/signoff.csv`` is this run's record. The project's checks ended
``signoff: 10 passed, 0 failed, 0 listed misses``: ``scan shift: PASS 1241 cycles at 40 ns``,
``check_floorplan: PASS`` at 50.93%, the clock report, the bench at 8.333 ns, the APB reset skew
test (240 cases), the crosspoint's tracks, the views and ``make antenna-strict``. ``signoff run
--release`` was not run on the second pass.
