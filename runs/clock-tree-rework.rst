Clock tree and hold rework
==========================

This record holds the runs that led from release 1.4 (route-24, rebuilt by route-26) to the release 2.0 layout, route-27, and the figures of route-27 beside release 1.4's, each goal's class by class. The release run itself and its verdicts are in run record Release 2.0. Release 1.4's figures are those of runs/clock-tree-start.rst and est-1 (runs/estimate-start.rst) unless a row says otherwise.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - run
     - change
     - result
   * - f21
     - delay line stored in nine slices of 32 bits a stage, each behind its own gate (5ccd8bf); the six gates of a slice hang from a buffer of their own, each gate drives its flops through one buffer (9596f3b); leaves of up to 64 sinks within 60 um
     - estimate on the built tree: 54 slices 40 um across on average, clock trees 3.32 mW (release 1.4 read the same way: 3.93 mW), delay-line pairs with hold cells 83 (675). Sign-off: clock trees 3.200 mW, power 73.148 mW, hold +14.3 ps at FF, 1,902 hold cells; core clock mean arrival 7.5 ps later at SS than release 1.4's, by sign-off's figure
   * - f32
     - f21 with leaves within 70 um, and the root and trunk buffers sized by the core and MAC means (8fcb441)
     - sign-off: clock trees 3.188 mW, power 73.03 mW, hold +14.6 ps at FF and +34.8 ps at SS, setup +136.7 ps, 1,943 hold cells; all checks passed but the record. Rebuilt from 8fcb441 in this run with the same sign-off figures, its own check of the spares' reach failed: ``rebuffer5723`` lay 30.51 um from the nearest ``xor2`` spare, beside a flow-table memory
   * - route-27
     - f32 with the spare plan covering every bin outside 1.5 um of a macro (ead6471): 43 clusters, 602 cells
     - SIGNOFF PASS (``make signoff --record``, 32 min 20 s with the views and own checks), own checks 9 of 9; the release layout. Placement moved, and the tree builder put the core root buffer 26 um from its pin, so the core clock came out 14.9 and 12.8 ps later than release 1.4's at this step, which the root and trunk sizes cannot take back
   * - root-1
     - route-27 with each root buffer moved to its clock pin before the repairs (not committed)
     - core 277.4 and 170.5 ps, MAC 158.4 and 92.8 ps (``make model-compare``): the core 1.3 ps earlier than route-27, the MAC 3.9 ps later, because the integration notes count from the clock pin without the port wire, and the MAC root moved away from its trunk. Not signed off
   * - trunk-1
     - route-27 with the core root driving the level-3 buffers itself, its one trunk buffer taken out after the tree is built (not committed)
     - estimate at the end of the tree step: the core mean from the pin moved from +14.9 and +12.8 ps to −11.2 and +0.6 ps, and the sizes chose a ``BUFx12`` below the root for −3.7 and +2.6 ps; but the ingress port registers near the root arrived 60.8 ps before the mean at SS (``u_ingress.port_valid``), beyond sign-off's port skew limit of 50 ps, so it was not routed further
   * - route-27 (again)
     - the root and trunk sizes judged on the mean counted from the clock pin, as the notes count it (d048b73)
     - the same sizes; the routed DEF byte for byte route-27's

