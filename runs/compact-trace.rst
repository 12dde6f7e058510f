Compact trace: port register arrivals and hold cells
====================================================

Route-33 is the compact derivative's release layout. Its port registers (the first flop after an input port and the last before an output port, chain heads and tails among them) must lie within 20 ps of their clock's mean register arrival at SS, TT and FF, and sign-off puts the worst 23.0 ps from the mean at SS (19.6 ps at TT, 18.0 ps at FF). This record traces where their arrival moved between the port register step and sign-off, and why the compact has more hold cells and tree buffers than the block.

Port register arrivals
----------------------

``make arrival-trace LEVEL=esw-compact`` reads route-33 as it stands at each stage, one corner a session, and times every port register's clock pin (``flow/arrival_trace.tcl``); ``scripts/arrival_table.py`` then sets the traced registers side by side with the port register step's own log lines. The arrival is the rising edge midway between early and late, as the tree stage reads it, and the mean is ``mean_clock_arrival`` of the sign-off command's SDC procedures (SDC_HELPER_DIR) at the same corner. Each stage is timed with the parasitics that judged it:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - point
     - database
     - parasitics
   * - step
     - none saved
     - the step's log line in ``4_1_cts.log``: its placement estimate, the worse of SS and FF, before and after its edit
   * - 4_cts
     - ``4_cts.odb``, after the tree stage's hold buffer removal, repair and last legalization
     - placement estimate, clock wires as M5, as the tree stage sets them
   * - 5_1_grt
     - ``5_1_grt.odb``, after global route and its repair
     - global-route estimate from ``route.guide``, written after that repair
   * - 5_route
     - ``5_route.odb``
     - the router's extraction with the platform's ``rcx_patterns.rules``
   * - 6_final
     - ``6_final.odb``
     - sign-off's own SPEF of the corner (``build/signoff/esw-compact/parasitics``)

SS and FF take the flow's slow and fast libraries, and TT the platform's ``TC_NLDM_LIB_FILES`` with the two memory libraries. Every session reads ``constraints/func.sdc``, because the stage SDCs name the slow library in their driving cells and stop a typical or fast session. The 15 sessions (the placed stage, for locations, and the four timed points, at three corners) took 75 s at 4 threads.

The trace finds 1,253 port registers (956 of ``core_clk``, 297 of ``mac_clk``) where sign-off counts 954 and 296; which three differ was not traced. Two readings tie it to its references: at 4_cts it gives 22.6 ps at SS on ``beat[26]`` against a mean of 291.8 ps, the tree stage's own closing line, and at 6_final ``beat[5]`` at −23.0 ps from a mean of 290.2 ps, where sign-off reads 0.023036 ns from 290.1 ps. The MAC clock's port registers stay within 4 ps at every point and are left out below. Offsets in ps, negative where the register is early:

SS

.. list-table::
   :header-rows: 1
   :widths: 44 16 10 10 10 10

   * - register
     - step's estimate (worse of SS and FF)
     - 4_cts
     - 5_1_grt
     - 5_route
     - 6_final
   * - ``u_delay_line.delay_stage[3].slice[8].beat[26]``
     - 18.8 to 10.2
     - +22.6
     - +17.2
     - +13.8
     - +13.5
   * - ``u_delay_line.delay_stage[3].slice[8].beat[5]``
     - 16.4 to 13.3
     - −13.5
     - −22.7
     - −23.6
     - −23.0
   * - ``u_delay_line.delay_stage[5].slice[5].beat[12]``
     - 22.6 to 17.5
     - −17.6
     - −14.9
     - −17.8
     - −17.5
   * - ``u_host_egress.output_valid``
     - 23.1 to 3.1
     - −2.1
     - +1.1
     - +1.9
     - +3.8
   * - ``u_host_egress.skid_valid``
     - 24.1 to 2.3
     - −2.1
     - +1.0
     - +1.9
     - +3.7
   * - ``u_delay_line.delay_stage[4].slice[8].beat[22]``
     - 18.0 to 6.6
     - +6.8
     - +0.7
     - +0.2
     - +0.8
   * - ``u_delay_line.delay_stage[5].slice[8].beat[3]``
     - 17.5 to 6.6
     - +6.6
     - +1.4
     - +1.8
     - +2.1
   * - ``u_delay_line.delay_stage[7].slice[7].beat[15]``
     - no line
     - +19.8
     - +31.5
     - +23.8
     - +22.8
   * - ``u_delay_line.delay_stage[7].slice[8].beat[1]``
     - no line
     - −9.6
     - −17.1
     - −18.2
     - −17.7
   * - ``u_delay_line.delay_stage[2].slice[8].beat[30]``
     - no line
     - −9.8
     - −16.7
     - −17.7
     - −17.5
   * - ``u_delay_line.delay_stage[7].slice[3].beat[0]``
     - no line
     - +12.3
     - +16.6
     - +12.1
     - +12.1
   * - ``u_host_egress.output_data[30]``
     - no line
     - +12.2
     - +7.2
     - +10.7
     - +10.8
   * - ``u_host_egress.output_data[35]``
     - no line
     - +12.1
     - +7.2
     - +10.7
     - +10.7

