Recirculation space freed as a looped frame is read
===================================================

Eriskay-ESW interface said that a looped frame holds its whole reservation until its last beat is read, and the model followed it. The RTL frees the space sooner. In ``rtl/esw_recirc.v`` the free count is a register that loses a frame's reservation at dispatch's frame start (the E8 edge) and gains one beat for every beat that the arbiter takes from the buffer (``rd_valid & rd_ready``). The part of the reservation that the frame left unused (``head_slack``) is added with its last beat taken, or at once for a frame that stored nothing. ``rtl/esw_lookup.v`` compares ``need_short``, ``need_plain`` and ``need_long`` (registered at E5) with that register as the frame's first beat passes E7. A looped frame's next pass is therefore sampled while the frame is still being read, and what it still holds then depends on how many of its beats the arbiter has taken.

How many beats are taken before the sample
------------------------------------------

The arbiter takes the first beat of a stored frame in the cycle that loads stage 1. That beat reaches stage 6 after five more steps of the delay line, and E7 registers the frame's record in the sixth. A stored frame is read at one beat per cycle while the pipeline advances, so the arbiter has taken six beats, the first included, when the sample is made, and the free count already holds all six because it is updated at the edge after each take. The reading of six beats is therefore confirmed.

- Stalls do not change the count. Host egress, a full uplink FIFO and the editor's one-cycle holds all lower ``advance``, which stops the arbiter and the delay line together.
- ``squash`` skips a step of the delay line only while stage 1 holds a bubble behind a header that waits for its port beat. A stored frame read without a gap leaves no bubble, so it does not change the count either. A gap in the read would lower the count, and the free space with it.
- A frame of more than six beats still holds its reservation less six beats at the sample. A frame of six beats or fewer has had its last beat taken and its unused rest freed, so it holds nothing.
- A frame that was ahead in the buffer was read out whole before the frame's first beat was taken, so it holds only a new reservation of its own if it looped again. Beats of a stored frame read right behind a short frame, within the six takes, are freed before the short frame's sample. Ingress beats free nothing.

A monitor outside the repository read the arbiter, the lookup and the free count in seven runs (``recirc`` with the cases below, ``stalls``, ``random`` with seeds 1 and 2, ``workload``, ``vlan`` and ``config``). Of 5,625 samples of stored frames, 207 were of frames of seven beats or more, and the arbiter had taken exactly six of their beats before each. No sample came after more than six stored beats had been taken. Behind a frame of six beats or fewer, up to four beats of the next stored frame had been taken. At the second pass's sample it read a free count of 259 for the frame of 259 beats, 258 for 260 beats and 218 for 9,600 bytes. The monitor is not part of the bench, which may not look inside the block.

The cases
---------

The ``recirc`` run now ends its limit cases with frames that loop twice in an empty buffer, each followed by a loopback of 100 bytes that fits (``space_freed`` in ``tb/esw_tb.sv``). Address 171 loops twice through rewrite entries (tags 0x1A0 to 0x1A2) and then goes to peer 29. Address 172 is pushed (tag 0x1B0) and then rewritten (0x1B1) on its two loops. Address 162 is pushed on both loops and then goes to peer 27. The frames of 8,270 and 8,289 bytes also run with host egress ready in 60% of cycles. Frames of six and seven beats asking for 260 beats bound the beat count at which a frame still holds space. The last four cases send each two-beat length right behind a two-beat loopback of 8,192 bytes that holds 256 beats while the frame behind it is sampled for its first pass. The holder is read out and sent to peer 25 before the second pass, and the bench fails the case if the three frames did not follow each other at once.

.. list-table::
   :header-rows: 1
   :widths: 30 14 30 26

   * - frame
     - reservations (beats)
     - outcome by the RTL's rule
     - model as it stood
   * - 8,270 bytes (259 beats), two rewrites
     - 259, 259
     - peer 29, tag 0x1A2 (free 259 at the second sample)
     - exception function after one pass, tag 0x1A1
   * - 8,289 bytes (260 beats), two rewrites
     - 260, refused
     - exception function after one pass, tag 0x1A1 (free 258)
     - the same
   * - 9,600 bytes (300 beats), two rewrites
     - 300, refused
     - exception function after one pass, tag 0x1A1 (free 218)
     - the same
   * - 192 bytes (six beats), ``in_tuser`` 8,289 bytes, two rewrites
     - 260, 260
     - peer 29 (free 512)
     - exception function after one pass (case added after space-1)
   * - 193 bytes (seven beats), ``in_tuser`` 8,289 bytes, two rewrites
     - 260, refused
     - exception function after one pass (free 258)
     - the same
   * - two beats, ``in_tuser`` 8,192 bytes
     - 256, 256
     - peer 29
     - the same
   * - two beats, 8,193, 8,200 or 16,348 bytes
     - 257, 257 or 511, 511
     - peer 29
     - exception function after one pass
   * - two beats, 8,188 bytes, push then rewrite
     - 256, 256
     - peer 29, tag 0x1B1
     - the same
   * - two beats, 8,189 bytes, push then rewrite
     - 257, 257
     - peer 29, tag 0x1B1
     - exception function after one pass, tag 0x1B0
   * - two beats, 8,184 bytes, two pushes
     - 256, 256
     - peer 27, two tags pushed
     - the same
   * - two beats, 8,185 bytes, two pushes
     - 256, 257
     - peer 27, two tags pushed
     - exception function after one pass, one tag pushed
   * - two beats, 8,192 bytes, behind 256 held beats
     - 256, 256
     - peer 29 (the first pass fills the buffer exactly)
     - the same
   * - two beats, 8,193, 8,200 or 16,348 bytes, behind 256 held beats
     - refused
     - exception function, unchanged
     - the same

