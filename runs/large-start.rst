Large-table derivative: design files, testbench and floorplan
=============================================================

The level ``esw-large`` is the block's RTL with three subtables, 1,536 flow-table entries in three ``fakeram7_256x256``, nine macros in all. This record covers its first part: the design files, the testbench at the design's subtable count, function on all three levels, the first synthesis, the outline and the floorplan trials at global route. The RTL's logic is not changed, the large level is not routed in detail, and its closure, hand-off and release run come later.

Design files
------------

``rtl/esw.v`` takes ``SUBTABLES`` from the define ``ESW_SUBTABLES`` and falls back to 2 where it is not set. The block and the compact keep ``design.json``, which sets no define. The large level has its own design file ``design-large.json``, equal to ``design.json`` but for ``"defines": ["ESW_SUBTABLES=3"]``, and ``signoff/esw-large.toml``, which includes the specification's ``signoff/esw-large.limits.toml``. The sign-off command passes a design file's defines to both the RTL and the testbench builds (its bench build log shows ``-DESW_SUBTABLES=3``), so the one define serves both.

Every make target that reads a design file takes the level's (``DESIGN_FILE``, from ``LEVEL``): synthesis's file list and defines, the change stage's patched copy (``flow/eco_design.tcl`` now takes the file's name), the four-state, bench-bad, change-bench and workload simulations, and equivalence. The synthesis stamp holds the design file, so a new define reruns synthesis. The large level's equivalence, bench-bad and workload folders are its own. ``make signoff`` and ``make eco-trial`` still take the block and the compact alone (``SIGNOFF_LEVELS``), because the large level has no routed layout yet.

The block's and the compact's synthesized netlists and constraints after the change are byte for byte those of 2a5d81e, synthesized in a checkout of that commit (run syn-40):

::

   8b87ec02a0cd01b5a90639d56b389fad4997d146d1d0f0d1907f6ddee905a13e  base/1_2_yosys.v      (2a5d81e and this part)
   8b87ec02a0cd01b5a90639d56b389fad4997d146d1d0f0d1907f6ddee905a13e  compact/1_2_yosys.v   (2a5d81e and this part)
   7ef5c570cd26bc3d2297111ea72bcccea9a1a1b6aecf59ecbf66305ca97f238d  base/1_2_yosys.sdc    (both levels, both commits)
   819c52d1339d05188da54dfb0a9d394ab50d24a69efa078af0d6bd1b2c9125cd  large/1_2_yosys.v

The spare plan's script changed in this part to find the channels in a row of five memories. The block and the compact were therefore rebuilt to GDS and views at 8 threads from this part's scripts: the block's routed DEF, netlist, chain order and LEF pass ``make own-block-held`` against route-27's hashes (run blk-40), and the compact's four files equal those of the release 3.1 run route-36, which equal route-35's (run cmp-40):

::

   91a4c05432d65947d344fb9ae124230970c5aaa86b99b58edc20e024387dd461  compact/6_final.def
   5bfde3002355029a9fa55677af79acca9ed3972cf2c74eaa379fcdd44eb319a8  compact/6_final.v
   94135dd050adf29cad1a21696fa11c4b9de1a8039ebccbdbb7f6aa0117f0fa79  compact/scan_chains_cts.txt
   173313370b98a02fe184c397ce3336ab406a45c718905b3dfad2dec5da5d1f6c  compact/views/esw.lef

Testbench
---------

