Second plan review: directed runs, first-beat flags and the drop at SS
======================================================================

The second review of the plan gave five cases (Eriskay-ESW design review, section Second review). Each got a directed test first, run on the design as it stood.

Directed runs on the frozen RTL
-------------------------------

The testbench of commit c81674a ran on the RTL of the freeze in the simulator. The ``latency`` run (gaps after beat 0, 1 or 2 of frames keyed on their port, with and without a pop, and frames without a port followed at once by another) and the ``stalls`` run (one-beat frames while looped frames wait) passed. The ``core_reset`` run, in which the source sends the rest of a cut frame after the reset, failed with 18 errors. In the 14 random rounds the rest of the frame was forwarded as a frame of its own, and in the directed rounds it was executed as a configuration frame and came back as a completion:

::

   779247 ns BENCH ERROR unexpected uplink frame serial 305405732, 136 bytes, tuser 0x00
   9586500 ns BENCH ERROR unexpected host frame serial 681009292, 1180 bytes, tuser 0x40
       no frame of serial 681009292 is expected; it begins 043e7429e45371f92897608c88b50000...
   18 errors
   BENCH FAIL

The RTL then got the first-beat flags of ``in_tuser[21]`` and ``host_tuser[8]`` (commit 1e499f8). The ``core_reset`` run passed, and its four directed rounds cut four host frames, which the testbench dropped on the next first-beat flag. Sign-off's lock, design, bench, coverage and mutants checks passed on that RTL (bench 16 of 16, coverage 100%, mutants 29 of 30 and 20 of 20 with the same survivor as before).

Patched copies
--------------

Each case's protection was taken out of a copy of the RTL, and the named run was repeated (``make bench-bad``, in CI). All six failed:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - patch
     - run
     - first error
   * - ``bench_port_gap_unheld``
     - ``latency``
     - unexpected host frame serial 179, 143 bytes, tuser 0xbf (sent to the exception function)
   * - ``bench_fragment_port``
     - ``latency``
     - unexpected host frame serial 352, 64 bytes, tuser 0x28
   * - ``bench_port_past_end``
     - ``latency``
     - unexpected host frame serial 378, 65 bytes, tuser 0xbf
   * - ``bench_one_beat_spacing``
     - ``stalls``
     - host beat before tlast with tkeep 0xf0000fff
   * - ``bench_cut_frame_taken``
     - ``core_reset``
     - unexpected uplink frame serial 305405732, 136 bytes
   * - ``bench_host_first_flag``
     - ``core_reset``
     - unexpected host frame serial 0, 32 bytes, tuser 0x40

With the testbench of the freeze, the first four copies had failed only in the random runs (and the spacing copy also in ``vlan`` and ``stalls``). The directed runs now catch each of them in a run of its own.

ir-ss
-----

The targets hold at SS, 0.63 V, while sign-off takes power and the drop at the typical corner unless told otherwise. Sign-off's power and drop checks were run with the corner set to SS on the layout of route-5:

::

   PASS  power        4 of 4 items passed, 466 s
   Total power      : 7.47e-02 W
   Supply voltage   : 6.30e-01 V
   Worstcase IR drop: 1.79e-02 V      (VDD; VSS 1.76e-02 V)

That is 2.84% against the limit of 3% (18.9 mV). The configuration now sets the corner to SS. The drop map of route-5 at the typical corner shows 5 to 7 mV in cells next to the north and south edges and 17.8 mV at mid-height, east of the middle. The spread along the straps is therefore about 12 mV, where the even-current formula gives 20.6 mV. The grid was left as it was, and the strap pitch is now set in the script by the gap that keeps one M7 signal track, which gives the same 20 pairs a span (Eriskay-ESW specification, section Power grid).

route-6
-------

The first layout of the new RTL raised the hold margin of repair from 10 to 20 ps, to leave room for the chip's flat timing, which reads hold inside a block a few ps worse than the block alone. Repair reached its buffer limit after the clock tree (6,546 hold buffers) and again after global routing (7,858), mostly on scan links, and the flow's final report kept a hold miss:

::

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 7858 buffers
   -1.85   slack (VIOLATED)     u_recirc.frame_length[6] to u_recirc.descriptor[26].data[25]

The margin went back to 10 ps. The run went no further than GDS.

route-7
-------

The new RTL with the margin of 10 ps, and the grid script rewritten (its rebuild gave an identical DEF), went through the whole sign-off with ``--record``. Every check passed except one:

::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL esw (not signed off): 27 passed; failed: electrical

Placement repair had rebuffered the port net of ``core_rst_n``, and the AND gate of ``in_tready`` then stood on the port itself, next to two slew buffers. In route-5 one buffer had stood between them. The flow now keeps every port net that only buffers load from repair, right after port buffering and scan stitching (``flow/port_nets.tcl``). The scan ports are left to repair, because ``scan_en`` needs its buffer tree and each ``scan_in`` meets its first flop.

route-8
-------

