module ssp_chunk_buffer (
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

  output logic [9:0]  ring_words,
  output logic [2:0]  busy_banks,
  output logic        pps_ready,

  input  logic        read_valid,
  input  logic [1:0]  read_bank,
  input  logic [7:0]  read_row,
  output logic [63:0] capture_0,
  output logic [63:0] capture_1,
  output logic [63:0] capture_2,

  input  logic        bist_select,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [2:0]  bist_fail
);

  logic             gated_clk;
  logic             gate_enable;
  logic             capture_pending;

  logic [2:0]       bank_write;
  logic [2:0][7:0]  bank_row;
  logic [2:0][63:0] bank_data;
  logic [2:0]       bank_read;
  logic [2:0]       macro_enable;
  logic [2:0][7:0]  macro_addr;
  logic [2:0][63:0] read_data;

  logic [2:0]       sram_bist_enable;
  logic [2:0]       sram_bist_memory_enable;
  logic [2:0]       sram_bist_write;
  logic [2:0]       sram_bist_read;
  logic [2:0][7:0]  sram_bist_addr;
  logic [2:0][63:0] sram_bist_data;
  logic [2:0]       collar_busy;

  ssp_chunk_writer u_writer (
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

  // buffer and read side clock
  assign gate_enable = !rst_n | (|bank_write) | read_valid | capture_pending | bist_select | bist_clear | (|collar_busy);

  ssp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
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
    .clk                (gated_clk),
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
    .clk                (gated_clk),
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
    .clk                (gated_clk),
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

  // capture registers
  // these load A_DOUT at every edge of the gated clock. A_DOUT holds the last read until the
  // next read of its macro, so this equals a load after each read and keeps any mux off A_DOUT.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_0       <= 64'd0;
      capture_1       <= 64'd0;
      capture_2       <= 64'd0;
      capture_pending <= 1'b0;
    end else begin
      capture_0       <= read_data[0];
      capture_1       <= read_data[1];
      capture_2       <= read_data[2];
      capture_pending <= (|bank_read) | (|(sram_bist_memory_enable & sram_bist_read));
    end
  end

  // memory BIST collars
  ssp_mbist_collar u_collar_0 (
    .clk                     (gated_clk),
    .rst_n                   (rst_n),
    .bist_select             (bist_select),
    .bist_access             (bist_access),
    .bist_write              (bist_write),
    .bist_read               (bist_read),
    .bist_addr               (bist_addr),
    .bist_data               (bist_data),
    .bist_check              (bist_check),
    .bist_expect             (bist_expect),
    .bist_clear              (bist_clear),
    .capture                 (capture_0),
    .sram_bist_enable        (sram_bist_enable[0]),
    .sram_bist_memory_enable (sram_bist_memory_enable[0]),
    .sram_bist_write         (sram_bist_write[0]),
    .sram_bist_read          (sram_bist_read[0]),
    .sram_bist_addr          (sram_bist_addr[0]),
    .sram_bist_data          (sram_bist_data[0]),
    .busy                    (collar_busy[0]),
    .fail                    (bist_fail[0])
  );

  ssp_mbist_collar u_collar_1 (
    .clk                     (gated_clk),
    .rst_n                   (rst_n),
    .bist_select             (bist_select),
    .bist_access             (bist_access),
    .bist_write              (bist_write),
    .bist_read               (bist_read),
    .bist_addr               (bist_addr),
    .bist_data               (bist_data),
    .bist_check              (bist_check),
    .bist_expect             (bist_expect),
    .bist_clear              (bist_clear),
    .capture                 (capture_1),
    .sram_bist_enable        (sram_bist_enable[1]),
    .sram_bist_memory_enable (sram_bist_memory_enable[1]),
    .sram_bist_write         (sram_bist_write[1]),
    .sram_bist_read          (sram_bist_read[1]),
    .sram_bist_addr          (sram_bist_addr[1]),
    .sram_bist_data          (sram_bist_data[1]),
    .busy                    (collar_busy[1]),
    .fail                    (bist_fail[1])
  );

  ssp_mbist_collar u_collar_2 (
    .clk                     (gated_clk),
    .rst_n                   (rst_n),
    .bist_select             (bist_select),
    .bist_access             (bist_access),
    .bist_write              (bist_write),
    .bist_read               (bist_read),
    .bist_addr               (bist_addr),
    .bist_data               (bist_data),
    .bist_check              (bist_check),
    .bist_expect             (bist_expect),
    .bist_clear              (bist_clear),
    .capture                 (capture_2),
    .sram_bist_enable        (sram_bist_enable[2]),
    .sram_bist_memory_enable (sram_bist_memory_enable[2]),
    .sram_bist_write         (sram_bist_write[2]),
    .sram_bist_read          (sram_bist_read[2]),
    .sram_bist_addr          (sram_bist_addr[2]),
    .sram_bist_data          (sram_bist_data[2]),
    .busy                    (collar_busy[2]),
    .fail                    (bist_fail[2])
  );

  // access rules
  assert property (@(posedge clk) disable iff (!rst_n) (bank_write & bank_read) == 3'b000);

  assert property (@(posedge clk) disable iff (!rst_n) !bist_select || macro_enable == 3'b000);

  // no access in the cycles before and after A_BIST_EN changes
  assert property (@(posedge clk) disable iff (!rst_n)
    bist_select == sram_bist_enable[0] || (macro_enable == 3'b000 && sram_bist_memory_enable == 3'b000));

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(bist_select != sram_bist_enable[0]) !== 1'b1 || (macro_enable == 3'b000 && sram_bist_memory_enable == 3'b000));

endmodule
