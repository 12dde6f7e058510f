Eriskay-ESW specification
=========================

Eriskay-ESW is the embedded function switch of a four-host 100 GbE SmartNIC. It takes wire receive and host transmit traffic on one 256-bit AXI4-Stream, looks each frame up in a hashed flow table, applies a VLAN push, pop or rewrite, and sends the frame to the uplink, to a function on the host side, or back through a recirculation buffer for another pass (hairpin loopback). It is one flat hardened block, top module ``esw``, on ASAP7 with the metal stack cut to M1 to M7. The pipeline runs on a 1.0 GHz core clock, and uplink traffic leaves on a 390.625 MHz MAC clock.

Ports, frame formats, registers, reset behaviour and the outcome of requests that meet are specified in Eriskay-ESW interface and are not repeated here.

Design
------

The block is laid out flat. At about 52,000 cells and eight macros a flat run places and routes quickly, and every timing path and the whole IR-drop budget stay at one level.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - instance
     - module
     - function
   * - ``u_core_reset``, ``u_mac_reset``
     - ``esw_reset_sync``
     - asynchronous assertion and two-stage synchronous release of ``core_rst_n`` and ``mac_rst_n``
   * - ``u_ingress``
     - ``esw_ingress``
     - port register and skid, holds ``in_tready`` low during a core reset, while the flow table is cleared, and for one cycle after a one-beat frame, and drops the rest of a frame that a core reset cut short
   * - ``u_arbiter``
     - ``esw_arbiter``
     - chooses ingress or recirculation at frame boundaries, a complete stored frame first, and starts no frame in the cycle after a one-beat frame
   * - ``u_parser``
     - ``esw_parser``
     - extracts destination MAC, up to two VLAN tags, EtherType, IP protocol and L4 destination port
   * - ``u_lookup``
     - ``esw_lookup``
     - masks and hashes the key, reads one bucket in every subtable, compares the ways, selects by priority and applies the default action on a miss
   * - ``u_config``
     - ``esw_config``
     - executes configuration frames and holds the per-function and global registers
   * - ``u_delay_line``
     - ``esw_delay_line``
     - flop stages that carry beats from stage 1 to stage 7 while the lookup runs
   * - ``u_editor``
     - ``esw_editor``
     - applies the VLAN operation according to the parsed tag count
   * - ``u_dispatch``
     - ``esw_dispatch``
     - chooses the destination, reserves recirculation space and counts passes
   * - ``u_recirc``
     - ``esw_recirc``
     - 16 KB recirculation buffer in two 256x256 SRAMs with 32 frame descriptors
   * - ``u_host_egress``
     - ``esw_host_egress``
     - output register and skid of host egress, and the first-beat flag
   * - ``u_uplink_fifo``
     - ``esw_uplink_fifo``
     - 64-entry asynchronous FIFO to ``mac_clk`` with the reset handshake and MAC-side read-ahead

Kit cells and macros are instantiated only in five wrappers: ``esw_sram_256x256`` (``fakeram7_256x256``), ``esw_regfile_64x64`` (``fakeregfile_64x64``), ``esw_clock_gate`` (``ICGx1_ASAP7_75t_L``), ``esw_sync`` (two-stage synchronizer) and ``esw_reset_sync``.

The pipeline advances on one registered enable, ``advance``, which is computed a cycle ahead from the host egress skid, the uplink FIFO's almost-full flag and the editor's hold request. While it is low, every stage from the ingress output through the editor holds. Every frame therefore sees the same latency from its first beat to its action. Stage registers are clocked through clock gates enabled by ``advance``. SRAM read data are valid only in the cycle after the read. Every read is captured in that cycle even during a stall, and the stalled stage then takes the captured copy. Bubbles travel through the pipeline as invalid slots. The one exception is a header whose L4 port lies in a beat still to come. While the parser waits for that beat, a bubble behind the header is dropped (``squash``): the parser, lookup, configuration and delay-line stages hold, and the editor gets an empty slot. The key is therefore complete at E4 of the frame's own timing whatever gaps ingress leaves, and only its latency grows.

Pipeline
--------

Edges are counted from E0, the edge at which the first ingress beat is transferred.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - edge
     - register written
     - unit
   * - E0
     - ingress port register
     - ingress
   * - E1
     - arbiter output, which is parser stage 1 (beat 0)
     - arbiter
   * - E2
     - header class, tag count, EtherType, IP version and protocol, and L4 offset, decoded from beat 0
     - parser
   * - E3
     - L4 port when it lies in beat 1
     - parser
   * - E4
     - L4 port when it lies in beat 2, key complete for every frame
     - parser
   * - E5
     - masked key hashed, SRAM address sampled by every subtable, the frame's registers captured, configuration writes applied
     - lookup, configuration
   * - E6
     - way compares and their actions
     - lookup
   * - E7
     - priority select and miss default, action register, recirculation fit bits
     - lookup
   * - E8
     - editor output, beat 0
     - editor
   * - E9
     - host egress register, uplink FIFO entry and Gray write pointer, or recirculation write stage
     - dispatch, host egress, uplink FIFO, recirculation
   * - E10
     - first host egress transfer
     -

A configuration record writes its register at the E5 edge of its own beat, and every frame captures all the registers it uses (key mask, default action, exception function, administrative function) at its own E5 edge. This gives the order stated in Eriskay-ESW interface, section Configuration.

Latency
~~~~~~~

Latency runs from the transfer of the first ingress beat to the transfer of the first egress beat, for a frame that enters an idle block with every egress ready. The specification's bound is 20 core cycles.

On host egress the first beat is transferred at E10, after 10 cycles.

On the uplink the FIFO entry and the Gray write pointer are written at E9 (9.0 ns). The pointer is stable about 0.1 ns later, and at the worst phase of ``mac_clk`` it just misses a MAC edge. Four MAC edges follow (two synchronizer stages, the output register and the transfer), and the first beat is transferred at 9.0 + 0.1 + 4 x 2.56 = 19.3 ns, within 20 cycles with 0.7 ns to spare. The latency is 20 cycles at that phase, and 17 at the best one. This holds only with read-ahead. The MAC side reads the register files at the read pointer in every cycle, and the data are already read when the synchronized pointer shows a new entry. A read started after that would add a MAC cycle and give 22 cycles. A stage added before E9 must therefore be taken out elsewhere.

The bound holds while the pointer's path into the first synchronizer stage, that stage's setup and the lead of the ``core_clk`` arrival at the pointer registers over the ``mac_clk`` arrival at the stage stay within 20 - 9.0 - 4 x 2.56 = 0.76 ns together. The path is bounded to 300 ps in ``func``, which leaves 0.46 ns for the setup and the clock offsets. ``make pointer-path`` reports the three terms of each bit at SS, TT and FF with sign-off's parasitics, and fails over 0.76 ns.

A popped frame keeps this latency. Its first output beat needs the first four bytes of its second input beat, which the editor takes from stage 6 in the same cycle. Only a gap on ingress between the two beats delays it.

Throughput
~~~~~~~~~~

The block carries 200 Gb/s of receive plus transmit traffic and a quarter more for hairpin passes, 250 Gb/s in all. On 256-bit beats that needs at least 0.98 GHz. The core clock of 1.0 GHz carries 256 Gb/s at one beat per cycle.

The shortest frame (64 bytes) is two beats, and a new header arrives at most once every two cycles. The worst header (two VLAN tags and a 60-byte IPv4 header) puts the L4 port in beat 2. The key of a two-beat frame is then completed while the next frame's first beat is decoded. Fields are captured per frame, not per beat position. The port is taken only from the frame's own beat that holds it, counted from its first beat. A frame that ends before that beat keys its port as 0, so a following frame's beat never supplies it. Because a one-beat frame would break the two-cycle spacing, ingress holds ``in_tready`` low for one cycle after it, and the frame goes to the exception function unless it is a configuration frame that is executed, which returns as its completion. That gap alone can be lost: the arbiter may take a stored frame in the next cycle, and after a stall the ingress skid can hold the next header right behind the one-beat frame. The arbiter therefore starts no frame, from either source, in the pipeline cycle after a one-beat frame.

Each flow-table SRAM is single ported, and a lookup reads it at most every other cycle. A bucket write uses the SRAM in the slot of its own data beat at E5. That slot never carries a first beat, so a write never meets a lookup read. The recirculation buffer is written and read on alternate cycles, two beats (512 bits) at a time, which gives one beat per cycle in each direction. The uplink drains one beat per MAC cycle, 0.39 beats per core cycle, which is more than the workload run's share of uplink beats. The causes of a stall are listed in Eriskay-ESW interface, section Throughput.

Flow table
----------

Each subtable is one ``fakeram7_256x256`` of 256 buckets, and a bucket holds two 128-bit entries (105-bit key, valid bit and 22-bit action). The key, hash, entry format and priority are given in Eriskay-ESW interface, section Flow table. A lookup reads one bucket in every subtable at E5, compares every way at E6 and selects at E7. The macros have no bit mask, so a configuration write replaces a whole bucket. After each core reset every bucket is cleared, all subtables in parallel, in 256 cycles before ``in_tready`` rises.

The parameter ``SUBTABLES`` sets the number of subtables. It changes the entry count, the macro count, the width of the key compare and priority select and, through the outline rule, the die size. Throughput and latency stay the same, because the compare and the select keep their stages E6 and E7 at any count. A level's design file sets the parameter through the define ``ESW_SUBTABLES``, and it is 2 where the file sets none. The block and the compact take ``design.json`` (two subtables), and the large-table derivative takes ``design-large.json`` (three). No testbench overrides the parameter. The testbench reads the same define and builds its model with that count.

.. list-table::
   :header-rows: 1

   * - ``SUBTABLES``
     - entries
     - flow-table macros
     - ways compared
     - macros in the block
   * - 1
     - 512
     - 1
     - 2
     - 7
   * - 2 (default, ``esw`` and ``esw-compact``)
     - 1,024
     - 2
     - 4
     - 8
   * - 3 (``esw-large``)
     - 1,536
     - 3
     - 6
     - 9

