# Eriskay-ESW

Eriskay-ESW is the embedded function switch of a four-host 100 GbE SmartNIC. It takes wire receive and host transmit traffic on one 256-bit AXI4-Stream, looks each frame up in a hashed flow table of 1,024 entries, applies a VLAN push, pop or rewrite, and sends the frame to the uplink, to one of 64 host functions, or back through a 16 KB recirculation buffer (hairpin loopback). Configuration arrives in-band. The block is one flat hardened level, top module `esw`, on ASAP7 with M8 and M9 removed, at 1.0 GHz core clock and 390.625 MHz MAC clock, with eight SRAM macros.

![routed esw](runs/route-24.png)

The picture is the routed block of run route-24, which the release run route-26 rebuilt byte for byte: recirculation and flow-table memories in facing pairs on the north edge, uplink register files on the south edge, and M7 left empty in three reserved bands. The 40 spare clusters are too small to show.

## Release 1.4

Release 1.4 is commit 73f3ce2 (tag `v1.4`), an all-layer revision of release 1.3:

- The loopback length rule, which release 1.3 added as the metal-only change `eco/loop_length`, is part of the RTL. A loopback whose `in_tuser` length is 32 bytes or less, or 16,349 bytes or more, goes to the exception function unchanged (interface, section Destination). `eco/` holds no change.
- The interface states how recirculation space is freed, as the RTL has always done it: each beat as the arbiter takes it, and the unused rest of the reservation with the last beat. The model works out the space that a looped frame still holds at each pass's admission by that rule (runs/recirc-space.rst).
- The interface states what the ports do when the core and MAC resets overlap after power-on, and the bench run `reset_order` drives every order of assertion and release with uplink traffic in flight (runs/reset-order.rst). The RTL passed unchanged.
- The base is laid out again from the same floorplan and spare plan. The spares' reach, derived again from the new layout's setup slack, is 30 um in every unit, so the lattice holds 40 clusters (560 cells) where release 1.3 had 72 (1,008 cells). The LEF equals release 1.3's.

The function at the ports is release 1.3's, and the views change with the layout (integration notes, section Release 1.4). Release 1.3 is rebuilt from its commit, 41db0a2, by `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` in a clean checkout of it, and its README gives its verdicts.

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean checkout of 73f3ce2, with no build folder and an empty HOME (run route-26, runs/release-1.4.rst), gave SIGNOFF PASS with 29 checks, the record among them, and the project's nine own checks passed.

## Targets

Figures are sign-off's, from the release run route-26 on commit 73f3ce2, unless the row says otherwise. Its layout is byte for byte that of route-24, whose figures route-25 recorded in runs/signoff.csv.

| target | specification | measured |
|---|---|---|
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty, 5% OCV | +148.3 ps at SS, +288.7 ps at FF |
| MAC clock, setup | 390.625 MHz, 75 ps uncertainty | met (the setup slack above is the worst over both clocks) |
| hold | 10 ps uncertainty, SS and FF | +11.8 ps at FF and +24.3 ps at SS, in both modes |
| scan shift mode | 100 MHz | setup +7.56 ns at SS, hold +11.8 ps at FF; shift simulation of all 16 chains, 40 spare flops among them, passes |
| port budgets | ingress 0.4 ns, host egress 0.5 ns, uplink 0.9 ns | met; port registers within 20 ps of the mean clock arrival |
| parser throughput | 1000 beats per 1000 cycles | 1000 (bench `test=workload`) |
| latency, first ingress beat to first egress beat | at most 20 core cycles | 19 (bench `test=latency`; host egress 10) |
| placed cells | about 52,000 | 31,643, of which 2,996 hold cells and 560 spares (`make hold-classes` on route-24) |
| SLVT share | at most 25% | 2.5% of 31,643 cells; the scan flops are RVT |
| outline | 1.4:1 at 50% starting utilization; die at most 35,769 um2 | die 223.776 x 159.840 um (35,768 um2), 1.400:1 |
| static IR drop | 3% per rail at SS (18.9 mV), memories at 6 and 1.5 mW; the block's share 2.5% (15.75 mV) | sign-off 1.78% (11.2 mV) on VSS, 1.73% on VDD, at 73.5 mW; drop solve of route-24 with each memory supply strip a node of its own 15.12 mV (2.40%), 19.20 mV with half of each memory's current on a quarter of its strips (estimates, see below) |
| layers | M1 to M7, reserved M7 bands empty | no M7 shape in a band; grid 63.0%, signals 0% of M7 track length; signals on M2 to M6; the LEF leaves the bands open |
| DRC, LVS, routing | no marker beyond a stock block's | 0, LVS pass, 0 router violations |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 29 of 30 and 20 of 20 |
| spare cells | each cell within its unit's reach (20 to 30 um) of every kind; at most 4% of the cells at placement | 40 clusters, 560 cells, 2.1% at placement; reach 30 um in every unit (derived from route-22's slack); every cell within reach by 1.06 um or more at placement and on the routed block, the clock-tree buffers by 1.87 um (floorplan check) |
| metal-only change | frozen base layers, same limits, its own targets | none in release 1.4; the trial change on the release base (trial-4) passes every check but frozen's M1 item, which is open on a 'tool:' row, with the merged M1 and the LEF equal to the base's |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the record and the release bars, and the nine own checks (route-26) |

