Surviving mutants and words after the last line
===============================================

Mutarex-SSP's testbench is judged by the sign-off's mutant check, which draws 30 mutants over all modules and
20 more in control logic and runs every bench run on each. This record covers three changes to the testbench.
The first is the extra_words run, which checks the interface specification's rule for words after a frame's
last line against the parser change that clears the frame-done state when ENABLE is cleared. The second
answers the mutants that survived after that change. The third checks the cycle in which in_ready rises after
a configuration wait, which catches survivor 1.

Words after the last line
-------------------------

The interface specification (Input errors, and Enable and memory BIST) discards a word without in_sof after a
frame's last line and sets STATUS.EXTRA_WORDS, but discards words received while ENABLE is 0 with no status
bit, until ENABLE is set and an in_sof arrives. The extra_words run sends a good frame, clears ENABLE, sends
four words without in_sof, sets ENABLE, sends four more and then a good frame. STATUS is read after each step
and must stay 0, and the last frame must come out whole. With ENABLE left set it then sends a good frame
followed by three words, expects EXTRA_WORDS alone, clears it by writing 1 and sends a last good frame.

Before the change the parser stayed in its frame-done state when ENABLE was cleared, so the first words after
the clear were still counted as extra words. The reference model already followed the specification and was
not changed.

.. list-table::
   :header-rows: 1

   * - RTL
     - Commit
     - Simulator
     - Result
   * - Before the parser change
     - 408e25d
     - Verilator, in the sign-off's bench check
     - FAIL, ``extra_words: register 0x02 read 00000008, expected 00000000 under mask ffffffff``
   * - Before the parser change
     - 408e25d
     - The simulator, four-state
     - FAIL, the same line, at the first STATUS read after the clear
   * - After the parser change
     - 51fabc8
     - Verilator, in the sign-off's bench check
     - pass
   * - After the parser change
     - 51fabc8
     - The simulator, four-state
     - pass

The run takes 0.03 s of wall time in Verilator.

Survivors
---------

The mutant run on 51fabc8 (``--only lock,design,bench,coverage,mutants``) left five survivors. Each was
traced to the ports through the mutated netlist that the check writes.

.. list-table::
   :header-rows: 1

   * - Number
     - Module
     - Line
     - Change
     - Behaviour altered
     - Answer
   * - 1
     - ssp_parser
     - 315
     - ``!datapath_idle`` stuck at 1 in the APPLY_WAIT term of hold_if_idle
     - in_ready rises one cycle later at the end of the wait for a changed configuration. Nothing else moves,
       because the configuration is still applied in the cycle in which the datapath is idle.
     - Caught since edb4a4b by the configuration-wait check described below, which fails in the registers,
       limits, backpressure and reg_reset runs because in_ready rises one cycle after the expected cycle.
   * - 3
     - ssp_chunk_writer (display 3)
     - 272
     - ``~write_valid`` stuck at 1 in writer_idle
     - None at the ports. See the argument below.
     - Equivalent
   * - 24
     - ssp_rate_model
     - 93
     - Bit 2 of ``8 + written`` inverted, for display 3, local rank 1
     - The stall threshold of display 3's second slice is 4 bytes high when the accepted word writes 0 to 3
       or 8 bytes to it, and 4 bytes low when it writes 4 to 7. in_ready then drops for a cycle while that
       slice still has 8 bytes of room.
     - Caught by the limits run. A check now fails if in_ready is low while a display is held and every slice
       that the line has not passed has room for a word (interface specification, Slice capacity). A new held
       frame puts both slices of display 3 at chunk_size 8, so its second slice has exactly 8 bytes of room
       at the next line's first word.
   * - 31
     - ssp_parser
     - 402
     - state[0] stuck at 0 in the APPLY_WAIT arm, which turns the held APPLY_WAIT (3) into PPS (2)
     - None at the ports. See the argument below.
     - Equivalent
   * - 109
     - ssp_mbist_collar (display 2, bank 1)
     - 34
     - sram_bist_memory_enable without its reset
     - None at the ports. See the argument below.
     - Equivalent

Survivor 3 changes writer_idle only in the cycle after a cycle t in which write_valid of display 3 is high.
The parser's own busy term holds that same write_valid, so idle_now is 0 in cycle t. Every write carries at
least one byte, so in cycle t + 1 the writer holds a partial word or a valid announce stage, and writer_idle is
0 in cycle t + 2 in both designs. idle_now can therefore differ only in a single cycle between two cycles in
which it is 0. datapath_idle needs two consecutive idle cycles, and it is the only load of writer_idle.

