module ssp_chunk_writer #(
  parameter int RING_ROWS       = 250,
  parameter int ROW_BITS        = 8,
  parameter int RING_COUNT_BITS = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic [63:0]      write_data,
  input  logic [2:0]       write_first,
  input  logic [3:0]       write_count,
  input  logic             write_line_end,
  input  logic             pps_write,
  input  logic [3:0]       pps_index,
  input  logic [63:0]      pps_data,
  input  logic [15:0]      pps_width,

  output logic [2:0]       bank_write,
  output logic [2:0][ROW_BITS-1:0] bank_row,
  output logic [2:0][63:0] bank_data,

  output logic [2:0]       busy_banks,
  output logic [RING_COUNT_BITS-1:0] ring_words,
  output logic             pps_ready,
  output logic             writer_idle
);

  localparam logic [ROW_BITS-1:0] LAST_RING_ROW = ROW_BITS'(RING_ROWS - 1);
  localparam logic [ROW_BITS-1:0] FIRST_PPS_ROW = ROW_BITS'(RING_ROWS);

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

  logic             aligner_clk;
  logic             announce_0_clk;
  logic             announce_1_clk;
  logic             write_0_clk;
  logic             write_1_clk;
  logic             count_clk;
  logic             aligner_load;
  logic             announce_0_load;
  logic             announce_1_load;
  logic             write_0_load;
  logic             write_1_load;
  logic             count_load;

  logic [63:0]      partial;
  logic [3:0]       partial_count;
  logic [1:0]       ring_bank;
  logic [ROW_BITS-1:0] ring_row;

  logic             line_end;
  logic [3:0]       new_count;
  logic [4:0]       total_count;
  logic [2:0]       rotate;
  logic [63:0]      rotate_one;
  logic [63:0]      rotate_two;
  logic [63:0]      rotated;
  logic [7:0]       fill_first;
  logic [7:0]       fill_second;
  logic [63:0]      word_first;
  logic [63:0]      word_second;
  logic             hold;
  logic             emit_first;
  logic             emit_second;
  logic [63:0]      partial_next;
  logic [3:0]       partial_count_next;
  logic [1:0]       step_bank;
  logic [ROW_BITS-1:0] step_row;
  logic [1:0]       skip_bank;
  logic [ROW_BITS-1:0] skip_row;
  logic [1:0]       ring_bank_next;
  logic [ROW_BITS-1:0] ring_row_next;

  logic [1:0]       pps_bank;
  logic [ROW_BITS-1:0] pps_row;
  logic [63:0]      pps_word;

  logic [1:0]       slot_valid;
  logic [1:0][1:0]  slot_bank;
  logic [1:0][ROW_BITS-1:0] slot_row;
  logic [1:0][63:0] slot_data;
  logic [2:0]       slot_banks;

  logic [1:0]       announce_valid;
  logic             announce_pps;
  logic             announce_pps_last;
  logic [1:0][1:0]  announce_bank;
  logic [1:0][ROW_BITS-1:0] announce_row;
  logic [1:0][63:0] announce_data;
  logic [1:0]       announce_bank_0;
  logic [ROW_BITS-1:0] announce_row_0;
  logic [63:0]      announce_data_0;
  logic [1:0]       announce_bank_1;
  logic [ROW_BITS-1:0] announce_row_1;
  logic [63:0]      announce_data_1;

  logic [1:0]       macro_valid;
  logic [1:0][1:0]  macro_bank;
  logic [1:0][ROW_BITS-1:0] macro_row;
  logic [1:0][63:0] macro_data;
  logic [1:0]       macro_bank_0;
  logic [ROW_BITS-1:0] macro_row_0;
  logic [63:0]      macro_data_0;
  logic [1:0]       macro_bank_1;
  logic [ROW_BITS-1:0] macro_row_1;
  logic [63:0]      macro_data_1;
  logic [2:0]       second_hit;
  logic [RING_COUNT_BITS-1:0] ring_words_step;
  logic [RING_COUNT_BITS-1:0] ring_words_next;
  logic             pps_ready_next;

  // register group clocks
  // Each group's gate opens only on the edges at which that group loads, and every gate is open in reset.
  assign aligner_load    = write_valid | partial_count[3];
  assign announce_0_load = slot_valid[0];
  assign announce_1_load = slot_valid[1];
  assign write_0_load    = announce_valid[0];
  assign write_1_load    = announce_valid[1];
  assign count_load      = (|announce_valid) | pps_ready;

  ssp_clock_gate u_clock_gate_aligner (
    .clk         (clk),
    .enable      (!rst_n | aligner_load),
    .test_enable (scan_en),
    .gated_clk   (aligner_clk)
  );

  ssp_clock_gate u_clock_gate_announce_0 (
    .clk         (clk),
    .enable      (!rst_n | announce_0_load),
    .test_enable (scan_en),
    .gated_clk   (announce_0_clk)
  );

  ssp_clock_gate u_clock_gate_announce_1 (
    .clk         (clk),
    .enable      (!rst_n | announce_1_load),
    .test_enable (scan_en),
    .gated_clk   (announce_1_clk)
  );

  ssp_clock_gate u_clock_gate_write_0 (
    .clk         (clk),
    .enable      (!rst_n | write_0_load),
    .test_enable (scan_en),
    .gated_clk   (write_0_clk)
  );

  ssp_clock_gate u_clock_gate_write_1 (
    .clk         (clk),
    .enable      (!rst_n | write_1_load),
    .test_enable (scan_en),
    .gated_clk   (write_1_clk)
  );

  ssp_clock_gate u_clock_gate_count (
    .clk         (clk),
    .enable      (!rst_n | count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // byte aligner
  assign line_end    = write_valid & write_line_end;
  assign new_count   = write_valid ? write_count : 4'd0;
  assign total_count = {1'b0, partial_count} + {1'b0, new_count};
  assign rotate      = partial_count[2:0] - write_first;
  assign rotate_one  = rotate[0] ? {write_data[55:0], write_data[63:56]} : write_data;
  assign rotate_two  = rotate[1] ? {rotate_one[47:0], rotate_one[63:48]} : rotate_one;
  assign rotated     = rotate[2] ? {rotate_two[31:0], rotate_two[63:32]} : rotate_two;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      fill_first[lane]         = (5'(lane) >= {1'b0, partial_count}) && (5'(lane) < total_count);
      fill_second[lane]        = 5'(lane + 8) < total_count;
      word_first[8*lane +: 8]  = partial[8*lane +: 8] | (fill_first[lane] ? rotated[8*lane +: 8] : 8'h00);
      word_second[8*lane +: 8] = fill_second[lane] ? rotated[8*lane +: 8] : 8'h00;
    end
  end

  // hold a completed line word in the partial register for one cycle when a pps word is
  // written. pps word 1 can arrive with the first line word of its frame, and that word must
  // not be counted in ring_words when pps_ready pulses.
  assign hold        = pps_write & ~partial_count[3];
  assign emit_first  = ~hold & (line_end | (total_count >= 5'd8));
  assign emit_second = ~hold & ((line_end & (total_count > 5'd8)) | total_count[4]);

  always_comb begin
    if (emit_second) begin
      partial_next       = 64'd0;
      partial_count_next = 4'd0;
    end else if (emit_first) begin
      partial_next       = word_second;
      partial_count_next = line_end ? 4'd0 : {1'b0, total_count[2:0]};
    end else begin
      partial_next       = word_first;
      partial_count_next = line_end ? 4'd8 : total_count[3:0];
    end
  end

  assign {step_bank, step_row} = next_position(ring_bank, ring_row);
  assign {skip_bank, skip_row} = next_position(step_bank, step_row);

  always_comb begin
    if (emit_second) begin
      {ring_bank_next, ring_row_next} = {skip_bank, skip_row};
    end else if (emit_first) begin
      {ring_bank_next, ring_row_next} = {step_bank, step_row};
    end else begin
      {ring_bank_next, ring_row_next} = {ring_bank, ring_row};
    end
  end

  always_ff @(posedge aligner_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial       <= 64'd0;
      partial_count <= 4'd0;
      ring_bank     <= 2'd0;
      ring_row      <= '0;
    end else begin
      partial       <= partial_next;
      partial_count <= partial_count_next;
      ring_bank     <= ring_bank_next;
      ring_row      <= ring_row_next;
    end
  end

  // pps word placement and pic_width
  assign pps_bank = 2'(pps_index % 4'd3);
  assign pps_row  = FIRST_PPS_ROW + ROW_BITS'(pps_index / 4'd3);

  assign pps_word[7:0]   = (pps_index == 4'd1) ? pps_width[15:8] : pps_data[7:0];
  assign pps_word[15:8]  = (pps_index == 4'd1) ? pps_width[7:0] : pps_data[15:8];
  assign pps_word[63:16] = pps_data[63:16];

  // announce register
  assign slot_valid[0] = emit_first | pps_write;
  assign slot_bank[0]  = emit_first ? ring_bank : pps_bank;
  assign slot_row[0]   = emit_first ? ring_row : pps_row;
  assign slot_data[0]  = emit_first ? word_first : pps_word;
  assign slot_valid[1] = emit_second;
  assign slot_bank[1]  = step_bank;
  assign slot_row[1]   = step_row;
  assign slot_data[1]  = word_second;

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      slot_banks[bank] = (slot_valid[0] && slot_bank[0] == 2'(bank)) || (slot_valid[1] && slot_bank[1] == 2'(bank));
    end
  end

  // stage valid bits and busy banks, ungated
  // Only the data of a stage is gated, so a data group's gate opens on the edge that moves a word
  // into it and stays closed while a valid bit clears.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      announce_valid <= 2'b00;
      busy_banks     <= 3'b000;
      macro_valid    <= 2'b00;
    end else begin
      announce_valid <= slot_valid;
      busy_banks     <= slot_banks;
      macro_valid    <= announce_valid;
    end
  end

  always_ff @(posedge announce_0_clk or negedge rst_n) begin
    if (!rst_n) begin
      announce_pps      <= 1'b0;
      announce_pps_last <= 1'b0;
      announce_bank_0   <= '0;
      announce_row_0    <= '0;
      announce_data_0   <= '0;
    end else if (slot_valid[0]) begin
      announce_pps      <= ~emit_first;
      announce_pps_last <= ~emit_first & (pps_index == 4'd1);
      announce_bank_0   <= slot_bank[0];
      announce_row_0    <= slot_row[0];
      announce_data_0   <= slot_data[0];
    end
  end

  always_ff @(posedge announce_1_clk or negedge rst_n) begin
    if (!rst_n) begin
      announce_bank_1 <= '0;
      announce_row_1  <= '0;
      announce_data_1 <= '0;
    end else if (slot_valid[1]) begin
      announce_bank_1 <= slot_bank[1];
      announce_row_1  <= slot_row[1];
      announce_data_1 <= slot_data[1];
    end
  end

  // write register at the macro pins
  // A slot has no load mux. Its gate opens only on the edge after its announce slot has loaded, and
  // the announce slot holds until its next word.
  always_ff @(posedge write_0_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bank_0 <= '0;
      macro_row_0  <= '0;
      macro_data_0 <= '0;
    end else begin
      macro_bank_0 <= announce_bank_0;
      macro_row_0  <= announce_row_0;
      macro_data_0 <= announce_data_0;
    end
  end

  always_ff @(posedge write_1_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bank_1 <= '0;
      macro_row_1  <= '0;
      macro_data_1 <= '0;
    end else begin
      macro_bank_1 <= announce_bank_1;
      macro_row_1  <= announce_row_1;
      macro_data_1 <= announce_data_1;
    end
  end

  assign announce_bank = {announce_bank_1, announce_bank_0};
  assign announce_row  = {announce_row_1, announce_row_0};
  assign announce_data = {announce_data_1, announce_data_0};
  assign macro_bank    = {macro_bank_1, macro_bank_0};
  assign macro_row     = {macro_row_1, macro_row_0};
  assign macro_data    = {macro_data_1, macro_data_0};

  // pins of each bank
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      second_hit[bank] = macro_valid[1] && macro_bank[1] == 2'(bank);
      bank_write[bank] = (macro_valid[0] && macro_bank[0] == 2'(bank)) || second_hit[bank];
      bank_row[bank]   = second_hit[bank] ? macro_row[1] : macro_row[0];
      bank_data[bank]  = second_hit[bank] ? macro_data[1] : macro_data[0];
    end
  end

  // ring count and pps hand-over
  // Both step as the write register loads, a cycle before the macro samples the write. A read issued
  // on the new count loads its request at the next edge, so the macro reads the word a cycle after
  // writing it.
  assign ring_words_step = RING_COUNT_BITS'(announce_valid[1]) + RING_COUNT_BITS'(announce_valid[0] & ~announce_pps);
  assign ring_words_next = ring_words + ring_words_step;
  assign pps_ready_next  = announce_valid[0] & announce_pps_last;

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_words <= '0;
      pps_ready  <= 1'b0;
    end else begin
      ring_words <= ring_words_next;
      pps_ready  <= pps_ready_next;
    end
  end

  // idle flag, ungated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_idle <= 1'b1;
    end else begin
      writer_idle <= (partial_count == 4'd0) & ~(|announce_valid) & ~(|macro_valid) & ~write_valid & ~pps_write;
    end
  end

  // a pps write never meets a forced flush or a held word that overflows
  assert property (@(posedge clk) disable iff (!rst_n) !pps_write || (!partial_count[3] && total_count <= 5'd8));

  // each group's gate is open whenever a register behind it would change
  assert property (@(posedge clk) disable iff (!rst_n) aligner_load
    || {partial_next, partial_count_next, ring_bank_next, ring_row_next} == {partial, partial_count, ring_bank, ring_row});

  assert property (@(posedge clk) disable iff (!rst_n) announce_0_load || !slot_valid[0]);

  assert property (@(posedge clk) disable iff (!rst_n) announce_1_load || !slot_valid[1]);

  assert property (@(posedge clk) disable iff (!rst_n) write_0_load
    || {announce_bank[0], announce_row[0], announce_data[0]} == {macro_bank[0], macro_row[0], macro_data[0]});

  assert property (@(posedge clk) disable iff (!rst_n) write_1_load
    || {announce_bank[1], announce_row[1], announce_data[1]} == {macro_bank[1], macro_row[1], macro_data[1]});

  assert property (@(posedge clk) disable iff (!rst_n) count_load
    || {ring_words_next, pps_ready_next} == {ring_words, pps_ready});

endmodule
