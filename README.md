# Stronsay-BFT

Stronsay-BFT is the beamformed self-trigger of an air-shower radio station chip. It takes eight
channels of 12-bit samples at 120 MHz, removes the strongest narrowband carrier from each channel
with an adaptive notch, delays the filtered samples by up to 1,024 samples in four
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs for the readout buffer, and forms eight beams whose power is
compared with a tracked noise level. A beam that crosses its threshold writes a 64-bit trigger
record into a four-entry FIFO. Configuration is over a 32-bit APB port on its own clock. The block
is one flat hard macro in IHP SG13G2 of 76,792 standard cells and four SRAMs.

![unit map of the placed design](runs/layout.png)

The picture is the unit map of the placed and clock-tree database of run 04: notches red, delay
buffers orange, crosspoint blue, detectors green, trigger purple, register file pink, SRAMs grey.

**Status: not signed off.** The RTL passes its testbench bit-exact against the reference model,
and the function checks of the sign-off (bench, coverage, mutants) pass in CI. The layout has met
timing at the slow corner through the clock tree and global routing. `signoff/pending` lists
what is open.

## Targets and measured results

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Compute clock, slow corner | 120 MHz (8.333 ns) | WNS -0.007 ns after the tree, +0.004 ns after global routing (flow's estimate) | runs 04, 05 |
| APB clock | 50 MHz | met in every run | runs 04, 05 |
| Scan shift | 25 MHz | shift mode passes the early sign-off; eight chains shift in simulation | `tests/scan`, run 03 |
| Hold at the fast corner | met | not yet measured after routing | |
| Port budgets (3.3, 3.8, 4.6, 10 ns) | as stated | written in `constraints/`, held by the early sign-off | CI |
| Throughput | every beam on every sample | 100% of workload samples bit-exact | bench `test=workload`, commit 17b54a5 on |
| Trigger latency at zero tap delay | at most 14 cycles | 11 cycles | bench `test=workload` |
| Outline | about 1.5:1 at 48% | core 2,136.48 x 1,425.06 um, aspect 1.499, 47.9% | run 04 |
| Pins and SRAM orientation | edges of the plan | held by `flow/check_floorplan.tcl` | CI |
| Signal layers | Metal1 to Metal5, no TopMetal2 | held by `flow/check_floorplan.tcl` | CI |
| Static IR drop | at most 3% per rail | not yet measured | |
| Size | about 32,000 cells (planned) | 70,312 logic cells at 8 beams | run 01 |

The beam count is 8, the smallest of the planned range, because even that is far above the
planned 32,000 cells (run 01).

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
| `doc/` | specification, interface, design review |
| `runs/` | run table and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the
ihp-sg13g2 kit (`$PDK_ROOT`).

## Commands

| Command | Does |
| --- | --- |
| `bash .ci/run` | the CI, `make ci` |
| `make ci` | function checks (bench, coverage, mutants), reset X check, flow to global placement with its checks, early sign-off |
| `make bench` | the testbench runs under `signoff` |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make place`, `make cts`, `make route`, `make final` | the flow to that stage, in `build/flow` |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/stronsay_bft.toml` and the project's own checks |

`build/` may be a link to a folder elsewhere; everything under it is rebuilt from the
committed files.
