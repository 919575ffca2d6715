Release 1.2
===========

Release 1.2 is the layout of commit 41a1469. It adds the spare-cell clusters, the shared tie cells of the
macros' tied pins, the ID register with its paired revision ties, the corrected via resistance of the flow's
extraction and the metal-only ECO stage (Mutarex-SSP specification, sections Identification, Spare cells and
Metal-only ECO). The testbench and the reference model change with the ID register and the test-mode sequence.

Release run
-----------

``make signoff`` ran from a fresh clone of commit 41a1469 with an empty build folder, on eight threads. The
sign-off was then run with ``--record`` and with ``--release`` on the same build, side by side on six threads
each, while the ECO drill ran beside them on four. The record rewrote runs/signoff.csv with the figures that the
run on the same layout had written before the commit, unchanged.

::

  make signoff THREADS=8, commit 41a1469, 21 min
  SIGNOFF PASS mutarex_ssp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  utilization 53.24% at final (cells 582141 um2, macros 1118166 um2)
  spares: 24 complete clusters, 6445 um2, 1.11% of the standard-cell area; farthest flop 192.7 um
  check_floorplan: 5440 passed, 0 failed
  core_clk slow corner, insertion 1.684 to 2.192 ns, skew 0.508 ns over 4565 pins
  check_clock_tree: 48 unused spare flops left out
  check_clock_tree: PASS
  equiv: PASS, the final netlist equals the RTL
  reset_xcheck: PASS, no control output unknown after reset in the RTL or in the final netlist
  scan_shift: PASS, 8 chains of 579 to 580 flops
  mbist_netlist: PASS, March C- on all 12 macros through the register port
  mbist_netlist: PASS, March C- ... fails display 0 bank 0 alone (and display 1 bank 2, display 2 bank 1,
                 display 3 bank 1 alone in the other three runs)
  display_runs: PASS, each display alone on the RTL in two-state, in four-state, on the synthesized and on the
                final netlist
  idle           cell power  11.3 % of full load, limit 15 %, pass
  one_display    cell power  36.5 % of full load, limit 40 %, pass
  worst display  cell power  37.6 % of full load at display 1, limit 40 %, pass
  mbist          total power  25.6 % of full load, limit below 100 %, pass
  check_views: PASS, abstract and 3 timing views agree with the layout and the block's own timing
  22 passed, 0 failed, 0 open

  signoff run signoff/mutarex_ssp.toml --record, 20 min
  SIGNOFF PASS mutarex_ssp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  record: 15 figures were written to runs/signoff.csv (no change)

  signoff run signoff/mutarex_ssp.toml --release, 10.5 min
  SIGNOFF PASS mutarex_ssp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  figures: setup_slack_ns=0.21456 hold_slack_ns=0.12407 power_mw=24.496 cell_area_um2=5.8214e+05

The release run leaves out the kit's extra DRC rules, since the block has over 10,000 cells, while ``make
signoff`` and the record run include them (862 rules, 0 markers). The sign-off's RTL check proves 4,624 of
4,638 registers' next states and rests the rest on 64 random runs of 20,000 cycles, and the own equivalence
check proves the final netlist equal to the RTL. Mutants: 29 of 30 general and 19 of 20 control, the survivors
23 and 99 of release 1.1. Coverage: 99.66% of lines and 97.79% of branches.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (1b1678e)
     - Release 1.2 (41a1469)
   * - Setup slack, slow corner (sign-off)
     - +0.254 ns
     - +0.215 ns
   * - Hold slack, fast corner (sign-off)
     - +0.118 ns
     - +0.124 ns
   * - core_clk insertion and skew, slow corner
     - 1.459 to 1.978 ns, 0.519 ns
     - 1.684 to 2.192 ns, 0.508 ns
   * - Utilization
     - 53.41%
     - 53.24%
   * - Spare cells
     - none
     - 24 clusters, 6,445 um2 (1.11%)
   * - Cells, synthesized and final
     - 26,833 and 35,300
     - 26,848 and 34,944
   * - Standard-cell power at full load, slow corner
     - 16.329 mW
     - 16.522 mW
   * - One display, worst display alone
     - 38.0% (display 1)
     - 37.6% (display 1)
   * - Idle
     - 11.5%
     - 11.3%
   * - Memory BIST, total power
     - 25.9%
     - 25.6%
   * - Power at full load, sign-off, typical corner
     - 24.25 mW
     - 24.50 mW
   * - IR drop, VDD and VSS
     - 0.55%, 0.60%
     - 0.58%, 0.53%

The worst-display and idle ratios are within the 0.3 points that the release allows over release 1.1, and both
improved. Hold rose by 6 ps, because the ECO stage now repairs against the corrected extraction. Setup fell by
39 ps: the worst path is now the parser's write_fill register to display 2's writer across the die, where
release 1.1's worst was a clock-gate enable. With the corrected via resistance every stage sees the longer
delays of such nets, the clock insertion rose by about 0.2 ns, and the routing stage no longer upsizes cells on
paths that already meet their margin, which was part of the area recovery. The flow's ECO stage read this
layout's worst setup as +0.262 ns, 47 ps better than sign-off.

Self-test
---------

``make checks-selftest THREADS=4`` on the build of the release run gave ``selftest: PASS, 22 cases failed as
they must``, among them the new cases for a functional flop taken off its chain (scan shift and floorplan
checks), a missing spare cluster, the two metal-only ECO cases and the two correlation cases. The testbench cases (``make bench-cases``, runs/bench_1_2.rst) ran on commit 7d3d4ca, which carries the
release's RTL and testbench, and ended ``bench_cases: PASS, every case in four-state ended as expected`` (12
cases, among them nine ID register mutants and two test-mode sequence faults).

Not run
-------

Density rules were not checked. The lock check compares the limits alone, the only locked file. The spare
diode and delay-cell repairs of the ECO stage were not needed by the drill, so the antenna repair has not run
(runs/eco_drill.rst).
