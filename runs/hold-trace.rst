Hold trace at FF, release 1.4
=============================

Sign-off hold at FF fell from +17.0 ps in release 1.3 (route-21) to +11.8 ps in release 1.4 (route-24 and route-26), in both modes. The path was read from route-26's sign-off timing reports at FF and traced on release 1.4's routed block rebuilt in this run, with the flow's extraction, and on release 1.3's routed block rebuilt from commit 41db0a2.

The path
--------

The worst path in release 1.4 runs from ``scan_in[9]`` through one hold cell (``hold5664``, ``BUFx4_ASAP7_75t_L``) to the scan input of ``u_delay_line.delay_stage[3].beat[264]``, the head of chain 9. It belongs to the input port class. The launch is the minimum input delay of 0 from the mean clock arrival, which the constraints take at ``u_uplink_fifo.ends[54].data[1]``. The capture clock passes the root, ``clkbuf_1_0__f_core_clk``, ``clkbuf_leaf_2_core_clk``, the gate of delay stage 3 and three buffers of its gated tree. A path from a port gets no common path credit, so the two clock paths are taken as parting at the clock port, and each pays its full derate. The capture arrives 20.2 ps after the reference. Without derates the two arrive within 0.6 ps of each other, and the path has +30.6 ps instead of +11.5 ps (flow's extraction).

::

                    0.0061    0.0004    0.1571 ^ u_uplink_fifo.ends[54].data[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0000    0.1571 v input external delay
     1   26.8697    0.0370    0.0246    0.1817 v scan_in[9] (in)
     1    0.5889    0.0086    0.0242    0.2059 v hold5664/Y (BUFx4_ASAP7_75t_L)
                    0.0123    0.0011    0.1773 ^ u_delay_line.delay_stage[3].beat[264]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0000    0.1873   clock reconvergence pessimism
                              0.0069    0.1941   library hold time
                                        0.0118   slack (MET)

Why 11.8 and not 17
-------------------

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction unless named)
     - release 1.3
     - release 1.4
   * - worst hold at FF, sign-off
     - +17.0 ps, delay line stage 6 to 7
     - +11.8 ps, ``scan_in[9]``
   * - ``scan_in[9]`` at sign-off
     - +24.4 ps
     - +11.8 ps
   * - head of chain 9
     - ``delay_stage[3].beat[251]``
     - ``delay_stage[3].beat[264]``
   * - capture after the reference
     - 29.2 ps
     - 16.1 ps
   * - hold cells on the path and their delay, port wire included
     - 3, 59.8 ps
     - 1, 31.0 ps
   * - this path on the tree's database and after global routing, estimated parasitics
     -
     - +21.0 ps and +25.4 ps
   * - this path on the routed block
     - +23.2 ps
     - +11.5 ps

The register pairs that set +17.0 ps in release 1.3 are still there at about +18 ps. The new worst is an input whose repair was judged on estimated wires. The port net of ``scan_in[9]`` is long (26.5 fF from the north edge to the cell beside the head), and both estimates before routing gave the port wire and the hold cell 44.7 to 46.0 ps, where the routed block gives 31.0 ps. Hold repair saw its margin of 20 ps met with one cell and stopped, and the routed wire took about 14 ps of it away. Release 1.3's head lay further behind its reference and took three cells, whose delay rests on cells and not on the long wire.

Fix at the cause
----------------

Each chain head should be a flop beside its ``scan_in`` pin, so that the port net is short and its delay no longer rests on the estimate, and the hold of the inputs should be repaired once more on the routed block with its extraction. The changed scan order (run record Scan links by cause) moved chain 9's head to ``u_recirc.hold[1].data[159]``, which reads +20.7 ps with two cells, and the worst hold of that layout is +17.7 ps on a delay-line pair (flow's extraction). That comes from the new order and not from a fix at the cause, and neither fix above was made. Sign-off was not run on the new layout.
