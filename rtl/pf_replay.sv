// Replay of matched walks into prefetch candidates. The walk in replay gives one
// candidate per cycle by adding its deltas in turn to the previous candidate, up to
// its degree limit, and ends early at the first candidate outside the trigger's 4 KB
// page. A waiting walk goes straight into replay when replay is free, and otherwise
// into a one-walk buffer. The walker to take next is picked a cycle ahead, in
// rotating order, so a take only tests a one-hot register against walk_done.
module pf_replay #(
  parameter int WALKERS = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          issue_en,
  input  logic [WALKERS-1:0]            walk_done,
  input  logic [WALKERS-1:0]            walk_matching,
  input  logic [WALKERS-1:0][45:0]      walk_trigger,
  input  logic [WALKERS-1:0][3:0][15:0] walk_delta,
  input  logic [WALKERS-1:0][2:0]       walk_count,
  input  logic [WALKERS-1:0][2:0]       walk_degree,
  output logic [WALKERS-1:0]            walk_take,
  output logic                          candidate_valid,
  output logic [45:0]                   candidate_address
);

  // Local reset and the issue_en copy, both placed with replay
  logic reset_local;
  logic issue_enabled;

  always_ff @(posedge clk) begin
    reset_local <= rst;
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      issue_enabled <= 1'b1;
    end else begin
      issue_enabled <= issue_en;
    end
  end

  logic active;
  logic last_step;
  logic [39:0] page;
  logic [5:0] offset;
  logic offset_in_page;
  logic [3:0][15:0] deltas;
  logic [2:0] delta_count;
  logic [1:0] delta_index;
  logic [2:0] delta_index_next;
  logic [2:0] remaining;
  logic held_valid;
  logic [39:0] held_page;
  logic [3:0][15:0] held_deltas;
  logic [2:0] held_count;
  logic [2:0] held_degree;
  logic [6:0] held_first;

  logic finishing;
  logic ready;
  logic [WALKERS-1:0] pick;
  logic [WALKERS-1:0] above_last;
  logic [WALKERS-1:0] above_pick;
  logic [WALKERS-1:0] above_next;
  logic [WALKERS-1:0] waiting;
  logic [WALKERS-1:0] contenders;
  logic [WALKERS-1:0] preferred;
  logic [WALKERS-1:0] pool;
  logic [WALKERS-1:0] pick_next;
  logic take;
  logic direct;
  logic load;
  logic [39:0] chosen_page;
  logic [3:0][15:0] chosen_deltas;
  logic [2:0] chosen_count;
  logic [2:0] chosen_degree;
  logic [6:0] chosen_first;
  logic [39:0] load_page;
  logic [3:0][15:0] load_deltas;
  logic [2:0] load_count;
  logic [2:0] load_degree;
  logic [WALKERS-1:0][39:0] walker_page;
  logic [WALKERS-1:0][6:0] walker_first;
  logic [5:0] first_offset;
  logic first_in_page;
  logic [5:0] next_offset;
  logic next_in_page;

  // Each candidate is computed one cycle ahead of its turn (offset, its page
  // check and last_step are registers), so the decision to end a walk and load
  // the next one depends on flops only.
  function automatic logic [6:0] step(input logic [5:0] base, input logic [15:0] delta);
    logic [6:0] low;
    logic in_page;
    // Only the low 6 bits are added. The sum stays in the page when the upper
    // delta bits are all zero without a carry, or all ones with one.
    low = {1'b0, base} + {1'b0, delta[5:0]};
    if (low[6]) begin
      in_page = &delta[15:6];
    end else begin
      in_page = ~|delta[15:6];
    end
    return {in_page, low[5:0]};
  endfunction

  // The first candidate of each waiting walk is formed ahead of the walker mux
  for (genvar i = 0; i < WALKERS; i++) begin : g_first
    assign walker_page[i] = walk_trigger[i][45:6];
    assign walker_first[i] = step(walk_trigger[i][5:0], walk_delta[i][0]);
  end

  assign {next_in_page, next_offset} = step(offset, deltas[delta_index]);

  assign finishing = active & (~issue_enabled | last_step);
  assign delta_index_next = {1'b0, delta_index} + 3'd1;

  // take
  // A walker stays done in the cycle of its walk_take pulse, so it is masked.
  assign waiting = walk_done & ~walk_take;
  assign ready = ~active | finishing;
  assign take = (|(pick & waiting)) & (~held_valid | ready);
  assign direct = take & ~held_valid & ready;
  assign load = (held_valid & ready) | direct;

  // next pick
  // The pool holds the walkers that will be waiting next cycle, together with
  // those checking a possible match now. A pick that then did not match takes
  // nothing, and the choice is made again a cycle later.
  assign above_pick[0] = 1'b0;

  for (genvar i = 1; i < WALKERS; i++) begin : g_above
    assign above_pick[i] = above_pick[i - 1] | pick[i - 1];
  end

  assign above_next = take ? above_pick : above_last;
  assign contenders = (waiting & ~(take ? pick : '0)) | walk_matching;
  assign preferred = contenders & above_next;
  assign pool = (|preferred) ? preferred : contenders;
  assign pick_next = pool & (~pool + 1'b1);

  always_ff @(posedge clk) begin
    if (reset_local) begin
      pick <= '0;
      above_last <= '0;
      walk_take <= '0;
    end else begin
      pick <= pick_next;
      above_last <= above_next;
      walk_take <= take ? pick : '0;
    end
  end

  // walker mux
  always_comb begin
    chosen_page = '0;
    chosen_deltas = '0;
    chosen_count = '0;
    chosen_degree = '0;
    chosen_first = '0;
    for (int i = 0; i < WALKERS; i++) begin
      chosen_page = chosen_page | ({40{pick[i]}} & walker_page[i]);
      chosen_deltas = chosen_deltas | ({64{pick[i]}} & walk_delta[i]);
      chosen_count = chosen_count | ({3{pick[i]}} & walk_count[i]);
      chosen_degree = chosen_degree | ({3{pick[i]}} & walk_degree[i]);
      chosen_first = chosen_first | ({7{pick[i]}} & walker_first[i]);
    end
  end

  // source of the next walk: the buffer, else the picked walker directly
  assign load_page = held_valid ? held_page : chosen_page;
  assign load_deltas = held_valid ? held_deltas : chosen_deltas;
  assign load_count = held_valid ? held_count : chosen_count;
  assign load_degree = held_valid ? held_degree : chosen_degree;
  assign {first_in_page, first_offset} = held_valid ? held_first : chosen_first;

  // walk buffer
  always_ff @(posedge clk) begin
    if (reset_local) begin
      held_valid <= 1'b0;
    end else if (take && !direct) begin
      held_valid <= 1'b1;
    end else if (load) begin
      held_valid <= 1'b0;
    end
  end

  // Clock gating: the buffer loads only when a taken walk must wait, and the
  // walk's page and deltas only when a walk is loaded into replay. The step
  // registers (offset, index, remaining) move in most active cycles and stay
  // on the free clock.
  logic held_clk;
  logic held_load;
  logic walk_clk;

  assign held_load = take & ~direct;

  pf_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (held_load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  pf_clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge held_clk) begin
    held_page <= chosen_page;
    held_deltas <= chosen_deltas;
    held_count <= chosen_count;
    held_degree <= chosen_degree;
    held_first <= chosen_first;
  end

  // walk in replay
  always_ff @(posedge clk) begin
    if (reset_local) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (finishing) begin
      active <= 1'b0;
    end
  end

  // last_step stands for a candidate out of the page or the last one allowed
  always_ff @(posedge walk_clk) begin
    page <= load_page;
    deltas <= load_deltas;
    delta_count <= load_count;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      offset <= first_offset;
      offset_in_page <= first_in_page;
      last_step <= ~first_in_page | (load_degree <= 3'd1);
      delta_index <= (load_count > 3'd1) ? 2'd1 : 2'd0;
      remaining <= load_degree;
    end else if (active && !finishing) begin
      offset <= next_offset;
      offset_in_page <= next_in_page;
      last_step <= ~next_in_page | (remaining <= 3'd2);
      remaining <= remaining - 3'd1;
      if (delta_index_next >= delta_count) begin
        delta_index <= '0;
      end else begin
        delta_index <= delta_index_next[1:0];
      end
    end
  end

  // The candidate comes straight from the walk registers, which stand in as
  // the register ahead of the filter compare.
  assign candidate_valid = active & issue_enabled & offset_in_page;
  assign candidate_address = {page, offset};

endmodule
