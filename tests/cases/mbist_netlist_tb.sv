module mbist_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // core_clk's period, that of the speed grade from +period_ns (7.299 ns at 137 MHz unless given)
  real core_period = 7.299;
  localparam real REG_PERIOD = 40.0;
  localparam int SETTLE_CYCLES = 20;
  localparam int ACK_LIMIT = 64;
  localparam int RUN_LIMIT = 40000;

  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_BIST_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_STATE = 8'h03;
  localparam logic [7:0] REG_BIST_RESULT = 8'h06;
  localparam int BIST_DONE = 7;

  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // the probes count macro accesses only while this is set
  bit armed = 0;

  `SSP_TOP dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .in_valid    (1'b0),
    .in_data     (64'b0),
    .in_sof      (1'b0),
    .in_eol      (1'b0),
    .in_ready    (),
    .out0_credit (1'b0),
    .out0_valid  (),
    .out0_data   (),
    .out0_last   (),
    .out1_credit (1'b0),
    .out1_valid  (),
    .out1_data   (),
    .out1_last   (),
    .out2_credit (1'b0),
    .out2_valid  (),
    .out2_data   (),
    .out2_last   (),
    .out3_credit (1'b0),
    .out3_valid  (),
    .out3_data   (),
    .out3_last   (),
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
    .scan_out    ()
  );

  bind `SSP_MACRO mbist_macro_probe probe (.*);

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) $display("core_clk period %.3f ns", core_period);
    forever #(core_period / 2) core_clk = !core_clk;
  end

  initial begin
    #1.3;
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  longint core_cycles = 0;
  always @(posedge core_clk) core_cycles++;

  task automatic wait_ack(logic level);
    for (int cycle = 0; reg_ack !== level; cycle++) begin
      if (cycle == ACK_LIMIT) begin
        $display("MBIST HUNG reg_ack did not go to %b within %0d reg_clk cycles at %0.1f ns", level, ACK_LIMIT,
                 $realtime);
        $fatal(1, "mbist_netlist_tb: register access hung");
      end
      @(posedge reg_clk);
    end
  endtask

  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] rdata);
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    wait_ack(1);
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 0;
    wait_ack(0);
  endtask

  task automatic show(string name, logic [7:0] address);
    logic [31:0] value;
    access(0, address, 32'h0, value);
    $display("MBIST REGISTER %s %h", name, value);
  endtask

  initial begin
    logic [31:0] value;
    longint started;

    repeat (3) @(posedge reg_clk);
    #1;
    core_rst_n = 1;
    repeat (2) @(posedge reg_clk);
    #1;
    reg_rst_n = 1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    show("STATE_BEFORE", REG_STATE);
    access(1, REG_STATUS, 32'hfff, value);
    access(1, REG_CTRL, 32'h0, value);

    armed = 1;
    started = core_cycles;
    access(1, REG_BIST_CTRL, 32'h1, value);
    do begin
      access(0, REG_STATUS, 32'h0, value);
      if (core_cycles - started > RUN_LIMIT) begin
        $display("MBIST TIMEOUT no BIST_DONE within %0d core_clk cycles, STATUS %h", RUN_LIMIT, value);
        $fatal(1, "mbist_netlist_tb: no end of the run");
      end
    end while (value[BIST_DONE] !== 1'b1);
    $display("MBIST DONE %0d", core_cycles - started);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    armed = 0;

    show("STATUS", REG_STATUS);
    show("STATE", REG_STATE);
    show("BIST_RESULT", REG_BIST_RESULT);
    $display("MBIST FINISHED");
    $finish;
  end

endmodule

module mbist_macro_probe (
  input logic                    A_CLK,
  input logic                    A_MEN,
  input logic                    A_BIST_EN,
  input logic                    A_BIST_MEN,
  input logic                    A_BIST_WEN,
  input logic                    A_BIST_REN,
  input logic [`SSP_ROW_BITS-1:0] A_BIST_ADDR
);

  int writes = 0;
  int reads = 0;
  int functional = 0;
  int unknown = 0;
  int both = 0;
  int back_to_back = 0;
  bit [2**`SSP_ROW_BITS-1:0] rows_written = '0;
  bit [2**`SSP_ROW_BITS-1:0] rows_read = '0;
  realtime last_read = -1.0;

  // A_CLK and A_BIST_CLK are one net in this design. The macro's clock is gated, so reads on two consecutive
  // edges are found by their distance in time.
  always @(posedge A_CLK) begin
    if (mbist_netlist_tb.armed) begin
      if (A_BIST_EN === 1'b1) begin
        if ($isunknown({A_BIST_MEN, A_BIST_WEN, A_BIST_REN}) || (A_BIST_MEN && $isunknown(A_BIST_ADDR))) begin
          unknown++;
        end else if (A_BIST_MEN && A_BIST_WEN && A_BIST_REN) begin
          both++;
        end else if (A_BIST_MEN && A_BIST_WEN) begin
          writes++;
          rows_written[A_BIST_ADDR] = 1;
        end else if (A_BIST_MEN && A_BIST_REN) begin
          reads++;
          rows_read[A_BIST_ADDR] = 1;
          if (last_read >= 0 && $realtime - last_read < 1.5 * mbist_netlist_tb.core_period) back_to_back++;
          last_read = $realtime;
        end
        if (A_MEN !== 1'b0) functional++;
      end else if (A_BIST_EN !== 1'b0) begin
        unknown++;
      end
    end
  end

  final
    $display("MBIST MACRO %m writes %0d reads %0d rows_written %0d rows_read %0d functional %0d unknown %0d both %0d back_to_back %0d",
             writes, reads, $countones(rows_written), $countones(rows_read), functional, unknown, both, back_to_back);

endmodule
