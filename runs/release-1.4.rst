Release 1.4
===========

Release 1.4 is commit 73f3ce2, tagged ``v1.4``: the loopback length rule of release 1.3's metal-only change in the RTL, the bench and model made whole for recirculation space and overlapping resets, and the base laid out again. The commits after it, up to the one that adds this record, change only ``doc/``, ``runs/`` and the README. Run route-26 signed it off from a clean clone, with no build folder, an empty HOME and no environment beyond the PATH::

   env -i HOME=<empty folder> PATH=$PATH TERM=dumb make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

It took 9 minutes 58 seconds at 8 threads and ended with exit status 0: synthesis, the layout to GDS, the views, the sign-off command with the release bars and the project's nine own checks. ``eco/`` holds no change, so no change ran.

Verdicts
--------

::

   PASS  slack        42 of 42 items passed, 62 s
   PASS  drc          3 of 3 items passed, 395 s
   PASS  mutants      2 of 2 items passed, 412 s
   PASS  ir           2 of 2 items passed, 462 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS esw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 9 passed, 0 failed

The routed DEF, the netlist, the chain order and the LEF were byte for byte those of route-24, which ``make signoff --record`` in the working checkout (route-25) recorded in runs/signoff.csv, and the record check found every figure equal.

Layout
------

The base was laid out from the changed RTL with the floorplan, macro placement, grid, pins and spare plan of release 1.3. Three runs led to the release layout:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - route-22
     - the RTL with the length rule, spares by release 1.3's reaches (20 to 30 um by unit)
     - SIGNOFF PASS, but the spares' reach failed: ``scan_out_buffer_8`` 0.28 um beyond ``u_recirc``'s 20 um at placement, and ``rebuffer2265`` 0.39 um beyond on the routed block
   * - route-23
     - reach derived again from route-22's unit slack, 30 um in every unit
     - SIGNOFF PASS and every cell within reach, but legalization put ``spare_30_flop_0`` 0.9 um into the recirculation mouth
   * - route-24
     - sites keep another 1.5 um from the mouth
     - SIGNOFF PASS, own checks 9 of 9

The scan-out buffer of route-22 is placed at its pin by the stitch, after the spares, so the plan never saw it, and the repair buffer moved in legalization. The reach rests on each unit's worst setup slack (Eriskay-ESW specification, section Reach). Route-17, from which releases 1.2 and 1.3 took it, had 105 to 132 ps in the four tight units, but hold repair has kept 80 ps of setup slack since route-18. Route-22 read 173.1 ps or more in every unit, and release 1.3's own layout, rebuilt from 41db0a2 and read by ``make unit-slack``, 152.5 ps or more. Both derive more than the 30 um ceiling everywhere, so the reach is 30 um for every unit and the lattice holds 40 clusters (560 cells) where it held 72 (1,008 cells). The check itself was not changed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (route-21)
     - release 1.4 (route-24)
   * - setup at SS, ``func``
     - +142.1 ps
     - +148.3 ps
   * - setup at FF, ``func``
     - +290.3 ps
     - +288.7 ps
   * - hold at FF, both modes
     - +17.0 ps
     - +11.8 ps
   * - hold at SS, ``func``
     - +41.8 ps
     - +24.3 ps
   * - placed cells
     - 32,949
     - 31,643
   * - hold cells
     - 3,937
     - 2,996
   * - spare cells
     - 1,008
     - 560
   * - cell area
     - 5,961.1 um2
     - 5,853.8 um2
   * - SLVT share
     - 3.2%
     - 2.5%
   * - global route overflow after repair
     - 57 tracks
     - 98 tracks, none short of tracks
   * - power at SS, workload
     - 73.71 mW
     - 73.56 mW (73.53 mW in route-26, with the bench's longer power-on reset)
   * - sign-off drop at SS, VDD and VSS
     - 11.0 and 11.2 mV
     - 10.9 and 11.2 mV
   * - drop solve, strips apart, even and worst quarter
     - 15.24 and 19.31 mV (route-18)
     - 15.12 and 19.20 mV
   * - spares' reach margin, placement and routed
     - 1.4 and 0.07 um
     - 1.06 and 1.06 um

Hold at FF fell to +11.8 ps, still above the 10 ps that the specification's margin leaves at sign-off. The worst path was not traced to a cause.

Views and LEF
-------------

``scripts/compare_lef.py`` found the LEF equal to release 1.3's (944 pins and 1,142 obstruction shapes), so the chip's floorplan and routing over the block stay as they are. ``make model-compare`` on route-24 (models-5, runs/models.rst) found the views within 1.5 ps of the block on the ``in_*`` inputs, ``up_tready`` and ``host_tready``, and 4.2 to 20.9 ps pessimistic on the outputs. Without a driver, ``scan_in[9]`` misses hold by 5.2 ps at FF and 10.4 ps at SS, where every input of release 1.3 met it. The specification's driver covers it, and the integration notes say so.

Drop solve
----------

``make grid-solve`` on route-24's sign-off power gave, with each memory supply strip a node of its own:

::

   even    VDD      14.19    12.84    2.70 to  14.19   ...  u_lookup.subtable\[1\].u_table.u_macro (178.0, 81.0)
   even    VSS      15.12    13.19    2.83 to  15.12   ...  u_lookup.subtable\[1\].u_table.u_macro (178.0, 73.7)
   worst   VSS      19.20    14.58    2.89 to  19.20   ...  u_lookup.subtable\[1\].u_table.u_macro (178.0, 73.7)
   even spread: worst 15.12 mV against the block's share of 15.75 mV, met

The joined case agreed with sign-off's analysis within 0.002 mV at every cell pin.

Trial change
------------

The trial change's RTL and bench patches were taken again from the release 1.4 sources, and its edits ran unchanged on the route-24 base (trial-4, ``make eco-trial`` with ``--record``)::

   SIGNOFF OPEN esw-trial (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   m1_held: PASS (merged M1 equal, 460289 polygons)
   own checks: 8 passed, 0 failed

The open item is frozen's M1 item on the 'tool:' row, with 21 V1 vias counted. No cell was added, removed, resized or moved, 25 nets were rerouted, setup at SS read +147.9 ps and hold at FF +13.5 ps, and the LEF equalled the base's.

Not run
-------

No change ran under ``make signoff``, since ``eco/`` is empty. No fix through a spare was timed, so the reach still rests on the estimate of the wire's delay. The release run repeated neither the trial nor the drop solve, which ran on route-24.
