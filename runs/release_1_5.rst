Release 1.5
===========

Release 1.5 adds the wide-ring derivative mutarex_ssp_wide beside the unchanged block and compact derivative.
It was run three times from a fresh clone. The third run, on commit 8b217c7, is the one signed off: its build
differs from the second only in the derivative's spare set, which brings the derivative's spares to about 1.1% of
its standard-cell area. The second run's build differed from the first only in the derivative's scan chain order,
which the first run's view check showed to be needed.

Third release run, commit 8b217c7
---------------------------------

The clone was made from commit 8b217c7 with an empty build folder and ran ``make signoff THREADS=8`` beside the
derivative's sign-off runs in the main checkout, from 10:02 to 12:28:

::

   FAIL  wide-signoff-137 (1870 s)
   74 passed, 1 failed, 0 open

The one failing step is the derivative's sign-off, and in it only the record check:

::

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 12836, recorded as 12830 (within 0.02)
   figures: bench_input_words_per_cycle=1 bench_cycles=26178 synth_cells=27205 die_area_um2=4.5935e+06
     core_area_um2=4.5138e+06 cell_area_um2=5.8132e+05 wire_length_um=5.052e+06 power_mw=27.22 period_ns=7.299
     setup_slack_ns=0.24706 hold_slack_ns=0.12887 timed_endpoints=51280 exceptions=27 excepted_endpoints=12836
     max_delays_ns=47.299 multicycles=3
   SIGNOFF FAIL mutarex_ssp_wide (not signed off): 28 passed; failed: record

The clone's commit holds the rows of the layout of commit b87708f. ``signoff run --record`` on the main
checkout's build of commit 8b217c7 gave SIGNOFF PASS (29 checks) and wrote the new rows (commit da3c71d), and the
clone's 16 figures above equal them one for one. The record check alone cannot be run again in the clone, since it
needs the figures of the other checks; the derivative's full sign-off was not run again there. The four other
configurations gave SIGNOFF PASS with their record checks passing (17 of 17 items).

Final DEFs of the clone, equal to the main checkout's build of the same commit; the block's and compact's equal
release 1.4's:

::

   e44737b11b3160269e1fcb620ba13df9  mutarex_ssp
   cce1bf14a0bd26928e5e7a39ab46030d  mutarex_ssp_compact
   17a4226d5ad37a8c69cebfd84acc0331  mutarex_ssp_wide

The derivative's own checks on the clone's build:

::

   core_clk slow corner, insertion 1.576 to 2.078 ns, skew 0.502 ns over 4439 pins
   reg_clk  slow corner, insertion 0.559 to 0.570 ns, skew 0.011 ns over 81 pins
   idle           cell power  11.1 % of full load, limit 15 %, pass
   worst display  cell power  37.3 % of full load at display 2, limit 40 %, pass
   mbist          total power  24.1 % of full load, limit below 100 %, pass
   scan_shift: PASS, 8 chains of 563 to 564 flops
   mbist_netlist: PASS, March C- on all 12 macros of 512 rows through the register port in 22630 cycles
   insertion: slow    core_clk mean 1.867 ns, reference register 1.774 to 1.961 ns
   check_views: PASS, abstract and 3 timing views agree with the layout and the block's own timing, ...

The floorplan check gave 29 complete clusters, 6,367 um2, 1.10% of the standard-cell area, farthest flop
191.5 um, utilization 52.78% (runs/wide.rst, section Spares at about 1.1%, for the layout and its sign-off
excerpts).

The derivative's ECO drill on the main checkout's build of commit da3c71d (``make metal-eco-signoff
BLOCK=mutarex_ssp_wide CHANGE=tests/cases/eco_drill.patch``): spare_1_flop_0 for the new register, 6 spares used,
15 nets routed again, 0 routing and antenna violations, clock tree unchanged apart from the new sink, and

::

   SIGNOFF PASS mutarex_ssp_wide: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``signoff run --release`` for the derivative on the main checkout's build of commit da3c71d, whose record check
now compares the new rows:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mutarex_ssp_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

