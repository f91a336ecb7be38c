Stronsay-BFT integration notes
==============================

Stronsay-BFT is delivered to the station chip as one flat hard macro of 2,156.64 by 1,447.74 um
in IHP SG13G2, with its four SRAMs inside. It takes the samples and its clocks on the west edge
and drives the delayed samples and the trigger records from the east edge. Its supply pins are
TopMetal1 straps, and TopMetal2 is left to the chip.

Release 1.3 is a metal-only change of release 1.2's layout. ``make signoff`` builds release 1.2's
layout from commit c3fb2d6's own sources, checks its DEFs against run 16's digests, and moves the
Metal3 run of one net to Metal5 (``flow/metal_eco.py``). Every cell, connection, place and pin of
release 1.2 is kept, and sign-off's ``[frozen]`` check holds the base layers, netlist, logic,
clock tree, placement, ports, pins, pin order and outline to it. Run 18 ran ``make signoff``
from a clean checkout of commit 07f393e, with the kit's extra DRC rules, and ended with this
verdict::

   SIGNOFF PASS stronsay_bft: 30 passed; not applicable: rebuilt, levels, faults, record

The four checks marked not applicable had nothing to judge. No rebuilt view and no fault is
listed, no macro is a hardened block of the project, and the figures written to
``runs/signoff.csv`` were not compared. The project's own checks of the same layout passed,
among them the stricter antenna reading (section Antennas) and the checks of the views.

For the chip, the views of release 1.3 differ from those of release 1.2 as follows. The GDS, DEF
and parasitics differ in the routing of ``u_dbuf_0/net21333``, an address net inside the block
that reaches no pin. The abstract gains the cut areas of each pin's wiring
(``ANTENNAPARTIALCUTAREA``), and is otherwise the same file. The six timing models, both
handed-over SDCs and the netlist of run 18 are byte for byte those of run 16. The pins,
straps and outline below therefore hold for releases 1.0 to 1.3, and the figures of release 1.2
hold for 1.3 where the section Figures names run 15, since sign-off's recorded figures of run 18
(``runs/signoff.csv``) came out byte for byte as run 15's.

Release 2.0 is the 135 MHz speed grade of the same block. For the chip it changes the ``clk``
period to 7.407 ns and nothing at the pins: the ports, their pins and order and the outline are
those of releases 1.0 to 1.3, which sign-off's ``[frozen]`` check holds to release 1.0's layout
(run 21: ``ports``, ``pins``, ``pin_order`` and ``outline``, 0 changes each). ``apb_pready`` comes
in the same ``apb_clk`` cycle as in release 1.3 (``doc/interface.rst``), and the port budgets keep
their values in ns. The block may also run on a 120 MHz ``clk``: the locked bench passes at
8.333 ns (``make bench-120``), and the longer period gives each setup path inside the block more
time with the port budgets unchanged in ns, though the 2.0 layout was not signed off at 8.333 ns
itself. Run 21 built release 2.0 with ``make signoff`` from a clean checkout of commit fce8423.

Release 2.1 keeps release 2.0's grade, pins and outline and mends two faults of its RTL: the
notch now settles on the strongest of several carriers, and the APB side sees a ``clk`` reset
through a synchronizer that no reset clears. For the chip, an access that a ``clk`` reset fails
now completes with ``apb_pslverr`` two ``apb_clk`` cycles later than in release 2.0
(``doc/interface.rst``, APB transfers). Its layout was built from its own synthesis, so every view
was new, and so were its figures (run 22): power on the workload 135.1 mW at 135 MHz (129.7 mW
for release 2.0), and a static IR drop of at most 1.12 mV. Run 22 ended
with this verdict::

   SIGNOFF PASS stronsay_bft: 30 passed; not applicable: rebuilt, levels, faults, record

