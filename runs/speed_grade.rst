150 MHz grade: path classes
===========================

The release 1.2 layout was closed at 7.299 ns and, timed at 6.667 ns, misses by 0.370 ns on the flow's
extraction (0.42 ns on sign-off's), with 253 failing endpoints in ten of the sixteen path classes. This record
gives those classes at the trial at 6.667 ns, the cause of each class that failed there, and the same classes on
the release 1.3 layout. Every table comes from ``make path-classes``, which times the functional mode at the
slow corner with 5% OCV and 0.22 ns of setup uncertainty and puts each setup endpoint in the first class whose
start and end match (scripts/path_classes.tcl). Data paths are read at the placement with ideal clocks, and gate
enables and macro pins at the clock tree, where each enable is timed against its own gate's clock pin.

Trial
-----

The trial is the release 1.2 RTL, synthesized, given scan flops, placed and given its clock tree by the flow at
6.667 ns (commit c39a24f, whose RTL is that of release 1.2). The tree has the planned macro lead: flops at 1.631
to 1.883 ns, mean 1.785 ns, and macros at 1.366 to 1.541 ns, mean 1.418 ns, so the macros lead by 0.367 ns.

.. list-table:: Worst setup slack (ns) and failing endpoints, func, slow corner, 6.667 ns
   :header-rows: 1

   * - Path class
     - Release 1.2 layout, routed
     - Trial placement
     - Trial clock tree
     - Release 1.3 layout, routed
   * - SRAM A_DOUT to capture register
     - +0.724, 0
     - +0.681, 0
     - +0.714, 0
     - +0.792, 0
   * - Parser to writer and the write bus to the macros
     - -0.370, 32
     - +0.534, 0
     - +0.467, 0
     - +0.349, 0
   * - in_valid to flops
     - -0.234, 103
     - +0.587, 0
     - +0.817, 0
     - +0.237, 0
   * - in_valid to gate enables
     - +0.134, 0
     - +1.301, 0
     - +0.567, 0
     - +0.305, 0
   * - Drain through the room counters to the stall flop
     - -0.115, 2
     - +0.854, 0
     - -0.105, 1
     - +0.350, 0
   * - Reset and other gate enables
     - -0.298, 29
     - +1.178, 0
     - -0.163, 3
     - +0.297, 0
   * - Capture to transfer
     - +2.394, 0
     - +2.617, 0
     - +2.681, 0
     - +1.410, 0
   * - Request to macro pins
     - +0.837, 0
     - +1.291, 0
     - +0.977, 0
     - +1.593, 0
   * - Register port crossing
     - +0.655, 0
     - +1.835, 0
     - +1.673, 0
     - +1.670, 0
   * - BIST
     - -0.104, 2
     - +1.492, 0
     - +0.970, 0
     - +0.302, 0
   * - Parser to packetizers
     - -0.236, 10
     - +0.642, 0
     - +0.516, 0
     - +0.299, 0
   * - Writer to packetizer
     - -0.202, 1
     - +0.707, 0
     - +0.451, 0
     - +0.391, 0
   * - Within a packetizer
     - -0.334, 52
     - +0.431, 0
     - +0.183, 0
     - +0.334, 0
   * - Other inputs
     - -0.046, 3
     - +1.265, 0
     - +0.859, 0
     - +2.205, 0
   * - Outputs
     - +1.721, 0
     - +2.040, 0
     - +1.613, 0
     - +2.066, 0
   * - Other
     - -0.285, 19
     - +0.616, 0
     - +0.377, 0
     - +0.373, 0
   * - Whole block
     - -0.370, 253
     - +0.431, 0
     - -0.163, 4
     - +0.237, 0

The release 1.2 layout's column is its final database with its own extracted slow parasitics, timed at 6.667 ns.
The release 1.3 column is the flow's extraction of the final layout, which sign-off reads 62 ps better at 6.667
ns (+0.299 ns). At the trial placement every class meets with 0.43 ns or more. Only the clock tree shows the
three failing classes, all of them paths into clock gates or into the stall flop, which is what the plan
expected of the gate enables.

The worst ten paths at the trial clock tree::

   1   -0.163  reset and other gate enables   u_core_reset_sync.u_sync.u_stage_2/Q -> u_buffer_0.u_clock_gate_collars.u_cell/GATE
   2   -0.155  reset and other gate enables   u_packetizer_3.drain_bytes[15]$_DFF_PP0_/Q -> u_packetizer_3.u_clock_gate_drain.u_cell/GATE
   3   -0.105  drain to the stall flop        u_packetizer_3.drain_bytes[15]$_DFF_PP0_/Q -> u_parser.u_rate_model.in_ready$_DFF_PP0_/D
   4   -0.073  reset and other gate enables   u_core_reset_sync.u_sync.u_stage_2/Q -> u_buffer_2.u_clock_gate_collars.u_cell/GATE
   5    0.118  drain to the stall flop        u_packetizer_3.drain_bytes[15]$_DFF_PP0_/Q -> u_parser.u_rate_model.capacity_full$_DFF_PP0_/D
   6    0.183  within a packetizer            u_packetizer_0.high_pending$_DFF_PP0_/Q -> u_packetizer_0.remainder[18]$_DFFE_PP1P_/D
   7    0.191  within a packetizer            u_packetizer_0.high_pending$_DFF_PP0_/Q -> u_packetizer_0.remainder[28]$_DFFE_PP1P_/D
   8    0.196  within a packetizer            u_packetizer_0.high_pending$_DFF_PP0_/Q -> u_packetizer_0.remainder[17]$_DFFE_PP1P_/D
   9    0.199  within a packetizer            u_packetizer_0.high_pending$_DFF_PP0_/Q -> u_packetizer_0.remainder[8]$_DFFE_PP1P_/D
  10    0.218  within a packetizer            u_packetizer_0.high_pending$_DFF_PP0_/Q -> u_packetizer_0.remainder[25]$_DFFE_PP1P_/D

At the trial placement the worst ten were all within the packetizers (high_pending to remainder, +0.431 to
+0.580 ns) but one, frame_slice_width[3] to display 3's announce_data_0[7] (+0.534 ns).

.. image:: speed_grade_trial_placed.png
   :alt: trial placement at 6.667 ns

Causes
------

Reset to the collars' gates (trial clock tree, report path 1). The synchronized core reset passes the test-mode
bypass multiplexer and ten buffers of its fan-out tree to an and2_2, which drives a buf_2 on 0.193 pF, and the
collar gate's nand3_1 then takes 1.244 ns from that slow edge. The gate's clock pin is at 1.038 ns against the
reset register's 2.004 ns, so the path has 0.97 ns less than a flop path would::

     2    0.134    0.487    5.303 ^ _276624150260_/X (sg13g2_and2_2)
     3    0.193    0.708    6.011 ^ rebuffer9462/X (sg13g2_buf_2)
     1    0.061    1.244    7.255 v u_buffer_0.u_clock_gate_collars._922647105909_/Y (sg13g2_nand3_1)
                   1.038    7.705   clock network delay (propagated)
                  -0.429    7.115   library setup time
                           -0.163   slack (VIOLATED)

Drain 3 to its own gate and to the stall flop (paths 2 and 3). Placement repair left a buf_1 on 0.226 pF of
display 3's drain wire, and the edge through it takes 1.12 to 1.31 ns::

     2    0.133    0.888    3.149 ^ u_packetizer_3.drain_bytes[15]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     3    0.226    1.306    4.455 ^ rebuffer8983/X (sg13g2_buf_1)

Both causes are drivers too weak for their load, which only the propagated clocks of the tree bring within the
period. Neither needs a new register.

Fixes
-----

One attempt was needed: the flow closing at 6.667 ns with no RTL change other than the release constant. The
trial itself, routed and finished by the same flow, read +0.058 ns on the flow's extraction and +0.093 ns in
sign-off's timing at 6.667 ns (hold +0.130 ns). With the release constant the layout came out differently and
read +0.237 ns on the flow's extraction and +0.299 ns at sign-off. The
tree stage repairs setup against the propagated clocks (sizing and repeaters), and the routing and ECO stages
repair again on the routed parasitics. On the release 1.3 layout the same endpoints read::

  u_buffer_0.u_clock_gate_collars.u_cell/GATE      +0.917 ns  reset fan-out buffered to buf_8 and buf_16, and2_2 at 0.175 pF
  u_packetizer_3.u_clock_gate_drain.u_cell/GATE    +0.832 ns  drain and reset paths resized
  u_parser.u_rate_model.in_ready$_DFF_PP0_/D       +0.350 ns  worst drain path now display 1's, its wire on two inv_2
  u_buffer_2.u_writer.announce_data_1[49]/D        +0.349 ns  release 1.2's worst path, now from write_valid[2]

The classes that failed only on the release 1.2 layout (parser to writer, within a packetizer, in_valid to the
room registers) were sized for 7.299 ns there and meet once the flow times them at 6.667 ns. No write stage, no
reset register and no duplicated select tree was added, so the write latency, the read path, the reset release
edges and the test_mode bypass of the reset synchronizers are those of release 1.2 (DR-20, DR-22).

Area
----

The standard-cell area by kind, from the final layouts (instance counts and um2, from the cells' LEF sizes):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.2
     - Release 1.3
     - Change
   * - Buffers and inverters (repair and repeaters)
     - 9,367, 65,632
     - 9,647, 68,590
     - +2,957 um2
   * - Flops, latches and clock gates
     - 4,707, 296,756
     - 4,707, 296,948
     - +192 um2 (sizing)
   * - Logic
     - 16,461, 165,664
     - 16,474, 165,653
     - -11 um2
   * - Clock tree
     - 930, 18,868
     - 938, 18,705
     - -163 um2
   * - Hold delay cells
     - 2,357, 21,434
     - 1,879, 17,382
     - -4,052 um2
   * - Antenna diodes
     - 72, 392
     - 57, 310
     - -82 um2
   * - Spare clusters and ties
     - 605, 7,744
     - 605, 7,744
     - 0

The timing fixes took 3,149 um2 (repeaters and upsized cells), 38% of the 8,200 um2 below 53.5%. The hold
margin stayed at 0.1 ns. Hold repair on this layout placed 478 fewer delay cells than on release 1.2's. None was
removed to make room, and the cause of the difference was not analysed. The floorplan check passed at the trial placement and at final::

  trial placement   utilization 51.97% at place (cells 541479 um2, macros 1118166 um2)
                    spares: 24 complete clusters, 6445 um2, 1.19% of the standard-cell area; farthest flop 194.3 um
                    check_floorplan: 5440 passed, 0 failed
  trial, routed     spares: 24 complete clusters, 6445 um2, 1.11% of the standard-cell area; farthest flop 194.3 um
                    check_floorplan: 5440 passed, 0 failed
  release 1.3       utilization 53.22% at final (cells 581428 um2, macros 1118166 um2)
                    scan chains: 8, lengths 580 580 579 579 579 579 579 579
                    spares: 24 complete clusters, 6445 um2, 1.11% of the standard-cell area; farthest flop 193.4 um
                    check_floorplan: 5440 passed, 0 failed

Release 1.2 had 53.24% (582,141 um2 of cells), so the release 1.3 layout leaves about 9,000 um2 below 53.5%.
