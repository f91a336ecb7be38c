Run 18: make signoff from a clean checkout, release 1.3
=======================================================

Commit 07f393e, cloned afresh with ``build/`` linked to an empty folder, ``make signoff
NUM_CORES=7`` on fifteen cores (``taskset -c 0-14``). It built release 1.2's layout from commit
c3fb2d6's own sources at seven threads, checked its DEFs against run 16's digests, applied the
metal ECO, and ran the sign-off command with ``--record`` and the kit's extra rules, with the
hand-off views and ``make antenna-strict`` beside it. It took 17,383 s (4 h 50 min) and ended::

   SIGNOFF PASS stronsay_bft: 30 passed; not applicable: rebuilt, levels, faults, record

   release-1.2-check pass      1 s
   signoff-command  pass   8633 s
   scan-check       pass    650 s
   check-floorplan  pass     21 s
   clock-report     pass    179 s
   xpoint-tracks    pass     16 s
   views            pass   9499 s
   antenna-strict   pass   9499 s
   signoff: 8 passed, 0 failed

The two checks that ran beside sign-off are counted until the others had ended: the views and
their checks were done after 12 minutes and the stricter antenna reading after 31. The project's
checks of the final layout gave release 1.2's figures: ``scan shift: PASS 1213 cycles at 40 ns``,
``check_floorplan: PASS`` at 48.75% utilization and an aspect of 1.499, the SRAM clocks 0.539 to
0.615 ns ahead of their capture flip-flops at the slow corner and 0.233 to 0.257 ns at the fast
one, and crosspoint track usage of 21.6%, 29.2%, 17.7% and 14.5% on Metal2 to Metal5.

The commits after 07f393e make ``flow/antenna_strict.py`` resolve its paths to absolute ones
(eb5c2bd; ``make`` already passes absolute paths, and the script is an input of no stage) and add
documents and run records.

Other work shared the machine: the sign-off run of run 17 (four jobs, until 00:14), ``.ci/run``
at commit eb5c2bd on seven cores for 13 minutes during placement and routing, and from 00:42 the
``--release`` run below at eight jobs.

``signoff run signoff/stronsay_bft.toml --release -j 8 --out build/signoff-release`` on the same
layout, started once the views had been written, ended in 1,321 s::

   PASS  drc          3 of 3 items passed, 1255 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stronsay_bft: 31 passed; not applicable: rebuilt, levels, faults

A release leaves the extra rules out above 10,000 cells, so they stand on ``make signoff``'s own
sign-off run above and on run 17.

Layout
------

``flow/stamp.sh`` found every stage to build. Release 1.2's layout came out as run 16's, and
``make release-1.2-check`` printed::

   base/6_final.def: OK
   eco/6_final.def: OK

Stage times of that build at seven threads, from its logs: detailed routing 64 min, the final
report 7.2 min, and in its repair ECO pin access 243 s, detailed routing 699 s and the final report
7.3 min (the same 18 new or resized cells and 38 nets as in runs 15 and 16). The metal stage then
printed ``metal-eco: u_dbuf_0/net21333, 0 router markers``, and its final report took 6.6 min. The
ECO layout's DEF is that of run 17 (sha256 51289667...fdff47), and its netlist is release 1.2's.

Sign-off
--------

Sign-off ran 862 KLayout rules, the extra ones included, and found no marker; the latch-up part
extra4 alone took 2 h 12 min on one thread, and the drc item 8,605 s::

   PASS  drc          3 of 3 items passed, 8605 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  frozen       9 of 9 items passed, 525 s

Every kept kind of ``[frozen]`` (base layers, netlist, logic, clock tree, placement, ports, pins,
pin order, outline) reported ``0 changes`` against release 1.2's layout, and its figures were
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 1. ``equiv`` proved the layout against release 1.2's synthesis, and ``rtl``
against the RTL. The ``--record`` run wrote ``runs/signoff.csv``, which came out byte for byte as
committed from run 15:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 (release 1.2)
     - Run 18 (release 1.3)
   * - setup slack, slow corner
     - +0.627 ns
     - +0.627 ns
   * - hold slack, fast corner
     - +0.051 ns
     - +0.051 ns
   * - power on the workload
     - 115.9 mW
     - 115.9 mW
   * - of it the clock network
     - 25.0 mW
     - 25.0 mW
   * - mean ``clk`` arrival, slow corner
     - 1.534 ns
     - 1.534 ns
   * - IR drop, the worse rail
     - 0.56 mV
     - 0.56 mV

Views and the stricter antenna reading
--------------------------------------

The views were written and checked beside sign-off (``make views``), and
``make views-sdc-check`` ended ``PASS, 122310 slacks within 0.010 ns, largest difference 0.0030
ns``. The six timing models, both handed-over SDCs and the netlist are byte for byte those of run
16. The abstract is run 17's file, which is run 16's with the 793 ``ANTENNAPARTIALCUTAREA`` lines
added, and ``make views-check`` read antenna values on all 387 pins that reach a cell. The three
parasitics files equal run 17's apart from their date line. These views were written with the
scripts after the flow hygiene of this release (``flow/rc.tcl`` holding the capacitance scales),
which did not change them.

``make antenna-strict`` ran beside sign-off at four threads and printed::

   antenna-strict: 31 rules, 0 markers on 0 gates in .../metal/6_final.gds
   antenna-strict: PASS

On release 1.2's GDS the same check had reported 10 markers on 2 gates (runs 16 and 17).