Release 2.2 keeps the grade, pins and outline again. Its notch acquires on the numerator output
after reset and after every ``COEF`` write before it tracks, so that a weaker carrier near the
null's start no longer holds it, and a ``COEF`` read returns the accumulator's integer part
(``doc/specification.rst``, Coefficient adaptation). The reset pins now have an input delay of 0
on ``apb_clk`` in the handed-over SDC (section Constraints). The layout is built from its own
synthesis, so every view is new; its figures (run 23) are in this file as of commit 09cda67.
Run 23 ran ``make signoff`` from a clean checkout of commit 04817e7, and sign-off ended with
this verdict::

   SIGNOFF PASS stronsay_bft: 30 passed; not applicable: rebuilt, levels, faults, record

The views of release 2.2 were written by the script of commit f0cc5f8, a later commit than the
layout's, since the script of 04817e7 stopped on the reset pins' input delay
(``runs/23-release-2.2.rst``). Release 2.3 changed the notch's adaptation again at the same grade,
pins and outline (a check that restarts acquisition when the notch passes a carrier stronger than
the one at its null, and rounded coefficient and regressor products); run 25 signed it off on the
layout of commit b1b9fc5 (``runs/25-release-2.3.rst``). Release 2.4 mends that check, which
restarted a null lying on the stronger of two carriers close in level: it now compares powers and
holds a channel that it has restarted (``doc/specification.rst``, Coefficient adaptation). It keeps
the grade, pins and outline, and its layout is built from its own synthesis, so every view is new.
Run 27 built its layout from synthesis (``runs/27-release-2.4.rst``), with the ECO's clock leaf
trim, and run 28 signed it off (``runs/28-release-2.4-signoff.rst``). Release 2.5 removes the
check's hold (a channel is judged only once its tick count has reached 31;
``doc/specification.rst``, Coefficient adaptation) at the same grade, pins and outline. Its layout
is built from its own synthesis, so every view is new. Run 29 built it from synthesis
(``runs/29-release-2.5.rst``), and run 30 signed it off (``runs/30-release-2.5-signoff.rst``)::

   SIGNOFF PASS stronsay_bft: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The pins and outline of release 2.5 are those of every release since 1.0 (``[frozen]``: 0
changes). Its figures are in the section Figures (run 30).

Hand-off views
--------------

