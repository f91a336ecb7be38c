Run 04: placement and clock tree within the period
==================================================

Commit e3ca939 (flow scripts as of that commit), ``make cts`` from a clean build, eight threads.
It adds the staging of the noise read and takes the rebuffer chains out after the post-tree
repair (run 03 had the rest of the fixes).

Floorplan (``flow/floorplan.tcl``)::

   outline: 76792 standard cells (7876 flops as scan flops), 1125472 um2
   outline: free area 2344734 um2 at 0.48, SRAMs with halos 696982 um2
   outline: core 2136.48 x 1425.06 um, aspect 1.499, utilization 0.479

Post-tree repair (``4_1_cts.log``)::

   final |  62 | 344 | 221 | 0 | 58 | +0.2% |  0.001 | -98.2 | 0.0 | 0 | beam\[5\].u_detector/threshold\[28\]$_DFF_PN0_/D
   rebuffer chains: 96 cells removed
   final |   0 | 705 |   0 | +0.6% | 0.030 | 0.000 | u_xpoint.channel[6].lower_line[12]$_DFF_PN0_/SCD
   Design area 1900923 um^2 62% utilization.

Timing of ``4_cts.odb`` at the slow corner, propagated clocks and placement parasitics
(``build/analysis/sta_cts.tcl``, the flow SDC with ``clock_tree_built`` set)::

       4   -0.007  u_apb -> beam
       1   -0.005  beam -> beam
   tns max -0.02
   worst slack max -0.01

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
     - Run 04
   * - setup WNS (ns)
     - -2.06
     - -0.54
     - -0.007
   * - setup TNS (ns)
     - -289.6
     - -1.48
     - -0.02
   * - failing endpoints
     - 684
     - 8
     - 5
   * - hold WNS after repair (ns)
     - 0.031
     - 0.030
     - 0.030

The slack is within 5% of the period at placement, as the plan requires before routing. The
remaining paths are the ``NOISE`` write strobe into a detector's threshold product and one
detector tracker path, both under 10 ps.

Cell area by unit in nine columns from west to east (``make flow-map``, in um2) shows the order
of the plan: the notches in the west third, the crosspoint in the centre, the detectors and the
trigger in the east, the delay buffers beside the SRAM rows::

   beam              0        0        0     5117    52122    85137    81751    77883    32578
   u_dbuf         9707    41158    42620    16990     6198    24128    37594    35067    19837
   u_notch       73298    90439    53919    52454    52471    11224        0        0        0
   u_trigger         0        0        0        0     1237      318     2190     2921    22760
   u_xpoint          0        0    16315    29649    16509        0        0        0        0

The scan shift check (``tests/scan``) passed on run 03's ``3_place.odb``: chains of 1,090 flops
(six), 1,089 and 79, 7,708 scan flops, in 284 s.

The layout picture ``runs/layout.png`` is the unit map of ``4_cts.odb``: notches red, delay
buffers orange, crosspoint blue, detectors green, trigger purple, register file and APB pink,
SRAMs grey.
