# The layout: the block (mutarex_ssp), its compact derivative (mutarex_ssp_compact) or its wide-ring derivative
# (mutarex_ssp_wide), each with its own files in flow/BLOCK and its own build folder. The stages in flow/stages and
# the procedures in flow/lib are shared.
BLOCK ?= mutarex_ssp
export BLOCK
THREADS := 8
BUILD := build/$(BLOCK)
RUNS := runs

# layouts
# A layout's design file gives its top, RTL files, include folders and macro. Its speed grades come with the one it
# closes at first. The wide-ring derivative reads its macros over two cycles and times that with constraints of its
# own, which the block and the compact derivative must not read.
LAYOUT_DESIGN_mutarex_ssp := design.json
LAYOUT_DESIGN_mutarex_ssp_compact := design.json
LAYOUT_DESIGN_mutarex_ssp_wide := designs/mutarex_ssp_wide.json
LAYOUT_GRADES_mutarex_ssp := 150 137
LAYOUT_GRADES_mutarex_ssp_compact := 150 137
LAYOUT_GRADES_mutarex_ssp_wide := 137
LAYOUT_READ_CYCLES_mutarex_ssp_wide := 2
LAYOUT_SDC_mutarex_ssp_wide := constraints/wide_read.sdc

$(if $(wildcard flow/$(BLOCK)/setup.tcl),,$(error BLOCK names no layout: flow/$(BLOCK)/setup.tcl is missing))
LAYOUT_DESIGN := $(or $(LAYOUT_DESIGN_$(BLOCK)),$(error BLOCK $(BLOCK) has no design file in the Makefile))
LAYOUT_GRADES := $(LAYOUT_GRADES_$(BLOCK))
LAYOUT_READ_CYCLES := $(or $(LAYOUT_READ_CYCLES_$(BLOCK)),1)
LAYOUT_SDC := $(LAYOUT_SDC_$(BLOCK))

# build folder lock
# Each make holds build/BLOCK until it exits, so that a second make on the same folder from another shell stops at
# once instead of rebuilding under the first one's stages. A make started below the holder, such as the front
# checks' or make trial's, shares its lock. ci and signoff build every layout, so they hold every folder.
LAYOUTS := $(sort $(patsubst LAYOUT_DESIGN_%,%,$(filter LAYOUT_DESIGN_%,$(.VARIABLES))))
LOCK_FOLDERS := $(if $(filter ci signoff,$(MAKECMDGOALS)),$(LAYOUTS:%=build/%),$(BUILD))
LOCK_REFUSAL := $(shell scripts/build_lock $$PPID $(LOCK_FOLDERS))
$(if $(filter-out 0,$(.SHELLSTATUS)),$(error $(or $(LOCK_REFUSAL),scripts/build_lock could not lock $(LOCK_FOLDERS))))

# an entry of the layout's design file, a list as words
design_entry = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; \
  print(" ".join(value) if isinstance(value, list) else value)' $(LAYOUT_DESIGN) $1 2>/dev/null)

export DESIGN := $(or $(call design_entry,top),$(error $(LAYOUT_DESIGN) gives no top))
export SRAM_MACRO := $(or $(firstword $(call design_entry,macros)),$(error $(LAYOUT_DESIGN) lists no macro))

.DEFAULT_GOAL := place
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

# kit, from the platform of the installed flow scripts, which sign-off also reads
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(KIT)/lef/sg13g2_tech.lef
export CELL_LEF := $(KIT)/lef/sg13g2_stdcell.lef
export SRAM_LEF := $(KIT)/lef/$(SRAM_MACRO).lef
export CELL_LIB_SLOW := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LIB_SLOW := $(KIT)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
export CELL_LIB_TYPICAL := $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_LIB_TYPICAL := $(KIT)/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib
export CELL_LIB_FAST := $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_LIB_FAST := $(KIT)/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib
export RC_SETTINGS := $(KIT)/setRC.tcl
export RC_RULES := $(KIT)/IHP_rcx_patterns.rules
CELL_GDS := $(KIT)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(KIT)/gds/$(SRAM_MACRO).gds
KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_FAST) \
  $(RC_SETTINGS) $(RC_RULES)
