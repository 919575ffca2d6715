module ssp_display_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ssp_model_pkg::*;
  import ssp_bench_pkg::*;

  localparam real REG_PERIOD = 40.0;

  // An in_sof is presented only this many core cycles after the last CTRL or MAP write was
  // acknowledged, as in the main testbench.
  localparam int SOF_WINDOW = 12;

  // clocks and resets
  real core_period = 7.299;
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 1;
  logic reg_rst_n = 1;

  // input stream
  logic in_valid = 0;
  logic [63:0] in_data = 0;
  logic in_sof = 0;
  logic in_eol = 0;
  logic in_ready;

  // output streams
  logic out_credit [DISPLAYS];
  logic out_valid [DISPLAYS];
  logic [31:0] out_data [DISPLAYS];
  logic out_last [DISPLAYS];

  // register port
  logic reg_req = 0;
  logic reg_we = 0;
  logic [7:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic test_mode = 0;
  logic [7:0] scan_out;

`ifdef MUTAREX_SSP_WIDE
  mutarex_ssp_wide dut (
`else
  mutarex_ssp dut (
`endif
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_sof(in_sof),
    .in_eol(in_eol),
    .in_ready(in_ready),
    .out0_credit(out_credit[0]),
    .out0_valid(out_valid[0]),
    .out0_data(out_data[0]),
    .out0_last(out_last[0]),
    .out1_credit(out_credit[1]),
    .out1_valid(out_valid[1]),
    .out1_data(out_data[1]),
    .out1_last(out_last[1]),
    .out2_credit(out_credit[2]),
    .out2_valid(out_valid[2]),
    .out2_data(out_data[2]),
    .out2_last(out_last[2]),
    .out3_credit(out_credit[3]),
    .out3_valid(out_valid[3]),
    .out3_data(out_data[3]),
    .out3_last(out_last[3]),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // link layer, one per display
  int link_delay_min [DISPLAYS] = '{default: 4};
  int link_delay_max [DISPLAYS] = '{default: 4};
  logic link_hold [DISPLAYS] = '{default: 0};
  int link_extra [DISPLAYS] = '{default: 0};
  int link_granted [DISPLAYS];
  int link_received [DISPLAYS];
  int link_dropped [DISPLAYS];
  int link_pending [DISPLAYS];

  for (genvar d = 0; d < DISPLAYS; d++) begin : links
    ssp_link_model #(.DISPLAY(d)) link (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .valid(out_valid[d] === 1'b1),
      .credit(out_credit[d]),
      .delay_min(link_delay_min[d]),
      .delay_max(link_delay_max[d]),
      .hold(link_hold[d]),
      .extra_requested(link_extra[d]),
      .granted(link_granted[d]),
      .received(link_received[d]),
      .dropped(link_dropped[d]),
      .pending(link_pending[d])
    );
  end

  design_model_t model = new();
  string test_name = "one_display";
  int seed = 1;
  int active_display = 0;
  int num_slices = 16;
  longint watchdog_cycles = 400000;

  // clocks
  initial begin
    longint high_ps;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.299;
    high_ps = longint'(core_period * 500.0);
    forever begin
      #(core_period - real'(high_ps) / 1000.0);
      core_clk = 1;
      #(real'(high_ps) / 1000.0);
      core_clk = 0;
    end
  end

  initial begin
    #1.3;
    forever begin
      reg_clk = 1;
      #(REG_PERIOD / 2);
      reg_clk = 0;
      #(REG_PERIOD / 2);
    end
  end

  // core-side monitor
  longint cycle = 0;
  int release_edges = 0;
  bit core_reset_applied = 0;
  bit word_taken = 0;
  bit line_taken = 0;
  bit measuring = 0;
  longint measured_words = 0;
  longint first_word_cycle = -1;
  longint last_word_cycle = -1;
  longint words_accepted = 0;
  int stall_cycles = 0;
  bit [32:0] received_words [DISPLAYS][$];
  longint received_cycle [DISPLAYS][$];
  int packet_count [DISPLAYS] = '{default: 0};
  int word_count [DISPLAYS] = '{default: 0};

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n) release_edges++;
    else release_edges = 0;
    if (cycle > watchdog_cycles)
      bench_fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
  end

  function automatic void compare_outputs(int d);
    while (model.expected[d].size() != 0 && received_words[d].size() != 0) begin
      bit [32:0] expected_word = model.take_expected(d);
      bit [32:0] received_word = received_words[d].pop_front();
      longint seen = received_cycle[d].pop_front();
      if (received_word !== expected_word)
        bench_fail({$sformatf("display %0d packet %0d word %0d at cycle %0d: ", d, packet_count[d],
                              word_count[d], seen),
                    $sformatf("received %08h last %0b, expected %08h last %0b", received_word[31:0],
                              received_word[32], expected_word[31:0], expected_word[32])});
      if (received_word[32]) begin
        packet_count[d]++;
        word_count[d] = 0;
      end else begin
        word_count[d]++;
      end
    end
    if (received_words[d].size() != 0 && cycle - received_cycle[d][0] > 2000)
      bench_fail($sformatf("display %0d: word %08h at cycle %0d was never expected", d,
                           received_words[d][0][31:0], received_cycle[d][0]));
  endfunction

  // configuration wait, in_ready rising in cycle max(L + 4, P + 8)
  localparam int WAIT_AFTER_LAST_WORD = 4;
  localparam int WAIT_AFTER_PPS = 8;
  longint last_packet_cycle = -1;
  longint change_cycle = -1;
  longint change_release = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) core_reset_applied = 1;

    if (core_reset_applied) begin
      if ($isunknown(in_ready)) bench_fail($sformatf("in_ready unknown at cycle %0d", cycle));
      for (int d = 0; d < DISPLAYS; d++)
        if ($isunknown(out_valid[d]) || $isunknown(out_last[d]))
          bench_fail($sformatf("out%0d_valid or out%0d_last unknown at cycle %0d", d, d, cycle));
      if (!core_rst_n || release_edges < 2) begin
        if (in_ready) bench_fail($sformatf("in_ready high during core reset at cycle %0d", cycle));
        for (int d = 0; d < DISPLAYS; d++)
          if (out_valid[d] || out_last[d])
            bench_fail($sformatf("out%0d_valid or out%0d_last high during core reset at cycle %0d",
                                 d, d, cycle));
      end
    end

    word_taken = core_rst_n && in_valid && in_ready === 1'b1;
    line_taken = word_taken && !in_sof && model.state == IN_LINES;
    if (measuring && core_rst_n && in_valid && !word_taken && first_word_cycle >= 0) begin
      stall_cycles++;
      if (stall_cycles <= 8)
        $display("%s: in_ready low at cycle %0d, before word %0d", test_name, cycle, measured_words);
    end

    for (int d = 0; d < DISPLAYS; d++)
      if (core_rst_n && out_valid[d] === 1'b1 && out_last[d] === 1'b1) last_packet_cycle = cycle;
    if (!core_rst_n) change_cycle = -1;
    if (change_cycle >= 0 && in_ready === 1'b1) begin
      change_release = last_packet_cycle + WAIT_AFTER_LAST_WORD;
      if (change_release < change_cycle + WAIT_AFTER_PPS) change_release = change_cycle + WAIT_AFTER_PPS;
      if (cycle != change_release)
        bench_fail($sformatf("%s: in_ready rose at cycle %0d after a configuration change, expected %0d (PPS word 15 at %0d, last packet word at %0d)",
                             test_name, cycle, change_release, change_cycle, last_packet_cycle));
      change_cycle = -1;
    end

    if (word_taken) begin
      int changed;
      changed = model.changed_frames;
      model.accept_word(in_data, in_sof, in_eol);
      if (model.changed_frames != changed) change_cycle = cycle;
      words_accepted++;
      if (measuring) begin
        if (first_word_cycle < 0) first_word_cycle = cycle;
        last_word_cycle = cycle;
        measured_words++;
      end
    end

    for (int d = 0; d < DISPLAYS; d++) begin
      if (core_rst_n && out_valid[d] === 1'b1) begin
        if ($isunknown(out_data[d]))
          bench_fail($sformatf("out%0d_data unknown while valid at cycle %0d", d, cycle));
        received_words[d].push_back({out_last[d], out_data[d]});
        received_cycle[d].push_back(cycle);
      end
      compare_outputs(d);
    end

    // rate rule, at most 2 x chunk_size bytes in a slice once a line word is in
    if (line_taken && !model.line_filled) begin
      int slack[DISPLAYS];
      int slice;
      for (int d = 0; d < DISPLAYS; d++) begin
        slack[d] = link_granted[d] - link_received[d];
        slack[d] = 4 * (slack[d] < 6 ? slack[d] : 6);
      end
      slice = model.slice_over_capacity(slack);
      if (slice >= 0)
        bench_fail($sformatf("%s: slice %0d holds %0d bytes at cycle %0d, capacity %0d", test_name, slice,
                             model.written_bytes[slice] - model.sent_bytes[slice], cycle,
                             2 * model.chunk_size));
    end
  end

  // register-port monitor
  bit reg_reset_applied = 0;
  bit reg_ack_seen = 0;
  bit [31:0] reg_rdata_seen = 0;
  bit ack_previous = 0;
  bit [31:0] rdata_previous = 0;
  bit reset_since_ack = 0;

  always @(negedge reg_clk) begin
    if (!reg_rst_n) reg_reset_applied = 1;
    if (reg_reset_applied && core_reset_applied) begin
      if ($isunknown(reg_ack)) bench_fail("reg_ack unknown");
      if (!reg_rst_n && reg_ack) bench_fail("reg_ack high during register-port reset");
      if (!core_rst_n && reg_ack) bench_fail("reg_ack high during core reset");
      if (reg_ack && !ack_previous && !reg_req)
        bench_fail($sformatf("reg_ack rose with no request (address 0x%02h)", reg_addr));
      if (reg_ack && ack_previous && !reg_we && reg_rdata !== rdata_previous)
        bench_fail($sformatf("reg_rdata changed while reg_ack was high (address 0x%02h)", reg_addr));
      if (!reg_ack && ack_previous && reg_req && !reset_since_ack)
        bench_fail($sformatf("reg_ack fell while reg_req was high (address 0x%02h)", reg_addr));
    end
    if (reg_ack === 1'b1 && !ack_previous) reset_since_ack = 0;
    if (!core_rst_n || !reg_rst_n) reset_since_ack = 1;
    ack_previous = reg_ack === 1'b1;
    rdata_previous = reg_rdata;
    reg_ack_seen = reg_ack === 1'b1;
    reg_rdata_seen = reg_rdata;
  end

  // input driver
  bit sof_waiting = 0;
  bit control_busy = 0;
  longint control_cycle = -1000;
  int gap_percent = 0;
  int gap_min = 1;
  int gap_max = 1;

  task automatic core_tick();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) core_tick();
  endtask

  // The random calls follow the main testbench's driver one for one, so that display 0 sees
  // the same words and gaps as its one_display run.
  task automatic idle_input();
    in_valid = 0;
    in_data = {$urandom, $urandom};
    in_sof = $urandom_range(1, 0);
    in_eol = $urandom_range(1, 0);
  endtask

  task automatic send_words(word_queue_t words);
    core_tick();
    foreach (words[i]) begin
      if (gap_percent != 0 && $urandom_range(99, 0) < gap_percent) begin
        idle_input();
        repeat ($urandom_range(gap_max, gap_min)) core_tick();
      end
      if (words[i].sof) begin
        sof_waiting = 1;
        if (control_busy || cycle - control_cycle < SOF_WINDOW) begin
          idle_input();
          while (control_busy || cycle - control_cycle < SOF_WINDOW) core_tick();
        end
      end
      in_valid = 1;
      in_data = words[i].data;
      in_sof = words[i].sof;
      in_eol = words[i].eol;
      do core_tick(); while (!word_taken);
      sof_waiting = 0;
    end
    in_valid = 0;
    in_sof = 0;
    in_eol = 0;
  endtask

  // register master
  task automatic reg_tick();
    @(posedge reg_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic reg_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] rdata);
    bit control = write && (address == REG_CTRL || address == REG_MAP_LO || address == REG_MAP_HI);
    int waited = 0;

    reg_tick();
    if (control) begin
      while (sof_waiting) reg_tick();
      control_busy = 1;
    end
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    do begin
      reg_tick();
      if (++waited > 400)
        bench_fail($sformatf("no reg_ack for address 0x%02h", reg_addr));
    end while (!reg_ack_seen);
    rdata = reg_rdata_seen;
    if (reg_we) model.write_register(reg_addr, reg_wdata);
    reg_req = 0;
    waited = 0;
    do begin
      reg_tick();
      if (++waited > 400)
        bench_fail($sformatf("reg_ack stuck high for address 0x%02h", reg_addr));
    end while (reg_ack_seen);
    if (control) begin
      control_cycle = cycle;
      control_busy = 0;
    end
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    reg_access(0, address, 0, data);
  endtask

  function automatic bit [31:0] link_credits();
    bit [31:0] value = 0;
    for (int d = 0; d < DISPLAYS; d++) value[8*d +: 8] = 8'(link_granted[d] - link_received[d]);
    return value;
  endfunction

  task automatic reg_check(bit [7:0] address);
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] mask;
    reg_read(address, value);
    model.expected_register(address, 1, expected, mask);
    if (address == REG_CREDITS) begin
      expected = link_credits();
      mask = 32'hFFFFFFFF;
    end
    if (((value ^ expected) & mask) != 0)
      bench_fail($sformatf("%s: register 0x%02h read %08h, expected %08h under mask %08h",
                           test_name, address, value, expected, mask));
  endtask

  task automatic check_registers(bit [7:0] addresses[]);
    foreach (addresses[i]) reg_check(addresses[i]);
  endtask

  // traffic helpers
  function automatic bit outputs_settled();
    for (int d = 0; d < DISPLAYS; d++) begin
      bit empty = model.expected[d].size() == 0 && received_words[d].size() == 0;
      if (!empty && !(link_hold[d] && link_granted[d] == link_received[d])) return 0;
      if (!link_hold[d] && link_pending[d] != 0) return 0;
    end
    return 1;
  endfunction

  task automatic wait_settled(int limit = 200000);
    int quiet = 0;
    int waited = 0;
    while (quiet < 40) begin
      core_tick();
      quiet = outputs_settled() ? quiet + 1 : 0;
      if (++waited > limit) begin
        for (int d = 0; d < DISPLAYS; d++)
          if (model.expected[d].size() != 0)
            bench_fail($sformatf("%s: display %0d still expects %0d words, next %08h", test_name, d,
                                 model.expected[d].size(), model.expected[d][0][31:0]));
        bench_fail($sformatf("%s: outputs did not settle", test_name));
      end
    end
  endtask

  task automatic expect_status(bit [11:0] bits);
    if (model.status != bits)
      bench_fail($sformatf("%s: model status %03h, bench expected %03h", test_name, model.status, bits));
    reg_check(REG_STATUS);
  endtask

  function automatic int default_display(int slice);
    return slice / (num_slices / 4);
  endfunction

  function automatic int largest_chunk(int slices);
    return design_model_t::largest_chunk(slices);
  endfunction

  // The first NUM_SLICES/4 slices go to the display under test. The default map's group of
  // that display moves to display 0, so no display holds more than NUM_SLICES/4 slices and
  // display 0's map is the default.
  task automatic write_display_map(int display);
    int map[] = new[num_slices];
    bit [63:0] value;
    foreach (map[i]) begin
      map[i] = default_display(i);
      if (i < num_slices / 4) map[i] = display;
      else if (map[i] == display) map[i] = 0;
    end
    value = pack_map(map);
    reg_write(REG_MAP_LO, value[31:0]);
    reg_write(REG_MAP_HI, value[63:32]);
  endtask

  // start-up, as in the main testbench for every run but core_reset
  task automatic start_up();
    bit [31:0] value;

    // Both resets are pulsed and asserted again, so that flops behind closed clock gates see
    // a falling reset in the simulator whatever state they start in.
    #1;
    core_rst_n = 0;
    reg_rst_n = 0;
    #1;
    core_rst_n = 1;
    reg_rst_n = 1;
    fork
      begin
        repeat (2) @(posedge core_clk);
        #(DRIVE_DELAY);
        core_rst_n = 0;
      end
      begin
        repeat (2) @(posedge reg_clk);
        #(DRIVE_DELAY);
        reg_rst_n = 0;
      end
    join

    core_rst_n = 0;
    reg_rst_n = 0;
    repeat (3) @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_rst_n = 1;
    core_tick();
    core_rst_n = 1;
    while (release_edges < 8 + 16 + 2) core_tick();

    reg_read(REG_FRAME_SLICES, value);
    num_slices = value[31:24];
    if (!(num_slices inside {8, 12, 16, 20, 24}))
      bench_fail($sformatf("FRAME_SLICES reports NUM_SLICES = %0d", num_slices));
    model.set_num_slices(num_slices);
  endtask

  // one display alone at its full-load rate, one word in four cycles
  task automatic test_one_display();
    word_queue_t words;

    watchdog_cycles = 60000;
    write_display_map(active_display);
    reg_write(REG_CTRL, 1);
    gap_percent = 100;
    gap_min = 3;
    gap_max = 3;
    append_frame(make_setup(num_slices / 4, largest_chunk(num_slices / 4), 4), words);
    send_words(words[0 : PPS_WORDS - 1]);
    measuring = 1;
    send_words(words[PPS_WORDS : $]);
    measuring = 0;
    gap_percent = 0;
    wait_settled();
    $display("one_display: %0d line words accepted in %0d cycles, in_ready low for %0d", measured_words,
             last_word_cycle - first_word_cycle + 1, stall_cycles);
    if (stall_cycles != 0 || 4 * (measured_words - 1) != last_word_cycle - first_word_cycle)
      bench_fail("one_display: input is not one word in four cycles");
    for (int d = 0; d < DISPLAYS; d++)
      if ((d == active_display) != (packet_count[d] != 0))
        bench_fail($sformatf("one_display: display %0d sent %0d packets", d, packet_count[d]));
    expect_status(12'h000);
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_SLICES, REG_MAP_LO, REG_MAP_HI});
  endtask

  task automatic finish_run();
    wait_settled();
    wait_cycles(200);
    for (int d = 0; d < DISPLAYS; d++)
      if (received_words[d].size() != 0 || model.expected[d].size() != 0)
        bench_fail($sformatf("%s: display %0d ends with %0d extra and %0d missing words", test_name,
                             d, received_words[d].size(), model.expected[d].size()));
    $display("%s: %0d input words, packets %0d %0d %0d %0d", test_name, words_accepted,
             packet_count[0], packet_count[1], packet_count[2], packet_count[3]);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    if (crc32_string("123456789") != 32'hCBF43926) bench_fail("model CRC-32 is wrong");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("display=%d", active_display) || !(active_display inside {[0:DISPLAYS-1]}))
      bench_fail("give the display with +display=0 to +display=3");
    $display("%s: display %0d, seed %0d, core_clk %0.3f ns", test_name, active_display, seed, core_period);

    start_up();
    test_one_display();
    finish_run();
  end

endmodule
