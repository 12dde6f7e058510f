Eriskay-ESW design review
=========================

The plan of Eriskay-ESW was reviewed before design work, from the requirements and the plan alone. Concrete cases were worked through it step by step: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below was shown with a failing case. Every fix is part of the design as Eriskay-ESW specification and Eriskay-ESW interface describe it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 26

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A 65-byte uplink frame ends in a beat with ``tkeep`` 0x00000001 and ``tlast`` set, but the four register files hold exactly the 256 bits of ``tdata``. No uplink frame could be ended.
     - serious
     - A 64 x 6 flop array beside the register files holds ``tlast`` and the end-byte count. It is read behind the synchronized write pointer and listed as a qualified crossing.
     - The ``test=uplink`` run, with uplink frames of every length modulo 32. The sign-off crossings check, with the flop array listed.
   * - 2
     - The kit's ``fakeram7_256x256`` model ORs each write into the old word and gives unknown read data in a cycle that follows no read, and the ``fakeregfile_64x64`` model has other ports than its LEF. The clear after reset leaves unknowns, a bucket rewrite keeps stale key bits, and a stall after a read loads unknowns into the compare stage.
     - serious
     - The project's own models of both macros, with plain writes and the LEF's pin names, are used in every simulation and named in the sign-off configuration. Every SRAM read is captured in the cycle after it, also during a stall.
     - The ``test=config`` run (a bucket rewritten from valid to invalid), the ``test=recirc`` run (more than 16 KB of looped frames) and the ``test=stalls`` run (host egress stalls at every spacing, including the cycle after a lookup read).
   * - 3
     - Two back-to-back 64-byte frames, the first pushed. The first leaves the editor as three beats while the second frame's first beat arrives in the cycle of the third, and an ``advance`` built only from the destination skids drops one of them.
     - serious
     - The editor requests a one-cycle hold, known a cycle ahead from the action and the last beat's ``tkeep``, and the request joins the registered ``advance``.
     - The ``test=vlan`` run, with back-to-back pushed frames at every length modulo 32 to each destination.
   * - 4
     - Without read-ahead on the MAC side, the uplink's first beat was transferred at 21.9 ns, 22 cycles.
     - serious
     - MAC-side read-ahead is required, the Gray write pointer is loaded on the write edge E9, and latency is counted from transfer edge to transfer edge (Eriskay-ESW specification, section Latency).
     - The ``test=latency`` run and its figure ``latency_cycles``.
   * - 5
     - With M8 and M9 gone, the chip feeds the M7 straps only at the north and south edges. A grid of 0.544 um strap pairs every 10.8 um then drops 47 to 78 mV (7 to 11%), while a drop check fed along every strap reports under 1%.
     - serious
     - The drop check is fed at the strap ends on the north and south edges. The M7 straps are sized for a strap fed at both ends (Eriskay-ESW specification, section Power grid), and the high-power SRAMs stand at the north edge.
     - The sign-off IR-drop check fed at the strap ends. The M7 track share report.
   * - 6
     - At a core width of 234 um the flow-table channel (112 to 122 um) lies wholly inside the middle M7 band and the recirculation channel partly inside the first. About 330 vertical tracks remain for some 460 nets and the hold buffers.
     - serious
     - Each channel between facing macro pins lies in a span free of bands. The macro bodies may lie under bands.
     - The floorplan check in CI, which holds the channels outside the bands. The global-route congestion map on M5 to M7.
   * - 7
     - A core reset alone clears the Gray write pointer from 6 (0000101) to 0 while the MAC side samples it. The sample can read as 7, and stale entry 6 is sent inside a frame. Even a clean 0 reads as 125 entries.
     - serious
     - The Gray pointers are never cleared by one domain's reset alone. The writer halts, the reader closes any open frame with ``up_tuser`` set, takes the synchronized write pointer and acknowledges, and only then does writing resume.
     - The ``test=core_reset`` and ``test=mac_reset`` runs, each reset alone in mid-traffic at random times against ``mac_clk``, with an access in the first cycle after the reset ends.
   * - 8
     - ``core_rst_n`` falls mid-frame at 3.4 ns. A synchronously reset ``in_tready`` stays high until the 4.0 ns edge, where a beat is transferred into a register in reset and lost.
     - serious
     - ``in_tready`` is the ready register gated by the raw ``core_rst_n``.
     - The ``test=core_reset`` run, with the reset asserted at eight phases of the cycle while ``in_tvalid`` is high.
   * - 9
     - Function 3 masks out the VLAN fields and its entry pops. An untagged IPv4 frame hits it, and the pop deletes its EtherType and the start of its IP header. A rewrite overwrites an untagged EtherType, and a push onto two tags makes a third tag that no later pass can parse.
     - serious
     - The parser's tag count travels to the editor. Pop and rewrite leave an untagged frame unchanged, a push onto two tags goes to the exception function, and an absent tag is keyed as VLAN ID 0xFFF.
     - The ``test=vlan`` run, with each VLAN operation on zero, one and two tags and an untagged frame against a tagged entry.
   * - 10
     - Frame B, bound for the exception function, is just ahead of configuration frame C, which changes the exception function. B reads the register at E9, after C's write, and follows C. A configuration frame from the old administrative function directly behind the frame that replaced it is likewise still executed.
     - minor
     - Records write registers no later than the first stage that reads them, E5, and every frame captures all the registers it uses at its own E5 edge.
     - The ``test=config`` run, with each register changed directly ahead of and behind frames that use it, including a change of the administrative function.
   * - 11
     - A one-beat frame followed at once by another header breaks the two-cycle header spacing. The second header overwrites the first frame's field capture before its key is complete.
     - minor
     - Ingress holds ``in_tready`` low for one cycle after a one-beat frame, and that frame goes to the exception function.
     - The ``test=stalls`` run, with back-to-back one-beat frames.
   * - 12
     - Looped three-beat frames stored from word boundaries take two read slots for three beats, and the parser idles one cycle in four while they drain.
     - minor
     - The two recirculation macros have their own addresses and hold alternate beats, and a frame may start in either.
     - The ``test=recirc`` run, which measures parser beats per 1,000 cycles under looped three-beat frames.

