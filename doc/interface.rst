Eriskay-ESW interface
=====================

Eriskay-ESW takes Ethernet frames on one 256-bit AXI4-Stream, looks each frame up in a hashed flow table and sends it to the uplink, to a function on the host side, or back through the block for another pass. This document gives what is seen at the ports and in the registers, exactly enough to verify the block from it. Sizes and pipeline are in the Eriskay-ESW specification.

Ports
-----

All three streams follow AXI4-Stream. Byte ``n`` of a beat is ``tdata[8n+7:8n]``, and the first byte of a frame is byte 0 of its first beat. Every beat but the last has ``tkeep`` all ones, and the last has ``tkeep`` equal to ``2**k - 1`` for the ``k`` bytes it holds (1 to 32). Multi-byte fields of a frame are in network order, first byte most significant.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``mac_clk``
     - in
     - 1
     -
     - MAC clock, 390.625 MHz, asynchronous to ``core_clk``
   * - ``mac_rst_n``
     - in
     - 1
     - async
     - MAC reset, active low
   * - ``in_tvalid``
     - in
     - 1
     - core
     - ingress beat valid
   * - ``in_tready``
     - out
     - 1
     - core
     - ingress ready
   * - ``in_tdata``
     - in
     - 256
     - core
     - ingress data
   * - ``in_tkeep``
     - in
     - 32
     - core
     - ingress byte enables
   * - ``in_tlast``
     - in
     - 1
     - core
     - last beat of a frame
   * - ``in_tuser``
     - in
     - 22
     - core
     - first-beat flag and frame attributes (below)
   * - ``host_tvalid``
     - out
     - 1
     - core
     - host egress beat valid
   * - ``host_tready``
     - in
     - 1
     - core
     - host egress ready
   * - ``host_tdata``, ``host_tkeep``, ``host_tlast``
     - out
     - 256, 32, 1
     - core
     - host egress beat
   * - ``host_tuser``
     - out
     - 9
     - core
     - destination and flags (below)
   * - ``up_tvalid``
     - out
     - 1
     - mac
     - uplink egress beat valid
   * - ``up_tready``
     - in
     - 1
     - mac
     - uplink egress ready
   * - ``up_tdata``, ``up_tkeep``, ``up_tlast``
     - out
     - 256, 32, 1
     - mac
     - uplink egress beat
   * - ``up_tuser``
     - out
     - 1
     - mac
     - frame cut short by a core reset; the MAC discards it
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - scan chain ends; in functional mode ``scan_out`` shows the last flop of each chain and its value is not specified

``in_tuser`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - source function
   * - 6
     - origin: 1 for wire receive, 0 for host transmit
   * - 20:7
     - frame length in bytes
   * - 21
     - first beat: 1 on the first beat of a frame, 0 on every other beat

Bits 20:0 are read on the first beat only.

``host_tuser`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - destination function
   * - 6
     - completion of a configuration frame
   * - 7
     - exception: the frame went to the exception function
   * - 8
     - first beat: 1 on the first beat of a frame, 0 on every other beat

Bits 7:0 are constant over a frame.

A frame starts with a beat that has ``in_tuser[21]`` set and ends with the beat that has ``in_tlast`` set. A beat that arrives where a frame should start, but has ``in_tuser[21]`` clear, is accepted and dropped, and so is every beat after it up to and including the next one with ``in_tlast``. Such beats are the rest of a frame that a core reset cut short (section Resets). Inside a frame ``in_tuser[21]`` is not read.

Ethernet frames are 64 to 9,600 bytes. A shorter frame of two beats (33 to 63 bytes) is handled like any other, and a frame of one beat (32 bytes or less) is accepted and sent to the exception function unless it is a configuration frame that is executed, which returns as its completion. The length in ``in_tuser`` is read only for a loopback, to admit it and to reserve recirculation space (section Destination). A frame whose beats hold a different length is otherwise forwarded as received.

