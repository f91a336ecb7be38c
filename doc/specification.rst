Stronsay-BFT specification
==========================

Stronsay-BFT is the beamformed self-trigger of an air-shower radio station chip. It takes eight
channels of 12-bit samples at 135 MHz from four dual-polarized antennas, removes the strongest
narrowband carrier from each channel with an adaptive notch, delays the filtered samples for the
readout buffer, and forms ``NUM_BEAMS`` beams whose power is compared with a tracked noise level.
A beam that crosses its threshold produces a 64-bit trigger record. The block is a flat hard macro
in IHP SG13G2 with four RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs.

The reference model ``model/sbft_model.py`` implements every rule of this document bit for bit.
Where the model and this document disagree, both are corrected together.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Drives
   * - ``clk``
     - 7.407 ns (135 MHz); the 120 MHz grade of release 1.3 and the same RTL at 8.333 ns
     - 40 ns
     - every SRAM and every register except the APB side of the handshake
   * - ``apb_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns
     - the APB side of the handshake

The block has two modes. In ``func`` the scan controls are low. In ``shift`` both ``scan_en`` and
``scan_mode`` are high and both clocks run at 25 MHz. ``scan_mode`` takes both internal resets
straight from their ports and holds every SRAM disabled.

``rst_n`` resets the ``clk`` domain and ``apb_rst_n`` resets the APB side. Both assert
asynchronously and are released by a two-stage synchronizer in their own domain. The APB side's
access control also takes both resets as levels through two-stage synchronizers on ``apb_clk`` that
no reset clears (``u_clk_ready_apb`` and ``u_apb_running``), so that a ``clk`` reset reaches the
completion of an access, and an APB reset the copy of the request that enables the holding
registers, only at ``apb_clk`` edges. It sees the fall of either reset after the second ``apb_clk``
edge that follows it, or the third when the synchronizer resolves late. After a fall of ``rst_n`` it
drops the request at the next edge, at most 60 ns after the fall, or 80 ns when the synchronizer
resolves late.

Each reset must be held low for at least 80 ns (four ``apb_clk`` periods) while both clocks run.
That covers the synchronizers of both domains and the return of the configuration handshake to
idle: after a ``clk`` reset the request is low before the ``clk`` side leaves reset.

