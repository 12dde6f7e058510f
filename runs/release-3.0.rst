Release 3.0: the compact derivative
===================================

Release 3.0 adds the level ``esw-compact``, the block in a 1.4:1 outline of 196.56 x 140.40 um at 65% starting utilization, and leaves the block ``esw`` as release 2.0 laid it out. The RTL is not changed. The floorplan was chosen at global route from four trials (runs/compact-floorplan.rst), against the routing budget and pass line derived from route-27 (runs/compact-budget.rst).

Layouts of the compact
----------------------

Route-29 was the chosen floorplan (centred2) taken to GDS and signed off with ``--record``: every check passed but its own port skew goal (21.7 ps at SS against 20 ps), with +12.5 ps of hold at FF and 73.238 mW. Its unit slack gave the compact's spare reach: ``u_recirc`` 118.8 ps, 24.5 um, and ``u_host_egress`` 130.2 ps, 28.0 um, every other unit 143.7 ps or more and 30 um (specification, section Reach). The spare plan with that reach placed 38 clusters of 532 cells, against 37 of 518 at 30 um, and each later layout carries it.

The port register goal was then tried three more times, each judged by sign-off's clock check on the routed block:

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - run
     - attempt
     - port skew at SS
     - hold at FF
   * - route-29
     - registers more than 14 ps off the mean after the tree moved to the tree net of their clock domain, within 40 um, that read closest
     - 21.7 ps
     - +12.5 ps
   * - route-30
     - with the compact's spares, chain heads chosen within 7 ps before the mean at FF; the head of chain 9 came out 21.7 ps early and the tail of chain 10, on a slice buffer, 32.9 ps late
     - 32.9 ps
     - +8.0 ps
   * - route-31
     - heads as in the block; registers more than 10 ps off tried on the four nets that read closest, within 60 um, and kept on the best by the timer; early ones without a better net given a clock buffer of their own
     - 23.0 ps
     - +11.3 ps
   * - route-32
     - route-31 on buffers' nets only, since a register hung on a slice gate's net was 84.6 ps slow in edge at TT in route-31
     - 25.4 ps
     - +12.7 ps

Each attempt moved the worst register, but a register's arrival on the routed block differed by up to 12 ps from the estimate with placement parasitics that placed it (``u_delay_line.delay_stage[3].slice[8].beat[26]``: 10.2 ps off when it was moved, 22.6 ps at the end of the tree step, after hold repair and legalization). The delay-line flops that head or end a chain sit on their slice's buffer, and a slice moves only as a whole. The goal stays open in ``signoff/pending``, with route-33's figure, and the best was route-29's 21.7 ps. Sign-off's own limit, 50 ps, is met by every layout.

Route-32 also left a clock buffer driving nothing: the port register step moved the last register of ``clknet_leaf_106_core_clk`` away, and the clock tree report stopped on the net without wire. The step now removes such buffers, and route-33, the release layout, is route-32 with that buffer removed. Its trial change first left one M2 spacing violation at the AO22 of cluster 14, next to the cluster's own tie cell; the change stage now calls the router again while violations remain, which did not close that one in three calls, and the compact's edits take the AO22 of cluster 29 instead (trial-6).

Route-33 against route-27
-------------------------

``make signoff-run LEVEL=esw-compact --record`` on route-33 and ``make eco-trial-level LEVEL=esw-compact --record`` (trial-6), in the working checkout at 8 threads:

