Mutarex-SSP checks
==================

Mutarex-SSP is signed off by the sign-off command, which does not measure some of the block's targets. The
project checks these with scripts of its own: the synthesized and later netlists proved equal to the RTL, known
control outputs after reset, scan shift through the eight chains, a memory BIST run through the register port,
the one-display workload with each display alone, the standard-cell power of the idle and one-display workloads
against full load, with reports of that power by unit and group, and the hand-off views against the layout and
the block's own timing. Each check is a make target of checks.mk, which the Makefile includes after its design
variables. The commands of the simulator, the router and the equivalence checker are kept in tools/checks.mk,
tools/equiv.mk and tools/equiv.tcl.

Every check prints exactly one line that starts with its name and PASS or FAIL, and exits with 0 only on PASS.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Run time
   * - make equiv
     - tools/equiv.tcl
     - The RTL files listed in design.json, the netlist of NETLIST_STAGE, the synthesis stages
     - 7 s
   * - make reset-xcheck
     - scripts/reset_xcheck
     - The RTL files listed in design.json, the netlist of NETLIST_STAGE
     - 1 s
   * - make scan-shift
     - scripts/scan_shift
     - The netlist of NETLIST_STAGE, the slow cell Liberty
     - 10 s
   * - make mbist-netlist
     - scripts/mbist_netlist
     - The netlist of NETLIST_STAGE
     - 2 s
   * - make display-runs
     - scripts/display_runs
     - The RTL, or the netlist of the stage that LEVEL names, and the display testbench
     - 3 to 5 s
   * - make power-ratios
     - scripts/power_ratios
     - The database and netlist of POWER_STAGE, its parasitics, the functional constraints, the testbench and
       the display testbench
     - 70 s
   * - make check-floorplan
     - scripts/check_floorplan.tcl
     - The DEF of CHECK_STAGE (final for the finished layout)
     - 5 s
   * - make check-clock-tree
     - scripts/check_clock_tree.tcl
     - The final DEF and the slow-corner parasitics of the hand-off views
     - 20 s
   * - make power-reports
     - scripts/power_ratios, scripts/power_units.tcl
     - The same as power-ratios, for POWER_REPORT_STAGE
     - 200 s
   * - make checks-front
     - scripts/run_checks
     - equiv, reset-xcheck, scan-shift and mbist-netlist, one after another
     - 20 s
   * - make check-views
     - scripts/check_views
     - The hand-off views, the final DEF, the final parasitics, the functional constraints
     - 10 s
   * - make correlate
     - scripts/correlate, scripts/correlate_timing.tcl
     - The final database and DEF, the parasitics of the hand-off views, every mode's constraints, and a sign-off
       timing run of the same layout (CORRELATION_RUN)
     - 40 s
   * - make checks-selftest
     - scripts/selftest
     - The synthesized netlist, the placed database and its netlist, the hand-off views, the bad inputs in
       tests/cases
     - 5 min
   * - make bench-cases
     - scripts/bench_cases
     - The RTL and testbench files listed in design.json, the patches in tests/cases
     - 2 min for the 21 cases (four-state), about 5.5 h (two-state)
   * - make macro-access
     - scripts/macro_access
     - The RTL and the netlist of NETLIST_STAGE, the testbench, tests/cases/macro_access_probe.sv
     - 3 s
   * - make hold-cells
     - scripts/hold_cells.tcl
     - The final database
     - 10 s
   * - make path-classes
     - scripts/path_classes.tcl
     - The database of CLASS_STAGE (final for the finished layout, with its extracted slow parasitics), the
       functional constraints at CORE_PERIOD_NS
     - 30 s

