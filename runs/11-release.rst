Run 11: make signoff from a clean checkout, release 1.0
=======================================================

Commit a5792c8, cloned afresh with ``build/`` linked to an empty folder, ``make signoff
NUM_CORES=8`` on eight cores (``taskset -c 0-7``). It built the whole flow, the scripted ECO and
the hand-off views, ran the sign-off command with ``--record`` and the project's own checks. It
took 7,416 s (2 h 04 min) and ended::

   SIGNOFF PASS stronsay_bft: 30 passed; not applicable: rebuilt, levels, faults, record

   views-write      pass    339 s
   views-check      pass     59 s
   views-sdc-check  pass    211 s
   signoff-command  pass   1077 s
   scan-check       pass    367 s
   check-floorplan  pass     15 s
   clock-report     pass    111 s
   xpoint-tracks    pass      9 s
   signoff: 8 passed, 0 failed

``signoff run signoff/stronsay_bft.toml --release -j 12`` on the same layout followed and took
1,021 s::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stronsay_bft: 31 passed; not applicable: rebuilt, levels, faults

In the make run, ``record`` is not applicable because that run wrote its figures to ``runs/signoff.csv``, which is
committed with this record. The later commits change documents, run records and one comment of
the testbench, none of them an input of a flow stage.

Flow
----

Stage times: synthesis 0.5 minutes, floorplan 1, placement 9, clock tree 5, global routing 10,
detailed routing 29 (zero violations after one antenna round of 11 diodes), final report 5, ECO 26, views 6. The
balanced own clock tree took 435 pad buffers and its post-tree repair left +0.208 ns of setup with
287 hold buffers. Global routing had no overflow at 28.9% of the track supply, and its repair
ended at +0.135 ns (0.2 ns margin not reached on 5 endpoints).

The flow's final report, extracted as sign-off extracts, read +0.51 ns of setup at the slow corner
and +0.03 ns of hold at the fast corner on the base layout. The ECO then read::

   eco: before
   worst slack max 0.51
   worst slack min 0.02
   max fanout ... fanout25092/X 8 15 -7 (VIOLATED) ... 12 pins
   [INFO RSZ-0038] Inserted 20 buffers in 13 nets.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   eco: 37 new or resized cells, 89940 cells locked
   eco: 67 nets to route again

The fan-out misses were repair buffers whose rebuffer chains the post-tree step had removed,
joining their loads to one net, and the hold buffers raise the fast-corner margin to 0.05 ns. The
reroute of 67 nets reached zero violations, one antenna round put in 2 diodes, and the rerouted
nets came to zero violations again. Sign-off's frozen check found no change of ports, logic
(beyond buffers), pins, pin order or outline against the base layout.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 10 (base)
     - Run 11 (eco)
   * - setup, func, slow
     - +0.540 ns
     - +0.514 ns (flow's final report +0.51 ns on the base)
   * - hold, every mode and corner
     - +0.049 ns
     - +0.051 ns, fast (flow +0.03 ns on the base, before the ECO's hold buffers)
   * - recovery and removal, both modes, every corner
     - met
     - recovery +3.42 ns (slow), removal +0.40 ns (fast)
   * - slew, capacitance, fanout
     - 1 slew and 2 fanout pins
     - met (worst slew ``A_DIN[26]`` 0.450 ns against 0.595 ns)
   * - port registers from the mean clock arrival
     - met
     - 0.071 ns (``clk``) and 0.048 ns (``apb_clk``) at slow, limit 0.5 and 0.6 ns
   * - clock-pin slew at typical
     - met
     - 76.9 ps, limit 150 ps
   * - power on ``test=workload``
     - not run
     - 134.2 mW at typical
   * - static IR drop
     - not run
     - VDD 0.78 mV (0.065%), VSS 0.85 mV (0.071%)
   * - DRC (590 rules), LVS, antenna, routing
     - pass
     - pass
   * - coverage, mutants
     - not run
     - 100% lines and branches; 30 of 30 and 19 of 20 mutants

Project checks
--------------

``make clock-report`` on sign-off's extraction of each corner: ``clk`` reaches its registers at a
mean 2.676 ns at the slow corner (the report applies the late derate), every 4 x 4 tile within
0.09 to 0.17 ns, the 302 ``clk`` port registers within 0.075 ns of the mean, and every SRAM clock
1.26 to 1.28 ns before its ``A_DOUT`` capture flip-flops. The specification's targets of 2.0 ns
mean insertion and at most 1.0 ns of SRAM lead are missed by those figures (run 09 gives the
cause). ``make scan-check`` shifted 1,213 cycles at 40 ns through the eight chains (six of 1,149
flip-flops, one of 1,147, one of 79 on ``apb_clk``). ``make check-floorplan`` read 48.74%
utilization at the floorplan, aspect 1.499. Routed track usage over the crosspoint region::

   Metal2       V       167293       760687   22.0%
   Metal3       H       263057       869357   30.3%
   Metal4       V       143650       760687   18.9%
   Metal5       H       114869       869357   13.2%

Not checked
-----------

The kit's extra DRC rules are left out above 10,000 cells (``[decks]``), and density was not
checked by the deck. The ECO's antenna round once stopped in a trial on run 05's layout with
``[ERROR STA-0562] detailed_route -out_antennas is not a known keyword or flag``, which this run
did not meet; its cause was not found.
