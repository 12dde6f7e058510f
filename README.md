# Eriskay-ESW

Eriskay-ESW is the embedded function switch of a four-host 100 GbE SmartNIC. It takes wire receive and host transmit traffic on one 256-bit AXI4-Stream, looks each frame up in a hashed flow table of 1,024 entries, applies a VLAN push, pop or rewrite, and sends the frame to the uplink, to one of 64 host functions, or back through a 16 KB recirculation buffer (hairpin loopback). Configuration arrives in-band. The block is one flat hardened level, top module `esw`, on ASAP7 with M8 and M9 removed, at 1.0 GHz core clock and 390.625 MHz MAC clock, with eight SRAM macros.

![routed esw](runs/route-9.png)

The picture is the routed design of run route-9, which route-11 rebuilt from a clean checkout before its ECO: recirculation and flow-table memories in facing pairs on the north edge, uplink register files on the south edge, and M7 left empty in three reserved bands.

## Targets

Figures are sign-off's, from the whole run route-11 (`make signoff` with `--record` on a clean checkout of commit f9d3147) unless the row says otherwise. runs/signoff.csv holds them.

| target | specification | measured |
|---|---|---|
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty, 5% OCV | +148 ps at SS, +287 ps at FF |
| MAC clock, setup | 390.625 MHz, 75 ps uncertainty | met (setup slack above is the worst over both clocks) |
| hold | 10 ps uncertainty, SS and FF | +2.9 ps at FF, +11.2 ps at SS |
| scan shift mode | 100 MHz | setup +7.58 ns at SS, hold +2.9 ps at FF |
| port budgets | ingress 0.4 ns, host egress 0.5 ns, uplink 0.9 ns | met; port registers within 12 ps of the mean clock arrival |
| parser throughput | 1000 beats per 1000 cycles | 1000 (bench `test=workload`) |
| latency, first ingress beat to first egress beat | at most 20 core cycles | 19 (bench `test=latency`; host egress 10) |
| placed cells | about 52,000 | 39,916 (see runs/placement-first.rst) |
| SLVT share | at most 25% | 1.4% of 39,916 cells, with the `scan_en` tree |
| outline | 1.4:1 at 50% starting utilization | die 223.776 x 159.840 um, 1.400:1; 50.3% at the floorplan, 55.2% routed |
| static IR drop | 3% per rail at SS (18.9 mV), memories at 6 and 1.5 mW | 2.62% (16.5 mV) on VSS, 2.60% on VDD, at 75.1 mW at SS |
| layers | M1 to M7, reserved M7 bands empty | no M7 shape in a band; grid 50.3%, signals 3.3% of M7 track length |
| DRC, LVS, routing | no marker beyond a stock block's | 0, LVS pass, 0 router violations |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 29 of 30 and 20 of 20 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (figures recorded); the project's six own checks pass. route-12, on a clean checkout of d9be012, gave SIGNOFF PASS with 29 checks, the record among them |

The memories' timing and power rest on the kit's abstract fakeram views, so the slack into and out of them, the power and the drop are estimates.

## Status

The block is signed off at one level: `make signoff` on a clean checkout gave SIGNOFF PASS and the project's own checks passed (run route-11, runs/review-second.rst). The RTL was frozen at commit cd8d4ec and changed once since, for the first-beat flags of `in_tuser[21]` and `host_tuser[8]`, with the outline unchanged (runs/rtl-freeze.rst gives the frozen floorplan). Nothing stands in signoff/pending.

## Known weaknesses

- One mutant survives: the uplink FIFO's register-file write enable stuck at 1. The stray writes go to the entry at the write pointer, which is never a live entry, because writing stops at 60 of 64 entries. This rests on reading the RTL, not on a proof.
- The bench holds configuration frames back while looped frames are in flight, so the order of a configuration frame against a recirculated frame is not tested. The 32-descriptor limit of recirculation is not reached. Around a reset the extra uplink beat with `up_tuser[0]` is tolerated rather than required.
- On the netlist the four-state reset run leaves `scan_out` unchecked, since the chains end in data flops without a reset.
- The scan chains run about 1.6 um a flop, against 0.62 um between nearest neighbours, and in route-5 about 4,600 of some 13,000 hold buffers sat on scan links between flops on different gated branches of the clock tree. Repair reaches its buffer limit on them at the clock tree stage.
- The memory placement script handles `SUBTABLES` = 2 only, and stops on another value.
- Hold at FF is +2.9 ps, on the path from `in_tlast` to the ingress skid. The chip's flat timing can read hold inside a block a few ps worse than the block alone. A repair margin of 20 ps, tried in route-6, ran into repair's buffer limit on the scan links and left a hold miss, so the margin stays at 10 ps.
- The drop at SS leaves little room under the 3% limit (2.62% against 3%, 2.4 mV of room). The split of the drop between M7 and the lower layers was read from sign-off's voltage map, not computed layer by layer.
- The first-beat flag of `in_tuser` is read only where a frame should start. A source that abandons a frame without `in_tlast` and starts another has the two joined, as before.
- The block's timing views are written without a driving cell on the ports, and in route-5 they read hold down to -6.3 ps at FF on the `in_*` and `scan_in` registers. The chip top's drivers must make that up. The views of route-11 were not read again.

## Test

```
make ci
```

This runs the bench, coverage and mutants under the sign-off command, the bench on six RTL copies that each lack one protection, the flow from synthesis to legal global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the floorplan and scan target check, the scan shift simulation on the stitched netlist and on a bad chain file, and the project's own checks on bad inputs. It ends with a line `N passed, N failed`. On a clean clone of commit 58b6398 with an empty HOME it gave 12 passed, 0 failed, in about 600 s. `make signoff` rebuilds the block from a clean checkout and runs the whole sign-off and the project's own checks on the routed layout; it took 37 minutes at 8 threads.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and the tools listed in [tools/README.rst](tools/README.rst) with their versions and the step that each one runs, OpenROAD-flow-scripts in `$FLOW_HOME`, the installed ASAP7 kit, OpenROAD, KLayout, Verilator and Tcl. `build/` holds every result. `make place` runs the flow to placement, and `make -C . ci` the checks above.

## Contents

| path | content |
|---|---|
| `rtl/` | Verilog of every unit, one module per file |
| `tb/`, `model/` | self-checking top-level testbench, reference model, macro and clock-gate simulation models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology derivation and layout hooks for OpenROAD-flow-scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records |
| `tests/cases/` | bad inputs for the own checks, and their generator |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
