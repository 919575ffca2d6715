Mutarex-SSP integration notes
=============================

Mutarex-SSP is a hard block that sits between the video receiver on its west edge and the serializer's link layer on its east edge. The control block reaches it through the register port from across the die. The block is flat, with a die of 2,211.84 x 1,474.20 um (3:2) and a core of 2,188.80 x 1,459.08 um inset by 11.52 um on the east and west and 7.56 um on the north and south. It contains twelve SRAM macros and is built with NUM_SLICES at its default of 20, so a super-frame may have up to 20 slices and each display up to five, and FRAME_SLICES reports the value. Its behaviour at the ports is specified in the Mutarex-SSP interface specification, and its design in the Mutarex-SSP specification.

The block comes in two speed grades from the same layout, 137 MHz and 150 MHz, with the same ports, pins, views and budgets outside the block. The figures below were measured on the final layout built from commit 19d1985, the layout of release 1.3 that ``make signoff`` signed off at both grades on that commit, unless a figure names another source. Coordinates are in um from the south-west corner of the die.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and place
     - Layer
     - Clock
   * - in_valid, in_data[63:0], in_sof, in_eol, in_ready
     - West, y 596.40 to 877.80
     - Metal3
     - core_clk
   * - out0_* (valid, data[31:0], last, credit)
     - East, y 1,192.38 to 1,335.18
     - Metal3
     - core_clk
   * - out1_*
     - East, y 866.04 to 1,008.84
     - Metal3
     - core_clk
   * - out2_*
     - East, y 465.36 to 608.16
     - Metal3
     - core_clk
   * - out3_*
     - East, y 139.02 to 281.82
     - Metal3
     - core_clk
   * - core_clk, core_rst_n
     - North, x 1,100.16 and 1,110.24, over the centre channel
     - Metal4
     - core_rst_n is asynchronous
   * - reg_clk, reg_rst_n, reg_req, reg_we, reg_addr[7:0], reg_wdata[31:0], reg_ack, reg_rdata[31:0]
     - North, x 24.96 to 268.32, over the west strip (reg_clk at 53.76, reg_rst_n at 162.72)
     - Metal4
     - reg_clk
   * - scan_en, scan_in[7:0], scan_out[7:0], test_mode
     - North, x 1,993.92 to 2,136.96, over the east strip
     - Metal4
     - core_clk

The exact pin shapes are those of the LEF. Each display's east pins are grouped at the height of that display's macros, with display 0 northmost. Every signal port other than the two clocks has a buffer of its own within 35 um of its pin, most of them sg13g2_buf_1, and presents 8 fF or less. Two inputs differ: core_rst_n's buffer is legalized 140 to 220 um in from its pin over the centre channel (15 to 21 fF at the pin), and scan_en drives the root of its scan enable tree, 0.27 to 0.30 pF.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - func and mbist modes
     - shift mode
   * - in_valid, in_data, in_sof, in_eol, outD_credit
     - Input delay 0 to 2.9 ns, core_clk
     - Input delay 0 to 20 ns, core_clk
   * - in_ready, outD_valid, outD_data, outD_last
     - Output delay 0 to 3.3 ns, core_clk
     - Output delay 0 to 20 ns, core_clk
   * - reg_req, reg_we, reg_addr, reg_wdata
     - Input delay 0 to 20 ns, reg_clk
     - Input delay 0 to 20 ns, core_clk
   * - reg_ack, reg_rdata
     - Output delay 0 to 20 ns, reg_clk
     - Output delay 0 to 20 ns, core_clk
   * - scan_in[7:0]
     - Input delay 0 to 2.9 ns, core_clk
     - Input delay 0 to 20 ns, core_clk
   * - scan_out[7:0]
     - Output delay 0 to 3.3 ns, core_clk
     - Output delay 0 to 20 ns, core_clk
   * - scan_en
     - Held at 0
     - Input delay 0 to 20 ns, core_clk
   * - test_mode
     - Held at 0
     - Held at 1
   * - core_rst_n
     - Input delay 0 to 2.9 ns, core_clk, to the core reset synchronizer only, within one core_clk period
     - Input delay 0 to 20 ns, core_clk, to every core register within 40 ns
   * - reg_rst_n
     - Input delay 0 to 20 ns, reg_clk, to the register port reset synchronizer within 40 ns
     - Input delay 0 to 20 ns, core_clk, to every register port register within 40 ns

