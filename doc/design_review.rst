Mutarex-SSP design review
=========================

Each row is a fault shown with a concrete case, with the change made to the design or the reason for none, and the test or run that covers it. Rows DR-1 to DR-11 come from the review of the specification before design work, rows R2-1 to R2-6 from a second reading of it, rows DR-12 and DR-13 from the review of the register-group clock gating of release 1.1, rows DR-14 to DR-18 from the review of the ECO readiness of release 1.2, rows DR-19 to DR-23 from the review of the 150 MHz grade of release 1.3, and rows DR-24 to DR-28 from the review of the compact derivative of release 1.4. In this table a covering test or run is named only once it exists and passes. The reviews of the wide-ring derivative of release 1.5 and of the hand-off hardening of release 1.6 follow in sections of their own. Runs are those of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - DR-1
     - A core reset alone in mid-traffic while a display holds credits. A counter cleared to 0 waits for credits that the link layer does not resend, a counter restored to the grant overruns the link buffer by the words still unconsumed, and a packet cut by the reset never gets outD_last.
     - Serious
     - The link layer's credit state is reset with core_rst_n. A packetizer starts with no credits, and the link layer grants at least 16 after reset.
     - core_reset run, with the link model reset together with the core, an access in the first cycle after, and a whole frame with credit accounting
   * - DR-2
     - chunk_size 3 gives each slice a capacity of 6 bytes, so in_ready falls and does not rise again. chunk_size 5 puts three slices in one word and misroutes bytes under a valid CRC. S above NUM_SLICES, or more than NUM_SLICES/4 slices on a display, is accepted.
     - Serious
     - The PPS and map are checked at PPS word 15. A failing frame is discarded with in_ready high up to the next in_sof, and FRAME_REJECTED and REJECT_CAUSE are set.
     - errors run with chunk_size 3, 5 and 7, S = NUM_SLICES + 1, NUM_SLICES/4 + 1 slices on one display and a ring overflow, each followed by a good frame
   * - DR-3
     - ENABLE written during BIST lets the writers drive A_MEN while A_BIST_EN is high and sends BIST patterns as chunks with a valid CRC. BIST started just after ENABLE is cleared cuts the reads of a display that is still draining.
     - Serious
     - BIST starts only while ENABLE is 0 and the datapath is idle. ENABLE is refused while BIST runs and in the cycle after. Each refusal sets a status bit.
     - mbist run, with ENABLE written during BIST and BIST started while a display drains
   * - DR-4
     - BIST reads are launched by A_BIST_CLK, but the macro's Liberty times A_DOUT from A_CLK only, so a late A_BIST_CLK branch goes untimed. A compare on A_DOUT takes about 1.3 ns, which with the flop's setup exceeds the 1.4 ns left after the derated access.
     - Serious
     - A_CLK and A_BIST_CLK of a macro are one net. The collar compares the capture register one cycle after the read.
     - mbist-mode timing at the slow and fast corners in the whole sign-off run, and the memory BIST check on the final netlist
   * - DR-5
     - The packetizer's gate closes one cycle after the CRC word, so credits returned four or five cycles later are lost, two a line with a grant of 8. Display 0 stops after line 4, its slices fill, the stall flag rises and all four displays stop. outD_valid can also stay high with its clock stopped.
     - Serious
     - The credit input flops, the credit counters and the outD_valid and outD_last flops are ungated. A gate's enable is true in each cycle in which a register behind it loads.
     - workload run with credits returned after a fixed delay, on the RTL, and the own checks on the synthesized and final netlists
   * - DR-6
     - The high 32 bits of a 64-bit read reach the port at k+5, so there is no spare cycle. An added transfer stage, or a request held one cycle for a bank conflict, moves that half to k+6, beyond the five cycles that the link layer counts on.
     - Serious
     - Latency is counted per 32-bit word, and no stage may be added. The writer announces its banks during k-1, and a request is not held once loaded.
     - assertion in the packetizer that both words of each read reach the port within five cycles, in every bench run, and sign-off timing of the routed layout
   * - DR-7
     - Drains returned through pipeline registers reach the stall flag three or more cycles late, while the acceptance of the next word depends on them within one cycle.
     - Serious
     - A drain is registered once at the packetizer and enters the fullness adders directly, with about 4 ns for the 2 mm path.
     - assertion in the rate model that each slice's fullness follows the bytes written and drained cycle by cycle, in every bench run, and sign-off timing of the routed layout
   * - DR-8
     - A workload that returns a credit in every cycle gives each display about 747 unearned credits a line, so a counter sized to the link buffer wraps, or hides the credit loop if it saturates.
     - Minor
     - The link model grants 16 credits and returns one for each word received, after a fixed delay.
     - workload run, in which the link model checks that credits never exceed the grant
   * - DR-9
     - March C- on all twelve macros at once draws about 93 mW of SRAM power, about three times full load, and the grid sized for 2% at 1.25 times full load would drop 4 to 6%.
     - Serious
     - BIST tests one display's three macros at a time, about 23 mW.
     - memory BIST power of the own power check on the final netlist, below full load
   * - DR-10
     - SRAM input hold at the slow corner is up to 1.05 ns on A_DIN and A_BM and 0.85 ns on A_ADDR. A west-column pin 10 um from its writer sees about 0.34 ns of data delay, about -0.8 ns of slack, on 600 to 1,000 pins.
     - Minor
     - The macro clock pins are scheduled about 0.3 ns ahead of the mean flop arrival, and about 1,000 delay cells for the rest are in the size estimate.
     - hold at the slow and fast corners in the whole sign-off run, and the clock tree check at every flop and macro pin
   * - DR-11
     - The locked ceiling of 64,000 cells is twice the required 32,000, so the size check alone passes a netlist far larger than required.
     - Minor
     - None, and no miss. The ceiling bounds synthesized cells and is twice the estimate because synthesis settings alone move the count by half. The estimate of about 32,000 is compared with the placed cell count, and NUM_SLICES is set to come nearest to it (32,003 placed at 20 slices).
     - sizing record, with the synthesized and placed cell count for each NUM_SLICES tried, and the size check of the whole sign-off run
   * - R2-1
     - A new frame whose PPS or map differs arrives while the previous frame's lines are still buffered because a display is short of credits. The new sizes could overflow the ring and give the old packets the new length.
     - Serious
     - When S, chunk_size, slice_width or the map of slices 0 to S-1 differs, in_ready is held low after PPS word 15 until the datapath is idle. The new configuration then switches in all units at once.
     - registers run, with a new configuration while display 0 still holds the previous frame's line
   * - R2-2
     - A frame that ends inside a line (early in_sof), or ENABLE cleared inside a line, leaves the parser and the packetizer disagreeing on the line length, or keeps the datapath from becoming idle so that BIST is always refused.
     - Serious
     - The unfinished line is completed with zero bytes for each display that has slices, while in_ready is low. An input error also sets its status bit (SOF_EARLY or EOL_ERROR).
     - errors and mbist runs, with lines cut by an early in_sof and by ENABLE cleared and then BIST started
   * - R2-3
     - A register-port reset during a write tears the core's view of address and data.
     - Serious
     - The capture flops have no reset, the core completes any request it has synchronized, and the port takes no new request until the core side is idle.
     - reg_reset run, with a register-port reset at each step of a MAP write
   * - R2-4
     - If the shift constraints fix scan_en, the capture paths between the register port's flops and the core are timed in no mode.
     - Serious
     - The shift constraints hold test_mode at 1 and leave scan_en free, so shift and capture paths are both timed at 40 ns.
     - shift-mode timing at the slow and fast corners in the whole sign-off run
   * - R2-5
     - A credit pulse that arrives while the packetizer is still in reset is lost.
     - Minor
     - The link layer must not send a credit before the ninth core_clk edge after core_rst_n rises, as the Mutarex-SSP integration notes, section Resets, require.
     - core_reset run, with a credit at the ninth edge after core_rst_n rises
   * - R2-6
     - A one-display workload in which the shared units are busy half the time gives about 50% of full-load power, over the 40% limit.
     - Serious
     - The one-display workload is one display at its full-load bit rate, one input word in four cycles, and every gate, those of the shared units included, closes between words. The clock tree's taps and branch drivers, which toggle at every edge whatever the gates do, are kept small.
     - one-display power of the own power check on the final netlist with extracted parasitics
   * - DR-12
     - Memory BIST, display 0, element r0 w1, bank 0 row 0. The collar reads the capture register two cycles after A_BIST_MEN, but a capture gate enabled only by functional reads stays closed in BIST, because the datapath is disabled. The collar then compares the last word read before BIST, so a good macro fails, or a stale word that matches passes a faulty one.
     - Serious
     - A bank's read flag, and with it the bank's capture gate, is set by a BIST read of that macro as by a functional read. A display's collar gate is open at bist_clear and from the rise of its bist_select until its last compare has set the fail flag.
     - BIST check on the final netlist, with all twelve macros passing, and with one stuck bit in a macro of each display, which fails that macro alone
   * - DR-13
     - The one-display ratio was measured with display 0 alone, whose three macros lie in one logic channel. The macros of displays 1 and 2 span two channels, so their write buses are about twice as long and more wire switches for each word. The margin and the aim of 36% covered display 0 only.
     - Serious
     - The one-display workload is run with each display alone in turn, and the worst display is the figure held against the 40% limit and the 36% aim.
     - one-display power of each display alone, on the final layout's extracted parasitics, before and after the register-group gating
   * - DR-14
     - The registers run reads addresses 0 to 12 and expects 0 from the unlisted 0x0C, and writes 0x0C as an unlisted address. With the ID register there, the read returns the block code and release, so the run fails on the RTL and both netlists. A metal fix at revision 1 also fails against a model that does not know it.
     - Serious
     - The interface specification, the reference model and the testbench change with the ID register. The model takes METAL_REVISION from the package that the RTL reads, and the unlisted-address probe moves to 0x0D.
     - registers run on the RTL and both netlists, reading each ID field; the ECO drill's bench runs at metal revision 1
   * - DR-15
     - Spare flops on no chain make the scan shift check fail, and as scan cells they make the floorplan check's chain count fail. Clocking them from the ungated tree to stitch them would cost about 0.1 mW, half a point of the idle and one-display ratios.
     - Serious
     - Spare flops keep their clock, data and scan inputs tied and stay on no chain. The scan shift and floorplan checks leave them out by name, and still fail on a functional flop that is on no chain.
     - scan shift of all eight chains on the final netlist; self-test cases with a functional flop taken off its chain, which fail both checks
   * - DR-16
     - A metal fix that uses a spare flop adds a clock sink, which the frozen clock tree rejects. A leaf that already drives eight sinks breaks the fanout limit, and a flop on another gate's branch than its RTL register fails equivalence.
     - Serious
     - The used flop is joined to a leaf of the clock branch that its RTL register has, with fanout below eight, and is listed as an exception of the frozen clock tree with that reason. The ECO stage measures insertion, skew and fanout at the new sink.
     - the ECO drill's sign-off (frozen, equiv, electrical, timing) and the stage's own sink check
   * - DR-17
     - Release 1.1 leaves about 2,900 um2 below the 53.5% top of the utilization window. Spares at 1% of the standard-cell area, about 5,900 um2, would put the final layout at 53.6% and fail the floorplan check. Lowering the ECO hold margin to pay for them had left sign-off hold at +0.089 ns before.
     - Serious
     - The correlation of the flow's extraction with sign-off's comes first, and the hold margins stay at 0.1 ns until it gives the residual. Spare area comes from area recovery at its cause, at least 0.5% and aiming at 1%, and the outline stays.
     - floorplan check on the final layout with the spares; correlation record; sign-off hold against +0.118 ns
   * - DR-18
     - The drill's rerouted nets reach spare gates up to 200 um away and can break the antenna rule, whose only repair adds a diode cell, which frozen base layers reject. A hold miss on a new short path has no delay cell to take. The reroute also moves neighbouring wires and clock trunks, which shifts hold on untouched paths.
     - Serious
     - Each cluster holds an antenna diode and a delay cell, which the ECO stage uses for these repairs alone. The base hold margin keeps an allowance for a metal fix, measured on the drill's rerouted paths.
     - the ECO drill's sign-off (antenna, hold at the fast corner, frozen base layers) and its run record
   * - DR-19
     - A 150 MHz configuration named like the 137 MHz one shares its rows in runs/signoff.csv, so the period (8.7%), the setup slack (about 0.63 ns against an allowance of 0.14 ns) and the power (about 9%) fail the record check in whichever grade ran second. The testbench runs at the design file's 7.299 ns, so the grade's power would be measured at 137 MHz. The drill's configuration proves a metal fix only at 7.299 ns, while its change took 0.569 ns from access_rdata[9].
     - Serious
     - signoff/mutarex_ssp_150.toml keeps its own name, names the design file designs/mutarex_ssp_150.json with core_clk at 6.667 ns, and holds the grade by a goal of period_ns at most 6.667. The drill has a configuration for each grade.
     - both configurations with --record and --release on one build; the drill's sign-off at 7.299 ns and at 6.667 ns (run record ECO drill)
   * - DR-20
     - A write stage added beside display 2's macros delays the write of the word held in cycle k-1 to cycle k+1, while busy_banks already announces the next word's bank for cycle k. The packetizer reads the bank being written, the single-port macro takes a read and a write in one cycle, and a wrong payload leaves with a valid CRC.
     - Serious
     - No write stage was needed, because the release 1.2 RTL meets 6.667 ns. The rule stands for any later one: an added write stage carries busy_banks and the ring count with it.
     - the chunk buffer's assertion that no bank is read and written in one cycle, in every testbench run on the RTL; the macro access check on the full-load workload on the RTL and on both netlists
   * - DR-21
     - Release 1.2 leaves about 8,259 um2 below 53.5%. Two 74-flop write slots for one display take about 9,400 um2, and the same on four displays about 37,600 um2 (about 54.4%). The hold buffers are no source, since trimming hold repair cost 0.076 ns at sign-off, the corrected extraction added 85 buffers, and faster data paths need more hold repair.
     - Serious
     - Fixes without new flops came first and sufficed. The timing repair at 6.667 ns took 3,149 um2 of repeaters and upsized cells, and no hold buffer was removed.
     - floorplan check at the trial and at final, with the area of each kind of cell in the run record 150 MHz grade: path classes
   * - DR-22
     - A local reset register for each display is an ordinary scan flop. A 0 shifted through it asserts RESET_B on about 895 flops and clears every chain segment through them, so scan shift fails. It also moves the display units' release from the third edge to the fourth, which the interface specification (Credits) does not allow.
     - Serious
     - No reset register was added. The reset fan-out to the gate enables was closed by buffering and sizing alone, so the test_mode bypass of the reset synchronizers and the release edges stay.
     - scan shift on the final netlist; the core_reset run of the locked testbench at both grades
   * - DR-23
     - Every class measured at a trial placement with ideal clocks misses the gate enables. A gate's clock pin arrives about 0.4 ns ahead of its flops, and about 0.76 ns for a macro's gate, so in_valid has about 3.1 ns to a gate enable, not 3.55 ns. At release 1.1 no gate enable was among the worst paths at placement (+0.84 ns), and the routed worst was a gate enable at +0.254 ns.
     - Serious
     - Data paths are judged at the trial placement, and gate enables and macro pins at the trial clock tree, each enable against its own gate's clock pin.
     - the trial's table of path classes in the run record 150 MHz grade: path classes, where only the clock tree showed the three failing classes

   * - DR-24
     - The plan's 1,980 x 1,320 um outline for the compact derivative was the core that 65% needs, given as the die. With the block's core margins the core would be 1,956.96 x 1,304.10 um, and release 1.3's content 66.60% of it, outside 64.5% to 65.5%. The largest 3:2 die under the first limit of 2,640,000 um2 still gives 65.89%, so the window and the limit could not both hold.
     - Serious
     - Utilization is counted over the core. The core is 4,128 sites by 349 rows, 1,981.44 x 1,319.22 um (65.02% at the release 1.3 content), and the die 2,004.48 x 1,334.34 um (2,674,658 um2), under the locked limit of 2,700,000 um2.
     - the floorplan check with the derivative's outline and window at the placement and at final; the sign-off goal on die_area_um2 (run record Compact derivative)
   * - DR-25
     - A 65% layout that closes at 7.299 ns but misses 6.667 ns would be traded for a larger outline, which then fails die_area_um2 at 137 MHz as well. A pending row under mutarex_ssp_compact does not cover mutarex_ssp_compact_150, and the floorplan check's window had no place in the fallback.
     - Serious
     - The outline is decided at 137 MHz. A miss at 150 MHz alone would put only period_ns in the pending list under mutarex_ssp_compact_150 and keep the layout. An outline fallback would list die_area_um2 under both names and the window as a listed miss. Neither was needed.
     - both configurations of the derivative on one build with --release (run record Release 1.4)
   * - DR-26
     - Floorplans judged at global route with placed timing. At the release 1.3 trial the block read +0.431 ns at placement and -0.163 ns after the clock tree, and the compact moves exactly these paths, so an attempt could be counted closed, or spent as failed, on evidence about 0.6 ns off.
     - Serious
     - Each floorplan is judged at its trial clock tree with the planned macro lead, from the overflow of a global route, a congestion map and the path classes, each gate enable against its own gate's clock pin (make trial). The first trial read -1.548 ns there on the core reset.
     - the trial record of each floorplan (run record Compact derivative)
   * - DR-27
     - West of the centre channel about 315,000 um2 of cells meet about 580,000 um2 of rows at 65%, about the density of the 53% west strip when it overflowed, and writers 1 and 2 would each need a region longer than a macro column.
     - Serious
     - The specification gives an area budget for each part of the core and a track count for each channel, mouth and strip before the floorplan. Writers 1 and 3 stand in the east column. The macro order changed so that each display keeps its banks in one column and no write bus crosses the centre channel, after the block's order overflowed on 985 and 730 edges.
     - the region areas and the global route overflow of each attempt, and no overflow before detailed routing (run record Compact derivative)
   * - DR-28
     - The ECO drill's folder was build/CHANGE and the own checks' folder build/checks, so the two layouts shared them. The drill of the second layout could skip its ECO by file dates and sign off the first layout's result. The GDS carries its write time, so a byte comparison of the block's GDS can never pass.
     - Serious
     - Every folder of a layout, its checks, sign-off runs and ECO changes included, is under build/BLOCK, and each layout has its own drill configurations. The block is shown unchanged by its final DEF and by a layer XOR of its GDS (scripts/gds_xor).
     - the block's DEF compared with release 1.3's and its GDS XOR; the drill on each layout (run record Release 1.4)

