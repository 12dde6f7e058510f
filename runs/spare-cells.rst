Spare cells and the trial change
================================

Release 1.1 (route-17) held no spare cell. These runs put spare clusters into the base layout, wrote the metal-only change stage, and took a trial change through it before the base layers are fixed. The plan and its derivations are in Eriskay-ESW specification, section Spare cells and metal-only changes. Every run below used 8 threads. The flow took about a minute from synthesis to GDS, a whole sign-off run about 8 minutes, and the change stage under a minute.

First base with spares (spares-1)
---------------------------------

The first placement put 55 clusters of 17 cells (two each of NAND2, NOR2 and INV) on the lattice, 920 cells, with the logic binned at 2 um and the reach cut by 2 um. Sign-off passed every check but the record, whose cell area had grown by 3.0%, with setup at +96.4 ps at SS and hold at +11.95 ps at FF. The floorplan check, once its spare section was written, failed twice on that layout::

   FAIL  spares 3.39% of the 27145 placed standard cells that are not taps, fill or spares (1.5 to 2.5%)
   FAIL  every logic cell within its unit's reach of a spare of each of 14 kinds (2 cells out of reach:
         u_host_egress.output_data\[53\]$_DFF_P_ tiehi at 21.33 um, u_host_egress.output_data\[54\]$_DFF_P_ oai22 at 21.03 um)

Three causes were read from it. A cell may lie up to 2 um from its bin's centre, so the 2 um cut left nothing for the cluster's own extent or the legalizer. Synthesis and repair name about 60% of the cells without a unit prefix, and those had all taken the loosest reach of 30 um. And the share of 1.5 to 2.5% assumed the plan's 52,000 placed cells, where the block places about 27,000 before the tree and 33,000 after it. The fix gave every unnamed cell the tightest unit among the named cells that share a net with it, binned at 1 um, cut the reach by 3 um, took cells that global placement left over a macro at its nearest edge, gave every free bin the loosest reach for the buffers that repair adds later, and made every cluster one cell of each kind. A later cell still out of reach showed the last two: an inverter legalized out of the recirculation memory (24.65 um against 20) and a repair buffer in the gap between the pairs (21.01 um against 21). The check's share became a ceiling of 4%.

Hold buffer on a critical branch (spares-2)
-------------------------------------------

