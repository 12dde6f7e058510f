# Eriskay-ESW

Eriskay-ESW is the embedded function switch of a four-host 100 GbE SmartNIC. It takes wire receive and host transmit traffic on one 256-bit AXI4-Stream, looks each frame up in a hashed flow table of 1,024 entries, applies a VLAN push, pop or rewrite, and sends the frame to the uplink, to one of 64 host functions, or back through a 16 KB recirculation buffer (hairpin loopback). Configuration arrives in-band. The block is one flat hardened level, top module `esw`, on ASAP7 with M8 and M9 removed, at 1.0 GHz core clock and 390.625 MHz MAC clock, with eight SRAM macros.

![routed esw](runs/route-27.png)

The picture is the routed block of run route-27, the release 2.0 layout, which the release run route-28 rebuilt: recirculation and flow-table memories in facing pairs on the north edge, uplink register files on the south edge, and M7 left empty in three reserved bands. The 43 spare clusters are too small to show.

## Release 2.0

Release 2.0 is an all-layer revision of release 1.4 (commit 73f3ce2) that reworks the clock trees and hold repair for power and cells. The function at the ports, the ports, the outline, the memories, the LEF and every target of release 1.4 stay, and so do the flow's margins (hold repair 20 ps, 80 ps of setup kept by it). Release 1.4 is rebuilt from its commit by `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` in a clean checkout of it.

- Each delay-line stage stores its 288 bits in nine slices of 32, each behind a clock gate of its own with the stage's enable; the slices are groups of bits taken from where the bits lay on release 1.4's routed layout (`scripts/delay_line_groups.py`). The gates stay `ICGx1`. The whole block is proved equal to release 1.4's RTL under free registers, and the delay line register by register (`make equivalence-release`), a proof whose search passed in 20 of 30 runs on the same inputs (Known weaknesses).
- The six gates of a slice hang from one tree buffer, and each gate drives its flops through one buffer, so a stage and the next part at that buffer. Leaves take up to 64 sinks within 70 um. After the repairs, the root and trunk buffer sizes are chosen to bring each clock's mean arrival, counted from the clock pin, back to release 1.4's.
- The scan chains are ordered by clock gate, then by clock arrival, and start at a flop that is clocked no later than the mean; scan flops stay RVT.
- `make estimate` judges a layout on the database after the tree, `make clock-tree-report` reports each tree, and sign-off judges the release's power and hold goals (`signoff/esw.toml`).
- The spare plan covers the bins beside the macros too, where repair still puts cells: 43 clusters, 602 cells.

Goals of the release, each beside release 1.4's figure (runs/clock-tree-rework.rst):

| figure | release 1.4 | release 2.0 | goal |
|---|---|---|---|
| hold cells, register to register without logic | 975 | 331 | at most 250: missed |
| hold cells, scan links within and across gated groups | 1,068 | 537 | at most 550: met |
| hold cells, all classes | 2,996 | 2,177 | at most 1,800: missed |
| clock trees' power at SS, workload (buffers and gates) | 3.79 mW | 3.24 mW | at most 3.40 mW: met |
| sign-off power at SS, workload | 73.56 mW | 73.24 mW | less than 73.56 mW: met |
| sign-off hold, both modes | +11.8 ps FF, +24.3 ps SS | +14.3 ps FF, +27.5 ps SS | at least +10 ps: met |
| mean clock arrival, `core_clk`, SS and FF | 266.1, 160.8 ps | 278.7, 171.3 ps | within 5 ps: missed (+12.6, +10.5 ps) |
| mean clock arrival, `mac_clk`, SS and FF | 154.8, 89.6 ps | 154.5, 88.9 ps | within 5 ps: met |
| every other target of release 1.4 | met | met (Targets, below) | SIGNOFF PASS with the release bars |

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean checkout of 460de73, with no build folder and an empty HOME (run route-28, runs/release-2.0.rst), gave SIGNOFF PASS with 29 checks, the record among them, and the project's nine own checks passed.

## Targets

Figures are sign-off's, from route-27 (`make signoff --record`), whose layout the release run route-28 rebuilt, unless the row says otherwise.

