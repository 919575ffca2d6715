module ssp_chunk_buffer #(
  parameter int RING_ROWS       = 250,
  parameter int ROW_BITS        = 8,
  parameter int RING_COUNT_BITS = 10,
  parameter int READ_CYCLES     = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic [2:0]  write_first,
  input  logic [3:0]  write_count,
  input  logic        write_line_end,
  input  logic        pps_write,
  input  logic [3:0]  pps_index,
  input  logic [63:0] pps_data,
  input  logic [15:0] pps_width,
  output logic        writer_idle,

  output logic [RING_COUNT_BITS-1:0] ring_words,
  output logic [2:0]  busy_banks,
  output logic        pps_ready,

  input  logic        read_valid,
  input  logic [1:0]  read_bank,
  input  logic [ROW_BITS-1:0] read_row,
  output logic [63:0] capture_0,
  output logic [63:0] capture_1,
  output logic [63:0] capture_2,

  input  logic        bist_select,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [ROW_BITS-1:0] bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [2:0]  bist_fail
);

  logic             macro_clk;
  logic             flags_clk;
  logic [2:0]       capture_clk;
  logic             collar_clk;
  logic             macro_load;
  logic             flags_load;
  logic             collar_load;
  logic [2:0]       read_done;
  logic [2:0]       read_done_next;
  logic [2:0]       read_window;
  logic             read_pending;
  logic [2:0]       bist_bank_read;

  logic [2:0]       bank_write;
  logic [2:0][ROW_BITS-1:0] bank_row;
  logic [2:0][63:0] bank_data;
  logic [2:0]       bank_read;
  logic [2:0]       macro_enable;
  logic [2:0][ROW_BITS-1:0] macro_addr;
  logic [2:0][63:0] read_data;

  logic [2:0]       sram_bist_enable;
  logic [2:0]       sram_bist_memory_enable;
  logic [2:0]       sram_bist_write;
  logic [2:0]       sram_bist_read;
  logic [2:0][ROW_BITS-1:0] sram_bist_addr;
  logic [2:0][63:0] sram_bist_data;
  logic [2:0]       collar_busy;
  logic             collar_write;
  logic             collar_read;
  logic [ROW_BITS-1:0] collar_addr;
  logic             collar_data;
  logic             collar_expect;
  logic [2:0]       collar_changing;

  ssp_chunk_writer #(
    .RING_ROWS       (RING_ROWS),
    .ROW_BITS        (ROW_BITS),
    .RING_COUNT_BITS (RING_COUNT_BITS)
  ) u_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_first    (write_first),
    .write_count    (write_count),
    .write_line_end (write_line_end),
    .pps_write      (pps_write),
    .pps_index      (pps_index),
    .pps_data       (pps_data),
    .pps_width      (pps_width),
    .bank_write     (bank_write),
    .bank_row       (bank_row),
    .bank_data      (bank_data),
    .busy_banks     (busy_banks),
    .ring_words     (ring_words),
    .pps_ready      (pps_ready),
    .writer_idle    (writer_idle)
  );

  // register group clocks
  // The macros are clocked on the cycles that access them, and in BIST while their collars are busy.
  // A bank's capture gate opens on the edge after that bank was read, functionally or by BIST, and with a
  // two-cycle read one edge later.
  assign bist_bank_read = sram_bist_memory_enable & sram_bist_read;
  assign macro_load     = (|bank_write) | read_valid | bist_select | (|collar_busy);
  assign flags_load     = read_valid | (|bist_bank_read) | (|read_done) | read_pending;
  assign collar_load    = bist_select | bist_clear | (|collar_busy);

  ssp_clock_gate u_clock_gate_macros (
    .clk         (clk),
    .enable      (!rst_n | macro_load),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  ssp_clock_gate u_clock_gate_flags (
    .clk         (clk),
    .enable      (!rst_n | flags_load),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  ssp_clock_gate u_clock_gate_capture_0 (
    .clk         (clk),
    .enable      (!rst_n | read_done[0]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk[0])
  );

  ssp_clock_gate u_clock_gate_capture_1 (
    .clk         (clk),
    .enable      (!rst_n | read_done[1]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk[1])
  );

  ssp_clock_gate u_clock_gate_capture_2 (
    .clk         (clk),
    .enable      (!rst_n | read_done[2]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk[2])
  );

  ssp_clock_gate u_clock_gate_collars (
    .clk         (clk),
    .enable      (!rst_n | collar_load),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // functional macro pins
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      bank_read[bank]    = read_valid && read_bank == 2'(bank);
      macro_enable[bank] = bank_write[bank] | bank_read[bank];
      macro_addr[bank]   = bank_read[bank] ? read_row : bank_row[bank];
    end
  end

  ssp_sram u_bank_0 (
    .clk                (macro_clk),
    .enable             (macro_enable[0]),
    .write              (bank_write[0]),
    .read               (bank_read[0]),
    .addr               (macro_addr[0]),
    .write_data         (bank_data[0]),
    .read_data          (read_data[0]),
    .bist_enable        (sram_bist_enable[0]),
    .bist_memory_enable (sram_bist_memory_enable[0]),
    .bist_write         (sram_bist_write[0]),
    .bist_read          (sram_bist_read[0]),
    .bist_addr          (sram_bist_addr[0]),
    .bist_write_data    (sram_bist_data[0])
  );

  ssp_sram u_bank_1 (
    .clk                (macro_clk),
    .enable             (macro_enable[1]),
    .write              (bank_write[1]),
    .read               (bank_read[1]),
    .addr               (macro_addr[1]),
    .write_data         (bank_data[1]),
    .read_data          (read_data[1]),
    .bist_enable        (sram_bist_enable[1]),
    .bist_memory_enable (sram_bist_memory_enable[1]),
    .bist_write         (sram_bist_write[1]),
    .bist_read          (sram_bist_read[1]),
    .bist_addr          (sram_bist_addr[1]),
    .bist_write_data    (sram_bist_data[1])
  );

  ssp_sram u_bank_2 (
    .clk                (macro_clk),
    .enable             (macro_enable[2]),
    .write              (bank_write[2]),
    .read               (bank_read[2]),
    .addr               (macro_addr[2]),
    .write_data         (bank_data[2]),
    .read_data          (read_data[2]),
    .bist_enable        (sram_bist_enable[2]),
    .bist_memory_enable (sram_bist_memory_enable[2]),
    .bist_write         (sram_bist_write[2]),
    .bist_read          (sram_bist_read[2]),
    .bist_addr          (sram_bist_addr[2]),
    .bist_write_data    (sram_bist_data[2])
  );

  // read flags
  // A_DOUT of a two-cycle read settles only in the second cycle after the macro samples the read, so
  // the flag waits one edge in read_wait before it opens the capture gate.
  if (READ_CYCLES == 2) begin : g_read_wait
    logic [2:0] read_wait;

    always_ff @(posedge flags_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_wait <= 3'b000;
      end else begin
        read_wait <= bank_read | bist_bank_read;
      end
    end

    assign read_done_next = read_wait;
    assign read_window    = read_wait | read_done;
    assign read_pending   = |read_wait;
  end else begin : g_read_once
    assign read_done_next = bank_read | bist_bank_read;
    assign read_window    = read_done;
    assign read_pending   = 1'b0;
  end

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 3'b000;
    end else begin
      read_done <= read_done_next;
    end
  end

  // capture registers
  // These load A_DOUT with no load mux, which keeps any logic off A_DOUT. A_DOUT holds the last read
  // until the next read of its macro, so a load on the edge after each read is enough.
  always_ff @(posedge capture_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      capture_0 <= 64'd0;
    end else begin
      capture_0 <= read_data[0];
    end
  end

  always_ff @(posedge capture_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      capture_1 <= 64'd0;
    end else begin
      capture_1 <= read_data[1];
    end
  end

  always_ff @(posedge capture_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      capture_2 <= 64'd0;
    end else begin
      capture_2 <= read_data[2];
    end
  end

  // memory BIST collars
  // The BIST bus is shared by the four displays, so a display's collars take it only while the
  // display is selected and hold zeros otherwise. The expected value is kept only with a check.
  assign collar_write  = bist_write & bist_select;
  assign collar_read   = bist_read & bist_select;
  assign collar_addr   = bist_addr & {ROW_BITS{bist_select}};
  assign collar_data   = bist_data & bist_select;
  assign collar_expect = bist_expect & bist_access & bist_check;

  ssp_mbist_collar #(
    .ROW_BITS    (ROW_BITS),
    .READ_CYCLES (READ_CYCLES)
  ) u_collar_0 (
    .clk                     (collar_clk),
    .rst_n                   (rst_n),
    .bist_select             (bist_select),
    .bist_access             (bist_access),
    .bist_write              (collar_write),
    .bist_read               (collar_read),
    .bist_addr               (collar_addr),
    .bist_data               (collar_data),
    .bist_check              (bist_check),
    .bist_expect             (collar_expect),
    .bist_clear              (bist_clear),
    .capture                 (capture_0),
    .sram_bist_enable        (sram_bist_enable[0]),
    .sram_bist_memory_enable (sram_bist_memory_enable[0]),
    .sram_bist_write         (sram_bist_write[0]),
    .sram_bist_read          (sram_bist_read[0]),
    .sram_bist_addr          (sram_bist_addr[0]),
    .sram_bist_data          (sram_bist_data[0]),
    .busy                    (collar_busy[0]),
    .fail                    (bist_fail[0]),
    .changing                (collar_changing[0])
  );

  ssp_mbist_collar #(
    .ROW_BITS    (ROW_BITS),
    .READ_CYCLES (READ_CYCLES)
  ) u_collar_1 (
    .clk                     (collar_clk),
    .rst_n                   (rst_n),
    .bist_select             (bist_select),
    .bist_access             (bist_access),
    .bist_write              (collar_write),
    .bist_read               (collar_read),
    .bist_addr               (collar_addr),
    .bist_data               (collar_data),
    .bist_check              (bist_check),
    .bist_expect             (collar_expect),
    .bist_clear              (bist_clear),
    .capture                 (capture_1),
    .sram_bist_enable        (sram_bist_enable[1]),
    .sram_bist_memory_enable (sram_bist_memory_enable[1]),
    .sram_bist_write         (sram_bist_write[1]),
    .sram_bist_read          (sram_bist_read[1]),
    .sram_bist_addr          (sram_bist_addr[1]),
    .sram_bist_data          (sram_bist_data[1]),
    .busy                    (collar_busy[1]),
    .fail                    (bist_fail[1]),
    .changing                (collar_changing[1])
  );

  ssp_mbist_collar #(
    .ROW_BITS    (ROW_BITS),
    .READ_CYCLES (READ_CYCLES)
  ) u_collar_2 (
    .clk                     (collar_clk),
    .rst_n                   (rst_n),
    .bist_select             (bist_select),
    .bist_access             (bist_access),
    .bist_write              (collar_write),
    .bist_read               (collar_read),
    .bist_addr               (collar_addr),
    .bist_data               (collar_data),
    .bist_check              (bist_check),
    .bist_expect             (collar_expect),
    .bist_clear              (bist_clear),
    .capture                 (capture_2),
    .sram_bist_enable        (sram_bist_enable[2]),
    .sram_bist_memory_enable (sram_bist_memory_enable[2]),
    .sram_bist_write         (sram_bist_write[2]),
    .sram_bist_read          (sram_bist_read[2]),
    .sram_bist_addr          (sram_bist_addr[2]),
    .sram_bist_data          (sram_bist_data[2]),
    .busy                    (collar_busy[2]),
    .fail                    (bist_fail[2]),
    .changing                (collar_changing[2])
  );

  // access rules
  assert property (@(posedge clk) disable iff (!rst_n) (bank_write & bank_read) == 3'b000);

  assert property (@(posedge clk) disable iff (!rst_n) !bist_select || macro_enable == 3'b000);

  // no access in the cycles before and after A_BIST_EN changes
  assert property (@(posedge clk) disable iff (!rst_n)
    bist_select == sram_bist_enable[0] || (macro_enable == 3'b000 && sram_bist_memory_enable == 3'b000));

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(bist_select != sram_bist_enable[0]) !== 1'b1 || (macro_enable == 3'b000 && sram_bist_memory_enable == 3'b000));

  // each group's gate is open whenever a register behind it would change
  assert property (@(posedge clk) disable iff (!rst_n) macro_load || (macro_enable == 3'b000 && sram_bist_memory_enable == 3'b000));

  assert property (@(posedge clk) disable iff (!rst_n) flags_load || read_done_next == read_done);

  assert property (@(posedge clk) disable iff (!rst_n) collar_load || collar_changing == 3'b000);

  // A capture register takes A_DOUT, which keeps its word across a core reset and changes only after a read, in
  // the first cycle after it or, with a two-cycle read, in either of the two.
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) !== 1'b1 || !$changed(read_data[0]) || read_window[0]);

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) !== 1'b1 || !$changed(read_data[1]) || read_window[1]);

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) !== 1'b1 || !$changed(read_data[2]) || read_window[2]);

  // two-cycle read
  // The capture registers are timed over two cycles from A_CLK, which holds only while no bank is read on
  // the edge after a read of it and A_DOUT does not change in between.
  if (READ_CYCLES == 2) begin : g_read_checks
    logic [2:0] macro_read;

    assign macro_read = bank_read | bist_bank_read;

    assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) !== 1'b1 || (macro_read & $past(macro_read)) == 3'b000);

    assert property (@(posedge clk) disable iff (!rst_n) (sram_bist_memory_enable & sram_bist_write & sram_bist_read) == 3'b000);

    assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n, 2) !== 1'b1 || read_done == $past(macro_read, 2));
  end

endmodule
