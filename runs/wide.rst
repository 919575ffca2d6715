Wide-ring derivative
====================

mutarex_ssp_wide is the block with a 512x64 macro (RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um) in each
of its twelve banks, a two-cycle read and the block's ports, pin edges and targets at 137 MHz. This record gives
the floorplan plan of the derivative, each floorplan tried as judged at its trial clock tree, and the layout
through routing to sign-off. The RTL, the ring sizes and the read timing are derived in the Mutarex-SSP
specification, section Wide-ring derivative.

Plan
----

Outline
~~~~~~~

The core is sized for the twelve macros and about 590,000 um2 of standard cells at 53% utilization over the core,
with the block's margins of 24 sites at the west and east and 2 rows at the north and south.

.. list-table::
   :header-rows: 1

   * - Item
     - Area or size
   * - Macros, 12 x 784.48 um x 191.34 um
     - 1,801,229 um2
   * - Standard cells, by estimate (release 1.3 less the four transfer registers, plus the wider counters and the
       repair on longer wires)
     - About 590,000 um2
   * - Core for 53% utilization
     - 4,511,753 um2, or 2,601.47 um x 1,734.31 um at 3:2
   * - Core, 459 rows of 3.78 um by 5,420 sites of 0.48 um
     - 2,601.60 um x 1,735.02 um (4,513,828 um2)
   * - Die, with 11.52 um at the west and east and 7.56 um at the north and south
     - 2,624.64 um x 1,750.14 um (4,593,487 um2)

The 458.8 rows of the ideal core are rounded up to 459, and 5,420 sites then give an aspect of 1.4995 and put
590,000 um2 of cells at 52.98%. The die is 156,513 um2 (3.3%) below the limit of 4,750,000 um2. Utilization with
the spares must stay between 52.5% and 53.5%, which allows standard cells of 568,531 um2 to 613,669 um2.

Macro stack
~~~~~~~~~~~

The stack keeps the rules of the block: 10 um margins at the north and south, 30 um between macro backs, an 80 um
centre channel and a 10 um halo. The three logic channels share the height that the margins, the six macro rows
and the two back gaps leave, (1,735.02 - 20 - 6 x 191.34 - 60) / 3 = 168.99 um. The two strips share the width
that the columns and the centre channel leave, (2,601.60 - 2 x 784.48 - 80) / 2 = 476.32 um. The west column
stands on the 7.2 um grid of global routing at 489.60 um, which makes the west strip 1.76 um wider and the east
strip 1.76 um narrower.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block
     - Compact derivative
     - Wide derivative
   * - Macro column, six macros and two back gaps
     - 772.68 um
     - 772.68 um
     - 1,208.04 um
   * - Logic channel, macro to macro
     - 222.13 um
     - 175.51 um
     - 168.99 um
   * - Cell rows in each channel, between the halos
     - 53, 52, 53
     - 40, 41, 40
     - 39
   * - West and east strip, core edge to macro
     - 269.28 um, 270.56 um
     - 168.48 um, 164.00 um
     - 478.08 um, 474.56 um

The channels are 4% narrower than the compact derivative's, and the strips are 77% wider than the block's. The
logic therefore moves from the channels to the strips.

Macro order and writer places
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each display keeps its three banks in one column, as in the compact derivative: displays 0 and 2 in the west
column and displays 1 and 3 in the east column, each display's banks numbered north to south. With the block's
order every display's write bus crossed the centre channel, and the compact derivative's trial global routes
overflowed on 985 and 730 gcell edges in its 175.51 um channels (run record Compact derivative). With this order
only the read buses of the west column and a writer's own bus to the east column cross it.

.. list-table::
   :header-rows: 1

   * - Row, north to south
     - Orientation
     - West column (display, bank)
     - East column (display, bank)
   * - 0
     - R0
     - 0, 0
     - 1, 0
   * - 1
     - MX
     - 0, 1
     - 1, 1
   * - 2
     - R0
     - 0, 2
     - 1, 2
   * - 3
     - MX
     - 2, 0
     - 3, 0
   * - 4
     - R0
     - 2, 1
     - 3, 1
   * - 5
     - MX
     - 2, 2
     - 3, 2

Writers 0 and 2 stand in the west strip, against the parser lane, centred on channels 0 and 2. The strip holds
them and the parser and register block with 29% of its rows filled, and the west column's channels are left to
the capture rows, the read buses and the parser's bus to the east. Writers 1 and 3 were planned at the west end
of the east column's channels 0 and 2, as in the compact derivative, next to where the parser's bus crosses the
centre channel. The east strip was the alternative, at the cost of a parser bus of about 1.7 mm instead of
0.9 mm. The trials decided between the two (attempts 1 and 2 below).

