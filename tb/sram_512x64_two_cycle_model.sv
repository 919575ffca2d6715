module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] memory [512];
  logic [63:0] word;
  logic        settled;
  int unsigned reads = 0;

  // port selection
  wire        port_clk    = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        port_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        port_write  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        port_read   = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  port_addr   = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] port_data   = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] port_mask   = A_BIST_EN ? A_BIST_BM : A_BM;

  // A_DOUT settles only in the second cycle after the sampling edge. The word is shown inverted until then,
  // so that a capture register that loads one edge early takes a wrong word in two and in four states.
  assign A_DOUT = settled ? word : ~word;

  // The bank clock is gated, so the edge after the sampling edge may never come. The true word therefore
  // appears three high phases after the sampling edge, half a cycle after that edge would have come.
  task automatic settle(int unsigned read, realtime sampled);
    @(negedge port_clk);
    #(2 * ($realtime - sampled));
    if (read == reads) settled = 1'b1;
  endtask

  // access at the sampling edge
  // A write with the read enable low leaves A_DOUT as it is, also while an earlier read settles.
  always @(posedge port_clk) begin
    logic [63:0] merged;
    logic        read;
    merged = (memory[port_addr] & ~port_mask) | (port_data & port_mask);
    read = port_enable && port_read;
    if (port_enable && port_write) memory[port_addr] <= merged;
    if (read) begin
      word <= port_write ? merged : memory[port_addr];
      settled <= 1'b0;
      reads++;
      fork
        settle(reads, $realtime);
      join_none
    end
  end

endmodule
