Estimate after the clock trees: release 1.4
============================================

Run est-1 rebuilt release 1.4 with ``make gds NUM_CORES=4`` from an empty build folder in 80 s. Its ``4_cts.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.spef`` are byte for byte those of route-24 and route-26. On that build, ``make estimate`` read ``4_cts.odb`` with placement parasitics, ``make hold-classes`` read the routed block, and ``make clock-tree-report`` read both stages. The estimate is judged here against the routed block and sign-off's figures of route-26, so that a later layout can be judged on its estimate less the gaps below.

Activity
--------

The workload is the bench's ``test=workload`` run on the RTL under the simulator, with the core period of sign-off's bench runs. Its dump (155 MB) is cut down to the block's ports (6.5 MB), and on the way every clock gate's clock and gated clock edges are counted. The router replays the ports on the netlist of ``4_cts.odb``. That replay does not reproduce the workload:

- The memories' views have no function, so the router drives their 1,280 outputs at random (0.1 transitions a cycle). The lookups, the recirculation and the handshakes that depend on them then stray from the RTL run, while the inputs still follow the bench's own schedule.
- The six delay-line stage gates pass 99.6% of the core clock edges in the RTL run and about 43% in the replay. Over all 256 gates the mean rate is 0.068 in the RTL run and 0.032 in the replay, and the router reports 3,542 of 10,941 registers as hardly clocked.

So every pin of each gated clock, from the gate's output through its buffers to the register clock pins, is given the rate that its gate showed in the RTL run (``set_power_activity``). Data pins keep the replay's activity. The clock tree's power under the replay alone is reported too (``clock_power_replay_mw``).

Figures
-------

Routed figures come from ``make hold-classes`` on est-1's ``6_final.odb`` and, for slack, from a timing session on the same database with the flow's SPEF at each corner (not committed). Signed-off figures are route-26's ``report.json`` and, for the hold classes, runs/clock-tree-start.rst. The gap is the estimate less the signed-off figure.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - figure
     - estimate (4_cts)
     - routed (6_final)
     - signed off
     - gap
   * - hold cells, register to register without logic
     - 706
     - 975
     - 975
     - −269 (−28%)
   * - hold cells, scan links within one gated group
     - 566
     - 717
     - 717
     - −151 (−21%)
   * - hold cells, scan links across gated groups
     - 270
     - 351
     - 351
     - −81 (−23%)
   * - hold cells, input ports
     - 474
     - 591
     - 591
     - −117 (−20%)
   * - hold cells, memory inputs
     - 177
     - 193
     - 193
     - −16 (−8%)
   * - hold cells, register to register through logic
     - 108
     - 169
     - 169
     - −61 (−36%)
   * - hold cells, all classes
     - 2,301 (149.5 um2)
     - 2,996 (202.0 um2)
     - 2,996
     - −695 (−23%)
   * - hold slack, func, FF
     - +20.0 ps
     - +11.5 ps
     - +11.8 ps
     - +8.2 ps
   * - hold slack, func, SS
     - +32.3 ps
     - +24.2 ps
     - +24.3 ps
     - +8.0 ps
   * - hold slack, shift, FF
     - +20.0 ps
     - +9.9 ps
     - +11.8 ps
     - +8.2 ps
   * - hold slack, shift, SS
     - +29.3 ps
     - +20.1 ps
     - +24.3 ps
     - +5.0 ps
   * - setup slack, func, SS
     - +105.5 ps
     - +140.5 ps
     - +148.3 ps
     - −42.8 ps
   * - clock tree power at SS, buffers and gates
     - 3.931 mW (replay alone 2.475)
     -
     - 3.789 mW
     - +0.142 mW (+3.7%)
   * - of which 911 clock buffers
     - 3.790 mW
     -
     - 3.647 mW
     - +0.143 mW
   * - of which 256 clock gates
     - 0.141 mW
     -
     - 0.141 mW
     - 0.000 mW
   * - registers
     - 5.106 mW
     -
     - 7.233 mW
     - −2.127 mW (−29%)
   * - other logic
     - 1.956 mW
     -
     - 4.982 mW
     - −3.026 mW (−61%)
   * - total with the memory estimates
     - 68.117 mW
     -
     - 73.53 mW
     - −5.42 mW (−7.4%)