Every port is registered inside the block. ``in_tready`` and ``host_tvalid`` are register outputs gated by ``core_rst_n``, and ``up_tvalid`` is a register output gated by the MAC side's reset. ``host_tready`` and ``up_tready`` reach the pipeline only through registered enables, and a skid stage on each ready path absorbs the beat that is already on its way.

Frame processing
----------------

Parsing
~~~~~~~

The parser reads the first three beats of a frame.

- Destination MAC address: bytes 0 to 5.
- Tags: a TPID of 0x8100 or 0x88A8 at byte 12 starts an outer tag, whose VLAN ID is the low 12 bits of bytes 14 and 15. A second such TPID at byte 16 starts an inner tag (bytes 18 and 19). Further tags are not parsed. The tag count is 0, 1 or 2, and the EtherType follows the last tag at byte 12, 16 or 20.
- An absent tag is keyed as VLAN ID 0xFFF, which 802.1Q reserves, so an untagged frame never matches an entry for a tagged one.
- IPv4 (EtherType 0x0800): the IP header starts after the EtherType. The protocol is its byte 9. The header length is ``IHL`` times 4 bytes, from the low nibble of its byte 0.
- IPv6 (EtherType 0x86DD): the next header is its byte 6, and the header is 40 bytes. Extension headers are not parsed.
- L4 destination port: bytes 2 and 3 after the IP header, taken only when the protocol is 6 (TCP) or 17 (UDP), for IPv4 also only when ``IHL`` is 5 or more and the fragment offset (low 13 bits of bytes 6 and 7) is zero, and only when both bytes lie within the frame. Otherwise the port is keyed as 0.
- Non-IP frames have IP version code 0 and protocol 0. The port lies at byte 36 to 85, in beat 1 or 2, and never straddles two beats.

Key
~~~

The key is 105 bits. Each function has a key mask of eight bits, one for each field. A field whose mask bit is 0 is zero in the key.

.. list-table::
   :header-rows: 1

   * - key bits
     - field
     - mask bit
   * - 5:0
     - source function
     - 0
   * - 6
     - origin
     - 1
   * - 54:7
     - destination MAC address (byte 0 in bits 54:47)
     - 2
   * - 66:55
     - outer VLAN ID (0xFFF when absent)
     - 3
   * - 78:67
     - inner VLAN ID (0xFFF when absent)
     - 4
   * - 80:79
     - IP version code: 0 none, 1 IPv4, 2 IPv6
     - 5
   * - 88:81
     - IP protocol or IPv6 next header
     - 6
   * - 104:89
     - L4 destination port
     - 7

Flow table
~~~~~~~~~~

The table has ``SUBTABLES`` subtables (a parameter of ``esw``, 1 to 3, default 2; the define ``ESW_SUBTABLES`` in a level's design file sets it, 3 for ``esw-large``), each of 256 buckets of two 128-bit entries, so 512 entries a subtable. Subtable ``s`` is indexed by the hash ``h_s`` of the masked key ``K``. The key is cut into fourteen bytes, ``c_i = K[8i+7:8i]`` for ``i`` 0 to 12 and ``c_13 = {7'b0, K[104]}``, and

``h_s = c_0 ^ rotl8(c_1, s) ^ rotl8(c_2, 2s mod 8) ^ ... ^ rotl8(c_13, 13s mod 8)``

where ``rotl8(c, r)`` rotates the byte ``c`` left by ``r`` bits. So ``h_0`` is the plain XOR of the fourteen bytes.

An entry is:

.. list-table::
   :header-rows: 1

   * - entry bits
     - field
   * - 104:0
     - key, with the masked fields zero
   * - 105
     - valid
   * - 127:106
     - action (below)

A bucket is 256 bits, way 0 in bits 127:0 and way 1 in bits 255:128. An entry matches when it is valid and its key equals the masked key in all 105 bits. Of the matching entries, subtable 0 way 0 wins, then subtable 0 way 1, then subtable 1 way 0, and so on. With no match, the source function's default action applies.

Action
~~~~~~

An action is 22 bits, in an entry and in a default-action register alike.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - destination kind: 0 uplink, 1 peer function, 2 loopback, 3 exception
   * - 7:2
     - peer function
   * - 9:8
     - VLAN operation: 0 none, 1 push, 2 pop, 3 rewrite
   * - 21:10
     - VLAN ID

