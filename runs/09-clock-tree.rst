Run 09: the project's own clock tree
====================================

Commits a92ef29 (``flow/clock_tree.tcl``) and 3a6aa4e (``flow/clock_tree_post.tcl``), each tried
on a copy of run 05's placement with the clock-tree stage and the post-tree repair of the flow
(four threads), then carried into runs 10 and 11.

The tree builder alone (run 05 settings, cluster size 8, buffer distance 100) clocked ``clk`` at
2.86 to 3.53 ns at the slow corner. It balanced the deep gated branches with chains of
``delaybuf_*`` cells, drove the 210 fF of the west ``clk`` pin wire from the port (0.80 ns of slew
into ``clkbuf_0_clk``), and clocked every SRAM 41 to 200 ps after the flip-flops that capture its
``A_DOUT`` (``make clock-report``: ``margin -0.200 ns ... LATE``).

``flow/clock_tree.tcl`` builds the trunk itself: a ``buf_16`` at the pin, a trunk to the centre of
the band between the SRAM rows, and an H-tree of ``buf_16`` to 16 taps with equal wire and buffer
count on every branch. Clock gates move to the centroid of their registers, gates and ungated
flip-flops hang on the nearest tap, each SRAM takes its tap through one buffer beside its pin, and
the tree builder makes only the leaves (``-clk_nets`` with every tap and gated net). Without a
balance step the branches of deep gates came late::

   clock tree: 154 clock gates placed at the centroid of their loads
   clock tree: 16 taps, H-tree of 18 buffers

``flow/clock_tree_post.tcl`` then measures the mean arrival of every gate and leaf group at the
slow corner (placement parasitics, capacitance times 1.12) and pads the early ones with ``buf_8``
until every group is within 0.16 ns of the latest::

   clock balance: clk round 4, 171 leaf groups, means 2.927 to 3.086 ns, 0 roots to pad
   clock balance: 437 pad buffers

.. list-table::
   :header-rows: 1

   * - ``clk``, slow corner, run 05 placement
     - Tree builder alone
     - Own tree
     - Own tree, balanced
   * - insertion min / mean / max (ns)
     - 2.857 / 3.254 / 3.526
     - 2.170 / 2.532 / 3.149
     - 2.702 / 2.783 / 2.937
   * - skew over every register (ns)
     - 0.669
     - 0.979
     - 0.235
   * - worst port register from the mean (ns)
     - not measured
     - -0.330
     - -0.081
   * - SRAM ``A_CLK`` against its capture flip-flops
     - 41 to 200 ps late
     - 0.95 to 1.00 ns early
     - 1.03 to 1.15 ns early
   * - setup after the post-tree repair (ns)
     - +0.060
     - +0.201
     - +0.201
   * - hold buffers
     - 891
     - 807
     - 168

The figures come from placement estimates. On the RTL of commit 359fb6c, with the reset tree and
timing-driven placement, the unbalanced own tree gave +0.145 ns of setup after the repair at
global routing (run 10) and the balanced one +0.067 ns (the same placement, stopped in detailed
routing when run 11 started). The balanced tree costs 0.25 ns of mean insertion delay, which the
5% derates turn into about 25 ps of setup, and it removes the port-register spread and most of
the hold buffers, so it is the flow's tree from run 11 on.

The specification's target of 2.0 ns mean insertion is missed (2.78 ns balanced), because the
register-file read gate (293 registers, three levels of leaves) is the latest group and every
other group is padded up to it. Splitting that gate into clones would change the netlist that
the equivalence check compares, and was not tried. The SRAM clocks come 1.03 to 1.15 ns before
their capture flip-flops against the target of at most 1.0 ns; the read data path has the
slack for it.
