Run 16: make signoff from a clean checkout, release 1.2
=======================================================

Commit c3fb2d6, cloned afresh with ``build/`` linked to an empty folder, ``make signoff
NUM_CORES=7`` on fifteen cores (``taskset -c 0-14``): the flow from synthesis with the repair ECO
at seven threads, and beside it the layout of release 1.0 from commit a5792c8's own sources at
eight threads. It then wrote the hand-off views, ran the sign-off command with ``--record`` and
the project's own checks. It took 9,525 s (2 h 39 min) and ended::

   SIGNOFF PASS stronsay_bft: 30 passed; not applicable: rebuilt, levels, faults, record

   release-base-check pass      0 s
   views-write      pass    490 s
   views-check      pass     72 s
   views-sdc-check  pass    259 s
   signoff-command  pass   1207 s
   scan-check       pass    451 s
   check-floorplan  pass     15 s
   clock-report     pass    143 s
   xpoint-tracks    pass     12 s
   signoff: 9 passed, 0 failed

The machine was not given to this run alone: ``make antenna-strict`` on run 15's GDS ran beside
it at four threads under ``nice`` for 60 minutes (during placement and detailed routing), and
``.ci/run`` at commit 8a470ae ran on eight of the cores for 20 minutes during the sign-off step.
Detailed routing took 61 minutes against 51 in run 15.

``signoff run signoff/stronsay_bft.toml --release -j 12 --out build/signoff-release`` on the
same layout then ended::

   SIGNOFF PASS stronsay_bft: 31 passed; not applicable: rebuilt, levels, faults

in 1,030 s (record 18 of 18).

Against 31c7daf, where run 15 was judged, commit c3fb2d6 changes the clock tree scripts by
431202f (which inverters are held, one parasitics estimate fewer; its clock tree step had written
run 15's DEF) and the views by c3fb2d6; the other commits between them change documents and run
records and add ``make power-parts``. The commits after c3fb2d6 add ``make antenna-strict`` (in
``flow/flow.mk``, an input of no stage and not part of ``make signoff``), documents and this
record, and restate the antenna test of ``flow/views_check.tcl`` on one procedure without changing
what it checks (``make views-check`` passed on run 16's views and failed on a broken abstract as
before). That file is hashed into the views stage, so ``make signoff`` at a later commit writes the
views again.

Layout
------

The layouts are those of run 15. ``flow/stamp.sh`` found every stage to build
(``stamp: unchanged: none``), and the DEFs equal run 15's by sha256: the flow's final layout
``base/6_final.def`` (5edc600c...) and the ECO layout ``eco/6_final.def`` (3c1405b6...), and the
netlists likewise. ``make release-base-check`` found both DEFs of the rebuilt release 1.0 equal to
run 11's digests (``runs/11-release.sha256``). The sign-off figures are equal to run 15's, and the
recorded ``runs/signoff.csv`` came out byte for byte as committed from run 15.

Stage times at seven threads, from the flow's logs: synthesis 25 s, floorplan 42 s, placement
9.0 min, clock tree 4.1 min (183 hold buffers), global routing 9.7 min with no overflow (antenna
repair from 61 violations to none), detailed routing 61 min, final report 5.8 min, and in the
repair ECO pin access 179 s and its final report 5.8 min (13 hold buffers, as in run 15).

Views
-----

The views are the first written by c3fb2d6's rules:

- The timing models are written from the handed-over SDC without its 159 ``set_driving_cell``
  commands (``views: model written without the SDC's 159 set_driving_cell commands`` in each of
  the six sessions). The writer had counted the sg13g2_buf_4 driver into every arc. The models'
  clock tree paths, against run 15's, in ns (rising edge, functional models):

  ======== ======= ======================= =======================
  Clock    Corner  ``min_clock_tree_path`` ``max_clock_tree_path``
  ======== ======= ======================= =======================
  clk      slow    0.958 to 0.862          1.652 to 1.557
  clk      typical 0.648 to 0.592          1.086 to 1.030
  clk      fast    0.476 to 0.442          0.770 to 0.736
  apb_clk  slow    0.863 to 0.778          0.934 to 0.849
  apb_clk  typical 0.540 to 0.493          0.584 to 0.537
  apb_clk  fast    0.359 to 0.333          0.393 to 0.367
  ======== ======= ======================= =======================

  The driver had made the clock paths and every clock-to-output 26 to 96 ps late, the more the
  slower the corner, which at the chip would hide hold misses at the registers behind the
  block's outputs.

- The abstract carries antenna values from ``flow/views_antenna.py``: ``views: antenna values
  for 387 signal pins``, and none for the eight unread ``apb_pwdata[31:24]``. ``views-check``
  read them back (``views-check: abstract antenna values on 387 pins that reach a cell``). On
  run 15's views it had been seen to fail on a copy of the abstract without the gate area of
  ``clk``, and on one that gave ``apb_pwdata[24]`` a diffusion and ``dly_data[0]`` a zero area.
  The test top still routes all 395 signal ports with no violation and joins each supply with 392
  via arrays.

- ``views-sdc-check``: ``PASS, 122310 slacks within 0.010 ns, largest difference 0.0030 ns``, as
  in run 15 (the handed-over SDC is unchanged and keeps its driving cells).

Stricter antenna reading
------------------------

``make antenna-strict`` (``flow/antenna_strict.py``, commit 8a470ae) runs a copy of the kit's
antenna deck that credits a gate's diffusion only from the metal step that joins it. On run 15's
GDS, which equals this run's layout, it took 60 minutes at four threads and failed::

   antenna-strict: gate (407.355,1288.185;...;407.485,1288.185): Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2; largest sum_m1_m3 230.7 (m1 0.9, m2 86.6, m3 143.2, v1 0.4, v2 0.2, v3 0.2)
   antenna-strict: gate (407.355,1290.21;...;407.485,1290.21): (the same)
   antenna-strict: 31 rules, 10 markers on 2 gates in .../stronsay_bft.gds
   antenna-strict: FAIL 10 markers

Both gates lie inside u_dbuf_0's SRAM, under its address pins. By position and metal area they
belong to ``u_dbuf_0/net21333`` into ``A_ADDR[5]``: its route has 30.6 um2 of Metal3 and reaches
its driver (``u_dbuf_0/place21334``, 150 um away) only through Metal4, so at the Metal3 step the
gates see Metal1 to Metal3 without a diffusion. The cumulative ratio is 230.7 against the rule's
200. The kit's deck, which sign-off runs, credits the driver at every step and passes the net.
The markers on the layers above Metal3 repeat the same sum, since this reading carries it upward.
The SRAM's LEF gives ``A_ADDR[5]`` a gate area of 0.20085 um2 and 13.93 um2 of its own Metal2, and
(13.93 + 3.49) / 0.20085 = 86.7 matches the deck's Metal2 ratio of 86.6, with 3.49 um2 the
route's Metal2. The router's ``check_antennas`` passed the net, as the kit's deck does. The layout
was not changed for it in this round.

``.ci/run`` passed from a fresh clone of commit 44fb83c with an empty environment (``ci: 5
passed, 0 failed``, 945 s on eight cores).

Two more ``--release`` runs on the same layout, in the same clone brought to commit e0288fb: as
committed it ended ``SIGNOFF PASS stronsay_bft: 31 passed; not applicable: rebuilt, levels,
faults`` (18 min); with a ``tb/pending`` row for the stricter antenna reading
(``antenna-strict:gds:u_dbuf_0/net21333``) it ended ``SIGNOFF FAIL ...: 30 passed; failed: lock``
(``1 pending rows are not on the locked list``). The row was taken out again, and the item stands
in the README's open list.
