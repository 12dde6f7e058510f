# Eriskay-ESW

Eriskay-ESW is the embedded function switch of a four-host 100 GbE SmartNIC. It takes wire receive and host transmit traffic on one 256-bit AXI4-Stream, looks each frame up in a hashed flow table of 1,024 entries, applies a VLAN push, pop or rewrite, and sends the frame to the uplink, to one of 64 host functions, or back through a 16 KB recirculation buffer (hairpin loopback). Configuration arrives in-band. It is one flat hardened block, top module `esw`, on ASAP7 with M8 and M9 removed, at 1.0 GHz core clock and 390.625 MHz MAC clock, with eight SRAM macros, delivered at two levels of one RTL. A third level with a flow table of 1,536 entries and nine SRAM macros is in progress.

![routed esw](runs/route-37.png)

The picture is the routed block `esw` of run route-37, laid out again from release 2.0's floorplan after the uplink FIFO's reset change: recirculation and flow-table memories in facing pairs on the north edge, uplink register files on the south edge, and M7 left empty in three reserved bands. The spare clusters are too small to show.

![routed esw-compact](runs/route-38.png)

The picture is the compact derivative `esw-compact` of run route-38, laid out again from release 3.1's floorplan after the same change: both memory pairs on the north edge, centred, with 14 um channels that lie partly under the bands, and the register files on the south edge beside the uplink pins.

## Levels

| level | configuration | build variant | die | starting utilization | release | layout |
|---|---|---|---|---|---|---|
| `esw` | `signoff/esw.toml` | `base` | 223.776 x 159.840 um (35,768 um2) | 50% | 2.0, laid out again for the uplink reset change | route-37 |
| `esw-compact` | `signoff/esw-compact.toml` | `compact` | 196.56 x 140.40 um (27,597 um2) | 65% | 3.1, laid out again for the uplink reset change | route-38 |
| `esw-large` | `signoff/esw-large.toml` | `large` | 241.92 x 172.80 um (41,804 um2) | 50% | 4.0, in progress | floorplan lgrt-1, at global route |

The block and the compact have the same RTL, function, ports and pin order, pin edges and layers, clocks, modes, memories, port budgets and targets. The large-table level `esw-large` is the same RTL with three flow-table subtables in place of two, set by the define `ESW_SUBTABLES=3` in its design file `design-large.json`, so its flow table, the width of its compare and select, its macro count and its die differ; everything else is the block's. Each level has its own limits file from the specification. `LEVEL` selects the level in every make target and defaults to `esw`; no two levels share a build or sign-off folder. Each level is built and signed off on its own:

```
make gds views NUM_CORES=8                          # esw, in build/flow/results/asap7/esw/base
make gds views LEVEL=esw-compact NUM_CORES=8        # esw-compact, in build/flow/results/asap7/esw/compact
make signoff-level LEVEL=esw-compact NUM_CORES=8    # one level: layout, views, sign-off, own checks, trial change
make signoff NUM_CORES=8                            # the block and the compact side by side, then the LEF comparison
make grt LEVEL=esw-large NUM_CORES=4                # esw-large to global route, in build/flow/results/asap7/esw/large
```

The block's results on this commit are those of route-37, laid out again for the uplink FIFO's reset change: `make own-block-held`, one of the block's own checks, compares its routed DEF, netlist, chain order and LEF with route-37's hashes (`runs/route-37.sha256`), and the release run route-39 rebuilt them byte for byte from a clean clone, the compact's route-38 as well. Both levels' LEF views are byte for byte route-27's and route-35's. Release 2.0's layout, route-27, is rebuilt byte for byte from a checkout of 76881de (run r27-ref2).

## Uplink after a core reset

After a core reset alone the uplink FIFO's reader sent the beats that it had already read and the close beat before it acknowledged the writer. Each of those transfers needs `up_tready`, so while the MAC paused the uplink the writer stayed halted and discarded every uplink frame that the block took after its clear. The reader now takes the write pointer and acknowledges at once, and still sends those beats and the close beat before any later entry; writes are halted for no more than 9 core cycles and 7 MAC cycles after the reset, well before `in_tready` rises (Eriskay-ESW interface, section Core reset alone). The Gray write pointer's path into its synchronizer, which sets the uplink latency, now has a bound of its own (runs/uplink-reset.rst).

