package ssp_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Inputs change this long after the clock edge and outputs are sampled at the falling
  // edge, so the bench has no race with zero-delay netlists.
  localparam real DRIVE_DELAY = 0.1;

  // sizes and identification of the design under test
`ifdef MUTAREX_SSP_WIDE
  localparam bit WIDE = 1;
  localparam int RING_ROWS = 506;
  localparam int CHUNK_BITS = 13;
  localparam int READ_CYCLES = 2;
  localparam bit [15:0] ID_BLOCK_CODE = 16'h5357;
  localparam bit [7:0] ID_RELEASE = ssp_release_pkg::WIDE_RELEASE;
`else
  localparam bit WIDE = 0;
  localparam int RING_ROWS = 250;
  localparam int CHUNK_BITS = 12;
  localparam int READ_CYCLES = 1;
  localparam bit [15:0] ID_BLOCK_CODE = 16'h5350;
  localparam bit [7:0] ID_RELEASE = ssp_release_pkg::RELEASE;
`endif

  typedef ssp_model_pkg::ssp_model #(
    .RING_ROWS(RING_ROWS),
    .CHUNK_BITS(CHUNK_BITS),
    .READ_CYCLES(READ_CYCLES),
    .BLOCK_CODE(ID_BLOCK_CODE),
    .RELEASE(ID_RELEASE)
  ) design_model_t;

  localparam bit [31:0] ID_VALUE = {ID_BLOCK_CODE, ID_RELEASE, ssp_release_pkg::METAL_REVISION};

  typedef struct {
    bit [63:0] data;
    bit sof;
    bit eol;
  } stream_word_t;

  typedef stream_word_t word_queue_t[$];

  typedef struct {
    int pic_height;
    int pic_width;
    int slice_width;
    int chunk_size;
  } frame_setup_t;

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  function automatic frame_setup_t make_setup(int slices, int chunk_size, int pic_height,
                                              int slice_width = 96);
    frame_setup_t setup;
    setup.pic_height = pic_height;
    setup.pic_width = slices * slice_width;
    setup.slice_width = slice_width;
    setup.chunk_size = chunk_size;
    return setup;
  endfunction

  function automatic int setup_slices(frame_setup_t setup);
    if (setup.slice_width == 0) return 0;
    return setup.pic_width / setup.slice_width;
  endfunction

  function automatic int line_length(int slices, int chunk_size);
    return (slices * chunk_size + 7) / 8;
  endfunction

  function automatic void append_pps(frame_setup_t setup, ref word_queue_t words);
    byte unsigned pps[128];

    foreach (pps[i]) pps[i] = 8'($urandom);
    pps[6] = 8'(setup.pic_height >> 8);
    pps[7] = 8'(setup.pic_height);
    pps[8] = 8'(setup.pic_width >> 8);
    pps[9] = 8'(setup.pic_width);
    pps[12] = 8'(setup.slice_width >> 8);
    pps[13] = 8'(setup.slice_width);
    pps[14] = 8'(setup.chunk_size >> 8);
    pps[15] = 8'(setup.chunk_size);

    for (int w = 0; w < 16; w++) begin
      stream_word_t word;
      for (int b = 0; b < 8; b++) word.data[8*b +: 8] = pps[8*w + b];
      word.sof = w == 0;
      word.eol = 0;
      words.push_back(word);
    end
  endfunction

  function automatic void append_line(int slices, int chunk_size, ref word_queue_t words);
    int length = slices * chunk_size;
    int count = line_length(slices, chunk_size);

    for (int w = 0; w < count; w++) begin
      stream_word_t word;
      for (int b = 0; b < 8; b++) word.data[8*b +: 8] = 8*w + b < length ? 8'($urandom) : 8'h00;
      word.sof = 0;
      word.eol = w == count - 1;
      words.push_back(word);
    end
  endfunction

  // lines < 0 sends pic_height lines
  function automatic void append_frame(frame_setup_t setup, ref word_queue_t words,
                                       input int lines = -1);
    int slices = setup_slices(setup);

    append_pps(setup, words);
    if (lines < 0) lines = setup.pic_height;
    for (int l = 0; l < lines; l++) append_line(slices, setup.chunk_size, words);
  endfunction

  function automatic void append_random_words(int count, ref word_queue_t words);
    for (int w = 0; w < count; w++) begin
      stream_word_t word;
      word.data = {$urandom, $urandom};
      word.sof = 0;
      word.eol = $urandom_range(1, 0);
      words.push_back(word);
    end
  endfunction

  // Map in which slice i goes to display[i], packed as MAP_LO and MAP_HI.
  function automatic bit [63:0] pack_map(int display[]);
    bit [63:0] value = 0;
    foreach (display[i]) value[2*i +: 2] = 2'(display[i]);
    return value;
  endfunction

endpackage
