# Eriskay-ESW

Eriskay-ESW is the embedded function switch of a four-host 100 GbE SmartNIC. It takes wire receive and host transmit traffic on one 256-bit AXI4-Stream, looks each frame up in a hashed flow table of 1,024 entries, applies a VLAN push, pop or rewrite, and sends the frame to the uplink, to one of 64 host functions, or back through a 16 KB recirculation buffer (hairpin loopback). Configuration arrives in-band. The block is one flat hardened level, top module `esw`, on ASAP7 with M8 and M9 removed, at 1.0 GHz core clock and 390.625 MHz MAC clock, with eight SRAM macros.

![placed esw](runs/place-base.png)

The picture is the placed design of run place-5: recirculation and flow-table memories in facing pairs on the north edge, uplink register files on the south edge, and the three reserved M7 bands shaded.

The block is not signed off. It is placed, not yet routed.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | +195 ps at placement, ideal clocks | place-5, 9758449 |
| MAC clock, setup at SS | 390.625 MHz, 75 ps uncertainty | +1,317 ps at placement, ideal clocks | place-5, 9758449 |
| hold at FF | 10 ps uncertainty | +10.4 ps at placement, ideal clocks | place-5, 9758449 |
| parser throughput | 1000 beats per 1000 cycles | 1000 | bench `test=workload`, 766689b |
| latency, first ingress beat to first egress beat | at most 20 core cycles | 19 (host egress 10) | bench `test=latency`, 766689b |
| placed cells | about 52,000 | 26,480 | place-5, 9758449 |
| SLVT share | at most 25% | 0.4% | place-5, 9758449 |
| outline | 1.4:1 at 50% starting utilization | 223.8 x 159.8 um die, 1.400:1, 50.3% | place-5, 9758449 |
| static IR drop | 3% per rail | not run | |
| layers | M1 to M7, reserved M7 bands empty | M7 blockages over the bands, no M7 shape in a band at placement | place-5, 9758449 |
| sign-off | SIGNOFF PASS | not run on a routed layout | |

Figures from placement use ideal clocks and estimated wires. The memories' timing rests on the kit's abstract fakeram views, so those figures are estimates.

## Test

```
make ci
```

This runs the bench, coverage and mutants under the sign-off command, the flow from synthesis to legal global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the floorplan and scan target check, the scan shift simulation on the stitched netlist and on a bad chain file, and the project's own checks on bad inputs. It ends with a line `N passed, N failed`.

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
