`timescale 1ns/1ps

// Four-state reset bench. Every flop and SRAM word starts at X, both resets
// are held for their minimum lengths, and after the release no control output
// (trn_ready, pf_valid, hreadyout, hresp) may be X or Z at a clock edge, nor
// scan_out, which the RTL ties low. pf_line_addr and hrdata are data, checked
// only while pf_valid or the end of an OKAY read qualifies them.
module four_state_tb;

  // minimum reset lengths, in rising edges of each clock
  localparam int L2_RESET_L2_CYCLES = 32;
  localparam int L2_RESET_HCLK_CYCLES = 4;
  localparam int AHB_RESET_HCLK_CYCLES = 4;
  localparam int AHB_RESET_L2_CYCLES = 32;

  localparam int TRAFFIC_L2_CYCLES = 1500;
  localparam int REPORT_LIMIT = 20;

  logic        clk_l2 = 1'b0;
  logic        rst_l2_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        trn_valid = 1'b0;
  wire         trn_ready;
  logic [45:0] trn_line_addr = '0;
  logic [15:0] trn_pc_sig = '0;
  wire         pf_valid;
  logic        pf_ready = 1'b0;
  wire  [45:0] pf_line_addr;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [15:0] scan_out;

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
    .hburst        (3'd0),
    .hprot         (4'd0),
    .hmastlock     (1'b0),
    .hready        (hreadyout),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // clk_l2 at 1.111 ns, hclk at 4 ns
  always begin
    #0.556 clk_l2 = 1'b1;
    #0.555 clk_l2 = 1'b0;
  end

  always #2 hclk = ~hclk;

  // resets

  int l2_edges = 0;
  int hclk_edges = 0;
  bit l2_released = 0;
  bit ahb_released = 0;

  always @(posedge clk_l2) l2_edges++;
  always @(posedge hclk) hclk_edges++;

  // rst_l2_n is asynchronous, so it rises between clk_l2 edges.
  initial begin
    wait (l2_edges >= L2_RESET_L2_CYCLES && hclk_edges >= L2_RESET_HCLK_CYCLES);
    #0.3 rst_l2_n = 1'b1;
    l2_released = 1;
    $display("four_state_tb: rst_l2_n released at %0.3f ns after %0d clk_l2 and %0d hclk edges",
             $realtime, l2_edges, hclk_edges);
  end

  initial begin
    @(posedge hclk);
    while (hclk_edges < AHB_RESET_HCLK_CYCLES || l2_edges < AHB_RESET_L2_CYCLES)
      @(posedge hclk);
    #0.2 hresetn = 1'b1;
    ahb_released = 1;
    $display("four_state_tb: hresetn released at %0.3f ns after %0d hclk and %0d clk_l2 edges",
             $realtime, hclk_edges, l2_edges);
  end

  // checks at every edge once both resets are released

  int checked_l2 = 0;
  int checked_hclk = 0;
  int violations = 0;
  bit read_phase = 0;

  task automatic report(string what, string clock);
    violations++;
    if (violations <= REPORT_LIMIT)
      $display("four_state_tb: %s at the %s edge at %0.3f ns", what, clock, $realtime);
  endtask

  task automatic check(string clock);
    if ($isunknown(trn_ready)) report($sformatf("trn_ready is %b", trn_ready), clock);
    if ($isunknown(pf_valid)) report($sformatf("pf_valid is %b", pf_valid), clock);
    if ($isunknown(hreadyout)) report($sformatf("hreadyout is %b", hreadyout), clock);
    if ($isunknown(hresp)) report($sformatf("hresp is %b", hresp), clock);
    if ($isunknown(scan_out)) report($sformatf("scan_out is %b", scan_out), clock);
    if (pf_valid === 1'b1 && $isunknown(pf_line_addr))
      report($sformatf("pf_line_addr is %h with pf_valid high", pf_line_addr), clock);
  endtask

  always @(posedge clk_l2) begin
    if (l2_released && ahb_released) begin
      check("clk_l2");
      checked_l2++;
    end
  end

  always @(posedge hclk) begin
    if (l2_released && ahb_released) begin
      check("hclk");
      if (read_phase && hreadyout === 1'b1 && hresp === 1'b0 && $isunknown(hrdata))
        report($sformatf("hrdata is %h at the end of an OKAY read", hrdata), "hclk");
      checked_hclk++;
    end
  end

  // AHB-Lite master, one transfer at a time

  int ahb_okay = 0;
  int ahb_error = 0;

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size);
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    read_phase = !write;
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'd0;
    do @(posedge hclk); while (hreadyout === 1'b0 && hresp !== 1'b1);
    if (hresp === 1'b1) begin
      ahb_error++;
      do @(posedge hclk); while (hreadyout !== 1'b1);
    end else begin
      ahb_okay++;
    end
    read_phase = 0;
  endtask

  // training and prefetch traffic

  int events = 0;
  int prefetches = 0;

  always @(posedge clk_l2) begin
    if (trn_valid === 1'b1 && trn_ready === 1'b1) events++;
    if (pf_valid === 1'b1 && pf_ready === 1'b1) prefetches++;
  end

  // two streams on two PCs, +1 and +3 lines
  task automatic train(int count);
    logic [45:0] stream_address [2];
    stream_address[0] = 46'h12_3456_7000;
    stream_address[1] = 46'h0a_bcde_f000;
    for (int index = 0; index < count; index++) begin
      int stream;
      stream = index % 2;
      @(posedge clk_l2);
      #0.1;
      trn_valid = 1'b1;
      trn_pc_sig = stream ? 16'h4d21 : 16'h1f80;
      trn_line_addr = stream_address[stream];
      stream_address[stream] += stream ? 46'd3 : 46'd1;
      do @(posedge clk_l2); while (trn_ready !== 1'b1);
      #0.1;
      trn_valid = 1'b0;
      repeat ($urandom_range(0, 6)) @(posedge clk_l2);
    end
  endtask

  // pf_ready low through the reset, then high three cycles in four
  initial begin
    forever begin
      @(posedge clk_l2);
      #0.1;
      if (l2_released) pf_ready = ($urandom_range(0, 3) != 0);
    end
  end

  initial begin
    wait (l2_released && ahb_released);

    // An access right after the release may still see the clk_l2 side in reset.
    ahb_transfer(0, 12'h010, 0, 3'd2);
    fork
      // trn_valid rises during the index sweep and waits for it
      train(160);
      begin
        ahb_transfer(0, 12'h000, 0, 3'd2);
        ahb_transfer(1, 12'h008, 32'd2, 3'd2);
        ahb_transfer(0, 12'h008, 0, 3'd2);
        ahb_transfer(0, 12'h00C, 0, 3'd1);
        repeat (100) @(posedge hclk);
        ahb_transfer(0, 12'h00C, 0, 3'd2);
        ahb_transfer(0, 12'h020, 0, 3'd2);
        ahb_transfer(0, 12'h034, 0, 3'd2);
      end
    join
    repeat (TRAFFIC_L2_CYCLES) @(posedge clk_l2);
    ahb_transfer(0, 12'h020, 0, 3'd2);
    ahb_transfer(0, 12'h034, 0, 3'd2);

    $display("four_state_tb: summary clk_l2_edges=%0d hclk_edges=%0d violations=%0d events=%0d prefetches=%0d ahb_okay=%0d ahb_error=%0d",
             checked_l2, checked_hclk, violations, events, prefetches, ahb_okay, ahb_error);
    $finish;
  end

  // guard against a hang
  initial begin
    #200_000;
    $display("four_state_tb: time limit reached");
    $finish;
  end

endmodule