These were also worked through and found sound: the parser's L4 offsets (the port never straddles a beat and lies in beat 1 or 2), one flow-table read at most every other cycle, configuration writes never meeting a lookup, the 128-bit entry, nine cycles of pipeline to host egress, the uplink's drain rate against a quarter of the beats, the recirculation reservation and its freedom from deadlock, room for a 9,600-byte frame, ``SUBTABLES`` at 1 and 3 on the north edge, the area and the 1.4:1 outline, the pin count of each edge, stage timing at the slow corner with the SRAM's 0.218 ns clock-to-output (an estimate from its abstract model) and a 10% derate, the port budgets, the drop under a band through M6, the scan chain length at 100 MHz, and the SLVT share.

Second review
-------------

A second reading of the plan against the requirements, with no runs, gave five more cases. Each held for the plan. Each now has a directed test, and the testbench run that shows it fails on a copy of the RTL with the protection taken out (``make bench-bad``).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 26

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - An untagged IPv4/UDP frame has its port in beat 1. Beat 0 is transferred at E0 and beat 1 only at E4, after a gap on ingress. The plan advances the pipeline without regard to ingress, so the key is hashed at E5 before the port can be captured, and the frame takes the action of a missing or stale port.
     - serious
     - While the parser waits for a frame's port beat, a bubble behind the header is dropped and the stages from the parser to the delay line hold. The design had this before the review, and the specification now states it.
     - The ``test=latency`` run, with gaps of 1 to 4 cycles after beat 0, 1 or 2 of frames keyed on their port, back to back, with and without a pop.
   * - 14
     - ``core_rst_n`` alone is asserted after 10 beats of a 47-beat frame. The source holds beat 10 and sends the rest after the reset, and the block takes beat 10 as a first beat. Payload is forwarded as a frame, and from the administrative function with 0x88B5 at the EtherType position it is executed as configuration. A host egress frame cut by the same reset has no ``tlast``, so the receiver joins the next frame to it.
     - serious
     - A first-beat flag on ``in_tuser[21]`` and ``host_tuser[8]``. Ingress drops a beat that should start a frame but has the flag clear, with the rest of its frame, and a receiver drops an open host frame when a flagged beat arrives.
     - The ``test=core_reset`` run, in which the source sends the rest of every cut frame after the reset, with directed rounds whose later beats each look like a configuration frame. Before the fix this run failed.
   * - 15
     - The targets hold at SS, 0.63 V, where 3% is 18.9 mV a rail. The plan sizes the M7 straps for 21 mV of drop along M7 alone, more than the whole limit before M6, M5, the rails and the vias take their share, and it gives signals the rest of the free M7 on that basis.
     - serious
     - Sign-off takes power and the drop at SS. The M7 straps take as much of the free M7 as leaves one signal track in each gap, and the drop map shows about 12 mV of spread along them and 5 to 7 mV for the lower layers. A spike on the thin rails under a cluster of clock buffers led to M5 straps every 2.7 um (Eriskay-ESW specification, section Power grid).
     - The sign-off IR-drop check at SS, fed at the strap ends (route-11). The M7 track share report.
   * - 16
     - The parser takes the port at an offset set by the IP header length alone. A later IPv4 fragment has payload at that offset, and 0x0050 there matches the entry for port 80. A 64-byte frame with two tags and IPv6 has its port offset at bytes 64 and 65, past its end, so the capture for beat 2 sees the next frame's first beat. The plan gives no value for an absent port.
     - serious
     - The port is keyed as 0 unless the protocol is TCP or UDP, the packet is not a later fragment, the IPv4 header length is at least 5 and both bytes lie within the frame. It is taken only from the frame's own beat. The design had this before the review.
     - The ``test=latency`` run, with each kind of absent port at frame lengths around the port offset, each frame followed at once by another.
   * - 17
     - A one-beat ingress frame enters the parser while a complete looped frame waits. Ingress holds ``in_tready`` low for one cycle, but the arbiter prefers the stored frame and sends its header in the next cycle. After a stall the ingress skid can also hold a one-beat frame and the next header back to back. Headers then come in consecutive cycles, and a stall just after the second frame's table read makes it take a wrong action.
     - minor
     - The arbiter starts no frame, from either source, in the pipeline cycle after a one-beat frame. The design had this before the review.
     - The ``test=stalls`` run, with one-beat frames from ingress and from recirculation while looped frames wait, under host stalls.

