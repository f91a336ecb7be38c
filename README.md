# Stronsay-BFT

Stronsay-BFT is the beamformed self-trigger of an air-shower radio station chip. It takes eight
channels of 12-bit samples at 120 MHz, removes the strongest narrowband carrier from each channel
with an adaptive notch, delays the filtered samples by up to 1,024 samples in four
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs for the readout buffer, and forms eight beams whose power is
compared with a tracked noise level. A beam that crosses its threshold writes a 64-bit trigger
record into a four-entry FIFO. Configuration is over a 32-bit APB port on its own clock. The block
is one flat hard macro in IHP SG13G2 of 78,753 cells after synthesis and four SRAMs.

![unit map of the routed design](runs/layout.png)

The picture is the unit map of the final layout of run 11: notches red, delay buffers orange,
crosspoint blue, detectors green, trigger purple, register file pink, SRAMs grey.

**Release 1.0, signed off.** `make signoff` from a clean checkout of commit a5792c8 (run 11,
`runs/11-release.rst`) built the flow, the scripted ECO and the hand-off views in 2 h 04 min on
eight cores and ended `SIGNOFF PASS stronsay_bft: 30 passed; not applicable: rebuilt, levels,
faults, record`, and the project's own checks ended `signoff: 8 passed, 0 failed`.
`signoff run signoff/stronsay_bft.toml --release` on the same layout then ended `SIGNOFF PASS
stronsay_bft: 31 passed; not applicable: rebuilt, levels, faults` in 17 minutes.
`signoff/pending` is gone, because nothing is open.

The outline was fixed at RTL freeze (commit e3ca939): die 2,156.64 x 1,447.74 um (3,122,254 um2),
core 2,136.48 x 1,425.06 um (3,044,612 um2). The register read path, the `NOISE` write and the APB
access phase were changed after the freeze, for the setup misses of run 06 (`doc/design_review.rst`,
L4).

## Targets and measured results

Figures are from run 11 (commit a5792c8) unless the source says otherwise.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Compute clock, setup at the slow corner | 8.333 ns, slack at least 0 | +0.514 ns | sign-off, run 11 |
| Hold, every mode and corner | slack at least 0 | +0.051 ns worst (fast) | sign-off, run 11 |
| Recovery and removal, both modes | slack at least 0 | +3.42 ns recovery (slow), +0.40 ns removal (fast) | sign-off, run 11 |
| APB clock | 50 MHz | met in both modes | sign-off, run 11 |
| Scan shift | 25 MHz | met; eight chains shift 1,213 cycles at 40 ns in simulation | sign-off, `make scan-check`, run 11 |
| Port budgets (3.3, 3.8, 4.6, 10 ns) | as stated | held by sign-off's sdc and slack checks; port registers within 0.071 ns of the mean clock arrival | sign-off, run 11 |
| Slew, capacitance, fanout | kit limits, fanout 8 | met | sign-off, run 11 |
| Throughput | every beam on every sample | 100% of workload samples bit-exact | bench `test=workload` |
| Trigger latency at zero tap delay | at most 14 cycles | 11 cycles | bench `test=workload` |
| Outline | about 1.5:1 at 48% | aspect 1.499, 48.74% at the floorplan (47.94% at freeze) | `make check-floorplan`, run 11 |
| Die area | at most 3,122,300 um2 | 3,122,254 um2 | sign-off goal, run 11 |
| Pins, SRAM orientation, no TopMetal2 | plan | pass | `make check-floorplan`, run 11 |
| Signal layers | Metal1 to Metal5 | pass | sign-off routing check, run 11 |
| Static IR drop | at most 3% per rail | VDD 0.78 mV (0.065%), VSS 0.85 mV (0.071%) at 134.2 mW | sign-off, run 11 |
| DRC, LVS, antenna | no marker | pass | sign-off, run 11 |
| Crosspoint track usage | reported | Metal2 22.0%, Metal3 30.3%, Metal4 18.9%, Metal5 13.2% | `make xpoint-tracks`, run 11 |
| Size | about 32,000 cells (planned) | 78,753 cells after synthesis at 8 beams (open against the plan) | sign-off, run 11; run 01 |

The beam count is 8, the smallest of the planned range, because even that is far above the
planned 32,000 cells (run 01). The IR figure feeds the block over all its TopMetal1 straps, which
are its supply pins. The clocking section of the specification sets two targets of the project's
own that run 11 misses: a mean `clk` insertion delay of at most 2.0 ns (2.55 ns at the slow
corner) and an SRAM clock at most 1.0 ns ahead of its capture flip-flops (1.26 to 1.28 ns);
`runs/09-clock-tree.rst` gives the cause. Neither is a limit of the requirements.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog RTL, one module per file, top `stronsay_bft` |
| `model/` | bit-exact reference model (Python) |
| `tests/cases/` | vectors written by `gen_cases.py` from the model |
| `tb/` | self-checking testbench |
| `tests/scan/`, `tests/xcheck/` | scan shift simulation of a netlist, four-state reset check of the RTL |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS configuration and the project's Tcl for floorplan, pins, power grid, scan, reset tree, clock tree, repair, ECO and hand-off views |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the
ihp-sg13g2 kit (`$PDK_ROOT`).

## Commands

| Command | Does |
| --- | --- |
| `bash .ci/run` | the CI, `make ci`, which took 11.4 minutes on 3 cores from a clean checkout of commit 162c258, and 18.1 minutes at commit b011cac on 3 cores beside a sign-off run |
| `make ci` | function checks (bench, coverage, mutants), reset X check, flow to global placement with its checks, early sign-off |
| `make bench` | the testbench runs under `signoff` |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make place`, `make cts`, `make route`, `make final` | the flow to that stage, in `build/flow` |
| `make eco` | the scripted ECO on the routed database, then its final report and GDS |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/views` |
| `make signoff` | the whole flow to GDS with the ECO and the views, then `signoff run signoff/stronsay_bft.toml --record` and the project's own checks (views read-back, handed-over SDC, scan shift, floorplan, clock report, crosspoint track usage); 2 h 04 min on eight cores (run 11) |

`build/` may be a link to a folder elsewhere; everything under it is rebuilt from the
committed files.