With 72 clusters of 14 cells the floorplan check passed, but sign-off's setup fell to +68.9 ps at SS::

   setup/func/SS 0.068867 ns (at least 0), u_parser.key[2]$_DFF_P_/QN to u_lookup.subtable[0].u_table.u_macro/addr_in[1]
       0.0542    0.3798 ^ u_parser.key[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
       0.0622    0.4420 ^ hold7028/Y (HB1xp67_ASAP7_75t_L)

Hold repair had put a 62 ps hold cell on the branch of ``key[2]`` that drives both ``key[0]``'s SI, a scan link that needs hold, and the hash towards the flow table's address. The stitch had moved with the spare flops, and repair was allowed to take setup slack down to 0. With ``SETUP_SLACK_MARGIN`` at 80 ps, which hold repair also keeps, the same layout run gave +142.1 ps of setup and +17.0 ps of hold in sign-off's slack check (spares-3, slack, electrical and clocks only), and the margin was taken into the flow.

Route-18
--------

Route-18 is ``make signoff`` on the working tree that was then committed as 0799bb8 to b2f973c, with the 80 ps margin. Its routed DEF is byte for byte spares-3's, and the flow rebuilt it byte for byte from the committed scripts. The flow placed 72 clusters, 1,008 cells::

   FAIL  record       15 of 17 items passed
         fail cell_area_um2: 5961.1, recorded as 5806.1 (within 116)
         fail setup_slack_ns: 0.14208, recorded as 0.10803 (within 0.02)
   SIGNOFF FAIL esw (not signed off): 28 passed; failed: record
   own checks: 8 passed, 0 failed

The record failed only because the spares and the margin moved the figures that route-16 wrote. Every other check passed: structure with the open outputs and tie nets, clocks, equivalence and ``rtl`` with the spare flops in, DRC, LVS and routing. From the project's own checks and make targets:

::

   pass  72 clusters, 1008 spare cells
   pass  spares 3.71% of the 27146 placed standard cells that are not taps, fill or spares (at most 4%)
   pass  72 spare flops, 72 of them in the chains
   pass  no spare in the recirculation mouth at x 56.42 to 79.64 um, y 57.68 to 85.68 um (0 inside)
   note  u_recirc           6640 cells, reach 20.0 um, worst margin   1.42 um
   note  u_host_egress      2616 cells, reach 21.0 um, worst margin   1.53 um
   note  u_lookup           2033 cells, reach 23.0 um, worst margin   2.37 um
   pass  every logic cell within its unit's reach of a spare of each of 14 kinds (0 cells out of reach)
   SCAN SHIFT PASS: 16 chains, 10673 flops, 1380 cycles
   slvt_share: PASS (SLVT 3.2% of 32949 cells, limit 25%)
   m7_share: PASS (3 checks)
   lef_bands: PASS (bands empty on M7, M1 to M6 closed but at 942 pins)

.. list-table::
   :header-rows: 1

   * - figure
     - route-17
     - route-18
   * - setup at SS
     - +108.0 ps
     - +142.1 ps
   * - hold at FF
     - +15.3 ps
     - +17.0 ps
   * - cells of the routed block
     - 31,683
     - 32,949
   * - hold cells (``make hold-classes``)
     - 3,873
     - 3,937
   * - cell area
     - 5,806.1 um2
     - 5,961.1 um2
   * - SLVT share
     - 1.6%
     - 3.2%
   * - power at SS
     - 73.33 mW
     - 73.71 mW
   * - sign-off's drop, VDD and VSS
     - 10.7 and 11.1 mV
     - 11.0 and 11.2 mV
   * - drop solve, even and worst spread
     - 15.18 and 19.25 mV
     - 15.24 and 19.31 mV
   * - global route overflow
     - 41 edges
     - 57 tracks on 56 edges, none short of tracks
   * - detailed routing violations
     - 0
     - 0

The hold cells by class were 641 and 322 on scan links within and across gated groups, 1,545 between registers without logic, 394 at memory inputs, 370 at input ports and 665 between registers through logic. The overflow's tightest gcell lies at the recirculation channel's mouth, 106% of what detailed routing can fill, which the spares keep clear. The SLVT share doubled with the setup margin, which repair meets partly by swapping threshold voltages. The drop solve (``make grid-solve GRID_SIGNOFF=build/signoff/route-18``) met the block's share of 15.75 mV with 0.51 mV to spare on VSS in the even case. ``make unit-slack`` read every unit's worst slack 35 to 50 ps above route-17's, so the reach of the specification, derived from route-17, holds with room.

Trial change (trial-1 and trial-2)
----------------------------------

The trial is a sticky flag in the lookup, set when a frame's lookup finds its key in two or more ways and cleared only by a core reset, which from that frame on sends every frame to the exception function through the existing register ``f_exception``. Its RTL and bench patches, edits and configuration are in ``tests/cases/eco_trial/``. The patched RTL's netlist gives the flag a reset-gated AOI211 cone on the record enable, and ``f_exception`` a new AOI21. The edits map them onto eight spares: the flop, the clock gate, an OAI22 and an AOI22 of the flow-table channel's lower cluster for the two-of-four term on the way hits, an OAI22 and AOI22 near the lookup's registers at the channel's mouth for the flag's next value, an AO22 beside ``f_exception`` as the OR into it, and a BUFx4 that carries the record enable from the E7 clock gate to the spare clock gate. The flop is loaded through that gate, so its D needs no ``record_load`` term. The reset comes from the branch of the reset tree nearest to the gate that reads it.

A first mapping took the second OAI22 and AOI22 from the channel's upper cluster, 70 um from the lookup's registers, and read the reset from the synchronizer's own output. The flow's report then found 12 slew violations of up to 352 ps against 320, on the long nets from weak flop outputs, and the mapping above followed.

Trial-1 ran on spares-1's base. It found two faults of the stage's inputs and none of the change::

   FAIL  design       13 of 14 items passed
         fail bench/runs: 13 runs (at most 12)
   FAIL  frozen       6 of 8 items passed
         fail clock_tree: 2 changes: spare_03_flop_0 (was on clkbuf_leaf_82_core_clk.Y, is on spare_03_gate_0.GCLK), spare_03_gate_0 (...)
         fail layer/M1: 22 changes: _00073_ (VIA12 new at 156.465 100.863), _00074_ (VIA12 new at 155.925 101.061), ...

The bench patch had added a thirteenth run, and now runs the duplicate test at the end of the registers run, after a core reset. The clock tree's two changes are the flag's flop and its clock gate, and the configuration lists them under ``except`` with the reason. The M1 changes are V1 vias on spare pins: each VIA12's M1 enclosure, 0.018 x 0.022 um, lies inside the 0.018 um M1 pin, and the merged M1 drawing of the base and the change compared equal over the whole GDS (``scripts/check_m1_held.py``, 465,211 polygons). The ``frozen`` check counts the vias, which DEF writes under M1, so that item stays open in ``signoff/pending`` with a 'tool:' reason and the comparison stands in.

Trial-2 is ``make eco-trial SIGNOFF_FLAGS=--record`` on route-18's base::

   [INFO FLW-0937] eco: 25 nets touched, 8 spares taken
   [INFO FLW-0940] eco: 33804 nets held as special wires (743976 shapes), 25 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        8 of 8 items passed
         fail layer/M1: 24 changes: _00073_ (VIA12 new at 157.005 60.903), ... [open: tool: frozen counts every V1 via ...]
   SIGNOFF OPEN esw-trial (not signed off): 28 passed; open: frozen
   m1_held: PASS (merged M1 equal, 465330 polygons)

.. list-table::
   :header-rows: 1

   * - figure
     - base (route-18)
     - trial-2
   * - setup at SS
     - +142.1 ps
     - +140.7 ps
   * - hold at FF
     - +17.0 ps
     - +17.1 ps
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 25, exactly the touched nets
   * - layers changed
     -
     - wires on M2 to M6 and vias V1 to V5, on the 25 nets only; every M1 statement of their wiring is a V1 via, and the M1 drawing is unchanged

Frozen's other items passed: ports, pins, pin order, outline, placement and base layers. The 25 nets are the four way-hit outputs, the lookup exception output, the old ``f_exception`` D net, the record enable, one reset tree branch, one clock leaf and one ``scan_en`` branch, the flop's QN (which also drives the next SI), eight new nets and four tie nets of the clusters used. Holding every other net as special wires left them as they were, clock nets included, and hold at FF moved by 0.1 ps. The trial's figures stand in ``runs/signoff.csv`` under ``esw-trial``.

The stage's own guard was seen to fail once, on an edits script outside the project that drove the old ``f_exception`` D net from a spare NAND2 as well::

   [WARNING FLW-0935] eco: net _23815_ has 2 drivers and 1 loads
   [ERROR FLW-0936] eco: 1 touched nets are not driven once and read

Not run
-------

The trial was not run with ``--release``, since the 'tool:' row keeps it open. Its bench checks the flag at the ports in one run. The config run loses most of its checking with the patch applied, because its priority section writes one key into several ways and sets the flag, which sends 242 of its 348 later frames to the exception function. The model sets the flag when it predicts a frame, so a later pass of a looped frame that finds a duplicate would be mispredicted for frames that reach the arbiter earlier, and no test does that. The floorplan check reads the design at placement, before the tree and hold repair add buffers, and measures nothing on the routed block.

Route-19
--------

Route-19 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on a clean clone of b2f973c, with no build folder, an empty HOME and no environment beyond the PATH. It took 8.5 minutes, rebuilt route-18's routed DEF byte for byte and wrote the figures in ``runs/signoff.csv``::

   SIGNOFF PASS esw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 8 passed, 0 failed

The trial's rows under ``esw-trial`` come from trial-2.