| target | specification | measured |
|---|---|---|
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty, 5% OCV | +137.7 ps at SS, +278.0 ps at FF |
| MAC clock, setup | 390.625 MHz, 75 ps uncertainty | met (the setup slack above is the worst over both clocks) |
| hold | 10 ps uncertainty, SS and FF | +14.3 ps at FF and +27.5 ps at SS, in both modes |
| scan shift mode | 100 MHz | setup +7.54 ns at SS, hold +14.3 ps at FF; shift simulation of all 16 chains, 43 spare flops among them, passes |
| port budgets | ingress 0.4 ns, host egress 0.5 ns, uplink 0.9 ns | met; port registers within 38.2 ps of the mean clock arrival at SS (sign-off's limit 50 ps), 19.2 ps at FF |
| parser throughput | 1000 beats per 1000 cycles | 1000 (bench `test=workload`) |
| latency, first ingress beat to first egress beat | at most 20 core cycles | 19 (bench `test=latency`; host egress 10) |
| placed cells | about 52,000 | 30,804, of which 2,177 hold cells and 602 spares (`make hold-classes` on route-27) |
| SLVT share | at most 25% | 4.6% of 30,804 cells; the scan flops are RVT |
| outline | 1.4:1 at 50% starting utilization; die at most 35,769 um2 | die 223.776 x 159.840 um (35,768 um2), 1.400:1 |
| static IR drop | 3% per rail at SS (18.9 mV), memories at 6 and 1.5 mW; the block's share 2.5% (15.75 mV) | sign-off 1.60% (10.1 mV) on VSS, 1.56% on VDD, at 73.2 mW; drop solve of route-27 with each memory supply strip a node of its own 13.55 mV (2.15%), 17.62 mV with half of each memory's current on a quarter of its strips (estimates, see below) |
| layers | M1 to M7, reserved M7 bands empty | no M7 shape in a band; grid 63.0%, signals 0% of M7 track length; signals on M2 to M6; the LEF leaves the bands open and equals release 1.4's |
| DRC, LVS, routing | no marker beyond a stock block's | 0, LVS pass, 0 router violations |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 29 of 30 and 20 of 20 |
| spare cells | each cell within its unit's reach (20 to 30 um) of every kind; at most 4% of the cells at placement | 43 clusters, 602 cells, 2.21% at placement; reach 30 um in every unit (route-27's unit slack 142.5 ps or more); every cell within reach by 1.68 um or more at placement and 0.38 um on the routed block, the clock-tree buffers by 2.43 um (floorplan check) |
| metal-only change | frozen base layers, same limits, its own targets | none in release 2.0; the trial change on the release base (trial-5, nine spares, 26 nets) passes every check but frozen's M1 item, which is open on a 'tool:' row, with the merged M1 and the LEF equal to the base's |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the record and the release bars, and the nine own checks (route-28) |

The memories' timing and power rest on the kit's abstract fakeram views, so the slack into and out of them, the power and the drop are estimates.

## Status

The block is signed off at one level with the release bars. One row stands in signoff/pending, the `tool:` row of the trial change `esw-trial`, and none for the base: sign-off's `frozen` check counts every V1 via that a metal-only change puts on a cell's M1 pin as an M1 change, though the via's M1 enclosure lies inside the pin and the M1 drawing stays as it was. `make eco-signoff` therefore also compares the change's merged M1 drawing with the base's over the whole GDS (`scripts/check_m1_held.py`), and that comparison stands in for the item until the check can tell a V1 via from an M1 wire. Until then no metal-only change can end SIGNOFF PASS. Spares get no V1 stubs ahead of a change, because `frozen` would count a kept via under the live net that it joins (specification, section Metal-only change stage).

Open goals of release 2.0, each with its best figure and what limits it (runs/clock-tree-rework.rst):

- Hold cells between registers without logic: 331 against at most 250. The delay line's 675 pairs fell to 90; the 108 arbiter-to-delay-line and 69 parser pairs still part at level 3 of the tree, and their gates take other enables, so the delay line's remedy does not reach them. An arbiter split by the same groups was tried and added 545 cells on the ingress paths.
- Hold cells in all classes: 2,177 against at most 1,800. The classes left as they come rose from 953 to 1,309: paths through logic from 169 to 517, which the repair on global routes adds, and the input ports at 585.
- The core clock's mean arrival: 12.6 ps later at SS and 10.5 ps later at FF than release 1.4's, against 5 ps. The top of the core tree on this placement is late in wire as much as in cells, and the root and trunk sizes can only slow a tree. Four attempts are recorded (clustering, sizing, the root at the pin, a level less at the top), the last of which broke the port skew limit. The integration notes give the new means, to which the chip must balance.