Survivor 31 selects its wrong value only while the parser is in APPLY_WAIT with datapath_idle low. In those
cycles the parser's clock gate is closed. in_ready is low in every APPLY_WAIT cycle, held by PPS word 15 in the
first and by the APPLY_WAIT term in the rest, so no word is accepted and sof_word, pps_word and write_now are 0.
No line is open or being completed, setup_step is at STEP_READY, and the gate's terms for PPS, DONE and lines do
not apply. The state flop therefore never loads the mutated value while scan_en is 0, which is the level that
the interface specification requires in functional use.

Survivor 109 differs from the real flop only from the assertion of a reset to the next edge of display 2's
buffer clock, because at every edge both load the same value. In that interval sram_bist_enable is at its reset
value, so the macro ignores A_BIST_MEN, and capture_pending and sram_bist_read are at theirs too. In functional mode the reset
leaves its synchronizer after at least two core_clk edges and the buffer's gate is open during reset, so the
flop is cleared before the reset ends. Only a test-mode reset pulse that ends between two edges can leave the
flop at 1 after the reset. The flop then opens the gate for one edge, which loads 0 into it, reloads the
capture registers from A_DOUT and clocks the macro with A_MEN low. The packetizer takes a capture register
only after a read, which loads it again first, so no port changes.

Configuration wait
------------------

A frame whose S, chunk_size, slice_width or map differs from the previous accepted frame's holds in_ready after
PPS word 15 until STATE.IDLE is 1 (interface specification, Requests that meet). The specifications give no
cycle count for the rise of in_ready, so it was measured on the RTL in the simulator, at every such wait in the
registers and limits runs and in the backpressure run with seeds 1 to 9. Cycles are counted at the port. L is
the cycle in which the last word of the earlier frames is sent (outD_valid and outD_last high on the last
display to finish), and P is the cycle in which PPS word 15 is accepted.

.. list-table::
   :header-rows: 1

   * - Case
     - Waits
     - Rise of in_ready
   * - Earlier frames still sending after PPS word 15, last on display 0, which the link held without credits
       and then released (once with ENABLE cleared during the wait)
     - 3
     - L + 4
   * - The same, last on display 1, 2 or 3, with credits returned late by the link
     - 8
     - L + 4
   * - Earlier frames sent by cycle P + 4
     - 72
     - P + 8

Every wait fitted one rule, which the interface specification now states in section Requests that meet:

   When a frame waits for a configuration change, in_ready rises in cycle max(L + 4, P + 8), where L is the
   cycle in which the last word of the earlier frames is sent (outD_valid and outD_last high) and P is the
   cycle in which PPS word 15 is accepted.

The testbench now checks this rule at every wait, in every run. The reference model counts the accepted frames
whose configuration differs from the previous accepted frame's, and the core-side monitor takes P from the
word that raised that count and L from the outputs. The registers run also fails if one of its two changed
frames did not reach the check.

.. list-table::
   :header-rows: 1

   * - RTL
     - Simulator
     - Result
   * - As committed
     - The simulator in four-state, and Verilator in two-state
     - pass in every run but core_reset in four-state on edb4a4b, and in every run from 3e9a1be on (see Open points)
   * - Survivor 1 applied by hand to a copy of the parser
     - The simulator, four-state
     - FAIL in registers, limits, backpressure and reg_reset
   * - Survivor 1 in the sign-off's mutant check
     - Verilator, two-state
     - caught, first by reg_reset

.. code-block:: text

   BENCH FAIL registers: in_ready rose at cycle 4184 after a configuration change, expected 4183 (PPS word 15 at 4153, last packet word at 4179)
   BENCH FAIL limits: in_ready rose at cycle 2848 after a configuration change, expected 2847 (PPS word 15 at 1627, last packet word at 2843)

Mutant figures
--------------

.. list-table::
   :header-rows: 1

   * - Draw
     - 51fabc8, before the capacity stall check
     - 072b548, after it
     - edb4a4b, with the configuration-wait check
     - Bar
   * - All modules
     - 26 of 30 caught (86.7%), 2 others proved equivalent
     - 27 of 30 caught (90.0%), 2 others proved equivalent
     - 28 of 30 caught (93.3%), 2 others proved equivalent
     - 85%
   * - Control logic
     - 19 of 20 caught (95.0%)
     - 19 of 20 caught (95.0%)
     - 19 of 20 caught (95.0%)
     - 70%

.. code-block:: text

   51fabc8  all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   51fabc8  control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   072b548  all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   072b548  control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   072b548  24,all,caught,test=limits,"rtl/ssp_rate_model.sv:93: bit 2 of '7'sd8 + ..."
   edb4a4b  all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   edb4a4b  control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   edb4a4b  1,all,caught,test=reg_reset,"rtl/ssp_parser.sv:315: '!datapath_idle' stuck at 1 in ..."

