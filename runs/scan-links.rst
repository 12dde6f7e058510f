Scan links by cause
===================

The scan chains are stitched by position after global placement and ordered again once the clock tree is built (``flow/scan_order.tcl``). ``make scan-links`` follows every link of ``scan_chains_cts.txt`` in the netlist, from the scan-out of one flop (or ``scan_in``) to the scan input of the next (or ``scan_out``), and stops when the netlist does not follow the chain file. Each link is put under one cause: both flops on one leaf net, different leaves under one clock gate, different clock gates (an ungated group counts as a gate of its own), or a link to or from a port. The chains hold no lockup latch or memory. For the links between flops the script times the hold path at FF with and without derates and takes the clock branches below the parting point as ``make clock-branches`` does.

The figures below are read on the routed block with the flow's extraction at FF, first on release 1.4's layout (route-24, rebuilt byte for byte in this run's build folder), then on scan-order-1, the same flow with the changed order. Hold cells are those named ``hold*``.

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

- **A fast flop on a shared leaf (744 cells).** The two flops share the leaf, so skew is 0.4 ps and derate 0.2 ps. The link must then bring clock to output and wire up to the hold time, 10 ps of uncertainty and the repair's 20 ps margin, which is about 38 ps. An RVT ``SDFHx1`` gives 38 to 42 ps at FF, so these links sit at the margin, and the ones that take a cell launch 7 ps faster than the rest. Half the LVT flops and nearly every SLVT or ``x4`` flop that setup repair put in need a cell. The wire is not the cause: the links with cells are shorter (1.8 against 4.6 um), but the wire adds 0.1 to 0.3 ps at FF. Every flop launches one link whatever the order, so ordering cannot remove these cells.
- **A change of clock gate (362 cells).** The two flops part at levels 1 to 4 of the tree, with 75 to 85 ps of uncommon branch and 8 ps of derate. Of the 619 such links, 217 (135 cells) leave a gate's group to which the same chain comes back later. The order grouped flops by leaf and sorted the leaves by position alone, so the leaves of one gate were interleaved with those of others. The stripes allow 402 gate changes at least.
- **A change of leaf under one gate (21 cells)** pays 25 to 28 ps of branch and 2.7 ps of derate.
- **Chain heads (21 cells on 11 heads).** A ``scan_in`` input has a minimum delay of 0 from the mean clock arrival, and a port path gets no common path credit. A head on a late gated leaf pays the full difference (run record Hold trace at FF, release 1.4).

Change
------

The order now takes each clock gate's leaves together. Within a stripe the gates' groups are split into the west and east halves by their centres, a group staying whole in one half. The groups run south in the west half and north in the east half, and the leaves of a group and the flops of a leaf follow the same direction. The stripes, chain lengths, ports, clock domains, scan-out buffers and the rule that no chain ends on a crossing receiver are unchanged.

Results
-------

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

Commands
--------

``make gds`` (release 1.4, then the changed order from ``make cts``), ``make scan-links``, ``make scan-links STAGE=4_cts``, ``make scan-links-bad``, ``make hold-classes``, ``make clock-branches``, and ``make scan-shift`` with ``SCAN_NETLIST`` set to ``6_final.v`` and ``SCAN_CHAINS`` to ``scan_chains_cts.txt``. The worst slacks are ``report_worst_slack`` on each ``6_final.odb`` with its SPEF.

Open and unchecked
------------------

- The goal of at most 550 hold cells on scan links is missed: 964 in the two classes. The 752 on same-leaf links come from the flops' own speed against the repair margin, which the order cannot change.
- The tree's database reads about 220 fewer scan link cells than the routed block, because global routing's repair adds cells.
- Sign-off was not run on scan-order-1, so its setup, hold, DRC, LVS and power are not known. Equivalence, the CI flow and the views were not run. The chain order in the views and integration notes is release 1.4's.
- The gate groups are placed by their centres, and groups overlap, so the links between groups are longer. Wire length and routing overflow were not compared.
