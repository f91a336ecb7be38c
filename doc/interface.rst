Stronsay-BFT interface
======================

This is what is seen at the ports and registers of ``stronsay_bft``. The arithmetic behind the
data ports is in the specification (``doc/specification.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     -
     - compute clock, 135 MHz (7.407 ns), or 120 MHz (8.333 ns)
   * - ``rst_n``
     - 1
     - in
     - async
     - reset of the ``clk`` domain, active low
   * - ``apb_clk``
     - 1
     - in
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - 1
     - in
     - async
     - reset of the APB side, active low
   * - ``smp_valid``, ``smp_data``
     - 1, 96
     - in
     - ``clk``
     - samples, channel ``c`` in ``smp_data[12c+11:12c]``
   * - ``dly_valid``, ``dly_data``
     - 1, 128
     - out
     - ``clk``
     - delayed notch outputs, channel ``c`` in ``dly_data[16c+15:16c]``
   * - ``trg_valid``, ``trg_data``
     - 1, 64
     - out
     - ``clk``
     - trigger record
   * - ``trg_ready``
     - 1
     - in
     - ``clk``
     - record taken
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - 1, 1, 1, 12, 32
     - in
     - ``apb_clk``
     - APB3 request
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 32, 1, 1
     - out
     - ``apb_clk``
     - APB3 response
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     -
     - scan controls, low in functional mode
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - ``clk``, chain 7 ``apb_clk``
     - scan chain ends

Sample and record ports
-----------------------

A sample is taken in every cycle in which ``smp_valid`` is high. Inputs are never back-pressured.
``dly_valid`` and ``dly_data`` follow the samples by a fixed number of cycles, and a gap in
``smp_valid`` appears as the same gap in ``dly_valid``. ``dly_data`` is zero in every cycle in
which ``dly_valid`` is low, and ``dly_valid`` stays low for the first 1,024 samples after each
``clk``-domain reset.

A record is transferred at a rising edge of ``clk`` at which ``trg_valid`` and ``trg_ready`` are
both high. ``trg_data`` holds its record while ``trg_valid`` is high and ``trg_ready`` is low.

APB transfers
-------------

The APB port follows AMBA APB3 with a 12-bit byte address and 32-bit data. The completer takes an
access only in its access phase, in a cycle in which ``apb_psel`` and ``apb_penable`` are both
high, and captures address, direction and write data at the end of the first such cycle. A setup
phase alone is never taken. The access completes with a one-cycle ``apb_pready`` pulse, which is
high only while ``apb_psel`` and ``apb_penable`` are high, so the access phase is extended by wait
states until then. Transfers can follow back to back with ``apb_psel`` held high and the setup
phase of the next transfer in the cycle after ``apb_pready``, and reads and writes can alternate in
any order.

Every access crosses into the ``clk`` domain and back, so its length depends on both clocks. The
request is raised at the end of the first cycle of the access phase in which the APB side sees
the acknowledge of the previous access low. The ``clk`` side sees the request after the second
rising edge of ``clk`` that follows it, handles the access in the five edges of the table below,
and raises the acknowledge at the last of them, 44.4 to 51.9 ns after the request at 135 MHz and
50.0 to 58.3 ns at 120 MHz. The APB side sees the acknowledge after the second rising edge of
``apb_clk`` that follows it and raises ``apb_pready`` at the third. With ``apb_clk`` at 50 MHz and
``clk`` at 135 or 120 MHz, ``apb_pready`` is therefore high in cycle 7, counting the setup phase
as cycle 0, so the station controller sees the same latency from both speed grades. A setup
phase that directly follows the previous ``apb_pready`` can find the previous acknowledge still
high and then completes one cycle later, in cycle 8, depending on the phase of the two clocks.
In silicon each synchronizer can add one cycle of its own clock.

.. list-table:: One access, ``apb_clk`` at 50 MHz and ``clk`` at 135 or 120 MHz
   :header-rows: 1

   * - Clock
     - Cycle
     - Event
   * - ``apb_clk``
     - 0
     - setup phase
   * - ``apb_clk``
     - 1
     - first cycle of the access phase, access taken at its end and the request raised
   * - ``clk``
     - edge 1
     - access captured, counted from the edge after which the synchronized request is high
   * - ``clk``
     - edge 2
     - a write lands in the register file, a read samples its value
   * - ``clk``
     - edge 3
     - a write to ``COEF[c]`` reaches the notch, a write to ``NOISE[b]`` is registered at the
       detector, the read value is selected
   * - ``clk``
     - edge 4
     - ``A``, ``N`` and ``FN`` loaded by a write to ``NOISE[b]``, read data held for the APB
       side
   * - ``clk``
     - edge 5
     - acknowledge raised
   * - ``apb_clk``
     - 7
     - ``apb_pready`` high, with ``apb_prdata`` and ``apb_pslverr``

``apb_pslverr`` is raised, and the access has no effect, for an address that is not in the map
below (including addresses that are not a multiple of 4 and beam registers at or above
``NUM_BEAMS``) and for any access while the ``clk`` domain is in reset. Writes to read-only
registers are ignored without an error. Unused bits read as zero, and ``apb_prdata`` is valid
only on a read that completes without ``apb_pslverr``.

The request is a four-phase handshake through two-stage synchronizers. Address, direction and
write data are held stable until the acknowledge returns, and read data is captured in a holding
register that is stable until the APB side has taken it. Every access, read or write, takes the
same five ``clk`` edges, so the effect of a write is complete before the write's ``apb_pready``
and before any later access is taken.

The windows in which held data must not change follow from the RTL. The ``clk`` side captures
address, direction and write data at the ``clk`` edge after its ``take``, which needs the
synchronized request, the second stage of its request synchronizer; the first stage takes
``request`` at each ``clk`` edge. So the APB side keeps them unchanged from the rise of ``request``
until the synchronized request has fallen, while either stage of that synchronizer is high. The
APB side takes response data and error at the ``apb_clk`` edge of ``finish``, which needs the
synchronized acknowledge, so the ``clk`` side keeps them unchanged from the rise of ``acknowledge``
until the APB side's synchronized acknowledge has fallen. Two assertions in ``sbft_apb``,
``access_held`` and ``response_held``, check these windows in every bench run; since the flow's
Yosys front end does not read references into child instances, they rebuild the synchronizer stages
from ``request`` and ``acknowledge`` at the last ``clk`` edges.

The APB side learns of a ``clk`` reset through a two-stage synchronizer on ``apb_clk`` that samples
``rst_n`` and that no reset clears. It sees each edge of ``rst_n`` after the second rising edge of
``apb_clk`` that follows it, or the third when the synchronizer resolves late. An access that the
APB side takes while this synchronizer shows the reset completes with ``apb_pslverr`` in the next
cycle and has no effect. So does an access in flight when ``rst_n`` falls, including one taken
before the APB side sees the fall, unless the APB side sampled its acknowledge at an ``apb_clk``
edge before the fall, in which case it completes normally with its read data. An access failed by
the fall completes with ``apb_pready`` in the third ``apb_clk`` cycle after the one in which
``rst_n`` falls, or in the fourth when the synchronizer resolves late. A write among these that had
already landed acts until the reset, which clears it. For an access near the end of a ``clk`` reset
the outcome depends on the cycle of its setup phase, counting as cycle 1 the ``apb_clk`` cycle that
begins at the first rising edge after ``rst_n`` rises:

.. list-table::
   :header-rows: 1

   * - Setup phase
     - Outcome
   * - while ``rst_n`` is low, or cycle 0
     - completes with ``apb_pslverr`` and has no effect
   * - cycle 1
     - performed, or completes with ``apb_pslverr`` and has no effect when the reset synchronizer
       resolves one cycle late
   * - cycle 2 or later
     - performed

An access that is presented while the APB side is in reset is held with ``apb_pready`` low. That
side leaves reset two ``apb_clk`` edges after ``apb_rst_n`` rises (three when its synchronizer
resolves late) and takes the held access at the end of the next cycle, with the outcome that the
rule above gives for that cycle. An access held through both resets released together is therefore
performed. An access whose setup phase is in the first cycle after ``apb_rst_n`` rises, counting as
the first cycle the one that begins at the first rising edge of ``apb_clk`` after ``apb_rst_n``
rises, is performed and completes in cycle 7 like any other. A write that is in flight when
``apb_rst_n`` falls may or may not take effect, depending on whether the ``clk`` side has already
seen its request. If it takes effect, it does so with its own address and data: the holding
registers do not load until the ``clk`` side can no longer capture the request in flight, and the
request stays low while the APB side is in reset, so an access that the master presents during the
reset never reaches the ``clk`` side before the APB side has left reset and taken it, and never
mixes with the access in flight. A write that the master holds through an APB-side reset may
therefore be performed twice, once as the access in flight and once when it is taken after the
reset, each time whole.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5BF7_01\ ``NB``
     - [31:16] 0x5BF7, [15:8] revision 1, [7:0] ``NUM_BEAMS``
   * - 0x004
     - ``NOTCH``
     - RW
     - 0x0000_0041
     - [1:0] ``KSEL`` (k = KSEL + 1), [6:4] ``MU`` (LMS step ``2^MU``), [15:8] ``FREEZE`` one bit
       per channel
   * - 0x008
     - ``XPT``
     - RW
     - 0x0000_0004
     - [3:0] ``SH``, a field value below 2 is stored as 2 and one above 10 as 10
   * - 0x00C
     - ``DET``
     - RW
     - 0x0020_0A04
     - [2:0] ``m``, [11:8] ``q``, [21:16] ``F``
   * - 0x010
     - ``HOLDOFF``
     - RW
     - 0x0000_0400
     - [15:0] samples of suppressed trigger after a beam is enabled
   * - 0x014
     - ``BEAM_EN``
     - RW
     - 0
     - one bit per beam
   * - 0x018
     - ``OVERFLOW``
     - RW
     - 0
     - [15:0] records dropped, saturating at 0xFFFF. A write of any value clears it and wins over
       an increment in the same cycle.
   * - 0x01C
     - ``COUNT``
     - RO
     - 0
     - [31:0] samples counted at the record stage since reset
   * - 0x040 + 4c
     - ``COEF[c]``
     - RW
     - 0
     - [9:0] notch coefficient ``a`` of channel ``c`` in Q2.8. A read returns the current
       ``acc >>> 8``, ``acc`` holding the coefficient plus one half, and a write restarts the
       channel's acquisition.
   * - 0x060 + 4c
     - ``DELAY[c]``
     - RW
     - 0
     - [10:0] delay of channel ``c`` in samples, a field value above 1024 is stored as 1024
   * - 0x080 + 4b
     - ``SEL[b]``
     - RW
     - 0
     - [3c+2:3c] tap of channel ``c`` for beam ``b``
   * - 0x0C0 + 4b
     - ``START[b]``
     - RW
     - 0x0000_1000
     - [23:0] noise level loaded when beam ``b`` is enabled
   * - 0x100 + 4b
     - ``NOISE[b]``
     - RW
     - 0
     - [23:0] noise level ``N`` of beam ``b``. A write loads ``A``, ``N`` and ``FN``.

``c`` runs over 0 to 7 and ``b`` over 0 to ``NUM_BEAMS - 1``.

Timing of configuration changes
-------------------------------

A register write lands in the register file at one ``clk`` edge (edge 2 above). The notches, the
crosspoint and the detectors keep local copies of ``KSEL``, ``MU``, ``SH``, ``m``, ``q``, ``F`` and
each beam's enable, which follow one cycle later. A write to ``COEF[c]`` reaches the notch one cycle
after it lands, and a write to ``NOISE[b]`` loads ``A``, ``N`` and ``FN`` two cycles after it lands,
with the local ``q`` and ``F``. Every other stage uses the new value from the cycle in which it
lands. A write that lands while no valid sample is in the pipeline, that is after ``smp_valid`` has
been low for at least 16 cycles, therefore acts on every stage from the next sample on, except that
a write to ``COEF[c]`` forms ``p`` and ``b`` from the second sample, since ``a_n`` is taken one
sample early. A write to ``OVERFLOW`` clears it one cycle after it lands, and the clear wins over a
drop at that edge. The specification's table of register stages gives the edge at which each setting
is read. The testbench makes its mid-traffic configuration changes in such gaps, where the model is
exact.

A read samples the addressed register at the edge at which a write to it would land (edge 2), and
the value returned is the one held just before that edge. ``COUNT`` counts a valid sample at the edge at
which its record would reach ``trg_data`` (edge 12 of the pipeline in the specification), so in
continuous traffic a read returns the number of samples taken at least 12 cycles before its sample
edge.

Collisions
----------

Requests that meet on one register or resource have the outcomes below. Two APB accesses never
overlap, because the port completes one before it accepts the next.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB write to ``COEF[c]`` and an LMS step of channel ``c`` in the same cycle
     - The write wins. ``acc`` is the written value times 256 plus 128, the step and any restart
       by the shared check are lost, the channel is free of the check's hold, and acquisition
       starts again. Adaptation continues from the written value on the next sample unless
       ``FREEZE`` is set.
   * - APB write to ``NOISE[b]`` and a noise tracker update of beam ``b`` in the cycle of the
       load, two cycles after the write lands
     - The write wins. ``A``, ``N`` and ``FN`` take the written value, and the update is lost,
       also a load from ``START`` at a rise of the enable. ``T``, ``H`` and ``E`` are updated by
       the sample as usual, ``T`` against the old ``FN``.
   * - APB read of ``NOISE[b]`` after a write to ``NOISE[b]``
     - The read returns the written value, or a later tracker value when valid samples have been
       processed since the load, because the load is complete before the write's ``apb_pready``.
   * - APB read of ``NOISE[b]``, ``COEF[c]``, ``OVERFLOW`` or ``COUNT`` and an update of that
       register by the data path at the read's sample edge
     - The read returns the value before the update, and a later read sees the update.
   * - APB write to ``OVERFLOW`` and a dropped record in the cycle of the clear
     - The clear wins and the dropped record is not counted.
   * - Write to ``KSEL``
     - ``b`` and ``C`` of a sample both use the ``k`` that was in effect when the sample was in
       the input register.
   * - Write to ``DELAY[c]`` in mid-traffic
     - Channel ``c`` of ``dly_data`` is not specified for the next 8 samples and is
       ``u_c[n - DELAY[c]]`` after them. ``dly_valid`` is not affected.
   * - Beam enabled in mid-traffic
     - On the first sample with the new enable, ``A``, ``N`` and ``FN`` are loaded from
       ``START`` and the trigger is suppressed for ``HOLDOFF`` samples. This happens at every
       rise of the enable, whether or not the beam was enabled before. A rise is seen on a valid
       sample, so an enable cleared and set again with no valid sample between is no rise.
   * - Write to ``START[b]``
     - Takes effect at the next rise of the beam's enable only.
   * - New record with four records stored
     - The record is dropped and counted, even if a record is transferred in the same cycle.
   * - New record and a transfer with fewer than four stored
     - Both take place. With the FIFO empty the new record reaches ``trg_data`` in the next cycle.
   * - APB access while the ``clk`` domain is in reset
     - Completes with ``apb_pslverr`` and has no effect.
   * - APB access while the APB side is in reset
     - Held with ``apb_pready`` low, then taken once the APB side leaves reset and performed
       unless the APB side still sees the ``clk`` domain in reset.
