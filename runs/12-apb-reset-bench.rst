Run 12: APB-side resets in mid-access
=====================================

The bench run ``test=apb_resets,seed=6`` resets the APB side alone in each ``apb_clk`` cycle of a
write and of a read, from the setup phase (cycle 0) to the cycle of ``apb_pready`` (cycle 7). Each
of the 80 resets lasts the specification's minimum of 80 ns and falls at a random time within one
fifth of its cycle. The setup phases lie at five phases of ``clk`` against ``apb_clk``, 1.7 ns
apart, and every register is written with a random value first. At the fall of ``apb_rst_n`` the
master puts a different access on the bus, with ``apb_psel`` and ``apb_penable`` high, and holds
it until ``apb_pready``.

The run checks the outcomes of the interface. ``apb_pready`` stays low during the reset, and the
held access completes without ``apb_pslverr`` in cycle 8, cycle 1 beginning at the first
``apb_clk`` edge after ``apb_rst_n`` rises. A held read returns the register's value, and a held
write takes effect. A write whose access phase had not ended at the reset has no effect, and one
in flight has either its own value or the old one. A read of every register follows each group of
16 resets.

Two assertions in ``sbft_apb`` hold the data of the two qualified crossings stable while the
receiving side may capture them. ``access_held`` covers the held access from the rise of
``request`` until the second stage of the ``clk`` side's request synchronizer falls, and
``response_held`` covers the response from the rise of ``acknowledge`` until ``acknowledge_sync``
falls.

Failure on the release 1.0 RTL
------------------------------

Commit 06c5148 (the release 1.0 RTL with the two assertions) and the bench of this record, run by
``signoff run signoff/stronsay_bft.toml --only lock,design,bench -j 4 --out build/signoff/bench``
with Verilator 5.046 (2026-02-28, conda-forge build 0). The run's own command is
``build/signoff/bench/bench/obj/bench +verilator+seed+1 +test=apb_resets +seed=6 +period_ns=8.333``.
The eleven earlier runs pass. The new one stops at the fifth reset::

   INFO apb reset 3: read 0x0c4, reset 7.67 ns into cycle 1, setup phase 6.79 ns after a clk edge, then read 0x104 held
   INFO apb reset 4: write 0x0c8, reset 16.71 ns into cycle 2, setup phase 6.75 ns after a clk edge, then read 0x004 held
   [18682000] %Error: sbft_apb.v:169: Assertion failed in stronsay_bft_tb.dut.u_apb.access_held: 'assert' failed.

   FAIL  bench        15 of 16 items passed, 15 s
           fail run/test=apb_resets,seed=6: %Error: sbft_apb.v:169: Assertion failed in stronsay_bft_tb.dut.u_apb.access_held: 'assert' failed.

The message gives the time in whole nanoseconds. The assertion failed at the ``clk`` edge at
18,681.961 ns, the bench's rising edge 2,242 of ``clk``, in ``apb_clk`` cycle 934 (after rising
edge 934). A copy of the bench that printed the handshake signals, which is not kept, showed the
sequence below.

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Edge
     - Event
   * - 18,653.710
     - ``apb_clk`` 933
     - write 0x0C8 taken, ``request`` rises
   * - 18,656.959
     - ``clk``
     - first stage of the request synchronizer high
   * - 18,665.293
     - ``clk``
     - ``request_sync`` high
   * - 18,670.422
     -
     - ``apb_rst_n`` falls and clears ``request``, read 0x004 on the bus
   * - 18,673.627
     - ``clk`` 2,241
     - the ``clk`` side captures write 0x0C8, ``request_sync`` still high
   * - 18,673.710
     - ``apb_clk`` 934
     - the holding registers load read 0x004, 83 ps after that capture
   * - 18,681.961
     - ``clk`` 2,242
     - ``access_held`` fails

