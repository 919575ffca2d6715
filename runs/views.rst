Hand-off views read as the chip reads them
==========================================

The hand-off views of the final layout were read back, each in a fresh session, and compared with the layout
and with the block's own timing. The figures come from the views built at commit 66410cc (make views THREADS=4,
1 min 42 s from an empty build folder) and from make check-views as it stands at commit 6da9c09. The layout is
unchanged from the sign-off run: 34,234 cells, die 2,211.84 x 1,474.2 um.

.. list-table::
   :header-rows: 1

   * - View
     - Read with
     - Compared with
   * - LEF abstract
     - OpenROAD, the kit's technology LEF
     - The pins and outline of the final DEF, read with the kit's cell and SRAM LEFs in a session of its own,
       and the pin plan of the integration notes
   * - Liberty, slow, typical and fast
     - OpenROAD, a wrapper that instantiates the block, the corner's cell Liberty, the functional constraints
     - The router's timing of the hand-off netlist with the corner's final parasitics and the functional
       constraints, one corner a session
   * - Netlist
     - Both timing sessions
     - Its port list gives the wrapper
   * - SDC of the shift mode
     - OpenROAD, flat with the hand-off netlist and SPEF
     - The router's timing with the shift constraints

Abstract
--------

Every pin of the abstract matches the DEF's shape exactly, on the same layer, and no port is missing. The signal
pins lie as planned: the input stream on the west edge and the output streams on the east edge on Metal3, and
the register port, core_clk with core_rst_n, and the test ports on the north edge on Metal4, in that order from
west to east. The ten supply taps are 20 x 8 um on TopMetal2:

.. list-table::
   :header-rows: 1

   * - Edge
     - West to east
     - Height of the taps
   * - North
     - VDD VSS VDD VSS VDD
     - VDD 1,441.64 to 1,449.64 um, VSS 1,454.64 to 1,462.64 um
   * - South
     - VSS VDD VSS VDD VSS
     - VSS 7.56 to 15.56 um, VDD 20.56 to 28.56 um

The abstract was written with occupied layers blocked whole, so it obstructs the full outline on every layer
from Metal1 to TopMetal2. On Metal1 to Metal5 that is what the chip needs. On TopMetal1 and TopMetal2 the
block carries only its supply grid, about 5% of the outline on TopMetal1 (2.2 um straps at 75.6 um) and 8% on
TopMetal2 (the same straps and the 8 um edge pairs), yet the chip may route nothing across the block on either
layer.

Two open points follow for the chip's grid. Each tap stands on its rail's edge strap, so every VSS tap lies 7.6
to 19.6 um inside the outline and every VDD tap, 20.6 to 32.6 um inside it, sits behind the VSS edge strap, which runs along the whole edge
on TopMetal2. TopMetal2 is the kit's top routing layer, so a chip wire can reach a VDD tap only by crossing
VSS on that layer. And with the outline blocked whole, even the lane from the edge to a VSS tap is obstructed
in the abstract. Either the taps must be brought to the edge with the VDD pair outermost at the tap positions,
or the chip must join the block by abutment of its own straps on the tap positions, which the abstract does not
allow as written. The floorplan check and the integration notes fix the tap order, so this was not changed here. The taps were
then brought to the die edge with the order kept, and the outer VSS strap cut at each VDD tap (run record
Closure run). The view check passed on the abstract of that layout.

Timing views
------------

The wrapper's port budgets are those of the functional constraints, counted from the block's clock insertion
(see below). At first the only figure given with the views was the mean core_clk arrival that the view session
printed, 1.932 ns at the slow corner, and none for reg_clk. Timed with it, the slow view read 183 ps more setup
slack than the block on the input stream and the credits, and 151 ps more hold slack on in_ready:

.. code-block:: text

   views: slow corner, mean core_clk arrival 1.932 ns
   views: typical corner, mean core_clk arrival 1.217 ns
   views: fast corner, mean core_clk arrival 0.816 ns

The view session reads the functional constraints without their driving cells, so that the timing model's
arcs take the chip's own drivers. It measured the insertion in the same state, with an ideal edge at the clock
pins, which came out 81 ps short of the block's own 2.013 ns at the slow corner (47 ps at typical, 27 ps at
fast). The arcs themselves are tables over the clock pin's transition and were right. The view session now
reads the driving cells after the model is written, measures the insertion of both clocks as the block is
signed off, and writes it into the library's comment. The Liberty arcs are unchanged by this:

.. code-block:: text

   views: slow corner, core_clk insertion mean 2.013 ns, reference register 1.912 to 2.114 ns
   views: slow corner, reg_clk insertion mean 0.526 ns, reference register 0.500 to 0.552 ns

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk mean
     - core_clk reference register, early to late
     - reg_clk mean
     - reg_clk reference register, early to late
   * - Slow
     - 2.013 ns
     - 1.912 to 2.114 ns
     - 0.526 ns
     - 0.500 to 0.552 ns
   * - Typical
     - 1.264 ns
     - 1.201 to 1.327 ns
     - 0.329 ns
     - 0.313 to 0.346 ns
   * - Fast
     - 0.843 ns
     - 0.801 to 0.886 ns
     - 0.219 ns
     - 0.208 to 0.230 ns

