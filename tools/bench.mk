# testbench builds and runs
BENCH_DIR ?= build/tb
BENCH_TOP := mutarex_ssp_tb
BENCH_THREADS ?= 4
BENCH_DESIGN ?= design.json
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
BENCH_INCLUDES ?= $(shell python3 -c 'import json; design = json.load(open("$(BENCH_DESIGN)")); \
  print(" ".join(design["inc"] + design["bench"]["inc"]))')
BENCH_DEFINES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"].get("defines", [])))')

# kit models, with the SRAM's behavioural view
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_PRIMITIVES := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
BENCH_CELLS := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_MACRO ?= $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["macros"][0])')
# a macro model named in the design's bench part replaces the kit's view
BENCH_MACRO_MODEL ?= $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["bench"].get("macro_model", ""))')
BENCH_MACROS := $(or $(BENCH_MACRO_MODEL),$(BENCH_KIT)/sg13g2_sram/verilog/$(BENCH_MACRO).v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# Verilator ignores specify blocks, which leaves the cells' delayed_* nets undriven and every
# flop in reset. A copy of the cell models outside the repository ties each to its pin.
# Verilator also updates a sequential UDP's output in the same step as its clock edge, so a flop
# that samples it on that edge (the second stage of a synchronizer, or an RTL flop) takes the new
# value. The copy gives every edge-triggered cell a clock-to-Q delay of 10 ps to keep that order.
BENCH_TWO_STATE_CELLS := $(BENCH_DIR)/two_state/cells/sg13g2_stdcell.v

$(BENCH_TWO_STATE_CELLS): $(BENCH_CELLS) $(MAKEFILE_LIST)
	@mkdir -p $(@D)
	perl -pe 'if (/^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;/) { $$_ = join("", map { (my $$p = $$_) =~ s/^delayed_//; "\twire $$_ = $$p;\n" } split(/\s*,\s*/, $$1)); }' \
	  -e 's/^(\s*)(ihp_dff\w*\s*)\(int_fwire_IQ,/$$1wire int_fwire_IQ_next;\n$$1assign #0.01 int_fwire_IQ = int_fwire_IQ_next;\n$$1$$2(int_fwire_IQ_next,/' \
	  $< > $@
	test $$(grep -c 'assign #0.01 int_fwire_IQ' $@) -eq $$(grep -c '^\s*ihp_dff' $<)

# two-state, Verilator, built once for every run
VERILATOR := verilator
VERILATOR_FLAGS := --cc --main --exe --build --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups 4 --build-jobs $(BENCH_THREADS) \
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 --top-module $(BENCH_TOP)
BENCH_TWO_STATE := $(BENCH_DIR)/two_state/V$(BENCH_TOP)

$(BENCH_TWO_STATE): $(BENCH_PRIMITIVES) $(BENCH_TWO_STATE_CELLS) $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) $(BENCH_DEFINES:%=-D%) $(BENCH_INCLUDES:%=+incdir+%) --Mdir $(@D)/obj -o ../V$(BENCH_TOP) $^ > $(@D)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

bench-build-two-state: $(BENCH_TWO_STATE)

# PLUSARGS holds the run's plusargs
bench-run-two-state: $(BENCH_TWO_STATE)
	$(BENCH_TWO_STATE) $(PLUSARGS)

# four-state, Poppy, which compiles at each run and keeps its work in a cache
POPPY := poppy
BENCH_FOUR_STATE_LIST := $(BENCH_DIR)/four_state/bench.f

$(BENCH_FOUR_STATE_LIST): $(BENCH_RTL) $(BENCH_FILES) $(MAKEFILE_LIST)
	@mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL $(BENCH_DEFINES:%=-D%) -nospecify --timescale 1ns/1ps $(BENCH_INCLUDES:%=+incdir+%) $(BENCH_PRIMITIVES) -v $(BENCH_CELLS) \
	  $(BENCH_MACROS:%=-v %) $(BENCH_RTL) $(BENCH_FILES) > $@

bench-build-four-state: $(BENCH_FOUR_STATE_LIST)

# SEED seeds the simulator as well as the bench
SEED ?= 1

bench-run-four-state: $(BENCH_FOUR_STATE_LIST)
	$(POPPY) sim -f $< --top $(BENCH_TOP) --threads $(BENCH_THREADS) --cache $(BENCH_DIR)/four_state/cache \
	  --seed $(SEED) $(PLUSARGS)

.DELETE_ON_ERROR:

.PHONY: bench-build-two-state bench-run-two-state bench-build-four-state bench-run-four-state
