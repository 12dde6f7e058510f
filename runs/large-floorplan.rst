Floorplan trials of the large-table derivative
==============================================

The large-table derivative ``esw-large`` carries five ``fakeram7_256x256`` (two for recirculation, three for the flow table) and four ``fakeregfile_64x64``. The first synthesis at three subtables gave 23,912 cells, 10,651 of them registers. The floorplan script read 4,372.0 um2 of cells, 776.2 um2 that scan replacement adds and 14,901.3 um2 of macros, 5,148.2 um2 of cells in all, under the 5,371 um2 at which the core height takes the next row step. At 50% it gave a core of 237.600 x 168.480 um (40,030.8 um2, utilization 0.501) and a die of 241.920 x 172.800 um (41,804 um2). The bands lie at 40.32 to 67.20, 107.52 to 134.40 and 174.72 to 201.60 um, and the four free spans are 40.32 um wide.

Five memories cannot form facing pairs, so they stand in one row on the north edge, centred on the core. The row is 5 x 33.25 um of memory, a 10 um gap between the recirculation and flow-table groups, and three channels, which take what is left once each end of the row keeps 10.5 um of logic beside the ``in_*`` and ``host_*`` pins: 13.44 um on this core. The row then fixes which spans the channels fall in. In every arrangement the two outer channels lie under bands 1 and 3, the middle channel lies in a free span, and the third memory from the west lies under band 2. The register files stand as in the block. The macro script ``flow/macros_large.tcl`` takes the arrangement by name (``LARGE_ARRANGEMENT``), and each trial ran to global route as a build variant of its own (``make grt LEVEL=esw-large FLOW_VARIANT=large_NAME LARGE_ARRANGEMENT=NAME NUM_CORES=4``), the three side by side at 4 threads.

Every other setting is the level's: placement density 0.35, the compact's placement aim of 0.9, the compact's tree without ``BUFx4`` and its port register step, hold repair with the block's margins, and the spare plan with the block's reach of 30 um and its cut of 3 um for every unit, since no routed large-level layout exists yet to measure the unit slack and movement from. The pass line (``flow/route_budget_large.txt``, run record Routing budget of the large-table derivative) was committed before any result of these trials was read.

Arrangements
------------

Memories are listed west to east. MY is mirrored, with its pins on the east edge, and R0 has its pins on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - trial
     - arrangement
   * - lgrt-1, east
     - Recirculation pair (MY, R0) above the arbiter, flow-table pair (MY, R0) east of it, and the third flow-table memory (R0) east of the pair, its pins facing the back of the pair's east memory. Recirculation channel 45.92 to 59.36 um (under band 1), flow-table channel 135.87 to 149.31 um (free span), third channel 182.56 to 196.00 um (under band 3). ``u_lookup.subtable[0]`` stands under band 2.
   * - lgrt-2, between
     - Recirculation pair as in east, the third flow-table memory (MY) west of the pair, between the two groups, and the flow-table pair (MY, R0) east of it. Third channel 135.87 to 149.31 um (free span), flow-table channel 182.56 to 196.00 um (under band 3). ``u_lookup.subtable[2]`` stands under band 2.
   * - lgrt-3, swapped
     - East mirrored: the third flow-table memory (MY) at the west, the flow-table pair (MY, R0), then the recirculation pair (MY, R0) at the east above the editor and dispatch, which write it. Third channel 45.92 to 59.36 um (under band 1), flow-table channel 92.61 to 106.05 um (free span), recirculation channel 182.56 to 196.00 um (under band 3). ``u_lookup.subtable[1]`` stands under band 2.

Results at global route
-----------------------