The packetizers of a band stand side by side in the east strip. Displays 0 and 1, and 2 and 3, share a band (the
mean of their macro pin edges, 1,291.0 um and 459.1 um), so their output groups are stacked on the east edge in
display order. The packetizer of the west-column display (0 or 2) takes the west half of the strip, because its
capture bus crosses the die and its drain wires run to the rate model in the west strip. The packetizer of the
east-column display takes the east half, next to its output pins. The core reset synchronizer and its test-mode
bypass stand in a region at the hub of the clock spine below the BIST controller, as in the compact derivative.

Area budget
~~~~~~~~~~~

The cells in regions are those of the synthesized netlist with scan flops, as the first global placement grouped
them. Release 1.3 finished with 17.8% more than its region cells, so the final area of each part is its region
cells times 1.178, an estimate. The rows are counted in the floorplan: each strip inside its halo, each column's
channels and back gaps, and the centre channel between the halos where the logic channels cross it.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells in regions
     - Final, by estimate
     - Rows
     - Filled
   * - West strip: parser with rate model and re-encoder, register block, writers 0 and 2
     - 199,845 um2
     - 235,417 um2
     - 812,025 um2
     - 29.0%
   * - Channels of the west column: capture rows of displays 0 and 2
     - 49,027 um2
     - 57,754 um2
     - 355,789 um2
     - 16.2%
   * - Centre channel: BIST controller, core reset
     - 3,527 um2
     - 4,155 um2
     - 26,536 um2
     - 15.7%
   * - Channels of the east column: capture rows of displays 1 and 3, with the input cells of their lone banks
     - 49,011 um2
     - 57,735 um2
     - 355,789 um2
     - 16.2%
   * - East strip: packetizers
     - 112,637 um2
     - 132,686 um2
     - 805,504 um2
     - 16.5%
   * - Writers 1 and 3
     - 78,181 um2
     - 92,097 um2
     - in the east column's channels (then 42.1%) or the east strip (then 27.9%)
     -
   * - Total
     - 492,228 um2
     - 579,845 um2
     - 2,355,643 um2
     - 24.6%

Every region is sized at a density of 0.6, as in the block. The capture rows are 16 um deep at least, four cell
rows, as in the compact derivative. The estimate of 579,845 um2 lies 11,314 um2 above the bottom of the window and
33,824 um2 below its top.

Routing tracks
~~~~~~~~~~~~~~

Metal2 and Metal4 run vertically at a pitch of 0.48 um, and Metal3 and Metal5 horizontally at 0.42 um. The
routing stage keeps the block's reserve, 20% of Metal2 and Metal3 and 10% of Metal4 and Metal5. The wire counts
come from the RTL: a writer sends each bank 74 wires (64 data, 9 row and the write strobe), the parser sends each
writer about 160, of which 132 are shared by all four, a packetizer sends 12 read request wires to its banks and
receives 64 from each capture register, and a writer sends its packetizer 15. Between the halves run 88 drain,
idle and pending wires, 128 configuration wires, 36 credit wires and 16 between the register block and the BIST
controller.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Tracks
     - Wires to pass
   * - West mouth of channel 0 or 2, Metal3 and Metal5 across 168.99 um
     - 402 a layer, 683 free
     - 343: a west writer to its two banks there (148), the parser's bus east (160), a writer's status (15), BIST
       (about 20)
   * - East mouth of the east column's channel 0 or 2
     - 402 a layer, 683 free
     - About 330: the captures of the west display's two banks (128) and of the east display's two (128), an
       east writer's bus to its two banks when it stands in the east strip (148), less the parser's bus, read
       requests and status (about 50)
   * - East mouth of channel 1
     - 402 a layer, 683 free
     - About 430: the captures of the four lone banks (256), the buses of the two east lone banks from the east
       strip (148), read requests (24)
   * - Centre channel, Metal2 and Metal4 across 80 um
     - 166 a layer, 282 free
     - About 22 BIST wires each way from the controller, and the core reset tree
   * - West and east strip, Metal2 and Metal4
     - 996 and 988 a layer, about 1,690 free
     - At most about 300 on either side of a channel mouth
   * - Metal5 over a macro row
     - 455 a row, about 355 free beside the 10 straps of the macro grid
     - The 268 wires between the halves

The mouths are the narrow places, at half to two thirds of their free tracks before the wiring inside the
capture rows and the repair buffers. The counts take the shortest route of each bus and are an estimate, so the
trials' global routes judge them.

Clock
~~~~~

