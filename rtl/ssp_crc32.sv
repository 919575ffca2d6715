module ssp_crc32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        update,
  input  logic [31:0] data,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  logic [31:0] remainder;
  logic [31:0] remainder_next;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= 32'hFFFFFFFF;
    end else if (start) begin
      remainder <= 32'hFFFFFFFF;
    end else if (update) begin
      remainder <= remainder_next;
    end
  end

  assign crc = ~remainder;

endmodule