TT

.. list-table::
   :header-rows: 1
   :widths: 44 16 10 10 10 10

   * - register
     - step's estimate (worse of SS and FF)
     - 4_cts
     - 5_1_grt
     - 5_route
     - 6_final
   * - ``u_delay_line.delay_stage[3].slice[8].beat[26]``
     - 18.8 to 10.2
     - +16.0
     - +11.8
     - +9.8
     - +9.8
   * - ``u_delay_line.delay_stage[3].slice[8].beat[5]``
     - 16.4 to 13.3
     - −8.5
     - −16.2
     - −16.8
     - −16.1
   * - ``u_delay_line.delay_stage[5].slice[5].beat[12]``
     - 22.6 to 17.5
     - −10.1
     - −7.3
     - −10.3
     - −10.1
   * - ``u_host_egress.output_valid``
     - 23.1 to 3.1
     - −2.2
     - +1.5
     - +1.2
     - +2.7
   * - ``u_host_egress.skid_valid``
     - 24.1 to 2.3
     - −2.2
     - +1.5
     - +1.1
     - +2.7
   * - ``u_delay_line.delay_stage[4].slice[8].beat[22]``
     - 18.0 to 6.6
     - +6.2
     - +1.8
     - +1.3
     - +1.9
   * - ``u_delay_line.delay_stage[5].slice[8].beat[3]``
     - 17.5 to 6.6
     - +6.2
     - +2.2
     - +2.4
     - +2.8
   * - ``u_delay_line.delay_stage[7].slice[7].beat[15]``
     - no line
     - +17.7
     - +27.5
     - +20.4
     - +19.7
   * - ``u_delay_line.delay_stage[7].slice[8].beat[1]``
     - no line
     - −3.9
     - −10.1
     - −11.1
     - −10.7
   * - ``u_delay_line.delay_stage[2].slice[8].beat[30]``
     - no line
     - −4.7
     - −10.3
     - −11.7
     - −11.5
   * - ``u_delay_line.delay_stage[7].slice[3].beat[0]``
     - no line
     - +11.0
     - +15.0
     - +10.6
     - +10.7
   * - ``u_host_egress.output_data[30]``
     - no line
     - +9.7
     - +6.4
     - +9.0
     - +9.3
   * - ``u_host_egress.output_data[35]``
     - no line
     - +9.6
     - +6.3
     - +9.0
     - +9.3

FF

