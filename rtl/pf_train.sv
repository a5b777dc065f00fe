// Training core: intake, index table, history ring and walkers. Events leave the
// intake on even cycles, look up their PC in the index table and are inserted into
// the history ring four cycles later. An event whose PC has a live head is offered
// to the walkers in the cycle its lookup resolves and in the next, and the
// lowest-numbered free walker follows its chain.
module pf_train #(
    parameter int WALKERS = 4
) (
    input  logic                          clk,
    input  logic                          rst,
    input  logic                          scan_en,

    input  logic                          trn_valid,
    input  logic [45:0]                   trn_line_addr,
    input  logic [15:0]                   trn_pc_sig,
    output logic                          trn_ready,

    input  logic                          register_train_en,
    input  logic                          register_walk_en,
    input  logic [4:0]                    register_depth_limit,
    input  logic [2:0]                    register_degree_limit,

    output logic [WALKERS-1:0]            walk_done,
    output logic [WALKERS-1:0]            walk_matching,
    output logic [WALKERS-1:0][45:0]      walk_trigger,
    output logic [WALKERS-1:0][3:0][15:0] walk_delta,
    output logic [WALKERS-1:0][2:0]       walk_count,
    output logic [WALKERS-1:0][2:0]       walk_degree,
    input  logic [WALKERS-1:0]            walk_take,

    output logic                          sweep_busy,
    output logic                          walker_busy,

    output logic                          count_event,
    output logic                          count_walk,
    output logic [3:0]                    count_link,
    output logic [3:0]                    count_stale,
    output logic [3:0]                    count_match,
    output logic [3:0]                    count_conflict
);

    // Local reset, and the settings copied once more to give the wire from the
    // register file its own cycle
    logic       reset_local;
    logic       train_en;
    logic       walk_en;
    logic [4:0] depth_limit;
    logic [2:0] degree_limit;

    always_ff @(posedge clk) begin
        reset_local <= rst;
    end

    always_ff @(posedge clk) begin
        if (reset_local) begin
            train_en     <= 1'b1;
            walk_en      <= 1'b1;
            depth_limit  <= 5'd16;
            degree_limit <= 3'd4;
        end else begin
            train_en     <= register_train_en;
            walk_en      <= register_walk_en;
            depth_limit  <= register_depth_limit;
            degree_limit <= register_degree_limit;
        end
    end

    // Intake
    logic        accepted;
    logic        sweep_last;
    logic        dispatch;
    logic [45:0] head_line_addr;
    logic [7:0]  head_set;
    logic [7:0]  head_tag;

    pf_intake u_intake (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .trn_valid     (trn_valid),
        .trn_line_addr (trn_line_addr),
        .trn_pc_sig    (trn_pc_sig),
        .trn_ready     (trn_ready),
        .sweep_busy    (sweep_busy),
        .sweep_last    (sweep_last),
        .accepted      (accepted),
        .dispatch      (dispatch),
        .head_line_addr(head_line_addr),
        .head_set      (head_set),
        .head_tag      (head_tag)
    );

    // Index table
    logic [7:0]  insert_bank;
    logic [7:0]  insert_row;
    logic [63:0] insert_entry;
    logic        offer_valid;
    logic [10:0] offer_link;
    logic [7:0]  offer_bank;
    logic [10:0] held_link;
    logic [7:0]  held_bank;
    logic [6:0]  held_epoch;
    logic [45:0] held_trigger;

    pf_index_table u_index (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .event_valid    (dispatch & train_en),
        .event_line_addr(head_line_addr),
        .event_set      (head_set),
        .event_tag      (head_tag),
        .sweep_busy     (sweep_busy),
        .sweep_last     (sweep_last),
        .insert_bank    (insert_bank),
        .insert_row     (insert_row),
        .insert_entry   (insert_entry),
        .offer_valid    (offer_valid),
        .offer_link     (offer_link),
        .offer_bank     (offer_bank),
        .held_link      (held_link),
        .held_bank      (held_bank),
        .held_epoch     (held_epoch),
        .held_trigger   (held_trigger)
    );

    // Walk offer, held one more cycle for a walker freed in the off cycle. Lookups
    // resolve at most every other cycle, so a held offer never meets a new one.
    logic               offer_held;
    logic               offer_open;
    logic               walk_start;
    logic [WALKERS-1:0] walker_free;
    logic [WALKERS-1:0] walker_idle;
    logic [WALKERS-1:0] take;
    logic [10:0]        start_link;
    logic [7:0]         start_bank;

    assign offer_open = (offer_valid | offer_held) & walk_en;
    assign take       = offer_open ? (walker_free & (~walker_free + 1'b1)) : '0;
    assign walk_start = |take;
    assign start_link = offer_valid ? offer_link : held_link;
    assign start_bank = offer_valid ? offer_bank : held_bank;

    always_ff @(posedge clk) begin
        if (reset_local) begin
            offer_held <= 1'b0;
        end else begin
            offer_held <= offer_valid & ~walk_start;
        end
    end

    // History ring
    logic [WALKERS-1:0]       request;
    logic [WALKERS-1:0][10:0] request_link;
    logic [WALKERS-1:0][7:0]  request_bank;
    logic [WALKERS-1:0]       grant;
    logic [WALKERS-1:0][63:0] read_entry;

    pf_history #(
        .WALKERS(WALKERS)
    ) u_history (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .insert_bank (insert_bank),
        .insert_row  (insert_row),
        .insert_entry(insert_entry),
        .request     (request),
        .request_link(request_link),
        .request_bank(request_bank),
        .grant       (grant),
        .read_entry  (read_entry)
    );

    // Walkers
    logic [WALKERS-1:0] link_event;
    logic [WALKERS-1:0] stale_event;
    logic [WALKERS-1:0] match_event;
    logic [WALKERS-1:0] conflict_event;

    for (genvar w = 0; w < WALKERS; w++) begin : g_walker
        pf_walker u_walker (
            .clk           (clk),
            .rst           (rst),
            .scan_en       (scan_en),
            .take          (take[w]),
            .start_link    (start_link),
            .start_bank    (start_bank),
            .start_epoch   (held_epoch),
            .start_trigger (held_trigger),
            .depth_limit   (depth_limit),
            .degree_limit  (degree_limit),
            .free          (walker_free[w]),
            .idle          (walker_idle[w]),
            .request       (request[w]),
            .request_link  (request_link[w]),
            .request_bank  (request_bank[w]),
            .grant         (grant[w]),
            .read_entry    (read_entry[w]),
            .walk_done     (walk_done[w]),
            .walk_matching (walk_matching[w]),
            .walk_trigger  (walk_trigger[w]),
            .walk_delta    (walk_delta[w]),
            .walk_count    (walk_count[w]),
            .walk_degree   (walk_degree[w]),
            .walk_take     (walk_take[w]),
            .link_event    (link_event[w]),
            .stale_event   (stale_event[w]),
            .match_event   (match_event[w]),
            .conflict_event(conflict_event[w])
        );
    end

    assign walker_busy = ~(&walker_idle);

    // Per-cycle counts. The walkers register their events, so the sums start
    // from flops and the counts reach the counters one cycle later.
    logic [3:0] link_total;
    logic [3:0] stale_total;
    logic [3:0] match_total;
    logic [3:0] conflict_total;

    always_comb begin
        link_total     = '0;
        stale_total    = '0;
        match_total    = '0;
        conflict_total = '0;
        for (int w = 0; w < WALKERS; w++) begin
            link_total     = link_total + 4'(link_event[w]);
            stale_total    = stale_total + 4'(stale_event[w]);
            match_total    = match_total + 4'(match_event[w]);
            conflict_total = conflict_total + 4'(conflict_event[w]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset_local) begin
            count_event    <= 1'b0;
            count_walk     <= 1'b0;
            count_link     <= '0;
            count_stale    <= '0;
            count_match    <= '0;
            count_conflict <= '0;
        end else begin
            count_event    <= accepted;
            count_walk     <= walk_start;
            count_link     <= link_total;
            count_stale    <= stale_total;
            count_match    <= match_total;
            count_conflict <= conflict_total;
        end
    end

endmodule
