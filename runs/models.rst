Timing models against the routed block
======================================

Run models-2 compared the block's Liberty views with the routed block itself, port by port, at SS and at FF. The layout was that of route-14, built and signed off by ``make signoff NUM_CORES=8`` from a clean checkout of commit ce6af4b, with the scan chains ordered again after the clock tree, RVT scan flops, the memory clocks early and hold repaired with a 20 ps margin. The views ``esw_slow.lib`` and ``esw_fast.lib`` came from the same build, each written in a session of its own without a driving cell (``flow/views.tcl``). Nothing was rebuilt for the comparison.

Method
------

``make model-compare`` runs ``flow/model_compare.tcl`` in three sessions of the router for each corner. Two time the block, one for each mode, from ``6_final.odb`` and ``6_final.spef`` with ``constraints/func.sdc`` or ``constraints/shift.sdc`` read after the parasitics, as sign-off reads them, and clocks propagated. The third links a wrapper netlist that holds ``esw`` as one Liberty cell and reads the block session's own SDC once for each mode, with the same drivers, loads, uncertainty and derates. A port budget that counts from a reference register in the block counts from that register's arrival in the model session, the late arrival for an input's maximum delay and an output's minimum delay and the early one otherwise. Each of 27 ports, a few of every interface, is compared on the paths of its own clock, and a scan port on the clock of its chain. The block sessions use the flow's extraction, as the views do, not sign-off's own, and read worst slacks of +94.29 ps for setup at SS and +17.34 ps for hold at FF, where sign-off read +97.7 and +16.5 ps in route-14. The report is ``build/flow/reports/asap7/esw/base/model_compare.rpt``, and the whole run took 33 s at 4 threads.

Figures are slacks in ps. The difference is the model's slack less the block's, so a negative difference means that the model is pessimistic.

.. list-table::
   :header-rows: 1

   * - port
     - check
     - SS block
     - SS model
     - SS difference
     - FF block
     - FF model
     - FF difference
   * - ``in_tdata[0]``
     - hold
     - 96.43
     - 96.49
     - +0.07
     - 36.41
     - 36.46
     - +0.04
   * - ``in_tlast``
     - setup
     - 301.41
     - 301.55
     - +0.14
     - 418.95
     - 419.02
     - +0.07
   * - ``in_tlast``
     - hold
     - 68.38
     - 68.22
     - -0.16
     - 32.27
     - 32.19
     - -0.09
   * - ``in_tready``
     - setup
     - 291.38
     - 272.67
     - -18.71
     - 426.96
     - 419.20
     - -7.75
   * - ``host_tready``
     - setup
     - 94.29
     - 94.47
     - +0.18
     - 265.10
     - 265.21
     - +0.10
   * - ``host_tready``
     - hold
     - 116.99
     - 116.87
     - -0.12
     - 46.60
     - 46.55
     - -0.05
   * - ``host_tdata[0]``
     - setup
     - 244.66
     - 231.43
     - -13.23
     - 356.94
     - 344.19
     - -12.75
   * - ``host_tdata[0]``
     - hold
     - 108.67
     - 95.68
     - -12.99
     - 59.44
     - 46.74
     - -12.70
   * - ``up_tready``
     - hold
     - 59.15
     - 59.10
     - -0.04
     - 26.95
     - 26.91
     - -0.04
   * - ``up_tdata[0]``
     - setup
     - 1374.39
     - 1366.56
     - -7.83
     - 1482.75
     - 1472.95
     - -9.79
   * - ``up_tvalid``
     - hold
     - 168.19
     - 160.29
     - -7.89
     - 79.89
     - 75.82
     - -4.07
   * - ``scan_in[11]``, shift
     - hold
     - 50.08
     - 51.95
     - +1.87
     - 30.62
     - 33.08
     - +2.47
   * - ``scan_out[0]``, shift
     - setup
     - 7667.35
     - 7648.46
     - -18.89
     - 7795.69
     - 7787.89
     - -7.80

