module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // core_clk's period, that of the speed grade from +period_ns (7.299 ns at 137 MHz unless given)
  real core_period = 7.299;
  localparam real REG_PERIOD = 40.0;
  localparam int SETTLE_CYCLES = 10;
  localparam int IDLE_CYCLES = 400;
  localparam int ACK_LIMIT = 64;

  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_STATE = 8'h03;
  localparam logic [7:0] REG_MAP_LO = 8'h04;
  localparam logic [7:0] REG_CREDITS = 8'h07;

  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  logic in_ready;
  logic [3:0] out_valid;
  logic [3:0] out_last;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  `SSP_TOP dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .in_valid    (1'b0),
    .in_data     (64'b0),
    .in_sof      (1'b0),
    .in_eol      (1'b0),
    .in_ready    (in_ready),
    .out0_credit (1'b0),
    .out0_valid  (out_valid[0]),
    .out0_data   (),
    .out0_last   (out_last[0]),
    .out1_credit (1'b0),
    .out1_valid  (out_valid[1]),
    .out1_data   (),
    .out1_last   (out_last[1]),
    .out2_credit (1'b0),
    .out2_valid  (out_valid[2]),
    .out2_data   (),
    .out2_last   (out_last[2]),
    .out3_credit (1'b0),
    .out3_valid  (out_valid[3]),
    .out3_data   (),
    .out3_last   (out_last[3]),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'b0),
    .scan_out    (scan_out)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) $display("core_clk period %.3f ns", core_period);
    forever #(core_period / 2) core_clk = !core_clk;
  end

  initial begin
    #1.3;
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  // control outputs at every falling core clock edge once the resets have acted
  bit checking = 0;
  int checked = 0;
  int failures = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({in_ready, out_valid, out_last, reg_ack, scan_out})) begin
        failures++;
        if (failures <= 10)
          $display("XCHECK unknown at %0.1f ns: in_ready %b out_valid %b out_last %b reg_ack %b scan_out %b",
                   $realtime, in_ready, out_valid, out_last, reg_ack, scan_out);
      end
    end
  end

  task automatic wait_ack(logic level);
    for (int cycle = 0; reg_ack !== level; cycle++) begin
      if (cycle == ACK_LIMIT) begin
        $display("XCHECK reg_ack did not go to %b within %0d reg_clk cycles at %0.1f ns", level, ACK_LIMIT,
                 $realtime);
        $fatal(1, "reset_xcheck_tb: register access hung");
      end
      @(posedge reg_clk);
    end
  endtask

  task automatic access(bit write, logic [7:0] address, logic [31:0] data);
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    wait_ack(1);
    if (!write && $isunknown(reg_rdata)) begin
      failures++;
      $display("XCHECK reg_rdata %h of register %h is unknown at %0.1f ns", reg_rdata, address, $realtime);
    end
    @(negedge reg_clk);
    reg_req = 0;
    wait_ack(0);
  endtask

  // Both resets are low from the start, while every register is still unknown, and the check starts
  // SETTLE_CYCLES core cycles after the later release.
  initial begin
    repeat (3) @(posedge reg_clk);
    #1;
    core_rst_n = 1;
    repeat (2) @(posedge reg_clk);
    #1;
    reg_rst_n = 1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1;

    repeat (IDLE_CYCLES) @(posedge core_clk);
    access(1, REG_CTRL, 32'h1);
    access(0, REG_CTRL, 32'h0);
    access(0, REG_STATE, 32'h0);
    access(1, REG_MAP_LO, 32'h5555_aaaa);
    access(0, REG_MAP_LO, 32'h0);
    access(0, REG_STATUS, 32'h0);
    access(0, REG_CREDITS, 32'h0);
    access(1, REG_CTRL, 32'h0);
    repeat (IDLE_CYCLES / 4) @(posedge core_clk);

    if (failures) begin
      $display("XCHECK FAIL %0d findings in %0d cycles", failures, checked);
      $error("reset_xcheck_tb: unknown control outputs");
    end else begin
      $display("XCHECK PASS %0d cycles", checked);
    end
    $finish;
  end

endmodule