Overflow is the global router's final table judged by ``scripts/overflow_by_layer.py --line flow/route_budget_large.txt``, and wire is its total length. Setup at global route is the flow's own report after the repair there (``5_global_route.rpt``), at SS with the scan flops, clock gates, 5% derates and the specification's uncertainty, with propagated clocks and global-route parasitics. The estimate columns come from ``make estimate`` on the tree's database with placement parasitics. The port register figure is the tree stage's own report on placement parasitics. The drop is ``scripts/grid_solve.py`` on each trial's global-route DEF (written by ``make picture STAGE=5_1_grt``), with the sign-off power by instance of the block's route-27 layout at SS and ``--fill-missing``, which gives each of the 10,433 instances that route-27 lacks its cell's mean (6.6 mW in all), so the drop is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - lgrt-1, east
     - lgrt-2, between
     - lgrt-3, swapped
   * - overflow M2, M3, M4, M5, M6 (line 0, 89, 0, 40, 2)
     - 0, 55, 0, 33, 2
     - 0, 75, 0, 23, 1
     - 0, 28, 0, 17, 1
   * - overflow in total (line 131)
     - 90
     - 99
     - 46
   * - most over on one edge (line 2)
     - 2 (M3)
     - 2 (M3)
     - 1
   * - pass line
     - pass
     - pass
     - pass
   * - overflow at the recirculation mouth, of all marked gcells
     - 80 of 86
     - 81 of 87
     - 39 of 43
   * - global-route wire (um)
     - 585,610
     - 589,573
     - 596,033
   * - placed standard cells (no taps, fill or spares), utilization
     - 29,999, 51.8%
     - 31,282, 52.0%
     - 30,807, 52.0%
   * - setup at SS at global route, all paths (ps)
     - +78.6
     - +98.9
     - +82.7
   * - setup at SS at global route, ``core_clk`` group (ps)
     - +84.3
     - +143.1
     - +141.8
   * - hold at FF at global route (ps)
     - +20.0
     - +20.0
     - +20.0
   * - estimate: setup at SS, func (ps)
     - +65.6
     - +71.8
     - +58.6
   * - estimate: hold at FF and SS, func (ps)
     - -9.7, +17.5
     - +3.5, +17.7
     - -17.8, -2.4
   * - estimate: hold cells, scan within, across, register, memory, port, logic
     - 226, 137, 265, 4, 422, 105
     - 242, 98, 224, 320, 484, 277
     - 277, 134, 260, 136, 372, 121
   * - estimate: hold cells in all
     - 1,159
     - 1,645
     - 1,300
   * - estimate: tree power, power at SS (mW)
     - 3.478, 76.668
     - 3.576, 76.822
     - 3.684, 76.863
   * - port registers off the mean after the tree, SS and FF (ps)
     - 17.4, 12.7
     - 30.7, 25.2
     - 18.2, 9.7
   * - drop solve even, VDD and VSS (mV, share 15.75)
     - 15.63, 15.40
     - 15.72, 15.47
     - 15.77, 15.41
   * - drop solve worst quarter, VDD and VSS (mV, limit 18.9)
     - 19.68, 19.47
     - 19.76, 19.53
     - 19.83, 19.45

At placement, with ideal clocks, the trials read +146.3, +150.2 and +153.4 ps of setup with no failing endpoint and utilization near 52%, so each went on to the tree and global route unchanged. Every trial is within the pass line on every layer, with no edge more than 2 tracks over.

Lookup paths
------------

The compare and select paths were read in a separate session that loads each trial's ``5_1_grt.odb`` and ``5_1_grt.sdc``, estimates parasitics from the stored global route and reports the worst path to each group of registers at SS. That session reads every slack 2 to 5 ps lower than the flow's report above (lgrt-1 +73.5 ps for all paths, against +78.6 ps). No path is over the period.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - path at SS
     - lgrt-1, east
     - lgrt-2, between
     - lgrt-3, swapped
   * - E6, six-way key compare into ``u_lookup.way_hit`` (worst of the six)
     - +294.6 ps, ``lookup_key[65]`` to ``way_hit[2]``
     - +249.3 ps, ``lookup_key[100]`` to ``way_hit[4]``
     - +308.2 ps, ``lookup_key[83]`` to ``way_hit[4]``
   * - E6, ``way_hit`` 0 to 5
     - +355.7, +355.2, +294.6, +411.7, +325.6, +365.8
     - +326.4, +343.5, +354.3, +352.9, +249.3, +329.7
     - +384.3, +362.2, +374.5, +372.0, +308.2, +333.9
   * - E6, from the read data of subtables 0, 1 and 2
     - +452.8, +477.4, +454.2
     - +518.0, +541.2, +462.5
     - +533.6, +571.3, +485.7
   * - E7, six-way priority select into ``u_lookup.f_action``
     - +220.5 ps, ``way_hit[0]`` to ``f_action[8]``
     - +220.8 ps, ``u_core_reset.second_stage`` to ``f_action[8]``
     - +229.7 ps, ``lookup_exception`` to ``f_action[11]``

The compare's worst paths start at the key register, whose bits fan out to all six comparators (in lgrt-1 two inverters before the XOR, then four levels of AND), not at the memories, whose clocks lead the registers. The third memory's read data reach the compare with at least 454 ps to spare in every arrangement, so its 45 um to the compare costs nothing that matters at this period. The select's worst path runs through seven gates of the priority chain into ``f_action`` with 220 ps or more to spare. The slowest path of each trial is no lookup path. In lgrt-1 it is ``scan_in[10]`` into the scan input of ``u_uplink_fifo.skid_data[57]`` under its 1.0 ns bound (+78.6 ps), from the scan pins on the north-west edge to the uplink skid stage at the south-east corner, and in ``core_clk`` it is the hash from ``u_parser.key[4]`` into the address of ``u_lookup.subtable[1]`` at E5 (+84.3 ps).

