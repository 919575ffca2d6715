# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

$(BUILD)/synth/%.v: $(BUILD)/synth.sig
	@mkdir -p $(@D)
	DESIGN_TOP=$* SYNTH_DIR=$(@D) THREADS=$(THREADS) SYNTH_SDC=$(FLOW_SDC) \
	  SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(RTL_PARAMETERS)" \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(@D)/synth.log

# layout
LAYOUT := laypnr
LAYOUT_FLAGS := -threads $(THREADS) -no_splash -exit

$(LAYOUT_STAGES:%=$(BUILD)/%.odb): $(BUILD)/%.odb: $(BUILD)/%.sig
	@mkdir -p $(BUILD)/logs
	STAGE=$* $(LAYOUT) $(LAYOUT_FLAGS) $(STAGE_SCRIPT_$*) > $(BUILD)/logs/$*.log 2>&1 || { tail -30 $(BUILD)/logs/$*.log; exit 1; }

$(REPORTS:%=$(BUILD)/reports/%.rpt): $(BUILD)/reports/%.rpt: $(BUILD)/report_%.sig
	@mkdir -p $(@D) $(BUILD)/logs
	STAGE=$* $(LAYOUT) $(LAYOUT_FLAGS) $(REPORT_SCRIPT) > $(BUILD)/logs/report_$*.log 2>&1 || { tail -30 $(BUILD)/logs/report_$*.log; exit 1; }
	@cat $@
