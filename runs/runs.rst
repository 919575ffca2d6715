Layout runs
===========

Each row is one layout of Mutarex-SSP that decided something. Slacks are at the slow corner for setup and at the
fast corner for hold. Rows marked sign-off come from ``signoff run``, the others from the flow's own reports at
the stage reached. Overflow counts the gcell edges over capacity in the last global route, and DRC counts the
markers of the kit's deck, or the router's checker where the deck did not run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Utilization
     - Record
   * - Earlier trial, 16 slices
     - routing
     - -0.097 ns at placement
     - not kept
     - not kept
     - not kept
     - not run
     - 49.8% at placement
     -
   * - 20 slices, scan_en timed for setup
     - placement
     - -0.386 ns
     - -2.572 ns
     - not run
     - not run
     - not run
     - 51.2%
     - sizing, clock_tree
   * - Tree on the unit regions
     - clock tree
     - -1.580 ns
     - -5,164 ns
     - +0.086 ns
     - not run
     - not run
     - not measured
     - clock_tree
   * - Core sized from the measured growth
     - GDS
     - +0.029 ns
     - 0
     - +0.100 ns
     - 6 (not checked)
     - 0 (router)
     - 53.1%
     - congestion
   * - Capture registers in line with A_DOUT
     - GDS, sign-off of timing
     - +0.297 ns (sign-off)
     - 0
     - +0.021 ns (sign-off)
     - 0
     - 0 (router)
     - 53.1%
     - congestion
   * - Port buffers under dont_touch, lone-bank inputs at mid-height
     - GDS, sign-off of timing, layout and decks
     - +0.185 ns (sign-off)
     - 0
     - +0.089 ns (sign-off)
     - 0
     - 0 (deck)
     - 53.3%
     - congestion
   * - Merged RTL, final flow
     - GDS, whole sign-off
     - +0.475 ns (sign-off)
     - 0
     - +0.103 ns (sign-off)
     - 0
     - TopMetal2 spacing markers (TM2.bR), since fixed
     - 53.1%
     -
   * - 20 slices, small clock tree drivers
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.610 ns (sign-off)
     - 0
     - +0.083 ns (sign-off)
     - 0
     - 0 (deck with the extra rules)
     - 53.0%
     - final
   * - No tree builder below the clock taps
     - GDS, sign-off of timing, electrical rules and clocks
     - +0.550 ns (sign-off)
     - 0
     - +0.091 ns (sign-off)
     - 0
     - not run
     - 53.0%
     - power
   * - Parser change, split clock taps, taps on the die edge, frozen outline
     - GDS, make signoff from a fresh clone, SIGNOFF PASS
     - +0.233 ns (sign-off)
     - 0
     - +0.101 ns (sign-off)
     - 0
     - 0 (deck with the extra rules)
     - 53.0%
     - closure
   * - Register-group gates, attempt 1
     - GDS, own checks
     - +0.242 ns
     - 0
     - +0.101 ns
     - 0
     - not run
     - 53.2%
     - power
   * - Gates beside their groups, balance below the gates, ungated tree sized down
     - GDS, whole sign-off, failed only the record of release 1.0's figures
     - +0.281 ns (sign-off)
     - 0
     - +0.065 ns (sign-off, shift mode)
     - 0
     - 0 (deck with the extra rules)
     - 53.2%
     - release_1_1
   * - Release 1.1, hold repaired for sign-off
     - GDS, make signoff from a fresh clone, SIGNOFF PASS
     - +0.254 ns (sign-off)
     - 0
     - +0.118 ns (sign-off)
     - 0
     - 0 (deck with the extra rules)
     - 53.4%
     - release_1_1
   * - Release 1.1 netlist, extraction with the kit's via resistance
     - GDS, sign-off of timing
     - +0.255 ns (sign-off)
     - 0
     - +0.131 ns (sign-off)
     - 0
     - not run
     - 53.5%
     - correlation
   * - Spare clusters and area recovery, before the extraction fix
     - GDS, sign-off of timing and placement
     - +0.369 ns (sign-off)
     - 0
     - +0.075 ns (sign-off)
     - 0
     - not run
     - 53.33%
     - spares
   * - Release 1.2, spares, shared macro ties, corrected extraction
     - GDS, make signoff from a fresh clone, SIGNOFF PASS
     - +0.215 ns (sign-off)
     - 0
     - +0.124 ns (sign-off)
     - 0
     - 0 (deck with the extra rules)
     - 53.24%
     - release_1_2
   * - ECO drill, metal-only on the release 1.2 layout
     - GDS, sign-off of the drill from its patched tree, SIGNOFF PASS
     - +0.215 ns (sign-off)
     - 0
     - +0.124 ns (sign-off)
     - not run, incremental route
     - 0 (deck with the extra rules)
     - 53.2%
     - eco_drill
   * - Release 1.2 layout timed at 6.667 ns
     - final layout of release 1.2, flow extraction
     - -0.370 ns at 6.667 ns
     - -34.814 ns
     - not run
     - not run
     - not run
     - 53.24%
     - speed_grade
   * - Trial at 6.667 ns, release 1.2 RTL
     - clock tree (placement estimate), then GDS
     - -0.163 ns at the tree; routed +0.058 ns (flow), +0.093 ns (sign-off timing)
     - -0.497 ns at the tree, 0 routed
     - +0.130 ns (sign-off timing)
     - 0
     - not run
     - 53.2%
     - speed_grade
   * - Release 1.3, closed at 6.667 ns
     - GDS, make signoff from a fresh clone, SIGNOFF PASS at both grades
     - +0.299 ns at 6.667 ns, +0.931 ns at 7.299 ns (sign-off)
     - 0
     - +0.132 ns (sign-off)
     - 0
     - 0 (deck with the extra rules)
     - 53.22%
     - release_1_3
   * - ECO drill on the release 1.3 layout, at both grades
     - GDS, sign-off of the drill from its patched tree, SIGNOFF PASS at both grades
     - +0.299 ns at 6.667 ns, +0.931 ns at 7.299 ns (sign-off)
     - 0
     - +0.132 ns (sign-off)
     - not run, incremental route
     - 0 (deck with the extra rules)
     - 53.2%
     - eco_drill
   * - Compact attempt 1, the block's macro order, writers 1 and 3 in the east column, reset at the hub
     - trial clock tree and global route
     - -0.137 ns at 6.667 ns (path classes, placement estimate)
     - -0.210 ns
     - +0.171 ns (flow)
     - 985 gcell edges
     - not routed
     - 64.0% placed
     - compact
   * - Compact attempt 2, writer 3 back in the west column
     - trial clock tree and global route
     - -0.619 ns at 6.667 ns (path classes)
     - -8.345 ns
     - +0.110 ns (flow)
     - 730 gcell edges
     - not routed
     - 64.0% placed
     - compact
   * - Compact attempt 3, each display's banks in one column
     - GDS, routed after the routing reserve, scan enable and gate enable steps
     - +0.185 ns at 6.667 ns, +0.817 ns at 7.299 ns (sign-off)
     - 0
     - +0.117 ns (sign-off)
     - 0 at the routing stage
     - 0 (deck with the extra rules)
     - 65.36%
     - compact
   * - Release 1.4, make signoff on a fresh clone of 109f71e, both layouts
     - GDS, SIGNOFF PASS for the block at both grades, the derivative's record added by --record
     - as above for each layout
     - 0
     - +0.132 ns and +0.117 ns (sign-off)
     - 0
     - 0 (deck with the extra rules)
     - 53.22% and 65.36%
     - release_1_4
   * - Release 1.4, make signoff on a fresh clone of 39e7bfe, both layouts
     - GDS, SIGNOFF PASS for all four configurations on one build, then --record and --release
     - +0.931 and +0.299 ns (block), +0.817 and +0.185 ns (derivative) at 7.299 and 6.667 ns (sign-off)
     - 0
     - +0.132 ns and +0.117 ns (sign-off)
     - 0
     - 0 (deck with the extra rules)
     - 53.22% and 65.36%
     - release_1_4
   * - ECO drill on the compact derivative, at both grades
     - GDS, sign-off of the drill from its patched tree, SIGNOFF PASS at both grades
     - +0.185 ns at 6.667 ns, +0.817 ns at 7.299 ns (sign-off)
     - 0
     - +0.117 ns (sign-off)
     - not run, incremental route
     - 0 (deck with the extra rules)
     - 65.4%
     - release_1_4
   * - Wide-ring derivative, trial clock trees of three floorplans
     - Clock tree stage, global route of the trial
     - -0.183 ns at attempt 1 (flow, placement parasitics)
     - not recorded
     - see the record
     - 2 edges at each trial
     - not run
     - 52.0% at placement
     - wide
   * - Wide-ring derivative, commit 1507856, main checkout
     - GDS, sign-off: every check but the record, then --record and --release at SIGNOFF PASS
     - +0.300 ns at 7.299 ns (sign-off)
     - 0
     - +0.125 ns (sign-off)
     - 0
     - 0 (deck with the extra rules)
     - 52.77%
     - wide, release_1_5
   * - Release 1.5, make signoff on a fresh clone of 1507856, three layouts
     - GDS, five configurations signed off on one build (the derivative's verdict in the record)
     - +0.931 and +0.299 ns (block), +0.817 and +0.185 ns (compact), +0.300 ns (wide) (sign-off)
     - 0
     - +0.132, +0.117 and +0.125 ns (sign-off)
     - 0
     - 0 (deck with the extra rules)
     - 53.22%, 65.36% and 52.77%
     - release_1_5
   * - ECO drill on the wide-ring derivative
     - GDS, sign-off of the drill from its patched tree, SIGNOFF PASS
     - +0.262 ns at 7.299 ns (flow's extraction)
     - 0
     - +0.127 ns (flow's extraction)
     - not run, incremental route
     - 0 (deck with the extra rules)
     - 52.8%
     - release_1_5
   * - Wide-ring derivative, commit b87708f (chains begin and end on core_clk flops), main checkout
     - GDS, sign-off with --record, then --release at SIGNOFF PASS; BIST power and drop (--only power,ir)
     - +0.131 ns at 7.299 ns (sign-off)
     - 0
     - +0.130 ns (sign-off)
     - 0
     - 0 (deck with the extra rules)
     - 52.83%
     - wide, release_1_5
   * - Release 1.5, second run: make signoff on a fresh clone of b87708f, three layouts
     - GDS, five configurations signed off on one build, 75 steps passed; --release of all five on the main build
     - +0.931 and +0.299 ns (block), +0.817 and +0.185 ns (compact), +0.131 ns (wide) (sign-off)
     - 0
     - +0.132, +0.117 and +0.130 ns (sign-off)
     - 0
     - 0 (deck with the extra rules)
     - 53.22%, 65.36% and 52.83%
     - release_1_5
   * - ECO drill on the wide-ring derivative of commit b87708f
     - GDS, sign-off of the drill from its patched tree, SIGNOFF PASS
     - +0.131 ns at 7.299 ns (sign-off)
     - 0
     - +0.130 ns (sign-off)
     - not run, incremental route
     - 0 (deck with the extra rules)
     - 52.8%
     - release_1_5
   * - Wide-ring derivative, commit 8b217c7 (one spare flop a cluster, second nand2 and nor2), main checkout
     - GDS, sign-off with --record at SIGNOFF PASS; BIST power and drop (--only power,ir); --release at SIGNOFF PASS
     - +0.247 ns at 7.299 ns (sign-off)
     - 0
     - +0.129 ns (sign-off)
     - 0
     - 0 (deck with the extra rules)
     - 52.78%
     - wide, release_1_5
   * - Release 1.5, third run: make signoff on a fresh clone of 8b217c7, three layouts
     - GDS, 74 steps passed, 1 failed (the derivative's record check, rows not yet in the clone's commit)
     - +0.931 and +0.299 ns (block), +0.817 and +0.185 ns (compact), +0.247 ns (wide) (sign-off)
     - 0
     - +0.132, +0.117 and +0.129 ns (sign-off)
     - 0
     - 0 (deck with the extra rules)
     - 53.22%, 65.36% and 52.78%
     - release_1_5
   * - ECO drill on the wide-ring derivative of commit da3c71d (layout of 8b217c7)
     - GDS, sign-off of the drill from its patched tree, SIGNOFF PASS
     - +0.247 ns at 7.299 ns (sign-off)
     - 0
     - +0.129 ns (sign-off)
     - not run, incremental route
     - 0 (deck with the extra rules)
     - 52.8%
     - release_1_5
