# Stronsay-BFT

Stronsay-BFT is the beamformed self-trigger of an air-shower radio station chip. It takes eight
channels of 12-bit samples at 120 MHz, removes the strongest narrowband carrier from each channel
with an adaptive notch, delays the filtered samples by up to 1,024 samples in four
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs for the readout buffer, and forms eight beams whose power is
compared with a tracked noise level. A beam that crosses its threshold writes a 64-bit trigger
record into a four-entry FIFO. Configuration is over a 32-bit APB port on its own clock. The block
is one flat hard macro in IHP SG13G2 of 78,732 cells after synthesis, and four SRAMs.

![unit map of the routed design](runs/layout.png)

The picture is the unit map of the final layout of run 15 (release 1.2, `make flow-map`), which
run 16 rebuilt with equal DEFs:
notches red, delay buffers orange, crosspoint blue, detectors green, trigger purple, register file
pink, SRAMs grey.

**Release 1.2, signed off by run 16 at commit c3fb2d6.** Release 1.2 has the RTL of release 1.1 and a
new clock tree, and it is placed and routed again from its synthesis. Release 1.1 drew 134.2 mW on
the sustained workload, 43.3 mW of it in the clock network, and missed both clocking targets of the
specification, a mean `clk` insertion of at most 2.0 ns at the slow corner (it had 2.55 ns) and SRAM
clocks at most 1.0 ns ahead of their capture flip-flops (1.26 to 1.28 ns). The study of run 14 found
35 mW in 2,263 sg13g2_buf_16 leaves, and a register-file read gate of 304 registers across the die
that arrived last while 435 pad buffers brought every other group up to it. In 1.2 the trunk and
H-tree are inverters, clock gates whose registers spread beyond 64 or 300 um are copied by position
after global placement (188 copies), each group of 8 gates takes its tap through one buffer, and the
leaves are sg13g2_buf_8 (`doc/specification.rst`, Clocking and timing budget;
`doc/design_review.rst`, L9).

