# Stronsay-BFT

Stronsay-BFT is the beamformed self-trigger of an air-shower radio station chip. It takes eight
channels of 12-bit samples at 135 MHz (releases 2.0 to 2.5) or 120 MHz (release 1.3), removes the
strongest narrowband carrier from each channel with an adaptive notch, delays the filtered
samples by up to 1,024 samples in four RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs for the readout buffer,
and forms eight beams whose power is compared with a tracked noise level. A beam that crosses its
threshold writes a 64-bit trigger record into a four-entry FIFO. Configuration is over a 32-bit APB
port on its own clock. The block is one flat hard macro in IHP SG13G2 of 86,712 cells after
synthesis in release 2.5 by sign-off's count (run 30; 86,859 in release 2.4, 86,565 in release 2.3, 85,817 in release 2.2,
89,117 in release 2.1, 83,802 in release 2.0, 78,732 in release 1.3), and four SRAMs.

![unit map of the routed design](runs/layout.png)

The picture is the unit map of release 2.5's layout, the antenna stage's database of run 29 (drawn
by `flow/dump_cells.tcl` and `flow/layout_map.py` with `make flow-map FLOW_MAP_ODB=...`). The notches are red,
delay buffers orange, crosspoint blue, detectors green, trigger purple, register file pink and
SRAMs grey.

**Release 2.5, the notch check's mend of design review L27, is signed off: sign-off of run 29's
layout ended `SIGNOFF PASS stronsay_bft: 29 passed; not applicable: lock, rebuilt, levels, faults,
record` in run 30.**

