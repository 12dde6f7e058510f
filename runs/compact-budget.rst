Routing budget and reserved bands of the compact
================================================

The compact derivative ``esw-compact`` places the block's netlist and memories in a die of 196.56 x 140.40 um, with a core of 192.24 x 136.08 um at (2.16, 2.16). The memories keep their 12,108 um2 and block M1 to M4, so the area in which the logic has M2 to M4 falls from 22,021 to 14,052 um2, while the wire is expected to fall only with the die width (196.56/223.776, a factor of 0.878). This record splits route-27's routed wire by layer over the logic and the memories, derives the compact's routing budget and the pass line for a global route of a compact trial, and reads route-27's drop under the reserved M7 bands to decide whether a memory pin channel may lie under a band. Every figure is route-27's (release 2.0), read from its build folder, its global-route log, its sign-off results and its drop solve. Nothing was built, routed or signed off for this record.

Wire by layer
-------------

``scripts/wire_by_layer.py`` sums the routed signal wire of a DEF's NETS section by layer, cuts every segment at the core and memory edges, and sizes the memories from their views. On route-27 it took 11 s::

   python3 scripts/wire_by_layer.py build/flow/results/asap7/esw/base/6_final.def \
       --lef build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
       --lef build/platform/asap7_m7/lef/fakeram7_256x256.lef --lef build/platform/asap7_m7/lef/fakeregfile_64x64.lef

   core 2.160 2.160 to 221.616 157.680 um, 34130 um2; 8 macros 12108 um2; logic area 22021 um2
   layer   pitch   logic(um)  macros(um)  margin(um)  logic tracks(um)  logic use  macro use
   M1     vias only
   M2      0.039     50709.7         0.0      1117.3            564653      8.98%      0.00%
   M3      0.036    116367.3         0.0      1318.3            611708     19.02%      0.00%
   M4      0.048     99421.1        35.2      2339.4            458781     21.67%      0.01%
   M5      0.048     88793.5     20817.6      1891.8            458781     19.35%      8.25%
   M6      0.064     52972.3     27891.8      1764.1            344086     15.40%     14.74%
   all              408263.9     48744.6      8430.9
   wire_by_layer: PASS (31999 of 32023 nets routed, 465439 um of signal wire)

Each layer's sum agrees within 1 um with the detailed router's own report in ``5_2_route.log`` (465,439 um in all, 51,826 um on M2 to 82,628 um on M6). The logic area's tracks are its area over the router's pitch, before the supply straps take their share, and the margin column is the wire between the core and the die edge. Over the memories only M5 and M6 carry signals, apart from 35 um of M4 at their pins.

Budget
------

The compact's wire is taken as route-27's times 0.878 on every layer, with route-27's split between the logic and the memories kept on each layer. The logic tracks are the compact's logic area, 14,052 um2, over the pitch.

.. list-table::
   :header-rows: 1
   :widths: 8 13 13 12 14 13 13 14

   * - layer
     - route-27 over logic (um)
     - route-27 over memories (um)
     - route-27 use of logic tracks
     - compact logic tracks (um)
     - compact use of logic tracks
     - route-27 global-route usage
     - compact global-route usage
   * - M2
     - 50,710
     - 0
     - 8.98%
     - 360,308
     - 12.36%
     - 15.53%
     - 21.4%
   * - M3
     - 116,367
     - 0
     - 19.02%
     - 390,334
     - 26.19%
     - 32.05%
     - 44.1%
   * - M4
     - 99,421
     - 35
     - 21.67%
     - 292,750
     - 29.83%
     - 30.63%
     - 42.2%
   * - M5
     - 88,793
     - 20,818
     - 19.35%
     - 292,750
     - 26.64%
     - 24.86%
     - 29.5%
   * - M6
     - 52,972
     - 27,892
     - 15.40%
     - 219,563
     - 21.19%
     - 28.78%
     - 33.0%