The memories' timing and power rest on the kit's abstract fakeram views, so the slack into and out of them, the power and the drop are estimates.

## Status

The block is signed off at one level with the release bars. One row stands in signoff/pending, the `tool:` row of the trial change `esw-trial`, and none for the base: sign-off's `frozen` check counts every V1 via that a metal-only change puts on a cell's M1 pin as an M1 change, though the via's M1 enclosure lies inside the pin and the M1 drawing stays as it was. `make eco-signoff` therefore also compares the change's merged M1 drawing with the base's over the whole GDS (`scripts/check_m1_held.py`), which found them equal, and that comparison stands in for the item until the check can tell a V1 via from an M1 wire. Until then no metal-only change can end SIGNOFF PASS. Spares get no V1 stubs ahead of a change, because `frozen` would count a kept via under the live net that it joins (specification, section Metal-only change stage).

Closed since release 1.3:

- The loopback length rule is in the RTL, bench and model, and `eco/loop_length` and its pending row are gone.
- The interface and the model follow the RTL's rule for recirculation space. The recirc run drives frames of 259 and 260 beats and of 9,600 bytes looped twice, two-beat frames asking for 8,192 to 16,348 bytes, alone and behind held space, and pushed cases at 8,184 to 8,189 bytes. Seven cases failed on the model as it stood (run space-1) and pass on the corrected one (design review findings 34 and 35).
- Core and MAC resets that overlap after power-on are specified and tested (run `reset_order`, 45 rounds over five MAC phases). The random run became one run of two rounds to make room, since the sign-off command allows twelve bench runs. A sixteenth bench bad case keeps the discard count through a core reset during a MAC reset.
- The bench's power-on holds both resets together for 16 MAC cycles, as the interface asks, where it held them for about 3.
- The spares' reach was derived again, and sites keep 1.5 um more from the recirculation mouth (runs/release-1.4.rst).
- The trial change is retargeted to the release 1.4 sources and base (trial-4).
- `make clock-branches` and `make power-groups` give the starting figures of a clock tree rework (runs/clock-tree-start.rst).
- `make scan-links` counts the scan links by cause with their hold cells. Ordering the chains by clock gate took the scan link classes from 1,068 to 964 hold cells on a routed layout that was not signed off (run records Scan links by cause, and Hold trace at FF, release 1.4).

## Known weaknesses

