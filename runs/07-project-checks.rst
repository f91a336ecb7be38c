Run 07: the project's own checks on bad inputs, stamped flow stages and CI time
===============================================================================

Every check that the project writes was run on a copy of a database, netlist, DEF, SDC or RTL
made bad in one respect, in a scratch folder, on three threads. The databases are copies of
run 06's: the eco ``6_final.odb`` with its netlist and parasitics, and the base
``2_1_floorplan.odb``, ``3_3_place_gp.odb`` and ``3_place.odb``. The flow scripts are those of
commit 162c258, and the clock report is that of commit 3a6aa4e.

Failing inputs
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - The check's failing line
   * - ``flow/check_place.tcl`` (``make check-place``, part of ``place-ci``)
     - ``3_3_place_gp.odb`` with ``u_dbuf_0/u_sram.u_macro`` moved to 100 um west of
       ``u_dbuf_1``'s origin, still fixed
     - ``check_place: FAIL macros u_dbuf_0/u_sram.u_macro and u_dbuf_1/u_sram.u_macro overlap``
   * - same
     - ``3_3_place_gp.odb`` with the ``VDD`` pin of cell ``_11530_`` disconnected
     - ``check_place: FAIL supply pin _11530_/VDD is not on VDD``
   * - same
     - ``flow.sdc`` with ``trg_ready`` typed ``trg_redy``
     - ``check_place: FAIL constraint matches nothing: get_ports trg_redy``
   * - same
     - ``flow.sdc`` without the two output delays of the trigger record
     - ``check_place: FAIL unconstrained endpoints, see the report above`` (61 endpoints)
   * - same
     - ``flow.sdc`` with ``{dly_vald dly_data[*]}``
     - ``check_place: FAIL constraint pattern matches nothing: port 'dly_vald' not found``
       (after the fix below)
   * - ``flow/check_floorplan.tcl`` (``make check-floorplan``)
     - eco ``6_final.odb`` with ``smp_data[0]`` moved to the east edge by ``place_pin``
     - ``check_floorplan: FAIL port smp_data[0] is not on the west edge``
   * - same
     - eco ``6_final.odb`` with ``u_dbuf_0/u_sram.u_macro`` turned to ``MX``
     - ``check_floorplan: FAIL u_dbuf_0/u_sram.u_macro is MX, not R0``, then the same macro
       off its corner with its pins outward, and the ports that now lie outside the logic band
   * - ``flow/xpoint_tracks.tcl`` and ``.py`` (``make xpoint-tracks``)
     - ``3_place.odb``, placed and not routed
     - ``xpoint_tracks: no routed wire found in the region``
   * - same
     - run 06's eco ``6_final.odb`` as it is (see below)
     - ``xpoint_tracks: Metal1 has 2 track grids in Y (pitch 0.42, 0.48 um), not one``
   * - same
     - the eco DEF with one ``NEW Metal5`` segment of a signal net changed to ``TopMetal1``
     - ``xpoint_tracks: routed signal wire on layers without a track table: TopMetal1 (1 segments)``
   * - ``tests/scan/scan_check.sh`` (``make scan-check``)
     - eco ``6_final.v`` with ``SCD`` of ``u_dbuf_0/history_a[52]`` tied to ``1'b0``
     - ``scan_trace: FAIL chain 1 reaches no port after 101 flops``, with 1,013 scan flops on no
       chain
   * - same
     - eco ``6_final.v`` with ``SCE`` of the same flop tied to ``1'b0``; the trace passes
     - ``scan shift: FAIL 34 mismatches``, the first ``scan shift: chain 1 after edge 1113 shows
       1, expected 0 (bit 0)``
   * - ``tests/xcheck`` (``make xcheck``)
     - the RTL of commit 162c258 with the reset of ``head_valid`` taken out of ``sbft_trigger``
     - ``xcheck: trg_valid is X or Z at 79.500 ns``, then ``xcheck: FAIL 2001 unknown samples``
   * - ``flow/clock_report.tcl`` (``make clock-report``)
     - run 06's eco ``6_final.odb`` and ``6_final.spef``, whose SRAM clocks arrive late
     - ``slow  sram u_dbuf_3/u_sram.u_macro    A_CLK 2.857 ns, capture flops 2.657 to 2.672 ns,
       margin -0.200 ns, 0 buffers on A_DOUT, LATE`` (every SRAM at every corner), then
       ``clock_report: FAIL at slow, typ, fast``
   * - same
     - ``flow.sdc`` with ``set_max_transition 0.20 -clock_path [all_clocks]`` added
     - ``slow  slew clk      13209 clock tree pins, worst 0.348 ns at clkbuf_0_clk/A, ...,
       limit 0.20 ns, 2 over`` (also at typical)
   * - same
     - a parasitics file that does not exist
     - ``clock_report: slow corner failed: child process exited abnormally`` at every corner