The kit's behavioural model of ``fakeram7_256x256`` ORs each write into the old word, and that of ``fakeregfile_64x64`` has other ports than its LEF. Every simulation therefore uses the project's own models in ``tb/macros``, which write plainly, carry the LEF's pin names and give unknown read data in a cycle that follows no read.

Recirculation
-------------

The recirculation buffer holds 512 beats of 32 bytes (16 KB) in two ``fakeram7_256x256``, each with its own address. Beats alternate between the two macros in stream order, so a frame may start in either and a frame with an odd number of beats wastes no read slot. The buffer is written and read on alternate cycles, two beats at a time, and a stored frame can be read while others are written.

Admission follows the rule in Eriskay-ESW interface, section Destination. The lookup samples the free space and descriptor count in the cycle ending at the frame's E7 edge, and dispatch reserves the frame's beats in the cycle ending at its E8 edge. Frames are at least two cycles apart, and the next frame's sample sees the reservation. The largest frame with a push (9,604 bytes) needs 301 beats and always fits an empty buffer. The free count gains each beat as the arbiter takes it from the buffer, and the part of a reservation that the frame left unused with its last beat. A looped frame's first beat needs six pipeline steps from the arbiter to its E7 sample, so six of its beats have been freed when its next pass is sampled. Beats past a frame's reservation are dropped, and the frame is flagged as overrun.

The buffer cannot deadlock the pipeline. A frame is admitted only with its whole length reserved. Its writes are never refused, and dispatch never waits for the buffer. The arbiter takes a stored frame only once all of it is stored, and then reads one beat per cycle whenever the pipeline advances. The pipeline itself waits only for host egress, the uplink FIFO, the editor's one-cycle holds and the port beat of an ingress frame, none of which depends on the buffer. Because a frame makes at most two extra passes, the arbiter's preference for stored frames holds off ingress only until the stored frames have drained.

Uplink FIFO
-----------

The uplink FIFO holds 64 beats: ``tdata`` in four ``fakeregfile_64x64`` of 64 bits each, and ``tlast`` with the end-byte count in a 64 x 6 flop array. The core side writes an entry at E9 and counts the entries in use against the synchronized read pointer. That pointer lags the MAC side's reads, so the count is never below the true one. The almost-full flag rises once 60 entries are in use, and it reaches ``advance`` through a register, so the pipeline writes at most one more beat. No more than 61 entries are therefore ever in use.

The entry at the write pointer therefore never holds a beat that the MAC side has still to read. A register-file write to that entry which the FIFO does not count, such as one from a write enable held at 1, changes nothing at the ports.

The MAC side reads ahead and holds up to two beats in its output register and skid. The pipeline holds up to eleven beats from the ingress register to the editor: the ingress register and its skid, stages 1 to 8, and the beat that a pop running one beat behind keeps. Seen from the ports, no more than 74 uplink beats that were transferred on ingress have yet to leave on ``up_*``. The testbench checks this bound in every core cycle of every run, over frames of one pass that no reset has touched, and counts each frame's beats only up to its length on the uplink.

Clocks, resets and crossings
----------------------------

All logic runs on ``core_clk`` except the uplink FIFO's read side and the ``up_*`` port, which run on ``mac_clk``. The two clocks are asynchronous.

