Uplink after a core reset, and the uplink latency bound
=======================================================

After a core reset alone the uplink FIFO's reader acknowledged the writer only once its output register, its skid and the close beat had left on ``up_*``. Each of those transfers needs ``up_tready``, so while the MAC held ``up_tready`` low the writer stayed halted and discarded every uplink frame that the block took after its clear. The pointer path that sets the uplink latency had no bound of its own, and the testbench's latency run read 19 cycles where the worst ``mac_clk`` phase gives 20. This record covers the mend in the RTL, the test, the latency run, the new bound, and the block and the compact laid out again and signed off. The large level is not laid out, and takes the same RTL.

The loss and its mend
---------------------

The reader's ``copy`` of the synchronized write pointer waited for ``flushing & drained & ~open_frame``. It now follows the request by one MAC cycle whatever ``up_tready`` does, and the acknowledgement one cycle after that. A new register, ``closing``, set by the copy, holds back every load until the beats already in the output register and skid have left and, for a frame still open, the close beat after them. With ``up_tready`` high the uplink sends the same beats as before. After a core reset alone the writer is halted for no more than 9 core cycles and 7 MAC cycles after the reset (Eriskay-ESW specification, section Clocks, resets and crossings), well before ``in_tready`` rises (Eriskay-ESW interface, section Core reset alone).

The ``core_reset`` run now starts with the case of the fault, twice: ``up_tready`` high one MAC cycle in four while a 640-byte uplink frame is sent, so that some beats have left and the next waits on ``up_*`` 40 cycles after its first beat; then ``up_tready`` low, a core reset of 6 cycles 20 cycles later, the configuration frame again after the clear, six uplink frames of 33 to 128 bytes each followed by a host frame of 33 to 64 bytes, and ``up_tready`` high 300 cycles after the last of them. The second time a 64-byte frame is read ahead with ``up_tready`` low and none of it sent. The host frames must leave while the uplink is paused, the uplink frames must then leave whole, exactly one close beat must come for the part-sent frame and none for the other, and the completion that follows must read a count of 0. The window in which the bench accepts a close beat now adds the time that ``up_tready`` was low after the reset.

The bench at this commit on a copy of the RTL before the mend (run bf-1, ``signoff run --only design,bench``) fails the run in both cases, as described:

::

   1016500 ns BENCH ERROR unexpected   host frame serial 16, 64 bytes, tuser 0x40
       first difference at byte 15: expected 0x00, seen 0x06
   41004500 ns BENCH ERROR 7 expected frames missing after 40000 cycles (0 waiting to be sent)
       missing uplink serial 4: uplink, 39 bytes, tuser 0x00, passes 0
   ...
   uplink paused across a core reset, short frame on the MAC side: 0 close beats, discard count 0
   121708500 ns BENCH ERROR unexpected   host frame serial 37, 320 bytes, tuser 0x40

With the mend every run passes, and the run prints ``uplink paused across a core reset, long frame on the MAC side: 1 close beats, discard count 0`` and the same with 0 close beats for the short frame. Three of the sixteen bench-bad copies patched the reader's old expressions and no longer applied. They were made again on the new reader with the same faults, and each fails its run (``make bench-bad`` on the four uplink FIFO copies): the copy without a close beat in ``core_reset`` (an uplink frame joined to the next), the copy that closes at every core reset in ``core_reset`` (``up_tuser[0]`` with no uplink frame open), the overfill copy in ``uplink`` (75 beats in flight, over 74), and the unchanged MAC-reset copy in ``mac_reset``.

Latency run
-----------

The bench measured each first-beat latency from the model's ingress time, a ``time`` field of whole nanoseconds, while the core edges fall at the half nanosecond, so every latency read 0.5 ns short: the uplink's worst was 18.734 ns, 19 cycles. It now measures from its own record of the transfer edge. With periods of 1.0 and 2.56 ns the core edges take 64 phases against ``mac_clk``, 40 ps apart, and a frame sent one cycle later moves 25 phases on. Two sweeps (L4 port in beat 1 and in beat 2) aim an uplink frame at each phase from the measured lag between a send and its transfer, and the run fails unless all 64 are reached. In the ``latency`` run every sweep reached 64 of 64 phases in 64 frames, and the worst uplink latency is 19.234 ns, 20 cycles, against 19.24 ns by the specification's derivation at zero delay. ``latency_cycles`` is now 20 on every level, the bound of the specification. The sweep runs at the bench's exact periods and has no ppm offset between the clocks.

