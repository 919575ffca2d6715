module ssp_packetizer #(
  parameter int DISPLAY_LIMIT   = 4,
  parameter int CHUNK_BITS      = 12,
  parameter int RING_ROWS       = 250,
  parameter int ROW_BITS        = 8,
  parameter int RING_COUNT_BITS = 10,
  parameter int READ_CYCLES     = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [CHUNK_BITS-1:0] chunk_size,
  input  logic [2:0]  slices,
  input  logic [9:0]  line_words,
  input  logic [15:0] line_bytes,

  input  logic [RING_COUNT_BITS-1:0] ring_words,
  input  logic [2:0]  busy_banks,
  input  logic        pps_ready,

  output logic        read_valid,
  output logic [1:0]  read_bank,
  output logic [ROW_BITS-1:0] read_row,
  input  logic [63:0] capture_0,
  input  logic [63:0] capture_1,
  input  logic [63:0] capture_2,

  output logic [DISPLAY_LIMIT-1:0][3:0] drain_bytes,

  output logic        idle,
  output logic        pps_pending,
  output logic        credit_overflow,
  output logic [7:0]  credit_count,

  input  logic        out_credit,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last
);

  localparam logic [1:0]  PACKET_IDLE    = 2'd0;
  localparam logic [1:0]  PACKET_PAYLOAD = 2'd1;
  localparam logic [1:0]  PACKET_CRC     = 2'd2;
  localparam logic [ROW_BITS-1:0] LAST_RING_ROW = ROW_BITS'(RING_ROWS - 1);
  localparam logic [ROW_BITS-1:0] FIRST_PPS_ROW = ROW_BITS'(RING_ROWS);
  localparam logic [9:0]  PPS_READS      = 10'd16;
  localparam logic [31:0] PPS_HEADER     = {4'd1, 4'd0, 8'd0, 16'd128};

  function automatic logic [ROW_BITS+1:0] next_position(input logic [1:0] bank, input logic [ROW_BITS-1:0] row);
    logic [ROW_BITS+1:0] position;
    if (bank != 2'd2) begin
      position = {bank + 2'd1, row};
    end else if (row == LAST_RING_ROW) begin
      position = {2'd0, ROW_BITS'(0)};
    end else begin
      position = {2'd0, row + ROW_BITS'(1)};
    end
    return position;
  endfunction

  logic        request_clk;
  logic        drain_clk;
  logic        transfer_clk;
  logic        output_clk;
  logic        crc_clk;
  logic        request_load;
  logic        drain_load;
  logic        transfer_load;
  logic        crc_load;

  logic [1:0]  packet_state;
  logic        packet_pps;
  logic [9:0]  reads_left;
  logic [1:0]  ring_bank;
  logic [ROW_BITS-1:0] ring_row;
  logic [RING_COUNT_BITS-1:0] read_count;
  logic [RING_COUNT_BITS-1:0] pps_mark;
  logic [2:0]  slice_index;
  logic [CHUNK_BITS-1:0] chunk_left;

  logic [1:0]  packet_state_next;
  logic        packet_pps_next;
  logic [9:0]  reads_left_next;
  logic [1:0]  ring_bank_next;
  logic [ROW_BITS-1:0] ring_row_next;
  logic [RING_COUNT_BITS-1:0] read_count_next;
  logic        pps_pending_next;
  logic [RING_COUNT_BITS-1:0] pps_mark_next;
  logic [2:0]  slice_index_next;
  logic [CHUNK_BITS-1:0] chunk_left_next;
  logic [1:0]  read_bank_next;
  logic [ROW_BITS-1:0] read_row_next;
  logic [3:0]  pps_header_stage_next;
  logic [3:0]  line_header_stage_next;
  logic [3:0]  crc_stage_next;

  logic        slot_free;
  logic        data_ready;
  logic        pps_due;
  logic        start_pps;
  logic        start_line;
  logic        last_read;
  logic [3:0]  pps_index;
  logic [1:0]  pps_bank;
  logic [ROW_BITS-1:0] pps_row;
  logic [1:0]  next_bank;
  logic [ROW_BITS-1:0] next_row;
  logic [3:0]  busy_lookup;
  logic        bank_free;
  logic        word_credit;
  logic        read_credit;
  logic        issue_header;
  logic        issue_read;
  logic        issue_crc;
  logic        issue_line_read;
  logic [1:0]  step_bank;
  logic [ROW_BITS-1:0] step_row;

  logic        chunk_over;
  logic [CHUNK_BITS-1:0] chunk_after;
  logic [CHUNK_BITS-1:0] chunk_next;
  logic [3:0]  bytes_a;
  logic        more_slices;
  logic [3:0]  bytes_b;

  logic [3:1]      read_stage;
  logic [3:0]      pps_header_stage;
  logic [3:0]      line_header_stage;
  logic [3:0]      crc_stage;
  logic [2:1][1:0] bank_stage;
  logic            drain_report;
  logic            header_busy;
  logic            output_load;
  logic [63:0]     transfer;
  logic            high_pending;
  logic [7:0]      line_number;
  logic [31:0]     header_word;
  logic [31:0]     payload_word;
  logic [31:0]     output_word;
  logic [31:0]     crc;
  logic [31:0]     remainder;
  logic [31:0]     remainder_next;
  logic [31:0]     remainder_update;
  logic [31:0]     crc_data;
  logic            crc_step;
  logic [DISPLAY_LIMIT-1:0][3:0] drain_bytes_next;
  logic [63:0]     transfer_next;
  logic [31:0]     out_data_next;
  logic [7:0]      line_number_next;

  logic        credit_input;
  logic [1:0]  credit_used;
  logic        credit_drop;

  // register group clocks
  // An open packet that waits for data or credits loads nothing, so it keeps every gate closed. The
  // read pipeline's own valid bits are ungated, so that a read opens each data group's gate only for
  // the edge that loads it.
  assign drain_report  = |drain_bytes;
  assign header_busy   = (|pps_header_stage) | (|line_header_stage) | (|crc_stage);
  assign output_load   = high_pending | read_stage[3] | crc_stage[3] | pps_header_stage[3] | line_header_stage[3];
  assign request_load  = issue_header | issue_read | issue_crc | pps_ready | header_busy;
  assign drain_load    = issue_line_read | drain_report;
  assign transfer_load = read_stage[2];

  ssp_clock_gate u_clock_gate_request (
    .clk         (clk),
    .enable      (!rst_n | request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  ssp_clock_gate u_clock_gate_drain (
    .clk         (clk),
    .enable      (!rst_n | drain_load),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  ssp_clock_gate u_clock_gate_transfer (
    .clk         (clk),
    .enable      (!rst_n | transfer_load),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  ssp_clock_gate u_clock_gate_output (
    .clk         (clk),
    .enable      (!rst_n | output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  ssp_clock_gate u_clock_gate_crc (
    .clk         (clk),
    .enable      (!rst_n | crc_load),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  // issue decision
  // a read fills two output cycles, so nothing is issued in the cycle after it
  assign slot_free   = ~read_valid;
  assign data_ready  = read_count != ring_words;
  assign pps_due     = pps_pending & (read_count == pps_mark);
  assign start_pps   = (packet_state == PACKET_IDLE) & pps_due;
  assign start_line  = (packet_state == PACKET_IDLE) & ~pps_due & data_ready;
  assign last_read   = reads_left == 10'd1;
  assign word_credit = credit_count != 8'd0;
  assign read_credit = credit_count[7:1] != 7'd0;

  // reads_left counts the 16 pps reads down, so its negation is the pps word index
  assign pps_index = 4'd0 - reads_left[3:0];
  assign pps_bank  = 2'(pps_index % 4'd3);
  assign pps_row   = FIRST_PPS_ROW + ROW_BITS'(pps_index / 4'd3);

  assign next_bank   = packet_pps ? pps_bank : ring_bank;
  assign next_row    = packet_pps ? pps_row : ring_row;
  assign busy_lookup = {1'b0, busy_banks};
  assign bank_free   = ~busy_lookup[next_bank];

  assign issue_header    = (start_pps | start_line) & slot_free & word_credit;
  assign issue_read      = (packet_state == PACKET_PAYLOAD) & slot_free & read_credit & bank_free & (packet_pps | data_ready);
  assign issue_crc       = (packet_state == PACKET_CRC) & slot_free & word_credit;
  assign issue_line_read = issue_read & ~packet_pps;

  assign {step_bank, step_row} = next_position(ring_bank, ring_row);

  // packet sequence
  always_comb begin
    packet_state_next = packet_state;
    packet_pps_next   = packet_pps;
    reads_left_next   = reads_left;
    case (packet_state)
      PACKET_IDLE: begin
        if (issue_header) begin
          packet_state_next = PACKET_PAYLOAD;
          packet_pps_next   = start_pps;
          reads_left_next   = start_pps ? PPS_READS : line_words;
        end
      end
      PACKET_PAYLOAD: begin
        if (issue_read) begin
          reads_left_next = reads_left - 10'd1;
          if (last_read) begin
            packet_state_next = PACKET_CRC;
          end
        end
      end
      PACKET_CRC: begin
        if (issue_crc) begin
          packet_state_next = PACKET_IDLE;
        end
      end
      default: begin
        packet_state_next = PACKET_IDLE;
      end
    endcase
  end

  // ring read pointer
  always_comb begin
    if (issue_line_read) begin
      ring_bank_next  = step_bank;
      ring_row_next   = step_row;
      read_count_next = read_count + RING_COUNT_BITS'(1);
    end else begin
      ring_bank_next  = ring_bank;
      ring_row_next   = ring_row;
      read_count_next = read_count;
    end
  end

  // pps hand-over
  always_comb begin
    if (issue_read & packet_pps & last_read) begin
      pps_pending_next = 1'b0;
    end else if (pps_ready && slices != 3'd0) begin
      pps_pending_next = 1'b1;
    end else begin
      pps_pending_next = pps_pending;
    end
    pps_mark_next = pps_ready ? ring_words : pps_mark;
  end

  // drained bytes per local slice
  assign chunk_over  = chunk_left > CHUNK_BITS'(8);
  assign chunk_after = chunk_left - CHUNK_BITS'(8);
  assign chunk_next  = chunk_over ? chunk_after : chunk_size + chunk_after;
  assign bytes_a     = (chunk_left < CHUNK_BITS'(8)) ? {1'b0, chunk_left[2:0]} : 4'd8;
  assign more_slices = {1'b0, slice_index} + 4'd1 < {1'b0, slices};
  assign bytes_b     = (chunk_left < CHUNK_BITS'(8) && more_slices) ? 4'd8 - bytes_a : 4'd0;

  always_comb begin
    if (issue_header) begin
      slice_index_next = 3'd0;
      chunk_left_next  = chunk_size;
    end else if (issue_line_read) begin
      slice_index_next = chunk_over ? slice_index : slice_index + 3'd1;
      chunk_left_next  = chunk_next;
    end else begin
      slice_index_next = slice_index;
      chunk_left_next  = chunk_left;
    end
  end

  // request register and word order
  assign read_bank_next         = issue_read ? next_bank : read_bank;
  assign read_row_next          = issue_read ? next_row : read_row;
  assign pps_header_stage_next  = {pps_header_stage[2:0], issue_header & start_pps};
  assign line_header_stage_next = {line_header_stage[2:0], issue_header & start_line};
  assign crc_stage_next         = {crc_stage[2:0], issue_crc};

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_state      <= PACKET_IDLE;
      packet_pps        <= 1'b0;
      reads_left        <= 10'd0;
      ring_bank         <= 2'd0;
      ring_row          <= '0;
      read_count        <= '0;
      pps_pending       <= 1'b0;
      pps_mark          <= '0;
      slice_index       <= 3'd0;
      chunk_left        <= '0;
      read_bank         <= 2'd0;
      read_row          <= '0;
      pps_header_stage  <= 4'b0000;
      line_header_stage <= 4'b0000;
      crc_stage         <= 4'b0000;
    end else begin
      packet_state      <= packet_state_next;
      packet_pps        <= packet_pps_next;
      reads_left        <= reads_left_next;
      ring_bank         <= ring_bank_next;
      ring_row          <= ring_row_next;
      read_count        <= read_count_next;
      pps_pending       <= pps_pending_next;
      pps_mark          <= pps_mark_next;
      slice_index       <= slice_index_next;
      chunk_left        <= chunk_left_next;
      read_bank         <= read_bank_next;
      read_row          <= read_row_next;
      pps_header_stage  <= pps_header_stage_next;
      line_header_stage <= line_header_stage_next;
      crc_stage         <= crc_stage_next;
    end
  end

  // drain report, one byte count for each local slice
  // It is decoded here, before the register, so that the counts enter the rate model's adders
  // with no slice compare after the long wire.
  always_comb begin
    for (int r = 0; r < DISPLAY_LIMIT; r++) begin
      if (issue_line_read && slice_index == 3'(r)) begin
        drain_bytes_next[r] = bytes_a;
      end else if (issue_line_read && slice_index + 3'd1 == 3'(r)) begin
        drain_bytes_next[r] = bytes_b;
      end else begin
        drain_bytes_next[r] = 4'd0;
      end
    end
  end

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_bytes <= '0;
    end else begin
      drain_bytes <= drain_bytes_next;
    end
  end

  // read pipeline valid bits, ungated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_stage    <= 3'b000;
      bank_stage    <= '0;
      high_pending  <= 1'b0;
    end else begin
      read_valid    <= issue_read;
      read_stage    <= {read_stage[2:1], read_valid};
      bank_stage[1] <= read_bank;
      bank_stage[2] <= bank_stage[1];
      high_pending  <= read_stage[3];
    end
  end

  // payload source
  // With a one-cycle read a transfer register in the east strip takes the read word from the bank's capture
  // register. With a two-cycle read the capture register is loaded a cycle later, so the output register
  // takes both halves from it across the die, and the transfer gate clocks only the bank select.
  if (READ_CYCLES == 1) begin : g_transfer
    always_comb begin
      if (!read_stage[2]) begin
        transfer_next = transfer;
      end else begin
        case (bank_stage[2])
          2'd0: transfer_next = capture_0;
          2'd1: transfer_next = capture_1;
          default: transfer_next = capture_2;
        endcase
      end
    end

    always_ff @(posedge transfer_clk or negedge rst_n) begin
      if (!rst_n) begin
        transfer <= 64'd0;
      end else begin
        transfer <= transfer_next;
      end
    end

    assign payload_word = high_pending ? transfer[63:32] : transfer[31:0];

    assert property (@(posedge clk) disable iff (!rst_n) transfer_load || transfer_next == transfer);
  end else begin : g_capture_select
    logic [2:0]  payload_bank;
    logic [63:0] payload_read;

    // one-hot, so that each capture register's bus meets one AND-OR level
    always_ff @(posedge transfer_clk or negedge rst_n) begin
      if (!rst_n) begin
        payload_bank <= 3'b000;
      end else begin
        payload_bank <= {bank_stage[2] == 2'd2, bank_stage[2] == 2'd1, bank_stage[2] == 2'd0};
      end
    end

    assign payload_read = ({64{payload_bank[0]}} & capture_0) | ({64{payload_bank[1]}} & capture_1)
                        | ({64{payload_bank[2]}} & capture_2);
    assign payload_word = high_pending ? payload_read[63:32] : payload_read[31:0];
  end

  // output register
  assign header_word = pps_header_stage[3] ? PPS_HEADER : {4'd2, 4'd0, line_number, line_bytes};

  always_comb begin
    if (high_pending | read_stage[3]) begin
      output_word = payload_word;
    end else if (crc_stage[3]) begin
      output_word = crc;
    end else begin
      output_word = header_word;
    end
  end

  assign out_data_next = output_load ? output_word : out_data;

  always_comb begin
    if (pps_header_stage[3]) begin
      line_number_next = 8'd0;
    end else if (line_header_stage[3]) begin
      line_number_next = line_number + 8'd1;
    end else begin
      line_number_next = line_number;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data    <= 32'd0;
      line_number <= 8'd0;
    end else begin
      out_data    <= out_data_next;
      line_number <= line_number_next;
    end
  end

  // crc
  // With a two-cycle read the CRC takes each payload word from the output register, a cycle after the word
  // loads there, so that the path across the die ends at the output register. The CRC word then includes
  // the update by the last payload word, which the output register still holds.
  if (READ_CYCLES == 1) begin : g_crc_direct
    assign crc_data = payload_word;
    assign crc_step = high_pending | read_stage[3];
    assign crc_load = pps_header_stage[3] | line_header_stage[3] | high_pending | read_stage[3];
    assign crc      = ~remainder;
  end else begin : g_crc_output
    logic payload_held;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        payload_held <= 1'b0;
      end else begin
        payload_held <= high_pending | read_stage[3];
      end
    end

    assign crc_data = out_data;
    assign crc_step = payload_held;
    assign crc_load = pps_header_stage[3] | line_header_stage[3] | payload_held;
    assign crc      = payload_held ? ~remainder_update : ~remainder;
  end

  ssp_crc32 u_crc (
    .remainder      (remainder),
    .data           (crc_data),
    .remainder_next (remainder_update)
  );

  always_comb begin
    if (pps_header_stage[3] | line_header_stage[3]) begin
      remainder_next = 32'hFFFFFFFF;
    end else if (crc_step) begin
      remainder_next = remainder_update;
    end else begin
      remainder_next = remainder;
    end
  end

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= 32'hFFFFFFFF;
    end else begin
      remainder <= remainder_next;
    end
  end

  // output control, ungated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= high_pending | read_stage[3] | crc_stage[3] | pps_header_stage[3] | line_header_stage[3];
      out_last  <= crc_stage[3];
    end
  end

  // credits, ungated
  assign credit_used = {issue_read, issue_header | issue_crc};
  assign credit_drop = credit_input & (credit_count == 8'd255) & (credit_used == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_input    <= 1'b0;
      credit_count    <= 8'd0;
      credit_overflow <= 1'b0;
    end else begin
      credit_input    <= out_credit;
      credit_count    <= credit_count - {6'd0, credit_used} + {7'd0, credit_input & ~credit_drop};
      credit_overflow <= credit_drop;
    end
  end

  // idle flag, ungated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= (packet_state == PACKET_IDLE) & ~pps_pending & ~pps_ready & ~data_ready & ~read_valid & ~(|read_stage)
            & ~high_pending & ~header_busy;
    end
  end

  // both words of a read reach the port within five cycles where no reset voided the read
  // A reset released inside the window leaves a read that never reaches the port, so each check holds only
  // where rst_n was high at every edge of its window.
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) !== 1'b1 || $past(rst_n, 2) !== 1'b1 || $past(rst_n, 3) !== 1'b1 || $past(rst_n, 4) !== 1'b1
    || $past(rst_n, 5) !== 1'b1 || $past(read_valid, 4) !== 1'b1 || (out_valid && !out_last));

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) !== 1'b1 || $past(rst_n, 2) !== 1'b1 || $past(rst_n, 3) !== 1'b1 || $past(rst_n, 4) !== 1'b1
    || $past(rst_n, 5) !== 1'b1 || $past(read_valid, 5) !== 1'b1 || (out_valid && !out_last));

  assert property (@(posedge clk) disable iff (!rst_n) credit_count >= {6'd0, credit_used});

  // each group's gate is open whenever a register behind it would change
  assert property (@(posedge clk) disable iff (!rst_n) request_load
    || {packet_state_next, packet_pps_next, reads_left_next, ring_bank_next, ring_row_next, read_count_next,
        pps_pending_next, pps_mark_next, slice_index_next, chunk_left_next, read_bank_next, read_row_next,
        pps_header_stage_next, line_header_stage_next, crc_stage_next}
       == {packet_state, packet_pps, reads_left, ring_bank, ring_row, read_count, pps_pending, pps_mark, slice_index,
           chunk_left, read_bank, read_row, pps_header_stage, line_header_stage, crc_stage});

  assert property (@(posedge clk) disable iff (!rst_n) drain_load || drain_bytes_next == drain_bytes);

  assert property (@(posedge clk) disable iff (!rst_n) output_load
    || {out_data_next, line_number_next} == {out_data, line_number});

  assert property (@(posedge clk) disable iff (!rst_n) crc_load || remainder_next == remainder);

endmodule
