// Sixteen-entry prefetch issue queue: a head register on the port and fifteen
// stored entries behind it
module pf_issue_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [45:0] push_address,
  output logic        full,
  output logic        empty,
  input  logic        pf_ready,
  output logic        pf_valid,
  output logic [45:0] pf_line_addr
);

  localparam int STORE = 15;

  logic head_valid;
  logic [45:0] store [STORE];
  logic [3:0] read_pointer;
  logic [3:0] write_pointer;
  logic [3:0] stored;
  logic [3:0] stored_next;
  logic store_empty;
  logic refill;
  logic load_store;
  logic load_push;
  logic write_store;
  logic head_valid_next;
  logic [45:0] refill_address;
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= rst;
  end

  // The head is a register, and the synchronized reset (also a register)
  // takes pf_valid low in the first cycle of a reset, a cycle before the
  // local reset clears the head.
  assign pf_valid = head_valid & ~rst;
  assign empty = ~head_valid;

  // head refill, straight from the push when nothing is stored
  // pf_ready arrives late, so it only picks between the held head and a
  // refill address that is ready before it.
  assign refill = ~head_valid | pf_ready;
  assign refill_address = store_empty ? push_address : store[read_pointer];
  assign load_store = refill & ~store_empty;
  assign load_push = refill & store_empty & push_valid;
  assign head_valid_next = (head_valid & ~pf_ready) | ~store_empty | push_valid;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      head_valid <= 1'b0;
      pf_line_addr <= '0;
    end else begin
      head_valid <= head_valid_next;
      if (refill) begin
        pf_line_addr <= refill_address;
      end
    end
  end

  // store
  // The slot at the write pointer is free whenever the queue is not full, so it
  // takes the push address in every such cycle, pushed or not. Its wide write
  // enable then waits neither for pf_ready nor for the filter's decision, and the
  // pointer only moves if a push arrived that the head did not take.
  assign write_store = push_valid & ~full & ~load_push;
  assign stored_next = stored + 4'(write_store) - 4'(load_store);

  // Clock gating. Only the slot at the write pointer can load, so each slot
  // has its own gate, enabled from flops. The head register is left on the
  // free clock: its load condition takes pf_ready, a late port input.
  for (genvar k = 0; k < STORE; k++) begin : g_slot
    logic slot_clk;
    logic slot_load;

    assign slot_load = ~full & (write_pointer == 4'(k));

    pf_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_load),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    // Each slot is a register of its own, as the slots load on different
    // gated clocks.
    logic [45:0] address;

    always_ff @(posedge slot_clk) begin
      address <= push_address;
    end

    assign store[k] = address;
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
      store_empty <= 1'b1;
      full <= 1'b0;
    end else begin
      if (write_store) begin
        write_pointer <= (write_pointer == 4'(STORE - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (load_store) begin
        read_pointer <= (read_pointer == 4'(STORE - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      stored <= stored_next;

      // Both flags are registers because they gate the filter's push and the
      // head refill, which have little time left in the cycle.
      store_empty <= (stored_next == 4'd0);
      full <= head_valid_next & (stored_next == 4'(STORE));
    end
  end

endmodule
