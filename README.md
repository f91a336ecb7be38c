# Stronsay-BFT

Stronsay-BFT is the beamformed self-trigger of an air-shower radio station chip. It takes eight
channels of 12-bit samples at 120 MHz, removes the strongest narrowband carrier from each channel
with an adaptive notch, delays the filtered samples by up to 1,024 samples in four
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs for the readout buffer, and forms eight beams whose power is
compared with a tracked noise level. A beam that crosses its threshold writes a 64-bit trigger
record into a four-entry FIFO. Configuration is over a 32-bit APB port on its own clock. The block
is one flat hard macro in IHP SG13G2 of 78,753 cells after the synthesis of release 1.0, two
more from the ECO of release 1.1, and four SRAMs.

![unit map of the routed design](runs/layout.png)

The picture is the unit map of the final layout of run 13 (release 1.1, `make flow-map`), which
keeps every cell of release 1.0 in its place: notches red, delay buffers orange, crosspoint blue,
detectors green, trigger purple, register file pink, SRAMs grey.

**Release 1.1, signed off.** Release 1.1 is the routed layout of release 1.0 with one functional
ECO in the APB completer. In release 1.0 the holding registers of an access (address, direction,
write data) loaded whenever an access was taken, and while the APB side was in reset that was at
every `apb_clk` edge with `apb_psel` and `apb_penable` high. A reset of the APB side alone in
mid-access could then reload them while the `clk` side was still capturing the access in flight,
so that the register file could take a mix of two accesses (`doc/design_review.rst`, L7). The bench
run `test=apb_resets` and two assertions of the crossings' data windows show the fault on the 1.0
RTL (run 12). In 1.1 the registers load under `take & apb_rst_n` (the synchronized APB reset), and
the change goes into the release 1.0 layout by query (`flow/eco_apb.tcl`): an and2 on the clock
gate's enable and a buffer for its reset input, in free sites, with no existing cell moved and only
the nets whose pins changed routed again.

`make signoff` from a clean checkout of commit 221029a (run 13, `runs/13-release-1.1.rst`) built
the layout of release 1.0 from commit a5792c8's own sources, found it equal to run 11's, applied
the functional ECO, wrote the hand-off views and ended `SIGNOFF PASS stronsay_bft: 30 passed; not
applicable: rebuilt, levels, faults, record`, with `[frozen]` against the 1.0 layout and `equiv`
(against the synthesis of the 1.1 RTL) and `rtl` proved. The project's own checks ended
`signoff: 10 passed, 0 failed`. `signoff run signoff/stronsay_bft.toml --release` on the same
layout then ended `SIGNOFF PASS stronsay_bft: 31 passed; not applicable: rebuilt, levels, faults` in 15 minutes (record 18 of 18). `signoff/pending` does not exist, because nothing is open.
The commits after 221029a change the CI's reset X check (`tests/xcheck`, which `make signoff` does
not run), documents, run records and the recorded figures (`runs/signoff.csv`), none of them an
input of `make signoff`.

| ECO figure (run 13) | Value |
| --- | --- |
| cells added, removed, resized, moved | 2, 0, 0, 0 (sign-off `frozen`) |
| nets rerouted | 4 changed nets routed by the ECO; sign-off counts 438 nets whose wiring differs, the router having moved neighbours |
| `apb_clk` worst setup or recovery, slow | +3.422 ns before and after (`make apb-slack`) |
| `apb_clk` worst hold or removal, fast | +0.093 ns before, +0.092 ns after |
| setup slack of the holding registers' gate enable, slow | +7.745 ns before, +7.617 ns after |
| scan chains | unchanged, no flip-flop added: 6 x 1,149, 1 x 1,147, 1 x 79; shift simulation of 1,213 cycles passes (`make scan-check`) |
| pin access in the ECO's routing | computed once, 135 s at eight threads; run 11's repair ECO computed it twice before its main routing (136 and 143 s, 18 to 19 CPU minutes each), and the mended repair ECO gives run 11's layout with one computation fewer |

Release 1.0 (commit a5792c8, run 11) stays buildable from its commit. The outline was fixed at RTL
freeze (commit e3ca939): die 2,156.64 x 1,447.74 um (3,122,254 um2), core 2,136.48 x 1,425.06 um
(3,044,612 um2). The register read path, the `NOISE` write and the APB access phase were changed
after the freeze, for the setup misses of run 06 (`doc/design_review.rst`, L4), and the holding
registers' enable for release 1.1 (L7).

## Targets and measured results

