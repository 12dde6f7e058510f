First signed-off runs from a clean checkout
===========================================

route-4
-------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit c20d043, with an empty HOME. It built the layout from synthesis to GDS and views, with the thread count pinned at 8. The result was the same database as route-3, and sign-off gave the same figures:

::

   PASS  ir           2 of 2 items passed, 1684 s
   PASS  drc          3 of 3 items passed, 1874 s
   PASS  mutants      2 of 2 items passed, 1887 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS esw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the project's own checks, five passed and the floorplan check failed, because it could not read its input:

::

   check_floorplan: FAIL (cannot read .../base/placed.def)

Only the CI flow step writes the placed DEF. ``make signoff`` now runs that step before the floorplan check, and on the same build the check then passed (96 checks). ``runs/signoff.csv`` holds the recorded figures.

route-5
-------

``make signoff NUM_CORES=8`` ran on a clean clone of commit 8f03ef7, with the recorded figures committed, in 2,206 s. It rebuilt the same database and chain file as route-3 and route-4:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS esw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_floorplan: PASS (96 checks)
   m7_share: PASS (3 checks)
   slvt_share: PASS (SLVT 0.4% of 39701 cells, limit 25%)
   check_gds_layers: PASS (420875 shapes in 193 cells, none on M8, M9, V7, V8)
   SCAN SHIFT PASS: 16 chains, 10587 flops, 1346 cycles
   RESET X PASS: 878 samples, 600 core cycles after release, ... scan_out not checked
   own checks: 6 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS and FF
     - +110.0 ps and +269.7 ps
   * - setup slack, shift, SS
     - +7,564.6 ps
   * - hold slack, func and shift, FF and SS
     - +3.6 ps and +15.1 ps
   * - clock skew, latency, slew at typical
     - 40.0 ps, 284 ps, 23.7 ps
   * - port registers from the mean clock arrival
     - within 15.8 ps
   * - power at the typical corner
     - 77.9 mW (macros 57.1, clock 4.3, leakage 1.1)
   * - static IR drop
     - 17.8 mV, 2.54%, on VDD and VSS
   * - placed cells, utilization
     - 39,701, 55.1%
   * - signal wire length, vias
     - 397,215 um, 365,792
   * - DRC markers beyond a stock block's, router violations
     - 0, 0 (88,369 stock markers)
   * - mutants
     - 29 of 30 and 20 of 20 in control logic; survivor: the uplink register-file write enable stuck at 1
   * - coverage
     - 100% of lines and branches

The memories' timing and power come from the kit's abstract fakeram views, so the slack into and out of them, the power and the drop are estimates.
