# metal-only ECO: the patch mapped onto the spare kinds, and the layout stage
$(ECO_PATCH)/mapped.v: $(ECO_PATCH)/plan.tcl tools/eco_map.tcl
	SPARE_CELLS="$(SPARE_CELLS)" PATCH=$(ECO_PATCH)/patch.v PATCH_MAPPED=$@ \
	  $(SYNTH) tools/eco_map.tcl > $(ECO_PATCH)/map.log 2>&1 || { tail -20 $(ECO_PATCH)/map.log; exit 1; }

$(ECO_FINAL).def: $(ECO_PATCH)/cells.tcl $(ECO_PATCH)/plan.tcl $(FINAL).def flow/stages/eco_metal.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO_DIR)/logs
	BUILD=$(ECO_DIR) ECO_NAME=$(ECO_NAME) ECO_BASE=$(FINAL).odb ECO_PLAN=$(ECO_PATCH)/plan.tcl \
	  ECO_CELLS=$(ECO_PATCH)/cells.tcl $(LAYOUT) $(BACKEND_FLAGS) flow/stages/eco_metal.tcl \
	  > $(ECO_DIR)/logs/metal_eco.log 2>&1 || { tail -30 $(ECO_DIR)/logs/metal_eco.log; exit 1; }