The budgets are those of the block's constraints for each mode, at the block's pins. An input delay is the time from the mean clock arrival at the block's registers to the arrival of the data at the pin, and its lower bound is the hold budget. An output delay is the time that the outside needs after the pin, including its setup and its clock skew. The block is timed with an sg13g2_buf_4 driving each input and a load of 10 fF on each output. A weaker driver or a heavier load must be covered by timing at chip level with the block's Liberty view. In the mbist mode the BIST controller runs and every port keeps its functional budget. The budgets are the same at both grades, so at 150 MHz the block leaves less time inside: 3.55 ns from the mean clock arrival to the first register behind an input, and 3.15 ns from the clock at an output register to its pin, against 4.18 ns and 3.78 ns at 137 MHz (Mutarex-SSP specification, section Speed grades).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Use
   * - core_clk
     - North, x 1,100.16
     - 7.299 ns (137 MHz grade) or 6.667 ns (150 MHz grade)
     - Functional operation, memory BIST and the stream ports
   * - core_clk
     - North, x 1,100.16
     - 40 ns (25 MHz)
     - Scan shift and capture
   * - reg_clk
     - North, x 53.76
     - 40 ns (25 MHz), asynchronous to core_clk
     - Register port. Held low while test_mode is 1

The block allows 0.22 ns of setup uncertainty and 0.05 ns of hold uncertainty on each clock, which must cover the jitter of the chip's clock sources. reg_clk and core_clk need no phase relation. reg_clk clocks only the 81 flops of the register port, and each request and acknowledge crosses to core_clk and back through a two-flop synchronizer, with the data paths between the domains bounded to one core_clk period of the grade. In test mode the register port's flops take core_clk through the block's clock mux, and reg_clk must be held low.

The port budgets count from the mean arrival of the port's clock at the block's flops, measured from its pin. The chip's clock tree must therefore clock the receiver's and the link layer's registers at the arrival of core_clk at the block's pin plus the mean insertion at the flops below, and the control block's register port registers likewise for reg_clk, so that both sides keep their budgets.

.. list-table:: Clock insertion, final layout on commit 19d1985, functional constraints
   :header-rows: 1

   * - Corner
     - core_clk, mean at the flops
     - core_clk, mean at the macros
     - core_clk, skew over flops and macros
     - reg_clk, mean at the flops
   * - Slow (1.08 V, 125 °C)
     - 1.888 ns
     - 1.533 ns
     - 0.544 ns
     - 0.528 ns
   * - Typical (1.20 V, 25 °C)
     - 1.186 ns
     - 0.952 ns
     - 0.341 ns
     - 0.336 ns
   * - Fast (1.32 V, -40 °C)
     - 0.795 ns
     - 0.627 ns
     - 0.244 ns
     - 0.229 ns

Each corner was measured in a session of its own by the clock tree check (``make check-clock-tree CLOCK_CORNER=slow``, ``typical`` or ``fast``), on the parasitics of that corner's timing view, with core_clk and reg_clk driven by an sg13g2_buf_4 as in the constraints. A mean lies midway between the early and late arrivals of the 5% derates, which is how the port budgets count. Skew is taken on the late arrivals. The 4,553 core_clk flops and the 81 reg_clk flops are all 4,634 registers of the design. The 48 spare flops are left out while unused, because their clock pins are tied off. The macros are clocked about 0.36 ns ahead of the flops at the slow corner, on purpose, and no port is timed from a macro. reg_clk reaches its 81 flops within 0.016 ns of one another at every corner. The clock tree is the same at both grades.