Closed since release 1.4:

- Each delay-line stage is gated by slice, and the class between registers without logic went from 975 to 331 hold cells (finding 39).
- The scan link classes went from 1,068 to 537 hold cells, and the order's remaining cause, a fast flop on a short link within one leaf, was counted (item Scan links of the rework record).
- Hold at FF is +14.3 ps, where release 1.4 had +11.8 ps; release 1.4's worst path, `scan_in[9]` into chain 9's head, was traced and no longer sets it, and every input now meets hold without a driver at FF.
- The clock trees draw 3.24 mW (3.79 mW) with 735 buffers (911), and sign-off's power is 73.24 mW (73.56 mW).
- `make estimate` judges a layout before routing; its gap to sign-off was measured on release 1.4 and on the release layout (finding 41).
- The spare plan no longer leaves out the bins beside the macros, in the soft blockages and in the recirculation mouth.
- The trial change is retargeted to the release 2.0 base, with a buffer for a branch that grew longer (trial-5).

## Known weaknesses

- The drop rests on estimates. With half of each memory's current on its quarter of strips nearest the die's middle the solve gives 17.62 mV, within the whole limit of 18.9 mV but over the block's share of 15.75 mV, so the grid meets the block's share only if the real memories spread their current about as evenly as the solve assumes. That worst node lies on the eastern flow-table memory. The chip team must confirm the drop with the real memories' views.
- Without a driver, `scan_in[3]` misses hold by 2.5 ps at SS; every input meets it at FF, the least by 2.6 ps. With the specification's driver the block meets hold by +14.3 ps at FF and +27.5 ps at SS, and the views carry the requirement (integration notes, section Hold at the inputs). Hold repair is not run without the drivers.
- The core clock arrives 12.6 ps later at SS and 10.5 ps later at FF than in release 1.4 (goal 5 ps, open), so a chip balanced to release 1.4 must be balanced again to the integration notes' figures. Release 2.0's core tree has 59.6 ps of skew at SS (33.3 ps in release 1.4), and chain 11's head, `spare_04_flop_0`, arrives 38.2 ps before the mean at SS, against sign-off's port skew limit of 50 ps (20 ps or less in release 1.4).
- Hold cells stay above the release's goals: 331 between registers without logic (goal 250) and 2,177 in all (goal 1,800). Paths through logic take 517, of which the estimate after the tree sees 207, so an estimate judged on the classes with logic is the least certain (runs/clock-tree-rework.rst).
- `make equivalence-release` is not repeatable: the delay line's register-by-register proof, with the gate copies folded onto each stage's gate, passed in 20 of 30 runs on identical inputs and ended without an answer (exit 2) in the rest, and without the fold it failed in 6 of 6 runs in this release's session, where it had passed when written. The checker pairs registers by name or behaviour, so the proof does not show that the map's pairing is the one found. The block's proof under free registers passes. Neither runs in CI (runs/equivalence-release.rst).
- The estimate step, the scan link count and the clock tree report run outside CI, since they need the tree's database. `make estimate-bad` and `make scan-links-bad` passed on route-27 (each sees its script stop on its bad inputs); the clock tree report has no bad case.
- Global routing of route-27 left 131 tracks of overflow on 127 gcell edges, none short of tracks (98 in route-24). Detailed routing ended without violations.
- One mutant survives: the uplink FIFO's register-file write enable stuck at 1. It is taken as equivalent by reasoning, not by proof, and the bench asserts only the bound on uplink beats in flight that follows from it at the ports, which catches an overfill only while the pipeline is full.
- The 32-descriptor limit of recirculation cannot be reached from the ports, so it is not exercised.
- The model's rule for recirculation space rests on a stored frame being read without a gap in its first six beats, which the specification states and no proof covers. Space held by other frames is given to the model by the bench case by case, and no case puts at a limit the beats of a stored frame that are freed behind a short frame.
- Resets that overlap only inside the synchronizers, a second overlap during the handshake, and `up_tready` held low across an overlap are not driven. The random run's second round runs at the first seed's MAC phase.
- On the netlist the four-state reset run leaves `scan_out` unchecked, since the chains end in data flops without a reset.
- Placed cells are 30,804 against the plan's 52,000, spares included. No function was padded (runs/placement-first.rst).
- The spares' reach rests on each unit's worst setup slack (route-27: 142.5 ps or more) and on an estimate of the wire's delay (1.6 ps/um), not on timed fixes, and every unit takes the 30 um ceiling. The routed block's least margin is 0.38 um. Gates and buffers without a unit name take the tightest unit among their neighbours. The reach of the spares that a change leaves is not measured on the changed block, since the check refuses used spares.
- The trial change stays a test input. With its patch applied the config run sends most of its later frames to the exception function and checks little else, and a looped frame's later pass that finds a duplicate is not modelled.
- The SLVT share is 4.6% (2.5% in release 1.4), with the setup margin of hold repair.
- The memory placement script handles `SUBTABLES` = 2 only, and stops on another value.
- The first-beat flag of `in_tuser` is read only where a frame should start. A source that abandons a frame without `in_tlast` and starts another has the two joined.
- The timing models read outputs 4 to 15 ps worse than the block, because they cannot take back the clock-path pessimism that a port register shares with the register that the budgets count from (models-6). The LEF's open bands rest on the M7 share check of the layout, since the abstract script does not inspect the block's M7 wiring itself. The reading of the hand-off SDC on bad inputs runs in `make signoff`, not in CI, because it needs the routed netlist.