The clock structure is the block's, with the spine down the centre channel and ribs along the three logic
channels and the two strips. The trunk runs 875 um from the pin to the hub in channel 1. The channel ribs reach
582 um to channels 0 and 2 and 694 um along them, and the strip ribs 1,063 um from the hub to the middle of each
strip and 723 um along it. The farthest tap, at a strip's end, is 2.66 mm from the pin, about 0.36 mm farther
than in the block.

.. list-table::
   :header-rows: 1

   * - Segment, slow corner
     - Block
     - Wide derivative
   * - Pin to rib tap, buffered wire
     - 1.0 ns
     - 1.2 ns
   * - Clock gate
     - 0.4 ns
     - 0.4 ns
   * - Below the gate
     - 0.8 ns
     - 0.8 ns
   * - Balancing
     - 0.2 ns
     - 0.2 ns
   * - Insertion at any flop or macro pin
     - 2.4 ns
     - 2.6 ns, against the 3.0 ns limit
   * - Skew among the flops
     - 0.4 ns
     - 0.4 ns, against the 0.6 ns limit

The macro clock pins lead the mean flop arrival by 0.3 ns, as in the block. The two-cycle read no longer needs the
lead, but the macro's input hold times are those of the 256x64 macro (up to 1.05 ns on A_DIN and 0.85 ns on
A_ADDR at the slow corner), and the lead saves delay cells there. A larger lead would take skew from the flops.

The macro and collar gates of each display serve its two banks in one channel and its lone bank in the next. Moved
to the centre of their loads, they stood over a macro, and each lone bank's clock ran from there across a macro
row. Each of these eight gates gets a clone with the same clock, enable and test enable, which takes the lone
bank's loads and stands in the lone bank's channel. The ungated ribs then end at gates beside their loads, and no
gated net crosses a macro row. The gates of the writers, capture rows and packetizers already stand each in one
region.

Pins, grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The pins follow the rules of the block, with no north pin over a macro. Positions are measured from the die's
south-west corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - core_clk, core_rst_n
     - North
     - 1,308.96 um and 1,319.04 um, over the centre channel (1,274.08 um to 1,354.08 um)
   * - reg_* (77)
     - North
     - 25.44 um to 473.76 um, over the west strip
   * - test_mode, scan_en, scan_in, scan_out (18)
     - North
     - 2,303.52 um to 2,446.56 um at a pitch of 8.4 um, over the east strip
   * - in_* (68)
     - West
     - 734.58 um to 1,015.98 um at a pitch of 4.2 um, centred on the die
   * - outD_* (35 each)
     - East
     - 1,301.16 um to 1,443.96 um, 1,138.20 um to 1,281.00 um, 469.14 um to 611.94 um and 306.18 um to 448.98 um
       for displays 0 to 3

The grid keeps the block's layers, widths and pitches, so its strap count grows with the die. TopMetal1 straps of
2.2 um alternate between VSS and VDD every 37.8 um from 44.02 um, 32 west and 32 east of the centre channel, one
of them (459.82 um) in the parser lane. TopMetal2 carries the edge strap pairs and 44 core straps from 60.37 um to
1,685.77 um. Each rail has five taps on TopMetal2, 20 um wide, centred at 445.12, 878.72, 1,312.32, 1,745.92 and
2,179.52 um on the north and south edges, VDD three on the north and two on the south and VSS the other way
round. Metal5 straps of 2 um every 20 um cross each macro's Metal4 supply pins.

Static drop grows with the current density and with the square of the distance to the taps. The block dropped
0.53% at its 137 MHz full load (24.48 mW). The derivative's full load is about 37 mW, about 8% more per unit of
core area than the block's, and the core is 19% taller, so the drop is about 1.08 x 1.41 x 0.53% = 0.8%, and 1.0%
at 1.25 times full load, against 1.6% and 2%. A BIST run drives three macros of one display every cycle, about
27 mW of SRAM power. The three macros stand within about 800 um of the edge whose taps feed them, and the
current of the run is about three quarters of the full load's, so its drop is expected below the full load's. The
drop of the BIST run is measured on the final layout.

Floorplans tried
----------------

Each floorplan was judged with ``make trial BLOCK=mutarex_ssp_wide``: the flow through its clock tree stage, which
builds the tree with the 0.3 ns macro lead and repairs on the global routes, a global route with the routing
stage's settings (overflow count and guides), a congestion map drawn from the guides, and the path classes at
7.299 ns with propagated clocks, each gate enable timed against its own gate's clock pin (placement estimate). The
capture to output class counts only the endpoints whose worst path starts at a capture register, so the worst
path from a capture register to an output register is also given from the placement report (far read).

