# Eriskay-ESW

Eriskay-ESW is the embedded function switch of a four-host 100 GbE SmartNIC. It takes wire receive and host transmit traffic on one 256-bit AXI4-Stream, looks each frame up in a hashed flow table of 1,024 entries, applies a VLAN push, pop or rewrite, and sends the frame to the uplink, to one of 64 host functions, or back through a 16 KB recirculation buffer (hairpin loopback). Configuration arrives in-band. The block is one flat hardened level, top module `esw`, on ASAP7 with M8 and M9 removed, at 1.0 GHz core clock and 390.625 MHz MAC clock, with eight SRAM macros.

![routed esw](runs/route-16.png)

The picture is the routed block of run route-16, which the release run route-17 rebuilt byte for byte: recirculation and flow-table memories in facing pairs on the north edge, uplink register files on the south edge, and M7 left empty in three reserved bands.

## Release 1.1

Release 1.1 is commit 43461fe (tag `v1.1`). It changes the power grid so that the block meets its share of the drop limit without current through the memories, which the drop analysis of sign-off joins at one node each (specification, section Power grid). The RTL and the testbench are those of release 1.0 (commit f2a21d5, tag `v1.0`). `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean checkout of 43461fe, with no build folder and an empty HOME, gave SIGNOFF PASS with 29 checks, the record and the release bars among them, and the project's eight own checks passed, in 48 minutes (run route-17, runs/release-1.1.rst). Route-16, `--record` on df520b9, had written the figures in runs/signoff.csv, and its grid work is in runs/grid-release-1.1.rst. `make views` builds the hand-off views into `build/flow/results/asap7/esw/base/views/`, and doc/integration.rst lists them.

## Targets

Figures are sign-off's, from the release run route-17 on commit 43461fe, unless the row says otherwise; route-16 on df520b9 recorded the same figures in runs/signoff.csv.

| target | specification | measured |
|---|---|---|
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty, 5% OCV | +108.0 ps at SS, +266 ps at FF |
| MAC clock, setup | 390.625 MHz, 75 ps uncertainty | met (the setup slack above is the worst over both clocks) |
| hold | 10 ps uncertainty, SS and FF | +15.3 ps at FF, +35.8 ps at SS, in both modes |
| scan shift mode | 100 MHz | setup +7.54 ns at SS, hold +15.3 ps at FF; shift simulation of all 16 chains passes |
| port budgets | ingress 0.4 ns, host egress 0.5 ns, uplink 0.9 ns | met; port registers within 16 ps of the mean clock arrival |
| parser throughput | 1000 beats per 1000 cycles | 1000 (bench `test=workload`) |
| latency, first ingress beat to first egress beat | at most 20 core cycles | 19 (bench `test=latency`; host egress 10) |
| placed cells | about 52,000 | 31,683, of which 3,873 hold cells (runs/placement-first.rst; `make hold-classes` on route-16) |
| SLVT share | at most 25% | 1.6% of 31,683 cells; the scan flops are RVT |
| outline | 1.4:1 at 50% starting utilization; die at most 35,769 um2 | die 223.776 x 159.840 um (35,768 um2), 1.400:1; 50.3% at the floorplan, 52.9% routed |
| static IR drop | 3% per rail at SS (18.9 mV), memories at 6 and 1.5 mW; the block's share 2.5% (15.75 mV) | sign-off 1.76% (11.1 mV) on VSS, 1.70% on VDD, at 73.3 mW; drop solve of route-16 with each memory supply strip a node of its own 15.2 mV (2.41%), 19.3 mV with half of each memory's current on a quarter of its strips (estimates, see below) |
| layers | M1 to M7, reserved M7 bands empty | no M7 shape in a band; grid 63.0%, signals 0% of M7 track length; signals on M2 to M6; the LEF leaves the bands open |
| DRC, LVS, routing | no marker beyond a stock block's | 0, LVS pass, 0 router violations |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 29 of 30 and 20 of 20 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the record and the release bars (route-17); the project's eight own checks pass |

The memories' timing and power rest on the kit's abstract fakeram views, so the slack into and out of them, the power and the drop are estimates.

## Status

The block is signed off at one level and released as 1.1 (above). Nothing stands in signoff/pending, and no row has a `tool:` reason.

Closed since release 1.0:

- The split of the drop limit. The specification gives the block 2.5% (15.75 mV at SS) and the chip's M7 from its feed to the strap ends 0.5% (3.15 mV), with the reasoning.
- A drop solve that keeps each memory supply strip a node of its own (`make grid-solve`, `scripts/grid_solve.py`). With the strips joined it reproduces sign-off's map at every cell pin, memory node and strap end, on the release 1.0 layout and on route-16, and `make grid-solve-bad` shows the comparison failing on another map. It is a design calculation, not part of `make signoff`.
- A power grid designed from that solve: M7 straps at a 1.28 um pair pitch (59.8 um a rail against 43.5), wider M5 straps over the logic and over the memories, narrower via stacks from the rails, and signals up to M6. The release 1.0 grid drops 23.7 mV with the strips apart, and route-16 15.2 mV. Seven trial grids are recorded in runs/grid-release-1.1.rst, failures included. The first, sized from the line formula, missed the share by 1.0 mV.
- The LEF, the integration notes (feed points, current a strap end, the chip's share, a request for the real memories' current maps and supply views), the specification and the design review table (findings 18 to 22) follow the grid. The timing views were compared with the block again (models-3, runs/models.rst).

## Known weaknesses

- The drop rests on estimates. With half of each memory's current on its quarter of strips nearest the die's middle the solve gives 19.3 mV, over the whole limit of 18.9 mV, so the grid meets the block's share only if the real memories spread their current as evenly as the solve assumes. The worst node lies on the eastern flow-table memory, mostly under the east band. The chip team must confirm the drop with the real memories' views.
- Signals no longer use M7. The flow-table address paths lost about 22 ps in the flow's report when they left M7 (run g5), and the trial grids' setup spread by about 45 ps from run to run. Route-16 still has 108 ps.
- Global routing of route-16 left 41 gcell edges above the router's derated capacity, all with free tracks, at the south end of the recirculation channel, against one in release 1.0. Detailed routing ended without violations.
- Without a driver, `scan_in[14]` meets hold at FF by only 0.2 ps, and the timing views read `scan_in` hold up to 2.4 ps better than the block (models-3). Any driver covers it; with the specification's driver the block has +15.3 ps.
- The registers' paths without logic between them are the largest class of hold cells (1,564 of 3,873). A delay line stage and the next one sit on different branches high in the clock tree and pay the derate of both. Building such branches from one buffer was not tried.
- One mutant survives: the uplink FIFO's register-file write enable stuck at 1. It is taken as equivalent by reasoning, not by proof, and the bench asserts only the bound on uplink beats in flight that follows from it at the ports, which catches an overfill only while the pipeline is full.
- The 32-descriptor limit of recirculation cannot be reached from the ports, so it is not exercised. A loopback with an `in_tuser` length of 0, and core and MAC resets that overlap after power-on, are neither specified nor tested.
- On the netlist the four-state reset run leaves `scan_out` unchecked, since the chains end in data flops without a reset.
- Placed cells are 31,683 against the plan's 52,000. No function was padded (runs/placement-first.rst).
- The memory placement script handles `SUBTABLES` = 2 only, and stops on another value.
- The first-beat flag of `in_tuser` is read only where a frame should start. A source that abandons a frame without `in_tlast` and starts another has the two joined.
- The timing models read outputs 4 to 15 ps worse than the block, because they cannot take back the clock-path pessimism that a port register shares with the register that the budgets count from. The LEF's open bands rest on the M7 share check of the layout, since the abstract script does not inspect the block's M7 wiring itself. The reading of the hand-off SDC on bad inputs runs in `make signoff`, not in CI, because it needs the routed netlist.

## Test

```
make ci
```

This runs the bench, coverage and mutants under the sign-off command, the bench on fifteen RTL copies that each lack one protection, the flow from synthesis to legal global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the floorplan and scan target check, the scan shift and four-state reset simulations and their bad cases, and the project's own checks on bad inputs. It ends with a line `N passed, N failed`. On a clean clone of commit 43461fe with an empty HOME it gave 12 passed, 0 failed, in about 17 minutes. `make signoff` rebuilds the block from a clean checkout and runs the whole sign-off, the views and the project's own checks on the routed layout; route-16 took 35 minutes at 8 threads.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and the tools listed in [tools/README.rst](tools/README.rst) with their versions and the step that each one runs, OpenROAD-flow-scripts in `$FLOW_HOME`, the installed ASAP7 kit, OpenROAD, KLayout, Verilator and Tcl. `build/` holds every result. `make place` runs the flow to placement, `make gds` to the routed GDS, `make views` builds the hand-off views, `make hold-classes` counts the hold cells of the routed block by class, `make model-compare` compares the timing models with the block, and `make grid-solve` solves the routed grid's drop with the memories' supply strips joined and apart, from the power of a sign-off run in `build/signoff/esw` (`GRID_SIGNOFF` names another). The solve needs Python with NumPy and pandas.

## Contents

| path | content |
|---|---|
| `rtl/` | Verilog of every unit, one module per file |
| `tb/`, `model/` | self-checking top-level testbench, reference model, macro and clock-gate simulation models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology derivation, layout hooks for OpenROAD-flow-scripts, views |
| `scripts/` | the project's own checks, and the drop solve of the routed grid |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records |
| `tests/cases/` | bad inputs for the own checks and the bench, and their generator |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
