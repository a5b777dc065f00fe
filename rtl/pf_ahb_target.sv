// Register-access half of the AHB bridge, in the clk_l2 domain. A request seen
// through its synchronizer is copied into local flops and performed as one
// access_valid pulse. The read data of that cycle is held and the acknowledge
// raised, and the acknowledge falls once the request is seen low again.
module pf_ahb_target (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        request,
  input  logic [9:0]  request_word,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  input  logic        ahb_running,
  output logic        acknowledge,
  output logic [31:0] acknowledge_rdata,
  output logic        running,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic request_seen;
  logic ahb_running_seen;
  logic armed;
  logic start;

  // crossings from hclk
  pf_sync u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (request),
    .sync_out (request_seen)
  );

  pf_sync u_ahb_reset_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (ahb_running),
    .sync_out (ahb_running_seen)
  );

  // A request left high across our own reset must not run twice, so nothing
  // starts until the request has been seen low once. Both synchronizers
  // read 0 until they carry real values, and ahb_running_seen covers that.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (ahb_running_seen & ~request_seen) begin
      armed <= 1'b1;
    end
  end

  assign start = armed & ahb_running_seen & request_seen & ~acknowledge & ~access_valid;

  // Clock gating: the access fields load at a start or the reset, and the
  // held read data with the access. Both enables come from flops.
  logic access_clk;
  logic access_load;
  logic rdata_clk;

  assign access_load = rst | start;

  pf_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_load),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  pf_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  // access and handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      running <= 1'b1;
      access_valid <= start;
      if (access_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge access_clk) begin
    if (rst) begin
      access_write <= 1'b0;
      access_word <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= request_write;
      access_word <= request_word;
      access_wdata <= request_wdata;
    end
  end

  // held read data, no reset
  always_ff @(posedge rdata_clk) begin
    acknowledge_rdata <= access_rdata;
  end

endmodule