Review of the power grid plan of release 1.1
--------------------------------------------

The plan to meet the drop without current through the memories was reviewed before the first grid was tried. Five cases were worked through it. Each now has the run or the step that covers it (Eriskay-ESW specification, section Power grid).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 26

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - The integration notes of release 1.0 give the chip what the block leaves of the 3%. A block at 18.8 mV leaves the chip 0.1 mV, though the chip also has only M7 to bring 116.7 mA a rail to the strap ends.
     - serious
     - The specification sets the block's share at 2.5% (15.75 mV) and the chip's at 0.5% (3.15 mV), from the drop of the chip's M7 between its feed and the strap ends, before the first grid.
     - The specification's section Share of the limit, and the goal of 15.75 mV in ``make grid-solve``.
   * - 19
     - Each candidate taken alone falls short: the 1.28 um M7 pitch gives 59.8 um a rail and M5 at a quarter of its area about 22 um of M7 equivalent, against about 81 um needed.
     - serious
     - The first grid was sized from the line formula with all candidates together: the M7 pitch, the M7 signals moved to M5 and M6, and wide M5 straps.
     - Grid g1 and the grids after it, each solved and globally routed (runs/grid-release-1.1.rst).
   * - 20
     - With each memory strip a node of its own, the drop at a memory's far strips depends on how its current spreads over them, which the abstract views do not give.
     - serious
     - The share is judged with an even spread, and a worst case with half of each memory's current on its quarter of strips nearest the die's middle is reported beside it.
     - The even case of the solve on every trial grid, the worst case on g1, g6 and g7, and both on the release 1.0 layout and on route-16.
   * - 21
     - A drop check of the project's own in the sign-off verdict would duplicate sign-off's drop check.
     - minor
     - The solve is a design calculation behind its own make target, quoted with its run, and no part of ``make signoff``.
     - ``make grid-solve``, outside ``make signoff``.
   * - 22
     - A solve calibrated on one worst figure can agree with sign-off there and still differ along the path over the memories, which is what it must get right.
     - serious
     - The joined case is compared with sign-off's map over every cell pin, every memory node and every strap end, against limits set beforehand, on the release 1.0 layout and again on the final one.
     - The comparison in ``make grid-solve`` on route-15 and route-16, and its failure in ``make grid-solve-bad``.

Review of the spare cell plan after release 1.1
-----------------------------------------------

