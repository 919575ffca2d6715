module mutarex_ssp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ssp_model_pkg::*;
  import ssp_bench_pkg::*;

  localparam real REG_PERIOD = 40.0;

  // An in_sof is presented only this many core cycles after the last CTRL or MAP write
  // was acknowledged, and no such write starts while an in_sof waits, so that every
  // frame sees a defined map and ENABLE.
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
  string test_name = "workload";
  int seed = 1;
  int num_slices = 16;
  longint watchdog_cycles = 400000;

  // clocks, each of which parks low in place of a rising edge while its hold is set
  bit core_clk_hold = 0;
  bit reg_clk_hold = 0;
  bit core_clk_parked = 0;
  bit reg_clk_parked = 0;

  initial begin
    longint high_ps;
    real low;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.299;
    high_ps = longint'(core_period * 500.0);
    low = core_period - real'(high_ps) / 1000.0;
    forever begin
      #(low);
      if (core_clk_hold) begin
        core_clk_parked = 1;
        wait (!core_clk_hold);
        core_clk_parked = 0;
        #(low);
      end
      core_clk = 1;
      #(real'(high_ps) / 1000.0);
      core_clk = 0;
    end
  end

  initial begin
    #1.3;
    forever begin
      if (reg_clk_hold) begin
        reg_clk_parked = 1;
        wait (!reg_clk_hold);
        reg_clk_parked = 0;
        #(REG_PERIOD / 2);
      end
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

  // A changed configuration holds in_ready after PPS word 15 until the datapath is idle.
  // in_ready rises in cycle max(L + 4, P + 8), where L is the cycle of the last outD_last
  // word of the earlier frames and P that of PPS word 15.
  localparam int WAIT_AFTER_LAST_WORD = 4;
  localparam int WAIT_AFTER_PPS = 8;
  longint last_packet_cycle = -1;
  longint change_cycle = -1;
  longint change_release = 0;
  int change_waits = 0;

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
    // configuration wait
    for (int d = 0; d < DISPLAYS; d++)
      if (core_rst_n && out_valid[d] === 1'b1 && out_last[d] === 1'b1) last_packet_cycle = cycle;
    if (!core_rst_n) change_cycle = -1;
    if (change_cycle >= 0 && in_ready === 1'b1) begin
      change_release = last_packet_cycle + WAIT_AFTER_LAST_WORD;
      if (change_release < change_cycle + WAIT_AFTER_PPS) change_release = change_cycle + WAIT_AFTER_PPS;
      if (cycle != change_release)
        bench_fail($sformatf("%s: in_ready rose at cycle %0d after a configuration change, expected %0d (PPS word 15 at %0d, last packet word at %0d)",
                             test_name, cycle, change_release, change_cycle, last_packet_cycle));
      change_waits++;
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

    // rate rule: no slice holds more than 2 x chunk_size bytes once a line word is in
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

  // Capacity stalls while a display is held. Once a line word of the frame is in, in_ready may
  // be low only if a slice that the line has not passed lacks room for a word. The model counts
  // bytes as sent when they reach the port, so its room is never above the block's.
  bit stall_check = 0;

  always @(negedge core_clk) begin
    if (stall_check && core_rst_n && in_valid && in_ready === 1'b0 && model.state == IN_LINES
        && (model.line_number > 0 || model.line_word > 0)) begin
      bit short;
      short = 0;
      for (int s = 0; s < model.slices; s++) begin
        bit passed;
        longint room;
        passed = model.line_word != 0 && (s + 1) * model.chunk_size <= 8 * model.line_word;
        room = 2 * model.chunk_size - (model.written_bytes[s] - model.sent_bytes[s]);
        if (!passed && room < 8) short = 1;
      end
      if (!short)
        bench_fail($sformatf("%s: in_ready low at cycle %0d with room for a word in every slice", test_name,
                             cycle));
    end
  end

  // register-port monitor
  bit reg_reset_applied = 0;
  bit reg_ack_seen = 0;
  bit [31:0] reg_rdata_seen = 0;
  bit ack_previous = 0;
  bit [31:0] rdata_previous = 0;
  bit reset_since_ack = 0;
  int core_reset_reg_edges = 0;

  // A core reset reaches reg_ack through reg_clk, so reg_ack may stay high until the second
  // rising reg_clk edge after core_rst_n falls.
  always @(negedge core_rst_n) begin
    core_reset_reg_edges = 0;
    reset_since_ack = 1;
  end

  always @(posedge reg_clk) begin
    if (!core_rst_n) core_reset_reg_edges++;
  end

  always @(negedge reg_clk) begin
    if (!reg_rst_n) reg_reset_applied = 1;
    if (reg_reset_applied && core_reset_applied) begin
      if ($isunknown(reg_ack)) bench_fail("reg_ack unknown");
      if (!reg_rst_n && reg_ack) bench_fail("reg_ack high during register-port reset");
      if (!core_rst_n && core_reset_reg_edges >= 2 && reg_ack)
        bench_fail($sformatf("reg_ack high during core reset, %0d rising reg_clk edges after core_rst_n fell",
                             core_reset_reg_edges));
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

  // test_mode may change only while both clocks are low, each a full period after its last rising edge,
  // and with no register access open. Neither clock may rise within TEST_MODE_SETTLE of the change.
  // reg_ack is judged only once both resets have acted, since the test-reset start-up sets test_mode
  // before them.
  localparam real TEST_MODE_SETTLE = 40.0;
  realtime core_clk_rise = -1000.0;
  realtime reg_clk_rise = -1000.0;
  realtime test_mode_change = -1000.0;
  logic test_mode_previous = 0;

  always @(posedge core_clk) begin
    core_clk_rise = $realtime;
    assert ($realtime - test_mode_change >= TEST_MODE_SETTLE)
      else bench_fail($sformatf("core_clk rose %0.3f ns after test_mode changed", $realtime - test_mode_change));
  end

  always @(posedge reg_clk) begin
    reg_clk_rise = $realtime;
    assert ($realtime - test_mode_change >= TEST_MODE_SETTLE)
      else bench_fail($sformatf("reg_clk rose %0.3f ns after test_mode changed", $realtime - test_mode_change));
  end

  // reg_ack leaves a reg_clk flip-flop. The tolerance covers the clock-to-output delay of the
  // two-state cell models. A register-port reset clears it at once, which is allowed.
  localparam real ACK_CHANGE_WINDOW = 1.0;

  always @(reg_ack) begin
    if (reg_reset_applied && core_reset_applied && test_mode === 1'b0 && reg_rst_n === 1'b1
        && $realtime - reg_clk_rise > ACK_CHANGE_WINDOW)
      bench_fail($sformatf("reg_ack changed to %b at %0.3f ns, %0.3f ns after the last rising reg_clk edge",
                           reg_ack, $realtime, $realtime - reg_clk_rise));
  end

  always @(test_mode) begin
    if (test_mode !== test_mode_previous) begin
      assert (core_clk === 1'b0 && $realtime - core_clk_rise >= core_period - 0.001)
        else bench_fail($sformatf("test_mode changed at %0.3f ns with core_clk running", $realtime));
      assert (reg_clk === 1'b0 && $realtime - reg_clk_rise >= REG_PERIOD - 0.001)
        else bench_fail($sformatf("test_mode changed at %0.3f ns with reg_clk running", $realtime));
      assert (reg_req === 1'b0 && !(reg_reset_applied && core_reset_applied && reg_ack !== 1'b0))
        else bench_fail($sformatf("test_mode changed at %0.3f ns during a register access", $realtime));
      test_mode_change = $realtime;
      test_mode_previous = test_mode;
    end
  end

  always @(posedge reg_req) begin
    assert (!core_clk_parked && !reg_clk_parked)
      else bench_fail($sformatf("reg_req rose at %0.3f ns with the clocks stopped", $realtime));
  end

  // input driver
  bit sof_waiting = 0;
  bit control_busy = 0;
  longint control_cycle = -1000;
  bit abort_input = 0;
  int gap_percent = 0;
  int gap_min = 1;
  int gap_max = 1;

  task automatic core_tick();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic idle_input();
    in_valid = 0;
    in_data = {$urandom, $urandom};
    in_sof = $urandom_range(1, 0);
    in_eol = $urandom_range(1, 0);
  endtask

  task automatic send_words(word_queue_t words, bit align = 1);
    if (align) core_tick();
    foreach (words[i]) begin
      if (abort_input) break;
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
      do core_tick(); while (!word_taken && !abort_input);
      sof_waiting = 0;
    end
    in_valid = 0;
    in_sof = 0;
    in_eol = 0;
  endtask

  task automatic send_frame(frame_setup_t setup, int lines = -1);
    word_queue_t words;
    append_frame(setup, words, lines);
    send_words(words);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) core_tick();
  endtask

  // clock stop for test_mode (interface specification, section Test)
  task automatic stop_clocks();
    core_clk_hold = 1;
    reg_clk_hold = 1;
    wait (core_clk_parked && reg_clk_parked);
  endtask

  task automatic start_clocks();
    core_clk_hold = 0;
    reg_clk_hold = 0;
    wait (!core_clk_parked && !reg_clk_parked);
  endtask

  task automatic change_test_mode(bit value);
    stop_clocks();
    test_mode = value;
    #(TEST_MODE_SETTLE);
    start_clocks();
  endtask

  // register master
  task automatic reg_tick();
    @(posedge reg_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic reg_start(bit write, bit [7:0] address, bit [31:0] data);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
  endtask

  task automatic reg_finish(output bit [31:0] rdata, input bit update_model = 1);
    int waited = 0;
    do begin
      reg_tick();
      if (++waited > 400)
        bench_fail($sformatf("no reg_ack for address 0x%02h", reg_addr));
    end while (!reg_ack_seen);
    rdata = reg_rdata_seen;
    if (reg_we && update_model) model.write_register(reg_addr, reg_wdata);
    reg_req = 0;
    waited = 0;
    do begin
      reg_tick();
      if (++waited > 400)
        bench_fail($sformatf("reg_ack stuck high for address 0x%02h", reg_addr));
    end while (reg_ack_seen);
  endtask

  function automatic bit control_address(bit [7:0] address);
    return address == REG_CTRL || address == REG_MAP_LO || address == REG_MAP_HI;
  endfunction

  task automatic reg_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] rdata,
                            input bit update_model = 1);
    bit control = write && control_address(address);
    reg_tick();
    if (control) begin
      while (sof_waiting) reg_tick();
      control_busy = 1;
    end
    reg_start(write, address, data);
    reg_finish(rdata, update_model);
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

  task automatic reg_check(bit [7:0] address, bit settled = 1);
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] mask;
    reg_read(address, value);
    model.expected_register(address, settled, expected, mask);
    if (address == REG_CREDITS && settled) begin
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

  // every listed register and the first address after them
  task automatic check_all_registers();
    for (int address = 0; address <= REG_ID + 1; address++) reg_check(8'(address));
    reg_check(8'h3F);
    reg_check(8'hFF);
  endtask

  // traffic helpers

  // Every display has sent what the model expects, or is stopped with no credit left,
  // and no credit return is pending on a display that is not held.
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

  task automatic clear_status();
    reg_write(REG_STATUS, 32'hFFF);
  endtask

  task automatic next_test();
    wait_settled();
    clear_status();
  endtask

  task automatic expect_status(bit [11:0] bits);
    if (model.status != bits)
      bench_fail($sformatf("%s: model status %03h, bench expected %03h", test_name, model.status, bits));
    reg_check(REG_STATUS);
  endtask

  function automatic int default_display(int slice);
    return slice / (num_slices / 4);
  endfunction

  // Largest chunk_size at which two lines of a display with this many slices fill at most its
  // ring, which is the last frame check.
  function automatic int largest_chunk(int slices);
    return design_model_t::largest_chunk(slices);
  endfunction

  task automatic write_map(int display[]);
    bit [63:0] value = pack_map(display);
    reg_write(REG_MAP_LO, value[31:0]);
    reg_write(REG_MAP_HI, value[63:32]);
  endtask

  task automatic write_default_map();
    int display[] = new[num_slices];
    foreach (display[i]) display[i] = default_display(i);
    write_map(display);
  endtask

  // Random map of the first slices within the per-display limit; returns the largest count.
  function automatic int random_map(int slices, ref int display[]);
    int counts[DISPLAYS] = '{default: 0};
    int largest = 0;
    display = new[num_slices];
    foreach (display[i]) begin
      if (i < slices) begin
        do display[i] = $urandom_range(DISPLAYS - 1, 0);
        while (counts[display[i]] >= num_slices / 4);
        counts[display[i]]++;
        if (counts[display[i]] > largest) largest = counts[display[i]];
      end else begin
        display[i] = $urandom_range(DISPLAYS - 1, 0);
      end
    end
    return largest;
  endfunction

  task automatic wait_received(int display, int count, int limit = 100000);
    int waited = 0;
    while (link_received[display] < count) begin
      core_tick();
      if (++waited > limit)
        bench_fail($sformatf("%s: display %0d received %0d of %0d words", test_name, display,
                             link_received[display], count));
    end
  endtask

  task automatic wait_frames(int accepted, int limit = 100000);
    int waited = 0;
    while (model.accepted_frames < accepted) begin
      core_tick();
      if (++waited > limit)
        bench_fail($sformatf("%s: frame %0d not accepted", test_name, accepted));
    end
  endtask

  task automatic set_links(int delay_min, int delay_max);
    for (int d = 0; d < DISPLAYS; d++) begin
      link_delay_min[d] = delay_min;
      link_delay_max[d] = delay_max;
    end
  endtask

  task automatic flush_outputs();
    for (int d = 0; d < DISPLAYS; d++) begin
      received_words[d].delete();
      received_cycle[d].delete();
      word_count[d] = 0;
    end
  endtask

  // resets

  task automatic wait_link_grants();
    while (release_edges < 8 + 16 + 2) core_tick();
  endtask

  task automatic start_up(bit test_reset);
    bit [31:0] value;

    // The simulator runs the asynchronous reset of a flop behind a closed clock gate only on
    // a falling edge of its reset, and a synchronized reset that starts low never falls. Both
    // resets are therefore pulsed, released for two edges so that the synchronizers put out
    // 1, and asserted again, whatever state the flops start in.
    #1;

    // In test mode both resets bypass their synchronizers, so a pulse given while the clocks are
    // stopped must set every register to its reset value by itself.
    if (test_reset) begin
      stop_clocks();
      test_mode = 1;
      #1;
      core_rst_n = 0;
      reg_rst_n = 0;
      #1;
      core_rst_n = 1;
      reg_rst_n = 1;
      #(TEST_MODE_SETTLE);
      start_clocks();
      wait_cycles(4);
      check_registers('{REG_STATUS, REG_STATE, REG_CTRL, REG_FRAME_COUNT, REG_ID});
      change_test_mode(0);
      wait_cycles(4);
    end else begin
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
    end

    core_rst_n = 0;
    reg_rst_n = 0;
    repeat (3) @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_rst_n = 1;
    core_tick();
    core_rst_n = 1;
    wait_link_grants();

    reg_read(REG_FRAME_SLICES, value);
    num_slices = value[31:24];
    if (!(num_slices inside {8, 12, 16, 20, 24}))
      bench_fail($sformatf("FRAME_SLICES reports NUM_SLICES = %0d", num_slices));
    model.set_num_slices(num_slices);
  endtask

  task automatic core_reset_now();
    core_rst_n = 0;
    abort_input = 1;
    model.reset();
    flush_outputs();
  endtask

  // Core reset asserted at an arbitrary point inside a cycle, released after an edge.
  task automatic core_reset_assert();
    #($urandom_range(6000, 500) / 1000.0);
    core_reset_now();
  endtask

  task automatic core_reset_release(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1;
    abort_input = 0;
    sof_waiting = 0;
  endtask

  task automatic enable_input();
    reg_write(REG_CTRL, 1);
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

  // full load: every slice, NUM_SLICES/4 a display at the largest chunk_size, in_valid never low
  task automatic test_workload();
    word_queue_t words;
    int chunk_size = largest_chunk(num_slices / 4);
    frame_setup_t setup = make_setup(num_slices, chunk_size, 4);
    real figure;

    watchdog_cycles = 60000;
    set_links(4, 4);
    enable_input();
    write_default_map();

    append_frame(setup, words);
    for (int w = 0; w < PPS_WORDS; w++) words.push_back(words[w]);
    for (int l = 0; l < setup.pic_height; l++) append_line(num_slices, chunk_size, words);

    measuring = 1;
    send_words(words);
    measuring = 0;
    wait_settled();

    figure = real'(measured_words) / real'(last_word_cycle - first_word_cycle + 1);
    $display("workload: %0d words accepted in %0d cycles", measured_words,
             last_word_cycle - first_word_cycle + 1);
    $display("FIGURE input_words_per_cycle %0.4f", figure);
    if (stall_cycles != 0)
      bench_fail($sformatf("workload: in_ready low for %0d cycles with in_valid high", stall_cycles));
    expect_status(12'h000);
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_COUNT, REG_FRAME_SLICES});
  endtask

  // display 0 alone at its full-load rate, one word in four cycles
  task automatic test_one_display();
    word_queue_t words;

    watchdog_cycles = 60000;
    set_links(4, 4);
    enable_input();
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
    expect_status(12'h000);
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_SLICES});
  endtask

  // link up and ENABLE set with no video
  task automatic test_idle();
    watchdog_cycles = 20000;
    enable_input();
    wait_cycles(4000);
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_COUNT});
    for (int d = 0; d < DISPLAYS; d++)
      if (link_received[d] != 0) bench_fail($sformatf("idle: display %0d sent words", d));
  endtask

  // random credit delays, input gaps, maps and sizes
  task automatic test_backpressure();
    watchdog_cycles = 300000;
    enable_input();
    gap_percent = 30;
    gap_min = 1;
    gap_max = 4;

    for (int frame = 0; frame < 8; frame++) begin
      int display[];
      int slices = $urandom_range(num_slices, 1);
      int largest = random_map(slices, display);
      int chunk_limit = largest_chunk(largest);
      int chunk_size = $urandom_range(frame == 0 ? chunk_limit : (chunk_limit < 160 ? chunk_limit : 160), 8);
      frame_setup_t setup = make_setup(slices, chunk_size, $urandom_range(3, 1), $urandom_range(400, 1));

      for (int d = 0; d < DISPLAYS; d++) begin
        link_delay_min[d] = $urandom_range(3, 1);
        link_delay_max[d] = link_delay_min[d] + $urandom_range(40, 0);
      end
      write_map(display);
      fork
        send_frame(setup);
        if ($urandom_range(1, 0)) begin
          int victim = $urandom_range(DISPLAYS - 1, 0);
          wait_cycles($urandom_range(600, 50));
          link_hold[victim] = 1;
          wait_cycles($urandom_range(1500, 100));
          link_hold[victim] = 0;
        end
      join
      $display("backpressure: frame %0d, %0d slices, chunk_size %0d, %0d lines", frame, slices,
               chunk_size, setup.pic_height);
    end
    gap_percent = 0;
    wait_settled();
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_COUNT, REG_FRAME_SIZE,
                      REG_FRAME_PICTURE, REG_FRAME_SLICES});
  endtask

  // A good frame after each error, with the status and counters checked.
  task automatic good_frame(bit [11:0] status_bits);
    send_frame(make_setup(num_slices / 2, 24, 2));
    wait_settled();
    expect_status(status_bits);
    check_registers('{REG_STATE, REG_FRAME_COUNT, REG_FRAME_SIZE, REG_FRAME_SLICES});
    clear_status();
  endtask

  task automatic rejected_frame(frame_setup_t setup, int cause, int line_slices = 4,
                                int line_chunk = 8);
    word_queue_t words;
    append_pps(setup, words);
    for (int l = 0; l < 2; l++) append_line(line_slices, line_chunk, words);
    send_words(words);
    if (model.reject_cause != cause)
      bench_fail($sformatf("errors: model gives cause %0d, bench expected %0d", model.reject_cause, cause));
    good_frame(12'h001);
  endtask

  task automatic test_errors();
    word_queue_t words;
    frame_setup_t setup;
    int display[];
    int first;
    int count;

    watchdog_cycles = 200000;
    set_links(2, 12);
    enable_input();

    // words before the first in_sof are dropped silently
    append_random_words(6, words);
    send_words(words);
    good_frame(12'h000);

    // frame checks
    rejected_frame(make_setup(4, 3, 2), 1);
    rejected_frame(make_setup(4, 5, 2), 1);
    rejected_frame(make_setup(4, 7, 2), 1);
    setup = make_setup(4, 16, 2);
    setup.slice_width = 0;
    rejected_frame(setup, 2);
    setup = make_setup(4, 16, 2);
    setup.pic_width = setup.pic_width + 1;
    rejected_frame(setup, 2);
    setup = make_setup(4, 16, 2);
    setup.pic_width = 0;
    rejected_frame(setup, 2);
    rejected_frame(make_setup(num_slices + 1, 8, 2), 3);
    rejected_frame(make_setup(4, 16, 0), 4);

    display = new[num_slices];
    foreach (display[i]) display[i] = i <= num_slices / 4 ? 0 : 1 + i % 3;
    write_map(display);
    rejected_frame(make_setup(num_slices, 8, 2), 5);
    foreach (display[i]) display[i] = 1;
    write_map(display);
    rejected_frame(make_setup(num_slices, 8, 2), 5);
    write_default_map();
    rejected_frame(make_setup(num_slices, largest_chunk(num_slices / 4) + 1, 2), 6);
    rejected_frame(make_setup(1, largest_chunk(1) + 1, 2), 6);

    // in_sof inside a line
    words.delete();
    append_frame(make_setup(num_slices / 2, 24, 3), words, 2);
    first = PPS_WORDS + line_length(num_slices / 2, 24);
    words = words[0 : first + 4];
    send_words(words);
    good_frame(12'h002);

    // in_sof inside the PPS
    words.delete();
    append_pps(make_setup(num_slices / 2, 24, 3), words);
    words = words[0:5];
    send_words(words);
    good_frame(12'h002);

    // in_sof on a line's first word before the last line
    send_frame(make_setup(num_slices / 2, 24, 3), 1);
    good_frame(12'h010);

    // in_eol early, the rest of the line is left out
    words.delete();
    setup = make_setup(num_slices / 2, 24, 3);
    append_frame(setup, words);
    count = line_length(num_slices / 2, 24);
    first = PPS_WORDS + count;
    words[first + 6].eol = 1;
    words = {words[0 : first + 6], words[first + count : $]};
    send_words(words);
    good_frame(12'h004);

    // in_eol early on the last line, which ends the frame
    words.delete();
    append_frame(setup, words);
    first = PPS_WORDS + 2 * count;
    words[first + 3].eol = 1;
    words = words[0 : first + 3];
    send_words(words);
    good_frame(12'h004);

    // in_eol missing, and in_eol on a PPS word, which is ignored
    words.delete();
    append_frame(setup, words);
    words[3].eol = 1;
    words[PPS_WORDS + count - 1].eol = 0;
    send_words(words);
    good_frame(12'h004);

    // words after the last line
    words.delete();
    append_frame(make_setup(num_slices / 2, 24, 1), words);
    append_random_words(5, words);
    send_words(words);
    good_frame(12'h008);
  endtask

  // Words after a frame's last line, first with ENABLE cleared before them, then with it set.
  // Only the second case is a source fault.
  task automatic test_extra_words();
    word_queue_t words;
    frame_setup_t setup = make_setup(num_slices / 2, 24, 2);

    watchdog_cycles = 60000;
    set_links(2, 8);
    enable_input();

    // ENABLE cleared after the last line
    send_frame(setup);
    wait_settled();
    reg_write(REG_CTRL, 0);
    append_random_words(4, words);
    send_words(words);
    wait_cycles(20);
    expect_status(12'h000);

    // ENABLE set again, still before the next in_sof
    enable_input();
    words.delete();
    append_random_words(4, words);
    send_words(words);
    wait_cycles(20);
    expect_status(12'h000);
    send_frame(setup);
    wait_settled();
    expect_status(12'h000);
    check_registers('{REG_STATE, REG_FRAME_COUNT, REG_CREDITS});

    // ENABLE left set
    words.delete();
    append_frame(setup, words);
    append_random_words(3, words);
    send_words(words);
    wait_settled();
    expect_status(12'h008);
    reg_write(REG_STATUS, 32'h008);
    expect_status(12'h000);
    send_frame(setup);
    wait_settled();
    expect_status(12'h000);
    check_registers('{REG_STATE, REG_FRAME_COUNT, REG_CREDITS});
  endtask

  // ENABLE cleared while display 0 is stopped and a word of line 1 waits for room in slice 0,
  // then set again while the zero completion of that line still waits. The rest of the frame
  // must be discarded, so display 0 goes on with the next frame's PPS packet.
  task automatic test_enable_in_completion();
    int sizes[] = '{12, 20, 28, 36, 44, 14, 22, 30, 38, 46};
    word_queue_t words;

    watchdog_cycles = 150000;
    set_links(2, 8);
    enable_input();

    foreach (sizes[i]) begin
      frame_setup_t setup = make_setup(num_slices, sizes[i], 4, 3);
      int delay = i == 0 ? 0 : $urandom_range(200, 0);

      words.delete();
      append_frame(setup, words);
      append_frame(setup, words);
      link_hold[0] = 1;
      fork
        send_words(words);
        begin
          wait_input_quiet(200);
          if (!(model.state == IN_LINES && model.line_number == 1 && model.line_word > 0 && in_ready === 1'b0))
            bench_fail($sformatf("enable_in_completion: chunk_size %0d, input stopped at line %0d word %0d",
                                 sizes[i], model.line_number, model.line_word));
          reg_write(REG_CTRL, 0);
          wait_cycles(delay);
          enable_input();
          link_hold[0] = 0;
        end
      join
      wait_settled();
      expect_status(12'h000);
      $display("enable_in_completion: chunk_size %0d, ENABLE set again %0d cycles after the clear", sizes[i],
               delay);
    end
    check_registers('{REG_STATE, REG_CREDITS, REG_FRAME_COUNT, REG_FRAME_SIZE});
  endtask

  // ENABLE cleared and set again while a frame of a new chunk_size waits after PPS word 15 for the
  // datapath to go idle, since one display is stopped inside the earlier frame's line. The waiting
  // frame's PPS packets are still sent, its lines are discarded, and the frame after it goes on as usual.
  task automatic test_enable_in_config_wait();
    int old_sizes[] = '{24, 20, 32, 28, 40, 36};
    int new_sizes[] = '{32, 28, 24, 36, 44, 30};
    word_queue_t words;

    watchdog_cycles = 100000;
    set_links(2, 8);
    enable_input();

    foreach (old_sizes[i]) begin
      frame_setup_t old_setup = make_setup(num_slices, old_sizes[i], 1);
      frame_setup_t new_setup = make_setup(num_slices, new_sizes[i], 3);
      int display = i % DISPLAYS;
      int delay = i == 0 ? 0 : $urandom_range(200, 0);
      int waits = change_waits;

      words.delete();
      append_frame(old_setup, words);
      append_frame(new_setup, words);
      append_frame(new_setup, words);
      fork
        send_words(words);
        begin
          // stop the display once its PPS packet is out, inside its line packet
          wait_received(display, link_received[display] + 2 * PPS_WORDS + 2);
          link_hold[display] = 1;
          wait_input_quiet(200);
          if (!(model.state == IN_LINES && model.line_number == 0 && model.line_word == 0
                && change_cycle >= 0 && in_ready === 1'b0))
            bench_fail($sformatf("enable_in_config_wait: chunk_size %0d, input stopped at line %0d word %0d, %s",
                                 new_sizes[i], model.line_number, model.line_word, "not in the wait"));
          reg_write(REG_CTRL, 0);
          wait_cycles(delay);
          enable_input();
          link_hold[display] = 0;
        end
      join
      wait_settled();
      if (change_waits == waits) bench_fail("enable_in_config_wait: the configuration wait was not checked");
      expect_status(12'h000);
      $display("enable_in_config_wait: chunk_size %0d to %0d, display %0d stopped, %s %0d cycles after the clear",
               old_sizes[i], new_sizes[i], display, "ENABLE set again", delay);
    end
    check_registers('{REG_STATE, REG_CREDITS, REG_FRAME_COUNT, REG_FRAME_SIZE});
  endtask

  // ENABLE cleared and set again while an in_sof word waits for a stopped display to read the
  // previous frame's PPS packet. The held frame must be discarded up to the next in_sof.
  task automatic test_enable_in_pps_hold();
    int sizes[] = '{24, 16, 40, 28, 12, 36};
    word_queue_t words;

    watchdog_cycles = 100000;
    set_links(2, 8);
    enable_input();

    foreach (sizes[i]) begin
      frame_setup_t first_setup = make_setup(num_slices, sizes[i], 1);
      frame_setup_t setup = make_setup(num_slices, sizes[i], 3);
      int display = (i + 1) % DISPLAYS;
      int delay = i == 0 ? 0 : $urandom_range(200, 0);

      words.delete();
      append_frame(first_setup, words);
      append_frame(setup, words);
      append_frame(setup, words);
      link_hold[display] = 1;
      fork
        send_words(words);
        begin
          wait_input_quiet(200);
          if (!(model.state == IN_PPS && model.pps_word == 1 && model.accepted_frames != 0
                && in_ready === 1'b0))
            bench_fail($sformatf("enable_in_pps_hold: chunk_size %0d, input stopped in state %s at PPS word %0d",
                                 sizes[i], model.state.name(), model.pps_word));
          reg_write(REG_CTRL, 0);
          wait_cycles(delay);
          enable_input();
          link_hold[display] = 0;
        end
      join
      wait_settled();
      expect_status(12'h000);
      $display("enable_in_pps_hold: chunk_size %0d, display %0d stopped, ENABLE set again %0d cycles after the clear",
               sizes[i], display, delay);
    end
    check_registers('{REG_STATE, REG_CREDITS, REG_FRAME_COUNT, REG_FRAME_SIZE});
  endtask

  task automatic test_core_reset();
    bit [31:0] value;
    bit [31:0] old_map;
    int display[];
    frame_setup_t setup = make_setup(num_slices, 48, 6);

    watchdog_cycles = 200000;
    set_links(3, 9);
    enable_input();
    display = new[num_slices];
    foreach (display[i]) display[i] = (default_display(i) + 1) % DISPLAYS;
    write_map(display);
    old_map = model.map_lo;

    // reset with a read in flight, which completes after the reset
    fork
      send_frame(setup);
      begin
        wait_received(0, 60);
        reg_tick();
        reg_start(0, REG_MAP_LO, 0);
        reg_tick();
        core_reset_assert();
        core_reset_release(6);
      end
    join
    reg_finish(value);
    if (value != old_map && value != model.map_lo)
      bench_fail($sformatf("core_reset: MAP_LO read %08h across the reset", value));

    // after the reset: the link grants again from the ninth edge
    wait_link_grants();
    wait_settled();
    check_all_registers();
    enable_input();
    send_frame(setup);
    wait_settled();
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_COUNT});

    // reset with a request abandoned, then an input word and an access in the first cycle after
    write_map(display);
    fork
      send_frame(setup);
      begin
        wait_received(2, 80);
        reg_tick();
        reg_start(0, REG_STATUS, 0);
        reg_tick();
        core_reset_assert();
        reg_tick();
        reg_req = 0;
        core_reset_release(4);
      end
    join
    fork
      begin
        word_queue_t words;
        append_frame(make_setup(4, 16, 1), words);
        in_valid = 1;
        in_data = words[0].data;
        in_sof = 1;
        in_eol = 0;
        send_words(words, 0);
      end
      begin
        @(posedge reg_clk);
        #(DRIVE_DELAY);
        reg_start(0, REG_MAP_LO, 0);
        reg_finish(value);
        if (value != model.default_map(0))
          bench_fail($sformatf("core_reset: MAP_LO read %08h after the reset", value));
      end
    join

    wait_link_grants();
    wait_settled();
    check_registers('{REG_CREDITS, REG_STATE, REG_STATUS, REG_FRAME_COUNT});
    enable_input();
    set_links(1, 30);
    send_frame(setup);
    wait_settled();
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_COUNT});
  endtask

  // Short core resets around a MAP_LO write. A reset before the master has seen reg_ack must
  // leave the write done after the reset. A reset just after the master has seen reg_ack and
  // lowered reg_req finds the write over, so MAP_LO must read its reset value.
  task automatic test_reset_after_write();
    real phases[] = '{0.0, 2.5, 5.0, 7.5, 10.0, 12.5};
    bit [31:0] value;
    int waited;
    int completed = 0;

    watchdog_cycles = 40000;

    // reset before reg_ack
    for (int step = 0; step < 4; step++)
      for (int offset = 0; offset < 4; offset++) begin
        int length = 1 + (step + offset) % 3;

        reg_tick();
        reg_start(1, REG_MAP_LO, 32'h0F0F0F0F);
        repeat (step) reg_tick();

        // the two-state simulator does not evaluate the design again after a zero delay
        if (offset != 0) #(10.0 * offset);
        if (reg_ack === 1'b0 && !reg_ack_seen) begin
          core_reset_now();
          #(length * core_period);
          core_rst_n = 1;
          abort_input = 0;
          completed++;
        end
        reg_finish(value);
        wait_cycles(16);
        reg_read(REG_MAP_LO, value);
        if (value != model.map_lo)
          bench_fail($sformatf("reset_after_write: MAP_LO read %08h after a %0d-cycle core reset %0d reg_clk edges and %0d ns into the write, expected %08h",
                               value, length, step, 10 * offset, model.map_lo));
      end
    $display("reset_after_write: %0d core resets before reg_ack", completed);
    if (completed < 8)
      bench_fail($sformatf("reset_after_write: only %0d resets came before reg_ack", completed));

    // reset after the master has seen reg_ack
    foreach (phases[p])
      for (int length = 1; length <= 3; length++) begin
        reg_tick();
        reg_start(1, REG_MAP_LO, 32'h0F0F0F0F);
        waited = 0;
        do begin
          reg_tick();
          if (++waited > 400) bench_fail("reset_after_write: no reg_ack for MAP_LO");
        end while (!reg_ack_seen);
        model.write_register(REG_MAP_LO, reg_wdata);
        reg_req = 0;

        // phase 0 is the step in which reg_req falls
        if (phases[p] > DRIVE_DELAY) #(phases[p] - DRIVE_DELAY);
        core_reset_now();
        #(length * core_period);
        core_rst_n = 1;
        abort_input = 0;

        waited = 0;
        while (reg_ack_seen) begin
          reg_tick();
          if (++waited > 400) bench_fail("reset_after_write: reg_ack stuck high for MAP_LO");
        end
        wait_cycles(16);
        reg_read(REG_MAP_LO, value);
        if (value != model.map_lo)
          bench_fail($sformatf("reset_after_write: MAP_LO read %08h after a %0d-cycle core reset %0.1f ns after the reg_clk edge that saw reg_ack, expected %08h",
                               value, length, phases[p], model.map_lo));
      end
  endtask

  // Core resets at random phases while reg_ack is high, some before the master has seen it and
  // some after it has lowered reg_req. The reg_ack monitor checks every change of reg_ack.
  task automatic test_ack_at_reset();
    bit [31:0] value;
    int resets = 0;

    watchdog_cycles = 40000;

    for (int access = 0; access < 40; access++) begin
      real delay = $urandom_range(150000, 1) / 1000.0;
      int length = $urandom_range(12, 2);

      reg_tick();
      reg_start(0, REG_ID, 0);
      fork
        reg_finish(value);
        begin
          wait (reg_ack === 1'b1);
          #(delay);
          if (reg_ack === 1'b1) begin
            core_reset_now();
            core_reset_release(length);
            resets++;
          end
        end
      join
      if (value != ID_VALUE)
        bench_fail($sformatf("ack_at_reset: ID read %08h, expected %08h", value, ID_VALUE));
    end
    wait_cycles(16);
    check_registers('{REG_CTRL, REG_MAP_LO, REG_MAP_HI, REG_STATUS, REG_ID});
    $display("ack_at_reset: %0d core resets while reg_ack was high", resets);
    if (resets < 20) bench_fail($sformatf("ack_at_reset: only %0d core resets while reg_ack was high", resets));
  endtask

  // Core resets while display 0 reads its PPS packet, each 0 to 11 cycles and a fraction after
  // its third word, then traffic again from the start.
  task automatic test_reset_in_reads();
    frame_setup_t setup = make_setup(num_slices, 40, 2, 7);

    watchdog_cycles = 100000;
    set_links(2, 8);

    for (int round = 0; round < 60; round++) begin
      enable_input();
      fork
        send_frame(setup);
        begin
          wait_received(0, 3);
          wait_cycles($urandom_range(11, 0));
          core_reset_assert();
          core_reset_release($urandom_range(12, 2));
        end
      join
      wait_link_grants();
    end

    enable_input();
    send_frame(setup);
    wait_settled();
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_COUNT});
  endtask

  // register-port reset inside a MAP write, at each step of the handshake
  task automatic test_reg_reset();
    bit [31:0] value;
    frame_setup_t setup = make_setup(num_slices, 32, 20);

    watchdog_cycles = 200000;
    set_links(2, 10);
    enable_input();
    fork
      send_frame(setup);
      begin
        wait_frames(1);
        for (int step = 0; step < 8; step++) begin
          bit [31:0] old_map = model.map_lo;
          bit [31:0] new_map = ~old_map & model.map_mask(0);
          bit write = step != 3;

          reg_tick();
          control_busy = 1;
          reg_start(write, write ? REG_MAP_LO : REG_STATUS, new_map);
          repeat (step) reg_tick();
          #($urandom_range(35000, 1000) / 1000.0);
          reg_rst_n = 0;
          reg_req = 0;
          repeat (3) @(posedge reg_clk);
          #(DRIVE_DELAY);
          reg_rst_n = 1;
          reg_start(0, REG_MAP_LO, 0);
          reg_finish(value);
          control_cycle = cycle;
          control_busy = 0;
          if (value != old_map && value != new_map)
            bench_fail($sformatf("reg_reset: step %0d, MAP_LO %08h is neither %08h nor %08h", step,
                                 value, old_map, new_map));
          model.map_lo = value;
          $display("reg_reset: step %0d, MAP_LO %s", step, value == old_map ? "old" : "new");

          // a write that reached another register would show here
          check_registers('{REG_CTRL, REG_STATUS, REG_MAP_HI});
        end
      end
    join
    wait_settled();
    check_registers('{REG_CTRL, REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_COUNT, REG_MAP_LO});

    // the map that survived is used by the next frame
    send_frame(make_setup(num_slices, 16, 2));
    wait_settled();
    check_registers('{REG_STATUS, REG_FRAME_COUNT, REG_FRAME_SLICES});

    // with test_mode high and scan_en low the register port runs on core_clk
    change_test_mode(1);
    wait_cycles(4);
    check_registers('{REG_MAP_LO, REG_FRAME_COUNT, REG_CTRL, REG_ID});
    wait_cycles(4);
    change_test_mode(0);
    wait_cycles(4);
    check_registers('{REG_MAP_LO, REG_ID});
  endtask

  // ID field by field, block code and release as the interface specification gives them and the
  // metal revision from the release package
  task automatic check_id();
    bit [31:0] value;
    reg_read(REG_ID, value);
    if (value[31:16] != ID_BLOCK_CODE)
      bench_fail($sformatf("%s: ID.BLOCK_CODE read %04h, expected %04h", test_name, value[31:16], ID_BLOCK_CODE));
    if (value[15:8] != ID_RELEASE)
      bench_fail($sformatf("%s: ID.RELEASE read %02h, expected %02h", test_name, value[15:8], ID_RELEASE));
    if (value[7:0] != ssp_release_pkg::METAL_REVISION)
      bench_fail($sformatf("%s: ID.METAL_REVISION read %02h, expected %02h", test_name, value[7:0],
                           ssp_release_pkg::METAL_REVISION));
  endtask

  task automatic test_registers();
    bit [7:0] read_only[] = '{REG_STATE, REG_BIST_RESULT, REG_CREDITS, REG_FRAME_SIZE,
                              REG_FRAME_PICTURE, REG_FRAME_SLICES, REG_FRAME_COUNT, REG_ID, REG_ID + 8'd1,
                              8'hFF};
    word_queue_t words;
    int display[];
    frame_setup_t setup;
    int count;

    watchdog_cycles = 200000;
    set_links(2, 8);

    // reset values, then writes that must change nothing
    wait_settled();
    check_id();
    check_all_registers();
    foreach (read_only[i]) reg_write(read_only[i], 32'hFFFFFFFF);
    reg_write(REG_BIST_CTRL, 32'hFFFFFFFE);
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    reg_write(REG_CTRL, 32'hFFFFFFFE);
    reg_write(REG_MAP_HI, 32'hFFFFFFFF);
    check_all_registers();
    reg_write(REG_ID, 32'h0000_0000);
    check_id();
    reg_write(REG_ID, ~ID_VALUE);
    check_id();

    // ENABLE set during a frame that arrived while it was 0
    setup = make_setup(num_slices, 40, 3);
    fork
      send_frame(setup);
      begin
        wait_cycles(60);
        enable_input();
      end
    join
    if (model.accepted_frames != 0) bench_fail("registers: frame accepted while ENABLE was 0");
    send_frame(setup);
    wait_settled();
    check_registers('{REG_STATUS, REG_STATE, REG_FRAME_COUNT, REG_FRAME_SIZE, REG_FRAME_PICTURE,
                      REG_FRAME_SLICES});

    // MAP written during a frame applies from the next in_sof
    fork
      send_frame(setup);
      begin
        wait_frames(2);
        wait_cycles(40);
        void'(random_map(num_slices, display));
        write_map(display);
      end
    join
    send_frame(make_setup(num_slices, 24, 2));
    wait_settled();
    check_registers('{REG_MAP_LO, REG_MAP_HI, REG_FRAME_SLICES, REG_FRAME_COUNT});

    // STATE with a line half received
    words.delete();
    setup = make_setup(num_slices, 24, 2);
    append_frame(setup, words);
    count = PPS_WORDS + line_length(num_slices, 24) / 2;
    send_words(words[0 : count - 1]);
    wait_cycles(100);
    reg_check(REG_STATE, 0);
    send_words(words[count : $]);
    wait_settled();
    check_registers('{REG_STATE, REG_CREDITS, REG_FRAME_SIZE, REG_FRAME_PICTURE, REG_FRAME_SLICES,
                      REG_FRAME_COUNT});

    // STATUS clears only the bits written with 1
    words.delete();
    append_frame(setup, words);
    words[$].eol = 0;
    append_random_words(3, words);
    send_words(words);
    wait_settled();
    expect_status(12'h00C);
    reg_write(REG_STATUS, 32'h008);
    expect_status(12'h004);
    reg_write(REG_STATUS, 32'h000);
    expect_status(12'h004);
    clear_status();
    expect_status(12'h000);

    // a new configuration while display 0 still holds the previous frame's line
    set_links(2, 8);
    foreach (display[i]) display[i] = (default_display(i) + 1) % DISPLAYS;
    changed_frame(make_setup(num_slices, 32, 1), make_setup(num_slices, 40, 2), display);
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_COUNT, REG_FRAME_SIZE});

    // the map alone changes, and with it display 0's line length
    foreach (display[i]) display[i] = i == 2 || i == 3 ? 2 : default_display(i);
    changed_frame(make_setup(8, 32, 1), make_setup(8, 32, 2), display);
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_COUNT, REG_FRAME_SLICES});

    // An in_sof while display 1 is stopped inside the previous frame's PPS packet. The new
    // PPS must wait, because it is written to the rows that packet is read from.
    write_default_map();
    wait_settled();
    link_hold[1] = 1;
    send_frame(make_setup(num_slices, 16, 1));
    fork
      send_frame(make_setup(num_slices, 16, 1));
      begin
        longint accepted = words_accepted;
        while (words_accepted == accepted) core_tick();
        wait_cycles(500);
        if (words_accepted != accepted + 1)
          bench_fail("registers: PPS words taken while display 1 still reads the previous PPS");
        link_hold[1] = 0;
      end
    join
    wait_settled();
    check_registers('{REG_STATUS, REG_STATE, REG_FRAME_COUNT});

    // the same with ENABLE cleared, where the held frame is then discarded
    link_hold[1] = 1;
    send_frame(make_setup(num_slices, 16, 1));
    reg_write(REG_CTRL, 0);
    fork
      send_frame(make_setup(num_slices, 16, 1));
      begin
        wait_cycles(300);
        link_hold[1] = 0;
      end
    join
    wait_settled();
    check_registers('{REG_STATUS, REG_STATE, REG_FRAME_COUNT});
    enable_input();

    // ENABLE cleared inside a PPS, then between two lines
    words.delete();
    append_frame(make_setup(num_slices, 16, 3), words);
    send_words(words[0 : 7]);
    reg_write(REG_CTRL, 0);
    send_words(words[8 : $]);
    enable_input();
    words.delete();
    append_frame(make_setup(num_slices, 16, 3), words);
    count = PPS_WORDS + line_length(num_slices, 16);
    send_words(words[0 : count - 1]);
    reg_write(REG_CTRL, 0);
    send_words(words[count : $]);
    wait_settled();
    check_registers('{REG_STATUS, REG_STATE, REG_FRAME_COUNT});
    enable_input();

    // ENABLE cleared while a changed frame waits for the datapath. Its PPS packets still go
    // out once the datapath is idle, and its lines are discarded.
    fork
      send_frame(make_setup(num_slices, 32, 1));
      begin
        wait_received(0, link_received[0] + PPS_WORDS * 2 + 2 + 6);
        link_hold[0] = 1;
      end
    join
    fork
      send_frame(make_setup(num_slices, 24, 2));
      begin
        wait_frames(model.accepted_frames + 1, 5000);
        wait_cycles(200);
        reg_write(REG_CTRL, 0);
        link_hold[0] = 0;
      end
    join
    wait_settled();
    check_registers('{REG_STATUS, REG_STATE, REG_FRAME_COUNT, REG_FRAME_SIZE});
    enable_input();

    // a credit past 255 is dropped and flagged, on every display
    for (int d = 0; d < DISPLAYS; d++) link_extra[d] = link_extra[d] + 250;
    wait_cycles(300);
    wait_settled();
    for (int d = 0; d < DISPLAYS; d++) begin
      if (link_dropped[d] == 0)
        bench_fail($sformatf("registers: the link model dropped no credit of display %0d", d));
      model.status[CREDIT_OVERFLOW + d] = 1;
    end
    check_registers('{REG_STATUS, REG_CREDITS});
    clear_status();
    send_frame(make_setup(num_slices, 16, 1));
    wait_settled();
    check_registers('{REG_STATUS, REG_CREDITS, REG_FRAME_COUNT});
  endtask

  // The old frame goes out on the default map, and display 0 is stopped inside its line.
  // The new frame's lines must wait until every display has sent all of the old frame.
  task automatic changed_frame(frame_setup_t old_setup, frame_setup_t new_setup, int new_map[]);
    int old_words[DISPLAYS];
    longint accepted;
    int waits = change_waits;

    write_default_map();
    fork
      send_frame(old_setup);
      begin
        wait_received(0, link_received[0] + PPS_WORDS * 2 + 2 + 6);
        link_hold[0] = 1;
      end
    join
    write_map(new_map);
    fork
      send_frame(new_setup);
      begin
        wait_frames(model.accepted_frames + 1, 5000);
        accepted = words_accepted;
        for (int d = 0; d < DISPLAYS; d++)
          old_words[d] = link_received[d] + model.expected[d].size()
                       - (model.payload_bytes[d] != 0 ? 2 * PPS_WORDS + 2 : 0);
        wait_cycles(1500);
        if (words_accepted != accepted)
          bench_fail("registers: lines of a changed frame accepted while display 0 still drains");
        link_hold[0] = 0;
        while (words_accepted == accepted) core_tick();
        for (int d = 0; d < DISPLAYS; d++)
          if (link_received[d] < old_words[d])
            bench_fail($sformatf("registers: changed frame taken with %0d of %0d old words sent on display %0d",
                                 link_received[d], old_words[d], d));
      end
    join
    wait_settled();
    if (change_waits == waits) bench_fail("registers: the changed frame's wait was not checked");
  endtask

  // setup and drain of four displays, the start and the STATUS polling on the register port
  localparam int BIST_OVERHEAD = 300;

  task automatic bist_wait(output longint finished);
    bit [31:0] value;
    do begin
      reg_read(REG_STATUS, value);
    end while (!value[BIST_DONE]);
    finished = cycle;
    model.bist_finished(12'h000);
  endtask

  task automatic test_mbist();
    bit [31:0] value;
    word_queue_t words;
    word_queue_t second;
    frame_setup_t setup = make_setup(num_slices, 16, 3);
    int frames;
    longint started;
    longint finished;
    longint duration;
    bit done_seen = 0;
    int count;

    watchdog_cycles = 120000;
    set_links(2, 6);

    // refused while ENABLE is 1
    $display("mbist: start with ENABLE set");
    enable_input();
    reg_write(REG_BIST_CTRL, 1);
    expect_status(12'h040);
    reg_check(REG_STATE);
    clear_status();

    // A frame cut inside a line by the next in_sof, then ENABLE cleared inside a line of
    // that frame while display 2 is short of credits. Both lines are completed with zeros.
    $display("mbist: ENABLE cleared inside a line");
    frames = model.accepted_frames;
    append_frame(setup, words);
    count = PPS_WORDS + line_length(num_slices, 16) + line_length(num_slices, 16) / 2;
    words = words[0 : count - 1];
    append_frame(setup, second);
    count = PPS_WORDS + line_length(num_slices, 16) + line_length(num_slices, 16) / 4;
    words = {words, second[0 : count - 1]};
    fork
      send_words(words);
      begin
        wait_frames(frames + 2);
        link_hold[2] = 1;
      end
    join
    wait_cycles(20);
    reg_write(REG_CTRL, 0);
    wait_cycles(100);
    if (model.expected[2].size() == 0) bench_fail("mbist: display 2 is not draining");
    reg_write(REG_BIST_CTRL, 1);
    expect_status(12'h042);
    clear_status();

    // The zero fill of the cut line counts against display 2's slices, so it can wait for
    // that display's credits. The rest of the line is sent only after the link resumes.
    link_hold[2] = 0;
    send_words(second[count : $]);
    wait_settled();
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_COUNT});

    // a full run, with ENABLE and a second start refused while it runs
    $display("mbist: first run");
    reg_write(REG_BIST_CTRL, 1);
    started = cycle;
    reg_check(REG_STATE);
    reg_write(REG_CTRL, 1);
    reg_write(REG_BIST_CTRL, 1);
    expect_status(12'h060);
    reg_check(REG_CTRL);
    clear_status();
    bist_wait(finished);
    $display("mbist: run seen done %0d cycles after its start", finished - started);
    // The derivative's run also has its length checked, because without the idle cycles of the last
    // element a zero-delay macro still passes. The block's run keeps its release 1.4 checks.
    if (WIDE && (finished - started < design_model_t::bist_cycles()
                 || finished - started > design_model_t::bist_cycles() + BIST_OVERHEAD))
      bench_fail($sformatf("mbist: run took %0d cycles, expected %0d to %0d", finished - started,
                           design_model_t::bist_cycles(), design_model_t::bist_cycles() + BIST_OVERHEAD));
    expect_status(12'h080);
    check_registers('{REG_BIST_RESULT, REG_STATE, REG_CTRL});
    clear_status();

    // A second run with ENABLE written as it ends. The write is either refused or takes
    // effect after the run, never during it.
    duration = finished - started;
    $display("mbist: second run, ENABLE written as it ends");
    reg_write(REG_BIST_CTRL, 1);
    started = cycle;
    while (cycle < started + duration - 80) core_tick();
    forever begin
      bit [31:0] status;
      bit [31:0] control;
      reg_access(1, REG_CTRL, 1, value, 0);
      reg_read(REG_CTRL, control);
      reg_read(REG_STATUS, status);
      if (status[BIST_DONE] && !done_seen) begin
        done_seen = 1;
        model.bist_finished(12'h000);
      end
      if (control[0]) begin
        if (!done_seen) bench_fail("mbist: ENABLE took effect before the run ended");
        model.enable = 1;
        break;
      end
      if (!status[ENABLE_REFUSED]) bench_fail("mbist: ENABLE write neither refused nor in effect");
      model.status[ENABLE_REFUSED] = 1;
      clear_status();
    end
    $display("mbist: ENABLE accepted %0d cycles after the second start", cycle - started);
    check_registers('{REG_BIST_RESULT, REG_STATE});
    clear_status();

    // traffic after the run
    send_frame(setup);
    wait_settled();
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_COUNT});
  endtask

  task automatic test_limits();
    int display[];
    word_queue_t words;
    frame_setup_t setup;
    int count;

    watchdog_cycles = 200000;
    set_links(1, 6);
    enable_input();

    // NUM_SLICES/4 slices on display 3 at the largest chunk_size
    display = new[num_slices];
    foreach (display[i]) display[i] = i < num_slices / 4 ? 3 : default_display(i);
    write_map(display);
    send_frame(make_setup(num_slices / 4, largest_chunk(num_slices / 4), 3));

    // smallest chunk_size, every slice used
    write_default_map();
    send_frame(make_setup(num_slices, 8, 4));

    // one-word lines, and line numbers past 255
    send_frame(make_setup(1, 8, 260));

    // chunks that straddle words, and the widest slices
    send_frame(make_setup(3, 9, 2, 1));
    foreach (display[i]) display[i] = i % DISPLAYS;
    write_map(display);
    send_frame(make_setup(num_slices, 13, 2, 65535 / num_slices));
    wait_settled();
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_COUNT, REG_FRAME_SIZE,
                      REG_FRAME_PICTURE, REG_FRAME_SLICES});

    // Each display in turn holds slice 1, which starts one byte into a word, and the
    // other display drains slice 0.
    for (int d = 0; d < DISPLAYS; d++) begin
      foreach (display[i]) display[i] = i == 1 ? d : (d + 1) % DISPLAYS;
      write_map(display);
      held_slice(d, 1, make_setup(2, 65, 3));
    end

    // a chunk that ends on a word boundary, so the word that fills the slice is followed by
    // another of the same slice
    write_default_map();
    held_slice(0, 0, make_setup(1, 64, 3));

    // Display 3 holds both slices of one-word chunks. After the first line its second slice
    // has exactly 8 bytes of room, so the next line's first word, which passes the first
    // slice, must not stall the input.
    foreach (display[i]) display[i] = i < 2 ? 3 : default_display(i);
    write_map(display);
    held_slice(3, 1, make_setup(2, 8, 3));
    write_default_map();
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_COUNT});

    // An early in_eol in the third line while display 0 is stopped early in the first, so
    // the zero fill of slice 1 must wait for the link. With the fixed credit delay the
    // display reads at least one and at most seven words of that line before it stops.
    set_links(4, 4);
    foreach (display[i]) display[i] = i == 1 ? 0 : 1;
    write_map(display);
    setup = make_setup(3, 65, 3);
    append_frame(setup, words);
    count = PPS_WORDS + 2 * line_length(3, 65);
    words[count + 2].eol = 1;
    words = words[0 : count + 2];
    fork
      send_words(words);
      begin
        wait_received(0, link_received[0] + 2 * PPS_WORDS + 2 + 3);
        link_hold[0] = 1;
        wait_input_quiet(300);
        link_hold[0] = 0;
      end
    join
    wait_settled();
    expect_status(12'h004);
    clear_status();

    // Every local rank of every display in turn is the only short slice. The display takes the frame's
    // slices, that rank being the last, and is stopped inside its chunk of the first line. The input waits
    // for any short slice ahead of the line, so a full slice with later slices of its display behind it
    // would hide its own room counter.
    set_links(2, 8);
    for (int d = 0; d < DISPLAYS; d++) begin
      foreach (display[i]) display[i] = i < num_slices / 4 ? d : default_display(i);
      write_map(display);
      for (int slice = 0; slice < num_slices / 4; slice++)
        stopped_in_slice(d, slice, make_setup(slice + 1, 160, 3));
    end
    write_default_map();
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_COUNT});
  endtask

  // Check 6 both ways on one and on five slices of display 0, with data through the largest chunk_size
  // and the one whose top bit alone is set, then one slice on each display near the one-slice limit
  // (6,000 bytes in the derivative, which a chunk_size a bit short would wrap to 1,904).
  task automatic test_chunk_limit();
    int display[];
    int slices = num_slices / 4;

    watchdog_cycles = 150000;
    set_links(2, 8);
    enable_input();

    send_frame(make_setup(1, 2 ** (CHUNK_BITS - 1), 2));
    send_frame(make_setup(1, largest_chunk(1), 2));
    wait_settled();
    check_registers('{REG_STATUS, REG_FRAME_SIZE, REG_FRAME_SLICES, REG_FRAME_COUNT});
    rejected_frame(make_setup(1, largest_chunk(1) + 1, 2), 6);

    send_frame(make_setup(slices, largest_chunk(slices), 2));
    wait_settled();
    check_registers('{REG_STATUS, REG_FRAME_SIZE, REG_FRAME_SLICES, REG_FRAME_COUNT});
    rejected_frame(make_setup(slices, largest_chunk(slices) + 1, 2), 6);

    display = new[num_slices];
    foreach (display[i]) display[i] = i % DISPLAYS;
    write_map(display);
    send_frame(make_setup(DISPLAYS, largest_chunk(1) - 72, 2));
    wait_settled();
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_SIZE, REG_FRAME_SLICES});

    // stalls at capacity, 2 x chunk_size in a slice
    write_default_map();
    held_slice(0, 0, make_setup(1, largest_chunk(1), 3));
    held_slice(0, 0, make_setup(slices, largest_chunk(slices), 3));
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_COUNT});
  endtask

  // One slice on each display with lines of 300 ring words, so that display 0's row wraps to 0 inside the
  // frame's last line. Display 0 returns credits late and holds two lines, so the next frame's PPS is written
  // while the words on both sides of the wrap are unread, and ring_words passes its modulus. Then a change of
  // configuration from a line of the full load, held in display 0, to one slice on each display.
  task automatic test_row_wrap();
    int display[];
    frame_setup_t setup = make_setup(DISPLAYS, 2400, design_model_t::RING_WORDS / 300 + 1);

    watchdog_cycles = 100000;
    set_links(2, 8);
    link_delay_min[0] = 40;
    link_delay_max[0] = 40;
    enable_input();
    display = new[num_slices];
    foreach (display[i]) display[i] = i % DISPLAYS;
    write_map(display);

    send_frame(setup);
    send_frame(make_setup(DISPLAYS, 2400, 2));
    wait_settled();
    $display("row_wrap: display 0 received %0d words", link_received[0]);
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_COUNT});

    set_links(2, 8);
    changed_frame(make_setup(num_slices, largest_chunk(num_slices / 4), 1),
                  make_setup(DISPLAYS, largest_chunk(1) - 72, 2), display);
    check_registers('{REG_STATUS, REG_STATE, REG_CREDITS, REG_FRAME_COUNT, REG_FRAME_SIZE});
  endtask

  task automatic wait_input_quiet(int cycles);
    longint last = words_accepted;
    int quiet = 0;
    while (quiet < cycles) begin
      core_tick();
      quiet = words_accepted == last ? quiet + 1 : 0;
      last = words_accepted;
    end
  endtask

  // The display is stopped two words into the slice's chunk of the frame's first line, after the slices
  // before it have each sent a chunk. chunk_size must be a multiple of four.
  task automatic stopped_in_slice(int display, int slice, frame_setup_t setup);
    word_queue_t words;
    int stop = link_received[display] + 2 * PPS_WORDS + 2 + 1 + slice * setup.chunk_size / 4 + 2;

    append_frame(setup, words);
    fork
      send_words(words);
      begin
        wait_received(display, stop);
        link_hold[display] = 1;
        stall_check = 1;
        wait_input_quiet(300);
        stall_check = 0;
        if (model.written_bytes[slice] - model.sent_bytes[slice] <= 2 * setup.chunk_size - 8)
          bench_fail($sformatf("limits: input stopped with %0d bytes in slice %0d of display %0d, capacity %0d",
                               model.written_bytes[slice] - model.sent_bytes[slice], slice, display,
                               2 * setup.chunk_size));
        link_hold[display] = 0;
      end
    join
    wait_settled();
  endtask

  // The display is stopped inside its PPS packet, so the slice fills and the input must wait
  // until the link resumes. The stall must come only once the slice cannot take a whole word.
  task automatic held_slice(int display, int slice, frame_setup_t setup);
    word_queue_t words;

    append_frame(setup, words);
    link_hold[display] = 1;
    stall_check = 1;
    fork
      send_words(words);
      begin
        wait_input_quiet(200);
        stall_check = 0;
        if (model.written_bytes[slice] - model.sent_bytes[slice] <= 2 * setup.chunk_size - 8)
          bench_fail($sformatf("limits: input stopped with %0d bytes in slice %0d, capacity %0d",
                               model.written_bytes[slice] - model.sent_bytes[slice], slice,
                               2 * setup.chunk_size));
        link_hold[display] = 0;
      end
    join
    wait_settled();
  endtask

  initial begin
    if (crc32_string("123456789") != 32'hCBF43926) bench_fail("model CRC-32 is wrong");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("%s: seed %0d, core_clk %0.3f ns", test_name, seed, core_period);

    start_up(test_name == "core_reset");
    case (test_name)
      "workload": test_workload();
      "one_display": test_one_display();
      "idle": test_idle();
      "backpressure": test_backpressure();
      // The sign-off's bench takes at most twelve runs, so the ENABLE and core reset cases follow the error and
      // reset runs in the same simulation.
      "errors": begin
        test_errors();
        next_test();
        test_enable_in_completion();
        next_test();
        test_enable_in_config_wait();
        next_test();
        test_enable_in_pps_hold();
      end
      "core_reset": begin
        test_core_reset();
        next_test();
        test_reset_after_write();
        next_test();
        test_ack_at_reset();
        next_test();
        test_reset_in_reads();
      end
      "reg_reset": test_reg_reset();
      "registers": test_registers();
      "mbist": test_mbist();
      "limits": test_limits();
      "extra_words": test_extra_words();
      "enable_in_completion": test_enable_in_completion();
      "enable_in_config_wait": test_enable_in_config_wait();
      "enable_in_pps_hold": test_enable_in_pps_hold();
      "reset_after_write": test_reset_after_write();
      "ack_at_reset": test_ack_at_reset();
      "reset_in_reads": test_reset_in_reads();
      "chunk_limit": test_chunk_limit();
      "row_wrap": test_row_wrap();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
