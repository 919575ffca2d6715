# simulation of the project's own checks
# Kit cells run from their Verilog models with the specify blocks off, which leaves every register at X until
# it is reset or loaded. FUNCTIONAL selects the SRAM model's behavioural view. Netlists are not run in Verilator
# 5.046, which leaves the kit flops' delayed_RESET_B undriven where $recrem would drive it.
CHECK_KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export CHECK_SIMULATE := poppy sim --threads $(THREADS) --build-threads $(THREADS) --seed 1 -nospecify -DFUNCTIONAL
export CHECK_TOP := --top
export CHECK_DEFINE := -D
export CHECK_INCLUDE := -I
export CHECK_CELL_MODELS := $(CHECK_KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(CHECK_KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(CHECK_KIT_MODELS)/sg13g2_sram/verilog/$(SRAM_MACRO).v \
  -v $(CHECK_KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# netlists and power analysis
export CHECK_ROUTER := laypnr -threads $(THREADS) -no_splash -exit

$(CHECK_DIR)/%.v: $(BUILD)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(CHECK_ROUTER) scripts/write_netlist.tcl > $(@D)/$*_netlist.log 2>&1 || { tail -20 $(@D)/$*_netlist.log; exit 1; }