Two checks could not fail on an input they should catch, and were fixed. The placement check
recorded an SDC query as matching nothing only when its whole result was empty, so a query with
several patterns of which one was mistyped passed. Here ``dly_valid`` then lost its output delay
and the check failed on the unconstrained endpoint alone. An exception with a mistyped pattern
leaves no such trace. The check now also reads the timer's ``not found`` warnings while the SDC
is sourced.

The crosspoint track usage took its track pitches from a table in the script and skipped any
routed segment on another layer. It now reads the pitches from the DEF's ``TRACKS`` statements,
fails when a layer carries more than one track grid in its routing direction, and fails on a
signal segment on a layer outside Metal1 to Metal5. This at once failed on run 06's eco layout.
``flow/eco.tcl`` sources the kit's ``make_tracks.tcl`` over the project's tracks, so the eco
database has two grids on every signal layer (Metal2 X at 0.48 and 0.42 um, Metal1 Y at 0.42 and
0.48 um, and so on), on which the ECO's detailed routing ran. With the kit's grids taken out of a
copy of the DEF, the script gives run 06's figures again (Metal2 23.9%, Metal3 31.9%, Metal4
21.2%, Metal5 15.4%).

Stamped flow stages
-------------------

``flow/stamp.sh`` writes, for each stage, the hash of every input that it reads: the RTL, the SRAM
view copies and the tool versions for synthesis, the settings of ``flow/config.mk`` under the
stage's label, the scripts that those settings name and the scripts and constraints that these
name in turn, and the ECO's scripts and settings. Before the flow runs, the first stage whose
hash changed is removed with every later one, and the kept results are touched in stage order so
that ORFS finds them up to date. It was shown on a clean checkout with its own work folder, built
to the floorplan with ``NUM_CORES=3``:

.. list-table::
   :header-rows: 1

   * - Change before ``make floorplan``
     - Stamp lines
     - Redone
   * - none, first build
     - ``stamp: synth has no stamp``
     - synthesis and floorplan, 84 s
   * - the checkout removed and cloned again over the kept work folder (ORFS alone, ``make -q``,
       would rebuild)
     - ``stamp: unchanged: synth floorplan; to build: place onwards``
     - nothing, 1.6 s
   * - ``touch`` on ``rtl/*.v``, ``flow/pdn.tcl``, ``flow/config.mk`` and ``constraints/flow.sdc``
     - ``stamp: unchanged: synth floorplan; to build: place onwards``
     - nothing, 1.6 s
   * - a comment line added to ``flow/pdn.tcl``
     - ``stamp: floorplan inputs changed:`` ``flow/pdn.tcl``
     - floorplan only, 51 s
   * - a comment line added to ``rtl/sbft_sync.v``
     - ``stamp: synth inputs changed:`` ``rtl/sbft_sync.v``
     - synthesis and floorplan, 76 s
   * - a setting added under ``# floorplan`` in ``flow/config.mk``
     - ``stamp: floorplan inputs changed:`` ``flow/config.mk, floorplan settings``
     - floorplan only, 53 s
   * - a setting added under ``# placement``
     - ``stamp: unchanged: synth floorplan; to build: place onwards``
     - nothing

A work folder built before the stamps has none, so its first stamped run starts at synthesis.

Sign-off and CI
---------------

``make signoff-run`` now builds the hand-off views (``flow/views.mk``), runs their checks, the
sign-off command and each of the project's checks, also after a failure, and closes on a summary.
At commit 56dc3b1, on the copies above, with a missing sign-off configuration to stand for a
failing sign-off run::

   views-write      pass    311 s
   views-check      pass     59 s
   views-sdc-check  pass    221 s
   signoff-command  FAIL      1 s
   scan-check       pass    366 s
   check-floorplan  pass     12 s
   clock-report     FAIL    121 s
   xpoint-tracks    FAIL      9 s
   signoff: 5 passed, 3 failed

``.ci/run`` closed on the fixed line ``ci: 4 passed, 0 failed`` whatever its checks did. It now
closes on the count that ``make ci`` takes from the exit codes. On a clean clone of commit
162c258 with an empty build folder, no ``HOME``, ``NUM_CORES=3`` and three cores::

   function         pass    264 s
   xcheck           pass      1 s
   check-place      pass    214 s
   check-floorplan  pass      6 s
   early            pass    200 s
   ci: 5 passed, 0 failed

That took 685 s (11.4 minutes), within the 20 minutes, so nothing was changed for time.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - ``make signoff`` after a failing sign-off run
     - stops, no project check runs
     - every check runs, a summary, and failure if any failed
   * - closing line of ``.ci/run``
     - ``ci: 4 passed, 0 failed`` printed as a constant
     - counted from the exit codes of five checks
   * - one mistyped pattern among several in an SDC query
     - passes unless an endpoint loses its constraint
     - fails
   * - crosspoint usage on run 06's eco layout
     - Metal2 23.9%, Metal3 31.9%, Metal4 21.2%, Metal5 15.4% at the script's pitches
     - fails on two track grids
   * - a signal wire on TopMetal1 in the crosspoint region
     - left out of the figures
     - fails
   * - a new checkout over a kept build
     - every stage redone, or a stale stage kept
     - only stages whose inputs changed are redone

Hand-off views
--------------

``make views-check`` and ``make views-sdc-check`` (``flow/views.mk``) were tried on copies of the
run 06 views in a scratch folder, one fault each:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failing line
   * - LEF with the pin ``trg_ready`` removed
     - ``views-check: FAIL pin trg_ready is input in the netlist and missing in the abstract``
   * - typical Liberty with ``smp_valid`` renamed
     - ``views-check: FAIL pin smp_valid is input in the netlist and missing in the typ``
   * - fast SPEF with one net deleted
     - ``views-check: FAIL stronsay_bft_fast.spef: driver _19050_/Y with 2 loads has no parasitics``
   * - LEF pin moved inside the obstruction
     - ``views-check: FAIL routing the test top stopped: DRT-0073``
   * - GDS with an empty SRAM cell
     - ``views-check: FAIL RM_IHPSG13_1P_512x64_c2_bm_bist is empty, its layout was not merged``
   * - handed-over func SDC with one ``smp_data[40]`` budget at 3.4 ns in place of 3.3 ns
     - ``views-sdc-check: func slow setup inputs sample_data[40]$_DFF_PN0_/D differs by -0.0997 ns``

The first version of the SPEF check passed the file with a missing net, because without
``-name`` the annotation report read one corner only. It was fixed before it was committed.

Clock report, port registers
----------------------------

The rule that registers on port paths lie within 300 ps of their clock's mean arrival failed on
the own clock tree before its balance step (commit a92ef29, run 05 placement): 9 registers over,
worst -0.330 ns at the slow corner. It passes on the balanced tree.

What went unchecked
-------------------

The sign-off command itself was not run here. The X check holds the inputs idle and releases
both resets together, and was not tried with one reset alone. ``make ci`` was timed in a clone
without the locked-limits folder beside it, so the lock check compared nothing. The views stage
stamp and the ECO's track grids, both open when these checks were run, were fixed in commit
9ca2f42.