The sign-off's clocks check, which extracts the layout afresh, puts the mean arrival of core_clk in the func mode at 1.883, 1.183 and 0.794 ns at the slow, typical and fast corners, and every one of the 848 core_clk port registers lies within 0.073 ns of it. Each Liberty view carries in its comment the insertion measured with the functional drivers on the clock pins: core_clk 1.887, 1.185 and 0.795 ns and reg_clk 0.522, 0.333 and 0.228 ns, midway between the early and late arrivals of the constraints' reference register.

Resets
------

core_rst_n and reg_rst_n are active low. Each is asserted asynchronously and released inside the block through a two-stage synchronizer on the clock that it resets. Either can be asserted alone, with the results given in the interface specification, section Resets. At power-up the chip must bring them out of reset in this order:

1. Hold core_rst_n and reg_rst_n low, and the link layer's credit state for all four displays in reset with core_rst_n, until core_clk and reg_clk run.
2. Release core_rst_n, then reg_rst_n. The block's own checks release reg_rst_n two reg_clk cycles after core_rst_n, and either order works.
3. The link layer must not pulse any outD_credit before the ninth rising edge of core_clk at the block's pin after core_rst_n rises. From that edge on it grants at least 16 credits to each display, as the interface specification, section Credits, requires.
4. The control block programs MAP_LO and MAP_HI if the reset map does not suit, then sets CTRL.ENABLE. The first frame starts at the next word that carries in_sof.

A credit pulsed before the core has left reset is lost. The core reset synchronizer has two stages, so the core leaves reset after the second rising edge of core_clk that follows the rise of core_rst_n, or after the third when the rise comes too close to an edge. The credit input flops can therefore count a credit from the third or fourth edge on. The rule of the ninth edge is a margin of several cycles over that release, which lets the link layer's reset be released without timing it against the block's synchronizer.

At full load a display uses about half its port's word rate, so the 16 or more credits must cover the credit round trip at that rate. The round trip is the link layer's delay in returning a credit plus the block's own part. The block sends the word that a credit allows six core_clk cycles after the edge that samples the credit (its credit input flop and five-cycle read latency), or up to eight while the input writes that display's banks, because a read can then wait for its bank, and longer while in_sof words follow one another, because each writes PPS word 0 into the display's bank 0.

Register port
-------------

The control block must act as the master of the four-phase handshake given in the interface specification, section Register port, on reg_clk at 25 MHz. Each access crosses to core_clk and back through synchronizers, so one access takes about eight reg_clk cycles (320 ns) from the rise of reg_req to the fall of reg_ack. A register-port reset alone does not abandon an access that the core side has already taken. The core completes it without an acknowledgement, as the interface specification, section Resets, describes, so the master should be reset with reg_rst_n.

Supply
------

The block has ten supply taps on TopMetal2, five on the north edge and five on the south, each 20 um wide and centred at a sixth of the core width. The rails alternate along each edge. Two edge straps run along the north and south edges of the core, VSS on the outer one and VDD on the inner one, and each tap runs from its rail's strap out to the die edge. The VSS strap is cut 6 um either side of each VDD tap, so that every tap meets the die edge on TopMetal2 and the chip's grid connects to it there by abutment. The chip's grid must connect to every tap.

