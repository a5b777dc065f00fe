// A walker follows one event's chain back through the history ring, one link every
// two cycles, and matches each returned entry in the cycle after its return, while the
// next request already goes out unless that entry may complete a match. The take loads
// the first link and the start state follows a cycle later from the held offer. When
// the last read that the depth allows cannot match, the walker takes its next walk
// while that read is still out.
module pf_walker (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    // start
    input  logic             take,
    input  logic [10:0]      start_link,
    input  logic [7:0]       start_bank,
    input  logic [6:0]       start_epoch,
    input  logic [45:0]      start_trigger,
    input  logic [4:0]       depth_limit,
    input  logic [2:0]       degree_limit,
    output logic             free,
    output logic             idle,

    // history
    output logic             request,
    output logic [10:0]      request_link,
    output logic [7:0]       request_bank,
    input  logic             grant,
    input  logic [63:0]      read_entry,

    // result
    output logic             walk_done,
    output logic             walk_matching,
    output logic [45:0]      walk_trigger,
    output logic [3:0][15:0] walk_delta,
    output logic [2:0]       walk_count,
    output logic [2:0]       walk_degree,
    input  logic             walk_take,

    // events, one cycle late
    output logic             link_event,
    output logic             stale_event,
    output logic             match_event,
    output logic             conflict_event
);

    // Local reset, placed with the walker
    logic reset_local;

    always_ff @(posedge clk) begin
        reset_local <= rst;
    end

    logic        busy;
    logic        begin_walk;
    logic        request_pending;
    logic        read_pending;
    logic        check_pending;
    logic        compare_pending;
    logic        request_deferred;
    logic        final_link;
    logic        pair_forming;
    logic [4:0]  links;

    logic [45:0] entry_line_addr;
    logic [10:0] entry_link;
    logic [7:0]  entry_bank;
    logic [6:0]  entry_epoch;
    logic [10:0] current_index;
    logic [6:0]  expected_epoch;
    logic [45:0] previous_line_addr;
    logic [46:0] difference;
    logic [46:0] difference_next;
    logic [4:0]  depth_last;

    // Bank of a link, decoded on the way in to keep it off the request path
    function automatic logic [7:0] bank_of(input logic [5:0] link);
        bank_of = 8'd1 << (link[2:0] ^ link[5:3]);
    endfunction

    // Entry check and match, one cycle after the data returns. In the cycle after a
    // take the entry under check, if any, is the last one of the previous walk, so it
    // is only counted.
    logic checking;
    logic stale;
    logic null_link;
    logic accepted;
    logic matched;
    logic pair_open;
    logic stop;
    logic forming;

    assign checking        = check_pending & ~begin_walk;
    assign stale           = entry_epoch != expected_epoch;
    assign null_link       = entry_link == current_index;
    assign accepted        = checking & ~stale;
    assign stop            = checking & (stale | null_link | final_link | matched);
    assign difference_next = {1'b0, previous_line_addr} - {1'b0, entry_line_addr};

    // control
    always_ff @(posedge clk) begin
        if (reset_local) begin
            busy             <= 1'b0;
            begin_walk       <= 1'b0;
            walk_done        <= 1'b0;
            request_pending  <= 1'b0;
            read_pending     <= 1'b0;
            check_pending    <= 1'b0;
            compare_pending  <= 1'b0;
            request_deferred <= 1'b0;
            final_link       <= 1'b0;
            pair_forming     <= 1'b0;
            links            <= '0;
        end else begin
            begin_walk       <= take;
            busy             <= take | (busy & ~stop);
            walk_done        <= (walk_done & ~walk_take) | (accepted & matched);
            request_pending  <= take | (request_pending & ~grant & ~stop) | (read_pending & ~final_link & ~pair_forming & ~stop) | (request_deferred & ~stop);
            request_deferred <= read_pending & ~final_link & pair_forming & ~stop;
            read_pending     <= grant & ~stop;
            check_pending    <= read_pending & ~stop;
            compare_pending  <= accepted & ~stop;

            // final_link marks the entry in flight or under check as the last that
            // the depth allows, and pair_forming that the entry after the one just
            // accepted can complete a match. Both are set a cycle ahead of their use.
            if (take) begin
                links        <= '0;
                final_link   <= depth_limit == 5'd1;
                pair_forming <= 1'b0;
            end else if (accepted) begin
                links        <= links + 5'd1;
                final_link   <= (links + 5'd1) == depth_last;
                pair_forming <= forming;
            end
        end
    end

    // data, written before it is read
    // Clock gating, four groups here and two in the match, each enabled from
    // flops or from the take. The entry registers load in the cycle a read
    // returns and the trigger once a walk, on every edge of their gate. The
    // link and step gates open for any of their registers' load conditions,
    // so those registers keep their own conditions behind the gate.
    logic entry_clk;
    logic entry_load;
    logic link_clk;
    logic link_load;
    logic step_clk;
    logic step_load;
    logic trigger_clk;

    assign entry_load = read_pending;
    assign link_load  = take | read_pending;
    assign step_load  = take | begin_walk | check_pending;

    pf_clock_gate u_entry_gate (
        .clk      (clk),
        .enable   (entry_load),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
    );

    pf_clock_gate u_link_gate (
        .clk      (clk),
        .enable   (link_load),
        .scan_en  (scan_en),
        .gated_clk(link_clk)
    );

    pf_clock_gate u_step_gate (
        .clk      (clk),
        .enable   (step_load),
        .scan_en  (scan_en),
        .gated_clk(step_clk)
    );

    pf_clock_gate u_trigger_gate (
        .clk      (clk),
        .enable   (begin_walk),
        .scan_en  (scan_en),
        .gated_clk(trigger_clk)
    );

    // Entry: used only in the check cycle that follows a return
    always_ff @(posedge entry_clk) begin
        entry_line_addr <= read_entry[63:18];
        entry_epoch     <= read_entry[6:0];
    end

    always_ff @(posedge link_clk) begin
        if (take) begin
            entry_link <= start_link;
            entry_bank <= start_bank;
        end else if (read_pending) begin
            entry_link <= read_entry[17:7];
            entry_bank <= bank_of(read_entry[12:7]);
        end

        // Limits with the take
        if (take) begin
            depth_last  <= depth_limit - 5'd1;
            walk_degree <= degree_limit;
        end
    end

    always_ff @(posedge step_clk) begin
        // The difference is only used in the compare after a check
        if (check_pending) begin
            difference <= difference_next;
        end

        // Step back. A stale entry ends the walk, so these need not wait for the
        // epoch check.
        if (checking) begin
            previous_line_addr <= entry_line_addr;
            current_index      <= entry_link;
            expected_epoch     <= (entry_link < current_index) ? entry_epoch : entry_epoch - 7'd1;
        end

        // Start: first link with the take, the rest from the held offer
        if (take) begin
            current_index <= start_link;
        end
        if (begin_walk) begin
            expected_epoch     <= start_epoch;
            previous_line_addr <= start_trigger;
        end
    end

    always_ff @(posedge trigger_clk) begin
        walk_trigger <= start_trigger;
    end

    pf_delta_match u_match (
        .clk           (clk),
        .rst           (reset_local),
        .scan_en       (scan_en),
        .start         (begin_walk),
        .check         (accepted),
        .check_position(links),
        .line_addr     (entry_line_addr),
        .compare       (compare_pending),
        .position      (links),
        .difference    (difference),
        .previous_addr (previous_line_addr),
        .forming       (forming),
        .matched       (matched),
        .pair_open     (pair_open),
        .count         (walk_count),
        .follow        (walk_delta)
    );

    // The last read of a walk that cannot match leaves the walker free, from
    // its return if the delta before it already rules a match out.
    assign idle = ~busy & ~walk_done;
    assign free = idle | (read_pending & final_link & ~pair_forming) | (check_pending & final_link & ~pair_open & ~begin_walk);

    // Replay chooses its next walker a cycle ahead, so it is told of a possible
    // match while the entry is still under check.
    assign walk_matching = checking & pair_open;

    assign request      = request_pending;
    assign request_link = entry_link;
    assign request_bank = entry_bank;

    // events
    // A request dropped in this cycle is not a conflict
    always_ff @(posedge clk) begin
        if (reset_local) begin
            link_event     <= 1'b0;
            stale_event    <= 1'b0;
            match_event    <= 1'b0;
            conflict_event <= 1'b0;
        end else begin
            link_event     <= check_pending & ~stale;
            stale_event    <= check_pending & stale;
            match_event    <= accepted & matched;
            conflict_event <= request_pending & ~grant & ~stop;
        end
    end

endmodule
