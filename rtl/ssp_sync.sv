module ssp_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage_1;

  sg13g2_dfrbpq_1 u_stage_1 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (d),
    .Q       (stage_1)
  );

  sg13g2_dfrbpq_1 u_stage_2 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (stage_1),
    .Q       (q)
  );

endmodule
