# Mutarex-SSP

Mutarex-SSP is a DSC 1.2 super-frame splitter for a four-display automotive serializer. It takes one 64-bit valid/ready byte stream whose slices tile up to four displays side by side, routes each slice's chunks to its display without decoding them, rewrites the picture parameter set and line sizes for each display, and sends each display's packets with a CRC-32 on a 32-bit credit-based stream. It is laid out flat in IHP SG13G2, with full scan in eight chains and a memory BIST controller behind a 25 MHz register port, in three layouts. The block, mutarex_ssp, holds two lines of each display in twelve 256x64 SRAM macros and is signed off at 137 MHz and 150 MHz (slow corner, 1.08 V, 125 °C). The compact derivative, mutarex_ssp_compact, is the same block at 65% utilization in an 18% smaller die, at both grades. The wide-ring derivative, mutarex_ssp_wide, holds display lines of up to 6,072 bytes in twelve 512x64 macros and is signed off at 137 MHz.

![Routed layout of the block](runs/mutarex_ssp_routed.png)

![Routed layout of the compact derivative](runs/mutarex_ssp_compact_routed.png)

![Routed layout of the wide-ring derivative](runs/wide_routed.png)

## Configurations

Release 1.5 is the signed-off release. Release 1.6 is in progress, and the layouts of its commits have not been signed off yet, so the table gives the sign-off figures of release 1.5 (runs/signoff.csv).

| Layout | Grade | Signed-off commit | Verdict | Setup slack | Hold slack | Power | Die | Utilization |
|---|---|---|---|---|---|---|---|---|
| mutarex_ssp | 137 MHz (7.299 ns) | da3c71d | SIGNOFF PASS | +0.931 ns | +0.132 ns | 24.48 mW | 2,211.84 x 1,474.20 um | 53.22% |
| mutarex_ssp | 150 MHz (6.667 ns) | da3c71d | SIGNOFF PASS | +0.299 ns | +0.132 ns | 26.68 mW | 2,211.84 x 1,474.20 um | 53.22% |
| mutarex_ssp_compact | 137 MHz (7.299 ns) | da3c71d | SIGNOFF PASS | +0.817 ns | +0.117 ns | 25.65 mW | 2,004.48 x 1,334.34 um | 65.36% |
| mutarex_ssp_compact | 150 MHz (6.667 ns) | da3c71d | SIGNOFF PASS | +0.185 ns | +0.117 ns | 27.95 mW | 2,004.48 x 1,334.34 um | 65.36% |
| mutarex_ssp_wide | 137 MHz (7.299 ns) | da3c71d | SIGNOFF PASS | +0.247 ns | +0.129 ns | 27.22 mW | 2,624.64 x 1,750.14 um | 52.78% |

Setup slack is taken at the grade's period at the slow corner and hold slack at the fast corner, with the sign-off's extraction. Power is the full-load workload at the typical corner. Utilization counts the standard cells, spares included, and the macros over the core. Commit da3c71d holds the build inputs of commit 8b217c7, and the block's and compact's layouts are those of release 1.4, byte for byte. The wide-ring derivative's verdict is that of `signoff run --record` and `--release` on the build of that commit, because the fresh clone's run predated the derivative's new rows and failed only the record check. Each layout also passed every own check in the release run (run record Release 1.5).

The layouts of release 1.6 (tie-off split, RELEASE 0x16) have passed `signoff run --record` on the main build, with the committed hand-off views compared ([[rebuilt]]), but not yet the release run from a fresh clone or `signoff run --release`, so release 1.5 stays the signed-off release. Their figures, in runs/signoff.csv:

| Layout | Grade | Layout of commit | Verdict | Setup slack | Hold slack | Power | Utilization |
|---|---|---|---|---|---|---|---|
| mutarex_ssp | 137 MHz | ecdbee1 | SIGNOFF PASS | +0.880 ns | +0.131 ns | 24.32 mW | 53.23% |
| mutarex_ssp | 150 MHz | ecdbee1 | SIGNOFF PASS | +0.248 ns | +0.131 ns | 26.50 mW | 53.23% |
| mutarex_ssp_compact | 137 MHz | d04e43a | SIGNOFF PASS | +0.758 ns | +0.108 ns | 25.88 mW | 65.43% |
| mutarex_ssp_compact | 150 MHz | d04e43a | SIGNOFF PASS | +0.126 ns | +0.108 ns | 28.20 mW | 65.43% |
| mutarex_ssp_wide | 137 MHz | 47fc075 | SIGNOFF PASS | +0.267 ns | +0.116 ns | 27.02 mW | 52.78% |