Attempt 1: writers 1 and 3 in the east column's channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan as first drawn, with writers 1 and 3 at the west end of the east column's channels 0 and 2. The tree
reached the flops at 1.770 to 1.994 ns and the macros at 1.455 to 1.656 ns (0.539 ns over all pins), within the
2.6 ns budget. The global route overflowed on 2 gcell edges, at x = 1,890 um in channels 0 and 2, just east of the
writer regions. The map shows both east channels hot over their whole length, where the writer regions (126,585
um2 of region cells in 213,568 um2 of boxes, 42% of the rows) meet the west column's capture buses and the lone
banks' input cells. The worst path was a drain count to the rate model's gate (-0.183 ns at the placement
estimate, +0.556 ns for the whole design on the global routes), through an inv_1 on 0.222 pF:

::

   1   -0.183  reset and other gate enables  u_packetizer_0.drain_bytes[19]$_DFF_PP0_/Q -> u_parser.u_rate_model.u_clock_gate.u_cell/GATE
   2   -0.056  register port crossing        scan_in[3] -> u_reg_port.reg_rdata[9]$_DFFE_PP0P_/SCD
   3    0.159  other                         u_parser.display_slices[0]$_DFFE_PP0P_/Q -> u_parser.u_rate_model.capacity_full$_DFF_PP0_/D

.. image:: wide_attempt_1_placed.png
   :width: 100%

.. image:: wide_attempt_1_congestion.png
   :width: 100%

Attempt 2: writers 1 and 3 in the east strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writers 1 and 3 moved to the west half of the east strip, against the packetizers of their band on the side of
their channel, and the input cells of the east lone banks went back to their own capture rows, since their buses
now arrive from the east strip at the east mouth of channel 1. All six channels then hold only capture rows
(16.2% of their rows), and the east strip 27.9%. The parser's bus to writers 1 and 3 grew from about 0.9 mm to
1.7 mm, yet the parser to writer class rose from +0.371 to +0.689 ns, and the worst drain path to +0.087 ns. The
tree reached the flops at 1.825 to 2.100 ns and the macros at 1.621 to 1.747 ns (0.479 ns). Gcells over 100% on
the map fell from 2,836 to 1,967, and the global route still overflowed on 2 edges, now at the east ends of the
east capture rows of channels 0 and 2 (x = 2,120 um), where those rows meet the east mouths.

::

   1   -0.100  register port crossing        scan_in[3] -> u_reg_port.reg_rdata[7]$_DFFE_PP0P_/SCD
   2    0.087  reset and other gate enables  u_packetizer_0.drain_bytes[19]$_DFF_PP0_/Q -> u_packetizer_0.u_clock_gate_drain.u_cell/GATE
   3    0.097  other                         u_parser.display_slices[5]$_DFFE_PP0P_/Q -> u_parser.u_rate_model.capacity_full$_DFF_PP0_/D

The first path is a scan input to the first flop of a chain in the register port, timed in the functional mode
against the register port's crossing bound of one core period. The test pins stand over the east strip and the
register port at the north end of the west strip, 2.2 mm apart. The routing stage's repair met it on the global
routes in every attempt.

.. image:: wide_attempt_2_placed.png
   :width: 100%

.. image:: wide_attempt_2_congestion.png
   :width: 100%

Attempt 3: a lane in the east strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At attempt 2 the packetizers and the east writers stood against the east column's halo, so that the capture
buses and the writers' buses turned north and south inside the regions at the mouths. The east strip got a lane of
40 um along the column, the match of the parser lane in the west strip, and the regions beside it moved east by
its width. Gcells over 100% fell to 1,382, the fewest of the attempts, the tree reached the flops at 1.860 to
2.070 ns and the macros at 1.627 to 1.714 ns (0.443 ns), and the global routes read +0.202 ns. The overflow stayed
at 2 edges at x = 2,120 um, in the gcells of a TopMetal1 strap at 2,123.02 um whose via stacks take a track in each
cell row. This floorplan was kept.

::

   1   -0.258  register port crossing        scan_in[3] -> u_reg_port.reg_rdata[10]$_DFFE_PP0P_/SCD
   2   -0.077  BIST                          u_buffer_2.u_collar_0.check_delay[3]$_DFF_PP0_/Q -> u_buffer_2.u_clock_gate_collars.u_cell_bank_0/GATE
   3   -0.001  drain through the room counters to the stall flop u_packetizer_0.drain_bytes[9]$_DFF_PP0_/Q -> u_parser.u_rate_model.capacity_full$_DFF_PP0_/D

The second path ends at the clone of display 2's collar gate for its lone bank in channel 1, whose enable comes
from the enable logic beside the gate in channel 2 through a buf_4 on 0.216 pF. It met on the global routes.

