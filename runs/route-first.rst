First routed layouts and whole sign-off runs
============================================

Clock trees and hold margin
---------------------------

The clock script builds the core_clk and mac_clk trees with the memories' clock pins held off, so that the tree builder gives them no macro tree of their own, and then hangs each memory clock pin on the register tree at the tap whose arrival lies closest to 20 ps ahead of the mean register. In the first try each memory took the nearest register-level net, and the flow-table memories were clocked about 85 ps after the registers. That caused 31 to 64 ps of hold misses into them and put hold buffers on the address path.

Runs pd, pd2 and pd3 (earlier RTL) tried the hold margin of repair. With 5 ps, hold at FF after extraction was +1.55 ps (``scan_in[0]`` to ``u_ingress.skid_beat[208]/SI``), about 4 ps worse than the repair had seen on global routes. With 10 ps it was +5.9 ps, for about 2,700 more hold buffers and 45 ps less setup slack at SS. The flow keeps 10 ps. About 4,600 of the hold buffers sit on scan links between flops on different gated branches of the tree.

route-1
-------

The first whole sign-off of a routed layout (variant base, commit f82b2ac) failed at first because the DEF could not be read. The tree builder had put a non-default rule on the clock nets, written for the seven-layer stack, and the kit's technology LEF, with which sign-off reads the layout, refused it:

::

   [WARNING ODB-0387] error: Non-default rule (CTS_NDR_0) has no rule for layer M8.
   [ERROR ODB-0421] DEF parser returns an error!

The clock nets now get no non-default rule. The next whole run gave ``SIGNOFF FAIL`` with 25 checks passed and four failed:

::

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 16662 crossings with no [[crossing]] entry
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[13], scan_out[14], scan_out[15]
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.3931 % (at most 3), 23.8 mV at clkbuf_leaf_17__12019_ (114.696, 61.29)
           fail drop/VSS: 3.3943 % (at most 3), 23.8 mV at clkbuf_leaf_17__12019_ (114.696, 61.02)
   ERROR record       0 of 1 items passed

The crossings were those of the uplink FIFO and the two resets, and are now listed in the sign-off configuration. The scan stitching put a buffer at each ``scan_out`` pin that had none (route-2, where crossings and electrical then passed).

The drop was read from the sign-off's voltage file of VDD. By 10 um columns it rose from 8 mV at the west edge to 23.4 mV at x = 110 um, under the middle M7 band (99.5 to 124.3 um), and fell again to 10 mV at the east edge. The cells crowded in the middle of the die at a placement density of 0.60, while they fill only about 30% of the area left by the memories, and under a band the current reaches the rails through M6 alone. The workload drew 78.3 mW at the typical corner, 112 mA a rail, where the straps had been sized for 100 mA. Three changes followed in route-3: the placement density was set to 0.40, M6 straps were widened from 0.288 to 0.576 um, and the M7 straps were sized for 112 mA (43.5 um per rail instead of 39.2).

route-3
-------

Variant so2, commit c20d043. Every check of the whole sign-off passed but record, which needs a first recorded run:

::

   PASS  ir           2 of 2 items passed, 1320 s
   PASS  drc          3 of 3 items passed, 1326 s
   PASS  mutants      2 of 2 items passed, 1348 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL esw (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-3
   * - setup slack, func, SS
     - +150.6 ps
     - +110.0 ps
   * - setup slack, func, FF
     - +285.5 ps
     - +269.7 ps
   * - hold slack, func and shift, FF
     - +3.3 ps
     - +3.6 ps
   * - static IR drop, VDD
     - 23.8 mV, 3.39%
     - 17.8 mV, 2.54%
   * - power at the typical corner
     - 78.3 mW
     - 77.9 mW
   * - placed cells
     - 39,892
     - 39,701
   * - signal wire length
     - 367,810 um
     - 397,215 um
   * - utilization
     - 55.1%
     - 55.1%
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - global route overflow after repair
     - 13 tracks
     - 1 track

The M7 track share on route-3, from ``scripts/m7_share.tcl``:

::

   share of M7 track length
     reserved bands    33.3%  1165 tracks
     power grid        50.3%  281318 um of track (its metal covers 38.9% of the die)
     signals            2.8%  15777 um of wire in 5792 shapes
     free              13.5%
     pass  no block shape on M7 inside a band (0 found)

Macro power is 57.1 mW of the 77.9 mW, and holds the 6 mW and 1.5 mW that the specification adds for each memory. The memories' timing and power rest on the kit's abstract fakeram views, so the slack into and out of them and the drop are estimates.