For the block, mutarex_ssp_150, the compact derivative and mutarex_ssp_compact_150 it passed on the build
of commit 7c72fbb (second run below), whose layouts these are byte for byte, and was not run again. The bench cases,
the self-test and ``.ci/run`` were not run again for this run: the RTL, the testbench and the checks are those of
the second run.


Second release run, commit b87708f
----------------------------------

The clone was made from commit b87708f with an empty build folder, on eight threads, beside the derivative's
sign-off runs and the two-state bench cases in other folders. Commits a4fdaca (the bench cases' build limit) and
7c72fbb (the derivative's new rows in runs/signoff.csv) change no build input and were pulled into the clone
before its derivative's sign-off started, so the run stands for commit 7c72fbb.

``make signoff`` built the three layouts in turn, signed off the five configurations and ran the own checks of
each layout: 75 steps passed, 0 failed, 0 open, in 3 hours 9 minutes.

::

   SIGNOFF PASS mutarex_ssp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mutarex_ssp_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mutarex_ssp_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mutarex_ssp_compact_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mutarex_ssp_wide: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  wide-equiv
   PASS  wide-views-check (38 s)
   75 passed, 0 failed, 0 open

Final DEFs of the clone, equal to the main checkout's build of the same commit, and for the block and the
compact derivative to release 1.4's:

::

   e44737b11b3160269e1fcb620ba13df9  mutarex_ssp/final/mutarex_ssp.def
   cce1bf14a0bd26928e5e7a39ab46030d  mutarex_ssp_compact/final/mutarex_ssp.def
   d294d8ae1aeafe47f8655b8047d5262d  mutarex_ssp_wide/final/mutarex_ssp_wide.def

The block's and compact's GDS files against those of the first release run (which showed no difference from
release 1.4): 0 differing shapes on every layer compared, for both (scripts/gds_xor).

Own checks of the derivative in this run, at 7.299 ns:

::

   check_floorplan: 5319 passed, 0 failed
   utilization 52.83% at final (cells 583355 um2, macros 1801229 um2)
   scan chains: 8, lengths 564 564 564 564 563 563 563 563
   spares: 29 complete clusters, 7787 um2, 1.33% of the standard-cell area; farthest flop 192.6 um
   core_clk slow corner, insertion 1.594 to 2.080 ns, skew 0.486 ns over 4439 pins
   equiv: PASS, .../mutarex_ssp_wide/final/mutarex_ssp_wide.v equals the RTL
   reset_xcheck: PASS, no control output unknown after reset in the RTL or in .../mutarex_ssp_wide.v
   scan_shift: PASS, 8 chains of 563 to 564 flops
   mbist_netlist: PASS, March C- on all 12 macros of 512 rows through the register port in 22630 cycles
   mbist faults: stuck bits in the lower and upper rows fail exactly the six macros of each run
   macro_access: PASS on the final and synthesized netlists (and the RTL), workload and BIST at 7.299 ns
   display_runs: PASS on the RTL in two and four states and on both netlists
   idle 11.2 %, worst display alone 37.4 % (display 2), memory BIST 24.2 % of full load
   check_views: PASS, ... hold the two-cycle read at 768 capture registers

``signoff run --record`` for the derivative ran on the main checkout's build of commit b87708f (SIGNOFF PASS,
29 checks, 16 figures written, commit 7c72fbb); the clone's record check then passed 18 of 18 items.
``signoff run --release`` on the main checkout's build, whose five layouts have the DEFs above:

::

   SIGNOFF PASS mutarex_ssp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mutarex_ssp_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mutarex_ssp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mutarex_ssp_compact_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mutarex_ssp_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO drill on the derivative's new layout (``make metal-eco-signoff BLOCK=mutarex_ssp_wide
CHANGE=tests/cases/eco_drill.patch``): 6 spares used, spare_1_flop_1 for the new register, 15 nets routed again,
0 routing and antenna violations, clock tree unchanged, and

::

   SIGNOFF PASS mutarex_ssp_wide: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The memory BIST run's power and drop (signoff/mutarex_ssp_wide_bist_power.toml, ``--only power,ir``): 7.90 mW,