With that split the demand on each logic track rises by 37.7% on every layer. On M2 to M4 no other area can take it, because the memories block these layers. On M5 and M6 the tracks over the memories can. The compact carries 96,280 um of M5 and 71,029 um of M6. To keep route-27's use of the logic tracks (19.35% and 15.40%), 39,619 um of M5 and 37,227 um of M6 must run over the memories, which is 15.7% and 19.7% of their tracks against route-27's 8.25% and 14.74%. Note that the memory grid's M5 straps cover 44% of M5 over the memories, against 23% over the logic.

The global-route usage scales route-27's final table in the same way. On M2 to M4 the router's resource follows the logic area (route-27's unadjusted M3 resource, 1,055,343 tracks on 0.57 um gcell edges, is 601,500 um of track, against 611,708 um over the logic area), so usage there rises by 37.7%. On M5 and M6 it follows the core less the straps, so usage rises by 18.5% and 14.6%. The table's usage is an average over a layer, so it cannot show whether M5 and M6 run over the memories or over the logic. The edges and the overflow show that.

Pass line
---------

``scripts/overflow_by_layer.py`` reads the last final congestion table of a global-route log and judges it against a pass line file. The compact's line is ``flow/route_budget_compact.txt``::

   overflow M2 0
   overflow M3 89
   overflow M4 0
   overflow M5 40
   overflow M6 2
   overflow total 131
   edge each 2

A layer fails when its overflow (the table's Total column) is above its line, and the trial fails when the total is above 131. A layer is short of tracks when its Max H or Max V, the largest overflow on one of its gcell edges, is above 2 tracks. The platform's layer adjustment of 0.25 (``fastroute.tcl``) holds back about a quarter of the tracks of each edge. On a 0.57 um edge this is 2 of M6's 8 or 9 tracks, 3 on M4 and M5 and 3 to 4 on M2 and M3, so an edge over by at most 2 still has a track for each wire. The file also takes ``usage`` lines, which the compact's line does not use. Usage is a layer's average, and route-27 shows no link between it and the overflow: M4 at 30.63% had none, while M3 at 32.05% had 89 tracks.

On route-27's own log::

   python3 scripts/overflow_by_layer.py build/flow/logs/asap7/esw/base/5_1_grt.log --line flow/route_budget_compact.txt

   layer   resource    demand    usage  max H  max V  overflow   line  edge  usage
   M2        571036     88658   15.53%      0      0         0      0     2      -
   M3        780638    250162   32.05%      0      2        89     89     2      -
   M4        583221    178665   30.63%      0      0         0      0     2      -
   M5        602782    149860   24.86%      0      1        40     40     2      -
   M6        490945    141272   28.78%      1      0         2      2     2      -
   Total    3028622    808617   26.70%      1      3       131    131     -      -
   overflow_by_layer: PASS (131 tracks of overflow within route_budget_compact.txt, none short of tracks)

The line is route-27's result, layer by layer. Route-27's global route ended with these overflows and no edge more than 2 tracks over, and its detailed route ended with 0 violations, 0 shorts and no open net (sign-off's routing check). A trial at or under the line leaves the detailed router no more overflow to clear, on no layer where route-27 had none, and on no edge nearer its real track count than route-27's. That is why the line predicts a routable trial.

The line does not cover the following:

- Route-27 is one example that routed, not a limit found by a failure. A trial over the line is not shown to be unroutable, and only its detailed route tells.
- The budget puts the average usage of M3 and M4 at 44% and 42%, where no layout of this design has been routed above 32%. M2 and M4 had no overflow in route-27, so their line is 0, and the first trials may well fail on them.
- The overflow is a count, not a place. The compact has 23% fewer gcell edges than the block, and its overflow may gather in a 12 um memory channel, where a detour has fewer neighbours than in route-27's open logic.
- The edge test holds for edges of full width. An edge that a strap or a via stack narrows holds back fewer tracks.
- Pin access at the compact's higher cell density, timing, and the repairs that follow global routing are judged by the trial's later steps.

Memory pin channel under a band
-------------------------------

Signals route on M2 to M6 (route-27 has no signal wire on M7, table above), and a band reserves M7 only. A channel under a band therefore routes as one in a free span does. What changes is the supply. No M7 strap stands over the channel, so its cells and the memory strips under the band draw their current sideways through the M6 straps (0.576 um every 5.4 um, across the whole core and over the memories) to the nearest M7 strap beyond the band.

The block's strap positions were read from the M7 stripes of route-27's DEF. The compact's come from the rule of ``flow/pdn.tcl`` (0.5 um from a band, pairs on a 1.28 um pitch centred in each span), which gives 94 pairs. The same rule gives route-27's strap edges beside every band to the nanometre.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - block (route-27)
     - compact
   * - band width, half width
     - 24.864 um, 12.432 um
     - 21.84 um, 10.92 um
   * - band edge to the nearest strap edge
     - 0.586 um (outer sides of bands 1 and 3), 0.776 um
     - 0.878 um (outer sides of bands 1 and 3), 1.068 um
   * - band middle to the nearest strap edge
     - 13.02 um (bands 1 and 3), 13.21 um (band 2)
     - 11.80 um, 11.99 um
   * - middle of a memory pin channel to the nearest strap centre
     - 0.20 to 0.32 um (all four channels lie in free spans)
     - 12.07 to 12.26 um for a 12 um channel centred under a band

Worst drop at SS (mV), from sign-off's maps and from the drop solve's even and worst-quarter cases. Cells are placed by the node's x. The memory nodes count by the memory's centre, which puts ``u_recirc.memory[0]`` (band 1) and ``u_lookup.subtable[1]`` (band 3) under bands, each with its pin side and 24.9 of its 33.25 um under the band. The memory figures rest on the abstract views and the specification's power estimates, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 18 18

   * - map, rail
     - cells under bands
     - cells in free spans
     - cells in the pin channels
     - memories under bands
     - memories in free spans
   * - sign-off, VDD
     - 9.85
     - 9.08
     - 8.28
     - 8.92
     - 7.19
   * - sign-off, VSS
     - 10.10
     - 9.51
     - 8.71
     - 9.16
     - 7.38
   * - even, VDD
     - 13.07
     - 12.45
     - 10.97
     - 12.60
     - 12.60
   * - even, VSS
     - 13.55
     - 13.03
     - 11.59
     - 13.55
     - 13.49
   * - worst quarter, VDD
     - 14.50
     - 14.12
     - 12.34
     - 16.10
     - 15.32
   * - worst quarter, VSS
     - 15.07
     - 14.54
     - 12.97
     - 17.62
     - 16.53

Power at SS under the workload, from sign-off's per-instance power. The cells of an area are those whose supply pin lies in it, and the memory figures add the estimates that the drop solve adds.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - area
     - um2
     - mW
     - mW per 1000 um2
   * - logic, whole core
     - 22,021
     - 16.07
     - 0.730
   * - logic under the bands
     - 6,175
     - 5.64
     - 0.913
   * - logic under band 1, 2, 3
     - 1,778, 2,618, 1,778
     - 0.85, 4.15, 0.64
     - 0.478, 1.584, 0.358
   * - logic under band 2 south of the memories
     - 1,778
     - 3.68
     - 2.068
   * - logic in the free spans
     - 15,847
     - 10.44
     - 0.659
   * - recirculation channel (x 62.418 to 73.638)
     - 942
     - 0.353
     - 0.375
   * - flow-table channel (x 150.138 to 161.358)
     - 942
     - 0.394
     - 0.418
   * - uplink channels (x 137.968 to 147.968, 203.256 to 213.256)
     - 280 each
     - 0.070, 0.106
     - 0.250, 0.379
   * - 256x256 memory with 6 mW added (estimate)
     - 2,793
     - 8.90
     - 3.19
   * - 64x64 register file with 1.5 mW added (estimate)
     - 234
     - 5.38
     - 23.0

The block's worst cell lies under band 2 in every map, but band 2 also holds the densest logic, the delay line's slice clock buffers south of the memories at 2.8 times the logic's mean. Across band 2 in the rows from 30 to 74 um, the cells within 2 um of the band's middle drop 0.42 to 0.63 mV more than those within 2 um of its edges, in all six maps. Bands 1 and 3, whose logic draws 0.48 and 0.36 mW per 1000 um2, drop at most 0.16 mV more at the middle than at the edges, and up to 0.8 mV less, so at those densities the missing strap is lost in the spread of the map. The two memories under bands drop more than their partners in free spans in the worst-quarter case (``u_lookup.subtable[1]`` 16.10 and 17.62 mV against ``u_lookup.subtable[0]`` 15.32 and 16.53 mV, ``u_recirc.memory[0]`` 14.92 and 16.58 mV against ``u_recirc.memory[1]`` 14.85 and 16.13 mV), but by at most 0.06 mV in the even case, in which the recirculation memory under band 1 drops 0.5 to 0.6 mV less than its partner. The pin channels draw 0.25 to 0.42 mW per 1000 um2, 0.34 to 0.57 times the logic's mean, and their worst cells are the memory clock taps and leaf buffers.

Scaled with the power density and the square of the distance to a strap, band 2's excess of 0.42 to 0.63 mV gives 0.06 to 0.10 mV for a channel of route-27's density 12 um from a strap. If the channel's density rises with the compact's utilization (the same cells in 36% less logic area, 1.57 times), this becomes 0.10 to 0.16 mV. A 12 um channel centred under a 21.84 um band leaves 4.92 um of each memory beside it under the band, where route-27's two memories have 24.9 um under theirs.

Route-27's data therefore give no reason to keep a memory pin channel out of a band. The routing is unchanged, the channel's own cells add an estimated 0.06 to 0.16 mV, and the larger cost seen in route-27, up to 1.1 mV at a memory three quarters under a band, comes only with the worst-quarter spread. This does not settle the compact's drop. Route-27 meets the block's share of 15.75 mV with the even spread by 2.2 mV (13.55 mV) and misses it with the worst-quarter spread (17.62 mV, 1.28 mV under the specification's limit of 18.9 mV), and the compact's grid is no better. Its 94 strap pairs give 51.1 um a rail against 59.8 um, so strap length over width per rail rises from 2.67 to 2.75. A band cost of 1.1 mV on top of 17.62 mV would leave 0.18 mV to the limit.

Each compact trial with a channel under a band must be measured with the drop solve in its even and worst-quarter cases: the worst node, the worst strip of each memory beside the channel against a memory of the same kind in a free span, the worst cell in the channel, and the channel's power density. The even case is judged against 15.75 mV, and the worst-quarter case against 18.9 mV beside route-27's 17.62 mV. Sign-off's map joins each memory at one node at its centre, so only the solve shows the strips under a band.

Scripts and tests
-----------------

``scripts/selftest.sh`` holds eleven new cases in ``tests/cases/``. ``wire_by_layer.py`` passes on a small routed DEF whose wire crosses a memory edge and the core edge (checked by hand against its figures), and fails on a DEF without a NETS section, without a memory, without routing, with a routing point cut short, and on a missing file. ``overflow_by_layer.py`` is run against the compact's line. It passes on a log with two tables whose last one is within the line, and fails on M3 over its line, on an M5 edge 3 tracks over, on a log without the table and on a row cut short. Run from the working tree with ``FLOW_HOME=/opt/orfs/flow``::

   selftest: PASS (69 cases)

Not run or checked
------------------

- No compact layout exists yet. Its figures are route-27's scaled with the die width and the compact's areas, and its strap positions are computed from the grid script's rule, not read from a layout.
- The band and channel figures were read from sign-off's maps, the solve's node files and sign-off's per-instance power in a one-off Python session (not committed). Only the two scripts above are kept.
- The use of logic tracks ignores the supply straps and via stacks. The router's resource counts them.
- The tracks that the adjustment holds back on an edge were derived from the pitch and the gcell size, not read from the router's edge capacities.
- Sign-off and the drop solve were not run again. Their route-27 results were read, and the DEF read here is the one that sign-off names by its hash.
