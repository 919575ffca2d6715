Power of the final layout
=========================

Mutarex-SSP's power was measured on the final netlist with make power-reports, which runs the power check with
its reports switched on. Full load, one display and idle are the testbench's runs, and memory BIST is the BIST
check's testbench. Every report uses the slow corner (sg13g2_stdcell_slow_1p08V_125C and the SRAM's
slow_1p08V_125C Liberty), the extracted parasitics of the final layout at the slow corner
(build/mutarex_ssp/parasitics/final_slow.spef, the nominal extraction with its capacitance scaled by 1.12) and
propagated clocks. The activity is a dump of every cell pin in each workload's window, and every pin took its
activity from it. Units, groups and the assignment of cells without hierarchy are described in the
Mutarex-SSP checks, section Power reports.

The sections up to One display, each display alone describe the layout of release 1.0, and section Release
1.1 the register-group gating that followed.

The sign-off command reports power at the typical corner, so its figure (29.47 mW on the full-load run of the
layout of commit 3e9a1be) is not comparable with these.

Reports
-------

The figures below come from the closing run of ``make signoff`` on commit 3e9a1be, whose layout has the clock tree
without the tree builder below the taps, the parser change and the supply taps on the die edge. Standard-cell
power is the check's figure, without the macros.

::

  workload      window us    cells mW    macros mW    total mW
  workload           87.8      19.376        2.857      22.233
  one_display        44.2       7.618        0.845       8.462
  idle               33.6       1.833        0.016       1.849
  mbist              75.0       3.836        1.235       5.071

  idle         cell power   9.5 % of full load, limit 15 %, pass
  one_display  cell power  39.3 % of full load, limit 40 %, pass
  mbist        total power  22.8 % of full load, limit below 100 %, pass

BIST draws 19.8% of the full-load standard-cell power.

Power by unit, in mW, from summary.rpt. The clock tree holds every clock buffer, inverter, delay cell and clock
gate, so each unit's row holds its flops and logic but not the gated tree that clocks them.

::

  unit                             workload  one_display         idle        mbist
  Parser                              2.211        0.719        0.057        0.057
  Rate model                          0.717        0.254        0.007        0.007
  Re-encoder                          0.041        0.021        0.010        0.010
  Chunk buffer 0                      1.360        1.532        0.005        0.433
  Chunk writer 0                      0.784        1.032        0.020        0.021
  Packetizer 0                        1.114        1.337        0.053        0.053
  Chunk buffer 1                      1.391        0.013        0.005        0.430
  Chunk writer 1                      0.901        0.093        0.020        0.021
  Packetizer 1                        1.138        0.052        0.053        0.052
  Chunk buffer 2                      1.378        0.012        0.005        0.435
  Chunk writer 2                      0.888        0.095        0.020        0.021
  Packetizer 2                        1.121        0.052        0.053        0.052
  Chunk buffer 3                      1.239        0.012        0.005        0.432
  Chunk writer 3                      0.790        0.079        0.020        0.021
  Packetizer 3                        1.059        0.052        0.053        0.052
  Register port and registers         0.043        0.043        0.044        0.054
  BIST controller and collars         0.334        0.115        0.002        0.716
  Clock tree                          5.569        2.853        1.410        2.195
  Top level                           0.155        0.094        0.007        0.007

The chunk buffers include their SRAM macros.

Power by group, in mW:

::

  group                            workload  one_display         idle        mbist
  Clock network                       5.566        2.850        1.408        2.192
  Registers                           8.197        2.888        0.393        1.324
  Combinational logic                 5.580        1.847        0.001        0.289
  Macros                              2.841        0.829        0.000        1.219
  Leakage                             0.048        0.048        0.047        0.047

Clock tree by branch in the one-display run, from one_display.rpt:

::

  branch                                        cells   internal  switching    leakage      total
  core_clk up to the gates, ungated               127      0.675      0.674      0.000      1.349
  reg_clk and its test mux                         17      0.008      0.024      0.000      0.033
  gate and tree of Parser                          53      0.062      0.127      0.000      0.189
  gate and tree of Rate model                      49      0.024      0.091      0.000      0.115
  gate and tree of Re-encoder                      24      0.002      0.001      0.000      0.002
  gate and tree of Chunk buffer 0                  54      0.149      0.358      0.000      0.507
  gate and tree of Chunk writer 0                  69      0.063      0.240      0.000      0.304

