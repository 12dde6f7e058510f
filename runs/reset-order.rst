Core and MAC resets that overlap
================================

The interface stated what a reset of one domain alone does, and at power-on both resets are asserted together, but resets that overlap later were neither specified nor tested. The rule was first written from the RTL into Eriskay-ESW interface, section Resets, subsection Core and MAC resets that overlap, and the bench was then run against it.

The rule
--------

The MAC reset clears the MAC side's open-frame flag, and the writer only requests the handshake once its own reset has ended, so no close beat can follow overlapping resets. Each side clears its Gray pointer only while the other side is seen in reset, and the reader always takes the synchronized write pointer before it acknowledges, so the FIFO comes out empty whichever pointer was cleared. The core reset clears the discard count. Counting the edges through the synchronizers and the handshake gives the time at which writing resumes, no later than 8 MAC cycles and 7 core cycles (27.5 ns) after the later release. An uplink frame reaches the FIFO no sooner than 266 core cycles after the core reset ends (the 256-cycle clear, the rise of ``in_tready``, and 9 cycles to the writer). The count therefore reads 0 whenever the MAC reset ends within 200 core cycles of the core reset.

The run
-------

``+test=reset_order`` runs 45 rounds, the three orders of assertion (core first, MAC first, together) against the same three orders of release, each pair at five phases. A phase is the time from the core edge before the later release to the next MAC edge, in five bins of 0.512 ns. Seed 1 released at offsets from 0.12 to 2.56 ns. Each round waits for an uplink frame open on ``up_*`` with an ingress beat on offer, and holds both resets together for 1 to 40 core cycles (overlaps of 1 to 3 cycles in six rounds), with each reset at least 4 cycles of its own clock. Nine rounds hold the MAC reset 350 core cycles or more past the core reset, while ingress and host egress run. Reset edges are kept at least 0.02 ns off every MAC and core edge.

The checks, beyond those of every run (``in_tready`` low in a core reset and rising after the clear, ``host_tvalid`` low and the first-beat flag, ``up_tvalid`` low in a MAC reset, frames against the model):

- no beat with ``up_tuser[0]`` in the whole run,
- ``up_tvalid`` low from the MAC reset until ``in_tready`` rises again after the core reset,
- no uplink frame from before the overlap leaves afterwards,
- every uplink frame taken 20 or more core cycles after the later release is sent whole, and every one taken while the MAC reset is still held is discarded,
- the discard count in a completion after each round lies within the model's bounds, and reads 0 when the MAC reset ended within 200 core cycles of the core reset.

Lines from the sign-off run's log::

   test reset_order, seed 1, core period 1.000 ns, mac period 2.560 ns, mac phase 2.418 ns
   asserted core first, released core first, MAC edge 0.32 ns after the core edge, gaps 25, 39 and 471 cycles, discard count 15 (13 to 15)
   asserted MAC first, released core first, MAC edge 0.40 ns after the core edge, gaps 30, 36 and 562 cycles, discard count 25 (25 to 26)
   asserted core first, released core first, MAC edge 0.76 ns after the core edge, gaps 31, 3 and 44 cycles, discard count 0 (0 to 0)
   9 rounds with the MAC reset held past the core reset's clear, 77 host frames sent meanwhile
   2573 frames and 21967 beats sent, 991 host and 1088 uplink frames checked, 0 cut uplink frames, 52449 cycles
   BENCH PASS

The run takes 52,449 core cycles and 0.55 s in the sign-off's bench.

Results
-------

The RTL passed every case and was not changed. Outside the sign-off command, a local build with the bench's options passed the run on seeds 1 to 300, each with its own MAC phase, and the four-state simulator passed it on seeds 1 to 8.

The sign-off command allows twelve bench runs, and the bench already had twelve. The two random runs (seeds 1 and 2) became one run of two rounds, with both resets held together for 48 core cycles between them, to make room.

.. list-table::
   :header-rows: 1

   * - sign-off function checks
     - before (README, release 1.3)
     - after
   * - bench runs
     - 12, no overlapping resets
     - 12 of 12, with ``reset_order``
   * - lines, branches
     - 100%, 100%
     - 100% (632), 100% (284)
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20, mutant 15 surviving as before
   * - bench bad copies that must fail
     - 15
     - 16

The "after" column is ``signoff run signoff/esw.toml --only lock,design,bench,coverage,mutants -j 4`` on the branch, which gave SIGNOFF PARTIAL with all five checks passed.

The checks on bad copies
------------------------

Each new check was run on a patched RTL copy:

.. list-table::
   :header-rows: 1

   * - copy
     - first error
   * - the open-frame flag kept through a MAC reset inside a core reset
     - ``BENCH ERROR up_tvalid high after overlapping resets before a new frame can have reached the uplink FIFO``, then ``beat with up_tuser[0] after overlapping core and MAC resets``
   * - the discard count kept by a core reset that comes during a MAC reset
     - ``BENCH ERROR unexpected host frame serial 138, 416 bytes, tuser 0x40``, the completion (``make bench-bad``)
   * - the bench's own window cut from 20 to 8 cycles after the later release
     - ``BENCH ERROR uplink frame serial 241, 117 bytes, tuser 0x00 arrived before serial 240 (uplink), which is missing or late``, and the completion's count outside its bounds, in each of 20 seeds

Only the second copy is kept, as ``tests/cases/bench_discard_count_kept.patch``. The first fails in the four-state simulator on an unknown ``up_tvalid`` at power-on, before any overlap, because power-on is itself an overlap and the kept flag starts unknown, so it would not show the close-beat check failing.

Faults of the bench
-------------------

The first version of the run failed on 4 of 200 further seeds (67, 87, 97 and 197), each with ``up_tvalid`` seen high at a MAC edge::

   24534100 mac_rst_n falls
   24534100 ns BENCH ERROR up_tvalid high after overlapping resets before a new frame can have reached the uplink FIFO

In all four the bench had asserted ``mac_rst_n`` in the time step of a MAC edge (a round fraction of the core period that met the seed's phase) and sampled ``up_tvalid`` before the reset had reached it. The reset edges now keep 0.02 ns off both clocks' edges. The random run's restart had the same fault on the core side and now asserts the resets 0.43 core cycles after an edge.

Not covered
-----------

- Resets that do not overlap at the pins but inside the synchronizers, the second asserted within three cycles of the first one's release, are not driven on purpose.
- A second overlap while the handshake of the first is still running, and ``up_tready`` held low across an overlap, are not driven.
- The time at which writing resumes is checked only through the frames that follow, at 20 core cycles, not at the 27.5 ns bound itself.
- Every run started with a power-on reset that held both resets together for 8 core cycles, about 3 MAC cycles, where the interface asks for 16. The bench now holds them for 16 MAC cycles, and sign-off's bench, coverage and mutant checks passed with it (run function-1.4: 12 of 12 runs, 100% of lines and branches, 29 of 30 and 20 of 20 mutants).
- The random run's second round runs at seed 1's MAC phase (1.763 ns), not at the 0.180 ns that a run of seed 2 had.
- ``tests/cases/bench_space_exact_fit.patch`` no longer applied to ``rtl/esw_lookup.v`` once the length rule went into the RTL, and ``make bench-bad`` stopped there. Its context was taken again from the new RTL, and all sixteen copies then failed their runs.
- Gate-level runs and the four-state reset simulation were not run on this branch, since the RTL did not change. The release runs ran both on the release layout.