- The `core_reset` run drives a core reset while `up_tready` is low, once with an uplink frame part sent and once with one read ahead and unsent, then six uplink and six host frames; the uplink frames must leave whole once `up_tready` rises and the discard count must read 0. On the RTL before the change it fails in both cases (bf-1).
- The latency run aims uplink frames at all 64 phases of `core_clk` against `mac_clk`, 40 ps apart, and measures from the bench's own record of the transfer (the model's ingress time holds whole nanoseconds, which read every latency 0.5 ns short). `latency_cycles` is 20, the specification's bound, at 19.234 ns for the worst phase.
- `constraints/func.sdc` bounds the pointer's path to its first synchronizer stage to 300 ps. `make pointer-path` adds the path, the stage's setup and the clock offsets at its registers against the 760 ps that the latency derivation leaves: at most 281.5 ps at SS on route-37 and 307.3 ps on route-38.
- Function on all three levels (fn-41e, fn-41c, fn-41l): coverage 100% of lines and branches, 29 of 30 mutants and 20 of 20, throughput 1000, latency 20.
- The block and the compact were laid out again from synthesis (route-37, route-38). Their LEF views are byte for byte those of route-27 and route-35. On the first layout `scan_in[6]` met chain 6's head with no cell between, which failed sign-off's electrical check and left +6.9 ps of hold, so each `scan_in` that meets logic now gets a buffer at its pin once the chains are ordered at the tree stage.

| figure | block, route-27 | block, route-37 | compact, route-35 | compact, route-38 | goal |
|---|---|---|---|---|---|
| setup at SS, `func` | +137.7 ps | +138.4 ps | +148.5 ps | +132.6 ps | met with the flow's margins: met |
| sign-off hold, both modes | +14.3 ps FF, +27.5 ps SS | +15.1 ps FF, +30.2 ps SS | +18.0 ps FF, +37.6 ps SS | +12.2 ps FF, +31.2 ps SS | at least +10 ps: met |
| port registers from the mean, SS | 38.2 ps | 31.9 ps | 13.8 ps | 16.1 ps | compact at most 20 ps: met |
| power at SS, workload | 73.24 mW | 73.74 mW | 73.02 mW | 73.27 mW | block at most 73.55 mW, compact 73.24 mW: missed on both |
| clock trees' power at SS | 3.24 mW | 3.62 mW | 3.31 mW | 3.44 mW | block at most 3.40 mW: missed |
| drop: sign-off, solve even, solve worst quarter | 10.1, 13.55, 17.62 mV | 9.83, 14.59, 18.48 mV | 10.3, 13.45, 15.81 mV | 10.4, 13.88, 15.93 mV | 18.9 mV at sign-off, 15.75 mV even: met |
| global-route overflow | 131 tracks | 53 tracks | 11 tracks | 18 tracks, 1 on M4 | compact within its pass line: missed by 1 track on M4 |
| placed cells, of them hold cells | 30,804, 2,177 | 31,002, 2,154 | 31,361, 2,927 | 31,139, 2,655 | |
| DRC, LVS, router violations | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0: met |

The new placements spread gated register banks wider than route-27's: ten delay-line slices over 100 um (up to 143 um, against 84 um at most on route-27) and several function registers of the configuration unit. The tree builder then takes more buffers and wire below those gates, and the clock buffers draw 3.40 mW against route-27's 3.04 mW. Release 2.0's power goals, which the flow met on route-27's placement, are missed on the block, and the compact's power goal by 0.03 mW. They stand as open rows in `signoff/pending`, so both levels sign off OPEN.

## Release 4.0, in progress

Release 4.0 adds the level `esw-large`, for a chip that needs more flows per host: the block's RTL with `SUBTABLES` = 3, 1,536 flow-table entries in three `fakeram7_256x256`, nine macros, and the die from the block's outline formula at 50% (runs/large-start.rst). Done so far:

- Each level's design file sets the subtable count through the define `ESW_SUBTABLES` (2 where absent), and every make target that reads a design file takes the level's. The block's and the compact's synthesized netlists are byte for byte those of release 3.1 (syn-40), and their layouts rebuilt from this commit's scripts equal route-27 and route-35 in DEF, netlist, chain order and LEF (blk-40, cmp-40).
- The testbench builds its model with the design's count, checks the priority order over every subtable and way, and writes its out-of-range buckets where a decode of the subtable field on too few bits would hit. A copy of the RTL that decodes the field on two bits fails it at three subtables.
- Function on all three levels (fn-40e, fn-40c, fn-40l): latency 19 cycles as the bench then measured it (20 at the worst `mac_clk` phase, section Uplink after a core reset), throughput 1000, coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20, the block's and the compact's figures and draws those of release 3.1 (fn-31). The large level's synthesized netlist is proved equal to its RTL (eq-l1).
- First synthesis at three subtables: 23,912 cells, 5,148.2 um2 of cells after scan replacement, so the outline is 241.92 x 172.80 um (41,804 um2), within the limit of 42,000 um2.
- Three floorplans judged at global route against a pass line written first (runs/large-floorplan.rst): the five `fakeram7_256x256` in one row on the north edge, with the recirculation pair west, the flow-table pair east of it and the third flow-table memory east of the pair across a channel of its own (lgrt-1), chosen for the least wire, hold cells and power and the most drop margin. Its global route is within the line (90 tracks), its setup at SS +78.6 ps, the six-way compare +294.6 ps and the six-way select +220.5 ps.
- CI runs the large level's function checks, its bench-bad copy, its flow to placement with equivalence, early sign-off and floorplan check, and its four-state RTL run, in a lane of its own beside the block's and the compact's.