Run 29 (`runs/29-release-2.5.rst`) built release 2.5's layout from synthesis with `make layouts
NUM_CORES=7` in a fresh clone of commit f163247, with release 1.0's layout beside it: no overflow at
global routing, 0 violations after detailed routing, the ECO with the clock leaf trim (1,623 leaves
at sg13g2_buf_4, 4 hold buffers), and the antenna stage (34 gates on 31 nets before it, none after
two rounds). The commits after f163247 change tests, vectors, the bench's run list in `design.json`
and documents only. Run 30 (`runs/30-release-2.5-signoff.rst`) ran `make signoff-run NUM_CORES=14`
on that layout in the same clone, pulled to commit 46ecd4e (the stage stamp built no stage again),
and sign-off passed every group with the kit's extra DRC rules (862 KLayout rules, no marker): setup
+0.114 ns, hold +0.042 ns, power 128.80 mW on the workload at 135 MHz (goal 137), clock network
23.582 mW (goal 29.5), mean `clk` insertion 1.601 ns (goal 2.0), IR drop 0.854 mV on VDD and 0.72 mV
on VSS, LVS of 386,473 instances, 97,389 nets and 397 ports. The project's checks ended `signoff: 10
passed, 0 failed, 0 listed misses`, `make check-floorplan` among them at 51.00% (bound 45 to 51%).
The clone had no lock folder beside it, so `lock` was not applicable there; `signoff run
signoff/stronsay_bft.toml --only lock` in the project's checkout passed (3 of 3 items). `signoff run
--release -j 8` on the same layout then ended `SIGNOFF PASS stronsay_bft: 30 passed; not applicable:
lock, rebuilt, levels, faults` (record 18 of 18; its DRC ran the kit's main rules only, as sign-off
does for a release of over 10,000 cells). The tables below and `doc/integration.rst` give this
layout's figures.

Release 2.4 (commit fb0cf15) was signed off by run 28, whose sign-off ended `SIGNOFF PASS
stronsay_bft: 29 passed; not applicable: lock, rebuilt, levels, faults, record`.

Run 27 (`runs/27-release-2.4.rst`) built release 2.4's layout from synthesis with `make layouts
NUM_CORES=7` and then `make antenna NUM_CORES=7` in a fresh clone, with release 1.0's layout
beside it; the base stages are those of commit ebe3e89 and the ECO and antenna stage those of
fb0cf15, whose stamp keeps the same base stages, so a clean build of fb0cf15 gives the same
layout. The ECO makes 1,615 clock leaves that drive only register clock pins sg13g2_buf_4
(`flow/clock_trim.tcl`; `doc/specification.rst`, Clocking and timing budget). Run 27's sign-off
was stopped before `drc` and `goals` had ended. Run 28 (`runs/28-release-2.4-signoff.rst`) ran
`make signoff-run NUM_CORES=14` on the same layout in the same clone, pulled to commit 09cda67
(documents only; the stage stamp built no stage again), and sign-off passed every group with the
kit's extra DRC rules (862 KLayout rules, no marker): setup +0.127 ns, hold +0.035 ns, power
128.97 mW on the workload at 135 MHz (goal 137), clock network 24.052 mW (goal 29.5; 29.564 mW
without the trim, in `make signoff` of commit ebe3e89), mean `clk` insertion 1.561 ns (goal 2.0),
IR drop 0.672 mV on VDD and 0.676 mV on VSS, LVS of 385,738 instances, 97,245 nets and 397 ports.
The clone had no lock folder beside it, so `lock` was not applicable there; `signoff run
signoff/stronsay_bft.toml --only lock` in the project's checkout passed. The project's checks ended
`signoff: 9 passed, 0 failed, 1 listed misses`; the miss is `check-floorplan` at 51.13% against
its bound of 51% (below, Closed and open). `make power-parts` gives 17.056 mW in the clock leaf
buffers (on a sign-off of the same base layout without the trim, run 26, whose record was not
kept: 134.600 mW in total and 22.564 mW in the leaves). `signoff run --release -j 10` on the same
layout then ended `SIGNOFF PASS stronsay_bft: 30 passed; not applicable: lock, rebuilt, levels,
faults` (record 18 of 18; its DRC ran the kit's main rules only, as sign-off does for a release of
over 10,000 cells).

Release 2.3: run 25 (`runs/25-release-2.3.rst`) built release 2.3's layout from synthesis in a
fresh clone of commit b3a702d; after its first sign-off failed the clock power goal (29.648 mW),
commit b1b9fc5 made the ECO swap the leaf balance's one-load clock pads to sg13g2_buf_2, and the
ECO and antenna stage were built again on the same base layout. Sign-off ended `SIGNOFF PASS
stronsay_bft: 29 passed; not applicable: lock, rebuilt, levels, faults, record`: setup +0.116 ns,
hold +0.039 ns, power 133.9 mW (clock network 29.08 mW), mean `clk` insertion 1.570 ns, LVS of
382,127 instances, 96,674 nets and 397 ports, 50.93% at the floorplan; the project's checks ended
`signoff: 10 passed, 0 failed, 0 listed misses`.

Release 2.2: Run 23 (`runs/23-release-2.2.rst`) built the layout from synthesis with `make signoff NUM_CORES=7`
in a fresh clone of commit 04817e7 with an empty build folder, and release 1.0's layout from commit
a5792c8's own sources beside it, without a stop. Sign-off ended `SIGNOFF PASS stronsay_bft: 30
passed; not applicable: rebuilt, levels, faults, record` with the kit's extra DRC rules (862 KLayout
rules, no marker), the locked bench at 7.407 ns, and `[frozen]` keeping the ports, pins, pin order
and outline of release 1.0 (0 changes in each). Setup held +0.164 ns and hold +0.050 ns, and every
goal held: power 133.8 mW on the workload at 135 MHz (goal 137), 28.8 mW of it in the clock network
(goal 29.5), mean `clk` insertion 1.549 ns (goal 2.0). `make check-floorplan` read 50.73% against
its bound of 51%. Of the project's own checks (`signoff: 9 passed, 1 failed, 0 listed misses`), the
views failed: `flow/views_sdc.tcl` stopped on the reset pins' new input delay, which has no
reference register. Commit f0cc5f8 lets the script accept such a delay only on a port that a
`set_max_delay` from the port bounds, and `make views` on the same layout then passed its checks.
The views of release 2.2 therefore come from that later script. The clone of run 23 was lost, with its
`runs/signoff.csv`; a second sign-off run with `--record` on the same layout gave
the same verdict and figures, and `signoff run signoff/stronsay_bft.toml --release -j 8` on the same
layout then ended `SIGNOFF PASS stronsay_bft: 31 passed; not applicable: rebuilt, levels, faults`
(record 18 of 18). Commit f0cc5f8 mends the views script.

## Release 2.5: what changed and why

Release 2.5 mends a fault of release 2.4's notch check (design review L27) at the same speed grade,
pins and outline, and brings the floorplan's utilization back within its bound.

- Release 2.4's check held a channel that it had restarted until one of its judged windows
  summed to 0 or less. Noise alone well above 128 counts sums above 0 in every window, so such a
  channel was restarted once and then held, and when 1200 counts then appeared beside 600 counts
  at the null that the noise had left, the hold kept the null on the 600 counts: with noise of
  300 counts rms first, every channel of every draw stayed there, and the 1200 counts passed at
  +0.5 dB. The check now keeps no state of a channel beside its tick count: the count stops at 31
  instead of 23, and a channel is judged only at 31, after fifteen ticks of acquisition and
  sixteen of tracking. A restart sets the count to 0, so a null that a restart leaves between two
  close carriers has sixteen ticks of tracking to reach one of them before it is judged again
  (the hold's purpose in release 2.4), and every channel at 31 is judged alike, whatever
  restarted it before.
- The check's sum is 20 bits and stops at `-2^19`, from where the window's later steps cannot
  bring it above 0, so every decision is that of release 2.4's 24-bit sum; the step register
  holds `|Y|` in place of `Y (Y + 1)`. With the hold's eight flip-flops gone, the floorplan holds
  1,197,268 um2 of cells, 51.00% (bound 45 to 51%; release 2.4: 51.13%). The count's stop is
  written as `tick_count >= 31`: of the equivalent forms synthesized, this one gave the smallest
  notch (synthesis moved the notch by up to about 1,300 um2 with the form, eight times over).
- Tests. `make notch-noise` (`tests/notch/noise_first.py`, in `make ci`) runs noise of 300 or
  100 counts rms alone, then 1200 counts beside 600 at the null that the noise left, at k = 4,
  MU 5 and 120 MHz, and fails when a `COEF` ends more than 14 LSB from the 1200 counts' or leaves
  them less than 6 dB down with the coefficient frozen: on release 2.4's model 28 of 32 channels
  failed (the 1200 counts at +0.5 dB), on release 2.5's none. `make notch-check-trace` now runs
  noise alone, restarted whenever a count is back at 31, and then 1200 counts beside 600 at each
  null, which restarts every tracking channel; its generator stops on release 2.4's model, and the
  RTL equals the model at every one of 63,800 samples. The bench's follow case runs alone as
  `test=notch_follow` (release 2.4's RTL differs from sample 6,148 on), and the delay steps follow
  the last reset of `test=resets`.

## Release 2.4: what changed and why

Release 2.4 mends a fault of release 2.3's notch check (design review L25) at the same speed grade,
pins and outline, and is laid out again from synthesis (run 27).

- With two carriers close in level and the null on the stronger, release 2.3's check restarted
  the channel: its output holds the weaker carrier through a gain near 1, and the mean magnitudes
  that the check compared lay near its threshold. With 1000 counts at 50 MHz and 800 at 20 MHz of
  135 MHz it restarted every channel four times in 100,000 samples at k = 4 and 3, and
  acquisition, whose one equilibrium lies between two such carriers, took the null off both each
  time. The check now compares the power of the output with the power of the input less the
  output, `x - y`, which holds the carrier at the null at unit gain. Per sample of its window it
  adds `8 Y (Y + 1) - m_k (X - Y)^2`, from `X` and `Y`, `x[n-2]` and `sat_12(y[n-2])` in units of
  128 counts rounded down, with `m_k` = 32, 20, 18 and 20 at k = 1 to 4, through a step register
  into a 24-bit sum that cannot overflow, and restarts where the sum of the window's first 254
  steps is above 0. A narrow notch is then restarted only where the carrier passed is more than
  3.5 dB (k = 3) or 4.0 dB (k = 4) above the one at its null. Power, unlike a mean magnitude, does
  not depend on the carriers' phases, and outputs below 128 counts add nothing.
- A restart holds the channel: the check restarts it again only after one of its judged windows
  has summed to 0 or less, or after a `COEF` write. So where acquisition lands the null between
  two carriers and tracking has not reached one by the next judged window, the null is not moved
  off again and again.
- Tests. `make notch-strongest` gains the filed pair at 800 and 900 counts, k = 4 and 3 (842
  faults with release 2.3's model, none now). `make notch-close` runs drawn pairs of 1000 and 800
  and of 1000 and 900 counts through `make notch-strongest`'s and `make notch-follow`'s rules
  against tracking alone on the same inputs. The bench's case at the end of `test=gaps` runs the
  filed pair at k = 4 and MU 7; release 2.3's RTL fails it and the generator stops on release
  2.3's model. `make notch-check-trace` now also runs noise alone, which the check restarts once
  and then holds, until `COEF` writes free channels 0 to 3.

## Release 2.3: what changed and why

Release 2.3 mends three faults of release 2.2's notch adaptation at the same speed grade, pins and
outline, and is laid out again from synthesis (run 25).

- The null did not follow a change of the strongest carrier (design review L20): tracking holds
  whichever carrier the null has reached, so when a carrier twice as strong appeared after the
  null had settled on another, or the carrier at the null fell 12 dB, the new strongest carrier
  left at +0.5 dB. A check shared by the eight channels now looks at one tracking channel at a
  time over a window of 256 samples, sums `8 |y[n-2]| - m_k |x[n-2]|` in units of 128 counts
  (`m_k` = 9, 7, 6 and 6 at k = 1 to 4) and starts acquisition again where the sum of the
  window's first 255 samples is above 0, which it is when the notch passes a carrier stronger than
  the one at its null (`doc/specification.rst`, Coefficient adaptation). The tick count is 5 bits
  and stops at 23, eight ticks into tracking, before a channel is checked.
- The check must leave a null on the strongest carrier alone (L23). Magnitudes depend little on
  the carriers' relative phase; signs' products do not cancel for phase-locked pairs, such as
  `f1 + 3 f2 = fs`, and an earlier form of the check on the acquisition rule's sign votes
  restarted nulls on the stronger carrier of such pairs (commit f5210d4; b3a702d replaced it).
- Two requantizations truncated (L22). The accumulator holds the coefficient plus one half, so
  `a = acc >>> 8` rounds it half up, and the regressor's products are `v - rnd(v, k)`.
- The specification's two-carrier figures are bounds (L21, L24): for pairs 6 dB apart whose
  frequencies are not phase-locked, after 40,000 samples at MU 5 the coefficient lies within 80,
  48, 24 and 14 LSB of the stronger carrier's at k = 1 to 4, and frozen there it leaves the
  stronger carrier at least 6 dB down; for phase-locked pairs no useful bound holds, and the
  specification gives what `tests/notch/sweep.py --locked` measured.
- Tests. `make notch-follow` runs the two follow cases through the model's eight notches at every
  k and both rates (42 of 128 nulls stayed nearer the weaker carrier with release 2.2's model).
  `make notch-strongest` runs the locked pair at k = 4 and MU 5 over 150,000 samples with every
  `COEF` read within 14 LSB of -248.3, and 256 drawn pairs, half of them phase-locked, with no
  restart of a null on the stronger carrier (153 reads outside and 17 such restarts with the sign
  vote check). `make notch-check-trace` compares the RTL's check (its sum, restarts and the eight
  tick counts) with the model's at every sample of 22,800, in Icarus. The bench's follow case at
  the end of `test=delays` and its locked-pair case at the end of `test=fifo` (both at MU 7, to
  fit the bench's 16,384 delayed outputs a run) fail on release 2.2's and on the sign vote
  check's RTL and model respectively. `test=notch_lms` also tracks at k = 3, 2 and 1, and
  `test=notch_carrier` drives `acc` to its bottom.

## Release 2.2: what changed and why

Release 2.2 mends a fault of release 2.1's notch adaptation and brings the floorplan back within
its utilization budget, at the same speed grade, pins and outline, and is laid out again from
synthesis.

- A weaker carrier near the null's starting point held the notch. Release 2.1's rule, the sign of
  the notch state `y[n-2]` against the regressor `g`, has an equilibrium at every carrier, since
  `g` follows the carrier at the null; so with 1200 counts 12 MHz or more from `fs/4` and 600
  counts within 1 MHz of it at k = 4, the coefficient stayed near the weaker carrier from `a = 0`
  and the stronger one left at +0.5 dB. After reset and after every `COEF` write each channel now
  first acquires on the sign of the numerator output `w[n-1]` against `x[n-2]` (release 2.0's
  rule, whose one equilibrium lies nearest the strongest carrier), for fifteen ticks of a phase
  that the eight channels share (14 to 15 times `2^(15 - MU)` unfrozen samples), and then tracks on
  2.1's rule (`doc/specification.rst`, Coefficient adaptation; design review L19). The bench's new
  case at the end of `test=notch_carrier`, the input above on all eight channels, measures the
  stronger carrier's own rejection at 22.5 dB or more (limit 18 dB); on release 2.1's RTL and model
  it measures -0.5 dB and fails. `make notch-sweep` runs random pairs 6 dB apart through the
  model's notch at every k from three starting points and fails when a null settles nearer the
  weaker carrier; with the acquisition switched off in a copy of the model it fails.
- The floorplan is back within the budget of 45 to 51% (S4): 50.73% at the floorplan of run 23,
  against 52.04% in release 2.1. The regressor is 12 bits, `sat_12(x[n-2] - r (sat_12(y[n-2]) -
  g[n-3]))` with one shifter, and the coefficient is the accumulator's integer part (`acc >>> 8`),
  which removes the coefficient register and its rounding adder (L17). A 10-bit regressor also
  fitted (50.96%) but its saturation moved the null 3 LSB off a 1200-count carrier at 6 MHz.
- The reset pins have an input delay of 0 on `apb_clk` in `constraints/flow.sdc` and
  `constraints/shift.sdc`, so the data inputs of the two level synchronizers have a launch clock
  under the 4 ns bound from the pins (10 ns in shift), and `check-place` passes (L18).
- Every measurement command of the bench's notch runs now goes ahead of its window, and the
  vector generator stops if one does not, so each figure sums its whole window.

## Release 2.1: what changed and why

Release 2.1 was signed off by run 22 at commit 6523a21. Run 22 (`runs/22-release-2.1.rst`) built
the layout from synthesis with `make signoff NUM_CORES=7` in a clean clone with an empty build
folder, and release 1.0's layout from commit a5792c8's own sources beside it. Its ECO stopped on a fault of the flow, and a second fault showed when it was
restarted; both were mended (commits 6ab9e1d and 9e94db2), and the run went on from the ECO in the
same folder. The clock tree stage, built again at a later commit, came out byte for byte the same.
Sign-off ended `SIGNOFF PASS stronsay_bft: 30 passed; not applicable: rebuilt, levels, faults,
record`, with the kit's extra DRC rules (862 KLayout rules, no marker), the locked bench at 7.407
ns, `equiv` and `rtl` proved, LVS clean, and `[frozen]` keeping the ports, pins, pin order and
outline of release 1.0 (0 changes in each). Setup held +0.134 ns and hold +0.049 ns, and every goal
held: power 135.1 mW on the workload at 135 MHz (goal 137), 29.1 mW of it in the clock network (goal
29.5), mean `clk` insertion 1.556 ns (goal 2.0). The project's own checks ended `signoff: 9 passed,
0 failed, 1 listed misses`: `make antenna-strict` found no marker, the views and the bench at 8.333
ns passed, and `make check-floorplan` read 52.04% against its 51%, the target that release 2.1
missed (see below). `signoff run signoff/stronsay_bft.toml --release -j 8` on the same layout then
ended `SIGNOFF PASS stronsay_bft: 31 passed; not applicable: rebuilt, levels, faults` (record 18 of
18). Until release 2.2, the commits after 6523a21 changed documents and run records only.

Release 2.1 mends two faults in release 2.0's RTL at the same speed grade, pins and outline, and
is laid out again from synthesis.

- The notch did not settle on the strongest carrier when a weaker one was present. The
  sign-sign LMS took the sign of the numerator output `w`, the output of the zeros alone, which
  passes a carrier elsewhere in the band with a gain of several times unity, so with two
  carriers the minimum of its power lay between them. With two carriers 18 dB apart at opposite
  ends of the band at k = 4, release 2.0 settled 3 to 26 LSB off the strong one, and the bench
  measured 0.8 dB of rejection on the worst channel. The step now takes the sign of the notch
  state `y[n-2]` against a regressor `g`, the input through the poles alone
  (`g[n] = sat_16(x[n-1] - r y[n-1] + r g[n-2])`), which is in phase with `y` at the null for
  every pole radius and follows the carrier at the null (`doc/specification.rst`, Coefficient
  adaptation). The same case now settles within 0.8 LSB and measures 17.3 dB or more, against a
  ceiling of about 17.6 dB that the weak carrier sets (design review L15). The recursion through
  `y` is unchanged, and every other function keeps its cycle.
- A fall of `rst_n` near an `apb_clk` edge could end a read with `apb_pready`, no `apb_pslverr`
  and the previous read's data. `clk_ready_apb` came from a reset synchronizer that `rst_n`
  clears at once, and reached the D inputs of `apb_pready` and `apb_pslverr` through different
  logic; the synchronized APB reset was the enable term of the holding registers' clock gate in
  the same way. Both resets now reach the access control as levels through two-stage
  synchronizers that no reset clears (`u_clk_ready_apb`, `u_apb_running`), and so does the
  acknowledge. The holding registers load while `request_seen` is low, a copy of the request
  without reset that falls only at `apb_clk` edges, so no load follows a request cleared by the
  APB reset within one `apb_clk` period. An access failed by a `clk` reset now completes in the
  third `apb_clk` cycle after the fall of `rst_n` (`doc/interface.rst`, APB transfers; design
  review L16).
- Tests: the two-carrier phase at the end of `test=notch_lms` (the bench takes at most 12 runs),
  and `make apb-reset-skew`, which delays one D input or the read-data gate's enable of a
  synthesized netlist by 0.5 ns and sweeps the fall of `rst_n` around every `apb_clk` edge of a
  read; 42 of its 240 cases fail on release 2.0's RTL and all pass on 2.1's.
- The regressor costs area. The notch synthesizes to 47,948 um2 in the flow (40,556 in release
  2.0), 59,000 um2 more over eight channels against the 28,000 um2 that release 2.0 had left, and
  the floorplan's utilization is 52.04% against the budget of 45 to 51% (design review S4). An
  8-bit regressor on inputs shifted by 3 still synthesized to 45,622 um2 a notch (about 51.5%).
  The outline is kept for the station chip, so release 2.1 missed this target, and
  `make check-floorplan` was a listed miss (L17); release 2.2 meets it.
- Two faults of the flow showed in run 22 and are mended: the ECO's clock split reused the names
  of the clock tree stage's split buffers (commit 6ab9e1d), and the stage stamp dated every kept
  stage from the same tick, so that ORFS would have built the layout again from the floorplan
  (commit 9e94db2, `make stamp-dates` now dates stage by stage).
- The documents correct twelve statements that were false for release 2.0 or left a rule to the
  reader, among them the five `clk` edges of an access, the settings that each pipeline stage
  reads, and the figures of the null at 135 MHz.

## Release 2.0: what changed and why

Release 2.0, the 135 MHz speed grade (`clk` at 7.407 ns), was signed off by run 21 at commit
fce8423. `make signoff` from a clean checkout of that commit with an empty build folder built the
2.0 layout from synthesis, with release 1.0's layout from commit a5792c8's own sources beside it,
and ended `SIGNOFF PASS stronsay_bft: 30 passed; not applicable: rebuilt, levels, faults, record`
with the kit's extra DRC rules (862 KLayout rules, no marker), the locked bench at 7.407 ns, and
`[frozen]` keeping the ports, pins, pin order and outline of release 1.0 (0 changes in each). The
project's own checks ended `signoff: 9 passed, 0 failed`, `make antenna-strict` among them with no
marker and no net named, and the bench at 8.333 ns. Setup +0.149 ns, hold +0.038 ns, power
129.7 mW on the workload at 135 MHz, 28.4 mW of it in the clock network, mean `clk` insertion
1.564 ns, SRAM clocks 0.546 to 0.632 ns ahead of their capture flip-flops at the slow corner.
`signoff run signoff/stronsay_bft.toml --release -j 8` on the same layout ended `SIGNOFF PASS
stronsay_bft: 31 passed; not applicable: rebuilt, levels, faults` (record 18 of 18). The run took 4 h 46 min on fifteen cores (`runs/21-release-2.0.rst`).

Release 2.0 is a faster speed grade for stations whose sampling clock runs at 135 MHz. It has the
same function cycle for cycle, the same pins and the same outline as release 1.3, so the station
chip takes it without a change of its floorplan; only `clk` changes, to 7.407 ns
(`doc/integration.rst`).

- The period is one variable of the SDC (`clk_period`, 7.407 ns), which sign-off's modes set, and
  `design.json` gives 7.407 ns, so the bench, gate simulation, mutants and the workload's power run
  at 135 MHz. Both crossing bounds follow the period; the reset bound keeps 4 ns, with its reason
  (S2). Goals in `signoff/stronsay_bft.toml` bound the period (7.407 ns), power (137 mW), the
  clock network's power (29.5 mW) and the mean `clk` insertion at the slow corner (2.0 ns).
- The APB acknowledge has one more `clk` register (`response_pending`), so `apb_pready` stays in
  cycle 7 at both periods and a write still takes effect on the same `clk` edge
  (`doc/interface.rst`: the acknowledge 44.4 to 51.9 ns after the request at 135 MHz, 50.0 to
  58.3 ns at 120 MHz). Release 1.3's RTL failed all twelve runs of the locked bench at 7.407 ns on
  that alone (S1). The bench passes at 7.407 ns in sign-off and at 8.333 ns as `make bench-120`.
- Study (run 19, `runs/19-135-study.rst`): sign-off timed release 1.3's layout at 7.407 ns and
  found 95 failing endpoints, worst -0.299 ns, total -6.51 ns. By class: detectors 71 (the
  rounding increment and the tracker sum had become ripple chains after the shifter), clock-gate
  enables 8, trigger 7, `trg_ready` 4, register-file read 3, crosspoint 2, none in the notch or at
  the SRAMs. The SRAM read held +0.469 ns or more at leads of 0.539 ns or more.
- The detector writes its tracker sum in carry-save form with a Kogge-Stone tree and its rounding
  as a prefix AND tree, both held by `keep` (L13). `make detector-equiv` proves it equal to
  release 1.3's detector over all inputs and states; the bench, coverage and mutants pass.
  Synthesized area 1,685,737 um2 (release 1.2 1,651,264), 49.8% at the floorplan (S4).
- The specification derives a floor of 0.3 ns on the SRAM clock's lead at the slow corner; the
  clock tree stage stops below it and `make clock-report` fails below it (S3).
- The flow's repair after global routing is left out (it did not end in two attempts of run 20,
  and its estimate read setup 0.86 ns worse than extraction); the ECO repairs the extracted
  layout, holding the nets that are over the fanout limit only through antenna diodes (L14).
- The stricter antenna class of release 1.3 is found and mended by the flow itself
  (`flow/antenna_find.py`, `flow/antenna_mend.py`, stage `antenna` after the ECO), without naming
  a net. OpenROAD's antenna check leaves out a macro pin's own Metal2
  (`ANTENNAPARTIALMETALAREA`), so it read release 1.2's net into `A_ADDR[5]` at 160 where the
  strict deck reads 230.7; the finder reads 229.6 and flags gates from 170. Release 1.3's metal
  ECO, which named its net, is gone.

Run 21 (`runs/21-release-2.0.rst`) is the release run. The layout's DEFs of the base, ECO and
antenna stages came out byte for byte as those of run 20's development build (its ECO and
antenna stage run with the scripts of commit 9c0aa51), whose own sign-off (without `--record`) had passed every group but `record`. The ECO held
11 nets with diodes, added or resized 25 cells and routed 54 nets again. The antenna stage flagged
46 gates on 44 of 92,766 signal nets (9 of them over the deck's 200, all SRAM address inputs,
up to 259.4) and left none after 50 diodes in two rounds, with the router's checker clean; the strict
KLayout reading then found no marker. The views were written from the antenna stage and passed
their checks (`views-sdc-check`: 122,433 slacks within 0.010 ns of the project's SDC, largest
difference 0.0021 ns).

One fault of the flow showed in run 21: the views check's stamp sync dated two base results a
4 ms kernel tick apart in the wrong order, and ORFS routed the base layout again beside sign-off
(it came out byte for byte the same, and the views were written from the antenna stage as
planned). Commit f11b72f, after the release commit, gives kept results explicit dates in their
old order within each stage and adds `make stamp-dates` to `make ci`; it changes nothing that
`make signoff` builds from an empty folder. Run 22 found that it still dated each stage from the
same start, which commit 9e94db2 mends.

## Release 1.3 and earlier

**Release 1.3, signed off by run 18 at commit 07f393e.** Release 1.3 is a metal-only change of
release 1.2's layout for full physical verification. No run before it had checked the kit's extra
DRC rules (minimum metal areas, via end caps and arrays, contact arrays, latch-up distances, slits):
the configuration left them out, and `--release` leaves them out above 10,000 cells. Run 17 ran them
on release 1.2's layout and found no marker in any part (`runs/17-metal-eco.rst`), and they are now
part of every sign-off run (`decks.extra_rules = true`). A stricter reading of the kit's antenna
deck, which credits a diffusion only from the metal step that joins it (`make antenna-strict`),
failed release 1.2 on one net: the gates behind `A_ADDR[5]` of `u_dbuf_0`'s SRAM saw 30.6 um2 of
Metal3 before the Metal4 that joins their driver, a cumulative ratio of 230.7 against 200.
Sign-off's antenna check does not see a gate whose driver only a higher metal joins (`signoff help
closing`, ihp-sg13g2), so `make signoff` now runs the stricter reading beside sign-off as a check of
its own, and fails on any marker.

The metal ECO (`flow/metal_eco.py`, stage `metal`, both at commit 07f393e) moves that net's 143.5 um
Metal3 run to a free Metal5 track 0.84 um above it, with short stubs at the pin, so that the gates
see their Metal2 and the stubs before the Metal5 step joins the driver. The router's checker around
the new wire (`flow/metal_eco_check.tcl`) finds no marker, and the stricter reading finds none on
the new GDS. Nothing else in the layout changed: sign-off's `[frozen]` keeps the base layers,
netlist, logic, clock tree, placement, ports, pins, pin order and outline of release 1.2. The
abstract gains the cut areas of each pin's wiring (`ANTENNAPARTIALCUTAREA`); the timing models, SDCs
and netlist are the same files as release 1.2's (`doc/integration.rst`, Hand-off views and Antennas;
`doc/design_review.rst`, L11 and L12).

`make signoff` from a clean checkout of commit 07f393e with an empty build folder (run 18,
`runs/18-release-1.3.rst`) built release 1.2's layout from commit c3fb2d6's own sources, found both
of its DEFs equal to run 16's digests (`runs/16-release-1.2.sha256`), applied the metal ECO and
ended `SIGNOFF PASS stronsay_bft: 30 passed; not applicable: rebuilt, levels, faults, record`, with
the extra rules run (862 KLayout rules, no marker), `[frozen]` keeping all nine kinds against
release 1.2 (`nets_rerouted` 1, no cell added, removed, resized or moved), and `equiv` and `rtl`
proved. The project's own checks ended `signoff: 8 passed, 0 failed`, `make antenna-strict` among
them with no marker. `signoff run signoff/stronsay_bft.toml --release -j 8` on the same layout ended
`SIGNOFF PASS stronsay_bft: 31 passed; not applicable: rebuilt, levels, faults` (record 18 of 18).
Sign-off's recorded figures (`runs/signoff.csv`) came out byte for byte as those of run 15, so setup
(+0.627 ns), hold (+0.051 ns) and power (115.9 mW, 25.0 mW in the clock network) are release 1.2's.
Nothing is open, so `tb/pending` and `signoff/pending` do not exist.

Release 1.2 (commit c3fb2d6, runs 15 and 16) had the RTL of release 1.1 and a new clock tree, and
was placed and routed again from its synthesis. Release 1.1 drew 134.2 mW on the sustained
workload, 43.3 mW of it in the clock network, and missed both clocking targets of the
specification, a mean `clk` insertion of at most 2.0 ns at the slow corner (it had 2.55 ns) and
SRAM clocks at most 1.0 ns ahead of their capture flip-flops (1.26 to 1.28 ns). The study of run 14
found 35 mW in 2,263 sg13g2_buf_16 leaves, and a register-file read gate of 304 registers across
the die that arrived last while 435 pad buffers brought every other group up to it. In 1.2 the
trunk and H-tree are inverters, clock gates whose registers spread beyond 64 or 300 um are copied
by position after global placement (188 copies), each group of 8 gates takes its tap through one
buffer, and the leaves are sg13g2_buf_8 (`doc/specification.rst`, Clocking and timing budget;
`doc/design_review.rst`, L9). The scan enable is timed in shift mode as an input against both
shift clocks, with the budget of `scan_in` (0 to 10 ns from each clock's mean arrival). It has a
tree of its own from `flow/reset_tree.tcl` (1,215 buffers, fanout 8), and the hand-off views have
shift-mode timing models (L8). The timing models are written without the constraints' driving
cells, and the abstract has antenna values on its 387 connected signal pins (L10).

| Power on `test=workload`, typical corner (mW) | Release 1.1 (run 13, 120 MHz) | Releases 1.2 and 1.3 (runs 15 and 18, 120 MHz) | Release 2.0 (run 21, 135 MHz) | Release 2.1 (run 22, 135 MHz) | Release 2.2 (run 23, 135 MHz) | Release 2.4 (run 28, 135 MHz) | Release 2.5 (run 30, 135 MHz) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| total | 134.2 | 115.9 | 129.7 | 135.1 | 133.8 | 129.0 | 128.8 |
| clock network | 43.3 | 25.0 | 28.4 | 29.1 | 28.8 | 24.1 | 23.6 |
| sequential (flip-flops, clock pins included) | 38.3 | 38.3 | 42.6 | 44.8 | 44.0 | 44.4 | 44.3 |
| SRAMs | 34.8 | 34.8 | 38.7 | 38.7 | 38.7 | 38.7 | 38.7 |
| combinational | 17.7 | 17.7 | 19.9 | 22.5 | 22.3 | 21.8 | 22.2 |
| of it hold buffers | 0.19 (313 cells) | 0.07 (80 cells) | 0.08 (80 cells) | 0.07 (70 cells) | 0.08 (73 cells) | 0.06 (63 cells) | 0.08 (71 cells) |
| clock leaf buffers (`make power-parts`) | 34.7 (2,263 buf_16) | 19.1 (2,256 buf_8) | 21.6 (2,305 buf_8) | 21.7 (2,286 buf_8) | 21.9 (2,293 buf_8) | 17.1 (1,615 buf_4, 748 buf_8) | 16.7 (1,623 buf_4, 706 buf_8) |
| clock pad buffers | 3.0 (275) | 0.8 (153) | 1.1 (184) | 1.4 (231) | 1.1 (173) | 0.95 (244) | 0.92 (236) |
| clock tap buffers | 2.3 (111) | 2.3 (81) | 2.6 (81) | 2.7 (84) | 2.7 (83) | 2.7 (86) | 2.6 (82) |
| clock trunk and H-tree | 0.8 (18 buf_16) | 1.0 (34 inv_16) | 1.1 (34 inv_16) | 1.1 (34 inv_16) | 1.1 (34 inv_16) | 1.1 (34 inv_16) | 1.1 (34 inv_16) |
| clock gates | 0.7 (154) | 1.4 (342) | 1.5 (347) | 1.6 (346) | 1.6 (349) | 1.6 (365) | 1.6 (356) |

| `clk`, slow corner unless stated | Release 1.1 (run 13) | Releases 1.2 and 1.3 (runs 15 and 18) | Release 2.0 (run 21) | Release 2.1 (run 22) | Release 2.2 (run 23) | Release 2.4 (run 28) | Release 2.5 (run 30) | Target |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| mean insertion delay (sign-off, between early and late arrival) | 2.548 ns | 1.534 ns | 1.564 ns | 1.556 ns | 1.549 ns | 1.561 ns | 1.601 ns | at most 2.0 ns |
| SRAM `A_CLK` ahead of its capture flip-flops (`make clock-report`) | 1.262 to 1.283 ns | 0.539 to 0.615 ns | 0.546 to 0.632 ns | 0.581 to 0.590 ns | 0.593 to 0.624 ns | 0.576 to 0.636 ns | 0.576 to 0.627 ns | 0 to 1.0 ns (2.0: 0.3 to 1.0 ns) |
| skew over every register (sign-off's `clock_skew_ns`) | 0.239 ns | 0.219 ns | 0.201 ns | 0.251 ns | 0.225 ns | 0.189 ns | 0.172 ns | at most 0.3 ns |
| clock pin slew, typical corner (sign-off) | 76.9 ps | 70.5 ps | 69.8 ps | 63.9 ps | 69.1 ps | 110.7 ps | 113.8 ps | at most 150 ps |
| port registers from the mean arrival (sign-off's `port_skew_ns`) | 0.071 ns | 0.118 ns | 0.109 ns | 0.153 ns | 0.123 ns | 0.110 ns | 0.099 ns | at most 0.5 ns |

Releases 1.0 (commit a5792c8, run 11), 1.1 (commit 221029a, run 13) and 1.2 (commit c3fb2d6,
runs 15 and 16) stay buildable from their commits. The outline was fixed at RTL freeze (commit
e3ca939): die 2,156.64 x 1,447.74 um
(3,122,254 um2), core 2,136.48 x 1,425.06 um (3,044,612 um2). The register read path, the `NOISE`
write and the APB access phase were changed after the freeze, for the setup misses of run 06
(`doc/design_review.rst`, L4), and the holding registers' enable for release 1.1 (L7).

## Targets and measured results

Release 2.5's figures are from run 30 (sign-off of run 29's layout, built from synthesis in a clean
clone), release 2.4's from run 28 (sign-off of run 27's layout, likewise). Release 2.3's figures
are in its run record (`runs/25-release-2.3.rst`). Limits are those of releases 2.0 to 2.5. The
columns of release 2.2 (run 23), release 2.1 (run 22) and release 2.0 (run 21) are in this file as
of commits 699f737, 09cda67 and f0cc5f8.

| Target | Limit | Release 2.5 (run 30) | Release 2.4 (run 28) | Source |
| --- | --- | --- | --- | --- |
| Compute clock, setup at the slow corner | 7.407 ns, slack at least 0 | +0.114 ns (`u_notch_1/y1[2]` to `y1[7]`) | +0.127 ns (`beam[4].u_detector/noise_load` to `threshold[23]`) | sign-off |
| Hold, every mode and corner | slack at least 0 | +0.042 ns worst (fast, `apb_pwdata[14]` to `u_apb.hold_wdata[14]`) | +0.035 ns worst (fast) | sign-off |
| Recovery and removal, both modes | slack at least 0 | +3.30 ns recovery (slow), +0.31 ns removal (fast) | +3.36 ns recovery (slow), +0.27 ns removal (fast) | sign-off |
| Timing exceptions | a reason for each | 15, covering 39,812 endpoints | 15, covering 39,920 endpoints | sign-off `exceptions` |
| APB clock | 50 MHz | met in both modes | met in both modes | sign-off |
| Scan shift | 25 MHz | met, with `scan_en` timed (setup +25.249 ns slow, hold +0.6734 ns fast, 8,696 endpoints); eight chains shift 1,244 cycles at 40 ns in simulation | met, with `scan_en` timed (setup +24.738 ns slow, hold +0.7225 ns fast, 8,720 endpoints); eight chains shift 1,246 cycles at 40 ns in simulation | sign-off, `make views-sdc-check`, `make scan-check` |
| Port budgets (3.3, 3.8, 4.6, 10 ns) | as stated, in ns at both grades | held by sign-off's sdc and slack checks; port registers within 0.099 ns of the mean clock arrival (`port_skew_ns`; 0.079 ns in functional mode) | held by sign-off's sdc and slack checks; port registers within 0.110 ns of the mean clock arrival (`port_skew_ns`; 0.095 ns in functional mode) | sign-off |
| Slew, capacitance, fanout | kit limits, fanout 8 | met | met | sign-off |
| Power on `test=workload`, typical corner | at most 137 mW, clock network at most 29.5 mW | 128.8 mW, clock network 23.6 mW, at 135 MHz | 129.0 mW, clock network 24.1 mW, at 135 MHz | sign-off goals |
| Mean `clk` insertion, slow corner (specification) | at most 2.0 ns | 1.601 ns | 1.561 ns | sign-off goal, `make clock-report` |
| SRAM clock ahead of its capture flip-flops | at least 0.3 ns (2.0, S3) and at most 1.0 ns at the slow corner, never behind | 0.576 to 0.627 ns (slow), 0.245 to 0.259 ns (fast) | 0.576 to 0.636 ns (slow), 0.241 to 0.256 ns (fast) | `make clock-report` |
| Skew over every register | at most 0.3 ns | 0.172 ns | 0.189 ns | sign-off `clock_skew_ns` |
| Throughput | every beam on every sample | 100% of workload samples bit-exact | 100% of workload samples bit-exact | bench `test=workload` |
| Trigger latency at zero tap delay | at most 14 cycles | 11 cycles | 11 cycles | bench `test=workload` |
| APB latency | `apb_pready` in cycle 7 at 7.407 and 8.333 ns | cycle 7 at both; the locked bench passes at both periods | cycle 7 at both; the locked bench passes at both periods | sign-off `bench`, `make bench-120` |
| Outline and utilization | about 1.5:1; 45 to 51% at the floorplan | aspect 1.499, 51.00% | aspect 1.499, 51.13%: missed (S4), a listed miss (see Closed and open) | `make check-floorplan` |
| Die area | at most 3,122,300 um2 | 3,122,254 um2 | 3,122,254 um2 | sign-off goal |
| Ports, pins, pin order, outline | those of the released layouts | `[frozen]` against release 1.0: 0 changes in each | `[frozen]` against release 1.0: 0 changes in each | sign-off `frozen` |
| Signal layers | Metal1 to Metal5 | pass | pass | sign-off routing check |
| Static IR drop | at most 3% per rail | VDD 0.854 mV (0.071%), VSS 0.72 mV (0.060%) | VDD 0.672 mV (0.056%), VSS 0.676 mV (0.056%) | sign-off |
| DRC | no marker | none, with the kit's main and extra rules (862 KLayout rules) | none, with the kit's main and extra rules (862 KLayout rules) | sign-off |
| LVS | no difference | pass, 386,473 instances, 97,389 nets, 397 ports | pass, 385,738 instances, 97,245 nets, 397 ports | sign-off |
| Antennas | no marker | none in sign-off's check and none in the stricter reading; the antenna stage flagged 34 gates and left none | none in sign-off's check and none in the stricter reading; the antenna stage flagged 50 gates and left none | sign-off, `make antenna-strict`, flow log |
| Equivalence | the layout against its synthesis, and the RTL | proved (`equiv`, `rtl`) | proved (`equiv`, `rtl`) | sign-off |
| Gate simulation, coverage, mutants | sign-off's bars | pass: 24 gate-level runs, lines and branches 100%, mutants 30 of 30 and control 18 of 20 | pass: 24 gate-level runs, lines and branches 100%, mutants 30 of 30 and control 18 of 20 | sign-off |
| Crosspoint track usage | reported | Metal2 22.3%, Metal3 30.0%, Metal4 20.1%, Metal5 13.5% | Metal2 21.8%, Metal3 29.9%, Metal4 19.4%, Metal5 13.8% | `make xpoint-tracks` |
| Size | 78,900 cells at 10 beams and 70,312 at 8 in the first synthesis, which corrected the planned 32,000 (run 01) | 86,712 cells after synthesis, against which `equiv` proves the layout | 86,859 cells after synthesis, against which `equiv` proves the layout | sign-off; run 01 |

The beam count is 8, the smallest of the planned range, because the first synthesis (run 01)
found even that far above the planned 32,000 cells, and the planned size stands corrected to the
measured count. The IR figure feeds the block over all its TopMetal1 straps, which are its supply
pins. The power and clocking targets are goals in `signoff/stronsay_bft.toml`, beside the locked
limits, and `make clock-report` fails where either clocking target of the specification, or the
lead floor of release 2.0, is missed.

### Closed and open

Closed in release 2.5 (runs 29 and 30): the hold of the notch check, which kept a channel that
noise had restarted on a weaker carrier when a carrier twice as strong appeared (L27), with
`make notch-noise` in `make ci`, which fails on release 2.4's model; and the floorplan's
utilization, 51.00% within 45 to 51% (S4), with `make check-floorplan` no longer a listed miss.
Both mends and the clock power goal (23.582 mW against 29.5 mW) hold on one layout, run 29's, which
run 30 signed off.

Closed in release 2.4 (runs 27 and 28): the restart of a null lying on the stronger of two
carriers close in level (L25, L26), and the clock network's power, which `make signoff` of commit
ebe3e89 read as 29.564 mW against the goal of 29.5 mW. The ECO's clock leaf trim
(`flow/clock_trim.tcl`) brings it to 24.052 mW on the layout of run 27, and sign-off passed in
run 28.

Closed in release 2.2 (run 23): a weaker carrier near the null's start that held the notch (L19),
with a bench case that fails on release 2.1's RTL and model and `make notch-sweep`; the
floorplan's utilization, 50.73% within 45 to 51% (S4, L17), with `make check-floorplan` no longer
a listed miss; the reset pins' paths to the two level synchronizers, now timed under their 4 ns
bound, so that `check-place` passes (L18); the bench's notch figures, which now sum their whole
windows; and the regressor's saturation, which the bench now reaches and compares with the model.
After the layout commit, the views script's stop on the reset pins' input delay (commit f0cc5f8).

Closed in release 2.1 (run 22): the notch's settling between two carriers (L15) and the `clk`
reset that reached `apb_pready` and `apb_pslverr` through different logic, with the holding
registers' enable (L16), each with a test that fails on release 2.0's RTL; twelve statements of
the documents; and two faults of the flow that run 22 found (the ECO's clock split names, commit
6ab9e1d, and the stage stamp's dates, commit 9e94db2).

Closed in release 2.0 (run 21): the 135 MHz grade with every sign-off item, goal and project
check; the APB acknowledge cycle at both periods (S1); the period as one variable (S2); the SRAM
lead floor (S3); the detector's carry trees (L13); the ECO's fanout repair on diode nets (L14);
and the stricter antenna class found and mended by the flow without naming a net, in place of
release 1.3's metal ECO, on a layout from synthesis in a release's `make signoff`. After the
release commit, the stamp's dating fault of run 21 (commit f11b72f, `make stamp-dates`).

Closed in release 1.3: the kit's extra DRC rules, which no run had checked (L11, runs 17 and 18),
the antenna that the stricter reading found (L12), the missing cut areas of the abstract, and the
flow hygiene left from 1.2. `make ci` now places once, since `place-gp` marks the placement stage
(one global placement in a run of 990 s at four threads, against two before). The clock-source
walk is one procedure in `flow/clock_source.tcl`, which the floorplan check and scan stitching
both source. The capacitance scales of the corners and the scaled `setRC` figures come from
`flow/rc.tcl` alone. Before and after these three changes, `make check-floorplan`, `make
clock-report`, `make clock-study` and the views' abstract, netlist and parasitics gave the same
results on run 16's layout (the parasitics differ in their date line). Closed in release 1.2:
the clock power and both clocking targets of the specification (L9), the untimed scan enable
(L8), shift-mode timing models, the driving cells in the timing models and the abstract's antenna
values (L10).

Open:

- The bench's follow case starts from reset in `test=notch_follow`, and no case places a check
  window between a channel's 30th and 31st ticks, so the bench alone may not catch a tick-count
  stop of 30 in place of 31; `make notch-check-trace` compares every channel's tick count with the
  model's at every sample and would catch it in any channel. No test lands a `COEF` write in the
  same cycle as a restart; that the write wins rests on the RTL and the model.
- The floorplan's utilization, 51.00%, sits 43 um2 of cells under its bound of 51%. Synthesis
  moves the notch's area by hundreds of um2 with equivalent forms of its RTL, eight times over, so
  any later change of the notch may take the floorplan over the bound again.
- The check reads `x` and `y` in units of 128 counts, so it does not judge outputs below 128
  counts, and the null then stays where tracking holds it. The bench's locked-pair, follow and
  close-level cases run at MU 7, not the MU 5 of their filed inputs, to fit the bench's 16,384
  delayed outputs a run; the filed inputs at MU 5 run on the model only (`make notch-strongest`,
  `make notch-follow`).
- `make notch-close` fails on phase-locked pairs and on one follow case, and is not in `make ci`
  (it takes about 40 minutes at two jobs). Against tracking alone on the same inputs, the random
  pairs of 1000 and 800 and of 1000 and 900 counts pass at every k and rate. Phase-locked pairs do
  not. With release 2.5's model, at 1000 and 800 counts the strongest-carrier part had 4 faults,
  all restarts after sample 40,000 of locked pairs at 120 MHz and k = 3 (17 faults with release
  2.4's model); at 1000 and 900 counts it had 51 faults (55 before): 16 restarts after sample
  40,000 on locked pairs at k = 1 to 4, which release 2.4's hold had prevented, and 35 reads less
  than 6 dB down where tracking alone left the stronger carrier 6 dB down. In the follow test at
  1000 and 800 counts one null at k = 2 (135 MHz, case A) ended on neither carrier where tracking
  alone kept it on one, as with release 2.4's model. The specification claims no bound for
  phase-locked pairs.
- The bench's case of release 2.5's mend is the follow case's timing; the case of the filed fault
  itself, noise first and then two carriers, runs on the model (`make notch-noise`) and through
  the RTL only in `make notch-check-trace`, which holds the RTL to the model sample by sample.
- A second carrier still pulls the tracking equilibrium towards itself through the sign products
  (L19, L21, L24, L26). The specification's bounds on the offset (80, 48, 24 and 14 LSB at k = 1
  to 4) and on the rejection (5, 5, 6 and 6 dB, coefficient frozen) hold for pairs with no mix of
  the listed kinds within 1 MHz of zero frequency and rest on `tests/notch/sweep.py`'s draws, not
  on a derivation; with 60 pairs and two seeds the largest offsets were 71.0, 40.0, 22.2 and
  11.4 LSB and the lowest rejection 6.5 dB. Nearer pairs count as phase-locked, and for them no
  useful bound holds: `tests/notch/sweep.py --locked` measured offsets up to 147.4, 70.4, 44.4 and
  35.4 LSB and rejection down to 0.6 dB, and `--near` found 70 of 1,296 runs outside a bound with
  the mix 0.5 kHz from zero frequency.
- The APB reset still clears `busy` and `apb_pready` at once, so `take`, and with it the holding
  registers' enable, can change between `apb_clk` edges during an APB reset. A load then comes
  only while `request_seen` is low, when the `clk` side can no longer capture a request. This
  rests on reading the RTL: `make apb-reset-skew` skews the `clk` reset on reads only, and no
  test skews the APB reset.
- The hold margin is +0.042 ns at the fast corner in run 30's sign-off, from the input
  `apb_pwdata[14]` to `u_apb.hold_wdata[14]`, below the ECO's own hold margin of 0.05 ns; the
  ECO's own timing read +0.02 ns.
- The clock leaf trim bounds each register's clock arrival by the span before the trim at the
  slow corner only; the typical and fast corners are left to sign-off's clock checks, which
  passed in run 30. The worst clock pin slew at the typical corner is 113.8 ps in run 30 (110.7 ps
  in run 28), under the limit of 150 ps, against 69.1 ps in run 23 (release 2.2, without the trim); that the
  sg13g2_buf_4 leaves cause the rise is inferred, not measured on one layout. The leaf size and the pads' size are chosen in
  the ECO on the routed layout; the clock tree stage, global and detailed routing see
  sg13g2_buf_8 leaves and sg13g2_buf_4 pads.
- The flow's repair after global routing is left out (it did not end in run 20); the ECO repairs
  the extracted layout instead.
- The assertion `response_held`'s window holds for a `clk` of 120 or 135 MHz with `apb_clk` at
  50 MHz (three `clk` edges cover one `apb_clk` period); a slower `clk` would need a wider one.
- Two control mutants survive in the draw of run 30's sign-off, as in runs 25 and 28: 104
  (`u_xpoint.sum_valid` not reset; 102 in release 2.2's draw) and 101
  (`u_apb.u_regs.response_pending` not reset; 99 in release 2.2's). Killing either needs a
  reset shorter than the specification's minimum of 80 ns with the clocks running, since the
  first `clk` edge in reset loads each from a register that is reset; no test was added.
- The assertions `access_held` and `response_held` rebuild the synchronizer stages from `$past`
  values and judge nothing while `apb_psel` is low (run 12).
- The shift-mode reset bypass is listed for `crossings` on its reason (scheme `other`), which
  sign-off prints as not verified.
- No RTL clock gate was added; the study did not look for registers that load unchanged data.
- The timing models give each setup and hold value at an ideal input transition, since they are
  written without the SDC's driving cells.
- Release 2.5's layout was not signed off at 8.333 ns; the bench runs at that period as
  `make bench-120`. Releases 2.4, 2.3, 2.2, 2.1, 2.0 and 1.3 were not rebuilt in run 29.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog RTL, one module per file, top `stronsay_bft` |
| `model/` | bit-exact reference model (Python) |
| `tests/cases/` | vectors written by `gen_cases.py` from the model |
| `tb/` | self-checking testbench (locked) |
| `tests/scan/`, `tests/xcheck/`, `tests/equiv/`, `tests/flow/`, `tests/apb_reset/`, `tests/notch/` | scan shift simulation of a netlist, four-state reset check of the RTL, the detector's proof against release 1.3's, the stage stamp's date order, a `clk` reset skewed at the APB side's flip-flops, the model's notch on random pairs of carriers and on a change of the strongest carrier |
| `tests/run_checks.sh`, `tests/misses.txt` | the runner of `make ci` and `make signoff`'s checks, and the listed misses with the lines that each must print |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS configuration and the project's Tcl for floorplan, pins, power grid, scan, reset and scan enable trees, clock gate copies, clock tree, repair, the repair ECO, the antenna stage, the build of a release's layout from its commit, studies and hand-off views |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the
ihp-sg13g2 kit (`$PDK_ROOT`). `make signoff` and `make ci` also need git and a clone with its
whole history, since they take release 1.0's sources from commit a5792c8 and release 1.3's
detector from commit 07f393e.

## Commands

| Command | Does |
| --- | --- |
| `bash .ci/run` | the CI, `make ci`, which took 907 s on seven cores (`taskset -c 0-6`) from a fresh clone of commit f5210d4 with an empty environment (`ci: 11 passed, 0 failed, 0 listed misses`); from a fresh clone of bfef23f, release 2.2's last commit before the notch change, it took 877 s (`ci: 10 passed, 0 failed, 0 listed misses`); from a fresh clone of fb0cf15 (release 2.4 with the clock leaf trim), with an empty HOME and beside a layout run on the same fifteen cores, it took 2,232 s (`ci: 12 passed, 0 failed, 1 listed misses`); from a fresh clone of 7d6e907 (run 28's documents), with an empty HOME on cores 7 to 14 (`taskset -c 7-14`) beside sign-off's release run, it took 1,693 s by its checks' times (`ci: 12 passed, 0 failed, 1 listed misses`); from a fresh clone of 415acf2 (release 2.5's RTL, vectors and tests), with an empty HOME at `nice 19` beside run 29's layout on the same fifteen cores, it ended `ci: 14 passed, 0 failed, 0 listed misses`, `check-floorplan` and `check-place` among them; from a fresh clone of 587b7df (run 30's sign-off record), with an empty HOME at `nice 19` on cores 8 to 14, its first five minutes beside sign-off's release run, it took 1,912 s by its checks' times (`ci: 14 passed, 0 failed, 0 listed misses`) |
| `make ci` | function checks (bench, coverage, mutants), the bench at 8.333 ns, the APB reset skew test, the notch sweep, follow, strongest-carrier, noise-first and check trace tests, the detector's proof, the stamp's date order, reset X check, flow to global placement with its checks, early sign-off; a check listed in `tests/misses.txt` counts as a listed miss while it fails with its listed lines |
| `make notch-follow` | the strongest carrier changing at sample 40,000 after the null has settled, through the model's eight notches at every k and at 120 and 135 MHz, failing when a null stays nearer the weaker carrier |
| `make notch-strongest` | the locked pair of 0.169415 `fs` and (1 - 0.169415) / 3 `fs` at k = 4 and MU 5 over 150,000 samples, every `COEF` read from sample 40,000 on within 14 LSB of -248.3; 256 drawn pairs, half of them phase-locked, at every k and both rates, failing at any restart of a null that lies on the stronger carrier; and 1000 counts at 50 MHz with 800 or 900 at 20 MHz of 135 MHz at k = 4 and 3, failing at any restart from sample 40,000 on or any read that leaves the 50 MHz carrier less than 6 dB down |
| `make notch-close` | drawn pairs of 1000 and 800 and of 1000 and 900 counts through the strongest-carrier and follow tests, each against tracking alone on the same inputs; not in `make ci` (about 40 minutes) |
| `make notch-check-trace` | the RTL top in Icarus against the model at every sample of 63,800: the shared check's next sum, its restarts and the eight tick counts, with noise alone restarted whenever a count is back at 31, and 1200 counts then joining 600 at each null |
| `make notch-noise` | noise of 300 or 100 counts rms alone, then 1200 counts beside 600 at the null that the noise left, at k = 4, MU 5 and 120 MHz, failing when a `COEF` ends more than 14 LSB from the 1200 counts' or leaves them less than 6 dB down when frozen |
| `make notch-sweep` | random pairs of carriers 6 dB apart (`SWEEP_PAIRS`, 20 in `make ci`) with no mix of a locked kind within 1 MHz of zero frequency, and pairs with that mix exactly 1 MHz away, through the model's notch at every k, from the reset value, the weaker carrier and the far band edge, failing when a null settles nearer the weaker carrier or outside the specification's bounds |
| `make apb-reset-skew` | the RTL synthesized to Yosys's cells, with the D input of `apb_pslverr` or `apb_pready`, or the read-data gate's enable, 0.5 ns late (`APB_LATE_NS`), and a fall of `rst_n` swept around each `apb_clk` edge of a read in flight; 240 cases |
| `make bench-120` | the locked bench at 8.333 ns, through sign-off with `-D design` and `-D clk_period` |
| `make stamp-dates` | checks that the stage stamp keeps the date order of kept results, stage by stage as its sync dates them, over 200 rounds (`tests/flow/stamp_dates.sh`) |
| `make detector-equiv` | proves `rtl/sbft_detector.v` equal to release 1.3's detector (every register and output, over all inputs and states) |
| `make bench` | the testbench runs under `signoff` |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow to that stage, in `build/flow`; `make grt` stops after global routing, to judge an attempt |
| `make eco` | the repair ECO on the routed database of the flow, then its final report and GDS in `build/flow/results/ihp-sg13g2/stronsay_bft/eco` |
| `make antenna` | the antenna stage on the ECO's database (diodes beside the gates that the finder flags, their nets routed again), then its final report and GDS in `build/flow/results/ihp-sg13g2/stronsay_bft/antenna` |
| `make antenna-find ANTENNA_ODB=...` | the finder alone on one database, failing where it flags a gate |
| `make release-1.2`, `make release-1.0` | the layout of that release, built from its commit's own sources (c3fb2d6 at seven threads, a5792c8 at eight) in `build/release-1.2` or `build/release-1.0` |
| `make release-1.2-check`, `make release-1.0-check` | compares that layout's DEFs with the recorded digests (`runs/16-release-1.2.sha256`, `runs/11-release.sha256`) |
| `make views` | hand-off views (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode) of the antenna stage's layout in `build/views`, and their checks |
| `make clock-study` | power of the clock tree by part with the workload's activity, and the insertion of every leaf group, on a placed database (run 14) |
| `make clock-report` | insertion, skew, port registers and SRAM clock lead on a routed database, failing on the specification's clocking targets |
| `make power-parts` | sign-off's power of every cell summed by part of the design |
| `make antenna-strict` | the final GDS against a stricter reading of the kit's antenna deck, which credits a diffusion only from the metal step that joins it; 26 minutes at six threads (run 17) |
| `make signoff` | the layout from synthesis through `make antenna` and, beside it, `make release-1.0`; then `signoff run signoff/stronsay_bft.toml --record` with the kit's extra rules, and beside it the views with their checks and `make antenna-strict`, then the project's other checks (release 1.0 digests, the bench at 8.333 ns, the APB reset skew test, scan shift, floorplan, clock report, crosspoint track usage). It took 4 h 38 min on fifteen cores in run 23: the layout 2 h 27 min through the ECO and antenna stage (about 1 h 12 min of it to the base stages' final report), and sign-off with the checks 2 h 11 min. For release 2.4, the ECO and antenna stage took 3 h 2 min at seven threads in run 27, and sign-off with the checks 3 h 12 min at 14 threads in run 28, 2 h 58 min of it in sign-off's `drc` group with the extra rules. For release 2.5, the layout from synthesis through the antenna stage took 5 h 0 min at seven threads in run 29 beside other work, and sign-off with the checks 4 h 15 min at 14 threads in run 30, 3 h 58 min of it in `drc`. Release 1.3's `make signoff` (its metal ECO of release 1.2) runs from commit 07f393e; it took 4 h 50 min in run 18 |

`build/` may be a link to a folder elsewhere; everything under it is rebuilt from the
committed files.
