# Mutarex-SSP

Mutarex-SSP is a DSC 1.2 super-frame splitter for a four-display automotive serializer. It takes one 64-bit valid/ready byte stream whose slices tile up to four displays side by side, routes each slice's chunks to its display without decoding them, rewrites the picture parameter set and line sizes for each display, and sends each display's packets with a CRC-32 on a 32-bit credit-based stream. Twelve 256x64 single-port SRAM macros hold two lines for each display. The block is one flat layout in IHP SG13G2 that is signed off at two speed grades, 137 MHz and 150 MHz (slow corner, 1.08 V, 125 °C), with full scan in eight chains and a memory BIST controller behind a 25 MHz register port. A compact derivative, mutarex_ssp_compact, lays out the same block at 65% utilization in an 18% smaller outline for a chip with a smaller slot. A wide-ring derivative, mutarex_ssp_wide, holds two display lines of up to 6,072 bytes in twelve 512x64 macros at 137 MHz.

![Routed layout](runs/mutarex_ssp_routed.png)

## Release 1.5

Release 1.5 is signed off from commit da3c71d (build inputs of commit 8b217c7, whose only layout change is the wide-ring derivative's spare set; the block's and compact's layouts are those of commit b87708f, byte for byte). It adds the wide-ring derivative mutarex_ssp_wide. Frame check 6 refuses a display whose two lines do not fit its ring of 750 words, so no display line of the block can be longer than 3,000 bytes. The derivative has the block's units, ports, pin edges, register map, NUM_SLICES (20) and targets at 137 MHz, with an RM_IHPSG13_1P_512x64_c2_bm_bist macro in each of the twelve banks. Each display's ring holds 1,518 words, so check 6 accepts n x chunk_size up to 6,072 bytes, and the ID register reads 0x5357_1500. The block and the compact derivative are built from the same commit and are unchanged.
- RTL: one RTL serves the three layouts. The shared units take the ring rows, the row and ring-count widths, the chunk_size width (13 bits in the derivative), the read cycles and the ID as parameters whose defaults are the block's values, and both top modules include the same body. The derivative's SRAM wrapper is a file of its own, because a parameter-selected macro would need a generate scope that renames the block's macro instances. The block's synthesized netlist is byte for byte that of release 1.4 (MD5 09d739ee4c9303577fb876c7252b3623), and its final DEF keeps the MD5 e44737b11b3160269e1fcb620ba13df9 (the compact's cce1bf14a0bd26928e5e7a39ab46030d).
- Two-cycle read: clock to A_DOUT of the 512x64 macro is 6.42 to 6.73 ns at the slow corner, so the capture register loads at the second edge after the macro samples a read, and the transfer register is removed so that a read still reaches the port in five cycles. The CRC takes its word from the output register. BIST leaves an idle cycle after each read of March C-'s last element, so that no macro is read on two consecutive edges (22,606 cycles a run). The multicycle exception stands in constraints/wide_read.sdc, which only the derivative reads (Mutarex-SSP specification, section Wide-ring derivative; integration notes, for the behavioural-model assumption it rests on).
- Verification: the testbench and reference model run each design at its own sizes. The derivative adds the chunk_limit run (check 6 at its boundary both ways on one and on five slices, and a stall at capacity) and the row_wrap run. A model of the 512x64 macro whose A_DOUT settles only in the second cycle makes a one-cycle read visible at the ports. Bench cases for the two-cycle read, the BIST gap, the row wrap, the room counter's top bit, chunk_size bit 12 and both check 6 limits each fail their run (runs/mutants.rst, section Release 1.5).
- Layout: three floorplans were judged at their trial clock trees (runs/wide.rst). Each display keeps its three banks in one column as in the compact derivative, writers 1 and 3 stand in the east strip beside a 40 um lane, and the routing stage keeps the compact's reserve.
- Scan chains (commit b87708f): each chain begins and ends on a core_clk flop. The first release run's build began chain 3 on the register port's reg_rdata[7], which made scan_in[3] a crossing into reg_clk; its bound ignores clock latency, while the Liberty view folds the block's reg_clk insertion into the arc, so the view read that path 405 ps late at the slow corner and the view check failed. With the new rule the view check passes, and the block's and compact's chains, which already began and ended on core_clk flops, are unchanged to the byte (runs/wide.rst, section The view check: a chain that began in reg_clk).

| Figure | Block, release 1.4 layout | Wide-ring derivative, commit 8b217c7 |
|---|---|---|
| Die, core | 2,211.84 x 1,474.20 um (3,260,693 um2) | 2,624.64 x 1,750.14 um (4,593,487 um2), core 2,601.60 x 1,735.02 um |
| Utilization with the spares, standard-cell area | 53.22%, 581,428 um2 | 52.78%, 581,316 um2 (35,538 cells) |
| Setup slack at 7.299 ns, sign-off | +0.931 ns | +0.247 ns (a BIST collar's expect_delay to its fail flag) |
| Hold slack, fast corner, sign-off | +0.132 ns | +0.129 ns |
| core_clk insertion and skew, slow corner, flow's extraction | 1.554 to 2.098 ns, 0.544 ns | 1.576 to 2.078 ns, 0.502 ns |
| Idle, worst display alone, memory BIST (share of full load) | 11.3%, 38.1%, 25.5% | 11.1%, 37.3% (display 2), 24.1% |
| Spare clusters | 24, 1.11%, farthest flop 193.4 um | 29 of one flop and 16 gates, diode and tie cells, 1.10%, farthest flop 191.5 um |
| Scan chains | 579 to 580 flops | 563 to 564 flops |
| Power at full load, sign-off, typical corner; IR drop VDD, VSS | 24.49 mW; 0.53%, 0.53% | 27.22 mW; 0.59%, 0.54% (0.73% on VDD at 1.25 times) |
| Memory BIST run, sign-off power and drop | | 7.87 mW; 0.49%, 0.37% |
| Mutants, general and control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Coverage, lines and branches | 99.66%, 97.79% | 99.67%, 97.80% |

- Spares (commit 8b217c7): the derivative's 29 clusters, the least number that keeps every flop within 200 um, each keep every gate kind of the block's set with one flop in place of two and a second nand2 and nor2 (219.55 um2 a cluster). The spares fell from 1.33% to 1.10% of the standard-cell area (Mutarex-SSP specification, section Spares of the derivative; runs/wide.rst, section Spares at about 1.1%).

`make signoff` on a fresh clone of commit 8b217c7 with an empty build folder built the three layouts, ran every own check of each and signed off the five configurations: 74 steps passed and 1 failed, in 2 hours 26 minutes on eight threads beside other runs. The failed step is the derivative's sign-off, whose only failing check was the record (excepted_endpoints 12,836 against the 12,830 of the rows then committed), since the clone's commit predates the derivative's new rows. `signoff run --record` on the main checkout's build of the same commit wrote those rows (SIGNOFF PASS, 29 checks, commit da3c71d), and the clone's 16 figures equal them one for one. The other four configurations gave SIGNOFF PASS with the record check passing. The three final DEFs equal the main checkout's build; the block's and compact's keep release 1.4's MD5 sums (e44737b1..., cce1bf14...). The derivative's ECO drill reached SIGNOFF PASS on the new layout (spare_1_flop_0 and five spare gates, 15 nets routed again). `signoff run --release` gave SIGNOFF PASS (30 checks, record 18 of 18) for the derivative on the main checkout's build of commit da3c71d; for the four others it passed on the build of commit 7c72fbb, whose layouts are these byte for byte, and was not run again. The bench cases were not run again for this commit (RTL and testbench unchanged since commit b87708f: 19 of 21 as expected in two states, 21 of 21 in four). The record is runs/release_1_5.rst, which keeps the first and second runs.

The derivative's own checks passed on the release clone's build: insertion 1.576 to 2.078 ns and skew 0.502 ns, the floorplan check with its outline and window (52.78%), eight chains of 563 and 564 flops shifted on the final netlist, memory BIST in 22,630 cycles with stuck bits in the lower and upper rows failing their macros alone, the macro access check with the two-cycle assertions on the RTL and both netlists, equivalence from a reset, the reset check, the display runs, the power ratios and the view check (768 capture registers under the two-cycle read). A memory BIST run takes 7.87 mW and drops 0.49% on VDD (sign-off's power and drop with that run as the workload).

The block's mutation draw moved with the RTL's new text, and a new survivor (a room counter's top bit) is caught by a longer limits run, which restores 29 of 30 and 19 of 20.

Open with release 1.5:

- The bench cases in two states: 19 of 21 end with their expected line. wide-chunk-bit-12-lost and wide-bist-no-gap stop earlier on an assertion of the RTL (the room bound and the two-cycle read's no-consecutive-read rule), which catches the fault but prints no BENCH line, so the case script counts them as failed (runs/mutants.rst). In four states all 21 end as expected.
- The view check compares each port group's worst path only, so a crossing from a port hidden behind a worse path of the same group would not be seen (Mutarex-SSP checks, section Hand-off views).
- The derivative carries 29 spare flops, one a cluster, against the block's 48; a metal fix that needs more new registers near one place than the clusters there hold needs a new layout.
- The corner under display 3's bank 1 at the east mouth of channel 2 is the derivative's tightest routing place: the trial's global route overflows there by 2 edges and only the routing stage's repair clears it.
- The derivative's setup margin moves with small input changes: +0.300 ns (first release run), +0.131 ns (new chain order, drain class), +0.247 ns (new spare set, BIST collar).
- The items of release 1.4 stay open.

## Release 1.4

Release 1.4 is signed off from commit 39e7bfe. It adds the compact derivative mutarex_ssp_compact: the release 1.3 block, with the same RTL, macros, ports, pin edges and targets, laid out at 65% utilization in a 2,004.48 x 1,334.34 um die (core 1,981.44 x 1,319.22 um), 18% less die area than the block's 2,211.84 x 1,474.20 um. The block's layout stays as it is and is built from the same commit. The RTL and the ID register (release field 0x13) are unchanged. The reason is a cost-down chip with a smaller slot for the splitter.

- Flow: the stages and their shared steps are in flow/stages and the procedures in flow/lib, and each layout's own settings in flow/BLOCK (make takes BLOCK, mutarex_ssp by default). Every folder of a layout, its checks, sign-off runs and ECO drill included, is under build/BLOCK. The block rebuilt from the new flow gives release 1.3's final DEF byte for byte and a GDS with no XOR difference on any of its 36 layers (scripts/gds_xor).
- Floorplan: three floorplans were judged at their trial clock trees (`make trial`). The block's macro order overflowed global routing on 985 and 730 gcell edges, where the write buses of all four displays crossed the centre channel. With each display's three banks in one column (west column displays 0 0 0 2 2 2, east column 1 1 1 3 3 3) no write bus crosses it and the trial overflowed on 5 edges. The core reset synchronizer stands at the clock spine's hub, the routing stage keeps a smaller reserve of Metal2 to Metal4, and after the gates move beside their loads the scan enable tree is built again and long gate enables are buffered (runs/compact.rst, Mutarex-SSP specification, section Compact derivative).
- Sign-off: signoff/mutarex_ssp_compact.toml (137 MHz) and signoff/mutarex_ssp_compact_150.toml (150 MHz, goal period_ns at most 6.667) sign off one build with the locked limits of the derivative (die area at most 2,700,000 um2). `make signoff` builds and signs off both layouts at both grades beside the own checks of each. DR-24 to DR-28 are in doc/design_review.rst.
- Hand-off views: the constraints of each mode are now written at each grade, mutarex_ssp_MODE_137.sdc and mutarex_ssp_MODE_150.sdc, for both layouts, and the view check reads their periods (doc/integration.rst, section Hand-off views).

`make signoff` on a fresh clone of commit 39e7bfe with an empty build folder gave SIGNOFF PASS for all four configurations (29 checks each, the kit's extra DRC rules included) and passed every own check of both layouts: 51 steps passed, 0 failed, 0 open, in 59 minutes on eight threads. `signoff run --record` for the four on that build passed and left runs/signoff.csv unchanged, and `signoff run --release` passed for all four (29 checks each). The ECO drill reached SIGNOFF PASS at both grades on both layouts of that build (spare_0_flop_1 and five spare gates, 15 nets routed again, figures as on the base). The bench cases passed in two-state and four-state (12 cases each), and the self-test gave 25 cases failing as they must. `.ci/run` passed on a clean clone of commit b4d77a5 with an empty HOME in 8 minutes (16 passed). Commit b4d77a5 adds the hold cell report (`make hold-cells`), which changes no build step, and later commits change documents and run records only. The record is runs/release_1_4.rst.

| Figure | Block, release 1.3 layout (commit 39e7bfe) | Compact derivative (commit 39e7bfe) |
|---|---|---|
| Die, core | 2,211.84 x 1,474.20 um (3,260,693 um2), 2,188.80 x 1,459.08 um | 2,004.48 x 1,334.34 um (2,674,658 um2), 1,981.44 x 1,319.22 um |
| Utilization with the spares | 53.22% | 65.36% |
| Standard-cell area, cells | 581,428 um2 | 590,270 um2, 35,673 cells |
| Setup slack at 7.299 ns, sign-off | +0.931 ns | +0.817 ns |
| Setup slack at 6.667 ns, sign-off | +0.299 ns | +0.185 ns |
| Hold slack, fast corner | +0.132 ns | +0.117 ns |
| core_clk insertion and skew, slow corner | 1.554 to 2.098 ns, 0.544 ns | 1.695 to 2.226 ns, 0.531 ns |
| Spare clusters | 24, 1.11%, farthest flop 193.4 um | 22, 1.00%, farthest flop 190.9 um |
| Hold delay cells | 1,803 (16,270 um2) | 2,332 (21,334 um2) |
| Standard-cell power at full load, 137 and 150 MHz | 16.533 mW, 18.090 mW | 17.761 mW, 19.435 mW |
| Idle, 137 and 150 MHz | 11.3%, 11.2% | 10.7%, 10.6% |
| Worst display alone, 137 and 150 MHz | 38.1%, 38.0% (display 1) | 37.3%, 37.2% (display 2) |
| Power at full load, sign-off, typical corner | 24.49 mW, 26.68 mW | 25.65 mW, 27.95 mW |
| IR drop at the 150 MHz full load, VDD and VSS | 0.58%, 0.58% (0.73% at 1.25 times) | 0.77%, 0.69% (0.97% and 0.87% at 1.25 times) |
| Scan chains, memory BIST | 579 to 580 flops; March C- at 6.667 ns, 10,378 cycles | 579 to 580 flops; March C- at 6.667 ns, 10,378 cycles |
| Equivalence, reset check, display runs, macro access | pass | pass |
| ECO drill, 137 and 150 MHz | SIGNOFF PASS, SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS |

The derivative's full-load standard-cell power is 7.4% above the block's, almost all of it in the parser's combinational logic, which drives its words to writers 1 and 3 in the east column (2.403 mW against 1.211 mW at 150 MHz). Its 529 more hold delay cells end mostly at the macros' data inputs (185 more) and in logic ahead of registers (283 more), counted by `make hold-cells` (runs/compact.rst, section Final figures beside the block).

Open with release 1.4:

- The derivative's 150 MHz margin is +0.185 ns at sign-off, on a drain count's path from a packetizer to the stall flop. The flow's extraction read it at -0.019 ns until the ECO stage's repair margin was raised to 0.15 ns for the derivative.
- The derivative has 22 spare clusters (1.00% of the standard-cell area) against the aim of about 1.1%, with every flop within 200 um of one. The cluster count is the smallest that keeps every flop within 200 um; no layout with more clusters was tried.
- The routing stage's reserve of Metal2 to Metal4 was lowered for the derivative in five steps, each of which moved a one- or two-track overflow rather than removing it (runs/compact.rst). Detailed routing then finished with no violation, but the west strip at the mouth of channel 0 is the derivative's tightest place.
- The items of release 1.3 stay open.

## Release 1.3

Release 1.3 is signed off from commit 19d1985 at both speed grades. It adds a 150 MHz grade (6.667 ns) to the 137 MHz one, from the same layout in the same outline, with nothing changed at the ports or in the function. The ID register's release field is 0x13. The reason is that release 1.2 signed off at 137 MHz with 0.215 ns of setup slack, so a chip that runs its input stream at 150 MHz (9.6 Gbit/s) could not use it.

- Constraints and configurations: the SDC files take core_clk's period in the func and mbist modes, and the crossing bounds of one core period, from CORE_PERIOD_NS. The flow closes at 6.667 ns. signoff/mutarex_ssp.toml times 7.299 ns as before, and signoff/mutarex_ssp_150.toml times 6.667 ns with its own name, its own design file (designs/mutarex_ssp_150.json, written from design.json by scripts/design_grade) so that the testbench and its power run at 150 MHz, and a goal of period_ns at most 6.667. Both sign off the same build. The own checks take their grade from GRADE (memory BIST at 6.667 ns by default, power at both grades).
- Trial and fixes: the release 1.2 layout timed at 6.667 ns missed by 0.370 ns (flow extraction) with 253 failing endpoints. The release 1.2 RTL synthesized and placed at 6.667 ns met every path class with 0.43 ns or more, and the trial clock tree showed three failing classes, all into clock gates or the stall flop (reset to the collar gates -0.163 ns, drain to its gate -0.155 ns, drain to in_ready -0.105 ns), each a driver too weak for its load. The flow's repair at the tree, routing and ECO stages closed them with repeaters and sizing, so no register, pipeline stage or reset register was added (runs/speed_grade.rst, `make path-classes`). The fixes took 3,149 um2.
- New check: the macro access check runs the full-load workload with a probe on every macro and fails on a macro read and written in one cycle, on the RTL and both netlists (DR-20). The specification has a section Speed grades with the budgets at 6.667 ns, and the interface specification and integration notes give what a chip gets at each grade. DR-19 to DR-23 are in doc/design_review.rst with their runs.

`make signoff` rebuilt commit 19d1985 from a fresh clone with an empty build folder and gave SIGNOFF PASS for both configurations (30 checks each, the kit's extra DRC rules included) with every own check passing: 27 steps passed, 0 failed, 0 open, in 19 minutes on eight threads. `signoff run --record` for both on the same build passed and left runs/signoff.csv unchanged, and `signoff run --release` passed for both (30 checks each). The self-test gave 24 cases failing as they must. `.ci/run` passed on a clean clone of commit 8f15388 with an empty HOME in 5 minutes (12 passed). The record is runs/release_1_3.rst, and later commits change documents and run records only. The ECO drill on the release layout used the same spare flop, five spare gates and one tie move as on release 1.2, routed 15 nets again, changed no base cell, and reached SIGNOFF PASS with its configuration for each grade. Its change took 0.571 ns of setup from access_rdata[9], which kept 2.383 ns at 6.667 ns (runs/eco_drill.rst).

| Figure | Release 1.2 (41a1469) | Release 1.3 (19d1985) |
|---|---|---|
| Setup slack at 7.299 ns, slow corner | +0.215 ns | +0.931 ns |
| Setup slack at 6.667 ns, slow corner | -0.42 ns (the release 1.2 layout on sign-off's parasitics) | +0.299 ns |
| Hold slack, fast corner | +0.124 ns | +0.132 ns |
| core_clk insertion and skew, slow corner | 1.684 to 2.192 ns, 0.508 ns | 1.554 to 2.098 ns, 0.544 ns |
| Utilization | 53.24% | 53.22% |
| Cells, synthesized and final | 26,848 and 34,944 | 26,911 and 34,787 |
| Spare clusters | 24, 6,445 um2, farthest flop 192.7 um | 24, 6,445 um2, farthest flop 193.4 um |
| Standard-cell power at full load, slow corner, 137 MHz | 16.522 mW | 16.533 mW |
| Idle and worst display alone, 137 MHz | 11.3%, 37.6% (display 1) | 11.3%, 38.1% (display 1) |
| Standard-cell power at full load, 150 MHz | not measured | 18.090 mW |
| Idle and worst display alone, 150 MHz | not measured | 11.2%, 38.0% (display 1) |
| Memory BIST, total power | 25.6% | 25.5% at 137 MHz, 25.4% at 150 MHz |
| Power at full load, sign-off, typical corner | 24.50 mW | 24.48 mW at 137 MHz, 26.68 mW at 150 MHz |
| IR drop, VDD and VSS, sign-off at full load | 0.58%, 0.53% | 0.53%, 0.53% at 137 MHz; 0.58%, 0.58% at 150 MHz (0.73% at 1.25 times) |
| Scan chains | 579 to 580 flops | 579 to 580 flops |
| Memory BIST on the final netlist | passes at 7.299 ns | passes at 6.667 ns and 7.299 ns, stuck bits fail their macro alone |
| Equivalence, reset check, display runs | pass | pass |
| Coverage, lines and branches | 99.66%, 97.79% | 99.66%, 97.79% |
| Mutants, general and control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |

The worst display alone at 137 MHz rose by 0.44 points (6.214 to 6.291 mW of display 1's run against 16.522 and 16.533 mW at full load), within the 0.5 points allowed. The 137 MHz setup slack rose by 0.72 ns because the layout now closes at 6.667 ns.

Open with release 1.3:

- The 150 MHz grade has +0.299 ns of setup slack at sign-off. A metal fix at that grade has the slack of the class it touches, 0.24 to 0.35 ns in the tightest classes on the flow's extraction, against 0.9 ns or more at 137 MHz (runs/eco_drill.rst).
- The hold delay cells fell from 2,357 to 1,879 with the new layout. None was removed to make room, and the cause was not analysed.
- The items of release 1.2 below stay open: survivors 23 and 99 argued, not proved; the ECO stage's spare-diode antenna repair never ran and its delay-cell hold repair only with a forced margin; spare tie-off nets drive up to 31 pins; short-net capacitance over sign-off's; density rules not run; the abstract obstructs all layers; SCIP for the cluster sites.

## Release 1.2

Release 1.2 is signed off from commit 41a1469. It makes the block ready for a first metal fix, with one register added to the map and nothing else changed at the ports. The reason is that release 1.1 had no spare cells, software could not tell one revision of the block from another, and the flow's extraction disagreed with sign-off's on long nets.

- Extraction: the flow's extraction now takes the via resistance of the kit's technology LEF, where the platform's RC settings had left a tenth of it in the database, so long clock nets had about a third of sign-off's resistance. On the same layout the flow's fast-corner hold of the 100 worst endpoints now lies within 13 ps of sign-off's, against up to 57 ps before (runs/correlation.rst, `make correlate`). The hold margins of 0.1 ns stay, and the record shows what they cover.
- Spare cells: 24 clusters of 17 tied cells each (inverters, NAND2, NOR2, AND-OR, OR-AND, MUX2, XOR2, buffers, a delay cell, an antenna diode, TIEHI, TIELO and two scan flops with reset), placed after global placement so that every flop has a cluster within 200 um, 6,445 um2 or 1.11% of the standard-cell area (Mutarex-SSP specification, section Spare cells). Area recovery made room for them inside the frozen outline: the macros' 1,548 tied pins share 204 tie cells where each had its own, the scan-enable tree and the routing stage's setup repair no longer size cells beyond need, and the ECO stage takes cells down one size where slack allows (runs/spares.rst).
- ID register at 0x0C: block code 0x5350, release 0x12 and a metal revision whose bits each have a TIEHI and a TIELO side by side, kept through synthesis and layout, so that a metal fix sets a bit by moving one connection (interface specification, section Registers). The reference model takes the revision from the package that the RTL reads.
- Metal-only ECO stage: `make metal-eco CHANGE=FILE.patch` applies a change to a copy of the tree, resynthesizes it, maps the changed registers' logic onto free spares, routes only the touched nets, and writes its own database, GDS and netlist; `make metal-eco-signoff` signs it off from the patched tree with the base layers, pins, outline and clock tree frozen (specification, section Metal-only ECO; integration notes, section Metal fixes).
- Test-mode sequence: test_mode changes only with both clocks stopped (interface specification, section Test), and the testbench now keeps to it, with an assertion that fails a run that does not.

`make signoff` rebuilt commit 41a1469 from a fresh clone with an empty build folder and gave SIGNOFF PASS (30 checks, the kit's extra DRC rules included) with every own check passing: 22 steps passed, 0 failed, 0 open, in 21 minutes on eight threads. `signoff run --record` on the same build passed and left runs/signoff.csv unchanged, and `signoff run --release` passed (30 checks). `.ci/run` passed on a clean clone of commit c4d6c41 with an empty HOME in 5 minutes (9 passed). The record is runs/release_1_2.rst, and later commits change documents and run records only. The ECO drill (tests/cases/eco_drill.patch, never shipped) raised the metal revision to 1 and added a sticky flag at STATE bit 9 on that layout. It used one spare flop, five spare gates and one tie move, routed 15 nets again, changed no base cell, and reached SIGNOFF PASS with its own configuration, the testbench passing on its netlist at metal revision 1, both on the layout of the release commit in its fresh clone and before it (runs/eco_drill.rst).

| Figure | Release 1.1 (1b1678e) | Release 1.2 (41a1469) |
|---|---|---|
| Setup slack, slow corner | +0.254 ns | +0.215 ns |
| Hold slack, fast corner | +0.118 ns | +0.124 ns |
| core_clk insertion and skew, slow corner | 1.459 to 1.978 ns, 0.519 ns | 1.684 to 2.192 ns, 0.508 ns |
| Utilization | 53.4% | 53.24% |
| Cells, synthesized and final | 26,833 and 35,300 | 26,848 and 34,944 |
| Standard-cell power at full load, slow corner | 16.329 mW | 16.522 mW |
| One display, worst display alone | 38.0% (display 1) | 37.6% (display 1) |
| Idle | 11.5% | 11.3% |
| Memory BIST, total power | 25.9% | 25.6% |
| Power at full load, sign-off, typical corner | 24.25 mW | 24.50 mW |
| IR drop, VDD and VSS | 0.55%, 0.60% | 0.58%, 0.53% |
| Mutants, general and control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |

Setup fell by 39 ps. The worst path is now a parser register (write_fill) to display 2's writer across the die, where release 1.1's worst was a clock-gate enable. With the corrected via resistance every stage sees the longer delays of such nets, the clock insertion rose by about 0.2 ns, and the routing stage no longer upsizes cells on paths that meet their margin, which was part of the area recovery. The flow's ECO stage read the worst setup as +0.262 ns, 47 ps better than sign-off, while on average it reads setup pessimistic (runs/correlation.rst).

Open with release 1.2:

- Survivors 23 (chunk writer, writer_idle) and 99 (BIST collar, an unreset memory enable) remain argued equivalent in runs/mutants.rst, not proved. The sign-off's draw of mutants held no mutant of the ID register line. Nine hand-made ID register mutants are each killed by the registers run (`make bench-cases`, runs/bench_1_2.rst).
- The ECO stage's antenna repair with spare diodes and its hold repair with spare delay cells were not needed by the drill. The hold repair was tried once with a forced margin, and the antenna repair has not run.
- The spare tie-off nets drive up to 31 pins each, over the kit's fanout of 8, which the sign-off does not count on constant nets.
- The flow's extraction still gives short nets up to 23% more capacitance than sign-off's, so the flow reads setup about 50 ps pessimistic on average (runs/correlation.rst). The placement and clock tree estimates were not correlated.
- Density rules were not run, since fill is left to the chip. The abstract obstructs every layer over the whole outline.
- Cluster sites are found by an exact set cover, which needs the SCIP solver at /opt/or-tools/bin/scip (COVER_SOLVER).

## Release 1.1

Release 1.1 is signed off from commit 1b1678e. It recovers the one-display power margin of release 1.0 through the RTL's clock gating, with nothing changed at the ports. Each register group of a display's writer, buffer and packetizer now has a clock gate of its own whose enable is that group's load condition, 17 gates for each display where release 1.0 had 3 (Mutarex-SSP specification, Clock structure and Power budget). A bank's capture gate also opens after a BIST read, and the collars take the shared BIST bus only while their display is selected. An RTL assertion for each group checks that its gate is open whenever the group would change. The reason for this change after RTL freeze is the power record of release 1.0 (runs/power.rst, One-display margin).

The layout flow follows: each gate is moved beside its registers before the clock tree is built, no delay cell is put ahead of a gate, the buffers of the ungated tree are sized to their loads, the routing stage's overflow check no longer counts markers of earlier global routes, and the flow repairs the register port outputs against the shift mode's hold budget. New checks measure the one-display power with each display alone (display testbench, `make display-runs`), and run memory BIST with one stuck bit in a macro of each display (`make mbist-faults`). The locked testbench and reference model are unchanged and pass every run on the RTL and both netlists.

`make signoff` rebuilt commit 1b1678e from a fresh clone with an empty build folder and gave SIGNOFF PASS (30 checks, the kit's extra DRC rules included) with every own check passing: 22 steps passed, 0 failed, 0 open, in 18.5 minutes on eight threads. `signoff run --record` on the same build passed and left runs/signoff.csv unchanged, and `signoff run --release` passed (30 checks). `.ci/run` passed on a clean clone of commit 4a57686 in 4 minutes. The record is runs/release_1_1.rst. Later commits change documents, run records and one self-test case only: the self-test's display 2 case named the gates of release 1.0 until commit 4a57686, and all 15 self-test cases now fail as they must.

| Figure | Release 1.0 (3e9a1be) | Release 1.1 (1b1678e) |
|---|---|---|
| One display, worst display alone | 39.7% (display 1) | 38.0% (display 1) |
| One display, display 0 alone | 39.3% | 36.9% |
| Idle | 9.5% | 11.5% |
| Memory BIST, total power | 22.8% | 25.9% |
| Standard-cell power at full load, slow corner | 19.376 mW | 16.329 mW |
| Power at full load, sign-off, typical corner | 29.47 mW | 24.25 mW |
| Setup slack, slow corner | +0.233 ns | +0.254 ns |
| Hold slack, fast corner | +0.101 ns | +0.118 ns |
| core_clk insertion and skew, slow corner | 1.488 to 1.956 ns, 0.468 ns | 1.459 to 1.978 ns, 0.519 ns |
| Cells, synthesized and final | 26,665 and 34,565 | 26,833 and 35,300 |
| Utilization | 53.0% | 53.4% |
| Flops | 4,626 | 4,634 |

Open with release 1.1:

- The aim of 36% for the worst display alone was missed by three attempts (39.3%, 38.5% and 38.1% on display 1), which runs/power.rst records with their cause. An active display now draws what it draws at full load, and the rest of the ratio is held by the ungated clock tree, which grew with the 56 new gates, by the shared units, which draw a third of their full-load power in one_display, and by the idle writers, which see the shared write bus switch. 40% remains the limit, met with 2.0 points to spare.
- One of 30 general mutants and one of 20 control mutants survive the testbench, survivor 23 (chunk writer, writer_idle) and survivor 99 (BIST collar, an unreset memory enable). They are the survivors 3 and 109 of release 1.0 in the new RTL and are argued to change no output in runs/mutants.rst, which the sign-off's proof did not settle.
- The sign-off's extraction gives the long clock nets about five times the resistance of the router's, so the router reads hold up to 0.05 ns more optimistic than sign-off on the trees of the collar gates. The ECO's hold margin of 0.1 ns covers it.
- Utilization is 53.4%, 0.1 point under the top of the window of 52.5 to 53.5%.
- Density rules were not run, since fill is left to the chip. The testbench switches test_mode while the clocks run (core_reset and reg_reset runs), which the interface specification does not provide for. The abstract obstructs every layer over the whole outline.

## Release 1.0

Release 1.0 is signed off from commit 3e9a1be and rebuilds from that commit with `make signoff`. It rebuilt from a fresh clone with an empty build folder, to GDS and the hand-off views, and gave SIGNOFF PASS (30 checks, every mode at the slow, typical and fast corners, the kit's extra DRC rules included) with every own check passing: 17 steps passed, 0 failed, 0 open, in 18 minutes on eight threads. The run record is runs/closure.rst. The release run repeated `make signoff` on commit 3d89d03, which changes documents only, with the same figures, and `.ci/run` passed on a clean clone in 4 minutes (runs/release.rst).

Open with release 1.0, and closed or changed by release 1.1 where noted:

- The one-display power ratio was 39.3% with display 0 alone, and 39.7% with display 1 alone, the worst, measured later on the same layout (runs/power.rst, One display, each display alone). No display exceeded 40%. Release 1.1 recovers part of the margin.
- Two of 30 general mutants and one of 20 control mutants survived the testbench, each argued in runs/mutants.rst to change no output: survivor 3 (chunk writer, writer_idle), survivor 31 (parser, APPLY_WAIT) and survivor 109 (BIST collar, an unreset memory enable).
- Density rules were not run, since fill is left to the chip.
- The testbench switches test_mode while the clocks run (core_reset and reg_reset runs), which the interface specification does not provide for. No failure follows from it.

## Targets and results

The figures are those of the block and come from `make signoff` on commit 19d1985 (sign-off figures in runs/signoff.csv, rows mutarex_ssp and mutarex_ssp_150) and from its own checks on the final netlist and layout. The release 1.4 run on commit 39e7bfe gave the same layout and sign-off figures. The compact derivative's figures are in section Release 1.4 and in runs/compact.rst (rows mutarex_ssp_compact and mutarex_ssp_compact_150). The release 1.5 runs on commits 1507856 and b87708f gave the same layouts again. The wide-ring derivative's figures are in section Release 1.5 and in runs/wide.rst (row mutarex_ssp_wide).

| Target | Required | Measured |
|---|---|---|
| Clock, 137 MHz grade | 7.299 ns at the slow corner | setup slack +0.931 ns (func), +0.949 ns (mbist), +11.54 ns (shift, 40 ns) |
| Clock, 150 MHz grade | 6.667 ns at the slow corner, the same layout | setup slack +0.299 ns (func), +0.317 ns (mbist) |
| Hold | at least +0.1 ns at the fast corner, the allowance of a metal fix | +0.132 ns (func, shift and mbist) |
| Clock tree | insertion at most 3.0 ns, skew at most 0.6 ns | core_clk 1.554 to 2.098 ns, skew 0.544 ns over 4,565 pins (slow); reg_clk skew 0.010 ns |
| Macro clock schedule | about 0.3 ns ahead of the flops | macros mean 1.610 ns, flops mean 1.982 ns (0.37 ns ahead, slow, late) |
| Throughput | 1.0 input word per cycle at full load | 1.0 (workload run, at both grades) |
| Cells | about 32,000 placed | 26,911 synthesized, 34,787 after the clock tree, repair and spares |
| Outline and utilization | 53%, 3:2, die at most 3,270,000 um2 | 2,211.84 x 1,474.20 um (3,260,693 um2, frozen), 53.22% with the spares |
| Standard-cell power, idle | at most 15% of full load | 11.3% at 137 MHz, 11.2% at 150 MHz (own power check, slow corner, extracted parasitics) |
| Standard-cell power, one display | at most 40% of full load, worst display alone | 38.1% at 137 MHz, 38.0% at 150 MHz (display 1 alone) |
| Memory BIST power | below full load | 25.5% and 25.4% of full load |
| Power at full load | reported | 24.48 mW at 137 MHz, 26.68 mW at 150 MHz (sign-off, typical corner) |
| IR drop | at most 1.6%, at 1.25 times the 150 MHz full load | 0.58% on each rail at the 150 MHz full load, 0.73% at 1.25 times |
| DRC | no marker | 0 markers, 862 rules of the kit's deck with the extra rules (density not checked) |
| LVS | clean | 0 opens, 0 shorts, 0 port faults |
| Equivalence | final netlist equal to the RTL | proved by the own check; the sign-off's RTL check proves 4,626 of 4,638 registers' next states and rests the rest on 64 random runs of 20,000 cycles |
| Macro access | no macro read and written in one cycle | none in the full-load workload on the RTL and both netlists |
| Coverage | 90% of lines and branches | 99.7% lines, 97.8% branches |
| Mutants | at the locked bars | 29 of 30 (96.7%) and 19 of 20 control (95%); the survivors are argued equivalent in runs/mutants.rst |
| Scan | eight chains within one flop | 579 to 580 flops, shifted on the final netlist; the 48 spare flops are on no chain |
| Memory BIST | all twelve macros pass, a stuck bit fails its macro alone | March C- passes on all twelve on the final netlist at 6.667 ns; a stuck bit in a macro of each display fails that macro alone |
| Hand-off views | read back as the chip reads them | abstract and three Liberty views agree with the layout (runs/views.rst); constraints at each grade with the grade's period (release 1.4) |

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | Units, data flow, sizes and margins, floorplan and clock structure |
| doc/interface.rst | Ports, input framing, packets, credits, register map, resets |
| doc/integration.rst | What the chip team must provide and may rely on |
| doc/design_review.rst | Faults found in the plan, their fixes and the tests that cover them |
| doc/checks.rst | The project's own checks beside the sign-off command |
| runs/ | One record for each layout or sign-off run that matters, with its picture and report lines |
| tools/README.rst | The synthesis, layout, simulation and equivalence tools, their versions and the steps each runs |

## Building

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, the OpenROAD flow scripts' platform files in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the tools listed in tools/README.rst, and the `signoff` command, which is the project's sign-off. All results are built under build/BLOCK/, where BLOCK is mutarex_ssp (the default), mutarex_ssp_compact or mutarex_ssp_wide, given on make's command line. The wide-ring derivative's files are named after its top, mutarex_ssp_wide.

| Command | Result |
|---|---|
| `make signoff` | Everything from a clean checkout, for the block, the compact derivative and the wide-ring derivative in turn: synthesis, floorplan, scan, grid, placement, clock tree, routing, ECO, finishing, GDS and the hand-off views, then the whole sign-off (signoff/mutarex_ssp.toml and signoff/mutarex_ssp_150.toml, signoff/mutarex_ssp_compact.toml and signoff/mutarex_ssp_compact_150.toml, signoff/mutarex_ssp_wide.toml) beside the own checks on each final layout and netlist, ending with a count of passed, failed and open steps |
| `make trial BLOCK=mutarex_ssp_wide` | A floorplan judged at its clock tree: the global route's overflow, a congestion map and the path classes (runs/compact.rst, runs/wide.rst) |
| `make ci` | The test command: the grade's design file against design.json, front-end sign-off checks (lock, design, bench, coverage, mutants at 137 MHz; design and bench at 150 MHz), synthesis, placement, the own checks on the synthesized and placed netlists, the display runs and the macro access check, the floorplan check and the early constraint check, then the compact derivative's placement, floorplan check, equivalence and early constraint check, and the wide-ring derivative's front-end checks (design, bench, coverage, mutants), placement, floorplan check, macro access check, equivalence and early constraint check (21 minutes on a clean clone of commit ffa99e3) |
| `make synth`, `make place` | Synthesized netlist; floorplan, scan flops, grid and placement |
| `make views` | Every hand-off view below |
| `make gds` | Clock tree, routing, ECO and finishing, and the GDS, build/mutarex_ssp/final/mutarex_ssp.gds |
| `make lef` | LEF abstract, build/mutarex_ssp/views/mutarex_ssp.lef |
| `make liberty` | Liberty at the slow, typical and fast corners, build/mutarex_ssp/views/mutarex_ssp_CORNER.lib |
| `make netlist`, `make spef` | Final netlist and its parasitics, build/mutarex_ssp/views/ |
| `make sdc` | Constraints of the func, shift and mbist modes at each grade, build/BLOCK/views/mutarex_ssp_MODE_137.sdc and mutarex_ssp_MODE_150.sdc |
| `make power-reports GRADE=150` | Power by unit and group of the eight workloads (full load, one display, each display alone, idle, BIST) at the grade's clock (150 or 137), build/BLOCK/checks/final/power_reports_GRADE/ |
| `make macro-access NETLIST_STAGE=final` | The full-load workload with a probe on every macro, on the RTL and the stage's netlist |
| `make hold-cells` | The hold delay cells of the final layout by the endpoints of their chains, build/BLOCK/checks/hold_cells.txt |
| `make path-classes CLASS_STAGE=place` | Setup slack by path class at a stage, at the flow's period (runs/speed_grade.rst) |
| `make display-runs LEVEL=two-state` | The display testbench with each display alone, on the RTL (two-state or four-state) or a stage's netlist (synth, final) |
| `make mbist-faults NETLIST_STAGE=final` | Memory BIST with one stuck bit in a macro of each display, which must fail that macro alone |
| `make check-views`, `make check-floorplan CHECK_STAGE=final`, `make check-clock-tree` | Own checks of the views, the floorplan and the clock tree (doc/checks.rst) |
| `make pictures` | Layout pictures in runs/ |
| `make metal-eco CHANGE=FILE.patch` | Metal-only ECO of the final layout for a change given as a patch, on spare cells and with the base layers kept, in build/BLOCK/NAME/ (Mutarex-SSP specification, section Metal-only ECO) |
| `make metal-eco-signoff CHANGE=FILE.patch` | The ECO's sign-off at each grade of the layout, run from its patched tree with signoff/BLOCK_NAME.toml and signoff/BLOCK_150_NAME.toml |

`.ci/run` installs what the build needs beyond the installed tools and calls `make ci`. A failed step whose key stands in signoff/pending is reported as open, and signoff/pending lists the derivative's view check.

## Status

RTL freeze was declared at commit 6934ce3. Since then the RTL has changed four times: in the parser, because the extra_words run showed that words after a frame's last line set EXTRA_WORDS while ENABLE was cleared (runs/mutants.rst), in release 1.1 for the register-group clock gating, because of the power record of release 1.0, in release 1.2 for the ID register, in release 1.3 for the release field only, and in release 1.5 for the parameters of the wide-ring derivative, which leave the block's synthesized netlist unchanged. The assertions of three units were also made to accept an unknown first past value, or a first edge after a random start, which left the synthesized netlist unchanged. The outline is frozen in the specification.

Closed:

- Trial netlist through placement, the first full pass, and the second review cases R2-1 to R2-6 (doc/design_review.rst).
- Closure: the frozen outline in the limits and the floorplan check, `make signoff` from a clean checkout, a test or an argument for every surviving mutant, the extra_words case in the testbench, specification, model and RTL, and a pending list that holds only misses (now none).
- Hand-off: power reports, views read back as the chip reads them, integration notes, and release 1.0.
- Release 1.1: register-group clock gating, the one-display power of each display alone before and after, DR-12 and DR-13 with their runs, and the release run from a fresh clone.
- Release 1.2: the correlation of the flow's extraction with sign-off's, spare cells, the ID register, the metal-only ECO stage and its drill, the test-mode sequence in the testbench, DR-14 to DR-18 with their runs, and the release run from a fresh clone.
- Release 1.3: the 150 MHz grade from the same layout, with both grades signed off on one build, the trial's path classes, the macro access check, the drill at both grades, DR-19 to DR-23 with their runs, and the release run from a fresh clone.
- Release 1.4: the compact derivative in the shared flow, its three floorplan trials, its sign-off at both grades with every own check passing, the block shown unchanged, the drill on both layouts at both grades, the hand-off constraints at each grade, the causes of the derivative's power and hold cells, DR-24 to DR-28 with their runs, and the release run from a fresh clone.

- Release 1.5: the wide-ring derivative on one RTL with the block's netlist unchanged, its testbench runs, macro model and bench cases, its three floorplan trials, its layout and sign-off, its own checks and ECO drill, the block and compact shown unchanged, DR-29 to DR-31 with their runs, the view check (chains begin and end on core_clk flops), the drop of a BIST run, `--release` for all five configurations, and the release run from a fresh clone.

Open: the 36% aim for one display, and the items listed under Release 1.5, Release 1.4 and Release 1.3.
