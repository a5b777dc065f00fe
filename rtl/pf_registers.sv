// Control registers and event counters, in the clk_l2 domain. Accesses arrive
// from the bridge as single access_valid pulses, and read data is combinational
// for the addressed word. Each counter is kept in three parts with registered
// carries, and reads see all parts delayed to the same cycle.
module pf_registers #(
  parameter int WALKERS = 4
) (
  input  logic        clk,
  input  logic        rst,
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
  logic [3:0] increment [COUNTERS];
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
  always_ff @(posedge clk) begin
    if (reset_local) begin
      train_en <= 1'b1;
      walk_en <= 1'b1;
      issue_en <= 1'b1;
      depth_limit <= 5'd16;
      degree_limit <= 3'd4;
    end else if (write) begin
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
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (reset_local | clear[i]) begin
        part0[i] <= '0;
        part1[i] <= '0;
        part2[i] <= '0;
        carry0[i] <= 1'b0;
        carry1[i] <= 1'b0;
        part0_delay1[i] <= '0;
        part0_delay2[i] <= '0;
        part1_delay1[i] <= '0;
      end else begin
        {carry0[i], part0[i]} <= {1'b0, part0[i]} + 12'(increment[i]);
        {carry1[i], part1[i]} <= {1'b0, part1[i]} + 12'(carry0[i]);
        part2[i] <= part2[i] + 10'(carry1[i]);
        part0_delay1[i] <= part0[i];
        part0_delay2[i] <= part0_delay1[i];
        part1_delay1[i] <= part1[i];
      end
    end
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
