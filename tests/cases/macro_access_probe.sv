module macro_access_check;

  bind RM_IHPSG13_1P_256x64_c2_bm_bist macro_access_probe probe (.*);

endmodule

module macro_access_probe (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_EN
);

  int reads = 0;
  int writes = 0;
  int both = 0;

  // functional accesses only, at the clock edge that the macro samples
  always @(posedge A_CLK) begin
    if (A_BIST_EN === 1'b0 && A_MEN === 1'b1) begin
      if (A_WEN === 1'b1 && A_REN === 1'b1) both++;
      else if (A_WEN === 1'b1) writes++;
      else if (A_REN === 1'b1) reads++;
    end
  end

  final $display("MACRO ACCESS %m reads %0d writes %0d both %0d", reads, writes, both);

endmodule