``take``, the enable of ``u_hold_gate``, is ``apb_psel & apb_penable & ~busy & ~apb_pready``.
While the APB side is in reset ``busy`` and ``apb_pready`` are held low, so the holding registers
load the bus at every ``apb_clk`` edge of an access phase. The reset clears ``request`` at once,
but the ``clk`` side's synchronizer may already hold it and captures about two ``clk`` edges
later, within the cycle in which the holding registers change. Here the capture came 83 ps before
the change, and with other phases it comes after it. The run was repeated with
``+verilator+error+limit+1000`` so that it goes on past a failed assertion. ``access_held`` then
failed in 32 of the 80 resets, all in cycles 2 to 6, and the bench's own checks passed. In two of
them (resets 52 and 68, both in cycle 2) the write in flight had no effect where it takes effect
with the fix below, because the ``clk`` side performed the held access under its request. The
interface allows both outcomes, so in zero-delay simulation only the assertion shows the fault.
In silicon the capture flip-flops can take part of each access. Seeds 1 to 12 all fail on
``access_held`` at the fifth reset, the first write reset in cycle 2.

Fix
---

The enable of ``u_hold_gate`` is now ``hold_load = take & apb_rst_n``, with ``apb_rst_n`` the
synchronized APB reset inside ``sbft_apb`` (commit aabc6de). The holding registers then load only
once the APB side has left reset, when the ``clk`` side's request synchronizer has long been
cleared. The assertions are the same text on both RTLs. The fixed RTL was run with
``signoff run signoff/stronsay_bft.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function``::

   PASS  bench        16 of 16 items passed, 33 s
   PASS  coverage     5 of 5 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 225 s
           note: survivor 102 (control): rtl/sbft_xpoint.v:32: u_xpoint.sum_valid is never reset

The last lines of the new run::

   INFO 80 APB-side resets: writes in flight performed 25, not performed 1, undecided 4 (same value)
   SUMMARY test=apb_resets apb_accesses 451 pslverr_seen 0 resets 80 dly_latency -1 max_trigger_latency 0
   SUMMARY test=apb_resets apb_back_to_back 351 apb_timed 451 pready_cycle read 7 to 8 write 7 to 8
   FIGURE cycles 12968
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 RTL with the assertions (06c5148)
     - Fixed (aabc6de)
   * - ``test=apb_resets,seed=6``
     - fails on ``access_held`` at 18,682 ns
     - ``BENCH PASS``, 108 us simulated in 0.21 s
   * - ``access_held`` failures in the 80 resets, the run going on past them
     - 32
     - 0
   * - writes in flight that took effect, did not, or left the same value
     - 23, 3, 4
     - 25, 1, 4
   * - seeds 1 to 12
     - all fail
     - all pass
   * - the eleven earlier runs
     - pass
     - pass
   * - lines and branches covered
     - not run
     - 100% of 498 and 100% of 199
   * - mutants caught, all and control
     - not run
     - 30 of 30 (one more proved equivalent) and 19 of 20
   * - simulation time of the twelve runs
     - not measured
     - 2.5 s (``rtl_simulation_s``)

The control survivor is the one of release 1.0. The new run adds 0.2 s to the runs of each mutant.

Assertions on bad inputs
------------------------

``access_held`` fails on the 1.0 RTL as above. ``response_held`` was run on a copy of the fixed
RTL, not kept, in which ``acknowledge`` rises from ``select_pending``, one ``clk`` edge before the
response register loads. It failed in runs ``test=apb``, ``test=apb_transfers``,
``test=apb_resets`` and ``test=workload`` at the first read of ``ID`` after power-on::

   [506000] %Error: sbft_apb.v:177: Assertion failed in stronsay_bft_tb.dut.u_apb.response_held: 'assert' failed.

With the run going on past it, the bench fails the same read at 553.71 ns on ``apb_pready`` in
cycle 6.

Not checked
-----------

The flow was not run on the fixed RTL, so synthesis, gate-level simulation, equivalence,
crossings and timing were not checked. Yosys ``read_verilog -sv`` and ``read_slang`` read the RTL
with the assertions, and with ``chformal -remove`` both give the cells of the RTL without them.
Zero-delay simulation cannot show a capture that takes part of each access, only that the data
change in the window. The terms of ``response_held`` for the two synchronizer stages, after
``acknowledge`` has fallen, were not seen to fail on their own. Both assertions rely on the clock
ratio at 50 and 120 MHz (an ``apb_clk`` period lies between one and three ``clk`` periods) and
judge nothing while ``apb_psel`` is low.