.. list-table:: Supply taps, final DEF and LEF of commit 19d1985, with the current at full load at 150 MHz
   :header-rows: 1

   * - Rail
     - Edge
     - Centre x
     - y
     - Current
   * - VDD
     - North
     - 376.32
     - 1,441.64 to 1,474.20
     - 4.51 mA
   * - VSS
     - North
     - 741.12
     - 1,454.64 to 1,474.20
     - 5.15 mA
   * - VDD
     - North
     - 1,105.92
     - 1,441.64 to 1,474.20
     - 2.91 mA
   * - VSS
     - North
     - 1,470.72
     - 1,454.64 to 1,474.20
     - 5.03 mA
   * - VDD
     - North
     - 1,835.52
     - 1,441.64 to 1,474.20
     - 4.39 mA
   * - VSS
     - South
     - 376.32
     - 0.00 to 15.56
     - 4.68 mA
   * - VDD
     - South
     - 741.12
     - 0.00 to 28.56
     - 5.38 mA
   * - VSS
     - South
     - 1,105.92
     - 0.00 to 15.56
     - 3.07 mA
   * - VDD
     - South
     - 1,470.72
     - 0.00 to 28.56
     - 5.04 mA
   * - VSS
     - South
     - 1,835.52
     - 0.00 to 15.56
     - 4.30 mA

Full load is the testbench's workload run, with all 20 slices at chunk_size 600 and one input word per cycle. The sign-off's power check on this layout gives 26.68 mW for it at 150 MHz and 24.48 mW at 137 MHz at the typical corner (1.20 V, 25 °C) in the func mode, which is 22.2 mA and 20.4 mA on each rail. The currents above divide that total as the sign-off's static IR analysis divides it with every tap held at the ideal supply (``make tap-currents``). The middle taps carry less, because no TopMetal1 strap runs below them over the centre channel. The sign-off analyses power only at the typical corner, so the current at the fast corner (1.32 V), which is expected to be higher, has not been measured.

.. list-table:: Static IR drop, sign-off on the final layout of commit 19d1985, typical corner
   :header-rows: 1

   * - Rail
     - At full load, 137 MHz (sign-off)
     - At full load, 150 MHz (sign-off)
     - At 1.25 times full load, 150 MHz
   * - VDD
     - 0.53% (6.40 mV)
     - 0.58% (6.98 mV)
     - 0.73% (8.73 mV)
   * - VSS
     - 0.53% (6.40 mV)
     - 0.58% (6.98 mV)
     - 0.73% (8.73 mV)

The chip's IR budget is 2% of the supply at 1.25 times full load, and the drop of the block's own grid and the chip's grid up to the taps add up against it. The sign-off analyses the block at full load, so its drop at 150 MHz was scaled by 1.25, since static drop is proportional to current. The block takes at most 0.73% of the budget on each rail at the faster grade, and the chip's grid gets the remaining 1.27% (15 mV at 1.20 V) from its supply to the taps.

The project's own power checks on the final netlist of commit 19d1985, with slow-corner parasitics, put the standard-cell power at 150 MHz at 11.2% of its full-load figure (17.904 mW) with the link up and no video and at most 38.0% with one display at its full-load rate (display 1 alone, the worst of the four), against budgets of 15% and 40%. At 137 MHz the figures are 11.3% and 38.0% of 16.362 mW. Memory BIST draws 25.4% of full-load power at either grade, macros included, so it needs no more of the grid.

Layers
------

Signals inside the block use Metal1 to Metal5, and signal pins are on Metal3 on the east and west edges and on Metal4 on the north edge. The block's grid uses the Metal1 rails, Metal5 straps over the macros (2.0 um wide every 20 um), TopMetal1 and TopMetal2:

.. list-table:: Top metal straps, final DEF of commit 19d1985
   :header-rows: 1

   * - Layer
     - Straps
     - Width
     - Pitch
   * - TopMetal1
     - North to south over the height of the core, 27 of each rail, none over the centre channel between x 990 and 1,177
     - 2.2 um
     - 75.6 um for each rail, VSS 37.8 um west of VDD
   * - TopMetal2
     - East to west over the core, 19 of each rail, VSS from x 42.92 to 2,161.92 and VDD from 80.72 to 2,199.72
     - 2.2 um
     - 75.6 um for each rail, VSS 37.8 um south of VDD
   * - TopMetal2
     - One edge strap of each rail along the north and south edges of the core, the outer VSS strap cut at the VDD taps
     - 8.0 um, 5.0 um apart
     - One pair at each edge