The plan for spare cells and metal-only changes was reviewed against the requirements, the specification, the flow scripts and sign-off's notes on ``frozen`` and on ECOs, with the design's own figures, before the first run. Each finding now has the run that covers it (Eriskay-ESW specification, section Spare cells and metal-only changes).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 26

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - Spare flops with their inputs tied and ``dont_touch`` either stop the stitch (a tied clock reaches no port), or stay out of the chains, so that the floorplan check finds fewer chained flops than scan flops and the CI clock check reports them, or stop the tree builder. A stitched spare with SE tied breaks its chain in shift.
     - serious
     - Spare flops are created before the stitch, clocked from ``core_clk``, with SE on ``scan_en``, SI stitched and only D tied, and become ``dont_touch`` after the repair of global routing.
     - The base build through CI's flow checks and the floorplan check (72 spare flops, all in the chains), the scan shift simulation of every chain, and sign-off's structure and clock checks, on route-18.
   * - 24
     - A fix in the flow-table hash, compare or select logic, which stands in an 11 um channel 84 um deep, finds no spare within 40 to 95 um if the channels are barred, about 100 to 200 ps of wire at SS against +108 ps.
     - serious
     - Clusters at a third and two thirds of each channel's depth and one in the gap between the pairs, and a reach for every cell derived from its unit's slack. Only the recirculation channel's mouth stays clear.
     - The floorplan check's distance from every cell to the nearest spare of each kind on route-18, and the trial change, whose flop, clock gate and pair logic come from the flow-table channel's lower cluster (trial-2).
   * - 25
     - A trial that changes neither RTL nor testbench can only rewire without changing the function, so it never applies a patch, resynthesizes, maps a cone onto spares, proves equivalence to new RTL, runs the bench on a changed netlist or uses a spare flop before the base layers are fixed.
     - serious
     - The trial is a functional change, an RTL and bench patch under ``tests/cases/``, that uses a spare flop and gates in the flow-table channel and goes through the whole stage to its own sign-off.
     - The trial's sign-off run trial-2 (frozen, equiv, rtl, bench and gate simulation on the changed netlist, routing, DRC, LVS, slack in both modes).
   * - 26
     - The cluster lists a two-input mux, but the installed ASAP7 libraries hold no mux cell.
     - minor
     - ``AO22`` with an inverter on the select.
     - The specification's cluster table, checked against the libraries by the floorplan check's masters.
   * - 27
     - The plan says that the stage reroutes only the nets it touches, but the router moves neighbours and clock trunks whatever their wire type, and a full reroute moved slack by up to 7 ps against +15.3 ps of hold at FF, with no hold cell available to a metal-only change.
     - serious
     - Untouched nets, clock nets included, are held as special wires in a scratch session, one hold buffer stands in each cluster, and the record states the nets and layers that changed.
     - The trial's ``nets_rerouted`` (25, the nets that the edits touched, also a goal of its configuration) and its hold at FF (trial-2).
   * - 28
     - ``frozen`` with ``base_layers`` compares cells, places and fill, not M1 wires.
     - minor
     - Each change's ``[frozen]`` table also lists M1 under ``layers``.
     - The trial's ``frozen`` table. The check then counts every V1 via on a cell's M1 pin as an M1 change, so that item stays open with a reason, and the project's comparison of the merged M1 drawing stands in (trial-2).

Review of the first functional change in metal only, after release 1.2
-----------------------------------------------------------------------

The plan for the first product change in metal only was reviewed against the requirements, the released RTL of the lookup, dispatch and recirculation units, the specification and the trial change's record, and its cases were worked through the reservation arithmetic. Each finding now has the run that covers it (Eriskay-ESW specification, section Loopback length limits).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 26

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - 29
     - A compare of the length at dispatch adds about five gate levels ahead of the loop term, which drives the editor's wide first-beat select and, through the reservation, the free count of the recirculation controller, the unit with the least slack. A spare flop in its place would need the spare clock gate and a state bit that the RTL patch lacks, so ``equiv`` and ``rtl`` would fail.
     - serious
     - The term goes into ``f_desc_free``, the free-descriptor bit that the lookup registers at E7, in the RTL patch as in the edits, with no spare flop, no clock change and no dispatch path deepened.
     - The change's sign-off run length-3: setup and hold in both modes at SS, TT and FF, ``equiv`` and ``rtl``.
   * - 30
     - A pushed loopback of 16,349 bytes or more reserves all 512 beats, and from 16,380 bytes its 14-bit stored length wraps to a few bytes, so the buffer frees almost nothing when it is read out and every later loopback is refused until a core reset. A limit at 32 bytes alone leaves this open.
     - serious
     - The rule also refuses lengths of 16,349 bytes and more, one more input to the same term.
     - The change's bench cases of 9,600, 16,348, 16,349, 16,380 and 16,383 bytes, pushed, each followed by a loopback that fits. On the released RTL those of 16,349 bytes and more are admitted, and from 16,380 bytes the buffer stays held (bench-1.2). All pass on the patched RTL and the changed netlist (length-3).
   * - 31
     - The plan said that a popped short loopback wraps its next pass's length. In the RTL the reservation saturates to 0 beats, every beat is dropped, no descriptor is written and the frame leaves no port, while the model predicts the exception function, so the planned test case could not be built.
     - serious
     - The gap is stated as a loopback with a zero-beat reservation lost without trace, and the test expects the specification's outcome.
     - The change's bench run on the released RTL, which loses the frames of lengths 0, 2 and 4 and lists them as misses of release 1.2 (bench-1.2), and the same run on the changed netlist (length-3).
   * - 32
     - The change's ``frozen`` check fails on V1 vias as the trial's did, the pending row is keyed to the trial's name, and ``make signoff`` passed its flags, ``--release`` included, to every change, so the release command would fail once ``eco/`` holds one.
     - serious
     - A 'tool:' row under the change's own name, ``esw-loop-length``. The release bars apply to the base, and the change is signed off with ``--record`` or no flag, never ``--release``, which the README states.
     - The release run route-21 and its record.
   * - 33
     - The project's own checks read only the base's netlist, chains and views, so the changed netlist and GDS would ship without a scan shift simulation, four-state reset run, GDS layer check or hand-off SDC reading.
     - serious
     - ``make eco-signoff`` runs the own checks on the change's variant, with the patched RTL for the four-state run, compares its LEF with the base's and its timing views with the changed block.
     - The change's sign-off through make, length-3 and route-21.