``make views`` builds the views from the final database of the antenna stage
(``build/flow/results/ihp-sg13g2/stronsay_bft/antenna``) into ``build/views``, and then checks
them. Release 1.3's views came from the final database of its metal ECO.
The rules are in ``flow/views.mk``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``stronsay_bft.gds``
     - layout, with the layout of the four SRAMs merged in
     - the flow's final stage, copied
   * - ``stronsay_bft.lef``
     - abstract with signal pins on Metal3, supply pins on TopMetal1, and obstructions on
       Metal1 to TopMetal1 over the whole outline; antenna values, cut areas included, on each
       signal pin
     - ``write_abstract_lef -bloat_occupied_layers`` (``flow/views_write.tcl``), then the
       antenna values from the final layout (``flow/views_antenna.py``)
   * - ``stronsay_bft_func_slow.lib``, ``_func_typ.lib``, ``_func_fast.lib``,
       ``stronsay_bft_shift_slow.lib``, ``_shift_typ.lib``, ``_shift_fast.lib``
     - timing models of the functional and scan shift modes at 1.08 V 125 C, 1.20 V 25 C and
       1.32 V -40 C (the SRAM's fast view is at -55 C)
     - ``write_timing_model``, one OpenROAD session for each mode and corner
       (``flow/views_liberty.tcl``)
   * - ``stronsay_bft.v``
     - final netlist, flat, without fill cells and supply pins
     - ``write_verilog`` (``flow/views_write.tcl``)
   * - ``stronsay_bft_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics with maximum, nominal and minimum capacitance
     - ``extract_parasitics`` (``flow/views_write.tcl``)
   * - ``stronsay_bft_func.sdc``, ``stronsay_bft_shift.sdc``
     - constraints of the functional and scan shift modes
     - ``write_sdc`` (``flow/views_sdc.tcl``)

Each timing model is written in a session that has only its own corner loaded. With several
corners in one session the writer gives every model the clock-to-output of the slow corner,
which would hide hold misses at the chip. A model describes one mode, so each mode has its own
set, and the library in each file is named after the file (``stronsay_bft_shift_slow``). The
supply pins come out of the writer as plain inputs, so ``flow/views_liberty.tcl`` turns them into
``pg_pin`` groups with a ``voltage_map``.

The models are written from the handed-over SDC without its ``set_driving_cell`` commands. The
writer counts a port's driving cell into the arcs, and the chip adds the delay of its own driver
on the model's pin capacitance once more. On the layout of runs 15 and 16, the sg13g2_buf_4 on
the clock ports had made the clock tree paths and every clock-to-output 26 to 34 ps late at the
fast corner and 85 to 96 ps late at the slow one (run 16 against run 15), which would hide hold
misses at the chip's registers behind the outputs. At the fast corner it had also given the
inputs 19 to 20 ps more hold and less setup. The arcs now start at the pins.

``write_abstract_lef`` gives the pins no antenna values, so the chip's router and antenna check
would see a pin with no gate and no diffusion behind it. ``flow/views_antenna.py`` reads the final
layout and gives each signal pin the metal area of the block's own wiring of its net, layer by
layer (``ANTENNAPARTIALMETALAREA``), the cut area of that wiring's vias, cut layer by cut layer
(``ANTENNAPARTIALCUTAREA``, from release 1.3), the gate area of the inputs on the net
(``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``) and the diffusion of its driver and of any
diode (``ANTENNADIFFAREA``). The eight pins that reach no cell (``apb_pwdata[31:24]``) get no
values.

Parasitics
~~~~~~~~~~

The parasitics are extracted as sign-off extracts them. ``extract_parasitics`` reads the kit's
``IHP_rcx_patterns.rules`` at its nominal corner, with the resistance of each cut taken from the
technology LEF (20 ohm for Via1 to Via4, 22 ohm for Cont, 4 ohm for TopVia1 and 2.2 ohm for
TopVia2), in place of the flow's 2 ohm estimate that the database holds. The nominal file is the
typical one. The slow and fast files are the same file with its ``*C_UNIT`` line set to 1.12 PF and
0.88 PF, so that a reader scales every capacitance by 1.12 or 0.88, as sign-off does at those
corners. Resistance is not scaled. With these files and the project's SDC, the sessions of
``make views-sdc-check`` give the slacks of the run 15 sign-off (Figures). Every loaded net of
the netlist is annotated. In run 15 ``make views-check`` found 170 drivers without parasitics in
each file and checked that none of them drives a load. Among them are the unread inputs
``apb_pwdata[31:24]``.

Constraints
~~~~~~~~~~~

The project's constraints (``constraints/func.sdc``, which reads ``constraints/flow.sdc``, and
``constraints/shift.sdc``) count the port budgets from the mean clock arrival at the block's
registers. They find the register nearest that mean with ``at_mean_arrival``, a procedure of the
sign-off command (``/opt/signoff/sdc.tcl``), which the chip team does not have. The handed-over
files are therefore written by ``write_sdc`` from an OpenROAD session on the final database with the
project's SDC read, the tree marked as built, and the parasitics of all three corners loaded. Each
``set_input_delay`` and ``set_output_delay`` then names a fixed ``-reference_pin``, the clock pin of
the register whose arrival is nearest the mean at all three corners, and a timer reads the file
alone. The reset pins are the one exception: each has an input delay of 0 on ``apb_clk`` without a
reference register, which only gives the paths to the level synchronizers a launch clock, and the
``set_max_delay`` of 4 ns (10 ns in shift mode) from the pins replaces every check on them.
``flow/views_sdc.tcl`` stops on any other input or output delay without a reference. The files keep
every clock, uncertainty, derate, case analysis, load, driving cell and exception, but not the
comments of the project's SDC, which give the reason for each exception.

