# Eriskay-ESW

Eriskay-ESW is the embedded function switch of a four-host 100 GbE SmartNIC. It takes wire receive and host transmit traffic on one 256-bit AXI4-Stream, looks each frame up in a hashed flow table of 1,024 entries, applies a VLAN push, pop or rewrite, and sends the frame to the uplink, to one of 64 host functions, or back through a 16 KB recirculation buffer (hairpin loopback). Configuration arrives in-band. The block is one flat hardened level, top module `esw`, on ASAP7 with M8 and M9 removed, at 1.0 GHz core clock and 390.625 MHz MAC clock, with eight SRAM macros.

![routed esw](runs/route-18.png)

The picture is the routed block of run route-18, which the release runs route-20 and route-21 rebuilt byte for byte: recirculation and flow-table memories in facing pairs on the north edge, uplink register files on the south edge, and M7 left empty in three reserved bands. The 72 spare clusters are too small to show. runs/loop-length.png shows the 26 nets that the change of release 1.3 rerouted.

## Release 1.3

Release 1.3 is commit 41db0a2 (tag `v1.3`): the release 1.2 base with one metal-only change, `eco/loop_length`. A loopback whose `in_tuser` length is 32 bytes or less, or 16,349 bytes or more, now goes to the exception function unchanged (interface, section Destination; specification, section Loopback length limits). Release 1.2 lost such frames without trace when they reserved no beat, cut them with their VLAN edit applied when they reserved one, and after a push of 16,380 bytes or more held the recirculation buffer until a core reset. `make eco-bench-base ECO=eco/loop_length` shows these misses on the released RTL. The change ANDs the length term into `f_desc_free`, the bit that the lookup registers at E7 for dispatch's loop term, with ten spares, no spare flop and no clock change. It adds, removes, resizes and moves no cell and reroutes only the 26 nets that it touches. Its masks are V1 to V5 and M2 to M6. The base layers, M1, V6 and M7 stay as in release 1.2, and its LEF equals release 1.2's. The base's RTL and the scripts that build its layout are release 1.2's, and make rebuilds the base's DEF and netlist byte for byte.

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean checkout of 41db0a2, with no build folder and an empty HOME (run route-21, runs/release-1.3.rst), gave these verdicts:

- the base, `esw`, with the release bars: SIGNOFF PASS with 29 checks, the record among them, and the project's nine own checks passed;
- the change, `esw-loop-length`, without the release bars: SIGNOFF OPEN with 29 checks passed, the record among them. Its only open item is frozen's M1 item, a 'tool:' row (Status, below), so `--release` cannot pass it, and `make signoff` runs a change with `--record` or no flag, never `--release`. The merged M1 comparison that stands in passed, and so did the own checks on the changed block and the comparison of its LEF with the base's.

Release 1.3 is therefore signed off on the base, and its change is signed off but for that one row. Its hand-off views are the change's, built into `build/flow/results/asap7/esw/eco_loop_length/views/` (integration notes, section Release 1.3).

## Targets

Figures are sign-off's, from the release run route-21 on commit 41db0a2, unless the row says otherwise. Where the base and the change differ, both are given; length-3 recorded the change's figures in runs/signoff.csv, and route-19 the base's.

| target | specification | measured |
|---|---|---|
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty, 5% OCV | +142.1 ps at SS, +290 ps at FF (base and change) |
| MAC clock, setup | 390.625 MHz, 75 ps uncertainty | met (the setup slack above is the worst over both clocks) |
| hold | 10 ps uncertainty, SS and FF | +17.0 ps at FF in both modes; at SS +41.8 ps on the base, +41.1 ps on the change |
| scan shift mode | 100 MHz | setup +7.54 ns at SS, hold +17.0 ps at FF; shift simulation of all 16 chains, 72 spare flops among them, passes |
| port budgets | ingress 0.4 ns, host egress 0.5 ns, uplink 0.9 ns | met; port registers within 16 ps of the mean clock arrival |
| parser throughput | 1000 beats per 1000 cycles | 1000 (bench `test=workload`) |
| latency, first ingress beat to first egress beat | at most 20 core cycles | 19 (bench `test=latency`; host egress 10) |
| placed cells | about 52,000 | 32,949, of which 3,937 hold cells and 1,008 spares (`make hold-classes` on route-18) |
| SLVT share | at most 25% | 3.2% of 32,949 cells; the scan flops are RVT |
| outline | 1.4:1 at 50% starting utilization; die at most 35,769 um2 | die 223.776 x 159.840 um (35,768 um2), 1.400:1; 50.3% at the floorplan |
| static IR drop | 3% per rail at SS (18.9 mV), memories at 6 and 1.5 mW; the block's share 2.5% (15.75 mV) | sign-off 1.78% (11.2 mV) on VSS, 1.75% on VDD, at 73.7 mW; drop solve of route-18 with each memory supply strip a node of its own 15.24 mV (2.42%), 19.31 mV with half of each memory's current on a quarter of its strips (estimates, see below) |
| layers | M1 to M7, reserved M7 bands empty | no M7 shape in a band; grid 63.0%, signals 0% of M7 track length; signals on M2 to M6; the LEF leaves the bands open (route-18) |
| DRC, LVS, routing | no marker beyond a stock block's | 0, LVS pass, 0 router violations |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 29 of 30 and 20 of 20 |
| spare cells | each cell within its unit's reach (20 to 30 um) of every kind; at most 4% of the cells at placement | 72 clusters, 1,008 cells, 3.7% at placement; every cell within reach, by 1.4 um or more at placement and by 0.07 um or more on the routed block, clock-tree buffers left out (floorplan check) |
| metal-only change | frozen base layers, same limits, its own targets | loop_length: 28 checks pass, frozen's M1 item open on a 'tool:' row, merged M1 equal; 10 spares, 26 nets rerouted, no cell added, removed, resized or moved; masks V1 to V5 and M2 to M6; LEF equal to the base's; own checks 8 of 8 on the changed block |
| sign-off | SIGNOFF PASS | base: SIGNOFF PASS, 29 checks with the record and the release bars, and the nine own checks (route-21); change: SIGNOFF OPEN, 29 checks pass and frozen's M1 item is open on a 'tool:' row; the eight own checks pass (route-21) |