Review of the length rule in the RTL and the bench before its lock, after release 1.3
--------------------------------------------------------------------------------------

The plan for release 1.4 was reviewed against the requirements, the recirculation controller's space accounting, the lookup's E7 record, the uplink FIFO's reset handshake, the model's admission, the change stage and the records of the loopback length change. Each finding has the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 26

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - 34
     - A frame of 259 beats (8,270 bytes) looped twice in an otherwise empty buffer leaves 253 beats free after its first admission. When its second pass is sampled the RTL has freed the six beats already taken, finds 259 free and admits it, where the interface (the whole reservation held until the frame is read out) and the model refused it. A model that dropped a frame's own reservation before its next pass would admit a frame of 9,600 bytes looped twice, which the RTL refuses with 218 free. Test frames of few beats cannot tell the rules apart, and the bench would be locked with whichever rule it held.
     - serious
     - The interface and the model state and follow the RTL's rule: each beat is freed as the arbiter takes it, and the unused rest of the reservation with the last beat. The model works out what a looped frame still holds at each pass's admission from its beats and the six beats taken before the E7 sample.
     - The ``test=recirc`` run, with frames of 259 beats (admitted again), 260 beats and 9,600 bytes (refused) looped twice through rewrite entries, with and without host stalls, and frames of six and seven beats asking for 260 beats (admitted again, refused). The 259-beat cases failed on the model as it stood (space-1) and pass on the corrected model (space-2) and in sign-off's bench, coverage and mutant checks (space-3).
   * - 35
     - Two-beat loopbacks of 8,177 to 8,192 bytes reserve exactly 256 beats, which the old model and the RTL both admit twice, so a test at 8,177 bytes passes on the old model and shows nothing.
     - minor
     - The rules part from 8,193 bytes unchanged, 8,189 with one push and 8,185 with two, and the cases take those lengths and their neighbours.
     - The ``test=recirc`` run, with two-beat frames asking for 8,192, 8,193, 8,200 and 16,348 bytes alone and behind 256 held beats, 8,188 and 8,189 bytes with one push and 8,184 and 8,185 with two. On the model as it stood 8,192, 8,188 and 8,184 passed and 8,193, 8,200, 16,348, 8,189 and 8,185 failed (space-1). All pass on the corrected model (space-2, space-3).
   * - 36
     - A V1 via kept in place on a spare input that moves from its tie net into a live net is still reported by ``frozen`` as a new ``VIA12`` under the live net, since the check files vias by the net whose wiring holds them (25 changes over the 26 nets that length-3 touched, the tie net that only lost pins not counted). Output stubs would also need a net of their own, which the floorplan check and the change stage's free-spare rule refuse.
     - minor
     - Spares get no V1 vias or M2 stubs ahead of a change in release 1.4. The trial keeps its 'tool:' row, and the gain of one mask for each change is recorded as not taken (Eriskay-ESW specification, section Metal-only change stage).
     - The retargeted trial's ``frozen`` M1 item and the merged M1 comparison (trial-4).

Review of the clock tree and hold rework before it starts, after release 1.4
-----------------------------------------------------------------------------

