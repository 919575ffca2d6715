module ssp_regs #(
  parameter int          NUM_SLICES = 20,
  parameter logic [15:0] BLOCK_CODE = ssp_release_pkg::BLOCK_CODE,
  parameter logic [7:0]  RELEASE    = ssp_release_pkg::RELEASE
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    access_valid,
  input  logic                    access_write,
  input  logic [7:0]              access_addr,
  input  logic [31:0]             access_wdata,
  output logic [31:0]             access_rdata,

  output logic                    cfg_enable,
  output logic [2*NUM_SLICES-1:0] cfg_map,

  output logic                    bist_start,
  input  logic                    bist_running,
  input  logic                    bist_done,
  input  logic                    bist_pass,
  input  logic [11:0]             bist_result,

  input  logic                    datapath_idle,
  input  logic                    in_frame,
  input  logic [4:0]              frame_events,
  input  logic [3:0]              reject_cause,
  input  logic                    frame_accepted,
  input  logic [15:0]             frame_chunk_size,
  input  logic [15:0]             frame_slice_width,
  input  logic [15:0]             frame_pic_width,
  input  logic [15:0]             frame_pic_height,
  input  logic [4:0]              frame_slices,
  input  logic [3:0][2:0]         display_slices,

  input  logic [3:0]              credit_overflow,
  input  logic [3:0][7:0]         credit_count
);

  localparam int MAP_BITS = 2 * NUM_SLICES;

  localparam logic [7:0] ADDR_CTRL          = 8'h00;
  localparam logic [7:0] ADDR_BIST_CTRL     = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_STATE         = 8'h03;
  localparam logic [7:0] ADDR_MAP_LO        = 8'h04;
  localparam logic [7:0] ADDR_MAP_HI        = 8'h05;
  localparam logic [7:0] ADDR_BIST_RESULT   = 8'h06;
  localparam logic [7:0] ADDR_CREDITS       = 8'h07;
  localparam logic [7:0] ADDR_FRAME_SIZE    = 8'h08;
  localparam logic [7:0] ADDR_FRAME_PICTURE = 8'h09;
  localparam logic [7:0] ADDR_FRAME_SLICES  = 8'h0A;
  localparam logic [7:0] ADDR_FRAME_COUNT   = 8'h0B;
  localparam logic [7:0] ADDR_ID            = 8'h0C;

  // slice i on display i div (NUM_SLICES/4)
  function automatic logic [MAP_BITS-1:0] map_reset_value();
    logic [MAP_BITS-1:0] value;
    value = '0;
    for (int i = 0; i < NUM_SLICES; i++) begin
      value[2*i +: 2] = 2'(i / (NUM_SLICES / 4));
    end
    return value;
  endfunction

  localparam logic [MAP_BITS-1:0] MAP_RESET = map_reset_value();

  logic        gated_clk;
  logic        clock_enable;

  logic [11:0] status;
  logic [3:0]  last_reject_cause;
  logic [15:0] accepted_frames;
  logic [15:0] rejected_frames;

  logic        write_ctrl;
  logic        write_bist_ctrl;
  logic        write_status;
  logic        write_map;
  logic        enable_blocked;
  logic        start_allowed;
  logic        enable_refused;
  logic        bist_refused;
  logic [11:0] status_set;
  logic [11:0] status_clear;
  logic [63:0] map_wide;
  logic [MAP_BITS-1:0] map_next;
  logic [31:0] read_value;
  logic [7:0]  metal_revision;

  // registers load only on an access or a status event. The gate also opens in reset because a
  // simulation that starts in reset must still load the reset values
  assign clock_enable = !rst_n
                     || access_valid
                     || bist_start
                     || bist_done
                     || frame_accepted
                     || (|frame_events)
                     || (|credit_overflow);

  ssp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // write decode
  assign write_ctrl      = access_valid && access_write && (access_addr == ADDR_CTRL);
  assign write_bist_ctrl = access_valid && access_write && (access_addr == ADDR_BIST_CTRL);
  assign write_status    = access_valid && access_write && (access_addr == ADDR_STATUS);
  assign write_map       = access_valid && access_write
                        && ((access_addr == ADDR_MAP_LO) || (access_addr == ADDR_MAP_HI));

  // enable and bist interlock, where bist_done marks the first cycle after bist_running falls
  assign enable_blocked = bist_running || bist_done || bist_start;
  assign start_allowed  = !cfg_enable && datapath_idle && !bist_running && !bist_start;
  assign enable_refused = write_ctrl && access_wdata[0] && enable_blocked;
  assign bist_refused   = write_bist_ctrl && access_wdata[0] && !start_allowed;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      if (write_ctrl) begin
        cfg_enable <= access_wdata[0] && !enable_blocked;
      end
      bist_start <= write_bist_ctrl && access_wdata[0] && start_allowed;
    end
  end

  // slice map, slices 16 and up in MAP_HI
  assign map_wide = 64'(cfg_map);

  always_comb begin
    for (int i = 0; i < NUM_SLICES; i++) begin
      if ((i >= 16) == (access_addr == ADDR_MAP_HI)) begin
        map_next[2*i +: 2] = access_wdata[2*(i % 16) +: 2];
      end else begin
        map_next[2*i +: 2] = cfg_map[2*i +: 2];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_map <= MAP_RESET;
    end else if (write_map) begin
      cfg_map <= map_next;
    end
  end

  // sticky status, a new event wins over a clear
  assign status_set = {credit_overflow, bist_done, bist_refused, enable_refused, frame_events};

  assign status_clear = write_status ? access_wdata[11:0] : 12'b0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // frame statistics
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_reject_cause <= '0;
      accepted_frames   <= '0;
      rejected_frames   <= '0;
    end else begin
      if (frame_events[0]) begin
        last_reject_cause <= reject_cause;
        rejected_frames   <= rejected_frames + 16'd1;
      end
      if (frame_accepted) begin
        accepted_frames <= accepted_frames + 16'd1;
      end
    end
  end

  // identification
  ssp_metal_revision #(
    .REVISION (ssp_release_pkg::METAL_REVISION)
  ) u_metal_revision (
    .revision (metal_revision)
  );

  // read
  always_comb begin
    case (access_addr)
      ADDR_CTRL:          read_value = {31'b0, cfg_enable};
      ADDR_STATUS:        read_value = {20'b0, status};
      ADDR_STATE:         read_value = {23'b0, bist_pass, last_reject_cause, in_frame, bist_running,
                                        datapath_idle, cfg_enable};
      ADDR_MAP_LO:        read_value = map_wide[31:0];
      ADDR_MAP_HI:        read_value = map_wide[63:32];
      ADDR_BIST_RESULT:   read_value = {20'b0, bist_result};
      ADDR_CREDITS:       read_value = credit_count;
      ADDR_FRAME_SIZE:    read_value = {frame_slice_width, frame_chunk_size};
      ADDR_FRAME_PICTURE: read_value = {frame_pic_height, frame_pic_width};
      ADDR_FRAME_SLICES:  read_value = {8'(NUM_SLICES),
                                        1'b0, display_slices[3],
                                        1'b0, display_slices[2],
                                        1'b0, display_slices[1],
                                        1'b0, display_slices[0],
                                        3'b0, frame_slices};
      ADDR_FRAME_COUNT:   read_value = {rejected_frames, accepted_frames};
      ADDR_ID:            read_value = {BLOCK_CODE, RELEASE, metal_revision};
      default:            read_value = 32'b0;
    endcase
  end

  // held until the next access, which the register port relies on
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_rdata <= '0;
    end else if (access_valid) begin
      access_rdata <= read_value;
    end
  end

endmodule
