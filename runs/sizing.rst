Sizing by slice columns
=======================

NUM_SLICES sets how many slice columns the rate model tracks, and it moves the cell count more than any other
parameter. The specification's 32,000 cells are compared with the placed cell count at the first placement,
and the value that comes nearest is kept. Values 12, 16 and 20 were synthesized and placed, each in a build
folder of its own (``make place BUILD=build/sizing/slices_N RTL_PARAMETERS=NUM_SLICES=N``). The layout stages
after placement were not run for 12 and 16.

Two placements were made of each value. The first used the flow as it stood before the layout runs of this
record (the regions in the west strip, scan_en timed for setup at the functional rate). The second used the flow
of the routed run (writers at the ends of the logic channels, scan_en free for setup).

.. list-table::
   :header-rows: 1

   * - NUM_SLICES
     - Synthesized cells
     - Registers
     - Placed cells, first flow
     - Placed cells, routed flow
     - Placed cells without buffers
     - Setup slack at placement
   * - 12
     - 23,639
     - 4,439
     - 28,988
     - 28,520
     - 24,319
     - -0.119 ns
   * - 16
     - 24,432
     - 4,523
     - 29,389
     - 30,823
     - 25,287
     - -0.377 ns
   * - 20
     - 25,342
     - 4,603
     - 30,816
     - 30,598
     - 26,181
     - +0.590 ns

The slack and the last three columns come from the routed flow. Synthesized cells are the synthesis report's
count, and placed cells count every cell but fill and the macros.

Decision
--------

NUM_SLICES is set to 20 in the Makefile. It came nearest to 32,000 in the first flow (30,816), and without the
repair buffers it is the largest design in both flows. In the routed flow 16 and 20 differ by less than 1% in
total, because repair added about 5,500 buffers to 16, whose placement missed setup by 0.377 ns, against 4,400
to 20. The count without buffers follows the logic and does not move with a missed path, so it settles the tie.

The default of NUM_SLICES in the RTL is still 16, and the testbench and the sign-off checks that read the RTL
without parameters (rtl, the testbench and the gate-level simulation) see 16 slices. The RTL default must move
to 20 before the netlist of this flow can be compared with the RTL.