The memories' timing and power rest on the kit's abstract fakeram views, so the slack into and out of them, the power and the drop are estimates.

## Status

The base is signed off at one level, and release 1.3 adds one metal-only change (above). Two rows stand in signoff/pending, both `tool:` rows, one for the change `esw-loop-length` and one for the trial change `esw-trial`, and none for the base: sign-off's `frozen` check counts every V1 via that a metal-only change puts on a cell's M1 pin as an M1 change, though the via's M1 enclosure lies inside the pin and the M1 drawing stays as it was. `make eco-signoff` therefore also compares the change's merged M1 drawing with the base's over the whole GDS (`scripts/check_m1_held.py`), which found them equal on both changes, and that comparison stands in for the item until the check can tell a V1 via from an M1 wire. Until then no metal-only change can end SIGNOFF PASS, and release 1.3 as a whole is not signed off with the release bars.

Closed since release 1.2:

- The loopback length limits, as the change `eco/loop_length`, with its bench test written first and run on the released RTL, which shows the misses of release 1.2 (runs/loop-length.rst, design review findings 29 to 33).
- `make eco-signoff` runs the project's own checks on the changed block (scan shift of every chain, four-state reset on the patched RTL and the changed netlist, GDS layers, M7 share, SLVT share, LEF bands, hand-off SDC), compares the change's LEF with the base's (`scripts/compare_lef.py`) and its timing views with the changed block, and reports the layers that the change redraws. A change's variant is never rebuilt by the layout rules from its own synthesis.
- `make signoff` gives the base `--release` and a change `--record` or no flag.
- The spares' reach is measured on the routed block too (`make own-spare-reach`, one of the own checks).
- The change stage's design description and cone printer are Tcl (`flow/eco_design.tcl`, `flow/eco_cone.tcl`).
- `make eco-picture` draws a change's rerouted nets (runs/loop-length.png).

## Known weaknesses

