module ssp_mbist #(
  parameter int ROW_BITS    = 8,
  parameter int READ_CYCLES = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            start,
  output logic            running,
  output logic            done,
  output logic            pass,
  output logic [11:0]     result,

  output logic [3:0]      bist_select,
  output logic [3:0]      bist_access,
  output logic            bist_write,
  output logic            bist_read,
  output logic [ROW_BITS-1:0] bist_addr,
  output logic            bist_data,
  output logic            bist_check,
  output logic            bist_expect,
  output logic            bist_clear,
  input  logic [3:0][2:0] bist_fail
);

  // march elements 0 to 5, then two idle phases around each change of bist_select
  localparam logic [2:0] DRAIN = 3'd6;
  localparam logic [2:0] SETUP = 3'd7;

  // the idle phases reuse the row counter. Setup counts the last two rows after bist_select
  // rises, and drain counts rows 0 to 4, so the fail flags are sampled five cycles after the
  // last read, or six with a two-cycle read
  localparam logic [ROW_BITS-1:0] SETUP_ROW = {{(ROW_BITS - 1){1'b1}}, 1'b0};
  localparam logic [ROW_BITS-1:0] DRAIN_ROW = ROW_BITS'(4);
  // With a two-cycle read, element 5 leaves an idle cycle after each read, so that no macro is read on
  // two consecutive edges.
  localparam logic [2:0] PAIRED_END = (READ_CYCLES == 2) ? 3'd6 : 3'd5;

  logic       gated_clk;

  logic [2:0] element;
  logic       second;
  logic [ROW_BITS-1:0] row;

  logic       testing;
  logic       two_ops;
  logic       descending;
  logic       step;
  logic       row_last;
  logic       element_end;
  logic       hold_row;
  logic       launch;
  logic       finish;

  // also open in reset, for a simulation that starts in reset
  ssp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || start || running || done),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // element decode
  assign testing    = !(element[2] && element[1]);
  assign two_ops    = (element != 3'd0) && (element < PAIRED_END);
  assign descending = (element == 3'd3) || (element == 3'd4);

  // sequencing
  assign step        = running && (!two_ops || second);
  assign row_last    = (element == DRAIN) ? (row == DRAIN_ROW) : (row == {ROW_BITS{!descending}});
  assign element_end = step && row_last;
  // elements 3 and 5 start on the row where the one before ended
  assign hold_row    = element_end && ((element == 3'd2) || (element == 3'd4));
  assign launch      = start && !running;
  assign finish      = element_end && (element == DRAIN) && bist_select[3];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= SETUP;
      second  <= 1'b0;
      row     <= SETUP_ROW;
    end else begin
      if (element_end) begin
        element <= element + 3'd1;
      end

      if (running && two_ops) begin
        second <= !second;
      end

      if (element_end && (element == DRAIN)) begin
        row <= SETUP_ROW;
      end else if (step && !hold_row) begin
        row <= descending ? row - ROW_BITS'(1) : row + ROW_BITS'(1);
      end
    end
  end

  // run control
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      done        <= 1'b0;
      bist_clear  <= 1'b0;
      bist_select <= 4'b0;
      result      <= '0;
      pass        <= 1'b0;
    end else begin
      if (launch) begin
        running <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
      end

      done       <= finish;
      bist_clear <= launch;

      if (launch) begin
        bist_select <= 4'b0001;
      end else if (element_end && (element == DRAIN)) begin
        bist_select <= {bist_select[2:0], 1'b0};
      end

      if (finish) begin
        result <= bist_fail;
        pass   <= (bist_fail == '0);
      end
    end
  end

  // bus
  assign bist_access = bist_select & {4{testing}};
  assign bist_write  = testing && ((element == 3'd0) || (second && (READ_CYCLES == 1 || element != 3'd5)));
  assign bist_read   = testing && (element != 3'd0) && !second;
  assign bist_check  = bist_read;
  assign bist_addr   = row;
  assign bist_data   = element[0];
  assign bist_expect = !element[0];

  // no access in the cycle before or after a change of bist_select
  property access_clear_of_select_change;
    @(posedge clk) disable iff (!rst_n)
      $past(rst_n) !== 1'b1 || ((bist_select ^ $past(bist_select)) & (bist_access | $past(bist_access))) == 4'b0;
  endproperty

  property one_display_selected;
    @(posedge clk) disable iff (!rst_n)
      $onehot0(bist_select);
  endproperty

  assert property (access_clear_of_select_change);
  assert property (one_display_selected);

endmodule
