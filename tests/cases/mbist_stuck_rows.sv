module mbist_stuck_rows;

  bind `SSP_MACRO mbist_stuck_cell stuck (.*);

endmodule

// One cell of each chosen macro is stuck, in a row below 256 with +stuck_half=low or from 256 on with
// +stuck_half=high. +stuck_macros is the mask of the chosen macros, bit 3 * display + bank. The macro's output
// holds its word from one read to the next, so the cell's bit is forced in that word from half a cycle after a read
// of its row to half a cycle after the next read.
module mbist_stuck_cell (
  input logic                     A_CLK,
  input logic                     A_BIST_EN,
  input logic                     A_BIST_MEN,
  input logic                     A_BIST_REN,
  input logic [`SSP_ROW_BITS-1:0] A_BIST_ADDR
);

  int index = -1;
  int row;
  int bit_index;
  bit value;
  logic [63:0] word;

  initial begin
    string path = $sformatf("%m");
    string half = "low";
    int mask = 0;
    int display = -1;
    int bank = -1;

    void'($value$plusargs("stuck_half=%s", half));
    void'($value$plusargs("stuck_macros=%h", mask));
    for (int at = 0; at + 9 < path.len(); at++) begin
      if (path.substr(at, at + 8) == "u_buffer_") display = path[at + 9] - "0";
      if (path.substr(at, at + 6) == "u_bank_") bank = path[at + 7] - "0";
    end
    if (display < 0 || bank < 0) $fatal(1, "mbist_stuck_cell: no display and bank in %s", path);
    if (mask[3 * display + bank]) begin
      index = 3 * display + bank;
      row = (half == "high" ? 275 : 37) + 17 * index;
      bit_index = (5 * index + 3) % 64;
      value = index % 2;
      $display("stuck cell: display %0d bank %0d row %0d bit %0d at %0d", display, bank, row, bit_index, value);
    end
  end

  always @(posedge A_CLK) begin
    if (index >= 0 && A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1 && A_BIST_REN === 1'b1) begin
      automatic bit stuck = A_BIST_ADDR == row;
      @(negedge A_CLK);
      release `SSP_MACRO.A_DOUT;
      if (stuck) begin
        #0 word = `SSP_MACRO.A_DOUT;
        word[bit_index] = value;
        force `SSP_MACRO.A_DOUT = word;
      end
    end
  end

endmodule
