Power grid of release 1.1
=========================

Release 1.0 signed off the drop at 2.56% (16.1 mV on VSS), but the drop analysis joins each memory's M4 supply strips at one node, so the memories carried the block's current along the north half of the die. This record covers the drop solve that keeps each strip a node of its own, its calibration, the grids tried, and the grid that was signed off (Eriskay-ESW specification, section Power grid). The block's share of the limit, 15.75 mV at SS, was set before the first grid was tried.

Calibration
-----------

The release 1.0 layout was rebuilt from b257132 at 8 threads, and sign-off's power and drop checks alone (``signoff run --only power,ir``, run ir-15) gave 73.528 mW, 15.9 mV on VDD and 16.1 mV on VSS, as route-15 had. ``scripts/grid_solve.py`` on that layout and sign-off's per-instance power::

   case    net  worst(mV)  p99(mV)  memory nodes(mV)  supplied/expected(mA)  strap end(mA)
   joined  VDD      15.87    15.01   10.29 to  13.89     116.71 /  116.71    0.23 to  1.66
     VDD cell pins within 0.5 mV                          1.0000  pass
     VDD largest cell pin difference (mV)                 0.0020  pass
     VDD largest memory node difference (mV)              0.0020  pass
     VDD largest strap-end current difference (%)         0.0982  pass
   joined  VSS      16.13    15.16    9.86 to  14.18     116.71 /  116.71    0.23 to  1.99
     VSS cell pins within 0.5 mV                          1.0000  pass
     VSS largest cell pin difference (mV)                 0.0020  pass
     VSS largest memory node difference (mV)              0.0020  pass
     VSS largest strap-end current difference (%)         0.0865  pass
   even    VDD      22.56    20.72    3.81 to  22.56     116.71 /  116.71    0.30 to  1.51
   even    VSS      23.71    20.86    4.39 to  23.71     116.71 /  116.71    0.29 to  1.71
   worst   VDD      28.21    23.37    3.53 to  28.21     116.71 /  116.71    0.33 to  1.45
   worst   VSS      30.55    23.76    4.01 to  30.55     116.71 /  116.71    0.32 to  1.62

The joined case reproduces sign-off's map at every one of the 113,723 instances of each rail's map and at every strap end, well within the limits set beforehand. With each strip a node of its own the release 1.0 grid drops 23.7 mV, 5 mV over the whole limit, at the south strips of the eastern flow-table memory. A first run of the machinery on the layout of trial hold-4 of release 1.0 gave the same agreement.

The comparison must fail on a map that is not sign-off's. ``make grid-solve-bad`` compares the even case with sign-off's map of the same layout, and on ir-15 it failed every limit and exited 1::

   even    VDD      22.56    20.72    3.81 to  22.56     116.71 /  116.71    0.30 to  1.51
     VDD rows in one map only                           516.0000  FAIL
     VDD cell pins within 0.5 mV                          0.0511  FAIL
     VDD largest memory node difference (mV)                 nan  FAIL
     VDD largest strap-end current difference (%)        43.7836  FAIL

The 516 rows are the memories' strip pins, which the joined map does not have, so no memory node could be compared.

Grids
-----

Each trial grid ran the flow from synthesis to GDS at 4 threads in a copy of the repository, and the solve used ir-15's per-instance power, giving an instance that ir-15 lacked the mean power of its cell. Timing is the flow's final report (setup at SS, hold at FF), and the edges are those that global routing left above its derated capacity, every one with free tracks. No global route ended with an edge short of tracks, and every detailed route ended with no violation.

.. list-table::
   :header-rows: 1
   :widths: 8 42 10 10 10 10 10

   * - run
     - grid
     - even (mV)
     - worst (mV)
     - edges
     - setup (ps)
     - hold (ps)
   * - ir-15
     - release 1.0: M7 pairs at 1.6 um, M5 0.12 um on 2.7 um, memory M5 0.12 um on 2.16 um, M7 signals
     - 23.71
     - 30.55
     - 1
     - +99.0
     - +17.3
   * - g1
     - M7 pairs at 1.28 um (59.8 um a rail), M5 0.312 um and memory M5 0.312 um on 2.7 um, signals up to M6
     - 16.73
     - 21.71
     - 25
     - +59.7
     - +11.2
   * - g4
     - g1 with rail via stacks of at most two cut columns
     - 16.61
     -
     - 4
     - +82.7
     - +17.4
   * - g2
     - g4 with memory M5 0.504 um
     - 15.73
     -
     - 17
     - +80.4
     - +18.7
   * - g3
     - g2 with M5 0.408 um over the logic
     - 15.31
     -
     - 27
     - +71.6
     - +6.7
   * - g7
     - g3 with the memory grid's halo at 0.5 um
     - 15.25
     - 19.55
     - 15
     - +86.2
     - +18.1
   * - g6
     - g4 with memory M5 0.6 um and the memory grid's halo at 0.5 um
     - 15.04
     - 19.11
     - 41
     - +105.4
     - +14.3
   * - g5
     - release 1.0 grid with signals up to M6
     -
     -
     - 4
     - +76.8
     - +12.2