A model that dropped a frame's own reservation before its next pass, without the six beats, would admit the second pass of 260 beats and of 9,600 bytes, which the RTL refuses.

On the model as it stood (space-1)
----------------------------------

The ``recirc`` run with these cases ran on the model as it stood, in the simulator with the error limit raised to 1,000. It failed with 14 errors, two for each of seven cases: the frame of 259 beats, with and without host stalls, the two-beat frames of 8,193, 8,200 and 16,348 bytes, 8,189 bytes with one push and 8,185 bytes with two. Each came out of the block at its peer, where the model expected the exception function after one pass, and the second error of each pair is the expected frame that never came::

   loop length 8270, looped twice, 8270 bytes: serial 1502
   21213500 ns BENCH ERROR unexpected host frame serial 1502, 8270 bytes, tuser 0x1d
       expected for serial 1502: 8270 bytes, tuser 0xbf, no recirculation space, passes 1
   23404500 ns BENCH ERROR 1 expected frames missing after 3000 cycles (0 waiting to be sent)
   loop length 8193, looped twice, 64 bytes: serial 1514
   28536500 ns BENCH ERROR unexpected host frame serial 1514, 64 bytes, tuser 0x1d
       expected for serial 1514: 64 bytes, tuser 0xbf, no recirculation space, passes 1
   loop length 8185, pushed twice, 60 bytes: serial 1526
   40799500 ns BENCH ERROR unexpected host frame serial 1526, 68 bytes, tuser 0x1b
       expected for serial 1526: 64 bytes, tuser 0xbf, no recirculation space, passes 1

The cases of 260 beats, 9,600 bytes, 8,192 bytes, 8,188 and 8,184 bytes and all four cases behind the held beats passed, as did every earlier case of the run. The model added the frame's whole previous reservation to the space that the next pass asks for, which refuses a two-beat frame from 8,193 bytes and the frame of 259 beats, where the RTL has freed all of the first or six beats of the second.

The model's rule (space-2)
--------------------------

The model now works out what a looped frame still holds when its next pass is admitted. A frame whose last pass stored six beats or fewer holds nothing, and a longer one holds its last reservation less ``BEATS_TAKEN_BEFORE_SAMPLE`` (6), the beats that the arbiter takes while the first beat goes from the arbiter to E7. Space held by other frames still comes from the bench, which sets it by hand in the cases where another frame holds space. In the cases behind 256 held beats the second pass is predicted only once the holder has been read out, through the bench's pass hold, released by the first beat of the peer frame that follows. The RTL was not changed.

The frames of six and seven beats were added after space-1. With them, the ``recirc`` run gave these results:

.. list-table::
   :header-rows: 1

   * - model
     - errors
     - cases failed
   * - as it stood
     - 16
     - the seven of space-1, and six beats asking for 260
   * - corrected, constant 6 (space-2)
     - 0
     - none
   * - constant 5
     - 6
     - 259 beats with and without host stalls, six beats asking for 260
   * - constant 7
     - 2
     - seven beats asking for 260

The run passed with 1,643 frames in 28,901 cycles.

Sign-off's function checks (space-3)
------------------------------------

The sign-off command ran lock, design, bench, coverage and mutants on the corrected model and the unchanged RTL, at 4 threads, in about 6 minutes. It ended SIGNOFF PARTIAL, as ``--only`` gives, with every check that ran passed::

   PASS  bench        16 of 16 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 152 s
           note: survivor 15 (all): rtl/esw_regfile_64x64.v:12: u_uplink_fifo.storage[0].u_regfile.write_enable stuck at 1 at pin wen_in of u_uplink_fifo.storage[0].u_regfile.u_macro

.. list-table::
   :header-rows: 1

   * - figure
     - space-3
   * - bench runs passed
     - 12 of 12, 1.98 s of simulation together
   * - line coverage
     - 100% (632 of 632)
   * - branch coverage
     - 100% (284 of 284)
   * - mutants caught
     - 29 of 30, the survivor the uplink FIFO's write enable stuck at 1 as before; 20 of 20 in control logic

Not covered
-----------

- The model's rule rests on a stored frame being read without a gap in its first six beats. The buffer is specified to read one beat per pipeline cycle (Eriskay-ESW specification, section Recirculation) and the monitor saw no gap, but no proof covers it. A gap would leave the free count lower than the model's, so the RTL would refuse where the model admits.
- The model holds no account of the other frames in the buffer. Where another frame holds space, the bench gives the model its figure by hand, and the cases here keep it simple: the holder is unread at the first sample and gone at the second. Beats of a stored frame read right behind a short frame, which are freed before the short frame's sample, are in no case at a limit.
- The monitor that counted the beats taken before each sample is a scratch module outside the repository, since the bench may not look inside the block.