Open: the testbench is to be locked again (the uplink FIFO's reset change came before that, with its test); the large level's closure (tree, port registers, routed stage, spare plan from its own slack and movement), its trial change, views and LEF, and the release run. The drop solve's worst-quarter case is over the limit on every floorplan trial (19.68 mV on lgrt-1, an estimate from route-27's power).

## Release 3.1

Release 3.1 closes the compact `esw-compact` with the release bars (runs/release-3.1.rst). Its function, ports, outline, floorplan arrangement, memories, limits and goals stay, the RTL is not changed, and the block stays byte for byte route-27.

- The spare plan cuts each unit's reach by 2.5 um plus the 99th percentile of the unit's own cells' movement from global placement to the routed block, measured on route-33 (`make unit-movement`), and bins each clock gate once more at the middle of its registers, where the tree builder takes it. The block keeps its 3 um cut.
- The compact's placement aims at 90% of the routing tracks, which left its global route at 11 tracks of overflow, none on M2 or M4, within the pass line.
- The tree is built without `BUFx4`, with which the tree builder had balanced the gated branches late. The port register step runs after the tree stage's repairs and last legalization, tries a clock gate whose port registers are off together before the registers one by one, and holds what it moved in place through global routing. Chains neither start nor end on a spare flop or on a delay-line flop on its slice's buffer.
- A routed stage between the filled routed database and the final report (`5_4_routed.odb`) extracts the routed DEF as sign-off does and times it at SS, TT and FF in both modes; it moves, buffers or resizes the clock of each port register more than 17 ps from the mean, keeps an edit only where hold stays at +10 ps or more, and fails the build on a register left over 20 ps. On route-35 it found every port register within 13.8 ps and made no edit.

Goals of the release, each beside release 3.0's and the block's figure (runs/release-3.1.rst):

| figure | block, release 2.0 (route-27) | compact, release 3.0 (route-33) | compact, release 3.1 (route-35) | goal of the compact |
|---|---|---|---|---|
| port registers from the mean, SS, TT and FF | 38.2, -, 19.2 ps | 23.0, 19.6, 18.0 ps | 13.8, 11.3, 10.7 ps | at most 20 ps: met |
| sign-off hold, both modes | +14.3 ps FF, +27.5 ps SS | +17.2 ps FF, +28.8 ps SS | +18.0 ps FF, +37.6 ps SS | at least +10 ps: met |
| setup at SS, `func` | +137.7 ps | +131.8 ps | +148.5 ps | met with the flow's margins: met |
| power at SS, workload | 73.24 mW | 73.07 mW | 73.02 mW | at most 73.24 mW: met |
| drop: sign-off, solve even, solve worst quarter | 10.1, 13.55, 17.62 mV | 10.4, 13.89, 15.94 mV | 10.3, 13.45, 15.81 mV | 18.9 mV at sign-off, 15.75 mV even: met |
| global-route overflow | 131 tracks, none short | 34 tracks, 1 on M4 | 11 tracks (M3 9, M5 2), none short | within the pass line: met |
| SLVT share | 4.6% | 5.2% | 4.1% | at most 25%: met |
| spares | 602 cells, 2.21% at placement | 532 cells, 1.97% | 658 cells, 2.43% at placement; every cell within reach on the routed block | at most 4%, every cell within reach: met |
| DRC, LVS, router violations | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0: met |
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF OPEN | SIGNOFF PASS with the release bars (route-36) | SIGNOFF PASS with the release bars |

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean clone of b6692e6, with no build folder and an empty HOME (run route-36), ended with exit status 0 in 80 minutes 49 seconds: SIGNOFF PASS with the release bars for the block and the compact, each with its record; both trial changes open on their frozen M1 'tool:' rows alone, with cells added, resized and moved 0 and merged M1 equal to their bases'; every own check of both levels passing, the block byte for byte route-27 and the compact's LEF on the block's pin edges and order.

## Release 3.0

Release 3.0 adds the level `esw-compact` for a chip with a smaller slot, in a 1.4:1 outline at 65% starting utilization (runs/release-3.0.rst). The RTL and the block are not changed.

- The outline comes from the block's formula at 65%: a core of 192.24 x 136.08 um and a die of 196.56 x 140.40 um, 22.8% smaller.
- Route-27's wire was split by layer over the logic and the memories: each logic track of the compact carries about 38% more wire, and a global route passes when each layer's overflow is at most route-27's (runs/compact-budget.rst). A report on route-27 settled that a memory channel may lie under a reserved band, which takes only M7.
- Four arrangements were judged at global route on overflow, wire, setup, hold cells and the drop solve; the chosen one has both memory pairs centred on the north edge with 14 um channels (runs/compact-floorplan.rst).
- The tree is the block's without the root and trunk sizing towards release 1.4's means, and port registers far from the mean arrival move to another tree net of their clock domain or get a clock buffer of their own. The spare plan is derived again from the compact's unit slack.
- The metal-only change stage takes its base from `LEVEL`, and the compact has its own trial change (`tests/cases/eco_trial_compact`).