f21 and f32 ran in an earlier session whose build folders are gone, so only the figures above, which their commits give, remain of them. route-27, root-1 and the rebuild of f32 ran with ``make gds NUM_CORES=8`` (root-1 at 6 threads and trunk-1 at 3 threads from route-27's placement). Trunk-1's routed block was overwritten by a rebuild with the committed tree script before it was read, so only its tree step's log figures above remain.

Estimate, routed block and sign-off (finding 41)
-------------------------------------------------

``make estimate`` on route-27's ``4_cts.odb``, ``make hold-classes`` and a timing session with the flow's SPEF on its ``6_final.odb`` (not committed), and route-27's sign-off. The gap is the estimate less the signed-off figure.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - estimate (4_cts)
     - routed (6_final)
     - signed off
     - gap
   * - hold cells, register to register without logic
     - 175
     - 331
     - 331
     - −156 (−47%)
   * - hold cells, scan links within one gated group
     - 283
     - 346
     - 346
     - −63 (−18%)
   * - hold cells, scan links across gated groups
     - 161
     - 191
     - 191
     - −30 (−16%)
   * - hold cells, input ports
     - 546
     - 585
     - 585
     - −39 (−7%)
   * - hold cells, memory inputs
     - 207
     - 207
     - 207
     - 0
   * - hold cells, register to register through logic
     - 207
     - 517
     - 517
     - −310 (−60%)
   * - hold cells, all classes
     - 1,579
     - 2,177
     - 2,177
     - −598 (−27%)
   * - hold slack at FF, ``func``
     - +20.0 ps
     - +14.7 ps
     - +14.3 ps
     - +5.7 ps
   * - hold slack at SS, ``func``
     - +33.7 ps
     - +21.1 ps
     - +27.5 ps
     - +6.2 ps
   * - setup slack at SS, ``func``
     - +81.3 ps
     - +137.5 ps
     - +137.7 ps
     - −56.4 ps
   * - clock tree power at SS, buffers and gates
     - 3.356 mW (replay alone 2.269)
     -
     - 3.241 mW
     - +0.115 mW (+3.5%)

The gaps are those of est-1 within a few points: the estimate counts about a quarter fewer hold cells than the routed block and reads hold 6 ps better, and its clock tree power is 3.5% high (3.7% in est-1). Two classes moved more. Register to register through logic took 310 cells after the tree's database, 60% of its routed count: the global route's repair adds them on paths whose logic the placement estimate reads slower. Register to register without logic took 156 cells there, on the arbiter and parser pairs that still part high in the tree (below). A goal in hold cells is therefore judged on the estimate times 1.4, not 1.3 as est-1 suggested, and the classes with logic between the registers are the least certain.

Hold cells by class (finding 38)
--------------------------------

``make hold-classes`` on each routed block:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - release 1.4
     - f32
     - route-27
     - goal
   * - register to register without logic
     - 975
     - 426
     - 331
     - at most 250 (missed)
   * - scan links within one gated group
     - 717
     - 351
     - 346
     - 
   * - scan links across gated groups
     - 351
     - 188
     - 191
     - 
   * - the two scan link classes
     - 1,068
     - 539
     - 537
     - at most 550 (met)
   * - input ports
     - 591
     - 353
     - 585
     - as they come
   * - memory inputs
     - 193
     - 144
     - 207
     - as they come
   * - register to register through logic
     - 169
     - 481
     - 517
     - as they come
   * - all classes
     - 2,996 (202.0 um2)
     - 1,943
     - 2,177 (155.3 um2)
     - at most 1,800 (missed)

The class without logic and the scan links took 1,175 cells off release 1.4, and the classes left as they come took 356 back: the paths through logic went from 169 to 517, and the input ports, which f32 had at 353, are back at 585. Route-27's core registers arrive 15 ps later at FF than f32's by sign-off's own figure, and an input path, whose minimum delay of 0 counts from the mean, needs more delay for each picosecond that its capture register arrives later; that link was not traced path by path.

Clock branches of the class without logic (finding 39)
-------------------------------------------------------

``make clock-branches`` on route-27: 331 hold cells on 282 pairs, against 975 on 850 in release 1.4. The derate paid below the parting point is 7.50 ps a pair on average (8.93 in release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - launch and capture unit
     - pairs
     - hold cells
     - parting point
     - derate paid (ps)
   * - delay line to delay line
     - 90
     - 91
     - the group buffers, level 4 or 5
     - 3.81
   * - arbiter to delay line
     - 108
     - 127
     - ``clkbuf_leaf_1_core_clk``, level 3
     - 9.36
   * - parser to parser
     - 44
     - 47
     - level 3
     - 9.22
   * - arbiter to parser
     - 25
     - 49
     - level 3
     - 8.84
   * - others
     - 15
     - 17
     - level 2 to 5
     - 0 to 12.5

The delay-line stages now part at their group buffer, with 35 to 40 ps of branch each and 3.8 ps of derate, where 675 pairs parted at levels 2 and 3 with 8.9 ps; 90 pairs still take one cell each. What the goal misses is the arbiter's output register into delay stage 2 and the parser's own stages, which part at level 3 with 80 to 100 ps of branch. The arbiter's stage gate takes ``advance`` and the delay line's gates take ``step``, its advance less a squash, and the parser's decode and key registers sit behind gates of ``header_load`` and ``key_load``, so the plan's remedy (a group shared by a stage and the next under gates of the same enable) does not reach them. An arbiter split by the delay line's groups was tried in the earlier session: its pairs into the delay line fell, but the ingress paths into the arbiter's multiplexer took 545 more cells, so it was reverted.

Clock trees (item 4)
--------------------

``make clock-tree-report`` on release 1.4 (est-1) and route-27. Insertion delay is the rising arrival at the register clock pins, midway between early and late, with the constraints' derates.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 17 17

   * - figure
     - core, release 1.4
     - core, route-27
     - MAC, release 1.4
     - MAC, route-27
   * - register sinks, levels
     - 10,024, 6 to 8
     - 10,027, 6 to 7
     - 621, 5 to 6
     - 621, 4 to 5
   * - insertion delay at SS, routed (ps)
     - 272.4 to 305.6
     - 258.6 to 318.2
     - 176.5 to 181.1
     - 177.2 to 182.4
   * - insertion delay at FF, routed (ps)
     - 159.0 to 181.0
     - 161.5 to 196.4
     - 99.6 to 106.8
     - 98.1 to 106.1
   * - skew at SS and FF, routed (ps)
     - 33.3, 22.0
     - 59.6, 35.0
     - 4.6, 7.2
     - 5.2, 8.0
   * - buffers (BUFx4, x8, x12, x16f)
     - 104, 189, 239, 311 (843)
     - 141, 166, 109, 276 (692)
     - 0, 39, 5, 12 (56)
     - 3, 2, 18, 8 (31)
   * - clock gates
     - 254
     - 302
     - 2
     - 2
   * - wire, routed (um)
     - 32,590
     - 30,194
     - 1,598
     - 1,630
   * - memory taps
     - 8 BUFx12
     - 8 BUFx12
     - 4 BUFx4
     - 4 BUFx4

The trees hold 735 buffers in all (911), and the core tree's skew is larger: the delay line's gates and slice buffers add a level below their group buffer, and chain 11's head, ``spare_04_flop_0``, which the head rule takes for its early clock, arrives 38 ps before the mean at SS (sign-off's port skew item, limit 50 ps). The leaves take up to 64 sinks within 70 um (specification, section Clock trees and hold): a slice's 32 flops spread 40 um on average, so a leaf holds a slice with room. At 60 um (f21) the core tree came out one level deeper and later; 40, 48 and 50 um and the defaults were tried in the earlier session and read more power or more hold cells on the estimate.

Mean clock arrival (finding 40)
-------------------------------

``make model-compare``, block mean from the edge at the clock pin, as the integration notes give it; release 1.4 rebuilt from 73f3ce2 in this run gave the notes' figures again.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - clock, corner
     - release 1.4
     - route-27
     - difference
     - root-1
   * - ``core_clk``, SS
     - 266.1 ps
     - 278.7 ps
     - +12.6 ps (missed)
     - 277.4 ps
   * - ``core_clk``, FF
     - 160.8 ps
     - 171.3 ps
     - +10.5 ps (missed)
     - 170.5 ps
   * - ``mac_clk``, SS
     - 154.8 ps
     - 154.5 ps
     - −0.3 ps
     - 158.4 ps
   * - ``mac_clk``, FF
     - 89.6 ps
     - 88.9 ps
     - −0.7 ps
     - 92.8 ps

The MAC clock meets the goal; the core clock misses it by 7.6 and 5.5 ps. Four attempts:

1. Sink clustering by itself (f21 to f32): the mean moves 10 to 20 ps with the diameter, and the direction does not follow from it.
2. Root and trunk sizing (8fcb441): it only slows a tree, and a cell moves SS about twice as far as FF. It brought f32 to +6.3 and −3.9 ps by sign-off's own arrival figure, and keeps route-27's core at BUFx16f, its fastest.
3. Root buffer at the pin (root-1): the tree builder placed route-27's core root 26 um from its pin, where release 1.4's stood 5 um from it. Per tree level, route-27's core tree was 7.8 ps later at the root's output and 20 ps later at level 3 than release 1.4's (estimate on ``4_cts``). At the pin the root saved 1.3 ps of the notes' figure, which leaves out the port wire, and cost the MAC clock 3.9 ps, so it was not kept.
4. Trunk taken out (trunk-1): route-27's core lateness is in wire as much as in cells (12.8 ps at FF against 14.9 ps at SS), so a level less was tried at the top, where the root drives one trunk buffer. The estimate came within 4 ps of the aims, but the registers near the root then arrived 61 ps before the mean at SS, beyond the port skew limit.

What limits it is the top of the core tree: the root drives one trunk buffer 122 um away (110 um from the pin), which drives four level-3 buffers and a memory tap whose places the tree builder takes from the placement; the farthest of route-27's lies 82 um to the south-west of the trunk. The next attempt would place the level-2 and level-3 buffers by the registers that they drive, with the root sizes then bringing the mean back.

Scan links (item 5)
-------------------

``make scan-links`` on route-27: 10,660 links, 586 hold cells on them, 537 in the two scan link classes of the whole block.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - cause
     - links
     - with hold cells
     - hold cells
     - derate below the parting point (ps)
   * - same leaf
     - 10,062
     - 368
     - 368
     - 0.2
   * - different leaves under one gate
     - 153
     - 8
     - 8
     - 5.1
   * - different gates
     - 413
     - 178
     - 192
     - 6.6
   * - to or from a port, lockup or memory
     - 32
     - 10 (22 with repeaters only)
     - 18
     - 

The order already takes each gate's leaves together, fast flops towards earlier clocks and chain heads by arrival (run record Scan links by cause), and the gate changes are the fewest the stripes allow (413). Of the links with cells, 276 part at the leaf itself. On them the launch flop's clock to output is 36.6 ps against 43.8 ps on the links without cells, on 4.0 um of wire against 6.8 um: with the 10 ps uncertainty, a hold time of about 8 ps and the 20 ps margin, a lightly loaded ``SDFHx1`` on a short link is 1 to 2 ps too fast. That is flop speed, and the chain order cannot slow it, so the order was not changed again. The shift simulation of all sixteen chains passed on route-27 (own check ``scan-shift``).

Worst hold at FF (item 6)
-------------------------

Route-27's worst hold path at FF, both modes, is +14.3 ps: the scan link from ``u_editor.stage6_head[15]`` (behind the editor's head gate) to the scan input of ``u_delay_line.delay_stage[6].slice[0].beat[13]``, with no hold cell. The two clocks part at ``clkbuf_leaf_1_core_clk``, at level 3, and reconvergence gives back 12.2 ps. Release 1.4's worst path, ``scan_in[9]`` into chain 9's head, whose one hold cell was judged on an estimated port wire, no longer sets it: the chain heads are chosen by arrival, and the worst input without a driver is now ``scan_in[3]`` at +2.6 ps at FF and −2.5 ps at SS (integration notes, section Hold at the inputs). Hold at SS is +27.5 ps.

