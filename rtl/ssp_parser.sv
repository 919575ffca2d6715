module ssp_parser #(
  parameter int NUM_SLICES = 20,
  parameter int CHUNK_BITS = 12,
  parameter int RING_WORDS = 750
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    in_valid,
  input  logic [63:0]             in_data,
  input  logic                    in_sof,
  input  logic                    in_eol,
  output logic                    in_ready,

  input  logic                    cfg_enable,
  input  logic [2*NUM_SLICES-1:0] cfg_map,
  output logic                    datapath_idle,
  output logic                    in_frame,
  output logic [4:0]              frame_events,
  output logic [3:0]              reject_cause,
  output logic                    frame_accepted,
  output logic [15:0]             frame_chunk_size,
  output logic [15:0]             frame_slice_width,
  output logic [15:0]             frame_pic_width,
  output logic [15:0]             frame_pic_height,
  output logic [4:0]              frame_slices,

  output logic [CHUNK_BITS-1:0]   chunk_size,
  output logic [3:0][2:0]         display_slices,
  output logic [3:0][9:0]         display_line_words,
  output logic [3:0][15:0]        display_line_bytes,

  output logic [3:0]              write_valid,
  output logic [63:0]             write_data,
  output logic [3:0][2:0]         write_first,
  output logic [3:0][3:0]         write_count,
  output logic [3:0]              write_line_end,
  output logic [3:0]              pps_write,
  output logic [3:0]              pps_index,
  output logic [63:0]             pps_data,
  output logic [3:0][15:0]        pps_width,

  input  logic [3:0][NUM_SLICES/4-1:0][3:0] drain_bytes,
  input  logic [3:0]              writer_idle,
  input  logic [3:0]              packetizer_idle,
  input  logic [3:0]              pps_pending,
  input  logic                    bist_running
);

  localparam int DISPLAY_LIMIT = NUM_SLICES / 4;
  localparam int RANK_BITS = $clog2(DISPLAY_LIMIT);

  // setup steps after pps word 1
  localparam logic [3:0] STEP_IDLE         = 4'd0;
  localparam logic [3:0] STEP_LOAD         = 4'd1;
  localparam logic [3:0] STEP_DIVIDE_FIRST = 4'd2;
  localparam logic [3:0] STEP_DIVIDE_LAST  = 4'd9;
  localparam logic [3:0] STEP_COUNT        = 4'd10;
  localparam logic [3:0] STEP_CHECK        = 4'd11;
  localparam logic [3:0] STEP_READY        = 4'd12;

  typedef enum logic [2:0] {
    DISCARD,
    HOLD,
    PPS,
    APPLY_WAIT,
    LINES,
    DONE
  } frame_state_t;

  logic                                 parser_clk;
  logic                                 parser_enable;

  // input capture and acceptance
  logic [63:0]                          capture;
  logic                                 accept;
  logic                                 enable_active;
  logic                                 capacity_full;

  // frame state
  frame_state_t                         state;
  logic [3:0]                           pps_count;
  logic                                 frame_enable;
  logic                                 frame_live;
  logic [4:0]                           slice_index;
  logic [CHUNK_BITS-1:0]                bytes_left;
  logic [15:0]                          line_count;
  logic                                 line_open;
  logic                                 completing;
  logic                                 completion_for_sof;
  logic                                 write_fill;

  // position decode
  logic                                 chunk_ends;
  logic                                 last_slice;
  logic                                 line_ends;
  logic                                 has_second;
  logic [3:0]                           bytes_first;
  logic [3:0]                           bytes_second;
  logic [4:0]                           next_index;
  logic [4:0]                           advance_index;
  logic [CHUNK_BITS-1:0]                advance_left;
  logic [3:0][2:0]                      advance_rank;
  logic [1:0]                           display_first;
  logic [1:0]                           display_second;
  logic [3:0][2:0]                      display_rank;
  logic [RANK_BITS-1:0]                 rank_first;
  logic [RANK_BITS-1:0]                 rank_second;
  logic                                 last_of_display;
  logic [3:0]                           first_hit;
  logic [3:0]                           second_hit;

  // per-word decisions
  logic                                 line_state;
  logic                                 expect_line;
  logic                                 generating;
  logic                                 line_word;
  logic                                 write_now;
  logic                                 line_done;
  logic                                 frame_ends;
  logic                                 frame_done;
  logic                                 sof_word;
  logic                                 sof_in_line;
  logic                                 frame_start;
  logic                                 release_hold;
  logic                                 pps_word;
  logic                                 pps_last;
  logic                                 checks_pass;
  logic                                 apply_now;
  logic                                 eol_early;
  logic                                 eol_missing;
  logic                                 hold_if_accepted;
  logic                                 hold_if_idle;
  logic                                 lines_if_accepted;
  logic                                 lines_if_idle;
  logic                                 wait_for_idle;
  logic                                 config_load;

  // pps fields and setup
  logic [15:0]                          new_pic_height;
  logic [15:0]                          new_pic_width;
  logic [15:0]                          new_slice_width;
  logic [15:0]                          new_chunk_size;
  logic [NUM_SLICES-1:0][1:0]           new_map;
  logic [3:0][4:0]                      new_display_slices;
  logic [3:0]                           setup_step;
  logic [15:0]                          quotient;
  logic [15:0]                          remainder;
  logic [15:0]                          remainder_half;
  logic [15:0]                          remainder_full;
  logic                                 quotient_high;
  logic                                 quotient_low;
  logic [3:0]                           cause;
  logic                                 differs;
  logic [3:0]                           check_cause;
  logic                                 check_differs;
  logic                                 config_valid;
  logic                                 pps_strobe;
  logic [3:0]                           pps_strobe_index;
  logic                                 map_sample;
  logic                                 word_1_pending;

  // active configuration
  logic [NUM_SLICES-1:0][1:0]           slice_display;

  // pps hand-over and idle
  logic [3:0]                           pps_pending_seen;
  logic [3:0]                           pps_wait;
  logic                                 pps_busy;
  logic                                 parser_busy;
  logic                                 idle_now;
  logic                                 idle_previous;

  function automatic logic [15:0] scale(input logic [2:0] count, input logic [15:0] value);
    scale = (count[0] ? value : 16'd0)
          + (count[1] ? {value[14:0], 1'b0} : 16'd0)
          + (count[2] ? {value[13:0], 2'b0} : 16'd0);
  endfunction

  function automatic logic [1:0] slice_owner(input logic [NUM_SLICES-1:0][1:0] map, input logic [4:0] index);
    slice_owner = 2'd0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (index == 5'(s)) begin
        slice_owner = map[s];
      end
    end
  endfunction

  // largest chunk_size for n slices with 2 x ceil(n x chunk_size / 8) within the ring
  localparam int LINE_BYTES_MAX = RING_WORDS / 2 * 8;

  function automatic logic [CHUNK_BITS-1:0] chunk_limit(input logic [4:0] count);
    case (count)
      5'd0, 5'd1: chunk_limit = CHUNK_BITS'(LINE_BYTES_MAX);
      5'd2: chunk_limit = CHUNK_BITS'(LINE_BYTES_MAX / 2);
      5'd3: chunk_limit = CHUNK_BITS'(LINE_BYTES_MAX / 3);
      5'd4: chunk_limit = CHUNK_BITS'(LINE_BYTES_MAX / 4);
      5'd5: chunk_limit = CHUNK_BITS'(LINE_BYTES_MAX / 5);
      default: chunk_limit = CHUNK_BITS'(LINE_BYTES_MAX / 6);
    endcase
  endfunction

  assign accept = in_valid & in_ready;
  assign enable_active = cfg_enable & ~bist_running;

  // A clear of ENABLE stops the frame even where the parser acts on it only later, at the end of a line's
  // completion or of a wait. frame_enable keeps the clear, so that setting ENABLE again before the next
  // in_sof does not resume the frame.
  assign frame_live = enable_active & frame_enable;

  // clock gate
  // It also opens in reset, because a simulation that starts in reset must still load the reset values.
  assign parser_enable = !rst_n | sof_word | pps_word | write_now | release_hold
                       | (setup_step != STEP_IDLE && setup_step != STEP_READY)
                       | ((state == PPS || state == DONE) && !enable_active)
                       | (state == APPLY_WAIT && datapath_idle)
                       | (line_state & ~completing & ~enable_active)
                       | (frame_enable & ~enable_active);

  ssp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (parser_enable),
    .test_enable (scan_en),
    .gated_clk   (parser_clk)
  );

  // input capture
  // It sits behind the parser's gate, which opens for every word that is used, so a discarded word
  // does not clock its 64 flops.
  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 64'd0;
    end else if (accept) begin
      capture <= in_data;
    end
  end

  // position in the line
  assign next_index = slice_index + 5'd1;
  assign line_ends = chunk_ends & last_slice;
  assign has_second = chunk_ends & ~bytes_left[3] & ~last_slice;
  assign bytes_first = chunk_ends ? bytes_left[3:0] : 4'd8;
  assign bytes_second = has_second ? 4'd8 - bytes_left[3:0] : 4'd0;
  assign advance_index = !chunk_ends ? slice_index : last_slice ? 5'd0 : next_index;
  assign advance_left = !chunk_ends ? bytes_left - CHUNK_BITS'(8)
                      : last_slice ? chunk_size
                      : chunk_size + bytes_left - CHUNK_BITS'(8);

  always_comb begin
    advance_rank = display_rank;
    if (line_ends) begin
      advance_rank = '0;
    end else if (chunk_ends) begin
      advance_rank[display_first] = display_rank[display_first] + 3'd1;
    end
  end

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      first_hit[d] = display_first == 2'(d);
      second_hit[d] = has_second && display_second == 2'(d);
    end
  end

  // decoded position, loaded with the position itself
  // The displays of the two slices in the word and the chunk and line ends come from registers,
  // because they start the written-byte decode that the stall flag waits for. A new configuration
  // starts at slice 0.
  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      display_first <= 2'd0;
      display_second <= 2'd0;
      chunk_ends <= 1'b1;
      last_slice <= 1'b0;
    end else if (apply_now) begin
      display_first <= new_map[0];
      display_second <= new_map[1];
      chunk_ends <= new_chunk_size[CHUNK_BITS-1:0] <= CHUNK_BITS'(8);
      last_slice <= quotient[4:0] == 5'd1;
    end else if (write_now) begin
      display_first <= slice_owner(slice_display, advance_index);
      display_second <= slice_owner(slice_display, advance_index + 5'd1);
      chunk_ends <= advance_left <= CHUNK_BITS'(8);
      last_slice <= advance_index + 5'd1 == frame_slices;
    end
  end

  // local rank of the slices in this word, counted along the line
  // The rank has three bits, so that it can count all of a display's slices as passed.
  assign rank_first = RANK_BITS'(display_rank[display_first]);
  assign rank_second = RANK_BITS'(display_rank[display_second] + 3'(display_first == display_second));
  assign last_of_display = display_rank[display_first] + 3'd1 == display_slices[display_first];

  // decisions for this edge
  assign line_state = state == LINES;
  assign expect_line = line_state & ~completing & (line_open | enable_active);
  assign generating = completing & ~capacity_full;
  assign line_word = accept & ~in_sof & expect_line;
  assign write_now = line_word | generating;
  assign line_done = write_now & line_ends;
  assign frame_ends = line_ends & (line_count + 16'd1 == frame_pic_height);
  assign frame_done = write_now & frame_ends;
  assign sof_word = accept & in_sof;
  assign sof_in_line = sof_word & line_state & line_open;
  assign frame_start = sof_word & ~sof_in_line;
  assign release_hold = state == HOLD && !pps_busy;
  assign pps_word = accept && !in_sof && state == PPS && enable_active;
  assign pps_last = pps_word && pps_count == 4'd15;
  assign checks_pass = check_cause == 4'd0;

  // The first frame after reset has nothing buffered before it, so it is applied at once.
  assign wait_for_idle = check_differs & config_valid;
  assign apply_now = (pps_last & checks_pass & ~wait_for_idle) | (state == APPLY_WAIT && datapath_idle);
  assign config_load = apply_now & check_differs;

  assign eol_early = line_word & in_eol & ~line_ends;
  assign eol_missing = line_word & ~in_eol & line_ends;
  assign map_sample = sof_word & enable_active;

  assign pps_strobe = pps_word | (frame_start & ~pps_busy & enable_active) | (release_hold & frame_enable);
  assign pps_strobe_index = pps_word ? pps_count : 4'd0;

  // reasons to hold in_ready low after this edge
  assign hold_if_idle = (state == HOLD && pps_busy)
                      | (state == APPLY_WAIT && !datapath_idle)
                      | (completing & ~(generating & line_ends & ~completion_for_sof))
                      | (line_state & ~completing & line_open & ~enable_active);

  assign hold_if_accepted = in_sof ? (line_state & line_open) | pps_busy
                          : (state == PPS && enable_active && pps_count == 4'd15 && checks_pass && wait_for_idle)
                          | (expect_line & ~line_ends & (in_eol | ~enable_active));

  // next word can write slice bytes
  assign lines_if_idle = (completing & ~(generating & line_ends))
                       | (completing & generating & line_ends & ~completion_for_sof & frame_live & ~frame_ends)
                       | expect_line
                       | (state == APPLY_WAIT);

  assign lines_if_accepted = in_sof ? line_state & line_open
                           : (state == PPS && enable_active && pps_count == 4'd15 && checks_pass)
                           | (expect_line & ~frame_ends & (enable_active | ~line_ends))
                           | completing;

  // frame sequencing
  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISCARD;
      pps_count <= 4'd0;
      frame_enable <= 1'b0;
      slice_index <= 5'd0;
      bytes_left <= '0;
      display_rank <= '0;
      line_count <= 16'd0;
      line_open <= 1'b0;
      completing <= 1'b0;
      completion_for_sof <= 1'b0;
    end else begin
      if (sof_word) begin
        frame_enable <= enable_active;
      end else if (!enable_active) begin
        frame_enable <= 1'b0;
      end

      if (completing) begin
        if (generating) begin
          slice_index <= advance_index;
          bytes_left <= advance_left;
          display_rank <= advance_rank;
          if (line_ends) begin
            completing <= 1'b0;
            line_open <= 1'b0;
            line_count <= line_count + 16'd1;
            if (completion_for_sof) begin
              state <= HOLD;
            end else if (!frame_live) begin
              state <= DISCARD;
            end else if (frame_done) begin
              state <= DONE;
            end
          end
        end
      end else if (sof_in_line) begin
        completing <= 1'b1;
        completion_for_sof <= 1'b1;
      end else if (frame_start) begin
        if (pps_busy) begin
          state <= HOLD;
        end else if (enable_active) begin
          state <= PPS;
          pps_count <= 4'd1;
        end else begin
          state <= DISCARD;
        end
      end else begin
        case (state)
          HOLD: begin
            if (!pps_busy) begin
              state <= frame_enable ? PPS : DISCARD;
              pps_count <= 4'd1;
            end
          end
          PPS: begin
            if (!enable_active) begin
              state <= DISCARD;
            end else if (accept) begin
              pps_count <= pps_count + 4'd1;
              if (pps_last) begin
                state <= !checks_pass ? DISCARD : wait_for_idle ? APPLY_WAIT : LINES;
              end
            end
          end
          APPLY_WAIT: begin
            if (datapath_idle) begin
              state <= frame_live ? LINES : DISCARD;
            end
          end
          LINES: begin
            if (line_word) begin
              slice_index <= advance_index;
              bytes_left <= advance_left;
              display_rank <= advance_rank;
              if (line_ends) begin
                line_open <= 1'b0;
                line_count <= line_count + 16'd1;
                if (frame_done) begin
                  state <= DONE;
                end
              end else begin
                line_open <= 1'b1;
                if (in_eol || !enable_active) begin
                  completing <= 1'b1;
                  completion_for_sof <= 1'b0;
                end
              end
            end else if (!line_open && !enable_active) begin
              state <= DISCARD;
            end else if (line_open && !enable_active) begin
              completing <= 1'b1;
              completion_for_sof <= 1'b0;
            end
          end
          DONE: begin
            if (!enable_active) begin
              state <= DISCARD;
            end
          end
          default: begin
          end
        endcase
      end

      if (apply_now) begin
        slice_index <= 5'd0;
        bytes_left <= new_chunk_size[CHUNK_BITS-1:0];
        display_rank <= '0;
        line_count <= 16'd0;
      end
    end
  end

  // write lanes and reject cause
  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_first <= '0;
      write_count <= '0;
      write_fill <= 1'b0;
      reject_cause <= 4'd0;
    end else begin
      if (write_now) begin
        for (int d = 0; d < 4; d++) begin
          write_first[d] <= first_hit[d] ? 3'd0 : bytes_left[2:0];
          write_count[d] <= (first_hit[d] ? bytes_first : 4'd0) + (second_hit[d] ? bytes_second : 4'd0);
        end
        write_fill <= generating;
      end
      if (pps_last && !checks_pass) begin
        reject_cause <= check_cause;
      end
    end
  end

  assign write_data = write_fill ? 64'd0 : capture;

  // output pulses, ungated so that the gate opens only for words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 4'd0;
      write_line_end <= 4'd0;
      frame_events <= 5'd0;
      frame_accepted <= 1'b0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        write_valid[d] <= write_now & (first_hit[d] | second_hit[d]);
        write_line_end[d] <= write_now & first_hit[d] & chunk_ends & last_of_display;
      end
      frame_events[0] <= pps_last & ~checks_pass;
      frame_events[1] <= sof_in_line | (sof_word && state == PPS);
      frame_events[2] <= eol_early | eol_missing;
      frame_events[3] <= accept && !in_sof && state == DONE;
      frame_events[4] <= sof_word & line_state & ~line_open;
      frame_accepted <= apply_now;
    end
  end

  assign in_frame = state == PPS || state == APPLY_WAIT || state == LINES;

  // pps fields, S by restoring division, two quotient bits a step
  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_pic_height <= 16'd0;
    end else if (map_sample) begin
      new_pic_height <= {in_data[55:48], in_data[63:56]};
    end
  end

  always_comb begin
    logic [16:0] trial;
    trial = {remainder, quotient[15]};
    quotient_high = trial >= {1'b0, new_slice_width};
    remainder_half = quotient_high ? 16'(trial - {1'b0, new_slice_width}) : trial[15:0];
    trial = {remainder_half, quotient[14]};
    quotient_low = trial >= {1'b0, new_slice_width};
    remainder_full = quotient_low ? 16'(trial - {1'b0, new_slice_width}) : trial[15:0];
  end

  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_step <= STEP_IDLE;
      quotient <= 16'd0;
      remainder <= 16'd0;
      check_cause <= 4'd0;
      check_differs <= 1'b0;
    end else begin
      if (frame_start || release_hold) begin
        setup_step <= STEP_IDLE;
      end else if (pps_word && pps_count == 4'd1) begin
        setup_step <= STEP_LOAD;
      end else if (setup_step != STEP_IDLE && setup_step != STEP_READY) begin
        setup_step <= setup_step + 4'd1;
      end

      if (setup_step == STEP_LOAD) begin
        quotient <= new_pic_width;
        remainder <= 16'd0;
      end else if (setup_step >= STEP_DIVIDE_FIRST && setup_step <= STEP_DIVIDE_LAST) begin
        quotient <= {quotient[13:0], quotient_high, quotient_low};
        remainder <= remainder_full;
      end

      if (setup_step == STEP_CHECK) begin
        check_cause <= cause;
        check_differs <= differs;
      end
    end
  end

  // frame checks in order, the first failing one is the cause
  always_comb begin
    logic [4:0] most;
    logic       crowded;
    logic       oversize;
    most = 5'd0;
    for (int d = 0; d < 4; d++) begin
      if (new_display_slices[d] > most) begin
        most = new_display_slices[d];
      end
    end
    crowded = most > 5'(DISPLAY_LIMIT);
    oversize = new_chunk_size > 16'(chunk_limit(most));
    if (new_chunk_size < 16'd8) begin
      cause = 4'd1;
    end else if (new_slice_width == 16'd0 || new_pic_width == 16'd0 || remainder != 16'd0) begin
      cause = 4'd2;
    end else if (quotient > 16'(NUM_SLICES)) begin
      cause = 4'd3;
    end else if (new_pic_height == 16'd0) begin
      cause = 4'd4;
    end else if (crowded) begin
      cause = 4'd5;
    end else if (oversize) begin
      cause = 4'd6;
    end else begin
      cause = 4'd0;
    end
  end

  always_comb begin
    differs = quotient[4:0] != frame_slices || new_chunk_size != frame_chunk_size
           || new_slice_width != frame_slice_width;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (5'(s) < quotient[4:0] && new_map[s] != slice_display[s]) begin
        differs = 1'b1;
      end
    end
  end

  // active configuration, loaded for every unit at once
  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_chunk_size <= 16'd0;
      frame_slice_width <= 16'd0;
      frame_pic_width <= 16'd0;
      frame_pic_height <= 16'd0;
      frame_slices <= 5'd0;
      display_slices <= '0;
      slice_display <= '0;
      config_valid <= 1'b0;
    end else if (apply_now) begin
        config_valid <= 1'b1;
        frame_chunk_size <= new_chunk_size;
        frame_slice_width <= new_slice_width;
        frame_pic_width <= new_pic_width;
        frame_pic_height <= new_pic_height;
        frame_slices <= quotient[4:0];
        for (int d = 0; d < 4; d++) begin
          display_slices[d] <= new_display_slices[d][2:0];
        end
        slice_display <= new_map;
    end
  end

  assign chunk_size = frame_chunk_size[CHUNK_BITS-1:0];

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      logic [15:0] line_bytes;
      line_bytes = scale(display_slices[d], 16'(chunk_size));
      display_line_bytes[d] = line_bytes;
      display_line_words[d] = 10'(line_bytes[15:3] + 13'(line_bytes[2:0] != 3'd0));
    end
  end

  // pps hand-over to the packetizers, ungated
  // An in_sof is held from the word 1 write until every display that got
  // it shows pps_pending, because its pps overwrites the rows being read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_pending_seen <= 4'd0;
      pps_wait <= 4'd0;
    end else begin
      pps_pending_seen <= pps_pending;
      for (int d = 0; d < 4; d++) begin
        if (apply_now && new_display_slices[d] != 5'd0) begin
          pps_wait[d] <= 1'b1;
        end else if (pps_pending_seen[d]) begin
          pps_wait[d] <= 1'b0;
        end
      end
    end
  end

  assign pps_busy = |{pps_pending_seen, pps_wait};

  // datapath idle for two cycles, ungated
  assign parser_busy = line_open | completing | (|write_valid) | (|pps_write) | word_1_pending | (|pps_wait);
  assign idle_now = ~parser_busy & (&writer_idle) & (&packetizer_idle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_previous <= 1'b1;
      datapath_idle <= 1'b1;
    end else begin
      idle_previous <= idle_now;
      datapath_idle <= idle_now & idle_previous;
    end
  end

  ssp_rate_model #(
    .DISPLAY_LIMIT (DISPLAY_LIMIT),
    .RANK_BITS     (RANK_BITS),
    .CHUNK_BITS    (CHUNK_BITS)
  ) u_rate_model (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .capacity_full        (capacity_full),
    .hold_if_accepted     (hold_if_accepted),
    .hold_if_idle         (hold_if_idle),
    .lines_if_accepted    (lines_if_accepted),
    .lines_if_idle        (lines_if_idle),
    .write_if_accepted    (expect_line),
    .write_if_idle        (generating),
    .write_now            (write_now),
    .write_display_first  (display_first),
    .write_rank_first     (rank_first),
    .write_bytes_first    (bytes_first),
    .write_display_second (display_second),
    .write_rank_second    (rank_second),
    .write_bytes_second   (bytes_second),
    .passed_if_written    (advance_rank),
    .passed_if_held       (display_rank),
    .chunk_size           (chunk_size),
    .display_slices       (display_slices),
    .config_load          (config_load),
    .load_chunk_size      (new_chunk_size[CHUNK_BITS-1:0]),
    .drain_bytes          (drain_bytes)
  );

  ssp_reencoder #(
    .NUM_SLICES (NUM_SLICES)
  ) u_reencoder (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_data            (in_data),
    .capture_data       (capture),
    .pps_strobe         (pps_strobe),
    .pps_strobe_index   (pps_strobe_index),
    .map_sample         (map_sample),
    .cfg_map            (cfg_map),
    .count_load         (setup_step == STEP_COUNT),
    .slice_count        (quotient[4:0]),
    .config_apply       (apply_now),
    .display_slices     (display_slices),
    .slice_width        (frame_slice_width),
    .pps_write          (pps_write),
    .pps_index          (pps_index),
    .pps_data           (pps_data),
    .pps_width          (pps_width),
    .word_1_pending     (word_1_pending),
    .new_pic_width      (new_pic_width),
    .new_slice_width    (new_slice_width),
    .new_chunk_size     (new_chunk_size),
    .new_map            (new_map),
    .new_display_slices (new_display_slices)
  );

  // the decoded position follows the position registers
  assert property (@(posedge clk) disable iff (!rst_n)
    display_first == slice_owner(slice_display, slice_index) && display_second == slice_owner(slice_display, next_index)
    && chunk_ends == (bytes_left <= CHUNK_BITS'(8)) && last_slice == (next_index == frame_slices));

  // checks are ready before the last pps word, and a frame is applied only when idle or unchanged
  assert property (@(posedge clk) disable iff (!rst_n) !pps_last || setup_step == STEP_READY);
  assert property (@(posedge clk) disable iff (!rst_n) !(state == APPLY_WAIT && apply_now) || !line_open);

endmodule
