Stronsay-BFT integration notes
==============================

Stronsay-BFT is delivered as one flat hard macro for the station chip. ``make views`` writes the
hand-off set into ``build/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``6_final.gds``
     - layout, with the four SRAM macros merged in
   * - ``stronsay_bft.lef``
     - abstract with pins and obstructions
   * - ``stronsay_bft_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each written in a session of
       its own
   * - ``6_final.v``
     - final netlist
   * - ``6_final.spef``
     - extracted parasitics
   * - ``func.sdc``, ``shift.sdc``, ``flow.sdc``
     - constraints of the functional and shift modes, and the implementation constraints

Placement
---------

The macro is a rectangle of 2,156.64 by 1,447.74 um (run 04 and later). Its pins lie on Metal3 on
the west and east edges, within the logic band between the SRAM rows. The samples, clocks, resets,
APB and scan ports are on the west edge, facing the front-end. The delayed samples and the trigger
record leave on the east edge, toward the readout buffer and the station controller.

Power
-----

The supply pins are vertical TopMetal1 straps, 4 um wide at a 75.6 um pitch, alternating VDD and
VSS across the whole block. The chip connects them from TopMetal2, which the block leaves free.
Sign-off feeds the block over these straps and measured a static drop of 1.13 mV (0.09%) at
133.1 mW on the sustained workload (run 05), which leaves most of the specification's 3% to the
chip's own grid.

Clocks and ports
----------------

``clk`` and ``apb_clk`` are asynchronous and each drives its own tree from its west pin. The port
budgets count from the mean clock arrival at the port registers, which sign-off measured at
2.71 ns for ``clk`` and 0.84 ns for ``apb_clk`` at the slow corner (run 05). Every port that
switches has a buffer at the boundary. ``scan_en`` and ``scan_mode`` must be held low in
functional mode and high while shifting. Resets must be held low for at least 80 ns with both
clocks running.