The abstract obstructs every layer from Metal1 to TopMetal2 over the whole outline, so the chip may route nothing over the block, and its grid meets the block only at the taps on the die edge. The straps leave 35.6 um between neighbours on both top layers, which an abstract with openings could offer to the chip later.

Test
----

.. list-table::
   :header-rows: 1

   * - Use
     - test_mode
     - scan_en
     - core_clk
     - reg_clk
     - core_rst_n, reg_rst_n
   * - Functional and memory BIST
     - 0
     - 0
     - 7.299 ns or 6.667 ns by grade
     - 40 ns
     - As under Resets
   * - Scan shift
     - 1
     - 1
     - 40 ns or slower
     - Held low
     - Held high
   * - Scan capture
     - 1
     - 0
     - 40 ns or slower
     - Held low
     - Held high

test_mode is held at 1 for the whole scan test. It switches the register port's flops to core_clk and bypasses both reset synchronizers, so the reset pins act on the flops directly. The shift constraints time shift and capture at a core_clk period of 40 ns (25 MHz), which is the fastest rate allowed, and the whole sign-off of the layout of commit 19d1985 found 11.54 ns of setup slack there at the slow corner. Shift does not depend on the grade. scan_en and test_mode change only while core_clk is stopped.

The eight chains hold all 4,634 flops of the design, the spare flops aside, are stitched by location and do not invert. The scan shift check traced them on the final netlist of commit 19d1985 and shifted patterns through them:

.. list-table::
   :header-rows: 1

   * - Chain k
     - Input
     - Output
     - Flops
   * - 0, 1
     - scan_in[k]
     - scan_out[k]
     - 580
   * - 2 to 7
     - scan_in[k]
     - scan_out[k]
     - 579

A load therefore takes 580 shift cycles, 23.2 us at 40 ns. In the RTL scan_out is tied to 0, so patterns must be generated from the final netlist.

Shift is timed flat, not with the Liberty views, which model the func mode with test_mode and scan_en at 0. In shift mode the register port's flops run on core_clk through the clock mux, and the views carry neither that tree nor the paths between scan flops. The chip team times shift with the block's netlist, its SPEF read under the block's instance (read_spef -path) and the shift constraints delivered with the views, read with the block's instance as the current instance, so that their reference register resolves inside the block. Each corner is timed in a session of its own, at the slow and fast corners. Hold binds at the fast corner, so the chip's scan routing into scan_in and from scan_out must be hold-clean on its own side.

Memory BIST runs at the grade's core_clk rate in functional mode and is controlled through the register port, with the registers of the interface specification, section Registers:

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Value
   * - 1
     - Write CTRL (0x00)
     - 0, so that traffic stops at the next word boundary
   * - 2
     - Read STATE (0x03) until IDLE
     - Bit 1 IDLE is 1 and bit 2 BIST_RUNNING is 0
   * - 3
     - Write STATUS (0x02)
     - 0x0C0, which clears BIST_DONE and BIST_REFUSED
   * - 4
     - Write BIST_CTRL (0x01)
     - 1 (START)
   * - 5
     - Read STATUS (0x02) until BIST_DONE
     - Bit 7 BIST_DONE is 1. Bit 6 BIST_REFUSED at 1 means that the start was refused and no run took place
   * - 6
     - Read BIST_RESULT (0x06)
     - 0 if all twelve macros pass. Bit 3D + B is set for a failing bank B of display D
   * - 7
     - Read STATE (0x03)
     - Bit 8 BIST_PASS is 1 if all twelve macros pass

