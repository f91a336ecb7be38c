Run 08: the flow on sign-off parasitics, timing-driven placement and the reset tree
===================================================================================

Commit 641673e flow scripts on the RTL of run 05 (its synthesized netlist reused), stock clock
tree, floorplan to global routing in a work folder of its own, eight threads.

Parasitic corner
----------------

Sign-off extracts the final layout with the kit's nominal rules (``IHP_rcx_patterns.rules``), sets
every via cut to the resistance of the technology LEF (20 ohm on Via1 to Via4), and scales the
extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast corner. Run 05's final
report extracted with the platform's other rules file, kept the platform's via figure (2 ohm) and
read one SPEF for both corners, so it read -0.33 ns where sign-off read -0.886 ns.

The flow now does what sign-off does. ``flow/final_vias.tcl`` sets the LEF via resistance before the
final extraction, ``RCX_RULES`` names the kit's rules, and ``flow/final_corners.tcl`` writes
``6_final_slow.spef`` and ``6_final_fast.spef`` with the scaled ``*C_UNIT`` and times each corner
on its own file. Repeated on run 05's routed database, this gives sign-off's figures::

   worst slack max -0.89      (sign-off run 05: setup/func/slow -0.886 ns)
   worst slack min -0.06      (sign-off run 05: hold/func/fast -0.055 ns)
   tns max -6.50              (sign-off run 05: TNS -6.5 ns)

Every estimate before routing uses the same scaling. ``flow/rc.tcl`` takes the platform's layer
figures, multiplies their capacitance by 1.12 for the slow corner and 0.88 for the fast corner
(``set_layer_rc -corner``), and sets the LEF via resistance. It is sourced before global placement,
resizing, the post-tree repair and global routing. On run 05's routed database the placement
estimate moved from +0.01 ns (platform figures) to -0.63 ns (scaled), against -0.89 ns extracted,
so the repair after global routing keeps a setup margin of 0.2 ns.

Reset tree
----------

The synchronized ``clk`` reset reaches 5,280 flip-flop resets. The resizer had buffered it with
chains of ``buf_1`` and ``buf_2`` cells, and run 06 missed recovery by 0.79 ns on them.
``flow/reset_tree.tcl`` now runs before detailed placement: it removes the resizer's buffers on
every net that drives 64 or more resets, splits the sinks by recursive bisection into groups of at
most 8 (the library's fanout limit), puts a buffer at the centroid of each group (``buf_4`` under
100 um of span, ``buf_8`` under 400 um, ``buf_16`` above) and repeats on the buffers up to one
``buf_16`` beside the synchronizer's mux. The nets of the tree are marked dont-touch, so that later
repairs only resize its cells::

   reset tree: clk_rst_n, 5280 flop resets, 5280 loads, 4 levels below the root
   reset tree: 757 buffers

On the resized placement of run 05, with ideal clocks and the slow scaled RC, the worst recovery
slack went from -1.14 ns (resizer's buffers) to +3.71 ns (the tree).

Placement and global routing
----------------------------

Timing-driven global placement (``GPL_TIMING_DRIVEN = 1``) ran its two resizing rounds and took
11.5 minutes for the placement stage in all. Global routing had no overflow at 28.9% of the track
supply.

.. list-table::
   :header-rows: 1

   * - Point (slow corner, scaled RC)
     - Setup WNS (ns)
     - Note
   * - after the tree, before repair
     - -1.478
     - ``scan_en`` paths, free in the flow's SDC
   * - after the post-tree repair
     - +0.205
     - 127 hold buffers
   * - global route, before repair
     - -0.786
     - detector integrators and ``threshold``
   * - global route, after repair
     - +0.165
     - 0.2 ns margin not reached on 6 endpoints

The run stopped at global routing by design. Its figures decided the settings of run 10.