Destination
~~~~~~~~~~~

The first rule that applies sends the frame:

#. A configuration frame that is executed (below) goes to host egress, to its source function, with the completion flag, unchanged.
#. A frame of one beat, a frame read back from recirculation with its overrun flag, an action of kind 3, a push onto a frame with two tags, and a loopback that can't be admitted, go to host egress, to the exception function, with the exception flag, unchanged.
#. Kind 0 goes to the uplink, kind 1 to host egress with the peer function as destination, kind 2 into recirculation. The VLAN operation is applied on the way.

A loopback is admitted when the frame has made fewer than two extra passes, its ``in_tuser`` length is 33 to 16,348 bytes, a descriptor of 32 is free, and the recirculation buffer (512 beats of 32 bytes) has room for ``ceil(L / 32)`` beats, where ``L`` is the ``in_tuser`` length, plus 4 for a push or minus 4 for a pop of a tagged frame. That space is reserved as the frame is admitted. Each beat is freed as the arbiter takes it from the buffer, and the part of the reservation that the frame left unused is freed with its last beat, so a frame that holds fewer beats than its ``in_tuser`` length asks for keeps that part until it has been read out. A refused loopback keeps the edits of its earlier passes, and the VLAN operation of the refused pass is not applied. A frame that runs past its reservation has the excess dropped, and comes back with an overrun flag that sends it to the exception function. A frame read back from recirculation keeps its source function and origin, and counts one more pass. The arbiter takes a stored frame only once its last beat is stored, and then before the next ingress frame.

The free space that admits a frame is counted once six pipeline cycles have passed, starting with the cycle in which the frame's first beat passed the arbiter. Pipeline cycles stop while the pipeline stalls. Every beat that the arbiter took from the buffer in those six cycles has been freed by then, whichever frame it belongs to, while ingress beats free nothing. A stored frame is read at one beat per pipeline cycle, so when a looped frame's next pass is counted its first six beats have been freed. A frame of more than six beats then still holds its reservation less six beats, and a frame of six beats or fewer holds nothing. In an otherwise empty buffer a frame of 259 beats that loops twice is admitted both times, with 259 beats free for its second pass, and a frame of 260 beats is refused on its second pass, with 258 free. A frame of two beats is admitted on each of its passes at any ``in_tuser`` length up to 16,348 bytes when no other frame holds space.

