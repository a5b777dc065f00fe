// Recent-prefetch filter of 32 entries with FIFO replacement. A candidate is
// compared with every entry in the cycle it arrives and is dropped or pushed in the
// next, and its entry is written a cycle after the push. The two candidates ahead
// of it, not yet in the entries when it is compared, are compared directly, so
// each candidate sees every earlier accept.
module pf_filter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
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
  logic hit;
  logic accept;

  logic decide_valid;
  logic [45:0] decide_address;
  logic [ENTRIES-1:0] decide_slot_equal;
  logic decide_equal_previous;
  logic write_valid;
  logic [45:0] write_address;
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= rst;
  end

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

  // The address keeps its reset because it reaches pf_line_addr through the
  // queue, which then shows no unknown value after reset.
  always_ff @(posedge clk) begin
    if (reset_local) begin
      decide_valid <= 1'b0;
      decide_address <= '0;
    end else begin
      decide_valid <= candidate_valid;
      decide_address <= candidate_address;
    end
  end

  // The candidate now in decide is compared here for use next cycle, when it
  // will be in the write stage if it was pushed.
  always_ff @(posedge clk) begin
    decide_slot_equal <= slot_equal;
    decide_equal_previous <= (decide_address == candidate_address);
  end

  // decide
  // The entry replaced by the write in progress no longer counts, and the
  // candidate being written counts in its place.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      live[i] = entry_valid[i] & decide_slot_equal[i];
      if (write_valid && write_pointer == 5'(i)) begin
        live[i] = 1'b0;
      end
    end
  end

  assign hit = (|live) | (write_valid & decide_equal_previous);
  assign accept = decide_valid & ~hit & ~queue_full;

  assign push_valid = accept;
  assign push_address = decide_address;
  assign filter_hit = decide_valid & hit;
  assign queue_drop = decide_valid & ~hit & queue_full;

  // write
  always_ff @(posedge clk) begin
    if (reset_local) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= decide_address;
  end

  // Clock gating. The valid bits and the pointer load on a write or the
  // reset, and each entry's address only on its own write, about once in 48
  // cycles under the heaviest workload. Every enable comes from flops.
  logic pointer_clk;
  logic pointer_load;

  assign pointer_load = reset_local | write_valid;

  pf_clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (pointer_load),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset_local) begin
      entry_valid <= '0;
      write_pointer <= '0;
    end else begin
      entry_valid[write_pointer] <= 1'b1;
      write_pointer <= write_pointer + 5'd1;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;
    logic entry_load;

    assign entry_load = write_valid & (write_pointer == 5'(i));

    pf_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // Each entry is a register of its own, as the entries load on different
    // gated clocks.
    logic [45:0] address;

    always_ff @(posedge entry_clk) begin
      address <= write_address;
    end

    assign entry_address[i] = address;
  end

endmodule
