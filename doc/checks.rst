Mutarex-SSP checks
==================

Mutarex-SSP is signed off by the sign-off command, which does not measure three of the block's targets: scan
shift through the eight chains of the final netlist, known control outputs after reset, and the standard-cell
power of the idle and one-display workloads against full load. Each of them is checked by a script of the
project, run by a make target.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
   * - make scan-shift
     - scripts/scan_shift
     - The netlist of the checked stage, the slow cell Liberty
   * - make reset-xcheck
     - scripts/reset_xcheck
     - The RTL files listed in design.json, the netlist of the checked stage
   * - make power-ratios
     - scripts/power_ratios
     - The database and netlist of the power stage, its parasitics, the functional constraints, the testbench

The netlist of a stage is written from its layout database (build/mutarex_ssp/STAGE.odb) into
build/checks/STAGE.v. The checked stage is CHECK_STAGE, place by default, because the chains are stitched after
the first global placement. The power stage is route when a routed database exists, and place otherwise. The
command lines of the simulator and the router are in tools/checks.mk, and every script runs with four threads.

Every simulation is four-state. Kit cells run from the PDK's Verilog models with their specify blocks off, and
the SRAM macros from the PDK's functional model, so every register starts at X until it is reset or loaded.

Scan shift
----------

The script traces each chain from scan_in[k] through the scan flops, which are the flip-flops with SCD and SCE
pins in the Liberty, to scan_out[k]. A chain passes from a flop's Q (or Q_N) to the next flop's SCD, and it may
pass through buffers and inverters on the way, whose inversions are counted. The trace fails when a chain is
missing, stops, forks, loops, joins another chain or ends at another scan output. It also fails when a
flip-flop is on no chain, or when the chain lengths differ by more than one.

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

Power ratios
------------

Activity comes from the testbench (the bench entry of design.json, with its plusargs) run on the netlist of the
power stage, together with the module tests/cases/power_window.sv. Four runs are made:

.. list-table::
   :header-rows: 1

   * - Workload
     - Bench run
     - Window of the activity
   * - Full load
     - +test=workload
     - First to last input word accepted
   * - One display
     - +test=one_display
     - First to last input word accepted
   * - Idle
     - +test=idle
     - 16 core_clk cycles after the core reset ends, to the end of the run
   * - Memory BIST
     - +test=mbist
     - First memory BIST run, while u_mbist.running is high

Each run is simulated twice. The first run finds the window and must pass. The second writes a value change
dump of every cell pin of the design in that window. The dump is read into the router's power analysis with the
database, the slow Liberty files and the functional constraints. A routed database is analysed with its
extracted parasitics of the slow corner (build/mutarex_ssp/parasitics/route_slow.spef) and propagated clocks.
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
   * - Memory BIST total power, macros included
     - Below full-load total power

The script prints each workload's window, standard-cell, macro and total power, and the three ratios.

Failures
--------

A check fails, with a non-zero exit and a line that starts with FAIL, when its target is missed and when it
cannot be run:

* a tool named in tools/checks.mk is not installed, or a make variable that it needs is not set
* an input file is missing, or design.json lacks an entry that the check reads
* a netlist statement, a simulation line or a power report line cannot be parsed, or a report section is
  missing
* a simulation or the power analysis exits with an error, crashes, or runs longer than 15 minutes (30 minutes
  for the power runs)
* a testbench run prints BENCH FAIL or no result

Results are recorded in runs/.