In shift mode ``scan_mode`` is held high, and ``scan_en`` is timed as an input against both
clocks. The tester drives it like ``scan_in``, with an input delay of 0 to 10 ns from each clock's
mean arrival, so ``stronsay_bft_shift.sdc`` gives ``scan_en`` one ``-max`` and one ``-min`` delay
for ``clk`` and, by ``-add_delay``, another pair for ``apb_clk``, each with its own reference
register. A path from the budget of one clock to a register of the other takes the 40 ns bound
between the clocks. In functional mode ``scan_en`` and ``scan_mode`` are held low.

Sign-off picks the reference register again for each corner, while a handed-over file has one
for all corners. ``make views-sdc-check`` measures the effect. For each mode and corner it reads
the database and the parasitics in a fresh session, once with the project's SDC and once with the
handed-over SDC alone. It compares the worst setup and hold slack of the whole block, and the
setup and hold slack at every endpoint of the paths from the inputs and to the outputs, so that
the budget of each port is compared. The paths from ``scan_en`` are also compared as a group of
their own, which both SDCs of shift mode must time at every corner. It fails on a difference of
more than 10 ps, an endpoint that only one of the two SDCs times, or a ``scan_en`` group that is
missing or empty. The largest difference is in the Figures section.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views-check`` reads the abstract, the six timing models and the netlist back in one
OpenROAD session and compares the name and direction of every signal pin and the range of every
bus. It also checks that the signal pins are on Metal3 alone, that ``VDD`` and ``VSS`` are on
TopMetal1 alone in the abstract and are ``pg_pin`` groups in the models, that ``scan_en`` has a
setup and a hold arc against both clocks in each shift model and no arc in a functional one, that
the obstructions cover Metal1 to TopMetal1 and nothing lies on TopMetal2, and that each
parasitics file annotates every loaded net of the netlist. It also reads the abstract's text and
checks that each signal pin whose net reaches a cell in the netlist has its metal and cut areas,
an input its gate area and an output its diffusion, all above zero, and that a pin that reaches
no cell states none. A second session places the abstract in a test top, joins its supply pins from
TopMetal2 straps and routes every signal pin to a port of the test top, and it fails on a pin
without an access point, a routing violation or a supply pin left unconnected. A last step checks
that the GDS has the abstract's outline and four instances of a non-empty SRAM cell. The check
exits non-zero on any difference and prints each one.

Antennas
~~~~~~~~

Sign-off judges antennas with the kit's deck, and the layout passes it. That deck credits a gate
with any diffusion on its net at every metal step, also where only a higher metal joins it, and
the router's ``check_antennas`` does the same. ``make antenna-strict``
(``flow/antenna_strict.py``) runs a copy of the kit's deck, made in the build folder, that credits
a diffusion only from the step that joins it, and ``make signoff`` runs it beside sign-off. On
release 1.2 it reported one net, ``u_dbuf_0/net21333`` into ``A_ADDR[5]`` of ``u_dbuf_0``'s SRAM,
whose gates saw 30.6 um2 of Metal3 before the Metal4 that joins their driver (a cumulative ratio of
230.7 against 200). Release 1.3 moves that Metal3 run to Metal5, and the reading finds no marker
(run 17). Releases 2.0 and 2.1 have no such hand edit: the flow's antenna stage (``flow/antenna_find.py``,
``flow/antenna_mend.py``) reads each gate's cumulative ratio from the database, a macro pin's own
metal included, and puts a diode beside every gate over 170. In run 29 (release 2.5) it flagged 34
gates on 31 nets and left none after 53 diodes in two rounds (run 27: 50 gates on 47 nets, 65 diodes
in three rounds), and the stricter reading found no marker on the final GDS (run 30). A chip-level
check with the same reading sees the block's pins through the abstract's antenna values.

Placement and pins
------------------

The west edge faces the front-end, and the east edge the readout buffer and the station
controller. All signal pins are 0.8 by 0.2 um rectangles on Metal3 at the die edge, spread evenly
over the logic band between the SRAM rows, about 5.1 um apart on the west edge and 5.2 um apart on
the east edge. The abstract gives each position.

