Run 02: first placement and clock tree
======================================

Commit 049aac4, ``make cts`` (synthesis, floorplan, placement, clock tree and the project's
post-tree repair in ``flow/post_cts.tcl``), eight threads. It was the first run through the clock
tree, and it showed four structural causes that repair could not mend.

Placement (``3_detailed_place.rpt``, ideal clocks, before any timing repair)::

   wns max -9.96
   tns max -95880.42

The worst paths were the reset tree and ``scan_en`` before buffering, and the ``KSEL`` fan-out to
eight notches through chains of ``buf_1`` (7 ns). ``scan_mode`` was then held low in the flow's SDC,
``scan_en`` given the whole period, and each notch and detector given local copies of its
settings.

After the tree and the post-tree repair (``4_1_cts.log``)::

   final |  65 | 973 | 767 | 0 | 169 | +0.6% | -0.831 | -157.3 | -258.4 | 684 | u_xpoint.channel\[7\].upper_line\[0\]$_DFF_PN0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 535 hold buffers.

A separate timing of ``4_cts.odb`` at the slow corner with propagated clocks
(``build/analysis/sta_cts.tcl``) gave a worst slack of -2.06 ns and a TNS of -289.6 ns:

.. list-table::
   :header-rows: 1

   * - Paths (start to end)
     - Failing endpoints
     - Worst slack (ns)
     - Cause
   * - beam to beam
     - 339
     - -2.064
     - ``q_local`` of beam 2 drives the trackers of all beams: synthesis merged the equal copies
   * - u_apb to u_xpoint
     - 30
     - -0.836
     - ``SH`` from the register file into the rounding of all channels
   * - u_apb to beam
     - 49
     - -0.828
     - ``NOISE`` write strobe into the threshold multiplier operand
   * - beam to u_trigger
     - 46
     - -0.767
     - trigger flags and the first peak comparisons in one stage
   * - u_apb to u_apb
     - 21
     - -0.745
     - read multiplexer from the captured address
   * - u_trigger to u_trigger
     - 70
     - -0.706
     - last peak comparison, rounding and FIFO load
   * - u_notch_7 to u_notch_1 and others
     - 115
     - -0.689
     - ``stage2_valid`` of notch 7 selects ``y[n-2]`` in all eight notches: merged again

The flat synthesis merges registers of equal input across instances, so each unit's valid
pipeline and setting copies became one flop driving the whole block. Repair then strung chains of
up to 40 ``rebuffer`` cells on those nets. The fixes in commit 17b54a5: ``SYNTH_KEEP_MODULES``
keeps ``sbft_notch``, ``sbft_detector`` and ``sbft_dbuf`` as modules, the trigger takes the first
peak comparison in a stage of its own (trigger latency 11 cycles, limit 14), register reads take
two stages, and the crosspoint keeps a local copy of ``SH``. A registered copy of the ``NOISE``
write strobe in the detector was tried and dropped: it moved the write by one cycle, outside the
landing window that the bench's APB collision case allows, and the bench failed (``apb read
0x104: 0x00009752, expected 0x00009748``).