The specification's lock now leaves ``tb/esw_tb.sv`` out, and holds the package, the four-state bench, the macro and cell models and the model. Only ``tb/esw_tb.sv`` changed. Its diff against 2a5d81e has five hunks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - hunk
     - reason
   * - ``SUBTABLES`` from ``ESW_SUBTABLES``, 2 where absent
     - The model was built with a fixed count of 2. The bench now takes the design's count from the same define as the RTL, and overrides no parameter.
   * - comment of ``add_entry``
     - The loop already ran over the model's subtables. The comment now says so.
   * - priority case as two loops over every subtable and way
     - The case named subtables 0 and 1 alone. The probe's entry is made valid from the last subtable's high way down to subtable 0's low way, then invalid from the low way up, with actions ``48 + 2 x subtable + way``. At two subtables this is the same sequence of writes, actions and probes as before (51, 50, 49, 48, then 48, 49, 50, 51).
   * - out-of-range writes by count
     - At two subtables the writes stay (2 and 6 at the probe's bucket of subtable 0, 3 and 255 at that of subtable 1). At three they are 4 at the bucket of subtable 0, 3, 5 and 255 at that of subtable 1, and 6 at that of subtable 2, so that a decode of the field on two bits makes the probe hit. Any other count fails the bench.
   * - ``model = new(SUBTABLES)`` and a line that prints the count
     - The model already held three subtables. The printed line (``bench: flow table of 3 subtables`` in all twelve runs of fn-40l) shows which count a run used. The sign-off command does not read it.

A copy of the RTL that decodes the subtable field of a bucket write on its two low bits (``tests/cases/large/bench_subtable_two_bits.patch``) fails the ``config`` run at three subtables (``make bench-bad LEVEL=esw-large``, run bb-l1)::

   bench_subtable_two_bits (config):
   633500 ns BENCH ERROR unexpected host frame serial 68, 64 bytes, tuser 0x3c
   40610500 ns BENCH ERROR 1 expected frames missing after 40000 cycles (0 waiting to be sent)
   BENCH FAIL

Host function 0x3c (60) is the action of the out-of-range entry. The sixteen copies of ``make bench-bad`` fail the bench on the block as before (in CI, run ci-6).

Function on three levels
------------------------

``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 5`` on commit 204ec3e for each level (runs fn-40e, fn-40c and fn-40l, side by side), and the same groups but the lock on 2a5d81e for the block (run fn-31, ``-j 8``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - ``esw``, 2a5d81e (fn-31)
     - ``esw`` (fn-40e)
     - ``esw-compact`` (fn-40c)
     - ``esw-large`` (fn-40l)
   * - lock
     - not run
     - pass, 9 files
     - pass, 9 files
     - pass, 9 files
   * - latency (cycles, at most 20)
     - 19
     - 19
     - 19
     - 19
   * - throughput (beats per 1,000 cycles, at least 1000)
     - 1000
     - 1000
     - 1000
     - 1000
   * - coverage, lines and branches (at least 90%)
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100% (632 of 632), 100% (284 of 284)
   * - mutants, all and control (at least 85% and 70%)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - bench time, twelve runs (s, under 40)
     - not read
     - 9.2
     - 10.0
     - 10.6

The block's and the compact's draws are the same 52 mutants as fn-31's, each with the same change. Five of the block's and seven of the compact's mutants were caught by another run than in fn-31, or hung where fn-31 saw them fail, or the reverse, which follows from the order in which parallel runs end. Each is caught in both. The large level's draw differs in two control mutants, which its elaboration at three subtables replaces. On every level the one survivor is the uplink FIFO's register-file write enable stuck at 1, the survivor of release 3.1, which the README lists as taken equivalent by reasoning.

Equivalence and four-state run
------------------------------

The large level's synthesized netlist is proved equal to its RTL, scan held off (``make equivalence LEVEL=esw-large EQ_NETLIST=.../large/1_2_yosys.v``, run eq-l1, 26 s)::

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ... boxes, compared at their pins alone: 9

The job's netlist copy took ``scan_out`` off the placed netlist's port list alone. It now reads the synthesized netlist's port list too. The four-state run of the large level's RTL passes (``make four-state-reset-rtl LEVEL=esw-large``, run xr-l1)::

   RESET X PASS: 878 samples, 600 core cycles after release, in_tready high at 309.5 ns, host_tvalid high in 2 samples, up_tvalid in 8

No locked file was found wrong at three subtables: the model, package, four-state bench and macro and cell models gave no failing case in fn-40l, bb-l1, eq-l1 and xr-l1.

Size and outline
----------------

The first synthesis at three subtables (10 s) gave 23,912 cells, 10,651 of them registers, against 23,475 at two, 437 more where the plan expected about 313. The floorplan script reads:

::

   Floorplan size: cells 4372.0 um2 + scan flops 776.2 um2 + macros 14901.3 um2 = 20049.5 um2, / 0.50 = core 40099.0 um2 target;
   core 237.600 x 168.480 um = 40030.8 um2 (utilization 0.501); die 241.920 x 172.800 um, aspect 1.400

The cells after scan replacement are 5,148.2 um2, under the 5,371 um2 at which the core height takes the next row step, so the die is 41,804 um2, within the limit of 42,000 um2, and the limit does not misstate the requirements. The bands lie at 40.32 to 67.20, 107.52 to 134.40 and 174.72 to 201.60 um, with free spans of 40.32 um.

Floorplan trials
----------------

The pass line (runs/large-budget.rst) was committed before the trials' results were read. Three arrangements ran to global route at 4 threads each, side by side (runs/large-floorplan.rst, picture ``runs/large-trials.png``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - lgrt-1, east
     - lgrt-2, between
     - lgrt-3, swapped
   * - overflow (line 131, M2 and M4 0)
     - 90, within
     - 99, within
     - 46, within
   * - wire (um)
     - 585,610
     - 589,573
     - 596,033
   * - setup at SS at global route (ps)
     - +78.6
     - +98.9
     - +82.7
   * - E6 compare, E7 select (ps)
     - +294.6, +220.5
     - +249.3, +220.8
     - +308.2, +229.7
   * - estimate: hold cells
     - 1,159
     - 1,645
     - 1,300
   * - drop solve even, worst quarter (mV)
     - 15.63, 19.68
     - 15.72, 19.76
     - 15.77, 19.83

East (lgrt-1), the plan's first arrangement, is the level's floorplan: the least wire, hold cells, tree power and power, and the most margin in the drop solve's even case. No path is over the period.

CI
--

CI now runs in three lanes side by side, one a level, each running its steps in turn at 6, 3 and 6 threads, after the platform is built once (``ci.mk``). The large level's lane runs its function checks, its bench-bad copy, its flow to placement, equivalence of its placed netlist, its early sign-off, its floorplan check and its four-state RTL run. Run ci-6, ``.ci/run`` on a clean clone of a76db6b with the specification's files beside it, an empty HOME and nothing else on the machine::

   esw: 705 s
   esw-compact: 521 s
   esw-large: 578 s
   22 passed, 0 failed of 22 steps
   real    11m46.195s

Run ci-5, the fifteen steps one after another on 3f4a670, took 20 min 52 s. The large level's early sign-off passed its lock, placement, constraint, exception and SDC checks, and its floorplan check passed on its placed DEF. The block's lane is the longest, and its function checks take 5.3 minutes of it. The commits after a76db6b change documents and the change stage's picture area alone. Run ci-7, the same on a clean clone of e60bb2c, gave 22 passed, 0 failed in 12 min 17 s (lanes 735, 505 and 575 s).

Not done
--------

- The large level is not routed in detail or signed off, and its trial change, views and LEF do not exist yet. Its spare plan keeps the block's reach and cut.
- The drop solve's worst-quarter case is over the 18.9 mV limit in every trial (19.68 mV on lgrt-1), and every drop figure rests on route-27's power by instance. The chip's M7 allowance for the level is not derived.
- The testbench is not locked again yet, so finding 54's lock comparison is still to come.
- The block's and the compact's layouts were compared by hash, not signed off, in this part.