With the port nets kept from repair, ``core_rst_n`` drove one buffer, and the electrical check passed. The drop at SS then failed on VDD:

::

   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.0508 % (at most 3), 19.2 mV at clkbuf_2_1__f__12065_ (158.652, 82.35)
   SIGNOFF FAIL esw (not signed off): 27 passed; failed: ir

The voltage file showed a spike two rows high at y = 82.3 um, x = 155 to 159 um: 19.2 mV against 14 to 15 mV in the rows around it, and 16 mV at the same height 5 um to the west. Four BUFx16f clock buffers stood there side by side (0.05 mW in all), at the foot of the flow-table channel, up to 2.7 um along the 18 nm rails from the nearest M2-to-M5 via stack. In route-7 the worst cell had been a clock buffer too (``clkbuf_leaf_4``, 2.74%). Halving the M5 pitch to 2.7 um halves that run along the rails. Setup was +124.3 ps and hold +2.3 ps (``in_tlast`` to ``u_ingress.skid_beat[288]``, now that the port net keeps its buffer).

route-9
-------

With M5 straps every 2.7 um the drop at SS fell to 2.59% (16.3 mV) on VDD and 2.61% (16.5 mV) on VSS, both at ``clkbuf_leaf_6__12063_`` (178.8, 66.2), east of the middle. Global routing after repair had 4 tracks of overflow, and the router and the DRC deck found nothing. One check failed, by 0.2 ps:

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_host_egress.output_data[91]$_DFF_P_/SE 0.3202 ns (at most 0.32)
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL esw (not signed off): 27 passed; failed: electrical

Repair judges slew on global-route parasitics, and those two pins of the ``scan_en`` tree came out just over the limit after extraction.

route-10
--------

Repair was set to fix slew to 90% of the limit (``SLEW_MARGIN`` = 10). Sign-off's slack and electrical checks on the routed result were worse, not better: 21 pins of the ``scan_en`` tree over the limit, up to 349 ps at ``load_slew11128/A``, and a hold miss of 0.014 ps at TT (``u_config.function_register[48].action[12]`` to ``function_register[63].action[5]/SI``). The margin changed how the whole tree was buffered rather than how much room it had. It was taken out again.

route-11
--------

The margin went back to none, and a scripted ECO stage (``flow/eco.tcl``) now runs on the routed database before the final reports. The 265 buffers of the ``scan_en`` tree take the SLVT twin of the same footprint and pins (259 were LVT), so no wire moves. The layout before the ECO is route-9's again. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit f9d3147, with an empty HOME, in 37 minutes:

::

   eco: 265 buffers in the scan_en tree, 259 swapped to the SLVT flavour
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS esw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_floorplan: PASS (96 checks)
   m7_share: PASS (3 checks)
   slvt_share: PASS (SLVT 1.4% of 39916 cells, limit 25%)
   check_gds_layers: PASS (435247 shapes in 192 cells, none on M8, M9, V7, V8)
   SCAN SHIFT PASS: 16 chains, 10591 flops, 1346 cycles
   own checks: 6 passed, 0 failed

The worst slew at SS is 281.3 ps (``u_host_egress.output_data[91]/SE``), and the drop at SS is 2.60% (16.4 mV) on VDD and 2.62% (16.5 mV) on VSS at ``clkbuf_leaf_6__12063_``. ``runs/signoff.csv`` holds the figures of this run.

route-12
--------

``make signoff NUM_CORES=8`` ran on a clean clone of commit d9be012, with an empty HOME and the recorded figures committed, in 36 minutes. It rebuilt the same layout, and every figure lay within its record:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS esw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 6 passed, 0 failed

Not checked here: the block's timing views of route-11 were written but not read for hold at the ports, and the split of the drop between layers was read from the voltage map, not computed.

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - route-7
     - route-8
     - route-9
     - route-11
   * - setup at SS (ps)
     - +110.0
     - +137.5
     - +124.3
     - +148.2
     - +148.2
   * - hold at FF (ps)
     - +3.6
     - +6.0
     - +2.3
     - +2.9
     - +2.9
   * - power (mW)
     - 77.9 at TT
     - 74.9 at SS
     - 74.9 at SS
     - 75.0 at SS
     - 75.1 at SS
   * - drop, VDD and VSS
     - 2.54% at TT
     - 2.74% and 2.76% (17.4 mV) at SS
     - 3.05% and 2.71% at SS
     - 2.59% and 2.61% (16.5 mV) at SS
     - 2.60% and 2.62% (16.5 mV) at SS
   * - worst slew at SS (ps)
     -
     -
     -
     - 320.2
     - 281.3
   * - placed cells
     - 39,701
     - 40,530
     - 39,606
     - 39,916
     - 39,916
   * - cells after synthesis
     - 23,302
     - 23,283
     - 23,283
     - 23,283
     - 23,283
   * - verdict
     - PASS
     - FAIL (electrical)
     - FAIL (ir)
     - FAIL (electrical)
     - PASS
