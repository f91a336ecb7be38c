Run 06: scripted ECO and the sign-off of the eco layout
=======================================================

Commit 5fb664b flow scripts, ``make eco`` on run 05's routed database, eight threads, then
``signoff run signoff/stronsay_bft.toml -j 12 --record`` (``runs/signoff.csv``).

``flow/eco.tcl`` took the rebuffer chains out (77 cells), put a buffer on 17 scan ports, split
the two gated-clock buffers of ``u_dbuf_1`` that drove 16 sinks (4 new buffers), repaired
capacitance and slew with 20% and 10% margin, setup with 0.5 ns of margin (from -0.333 to
+0.501 ns on run 05's parasitics) and hold with 0.06 ns (243 buffers)::

   eco: 17 port buffers
   eco: 4 clock split buffers
   rebuffer chains: 77 cells removed
   final | 0 |   1 | 0 | 0 |  2 | +0.0% | 0.501 | -97.8 | 0.0 | 0 | u_notch_3/z\[22\]$_DFF_PN0_/D
   final | 0 | 243 |   0 | +0.2% | 0.060 | 0.000 | dly_data[110]$_DFF_PN0_/SCD
   eco: 1338 nets changed, every signal net rerouted

The first try rerouted only the changed nets and stopped at pin access (``[ERROR DRT-1231] Pin
_16815_/B1 does not have access point`` and 7 more, on cells that the legaliser had moved under
existing wires), so every signal net is now detail-routed again from the incremental global
route. That took 24 minutes to zero violations, and two antenna rounds (16, then 2 diodes).

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 05 (base)
     - Run 06 (eco)
   * - setup, func, slow
     - -0.886 ns, 22 endpoints, TNS -6.5 ns
     - -0.787 ns, 108 endpoints, TNS -35.9 ns
   * - recovery, func, slow
     - met
     - -0.790 ns, 267 endpoints
   * - hold, every mode and corner
     - -0.055 ns at fast, 40 endpoints, and shift
     - met
   * - capacitance
     - 7 pins
     - 2 pins
   * - slew
     - met
     - 18 pins at the slow corner
   * - clock fan-out above 8
     - 2 pins
     - met
   * - ports without a buffer
     - 10
     - none

The repair was right on the parasitics it read, but the full reroute laid many nets differently,
and the slow corner at maximum RC then missed on the register read and ``NOISE`` write paths and
on the reset tree, whose ``buf_1`` chains grew longer. The eco layout is kept as the deliverable:
it misses fewer items and holds hold at every corner, and every miss is listed in
``signoff/pending``. What is left for the next round: a reset tree of ``buf_4`` cells in
place of the ``buf_1`` chains, a setup margin in the flow's repair
after global routing that covers the maximum-RC corner, and an ECO that reroutes only the nets it
changes, with the unchanged cells locked around legalisation.

Project checks on the eco layout: ``make check-floorplan`` passes (utilization 47.94% at the
floorplan, aspect 1.499, pins, SRAM orientation, no TopMetal2, eight chains). ``make
xpoint-tracks`` gives Metal2 23.9%, Metal3 31.9%, Metal4 21.2% and Metal5 15.4% over the
crosspoint region. ``make clock-report`` fails: ``clk`` reaches 7,801 sinks at 2.600 to 2.925 ns
(mean 2.771 ns), and every SRAM clock arrives 57 to 200 ps after its ``A_DOUT`` capture flops.