Goals of the release, each beside the block's figure (runs/release-3.0.rst):

| figure | block, release 2.0 (route-27) | compact, release 3.0 (route-33) | goal of the compact |
|---|---|---|---|
| die | 35,768 um2 | 27,597 um2, 1.400:1 | at most 28,000 um2: met |
| starting utilization | 50.3% | 65.7% | 65% or more: met |
| setup at SS, `func` | +137.7 ps | +131.8 ps | met with the flow's margins: met |
| sign-off hold, both modes | +14.3 ps FF, +27.5 ps SS | +17.2 ps FF, +28.8 ps SS | at least +10 ps: met |
| power at SS, workload | 73.24 mW | 73.07 mW | at most 73.24 mW: met |
| drop: sign-off, solve even, solve worst quarter | 10.1, 13.55, 17.62 mV | 10.4, 13.89, 15.94 mV | 18.9 mV at sign-off, 15.75 mV even: met |
| global-route overflow | 131 tracks, none short | 34 tracks (M3 25, M4 1, M5 8), none short | within the pass line: missed by 1 track on M4 |
| port registers from the mean arrival, SS and FF | 38.2, 19.2 ps | 23.0, 18.0 ps | at most 20 ps: missed at SS (best 21.7 ps, route-29) |
| SLVT share | 4.6% | 5.2% | at most 25%: met |
| spares | 602 cells, 2.21% at placement | 532 cells, 1.97% at placement | at most 4%, every cell within reach: within reach at placement, one clock gate 1.61 um beyond on the routed block |
| DRC, LVS, router violations | 0, pass, 0 | 0, pass, 0 | 0, pass, 0: met |
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF OPEN, the port skew goal open | SIGNOFF PASS with the release bars: missed |

## Release 2.0

Release 2.0 is an all-layer revision of release 1.4 (commit 73f3ce2) that reworks the clock trees and hold repair for power and cells. The function at the ports, the ports, the outline, the memories, the LEF and every target of release 1.4 stay, and so do the flow's margins (hold repair 20 ps, 80 ps of setup kept by it). Release 1.4 was rebuilt from its commit by `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` in a clean checkout of it; since the specification's lock gained the compact's limits file, that run fails the lock check alone there too.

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

Figures are sign-off's: for the block from route-37 (`make signoff-run SIGNOFF_FLAGS=--record`) and for the compact from route-38 (`make signoff-run LEVEL=esw-compact SIGNOFF_FLAGS=--record`), the layouts laid out again for the uplink FIFO's reset change, unless the row says otherwise.

