Hold closure by class
=====================

Route-11 placed 39,916 cells, about 13,000 of them hold cells, for a hold slack of +2.9 ps at FF. Repair had reached its buffer limit at a hold margin of 20 ps (route-6), so the margin stood at 10 ps. This record counts the hold cells by the class of path they sit on, reads the terms that force them, and gives the fixes and the runs that tested them.

Counting
--------

``make hold-classes`` reads the routed database and follows each hold cell (an instance named ``hold*``) back through buffers to its driver and forward to its loads. A cell on a path from a port is an input port cell. One whose loads include a memory pin is a memory input cell. One that drives only scan inputs is a scan link, within one clock-gating group if the launching and capturing flops sit behind the same clock gate (or both behind none), and across groups otherwise. One between two registers with only buffers between is register to register without logic, and the rest are register to register through logic. For 40 sampled paths of each class the script reads the terms of the hold check at FF from the path report.

The route-12 layout, rebuilt from commit 41fba80 as run base, gave:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - class
     - cells
     - area (um2)
     - capture minus launch clock (ps)
     - reconvergence credit (ps)
     - clock to output (ps)
   * - scan link within one gated group
     - 193
     - 14.3
     - 23.9
     - 17.9
     - 29.2
   * - scan link across gated groups
     - 8,164
     - 671.1
     - 27.7
     - 7.5
     - 39.1
   * - register to register without logic
     - 1,222
     - 98.1
     - 27.9
     - 7.8
     - 31.1
   * - memory inputs
     - 1,985
     - 169.9
     - -11.1
     - 7.1
     - 32.3
   * - input ports
     - 634
     - 53.8
     -
     -
     -
   * - register to register through logic
     - 654
     - 52.4
     - 14.7
     - 1.9
     - 8.0
   * - all
     - 12,852
     - 1,059.6
     -
     -
     -

A few paths of each class were read in full. The registers' clock arrivals at FF spread over 25 ps (standard deviation 4 ps), and gated and ungated registers arrive within 1 ps of each other on average, so the tree's skew is small. The capture-minus-launch term is mostly the 5% derate over the part of the tree that the two registers do not share: a scan link from ``u_parser.key[89]`` to ``u_arbiter.s1_data[159]`` leaves the tree's second level on different branches, behind different clock gates, and takes back only 7.1 ps of reconvergence pessimism. The scan links were stitched by position after global placement, before the tree existed, so most of them join flops of different gates and leaves. Against them stand 10 ps of uncertainty, a hold time of 6 ps and the margin, and an LVT flop's clock to output of 29 to 39 ps at FF. The memories need 50 ps of hold, and their clocks were only 20 ps early at SS. The input ports have a minimum delay of 0 outside from the mean clock arrival, which leaves the uncertainty, the hold time and the capture register's derate to the hold cells.

Fixes
-----

- The chains are ordered again after the tree, by leaf net and then by position, so that a link shares its clock path down to the leaf buffer (``flow/scan_order.tcl``).
- The scan flops take the RVT flavour, whose clock to output is 7 ps slower at FF (``flow/scan_replace.tcl``).
- The memories' clocks lead the registers' mean arrival by 80 ps at SS instead of 20 ps (``flow/cts.tcl``). Their inputs had 190 ps of setup slack or more.
- Hold repair after the tree may use the kit's hold cells HB1xp67 to HB4xp67, and only that repair (``flow/cts.tcl``).
- The hold buffers that repair inserts before the tree, against ideal clocks, are removed once the tree is built, except next to a port.
- The repair after placement gets the flow's list of cells not to use (``flow/place_repair.tcl``), which the stock step does not read.
- The hold margin is 20 ps.

No constraint was eased and no path was excepted.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 12 12 12

   * - run
     - change
     - hold cells
     - repair at the tree
     - setup (ps)
     - outcome
   * - base
     - route-12 settings, margin 10 ps
     - 12,852
     - buffer limit reached
     - +148.2 (route-11)
     - sign-off hold +2.9 ps (route-11)
   * - hold-1
     - RVT flops, memory lead 80 ps, hold cells free, margin 20 ps
     - 9,847
     - buffer limit reached at 6,711
     - +87 (flow)
     - not signed off
   * - hold-2
     - and the chains ordered by leaf, early hold buffers removed
     - 3,226
     - 2,229, limit not reached
     - +103 (flow)
     - failed sign-off: equiv, rtl, slew, power
   * - hold-3
     - the chains' scan-out pin found correctly, RVT kept from repair
     - 3,509
     - 2,541
     - +68 (flow)
     - failed sign-off: slew, port buffers
   * - hold-4
     - don't-use list at the repair after placement, hold cells only in hold repair, port buffers kept
     - 3,901
     - 2,693, limit not reached
     - +126.3
     - sign-off hold +15.0 ps at FF in both modes

