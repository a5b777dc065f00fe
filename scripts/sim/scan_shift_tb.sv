// Scan shift bench for the gate-level netlist
`timescale 1ns/10ps

module scan_shift_tb;
  parameter int CYCLES = 500;
  localparam int CHAINS = 16;

  logic        clk_l2 = 1'b0;
  logic        hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire         trn_ready;
  wire         pf_valid;
  wire  [45:0] pf_line_addr;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  greenstone_pf dut (
    .clk_l2        (clk_l2),
    .rst_l2_n      (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .trn_valid     (1'b0),
    .trn_ready     (trn_ready),
    .trn_line_addr (46'd0),
    .trn_pc_sig    (16'd0),
    .pf_valid      (pf_valid),
    .pf_ready      (1'b0),
    .pf_line_addr  (pf_line_addr),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd0),
    .hburst        (3'd0),
    .hprot         (4'd0),
    .hmastlock     (1'b0),
    .hready        (1'b1),
    .hwdata        (32'd0),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // one 32-bit Galois LFSR a chain, each from its own seed
  logic [31:0] lfsr [CHAINS];
  string trace_file;
  int trace;

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $display("scan_shift_tb: no +trace=FILE given");
      $finish;
    end
    trace = $fopen(trace_file, "w");
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h5bd1_e995 ^ (32'h9e37_79b9 * (chain + 1));

    // Both clocks rise together at 5 ns in every 10 ns cycle, and scan_out
    // is sampled at 8 ns, after the 20 ps output delay of the flop models.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr[chain][0] ? (lfsr[chain] >> 1) ^ 32'h8020_0003 : lfsr[chain] >> 1;
      end
      #5 clk_l2 = 1'b1;
      hclk = 1'b1;
      #3 $fdisplay(trace, "shift %b %b", scan_in, scan_out);
      #2 clk_l2 = 1'b0;
      hclk = 1'b0;
    end
    $fclose(trace);
    $display("scan_shift_tb: %0d cycles done", CYCLES);
    $finish;
  end
endmodule