G1 was sized from the line formula and missed the share by 1.0 mV. Its wide M5 straps also widened the via stacks from the rails, whose M3 and M4 pads took 12% of M3's capacity, and global routing left 25 edges over the derated capacity. Two cut columns in those stacks (g4) gave the M3 capacity back. The worst node lay on the south strips of the eastern flow-table memory in every grid, and M5 over the memories was the strongest remedy. G6 meets the share with 0.7 mV to spare and was taken. Its 41 edges over the derated capacity lie at the south end of the recirculation channel, on M3 and M5, where g5, the release 1.0 grid with signals up to M6, had its tightest gcell too.

Setup spread from +59.7 to +105.4 ps over the grids with signals up to M6, with no trend in the grid. G5 separates the effect of the signal layers: the release 1.0 grid with signals up to M6 lost 22 ps against ir-15. In g1, g3 and g4, whose paths were read, the flow-table address paths were the worst. In ir-15 the worst address path into the first flow-table memory ran 115 um of its wire on M7, 82.9 um of it on the net into its last gate.

Signed-off grid
---------------

Run route-16 built the g6 grid with ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean checkout of df520b9, with an empty HOME, in 35 minutes. Sign-off gave SIGNOFF PASS with 28 checks, and the eight own checks passed. Its routed DEF is byte for byte that of g6. ``make grid-solve`` on route-16 and its sign-off power::

   case    net  worst(mV)  p99(mV)  memory nodes(mV)  supplied/expected(mA)  strap end(mA)
   joined  VDD      10.68     9.87    5.47 to   9.91     116.39 /  116.40    0.15 to  1.52
     VDD cell pins within 0.5 mV                          1.0000  pass
     VDD largest memory node difference (mV)              0.0010  pass
     VDD largest strap-end current difference (%)         0.0894  pass
   joined  VSS      11.11    10.13    5.93 to  10.13     116.40 /  116.40    0.15 to  1.47
     VSS cell pins within 0.5 mV                          1.0000  pass
     VSS largest memory node difference (mV)              0.0020  pass
     VSS largest strap-end current difference (%)         0.0999  pass
   even    VDD      14.23    12.82    2.70 to  14.23     116.40 /  116.40    0.18 to  1.18
   even    VSS      15.18    13.17    2.82 to  15.18     116.40 /  116.40    0.18 to  1.22
   worst   VDD      17.73    14.19    2.86 to  17.73     116.40 /  116.40    0.19 to  1.15
   worst   VSS      19.25    14.56    2.88 to  19.25     116.40 /  116.40    0.20 to  1.17
   even spread: worst 15.18 mV against the block's share of 15.75 mV, met

``make grid-solve-bad`` failed every limit on route-16 as on ir-15. Sign-off's excerpts::

   ir drop/VDD   1.6952 % (at most 3), 10.7 mV at clkbuf_0__12072_ (170.316, 70.47)
   ir drop/VSS   1.7638 % (at most 3), 11.1 mV at clkbuf_0__12072_ (170.316, 70.2)
   power total   73.33 mW on the run test=workload, mode func, corner SS
   slack setup/func/SS  0.10803 ns, host_tready to u_host_egress.u_skid_gate.u_cell/ENA
   slack hold/func/FF   0.015332 ns, scan_in[1] to u_ingress.skid_beat[203]$_DFF_P_/SI
   routing              0 router violations
   drc                  0 markers beyond a stock block's

The M7 share report (``own-m7-share``)::

   share of M7 track length
     reserved bands    33.3%  1165 tracks
     power grid        63.0%  352287 um of track (its metal covers 53.5% of the die)
     signals            0.0%  no M7 signal wire
     free               3.7%
     pass  no block shape on M7 inside a band (0 found)

.. list-table::
   :header-rows: 1

   * - figure
     - route-15 (release 1.0)
     - route-16
   * - drop, strips apart, even spread
     - 23.7 mV
     - 15.2 mV
   * - drop, strips apart, worst spread
     - 30.6 mV
     - 19.3 mV
   * - sign-off's drop, strips joined
     - 16.1 mV (2.56%)
     - 11.1 mV (1.76%)
   * - setup at SS, hold at FF (sign-off)
     - +97.7 ps, +16.5 ps
     - +108.0 ps, +15.3 ps
   * - power at SS
     - 73.53 mW
     - 73.33 mW
   * - placed cells, cell area
     - 32,416, 5,892 um2
     - 31,683, 5,806 um2
   * - M7 grid, signals (share of track length)
     - 50.3%, 2.6%
     - 63.0%, 0.0%
   * - signal wire
     - 427,157 um, 14.0 mm on M7
     - 430,078 um, none on M7

Hold at FF is 1.2 ps below route-15's, within the spread of the trial runs, and its worst path moved to a ``scan_in`` input. Setup is 10 ps better.

Not checked
-----------

The spread of each memory's current over its strips is an estimate, and the worst case of 19.3 mV lies over the whole limit of 18.9 mV, so the grid meets the block's share only if the real memories draw their current no less evenly than the even case assumes. The solve takes the memories' abstract views, so nothing inside a memory but its strips is modelled. The chip's share rests on the chip continuing the straps at their own width within about 8 um of its feed, which only the chip's own analysis can confirm. The trial grids used route-15's power with cell means for their new instances, not a sign-off power of their own. The bar on global routing (no gcell edge short of tracks before detailed routing) was applied from the first trial, and the calibration limits were the defaults of ``scripts/grid_solve.py`` before its first comparison, but both were written into the specification only with these results.
