Run 17: full physical verification of release 1.2, and the metal-only ECO
=========================================================================

Release 1.2 passed sign-off with the kit's main DRC rules only: the project's configuration had
``decks.extra_rules = false``, and a ``--release`` run leaves the extra set out above 10,000 cells,
so no run since run 05 had checked it. ``make antenna-strict`` had also found one antenna that the
kit's deck passes. This run judged release 1.2's layout against both, then wrote and checked the
change that release 1.3 makes.

The layout judged is run 16's (``/var/cache`` build of commit c3fb2d6, DEFs equal to run 15's). The
study commands were run from the working tree of commit 204786f with ``extra_rules = true``:

.. code-block:: none

   signoff run signoff/stronsay_bft.toml --only drc -j 8 --out build/study-drc \
       -D layout=<run 16>/flow/results/ihp-sg13g2/stronsay_bft/eco -D start=<same>

DRC with the extra rules on release 1.2
---------------------------------------

Sign-off splits the decks into parts, each a KLayout run on the streamed and merged GDS. Every
part reported no marker:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Markers
     - Time
   * - front (main)
     - Activ, Cont, GatPoly, pSD, latch-up tables and the rest of the front end
     - 0
     - 621 s, 2 threads
   * - back (main)
     - metal, via and TopMetal rules
     - 0
     - 542 s
   * - wells (main)
     - NWell, nBuLay
     - 0
     - 613 s
   * - extra1
     - LU.a
     - 0
     - 819 s, 1 thread
   * - extra2
     - LU.d
     - 0
     - 1,153 s
   * - extra3
     - LU.d1
     - 0
     - 1,261 s
   * - extra5
     - M1.c to M5.c, M1.c1 to M5.c1 (end-cap enclosures), M1.d to M5.d (minimum area), the
       metal fill rules, V1.b1 to V4.b1 (via arrays), V1.c1 to V4.c1, the slit rules Slt.*
     - 0
     - 717 s
   * - extra0
     - NWell, PWell block, Activ, thick oxide, GatPoly, pSD, nSD block, salicide block, Cnt.b1 and
       the contact bar rules, the bipolar, resistor and diode device rules, pads
     - 0
     - 5,919 s
   * - extra4
     - LU.c, LU.c1
     - 0
     - 7,833 s

Sign-off's verdict on the item, after 8,104 s::

   PASS  drc          3 of 3 items passed, 8104 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The parts ran side by side at eight jobs, with other work on the machine; the latch-up part
extra4 and the front-end part extra0, one thread each, took most of the time. The extra5 part was also run by hand with the same command line at three threads, to have the
metal rules early: ``Number of DRC errors for maximum rule set: 0`` in 687 s. No class of marker
was found, so no fix of the power grid's via arrays, of the router's area rules or of any other
flow setting was needed, and none was made.

The stricter antenna reading
----------------------------

``make antenna-strict`` on run 15's GDS, which equals run 16's layout, had reported 10 markers
on 2 gates, a cumulative Metal3 ratio of 230.7 against 200 (``runs/16-release-1.2-clean.rst``).
The DEF shows the route of the net into ``A_ADDR[5]`` of ``u_dbuf_0``'s SRAM
(``u_dbuf_0/net21333``), driven by ``u_dbuf_0/place21334`` (sg13g2_buf_2):

.. code-block:: none

   NEW Metal2 ( 408000 1228500 ) ( * 1241940 )        from the pin, 407.76 um on the SRAM's edge
   NEW Metal3 ( 408000 1228500 ) ( 551520 * )          143.5 um east
   NEW Metal3 ( 551520 1228500 ) Via3_XY
   NEW Metal4 ( 551520 1139460 ) ( * 1228500 )          89 um south
   NEW Metal3 ( 551520 1139460 ) Via3_XY
   NEW Metal3 ( 551520 1139460 ) ( 560640 * )           to the driver

The gate sees the SRAM's own 13.93 um2 of Metal2, the route's Metal2 and the whole 143.5 um of
Metal3 before the Metal4 step joins the driver's diffusion. The kit's deck credits that diffusion
at the Metal3 step already; the stricter reading does not. The router's ``check_antennas`` passes
the net too, so its antenna repair did not act on it.

