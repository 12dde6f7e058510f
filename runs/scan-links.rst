Scan links by cause
===================

The scan chains are stitched by position after global placement and ordered again once the clock tree is built (``flow/scan_order.tcl``). ``make scan-links`` follows every link of ``scan_chains_cts.txt`` in the netlist, from the scan-out of one flop (or ``scan_in``) to the scan input of the next (or ``scan_out``), and stops when the netlist does not follow the chain file. Each link is put under one cause: both flops on one leaf net, different leaves under one clock gate, different clock gates (an ungated group counts as a gate of its own), or a link to or from a port. The chains hold no lockup latch or memory. For the links between flops the script times the hold path at FF with and without derates and takes the clock branches below the parting point as ``make clock-branches`` does.

The figures below are read on the routed block with the flow's extraction at FF, first on release 1.4's layout (route-24, rebuilt byte for byte in this run's build folder), then on scan-order-1 to scan-order-4 and the side runs named below, each the same flow with the changes its section gives. Hold cells are those named ``hold*``.

Causes in release 1.4
---------------------

.. list-table::
   :header-rows: 1

   * - cause
     - links
     - links with hold cells
     - hold cells
   * - same leaf net
     - 9,932
     - 744
     - 744
   * - different leaves under one clock gate
     - 74
     - 20
     - 21
   * - different clock gates
     - 619
     - 323
     - 362
   * - to or from a port
     - 32
     - 11
     - 21
   * - all
     - 10,657
     - 1,098
     - 1,148

Of the 1,148 cells, 1,068 are the two scan link classes of ``make hold-classes`` (717 within and 351 across gated groups). The other 80 sit on branches that the link shares with a functional load (53 through logic, 6 into memories) or behind ``scan_in`` (21).

Means over the links between flops that take hold cells, in ps. The branches are taken below the parting point without derate, launch early and capture late. The last two columns give the same figures for the links of that cause without hold cells.

.. list-table::
   :header-rows: 1

   * - cause
     - launch branch
     - capture branch
     - derate paid
     - clock to output
     - distance (um)
     - clock to output, no cells
     - distance, no cells (um)
   * - same leaf net
     - 1.4
     - 1.7
     - 0.2
     - 34.7
     - 1.8
     - 41.9
     - 4.6
   * - different leaves under one clock gate
     - 25.6
     - 28.4
     - 2.7
     - 36.6
     - 6.0
     - 45.1
     - 12.3
   * - different clock gates
     - 78.3
     - 85.3
     - 8.2
     - 42.0
     - 12.6
     - 48.1
     - 20.2

Launching flop cells, release 1.4:

.. list-table::
   :header-rows: 1

   * - cell
     - links launched
     - with hold cells
     - clock to output with cells (ps)
     - clock to output without (ps)
   * - ``SDFHx1_ASAP7_75t_R``
     - 10,108
     - 885
     - 38.1
     - 42.0
   * - ``SDFHx1_ASAP7_75t_L``
     - 346
     - 175
     - 31.0
     - 46.1
   * - ``SDFHx2_ASAP7_75t_L``
     - 151
     - 12
     - 43.4
     - 47.3
   * - ``SDFHx4_ASAP7_75t_L``, ``SDFHx4_ASAP7_75t_SL``, ``SDFHx1_ASAP7_75t_SL``, ``SDFHx2_ASAP7_75t_SL``, ``SDFHx3_ASAP7_75t_L``
     - 20
     - 15
     - 22.6 to 56.2
     -

The causes, in order of cells:

- **A fast flop on a shared leaf (744 cells).** The two flops share the leaf, so skew is 0.4 ps and derate 0.2 ps. The link must then bring clock to output and wire up to the hold time, 10 ps of uncertainty and the repair's 20 ps margin, which is about 38 ps. An RVT ``SDFHx1`` gives 38 to 42 ps at FF, so these links sit at the margin, and the ones that take a cell launch 7 ps faster than the rest. Half the LVT flops and nearly every SLVT or ``x4`` flop that setup repair put in need a cell. The wire is not the cause: the links with cells are shorter (1.8 against 4.6 um), but the wire adds 0.1 to 0.3 ps at FF. Every flop launches one link whatever the order, so the order can help such a link only by the skew to the next flop.
- **A change of clock gate (362 cells).** The two flops part at levels 1 to 4 of the tree, with 75 to 85 ps of uncommon branch and 8 ps of derate. Of the 619 such links, 217 (135 cells) leave a gate's group to which the same chain comes back later. The order grouped flops by leaf and sorted the leaves by position alone, so the leaves of one gate were interleaved with those of others. The stripes allow 402 gate changes at least.
- **A change of leaf under one gate (21 cells)** pays 25 to 28 ps of branch and 2.7 ps of derate.
- **Chain heads (21 cells on 11 heads).** A ``scan_in`` input has a minimum delay of 0 from the mean clock arrival, and a port path gets no common path credit. A head on a late gated leaf pays the full difference (run record Hold trace at FF, release 1.4).

Order by clock gate
-------------------

The order now takes each clock gate's leaves together. Within a stripe the gates' groups are split into the west and east halves by their centres, a group staying whole in one half. The groups run south in the west half and north in the east half, and the leaves of a group and the flops of a leaf follow the same direction. The stripes, chain lengths, ports, clock domains, scan-out buffers and the rule that no chain ends on a crossing receiver are unchanged.

Results on the routed block, scan-order-1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (route-24)
     - scan-order-1
   * - links changing gate
     - 619
     - 402
   * - links changing leaf under one gate
     - 74
     - 291
   * - hold cells, same leaf net
     - 744
     - 752
   * - hold cells, different leaves under one gate
     - 21
     - 70
   * - hold cells, different clock gates
     - 362
     - 196
   * - hold cells, to or from a port
     - 21
     - 22
   * - hold cells on scan links
     - 1,148
     - 1,040
   * - scan link classes (within and across gated groups)
     - 1,068 (717 and 351)
     - 964 (769 and 195)
   * - hold cells, all classes
     - 2,996
     - 2,865
   * - the same two classes on the tree's database (``STAGE=4_cts``)
     - 836
     - 748
   * - worst hold at FF, flow's extraction
     - +11.5 ps (``scan_in[9]``)
     - +17.7 ps (delay line, stage 5 to 6)
   * - worst setup at SS, flow's extraction
     - +141.4 ps
     - +138.7 ps

::

  leaf changes 693 (at least 693 for the chains' own leaves), gate changes 402 (at least 402)
  different clock gates                      with      172    196    75.3    82.4     7.9    14.9    41.9

The shift simulation of all sixteen chains passed on the routed netlist with the new chain file (``SCAN SHIFT PASS: 16 chains, 10641 flops, 1384 cycles``). ``make scan-links-bad`` swapped the second and third flops of chain 0, and the count stopped with ``FLW-0964`` as it must.

Clock arrival in the order
--------------------------

The order now reads every chain flop's clock arrival at the fast corner (midway between early and late) and its clock to output there, on the built tree with placement parasitics. The arrivals within one leaf lie about 1 ps apart (median 0.8 ps, at most 4.9 ps), and those of one gate's leaves 1 to 2 ps, while clock to output is bunched at 37 to 38 ps, which is where the repair's margin falls on a link within one leaf. A picosecond of skew therefore decides many links.

The skews along a chain add up to the arrival of its tail less that of its head, so only some links can go to an earlier clock. The first version ordered every leaf and every leaf of a group from late to early (scan-order-2a). Same-leaf cells fell to 576, but each gate's group was then left at its earliest flop and the next entered at its latest, and cells across gates rose from 196 to 276. The committed version puts the rises on the flops that can pay them. A flop whose clock to output is under 40 ps is taken as fast. A leaf is entered at its earliest slow flop, runs down through its fast flops from the latest, and climbs through the other slow flops to leave at its latest. The leaves of a group go from early to late. The order by gate, the stripes and halves, chain lengths, ports, clock domains, scan-out buffers and the rule on crossing receivers are unchanged.

On the scan-order-1 placement (scan-order-2) the two classes fell from 964 to 792. Same-leaf cells fell from 752 to 561 and those between leaves of one gate from 70 to 20, while cells across gates rose to 247, since a group's exit and the next group's entry are no longer neighbours in position. The worst hold became +13.4 ps on ``scan_in[5]`` into its new head.

Flop speed
----------

All flops leave scan replacement as RVT (``SDFHx1_ASAP7_75t_R``, and three ``x2`` and one ``x3``). Repair swaps them because the layout's don't-use list barred every RVT cell, so that any resize of a flop went to LVT or SLVT. Counted on the scan-order-1 build:

.. list-table::
   :header-rows: 1

   * - stage
     - RVT flops
     - LVT and SLVT flops
   * - floorplan (scan replacement)
     - 10,601
     - 0
   * - global placement (timing-driven repair of slew and capacitance)
     - 10,291
     - 350
   * - repair after placement
     - 10,195
     - 446
   * - repair after the tree, and global routing
     - 10,081
     - 560

The list now bars RVT cells by first letter except ``SDFH``, and bars the LVT and SLVT ``SDFH`` cells, so repair can still size a flop up within RVT. No margin was changed. Barring every faster flop without RVT sizing (scan-flops-1 and scan-flops-2) cut the classes as well, but setup at SS fell to +114.4 and +97.9 ps, and repair buffered flop outputs instead (186 repeaters of other names on scan links, against 64). With RVT sizing (scan-order-3) repair placed 584 ``x2``, 77 ``x3`` and 51 ``x4`` RVT flops, setup at SS stayed at +116.8 ps, and the two classes fell to 505. Launching flops of scan-order-4:

::

  SDFHx1_ASAP7_75t_R          9967     515     531         38.0         42.8        4.1        6.4
  SDFHx2_ASAP7_75t_R           563       6       6         53.6         55.7       29.6       12.6

The same change raised the register-to-register classes, from 919 and 146 cells (scan-order-2) to 1,559 and 285 (scan-order-3). One delay-line pair was traced. On ``delay_stage[3].beat[100]`` to ``delay_stage[4].beat[100]`` the capture leaf drives 28.7 fF (19.2 fF in scan-order-1), arrives later and gives a hold time of 6.5 ps (4.7 ps). Register-to-register cells without logic were 1,510 to 1,559 and 1,214 on the three placements with the faster flops barred, and 919 to 974 and 1,058 on the two without, so the rise follows the change and is more than the spread between placements. The cause in the placement was not traced further.

Chain heads
-----------

Each chain now starts at its flop nearest the ``scan_in`` pin whose clock arrives no later than the mean at the fast corner, and the flop's leaf and gate group move to the front with it. The sixteen scan pins lie together at x = 7 to 36 um on the north edge, so only the western stripes have a flop nearby. The heads of scan-order-4 lie 23 to 267 um from their pins, and arrive 0 to 8 ps before the mean:

::

  scan order: chain 2 starts at u_recirc.hold\[0\].address\[3\]$_DFF_P_, 23.0 um from scan_in, clocked at 172.0 ps against a mean of 178.5 ps (fast)
  scan order: chain 11 starts at u_delay_line.delay_stage\[3\].beat\[240\]$_DFF_P_, 140.0 um from scan_in, clocked at 173.9 ps against a mean of 178.5 ps (fast)

On the scan-order-1 placement (scan-heads-1) the worst ``scan_in`` hold rose from +13.4 ps (scan-order-2) to +20.1 ps, and the worst hold of the block to +17.8 ps. The cells on chain heads did not go: the derates on both clock paths cost about 17 ps at the fast corner, and a head must arrive that much before the mean to save them. The earliest ``core_clk`` chain flop of scan-order-4 arrives at 168.3 ps, and the mean is 178.5 ps. In scan-order-4 the worst hold is +13.2 ps on ``scan_in[11]``, whose 21 fF port net carries two inverters of the setup repair and no hold cell. The repair left it without a cell on the estimated wire, which is the second cause in the record Hold trace at FF, release 1.4, and which the order cannot remove.

Results
-------

Figures on the routed block with the flow's extraction at FF (hold cells) and SS (setup), and the two classes also on the tree's database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (route-24)
     - scan-order-1
     - scan-order-2 (arrival order)
     - scan-order-3 (and RVT flops)
     - scan-order-4 (and chain heads)
   * - hold cells, same leaf net
     - 744
     - 752
     - 561
     - 382
     - 380
   * - hold cells, different leaves under one gate
     - 21
     - 70
     - 20
     - 13
     - 13
   * - hold cells, different clock gates
     - 362
     - 196
     - 247
     - 153
     - 148
   * - hold cells, to or from a port
     - 21
     - 22
     - 18
     - 14
     - 25
   * - scan link classes (within and across gated groups)
     - 1,068 (717 and 351)
     - 964 (769 and 195)
     - 792 (546 and 246)
     - 505 (356 and 149)
     - 497 (352 and 145)
   * - the same two classes on the tree's database
     - 836
     - 748
     - 634
     - 398
     - 395
   * - register to register, without and through logic
     - 975 and 169
     - 974 and 156
     - 919 and 146
     - 1,559 and 285
     - 1,534 and 294
   * - hold cells, all classes
     - 2,996
     - 2,865
     - 2,578
     - 2,884
     - 2,856
   * - worst hold at FF
     - +11.5 ps
     - +17.7 ps
     - +13.4 ps
     - +14.6 ps
     - +13.2 ps
   * - worst setup at SS
     - +141.4 ps
     - +138.7 ps
     - +139.9 ps
     - +116.8 ps
     - +133.2 ps

Side runs, same figures:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - scan link classes
     - all classes
     - worst hold at FF
     - worst setup at SS
   * - scan-order-2a
     - late-to-early order everywhere, scan-order-1 placement
     - 819
     - 2,630
     - +17.1 ps
     - +135.7 ps
   * - scan-flops-1
     - LVT and SLVT flops barred, no RVT sizing, scan-order-1's order
     - 732
     - 3,500
     - +17.6 ps
     - +114.4 ps
   * - scan-flops-2
     - scan-flops-1 with the arrival order
     - 584
     - 3,228
     - +15.9 ps
     - +97.9 ps
   * - scan-heads-1
     - arrival order and chain heads, scan-order-1 placement
     - 800
     - 2,631
     - +17.8 ps
     - +148.0 ps
   * - scan-order-2d
     - scan-order-2 placed at a density of 0.401
     - 716
     - 2,654
     - +15.6 ps
     - +142.4 ps
   * - scan-order-4d
     - scan-order-4 placed at a density of 0.401
     - 604
     - 2,616
     - +12.6 ps
     - +146.4 ps

The last two runs show how far one placement differs from the next: the two classes moved by 76 and 107 cells. Scan-order-4 is the committed state (commit 3487f2f), built from synthesis. Its synthesis matches scan-order-1's netlist byte for byte, and its placement matches scan-order-3's. The shift simulation of all sixteen chains passed on its routed netlist and chain file (``SCAN SHIFT PASS: 16 chains, 10641 flops, 1376 cycles``), and ``make scan-shift-bad`` failed on the swapped chain file as it must (325 errors).

Commands
--------

``make NUM_CORES=4 gds`` for each run, from the tree stage on the placement it names, or from global placement (from synthesis for scan-order-4). The side runs and scan-order-3 before its commit took the don't-use list on the command line (``LAYOUT_DONT_USE=...``) and the density as ``PLACE_DENSITY=0.401``. Then ``make scan-links``, ``make scan-links STAGE=4_cts``, ``make hold-classes``, ``report_worst_slack`` on each ``6_final.odb`` with its SPEF, and ``make scan-shift`` and ``make scan-shift-bad`` with ``SCAN_NETLIST`` set to ``6_final.v`` and ``SCAN_CHAINS`` to ``scan_chains_cts.txt``. The new stops of the order were seen to fail on bad input in a session on scan-order-4's placement: without clocks it stopped with ``FLW-0927``, and without ``mean_clock_arrival`` (``/opt/signoff/sdc.tcl`` not sourced) with ``FLW-0929``.

Open and unchecked
------------------

- The two classes are at 497 in scan-order-4, under the goal of 550, but at 604 when the same settings are placed at a density of 0.401. The goal is met on one of the two placements tried.
- Keeping the flops at RVT raised the two register-to-register classes together by 779 cells at the nominal density (scan-order-2 to scan-order-3) and by 217 at 0.401 (scan-order-2d to scan-order-4d), and changed all classes by +306 and -38 cells. The cause lies in the delay line's leaves and was not traced into the placement. It has to be judged again on the tree with the split delay-line gates.
- The cells on chain heads stay, since no flop arrives early enough to cover the derates. The long ``scan_in`` nets are still repaired on estimated wires, and ``scan_in[11]`` sets the worst hold of scan-order-4 at +13.2 ps. Repairing the inputs again on the routed block was not tried.
- The limit of 40 ps for a fast flop comes from the margins and was not tuned. The don't-use list names the RVT cells by first letter, so a family under another letter would not be barred.
- Sign-off was not run on any of these layouts, so sign-off hold, setup, DRC, LVS and power are not known. The figures are the flow's extraction. Equivalence, the CI flow, the views and the four-state simulation were not run, and the chain order in the views and integration notes is still release 1.4's. The stop ``FLW-0928`` (no arrival at a flop's output) was not seen to fail.
- The tree's database reads about 100 fewer cells in the two classes than the routed block in scan-order-4 (about 220 in scan-order-1), because the repair after global routing adds cells.
- The gate groups are placed by their centres and overlap, and the arrival order takes leaves and flops out of their order in position, so links are longer. Wire length and routing overflow were not compared between the orders.
