Release 2.0
===========

Release 2.0 is commit 460de73: release 1.4 with the clock trees and hold repair reworked for power and cells (runs/clock-tree-rework.rst), the delay line gated by slice in the RTL, and the spare plan covering the bins beside the macros. The commits after it, up to the one that adds this record, change no file that ``make signoff`` reads for the base: they fold the clock gate copies in the release equivalence (``scripts/fold_gate_copies.py``, its selftest cases, ``tools/``), retarget the trial change (``tests/cases/eco_trial``, which only ``make eco-trial`` runs), and change ``doc/``, ``runs/`` and the README. Run route-28 signed it off from a clean clone, with no build folder, an empty HOME and no environment beyond the PATH::

   env -i HOME=<empty folder> PATH=$PATH TERM=dumb make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

It took 37 minutes 11 seconds at 8 threads, while the trial change's sign-off (trial-5) ran beside it at 6, and ended with exit status 0: synthesis, the layout to GDS, the views, the sign-off command with the release bars and the project's nine own checks. ``eco/`` holds no change, so no change ran.

Verdicts
--------

::

   PASS  slack        42 of 42 items passed, 275 s
   PASS  ir           2 of 2 items passed, 1545 s
   PASS  drc          3 of 3 items passed, 1618 s
   PASS  mutants      2 of 2 items passed, 1679 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS esw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 9 passed, 0 failed

The goals item holds the release's own goals beside the specification's: ``clock_power_mw`` 3.2407 (at most 3.4), ``power_mw`` 73.243 (at most 73.55) and ``hold_slack_ns`` 0.014339 (at least 0.01). The routed DEF, the netlist, the chain order and the LEF were byte for byte those of route-27, which ``make signoff --record`` in the working checkout recorded in runs/signoff.csv, and the record check found every figure equal. The GDS is of the same size and differs in 1,592 bytes from byte 16 on; it was not compared shape by shape.

