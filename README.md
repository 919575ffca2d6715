# Mutarex-SSP

Mutarex-SSP is a DSC 1.2 super-frame splitter for a four-display automotive serializer. It takes one 64-bit valid/ready byte stream whose slices tile up to four displays side by side, routes each slice's chunks to its display without decoding them, rewrites the picture parameter set and line sizes for each display, and sends each display's packets with a CRC-32 on a 32-bit credit-based stream. It is laid out flat in IHP SG13G2, with full scan in eight chains and a memory BIST controller behind a 25 MHz register port, in three layouts. The block, mutarex_ssp, holds two lines of each display in twelve 256x64 SRAM macros and is signed off at 137 MHz and 150 MHz (slow corner, 1.08 V, 125 °C). The compact derivative, mutarex_ssp_compact, is the same block at 65% utilization in an 18% smaller die, at both grades. The wide-ring derivative, mutarex_ssp_wide, holds display lines of up to 6,072 bytes in twelve 512x64 macros and is signed off at 137 MHz.

![Routed layout of the block](runs/mutarex_ssp_routed.png)

![Routed layout of the compact derivative](runs/mutarex_ssp_compact_routed.png)

![Routed layout of the wide-ring derivative](runs/wide_routed.png)

## Configurations

Release 1.6 is the signed-off release, from commit 461777e: `make signoff SIGNOFF_FLAGS=--release` on a fresh clone passed 77 steps with none failed and one open, the compact derivative's utilization window (Open), and each of the five configurations passed with the release bars, its figures equal to runs/signoff.csv and its hand-off views equal to the committed ones ([[rebuilt]]). Later commits change documents, run records and the compact derivative's ECO drill configurations only. The figures (run record Release 1.6, sections Sign-off of the fixed layouts and Release run):

| Layout | Grade | Signed-off commit | Verdict | Setup slack | Hold slack | Power | Die | Utilization |
|---|---|---|---|---|---|---|---|---|
| mutarex_ssp | 137 MHz (7.299 ns) | 461777e | SIGNOFF PASS | +0.751 ns | +0.122 ns | 24.52 mW | 2,211.84 x 1,474.20 um | 53.14% |
| mutarex_ssp | 150 MHz (6.667 ns) | 461777e | SIGNOFF PASS | +0.119 ns | +0.122 ns | 26.71 mW | 2,211.84 x 1,474.20 um | 53.14% |
| mutarex_ssp_compact | 137 MHz (7.299 ns) | 461777e | SIGNOFF PASS | +0.849 ns | +0.123 ns | 25.60 mW | 2,004.48 x 1,334.34 um | 65.57% |
| mutarex_ssp_compact | 150 MHz (6.667 ns) | 461777e | SIGNOFF PASS | +0.217 ns | +0.123 ns | 27.89 mW | 2,004.48 x 1,334.34 um | 65.57% |
| mutarex_ssp_wide | 137 MHz (7.299 ns) | 461777e | SIGNOFF PASS | +0.188 ns | +0.123 ns | 26.58 mW | 2,624.64 x 1,750.14 um | 52.61% |

Setup slack is taken at the grade's period at the slow corner and hold slack at the fast corner, with the sign-off's extraction. Power is the full-load workload at the typical corner. Utilization counts the standard cells, spares included, and the macros over the core. The final DEFs are a02bc831 (block), 3683302e (compact) and 56ec0373 (wide-ring) by MD5, the same in the main build and in the release run. The compact derivative's utilization is over its window of 64.5 to 65.5% (Open). The block's worst path at 150 MHz is a drain count to its clock gate's enable, u_packetizer_2.drain_bytes[16] to u_packetizer_2.u_clock_gate_drain, the compact derivative's a write fill to a writer, u_parser.write_fill to u_buffer_3.u_writer.announce_data_1[62], and the wide-ring derivative's a BIST collar's compare, u_buffer_1.u_collar_1.expect_delay[3] to its fail flag.

Release 1.5's figures, from commit da3c71d: block +0.931 and +0.299 ns of setup at 137 and 150 MHz, compact +0.817 and +0.185 ns, wide-ring +0.247 ns, hold +0.117 to +0.132 ns, utilization 53.22%, 65.36% and 52.78% (run record Release 1.5).

## Open

