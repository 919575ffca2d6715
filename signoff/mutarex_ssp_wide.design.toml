[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/sram_512x64_two_cycle_model.sv"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[timing.macro_pin]]
name = ["u_buffer_*.u_bank_*.u_macro/A_DOUT*"]
reason = "The SRAM's Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, which no load meets; 64 fF is meant, and the SDC sets it on these pins. Each output drives its capture register directly."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.u_stage_1", "u_core_reset_sync.u_sync.u_stage_2"]
modes = ["func", "mbist"]
reason = "core_rst_n is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.u_sync.u_stage_1", "u_reg_reset_sync.u_sync.u_stage_2"]
modes = ["func", "mbist"]
reason = "reg_rst_n is asserted asynchronously and released through the register port reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_sync.u_stage_2"]
to = ["u_reg_port.u_core_ready_sync.u_stage_1", "u_reg_port.u_core_ready_sync.u_stage_2"]
modes = ["func", "mbist"]
reason = "the synchronized core reset clears core_ready at once and its release reaches reg_clk through the core ready synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_n", "u_reg_port.done_n"]
modes = ["func", "mbist"]
reason = "request and done are levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.capture_write", "u_reg_port.capture_addr", "u_reg_port.capture_wdata"]
modes = ["func", "mbist"]
reason = "the capture registers hold while the synchronized request is high, and the core reads them only then"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata"]
to = ["u_reg_port.reg_rdata"]
modes = ["func", "mbist"]
reason = "the response register holds until the acknowledge has passed the done synchronizer into reg_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode both resets reach their registers directly and stay high while patterns shift and capture"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test_mode is held for a whole test, and scan_en changes only between shift and capture with the clock stopped"

[decks]
extra_rules = true