Over all 66 checks of each corner the differences were:

.. list-table::
   :header-rows: 1

   * - ports
     - SS (ps)
     - FF (ps)
   * - ``in_*`` inputs, setup and hold
     - -0.46 to +0.37
     - -0.41 to +0.34
   * - ``in_tready``
     - -18.71 and -18.34
     - -7.75 and -7.70
   * - ``host_*`` outputs
     - -12.73 to -13.52
     - -12.64 to -13.03
   * - ``host_tready``
     - +0.18 and -0.12
     - +0.10 and -0.05
   * - ``up_tready``
     - -0.03 and -0.04
     - -0.04 and -0.04
   * - ``up_tdata``, ``up_tkeep``
     - -7.83 to -8.07
     - -9.59 to -9.79
   * - ``up_tuser``, ``up_tlast``, ``up_tvalid``
     - -7.68 to -8.08
     - -4.07 to -4.24
   * - ``scan_in``, setup and hold
     - -2.25 to +1.92
     - -2.15 to +2.47
   * - ``scan_out``
     - -7.81 to -18.89
     - -4.08 to -12.80

The scan ports differed by the same amounts in ``func`` and in ``shift`` (to 0.01 ps), and their hold slacks were the same in both modes. Against models-1 on the route-12 layout, the outputs still differ by the clock reconvergence credit and the inputs still match, but the largest difference moved from ``up_tdata[0]`` to ``scan_out[0]``, ``host_tready`` no longer differs, and every input now meets hold without a driving cell.

Largest difference
------------------

The largest difference was -18.89 ps, on ``scan_out[0]`` setup at SS in both modes, with the model on the safe side. ``in_tready`` comes next with -18.71 ps. Every output differs by about the same amount in setup and in hold, and no input does. An output budget counts from a reference register near the mean arrival, and the block's timer takes back the pessimism of the clock path that this register shares with the port register, where the 5% derates would otherwise count the same buffers early and late at once. The model counts from its clock pin and can't know which buffers the two registers share, so it carries the whole spread. A path report of the block at SS, from a separate session of the router loaded as the block session is, reads for ``scan_out[0]``:

::

   -30.00 1247.28   clock uncertainty
    18.27 1265.55   clock reconvergence pessimism
  -400.00  865.55   output external delay
           267.35   slack (MET)

The same reports gave this credit within 0.6 ps of the difference on each of the eight output paths read, four at each corner, for example 12.75 ps against -13.23 ps on ``host_tdata[0]`` at SS and 9.57 ps against -9.79 ps on ``up_tdata[0]`` at FF.

The reference register differs between the corners, so the credit does too. At SS the ``core_clk`` budgets count from ``u_recirc.buffer[3].data[65]``, which shares three levels of the tree with the ``scan_out[0]`` and ``in_tready`` registers and two with ``host_tdata[0]``. At FF they count from ``u_delay_line.delay_stage[5].beat[80]``. The ``mac_clk`` budgets count from ``u_uplink_fifo.skid_data[42]`` at SS, which shares only the root buffer with ``u_uplink_fifo.out_data``, and from ``u_uplink_fifo.out_data[54]`` at FF, which shares the clock gate of ``up_tdata`` and ``up_tkeep``, so these differ by more at FF than ``up_tvalid``. The timer gives no such credit from a reference register to an input's capturing register, and the inputs match to 0.46 ps. No fix is needed, because a top that times with these views reads its outputs a little worse than they are.

Other differences
-----------------

``host_tready``, whose worst path ends at the enable of the clock gate ``u_host_egress.u_skid_gate``, now matches to 0.18 ps, where models-1 found 1.9 ps. The scan inputs differ by up to 2.5 ps, and their hold is up to 2.47 ps better in the model than in the block at FF (``scan_in[11]``). The cause of the scan input differences was not traced.

Each scan port is also timed against the other clock, under ``set_max_delay -ignore_clock_latency``. The block then leaves out the clock latency inside, but the model's arcs already contain it, so each port is compared on its own clock's paths and that bound is left out, as in models-1.

