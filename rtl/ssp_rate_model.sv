module ssp_rate_model #(
  parameter int DISPLAY_LIMIT = 4,
  parameter int RANK_BITS     = 2,
  parameter int CHUNK_BITS    = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  output logic                 in_ready,
  output logic                 capacity_full,

  input  logic                 hold_if_accepted,
  input  logic                 hold_if_idle,
  input  logic                 lines_if_accepted,
  input  logic                 lines_if_idle,
  input  logic                 write_if_accepted,
  input  logic                 write_if_idle,
  input  logic                 write_now,
  input  logic [1:0]           write_display_first,
  input  logic [RANK_BITS-1:0] write_rank_first,
  input  logic [3:0]           write_bytes_first,
  input  logic [1:0]           write_display_second,
  input  logic [RANK_BITS-1:0] write_rank_second,
  input  logic [3:0]           write_bytes_second,
  input  logic [3:0][2:0]      passed_if_written,
  input  logic [3:0][2:0]      passed_if_held,

  input  logic [CHUNK_BITS-1:0] chunk_size,
  input  logic [3:0][2:0]      display_slices,
  input  logic                 config_load,
  input  logic [CHUNK_BITS-1:0] load_chunk_size,

  input  logic [3:0][DISPLAY_LIMIT-1:0][3:0] drain_bytes
);

  // room for two chunks of a slice
  localparam int ROOM_BITS = CHUNK_BITS + 1;

  logic                                        model_clk;
  logic                                        model_enable;
  logic                                        drain_any;
  logic [3:0][DISPLAY_LIMIT-1:0][ROOM_BITS-1:0] room;
  logic [3:0][DISPLAY_LIMIT-1:0][ROOM_BITS-1:0] room_if_written;
  logic [3:0][DISPLAY_LIMIT-1:0][ROOM_BITS-1:0] room_if_held;
  logic [3:0][DISPLAY_LIMIT-1:0][3:0]          written;
  logic [3:0][DISPLAY_LIMIT-1:0][4:0]          drained;
  logic [3:0][DISPLAY_LIMIT-1:0]               short_if_written;
  logic [3:0][DISPLAY_LIMIT-1:0]               short_if_held;
  logic                                        writes_if_accepted;
  logic                                        full_if_accepted;
  logic                                        full_if_idle;
  logic                                        lines_if_valid;
  logic                                        stall_if_accepted;
  logic                                        stall_if_idle;

  // clock gate
  assign drain_any = |drain_bytes;
  assign model_enable = !rst_n | write_now | drain_any | config_load;

  ssp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (model_enable),
    .test_enable (scan_en),
    .gated_clk   (model_clk)
  );

  // bytes written and drained per slice, by display and local rank
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int r = 0; r < DISPLAY_LIMIT; r++) begin
        logic hit_first;
        logic hit_second;
        hit_first = write_display_first == 2'(d) && write_rank_first == RANK_BITS'(r);
        hit_second = write_display_second == 2'(d) && write_rank_second == RANK_BITS'(r);
        written[d][r] = (hit_first ? write_bytes_first : 4'd0) | (hit_second ? write_bytes_second : 4'd0);
        drained[d][r] = {1'b0, drain_bytes[d][r]};
      end
    end
  end

  // stall flags, room left below one word
  // The late drain counts meet only a short compare, because room below
  // 16 bytes is decided from the registered count alone. A slice that the
  // line has already passed takes no bytes before the next line, so it
  // does not stall the words of the slices after it.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int r = 0; r < DISPLAY_LIMIT; r++) begin
        logic              active;
        logic              low;
        logic signed [6:0] need_written;
        logic signed [6:0] need_held;
        active = 3'(r) < display_slices[d];
        low = room[d][r][ROOM_BITS-1:4] == '0;
        need_written = 7'sd8 + $signed({3'b0, written[d][r]}) - $signed({2'b0, drained[d][r]});
        need_held = 7'sd8 - $signed({2'b0, drained[d][r]});
        short_if_written[d][r] = active & low & (3'(r) >= passed_if_written[d])
                               & ($signed({3'b0, room[d][r][3:0]}) < need_written);
        short_if_held[d][r] = active & low & (3'(r) >= passed_if_held[d])
                            & ($signed({3'b0, room[d][r][3:0]}) < need_held);
      end
    end
  end

  assign writes_if_accepted = write_if_idle | (in_ready & write_if_accepted);
  assign full_if_accepted = writes_if_accepted ? |short_if_written : |short_if_held;
  assign full_if_idle = write_if_idle ? |short_if_written : |short_if_held;

  // Capacity counts only when the word after the edge can write slice bytes, so discarded words and
  // the PPS words after the in_sof word are never held for it.
  assign lines_if_valid = in_ready ? lines_if_accepted : lines_if_idle;
  assign stall_if_accepted = (full_if_accepted & lines_if_valid) | (in_ready ? hold_if_accepted : hold_if_idle);
  assign stall_if_idle = (full_if_idle & lines_if_idle) | hold_if_idle;

  // stall flop, ungated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      capacity_full <= 1'b0;
    end else begin
      in_ready <= ~(in_valid ? stall_if_accepted : stall_if_idle);
      capacity_full <= in_valid ? full_if_accepted : full_if_idle;
    end
  end

  // room counters, reloaded to 2 x chunk_size when a new configuration is applied
  // Both next values are formed from registered state and the drains, so that write_now, which
  // carries in_valid, only selects between them at the register. The late byte counts pass a
  // five-bit add, whose carry or borrow selects the upper bits stepped from the register.
  function automatic logic [ROOM_BITS-1:0] step_room(input logic [ROOM_BITS-1:0] value, input logic signed [5:0] change);
    logic signed [5:0] low;
    low = $signed({2'b00, value[3:0]}) + change;
    if (low[5]) begin
      step_room = {value[ROOM_BITS-1:4] - (ROOM_BITS - 4)'(1), low[3:0]};
    end else if (low[4]) begin
      step_room = {value[ROOM_BITS-1:4] + (ROOM_BITS - 4)'(1), low[3:0]};
    end else begin
      step_room = {value[ROOM_BITS-1:4], low[3:0]};
    end
  endfunction

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int r = 0; r < DISPLAY_LIMIT; r++) begin
        logic signed [5:0] written_change;
        logic signed [5:0] held_change;
        written_change = $signed({1'b0, drained[d][r]}) - $signed({2'b00, written[d][r]});
        held_change = $signed({1'b0, drained[d][r]});
        room_if_written[d][r] = step_room(room[d][r], written_change);
        room_if_held[d][r] = step_room(room[d][r], held_change);
      end
    end
  end

  always_ff @(posedge model_clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= '0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        for (int r = 0; r < DISPLAY_LIMIT; r++) begin
          if (config_load) begin
            room[d][r] <= {load_chunk_size, 1'b0};
          end else if (write_now) begin
            room[d][r] <= room_if_written[d][r];
          end else begin
            room[d][r] <= room_if_held[d][r];
          end
        end
      end
    end
  end

  // fullness follows written and drained bytes, and stays within capacity
  for (genvar d = 0; d < 4; d++) begin : g_display_checks
    for (genvar r = 0; r < DISPLAY_LIMIT; r++) begin : g_slice_checks
      logic [ROOM_BITS-1:0] fullness;
      assign fullness = {chunk_size, 1'b0} - room[d][r];

      assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n) !== 1'b1
        || fullness == $past(fullness + (write_now ? ROOM_BITS'(written[d][r]) : '0) - ROOM_BITS'(drained[d][r])));

      assert property (@(posedge clk) disable iff (!rst_n)
        room[d][r] <= {chunk_size, 1'b0});
    end
  end

endmodule
