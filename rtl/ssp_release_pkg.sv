package ssp_release_pkg;

  localparam logic [15:0] BLOCK_CODE = 16'h5350;
  localparam logic [7:0]  RELEASE    = 8'h16;

  // the wide-ring derivative, so that software knows its larger limit
  localparam logic [15:0] WIDE_BLOCK_CODE = 16'h5357;
  localparam logic [7:0]  WIDE_RELEASE    = 8'h16;

  // A metal-only change raises this, and the layout moves each changed bit to its other tie cell.
  localparam logic [7:0]  METAL_REVISION = 8'h00;

endpackage
