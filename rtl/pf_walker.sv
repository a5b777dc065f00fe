// A walker follows one event's chain back through the history ring, one link every
// two cycles, and feeds the delta of each accepted entry to its delta match. The next
// request leaves in the same cycle in which the entry that supplied its link is
// checked, so a step issued past a stale or null entry is dropped when its data comes
// back. A matched walk is held for replay until it is taken; any other end frees the
// walker in the next cycle.
module pf_walker (
    input  logic             clk,
    input  logic             rst,

    // start
    input  logic             take,
    input  logic [45:0]      start_trigger,
    input  logic [10:0]      start_link,
    input  logic [6:0]       start_epoch,
    input  logic [4:0]       depth_limit,
    input  logic [2:0]       degree_limit,
    output logic             free,

    // history
    output logic             request,
    output logic [10:0]      request_link,
    output logic [7:0]       request_bank,
    input  logic             grant,
    input  logic [63:0]      read_entry,

    // result
    output logic             walk_done,
    output logic [45:0]      walk_trigger,
    output logic [3:0][15:0] walk_delta,
    output logic [2:0]       walk_count,
    output logic [2:0]       walk_degree,
    input  logic             walk_take,

    // events this cycle
    output logic             link_event,
    output logic             stale_event,
    output logic             match_event,
    output logic             conflict_event
);

    logic        busy;
    logic        request_pending;
    logic        read_pending;
    logic        check_pending;
    logic        compare_pending;
    logic        last_link;

    logic [45:0] entry_line_addr;
    logic [10:0] entry_link;
    logic [7:0]  entry_bank;
    logic [6:0]  entry_epoch;
    logic [10:0] current_index;
    logic [6:0]  expected_epoch;
    logic [45:0] previous_line_addr;
    logic [45:0] difference;
    logic [4:0]  links;
    logic [4:0]  depth;

    // Bank of a link, decoded on the way in to keep it off the request path
    function automatic logic [7:0] bank_of(input logic [5:0] link);
        bank_of = 8'd1 << (link[2:0] ^ link[5:3]);
    endfunction

    // Entry check, one cycle after the data returns
    logic stale;
    logic null_link;
    logic accepted;
    logic final_link;

    assign stale      = entry_epoch != expected_epoch;
    assign null_link  = entry_link == current_index;
    assign accepted   = check_pending & ~stale;
    assign final_link = (links + 5'd1) == depth;

    // Pair compare, one cycle after the check
    logic matched;
    logic finish;
    logic stop;

    assign finish = compare_pending & (matched | last_link);
    assign stop   = (check_pending & (stale | null_link)) | finish;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy               <= 1'b0;
            walk_done          <= 1'b0;
            request_pending    <= 1'b0;
            read_pending       <= 1'b0;
            check_pending      <= 1'b0;
            compare_pending    <= 1'b0;
            last_link          <= 1'b0;
            entry_line_addr    <= '0;
            entry_link         <= '0;
            entry_bank         <= '0;
            entry_epoch        <= '0;
            current_index      <= '0;
            expected_epoch     <= '0;
            previous_line_addr <= '0;
            difference         <= '0;
            links              <= '0;
            depth              <= '0;
            walk_trigger       <= '0;
            walk_degree        <= '0;
        end else if (take) begin
            busy               <= 1'b1;
            request_pending    <= 1'b1;
            read_pending       <= 1'b0;
            check_pending      <= 1'b0;
            compare_pending    <= 1'b0;
            last_link          <= 1'b0;
            entry_link         <= start_link;
            entry_bank         <= bank_of(start_link[5:0]);
            current_index      <= start_link;
            expected_epoch     <= start_epoch;
            previous_line_addr <= start_trigger;
            links              <= '0;
            depth              <= depth_limit;
            walk_trigger       <= start_trigger;
            walk_degree        <= degree_limit;
        end else begin
            busy            <= busy & ~(check_pending & stale) & ~finish;
            walk_done       <= (walk_done & ~walk_take) | (finish & matched);
            request_pending <= (request_pending & ~grant & ~stop) | (read_pending & ~stop & ~final_link);
            read_pending    <= grant & ~stop;
            check_pending   <= read_pending & ~stop;
            compare_pending <= accepted;
            last_link       <= last_link | (accepted & (null_link | final_link));

            // Return: only the link has to hold between returns
            entry_line_addr <= read_entry[63:18];
            entry_epoch     <= read_entry[6:0];
            if (read_pending) begin
                entry_link <= read_entry[17:7];
                entry_bank <= bank_of(read_entry[12:7]);
            end

            // Accepted entry: step back and start its subtraction
            if (accepted) begin
                links              <= links + 5'd1;
                previous_line_addr <= entry_line_addr;
                difference         <= previous_line_addr - entry_line_addr;
                current_index      <= entry_link;
                expected_epoch     <= (entry_link < current_index) ? entry_epoch : entry_epoch - 7'd1;
            end
        end
    end

    pf_delta_match u_match (
        .clk       (clk),
        .rst       (rst),
        .compare   (compare_pending),
        .position  (links),
        .difference(difference),
        .matched   (matched),
        .count     (walk_count),
        .follow    (walk_delta)
    );

    assign free         = ~busy & ~walk_done;
    assign request      = request_pending;
    assign request_link = entry_link;
    assign request_bank = entry_bank;

    // A request dropped in this cycle is not a conflict
    assign link_event     = accepted;
    assign stale_event    = check_pending & stale;
    assign match_event    = compare_pending & matched;
    assign conflict_event = request_pending & ~grant & ~stop;

endmodule