Goals
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.4
     - route-27
     - goal
   * - hold cells, register to register without logic
     - 975
     - 331
     - at most 250: missed
   * - hold cells, scan links within and across gated groups
     - 1,068
     - 537
     - at most 550: met
   * - hold cells, all classes
     - 2,996
     - 2,177
     - at most 1,800: missed
   * - clock trees' power at SS, workload
     - 3.79 mW
     - 3.241 mW
     - at most 3.40 mW: met
   * - sign-off power at SS, workload
     - 73.56 mW
     - 73.243 mW
     - less than 73.56 mW: met
   * - sign-off hold, both modes
     - +11.8 ps FF, +24.3 ps SS
     - +14.3 ps FF, +27.5 ps SS
     - at least +10 ps: met
   * - mean clock arrival, core, SS and FF
     - 266.1, 160.8 ps
     - 278.7, 171.3 ps
     - within 5 ps: missed
   * - mean clock arrival, MAC, SS and FF
     - 154.8, 89.6 ps
     - 154.5, 88.9 ps
     - within 5 ps: met

Sign-off judges the power and hold goals itself (``signoff/esw.toml``). The three missed goals stay open with the figures above; for the hold cells the attempts are the delay line's slices and group buffers, the arbiter split and the slice buffers' sizes and clustering (earlier session), and for the arrival the four above.

Not run
-------

- The per-level comparison of the core tree was read with placement parasitics on ``4_cts``, not on the routed block.
- The arbiter split and the clustering trials of the earlier session have no build folder left, and their figures are those of the commits and this record only.
- No flat timing with the chip was run; the arrival's effect on the chip's hold at host egress is that of the notes' budgets.
