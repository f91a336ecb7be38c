Run 13: make signoff from a clean checkout, release 1.1
=======================================================

Commit 221029a, cloned afresh with ``build/`` linked to an empty folder, ``make signoff
NUM_CORES=8`` on eight cores (``taskset -c 0-7``), beside other runs on the remaining seven. It
built the layout of release 1.0 from commit a5792c8's own sources (``flow/release_base.sh``),
synthesized the 1.1 RTL, applied the functional ECO (``flow/eco_apb.tcl``), wrote the hand-off
views, ran the sign-off command with ``--record`` and the project's own checks. It took 8,661 s (2 h 24 min) and
ended::

   SIGNOFF PASS stronsay_bft: 30 passed; not applicable: rebuilt, levels, faults, record

   release-base-check pass      0 s
   views-write      pass    322 s
   views-check      pass     57 s
   views-sdc-check  pass    207 s
   signoff-command  pass    979 s
   scan-check       pass    330 s
   check-floorplan  pass     12 s
   clock-report     pass    104 s
   xpoint-tracks    pass      8 s
   apb-slack        pass     74 s
   signoff: 10 passed, 0 failed

From the start, by the dates of the files written: release 1.0's base layout at 68 min and its
repair ECO with final report and GDS at 93 min, the 1.1 synthesis at 94 min, the functional ECO at
104 min, its final report and GDS at 109 min, the views at 114 min and the sign-off report at
135 min.

``signoff run signoff/stronsay_bft.toml --release -j 12`` on the same layout followed and took
923 s::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stronsay_bft: 31 passed; not applicable: rebuilt, levels, faults

In the make run, ``record`` is not applicable because that run wrote its figures to
``runs/signoff.csv``, which is committed with this record.

Release 1.0 rebuilt
-------------------

``make release-base`` extracts commit a5792c8 with ``git archive`` into ``build/release-1.0/src``
and runs that tree's own ``make eco`` at eight threads: the base flow and the repair ECO of release
1.0, from its RTL, constraints and flow. ``make release-base-check`` then compares the DEF of the
base layout and of the repair ECO with the digests of run 11's (``runs/11-release.sha256``, written
by ``sha256sum base/6_final.def eco/6_final.def`` in run 11's results folder)::

   cd .../build/release-1.0/src/build/flow/results/ihp-sg13g2/stronsay_bft && sha256sum --check .../runs/11-release.sha256
   base/6_final.def: OK
   eco/6_final.def: OK

Both DEFs are run 11's byte for byte, so every figure of the 1.0 layout is run 11's. The check was
seen to fail with one digest altered (``base/6_final.def: FAILED``, exit 1). The stage's database
files differ from run 11's in their digests because they keep the absolute paths of the sources;
the DEF written from the placed database (``3_3_place_gp.odb``) was also equal between run 11 and
a first rebuild by the same script in the working build folder, which gave the same two digests
at the end as well.

Functional ECO
--------------

``flow/eco_apb.tcl`` reads the 1.0 layout with its per-corner parasitics, checks that the clock
gate's ``GATE`` pin is on ``u_apb.take`` and the request flip-flop's reset on ``apb_sync_rst_n``,
and then, by query:

* creates ``u_apb.hold_load_and`` (sg13g2_and2_1) with ``A`` on ``u_apb.take``, ``B`` on the new net
  ``u_apb.hold_reset_n`` and ``X`` on the new net ``u_apb.hold_load``, which takes over the
  ``GATE`` pin of ``u_apb.u_hold_gate.u_cell``;
* creates ``u_apb.hold_reset_buf`` (sg13g2_buf_1) from ``apb_sync_rst_n`` to
  ``u_apb.hold_reset_n``, and moves the reset pin of ``u_apb.request`` to it, since the
  synchronizer's output already drove eight loads, the kit's fanout limit;
* legalises the two cells into free sites with every other cell locked, destroys the wires of the
  four nets whose pins changed, and routes them (``flow/eco_lib.tcl``).

The ECO's log in run 13::

   eco: 2 new or resized cells, 89979 cells locked
   eco: u_apb.hold_reset_buf sg13g2_buf_1 at 38880 593460
   eco: u_apb.hold_load_and sg13g2_and2_1 at 40320 582120
   eco: 4 nets to route again
   eco: pin access 135 s
   eco: detailed route 380 s

The detailed router reached zero violations; no antenna round was needed. The model, the vectors
and the outcome rules of the interface are unchanged, since the change only stops loads while the
APB side's state registers are held in reset.