Release 1.5 plan review
-----------------------

The plan of the wide-ring derivative was reviewed against the requirements for ordinary operation, for limits and mode changes, and for budgets, with the block's specification, RTL and constraints and the macro's datasheet, Liberty and behavioural model at hand. Three serious faults were shown, and each was confirmed in the RTL or the constraint files. The review also recomputed, and found sound, the five-cycle latency and word order of the two-cycle read, busy_banks and a read after a write, the BIST idle cycles (5,632 cycles per display), the ring and counter sizes, hold at the launch edge, the power of a BIST run (about 27 mW of SRAM power, against about 37 mW at full load) and the outline (a die of about 4.59 mm2, or 4.63 mm2 at 52.5% utilization, against the limit of 4.75 mm2). The covering runs are named before they exist and are marked until they have passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - DR-29
     - Four displays with one slice each at chunk_size 6,000 pass the derivative's check 6 (1,500 of 1,518 ring words). chunk_size is 12 bits wide from the parser on (frame_chunk_size, bytes_left, the chunk_size ports of the rate model and the packetizers, chunk_limit), so the units run at 1,904 bytes, cut the chunks in the wrong places and send bytes to the wrong displays under valid CRCs. A boundary case at five slices cannot show it.
     - Serious
     - chunk_size is 13 bits wide in the derivative (CHUNK_BITS) through the parser, the check 6 table (6,072 down to 1,214 bytes), the rate model's load value and assertions and the packetizer's chunk count, and the room counters have 14 bits.
     - the derivative's chunk_limit run, with check 6 both ways at 6,072 and 6,073 bytes on one slice and at the limit of five slices, 4,096 bytes on one slice, one slice on each display at 6,000 bytes and a stall at capacity, which passed with the derivative's other bench runs in the sign-off's bench check; the bench cases wide-chunk-bits-12 (chunk_size of 12 bits) and wide-chunk-bit-12-lost (bit 12 cleared at the parser's output), on which the chunk_limit run fails in four states (run record Surviving mutants and words after the last line, section Release 1.5). Not yet run: the two bench cases in two states.
   * - DR-30
     - Without the transfer register the CRC would take its word from the half select in the cycle in which the output register does, so the CRC remainder becomes an endpoint of the path from a west-column capture register, with about 2.4 mm of wire, the bank and half selects and a 32-bit CRC update. In the block high_pending to the remainder is already the packetizer's worst path (+0.610 ns at 7.299 ns at release 1.0), and the wire adds about 2.5 to 2.8 ns.
     - Serious
     - The CRC takes each payload word from the output register a cycle later, so the path across the die ends at the output register alone. The CRC word is the complement of the remainder updated with the word that the output register still holds, which keeps the block's packets. The budget of the path starts from the block's capture to transfer slack (Mutarex-SSP specification, section Capture to output path).
     - the derivative's bench runs, which compare every output word and CRC with the reference model and passed in the sign-off's bench check (run record Surviving mutants and words after the last line, section Release 1.5). Not yet run: the capture to output class and the class within a packetizer at the derivative's trial clock tree and final layout, and the display runs of the derivative.
   * - DR-31
     - Written into the shared func and mbist constraint files with a pattern like that of the A_DOUT capacitance line (u_buffer_*.u_bank_*.u_macro), the two-cycle exception also matches the 256x64 macros. The one-cycle read of the block and of the compact derivative would then be timed over two cycles, and their hand-off constraints would carry the relaxation. Restricted to the 512x64 cell, the same line matches nothing in those layouts, which the flow rejects.
     - Serious
     - The exception stands in a constraint file of its own, read only by the derivative's design file, flow setup, sign-off configuration and hand-off constraints, with a reason that cites the kit's behavioural model of the macro.
     - the view check, which counts the endpoints of each multicycle path in the hand-off constraints and requires the two-cycle read at 768 capture register inputs in the derivative's func and mbist constraints and no multicycle path in those of the block and the compact derivative at either grade, with the self-test cases views-read-exception (the exception written into the block's 137 MHz func constraints) and views-read-exception-cut (one capture register left out of the derivative's). Not yet run: the check on the views of the three layouts, and the two self-test cases.

Release 1.6 plan review
-----------------------

The plan of release 1.6, which hardens the hand-off of the three layouts, was reviewed against the requirements for ordinary operation, for limits and mode changes, and for budgets, with the Makefile, the spare, ECO, macro tie and view stages, the own check and bench case scripts, the sign-off configurations and the ID patches at hand. Four serious faults and one minor one were shown, and each was confirmed in the project's files. The review also recomputed, and found sound, the tie-off split (31 tied inputs a cluster in the block and the compact derivative and 30 in the wide-ring derivative, four TIELO a cluster, about 520, 480 and 630 um2, each layout within its utilization window and the compact derivative with about 3,600 um2 to spare), the kit's default_max_fanout of 8 and the tolerance of the sign-off's record check. Two weaker points were taken into the plan as well. The ECO stage repairs hold only below zero, so a hold drill on one clock leaf would place no delay cell, and the floorplan and clock tree checks find the tie-off net by its name. The covering runs are open until they have passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - DR-32
     - RELEASE 0x16 changes the release lines of the RTL's release package, which stand as context in the ECO drill's patch and in the metal revision and ID patches, and one ID patch deletes the 0x13 line. The drill applies its patch with git apply and the case script with patch --fuzz=0, so none of them applies, every drill sign-off stops before synthesis, and four expected ID values of the case script are written as numbers.
     - Serious
     - The patches of tests/cases and the drill follow the ID change, with their context clear of the release lines, and the case script takes the expected release from the release package.
     - Bench cases, 21 of 21 as expected in four states on the sources of commit 5eea1c8, with every patch of tests/cases applying (run record Release 1.6, Bench cases)
   * - DR-33
     - The constraints are written with the writer's date in their header, so a rebuilt comparison of the SDC files fails in every configuration and their MD5 cannot be reproduced. The drill configurations include the base design file and run in the drill's own tree, which holds no base views. A make target that wrote straight into handoff/ would compare each file with itself.
     - Serious
     - No handed-off file holds a date or a path. make writes the views to build/BLOCK/views, and a target of its own copies them into handoff/. The rebuilt check stands only in the five base sign-off configurations.
     - [[rebuilt]] passes with 10, 10 and 7 files compared in the five base sign-off runs on the fixed layouts (run record Release 1.6, section Sign-off of the fixed layouts)
   * - DR-34
     - The plan committed the final netlists of the three layouts (34,787 to 35,673 cells each), replaced at every new layout, while the repository holds no netlists, routed databases, GDS or SPEF.
     - Serious
     - Only the LEF abstract, the Liberty views and the constraints are committed. The netlist stays in the build folder, and the manifest of the integration notes gives its MD5 and make target.
     - Open
   * - DR-35
     - A lock that stops any second make on a build folder also stops the project's own sub-makes. The front checks call make on the same BLOCK, and make trial calls make path-classes, so the synthesis and placement check steps of CI and every trial clock tree would fail.
     - Serious
     - Only the top-level make takes the lock, its sub-makes share it, and it ends when its holder exits.
     - Run record Release 1.6, section Build folder lock (make trial itself not run)
   * - DR-36
     - The plan put sign-off's hold on reg_ack in the wide-ring derivative at +0.129 ns. That figure is sign-off's worst hold anywhere, on a BIST collar's read enable, and the flow read reg_ack at about +0.13 ns after the ECO stage and +0.091 ns after finishing, so the drop lies inside the flow, not between the flow and sign-off.
     - Minor
     - reg_ack's own hold is compared at the ECO and finishing stages and in sign-off, and the cause is fixed or recorded.
     - Run record Release 1.6, section reg_ack hold: the move is recorded with its cause and stays