- The drop rests on estimates. With half of each memory's current on its quarter of strips nearest the die's middle the solve gives 19.3 mV, over the whole limit of 18.9 mV, so the grid meets the block's share only if the real memories spread their current as evenly as the solve assumes. The worst node lies on the eastern flow-table memory, mostly under the east band. The chip team must confirm the drop with the real memories' views.
- Signals no longer use M7. The flow-table address paths lost about 22 ps in the flow's report when they left M7 (run g5), and setup has spread by about 45 ps from run to run. Route-18 has 142 ps.
- Global routing of route-18 left 57 tracks of overflow on 56 gcell edges, none short of tracks, at the south end of the recirculation channel (41 edges in route-16, one in release 1.0). Detailed routing ended without violations.
- Without a driver, `scan_in[6]` meets hold at FF by only 3.7 ps, and the timing views read `scan_in` hold up to 1.6 ps better than the block (models-4). Any driver covers it; with the specification's driver the block has +17.0 ps.
- The registers' paths without logic between them are the largest class of hold cells (1,564 of 3,873). A delay line stage and the next one sit on different branches high in the clock tree and pay the derate of both. Building such branches from one buffer was not tried.
- One mutant survives: the uplink FIFO's register-file write enable stuck at 1. It is taken as equivalent by reasoning, not by proof, and the bench asserts only the bound on uplink beats in flight that follows from it at the ports, which catches an overfill only while the pipeline is full.
- The 32-descriptor limit of recirculation cannot be reached from the ports, so it is not exercised. Core and MAC resets that overlap after power-on are neither specified nor tested.
- The model holds a looped frame's own reservation until its next pass is admitted, while the RTL frees it as the last beat is read out. A frame of few beats whose `in_tuser` length asks for more than half the buffer (8,177 to 16,348 bytes) can therefore be admitted on a later pass by the RTL where the model predicts the exception function. No test drives that case.
- On the netlist the four-state reset run leaves `scan_out` unchecked, since the chains end in data flops without a reset.
- Placed cells are 32,949 against the plan's 52,000, spares included. No function was padded (runs/placement-first.rst). The spares are 3.1% of them, against the plan's starting point of 1.5 to 2%, because their count follows from the reach and not from the cell count.
- The spares' reach rests on each unit's worst setup slack on route-17 and on an estimate of the wire's delay (1.6 ps/um), not on timed fixes. Gates and buffers without a unit name take the tightest unit among their neighbours, which is a rule of thumb. On the routed block `u_recirc` keeps only 0.07 um of margin, and the 829 clock-tree buffers are left out of the measure; one of them lies 0.09 um beyond its reach. The reach of the spares that a change leaves is not measured on the changed block, since the check refuses used spares.
- The trial change stays a test input. Its configuration stays open on the `tool:` row above. Run again after release 1.3 with the own checks that `make eco-signoff` now adds (trial-3), it gave the same verdict and figures, and its own checks, M1 and LEF comparisons passed. With its patch applied the config run sends most of its later frames to the exception function and checks little else, and a looped frame's later pass that finds a duplicate is not modelled.
- The loop_length change's length term takes gates from the clusters beside the reservation registers, 45 um west of the E7 register, and only the AND on its D from the cluster nearest to it, where the plan named the clusters nearest the E7 registers for all of them; the first edits that followed the plan more closely crossed six nets instead of one (runs/loop-length.rst).
- The SLVT share rose from 1.6% to 3.2% with the setup margin of hold repair.
- The memory placement script handles `SUBTABLES` = 2 only, and stops on another value.
- The first-beat flag of `in_tuser` is read only where a frame should start. A source that abandons a frame without `in_tlast` and starts another has the two joined.
- The timing models read outputs 4 to 21 ps worse than the block, because they cannot take back the clock-path pessimism that a port register shares with the register that the budgets count from. The LEF's open bands rest on the M7 share check of the layout, since the abstract script does not inspect the block's M7 wiring itself. The reading of the hand-off SDC on bad inputs runs in `make signoff`, not in CI, because it needs the routed netlist.

## Test

```
make ci
```

This runs the bench, coverage and mutants under the sign-off command, the bench on fifteen RTL copies that each lack one protection, the flow from synthesis to legal global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the floorplan and scan target check, the scan shift and four-state reset simulations and their bad cases, and the project's own checks on bad inputs. It ends with a line `N passed, N failed`. On a clean clone of commit 1a00f4a with an empty HOME it gave 12 passed, 0 failed, in 4 minutes 8 seconds. `make signoff` rebuilds the block from a clean checkout and runs the whole sign-off, the views, the project's own checks on the routed layout, and every metal-only change in `eco/` with its own sign-off and own checks. Route-21 took 24 minutes 36 seconds at 8 threads.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and the tools listed in [tools/README.rst](tools/README.rst) with their versions and the step that each one runs, OpenROAD-flow-scripts in `$FLOW_HOME`, the installed ASAP7 kit, OpenROAD, KLayout, Verilator, and Tcl with tcllib's JSON package for the change stage. `build/` holds every result. `make place` runs the flow to placement, `make gds` to the routed GDS, `make views` builds the hand-off views, `make hold-classes` counts the hold cells of the routed block by class, `make model-compare` compares the timing models with the block, and `make grid-solve` solves the routed grid's drop with the memories' supply strips joined and apart, from the power of a sign-off run in `build/signoff/esw` (`GRID_SIGNOFF` names another). The solve needs Python with NumPy and pandas. `make unit-slack` reports each unit's worst setup slack, from which the spares' reach is derived. `make eco ECO=FOLDER` builds a metal-only change on the routed base, `make eco-signoff ECO=FOLDER` signs it off and runs the own checks on it, `make eco-bench-base ECO=FOLDER` runs its bench patch on the released RTL, `make eco-picture ECO=FOLDER PICTURE_AREA="X0 Y0 X1 Y1"` draws its rerouted nets, and `make eco-trial` signs off the trial change.

## Contents

| path | content |
|---|---|
| `rtl/` | Verilog of every unit, one module per file |
| `tb/`, `model/` | self-checking top-level testbench, reference model, macro and clock-gate simulation models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology derivation, layout hooks for OpenROAD-flow-scripts, spare cells, the metal-only change stage, views |
| `scripts/` | the project's own checks, and the drop solve of the routed grid |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `eco.mk` | make rules of the metal-only change stage |
| `eco/loop_length/` | the change of release 1.3: RTL and bench patches, edits on the routed base, sign-off configuration |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records |
| `tests/cases/` | bad inputs for the own checks and the bench, their generator, and the trial metal-only change |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