The fix moves the 143.5 um run from Metal3 to Metal5, so that the gate sees only its Metal2 and
two short stubs before the Metal5 step joins the driver. The track was read from the DEF: on
Metal5, between ``u_dbuf_0/net21331`` at y = 1227.66 um and ``u_dbuf_0/net21313`` at
y = 1231.02 um, the track at y = 1229.34 um is free from x = 408 to 552 um, and the power grid
has no Metal5 there (its via landings under the TopMetal1 straps end at y = 1225.03 um below the
SRAM row). The Metal4 tracks at x = 408.96 um (a new stub) and at 551.52 um (the route's own,
extended by 0.84 um) have no neighbour closer than 0.24 um. The new wire:

.. code-block:: none

   NEW Metal3 ( 408000 1228500 ) ( 408960 * )           stub, 0.96 um
   NEW Metal3 ( 408960 1228500 ) Via3_XY
   NEW Metal4 ( 408960 1228500 ) ( * 1229340 )          stub, 0.84 um
   NEW Metal4 ( 408960 1229340 ) Via4_YX
   NEW Metal5 ( 408960 1229340 ) ( 551520 * )           142.6 um east
   NEW Metal4 ( 551520 1229340 ) Via4_YX
   NEW Metal4 ( 551520 1139460 ) ( * 1229340 )          89.9 um south

Both stubs are longer than the 0.72 um that the layers' minimum area of 0.144 um2 needs at the
0.2 um width. ``flow/metal_eco.py`` decodes the net's wire, takes out the three paths above (each
must be found, or the script fails), appends the new ones and writes the wire again; it changes
no other object. ``flow/metal_eco_check.tcl`` then runs the router's checker over the net's box
with a 2 um margin and ``check_antennas`` on the net, and fails on any marker. On a copy of the
script that put the Metal5 run on ``net21331``'s track (y = 1227.66 um), the check failed::

   metal-eco: u_dbuf_0/net21333, 3 router markers
   violation type: Short
       srcs: net:u_dbuf_0/net21333 net:u_dbuf_0/net21331
       bbox = (408.8150, 1227.5600) - (551.6200, 1227.7600) on Layer Metal5

On the real edit it reported ``0 router markers`` and ``Found 0 net violations``. The ORFS final
report and GDS of the ``metal`` variant followed (8.5 minutes). Against release 1.2, the final
DEF differs in that net's routing alone (the 3 paths out and the 7 in), and the netlist is the
same file. ``make antenna-strict`` on the new GDS, at six threads in 26 minutes::

   antenna-strict: 31 rules, 0 markers on 0 gates in .../metal/6_final.gds
   antenna-strict: PASS

A detailed-routing ECO was tried first: the net's wire destroyed, its global-route guides moved
from Metal3 to Metal5 with Metal3 and Metal4 kept in the end cells, and ``detailed_route`` on the
whole database. The router's first pass reported 2,562 violations over the block and its second
pass as many, so it would have rerouted nets far from this one; it was stopped, and the wire was
written directly instead.

Views and sign-off of the ECO layout
------------------------------------

The views written from the ECO layout with commit dd758d4's scripts were compared with run 16's:
the six timing models, both handed-over SDCs and the netlist are the same files, and the abstract
differs only in the new ``ANTENNAPARTIALCUTAREA`` lines (793 of them on the 387 connected pins).
``make views-check`` passed, and failed on a copy of the abstract with the cut areas of
``smp_valid`` removed and one cut area of ``dly_data[0]`` set to zero::

   views-check: FAIL abstract pin dly_data[0] has an antenna area of 0.0000
   views-check: FAIL abstract pin smp_valid has no ANTENNAPARTIALCUTAREA

A full sign-off run of the ECO layout with release 1.2's layout as the start of ``[frozen]``
(``-j 4 --out build/dev-signoff``, the layout of the working tree at commit dd758d4, with release
1.2's build from run 16 in the place of ``build/release-1.2``) ended::

   PASS  frozen       9 of 9 items passed, 522 s
   PASS  drc          3 of 3 items passed, 8014 s
   SIGNOFF PASS stronsay_bft: 31 passed; not applicable: rebuilt, levels, faults

Every kept kind of ``[frozen]`` reported ``0 changes``, with ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` at 0 and ``nets_rerouted`` at 1. The drc item ran 862
KLayout rules, the extra ones included, and found no marker. The timing and power figures are
run 15's: setup +0.627 ns, hold +0.051 ns, 115.9 mW on the workload with 25.0 mW in the clock
network, and 0.56 mV of drop; the ``record`` item passed 18 of 18 items against
``runs/signoff.csv``, which holds run 15's figures. Run 18 is the same change built by ``make signoff`` from a clean checkout.