The findings below were raised on the plan for release 2.0, read against the requirements, the starting figures of the clock tree, the release 1.4 record, the tree, scan order and hold scripts, both constraint files, the delay line, arbiter and clock gate RTL, and the specification's sections on clocks, hold, floorplan, scan and spares. Each finding has the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 26

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - 37
     - A hold goal of "at least 0" lets release 2.0 sign off at +2 ps at FF while it removes half the hold cells, where the 20 ps repair margin is set so that at least 10 ps stays at sign-off: extraction reads about 4 ps worse, and the chip's flat timing takes another 4 to 6 ps inside a block.
     - serious
     - Sign-off hold at least +10 ps at FF and at SS in both modes, on sign-off's own extraction, as a goal in the project's sign-off configuration (``hold_slack_ns``, with ``clock_power_mw`` and ``power_mw``).
     - Route-27 and the release run: +14.3 ps at FF and +27.5 ps at SS in both modes, against +11.8 and +24.3 ps in release 1.4 (runs/clock-tree-rework.rst, runs/release-2.0.rst).
   * - 38
     - An input-port item that asks the port registers to stay within 20 ps of the mean arrival changes nothing, and the specification counts the input ports' hold cells as a floor (minimum delay 0 from the mean, about two cells a port bit). With the ports (591), memory inputs (193) and paths through logic (169) untouched, a total of 1,500 needs about 68% of the scan links' cells to go as well as all of the delay line's.
     - serious
     - Goals class by class: register to register without logic at most 250, scan links at most 550, all classes at most 1,800, the other 953 cells as they come.
     - The hold classes of route-27 beside release 1.4's: 331 (missed), 537 (met), 2,177 (missed); the classes left as they come rose from 953 to 1,309, 517 of them through logic (runs/clock-tree-rework.rst).
   * - 39
     - One gate for stages 2 to 7 of a slice spreads each gated net along the whole west-to-east run of the delay line, where stage 2 is fed from the arbiter in the west, stage 4 read by configuration and the editor and stage 7 by the editor in the east, so a stage and the next still fall on different leaves, and some fifty long gated nets work against the power goal. A slice width fixed from a clustering of the same RTL makes each retry another RTL change.
     - serious
     - Each stage's gate is split by group of bits, the groups taken from where the bits lie on release 1.4's routed placement by a script, a group and the same group of the next stage driven from one buffer; the placement, with gated wire and tree power estimated, is judged before the RTL commit.
     - f21's estimate on the built tree (slices 40 um across, trees 3.32 mW against 3.93 mW, delay-line pairs with hold cells 83 against 675) before the RTL commit, and ``make clock-branches`` on route-27: delay-line pairs part at their group buffer with 3.8 ps of derate (runs/clock-tree-rework.rst).
   * - 40
     - The chip is balanced to the block's mean clock arrival (core 266.1 and 160.8 ps, MAC 154.8 and 89.6 ps at SS and FF). A cheaper tree moves it, and with minimum delays of 0 both ways each picosecond becomes hold lost at the chip's capture or the block's, though the LEF is unchanged.
     - serious
     - Each clock's mean arrival at SS and FF within 5 ps of release 1.4's; the root and trunk sizes bring it back, judged on the mean counted from the clock pin.
     - ``make model-compare`` on route-27 (models-6): MAC within 0.7 ps, core 12.6 and 10.5 ps later, which misses the goal; the integration notes give the new means (runs/clock-tree-rework.rst, section Mean clock arrival).
   * - 41
     - The hold classes and clock branches read the routed database and its SPEF, and the power split reads a sign-off run's power, so no script gives the figures before routing, where each idea is to be judged, and hold read before extraction is about 4 ps better than at sign-off.
     - serious
     - An estimate step on the database after the tree (``make estimate``: placement parasitics, the workload's activity with each gated clock at its gate's rate) gives the classes and the tree's power, and each goal is judged on it less the known gap.
     - The estimate of route-27 beside its routed and signed-off figures: hold cells 27% fewer, hold 6 ps better, tree power 3.5% higher than signed off (runs/clock-tree-rework.rst), and est-1 on release 1.4 (runs/estimate-start.rst).

Minor points, each taken into the plan: the buffer list and the root buffer were already chosen in the tree script, so only sink clustering was at its defaults; the 911 buffers include the MAC tree and the memories' early taps; release 1.4's hold at SS is +24.3 ps; comparing two RTL versions needs an equivalence run of its own with a register map (``make equivalence-release``); and the locked bench holds only the model of ``ICGx1``, so the new gates stay ``ICGx1``.

Review of the compact derivative before it starts, after release 2.0
---------------------------------------------------------------------