The controller runs March C- on one display's three macros at a time, 2,560 core_clk cycles for each display and 7 idle cycles around each change of display, so a run lasts about 10,270 core_clk cycles (75 us at 137 MHz, 68 us at 150 MHz). The memory BIST check on the final netlist of commit 19d1985 counted 10,356 core_clk cycles at 137 MHz and 10,378 at 150 MHz from the write of step 4 to the end of the read that first returned BIST_DONE, which includes the register port's accesses, whose reg_clk cycles take more core_clk cycles at the faster grade. The buffers hold no valid data after a run, and traffic restarts at the next in_sof once CTRL.ENABLE is set again.

Metal fixes
-----------

A fix after tape-out can change the block's function by wiring alone, reusing the base layers of the release. The block carries spare clusters for new logic, and the metal revision in the ID register (0x0C, bits 7:0) is raised by each fix so that software can tell the layouts apart.

For a metal fix the chip team must:

1. Write the change as a patch to the committed tree of the release, with the RTL, the reference model and the bench changed together, and raise METAL_REVISION in the release package.
2. Run ``make metal-eco CHANGE=FILE.patch THREADS=4``. It builds the changed netlist and the ECO layout in build/NAME, NAME being the patch's file name, with the final DEF, GDS, netlist and database in build/NAME/final and the spares used, the nets routed again and the timing before and after in build/NAME/reports/metal_eco.rpt.
3. Copy the drill's sign-off configurations (signoff/mutarex_ssp_eco_drill.toml at 137 MHz and signoff/mutarex_ssp_150_eco_drill.toml at 150 MHz) for the change, with the spare flops that the report names under the frozen exceptions, and run both from build/NAME/tree (``make metal-eco-signoff CHANGE=FILE.patch``). Both must reach SIGNOFF PASS for a fix that serves both grades.
4. Take the new GDS. Only the metal and via masks differ from the release, which the frozen check of the base layers confirms. The chip is timed again with the ECO's netlist and the sign-off's parasitics, since the stage writes no new hand-off views.

The spares are placed after the first global placement in clusters that leave every flop within 200 um of one. The block has 24 clusters. Cluster k holds the cells below, named spare_k_KIND, and four tie cells spare_k_tie_0 to spare_k_tie_3 (sg13g2_tielo). Each drives one of the tie-off nets spare_k_low_0 to spare_k_low_3, which tie every input of the cluster, the flops' CLK, D, SCD, SCE and RESET_B included, at most eight to a net. Up to release 1.5 a single tie cell spare_k_tie drove all of them on the net spare_k_low. Outputs are left open. A spare is free while all its inputs are on its cluster's tie-off nets. The gates, the tie cells and the tie-off nets are dont_touch, and the flops are not, because the clock tree builder stops on a dont_touch flop. The database records the number of clusters in its property spare_clusters, and the clusters are found in the DEF or netlist by their instance names.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Use
   * - inv_0, inv_1
     - sg13g2_inv_1
     - Logic
   * - nand2, nor2
     - sg13g2_nand2_1, sg13g2_nor2_1
     - Logic
   * - and_or, or_and
     - sg13g2_a21o_1, sg13g2_o21ai_1
     - Logic
   * - mux2, xor2
     - sg13g2_mux2_1, sg13g2_xor2_1
     - Logic
   * - buf_0, buf_1
     - sg13g2_buf_2
     - Logic and buffering
   * - delay
     - sg13g2_dlygate4sd3_1
     - Hold repair on a changed path
   * - diode
     - sg13g2_antennanp
     - Antenna repair on a changed net
   * - tiehi, tielo
     - sg13g2_tiehi, sg13g2_tielo
     - Constants
   * - flop_0, flop_1
     - sg13g2_sdfrbpq_1, the scan flop of the design
     - New registers

A used spare flop joins a leaf of its register's gated clock and its register's reset, and stays off the scan chains, so the chains of the release keep their lengths. The scan shift check passes over flops named spare_*_flop_*.

Hand-off views
--------------

