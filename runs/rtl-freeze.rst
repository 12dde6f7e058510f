RTL freeze and frozen floorplan
===============================

The RTL is frozen at commit cd8d4ec. From there on an RTL change needs a reason from a report, a review or a failing test. The whole sign-off of route-3 (commit c20d043) ran on this RTL, and every check of function, logic, timing, layout and decks passed.

The floorplan that goes with it was sized by ``flow/floorplan.tcl`` from the synthesized netlist of route-3, as its log gives::

   Floorplan size: cells 4280.4 um2 + scan flops 771.8 um2 + macros 12108.3 um2 = 17160.5 um2,
   / 0.50 = core 34321.0 um2 target; core 219.456 x 155.520 um = 34129.8 um2 (utilization 0.503);
   die 223.776 x 159.840 um, aspect 1.400

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis (Liberty area, SS, LVT)
     - 4,280.4 um2
   * - area added by scan replacement
     - 771.8 um2
   * - macros, four fakeram7_256x256 and four fakeregfile_64x64
     - 12,108.3 um2
   * - core target at 50% utilization
     - 34,321.0 um2
   * - core
     - 219.456 x 155.520 um, 34,129.8 um2, 50.3%
   * - die
     - 223.776 x 159.840 um, 1.400:1

The core height is rounded to a multiple of eight rows (2.16 um) and the width follows from the aspect ratio, which puts both core edges on the M4 pin track grid. The die adds a margin of 2.16 um on each side. The outline can join the specification's limits with these figures.