| target | specification | `esw`, route-37 | `esw-compact`, route-38 |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty, 5% OCV | +138.4 ps at SS | +132.6 ps at SS |
| MAC clock, setup | 390.625 MHz, 75 ps uncertainty | met (in the worst setup slack above) | met (in the worst setup slack above) |
| hold | 10 ps uncertainty, SS and FF; the compact's goal at least +10 ps | +15.1 ps at FF, +30.2 ps at SS, both modes | +12.2 ps at FF, +31.2 ps at SS, both modes |
| scan shift mode | 100 MHz | setup +7.54 ns; shift simulation of all 16 chains passes (10,645 flops) | shift simulation of all 16 chains passes |
| port budgets | ingress 0.4 ns, host egress 0.5 ns, uplink 0.9 ns; port registers within sign-off's 50 ps of the mean, the compact's goal 20 ps | met; port registers within 31.9 ps | met; port registers within 16.1 ps at SS, 13.9 ps at TT, 14.6 ps at FF: the compact's goal met |
| parser throughput | 1000 beats per 1000 cycles | 1000 (bench `test=workload`) | 1000 |
| latency, first ingress beat to first egress beat | at most 20 core cycles | 20 cycles: 19.3 ns by the specification's derivation, 19.234 ns at the worst of 64 `mac_clk` phases in RTL simulation (fn-41e); the pointer path adds at most 281.5 ps of its 760 ps at SS (`make pointer-path`) | 20 cycles; the pointer path at most 307.3 ps of 760 ps at SS |
| placed cells | about 52,000 | 31,002, of which 2,154 hold cells and 602 spares | 31,139, of which 2,655 hold cells and 658 spares |
| SLVT share | at most 25% | 5.0% | 4.7% |
| outline | 1.4:1; die at most 35,769 um2 (block), 28,000 um2 (compact) | 223.776 x 159.840 um, 50.3% at the floorplan | 196.56 x 140.40 um (27,597 um2), 65.7% at the floorplan |
| power at SS, workload | release 2.0's goals for the block at most 73.55 mW, its clock trees 3.40 mW; the compact's goal at most 73.24 mW | 73.74 mW, clock trees 3.62 mW: both goals missed | 73.27 mW, clock trees 3.44 mW: the goal missed by 0.03 mW |
| static IR drop | 3% per rail at SS (18.9 mV); the block's share 2.5% (15.75 mV) on the drop solve's even case | sign-off 9.83 mV; solve 14.59 mV even, 18.48 mV worst quarter | sign-off 10.4 mV on VDD (1.66%), 8.4 mV on VSS; solve 13.88 mV even, 15.93 mV worst quarter |
| global route | the compact's pass line: route-27's overflow by layer, no edge more than 2 tracks over | 53 tracks (M3 42, M5 10, M6 1) | 18 tracks (M3 9, M4 1, M5 6, M6 2): 1 track over the line on M4 |
| layers | M1 to M7, reserved M7 bands empty | bands empty; signals on M2 to M6; LEF byte for byte route-27's, equal to release 1.4's | bands empty; signals on M2 to M6; LEF byte for byte route-35's; signal pins on the block's edges, layers and order (`make own-lef-block`) |
| DRC, LVS, routing | no marker beyond a stock block's | 0, LVS pass, 0 router violations | 0, LVS pass, 0 router violations |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 29 of 30 and 20 of 20 (fn-41e) | the same RTL and bench, the same figures (fn-41c) |
| spare cells | each cell within its unit's reach of every kind; at most 4% of the cells at placement | 43 clusters, 602 cells; reach 30 um; every cell within reach on the placed and routed block (least routed margin 0.08 um, top level) | 47 clusters, 658 cells; reach 24.5 um (`u_recirc`), 28.0 um (`u_host_egress`), 30 um elsewhere, cut by unit; every cell within reach on the placed and the routed block (least routed margin 3.20 um, `u_recirc`) |
| metal-only change | frozen base layers, same limits, its own targets | ten spares, 27 nets rerouted, no cell changed (a buffer more than on route-27); every check but frozen's M1 item, open on a 'tool:' row, and the base's power goals; merged M1 equal to the base's | nine spares, 26 nets rerouted, no cell changed; every check but frozen's M1 item, open on a 'tool:' row, and the base's power goal; merged M1 equal to the base's |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN on release 2.0's two power goals | SIGNOFF OPEN on its power goal |

The memories' timing and power rest on the kit's abstract fakeram views, so the slack into and out of them, the power and the drop are estimates.

## Status

The block and the compact were laid out again for the uplink FIFO's reset change (section Uplink after a core reset) and sign off OPEN: every check passes but release 2.0's power goals on the block and the compact's power goal, which stand in `signoff/pending` with their cause. The large level is in progress (section Release 4.0, in progress). Run route-39, `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean clone of b88633d with an empty HOME, took 38 minutes 58 seconds and ended with exit status 2: under the release bars the block and the compact fail on their power goals alone (28 checks passed each, the record among them), both trial changes are OPEN on their `tool:` row and power goals, every own check of both levels and both trials passes, the block's layout equals route-37's hashes (`make own-block-held`) and the compact's DEF, netlist, chain order and LEF equal route-38's, and the compact's LEF keeps the block's pin edges and order.

Two rows stand in `signoff/pending` for the `tool:` items of the two trial changes, `esw-trial:frozen:layer/M1` and `esw-compact-trial:frozen:layer/M1`: sign-off's `frozen` check counts every V1 via that a metal-only change puts on a cell's M1 pin as an M1 change, though the via's M1 enclosure lies inside the pin and the M1 drawing stays as it was. `make eco-signoff` therefore also compares the change's merged M1 drawing with the base's over the whole GDS (`scripts/check_m1_held.py`), and that comparison stands in for the item. The rows were tried again with sign-off 1.6d on route-37 and route-38, and the check still counts the vias (27 and 22). Until it can tell a V1 via from an M1 wire no metal-only change can end SIGNOFF PASS. The trial changes' power rows follow their bases'.

Open goals of release 2.0 on the block, as route-27 left them (runs/clock-tree-rework.rst); route-37 was not counted by class, and has 2,154 hold cells in all:

- Hold cells between registers without logic: 331 against at most 250. The 108 arbiter-to-delay-line and 69 parser pairs part at level 3 of the tree, and their gates take other enables.
- Hold cells in all classes: 2,177 against at most 1,800, with paths through logic at 517.
- The core clock's mean arrival: 12.6 ps later at SS and 10.5 ps later at FF than release 1.4's, against 5 ps. The integration notes give the means to which the chip must balance.

## Known weaknesses