One-display margin
------------------

The one-display standard-cell power is 39.3% of full load on the layout of commit 3e9a1be and was 39.6% on
the layout of commit 9440421, which the analysis below takes apart. It splits into four
parts, each given in points of the full-load figure:

.. list-table::
   :header-rows: 1

   * - Part
     - Full load
     - One display
     - Points, 9440421
     - Points, a75a885
   * - Ungated clock tree and reg_clk
     - 1.545 mW
     - 1.545 mW
     - 7.8
     - 6.6
   * - Parser, rate model and re-encoder, with their gated trees
     - 4.154 mW
     - 1.319 mW
     - 6.7
     - 6.8
   * - Display 0: buffer, writer and packetizer, with their gated trees
     - 3.355 mW
     - 4.258 mW
     - 21.5
     - 21.5
   * - Displays 1 to 3, the register port, BIST and the top level
     - 10.723 mW
     - 0.705 mW
     - 3.6
     - 3.6
   * - Total
     - 19.777 mW
     - 7.828 mW
     - 39.6
     - 38.5

The figures of 9440421 are its layout measured with the scripts of 59f7709, which analyse power exactly as the
check of 9440421 did. The mW columns are those of 9440421, and the points of a75a885 are rounded on their own.
Display 0 sees the same words in one display as at full load, yet it draws 127% of its full-load power, and it
alone takes 21.5 points. The rise is in the clock and not in the data. Its combinational power grows by
0.10 mW, while its flops grow by 0.44 mW and its gated trees by 0.40 mW (a75a885).
The writer's gate is open in two cycles of four instead of about one, and the buffer's and packetizer's gates in
three cycles of four instead of two, as the Mutarex-SSP specification, section Power budget, derives. This is
the cause of the thin margin, and it lies in the RTL's load schedule, which the layout cannot change.

The layout's share is the ungated tree, which runs at every edge in all four workloads. On 9440421 it drew
1.510 mW. The tree builder had put 40 cells below 15 of the 33 taps (buf_16, inv_16 and inv_8, up to five below a
tap of 2 to 20 loads), and these drew 0.490 mW, a third of the ungated tree. The trunk, hub and rib drivers drew
0.450 mW, the branch drivers and delay cells 0.345 mW and the taps 0.226 mW.

Layout fix
----------

The clock tree stage no longer builds trees on the tap nets. A tap over the fanout limit of 8 is split by place
into groups, each driven by a buf_4, which added 18 buffers. The trees below the gates are built as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - 9440421
     - a75a885
   * - Ungated tree
     - 1.510 mW
     - 1.294 mW
   * - Full-load standard-cell power
     - 19.777 mW
     - 19.996 mW
   * - One-display standard-cell power
     - 7.828 mW (39.6%)
     - 7.696 mW (38.5%)
   * - Idle standard-cell power
     - 2.006 mW (10.1%)
     - 1.777 mW (8.9%)
   * - BIST total power
     - 5.251 mW (23.2%)
     - 5.087 mW (22.3%)
   * - Setup slack, slow corner, sign-off
     - +0.610 ns
     - +0.550 ns
   * - Setup slack, slow corner, flow's finish
     - +0.497 ns
     - +0.423 ns
   * - Hold slack, fast corner, flow's finish
     - +0.100 ns
     - +0.052 ns
   * - Hold slack, sign-off
     - +0.083 ns
     - +0.091 ns
   * - core_clk insertion and skew, clock tree check
     - 1.696 to 2.183 ns, 0.487 ns
     - 1.562 to 2.083 ns, 0.521 ns

The sign-off and clock tree figures of 9440421 are those of the run record Final layout and whole sign-off.

Note that half of the ratio's gain comes from a heavier full load. Without the tap trees the tree builder sized
the gated trees differently (524 inv_8 and 106 inv_4 in place of 128 and 558), and the gated trees drew about
0.4 mW more at full load. The one-display power fell by only 0.13 mW, and full load rose by 1.1%.

Sign-off ran with --only slack,electrical,clocks on the layout of a75a885 and passed all three (60, 28 and 21
items). The own checks on its final netlist passed (equivalence, reset, scan shift on 8 chains of 578 to 579
flops, memory BIST), as did the clock tree check. The whole sign-off was not run on this layout.

RTL change
----------

