Release 3.1: the compact closed at its routed stage
====================================================

Release 3.1 closes the compact ``esw-compact`` that release 3.0 left open on three goals: the port registers within 20 ps of their clock's mean arrival, every cell within its unit's reach of the spares on the routed block, and the global route within the pass line. Its function, ports, outline, floorplan arrangement (centred2), memories, limits and goals stay, and the block ``esw`` stays byte for byte route-27. The RTL, the bench and the model are not changed. Route-35 is the release layout.

Where the port registers' arrival moved
---------------------------------------

Before any change, ``make arrival-trace`` timed every port register of route-33 at each stage from the tree to sign-off, one corner a session (run at-1, runs/compact-trace.rst). Its lines for the worst registers at SS, in ps from the mean:

::

   register                              step         4_cts   5_1_grt  5_route  6_final
   delay_stage[3].slice[8].beat[26]      18.8 > 10.2  +22.6   +17.2    +13.8    +13.5
   delay_stage[3].slice[8].beat[5]       16.4 > 13.3  -13.5   -22.7    -23.6    -23.0
   delay_stage[5].slice[5].beat[12]      22.6 > 17.5  -17.6   -14.9    -17.8    -17.5
   delay_stage[7].slice[7].beat[15]      -            +19.8   +31.5    +23.8    +22.8

No register, leaf buffer or clock connection changed after the tree stage, and the hold cells of global route's repair lie on data paths. The arrival moved for two reasons. The step judged each move alone: after it hung ``beat[26]`` on a leaf, it hung ``beat[5]`` on that leaf's parent net and never measured ``beat[26]`` again (+10.1 ps without the second move, +22.6 ps with it). And it judged with placement parasitics, which priced ``beat[5]``'s 59 um clock stub at 10.0 ps where extraction gives 5.4 ps. Over all port registers at SS, the placement estimate was more than 5 ps from sign-off for 301, the global-route estimate for 4, and the router's extraction was within 2 ps for every one at every corner. The registers that missed were delay-line flops heading or ending a chain, which share their slice's tree.

The fix went where the error arose: the port register step moved after the tree stage's repairs, a chain end that can be moved alone, and a stage on the routed block with sign-off's extraction.

Spare cut by unit
-----------------

``make unit-movement`` on route-33 measured each unit's own cells between global placement and the routed block (gates apart, since the tree builder takes each clock gate to the middle of its registers):

::

   unit              cells     p99     max    cut  gates  landed  gate cut
   u_arbiter           322   11.09   13.72   13.6      1    4.97       7.5
   u_config           1988    1.45    1.87    4.0    129    4.21       6.7
   u_delay_line       1746    2.86   18.36    5.4     54   14.77      17.3
   u_host_egress       599    1.57    2.09    4.1      2    9.77      12.3
   u_recirc           3029    1.67   13.25    4.2     41   10.99      13.5
   u_uplink_fifo      1066    1.76    6.39    4.3     66    2.52       5.0

The compact now cuts each unit's reach by 2.5 um plus its 99th percentile, and bins each clock gate once more at the middle of its registers with its unit's farthest landing (``flow/spare_plan.tcl``); the block keeps its 3 um cut. The recirculation head gate that release 3.0's check found 1.61 um beyond reach had moved 54 um, to 11 um from its registers' middle. The largest movement of all would have cut the recirculation reach to under 10 um. On route-33's global placement the new plan gave 51 clusters (2.68%), and a distance count of route-33's routed cells against them found none out of reach. On route-35 it placed 47 clusters of 658 cells, 2.43% at placement, and ``make own-spare-reach`` passes on the routed block:

::

   pass  spares 2.14% of the 30703 routed standard cells that are not taps, fill or spares (at most 4%)
   note  u_host_egress      2556 cells, reach 28.0 um, worst margin   5.43 um (rebuffer2242 aoi22)
   note  u_recirc           6748 cells, reach 24.5 um, worst margin   2.12 um (rebuffer2368 oai22)
   pass  every logic cell within its unit's reach of a spare of each of 14 kinds (0 cells out of reach)

Global route
------------

