ECO drill
=========

The drill proves the metal-only ECO stage on the released layout, the spare clusters included. Its change
(tests/cases/eco_drill.patch) is deliberate and never shipped. It raises METAL_REVISION to 1 and adds STATE
bit 9, a flag that the first rejected frame sets and only reset clears, with the reference model and the
registers run expecting it.

Release 1.3
-----------

On the release 1.3 layout (commit 19d1985, the same layout as the build from commit 1ef2203 on which the drill
ran) the stage made the same patch as on release 1.2: one spare flop, five spare gates and one tie move, 15
nets routed again, 0 diodes, 0 delay cells, with no base cell added, removed or moved. The new register joined
clknet_leaf_7_u_regs__390069063450_ at 1.922 ns, with core_clk skew 0.544 ns before and after. Its sign-off ran
at both grades from the patched tree (``make metal-eco-signoff CHANGE=tests/cases/eco_drill.patch THREADS=7``,
commit 8981e38)::

  SIGNOFF PASS mutarex_ssp: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  figures: period_ns=7.299 setup_slack_ns=0.9306 hold_slack_ns=0.13208 power_mw=24.485
  SIGNOFF PASS mutarex_ssp_150: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  figures: period_ns=6.667 setup_slack_ns=0.2986 hold_slack_ns=0.13208 power_mw=26.68
  frozen 6 of 6 (clock_tree: frozen.except allows 1 change), equiv, rtl 7 of 7, gatesim 22 of 22, antenna, drc,
  lvs passed at each grade

The changed endpoint access_rdata[9] is a register port crossing, bounded by one core_clk period:

.. list-table:: Sign-off slack at the changed endpoints, before and after the drill (ns)
   :header-rows: 1

   * - Endpoint
     - Setup at 6.667 ns
     - Setup at 7.299 ns
     - Hold, fast corner
   * - u_regs.access_rdata[9]
     - 2.954 to 2.383
     - 3.586 to 3.015
     - 0.262 to 0.303
   * - spare_0_flop_1 (new)
     - 4.149
     - 4.781
     - 0.239

The change took 0.571 ns of setup from access_rdata[9] at 6.667 ns, as at 7.299 ns, and left it 2.383 ns. A
metal fix on the register path can therefore take the same logic at the faster grade. Elsewhere a fix at 150 MHz
has the slack of the path class it touches, which for the tightest classes is 0.24 to 0.35 ns on the flow's
extraction (run record 150 MHz grade: path classes), against 0.9 ns or more at 137 MHz.

The slacks were read with the drill's and the base's sign-off databases and parasitics, by the functional
constraints at each period, in sessions of their own.

The drill was repeated on the release commit 19d1985 in the fresh clone of the release run: the same 6 spares
and 15 nets, and SIGNOFF PASS at both grades (29 passed each; not applicable: lock, rebuilt, levels, faults,
record), on three threads beside the release runs.

Release 1.2
-----------

The figures below come from ``make metal-eco-signoff CHANGE=tests/cases/eco_drill.patch THREADS=4`` on commit
7fe89b5, on the final layout of that commit. The figures before the change come from the whole sign-off of
the same layout with ``--record``, started on commit 54fa40f. Its final DEF is the one the drill took as its
base (the same SHA-256 in both reports), and the two commits differ only in the drill's sign-off
configuration.

The drill was repeated on the release commit 41a1469 in the fresh clone of the release run, after ``make
signoff`` had built its layout there. The stage made the same patch with the same cells, rerouted the same 15
nets and gave the same timing, and the drill's sign-off ended ``SIGNOFF PASS mutarex_ssp: 29 passed; not
applicable: lock, rebuilt, levels, faults, record`` (frozen 6 of 6, equiv 6 of 6, rtl 7 of 7, gatesim 22 of 22,
slack 60 of 60, antenna, drc and lvs passed) in 26 minutes on four threads beside the release runs.

Patch
-----

The change's netlist differs from the base's final netlist at three sinks and one new register. The stage found
them by their signatures and mended them as follows.

.. list-table::
   :header-rows: 1

   * - Sink
     - Change
     - Patch
   * - u_regs.access_rdata[0] (ID bit 0)
     - Metal revision bit 0
     - Pin B2 of u_regs._051684149825_ moved from the bit's tie_low net to g_bit[0].u_tie_high
   * - u_regs.access_rdata[9] (STATE bit 9)
     - The flag is read at STATE
     - Old D OR (flag AND two decode nets of the base), as an inverter, a nand2 and an o21ai
   * - u_regs.frame_rejected_seen, D
     - New register
     - Flag OR frame_events[0], as a nor2 and an inverter
   * - u_regs.frame_rejected_seen, RESET_B
     - New register
     - net9143 of the core reset tree

The read bit is written as a function of its old D net rather than as a copy of its fan-in, and the mapped
patch has five gates.

