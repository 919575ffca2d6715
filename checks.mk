# own checks, for the targets that sign-off does not measure
CHECK_DIR ?= $(BUILD)/checks
THREADS ?= 4
NETLIST_STAGE ?= synth
POWER_STAGE ?= $(if $(wildcard $(BUILD)/route.odb),route,place)
POWER_SDC := constraints/func.sdc

# The speed grade of the checks that run at one, by its design file: by default the grade the layout closes at,
# 150 for the block and the compact derivative, which also have 137, and 137 for the wide-ring derivative. The
# checks take core_clk's period from it, for their runs and for CORE_PERIOD_NS.
GRADE ?= $(firstword $(LAYOUT_GRADES))
GRADE_DESIGN_150 := designs/mutarex_ssp_150.json
GRADE_DESIGN_137 := $(LAYOUT_DESIGN)
export DESIGN_FILE := $(if $(filter $(GRADE),$(LAYOUT_GRADES)),$(GRADE_DESIGN_$(GRADE)),\
  $(error GRADE $(GRADE) is no grade of $(BLOCK), whose grades are $(LAYOUT_GRADES)))

# core_clk edges from a macro's read to its capture register
export CHECK_READ_CYCLES := $(LAYOUT_READ_CYCLES)

# ports that the layout adds or rewires, held or left out when the netlist is compared with the RTL
export EQUIV_HOLD := scan_en=0
export EQUIV_ADDED_OUTPUTS := scan_out
# The wide-ring derivative's layout clones clock gates for its lone banks. A clone's latch may power up apart from
# its original's and agrees with it once the reset has opened both gates, so that layout is compared from the
# reset, held for four cycles of core_clk. The other layouts are compared from every power-up.
EQUIV_RESET_mutarex_ssp_wide := core_rst_n=0 reg_rst_n=0
export EQUIV_RESET := $(EQUIV_RESET_$(BLOCK))
export EQUIV_RESET_CYCLES := 4
export RTL_PARAMETERS

include tools/checks.mk
include tools/equiv.mk

# A stage's netlist is the synthesis output, the finishing stage's netlist, or one written from the stage's database.
stage_netlist = $(strip $(if $(filter synth,$1),$(BUILD)/synth/$(DESIGN).v, \
  $(if $(filter final,$1),$(BUILD)/final/$(DESIGN).v,$(CHECK_DIR)/$1.v)))
stage_database = $(if $(filter final,$1),$(BUILD)/final/$(DESIGN).odb,$(BUILD)/$1.odb)
stage_parasitics = $(if $(filter route eco final,$1),$(BUILD)/parasitics/$1_slow.spef)

CHECK_NETLIST := $(call stage_netlist,$(NETLIST_STAGE))
CHECK_WORK := $(CHECK_DIR)/$(NETLIST_STAGE)

scan-shift: $(CHECK_NETLIST)
	scripts/scan_shift $< $(CHECK_WORK)/scan_shift

reset-xcheck: $(CHECK_NETLIST) $(RTL_FILES)
	scripts/reset_xcheck $< $(CHECK_WORK)/reset_xcheck

mbist-netlist: $(CHECK_NETLIST)
	scripts/mbist_netlist $< $(CHECK_WORK)/mbist_netlist

# One stuck read bit in a macro of each display must fail that macro alone. In 512-row macros a stuck cell below
# row 256 and one from row 256 on are tried in every macro, in runs of six macros that must fail those alone.
mbist-faults: $(CHECK_NETLIST)
ifeq ($(filter %_512x64_c2_bm_bist,$(SRAM_MACRO)),)
	scripts/mbist_netlist $< $(CHECK_WORK)/mbist_faults/display_0 -with tests/cases/mbist_stuck_display_0.sv -fails 0 0
	scripts/mbist_netlist $< $(CHECK_WORK)/mbist_faults/display_1 -with tests/cases/mbist_stuck_display_1.sv -fails 1 2
	scripts/mbist_netlist $< $(CHECK_WORK)/mbist_faults/display_2 -with tests/cases/mbist_stuck_display_2.sv -fails 2 1
	scripts/mbist_netlist $< $(CHECK_WORK)/mbist_faults/display_3 -with tests/cases/mbist_stuck_display_3.sv -fails 3 1
else
	scripts/mbist_netlist $< $(CHECK_WORK)/mbist_faults/low_even -with tests/cases/mbist_stuck_rows.sv \
	  +stuck_half=low +stuck_macros=555 $(MBIST_EVEN_MACROS)
	scripts/mbist_netlist $< $(CHECK_WORK)/mbist_faults/low_odd -with tests/cases/mbist_stuck_rows.sv \
	  +stuck_half=low +stuck_macros=aaa $(MBIST_ODD_MACROS)
	scripts/mbist_netlist $< $(CHECK_WORK)/mbist_faults/high_even -with tests/cases/mbist_stuck_rows.sv \
	  +stuck_half=high +stuck_macros=555 $(MBIST_EVEN_MACROS)
	scripts/mbist_netlist $< $(CHECK_WORK)/mbist_faults/high_odd -with tests/cases/mbist_stuck_rows.sv \
	  +stuck_half=high +stuck_macros=aaa $(MBIST_ODD_MACROS)
