Run 24: the notch change of commit f5210d4 to global routing
============================================================

Commit f5210d4 changes the notch's adaptation after release 2.2 (design review L20 to L22). This
run judges that change at global routing, before any layout run of it: it is not a release run.

The run began at 19:47 on 2026-12-28 as ``make grt NUM_CORES=7`` in a fresh clone of commit
bc45f1c (the RTL, constraints and flow of f5210d4), with ``build/`` linked to an empty folder, and
ended at 20:06. It built synthesis, floorplan, placement, the clock tree and global routing, with
the thread count of run 23.

* Synthesis: 1,718,170 um2 with the SRAMs in ``make ci``'s synthesis of the same commit (run 23:
  1,713,225 um2). ``make check-floorplan`` in that ``make ci`` read ``floorplan: cells 1195289 um2,
  SRAMs with halos 696982 um2, utilization 50.91%`` and ``check_floorplan: PASS``. The floorplan
  stage's estimate read 0.512 (run 23: 0.510).
* Stage times: global placement 3.9 min, placement repair 1.9 min, detailed placement 2.1 min,
  clock tree 4.1 min, global routing 5.0 min.
* Clock tree: 14 split buffers; the SRAM clocks lead their capture flip-flops by 0.580 to 0.603 ns
  at the stage's own estimate (run 23: 0.594 to 0.628 ns). The stage's report read setup
  -0.39 ns and -35.51 ns in total (run 23: -1.04 and -55.44).
* Global routing: no overflow (Metal2 62.11%, Metal3 57.41%, Metal4 15.48%, Metal5 16.33%; run
  23: 62.21, 57.55, 15.62, 16.19%), setup -0.83 ns and -343.44 ns in total on the estimate
  without repair, hold +0.03 ns (run 23: -0.86, -332.12, +0.05).

``flow/timing_study.tcl`` with the flow's global-route estimate at the slow corner sorted the
failing endpoints of both databases by class (``flow/timing_study.py``), run 23's base
``5_1_grt.odb`` and this run's, so that both come from the same script:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 23 (release 2.2)
     - Run 24 (f5210d4)
   * - notch recursion
     - 523, worst -0.859 ns
     - 533, worst -0.833 ns
   * - detectors
     - 216, worst -0.763 ns
     - 260, worst -0.684 ns
   * - top to the notches (input samples to the product)
     - 28, worst -0.698 ns
     - 23, worst -0.510 ns
   * - trigger
     - 28, worst -0.430 ns
     - 16, worst -0.234 ns
   * - crosspoint, to the detectors and to the trigger
     - 4, worst -0.154 ns
     - 8, worst -0.102 ns
   * - all
     - 799, -0.859 ns, -339.52 ns in total
     - 840, -0.833 ns, -343.36 ns in total

No failing endpoint lies in the shared check or at a notch's tick count: the check's select from
the notches to the top and its restart back to each notch's count have positive slack on this
estimate. The failing classes are release 2.2's, which its routed and extracted layout closed
through the ECO (run 23: +0.164 ns after the ECO, from -0.86 ns at global routing).

Not done: detailed routing, the ECO, the antenna stage, extraction and sign-off of this change.
The estimate at global routing read setup 0.86 ns worse than extraction in run 20, so it judges
the classes, not the final slack.