## Test

```
make ci
```

This runs the bench, coverage and mutants under the sign-off command, the bench on sixteen RTL copies that each lack one protection, the flow from synthesis to legal global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the floorplan and scan target check, the scan shift and four-state reset simulations and their bad cases, and the project's own checks on bad inputs. It ends with a line `N passed, N failed`. On a clean clone of commit 764a8f4 with an empty HOME it gave 12 passed, 0 failed, in 13 minutes 59 seconds, with the selftest's 58 cases; on 73f3ce2 it took 3 minutes 36 seconds, and the difference was not traced. `make signoff` rebuilds the block from a clean checkout and runs the whole sign-off, the views, the project's own checks on the routed layout, and every metal-only change in `eco/` with its own sign-off and own checks. Route-28 took 37 minutes 11 seconds at 8 threads with the trial change's sign-off beside it (route-27, alone, 32 minutes 20 seconds).

## Tools

The project needs the `signoff` command, which is the project's sign-off, and the tools listed in [tools/README.rst](tools/README.rst) with their versions and the step that each one runs, OpenROAD-flow-scripts in `$FLOW_HOME`, the installed ASAP7 kit, OpenROAD, KLayout, Verilator, and Tcl with tcllib's JSON package for the change stage. `build/` holds every result. `make place` runs the flow to placement, `make gds` to the routed GDS, `make views` builds the hand-off views, `make hold-classes` counts the hold cells of the routed block by class, `make clock-branches` shows where the launch and capture clocks of the largest class part in the tree and the derate they pay, `make power-groups` splits a sign-off run's power by group of cells, `make estimate` gives the hold cells by class, the worst slack of both modes and the power by group on the database after the clock trees, before routing, with the bench's workload as activity (`make estimate-bad` sees it stop on bad inputs), `make clock-tree-report STAGE=4_cts` (or `6_final`) reports each clock tree's insertion delay, skew, levels, buffers, gates and wire, `make model-compare` compares the timing models with the block, and `make grid-solve` solves the routed grid's drop with the memories' supply strips joined and apart, from the power of a sign-off run in `build/signoff/esw` (`GRID_SIGNOFF` names another). The solve needs Python with NumPy and pandas. `make unit-slack` reports each unit's worst setup slack, from which the spares' reach is derived. `make equivalence-release` proves the RTL equal to release 1.4's, the delay line register by register with its sliced registers renamed by a map generated from the bit order and the gate copies folded (a search that is not repeatable, see Known weaknesses), and the block as a whole, and `make equivalence-release-bad` sees the delay line proof refuse a map with two bits swapped (runs/equivalence-release.rst). `make eco ECO=FOLDER` builds a metal-only change on the routed base, `make eco-signoff ECO=FOLDER` signs it off and runs the own checks on it, `make eco-bench-base ECO=FOLDER` runs its bench patch on the released RTL, `make eco-picture ECO=FOLDER PICTURE_AREA="X0 Y0 X1 Y1"` draws its rerouted nets, and `make eco-trial` signs off the trial change.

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
| `eco/` | metal-only changes on the routed base, a folder each; release 2.0 has none, so the folder is absent |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records |
| `tests/cases/` | bad inputs for the own checks and the bench, their generator, and the trial metal-only change |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