- The drop rests on estimates. With half of each memory's current on its quarter of strips nearest the die's middle the solve gives 19.2 mV, over the whole limit of 18.9 mV, so the grid meets the block's share only if the real memories spread their current as evenly as the solve assumes. The worst node lies on the eastern flow-table memory. The chip team must confirm the drop with the real memories' views.
- Without a driver, `scan_in[9]` misses hold by 5.2 ps at FF and 10.4 ps at SS, where every input of release 1.3 met it by 3.7 ps or more. With the specification's driver the block meets hold by +11.8 ps at FF, and the views carry the requirement (integration notes, section Hold at the inputs). Hold repair is not run without the drivers.
- Hold at FF has 11.8 ps, against 17.0 ps in release 1.3. The worst path is `scan_in[9]` into chain 9's head, whose one hold cell was judged on an estimated port wire that routing made about 14 ps faster.
- The registers' paths without logic between them are the largest class of hold cells (975 of 2,996). A delay-line stage and the next one sit on different branches high in the clock tree and pay the derate of both, 8.9 ps a pair on average (runs/clock-tree-start.rst).
- Global routing of route-24 left 98 tracks of overflow on 97 gcell edges, none short of tracks (57 in route-18). Detailed routing ended without violations.
- One mutant survives: the uplink FIFO's register-file write enable stuck at 1. It is taken as equivalent by reasoning, not by proof, and the bench asserts only the bound on uplink beats in flight that follows from it at the ports, which catches an overfill only while the pipeline is full.
- The 32-descriptor limit of recirculation cannot be reached from the ports, so it is not exercised.
- The model's rule for recirculation space rests on a stored frame being read without a gap in its first six beats, which the specification states and no proof covers. Space held by other frames is given to the model by the bench case by case, and no case puts at a limit the beats of a stored frame that are freed behind a short frame.
- Resets that overlap only inside the synchronizers, a second overlap during the handshake, and `up_tready` held low across an overlap are not driven. The random run's second round runs at the first seed's MAC phase.
- On the netlist the four-state reset run leaves `scan_out` unchecked, since the chains end in data flops without a reset.
- Placed cells are 31,643 against the plan's 52,000, spares included. No function was padded (runs/placement-first.rst).
- The spares' reach rests on each unit's worst setup slack on route-22 and on an estimate of the wire's delay (1.6 ps/um), not on timed fixes, and every unit now takes the 30 um ceiling. Gates and buffers without a unit name take the tightest unit among their neighbours. The reach of the spares that a change leaves is not measured on the changed block, since the check refuses used spares.
- The trial change stays a test input. With its patch applied the config run sends most of its later frames to the exception function and checks little else, and a looped frame's later pass that finds a duplicate is not modelled.
- The SLVT share is 2.5%, with the setup margin of hold repair.
- The memory placement script handles `SUBTABLES` = 2 only, and stops on another value.
- The first-beat flag of `in_tuser` is read only where a frame should start. A source that abandons a frame without `in_tlast` and starts another has the two joined.
- The timing models read outputs 4 to 21 ps worse than the block, because they cannot take back the clock-path pessimism that a port register shares with the register that the budgets count from (models-5). The LEF's open bands rest on the M7 share check of the layout, since the abstract script does not inspect the block's M7 wiring itself. The reading of the hand-off SDC on bad inputs runs in `make signoff`, not in CI, because it needs the routed netlist.

## Test

```
make ci
```

This runs the bench, coverage and mutants under the sign-off command, the bench on sixteen RTL copies that each lack one protection, the flow from synthesis to legal global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the floorplan and scan target check, the scan shift and four-state reset simulations and their bad cases, and the project's own checks on bad inputs. It ends with a line `N passed, N failed`. On a clean clone of commit 73f3ce2 with an empty HOME it gave 12 passed, 0 failed, in 3 minutes 36 seconds. `make signoff` rebuilds the block from a clean checkout and runs the whole sign-off, the views, the project's own checks on the routed layout, and every metal-only change in `eco/` with its own sign-off and own checks. Route-26 took 9 minutes 58 seconds at 8 threads.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and the tools listed in [tools/README.rst](tools/README.rst) with their versions and the step that each one runs, OpenROAD-flow-scripts in `$FLOW_HOME`, the installed ASAP7 kit, OpenROAD, KLayout, Verilator, and Tcl with tcllib's JSON package for the change stage. `build/` holds every result. `make place` runs the flow to placement, `make gds` to the routed GDS, `make views` builds the hand-off views, `make hold-classes` counts the hold cells of the routed block by class, `make clock-branches` shows where the launch and capture clocks of the largest class part in the tree and the derate they pay, `make power-groups` splits a sign-off run's power by group of cells, `make estimate` gives the hold cells by class, the worst slack of both modes and the power by group on the database after the clock trees, before routing, with the bench's workload as activity (`make estimate-bad` sees it stop on bad inputs), `make clock-tree-report STAGE=4_cts` (or `6_final`) reports each clock tree's insertion delay, skew, levels, buffers, gates and wire, `make model-compare` compares the timing models with the block, and `make grid-solve` solves the routed grid's drop with the memories' supply strips joined and apart, from the power of a sign-off run in `build/signoff/esw` (`GRID_SIGNOFF` names another). The solve needs Python with NumPy and pandas. `make unit-slack` reports each unit's worst setup slack, from which the spares' reach is derived. `make equivalence-release` proves the RTL equal to release 1.4's, the delay line register by register with its sliced registers renamed by a map generated from the bit order, and the block as a whole, and `make equivalence-release-bad` sees the delay line proof refuse a map with two bits swapped (runs/equivalence-release.rst). `make eco ECO=FOLDER` builds a metal-only change on the routed base, `make eco-signoff ECO=FOLDER` signs it off and runs the own checks on it, `make eco-bench-base ECO=FOLDER` runs its bench patch on the released RTL, `make eco-picture ECO=FOLDER PICTURE_AREA="X0 Y0 X1 Y1"` draws its rerouted nets, and `make eco-trial` signs off the trial change.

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
| `eco/` | metal-only changes on the routed base, a folder each; release 1.4 has none, so the folder is absent |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records |
| `tests/cases/` | bad inputs for the own checks and the bench, their generator, and the trial metal-only change |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