Hold-2 found the way to ``scan_out`` wrongly. Where repair had put a buffer in front of a chain's last flop, the script moved that buffer's input to the new last flop, and with it the functional loads behind the buffer. Sign-off's equivalence and RTL checks found 8 registers whose next state differed, and the workload failed on the final netlist::

   FAIL  equiv        5 of 6 items passed
           fail registers: 8 of 10595 registers' next states differ from the synthesised netlist: u_arbiter.s1_data[241], u_delay_line.delay_stage[2].beat[222], ...

The script now stops at the first net on the way back from ``scan_out`` that carries other loads, and moves only the pin on that net. Hold-2 also let repair size cells into RVT, and a BUFx2 in RVT then drove 17 loads at 367 ps of slew at SS.

Hold-3 showed that the repair after placement reads no list of cells not to use. It sized 6,847 cells into RVT and built the ``scan_en`` tree from HB1xp67 cells, whose far clock-gate pins reached 460 ps of slew at SS (limit 320 ps). It also removed the hold buffer that stood between ``mac_rst_n`` and its flops, because the test for a port looked at the supply nets too, and sign-off's port buffer check failed. Hold-4 mended all three.

In hold-4 the classes were:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12

   * - class
     - cells
     - area (um2)
   * - scan link within one gated group
     - 731
     - 44.4
   * - scan link across gated groups
     - 321
     - 21.5
   * - register to register without logic
     - 1,440
     - 99.3
   * - memory inputs
     - 357
     - 22.8
   * - input ports
     - 586
     - 50.2
   * - register to register through logic
     - 466
     - 33.5
   * - all
     - 3,901
     - 271.7

Registers without logic between them are now the largest class. Their capture-minus-launch term is still 35 ps with 9 ps of credit, because a delay line stage and the next one sit on different branches high in the tree. Building those branches from one buffer would raise the credit, and it was not tried. The input ports are a floor inside the block: their hold is set by the port budget's minimum delay of 0, and the chip's drivers can cover it (Eriskay-ESW integration notes, section Hold at the inputs, give the requirement).

Final layout
------------

Route-14 (``make signoff`` with ``--record`` on a clean checkout of ce6af4b, which also holds the recirculation change of the testbench work and a port buffer for ``core_rst_n``) gave SIGNOFF PASS with these figures against route-11:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-11
     - route-14
   * - hold cells
     - 12,852 (route-12 layout, run base)
     - 4,574
   * - hold cell area
     - 1,059.6 um2
     - 330.7 um2
   * - hold repair after the tree
     - buffer limit reached, margin 10 ps
     - limit not reached, margin 20 ps
   * - placed cells
     - 39,916
     - 32,416
   * - cell area (sign-off)
     - 6,586.7 um2
     - 5,892.4 um2
   * - power at SS
     - 75.1 mW
     - 73.5 mW
   * - drop at SS, VDD and VSS
     - 2.60% and 2.62% (16.5 mV)
     - 2.52% and 2.56% (16.1 mV)
   * - hold at FF, ``func`` and ``shift``
     - +2.9 ps
     - +16.5 ps
   * - hold at SS
     - +11.2 ps
     - +28.1 ps
   * - setup at SS
     - +148.2 ps
     - +97.7 ps
   * - SLVT share
     - 1.4%
     - 1.7%

Route-14's hold cells by class were 734 on scan links within a gated group, 318 on scan links across groups, 1,690 between registers without logic, 442 on memory inputs, 905 on input ports and 485 between registers through logic. The count is more than the hold-4 trial's 3,901 on the same settings, because the reservation change and the port buffer moved the placement. The goal of at most half of route-11's hold cells (6,426) is met. The input ports gained cells against hold-4, and they stay the floor that the port budget sets.

Setup at SS fell by 50 ps. The RVT flops add about 20 ps of clock to output at SS on every register path, and the earlier memory clocks take 60 ps from the memories' inputs. The worst setup path is now the ``host_tready`` input to the host egress skid's clock gate, a port path that starts at the 500 ps budget.

Not done: the branches of the clock tree that carry a delay line stage and the next one were not built from one buffer, so registers without logic between them still pay the derate of two branches. The class terms were sampled on 40 paths of each class, not on every hold cell.