Causes
------

The overflow of every trial lies almost all at the mouth of the recirculation channel, vertical, where the controller's cells in the channel and the 512-bit words leave southwards between the two memories, as in the compact's centred trial. The channel has the same width and mouth blockage in every trial. Swapped puts it at the east, above the editor and dispatch that write it, and halves its overflow. The arbiter at the west edge still reads it, and swapped has 10,400 um more wire than east and the largest tree.

The estimate's negative hold at FF is the port register step's doing. It moves port registers onto other tree nets after the tree stage's hold repair. In lgrt-1 ``u_ingress.skid_valid`` moved from 29.5 to 12.1 ps off the mean, and the scan link into it from ``spare_37_flop_0`` lost 9.7 ps of hold at FF. In lgrt-3 ``u_dispatch.flow_register`` moved from 46.6 to 4.6 ps off, and its scan link lost 17.8 ps. Global route's hold repair mends both, and every trial leaves global route at +20.0 ps of hold at FF.

Between has the most hold cells, 320 of them before memory inputs against 4 in east, with its flow-table pair at the east end of the row. That class was not traced further. Its port registers came out 30.7 ps off the mean at SS after the tree, because the host egress output gate's 298 registers were 14.2 ps off together and the port register step found no net in reach that served them better.

The drop's worst node in all three is the flow-table memory that stands under band 2, at its south end (``u_lookup.subtable[0]`` in east, ``subtable[2]`` in between, ``subtable[1]`` in swapped), with no M7 strap over it, in the middle of the die. No arrangement of the row puts the gap or a channel under band 2 instead, because one side of it would then hold three memories, which need 123 um where half the core leaves at most 114 um. The even case comes within the block's share of 15.75 mV in east (15.63 mV) and between, and misses it by 0.02 mV in swapped. The worst-quarter case is over the 18.9 mV limit in all three (19.68 to 19.83 mV), about 2 mV above route-27's 17.62 mV. It rests on the abstract memory views and the specification's power estimates, and it stays a listed weakness of the level.

Choice
------

East (lgrt-1) is the large level's floorplan and the default of ``LARGE_ARRANGEMENT``. It keeps the block's data flow, with the recirculation pair above the arbiter and the flow table above the parser. Against the other two it has the least wire (585,610 um), the fewest hold cells on the estimate (1,159 against 1,645 and 1,300), the least tree power and power at SS (3.478 and 76.668 mW), port registers within 17.4 ps of the mean after the tree, and the most margin in the drop solve's even case (15.63 mV against the share of 15.75 mV). Its overflow of 90 tracks is within the line on every layer, with 41 tracks to spare. Its setup at global route is the lowest of the three (+78.6 ps in all, +84.3 ps in ``core_clk``). Every path meets the period, and only the scan input bound above keeps less than the 80 ps that the flow's hold repair holds back. Swapped halves the overflow but costs the most wire and tree power, reads the worst estimate hold and misses the even drop share. Between has the best setup but the most hold cells and the port registers furthest from the mean.

Pictures
--------

``runs/large-trials.png`` shows the three trials at global route (``make picture STAGE=5_1_grt``), with the reserved bands shaded, reduced to 16 colours.

Not run or not checked
----------------------

- The trials were not routed in detail and not signed off. No trial's global route is shown to route clean. Only the line predicts it.
- The compare and select paths were read in a session that is not part of the flow (its Tcl lies in the build folder and is not committed). The estimate step and the flow's report give the other timing figures.
- The drop figures rest on route-27's power by instance, with 10,433 instances given their cell's mean, the abstract memory views and the specification's memory estimates, so they are estimates. The worst-quarter case is over the limit in every trial and is not mended here.
- The spare plan keeps the block's reach and cut, which rest on the block's unit slack and movement, not the large level's. Its script now finds the channels, the gap and the recirculation mouth in a row of five memories. The block's and the compact's databases after the spare step (``3_3_place_gp.odb``) came out byte for byte the same with the script before and after that change. Nothing later than that stage was compared.
- The floorplan check passed on each trial's global-route DEF with its chain file after the tree (111, 110 and 111 checks). CI does not run the large level's flow or check yet.
- ``eco.mk`` has no die line for the large level, since the stage picture does not need one. The change stage's picture of the large level will.
