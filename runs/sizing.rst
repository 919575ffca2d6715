Sizing by slice columns
=======================

NUM_SLICES sets how many slice columns the rate model tracks, and it moves the cell count more than any other
parameter. The specification's 32,000 cells are compared with the placed cell count at the first placement,
and the value that comes nearest is kept. Values 12, 16 and 20 were synthesized and placed, each in a build
folder of its own (``make place BUILD=build/sizing/slices_N RTL_PARAMETERS=NUM_SLICES=N``). The layout stages
after placement were not run for 12 and 16.

Three placements were made of each value. The first used the flow as it stood before the layout runs of this
record (the regions in the west strip, scan_en timed for setup at the functional rate). The second used the flow
of the first routed run (writers at the ends of the logic channels, scan_en free for setup). The third used the
flow of the final routed run, on the RTL after its changes to the parser, the rate model and the packetizers.

.. list-table::
   :header-rows: 1

   * - NUM_SLICES
     - Placed cells, first flow
     - Placed cells, routed flow
     - Synthesized cells, final RTL
     - Placed cells, final RTL
     - Placed cells without buffers, final RTL
     - Setup slack at placement, final RTL
   * - 12
     - 28,988
     - 28,520
     - 24,851
     - 31,002
     - 25,630
     - +0.010 ns
   * - 16
     - 29,389
     - 30,823
     - 25,796
     - 31,026
     - 26,576
     - +0.710 ns
   * - 20
     - 30,816
     - 30,598
     - 26,686
     - 32,003
     - 27,509
     - +0.680 ns

Synthesized cells are the synthesis report's count, and placed cells count every cell but fill and the
macros. Before the RTL changes synthesis gave 23,639, 24,432 and 25,342 cells for 12, 16 and 20 slices.

Decision
--------

NUM_SLICES is set to 20 in the Makefile. With the final RTL it places 32,003 cells, within 0.1% of 32,000, and
it came nearest in the first flow too. In the second flow 16 and 20 differed by less than 1%, because repair
added about 5,500 buffers to 16, whose placement missed setup by 0.377 ns, against 4,400 to 20. Counted without
buffers, 20 is the largest design in every flow.

The default of NUM_SLICES in the RTL is still 16, and the testbench and the sign-off checks that read the RTL
without parameters (rtl, the testbench and the gate-level simulation) see 16 slices. The RTL default must move
to 20 before the netlist of this flow can be compared with the RTL.