``make views`` builds the views from the final routed database, in about two minutes with four threads. They are generated files and are delivered from the build, not kept in the repository. The views of commit 19d1985 were built and read back by the view check (``make check-views``). One set of views serves both grades, except the constraints, which are written for each grade: mutarex_ssp_MODE_137.sdc with core_clk at 7.299 ns and mutarex_ssp_MODE_150.sdc at 6.667 ns, MODE being func, shift or mbist. In the func and mbist constraints the two grades differ only in core_clk's period and the three set_max_delay bounds of one core_clk period; the shift constraints, at 40 ns, are the same at both. The view check reads the period of each of the six files. Up to release 1.3 only the 6.667 ns constraints were written, as mutarex_ssp_MODE.sdc.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The block's layout merged with the macros' layout. Fill is left to the chip, and density rules were not checked
   * - LEF
     - Abstract with outline, 305 signal pins, the ten supply taps, and obstructions from Metal1 to TopMetal2 over the whole outline
   * - Liberty
     - Timing models of the func mode at the slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast (1.32 V, -40 °C) corners, written without driving cells
   * - Netlist
     - Final netlist with the scan chains stitched, without fill cells
   * - SPEF
     - Parasitics of the routed block, nominal and for each corner
   * - SDC
     - Constraints of the func, shift and mbist modes at each grade, written for the final netlist

The fast Liberty view uses the macro's fast library, which the PDK gives at -55 °C, beside the cells' at -40 °C.

Compact derivative
------------------

mutarex_ssp_compact is the same block in a smaller outline, for a chip with a smaller slot. Its ports, their
edges and order, the port budgets, the clocks, resets, register port, test access, metal fix procedure and the
kinds of hand-off views are those above. What differs is the outline, the pin places, the taps and the figures
below, which were measured on the derivative's final layout built from a fresh clone of commit 109f71e. The
release run on commit 39e7bfe gave the same sign-off figures and the same runs/signoff.csv rows. Its
views are written by ``make views BLOCK=mutarex_ssp_compact`` to build/mutarex_ssp_compact/views.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivative
   * - Die, core
     - 2,004.48 x 1,334.34 um, core 1,981.44 x 1,319.22 um inset by 11.52 um east and west and 7.56 um north and south
   * - Input stream pins, west edge, Metal3
     - y 526.68 to 808.08 um
   * - Output pins, east edge, Metal3
     - display 0 at y 1,001.70 to 1,144.50 um, display 1 at 839.16 to 981.96 um, display 2 at 352.38 to 495.18 um, display 3 at 189.84 to 332.64 um
   * - Register port pins, north edge, Metal4
     - x 26.40 to 163.20 um
   * - Test pins, north edge, Metal4
     - x 1,838.40 to 1,981.44 um
   * - core_clk and core_rst_n, north edge, Metal4
     - x 999.36 and 1,009.44 um
   * - Supply taps, TopMetal2, 20 um wide
     - centred at 341.76, 672.00, 1,002.24, 1,332.48 and 1,662.72 um on the north and south edges, in the block's order of rails
   * - core_clk insertion, slow corner
     - flops 2.031 to 2.226 ns (mean 2.131 ns late), macros 1.695 to 1.871 ns, skew 0.531 ns
   * - Setup and hold slack at sign-off
     - +0.817 ns at 7.299 ns, +0.185 ns at 6.667 ns, hold +0.117 ns
   * - Power at full load, sign-off, typical corner
     - 25.65 mW at 137 MHz, 27.95 mW at 150 MHz
   * - IR drop of the block's grid at the 150 MHz full load
     - 0.77% on VDD and 0.69% on VSS, 0.97% and 0.87% at 1.25 times, so the chip's grid gets at least 1.03% of the 2% budget
   * - Standard-cell power, own check, slow corner
     - idle 10.7% and 10.6%, worst display alone 37.3% and 37.2% (display 2), at 137 and 150 MHz
   * - Spare clusters
     - 22, named as in the block, every flop within 190.9 um of one