The final DEFs (ac358d69, 3fd8b2af, 281970bc) have not changed since those commits. The compact derivative's 150 MHz setup fell by 59 ps, on a BIST collar's compare to its fail flag, and the block's by 51 ps, on a chunk-size path to packetizer 0 whose inverters the ECO stage's area recovery made smaller (run record Release 1.6).

## Open

- Release 1.6 is not signed off. Its five configurations passed `signoff run --record` on the main build (table above), but `make signoff` from a fresh clone of the release commit, `signoff run --release` for each configuration, the ECO drill on the compact and wide-ring derivatives and the hand-off manifest of the integration notes were not run. A fix takes those runs, about four hours on this machine.
- The metal-only ECO stage has never repaired an antenna with a spare diode, and its delay-cell hold repair has run without a forced margin only in a trial. Trials of the two new drills on the block's layout before its scan enable fix placed one spare delay cell for the hold drill and left no antenna violation for the antenna drill (0 diodes); neither drill, nor the ECO stage's change for the four tie-off nets, has landed, and their sign-offs were not finished. A fix takes both drills on the release layout at both grades, and the ECO drill on the compact and wide-ring derivatives.
- Each bench case now names the line that must end it, a BENCH line or one named RTL assertion, so wide-chunk-bit-12-lost and wide-bist-no-gap count as caught in two states. On the release 1.6 sources all 21 cases ended as expected in four and in two states, and the script's own failing case (wrong-assertion) failed it in both. The RTL assertions carry no labels, so a case names its assertion by file and property text; labels would take an RTL change.
- `make checks-selftest` on the block's release 1.6 layout: 25 of 27 cases failed as they must, views-read-exception for the first time, and the two metal-only ECO cases (metal-eco-kind, metal-eco-skew) gave no verdict, because they read the ECO drill's plan from build/mutarex_ssp/eco_drill, which the main build did not hold. The derivative's cases views-read-exception-cut, views-port-behind, macro-access-capture and mbist-rows were not run on its release 1.6 layout, and macro-access-capture and mbist-rows have never been seen to fail. A fix takes the ECO drill on the main build before the self-test, and `make checks-selftest BLOCK=mutarex_ssp_wide`.
- The block's view check fails once every port is compared: its Liberty views read seven reg_wdata bits' setup up to 35 ps worse and their hold up to 34 ps better than the block's own timing at the slow corner, against a tolerance of 30 ps (signoff/pending, key views-check). The shift is the same for setup and hold of a port, as if the view took the capture registers' clock about 33 ps early; the derivatives agree within 20 ps. The cause in the view's model was not analysed, and a fix starts there.
- reg_ack's own hold moves by 20 to 45 ps between the ECO and finishing stages, since the ECO stage counts the port budgets from the clock tree before its own balancing (run record Release 1.6, section reg_ack hold). The worst hold of each layout agrees between the two stages. A fix would read the constraints again after the balancing in a session of their own.
- The wide-ring derivative carries 29 spare flops, one a cluster, against the block's 48 and the compact's 44. A metal fix that needs more new registers near one place than the clusters there hold needs a new layout. A second flop in each cluster would take 1,842 um2 more (29 x 63.50 um2).
- The compact derivative's 22 spare clusters held 1.00% of the standard-cell area at release 1.5, against the aim of about 1.1%, and the four tie cells a cluster of release 1.6 bring them to 1.08% without a spare gate more. 22 is the smallest count that keeps every flop within 200 um of a cluster. A fix takes more clusters, each 290 um2 (0.05 points), and no layout with more was tried.
- The wide-ring derivative's setup margin moves with small input changes: +0.300 ns on the first release run, +0.131 ns with the new chain order (a drain path) +0.247 ns with the lighter spares (a BIST collar's expect_delay to its fail flag) and +0.267 ns with four tie cells a cluster (u_parser.display_slices[9] to u_packetizer_3.out_data[14]). A steadier margin would take closing the layout at a shorter period than its grade, as the block closes at 6.667 ns, which was not tried.
- The compact derivative has +0.126 ns of setup at 150 MHz (+0.185 ns at release 1.5), on a BIST collar's compare from u_buffer_2.u_collar_1.expect_delay[2] to its fail flag, in which two minimum-size gates drive 70 and 90 fF of wire. More margin would take placing the collar's compare beside its fail flag, a closing period below 6.667 ns or a new floorplan.
- The block's 150 MHz grade has +0.248 ns of setup (+0.299 ns at release 1.5), on u_parser.frame_chunk_size[1] to u_packetizer_0.chunk_left[11], whose four inverters the ECO stage's area recovery took to inv_1. A metal fix at that grade has the slack of the path class it touches, 0.24 to 0.35 ns in the tightest classes on the flow's extraction, against 0.9 ns or more at 137 MHz (run record ECO drill). A fix for the 150 MHz grade must be timed at 6.667 ns before it is taken.
- The wide-ring derivative's tightest routing place is the corner under display 3's bank 1 at the east mouth of channel 2, whose pin edge lies 3.5 um inside a gcell. The trial's global route overflows there by 2 edges, and only the routing stage's repair, with the compact derivative's smaller reserve of Metal2 to Metal4, clears it. The layout with four tie cells a cluster also needed half of the Metal5 reserve. A change that moves cells there can bring the overflow back. A lasting fix would need a floorplan change at that corner, which was not tried.
- The compact derivative's routing reserve of Metal2 to Metal4 was lowered in five steps, each of which moved a one- or two-track overflow rather than removing it (run record Compact derivative). Detailed routing then finished with no violation, but the west strip at the mouth of channel 0 is the derivative's tightest place. More room would need a larger outline, and the die limit of 2,700,000 um2 leaves 25,342 um2.
- The worst display alone draws 38.1% of the full-load standard-cell power in the block (display 1, 137 MHz) and 37.3% in both derivatives (display 2), against the aim of 36% and the limit of 40%. Three attempts missed the aim (run record Power of the final layout). The rest of the ratio is held by the ungated clock tree, by the shared units, which draw 30% of their full-load share in one display's workload, and by the idle writers, which see the shared write bus switch. By the power record, the block would meet the aim only with 0.52 mW, 39% of the ungated tree, taken out of the idle power.
- Survivors 23 (chunk writer, writer_idle) and 99 (BIST collar, an unreset memory enable) of the block, and 24 and 99 of the wide-ring derivative, leave the mutant scores at 29 of 30 and 19 of 20. They are argued to change no output, and the sign-off's proof stopped undecided on each (run record Surviving mutants and words after the last line). A fix takes a proof of each mutant against the RTL, or a test that tells it apart.
- The release 1.3 layout placed 478 fewer hold delay cells than release 1.2's (1,879 against 2,357). None was removed to make room, and the cause was not analysed. `make hold-cells` on both layouts would show where the difference lies.
- The flow's extraction gives nets under 5 um 23% more capacitance than sign-off's, so the flow reads setup at the slow corner up to 91 ps pessimistic (mean 46 to 55 ps), and the estimates of placement and the clock tree were not correlated (run record Extraction against sign-off). A fix needs extraction rules that count the metal at vias and pins, about 0.07 fF a net and 0.025 fF a via by a fit.
- Density rules were not run, since fill is left to the chip. They need the chip's fill in place.
- The abstract obstructs every layer from Metal1 to TopMetal2 over the whole outline, so the chip may route nothing over the block. A fix takes an abstract written with openings between the straps of TopMetal1 and TopMetal2, which leave 35.6 um between neighbours (Mutarex-SSP integration notes, section Layers).
- Spare cluster sites are found as an exact set cover, which needs the SCIP solver at /opt/or-tools/bin/scip (COVER_SOLVER). A greedy cover of the same sites took 29 clusters where the exact cover takes 23 (run record Spare cells and area recovery), so a layout without SCIP needs another solver's command in the spare stage rather than a greedy method.