The findings below were raised on the plan for release 3.0, read against the requirements, the locked limits of both levels, the specification's floorplan, pin, clock and grid sections, the release 2.0 record, the sign-off configuration, the flow's floorplan, band, macro, pin, grid, spare and tree scripts, the make files and the metal-only change stage with its trial. Each finding has the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 26

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - 42
     - At a fixed 1.4:1 shape the free spans of the compact hold 94 strap pairs (51.1 um a rail) against 110, and strap length over width per rail rises from 2.67 to 2.75, so the drop stays or rises by about 3%, where route-27's worst-quarter solve already misses the block's share (17.62 against 15.75 mV). The plan expected the drop to fall and offered M7 tracks to signals.
     - serious
     - M7 stays all grid. Each arrangement is judged on the drop solve's even and worst-quarter cases, and the chip's allowance of M7 run at each edge is derived again for the compact's current and strap width.
     - The drop solve of each floorplan trial at global route (runs/compact-floorplan.rst) and of the compact's release layout beside route-27's, with the allowance, in runs/release-3.0.rst.
   * - 43
     - The plan's 23% fewer tracks held only over the whole core. The memories block M1 to M4 and take 46% of the compact core, so the logic's M2 to M4 area falls 36% while the wire falls about 12%: about 38% more demand per track on M2 to M4, on a layout with 131 tracks of overflow already.
     - serious
     - Route-27's wire is split by layer over logic and memories, and a budget by layer and a pass line at global route are written down before the trials.
     - ``scripts/wire_by_layer.py`` on route-27 and the pass line of route-27's own overflow by layer (runs/compact-budget.rst); each trial's overflow by layer against it (runs/compact-floorplan.rst).
   * - 44
     - No two pairs of ``fakeram7_256x256`` fit the block's arrangement in the compact: the core is 136.08 um tall, two north pairs need 88.5 um between channels where the inner free spans allow 75.4 um, and the macro script and the floorplan check enforce channels in free spans for both levels.
     - serious
     - The band question is settled first by a report. The checks and scripts that hold the block's rules take the compact's own values, and the block's stay.
     - The band report on route-27 (runs/compact-budget.rst): a channel under a band routes as any other, and its drop is judged on the trials. Four arrangements at global route with pictures (runs/compact-floorplan.rst); ``flow/macros_compact.tcl`` and the floorplan check's rules for ``CHECK_LEVEL=esw-compact``.
   * - 45
     - The metal-only change stage is wired to the block: its base folder, variant and configuration are fixed, so a trial "on the compact" would sign off the block's base again, and a copied folder would share build, sign-off folder and record name with the block's.
     - serious
     - The stage takes its base from ``LEVEL``, with a variant, build and sign-off folder for each base. The compact's trial (``tests/cases/eco_trial_compact``, configuration ``esw-compact-trial``) freezes the compact's DEF, takes the compact's clusters and has its own goal of rerouted nets and its own 'tool:' row.
     - ``make eco-trial``, which runs each level's trial on its own base with its own folders and record rows (runs/release-3.0.rst).
   * - 46
     - The plan allowed an RTL change that serves both levels while holding the block byte for byte to route-27, which any RTL change breaks.
     - serious
     - No RTL change in release 3.0. One that a report shows the compact needs would reopen the block as an all-layer revision with its own sign-off and LEF comparison.
     - No RTL change was needed. ``make own-block-held`` compares the block's rebuilt DEF, netlist, chain order and LEF with route-27's hashes in every ``make signoff``; the release run route-34's build matched them (runs/release-3.0.rst).