.. list-table::
   :header-rows: 1
   :widths: 44 16 10 10 10 10

   * - register
     - step's estimate (worse of SS and FF)
     - 4_cts
     - 5_1_grt
     - 5_route
     - 6_final
   * - ``u_delay_line.delay_stage[3].slice[8].beat[26]``
     - 18.8 to 10.2
     - +12.8
     - +9.1
     - +7.9
     - +8.0
   * - ``u_delay_line.delay_stage[3].slice[8].beat[5]``
     - 16.4 to 13.3
     - −5.4
     - −12.5
     - −12.8
     - −12.2
   * - ``u_delay_line.delay_stage[5].slice[5].beat[12]``
     - 22.6 to 17.5
     - −5.6
     - −2.6
     - −5.8
     - −5.6
   * - ``u_host_egress.output_valid``
     - 23.1 to 3.1
     - −3.1
     - +0.7
     - −0.4
     - +1.1
   * - ``u_host_egress.skid_valid``
     - 24.1 to 2.3
     - −3.2
     - +0.6
     - −0.4
     - +1.0
   * - ``u_delay_line.delay_stage[4].slice[8].beat[22]``
     - 18.0 to 6.6
     - +6.1
     - +2.5
     - +2.0
     - +2.6
   * - ``u_delay_line.delay_stage[5].slice[8].beat[3]``
     - 17.5 to 6.6
     - +6.2
     - +2.7
     - +2.9
     - +3.3
   * - ``u_delay_line.delay_stage[7].slice[7].beat[15]``
     - no line
     - +16.5
     - +25.3
     - +18.6
     - +18.1
   * - ``u_delay_line.delay_stage[7].slice[8].beat[1]``
     - no line
     - −0.2
     - −5.9
     - −6.9
     - −6.5
   * - ``u_delay_line.delay_stage[2].slice[8].beat[30]``
     - no line
     - −1.1
     - −6.0
     - −7.8
     - −7.6
   * - ``u_delay_line.delay_stage[7].slice[3].beat[0]``
     - no line
     - +10.6
     - +14.5
     - +10.0
     - +10.3
   * - ``u_host_egress.output_data[30]``
     - no line
     - +8.8
     - +6.6
     - +8.7
     - +9.2
   * - ``u_host_egress.output_data[35]``
     - no line
     - +8.8
     - +6.6
     - +8.6
     - +9.1

The names are those of ``u_delay_line.delay_stage[S].slice[G].beat[B]`` and of the host egress registers without their cell suffixes. The first seven rows are every register that the step moved or buffered, the rest the five worst at sign-off at each corner. The lines behind the worst figures:

::

   port register u_delay_line.delay_stage[3].slice[8].beat[26]$_DFF_P_: 18.8 ps off the mean, moved to clknet_leaf_1__12122_ (10.2 ps)
   port register u_delay_line.delay_stage[3].slice[8].beat[5]$_DFF_P_: 16.4 ps off the mean, moved to clknet_0__12122_ (13.3 ps)
   port registers of core_clk at slow: at most 22.6 ps from the mean arrival of 291.8 ps (u_delay_line.delay_stage[3].slice[8].beat[26]$_DFF_P_)
   sign-off port_skew/func/SS/core_clk: 0.023036 ns (at most 0.05), u_delay_line.delay_stage[3].slice[8].beat[5]$_DFF_P_/CLK at 0.2671, mean 0.2901
   sign-off port_skew/func/TT/core_clk: 0.019642 ns (at most 0.05), u_delay_line.delay_stage[7].slice[7].beat[15]$_DFF_P_/CLK at 0.236, mean 0.2164
   sign-off port_skew/func/FF/core_clk: 0.018027 ns (at most 0.05), u_delay_line.delay_stage[7].slice[7].beat[15]$_DFF_P_/CLK at 0.193, mean 0.175

No register, no leaf buffer and no clock connection changed after the tree stage: each traced register and the buffer that drives it stand at the same place, on the same net, in ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb`` and ``6_final.odb``. The repair after global route put hold cells inside some leaves' boxes (``beat[12]``'s leaf from 48 to 90, ``beat[26]``'s from 117 to 120), but on data paths, so they moved no clock. The arrival moved at two points, and neither is the legalizer or the router.

