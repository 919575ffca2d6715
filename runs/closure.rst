Closure run
===========

The block was rebuilt from a fresh clone with an empty build folder by ``make signoff`` on commit 3e9a1be, which
runs every stage to GDS and the hand-off views, the whole sign-off, and the own checks on the final layout and
netlist. The sign-off was then run again with ``--record``, and runs/signoff.csv holds its figures.

Changes since the last whole sign-off
-------------------------------------

The outline is frozen. The floorplan no longer sizes the core from the synthesized cell area but keeps the die
of 2,211.84 x 1,474.20 um and the core of 2,188.80 x 1,459.08 um (Mutarex-SSP specification, section Outline),
and the floorplan check fails a final utilization outside 52.5% to 53.5%. The die area is a goal of the locked
limits, at most 3,270,000 um2.

The parser moves from its frame-done state to discard when ENABLE is cleared, so words after the last line set
EXTRA_WORDS only while ENABLE is 1, as the interface specification has it for every word received while ENABLE
is 0. The extra_words run failed on the RTL before the change (``register 0x02 read 00000008, expected
00000000``) and passes after it. The run record Surviving mutants and words after the last line gives the
details.

The supply taps were moved to the die edge. Each tap of the earlier layout stood on its edge strap inside the
core, and every VDD tap lay behind the outer VSS strap on TopMetal2, the top metal, where the chip's grid could
not reach it. Each tap now runs from its strap to the die edge, and the VSS strap is cut 6 um either side of
each VDD tap. The floorplan check fails a tap that stops short of the die edge, and it failed all ten taps of
the earlier layout.

Below 15 of the clock taps the tree builder had placed large buffers and inverters that switched at every edge.
The tap nets are now left out of tree building, and a tap with more than eight loads is split with buf_4
buffers. The netlist of the parser change with these taps left one vertical gcell edge over capacity (24 of 23)
beside the west macro column, so global routing now keeps 25% of the Metal2 tracks free instead of 30%.

The testbench gained the extra_words run and checks for surviving mutants 1 and 24, and its two-state build
gives the kit's flops a clock-to-Q delay, without which every synchronizer passed its input in one cycle and no
register access completed. The assertions of the rate model and the BIST controller accept an unknown first
past value, so the core_reset run passes in four states. The synthesized netlist did not change with them.

Results
-------

::

  make signoff, 18 min 15 s on eight threads
  PASS  mutants      2 of 2 items passed
        note: survivor 3 (all): rtl/ssp_chunk_writer.sv:272: '~write_valid' stuck at 1
        note: survivor 31 (all): rtl/ssp_parser.sv:402: u_parser.state[0] stuck at 0
        note: survivor 109 (control): rtl/ssp_mbist_collar.sv:34: u_buffer_2.u_collar_1.sram_bist_memory_enable is never reset
  SIGNOFF PASS mutarex_ssp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  17 passed, 0 failed, 0 open

  slack | setup/func/slow_1p08V_125C  | 0.23333 ns
  slack | hold/func/fast_1p32V_m40C   | 0.10142 ns
  slack | setup/shift/slow_1p08V_125C | 11.665 ns
  ir    | drop/VDD | 0.59775 % (at most 1.6), 7.17 mV
  ir    | drop/VSS | 0.5775 % (at most 1.6), 6.93 mV
  power | total | 29.47 mW on the run test=workload, mode func, corner typ_1p20V_25C
  lvs   | top/mutarex_ssp | compared 132043 instances, 35414 nets and 307 ports
  drc   | deck | ran 862 KLayout rules, 0 markers

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 6934ce3
     - Commit 3e9a1be
   * - Setup slack, func, slow corner
     - +0.610 ns
     - +0.233 ns
   * - Hold slack, fast corner
     - +0.083 ns
     - +0.101 ns
   * - Setup slack, shift, slow corner
     - +12.33 ns
     - +11.67 ns
   * - Cells, synthesized, placed and final
     - 26,674, 32,003, 34,234
     - 26,665, 32,043, 34,565
   * - Standard-cell area and utilization
     - 574,800 um2, 53.0%
     - 573,474 um2, 53.0%
   * - core_clk insertion and skew, slow corner
     - 1.696 to 2.183 ns, 0.487 ns
     - 1.488 to 1.956 ns, 0.468 ns
   * - IR drop, VDD and VSS
     - 0.59%, 0.57%
     - 0.60%, 0.58%
   * - Power at full load, typical corner
     - 29.94 mW
     - 29.47 mW
   * - Standard-cell power, idle and one display, of full load
     - 10.1%, 39.6%
     - 9.5%, 39.3%
   * - Memory BIST power, of full load
     - 23.2%
     - 22.8%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Line and branch coverage
     - 99.4%, 98.2%
     - 99.4%, 98.0%

Setup slack fell with the new netlist and tree, and is met at every corner. The one-display ratio still leaves
only 0.7 points against 40%. The run record Power of the final layout gives its cause, which lies in the RTL's load schedule
of display 0 and not in the layout.

Not checked
-----------

Density rules were not run, since fill is left to the chip. The hand-off view check does not time the mbist and
shift modes from the views, and shift is timed flat as the integration notes describe.