0.50% on VDD and 0.39% on VSS (run record Wide-ring derivative, section Power and drop of a memory BIST run).

The bench cases in two states, on clones of commit a4fdaca with their own build folders: 19 of 21 cases ended
with their expected line, and two of the derivative's stopped on an RTL assertion before the bench's own check
(runs/mutants.rst, section Release 1.5):

::

   id-release id-block-code id-writable id-decode-alias id-decode-lost id-fields-swapped   pass
   id-revision-inverted id-revision-bit-1 id-revision-stuck-low metal-revision-1           pass
   test-mode-running test-mode-settle room-borrow-top-bit                                   pass
   wide-chunk-bits-12 wide-check-6-above wide-check-6-below wide-row-wrap-506               pass
   wide-capture-one-edge-early wide-room-bit-13-lost                                        pass
   wide-chunk-bit-12-lost   FAIL  exit 2, no BENCH line (ssp_rate_model.sv:185: Assertion failed)
   wide-bist-no-gap         FAIL  exit 2, no BENCH line (ssp_chunk_buffer.sv:397: Assertion failed)

A first attempt, with the builds at the lowest priority beside the release run, ended its first four cases on
the one-hour build limit (exit 124) and was stopped. The four-state results of the 21 cases are those of the
first release run (the RTL and testbench have not changed since).

``.ci/run`` on a clean clone of commit 7c72fbb with an empty HOME: 22 passed, 0 failed, 0 open, in 18 minutes.

First release run, commit 1507856
---------------------------------

The first release run was made on a fresh clone of commit 1507856 with an empty build folder, on eight threads.
Commit ffa99e3, which adds the derivative's first rows to runs/signoff.csv and changes no build input, was pulled
into that clone before its derivative's sign-off started. Later commits change the metal-only ECO's patch
derivation, the drill's configuration, documents and run records. Its derivative's layout was replaced by that
of commit b87708f.

make signoff
^^^^^^^^^^^^

``make signoff`` built the three layouts in turn, signed off the five configurations and ran the own checks of
each layout: 73 steps passed, 2 failed, 0 open, in 2 hours 29 minutes on eight threads beside other runs. All five
configurations gave SIGNOFF PASS on that one build. The two failed steps are the derivative's equivalence and
view check (section Wide-ring derivative below).

::

   SIGNOFF PASS mutarex_ssp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mutarex_ssp_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mutarex_ssp_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mutarex_ssp_compact_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mutarex_ssp_wide: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  wide-equiv (146 s)
   FAIL  wide-views-check (39 s)
   73 passed, 2 failed, 0 open

Block and compact derivative unchanged
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The block's RTL now takes the derivative's sizes as parameters. Its synthesized netlist is byte for byte that of
release 1.4 (MD5 09d739ee4c9303577fb876c7252b3623, seen first on the RTL of commit 5f1b4bd), and the release run's
final DEFs keep release 1.4's MD5 sums:

::

   e44737b11b3160269e1fcb620ba13df9  build/mutarex_ssp/final/mutarex_ssp.def
   cce1bf14a0bd26928e5e7a39ab46030d  build/mutarex_ssp_compact/final/mutarex_ssp.def

Both GDS files of the release run against a rebuild of release 1.4 (commit 1dd9935) in the main checkout:

::

   gds_xor: 36 layers compared, 0 differ      (mutarex_ssp)
   gds_xor: 36 layers compared, 0 differ      (mutarex_ssp_compact)

The four configurations of these layouts passed their record checks against runs/signoff.csv, and every own
check of both layouts passed.

``signoff run --record`` and ``--release`` were not run again for these four in this release. Their layouts are
the release 1.4 layouts to the byte, which passed both at release 1.4.

Testbench and mutants of the block
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The block's bench runs pass as before (bench_input_words_per_cycle 1, 13,437 cycles). The mutation draw moved
with the RTL's new text and left a new control survivor, a room counter's top bit. The limits run now ends with
each slice of each display in turn as the only short slice, which catches it and restores release 1.4's result
of 29 of 30 and 19 of 20. Eight bench cases of the ID register and the ECO drill's patch were rebased onto the
new text with the same faults. The record is runs/mutants.rst, section Release 1.5.