.. image:: wide_attempt_3_placed.png
   :width: 100%

.. image:: wide_attempt_3_congestion.png
   :width: 100%

Routing the third floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routing stage refused to start detailed routing from the third floorplan's global route, which left 3 edges
one track over the adjusted capacity, two at x = 2,120 um in channel 2 and one at the east end of channel 0. The
changes below were tried on the same floorplan, each against the edges that the one before left:

.. list-table:: Routing the third floorplan
   :header-rows: 1

   * - Change
     - Overflow
     - Where, and what else changed
   * - None: the block's straps and reserve (20% of Metal2 and Metal3, 10% of Metal4 and Metal5)
     - 3 edges at the routing stage
     - x = 2,120 um in channels 0 and 2, under the TopMetal1 strap at 2,123.02 um, and x = 2,135 um in channel 0
   * - TopMetal1 straps 18.5 um farther east, so that the east column's last strap stands in its halo
     - 3 edges at the trial
     - All at x = 2,135 um, one of them the vertical edge under the east corner of display 3's bank 1 (row 4),
       with a capacity of 3 tracks
   * - As above, with 10% of Metal3 kept
     - 1 edge at the routing stage
     - The corner of row 4, crossed by the nets of the macro's last two data pins, a scan enable leaf and a bank
       control net of display 3
   * - As above, with the east lane closed to all cells, which moved the scan enable buffer away
     - 3 edges at the trial
     - The same corner, now crossed by two repair nets of packetizer 2, and two more edges. Setup at the tree
       stage fell to -0.462 ns, so the lane stayed open
   * - The block's straps, with 10% of Metal3 kept
     - 1 edge at the routing stage
     - The same corner, crossed by the same scan enable leaf
   * - The packetizers of each band centred on the east mouth of the channel that faces two banks of each of its
       displays, so that those capture buses enter straight
     - 24 edges at the trial
     - Channel 1's east end, where the lone banks' buses then turned north and south. Setup -0.333 ns
   * - The block's straps, with the compact derivative's reserve (10% of Metal2 and Metal3, 5% of Metal4)
     - 2 edges at the trial, 0 at the routing stage
     - Detailed routing then finished with no violation

The last row is the derivative's routing stage. The corner under display 3's bank 1 is the tightest place of the
layout. Its pin edge lies 3.5 um inside a gcell, the most of the six macro rows, and global routing gives the
vertical edge into that gcell 3 tracks, two of which the macro's last data pins take.

.. image:: wide_final_congestion.png
   :width: 100%

The map above is the trial of the final database: 2 edges at the trial, 1,980 gcells over 100% on the map, none
at the routing stage.

Final layout
------------

The layout was built from the floorplan of attempt 3 with the block's straps and the compact derivative's routing
reserve. Three more settings of the derivative came from the routed layout:

- The routing stage repairs on the global routes, which read the drain wires 0.37 ns better than their
  extraction, and left three drain paths to the rate model at -0.248 ns. The ECO stage repairs on the extracted
  wires with a setup margin of 0.15 ns, as in the compact derivative, and they then met with +0.284 ns.
- A scan enable leaf whose loads lie in two channels runs round a macro row. Two such buf_1 leaves drove 0.37 and
  0.38 pF against their 0.30 pF, so after the scan enable tree is built again at the clock tree stage, the 12
  leaves whose loads lie more than 200 um apart in height are buf_2.
- Sign-off read writer 3's write register u_buffer_3.u_writer.macro_data_0[37] at 300.4 fF against its 300 fF,
  where the flow's extraction read 292 fF. Its net runs from the east strip to the input cells of all three
  banks. The ECO stage's design repair keeps 5% below each capacitance limit for the derivative, and the
  electrical check then passed.

.. image:: wide_routed.png
   :width: 100%

