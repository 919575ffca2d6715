module ssp_metal_revision #(
  parameter logic [7:0] REVISION = 8'h00
) (
  output logic [7:0] revision
);

  // Each bit has a tie cell of either value, so that a metal-only change can set it by moving one connection.
  // Both are kit instances, which synthesis and layout keep.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_tie_high (.L_HI(high));
    sg13g2_tielo u_tie_low (.L_LO(low));

    assign revision[i] = REVISION[i] ? high : low;
  end

endmodule