.. list-table:: Pins from north to south (y of the first and last pin in um, run 15 abstract, the same file as runs 11 and 13)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - y
   * - west
     - Metal3
     - ``scan_in[0:7]``, ``scan_out[0:7]``
     - 1,232.60 to 1,155.74
   * - west
     - Metal3
     - ``smp_data[0:47]``
     - 1,150.70 to 910.46
   * - west
     - Metal3
     - ``smp_valid``, ``clk``, ``rst_n``
     - 905.42 to 894.92
   * - west
     - Metal3
     - ``smp_data[48:95]``
     - 889.88 to 649.64
   * - west
     - Metal3
     - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 644.60 to 624.02
   * - west
     - Metal3
     - ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``, ``apb_prdata[0:31]``
     - 618.98 to 235.52
   * - west
     - Metal3
     - ``apb_pready``, ``apb_pslverr``, ``scan_en``, ``scan_mode``
     - 230.48 to 214.94
   * - east
     - Metal3
     - ``dly_data[0:63]``
     - 1,232.18 to 902.06
   * - east
     - Metal3
     - ``dly_valid``, ``trg_valid``, ``trg_ready``
     - 896.60 to 886.10
   * - east
     - Metal3
     - ``trg_data[0:63]``
     - 881.06 to 550.94
   * - east
     - Metal3
     - ``dly_data[64:127]``
     - 545.48 to 215.36
   * - over the block
     - TopMetal1
     - ``VDD``, ``VSS``
     - 11.12 to 1,436.62

The port budgets and the loads and drivers that the block was closed with are in the
specification and in the handed-over SDC. Inputs were timed with an sg13g2_buf_4 as driver, and
outputs with a load of 10 fF (20 fF on ``trg_valid`` and ``trg_data``). Every port that switches
has a buffer at the boundary.

Power
-----

The block has one supply, ``VDD`` at 1.2 V, for the cells and the SRAM periphery and array. Its
pins are 28 ``VDD`` and 28 ``VSS`` vertical straps on TopMetal1, 4.0 um wide, which alternate
across the block with 33.8 um between neighbours, so each net repeats every 75.6 um. In the run 15
abstract the ``VSS`` straps start at x = 28.08 um and the ``VDD`` straps at x = 65.88 um (left
edges). They run from y = 11.12 to 1,436.62 um, except that seven ``VSS`` straps start at
y = 10.71 um and six ``VDD`` straps end at y = 1,437.03 um. Below them the Metal1
followpins are fed by via stacks, and a Metal5 grid over each SRAM joins its Metal4 supply pins
(``flow/pdn.tcl``).

The block has no shape on TopMetal2 or TopVia2. The chip connects the straps from above with
horizontal TopMetal2 straps that cross them, with a TopVia2 array at each crossing of a strap of
the same net, which in OpenROAD is a macro grid with ``add_pdn_connect`` alone::

   define_pdn_grid -macro -name stronsay_bft -instances u_stronsay_bft -voltage_domains CORE -halo {0 0 0 0}
   add_pdn_connect -grid stronsay_bft -layers {TopMetal1 TopMetal2}

The test top of ``make views-check`` does this with 10 um TopMetal2 straps at a 100 um pitch and
joins every strap of both nets. Where the chip's TopMetal2 lines are wider than 5 um and run side
by side for more than 50 um, they must be 5 um apart (TM2.bR).

The chip may route over the whole block on TopMetal2, for its supply and for signals. Metal1 to
TopMetal1 are obstructed over the full width between y = 10.71 and 1,437.03 um.

Static IR drop
~~~~~~~~~~~~~~

