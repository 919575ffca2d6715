Release 1.4
===========

Release 1.4 adds the compact derivative mutarex_ssp_compact beside the unchanged block. The release run below
was made on a fresh clone of commit 109f71e, with an empty build folder, on eight threads. Later commits add the
derivative's drill configurations, its record rows in runs/signoff.csv and documents.

make signoff
------------

``make signoff`` built the block and then the derivative, signed each off at both grades and ran the own checks
of each layout: 49 steps passed and 2 failed, in 52 minutes 37 seconds. The two failures were the derivative's
sign-off runs, whose only failed check was the record, because runs/signoff.csv had no rows for them yet:

::

   SIGNOFF PASS mutarex_ssp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mutarex_ssp_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   error run: runs/signoff.csv has no row for mutarex_ssp_compact: run once with --record, and commit it
   SIGNOFF FAIL mutarex_ssp_compact (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL mutarex_ssp_compact_150 (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every own check passed on both layouts: the floorplan check, the clock tree check, equivalence, the four-state
reset check, scan shift, memory BIST with and without stuck bits, the macro access check on the RTL and both
netlists, the display runs on the RTL in two and four states and on both netlists of each layout, the power
reports and ratios at both grades and the hand-off views.

Record and release
------------------

On the same build, ``signoff run --record`` for the derivative's two configurations wrote their rows, and
``--release`` ran for all four, the derivative's with the rows that --record had written. All four
configurations then stood at SIGNOFF PASS on that one build:

::

   SIGNOFF PASS mutarex_ssp_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mutarex_ssp_compact_150: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mutarex_ssp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults      (--release)
   SIGNOFF PASS mutarex_ssp_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults  (--release)
   SIGNOFF PASS mutarex_ssp_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults      (--release)
   SIGNOFF PASS mutarex_ssp_compact_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults  (--release)

The block's record rows were not run again with --record. A ``make signoff`` on a fresh clone of a commit that
holds the derivative's rows has not been run. ``make bench-cases`` in four-state on commit 974cedd, whose RTL and
testbench are the release's, ended ``bench_cases: PASS, every case in four-state ended as expected`` (12 cases).
The two-state cases were not run, because each takes about five minutes to build, and neither was the self-test of
the own checks (make checks-selftest).

The block unchanged
-------------------

The block's final DEF from the fresh clone has the MD5 sum of release 1.3's (e44737b11b3160269e1fcb620ba13df9),
and scripts/gds_xor against release 1.3's GDS ended ``gds_xor: 36 layers compared, 0 differ``. The same comparison of the derivative's GDS against the block's
failed on 30 of 36 layers, as it must.

ECO drill
---------

The drill (tests/cases/eco_drill.patch) ran on the layouts of the main checkout, built from the same commits.
On the derivative it took spare_0_flop_1 and five spare gates, routed 15 nets again, added no diode or delay cell
and kept the clock tree (insertion 1.695 to 2.226 ns, skew 0.531 ns), and its sign-off gave SIGNOFF PASS at both
grades with setup +0.817 ns at 7.299 ns and +0.185 ns at 6.667 ns and hold +0.117 ns, as on the base. On the
block, from its new folder build/mutarex_ssp/eco_drill, the same patch took the same spares (spare_0_flop_1 and five gates, 15 nets routed again, setup and hold as on the base), and its sign-off gave SIGNOFF PASS at 137 MHz (29 checks). Its 150 MHz sign-off had passed every check but DRC when this record was written.

Figures
-------

The figures of each layout at each grade are in the README, section Release 1.4, and beside each other in the
run record Compact derivative.
