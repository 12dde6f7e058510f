Runs
====

Each row is one layout run of ``esw`` or of its compact derivative ``esw-compact`` at full size (``SUBTABLES`` = 2), or of its large-table derivative ``esw-large`` (``SUBTABLES`` = 3), at the slow corner for setup and the fast corner for hold, with the specification's uncertainty and 5% derates. Clocks are ideal until the clock tree is built. Overflow is that of a trial global route of the placed design.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - die (um)
     - cells
     - record
   * - place-1
     - macro placement (failed)
     -
     -
     -
     -
     -
     - 221.7 x 158.5
     - 23,381 after synthesis
     - :doc:`placement-first`
   * - place-2
     - timing repair after placement
     - +231.7
     - 0
     - +10.1
     - not run
     -
     - 221.7 x 158.5
     - 26,535
     - :doc:`placement-first`
   * - place-3
     - timing repair after placement
     - +194.4
     - 0
     - +9.9
     - 2
     -
     - 223.8 x 159.8
     - 26,500
     - :doc:`placement-first`
   * - place-5
     - timing repair after placement
     - +195.4
     - 0
     - +10.4
     - 1
     -
     - 223.8 x 159.8
     - 26,480
     - :doc:`placement-first`
   * - pd
     - GDS, earlier RTL, hold margin 5 ps
     - +153.9
     - 0
     - +1.55
     - 1
     - 0 (router)
     - 223.8 x 159.8
     - 36,244
     - :doc:`route-first`
   * - pd2
     - GDS, earlier RTL, hold margin 10 ps
     - +107.1
     - 0
     - +5.9
     - 3
     - 0 (router)
     - 223.8 x 159.8
     - 38,932
     - :doc:`route-first`
   * - route-1
     - whole sign-off, FAIL (crossings, electrical, ir, record)
     - +150.6
     - 0
     - +3.3
     - 13
     - 0
     - 223.8 x 159.8
     - 39,892
     - :doc:`route-first`
   * - route-2
     - sign-off of crossings and electrical, PASS
     -
     -
     -
     -
     -
     - 223.8 x 159.8
     -
     - :doc:`route-first`
   * - route-3
     - whole sign-off, FAIL (record only)
     - +110.0
     - 0
     - +3.6
     - 1
     - 0
     - 223.8 x 159.8
     - 39,701
     - :doc:`route-first`
   * - route-4
     - make signoff from a clean checkout, recorded; SIGNOFF PASS, own floorplan check missed its DEF
     - +110.0
     - 0
     - +3.6
     - 1
     - 0
     - 223.8 x 159.8
     - 39,701
     - :doc:`signoff-first`
   * - route-5
     - make signoff from a clean checkout; SIGNOFF PASS (29 checks), own checks 6 of 6
     - +110.0
     - 0
     - +3.6
     - 1
     - 0
     - 223.8 x 159.8
     - 39,701
     - :doc:`signoff-first`
   * - route-6
     - GDS, first-beat flags, hold margin 20 ps; hold buffers at repair's limit
     - +131.2
     - 0
     - -1.85
     - 2
     - not run
     - 223.8 x 159.8
     -
     - :doc:`review-second`
   * - route-7
     - whole sign-off with ``--record``, FAIL (electrical: ``core_rst_n`` without a port buffer); drop at SS
     - +137.5
     - 0
     - +6.0
     - 3
     - 0
     - 223.8 x 159.8
     - 40,530
     - :doc:`review-second`
   * - route-8
     - whole sign-off with ``--record``, FAIL (ir: 3.05% on VDD at SS); port nets kept
     - +124.3
     - 0
     - +2.3
     - 4
     - 0
     - 223.8 x 159.8
     - 39,606
     - :doc:`review-second`
   * - route-9
     - whole sign-off with ``--record``, FAIL (electrical: two ``scan_en`` pins 0.2 ps over the slew limit); M5 straps every 2.7 um
     - +148.2
     - 0
     - +2.9
     - 4
     - 0
     - 223.8 x 159.8
     - 39,916
     - :doc:`review-second`
   * - route-10
     - slack and electrical only, FAIL (21 slew pins, hold -0.014 ps at TT); slew margin 10%
     - +120.2
     - 0
     - +0.7
     - 4
     - not run
     - 223.8 x 159.8
     -
     - :doc:`review-second`
   * - route-11
     - make signoff with ``--record`` from a clean checkout; SIGNOFF PASS (28 checks), own checks 6 of 6; ECO on the ``scan_en`` tree
     - +148.2
     - 0
     - +2.9
     - 4
     - 0
     - 223.8 x 159.8
     - 39,916
     - :doc:`review-second`
   * - route-12
     - make signoff from a clean checkout, record compared; SIGNOFF PASS (29 checks), own checks 6 of 6
     - +148.2
     - 0
     - +2.9
     - 4
     - 0
     - 223.8 x 159.8
     - 39,916
     - :doc:`review-second`
   * - hold-1
     - GDS; RVT scan flops, memory clocks 80 ps early, hold cells free, hold margin 20 ps; repair reached its buffer limit at the tree
     - +87 (flow)
     - 0
     -
     -
     - not run
     - 223.8 x 159.8
     - 9,847 hold cells
     - :doc:`hold-closure`
   * - hold-2
     - GDS and sign-off without the function checks, FAIL (equiv, rtl, slew, power); chains ordered by leaf after the tree
     - +103 (flow)
     - 0
     -
     - 4
     - not run
     - 223.8 x 159.8
     - 3,226 hold cells
     - :doc:`hold-closure`
   * - hold-3
     - GDS and sign-off without the function checks, FAIL (slew 460 ps on the ``scan_en`` tree, port buffer on ``mac_rst_n``)
     - +68 (flow)
     - 0
     -
     - 6
     - not run
     - 223.8 x 159.8
     - 3,509 hold cells
     - :doc:`hold-closure`
   * - hold-4
     - GDS and sign-off without the function and project checks, all 21 run checks PASS; don't-use list at the repair after placement
     - +101.3
     - 0
     - +13.6
     - 4
     - 0
     - 223.8 x 159.8
     - 31,685 (3,901 hold cells)
     - :doc:`hold-closure`
   * - route-13
     - make signoff with ``--record`` from a clean checkout of b467e85, FAIL (port buffer on ``core_rst_n``; own GDS layer check without the flow's home)
     - +83.3
     - 0
     - +16.4
     - 3
     - 0
     - 223.8 x 159.8
     - 31,557
     - :doc:`hold-closure`
   * - route-14
     - make signoff with ``--record`` from a clean checkout of ce6af4b; SIGNOFF PASS (28 checks), own checks 8 of 8
     - +97.7
     - 0
     - +16.5
     - 2
     - 0
     - 223.8 x 159.8
     - 32,416 (4,574 hold cells)
     - :doc:`hold-closure`
   * - route-15
     - release 1.0: make signoff with ``--release`` from a clean checkout of f2a21d5; SIGNOFF PASS (29 checks, record 17 of 17), own checks 8 of 8; layout byte for byte route-14's
     - +97.7
     - 0
     - +16.5
     - 2
     - 0
     - 223.8 x 159.8
     - 32,416
     - :doc:`release-1.0`
   * - ir-15
     - release 1.0 layout rebuilt from b257132; sign-off's power and drop checks alone, for the calibration of the drop solve
     - +99.0
     - 0
     - +17.3
     - 1
     -
     - 223.8 x 159.8
     -
     - :doc:`grid-release-1.1`
   * - g1
     - GDS; grid sized from the line formula: M7 pairs at 1.28 um, M5 0.312 um, signals up to M6; even drop 16.73 mV
     - +59.7
     - 0
     - +11.2
     - 26
     -
     - 223.8 x 159.8
     -
     - :doc:`grid-release-1.1`
   * - g4
     - GDS; g1 with rail via stacks of two cut columns; 16.61 mV
     - +82.7
     - 0
     - +17.4
     - 4
     -
     - 223.8 x 159.8
     -
     - :doc:`grid-release-1.1`
   * - g2
     - GDS; g4 with memory M5 0.504 um; 15.73 mV
     - +80.4
     - 0
     - +18.7
     - 18
     -
     - 223.8 x 159.8
     -
     - :doc:`grid-release-1.1`
   * - g3
     - GDS; g2 with M5 0.408 um; 15.31 mV
     - +71.6
     - 0
     - +6.7
     - 27
     -
     - 223.8 x 159.8
     -
     - :doc:`grid-release-1.1`
   * - g7
     - GDS; g3 with the memory grid's halo at 0.5 um; 15.25 mV
     - +86.2
     - 0
     - +18.1
     - 16
     -
     - 223.8 x 159.8
     -
     - :doc:`grid-release-1.1`
   * - g6
     - GDS; g4 with memory M5 0.6 um and the memory grid's halo at 0.5 um; 15.04 mV
     - +105.4
     - 0
     - +14.3
     - 41
     -
     - 223.8 x 159.8
     -
     - :doc:`grid-release-1.1`
   * - g5
     - GDS; release 1.0 grid with signals up to M6, for the setup lost with M7
     - +76.8
     - 0
     - +12.2
     - 5
     -
     - 223.8 x 159.8
     -
     - :doc:`grid-release-1.1`
   * - route-16
     - make signoff with ``--record`` from a clean checkout of df520b9, the g6 grid; SIGNOFF PASS (28 checks), own checks 8 of 8; even drop 15.18 mV
     - +108.0
     - 0
     - +15.3
     - 41
     - 0
     - 223.8 x 159.8
     - 31,683
     - :doc:`grid-release-1.1`
   * - route-17
     - release 1.1: make signoff with ``--release`` from a clean checkout of 43461fe; SIGNOFF PASS (29 checks, record 17 of 17), own checks 8 of 8; layout byte for byte route-16's
     - +108.0
     - 0
     - +15.3
     - 41
     - 0
     - 223.8 x 159.8
     - 31,683
     - :doc:`release-1.1`
   * - spares-1
     - GDS and sign-off with 55 spare clusters; record failed on cell area; floorplan check 2 cells out of reach
     - +96.4
     - 0
     - +12.0
     -
     - 0
     - 223.8 x 159.8
     -
     - :doc:`spare-cells`
   * - trial-1
     - trial change on spares-1; 27 passed, design (13 runs), frozen and record failed
     - +97.1
     - 0
     - +12.4
     -
     - 0
     - 223.8 x 159.8
     -
     - :doc:`spare-cells`
   * - spares-2
     - GDS and sign-off with 72 clusters; floorplan check passes; a hold cell on the flow-table address path
     - +68.9
     - 0
     - +11.8
     -
     - 0
     - 223.8 x 159.8
     -
     - :doc:`spare-cells`
   * - spares-3
     - GDS with hold repair keeping 80 ps of setup slack; sign-off's slack, electrical and clocks checks only
     - +142.1
     - 0
     - +17.0
     -
     -
     - 223.8 x 159.8
     -
     - :doc:`spare-cells`
   * - route-18
     - make signoff on the spares-3 layout; 28 passed, record failed on the moved figures; own checks 8 of 8; even drop 15.24 mV
     - +142.1
     - 0
     - +17.0
     - 57
     - 0
     - 223.8 x 159.8
     - 32,949
     - :doc:`spare-cells`
   * - trial-2
     - trial change on route-18 with ``--record``; SIGNOFF OPEN (28 passed, frozen's M1 item open on a 'tool:' row); M1 drawing unchanged
     - +140.7
     - 0
     - +17.1
     -
     - 0
     - 223.8 x 159.8
     - 32,949
     - :doc:`spare-cells`
   * - route-19
     - make signoff with ``--record`` from a clean checkout of b2f973c; SIGNOFF PASS (28 checks), own checks 8 of 8; layout byte for byte route-18's
     - +142.1
     - 0
     - +17.0
     - 57
     - 0
     - 223.8 x 159.8
     - 32,949
     - :doc:`spare-cells`
   * - route-20
     - release 1.2: make signoff with ``--release`` from a clean checkout of b4bcde9; SIGNOFF PASS (29 checks, record 17 of 17), own checks 8 of 8; layout byte for byte route-18's
     - +142.1
     - 0
     - +17.0
     - 57
     - 0
     - 223.8 x 159.8
     - 32,949
     - :doc:`release-1.2`
   * - length-1
     - change loop_length on route-20, first edits; SIGNOFF FAIL on the missing record row and frozen's M1 item; six nets crossed 45 um
     - +140.4
     - 0
     - +17.0
     -
     - 0
     - 223.8 x 159.8
     - 32,949
     - :doc:`loop-length`
   * - length-2
     - length-1 with ``--record`` and the own checks; SIGNOFF OPEN, but the own checks read a netlist that the layout rules had rebuilt from the patched RTL
     - +140.4
     - 0
     - +17.0
     -
     - 0
     - 223.8 x 159.8
     - 32,949
     - :doc:`loop-length`
   * - length-3
     - change loop_length with the term beside the reservation registers, ``--record``; SIGNOFF OPEN (28 passed, frozen's M1 item open on a 'tool:' row), own checks 8 of 8, LEF equal to the base's; 26 nets rerouted
     - +142.1
     - 0
     - +17.0
     -
     - 0
     - 223.8 x 159.8
     - 32,949
     - :doc:`loop-length`
   * - route-21
     - release 1.3: make signoff with ``--release`` from a clean checkout of 41db0a2; base SIGNOFF PASS (29 checks, record 17 of 17), own checks 9 of 9; change loop_length SIGNOFF OPEN on frozen's M1 'tool:' row (29 passed), own checks 8 of 8, LEF equal; layouts byte for byte route-18's and length-3's
     - +142.1
     - 0
     - +17.0
     - 57
     - 0
     - 223.8 x 159.8
     - 32,949
     - :doc:`release-1.3`
   * - trial-3
     - trial change on the route-21 base through ``make eco-trial`` with the own checks; SIGNOFF OPEN (29 passed, frozen's M1 item open on a 'tool:' row), own checks 8 of 8, LEF and merged M1 equal to the base's
     - +140.7
     - 0
     - +17.1
     -
     - 0
     - 223.8 x 159.8
     - 32,949
     - :doc:`release-1.3`
   * - route-22
     - first layout of release 1.4, the length rule in the RTL, spares by route-17's reaches; ``make signoff`` in the working checkout: SIGNOFF PASS (29 checks), own checks 7 of 9, the spares' reach failed at placement (a scan-out buffer 0.28 um beyond ``u_recirc``'s 20 um) and on the routed block (a repair buffer 0.39 um beyond); unit slack 173.1 ps or more in every unit
     - +152.4
     - 0
     - +16.8
     - 135
     - 0
     - 223.8 x 159.8
     - 32,564
     - :doc:`release-1.4`
   * - route-23
     - reach derived again from route-22 (30 um in every unit), 40 clusters; SIGNOFF PASS (29 checks), every cell within reach, but the floorplan check found a spare flop legalized 0.9 um into the recirculation mouth; own checks stopped there
     - +142.6
     - 0
     - +14.0
     - 97
     - 0
     - 223.8 x 159.8
     - 32,708
     - :doc:`release-1.4`
   * - route-24
     - sites keep 1.5 um more from the recirculation mouth; ``make signoff`` in the working checkout: SIGNOFF PASS (29 checks), own checks 9 of 9, reach margin 1.06 um or more; LEF equal to release 1.3's
     - +148.3
     - 0
     - +11.8
     - 98
     - 0
     - 223.8 x 159.8
     - 31,643
     - :doc:`release-1.4`
   * - route-25
     - ``make signoff`` with ``--record`` in the working checkout on route-24's layout; SIGNOFF PASS (28 checks, record written), own checks 9 of 9
     - +148.3
     - 0
     - +11.8
     - 98
     - 0
     - 223.8 x 159.8
     - 31,643
     - :doc:`release-1.4`
   * - route-26
     - release 1.4: make signoff with ``--release`` from a clean checkout of 73f3ce2; SIGNOFF PASS (29 checks, record 17 of 17), own checks 9 of 9; DEF, netlist, chains and LEF byte for byte route-24's; 9 min 58 s
     - +148.3
     - 0
     - +11.8
     - 98
     - 0
     - 223.8 x 159.8
     - 31,643
     - :doc:`release-1.4`
   * - trial-4
     - trial change retargeted to the release 1.4 sources, on the route-24 base through ``make eco-trial`` with ``--record``; SIGNOFF OPEN (28 passed, frozen's M1 item open on a 'tool:' row, 21 V1 vias), own checks 8 of 8, LEF and merged M1 equal to the base's; 25 nets rerouted, no cell added, removed, resized or moved
     - +147.9
     - 0
     - +13.5
     -
     - 0
     - 223.8 x 159.8
     - 31,643
     - :doc:`release-1.4`
   * - est-1
     - release 1.4 rebuilt from its commit to GDS, byte for byte route-24's layout; estimate on ``4_cts.odb`` and clock tree reports of ``4_cts`` and ``6_final``
     - +105.5
     -
     - +20.0
     - 98
     -
     - 223.8 x 159.8
     - 31,643
     - :doc:`estimate-start`
   * - scan-order-1
     - routed: chains ordered by clock gate, then leaf, after the tree; 964 hold cells on scan links of the two scan classes (1,068 in route-24), shift simulation of the 16 chains passed; sign-off not run
     - +138.7
     - 0
     - +17.7
     -
     -
     - 223.8 x 159.8
     -
     - :doc:`scan-links`
   * - scan-order-2
     - routed: chains ordered by clock arrival within each gate's group; 792 hold cells in the two scan classes; sign-off not run
     - +139.9
     - 0
     - +13.4
     -
     -
     - 223.8 x 159.8
     -
     - :doc:`scan-links`
   * - scan-order-3
     - routed: scan-order-2 with the scan flops kept at RVT by repair; 505 hold cells in the two scan classes; sign-off not run
     - +116.8
     - 0
     - +14.6
     -
     -
     - 223.8 x 159.8
     -
     - :doc:`scan-links`
   * - scan-order-4
     - routed from synthesis on 3487f2f: scan-order-3 with chain heads no later than the mean arrival; 497 hold cells in the two scan classes, shift simulation of the 16 chains passed; sign-off not run
     - +133.2
     - 0
     - +13.2
     -
     -
     - 223.8 x 159.8
     -
     - :doc:`scan-links`
   * - f21
     - delay line gated by slice, each slice's six gates on a buffer of their own, leaves of up to 64 sinks within 60 um; sign-off: clock trees 3.200 mW, power 73.148 mW, 1,902 hold cells; core mean arrival 7.5 ps late at SS (earlier session, build folder gone)
     -
     -
     - +14.3
     -
     -
     - 223.8 x 159.8
     -
     - :doc:`clock-tree-rework`
   * - f32
     - f21 with leaves within 70 um and the root and trunk sized (8fcb441); sign-off passed but the record, clock trees 3.188 mW, power 73.03 mW, 1,943 hold cells; rebuilt in the next session with the same figures, where the own check of the spares' reach failed (``rebuffer5723`` 30.51 um from an ``xor2``)
     - +136.7
     - 0
     - +14.6
     -
     - 0
     - 223.8 x 159.8
     - 30,441
     - :doc:`clock-tree-rework`
   * - route-27
     - release 2.0 layout: f32 with the spare plan covering the bins beside the macros (43 clusters, 602 cells); ``make signoff --record`` in the working checkout: SIGNOFF PASS (28 checks, record written), own checks 9 of 9, 32 min 20 s; clock trees 3.241 mW, power 73.243 mW, 2,177 hold cells; core mean 12.6 and 10.5 ps later than release 1.4's
     - +137.7
     - 0
     - +14.3
     - 131
     - 0
     - 223.8 x 159.8
     - 30,804
     - :doc:`clock-tree-rework`
   * - root-1
     - route-27 with each root buffer moved to its clock pin (not committed); core mean 1.3 ps earlier, MAC 3.9 ps later; 2,160 hold cells; not signed off
     - +131.9
     -
     - +11.0
     -
     -
     - 223.8 x 159.8
     -
     - :doc:`clock-tree-rework`
   * - trunk-1
     - route-27 with the core root driving the level-3 buffers itself (not committed); core mean within 4 ps of the aims, but port registers 60.8 ps before the mean at SS, over the 50 ps limit; not routed further
     -
     -
     -
     -
     -
     - 223.8 x 159.8
     -
     - :doc:`clock-tree-rework`
   * - route-28
     - release 2.0: make signoff with ``--release`` from a clean checkout of 460de73; SIGNOFF PASS (29 checks, goals 6 of 6, record 17 of 17), own checks 9 of 9; DEF, netlist, chains and LEF byte for byte route-27's; 37 min 11 s beside trial-5
     - +137.7
     - 0
     - +14.3
     - 131
     - 0
     - 223.8 x 159.8
     - 30,804
     - :doc:`release-2.0`
   * - trial-5
     - trial change on the route-27 base through ``make eco-trial`` with ``--record``, with a buffer for the next flag's far branch (the unchanged edits failed slew at SS, 0.391 ns); SIGNOFF OPEN (28 passed, frozen's M1 item open on a 'tool:' row, 24 V1 vias), own checks 8 of 8, LEF and merged M1 equal to the base's; 26 nets rerouted, no cell added, removed, resized or moved
     - +137.5
     - 0
     - +14.3
     -
     - 0
     - 223.8 x 159.8
     - 30,804
     - :doc:`release-2.0`
   * - r27-ref
     - clean clone of 460de73 (release 2.0) built again by ``make gds`` and the LEF target at 8 threads; its routed DEF, netlist, chain order and LEF hashed into ``runs/route-27.sha256``, equal to the working build's
     -
     -
     -
     -
     -
     - 223.8 x 159.8
     -
     - :doc:`release-3.0`
   * - north
     - compact, both memory pairs on the north edge, the flow-table pair flush east, 12 um channels; global route (4 threads): 600 tracks of overflow (M3 355, M5 221), over the pass line
     - +108.2
     -
     - +15.5
     - 600
     -
     - 196.6 x 140.4
     -
     - :doc:`compact-floorplan`
   * - split
     - compact, the recirculation pair on the south edge; global route (4 threads): 240 tracks (M6 84, M3 49, M2 42, M4 39), over the pass line
     - +115.5
     -
     - +19.2
     - 240
     -
     - 196.6 x 140.4
     -
     - :doc:`compact-floorplan`
   * - centred
     - compact, both pairs centred on the north edge, 12 um channels; global route (8 threads): 251 tracks (M3 164, M5 80), 184 of them at the recirculation channel's mouth
     - +103.7
     -
     - +20.0
     - 251
     -
     - 196.6 x 140.4
     -
     - :doc:`compact-floorplan`
   * - centred2
     - centred with 14 um channels and the lower register files in the middle of their span; global route (8 threads): 25 tracks (M3 20, M5 5), within the pass line; drop solve on the global route 13.70 mV even, 15.87 mV worst quarter
     - +104.7
     -
     - +20.0
     - 25
     -
     - 196.6 x 140.4
     -
     - :doc:`compact-floorplan`
   * - route-29
     - the compact (centred2) to GDS, ``make signoff-run LEVEL=esw-compact --record``: SIGNOFF FAIL on its port skew goal alone (21.7 ps against 20); power 73.238 mW, sign-off drop 10.5 mV; unit slack from which the compact's spare reach is taken
     - +126.9
     - 0
     - +12.5
     - 25
     - 0
     - 196.6 x 140.4
     -
     - :doc:`release-3.0`
   * - route-30
     - route-29 with the compact's spare reach (38 clusters) and chain heads within 7 ps of the mean at FF; sign-off's slack and clock checks only: port skew 32.9 ps, hold +8.0 ps (``scan_in[10]`` into a later head)
     - +136.5
     -
     - +8.0
     -
     -
     - 196.6 x 140.4
     -
     - :doc:`release-3.0`
   * - route-31
     - route-30's heads as in the block, port registers tried on their nets with placement parasitics and early ones buffered; slack and clock checks only: port skew 23.0 ps, a register on a gate's net 84.6 ps slow in edge at TT
     - +137.6
     -
     - +11.3
     -
     -
     - 196.6 x 140.4
     -
     - :doc:`release-3.0`
   * - route-32
     - route-31 with buffer nets only, ``--record``: SIGNOFF FAIL on its port skew goal alone (25.4 ps); a leaf buffer left driving nothing; its trial change left one M2 spacing violation (trial routing then retried and retargeted)
     - +136.9
     - 0
     - +12.7
     - 72
     - 0
     - 196.6 x 140.4
     -
     - :doc:`release-3.0`
   * - route-33
     - the compact's release layout: route-32 with the emptied leaf buffer removed; ``make signoff-run LEVEL=esw-compact --record``: SIGNOFF OPEN, 27 passed, the port skew goal open (23.0 ps at SS); power 73.07 mW, drop 10.4 mV, solve 13.89 and 15.94 mV; own checks 8 of 9 (the routed reach: one clock gate 1.61 um beyond 24.5 um); LEF pins as the block's
     - +131.8
     - 0
     - +17.2
     - 34
     - 0
     - 196.6 x 140.4
     - 30,942
     - :doc:`release-3.0`
   * - trial-6
     - the compact's trial change on route-33 through ``make eco-trial-level LEVEL=esw-compact`` with ``--record``: nine spares, 26 nets rerouted, no cell changed; SIGNOFF FAIL on the port skew goal of its base (23.1 ps, now a pending row), frozen's M1 item open on a 'tool:' row (25 V1 vias), merged M1 equal to the base's
     - +135.0
     - 0
     - +10.6
     -
     - 0
     - 196.6 x 140.4
     - 30,942
     - :doc:`release-3.0`
   * - route-34
     - release run, ``make signoff --release`` on a clean clone of 6906412 with an empty HOME, both levels side by side: the block SIGNOFF PASS (29 checks, record), byte for byte route-27 (``make own-block-held``); the compact SIGNOFF FAIL on its port skew goal alone (23.0 ps), byte for byte route-33, own checks 8 of 9 (routed reach); the compact's trial stopped at its GDS merge (parallel make), repeated after the fix as trial-7
     - +137.7
     - 0
     - +14.3
     - 131
     - 0
     - 223.8 x 159.8
     - 30,804
     - :doc:`release-3.0`
   * - trial-7
     - the compact's trial change repeated in route-34's clone at commit 3332989, after the fix of the parallel make: SIGNOFF OPEN, 28 passed with the record, frozen's M1 item and the port skew goal open on their pending rows; merged M1 and LEF equal to the base's, own checks 8 of 8; DEF byte for byte trial-6's
     - +135.0
     - 0
     - +10.6
     -
     - 0
     - 196.6 x 140.4
     - 30,942
     - :doc:`release-3.0`

   * - at-1
     - arrival trace of route-33 (``make arrival-trace LEVEL=esw-compact``): every port register at the tree stage, global route, the router's extraction and sign-off's SPEF, at SS, TT and FF; worst at sign-off 23.0 ps at SS, the router's extraction within 2 ps of sign-off for every port register
     -
     -
     -
     -
     -
     - 196.6 x 140.4
     - 30,942
     - :doc:`compact-trace`
   * - est-33
     - estimate on route-33's ``4_cts.odb``: 1,930 hold cells (406 between registers without logic), clock trees 3.472 mW, power 67.533 mW
     - +86.6
     -
     - +19.6
     -
     -
     - 196.6 x 140.4
     - 30,942
     - :doc:`compact-trace`
   * - tree-1
     - the compact's tree stage alone, rebuilt from route-33's placement with every delay-line slice on a single buffer (slice span 120 um); estimate: 2,013 hold cells (1,930 in est-33), hold +16.4 ps at FF, clock trees 3.422 mW; worse on hold, not kept
     - +102.3
     -
     - +16.4
     -
     -
     - 196.6 x 140.4
     -
     - :doc:`compact-trace`
   * - tree-2
     - the compact at the current head built to the tree stage, with its estimate: 1,950 hold cells (418 between registers without logic), clock trees 3.356 mW, power 67.372 mW, port registers 36.7 ps from the mean at SS
     - +123.9
     -
     - −1.7
     -
     -
     - 196.6 x 140.4
     -
     - :doc:`compact-trace`
   * - tree-3
     - tree-2's tree stage alone with ``BUFx4`` out of the compact's clock buffers; estimate: 2,055 hold cells, clock trees 3.388 mW, port registers 10.7 ps at SS; worse on hold cells, tree power and hold, not kept
     - +81.0
     -
     - −4.8
     -
     -
     - 196.6 x 140.4
     -
     - :doc:`compact-trace`
   * - st-33
     - the routed stage's first version on route-33's filled routed database (``make`` ``5_4_routed.odb`` with route-33's stages held): four of five edits kept (three delay buffers, one move), port registers 23.0 to 22.8 ps at SS; stopped on ``u_delay_line.delay_stage[7].slice[7].beat[15]``, late in a late slice
     -
     -
     - +16.5
     -
     -
     - 196.6 x 140.4
     -
     - :doc:`release-3.1`
   * - grt-1
     - the compact with the spare cut by unit (51 clusters on route-33's placement, 47 of 658 cells here) to global route: overflow 74 tracks, M4 1 over its line of 0
     -
     -
     -
     - 74
     -
     - 196.6 x 140.4
     -
     - :doc:`release-3.1`
   * - grt-2
     - grt-1's tree stage routed again with 100 congestion rounds: the same 74 tracks, M4 1
     -
     -
     -
     - 74
     -
     - 196.6 x 140.4
     -
     - :doc:`release-3.1`
   * - grt-3
     - grt-1's tree stage routed without timing (``-critical_nets_percentage 0``): 102 tracks, M4 2
     -
     -
     -
     - 102
     -
     - 196.6 x 140.4
     -
     - :doc:`release-3.1`
   * - grt-4
     - placement density 0.60: 61 tracks, M4 2, M6 1
     -
     -
     -
     - 61
     -
     - 196.6 x 140.4
     -
     - :doc:`release-3.1`
   * - grt-5
     - placement density 0.58: 44 tracks, M2 1
     -
     -
     -
     - 44
     -
     - 196.6 x 140.4
     -
     - :doc:`release-3.1`
   * - grt-6
     - placement aiming at 90% of the tracks (``-routability_target_rc_metric 0.9``): 9 tracks (M3 8, M5 1), within the pass line; the tree stage's port registers at 36.7 ps, the host egress output gate's 298 registers late
     -
     -
     -
     - 9
     -
     - 196.6 x 140.4
     -
     - :doc:`release-3.1`
   * - st-35a
     - grt-6 routed, the routed stage on it: round 0 at 24.8 ps at SS on sign-off's extraction; moves of up to four registers onto one leaf pulled neighbours to 35.3 ps; stopped for the tree change
     -
     -
     - +14.7
     - 9
     -
     - 196.6 x 140.4
     -
     - :doc:`release-3.1`
   * - compact_t3
     - grt-6 with the compact's tree without ``BUFx4``, at six threads: port registers 10.7 ps at SS on the tree stage's estimate, 13.8 ps at SS on the routed block with no edit, hold +18.0 ps at FF; 11 tracks of overflow
     -
     -
     - +18.0
     - 11
     -
     - 196.6 x 140.4
     -
     - :doc:`release-3.1`
   * - blk-31
     - the block rebuilt from 1_synth at 8 threads from a clean clone of d2db1bb: ``make own-block-held``: DEF, netlist, chain order and LEF equal to route-27's hashes
     - +137.7
     - 0
     - +14.3
     - 131
     - 0
     - 223.8 x 159.8
     - 30,804
     - :doc:`release-3.1`
   * - route-35
     - the compact's release layout at 8 threads (compact_t3's scripts): routed stage with no edit, port registers 13.8, 11.3 and 10.7 ps at SS, TT and FF; power 73.02 mW; own spare reach passes (least margin 2.12 um); 47 clusters, 658 spares
     - +148.5
     - 0
     - +18.0
     - 11
     - 0
     - 196.6 x 140.4
     - 31,361
     - :doc:`release-3.1`
   * - trial-8
     - the compact's trial change on route-35 (``make eco-trial-level LEVEL=esw-compact``, run first without and then with ``--record`` on the same base, with the same figures): nine spares, 26 nets rerouted, no cell added, removed, resized or moved; port registers 13.9 ps; frozen's M1 item open on its 'tool:' row (24 V1 vias); merged M1 equal to the base's (403,673 polygons)
     - +148.4
     - 0
     - +18.0
     -
     - 0
     - 196.6 x 140.4
     -
     - :doc:`release-3.1`
   * - models-8
     - route-35 against its views: inputs within 0.4 ps, outputs 7.6 to 21.6 ps worse; core mean 265.3 ps at SS and 161.1 ps at FF, MAC 139.5 and 79.3 ps; every input meets hold without a driver at FF, ``scan_in[7]`` by the least (+13.5 ps)
     -
     -
     -
     -
     -
     - 196.6 x 140.4
     -
     - :doc:`release-3.1`
   * - route-36
     - release run, ``make signoff --release`` on a clean clone of b6692e6 with an empty HOME, both levels side by side, 80 min 49 s, exit status 0: the block SIGNOFF PASS (29 checks, record), byte for byte route-27; the compact SIGNOFF PASS (29 checks, record), DEF, netlist, chain order and LEF byte for byte route-35, own checks 9 of 9; both trial changes open on their frozen M1 'tool:' rows alone, own checks 8 of 8 each; the compact's LEF on the block's pin edges and order
     - +148.5
     - 0
     - +18.0
     - 11
     - 0
     - 196.6 x 140.4
     - 31,361
     - :doc:`release-3.1`
   * - lgrt-1
     - large level, east: recirculation pair west, flow-table pair and the third flow-table memory east of it, 13.44 um channels; global route (4 threads): 90 tracks (M3 55, M5 33, M6 2), within the pass line; estimate 1,159 hold cells; drop solve 15.63 mV even, 19.68 mV worst quarter; the level's floorplan
     - +78.6
     - 0
     - +20.0
     - 90
     -
     - 241.9 x 172.8
     - 29,999
     - :doc:`large-floorplan`
   * - lgrt-2
     - large level, between: the third flow-table memory between the recirculation pair and the flow-table pair; global route (4 threads): 99 tracks (M3 75, M5 23, M6 1), within the pass line; estimate 1,645 hold cells; drop solve 15.72 mV even, 19.76 mV worst quarter
     - +98.9
     - 0
     - +20.0
     - 99
     -
     - 241.9 x 172.8
     - 31,282
     - :doc:`large-floorplan`
   * - lgrt-3
     - large level, swapped: the flow-table memories west, the recirculation pair east; global route (4 threads): 46 tracks (M3 28, M5 17, M6 1), within the pass line; estimate 1,300 hold cells; drop solve 15.77 mV even, 19.83 mV worst quarter
     - +82.7
     - 0
     - +20.0
     - 46
     -
     - 241.9 x 172.8
     - 30,807
     - :doc:`large-floorplan`
   * - blk-40
     - the block rebuilt from synthesis at 8 threads with the define-driven design file and the spare plan that finds a row of five memories: ``make own-block-held``: DEF, netlist, chain order and LEF equal to route-27's hashes
     - +137.7
     - 0
     - +14.3
     - 131
     - 0
     - 223.8 x 159.8
     - 30,804
     - :doc:`large-start`
   * - cmp-40
     - the compact rebuilt from synthesis at 8 threads with the same scripts: DEF, netlist, chain order and LEF equal to route-36's, which equal route-35's
     - +148.5
     - 0
     - +18.0
     - 11
     - 0
     - 196.6 x 140.4
     - 31,361
     - :doc:`large-start`
   * - ufr-1
     - the block and the compact laid out again from synthesis after the uplink FIFO's reset change and the pointer path's bound: the block fails sign-off's electrical check on ``scan_in[6]``, which meets a spare flop with no cell between, with hold +6.9 ps on that path; clock trees 3.62 mW, power 73.71 mW. The compact: +132.1 ps, hold +12.4 ps, 31,198 cells, every check but the record
     - +139.0
     - 0
     - +6.9
     - 
     - 0
     - 223.8 x 159.8
     - 30,917
     - :doc:`uplink-reset`
   * - ufr-2
     - as ufr-1 with a buffer at each input pin before global placement and a delay-line slice over 100 um cut into parts: the core tree's skew 141.4 ps at SS; the compact's routed stage stopped on ``u_dispatch.user[5]`` at 26.5 ps from the mean; both changes taken out, not signed off
     - 
     - 
     - 
     - 
     - 
     - 223.8 x 159.8
     - 
     - :doc:`uplink-reset`
   * - ufr-3
     - as ufr-1 with a buffer at each input pin before global placement: electrical passes; clock trees 3.55 mW, power 73.70 mW. The compact: power 73.29 mW, port registers 17.7 ps at SS
     - +129.8
     - 0
     - +13.1
     - 
     - 0
     - 223.8 x 159.8
     - 31,325
     - :doc:`uplink-reset`
   * - r27-ref2
     - route-27 rebuilt from 76881de in a checkout of its own at 8 threads, for the tree comparison: DEF 4605658f...2395, route-27's; 692 core tree buffers, 30,194 um of clock wire, delay-line slices within 84.4 um; power 73.243 mW (sign-off's power group alone)
     - +137.7
     - 0
     - +14.3
     - 131
     - 0
     - 223.8 x 159.8
     - 30,804
     - :doc:`uplink-reset`
   * - est-d150
     - ufr-1's placement with the tree builder's leaf diameter at 150 um instead of 70, judged by the estimate after the tree: 814 clock buffers against 828 and 3.69 mW against 3.72 mW, so not kept
     - +79.0
     - 0
     - +19.6
     - 
     - 
     - 223.8 x 159.8
     - 
     - :doc:`uplink-reset`
   * - route-37
     - the block after the uplink FIFO's reset change, with a buffer at each ``scan_in`` pin that meets logic once the chains are ordered: sign-off OPEN on release 2.0's power goals (clock trees 3.62 mW, power 73.74 mW), every other check passing; pointer path at most 281.5 ps of 760 at SS
     - +138.4
     - 0
     - +15.1
     - 53
     - 0
     - 223.8 x 159.8
     - 31,002
     - :doc:`uplink-reset`
   * - route-38
     - the compact with the same change: sign-off OPEN on its power goal (73.27 mW against 73.24), every other check passing; port registers within 16.1 ps at SS; global route 1 track over its pass line on M4; pointer path at most 307.3 ps of 760 at SS
     - +132.6
     - 0
     - +12.2
     - 18
     - 0
     - 196.6 x 140.4
     - 31,139
     - :doc:`uplink-reset`
   * - route-39
     - release run, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` on a clean clone of b88633d with an empty HOME, 38 min 58 s, exit 2: the block and the compact FAIL under the release bars on their power goals alone, 28 checks passed each; both trial changes OPEN on their 'tool:' row and power goals; every own check passes; DEF, netlist, chain order and LEF of both levels equal route-37's and route-38's
     - +138.4
     - 0
     - +15.1
     - 53
     - 0
     - 223.8 x 159.8
     - 31,002
     - :doc:`uplink-reset`

Placement rows give the flow's own timing with ideal clocks. Routed rows give sign-off's figures with extracted parasitics (WNS at SS, hold at FF), except pd, pd2, route-6 and the trial grids g1 to g7, whose figures are the flow's final report, route-10, which ran sign-off's slack and electrical checks alone, ir-15, whose timing is the flow's final report, est-1, est-33, est-d150 and tree-1 to tree-3, whose figures are the estimate's on ``4_cts.odb`` with placement parasitics, at-1 and models-8, which time no whole block, grt-1 to grt-6 and lgrt-1 to lgrt-3, which stopped at global route, ufr-2, which was judged by its tree report and routed stage and not signed off, st-33 and st-35a, whose hold is the routed stage's timing with sign-off's extraction, scan-order-1 to scan-order-4 and root-1, whose timing is the flow's extraction read on the routed database, and trunk-1, whose figures are its tree step's estimate. The drop in a stage of a trial grid is that of the drop solve with each memory strip a node of its own. Overflow is that of global routing after repair, in tracks. DRC is the sign-off deck's count of markers beyond a stock block's.
