# equivalence of a netlist with the RTL
# The synthesis stages guide the proof of every later netlist too, and a proof still open after the budget fails.
export CHECK_EQUIV := tclsh tools/equiv.tcl
export EQUIV_HINTS := $(BUILD)/synth/stages
export EQUIV_BUDGET := 1800
export THREADS