Coverage stayed at 837 of 842 lines and 394 of 402 branches, and the bench check passed all 11 runs in all
three sign-off runs. The run on 810aad3, before the configuration-wait check, gave the same figures as 072b548.

Release 1.1
-----------

The register-group gating of release 1.1 changed the writers, buffers, packetizers, BIST collars and the CRC
module, so the draw changed too. The sign-off's mutant check on the release 1.1 RTL caught 29 of 30 mutants over
all modules and 19 of 20 in control logic. The proof replaced five as equivalent, among them a gate enable held
at 1 (u_buffer_0.u_writer.u_clock_gate_count) and an inverted reset term of the announce slot 1 gate, which
change only when registers load a value they already hold.

.. list-table::
   :header-rows: 1

   * - Number
     - Module
     - Line
     - Change
     - Behaviour altered
     - Answer
   * - 23
     - ssp_chunk_writer (display 3)
     - 370
     - ``~write_valid`` stuck at 1 in writer_idle
     - None at the ports. The mutant and the logic are those of survivor 3 of release 1.0.
     - Equivalent, by the argument for survivor 3, which the gating leaves as it was
   * - 99
     - ssp_mbist_collar (display 2, bank 1)
     - 41
     - sram_bist_memory_enable without its reset
     - None at the ports. See the argument below.
     - Equivalent

Survivor 99 is survivor 109 of release 1.0 in the new collar. The collar's gate is open during reset, so in
functional mode the flop loads 0 from its operation register's input at the first core_clk edge of the reset,
since bist_select and bist_access are low. Only a test-mode reset pulse that ends between two edges can leave it
at 1 after the reset. It then holds the collar busy, which opens the collar and macro gates for one edge, loads 0
into it and clocks the macro with A_MEN low and A_BIST_EN low, so the macro ignores A_BIST_MEN. No read flag is
set, so no capture register loads, and the fail flags keep their reset values. No port changes.

Open points
-----------

Survivors 3, 31 and 109 of release 1.0, and survivors 23 and 99 of release 1.1, remain in the mutant report.
They are argued above and were not proved by the sign-off, whose proof stopped undecided on each. Survivor 31 of
release 1.0 was not drawn again in release 1.1.

``scripts/run_bench.sh two-state`` used to fail every run at start-up (``FRAME_SLICES reports NUM_SLICES = 0``),
while the sign-off's Verilator bench passed. Verilator updates the output of the kit's sequential UDP in the
same step as its clock edge, so every two-stage synchronizer passed its input in one cycle, and the register
port's done_n loaded the new request_sync at the edge at which it rose, so access_valid never reached a clock
edge and every read returned 0. The sign-off replaces those cells with behavioural models. Since 0fd662d the
testbench's copy of the cell models gives each edge-triggered cell a 10 ps clock-to-Q delay, and all 11 runs
pass in two-state.

