package ssp_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DISPLAYS = 4;
  localparam int BANKS = 3;
  localparam int PPS_ROWS = 6;
  localparam int PPS_BYTES = 128;
  localparam int PPS_WORDS = 16;
  localparam int MAX_SLICES = 32;
  localparam int MARCH_OPERATIONS = 10;

  // register addresses
  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_BIST_CTRL = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_STATE = 8'h03;
  localparam bit [7:0] REG_MAP_LO = 8'h04;
  localparam bit [7:0] REG_MAP_HI = 8'h05;
  localparam bit [7:0] REG_BIST_RESULT = 8'h06;
  localparam bit [7:0] REG_CREDITS = 8'h07;
  localparam bit [7:0] REG_FRAME_SIZE = 8'h08;
  localparam bit [7:0] REG_FRAME_PICTURE = 8'h09;
  localparam bit [7:0] REG_FRAME_SLICES = 8'h0A;
  localparam bit [7:0] REG_FRAME_COUNT = 8'h0B;
  localparam bit [7:0] REG_ID = 8'h0C;

  // The metal revision follows the RTL's release package, so that a metal-only change needs no edit
  // here. Block code and release are the model's parameters, from the interface specification.
  localparam bit [7:0] ID_METAL_REVISION = ssp_release_pkg::METAL_REVISION;

  // status bits
  localparam int FRAME_REJECTED = 0;
  localparam int SOF_EARLY = 1;
  localparam int EOL_ERROR = 2;
  localparam int EXTRA_WORDS = 3;
  localparam int FRAME_SHORT = 4;
  localparam int ENABLE_REFUSED = 5;
  localparam int BIST_REFUSED = 6;
  localparam int BIST_DONE = 7;
  localparam int CREDIT_OVERFLOW = 8;

  // state bits
  localparam int STATE_ENABLE = 0;
  localparam int STATE_IDLE = 1;
  localparam int STATE_BIST_RUNNING = 2;
  localparam int STATE_IN_FRAME = 3;
  localparam int STATE_BIST_PASS = 8;

  // packet types
  localparam bit [3:0] PACKET_PPS = 4'h1;
  localparam bit [3:0] PACKET_LINE = 4'h2;

  function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] data);
    crc = crc ^ {24'b0, data};
    repeat (8) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [31:0] crc32_string(string text);
    bit [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < text.len(); i++) crc = crc32_byte(crc, text[i]);
    return crc ^ 32'hFFFFFFFF;
  endfunction

  // bytes of up to two slices in one output word, slice -1 for none
  typedef struct {
    int slice_a;
    int bytes_a;
    int slice_b;
    int bytes_b;
  } word_slices_t;

  typedef enum int {
    WAIT_SOF,
    IN_PPS,
    IN_LINES,
    AFTER_LINES,
    REJECTED
  } input_state_t;

  // sizes of one design, the block's by default
  class ssp_model #(
    int RING_ROWS = 250,
    int CHUNK_BITS = 12,
    int READ_CYCLES = 1,
    bit [15:0] BLOCK_CODE = 16'h5350,
    bit [7:0] RELEASE = 8'h16
  );

    localparam int RING_WORDS = BANKS * RING_ROWS;
    localparam int BANK_ROWS = RING_ROWS + PPS_ROWS;
    localparam bit [31:0] ID_VALUE = {BLOCK_CODE, RELEASE, ID_METAL_REVISION};

    int num_slices;

    // registers
    bit enable;
    bit [31:0] map_lo;
    bit [31:0] map_hi;
    bit [11:0] status;
    bit [3:0] reject_cause;
    bit bist_running;
    bit bist_pass;
    bit [11:0] bist_result;
    bit [15:0] accepted_frames;
    bit [15:0] rejected_frames;
    bit [31:0] frame_size;
    bit [31:0] frame_picture;
    bit [31:0] frame_slices;

    // input side
    input_state_t state;
    byte unsigned pps[PPS_BYTES];
    int pps_word;
    bit [31:0] frame_map_lo;
    bit [31:0] frame_map_hi;
    int pic_height;
    int pic_width;
    int slice_width;
    int chunk_size;
    int slices;
    int line_words;
    int line_number;
    int line_word;
    byte unsigned line_bytes[$];

    // line packets under construction
    int display_slices[DISPLAYS][$];
    int payload_bytes[DISPLAYS];
    int payload_words[DISPLAYS];
    int sent_words[DISPLAYS];
    bit [31:0] line_crc[DISPLAYS];

    // expected output words, bit 32 is outD_last
    // configuration of the last accepted frame, and the accepted frames that changed it
    bit config_known;
    int config_slices;
    int config_chunk_size;
    int config_slice_width;
    bit [63:0] config_map;
    int changed_frames;

    bit [32:0] expected[DISPLAYS][$];
    word_slices_t expected_slices[DISPLAYS][$];
    int packets_expected[DISPLAYS];

    // Bytes of each slice column written into the buffers, zero fill included, and sent on
    // the outputs. Their difference bounds what the rate model may hold.
    longint written_bytes[MAX_SLICES];
    longint sent_bytes[MAX_SLICES];
    bit line_filled;

    function new(int num_slices = 16);
      // every chunk_size that check 6 can accept must fit the datapath's width
      if (largest_chunk(1) >= 2 ** CHUNK_BITS)
        $fatal(1, "model: chunk_size %0d passes check 6 but not %0d bits", largest_chunk(1), CHUNK_BITS);
      this.num_slices = num_slices;
      reset();
    endfunction

    // largest chunk_size that check 6 accepts on a display with this many slices
    static function int largest_chunk(int slices);
      return RING_WORDS / 2 * 8 / slices;
    endfunction

    // March C- over every row of one display's banks, then the next display. Each read of the last
    // element is followed by READ_CYCLES - 1 idle cycles, so that no macro is read on two consecutive
    // edges. Setup, drain and the register port come on top.
    static function int bist_cycles();
      return DISPLAYS * BANK_ROWS * (MARCH_OPERATIONS + READ_CYCLES - 1);
    endfunction

    function bit [31:0] default_map(int first);
      bit [31:0] value = 0;
      for (int i = 0; i < 16; i++)
        if (first + i < num_slices) value[2*i +: 2] = 2'((first + i) / (num_slices / 4));
      return value;
    endfunction

    function bit [31:0] map_mask(int first);
      bit [31:0] mask = 0;
      for (int i = 0; i < 16; i++)
        if (first + i < num_slices) mask[2*i +: 2] = 2'b11;
      return mask;
    endfunction

    function void set_num_slices(int value);
      num_slices = value;
      reset();
    endfunction

    function void reset();
      enable = 0;
      map_lo = default_map(0);
      map_hi = default_map(16);
      status = 0;
      reject_cause = 0;
      bist_running = 0;
      bist_pass = 0;
      bist_result = 0;
      accepted_frames = 0;
      rejected_frames = 0;
      frame_size = 0;
      frame_picture = 0;
      frame_slices = {8'(num_slices), 24'b0};
      state = WAIT_SOF;
      pps_word = 0;
      line_number = 0;
      line_word = 0;
      line_bytes.delete();
      for (int d = 0; d < DISPLAYS; d++) begin
        expected[d].delete();
        expected_slices[d].delete();
        display_slices[d].delete();
        packets_expected[d] = 0;
      end
      foreach (written_bytes[s]) begin
        written_bytes[s] = 0;
        sent_bytes[s] = 0;
      end
      slices = 0;
      line_filled = 0;
      config_known = 0;
      changed_frames = 0;
    endfunction

    function int slice_display(int slice);
      if (slice < 16) return int'(frame_map_lo[2*slice +: 2]);
      return int'(frame_map_hi[2*(slice-16) +: 2]);
    endfunction

    function bit line_open();
      return state == IN_LINES && line_word != 0;
    endfunction

    function bit drained();
      for (int d = 0; d < DISPLAYS; d++)
        if (expected[d].size() != 0) return 0;
      return !line_open();
    endfunction

    function void push_word(int display, bit [31:0] data, bit last,
                            word_slices_t tag = '{-1, 0, -1, 0});
      expected[display].push_back({last, data});
      expected_slices[display].push_back(tag);
      if (last) packets_expected[display]++;
    endfunction

    // the next expected word of a display has been received
    function bit [32:0] take_expected(int display);
      word_slices_t tag = expected_slices[display].pop_front();
      if (tag.slice_a >= 0) sent_bytes[tag.slice_a] += tag.bytes_a;
      if (tag.slice_b >= 0) sent_bytes[tag.slice_b] += tag.bytes_b;
      return expected[display].pop_front();
    endfunction

    function void count_written(int first, int last);
      for (int position = first; position < last && position < slices * chunk_size; position++)
        written_bytes[position / chunk_size]++;
    endfunction

    // Slice column whose buffered bytes exceed 2 x chunk_size by more than the display's
    // slack, or -1. Slack covers payload read from the ring but not yet at the port.
    function int slice_over_capacity(int slack[DISPLAYS]);
      for (int s = 0; s < slices; s++)
        if (written_bytes[s] - sent_bytes[s] - slack[slice_display(s)] > 2 * chunk_size) return s;
      return -1;
    endfunction

    // input words

    function void accept_word(bit [63:0] data, bit sof, bit eol);
      if (sof) begin
        if (state == IN_PPS) begin
          status[SOF_EARLY] = 1;
        end else if (state == IN_LINES) begin
          if (line_word != 0) begin
            complete_line();
            status[SOF_EARLY] = 1;
          end else begin
            status[FRAME_SHORT] = 1;
          end
        end
        if (!enable) begin
          state = WAIT_SOF;
          return;
        end
        frame_map_lo = map_lo;
        frame_map_hi = map_hi;
        state = IN_PPS;
        pps_word = 0;
      end

      case (state)
        AFTER_LINES: status[EXTRA_WORDS] = 1;
        IN_PPS: begin
          for (int b = 0; b < 8; b++) pps[8*pps_word + b] = data[8*b +: 8];
          pps_word++;
          if (pps_word == PPS_WORDS) check_frame();
        end
        IN_LINES: begin
          if (line_word == 0) begin_line();
          line_filled = 0;
          count_written(8 * line_word, 8 * line_word + 8);
          for (int b = 0; b < 8; b++) line_bytes.push_back(data[8*b +: 8]);
          line_word++;
          for (int d = 0; d < DISPLAYS; d++) emit_ready(d);
          if (line_word == line_words) begin
            if (!eol) status[EOL_ERROR] = 1;
            complete_line();
          end else if (eol) begin
            status[EOL_ERROR] = 1;
            complete_line();
          end
        end
        default: ;
      endcase
    endfunction

    // frame checks at PPS word 15

    function void check_frame();
      int cause = 0;
      int counts[DISPLAYS];

      pic_height = {pps[6], pps[7]};
      pic_width = {pps[8], pps[9]};
      slice_width = {pps[12], pps[13]};
      chunk_size = {pps[14], pps[15]};
      slices = 0;
      foreach (counts[d]) counts[d] = 0;

      if (chunk_size < 8) begin
        cause = 1;
      end else if (slice_width == 0 || pic_width == 0 || pic_width % slice_width != 0) begin
        cause = 2;
      end else begin
        slices = pic_width / slice_width;
        if (slices > num_slices) begin
          cause = 3;
        end else if (pic_height == 0) begin
          cause = 4;
        end else begin
          for (int s = 0; s < slices; s++) counts[slice_display(s)]++;
          foreach (counts[d])
            if (cause == 0 && counts[d] > num_slices / 4) cause = 5;
          foreach (counts[d])
            if (cause == 0 && 2 * ((counts[d] * chunk_size + 7) / 8) > RING_WORDS) cause = 6;
        end
      end

      if (cause != 0) begin
        status[FRAME_REJECTED] = 1;
        reject_cause = 4'(cause);
        rejected_frames++;
        state = REJECTED;
        return;
      end

      accepted_frames++;
      note_config();
      frame_size = {16'(slice_width), 16'(chunk_size)};
      frame_picture = {16'(pic_height), 16'(pic_width)};
      frame_slices = {8'(num_slices), 1'b0, 3'(counts[3]), 1'b0, 3'(counts[2]),
                      1'b0, 3'(counts[1]), 1'b0, 3'(counts[0]), 3'b0, 5'(slices)};
      line_words = (slices * chunk_size + 7) / 8;
      line_number = 0;
      line_word = 0;
      line_bytes.delete();

      for (int d = 0; d < DISPLAYS; d++) begin
        display_slices[d].delete();
        for (int s = 0; s < slices; s++)
          if (slice_display(s) == d) display_slices[d].push_back(s);
        payload_bytes[d] = counts[d] * chunk_size;
        payload_words[d] = 2 * ((payload_bytes[d] + 7) / 8);
        if (counts[d] != 0) emit_pps(d, counts[d]);
      end
      state = IN_LINES;
    endfunction

    // S, chunk_size, slice_width and the map of slices 0 to S-1, as the interface compares them
    function void note_config();
      bit [63:0] map = {frame_map_hi, frame_map_lo};
      bit [63:0] mask = 0;
      for (int s = 0; s < slices; s++) mask[2*s +: 2] = 2'b11;
      if (config_known && (slices != config_slices || chunk_size != config_chunk_size
                           || slice_width != config_slice_width || ((map ^ config_map) & mask) != 0))
        changed_frames++;
      config_known = 1;
      config_slices = slices;
      config_chunk_size = chunk_size;
      config_slice_width = slice_width;
      config_map = map & mask;
    endfunction

    function void emit_pps(int display, int count);
      bit [31:0] crc = 32'hFFFFFFFF;
      byte unsigned payload[PPS_BYTES];
      bit [15:0] width = 16'(count * slice_width);

      payload = pps;
      payload[8] = width[15:8];
      payload[9] = width[7:0];
      push_word(display, {PACKET_PPS, 4'h0, 8'h00, 16'(PPS_BYTES)}, 0);
      for (int w = 0; w < PPS_BYTES / 4; w++) begin
        bit [31:0] word;
        for (int b = 0; b < 4; b++) begin
          word[8*b +: 8] = payload[4*w + b];
          crc = crc32_byte(crc, payload[4*w + b]);
        end
        push_word(display, word, 0);
      end
      push_word(display, crc ^ 32'hFFFFFFFF, 1);
    endfunction

    // line packets

    function void begin_line();
      for (int d = 0; d < DISPLAYS; d++) begin
        sent_words[d] = 0;
        line_crc[d] = 32'hFFFFFFFF;
        if (payload_bytes[d] != 0)
          push_word(d, {PACKET_LINE, 4'h0, 8'(line_number), 16'(payload_bytes[d])}, 0);
      end
    endfunction

    // Payload words go out as soon as their bytes are known, so that a wrong word is
    // reported in the cycle it appears rather than at the end of the line. The CRC follows
    // the display's last payload word, since a display can close its packet while the input
    // line still carries other displays' slices.
    function void emit_ready(int display);
      if (payload_bytes[display] == 0) return;
      while (sent_words[display] < payload_words[display]) begin
        bit [31:0] word;
        word_slices_t tag = '{-1, 0, -1, 0};
        for (int b = 0; b < 4; b++) begin
          int position = 4 * sent_words[display] + b;
          bit [7:0] value = 0;
          if (position < payload_bytes[display]) begin
            int slice = display_slices[display][position / chunk_size];
            int index = slice * chunk_size + position % chunk_size;
            if (index >= line_bytes.size()) return;
            value = line_bytes[index];
            if (tag.slice_a < 0 || tag.slice_a == slice) begin
              tag.slice_a = slice;
              tag.bytes_a++;
            end else begin
              tag.slice_b = slice;
              tag.bytes_b++;
            end
          end
          word[8*b +: 8] = value;
        end
        for (int b = 0; b < 4; b++) line_crc[display] = crc32_byte(line_crc[display], word[8*b +: 8]);
        push_word(display, word, 0, tag);
        sent_words[display]++;
      end
      if (sent_words[display] == payload_words[display]) begin
        push_word(display, line_crc[display] ^ 32'hFFFFFFFF, 1);
        sent_words[display]++;
      end
    endfunction

    function void complete_line();
      if (line_bytes.size() < 8 * line_words) line_filled = 1;
      count_written(line_bytes.size(), 8 * line_words);
      while (line_bytes.size() < 8 * line_words) line_bytes.push_back(8'h00);
      for (int d = 0; d < DISPLAYS; d++) emit_ready(d);
      line_bytes.delete();
      line_word = 0;
      line_number++;
      if (line_number == pic_height) state = AFTER_LINES;
    endfunction

    // ENABLE cleared, with no word in flight
    function void disable_input();
      if (line_open()) complete_line();
      state = WAIT_SOF;
    endfunction

    // register writes, applied when reg_ack is seen

    function void write_register(bit [7:0] address, bit [31:0] data);
      case (address)
        REG_CTRL: begin
          if (bist_running) begin
            if (data[0]) status[ENABLE_REFUSED] = 1;
          end else if (data[0] && !enable) begin
            enable = 1;
          end else if (!data[0] && enable) begin
            enable = 0;
            disable_input();
          end
        end
        REG_BIST_CTRL: begin
          if (data[0]) begin
            if (enable || bist_running || !drained()) status[BIST_REFUSED] = 1;
            else bist_running = 1;
          end
        end
        REG_STATUS: status = status & ~data[11:0];
        REG_MAP_LO: map_lo = data & map_mask(0);
        REG_MAP_HI: map_hi = data & map_mask(16);
        default: ;
      endcase
    endfunction

    function void bist_finished(bit [11:0] result);
      bist_running = 0;
      bist_result = result;
      bist_pass = result == 0;
      status[BIST_DONE] = 1;
    endfunction

    // Expected read value and the mask of the bits that are defined at this point. The
    // caller says whether traffic has settled, since STATE.IDLE lags the ports by a few cycles.
    function void expected_register(bit [7:0] address, bit settled, output bit [31:0] value,
                                    output bit [31:0] mask);
      value = 0;
      mask = 32'hFFFFFFFF;
      case (address)
        REG_CTRL: value[0] = enable;
        REG_STATUS: value[11:0] = status;
        REG_STATE: begin
          value[STATE_ENABLE] = enable;
          value[STATE_IDLE] = drained();
          value[STATE_BIST_RUNNING] = bist_running;
          value[STATE_IN_FRAME] = state == IN_PPS || state == IN_LINES;
          value[7:4] = reject_cause;
          value[STATE_BIST_PASS] = bist_pass;
          if (bist_running || (!settled && !line_open())) mask[STATE_IDLE] = 0;
          if (state == AFTER_LINES || state == REJECTED) mask[STATE_IN_FRAME] = 0;
        end
        REG_MAP_LO: value = map_lo;
        REG_MAP_HI: value = map_hi;
        REG_BIST_RESULT: value[11:0] = bist_result;
        REG_CREDITS: mask = 0;
        REG_FRAME_SIZE: value = frame_size;
        REG_FRAME_PICTURE: value = frame_picture;
        REG_FRAME_SLICES: value = frame_slices;
        REG_FRAME_COUNT: value = {rejected_frames, accepted_frames};
        REG_ID: value = ID_VALUE;
        default: ;
      endcase
    endfunction

  endclass

endpackage
