// Reset synchronizer for rst_l2_n
module pf_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out
);

  logic stage1;
  logic stage2;

  // Plain flops without an asynchronous set, so the reset asserts and releases
  // on clk edges only and every output that it gates changes at an edge.
  always_ff @(posedge clk) begin
    stage1 <= ~reset_in_n;
    stage2 <= stage1;
  end

  assign reset_out = stage2;

endmodule
