CI time from release 1.4 to release 2.0
=======================================

The README gives two CI times, each of ``make ci`` on a clean clone with an empty HOME and ``NUM_CORES=8``. Release 1.4 (commit 73f3ce2) took 3 min 36 s and release 2.0 (commit 764a8f4) took 13 min 59 s. Run ci-trace-1 repeated release 1.4's CI in a clean clone of 73f3ce2 on the machine that ran the release 2.0 run, one step of ``CI_STEPS`` at a time, each timed for wall and CPU time::

   env -i HOME=<empty folder> PATH=$PATH TERM=dumb make STEP NUM_CORES=8

The release 2.0 run was not repeated. Its step times are read from the file times in its kept build folder and from its sign-off reports, to about a second, and its whole wall and CPU time from the timing of the whole run. Other runs shared the machine during ci-trace-1, with a load average between 3 and 13 on its 15 cores.

Step times
----------

.. list-table::
   :header-rows: 1

   * - step
     - 73f3ce2 (ci-trace-1)
     - 764a8f4 (release 2.0 CI run)
   * - ``ci-function``
     - 286 s
     - 275 s
   * - ``bench-bad``
     - 21 s
     - 22 s
   * - ``ci-flow``
     - 76 s
     - about 80 s
   * - ``equivalence``
     - 14 s
     - about 14 s
   * - ``equivalence-bad``
     - 176 s (166 s in ci-trace-2)
     - 128 s
   * - ``ci-early``
     - 176 s
     - 163 s
   * - ``ci-floorplan``
     - 28 s
     - 24 s
   * - ``scan-shift`` and ``scan-shift-bad``
     - 10 s
     - 12 s
   * - ``four-state-reset`` and ``four-state-reset-bad``
     - 3 s
     - 3 s
   * - ``ci-selftest``
     - 124 s (49 cases)
     - 119 s (58 cases)
   * - whole CI
     - 915 s (15 min 15 s)
     - 839 s (13 min 59 s)
   * - CPU time, user and system
     - 2,487 s
     - 2,471 s

The release 2.0 run's files do not show where ``ci-flow`` ended and ``equivalence`` began. The two share 94 s, split here by the 4 to 6 s that the placement checks after detailed placement took in the other runs. Run ci-trace-2 repeated ``equivalence-bad`` alone on ci-trace-1's build.

The two commits take about the same CI time on one machine. Release 1.4 took 76 s longer than release 2.0, with CPU time within 1% of it, and no step took more than about 5 s longer at release 2.0. Another CI run on this machine, on a commit between the slicing of the delay line and the fold of the gate copies (53 selftest cases, its log names no commit), took 14 min 23 s. Run ci-trace-0, a whole ``make ci`` of 73f3ce2 in the same clone before ci-trace-1, with a HOME that was not empty and its console output not kept, ended about 15 minutes after the clone was checked out, by its build folder's file times.

Cause
-----

The 3 min 36 s figure was taken on an earlier machine. The README for release 1.4 was committed at 21:00 on 20 December, and the machine that ran the release 2.0 run and every run of this record was started at 22:53 that day, with the synthesis, the router, the simulator, the equivalence checker and the sign-off command installed at start. The first four report the versions listed at 73f3ce2 in Tools, section Versions. The sign-off command here is 1.6d, and its version on the earlier machine is not recorded. Jobs on the same or similar inputs ran about three to four times longer here:

.. list-table::
   :header-rows: 1

   * - job
     - earlier machine
     - this machine
   * - release 1.4's layout from an empty build folder to GDS at ``NUM_CORES=4``
     - 80 s (est-1, run record Estimate after the clock trees: release 1.4)
     - about 4 min (a rebuild of 73f3ce2 for its views, by its flow log times)
   * - ``make ci`` of 73f3ce2
     - 3 min 36 s (README for release 1.4)
     - 15 min 15 s (ci-trace-1)
   * - ``make signoff``, whole run
     - 9 min 58 s (route-26, release 1.4)
     - 32 min 20 s (route-27, release 2.0 layout, alone)
   * - mutants within it
     - 412 s
     - 1,566 s
   * - DRC within it
     - 395 s
     - 1,501 s

