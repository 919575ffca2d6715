Release 1.1
===========

Release 1.1 is the layout of commit 1b1678e. It gives every register group of the writers, buffers and
packetizers a clock gate of its own (Mutarex-SSP specification, Clock structure), which the power record of
release 1.0 called for (Power of the final layout, section One-display margin). The locked testbench and
reference model are those of release 1.0, unchanged.

Release run
-----------

``make signoff`` ran from a fresh clone of commit 1b1678e with an empty build folder, on eight threads. The
sign-off was then run with ``--record`` and with ``--release`` on the same build, side by side on seven threads
each. The record rewrote runs/signoff.csv with the figures that the run on the same layout had written before
the commit, unchanged.

::

  make signoff THREADS=8, commit 1b1678e, 18 min 31 s
  SIGNOFF PASS mutarex_ssp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  check_floorplan: 5390 passed, 0 failed
  core_clk slow corner, insertion 1.459 to 1.978 ns, skew 0.519 ns over 4565 pins
  check_clock_tree: PASS
  equiv: PASS, the final netlist equals the RTL
  reset_xcheck: PASS, no control output unknown after reset in the RTL or in the final netlist
  scan_shift: PASS, 8 chains of 579 to 580 flops
  mbist_netlist: PASS, March C- on all 12 macros through the register port
  mbist_netlist: PASS, March C- ... fails display 0 bank 0 alone (and display 1 bank 2, display 2 bank 1,
                 display 3 bank 1 alone in the other three runs)
  display_runs: PASS, each display alone on the RTL in two-state, in four-state, on the synthesized and on the
                final netlist
  idle           cell power  11.5 % of full load, limit 15 %, pass
  one_display    cell power  36.9 % of full load, limit 40 %, pass
  worst display  cell power  38.0 % of full load at display 1, limit 40 %, pass
  mbist          total power  25.9 % of full load, limit below 100 %, pass
  check_views: PASS, abstract and 3 timing views agree with the layout and the block's own timing
  22 passed, 0 failed, 0 open

  signoff run signoff/mutarex_ssp.toml --record, 18 min 42 s
  SIGNOFF PASS mutarex_ssp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  record: 15 figures were written to runs/signoff.csv (no change)

  signoff run signoff/mutarex_ssp.toml --release, 8 min 35 s
  SIGNOFF PASS mutarex_ssp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  figures: setup_slack_ns=0.2545 hold_slack_ns=0.1178 power_mw=24.247 cell_area_um2=5.8751e+05

The release run leaves out the kit's extra DRC rules, since the block has over 10,000 cells, while
``make signoff`` and the record run include them. Both verdicts note that 14 of 17,460 compare points of the
sign-off's RTL check (map registers of the re-encoder) rest on 20,000 random cycles, and the own equivalence
check proves the final netlist equal to the RTL.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (3e9a1be)
     - Release 1.1 (1b1678e)
   * - One display, worst display alone
     - 39.7% (display 1)
     - 38.0% (display 1)
   * - One display, display 0 alone
     - 39.3%
     - 36.9%
   * - Idle
     - 9.5%
     - 11.5%
   * - Memory BIST, total power
     - 22.8%
     - 25.9%
   * - Standard-cell power at full load, slow corner
     - 19.376 mW
     - 16.329 mW
   * - Power at full load, sign-off, typical corner
     - 29.47 mW
     - 24.25 mW
   * - Setup slack, sign-off
     - +0.233 ns
     - +0.254 ns
   * - Hold slack, sign-off
     - +0.101 ns
     - +0.118 ns
   * - core_clk insertion, skew, slow corner
     - 1.488 to 1.956 ns, 0.468 ns
     - 1.459 to 1.978 ns, 0.519 ns
   * - Macros ahead of the flops, slow corner
     - 0.36 ns
     - 0.37 ns
   * - Cells, synthesized (sign-off count) and final
     - 26,665 and 34,565
     - 26,833 and 35,300
   * - Utilization
     - 53.0%
     - 53.4%
   * - Clock gates
     - 17
     - 73
   * - Mutants caught, general and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - IR drop, VDD and VSS
     - 0.60%, 0.58%
     - 0.55%, 0.60%

Layout changes
--------------

The RTL change alone (attempt 1 in runs/power.rst) lowered full load and the one-display power but gave the
ungated tree 0.27 mW more, because the balance put drivers and delay cells on tap nets ahead of the new gates.
The clock tree stage now balances each gate's branch below the gate, sizes the buffers of the ungated tree for a
slew of 0.12 ns, and first moves each gate to the centre of its loads, where the placer had left some up to
840 um away. A gate's clock pin is about 0.4 ns earlier than the flops' behind it, so its enable is a
shorter setup path than a flop's. At placement, with ideal clocks, no gate enable is among the worst paths (the
worst data path has +0.84 ns). On the routed layout the worst setup path of the flow and of sign-off runs from the
core reset synchronizer through the reset tree to the enable of display 1's read flag gate (+0.21 ns in the
flow, +0.254 ns at sign-off), because every gate also opens in reset. The other enable terms of the read flag
and macro gates come from the packetizers across the east macro column. These paths are met and were left as
they are.

The first whole sign-off of the new layout (commit c0e2f06, in the build folder) failed only its record, since
the figures were release 1.0's, but read hold at +0.065 ns, below release 1.0's +0.101 ns. The worst path was
the register port outputs in shift mode, where the flow constraints had cut every core_clk path, so no stage
repaired them. The flow constraints now give those outputs the shift mode's hold budget against core_clk. The
next worst was a scan path into a BIST collar at +0.089 ns, which the flow read at +0.135 ns, because the
sign-off's extraction gives the long nets of the collar gate's tree about five times the resistance that the
router's does. The ECO's hold margin went from 0.05 ns to 0.1 ns to cover it, which cost 0.2 points of
utilization and 0.054 ns of setup in the flow's reading, while sign-off reads setup at +0.254 ns. Cloning the
collar gate for each bank, which would have shortened those nets, broke the gate enables' setup by 0.97 ns on a
shared enable net 1.6 mm long and was taken back.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit 4a57686, with an empty HOME, passed in 4 min 14 s:

::

  PASS  signoff-front (112 s)
  PASS  synthesis (6 s)
  PASS  placement (8 s)
  PASS  floorplan (2 s)
  PASS  checks-synth (10 s)
  PASS  display-runs (10 s)
  PASS  checks-placed (17 s)
  PASS  power-placed (68 s)
  PASS  signoff-early (21 s)
  9 passed, 0 failed, 0 open

Not checked
-----------

Density rules were not run. The self-test was run on the layout of commit dc521d5, which is the release layout,
and all 15 cases failed as they must once the display 2 case named the new gates (commit 4a57686, after the
release commit).
