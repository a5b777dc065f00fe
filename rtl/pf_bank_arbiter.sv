// Per-bank grant: the insert first, then the walkers in rotating order
module pf_bank_arbiter #(
    parameter int WALKERS = 4
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               insert,
    input  logic [WALKERS-1:0] request,
    output logic [WALKERS-1:0] grant
);

    // Walkers numbered above the last one granted
    logic [WALKERS-1:0] after_last;
    logic [WALKERS-1:0] preferred;
    logic [WALKERS-1:0] candidates;
    logic [WALKERS-1:0] pick;
    logic [WALKERS-1:0] after_pick;

    assign preferred  = request & after_last;
    assign candidates = (|preferred) ? preferred : request;
    assign pick       = candidates & (~candidates + 1'b1);
    assign grant      = insert ? '0 : pick;

    assign after_pick[0] = 1'b0;

    for (genvar w = 1; w < WALKERS; w++) begin : g_after
        assign after_pick[w] = after_pick[w - 1] | pick[w - 1];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            after_last <= '0;
        end else if (|grant) begin
            after_last <= after_pick;
        end
    end

endmodule