.. list-table:: Final layout of the derivative beside the block's release 1.3 layout
   :header-rows: 1

   * - Figure
     - Block
     - Wide derivative
   * - Die and core
     - 2,211.84 x 1,474.20 um, 2,188.80 x 1,459.08 um
     - 2,624.64 x 1,750.14 um (4,593,487 um2), 2,601.60 x 1,735.02 um
   * - Utilization with the spares, standard-cell area
     - 53.22%, 581,428 um2
     - 52.77%, 580,849 um2 (35,620 cells)
   * - Global route overflow before detailed routing, router violations, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - Setup and hold slack at 7.299 ns, sign-off
     - +0.931 ns, +0.132 ns
     - +0.300 ns, +0.125 ns
   * - Setup and hold slack, flow's extraction
     -
     - +0.262 ns, +0.127 ns
   * - core_clk insertion, slow corner, flow's extraction
     - 1.554 to 2.098 ns, 0.544 ns
     - 1.584 to 2.089 ns (macros 1.584 to 1.668 ns, flops 1.917 to 2.089 ns), 0.505 ns
   * - Capture register to output register, flow's extraction
     - +1.41 ns at 6.667 ns to the transfer register
     - +1.211 ns (u_buffer_0.capture_2[4] to u_packetizer_0.out_data[4])
   * - Within a packetizer, to the CRC remainder
     -
     - +0.56 ns
   * - Drain to the rate model, worst path class
     -
     - +0.284 ns
   * - Spare clusters, farthest flop
     - 24 (1.11%), 193.4 um
     - 29 (7,787 um2, 1.34%), 192.6 um
   * - Scan chains
     - 579 to 580 flops
     - 563 to 564 flops
   * - Power at full load, sign-off, and IR drop VDD and VSS
     - 24.49 mW, 0.53% and 0.53%
     - 27.00 mW (macros 3.24 mW), 0.59% and 0.53%

The floorplan check passed on the final DEF (5,319 checks). ``signoff run signoff/mutarex_ssp_wide.toml -j 5``
on this build passed every check but one in 54 minutes:

::

   PASS  slack        60 of 60 items passed, 1023 s
   PASS  drc          3 of 3 items passed, 3213 s
   PASS  lvs          10 of 10 items passed, 1776 s
   PASS  ir           2 of 2 items passed
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mutarex_ssp_wide: run once with --record, and commit it
   SIGNOFF FAIL mutarex_ssp_wide (not signed off): 29 passed; failed: record

The record check fails only because the derivative has no row in runs/signoff.csv yet. The drop was read at
the full-load workload, 0.59% on VDD (0.74% at 1.25 times), near the 0.8% of the plan's estimate.

Not run or open:

- The drop of a BIST run was not measured on this build. It was measured on the build of commit b87708f (section
  Power and drop of a memory BIST run below).
- The spares take 1.34% of the standard-cell area, against the aim of about 1.1%. The cover needs 29 clusters to
  keep every flop within 200 um in the larger die. No layout with fewer clusters was tried.
- The path classes place a capture register's path in the capture to output class only where it is the
  endpoint's worst path, so the class shows 3 endpoints. The capture to output figure above comes from a query
  of those paths alone.
- The corner of display 3's bank 1 at the east mouth of channel 2 overflows at the trial, and its routing stage
  clears it only with the compact derivative's reserve. A change that moves cells there can bring it back.

The view check: a chain that began in reg_clk
---------------------------------------------

The release 1.5 build (commit 1507856) failed the view check on one group: its Liberty views read scan_in setup
405 ps (slow), 203 ps (typical) and 52 ps (fast) later than the derivative's own timing.

The cause. The chains are cut from a Hilbert curve over the flop places, and chain 3 of that build began on the
register port's u_reg_port.reg_rdata[7], a reg_clk flop. scan_in is timed against core_clk, so the path from
scan_in[3] to that flop's SCD pin was a crossing, bounded by the functional constraints'
``set_max_delay -ignore_clock_latency`` from core_clk to reg_clk. The block's own timing gave it 0.838 ns at the
slow corner, the group's worst. A Liberty view writes the path as a setup arc to its reg_clk pin, and the arc
holds the block's reg_clk insertion to that flop (about 0.5 ns at the slow corner) as a credit, which the bound's
-ignore_clock_latency cannot take back at the chip. The view read the path at 1.307 ns, and the group's worst
there became a core_clk path of scan_in[1] at 1.243 ns, equal to the block's own 1.240 ns. In functional mode the
path carries no data, since scan_en holds the scan multiplexers off, but its figure was wrong. The block's and the
compact derivative's chains all begin and end on core_clk flops, so their views never met such a path.

The fix (commit b87708f). Each chain begins and ends on a core_clk flop, traced from its clock pin through
buffers, clock gates and the register port's clock multiplexer at test_mode 0; a reg_clk unit that would come
first or last waits for a later place on the curve. Chain 3 now begins on u_regs.access_rdata[6], and the other
seven chains have the same ends as before. The block's and compact derivative's placed databases are unchanged,
and so are their final DEFs (e44737b11b3160269e1fcb620ba13df9, cce1bf14a0bd26928e5e7a39ab46030d). The
derivative's layout moved with the new chain order. The view check on the new build:

::

   slow     scan_in      setup      1.190     1.190     1.192     +2     +2
   typical  scan_in      setup      2.367     2.367     2.369     +2     +2
   fast     scan_in      setup      2.996     2.996     2.997     +1     +1
   check_views: PASS, abstract and 3 timing views agree with the layout and the block's own timing, and the
     constraints of 3 modes give core_clk the period of each grade and hold the two-cycle read at 768 capture
     registers