Release 1.4 and release 2.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (route-24)
     - release 2.0 (route-27)
   * - setup at SS, ``func``
     - +148.3 ps
     - +137.7 ps
   * - setup at FF, ``func``
     - +288.7 ps
     - +278.0 ps
   * - hold at FF, both modes
     - +11.8 ps
     - +14.3 ps
   * - hold at SS, both modes
     - +24.3 ps
     - +27.5 ps
   * - placed cells
     - 31,643
     - 30,804
   * - hold cells
     - 2,996
     - 2,177
   * - clock tree buffers and gates
     - 911 and 256
     - 735 and 304
   * - spare cells
     - 560 (40 clusters)
     - 602 (43 clusters)
   * - cell area
     - 5,853.8 um2
     - 5,803.7 um2
   * - SLVT share
     - 2.5%
     - 4.6%
   * - wire length
     - 428,476 um
     - 465,439 um
   * - global route overflow after repair
     - 98 tracks, none short of tracks
     - 131 tracks, none short of tracks
   * - power at SS, workload
     - 73.56 mW (73.53 mW in route-26)
     - 73.24 mW
   * - of which the clock trees
     - 3.79 mW
     - 3.24 mW
   * - of which the registers
     - 7.23 mW
     - 7.29 mW
   * - sign-off drop at SS, VDD and VSS
     - 10.9 and 11.2 mV
     - 9.85 and 10.1 mV
   * - drop solve, strips apart, even and worst quarter
     - 15.12 and 19.20 mV
     - 13.55 and 17.62 mV
   * - port skew at SS, ``core_clk``
     - 20 ps or less
     - 38.2 ps (``spare_04_flop_0``, chain 11's head; limit 50 ps)
   * - core clock mean from the pin, SS and FF
     - 266.1 and 160.8 ps
     - 278.7 and 171.3 ps
   * - MAC clock mean from the pin, SS and FF
     - 154.8 and 89.6 ps
     - 154.5 and 88.9 ps
   * - spares' reach margin, placement and routed
     - 1.06 and 1.06 um
     - 1.68 and 0.38 um

The release's goals, class by class, with the attempts on those that were missed, are in runs/clock-tree-rework.rst. The setup slack at SS fell by 10.6 ps and stays above the 80 ps that hold repair keeps. The wire grew by 8.6%, the overflow by 33 tracks and the SLVT share to 4.6%, far below its 25% limit; the causes of these three were not traced. The registers draw 0.06 mW more.

Views and LEF
-------------

``scripts/compare_lef.py`` found the LEF equal to release 1.4's, built from 73f3ce2 in this session (944 pins and 1,142 obstruction shapes), so the chip's floorplan and routing over the block stay as they are. ``make model-compare`` on route-27 (models-6, runs/models.rst) found the views within 0.3 ps of the block on the ``in_*`` inputs, ``up_tready`` and ``host_tready``, and 4.2 to 15.3 ps pessimistic on the outputs. Without a driver ``scan_in[3]`` misses hold by 2.5 ps at SS and meets it at FF; every other input meets it at both corners. The core clock's mean moved by 12.6 and 10.5 ps, which the integration notes give (section Release 2.0).

Drop solve
----------

``make grid-solve`` on route-27's sign-off power gave, with each memory supply strip a node of its own:

::

   even    VDD      13.07    12.31    2.59 to  12.60     116.26 /  116.26    0.20 to  1.14  FILLER_212_2089 (115.0, 59.7)
   even    VSS      13.55    12.83    2.74 to  13.55     116.26 /  116.26    0.20 to  1.18  delay_slice_clock_buffer_3_6 (106.4, 69.1)
   worst   VSS      17.62    14.36    2.77 to  17.62     116.26 /  116.26    0.22 to  1.14  u_lookup.subtable\[1\].u_table.u_macro (178.0, 73.7)
   even spread: worst 13.55 mV against the block's share of 15.75 mV, met

The joined case agreed with sign-off's analysis within 0.002 mV at every cell pin. The even case's worst node moved from the eastern flow-table memory to the delay line's slice buffers in the middle of the die.

Spares
------

``make unit-slack`` on route-27 read each unit's worst setup slack at SS as 142.5 ps (``u_host_egress``) or more, which derives more than the 30 um ceiling in every unit, so the reach stays 30 um. The floorplan check found every cell within reach on the placed and the routed block (own checks ``own-floorplan`` and ``own-spare-reach``).

Trial change
------------

The trial change's edits first ran unchanged on the route-27 base, beside the release run. Sign-off failed its slew items at SS: ``f_exception`` lies about 120 um from the flag's cluster on this placement, and the AOI22 of the next flag drove both ends (``spare_13_ao22_0/B1`` 0.391 ns, ``spare_03_flop_0/D`` 0.386 ns and ``spare_33_aoi22_0/Y`` 0.384 ns against 0.32 ns). The edits now take a ``BUFx4`` spare beside the AOI22 for the far branch, so the change touches 26 nets, and its own goal of rerouted nets went from 25 to 26 with it; the first run with the buffer stopped on that goal alone (26 against 25). Trial-5, ``make eco-trial`` with ``--record`` on the route-27 base, in 31 min 35 s at 8 threads::

   SIGNOFF OPEN esw-trial (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   m1_held: PASS (merged M1 equal, 458492 polygons)
   lef_equal: PASS (944 pins and 1142 OBS shapes equal in .../eco_trial/views/esw.lef and .../base/views/esw.lef)
   own checks: 8 passed, 0 failed

The open item is frozen's M1 item on the 'tool:' row, tried again: it still counts the 24 V1 vias of the change as M1 changes, while the merged M1 drawing equals the base's. No cell was added, removed, resized or moved, 26 nets were rerouted with nine spares, setup at SS read +137.5 ps and hold at FF +14.3 ps (base +137.7 and +14.3 ps), and the timing models' largest differences with the block were the base's (−15.3 ps at SS, −9.0 ps at FF).

Not run
-------

No change ran under ``make signoff``, since ``eco/`` is empty. No fix through a spare was timed. The release run repeated neither the trial, which ran beside it and again after it, nor the drop solve, the model comparison, the estimate, the hold classes nor the clock tree reports, which ran on route-27 in the working checkout. ``make equivalence-release``, after the gate copies were folded, passed on the block and in 20 of 30 runs on the delay line, whose search is not repeatable (runs/equivalence-release.rst).