Cells and nets
--------------

All cells came from cluster 0, about 115 um south of access_rdata[9], and no diode or delay cell was needed.
The new register took spare_0_flop_1, which the drill's sign-off configuration names as the one exception to
the frozen clock tree.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Role
   * - spare_0_flop_1
     - sg13g2_sdfrbpq_1
     - u_regs.frame_rejected_seen
   * - spare_0_inv_0
     - sg13g2_inv_1
     - Old D of access_rdata[9], inverted
   * - spare_0_nand2
     - sg13g2_nand2_1
     - Flag AND decode
   * - spare_0_or_and
     - sg13g2_o21ai_1
     - New D of access_rdata[9]
   * - spare_0_nor2
     - sg13g2_nor2_1
     - Flag OR frame_events[0], inverted
   * - spare_0_inv_1
     - sg13g2_inv_1
     - New D of the flag

The 15 nets routed again are the six new patch nets (eco_drill__01_ to __03_, eco_drill_out_0,
eco_drill_out_1 and eco_drill_spare_0_flop_1_Q), the clock leaf clknet_leaf_8_u_regs__390069063450_, the reset
net net9143, the decode nets net6779 and u_regs._197008393838_, net733 (frame_events[0]), the old D net
u_regs._897866783850_, the two tie nets of revision bit 0 and spare_0_low. The tie_low net of bit 0
(u_regs._362729741495_) lost its only load and is left with route guides and no wire.

The stage printed these lines and no failure:

.. code-block:: text

   metal_eco: patch centred at (197.9, 1406.2) um
   metal_eco: slow setup 0.262 ns, tns 0.000 ns, hold 0.347 ns
   metal_eco: fast setup 2.697 ns, tns 0.000 ns, hold 0.123 ns
   metal_eco: 0 routing violations, 0 antenna violations
   metal_eco: core_clk before: insertion 1.684 to 2.192 ns, skew 0.508 ns over 4565 pins
   metal_eco: core_clk after: insertion 1.684 to 2.192 ns, skew 0.508 ns over 4566 pins
   metal_eco: u_regs.frame_rejected_seen$_DFFE_PP0P_ as spare_0_flop_1: clock clknet_leaf_8_u_regs__390069063450_, insertion 2.134 ns, skew 0.508 ns, fanout 8
   metal_eco: 6 spares used, 15 nets rerouted, 0 diodes, 0 delay cells

Sign-off
--------

The drill's sign-off passed. These are its lines for the checks that a metal fix bears on:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 120 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  antenna      1 of 1 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 255 s
   PASS  lvs          10 of 10 items passed, 386 s
   PASS  routing      6 of 6 items passed, 633 s
   PASS  bench        15 of 15 items passed, 810 s
   PASS  rtl          7 of 7 items passed, 838 s
   PASS  slack        60 of 60 items passed, 957 s
   PASS  clocks       21 of 21 items passed, 1186 s
   PASS  gatesim      22 of 22 items passed, 1195 s
   PASS  drc          3 of 3 items passed, 1330 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mutarex_ssp: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The base sign-off ended with ``SIGNOFF PASS mutarex_ssp: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``. The frozen check of the drill compared its layout with the base DEF. Each of its five kept
items (base layers, pins, pin order, outline and clock tree) reported 0 changes.

.. list-table:: Frozen check
   :header-rows: 1

   * - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - 0
     - 0
     - 0
     - 0
     - 15

Timing
------

Hold is at the fast corner and setup at the slow one, in the func mode. Endpoint figures are the worst path to
each pin in the sign-off's timing tables (timing/func/CORNER/sta.tsv), before from the base sign-off
(54fa40f) and after from the drill's (7fe89b5).

.. list-table::
   :header-rows: 1

   * - Path
     - Hold before
     - Hold after
     - Setup before
     - Setup after
   * - Worst of the layout
     - 0.124 ns
     - 0.124 ns
     - 0.215 ns
     - 0.215 ns
   * - To access_rdata[9]/D
     - 0.273 ns
     - 0.297 ns
     - 2.297 ns
     - 1.728 ns
   * - To access_rdata[0]/D
     - 0.288 ns
     - 0.288 ns
     - 3.368 ns
     - 3.367 ns
   * - To the flag's D (new)
     - -
     - 0.233 ns
     - -
     - 4.875 ns
   * - To rejected_frames[13]/D
     - 0.259 ns
     - 0.259 ns
     - 2.022 ns
     - 1.909 ns
   * - To access_rdata[31]/SCD
     - 0.197 ns
     - 0.195 ns
     - 6.280 ns
     - 6.286 ns

access_rdata[9] gives up 0.569 ns of setup to the inverter and o21ai in front of its D. Its hold rose by
0.024 ns, because its worst hold path now starts at spare_0_flop_1 and passes through the nand2 and the o21ai.
access_rdata[0] moved by under 2 ps in either check. The worst slacks of the layout moved by less than 0.1 ps.

