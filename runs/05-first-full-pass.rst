Run 05: routing, GDS and the first sign-off run
===============================================

Commit 12f3501 flow scripts on run 04's clock-tree database, ``make route`` and ``make final``,
eight threads, then ``signoff run signoff/stronsay_bft.toml -j 12`` on the base variant
(``6_final.odb`` and ``6_final.gds`` before any ECO).

Global routing (``5_1_grt.log``) had no overflow at 29.9% of the track supply::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          1788723        534874           29.90%             0 /  0 /  0
   final | 33 | 350 | 270 | 0 | 123 | +0.2% | 0.004 | -98.5 | 0.0 | 0 | beam\[1\].u_detector/level\[0\]$_DFF_PN0_/D

Detailed routing reached zero violations in 22 minutes, then two rounds of antenna repair (20
diodes, then 1) rerouted to zero again. Wire length 3.89 m and 591,471 vias, none on Metal1,
TopMetal1 or TopMetal2.

Routed track usage over the crosspoint region (``make xpoint-tracks``; the region is the bounding
box of the 993 named crosspoint cells, tap lines, partial sums and sums, at (549.6, 449.8) to
(1156.8, 1058.4) um)::

   layer      dir    wire (um)  tracks (um)   usage
   Metal2       V       176889       769854   23.0%
   Metal3       H       274173       879833   31.2%
   Metal4       V       168162       769854   21.8%
   Metal5       H       143251       879833   16.3%

The sign-off run passed 27 checks, among them DRC (kit deck, main rules), LVS, antenna, routing,
equivalence, RTL comparison, crossings, gate-level simulation, coverage, mutants, power
(133.1 mW) and static IR drop (1.13 mV, 0.09%, with the supply fed over the TopMetal1 straps that
are the block's pins). It failed three::

   FAIL  slack        33 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.88624 ns, u_apb.u_regs.address[3]$_DFF_P_/Q to
              u_apb.u_regs.response_data[12]$_SDFF_PN0_/D; 22 of 16197 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.055286 ns, u_dbuf_0/sram_wdata[4]$_DFF_P_/Q to
              u_dbuf_0/u_sram.u_macro/A_DIN[4]; 40 of 16123 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.03377 ns, scan_in[2] to sample_data[15]$_DFF_PN0_/SCD
   FAIL  electrical   8 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 7 pins over; worst fanout9224/X 363.2 fF (at most 300)
         fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_1_0_0_u_dbuf_1/input_clk/X 16 (at most 8)
         fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[2], ...
   ERROR record       runs/signoff.csv has no row for stronsay_bft

The flow's own final report, timed at nominal RC, had -0.33 ns on the same register read path;
sign-off times the slow corner with the maximum RC (capacitance times 1.12), which adds about
0.55 ns on that long path. The setup misses are all in the second register read stage, whose
last gates (``o21ai_1`` and ``nand4_1``) drive the wire to the response register. The hold misses
are SRAM data inputs at the fast corner and scan inputs in shift. The capacitance misses are
repair buffers loaded at the maximum RC. The fan-out misses are two gated-clock buffers of
``u_dbuf_1`` with 16 sinks. The port misses are scan ports, stitched after the flow had buffered
the ports.

These were then taken to the scripted ECO stage (``flow/eco.tcl``, run 06): buffers on the scan
ports, the oversized clock buffers split, ``repair_design`` with 20% capacitance and 10% slew
margin, setup repair with 0.5 ns of margin, hold repair with 0.06 ns, and rerouting of only the
nets whose pins changed or moved.

The project's clock report on the clock-tree database (``make clock-report``) fails: the SRAM
clock arrives 30 to 180 ps after its ``A_DOUT`` capture flip-flops, against the plan's rule that
it arrives no later. Sign-off measured a clock latency of 2.71 ns at the slow corner, a skew of
0.33 ns and port registers within 0.14 ns of the mean arrival, and the SRAM read paths kept
0.53 to 0.67 ns of setup slack after the tree.