The synchronized ``clk`` reset reaches about 5,300 flip-flops. It is distributed by a buffered tree
that ``flow/reset_tree.tcl`` builds after global placement: the sinks are split by recursive
bisection into groups of at most 8 (the kit's fanout limit), each group gets a buffer at its
centroid, and the buffers are grouped the same way up to one sg13g2_buf_16 beside the
synchronizer. A group that spans more than 100 um gets a buf_8 and one above 400 um a buf_16, so
that the tree of four or five levels stays within about 3 ns at the slow corner. The release then
meets recovery within one ``clk`` period, against a budget of 7.407 ns less the clock uncertainty
and the recovery time. The APB side resets fewer than 64 flip-flops, the size from which the
script builds a tree, and keeps the flow's buffering.

A reset of the ``clk`` domain alone clears the whole data path, the register file, the sample
counter, the trigger FIFO and the ``clk`` side of the handshake. The SRAM contents are kept, but
no stale word reaches the port because of the start-up rule of the delay buffer. The first sample
accepted is the one presented at the third rising edge of ``clk`` after ``rst_n`` rises.

A reset of the APB side alone clears the request and state registers of that side. The
acknowledge synchronizer has no reset and follows the ``clk`` side. The register file keeps its
contents. The address, direction and write-data holding registers and the read-data holding
register are not reset, so a reset of either domain can never change the data of an access that
the other domain is still using. The address, direction and write-data holding registers load at
a take only while ``request_seen`` is low, a copy of the request that the APB reset does not
clear and that changes only at ``apb_clk`` edges. The reset clears the request at once, but the
``clk`` side may still capture a request that the first stage of its synchronizer took before, at
the second ``clk`` edge after the reset at the latest (16.7 ns), while the master may already
present another access. The copy falls at the next ``apb_clk`` edge at the earliest, and through
``u_apb_running`` at the latest, so the next load comes at least one ``apb_clk`` period after the
request fell, when the ``clk`` side can no longer capture.

Data path and pipeline
----------------------

Every channel delivers one sample in each cycle in which ``smp_valid`` is high. Channel ``c``
occupies ``smp_data[12c+11:12c]``. Samples are indexed ``n = 0, 1, 2 ...`` in order of arrival
since the last reset. All state (notch, tap lines, integrators, noise trackers, sample counter and
delay-buffer slot) advances only on valid samples, and valid travels with the data through every
pipeline stage. A gap in ``smp_valid`` of any length therefore changes no output value, only its
cycle.

.. list-table:: Register stages, counted from the input register
   :header-rows: 1

   * - Edge
     - Register
     - Settings read
   * - 1
     - input register at the west edge
     -
   * - 2
     - notch numerator ``z``, scaled coefficient ``b``, product ``p``, regressor ``g``, shared
       acquisition phase, tick counts, the check's sample count, step and sum
     - ``KSEL`` (L), ``MU`` (L), ``FREEZE``
   * - 3
     - notch state ``y`` and 16-bit output ``u``
     -
   * - 4
     - 6-bit rounded sample, tap 0 of the tap lines
     - ``SH`` (L), ``DELAY[c]``
   * - 5
     - beam selection and first two adder levels
     - ``SEL``
   * - 6
     - beam sum ``s``
     -
   * - 7
     - square
     - the beam's enable (L)
   * - 8
     - integrated power ``P``
     - ``m`` (L), the enable (L)
   * - 9
     - trigger flag ``T``, noise tracker
     - ``q`` (L), ``F`` (L), the enable (L), ``HOLDOFF``, ``START``
   * - 10
     - record mask and first level of the peak comparison
     -
   * - 11
     - rounded peak of each half of the beams
     -
   * - 12
     - FIFO head, drives ``trg_data``
     -

(L) marks a setting read from a local copy, which follows the register file one cycle later. A
sample takes a setting's new value where that edge follows the write's landing, one cycle later
for a local copy.

The trigger latency is counted in ``clk`` cycles from the edge that captures a sample from
``smp_data`` to the edge that launches its record on ``trg_data``, with the beam taps at zero
delay and the FIFO empty. It is 11 cycles (edges 1 to 12), against a limit of 14. The plan had
10, and one of its three spare cycles went to the peak comparison, which did not fit one cycle
beside the wires from the detectors. The delayed samples take 6 cycles by the same count, from
edge 1 to the output register at edge 7.

Arithmetic conventions
~~~~~~~~~~~~~~~~~~~~~~

All values are two's complement unless called unsigned. ``rnd(X, k)`` is ``X`` divided by
``2^k`` and rounded half up, computed as ``(X + 2^(k-1)) >>> k`` with an arithmetic shift, and
``rnd(X, 0) = X``. ``sat_w(X)`` clamps ``X`` to the range of a signed ``w``-bit number, and
``usat_w(X)`` to ``0 ... 2^w - 1``. Every requantization is a ``rnd`` followed by a saturation.
``sgn(X)`` is the sign bit, so zero counts as positive.

Adaptive notch
~~~~~~~~~~~~~~

Each channel has a notch ``H(z) = (1 + a z^-1 + z^-2) / (1 + r a z^-1 + r^2 z^-2)`` in direct form
I. The coefficient ``a`` is 10 bits in Q2.8, so ``a = -2 cos(w0)`` places the zeros at the carrier
``w0``. The pole radius is ``r = 1 - 2^-k`` with ``k = KSEL + 1`` from 1 to 4.

For sample ``n`` with input ``x[n]`` the notch computes, with ``a_n`` the coefficient defined
below:

* ``p[n] = rnd(a_n * x[n-1], 8)``, 14 bits. The product is formed one sample ahead.
* ``w[n] = x[n] + p[n] + x[n-2]``, 14 bits. Its range is -8190 to 8190, so it needs no
  saturation.
* ``b_n = rnd(a_n * (2^k - 1), k)``, 10 bits, the scaled coefficient ``r a`` rounded half up.
* ``C_k = (2^k - 1)^2 * 2^(8 - 2k)``, that is 64, 144, 196 and 225 for ``k`` = 1 to 4. This is
  ``r^2`` with 8 fraction bits, exactly.
* ``S[n] = 256 * w[n] - b_n * y[n-1] - C_k * y[n-2]``, exact, with 8 fraction bits.
* ``y[n] = sat_14(rnd(S[n], 8))``, the 14-bit state.
* ``u[n] = sat_16(rnd(S[n], 6))``, the 16-bit output with two fraction bits, so one input LSB is
  4 output LSBs.

``k`` is taken from the notch's local copy of ``KSEL`` when sample ``n`` is in the input register,
so a write to ``KSEL`` acts on ``b`` and ``C`` of the same sample. The local copy follows the
register file one cycle later and keeps the long wire out of the numerator path. The coefficient ``a_n`` is taken one sample earlier, when sample
``n-1`` is in the input register, and serves both ``p[n]`` and ``b_n``. ``x``, ``y``,
``p`` and the coefficient history are zero after reset.

The recursion closes in one cycle. ``C_k y[n-2]`` and ``w[n]`` are combined into the registered
addend ``z[n] = 256 w[n] - C_k y[n-2]`` one cycle ahead. The loop is the product
``b_n y[n-1]``, a subtraction from ``z``, rounding and saturation. Because ``y[n-2]`` is still in
the loop register when sample ``n-1`` is being computed, ``z`` takes ``y[n-2]`` from the loop
register when stage 2 holds a valid sample and from the second state register otherwise.

Coefficient adaptation
~~~~~~~~~~~~~~~~~~~~~~

The coefficient follows the strongest carrier by sign-sign LMS in two phases, acquisition and then
tracking, and a check shared by the eight channels starts acquisition again when the notch passes
a carrier well above the one at its null. The accumulator ``acc`` is 18 bits with 8 fraction
bits below the coefficient and holds the accumulated coefficient plus one half, so that the coefficient
``a = acc >>> 8`` is the accumulated value rounded half up, ``rnd(acc - 128, 8)``.

Acquisition takes the sign of the numerator output against the input. For a single carrier at
``w0``, ``w[n-1]`` is ``x[n-2]`` times ``a + 2 cos(w0)``, so the null settles on the carrier. With
several carriers the rule has one equilibrium wherever the coefficient starts, between the carriers
and nearest the strongest, since the numerator passes the others with a gain of up to 4.

Tracking takes the sign of the notch state against a regressor ``g``, the input through the poles
alone, scaled by ``1 - r``,

``g[n] = sat_12(x[n-1] - r (sat_12(y[n-1]) - g[n-2]))``,

in which each product ``r v`` is formed as ``v - rnd(v, k)``. For a single carrier at ``w0``,
``y[n]`` is ``g[n]`` times ``(a + 2 cos(w0)) / (1 - r)``, so the sign of their product is the sign of
the offset from the null and the null settles on the carrier whatever the pole radius. The pole
resonance makes ``g`` follow the carrier at the null, so tracking holds whichever carrier the null
has reached: it settles on the strongest after acquisition, and it needs the check to leave a
carrier that has ceased to be the strongest.

A tick count of each channel, 5 bits, is 0 after reset, after every APB write to ``COEF[c]`` and
after a restart by the check. It counts the ticks that the channel takes while not frozen and stops
at 31. The channel acquires while the count is below 15 and tracks from 15 on, so acquisition ends
at the fifteenth tick and tracking has run for sixteen ticks before the check judges the channel. The
ticks come from a phase register shared by the eight channels, which gains ``2^MU`` with each valid
sample and ticks at each carry out of its 15 bits. Acquisition therefore lasts 14 to 15 times
``2^(15 - MU)`` unfrozen samples (7,168 to 7,680 at ``MU`` = 6), in which ``acc`` can travel about
twice its range. The phase is 0 after reset and is never restarted.

The check compares the power of a channel's output with the power of its input less its output.
It looks at one channel in each window of 256 valid samples, channel 0 to 7 in turn, from an
11-bit sample count that is 0 after reset: the channel is bits 10 to 8 of the count and the
sample's place in the window bits 7 to 0. For each sample ``n`` of the window it reads ``X`` and
``Y``, bits 11 to 7 of ``x[n-2]`` and of ``sat_12(y[n-2])``, that is each value in units of 128
counts rounded down, -16 to 15, and forms the step ``8 Y (Y + 1) - m_k (X - Y)^2``, with ``m_k`` =
32, 20, 18 and 20 at ``k`` = 1, 2, 3 and 4 and ``k`` as for the numerator of the same sample.
``64 (2 Y + 1)`` estimates ``y`` and ``128 (X - Y)`` estimates ``x - y``, and ``8 Y (Y + 1)`` is
``2 ((2 Y + 1)^2 - 1)``, so the step estimates ``(8 y^2 - m_k (x - y)^2) / 2^14`` and its first
term is 0 where ``|y|`` is below 128 counts. The step passes through a register. The sum is 0 at
the window's first sample and adds the registered step at each later one, so after the window's
sample ``i`` it holds the steps of its samples 0 to ``i - 1``. The sum is 20 bits and stops at
``-2^19``: the steps lie from -30,752 to 1,920, so the window's later steps, at most 253 of 1,920,
cannot bring it from there above 0, and its sign at the decision is that of the exact sum. At the
window's last sample the check restarts the channel when the sum of the steps of the window's
first 254 samples is above 0, its tick count was 31 at the window's first sample and is 31 at the
last, and ``FREEZE`` is clear at both. Such a window, with the count at 31 at both ends and
``FREEZE`` clear, is judged, and a channel whose count is at 31 is judged in every eighth window,
once in 2,048 samples. A restart sets the tick count to 0 and leaves ``acc`` as it is, so
acquisition runs again from the present coefficient, and the channel is not judged again until
its count is back at 31, after fifteen ticks of acquisition and sixteen of tracking. The check
keeps no other state of a channel: every channel whose count is at 31 is judged alike, whatever
restarted it before, and a ``COEF`` write, which sets the count to 0, wins over a restart in the
same cycle. So where a restart leaves the null between two carriers, tracking has sixteen ticks
to bring it onto one of them before the channel is judged again.

``x - y`` is the input through ``1 - H(z)``, which passes the carrier at the null with a gain of 1.
With the null on one of two carriers, ``y`` holds the other one, through the notch's gain at its
frequency, and ``x - y`` holds the one at the null, with some of the other where ``1 - H`` does
not vanish. The sum is above 0 where the output's power passes ``m_k / 8`` of the power of
``x - y``. A narrow notch passes the other carrier with a gain near 1 and ``1 - H`` passes it
little, so the ratio is about the square of the level of the carrier passed over the level of the
carrier at the null: the check restarts the channel where the carrier passed is more than about
``sqrt(m_k / 8)`` times the one at the null, 1.5 (3.5 dB) at ``k`` = 3 and 1.58 (4.0 dB) at ``k`` =
4, and not where the null lies on the stronger of two carriers. Two carriers closer in level than
that are too close for the check to tell which is stronger; it restarts neither, and the null
stays where tracking holds it. A carrier's power, unlike its mean magnitude, does not depend on its
phase against the other carrier or against the sample clock, so phase-locked pairs and carriers
at ``fs/4`` read as others do. In the reference model, with the coefficient frozen, for 1000 and
800 counts at 50 and 20 MHz of a 135 MHz clock the ratio reads 0.71 with the null on the stronger
carrier, 1.10 with the coefficient at 341, where tracking holds it, and 1.75 with the null on the
weaker carrier, against 20/8 at ``k`` = 4, and 0.84, 1.03 (at 335) and 1.96 against 18/8 at ``k``
= 3; with 900 counts in place of 800, 0.92, 1.29 and 1.40 at ``k`` = 4 and 1.01, 1.35 and 1.57 at
``k`` = 3. For 1200 and 600 counts at the same frequencies it reads 0.28 and 4.55 at ``k`` = 4 and
0.32 and 4.68 at ``k`` = 3. ``m_k`` is larger at ``k`` = 1 and 2, where the wide notch passes
carriers far from its null with a gain of up to about 1.8 within the band and one near it with a
gain well below 1, so that the ratio of levels at which the check acts there depends on the two
frequencies; at ``k`` = 1 it reads 3.07 for 1200 and 600 counts with the null on the weaker
carrier, below 32/8, and tracking, whose regressor resonates little at ``r = 1/2``, follows such a
change by itself. A single carrier at the null leaves the output to the noise, and the sum is not
above 0. The check does not judge outputs below 128 counts, whose first term is 0, and the null
then stays where tracking holds it. After a change of the strongest carrier to one at least twice
the level of the carrier at the null, the check restarts the channel at one of its judged windows
after the change, and the null then settles on the new carrier; ``make notch-follow`` checks this
at every ``k`` and both clock rates. A channel whose input is noise alone, well above 128 counts,
sums above 0 in its judged windows and is restarted each time its count is back at 31, so when two
carriers then appear with the weaker at the null that the noise left, a channel that is tracking
is restarted at its next judged window, one still in acquisition settles by itself, and the null
ends on the stronger carrier: ``make notch-noise`` runs this at ``k`` = 4 with noise of 300 and of
100 counts rms.

``make notch-strongest`` runs the pair of 0.169415 ``fs`` and a third of the rest of ``fs`` (their
mix ``f1 + 3 f2`` lies at ``fs``), 1200 and 600 counts, at ``k`` = 4 over 150,000 samples, 128
phase-locked and 128 random pairs of 1200 and 600 counts at every ``k`` and both clock rates, and
1000 counts at 50 MHz with 800 or 900 counts at 20 MHz of 135 MHz at ``k`` = 4 and 3; it fails at
any restart of a null that lies on the stronger carrier, at any restart of the last pair from
sample 40,000 on and at any read of it that leaves the 50 MHz carrier less than 6 dB down. ``make
notch-close`` runs drawn pairs of 1000 and 800 and of 1000 and 900 counts in ``make
notch-strongest`` and ``make notch-follow`` against tracking alone on the same inputs.

Each valid sample ``n`` in the input register performs one step, in this order of dependence:

* the product for the next sample uses the coefficient as it was before this step,
  ``a_(n+1) = acc >>> 8``,
* ``acc`` moves by ``-2^MU`` when the two signs are equal and by ``+2^MU`` otherwise, saturated to
  18 bits, unless the channel's ``FREEZE`` bit is set. The signs are ``sgn(w[n-1])`` and
  ``sgn(x[n-2])`` in acquisition and ``sgn(y[n-2])`` and ``sgn(g[n-2])`` in tracking, chosen by the
  tick count before this sample,
* unless ``FREEZE`` is set, a restart at sample ``n`` sets the tick count to 0, and otherwise a tick
  at sample ``n`` adds 1 to a count below 31,
* the check registers the step ``8 Y (Y + 1) - m_k (X - Y)^2`` of the channel in its window and adds
  the step of the window's previous sample to its sum, and a restart that it decides at sample
  ``n`` acts in the step of sample ``n``,
* ``g[n-1]`` is formed with the ``k`` of sample ``n``, whether or not the channel is frozen.

So the coefficient that forms ``p[n+1]`` and ``b_(n+1)`` contains the steps of every sample up to
``n-1``, whose tracking step used ``y[n-3]``. ``w[n-1]``, ``y[n-2]`` and ``g[n-2]`` are held in
registers while sample ``n`` is in the input register, so the step starts from registers, and
``y[n-2]`` is taken under the same rule as for ``z``. At reset ``acc`` is 128 and ``g``, the tick
counts and the check's sample count, step and sum are 0, and ``a = 0`` places the null at ``fs/4``
(33.75 MHz at 135 MHz, 30 MHz at 120 MHz). An APB write to ``COEF[c]`` sets ``acc = COEF * 256 + 128`` and the
tick count to 0, and wins over a step and a restart in the same cycle.

One LSB of ``a`` moves the null by at most about 0.0085 rad, at the low band edge at 135 MHz
(0.0075 rad at both edges at 120 MHz), so ``k`` is limited to 4, where an error of one LSB still
leaves about 18 dB of rejection.

A second carrier still pulls the tracking equilibrium towards itself through the sign products.
For two carriers of 1200 and 600 counts (6 dB apart) with noise of 8 counts rms, anywhere from 5 to
55 MHz and at least 4 MHz apart, the block is held to these bounds where no mix of the two of the
kinds ``f2 = 3 f1``, ``f1 = 3 f2``, ``f2 = 2 f1``, ``f1 = 2 f2``, ``f1 + 3 f2 = fs``, ``3 f1 + f2 =
fs``, ``f1 + 2 f2 = fs`` and ``2 f1 + f2 = fs`` lies within 1 MHz of zero frequency (of ``fs``
for the last four): after 40,000 samples at ``MU`` = 5, with the coefficient adapting, the null
lies nearer the stronger carrier and the coefficient within 80, 48, 24 and 14 LSB of the stronger
carrier's at ``k`` = 1, 2, 3 and 4, and with the coefficient then frozen the stronger carrier
leaves at least 5, 5, 6 and 6 dB down. A pair with such a mix nearer zero frequency than 1 MHz
counts as phase-locked: over 40,000 samples its relative phase turns too little for the bias that
it sets in the sign products to average out, and no useful bound on the offset or on the
rejection holds. The bounds are not derived: ``tests/notch/sweep.py`` checks them on random pairs
outside that 1 MHz, a fifth of them with the weaker carrier within 0.01 MHz of ``fs/4``, and on
pairs whose mix of each kind lies exactly 1 MHz from zero frequency on either side, from the reset
value, the weaker carrier and the far band edge, and fails where one is exceeded. It runs one notch
without the shared check, which does not restart a null that lies on the stronger carrier. With 60
pairs and seeds 2027 and 5 the largest offsets were 71.0, 40.0, 22.2 and 11.4 LSB and the lowest
rejection 6.5 dB. With ``--near`` it measures pairs whose mix of each kind lies a given distance
from zero frequency: of 1,296 runs at each distance (seed 91), 70 fell outside a bound with the mix
at 0.5 kHz (offsets up to 150.4, 86.4, 37.1 and 18.4 LSB, rejection down to 0.7 dB), 29 at 10 kHz,
10 at 100 kHz and 1 at 300 kHz, all of the kinds ``f2 = 3 f1``, ``f1 = 3 f2`` and ``3 f1 + f2 =
fs`` and every one from 100 kHz on with the weaker carrier at ``fs/4``, and none at 1 MHz or
3 MHz. With ``--locked`` it
draws phase-locked pairs of nine kinds instead and only measures: with 72 pairs at seed 2027 the
offsets reached 147.4, 70.4, 44.4 and 35.4 LSB at ``k`` = 1 to 4 and the rejection fell to 0.6
dB, the worst for ``fs/12`` with ``fs/4``; the null lay nearer the stronger carrier in every run.

Delay buffer
~~~~~~~~~~~~

The notch outputs ``u`` of each channel are delayed by ``DELAY[c]`` samples, 0 to 1,024. For
sample ``n`` the delayed output carries ``u_c[n - DELAY[c]]`` in ``dly_data[16c+15:16c]`` for
every channel. ``dly_valid`` is high for the outputs of samples ``n >= 1024``, so no SRAM word
that was not written since reset reaches the port. ``dly_data`` is zero in every cycle in which
``dly_valid`` is low. The output follows the input by a fixed number of cycles for every delay.

Each ``sbft_dbuf`` owns one SRAM and two channels (``A`` and ``B``). A word holds four
consecutive samples of one channel, and ``addr[8]`` selects the channel, so each channel has 256
words. A slot counter advances on valid samples and cycles write A, read A, write B, read B, so
every cycle of the single-port SRAM is used at full rate. Delays shorter than the write path are
served from the staging registers. SRAM address, data and control come from flip-flops, and
``A_DOUT`` goes straight to capture flip-flops.

For the 8 valid samples that follow a change of ``DELAY[c]``, counted from the first sample that
reaches the delay buffer after the change, channel ``c`` of ``dly_data`` is not specified while
the read-ahead words refill. ``dly_valid`` and the other channels are not affected.

Beam crosspoint
~~~~~~~~~~~~~~~

Each notch output is scaled and requantized to 6 bits,
``v_c[n] = sat_6(rnd(u_c[n], SH))``, with ``SH`` the shift in register ``XPT``, from 2 to 10. With
``SH = 2`` one beam LSB is one ADC count, and each step of ``SH`` doubles it. ``v`` is shifted
into a tap line of eight samples per channel, tap 0 holding ``v[n]`` and tap ``t`` holding
``v[n-t]``. Taps older than sample 0 hold zero. Beam ``b`` selects tap ``SEL[b][c]`` of each
channel and forms the exact 9-bit sum ``s_b[n] = sum over c of v_c[n - SEL[b][c]]``.

Each channel's tap line is kept in two registered copies, each feeding half the beams, so that
no tap bit drives more than the kit's fanout limit of 8.

Detector
~~~~~~~~

Each beam has a detector with the registers below. ``m``, ``q``, ``F``, ``HOLDOFF`` and
``START`` come from the register file and ``e`` is the beam's bit of ``BEAM_EN``. For each valid
sample, in terms of the register values before the sample:

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Update on each valid sample
   * - ``Q2``
     - 17, unsigned
     - ``s^2``, when ``e``
   * - ``P``
     - 24, unsigned
     - ``usat_24(P - rnd(P, m) + Q2new)``, when ``e``
   * - ``E``
     - 1
     - ``e``
   * - ``T``
     - 1
     - ``e and E and H = 0 and 8 Pnew > FN``
   * - ``H``
     - 16, unsigned
     - ``HOLDOFF`` on a rise, else ``H - 1`` while ``H > 0``
   * - ``A``
     - 40, unsigned
     - ``START * 2^q`` on a rise, else ``A`` while ``T``, else ``usat_40(A - rnd(A, q) + Pnew)``
   * - ``N``
     - 24, unsigned
     - ``START`` on a rise, else ``N`` while ``T``, else ``usat_24(rnd(A, q))``
   * - ``FN``
     - 30, unsigned
     - ``F * START`` on a rise, else ``FN`` while ``T``, else ``F * N``

A rise is ``e = 1`` and ``E = 0``. ``Q2new`` and ``Pnew`` are the values written on the same
sample, so ``P`` on sample ``n`` includes ``s[n]^2``. ``T``, ``H``, ``A``, ``N``, ``FN`` and
``E`` update only while ``e`` or ``E`` is set, so a beam that is disabled keeps its state after
one last sample that clears ``T`` and ``E``. ``Q2`` and ``P`` hold while ``e`` is low. The beam
triggers on sample ``n`` when ``T`` written on that sample is 1.

The factor ``F`` is in eighths, so ``8 P > F N`` is ``P > (F / 8) N``. The noise level follows the
mean of ``P`` with a time constant of ``2^q`` samples while the beam does not trigger. A lasting
rise of ``P`` above ``(F / 8) N`` therefore keeps the beam triggered, with no further record, until
``NOISE[b]`` is written or the enable rises again. The noise level lags ``P`` by two samples and
``FN`` by one more, which is immaterial at that time constant and keeps each step to one register
stage. The accumulator form has no dead band, unlike a rounded step on ``N`` itself.

An APB write to ``NOISE[b]`` reaches the detector as a strobe and a value from the register file,
which the detector registers before it uses them. One cycle later it loads ``A = value * 2^q``,
``N = value`` and ``FN = F * value`` with its local ``q`` and ``F``. The load wins over the
tracker update of a sample in the same cycle and over a load from ``START``, while ``T``, ``H``
and ``E`` take that sample's update. The local stage keeps the wires from the register file out of
the cycle of the threshold product.

Trigger record and FIFO
~~~~~~~~~~~~~~~~~~~~~~~

A record is written on every sample on which at least one beam's ``T`` rises from 0 to 1. It
holds:

.. list-table::
   :header-rows: 1

   * - Bits of ``trg_data``
     - Field
   * - 63:52
     - beam mask, bit ``b`` set for every beam with ``T = 1`` on that sample, bits at and above
       ``NUM_BEAMS`` zero
   * - 51:20
     - sample count, the index ``n`` of the sample, modulo ``2^32``
   * - 19:0
     - peak, ``usat_20(rnd(max P, 4))`` over the beams in the mask

A beam's previous ``T`` for the rise is the value that it had on the previous valid sample. The
FIFO holds four records, one of them in the head register that drives ``trg_data``. A record is
transferred in each cycle in which ``trg_valid`` and ``trg_ready`` are both high at the rising
edge of ``clk``. ``trg_ready`` drives the head load and the read pointer directly. A record
arriving in a cycle that begins with four records stored is dropped, even if a transfer empties
a place in that cycle, and ``OVERFLOW`` counts it. A record arriving while the FIFO holds fewer
than four is stored, also in a cycle with a transfer. ``trg_data`` is zero after reset and is
meaningful only while ``trg_valid`` is high.

Configuration
-------------

The block is configured over a 32-bit APB port in the ``apb_clk`` domain, and the register file
lies in the ``clk`` domain. The APB side takes an access in its access phase, when ``apb_psel``
and ``apb_penable`` are both high, and each access crosses by a four-phase request and acknowledge
through two-stage synchronizers. The register map, the handshake as seen at the port and the
outcome of every collision are in the interface description (``doc/interface.rst``).

The ``clk`` side handles every access in the same five cycles, so reads and writes complete alike.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register file
   * - 1
     - address, direction and write data copied from the APB holding registers
   * - 2
     - A write reaches its register, or the strobe for ``COEF``, ``NOISE`` or ``OVERFLOW``. A
       read registers the decoded address and one value of each source group, which are the
       settings with ``OVERFLOW`` and ``COUNT``, one ``COEF``, ``DELAY``, ``SEL`` and ``START``, and
       every noise level.
   * - 3
     - addressed value selected from the groups
   * - 4
     - read data and error held for the APB side
   * - 5
     - acknowledge raised

The read stages keep the address decode and the wires from the notches, the detectors and the
trigger unit apart, so that no path crosses the die from the address to the response holding
register. The detectors register the ``NOISE`` strobe and value at edge 3 and load at edge 4.

Test
----

Full scan covers every flip-flop in both domains with eight chains, seven in ``clk`` and one in
``apb_clk``. ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain ``i``, and chain 7 is the
``apb_clk`` chain. Clock gating uses ``sbft_clock_gate``, a wrapper of sg13g2_slgcp_1 whose test
enable is ``scan_en``, on every register group with a common enable.

``scan_en`` selects the scan input of every flip-flop and opens every clock gate through its test
enable. In shift mode it is timed as an input against both clocks, since it switches between the
shift and capture cycles while they run. The tester drives it as it drives ``scan_in``, so it has
the same budget: an input delay of at most 10 ns and at least 0 ns, counted from each clock's mean
arrival at the registers. Of the 40 ns shift cycle, after the tester's 10 ns and the setup
uncertainty of 1.2 ns, 28.8 ns are left for the enable's buffer tree and the setup time at the
register. Hold is checked with the input delay of 0 ns, so the delay of the tree must also exceed
the lateness of a register's clock against the mean, plus its hold time and the hold uncertainty
of 50 ps. A path from the budget of one clock to a register of the other takes the bound of 40 ns
between the clocks.

``scan_en`` reaches 8,274 pins (release 1.0), the SCE pins of every scan flip-flop and clock gate.
``flow/reset_tree.tcl`` builds its tree in the same way as the reset tree, after global
placement: groups of at most 8 by recursive bisection, a buffer at each group's centroid, with
sg13g2_buf_2 leaves, and sg13g2_buf_8 or buf_16 on groups that span 100 or 400 um. The port is at
the west edge, so a trunk with an sg13g2_buf_16 every 500 um carries the enable to the root
buffer at the centroid of the top level.

Floorplan
---------

The core is a rectangle of about 1.5:1. Its area is the standard-cell area divided by 0.48, plus
the four SRAMs with their keep-out margins. Utilization counts standard cells, scan flip-flops
included, over the core less the SRAMs and margins. ``flow/floorplan.tcl`` takes the cell area
from the synthesized netlist, with every flip-flop as its scan twin, and derives the outline. At
8 beams (run 04) it read 1,125,472 um2 of cells, a free area of 2,344,734 um2 at 0.48 and 696,982
um2 of SRAMs with margins, for a core of 2,136.48 by 1,425.06 um (aspect 1.499). The outline
cannot be narrower than two SRAMs side by side with their margins, 1,648.96 um.

.. list-table::
   :header-rows: 1

   * - Instance
     - Channels
     - Place
     - Orientation
   * - ``u_dbuf_0/u_sram.u_macro``
     - 0, 1
     - north edge, west corner
     - R0, pins face south
   * - ``u_dbuf_1/u_sram.u_macro``
     - 2, 3
     - north edge, east corner
     - R0, pins face south
   * - ``u_dbuf_2/u_sram.u_macro``
     - 4, 5
     - south edge, west corner
     - MX, pins face north
   * - ``u_dbuf_3/u_sram.u_macro``
     - 6, 7
     - south edge, east corner
     - MX, pins face north

Each SRAM keeps 40 um clear toward its neighbour in the row and 20 um toward the logic band, as
hard placement blockages. Its signal pins lie on Metal2 along the full pin edge, so its delay
buffer logic sits in the strip of the band beside it. The logic band between the SRAM rows is
ordered by data flow from west to east: input registers and notches, then the tap lines, beam
selection and adder trees, then the detectors, the trigger FIFO and the ``dly_data`` output
registers. All ports lie on Metal3 within the band. The west edge carries the scan ports at the top,
``smp_data`` with ``clk``, ``rst_n`` and ``smp_valid`` in the middle, and the APB with its clock,
reset and the scan controls at the bottom. The east edge carries ``dly_data`` channels 0 to 7 from
top to bottom with ``dly_valid``, and the trigger ports in the middle.

Signals route on Metal1 to Metal5. Metal1 and Metal5 both run horizontally, so the Metal1
followpins are fed by via stacks from vertical TopMetal1 straps (4 um wide, 75.6 um pitch), which
are the block's supply pins. Over each SRAM a horizontal Metal5 grid (3 um straps, 35 um pitch)
joins the macro's vertical Metal4 supply pins and ties up to TopMetal1, with its first VDD strap
inside the 38.8 um band of VDD! next to the pin edge. TopMetal2 is left to the chip.

Clocking and timing budget
--------------------------

The clock structure is built by ``flow/clock_tree.tcl`` before the flow's tree builder runs. An
sg13g2_inv_16 at the west ``clk`` pin drives a trunk to the centre of the logic band and an H-tree
of sg13g2_inv_16 from there, which halves the band four times into 16 taps of about 534 by 250 um.
Every branch from the centre to a tap has the same wire length and the same number of inverters,
and no arm is longer than 560 um. Where that number is odd, one more inverter stands at each tap.
The inverter is the strongest of the kit and switches in about half the time of a buffer, so the
taps are reached 0.25 ns earlier than through sg13g2_buf_16 (1.18 against 1.42 ns at the slow
corner, placement estimate). The flow clones every clock inverter before its tree builder runs, so
the trunk's inverters are held (dont_touch) until the tree is built.

A clock gate whose registers number more than 64 or spread over more than 300 um (half perimeter)
is copied after global placement by ``flow/clock_gate_split.tcl``. Its registers are split by
bisection into groups within both limits, and each group after the first gets a copy of the gate
on the same clock, enable and test enable. The register-file read gate (304 registers across the
die) became 19 gates this way in run 15. Without the split it needed the deepest and longest tree
of the block, and every other group was padded up to its arrival.

Every clock gate is placed at the centroid of its registers and every gate and ungated flip-flop
is assigned to the nearest tap. The gates of a tap are split into groups of at most 8, and each
group is driven from the tap by one sg13g2_buf_16 at its centroid, with no tree in between. The
ungated flip-flops of a tap take it through two sg13g2_buf_16. The tree builder then makes the
leaves under every gate and ungated net from sg13g2_buf_8, with at most 8 sinks a buffer, since
the kit's fanout limit of 8 also binds clock nets. On the routed layout the ECO
(``flow/clock_trim.tcl``) makes each leaf that drives only register clock pins sg13g2_buf_4, which
has half the internal power and input capacitance, except where that takes a pin of its registers
below the ECO's setup margin (0.1 ns) or hold margin (0.05 ns) with a loss of slack, or a
register's clock outside the span of its clock's register arrivals before the change.

The tree builder balances each of these nets on its own, so after it ``flow/clock_tree_post.tcl``
balances them against each other before timing repair. It groups the registers by their clock
gate or ungated leaf net, measures each group's mean arrival at the slow corner from placement,
takes the latest group as the target, and inserts sg13g2_buf_4 ahead of every group that is more
than 0.16 ns earlier than the target, until none is. ``make clock-study`` reports the power of
the tree by part with the workload's activity and the arrival of every group. Run 14 gives the
study and the attempts that led to this structure.

Each SRAM clock leaves the nearest tap through one buffer beside its pin, so that it arrives before
the gated registers that capture ``A_DOUT``. Where it leads them by more than 0.8 ns at the slow
corner after the balance, ``flow/clock_tree_post.tcl`` pads ``A_CLK`` with sg13g2_buf_8, which keeps
the lead within the 1.0 ns target below after routing. ``A_DOUT`` goes straight to those
flip-flops, so an SRAM clock that arrives late takes its whole delay from the read, while an early
one costs only the address and write-data paths, which have about 5 ns to spare.

The read sets a floor on the lead at 135 MHz. The kit's slow-corner ``A_CLK`` to ``A_DOUT`` delay
is 6.42 to 6.73 ns, 6.81 to 6.85 ns with the 5% late derate at the load of the capture flip-flops
(sign-off's parasitics of release 1.3's layout). With a setup time of 0.33 to 0.35 ns and the
0.25 ns setup uncertainty the read needs about 7.45 ns, 0.04 ns more than the period, with the SRAM
clock level with its flip-flops. The derates on the part of the two clock paths that is not shared
(about 1 ns) take about another 0.1 ns. On release 1.3's layout timed at 7.407 ns, leads of 0.539
to 0.615 ns left the read 0.469 to 0.539 ns of slack, so it needs a lead of about 0.05 to 0.08 ns.
The floor is set at 0.3 ns, which leaves about 0.2 ns for the change in the tree between placement
and sign-off. ``flow/clock_tree_post.tcl`` stops the flow where a lead is below it after the
balance, and ``make clock-report`` fails below it at the slow corner after routing. ``apb_clk`` has a sg13g2_buf_8 at its west pin that drives the two APB clock
gates and, three buffers further, the ungated APB flip-flops.

The 5% derates apply to the part of the tree that a launch and a capture register don't share, so
a setup check loses about a tenth of that part. A mean insertion delay of 2 ns at the slow corner
therefore costs at most 0.2 ns, and the trunk to the centre of the band is shared by every path.
Port budgets count from the mean arrival, and sign-off holds every port register within 300 ps of
it. ``flow/clock_report.tcl`` measures these targets at the slow, typical and fast corners, with
the wire capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one when it works
from placement, and fails where a register on a port path is more than 300 ps from its clock's
mean, where the mean ``clk`` insertion at the slow corner is above 2.0 ns, or where the SRAM
rule or an SDC clock-path slew limit is broken.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Corner
   * - mean insertion delay of ``clk``
     - at most 2.0 ns
     - slow
   * - skew of ``clk`` over every register
     - at most 300 ps
     - every corner
   * - skew within one of 16 tiles of the core
     - at most 150 ps
     - every corner
   * - clock-pin slew
     - at most 150 ps (sign-off), and the tree is built to it at the slow corner
     - typical
   * - SRAM ``A_CLK`` against its ``A_DOUT`` capture flip-flops
     - at least 0.3 ns and at most 1.0 ns earlier than the earliest
     - slow
   * - SRAM ``A_CLK`` against its ``A_DOUT`` capture flip-flops
     - no later than the earliest, and at most 1.0 ns earlier
     - typical and fast

.. list-table::
   :header-rows: 1

   * - Item
     - clk
     - apb_clk
     - shift
   * - period
     - 7.407 ns (``clk_period`` in ``constraints/flow.sdc``)
     - 20 ns
     - 40 ns
   * - setup uncertainty
     - 0.25 ns
     - 0.6 ns
     - 1.2 ns
   * - hold uncertainty
     - 0.05 ns
     - 0.05 ns
     - 0.05 ns

Derates are 5% early and late on cells and nets. Port budgets count from the mean clock arrival
at the registers, so the insertion delay cancels except for a port register's distance from the
mean. The budgets are those of the front-end, the readout buffer and the station controller, so
they stay the same in ns at 135 MHz. An input flip-flop then has about 3.6 ns for the path from
the west pins. After clock-to-output (about 0.5 ns) and derate an output flip-flop has about 2.6 ns
(``dly``) or 1.8 ns (``trg``) for the wire to the east pins, so each of these ports is one
flip-flop beside its pin. ``trg_ready`` has about 2.3 ns from the pin through the FIFO pop logic
to the head register, less the lead of the FIFO's clock gates over the registers. The crossings
between ``clk`` and ``apb_clk`` are bounded at one ``clk`` period, because the request, the
acknowledge and the data held for them pass two-stage synchronizers.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Contents
   * - ``stronsay_bft``
     - top
     - input and output registers, reset synchronizers
   * - ``sbft_notch``
     - ``u_notch_0`` to ``u_notch_7``
     - adaptive notch of one channel
   * - ``sbft_dbuf``
     - ``u_dbuf_0`` to ``u_dbuf_3``
     - delay buffer of channels ``2i`` and ``2i+1`` with its ``sbft_sram`` (``u_sram``)
   * - ``sbft_xpoint``
     - ``u_xpoint``
     - rounding to 6 bits, two copies of the tap lines, beam selection, adder trees
   * - ``sbft_detector``
     - ``beam[b].u_detector``
     - square, leaky integrator, noise tracker, threshold
   * - ``sbft_trigger``
     - ``u_trigger``
     - sample counter, record fields, peak, record FIFO
   * - ``sbft_apb``
     - ``u_apb``
     - APB side, clock-crossing handshake, register file
   * - ``sbft_sram``, ``sbft_clock_gate``, ``sbft_sync``, ``sbft_reset_sync``
     - wrappers
     - SRAM macro, clock gate, two-stage synchronizer, reset synchronizer