The check compares each group's worst path only, so a crossing from a port behind a worse path of the same group
would still go unseen (Mutarex-SSP checks, section Hand-off views).

Layout of commit b87708f
^^^^^^^^^^^^^^^^^^^^^^^^

The stages from the first global placement on ran again with the same settings. At the flow's extraction the
routing stage ended at +0.063 ns and the ECO stage at +0.140 ns setup (slow) and +0.129 ns hold (fast); flops
1.923 to 2.080 ns and macros 1.594 to 1.696 ns at the slow corner; 35,500 cells, 583,355 um2, 52.8%; no global
route overflow. ``signoff run signoff/mutarex_ssp_wide.toml -j 6 --record`` on the main checkout's build:

::

   slack setup/func/slow_1p08V_125C 0.13103 ns (at least 0), u_packetizer_2.drain_bytes[19]$_DFF_PP0_/Q to
     u_parser.u_rate_model.u_clock_gate.u_cell/GATE
   slack hold/func/fast_1p32V_m40C 0.13099 ns (at least 0), reg_addr[0] to u_reg_port.capture_addr[0]$_DFFE_PP_/D
   ir drop/VDD 0.59742 % (at most 1.6), 7.17 mV
   ir drop/VSS 0.49142 % (at most 1.6), 5.9 mV
   figures: ... cell_area_um2=5.8336e+05 power_mw=27.292 setup_slack_ns=0.13103 hold_slack_ns=0.13024 ...
   SIGNOFF PASS mutarex_ssp_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is now in the drain class (packetizer 2's drain count to the rate model's clock gate
enable), +0.131 ns against +0.300 ns on the release 1.5 build, where the drain class had +0.284 ns at the flow's
extraction. The picture in section Final layout was this layout's until commit 8b217c7, whose layout it now
shows (section Spares at about 1.1%).

Power and drop of a memory BIST run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

signoff/mutarex_ssp_wide_bist_power.toml takes the derivative's configuration with the bench's mbist run as the
power workload, in the memory test mode. ``signoff run signoff/mutarex_ssp_wide_bist_power.toml --only power,ir``
on the build of commit b87708f:

::

   PASS  power        4 of 4 items passed
         total: 7.899 mW on the run +test=mbist, mode mbist, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed
         drop/VDD: 0.49592 % (at most 1.6), 5.95 mV at clock_trunk_112139 (1312.28, 1530.45)
         drop/VSS: 0.39367 % (at most 1.6), 4.72 mV at clock_delay12286 (1326.68, 877.172)
   SIGNOFF PARTIAL mutarex_ssp_wide (not signed off): 2 passed

A BIST run takes 7.90 mW over the whole run (macros 1.46 mW, clock 2.64 mW), 29% of the full load's 27.29 mW,
and drops 0.50% on VDD, 0.62% at 1.25 times, below the full load's 0.60% (0.75% at 1.25 times). The larger of
the two loads is the full load, so the own limit of 2% at 1.25 times is judged on it. The drop of the BIST run
peaks at the clock trunk in the middle of the die rather than at the macros, whose current is small beside the
clock's.

Spares at about 1.1%
--------------------

The layout of commit b87708f carried 29 clusters of the block's set (268.53 um2 each), 7,787 um2 or 1.33% of the
standard-cell area, against the aim of about 1.1%. The number of clusters is the least that the exact set cover
finds at the planned reach of 187 um (section Spare insertion of the run record Spare cells and area recovery),
and the reach of 200 um is a target, so the number cannot fall. The first attempt makes each cluster lighter
(commit 8b217c7, flow/mutarex_ssp_wide/setup.tcl): every gate kind of the block's set stays, so that a patch maps
onto the same cells in all three layouts, with one flop in place of two and a second nand2 and nor2, 219.55 um2
and 18 cells a cluster (Mutarex-SSP specification, section Spares of the derivative). The block's and the compact
derivative's set is unchanged, and so are their layouts.

The stages from the floorplan on ran again with the same settings (``make finish BLOCK=mutarex_ssp_wide
THREADS=8``, 38 minutes):