Two conventions had to match before the figures agreed. The block's own timing counts each budget from the
register that the constraints name as reference, derated as any clock pin, so at the slow corner an input's
setup check starts 2.114 ns after the edge and its hold check 1.912 ns after it. Shifted by the mean alone, the
view read 100 ps more slack on both checks at the slow corner (63 ps typical, 42 ps fast), 5% of the insertion.
The wrapper therefore takes the reference register late where that tightens the check and early where it does.
The block's own timing also credits an output path with the clock path that its register shares with the
reference register, up to 163 ps on scan_out at the slow corner. A chip's tree shares none of the block's, so
the view cannot have that credit, and the check compares it with the block timed without it.

Worst slack of each port group in ns. "Own" is the block's own timing, "no credit" the same without the shared
clock path, and the differences are the view's in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Setup own
     - Setup no credit
     - Setup view
     - View less own
     - View less no credit
     - Hold own
     - Hold no credit
     - Hold view
     - View less own
     - View less no credit
   * - Slow
     - in_stream
     - 0.897
     - 0.897
     - 0.898
     - +1
     - +1
     - 0.367
     - 0.367
     - 0.367
     - -1
     - -1
   * - Slow
     - in_ready
     - 2.363
     - 2.330
     - 2.326
     - -37
     - -4
     - 0.824
     - 0.791
     - 0.793
     - -31
     - +2
   * - Slow
     - credits
     - 3.198
     - 3.198
     - 3.200
     - +1
     - +1
     - 0.297
     - 0.297
     - 0.294
     - -3
     - -3
   * - Slow
     - out_stream
     - 2.252
     - 2.218
     - 2.215
     - -37
     - -3
     - 0.524
     - 0.460
     - 0.462
     - -62
     - +1
   * - Slow
     - reg_inputs
     - 16.207
     - 16.207
     - 16.206
     - -1
     - -1
     - 0.465
     - 0.465
     - 0.464
     - 0
     - 0
   * - Slow
     - reg_outputs
     - 18.741
     - 18.700
     - 18.698
     - -43
     - -2
     - 0.493
     - 0.453
     - 0.454
     - -39
     - +1
   * - Slow
     - scan_in
     - 1.845
     - 1.845
     - 1.847
     - +3
     - +3
     - 0.390
     - 0.390
     - 0.387
     - -3
     - -3
   * - Slow
     - scan_out
     - 1.537
     - 1.374
     - 1.370
     - -167
     - -3
     - 0.671
     - 0.638
     - 0.641
     - -31
     - +3
   * - Typical
     - in_stream
     - 2.182
     - 2.182
     - 2.182
     - 0
     - 0
     - 0.193
     - 0.193
     - 0.192
     - 0
     - 0
   * - Typical
     - in_ready
     - 2.928
     - 2.907
     - 2.905
     - -24
     - -3
     - 0.458
     - 0.437
     - 0.439
     - -19
     - +2
   * - Typical
     - credits
     - 3.553
     - 3.553
     - 3.554
     - +1
     - +1
     - 0.188
     - 0.188
     - 0.186
     - -2
     - -2
   * - Typical
     - out_stream
     - 2.841
     - 2.820
     - 2.817
     - -23
     - -2
     - 0.304
     - 0.264
     - 0.265
     - -39
     - +1
   * - Typical
     - reg_inputs
     - 17.625
     - 17.625
     - 17.624
     - -1
     - -1
     - 0.257
     - 0.257
     - 0.257
     - 0
     - 0
   * - Typical
     - reg_outputs
     - 19.164
     - 19.139
     - 19.137
     - -27
     - -2
     - 0.282
     - 0.257
     - 0.257
     - -25
     - +1
   * - Typical
     - scan_in
     - 2.784
     - 2.784
     - 2.787
     - +2
     - +2
     - 0.222
     - 0.222
     - 0.220
     - -2
     - -2
   * - Typical
     - scan_out
     - 2.367
     - 2.327
     - 2.324
     - -42
     - -2
     - 0.418
     - 0.397
     - 0.399
     - -19
     - +2
   * - Fast
     - in_stream
     - 2.903
     - 2.903
     - 2.903
     - 0
     - 0
     - 0.098
     - 0.098
     - 0.097
     - 0
     - 0
   * - Fast
     - in_ready
     - 3.246
     - 3.232
     - 3.230
     - -16
     - -2
     - 0.269
     - 0.254
     - 0.255
     - -13
     - +1
   * - Fast
     - credits
     - 3.757
     - 3.757
     - 3.758
     - +1
     - +1
     - 0.123
     - 0.123
     - 0.121
     - -2
     - -2
   * - Fast
     - out_stream
     - 3.167
     - 3.153
     - 3.151
     - -16
     - -2
     - 0.178
     - 0.151
     - 0.153
     - -25
     - +2
   * - Fast
     - reg_inputs
     - 18.424
     - 18.424
     - 18.423
     - -1
     - -1
     - 0.148
     - 0.148
     - 0.148
     - 0
     - 0
   * - Fast
     - reg_outputs
     - 19.401
     - 19.385
     - 19.384
     - -18
     - -1
     - 0.162
     - 0.145
     - 0.146
     - -16
     - +1
   * - Fast
     - scan_in
     - 3.315
     - 3.315
     - 3.317
     - +2
     - +2
     - 0.126
     - 0.126
     - 0.124
     - -2
     - -2
   * - Fast
     - scan_out
     - 2.869
     - 2.855
     - 2.853
     - -16
     - -2
     - 0.258
     - 0.244
     - 0.245
     - -13
     - +1

