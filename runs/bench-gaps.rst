Testbench gaps: looped frames, recirculation limits, the close beat and the survivor
====================================================================================

Four gaps of the top-level testbench were closed from Eriskay-ESW interface. The tests were written from the interface document by someone other than the RTL's author. Where the document was silent, the rule was first written into it (sections Configuration, Destination, Where requests meet and Resets), and the RTL was then run against it. Each new check has a patched RTL copy under ``tests/cases/bench_*.patch`` on which its run must fail (``make bench-bad``), and the earlier bench passed seven of the eight copies made for these checks.

Looped frames and configuration
-------------------------------

Each pass of a looped frame counts as a frame for the configuration rule, so a rewritten bucket, key mask, default action or exception function applies to a pass that passes the arbiter after the configuration frame and not to one before it. The ``config`` run rewrites each of the four between passes in three orders, forced by timing (configuration frame before pass 2, between passes 2 and 3, after all passes). The bench fails if a frame did not follow the one before it at once, so the order it checks is the order that happened. The RTL passed. The copy in which the arbiter takes a waiting ingress frame ahead of a complete stored frame fails (``BENCH ERROR unexpected host frame serial 148``).

Recirculation limits
--------------------

The ``recirc`` run now fills the 512-beat buffer exactly (a second frame asking for the 212 free beats is admitted and one asking for 213 is refused, plain, pushed and popped), refuses a third pass that would push or pop and checks that the frame leaves unchanged, and piles looped frames up behind paused ingress.

The 32-descriptor limit cannot be reached from the ports. Complete stored frames go ahead of ingress, so only the frames that were on their way from the arbiter to the buffer wait there at once, and a count over every run and 12,000 random looped frames never saw more than 6 descriptors in use. The interface document states this, and the bench checks that no frame of the pile-up is refused. The descriptor limit itself is therefore not exercised.

The new check that a reservation is held until its frame is read out failed on the RTL. A looped frame with an ``in_tuser`` length of 9,600 bytes and only 10 beats was followed by one that asked for 300 beats before the first was read out. The RTL admitted the second frame, because it freed the unused part of a reservation as soon as the first frame's last beat was stored::

   9724500 ns BENCH ERROR unexpected host frame serial 295, 128 bytes, tuser 0x19
       expected for serial 295: 128 bytes, tuser 0xbf, no recirculation space, passes 0

The RTL was changed to the document's rule. A first change carried the unused part of each reservation in its descriptor (10 bits in each of 32 descriptors). It passed the run, but it added about 120 um2 of cells after synthesis, and the floorplan, which is sized from the netlist at 50% utilization, then grew to a die of 226.8 x 162.0 um, over the frozen outline. The reservation of a frame is its stored length in whole beats, which the descriptor already holds, so the final change computes the unused part when the frame reaches the read port, from the descriptor's length and beat count, and frees it with the frame's last beat read, or at once for a frame that stored nothing (``rtl/esw_recirc.v``). The run passed, the die stayed at 223.776 x 159.840 um, and ``tests/cases/bench_slack_freed_early.patch`` restores the early freeing and fails the run.

The close beat
--------------

The earlier bench tolerated a beat with ``up_tuser[0]`` within 2,000 cycles of any reset and never required one. The interface document now states when the close beat is sent: once for a core reset that finds an uplink frame open on ``up_*``, after the reset has ended, and never for a MAC reset or with no frame open. The bench requires it for each frame that a core reset cuts after its first beat was sent, and rejects it anywhere else. The ``core_reset`` run cuts four 1,500-byte uplink frames and also resets with the uplink idle, and ``mac_reset`` rejects any close beat. Both passed on the RTL. Copies that send the beat with no frame open, after a MAC reset, or never, each fail.

The surviving mutant
--------------------

Mutant 15 holds the write enable of the uplink register files at 1. The almost-full flag rises at 60 entries in use and reaches the pipeline's advance through a register, so at most 61 of 64 entries are ever in use and the entry at the write pointer never holds a beat still to be read. The mutant is therefore taken as equivalent, and the specification (section Uplink FIFO) gives this reasoning. The bench may not look inside the block, so every core cycle of every run checks the bound that follows at the ports: no more than 74 uplink beats taken on ingress and not yet sent (61 in the FIFO, 2 on the MAC side, 11 in the pipeline). The peak seen was 73. The copy with the almost-full flag at 63 fails (``BENCH ERROR 75 uplink beats taken on ingress and not yet sent, over 74``). The mutant still counts as a survivor.

Results
-------

Sign-off's function checks on the RTL with the reservation fix (``signoff run --only lock,design,bench,coverage,mutants``): bench 16 of 16, coverage 100% of lines (631) and branches (284), mutants 29 of 30 and 20 of 20 in control logic, mutant 15 surviving. ``make bench-bad``: all fifteen copies fail their run. The 12 runs take about 7 s together.

Not covered
-----------

- The port-level bound on the uplink FIFO catches an overfill only while the pipeline is also full. The exact invariant would need an assertion inside the FIFO, which the bench may not reach.
- The FIFO's full flag can never rise, so it is protection that no test can reach.
- A loopback with an ``in_tuser`` length of 0 reserves nothing and is dropped whole. The interface document does not cover this length, and no test sends it.
- Core and MAC resets that overlap after power-on are neither specified nor tested.
- The arbiter waits for a stored frame's second beat to be fetched, so for a few cycles after a frame is stored an ingress frame can still go first. The document gives no time for "stored", and the tests keep a margin of 30 cycles.
