Testbench for release 1.2: ID and the test-mode sequence
========================================================

Release 1.2 adds the read-only ID register at 0x0C and requires test_mode to change only with core_clk and
reg_clk stopped (interface specification, sections Registers and Test). The testbench of release 1.1 read and
wrote 0x0C as an unlisted address and switched test_mode with both clocks running, in the test-reset start-up
of the core_reset run and in the test-mode excursion of the reg_reset run.

Cause and fix
-------------

On the RTL with ID (commit 5d6c63b) the old testbench failed two runs at their first read of 0x0C::

  BENCH FAIL core_reset: register 0x0c read 53501200, expected 00000000 under mask ffffffff
  BENCH FAIL registers: register 0x0c read 53501200, expected 00000000 under mask ffffffff

The reference model now gives ID from the specification's block code (0x5350) and release (0x12) and from
ssp_release_pkg::METAL_REVISION, so a metal-only change needs no edit in the model or the testbench. The
registers run reads ID field by field, writes it three times and checks that it keeps its value, and probes
0x0D as the first unlisted address. core_reset reads ID after its resets and reg_reset after its test-mode
excursion, which still checks that MAP_LO survives it.

Each test_mode change now parks both clocks low where the next rising edge was due, changes test_mode, waits
40 ns and restarts them with a full low phase. An assertion in the testbench fails the run if test_mode changes
while either clock is high or has risen within its own period, or while reg_req is high, and if a clock rises
within 40 ns of the change. The display testbench never changes test_mode.

The first version of the assertion also judged reg_ack at the change. From an all-ones start, which the mutant
check uses, reg_ack is high before any reset, and the test-reset start-up changes test_mode before the resets,
so the core_reset run failed there and could catch nothing: the control draw fell to 18 of 20 at commit
8afb58c, with survivor 103 (``u_mbist.done`` never reset). reg_ack is now judged only once both resets have
acted (commit b0de138), and survivor 103 is caught by core_reset again.

A netlist holds no package, so the display runs and the power check on a netlist stopped at elaboration, at the
model's import of the release package, and printed no BENCH line. Those runs now compile the RTL files that declare a package ahead of the testbench files (commit df7411d). The
sign-off's gate simulation already compiles them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before (commit 5d6c63b)
     - After (commit b0de138)
   * - 11 testbench runs, RTL, two states
     - 9 pass, core_reset and registers fail
     - 11 pass, 1.6 s of simulation in the sign-off's bench check
   * - 11 testbench runs, RTL, four states
     - not run
     - 11 pass, 0.7 to 1.5 s a run
   * - 11 testbench runs, synthesized netlist, four states
     - not run
     - 11 pass
   * - Sign-off gate simulation, synthesized netlist
     - not run
     - 11 pass from seeds 1 to 3 and from all ones
   * - Sign-off coverage, lines and branches
     - not run
     - 99.66% and 97.79%
   * - Sign-off mutants, general and control
     - not run
     - 29 of 30 and 19 of 20
   * - Display runs, RTL two and four states, synthesized netlist
     - netlist runs stop at elaboration
     - pass, 1,500 words in 5,997 cycles on each display

The survivors are 23 (chunk writer, writer_idle) and 99 (BIST collar, an unreset memory enable), as in release
1.1. The draw holds one mutant in the register read decode (number 9, an address bit of the FRAME_COUNT item,
caught by extra_words) and none in the ID item or in ssp_metal_revision. The ID register is therefore covered by
the hand-made mutants of make bench-cases (see the Mutarex-SSP checks, section Testbench cases), of which the
registers run catches all nine, each with its own failure line. The same cases show that the new assertion
trips on a testbench that changes test_mode with the clocks running or restarts them too early. With the
release package raised to revision 1 alone, all 11 runs pass in four states with no other edit.

Open
----

* From an all-ones or random start the core_reset run fails in Verilator at the first core_clk edge after the
  test-mode reset pulse, on the assertion at rtl/ssp_chunk_buffer.sv:341 (``$changed(read_data[0]) |->
  read_done[0]``), whose past value is from before any edge. The old testbench failed the same way at 4 ns. It
  is the pattern of the rate model and BIST assertions in the record Surviving mutants and words after the last
  line, and needs the same guard in the RTL. The other ten runs pass from zeros, ones and random starts with seeds 1 to 3.
* Gate simulation and the display runs on the final netlist, and the power check with the package change,
  were not run, since this build has no layout.