Every endpoint of the two runs was compared in all three modes. After access_rdata[9], the largest loss of setup
is 0.113 ns, at 15 of the 16 rejected_frames bits and at two last_reject_cause bits. Their paths pass net733
(frame_events[0]), which now drives the nor2 as well, and rejected_frames[13] is the tightest of them. Recovery
fell by 0.093 ns at the seven access_rdata bits that share net9143 with the flag's reset, which now has 8 loads,
and is at least 2.281 ns there. The largest loss of hold is 2.5 ps, at access_rdata[31]/SCD in every mode and at
the scan enables of a few u_regs flops in shift mode.

The stage also reports, by the flow's extraction, the worst path through each rerouted net that carries data.

.. list-table::
   :header-rows: 1

   * - Net
     - Hold before
     - Hold after
     - Setup before
     - Setup after
   * - net733 (frame_events[0])
     - 0.487 ns
     - 0.513 ns
     - 1.715 ns
     - 1.605 ns
   * - net6779
     - 0.479 ns
     - 0.495 ns
     - 3.177 ns
     - 3.124 ns
   * - net9143 (reset)
     - 1.404 ns
     - 1.431 ns
     - 2.331 ns
     - 2.235 ns
   * - u_regs._197008393838_
     - 0.413 ns
     - 0.305 ns
     - 3.579 ns
     - 3.388 ns
   * - u_regs._897866783850_ (old D)
     - 0.274 ns
     - 0.408 ns
     - 2.313 ns
     - 1.754 ns

The lower hold through u_regs._197008393838_ is not a loss on an old path. The extra load of the nand2 can
only delay the old paths, so the figure after belongs to the new path through the nand2 and the o21ai to
access_rdata[9]/D.

Clock sink
----------

The new sink is spare_0_flop_1/CLK on clknet_leaf_8_u_regs__390069063450_, a leaf of u_regs's clock gate that
had 7 loads and now has 8, the fanout limit. By the flow's extraction its late insertion is 2.134 ns against
the limit of 3.0 ns, and core_clk spans 1.684 to 2.192 ns over its 4,566 flop and macro pins, a skew of
0.508 ns against 0.6 ns, as over the 4,565 pins before. In the sign-off its clock arrives at 2.028 ns at the
slow corner, inside the 1.922 to 2.083 ns of the other core_clk flops, and the clock skew figure is 0.585 ns
before and after.

The spare flop is left off the scan chains. Its SCE and SCD stay on spare_0_low and its Q drives only the nand2
and the nor2 of the patch, so it loads D in shift mode as well.

Hold allowance for a metal fix
------------------------------

The base layout is repaired to a hold margin of 0.1 ns by the flow's extraction, and the metal-only stage adds
no margin of its own (ECO_HOLD_MARGIN is 0). In this drill no existing endpoint lost more than 2.5 ps of
sign-off hold at the fast corner, and the new register's path through two spare gates kept 0.233 ns. The
figures support the 0.1 ns margin as the allowance for a metal fix of this size, about 40 times the loss. A fix
that takes more from an endpoint must put a spare delay cell in front of it.

Run time
--------

``make metal-eco`` took 24 s of wall time on four threads for a fresh build folder: 2 s to lay out the patched
tree, 5 s for its synthesis, 5 s to derive and map the patch, 7 s for the layout stage and 5 s for the GDS.
The drill's sign-off took 22.6 minutes with -j 4. The base sign-off took 17.4 minutes, and the two ran at the
same time for 16 minutes.

What failed or was not checked
------------------------------

Nothing failed. The following was not run or not checked.

- The stage did not run again on 7fe89b5. Its layout was written a minute earlier by the same command on
  54fa40f, whose sign-off was stopped early. On 7fe89b5 the patched tree was laid out again, its synthesis
  inputs were unchanged, and the stage's outputs were kept. The 24 s above are from the run on 54fa40f.
- Antenna repair with spare diodes was never needed, so that path is untried. Hold repair with spare delay
  cells was not exercised either, because no path through a rerouted net had negative hold.
- The stage's antenna check skipped the guides of u_regs._362729741495_, which has no wire.
- The lock check is not applicable in the patched tree, which has no lock folder beside it. The record check
  is not applicable because the drill's sign-off writes its figures into the patched tree's runs/signoff.csv.
- The signatures are no proof. The sign-off's equivalence and rtl checks prove the result, with scan_en and
  test_mode at 0 and the scan outputs not compared. 14 of the rtl check's 17,463 compare points rest on 20,000
  random cycles.
- ``make scan-shift`` was not run on the drill's final netlist.
- The sign-off's DRC did not check density.
- The stage writes no hand-off views for an ECO layout.
