Release 1.5
===========

Release 1.5 adds the wide-ring derivative mutarex_ssp_wide beside the unchanged block and compact derivative.
The release run below was made on a fresh clone of commit 1507856 with an empty build folder, on eight threads.
Commit ffa99e3, which adds the derivative's first rows to runs/signoff.csv and changes no build input, was pulled
into that clone before its derivative's sign-off started. Later commits change the metal-only ECO's patch
derivation, the drill's configuration, documents and run records.

make signoff
------------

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
--------------------------------------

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
----------------------------------

The block's bench runs pass as before (bench_input_words_per_cycle 1, 13,437 cycles). The mutation draw moved
with the RTL's new text and left a new control survivor, a room counter's top bit. The limits run now ends with
each slice of each display in turn as the only short slice, which catches it and restores release 1.4's result
of 29 of 30 and 19 of 20. Eight bench cases of the ID register and the ECO drill's patch were rebased onto the
new text with the same faults. The record is runs/mutants.rst, section Release 1.5.

Wide-ring derivative
--------------------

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
  stands in signoff/pending, and its cause was not analysed.

ECO drill
---------

``make metal-eco BLOCK=mutarex_ssp_wide CHANGE=tests/cases/eco_drill.patch`` mapped the drill onto the
derivative once the patch derivation took the cloned clock gates for their originals (commit 8a2ef8a):
6 spares used, spare_1_flop_1 for the new register, 15 nets routed again, setup +0.262 ns and hold +0.127 ns on
the flow's extraction, and the clock tree unchanged. Its sign-off with signoff/mutarex_ssp_wide_eco_drill.toml
from the patched tree gave:

::

   SIGNOFF PASS mutarex_ssp_wide: 29 passed; not applicable: lock, rebuilt, levels, faults, record

CI
--

``.ci/run`` on a clean clone of commit ffa99e3 with an empty HOME: 22 passed, 0 failed, 0 open, in 21 minutes,
with the derivative's front-end sign-off (design, bench, coverage, mutants) beside the block's steps.

Not run
-------

- The bench cases in two states. The 21 cases pass in four states (runs/mutants.rst); a two-state build of the
  bench takes about 15 minutes a case here.
- The IR drop of a memory BIST run on the derivative. Its power is below the full load's.
