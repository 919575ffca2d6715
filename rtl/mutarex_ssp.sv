module mutarex_ssp #(
  parameter int NUM_SLICES = 20
) (
`include "ssp_top_ports.svh"
);

  // ring of 250 rows in each 256x64 bank, one-cycle read
  localparam int          RING_ROWS       = 250;
  localparam int          ROW_BITS        = 8;
  localparam int          RING_COUNT_BITS = 10;
  localparam int          CHUNK_BITS      = 12;
  localparam int          READ_CYCLES     = 1;
  localparam logic [15:0] BLOCK_CODE      = ssp_release_pkg::BLOCK_CODE;
  localparam logic [7:0]  RELEASE         = ssp_release_pkg::RELEASE;

`include "ssp_top.svh"

endmodule
