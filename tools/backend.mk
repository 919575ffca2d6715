# clock tree, routing, ECO and finishing
BACKEND_THREADS := $(THREADS)
BACKEND_FLAGS := -threads $(BACKEND_THREADS) -no_splash -exit

$(BUILD)/cts.odb $(BUILD)/route.odb $(BUILD)/eco.odb: $(BUILD)/%.odb: $(BUILD)/%.sig
	@mkdir -p $(BUILD)/logs
	STAGE=$* $(LAYOUT) $(BACKEND_FLAGS) $(STAGE_SCRIPT_$*) > $(BUILD)/logs/$*.log 2>&1 || { tail -30 $(BUILD)/logs/$*.log; exit 1; }
	@grep -hE "^($*|$*_before|global_route|balance_clock):" $(BUILD)/logs/$*.log

$(BUILD)/final/$(DESIGN).def: $(BUILD)/finish.sig
	@mkdir -p $(BUILD)/logs
	STAGE=finish $(LAYOUT) $(BACKEND_FLAGS) $(STAGE_SCRIPT_finish) > $(BUILD)/logs/finish.log 2>&1 || { tail -30 $(BUILD)/logs/finish.log; exit 1; }
	@grep -h "^finish:" $(BUILD)/logs/finish.log

# hand-off views, each written in a session of its own
VIEW_RUN = $(LAYOUT) $(BACKEND_FLAGS) $(VIEW_SCRIPT) > $(BUILD)/logs/view_$(notdir $@).log 2>&1 \
  || { tail -20 $(BUILD)/logs/view_$(notdir $@).log; exit 1; }

$(VIEWS)/$(DESIGN).lef: $(FINAL).def $(VIEW_SCRIPT)
	VIEW=lef $(VIEW_RUN)

$(VIEWS)/$(DESIGN).v: $(FINAL).def $(VIEW_SCRIPT)
	VIEW=netlist $(VIEW_RUN)

$(VIEWS)/$(DESIGN).spef: $(FINAL).def $(VIEW_SCRIPT)
	VIEW=spef $(VIEW_RUN)

$(VIEWS)/$(DESIGN)_%.lib: $(FINAL).def $(VIEW_SCRIPT) $(VIEWS)/func.nodrive.sdc $(VIEWS)/func.drive.sdc
	VIEW=lib VIEW_CORNER=$* VIEW_SDC=$(VIEWS)/func.nodrive.sdc VIEW_DRIVE_SDC=$(VIEWS)/func.drive.sdc $(VIEW_RUN)
	@grep -h "^views:" $(BUILD)/logs/view_$(notdir $@).log

$(VIEWS)/$(DESIGN)_%_137.sdc: $$(call mode_sdc,$$*) $(FINAL).def $(VIEW_SCRIPT)
	CORE_PERIOD_NS=$(GRADE_PERIOD_137) VIEW=sdc VIEW_MODE=$* VIEW_GRADE=137 VIEW_SDC=$< $(VIEW_RUN)

$(VIEWS)/$(DESIGN)_%_150.sdc: $$(call mode_sdc,$$*) $(FINAL).def $(VIEW_SCRIPT)
	CORE_PERIOD_NS=$(GRADE_PERIOD_150) VIEW=sdc VIEW_MODE=$* VIEW_GRADE=150 VIEW_SDC=$< $(VIEW_RUN)
