Release 1.3
===========

Release 1.3 is the layout of commit 19d1985, signed off at 137 MHz (7.299 ns) and at 150 MHz (6.667 ns). It is
the release 1.2 RTL with the release field at 0x13, closed by the flow at 6.667 ns, with the period of the
func and mbist modes taken from CORE_PERIOD_NS and a sign-off configuration and design file for each grade
(Mutarex-SSP specification, section Speed grades). The trial, the causes and the fixes are in the run record
150 MHz grade: path classes.

Release run
-----------

``make signoff`` ran from a fresh clone of commit 19d1985 with an empty build folder, on eight threads. It built
the layout once and signed it off with both configurations beside the own checks. The sign-off was then run
with ``--record`` for both configurations on the same build, side by side on six threads each, and with
``--release`` on five each, while the ECO drill and its sign-off ran beside them on three. The record left
runs/signoff.csv unchanged, since the rows of both grades had been written from the same layout before the
commit (commit 8981e38, layout of commit 1ef2203).

::

  make signoff THREADS=8, commit 19d1985, 19.3 min
  SIGNOFF PASS mutarex_ssp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  figures: period_ns=7.299 setup_slack_ns=0.93058 hold_slack_ns=0.13208 power_mw=24.485
  SIGNOFF PASS mutarex_ssp_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
  figures: period_ns=6.667 setup_slack_ns=0.29858 hold_slack_ns=0.13208 power_mw=26.68
  finish: 34787 cells, 581428 um2 of cells, utilization 53.2%
  utilization 53.22% at final (cells 581428 um2, macros 1118166 um2)
  spares: 24 complete clusters, 6445 um2, 1.11% of the standard-cell area; farthest flop 193.4 um
  check_floorplan: 5440 passed, 0 failed
  core_clk slow corner, insertion 1.554 to 2.098 ns, skew 0.544 ns over 4565 pins
  check_clock_tree: PASS
  equiv: PASS, the final netlist equals the RTL
  reset_xcheck: PASS, no control output unknown after reset in the RTL or in the final netlist
  scan_shift: PASS, 8 chains of 579 to 580 flops
  mbist_netlist: PASS, March C- on all 12 macros through the register port (6.667 ns)
  mbist_netlist: PASS, ... fails display 0 bank 0 alone (and display 1 bank 2, display 2 bank 1, display 3
                 bank 1 alone in the other three runs)
  macro_access: PASS, no macro read and written in one cycle in the workload at 6.667 ns on the RTL, on the
                synthesized and on the final netlist
  display_runs: PASS, each display alone on the RTL in two-state, in four-state, on the synthesized and on the
                final netlist
  150 MHz  idle 11.2 %, worst display 38.0 % (display 1), mbist 25.4 % of full load (18.090 mW)
  137 MHz  idle 11.3 %, worst display 38.1 % (display 1), mbist 25.5 % of full load (16.533 mW)
  check_views: PASS, abstract and 3 timing views agree with the layout and the block's own timing
  27 passed, 0 failed, 0 open

  signoff run signoff/mutarex_ssp.toml --record
  SIGNOFF PASS mutarex_ssp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  signoff run signoff/mutarex_ssp_150.toml --record
  SIGNOFF PASS mutarex_ssp_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  record: 15 figures of each were written to runs/signoff.csv (no change)

::

  signoff run signoff/mutarex_ssp.toml --release, about 15 min
  SIGNOFF PASS mutarex_ssp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  figures: setup_slack_ns=0.93058 hold_slack_ns=0.13208 power_mw=24.485 cell_area_um2=5.8143e+05
  signoff run signoff/mutarex_ssp_150.toml --release, about 15 min
  SIGNOFF PASS mutarex_ssp_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
  figures: setup_slack_ns=0.29858 hold_slack_ns=0.13208 power_mw=26.68 cell_area_um2=5.8143e+05

Both configurations ran the kit's extra DRC rules in ``make signoff`` and in the record runs (862 rules, 0
markers). The 150 MHz configuration's power check reads the workload at 6.667 ns ("the workload test=workload
runs core_clk at 6.667 ns, and the mode func signs it off at 6.667 ns"), and its goals check holds period_ns at
most 6.667 beside the locked goals. The sign-off's RTL check proves 4,626 of 4,638 registers' next states and
rests the rest on 64 random runs of 20,000 cycles, and the own equivalence check proves the final netlist equal
to the RTL. Mutants: 29 of 30 general and 19 of 20 control, the survivors 23 and 99 of release 1.2, at each
grade. Coverage: 99.66% of lines and 97.79% of branches.

Worst paths
-----------

