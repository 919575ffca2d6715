module ssp_crc32 (
  input  logic [31:0] remainder,
  input  logic [31:0] data,
  output logic [31:0] remainder_next
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // reflected update, bit 0 of data first
  always_comb begin
    remainder_next = remainder ^ data;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (remainder_next[0]) begin
        remainder_next = (remainder_next >> 1) ^ POLYNOMIAL;
      end else begin
        remainder_next = remainder_next >> 1;
      end
    end
  end

endmodule