- The hand-off manifest of the integration notes, with the MD5 of the netlist that stays in the build folder, was not written.
- The compact derivative's final utilization is 65.57%, over its window of 64.5 to 65.5% by 1,830 um2 of standard cells (signoff/pending, key compact-utilization; the floorplan check's other items pass apart from it). Port buffers held at their pins brought 570 setup buffers and 897 hold cells into its clock tree stage's repair at 6.667 ns, against none and 517 in the block. Three attempts missed: less downsizing margin in the ECO stage (65.56%), taking out hold cells that the extracted wires seemed not to need (1,216 came back), and less setup repair at the clock tree stage (five gcell edges over capacity). The next attempts would be fewer spare cells a cluster or a new floorplan (run record Release 1.6, section Compact derivative's utilization).
- The metal-only ECO stage took no spare at all on the layouts with four tie-off nets a cluster (`no free spare sg13g2_sdfrbpq_1 left`), because it looked for the single tie-off net of release 1.5. With the stage fixed (commit 9858e2f) the ECO drill passes sign-off on the release layouts of the block at 137 and 150 MHz, of the compact derivative at 137 and 150 MHz and of the wide-ring derivative (commits 9858e2f and a9b4811; run record Release 1.6, section ECO drill on the block). On the wide-ring derivative the stage repaired an antenna with spare diodes for the first time, but only at the third: each diode is the nearest free one to the net's first pin, and the first two, with their own wire, left the net at a ratio of 248 against 200. The delay-cell hold repair has run without a forced margin only in a trial.
- Each bench case names the line that must end it, a BENCH line or one named RTL assertion. On the sources of commit 5eea1c8 all 21 cases ended as expected in four states; the two-state run (about five and a half hours) was last made on release 1.6's first sources. The RTL assertions carry no labels, so a case names its assertion by file and property text; labels would take an RTL change.
- `make checks-selftest` on the release layouts, with the ECO drill in place: 27 of 27 cases failed as they must on the block, and 4 of 4 with BLOCK=mutarex_ssp_wide, macro-access-capture and mbist-rows for the first time. The block's cases were not run on the compact derivative's layout.
- The hold of reg_ack moves between the ECO and finishing stages, since the ECO stage counts the port budgets from the clock tree before its own balancing: 0.207 and 0.184 ns in the block, 0.259 and 0.291 ns in the compact derivative, 0.294 and 0.301 ns in the wide-ring derivative (run record Release 1.6, section reg_ack hold). The worst hold of each layout agrees between the two stages. A fix would read the constraints again after the balancing in a session of their own.
- The block's 150 MHz grade has +0.119 ns of setup, on the drain count u_packetizer_2.drain_bytes[16] to the enable of its clock gate, whose required time the gate's own clock pin sets early. A metal fix at that grade has little room: it must be timed at 6.667 ns before it is taken.
- The wide-ring derivative carries 29 spare flops, one a cluster, against the block's 48 and the compact's 44. A metal fix that needs more new registers near one place than the clusters there hold needs a new layout. A second flop in each cluster would take 1,842 um2 more (29 x 63.50 um2).
- The compact derivative's 22 spare clusters hold 1.08% of the standard-cell area with the four tie cells a cluster, against the aim of about 1.1%. 22 is the smallest count that keeps every flop within 200 um of a cluster. A fix takes more clusters, each 290 um2 (0.05 points), and no layout with more was tried.
- The wide-ring derivative's setup margin moves with small input changes: +0.300 ns on the first release run, +0.247 ns at release 1.5, +0.267 ns on release 1.6's first layout and +0.188 ns now, on a BIST collar's compare (u_buffer_1.u_collar_1.expect_delay[3] to its fail flag). A steadier margin would take closing the layout at a shorter period than its grade, as the block closes at 6.667 ns, which was not tried.
- The wide-ring derivative's tightest routing place is the corner under display 3's bank 1 at the east mouth of channel 2, whose pin edge lies 3.5 um inside a gcell. Only the routing stage's repair, with a smaller reserve of Metal2 to Metal4 and half of the Metal5 reserve, clears its overflow. A lasting fix would need a floorplan change at that corner, which was not tried.
- The compact derivative's routing reserve at the routing stage is now Metal2 0.05, Metal3 0.1 and Metal4 0.05. Each earlier lowering moved a one- or two-track overflow rather than removing it (run record Compact derivative), and with port buffers at their pins a Metal2 edge at the north-east corner of display 2's bank 0 overflowed at 0.1. Detailed routing finishes with no violation, but the derivative has almost no routing reserve left; more room would need a larger outline, and the die limit of 2,700,000 um2 leaves 25,342 um2.
- The worst display alone draws 37.8% of the full-load standard-cell power in the block (display 1, 137 MHz) and 37.3% in both derivatives (display 2), against the aim of 36% and the limit of 40%. Three attempts missed the aim (run record Power of the final layout). The rest of the ratio is held by the ungated clock tree, by the shared units, which draw 30% of their full-load share in one display's workload, and by the idle writers, which see the shared write bus switch.
- Survivors 24 (chunk writer, writer_idle) and 99 (BIST collar, an unreset memory enable) of the block, and 25 and 99 of the wide-ring derivative, leave the mutant scores at 29 of 30 and 19 of 20. They are argued to change no output, and the sign-off's proof stopped undecided on each (run record Surviving mutants and words after the last line). A fix takes a proof of each mutant against the RTL, or a test that tells it apart.
- The testbench checks that in_ready rises after a configuration wait exactly in cycle max(L + 4, P + 8) of its own stimulus, where the interface specification allows a range from max(L + 4, P + 2); a block that rose earlier inside the range would fail the bench.
- scan_en drives the root of its scan enable tree and presents 0.27 to 0.30 pF at its pin, where every other input but core_rst_n (15 to 21 fF) presents 8 fF or less (Mutarex-SSP integration notes, section Port budgets).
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
| `make ci` | The test command: the grade's design file against design.json, front-end sign-off checks (lock, design, bench, coverage, mutants at 137 MHz; design and bench at 150 MHz), synthesis, placement, the own checks on the synthesized and placed netlists, the display runs and the macro access check, the floorplan check and the early constraint check, then the compact derivative's placement, floorplan check, equivalence and early constraint check, and the wide-ring derivative's front-end checks (design, bench, coverage, mutants), placement, floorplan check, macro access check, equivalence and early constraint check (11 minutes on a clean clone of commit 461777e with an empty HOME) |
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