Pointer path bound
------------------

At the worst phase the first uplink beat leaves 9.0 + 4 x 2.56 = 19.24 ns after the first ingress beat, plus the pointer's path into the first synchronizer stage, that stage's setup and the lead of the ``core_clk`` arrival at the pointer register over the ``mac_clk`` arrival at the stage. For 20 cycles those three must stay within 760 ps. ``constraints/func.sdc`` now bounds the path from ``u_uplink_fifo.write_gray`` to ``u_uplink_fifo.u_write_pointer_sync.first_stage`` to 300 ps, ignoring clock latency, and ``make pointer-path`` reports all three terms for each bit at SS, TT and FF with sign-off's parasitics, and stops over 760 ps. ``make pointer-path-bad`` sees it stop (FLW-0995) on constraints in which ``core_clk`` reaches the block 600 ps late (883.9 ps at SS on the first layout).

Worst bit at each corner, in ps, on the routed layouts:

.. list-table::
   :header-rows: 1

   * - level, run
     - corner
     - path
     - setup
     - ``core_clk`` at the pointer
     - ``mac_clk`` at the stage
     - total of 760
     - slack of the 300 ps bound
   * - ``esw``, route-37
     - SS
     - 110.8
     - 33.6
     - 307.5
     - 170.4
     - 281.5
     - +155.6
   * - ``esw``, route-37
     - TT
     -
     -
     -
     -
     - 202.1
     -
   * - ``esw``, route-37
     - FF
     -
     -
     -
     -
     - 159.0
     -
   * - ``esw-compact``, route-38
     - SS
     - 115.1
     - 34.7
     - 307.3
     - 149.8
     - 307.3
     - +150.2
   * - ``esw-compact``, route-38
     - TT
     -
     -
     -
     -
     - 217.1
     -
   * - ``esw-compact``, route-38
     - FF
     -
     -
     -
     -
     - 167.8
     -

So the first uplink beat leaves at most 19.24 + 0.31 = 19.55 ns after the first ingress beat on either layout, 20 cycles.

Function on three levels
------------------------

Sign-off's lock, design, bench, coverage and mutant groups at 863e770 (runs fn-41e, fn-41c, fn-41l, ``-j 4``) pass on every level: coverage 100% of 634 lines and 284 branches, 29 of 30 mutants and 20 of 20 in control logic, ``parser_beats_per_kcycle`` 1000 and ``latency_cycles`` 20. The one survivor is release 3.1's, the uplink FIFO register file's write enable stuck at 1. On the block two control mutants hung rather than failed, which counts as caught. The drawn mutants were not compared with fn-40's, whose folders are gone.

Layout
------