The scan enable is now timed in shift mode as an input against both shift clocks, with the budget
of `scan_in` (0 to 10 ns from each clock's mean arrival), where 1.1 held it constant in both
modes. It has a tree of its own from `flow/reset_tree.tcl` (1,215 buffers, fanout 8) in place of
the repair chains, and the hand-off views add shift-mode timing models (L8).

`make signoff` from a clean checkout of commit c3fb2d6 with an empty build folder (run 16,
`runs/16-release-1.2-clean.rst`) built the layout from synthesis and, beside it, the layout of
release 1.0 from commit a5792c8's own sources, found the latter equal to run 11's, wrote the
hand-off views and ended `SIGNOFF PASS stronsay_bft: 30 passed; not applicable: rebuilt, levels,
faults, record`, with `[frozen]` (ports, pins, pin order, outline) against the 1.0 layout and
`equiv` and `rtl` proved. The project's own checks ended `signoff: 9 passed, 0 failed`. `signoff
run signoff/stronsay_bft.toml --release -j 12` on the same layout then ended `SIGNOFF PASS
stronsay_bft: 31 passed; not applicable: rebuilt, levels, faults` in 17 minutes (record 18 of
18). Nothing is open, so the bench's list `tb/pending` does not exist.

Run 16's layouts are those of run 15 (`runs/15-release-1.2.rst`), whose DEFs they equal, and
sign-off's recorded figures (`runs/signoff.csv`) came out byte for byte as run 15's. Run 15 had
built the same layout from commit d05c2aa; its first sign-off failed `crossings` and the scan
shift check on this release's own changes, which commit 31c7daf mended (the shift-mode reset
bypass listed, the scan trace reading the kit's inverter function `!(A)`). Commit c3fb2d6 changes
two hand-off views against run 15. The timing models are written without the constraints'
driving cells, which the model writer had counted into every arc, making the clock paths and
every clock-to-output 26 to 96 ps late (85 to 96 ps at the slow corner), which would hide hold
misses at the chip. The abstract gains antenna values on its 387 connected signal pins (the
wiring's metal by layer, the gate area behind an input, the driver's diffusion of an output), so
that the chip's router and antenna check see what lies behind each pin (`doc/integration.rst`,
Hand-off views). The later commits add `make antenna-strict`, which is an input of no stage and
not part of `make signoff`, documents and the run record. One later commit also puts the antenna
test of `flow/views_check.tcl` on one shared procedure without changing what it checks (it passed
on run 16's views and failed on a broken abstract as before); since that file is hashed into the
views stage, `make signoff` at a later commit writes the views again.

| Power on `test=workload`, typical corner (mW) | Release 1.1 (run 13) | Release 1.2 (run 15) |
| --- | --- | --- |
| total | 134.2 | 115.9 |
| clock network | 43.3 | 25.0 |
| sequential (flip-flops, clock pins included) | 38.3 | 38.3 |
| SRAMs | 34.8 | 34.8 |
| combinational | 17.7 | 17.7 |
| of it hold buffers | 0.19 (313 cells) | 0.07 (80 cells) |
| clock leaf buffers (`make power-parts`) | 34.7 (2,263 buf_16) | 19.1 (2,256 buf_8) |
| clock pad buffers | 3.0 (275) | 0.8 (153) |
| clock tap buffers | 2.3 (111) | 2.3 (81) |
| clock trunk and H-tree | 0.8 (18 buf_16) | 1.0 (34 inv_16) |
| clock gates | 0.7 (154) | 1.4 (342) |

| `clk`, slow corner unless stated | Release 1.1 (run 13) | Release 1.2 (run 15) | Target |
| --- | --- | --- | --- |
| mean insertion delay (sign-off, between early and late arrival) | 2.548 ns | 1.534 ns | at most 2.0 ns |
| SRAM `A_CLK` ahead of its capture flip-flops (`make clock-report`) | 1.262 to 1.283 ns | 0.539 to 0.615 ns | 0 to 1.0 ns |
| skew over every register (sign-off's `clock_skew_ns`) | 0.239 ns | 0.219 ns | at most 0.3 ns |
| clock pin slew, typical corner (sign-off) | 76.9 ps | 70.5 ps | at most 150 ps |
| port registers from the mean arrival (sign-off's `port_skew_ns`) | 0.071 ns | 0.118 ns | at most 0.5 ns |

Releases 1.0 (commit a5792c8, run 11) and 1.1 (commit 221029a, run 13) stay buildable from their
commits. The outline was fixed at RTL freeze (commit e3ca939): die 2,156.64 x 1,447.74 um
(3,122,254 um2), core 2,136.48 x 1,425.06 um (3,044,612 um2). The register read path, the `NOISE`
write and the APB access phase were changed after the freeze, for the setup misses of run 06
(`doc/design_review.rst`, L4), and the holding registers' enable for release 1.1 (L7).

## Targets and measured results

Figures are from run 15 (layout of commit d05c2aa, sign-off at commit 31c7daf) unless the source
says otherwise. Run 16 (commit c3fb2d6) rebuilt the same layout and sign-off recorded the same
figures.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Compute clock, setup at the slow corner | 8.333 ns, slack at least 0 | +0.627 ns | sign-off, run 15 |
| Hold, every mode and corner | slack at least 0 | +0.051 ns worst (fast) | sign-off, run 15 |
| Recovery and removal, both modes | slack at least 0 | +3.44 ns recovery (slow), +0.56 ns removal (fast) | sign-off, run 15 |
| APB clock | 50 MHz | met in both modes | sign-off, run 15 |
| Scan shift | 25 MHz | met, with `scan_en` timed (setup +25.1 ns slow, hold +0.70 ns fast, 8,462 endpoints); eight chains shift 1,213 cycles at 40 ns in simulation | sign-off, `make views-sdc-check`, `make scan-check`, run 15 |
| Port budgets (3.3, 3.8, 4.6, 10 ns) | as stated | held by sign-off's sdc and slack checks; port registers within 0.118 ns of the mean clock arrival | sign-off, run 15 |
| Slew, capacitance, fanout | kit limits, fanout 8 | met in sign-off and in the flow's own final report | sign-off, `6_finish.rpt`, run 15 |
| Power on `test=workload` (release 1.2) | at most 126.0 mW, clock network at most 34.6 mW | 115.9 mW, clock network 25.0 mW | sign-off goals, run 15 |
| Mean `clk` insertion, slow corner (specification) | at most 2.0 ns | 1.534 ns | sign-off goal, `make clock-report`, run 15 |
| SRAM clock ahead of its capture flip-flops (specification) | at most 1.0 ns, never behind | 0.539 to 0.615 ns (slow), 0.233 to 0.257 ns (fast) | `make clock-report`, run 15 |
| Throughput | every beam on every sample | 100% of workload samples bit-exact | bench `test=workload` |
| Trigger latency at zero tap delay | at most 14 cycles | 11 cycles | bench `test=workload` |
| APB-side reset in mid-access | held data unchanged while the other side may capture it | 80 resets in every cycle of a write and a read, no assertion fails | bench `test=apb_resets` (run 12) |
| Outline | about 1.5:1 at 48% | aspect 1.499, 48.75% at the floorplan (47.94% at freeze) | `make check-floorplan`, run 15 |
| Die area | at most 3,122,300 um2 | 3,122,254 um2 | sign-off goal, run 15 |
| Pins, SRAM orientation, no TopMetal2 | plan, and the ports, pins, pin order and outline of release 1.0 | pass | `make check-floorplan`, sign-off `frozen`, run 15 |
| Signal layers | Metal1 to Metal5 | pass | sign-off routing check, run 15 |
| Static IR drop | at most 3% per rail | VDD 0.55 mV (0.046%), VSS 0.56 mV (0.047%) at 115.9 mW | sign-off, run 15 |
| DRC, LVS, antenna | no marker | pass | sign-off, run 15 |
| Crosspoint track usage | reported | Metal2 21.6%, Metal3 29.2%, Metal4 17.7%, Metal5 14.5% | `make xpoint-tracks`, run 15 |
| Size | 78,900 cells at 10 beams and 70,312 at 8 in the first synthesis, which corrected the planned 32,000 (run 01) | 78,732 cells after synthesis, against which `equiv` proves the layout | sign-off, run 15; run 01 |

The beam count is 8, the smallest of the planned range, because the first synthesis (run 01)
found even that far above the planned 32,000 cells, and the planned size stands corrected to the
measured count. The IR figure feeds the block over all its TopMetal1 straps, which are its supply
pins. The power and clocking targets of release 1.2 are goals in `signoff/stronsay_bft.toml`,
beside the locked limits, and `make clock-report` fails where either clocking target of the
specification is missed.

### Closed and open

Closed in release 1.2: the clock power and both clocking targets of the specification (L9, runs
14 and 15), the untimed scan enable, its fanout miss and the flow report's -1.18 and -0.86 ns on
its paths (L8), shift-mode timing models, and the flow hygiene left from 1.1 (one GDS recipe, one
corner-to-Liberty table for `flow/views.mk` and `flow/clock_report.tcl`, one via list, one arrival
procedure, `report_checks` once in `flow/final_corners.tcl`, the release 1.0 DEF hashed once, and
`eco_read` reading parasitics before constraints, which moved the `clk` port reference from a
register 24 ps from the mean to one 0.1 ps from it). `make apb-slack` and its labels went with
the APB ECO stage. Closed after run 15: the clean-checkout run of the release commit (run 16), the driving cells
in the timing models, and the abstract's missing antenna values (L10). Open, none of them a sign-off
item:

- A stricter reading of the kit's antenna deck (`make antenna-strict`), which credits a diffusion
  only from the metal step that joins it, reports one net: two gates inside `u_dbuf_0`'s SRAM, on
  `A_ADDR[5]` by position and metal area, see 30.6 um2 of Metal3 before the Metal4 that joins
  their driver, a cumulative Metal3 ratio of 230.7 against 200 (run 15's GDS, equal to run 16's
  layout). The kit's deck, which sign-off runs, passes it. The layout was not changed for it.
  It is not in `tb/pending`: the locked list admits rows for sign-off's own items only, and with
  a project row there (`antenna-strict:gds:u_dbuf_0/net21333`) `--release` at commit e0288fb
  failed sign-off's `lock` check (`1 pending rows are not on the locked list`), so this list
  holds it.
- Control mutant 102 (`u_xpoint.sum_valid` not reset) survives; killing it needs a reset shorter
  than the specification's minimum.
- The assertions `access_held` and `response_held` rebuild the synchronizer stages from `$past`
  values, judge nothing while `apb_psel` is low, and `response_held`'s window relies on the 50 and
  120 MHz clocks (run 12).
- The 1.1 fix rests on time: a reset that falls within the aperture of an `apb_clk` edge may
  leave the clock-gate latch metastable for a load of the access being presented.
- The shift-mode reset bypass is listed for `crossings` on its reason (scheme `other`), which
  sign-off prints as not verified.
- No RTL clock gate was added; the study did not look for registers that load unchanged data.
- The flow's placement stages run twice in `make ci`, since `place-gp` marks only the floorplan
  stage.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog RTL, one module per file, top `stronsay_bft` |
| `model/` | bit-exact reference model (Python) |
| `tests/cases/` | vectors written by `gen_cases.py` from the model |
| `tb/` | self-checking testbench (locked) |
| `tests/scan/`, `tests/xcheck/` | scan shift simulation of a netlist, four-state reset check of the RTL |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS configuration and the project's Tcl for floorplan, pins, power grid, scan, reset and scan enable trees, clock gate copies, clock tree, repair, the repair ECO, the build of release 1.0's layout from its commit, studies and hand-off views |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the
ihp-sg13g2 kit (`$PDK_ROOT`). `make signoff` also needs git and a clone with its whole history,
since it takes release 1.0's sources from commit a5792c8.

## Commands

| Command | Does |
| --- | --- |
| `bash .ci/run` | the CI, `make ci`, which took 15.8 minutes on 8 cores from a fresh clone of commit 44fb83c with an empty environment |
| `make ci` | function checks (bench, coverage, mutants), reset X check, flow to global placement with its checks, early sign-off |
| `make bench` | the testbench runs under `signoff` |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make place`, `make cts`, `make route`, `make final` | the flow to that stage, in `build/flow` |
| `make eco` | the repair ECO on the routed database of the flow, then its final report and GDS in `build/flow/results/ihp-sg13g2/stronsay_bft/eco` (the layout of release 1.2) |
| `make release-base` | the layout of release 1.0, built from commit a5792c8's own sources in `build/release-1.0` (base flow and repair ECO, eight threads) |
| `make release-base-check` | compares that layout's DEFs with run 11's digests (`runs/11-release.sha256`) |
| `make views` | hand-off views (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode) of the eco layout in `build/views` |
| `make clock-study` | power of the clock tree by part with the workload's activity, and the insertion of every leaf group, on a placed database (run 14) |
| `make clock-report` | insertion, skew, port registers and SRAM clock lead on a routed database, failing on the specification's clocking targets |
| `make power-parts` | sign-off's power of every cell summed by part of the design |
| `make antenna-strict` | the hand-off GDS against a stricter reading of the kit's antenna deck, which credits a diffusion only from the metal step that joins it; 60 min at four threads (`ANTENNA_STRICT_THREADS`) under load; fails on release 1.2 (Closed and open) |
| `make signoff` | `make eco` beside `make release-base`, the views, then `signoff run signoff/stronsay_bft.toml --record` and the project's own checks (release 1.0 rebuild, views read-back, handed-over SDC, scan shift, floorplan, clock report, crosspoint track usage); 2 h 06 min on fifteen cores with `NUM_CORES=7` (run 15), 2 h 39 min in run 16 with other jobs beside it |

`build/` may be a link to a folder elsewhere; everything under it is rebuilt from the
committed files.