`.ci/run` installs what the build needs beyond the installed tools and calls `make ci`. A failed step whose key stands in signoff/pending is reported as open; signoff/pending holds one row, compact-utilization (Open).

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

Release 1.6 hardens the hand-off of all three layouts and mends four faults of the RTL at a core reset and at a clear of ENABLE. A chip team that takes a layout of release 1.5 into its own flow would meet spare tie-off nets over the kit's default fanout of 8, which the sign-off does not count on constant nets, an ECO stage whose spare-diode and delay-cell repairs have not been exercised, and views that exist only in the build folder. It is signed off from commit 461777e (table above). The release has changed the following:

- Register port at a core reset: the request and done levels cross active low, so a core reset leaves the core side served until the request is withdrawn, and an access whose reg_ack the master has seen is never performed again. reg_ack is a reg_clk flop, which falls at the first or second reg_clk edge after core_rst_n falls (Mutarex-SSP interface, section Resets).
- Parser: any clear of ENABLE stops the frame, also where the parser acts on it later, at the end of a line's zero completion that waits for room, of the wait for an idle datapath or of the hold for a pending PPS packet; setting ENABLE again before the next in_sof does not resume it.
- Packetizer: its read latency assertions need rst_n high at every edge of their window, so they no longer fire across a core reset.
- Testbench: six tests for these faults (reset_after_write, ack_at_reset, reset_in_reads in the core_reset run; enable_in_completion, enable_in_config_wait, enable_in_pps_hold in the errors run) and a monitor that fails on any change of reg_ack away from a rising reg_clk edge.
- Port buffers: placement holds each port buffer at its pin, so the Liberty views no longer lump up to 0.24 pF of wire at a pin, and the view check passes on all three layouts with every port compared at each corner (largest difference 4 to 5 ps).
- Routing reserves at the routing stage: the block's Metal2 0.15 (was 0.2), the compact derivative's Metal2 0.05, Metal3 0.1 and Metal4 0.05 (was 0.1 on each).
- The ECO stage sizes up a macro clock buffer whose macro's clock pins see more than 95% of their slew limit, a scan enable leaf within 10% of its capacitance limit, and after its reroute the driver of any net over its limit.
- Tie-off split: each spare cluster ties its spare inputs to four nets, spare_N_low_0 to spare_N_low_3, of at most eight inputs each, each driven by a TIELO of its own inside the cluster (Mutarex-SSP specification, section Spare cells). The floorplan check reports the largest tie fanout of each layout and fails above eight. The metal-only ECO stage takes spares on the four nets (the block's ECO drill passes sign-off).
- ID register: RELEASE is 0x16 in every layout, because the base layers change, so the block and the compact derivative read 0x5350_1600 and the wide-ring derivative 0x5357_1600.
- The ECO and finishing stages read their constraints after the extraction, so that the port budgets count from the register at the mean clock arrival of the routed wires, as the sign-off does, and both print reg_ack's own hold.
- The hand-off views are written without time stamps or the writers' headers, `make handoff` copies the LEF, Liberty and constraints into handoff/BLOCK, and the five base sign-off configurations compare them with their build.
- The floorplan check judges the final utilization window apart from its other items, so that the compact derivative's open window leaves the rest to fail on its own.
- Each make holds a lock on its build folder until it exits, which a second make from another shell meets at once.

The record is the run record Release 1.6.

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