::

   PASS  slack        42 of 42 items passed, 273 s
   PASS  lvs          7 of 7 items passed, 301 s
   PASS  routing      6 of 6 items passed, 1277 s
   PASS  ir           2 of 2 items passed, 1403 s
   PASS  clocks       16 of 16 items passed, 1538 s
   PASS  drc          3 of 3 items passed, 1678 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail port_skew_ns: 0.023036 (at most 0.02) [open: the compact's own goal of 20 ps ...]
   SIGNOFF OPEN esw-compact (not signed off): 27 passed; open: goals; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

   trial-6: SIGNOFF FAIL esw-compact-trial (not signed off): 27 passed; failed: goals; open: frozen
           fail port_skew_ns: 0.023091 (at most 0.02)
           frozen layer/M1: 25 changes, each a V1 via on a cell's M1 pin [open: tool: ...]
   m1_held: PASS (merged M1 equal, 402384 polygons)

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - block, release 2.0 (route-27)
     - compact, release 3.0 (route-33)
     - goal of the compact
   * - die
     - 35,768 um2
     - 27,597 um2, 1.400:1
     - at most 28,000 um2: met
   * - starting utilization
     - 50.3%
     - 65.7%
     - 65% or more: met
   * - setup at SS, ``func``
     - +137.7 ps
     - +131.8 ps
     - met with the flow's margins: met
   * - sign-off hold, both modes
     - +14.3 ps FF, +27.5 ps SS
     - +17.2 ps FF, +28.8 ps SS
     - at least +10 ps: met
   * - power at SS, workload
     - 73.24 mW
     - 73.07 mW
     - at most 73.24 mW: met
   * - clock trees' power at SS
     - 3.24 mW
     - 3.41 mW
     - reported
   * - drop: sign-off, solve even, solve worst quarter
     - 10.1, 13.55, 17.62 mV
     - 10.4, 13.89 mV, 15.94 mV
     - 18.9 mV at sign-off, 15.75 mV even: met
   * - global-route overflow
     - 131 tracks, none short
     - 34 tracks (M3 25, M4 1, M5 8), none short
     - within the pass line: missed by 1 track on M4
   * - port registers from the mean, SS and FF
     - 38.2, 19.2 ps
     - 23.0 ps, 18.0 ps
     - at most 20 ps: missed at SS
   * - SLVT share
     - 4.6%
     - 5.2%
     - at most 25%: met
   * - spares
     - 602 cells, 2.21% at placement
     - 532 cells, 1.97% at placement
     - at most 4%, every cell within reach: missed on the routed block by one clock gate, 1.61 um
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
     - met
   * - sign-off
     - SIGNOFF PASS with the release bars
     - SIGNOFF OPEN, 27 passed, the port skew goal open
     - SIGNOFF PASS with the release bars: missed

Wire and tracks
---------------

``scripts/wire_by_layer.py`` on route-33's DEF, against the budget of runs/compact-budget.rst:

.. list-table::
   :header-rows: 1

   * - layer
     - route-27 use of logic tracks
     - compact budget
     - route-33 use of logic tracks
     - route-33 over the memories (um)
   * - M2
     - 8.98%
     - 12.36%
     - 12.83%
     - 0
   * - M3
     - 19.02%
     - 26.19%
     - 23.57%
     - 0
   * - M4
     - 21.67%
     - 29.83%
     - 27.67%
     - 35
   * - M5
     - 19.35%
     - 26.64%
     - 21.50%
     - 20,332
   * - M6
     - 15.40%
     - 21.19%
     - 19.65%
     - 34,257

The compact has 389,582 um of signal wire against route-27's 465,439 um (16% less, against the budget's 12%), and it runs more of M6 over the memories than route-27 did (18.1% of their tracks, against 14.7%), as the budget foresaw.

Clock trees, hold and power by class
------------------------------------

Hold cells by class on the routed blocks (``make hold-classes``), with the block's from route-27:

.. list-table::
   :header-rows: 1

   * - class
     - route-27
     - route-33
   * - scan link within one gated group
     - 346
     - 545
   * - scan link across gated groups
     - 191
     - 235
   * - register to register without logic
     - 331
     - 630
   * - memory inputs
     - 207
     - 312
   * - input ports
     - 585
     - 412
   * - register to register through logic
     - 517
     - 411
   * - all
     - 2,177
     - 2,545

