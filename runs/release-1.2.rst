Release 1.2
===========

Release 1.2 is commit b4bcde9, tagged ``v1.2``. It adds 72 spare clusters to the base layout and the metal-only change stage, with a trial change taken through it (runs/spare-cells.rst), and leaves the RTL and the testbench of release 1.1 as they were. Run route-20 signed it off from a clean clone, with no build folder, an empty HOME and no environment beyond the PATH::

   env -i HOME=<empty folder> PATH=$PATH TERM=dumb make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

It took 8 minutes 20 seconds at 8 threads: synthesis, the layout to GDS with the spares, the hand-off views, the sign-off command with the release bars, the project's own checks, and every change in ``eco/``, of which there is none.

Sign-off
--------

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS esw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 8 passed, 0 failed

The 29 passed checks were lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals and record. The record check compared route-20's figures with those that route-19 wrote, and every one matched. The routed DEF was byte for byte that of route-18 and route-19, so the drop solve, the hold classes and the timing view comparison of route-18 (models-4) hold for this layout.

Excerpts of the report::

   slack setup/func/SS  0.14208 ns, scan_in[11] to u_uplink_fifo.u_core_active_sync.first_stage$_DFF_P_/SI
   slack hold/func/FF   0.017018 ns, u_delay_line.delay_stage[6].beat[175]$_DFF_P_/QN to u_delay_line.delay_stage[7].beat[175]$_DFF_P_/D
   ir drop/VDD          1.7505 % (at most 3), 11 mV at _27654_ (165.942, 69.93)
   ir drop/VSS          1.7835 % (at most 3), 11.2 mV at clkbuf_0__12072_ (175.446, 71.28)
   goals die_area_um2   35768 (at most 35769)
   power total          73.71 mW on the run test=workload, mode func, corner SS

Own checks
----------

::

   check_floorplan: PASS (105 checks)
   m7_share: PASS (3 checks)
   slvt_share: PASS (SLVT 3.2% of 32949 cells, limit 25%)
   check_gds_layers: PASS (419179 shapes in 198 cells, none on M8, M9, V7, V8)
   lef_bands: PASS (bands empty on M7, M1 to M6 closed but at 942 pins)
   SCAN SHIFT PASS: 16 chains, 10673 flops, 1380 cycles

The four-state reset runs passed on the RTL and the netlist, and the reading of the hand-off SDC refused each of its three bad inputs.

Views
-----

``make views`` wrote into ``build/flow/results/asap7/esw/base/views/``:

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
   * - ``esw.gds``
     - 57,001,578
   * - ``esw.lef``
     - 237,063
   * - ``esw_slow.lib``, ``esw_fast.lib``
     - 2,642,193 and 2,650,953
   * - ``esw.v``
     - 4,206,890
   * - ``esw_scan_chains.txt``
     - 484,582
   * - ``esw.spef``
     - 57,734,863
   * - ``esw_func.sdc``, ``esw_shift.sdc``
     - 449,199 and 450,135

Each Liberty view was written in a session with its corner alone loaded.

Not run
-------

The trial change is a test input, not part of ``make signoff``, and was signed off on route-18's layout (trial-2), which route-20 rebuilt byte for byte. Its configuration stays open on the 'tool:' row for the M1 item of ``frozen``, and it was not run with ``--release``. The drop solve, ``make hold-classes`` and ``make model-compare`` were run on route-18, not again on route-20.