## Building

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, the OpenROAD flow scripts' platform files in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the tools listed in tools/README.rst, which also tells which tool runs each step, and the `signoff` command, which is the project's sign-off. All results are built under build/BLOCK/, where BLOCK is mutarex_ssp (the default), mutarex_ssp_compact or mutarex_ssp_wide, given on make's command line. The wide-ring derivative's files are named after its top, mutarex_ssp_wide.

| Command | Result |
|---|---|
| `make signoff` | Everything from a clean checkout, for the block, the compact derivative and the wide-ring derivative in turn: synthesis, floorplan, scan, grid, placement, clock tree, routing, ECO, finishing, GDS and the hand-off views, then the whole sign-off (signoff/mutarex_ssp.toml and signoff/mutarex_ssp_150.toml, signoff/mutarex_ssp_compact.toml and signoff/mutarex_ssp_compact_150.toml, signoff/mutarex_ssp_wide.toml) beside the own checks on each final layout and netlist, ending with a count of passed, failed and open steps |
| `make trial BLOCK=mutarex_ssp_wide` | A floorplan judged at its clock tree: the global route's overflow, a congestion map and the path classes (run records Compact derivative and Wide-ring derivative) |
| `make ci` | The test command: the grade's design file against design.json, front-end sign-off checks (lock, design, bench, coverage, mutants at 137 MHz; design and bench at 150 MHz), synthesis, placement, the own checks on the synthesized and placed netlists, the display runs and the macro access check, the floorplan check and the early constraint check, then the compact derivative's placement, floorplan check, equivalence and early constraint check, and the wide-ring derivative's front-end checks (design, bench, coverage, mutants), placement, floorplan check, macro access check, equivalence and early constraint check (18 minutes on a clean clone of commit 7c72fbb) |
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
| `make path-classes CLASS_STAGE=place` | Setup slack by path class at a stage, at the flow's period (run record 150 MHz grade: path classes) |
| `make display-runs LEVEL=two-state` | The display testbench with each display alone, on the RTL (two-state or four-state) or a stage's netlist (synth, final) |
| `make mbist-faults NETLIST_STAGE=final` | Memory BIST with one stuck bit in a macro of each display, which must fail that macro alone |
| `make check-views`, `make check-floorplan CHECK_STAGE=final`, `make check-clock-tree` | Own checks of the views, the floorplan and the clock tree (Mutarex-SSP checks) |
| `make pictures` | Layout pictures in runs/ |
| `make metal-eco CHANGE=FILE.patch` | Metal-only ECO of the final layout for a change given as a patch, on spare cells and with the base layers kept, in build/BLOCK/NAME/ (Mutarex-SSP specification, section Metal-only ECO) |
| `make metal-eco-signoff CHANGE=FILE.patch` | The ECO's sign-off at each grade of the layout, run from its patched tree with signoff/BLOCK_NAME.toml and signoff/BLOCK_150_NAME.toml |