Between the step and the end of the tree stage only ``beat[26]`` moved: 10.2 ps when the step put it on ``clknet_leaf_1__12122_``, 22.6 ps at SS at 4_cts. The step then hung ``beat[5]`` on ``clknet_0__12122_``, the net that feeds that leaf buffer, 59 um from its driver, and never measured ``beat[26]`` again. A session on ``4_cts.odb`` with ``beat[5]``'s clock pin taken off that net reads ``beat[26]`` at 301.9 ps (+10.1 ps, the step's own figure) and the leaf buffer's input at 264.2 ps; with it on, 314.4 ps (+22.6 ps) and 272.1 ps. The step judges each register alone, in turn, so a later move that loads a net above an earlier one goes unseen. The other six registers that the step edited read at 4_cts within 1 ps of what the step had read.

Between the tree stage and global route the placement estimate gives way to routes. At SS the global-route estimate is within 5 ps of sign-off for all but 4 of the 1,253 port registers, the router's extraction within 2 ps for every one at every corner, and the placement estimate differs by more than 5 ps for 301. ``beat[5]``, the register that sets the SS figure, split at the leaf (SS, ps):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - term
     - 4_cts
     - 5_1_grt
     - 6_final
     - 4_cts to 6_final
   * - mean of ``core_clk``
     - 291.8
     - 308.8
     - 290.2
     - −1.6
   * - input of ``clkbuf_0__12122_``
     - 231.7
     - 242.7
     - 226.9
     - −4.7
   * - that buffer (``BUFx8``)
     - 36.7
     - 37.2
     - 34.8
     - −1.9
   * - 59 um of wire to ``beat[5]``
     - 10.0
     - 6.3
     - 5.4
     - −4.6
   * - offset
     - −13.5
     - −22.7
     - −23.0
     - −9.5

The placement estimate priced the register's long clock stub at almost twice its extracted delay, and read the gated branch of stage 3, slice 8 (the slice that spread over 108.8 um and kept the tree built below its gate) 3 ps slower against the mean than it came out. The same branch brought ``beat[26]`` back by 9.1 ps, to +13.5 ps. Across all 938 port registers behind a clock gate the offset fell by 3.7 ps on average at SS from 4_cts to sign-off (2.4 ps at TT, 1.6 ps at FF), while the 11 on the ungated tree moved by 0.2 ps on average: the gated branches come out faster, against the mean, than placement reads them. ``beat[15]`` of stage 7, slice 7, the worst at TT and FF, runs the other way (+19.8 ps at SS after the tree, +22.8 ps at sign-off, +3.0 ps). The step wrote no line for it, so it either read within 10 ps then or was late with no net within reach 2 ps better, and the log does not say which. The step also judges SS and FF alone, while sign-off judges TT too.

The port register step therefore misjudged on two counts: each move was judged alone, before the moves that followed it, and on placement parasitics that differ from the routed block by up to 10 ps on the gated branches. The routed stage planned for release 3.1 measures on the router's extraction, which the trace finds within 2 ps of sign-off, and it must measure every edited register again after the last edit, since an edit loads the nets above other port registers.

Runs and checks
^^^^^^^^^^^^^^^

``make arrival-trace-bad LEVEL=esw-compact`` sees the trace stop, each time with a non-zero exit, on a register the layout lacks and on a variant with no layout:

::

   arrival_bad_register refused: [ERROR FLW-0984] arrival trace: no register u_ingress.no_such_register in 6_final.odb
   arrival_bad_unbuilt refused: [ERROR FLW-0982] arrival trace: .../results/asap7/esw/compact_unbuilt/6_final.odb is missing

The tree stage's content stamp in this build does not match ``flow/port_registers.tcl`` at the commit the trace started from, so any target that depends on ``4_cts.odb`` (``make estimate``, ``make clock-tree-report STAGE=4_cts``) would lay the tree stage out again. Those were run by their scripts directly, through the flow's ``run`` target, and the trace target depends on no stage result. The step's own estimate at TT, and the registers' places between the step and the end of the tree stage, are not in any saved database, so they were not read.

Hold cells and the clock tree
-----------------------------

