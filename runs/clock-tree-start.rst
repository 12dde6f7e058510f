Clock tree: starting figures
============================

These are the figures from which a rework of the clock tree starts, read on the release 1.4 layout. The layout is that of route-24, which the release run route-26 rebuilt byte for byte. No clock tree change was made. ``make hold-classes`` and ``make clock-branches`` read ``6_final.odb`` with the flow's ``6_final.spef`` at FF, and ``make power-groups`` splits the per-instance power of route-24's sign-off run, the workload at SS. The three took under 10 s together.

Hold cells by class
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - cells
     - area (um2)
     - release 1.3
     - mean slack (ps)
   * - register to register without logic
     - 975
     - 62.1
     - 1,545
     - 27.4
   * - scan link within one gated group
     - 717
     - 44.0
     - 641
     - 28.7
   * - input ports
     - 591
     - 50.3
     - 370
     - 0.8
   * - scan link across gated groups
     - 351
     - 22.7
     - 322
     - 28.8
   * - memory inputs
     - 193
     - 11.7
     - 394
     - 39.2
   * - register to register through logic
     - 169
     - 11.2
     - 665
     - 27.2
   * - all
     - 2,996
     - 202.0
     - 3,937
     -

The release 1.3 column is the same count on release 1.3's routed block (route-21's layout, rebuilt from commit 41db0a2). The new layout has 941 hold cells fewer, most of them between registers. It was placed again from the changed RTL and has 448 spare cells fewer, and the cause of the shift between classes was not traced. The mean slack is that of the 40 to 49 paths that the script samples in each class.

Clock branches of the largest class
-----------------------------------

Register to register without logic is still the largest class: 975 hold cells on 850 pairs of launch and capture registers. For each pair ``make clock-branches`` times the hold path at FF, traces both clock paths to the buffer where they part, and takes the latency of each branch below it, early for the launch and late for the capture, without derate. The derate paid is what the 5% early and late derates add to the hold check on those two branches, after the common part has been credited back. On every pair the credit worked out at the parting buffer equalled the timer's.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - parting buffer (tree level)
     - pairs
     - hold cells
     - launch branch (ps)
     - capture branch (ps)
     - derate paid (ps)
   * - ``clkbuf_leaf_3_core_clk`` (3)
     - 355
     - 387
     - 83.4
     - 89.1
     - 8.62
   * - ``clkbuf_leaf_2_core_clk`` (3)
     - 281
     - 287
     - 78.7
     - 84.6
     - 8.16
   * - ``clkbuf_1_0__f_core_clk`` (2)
     - 150
     - 237
     - 108.3
     - 120.9
     - 11.46
   * - ``clkbuf_2_0__f_core_clk`` (3)
     - 62
     - 62
     - 81.2
     - 86.4
     - 8.38
   * - two reset synchronizers (6)
     - 2
     - 2
     - 0.9 or less
     - 0.9 or less
     - 0.1 or less

Means over the 850 pairs, in ps:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - launch branch below the parting point, early
     - 85.9
   * - capture branch below the parting point, late
     - 92.8
   * - capture minus launch at FF
     - 6.9 (51 pairs below 0, 604 from 0 to 10, 195 from 10 to 30)
   * - derate paid
     - 8.93 (largest 12.15, 7,593 over all pairs)
   * - delay of the hold cells on the path
     - 13.7
   * - hold slack
     - 28.6 (least 18.5)

So 848 of the 850 pairs part at levels 2 and 3 of the core tree, 55 to 85 ps below the root, and carry 80 to 120 ps of uncommon branch each. 675 pairs are delay-line stages (``u_delay_line`` to ``u_delay_line``), 60 lie inside the parser and 56 go from the arbiter to the delay line. On the 40 paths of the class that ``make hold-classes`` samples, the capture clock arrives 27.7 ps after the launch clock, derates included, and 11.0 ps of it is credited back as common path. Clock to output and wire give 44.5 ps against 16.0 ps of hold time and uncertainty, so the paths would keep about 12 ps without their hold cells, and the cells (15.5 ps) were added for the flow's hold margin of 20 ps. A tree in which a stage and the next one hang from one leaf buffer would pay neither the uncommon branches' spread nor their derate.

Power by group
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 17 17

   * - group
     - cells
     - power (mW)
     - share of cells' power
     - share of the total
   * - clock tree buffers and clock gates
     - 1,167
     - 3.789
     - 8.7%
     - 5.2%
   * - registers
     - 10,605
     - 7.244
     - 16.6%
     - 9.8%
   * - other logic
     - 16,315
     - 4.994
     - 11.5%
     - 6.8%
   * - hold cells
     - 2,996
     - 0.337
     - 0.8%
     - 0.5%
   * - memories, Liberty power
     - 8
     - 27.152
     - 62.3%
     - 36.9%
   * - memories, the specification's estimate
     -
     - 30.000
     -
     - 40.8%
   * - spare cells
     - 560
     - 0.044
     - 0.1%
     - 0.1%
   * - total
     -
     - 73.560
     - 
     - 100%

The clock tree is the 911 buffers that drive clock nets (3.649 mW) and the 256 clock gates (0.140 mW). Its figure equals sign-off's ``clock_power_mw``, and the total equals sign-off's ``power_mw``. Fill, decap and tap cells draw nothing in the report. The memories' share rests on the kit's abstract views and the specification's estimates, so it is itself an estimate. Leakage is 1.42 mW of the cells' 43.56 mW.

Not measured
------------

The clock branches are read with the flow's extraction, not sign-off's, whose arrivals differed by under 1 ps where compared on release 1.3. The early and late delays of a branch at FF also differ without any derate, because each analysis takes its own slews, and that part of the spread is not separated from the branch latencies. A hold cell that feeds several capture registers counts in each of its pairs. Glitch power is not counted.
