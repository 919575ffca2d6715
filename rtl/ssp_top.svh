  localparam int MAP_BITS = 2 * NUM_SLICES;
  localparam int DISPLAY_LIMIT = NUM_SLICES / 4;

  // clocks and resets
  logic core_rst_sync_n;
  logic reg_clk_int;
  logic reg_rst_sync_n;

  ssp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  ssp_clock_mux u_reg_clock_mux (
    .clk_0   (reg_clk),
    .clk_1   (core_clk),
    .select  (test_mode),
    .clk_out (reg_clk_int)
  );

  ssp_reset_sync u_reg_reset_sync (
    .clk       (reg_clk_int),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // register access, core side
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  // configuration and status
  logic                cfg_enable;
  logic [MAP_BITS-1:0] cfg_map;
  logic                bist_start;
  logic                bist_running;
  logic                bist_done;
  logic                bist_pass;
  logic [11:0]         bist_result;
  logic                datapath_idle;
  logic                in_frame;
  logic [4:0]          frame_events;
  logic [3:0]          reject_cause;
  logic                frame_accepted;
  logic [15:0]         frame_chunk_size;
  logic [15:0]         frame_slice_width;
  logic [15:0]         frame_pic_width;
  logic [15:0]         frame_pic_height;
  logic [4:0]          frame_slices;

  // active configuration of each display
  logic [CHUNK_BITS-1:0] chunk_size;
  logic [3:0][2:0]     display_slices;
  logic [3:0][9:0]     display_line_words;
  logic [3:0][15:0]    display_line_bytes;

  // parser to writers
  logic [3:0]          write_valid;
  logic [63:0]         write_data;
  logic [3:0][2:0]     write_first;
  logic [3:0][3:0]     write_count;
  logic [3:0]          write_line_end;
  logic [3:0]          pps_write;
  logic [3:0]          pps_index;
  logic [63:0]         pps_data;
  logic [3:0][15:0]    pps_width;

  // rate model and idle
  logic [3:0][DISPLAY_LIMIT-1:0][3:0] drain_bytes;
  logic [3:0]          writer_idle;
  logic [3:0]          packetizer_idle;
  logic [3:0]          pps_pending;

  // chunk buffers and packetizers
  logic [3:0][RING_COUNT_BITS-1:0] ring_words;
  logic [3:0][2:0]     busy_banks;
  logic [3:0]          pps_ready;
  logic [3:0]          read_valid;
  logic [3:0][1:0]     read_bank;
  logic [3:0][ROW_BITS-1:0] read_row;
  logic [3:0][63:0]    capture_0;
  logic [3:0][63:0]    capture_1;
  logic [3:0][63:0]    capture_2;
  logic [3:0]          credit_overflow;
  logic [3:0][7:0]     credit_count;

  // memory BIST bus
  logic [3:0]          bist_select;
  logic [3:0]          bist_access;
  logic                bist_write;
  logic                bist_read;
  logic [ROW_BITS-1:0] bist_addr;
  logic                bist_data;
  logic                bist_check;
  logic                bist_expect;
  logic                bist_clear;
  logic [3:0][2:0]     bist_fail;

  ssp_reg_port u_reg_port (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .reg_clk      (reg_clk_int),
    .reg_rst_n    (reg_rst_sync_n),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  ssp_regs #(
    .NUM_SLICES (NUM_SLICES),
    .BLOCK_CODE (BLOCK_CODE),
    .RELEASE    (RELEASE)
  ) u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .cfg_enable        (cfg_enable),
    .cfg_map           (cfg_map),
    .bist_start        (bist_start),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_result       (bist_result),
    .datapath_idle     (datapath_idle),
    .in_frame          (in_frame),
    .frame_events      (frame_events),
    .reject_cause      (reject_cause),
    .frame_accepted    (frame_accepted),
    .frame_chunk_size  (frame_chunk_size),
    .frame_slice_width (frame_slice_width),
    .frame_pic_width   (frame_pic_width),
    .frame_pic_height  (frame_pic_height),
    .frame_slices      (frame_slices),
    .display_slices    (display_slices),
    .credit_overflow   (credit_overflow),
    .credit_count      (credit_count)
  );

  ssp_parser #(
    .NUM_SLICES (NUM_SLICES),
    .CHUNK_BITS (CHUNK_BITS),
    .RING_WORDS (3 * RING_ROWS)
  ) u_parser (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_sof             (in_sof),
    .in_eol             (in_eol),
    .in_ready           (in_ready),
    .cfg_enable         (cfg_enable),
    .cfg_map            (cfg_map),
    .datapath_idle      (datapath_idle),
    .in_frame           (in_frame),
    .frame_events       (frame_events),
    .reject_cause       (reject_cause),
    .frame_accepted     (frame_accepted),
    .frame_chunk_size   (frame_chunk_size),
    .frame_slice_width  (frame_slice_width),
    .frame_pic_width    (frame_pic_width),
    .frame_pic_height   (frame_pic_height),
    .frame_slices       (frame_slices),
    .chunk_size         (chunk_size),
    .display_slices     (display_slices),
    .display_line_words (display_line_words),
    .display_line_bytes (display_line_bytes),
    .write_valid        (write_valid),
    .write_data         (write_data),
    .write_first        (write_first),
    .write_count        (write_count),
    .write_line_end     (write_line_end),
    .pps_write          (pps_write),
    .pps_index          (pps_index),
    .pps_data           (pps_data),
    .pps_width          (pps_width),
    .drain_bytes        (drain_bytes),
    .writer_idle        (writer_idle),
    .packetizer_idle    (packetizer_idle),
    .pps_pending        (pps_pending),
    .bist_running       (bist_running)
  );

  ssp_mbist #(
    .ROW_BITS    (ROW_BITS),
    .READ_CYCLES (READ_CYCLES)
  ) u_mbist (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .start        (bist_start),
    .running      (bist_running),
    .done         (bist_done),
    .pass         (bist_pass),
    .result       (bist_result),
    .bist_select  (bist_select),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // display 0
  ssp_chunk_buffer #(
    .RING_ROWS       (RING_ROWS),
    .ROW_BITS        (ROW_BITS),
    .RING_COUNT_BITS (RING_COUNT_BITS),
    .READ_CYCLES     (READ_CYCLES)
  ) u_buffer_0 (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid[0]),
    .write_data     (write_data),
    .write_first    (write_first[0]),
    .write_count    (write_count[0]),
    .write_line_end (write_line_end[0]),
    .pps_write      (pps_write[0]),
    .pps_index      (pps_index),
    .pps_data       (pps_data),
    .pps_width      (pps_width[0]),
    .writer_idle    (writer_idle[0]),
    .ring_words     (ring_words[0]),
    .busy_banks     (busy_banks[0]),
    .pps_ready      (pps_ready[0]),
    .read_valid     (read_valid[0]),
    .read_bank      (read_bank[0]),
    .read_row       (read_row[0]),
    .capture_0      (capture_0[0]),
    .capture_1      (capture_1[0]),
    .capture_2      (capture_2[0]),
    .bist_select    (bist_select[0]),
    .bist_access    (bist_access[0]),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[0])
  );

  ssp_packetizer #(
    .DISPLAY_LIMIT   (DISPLAY_LIMIT),
    .CHUNK_BITS      (CHUNK_BITS),
    .RING_ROWS       (RING_ROWS),
    .ROW_BITS        (ROW_BITS),
    .RING_COUNT_BITS (RING_COUNT_BITS),
    .READ_CYCLES     (READ_CYCLES)
  ) u_packetizer_0 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .chunk_size      (chunk_size),
    .slices          (display_slices[0]),
    .line_words      (display_line_words[0]),
    .line_bytes      (display_line_bytes[0]),
    .ring_words      (ring_words[0]),
    .busy_banks      (busy_banks[0]),
    .pps_ready       (pps_ready[0]),
    .read_valid      (read_valid[0]),
    .read_bank       (read_bank[0]),
    .read_row        (read_row[0]),
    .capture_0       (capture_0[0]),
    .capture_1       (capture_1[0]),
    .capture_2       (capture_2[0]),
    .drain_bytes     (drain_bytes[0]),
    .idle            (packetizer_idle[0]),
    .pps_pending     (pps_pending[0]),
    .credit_overflow (credit_overflow[0]),
    .credit_count    (credit_count[0]),
    .out_credit      (out0_credit),
    .out_valid       (out0_valid),
    .out_data        (out0_data),
    .out_last        (out0_last)
  );

  // display 1
  ssp_chunk_buffer #(
    .RING_ROWS       (RING_ROWS),
    .ROW_BITS        (ROW_BITS),
    .RING_COUNT_BITS (RING_COUNT_BITS),
    .READ_CYCLES     (READ_CYCLES)
  ) u_buffer_1 (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid[1]),
    .write_data     (write_data),
    .write_first    (write_first[1]),
    .write_count    (write_count[1]),
    .write_line_end (write_line_end[1]),
    .pps_write      (pps_write[1]),
    .pps_index      (pps_index),
    .pps_data       (pps_data),
    .pps_width      (pps_width[1]),
    .writer_idle    (writer_idle[1]),
    .ring_words     (ring_words[1]),
    .busy_banks     (busy_banks[1]),
    .pps_ready      (pps_ready[1]),
    .read_valid     (read_valid[1]),
    .read_bank      (read_bank[1]),
    .read_row       (read_row[1]),
    .capture_0      (capture_0[1]),
    .capture_1      (capture_1[1]),
    .capture_2      (capture_2[1]),
    .bist_select    (bist_select[1]),
    .bist_access    (bist_access[1]),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[1])
  );

  ssp_packetizer #(
    .DISPLAY_LIMIT   (DISPLAY_LIMIT),
    .CHUNK_BITS      (CHUNK_BITS),
    .RING_ROWS       (RING_ROWS),
    .ROW_BITS        (ROW_BITS),
    .RING_COUNT_BITS (RING_COUNT_BITS),
    .READ_CYCLES     (READ_CYCLES)
  ) u_packetizer_1 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .chunk_size      (chunk_size),
    .slices          (display_slices[1]),
    .line_words      (display_line_words[1]),
    .line_bytes      (display_line_bytes[1]),
    .ring_words      (ring_words[1]),
    .busy_banks      (busy_banks[1]),
    .pps_ready       (pps_ready[1]),
    .read_valid      (read_valid[1]),
    .read_bank       (read_bank[1]),
    .read_row        (read_row[1]),
    .capture_0       (capture_0[1]),
    .capture_1       (capture_1[1]),
    .capture_2       (capture_2[1]),
    .drain_bytes     (drain_bytes[1]),
    .idle            (packetizer_idle[1]),
    .pps_pending     (pps_pending[1]),
    .credit_overflow (credit_overflow[1]),
    .credit_count    (credit_count[1]),
    .out_credit      (out1_credit),
    .out_valid       (out1_valid),
    .out_data        (out1_data),
    .out_last        (out1_last)
  );

  // display 2
  ssp_chunk_buffer #(
    .RING_ROWS       (RING_ROWS),
    .ROW_BITS        (ROW_BITS),
    .RING_COUNT_BITS (RING_COUNT_BITS),
    .READ_CYCLES     (READ_CYCLES)
  ) u_buffer_2 (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid[2]),
    .write_data     (write_data),
    .write_first    (write_first[2]),
    .write_count    (write_count[2]),
    .write_line_end (write_line_end[2]),
    .pps_write      (pps_write[2]),
    .pps_index      (pps_index),
    .pps_data       (pps_data),
    .pps_width      (pps_width[2]),
    .writer_idle    (writer_idle[2]),
    .ring_words     (ring_words[2]),
    .busy_banks     (busy_banks[2]),
    .pps_ready      (pps_ready[2]),
    .read_valid     (read_valid[2]),
    .read_bank      (read_bank[2]),
    .read_row       (read_row[2]),
    .capture_0      (capture_0[2]),
    .capture_1      (capture_1[2]),
    .capture_2      (capture_2[2]),
    .bist_select    (bist_select[2]),
    .bist_access    (bist_access[2]),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[2])
  );

  ssp_packetizer #(
    .DISPLAY_LIMIT   (DISPLAY_LIMIT),
    .CHUNK_BITS      (CHUNK_BITS),
    .RING_ROWS       (RING_ROWS),
    .ROW_BITS        (ROW_BITS),
    .RING_COUNT_BITS (RING_COUNT_BITS),
    .READ_CYCLES     (READ_CYCLES)
  ) u_packetizer_2 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .chunk_size      (chunk_size),
    .slices          (display_slices[2]),
    .line_words      (display_line_words[2]),
    .line_bytes      (display_line_bytes[2]),
    .ring_words      (ring_words[2]),
    .busy_banks      (busy_banks[2]),
    .pps_ready       (pps_ready[2]),
    .read_valid      (read_valid[2]),
    .read_bank       (read_bank[2]),
    .read_row        (read_row[2]),
    .capture_0       (capture_0[2]),
    .capture_1       (capture_1[2]),
    .capture_2       (capture_2[2]),
    .drain_bytes     (drain_bytes[2]),
    .idle            (packetizer_idle[2]),
    .pps_pending     (pps_pending[2]),
    .credit_overflow (credit_overflow[2]),
    .credit_count    (credit_count[2]),
    .out_credit      (out2_credit),
    .out_valid       (out2_valid),
    .out_data        (out2_data),
    .out_last        (out2_last)
  );

  // display 3
  ssp_chunk_buffer #(
    .RING_ROWS       (RING_ROWS),
    .ROW_BITS        (ROW_BITS),
    .RING_COUNT_BITS (RING_COUNT_BITS),
    .READ_CYCLES     (READ_CYCLES)
  ) u_buffer_3 (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid[3]),
    .write_data     (write_data),
    .write_first    (write_first[3]),
    .write_count    (write_count[3]),
    .write_line_end (write_line_end[3]),
    .pps_write      (pps_write[3]),
    .pps_index      (pps_index),
    .pps_data       (pps_data),
    .pps_width      (pps_width[3]),
    .writer_idle    (writer_idle[3]),
    .ring_words     (ring_words[3]),
    .busy_banks     (busy_banks[3]),
    .pps_ready      (pps_ready[3]),
    .read_valid     (read_valid[3]),
    .read_bank      (read_bank[3]),
    .read_row       (read_row[3]),
    .capture_0      (capture_0[3]),
    .capture_1      (capture_1[3]),
    .capture_2      (capture_2[3]),
    .bist_select    (bist_select[3]),
    .bist_access    (bist_access[3]),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[3])
  );

  ssp_packetizer #(
    .DISPLAY_LIMIT   (DISPLAY_LIMIT),
    .CHUNK_BITS      (CHUNK_BITS),
    .RING_ROWS       (RING_ROWS),
    .ROW_BITS        (ROW_BITS),
    .RING_COUNT_BITS (RING_COUNT_BITS),
    .READ_CYCLES     (READ_CYCLES)
  ) u_packetizer_3 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .chunk_size      (chunk_size),
    .slices          (display_slices[3]),
    .line_words      (display_line_words[3]),
    .line_bytes      (display_line_bytes[3]),
    .ring_words      (ring_words[3]),
    .busy_banks      (busy_banks[3]),
    .pps_ready       (pps_ready[3]),
    .read_valid      (read_valid[3]),
    .read_bank       (read_bank[3]),
    .read_row        (read_row[3]),
    .capture_0       (capture_0[3]),
    .capture_1       (capture_1[3]),
    .capture_2       (capture_2[3]),
    .drain_bytes     (drain_bytes[3]),
    .idle            (packetizer_idle[3]),
    .pps_pending     (pps_pending[3]),
    .credit_overflow (credit_overflow[3]),
    .credit_count    (credit_count[3]),
    .out_credit      (out3_credit),
    .out_valid       (out3_valid),
    .out_data        (out3_data),
    .out_last        (out3_last)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'b0;
