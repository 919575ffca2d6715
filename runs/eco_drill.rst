ECO drill
=========

The drill proves the metal-only ECO stage on the release 1.2 layout, the spare clusters included. Its change
(tests/cases/eco_drill.patch) is deliberate and never shipped. It raises METAL_REVISION to 1 and adds STATE
bit 9, a flag that the first rejected frame sets and only reset clears, with the reference model and the
registers run expecting it. The figures below come from commit 5a59486: ``make metal-eco
CHANGE=tests/cases/eco_drill.patch THREADS=4`` on the final layout of that commit, built with four threads,
and ``make metal-eco-signoff`` with the same change.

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
     - Old D OR (flag AND two decode nets of the base): inverter, nand2 and o21ai
   * - u_regs.frame_rejected_seen, D
     - New register
     - Flag OR frame_events[0]: nor2 and inverter
   * - u_regs.frame_rejected_seen, RESET_B
     - New register
     - A net of the core reset tree

The read bit is written as a function of its old D net. The stage's first trial, on a test layout of its own,
copied that bit's fan-in instead: 7 gates of the new netlist, which mapped to 13 spare cells, 9 of them nand2.

Cells and nets
--------------

All cells came from cluster 0, about 50 um west of access_rdata[9], and no diode or delay cell was needed.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Role
   * - spare_0_flop_0
     - sg13g2_sdfrbpq_1
     - u_regs.frame_rejected_seen
   * - spare_0_inv_1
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
   * - spare_0_inv_0
     - sg13g2_inv_1
     - New D of the flag

The 15 nets routed again are the six new patch nets (eco_drill__01_ to __03_, eco_drill_out_0,
eco_drill_out_1, eco_drill_spare_0_flop_0_Q), the clock leaf clknet_leaf_8_u_regs__390069063450_, the reset
net net10076, the decode nets net13275 and u_regs._197008393838_, net733 (frame_events[0]), the old D net
u_regs._897866783850_, the two tie nets of revision bit 0 and spare_0_low.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 1 changes
   PASS  gatesim      22 of 22 items passed
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS mutarex_ssp: 30 passed; not applicable: lock, rebuilt, levels, faults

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

Hold is at the fast corner and setup at the slow one, in the func mode. Endpoint figures are the sign-off's,
before on the base layout (``--only slack``) and after on the drill. The figures through a net are the flow's
extraction in the ECO stage, for the worst path through that net.

.. list-table::
   :header-rows: 1

   * - Path
     - Hold before
     - Hold after
     - Setup before
     - Setup after
   * - Worst of the layout (sign-off)
     - 0.130 ns
     - 0.130 ns
     - 0.382 ns
     - 0.382 ns
   * - To access_rdata[9]/D
     - 0.275 ns
     - 0.271 ns
     - 1.830 ns
     - 1.505 ns
   * - To access_rdata[0]/D
     - 0.292 ns
     - 0.292 ns
     - 3.262 ns
     - 3.161 ns
   * - To the flag's D (new)
     - -
     - 0.242 ns
     - -
     - 4.777 ns
   * - Through net733 (frame_events[0])
     - 0.505 ns
     - 0.549 ns
     - 1.634 ns
     - 1.483 ns
   * - Through u_regs._197008393838_
     - 0.490 ns
     - 0.350 ns
     - 3.422 ns
     - 3.063 ns
   * - Through u_regs._897866783850_ (old D)
     - 0.275 ns
     - 0.358 ns
     - 1.856 ns
     - 1.531 ns
   * - Through net13275
     - 0.678 ns
     - 0.689 ns
     - 3.731 ns
     - 3.698 ns
   * - Through net10076 (reset)
     - 1.288 ns
     - 1.296 ns
     - 1.945 ns
     - 1.917 ns

The worst path through u_regs._197008393838_ is a new one after the ECO, through the nand2 to access_rdata[9],
so its lower hold is not a loss on an old path.

The new sink is spare_0_flop_0/CLK on clknet_leaf_8_u_regs__390069063450_, a leaf of u_regs's gate that had 7
loads and now has 8, the kit's limit. Its late insertion at the slow corner is 1.957 ns against 3.0 ns, and
the skew of core_clk over its 4,566 flop and macro pins stays 0.542 ns (1.587 to 2.129 ns) against 0.6 ns.

The spare flop was left off the scan chains. Its SCE and SCD stay on spare_0_low, so it loads D in shift mode.
The scan shift check on the drill's final netlist passed, with 8 chains of 579 to 580 flops.

Run time
--------

``make metal-eco`` took 27 s of wall time on four threads for a fresh build folder: 1 s to lay out the patched
tree, 6 s for its synthesis, 6 s to derive and map the patch, 8 s for the layout stage and 5 s for the GDS.
The drill's sign-off took 28 minutes with -j 4.

What failed or was not checked
------------------------------

- The first sign-off of the drill, on commit 0220fbb and the layout before the extraction fix of the
  correlation, failed only its record: cell_area_um2 600,040 against release 1.1's 587,512, and
  excepted_endpoints 10,076 against 10,018. Both follow from the release 1.2 layout (spares and the ID
  register), not from the ECO. The drill's figures are now recorded in its own patch from ``signoff run
  --record`` in its tree. runs/signoff.csv of the repository still holds release 1.1's figures, and the patch's
  hunk on it will not apply once that file changes, so the drill patch must then be written again.
- The lock check is not applicable in the patched tree, which has no lock folder beside it.
- Antenna repair with spare diodes was never needed, so that path is untried. Hold repair with spare delay
  cells was tried once with ECO_HOLD_MARGIN at 0.3 ns: it put spare_0_delay and spare_6_delay in front of the
  two endpoints and left 0.028 ns of setup, which the stage now checks.
- The signatures are no proof. The sign-off's equivalence and rtl checks prove the result.
- The stage writes no hand-off views for an ECO layout.