endif

# the macros of even and of odd index, 3 * display + bank
MBIST_EVEN_MACROS := -fails 0 0 -fails 0 2 -fails 1 1 -fails 2 0 -fails 2 2 -fails 3 1
MBIST_ODD_MACROS := -fails 0 1 -fails 1 0 -fails 1 2 -fails 2 1 -fails 3 0 -fails 3 2

# no macro read and written in one cycle, in the full-load workload on the RTL and on a stage's netlist
macro-access: $(CHECK_NETLIST) $(RTL_FILES)
	scripts/macro_access $(CHECK_DIR)/macro_access/rtl rtl
	scripts/macro_access $(CHECK_WORK)/macro_access $<

equiv: $(CHECK_NETLIST) $(BUILD)/synth/$(DESIGN).v $(RTL_FILES)
	$(CHECK_EQUIV) $< $(CHECK_WORK)/equiv

# The one-display workload with each display alone, on the RTL (LEVEL two-state or four-state) or on the netlist
# of a stage (LEVEL synth, final or a layout stage).
LEVEL ?= two-state
DISPLAY_DESIGN := $(if $(filter two-state four-state,$(LEVEL)),$(LEVEL),$(call stage_netlist,$(LEVEL)))

display-runs: $(filter-out two-state four-state,$(DISPLAY_DESIGN))
	scripts/display_runs $(CHECK_DIR)/display_runs/$(LEVEL) $(DISPLAY_DESIGN) $(THREADS)

POWER_DATABASE := $(call stage_database,$(POWER_STAGE))
POWER_NETLIST := $(call stage_netlist,$(POWER_STAGE))
POWER_PARASITICS := $(call stage_parasitics,$(POWER_STAGE))

power-ratios: $(POWER_DATABASE) $(POWER_NETLIST) $(POWER_SDC) $(POWER_PARASITICS)
	scripts/power_ratios $(CHECK_DIR)/$(POWER_STAGE)/power_ratios_$(GRADE) $(POWER_DATABASE) $(POWER_NETLIST) $(POWER_SDC) \
	  $(POWER_PARASITICS)

# Reports by unit and group for the four workloads, from the same runs as the ratios, on the final layout unless
# POWER_REPORT_STAGE names another stage.
POWER_REPORT_STAGE ?= final
POWER_REPORT_DATABASE := $(call stage_database,$(POWER_REPORT_STAGE))
POWER_REPORT_NETLIST := $(call stage_netlist,$(POWER_REPORT_STAGE))
POWER_REPORT_PARASITICS := $(call stage_parasitics,$(POWER_REPORT_STAGE))

power-reports: $(POWER_REPORT_DATABASE) $(POWER_REPORT_NETLIST) $(POWER_SDC) $(POWER_REPORT_PARASITICS)
	scripts/power_ratios $(CHECK_DIR)/$(POWER_REPORT_STAGE)/power_reports_$(GRADE) $(POWER_REPORT_DATABASE) \
	  $(POWER_REPORT_NETLIST) $(POWER_SDC) $(POWER_REPORT_PARASITICS) -reports

# Checks on the synthesized netlist, or on another stage's with NETLIST_STAGE. Scan shift fails until the chains
# are stitched after the first global placement.
FRONT_CHECKS ?= equiv reset-xcheck scan-shift mbist-netlist

checks-front: $(CHECK_NETLIST)
	scripts/run_checks $(CHECK_WORK)/summary.txt $(MAKE) -f $(firstword $(MAKEFILE_LIST)) \
	  NETLIST_STAGE=$(NETLIST_STAGE) -- $(FRONT_CHECKS)

# Every check must fail on its bad input from tests/cases. SELFTEST_CASES picks some of them.
SELFTEST_CASES ?=
# The metal-only ECO cases take the plan and cells of the drill's build (make metal-eco CHANGE=tests/cases/eco_drill.patch).
SELFTEST_ECO ?= $(BUILD)/eco_drill

SELFTEST_VIEWS := $(if $(SELFTEST_CASES),$(if $(filter views-%,$(SELFTEST_CASES)),$(VIEW_FILES)),$(VIEW_FILES))

checks-selftest: $(BUILD)/synth/$(DESIGN).v $(BUILD)/place.odb $(CHECK_DIR)/place.v $(POWER_SDC) $(SELFTEST_VIEWS)
	SELFTEST_VIEWS=$(VIEWS) SELFTEST_DEF=$(FINAL).def SELFTEST_PARASITICS=$(BUILD)/parasitics \
	  SELFTEST_ECO=$(SELFTEST_ECO) SELFTEST_ECO_BASE=$(FINAL).odb scripts/selftest $(CHECK_DIR)/selftest $(BUILD)/synth/$(DESIGN).v $(BUILD)/place.odb $(CHECK_DIR)/place.v \
	  $(POWER_SDC) $(SELFTEST_CASES)