Wide-ring derivative
^^^^^^^^^^^^^^^^^^^^

The derivative's layout from the release clone has the final DEF of the main checkout's build of the same commit
(MD5 280e5da860014b32eb31469724bf412f). In the release run its configuration gave:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mutarex_ssp_wide: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

On the main checkout's build, ``signoff run --record`` gave SIGNOFF PASS with 29 checks and wrote the
derivative's 16 figures, and ``signoff run --release`` then gave SIGNOFF PASS with 30 checks:

::

   PASS  record       18 of 18 items passed, 0 s
   figures: bench_input_words_per_cycle=1 bench_cycles=26178 synth_cells=27205 die_area_um2=4.5935e+06
     core_area_um2=4.5138e+06 cell_area_um2=5.8085e+05 power_mw=26.999 period_ns=7.299 setup_slack_ns=0.30026
     hold_slack_ns=0.12526 exceptions=27 multicycles=3
   SIGNOFF PASS mutarex_ssp_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks of the derivative in the release run, at 7.299 ns:

::

   check_floorplan: 5319 passed, 0 failed
   scan chains: 8, lengths 564 564 564 564 563 563 563 563
   spares: 29 complete clusters, 7787 um2, 1.34% of the standard-cell area; farthest flop 192.6 um
   core_clk slow corner, insertion 1.584 to 2.089 ns, skew 0.506 ns over 4439 pins
   reset_xcheck: PASS, no control output unknown after reset in the RTL or in .../mutarex_ssp_wide.v
   scan_shift: PASS, 8 chains of 563 to 564 flops
   mbist_netlist: PASS, March C- on all 12 macros of 512 rows through the register port in 22630 cycles
   mbist faults: stuck bits in the lower and upper rows fail exactly the six macros of each run (0x555, 0xaaa)
   macro_access: PASS, no macro read and written in one cycle or read on consecutive edges, and each capture
     register loaded at the second edge after its macro sampled a read, in the workload and BIST at 7.299 ns
     (RTL, synthesized and final netlists)
   display_runs: PASS on the RTL in two and four states and on both netlists
   idle 11.2 %, worst display alone 37.3 % (display 2), memory BIST 24.2 % of full load

Two own checks failed in the release run:

- Equivalence of the final netlist ended undecided: the layout's cloned clock gates have latches that may power
  up apart from their originals'. Commit 48087cb compares that layout from a reset held for four rounds of both
  clocks, and the proof then passed on the same final netlist (``equiv: PASS ... equals the RTL``) and on the
  placed netlist.
- The view check: the Liberty views read scan_in setup 405 ps (slow), 203 ps (typical) and 52 ps (fast) more
  optimistic than the derivative's own timing, while every other port group agrees within 45 ps. The item
  stood in signoff/pending. Its cause, a chain that began on a reg_clk flop, is analysed in the run record
  Wide-ring derivative, section The view check: a chain that began in reg_clk, and the second release run passes it.

ECO drill
^^^^^^^^^

``make metal-eco BLOCK=mutarex_ssp_wide CHANGE=tests/cases/eco_drill.patch`` mapped the drill onto the
derivative once the patch derivation took the cloned clock gates for their originals (commit 8a2ef8a):
6 spares used, spare_1_flop_1 for the new register, 15 nets routed again, setup +0.262 ns and hold +0.127 ns on
the flow's extraction, and the clock tree unchanged. Its sign-off with signoff/mutarex_ssp_wide_eco_drill.toml
from the patched tree gave:

::

   SIGNOFF PASS mutarex_ssp_wide: 29 passed; not applicable: lock, rebuilt, levels, faults, record

CI
^^

``.ci/run`` on a clean clone of commit ffa99e3 with an empty HOME: 22 passed, 0 failed, 0 open, in 21 minutes,
with the derivative's front-end sign-off (design, bench, coverage, mutants) beside the block's steps.

Not run
^^^^^^^

- The bench cases in two states (see the second run). The 21 cases pass in four states (runs/mutants.rst).
- The IR drop of a memory BIST run on the derivative, measured with the second run.