- The compact's tree without `BUFx4` brought route-35's port registers within 13.8 ps and route-38's within 16.1 ps after one move of the routed stage, but it is the tree builder's balance that decides where a gated branch lands. With `BUFx4` in its list, on the same placement, the host egress output gate's 298 port registers came out 16 to 37 ps late, no net of the ungated tree within reach served the gate better, and the routed stage's edits, register by register, pulled their neighbours out again (st-35a). The routed stage made no edit on route-35; its edits were run on route-33 (st-33) and on that placement. A gated branch late as a whole is beyond its edits, and the stage then fails the build and names the registers.
- The port register step still judges with placement parasitics: on route-38 the routed block put `u_editor.carry[37]` 26.6 ps from the mean at SS, and the routed stage moved it to another tree net.
- The compact had 2,927 hold cells on route-35 against route-33's 2,545, 850 of them at the input ports against 412, and route-38 has 2,655; that spread was not traced. Its register pairs without logic still part at level 2 of the tree as often as before (241 against 255): the tree without `BUFx4` builds the same extra level of larger cells. No goal asks for either, and the clock trees draw 3.31 mW on route-35 and 3.44 mW on route-38.
- The compact's spare cut rests on route-33's movement (99th percentile of each unit's cells, and each clock gate's landing from its registers' middle, up to 14.8 um in the delay line). Route-38's least routed margin is 3.20 um, in the recirculation unit (2.12 um on route-35).
- On route-35 two chain ends of the compact were flops of delay-line slice 8 of stages 2 and 3 (route-38's chain ends were not examined for this), whose slice keeps the tree builder's own leaves, so their clock can change only within the slice's tree.
- The compact's placement aims at 90% of the routing tracks (the block at the placer's own aim); at its own aim the compact's global route kept one to three single-track overflows on M2 or M4.
- The compact's trial change is anchored on named clusters (`spare_03`, `spare_29`), checked again on route-38, so a compact laid out again needs its edits checked again, as the block's do. The block's needed a buffer more on route-37 (runs/uplink-reset.rst).
- The drop rests on estimates. With half of each memory's current on its quarter of strips nearest the die's middle the solve gives 18.48 mV on route-37 (17.62 mV on route-27), within the whole limit of 18.9 mV but over the block's share of 15.75 mV, so the grid meets the block's share only if the real memories spread their current about as evenly as the solve assumes. That worst node lies on the eastern flow-table memory. On the compact (route-38) the same case gives 15.93 mV, 0.18 mV over the share, on the strips of the flow-table memory `u_lookup.subtable[0]`, and the even case 13.88 mV. The chip team must confirm the drop with the real memories' views.
- Without a driver every input of route-37 meets hold, `in_tuser[6]` by the least, +7.7 ps at FF (models-9). With the specification's driver the block meets hold by +15.1 ps at FF and +30.2 ps at SS, and the views carry the requirement (integration notes, section Hold at the inputs). Hold repair is not run without the drivers.
- The core clock arrives 14.2 ps later at SS and 11.8 ps later at FF on route-37 than in release 1.4 (goal 5 ps, open; 12.6 and 10.5 ps on route-27), so a chip balanced to an earlier release must be balanced again to the integration notes' figures. Route-37's core tree has 80.7 ps of skew at SS (59.6 ps on route-27, 33.3 ps in release 1.4), and its port registers lie within 31.9 ps of the mean, against sign-off's port skew limit of 50 ps.
- Hold cells stay above release 2.0's goals: on route-27 331 between registers without logic (goal 250) and 2,177 in all (goal 1,800); route-37 has 2,154 in all and was not counted by class. Paths through logic take 517, of which the estimate after the tree sees 207, so an estimate judged on the classes with logic is the least certain (runs/clock-tree-rework.rst).
- Route-37 and route-38 miss the power goals that the flow met on route-27's and route-35's placements: their placements spread gated register banks wider, and the tree builder takes more buffers and wire below those gates (runs/uplink-reset.rst). No change of the flow's settings was found that keeps the registers of one gate together.
- The bound on writes halted after a core reset alone (9 core cycles and 7 MAC cycles) is derived from the RTL, not measured, because `in_tready` is low throughout; the bench checks its consequence, that no uplink frame taken after the clear is discarded while `up_tready` is low.
- The latency sweep runs at the bench's exact periods, with no ppm offset between the clocks, and reaches the worst phase within 40 ps (19.234 ns against 19.24 ns at zero delay).
- The testbench is still outside the specification's lock: the RTL change came before the testbench was locked again, and the lock comparison that the large-table plan asks for is still to come.
- `make equivalence-release` is not repeatable: the delay line's register-by-register proof, with the gate copies folded onto each stage's gate, passed in 20 of 30 runs on identical inputs and ended without an answer (exit 2) in the rest, and without the fold it failed in 6 of 6 runs in this release's session, where it had passed when written. The checker pairs registers by name or behaviour, so the proof does not show that the map's pairing is the one found. The block's proof under free registers passes. Neither runs in CI (runs/equivalence-release.rst).
- The estimate step, the scan link count and the clock tree report run outside CI, since they need the tree's database. `make estimate-bad` and `make scan-links-bad` passed on route-27 (each sees its script stop on its bad inputs); the clock tree report has no bad case.
- Global routing of route-37 left 53 tracks of overflow (131 on route-27), none short of tracks, and route-38's 18 are one track over the compact's pass line on M4. Detailed routing ended without violations on both.
- One mutant survives: the uplink FIFO's register-file write enable stuck at 1. It is taken as equivalent by reasoning, not by proof, and the bench asserts only the bound on uplink beats in flight that follows from it at the ports, which catches an overfill only while the pipeline is full.
- The 32-descriptor limit of recirculation cannot be reached from the ports, so it is not exercised.
- The model's rule for recirculation space rests on a stored frame being read without a gap in its first six beats, which the specification states and no proof covers. Space held by other frames is given to the model by the bench case by case, and no case puts at a limit the beats of a stored frame that are freed behind a short frame.
- Resets that overlap only inside the synchronizers, a second overlap during the handshake, and `up_tready` held low across an overlap are not driven. The random run's second round runs at the first seed's MAC phase.
- On the netlist the four-state reset run leaves `scan_out` unchecked, since the chains end in data flops without a reset.
- Placed cells are 31,002 against the plan's 52,000, spares included. No function was padded (runs/placement-first.rst).
- The spares' reach rests on each unit's worst setup slack (route-27: 142.5 ps or more) and on an estimate of the wire's delay (1.6 ps/um), not on timed fixes, and every unit takes the 30 um ceiling. Route-37's least routed margin is 0.08 um, at the top level (0.38 um on route-27). Gates and buffers without a unit name take the tightest unit among their neighbours. The reach of the spares that a change leaves is not measured on the changed block, since the check refuses used spares.
- The trial change stays a test input. With its patch applied the config run sends most of its later frames to the exception function and checks little else, and a looped frame's later pass that finds a duplicate is not modelled.
- The SLVT share is 5.0% on route-37 (4.6% on route-27, 2.5% in release 1.4), with the setup margin of hold repair.
- Each level's memory placement script handles its own subtable count, two for the block and the compact and three for the large level, and stops on another.
- The large level's drop solve on its floorplan trials rests on route-27's power by instance, with the large level's 10,433 other instances at their cell's mean, and its worst-quarter case is over the 18.9 mV limit (19.68 mV on lgrt-1), at the flow-table memory under the middle band, where no arrangement of the five-memory row can put a channel.
- The first-beat flag of `in_tuser` is read only where a frame should start. A source that abandons a frame without `in_tlast` and starts another has the two joined.
- The timing models read outputs 4 to 22 ps worse than the block, because they cannot take back the clock-path pessimism that a port register shares with the register that the budgets count from (models-9). The LEF's open bands rest on the M7 share check of the layout, since the abstract script does not inspect the block's M7 wiring itself. The reading of the hand-off SDC on bad inputs runs in `make signoff`, not in CI, because it needs the routed netlist.

## Test

```
make ci
```

This runs three lanes side by side, one a level, each running its steps in turn. The block's lane runs the bench, coverage and mutants under the sign-off command, the bench on sixteen RTL copies that each lack one protection, the flow from synthesis to legal global placement with its checks, equivalence of the placed netlist with the RTL and its failure on a changed netlist, the early sign-off on the placed DEF, the floorplan and scan target check, and the scan shift and four-state reset simulations with their bad cases. The compact's lane runs its flow, early sign-off and floorplan check, and the project's own checks on bad inputs. The large level's lane runs its function checks, its bench-bad copy, its flow with equivalence, early sign-off and floorplan check, and its four-state RTL run. It ends with each lane's time and a line `N passed, N failed of N steps`. On a clean clone of commit d85a6a6 with an empty HOME and the specification's files beside it (run ci-8), alone on the machine, it gave 22 passed, 0 failed in 6 minutes 45 seconds, the lanes taking 403, 243 and 283 seconds; run ci-9 on 7c2961a, whose later commits change documents alone, gave the same in 7 minutes 13 seconds, and run ci-6 on a76db6b took 11 minutes 46 seconds for the same steps in an earlier session. Run ci-5 on 3f4a670, with fifteen steps one after another, took 20 minutes 52 seconds; the lanes brought the time back under the 20 minutes aimed at while adding seven steps. `make signoff` rebuilds the block and the compact from a clean checkout side by side and runs, for each, the whole sign-off, the views, the project's own checks on the routed layout, its trial change and every metal-only change in `eco/`, and then compares the compact's LEF with the block's. Run route-39, the same command with `SIGNOFF_FLAGS=--release` on a clean clone of b88633d, took 38 minutes 58 seconds and ended with exit status 2 on the open power goals alone (section Status). Run route-36, `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean clone of b6692e6 with an empty HOME, took 80 minutes 49 seconds with both levels side by side and ended with exit status 0: SIGNOFF PASS with the release bars for both levels, both trial changes open on their 'tool:' rows alone, and every own check passing (runs/release-3.1.rst). Run route-34, the same command on a clean clone of 6906412, took 89 minutes 21 seconds; it gave SIGNOFF PASS with the release bars for the block, byte for byte route-27, SIGNOFF OPEN for the block's trial change on its 'tool:' row, SIGNOFF FAIL for the compact on its open goal alone, and the compact's LEF check passed; it found a fault of the parallel make in the compact's trial change, which is now mended and was repeated in the same clone (trial-7, runs/release-3.0.rst).

## Tools

The project needs the `signoff` command, which is the project's sign-off, and the tools listed in [tools/README.rst](tools/README.rst) with their versions and the step that each one runs, OpenROAD-flow-scripts in `$FLOW_HOME`, the installed ASAP7 kit, OpenROAD, KLayout, Verilator, and Tcl with tcllib's JSON package for the change stage. `build/` holds every result. `make place` runs the flow to placement, `make gds` to the routed GDS, `make views` builds the hand-off views, `make hold-classes` counts the hold cells of the routed block by class, `make clock-branches` shows where the launch and capture clocks of the largest class part in the tree and the derate they pay, `make power-groups` splits a sign-off run's power by group of cells, `make estimate` gives the hold cells by class, the worst slack of both modes and the power by group on the database after the clock trees, before routing, with the bench's workload as activity (`make estimate-bad` sees it stop on bad inputs), `make clock-tree-report STAGE=4_cts` (or `6_final`) reports each clock tree's insertion delay, skew, levels, buffers, gates and wire, `make model-compare` compares the timing models with the block, and `make grid-solve` solves the routed grid's drop with the memories' supply strips joined and apart, from the power of a sign-off run in `build/signoff/esw` (`GRID_SIGNOFF` names another). The solve needs Python with NumPy and pandas. `make unit-slack` reports each unit's worst setup slack, from which the spares' reach is derived. `make pointer-path` reports the uplink FIFO's Gray write pointer path, its stage's setup and the clock offsets there against the 760 ps that the uplink latency leaves, at each corner with a sign-off run's parasitics, and `make pointer-path-bad` sees it stop on constraints with `core_clk` 600 ps late. `make equivalence-release` proves the RTL equal to release 1.4's, the delay line register by register with its sliced registers renamed by a map generated from the bit order and the gate copies folded (a search that is not repeatable, see Known weaknesses), and the block as a whole, and `make equivalence-release-bad` sees the delay line proof refuse a map with two bits swapped (runs/equivalence-release.rst). `make eco ECO=FOLDER` builds a metal-only change on the routed base, `make eco-signoff ECO=FOLDER` signs it off and runs the own checks on it, `make eco-bench-base ECO=FOLDER` runs its bench patch on the released RTL, `make eco-picture ECO=FOLDER PICTURE_AREA="X0 Y0 X1 Y1"` draws its rerouted nets, and `make eco-trial` signs off each level's trial change on its own base. Every target that builds, checks or signs off a layout takes `LEVEL=esw-compact` for the compact. `make own-block-held` compares the block's build with route-37's hashes, `make own-lef-block LEVEL=esw-compact` compares the compact's LEF with the block's, `scripts/wire_by_layer.py` splits a routed DEF's wire by layer over the logic and the memories, and `scripts/overflow_by_layer.py` judges a global route's overflow by layer against a pass line (`flow/route_budget_compact.txt`).

## Contents

| path | content |
|---|---|
| `rtl/` | Verilog of every unit, one module per file |
| `tb/`, `model/` | self-checking top-level testbench, reference model, macro and clock-gate simulation models |
| `design.json`, `design-large.json` | design files: RTL, bench runs, clocks and resets; the large level's sets `ESW_SUBTABLES=3` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology derivation, layout hooks for OpenROAD-flow-scripts with the settings of each level, the compact's and the large level's macro placement and routing pass lines, spare cells, the metal-only change stage, views |
| `scripts/` | the project's own checks, and the drop solve of the routed grid |
| `signoff/` | sign-off configuration of each level (`esw.toml`, `esw-compact.toml`, `esw-large.toml`, their common part `esw-design.toml`), the specification's limits and the pending list |
| `eco.mk` | make rules of the metal-only change stage |
| `eco/` | metal-only changes on the routed base, a folder each; release 2.0 has none, so the folder is absent |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records, pictures, and the hashes of route-27 and route-37 (`route-27.sha256`, `route-37.sha256`) |
| `tests/cases/` | bad inputs for the own checks and the bench (`large/` for three subtables), their generator, and the trial metal-only change of each level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
