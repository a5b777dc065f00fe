// Mid-stream reset testbench of greenstone_pf: one stream replayed after each reset
`timescale 1ns/1ps

module reset_replay_tb;
  import pf_model_pkg::*;
  import pf_checker_pkg::*;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_DEPTH = 12'h004;
  localparam logic [11:0] REG_DEGREE = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_PARAMS = 12'h010;
  localparam logic [11:0] REG_COUNTERS = 12'h020;

  localparam int OTHER_EVENTS = 200;
  localparam int CHAINS = 6;
  localparam int START_OFFSET = 1000;
  localparam int LAST_EVENT_BY = 1000;
  localparam int PLAY_CYCLES = 1400;
  localparam int PATTERN_CYCLES = 800;
  localparam int SWEEP_CYCLES = 256;
  localparam int L2_RESET_CYCLES = 40;
  localparam int AHB_RESET_CYCLES = 12;
  localparam int AHB_TIMEOUT = 64;

  localparam int PF_HIGH = 0;
  localparam int PF_PATTERN = 1;
  localparam int PF_RANDOM = 2;
  localparam int PF_LOW = 3;

  typedef struct {
    logic [45:0] line;
    logic [15:0] pc;
    int gap;
  } stream_event_t;

  // design
  logic clk_l2 = 1'b0;
  logic rst_l2_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic trn_valid = 1'b0;
  logic trn_ready;
  logic [45:0] trn_line_addr = '0;
  logic [15:0] trn_pc_sig = '0;
  logic pf_valid;
  logic pf_ready = 1'b1;
  logic [45:0] pf_line_addr;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'd0;
  logic hmastlock = 1'b0;
  logic hready;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // single slave on the bus
  assign hready = hreadyout;

  greenstone_pf dut (.*);

  // run state
  int seed = 1;
  int l2_period_ps = 1111;
  longint cycle = 0;
  string phase_name = "start-up";
  pf_model model;
  pf_checker scoreboard;
  int unsigned random_state;

  function automatic void fail(string text);
    scoreboard.fail($sformatf("[%s] %s", phase_name, text));
    if (scoreboard.errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", scoreboard.errors);
      $finish;
    end
  endfunction

  // xorshift, so that a stream is the same on every simulator
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // clocks
  initial begin : l2_clock
    string text;
    if ($value$plusargs("period_ns=%s", text))
      l2_period_ps = $rtoi(text.atoreal() * 1000.0 + 0.5);
    forever begin
      #((l2_period_ps - l2_period_ps / 2) / 1000.0);
      clk_l2 = 1'b1;
      cycle++;
      #((l2_period_ps / 2) / 1000.0);
      clk_l2 = 1'b0;
    end
  end

  initial begin : ahb_clock
    #1.3;
    forever begin
      #2.0;
      hclk = 1'b1;
      #2.0;
      hclk = 1'b0;
    end
  end

  initial begin : watchdog
    #100us;
    $display("BENCH FAIL: watchdog at cycle %0d in %s", cycle, phase_name);
    $finish;
  end

  task automatic wait_l2(int cycles);
    repeat (cycles) @(posedge clk_l2);
  endtask

  // streams
  stream_event_t stream [$];
  stream_event_t other [$];
  bit ready_pattern [PATTERN_CYCLES];

  // Chains of fixed delta patterns on their own index sets, dense, with a
  // few one-off events between them
  function automatic void make_stream(ref stream_event_t events [$], input int count);
    logic [15:0] chain_pc [CHAINS];
    logic [45:0] chain_line [CHAINS];
    int chain_period [CHAINS];
    int chain_delta [CHAINS][3];
    int chain_position [CHAINS];
    bit set_used [256];
    stream_event_t item;
    int chain;

    events.delete();
    foreach (set_used[i])
      set_used[i] = 0;
    for (int c = 0; c < CHAINS; c++) begin
      do
        chain_pc[c] = 16'(next_random());
      while (set_used[chain_pc[c][7:0] ^ chain_pc[c][15:8]]);
      set_used[chain_pc[c][7:0] ^ chain_pc[c][15:8]] = 1;
      chain_line[c] = {6'd0, 34'(next_random()) ^ 34'(c << 20), 6'(pick(0, 8))};
      chain_period[c] = pick(1, 3);
      for (int k = 0; k < 3; k++)
        chain_delta[c][k] = pick(1, 3);
      if (chain_period[c] > 1 && pick(0, 2) == 0)
        chain_delta[c][0] = -1;
      chain_position[c] = 0;
    end

    for (int i = 0; i < count; i++) begin
      if (pick(0, 9) == 0) begin
        item.pc = 16'(next_random());
        item.line = {6'd0, 34'(next_random()), 6'(next_random())};
      end else begin
        chain = pick(0, CHAINS - 1);
        item.pc = chain_pc[chain];
        item.line = chain_line[chain];
        chain_line[chain] = chain_line[chain] + 46'($signed(chain_delta[chain][chain_position[chain] % chain_period[chain]]));
        chain_position[chain]++;
      end
      item.gap = (pick(0, 9) == 0) ? pick(1, 12) : 0;
      events.push_back(item);
    end
  endfunction

  // pf_ready windows: long high runs with low runs that fill the queue
  function automatic void make_ready_pattern();
    int position;
    int length;
    position = 0;
    while (position < PATTERN_CYCLES) begin
      length = pick(30, 90);
      for (int i = 0; i < length && position < PATTERN_CYCLES; i++)
        ready_pattern[position++] = 1'b1;
      length = pick(20, 70);
      for (int i = 0; i < length && position < PATTERN_CYCLES; i++)
        ready_pattern[position++] = 1'b0;
    end
  endfunction

  // training and prefetch ports
  stream_event_t playing_events [$];
  int play_index = 0;
  int gap_left = 0;
  bit playing = 0;
  longint play_start = 0;
  int pf_mode = PF_HIGH;

  bit l2_pin_low = 1;
  longint fall_cycle = 0;
  longint release_cycle = 0;
  bit sweep_seen = 0;
  longint sweep_cycles = 0;
  longint first_sweep_cycles = -1;
  bit events_since_reset = 0;
  longint events_count = 0;
  longint prefetches_count = 0;

  // record of one play, in cycles from its start
  longint accept_offsets [$];
  logic [45:0] prefetch_lines [$];
  longint prefetch_offsets [$];

  function automatic void clear_record();
    accept_offsets.delete();
    prefetch_lines.delete();
    prefetch_offsets.delete();
  endfunction

  function automatic void accept_event(logic [45:0] line, logic [15:0] pc, longint edge_number);
    pf_walk walk;
    pf_walk none [$];
    events_count++;
    events_since_reset = 1;
    if (playing)
      accept_offsets.push_back(edge_number - play_start);
    walk = model.train(line, pc);
    scoreboard.on_event(walk, 0, 0, none);
  endfunction

  // Sampled at the falling edge, where both ports hold what the next rising
  // edge takes, since the design drives every output from a register.
  initial begin : l2_ports
    bit accepted;
    longint edge_number;
    forever begin
      @(negedge clk_l2);
      edge_number = cycle + 1;
      accepted = trn_valid && trn_ready;

      if (l2_pin_low && edge_number - fall_cycle > 4) begin
        if (trn_ready)
          fail($sformatf("cycle %0d: trn_ready high under rst_l2_n", edge_number));
        if (pf_valid)
          fail($sformatf("cycle %0d: pf_valid high under rst_l2_n", edge_number));
      end
      if (!l2_pin_low && !sweep_seen && trn_ready && edge_number > release_cycle) begin
        sweep_seen = 1;
        sweep_cycles = edge_number - release_cycle;
        if (first_sweep_cycles < 0)
          first_sweep_cycles = sweep_cycles;
        if (sweep_cycles < SWEEP_CYCLES || sweep_cycles != first_sweep_cycles)
          fail($sformatf("cycle %0d: trn_ready rose %0d cycles after the release, %0d after the first reset",
                         edge_number, sweep_cycles, first_sweep_cycles));
      end
      if (!l2_pin_low && !events_since_reset && pf_valid && edge_number > release_cycle)
        fail($sformatf("cycle %0d: pf_valid high after rst_l2_n before any event", edge_number));

      // Transfers between the pin's fall and the synchronized reset belong to
      // the state that the reset discards, so the model and checker skip them.
      if (accepted && !l2_pin_low)
        accept_event(trn_line_addr, trn_pc_sig, edge_number);
      if (pf_valid && pf_ready && !l2_pin_low) begin
        prefetches_count++;
        if (playing) begin
          prefetch_lines.push_back(pf_line_addr);
          prefetch_offsets.push_back(edge_number - play_start);
        end
        scoreboard.on_prefetch(pf_line_addr, edge_number);
      end
      scoreboard.tick(pf_ready);

      @(posedge clk_l2);
      #0.1;
      if (accepted && trn_valid && play_index < playing_events.size()) begin
        gap_left = playing_events[play_index].gap;
        play_index++;
      end else if (gap_left > 0) begin
        gap_left--;
      end
      if (!l2_pin_low && play_index < playing_events.size() && gap_left == 0) begin
        trn_valid = 1'b1;
        trn_line_addr = playing_events[play_index].line;
        trn_pc_sig = playing_events[play_index].pc;
      end else begin
        trn_valid = 1'b0;
        trn_line_addr = 46'(next_random());
        trn_pc_sig = 16'(next_random());
      end
      case (pf_mode)
        PF_PATTERN: pf_ready = (cycle - play_start >= PATTERN_CYCLES) || ready_pattern[cycle - play_start];
        PF_RANDOM: pf_ready = 1'(next_random());
        PF_LOW: pf_ready = 1'b0;
        default: pf_ready = 1'b1;
      endcase
    end
  end

  // Starts a stream; the first event is driven after the next rising edge.
  task automatic start_play(stream_event_t events [$], int mode);
    @(posedge clk_l2);
    playing_events = events;
    play_index = 0;
    gap_left = 0;
    play_start = cycle;
    pf_mode = mode;
  endtask

  // AHB-Lite master, one transfer at a time
  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output bit abandoned);
    int waits;
    rdata = '0;
    error = 0;
    abandoned = 0;
    @(posedge hclk);
    #0.5;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    #0.5;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        abandoned = 1;
        return;
      end
      if (hreadyout)
        break;
      if (++waits > AHB_TIMEOUT) begin
        fail($sformatf("AHB transfer to %h still waiting after %0d hclk cycles", address, waits));
        return;
      end
    end
    error = hresp;
    rdata = hrdata;
    @(posedge hclk);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit abandoned;
    ahb_access(0, address, 32'd0, data, error, abandoned);
    if (error)
      fail($sformatf("read of %h ended with ERROR", address));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit abandoned;
    ahb_access(1, address, data, unused, error, abandoned);
    if (error)
      fail($sformatf("write of %h ended with ERROR", address));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  function automatic string counter_name(int index);
    string names [9] = '{"EVENTS", "WALKS", "LINKS", "STALE", "MATCHES", "PREFETCHES", "FILTER_HITS",
                         "QUEUE_DROPS", "CONFLICTS"};
    return names[index];
  endfunction

  task automatic read_counters(output logic [31:0] values [9]);
    for (int i = 0; i < 9; i++)
      reg_read(REG_COUNTERS + 12'(4 * i), values[i]);
  endtask

  // hclk side: the reset state shows from the first edge that sees hresetn low
  bit ahb_reset_edge = 0;

  initial begin : ahb_reset_monitor
    forever begin
      @(posedge hclk);
      ahb_reset_edge = !hresetn;
      @(negedge hclk);
      if (ahb_reset_edge && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("hreadyout %b hresp %b under hresetn", hreadyout, hresp));
    end
  end

  // resets
  // The pin falls at any point of the cycle and rises just after an edge, so
  // the sweep and every play start at the same count of edges from it.
  task automatic l2_reset_assert();
    @(posedge clk_l2);
    #(pick(1, l2_period_ps - 1) / 1000.0);
    rst_l2_n = 1'b0;
    l2_pin_low = 1;
    fall_cycle = cycle;
    playing_events.delete();
    play_index = 0;
  endtask

  task automatic l2_reset_release();
    @(posedge clk_l2);
    #0.3;
    model.reset();
    scoreboard.reset();
    events_count = 0;
    prefetches_count = 0;
    events_since_reset = 0;
    sweep_seen = 0;
    release_cycle = cycle;
    pf_mode = PF_HIGH;
    l2_pin_low = 0;
    rst_l2_n = 1'b1;
  endtask

  // Held for the minimum and a few cycles more, with a write in the middle
  // that must end with ERROR
  event reset_write_start;
  bit reset_write_done = 0;

  task automatic l2_reset();
    int length;
    length = L2_RESET_CYCLES + pick(0, 8);
    l2_reset_assert();
    reset_write_done = 0;
    -> reset_write_start;
    wait_l2(length);
    wait (reset_write_done);
    l2_reset_release();
  endtask

  // Side processes rather than fork blocks, since Verilator's split output
  // loses the join state of a fork in a long initial block.
  initial begin : reset_writer
    logic [31:0] unused;
    bit error;
    bit abandoned;
    forever begin
      @(reset_write_start);
      wait_l2(20);
      ahb_access(1, REG_DEPTH, 32'd3, unused, error, abandoned);
      if (!error)
        fail("write of DEPTH under rst_l2_n ended OKAY");
      reset_write_done = 1;
    end
  end

  task automatic ahb_reset();
    @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
  endtask

  // hresetn with a read waiting for its acknowledge
  event ahb_probe_start;
  event ahb_reset_start;
  bit ahb_probe_done = 0;
  longint ahb_probe_cycle = 0;

  initial begin : ahb_probe
    logic [31:0] unused;
    bit error;
    bit abandoned;
    forever begin
      @(ahb_probe_start);
      while (cycle < ahb_probe_cycle)
        @(posedge clk_l2);
      -> ahb_reset_start;
      ahb_access(0, REG_COUNTERS, 32'd0, unused, error, abandoned);
      if (!abandoned)
        fail("the read under hresetn was not abandoned");
      while (!hresetn)
        @(posedge hclk);
      read_expect(REG_DEPTH, 32'd16, "DEPTH after hresetn");
      ahb_probe_done = 1;
    end
  end

  initial begin : ahb_reset_timer
    forever begin
      @(ahb_reset_start);
      repeat (3) @(posedge hclk);
      ahb_reset();
    end
  end

  initial begin : ahb_power_on
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
  end

  // registers and port state after rst_l2_n
  task automatic check_after_reset();
    logic [31:0] data;
    logic [31:0] counts [9];
    repeat (8) @(posedge hclk);
    reg_read(REG_STATUS, data);
    if (data[0] !== 1'b1 || sweep_seen)
      fail($sformatf("STATUS reads %h during the index sweep, expected bit 0 set", data));
    read_expect(REG_CTRL, 32'h7, "CTRL");
    read_expect(REG_DEPTH, 32'd16, "DEPTH");
    read_expect(REG_DEGREE, 32'd4, "DEGREE");
    reg_read(REG_PARAMS, data);
    if (data[12:8] != 5'd16 || data[7:4] != 4'd4 || data[3:0] < 4'd3 || data[3:0] > 4'd6)
      fail($sformatf("PARAMS reads %h", data));
    while (!sweep_seen)
      @(posedge clk_l2);
    read_counters(counts);
    for (int i = 0; i < 9; i++)
      if (counts[i] !== 32'd0)
        fail($sformatf("%s reads %0d after rst_l2_n, expected 0", counter_name(i), counts[i]));
    read_expect(REG_STATUS, 32'h2, "STATUS after the sweep");
    if (cycle > release_cycle + START_OFFSET - 20)
      fail($sformatf("checks after the reset took until cycle %0d", cycle - release_cycle));
  endtask

  // first run of the stream, and every replay
  longint golden_accepts [$];
  logic [45:0] golden_lines [$];
  longint golden_offsets [$];
  logic [31:0] golden_counts [9];
  bit golden_taken = 0;

  task automatic check_counters(string where);
    logic [31:0] counts [9];
    read_counters(counts);
    if (counts[0] !== 32'(events_count))
      fail($sformatf("%s: EVENTS reads %0d, the port took %0d", where, counts[0], events_count));
    if (counts[5] !== 32'(prefetches_count))
      fail($sformatf("%s: PREFETCHES reads %0d, the port gave %0d", where, counts[5], prefetches_count));
    for (int i = 1; i < 8; i++)
      if (i != 5)
        scoreboard.check_counter(i, counts[i], counter_name(i), cycle);
    if (!golden_taken) begin
      golden_counts = counts;
    end else begin
      for (int i = 0; i < 9; i++)
        if (counts[i] !== golden_counts[i])
          fail($sformatf("%s: %s reads %0d, the first run read %0d", where, counter_name(i), counts[i],
                         golden_counts[i]));
    end
  endtask

  task automatic compare_record();
    int count;
    if (accept_offsets.size() != golden_accepts.size())
      fail($sformatf("%0d events taken, the first run took %0d", accept_offsets.size(), golden_accepts.size()));
    foreach (accept_offsets[i])
      if (i < golden_accepts.size() && accept_offsets[i] != golden_accepts[i]) begin
        fail($sformatf("event %0d taken at cycle +%0d, in the first run at +%0d", i, accept_offsets[i],
                       golden_accepts[i]));
        break;
      end
    count = (prefetch_lines.size() < golden_lines.size()) ? prefetch_lines.size() : golden_lines.size();
    for (int i = 0; i < count; i++)
      if (prefetch_lines[i] !== golden_lines[i] || prefetch_offsets[i] != golden_offsets[i]) begin
        fail($sformatf("prefetch %0d is %h at cycle +%0d, in the first run %h at +%0d", i, prefetch_lines[i],
                       prefetch_offsets[i], golden_lines[i], golden_offsets[i]));
        break;
      end
    if (prefetch_lines.size() != golden_lines.size())
      fail($sformatf("%0d prefetches, the first run gave %0d", prefetch_lines.size(), golden_lines.size()));
  endtask

  // One play of the stream from a fixed cycle after the release, then the
  // drained state, the counters and the comparison with the first run
  task automatic play_stream();
    while (cycle < release_cycle + START_OFFSET - 1)
      @(posedge clk_l2);
    clear_record();
    start_play(stream, PF_PATTERN);
    playing = 1;
    while (cycle < play_start + PLAY_CYCLES)
      @(posedge clk_l2);
    playing = 0;
    if (play_index != stream.size() || accept_offsets.size() == 0 || accept_offsets[$] > LAST_EVENT_BY)
      fail($sformatf("the stream was not taken by cycle +%0d", LAST_EVENT_BY));
    if (prefetch_lines.size() < 40)
      fail($sformatf("the stream gave only %0d prefetches", prefetch_lines.size()));
    if (golden_taken)
      compare_record();
    read_expect(REG_STATUS, 32'h2, "STATUS after the stream");
    check_counters("after the stream");
    if (!golden_taken) begin
      golden_accepts = accept_offsets;
      golden_lines = prefetch_lines;
      golden_offsets = prefetch_offsets;
      golden_taken = 1;
      $display("first run: %0d events, %0d prefetches, last at +%0d; counters %0d %0d %0d %0d %0d %0d %0d %0d %0d",
               accept_offsets.size(), prefetch_lines.size(), prefetch_offsets[$], golden_counts[0],
               golden_counts[1], golden_counts[2], golden_counts[3], golden_counts[4], golden_counts[5],
               golden_counts[6], golden_counts[7], golden_counts[8]);
    end
    scoreboard.expect_drained(phase_name);
  endtask

  // Another stream under other limits, reset while the walkers, replay and
  // the queue are busy
  task automatic reset_in_other_stream(logic [31:0] ctrl, int depth, int degree);
    logic [31:0] data;
    reg_write(REG_CTRL, ctrl);
    model.write_ctrl(ctrl);
    reg_write(REG_DEPTH, depth);
    model.depth = pf_model::clamp_depth(depth);
    reg_write(REG_DEGREE, degree);
    model.degree = pf_model::clamp_degree(degree);
    start_play(other, PF_RANDOM);
    wait_l2(pick(120, 300));
    reg_read(REG_STATUS, data);
    if (play_index >= other.size() || (ctrl[1:0] == 2'b11 && data[2] !== 1'b1))
      fail($sformatf("no traffic at the reset: %0d of %0d events taken, STATUS %h", play_index, other.size(), data));
    l2_reset();
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    void'(next_random());
    model = new();
    scoreboard = new();
    // An odd length, so that a ring position left over from one play would
    // move the banks of the next and change its bank conflicts.
    make_stream(stream, 151 + 2 * pick(0, 10));
    make_stream(other, OTHER_EVENTS);
    make_ready_pattern();

    // power-on: both resets, then the first run
    fall_cycle = 0;
    wait_l2(L2_RESET_CYCLES);
    l2_reset_release();
    wait (hresetn);
    phase_name = "first run";
    check_after_reset();
    play_stream();

    phase_name = "reset in another stream";
    reset_in_other_stream(32'h7, pick(2, 8), pick(1, 3));
    check_after_reset();
    play_stream();

    // With pf_ready low the queue fills and the filter keeps this stream's
    // first candidates, which the replay must give again. The reset lands
    // while the queue is full, so no filter write is under way. A write in the
    // reset's first cycle would open the pointer gate and hide a missing reset
    // term there.
    phase_name = "reset in the same stream";
    begin
      logic [31:0] drops_before;
      logic [31:0] drops;
      reg_read(REG_COUNTERS + 12'(4 * 7), drops_before);
      start_play(stream, PF_LOW);
      drops = drops_before;
      while (drops == drops_before && play_index < stream.size())
        reg_read(REG_COUNTERS + 12'(4 * 7), drops);
      if (play_index >= stream.size())
        fail("the stream ended before the queue was full");
      l2_reset();
    end
    check_after_reset();
    play_stream();

    phase_name = "reset with training off";
    reset_in_other_stream(32'h6, 16, 4);
    check_after_reset();
    play_stream();

    // Every counter is idle and nonzero when this reset lands, and hresetn
    // comes in the middle of the replay with a read waiting.
    phase_name = "reset at rest, hresetn in the stream";
    wait_l2(pick(10, 50));
    l2_reset();
    check_after_reset();
    ahb_probe_done = 0;
    ahb_probe_cycle = release_cycle + START_OFFSET + pick(100, 300);
    -> ahb_probe_start;
    play_stream();
    wait (ahb_probe_done);

    // the clk_l2 registers keep their values through hresetn
    phase_name = "hresetn at rest";
    reg_write(REG_DEGREE, 32'd3);
    ahb_reset();
    read_expect(REG_DEGREE, 32'd3, "DEGREE after hresetn");
    read_expect(REG_CTRL, 32'h7, "CTRL after hresetn");

    $display("FIGURE cycles %0d", cycle);
    if (scoreboard.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", scoreboard.errors);
    $finish;
  end

endmodule
