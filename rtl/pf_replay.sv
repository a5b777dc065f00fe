// Replay of matched walks into prefetch candidates. The walk in replay gives one
// candidate per cycle by adding its deltas in turn to the previous candidate, up to
// its degree limit, and ends early at the first candidate outside the trigger's 4 KB
// page. A waiting walk goes straight into replay when replay is free, and otherwise
// into a one-walk buffer, taking walkers in rotating order.
module pf_replay #(
  parameter int WALKERS = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         issue_en,
  input  logic [WALKERS-1:0]           walk_done,
  input  logic [WALKERS-1:0][45:0]     walk_trigger,
  input  logic [WALKERS-1:0][3:0][15:0] walk_delta,
  input  logic [WALKERS-1:0][2:0]      walk_count,
  input  logic [WALKERS-1:0][2:0]      walk_degree,
  output logic [WALKERS-1:0]           walk_take,
  output logic                         candidate_valid,
  output logic [45:0]                  candidate_address
);

  localparam int INDEX_BITS = (WALKERS > 1) ? $clog2(WALKERS) : 1;

  logic active;
  logic [39:0] page;
  logic [5:0] offset;
  logic offset_in_page;
  logic [3:0][15:0] deltas;
  logic [2:0] delta_count;
  logic [1:0] delta_index;
  logic [2:0] delta_index_next;
  logic [2:0] remaining;
  logic [INDEX_BITS-1:0] last;
  logic held_valid;
  logic [39:0] held_page;
  logic [3:0][15:0] held_deltas;
  logic [2:0] held_count;
  logic [2:0] held_degree;
  logic [6:0] held_first;

  logic finishing;
  logic ready;
  logic [WALKERS-1:0] waiting;
  logic [WALKERS-1:0] after_last;
  logic [INDEX_BITS-1:0] choice;
  logic take;
  logic direct;
  logic load;
  logic [39:0] load_page;
  logic [3:0][15:0] load_deltas;
  logic [2:0] load_count;
  logic [2:0] load_degree;
  logic [WALKERS-1:0][6:0] walker_first;
  logic [5:0] first_offset;
  logic first_in_page;
  logic [5:0] next_offset;
  logic next_in_page;

  // Each candidate is computed one cycle ahead of its turn (offset and its page
  // check are registers), so the decision to end a walk and load the next one
  // depends on flops only.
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
    assign walker_first[i] = step(walk_trigger[i][5:0], walk_delta[i][0]);
  end

  assign {first_in_page, first_offset} = held_valid ? held_first : walker_first[choice];
  assign {next_in_page, next_offset} = step(offset, deltas[delta_index]);

  assign finishing = active & (~issue_en | ~offset_in_page | (remaining <= 3'd1));
  assign delta_index_next = {1'b0, delta_index} + 3'd1;

  // walk choice, rotating after the last walker taken
  // A walker stays done in the cycle of its walk_take pulse, so it is masked.
  assign waiting = walk_done & ~walk_take;

  always_comb begin
    for (int i = 0; i < WALKERS; i++) begin
      after_last[i] = waiting[i] & (i > int'(last));
    end

    choice = '0;
    for (int i = WALKERS - 1; i >= 0; i--) begin
      if (waiting[i]) begin
        choice = INDEX_BITS'(i);
      end
    end
    for (int i = WALKERS - 1; i >= 0; i--) begin
      if (after_last[i]) begin
        choice = INDEX_BITS'(i);
      end
    end
  end

  // source of the next walk: the buffer, else the chosen walker directly
  assign ready = ~active | finishing;
  assign take = (|waiting) & (~held_valid | ready);
  assign direct = take & ~held_valid & ready;
  assign load = (held_valid & ready) | direct;

  assign load_page = held_valid ? held_page : walk_trigger[choice][45:6];
  assign load_deltas = held_valid ? held_deltas : walk_delta[choice];
  assign load_count = held_valid ? held_count : walk_count[choice];
  assign load_degree = held_valid ? held_degree : walk_degree[choice];

  // walk buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_page <= '0;
      held_deltas <= '0;
      held_count <= '0;
      held_degree <= '0;
      held_first <= '0;
      last <= INDEX_BITS'(WALKERS - 1);
      walk_take <= '0;
    end else begin
      walk_take <= '0;
      if (take) begin
        last <= choice;
        walk_take[choice] <= 1'b1;
      end
      if (take && !direct) begin
        held_valid <= 1'b1;
        held_page <= walk_trigger[choice][45:6];
        held_deltas <= walk_delta[choice];
        held_count <= walk_count[choice];
        held_degree <= walk_degree[choice];
        held_first <= walker_first[choice];
      end else if (load) begin
        held_valid <= 1'b0;
      end
    end
  end

  // walk in replay
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      page <= '0;
      offset <= '0;
      offset_in_page <= 1'b0;
      deltas <= '0;
      delta_count <= '0;
      delta_index <= '0;
      remaining <= '0;
    end else begin
      if (load) begin
        active <= 1'b1;
        page <= load_page;
        offset <= first_offset;
        offset_in_page <= first_in_page;
        deltas <= load_deltas;
        delta_count <= load_count;
        delta_index <= (load_count > 3'd1) ? 2'd1 : 2'd0;
        remaining <= load_degree;
      end else if (finishing) begin
        active <= 1'b0;
      end else if (active) begin
        offset <= next_offset;
        offset_in_page <= next_in_page;
        remaining <= remaining - 3'd1;
        if (delta_index_next >= delta_count) begin
          delta_index <= '0;
        end else begin
          delta_index <= delta_index_next[1:0];
        end
      end
    end
  end

  // The candidate comes straight from the walk registers, which stand in as
  // the register ahead of the filter compare.
  assign candidate_valid = active & issue_en & offset_in_page;
  assign candidate_address = {page, offset};

endmodule