Lines of the estimate's report (``estimate.txt`` in the flow's reports)::

   hold_cells_register 706
   hold_cells_all 2301
   hold_slack_func_FF_ns 0.0200
   hold_slack_func_SS_ns 0.0323
   setup_slack_func_SS_ns 0.1055
   gate_rate_workload_mean 0.0682
   gate_rate_replay_mean 0.0319
   clock_power_replay_mw 2.475
   clock_power_mw 3.931
   power_mw 68.117

Hold cells. The estimate counts 695 hold cells fewer than the routed block, a fifth to a third in every class but the memory inputs (8%). They are added by the repair on global routes, after ``4_cts.odb``. A goal in hold cells is therefore judged on the estimate times about 1.3, class by class. Hold at FF reads +20.0 ps in both modes, which is exactly the repair margin, and sign-off ends 8.2 ps lower. That is twice the 4 ps that the plan took for extraction, so the gap to use is 8 ps at FF and at SS, and a layout whose estimate shows the margin says little more than that the repair ran.

Power. The clock buffers and gates come within 3.7% of sign-off once the gated clocks take the RTL run's rates, and the five root and upper-level buffers that were compared one by one came within 3%. Under the replay alone the tree reads 2.475 mW, 35% low. Registers and other logic stay far below sign-off, since their data activity is the replay's. Only the clock tree figure is fit for the power goal. The other groups and the total are not.

Clock trees
-----------

``make clock-tree-report`` on both stages of est-1. Insertion delay is the rising arrival at the register clock pins, midway between early and late, with the constraints' derates. Wire length on ``4_cts`` is that of a trial global route that is not saved (98 tracks of overflow on 97 gcell edges, as the flow's own global route), and on ``6_final`` that of the detailed routes.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - core, 4_cts
     - core, 6_final
     - MAC, 4_cts
     - MAC, 6_final
   * - register sinks, levels
     - 10,024, 6 to 8
     - 10,024, 6 to 8
     - 621, 5 to 6
     - 621, 5 to 6
   * - insertion delay at SS (ps)
     - 279.7 to 311.0
     - 272.4 to 305.6
     - 181.3 to 187.6
     - 176.5 to 181.1
   * - insertion delay at FF (ps)
     - 163.4 to 184.9
     - 159.0 to 181.0
     - 102.6 to 109.9
     - 99.6 to 106.8
   * - skew at SS and FF (ps)
     - 31.3, 21.5
     - 33.3, 22.0
     - 6.3, 7.3
     - 4.6, 7.2
   * - buffers (BUFx4, x8, x12, x16f), gates
     - 104, 189, 239, 311, 254
     - the same
     - 0, 39, 5, 12, 2
     - the same
   * - wire (um)
     - 41,950
     - 32,590
     - 2,159
     - 1,598
   * - memory taps: BUFx12, sinks, delay at SS (ps)
     - 8, 8, 191.5 to 249.5
     - 8, 8, 176.1 to 245.5
     - 4, 4, 109.5 to 115.2
     - 4, 4, 102.7 to 105.1

The placement estimate puts the register clocks 5 ps later at SS and 3 to 4 ps later at FF than the routed block. The trial global route reads 29% more clock wire than the detailed routes. Part of that is the gcell that the router adds to each global wire, and the rest was not split out.

Not checked
-----------

- The replay's data activity is not the workload's, so registers, logic and the total are not estimated. Glitches are not counted, since the replay runs without delays, and the memories' Liberty power rests on random outputs.
- The shift mode's figures leave out the registers behind clock gates, which the timer treats as unclocked in that mode (sign-off times them). Routed shift hold at FF (+9.9 ps) is below sign-off's, which drives the scan inputs with the specification's driver.
- The clock tree report's mean register arrival at SS on ``6_final`` (285.2 ps for the core) is not the 266.1 ps of the integration notes. The two means are not taken the same way, and the difference was not traced.
- Nothing was changed in the design or the flow, and sign-off was not run.
