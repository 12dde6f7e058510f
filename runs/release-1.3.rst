Release 1.3
===========

Release 1.3 is commit 41db0a2, tagged ``v1.3``: the release 1.2 base with the metal-only change ``eco/loop_length`` (runs/loop-length.rst). The commits after it, up to the one that adds this record, change only ``doc/``, ``runs/`` and the README. Run route-21 signed it off from a clean clone, with no build folder, an empty HOME and no environment beyond the PATH::

   env -i HOME=<empty folder> PATH=$PATH TERM=dumb make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

It took 24 minutes 36 seconds at 8 threads and ended with exit status 0: synthesis, the base layout to GDS, the base's views, the sign-off command on the base with the release bars, the project's nine own checks on the base, then the change (patched copy, synthesis, edits, routing of the touched nets, GDS and views), the sign-off command on the change without the release bars, the merged M1 comparison, the project's eight own checks on the changed block with its LEF compared with the base's, and the timing views compared with the changed block.

Verdicts
--------

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS esw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 9 passed, 0 failed
   == eco/loop_length
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN esw-loop-length (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
   m1_held: PASS (merged M1 equal, 465330 polygons)
   own checks: 8 passed, 0 failed

The base is signed off with the release bars. The change is SIGNOFF OPEN: its one open item is frozen's M1 item, which stands on the 'tool:' row ``esw-loop-length:frozen:layer/M1`` in signoff/pending, because the check counts each V1 via on a cell's M1 pin as an M1 change::

   fail layer/M1: 25 changes: _10482_ (VIA12 new at 35.289 60.399), _10484_ (VIA12 new at 21.411 61.875), ...

``--release`` allows nothing open, so ``make signoff`` gives a change ``--record`` when the base has it and no flag otherwise, never ``--release``. The merged M1 comparison that stands in for the item passed. Every other check of the change passed, its record among them: its figures matched those that length-3 wrote.

Base and change
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - change
   * - setup at SS, ``func``
     - +142.1 ps
     - +142.1 ps
   * - setup at FF, ``func``
     - +290.3 ps
     - +290.6 ps
   * - hold at FF, both modes
     - +17.0 ps
     - +17.0 ps
   * - hold at SS, ``func``
     - +41.8 ps
     - +41.1 ps
   * - IR drop at SS, VDD and VSS
     - 11.0 and 11.2 mV
     - 11.0 and 11.2 mV
   * - power at SS, workload
     - 73.71 mW
     - 73.71 mW
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 26
   * - DRC markers beyond a stock block's, router violations, opens
     - 0, 0, 0
     - 0, 0, 0
   * - equivalence
     - RTL and netlist
     - 591 outputs and 10,650 registers equal to the patched RTL and its netlist

The base's routed DEF and netlist were byte for byte those of route-18 to route-20, and the change's DEF and netlist those of length-3.

Own checks
----------

On the base::

   check_floorplan: PASS (105 checks)
   check_floorplan: PASS (9 checks)                       (spare reach on the routed block)
   m7_share: PASS (3 checks)
   slvt_share: PASS (SLVT 3.2% of 32949 cells, limit 25%)
   check_gds_layers: PASS (419179 shapes in 198 cells, none on M8, M9, V7, V8)
   lef_bands: PASS (bands empty on M7, M1 to M6 closed but at 942 pins)
   SCAN SHIFT PASS: 16 chains, 10673 flops, 1380 cycles

On the changed block, which also ran the four-state reset on the patched RTL and the changed netlist, and the reading of its hand-off SDC on the three bad inputs::

   lef_equal: PASS (944 pins and 1142 OBS shapes equal in .../eco_loop_length/views/esw.lef and .../base/views/esw.lef)
   SCAN SHIFT PASS: 16 chains, 10673 flops, 1380 cycles
   RESET X PASS: 878 samples, 600 core cycles after release, in_tready high at 309.5 ns, host_tvalid high in 2 samples, up_tvalid in 8, scan_out not checked

Views
-----

The hand-off views of release 1.3 are the change's, in ``build/flow/results/asap7/esw/eco_loop_length/views/``:

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
   * - ``esw.gds``
     - 57,020,492
   * - ``esw.lef``
     - 237,063, equal to release 1.2's
   * - ``esw_slow.lib``, ``esw_fast.lib``
     - 2,642,296 and 2,650,919
   * - ``esw.v``
     - 4,207,494
   * - ``esw_scan_chains.txt``
     - 484,582, as release 1.2's
   * - ``esw.spef``
     - 58,216,800
   * - ``esw_func.sdc``, ``esw_shift.sdc``
     - 449,199 and 450,135

Each Liberty view was written in a session with its corner alone loaded. Their comparison with the changed block matched length-3's (runs/loop-length.rst).

Not run
-------

The trial change is a test input, not part of ``make signoff``. After route-21, ``make eco-trial`` on the same files (run trial-3) gave SIGNOFF OPEN on frozen's M1 item alone (29 passed), setup +140.7 ps and hold +17.1 ps as trial-2, 25 nets rerouted, the merged M1 and the LEF equal to the base's, and the own checks 8 of 8 on its block. The drop solve and ``make hold-classes`` were run on route-18, whose base layout route-21 rebuilt byte for byte, and not on the changed block. CI ran on a clean clone of the commit that adds this record (README).
