Release 1.1
===========

Release 1.1 is commit 43461fe, tagged ``v1.1``. It changes the power grid of release 1.0 (runs/grid-release-1.1.rst) and leaves the RTL and the testbench as they were. Run route-17 signed it off from a clean clone, with no build folder, an empty HOME and no environment beyond the PATH::

   env -i HOME=<empty folder> PATH=$PATH TERM=dumb make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

It took 48 minutes at 8 threads, with a CI run of the same commit on the machine at the same time: synthesis, the layout to GDS with the ECO stage, the hand-off views, the sign-off command with the release bars, and the project's own checks.

Sign-off
--------

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS esw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 8 passed, 0 failed

The 29 passed checks were lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals and record. Frozen, rebuilt, levels and faults had nothing to judge, and the kit has no antenna rules. The record check compared route-17's figures with those that route-16 wrote, and every one matched. The routed DEF, the netlist, the chain order and the LEF were byte for byte those of route-16, so the drop solve of route-16 and its picture (``runs/route-16.png``, drawn by ``make picture STAGE=6_final PICTURE_RESOLUTION=0.2`` and reduced to 96 colours with ImageMagick's ``convert``) hold for this layout.

Excerpts of the report::

   ir drop/VDD   1.6952 % (at most 3), 10.7 mV at clkbuf_0__12072_ (170.316, 70.47)
   ir drop/VSS   1.7638 % (at most 3), 11.1 mV at clkbuf_0__12072_ (170.316, 70.2)
   goals die_area_um2   35768 (at most 35769)
   slack setup/func/SS  0.10803 ns, host_tready to u_host_egress.u_skid_gate.u_cell/ENA
   slack hold/func/FF   0.015332 ns, scan_in[1] to u_ingress.skid_beat[203]$_DFF_P_/SI
   power total          73.33 mW on the run test=workload, mode func, corner SS

Sign-off's drop joins each memory's supply strips at one node. The block's share of the limit is judged by the drop solve of route-16 instead: 15.18 mV with each strip a node of its own and the memory current spread evenly, against 15.75 mV, and 19.25 mV with half of each memory's current on the quarter of its strips nearest the die's middle.

Own checks
----------

::

   check_floorplan: PASS (96 checks)
   m7_share: PASS (3 checks)
   slvt_share: PASS (SLVT 1.6% of 31683 cells, limit 25%)
   check_gds_layers: PASS (409710 shapes in 177 cells, none on M8, M9, V7, V8)
   lef_bands: PASS (bands empty on M7, M1 to M6 closed but at 942 pins)
   SCAN SHIFT PASS: 16 chains, 10601 flops, 1372 cycles
   RESET X PASS: 878 samples, 600 core cycles after release, in_tready high at 309.5 ns (RTL and netlist)

The reading of the hand-off SDC refused each of its three bad inputs.

Views
-----

``make views`` wrote into ``build/flow/results/asap7/esw/base/views/``:

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
   * - ``esw.gds``
     - 56,005,326
   * - ``esw.lef``
     - 237,063
   * - ``esw_slow.lib``, ``esw_fast.lib``
     - 2,626,521 and 2,693,890
   * - ``esw.v``
     - 4,082,497
   * - ``esw_scan_chains.txt``
     - 483,286
   * - ``esw.spef``
     - 56,553,688
   * - ``esw_func.sdc``, ``esw_shift.sdc``
     - 431,781 and 432,717

CI
--

``bash .ci/run`` on a clean clone of 43461fe with an empty HOME gave 12 passed, 0 failed, in 17 minutes 17 seconds, alongside route-17.

Not run
-------

The drop solve was not run again on route-17, whose layout and sign-off power equal route-16's. No typical-corner view was written, and the timing views were compared with the block on route-16 (models-3), not on route-17.