Each reset is asserted asynchronously and released through ``esw_reset_sync`` in its own domain. Control registers take a synchronous reset from the synchronized reset, because ASAP7's scan flops have no asynchronous reset. Only the two reset synchronizers use asynchronous flops, and they stay out of the scan chains. Datapath registers have no reset. ``in_tready`` and ``host_tvalid`` are their registers gated by the raw ``core_rst_n``, and ``up_tvalid`` is its register gated by the MAC reset synchronizer's output. No transfer is therefore offered or taken on the first edge of a reset.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - crossing
     - from
     - to
     - scheme
   * - Gray write pointer, 7 bits
     - ``core_clk``
     - ``mac_clk``
     - two-stage synchronizer (``esw_sync``)
   * - Gray read pointer, 7 bits
     - ``mac_clk``
     - ``core_clk``
     - two-stage synchronizer
   * - ``tdata`` in the four register files
     - ``core_clk``
     - ``mac_clk``
     - written and read on separate clocks inside the macros, read only behind the synchronized write pointer
   * - ``tlast`` and end-byte count, 64 x 6 flop array
     - ``core_clk``
     - ``mac_clk``
     - qualified crossing, read only behind the synchronized write pointer
   * - reset handshake (each side's reset state, acknowledge)
     - both
     - both
     - two-stage synchronizers
   * - ``core_rst_n``, ``mac_rst_n``
     - outside
     - own domain
     - reset synchronizer

In ``func`` every path between the two clocks is bounded by a maximum delay of one ``core_clk`` period (1.0 ns), the shorter period, and is never cut by a full false path or clock group. The bound keeps the bits of a Gray pointer within one write cycle of each other, and lets a flop-array entry settle long before the synchronized pointer that qualifies it can be seen. The Gray write pointer's path into its first synchronizer stage has a tighter bound of its own, 300 ps, which the uplink latency sets (section Latency). Each reset input is bounded by one period of its own clock, so every flop of its synchronizer sees an assertion in the same cycle. ``core_rst_n`` also reaches ``in_tready`` and ``host_tvalid`` through one gate each, which the same bound covers. In ``shift`` each of these bounds is one shift period.

The Gray pointers are never cleared by one domain's reset alone, because a pointer that jumps while the other side samples it can be read as any value. The handshake runs as follows:

#. The writer halts on its own reset or on seeing the MAC side in reset, and requests once it is out of reset and sees the MAC side out of reset. While halted it discards uplink frames whole, the one in progress included, and counts them.
#. The reader, once out of reset, stops reading when the request arrives, sets its read pointer to the synchronized write pointer in the next MAC cycle and acknowledges in the one after. It waits for no transfer on ``up_*``.
#. The beats already in the reader's output register and skid still leave as ``up_tready`` takes them, and a frame that the reader has started is then closed with one more beat that has ``up_tlast`` and ``up_tuser`` set. The reader reads no entry until then.
#. Writing resumes with the next frame after the acknowledgement has been seen and the read pointer has settled.

After a core reset alone the request reaches the reader no later than 4 core cycles and 4 MAC cycles after the reset has ended, the acknowledgement is set 3 MAC cycles later, and the writer sees it and leaves its halt within 5 more core cycles (two synchronizer stages, the phase of the edges and two cycles of its own). Writes are therefore halted for no more than 9 core cycles and 7 MAC cycles after the reset, about 27 ns, well before ``in_tready`` rises (Eriskay-ESW interface, section Core reset alone), so no uplink frame taken after a core reset alone is discarded.

Modes and constraints
---------------------

The block has two modes. In ``func`` the block operates with ``scan_en`` held at 0. In ``shift`` the scan chains shift with ``scan_en`` held at 1 and both clocks at the shift period below. Constraints are written by mode in ``constraints/func.sdc`` and ``constraints/shift.sdc``, in ps and fF, and arranged by clock and interface. Setup is checked at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and fast corners, with 5% on-chip variation derates, early and late, on cells and nets. The SRAM macros have a typical timing view only and take 10% instead.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - ``func``
     - 1.000 ns
     - 30 ps
     - 10 ps
   * - ``mac_clk``
     - ``func``
     - 2.560 ns
     - 75 ps
     - 10 ps
   * - both
     - ``shift``
     - 10 ns
     - 30 ps
     - 10 ps

The budgets below are the delays outside the block, both directions, counted from the mean clock arrival at the port registers. Minimum delays are 0. Every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - mode
     - budget
   * - ingress
     - ``in_*``
     - ``core_clk``
     - ``func``
     - 400 ps
   * - host egress
     - ``host_*``
     - ``core_clk``
     - ``func``
     - 500 ps
   * - uplink egress
     - ``up_*``
     - ``mac_clk``
     - ``func``
     - 900 ps
   * - every port
     - ``*``
     - both
     - ``shift``
     - 2.0 ns

``scan_en`` is set by case analysis in each mode. In ``func``, ``scan_in`` and ``scan_out`` carry no function and are timed against both clocks with the ingress budget.

Floorplan
---------

Outline
~~~~~~~

The die is a 1.4:1 rectangle, wider than tall, around a core margin of eight rows (2.16 um). The core is sized so that standard cells after scan replacement and the macros fill the level's starting utilization ``u`` of it, 50% for the block::

   A_core = (A_cells + A_macros) / u
   (1.4 x H - 2 x m) x (H - 2 x m) = A_core,  W = 1.4 x H

``H`` and ``W`` are the die height and width and ``m`` is the margin. The plan's estimate of 7,400 um2 of cells gave a core of about 234 x 167 um. The floorplan script takes ``A_cells`` from the synthesized netlist instead, 4,280 um2 of cells and 772 um2 that scan replacement adds, with 12,108 um2 of macros (four ``fakeram7_256x256`` of 33.25 x 84 um and four ``fakeregfile_64x64`` of 8.36 x 28 um). ``A_core`` is then 34,321 um2. The core height is rounded to eight rows, which puts the core edges on the M4 pin track grid, so the frozen floorplan has a core of 219.456 x 155.520 um (50.3%) and a die of 223.776 x 159.840 um. The compact and the large-table derivative take the same formula at their own utilization and macro area (sections Compact derivative and Large-table derivative). The margin is eight rows for the same reason. The positions below are given for the plan's estimate of 236 um of die width, and the flow derives them afresh from the die.

Reserved M7 bands
~~~~~~~~~~~~~~~~~

M7 runs vertically. The chip top reserves a third of the block's M7 tracks in three bands, each one ninth of the die width. The bands are evenly spaced, and the four free spans are each one sixth of the width. M7 routing blockages cover the bands over the full die height, and no block shape, strap or pin lies in them.

.. list-table::
   :header-rows: 1

   * - band
     - share of the die width
     - x at a 236 um die (um)
   * - 1
     - 1/6 to 5/18
     - 39.4 to 65.6
   * - 2
     - 4/9 to 5/9
     - 105.0 to 131.3
   * - 3
     - 13/18 to 5/6
     - 170.7 to 196.9

Macros
~~~~~~

Macros sit flush with the core edge, and every macro stands in a facing pair whose pin edges meet across a channel. Both macro types have their pins on one long edge on M4. The west macro of a pair is mirrored about the y axis and the east one is unrotated. Neither is rotated, because M4 must keep its direction. Soft placement blockages 10 um deep keep the channel mouths free.

The four ``fakeram7_256x256`` stand along the north edge. The recirculation pair stands to the west, above the arbiter, with its controller in its channel. The flow-table pair stands east of it, above the parser, with hash, compare and select in its channel. Each channel is as wide as the two inner free spans allow, up to 14 um, and must lie in a free span. On the frozen die that is 11.23 um (the recirculation channel at 62.42 to 73.64 um and the flow-table channel at 150.14 to 161.36 um in route-27), and the table below takes 12 um at the plan's die. The macro bodies use no metal above M4 and may lie under a band. The two channels stand symmetrically about the middle of the die, two macro widths, one channel and a 10 um gap between the pairs apart (88.5 um with 12 um channels). Both then lie in their free spans when the die is at least 226 um wide. The four ``fakeregfile_64x64`` form two pairs on the south edge, with a 10 um channel centred in each of the two eastern free spans, beside the ``up_*`` pins.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - macros
     - master
     - x at a 236 um die (um)
     - channel (um)
   * - ``u_recirc``, west pair
     - ``fakeram7_256x256``
     - 34.7 to 67.9 and 79.9 to 113.2
     - 67.9 to 79.9
   * - ``u_lookup``, middle pair
     - ``fakeram7_256x256``
     - 123.2 to 156.4 and 168.4 to 201.7
     - 156.4 to 168.4
   * - ``u_uplink_fifo``, two south pairs
     - ``fakeregfile_64x64``
     - 137.6 to 146.0 and 156.0 to 164.3, 203.2 to 211.6 and 221.6 to 230.0
     - 146.0 to 156.0, 211.6 to 221.6

The SRAMs need 50 ps of hold at every corner (an estimate from the abstract timing models), and each channel must also hold about five hold buffers for each SRAM input. The ingress register and arbiter sit at the west edge, the delay line runs west to east in the southern half beside the parser and lookup, and the editor, dispatch and host egress take the east. This floorplan and the compact's are scripted for two subtables, and the large-table derivative has a macro script of its own for three (section Large-table derivative).

Pins
~~~~

Pins are spread evenly along their edge and kept 4 um from the corners. On the west and east edges they alternate between M4 and M6, and ``core_clk`` and ``core_rst_n`` stand in the middle of the west edge. On the south edge the uplink pins lie in the two eastern free spans, each half of the word beside its register files, with ``mac_clk`` and ``mac_rst_n`` in the western of the two. On the north edge ``scan_en`` and ``scan_in`` lie in the westmost free span and ``scan_out`` in the eastmost, clear of the SRAMs and the bands.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``in_*``, ``core_clk``, ``core_rst_n``
     - 314
     - M4, M6
   * - east
     - ``host_*``
     - 299
     - M4, M6
   * - south
     - ``up_*``, ``mac_clk``, ``mac_rst_n``
     - 294
     - M5
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - M5

Clock trees and hold
--------------------

Each clock gets a tree of ``BUFx4`` to ``BUFx16f`` buffers after placement, with the clock wires estimated on M5, on which the tree is routed. The memories' clock pins are held off the tree while it is built, because the tree builder would otherwise give them a tree of their own that clocks them long before the registers. Each then gets a buffer of its own on the nearby ungated net where it arrives closest to 80 ps ahead of the registers' mean arrival at SS. The memories need 50 ps of hold on every input at every corner, and their inputs had 190 ps of setup slack or more at SS before the lead, so the early clock covers most of that hold and speeds up the reads.

Hold is repaired against the built tree, at the fast corner, with a margin of 20 ps, and no hold buffer may take a path below 80 ps of setup slack at SS. Hold at FF came out about 4 ps worse after extraction than the repair saw, and a chip's flat timing can take another 4 to 6 ps inside a block, so the margin leaves at least 10 ps at sign-off. Repair before the tree sees ideal clocks and neither the memories' lead nor the tree's skew, so the hold buffers that it inserts are removed once the tree is built, except those next to a port. The repair after the tree may use the kit's hold cells (``HB1xp67`` to ``HB4xp67``), where one cell does the work of a chain of small buffers. The platform's list of cells not to use keeps them out everywhere else, because the repair after placement used them as weak buffers in the ``scan_en`` tree.

The terms of a hold check at FF, measured on the route-12 layout (``make hold-classes``, which counts the hold cells of the routed block by the class of path they sit on and samples 40 paths of each class), were these:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - class of path
     - capture minus launch clock (ps)
     - reconvergence credit (ps)
     - clock to output (ps)
     - hold time (ps)
   * - scan link within one clock-gating group
     - 23.9
     - 17.9
     - 29.2
     - 6.2
   * - scan link across clock-gating groups
     - 27.7
     - 7.5
     - 39.1
     - 6.2
   * - register to register without logic
     - 27.9
     - 7.8
     - 31.1
     - 6.0
   * - memory inputs
     - -11.1 (memory clocked 20 ps early at SS)
     - 7.1
     - 32.3
     - 50.0

The registers' clock arrivals at FF spread over 25 ps with a standard deviation of 4 ps, and the gated and ungated registers arrive within 1 ps of each other on average, so skew itself is small. The capture-minus-launch term is mostly the 5% derate, late on the capture clock and early on the launch clock, over the part of the tree that the two do not share. Reconvergence pessimism removal gives back only the shared part, about 8 ps where the two registers meet high in the tree. With 10 ps of uncertainty, a 6 ps hold time and 20 ps of margin, a scan link therefore needs 42 ps from the clock to the next register within one group and 56 ps across groups, where an LVT flop gives 29 to 39 ps. The fixes follow from these terms: leaves shared along the chains, a slower flop, and the early memory clock. Input ports have no such remedy inside the block. Their minimum delay outside is 0 from the mean clock arrival, so each input path pays the uncertainty, the hold time, the capture register's derate and the margin in hold cells, about two cells a port bit (634 in route-12). Run record Hold closure by class gives the counts before and after.

Release 2.0 reworked the trees for power and hold cells (runs/clock-tree-rework.rst):

- Leaves take up to 64 sinks within 70 um, in place of the tree builder's defaults. On the placement of the sliced delay line (f21) a slice's 32 flops spread 40 um on average, so a leaf holds a slice with room, and fewer, fuller leaves read less tree power on the estimate after the tree. At 60 um the core tree came out a level deeper and its mean arrival later; 40, 48 and 50 um and the defaults read more power or more hold cells on that estimate.
- Each delay-line stage is gated by slice of 32 bits, nine gates a stage (section Scan and clock gating). Each gate drives its flops through one buffer at their middle, ``BUFx8`` up to 35 um of span, ``BUFx12`` up to 60 um and ``BUFx16f`` beyond, and a slice whose flops spread over more than 100 um keeps the tree built below its gate. The six gates of a slice, one a stage, hang from a ``BUFx12`` of their own at their middle, which takes the nearby net of the ungated tree (within 60 um) that brings the slice's flops closest to their arrival before the edit. A stage and the next part at that buffer, so the uncommon clock path of a pair is a gate, its buffer and their short nets, 35 to 40 ps with 3.8 ps of derate, where release 1.4's pairs parted at levels 2 and 3 with 80 to 120 ps and 8.9 ps.
- The buffer list, the root buffer and the memories' early taps stay.
- The chip is balanced to the block's mean clock arrival from the clock pin (Eriskay-ESW integration notes, section Clocks and port timing), so after the repairs the root buffer and the trunk buffers below it take the sizes, ``BUFx8`` to ``BUFx16f`` and ``BUFx4`` to ``BUFx16f``, that bring each clock's mean, counted from the clock pin without the port's driver and wire, closest to release 1.4's at SS and FF (core 270.4 and 163.9 ps, MAC 157.5 and 91.2 ps, read at that step on release 1.4's database). A smaller buffer only slows a tree, and it moves SS about twice as far as FF, so a tree that comes out later than release 1.4's keeps ``BUFx16f`` and its lateness; route-27's core tree came out so, 12.6 ps later at SS and 10.5 ps later at FF once routed.

On route-27, the release 2.0 layout, the trees hold 735 buffers (911 in release 1.4) and 304 gates, and draw 3.24 mW of the 73.24 mW at SS under the workload (3.79 of 73.56 mW). The routed block has 2,177 hold cells (2,996): 331 between registers without logic, 537 on scan links, 585 behind input ports, 207 before memory inputs and 517 on paths through logic. Hold at sign-off is +14.3 ps at FF and +27.5 ps at SS in both modes.

Power grid
----------

The grid has M1 and M2 rails along the rows, M5 and M6 straps over the whole core, and M7 straps in the four free spans. Macro grids strap the memories' M4 supply pins from M5. With nothing above M7, the chip reaches the block only where its own M7 continues the block's straps at the north and south edges. Each M7 strap therefore runs the full die height of 159.84 um and has a supply pin at each end. The drop check is fed at these pins and never along the whole strap, because a grid fed along every strap shows a far smaller drop than the chip gives.

The targets hold at the slow corner (SS, 0.63 V, 100 C), so the limit of 3% is 18.9 mV a rail, and the drop check runs at that corner. The limit covers the whole path from the chip's feed to a cell: the chip's M7 up to the strap ends, then the block's M7 straps, the V6 cuts, M6, the V5 cuts, M5, the via stacks from M2 to M5 and the rails.

Share of the limit
~~~~~~~~~~~~~~~~~~

The chip's network and the block's grid share the 3%, because their drops add. The block takes 2.5% (15.75 mV at SS) and leaves 0.5% (3.15 mV) to the chip.

The chip has the same seven layers, so it reaches the strap ends on M7 alone, at 0.401 ohm/sq. Each rail carries 116.7 mA (route-15), about half through each edge. If the chip continues the straps at their own width of 59.8 um a rail, 58.4 mA drops 0.39 mV for each micrometre of M7 between the chip's feed and the strap ends. The chip's 3.15 mV therefore allows about 8 um of such a run at each edge, or a proportionally longer one on wider M7. A smaller block share costs the block far more than it gives the chip. A block share of 2% (12.6 mV) would need about 106 um of upright M7 a rail, more than the free spans and M5 can give while M5 still carries the signals. A block that used 18.8 mV of the limit would leave the chip 0.1 mV, or 0.3 um of run, which no chip top can build.

Straps and rails
~~~~~~~~~~~~~~~~

The M7 straps are pairs of VDD and VSS straps at the widest M7 width, 0.544 um, at a pair pitch of 1.28 um, the smallest whole number of track pairs that keeps the wide-metal spacing of 0.072 um between straps. Each free span holds as many pairs as fit with 0.5 um of clearance from a band, 28 in the two inner spans and 27 in the outer ones, where the core edge limits the span. The 110 pairs give 59.8 um a rail and cover 84% of the free M7, so no M7 track is left for signals, and signals are routed on M2 to M6.

The M5 straps run upright beside M7 and carry part of the current from the edges towards the middle of the die. Over the logic they are 0.312 um wide, in pairs every 2.7 um, and cover 23% of M5. Over the memories, where no signal needs M5, they are 0.6 um wide on the same pitch and cover 44%. A memory's current enters only through these straps and its M4 supply strips. The memories' grid ends 0.5 um outside each memory, so the core grid continues in the channels. The via stacks from the M2 rails to M5 have at most two cut columns, so that the M3 and M4 pads under a wide M5 strap leave the M3 tracks beside them free.

The M6 straps are 0.576 um wide on a 5.4 um pitch. Under each band, where no M7 strap stands, cells and memories draw their current sideways through M6 from the straps on both sides. The connections between M6 and M7 use a cut pitch of 0.08 um, which meets the V6 spacing rule.

The M1 and M2 rails are only 18 nm wide, so the local drop of the rails matters where strong cells stand together. In route-8, with M5 straps on a 5.4 um pitch, four BUFx16f clock buffers side by side (0.05 mW in all) dropped about 5 mV more than the rows next to them, because their current ran up to 2.7 um along the rails to the nearest via stack. The M5 pairs therefore stand every 2.7 um.

Sizing from the line formula
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With feeds only at both ends, a strap of length ``L`` and width ``W`` that carries an even current ``I`` drops, at its middle::

   V = I x R_s x L / (8 x W)

For ``I`` = 116.7 mA, ``R_s`` = 0.401 ohm/sq and ``L`` = 159.84 um, this is 935 mV um divided by ``W``. The straps of the inner spans also feed half of each band beside them, which adds 15%, and the layers below M7 need about 2.4 mV, between the 1.8 and 4.1 mV that the release 1.0 calculation gave them without and with a cluster of strong cells. The block's share of 15.75 mV therefore needs about 81 um of upright M7 a rail, counting M5 at 0.401/0.463 of its width. Release 1.0 had 43.5 um of M7 and 8.5 um of M7-equivalent M5. No candidate reaches 81 um alone: the M7 pitch gives 59.8 um and leaves no M7 track, and M5 at a quarter of its area gives about 22 um. The first grid combined both (81.7 um) and moved the M7 signals to M5 and M6. The later grids added M5 over the memories, where the drop then peaked.

Global routing of each grid had to end with no gcell edge short of tracks on any layer before detailed routing started. The router also reports edges above its derated capacity that still have free tracks. These are given in the table, and detailed routing then had to end without violations.

Drop solve
~~~~~~~~~~

Sign-off's drop analysis joins all pin shapes of an instance's supply terminal at one node. Each 256x256 memory has 109 VDD and 110 VSS supply strips on M4 over its 84 um height, so the memories act as conductors without resistance along the north half of the die, and each register file does the same over the south 28 um. A memory's supply pins feed the memory. No memory is built to carry the block's current, so the grid must meet the block's share without that path.

``make grid-solve`` (``scripts/grid_solve.py``) runs OpenROAD's static drop analysis on a copy of the routed block, with its wires and cuts, the kit's layer and cut resistances from the platform's RC settings, the feeds only at the strap-end pins, and sign-off's per-instance power at SS with 6 mW added to each 256x256 memory and 1.5 mW to each 1R1W memory. The copy differs only in the memories' LEF views, which are generated in the build folder:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - case
     - memory supply pins
   * - joined
     - the delivered views, all strips of a rail one pin, as sign-off reads them
   * - even
     - each strip a pin of its own, so each strip is a node and takes an equal share of the memory's current
   * - worst
     - each strip of the quarter nearest the die's middle row a pin of its own, the other strips in pins of up to three neighbours, so half of the memory's current enters that quarter

How a memory's current spreads over its strips is an estimate. The block's share is judged on the even case, at the worst node of either rail, memory strips included. The worst case is reported beside it. The memories' signal pins lie along their whole west edge, so no quarter of the strips is nearer the pins than another, and the quarter nearest the die's middle is the one with the longest path from the feeds.

Before any grid was judged by the solve, the joined case had to reproduce sign-off's drop map of the same layout over the whole block, against these limits:

- 99% of cell supply pins within 0.5 mV,
- every memory supply node within 0.5 mV,
- the current into every strap-end pin within 5%.

The solve exits non-zero when an analysis fails, when the current drawn from the strap ends differs from the cells' current by more than 0.5%, or when the comparison misses a limit. ``make grid-solve-bad`` compares the even case with sign-off's map, which must fail. The solve is a design calculation and no part of sign-off's verdict.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - joined case against sign-off
     - route-15
     - route-16
     - limit
   * - cell pins within 0.5 mV
     - 100% (largest 0.002 mV)
     - 100% (largest 0.002 mV)
     - 99%
   * - memory nodes, largest difference
     - 0.002 mV
     - 0.002 mV
     - 0.5 mV
   * - strap-end current, largest difference
     - 0.1%
     - 0.1%
     - 5%

The first column calibrates the solve on the release 1.0 layout, rebuilt (run ir-15), and the second repeats the comparison on the signed-off layout. The map file gives voltages to 1 uV, so 0.002 mV is its resolution.

Drop of each grid
~~~~~~~~~~~~~~~~~

The trial grids were routed in the flow and solved with route-15's per-instance power, where an instance of the new layout that route-15 lacked got the mean power of its cell (0.5 to 1.0 mW of the 73.2 to 73.7 mW). Drop is the worst node of the two rails. Setup and hold are the flow's final report at SS and FF, not sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 10 36 9 9 9 14 13

   * - grid
     - straps
     - joined (mV)
     - even (mV)
     - worst (mV)
     - edges over derated capacity
     - setup, hold (ps)
   * - route-15
     - M7 1.6 um pitch, M5 0.12 um, memory M5 0.12 um on 2.16 um, M7 signals
     - 16.13
     - 23.71
     - 30.55
     - 1
     - +99.0, +17.3
   * - g1
     - M7 1.28 um, M5 0.312 um, memory M5 0.312 um
     -
     - 16.73
     - 21.71
     - 25
     - +59.7, +11.2
   * - g4
     - g1 with via stacks of two columns
     -
     - 16.61
     -
     - 4
     - +82.7, +17.4
   * - g2
     - g4 with memory M5 0.504 um
     -
     - 15.73
     -
     - 17
     - +80.4, +18.7
   * - g3
     - g2 with M5 0.408 um
     -
     - 15.31
     -
     - 27
     - +71.6, +6.7
   * - g7
     - g3 with the memory grid 0.5 um outside the memories
     -
     - 15.25
     - 19.55
     - 15
     - +86.2, +18.1
   * - g6
     - g4 with memory M5 0.6 um, the memory grid 0.5 um outside the memories
     -
     - 15.04
     - 19.11
     - 41
     - +105.4, +14.3
   * - route-16
     - g6, signed off (sign-off's power)
     - 11.11
     - 15.18
     - 19.25
     - 41
     - +108.0, +15.3 (sign-off)

Route-16 is g6 built again by ``make signoff`` from a clean checkout, with sign-off's own power of 73.33 mW, and its routed DEF is byte for byte g6's. Its drop with each memory strip a node of its own is 14.2 mV on VDD and 15.2 mV on VSS, within the block's share of 15.75 mV by 0.57 mV. With half of each memory's current on its quarter of strips nearest the die's middle it is 19.3 mV, over the whole limit, so the real memories' current maps decide whether the grid holds. Sign-off's own drop, with the strips joined, fell from 16.1 to 11.1 mV.

The worst node of every grid lies on the south strips of the eastern flow-table memory, which stands mostly under the east band, where no M7 strap stands. The lower M5 and M6 layers feed it sideways from the straps of the spans on both sides. The memory M5 was the largest single step (0.9 mV from g4 to g2). The grid g1, sized from the line formula, missed the share by 1.0 mV, and g6 meets it with 0.7 mV to spare. All grids routed without violations. The edges over the derated capacity cluster at the south end of the recirculation channel, on M3 and M5, and have free tracks.

Run g5 routed the release 1.0 grid with signals stopped at M6 and lost 22 ps of setup in the flow's report against the release 1.0 layout (+76.8 against +99.0 ps). In g1, g3 and g4, whose paths were read, the flow-table address paths were the worst, and in the release 1.0 layout the worst of them ran 115 um of its wire on M7. Across the trial grids the flow's final setup slack spread from +59.7 to +105.4 ps with no trend in the grid, so about 20 ps of it is run-to-run variation of placement and repair.

Release 1.0 calculation (superseded)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 split the limit between the layers with a line calculation of each part at its own worst place (``scripts/grid_drop.py`` at commit f2a21d5, now removed). On route-14's power it gave 24.8 mV on the M7 straps alone, 1.5 mV on M6 under the middle band, about 0.3 mV on M5, the vias and the rails together, and 2.3 mV for a cluster of strong cells. Sign-off gave 16.1 mV, and the difference was traced to the memories' joined supply pins, with which the calculation gave 5.9 mV on M7. The drop solve above replaces the calculation. It reproduces sign-off's map with the pins joined, and it gives 23.7 mV for that grid with them apart, in line with the calculation's M7 part.

Scan and clock gating
---------------------

Flops are replaced by scan flops after the floorplan and stitched by location after global placement into sixteen chains, from ``scan_in[i]`` to ``scan_out[i]``. No chain mixes clock domains. Each domain gets at least one chain and otherwise a share in proportion to its flops. A domain's flops are cut into upright stripes of equal count, one for each chain, and each chain runs south and back north, so both its ends lie near the scan pins. No chain ends on the first stage of a synchronizer, because that output would reach ``scan_out`` unsynchronized. ``SDFHx1`` has only an inverted output, and the chains invert.

Once the clock tree is built, the chains are ordered again (``flow/scan_order.tcl``). The flops of each domain are grouped by the leaf net that clocks them, and the leaves by the clock gate above them. The groups are cut into upright stripes of whole leaves with equal flop counts, one for each chain, and each chain runs south through the west half of its stripe and back north through the east half, with each gate's leaves taken together in one half, so that a chain leaves a gate's group once (413 gate changes in route-27, the fewest that the stripes allow). Inside a group the leaves follow in order of clock arrival at FF, read on the built tree, and inside a leaf the flops whose clock to output is under 40 ps launch towards earlier clocks while the slower flops take the rises. Each chain starts at its flop nearest the ``scan_in`` pin whose clock arrives no later than the mean at FF, with its leaf and group, so that an input's hold does not rest on a late head and a long port net. A link between two flops of one leaf shares the clock path down to the leaf buffer, so reconvergence pessimism removal takes back all of the derate but that of the leaf wire, and the link needs no more skew than the leaf's own spread of about 1 ps. About 5% of the links change leaf. A link within a leaf still takes a hold cell where its launch flop's clock to output, about 37 ps for a lightly loaded ``SDFHx1`` on a short link, falls short of the hold time, the uncertainty and the repair margin; the order cannot slow a flop, so that cause stays (runs/clock-tree-rework.rst, section Scan links). Every chain keeps its ports, its domain and its scan-out buffers, and the order is written to ``scan_chains_cts.txt``, which the shift simulation of the final netlist reads.

Every register bank with an enable is clocked through ``esw_clock_gate``, one gate for a bank of up to a few hundred flops, and ``scan_en`` drives the gate's test enable. The delay line is the exception: each stage's 288 bits are stored in nine slices of 32 bits, each behind a gate of its own with the stage's enable, so that a slice of one stage and the same slice of the next sit side by side under one tree buffer. The slices are groups of bits taken from where the bits lay on release 1.4's routed layout, by ``scripts/delay_line_groups.py``, which writes the bit order into ``rtl/esw_delay_line_order.v``. The RTL is proved equal to release 1.4's as a whole under free registers, and register by register with a map generated from the same order and the gate copies folded, a proof whose search passed in 20 of 30 runs on the same inputs (``make equivalence-release``, runs/equivalence-release.rst). A register loaded in every cycle has no gate.

``scan_en`` reaches about 10,600 pins over the whole die through a buffer tree that timing repair builds. After extraction its far pins came out at the slew limit of 320 ps at SS. The flow therefore ends with an ECO on the routed database (``flow/eco.tcl``): the buffers of that tree take the SLVT flavour of the same footprint, so no wire moves, and the worst pin is then 281 ps (route-11).

Every port whose net carries only buffers keeps that net as built after port buffering and scan stitching, so timing repair never leaves logic on a port (``flow/port_nets.tcl``). Stitching joins each ``scan_in`` straight to its chain's head, so once the chains are ordered again at the tree stage, a ``scan_in`` that meets anything but a buffer gets a ``BUFx2`` of its own at its pin, and its net is kept the same way (``flow/scan_order.tcl``).

Threshold voltages
------------------

LVT is the main threshold voltage, and logic, clock gates and clock buffers use it. The scan flops are placed in the RVT flavour (``SDFHx1_ASAP7_75t_R``), whose clock to output is about 7 ps slower at FF and 20 ps slower at SS. That delay is what a scan link or a register-to-register path without logic needs for hold at FF, and the setup slack at SS has room for it. Repair may size a scan flop within RVT but no longer swaps it to LVT or SLVT (until release 2.0 it did where setup needed it, and those fast flops took hold cells on their scan links); it keeps every other cell out of RVT, because its weak RVT buffers broke the slew limit at SS after extraction. SLVT is used only on failing paths and in the ``scan_en`` tree, and stays at or below 25% of cells.

Technology
----------

The seven-layer technology is derived by ``flow/technology.tcl`` from the installed ASAP7 platform into the build folder (``make platform``). It removes M8, M9, V7 and V8 and nothing else: their layers and vias in the technology LEF, their RC settings and tracks, and their entries in the layout viewer's layer maps. Every other file is used unchanged, and the kit's DRC and LVS decks apply as they stand. Signals route on M2 to M6, and M7 holds only the supply straps.

Spare cells and metal-only changes
----------------------------------

A change made after the chip's base layers are fixed can alter only the wires and vias from V1 upward. The cells, their places and orientations, the taps, the fill cells and every layer up to and including M1 stay as they were, because ASAP7's cells are drawn in those layers and their pins are on M1. The block therefore carries spare cells in its base layers, and the flow has a stage that rewires them on the routed block. Sign-off's ``frozen`` check judges each change against the base layout, with ``base_layers`` kept and M1 listed under its layers, because ``base_layers`` compares cells, places and fill but not the M1 wires.

Cluster
~~~~~~~

A fix in this design falls mostly in control logic: ingress and its first-beat handling, the arbiter, the parser's field selects, the lookup's action select, the editor, the recirculation reservation and descriptors, the configuration registers, host egress and the uplink FIFO's core side. These are built from two-input gates, and-or terms, selects, enables and single state bits, so every spare cluster holds one cell of each kind below (``flow/spare_plan.tcl``). The kit has no mux cell, and a two-input mux is an ``AO22`` with an inverter on the select. A metal-only change can add no hold cell, so each cluster carries one. Gates are LVT like the logic around them and the flop is RVT like the other scan flops. No spare is SLVT.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - kind
     - cell
     - use
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - and, or with inverted inputs
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - or, and with inverted inputs
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - polarity, mux select
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_L``
     - and-or terms, with a tied input also NOR2
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_L``
     - or-and terms, with a tied input also NAND2
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - compares, parity
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - two-input mux with ``inv``, and-or
   * - ``buf2``
     - ``BUFx2_ASAP7_75t_L``
     - a long net
   * - ``buf4``
     - ``BUFx4_ASAP7_75t_L``
     - a long or loaded net
   * - ``hold``
     - ``HB1xp67_ASAP7_75t_L``
     - hold on a new short path
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - a state bit
   * - ``gate``
     - ``ICGx1_ASAP7_75t_L``
     - the enable of a new state bit
   * - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_L``
     - the cluster's own constant 1
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_L``
     - the cluster's own constant 0

A cluster has 14 cells and 1.76 um2. Every input of a spare gate and of the spare clock gate is tied to its own cluster's tie cells, never to a rail, and every output is open. Inputs of ``nor2`` and ``oai22`` are tied high and all others low, so that both tie cells carry loads.

Reach
~~~~~

A fix routes a net from its driver to a spare and on to the old load, so it adds about twice the distance to the nearest spare in wire, and at least one gate. The reach of a unit is the distance at which that addition uses up the worst setup slack of the unit's paths at SS::

    reach = (S - t_gate) / (2 k), rounded down to 0.5 um and at most 30 um

``t_gate`` is 40 ps, an ``AO22x1`` at SS with 40 ps of input slew and 3 fF. ``k`` is 1.6 ps for each um of wire. A small LVT driver at SS gives 5.1 ps/fF (``NAND2x1``), and the platform's signal wire has 0.173 fF/um, which makes 0.88 ps/um at the driver. Its output slew grows by about 1.8 ps/um, of which the next gate passes on about a third, 0.58 ps/um. The 5% derate and the wire's own resistance (32 ohm/um, under 2 ps over 40 um) bring the total to 1.6 ps/um. No reach is taken above 30 um, so that a fix that needs more than one cluster finds the next one near.

``S`` is each unit's worst setup slack of the core clock's endpoints at SS on the first layout of release 1.4 (route-22, read by ``make unit-slack``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - unit
     - worst slack (ps)
     - derived (um)
     - reach (um)
   * - ``u_lookup``
     - 173.1
     - 41.6
     - 30.0
   * - ``u_recirc``
     - 178.7
     - 43.3
     - 30.0
   * - ``u_host_egress``
     - 192.8
     - 47.7
     - 30.0
   * - ``u_dispatch``
     - 207.5
     - 52.3
     - 30.0
   * - every other unit, and cells outside the units
     - 221.8 or more
     - 56.8 or more
     - 30.0

Releases 1.2 and 1.3 took ``S`` from route-17, the release 1.1 layout, where ``u_recirc`` had 105.4 ps, ``u_host_egress`` 107.6, ``u_lookup`` 114.7 and ``u_dispatch`` 131.8, for reaches of 20.0, 21.0, 23.0 and 28.5 um. Hold repair has kept 80 ps of setup slack since route-18, so those units gained slack, and release 1.3's layout already read 152.5 ps or more in every unit. Route-22 placed the spares by the old reaches, and the routed check found a repair buffer of ``u_recirc`` 0.39 um beyond its 20 um, so the reach was derived again from route-22 and the lattice followed it.

The reach holds for every kind of spare, measured between instance centres as a Manhattan distance, from every standard cell but the spares, taps, fill and tie cells.

Placement
~~~~~~~~~

Spares are placed after global placement, when the logic stands where it belongs, by ``flow/spares.tcl`` in the stage's own hook (``flow/global_place.tcl``), ahead of the scan stitch. The flow-table hash, compare and select logic and the recirculation controller reach into the memory channels, so each channel gets a cluster at a third and at two thirds of its depth, and a fifth one stands halfway down the 10 um gap between the pairs.

Every standard cell takes the reach of its unit. Registers carry their unit's name, but synthesis and repair name gates and buffers freely, so such a cell takes the tightest unit among the named cells that share a net with it, over up to eight steps of logic and past no net of more than 32 pins (``spare_reach_map``). The logic is binned at 1 um, and each bin takes the tightest reach of its cells less 3 um: 1 um from a cell to its bin's centre, 1.5 um from a cluster's site to its farthest cell, and the legalizer's moves. A cell that global placement left over a macro is taken at the macro's nearest edge, and every other bin takes the loosest reach, for the buffers that repair adds later. Repair and legalization may put a cell anywhere outside the macros' 2 um halo, in the placement blockages and the recirculation mouth too, so only a bin whose centre lies within 1.5 um of a macro is left out; until release 2.0 the bins in the keep-outs below were left out as well, and on the first layout of release 2.0 a buffer that repair put 2.6 um beside a flow-table memory lay 30.51 um from the nearest ``xor2`` spare. Clusters then stand on a diamond lattice of the tightest reach, the Manhattan circles of which tile the core, and a lattice site in a keep-out moves to the nearest free point. A site that no bin needs is dropped, those that reach the fewest bins first, so the lattice stays dense where the tight units stand and thins out elsewhere. Bins left uncovered next to a keep-out get a cluster at the free site within their reach that covers most of them. The keep-outs are the macros with 2 um of halo, the placement blockages, and the recirculation channel's mouth, where the global route of release 1.1 was tightest (41 edges over the derated capacity in route-16): from 12 um inside the channel to 16 um below it and 6 um to either side. Sites keep another 1.5 um from the mouth, because legalization can move a cluster's cells about 1 um. The recirculation and arbiter cells there are served from the clusters around the mouth, within their own reach.

The count follows from the reach, not from a share of the cells. The plan's starting point of a cluster every 20 to 25 um, about 1.5 to 2% of placed cells, assumed 52,000 placed cells, and the block has about 32,000. With a reach of 30 um everywhere the lattice holds 40 clusters on release 1.4's placement, and 43 on release 2.0's now that the bins beside the macros count (602 cells, 2.21% at placement). The floorplan check holds the spares to at most 4% of the standard cells at placement, which bounds their area and leakage.

Detailed placement legalizes the spares, which are then set ``FIRM`` (``flow/spares_fixed.tcl``), so that no later legalization moves them. The gates, clock gates and tie cells are ``dont_touch`` from the start, so repair, resizing and hold buffering never use, move or size them. The floorplan check, run in CI on the placed design, counts the spares of each cluster, checks their masters, ties, open outputs and flops, keeps the recirculation mouth clear, and measures the distance from every cell to the nearest spare of each kind against its reach.

Spare flops
~~~~~~~~~~~

The stitch, the chain order and the project's CI checks take every scan flop, a tied clock stops the stitch, and a ``dont_touch`` flop stops the tree builder. Each spare flop is therefore created with its clock on ``core_clk``, SE on ``scan_en`` and only D tied, before the stitch, which joins it to a chain like any flop. It becomes ``dont_touch`` after the repair of global routing (``flow/spare_flops.tcl``), when the tree, the chain order and hold repair are done. A change that uses one rewires its D, its clock when it takes the spare clock gate, and adds loads to QN, which also drives the next flop's SI.

In route-18 the stitch put the 72 spare flops into the sixteen chains, the tree builder gave them leaves of the core tree, and the chain order kept them. The floorplan check counted as many chained flops as scan flops, the CI check of the placed design found every register clocked and every endpoint constrained, and the scan shift simulation passed through every chain with the spares in. Sign-off's ``structure`` check passed with the open outputs and the tie nets, ``clocks`` timed the spare flops with the rest, and ``equiv`` and ``rtl`` passed, since they compare with ``scan_en`` at 0, where a spare flop's output reaches only the next flop's SI. Sign-off traces no scan chain, so the shift simulation is the only check of the chains through them. Route-24 gave the same results with its 40 spare flops.

Route-27, the release 2.0 layout, placed 43 clusters and 602 cells, 1.99% of the 30,202 routed standard cells that are not taps, fill or spares. The floorplan check found every cell within 30 um of every kind, with at least 1.68 um of margin at placement and 0.38 um on the routed block (``u_lookup``), and the 735 clock-tree buffers, left out of the measure, within reach by 2.43 um; at placement the spares were 2.21% of the 27,281 standard cells. Each unit's worst setup slack on route-27 is 142.5 ps or more (``make unit-slack``), which derives more than the 30 um ceiling everywhere. Setup at SS came out +137.7 ps and hold at FF +14.3 ps.

Route-24, the release 1.4 layout, which the release run route-26 rebuilt byte for byte from commit 73f3ce2, placed 40 clusters, 560 cells and 70 um2, which are 2.1% of the 27,084 standard cells at placement and 1.8% of the 31,083 routed standard cells that are not taps, fill or spares. The floorplan check found every cell within 30 um of every kind, with at least 1.06 um of margin in ``u_recirc`` at placement and on the routed block, where the 911 clock-tree buffers, left out of the measure since a metal-only change keeps the clock tree, also lie within reach by 1.87 um. Route-23 had placed the same lattice, but legalization moved one spare flop 0.9 um into the recirculation mouth, so sites now keep another 1.5 um from the mouth. Setup at SS came out +148.3 ps and hold at FF +11.8 ps.

Route-18, the layout of releases 1.2 and 1.3, placed 72 clusters of the older reaches, 1,008 cells, 3.7% of the standard cells at placement. Its floorplan check found every cell within reach with at least 1.4 um of margin, and on the routed block with 0.07 um in ``u_recirc``.

Metal-only change stage
~~~~~~~~~~~~~~~~~~~~~~~

The released RTL and scripts stay as they are, so that make rebuilds the base layout. A change is a folder in ``eco/`` with its RTL patch (``rtl.patch``), its bench patch (``bench.patch``), a script of edits on the routed base (``edits.tcl``) and its own sign-off configuration (``signoff.toml``). ``make eco ECO=FOLDER`` applies the patches to a copy of the sources, synthesizes the patched RTL again and builds the flow variant ``eco_NAME``:

#. The routed base is read and the edits run (``flow/eco_edit.tcl``). They take the nearest free spare of each kind to a named instance, find existing nets through the pins of the registers and gates that drive or read them, and move pins between nets. Each touched net must be driven once and read. The touched nets lose their wires, and the patched database is written as DEF.
#. A scratch session reads that DEF (``flow/eco_route.tcl``). Every net that the change did not touch, clock nets included, becomes a special net with its shapes as special wires, so the global and detailed routers see them as fixed and route only the touched nets, on M2 to M6.
#. The touched nets' wiring is spliced into the patched DEF (``flow/eco_splice.tcl``), which then becomes the variant's filled database. The final report, the GDS and the hand-off views follow as for the base.

The edits are written from the changed registers' fan-in cones in the netlist of the patched RTL (``tclsh flow/eco_cone.tcl NETLIST REGISTER`` prints them), mapped onto the spares by hand. Sign-off's ``equiv`` compares the changed layout with that netlist and ``rtl`` with the patched RTL, and the bench runs on both. The change's configuration includes the base's with the same locked limits, and adds its ``[frozen]`` table (ports, pins, pin order, outline, placement, base layers and the clock tree kept, M1 listed under ``layers``) and its own targets. ``make signoff`` builds and signs off every folder in ``eco/`` after the base, runs the project's own checks on each changed block (scan shift, four-state reset, GDS layers, M7 share, SLVT share, LEF bands and hand-off SDC), compares its LEF with the base's (``scripts/compare_lef.py``) and its timing views with the changed block (``make model-compare``). A change's variant is built by the change stage alone, never by the layout rules from its own synthesis. Release 1.2 has no change, release 1.3 has one (section Loopback length limits), and release 1.4, which takes that change into the RTL, has none. A trial change, kept as a test input in ``tests/cases/eco_trial/`` and run by ``make eco-trial``, proved the stage on the release 1.2 base (run record Spare cells and the trial change).

Any change reaches a spare's pins with V1 vias on their M1 shapes. The via's M1 enclosure (0.018 x 0.022 um) lies inside the pin, so the M1 drawing does not change, but sign-off's ``frozen`` check counts each new or removed V1 via, which DEF writes under M1, as an M1 change. That item therefore stays open in ``signoff/pending`` with a reason that starts with 'tool:', and ``make eco-signoff`` compares the change's merged M1 drawing with the base's over the whole GDS instead (``scripts/check_m1_held.py``), which must be equal.

Spare inputs and outputs get no V1 vias or M2 stubs ahead of a change. ``frozen`` reports a V1 via under the net whose wiring holds it, so a via kept in place on a spare input that moves from its tie net to a live net still counts as new, and the M1 item would stay open. Output stubs would also need a net of their own, which the floorplan check and the change stage's free-spare rule both refuse. The gain, one mask (V1) fewer for each change, is not taken.

Loopback length limits
~~~~~~~~~~~~~~~~~~~~~~

A loopback whose ``in_tuser`` length is 32 bytes or less, or 16,349 bytes or more, is not admitted and goes to the exception function unchanged (Eriskay-ESW interface, section Destination). Frames to the uplink or a host function, whose length is not read, and two-beat frames of 33 to 63 bytes are not affected.

The lookup ANDs a length term into ``f_desc_free``, the free-descriptor bit that it registers at its last stage (E7) for dispatch. Dispatch reads that bit only in its loop term, so admission, the exception and the VLAN edits all follow it, and no path of dispatch, the editor or the recirculation controller gains depth. The term reads the reservation terms that the lookup registers at E5::

    loop_length_fits = (need_plain > 1) && (need_long < 512)
    f_desc_free     <= desc_free && loop_length_fits

``need_plain`` is ``ceil(L / 32)``, which is 1 or less exactly for ``L`` of 32 bytes or less. ``need_long`` is ``ceil((L + 4) / 32)``, which reaches 512 exactly for ``L`` of 16,349 bytes or more. The compare takes nine bits of ``need_plain`` and one of ``need_long``, with no new register.

Without the rule, release 1.2 lost a loopback that reserved no beat (a length of 0, or up to 4 with a pop), cut one of 32 bytes or less to one or two beats and sent it back with the overrun flag and its VLAN edit applied, and after a push of 16,380 bytes or more, whose stored 14-bit length wraps, held the recirculation buffer until a core reset. The recirc run drives loopbacks of two and more beats with lengths of 0, 2, 4, 31, 32, 33, 9,600, 16,348, 16,349 and 16,380 bytes, unchanged, pushed and popped, on first and later passes, each followed by a loopback that fits.

The rule came first as a metal-only change on the routed release 1.2 base, which was release 1.3: ten spares and 26 rerouted nets, signed off with its own configuration but for ``frozen``'s M1 item (runs/loop-length.rst, runs/release-1.3.rst). Those edits fit only that base. Release 1.4 (commit 73f3ce2) has the term in ``rtl/esw_lookup.v``, its cases in the bench and model, a base laid out again from the same floorplan and spare plan, and no change in ``eco/``. Route-26, ``make signoff --release`` on a clean checkout of that commit, gave SIGNOFF PASS with the release bars and passed the project's own checks (runs/release-1.4.rst).

Compact derivative
------------------

The level ``esw-compact`` is the same block, with the same RTL, function, ports and pin order, pin edges and layers, clocks, modes, memories, port budgets and targets, for a chip with a smaller slot. Its limits are the block's with the die at most 28,000 um2 (``signoff/esw-compact.limits.toml``), and its own goals stand in ``signoff/esw-compact.toml``: sign-off hold at least +10 ps at FF and SS, power at SS under the workload at most the block's 73.24 mW, and port registers within 20 ps of their clock's mean arrival. ``LEVEL=esw-compact`` selects its configuration, build variant ``compact``, sign-off folder and floorplan values in every make target. The block's own results stay byte for byte those of release 2.0, which ``make own-block-held`` checks against ``runs/route-27.sha256``.

Outline
~~~~~~~

The block's formula at a starting utilization of 65%, with its cell and macro areas and its margin of eight rows, gives ``A_core`` = 26,445 um2, a core of 192.24 x 136.08 um (65.7%) after the height is rounded to eight rows, and a die of 196.56 x 140.40 um (27,597 um2, 22.8% less than the block's). The next row step gives 28,453 um2, above the limit, so the outline is fixed and only the floorplan inside it can change. The bands keep their eighteenths of the die width: 32.76 to 54.60, 87.36 to 109.20 and 141.96 to 163.80 um, with free spans of 32.76 um.

Routing budget
~~~~~~~~~~~~~~

The memories block M1 to M4 and take 46% of the compact core against 35% of the block's, so the logic's share of M2 to M4 falls from 22,021 to 14,052 um2 while the wire falls only with the die width (about 12%). Each logic track therefore carries about 38% more wire than in route-27, and only M5 and M6 can move some of it over the memories. A global route of a compact layout passes when each layer's overflow is at most route-27's (M2 0, M3 89, M4 0, M5 40, M6 2 tracks, 131 in all) and no gcell edge is more than 2 tracks over, the tracks that the router's layer adjustment holds back (``flow/route_budget_compact.txt``, judged by ``scripts/overflow_by_layer.py``; runs/compact-budget.rst).

Floorplan
~~~~~~~~~

The core is less than two memory heights tall, so the two ``fakeram7_256x256`` pairs cannot share an x range. Both stand on the north edge, 10 um apart and centred on the die, so that about 10.6 um of logic stands beside them at the west and east edges, where the upper halves of the ``in_*`` and ``host_*`` pins arrive. Their channels are 14 um wide, at 48.03 to 62.03 um and 136.53 to 150.53 um, so each lies partly under a band. Signals end on M6 and a band reserves only M7, so a channel under a band routes as one in a free span, and only its supply differs: its current comes sideways on M6 and M5 from the straps beside the band. The register files form two pairs on the south edge, one in the middle of the free span east of the middle band and one flush with the east core edge, beside the ``up_*`` pins. Three other arrangements were judged at global route before this one (runs/compact-floorplan.rst). The floorplan check holds the compact to a utilization of 62 to 68% at the floorplan and up to 75% once placed, lets a memory channel lie under a band, and takes the macros on the north or south edge.

The cells fill about 47% of the area that the memories leave, against 30% in the block, so the placement density is 0.62, the block's ratio of density to fill. The compact's placement swells cells until routing demand is at most 90% of the tracks (the placer's own aim is all of them), which keeps single-track overflows off M2 and M4, whose lines are 0.

Grid and drop
~~~~~~~~~~~~~

The grid is the block's. The free spans hold 94 pairs of M7 straps (51.1 um a rail) against 110, so the strap length over width per rail rises from 2.67 to 2.75 and the drop does not fall with the die. M7 stays all grid. The block's share stays 15.75 mV, judged on the drop solve's even case, and the worst-quarter case is reported against the 18.9 mV limit. At the compact's current the chip's 3.15 mV allows a run of M7 at the straps' width at each edge of 3.15 mV x 51.1 um / (I / 2 x 0.401 ohm/sq), with ``I`` the current a rail.

Clock, hold and spares
~~~~~~~~~~~~~~~~~~~~~~

The delay line's slice gates, the chain order and the estimate step are the block's. The compact's tree is built without ``BUFx4``, with which the tree builder balanced the gated branches late, and without the root and trunk sizing of release 2.0: the compact serves another chip, so its own means go into its integration notes. No chain of the compact starts or ends on a spare flop or on a delay-line flop on its slice's buffer. After the tree stage's repairs and its last legalization, a clock gate whose port registers lie more than 10 ps from their clock's mean arrival together is tried on nearby nets of the ungated tree, and then each port register (chain heads and tails included, the scan enable's fan-out left out) more than 10 ps off at SS or FF on the four buffer nets of its own clock domain, within 60 um, that read closest to the mean; an early one that no net serves better gets a clock buffer of its own, legalized with every other cell held, and what the step moved stays in place through global routing (``flow/port_registers.tcl``). The routed stage then reads the routed block with sign-off's extraction at SS, TT and FF and edits the clock of each port register more than 17 ps off, keeping an edit only where hold in both modes at SS and FF stays at +10 ps or more; a register left over 20 ps fails the build (``scripts/routed_stage.py``). The spares' reach is derived as in section Reach from the compact's own unit slack on its first routed layout (route-29): ``u_recirc`` 118.8 ps gives 24.5 um, ``u_host_egress`` 130.2 ps gives 28.0 um, and every other unit 143.7 ps or more, which gives 30 um. The plan cuts each unit's reach by 2.5 um plus the 99th percentile of its own cells' movement from global placement to the routed block, and bins each clock gate again at the middle of its registers, cut by its unit's farthest landing from there (``make unit-movement``, route-33).

Large-table derivative
----------------------

The level ``esw-large`` is the block with three subtables, for a chip that needs more flows per host: 1,536 flow-table entries in three ``fakeram7_256x256``, nine macros in all. Its function at the ports, ports and pin order, pin edges and layers, clocks, modes, port budgets, throughput, latency and targets are the block's. Its limits are the block's with the die at most 42,000 um2 (``signoff/esw-large.limits.toml``), and its goals in ``signoff/esw-large.toml`` are those of the compact: sign-off hold at least +10 ps at FF and SS in both modes, and port registers within 20 ps of their clock's mean arrival. ``LEVEL=esw-large`` selects its design file ``design-large.json``, its configuration, build variant ``large``, sign-off folder and floorplan values in every make target. The level is not yet routed, so ``make signoff`` and ``make eco-trial`` take the block and the compact alone.

Outline
~~~~~~~

The first synthesis at three subtables gives 23,912 cells, 437 more than at two. The floorplan script reads 4,372.0 um2 of cells, 776.2 um2 that scan replacement adds and 14,901.3 um2 of macros, so the block's formula at 50% gives ``A_core`` = 40,099 um2, a core of 237.600 x 168.480 um (50.1%) after the height is rounded to eight rows, and a die of 241.920 x 172.800 um (41,804 um2). The height takes the next row step above about 5,371 um2 of cells after scan replacement, against 5,148.2 um2 here, and that die of 244.94 x 174.96 um (42,855 um2) would exceed the limit. The bands keep their eighteenths of the die width: 40.32 to 67.20, 107.52 to 134.40 and 174.72 to 201.60 um, with free spans of 40.32 um.

Routing budget
~~~~~~~~~~~~~~

The memories take 37.2% of the core against 35.5% of the block's, and the logic has M2 to M4 over 25,130 um2 against 22,021 um2 in route-27. Route-27's wire scaled by the die width leaves each logic track with about 5% less wire than in route-27, and the third subtable's read and write buses add about 23,000 um in and beside its channel. A global route of a large-level layout therefore passes at route-27's own overflow on each layer (M2 0, M3 89, M4 0, M5 40, M6 2 tracks, 131 in all), with no gcell edge more than 2 tracks over (``flow/route_budget_large.txt``, judged by ``scripts/overflow_by_layer.py``; runs/large-budget.rst).

Floorplan
~~~~~~~~~

Five ``fakeram7_256x256`` do not form facing pairs, so they stand in one row on the north edge, centred on the core. From west to east the row holds the recirculation pair above the arbiter, a 10 um gap, the flow-table pair above the parser with its channel, and the third flow-table memory, unrotated, whose pin edge faces the back of the pair's east memory across a channel of its own, so that its read data reach the compare over about one memory width. Each end of the row keeps 10.5 um of logic beside the upper ``in_*`` and ``host_*`` pins, and the three channels take the rest, 13.44 um each: the recirculation channel at 45.92 to 59.36 um lies under band 1, the flow-table channel at 135.87 to 149.31 um in a free span, and the third channel at 182.56 to 196.00 um under band 3. The memory of subtable 0 stands under band 2. The register files stand as in the block. Two other arrangements, the third memory west of the pair and the recirculation pair east of the flow table, were judged at global route beside this one (runs/large-floorplan.rst). The floorplan check holds the level to nine macros, the block's utilization window, the third flow-table memory facing the pair across a channel of at least 10 um, and lets a memory channel lie under a band.

The memories leave 25,130 um2, of which the cells fill about 26%, so the placement density is 0.35, the block's ratio of density to fill. The placement aims at 90% of the tracks, as the compact's does, because the pass line allows no overflow on M2 and M4.

Timing at global route
~~~~~~~~~~~~~~~~~~~~~~

The flow-table read drives six key compares at E6 and a six-way priority select at E7. On the chosen floorplan at global route (lgrt-1) at SS, with scan flops, clock gates, derates and uncertainty, the worst compare path has +294.6 ps, from the key register, whose bits fan out to all six comparators, and the third memory's read data reach the compare with +454.2 ps. The worst select path has +220.5 ps. The block's worst path at global route is +78.6 ps, on a scan input into the uplink stage.

Grid and drop
~~~~~~~~~~~~~

The grid is the block's. No arrangement of the row can put a channel or the gap under band 2, so one flow-table memory stands there with no M7 strap over it, in the middle of the die, and the drop solve finds its worst node at that memory's south end. On lgrt-1's global route, with route-27's power by instance, the even case is 15.63 mV on VDD, within the block's share of 15.75 mV, and the worst-quarter case 19.68 mV, over the 18.9 mV limit. Both rest on the block's power and are estimates until the level has its own sign-off power. The chip's M7 allowance for this level is not derived yet, because it needs that power.

Testbench
~~~~~~~~~

At three subtables the testbench checks the priority order over all six ways and writes the out-of-range buckets of the ``config`` run at indices 3, 4, 5, 6 and 255 (section Verification), so that a decode of the subtable field on two bits makes the probe hit. Every other run is the same at any count.

Verification
------------

A reference model (``model/esw_model.sv``) predicts every egress frame from the ingress frames and the configuration. The self-checking top-level testbench (``tb/esw_tb.sv``) is written from Eriskay-ESW interface, checks both egresses against the model, and ends each run with ``BENCH PASS`` or ``BENCH FAIL``. A run is chosen by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - ``workload``
     - sustained two-beat frames to host, uplink and recirculation, measuring parser throughput
   * - ``latency``
     - idle-block latency of frames without a VLAN operation, with the L4 port in beat 1 and in beat 2, and uplink frames aimed at each of the 64 phases of ``core_clk`` against ``mac_clk``; gaps of 1 to 4 cycles after beat 0, 1 or 2 of frames keyed on their port, with and without a pop; frames without a port (a later IPv4 fragment, another protocol, a header length under 5, a port past the frame's end), each followed at once by another frame
   * - ``uplink``
     - uplink frames of every length modulo 32, random and held ``up_tready``, a full FIFO, frames up to 9,600 bytes
   * - ``vlan``
     - each VLAN operation on zero, one and two tags to each destination, back-to-back pushed and popped frames at every length modulo 32, an untagged frame against a tagged entry, the latency of a popped frame on host egress
   * - ``config``
     - each configuration record ahead of and behind the frames that use it, administrative function changes, bucket rewrites to invalid, priority across every subtable and way, bucket writes to subtable indices at or above the count, each at the probe's bucket in the subtable that the index's low bits name (2 and 6 at that of subtable 0, 3 and 255 at that of subtable 1 with two subtables; 4 at that of subtable 0, 3, 5 and 255 at that of subtable 1, 6 at that of subtable 2 with three), malformed records; a bucket, key mask, default action or exception function rewritten between two passes of a looped frame, with the configuration frame passing the arbiter before the next pass, between two passes, and after all of them
   * - ``recirc``
     - the pass limit, with a refused third pass that would push or pop; a reservation that cannot fit, and one that fits exactly at the 512-beat limit, plain, pushed and popped; a reservation held until its frame is read out, when the frame is shorter than its ``in_tuser`` length; frames looped twice of 259 beats (admitted again), 260 beats and 9,600 bytes (refused), also under host stalls, frames of six and seven beats looped twice asking for 260 beats (admitted again, refused), and two-beat frames asking for 8,184 to 16,348 bytes, unchanged and pushed, alone and behind 256 held beats; looped frames piled up behind paused ingress, none refused for want of a descriptor; overrun frames, more than 16 KB of looped frames, throughput of looped three-beat frames
   * - ``core_reset``
     - core reset alone in mid-traffic, asserted at eight phases of the cycle with a beat offered, a frame offered in the first cycle after release; the source sends the rest of a cut frame after the reset, including a 1,500-byte frame of the administrative function whose later beats each look like a configuration frame; host frames cut by the reset are dropped on the next first-beat flag; four 1,500-byte uplink frames cut by core resets, each of which must end with exactly one beat with ``up_tuser[0]``, and resets with the uplink idle, after which none may come; a core reset while ``up_tready`` is low, with a 640-byte uplink frame part sent or a 64-byte one read ahead and not sent, after which six uplink frames wait for 300 cycles while host frames pass, and must then leave whole with a discard count of 0
   * - ``mac_reset``
     - MAC reset alone in mid-traffic, short and long, with ``up_tready`` high from the first cycle after release, and the discard count; no beat with ``up_tuser[0]`` may come
   * - ``reset_order``
     - core and MAC resets that overlap, asserted core first, MAC first or together and released in the same three orders, each pair at five phases of ``mac_clk`` against ``core_clk``, with an uplink frame open on ``up_*`` and overlaps of one cycle and more; no beat with ``up_tuser[0]`` may come, ``up_tvalid`` stays low until a frame taken after the core reset can have reached the FIFO, and the discard count in a completion must read 0 unless the MAC reset outlasts the core reset by more than 200 core cycles, which nine rounds do while host egress runs
   * - ``stalls``
     - host egress stalls of one to four cycles at every spacing, back-to-back one-beat frames, one-beat frames from ingress and from recirculation while looped frames wait, a full uplink FIFO with host traffic behind
   * - ``random``
     - random tables, frames, stalls and configuration changes, in two rounds from seeds 1 and 2 with both resets held together between them
   * - ``registers``
     - reset values of every function's key mask and default action, and two rounds of writes to each, checked by hits and misses

.. list-table::
   :header-rows: 1
   :widths: 24 18 46 12

   * - figure
     - run
     - definition
     - target
   * - ``parser_beats_per_kcycle``
     - ``workload``
     - beats taken by the parser per 1,000 core cycles over a steady window of at least 10,000 cycles, with two-beat frames always offered, every egress ready, no VLAN push, at most a quarter of beats to the uplink and a quarter of frames looped once
     - 1000
   * - ``latency_cycles``
     - ``latency``
     - worst first-beat latency over both egresses, from transfer edge to transfer edge in core cycles rounded up, over frames with the L4 port in beat 1 and in beat 2, with uplink frames at each of the 64 phases, 40 ps apart, that the ``core_clk`` edges take against ``mac_clk``
     - 20 at most

The workload run does not print ``latency_cycles``, and it gives the activity for the power and drop checks.

The sign-off command, configured in ``signoff/esw.toml``, checks the testbench on RTL and netlists, coverage and mutants, equivalence, clock-domain crossings, setup and hold in both modes at the slow and fast corners with extracted parasitics, port budgets and skew, slew, capacitance and fanout, placement, routing, the power grid and static IR drop, and DRC and LVS. The project's own scripts cover the rest:

- a scan shift simulation through every chain of the final netlist, in the order that the chains take after the clock tree is built,
- a four-state simulation in which no control output is unknown after reset,
- the testbench on sixteen copies of the RTL, each with one protection of the design removed, where a named run must fail (``make bench-bad``), and for the large-table derivative on a copy that decodes the subtable field of a bucket write on two bits (``make bench-bad LEVEL=esw-large``),
- a check that the GDS has no shape on M8, M9, V7 or V8 (GDS layers 80, 90, 75 and 85),
- a report of the M7 track share taken by the grid, by signals and by the bands, showing no block shape inside a band,
- the SLVT share,
- a check that the delivered LEF leaves the three M7 bands without obstruction, pin or shape, and closes M1 to M6 over the block except at the pins,
- a reading of each hand-off SDC alone on the delivered netlist at both corners, which must refuse an SDC that sources a file or names a pin or port the netlist lacks,
- a check, run in CI on the placed design, of utilization, keep-outs, channels outside the bands, pin edges, macro orientation, scan chains, routing layers (M2 to M6 for signals) and the spare cells with their reach, and the spare cells and their reach again on the routed block (``make own-spare-reach``), where the clock-tree buffers are left out because a metal-only change keeps the clock tree,
- for each metal-only change, a comparison of its merged M1 drawing with the base's (``scripts/check_m1_held.py``), which stands in for the M1 item of sign-off's ``frozen`` check (section Spare cells and metal-only changes) and reports the layers that the change redraws, a comparison of its LEF with the base's, which must be equal, and the own checks above on the changed block.

Flat timing across a hierarchy does not apply, because ``esw`` is one level, and no script stands for it.

CI runs the lock, design, testbench, coverage and mutants checks, the testbench on the sixteen patched RTL copies, the flow through global placement, equivalence of that flow's last netlist with the RTL (and its failure on a netlist with one gate changed), the early sign-off check on the placed design, the floorplan and scan check, the scan shift and four-state reset simulations, and the project's checks on their bad inputs. It runs the compact's flow, early sign-off and floorplan check, and the large-table derivative's function checks, patched RTL copy, flow, equivalence, early sign-off, floorplan check and four-state RTL run, each level in a lane of its own beside the others. ``make signoff`` rebuilds the block from a clean checkout to GDS and runs the sign-off command and the scripts above, outside CI. The block is signed off when one such run gives ``SIGNOFF PASS`` and the scripts pass. Until then each miss is listed with its figure in ``signoff/pending``. Results of the runs are kept in ``runs/``. Figures that rest on the abstract SRAM models are estimates.

RTL freeze
----------

The RTL was frozen at commit cd8d4ec. An RTL change from there on needs a reason from a report, a review or a failing test. The second review of the plan gave one: the first-beat flags on ``in_tuser[21]`` and ``host_tuser[8]``, which drop the rest of a frame that a core reset cut short (Eriskay-ESW design review). Release 1.4 gave another: the loopback length rule, whose bench cases fail on release 1.2's RTL, went from the metal-only change of release 1.3 into the RTL (section Loopback length limits). The outline stayed as frozen.