Clock arrival
-------------

The model gives the earliest and latest arrival at its clock pins (its clock tree paths), not the mean that the budgets count from. Times are from the clock edge at the block's pin. The block's figures have the delay of the driving cell on the clock port taken off, read as the arrival at the root buffer.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - block mean
     - block earliest
     - block latest
     - model earliest
     - model latest
   * - ``core_clk``
     - SS
     - 281.39
     - 153.66
     - 317.78
     - 150.76
     - 291.57
   * - ``core_clk``
     - FF
     - 170.07
     - 105.54
     - 194.58
     - 107.15
     - 181.45
   * - ``mac_clk``
     - SS
     - 139.39
     - 73.43
     - 158.26
     - 66.26
     - 140.02
   * - ``mac_clk``
     - FF
     - 81.29
     - 42.95
     - 94.09
     - 41.80
     - 86.52

The earliest arrival is now a memory's clock pin, because the memories are clocked ahead of the registers. In the separate session at SS, with the driving cell, ``u_lookup.subtable[0].u_table.u_macro/clk`` was reached at 172.0 ps and the earliest register at 259.0 ps, and on ``mac_clk`` the register files' read clocks at 94.6 ps and the earliest register at 144.6 ps. The middle of the model's range therefore lies 17 to 60 ps before the block's mean, where models-1 found 6 to 23 ps. The model's latest arrival lies 7.6 to 26.2 ps below the block's latest register. The cause was not traced.

Hold without a driving cell
---------------------------

The last part of the model session removes every driving cell and takes the clock at the model's pin at once. The table gives, for the worst pin of each group at FF, the earliest time after the clock edge at the block's pin at which the data may change (with the 10 ps hold uncertainty), and the hold slack when the minimum input delay of 0 counts from the early arrival of the budget's reference register, 157.24 ps after the ``core_clk`` edge at the pin and 74.48 ps after the ``mac_clk`` edge.

.. list-table::
   :header-rows: 1

   * - group
     - worst pin
     - required (ps)
     - slack (ps)
   * - ``in_tdata``
     - ``in_tdata[14]``
     - 138.67
     - +18.57
   * - ``in_tkeep``
     - ``in_tkeep[7]``
     - 135.67
     - +21.57
   * - ``in_tuser``
     - ``in_tuser[19]``
     - 139.64
     - +17.60
   * - ``in_tlast``
     - ``in_tlast``
     - 131.20
     - +26.04
   * - ``in_tvalid``
     - ``in_tvalid``
     - 133.36
     - +23.88
   * - ``host_tready``
     - ``host_tready``
     - 115.94
     - +41.30
   * - ``up_tready``
     - ``up_tready``
     - 54.32
     - +20.16
   * - ``scan_in`` on ``core_clk``
     - ``scan_in[6]``
     - 148.42
     - +8.82
   * - ``scan_in`` on ``mac_clk``
     - ``scan_in[11]``
     - 57.75
     - +16.73

At SS the smallest slack is +16.25 ps (``scan_in[10]``). Models-1 had read down to -7.69 ps on these pins at FF, before hold was repaired with a 20 ps margin, which most input paths keep after extraction. With the specification's ``BUFx4_ASAP7_75t_L`` on every port the same pins meet hold as well (``in_tlast`` +32.27 ps at FF in the first table), as sign-off found in route-14.

Not compared
------------

The reset inputs were left out, because they carry only their bounds of one clock period, and so was ``scan_en``, which is held constant in both modes and has no arc in the views. The bound of each scan port against the other clock and the paths inside the block, which the model does not hold, were not compared either. The views' slew, capacitance and fanout limits, their pin capacitances and output slews, and loads other than the 10 fF of the constraints were not checked, nor was the LEF. No typical corner was compared, since no view is written for it. The views are written from the ``func`` constraints only, so their ``shift`` figures rest on the ``func`` arcs. The credit figures and the memory arrivals above come from path reports of the separate session, which read the same database and constraints but is not part of ``make model-compare``.