Route-26 and route-27 are different layouts of about the same size (31,643 and 30,804 placed cells, run record Release 2.0). No slower step was found in the commits, so the whole difference between the README's two figures is put down to the machine.

What the commits changed in CI
------------------------------

``ci.mk`` is the same at both commits, so CI runs the same twelve steps. The make targets added for release 2.0 (the estimate, the clock tree report, the scan link count, the workload dump and the equivalence with release 1.4) are outside ``CI_STEPS``. ``ci-flow`` stops at detailed placement, so the clock trees, hold repair and the estimate step do not run in CI. The spare plan is placed within global placement, which took 20.2 s at 73f3ce2 and 21.7 s at 764a8f4.

.. list-table::
   :header-rows: 1

   * - figure
     - 73f3ce2 (ci-trace-1)
     - 764a8f4 (release 2.0 CI run)
   * - synthesized cells and clock gates
     - 23,352 and 256
     - 23,475 and 304
   * - synthesis, by file times
     - 6 s
     - 7 s
   * - layout stages from ``1_synth`` to ``3_5_place_dp``, by the flow's logs
     - 54.3 s
     - 55.3 s
   * - placed cells judged by the early sign-off
     - 27,644
     - 27,883
   * - timed endpoints in the early sign-off
     - 46,954
     - 47,056
   * - RTL simulation time of the bench's runs
     - 8.9 s
     - 9.1 s

The sliced delay line adds 48 clock gates and under 1% of the cells. The sign-off command's own times in ``ci-function`` (its checks run side by side)::

   73f3ce2, ci-trace-1
   PASS  bench        16 of 16 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  mutants      2 of 2 items passed, 284 s

   764a8f4, release 2.0 CI run
   PASS  bench        16 of 16 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 111 s
   PASS  mutants      2 of 2 items passed, 273 s

In ``ci-early`` the constraint checks (``sdc``, ``constrained`` and ``exceptions``) took 165 to 167 s at 73f3ce2 and 155 to 157 s at 764a8f4.

The selftest grew from 49 to 58 cases with the port cut of the workload dump (4 cases) and the fold of the clock gate copies (5 cases), which took about 2 s together in the release 2.0 run. Its time lies in the 15 floorplan check cases (50 s in ci-trace-1, 51 s in the release 2.0 run) and the 6 power cases (54 and 48 s).

``equivalence-bad`` differs most, and it is shorter at 764a8f4 (128 s against 166 and 176 s). Both commits' changed netlists were found not equivalent, with the same kind of diagnosis on a netlist of about the same size.

Lock at 73f3ce2
---------------

At 73f3ce2 the lock check failed in ``ci-function`` and in ``ci-early``, so ci-trace-1 would have ended ``10 passed, 2 failed``::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 9 locked files are missing or changed: signoff/esw-compact.limits.toml

The specification's lock now holds the compact level's limits, which 73f3ce2 lacks. The release 2.0 run passed the lock with eight files. The item takes no time and every other check ran, so the failure does not change the step times.

Not traced
----------

- It was not traced why the earlier machine ran the same CI about four times faster. Its cores, the other runs beside the 3 min 36 s run and the sign-off command's version there are not recorded, and that run kept no step times, so it cannot be compared step by step.
- The load during the release 2.0 CI run is not recorded.
- It was not traced why ``equivalence-bad`` takes 40 to 50 s longer at 73f3ce2.
- The release 2.0 CI run was not repeated beside ci-trace-1, so the step times of the two commits come from different hours with different loads.

On this machine CI stays within its 20 minute aim at either commit. A CI time can be compared only with one taken on the same machine, and the README's figure for 73f3ce2 was not.
