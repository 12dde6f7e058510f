Release 1.0
===========

Release 1.0 is commit f2a21d5, tagged ``v1.0``. Run route-15 signed it off from a clean clone, with no build folder, an empty HOME and no environment beyond the PATH::

   env -i HOME=<empty folder> PATH=$PATH TERM=dumb make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

It took 37 minutes 22 seconds at 8 threads: synthesis, the layout to GDS with the ECO stage, the hand-off views, the sign-off command with the release bars, and the project's own checks.

Sign-off
--------

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS esw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 8 passed, 0 failed

The 29 passed checks were lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals and record. Frozen, rebuilt, levels and faults had nothing to judge (no ``[frozen]`` entry, no committed view, one level, no listed fault), and the kit has no antenna rules. The record check compared route-15's figures with those that route-14 wrote, and every one matched. The routed DEF, the netlist, the chain order and the LEF were byte for byte those of route-14, so the picture of route-14 (``runs/route-14.png``, drawn by ``make picture STAGE=6_final PICTURE_RESOLUTION=0.2`` and reduced to 96 colours with ImageMagick's ``convert``) shows this layout.

Excerpts of the report::

   ir drop/VDD   2.5197 % (at most 3), 15.9 mV at clkbuf_leaf_7__12074_ (171.774, 66.69)
   ir drop/VSS   2.56 % (at most 3), 16.1 mV at clkbuf_leaf_23_core_clk (175.446, 68.58)
   goals die_area_um2   35768 (at most 35769)
   slack setup/func/SS  0.097746 ns, host_tready to u_host_egress.u_skid_gate.u_cell/ENA
   slack hold/func/FF   0.01648 ns, u_delay_line.delay_stage[6].beat[131]$_DFF_P_/QN to u_delay_line.delay_stage[7].beat[239]$_DFF_P_/SI
   power total          73.53 mW on the run test=workload, mode func, corner SS

Own checks
----------

::

   SCAN SHIFT PASS: 16 chains, 10601 flops, 1384 cycles
   RESET X PASS: 878 samples, 600 core cycles after release, in_tready high at 309.5 ns (RTL and netlist)
   check_gds_layers: PASS (436581 shapes in 189 cells, none on M8, M9, V7, V8)
   lef_bands: PASS (bands empty on M7, M1 to M6 closed but at 942 pins)
   slvt_share: PASS (SLVT 1.7% of 32416 cells, limit 25%)

The floorplan check and the M7 share report passed as well, and the reading of the hand-off SDC refused each of its three bad inputs.

Views
-----

``make views`` wrote into ``build/flow/results/asap7/esw/base/views/``:

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
   * - ``esw.gds``
     - 57,787,360
   * - ``esw.lef``
     - 221,699
   * - ``esw_slow.lib``, ``esw_fast.lib``
     - 2,645,737 and 2,700,736
   * - ``esw.v``
     - 4,140,405
   * - ``esw_scan_chains.txt``
     - 483,286
   * - ``esw.spef``
     - 53,596,515
   * - ``esw_func.sdc``, ``esw_shift.sdc``
     - 439,521 and 440,457

Each SDC was read back alone on ``esw.v`` at both corners. The model comparison of these views is run models-2 (Timing models against the routed block), made on route-14's identical layout.

CI
--

``bash .ci/run`` on a clean clone of f2a21d5 with an empty HOME and no environment beyond the PATH gave ``12 passed, 0 failed`` in 14 minutes 49 seconds, while route-15 ran beside it.

Not checked
-----------

The drop rests on the kit's abstract memory views and is an estimate (Eriskay-ESW specification, section Power grid). The memories' timing and power are estimates for the same reason. The timing models were compared with the block on port paths, not on internal paths.
