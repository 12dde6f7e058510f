# Eriskay-ESW

Eriskay-ESW is the embedded function switch of a four-host 100 GbE SmartNIC. It takes wire receive and host transmit traffic on one 256-bit AXI4-Stream, looks each frame up in a hashed flow table of 1,024 entries, applies a VLAN push, pop or rewrite, and sends the frame to the uplink, to one of 64 host functions, or back through a 16 KB recirculation buffer (hairpin loopback). Configuration arrives in-band. The block is one flat hardened level, top module `esw`, on ASAP7 with M8 and M9 removed, at 1.0 GHz core clock and 390.625 MHz MAC clock, with eight SRAM macros.

![routed esw](runs/route-14.png)

The picture is the routed block of run route-14, which the release run route-15 rebuilt byte for byte: recirculation and flow-table memories in facing pairs on the north edge, uplink register files on the south edge, and M7 left empty in three reserved bands.

## Release 1.0

Release 1.0 is commit f2a21d5 (tag `v1.0`). `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean checkout of it, with no build folder and an empty HOME, gave SIGNOFF PASS with 29 checks, the record and the release bars among them, and the project's eight own checks passed, in 37 minutes (run route-15, runs/release-1.0.rst). `make views` builds the hand-off views into `build/flow/results/asap7/esw/base/views/`, and doc/integration.rst lists them.

## Targets

Figures are sign-off's, from the release run route-15 on commit f2a21d5, unless the row says otherwise; route-14 on ce6af4b recorded the same figures in runs/signoff.csv.

| target | specification | measured |
|---|---|---|
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty, 5% OCV | +97.7 ps at SS, +266 ps at FF |
| MAC clock, setup | 390.625 MHz, 75 ps uncertainty | met (the setup slack above is the worst over both clocks) |
| hold | 10 ps uncertainty, SS and FF | +16.5 ps at FF, +28.1 ps at SS, in both modes |
| scan shift mode | 100 MHz | setup +7.53 ns at SS, hold +16.5 ps at FF; shift simulation of all 16 chains passes |
| port budgets | ingress 0.4 ns, host egress 0.5 ns, uplink 0.9 ns | met; port registers within 20 ps of the mean clock arrival |
| parser throughput | 1000 beats per 1000 cycles | 1000 (bench `test=workload`) |
| latency, first ingress beat to first egress beat | at most 20 core cycles | 19 (bench `test=latency`; host egress 10) |
| placed cells | about 52,000 | 32,416, of which 4,574 hold cells (runs/placement-first.rst, runs/hold-closure.rst) |
| SLVT share | at most 25% | 1.7% of 32,416 cells; the 10,006 scan flops are RVT |
| outline | 1.4:1 at 50% starting utilization; die at most 35,769 um2 | die 223.776 x 159.840 um (35,768 um2), 1.400:1; 50.3% at the floorplan, 53.2% routed |
| static IR drop | 3% per rail at SS (18.9 mV), memories at 6 and 1.5 mW | 2.56% (16.1 mV) on VSS, 2.52% on VDD, at 73.5 mW at SS (an estimate, see below) |
| layers | M1 to M7, reserved M7 bands empty | no M7 shape in a band; grid 50.3%, signals 2.6% of M7 track length; the LEF leaves the bands open |
| DRC, LVS, routing | no marker beyond a stock block's | 0, LVS pass, 0 router violations |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 29 of 30 and 20 of 20 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the record and the release bars (route-15); the project's eight own checks pass |

The memories' timing and power rest on the kit's abstract fakeram views, so the slack into and out of them, the power and the drop are estimates.

## Status

The block is signed off at one level and released as 1.0 (above). Route-14, `make signoff` with `--record` on a clean checkout of ce6af4b, wrote the figures, and route-15 compared them on the release commit. Nothing stands in signoff/pending, and no row has a `tool:` reason.

Closed since route-12:

- Hold closure by class (runs/hold-closure.rst). The scan chains are ordered again by leaf after the clock tree, the scan flops are RVT, the memory clocks lead by 80 ps, and hold repair after the tree uses the kit's hold cells at a margin of 20 ps without reaching its buffer limit. The hold cells fell from 12,852 to 4,574, and hold at FF rose from +2.9 ps to +16.5 ps.
- The testbench gaps (runs/bench-gaps.rst): a configuration frame between passes of a looped frame, the recirculation limits, and the uplink close beat, each stated in the interface document and checked. The reservation check failed on the RTL, and recirculation now holds a reservation until its frame is read out. Mutant 15 is taken as equivalent, with the reasoning in the specification and a bound asserted at the ports in every run.
- The drop is computed layer by layer from the grid (`scripts/grid_drop.py`, specification section Power grid) and set beside sign-off's figure.
- Hand-off views: `make views` builds GDS, LEF, Liberty at SS and FF, netlist, chain order, SPEF and stand-alone SDC for both modes into one folder. The LEF leaves the three M7 bands open and is checked by an own check. The Liberty views were compared with the block (runs/models.rst), and the integration notes (doc/integration.rst) give pins, clocks, hold at the inputs, resets, scan, power and the bands.
- The frozen outline is one of the specification's limits, and route-14 meets it.

Open: nothing that sign-off or the own checks fail. The known weaknesses below stay.

## Known weaknesses

- The drop is an estimate. Sign-off's 2.56% rests on the kit's abstract memory views, whose supply pins join each memory's 109 M4 supply strips at one node, so the memories carry the block's current along the north half of the die. The calculation of the grid without that path gives 24.8 mV on the M7 straps alone, over the 18.9 mV limit, and 5.9 mV with it. The chip team must confirm the drop with the real memories' views.
- The registers' paths without logic between them are now the largest class of hold cells (1,690). A delay line stage and the next one sit on different branches high in the clock tree and pay the derate of both. Building such branches from one buffer was not tried.
- Setup at SS fell from +148 ps to +98 ps, because the RVT flops are slower at SS and the memory clocks lead by 80 ps.
- One mutant survives: the uplink FIFO's register-file write enable stuck at 1. It is taken as equivalent by reasoning, not by proof, and the bench asserts only the bound on uplink beats in flight that follows from it at the ports, which catches an overfill only while the pipeline is full.
- The 32-descriptor limit of recirculation cannot be reached from the ports, so it is not exercised. A loopback with an `in_tuser` length of 0, and core and MAC resets that overlap after power-on, are neither specified nor tested.
- On the netlist the four-state reset run leaves `scan_out` unchecked, since the chains end in data flops without a reset.
- Placed cells are 32,416 against the plan's 52,000. No function was padded (runs/placement-first.rst).
- The memory placement script handles `SUBTABLES` = 2 only, and stops on another value.
- The first-beat flag of `in_tuser` is read only where a frame should start. A source that abandons a frame without `in_tlast` and starts another has the two joined.
- The timing models read outputs 4 to 19 ps worse than the block, because they cannot take back the clock-path pessimism that a port register shares with the register that the budgets count from. The LEF's open bands rest on the M7 share check of the layout, since the abstract script does not inspect the block's M7 wiring itself. The reading of the hand-off SDC on bad inputs runs in `make signoff`, not in CI, because it needs the routed netlist.

## Test

```
make ci
```

This runs the bench, coverage and mutants under the sign-off command, the bench on fifteen RTL copies that each lack one protection, the flow from synthesis to legal global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the floorplan and scan target check, the scan shift and four-state reset simulations and their bad cases, and the project's own checks on bad inputs. It ends with a line `N passed, N failed`. On a clean clone of commit f2a21d5 with an empty HOME it gave 12 passed, 0 failed, in about 15 minutes. `make signoff` rebuilds the block from a clean checkout and runs the whole sign-off, the views and the project's own checks on the routed layout; route-15 took 37 minutes at 8 threads.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and the tools listed in [tools/README.rst](tools/README.rst) with their versions and the step that each one runs, OpenROAD-flow-scripts in `$FLOW_HOME`, the installed ASAP7 kit, OpenROAD, KLayout, Verilator and Tcl. `build/` holds every result. `make place` runs the flow to placement, `make gds` to the routed GDS, `make views` builds the hand-off views, `make hold-classes` counts the hold cells of the routed block by class, and `make model-compare` compares the timing models with the block.

## Contents

| path | content |
|---|---|
| `rtl/` | Verilog of every unit, one module per file |
| `tb/`, `model/` | self-checking top-level testbench, reference model, macro and clock-gate simulation models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology derivation, layout hooks for OpenROAD-flow-scripts, views |
| `scripts/` | the project's own checks, and the calculation of the grid's drop |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records |
| `tests/cases/` | bad inputs for the own checks and the bench, and their generator |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
