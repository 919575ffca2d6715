`ifndef POWER_DUT
`define POWER_DUT mutarex_ssp_tb.dut
`endif

module power_window;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SETTLE_CYCLES = 16;

  longint first_word = -1;
  longint last_word = -1;
  longint settled = -1;
  longint bist_start = -1;
  longint bist_end = -1;
  int released_cycles = 0;
  bit bist_last_seen = 0;

  // marks, sampled at the falling edge between the testbench's drive and the next rising edge
  always @(negedge `POWER_DUT.core_clk) begin
    if (`POWER_DUT.in_valid === 1'b1 && `POWER_DUT.in_ready === 1'b1) begin
      if (first_word < 0) first_word = $time;
      last_word = $time;
    end
    released_cycles = `POWER_DUT.core_rst_n === 1'b1 ? released_cycles + 1 : 0;
    if (settled < 0 && released_cycles == SETTLE_CYCLES) settled = $time;
    // The BIST window follows the macros' A_BIST_EN pins, because the controller's run flag has no stable net
    // name in a netlist. Display 0 is tested first and display 3 last.
    if (bist_start < 0 && `POWER_DUT.\u_buffer_0.u_bank_0.u_macro .A_BIST_EN === 1'b1) begin
      bist_start = $time;
      bist_last_seen = 0;
    end
    if (bist_start >= 0 && bist_end < 0) begin
      if (`POWER_DUT.\u_buffer_3.u_bank_0.u_macro .A_BIST_EN === 1'b1) bist_last_seen = 1;
      else if (bist_last_seen) bist_end = $time;
    end
  end

  // The dump holds every cell pin, so that each pin of the netlist gets its own activity.
  initial begin
    string dump_file;
    longint begin_time;
    longint end_time;
    if ($value$plusargs("power_dump=%s", dump_file)) begin
      if (!$value$plusargs("power_begin=%d", begin_time) || !$value$plusargs("power_end=%d", end_time)
          || end_time <= begin_time)
        $fatal(1, "power_window: +power_begin and +power_end must give a window");
      #(begin_time);
      $dumpfile(dump_file);
      $dumpvars(2, `POWER_DUT);
      #(end_time - begin_time);
      $dumpoff;
    end
  end

  final
    $display("POWER MARKS first_word %0d last_word %0d settled %0d bist_start %0d bist_end %0d finish %0d",
             first_word, last_word, settled, bist_start, bist_end, $time);

endmodule
