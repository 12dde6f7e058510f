Equivalence with release 1.4
============================

The delay line now stores each stage's 288-bit beat in nine slices of 32 bits (``delay_stage[s].slice[g].beat[k]``), each slice behind a clock gate of its own that takes the stage's enable. The bits are placed in the slices in the order that ``esw_delay_line_order`` gives, and ``esw_delay_line_unorder`` puts them back for the taps. Release 1.4 (commit 73f3ce2) held each stage in ``delay_stage[s].beat[b]`` behind one gate. ``git diff 73f3ce2 -- rtl design.json`` shows no other change: ``esw_delay_line.v`` is rewritten, ``esw_delay_line_order.v`` is new, and the file list gains it.

Method
------

``make equivalence-release`` takes release 1.4's ``rtl/`` and ``design.json`` from git into the build folder and runs two proofs, with ``scan_en`` held at 0 and ``scan_out`` left out, as the placed netlist's equivalence job does.

The first proof compares the delay line alone, register by register. The reference is release 1.4's ``esw_delay_line`` with its clock gate wrapper. The candidate is a synthesis of the new ``esw_delay_line`` and ``esw_delay_line_order`` that keeps every register as written. ``scripts/delay_line_map.tcl`` reads the generated order and names each stored bit after the release register that holds the same bit of the beat: slice g, bit k of stage s becomes ``delay_stage[s].beat[b]`` where ``stored[g*32+k] = beat[b]``. The gate of slice 0 takes the name of the stage's old gate and the other eight are named as its copies. The map is written to the build folder on every run.

The second proof compares the whole block. The reference is release 1.4's RTL, and the candidate is the block's own synthesis (``make synth``) with the delay line's registers renamed by the same map. The job is that of the placed netlist, so registers are free and the map only guides the search.

Results
-------

.. list-table::
   :header-rows: 1

   * - proof
     - registers
     - compared
     - result
     - checker time
   * - delay line
     - paired one to one: 1,728 beat bits, 18 flags, 6 gates, and 48 gates taken as copies
     - 636 points (618 outputs, 18 register inputs)
     - equivalent, register by register
     - 5.8 s
   * - block
     - free
     - 3,003 points (591 outputs, 768 register inputs, 1,644 macro pins)
     - equivalent
     - 7.6 s
   * - delay line with a wrong map (stage 4, slice 3, bits 5 and 17 swapped)
     - paired
     - none
     - refused: the registers do not pair, no answer (exit 2)
     - under 1 s

``make equivalence-release`` took 14 s with the block's synthesis already built, and ``make equivalence-release-bad`` took 7 s. The checker's verdict lines of these runs are kept in ``tools/equivalence_release_verdicts.txt``.

The wrong map ends in no answer rather than in "not equivalent" (exit 1). Renaming leaves the candidate's function unchanged, so no port can differ and the checker has no trace to show. It reports instead that stage 4's registers and gates no longer pair with the reference's. ``make equivalence-release-bad`` therefore accepts a not-equivalent verdict or that refusal, and fails on a pass or on any other error.

Scope
-----

The claim covers functional mode on both clocks. The delay line's next-state functions and outputs are equal to release 1.4's from the first clock, under the map, and the block acts as release 1.4's RTL from every power-up of its synthesis.

These are left out or assumed:

- Scan. ``scan_en`` is held at 0, and ``scan_out`` is taken off both designs, because the chains are stitched in layout. Shift mode is covered by the scan shift simulation, which was not run here.
- Clock gate copies. The delay line proof takes the eight added gates of a stage to power up like the first, since all nine share the clock, enable and test enable.
- Polarity. The delay line proof lets a register hold the complement of its partner. The checker counts all 1,746 flops of the candidate that way, because the library's flops have an inverted output only.
- Glitches and crossings. The block proof runs with the control rule off, so pulses on clocks and resets and the crossings between the two clocks are not checked. The delay line has one clock, and there the rule runs as a guard.
- The RTL itself. The checker needs gates on one side, so the candidates are synthesized netlists. Their link to the new RTL rests on synthesis' own check of each netlist, and on ``make equivalence`` for the placed netlist, which was not run here.
- Timing, the bench, coverage and mutants on the new RTL are not part of this run.

A register-by-register proof of the whole block was tried first. It gave no answer even between the new RTL and its own synthesis, with about 240 registers outside the delay line left without a partner, and the same held with the values that the RTL leaves open (x) fixed in both designs. The cause was not traced. The delay line alone pairs completely, so the strict proof is made on it and the block is proved as a whole under free registers.

Repeated with release 2.0
-------------------------

In the session of the release 2.0 layout, on a new checkout of the same commits (the RTL, the map script, the job file and the checker's version unchanged since the run above), ``make equivalence-release`` failed in 6 of 6 runs: the checker gave no verdict (exit 2), with the clock gates of the delay line's stages (48 gate copies) named as registers without a partner. The checker's own lines from these runs are kept in the tools folder, in the file of verdict lines of the release equivalence runs.

The delay line's proof ended as the wrong map had above, with the gates of every stage without a partner (1,800 registers in the candidate against 1,752 in the reference), at 1, 2, 4 and 8 synthesis threads alike and with the gates read as enables. The block's proof passed.

With each stage's eight gate copies folded onto its first gate before the proof, the same strict proof passed. ``scripts/fold_gate_copies.py`` removes a copy only where each of its input pins is on the same net as the original's, and moves the copy's flops to the original's gated clock; the nine gates of a stage share clock, enable and test enable, so the fold changes no function, and the selftest sees it stop on a copy with another enable, a copy without its original and a copy whose gated clock is used elsewhere. On identical inputs (the same synthesis, map and folded netlist, byte for byte) the checker's search then passed in 20 of 30 runs, through ``make`` and by hand, at 1, 2 and 4 checker threads, and ended as above in the other 10: the search is not repeatable, though each pass is a certificate that the checker's proof kernel accepted. ``make equivalence-release`` therefore fails when the search does, and it is not part of CI.

The checker pairs registers by name or by behaviour, so the map guides the pairing and the proof shows a one-to-one pairing with equal next-state functions, not that the map's own pairing is the one found. A certificate kept from a pass and checked again without search passed on the right netlist and also on the netlist of the wrong map, so a kept certificate would not test the map and was not adopted. ``make equivalence-release-bad`` now counts only a refusal that names the points that differ (928 in the wrong map's runs, 5 of 5), not one for gates without partner, which the right map also got before the fold.
