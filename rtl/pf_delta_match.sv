// Delta match of one walker. We keep the newest pair (d1, d2) and the last five
// deltas, which is all that a match can use: the older pair ends at the delta just
// arriving, and at most four deltas that followed it are kept for replay.
module pf_delta_match (
    input  logic             clk,
    input  logic             rst,

    input  logic             compare,
    input  logic [4:0]       position,
    input  logic [45:0]      difference,

    output logic             matched,
    output logic [2:0]       count,
    output logic [3:0][15:0] follow
);

    // Deltas outside +-32,767 lines are kept as this code, which never matches
    localparam logic [15:0] FAR = 16'h8000;

    logic [15:0]      newest;
    logic [15:0]      second;
    logic [4:0][15:0] recent;
    logic             fits;
    logic [15:0]      delta;

    assign fits  = (&difference[45:15]) | ~(|difference[45:15]);
    assign delta = fits ? difference[15:0] : FAR;

    // Pair compare
    assign matched = compare & (position >= 5'd3) & (recent[0] == newest) & (delta == second) & (newest != FAR) & (second != FAR);

    always_ff @(posedge clk) begin
        if (rst) begin
            newest <= '0;
            second <= '0;
            recent <= '0;
            count  <= '0;
        end else if (matched) begin
            count <= (position >= 5'd6) ? 3'd4 : 3'(position - 5'd2);
        end else if (compare) begin
            if (position == 5'd1) begin
                newest <= delta;
            end
            if (position == 5'd2) begin
                second <= delta;
            end
            recent <= {recent[3:0], delta};
        end
    end

    // Follow k+1 is d(n-2-k)
    assign follow = recent[4:1];

endmodule