Both laid-out levels were built again from synthesis at 8 threads. Synthesis gives 23,553 cells (23,545 at sign-off's count) against 23,467 before.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ufr-1
     - the RTL and the constraints alone
     - block: sign-off's electrical check fails on ``scan_in[6]``, which meets chain 6's head, the spare flop ``spare_01_flop_0``, with no cell between, and hold is +6.9 ps on that path, under the +10 ps goal; clock trees 3.62 mW, power 73.71 mW. Compact: every check but the record; port registers within 17.0 ps at SS after one edit of the routed stage, power 73.20 mW.
   * - ufr-2
     - a buffer at each input pin before global placement, and a delay-line slice over 100 um cut into parts of one buffer each instead of the tree builder's own tree
     - block: the gate's weak output on two distant buffers put the core tree's skew at 141.4 ps at SS (80.3 ps before), with 35,503 um of clock wire as before; compact: the routed stage left ``u_dispatch.user[5]`` 26.5 ps from the mean and stopped the build. Both changes were taken out.
   * - ufr-3
     - a buffer at each input pin before global placement
     - block: electrical passes, hold +13.1 ps; clock trees 3.55 mW, power 73.70 mW. Compact: power 73.29 mW, port registers 17.7 ps.
   * - route-37, route-38
     - a buffer at each ``scan_in`` pin that meets logic, placed once the chains are ordered at the tree stage, so that placement and tree stay those of ufr-1
     - see below

Route-37 and route-38 run the flow as ufr-1 up to the tree (the block's tree report gives the same 777 core buffers), and add the ``scan_in`` buffers (10 on the block, 13 on the compact) with the hold repair that follows. On both every sign-off check passes but the goals named below and the record, which ``--record`` renews. Their LEF views are byte for byte route-27's and route-35's, so the pins, the obstructions and the bands are as the chip has them.

.. list-table::
   :header-rows: 1

   * - figure
     - block, route-27
     - block, route-37
     - compact, route-35
     - compact, route-38
   * - setup at SS, ``func``
     - +137.7 ps
     - +138.4 ps
     - +148.5 ps
     - +132.6 ps
   * - sign-off hold at FF and SS
     - +14.3, +27.5 ps
     - +15.1, +30.2 ps
     - +18.0, +37.6 ps
     - +12.2, +31.2 ps
   * - port registers from the mean
     - 38.2 ps
     - 31.9 ps
     - 13.8 ps
     - 16.1 ps at SS, 13.9 at TT, 14.6 at FF
   * - power at SS, workload
     - 73.24 mW
     - 73.74 mW
     - 73.02 mW
     - 73.27 mW
   * - clock trees
     - 3.24 mW
     - 3.62 mW
     - 3.31 mW
     - 3.44 mW
   * - drop: sign-off, solve even, worst quarter
     - 10.1, 13.55, 17.62 mV
     - 9.83, 14.59, 18.48 mV
     - 10.3, 13.45, 15.81 mV
     - 10.4, 13.88, 15.93 mV
   * - global-route overflow
     - 131
     - 53 (M3 42, M5 10, M6 1)
     - 11
     - 18 (M3 9, M4 1, M5 6, M6 2)
   * - wire
     - 465,439 um
     - 474,540 um
     - 374,040 um
     - 382,139 um
   * - placed cells, hold cells
     - 30,804, 2,177
     - 31,002, 2,154
     - 31,361, 2,927
     - 31,139, 2,655

Why the clock trees grew
------------------------

``make clock-tree-report`` on route-27 (rebuilt byte for byte from 76881de, run r27-ref2) and on route-37 gives 692 and 777 core tree buffers, and 30,194 and 35,266 um of core clock wire. Counted below each clock gate, the buffers rose from 601 to 643 and the wire from 27,207 to 31,502 um, of which the delay-line slices took 33 buffers and 1,566 um and the configuration unit's function registers 27 buffers and 1,922 um. A delay-line slice is one gate with 32 flops; on route-27 the largest spread of a slice's flops was 84.4 um, on route-37 ten slices spread over 100 um (up to 142.7 um), and the tree script leaves such a slice the tree builder's own tree of three to six buffers instead of one buffer at the middle of its flops. The function registers behind one gate spread the same way. The netlist of both units is that of route-27; only the placement moved. ``make power-groups`` on both runs' sign-off power:

::

   group                           route-27 cells   mW     route-37 cells   mW
   clock tree buffers                        735  3.036              828  3.398
   clock gates                               304  0.205              304  0.222
   registers                               10605  7.288            10606  7.441
   other logic                             16381  5.224            16508  5.104
   hold cells                               2177  0.275             2154  0.294
   memories                                    8 27.168                8 27.235
   total with the memory estimates                73.243                  73.741

Two attempts at the cause were judged and not kept. Cutting a wide slice into parts with a buffer each (ufr-2) hung two distant buffers on the slice gate's weak output and raised the core tree's skew to 141.4 ps at SS, with the clock wire as before. A leaf diameter of 150 um instead of 70 (est-d150) took 14 buffers and 0.02 mW off at the estimate after the tree. The placement itself decides the spread, and no setting of the placer keeps the registers of one gate together. Release 2.0's goals on the clock trees' power (at most 3.40 mW) and on the whole power (at most 73.55 mW), and the compact's power goal (at most 73.24 mW), are therefore missed on these layouts and stand as open rows in ``signoff/pending``.

Pending rows
------------

``signoff/pending`` gains the three goals missed on the new layouts, each with its figure and cause: ``esw:goals:clock_power_mw`` (3.62 mW against at most 3.40), ``esw:goals:power_mw`` (73.74 mW against at most 73.55) and ``esw-compact:goals:power_mw`` (73.27 mW against at most 73.24), and the same goals of the two trial changes, which include their bases' configurations. The ``tool:`` rows of the trial changes' frozen M1 item were tried again with sign-off 1.6d and stay: the check still counts each V1 via that a change adds on a cell's M1 pin (27 on the block's trial, 22 on the compact's), and ``scripts/check_m1_held.py`` finds the merged M1 of each change equal to its base's.

Trial changes
-------------

The trial changes are anchored on named spare clusters and were run again on the new bases (``make eco-signoff`` with ``--record``). On route-37 the block's first failed sign-off's electrical check on three pins: the flag's flop in cluster 03 drives its next scan link and the next flag's AOI22 in cluster 33, and that output reached 0.34 ns of slew at SS against 0.32. A spare ``BUFx4`` of cluster 03 now drives the far branch, so the change touches 27 nets, one more than on route-27, and its ``nets_rerouted`` target follows. The compact's passed electrical on route-38 as it stood.

Release run and CI
------------------

Run route-39, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` on a clean clone of b88633d with no build folder, an empty HOME and the specification's files beside it, took 38 minutes 58 seconds and ended with exit status 2:

::

   SIGNOFF FAIL esw (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 10 passed, 0 failed
   SIGNOFF OPEN esw-trial (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults
   m1_held: PASS (merged M1 equal, 458423 polygons)
   SIGNOFF FAIL esw-compact (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 9 passed, 0 failed
   SIGNOFF OPEN esw-compact-trial (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults
   m1_held: PASS (merged M1 equal, 402611 polygons)
   lef_levels: PASS (signal pins on the same edges, layers and shapes, in the same order, ...)

Under the release bars the open goals count as failures, so the block and the compact fail on their power goals alone; without them each is OPEN with every other check passing, the record among them. The block passes ``make own-block-held`` against route-37's hashes, and the compact's four files are route-38's:

::

   89dbd5be31d697728ae9af0f85ad7b6e3bc187424b0bc319ae033aa3040aa002  base/6_final.def
   227389dd91de1046d9648ab1d230e3a9ccc7064291e413d7fd956bb85b11712d  base/6_final.v
   cf9e6b04c7810b8c25c966743749c9d093d59467ed17b3f9bcb34fe63fa0e31b  base/scan_chains_cts.txt
   b5edea856dcf4f5cd5f3d8a403749950b5c89a83ba8e97c135543d78f84705cd  base/views/esw.lef      (route-27's)
   c4b28b711c9a7184711e10f95401dfb69a05e613e5ff1b2da175c147c55ab83d  compact/6_final.def
   b608e6ee999e6df156a8252a6396ab76ac316170cb4c3e7a5fa2c699c99f60aa  compact/6_final.v
   9ca09ebec02c7b71a783a74c531133e337e3d1e2db6c8ca0fc3600a123c154aa  compact/scan_chains_cts.txt
   173313370b98a02fe184c397ce3336ab406a45c718905b3dfad2dec5da5d1f6c  compact/views/esw.lef   (route-35's)

CI (``.ci/run``, that is ``make ci``) on a clean clone of d85a6a6 with an empty HOME and the specification's files beside it, alone on the machine (run ci-8): 22 passed, 0 failed of 22 steps in 6 minutes 45 seconds, the lanes taking 403, 243 and 283 seconds. The large level's lane runs its function groups, the bench-bad copy, equivalence of its placed netlist with the changed RTL and its four-state RTL run, all passing. Run ci-9 on 7c2961a, after which only documents change, gave 22 passed, 0 failed in 7 minutes 13 seconds (lanes 432, 255 and 336 seconds).

Not done, and what stays open
-----------------------------

- Release 2.0's power goals on the block and the compact's power goal are missed on the new layouts, and stand as open rows. The cause is traced to the placement's spread of gated register banks; the two attempts at it were not kept, and no placer setting was found that keeps a gate's registers together.
- The compact's global route is one track over its pass line on M4 (18 tracks in all); the line is the project's own and sign-off does not read it.
- The halt's bound after a core reset alone is derived from the RTL; the bench cannot see it at the ports, since ``in_tready`` is low throughout, and checks its consequence.
- The phase sweep has no ppm offset between the clocks.
- The large level takes the changed RTL and is not laid out, so its pointer path has no routed figure yet.
- The testbench stays outside the specification's lock. The RTL changed before it was locked again.
- The mutants drawn by fn-41 were not compared with fn-40's draw.
