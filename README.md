# Stronsay-BFT

Stronsay-BFT is the beamformed self-trigger of an air-shower radio station chip. It takes eight
channels of 12-bit samples at 120 MHz, removes the strongest narrowband carrier from each channel
with an adaptive notch, delays the filtered samples by up to 1,024 samples in four
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs for the readout buffer, and forms eight beams whose power is
compared with a tracked noise level. A beam that crosses its threshold writes a 64-bit trigger
record into a four-entry FIFO. Configuration is over a 32-bit APB port on its own clock. The block
is one flat hard macro in IHP SG13G2 of 76,792 standard cells and four SRAMs.

![unit map of the routed design](runs/layout.png)

The picture is the unit map of the routed eco layout of run 06: notches red, delay buffers
orange, crosspoint blue, detectors green, trigger purple, register file pink, SRAMs grey.

**Status: not signed off.** The last sign-off run (run 06, on the layout after the scripted ECO)
ends SIGNOFF FAIL with 27 checks passing, DRC and LVS among them, and two failing: slack (setup
-0.787 ns and recovery -0.790 ns at the slow corner with maximum RC) and electrical (18 slew and 2
capacitance pins). Both stand in `signoff/pending` with their figures, beside one miss of the
project's own clock report, and with that list the two checks read OPEN (`signoff run --only
slack,electrical` on the same layout). The RTL passes its testbench bit-exact against the reference model,
and the function checks (bench, coverage, mutants, gate-level simulation) pass.

The RTL is frozen at commit e3ca939, its last change. The outline is fixed with it: die 2,156.64 x 1,447.74 um
(3,122,254 um2), core 2,136.48 x 1,425.06 um (3,044,612 um2).

## Targets and measured results

Figures are from sign-off run 06 (`runs/06-eco.rst`, flow scripts of commit 5fb664b) unless the
source says otherwise.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Compute clock, setup at the slow corner | 8.333 ns, slack at least 0 | -0.787 ns, 108 of 16,197 endpoints (open) | run 06 |
| Recovery at the slow corner | slack at least 0 | -0.790 ns, 267 endpoints (open) | run 06 |
| Hold, every mode and corner | slack at least 0 | +0.016 ns worst | run 06 |
| APB clock | 50 MHz | met in both modes | run 06 |
| Scan shift | 25 MHz | setup +2.22 ns, hold +0.026 ns in shift; eight chains shift in simulation | run 06, `make scan-check` |
| Port budgets (3.3, 3.8, 4.6, 10 ns) | as stated | held by sign-off's sdc and slack checks; port registers within 0.115 ns of the mean clock arrival | run 06 |
| Slew, capacitance, fanout | kit limits, fanout 8 | 18 slew and 2 capacitance pins over (open) | run 06 |
| Throughput | every beam on every sample | 100% of workload samples bit-exact | bench `test=workload` |
| Trigger latency at zero tap delay | at most 14 cycles | 11 cycles | bench `test=workload` |
| Outline | about 1.5:1 at 48% | aspect 1.499, 47.94% at the floorplan | `make check-floorplan`, run 06 |
| Pins, SRAM orientation, no TopMetal2 | plan | pass | `make check-floorplan`, run 06 |
| Signal layers | Metal1 to Metal5 | pass | sign-off routing check, run 06 |
| Static IR drop | at most 3% per rail | 1.12 mV (0.09%) at 132.9 mW | run 06 |
| DRC, LVS, antenna | no marker | pass | run 06 |
| Size | about 32,000 cells (planned) | 73,393 logic cells at 8 beams (open against the plan) | run 06, run 01 |

The beam count is 8, the smallest of the planned range, because even that is far above the
planned 32,000 cells (run 01). The IR figure feeds the block over all its TopMetal1 straps, which
are its supply pins.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog RTL, one module per file, top `stronsay_bft` |
| `model/` | bit-exact reference model (Python) |
| `tests/cases/` | vectors written by `gen_cases.py` from the model |
| `tb/` | self-checking testbench |
| `tests/scan/`, `tests/xcheck/` | scan shift simulation of a netlist, four-state reset check of the RTL |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS configuration and the project's Tcl for floorplan, pins, power grid, scan and repair |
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
| `bash .ci/run` | the CI, `make ci`, which took 11.4 minutes on 3 cores from a clean checkout of commit 162c258 |
| `make ci` | function checks (bench, coverage, mutants), reset X check, flow to global placement with its checks, early sign-off |
| `make bench` | the testbench runs under `signoff` |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make place`, `make cts`, `make route`, `make final` | the flow to that stage, in `build/flow` |
| `make eco` | the scripted ECO on the routed database, then its final report and GDS |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/views` |
| `make signoff` | the whole flow to GDS with the ECO, then `signoff run signoff/stronsay_bft.toml` and the project's own checks (scan shift, floorplan, clock report, crosspoint track usage) |

`build/` may be a link to a folder elsewhere; everything under it is rebuilt from the
committed files.
