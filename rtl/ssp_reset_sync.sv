module ssp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  ssp_sync u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // scan controls the reset directly in test mode
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
