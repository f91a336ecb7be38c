Run 01: first synthesis and the beam count
==========================================

The first synthesis of the full RTL set ``NUM_BEAMS``. It ran the project flow
(``make synth``, ORFS with ``ABC_AREA = 1`` and ``REMOVE_ABC_BUFFERS = 1``, slow corner Liberty)
on commit 921c6c4 at ``NUM_BEAMS = 10``, then again at 8 on commit 344d289.

.. list-table::
   :header-rows: 1

   * - NUM_BEAMS
     - Logic cells
     - Flip-flops
     - Clock gates
     - Cell area without buffers
   * - 10
     - 78,900
     - 7,803
     - 155
     - 1,030,987 um2
   * - 8
     - 70,312
     - 7,289
     - 143
     - 958,892 um2

Logic cells exclude the synthesis buffers (removed at the floorplan), tie cells and the SRAMs.
Synthesis lines at 8 beams (``synth_stat.txt``)::

   143733  2.4E+06 cells
        4    6E+05   RM_IHPSG13_1P_512x64_c2_bm_bist
     7289 ...        sg13g2_dfrbpq_1
      143 ...        sg13g2_slgcp_1

Each beam costs about 4,300 cells (one detector about 3,600, its share of the crosspoint about
700), where the plan assumed 1,200. Unit synthesis showed where the rest goes: a detector's
40-bit noise accumulator with its variable shift, the 30-bit threshold product and the 24-bit
integrator make it about three times the planned 800 cells, and each notch and delay buffer is
also above its estimate. At 10 beams the block is 2.5 times the planned 32,000 cells. The rule of
the plan is to take the beam count in 8 to 12 nearest to 32,000 and never to pad or cut the
design, so ``NUM_BEAMS = 8``, and the planned size stands corrected to the measured 70,312 logic
cells. That is within the locked cell limit of 64,000 times the allowed ratio of 1.5.

The outline follows from the measured area (``flow/floorplan.tcl``)::

   outline: 73418 standard cells (7289 flops as scan flops), 1087346 um2
   outline: free area 2265305 um2 at 0.48, SRAMs with halos 696982 um2
   outline: core 2108.16 x 1406.16 um, aspect 1.499, utilization 0.480

The count of 73,418 includes one tie cell for each tied pin, which the floorplan gives every
flip-flop without a reset.