The ECO stage computes the router's access points once (``pin_access``) and lets
``detailed_route -no_pin_access`` take them. Run 11's repair ECO computed them three times, twice
for its main routing (2 min 16 s and 2 min 23 s at eight threads, 17 min 57 s and 18 min 46 s of
CPU) and once in its antenna round. The mended repair ECO (``flow/eco.tcl`` on the shared
procedures) was run on the rebuilt 1.0 base layout at eight threads: it added the same 37 cells,
routed the same 67 nets, computed the access points twice (once for the main routing and once in
the antenna round), and wrote a database whose DEF equals that of run 11's ECO. One computation,
about 18 to 19 CPU minutes or 2 min 20 s at eight threads, is saved.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 11 (release 1.0)
     - Run 13 (release 1.1)
   * - setup, func, slow
     - +0.514 ns
     - +0.516 ns
   * - hold, every mode and corner
     - +0.051 ns, fast
     - +0.051 ns, fast
   * - recovery (slow) and removal (fast), both modes
     - +3.42 and +0.40 ns
     - +3.42 and +0.38 ns
   * - ``apb_clk``: worst setup or recovery at slow, hold or removal at fast (``make apb-slack``)
     - +3.422 and +0.093 ns
     - +3.422 and +0.092 ns
   * - holding registers' gate enable: setup at slow, hold at fast
     - +7.745 and +0.342 ns
     - +7.617 and +0.390 ns
   * - slew, capacitance, fanout
     - met
     - met (worst slew ``A_DIN[26]`` 0.450 ns against 0.595 ns)
   * - port registers from the mean clock arrival, slow
     - 0.071 ns (``clk``) and 0.048 ns (``apb_clk``)
     - 0.071 ns and 0.050 ns
   * - power on ``test=workload``, typical
     - 134.2 mW
     - 134.2 mW
   * - static IR drop
     - VDD 0.78 mV, VSS 0.85 mV
     - VDD 0.78 mV, VSS 0.85 mV
   * - cells in the synthesis that ``equiv`` compares with
     - 78,753 (1.0 RTL)
     - 78,732 (1.1 RTL)
   * - DRC, LVS, antenna, routing
     - pass
     - pass
   * - coverage, mutants
     - 100% lines and branches; 30 of 30 and 19 of 20
     - the same, with the twelfth bench run

The run 11 column of the two ``apb_clk`` rows is ``make apb-slack`` on run 11's layout with run
11's sign-off parasitics, which is the start of the ECO, since the rebuilt layout equals it. The
``apb_clk`` hold figures are those of the scan data path into ``u_apb.busy``, and the gate enable
loses 0.128 ns of its setup slack to the and2 at the slow corner.

The frozen check compares the final layout with the 1.0 layout: ports, pins, pin order, outline
and placement are unchanged. It counts 2 cells added, none removed, resized or moved, and
438 nets whose wiring differs: the ECO destroyed the wires of four nets, and the router, which
works on the whole design, rerouted neighbours of the new wires too. ``equiv`` proves the final
netlist against the synthesis of the 1.1 RTL (the clock gate's enable as ``take & apb_rst_n``) and
``rtl`` against the RTL.

Project checks
--------------

``make clock-report`` on sign-off's extraction of each corner: ``clk`` reaches its 8,041
registers at a mean 2.675 ns at the slow corner (with the late derate), every 4 x 4 tile within
0.09 to 0.21 ns, the 302 ``clk`` port registers within 0.074 ns of the mean, and every SRAM clock
1.26 to 1.28 ns before its ``A_DOUT`` capture flip-flops, as in run 11. ``make scan-check``
shifted 1,213 cycles at 40 ns through the eight chains, whose lengths the ECO leaves as they were
(six of 1,149 flip-flops, one of 1,147, one of 79 on ``apb_clk``), since it adds no flip-flop.
``make check-floorplan`` read 48.74% utilization at the floorplan, aspect 1.499, against release
1.0's floorplan database. ``make views-sdc-check`` found the 20,718 slacks of the handed-over SDC
within 0.0009 ns of the project's. The abstract (``stronsay_bft.lef``) is the same file as run
11's. Routed track usage over the crosspoint region::

   Metal2       V       167191       760687   22.0%
   Metal3       H       263099       869357   30.3%
   Metal4       V       143719       760687   18.9%
   Metal5       H       114830       869357   13.2%

Not checked
-----------

The kit's extra DRC rules are left out above 10,000 cells (``[decks]``), and density was not
checked by the deck. The flow's own final report of the ECO layout times the SDC that the ECO
session writes, in which ``scan_en`` is free: it reads -1.18 ns for ``clk`` and -0.86 ns for a
max-delay path, both ``scan_en`` paths to the test pins of ``u_dbuf_0``'s clock gates, and a
``scan_en`` buffer (``fanout27087``) with 9 loads against the limit of 8. Run 11's flow report
of the 1.0 ECO layout had the same three. Sign-off holds ``scan_en`` constant in both modes and
judges none of them.

CI
--

``.ci/run`` from a fresh clone with an empty environment (``env -i`` with ``PATH``, ``FLOW_HOME``
and ``PDK_ROOT`` only) ended ``ci: 5 passed, 0 failed`` in 1,096 s on three cores at commit c9f87a5,
beside the ``--release`` run. At 221029a its reset X check had failed to compile, since Icarus has
no ``$past`` for the new assertions; c9f87a5 reads the RTL with ``-g2012 -gno-assertions`` there.
