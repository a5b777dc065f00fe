// Training port skid buffer and the even-cycle dispatch schedule
module pf_intake (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        trn_valid,
    input  logic [45:0] trn_line_addr,
    input  logic [15:0] trn_pc_sig,
    output logic        trn_ready,

    input  logic        sweep_busy,
    input  logic        sweep_last,

    output logic        accepted,
    output logic        dispatch,
    output logic [45:0] head_line_addr,
    output logic [7:0]  head_set,
    output logic [7:0]  head_tag
);

    typedef struct packed {
        logic [45:0] line_addr;
        logic [7:0]  tag;
        logic [7:0]  set;
    } event_t;

    logic   phase;
    logic   ready;
    logic   head_valid;
    logic   second_valid;
    event_t head;
    event_t second;
    event_t incoming;
    logic   head_load;
    logic   second_load;
    logic   head_valid_next;
    logic   second_valid_next;
    logic   sweep_next;
    logic   reset_local;

    always_ff @(posedge clk) begin
        reset_local <= rst;
    end

    // Incoming event
    assign incoming.line_addr = trn_line_addr;
    assign incoming.tag       = trn_pc_sig[15:8];
    assign incoming.set       = trn_pc_sig[7:0] ^ trn_pc_sig[15:8];

    // The registered ready clears a cycle after the local reset, so the
    // synchronized reset itself (a flop output) masks the port until then.
    assign trn_ready = ready & ~rst;
    assign accepted  = trn_valid & trn_ready;

    // Dispatch on even cycles
    assign dispatch = ~phase & head_valid;

    // Buffer update. An accepted event never finds both entries full, because
    // ready is low whenever they are.
    assign head_load         = dispatch ? (second_valid | accepted) : (accepted & ~head_valid);
    assign second_load       = accepted & head_valid & ~dispatch;
    assign head_valid_next   = dispatch ? (second_valid | accepted) : (head_valid | accepted);
    assign second_valid_next = dispatch ? 1'b0 : (second_valid | second_load);
    assign sweep_next        = sweep_busy & ~sweep_last;

    always_ff @(posedge clk) begin
        if (reset_local) begin
            phase        <= 1'b0;
            ready        <= 1'b0;
            head_valid   <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            phase        <= ~phase;
            ready        <= ~second_valid_next & ~sweep_next;
            head_valid   <= head_valid_next;
            second_valid <= second_valid_next;
        end
    end

    // Clock gating: each buffer entry loads under its own gate. Both load
    // conditions take trn_valid, the one port input among their terms.
    logic head_clk;
    logic second_clk;

    pf_clock_gate u_head_gate (
        .clk      (clk),
        .enable   (head_load),
        .scan_en  (scan_en),
        .gated_clk(head_clk)
    );

    pf_clock_gate u_second_gate (
        .clk      (clk),
        .enable   (second_load),
        .scan_en  (scan_en),
        .gated_clk(second_clk)
    );

    always_ff @(posedge head_clk) begin
        head <= (dispatch & second_valid) ? second : incoming;
    end

    always_ff @(posedge second_clk) begin
        second <= incoming;
    end

    assign head_line_addr = head.line_addr;
    assign head_set       = head.set;
    assign head_tag       = head.tag;

endmodule
