`timescale 1ns/1ps

// Self-checking top-level testbench of greenstone_pf
module greenstone_pf_tb;
  import pf_model_pkg::*;
  import pf_checker_pkg::*;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_DEPTH = 12'h004;
  localparam logic [11:0] REG_DEGREE = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_PARAMS = 12'h010;
  localparam logic [11:0] REG_COUNTERS = 12'h020;

  // bench limits
  localparam int SPACING = 48;
  localparam int SWEEP_FIRST_READY = 258;
  localparam int SWEEP_LAST_READY = 261;
  localparam int MAX_DATA_CYCLES = 20;
  localparam int L2_RESET_MIN = 32;
  // hclk cycles, so that hresetn also lasts 32 clk_l2 cycles
  localparam int AHB_RESET_MIN = 9;

  localparam int PF_HIGH = 0;
  localparam int PF_LOW = 1;
  localparam int PF_RANDOM = 2;

  localparam int EXPECT_EITHER = 0;
  localparam int EXPECT_OKAY = 1;
  localparam int EXPECT_ERROR = 2;

  localparam longint CODE_DELTA = 100000;

  // ports
  logic        clk_l2 = 1'b0;
  logic        rst_l2_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        trn_valid = 1'b0;
  logic        trn_ready;
  logic [45:0] trn_line_addr = '0;
  logic [15:0] trn_pc_sig = '0;
  logic        pf_valid;
  logic        pf_ready = 1'b0;
  logic [45:0] pf_line_addr;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = '0;
  logic        hmastlock = 1'b0;
  logic        hready;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  greenstone_pf dut (
    .clk_l2        (clk_l2),
    .rst_l2_n      (rst_l2_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .trn_valid     (trn_valid),
    .trn_ready     (trn_ready),
    .trn_line_addr (trn_line_addr),
    .trn_pc_sig    (trn_pc_sig),
    .pf_valid      (pf_valid),
    .pf_ready      (pf_ready),
    .pf_line_addr  (pf_line_addr),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hmastlock     (hmastlock),
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // one AHB transfer as the master sees it
  class ahb_xfer;
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [31:0] rdata;
    bit error;
    bit done;
    bit aborted;
    longint addr_cycle;
    longint done_cycle;
    longint events_at_addr;
    longint events_at_done;
    longint prefetches_at_addr;
    longint prefetches_at_done;
    int l2_resets_at_addr;
    bit sweep_at_done;

    function new(bit write_access, logic [11:0] address, logic [31:0] data, logic [2:0] transfer_size);
      write = write_access;
      addr = address;
      wdata = data;
      size = transfer_size;
      rdata = '0;
      error = 0;
      done = 0;
      aborted = 0;
      addr_cycle = 0;
      done_cycle = 0;
    endfunction
  endclass

  // a PC whose misses repeat a short list of deltas
  class delta_stream;
    logic [15:0] pc;
    logic [45:0] next_line;
    int increments [$];
    int position;

    function logic [45:0] step();
      logic [45:0] line;
      line = next_line;
      next_line = next_line + {{14{increments[position][31]}}, increments[position]};
      position = (position + 1) % increments.size();
      return line;
    endfunction
  endclass

  // run state
  string test_name = "workload";
  int seed = 1;
  int l2_period_ps = 1111;
  longint cycle = 0;
  longint hcycle = 0;
  realtime l2_edge_time = 0;
  event l2_sample;
  event ahb_sample;
  event address_phase;
  pf_model model;
  pf_checker scoreboard;
  semaphore ahb_lock;
  int walkers = 4;
  bit walkers_known = 0;
  bit config_unknown = 0;
  bit trace = 0;

  function automatic void fail(string text);
    scoreboard.fail($sformatf("[%s] %s", test_name, text));
    if (scoreboard.errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", scoreboard.errors);
      $finish;
    end
  endfunction

  function automatic logic [45:0] random_line();
    logic [63:0] bits;
    bits = {$urandom, $urandom};
    return {2'b00, bits[43:0]} + 46'h1_0000;
  endfunction

  function automatic logic [45:0] random_page();
    return random_line() & ~46'h3F;
  endfunction

  function automatic logic [15:0] pc_of(logic [7:0] set, logic [7:0] tag);
    return {tag, set ^ tag};
  endfunction

  // Clocks and sample points. Every monitor samples 2 ps before the rising
  // edge, so it sees exactly what the design's flops capture.
  initial begin : l2_clock
    string text;
    int high_ps;
    if ($value$plusargs("period_ns=%s", text))
      l2_period_ps = $rtoi(text.atoreal() * 1000.0 + 0.5);
    high_ps = l2_period_ps / 2;
    #0.5;
    forever begin
      #((l2_period_ps - high_ps - 2) / 1000.0);
      -> l2_sample;
      #0.002;
      clk_l2 = 1'b1;
      cycle++;
      l2_edge_time = $realtime;
      #(high_ps / 1000.0);
      clk_l2 = 1'b0;
    end
  end

  initial begin : ahb_clock
    #1.3;
    forever begin
      #1.998;
      -> ahb_sample;
      #0.002;
      hclk = 1'b1;
      hcycle++;
      #2.0;
      hclk = 1'b0;
    end
  end

  // clk_l2 side: training and prefetch ports

  // training stimulus
  typedef struct {
    logic [45:0] line;
    logic [15:0] pc;
    int gap;
    int group;
  } stimulus_t;

  stimulus_t stimulus [$];
  bit presenting = 0;
  bit gap_loaded = 0;
  int gap_left = 0;
  bit trn_fire_seen = 0;
  int presented_group = 0;
  int pf_mode = PF_HIGH;
  int pf_ready_percent = 50;

  bit l2_checks_on = 0;
  longint l2_fall_cycle = 0;
  longint l2_rise_cycle = 0;
  bit l2_reset_applied = 0;
  int l2_reset_count = 0;
  bit sweep_pending = 0;
  int sweep_ready_index = 0;
  longint events_total = 0;
  longint prefetches_total = 0;
  longint events_clear_low = 0;
  longint events_clear_high = 0;
  longint prefetches_clear_low = 0;
  longint prefetches_clear_high = 0;
  int ready_low_run = 0;
  int valid_low_run = 0;
  bit pf_hold = 0;
  logic [45:0] pf_hold_line = '0;
  bit exact_mode = 0;
  int event_group = 0;
  bit alt_active = 0;
  int alt_depth = 16;
  int alt_degree = 4;
  bit alt_walk_en = 1;
  bit alt_issue_en = 1;
  bit window_armed = 0;
  bit window_active = 0;
  longint window_last_edge = 0;
  int window_count = 0;
  bit virus_watch = 0;
  int virus_walks = 0;
  int virus_shallow = 0;
  bit dr3_strict = 0;
  int dr3_late = 0;
  longint last_event_edge = 0;

  function automatic void l2_reset_acted();
    scoreboard.reset();
    events_total = 0;
    prefetches_total = 0;
    events_clear_low = 0;
    events_clear_high = 0;
    prefetches_clear_low = 0;
    prefetches_clear_high = 0;
    pf_hold = 0;
    ready_low_run = 0;
    valid_low_run = 0;
  endfunction

  function automatic void accept_event(logic [45:0] line, logic [15:0] pc, longint edge_number);
    pf_walk walk;
    pf_walk variant;
    pf_walk variants [$];
    events_total++;
    if (dr3_strict && scoreboard.required_pending() > 0) begin
      if (dr3_late == 0)
        fail($sformatf("cycle %0d: miss %h accepted while %0d prefetches of the one before are not issued",
                       edge_number, line, scoreboard.required_pending()));
      dr3_late++;
    end
    walk = model.train(line, pc);
    if (trace)
      $display("%0d event %s", edge_number, walk.describe());
    // walk_en acts at the walk's start and issue_en at replay, so a walk can
    // see the old value of one and the new value of the other, and likewise
    // for the limits: every mix is a possible outcome
    if (alt_active && walk.trained && walk.live_link)
      for (int mix = 1; mix < 16; mix++) begin
        if ((mix[0] && alt_walk_en == model.walk_en) || (mix[1] && alt_issue_en == model.issue_en) ||
            (mix[2] && alt_depth == model.depth) || (mix[3] && alt_degree == model.degree))
          continue;
        variant = new walk;
        variant.walk_enabled = mix[0] ? alt_walk_en : model.walk_en;
        variant.issue_enabled = mix[1] ? alt_issue_en : model.issue_en;
        model.walk(variant, mix[2] ? alt_depth : model.depth, mix[3] ? alt_degree : model.degree);
        variants.push_back(variant);
      end
    scoreboard.on_event(walk, exact_mode, (presented_group != 0) ? presented_group : event_group, variants);
    if (window_armed && !window_active) begin
      window_active = 1;
      window_last_edge = edge_number + 1999;
      window_count = 0;
    end
    if (window_active && edge_number <= window_last_edge) begin
      window_count++;
      if (virus_watch && walk.walks()) begin
        virus_walks++;
        if (walk.links != MAX_DEPTH || !walk.matched || walk.candidates.size() != MAX_DEGREE)
          virus_shallow++;
      end
    end
    last_event_edge = edge_number;
  endfunction

  function automatic void l2_monitor();
    longint edge_number;
    int index;
    edge_number = cycle + 1;
    if (!l2_checks_on) begin
      if (!rst_l2_n && edge_number - l2_fall_cycle >= 3)
        l2_checks_on = 1;
      else
        return;
    end

    // reset: a transfer may complete on the first two edges after the pin
    // falls and is then discarded, never later
    if (!rst_l2_n) begin
      if (edge_number - l2_fall_cycle >= 3) begin
        if (trn_ready !== 1'b0)
          fail($sformatf("cycle %0d: trn_ready %b, %0d edges into rst_l2_n", edge_number, trn_ready, edge_number - l2_fall_cycle));
        if (pf_valid !== 1'b0)
          fail($sformatf("cycle %0d: pf_valid %b, %0d edges into rst_l2_n", edge_number, pf_valid, edge_number - l2_fall_cycle));
        if (!l2_reset_applied) begin
          l2_reset_applied = 1;
          l2_reset_acted();
        end
      end else begin
        if (trn_valid && trn_ready === 1'b1)
          trn_fire_seen = 1;
        if (pf_valid === 1'b1 && pf_ready)
          scoreboard.on_prefetch(pf_line_addr, edge_number);
      end
      return;
    end

    // index sweep
    if (sweep_pending) begin
      index = int'(edge_number - l2_rise_cycle);
      if (pf_valid !== 1'b0)
        fail($sformatf("cycle %0d: pf_valid %b during the index sweep", edge_number, pf_valid));
      if (trn_ready === 1'b1) begin
        if (index < SWEEP_FIRST_READY)
          fail($sformatf("cycle %0d: trn_ready high %0d edges after rst_l2_n release, sweep not finished (expected %0d to %0d)",
                         edge_number, index, SWEEP_FIRST_READY, SWEEP_LAST_READY));
        sweep_pending = 0;
        sweep_ready_index = index;
        ready_low_run = 0;
        valid_low_run = 0;
      end else begin
        if (index > SWEEP_LAST_READY) begin
          fail($sformatf("cycle %0d: trn_ready still low %0d edges after rst_l2_n release (expected high from %0d to %0d)",
                         edge_number, index, SWEEP_FIRST_READY, SWEEP_LAST_READY));
          sweep_pending = 0;
        end
        return;
      end
    end

    // training port
    if (trn_ready !== 1'b1) begin
      ready_low_run++;
      if (ready_low_run == 3)
        fail($sformatf("cycle %0d: trn_ready low for 3 cycles outside reset and sweep", edge_number));
    end else begin
      ready_low_run = 0;
    end
    if (trn_valid)
      valid_low_run = 0;
    else
      valid_low_run++;
    if (valid_low_run >= 4 && trn_ready !== 1'b1)
      fail($sformatf("cycle %0d: trn_ready %b with trn_valid low for %0d cycles", edge_number, trn_ready, valid_low_run));
    if (trn_valid && trn_ready === 1'b1) begin
      trn_fire_seen = 1;
      accept_event(trn_line_addr, trn_pc_sig, edge_number);
    end

    // prefetch port
    if (pf_hold && (pf_valid !== 1'b1 || pf_line_addr !== pf_hold_line))
      fail($sformatf("cycle %0d: pf_valid %b pf_line_addr %h, expected %h held until taken",
                     edge_number, pf_valid, pf_line_addr, pf_hold_line));
    if (pf_valid === 1'b1 && pf_ready) begin
      if (trace)
        $display("%0d prefetch %h", edge_number, pf_line_addr);
      scoreboard.on_prefetch(pf_line_addr, edge_number);
      prefetches_total++;
    end
    pf_hold = (pf_valid === 1'b1) && !pf_ready;
    pf_hold_line = pf_line_addr;
    scoreboard.port_open = (pf_mode == PF_HIGH);
    scoreboard.tick(pf_ready);
  endfunction

  always @(l2_sample)
    l2_monitor();

  // trn_ready and pf_valid change only at rising clk_l2 edges
  always @(trn_ready or pf_valid) begin
    if (l2_checks_on && $realtime != l2_edge_time)
      fail($sformatf("trn_ready %b pf_valid %b changed at %0t ps, between clk_l2 edges (last edge_number %0t ps)",
                     trn_ready, pf_valid, $realtime, l2_edge_time));
  end

  bit phase_probe = 0;

  function automatic void probe_compare(logic [1:0] after_edge, string where);
    if ({trn_ready, pf_valid} !== after_edge)
      fail($sformatf("cycle %0d: trn_ready,pf_valid %b at %s of the cycle, %b just after its edge_number",
                     cycle, {trn_ready, pf_valid}, where, after_edge));
  endfunction

  initial begin : phase_probe_process
    logic [1:0] after_edge;
    int quarter_ps;
    forever begin
      @(posedge clk_l2);
      if (phase_probe && l2_checks_on) begin
        quarter_ps = l2_period_ps / 4;
        #0.005;
        after_edge = {trn_ready, pf_valid};
        #((quarter_ps - 5) / 1000.0);
        probe_compare(after_edge, "a quarter");
        #(quarter_ps / 1000.0);
        probe_compare(after_edge, "half");
        #(quarter_ps / 1000.0);
        probe_compare(after_edge, "three quarters");
        #((l2_period_ps - 3 * quarter_ps - 3) / 1000.0);
        probe_compare(after_edge, "3 ps before the end");
      end
    end
  end

  // training driver
  initial begin : training_driver
    forever begin
      @(posedge clk_l2);
      #0.1;
      if (trn_fire_seen) begin
        presenting = 0;
        gap_loaded = 0;
        trn_fire_seen = 0;
      end
      if (!presenting && stimulus.size() > 0) begin
        if (!gap_loaded) begin
          gap_left = stimulus[0].gap;
          gap_loaded = 1;
        end
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          trn_line_addr = stimulus[0].line;
          trn_pc_sig = stimulus[0].pc;
          presented_group = stimulus[0].group;
          void'(stimulus.pop_front());
          presenting = 1;
        end
      end
      trn_valid = presenting;
      if (!presenting) begin
        trn_line_addr = random_line();
        trn_pc_sig = 16'($urandom);
      end
      case (pf_mode)
        PF_HIGH: pf_ready = 1'b1;
        PF_LOW: pf_ready = 1'b0;
        default: pf_ready = ($urandom_range(0, 99) < pf_ready_percent);
      endcase
    end
  end

  function automatic void send(logic [45:0] line, logic [15:0] pc, int gap, int group = 0);
    stimulus_t item;
    item.line = line;
    item.pc = pc;
    item.gap = gap;
    item.group = group;
    stimulus.push_back(item);
  endfunction

  task automatic wait_l2(int cycles);
    repeat (cycles) @(posedge clk_l2);
  endtask

  task automatic wait_idle();
    while (stimulus.size() > 0 || presenting)
      @(posedge clk_l2);
  endtask

  task automatic settle(int cycles = 120);
    wait_idle();
    wait_l2(cycles);
  endtask

  task automatic drained(string where);
    settle(150);
    scoreboard.expect_drained(where);
  endtask

  task automatic wait_sweep();
    @(posedge clk_l2);
    while (sweep_pending || !rst_l2_n)
      @(posedge clk_l2);
  endtask

  // hclk side: AHB-Lite protocol monitor

  bit ahb_checks_on = 0;
  bit hresetn_was_low = 0;
  bit data_phase = 0;
  int data_expect = EXPECT_EITHER;
  int data_cycles = 0;
  bit data_error_first = 0;
  bit data_l2_touched = 0;
  bit data_bad = 0;
  logic [11:0] data_addr = '0;
  int l2_low_hedges = 0;
  int l2_high_hedges = 0;
  bit phantom_enable = 0;
  bit phantom_busy = 0;
  bit phantom_ready = 1'b1;
  int phantom_wait = 0;
  bit phantom_next_busy = 0;
  int phantom_next_wait = 0;

  // another slave's data phases may stretch hready
  assign hready = phantom_busy ? phantom_ready : hreadyout;

  function automatic void ahb_monitor();
    if (!rst_l2_n) begin
      l2_low_hedges++;
      l2_high_hedges = 0;
    end else begin
      l2_high_hedges++;
      l2_low_hedges = 0;
    end

    if (!ahb_checks_on) begin
      if (hresetn)
        return;
      ahb_checks_on = 1;
    end else if (hresetn_was_low) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hclk %0d: hreadyout %b hresp %b during hresetn, expected 1 0", hcycle, hreadyout, hresp));
    end else if (data_phase) begin
      data_cycles++;
      if (!rst_l2_n)
        data_l2_touched = 1;
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1 && !data_error_first)
          fail($sformatf("hclk %0d: ERROR response to %h without its first cycle", hcycle, data_addr));
        if (hresp !== 1'b1 && data_error_first)
          fail($sformatf("hclk %0d: first ERROR cycle to %h followed by hresp %b", hcycle, data_addr, hresp));
        if (data_expect == EXPECT_ERROR && hresp !== 1'b1)
          fail($sformatf("hclk %0d: transfer to %h ended OKAY, expected ERROR", hcycle, data_addr));
        if (data_expect == EXPECT_OKAY && hresp !== 1'b0 && !data_l2_touched)
          fail($sformatf("hclk %0d: transfer to %h ended with hresp %b, expected OKAY", hcycle, data_addr, hresp));
        if (data_bad && data_cycles != 2)
          fail($sformatf("hclk %0d: ERROR for size or alignment at %h took %0d cycles, expected 2", hcycle, data_addr, data_cycles));
        data_phase = 0;
      end else begin
        if (hresp === 1'b1) begin
          if (data_error_first)
            fail($sformatf("hclk %0d: hresp high with hreadyout low for two cycles", hcycle));
          data_error_first = 1;
        end else if (data_error_first) begin
          fail($sformatf("hclk %0d: second ERROR cycle with hreadyout %b hresp %b", hcycle, hreadyout, hresp));
        end
        if (data_cycles > MAX_DATA_CYCLES) begin
          fail($sformatf("hclk %0d: no response to %h after %0d cycles", hcycle, data_addr, data_cycles));
          data_phase = 0;
        end
      end
    end else begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hclk %0d: hreadyout %b hresp %b outside a data phase, expected 1 0", hcycle, hreadyout, hresp));
    end

    // address phase
    phantom_next_busy = phantom_busy;
    phantom_next_wait = phantom_wait;
    if (!hresetn) begin
      hresetn_was_low = 1;
      data_phase = 0;
      phantom_next_busy = 0;
      phantom_next_wait = 0;
    end else begin
      hresetn_was_low = 0;
      if (phantom_busy) begin
        if (phantom_ready)
          phantom_next_busy = 0;
        else
          phantom_next_wait = phantom_wait - 1;
      end
      if (hready === 1'b1 && htrans[1]) begin
        if (hsel) begin
          data_phase = 1;
          data_cycles = 0;
          data_error_first = 0;
          data_l2_touched = !rst_l2_n;
          data_addr = haddr;
          data_bad = (hsize != 3'd2) || (haddr[1:0] != 2'b00);
          if (data_bad)
            data_expect = EXPECT_ERROR;
          else if (!rst_l2_n && l2_low_hedges >= 3)
            data_expect = EXPECT_ERROR;
          else if (rst_l2_n && l2_high_hedges >= 5)
            data_expect = EXPECT_OKAY;
          else
            data_expect = EXPECT_EITHER;
        end else begin
          phantom_next_busy = 1;
          phantom_next_wait = phantom_enable ? $urandom_range(0, 2) : 0;
        end
      end
    end
  endfunction

  always @(ahb_sample)
    ahb_monitor();

  initial begin : phantom_slave
    forever begin
      @(posedge hclk);
      #0.05;
      phantom_busy = phantom_next_busy;
      phantom_wait = phantom_next_wait;
      phantom_ready = (phantom_next_wait == 0);
    end
  end

  // AHB-Lite master

  bit ahb_busy = 0;

  task automatic drive_address(ahb_xfer transfer);
    hsel = 1'b1;
    haddr = transfer.addr;
    htrans = ($urandom_range(0, 3) == 0) ? 2'b11 : 2'b10;
    hwrite = transfer.write;
    hsize = transfer.size;
    hburst = 3'($urandom);
    hprot = 4'($urandom);
    hmastlock = 1'($urandom);
  endtask

  // idle bus: unselected, IDLE or BUSY to this slave, or another slave's transfer
  task automatic drive_idle();
    int choice;
    choice = $urandom_range(0, 9);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'($urandom);
    hwrite = 1'($urandom);
    hsize = 3'($urandom);
    hburst = 3'($urandom);
    hprot = 4'($urandom);
    hmastlock = 1'($urandom);
    if (hresetn && choice < 3) begin
      hsel = 1'b1;
      htrans = choice[0] ? 2'b01 : 2'b00;
    end else if (hresetn && choice == 3 && phantom_enable) begin
      htrans = 2'b10;
    end
  endtask

  initial begin : idle_driver
    forever begin
      @(posedge hclk);
      #0.5;
      if (!ahb_busy) begin
        drive_idle();
        hwdata = $urandom;
      end
    end
  end

  // Transfer batches go to one master process, in order. A batch runs back to
  // back, each address phase in the data phase of the transfer before it.
  // With now set, the first address phase is driven at once, else after the
  // next hclk edge.
  class ahb_batch;
    ahb_xfer transfers [$];
    bit now;
    bit finished;
  endclass

  ahb_batch ahb_queue [$];
  event ahb_request;
  event ahb_finished;

  task automatic ahb_run(ahb_xfer transfers [$], bit now = 0);
    ahb_batch batch;
    batch = new();
    batch.transfers = transfers;
    batch.now = now;
    batch.finished = 0;
    ahb_queue.push_back(batch);
    -> ahb_request;
    do
      @(ahb_finished);
    while (!batch.finished);
  endtask

  // register layer

  function automatic bit is_counter(logic [11:0] addr);
    return addr >= REG_COUNTERS && addr < REG_COUNTERS + 12'(4 * COUNTERS) && addr[1:0] == 2'b00;
  endfunction

  function automatic int counter_index(logic [11:0] addr);
    return int'(addr - REG_COUNTERS) / 4;
  endfunction

  function automatic string counter_name(int index);
    case (index)
      EVENTS: return "EVENTS";
      WALKS: return "WALKS";
      LINKS: return "LINKS";
      STALE: return "STALE";
      MATCHES: return "MATCHES";
      PREFETCHES: return "PREFETCHES";
      FILTER_HITS: return "FILTER_HITS";
      QUEUE_DROPS: return "QUEUE_DROPS";
      default: return "CONFLICTS";
    endcase
  endfunction

  function automatic logic [31:0] params_value();
    return {19'd0, 5'd16, 4'd4, 4'(walkers)};
  endfunction

  function automatic void apply_write(ahb_xfer transfer);
    int index;
    if (!transfer.write || transfer.error || transfer.aborted || !transfer.done)
      return;
    if (transfer.l2_resets_at_addr != l2_reset_count || !rst_l2_n)
      return;
    if (trace)
      $display("%0d write %h to %h, address phase at %0d", transfer.done_cycle, transfer.wdata, transfer.addr,
               transfer.addr_cycle);
    if (transfer.addr == REG_CTRL) begin
      model.write_ctrl(transfer.wdata);
    end else if (transfer.addr == REG_DEPTH) begin
      model.depth = pf_model::clamp_depth(transfer.wdata);
    end else if (transfer.addr == REG_DEGREE) begin
      model.degree = pf_model::clamp_degree(transfer.wdata);
    end else if (is_counter(transfer.addr)) begin
      index = counter_index(transfer.addr);
      scoreboard.clear_counter(index);
      if (index == EVENTS) begin
        events_clear_low = transfer.events_at_addr;
        events_clear_high = transfer.events_at_done;
      end
      if (index == PREFETCHES) begin
        prefetches_clear_low = transfer.prefetches_at_addr;
        prefetches_clear_high = transfer.prefetches_at_done;
      end
    end
  endfunction

  // every OKAY read is held to what is known at that point
  function automatic void check_read(ahb_xfer transfer);
    logic [31:0] expected;
    int index;
    longint low;
    longint high;
    if (transfer.write || transfer.error || transfer.aborted || !transfer.done)
      return;
    if (transfer.l2_resets_at_addr != l2_reset_count || !rst_l2_n)
      return;
    if (transfer.addr == REG_CTRL || transfer.addr == REG_DEPTH || transfer.addr == REG_DEGREE) begin
      if (config_unknown)
        return;
      expected = (transfer.addr == REG_CTRL) ? model.ctrl_value() :
                 (transfer.addr == REG_DEPTH) ? 32'(model.depth) : 32'(model.degree);
      if (transfer.rdata !== expected)
        fail($sformatf("cycle %0d: register %h reads %h, expected %h", transfer.done_cycle, transfer.addr,
                       transfer.rdata, expected));
    end else if (transfer.addr == REG_STATUS) begin
      if (transfer.rdata[31:3] !== 29'd0)
        fail($sformatf("cycle %0d: STATUS reads %h, bits 31:3 must be 0", transfer.done_cycle, transfer.rdata));
    end else if (transfer.addr == REG_PARAMS) begin
      if (walkers_known && transfer.rdata !== params_value())
        fail($sformatf("cycle %0d: PARAMS reads %h, expected %h", transfer.done_cycle, transfer.rdata, params_value()));
    end else if (is_counter(transfer.addr)) begin
      index = counter_index(transfer.addr);
      if (index == EVENTS || index == PREFETCHES) begin
        if (index == EVENTS) begin
          low = transfer.events_at_addr - events_clear_high;
          high = transfer.events_at_done - events_clear_low;
        end else begin
          low = transfer.prefetches_at_addr - prefetches_clear_high;
          high = transfer.prefetches_at_done - prefetches_clear_low;
        end
        if (low < 0)
          low = 0;
        if (longint'(transfer.rdata) < low || longint'(transfer.rdata) > high)
          fail($sformatf("cycle %0d: %s reads %0d, expected %0d to %0d from the port", transfer.done_cycle,
                         counter_name(index), transfer.rdata, low, high));
      end else if (index != CONFLICTS && longint'(transfer.rdata) > scoreboard.bound_count[index]) begin
        fail($sformatf("cycle %0d: %s reads %0d, above its bound %0d", transfer.done_cycle, counter_name(index),
                       transfer.rdata, scoreboard.bound_count[index]));
      end
    end else begin
      if (transfer.rdata !== 32'd0)
        fail($sformatf("cycle %0d: unmapped %h reads %h, expected 0", transfer.done_cycle, transfer.addr, transfer.rdata));
    end
  endfunction

  // transfers on the bus are in order, so writes and reads are taken in turn
  function automatic void account(ahb_xfer transfers [$]);
    foreach (transfers[i]) begin
      if (transfers[i].write)
        apply_write(transfers[i]);
      else
        check_read(transfers[i]);
    end
  endfunction

  initial begin : ahb_master
    ahb_batch batch;
    int next;
    ahb_xfer current;
    forever begin
      while (ahb_queue.size() == 0)
        @(ahb_request);
      batch = ahb_queue.pop_front();
      ahb_lock.get(1);
      ahb_busy = 1;
      next = 0;
      current = null;
      if (!batch.now) begin
        @(posedge hclk);
        #1.0;
      end
      if (batch.transfers.size() > 0)
        drive_address(batch.transfers[0]);
      forever begin
        @(ahb_sample);
        if (!hresetn) begin
          if (current != null)
            current.aborted = 1;
          for (int i = next; i < batch.transfers.size(); i++)
            batch.transfers[i].aborted = 1;
          @(posedge hclk);
          #1.0;
          hsel = 1'b0;
          htrans = 2'b00;
          break;
        end
        if (hready === 1'b1) begin
          if (current != null) begin
            current.rdata = hrdata;
            current.error = (hresp === 1'b1);
            current.done = 1;
            current.done_cycle = cycle;
            current.events_at_done = events_total;
            current.prefetches_at_done = prefetches_total;
            current.sweep_at_done = sweep_pending;
            current = null;
          end
          if (next < batch.transfers.size()) begin
            current = batch.transfers[next];
            next++;
            current.addr_cycle = cycle;
            current.events_at_addr = events_total;
            current.prefetches_at_addr = prefetches_total;
            current.l2_resets_at_addr = l2_reset_count;
            -> address_phase;
          end
        end
        @(posedge hclk);
        #1.0;
        hwdata = (current != null && current.write) ? current.wdata : $urandom;
        if (next < batch.transfers.size())
          drive_address(batch.transfers[next]);
        else
          drive_idle();
        if (current == null && next >= batch.transfers.size())
          break;
      end
      ahb_busy = 0;
      ahb_lock.put(1);
      account(batch.transfers);
      batch.finished = 1;
      -> ahb_finished;
    end
  end

  function automatic ahb_xfer make_xfer(bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size);
    ahb_xfer transfer;
    transfer = new(write, addr, data, size);
    return transfer;
  endfunction

  task automatic ahb_one(bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size,
                         output ahb_xfer transfer, input bit now = 0);
    ahb_xfer transfers [$];
    transfer = new(write, addr, data, size);
    transfers.push_back(transfer);
    ahb_run(transfers, now);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    ahb_xfer transfer;
    ahb_one(0, addr, 32'd0, 3'd2, transfer);
    if (transfer.error)
      fail($sformatf("cycle %0d: read of %h got ERROR", transfer.done_cycle, addr));
    data = transfer.rdata;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    ahb_xfer transfer;
    ahb_one(1, addr, data, 3'd2, transfer);
    if (transfer.error)
      fail($sformatf("cycle %0d: write of %h to %h got ERROR", transfer.done_cycle, data, addr));
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("cycle %0d: %h reads %h, expected %h", cycle, addr, data, expected));
  endtask

  // A limit or enable written while events flow reaches the walks that start
  // around the write with either value, so those events get both outcomes.
  // issue_en acts when replay takes a walk, which in dense traffic can be
  // many cycles after the event, hence the long window before the write.
  task automatic reg_write_live(logic [11:0] addr, logic [31:0] data);
    bit old_walk_en;
    bit old_issue_en;
    int old_depth;
    int old_degree;
    old_walk_en = model.walk_en;
    old_issue_en = model.issue_en;
    old_depth = model.depth;
    old_degree = model.degree;
    alt_walk_en = (addr == REG_CTRL) ? data[1] : old_walk_en;
    alt_issue_en = (addr == REG_CTRL) ? data[2] : old_issue_en;
    alt_depth = (addr == REG_DEPTH) ? pf_model::clamp_depth(data) : old_depth;
    alt_degree = (addr == REG_DEGREE) ? pf_model::clamp_degree(data) : old_degree;
    if (addr == REG_CTRL && data[0] != model.train_en)
      $fatal(1, "bench: train_en may only change while training is idle");
    alt_active = 1;
    wait_l2(120);
    reg_write(addr, data);
    alt_walk_en = old_walk_en;
    alt_issue_en = old_issue_en;
    alt_depth = old_depth;
    alt_degree = old_degree;
    wait_l2(16);
    alt_active = 0;
  endtask

  // all counters, exact where the scoreboard knows them, at a quiet point
  task automatic check_counters(string where);
    ahb_xfer transfer;
    for (int index = 0; index < COUNTERS; index++) begin
      ahb_one(0, REG_COUNTERS + 12'(4 * index), 32'd0, 3'd2, transfer);
      if (transfer.error)
        fail($sformatf("%s: read of %s got ERROR", where, counter_name(index)));
      else if (index != EVENTS && index != PREFETCHES && index != CONFLICTS)
        scoreboard.check_counter(index, transfer.rdata, {where, " ", counter_name(index)}, transfer.done_cycle);
    end
  endtask

  task automatic clear_counters();
    for (int index = 0; index < COUNTERS; index++)
      reg_write(REG_COUNTERS + 12'(4 * index), $urandom);
  endtask

  task automatic read_counter(int index, output longint value, output longint at_cycle);
    ahb_xfer transfer;
    ahb_one(0, REG_COUNTERS + 12'(4 * index), 32'd0, 3'd2, transfer);
    value = longint'(transfer.rdata);
    at_cycle = transfer.addr_cycle;
  endtask

  task automatic check_defaults(string where);
    read_expect(REG_CTRL, 32'h7);
    read_expect(REG_DEPTH, 32'd16);
    read_expect(REG_DEGREE, 32'd4);
    read_expect(REG_PARAMS, params_value());
    for (int index = 0; index < COUNTERS; index++)
      read_expect(REG_COUNTERS + 12'(4 * index), 32'd0);
  endtask

  task automatic check_status(logic [2:0] expected, string where);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[2:0] !== expected)
      fail($sformatf("%s: STATUS reads %h, expected %h", where, data, {29'd0, expected}));
  endtask

  // resets

  task automatic l2_reset_assert(real phase_ns);
    @(posedge clk_l2);
    #(phase_ns);
    rst_l2_n = 1'b0;
    l2_fall_cycle = cycle;
    l2_reset_applied = 0;
    l2_reset_count++;
    sweep_pending = 0;
    model.reset();
  endtask

  task automatic l2_reset_release();
    @(posedge clk_l2);
    #0.3;
    rst_l2_n = 1'b1;
    l2_rise_cycle = cycle;
    sweep_pending = 1;
  endtask

  // low across exactly length rising edges
  task automatic l2_reset(int length, real phase_ns);
    l2_reset_assert(phase_ns);
    wait_l2(length - 1);
    l2_reset_release();
  endtask

  task automatic ahb_reset_assert(real phase_ns);
    @(posedge hclk);
    #(phase_ns);
    hresetn = 1'b0;
  endtask

  task automatic ahb_reset_release();
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
  endtask

  task automatic ahb_reset(int length, real phase_ns);
    ahb_reset_assert(phase_ns);
    repeat (length - 1) @(posedge hclk);
    ahb_reset_release();
  endtask

  task automatic start_up();
    fork
      begin
        wait_l2(40);
        #0.3;
        rst_l2_n = 1'b1;
        l2_rise_cycle = cycle;
        sweep_pending = 1;
      end
      begin
        repeat (12) @(posedge hclk);
        #0.2;
        hresetn = 1'b1;
      end
    join
    wait_sweep();
    read_walkers();
    check_defaults("after reset");
    check_status(3'b010, "after reset");
  endtask

  task automatic read_walkers();
    logic [31:0] data;
    reg_read(REG_PARAMS, data);
    walkers = int'(data[3:0]);
    walkers_known = 1;
    $display("WALKERS %0d", walkers);
    if (walkers < 3 || walkers > 6 || data !== params_value())
      fail($sformatf("PARAMS reads %h: WALKERS must be 3 to 6, degree and depth limits 4 and 16", data));
  endtask

  // stimulus

  logic [15:0] random_pcs [$];
  delta_stream streams [$];
  bit producer_stop = 0;
  bit producer_running = 0;
  int producer_random_percent = 50;

  function automatic delta_stream new_stream(logic [15:0] pc, int period, int max_step, bit negative = 0);
    delta_stream stream;
    stream = new();
    stream.pc = pc;
    stream.next_line = random_page() + 46'($urandom_range(0, 15));
    stream.position = 0;
    for (int i = 0; i < period; i++)
      stream.increments.push_back($urandom_range(1, max_step));
    if (negative)
      stream.increments[$urandom_range(0, period - 1)] = -$urandom_range(1, max_step);
    return stream;
  endfunction

  function automatic void make_pools(int random_count, int stream_count, int max_period, int max_step);
    random_pcs.delete();
    streams.delete();
    for (int i = 0; i < random_count; i++)
      random_pcs.push_back(16'($urandom));
    for (int i = 0; i < stream_count; i++)
      streams.push_back(new_stream(16'($urandom), $urandom_range(1, max_period), max_step, $urandom_range(0, 5) == 0));
  endfunction

  function automatic void push_dense_event(int gap);
    delta_stream stream;
    bit random_pick;
    random_pick = $urandom_range(0, 99) < producer_random_percent;
    if (random_pcs.size() > 0 && (random_pick || streams.size() == 0)) begin
      send(random_line(), random_pcs[$urandom_range(0, random_pcs.size() - 1)], gap);
    end else begin
      stream = streams[$urandom_range(0, streams.size() - 1)];
      send(stream.step(), stream.pc, gap);
    end
  endfunction

  function automatic bit listed(int value, int values [$]);
    foreach (values[i])
      if (values[i] == value)
        return 1;
    return 0;
  endfunction

  // Up to one event per walker back to back, each from its own PC, so every
  // walker works in exact mode. The walks may finish in any order.
  function automatic void push_burst(int size, int spacing);
    int group;
    int sources;
    int pick;
    int picked [$];
    delta_stream stream;
    group = scoreboard.new_group();
    sources = random_pcs.size() + streams.size();
    if (size > sources)
      size = sources;
    for (int k = 0; k < size; k++) begin
      do
        pick = $urandom_range(0, sources - 1);
      while (listed(pick, picked));
      picked.push_back(pick);
      if (pick < random_pcs.size()) begin
        send(random_line(), random_pcs[pick], (k == 0) ? spacing : 0, group);
      end else begin
        stream = streams[pick - random_pcs.size()];
        send(stream.step(), stream.pc, (k == 0) ? spacing : 0, group);
      end
    end
  endfunction

  // one random line for each PC, in order, a burst per walker count
  function automatic void send_in_bursts(logic [15:0] pcs [$]);
    int group;
    foreach (pcs[i]) begin
      if (i % walkers == 0)
        group = scoreboard.new_group();
      send(random_line(), pcs[i], (i % walkers == 0) ? 80 : 0, group);
    end
  endfunction

  // keeps trn_valid high until stopped
  task automatic producer(int gap = 0);
    producer_running = 1;
    producer_stop = 0;
    while (!producer_stop) begin
      while (stimulus.size() < 4)
        push_dense_event(gap);
      @(posedge clk_l2);
    end
    stimulus.delete();
    producer_running = 0;
  endtask

  task automatic stop_producer();
    producer_stop = 1;
    while (producer_running)
      @(posedge clk_l2);
    wait_idle();
  endtask

  // addresses whose deltas, newest first, are the given ones, ending at trigger
  function automatic void history_lines(logic [45:0] trigger, longint deltas [$], ref logic [45:0] lines [$]);
    logic [45:0] line;
    lines.delete();
    line = trigger;
    lines.push_front(line);
    foreach (deltas[i]) begin
      line = line - 46'(deltas[i]);
      lines.push_front(line);
    end
  endfunction

  // addresses from start, stepping through increments
  function automatic void forward_lines(logic [45:0] start, int increments [$], int count, ref logic [45:0] lines [$]);
    logic [45:0] line;
    lines.delete();
    line = start;
    for (int i = 0; i < count; i++) begin
      lines.push_back(line);
      line = line + {{14{increments[i % increments.size()][31]}}, increments[i % increments.size()]};
    end
  endfunction

  task automatic send_lines(logic [45:0] lines [$], logic [15:0] pc, int gap);
    foreach (lines[i])
      send(lines[i], pc, gap);
  endtask

  // tests

  // power virus
  // Each PC cycles through 14 random lines of its own page whose 14 deltas all
  // differ, so a walk finds its newest delta pair again only at its 16th link
  // and replays the PC's next four lines. With 71 PCs in turn, a walker that
  // took the trigger at slot s in step with the events reads slot 72 s - 71 t
  // in cycle 2 t + 1, so walkers whose triggers differ mod 8 never share a
  // bank, and walks of one PC lie about 24 walks apart, beyond the filter.
  localparam int VIRUS_PCS = 71;
  localparam int VIRUS_LINES = 14;
  // a matched 16-link walk: 32 cycles of links, the check of the last one and
  // two cycles of handover to replay
  localparam int VIRUS_WALK_CYCLES = 36;

  int virus_next = 0;

  function automatic delta_stream new_virus_stream(logic [15:0] pc);
    delta_stream stream;
    int offsets [$];
    int deltas [$];
    int offset;
    bit clash;
    stream = new();
    stream.pc = pc;
    stream.position = 0;
    do begin
      offsets.delete();
      deltas.delete();
      while (offsets.size() < VIRUS_LINES) begin
        offset = $urandom_range(0, 63);
        if (!listed(offset, offsets))
          offsets.push_back(offset);
      end
      clash = 0;
      for (int i = 0; i < VIRUS_LINES; i++) begin
        if (listed(offsets[(i + 1) % VIRUS_LINES] - offsets[i], deltas))
          clash = 1;
        deltas.push_back(offsets[(i + 1) % VIRUS_LINES] - offsets[i]);
      end
    end while (clash);
    stream.next_line = random_page() + 46'(offsets[0]);
    stream.increments = deltas;
    return stream;
  endfunction

  // one PC per index set
  function automatic void make_virus();
    int sets [$];
    int set;
    streams.delete();
    random_pcs.delete();
    while (sets.size() < VIRUS_PCS) begin
      set = $urandom_range(0, 255);
      if (!listed(set, sets)) begin
        sets.push_back(set);
        streams.push_back(new_virus_stream(pc_of(8'(set), 8'($urandom))));
      end
    end
    virus_next = 0;
  endfunction

  function automatic void push_virus_event(int gap);
    send(streams[virus_next].step(), streams[virus_next].pc, gap);
    virus_next = (virus_next + 1) % streams.size();
  endfunction

  task automatic virus_producer();
    producer_running = 1;
    producer_stop = 0;
    while (!producer_stop) begin
      while (stimulus.size() < 4)
        push_virus_event(0);
      @(posedge clk_l2);
    end
    stimulus.delete();
    producer_running = 0;
  endtask

  // The power virus: recurring PCs keep every walker on matched full-depth
  // chains, every bank busy and the prefetch port near its peak, with
  // trn_valid and pf_ready held high.
  task automatic test_workload();
    longint walks_before, walks_after, walks_at_before, walks_at_after;
    longint links_before, links_after, links_at_before, links_at_after;
    longint stale_before, stale_after, stale_at_before, stale_at_after;
    longint conflicts_before, conflicts_after, conflicts_at_before, conflicts_at_after;
    longint prefetches_start;
    real train_rate, walk_rate, read_rate, prefetch_rate, conflict_rate;
    real depth_mean, bank_busy, peak_rate;

    exact_mode = 0;
    pf_mode = PF_HIGH;
    make_virus();

    // chains of full depth
    for (int i = 0; i < (MAX_DEPTH + 2) * VIRUS_PCS; i++)
      push_virus_event(0);
    wait_idle();

    // From idle the walkers take their first walks 36 / walkers cycles apart,
    // so that their later walks start 3 slots apart and replay never holds one
    // up. The first walks still meet on a bank now and then, and the walkers
    // settle before the window.
    wait_l2(80);
    for (int i = 0; i < walkers; i++)
      push_virus_event(VIRUS_WALK_CYCLES / walkers - 1);
    fork
      virus_producer();
    join_none
    wait_l2(600);

    read_counter(WALKS, walks_before, walks_at_before);
    read_counter(LINKS, links_before, links_at_before);
    read_counter(STALE, stale_before, stale_at_before);
    read_counter(CONFLICTS, conflicts_before, conflicts_at_before);

    virus_walks = 0;
    virus_shallow = 0;
    virus_watch = 1;
    window_armed = 1;
    while (!window_active)
      @(posedge clk_l2);
    prefetches_start = prefetches_total;
    while (cycle < window_last_edge)
      @(posedge clk_l2);
    prefetch_rate = real'(prefetches_total - prefetches_start) * 1000.0 / 2000.0;
    train_rate = real'(window_count) * 1000.0 / 2000.0;
    window_armed = 0;
    window_active = 0;
    virus_watch = 0;

    read_counter(WALKS, walks_after, walks_at_after);
    read_counter(LINKS, links_after, links_at_after);
    read_counter(STALE, stale_after, stale_at_after);
    read_counter(CONFLICTS, conflicts_after, conflicts_at_after);
    stop_producer();
    settle(200);

    walk_rate = real'(walks_after - walks_before) * 1000.0 / real'(walks_at_after - walks_at_before);
    read_rate = (real'(links_after - links_before) * 1000.0 / real'(links_at_after - links_at_before)) +
                (real'(stale_after - stale_before) * 1000.0 / real'(stale_at_after - stale_at_before));
    conflict_rate = real'(conflicts_after - conflicts_before) * 1000.0 / real'(conflicts_at_after - conflicts_at_before);
    depth_mean = real'(links_after - links_before) / real'(walks_after - walks_before);
    // every trained event also writes one bank
    bank_busy = (read_rate + train_rate) / 8000.0 * 100.0;
    peak_rate = real'(walkers * MAX_DEGREE) * 1000.0 / real'(VIRUS_WALK_CYCLES);

    $display("FIGURE train_events_per_kcycle %0.1f", train_rate);
    $display("FIGURE walks_per_kcycle %0.1f", walk_rate);
    $display("FIGURE walk_depth_mean %0.2f", depth_mean);
    $display("FIGURE history_reads_per_kcycle %0.1f", read_rate);
    $display("FIGURE bank_busy_pct %0.1f", bank_busy);
    $display("FIGURE prefetches_per_kcycle %0.1f", prefetch_rate);
    $display("FIGURE prefetch_port_peak_per_kcycle %0.1f", peak_rate);
    $display("FIGURE conflicts_per_kcycle %0.1f", conflict_rate);

    // floors at 90% of the peak, scaled to the walker count
    if (train_rate < 500.0)
      fail($sformatf("train_events_per_kcycle %0.1f, below 500", train_rate));
    if (virus_walks == 0 || virus_shallow > 0)
      fail($sformatf("%0d of %0d walkable events in the window have no matched walk of depth %0d with %0d candidates",
                     virus_shallow, virus_walks, MAX_DEPTH, MAX_DEGREE));
    if (depth_mean < MAX_DEPTH - 0.5)
      fail($sformatf("walk_depth_mean %0.2f, below %0.1f", depth_mean, MAX_DEPTH - 0.5));
    if (walk_rate < 0.9 * peak_rate / MAX_DEGREE)
      fail($sformatf("walks_per_kcycle %0.1f, below %0.1f", walk_rate, 0.9 * peak_rate / MAX_DEGREE));
    if (read_rate < 0.9 * peak_rate / MAX_DEGREE * MAX_DEPTH)
      fail($sformatf("history_reads_per_kcycle %0.1f, below %0.1f", read_rate, 0.9 * peak_rate / MAX_DEGREE * MAX_DEPTH));
    if (prefetch_rate < 0.9 * peak_rate)
      fail($sformatf("prefetches_per_kcycle %0.1f, below %0.1f", prefetch_rate, 0.9 * peak_rate));
    check_counters("workload end");
  endtask

  // Walk length, depth limit, index hits and victims, forwarding, and the
  // walk rate of the walkers on one PC's chain.
  task automatic test_chains();
    logic [15:0] pc;
    logic [15:0] same_set [5];
    logic [7:0] set;
    longint value [4][2];
    longint at [4][2];
    longint window;
    longint walks, reads, conflicts;
    logic [31:0] status;
    int depths [6] = '{1, 2, 3, 8, 15, 16};
    logic [15:0] pcs [$];
    logic [45:0] triggers [$];
    logic [45:0] lines [$];
    int group;
    longint burst_start;

    exact_mode = 1;
    pf_mode = PF_HIGH;

    // one chain growing past the depth limit
    pc = 16'($urandom);
    for (int i = 0; i < 22; i++)
      send(random_line(), pc, SPACING);
    drained("single chain");
    check_counters("single chain");

    // depth limits, the writes clamped
    foreach (depths[i]) begin
      reg_write(REG_DEPTH, (depths[i] == 16) ? 32'h0000_00FF : 32'(depths[i]));
      for (int k = 0; k < 3; k++)
        send(random_line(), pc, SPACING);
      drained("depth limit");
    end
    reg_write(REG_DEPTH, 32'h0000_0110);
    read_expect(REG_DEPTH, 32'd16);
    reg_write(REG_DEPTH, 32'h0000_0100);
    read_expect(REG_DEPTH, 32'd1);
    send(random_line(), pc, SPACING);
    drained("depth 1");
    reg_write(REG_DEPTH, 32'd16);
    check_counters("depth limits");

    // four PCs sharing a set all hit, a fifth evicts the oldest head
    set = 8'($urandom);
    for (int i = 0; i < 5; i++)
      same_set[i] = pc_of(set, 8'(i * 37 + 5));
    for (int round = 0; round < 4; round++)
      for (int i = 0; i < 4; i++)
        send(random_line(), same_set[i], SPACING);
    drained("four ways");
    for (int round = 0; round < 3; round++)
      for (int i = 0; i < 5; i++)
        send(random_line(), same_set[i], SPACING);
    drained("five PCs in four ways");
    // same tag in other sets
    for (int i = 0; i < 6; i++)
      send(random_line(), pc_of(set ^ 8'(i + 1), 8'(5)), SPACING);
    drained("one tag, several sets");
    check_counters("index ways");

    // PCs one tag bit or one set bit apart never share a way
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      set = 8'($urandom);
      same_set[0] = pc_of(set, 8'($urandom));
      same_set[1] = same_set[0] ^ (16'h0101 << bit_index);
      same_set[2] = same_set[0] ^ (16'h0001 << bit_index);
      for (int round = 0; round < 3; round++)
        for (int i = 0; i < 3; i++)
          send(random_line(), same_set[i], SPACING);
    end
    drained("one bit apart");
    check_counters("one bit apart");

    // back-to-back events of one set see each other's write
    for (int burst = 0; burst < 6; burst++) begin
      event_group = scoreboard.new_group();
      for (int i = 0; i < 3; i++)
        send(random_line(), (burst % 2 == 0) ? pc : same_set[i], (i == 0) ? SPACING : 0);
      settle(80);
      event_group = 0;
    end
    drained("forwarding");
    check_counters("forwarding");

    // every walker on full-depth chains, enough links to carry the counter
    // past its low part
    make_pools(8, 0, 1, 1);
    reg_write(REG_CTRL, 32'h5);
    for (int i = 0; i < 17 * 8; i++)
      push_dense_event(2);
    settle(40);
    reg_write(REG_CTRL, 32'h7);
    clear_counters();
    for (int burst = 0; burst < 40; burst++)
      push_burst(walkers, 80);
    drained("full-depth bursts");
    check_counters("full-depth bursts");

    // four walkers on one PC with a stride of one slot
    exact_mode = 0;
    random_pcs.delete();
    random_pcs.push_back(16'($urandom));
    streams.delete();
    producer_random_percent = 100;
    fork
      producer(0);
    join_none
    wait_l2(200);
    read_counter(WALKS, value[0][0], at[0][0]);
    read_counter(LINKS, value[1][0], at[1][0]);
    read_counter(STALE, value[2][0], at[2][0]);
    read_counter(CONFLICTS, value[3][0], at[3][0]);
    reg_read(REG_STATUS, status);
    if (status[2] !== 1'b1 || status[0] !== 1'b0)
      fail($sformatf("STATUS reads %h while walkers are busy, expected bit 2 set and bit 0 clear", status));
    wait_l2(4000);
    read_counter(WALKS, value[0][1], at[0][1]);
    read_counter(LINKS, value[1][1], at[1][1]);
    read_counter(STALE, value[2][1], at[2][1]);
    read_counter(CONFLICTS, value[3][1], at[3][1]);
    stop_producer();
    settle(100);

    window = at[0][1] - at[0][0];
    walks = value[0][1] - value[0][0];
    reads = (value[1][1] - value[1][0]) + (value[2][1] - value[2][0]);
    conflicts = value[3][1] - value[3][0];
    $display("FIGURE chain_walks_per_kcycle %0.1f", real'(walks) * 1000.0 / real'(window));
    $display("FIGURE chain_history_reads_per_kcycle %0.1f", real'(reads) * 1000.0 / real'(window));
    $display("FIGURE chain_conflicts_per_kcycle %0.1f", real'(conflicts) * 1000.0 / real'(window));
    if (value[2][1] != value[2][0])
      fail($sformatf("%0d stale links on a chain within one lap", value[2][1] - value[2][0]));
    // Every walker-cycle is half a link step or a counted conflict, so
    // 2 reads + conflicts covers all walkers, less the walks at the edges.
    if (2 * reads + conflicts < longint'(0.98 * walkers * window) - 32 * walkers)
      fail($sformatf("walkers idle: %0d reads and %0d conflicts in %0d cycles with %0d walkers",
                     reads, conflicts, window, walkers));
    if (reads < 16 * walks - 16 * walkers || reads > 16 * walks + 16 * walkers)
      fail($sformatf("%0d history reads for %0d full-depth walks", reads, walks));
    if (conflicts == 0 && walks * 8 < longint'(0.98 * window * walkers / 4.0) - walkers)
      fail($sformatf("%0d walks in %0d cycles without conflicts, expected one every %0d cycles",
                     walks, window, 32 / walkers));
    check_counters("chain rate");

    // one long matched walk on every walker at once, so the last walker must
    // match as well
    exact_mode = 1;
    reg_write(REG_CTRL, 32'h5);
    pcs.delete();
    triggers.delete();
    for (int k = 0; k < walkers; k++) begin
      pcs.push_back(16'($urandom));
      history_lines(random_page() + 39, '{1, 2, 3, 4, 5, 6, 7, 1, 2}, lines);
      triggers.push_back(lines[$]);
      send_lines(lines[0:$-1], pcs[k], 2);
    end
    settle(40);
    reg_write(REG_CTRL, 32'h7);
    clear_counters();
    group = scoreboard.new_group();
    foreach (pcs[k])
      send(triggers[k], pcs[k], (k == 0) ? SPACING : 0, group);
    drained("every walker matched");
    check_counters("every walker matched");

    // The same with the match on the depth limit, and more events of those PCs
    // right behind, which walk if a walker is free. A walker that holds a
    // match must not be taken by them. Only the burst is exact.
    reg_write(REG_DEPTH, 32'd9);
    reg_write(REG_CTRL, 32'h5);
    triggers.delete();
    foreach (pcs[k]) begin
      history_lines(random_page() + 39, '{1, 2, 3, 4, 5, 6, 7, 1, 2}, lines);
      triggers.push_back(lines[$]);
      send_lines(lines[0:$-1], pcs[k], 2);
    end
    settle(40);
    reg_write(REG_CTRL, 32'h7);
    burst_start = events_total;
    group = scoreboard.new_group();
    foreach (pcs[k])
      send(triggers[k], pcs[k], (k == 0) ? SPACING : 0, group);
    for (int i = 0; i < 40; i++)
      send(random_line(), pcs[i % walkers], 0);
    while (events_total < burst_start + walkers)
      @(posedge clk_l2);
    exact_mode = 0;
    drained("matches on the depth limit");
    check_counters("matches on the depth limit");
    reg_write(REG_DEPTH, 32'd16);
  endtask

  // Replay: DR-3 stride stream, DR-1 four walks at once, degree, pages, filter
  task automatic test_replay();
    logic [45:0] lines [$];
    logic [45:0] page;
    logic [15:0] pc;
    logic [15:0] pcs [4];
    int increments [$];
    longint deltas [$];
    longint count_before;
    pf_model spare;
    pf_walk walk;
    int offsets [7] = '{0, 1, 3, 4, 6, 7, 9};
    int group;
    delta_stream stream;
    logic [45:0] triggers [4];

    exact_mode = 1;
    pf_mode = PF_HIGH;

    // the model against the example of the specification
    spare = new();
    page = random_page();
    walk = null;
    foreach (offsets[i])
      walk = spare.train(page + 46'(offsets[i]), 16'h1234);
    if (!walk.matched || walk.match_at != 4 || walk.candidates.size() != 4 ||
        walk.candidates[0] != page + 10 || walk.candidates[1] != page + 12 ||
        walk.candidates[2] != page + 13 || walk.candidates[3] != page + 15)
      fail($sformatf("model: specification example gives %s", walk.describe()));

    // DR-3: a +1 stream with one miss every 20 cycles
    pc = 16'($urandom);
    page = random_page();
    forward_lines(page + 8, '{1}, 14, lines);
    count_before = prefetches_total;
    dr3_late = 0;
    dr3_strict = 1;
    send_lines(lines, pc, 19);
    wait_idle();
    wait_l2(19);
    dr3_strict = 0;
    if (dr3_late > 0)
      fail($sformatf("DR-3: %0d of 11 matched misses had prefetches issued after the next miss", dr3_late));
    drained("DR-3 stride stream");
    if (prefetches_total - count_before != 14)
      fail($sformatf("DR-3: %0d prefetches for the stream, expected 4 and then one a miss, 14", prefetches_total - count_before));
    check_counters("DR-3");

    // DR-1: four walks of 9, 8, 7 and 6 links started together, four
    // in-page deltas each, give sixteen prefetches
    reg_write(REG_CTRL, 32'h5);
    for (int i = 0; i < 4; i++) begin
      pcs[i] = 16'($urandom);
      increments.delete();
      for (int k = 1; k <= 7 - i; k++)
        increments.push_back(k);
      forward_lines(random_page(), increments, 10 - i, lines);
      triggers[i] = lines[$];
      send_lines(lines[0:$-1], pcs[i], 4);
    end
    settle(60);
    reg_write(REG_CTRL, 32'h7);
    count_before = prefetches_total;
    event_group = scoreboard.new_group();
    for (int i = 0; i < 4; i++)
      send(triggers[i], pcs[i], 0);
    drained("DR-1 four walks");
    event_group = 0;
    if (prefetches_total - count_before != 16)
      fail($sformatf("DR-1: four matched walks gave %0d prefetches, expected 16", prefetches_total - count_before));
    check_counters("DR-1");

    // degree limits against follow counts of one, two and three
    for (int degree = 1; degree <= 4; degree++) begin
      reg_write(REG_DEGREE, (degree == 4) ? 32'h13 : 32'(degree));
      for (int period = 1; period <= 3; period++) begin
        increments.delete();
        for (int k = 0; k < period; k++)
          increments.push_back(k + 1);
        forward_lines(random_page() + 4, increments, period + 3, lines);
        send_lines(lines, 16'($urandom), SPACING);
      end
      drained("degree limit");
    end
    reg_write(REG_DEGREE, 32'h100);
    read_expect(REG_DEGREE, 32'd1);
    reg_write(REG_DEGREE, 32'h103);
    read_expect(REG_DEGREE, 32'd3);
    reg_write(REG_DEGREE, 32'd4);
    check_counters("degree");

    // page ends, downward strides, repeated lines, far deltas
    page = random_page();
    forward_lines(page + 55, '{1}, 9, lines);
    send_lines(lines, 16'($urandom), SPACING);
    forward_lines(page + 64 + 63, '{-1}, 9, lines);
    send_lines(lines, 16'($urandom), SPACING);
    forward_lines(page + 128 + 60, '{-2, 1}, 12, lines);
    send_lines(lines, 16'($urandom), SPACING);
    forward_lines(page + 192 + 20, '{0}, 6, lines);
    send_lines(lines, 16'($urandom), SPACING);
    forward_lines(page + 256 + 9, '{1000}, 6, lines);
    send_lines(lines, 16'($urandom), SPACING);
    forward_lines(page + 512, '{32767, -32767}, 8, lines);
    send_lines(lines, 16'($urandom), SPACING);
    forward_lines(page + 1024, '{40000}, 6, lines);
    send_lines(lines, 16'($urandom), SPACING);
    forward_lines(page + 2048 + 3, '{3, -1}, 10, lines);
    send_lines(lines, 16'($urandom), SPACING);
    drained("pages and deltas");
    check_counters("pages and deltas");

    // a match ten links back, with codes between
    deltas = '{1, 2, CODE_DELTA, -CODE_DELTA, CODE_DELTA, 2, 3, 4, 5, 1, 2};
    history_lines(random_page() + 20, deltas, lines);
    send_lines(lines, 16'($urandom), SPACING);
    drained("far match");

    // issue disabled: walks match and end, nothing is produced
    reg_write(REG_CTRL, 32'h3);
    forward_lines(random_page() + 4, '{1}, 6, lines);
    send_lines(lines, 16'($urandom), SPACING);
    drained("issue disabled");
    reg_write(REG_CTRL, 32'h7);
    check_counters("issue disabled");

    // matched walks of one, two, three and more follow deltas on every walker
    make_pools(0, 40, 4, 3);
    reg_write(REG_CTRL, 32'h5);
    foreach (streams[i])
      for (int k = 0; k < 7; k++)
        send(streams[i].step(), streams[i].pc, 2);
    settle(40);
    reg_write(REG_CTRL, 32'h7);
    for (int burst = 0; burst < 24; burst++) begin
      group = scoreboard.new_group();
      for (int k = 0; k < walkers; k++) begin
        stream = streams[(burst * walkers + k) % streams.size()];
        send(stream.step(), stream.pc, (k == 0) ? 80 : 0, group);
      end
    end
    drained("matched bursts");
    check_counters("matched bursts");

    // filter depth: 28 and 29 other prefetches between two equal walks
    filter_depth(28, 0);
    filter_depth(29, 4);
    check_counters("filter depth");
  endtask

  // Two +1 streams on one page with fresh prefetches between them, degree 1
  // for the fillers. The second stream's four candidates are filtered while
  // the first one's are among the last 32 accepted.
  task automatic filter_depth(int fillers, int expected);
    logic [45:0] lines [$];
    logic [45:0] page;
    longint count_before;
    page = random_page();
    forward_lines(page + 4, '{1}, 4, lines);
    send_lines(lines, 16'($urandom), SPACING);
    drained("filter first stream");
    reg_write(REG_DEGREE, 32'd1);
    forward_lines(random_page(), '{1}, fillers + 3, lines);
    send_lines(lines, 16'($urandom), SPACING);
    drained("filter fillers");
    reg_write(REG_DEGREE, 32'd4);
    count_before = prefetches_total;
    forward_lines(page + 4, '{1}, 4, lines);
    send_lines(lines, 16'($urandom), SPACING);
    drained("filter second stream");
    if (prefetches_total - count_before != expected)
      fail($sformatf("filter: %0d fillers, second stream gave %0d prefetches, expected %0d",
                     fillers, prefetches_total - count_before, expected));
  endtask

  function automatic bit set_used(logic [7:0] set, logic [7:0] sets [$]);
    foreach (sets[i])
      if (sets[i] == set)
        return 1;
    return 0;
  endfunction

  // Stale links and DR-4, over one lap of the ring with walks disabled
  task automatic test_stale();
    logic [15:0] pc_x, pc_y, pc_z;
    logic [15:0] pc_q [5];
    logic [7:0] set_q;
    logic [7:0] used_sets [$];
    logic [15:0] filler_pcs [$];
    logic [45:0] line_b;
    logic [45:0] line;
    logic [15:0] pc;
    longint count_before;
    int index;
    logic [15:0] victim_pcs [8][5];
    int window_start;
    logic [15:0] placed [int];
    int slot;

    exact_mode = 1;
    pf_mode = PF_HIGH;
    pc_x = 16'h1A2B;
    pc_y = 16'h3C4D;
    pc_z = 16'h5E6F;
    set_q = 8'hC3;
    for (int i = 0; i < 5; i++)
      pc_q[i] = pc_of(set_q, 8'(i * 29 + 3));
    used_sets = '{pf_model::set_of(pc_x), pf_model::set_of(pc_y), pf_model::set_of(pc_z), set_q};

    // Eight sets of four live heads over lap 0, then a fifth PC each. Each PC
    // is seen once early, which fixes its way, and again at a random slot,
    // spread wide in three sets and within 200 slots in five, so the oldest
    // head can sit in any way.
    for (int set_index = 0; set_index < 8; set_index++) begin
      for (int way = 0; way < 5; way++)
        victim_pcs[set_index][way] = pc_of(8'h40 + 8'(set_index * 17), 8'(way * 51 + set_index + 1));
      used_sets.push_back(8'h40 + 8'(set_index * 17));
      for (int way = 0; way < 4; way++)
        placed[300 + 4 * set_index + way] = victim_pcs[set_index][way];
      window_start = (set_index < 3) ? 400 : $urandom_range(400, 1790);
      for (int way = 0; way < 4; way++) begin
        do
          slot = $urandom_range(window_start, (set_index < 3) ? 1990 : window_start + 200);
        while (placed.exists(slot) || slot == 1500);
        placed[slot] = victim_pcs[set_index][way];
      end
      placed[2000 + set_index] = victim_pcs[set_index][4];
    end
    while (filler_pcs.size() < 48) begin
      pc = 16'($urandom);
      if (!set_used(pf_model::set_of(pc), used_sets))
        filler_pcs.push_back(pc);
    end
    line_b = random_page() + 8;

    // lap 0 and the start of lap 1, no walks
    reg_write(REG_CTRL, 32'h5);
    for (index = 0; index <= 2058; index++) begin
      line = random_line();
      pc = filler_pcs[$urandom_range(0, filler_pcs.size() - 1)];
      if (placed.exists(index)) begin
        pc = placed[index];
      end else if (index == 10) begin
        pc = pc_x;
      end else if (index == 100 || index == 1500) begin
        pc = pc_z;
      end else if (index >= 20 && index <= 23) begin
        pc = pc_q[index - 20];
      end else if (index >= 2030 && index <= 2032) begin
        pc = pc_q[index - 2029];
      end else if (index >= 2053) begin
        pc = pc_y;
        line = line_b + 46'(index - 2053);
      end
      send(line, pc, 0);
    end
    settle(40);
    reg_write(REG_CTRL, 32'h7);
    read_expect(REG_COUNTERS + 4 * EVENTS, 32'd2059);
    clear_counters();

    // DR-4: X was last seen a lap ago, its head now holds Y's entry
    count_before = prefetches_total;
    send(line_b + 6, pc_x, SPACING);
    send(line_b + 7, pc_x, SPACING);
    drained("DR-4");
    if (prefetches_total != count_before)
      fail($sformatf("DR-4: %0d prefetches after a dormant PC's two misses", prefetches_total - count_before));
    check_counters("DR-4");
    read_expect(REG_COUNTERS + 4 * WALKS, 32'd1);
    read_expect(REG_COUNTERS + 4 * LINKS, 32'd1);
    read_expect(REG_COUNTERS + 4 * STALE, 32'd0);

    // on to slot 200 of lap 1, no walks
    reg_write(REG_CTRL, 32'h5);
    for (index = 2061; index <= 2247; index++)
      send(random_line(), (index == 2078) ? pc_q[4] : filler_pcs[$urandom_range(0, filler_pcs.size() - 1)], 0);
    settle(40);
    reg_write(REG_CTRL, 32'h7);
    clear_counters();

    // a chain running into an overwritten entry, dead and live ways, each
    // group of events back to back so that every walker sees these endings
    send(random_line(), pc_z, SPACING);
    drained("stale link");
    read_expect(REG_COUNTERS + 4 * LINKS, 32'd1);
    read_expect(REG_COUNTERS + 4 * STALE, 32'd1);
    send_in_bursts('{pc_q[4], pc_q[0], pc_q[1], pc_q[2], pc_q[3]});
    send_in_bursts('{pc_q[0], pc_q[1], pc_q[2], pc_q[3], pc_q[4]});
    drained("victims");
    for (int set_index = 0; set_index < 8; set_index++)
      send_in_bursts('{victim_pcs[set_index][0], victim_pcs[set_index][1], victim_pcs[set_index][2],
                       victim_pcs[set_index][3], victim_pcs[set_index][4]});
    drained("oldest head");
    check_counters("stale and victims");
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    ahb_xfer transfer;
    ahb_xfer transfers [$];
    logic [31:0] depth_values [11] = '{0, 1, 5, 16, 17, 31, 255, 32'h105, 32'h110, 32'h100, 32'hFFFF_FF03};
    logic [31:0] degree_values [10] = '{0, 1, 2, 3, 4, 5, 7, 255, 32'h103, 32'h13};
    logic [11:0] unmapped [18] = '{12'h014, 12'h018, 12'h01C, 12'h044, 12'h048, 12'h04C, 12'h060, 12'h080,
                                   12'h0A0, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC, 12'h820, 12'h824,
                                   12'h404, 12'h808};
    logic [45:0] lines [$];
    logic [31:0] value;
    logic [11:0] addr;
    int count;

    exact_mode = 1;
    pf_mode = PF_HIGH;

    // enables and clamped limits
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    read_expect(REG_CTRL, 32'h7);
    reg_write(REG_CTRL, 32'h0000_0002);
    read_expect(REG_CTRL, 32'h2);
    reg_write(REG_CTRL, 32'hFFFF_FFF9);
    read_expect(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h7);
    // each write must leave the other limit alone
    foreach (depth_values[i]) begin
      reg_write(REG_DEPTH, depth_values[i]);
      read_expect(REG_DEPTH, 32'(pf_model::clamp_depth(depth_values[i])));
      read_expect(REG_DEGREE, 32'd4);
    end
    reg_write(REG_DEPTH, 32'd3);
    foreach (degree_values[i]) begin
      reg_write(REG_DEGREE, degree_values[i]);
      read_expect(REG_DEGREE, 32'(pf_model::clamp_degree(degree_values[i])));
      read_expect(REG_DEPTH, 32'd3);
    end
    reg_write(REG_DEPTH, 32'd16);

    // read-only registers
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    check_status(3'b010, "idle");
    reg_write(REG_PARAMS, 32'h0);
    read_expect(REG_PARAMS, params_value());

    // some counts, then every unmapped offset read and written
    reg_write(REG_DEPTH, 32'd9);
    reg_write(REG_DEGREE, 32'd3);
    forward_lines(random_page() + 4, '{1}, 6, lines);
    send_lines(lines, 16'($urandom), SPACING);
    drained("counts");
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'd0);
      reg_write(unmapped[i], 32'd0);
    end
    read_expect(REG_CTRL, 32'h7);
    read_expect(REG_DEPTH, 32'd9);
    read_expect(REG_DEGREE, 32'd3);
    check_counters("unmapped");

    // sizes other than a word and unaligned addresses
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_one(1, REG_DEPTH, 32'd5, 3'(size), transfer);
      if (!transfer.error)
        fail($sformatf("write of size %0d got OKAY", size));
      ahb_one(0, REG_DEGREE, 32'd0, 3'(size), transfer);
      if (!transfer.error)
        fail($sformatf("read of size %0d got OKAY", size));
      ahb_one(1, REG_CTRL, 32'd0, 3'(size), transfer);
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_one(1, REG_DEPTH + 12'(offset), 32'd5, 3'd2, transfer);
      if (!transfer.error)
        fail($sformatf("write to %h got OKAY", REG_DEPTH + 12'(offset)));
      ahb_one(0, REG_CTRL + 12'(offset), 32'd0, 3'd2, transfer);
      if (!transfer.error)
        fail($sformatf("read of %h got OKAY", REG_CTRL + 12'(offset)));
      ahb_one(1, REG_CTRL + 12'(offset), 32'd0, 3'd2, transfer);
    end
    read_expect(REG_CTRL, 32'h7);
    read_expect(REG_DEPTH, 32'd9);

    // IDLE and BUSY writes, and another slave's write, change nothing
    ahb_lock.get(1);
    ahb_busy = 1;
    @(posedge hclk);
    #1.0;
    for (int i = 0; i < 6; i++) begin
      hsel = (i < 4);
      haddr = (i % 2 == 0) ? REG_DEPTH : REG_CTRL;
      htrans = (i < 2) ? 2'b00 : (i < 4) ? 2'b01 : 2'b10;
      hwrite = 1'b1;
      hsize = 3'd2;
      @(posedge hclk);
      #1.0;
      hwdata = 32'd0;
    end
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    #1.0;
    ahb_busy = 0;
    ahb_lock.put(1);
    read_expect(REG_CTRL, 32'h7);
    read_expect(REG_DEPTH, 32'd9);

    // back-to-back transfers
    transfers.delete();
    transfers.push_back(make_xfer(1, REG_DEPTH, 32'd6, 3'd2));
    transfers.push_back(make_xfer(0, REG_DEPTH, 32'd0, 3'd2));
    transfers.push_back(make_xfer(1, REG_DEGREE, 32'd2, 3'd2));
    transfers.push_back(make_xfer(0, REG_DEGREE, 32'd0, 3'd2));
    transfers.push_back(make_xfer(1, REG_DEPTH, 32'd0, 3'd1));
    transfers.push_back(make_xfer(0, REG_DEPTH, 32'd0, 3'd2));
    transfers.push_back(make_xfer(1, REG_CTRL, 32'd3, 3'd2));
    transfers.push_back(make_xfer(0, REG_CTRL, 32'd0, 3'd2));
    transfers.push_back(make_xfer(0, REG_PARAMS, 32'd0, 3'd2));
    transfers.push_back(make_xfer(1, REG_CTRL, 32'd7, 3'd2));
    transfers.push_back(make_xfer(0, 12'h204, 32'd0, 3'd2));
    transfers.push_back(make_xfer(0, REG_CTRL, 32'd0, 3'd2));
    ahb_run(transfers);
    foreach (transfers[i])
      if (transfers[i].error != (transfers[i].size != 3'd2))
        fail($sformatf("back-to-back transfer %0d to %h: hresp %b", i, transfers[i].addr, transfers[i].error));
    read_expect(REG_DEPTH, 32'd6);
    read_expect(REG_DEGREE, 32'd2);

    // another slave's wait states, random transfers checked against the model
    phantom_enable = 1;
    for (int burst = 0; burst < 24; burst++) begin
      transfers.delete();
      count = $urandom_range(1, 4);
      for (int i = 0; i < count; i++) begin
        addr = (($urandom_range(0, 2) == 0) ? REG_CTRL : ($urandom_range(0, 1) ? REG_DEPTH : REG_DEGREE));
        value = $urandom_range(0, 3) == 0 ? $urandom : 32'($urandom_range(0, 20));
        if (addr == REG_CTRL)
          value[0] = 1'b1;
        transfers.push_back(make_xfer($urandom_range(0, 1), addr, value, ($urandom_range(0, 7) == 0) ? 3'd0 : 3'd2));
      end
      ahb_run(transfers);
      repeat ($urandom_range(0, 3)) @(posedge hclk);
    end
    phantom_enable = 0;
    reg_write(REG_CTRL, 32'h7);
    reg_write(REG_DEPTH, 32'd16);
    reg_write(REG_DEGREE, 32'd4);

    // counters: exact after traffic, cleared one by one
    forward_lines(random_page() + 4, '{1}, 8, lines);
    send_lines(lines, 16'($urandom), SPACING);
    forward_lines(random_page() + 4, '{1}, 5, lines);
    send_lines(lines, 16'($urandom), SPACING);
    drained("counter traffic");
    check_counters("counters");
    for (int index = 0; index < COUNTERS; index++) begin
      reg_write(REG_COUNTERS + 12'(4 * index), $urandom);
      read_expect(REG_COUNTERS + 12'(4 * index), 32'd0);
    end
    check_counters("cleared");

    // counters read and cleared while they count
    exact_mode = 0;
    make_pools(2, 6, 2, 3);
    fork
      producer(0);
    join_none
    for (int i = 0; i < 12; i++) begin
      reg_read(REG_COUNTERS + 4 * EVENTS, data);
      reg_read(REG_COUNTERS + 4 * PREFETCHES, data);
      if (i % 4 == 1)
        reg_write(REG_COUNTERS + 4 * EVENTS, 32'd0);
      if (i % 4 == 3)
        reg_write(REG_COUNTERS + 4 * PREFETCHES, 32'hFFFF_FFFF);
      for (int index = 1; index < COUNTERS; index++)
        if (index != PREFETCHES)
          reg_read(REG_COUNTERS + 12'(4 * index), data);
    end
    stop_producer();
    settle(100);
    check_counters("while counting");
  endtask

  // rst_l2_n alone: in mid-traffic, at many points of the clk_l2 cycle, and in
  // every cycle of an AHB read and write
  bit background_reads = 0;
  bit background_running = 0;

  task automatic background_reader();
    ahb_xfer transfer;
    logic [11:0] choices [4] = '{REG_COUNTERS, REG_STATUS, REG_DEPTH, REG_COUNTERS + 4 * PREFETCHES};
    background_running = 1;
    while (background_reads) begin
      ahb_one(0, choices[$urandom_range(0, 3)], 32'd0, 3'd2, transfer);
      repeat ($urandom_range(0, 2)) @(posedge hclk);
    end
    background_running = 0;
  endtask

  task automatic stop_background();
    background_reads = 0;
    while (background_running)
      @(posedge hclk);
  endtask

  task automatic first_access_after_l2_reset(logic [11:0] addr, logic [31:0] data);
    ahb_xfer transfer;
    ahb_one(1, addr, data, 3'd2, transfer, 1);
    // ERROR means nothing was written, OKAY that the write took effect
    repeat (5) @(posedge hclk);
    if (addr == REG_DEPTH)
      read_expect(REG_DEPTH, transfer.error ? 32'd16 : 32'(pf_model::clamp_depth(data)));
    else if (addr == REG_DEGREE)
      read_expect(REG_DEGREE, transfer.error ? 32'd4 : 32'(pf_model::clamp_degree(data)));
  endtask

  task automatic test_reset_l2();
    real phases [8];
    ahb_xfer transfer;
    logic [31:0] data;

    // mid-traffic
    exact_mode = 0;
    make_pools(4, 12, 2, 3);
    for (int round = 0; round < 3; round++) begin
      pf_mode = (round == 1) ? PF_RANDOM : PF_HIGH;
      fork
        producer(0);
      join_none
      wait_l2(300);
      reg_write_live(REG_DEPTH, 32'd9);
      background_reads = 1;
      fork
        background_reader();
      join_none
      wait_l2($urandom_range(50, 150));
      l2_reset_assert($urandom_range(1, l2_period_ps - 1) / 1000.0);
      wait_l2(L2_RESET_MIN - 1 + $urandom_range(0, 8));
      stop_background();
      l2_reset_release();
      first_access_after_l2_reset(REG_DEPTH, 32'd5);
      reg_read(REG_STATUS, data);
      if (sweep_pending && data[0] !== 1'b1)
        fail($sformatf("STATUS reads %h during the index sweep, expected bit 0 set", data));

      // nothing can count before the sweep ends, so every counter reads zero
      for (int index = 0; index < COUNTERS && sweep_pending; index++) begin
        ahb_one(0, REG_COUNTERS + 12'(4 * index), 32'd0, 3'd2, transfer);
        if (sweep_pending && !transfer.error && transfer.rdata !== 32'd0)
          fail($sformatf("cycle %0d: %s reads %0d during the index sweep after rst_l2_n", transfer.done_cycle,
                         counter_name(index), transfer.rdata));
      end
      wait_sweep();
      stop_producer();
      settle(100);
      read_expect(REG_CTRL, 32'h7);
      read_expect(REG_DEGREE, 32'd4);
      check_counters("after mid-traffic rst_l2_n");
      reg_write(REG_DEPTH, 32'd16);
    end

    // at many points of the cycle, with both ports busy
    phases = '{0.001, 0.1, 0.25, 0.5, 0.75, 0.9, 0.0, 0.0};
    phase_probe = 1;
    for (int i = 0; i < 8; i++) begin
      real phase_ns;
      phase_ns = (i < 6) ? phases[i] * l2_period_ps / 1000.0 : (l2_period_ps - 2 + i - 6) / 1000.0;
      if (phase_ns < 0.001)
        phase_ns = 0.001;
      pf_mode = PF_LOW;
      fork
        producer(0);
      join_none
      wait_l2(150);
      pf_mode = PF_HIGH;
      wait_l2(3);
      l2_reset(L2_RESET_MIN, phase_ns);
      wait_sweep();
      stop_producer();
      settle(60);
    end
    phase_probe = 0;
    check_counters("after reset phases");

    // DR-6: rst_l2_n asserted in each cycle of a read and of a write
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < 24; offset++) begin
        reg_write(REG_DEPTH, 32'd7);
        fork
          ahb_one(write, REG_DEPTH, 32'd5, 3'd2, transfer);
          begin
            @(address_phase);
            wait_l2(offset);
            #0.37;
            rst_l2_n = 1'b0;
            l2_fall_cycle = cycle;
            l2_reset_applied = 0;
            l2_reset_count++;
            sweep_pending = 0;
            model.reset();
          end
        join
        if (!write && !transfer.error && transfer.rdata !== 32'd7)
          fail($sformatf("DR-6: read of DEPTH under rst_l2_n at offset %0d ended OKAY with %h, expected 7",
                         offset, transfer.rdata));
        while (cycle - l2_fall_cycle < L2_RESET_MIN)
          @(posedge clk_l2);
        l2_reset_release();
        repeat (6) @(posedge hclk);
        read_expect(REG_DEPTH, 32'd16);
        read_expect(REG_CTRL, 32'h7);
      end
    end
    wait_sweep();

    // training after it all
    exact_mode = 1;
    make_pools(0, 4, 2, 3);
    for (int i = 0; i < 40; i++)
      push_dense_event(SPACING);
    drained("after DR-6");
    check_counters("after DR-6");
  endtask

  // hresetn alone: in mid-traffic, first-cycle accesses, and in every cycle
  // of an AHB read and write
  task automatic test_reset_ahb();
    ahb_xfer transfer;
    ahb_xfer transfers [$];
    logic [31:0] data;
    logic [31:0] first;
    int old_degree;
    bit write_done;

    exact_mode = 0;
    make_pools(2, 12, 2, 3);
    for (int round = 0; round < 4; round++) begin
      fork
        producer(0);
      join_none
      wait_l2(200);
      background_reads = 1;
      fork
        background_reader();
      join_none
      wait_l2($urandom_range(40, 120));
      ahb_reset_assert($urandom_range(1, 3999) / 1000.0);
      background_reads = 0;
      repeat (AHB_RESET_MIN - 1) @(posedge hclk);
      stop_background();
      ahb_reset_release();

      // DR-5: a write and a read in the first cycle after the reset
      transfers.delete();
      if (round % 2 == 0) begin
        transfers.push_back(make_xfer(1, REG_DEGREE, 32'(round + 1), 3'd2));
        transfers.push_back(make_xfer(0, REG_DEGREE, 32'd0, 3'd2));
      end else begin
        transfers.push_back(make_xfer(0, REG_CTRL, 32'd0, 3'd2));
        transfers.push_back(make_xfer(1, REG_DEGREE, 32'(round + 1), 3'd2));
      end
      old_degree = model.degree;
      alt_active = 1;
      alt_degree = round + 1;
      alt_depth = model.depth;
      alt_walk_en = model.walk_en;
      alt_issue_en = model.issue_en;
      ahb_run(transfers, 1);
      foreach (transfers[i])
        if (transfers[i].error || !transfers[i].done)
          fail($sformatf("DR-5: transfer %0d to %h in the first cycle after hresetn: done %b hresp %b",
                         i, transfers[i].addr, transfers[i].done, transfers[i].error));
      alt_degree = old_degree;
      wait_l2(20);
      alt_active = 0;
      read_expect(REG_DEGREE, 32'(round + 1));
      stop_producer();
      settle(100);
      check_counters("after hresetn in traffic");
    end
    reg_write(REG_DEGREE, 32'd4);

    // DR-6: hresetn asserted in each cycle of a read and of a write
    reg_write(REG_DEGREE, 32'd3);
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < 24; offset++) begin
        reg_write(REG_DEPTH, 32'd7);
        fork
          ahb_one(write, write ? REG_DEPTH : REG_DEGREE, 32'd5, 3'd2, transfer);
          begin
            @(address_phase);
            wait_l2(offset);
            #0.37;
            hresetn = 1'b0;
          end
        join
        write_done = write && transfer.done && !transfer.error;
        if (!transfer.aborted && !write && transfer.rdata !== 32'd3)
          fail($sformatf("DR-6: read finished before hresetn at offset %0d with %h, expected 3", offset, transfer.rdata));
        repeat (AHB_RESET_MIN - 1) @(posedge hclk);
        ahb_reset_release();
        config_unknown = 1;
        ahb_one(0, REG_DEPTH, 32'd0, 3'd2, transfer, 1);
        config_unknown = 0;
        first = transfer.rdata;
        if (transfer.error || !transfer.done)
          fail($sformatf("DR-6: first read after hresetn at offset %0d: hresp %b", offset, transfer.error));
        else if (write_done && first !== 32'd5)
          fail($sformatf("DR-6: DEPTH reads %h after a write of 5 that ended OKAY before hresetn at offset %0d",
                         first, offset));
        else if (first !== 32'd7 && !(write && first === 32'd5))
          fail($sformatf("DR-6: DEPTH reads %h after hresetn at offset %0d of a %s, expected 7%s",
                         first, offset, write ? "write" : "read", write ? " or 5" : ""));
        model.depth = int'(first);
        read_expect(REG_DEPTH, first);
        read_expect(REG_CTRL, 32'h7);
        read_expect(REG_DEGREE, 32'd3);
      end
    end
    reg_write(REG_DEPTH, 32'd16);
    reg_write(REG_DEGREE, 32'd4);

    exact_mode = 1;
    make_pools(0, 4, 2, 3);
    for (int i = 0; i < 30; i++)
      push_dense_event(SPACING);
    drained("after hresetn");
    check_counters("after hresetn");
  endtask

  // both resets at their minimum lengths, alone and together, from a random state
  task automatic test_reset_both();
    ahb_xfer transfer;
    int kind;
    real l2_phase;
    real ahb_phase;

    for (int round = 0; round < 6; round++) begin
      exact_mode = 0;
      make_pools($urandom_range(1, 4), $urandom_range(4, 16), 3, 4);
      pf_mode = PF_RANDOM;
      pf_ready_percent = $urandom_range(20, 100);
      fork
        producer($urandom_range(0, 1));
      join_none
      background_reads = 1;
      fork
        background_reader();
      join_none
      wait_l2($urandom_range(300, 600));
      kind = round % 3;
      l2_phase = $urandom_range(1, l2_period_ps - 1) / 1000.0;
      ahb_phase = $urandom_range(1, 3999) / 1000.0;
      if (kind == 0) begin
        stop_background();
        l2_reset(L2_RESET_MIN, l2_phase);
        first_access_after_l2_reset(REG_DEGREE, 32'd2);
      end else if (kind == 1) begin
        ahb_reset_assert(ahb_phase);
        background_reads = 0;
        repeat (AHB_RESET_MIN - 1) @(posedge hclk);
        stop_background();
        ahb_reset_release();
        ahb_one(0, REG_DEPTH, 32'd0, 3'd2, transfer, 1);
        if (transfer.error || !transfer.done)
          fail("first read after hresetn did not complete OKAY");
      end else begin
        fork
          ahb_reset(AHB_RESET_MIN, ahb_phase);
          begin
            wait_l2($urandom_range(0, 3));
            l2_reset(L2_RESET_MIN, l2_phase);
          end
          begin
            background_reads = 0;
            @(negedge hresetn);
            stop_background();
          end
        join
        first_access_after_l2_reset(REG_DEGREE, 32'd3);
      end
      wait_sweep();
      stop_producer();
      pf_mode = PF_HIGH;
      settle(100);
      if (kind != 1) begin
        read_expect(REG_CTRL, 32'h7);
        read_expect(REG_DEPTH, 32'd16);
      end
      check_counters("after reset");
      reg_write(REG_DEGREE, 32'd4);

      exact_mode = 1;
      make_pools(0, 3, 2, 3);
      for (int i = 0; i < 12; i++)
        push_dense_event(SPACING);
      drained("after reset");
      check_counters("after reset, exact");
    end
  endtask

  // the prefetch port held off, a full queue, and training that never stalls
  task automatic test_backpressure();
    logic [45:0] lines [$];
    logic [45:0] pages [8];
    logic [15:0] pcs [8];
    logic [31:0] data;
    longint count_before;
    longint events_before;

    exact_mode = 1;
    pf_mode = PF_HIGH;

    // prime eight +1 streams without walks
    reg_write(REG_CTRL, 32'h5);
    for (int i = 0; i < 8; i++) begin
      pages[i] = random_page();
      pcs[i] = 16'($urandom);
      forward_lines(pages[i] + 8, '{1}, 3, lines);
      send_lines(lines, pcs[i], 2);
    end
    settle(40);
    reg_write(REG_CTRL, 32'h7);

    // port held off: 32 fresh candidates against a 16-entry queue
    pf_mode = PF_LOW;
    wait_l2(2);
    for (int i = 0; i < 8; i++)
      send(pages[i] + 11, pcs[i], SPACING);
    settle(100);
    check_status(3'b000, "queue full");
    if (pf_valid !== 1'b1)
      fail("pf_valid low with a full queue");
    wait_l2(600);
    pf_mode = PF_HIGH;
    drained("queue full");
    check_counters("queue full");

    // the dropped candidates never entered the filter, so they come again
    for (int i = 4; i < 8; i++) begin
      forward_lines(pages[i] + 8, '{1}, 4, lines);
      send_lines(lines, 16'($urandom), SPACING);
    end
    drained("dropped again");
    check_counters("dropped again");

    // random pf_ready with spaced streams
    pf_mode = PF_RANDOM;
    pf_ready_percent = 30;
    make_pools(2, 8, 3, 3);
    for (int i = 0; i < 80; i++)
      push_dense_event(SPACING);
    settle(300);
    pf_mode = PF_HIGH;
    drained("random pf_ready");
    check_counters("random pf_ready");

    // dense traffic against a held-off port
    exact_mode = 0;
    make_pools(2, 24, 2, 3);
    pf_mode = PF_LOW;
    fork
      producer(0);
    join_none
    wait_l2(100);
    events_before = events_total;
    wait_l2(1000);
    if (events_total - events_before < 499)
      fail($sformatf("%0d events accepted in 1000 cycles with the prefetch port held off", events_total - events_before));
    pf_mode = PF_RANDOM;
    pf_ready_percent = 10;
    wait_l2(800);
    pf_mode = PF_LOW;
    wait_l2(400);
    pf_mode = PF_HIGH;
    wait_l2(200);
    stop_producer();
    settle(200);
    check_status(3'b010, "drained");
    check_counters("dense backpressure");
    reg_read(REG_COUNTERS + 4 * QUEUE_DROPS, data);
    if (data == 0)
      fail("no queue drops counted with the prefetch port held off");
  endtask

  // limits and enables written between walks, during walks and while events flow
  task automatic test_config();
    logic [45:0] lines [$];
    logic [15:0] pc;
    longint deltas [$];
    longint count_before;
    logic [45:0] trigger;
    logic [31:0] enables [5] = '{32'h1, 32'h7, 32'h3, 32'h5, 32'h7};

    exact_mode = 1;
    pf_mode = PF_HIGH;

    // train_en low: events are counted and change nothing
    pc = 16'($urandom);
    forward_lines(random_page() + 4, '{2}, 3, lines);
    send_lines(lines, pc, SPACING);
    drained("train before");
    reg_write(REG_CTRL, 32'h6);
    for (int i = 0; i < 20; i++)
      send(random_line(), (i % 2) ? pc : 16'($urandom), 2);
    settle(60);
    reg_write(REG_CTRL, 32'h7);
    send(lines[2] + 2, pc, SPACING);
    send(lines[2] + 4, pc, SPACING);
    drained("train disabled");
    check_counters("train disabled");

    // a PC seen only with train_en low has no head, so its next event walks nowhere
    pc = 16'($urandom);
    forward_lines(random_page() + 4, '{1}, 4, lines);
    reg_write(REG_CTRL, 32'h6);
    send_lines(lines[0:2], pc, SPACING);
    settle(60);
    reg_write(REG_CTRL, 32'h7);
    clear_counters();
    send(lines[3], pc, SPACING);
    drained("untrained PC");
    check_counters("untrained PC");
    pc = 16'($urandom);

    // walk_en low: trained, not walked
    reg_write(REG_CTRL, 32'h5);
    forward_lines(random_page() + 4, '{1}, 8, lines);
    send_lines(lines, pc, SPACING);
    drained("walk disabled");
    reg_write(REG_CTRL, 32'h7);
    check_counters("walk disabled");

    // DEPTH written during a 16-link walk: the walk keeps 16
    reg_write(REG_CTRL, 32'h5);
    for (int i = 0; i < 17; i++)
      send(random_line(), pc, 2);
    settle(40);
    reg_write(REG_CTRL, 32'h7);
    reg_write(REG_DEPTH, 32'd16);
    send(random_line(), pc, SPACING);
    wait_idle();
    wait_l2(12);
    reg_write(REG_DEPTH, 32'd6);
    drained("depth during a walk");
    send(random_line(), pc, SPACING);
    drained("depth after a walk");
    reg_write(REG_DEPTH, 32'd16);
    check_counters("depth during a walk");

    // DEGREE written before a matched walk reaches replay: the walk keeps 4
    pc = 16'($urandom);
    deltas = '{1, 2, CODE_DELTA, -CODE_DELTA, CODE_DELTA, -CODE_DELTA, CODE_DELTA, -CODE_DELTA, 3, 4, 5, 6, 1, 2};
    history_lines(random_page() + 30, deltas, lines);
    reg_write(REG_CTRL, 32'h5);
    send_lines(lines[0:$-1], pc, 2);
    settle(40);
    reg_write(REG_CTRL, 32'h7);
    count_before = prefetches_total;
    send(lines[$], pc, SPACING);
    wait_idle();
    wait_l2(8);
    reg_write(REG_DEGREE, 32'd1);
    drained("degree during a walk");
    if (prefetches_total - count_before != 4)
      fail($sformatf("a walk started with degree 4 gave %0d prefetches after DEGREE was written", prefetches_total - count_before));
    reg_write(REG_DEGREE, 32'd4);

    // same walk after a DEPTH write below its match
    history_lines(random_page() + 30, deltas, lines);
    reg_write(REG_CTRL, 32'h5);
    send_lines(lines[0:$-1], pc, 2);
    settle(40);
    reg_write(REG_CTRL, 32'h7);
    reg_write(REG_DEPTH, 32'd13);
    send(lines[$], pc, SPACING);
    drained("depth below the match");
    reg_write(REG_DEPTH, 32'd16);
    check_counters("limits during walks");

    // limits and enables written while events flow
    exact_mode = 0;
    make_pools(3, 16, 3, 3);
    fork
      producer(0);
    join_none
    for (int i = 0; i < 16; i++) begin
      case ($urandom_range(0, 3))
        0: reg_write_live(REG_DEPTH, $urandom_range(0, 20));
        1: reg_write_live(REG_DEGREE, $urandom_range(0, 6));
        2: reg_write_live(REG_CTRL, {29'd0, 1'($urandom), 1'($urandom), 1'b1});
        default: reg_write_live(REG_CTRL, 32'h7);
      endcase
      wait_l2($urandom_range(20, 120));
    end
    reg_write_live(REG_CTRL, 32'h7);
    stop_producer();
    settle(200);
    check_counters("live configuration");
    reg_write(REG_DEPTH, 32'd16);
    reg_write(REG_DEGREE, 32'd4);

    exact_mode = 1;
    make_pools(1, 6, 3, 3);
    for (int i = 0; i < 40; i++)
      push_dense_event(SPACING);
    drained("after live configuration");
    check_counters("after live configuration");

    // walk_en and issue_en flipped together under spaced traffic. Walks around
    // each write may mix old and new values, the rest stay exact.
    clear_counters();
    make_pools(0, 4, 2, 2);
    for (int i = 0; i < 60; i++)
      push_dense_event(SPACING);
    foreach (enables[i]) begin
      reg_write_live(REG_CTRL, enables[i]);
      wait_l2($urandom_range(100, 300));
    end
    drained("enables flipped together");
    check_counters("enables flipped together");
  endtask

  // A PC that no valid way holds, so that its first event starts no walk
  // whatever ran before
  function automatic bit unseen_pc(logic [15:0] pc);
    logic [7:0] set;
    set = pf_model::set_of(pc);
    for (int way = 0; way < WAYS; way++)
      if (model.way_valid[set][way] && model.way_tag[set][way] == pc[15:8])
        return 0;
    return 1;
  endfunction

  function automatic logic [15:0] fresh_pc();
    logic [15:0] pc;
    do
      pc = 16'($urandom);
    while (!unseen_pc(pc));
    return pc;
  endfunction

  // Deltas across the ends of the 46-bit line space are out of range, so
  // neither stream can match or prefetch
  task automatic test_delta_wrap();
    logic [45:0] top_line;
    longint count_before;

    exact_mode = 1;
    pf_mode = PF_HIGH;
    settle(100);
    reg_write(REG_CTRL, 32'h7);
    reg_write(REG_DEPTH, 32'd16);
    reg_write(REG_DEGREE, 32'd4);
    clear_counters();
    top_line = '1;

    // down through line 0 to the top line
    count_before = prefetches_total;
    send_lines('{46'd3, 46'd2, 46'd1, 46'd0, top_line, top_line - 46'd1}, fresh_pc(), 20);
    drained("down across line 0");
    if (prefetches_total != count_before)
      fail($sformatf("%0d prefetches from lines 3, 2, 1, 0, %h, %h of one PC, expected none",
                     prefetches_total - count_before, top_line, top_line - 46'd1));
    check_counters("down across line 0");

    // up from the top line: the newest pair (2, 2) is seen again only across it
    count_before = prefetches_total;
    send_lines('{top_line, 46'd1, 46'd3, 46'd5}, fresh_pc(), 20);
    drained("up across line 0");
    if (prefetches_total != count_before)
      fail($sformatf("%0d prefetches from lines %h, 1, 3, 5 of one PC, expected none",
                     prefetches_total - count_before, top_line));
    check_counters("up across line 0");
  endtask

  // Check cycles. Each chain is nine events of its own PC within traffic at
  // the full event rate, and no chain can complete a match, so every step of
  // its trigger's walk must take two cycles. The trigger comes CHAIN_REACH
  // events after the oldest entry, and a walk of two-cycle steps then has
  // its last read granted in the cycle before the insert that overwrites
  // that entry. One cycle more on the way makes the last link stale.
  localparam int CHAIN_ROUNDS = 6;
  localparam int CHAIN_SPACING = 60;
  localparam int CHAIN_REACH = 2041;
  // quiet events around each trigger, so that its walk is the only one
  localparam int CHAIN_GUARD = 30;

  // deltas newest first, d_1 first
  function automatic void chain_deltas(int kind, ref longint deltas [$]);
    case (kind)
      0: deltas = '{-32768, 11, -32768, 13, -32768, 17, 19, 23};
      1: deltas = '{3, 64'd1 << 30, 3, 13, 3, 17, 19, 23};
      2: deltas = '{3, 11, 65539, 13, 65539, 17, 19, 23};
      default: deltas = '{40000, 11, 40000, 13, 40000, 17, 19, 23};
    endcase
  endfunction

  task automatic test_check_cycles();
    string kind_names [4] = '{"a", "b", "c", "control"};
    int chains;
    logic [7:0] chain_sets [$];
    logic [7:0] filler_sets [$];
    logic [7:0] set;
    logic [15:0] pc;
    logic [15:0] chain_pcs [$];
    int triggers [$];
    logic [45:0] plan_line [int];
    logic [15:0] plan_pc [int];
    longint deltas [$];
    logic [45:0] lines [$];
    int position;
    int last_middle;
    int length;
    int fillers;
    longint base;
    logic [31:0] data;
    longint stale_before;
    longint walks_before, links_before, stale_start;
    longint walks_after, links_after, stale_after;
    longint at_cycle;
    int stale_chains [4] = '{0, 0, 0, 0};

    exact_mode = 0;
    pf_mode = PF_HIGH;
    settle(100);
    reg_write(REG_CTRL, 32'h7);
    reg_write(REG_DEPTH, 32'd16);
    reg_write(REG_DEGREE, 32'd4);
    chains = 4 * CHAIN_ROUNDS;

    // Chain PCs each own a set, and the other PCs are used once each in the
    // remaining sets, so that they never walk and never evict a chain's head.
    while (chain_sets.size() < chains) begin
      pc = fresh_pc();
      set = pf_model::set_of(pc);
      if (!set_used(set, chain_sets)) begin
        chain_sets.push_back(set);
        chain_pcs.push_back(pc);
      end
    end
    for (int i = 0; i < 256; i++)
      if (!set_used(8'(i), chain_sets))
        filler_sets.push_back(8'(i));

    // The oldest entries CHAIN_SPACING events apart, the middle links spread
    // between them, and all of these before the first trigger's quiet events
    last_middle = 0;
    for (int c = 0; c < chains; c++) begin
      chain_deltas(c % 4, deltas);
      history_lines(random_page() + 46'h100_0000_0000 + 46'($urandom_range(0, 63)), deltas, lines);
      position = c * CHAIN_SPACING;
      plan_line[position] = lines[0];
      plan_pc[position] = chain_pcs[c];
      for (int k = 1; k < 8; k++) begin
        position = c * CHAIN_SPACING + k * CHAIN_SPACING + CHAIN_SPACING / 2;
        while (plan_pc.exists(position))
          position++;
        plan_line[position] = lines[k];
        plan_pc[position] = chain_pcs[c];
        if (position > last_middle)
          last_middle = position;
      end
      triggers.push_back(c * CHAIN_SPACING + CHAIN_REACH);
      plan_line[triggers[c]] = lines[8];
      plan_pc[triggers[c]] = chain_pcs[c];
    end
    if (last_middle >= triggers[0] - CHAIN_GUARD)
      $fatal(1, "bench: chain links at event %0d reach the first trigger's quiet events", last_middle);

    base = events_total;
    length = triggers[chains - 1] + 2 * CHAIN_GUARD;
    fillers = 0;
    for (int q = 0; q < length; q++) begin
      if (plan_pc.exists(q)) begin
        send(plan_line[q], plan_pc[q], 0);
      end else begin
        do begin
          pc = pc_of(filler_sets[fillers % filler_sets.size()], 8'(fillers / filler_sets.size()));
          fillers++;
        end while (!unseen_pc(pc));
        send(random_line(), pc, 0);
      end
    end

    // counts once the middle walks are over
    while (events_total < base + last_middle + CHAIN_GUARD)
      @(posedge clk_l2);
    read_counter(WALKS, walks_before, at_cycle);
    read_counter(LINKS, links_before, at_cycle);
    read_counter(STALE, stale_start, at_cycle);
    stale_before = stale_start;

    // STALE after each trigger's walk, which counts about 13 events after the
    // trigger, and before the next trigger. A read that ends later cannot
    // tell the chains apart, so it fails.
    if (events_total > base + triggers[0])
      fail("counts before the first trigger read too late");
    for (int c = 0; c < chains; c++) begin
      while (events_total < base + triggers[c] + CHAIN_GUARD)
        @(posedge clk_l2);
      reg_read(REG_COUNTERS + 4 * STALE, data);
      if (longint'(data) != stale_before) begin
        stale_chains[c % 4]++;
        fail($sformatf("last link of chain %s%0d stale (STALE %0d to %0d), a step took more than two cycles",
                       kind_names[c % 4], c / 4, stale_before, data));
      end
      if (c + 1 < chains && events_total > base + triggers[c + 1])
        fail($sformatf("STALE read after chain %s%0d ended after the next trigger", kind_names[c % 4], c / 4));
      stale_before = longint'(data);
    end

    // each trigger walked its eight links
    wait_idle();
    wait_l2(60);
    read_counter(WALKS, walks_after, at_cycle);
    read_counter(LINKS, links_after, at_cycle);
    read_counter(STALE, stale_after, at_cycle);
    if (walks_after - walks_before != chains ||
        (links_after - links_before) + (stale_after - stale_start) != 8 * chains)
      fail($sformatf("%0d walks and %0d entries read for %0d triggers, expected %0d and %0d",
                     walks_after - walks_before, (links_after - links_before) + (stale_after - stale_start),
                     chains, chains, 8 * chains));
    $display("check cycles: stale last links in a %0d, b %0d, c %0d, control %0d of %0d chains each",
             stale_chains[0], stale_chains[1], stale_chains[2], stale_chains[3], CHAIN_ROUNDS);
    settle(100);
    check_counters("check cycles");
  endtask

  // random phases of spaced and dense traffic, writes, port stalls and resets
  task automatic test_random();
    int phase_kind;
    logic [31:0] data;
    logic [15:0] set_mates [$];
    logic [7:0] set;
    int count;

    set = 8'($urandom);
    for (int i = 0; i < 6; i++)
      set_mates.push_back(pc_of(set, 8'($urandom)));

    for (int phase = 0; phase < 14; phase++) begin
      phase_kind = $urandom_range(0, 9);
      make_pools($urandom_range(0, 4), $urandom_range(2, 20), 4, 5);
      if ($urandom_range(0, 1))
        foreach (set_mates[i])
          if ($urandom_range(0, 1))
            random_pcs.push_back(set_mates[i]);
      if (random_pcs.size() == 0 && streams.size() == 0)
        random_pcs.push_back(16'($urandom));
      producer_random_percent = $urandom_range(10, 90);

      if (phase_kind < 4) begin
        // spaced, exact
        exact_mode = 1;
        pf_mode = $urandom_range(0, 1) ? PF_HIGH : PF_RANDOM;
        pf_ready_percent = $urandom_range(30, 100);
        if ($urandom_range(0, 1))
          reg_write(REG_DEPTH, $urandom_range(0, 18));
        if ($urandom_range(0, 1))
          reg_write(REG_DEGREE, $urandom_range(0, 5));
        count = $urandom_range(20, 60);
        for (int i = 0; i < count; i++)
          if (pf_mode == PF_HIGH && $urandom_range(0, 2) == 0)
            push_burst($urandom_range(2, walkers), 80);
          else
            push_dense_event(SPACING + $urandom_range(0, 20));
        settle(100);
        pf_mode = PF_HIGH;
        drained("random spaced");
        check_counters("random spaced");
      end else if (phase_kind < 8) begin
        // dense, property
        exact_mode = 0;
        pf_mode = PF_RANDOM;
        pf_ready_percent = $urandom_range(20, 100);
        fork
          producer($urandom_range(0, 2));
        join_none
        for (int i = 0; i < 6; i++) begin
          case ($urandom_range(0, 4))
            0: reg_write_live(REG_DEPTH, $urandom_range(1, 16));
            1: reg_write_live(REG_DEGREE, $urandom_range(1, 4));
            2: reg_write_live(REG_CTRL, {29'd0, 1'($urandom), 1'($urandom), 1'b1});
            default: reg_read(REG_COUNTERS + 12'(4 * $urandom_range(0, COUNTERS - 1)), data);
          endcase
          wait_l2($urandom_range(30, 150));
        end
        reg_write_live(REG_CTRL, 32'h7);
        stop_producer();
        pf_mode = PF_HIGH;
        settle(200);
        check_counters("random dense");
        clear_counters();
      end else if (phase_kind == 8) begin
        // rst_l2_n from wherever the traffic left things
        exact_mode = 0;
        fork
          producer(0);
        join_none
        wait_l2($urandom_range(100, 300));
        l2_reset(L2_RESET_MIN + $urandom_range(0, 10), $urandom_range(1, l2_period_ps - 1) / 1000.0);
        wait_sweep();
        stop_producer();
        settle(100);
        check_counters("random rst_l2_n");
      end else begin
        // hresetn while traffic flows
        exact_mode = 0;
        fork
          producer(0);
        join_none
        wait_l2($urandom_range(100, 300));
        ahb_reset(AHB_RESET_MIN + $urandom_range(0, 3), $urandom_range(1, 3999) / 1000.0);
        wait_l2(50);
        stop_producer();
        settle(100);
        check_counters("random hresetn");
      end
    end
  endtask

  // run

  // A run may name several tests, separated by commas, which run in turn
  function automatic void split_tests(string text, ref string names [$]);
    int first;
    names.delete();
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  initial begin : main
    longint watchdog_ns;
    string run_name;
    string tests [$];
    model = new();
    scoreboard = new();
    ahb_lock = new(1);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    scoreboard.debug = trace;
    void'($urandom(seed));
    run_name = test_name;
    split_tests(run_name, tests);
    #0.1;

    watchdog_ns = 0;
    foreach (tests[i])
      case (tests[i])
        "workload": watchdog_ns += 20_000;
        "stale": watchdog_ns += 30_000;
        "delta_wrap": watchdog_ns += 10_000;
        "check_cycles": watchdog_ns += 20_000;
        default: watchdog_ns += 60_000;
      endcase
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: still running at %0d ns, cycle %0d", watchdog_ns, cycle));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    $display("test %s seed %0d clk_l2 period %0d ps", test_name, seed, l2_period_ps);
    start_up();

    foreach (tests[i]) begin
      test_name = tests[i];
      case (test_name)
        "workload": test_workload();
        "chains": test_chains();
        "replay": test_replay();
        "stale": test_stale();
        "ahb": test_ahb();
        "reset_l2": test_reset_l2();
        "reset_ahb": test_reset_ahb();
        "reset_both": test_reset_both();
        "backpressure": test_backpressure();
        "config": test_config();
        "random": test_random();
        "delta_wrap": test_delta_wrap();
        "check_cycles": test_check_cycles();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    test_name = run_name;

    settle(50);
    scoreboard.expect_drained("end of test");
    if (scoreboard.ambiguous_groups > 0)
      $display("note: %0d walk groups checked as properties, their filter outcome depending on replay order",
               scoreboard.ambiguous_groups);
    if (scoreboard.ambiguous_walks > 0)
      $display("note: %0d exact-mode walks around live register writes checked against every mix of old and new values",
               scoreboard.ambiguous_walks);
    $display("FIGURE cycles %0d", cycle);
    if (scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", scoreboard.errors);
    end
    $finish;
  end

endmodule