In four-state the core_reset run still prints BENCH PASS and fails the concurrent assertions at
rtl/ssp_rate_model.sv:177 (all 20 slice instances) and rtl/ssp_mbist.sv:146 at 3.649 ns, the first core_clk
edge of the run. Its start-up sets test_mode to 1 at 1 ns and pulses core_rst_n and reg_rst_n low from 2 to
3 ns, with scan_en at 0. test_mode bypasses the reset synchronizer, so the pulse reaches the flops directly
and no clock edge samples rst_n low. At that edge rst_n is 1, so neither assertion is disabled, and $past has no
earlier tick and returns the values from before any reset, which are X (rst_n, fullness, bist_select and
bist_access all read X at 1 ns and 0 or 1 at 3 ns). ``!$past(rst_n)`` is then X, and so is
``bist_select ^ $past(bist_select)``. The interface specification (Resets, and Test) sets no minimum width for a
reset in test mode, so the stimulus is allowed and the assertions are at fault. They need a guard that is set
by the first clock edge after a reset, for example a flop cleared by rst_n and set at each edge, and it belongs
in the RTL. The testbench was left as it is. From commit 3e9a1be both assertions pass while the first past
value of rst_n is not 1 (``$past(rst_n) !== 1'b1``), which changes no synthesized cell, and core_reset passes
in four states, with the other ten runs.

Release 1.5
-----------

Commit 5f1b4bd gives the shared units the sizes of the wide-ring derivative as parameters, with the block's
values as defaults, and leaves the block's synthesized netlist as it was. The draw comes from the text of each
expression, so it moved with the new parameter names, and one new control mutant survived in the block.

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.4 sources (39e7bfe)
     - After 5f1b4bd
     - With the slice stop step
     - Bar
   * - All modules
     - 29 of 30 caught (96.7%), 4 others proved equivalent
     - 29 of 30 caught (96.7%), 4 others proved equivalent
     - 29 of 30 caught (96.7%), 4 others proved equivalent
     - 85%
   * - Control logic
     - 19 of 20 caught (95%), 1 other proved equivalent
     - 18 of 20 caught (90%), 1 other proved equivalent, 1 set aside
     - 19 of 20 caught (95%), 1 other proved equivalent, 1 set aside
     - 70%
   * - Survivors
     - 23, 99
     - 23, 99, 100
     - 23, 99
     -

Survivor 100 is bit 8 of ``value[ROOM_BITS-1:4] - 1`` stuck at 1 in room_if_written of the rate model, at line
136, in the room counter of display 2's fourth slice (local rank 3). The counter sets its bit 12 whenever a
written word borrows from the upper field, so it soon reads about 4,096 bytes more than the slice has, and that
slice never stalls the input. The input waits while any slice that the line has not yet passed lacks room for
a word. A display sends its slices in order, so its fourth slice is the only short one only when it is the
display's last slice and the link stops inside its chunk. No run did that. The limits run held only the first
slice of each display and the first two of display 3, the backpressure run holds a random display at random
times, and the full load never stalls.

The limits run now ends with a step in which every local rank of every display in turn is the only short
slice. The display takes the frame's first r + 1 slices at chunk_size 160, so that rank r is its last slice,
and its link is held two words into rank r's chunk of the first line. The third line then finds room in every
slice but that one, and the input must stop inside its chunk with the slice full. The step adds 20 frames and
takes the limits run from 13,305 to 27,060 cycles in the block. The checks that the run made before are
unchanged. The bench case room_borrow_top_bit.patch makes the mutant by hand in the rate model, with the
model's two assertions removed as the sign-off's mutant check removes them, and the limits run fails on it:

.. code-block:: text

   room-borrow-top-bit      pass    3.0 s  BENCH FAIL limits: slice 3 holds 328 bytes at cycle 20213, capacity 320
   100,control,caught,test=limits,"rtl/ssp_rate_model.sv:136: bit 8 of 'value[ROOM_BITS-1:4] - ...
   all      96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

Survivors 23 and 99 are the mutants of release 1.1 at lines 374 and 47 of the new files, and the block's
netlist is unchanged, so the arguments above still hold. The rule of the sign-off set mutant 108
(u_packetizer_0.high_pending stuck at 1 in crc_step) aside without proof. Coverage stayed at 891 of 894 lines
and 399 of 408 branches, and every bench run passed.

Wide-ring derivative
~~~~~~~~~~~~~~~~~~~~

The kit's behavioural model of the 512x64 macro puts the read word on A_DOUT at the sampling edge. A capture
register that loads one edge early then takes the same word as at the right edge, and no run can see the fault
that the read multicycle path would hide. The derivative's bench therefore uses a model of the macro written
for the project, tb/sram_512x64_two_cycle_model.sv, which the [[macro]] entry of the derivative's sign-off
configuration and the bench part of its design file (macro_model) name. From the sampling edge it shows the
read word inverted, and the true word half a cycle after the next edge, so the early word is wrong in two and
in four states. The bank clocks are gated, so that next edge may not come, and the model times it from the
length of the clock's high phase after the sampling edge. A write with the read enable low leaves A_DOUT as it is. The block keeps the kit's model.

The derivative's own logic is covered by eight bench cases, which fail in four states as they must. The runs
of the unchanged sources pass with the same model.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Run
     - First BENCH line
   * - wide_capture_one_edge_early
     - The capture gates open on read_done_next, one edge early
     - workload
     - ``display 1 packet 0 word 1 at cycle 329: received 32daacc4 last 0, expected cd25533b last 0``
   * - wide_bist_no_gap
     - No idle cycle after the reads of up(r0)
     - mbist
     - ``mbist: run took 20557 cycles, expected 22528 to 22828``
   * - wide_row_wrap_506
     - The ring wraps after row 506
     - row_wrap
     - ``display 0 packet 6 word 37 at cycle 9575: received 2eef0c2e last 0, expected 3798db57 last 0``
   * - wide_room_bit_13_lost
     - Room counters of 13 bits
     - chunk_limit
     - ``chunk_limit: in_ready rose at cycle 2504 after a configuration change, expected 2503``
   * - wide_chunk_bit_12_lost
     - chunk_size bit 12 cleared at the parser's output
     - chunk_limit
     - ``display 0 packet 1 word 0 at cycle 249: received 20000000 last 0, expected 20001000 last 0``
   * - wide_chunk_bits_12
     - chunk_size of 12 bits in the derivative
     - chunk_limit
     - ``chunk_limit: in_ready rose at cycle 1239 after a configuration change, expected 1246``
   * - wide_check_6_above
     - Check 6 accepts 6,073 bytes on one slice
     - chunk_limit
     - ``display 0 packet 6 word 1 at cycle 6205: received ba6314b0 last 0, expected 6eebb691 last 0``
   * - wide_check_6_below
     - Check 6 refuses the largest chunk_size
     - chunk_limit
     - ``chunk_limit: in_ready rose at cycle 1239 after a configuration change, expected 1246``

With the kit's model in place of the project's, wide_capture_one_edge_early ends with BENCH PASS, so the case
fails in scripts/bench_cases. In wide_room_bit_13_lost the room of a 4,096-byte chunk wraps to 0 at 8,192
bytes, so the drained slice reads as full and in_ready rises one cycle late at the next configuration change.

The sign-off's mutant check on the derivative caught 29 of 30 mutants over all modules and 19 of 20 in control
logic. Most of the draw falls in code that the block shares. Mutant 1 is in the derivative's capture select
(bank_stage[3] inverted in payload_bank of u_packetizer_3) and was caught by core_reset. Mutant 100 is the
block's survivor 100 at the 14-bit counter (bit 8 of 10) and was caught by the new limits step.

.. code-block:: text

   all      96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   1,all,caught,test=core_reset,"rtl/ssp_packetizer.sv:427: u_packetizer_3.bank_stage[3] inverted in ...
   100,control,caught,test=limits,"rtl/ssp_rate_model.sv:136: bit 8 of 'value[ROOM_BITS-1:4] - ...

.. list-table::
   :header-rows: 1

   * - Number
     - Module
     - Line
     - Change
     - Answer
   * - 24
     - ssp_chunk_writer (display 3)
     - 374
     - ``~write_valid`` stuck at 1 in writer_idle
     - Equivalent, by the argument for survivor 3 of release 1.0. The writer's idle logic does not depend on
       the derivative's parameters.
   * - 99
     - ssp_mbist_collar (display 2, bank 1)
     - 47
     - sram_bist_memory_enable without its reset
     - Equivalent, by the argument for survivor 99 of release 1.1. The extra compare cycle of the two-cycle read
       does not change it, because the flop sets no read flag and no capture register loads.
   * - 98 (set aside)
     - ssp_mbist_collar (display 2, bank 0)
     - 44
     - ``bist_write | bist_read`` stuck at 1 in operation_next
     - Set aside by the sign-off's rule for changes at a RAM's idle pins

Coverage of the derivative beside the block's, from the same sign-off runs:

.. list-table::
   :header-rows: 1

   * - Design
     - Lines
     - Branches
   * - mutarex_ssp
     - 891 of 894 (99.66%)
     - 399 of 408 (97.79%)
   * - mutarex_ssp_wide
     - 894 of 897 (99.67%)
     - 400 of 409 (97.80%)

Both leave out the same three lines (rtl/ssp_packetizer.sv:256 and 257, rtl/ssp_parser.sv:439) and the same
nine branches. The derivative's twelve runs passed in the sign-off's bench check with 6.8 s of simulation in
all, the longest being mbist at 47,885 cycles.

The bench cases in two states (``scripts/bench_cases two-state``, commit a4fdaca, in six clones of the
repository, each with its build of the unchanged sources; 12 to 15 minutes a case): 19 of the 21 cases end with
their expected BENCH line, metal-revision-1 with BENCH PASS. Two of the derivative's cases stop earlier, on an
assertion of the RTL that Verilator evaluates, and print no BENCH line, so the script counts them as failed:

.. list-table::
   :header-rows: 1

   * - Case
     - Two-state run
   * - wide_chunk_bit_12_lost
     - chunk_limit stops at 1,449 ns: ``ssp_rate_model.sv:185: Assertion failed`` (room no larger than twice
       chunk_size), exit 2, no BENCH line
   * - wide_bist_no_gap
     - mbist stops at 43,177 ns: ``ssp_chunk_buffer.sv:397: Assertion failed`` (no bank read on two consecutive
       edges), exit 2, no BENCH line

Both faults are caught in two states, by the design's own assertions, but not with the line that each case
names, which the four-state run prints. The cases stay as they are and these two stand as misses of the
two-state mode. The model has not been run on a netlist. Survivors 24 and 99 of the derivative are argued and were not proved.