No RTL was changed. If display 0 drew in one display what it draws at full load, the ratio would fall by
4.7 points to about 33.8%. The writer alone accounts for 0.43 mW of the rise (2.1 points). Loading its announce
and write registers on one edge for each word would keep its gate open in one cycle of four and gain about that
much. Moving the buffer's capture and the packetizer's output loads into fewer cycles would gain most of the
rest. These figures are estimates from the by-unit reports and were not simulated.

One display, each display alone
-------------------------------

The one_display run sends its slices to display 0, whose three macros face one logic channel. The macros of
displays 1 and 2 span two channels, so their write buses are longer, and the one-display limit is now held by
the worst of the four displays, each run alone with the display testbench (Mutarex-SSP checks, section Display
runs). The figures below were measured with ``make power-reports THREADS=6`` on commit 072f0a2, on the release
1.0 layout (the layout of commit 3e9a1be, rebuilt unchanged from commit deec97f) and before any RTL change. They
use the slow corner and the extracted parasitics of the final layout at that corner, as the power check does.
Full load drew 19.376 mW of standard-cell power, the same as in the closing run.

::

  one_display    cell power  39.3 % of full load, limit 40 %, pass
  one_display_0  cell power  39.3 % of full load
  one_display_1  cell power  39.7 % of full load
  one_display_2  cell power  39.6 % of full load
  one_display_3  cell power  39.1 % of full load
  worst display  cell power  39.7 % of full load at display 1, limit 40 %, pass

The units of the active display in each run, in mW, from one_display_D.rpt. A unit's figure holds its flops
and logic, and its gated tree is the branch of its clock gate. The buffer includes its three SRAM macros, which
draw 0.815 to 0.817 mW in every run.

.. list-table::
   :header-rows: 1

   * - Display alone
     - Cells
     - Ratio
     - Writer
     - Writer tree
     - Buffer
     - Buffer tree
     - Packetizer
     - Packetizer tree
   * - 0
     - 7.618
     - 39.3%
     - 1.032
     - 0.304
     - 1.532
     - 0.507
     - 1.337
     - 0.322
   * - 1
     - 7.687
     - 39.7%
     - 1.124
     - 0.304
     - 1.551
     - 0.486
     - 1.360
     - 0.298
   * - 2
     - 7.674
     - 39.6%
     - 1.092
     - 0.300
     - 1.554
     - 0.525
     - 1.350
     - 0.287
   * - 3
     - 7.574
     - 39.1%
     - 1.029
     - 0.288
     - 1.483
     - 0.539
     - 1.353
     - 0.295

Display 0 alone gives the figures of the one_display run to the microwatt over the same 44.2 us window, so the
display testbench repeats that workload. Display 1 is the worst at 39.7%, which leaves 0.063 mW below the limit
of 7.750 mW. It draws 0.069 mW more than display 0, and its writer alone draws 0.092 mW more. The rise is in
the writers' combinational power, which drives the write bus from the west strip to the macros: 0.400 mW for
writer 1 and 0.381 mW for writer 2, against 0.298 mW for writer 0 and 0.354 mW for writer 3. The buffers and
packetizers of the four displays lie within 0.07 mW of each other, and the three gated trees of a display add up
to 1.088 to 1.133 mW. The parser, rate model and re-encoder draw the same in all four runs.

The worst display passes, so release 1.0 meets the one-display limit on every display, with 0.3 points to
spare. The self-test case power-ratios-display, which holds display 2's gates open in its own run, fails the
check at 41.9% on the placed database while the one_display run stays at 35.1%.

Release 1.1: register-group gating
----------------------------------

Release 1.1 gives each register group of the writers, buffers and packetizers a clock gate of its own
(Mutarex-SSP specification, Clock structure and Power budget). The figures below are the release 1.0 layout
(section One display, each display alone) and the layouts of the three attempts at the 36% aim, each measured
with ``make power-reports`` at the slow corner on the extracted parasitics of its final layout. Standard-cell
power in mW, ratios to full load:

