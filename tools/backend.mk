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
