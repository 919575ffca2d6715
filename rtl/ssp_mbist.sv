module ssp_mbist (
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
  output logic [7:0]      bist_addr,
  output logic            bist_data,
  output logic            bist_check,
  output logic            bist_expect,
  output logic            bist_clear,
  input  logic [3:0][2:0] bist_fail
);

  // march elements 0 to 5, then two idle phases around each change of bist_select
  localparam logic [2:0] DRAIN = 3'd6;
  localparam logic [2:0] SETUP = 3'd7;

  // the idle phases reuse the row counter. Setup counts rows 254 and 255 after bist_select
  // rises, and drain counts rows 0 to 4, so the fail flags are sampled five cycles after the
  // last read
  localparam logic [7:0] SETUP_ROW = 8'd254;
  localparam logic [7:0] DRAIN_ROW = 8'd4;

  logic       gated_clk;

  logic [2:0] element;
  logic       second;
  logic [7:0] row;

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
  assign two_ops    = (element != 3'd0) && (element < 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);

  // sequencing
  assign step        = running && (!two_ops || second);
  assign row_last    = (element == DRAIN) ? (row == DRAIN_ROW) : (row == {8{!descending}});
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
        row <= descending ? row - 8'd1 : row + 8'd1;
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
  assign bist_write  = testing && ((element == 3'd0) || second);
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