The block and the model can't share one session. With the database loaded, the wrapper fails to link because ``esw`` has no LEF master there, and a second ``read_db`` is refused. The router also has no command that drops one mode's constraints from a loaded database. Each corner therefore takes three sessions. The model session links the wrapper from Liberty alone and links it again to drop each mode's constraints, which the router allows.

Models-3 on the release 1.1 layout
----------------------------------

Run models-3 repeated ``make model-compare`` on the layout of route-16 (commit df520b9), in the clean checkout that route-16 built, with its own views. It took 41 s at 4 threads. The block sessions read +105.37 ps for setup at SS and +14.28 ps for hold at FF, where sign-off read +108.0 and +15.3 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - models-2 (route-14)
     - models-3 (route-16)
   * - inputs ``in_*``, ``up_tready``, largest difference
     - 0.5 ps
     - 0.5 ps
   * - ``host_tready``, largest difference
     - 0.2 ps
     - -1.8 ps
   * - ``scan_in``, largest difference
     - +2.5 ps
     - +2.4 ps for hold at SS, -2.6 ps for setup at FF
   * - outputs, differences
     - -4.1 to -18.9 ps
     - -4.0 to -14.6 ps
   * - ``core_clk`` mean arrival at the registers, SS and FF
     - 281.4 and 170.1 ps
     - 268.5 and 163.5 ps
   * - ``mac_clk`` mean arrival at the registers, SS and FF
     - 139.4 and 81.3 ps
     - 145.6 and 83.6 ps
   * - smallest input hold slack without a driver, FF
     - +8.8 ps (``scan_in[6]``)
     - +0.2 ps (``scan_in[14]``)
   * - smallest input hold slack without a driver, SS
     - +16.3 ps (``scan_in[10]``)
     - +2.0 ps (``scan_in[14]``)

A negative difference is a pessimistic model. The views read hold on the compared ``scan_in`` pins better than the block, by up to 2.3 ps at FF and 2.4 ps at SS, while the block itself keeps only +0.2 ps on ``scan_in[14]`` at FF without a driver. Every input keeps positive hold slack without a driver, and with the specification's driver the block meets hold by +15.3 ps (route-16). The other limits of the comparison, above, apply unchanged.

Models-4 on the release 1.2 layout
----------------------------------

Run models-4 repeated ``make model-compare`` on route-18 with its own views, each corner's view written in a session of its own with only that corner loaded, as before. It took 12 s at 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - models-3 (route-16)
     - models-4 (route-18)
   * - inputs ``in_*``, ``up_tready``, largest difference
     - 0.5 ps
     - 0.4 ps
   * - ``host_tready``, largest difference
     - -1.8 ps
     - -0.5 ps
   * - ``scan_in``, largest difference
     - +2.4 ps for hold at SS, -2.6 ps for setup at FF
     - +1.6 ps for hold at SS and FF, -3.4 ps for setup at SS
   * - outputs, differences
     - -4.0 to -14.6 ps
     - -4.1 to -21.2 ps
   * - ``core_clk`` mean arrival at the registers, SS and FF
     - 268.5 and 163.5 ps
     - 263.4 and 156.3 ps
   * - ``mac_clk`` mean arrival at the registers, SS and FF
     - 145.6 and 83.6 ps
     - 140.1 and 81.1 ps
   * - smallest input hold slack without a driver, FF
     - +0.2 ps (``scan_in[14]``)
     - +3.7 ps (``scan_in[6]``)
   * - smallest input hold slack without a driver, SS
     - +2.0 ps (``scan_in[14]``)
     - +25.8 ps (``in_tdata[14]``)

The views stay pessimistic on every output, by up to 21.2 ps on host egress at SS, which route-18's timing repair left with more slack inside the block than the views can show. They read hold on ``scan_in`` up to 1.6 ps better than the block, less than the 3.7 ps that the block keeps at FF without a driver. The other limits of the comparison, above, apply unchanged.