`.ci/run` installs what the build needs beyond the installed tools and calls `make ci`. A failed step whose key stands in signoff/pending is reported as open, and signoff/pending is empty.

## Documents

The documents are in doc/ and the run records in runs/.

| Document | Contents |
|---|---|
| Mutarex-SSP specification | Units, data flow, sizes and margins, floorplan, clock structure, spares, the metal-only ECO and the two derivatives |
| Mutarex-SSP interface | Ports, input framing, packets, credits, register map, resets |
| Mutarex-SSP integration notes | What the chip team must provide and may rely on, metal fixes and the hand-off views |
| Mutarex-SSP design review | Faults found in each plan, their fixes and the tests that cover them |
| Mutarex-SSP checks | The project's own checks beside the sign-off command |
| Run records | One record for each layout or sign-off run that matters, with its picture and report lines, and runs/signoff.csv with the sign-off figures of each configuration |
| Tools (tools/README.rst) | The synthesis, layout, simulation and equivalence tools, their versions and the steps each runs |

## Releases

### Release 1.6

Release 1.6 hardens the hand-off of all three layouts and is in progress, with no commit signed off by a release run yet. A chip team that takes a layout of release 1.5 into its own flow would meet spare tie-off nets over the kit's default fanout of 8, which the sign-off does not count on constant nets, an ECO stage whose spare-diode and delay-cell repairs have not been exercised, and views that exist only in the build folder. Nothing changes in the function or at the ports. So far the release has changed the following:

