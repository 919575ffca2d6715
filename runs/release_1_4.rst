Release 1.4
===========

Release 1.4 adds the compact derivative mutarex_ssp_compact beside the unchanged block. It is signed off from
commit 39e7bfe: the release run below was made on a fresh clone of that commit, with an empty build folder, on
eight threads, and all four configurations gave SIGNOFF PASS on that one build. Later commits add the hold cell
report (make hold-cells, which changes no build step), documents and run records only.

make signoff
------------

``make signoff`` built the block and then the derivative, signed each off at both grades and ran the own checks
of each layout: 51 steps passed, 0 failed, 0 open, in 59 minutes. Its verdicts:

::

   SIGNOFF PASS mutarex_ssp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mutarex_ssp_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mutarex_ssp_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mutarex_ssp_compact_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and the figures of each, as the sign-off printed them:

::

   mutarex_ssp              period_ns=7.299 setup_slack_ns=0.93058 hold_slack_ns=0.13208 power_mw=24.485 die_area_um2=3.2607e+06
   mutarex_ssp_150          period_ns=6.667 setup_slack_ns=0.29858 hold_slack_ns=0.13208 power_mw=26.68  die_area_um2=3.2607e+06
   mutarex_ssp_compact      period_ns=7.299 setup_slack_ns=0.81674 hold_slack_ns=0.11666 power_mw=25.653 die_area_um2=2.6747e+06
   mutarex_ssp_compact_150  period_ns=6.667 setup_slack_ns=0.18474 hold_slack_ns=0.11666 power_mw=27.954 die_area_um2=2.6747e+06

Every own check passed on both layouts, each at its grade: the floorplan check, the clock tree check,
equivalence, the four-state reset check, scan shift, memory BIST with and without stuck bits, the macro access
check on the RTL and both netlists, the display runs on the RTL in two and four states and on both netlists of
each layout, the power reports and ratios at both grades and the hand-off views, whose constraints are now
written at each grade and read back by the view check:

::

   check_views: PASS, abstract and 3 timing views agree with the layout and the block's own timing, and the constraints of 3 modes give core_clk the period of each grade

Record and release
------------------

On the same build, ``signoff run --record`` ran for the four configurations, at most two at a time, and left
runs/signoff.csv unchanged, since every figure equalled its row. ``signoff run --release`` then ran for all four.

::

   SIGNOFF PASS mutarex_ssp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record              (--record)
   SIGNOFF PASS mutarex_ssp_150: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record          (--record)
   SIGNOFF PASS mutarex_ssp_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record      (--record)
   SIGNOFF PASS mutarex_ssp_compact_150: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record  (--record)
   SIGNOFF PASS mutarex_ssp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults                      (--release)
   SIGNOFF PASS mutarex_ssp_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults                  (--release)
   SIGNOFF PASS mutarex_ssp_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults              (--release)
   SIGNOFF PASS mutarex_ssp_compact_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults          (--release)

Each run took 12 to 33 minutes with five cores, two or three runs side by side.

The block unchanged
-------------------

The block's final DEF from the fresh clone has the MD5 sum e44737b11b3160269e1fcb620ba13df9, which a rebuild of
commit 19d1985 (release 1.3) from a clone of its own also gave. scripts/gds_xor of the release run's GDS against
that rebuild's GDS ended ``gds_xor: 36 layers compared, 0 differ``. The derivative's final DEF has the MD5 sum
cce1bf14a0bd26928e5e7a39ab46030d in the release run and in the main checkout's build of the same commit.

ECO drill
---------

The drill (tests/cases/eco_drill.patch, ``make metal-eco-signoff``, four threads) ran on the release run's build
of each layout, in build/mutarex_ssp/eco_drill and build/mutarex_ssp_compact/eco_drill. On each it took
spare_0_flop_1 for u_regs.frame_rejected_seen and five spare gates, routed 15 nets again and added no diode or
delay cell, and the clock tree kept its insertion and skew. Its sign-off gave SIGNOFF PASS at both grades on both
layouts:

::

   block       metal_eco: slow setup 0.280 ns, hold 0.313 ns; fast hold 0.106 ns; 0 routing violations, 0 antenna violations
               metal_eco: core_clk after: insertion 1.553 to 2.097 ns, skew 0.544 ns over 4566 pins
               SIGNOFF PASS mutarex_ssp: 29 passed; not applicable: lock, rebuilt, levels, faults, record
               SIGNOFF PASS mutarex_ssp_150: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   derivative  metal_eco: slow setup 0.126 ns, hold 0.294 ns; fast hold 0.118 ns; 0 routing violations, 0 antenna violations
               metal_eco: core_clk after: insertion 1.695 to 2.226 ns, skew 0.531 ns over 4566 pins
               SIGNOFF PASS mutarex_ssp_compact: 29 passed; not applicable: lock, rebuilt, levels, faults, record
               SIGNOFF PASS mutarex_ssp_compact_150: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The drill's sign-off figures equal those of its base layout: setup +0.931 and +0.299 ns on the block and +0.817
and +0.185 ns on the derivative at 7.299 and 6.667 ns, hold +0.132 and +0.117 ns. The metal_eco lines are the
flow's own extraction at 6.667 ns.

Bench cases and self-test
-------------------------

On the same clone, ``make bench-cases`` ran in both modes side by side, one thread each:

::

   bench_cases: PASS, every case in two-state ended as expected     12 passed, 0 failed, in 99 minutes
   bench_cases: PASS, every case in four-state ended as expected    12 passed, 0 failed, in 7 seconds

Each two-state case builds the testbench anew, about five to eight minutes on one thread.

``make checks-selftest`` (three threads, on the block's layout and drill) ended ``selftest: PASS, 25 cases
failed as they must`` in 11 minutes, the new case views-sdc-grade among them.

CI
--

``.ci/run`` on a clean clone of commit b4d77a5 (the release commit with the hold cell report) with an empty HOME
ended ``16 passed, 0 failed, 0 open`` in 8 minutes.

Earlier run
-----------

A first release run on a fresh clone of commit 109f71e gave SIGNOFF PASS for the block at both grades, and the
derivative failed only the record check, because runs/signoff.csv had no rows for it yet. Its --record and
--release runs on that build then passed for all four configurations, and its figures equal those above. That
commit wrote the hand-off constraints at 6.667 ns only.

Figures
-------

The figures of each layout at each grade are in the README, section Release 1.4, and beside each other in the
run record Compact derivative.
