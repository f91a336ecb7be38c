Run 14: clock power and insertion study
========================================

Release 1.1 drew 134.2 mW on ``test=workload`` at sign-off (run 13), 43.3 mW of it in the clock
network, and missed both clocking targets of the specification (mean ``clk`` insertion 2.55 ns,
SRAM clocks 1.26 to 1.28 ns ahead of their capture flip-flops). This run measured where the clock
power goes on the 1.1 placement and tried four tree structures on it at the clock tree stage.

Method
------

``make clock-study CLOCK_STUDY_ODB=...`` (``flow/clock_study.tcl``) reads a database after the
clock tree stage and estimates placement parasitics with sign-off's capacitance scale. At the slow
corner it reports the arrival of every register clock pin under ``constraints/func.sdc``, whose
late derate of 1.05 is included, grouped by clock gate or ungated leaf net, and the lead of each
SRAM clock over the flip-flops that capture its ``A_DOUT``. At the typical corner it annotates
sign-off's activity of ``test=workload`` (``build/signoff/stronsay_bft/activity/activity.tcl``
from the power check of run 13) and sums the power of every cell by its part of the tree, as the
flow names the cells, together with the wire and pin capacitance of the clock nets.

The start was release 1.0's ``3_place.odb`` as rebuilt in run 13, which is the placement of
release 1.1 less its two ECO cells. Each attempt ran the flow's clock tree step (ORFS
``do-4_1_cts``, four threads) on a copy of it, with ``flow/post_cts.tcl`` cut after the balance
so that timing repair was left out, and then the study. The attempts changed the values named in
the table below in ``flow/clock_tree.tcl`` and ``flow/clock_tree_post.tcl``; the scratch copies
were not kept. Placement estimates read the insertion about 10% above extraction: on the 1.1 tree
the study gives a mean of 2.984 ns, or 2.842 ns without the late derate, where sign-off read
2.548 ns on the routed layout.

Where the power goes
--------------------

Release 1.1's tree at the clock tree stage, typical corner, workload activity:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Power (mW)
   * - leaf buffers of the tree builder (sg13g2_buf_16)
     - 2,263
     - 35.14
   * - pad buffers of the balance (sg13g2_buf_8)
     - 275
     - 3.00
   * - tap buffers (sg13g2_buf_16)
     - 111
     - 2.26
   * - trunk and H-tree (sg13g2_buf_16)
     - 18
     - 0.79
   * - clock gates (sg13g2_slgcp_1)
     - 154
     - 0.73
   * - SRAM and ``apb_clk`` buffers
     - 8
     - 0.09
   * - flip-flops (clock pins included, sequential group)
     - 8,120
     - 38.1
   * - SRAMs (macro group)
     - 4
     - 34.75

The clock group came to 43.7 mW of 135 mW (sign-off 43.3 of 134.2). The clock nets carry 43.0 pF
of wire and 71.5 pF of pin load. The leaves are the tree builder's choice from its buffer list
{buf_8, buf_16}, which took buf_16 everywhere, and there are twice as many as 8,120 sinks need,
because each of 154 gated nets and 34 leaf nets gets a tree of its own. The insertion of the
groups spread from 2.20 to 3.08 ns before the balance. The latest group was the register-file
read gate (304 registers across the die, three levels of leaves), and 435 pads brought the rest
within 0.16 ns of it, so that min / mean / max came to 2.919 / 2.984 / 3.292 ns and the SRAM
clocks led their capture flip-flops by 1.27 to 1.32 ns. The taps alone arrive at 1.42 ns: seven
buf_16 stages of about 0.2 ns each, with wire.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Structure
     - Clock / total (mW)
     - ``clk`` insertion min / mean / max (ns)
     - SRAM lead (ns)
   * - 1.1 tree
     - as above
     - 43.7 / 135
     - 2.919 / 2.984 / 3.292
     - 1.27 to 1.32
   * - 1
     - leaves of buf_4 (and buf_8), gates above 64 registers copied (39 copies), 2 flop buffers,
       buf_4 pads
     - 20.1 / 111 (buf_4), 26.9 / 117 (buf_8)
     - 3.695 / 3.920 / 4.063 (buf_4), 3.426 / 3.687 / 3.879 (buf_8)
     - 1.89 to 2.28
   * - 2
     - as 1 with buf_8 leaves and 4 flop buffers, trunk and H-tree of inv_16, late gates fed from
       the tap, a fixed padding target
     - 24.9 / 115
     - 2.253 / 2.343 / 2.448
     - 0.71 to 0.83
   * - 3
     - as 2, gates of a tap in groups of 8 on one buffer each, no late-gate feed
     - 26.2 / 117
     - 2.231 / 2.311 / 2.477
     - 0.70 to 0.84
   * - 4
     - as 3, gates also copied where their registers spread beyond 300 um (191 copies), 2 flop
       buffers
     - 23.9 / 115
     - 1.843 / 1.928 / 2.041
     - 0.47 to 0.62

Attempt 1 showed that the leaves hold the power: buf_4 leaves alone cut the clock group by more
than half. With the buf_16 trunk the taps stayed at 1.42 ns, and the pads of the balance
overshot, because it took four pads a round at 0.10 ns each while a buf_4 pad costs 0.13 to
0.2 ns, and its target, the latest group, moved up each round. 833 pads then brought every group
up to 3.7 ns or more.

Attempt 2 took the trunk and H-tree to inv_16, which brought the taps to 1.18 ns. The flow clones
every clock inverter ahead of the tree builder (``repair_clock_inverters``), which renamed the tap
nets (CTS-0056) until the trunk's inverters were held with dont_touch and one more inverter was
put at each tap to make their count even. The balance now pads up to the latest group as it
stood before the first pad, and converges in three rounds. Gates more than 0.2 ns after the
median, fed from the tap through a buffer of their own, added load to the tap nets, and with a
margin of 0.1 or 0.05 ns the target rose to 2.448 and 2.495 ns.

Attempt 3 gave each group of 8 gates of a tap its own buffer from the tap in place of the tree
builder's tree, which removed one or two levels from every gated branch. One group remained late
(the first part of the read gate, 60 registers at 2.406 ns) and set the target.

Attempt 4 split gates by the spread of their registers as well as by count, so that no gate's
tree spans more than 300 um. The latest group is then at 2.018 ns, 96 pads suffice, and the SRAM
clocks lead by 0.47 to 0.62 ns without pads. A root buffer of buf_16 on the tree builder's nets,
in place of buf_8, made every group later (2.090 ns target) and the clock group 35.2 mW, and
buf_16 leaves as well took attempt 3 to 38.3 mW, so both stay at buf_8. With buf_16 roots, a span
limit of 200 um (364 copies) gave the same mean as 300 um (2.085 ns) at 42.2 against 36.8 mW. Attempt 4 is the structure of release 1.2, with the copies made after global
placement (``flow/clock_gate_split.tcl``) so that repair and the scan enable tree see their pins.

Timing repair of attempt 4 after the tree (``flow/post_cts.tcl`` in full, eight threads) ended
at +0.120 ns of setup against the 0.2 ns margin on 5 endpoints and inserted 185 hold buffers
(287 for 1.1). Global routing of that database had no overflow, at 28.8% of the track supply.
Its repair was stopped at -0.263 ns, since the study's copies were made at the clock tree stage
on top of release 1.0's scan enable repair chains (-2.677 ns at the start, on a copy's test
pin), which the flow of 1.2 replaces before the copies exist. The layout of release 1.2 is
judged in run 15.

Not done: no clock gate was added to the RTL. The study does not show which registers load while
their data stays the same, and the targets are met by the tree alone.
