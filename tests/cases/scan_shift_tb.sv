module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int MAX_CYCLES = 65536;

  logic core_clk = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [7:0] pattern [MAX_CYCLES];
  string pattern_file;
  int cycles;

  // functional inputs idle, resets released, register clock held low
  `SSP_TOP dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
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
    .reg_clk     (1'b0),
    .reg_rst_n   (1'b1),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (8'b0),
    .reg_wdata   (32'b0),
    .reg_ack     (),
    .reg_rdata   (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(SHIFT_PERIOD / 2) core_clk = !core_clk;

  // scan_out is sampled and scan_in driven at each falling edge, so the bit driven at edge n
  // leaves a chain of length L at edge n + L
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan_shift_tb: +pattern=FILE and +cycles=N are required");
    if (cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "scan_shift_tb: +cycles=%0d is outside 1 to %0d", cycles, MAX_CYCLES);
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