Minor points, each taken into the plan: the compact die is 196.56 x 140.40 um (27,597 um2, 65.6% at the formula's core); the shared placement density of 0.40 came from a 30% fill, below the compact's fill; the tree script sized the root and trunk towards release 1.4's means, which would only slow the compact's tree; the floorplan check held a 47 to 53% utilization window for every level; and the sign-off, early-run and drop-solve targets took the block's configuration and folder by default, so a compact run would have been judged on the block's.

Review of the compact's closure at its routed stage, after release 3.0
-----------------------------------------------------------------------

The findings below were raised on the plan for release 3.1, read against the requirements, the compact's limits and goals, the release 3.0 record, the tree script and its port register step, the spare plan and its checks, the make rules of the flow's last stages and the metal-only change stage. Each finding has the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 26

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - 47
     - The routed stage moves a chain head nearer the mean after the last hold repair, so the path from ``scan_in`` into it loses as many picoseconds of hold (route-30 pulled heads within 7 ps of the mean and ended at +8.0 ps at FF with repair after it), and a leaf buffer of another size shifts up to 64 sinks with their scan links.
     - serious
     - An edit stays only if hold into and out of its register in both modes at SS and FF, on the stage's extraction, stays at least +10 ps plus the measured gap to sign-off, with hold cells allowed on the register's scan input; every register of a leaf is timed, and the block's worst hold path is judged after each round.
     - The stage's log on route-33 (st-33), with hold into and out of each edited register before and after, and on route-35, where no edit was needed; the stage's timing equals sign-off's on route-33 (gap 0); sign-off's hold on route-35 in both modes at SS and FF (runs/release-3.1.rst).
   * - 48
     - The last stage before the final report is the hook that the metal-only change stage also runs, so the routed stage would rewire clocks on the compact's trial change and fail its frozen clock tree and its goals of no cell added, resized or moved.
     - serious
     - The stage has its own make rule in the compact's flow between the filled routed database and the final report (``5_4_routed.odb``) and never runs in the change stage, whose base is the finished layout.
     - ``make eco-trial-level LEVEL=esw-compact`` on route-35 (trial-8): cells added, removed, resized and moved 0, 26 nets rerouted, open on its 'tool:' row alone.
   * - 49
     - A reach cut taken from both levels' movement changes the block's spare lattice, so the block is rebuilt from global placement and is no longer byte for byte route-27.
     - serious
     - The block keeps its 3 um cut; the compact's cut is set by level.
     - ``make own-block-held`` on the block rebuilt from this release's scripts (blk-31) and in the release run.
   * - 50
     - The largest movement of any cell as a cut shortens every unit's reach and grows the cluster count towards the 4% cap near 8 um, worsens the M4 line that the spare plan already broke, and a figure measured on route-33 does not bound the new stages' moves.
     - serious
     - The compact's cut is per unit, from that unit's own cells' movement (99th percentile), with each clock gate binned at the middle of its registers; the spare count and the global route against the pass line are judged before the port register work builds on them, and the routed reach is checked after the routed stage.
     - ``make unit-movement`` on route-33; the spare count at placement (2.43%), overflow by layer at global route (grt-1 to grt-6, route-35: 11 tracks, within the line), and ``make own-spare-reach`` on route-35's routed block (every cell within reach).
   * - 51
     - A routed stage that extracts in the session that then writes the database loses the router's patches in the DEF that sign-off reads, and sign-off's routing check allows no marker.
     - serious
     - Edits and incremental routing run in one session that writes the database and DEF before any extraction; extraction and timing run in sessions of their own that read what was written.
     - Sign-off's routing and DRC checks on route-35 and on the release run's layout: 0 router violations.


Review of the large-table derivative before it starts, after release 3.1
------------------------------------------------------------------------

The findings below were raised on the plan for release 4.0, read against the requirements, the three levels' limits, the specification's flow table, floorplan, grid and compact sections, the interface's flow table, the lookup and configuration RTL, the testbench's subtable cases and model set-up, the model, the design file, the sign-off configurations, the make files, the floorplan, band, macro and grid scripts and the synthesis script. Each finding has the run that covers it, or says which run is still to come.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 24 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 52
     - The out-of-range case writes subtable indices 2 and 6 at the probe's bucket of subtable 0 and 3 and 255 at that of subtable 1. Moved only to indices at or above three, a decode of the field on two bits sends 6 into subtable 2 at the bucket of subtable 0, where the probe reads another bucket, and 4 and 5 are never written, so the case cannot fail on the fault it exists for.
     - serious
     - Each out-of-range write goes to the probe's bucket in the subtable that its index's low bits name: at three subtables 4 at the bucket of subtable 0, 3, 5 and 255 at that of subtable 1, 6 at that of subtable 2; at two the writes stay.
     - ``make bench-bad LEVEL=esw-large`` (bb-l1): the copy that decodes the field on two bits fails the ``config`` run at three subtables (runs/large-start.rst).
   * - 53
     - A design file of its own for the level misses every script that reads ``design.json`` by name: synthesis's file list, the change stage's patched copy, the four-state and bench-bad simulations and equivalence. The large level's trial change would be synthesized at two subtables against a nine-macro base, and its four-state check would pass whatever the three-subtable RTL does.
     - serious
     - One define, ``ESW_SUBTABLES``, carried by the level's design file; every reader of a design file takes the level's (``DESIGN_FILE``); the large level's floorplan check requires nine macros.
     - The large level's synthesis with nine macros and its equivalence (eq-l1), four-state run (xr-l1) and floorplan check on lgrt-1 to lgrt-3; the block's and the compact's netlists byte for byte those of 2a5d81e (syn-40). ``make eco-trial`` on the large level's base comes with its routed layout.
   * - 54
     - Unlocking all of ``tb/`` and ``model/`` until the release would let an edit to the SRAM model weaken every level's bench and netlist simulations with no check failing, over a window that spans RTL changes for timing.
     - serious
     - ``tb/esw_tb.sv`` alone leaves the lock; the testbench is changed first, run on all three levels with the same mutant draw, and locked again before any RTL change or routed layout of the large level.
     - Sign-off's function groups on the three levels (fn-40e, fn-40c, fn-40l) beside release 3.1's (fn-31), the lock check passing with the other locked files in each. The lock comparison after the testbench is locked again is still to come.
   * - 55
     - CI would never check the design at three subtables: its function step ran the block's configuration alone and its equivalence the block alone, and CI would grow from 20 min 52 s to about 30 min with the new steps run one after another.
     - serious
     - CI runs the large level's function checks, bench-bad copy and equivalence beside the block's, with every level's steps in a lane of its own and the three lanes side by side.
     - CI on a clean clone with an empty HOME (ci-6), with its time.

Minor points, each taken into the plan: the floorplan script rounds the core height to the nearest eight rows, so the 78-row die holds for about 4,860 to 5,371 um2 of cells after scan replacement and the first synthesis is checked against that threshold (5,148.2 um2); and the drop solve's worst quarter, scaled from route-27, comes over the whole limit, so it is reported rather than taken as a pass line.
