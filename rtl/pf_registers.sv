// Control registers and event counters, in the clk_l2 domain. Accesses arrive
// from the bridge as single access_valid pulses, and read data is combinational
// for the addressed word. Each counter is kept in three parts with registered
// carries, and reads see all parts delayed to the same cycle.
module pf_registers #(
  parameter int WALKERS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_word,
  // Every field lies in the low byte, so bits 31:8 are unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] access_rdata,
  output logic        train_en,
  output logic        walk_en,
  output logic        issue_en,
  output logic [4:0]  depth_limit,
  output logic [2:0]  degree_limit,
  input  logic        sweep_busy,
  input  logic        queue_empty,
  input  logic        walker_busy,
  input  logic        count_event,
  input  logic        count_walk,
  input  logic [3:0]  count_link,
  input  logic [3:0]  count_stale,
  input  logic [3:0]  count_match,
  input  logic        count_prefetch,
  input  logic        count_filter_hit,
  input  logic        count_queue_drop,
  input  logic [3:0]  count_conflict
);

  localparam int COUNTERS = 9;
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_DEPTH = 10'h001;
  localparam logic [9:0] WORD_DEGREE = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_PARAMS = 10'h004;
  localparam logic [9:0] WORD_COUNTERS = 10'h008;

  logic write;
  logic [7:0] write_low;
  logic [4:0] depth_clamped;
  logic [2:0] degree_clamped;
  logic [2:0] status;
  // Packed, so that it stays a plain register rather than a memory
  logic [COUNTERS-1:0][3:0] increment;
  logic [10:0] part0 [COUNTERS];
  logic [10:0] part1 [COUNTERS];
  logic [9:0] part2 [COUNTERS];
  logic carry0 [COUNTERS];
  logic carry1 [COUNTERS];
  logic [10:0] part0_delay1 [COUNTERS];
  logic [10:0] part0_delay2 [COUNTERS];
  logic [10:0] part1_delay1 [COUNTERS];
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] clear;

  // Local reset, placed with the register file
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= rst;
  end

  assign write = access_valid & access_write;
  assign write_low = access_wdata[7:0];

  // limit clamps
  always_comb begin
    if (write_low == 8'd0) begin
      depth_clamped = 5'd1;
    end else if (write_low > 8'd16) begin
      depth_clamped = 5'd16;
    end else begin
      depth_clamped = 5'(write_low);
    end

    if (write_low == 8'd0) begin
      degree_clamped = 3'd1;
    end else if (write_low > 8'd4) begin
      degree_clamped = 3'd4;
    end else begin
      degree_clamped = 3'(write_low);
    end
  end

  // control registers
  // Clock gating: they load only at a register write or the reset.
  logic control_clk;
  logic control_load;

  assign control_load = reset_local | write;

  pf_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_load),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset_local) begin
      train_en <= 1'b1;
      walk_en <= 1'b1;
      issue_en <= 1'b1;
      depth_limit <= 5'd16;
      degree_limit <= 3'd4;
    end else begin
      if (access_word == WORD_CTRL) begin
        train_en <= access_wdata[0];
        walk_en <= access_wdata[1];
        issue_en <= access_wdata[2];
      end
      if (access_word == WORD_DEPTH) begin
        depth_limit <= depth_clamped;
      end
      if (access_word == WORD_DEGREE) begin
        degree_limit <= degree_clamped;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      status <= '0;
    end else begin
      status <= {walker_busy, queue_empty, sweep_busy};
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (reset_local) begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] <= '0;
      end
    end else begin
      increment[0] <= {3'b000, count_event};
      increment[1] <= {3'b000, count_walk};
      increment[2] <= count_link;
      increment[3] <= count_stale;
      increment[4] <= count_match;
      increment[5] <= {3'b000, count_prefetch};
      increment[6] <= {3'b000, count_filter_hit};
      increment[7] <= {3'b000, count_queue_drop};
      increment[8] <= count_conflict;
    end
  end

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      clear[i] = write & (access_word == WORD_COUNTERS + 10'(i));
    end
  end

  // A 32-bit add does not fit the cycle at SS, so the count is carried 11 bits
  // at a time, one part per cycle. The read value is taken from the upper part
  // and delayed copies of the lower ones, which is the exact count two cycles
  // earlier. The bridge needs far longer than that, so a read still returns a
  // count between its address phase and its last wait state.
  // Clock gating, one gate a counter. A counter's registers change only in
  // the cycle of a nonzero increment or a carry, and its delayed copies in the
  // two cycles after one; three flops a counter remember those cycles. In any
  // other cycle every register of the counter would load its own value, so
  // its gate stays shut. The enable is built from flops and the clear.
  logic [COUNTERS-1:0] counter_clk;
  logic [COUNTERS-1:0] counter_load;
  logic [COUNTERS-1:0] increment_seen;
  logic [COUNTERS-1:0] increment_seen_before;
  logic [COUNTERS-1:0] carry_seen;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      increment_seen <= '0;
      increment_seen_before <= '0;
      carry_seen <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment_seen[i] <= |increment[i];
        carry_seen[i] <= carry0[i];
      end
      increment_seen_before <= increment_seen;
    end
  end

  for (genvar g = 0; g < COUNTERS; g++) begin : g_counter_gate
    assign counter_load[g] = reset_local | clear[g] | (|increment[g]) | carry0[g] | carry1[g]
                           | increment_seen[g] | increment_seen_before[g] | carry_seen[g];

    pf_clock_gate u_gate (
      .clk       (clk),
      .enable    (counter_load[g]),
      .scan_en   (scan_en),
      .gated_clk (counter_clk[g])
    );
  end

  // Each counter's parts are registers of their own, as the counters load on
  // different gated clocks.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [10:0] low;
    logic [10:0] middle;
    logic [9:0] high;
    logic low_carry;
    logic middle_carry;
    logic [10:0] low_delay1;
    logic [10:0] low_delay2;
    logic [10:0] middle_delay1;

    always_ff @(posedge counter_clk[i]) begin
      if (reset_local | clear[i]) begin
        low <= '0;
        middle <= '0;
        high <= '0;
        low_carry <= 1'b0;
        middle_carry <= 1'b0;
        low_delay1 <= '0;
        low_delay2 <= '0;
        middle_delay1 <= '0;
      end else begin
        {low_carry, low} <= {1'b0, low} + 12'(increment[i]);
        {middle_carry, middle} <= {1'b0, middle} + 12'(low_carry);
        high <= high + 10'(middle_carry);
        low_delay1 <= low;
        low_delay2 <= low_delay1;
        middle_delay1 <= middle;
      end
    end

    assign part0[i] = low;
    assign part1[i] = middle;
    assign part2[i] = high;
    assign carry0[i] = low_carry;
    assign carry1[i] = middle_carry;
    assign part0_delay1[i] = low_delay1;
    assign part0_delay2[i] = low_delay2;
    assign part1_delay1[i] = middle_delay1;
  end

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter[i] = {part2[i], part1_delay1[i], part0_delay2[i]};
    end
  end

  // read data
  always_comb begin
    access_rdata = '0;
    case (access_word)
      WORD_CTRL: access_rdata = {29'd0, issue_en, walk_en, train_en};
      WORD_DEPTH: access_rdata = {27'd0, depth_limit};
      WORD_DEGREE: access_rdata = {29'd0, degree_limit};
      WORD_STATUS: access_rdata = {29'd0, status};
      WORD_PARAMS: access_rdata = {19'd0, 5'd16, 4'd4, 4'(WALKERS)};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (access_word == WORD_COUNTERS + 10'(i)) begin
            access_rdata = counter[i];
          end
        end
      end
    endcase
  end

endmodule