Power at SS under the workload by group (``make power-groups`` on each sign-off run's power):

.. list-table::
   :header-rows: 1

   * - group
     - route-27 (mW)
     - route-33 (mW)
   * - clock tree buffers
     - 3.036 (735 cells)
     - 3.202 (802 cells)
   * - clock gates
     - 0.205 (304)
     - 0.211 (304)
   * - registers
     - 7.288
     - 7.412
   * - other logic
     - 5.224
     - 4.873
   * - hold cells
     - 0.275
     - 0.243
   * - memories, with the specification's estimates
     - 57.168
     - 57.089
   * - spare cells
     - 0.047
     - 0.041
   * - total
     - 73.243
     - 73.071

The compact's core tree (``make clock-tree-report STAGE=6_final``) has 759 buffers against 692, two of them the port register step's ``BUFx2``, 27,317 um of wire against 30,194 um, and 6 to 8 levels. Its registers arrive at a mean of 292.5 ps at SS and 175.3 ps at FF from the clock port, with 56.2 and 34.1 ps of skew. Its hold cells are more numerous between registers and in the scan links, where the compact's shorter wires give less delay, and fewer at the input ports; the causes were not traced further. The tree's 67 extra buffers cost 0.17 mW, and the shorter wire of the other logic saves 0.35 mW.

Timing models
-------------

Run models-7, ``make model-compare LEVEL=esw-compact`` on route-33, compared the compact with its own views, each corner in a session of its own. The views read the inputs ``in_*``, ``up_tready`` and ``host_tready`` within 0.2 ps of the block, ``scan_in`` within 1.8 ps, and the outputs up to 26.0 ps worse (``in_tready`` at SS; 15.3 ps in models-6), for the reason given in runs/models.rst. The clock means and the hold at the inputs without a driver are in the integration notes, section Compact derivative.

The block
---------

The block's DEF, netlist, chain order and LEF, rebuilt from this release's scripts at 8 threads, are byte for byte route-27's (``make own-block-held`` against ``runs/route-27.sha256``, whose hashes run r27-ref took from a clean clone of 460de73). The block was rebuilt so three times in this work, after the level variables, after the compact's spare and scan changes, and in the release run. Its record rows are route-27's and were not written again.

Release run
-----------

Run route-34 ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit 6906412, with no build folder, an empty HOME and no environment beyond the PATH, both levels side by side:

- The block: SIGNOFF PASS with the release bars, 29 checks, the record among them. Its routed DEF, netlist and chain order are byte for byte r27-ref's, and ``make own-block-held`` found all four files equal to route-27's hashes.
- The compact: SIGNOFF FAIL with the release bars, 28 checks passed and the port skew goal failed (23.0 ps), which the release bars do not take from the pending list. Its routed DEF is byte for byte route-33's. Its own checks passed but the routed reach, as on route-33.
- The compact's trial change stopped before its sign-off. Under the two-level parallel make, the flow's final report and the GDS merge of the change ran side by side, and the merge found no routed DEF. ``make signoff`` and ``make eco-trial`` now run each level's own make serially (commit 3332989), and run trial-7 repeated ``make eco-trial-level LEVEL=esw-compact`` in the same clone at that commit: SIGNOFF OPEN, 28 checks passed with the record, frozen's M1 item and the port skew goal open on their pending rows (25 V1 vias; 23.1 ps), the merged M1 and the LEF equal to the base's, own checks 8 of 8, exit status 0, in 29 minutes 4 seconds; its DEF is byte for byte trial-6's.
- The block's trial change (trial-5's edits on the rebuilt route-27): SIGNOFF OPEN, 29 checks passed and frozen's M1 item open on its 'tool:' row (24 V1 vias), the merged M1 and the LEF equal to the base's, own checks 8 of 8.
- ``make own-lef-block`` at the end: the compact's signal pins on the block's edges, layers and shapes, in the same order (942 pins), the outline, pin places, straps and obstructions listed.

The whole run took 89 minutes 21 seconds at 8 threads a level and ended with exit status 2, from the compact's goal, its routed reach check and its trial change.

Not run or not checked
----------------------

- The compact's LEF is compared with the block's for its signal pins, edges, layers, shapes and order; its straps and obstructions are listed, not compared, and its bands are checked by ``make own-lef`` as the block's are.
- The drop figures rest on the abstract memory views and the specification's memory estimates, so they are estimates.
- The estimate step was not run on route-33.