With the new spare plan the global route kept a single track of overflow on M4, whose pass line is route-27's 0. The overflow moved with every change of placement, always one to three tracks on one gcell edge each, away from the memories and the bands:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - against the pass line
   * - grt-1
     - the new spare plan, placement at the placer's own aim
     - 74 (M3 52, M4 1, M5 21)
     - M4 over by 1
   * - grt-2
     - grt-1 routed with 100 congestion rounds in place of 30
     - 74, the same
     - M4 over by 1
   * - grt-3
     - grt-1 routed without timing (``-critical_nets_percentage 0``)
     - 102 (M4 2)
     - M4 over by 2
   * - grt-4
     - placement density 0.60 in place of 0.62
     - 61 (M4 2, M6 1)
     - M4 over by 2
   * - grt-5
     - placement density 0.58
     - 44 (M2 1)
     - M2 over by 1
   * - grt-6
     - placement aiming at 90% of the tracks (``-routability_target_rc_metric 0.9``)
     - 9 (M3 8, M5 1)
     - within
   * - route-35
     - grt-6 with the tree without ``BUFx4`` (below)
     - 11 (M3 9, M5 2)
     - within

The placer swells cells until the routing demand meets the tracks, so spots at exactly the tracks stayed; at 90% the overflow fell to a tenth and left M2 and M4 clear. The compact keeps that aim (``flow/config.mk``), and judged before routing:

::

   overflow_by_layer: PASS (11 tracks of overflow within route_budget_compact.txt, none short of tracks)

Port registers at the tree stage
--------------------------------

The port register step now runs after the tree stage's setup and hold repair and its last legalization. A clock gate whose port registers arrive off the mean together is tried first on nearby nets of the ungated tree, then each register as before. New buffers are legalized with every other cell held, and the registers that moved net or got a buffer stay FIRM, with their buffers, through global routing and its repair (``flow/port_release.tcl`` releases them after it). Chain heads and tails of the compact are now neither spare flops nor delay-line flops on their slice's buffer (``flow/scan_order.tcl``); two ends are flops of slice 8 of stages 2 and 3, whose slice keeps the tree builder's own leaves, so each can change its clock alone.

