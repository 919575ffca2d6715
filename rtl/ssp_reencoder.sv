module ssp_reencoder #(
  parameter int NUM_SLICES = 20
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [63:0]                          in_data,
  input  logic [63:0]                          capture_data,
  input  logic                                 pps_strobe,
  input  logic [3:0]                           pps_strobe_index,
  input  logic                                 map_sample,
  input  logic [2*NUM_SLICES-1:0]              cfg_map,
  input  logic                                 count_load,
  input  logic [4:0]                           slice_count,
  input  logic                                 config_apply,
  input  logic [3:0][2:0]                      display_slices,
  input  logic [15:0]                          slice_width,

  output logic [3:0]                           pps_write,
  output logic [3:0]                           pps_index,
  output logic [63:0]                          pps_data,
  output logic [3:0][15:0]                     pps_width,
  output logic                                 word_1_pending,

  output logic [15:0]                          new_pic_width,
  output logic [15:0]                          new_slice_width,
  output logic [15:0]                          new_chunk_size,
  output logic [NUM_SLICES-1:0][1:0]           new_map,
  output logic [3:0][4:0]                      new_display_slices
);

  logic                      reencoder_clk;
  logic                      reencoder_enable;
  logic [63:0]               word_1;
  logic                      word_1_select;
  logic [3:0][4:0]           slice_tally;

  function automatic logic [15:0] scale(input logic [2:0] count, input logic [15:0] value);
    scale = (count[0] ? value : 16'd0)
          + (count[1] ? {value[14:0], 1'b0} : 16'd0)
          + (count[2] ? {value[13:0], 2'b0} : 16'd0);
  endfunction

  // clock gate
  assign reencoder_enable = !rst_n | pps_strobe | map_sample | count_load | config_apply
                          | word_1_pending;

  ssp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reencoder_enable),
    .test_enable (scan_en),
    .gated_clk   (reencoder_clk)
  );

  // pps forwarding
  // Word 1 is held back and written once the frame is applied, because the
  // packetizer starts the packet on that write.
  always_ff @(posedge reencoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_index <= 4'd0;
      word_1_select <= 1'b0;
      word_1_pending <= 1'b0;
      word_1 <= 64'd0;
    end else begin
      word_1_pending <= config_apply;

      if (word_1_pending) begin
        pps_index <= 4'd1;
        word_1_select <= 1'b1;
      end else if (pps_strobe) begin
        pps_index <= pps_strobe_index;
        word_1_select <= 1'b0;
      end

      if (pps_strobe && pps_strobe_index == 4'd1) begin
        word_1 <= in_data;
      end
    end
  end

  // write strobes, ungated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_write <= 4'd0;
    end else if (word_1_pending) begin
      for (int d = 0; d < 4; d++) begin
        pps_write[d] <= display_slices[d] != 3'd0;
      end
    end else if (pps_strobe && pps_strobe_index != 4'd1) begin
      pps_write <= 4'hf;
    end else begin
      pps_write <= 4'd0;
    end
  end

  assign pps_data = word_1_select ? word_1 : capture_data;

  assign new_pic_width = {word_1[7:0], word_1[15:8]};
  assign new_slice_width = {word_1[39:32], word_1[47:40]};
  assign new_chunk_size = {word_1[55:48], word_1[63:56]};

  // pic_width of each display
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      pps_width[d] = scale(display_slices[d], slice_width);
    end
  end

  // map of the frame, sampled with its in_sof
  always_ff @(posedge reencoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_map <= '0;
    end else if (map_sample) begin
      new_map <= cfg_map;
    end
  end

  // slices of each display among slices 0 to S-1
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      slice_tally[d] = 5'd0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        slice_tally[d] = slice_tally[d] + 5'(5'(s) < slice_count && new_map[s] == 2'(d));
      end
    end
  end

  always_ff @(posedge reencoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_display_slices <= '0;
    end else if (count_load) begin
      new_display_slices <= slice_tally;
    end
  end

  // the parser never strobes a pps word while word 1 is due
  assert property (@(posedge clk) disable iff (!rst_n) !(word_1_pending && pps_strobe));

endmodule
