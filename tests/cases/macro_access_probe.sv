module macro_access_check;

  bind `SSP_MACRO macro_access_probe probe (.*);
  bind sg13g2_slgcp_1 macro_access_capture_probe capture_probe (.*);

  // core_clk's period and the edges from a macro's read to its capture register's load
  real period = 7.299;
  int read_cycles = 1;

  // for each macro, bit 3 * display + bank, the times at which its capture register must load
  realtime due [12][$];
  bit read_seen [12];
  int loads [12];
  int early [12];
  int missed [12];

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("read_cycles=%d", read_cycles));
  end

  function automatic void note_read(int index, realtime at);
    due[index].push_back(at + read_cycles * period);
    read_seen[index] = 1;
  endfunction

  // A capture gate opens in reset too, so its pulses count once its macro has been read.
  function automatic void note_load(int index, realtime at);
    if (!read_seen[index]) return;
    while (due[index].size() && due[index][0] < at - 0.25 * period) begin
      void'(due[index].pop_front());
      missed[index]++;
    end
    if (due[index].size() && due[index][0] <= at + 0.25 * period) begin
      void'(due[index].pop_front());
      loads[index]++;
    end else begin
      early[index]++;
    end
  endfunction

  // display and bank from a path through u_buffer_D and the bank's own name
  function automatic int macro_index(string path, string bank_prefix);
    int display = -1;
    int bank = -1;
    for (int at = 0; at + bank_prefix.len() < path.len(); at++) begin
      if (path.substr(at, at + 8) == "u_buffer_") display = path[at + 9] - "0";
      if (path.substr(at, at + bank_prefix.len() - 1) == bank_prefix) bank = path[at + bank_prefix.len()] - "0";
    end
    return display >= 0 && bank >= 0 ? 3 * display + bank : -1;
  endfunction

  final begin
    for (int index = 0; index < 12; index++) begin
      for (int at = 0; at < due[index].size(); at++) if (due[index][at] < $realtime - 0.25 * period) missed[index]++;
      $display("MACRO CAPTURE display %0d bank %0d loads %0d early %0d missed %0d", index / 3, index % 3,
               loads[index], early[index], missed[index]);
    end
  end

endmodule

module macro_access_probe (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN
);

  int reads = 0;
  int writes = 0;
  int both = 0;
  int back_to_back = 0;
  int index = -1;
  realtime last_read = -1.0;

  initial index = macro_access_check.macro_index($sformatf("%m"), "u_bank_");

  // Accesses at the clock edges that the macro samples, on either port. The macro's clock is gated, so reads on
  // two consecutive edges are found by their distance in time.
  always @(posedge A_CLK) begin
    automatic bit functional = A_BIST_EN === 1'b0 && A_MEN === 1'b1;
    automatic bit bist = A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1;
    automatic bit read = functional ? A_REN === 1'b1 : bist && A_BIST_REN === 1'b1;
    automatic bit write = functional ? A_WEN === 1'b1 : bist && A_BIST_WEN === 1'b1;
    if (read && write) both++;
    else if (write) writes++;
    else if (read) reads++;
    if (read) begin
      if (last_read >= 0 && $realtime - last_read < 1.5 * macro_access_check.period) back_to_back++;
      last_read = $realtime;
      if (index >= 0) macro_access_check.note_read(index, $realtime);
    end
  end

  final
    $display("MACRO ACCESS %m reads %0d writes %0d both %0d back_to_back %0d", reads, writes, both, back_to_back);

endmodule

// on every clock gate cell, of which those of the capture registers count their pulses
module macro_access_capture_probe (
  input logic GCLK
);

  int index = -1;

  initial index = macro_access_check.macro_index($sformatf("%m"), "u_clock_gate_capture_");

  always @(posedge GCLK) begin
    if (index >= 0) macro_access_check.note_load(index, $realtime);
  end

endmodule
