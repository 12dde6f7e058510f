Eriskay-ESW integration notes
=============================

Eriskay-ESW is delivered as one hardened block, ``esw``, on the ASAP7 stack cut to M1 to M7. Its ports and behaviour are specified in Eriskay-ESW interface, and its budgets, floorplan and grid in Eriskay-ESW specification. These notes give what the chip top must supply and keep to.

Views
-----

``make gds views`` builds every view from the routed database into ``build/flow/results/asap7/esw/base/``, and ``views/`` below it holds those written for the top.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - view
     - content
     - file
   * - GDS
     - layout on M1 to M7, with no shape on M8, M9, V7 or V8
     - ``6_final.gds``
   * - LEF
     - abstract with pins, M7 straps and obstructions
     - ``views/esw.lef``
   * - Liberty
     - timing model at SS and at FF, each written in a session of its own
     - ``views/esw_slow.lib``, ``views/esw_fast.lib``
   * - netlist
     - routed Verilog netlist with the scan chains stitched
     - ``6_final.v``
   * - SPEF
     - extracted parasitics of the routed block
     - ``views/esw.spef``
   * - SDC
     - the block's constraints for ``func`` and ``shift``, and the routed block's own
     - ``constraints/``, ``views/esw.sdc``

The Liberty views are written from constraints without a driving cell, so their arcs hold no delay of an assumed driver.

Clocks and resets
-----------------

The top supplies ``core_clk`` at the west edge and ``mac_clk`` at the south edge. The two clocks are asynchronous to each other, and the block carries its own crossings between them. The periods are those of Eriskay-ESW specification, section Modes and constraints.

``core_rst_n`` and ``mac_rst_n`` are active low and may be asserted at any time, together or alone. The block synchronizes their release itself, and the top needs no reset synchronizer for them. What a reset of one domain alone does is given in Eriskay-ESW interface, section Resets. After a core reset ``in_tready`` stays low until the flow table has been cleared. ``scan_en`` must be held at 0 in operation.

Ports
-----

Every port is registered inside the block, and each ready signal passes a skid stage. Each output is a register output, except that ``in_tready`` and ``host_tvalid`` pass one gate with the raw ``core_rst_n`` and ``up_tvalid`` one gate with the MAC reset synchronizer's output. They fall as the reset is asserted.

The ingress source sets ``in_tuser[21]`` on the first beat of every frame and clears it on every other beat. When a core reset of the block cuts a frame short, the source keeps its beat on offer and may send the rest of the frame after the reset, as AXI4-Stream lets it. The block drops those beats. The host DMA must drop a frame that is still open when a beat with ``host_tuser[8]`` set arrives, because a core reset cut that frame short and no ``host_tlast`` will come for it.

The port budgets (Eriskay-ESW specification, section Modes and constraints) are the delays that the top may spend outside the block, counted from the mean clock arrival at the block's port registers. The top must balance its clock to that arrival, which the Liberty view gives. The budgets assume the ingress scheduler adjacent to the block, the DMA across the die and the MAC beside the block. Pin edges and layers are listed in Eriskay-ESW specification, section Floorplan.

M7 and the reserved bands
-------------------------

The block has no layer above M7, and it uses M1 to M7 everywhere except in the three reserved M7 bands given in Eriskay-ESW specification, section Floorplan. M7 routing blockages cover the bands, and the block has no shape, strap or pin in them. The top may route its own vertical M7 wires through the bands across the block. It must route nothing over the block outside the bands, and nothing on M1 to M6 over the block.

Power
-----

The block's supply reaches it only over its M7 straps, which have supply pins at both ends on the north and south edges. The top must continue each strap with its own M7 at the north and south edges of the block and feed it there, at both ends. The block's IR-drop limit of 3% per rail is measured from those strap ends. The top's own drop up to the strap ends adds to it and must come out of the top's share of the chip's budget.

Scan
----

The block holds sixteen scan chains, from ``scan_in[i]`` to ``scan_out[i]``, all on the north edge with ``scan_en``. Each chain holds flops of one clock domain only. The chains shift with ``scan_en`` at 1 and both clocks at the shift period of Eriskay-ESW specification, section Modes and constraints. Each scan flop inverts, so a chain with an odd number of flops returns the complement of what was shifted in. The stitching step writes each chain's clock, length and order to ``scan_chains.txt`` beside the database. In the signed-off layout (run route-5) they are:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - ``scan_out`` returns
   * - 0, 2, 4, 6, 8, 11, 13
     - ``core_clk``
     - 664
     - what was shifted in
   * - 1, 3, 5, 7, 9, 12, 14, 15
     - ``core_clk``
     - 665
     - its complement
   * - 10
     - ``mac_clk``
     - 619
     - its complement

The longest chain shifts through in 665 cycles, 6.65 us at the 100 MHz shift clock.

Estimates
---------

The memories' timing and power rest on the kit's abstract fakeram views, so the block's slack into and out of them, its power and its IR drop are estimates until real memory views replace them.
