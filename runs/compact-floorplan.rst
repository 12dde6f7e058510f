Floorplan trials of the compact
===============================

The compact derivative ``esw-compact`` has a core of 192.24 x 136.08 um, less than two memory heights (168 um), so no two ``fakeram7_256x256`` pairs can share an x range, and the block's arrangement, with both memory channels in the inner free spans, does not fit: two pairs side by side need their channels 88.5 um apart with 12 um channels, while the inner spans allow 75.4 um. The band report in runs/compact-budget.rst settled first that a memory channel may lie under a reserved band, because the bands take M7 alone and the signals end on M6, and that the cost is the drop, to be judged on each trial. The macro script ``flow/macros_compact.tcl`` then takes an arrangement by name (``COMPACT_ARRANGEMENT``), and each was taken to global route as a variant of its own at 4 or 8 threads, with the block's flow otherwise unchanged: 65% starting utilization, placement density 0.62, the block's trees, hold repair and spare plan.

The routing budget and its pass line (runs/compact-budget.rst) were derived from route-27 alone while the first three trials ran, and were not changed after their results were read.

Arrangements
------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - trial
     - arrangement
   * - north
     - Both memory pairs on the north edge, 10 um apart, the flow-table pair flush with the north-east corner and its 12 um channel under the east band (149.15 to 161.15 um), the recirculation channel in the free span west of the middle band (60.65 to 72.65 um). The register files on the south edge, one pair flush with the east edge, the other with its channel at the east end of its free span.
   * - split
     - The flow-table pair as in north. The recirculation pair on the south edge, west of the register files, its channel at the west end of its free span (54.60 to 66.60 um). The logic then lies in an S, joined by a 16 um neck between the two pairs.
   * - centred
     - Both pairs on the north edge, 10 um apart and centred on the die, so that 12.6 um of logic stands beside them at the west and east edges, where the ``in_*`` and ``host_*`` pins of the upper half arrive. Channels of 12 um at 48.03 to 60.03 um (partly under band 1) and 136.53 to 148.53 um (partly under band 3).
   * - centred2
     - centred with 14 um channels (48.03 to 62.03 and 136.53 to 150.53 um) and the lower register-file pair in the middle of its free span (113.22 to 140.0 um), as in the block. Port registers more than 14 ps off their clock's mean arrival move to another net of their own clock domain after the chains are ordered.

Results at global route
-----------------------

Overflow is the global router's final table (tracks over the adjusted capacity), judged by ``scripts/overflow_by_layer.py`` against ``flow/route_budget_compact.txt``. Wire is the global route's length. Setup, hold and the hold cells by class come from the estimate step on the tree's database with placement parasitics (``make estimate``). The drop is the drop solve on the global route's DEF with route-27's power by instance at SS, the 5,978 to 6,664 instances that route-27 lacks taking their cell's mean, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13

   * - figure
     - route-27 (block)
     - north
     - split
     - centred
     - centred2
   * - overflow M2, M3, M4, M5, M6
     - 0, 89, 0, 40, 2
     - 7, 355, 4, 221, 13
     - 42, 49, 39, 26, 84
     - 4, 164, 3, 80, 0
     - 0, 20, 0, 5, 0
   * - overflow in total (line 131)
     - 131
     - 600
     - 240
     - 251
     - 25
   * - most over on one edge (line 2)
     - 2 (M3)
     - 3
     - 2
     - 3
     - 1
   * - pass line
     - pass
     - fail
     - fail
     - fail
     - pass
   * - global-route wire (um)
     - 544,106
     - 493,093
     - 493,022
     - 470,465
     - 466,157
   * - setup at SS, func (ps)
     - 
     - +108.2
     - +115.5
     - +103.7
     - +104.7
   * - hold at FF and SS, func (ps)
     - 
     - +15.5, +30.3
     - +19.2, +32.0
     - +20.0, +37.3
     - +20.0, +49.2
   * - hold cells: scan within, across, register, memory, port, logic
     - 
     - 495, 123, 238, 281, 465, 182
     - 453, 157, 241, 17, 567, 158
     - 419, 231, 507, 406, 334, 169
     - 357, 203, 387, 236, 379, 424
   * - hold cells in all
     - 
     - 1,784
     - 1,593
     - 2,066
     - 1,986
   * - drop solve even, VDD and VSS (mV, share 15.75)
     - 13.07, 13.55
     - 13.71, 14.32
     - 13.65, 13.70
     - 14.78, 14.15
     - 13.70, 13.15
   * - drop solve worst quarter (mV, limit 18.9)
     - 17.62
     - 17.33
     - not run
     - 17.51
     - 15.87
   * - port registers off the mean after the tree, SS and FF (ps)
     - 37.9, 19.9
     - 32.5, 20.9
     - 22.4, 12.3
     - 28.3, 20.5
     - 21.3, 11.6

Route-27's column holds its own global route, and its drop is its solve on the routed block with its own power. The estimate step was not run on route-27 here.

The split arrangement turns the two ``fakeram7_256x256`` pairs opposite ways to the middle of the die, and the drop solve takes one view for each memory master, so its worst-quarter case has no single view and was not run. The solve now refuses that case with a message and still runs the even case.

Causes
------

North put 320 tracks of vertical overflow at the recirculation channel's mouth and 254 under the 10 um gap between the pairs, where the cells placed in the gap and the channel leave southwards, and its flow-table pair, flush with the east edge, leaves the upper half of the ``host_*`` pins facing a memory. Split spreads its overflow over the horizontal layers, over the flow-table memories (M6, where the north-west logic reaches the east) and in the neck between the pairs (M2 and M4), and it too leaves the upper ``host_*`` pins facing a memory. Centred has the shortest wire and the least overflow of the three, and 184 of its 251 tracks lie in the two rows of gcells where the recirculation channel opens southwards (y 53 to 59 um, x 46 to 60 um), all vertical. Its soft blockage already kept the cells 10 um from the mouth, so the channel's own tracks were short. The other 57 lie at the flow-table channel's mouth.

Centred2 widens both channels to 14 um, which gives the mouths 17% more vertical tracks, and moves the lower register-file pair out of the east band, where the worst node of every drop solve stood (``u_uplink_fifo.storage[1]``, 17.3 to 17.5 mV). Its overflow fell to 25 tracks, within the line on every layer, and its worst-quarter drop to 15.87 mV, under route-27's. Centred2 is the compact's floorplan. Its port registers came out at 21.3 ps at SS after the tree, against the 20 ps goal, and the figure that counts is sign-off's on the routed layout.

Pictures
--------

``runs/compact-trials.png`` shows the four trials after detailed placement (``make picture STAGE=3_5_place_dp``), with the reserved bands shaded. The north and split pictures show the register files of the first script, with the lower pair at the east end of its span.

Not run or not checked
----------------------

- The trials were not routed in detail. Only centred2 went on, as the compact itself.
- North, split and centred ran the macro script of commit 1e4ec9a, centred2 that of commit 175e2e9. The north and split arrangements of the current script have 14 um channels and the centred register files, and were not run so.
- The estimate step's hold cells are those of the tree's repair before routing. Route-27's classes after routing are in runs/clock-tree-rework.rst and are not comparable with them.
- The drop figures of the trials rest on route-27's power by instance, the abstract memory views and the specification's memory estimates, so they are estimates.
