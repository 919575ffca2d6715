DESIGN := mutarex_ssp
THREADS := 4
BUILD := build/$(DESIGN)
RUNS := runs

.DEFAULT_GOAL := place
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

# kit, from the platform of the installed flow scripts, which sign-off also reads
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(KIT)/lef/sg13g2_tech.lef
export CELL_LEF := $(KIT)/lef/sg13g2_stdcell.lef
export SRAM_LEF := $(KIT)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
export CELL_LIB_SLOW := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LIB_SLOW := $(KIT)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
export RC_SETTINGS := $(KIT)/setRC.tcl
KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(RC_SETTINGS)
export BUILD

# design
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_PARAMETERS ?= NUM_SLICES=16
FLOW_SDC := constraints/flow.sdc
FLOW_COMMON := flow/$(DESIGN)/setup.tcl $(wildcard flow/lib/*.tcl) tools/tools.mk $(KIT_FILES)
LAYOUT_STAGES := floorplan scan pdn place_global place
REPORTS := place

include tools/tools.mk

# Each stage reruns only when the content of its inputs changes. A signature file holds the hash of the inputs
# and is rewritten, so that its date moves, only when that hash changes.
define sign
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

# synthesis
INPUTS_synth := $(RTL_FILES) $(SYNTH_SCRIPT) $(FLOW_SDC) $(KIT_FILES)

synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth.sig: $$(INPUTS_synth) FORCE
	$(if $(RTL_FILES),,$(error no RTL files: design.json lists none, and RTL_FILES is not set))
	$(call sign,$(RTL_PARAMETERS))

# floorplan, scan flops and power grid
STAGE_SCRIPT_floorplan := flow/$(DESIGN)/floorplan.tcl
STAGE_SCRIPT_scan := flow/$(DESIGN)/scan.tcl
STAGE_SCRIPT_pdn := flow/$(DESIGN)/pdn.tcl
INPUTS_floorplan := $(BUILD)/synth/$(DESIGN).v $(STAGE_SCRIPT_floorplan) $(FLOW_SDC) $(FLOW_COMMON)
INPUTS_scan := $(BUILD)/floorplan.odb $(STAGE_SCRIPT_scan) $(FLOW_COMMON)
INPUTS_pdn := $(BUILD)/scan.odb $(STAGE_SCRIPT_pdn) $(FLOW_COMMON)

floorplan: $(BUILD)/pdn.odb

# placement
STAGE_SCRIPT_place_global := flow/$(DESIGN)/place.tcl
STAGE_SCRIPT_place := flow/$(DESIGN)/place.tcl
PLACE_GLOBAL_SCRIPTS := $(addprefix flow/$(DESIGN)/,regions.tcl stitch.tcl scan_tree.tcl)
INPUTS_place_global := $(BUILD)/pdn.odb $(STAGE_SCRIPT_place_global) $(PLACE_GLOBAL_SCRIPTS) $(FLOW_SDC) $(FLOW_COMMON)
INPUTS_place := $(BUILD)/place_global.odb $(STAGE_SCRIPT_place) $(FLOW_SDC) $(FLOW_COMMON)

place-global: $(BUILD)/place_global.odb
place: $(BUILD)/place.odb $(BUILD)/reports/place.rpt

# reports, timed with the functional mode's constraints
REPORT_SCRIPT := flow/$(DESIGN)/report.tcl
INPUTS_report_place := $(BUILD)/place.odb $(REPORT_SCRIPT) constraints/func.sdc $(FLOW_COMMON)

$(patsubst %,$(BUILD)/%.sig,$(LAYOUT_STAGES) $(REPORTS:%=report_%)): $(BUILD)/%.sig: $$(INPUTS_$$*) FORCE
	$(call sign)

# checks and pictures
CHECK_STAGE ?= place

check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	DEF=$(BUILD)/$(CHECK_STAGE).def openroad -no_splash -exit scripts/check_floorplan.tcl

picture: $(RUNS)/$(DESIGN)_placed.png

$(RUNS)/$(DESIGN)_placed.png: $(BUILD)/place.odb flow/$(DESIGN)/picture.tcl
	@mkdir -p $(@D)
	DEF=$(BUILD)/place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/$(DESIGN)/picture.tcl > $(BUILD)/logs/picture.log 2>&1

clean:
	rm -rf $(BUILD)

.PHONY: synth floorplan place-global place check-floorplan picture clean

# own checks
include checks.mk

# continuous integration
ci:
	scripts/ci

.PHONY: ci
