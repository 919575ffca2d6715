Compact derivative
==================

mutarex_ssp_compact is the release 1.3 block, with the same RTL, macros, ports and pin edges, laid out in a
1,981.44 x 1,319.22 um core (die 2,004.48 x 1,334.34 um, 2,674,658 um2) at 65% utilization. The block's own
layout, 2,211.84 x 1,474.20 um at 53%, is built from the same commit and is unchanged. This record gives each
floorplan tried, as judged at its trial clock tree, and the final figures of the derivative beside the block's.
The sizes and the decisions are derived in the Mutarex-SSP specification, section Compact derivative.

Each floorplan was judged with ``make trial BLOCK=mutarex_ssp_compact``: the flow through its clock tree stage,
which builds the tree with the planned macro lead and repairs setup and hold on the global routes, then a global
route of that database with the routing stage's settings (overflow count and guides), a congestion map drawn from
the guides (scripts/congestion_map, usage over an estimate of each gcell's capacity, so it reads higher than the
router's own count), and the path classes at 6.667 ns with each gate enable timed against its own gate's clock pin
(``make path-classes CLASS_STAGE=cts``, placement estimate). The routing stage then refuses to start detailed
routing from a global route with overflow.

Attempt 1: the block's macro order, writers 1 and 3 in the east column
------------------------------------------------------------------------

The block's macro order (west column displays 0 0 1 2 2 3, east column 0 1 1 2 3 3), with the region density
raised from 0.6 to 0.65 and the parser's lane cut from 40 to 20 um so that the parser and the register block fit
the 166 um west strip. West of the centre channel the block's arrangement put 315,000 um2 of cells before growth,
so writers 1 and 3, whose displays have two banks in the east column, stood at the west end of the east column's
channels 1 and 2.

At the first trial the core reset synchronizer and its test-mode bypass were left to the placer, which put the
bypass at the north end of the west strip. The reset to display 1's macro gate then ran through 14 buffers for
2.2 mm (the gate 1.25 mm away) and a nand3_1 on 0.134 pF:

::

   1   -1.548  reset and other gate enables  u_core_reset_sync.u_sync.u_stage_2/Q -> u_buffer_1.u_clock_gate_macros.u_cell/GATE
   2   -0.799  reset and other gate enables  u_core_reset_sync.u_sync.u_stage_2/Q -> u_buffer_1.u_clock_gate_collars.u_cell/GATE
   8   -0.364  reset and other gate enables  u_packetizer_2.drain_bytes[18]$_DFF_PP0_/Q -> u_packetizer_2.u_clock_gate_drain.u_cell/GATE
   9   -0.343  within a packetizer           u_packetizer_2.high_pending$_DFF_PP0_/Q -> u_packetizer_2.remainder[20]$_DFFE_PP1P_/D

With the synchronizer and the bypass in a region at the hub, in the middle of the centre channel below the BIST
controller, the same floorplan read -0.137 ns with two failing endpoints, both from a packetizer's drain count to
the stall flop. Its global route overflowed on 985 gcell edges, almost all in channel 1 and where channel 1 meets
the centre channel (picture below). Every display's write bus crossed the centre channel there, and writers 1
and 2 both stood in channel 1.

.. image:: compact_attempt_1_congestion.png
   :width: 100%

Attempt 2: writer 3 back in the west column
-------------------------------------------

Display 3's three banks all face channel 2, and the west half of channel 2 was empty at attempt 1, so writer 3
went back to the west end of the west column's channel 2, as in the block. That took its bus from the parser off
the centre channel between channels 1 and 2. The overflow fell to 730 edges, still in channel 1 and at its mouth,
and the trial read -0.619 ns with 36 failing endpoints: a drain count to its packetizer's gate, and writer 3's
ring count driving 0.235 pF across the die to packetizer 3 (-0.485 ns).

.. image:: compact_attempt_2_congestion.png
   :width: 100%

Attempt 3: each display's banks in one column
---------------------------------------------

The cause of both overflows was the write buses crossing the centre channel. A channel faces four macros, so at
most three displays can keep their banks in one channel, and each of them still spans both columns. With each
display's three banks in one column instead (west column 0 0 0 2 2 2, east column 1 1 1 3 3 3) no writer's bus
crosses the centre channel. Only the parser's broadcast bus to the two east writers and the read buses of the west
column cross it. Writers 0 and 2 stand at the west end of the west column's channels 0 and 2, writers 1 and 3 at
the west end of the east column's channels 0 and 2. Displays 0 and 1, and 2 and 3, then share a band, so their
output groups are stacked on the east edge in display order and their packetizer regions meet.

The trial overflowed on 5 edges, two at the west end of channel 0 in the west strip, and read -0.293 ns at one
endpoint (a BIST enable to display 1's macro gate), +0.176 ns in the clock tree stage's own report. Channel 1 was
nearly empty (picture of the final trial below).

Two variants were tried and dropped. Writers 0 and 2 at the east end of their channels, writing their lone banks
in channel 1 through the centre channel, overflowed on 617 edges, all in the centre channel. A parser lane 20 um
wider beside rows 1 and 2 of the west column packed the parser at 0.69 and overflowed on 17 edges in the west
strip, with -0.434 ns on the global routes.

At the routing stage the global route left one to three edges a track or two over the reserved capacity, with
free tracks beside them (GRT-9010), most in the west strip beside the west column where display 0's bus turns
south to its lone bank. Each smaller reserve moved the edge: 3 edges at the block's reserve, 2 with 15% kept on
Metal2 and Metal3, 1 with 5% on Metal4, 2 with 10% on Metal3, and none with 10% on Metal2 and Metal3 and 5% on
Metal4, which the derivative keeps. Detailed routing then finished with no violation.

The first routed layout missed sign-off at 6.667 ns by 1 ps and failed the slew and capacitance limits. A gate
moved to the centre of loads in two channels stood 320 um from its enable logic (a nand3b_1 on 0.24 pF, 3.17 ns
slew, at display 2's collar gate) and 300 um from the scan enable leaf that placement gave it (a buf_1 on
0.51 pF). The derivative's clock tree stage now builds the scan enable tree again after the move and buffers 44
gate enables more than 100 um from their drivers. The layout then passed the slack and electrical checks at
6.667 ns with +0.052 ns of setup and +0.116 ns of hold.

.. image:: compact_attempt_3_congestion.png
   :width: 100%

Trials side by side
-------------------

.. list-table:: Trial clock tree of each attempt, func, slow corner, 6.667 ns
   :header-rows: 1

   * - Figure
     - Attempt 1 (reset at the hub)
     - Attempt 2
     - Attempt 3 (final)
   * - Global route overflow, gcell edges, trial
     - 985
     - 730
     - 5 at the block's routing reserve, 16 on the final database; 0 at the routing stage after repair
   * - Worst setup slack, path classes
     - -0.137 ns, 2 failing
     - -0.619 ns, 36 failing
     - -0.013 ns, 1 failing (drain count to the stall flop)
   * - Setup on the global routes, clock tree stage
     - -0.461 ns
     - -0.296 ns
     - +0.324 ns
   * - Cells in the west half's regions, in their boxes
     - 240,551 in 372,894 um2
     - 278,601 in 433,262 um2
     - 240,554 in 372,894 um2
   * - Cells in the east half's regions, in their boxes
     - 249,780 in 390,414 um2
     - 211,730 in 330,046 um2
     - 249,777 in 393,379 um2

.. list-table:: Path classes of attempt 3, worst slack (ns) and failing endpoints, 6.667 ns
   :header-rows: 1

   * - Path class
     - Trial clock tree
     - Final layout, flow's extraction
   * - SRAM A_DOUT to capture register
     - +0.420, 0
     - +0.622, 0
   * - BIST
     - +1.019, 0
     - +0.295, 0
   * - in_valid to gate enables
     - +0.616, 0
     - +0.394, 0
   * - in_valid to flops
     - +0.359, 0
     - +0.388, 0
   * - Reset and other gate enables
     - +0.434, 0
     - +0.062, 0
   * - Drain through the room counters to the stall flop
     - -0.013, 1
     - -0.019, 1
   * - Parser to writer and the write bus to the macros
     - +0.206, 0
     - +0.067, 0
   * - Parser to packetizers
     - +0.247, 0
     - +0.211, 0
   * - Writer to packetizer
     - +0.471, 0
     - +0.099, 0
   * - Within a packetizer
     - +0.331, 0
     - +0.065, 0
   * - Capture to transfer
     - +2.302, 0
     - +1.612, 0
   * - Other
     - +0.540, 0
     - +0.340, 0

The flow's extraction reads the worst endpoint (u_packetizer_1.drain_bytes[1] to the rate model's in_ready) at
-0.019 ns, and sign-off's at +0.052 ns. The worst ten at the final trial were all drain paths but one:

::

   1   -0.013  drain through the room counters to the stall flop u_packetizer_1.drain_bytes[1]$_DFF_PP0_/Q -> u_parser.u_rate_model.in_ready$_DFF_PP0_/D
   2    0.042  drain through the room counters to the stall flop u_packetizer_1.drain_bytes[1]$_DFF_PP0_/Q -> u_parser.u_rate_model.capacity_full$_DFF_PP0_/D
   3    0.159  drain through the room counters to the stall flop u_packetizer_1.drain_bytes[1]$_DFF_PP0_/Q -> u_parser.u_rate_model.room[75]$_DFFE_PP0P_/D
   7    0.206  parser to writer and the write bus to the macros u_parser.frame_slice_width[2]$_DFFE_PP0P_/Q -> u_buffer_1.u_writer.announce_data_0[7]$_DFFE_PP0P_/D

.. image:: mutarex_ssp_compact_routed.png
   :width: 100%

Final figures beside the block
------------------------------

.. list-table:: Final figures, sign-off and own checks on the layouts built from fresh clones of commits 109f71e and 39e7bfe, which gave the same sign-off figures
   :header-rows: 1

   * - Figure
     - Block (release 1.3 layout)
     - Compact derivative
   * - Die and core
     - 2,211.84 x 1,474.20 um, 2,188.80 x 1,459.08 um
     - 2,004.48 x 1,334.34 um, 1,981.44 x 1,319.22 um
   * - Utilization with the spares
     - 53.22%
     - 65.36%
   * - Standard-cell area, synthesized cells
     - 581,428 um2, 26,911
     - 590,270 um2, 26,911
   * - Repair buffers (rebuffer), hold cells
     - 31,302 um2, 16,270 um2 (1,803 cells)
     - 34,234 um2, 21,334 um2 (2,332 cells)
   * - Spare clusters, farthest flop
     - 24 (1.11%), 193.4 um
     - 22 (1.00%), 190.9 um
   * - Global route overflow before detailed routing
     - 0
     - 0
   * - Setup at 7.299 ns and 6.667 ns, sign-off
     - +0.931 ns, +0.299 ns
     - +0.817 ns, +0.185 ns
   * - Hold, fast corner, sign-off
     - +0.132 ns
     - +0.117 ns
   * - core_clk insertion and skew, slow corner
     - 1.554 to 2.098 ns, 0.544 ns
     - 1.695 to 2.226 ns, 0.531 ns
   * - Standard-cell power at full load, 137 and 150 MHz
     - 16.533 mW, 18.090 mW
     - 17.761 mW, 19.435 mW
   * - Idle and worst display alone, 137 MHz
     - 11.3%, 38.1% (display 1)
     - 10.7%, 37.3% (display 2)
   * - Idle and worst display alone, 150 MHz
     - 11.2%, 38.0% (display 1)
     - 10.6%, 37.2% (display 2)
   * - IR drop at the 150 MHz full load, VDD and VSS
     - 0.58%, 0.58%
     - 0.77%, 0.69% (0.97% and 0.87% at 1.25 times)
   * - Scan chains
     - 579 to 580 flops
     - 579 to 580 flops
   * - Memory BIST on the final netlist at 6.667 ns
     - pass, 10,378 cycles, stuck bits fail their macro alone
     - pass, 10,378 cycles, stuck bits fail their macro alone
   * - Equivalence, reset check, display runs, macro access
     - pass
     - pass
   * - ECO drill, both grades
     - SIGNOFF PASS, spare_0_flop_1 and five spare gates, 15 nets routed again, setup and hold as on the base
     - SIGNOFF PASS, spare_0_flop_1 and five spare gates, 15 nets routed again, setup and hold as on the base

The derivative's standard-cell power at full load is 7.4% above the block's, and it has 29% more hold delay
cells. The power reports below are those of the release run (commit 39e7bfe, run record Release 1.4).
``make hold-cells`` ran on the main checkout's build, whose final DEFs have the release run's
MD5 sums.

Power. The power reports of the full load at 150 MHz put the difference in the combinational logic (7.483 mW
against 6.236 mW) and nearly all of it in the parser's, which doubles (2.403 mW against 1.211 mW). The
registers take 0.187 mW more and the clock tree 0.090 mW less. The parser's output words go to all four
writers. In the block all four writers stand in the west column, near the parser. In the derivative writers 1
and 3 stand in the east column next to the centre channel, so that the parser's bus to them is about 0.86 mm
longer (Mutarex-SSP specification, section Writer places), and the parser drives the longer wires. The writers'
own combinational power falls by 0.31 mW in total.

.. list-table:: Standard-cell power at full load, 150 MHz, by group (power reports of the release run)
   :header-rows: 1

   * - Group
     - Block
     - Derivative
   * - Clock network
     - 4.983 mW
     - 4.893 mW
   * - Registers
     - 6.837 mW
     - 7.024 mW
   * - Combinational logic
     - 6.236 mW
     - 7.483 mW
   * - of which the parser
     - 1.211 mW
     - 2.403 mW
   * - Macros
     - 2.750 mW
     - 2.750 mW

Hold cells. ``make hold-cells`` counts the hold delay cells of the final layout by the endpoints at which each
chain of them ends. Of the 529 more cells, 185 end at the macros' data inputs (631 against 446), where the
derivative's chains spread over 11 of the 12 macros and the block's over 8, most of them on seven: with each
writer beside its banks, more write-data paths are short. 283 more end in logic ahead of a register (522
against 239), 51 more at flop data inputs and 37 more at macro address inputs; the scan inputs take about as
many as in the block (445 against 424), and the BIST inputs fewer (172 against 214 at A_BIST_ADDR).

.. list-table:: Hold delay cells by the endpoints of their chains (make hold-cells, layouts of commit 39e7bfe)
   :header-rows: 1

   * - Endpoints
     - Block
     - Derivative
   * - Macro data inputs (A_DIN)
     - 446
     - 631
   * - Logic ahead of a register
     - 239
     - 522
   * - Flop data inputs (D)
     - 255
     - 306
   * - Flop scan inputs (SCD)
     - 424
     - 445
   * - Macro address inputs (A_ADDR)
     - 30
     - 67
   * - Macro BIST inputs
     - 282
     - 239
   * - Macro enables (A_MEN, A_WEN)
     - 1
     - 2
   * - Chains with endpoints of several kinds
     - 126
     - 120
   * - Total
     - 1,803
     - 2,332

What was not run or stays open
------------------------------

- The release run on commit 39e7bfe shows all four configurations at SIGNOFF PASS in one ``make signoff`` (run
  record Release 1.4). The first release run, on commit 109f71e, had not, because the derivative's record rows
  were written after it.
- The trial of the final database overflows on 16 edges, against 5 before the scan enable and gate enable
  steps, and the routing stage's repair and rerouting bring it to 0. The map reads higher than the router.
- The derivative has 22 spare clusters, 1.00% of the standard-cell area, against the aim of about 1.1%. The
  count is the smallest that keeps every flop within 200 um of a cluster; a layout with more clusters was not
  tried.