Displays 0 and 1 share a band of macros, as do displays 2 and 3, so their output groups stand one above the
other, 20 um apart, in display order. The chip must connect its grid to every tap of the derivative as for the
block, and its 150 MHz margin of +0.185 ns leaves less room for a metal fix than the block's +0.299 ns.

Wide-ring derivative
--------------------

mutarex_ssp_wide is a third layout, for displays whose compressed lines are longer than the block's ring allows. It is a cell of its own name, mutarex_ssp_wide, in its GDS, LEF, Liberty and netlist, and it has one speed grade, 137 MHz. It contains twelve RM_IHPSG13_1P_512x64_c2_bm_bist macros. The ports and their edges and order, the port budgets, the clocks at the 137 MHz grade, the resets, the register port, test access and the metal fix procedure are those of the block. The ring, the limits of frame check 6, the length of a BIST run (about 165 us at 137 MHz) and the ID are given in the interface specification, section Wide-ring derivative. Its views are written by ``make views BLOCK=mutarex_ssp_wide`` to build/mutarex_ssp_wide/views, with constraints at 137 MHz only (mutarex_ssp_wide_MODE_137.sdc).

The derivative's layout has a die of 2,624.64 x 1,750.14 um (4,593,487 um2) and a core of 2,601.60 x 1,735.02 um, inset by 11.52 um at the west and east and 7.56 um at the north and south, sized for 53% utilization. Its pin places and supply taps are given in the Mutarex-SSP specification, section Wide-ring derivative, and the figures of its floorplans and final layout in the run record Wide-ring derivative. On its final layout of commit 8b217c7 the sign-off gave setup +0.247 ns at 7.299 ns and hold +0.129 ns, 27.22 mW at full load (typical corner) and 7.87 mW in a memory BIST run, and its Liberty views give core_clk insertions of 1.867 ns (slow), 1.182 ns (typical) and 0.798 ns (fast) and reg_clk insertions of 0.536, 0.339 and 0.229 ns, as means over the registers. Its 29 spare clusters each hold one spare flop and every gate kind of the block's clusters, with a second nand2 and nor2 (Mutarex-SSP specification, section Spares of the derivative); the metal fix procedure is the block's, with the derivative's own drill configuration. Its eight chains hold 563 or 564 flops each, and each begins and ends on a core_clk flop, as in the block, so the scan ports reach no reg_clk flop and the Liberty views' scan arcs agree with the block's own timing.

Read multicycle path
~~~~~~~~~~~~~~~~~~~~

The derivative reads each macro over two cycles (Mutarex-SSP specification, section Two-cycle read). Its func and mbist constraints time the path from a macro's A_CLK through A_DOUT to the capture register beside it over two cycles for setup, with hold at the launch edge, at the 768 capture register inputs and nowhere else. The hand-off constraints of the derivative carry this exception with its reason. A chip that times the derivative flat, with its netlist and SPEF, must read these constraints or the exception in them, or the 768 paths will show as failing by about one cycle. The Liberty views time the ports only and do not depend on it. The constraints of the block and of the compact derivative have no such exception.

The exception rests on properties of the macro that the chip team must hold against any later release of the PDK:

.. list-table::
   :header-rows: 1

   * - Property
     - Source
   * - A_DOUT holds its value from one read to the next, through writes with A_REN low and cycles without access
     - Not stated in the macro's datasheet. The design relies on the kit's behavioural model of the macro core, whose output register loads only on a read or a write-through
   * - Clock to A_DOUT is at least 2.32 ns at the fast corner, which covers hold at the launch edge
     - The macro's fast Liberty in the PDK

Should a later PDK or a measurement of the macro show A_DOUT changing between reads, the derivative's read is no longer covered by its constraints and must be timed again. The design itself never writes through and never reads a macro on two consecutive edges, which assertions check in every testbench run on the RTL and the final netlist. Nothing of this is visible at the ports, and the chip adds nothing for it.
