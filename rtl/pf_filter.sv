// Recent-prefetch filter of 32 entries with FIFO replacement. The 46-bit
// compares of a candidate are registered in one cycle and reduced to a hit in
// the next. A cycle later the candidate is dropped on a hit or a full queue or
// else pushed, and its entry is written after that. Candidates still in those
// later stages are compared directly, so each one sees every earlier accept.
module pf_filter (
  input  logic        clk,
  input  logic        rst,
  input  logic        candidate_valid,
  input  logic [45:0] candidate_address,
  input  logic        queue_full,
  output logic        push_valid,
  output logic [45:0] push_address,
  output logic        filter_hit,
  output logic        queue_drop
);

  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0] entry_valid;
  logic [45:0] entry_address [ENTRIES];
  logic [4:0] write_pointer;
  logic [ENTRIES-1:0] slot_equal;
  logic [ENTRIES-1:0] live;
  logic [4:0] decide_slot;
  logic hit;
  logic accept;

  logic resolve_valid;
  logic [45:0] resolve_address;
  logic [ENTRIES-1:0] resolve_slot_equal;
  logic resolve_equal_decide;
  logic resolve_equal_write;
  logic decide_valid;
  logic decide_hit;
  logic [45:0] decide_address;
  logic write_valid;
  logic [45:0] write_address;

  // compare
  // Slot equalities are taken as the entries will stand next cycle, so the
  // slot being written now is compared with its new address.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write_valid && write_pointer == 5'(i)) begin
        slot_equal[i] = (write_address == candidate_address);
      end else begin
        slot_equal[i] = (entry_address[i] == candidate_address);
      end
    end
  end

  // The candidates now in resolve and decide move on to decide and write, and
  // are compared here for use next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      resolve_valid <= 1'b0;
      resolve_address <= '0;
      resolve_slot_equal <= '0;
      resolve_equal_decide <= 1'b0;
      resolve_equal_write <= 1'b0;
    end else begin
      resolve_valid <= candidate_valid;
      resolve_address <= candidate_address;
      resolve_slot_equal <= slot_equal;
      resolve_equal_decide <= (resolve_address == candidate_address);
      resolve_equal_write <= (decide_address == candidate_address);
    end
  end

  // resolve
  // The entries replaced by the write in progress and by the candidate being
  // accepted no longer count.
  assign accept = decide_valid & ~decide_hit & ~queue_full;
  assign decide_slot = write_pointer + 5'(write_valid);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      live[i] = entry_valid[i] & resolve_slot_equal[i];
      if (write_valid && write_pointer == 5'(i)) begin
        live[i] = 1'b0;
      end
      if (accept && decide_slot == 5'(i)) begin
        live[i] = 1'b0;
      end
    end
  end

  assign hit = (|live) | (write_valid & resolve_equal_write) | (accept & resolve_equal_decide);

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
      decide_hit <= 1'b0;
      decide_address <= '0;
    end else begin
      decide_valid <= resolve_valid;
      decide_hit <= hit;
      decide_address <= resolve_address;
    end
  end

  // decide
  assign push_valid = accept;
  assign push_address = decide_address;
  assign filter_hit = decide_valid & decide_hit;
  assign queue_drop = decide_valid & ~decide_hit & queue_full;

  // write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_address <= '0;
    end else begin
      write_valid <= accept;
      write_address <= decide_address;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_pointer <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_address[i] <= '0;
      end
    end else if (write_valid) begin
      entry_valid[write_pointer] <= 1'b1;
      entry_address[write_pointer] <= write_address;
      write_pointer <= write_pointer + 5'd1;
    end
  end

endmodule
