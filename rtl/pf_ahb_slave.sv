// AHB-Lite slave half of the register bridge, in the hclk domain. A word
// transfer is held (word address, write flag, write data) and handed to the
// clk_l2 side with a four-phase request, and hreadyout keeps the bus in wait
// states until the acknowledge returns. Malformed transfers, and every transfer
// while the clk_l2 domain is seen in reset, end with a two-cycle ERROR.
module pf_ahb_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        request,
  output logic [9:0]  request_word,
  output logic        request_write,
  output logic [31:0] request_wdata,
  output logic        running,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata,
  input  logic        l2_running
);

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    WAITING,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  state_t state_next;
  logic acknowledge_seen;
  logic l2_running_seen;
  logic [1:0] settle;
  logic settled;
  logic l2_in_reset;
  logic transfer;
  logic malformed;
  logic raise;
  logic complete;

  // crossings from clk_l2
  pf_sync u_acknowledge_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  pf_sync u_l2_reset_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (l2_running),
    .sync_out (l2_running_seen)
  );

  // Both synchronizers read 0 for two cycles after hresetn, so the clk_l2
  // reset is judged, and a request raised, only once they carry real values.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];
  assign l2_in_reset = settled & ~l2_running_seen;

  // address phase, NONSEQ or SEQ
  assign transfer = hsel & ((htrans == 2'b10) | (htrans == 2'b11)) & hready & ((state == IDLE) | (state == ERROR_LAST));
  assign malformed = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  // data phase
  assign raise = settled & l2_running_seen & ~acknowledge_seen;
  assign complete = l2_running_seen & acknowledge_seen;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_LAST: begin
        if (!transfer) begin
          state_next = IDLE;
        end else if (malformed | l2_in_reset) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = PENDING;
        end
      end
      PENDING: begin
        if (l2_in_reset) begin
          state_next = ERROR_FIRST;
        end else if (raise) begin
          state_next = WAITING;
        end
      end
      WAITING: begin
        if (!l2_running_seen) begin
          state_next = ERROR_FIRST;
        end else if (complete) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // state and bus outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      running <= 1'b0;
    end else begin
      state <= state_next;
      request <= (state_next == WAITING);
      hreadyout <= (state_next == IDLE) | (state_next == ERROR_LAST);
      hresp <= (state_next == ERROR_FIRST) | (state_next == ERROR_LAST);
      running <= 1'b1;
    end
  end

  // Clock gating: the read data loads at completion or the reset, the held
  // write data in PENDING, and the held word and direction with a transfer.
  logic rdata_clk;
  logic rdata_load;
  logic word_clk;
  logic word_load;
  logic wdata_clk;
  logic wdata_load;

  assign rdata_load = rst | ((state == WAITING) & complete);
  assign word_load = ~rst & transfer;
  assign wdata_load = ~rst & (state == PENDING);

  pf_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rdata_load),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  pf_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  pf_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (wdata_load),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      hrdata <= '0;
    end else begin
      hrdata <= acknowledge_rdata;
    end
  end

  // Held fields for the clk_l2 side have no reset, so a reset here can never
  // change them under the other side. They load only while request is low.
  always_ff @(posedge word_clk) begin
    request_word <= haddr[11:2];
    request_write <= hwrite;
  end

  always_ff @(posedge wdata_clk) begin
    request_wdata <= hwdata;
  end

endmodule