The specification allows a static drop of 3% on each rail from the chip's supply to the cells.
The drops of the chip and the block add, so the limit is shared between them. The block takes
0.5% (6 mV) of each rail, and the chip keeps 2.5% (30 mV) from its supply to the block's
TopMetal1 pins. Sign-off measures the block's own drop with both nets fed over the whole length
of their TopMetal1 straps. The chip feeds them only where its TopMetal2 straps cross, and the drop
along a TopMetal1 strap between two crossings a pitch ``p`` apart is ``j r p^2 / 8``. With the
strap's share of the run 15 supply current (``j`` = 2.4 uA/um) and 5.25 mohm/um for a 4 um
TopMetal1 strap, that adds 0.02 mV at a pitch of 100 um and 0.06 mV at 200 um (an estimate). At
release 2.5's 128.8 mW (run 30) the current is about 11% higher, 2.7 uA/um, and the same estimate
gives 0.02 and 0.07 mV. The measured drop and the power are in the Figures section, and both fit
the block's share with a wide margin.

Clocks and resets
-----------------

``clk`` and ``apb_clk`` are asynchronous and enter on the west edge, each into a tree of its own.
The port budgets count from the mean clock arrival at the block's registers, so the chip's tree
should reach the block's ``clk`` pin earlier than its own registers by the block's insertion
delay, and likewise for ``apb_clk``. The timing models give the insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin, and the mean arrival
at each corner is in the Figures section.

``rst_n`` resets the ``clk`` domain and ``apb_rst_n`` the APB side. Both assert asynchronously and
are released through a two-stage synchronizer in their own domain, so the chip need not align the
release with either clock. The block bounds the path from each reset pin to its synchronizers at
4 ns. The rules are those of the specification:

* Each reset is held low for at least 80 ns (four ``apb_clk`` periods). ``apb_clk`` may stop
  while no access is in flight. Both clocks run during each reset.
* Either domain may be reset alone. A ``clk`` reset clears the data path, the register file, the
  sample counter, the trigger FIFO and the ``clk`` side of the handshake. The SRAM contents are
  kept but never reach ``dly_data``, which stays invalid for the first 1,024 samples. The first
  sample taken is the one at the third rising edge of ``clk`` after ``rst_n`` rises.
* An APB reset alone clears the APB side of the handshake. The register file keeps its contents.
  The holding registers of an access do not load while the ``clk`` side can still capture the
  request in flight, so an access in flight at an APB reset takes effect whole or not at all, and
  never mixed with an access that the master presents during the reset.
* An APB access during a ``clk`` reset completes with ``apb_pslverr`` and has no effect. The APB
  side sees the reset two or three ``apb_clk`` edges after ``rst_n`` falls. An access
  presented during an APB reset is held with ``apb_pready`` low and is taken two or three
  ``apb_clk`` edges after ``apb_rst_n`` rises (``doc/interface.rst`` gives the outcome for each
  cycle).
* In shift mode ``scan_mode`` drives the internal resets straight from the ports, so both resets
  are held high while shifting and never released in mid-shift.

Test
----

Full scan covers every flip-flop of both domains in eight chains. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``, on one clock and without inversion. The chain lengths are in the
Figures section.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
     - Resets
   * - functional
     - 0
     - 0
     - ``clk`` 7.407 ns (8.333 ns at 120 MHz), ``apb_clk`` 20 ns
     - as above
   * - scan shift
     - 1, timed as an input
     - 1
     - both 40 ns
     - held high

Chains 0 to 6 shift on ``clk`` and chain 7 on ``apb_clk``. In shift mode every SRAM is disabled,
so shifting never writes or reads it, and nothing is added on the ``A_DOUT`` path for test.
``scan_en`` switches between the shift and capture cycles while the clocks run, so the chip must
drive it within the budget of ``scan_in`` (Constraints), and the shift models give its setup and
hold values at the block's clock pins.

