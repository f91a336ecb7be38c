Stronsay-BFT design review
==========================

The plan was reviewed before design work against the requirements alone, by working concrete
cases through it. Each fault that was shown has a row below with the failing case, its severity,
the fix now in the specification and the test or run that covers it. A second reading of the plan
added C1 and C2. Faults found by later work are added at the end.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Direct form II at k = 7 on a 5 MHz carrier has a gain of about 240 into the state, so a
       carrier above 34 LSB saturates the 14-bit state and the notch stops nulling.
     - serious
     - Direct form I. The numerator fits 14 bits, and the recursion runs on the output, whose
       gain stays below 2 for k of 1 or more.
     - bench run ``test=notch_carrier``, full-scale carrier at each k
   * - R2
     - One coefficient LSB moves the null by the notch half-width at k = 7, so a coefficient
       hunting by one LSB leaves 3 dB of rejection.
     - serious
     - k limited to 1 to 4, and the LMS integrates into an accumulator with 8 fraction bits below
       the coefficient.
     - bench run ``test=notch_lms``, convergence at both band edges and mid-band
   * - R3
     - A tracker ``N + rnd((P - N) >> q)`` has a dead band of ``2^(q-1)``. At q = 12 it never
       leaves 0, the beam triggers, freezes the tracker and stays in trigger.
     - serious
     - Accumulator form ``A = A - rnd(A, q) + P`` with ``N = rnd(A, q)``.
     - bench run ``test=noise``, noise alone at q = 15 and m = 7
   * - R4
     - With the LMS frozen, a write to k changed ``c`` at once but left a stale ``b``, moving the
       poles to a 30 MHz resonance with 36 dB of gain.
     - serious
     - ``b`` and ``C`` are formed from the current coefficient and k on every sample.
     - bench run ``test=gaps``, writes to ``KSEL`` with ``FREEZE`` set, in mid-traffic
   * - R5
     - A beam disabled at start missed the start-value load and hold-off, and locked in trigger
       when enabled later.
     - serious
     - Every rise of a beam's enable loads ``A``, ``N`` and ``FN`` from ``START`` and starts the
       hold-off. The detector's clock-gate enable includes the load and the APB write strobe.
     - bench run ``test=gaps``, beams enabled in mid-traffic and after a ``START`` write
   * - R6
     - A registered ``trg_ready`` popped one cycle late, so a consumer holding it high took one
       record twice and lost the next.
     - serious
     - ``trg_ready`` drives the head load and read pointer directly, with the FIFO head beside
       the east pins.
     - bench runs ``test=fifo`` and ``test=holdoff``, ready random, held high and held low
   * - R7
     - Metal1 and Metal5 are both horizontal, so Metal5 straps cannot feed the Metal1 rails, and a
       coarse Metal5 pitch can miss the SRAM's 38.8 um VDD! band.
     - serious
     - Metal1 followpins join vertical TopMetal1 straps by via stacks. A Metal5 macro grid over
       each SRAM has a VDD strap inside the VDD! band.
     - sign-off grid and IR checks, floorplan check script (no TopMetal2)
   * - R8
     - Equal thirds put the west region at about 60% and the center at 25%.
     - serious
     - Regions sized by cell area, register file toward the center, crosspoint region taken from
       the placed cells.
     - placement run record with cell density per region
   * - R9
     - Output budgets left out clock-to-output and derate.
     - minor
     - About 3.5 ns (dly) and 2.7 ns (trg) remain for the wire, so each port is one flip-flop
       beside its pin.
     - port timing at every corner in the sign-off run
   * - R10
     - The beam step cost was stated as 2,400 cells where the plan's figures give 1,200.
     - minor
     - 1,200 cells per beam, and ``NUM_BEAMS`` set from the first synthesis.
     - first synthesis run record
   * - R11
     - Each of the 384 tap bits drove ten multiplexers and the next tap, above the fanout limit
       of 8.
     - minor
     - Two registered copies of each tap line, each feeding half the beams.
     - sign-off fanout check, crosspoint track usage in the run records
   * - R12
     - ``b`` truncated instead of rounded (a = 7, k = 3 gave 7 where 6.125 rounds to 6).
     - minor
     - ``b = rnd(a (2^k - 1), k)``, half up.
     - model unit cases, every bench run through the notch
   * - R13
     - Channels A and B of a delay buffer reached the port two cycles apart.
     - minor
     - Each channel's word is aligned two slots after its read, channel A's waiting in the
       capture register, and both channels are selected in the same stage.
     - bench run ``test=resets``, after its last reset, delays 0 to 12 and 1,012 to 1,024 on every
       channel
   * - C1
     - The 6-bit beam sample had no defined scale. Rounding 16 bits to 6 made one beam LSB 256
       ADC counts, so a 100-count pulse on all channels summed to 0.
     - serious
     - Register ``XPT`` holds a right shift ``SH`` of 2 to 10 ahead of the rounding, and
       ``SH = 2`` makes one beam LSB one ADC count.
     - bench run ``test=workload``, and ``test=gaps`` changes ``SH`` and clamps it
   * - C2
     - A ``clk`` reset just after the acknowledge reached the first synchronizer stage cleared the
       read data, and the read completed with zero and no error. An APB reset could clear the
       address and data while the ``clk`` side used them.
     - serious
     - Address, direction, write data and read data holding registers have no reset. The APB side
       sees a ``clk`` reset through a synchronizer that ``rst_n`` clears at once.
     - bench run ``test=resets``, each reset in each cycle of an APB transfer
   * - L1
     - Flat synthesis merged the equal valid and setting registers of the eight notches, the
       detectors and the delay buffers into one flop each, so one ``stage2_valid`` selected
       ``y[n-2]`` in all eight notches across the west half (run 02, -2.06 ns after the tree).
     - serious
     - The notch, detector and delay buffer keep their hierarchy in synthesis.
     - runs 02 to 04
   * - L2
     - The kit's SRAM Liberty gives ``A_DOUT`` a ``max_capacitance`` of 6.4e-14 in a pF library,
       so repair stopped on an unmeetable limit (RSZ-0169).
     - minor
     - The flow reads copies with 0.064 pF, the end of the view's own load tables, and sign-off
       lists the pins under ``[[timing.macro_pin]]``.
     - flow runs from run 02 on, sign-off electrical check
   * - L3
     - The peak comparison over all beams, its rounding and the FIFO load did not fit one stage
       each beside the wires from the detectors (-0.77 and -0.71 ns in run 02).
     - minor
     - One of the three spare cycles of the latency budget went to the trigger, which now takes
       11 cycles against the limit of 14.
     - bench run ``test=workload`` (``FIGURE trigger_latency_cycles 11``)
   * - L4
     - The register read mux and the ``NOISE`` write data to the eight detectors each crossed the
       die in one cycle, and missed setup by 0.79 ns at the slow corner with maximum RC (run 06).
     - serious
     - The register read takes a second stage (four ``clk`` edges an access) and each detector
       registers the ``NOISE`` write before it loads, so that loads land two cycles after the
       write. The APB completer also waits for ``apb_penable``.
     - runs 10 and 11, bench run ``test=apb_transfers``
   * - L5
     - The synchronized ``clk`` reset reached 5,300 flip-flops through chains of ``buf_1`` and
       ``buf_2`` cells and missed recovery by 0.79 ns (run 06).
     - serious
     - A reset tree of fanout 8 is built after placement (``flow/reset_tree.tcl``).
     - runs 08, 10 and 11, sign-off recovery and removal
   * - L6
     - The flow timed the slow corner on nominal RC and 2 ohm vias, while sign-off uses 1.12 times
       the capacitance and 20 ohm vias, so the flow read -0.33 ns where sign-off read -0.89 ns
       (run 05).
     - serious
     - Every estimate and the final report of the flow use sign-off's scaling and via figure.
     - runs 08, 10 and 11 (flow and sign-off slack agree)
   * - L7
     - After release 1.0, a reading of ``rtl/sbft_apb.v`` against the reset rules found that the
       enable of the holding registers' clock gate was ``take`` alone. While the APB side was in
       reset, ``busy`` and ``apb_pready`` were held low, so every ``apb_clk`` edge with
       ``apb_psel`` and ``apb_penable`` high reloaded address, direction and write data, while the
       ``clk`` side could still capture a request that its synchronizer had taken before the reset.
       A write in flight and a different access held through the reset could then reach the
       register file mixed.
     - serious
     - The holding registers load under ``take & apb_rst_n`` (the synchronized APB reset), so that
       the first load after a reset comes after the ``clk`` side's capture window has closed. The
       layout of release 1.0 is changed by a functional ECO (``flow/eco_apb.tcl`` at commit
       221029a): an and2 and a buffer, no cell moved.
     - RTL assertions of both qualified crossings, bench run ``test=apb_resets`` (fails on the 1.0
       RTL, run 12), run 13 (sign-off of release 1.1)
   * - L8
     - After release 1.1, a reading of the constraints found that shift mode held ``scan_en`` high
       and functional mode held it low by case analysis, so no mode timed the enable network, the
       SCE pins of 8,274 scan flip-flops and clock gates. Only the flow's SDC left it free, and its
       repair had built chains of up to 13 buffers. On the release 1.0 layout with the flow's
       parasitics, one buf_1 drives 8 clock gates and an antenna diode, and the flow's SDC reads
       -1.205 ns (``clk``) and -0.879 ns (bound between the clocks) to the clock gates of
       ``u_dbuf_0`` at the slow corner. With ``scan_en`` timed in shift mode, sign-off's timing
       checks of the release 1.1 layout fail only on another buf_1 of the chains, which drives
       302.3 fF against its limit of 300 fF at the slow corner. Shift timing itself was met there,
       by +19.51 ns (setup, slow) and +0.696 ns (hold, fast).
     - minor
     - In shift mode ``scan_en`` is an input against both clocks with the budget of ``scan_in``
       (0 to 10 ns), also listed in the sign-off configuration, and the handed-over shift SDC and
       new shift-mode timing models carry it. The flow times it with no input delay against the
       functional clocks. ``flow/reset_tree.tcl`` builds its tree of fanout 8 after global
       placement, as for the reset, with a trunk from the west port to the root.
     - sign-off timing in shift mode; ``make views-sdc-check`` (``shift:scan_en``) and
       ``make views-check``; on the release 1.0 placement with the new tree (placement
       estimate): 1,189 buffers in 4 levels below the root and a trunk of 3, fanout 8, worst slew
       0.69 ns, setup +25.03 ns (slow), hold +1.075 ns (fast); run 15 (routed, sign-off's
       parasitics): 1,215 buffers for 8,462 loads, setup +25.11 ns (slow), hold +0.699 ns
       (fast), and the flow's own final report without a violation
   * - L9
     - Release 1.1 missed both targets of the clocking section: a mean ``clk`` insertion of
       2.55 ns against 2.0 ns, and SRAM clocks 1.26 to 1.28 ns ahead of their capture flip-flops
       against 1.0 ns. On the 1.0 placement the clock network drew 43.7 mW of 135 mW on the
       workload, 35.1 mW of it in 2,263 sg13g2_buf_16 leaves. The register-file read gate
       (304 registers across the die) arrived last at 3.08 ns, and 435 sg13g2_buf_8 padded every
       other group up to it.
     - moderate
     - An inverter trunk and H-tree, clock gates copied by position (at most 64 registers within
       300 um), one buffer from a tap to each group of 8 gates, sg13g2_buf_8 leaves and a fixed
       padding target (Clocking and timing budget).
     - run 14 (study and attempts, ``make clock-study``), ``make clock-report`` with both targets
       as bounds, sign-off goals on ``power_mw``, ``clock_power_mw`` and the mean ``clk``
       arrival, run 15 (sign-off of release 1.2)
   * - L10
     - After run 15, a reading of the hand-off views against the tool notes on timing views and
       abstracts found two faults. The timing models were written from the handed-over SDC with
       its sg13g2_buf_4 driving cells, which the model writer counts into every arc while the
       chip adds its own driver on the model's pin capacitance: the clock paths and every
       clock-to-output came out 26 to 96 ps late, which would hide hold misses at the chip's
       registers behind the outputs. The abstract had no antenna values, so the chip's router
       and antenna check would see no gate and no diffusion behind any pin.
     - moderate
     - The models are written without the SDC's driving cells; ``flow/views_antenna.py`` gives
       each connected signal pin its wiring's metal by layer, its gate area or its driver's
       diffusion (Hand-off views in ``doc/integration.rst``).
     - the fast functional model written both ways on run 15's layout (the figures above),
       ``make views-check`` reading the antenna values back (seen to fail on two broken copies
       of the abstract: a pin without its gate area, and an unread pin with a value beside a
       zero area), run 16 (clean ``make signoff`` of release 1.2)
   * - L11
     - No run had checked the kit's extra DRC rules (minimum metal areas, via end caps and arrays,
       contact arrays, latch-up distances, slits). The configuration set
       ``decks.extra_rules = false``, and a ``--release`` run leaves them out above 10,000 cells,
       so every run from run 05 on judged the main rules alone, while the README's row for DRC
       did not say so.
     - moderate
     - ``decks.extra_rules = true`` in ``signoff/stronsay_bft.toml``, so that every sign-off run
       of ``make signoff`` checks the main and the extra rules. Release 1.2's layout showed no
       marker in any part, so no flow setting was changed.
     - run 17 (sign-off's DRC with the extra rules on release 1.2's layout, part by part), run 18
       (``make signoff`` of release 1.3)
   * - L12
     - A stricter reading of the kit's antenna deck, which credits a diffusion only from the metal
       step that joins it, failed release 1.2 on ``u_dbuf_0/net21333``: the gates behind
       ``A_ADDR[5]`` of ``u_dbuf_0``'s SRAM saw 30.6 um2 of Metal3 on a 143.5 um run before the
       Metal4 that joins the driver, a cumulative Metal3 ratio of 230.7 against 200. Sign-off's
       antenna check and the router's ``check_antennas`` pass it, so no repair ran.
     - moderate
     - A metal-only ECO (``flow/metal_eco.py``) moves the run to a free Metal5 track 0.84 um
       above it, with 0.96 and 0.84 um stubs on Metal3 and Metal4 at the pin, so that the Metal5
       step joins the driver. ``make antenna-strict`` runs beside sign-off in ``make signoff``
       and fails on any marker.
     - ``make antenna-strict`` on release 1.2's GDS (10 markers) and on the ECO's (none), the
       router's check around the new wire in ``flow/metal_eco_check.tcl`` (seen to fail with the
       Metal5 run moved onto a neighbour's track), run 17, run 18
   * - S1
     - At 135 MHz the ``clk`` side raised the acknowledge five ``clk`` periods after the first
       request synchronizer stage, 37.0 to 44.4 ns after the request. When the first ``clk``
       edge followed the request by less than about 3 ns, the APB side took the acknowledge one
       ``apb_clk`` edge earlier and ``apb_pready`` was high in cycle 6. With ``design.json`` at
       7.407 ns and release 1.3's RTL every one of the locked bench's twelve runs failed on that
       alone.
     - serious
     - One more ``clk`` register (``response_pending``) ahead of the acknowledge only, so a write
       still takes effect on the same edge. The acknowledge comes 44.4 to 51.9 ns after the
       request at 135 MHz and 50.0 to 58.3 ns at 120 MHz, and ``apb_pready`` stays in cycle 7 at
       both (``doc/interface.rst``). One flip-flop.
     - the locked bench at 7.407 ns in sign-off (release 1.3's RTL: 0 of 12 runs pass; this RTL:
       12 of 12), and at 8.333 ns as ``make bench-120`` in ``make ci`` and ``make signoff``
   * - S2
     - ``constraints/flow.sdc`` created ``clk`` at 8.333 ns and bounded both crossings at 8.333
       ns, and ``design.json`` gave ``clk`` 8.333 ns, so a study "at 7.407 ns" through a mode's
       variables would have timed 8.333 ns again, and the bench and the workload's power would
       have run at 120 MHz.
     - serious
     - ``clk_period`` in the SDC (7.407 ns unless a mode's ``vars`` give another), which both
       crossing bounds follow; the reset bound keeps its 4 ns, which belongs to the reset network.
       ``design.json`` at 7.407 ns. A goal ``period_clk_ns`` of at most 7.407 in
       ``signoff/stronsay_bft.toml``.
     - run 19 (sign-off's timing of release 1.3's layout with ``-D clk_period=7.407`` gave
       ``period_ns=7.407``), sign-off's sdc check and the period goal in the release run (run 21:
       ``period_clk_ns`` 7.407, pass)
   * - S3
     - The kit's slow-corner ``A_CLK`` to ``A_DOUT`` delay, 6.81 to 6.85 ns with the late derate,
       with a setup of 0.33 to 0.35 ns and 0.25 ns uncertainty leaves the read short of 7.407 ns
       with the SRAM clock level with its capture flip-flops. The flow only padded a lead above
       0.8 ns, and ``make clock-report`` failed only outside 0 to 1.0 ns.
     - serious
     - A floor of 0.3 ns on the lead at the slow corner (derivation in ``doc/specification.rst``,
       Clocking and timing budget): ``flow/clock_tree_post.tcl`` stops the flow below it after
       the balance, and ``make clock-report`` fails below it after routing.
     - run 19 (``A_DOUT`` slack +0.469 to +0.539 ns at leads of 0.539 to 0.615 ns on release
       1.3's layout), ``make clock-report`` (seen to fail with the floor raised to 0.56 ns on the
       same layout), the ``A_DOUT`` endpoints and ``make clock-report`` in the release run (run
       21: leads of 0.546 to 0.632 ns at the slow corner, pass)
   * - S4
     - The outline is kept, and ``make check-floorplan`` fails outside 45 to 51% at the
       floorplan (48.75% in release 1.3), so the synthesized cells can grow by only about
       53,000 um2. Sign-off's size check bounds the synthesized cell count as well.
     - serious
     - Each RTL change gives its area here, and each attempt its utilization in the run table.
     - ``make check-floorplan`` and sign-off's size check in the release run (run 21: 49.57% on
       the final layout, 49.8% in the floorplan stage's log; 77,833 cells, buffers and ties aside, against
       96,000)
   * - S5
     - The locked pending list admits only ``stronsay_bft`` item rows, so a row keyed by a
       project check (``antenna-strict``, ``clock-report``) fails the lock.
     - minor
     - A missed sign-off item is listed in ``tb/pending`` as ``stronsay_bft:CHECK:ITEM``. A missed
       project check is listed in the README's open items and the run record, and the release is
       not marked.
     - ``signoff lock`` in the release run (run 21: the ``lock`` group passed; no item was missed,
       so ``tb/pending`` does not exist)
   * - L13
     - Run 19 timed release 1.3's layout at 7.407 ns: 71 of the 95 failing endpoints were in the
       detectors, from ``q_local`` through the shifter to ``level`` and ``accum`` (48 cells,
       -0.200 ns). The rounding increment of ``level`` and the final carry of the tracker sum had
       become ripple chains of about 30 cells (about 3 ns): the generic ABC pass inside Yosys's
       ``synth`` folds the Kogge-Stone prefix into a chain, which has the fewest nodes, and the
       flow's later ABC script does not balance it again.
     - serious
     - The tracker sum in carry-save form with a Kogge-Stone carry tree, and the rounding carries
       as a prefix AND tree, both held by ``keep``. Registers, ports and behaviour are unchanged.
       Synthesized alone, the module's ``q_local`` to ``level`` path fell from 5.19 to 3.66 ns
       and to ``accum`` from 5.02 to 4.60 ns, for 4,424 um2 more a detector (35,400 um2 for
       eight, 2.1% of the synthesized area).
     - ``make detector-equiv`` (proved equal to release 1.3's detector over all inputs and
       states; seen to fail with the rounding bit dropped), the locked bench, coverage and
       mutants (``make function``), the timing of the release run (run 21: setup +0.149 ns at
       7.407 ns, on a detector's tracker sum)
   * - L14
     - Run 20's ECO of the first routed 2.0 layout took setup from +0.150 to -1.30 ns and broke a
       capacitance limit. Its ``repair_design`` counted the antenna diodes of global routing as
       fanout, which sign-off does not, and put 12 sg13g2_buf_1 on long wires on 10 nets that
       sign-off had passed; its setup repair saw no violation on its estimate. Lifting the SDC's
       fanout limit did not help, since the Liberty's limit of 8 still applied.
     - serious
     - ``flow/eco.tcl`` holds each net that is over the limit only through its diodes (11 nets)
       while ``repair_design`` runs.
     - sign-off's timing group on the ECO's database before and after the change (run 20), and
       run 21's sign-off (11 nets held, setup +0.149 ns, every electrical item passed)
   * - L15
     - After release 2.0, two carriers 18 dB apart at opposite ends of the band at k = 4: the LMS
       took the sign of the numerator output ``w``, which passes the weaker carrier with a gain of
       several times unity, so the null settled between the carriers, 3 to 26 LSB off the
       stronger one, and the bench measured 0.8 dB on the worst channel.
     - serious
     - The step takes the sign of ``y[n-2]`` against the regressor ``g``, the input through the
       poles alone, which is in phase with ``y`` at the null for every pole radius and follows
       the carrier at the null (specification, Coefficient adaptation).
     - the two-carrier phase of bench run ``test=notch_lms`` (fails on the 2.0 RTL and model,
       15.9 dB or more on the present RTL, limit 12 dB), and the phases of single carriers at
       each k
   * - L16
     - After release 2.0, a fall of ``rst_n`` 0.06 ns ahead of an ``apb_clk`` edge during a read:
       ``clk_ready_apb``, cleared asynchronously by ``rst_n``, reached the D inputs of
       ``apb_pready`` and ``apb_pslverr`` through different logic, and in a simulation with the
       kit's cell models the read ended with ``apb_pready``, no ``apb_pslverr`` and the previous
       read's data. The synchronized APB reset was the enable term of the holding registers'
       clock gate in the same way (L7).
     - serious
     - Both resets reach the access control as levels through two-stage synchronizers that no
       reset clears (``u_clk_ready_apb``, ``u_apb_running``), and so does the acknowledge. The
       holding registers load while ``request_seen`` is low, a copy of the request without reset
       that falls only at ``apb_clk`` edges.
     - ``make apb-reset-skew`` (42 of 240 cases fail on the 2.0 RTL, all pass after the mend),
       bench runs ``test=apb_resets`` and ``test=resets``, sign-off's ``crossings`` with the two
       new synchronizers
   * - L17
     - The regressor of L15 takes the notch from 40,556 to 47,948 um2 in the flow's synthesis, so
       the synthesized cells grow by 59,000 um2 against the 28,000 um2 that S4 left after release
       2.0, and ``make check-floorplan`` reads 52.04% at the floorplan of run 22 against 51%.
     - serious
     - The regressor is 12 bits on a 12-bit copy of ``y`` with one shifter, and the coefficient is
       the accumulator's integer part, which removes the coefficient register and its rounding
       adder. A 10-bit regressor also fitted but moved the null 3 LSB off a carrier at 6 MHz
       (L19).
     - ``make check-floorplan`` in ``make ci`` and ``make signoff``, run 23
   * - L18
     - ``make ci`` on release 2.1: the D inputs of ``u_clk_ready_apb.stage1`` and
       ``u_apb_running.stage1`` come straight from ``rst_n`` and ``apb_rst_n``, and the SDC's
       ``set_max_delay -from`` the reset ports gives OpenSTA no clocked launch there, so
       ``check-place`` finds two unconstrained endpoints.
     - minor
     - The reset pins have an input delay of 0 on ``apb_clk`` in ``constraints/flow.sdc`` and
       ``constraints/shift.sdc``, which gives those paths a launch clock; the 4 ns (10 ns in shift)
       bound from the pins still replaces every check on them.
     - ``check-place`` in ``make ci``, sign-off's ``constrained``, ``sdc`` and ``crossings`` groups,
       run 23
   * - L19
     - After release 2.1, 1200 counts 12 MHz or more from ``fs/4`` with 600 counts within 1 MHz of
       it at k = 4, from ``a = 0``: the tracking rule of L15 holds whichever carrier the null sits
       on, so the null stayed on the weaker carrier (coefficients -9 to 40) and the stronger one
       left at +0.5 dB.
     - serious
     - After reset and every ``COEF`` write the step first takes the sign of ``w[n-1]`` against
       ``x[n-2]``, whose one equilibrium lies nearest the strongest carrier, for 14 to 15 times
       ``2^(15 - MU)`` samples, and tracking follows (specification, Coefficient adaptation).
       The sign products still pull tracking towards a 6 dB weaker carrier; the specification
       bounds the offset (L21).
     - the two-carrier case at the end of bench run ``test=notch_carrier`` (-0.5 dB on the 2.1 RTL
       and model, 22.5 dB after the mend, limit 18 dB), ``make notch-sweep`` (fails with the
       acquisition switched off), run 23
   * - L20
     - After release 2.2, 600 counts alone until the null has settled on them, then 1200 counts
       at least 8 MHz away beside them (or the carrier at the null falling 12 dB under the other):
       tracking holds whichever carrier the null has reached, so the null stayed on the weaker
       carrier and the new strongest one left at +0.5 dB.
     - serious
     - A check shared by the eight channels compares the output's and the input's magnitudes of
       one tracking channel at a time over 256 samples and starts acquisition again where the
       output outweighs ``m_k / 8`` of the input, as it does with the null on the weaker carrier
       (specification, Coefficient adaptation; the first form, on the acquisition rule's votes,
       gave way to L23).
     - the follow case, now bench run ``test=notch_follow`` (-0.5 dB on every channel with the
       2.2 model, 21.0 dB or more after the mend, limit 18 dB), ``make notch-follow`` (42 of 128
       nulls stay nearer the weaker carrier with the 2.2 model, none after the mend)
   * - L21
     - The specification's two-carrier figures were one sweep's findings, not bounds: with
       1200 counts at 11.45 MHz and 600 at 33.75 MHz (``fs/4``) at 135 MHz, k = 4 and MU 5, the
       coefficient of the mended model averaged 0.2 to 5.1 LSB off the stronger carrier over three
       noise draws, which left it at -39.4 to -10.0 dB with the coefficient adapting.
     - minor
     - The specification bounds the offset at each k and the rejection with the coefficient
       frozen, and states that the bounds rest on the sweep's draws.
     - ``make notch-sweep``, which fails where a bound is exceeded (seen to fail with bounds of 8
       LSB and 10 dB at k = 4)
   * - L22
     - The coefficient was the accumulator's integer part, ``acc >>> 8``, and each product
       ``r v`` of the regressor was ``v - (v >>> k)``: two requantizations that truncate, against
       the rule that every requantization rounds half up and saturates.
     - minor
     - ``acc`` holds the coefficient plus one half, so ``a = acc >>> 8`` rounds it half up, and
       ``r v = v - rnd(v, k)``.
     - bench runs (the model forms both as specified and the bench compares every output and
       ``COEF`` read)
   * - L23
     - After the mend of L20: 1200 counts at 0.169415 ``fs`` and 600 at (1 - 0.169415) / 3 ``fs``
       (the mix ``f1 + 3 f2`` at ``fs``), k = 4 and MU 5. The votes' sum with the null on the
       stronger carrier is set by the carriers' relative phase and reached about 130 in size, so
       the check restarted nulls that lay on the stronger carrier; each restart took the
       coefficient some 65 LSB off for about 14,000 samples.
     - serious
     - The check judged magnitudes, ``8 |y[n-2]| - m_k |x[n-2]|`` in units of 128 counts, with
       ``m_k`` = 9, 7, 6, 6 at k = 1 to 4; that form gave way to L25.
     - ``make notch-strongest`` (153 ``COEF`` reads outside 14 LSB and 17 restarts on the stronger
       carrier with the previous model, none after the mend), the locked-pair case at the end of
       bench run ``test=fifo`` (the previous RTL's ``dly_data`` differs from sample 8,451 on; the
       generator stops on the previous model)
   * - L24
     - The two-carrier bounds of L21 failed for phase-locked pairs in their range: 1200 counts at
       ``fs/12`` and 600 at ``fs/4``, k = 4, left the stronger carrier 3.7 to 5.7 dB down with the
       coefficient frozen within 14 LSB of it.
     - minor
     - The specification holds the bounds to pairs that are not phase-locked and states that no
       useful bound holds for phase-locked ones, with what ``tests/notch/sweep.py --locked``
       measured.
     - ``tests/notch/sweep.py --locked`` (a measurement, not a check: offsets up to 147.4, 70.4,
       44.4 and 35.4 LSB at k = 1 to 4, rejection down to 0.6 dB)
   * - L25
     - After the mend of L23: 1000 counts at 50 MHz and 800 at 20 MHz of 135 MHz, k = 4 and 3, MU
       5. With the null on the stronger carrier the output held the weaker one through a gain near
       1, and its mean magnitude, about 0.76 of the input's, lay near ``m_k / 8``: the check
       restarted each channel four times in 100,000 samples, and acquisition, whose one equilibrium
       lies between two carriers close in level, took the null off both each time.
     - serious
     - The check compares the output's power with the power of the input less the output, which
       holds the carrier at the null at unit gain and, unlike a mean magnitude, does not depend
       on the carriers' phases: it sums ``8 Y (Y + 1) - m_k (X - Y)^2`` with ``m_k`` = 32, 20,
       18, 20, so a narrow notch is restarted only where the carrier passed is more than 3.5 dB
       (k = 3) or 4.0 dB (k = 4) above the one at the null. A restart held the channel until one
       of its judged windows summed to 0 or less, so that a null was not moved off two close
       carriers again and again; that hold gave way to L27.
     - ``make notch-strongest`` part 3, the pair above at k = 4 and 3 with 800 and 900 counts (842
       faults with the previous model, none after the mend), the close-level case at the end of
       bench run ``test=gaps`` (the previous RTL's ``dly_data`` differs from sample 10,243 on;
       the generator stops on the previous model), ``make notch-close``, and ``make
       notch-check-trace``
   * - L26
     - The two-carrier bounds of L24 held for pairs that are not phase-locked, without saying how
       far from a lock: 1200 counts at (``fs/4`` + 0.5 kHz) / 3 and 600 at ``fs/4``, k = 4, left the
       coefficient 15.4 LSB off (bound 14) and the stronger carrier 3.4 dB down (bound 6 dB); pairs
       with the weaker carrier at ``fs/4`` or with the stronger near the band edge left less than
       6 dB (5.2 dB the lowest) at k = 1 and 2 with their mix 1 MHz from zero frequency.
     - minor
     - The specification holds the bounds to pairs with no mix of the listed kinds within 1 MHz
       of zero frequency, counts nearer pairs as phase-locked, and bounds the rejection at 5 dB
       at k = 1 and 2 (6 dB at k = 3 and 4).
     - ``make notch-sweep``, which draws its random pairs outside 1 MHz and adds pairs exactly
       1 MHz from each kind, and ``tests/notch/sweep.py --near`` (a measurement: 70 of 1,296 runs
       outside a bound at 0.5 kHz, none at 1 and 3 MHz)
   * - L27
     - After the mend of L25: noise of 300 counts rms alone on every channel, then 1200 counts beside
       600 counts at the null that the noise left, k = 4, MU 5, 120 MHz. Noise sums above 0 in
       every judged window, so the check restarted each channel once and then held it; held, the
       channel was never restarted when the carriers appeared, and the null stayed on the 600
       counts (in one draw six of eight channels 294 to 432 LSB from the 1200 counts' coefficient,
       which passed at +0.5 dB). Noise of 100 counts rms left five to seven of eight channels so.
     - serious
     - The check keeps no state of a channel beside its tick count, which stops at 31: a channel
       is judged only at 31, after fifteen ticks of acquisition and sixteen of tracking, so a null
       that a restart leaves between two close carriers has sixteen ticks to reach one before it
       is judged again, and every channel at 31 is judged alike, whatever restarted it before
       (specification, Coefficient adaptation). The sum is 20 bits with a floor at ``-2^19``,
       which leaves every decision as it was.
     - ``make notch-noise``, both cases above (28 of 32 channels off the 1200 counts with the
       previous model, none after the mend), ``make notch-check-trace`` (noise, then 1200 counts
       beside 600 at each null; the generator stops on the previous model), ``make
       notch-strongest`` part 3 and ``make notch-follow`` (both pass), ``make notch-close`` (fails
       on locked pairs only, as before the mend; README, Closed and open)
