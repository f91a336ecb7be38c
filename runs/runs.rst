Runs
====

Each row is one run of the project flow at the slow corner (1.08 V, 125 C). Slack is in ns.
``-`` marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - 921c6c4, 344d289
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 1,030,987 at 10 beams, 958,892 at 8
     - ``01-first-synthesis.rst``
   * - 02
     - 049aac4
     - clock tree
     - -2.06
     - -289.6
     - 0.031
     - -
     - -
     - 1,847,175 with SRAMs
     - ``02-first-clock-tree.rst``
   * - 03
     - 17b54a5
     - clock tree
     - -0.54
     - -1.48
     - 0.030
     - -
     - -
     - -
     - ``03-hierarchy.rst``
   * - 04
     - e3ca939
     - clock tree
     - -0.007
     - -0.02
     - 0.030
     - -
     - -
     - 1,900,923 with SRAMs
     - ``04-placed-timing.rst``
   * - 05
     - 12f3501
     - GDS, sign-off
     - -0.886
     - -6.50
     - -0.055
     - 0
     - 0
     - 1,320,662 cells, 600,410 SRAMs
     - ``05-first-full-pass.rst``
   * - 06
     - 5fb664b
     - ECO, GDS, sign-off
     - -0.787
     - -35.9
     - met
     - 0
     - 0
     - see ``06-eco.rst``
     - ``06-eco.rst``
   * - 07
     - 162c258
     - project checks on copies of run 06
     - -
     - -
     - -
     - -
     - -
     - -
     - ``07-project-checks.rst``
   * - 08
     - 641673e
     - global route
     - +0.165
     - 0.0
     - 0.050
     - 0
     - -
     - -
     - ``08-signoff-parasitics.rst``
   * - 09
     - a92ef29, 3a6aa4e
     - clock tree
     - +0.201
     - -
     - 0.050
     - -
     - -
     - -
     - ``09-clock-tree.rst``
   * - 10
     - e6c4bde
     - GDS, sign-off (base)
     - +0.540
     - 0.0
     - +0.049
     - 0
     - 0
     - 1,347,900
     - ``10-new-rtl-base.rst``
   * - 11
     - a5792c8
     - ECO, GDS, views, sign-off (release 1.0)
     - +0.514
     - 0.0
     - +0.051
     - 0
     - 0
     - 1,347,830
     - ``11-release.rst``
   * - 12
     - 06c5148, aabc6de
     - RTL bench, run ``test=apb_resets``
     - -
     - -
     - -
     - -
     - -
     - -
     - ``12-apb-reset-bench.rst``
   * - 13
     - 221029a
     - release 1.0 rebuilt, functional ECO, GDS, views, sign-off (release 1.1)
     - +0.516
     - 0.0
     - +0.051
     - 0
     - 0
     - 1,347,849
     - ``13-release-1.1.rst``
   * - 14
     - 55be370 to 3532ac7
     - clock tree, study and four attempts on release 1.0's placement
     - +0.120
     - -
     - -
     - 0
     - -
     - -
     - ``14-clock-study.rst``
   * - 15
     - d05c2aa (layout), 31c7daf (sign-off)
     - synthesis to GDS, release 1.0 rebuilt, views, sign-off (release 1.2)
     - +0.627
     - 0.0
     - +0.051
     - 0
     - 0
     - 1,291,724
     - ``15-release-1.2.rst``
   * - 16
     - c3fb2d6
     - synthesis to GDS from a clean checkout, release 1.0 rebuilt, views, sign-off (release 1.2)
     - +0.627
     - 0.0
     - +0.051
     - 0
     - 0
     - 1,291,724
     - ``16-release-1.2-clean.rst``
   * - 17
     - 204786f, dd758d4
     - DRC with the extra rules and the stricter antenna reading on release 1.2's layout, the
       metal ECO and its sign-off
     - +0.627
     - 0.0
     - +0.051
     - 0
     - 0
     - 1,291,724
     - ``17-metal-eco.rst``
   * - 18
     - 07f393e
     - release 1.2 rebuilt from c3fb2d6, metal ECO, views, sign-off with the extra rules (release
       1.3) from a clean checkout
     - +0.627
     - 0.0
     - +0.051
     - 0
     - 0
     - 1,291,724
     - ``18-release-1.3.rst``
   * - 19
     - 07f393e (layout of run 18), b59f662
     - sign-off's timing of release 1.3's layout at 7.407 ns, and the study of its failing endpoints
     - -0.299
     - -6.514
     - +0.051
     - -
     - -
     - 1,291,724
     - ``19-135-study.rst``
   * - 20
     - 47b1711 (development build)
     - release 2.0 attempts A to C to global routing; attempt B routed and its ECO, each timed by
       sign-off's timing group (figures after the ECO)
     - +0.148
     - 0.0
     - +0.036
     - 0
     - 0 (router)
     - 1,315,639 (the flow's design area less the SRAMs)
     - ``20-135-attempts.rst``
   * - 21
     - fce8423
     - release 2.0 from a clean checkout: synthesis to the ECO and the antenna stage, release 1.0
       rebuilt beside it, views, sign-off with the extra rules and the project's checks
     - +0.149
     - 0.0
     - +0.038
     - 0
     - 0
     - 1,316,324
     - ``21-release-2.0.rst``
   * - 22
     - 87e6cf1, then 9e94db2 from the ECO
     - release 2.1 from a clean checkout: synthesis to the ECO and the antenna stage, release 1.0
       rebuilt beside it, views, sign-off with the extra rules and the project's checks
     - +0.134
     - 0.0
     - +0.049
     - 0
     - 0
     - 1,381,197
     - ``22-release-2.1.rst``
   * - 23
     - 04817e7 (views at f0cc5f8)
     - release 2.2 from a clean checkout: synthesis to the ECO and the antenna stage, release 1.0
       rebuilt beside it, sign-off with the extra rules and the project's checks; the views again
       at f0cc5f8, and sign-off's record once more on the same layout
     - +0.164
     - 0.0
     - +0.050
     - 0
     - 0
     - 1,362,302
     - ``23-release-2.2.rst``
   * - 24
     - bc45f1c (the RTL of f5210d4)
     - the notch change after release 2.2 to global routing, to judge it before a layout run
     - -0.83
     - -343.44
     - +0.03
     - 0
     - -
     - -
     - ``24-notch-follow-grt.rst``
   * - 25
     - b3a702d, then b1b9fc5 from the ECO
     - release 2.3 from a clean checkout: synthesis to the ECO and the antenna stage, release 1.0
       rebuilt beside it, views, sign-off with the extra rules; the first pass failed the clock
       power goal (29.648 mW, goal 29.5), the second, from the ECO of b1b9fc5, passed (29.08 mW)
     - +0.116
     - 0.0
     - +0.039
     - 0
     - 0
     - 1,362,520
     - ``25-release-2.3.rst``
   * - 27
     - ebe3e89 to the final report, fb0cf15 from the ECO
     - release 2.4 from a clean clone: synthesis to the ECO with the clock leaf trim and the
       antenna stage, release 1.0 rebuilt beside it; sign-off stopped before drc and goals ended
     - +0.13
     - 0.00
     - +0.03
     - 0
     - 0
     - -
     - ``27-release-2.4.rst``
   * - 28
     - 09cda67 (the layout of run 27)
     - sign-off of run 27's layout to its verdict, with the views, the stricter antenna reading and
       the project's checks: ``SIGNOFF PASS``, clock network 24.052 mW (goal 29.5); then
       ``--release``: ``SIGNOFF PASS``, record 18 of 18
     - +0.127
     - 0.0
     - +0.035
     - 0
     - 0
     - 1,353,096
     - ``28-release-2.4-signoff.rst``
   * - 29
     - f163247
     - release 2.5 from a clean clone: synthesis to the ECO with the clock leaf trim and the
       antenna stage, release 1.0 rebuilt beside it; ``--release`` sign-off: FAIL on record only
     - +0.114
     - 0
     - +0.042
     - 0
     - 0
     - 1,197,268 at the floorplan
     - ``29-release-2.5.rst``
   * - 30
     - 46ecd4e (the layout of run 29)
     - sign-off of run 29's layout with ``--record`` and the kit's extra DRC rules, with the views,
       the stricter antenna reading and the project's checks: ``SIGNOFF PASS``, clock network
       23.582 mW (goal 29.5), floorplan 51.00%; then ``--release``: ``SIGNOFF PASS``, record 18 of 18
     - +0.114
     - 0.0
     - +0.042
     - 0
     - 0
     - 1,350,917
     - ``30-release-2.5-signoff.rst``