The path classes of the final layout at 6.667 ns are in the run record 150 MHz grade: path classes. The
tightest are in_valid to the room registers (+0.237 ns on the flow's extraction), reset and other gate enables
(+0.297 ns), parser to packetizers (+0.299 ns) and in_valid to gate enables (+0.305 ns). Sign-off reads the
whole block at +0.299 ns.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (41a1469)
     - Release 1.3 (19d1985)
   * - Setup slack at 7.299 ns, slow corner (sign-off)
     - +0.215 ns
     - +0.931 ns
   * - Setup slack at 6.667 ns, slow corner
     - -0.42 ns (release 1.2 layout on its sign-off parasitics), -0.370 ns (flow extraction)
     - +0.299 ns (sign-off)
   * - Hold slack, fast corner (sign-off)
     - +0.124 ns
     - +0.132 ns
   * - core_clk insertion and skew, slow corner
     - 1.684 to 2.192 ns, 0.508 ns
     - 1.554 to 2.098 ns, 0.544 ns
   * - Utilization
     - 53.24%
     - 53.22%
   * - Area of the changes
     - none
     - 3,149 um2 of repeaters and upsized cells; hold delay cells 4,052 um2 fewer
   * - Spare cells
     - 24 clusters, 6,445 um2 (1.11%), farthest flop 192.7 um
     - 24 clusters, 6,445 um2 (1.11%), farthest flop 193.4 um
   * - Cells, synthesized and final
     - 26,848 and 34,944
     - 26,911 and 34,787
   * - Standard-cell power at full load, 137 MHz, slow corner
     - 16.522 mW
     - 16.533 mW
   * - Idle, 137 MHz
     - 11.3%
     - 11.3%
   * - Worst display alone, 137 MHz
     - 37.6% (display 1)
     - 38.1% (display 1)
   * - Standard-cell power at full load, 150 MHz
     - not measured
     - 18.090 mW
   * - Idle and worst display alone, 150 MHz
     - not measured
     - 11.2%, 38.0% (display 1)
   * - Power at full load, sign-off, typical corner
     - 24.50 mW
     - 24.48 mW at 137 MHz, 26.68 mW at 150 MHz
   * - IR drop, VDD and VSS (sign-off, full load)
     - 0.58%, 0.53%
     - 0.53%, 0.53% at 137 MHz; 0.58%, 0.58% at 150 MHz; 0.73% at 1.25 times the 150 MHz load
   * - Scan chains
     - 579 to 580 flops
     - 579 to 580 flops
   * - Memory BIST on the final netlist
     - passes at 7.299 ns, 10,356 cycles
     - passes at 6.667 ns (10,378 cycles) and at 7.299 ns (10,356 cycles)
   * - Equivalence and the four-state reset check
     - pass
     - pass
   * - Display runs, RTL and both netlists
     - pass
     - pass at 6.667 ns
   * - Coverage
     - 99.66%, 97.79%
     - 99.66%, 97.79%
   * - Mutants, general and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

At 137 MHz the idle ratio moved by 0.02 points and the worst display by 0.44 points (display 1's run rose from
6.214 to 6.291 mW against full loads of 16.522 and 16.533 mW), within the 0.5 points allowed, and full-load
standard-cell power rose by 0.07%, within 5%. Setup at 7.299 ns rose by 0.72 ns because the layout now closes at
6.667 ns. Hold rose by 8 ps, with 478 fewer hold delay cells than release 1.2, whose cause was not analysed.

Self-test and testbench cases
-----------------------------

``make checks-selftest THREADS=3`` on the build of the release run, after the drill's ECO, gave ``selftest:
PASS, 24 cases failed as they must``, among them the new macro access case (a macro forced to read on every
cycle) and the stale grade design file. ``make bench-cases`` ran on commit 6afa75a, which carries the release's
RTL and testbench, and ended ``bench_cases: PASS, every case in four-state ended as expected`` (12 cases, the ID
cases expecting release 0x13). The two-state mode of the cases was started and stopped after 25 minutes with
the cases run so far passing, so it is not part of this record.

ECO drill
---------

The drill was repeated on the release commit in the fresh clone of the release run, after ``make signoff`` had
built its layout there (``make metal-eco CHANGE=tests/cases/eco_drill.patch THREADS=3``, then ``make
metal-eco-signoff``). The stage made the same patch with the same cells as on the layout before the commit::

  metal_eco: 6 spares used, 15 nets rerouted, 0 diodes, 0 delay cells
  SIGNOFF PASS mutarex_ssp: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS mutarex_ssp_150: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  figures: period_ns=6.667 setup_slack_ns=0.2986 hold_slack_ns=0.13208

The changed endpoints are in runs/eco_drill.rst. Continuous integration (``.ci/run``) passed on a clean clone of
commit 8f15388, which carries the release's code, with an empty HOME in 5 minutes (12 passed, 0 failed, 0
open).

Not run
-------

Density rules were not checked. The lock check compares the limits and the testbench, the locked files. The
spare diode and delay-cell repairs of the ECO stage were not needed by the drill, so the antenna repair has
still not run (runs/eco_drill.rst).