The length limits keep every reservation between one beat and 511 beats at the frame's own length, and 14 bits hold every stored length. On a later pass the length read is the one stored with the frame, after the edits of its earlier passes. It can be 32 bytes or less only for a frame that overran or has one beat, which goes to the exception function in any case. It can reach 16,349 bytes only after a push of 16,345 to 16,348 bytes, and that pass is then refused. Outcomes of a loopback of two or more beats on its first pass, by ``in_tuser`` length ``L``:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - ``L`` (bytes)
     - reservation (beats)
     - outcome
   * - 0 to 32
     - none
     - host egress, to the exception function, with the exception flag, unchanged
   * - 33 to 16,348
     - ``ceil(L' / 32)``, where ``L'`` is ``L``, ``L + 4`` for a push or ``L - 4`` for a pop of a tagged frame
     - recirculation with the VLAN operation applied, when a descriptor and the space are free, otherwise as above. A frame with more beats than its reservation comes back cut to it, with the overrun flag, and goes to the exception function.
   * - 16,349 to 16,383
     - none
     - host egress, to the exception function, with the exception flag, unchanged

Release 1.2 lacks the length limits. They came with release 1.3 as a metal-only change, and from release 1.4 they are part of the RTL (Eriskay-ESW specification, section Loopback length limits).

The descriptor limit is never reached. Because complete stored frames go ahead of ingress, the frames that wait in the buffer at any time are only those that were on their way from the arbiter to the buffer when the arbiter last took an ingress frame. With frames at least two cycles apart there are only a few of them, far fewer than 32.

From a MAC reset until the MAC side has left it and acknowledged the writer's request (section Resets), frames for the uplink are discarded whole and counted. The handshake after a core reset alone ends before ``in_tready`` rises, so it discards none.

VLAN operations
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - operation
     - 0 tags
     - 1 tag
     - 2 tags
   * - push
     - inserts 0x8100 and a TCI of the VLAN ID (PCP and DEI 0) at byte 12
     - the same, in front of the tag
     - exception function, unchanged
   * - pop
     - unchanged
     - removes bytes 12 to 15
     - removes bytes 12 to 15
   * - rewrite
     - unchanged
     - replaces the low 12 bits of bytes 14 and 15
     - replaces the low 12 bits of bytes 14 and 15

A push makes the frame 4 bytes longer, and one beat longer when its last beat held more than 28 bytes. A pop makes it 4 bytes shorter, and one beat shorter when its last beat held 4 bytes or fewer.

Ordering
~~~~~~~~

Frames leave each egress in the order in which their first beats passed the arbiter. Frames on different egresses are not ordered with each other. Ingress and recirculation frames meet only at the arbiter, which switches at frame boundaries and prefers a complete stored frame. Stored frames are taken in the order in which they were stored.

Latency
~~~~~~~

With the block idle and both egresses ready, the first beat of a frame leaves host egress 10 core cycles after it was transferred on ingress, and leaves the uplink at most 20 core cycles after, counted from transfer edge to transfer edge. The first beat of a popped frame needs the first four bytes of its second beat, so a gap on ingress between those two beats delays it. The key of a frame waits for the beat that holds its L4 port, so a gap on ingress before that beat delays the frame, and the frames just ahead of it in the pipeline, by up to the length of the gap. A frame never waits for its own last beat, except in recirculation.

Throughput
~~~~~~~~~~

The pipeline takes one beat per cycle with a new frame at most every two cycles. It stalls as a whole when host egress is not ready, when the uplink FIFO (64 beats) is full, and for one cycle for each push whose last beat held more than 28 bytes, which makes the frame one beat longer. A pop that meets an ingress gap inside its frame runs one beat behind for the rest of that frame, and can then need one such cycle too. Ingress also waits for one cycle after a frame of one beat, and while a stored frame is taken. No frame, from ingress or from recirculation, starts in the pipeline cycle that follows a frame of one beat.

Configuration
-------------

A configuration frame is untagged and has EtherType 0x88B5 at byte 12. It is executed only when its origin is host transmit and its source function equals the administrative function. Any other frame with this EtherType is ordinary traffic.

Beat 0 is the header, whose bytes 14 to 31 are reserved. Each following beat is a record when its ``tkeep`` is all ones. A last beat with fewer bytes is not executed. Records are executed in order.

.. list-table::
   :header-rows: 1

   * - opcode (bits 7:0)
     - record
     - fields
   * - 0x00
     - no operation
     -
   * - 0x01
     - bucket write
     - subtable in bits 15:8, bucket index in bits 23:16; the next beat is the whole bucket, written as it stands. A subtable of ``SUBTABLES`` or more writes nothing, and its data beat is still taken.
   * - 0x02
     - key mask
     - function in bits 13:8, mask in bits 23:16
   * - 0x03
     - default action
     - function in bits 13:8, action in bits 53:32
   * - 0x04
     - exception function
     - function in bits 13:8
   * - 0x05
     - administrative function
     - function in bits 13:8

Other opcodes write nothing. A bucket write whose data beat is not a full beat writes nothing. Reserved bytes and record bits that no field uses are ignored, and the completion returns them unchanged, except header bytes 14 and 15, which carry the discard count.

The completion is the configuration frame itself, sent on host egress to its source function with the completion flag. Bytes 14 and 15 of its first beat are replaced by the count of uplink frames discarded since the last core reset, which saturates at 65,535. The completion has the frame's length, so a frame shorter than 16 bytes carries only the part of the count that it holds.

A record applies to every frame whose first beat passes the arbiter after the configuration frame, including a later configuration frame, and to none before it. Each pass of a looped frame counts as a frame here, so a record can apply to the later passes of a frame and not to its earlier ones. So a change of the administrative function decides whether the next configuration frame runs, and a change of the exception function applies to the frame directly behind.

Registers
---------

.. list-table::
   :header-rows: 1

   * - register
     - count
     - width
     - reset value
   * - key mask
     - one for each of 64 functions
     - 8
     - 0xFF (every field keyed)
   * - default action
     - one for each of 64 functions
     - 22
     - 0 (uplink, no VLAN operation)
   * - exception function
     - 1
     - 6
     - 0
   * - administrative function
     - 1
     - 6
     - 0
   * - uplink discard count
     - 1
     - 16
     - 0
   * - flow table buckets
     - ``256 * SUBTABLES``
     - 256
     - 0 (cleared after each core reset)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two records in one frame, or in successive frames, write one register or bucket
     - the later record's value stays
   * - a bucket write and a lookup of that bucket
     - the lookup sees the write if its frame is behind the configuration frame, else the old bucket; they never use the SRAM in one cycle
   * - an ingress frame and a complete stored frame at a frame boundary
     - the stored frame goes first
   * - frames for host egress from different sources (peer, exception, completion)
     - pipeline order
   * - recirculation write and read
     - alternate cycles, two beats at a time, with no effect on order
   * - uplink frames while the uplink FIFO is full
     - the pipeline stalls; nothing is dropped
   * - a key that matches in several ways
     - the fixed priority above
   * - a configuration frame that writes the bucket, key mask, default action or exception function that the next pass of a looped frame uses
     - the pass uses the new value if it passes the arbiter after the configuration frame, and the old one if before, in the arbiter order given under Destination

Resets
------

Each domain's reset is asserted asynchronously and released through a synchronizer in that domain. No port takes a transfer while the logic behind it is in reset. At power-on both resets must be asserted together for at least 16 cycles of ``mac_clk``, which clears the uplink FIFO's pointers. Later, each reset must last at least 4 cycles of its own clock.

Core reset alone
~~~~~~~~~~~~~~~~

``in_tready`` falls as the reset is asserted, so no beat is taken on the first edge of the reset. Frames in the pipeline and in recirculation are lost, ``host_tvalid`` falls (a frame in progress on host egress ends without ``tlast``), and every register returns to its reset value. After release the block clears all buckets, which takes 256 core cycles, and then raises ``in_tready``, so that the first beat can be taken at the 260th rising edge of ``core_clk`` after ``core_rst_n`` is released.

The source keeps the beat that it was offering and, after the reset, sends the rest of the frame. Those beats are dropped, because the first of them has ``in_tuser[21]`` clear, and the next frame is taken whole. The first host egress beat after the reset has ``host_tuser[8]`` set. A receiver that sees ``host_tuser[8]`` while a frame is open drops the open frame.

On the uplink, the MAC side goes on sending what the uplink FIFO holds until the writer's request reaches it, no later than 4 core cycles and 4 MAC cycles after the reset has ended. It then discards the entries that it has not read and acknowledges, without waiting for ``up_tready``. The beats that it has already read, two at most, still leave, and if an uplink frame is then open on ``up_*`` (its first beat transferred and its beat with ``up_tlast`` not), the MAC side ends it with one more beat that has ``up_tlast`` and ``up_tuser[0]`` set. No later entry is sent before these beats. The ``up_tdata`` and ``up_tkeep`` of this close beat are not specified. Uplink writes resume with the next frame after the acknowledgement, no later than 9 core cycles and 7 MAC cycles after the reset has ended, and so before ``in_tready`` rises. A core reset alone therefore discards no uplink frame that the block takes after it, however long ``up_tready`` stays low.

The close beat is the only beat with ``up_tuser[0]`` set. It follows the leading beats of the frame as they were sent, comes after the reset has ended and once ``up_tready`` has taken the beats ahead of it, and is sent at most once for each core reset and never while no uplink frame is open. A beat reaches the uplink FIFO no sooner than 9 core cycles after its transfer on ingress, or 8 for the last beat of a pop that makes the frame one beat shorter. A frame whose last ingress beat was transferred fewer than 9 core cycles (8 for such a pop) before the reset was asserted, or not at all, can therefore never be completed, and once its first beat has been sent it always ends with the close beat. A frame that was whole in the uplink FIFO may be sent whole, ended early by the close beat, or lost.

MAC reset alone
~~~~~~~~~~~~~~~

``up_tvalid`` falls as the reset is asserted. A frame that was open on ``up_*`` is left unfinished, and the MAC, which is in reset as well, drops it. No beat with ``up_tuser[0]`` is sent for a MAC reset, and the first uplink beat after it starts a frame. The uplink FIFO is emptied. The core side stops writing, and discards and counts frames for the uplink, the one in progress included, until the MAC side has left reset and acknowledged. Writing resumes with the next frame after that, no later than 8 MAC cycles and 7 core cycles after the MAC reset has ended. Host egress and recirculation go on.

Every uplink frame that ends with ``up_tuser[0]`` clear is whole and correct. Around a reset, frames for the uplink may be missing, a core reset can end one early with the close beat, and a MAC reset can leave one unfinished.

Core and MAC resets that overlap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After power-on the two resets may overlap in any order: one asserted while the other is held, and released in either order or together. The core side's ports then behave as for a core reset alone, whatever the MAC reset does. ``in_tready`` falls as ``core_rst_n`` is asserted and rises after the 256-cycle clear that follows the core reset (section Core reset alone), also while ``mac_rst_n`` is still asserted. ``host_tvalid`` is low during the core reset, host egress carries frames again once ``in_tready`` has risen, and its first beat after the core reset has ``host_tuser[8]`` set.

The uplink follows the rules of a MAC reset. ``up_tvalid`` falls as ``mac_rst_n`` is asserted, and the frame open on ``up_*`` at that point is left unfinished. It stays low after the MAC reset ends until the core reset has ended too and the handshake has run. No beat with ``up_tuser[0]`` is sent for overlapping resets, because the MAC reset clears the MAC side's record of an open frame and the writer's request cannot reach the MAC side before the core reset has ended. The uplink FIFO is emptied, so the first uplink beat after the resets starts a frame whose first beat was transferred on ingress after the core reset.

The core reset clears the discard count, so frames discarded under a MAC reset that began earlier are not counted. From the end of the core reset the core side discards and counts every uplink frame, the one in progress included, until the MAC side has acknowledged. Writing resumes with the next frame, no later than 8 MAC cycles and 7 core cycles after the later of the two resets has ended. An uplink frame reaches the FIFO no sooner than 9 core cycles after ``in_tready`` has risen. The count read after the resets is therefore 0 when the MAC reset ends no more than 200 core cycles after the core reset.

The order of assertion decides what the uplink sends before both resets are asserted:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - asserted
     - ports until both resets are asserted
   * - core reset first
     - ``in_tready`` and ``host_tvalid`` fall with the core reset. The MAC side goes on sending what the uplink FIFO holds until the MAC reset is asserted, so a frame that was whole in the FIFO may be sent whole.
   * - MAC reset first
     - ``up_tvalid`` falls with the MAC reset. Ingress and host egress go on, and uplink frames are discarded and counted until the core reset is asserted.
   * - together
     - no transfer is offered or taken on any port from the first edge of the resets

The order of release decides what the ports do while one reset is still held, and what the discard count reads afterwards:

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - released
     - ports while the other reset is held
     - discard count after the resets
   * - MAC reset first
     - ``up_tvalid`` stays low while the core reset is held, and the MAC side sends nothing from the FIFO
     - 0
   * - core reset first
     - ``in_tready`` rises after the clear and host egress runs. Uplink frames are discarded and counted until writing resumes after the MAC reset.
     - uplink frames that reached the FIFO before writing resumed, 0 if the MAC reset ends within 200 core cycles of the core reset
   * - together
     - none
     - 0

Every uplink frame sent after the resets ends with ``up_tuser[0]`` clear and is whole and correct.
