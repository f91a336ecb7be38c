Run 03: hierarchy kept in synthesis
===================================

Commit 17b54a5, ``make cts`` from a clean build, eight threads. The notch, detector and delay
buffer were kept as modules (``SYNTH_KEEP_MODULES``), the trigger gained a stage and register
reads a second stage.

Floorplan::

   outline: 76511 standard cells (7708 flops as scan flops), 1113715 um2
   outline: core 2127.84 x 1421.28 um, aspect 1.497, utilization 0.479

Post-tree repair and a separate timing of ``4_cts.odb`` (slow corner, propagated clocks)::

   final |  54 | 362 | 172 | 0 | 49 | +0.1% | -0.539 | -99.3 | -0.5 | 1 | u_apb.u_regs.read_noise\[0\]$_SDFF_PP0_/D
       1   -0.536  u_apb -> u_apb
       6   -0.454  beam -> beam
   tns max -1.48

The merged-register paths of run 02 are gone. Two causes were left. The detector paths carried a
chain of 40 ``rebuffer`` cells in series from setup repair (4.3 ns on one net). The first read
stage selected a noise level from eight detectors across the east half, with the address decode
fanned out to a multiplexer spread over the same area. The fix for the first,
``flow/rebuffer_chains.tcl``, was tried on this database before the next run: it removed 40
cells, and the TNS fell from -1.48 to -0.58 ns with the read path unchanged. ``remove_buffers``
was tried first and, given the escaped instance names, found none of them and stripped every
buffer (worst slack -293.65 ns), so the chains are taken out by odb instead. The read stage now
captures all eight noise levels and selects in the second stage.