# The testbench on the bad inputs of tests/cases, each a patch of the RTL or of the testbench, in two or four
# states. BENCH_CASES picks some of them.
BENCH_CASES_MODE ?= four-state
BENCH_CASES ?=

bench-cases:
	BENCH_THREADS=$(THREADS) scripts/bench_cases $(BENCH_CASES_MODE) $(BENCH_CASES)

# hand-off views, each read in a fresh session as the chip reads it
export CHECK_VIEW_READER := openroad -threads $(THREADS) -no_splash -exit
VIEW_SDC_FUNC := constraints/func.sdc
export VIEW_GRADES
# capture register inputs of the two-cycle read, twelve macros of 64 outputs where the layout has one
export VIEW_READ_ENDPOINTS := $(if $(filter-out 1,$(LAYOUT_READ_CYCLES)),768,0)

check-views: $(VIEW_FILES) $(FINAL).def $(VIEW_SDC_FUNC)
	scripts/check_views $(CHECK_DIR)/views $(VIEWS) $(FINAL).def $(BUILD)/parasitics $(VIEW_SDC_FUNC)

.PHONY: macro-access scan-shift reset-xcheck mbist-netlist mbist-faults equiv display-runs power-ratios power-reports checks-front checks-selftest bench-cases check-views

# The flow's parasitics and timing against a sign-off timing run of the same layout. Each mode and corner is timed
# in a session of its own, with the parasitics of the corner's timing view.
CORRELATION_RUN ?= $(BUILD)/signoff/correlation
CORRELATION_DIR ?= $(CHECK_DIR)/correlation
CORRELATION_CORNERS := slow typical fast
CORRELATION_TABLES := $(foreach mode,$(VIEW_MODES),$(CORRELATION_CORNERS:%=$(CORRELATION_DIR)/$(mode)_%.tsv))

$(CORRELATION_DIR)/%.tsv: $(FINAL).def $$(VIEWS)/$(DESIGN)_$$(word 2,$$(subst _, ,$$*)).lib \
    $$(call mode_sdc,$$(word 1,$$(subst _, ,$$*))) scripts/correlate_timing.tcl
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) DATABASE=$(FINAL).odb SDC=$(word 3,$^) \
	  SPEF=$(VIEWS)/$(DESIGN)_$(word 2,$(subst _, ,$*)).spef RESULT=$@ $(LAYOUT) -threads 1 -no_splash -exit scripts/correlate_timing.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -5 $(@:.tsv=.log); exit 1; }

correlate: $(CORRELATION_TABLES) $(FINAL).def
	scripts/correlate report $(CORRELATION_DIR) $(FINAL).def $(CORRELATION_DIR) $(VIEWS) $(CORRELATION_RUN)

.PHONY: correlate

# setup slack by path class at the period of CORE_PERIOD_NS (the flow's by default), for the speed grade's records:
# a stage's database with the placement's estimate (ideal clocks before the tree, propagated after), or the final
# layout with the flow's extracted slow parasitics
CLASS_STAGE ?= place
CLASS_DATABASE = $(if $(filter final,$(CLASS_STAGE)),$(FINAL).odb,$(BUILD)/$(CLASS_STAGE).odb)
CLASS_CLOCKS = $(if $(filter floorplan scan pdn place_global place,$(CLASS_STAGE)),ideal,propagated)
CLASS_SPEF = $(if $(filter final,$(CLASS_STAGE)),$(BUILD)/parasitics/final_slow.spef)
CLASS_REPORT = $(CHECK_DIR)/path_classes/$(CLASS_STAGE)_$(CORE_PERIOD_NS).rpt

path-classes: $$(CLASS_DATABASE) scripts/path_classes.tcl $(FUNC_SDC)
	@mkdir -p $(dir $(CLASS_REPORT))
	DATABASE=$(CLASS_DATABASE) SDC=$(FUNC_SDC) CLOCKS=$(CLASS_CLOCKS) SPEF=$(CLASS_SPEF) OUT=$(CLASS_REPORT) \
	  TITLE="path classes, stage $(CLASS_STAGE)" $(LAYOUT) -threads 4 -no_splash -exit scripts/path_classes.tcl \
	  > $(CLASS_REPORT:.rpt=.log) 2>&1 || { tail -5 $(CLASS_REPORT:.rpt=.log); exit 1; }
	@sed -n '1,/^worst ten/p' $(CLASS_REPORT)

.PHONY: path-classes

# hold delay cells of the final layout by the endpoints of their chains, a report without a limit
HOLD_REPORT := $(CHECK_DIR)/hold_cells.txt

hold-cells: $(FINAL).def scripts/hold_cells.tcl
	@mkdir -p $(CHECK_DIR)
	DATABASE=$(FINAL).odb OUT=$(HOLD_REPORT) $(LAYOUT) -threads 1 -no_splash -exit scripts/hold_cells.tcl \
	  > $(CHECK_DIR)/hold_cells.log 2>&1 || { tail -5 $(CHECK_DIR)/hold_cells.log; exit 1; }
	@cat $(HOLD_REPORT)

.PHONY: hold-cells
