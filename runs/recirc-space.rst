Recirculation space freed as a looped frame is read
===================================================

Eriskay-ESW interface said that a looped frame holds its whole reservation until its last beat is read, and the model followed it. The RTL frees less late than that. In ``rtl/esw_recirc.v`` the free count is a register that loses a frame's reservation at dispatch's frame start (the E8 edge) and gains one beat for every beat that the arbiter takes from the buffer (``rd_valid & rd_ready``). The part of the reservation that the frame left unused (``head_slack``) is added with its last beat taken, or at once for a frame that stored nothing. ``rtl/esw_lookup.v`` compares ``need_short``, ``need_plain`` and ``need_long`` (registered at E5) with that register as the frame's first beat passes E7. A looped frame's next pass is therefore sampled while the frame is still being read, and what it still holds then depends on how many of its beats the arbiter has taken.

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

The ``recirc`` run now ends its limit cases with frames that loop twice in an empty buffer, each followed by a loopback of 100 bytes that fits (``space_freed`` in ``tb/esw_tb.sv``). Address 171 loops twice through rewrite entries (tags 0x1A0 to 0x1A2) and then goes to peer 29. Address 172 is pushed (tag 0x1B0) and then rewritten (0x1B1) on its two loops. Address 162 is pushed on both loops and then goes to peer 27. The frames of 8,270 and 8,289 bytes also run with host egress ready in 60% of cycles. The last four cases send each two-beat length right behind a two-beat loopback of 8,192 bytes that holds 256 beats while the frame behind it is sampled for its first pass. The holder is read out and sent to peer 25 before the second pass, and the bench fails the case if the three frames did not follow each other at once.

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