The SRAMs' BIST port is not brought out. In ``rtl/sbft_sram.v`` ``A_BIST_CLK``, ``A_BIST_EN``,
``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` are tied to 0, and ``A_BIST_ADDR``,
``A_BIST_DIN`` and ``A_BIST_BM`` to all zeros, so the macros' BIST multiplexer always selects the
functional port. Besides, ``A_DLY`` and ``A_REN`` are tied to 1 and ``A_BM`` to all ones. The
chip therefore has no direct test access to the SRAM arrays. They are reached only through the
delay buffer in functional mode, by writing samples and reading them back through ``dly_data``.

Timing models
-------------

The models are written from the final database with the handed-over constraints of their mode
and the parasitics of their own corner. Each timed input carries a setup and a hold value against
the rising edge of its clock, and each output a clock-to-output delay and slew as a table over the
load from 1 fF to 0.3 pF. The insertion delays include the block's own clock tree. The functional
models (``stronsay_bft_func_*.lib``) cover:

* the sample, record and APB ports against ``clk`` and ``apb_clk`` in functional mode,
* ``scan_in`` and ``scan_out``, whose paths are those of shift mode as well,
* the rising edge of ``rst_n`` and ``apb_rst_n``, with a setup value against the clocks whose
  synchronizers they reach,
* the input capacitance of every pin and the insertion delay of both clocks.

The shift models (``stronsay_bft_shift_*.lib``) are written with both clocks at 40 ns. They
cover ``scan_en`` with a setup and a hold value against ``clk`` and another pair against
``apb_clk``, the scan ports of each chain against its clock, and the functional ports against the
shift clocks, with the budgets that they keep in shift mode.

Neither set covers:

* any path inside the block, whose slack sign-off gives (Figures),
* ``scan_mode``, which is constant in each mode, or ``scan_en`` in functional mode, where it is
  held low,
* ``apb_pwdata[31:24]``, which no register reads, and ``trg_data[63:60]``, the beam mask bits
  above the eighth beam, which are tied low,
* on-chip variation, since the writer sets the 5% derates aside, or clock uncertainty, both of
  which the chip applies to the model's arcs,
* the dependence of a setup or hold value on the input slew, since each is one number taken at
  an ideal input transition (the models leave the constraints' driving cells out),
* power, and the maximum capacitance and slew of the pins.

For timing that the models cannot give, the netlist, the parasitics and the handed-over SDC time
the block flat at the chip's own corners.

Figures
-------

.. list-table:: Figures of run 30 (release 2.5, ``clk`` at 7.407 ns)
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - worst setup and recovery slack inside the block, slow corner, maximum RC
     - +0.114 ns (setup) and +3.300 ns (recovery)
     - run 30 sign-off
   * - worst hold slack, every mode and corner
     - +0.042 ns (fast corner, from the input ``apb_pwdata[14]``)
     - run 30 sign-off
   * - ``scan_en`` in shift mode, 8,696 endpoints
     - setup +25.249 ns (slow), hold +0.6734 ns (fast)
     - ``make views-sdc-check`` in run 30
   * - port registers from the mean clock arrival, functional mode, every corner
     - at most 0.079 ns (``clk``) and 0.046 ns (``apb_clk``)
     - run 30 sign-off
   * - project's SDC on the handed-over parasitics, against sign-off
     - setup +0.1138 ns (slow), hold +0.0416 ns (fast), both as in sign-off to 0.1 ps
     - ``make views-sdc-check`` in run 30
   * - handed-over SDC against the project's SDC, largest slack difference
     - 0.0020 ns (125,760 endpoint slacks, both modes, three corners)
     - ``make views-sdc-check`` in run 30
   * - power on the sustained workload at 135 MHz, typical corner, functional mode
     - 128.8 mW (SRAMs 38.7, clock network 23.6, registers 44.3, logic 22.2, leakage 0.02)
     - run 30 sign-off
   * - static IR drop, fed over the TopMetal1 straps
     - ``VDD`` 0.854 mV (0.071%), ``VSS`` 0.72 mV (0.060%)
     - run 30 sign-off
   * - scan chain lengths
     - chains 0 to 5 1,180 flip-flops and chain 6 1,178 (all ``clk``), chain 7 82 (``apb_clk``)
     - ``make scan-check`` in run 30
   * - supply straps joined from TopMetal2 at the test top
     - 392 via arrays on each net
     - ``make views-check`` in run 30

.. list-table:: Clock insertion delay in ns, run 30 (mean arrival from sign-off; the smallest
   ``min_clock_tree_path`` and largest ``max_clock_tree_path`` of the functional models)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers
     - Model ``min_clock_tree_path``
     - Model ``max_clock_tree_path``
   * - ``clk``
     - slow
     - 1.601
     - 0.888
     - 1.578
   * - ``clk``
     - typical
     - 1.052
     - 0.612
     - 1.041
   * - ``clk``
     - fast
     - 0.745
     - 0.459
     - 0.742
   * - ``apb_clk``
     - slow
     - 0.945
     - 0.769
     - 0.933
   * - ``apb_clk``
     - typical
     - 0.587
     - 0.489
     - 0.600
   * - ``apb_clk``
     - fast
     - 0.389
     - 0.327
     - 0.404

The same tables for release 2.4 (run 28) are in this file as of commit 699f737.
The same tables for release 2.2 (run 23) are in this file as of commit 09cda67.
The same tables for release 2.1 (run 22) are in this file as of commit f0cc5f8.
The same tables for release 2.0 (run 21) are in this file as of commit 6523a21.

The tables of run 15 and 16 below hold for releases 1.2 and 1.3 at 120 MHz.

.. list-table:: Figures of run 15
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - worst setup and recovery slack inside the block, slow corner, maximum RC
     - +0.627 ns (setup) and +3.444 ns (recovery)
     - run 15 sign-off
   * - worst hold slack, every mode and corner
     - +0.051 ns (fast corner)
     - run 15 sign-off
   * - ``scan_en`` in shift mode, 8,462 endpoints
     - setup +25.11 ns (slow), hold +0.699 ns (fast)
     - ``make views-sdc-check`` on run 15
   * - port registers from the mean clock arrival, functional mode, every corner
     - at most 0.076 ns (``clk``) and 0.039 ns (``apb_clk``)
     - run 15 sign-off
   * - project's SDC on the handed-over parasitics, against sign-off
     - setup +0.6266 ns (slow), hold +0.0511 ns (fast), both as in sign-off to 0.1 ps
     - ``make views-sdc-check`` on run 15
   * - handed-over SDC against the project's SDC, largest slack difference
     - 0.0030 ns (122,310 endpoint slacks, both modes, three corners)
     - ``make views-sdc-check`` on run 15
   * - power on the sustained workload, typical corner, functional mode
     - 115.9 mW (SRAMs 34.8, clock network 25.0, registers 38.3, logic 17.7, leakage 0.02)
     - run 15 sign-off
   * - static IR drop, fed over the TopMetal1 straps
     - ``VDD`` 0.55 mV (0.046%), ``VSS`` 0.56 mV (0.047%)
     - run 15 sign-off
   * - scan chain lengths
     - chains 0 to 5 1,149 flip-flops, chain 6 1,147 (all ``clk``), chain 7 79 (``apb_clk``)
     - ``make scan-check`` on run 15
   * - supply straps joined from TopMetal2 at the test top
     - 392 TopVia2 arrays on each net
     - ``make views-check`` on run 15

.. list-table:: Clock insertion delay in ns, run 16 (mean arrival from sign-off, range from ``make views``)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers
     - Model ``min_clock_tree_path``
     - Model ``max_clock_tree_path``
   * - ``clk``
     - slow
     - 1.534
     - 0.862
     - 1.557
   * - ``clk``
     - typical
     - 1.008
     - 0.592
     - 1.030
   * - ``clk``
     - fast
     - 0.714
     - 0.442
     - 0.736
   * - ``apb_clk``
     - slow
     - 0.902
     - 0.778
     - 0.849
   * - ``apb_clk``
     - typical
     - 0.565
     - 0.493
     - 0.537
   * - ``apb_clk``
     - fast
     - 0.379
     - 0.333
     - 0.367

The model values are those of the rising edge and come from the functional models, which start
at the pin (Hand-off views). The minimum of ``clk`` is the clock pin of an SRAM, which takes its
tap through one buffer and so comes well before the mean. The figures leave out the 5% derates,
which the chip applies.