On the new spare plan the tree builder balanced each clock gate's branch with chains of ``BUFx4``, and the host egress output gate's 298 port registers came out 16 to 37 ps late on the placement estimate (24.8 ps at SS on sign-off's extraction). No net of the ungated tree within reach served the gate better, and the routed stage's edits, each register on its own leaf, pulled its neighbours out again (below). Without ``BUFx4`` in the compact's buffer list the tree balances with ``BUFx8`` and larger, and the step left every port register within 10.7 ps at SS and 9.5 ps at FF, moving 8 of them (compact_t3, then route-35). The estimate on the same placement had judged that list worse on hold cells (105 more) and tree power (0.03 mW more) with the old tree (tree-3, runs/compact-trace.rst); the sign-off figures of route-35 are in the goals below.

The routed stage
----------------

A stage of the compact's flow between the filled routed database and the final report (``make`` rule ``5_4_routed.odb``, content stamp ``routed``). Each round writes the database and DEF with the edits kept so far and the new ones in one session of the router: another net of the register's clock domain, a delay buffer, a leaf buffer of another size (every sink of a leaf is timed), and a hold cell on the scan input where an edit leaves it short. New cells are legalized with every other cell held, and only the changed nets are routed again, with at most three router calls and none left with a violation. A separate session extracts the written DEF as sign-off does, with the kit's LEFs, via resistances and rules: on route-33 its SPEF equalled sign-off's byte for byte, where the router's own extraction of the database read 5% more capacitance on clock leaves. Each round is then timed in one session a corner and mode: ``func`` at SS, TT and FF, ``shift`` at SS and FF. On route-33 these sessions read sign-off's port skew (23.0, 19.6, 18.0 ps), and its hold in both modes (+28.8 ps at SS, +17.2 ps at FF), so the measured gap to sign-off is 0 and the floor of an edit is +10 ps. An edit stays if its register comes closer by 1 ps, hold into and out of it at SS and FF in both modes stays at or above the floor, and every flop's clock pin slew at TT stays within 60 ps; the stage fails the build when a port register is left over 20 ps, naming it and why. It is not in the metal-only change stage, whose base is the finished layout.

On route-33 (st-33, the stage as first written) it kept four of five edits and stopped on the fifth:

::

   buffer/BUFx2 on u_delay_line.delay_stage[2].slice[8].beat[30]: SS -17.6 to +7.3, TT -11.5 to +6.3, FF -7.6 to +6.0 ps;
       hold into it +82.4 to +21.5 ps, from it +70.8 to +35.7 ps; kept
   move/clknet_leaf_1__12122_ on u_delay_line.delay_stage[3].slice[8].beat[5]: SS -23.0 to +5.9, TT -16.2 to +5.1, FF -12.2 to +4.5 ps;
       hold into it +41.6 to +22.1 ps, from it +45.1 to +60.0 ps; kept
   move/clknet_leaf_0__12099_ on u_delay_line.delay_stage[7].slice[7].beat[15]: SS +22.8 to +22.5, ...; dropped: skew 22.8 to 22.5 ps, no gain
   routed stage: u_delay_line.delay_stage[7].slice[7].beat[15] stays 22.8 ps from the mean, over the goal of 20.0 ps
       (tried clknet_leaf_0__12099_, clknet_leaf_2__12099_, none kept within the goal)

On the placement with the ``BUFx4`` tree (st-35a) the first version moved four registers onto one leaf in a round, which made the leaf 7 ps later, and neighbours of the host egress output gate went from 24.8 to 35.3 ps. The stage now moves at most two registers onto a net and makes six edits in a clock domain a round, the worst registers first, and a register that nobody edited and that a round left over the goal takes back that round's edits in its domain. That run was stopped once the tree was changed. On route-35 the stage found every port register within its trigger of 17 ps and made no edit:

::

   round 0 port registers at SS: at most 13.8 ps from the mean (u_delay_line.delay_stage[3].slice[8].beat[27])
   round 0 port registers at TT: at most 11.3 ps from the mean (u_config.frame_config)
   round 0 port registers at FF: at most 10.7 ps from the mean (u_ingress.port_beat[280])
   round 0 worst hold +18.0 ps (func at FF, u_config.clearing/QN to u_delay_line.delay_stage[5].slice[2].beat[20]/SI)
   round 0 worst clock pin slew at TT 50.3 ps (u_delay_line.delay_stage[5].slice[5].beat[17]/CLK)
   edits kept: 0

The stage's plan on a recorded measurement with a late register that no edit can bring in (no other net of its domain in reach, on a leaf buffer of the largest size) fails and names it (selftest case ``routed_late``).

Hold cells and the tree
-----------------------

The trace of route-33 (runs/compact-trace.rst) found that the tree builder balances each clock gate's branch by hanging ungated registers one or two levels deeper on chained leaves, with ``BUFx4`` as its delay cell, so gated and ungated registers part at level 2 or 3: 255 register pairs without logic parted at level 2 against route-27's 26. Route-35's tree, without ``BUFx4``:

::

   tree               659 buffers and inverters: 156 BUFx12_ASAP7_75t_L, 53 BUFx16f_ASAP7_75t_L, 450 BUFx8_ASAP7_75t_L
   registers SS insertion delay 259.8 to 312.4 ps, mean 285.0 ps, skew 52.7 ps
   640 hold cells on 537 launch and capture pairs (register to register without logic)
   level 2: 241 pairs, 335 hold cells, derate 11.25 ps mean

.. list-table::
   :header-rows: 1

   * - hold cells by class
     - route-27
     - route-33
     - route-35
   * - register to register without logic
     - 331
     - 630
     - 640
   * - scan link within one gated group
     - 346
     - 545
     - 577
   * - scan link across gated groups
     - 191
     - 235
     - 249
   * - memory inputs
     - 207
     - 312
     - 204
   * - input ports
     - 585
     - 412
     - 850
   * - register to register through logic
     - 517
     - 411
     - 407
   * - all
     - 2,177
     - 2,545
     - 2,927

The core tree has 659 buffers against route-33's 759, and 52.7 ps of skew at SS against 56.2 ps. The pairs parting at level 2 are as many as before (241 against 255), so the extra level is not removed, only built of larger cells. The input ports take 438 more hold cells, which was not traced further; every input now meets hold without a driver by 13.5 ps or more at FF (models-8), against 3.4 ps on route-33. No goal is set on these counts; their power is in the goals below.

Route-35 against route-33 and route-27
--------------------------------------

``make signoff-run LEVEL=esw-compact SIGNOFF_FLAGS=--record`` on route-35 in the working checkout at 8 threads (the same layout that the release run builds):

::

   PASS  lvs          7 of 7 items passed, 250 s
   PASS  slack        42 of 42 items passed, 391 s
       setup/func/SS 0.14846 ns (at least 0), scan_in[12] to u_uplink_fifo.skid_data[26]$_DFF_P_/SI
       hold/func/SS 0.037618 ns (at least 0), scan_in[9] to u_config.function_register[12].action[13]$_SDFF_PP0_/SI
       hold/func/FF 0.017986 ns (at least 0), u_config.clearing$_SDFFE_PP1P_/QN to u_delay_line.delay_stage[5].slice[2].beat[20]$_DFF_P_/SI
       hold/shift/FF 0.017986 ns (at least 0), the same path
   PASS  clocks       16 of 16 items passed, 1102 s
       port_skew/func/SS/core_clk 0.013829 ns (at most 0.05), u_delay_line.delay_stage[3].slice[8].beat[27]$_DFF_P_/CLK at 0.2683, mean 0.2821; 0 of 954 port registers over
       port_skew/func/TT/core_clk 0.011325 ns (at most 0.05), u_config.frame_config$_SDFF_PP0_/CLK at 0.199, mean 0.2103; 0 of 954 port registers over
       port_skew/func/FF/core_clk 0.010674 ns (at most 0.05), u_ingress.port_beat[280]$_DFF_P_/CLK at 0.1806, mean 0.17; 0 of 954 port registers over
       slew/func/TT 50.252 ps (at most 60), u_delay_line.delay_stage[5].slice[5].beat[17]$_DFF_P_/CLK; 0 of 10652 pins over
   PASS  power        4 of 4 items passed, 1310 s
       total 73.02 mW on the run test=workload, mode func, corner SS
   PASS  routing      6 of 6 items passed, 1314 s
   PASS  ir           2 of 2 items passed, 1527 s
       drop/VDD 1.6332 % (at most 3), 10.3 mV at clkbuf_leaf_1_core_clk (96.012, 80.19)
       drop/VSS 1.2949 % (at most 3), 8.16 mV at _25876_ (138.834, 91.26)
   PASS  drc          3 of 3 items passed, 1866 s
   PASS  goals        6 of 6 items passed, 0 s
       hold_slack_ns 0.017986 (at least 0.01)
       power_mw 73.016 (at most 73.24)
       port_skew_ns 0.013829 (at most 0.02)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS esw-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - figure
     - block, release 2.0 (route-27)
     - compact, release 3.0 (route-33)
     - compact, release 3.1 (route-35)
     - goal of the compact
   * - port registers from the mean, SS, TT and FF
     - 38.2, -, 19.2 ps
     - 23.0, 19.6, 18.0 ps
     - 13.8, 11.3, 10.7 ps
     - at most 20 ps: met
   * - sign-off hold, both modes
     - +14.3 ps FF, +27.5 ps SS
     - +17.2 ps FF, +28.8 ps SS
     - +18.0 ps FF, +37.6 ps SS
     - at least +10 ps at SS and FF: met
   * - setup at SS, ``func``
     - +137.7 ps
     - +131.8 ps
     - +148.5 ps
     - met with the flow's margins: met
   * - power at SS, workload
     - 73.24 mW
     - 73.07 mW
     - 73.02 mW
     - at most 73.24 mW: met
   * - clock trees' power at SS
     - 3.24 mW
     - 3.41 mW
     - 3.31 mW
     - reported
   * - drop: sign-off, solve even, solve worst quarter
     - 10.1, 13.55, 17.62 mV
     - 10.4, 13.89, 15.94 mV
     - 10.3, 13.45, 15.81 mV
     - 18.9 mV at sign-off, 15.75 mV even: met
   * - global-route overflow
     - 131 tracks, none short
     - 34 tracks (M3 25, M4 1, M5 8), none short
     - 11 tracks (M3 9, M5 2), none short
     - within the pass line: met
   * - SLVT share
     - 4.6%
     - 5.2%
     - 4.1%
     - at most 25%: met
   * - spares
     - 602 cells, 2.21% at placement
     - 532 cells, 1.97% at placement
     - 658 cells in 47 clusters, 2.43% at placement; every cell within reach on the routed block (least margin 2.12 um)
     - at most 4%, every cell within reach: met
   * - hold cells, all classes
     - 2,177
     - 2,545
     - 2,927
     - reported
   * - core tree buffers, skew at SS
     - 692, 59.6 ps
     - 759, 56.2 ps
     - 659, 52.7 ps
     - reported
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0: met
   * - sign-off
     - SIGNOFF PASS with the release bars
     - SIGNOFF OPEN, the port skew goal open
     - SIGNOFF PASS with the release bars (route-36)
     - SIGNOFF PASS with the release bars

The sign-off above ran in the working checkout on route-35 as built again there at 8 threads after the machine was restarted, from the scripts of 0429f38; its wire length (374,036 um), cell count and every slack equal those of route-35's first sign-off run before the restart. Every goal of the compact is met, and the two rows ``esw-compact:goals:port_skew_ns`` and ``esw-compact-trial:goals:port_skew_ns`` left the pending list. The worst node of the drop solve's worst quarter (15.81 mV, on the strips of the flow-table memory ``u_lookup.subtable[0]``) is 0.06 mV over the block's share of 15.75 mV, which the goal asks of the even case alone (13.45 mV); it is reported, as for the block (17.62 mV).

The spares, the port register buffers and the hold cells are inside the 73.02 mW, since sign-off's power reads the routed netlist with all of them. ``make power-groups LEVEL=esw-compact`` on route-35's sign-off power splits it by group, beside release 3.0's table:

.. list-table::
   :header-rows: 1

   * - group
     - route-27 (mW)
     - route-33 (mW)
     - route-35 (mW)
   * - clock tree buffers
     - 3.036 (735 cells)
     - 3.202 (802 cells)
     - 3.106 (705 cells)
   * - clock gates
     - 0.205 (304)
     - 0.211 (304)
     - 0.207 (304)
   * - registers
     - 7.288
     - 7.412
     - 7.351
   * - other logic
     - 5.224
     - 4.873
     - 4.870
   * - hold cells
     - 0.275
     - 0.243
     - 0.354 (2,927 cells)
   * - memories, with the specification's estimates
     - 57.168
     - 57.089
     - 57.076
   * - spare cells
     - 0.047
     - 0.041
     - 0.051 (658 cells)
   * - total
     - 73.243
     - 73.071
     - 73.016

The port register step gave no register a buffer of its own on route-35 (8 moved to other tree nets, 0 buffered), so the port register buffers add nothing; the spares add 0.051 mW and the hold cells 0.354 mW, 0.111 mW more than on route-33, while the tree's 97 fewer buffers save 0.096 mW.

Trial change
------------

The compact's trial change (``tests/cases/eco_trial_compact``) is anchored on two named clusters. On route-35 the channel cluster ``spare_03`` stands at (143.0, 82.2) um, against (142.0, 82.5) um on route-33, and cluster 29, whose AO22 feeds ``f_exception``, is the nearest to that register at 10.2 um (16.9 um on route-33), so the anchors stay and only the comment's distance changed. ``make eco-trial-level LEVEL=esw-compact NUM_CORES=8 SIGNOFF_FLAGS=--record`` on route-35 (trial-8):

::

   [INFO FLW-0937] eco: 26 nets touched, 9 spares taken
   OPEN  frozen       8 of 9 items passed, 211 s
           fail layer/M1: 24 changes: _00073_ (VIA12 new at 143.883 81.117), ... [open: tool: frozen counts every V1 via ...]
   PASS  goals        11 of 11 items passed
           cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0); nets_rerouted 26 (at most 26)
           port_skew_ns 0.013886 (at most 0.02); hold_slack_ns 0.01798 (at least 0.01); power_mw 73.027 (at most 73.24)
   SIGNOFF OPEN esw-compact-trial (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   m1_held: PASS (merged M1 equal, 403673 polygons)
   own checks: 8 passed, 0 failed

The change stage takes the finished layout as its base, and its flow has no routed stage: no cell was added, resized or moved. The trial is open on its 'tool:' row alone, which was tried again with sign-off 1.6d and still counts the 24 V1 vias as M1 changes. The block's trial change is run again in the release run below against trial-5's record.

Hand-off
--------

The compact's views were built again from route-35 (``make views LEVEL=esw-compact``), each Liberty corner in a session of its own and from constraints without ``set_driving_cell``. ``make own-lef`` passes (bands empty on M7, M1 to M6 closed but at the 942 pins), and ``make own-lef-block`` compares the compact's LEF with the block's in the release run below. ``make model-compare LEVEL=esw-compact`` (models-8) read the inputs, ``scan_in`` among them, within 0.4 ps of the block and the outputs 7.6 to 21.6 ps worse, for the reason given for the block in the integration notes (section Clocks and port timing):

::

   clock          mean  earliest    latest  earliest    latest      (SS; block, then model)
   core_clk     265.32    152.71    313.87    149.69    287.75
   mac_clk      139.49     73.70    153.95     66.31    135.60
   clock          mean  earliest    latest  earliest    latest      (FF)
   core_clk     161.13    102.12    191.49    103.44    178.37
   mac_clk       79.34     43.26     89.29     41.83     81.58
   scan_in      core_clk  scan_in[7]          136.52     13.45      (FF, hold without a driver, least slack)

The integration notes' compact section gives these means, the hold required at every input without a driver, the chains and the drop of route-35.

Release run
-----------

Run route-36 ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit b6692e6, with no build folder, an empty HOME and no environment beyond the PATH, both levels side by side. It took 80 minutes 49 seconds and ended with exit status 0:

::

   SIGNOFF PASS esw-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 9 passed, 0 failed                                   (esw-compact)
   SIGNOFF OPEN esw-compact-trial (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
   m1_held: PASS (merged M1 equal, 403673 polygons)
   own checks: 8 passed, 0 failed                                   (esw-compact-trial)
   SIGNOFF PASS esw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   6_final.def: OK
   6_final.v: OK
   scan_chains_cts.txt: OK
   views/esw.lef: OK
   own checks: 10 passed, 0 failed                                  (esw)
   SIGNOFF OPEN esw-trial (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
   m1_held: PASS (merged M1 equal, 458492 polygons)
   own checks: 8 passed, 0 failed                                   (esw-trial)
   lef_levels: PASS (signal pins on the same edges, layers and shapes, in the same order, ...)
   real	80m48.948s

Both levels passed with the release bars (``release`` true in each report), each with its record of 17 figures equal to ``runs/signoff.csv``, and both trial changes are open on their frozen M1 'tool:' rows alone, each with the record of its trial (trial-5 for the block, trial-8 for the compact). The block is byte for byte route-27 (``make own-block-held``). The compact's routed DEF, netlist, chain order and LEF equal those of route-35 in the working checkout byte for byte; its GDS differs only in the time stamps of the library and of 195 cell headers (``BGNLIB`` and ``BGNSTR`` records).

CI
--

Run ci-5 ran ``.ci/run`` on a clean clone of commit 3f4a670 with the specification's files beside it, as CI runs it, an empty HOME and no environment beyond the PATH, alone on the machine after route-36 ended:

::

   selftest: PASS (73 cases)
   15 passed, 0 failed
   real	20m52.003s

It took 20 minutes 52 seconds, 52 seconds over the 20 minutes aimed at and well inside the 180 minutes allowed; ci-4 took 21 minutes 28 seconds with 72 selftest cases. The commits after 3f4a670 change only the README, the runs table and this record.

Not done
--------

- The 438 extra hold cells at the input ports against route-33 were not traced to a cause; every input meets hold without a driver by 13.5 ps or more at FF.
- The routed stage made no edit on route-35, so its edits ran only on route-33 (st-33) and on a placement that was not kept (st-35a). Its bad case is the selftest case ``routed_late``.
- No change to the tree was found that the estimate step judges better on hold cells and tree power: the tree without ``BUFx4`` was judged worse there (tree-3) and is kept for the port registers' goal, and sign-off shows 382 more hold cells (0.111 mW more) and 0.096 mW less in the tree's buffers than route-33.
- The pairs of registers without logic that part at level 2 of the tree (241) were not reduced: the tree without ``BUFx4`` builds the same extra level of larger cells.