The run times were measured with four threads on the netlist of the first global placement (check-views on
the final views), about 29,000
cells, and the power check on the placed database. The power check, the self-test and make display-runs were timed
with six threads, the power reports on the final layout. The synthesized netlist is built by make synth, and a layout
stage by its own target (make place-global, make place).

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - GRADE
     - 150, or 137 for the wide-ring derivative
     - The speed grade of the checks that run at one (memory BIST, reset check, display runs, power, macro
       access): 150 reads designs/mutarex_ssp_150.json, 137 reads the layout's design file (design.json, or
       designs/mutarex_ssp_wide.json), and core_clk's period in the runs and in CORE_PERIOD_NS is that file's
   * - CLASS_STAGE
     - place
     - The stage of make path-classes: a layout stage, or final
   * - LEVEL
     - two-state
     - The design of make display-runs: two-state or four-state for the RTL, or a stage as for NETLIST_STAGE
   * - NETLIST_STAGE
     - synth
     - The netlist checked: synth (build/mutarex_ssp/synth/mutarex_ssp.v), final (the finishing stage's netlist),
       or a layout stage such as place_global, place, cts, route or eco, whose netlist is written from its
       database into build/checks/STAGE.v
   * - POWER_STAGE
     - route if a routed database exists, else place
     - The database analysed for power, with its netlist
   * - POWER_REPORT_STAGE
     - final
     - The database and netlist of the power reports
   * - CHECK_DIR
     - build/checks
     - Netlists and work folders, one for each stage and check (build/checks/STAGE/CHECK)
   * - FRONT_CHECKS
     - equiv reset-xcheck scan-shift mbist-netlist
     - The checks that checks-front runs
   * - SELFTEST_CASES
     - every case
     - The cases that checks-selftest runs
   * - CORRELATION_RUN
     - build/signoff/correlation
     - The folder of a sign-off run with the timing group (signoff run ... --only timing --out FOLDER) on the
       current final layout
   * - CORRELATION_DIR
     - build/checks/correlation
     - The flow's endpoint tables and the report of make correlate

checks-front runs its checks in turn on the netlist of NETLIST_STAGE, prints each result with its run time, and
writes the table to build/checks/STAGE/summary.txt and each log to build/checks/STAGE/logs. It fails if any check
fails. On the synthesized netlist scan shift fails, because the chains are stitched after the first global
placement. From that stage on all four checks can pass, so CI runs them with NETLIST_STAGE=place_global.

Every simulation is four-state, except the two-state display runs on the RTL. Kit cells run from the PDK's Verilog models with their specify blocks off, and
the SRAM macros from the PDK's functional model, so every register starts at X until it is reset or loaded.
Netlists are not simulated in two-state simulators, which do not drive the kit flops' delayed reset nets.

Equivalence
-----------

The netlist is proved equal to the RTL of design.json, built with RTL_PARAMETERS. The RTL is written as a flat
reference in which the SRAM macros are boxes, and the macros are compared at their pins. Both clocks (core_clk
and reg_clk) are listed. The rule against new pulses on clocks and resets is off, because the two clocks are
asynchronous to each other. Registers need not pair one to one, and every power-up state of the netlist must act
like one of the RTL's.

The layout stitches the scan chains, so scan_en is held at 0 and scan_out is left out of both designs. test_mode
stays free. The stages of synthesis guide the proof, for later netlists too. The proof has a budget of 1,800 s.
Only a completed proof passes. A difference, a proof left undecided, a refused input or a crash fails, and a
difference is reported with the first output that differs and the cell that the checker suspects.

Not covered: glitches and clock-domain crossings (sign-off's crossing check), timing, and the netlist with
scan_en at 1.

Reset check
-----------

The RTL and the netlist are each simulated with the testbench tests/cases/reset_xcheck_tb.sv. core_rst_n and
reg_rst_n are low from the start, while every register is unknown. core_rst_n is released after three reg_clk
cycles and reg_rst_n two reg_clk cycles later. The check starts 10 core_clk cycles after the second release.
The functional inputs, test_mode and scan_en stay at 0 and no credit is granted.

After 400 idle core_clk cycles the testbench makes these register accesses: write CTRL to 1, read CTRL, STATE,
write MAP_LO, read MAP_LO, STATUS and CREDITS, and write CTRL to 0. A further 100 idle cycles follow.

At every falling edge of core_clk during the check, in_ready, every outD_valid and outD_last, reg_ack and
scan_out must be 0 or 1. The read data must also be known while reg_ack is high after a read. A register access
whose reg_ack does not change within 64 reg_clk cycles ends the simulation. A failed assertion of the RTL gives
a non-zero exit, which also fails the check. The script reports the first unknown values that it finds.

Not covered: the data outputs, a reset in mid-traffic and a reset of one domain alone, which the testbench runs.

Scan shift
----------

The script traces each chain from scan_in[k] through the scan flops, which are the flip-flops with SCD and SCE
pins in the Liberty, to scan_out[k]. A chain passes from a flop's Q (or Q_N) to the next flop's SCD, and it may
pass through buffers and inverters on the way, whose inversions are counted. Buffers and inverters are the cells
with one input whose Liberty function is that input or its inverse. The trace fails when the netlist has no scan
flop, and when a chain is missing, stops, forks, loops, joins another chain or ends at another scan output. It
also fails when a flip-flop is on no chain, or when the chain lengths differ by more than one. The spare flops
(spare_*_flop_*) are left out, because they are tied off and belong to no chain (Mutarex-SSP specification,
section Spare cells).

The netlist is then simulated in shift mode with the testbench tests/cases/scan_shift_tb.sv:

.. list-table::
   :header-rows: 1

   * - Input
     - Value
   * - test_mode, scan_en
     - 1
   * - core_clk
     - 40 ns period
   * - core_rst_n, reg_rst_n
     - 1
   * - reg_clk and the functional inputs
     - 0

scan_out is sampled and scan_in is driven at every falling edge of core_clk. Each chain receives alternating
bits, then a single one every k + 3 bits for chain k, then zeros. Each of the two patterns is one bit longer
than the longest chain. The bit driven at falling edge n must appear, inverted if the chain inverts, on the
chain's scan output at falling edge n + L, where L is the traced length. Every bit from edge L on is compared,
and a wrong or unknown bit fails the chain. The script prints each chain's length, its inversion and its
result.

Not covered: capture, the timing of shift and of the scan_en tree, and fault coverage.

Memory BIST
-----------

The netlist is simulated with the testbench tests/cases/mbist_netlist_tb.sv, which uses the register port
only. The resets are released as in the reset check. The testbench reads STATE, clears STATUS, writes CTRL to 0
and writes BIST_CTRL.START. It then reads STATUS until BIST_DONE is set, at most 40,000 core_clk cycles, and
reads STATUS, STATE and BIST_RESULT. Register fields are those of the Mutarex-SSP interface specification,
section Registers.

A probe is bound to every macro and counts, at each rising edge of A_CLK while A_BIST_EN is high, the BIST
writes and reads and the rows that they reach. It also counts cycles in which A_MEN is not low and cycles with
an unknown BIST control. The check passes when all of these hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
   * - STATE before the run
     - IDLE 1, ENABLE 0
   * - STATUS after the run
     - BIST_DONE 1, BIST_REFUSED 0
   * - STATE after the run
     - BIST_PASS 1, BIST_RUNNING 0
   * - BIST_RESULT
     - 0
   * - Writes and reads of each of the 12 macros
     - Five of each for every row in March C-, 1,280 each with 256 rows and 2,560 with 512
   * - Rows written and read in each macro
     - All of the macro's rows, 256 or 512
   * - Cycles with A_MEN high, or with an unknown BIST control
     - 0
   * - Reads of a macro on two consecutive edges, where the layout reads over two cycles
     - 0

The row count comes from the macro named in the design file, so the wide-ring derivative is held to 512 rows and
2,560 accesses of each kind. Its controller leaves an idle cycle after each read of the last March element, and the
probe counts the reads that follow another within one and a half core_clk periods, which must be none (Mutarex-SSP
specification, section Read multicycle path). A register value with unknown bits fails the check. The access counts
keep a run that reports a pass without reaching the macros from passing. A failing macro is reported by its display
and bank, from bit 3D + B of BIST_RESULT.

``make mbist-faults`` repeats the run four times, each with one read data bit stuck in a macro of another
display, forced at the macro's A_DOUT pin by a module from tests/cases/:

.. list-table::
   :header-rows: 1

   * - Module
     - Stuck bit
     - BIST_RESULT required
   * - mbist_stuck_display_0.sv
     - Display 0, bank 0, bit 5 at 1
     - 0x001
   * - mbist_stuck_display_1.sv
     - Display 1, bank 2, bit 63 at 0
     - 0x020
   * - mbist_stuck_display_2.sv
     - Display 2, bank 1, bit 37 at 0
     - 0x080
   * - mbist_stuck_display_3.sv
     - Display 3, bank 1, bit 0 at 1
     - 0x400

Each run must flag that macro alone and end with BIST_PASS 0, while every other figure of the table above still
holds.

In the wide-ring derivative a stuck cell must be found in both halves of a 512-row macro, so ``make mbist-faults``
binds tests/cases/mbist_stuck_rows.sv instead. It sticks one cell in each macro of a chosen set, in row
37 + 17i with +stuck_half=low or row 275 + 17i with +stuck_half=high, where i is 3D + B. The cell's bit is
(5i + 3) mod 64 and is stuck at i mod 2. The bit is forced in the word on A_DOUT from half a cycle after a BIST
read of that row to half a cycle after the next read, because the macro holds its output between reads. The four
runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - Stuck cells
     - BIST_RESULT required
   * - low_even
     - Rows below 256 of the macros with even i
     - 0x555
   * - low_odd
     - Rows below 256 of the macros with odd i
     - 0xaaa
   * - high_even
     - Rows from 256 on of the macros with even i
     - 0x555
   * - high_odd
     - Rows from 256 on of the macros with odd i
     - 0xaaa

Each run must flag its six macros and no other. The runs show that a BIST read of each display reaches the capture
register of its bank, whose clock gate a functional read alone would not open.

Not covered: the macro's own faults, since the model is behavioural, the timing of BIST, which sign-off's mbist
mode times at each grade, and the
rules that refuse a start or an enable, which the testbench's mbist run checks on the RTL.

Display runs
------------

The testbench's one_display run sends its slices to display 0 only. The displays' SRAM write buses differ in
length, because the three macros of display 0 face one logic channel and those of displays 1 and 2 span two
(Mutarex-SSP specification, section Floorplan), so the same workload is also run with each display alone. The display testbench tb/ssp_display_tb.sv uses the
testbench's package, link model and reference model unchanged. Its top is ssp_display_tb, and the block's
instance is dut with the testbench's port names.

The run takes the display D from the plusarg +display=D and makes the start-up and reset sequence of the
testbench. It then writes MAP_LO and MAP_HI so that slices 0 to NUM_SLICES/4 - 1 go to display D and the
slices of display D in the reset map go to display 0, and sets CTRL.ENABLE. One frame follows with
NUM_SLICES/4 slices at the largest chunk_size for that count and a pic_height of 4, with three idle cycles
before every word. For display 0 the map is the reset map, and the run gives the same words in the same
cycles as the testbench's one_display run (1,500 line words in 5,997 cycles).

Every output word of every display is compared with the reference model, and the testbench's checks on
unknown outputs, the reset, the register port, the configuration wait and the slice capacity are kept. The run
fails when a line word waits, when a display other than D sends a packet or D sends none, and when the status
is not 0 or a display ends with extra or missing words. It prints the one_display line and the BENCH PASS or
BENCH FAIL line of the testbench.

make display-runs runs the four displays in turn on the design that LEVEL names. The RTL runs use the builds of
tools/bench.mk with the display testbench as top, in build/tb/display. A netlist runs from the kit's cell
models, as in the BIST check, with the RTL files that declare a package ahead of the testbench's files, because
the reference model imports the release package. The check fails when a run fails, prints no one_display line or times out, and
when the four runs differ in their words or cycles. Logs are written to build/checks/display_runs/LEVEL.

Macro access
------------

Every macro is single-ported, so it must never see a read and a write in the same cycle. The RTL asserts this in
the chunk buffer, and the netlists carry no assertions, so the macro access check binds a probe to the macro's
model and runs the testbench's full-load workload and its memory BIST run on the RTL and on a netlist, at the
period of GRADE. The probe counts the accesses of each macro at A_CLK on either port, the functional one (A_MEN
high, A_BIST_EN low) and the BIST one, as reads, writes, or both. A second probe, on every clock gate cell, counts
the pulses of each capture register's gate and matches each with a read of its macro. A load is due a number of
core_clk periods after the read, given by the layout's read cycles (CHECK_READ_CYCLES), and is matched within a
quarter period.

The check fails if any macro counts a cycle with both, if any of the twelve was not both read and written, if a
capture register loads at no due edge or misses a read, if a probe line is missing or unparsed, or if a run does
not print BENCH PASS. In the wide-ring derivative, which reads over two cycles, each capture register must load at
the second edge after its macro sampled the read, and the check also fails if a macro is read on two consecutive
edges, found as two reads less than one and a half periods apart because the macro's clock is gated. These are
the rules on which the derivative's read multicycle path rests (Mutarex-SSP specification, section Read
multicycle path), checked here on the netlist as well.

tests/cases/macro_read_write.sv forces one macro's A_REN high, and the self-test expects the check to fail on it.
tests/cases/macro_capture_open.sv forces the gate of display 0, bank 0's capture register open, and the self-test
expects the derivative's check to fail on loads at no due edge.

Path classes
------------

make path-classes is a report, not a check. It times the functional mode at the slow corner at CORE_PERIOD_NS
(the flow's period unless given) and puts each setup endpoint in the first class whose start and end names
match, with "other" for the rest, so the table covers every endpoint. Before the clock tree the clocks are ideal.
From the tree on they are propagated, so each gate enable is timed against its own gate's clock pin. It stops with
an error if a setting or file is missing or the timing graph has no setup path.

Hold cells
----------

make hold-cells is a report, not a check. It reads the final database (scripts/hold_cells.tcl), follows each
chain of hold delay cells, which the repair names hold*, from its first cell to the cells that it drives, and
counts the chain's cells by the kind of those endpoints: a flop's data or scan input, a macro input bus, logic
ahead of a register, a port, or several kinds. The cells of the chains that end at a macro's data inputs are also
counted by macro. It writes build/BLOCK/checks/hold_cells.txt and stops with an error if the database is missing
or holds no hold cell.

Floorplan trial and congestion map
----------------------------------

make trial is a report, not a check. It runs the flow through the clock tree stage, routes that database globally
with the routing stage's settings, prints the overflow count, draws a congestion map from the route guides
(scripts/congestion_map) and prints the path classes at the clock tree. The map colours each 7.2 um gcell by the
highest ratio of used to free tracks over Metal2 to Metal5, with the router's reserve taken off and no track of
Metal2 to Metal4 over a macro, and counts a via stack as half a track. It reads higher than the router's own count,
which works on gcell edges. It stops with an error, and writes no picture, on a missing or empty file, a guide or
DEF line it cannot parse, or a guide file with no nets. A guide file cut off in the middle of a line was seen to
stop it.

GDS comparison
--------------

scripts/gds_xor compares two GDS files layer by layer, each flattened from its top cell, and fails if any layer
differs by any area or if no layer was compared. It shows the block unchanged from release 1.3 without comparing
the write time that each GDS carries. It was seen to fail on the GDS of the compact derivative against that of
the block.

Testbench cases
---------------

make bench-cases runs the testbench on copies of the RTL or of the testbench in which a patch from tests/cases
has planted a fault, in four states, or in two with BENCH_CASES_MODE=two-state. BENCH_CASES picks some of the
cases. The builds of the unchanged sources and of every case are placed under build/tb, or under the folder that
BENCH_CASES_DIR names. Each case names one testbench run and the line that must end it, which is either the
first BENCH line or the failure of one RTL assertion. That run must first pass on the unchanged sources. A patch
that does not apply with patch --fuzz=0, a run that ends on any other line or on none, and a run that times out
after 15 minutes fail the target. The two-state mode builds each copy first, under a limit of one hour.
In release 1.6 a two-state case took 11 to 18 minutes, build and run, on four threads beside other
runs, so the 21 cases take about five and a half hours. The four-state mode runs them in under two minutes.

The line that ends a run is the first BENCH line or assertion failure in its log. The two-state simulator stops
at the first failed assertion, while the four-state simulator reports it and runs on to the testbench's own
check. A case whose fault an RTL assertion catches therefore names that assertion, and is judged on it in both
modes. The RTL assertions carry no labels, so a case names one by its source file and a piece of its property
that occurs once in that file, and the script finds the line of its assert keyword in the patched copy.
Failures of other assertions in the same file may come first, because one clock edge can fail several
assertions of a unit and the two simulators report them in different orders. In wide-chunk-bit-12-lost the rate
model's room bound and its fullness check fail on the same edge.

The expected ID values follow RELEASE in rtl/ssp_release_pkg.sv. The script stops with exit code 2 when it
finds no single RELEASE line with a two-digit hexadecimal value there, as it did on a copy with the value 8'h1G
and on one with a second RELEASE line. No patch holds a RELEASE or WIDE_RELEASE line of the package, even as
context, so a new release leaves every patch applying.

.. list-table::
   :header-rows: 1

   * - Case
     - Patch
     - Run
     - Line that ends the run
   * - id-release
     - id_release_wrong.patch: the ID read value carries RELEASE + 1
     - registers
     - ID.RELEASE read RELEASE + 1, expected RELEASE
   * - id-block-code
     - id_block_code_bit.patch: bit 3 of BLOCK_CODE set in the ID read value
     - registers
     - ID.BLOCK_CODE read 5358, expected 5350
   * - id-writable
     - id_writable.patch: ID held in a register that a write loads
     - registers
     - Register 0x0c read ffffffff, expected the ID value
   * - id-decode-alias
     - id_decode_alias.patch: ID also read at 0x0D
     - registers
     - Register 0x0d read the ID value, expected 0
   * - id-decode-lost
     - id_decode_lost.patch: the ID item of the read decode returns 0
     - registers
     - ID.BLOCK_CODE read 0000
   * - id-fields-swapped
     - id_fields_swapped.patch: RELEASE and METAL_REVISION swapped in the read value
     - registers
     - ID.RELEASE read 00
   * - id-revision-inverted
     - id_revision_inverted.patch: each revision bit takes the tie cell of the other value
     - registers
     - ID.METAL_REVISION read ff, expected 00
   * - id-revision-bit-1
     - id_revision_bit_1.patch: revision bit 1 tied high
     - registers
     - ID.METAL_REVISION read 02, expected 00
   * - id-revision-stuck-low
     - id_revision_stuck_low_at_1.patch: METAL_REVISION 1 in the package, and every revision bit tied low
     - registers
     - ID.METAL_REVISION read 00, expected 01
   * - metal-revision-1
     - metal_revision_1.patch: METAL_REVISION 1 in the package, with no other change
     - registers
     - BENCH PASS
   * - test-mode-running
     - test_mode_running.patch: the testbench changes test_mode without stopping the clocks
     - reg_reset
     - test_mode changed with core_clk running
   * - test-mode-settle
     - test_mode_settle.patch: the clocks restart 10 ns after test_mode changes at start-up
     - core_reset
     - core_clk rose 15.649 ns after test_mode changed
   * - room-borrow-top-bit
     - room_borrow_top_bit.patch: the top bit of slice 3's room on display 2 set by a borrow from its low bits,
       with the rate model's two assertions removed
     - limits
     - limits: slice 3 holds more than its capacity of 320 bytes
   * - wide-chunk-bits-12
     - wide_chunk_bits_12.patch: chunk_size of 12 bits in the wide-ring derivative
     - chunk_limit
     - chunk_limit: in_ready rose early after a configuration change
   * - wide-chunk-bit-12-lost
     - wide_chunk_bit_12_lost.patch: chunk_size bit 12 cleared at the parser's output
     - chunk_limit
     - Failure of the room bound in ssp_rate_model.sv (``room[d][r] <= {chunk_size, 1'b0}``)
   * - wide-check-6-above
     - wide_check_6_above.patch: check 6 accepts 6,073 bytes on one slice
     - chunk_limit
     - A wrong word of display 0
   * - wide-check-6-below
     - wide_check_6_below.patch: check 6 refuses the largest chunk_size
     - chunk_limit
     - chunk_limit: in_ready rose early after a configuration change
   * - wide-row-wrap-506
     - wide_row_wrap_506.patch: the ring wraps after row 506
     - row_wrap
     - A wrong word 37 of display 0's packet 6
   * - wide-bist-no-gap
     - wide_bist_no_gap.patch: no idle cycle after the reads of March C-'s last element
     - mbist
     - Failure of the two-cycle read's rule in ssp_chunk_buffer.sv that no bank is read on two consecutive edges
       (``(macro_read & $past(macro_read)) == 3'b000``)
   * - wide-capture-one-edge-early
     - wide_capture_one_edge_early.patch: the capture gates open on read_done_next, one edge early
     - workload
     - A wrong word of any display
   * - wide-room-bit-13-lost
     - wide_room_bit_13_lost.patch: room counters of 13 bits
     - chunk_limit
     - chunk_limit: in_ready rose late after a configuration change

A revision bit stuck at 0 changes nothing while the package holds revision 0, so id-revision-stuck-low raises
the package to 1.

The case wrong-assertion is not among these and runs only when BENCH_CASES names it. It plants the fault of
wide_chunk_bit_12_lost.patch but names the two-cycle read's assertion in ssp_chunk_buffer.sv, so the target
must fail on it. It failed in both modes, in two states on this line:

.. code-block:: text

   wrong-assertion             FAIL 1049.2 s  exit 2, ended on [1449000] %Error: ssp_rate_model.sv:185: Assertion
   failed in mutarex_ssp_tb.dut.u_parser.u_rate_model.g_display_checks[0].g_slice_checks[0]: 'assert' failed.,
   expected an assertion failure at ssp_chunk_buffer.sv:397:

In four states it ended on the fullness check at ssp_rate_model.sv:181, which is reported first there.

Power ratios
------------

Activity for full load, one display and idle comes from the testbench (the bench entry of design.json, with its
plusargs), the activity of each display alone from the display testbench, and activity for BIST from the BIST
check's testbench, which runs BIST alone. Each is run on the netlist of the power stage together with the
module tests/cases/power_window.sv:

.. list-table::
   :header-rows: 1

   * - Workload
     - Run
     - Window of the activity
   * - Full load
     - +test=workload
     - First to last input word accepted
   * - One display
     - +test=one_display
     - First to last input word accepted
   * - Display D alone (one_display_D)
     - Display testbench, +display=D
     - First to last input word accepted
   * - Idle
     - +test=idle
     - 16 core_clk cycles after the core reset ends, to the end of the run
   * - Memory BIST
     - tests/cases/mbist_netlist_tb.sv
     - From the rise of A_BIST_EN at display 0, bank 0 to its fall at display 3, bank 0

Each run is simulated twice. The first run finds the window and must pass. The second writes a value change
dump of every cell pin of the design in that window. The dump is read into the router's power analysis with the
database, the slow Liberty files and the functional constraints. A routed database is analysed with its
extracted parasitics of the slow corner (build/mutarex_ssp/parasitics/STAGE_slow.spef) and propagated clocks.
A placed database is analysed with the placement estimate and ideal clocks, and the script says which it used.
At least 99% of the pins must take their activity from the dump. The dumps are deleted once they are read,
because the full-load dump is close to a gigabyte.

Standard-cell power is the sum of internal, switching and leakage power of the sequential, combinational and
clock-tree cells. The macros' power is left out of the ratios and included in the total.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - Idle standard-cell power
     - At most 15% of full load
   * - One-display standard-cell power
     - At most 40% of full load
   * - Standard-cell power of the worst display alone
     - At most 40% of full load
   * - Memory BIST total power, macros included
     - Below full-load total power

The script prints each workload's window, standard-cell, macro and total power, and the ratios. Each display's
ratio is printed on its own line, and the largest of the four is judged on the line of the worst display. The
check fails when a display's figures are missing, since the worst display is then unknown. Figures of
a placed database are estimates, because its clocks are ideal and its wires are estimated. The SRAM power rests
on the macro's Liberty and is an estimate too.

Hand-off views
--------------

make check-views reads each view in a fresh session, as the chip team will read it, and builds the views first
if they are out of date. The abstract and the timing views are read by OpenROAD, and the block's own timing
comes from the router on the hand-off netlist with the final parasitics of the corner
(build/mutarex_ssp/parasitics/final_slow.spef, final.spef at the typical corner, final_fast.spef).

The abstract is read with the kit's technology LEF, and the routed DEF in a session of its own. The check fails
when:

* the outline or any pin shape of the abstract differs from the DEF, or a port has no pin
* a signal pin is off its planned edge or layer: in_* on the west edge and out* on the east edge on Metal3,
  and the register port, core_clk and core_rst_n, and the test ports on the north edge on Metal4, in that order
  from west to east with core_clk near the middle
* the supply taps are not on TopMetal2 in the order VDD VSS VDD VSS VDD along the north edge and VSS VDD VSS
  VDD VSS along the south edge, west to east
* an obstruction covers less than 99% of the outline on any of Metal1 to Metal5

The share that the abstract obstructs on TopMetal1 and TopMetal2 is reported and not judged.

Each corner's Liberty view is timed in a wrapper, a chip top that instantiates the block by its hand-off
netlist's port list and has a port of the same name for each pin. The wrapper is read with the corner's cell
Liberty and timed with the functional constraints, less the lines on inner pins. The budgets count from the
block's clock insertion, which each Liberty view gives in its comment: an input delay is made later by it and
an output delay earlier. The insertion is that of the reference register of the constraints, taken late at
an input's setup check and at an output's hold check, and early at the other two, as the block's own timing
takes it.

Every input and output port is compared at each of the three corners. The timing session on each side finds the
worst setup path and the worst hold path from each input port and to each output port, and the view's slack is
compared with the block's. The ports below have no data check in the functional mode and are held out by name.

.. list-table::
   :header-rows: 1

   * - Port
     - Held out because
   * - core_clk, reg_clk
     - They are clocks and start no data path.
   * - test_mode, scan_en
     - The functional constraints hold them at 0.
   * - core_rst_n, reg_rst_n
     - Their hold is a false path, and their setup is bounded with -ignore_clock_latency. A Liberty arc cannot
       carry such a bound because it holds the block's insertion of the capture clock, so the setup path must be
       found on both sides but is not compared.

The view gives each reset more setup slack than the block, by about the insertion of its synchronizer's clock
(1.68 ns on core_rst_n and 0.50 ns on reg_rst_n at the slow corner of the wide-ring derivative's release 1.5
layout). Both figures are listed in the report and marked as not compared.

The block's own timing credits an output path with the clock path that its register shares with the reference
register, and a chip's tree shares none of it. The block is therefore timed twice, with and without that credit,
and the view is compared with the second figure. The check fails when:

* a view, the netlist, the SPEF, a mode's constraints or a corner's parasitics is missing
* a Liberty view gives no insertion for core_clk or reg_clk, or its insertion differs from the block's own by
  more than 30 ps
* a port is timed on one side only, has another direction in the view, or a session writes no figure for it
* a compared port has no setup or no hold path on either side, a reset has no setup path, or a held-out port
  has a path that the functional mode does not give it
* the view's worst setup or worst hold slack of a port differs from the block's by more than 30 ps
* a mode's constraints at a grade (mutarex_ssp_MODE_137.sdc, mutarex_ssp_MODE_150.sdc) create no core_clk,
  give it another period than the grade's (7.299 or 6.667 ns, and 40 ns in shift mode at both), or, in the
  func and mbist modes, hold a value equal to the other grade's period
* a layout that reads its macros in one cycle (the block and the compact derivative) has a multicycle path in
  any mode's constraints, or the wide-ring derivative has one in its shift constraints
* the wide-ring derivative's func or mbist constraints do not hold exactly the two paths of the two-cycle read,
  setup with a multiplier of 2 and hold with 1, or either of them does not cover 768 endpoints, all of them
  capture register inputs (u_buffer_D.capture_B), from 768 macro data outputs (A_DOUT)

The endpoints of a multicycle path are counted in a session of their own for each constraint file. The session
reads the hand-off netlist and the file, runs each set_multicycle_path line again to note its options, and finds
the worst path to each endpoint that the line's -from, -through and -to select. The count that is required, 768
or none, comes from the layout's read cycles (VIEW_READ_ENDPOINTS in checks.mk), not from the constraints. The
self-test case views-read-exception writes the two-cycle read into the block's 137 MHz func constraints, and
views-read-exception-cut leaves one capture register out of the setup path of the derivative's.

The check prints the number of ports compared at each corner and the largest difference. The slack of every port
on both sides is written to build/BLOCK/checks/views/report.txt, and each session's log beside it. On the layouts
of commit e14d0a1 (final DEF MD5 a02bc831, 3683302e and 56ec0373) it passed on all three, with 299 of 305 ports
compared at each corner:

.. list-table::
   :header-rows: 1

   * - Layout
     - Largest difference, slow
     - Typical
     - Fast
   * - mutarex_ssp
     - -4 ps (out2_data[11] setup)
     - -3 ps (scan_out[3] setup)
     - -2 ps (in_ready setup)
   * - mutarex_ssp_compact
     - -4 ps (out0_last setup)
     - -2 ps (in_ready setup)
     - -2 ps (out0_data[0] setup)
   * - mutarex_ssp_wide
     - -5 ps (out0_data[3] setup)
     - -3 ps (out0_data[0] setup)
     - -3 ps (scan_out[2] setup)

The port buffers stand at their pins, so the view gives an input pin the buffer's own capacitance (8 fF or less,
but 0.27 to 0.30 pF at scan_en, which drives its scan enable tree), and the block's timing sees the same load. A
buffer placed far from its pin would give the view the wire's capacitance lumped at the pin, where the block's
timing sees the wire's resistance shield it.

Not covered: the mbist and shift modes beyond their periods, the GDS, and a chip's own drivers and loads beyond
those of the constraints. Each port is compared by its worst path, so a second path from the same port to another
clock is not compared. Such a path is a crossing bounded with -ignore_clock_latency, which a Liberty view cannot
carry. The release 1.5 build of the wide-ring derivative had one, scan_in[3] to the register port's
reg_rdata[7], which the view read 405 ps late at the slow corner. Since commit b87708f each chain begins and ends
on a core_clk flop, so no scan port crosses into reg_clk.

Power reports
-------------

make power-reports runs the power check with its reports switched on, so the reports and the ratios come from
the same simulations and dumps. It reads the final layout unless POWER_REPORT_STAGE names another stage, and
writes build/checks/STAGE/power_reports:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - workload.rpt, one_display.rpt, one_display_D.rpt, idle.rpt, mbist.rpt
     - Power by group, by unit and by clock branch of one workload, with the corner, parasitics and window
   * - summary.rpt
     - Every workload's totals, the ratio lines, and the units and groups side by side
   * - cells.map
     - The unit, group and clock branch of every cell
   * - WORKLOAD_cells.txt
     - The power of every cell in the workload's window

The reports use the corner and parasitics of the power check: the slow Liberty files (1.08 V, 125 °C) and, for
a routed stage, the stage's extracted parasitics of the slow corner with propagated clocks.

A cell belongs to the first unit whose pattern matches its hierarchical name in the netlist:

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
   * - Rate model
     - u_parser.u_rate_model
   * - Re-encoder
     - u_parser.u_reencoder
   * - Parser
     - The rest of u_parser
   * - BIST controller and collars
     - u_mbist, u_buffer_D.u_collar_B
   * - Chunk writer D
     - u_buffer_D.u_writer
   * - Chunk buffer D
     - The rest of u_buffer_D, with its three SRAM macros
   * - Packetizer D
     - u_packetizer_D
   * - Register port and registers
     - u_reg_port, u_regs, u_reg_clock_mux, u_reg_reset_sync
   * - Top level
     - u_core_reset_sync, the cells whose walk back (below) ends at a port, and fill, tap and antenna cells
   * - Clock tree
     - Every cell that passes core_clk or reg_clk on

The clock tree is found by following the clock nets from the core_clk and reg_clk pins through buffers,
inverters, delay cells, clock gates and the register port's clock mux, whatever their names. Each of these cells
belongs to the clock tree and not to the unit in whose hierarchy it may stand, and the clock gates go with it.
The branch of a clock cell is the ungated tree up to the gates, the tree of reg_clk behind its mux, or the gate
of a unit and the tree below it.

Cells that the layout added (repair and hold buffers, port buffers, the scan enable tree, restructured logic)
have lost their hierarchy. Such a cell takes the unit that drives most of its inputs, found by walking back
through other cells without hierarchy. A walk that ends at an input port gives the top level, and a cell without
inputs takes the unit of its first load. The by-unit table counts these cells in its added column.

The groups split dynamic power by the kind of cell and count leakage apart:

.. list-table::
   :header-rows: 1

   * - Group
     - Contents
   * - Clock network
     - Internal and switching power of the clock tree's cells, with the wires and clock pins that they drive
   * - Registers
     - Internal and switching power of the flip-flops, including the internal power of their clock pins
   * - Combinational logic
     - Internal and switching power of the other standard cells
   * - Macros
     - Internal and switching power of the SRAM macros
   * - Leakage
     - Leakage of every cell and macro

The reports are written even when a ratio misses its limit, and the target then fails with the check's verdict.
The target also fails when a report cannot be produced:

* a unit of the list matches no cell of the database
* the power analysis gives no power for a cell of the map, or a cell that the map lacks
* the cells' powers add up to more than 0.1% away from the analysis's total
* a workload has no figures, so that the summary would lack it

Clock tree
----------

The clock tree check times the final layout at one corner with the hand-off views' parasitics and takes the late arrival at every register clock pin. Each pin must be reached by exactly one clock with a propagated arrival, the insertion must be at most 3.0 ns and the skew of each clock at most 0.6 ns. Spare flops whose clock pin is still on their cluster's tie-off net are left out by name, and a spare flop that a metal fix has clocked counts like any other flop. A functional flop whose clock pin was moved onto a tie-off net in a copy of the final DEF of the release 1.2 layout failed the check with ``check_clock_tree: FAIL u_regs.status[0]$_DFF_PP0_/CLK is reached by 0 clocks``. That case is not part of the self-test.

Correlation
-----------

make correlate compares the flow's extraction and timing with those of sign-off on the same layout. Each mode
(func, shift, mbist) is timed at each corner (slow, typical, fast) by the router in a session of its own, with
that corner's libraries, the final database and the parasitics of the corner's timing view, and the same
settings as sign-off: propagated clocks, on-chip variation, recovery, removal and clock gating checks. Every
endpoint's slack is written to build/checks/correlation/MODE_CORNER.tsv. An endpoint that two clocks reach is
compared by its worst slack.

The report, build/checks/correlation/correlation.txt, holds:

* the total resistance and capacitance of every net at the slow corner, from the view's SPEF and sign-off's
* both figures for the 20 longest clock nets and the 20 longest signal nets, by routed length in the DEF
* for each mode, corner and side, the sign-off's 100 worst endpoints with the flow's slack at the same
  endpoints: the mean, least and greatest difference, and how many differ by more than 20 ps
* the ten worst hold endpoints at the fast corner in each mode

The check fails when an input is missing or a line of it cannot be parsed, when a table has no end line, when one
of the sign-off's 100 worst endpoints is missing from the flow's table, and when the flow's fast-corner hold slack
differs from sign-off's by more than 20 ps at any of the 100 worst hold endpoints of a mode. A net that differs by
more than 5% is noted and not judged.

Not covered: the couplings between nets, which both sides ground, and endpoints outside the sign-off's 100
worst.

Failures
--------

A check fails, with a non-zero exit and a line that starts with FAIL, when its target is missed and when it
cannot run:

* a tool named in tools/checks.mk, tools/equiv.mk or tools/equiv.tcl is not installed, or a make variable that it needs is not
  set
* an input file is missing, or design.json lacks an entry that the check reads
* a netlist statement, a simulation line or a power report line cannot be parsed, or a report section is
  missing
* a simulation, the power analysis or the proof exits with an error, crashes, or runs past its time limit (15
  minutes for a simulation, 30 minutes for the power runs, the proof's budget and 5 minutes more)
* a testbench run prints BENCH FAIL or no result, or the proof ends undecided

make checks-selftest runs each check on a bad input and passes only if every check fails with the expected
message. The views cases need the hand-off views, which the target then builds. The metal-eco cases run the
metal-only ECO stage on the plan and cells of the drill's build folder (SELFTEST_ECO, build/eco_drill), which
make metal-eco CHANGE=tests/cases/eco_drill.patch writes. The bad netlists are made from the synthesized or placed netlist by scripts/edit_netlist, which
reconnects pins as a fault file in tests/cases says. A bad view is a copy of the views folder in which a script
from tests/cases has edited one file, and the chain and spare cases edit a copy of the placed netlist or DEF with
a script from tests/cases in the same way. The failures below were seen on the release 1.1 layout, built from commit dc521d5, whose
layout equals that of commit 1b1678e, except those of the chain and spare cases, seen on the layout of commit 3481e5c.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Failure seen
   * - equiv
     - enable_stuck.fault: the data input of the CTRL.ENABLE flop tied to its own output
     - Not equal, at a macro address pin of display 0, with u_regs.cfg_enable as the suspect cell
   * - equiv-undecided
     - A proof budget of 1 s
     - Undecided, the budget ran out
   * - reset-xcheck
     - packetizer_2_unreset.fault: every register of display 2's packetizer without its reset
     - A control output unknown at 255.5 ns
   * - reset-xcheck-no-simulator
     - A simulator command that is not installed
     - The simulator is not installed
   * - scan-shift-unstitched
     - The synthesized netlist
     - No scan chains
   * - scan-shift
     - scan_enable_cut.fault: SCE of the CTRL.ENABLE flop tied low, in the placed netlist
     - A chain that does not shift its pattern
   * - scan-shift-no-netlist
     - A netlist that does not exist
     - The netlist is missing
   * - mbist-netlist
     - mbist_stuck_bit.sv: bit 37 of A_DOUT of display 2, bank 1 forced to 1
     - BIST_RESULT 0x080, display 2, bank 1
   * - mbist-faults
     - The synthesized netlist with no stuck bit, run as if display 0, bank 0 had to fail
     - BIST_RESULT 0x000 flags no macro, not display 0 bank 0 alone
   * - power-ratios
     - clock_gates_open.fault: the enable of every clock gate tied high, in the placed netlist
     - Idle standard-cell power 62.7% of full load, one display 74.4%, the worst display alone 75.0%
   * - power-ratios-display
     - display_2_gates_open.sv: the 17 group gates of display 2's writer, buffer and packetizer forced open in the
       run of display 2 alone, on the placed database
     - Worst display 2 at 50.5% of full load, while every other ratio passes
   * - floorplan-utilization
     - The placed DEF judged as the final layout
     - Final utilization 52.17%, outside 52.5% to 53.5%
   * - scan-shift-off-chain
     - chain_flop_bypassed_netlist.tcl: the next flop's SCD joined to the net that fed the SCD of a parser flop,
       whose own SCD is tied low, in the placed netlist
     - 1 flop on no chain, and chain lengths 578 to 580
   * - floorplan-off-chain
     - chain_flop_bypassed_def.tcl: the same bypass of a parser flop in the placed DEF, its SCD left open
     - The chains hold 4,633 of 4,634 scan flops
   * - floorplan-spare-missing
     - spare_cluster_removed.tcl: the cells and the four tie-off nets of spare cluster 0 taken out of the placed
       DEF
     - Spare cluster 0 of 0 to 23 is missing
   * - floorplan-tie-fanout
     - spare_ties_joined.tcl: the inputs of spare_0_low_1 moved onto spare_0_low_0 in the placed DEF
     - Tie cell spare_0_tie_0 drives 16 inputs, over 8
   * - views-lef
     - views_port_east.tcl: the pin of in_valid moved to the east edge of the abstract
     - The pin differs from the DEF, and in_valid is on the east edge
   * - views-liberty
     - views_arc_removed.tcl: every timing arc of in_ready taken out of the slow Liberty view
     - No setup or hold path for in_ready at the slow corner
   * - views-sdc-grade
     - views_sdc_grade.tcl: core_clk set to 6.667 ns in the 137 MHz functional constraints
     - mutarex_ssp_func_137.sdc sets core_clk's period to 6.6670 ns, not the grade's 7.299 ns
   * - views-port-behind
     - views_port_behind.tcl: the setup arc of in_eol made 1 ns longer in the wide-ring derivative's slow Liberty
       view, which leaves in_valid the worst input of the input stream (0.337 against 0.971 ns of slack)
     - in_eol setup at the slow corner, view 0.971 ns against the block's 1.972 ns, -1001 ps, on the wide-ring
       derivative's release 1.5 layout. The comparison by port group passed this view.
   * - power-reports-units
     - power_units_stale.txt: a unit list in which the rate model stands at the top level, on the placed database
     - No cell matches the unit rate_model, before any simulation
   * - correlation-unparsed
     - correlation_flow_unparsed.tsv: a flow table whose slack at one endpoint reads INF
     - Line 5 cannot be parsed
   * - correlation-cut-short
     - correlation_signoff_cut.tsv: a sign-off table without its end line
     - The table has no end line
   * - metal-eco-kind
     - metal_eco_cells_and2.tcl: a mapped patch with an sg13g2_and2_1, which no spare cluster holds, on the ECO
       drill's plan and the final layout of commit 5a59486
     - No free spare sg13g2_and2_1 left, before any edit
   * - metal-eco-skew
     - The ECO drill's plan and cells with a skew limit of 0.3 ns for the new clock sink, on the same layout
     - The new sink of u_regs.frame_rejected_seen misses its limits (skew 0.542 ns)
   * - macro-access
     - macro_read_write.sv: A_REN of display 1, bank 2 forced high, on the synthesized netlist
     - That macro read and written in one cycle 21 times (the testbench fails too)
   * - design-grade
     - design_150_period_stale.json: the 150 MHz design file with core_clk at 6.7 ns
     - The file differs from design.json with core_clk at 6.667 ns

The cases views-read-exception-cut, views-port-behind, macro-access-capture and mbist-rows need the wide-ring
derivative. make checks-selftest BLOCK=mutarex_ssp_wide runs these four, and the other cases run on the block's
layout. mbist-rows sticks a cell in the upper half of display 0, bank 0 and requires display 0, bank 1 to fail
alone. views-read-exception-cut failed as it must on the derivative's release 1.5 layout, with the setup path
covering 767 endpoints and starting at 767 macro outputs. No failure of macro-access-capture, mbist-rows or
views-read-exception is recorded yet.

The floorplan check holds each layout, named by BLOCK, to its own outline, utilization window and macro order, and all three to the same halos, margins, back gaps, centre channel, port edges, supply taps and scan chains. It reads the layout's settings from flow/BLOCK/setup.tcl and fails on a BLOCK that it has no targets for.

.. list-table::
   :header-rows: 1

   * - Layout
     - Die
     - Final utilization
     - Macro order, west and east column, north to south (display)
   * - mutarex_ssp
     - 2,211.84 x 1,474.20 um
     - 52.5% to 53.5%
     - 0 0 1 2 2 3, and 0 1 1 2 3 3
   * - mutarex_ssp_compact
     - 2,004.48 x 1,334.34 um
     - 64.5% to 65.5%
     - 0 0 0 2 2 2, and 1 1 1 3 3 3
   * - mutarex_ssp_wide
     - 2,624.64 x 1,750.14 um
     - 52.5% to 53.5%
     - 0 0 0 2 2 2, and 1 1 1 3 3 3

FLOORPLAN_PART=window judges only the final utilization window (with the outline's aspect), and FLOORPLAN_PART=rest every other item, so that an open miss of the window leaves the rest of the check to fail. The whole run calls both parts, under the keys floorplan and utilization. On the compact derivative's final layout of commit e14d0a1 the window part fails (``final utilization is 65.57%, outside 64.5 to 65.5%``), which stands in signoff/pending, and the rest passes (5,746 items).

Each core is inset by 11.52 um at the west and east and 7.56 um at the north and south. The block's outline was frozen at RTL freeze (Mutarex-SSP specification, section Outline), and the derivatives' are derived in sections Compact derivative and Wide-ring derivative. Utilization counts the standard cells, spares included, and the macros over the core. An earlier stage is held only below the upper bound, because the tree and repair still add cells. Each output group must stand within the band of its display's macro pin edges, widened by half a logic channel, so the stacked groups of the two derivatives are checked against their own macro places.

From global placement on, the check also holds the spare clusters and the metal revision ties to the rules of the specification, section Spare cells. Clusters must be numbered from 0 without a gap, each must be complete and lie within 40 um of its centre, and each metal revision bit must keep both tie cells, one of them driving the bit, side by side in one row. A cluster is complete only if it has its four tie-off nets, spare_N_low_0 to spare_N_low_3, each driven by its own tie cell (spare_N_tie_0 to spare_N_tie_3) alone, with every spare input of the cluster on one of them. Once the cells are legal, every flop must lie within 200 um of the centre of a complete cluster. The chains are counted against the scan flops less the spare flops. The check prints the number of complete clusters, their area and share of the standard-cell area, and the farthest flop.

At every stage the check also counts the inputs on the net of each tie cell of the layout, spare or not, and prints the largest as ``tie fanout: largest N (CELL), limit 8``. It fails on any tie cell that drives more than eight inputs, the kit's default_max_fanout, which the sign-off does not count on constant nets. On the wide-ring derivative's release 1.5 final DEF, whose clusters each tied 30 inputs to one tie cell, it failed with ``tie fanout: largest 30 (spare_0_tie), limit 8`` and ``check_floorplan: FAIL tie cell spare_0_tie drives 30 inputs, over 8`` (run record Release 1.6).

Whole run
---------

make signoff builds the three layouts one after the other, the block, its compact derivative and its wide-ring derivative, each in its own build folder. For each it rebuilds every stage from synthesis to GDS and the hand-off views, runs the whole sign-off at each grade of the layout (137 and 150 MHz for the block and the compact derivative, 137 MHz for the wide-ring derivative, five configurations in all), and runs the floorplan (in its two parts), clock tree, equivalence, reset, scan shift, memory BIST with and without stuck bits, macro access, display runs, power and hand-off view checks on the final layout and netlist, at the layout's first grade (150 MHz, or 137 MHz for the wide-ring derivative). The grade design file comparison runs once. The display runs are also run on the RTL in two and four states, once for the block's RTL and once with the wide-ring derivative's sizes, and for each layout on its synthesized netlist. The macro access check also runs on the synthesized netlist, and each of its runs covers the RTL as well. The power step writes the power reports and judges the ratios, once at each grade. The sign-off runs take SIGNOFF_THREADS threads each (five unless set) beside the own checks, which take four. The run goes on past a failure and ends with a count of passed, failed and open steps. It exits non-zero on a failed step, unless signoff/pending lists the step's key, and a check that cannot run because an earlier stage failed is counted as failed. The step keys of the derivatives start with compact- and wide-. Logs are written to build/BLOCK/signoff_flow/, and those of the block's RTL runs and the grade comparison to build/signoff_flow/.

Results are recorded in runs/.
