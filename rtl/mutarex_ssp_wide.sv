module mutarex_ssp_wide #(
  parameter int NUM_SLICES = 20
) (
`include "ssp_top_ports.svh"
);

  // Ring of 506 rows in each 512x64 bank, and chunk_size up to 6,072 bytes. The read takes two cycles, since
  // clock to A_DOUT of the larger macro leaves no room for the wire in one.
  localparam int          RING_ROWS       = 506;
  localparam int          ROW_BITS        = 9;
  localparam int          RING_COUNT_BITS = 11;
  localparam int          CHUNK_BITS      = 13;
  localparam int          READ_CYCLES     = 2;
  localparam logic [15:0] BLOCK_CODE      = ssp_release_pkg::WIDE_BLOCK_CODE;
  localparam logic [7:0]  RELEASE         = ssp_release_pkg::WIDE_RELEASE;

`include "ssp_top.svh"

endmodule