export BUILD

# design
RTL_FILES ?= $(call design_entry,files)
export RTL_INCLUDES := $(call design_entry,inc)
RTL_PARAMETERS ?= NUM_SLICES=20

# The flow and each mode read one constraint file. Where a layout has constraints of its own for the flow, the
# functional and the memory test mode, they are added at the end of a copy of the shared file.
mode_sdc = $(if $(and $(LAYOUT_SDC),$(filter flow func mbist,$1)),$(BUILD)/constraints/$1.sdc,constraints/$1.sdc)
export FLOW_SDC := $(call mode_sdc,flow)
export FUNC_SDC := $(call mode_sdc,func)

$(BUILD)/constraints/%.sdc: constraints/%.sdc $(LAYOUT_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

# core_clk period at which the layout closes, that of its first grade: 6.667 ns for the block and the compact
# derivative, whose 137 MHz grade signs off the same layout, and 7.299 ns for the wide-ring derivative. The SDC
# files read it as CORE_PERIOD_NS.
GRADE_PERIOD_137 := 7.299
GRADE_PERIOD_150 := 6.667
FLOW_PERIOD ?= $(GRADE_PERIOD_$(firstword $(LAYOUT_GRADES)))
export CORE_PERIOD_NS := $(FLOW_PERIOD)
FLOW_COMMON := flow/stages/setup.tcl flow/$(BLOCK)/setup.tcl $(wildcard flow/lib/*.tcl) tools/tools.mk $(KIT_FILES)
# a layout's own copy of a stage's step, or the shared one
flow_file = $(firstword $(wildcard flow/$(BLOCK)/$1) flow/stages/$1)
LAYOUT_STAGES := floorplan scan pdn place_global place
REPORTS := place

include tools/tools.mk

# Each stage reruns only when the content of its inputs changes. A signature file holds the hash of the inputs
# and is rewritten, so that its date moves, only when that hash changes. The flow's period is part of every hash.
define sign
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1) period $(FLOW_PERIOD)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

# synthesis
# the include folders' headers are inputs too
RTL_HEADERS := $(foreach folder,$(RTL_INCLUDES),$(wildcard $(folder)/*.svh))
INPUTS_synth := $(RTL_FILES) $(RTL_HEADERS) $(SYNTH_SCRIPT) $(FLOW_SDC) $(KIT_FILES)

synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth.sig: $$(INPUTS_synth) FORCE
	$(if $(RTL_FILES),,$(error no RTL files: $(LAYOUT_DESIGN) lists none, and RTL_FILES is not set))
	$(call sign,$(RTL_PARAMETERS))

# floorplan, scan flops and power grid
STAGE_SCRIPT_floorplan := flow/stages/floorplan.tcl
STAGE_SCRIPT_scan := flow/stages/scan.tcl
STAGE_SCRIPT_pdn := flow/stages/pdn.tcl
INPUTS_floorplan := $(BUILD)/synth/$(DESIGN).v $(STAGE_SCRIPT_floorplan) $(FLOW_SDC) $(FLOW_COMMON)
INPUTS_scan := $(BUILD)/floorplan.odb $(STAGE_SCRIPT_scan) $(FLOW_COMMON)
INPUTS_pdn := $(BUILD)/scan.odb $(STAGE_SCRIPT_pdn) $(FLOW_COMMON)

floorplan: $(BUILD)/pdn.odb

# placement
STAGE_SCRIPT_place_global := flow/stages/place.tcl
STAGE_SCRIPT_place := flow/stages/place.tcl
# solver of the set cover that places the spare clusters
export COVER_SOLVER ?= /opt/or-tools/bin/scip
PLACE_GLOBAL_SCRIPTS := $(addprefix flow/stages/,regions.tcl stitch.tcl scan_tree.tcl capture.tcl ports.tcl) \
  $(wildcard flow/$(BLOCK)/regions.tcl) $(call flow_file,spares.tcl)
INPUTS_place_global := $(BUILD)/pdn.odb $(STAGE_SCRIPT_place_global) $(PLACE_GLOBAL_SCRIPTS) $(FLOW_SDC) $(FLOW_COMMON)
INPUTS_place := $(BUILD)/place_global.odb $(STAGE_SCRIPT_place) flow/stages/macro_ties.tcl $(FLOW_SDC) $(FLOW_COMMON)

place-global: $(BUILD)/place_global.odb
place: $(BUILD)/place.odb $(BUILD)/reports/place.rpt

# reports, timed with the functional mode's constraints
REPORT_SCRIPT := flow/stages/report.tcl
INPUTS_report_place := $(BUILD)/place.odb $(REPORT_SCRIPT) $(FUNC_SDC) $(FLOW_COMMON)

# clock tree, routing, ECO and finishing
BACKEND_STAGES := cts route eco finish
STAGE_SCRIPT_cts := flow/stages/cts.tcl
STAGE_SCRIPT_route := flow/stages/route.tcl
STAGE_SCRIPT_eco := flow/stages/eco.tcl
STAGE_SCRIPT_finish := flow/stages/finish.tcl
INPUTS_cts := $(BUILD)/place.odb $(STAGE_SCRIPT_cts) $(call flow_file,clock_plan.tcl) $(wildcard flow/$(BLOCK)/gates.tcl) \
  flow/stages/scan_tree.tcl $(FLOW_SDC) $(FLOW_COMMON)
INPUTS_route := $(BUILD)/cts.odb $(STAGE_SCRIPT_route) $(FLOW_SDC) $(FLOW_COMMON)
INPUTS_eco := $(BUILD)/route.odb $(STAGE_SCRIPT_eco) $(FLOW_SDC) $(FLOW_COMMON)
INPUTS_finish := $(BUILD)/eco.odb $(STAGE_SCRIPT_finish) $(FLOW_SDC) $(FLOW_COMMON)

cts: $(BUILD)/cts.odb

# A floorplan is judged on its clock tree stage: the global route's overflow and a congestion map from its
# guides, and the setup slack by path class.
trial: $(BUILD)/reports/trial_congestion.png
	$(MAKE) --no-print-directory path-classes CLASS_STAGE=cts

$(BUILD)/reports/trial_congestion.png: $(BUILD)/cts.odb flow/stages/trial.tcl scripts/congestion_map
	@mkdir -p $(BUILD)/logs $(@D)
	STAGE=trial $(LAYOUT) $(BACKEND_FLAGS) flow/stages/trial.tcl > $(BUILD)/logs/trial.log 2>&1 || { tail -30 $(BUILD)/logs/trial.log; exit 1; }
	@grep -h "^trial:\|GRT-9012" $(BUILD)/logs/trial.log
	scripts/congestion_map $(BUILD)/reports/trial_guides.txt $(BUILD)/cts.def $@ --report $(BUILD)/reports/trial_congestion.txt
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final/$(DESIGN).def

# GDS, the routed DEF merged with the layouts of the cells and macros
FINAL := $(BUILD)/final/$(DESIGN)

gds: $(FINAL).gds

$(FINAL).gds: $(FINAL).def flow/stages/gds.py $(CELL_GDS) $(SRAM_GDS)
	klayout -zz -r flow/stages/gds.py -rd def_file=$< -rd gds_file=$@ \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" \
	  > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@grep -h "^gds:" $(BUILD)/logs/gds.log

# hand-off views: abstract, timing views at three corners, netlist, parasitics and the constraints of each mode
# at each speed grade
VIEWS := $(BUILD)/views
VIEW_SCRIPT := flow/stages/views.tcl
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift mbist
# The constraints are written for each speed grade of the layout, at core_clk's period of the grade.
VIEW_GRADES := $(sort $(LAYOUT_GRADES))
VIEW_SDC_FILES := $(foreach grade,$(VIEW_GRADES),$(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%_$(grade).sdc))
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef \
  $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(VIEW_SDC_FILES)

views: $(VIEW_FILES) $(FINAL).gds
lef: $(VIEWS)/$(DESIGN).lef
liberty: $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib)
netlist: $(VIEWS)/$(DESIGN).v
spef: $(VIEWS)/$(DESIGN).spef
sdc: $(VIEW_SDC_FILES)

# The timing views are written without the driving cells, so that their arcs take the chip's own drivers. The
# clock insertion given with them is measured with the drivers.
$(VIEWS)/func.nodrive.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(VIEWS)/func.drive.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep set_driving_cell $< > $@

include tools/backend.mk

# hand-off package
# The views that a chip reads into its own timing and layout are copied into handoff/BLOCK, which is committed.
# The netlist, the parasitics and the GDS stay in the build folder. The copy fails on a time of day or an absolute
# path of the machine in any file, since either would keep the committed files from equalling a later build.
HANDOFF := handoff/$(BLOCK)
HANDOFF_VIEWS := $(VIEWS)/$(DESIGN).lef $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(VIEW_SDC_FILES)
HANDOFF_STAMP := [0-9]:[0-5][0-9]:[0-5][0-9]|(^|[^[:alnum:]_.])/(home|opt|root|tmp|usr|var|work)/

handoff: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $^ $(HANDOFF)/
	@if grep -nE '$(HANDOFF_STAMP)' $(HANDOFF)/*; then \
	  echo "handoff: the lines above hold a time or an absolute path"; rm -rf $(HANDOFF); exit 1; fi
	@ls $(HANDOFF)

$(patsubst %,$(BUILD)/%.sig,$(LAYOUT_STAGES) $(BACKEND_STAGES) $(REPORTS:%=report_%)): $(BUILD)/%.sig: $$(INPUTS_$$*) FORCE
	$(call sign)

# metal-only ECO
# CHANGE is a patch to the committed tree. The patched tree is laid out in build/NAME/tree, NAME being the patch's
# name, and its build folder is build/NAME, where its synthesis and the ECO's layout go. The base is this tree's
# final layout, whose base layers the ECO keeps.
CHANGE ?=
ECO_NAME = $(basename $(notdir $(CHANGE)))
ECO_DIR = $(BUILD)/$(ECO_NAME)
ECO_TREE = $(ECO_DIR)/tree
ECO_SYNTH = $(ECO_DIR)/$(BLOCK)/synth/$(DESIGN).v
ECO_PATCH = $(ECO_DIR)/patch
ECO_FINAL = $(ECO_DIR)/final/$(DESIGN)
SPARE_CELLS := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21o_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 \
  sg13g2_buf_2

eco_check = $(if $(CHANGE),$(if $(wildcard $(CHANGE)),,$(error CHANGE names no file: $(CHANGE))),$(error give the change as CHANGE=FILE.patch))

metal-eco: $(ECO_FINAL).gds $(ECO_DIR)/base/$(DESIGN).def
	$(eco_check)
	@grep -h "^metal_eco:" $(ECO_DIR)/logs/metal_eco.log

# The tree is made anew whenever the committed tree or the change differs from the last time.
$(ECO_DIR)/tree.sig: FORCE
	$(eco_check)
	@mkdir -p $(@D)
	@{ git rev-parse HEAD^{tree}; sha256sum < $(CHANGE); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TREE)/design.json: $(ECO_DIR)/tree.sig
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git archive HEAD | tar -x -C $(ECO_TREE)
	cd $(ECO_TREE) && git apply --whitespace=nowarn $(abspath $(CHANGE))
	ln -s .. $(ECO_TREE)/build
	touch $@

$(ECO_SYNTH): $(ECO_TREE)/design.json
	$(MAKE) -C $(ECO_TREE) synth BLOCK=$(BLOCK) THREADS=$(THREADS)

$(ECO_PATCH)/plan.tcl: $(FINAL).def $(ECO_SYNTH) scripts/eco_patch
	@mkdir -p $(@D)
	scripts/eco_patch derive $(FINAL).v $(ECO_SYNTH) $(@D) --liberty $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)

$(ECO_PATCH)/cells.tcl: $(ECO_PATCH)/mapped.v scripts/eco_patch
	scripts/eco_patch cells $< $@ --liberty $(CELL_LIB_SLOW)

$(ECO_DIR)/base/$(DESIGN).def: $(FINAL).def
	@mkdir -p $(@D)
	cp $< $@

$(ECO_FINAL).gds: $(ECO_FINAL).def flow/stages/gds.py $(CELL_GDS) $(SRAM_GDS)
	klayout -zz -r flow/stages/gds.py -rd def_file=$< -rd gds_file=$@ \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" \
	  > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	@grep -h "^gds:" $(ECO_DIR)/logs/gds.log

# Sign-off of the changed tree at each grade of the layout, each with the change's own configuration. Their
# figures are written to the tree's copy of runs/signoff.csv rather than compared, because the change moves them
# from the release's.
metal-eco-signoff: metal-eco
	cd $(ECO_TREE) && signoff run signoff/$(BLOCK)_$(ECO_NAME).toml -j $(THREADS) --record --out ../signoff
ifneq ($(filter 150,$(LAYOUT_GRADES)),)
	cd $(ECO_TREE) && signoff run signoff/$(BLOCK)_150_$(ECO_NAME).toml -j $(THREADS) --record --out ../signoff_150
endif

include tools/eco.mk

# checks and pictures
CHECK_STAGE ?= place

CHECK_DEF = $(if $(filter final,$(CHECK_STAGE)),$(FINAL).def,$(BUILD)/$(CHECK_STAGE).def)

# FLOORPLAN_PART: all, window (the final utilization window) or rest (all but that window)
FLOORPLAN_PART ?= all

check-floorplan: $(if $(filter final,$(CHECK_STAGE)),$(FINAL).def,$(BUILD)/$(CHECK_STAGE).odb)
	DEF=$(CHECK_DEF) STAGE=$(CHECK_STAGE) FLOORPLAN_PART=$(FLOORPLAN_PART) openroad -no_splash -exit scripts/check_floorplan.tcl

# insertion and skew at every flop and macro pin, on one corner's parasitics of the timing view
CLOCK_CORNER ?= slow

check-clock-tree: $(VIEWS)/$(DESIGN)_$(CLOCK_CORNER).lib
	CORNER=$(CLOCK_CORNER) DEF=$(FINAL).def SPEF=$(VIEWS)/$(DESIGN)_$(CLOCK_CORNER).spef \
	  openroad -no_splash -exit scripts/check_clock_tree.tcl

# current of each supply tap, from the ir folder of a sign-off run with the ir check
IR_RUN ?= $(BUILD)/signoff/ir_power

tap-currents: $(FINAL).def
	scripts/tap_currents $(FINAL).def $(IR_RUN)/ir

pictures: $(RUNS)/$(BLOCK)_placed.png $(RUNS)/$(BLOCK)_routed.png

$(RUNS)/$(BLOCK)_placed.png: $(BUILD)/place.odb flow/stages/picture.tcl
	@mkdir -p $(@D)
	DEF=$(BUILD)/place.def IMAGE=$@ RESOLUTION=3.0 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/stages/picture.tcl > $(BUILD)/logs/picture_placed.log 2>&1

$(RUNS)/$(BLOCK)_routed.png: $(FINAL).def flow/stages/picture.tcl
	@mkdir -p $(@D)
	DEF=$(FINAL).def IMAGE=$@ RESOLUTION=4.0 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/stages/picture.tcl > $(BUILD)/logs/picture_routed.log 2>&1

clean:
	rm -rf $(BUILD)

.PHONY: synth floorplan place-global place cts trial route eco finish gds views lef liberty netlist spef sdc handoff \
  check-floorplan check-clock-tree tap-currents pictures clean metal-eco metal-eco-signoff

# own checks
include checks.mk

# continuous integration, and the whole rebuild with sign-off and the own checks on the final data
ci:
	scripts/ci

# SIGNOFF_FLAGS=--release runs each sign-off with the release bars.
SIGNOFF_FLAGS ?=

signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff_flow $(THREADS)

.PHONY: ci signoff