Figures are from run 13 (commit 221029a, release 1.1) unless the source says otherwise.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Compute clock, setup at the slow corner | 8.333 ns, slack at least 0 | +0.516 ns | sign-off, run 13 |
| Hold, every mode and corner | slack at least 0 | +0.051 ns worst (fast) | sign-off, run 13 |
| Recovery and removal, both modes | slack at least 0 | +3.42 ns recovery (slow), +0.38 ns removal (fast) | sign-off, run 13 |
| APB clock | 50 MHz | met in both modes | sign-off, run 13 |
| Scan shift | 25 MHz | met; eight chains shift 1,213 cycles at 40 ns in simulation | sign-off, `make scan-check`, run 13 |
| Port budgets (3.3, 3.8, 4.6, 10 ns) | as stated | held by sign-off's sdc and slack checks; port registers within 0.071 ns of the mean clock arrival | sign-off, run 13 |
| Slew, capacitance, fanout | kit limits, fanout 8 | met | sign-off, run 13 |
| Throughput | every beam on every sample | 100% of workload samples bit-exact | bench `test=workload` |
| Trigger latency at zero tap delay | at most 14 cycles | 11 cycles | bench `test=workload` |
| APB-side reset in mid-access | held data unchanged while the other side may capture it | 80 resets in every cycle of a write and a read, no assertion fails | bench `test=apb_resets` (run 12) |
| Outline | about 1.5:1 at 48% | aspect 1.499, 48.74% at the floorplan (47.94% at freeze) | `make check-floorplan`, run 13 |
| Die area | at most 3,122,300 um2 | 3,122,254 um2 | sign-off goal, run 13 |
| Pins, SRAM orientation, no TopMetal2 | plan | pass | `make check-floorplan`, run 13 |
| Signal layers | Metal1 to Metal5 | pass | sign-off routing check, run 13 |
| Static IR drop | at most 3% per rail | VDD 0.78 mV (0.065%), VSS 0.85 mV (0.071%) at 134.2 mW | sign-off, run 13 |
| DRC, LVS, antenna | no marker | pass | sign-off, run 13 |
| Crosspoint track usage | reported | Metal2 22.0%, Metal3 30.3%, Metal4 18.9%, Metal5 13.2% | `make xpoint-tracks`, run 13 |
| Size | 78,900 cells at 10 beams and 70,312 at 8 in the first synthesis, which corrected the planned 32,000 (run 01) | 78,753 cells after the synthesis of release 1.0, whose netlist the layout keeps, plus the ECO's 2; the synthesis of the 1.1 RTL, against which `equiv` proves the layout, has 78,732 | sign-off, runs 11 and 13; run 01 |

The beam count is 8, the smallest of the planned range, because the first synthesis (run 01)
found even that far above the planned 32,000 cells, and the planned size stands corrected to the
measured count. The IR figure feeds the block over all its TopMetal1 straps, which are its supply
pins. The clocking section of the specification sets two targets of the project's own that both
releases miss: a mean `clk` insertion delay of at most 2.0 ns (2.55 ns at the slow corner) and
an SRAM clock at most 1.0 ns ahead of its capture flip-flops (1.26 to 1.28 ns);
`runs/09-clock-tree.rst` gives the cause. Neither is a limit of the requirements.

### Closed and open

Closed in release 1.1: the reload of the holding registers during an APB-side reset (L7), with
the bench case and the assertions that show it. Open, none of them a sign-off item:

- The two missed clock targets above.
- Control mutant 102 (`u_xpoint.sum_valid` not reset) survives; killing it needs a reset shorter
  than the specification's minimum.
- The assertions `access_held` and `response_held` rebuild the synchronizer stages from `$past`
  values, because the flow's Yosys front end does not read references into child instances; they
  judge nothing while `apb_psel` is low, and `response_held`'s window relies on the 50 and 120 MHz
  clocks (run 12).
- The timing models cover the functional mode only.
- The flow's own final report of the ECO layouts (of both releases) reads -1.18 ns for `clk` and
  -0.86 ns for a max-delay path at the slow corner. Both are `scan_en` paths to the test pins of
  `u_dbuf_0`'s clock gates, which the flow's SDC leaves free and times against one `clk` period,
  and one `scan_en` buffer (`fanout27087`) drives 9 loads against the kit's fanout limit of 8.
  Sign-off holds `scan_en` constant in both modes and judges neither.
- The fix rests on time: the first load after an APB reset comes at the third `apb_clk` edge after
  `apb_rst_n` rises, more than two `apb_clk` periods after it fell, while the `clk` side captures at
  most two `clk` periods after the reset falls. A reset that falls within the aperture of an `apb_clk` edge may still
  leave the clock-gate latch metastable for a load of the access being presented, which the `clk`
  side could capture at the earliest two `clk` edges later.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog RTL, one module per file, top `stronsay_bft` |
| `model/` | bit-exact reference model (Python) |
| `tests/cases/` | vectors written by `gen_cases.py` from the model |
| `tb/` | self-checking testbench |
| `tests/scan/`, `tests/xcheck/` | scan shift simulation of a netlist, four-state reset check of the RTL |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS configuration and the project's Tcl for floorplan, pins, power grid, scan, reset tree, clock tree, repair, the repair and functional ECOs, the build of release 1.0's layout from its commit, and hand-off views |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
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
| `bash .ci/run` | the CI, `make ci`, which took 18.3 minutes on 3 cores from a clean checkout of commit c9f87a5, beside a sign-off run |
| `make ci` | function checks (bench, coverage, mutants), reset X check, flow to global placement with its checks, early sign-off |
| `make bench` | the testbench runs under `signoff` |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make place`, `make cts`, `make route`, `make final` | the flow to that stage, in `build/flow` |
| `make eco` | the repair ECO on the routed database of the flow, then its final report and GDS (the flow from the current RTL) |
| `make release-base` | the layout of release 1.0, built from commit a5792c8's own sources in `build/release-1.0` (base flow and repair ECO) |
| `make release-base-check` | compares that layout's DEFs with run 11's digests (`runs/11-release.sha256`) |
| `make apb` | release 1.1: `release-base`, the synthesis of the current RTL (the netlist that `equiv` proves the layout against), and the functional ECO (`flow/eco_apb.tcl`) with its final report and GDS in `build/flow/results/ihp-sg13g2/stronsay_bft/apb` |
| `make apb-slack` | slack of `apb_clk` and of the holding registers' gate enable on sign-off's parasitics |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) of the release 1.1 layout in `build/views` |
| `make signoff` | `make apb`, the views, then `signoff run signoff/stronsay_bft.toml --record` and the project's own checks (release 1.0 rebuild, views read-back, handed-over SDC, scan shift, floorplan, clock report, crosspoint track usage, APB slack); 2 h 24 min on eight cores (run 13) |

`build/` may be a link to a folder elsewhere; everything under it is rebuilt from the
committed files.
