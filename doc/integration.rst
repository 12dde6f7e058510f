Eriskay-ESW integration notes
=============================

Eriskay-ESW goes to the chip as one hardened macro, ``esw``, of 223.776 x 159.840 um, or as its compact derivative ``esw-compact`` of 196.56 x 140.40 um (section Compact derivative), on ASAP7 with the metal stack cut to M1 to M7. M7 is its top layer and carries only its supply straps, and its signals end on M6. Its ports and behaviour are specified in Eriskay-ESW interface, and its budgets, floorplan and power grid in Eriskay-ESW specification. Each figure here names the run that made it. The delivered layouts are route-37 (the block) and route-38 (the compact), and models-9 and models-10 compared them with their timing views (run record Uplink after a core reset, and the uplink latency bound). Figures of older runs are kept where they still hold, because the layout that they describe has not changed there (the LEF, the pins and the grid).

Pins
----

Every signal pin lies on the die edge. Positions are pin centres in um from the lower left corner of the die, read from the route-14 layout, whose signal pins every later layout has unchanged (the LEF of release 1.4, route-24, equals release 1.3's), and the LEF holds the exact shapes. On the west and east edges the bits of a bus run from south to north, even bits on M4 and odd bits on M6, at a pitch of about 0.48 um on the west edge and 0.51 um on the east edge. On the south and north edges every pin is on M5, and bits run from west to east.

West edge, ingress and core clock:

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - pins
     - y (um)
     - layer
   * - ``in_tdata[0:155]``
     - in
     - 156
     - 4.236 to 78.928
     - M4, M6
   * - ``core_clk``
     - in
     - 1
     - 79.452
     - M4
   * - ``core_rst_n``
     - in
     - 1
     - 79.952
     - M6
   * - ``in_tdata[156:255]``
     - in
     - 100
     - 80.412 to 128.144
     - M4, M6
   * - ``in_tkeep[0:31]``
     - in
     - 32
     - 128.604 to 143.568
     - M4, M6
   * - ``in_tuser[0:21]``
     - in
     - 22
     - 144.012 to 154.128
     - M4, M6
   * - ``in_tlast``
     - in
     - 1
     - 154.620
     - M4
   * - ``in_tvalid``
     - in
     - 1
     - 155.088
     - M6
   * - ``in_tready``
     - out
     - 1
     - 155.580
     - M4

East edge, host egress:

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - pins
     - y (um)
     - layer
   * - ``host_tdata[0:255]``
     - out
     - 256
     - 4.236 to 133.328
     - M4, M6
   * - ``host_tkeep[0:31]``
     - out
     - 32
     - 133.836 to 149.520
     - M4, M6
   * - ``host_tuser[0:8]``
     - out
     - 9
     - 150.012 to 154.092
     - M4, M6
   * - ``host_tlast``
     - out
     - 1
     - 154.576
     - M6
   * - ``host_tvalid``
     - out
     - 1
     - 155.100
     - M4
   * - ``host_tready``
     - in
     - 1
     - 155.600
     - M6

South edge, uplink egress and MAC clock, in the two eastern free spans with the third reserved band between them:

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - pins
     - x (um)
     - layer
   * - ``up_tdata[0:127]``
     - out
     - 128
     - 124.428 to 156.444
     - M5
   * - ``up_tkeep[0:15]``
     - out
     - 16
     - 156.684 to 160.476
     - M5
   * - ``mac_clk``
     - in
     - 1
     - 160.716
     - M5
   * - ``mac_rst_n``
     - in
     - 1
     - 161.004
     - M5
   * - ``up_tvalid``
     - out
     - 1
     - 161.244
     - M5
   * - ``up_tready``
     - in
     - 1
     - 161.484
     - M5
   * - ``up_tdata[128:255]``
     - out
     - 128
     - 186.588 to 215.580
     - M5
   * - ``up_tkeep[16:31]``
     - out
     - 16
     - 215.772 to 219.228
     - M5
   * - ``up_tlast``
     - out
     - 1
     - 219.420
     - M5
   * - ``up_tuser[0]``
     - out
     - 1
     - 219.660
     - M5

North edge, scan, in the westmost and eastmost free spans:

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - pins
     - x (um)
     - layer
   * - ``scan_en``
     - in
     - 1
     - 4.956
     - M5
   * - ``scan_in[0:15]``
     - in
     - 16
     - 6.924 to 36.300
     - M5
   * - ``scan_out[0:15]``
     - out
     - 16
     - 187.500 to 218.748
     - M5

Clocks and port timing
----------------------

The top supplies ``core_clk`` at 1.0 GHz and ``mac_clk`` at 390.625 MHz. The two clocks are asynchronous, and every crossing between them lies inside the block. In shift mode both run at 10 ns. The budgets are the specification's (Eriskay-ESW specification, section Modes and constraints):

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - mode
     - budget
   * - ingress
     - ``in_*``
     - ``core_clk``
     - ``func``
     - 400 ps
   * - host egress
     - ``host_*``
     - ``core_clk``
     - ``func``
     - 500 ps
   * - uplink egress
     - ``up_*``
     - ``mac_clk``
     - ``func``
     - 900 ps
   * - scan
     - ``scan_in``, ``scan_out``
     - both
     - ``func``
     - 400 ps
   * - every port
     - ``*``
     - both
     - ``shift``
     - 2.0 ns

A budget is the delay that the top may spend outside the block, counted from the mean clock arrival at the block's port registers, and its minimum is 0. The top must therefore clock its own registers on each port path at that mean arrival and balance its trees to it. The block's port registers lie within sign-off's skew limit of the mean (route-37). Times below are from the clock edge at the block's pin, without the driving cell of the constraints (models-9, on route-37):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - block mean
     - view earliest
     - view latest
   * - ``core_clk``
     - SS
     - 280.3 ps
     - 163.7 ps
     - 318.4 ps
   * - ``core_clk``
     - FF
     - 172.6 ps
     - 115.5 ps
     - 201.5 ps
   * - ``mac_clk``
     - SS
     - 157.1 ps
     - 73.6 ps
     - 154.4 ps
   * - ``mac_clk``
     - FF
     - 90.7 ps
     - 45.5 ps
     - 93.3 ps

The Liberty views give only the earliest and latest arrival at the block's clock pins, as their clock tree paths. The earliest is that of a memory, because the memories are clocked ahead of the registers (Eriskay-ESW specification, section Clock trees and hold). Balance the top to the mean in the table, because the middle of the views' range lies 14 to 43 ps earlier. Release 2.0's means were 278.7 and 171.3 ps for ``core_clk`` and 154.5 and 88.9 ps for ``mac_clk`` (models-6, route-27): on route-37 the core clock arrives 1.6 ps later at SS and 1.3 ps later at FF, and the MAC clock 2.6 ps later at SS and 1.8 ps later at FF.

The views are written from the routed block with its extracted parasitics, one corner in a session of its own, from the ``func`` constraints without a driving cell, so their arcs hold no delay of an assumed driver. In models-9 they matched the block within 0.7 ps on the ``in_*`` inputs and ``up_tready`` and within 1.4 ps on ``host_tready``, and read every output 4.1 to 21.7 ps worse than the block. On ``scan_in`` they read setup up to 1.8 ps worse and hold up to 1.8 ps better, the same in both modes. The block's timer takes back the derate on the clock buffers that a port register shares with the register that the budgets count from, and a view can't. The views hold no arc for ``scan_en``, and their scan port arcs serve in shift mode too.

Hold at the inputs
~~~~~~~~~~~~~~~~~~

At FF, with nothing driving them, the views ask that the data at the inputs stay stable until the time below after the clock edge at the block's pin, with the 10 ps hold uncertainty (models-9, route-37). The slack is that of a minimum outside delay of 0 counted as sign-off counts it, from the early arrival of the register that the budgets count from, 159.3 ps after the ``core_clk`` edge at the pin and 83.5 ps after the ``mac_clk`` edge. A negative slack would be the delay that the top's driver and wire must add at least.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - worst pin
     - stable until
     - slack at 0 ps
   * - ``in_tdata``
     - ``core_clk``
     - ``in_tdata[247]``
     - 147.9 ps
     - +11.4 ps
   * - ``in_tkeep``
     - ``core_clk``
     - ``in_tkeep[21]``
     - 148.1 ps
     - +11.2 ps
   * - ``in_tuser``
     - ``core_clk``
     - ``in_tuser[6]``
     - 151.6 ps
     - +7.7 ps
   * - ``in_tlast``
     - ``core_clk``
     - ``in_tlast``
     - 144.7 ps
     - +14.6 ps
   * - ``in_tvalid``
     - ``core_clk``
     - ``in_tvalid``
     - 140.7 ps
     - +18.5 ps
   * - ``host_tready``
     - ``core_clk``
     - ``host_tready``
     - 135.2 ps
     - +24.1 ps
   * - ``up_tready``
     - ``mac_clk``
     - ``up_tready``
     - 55.2 ps
     - +28.3 ps
   * - ``scan_in``, chains on ``core_clk``
     - ``core_clk``
     - ``scan_in[15]``
     - 148.1 ps
     - +11.2 ps
   * - ``scan_in[9]``
     - ``mac_clk``
     - ``scan_in[9]``
     - 62.0 ps
     - +21.6 ps

Every input meets hold without a driver at FF, ``in_tuser[6]`` by the least (+7.7 ps), and at SS every input meets it by 13.7 ps or more (``scan_in[13]``). In release 1.4 ``scan_in[9]`` needed 5.2 ps at FF and 10.4 ps at SS, and in release 2.0 ``scan_in[3]`` needed 2.5 ps at SS. With the specification's ``BUFx4_ASAP7_75t_L`` on every port the block meets hold at both corners, by +15.1 ps at FF and +30.2 ps at SS (route-37). The views carry the requirement in their hold arcs, and read hold on ``scan_in`` up to 1.8 ps better than the block, so the top must keep at least that much more delay ahead of ``scan_in``.

Resets
------

``core_rst_n`` and ``mac_rst_n`` are active low and may be asserted at any time, together or alone. Each is released inside the block through a two-stage synchronizer in its own domain, and the top needs no reset synchronizer for them. At power-on both must be asserted together for at least 16 cycles of ``mac_clk``, which clears the uplink FIFO's pointers. Later, each reset must last at least 4 cycles of its own clock. What a reset of one domain alone does is given in Eriskay-ESW interface, section Resets.

The block bounds the path from each reset pin to one period of its own clock (one shift period in shift mode) and has no hold or removal check on it. ``core_rst_n`` also gates ``in_tready`` and ``host_tvalid`` through one gate each, so both fall as the reset is asserted, and the views hold these as combinational arcs. ``up_tvalid`` falls with the MAC reset synchronizer's output. After a core reset is released, ``in_tready`` stays low until it rises after the flow table is cleared (Eriskay-ESW interface, section Core reset alone). ``scan_en`` must be held at 0 in operation.

Ports
-----

Every port is registered inside the block, and each ready signal passes a skid stage. Each output is a register output, except that ``in_tready`` and ``host_tvalid`` pass one gate with the raw ``core_rst_n`` and ``up_tvalid`` one gate with the MAC reset synchronizer's output.

The ingress source sets ``in_tuser[21]`` on the first beat of every frame and clears it on every other beat. When a core reset of the block cuts a frame short, the source keeps its beat on offer and may send the rest of the frame after the reset, as AXI4-Stream lets it. The block drops those beats. The host DMA must drop a frame that is still open when a beat with ``host_tuser[8]`` set arrives, because a core reset cut that frame short and no ``host_tlast`` will come for it.

Scan
----

The block holds sixteen scan chains, from ``scan_in[i]`` to ``scan_out[i]``, and each chain holds flops of one clock domain only. To shift, the tester holds ``scan_en`` at 1 and runs both clocks at 10 ns (100 MHz), with the 2.0 ns budget on every port. No path from ``scan_en`` is timed in either mode, so it must change only while the clocks are stopped. The chains are ordered again after the clock tree, and the delivered ``esw_scan_chains.txt`` gives each chain's clock, length, inversion and order. Whether a flop's link to the next inverts is marked flop by flop in the delivered file, and a chain whose inversions are odd in number (its inversion 1) returns the complement of what was shifted in. In route-37 the chains are as below. The spare flops stand in the chains like any flop (section Spare cells and metal-only changes).

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - of them spare
     - ``scan_out`` returns
   * - 0
     - ``core_clk``
     - 672
     - 0
     - its complement
   * - 1
     - ``core_clk``
     - 674
     - 7
     - its complement
   * - 2
     - ``core_clk``
     - 657
     - 4
     - its complement
   * - 3
     - ``core_clk``
     - 668
     - 1
     - what was shifted in
   * - 4
     - ``core_clk``
     - 682
     - 0
     - what was shifted in
   * - 5
     - ``core_clk``
     - 650
     - 0
     - what was shifted in
   * - 6
     - ``core_clk``
     - 672
     - 3
     - what was shifted in
   * - 7
     - ``core_clk``
     - 682
     - 2
     - what was shifted in
   * - 8
     - ``core_clk``
     - 653
     - 7
     - its complement
   * - 9
     - ``mac_clk``
     - 620
     - 0
     - what was shifted in
   * - 10
     - ``core_clk``
     - 671
     - 0
     - its complement
   * - 11
     - ``core_clk``
     - 681
     - 4
     - its complement
   * - 12
     - ``core_clk``
     - 662
     - 4
     - what was shifted in
   * - 13
     - ``core_clk``
     - 664
     - 4
     - what was shifted in
   * - 14
     - ``core_clk``
     - 659
     - 5
     - its complement
   * - 15
     - ``core_clk``
     - 678
     - 2
     - what was shifted in

The longest chain shifts through in 682 cycles, 6.82 us at 100 MHz (route-37).

Power
-----

The block's supply reaches it only over its M7 straps. There are 110 VDD and 110 VSS straps, 0.544 um wide and the full die height, in pairs at a pitch of 1.28 um with VSS to the west of VDD (route-16 layout):

.. list-table::
   :header-rows: 1

   * - free span
     - span x (um)
     - pairs
     - straps x (um)
   * - 1
     - 0 to 37.296
     - 27
     - 2.246 to 36.710
   * - 2
     - 62.160 to 99.456
     - 28
     - 62.936 to 98.680
   * - 3
     - 124.320 to 161.616
     - 28
     - 125.096 to 160.840
   * - 4
     - 186.480 to 223.776
     - 27
     - 187.066 to 221.530

Each strap has an M7 supply pin at each end, on the north and south edges. The top must continue every strap with its own M7 at both ends and feed it there. The block's drop is measured from these pins and nowhere else. The LEF gives each strap as three ports of its supply pin: a 1 um port at the south end (y 0 to 1 um), the strap, and a 1 um port at the north end (y 158.84 to 159.84 um).

The workload draws 73.74 mW at SS (route-37, as sign-off measured it), of which the clock trees draw 3.62 mW. That is 117.0 mA a rail at 0.63 V, or 0.53 mA for each of a rail's 220 strap ends on average. The four 256x256 memories along the north edge drew 35.7 mW in route-27, their Liberty power plus the specification's 6 mW each, so the north ends carry more than the south ends. In route-37 a strap end carried at most 1.47 mA in the drop solve with the memories' strips joined, which agrees with sign-off's analysis, and 1.19 mA with each memory strip a node of its own.

The specification's limit of 3% a rail, 18.9 mV at SS, covers the chip's network and the block together, because their drops add. The block takes 2.5% (15.75 mV) and the chip 0.5% (3.15 mV), from its feed to the strap ends (Eriskay-ESW specification, section Share of the limit). At this current 3.15 mV allows the chip about 8 um of M7 of the straps' own width between its feed and the strap ends at each edge, or a proportionally longer run on wider M7.

Sign-off measured 9.75 mV on VDD and 9.83 mV on VSS at SS (route-37). That analysis joins each memory's M4 supply strips at one node, so the memories carry current along the north half of the die. The block's share is therefore judged by the specification's drop solve, which keeps each strip a node of its own. On route-37 it gives 14.59 mV with each memory's current spread evenly over its strips, the worst node lying among the delay line's slice buffers in the middle of the die, and 18.48 mV with half of it on the quarter of strips nearest the die's middle row, the worst node lying on the south strips of the eastern flow-table memory. Release 1.4 (route-24) gave 15.1 and 19.2 mV, and release 2.0 (route-27) 13.55 and 17.62 mV. The chip team should request the real memories' current maps and supply views, give the block's drop again with them, and confirm that the memories' internal grids are not expected to carry any current but their own.

Routing over the block
----------------------

M7 runs vertically. The chip top reserves three bands of M7 over the block, each one ninth of the die width and the full die height:

.. list-table::
   :header-rows: 1

   * - band
     - x (um)
   * - 1
     - 37.296 to 62.160
   * - 2
     - 99.456 to 124.320
   * - 3
     - 161.616 to 186.480

The block has M7 routing blockages over the bands and no shape, strap or pin in them (route-24). The top may route its own vertical M7 wires through the bands across the block. Outside the bands M7 holds only the block's straps, since the block's signals end on M6, so the top must route nothing there over the block, and nothing on M1 to M6 anywhere over the block.

Spare cells and metal-only changes
----------------------------------

The base layers hold 43 clusters of spare cells, 602 cells in all, so that a later change can be made in metal only, from V1 upward. Each cluster holds one ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``AO22x1``, ``BUFx2``, ``BUFx4`` and ``HB1xp67`` in LVT, one ``SDFHx1_ASAP7_75t_R`` scan flop, one ``ICGx1`` clock gate and its own ``TIEHIx1`` and ``TIELOx1``. The clusters stand on a lattice over the logic that keeps every cell within 30 um of each kind, a reach that every unit's setup slack allows, two stand in each memory channel at a third and two thirds of its depth, and one in the gap between the memory pairs. Only the recirculation channel's mouth has none. The instances are named ``spare_NN_KIND_0``. Their inputs are tied to their cluster's tie cells and their outputs are open, except the flops, which are clocked by ``core_clk``, enabled for shift by ``scan_en`` and stitched into the chains (Scan, above). The spares add 75 um2 of cell area and appear in the delivered netlist, the LEF's obstruction of M1 and the timing views like any cell. They carry no function, and nothing at the ports depends on them.

A metal-only change is requested as an RTL patch with the bench patch that tests it. The block's team turns it into a folder in ``eco/`` with the patches, a script of edits that maps the changed registers' fan-in cones, taken from the patched RTL's netlist, onto the nearest free spares, and its own sign-off configuration with a frozen table against the released layout. ``make signoff`` rebuilds the released base, applies the change, routes only the nets it touches while every other net is held as it was, and signs it off with the same limits: the function against the patched RTL and its netlist, timing in both modes, routing, DRC and LVS, and the frozen check, which shows that cells, places, fill, pins and the clock tree are unchanged. The delivered views of a change are built as for the base, in ``build/flow/results/asap7/esw/eco_NAME/views/``. Only the masks from V1 upward differ from the base's. A trial change of eight spares and 25 rerouted nets was taken through the stage before release 1.2, and left setup and hold within 1.4 ps of the base. On the release 1.4 base (trial-4) it left them within 1.7 ps. On the release 2.0 base it takes nine spares and 26 nets, one buffer more for a longer branch, and left setup and hold within 0.2 ps of the base (trial-5).

Release 1.3
~~~~~~~~~~~

Release 1.3 is release 1.2 with one metal-only change, ``eco/loop_length``, which refuses loopbacks whose ``in_tuser`` length is 32 bytes or less or 16,349 bytes or more (Eriskay-ESW interface, section Destination). It rewires ten spares and reroutes the 26 nets that the edits touch, and nothing else. Its views in ``build/flow/results/asap7/esw/eco_loop_length/views/`` are the hand-off views of release 1.3: GDS, netlist, SPEF, the Liberty views of each corner and the SDC of each mode. Its LEF equals release 1.2's pin for pin and shape for shape (``scripts/compare_lef.py``), so the chip's floorplan, pin connections and routing over the block stay as they are.

Against release 1.2 the change redraws wires on M2 to M6 and vias on V1 to V5 (``scripts/check_m1_held.py``, run length-3). M7, V6, the merged M1 drawing and every layer below them are unchanged, as are the cells, their places, the fill, the pins and the clock tree (sign-off's ``frozen`` check). The chip therefore takes the change with ten new masks, V1 to V5 and M2 to M6, which differ from release 1.2's only over the block, on wafers whose base layers and M1 are those of release 1.2. The chip's netlist, extraction and timing read the new views. Port timing and hold are as for release 1.2 within the figures of the run record (runs/loop-length.rst), and the scan chains keep their order and length.

Release 1.4
~~~~~~~~~~~

Release 1.4 is an all-layer revision. The length rule of release 1.3's change is part of the RTL, and the base is laid out again from the same floorplan and spare plan, with the spares' reach derived again from the new layout's slack (Eriskay-ESW specification, sections Loopback length limits and Reach). Every mask changes, and no change stands in ``eco/``, so the hand-off views are the base's, in ``build/flow/results/asap7/esw/base/views/``. The function at the ports is release 1.3's. The interface now also states how recirculation space is freed and what the ports do when the core and MAC resets overlap, which release 1.3's RTL did in the same way.

Its LEF equals release 1.3's pin for pin and shape for shape (``scripts/compare_lef.py``), so the chip's floorplan, pin connections and routing over the block stay as they are. The timing views changed with the layout: in release 1.4 the clock means were 266.1 and 160.8 ps for ``core_clk`` and 154.8 and 89.6 ps for ``mac_clk`` at SS and FF, and ``scan_in[9]`` needed a driver or some wire ahead of its pin (models-5). The scan chains kept their number and clocks, with 40 spare flops among their flops where release 1.3 had 72, so their lengths changed.

Release 2.0
~~~~~~~~~~~

Release 2.0 is an all-layer revision that reworks the clock trees and hold repair for power and cells. The function at the ports, the ports, the outline, the memories and the LEF are release 1.4's; ``scripts/compare_lef.py`` found the LEF equal to release 1.4's pin for pin and shape for shape (944 pins and 1,142 obstruction shapes), so the chip's floorplan, pin connections and routing over the block stay as they are. Inside, each delay-line stage is stored in nine slices behind gates of their own, which is proved equal to release 1.4's RTL as a whole, and register by register in a search that passed in 20 of 30 runs (runs/equivalence-release.rst), and the trees, the chain order and the spare plan changed (runs/clock-tree-rework.rst). Every mask changes and no change stands in ``eco/``, so the hand-off views are the base's, in ``build/flow/results/asap7/esw/base/views/``.

What the chip must take again:

- The clock means. ``core_clk`` arrives 12.6 ps later at SS and 10.5 ps later at FF than in release 1.4 (278.7 and 171.3 ps), which the release's goal of 5 ps missed; ``mac_clk`` moved by 0.7 ps or less. A chip still balanced to release 1.4's core mean clocks its own registers 10 to 13 ps before the block's: its launches into ``in_*`` and ``host_tready`` then change that much earlier than the budgets' minimum delay of 0 allows, and its captures of host egress and ``in_tready`` lose that much of their setup budget. The top's core clock tree should therefore be balanced again to the table above (Clocks and port timing).
- The views: every input meets hold without a driver at FF, and only ``scan_in[3]`` needs 2.5 ps ahead of its pin at SS (models-6).
- The scan chains: the same number, clocks and ports, with 43 spare flops among their flops, ordered by clock gate and arrival, so their lengths and order change (Scan, above).
- Power: 73.24 mW at SS under the workload, against 73.56 mW, of which the clock trees 3.24 mW against 3.79 mW (run record Release 2.0).

Compact derivative
------------------

``esw-compact`` is the same block for a chip with a smaller slot: the same RTL, function, ports, pin order, pin edges and layers, clocks, modes, memories and budgets, in a die of 196.56 x 140.40 um (27,597 um2). Its timing, hold, power and drop figures here are from route-38 and from models-10, which compared route-38 with its views, and so are its scan chains. Its views are built into ``build/flow/results/asap7/esw/compact/views/`` by ``make views LEVEL=esw-compact``, with the same file names as the block's.

Pins and bands
~~~~~~~~~~~~~~

Every signal pin stands on the same edge and layer as in the block, with the same shape, and the pins of each edge come in the same order (``scripts/compare_lef.py --levels`` on route-27's and route-35's LEFs). Their places along the edges scale with the die: the pins are spread evenly over the same stretches of each edge as in the block, 4 um from the corners, and the uplink and scan pins over the same free spans. The LEF holds the exact shapes. The reserved M7 bands keep their eighteenths of the die width:

.. list-table::
   :header-rows: 1

   * - band
     - x (um)
   * - 1
     - 32.760 to 54.600
   * - 2
     - 87.360 to 109.200
   * - 3
     - 141.960 to 163.800

As on the block, the top may route its own vertical M7 through the bands, and nothing else over the block.

Clocks and hold at the inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact's tree is its own and is not balanced to the block's. Times are from the clock edge at the block's pin, without the constraints' driving cell (models-10, route-38):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - block mean
     - view earliest
     - view latest
   * - ``core_clk``
     - SS
     - 276.3 ps
     - 159.8 ps
     - 322.9 ps
   * - ``core_clk``
     - FF
     - 166.1 ps
     - 107.2 ps
     - 202.6 ps
   * - ``mac_clk``
     - SS
     - 137.3 ps
     - 66.3 ps
     - 137.9 ps
   * - ``mac_clk``
     - FF
     - 78.5 ps
     - 42.4 ps
     - 84.6 ps

A chip that takes the compact balances its own registers on the port paths to these means. At FF, with nothing driving them, the inputs need the data stable until the time below after the clock edge at the pin, with the 10 ps hold uncertainty; the slack is that of a minimum outside delay of 0, counted from the early arrival of the register that the budgets count from (153.4 ps after the ``core_clk`` edge and 72.1 ps after the ``mac_clk`` edge):

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - worst pin
     - stable until
     - slack at 0 ps
   * - ``in_tdata``
     - ``core_clk``
     - ``in_tdata[255]``
     - 140.6 ps
     - +12.9 ps
   * - ``in_tkeep``
     - ``core_clk``
     - ``in_tkeep[7]``
     - 136.8 ps
     - +16.6 ps
   * - ``in_tuser``
     - ``core_clk``
     - ``in_tuser[7]``
     - 143.5 ps
     - +9.9 ps
   * - ``in_tlast``
     - ``core_clk``
     - ``in_tlast``
     - 128.8 ps
     - +24.6 ps
   * - ``in_tvalid``
     - ``core_clk``
     - ``in_tvalid``
     - 130.8 ps
     - +22.6 ps
   * - ``host_tready``
     - ``core_clk``
     - ``host_tready``
     - 133.8 ps
     - +19.6 ps
   * - ``up_tready``
     - ``mac_clk``
     - ``up_tready``
     - 58.0 ps
     - +14.1 ps
   * - ``scan_in``, chains on ``core_clk``
     - ``core_clk``
     - ``scan_in[6]``
     - 144.6 ps
     - +8.9 ps
   * - ``scan_in[12]``
     - ``mac_clk``
     - ``scan_in[12]``
     - 44.5 ps
     - +27.6 ps

Every input meets hold without a driver at FF, ``scan_in[6]`` by the least (+8.9 ps), and at SS every input meets it by 26.2 ps or more (``scan_in[6]``). With the specification's ``BUFx4_ASAP7_75t_L`` on every port the compact meets hold by +12.2 ps at FF and +31.2 ps at SS in both modes (route-38). In models-10 the views read the inputs, ``scan_in`` among them, within 0.5 ps of the block, and the outputs 4.0 to 19.7 ps worse, for the reason given for the block (section Clocks and port timing). The compact's port registers lie within 16.1 ps of the mean at SS, 13.9 ps at TT and 14.6 ps at FF (route-38), within the compact's goal of 20 ps and sign-off's 50 ps.

Scan
~~~~

Sixteen chains with the block's ports and clocks, ordered by clock gate and arrival after the compact's tree, with 47 spare flops among their flops:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - of them spare
     - ``scan_out`` returns
   * - 0
     - ``core_clk``
     - 666
     - 0
     - as shifted in
   * - 1
     - ``core_clk``
     - 673
     - 6
     - complement
   * - 2
     - ``core_clk``
     - 665
     - 4
     - complement
   * - 3
     - ``core_clk``
     - 665
     - 7
     - complement
   * - 4
     - ``core_clk``
     - 664
     - 0
     - as shifted in
   * - 5
     - ``core_clk``
     - 684
     - 2
     - as shifted in
   * - 6
     - ``core_clk``
     - 659
     - 0
     - complement
   * - 7
     - ``core_clk``
     - 675
     - 4
     - complement
   * - 8
     - ``core_clk``
     - 657
     - 5
     - complement
   * - 9
     - ``core_clk``
     - 693
     - 0
     - complement
   * - 10
     - ``core_clk``
     - 644
     - 4
     - as shifted in
   * - 11
     - ``core_clk``
     - 682
     - 5
     - as shifted in
   * - 12
     - ``mac_clk``
     - 620
     - 0
     - as shifted in
   * - 13
     - ``core_clk``
     - 672
     - 3
     - as shifted in
   * - 14
     - ``core_clk``
     - 651
     - 5
     - complement
   * - 15
     - ``core_clk``
     - 679
     - 2
     - complement

The delivered ``esw_scan_chains.txt`` of the compact gives each flop's order and inversion.

Power and drop
~~~~~~~~~~~~~~

The compact has 94 VDD and 94 VSS straps of 0.544 um, the full die height, in pairs at a pitch of 1.28 um with VSS to the west of VDD, 51.1 um a rail:

.. list-table::
   :header-rows: 1

   * - free span
     - span x (um)
     - pairs
     - straps x (um)
   * - 1
     - 0 to 32.760
     - 23
     - 2.538 to 31.882
   * - 2
     - 54.600 to 87.360
     - 24
     - 55.668 to 86.292
   * - 3
     - 109.200 to 141.960
     - 24
     - 110.268 to 140.892
   * - 4
     - 163.800 to 196.560
     - 23
     - 164.678 to 194.022

Each strap has a supply pin at each end, as on the block, with the end ports at y 0 to 1 um and 139.40 to 140.40 um. The workload draws 73.27 mW at SS (route-38), 116.3 mA a rail at 0.63 V, of which the clock trees 3.44 mW. Sign-off measured 10.4 mV on VDD and 8.4 mV on VSS at SS. The drop solve with each memory strip a node of its own gives 13.88 mV with each memory's current spread evenly, within the block's share of 15.75 mV, and 15.93 mV with half of it on the quarter of strips nearest the die's middle row, within the 18.9 mV limit and 0.18 mV over the share; that worst node lies on the strips of the flow-table memory ``u_lookup.subtable[0]``. The even case's worst node is a delay-line slice clock buffer at (95.8, 67.2) um, near the die's middle.

The chip's 0.5% (3.15 mV) covers its run of M7 from its feed to the strap ends. At 116.3 mA a rail, about half through each edge, and 0.401 ohm/sq, a continuation of the straps at their own width of 51.1 um a rail drops 0.456 mV for each micrometre, so the chip may take about 6.9 um of such a run at each edge, or a proportionally longer one on wider M7 (the block allows about 8 um, on 59.8 um a rail).

Spares and changes
~~~~~~~~~~~~~~~~~~

The base layers hold 47 clusters of the block's spare cells, 658 cells, placed from the compact's own reach (30 um, but 24.5 um for the recirculation unit and 28.0 um for host egress), with the cut that each unit's own movement from placement to the routed block sets. A metal-only change on the compact is made as on the block, on its own base (``make eco-signoff ECO=FOLDER LEVEL=esw-compact``), with its own variant, build and sign-off folders. The compact's trial change takes nine spares and reroutes 26 nets (trial-8).

Estimates
---------

The memories' timing and power come from the kit's abstract fakeram views, which have one typical corner only, and sign-off adds the specification's estimate of 6 mW for each 256x256 macro and 1.5 mW for each 1R1W macro to their Liberty power. The power, the current a rail and the drop are therefore estimates, and so is the block's own slack into and out of the memories. How a memory's current spreads over its supply strips is an estimate too, and it moves the block's drop between 14.6 and 18.5 mV (Power, above). The port timing, the mean arrival and the hold figures above do not rest on them, because every port path starts or ends at a flop and the mean arrival leaves the memories out. The views' earliest arrival is that of a memory's clock pin, so it rests on them too.

Delivered views
---------------

``make views`` builds every view from the routed database into ``build/flow/results/asap7/esw/base/views/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner or mode
   * - ``esw.gds``
     - layout on M1 to M7, merged with the kit's cells, with no shape on M8, M9, V7 or V8
     - none
   * - ``esw.lef``
     - abstract: signal pins, the M7 straps as supply pins, obstructions
     - none
   * - ``esw_slow.lib``
     - timing model, library ``esw_slow``, written without a driving cell
     - SS, 0.63 V, 100 C
   * - ``esw_fast.lib``
     - timing model, library ``esw_fast``, written without a driving cell
     - FF, 0.77 V, 0 C
   * - ``esw.v``
     - routed netlist with the sixteen scan chains stitched
     - none
   * - ``esw_scan_chains.txt``
     - each chain's clock, length, order and inversion, as ordered after the clock tree
     - none
   * - ``esw.spef``
     - extracted parasitics, one extraction for both corners
     - none
   * - ``esw_func.sdc``, ``esw_shift.sdc``
     - each mode's constraints with every figure resolved, standing alone
     - ``func``, ``shift``, both corners

The LEF closes M1 to M6 over the whole block except two track pitches round each signal pin, closes M7 only between and beside the straps in the four free spans, and leaves the three bands without obstruction, pin or shape. LEF has no statement that marks a port as a feed point, so each M7 strap is written as three ports of its supply pin: a 1 um port at the south end (y 0 to 1 um), the strap, and a 1 um port at the north end (y 158.84 to 159.84 um). The two end ports touch the die edge and are where the chip feeds the strap with its own M7. The block's drop is measured from them.

The hand-off SDC files keep the mode's drivers (``BUFx4_ASAP7_75t_L``, without a library name) and loads. Their port budgets count from a register of the block (``-reference_pin``), which stands for the mean clock arrival. The ``func`` file also holds one exception inside the block, a maximum delay of 300 ps without clock latency from the uplink FIFO's Gray write pointer registers (``u_uplink_fifo.write_gray``) to the first stage of their synchronizer (``u_uplink_fifo.u_write_pointer_sync.first_stage``), which the uplink latency requires (Eriskay-ESW specification, section Latency). It names the block's own registers, so it applies to a flat run on the netlist ``esw.v``. Where the block is read as its Liberty model it matches nothing and gives only a warning. Each file was read alone on ``esw.v`` at both corners by OpenROAD, and every constraint was read back. The reasons for the timing exceptions are written in the constraints of this repository.