Models-5 on the release 1.4 layout
----------------------------------

Run models-5 repeated ``make model-compare`` on route-24 with its own views, written as before.

.. list-table::
   :header-rows: 1

   * - figure
     - models-4 (route-18)
     - models-5 (route-24)
   * - inputs ``in_*``, ``up_tready``, largest difference
     - 0.4 ps
     - -1.5 ps
   * - ``host_tready``, largest difference
     - -0.5 ps
     - -0.1 ps
   * - ``scan_in``, largest difference
     - +1.6 ps for hold at SS and FF, -3.4 ps for setup at SS
     - +1.7 ps for hold at FF, -9.5 ps for setup in ``shift`` mode
   * - outputs, differences
     - -4.1 to -21.2 ps
     - -4.2 to -20.9 ps
   * - ``core_clk`` mean arrival at the registers, SS and FF
     - 263.4 and 156.3 ps
     - 266.1 and 160.8 ps
   * - ``mac_clk`` mean arrival at the registers, SS and FF
     - 140.1 and 81.1 ps
     - 154.8 and 89.6 ps
   * - smallest input hold slack without a driver, FF
     - +3.7 ps (``scan_in[6]``)
     - -5.2 ps (``scan_in[9]``)
   * - smallest input hold slack without a driver, SS
     - +25.8 ps (``in_tdata[14]``)
     - -10.4 ps (``scan_in[9]``)

``scan_in[9]`` is the only input that misses hold without a driver. Hold repair runs with the specification's driver on every port, and with it the block meets hold by +11.8 ps at FF (route-24), so the repair saw no miss there. The next input without a driver is ``in_tuser[0]``, with +12.5 ps at FF. The views carry the requirement in their hold arcs and read it up to 1.7 ps better than the block. The other limits of the comparison, above, apply unchanged.

Models-6 on the release 2.0 layout
----------------------------------

Run models-6 repeated ``make model-compare`` on route-27 with its own views, written as before, each corner in a session of its own. Release 1.4, rebuilt from 73f3ce2 in the same session, gave models-5's clock means again (266.06, 160.78, 154.80 and 89.63 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - models-5 (route-24)
     - models-6 (route-27)
   * - inputs ``in_*``, ``up_tready``, largest difference
     - -1.5 ps
     - -0.3 ps
   * - ``host_tready``, largest difference
     - -0.1 ps
     - -0.1 ps
   * - ``scan_in``, largest difference
     - +1.7 ps for hold at FF, -9.5 ps for setup in ``shift`` mode
     - +3.0 ps for hold at SS, -4.1 ps for setup in ``shift`` mode
   * - outputs, differences
     - -4.2 to -20.9 ps
     - -4.2 to -15.3 ps
   * - ``core_clk`` mean arrival at the registers, SS and FF
     - 266.1 and 160.8 ps
     - 278.7 and 171.3 ps
   * - ``mac_clk`` mean arrival at the registers, SS and FF
     - 154.8 and 89.6 ps
     - 154.5 and 88.9 ps
   * - smallest input hold slack without a driver, FF
     - -5.2 ps (``scan_in[9]``)
     - +2.6 ps (``scan_in[3]``)
   * - smallest input hold slack without a driver, SS
     - -10.4 ps (``scan_in[9]``)
     - -2.5 ps (``scan_in[3]``)

The core clock's mean moved 12.6 ps later at SS and 10.5 ps later at FF, which the release's goal of 5 ps missed (runs/clock-tree-rework.rst); the MAC clock's moved by under 1 ps. ``scan_in[3]`` is the only input that misses hold without a driver, at SS only. With the specification's driver on every port the block meets hold by +14.3 ps at FF and +27.5 ps at SS (route-27). The views carry the requirement in their hold arcs and read it up to 3.0 ps better than the block. The other limits of the comparison, above, apply unchanged.