.. list-table::
   :header-rows: 1

   * - Layout
     - Full load
     - Display 0
     - Display 1
     - Display 2
     - Display 3
     - Idle
     - BIST, total
   * - Release 1.0 (3e9a1be)
     - 19.376
     - 7.618, 39.3%
     - 7.687, 39.7%
     - 7.674, 39.6%
     - 7.574, 39.1%
     - 1.833, 9.5%
     - 22.8%
   * - Attempt 1, group gates (5bdbf6a)
     - 16.512
     - 6.263, 37.9%
     - 6.483, 39.3%
     - 6.414, 38.8%
     - 6.267, 38.0%
     - 2.190, 13.3%
     - 27.1%
   * - Attempt 2, balance below the gates (a01c2bd)
     - 16.403
     - 6.125, 37.3%
     - 6.315, 38.5%
     - 6.262, 38.2%
     - 6.128, 37.4%
     - 2.000, 12.2%
     - 26.3%
   * - Attempt 3, ungated tree sized down (2ae5c03)
     - 16.354
     - 6.018, 36.8%
     - 6.226, 38.1%
     - 6.148, 37.6%
     - 6.008, 36.7%
     - 1.863, 11.4%
     - 25.7%
   * - Gates beside their groups (c0e2f06)
     - 16.238
     - 5.987, 36.9%
     - 6.185, 38.1%
     - 6.117, 37.7%
     - 5.971, 36.8%
     - 1.882, 11.6%
     - 25.9%
   * - Release 1.1, hold repair for sign-off (1b1678e)
     - 16.329
     - 6.023, 36.9%
     - 6.209, 38.0%
     - 6.132, 37.6%
     - 5.994, 36.7%
     - 1.882, 11.5%
     - 25.9%

Attempt 1 was measured on display 0 only when it was built, and its layout was rebuilt unchanged later for the
other displays. The release layout is that of ``make signoff`` from a fresh clone of commit 1b1678e, whose
constraints and ECO repair hold for sign-off (runs/release_1_1.rst). The worst display is display 1 in every
layout, which holds 38.0% against the 40% limit in the release layout. The one-display power itself fell by
1.48 mW for display 1 and 1.60 mW for display 0, and full load fell by 15.7%, so the ratio did not improve
through a heavier full load. Idle rose from 9.5% to 11.5% and stays under 15%.

The gating worked as the specification derives. An active display now draws 2.7 to 2.9 mW with its gated
trees in one_display, within 5% of what it draws at full load, where display 0 drew 127% of its full-load power
in release 1.0. The display's share of the one-display figure can therefore fall no further, and the ratio is
held by the rest:

* the ungated tree, which runs at every edge in every workload. With 73 gates instead of 17 it drew 1.619 mW in
  attempt 1 against 1.349 mW in release 1.0, 0.27 mW more, which took most of the gain
* the parser and rate model, which draw 33% and 35% of their full-load power in one_display, not 25%, because
  their ungated flops run at every edge
* the three idle writers, whose aligners see the shared write bus switch for the active display's words and draw
  0.06 to 0.08 mW each above idle

The attempts went after the ungated tree, since a milliwatt taken from it lowers both figures by the same amount
and so lowers the ratio. Attempt 2 stopped the balance from putting drivers and delay cells on tap nets ahead of
the gates, where 19 drivers and their delay cells ran at every edge, and put them below each gate instead. The
ungated tree fell to 1.429 mW. Attempt 3 sized each buffer of the ungated tree to the smallest cell that keeps
its output slew within 0.12 ns, since most taps drive one to three gates and the flop ribs a single delay cell.
24 buffers were made smaller. The release layout then moved each gate to the centre of its loads, which the
specification requires, and took 0.12 mW off full load with the ratios unchanged.

Each attempt missed 36% by more than two points on display 1. Its 6.209 mW in the release layout are the idle
power of 1.882 mW, 2.84 mW of display 1 above its idle power, 1.21 mW of the shared units above theirs (30% of
their full-load share), 0.19 mW of the idle writers and 0.08 mW at the top level. 36% of full load is 5.878 mW.
A cut in the idle power lowers full load by the same amount, so it would take 0.52 mW, 39% of the ungated tree
(1.311 mW). Isolating the write bus from the idle writers would take their 0.19 mW away but save about three
times as much at full load, where every writer sees the other displays' words, so it would raise the ratio. 40%
remains the limit, and the worst display meets it with 2.0 points to spare.

Not covered
-----------

Power was analysed at the slow corner only, and each display alone with one seed of the testbench. The gated
trees, whose cells the tree builder sizes for slew, were not resized, because each mW taken from them lowers full
load more than one display and raises the ratio. In release 1.1 the buffers of the ungated tree are sized for a
slew of 0.12 ns, and the delay cells that hold the ungated flops back to the gated ones were left as they are.