- Tie-off split: each spare cluster ties its spare inputs to four nets, spare_N_low_0 to spare_N_low_3, of at most eight inputs each, each driven by a TIELO of its own inside the cluster (Mutarex-SSP specification, section Spare cells). The floorplan check reports the largest tie fanout of each layout and fails above eight (8 in every layout now, 30 and 31 at release 1.5).
- ID register: RELEASE is 0x16 in every layout, because the base layers change, so the block and the compact derivative read 0x5350_1600 and the wide-ring derivative 0x5357_1600. The reference model and the testbench take the release from the release package.
- The ECO and finishing stages read their constraints after the extraction, so that the port budgets count from the register at the mean clock arrival of the routed wires, as the sign-off does, and both print reg_ack's own hold.
- The ECO stage sizes up a scan enable leaf within 10% of its capacitance limit, and after its reroute the driver of any net over its limit (the block's first sign-off failed on two scan enable leaves, and the wide-ring derivative's on a writer's register).
- The wide-ring derivative's routing stage keeps half of the Metal5 reserve, since its layout with four tie cells a cluster left one Metal5 edge over capacity at the final global route.
- The view check compares every input and output port at each corner, not each group's worst path. It fails on the block's layout by up to 35 ps on seven reg_wdata bits (open).
- The hand-off views are written without time stamps or the writers' headers, `make handoff` copies the LEF, Liberty and constraints into handoff/BLOCK, and the five base sign-off configurations compare them with their build.
- Each make holds a lock on its build folder until it exits, which a second make from another shell meets at once.

The five configurations passed `signoff run --record` on the main build (table above). The record is the run record Release 1.6.

### Release 1.5

Release 1.5 is signed off from commit da3c71d, which holds the build inputs of commit 8b217c7. It adds the wide-ring derivative mutarex_ssp_wide, because frame check 6 refuses a display whose two lines do not fit the block's ring of 750 words, so no display line of the block can be longer than 3,000 bytes. The derivative has the block's units, ports, pin edges, register map and targets at 137 MHz, with a 512x64 macro in each of the twelve banks, so that each display's ring holds 1,518 words and check 6 accepts lines of up to 6,072 bytes. The macro's read takes two cycles, under a multicycle exception that only the derivative reads. One RTL serves the three layouts, and the block's synthesized netlist is that of release 1.4, byte for byte. Each scan chain now begins and ends on a core_clk flop, since a chain that began on a register-port flop made its scan input a crossing that the Liberty view read 405 ps late. The block's and compact's layouts are unchanged. The record is the run record Release 1.5, and the derivative's layout is in the run record Wide-ring derivative.

### Release 1.4

Release 1.4 is signed off from commit 39e7bfe. It adds the compact derivative mutarex_ssp_compact for a cost-down chip with a smaller slot: the same RTL, macros, ports, pin edges and targets at 65% utilization in a 2,004.48 x 1,334.34 um die, 18% smaller than the block's. Each display keeps its three banks in one macro column, because the block's macro order overflowed global routing where the write buses crossed the centre channel. The stages moved into a shared flow with each layout's settings of its own, every folder of a layout is under build/BLOCK, and the hand-off constraints are written at each grade. The block is unchanged. The records are the run records Release 1.4 and Compact derivative.

### Release 1.3

Release 1.3 is signed off from commit 19d1985. It adds a 150 MHz grade (6.667 ns) to the 137 MHz one, from the same layout in the same outline, because release 1.2 signed off at 137 MHz with 0.215 ns of setup slack and a chip that runs its input stream at 9.6 Gbit/s could not use it. The layout closes at 6.667 ns through the flow's repair alone, with no register or pipeline stage added. Each grade has its own sign-off configuration, and the macro access check was added. The records are the run records Release 1.3 and 150 MHz grade: path classes.

### Release 1.2

Release 1.2 is signed off from commit 41a1469. It makes the block ready for a first metal fix, because release 1.1 had no spare cells, software could not tell one revision from another, and the flow's extraction disagreed with sign-off's on long nets. It adds 24 spare clusters within 200 um of every flop, an ID register at 0x0C whose metal revision bits each have a tie cell of either value side by side, and the metal-only ECO stage with its drill. The flow's extraction takes the via resistance of the kit's technology LEF, and the testbench keeps test_mode changes to stopped clocks. The records are the run records Release 1.2, Spare cells and area recovery, Extraction against sign-off and ECO drill.

### Release 1.1

Release 1.1 is signed off from commit 1b1678e. It gives each register group of a display's writer, buffer and packetizer a clock gate of its own, 17 gates for each display where release 1.0 had 3, because release 1.0 drew 39.7% of its full-load standard-cell power with display 1 alone, close to the 40% limit. The worst display alone fell to 38.0%. The records are the run records Release 1.1 and Power of the final layout.

### Release 1.0

Release 1.0 is signed off from commit 3e9a1be, after RTL freeze at commit 6934ce3. It is the block at 137 MHz in the outline frozen in the Mutarex-SSP specification, section Outline. The records are the run records Closure run and Release 1.0.
