module ssp_mbist_collar #(
  parameter int ROW_BITS    = 8,
  parameter int READ_CYCLES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_select,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [ROW_BITS-1:0] bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,

  input  logic [63:0] capture,

  output logic        sram_bist_enable,
  output logic        sram_bist_memory_enable,
  output logic        sram_bist_write,
  output logic        sram_bist_read,
  output logic [ROW_BITS-1:0] sram_bist_addr,
  output logic [63:0] sram_bist_data,

  output logic        busy,
  output logic        fail,
  output logic        changing
);

  // The compare waits for the operation register, the macro's read cycles and the capture register.
  localparam int CHECK_DELAY = READ_CYCLES + 2;

  logic                     pattern;
  logic [CHECK_DELAY-1:0]   check_delay;
  logic [CHECK_DELAY-1:0]   expect_delay;
  logic                     mismatch;
  logic [ROW_BITS+6:0]      operation_next;
  logic [2*CHECK_DELAY-1:0] delay_next;
  logic                     fail_next;

  // operation register at the macro pins
  assign operation_next = {bist_select, bist_access & (bist_write | bist_read), bist_write, bist_read, bist_addr,
                           bist_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_enable        <= 1'b0;
      sram_bist_memory_enable <= 1'b0;
      sram_bist_write         <= 1'b0;
      sram_bist_read          <= 1'b0;
      sram_bist_addr          <= '0;
      pattern                 <= 1'b0;
    end else begin
      {sram_bist_enable, sram_bist_memory_enable, sram_bist_write, sram_bist_read, sram_bist_addr, pattern}
        <= operation_next;
    end
  end

  assign sram_bist_data = {64{pattern}};

  // expected value, aligned with the capture register
  assign delay_next = {check_delay[CHECK_DELAY-2:0], bist_access & bist_check, expect_delay[CHECK_DELAY-2:0], bist_expect};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_delay  <= '0;
      expect_delay <= '0;
    end else begin
      {check_delay, expect_delay} <= delay_next;
    end
  end

  assign mismatch = |(capture ^ {64{expect_delay[CHECK_DELAY-1]}});

  // sticky fail flag
  assign fail_next = !bist_clear && (fail || (check_delay[CHECK_DELAY-1] && mismatch));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else begin
      fail <= fail_next;
    end
  end

  assign busy = sram_bist_enable | sram_bist_memory_enable | (|check_delay);

  // for the gate check of the buffer
  assign changing = {operation_next, delay_next, fail_next}
                    != {sram_bist_enable, sram_bist_memory_enable, sram_bist_write, sram_bist_read, sram_bist_addr,
                        pattern, check_delay, expect_delay, fail};

endmodule