Every group agrees within 4 ps once the shared clock path is taken off, at every corner, and the fast view
carries the fast corner's delays (clock to out0_data[31] 1.18 ns at the smallest load, against 2.85 ns in the
slow view). The outputs read up to 167 ps less slack at a chip than the block's own sign-off shows, all of it
the credit of the shared clock path. Every output group still meets its budget, by 146 ps or more (reg_outputs hold at the fast corner).

.. list-table::
   :header-rows: 1

   * - Slow corner, view less own
     - Before (printed mean only)
     - After (insertion in the view)
   * - in_stream setup
     - +183 ps
     - +1 ps
   * - credits setup
     - +183 ps
     - +1 ps
   * - in_ready hold
     - +151 ps
     - -31 ps (+2 ps without the credit)
   * - check-views
     - FAIL, no core_clk insertion in the slow view
     - PASS

Scan shift
----------

No shift-mode Liberty view was written. The shift mode was timed flat instead, with the router on the hand-off
netlist, the final parasitics and the shift constraints, and with OpenROAD on the same netlist and SPEF with
the hand-off shift SDC (mutarex_ssp_shift.sdc), as the chip team would:

.. list-table::
   :header-rows: 1

   * - Group
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - in_stream
     - 16.501
     - 0.365
     - 18.506
     - 0.096
   * - credits
     - 18.802
     - 0.295
     - 19.360
     - 0.121
   * - reg_inputs
     - 15.945
     - 0.441
     - 18.333
     - 0.117
   * - reg_outputs
     - 18.710
     - 0.224
     - 19.368
     - 0.069
   * - scan_in
     - 17.448
     - 0.388
     - 18.918
     - 0.125
   * - scan_out
     - 17.436
     - 0.674
     - 18.868
     - 0.259

OpenROAD's input figures agree with the router's within 7 ps. Its output figures read 201 ps more slack at the
slow corner and 79 to 89 ps more at the fast one, for setup and hold alike. The difference equals the early-to-late
spread of the reference register (2.114 - 1.912 ns at the slow corner), which suggests that OpenROAD takes the
reference register early at an output's hold check and late at its setup check, the reverse of the router. The router's
figures above are the safer of the two.

This paragraph is proposed for the integration notes, section Test:

   Scan shift is timed flat, not with the Liberty views, which are characterized in functional mode with
   test_mode and scan_en at 0. In shift mode the register port's flops run on core_clk through the clock mux,
   and the timing views carry neither that tree nor the paths between scan flops. The chip team times shift with
   the block's netlist, its SPEF read under the block's instance (read_spef -path), and the shift constraints
   delivered with the views, read with the block's instance as the current instance, so that their reference
   register resolves inside the block. Each corner is timed in a session of its own, at the slow and fast
   corners. The shift constraints hold test_mode at 1 and reg_clk at 0, and give every port a budget of 20 ns of
   the 40 ns shift period, counted from the mean core_clk arrival at the block's registers (the shift mode has
   the same insertion as the functional mode, 2.011 ns at the slow corner and 0.842 ns at the fast). Setup has
   15.9 ns or more to spare in the block. Hold binds at the fast corner, where the block leaves 69 ps on the
   register port's outputs and 96 ps or more on every other group, so the chip's scan routing into scan_in and
   from scan_out must be hold-clean on its own side.

Still open
----------

* The supply taps, as described under Abstract, and the abstract's full obstruction of TopMetal1 and
  TopMetal2.
* OpenROAD and the router disagree on the reference register of output budgets. With the hand-off functional
  SDC, the router gives exactly the block's own figures at the slow corner, while OpenROAD reads 168 ps more
  setup and hold slack on in_ready and out_stream, and up to 167 ps more on scan_out. Sign-off times with
  OpenROAD, so its output figures are the optimistic ones, and the views follow the router.
* The mbist mode's constraints and the resets, whose paths are bounded by set_max_delay, were not compared.
* The GDS was built but not read back in this run.
