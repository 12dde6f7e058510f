First placement of the full design
==================================

Size and the number of subtables
--------------------------------

The first synthesis of the full RTL at the slow corner (LVT, ``SUBTABLES`` = 2) gave 23,381 cells, of which 10,523 are flops, and 255 clock gates placed by the RTL. Standard cells take 4,219 um2 and the eight macros 11,925 um2 by their Liberty areas. The same RTL with ``SUBTABLES`` = 3 gave 23,694 cells, 313 more, and a ninth macro.

The specification plans about 52,000 placed cells. Placement with scan flops and repair gives about 26,500 here, so no legal value of ``SUBTABLES`` comes near the plan. A third subtable would add about 1.3% of cells and 6 mW of macro power, and would break the eight macros named in the Eriskay-ESW requirements, section Scope. ``SUBTABLES`` therefore stays at 2, the planned value. The cell count is about half of the plan because most of the logic is storage with little logic around it: of 10,587 flops, 3,019 are in recirculation, 1,988 in the configuration registers, 1,746 in the delay line and 1,066 in the uplink FIFO (counted by instance name in the synthesized netlist of place-5). Nothing was added to reach a size.

Outline
-------

The floorplan script sizes the core from the synthesized cell area, the area that scan replacement adds and the macros' area, at 50% utilization:

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - standard cells after synthesis
     - 4,279
   * - scan replacement, added
     - 772
   * - macros
     - 12,108
   * - total
     - 17,159
   * - core at 50%
     - 34,318

The result is a core of 219.456 x 155.520 um (50.3%) in a die of 223.776 x 159.840 um, 1.400:1. Core edges step by eight rows (2.16 um), which puts them on the M4 pin track grid, so the memories stand flush with the core edge.

Runs
----

place-1 stopped at macro placement. Channels of 12 um for each memory pair plus a 10 um gap between the pairs did not fit in the two band-free spans of a 221.7 um die. The pairs were first made to abut (place-2), which the project's floorplan check rejected, since the plan keeps them 10 um apart. From place-3 on, the pairs stand 10 um apart and each channel is as wide as the spans allow, 11.22 um at this die.

place-5, on the RTL with the aligned pop, reached timing repair after placement with these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (no taps)
     - 26,480, with 10,587 scan flops and 2,430 buffers
   * - taps
     - 5,302
   * - utilization
     - 52%
   * - SLVT
     - 107 cells, 0.4%
   * - setup WNS at SS, core_clk
     - +195.4 ps, TNS 0
   * - setup slack at SS, mac_clk
     - +1,317 ps
   * - hold WNS at FF
     - +10.4 ps
   * - trial global route
     - 16.5% usage, M7 at 7.1% of its free tracks, one overflowing cell, 103% in the flow-table channel at (155, 82) um

The worst core_clk path runs from the editor's output valid to the uplink FIFO's almost-full flag: a write enable with a fanout of 25, a hold buffer, and a ripple-carry count. The next group, at +208 to +220 ps, is the parser key through the 64:1 key-mask select, the 14-byte hash and the address mux into the flow-table SRAM, with its 50 ps setup. The recirculation counters follow. On mac_clk the worst path is the ``up_tvalid`` output.

Timing is with ideal clocks. Shift mode is not timed by the flow, since ``func.sdc`` holds ``scan_en`` at 0; the scan inputs' hold paths are still repaired.
