// Delta match of one walker. We keep the newest pair (d1, d2) and the last five
// deltas, which is all that a match can use: the older pair ends at the delta just
// checked, and at most four deltas that followed it are kept for replay. An entry
// is matched in its check cycle: pair_open says that the delta before it repeated
// d1, and its address must then equal pair_address, the address before it less d2.
// Differences and the pair address carry a 47th bit, so that no delta wraps
// around the ends of the line address space.
module pf_delta_match (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             start,

    // entry under check, number position+1, and the address before it
    input  logic             check,
    input  logic [4:0]       check_position,
    input  logic [45:0]      line_addr,
    input  logic [45:0]      previous_addr,

    // delta of the entry checked in the cycle before, number position
    input  logic             compare,
    input  logic [4:0]       position,
    input  logic [46:0]      difference,

    output logic             forming,
    output logic             matched,
    output logic             pair_open,
    output logic [2:0]       count,
    output logic [3:0][15:0] follow
);

    // Deltas outside +-32,767 lines are kept as this code, which never matches
    localparam logic [15:0] FAR = 16'h8000;

    logic [15:0]      newest;
    logic [15:0]      second;
    logic [4:0][15:0] recent;
    logic [46:0]      pair_address;
    logic [15:0]      delta;

    function automatic logic [15:0] kept(input logic [46:0] value);
        logic fits;
        fits = (&value[46:15]) | ~(|value[46:15]);
        kept = fits ? value[15:0] : FAR;
    endfunction

    // a + b == sum, without carrying across the word. Each bit's sum needs a
    // carry in, and each bit's inputs with its sum bit decide its carry out,
    // so the test is bitwise and keeps forming off the adder's carry chain.
    function automatic logic adds_up(input logic [46:0] a, input logic [46:0] b, input logic [46:0] sum);
        logic [46:0] carry_in;
        logic [46:0] carry_out;
        carry_in  = a ^ b ^ sum;
        carry_out = (a & b) | ((a ^ b) & ~sum);
        adds_up   = ~carry_in[0] & (carry_in[46:1] == carry_out[45:0]);
    endfunction

    assign delta   = kept(difference);
    assign matched = check & pair_open & ({1'b0, line_addr} == pair_address);

    // The entry under check forms a pair when its delta, the address before it
    // less its own, equals d1, and d1 and d2 are kept deltas. It is decided in
    // the check cycle, a cycle before the compare sets pair_open alike.
    assign forming = (check_position != 5'd0) & (newest != FAR) & ((check_position == 5'd1) | (second != FAR)) &
                     adds_up({1'b0, line_addr}, {{31{newest[15]}}, newest}, {1'b0, previous_addr});

    always_ff @(posedge clk) begin
        if (rst) begin
            pair_open <= 1'b0;
        end else if (start) begin
            pair_open <= 1'b0;
        end else if (compare) begin
            pair_open <= (position >= 5'd2) & (delta == newest) & (newest != FAR) & ((position == 5'd2) | (second != FAR));
        end
    end

    // Clock gating: the pair address loads in a check cycle and the deltas in
    // a compare cycle, each under a gate of its own. The count loads on a
    // match, from the late match logic, and is three flops, so it stays on the
    // free clock.
    logic pair_clk;
    logic delta_clk;

    pf_clock_gate u_pair_gate (
        .clk      (clk),
        .enable   (check),
        .scan_en  (scan_en),
        .gated_clk(pair_clk)
    );

    pf_clock_gate u_delta_gate (
        .clk      (clk),
        .enable   (compare),
        .scan_en  (scan_en),
        .gated_clk(delta_clk)
    );

    // second holds d1 until d2 is known. A match at entry 3 needs d2 == d1, so
    // the address it is checked against is the same either way.
    always_ff @(posedge pair_clk) begin
        pair_address <= {1'b0, line_addr} - {{31{second[15]}}, second};
    end

    always_ff @(posedge clk) begin
        if (matched) begin
            count <= (check_position >= 5'd5) ? 3'd4 : 3'(check_position - 5'd1);
        end
    end

    always_ff @(posedge delta_clk) begin
        if (position == 5'd1) begin
            newest <= delta;
        end
        if (position <= 5'd2) begin
            second <= delta;
        end
        recent <= {recent[3:0], delta};
    end

    // Follow k+1 is d(n-2-k) for a match at entry n
    assign follow = recent[4:1];

endmodule