``make hold-classes`` and ``make clock-branches`` ran on both routed blocks, route-33 and route-27, and ``make clock-tree-report`` at both stages of each. The tree-stage reports were run by their scripts directly, for the stamp reason above. Hold cells by class on the routed blocks, with the mean terms of the sampled hold paths at FF (capture minus launch clock, and the data path's own delay outside the hold cells):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 16 17

   * - class
     - route-27
     - route-33
     - change
     - skew, route-27 and route-33 (ps)
     - own data delay, route-27 and route-33 (ps)
   * - scan link within one gated group
     - 346
     - 545
     - +199
     - 26.4, 25.1
     - 0.0, 0.0
   * - scan link across gated groups
     - 191
     - 235
     - +44
     - 29.2, 27.9
     - 0.0, 0.0
   * - register to register without logic
     - 331
     - 630
     - +299
     - 32.0, 28.5
     - 7.5, 5.6
   * - memory inputs
     - 207
     - 312
     - +105
     - −19.0, −12.7
     - 7.5, 5.4
   * - input ports
     - 585
     - 412
     - −173
     - 2.3, 2.0
     - 2.2, 1.3
   * - register to register through logic
     - 517
     - 411
     - −106
     - 32.4, 27.6
     - 14.1, 12.2
   * - all
     - 2,177
     - 2,545
     - +368
     -
     -

Between registers and on the scan links, the sampled paths need about as much hold delay each in both blocks (their skew is a little smaller in the compact, and so is the data path's own delay, by about 2 ps of shorter wire), so the growth lies in how many pairs need a cell at all. At the memory inputs the memory clock comes 6.3 ps later against the launching register at FF than in route-27, and each path needs that much more. ``make clock-branches`` shows where for the class without logic: 640 pairs take its 630 cells (282 pairs and 331 cells in route-27), and the derate paid below the parting point comes to 4,996 ps against 2,115 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - launch and capture unit
     - pairs and cells, route-27
     - pairs and cells, route-33
     - parting point in route-33
   * - delay line to delay line
     - 90, 91
     - 312, 322
     - group buffers, level 4 or 5, 4.8 ps of derate
   * - recirculation to recirculation
     - 2, 2
     - 119, 61
     - ``clkbuf_1_0__f_core_clk``, level 2, 11.8 ps
   * - parser to parser
     - 44, 47
     - 65, 70
     - ``clkbuf_leaf_15_core_clk``, level 4, 6.6 ps
   * - arbiter to delay line
     - 108, 127
     - 55, 74
     - level 2, 11.8 ps
   * - other pairs across units
     - 37, 63
     - 85, 99
     - level 2, 11.7 to 12.3 ps
   * - others
     - 1, 1
     - 4, 4
     - level 4 to 7

By level, 255 pairs part at level 2 of the compact's core tree (26 in route-27) and 4 at level 3 (161). Route-27's cross-unit pairs part at ``clkbuf_leaf_1_core_clk`` below one level-2 buffer, while route-33's top splits into three level-2 buffers, two level-3, one level-4 and 53 level-6 buffers of the ungated tree (route-27: one, two, none and none), so the same pairs part one level higher and each branch carries about 113 and 125 ps of latency. The 53 level-6 buffers are all ``BUFx4``, chained between leaf buffers (``clkbuf_leaf_15_core_clk`` to ``clkbuf_leaf_32_core_clk`` to ``clkbuf_6_34__f_core_clk`` to ``clkbuf_leaf_88_core_clk`` on a sampled path from the parser), and they account for most of the 67 extra tree buffers:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - core tree buffers (routed DEF)
     - route-27
     - route-33
     - change
   * - ungated tree above the leaves
     - 5
     - 61
     - +56
   * - ungated leaves
     - 102
     - 105
     - +3
   * - below the clock gates, leaves
     - 285
     - 304
     - +19
   * - below the clock gates, above the leaves
     - 262
     - 254
     - −8
   * - delay-line slice buffers
     - 54
     - 47
     - −7
   * - port register buffers
     - 0
     - 2
     - +2
   * - sizes: ``BUFx4``, ``BUFx8``, ``BUFx12``, ``BUFx16f``
     - 141, 166, 109, 276
     - 372, 186, 148, 51
     -

Within the delay line, the pairs part at the group buffers as in the block, but with longer branches below them (43.5 and 51.9 ps against 35.9 and 40.3 ps). Groups 5, 7 and 8 take 159 of the 312 pairs. They hold the seven slices that spread over 100 um at the compact's density (stages 5 to 7 of slices 5 and 7, stage 3 of slice 8) and so keep the tree built below their gate, two buffer levels where the next stage's slice has one. Groups 3 and 6, whose slices all took a single buffer, take 46 and 40 pairs, so the kept trees explain only part of the growth. The recirculation pairs (``end_beats`` and ``frame_length`` into ``descriptor[30]``) part at level 2 because the unit's registers fall on both sides of the memory pairs, which the compact centres on the north edge.

The core tree's skew is not larger than the block's: 56.2 ps at SS and 34.1 ps at FF on route-33 against 59.6 and 35.0 ps on route-27, with 27,317 um of wire against 30,194 um. The compact's mean arrival is 292.5 ps at SS (301.4 ps) because its tree keeps the sizes it was built with. The port register step's own edits add 2 buffers and move 5 registers. Why the tree builder put a sixth level of small buffers into the compact's ungated tree, and the share of the spare flops, which hang on ordinary leaves, were not traced.

A tree change tried
^^^^^^^^^^^^^^^^^^^

The one change in the tree that the trace points to is the seven kept trees of the delay line. Run tree-1 let every slice of the compact take a single buffer (the tree script's slice span raised from 100 to 120 um for levels other than ``esw``), rebuilt the tree stage alone from route-33's placed database in a variant of its own, and was judged with the estimate step on its ``4_cts.odb`` against the same estimate on route-33's (est-33). The estimate and the tree report were run by their scripts directly.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure, after the tree with placement parasitics
     - est-33 (route-33)
     - tree-1
     - change
   * - hold cells, all classes
     - 1,930
     - 2,013
     - +83
   * - hold cells, register to register without logic
     - 406
     - 424
     - +18
   * - hold cells, memory inputs
     - 312
     - 344
     - +32
   * - hold cells, scan links within and across gated groups
     - 481, 187
     - 492, 192
     - +11, +5
   * - worst hold, FF and SS (ps)
     - +19.6, +45.7
     - +16.4, +34.1
     - −3.2, −11.6
   * - worst setup at SS (ps)
     - +86.6
     - +102.3
     - +15.7
   * - clock trees' power, power at SS under the workload (mW)
     - 3.472, 67.533
     - 3.422, 67.491
     - −0.050, −0.042
   * - core tree buffers, skew at SS and FF (ps)
     - 759, 51.8 and 31.8
     - 745, 45.9 and 38.8
     - −14, −5.9 and +7.0
   * - port registers from the mean at the tree stage's end, SS and FF (ps)
     - 22.6, 16.5
     - 14.7, 11.3
     - −7.9, −5.2

The single buffers moved the core mean 2.5 ps later at SS, and the port register step then moved 36 registers and buffered 7 (5 and 2 in route-33), most of them ingress skid registers that had become more than 10 ps early. The estimate judges the change worse: more hold cells in every class it touches and 3.2 ps less hold at FF, against 0.05 mW and 6 ps of skew at SS. It is not kept, and ``flow/cts.tcl`` is unchanged on this branch. Its port register figures rest on the same placement estimate that the trace above finds up to 10 ps from sign-off, and it was neither routed nor signed off.

Tree changes tried
------------------

Two runs from the current head judge the tree once more. Tree-2 is the compact built to the tree stage (``make LEVEL=esw-compact cts``) and its estimate, and tree-3 reruns the tree stage alone on tree-2's placed database in a variant of its own, with ``BUFx4`` taken out of the compact's buffer list (``-buf_list`` of ``BUFx8``, ``BUFx12`` and ``BUFx16f``, under the level guard). Both were judged with ``make estimate``, and the port register lines are the tree stage's last ones.

The head's placement is not route-33's, and its tree differs. The ungated part of the core tree (every buffer reached from ``core_clk`` without passing a clock gate) was counted by level with a scratch script on each ``4_1_cts.odb`` and on trees built alone on the placed database. Right after the tree builder it has 82 buffers, of which only 2 are ``BUFx4``. The clock gates hang on leaf buffers at levels 3 to 5 that also drive further leaf buffers, and the ungated registers sit one or two levels below them (28 of their leaves at level 6 in tree-2). The builder balances each gate's own branch, the gate and one or two buffer levels under it, by hanging the ungated registers deeper on chained leaves, so an ungated register parts from a gated one, or from an ungated register on another chain, where the chain leaves the trunk at level 2 or 3. That is the extra level and the high parting that the trace found. ``BUFx4`` is the builder's delay cell for that balance. Route-33's 53 level-6 buffers were all ``BUFx4``, and on this placement a skew limit (20 and 60 ps), a build that ignores the data paths, leaves of 32 sinks within 50 um and leaves within 100 um each put 43 to 116 ``BUFx4`` into the ungated tree (113 to 177 ungated buffers against 82). Without ``BUFx4`` the builder alone gave 71.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure, after the tree with placement parasitics
     - tree-2 (baseline)
     - tree-3 (no ``BUFx4``)
     - change
   * - hold cells, all classes
     - 1,950
     - 2,055
     - +105
   * - hold cells, register to register without logic
     - 418
     - 398
     - −20
   * - hold cells, scan links within and across gated groups
     - 509, 225
     - 485, 208
     - −24, −17
   * - hold cells, memory inputs and input ports
     - 111, 481
     - 204, 594
     - +93, +113
   * - hold cells, register to register through logic
     - 206
     - 166
     - −40
   * - worst hold, functional mode, FF and SS (ps)
     - −1.7, +28.6
     - −4.8, +23.9
     - −3.1, −4.7
   * - worst hold, shift mode, FF and SS (ps)
     - −1.7, +39.2
     - −4.8, +23.9
     - −3.1, −15.3
   * - worst setup, functional mode, SS (ps)
     - +123.9
     - +81.0
     - −42.9
   * - clock trees' power, power at SS under the workload (mW)
     - 3.356, 67.372
     - 3.388, 67.468
     - +0.032, +0.096
   * - clock buffers, all clocks
     - 740
     - 705
     - −35
   * - core skew, the builder's own and after the delay-line edits (ps)
     - 28.1, 73.2
     - 37.6, 69.3
     - +9.5, −3.9
   * - port registers of ``core_clk`` from the mean, SS and FF (ps)
     - 36.7, 36.2
     - 10.7, 9.5
     - −26.0, −26.7

Without ``BUFx4`` the builder balanced the gated branches with ``BUFx8`` instead. The ungated registers stayed at level 6 (30 leaves, and one at level 7), and 31 ungated buffers stand above or beside the leaves against 23, so the cause stayed in place. Fewer hold cells were needed between registers and on the scan links, but 206 more at the memory inputs and input ports, and hold fell by 3.1 ps at FF. The core mean came 7.0 ps later at SS and 5.8 ps later at FF (285.2 and 171.3 ps), and the port register step moved 8 registers where tree-2's moved 25. Tree-2's worst port register, ``u_host_egress.output_data[31]``, sits behind the host egress output gate, whose 298 port registers the step found 16.0 ps off the mean with no better net in reach. The estimate judges tree-3 worse on hold cells, tree power and hold, so it is not kept and ``flow/cts.tcl`` is unchanged.

Tree-2 already misses the hold floor at FF (−1.7 ps on placement parasitics in both modes, where +10 ps plus the known gap of about 4 ps is needed), so the head's tree stage must be looked at before any tree change is judged against it. Its port register figure of 36.7 ps also misses the 20 ps goal, where tree-3 met it on the placement estimate. Neither run was routed or signed off, and ``make clock-tree-report``, ``make clock-branches`` and ``make hold-classes``, which need the routed block for their full figures, were not run. Skew is the tree stage's own estimate, not the clock tree report's. A second change was not run: the probes showed every leaf size, span and skew setting tried adding delay cells to the ungated tree, and none of them was built to the end of the tree stage or estimated. The block was not built, and no setting of its tree changed.