::

   spares: 29 clusters cover 4508 flops within 186.8 um, from 4627 candidate sites
   spares: 29 clusters of 18 cells, 6367 um2
   finish: 35538 cells, 581316 um2 of cells, utilization 52.8%
   finish: clock arrivals, late at the slow corner: flops 1.877 to 2.078 ns, mean 1.962 ns; macros 1.576 to 1.685 ns, mean 1.619 ns
   finish: slow setup 0.219 ns, tns 0.000 ns, hold 0.333 ns
   finish: fast setup 2.637 ns, tns 0.000 ns, hold 0.091 ns

   utilization 52.78% at final (cells 581316 um2, macros 1801229 um2)
   scan chains: 8, lengths 564 564 564 564 563 563 563 563
   spares: 29 complete clusters, 6367 um2, 1.10% of the standard-cell area; farthest flop 191.5 um (u_buffer_0.capture_1\[7\]$_DFF_PP0_)
   check_floorplan: 5319 passed, 0 failed

The flow's fast hold of 0.091 ns is the output reg_ack against its port budget on the flow's extraction; the ECO
stage read 0.130 ns before the fill, and the sign-off reads 0.129 ns at its worst endpoint. ``signoff run
signoff/mutarex_ssp_wide.toml -j 6 --record`` on the main checkout's build:

::

   slack setup/func/slow_1p08V_125C 0.24706 ns (at least 0), u_buffer_1.u_collar_1.expect_delay[3]$_DFF_PP0_/Q to
     u_buffer_1.u_collar_1.fail$_DFF_PP0_/D
   slack hold/func/fast_1p32V_m40C 0.12887 ns (at least 0), u_buffer_0.u_collar_2.sram_bist_read$_DFF_PP0_/Q to
     u_buffer_0.u_bank_2.u_macro/A_BIST_REN
   ir drop/VDD 0.58683 % (at most 1.6), 7.04 mV
   ir drop/VSS 0.53942 % (at most 1.6), 6.47 mV
   figures: ... cell_area_um2=5.8132e+05 power_mw=27.22 setup_slack_ns=0.24706 hold_slack_ns=0.12887 ...
   SIGNOFF PASS mutarex_ssp_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant draw left survivors 24 and 99 as before (run record Surviving mutants and words after the last line, section Wide-ring derivative).
``signoff run signoff/mutarex_ssp_wide_bist_power.toml --only power,ir -j 4`` on the same build:

::

   total: 7.869 mW on the run +test=mbist, mode mbist, corner typ_1p20V_25C
   drop/VDD: 0.49283 % (at most 1.6), 5.91 mV at clock_trunk_112004 (1312.28, 1530.45)
   drop/VSS: 0.36675 % (at most 1.6), 4.4 mV at u_buffer_2.capture_2[62]$_DFF_PP0_ (1248.42, 219.542)

.. list-table:: The derivative's layouts before and after the lighter clusters
   :header-rows: 1

   * - Figure
     - Commit b87708f
     - Commit 8b217c7
   * - Spare clusters, area, share of the standard-cell area
     - 29 x 268.53 um2, 7,787 um2, 1.33%
     - 29 x 219.55 um2, 6,367 um2, 1.10%
   * - Farthest flop from a cluster centre
     - 192.6 um
     - 191.5 um
   * - Spare flops; spare gates, the diode and tie cells aside
     - 58; 319
     - 29; 377
   * - Standard-cell area, cells, utilization
     - 583,355 um2, 35,500, 52.83%
     - 581,316 um2, 35,538, 52.78%
   * - Setup and hold slack, sign-off
     - +0.131 ns (drain class), +0.130 ns
     - +0.247 ns (BIST collar), +0.129 ns
   * - core_clk late arrival at the flops and macros, slow corner, flow's extraction
     - 1.923 to 2.080 ns, 1.594 to 1.696 ns
     - 1.877 to 2.078 ns, 1.576 to 1.685 ns
   * - Full load power, sign-off; drop VDD, VSS
     - 27.29 mW; 0.60%, 0.49%
     - 27.22 mW; 0.59%, 0.54%
   * - Memory BIST run, sign-off power; drop VDD, VSS
     - 7.90 mW; 0.50%, 0.39%
     - 7.87 mW; 0.49%, 0.37%

The standard-cell area fell by 2,039 um2, 1,420 um2 of it in the spares. The drain class that bound setup on
commit b87708f is no longer the worst; the layout moved with the new cluster contents, as each change of the
derivative's placement has moved it (section Layout of commit b87708f).

The ECO drill on this layout (``make metal-eco-signoff BLOCK=mutarex_ssp_wide CHANGE=tests/cases/eco_drill.patch``)
took spare_1_flop_0 for the new register, which the drill's configuration now excepts from the frozen clock tree:

::

   metal_eco: u_regs.frame_rejected_seen$_DFFE_PP0P_ as spare_1_flop_0: clock clknet_leaf_11_u_regs__390069063450_, insertion 2.007 ns, skew 0.502 ns, fanout 8
   metal_eco: 6 spares used, 15 nets rerouted, 0 diodes, 0 delay cells

