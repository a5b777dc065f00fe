// The index table maps a PC signature to the newest history slot of that PC. An event
// reads its set in an even cycle t, resolves hit, liveness and victim by t+2, when a
// hit is offered to the walkers, and writes the set in t+3. The event read in t+2
// takes that pending write for every way it touches. The history insert follows in
// t+4, so it falls on the even cycles and misses the walkers started from the first
// offer, which request on odd ones.
module pf_index_table (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // event from the intake
    input  logic        event_valid,
    input  logic [45:0] event_line_addr,
    input  logic [7:0]  event_set,
    input  logic [7:0]  event_tag,

    output logic        sweep_busy,
    output logic        sweep_last,

    // history insert, valid in t+4
    output logic [7:0]  insert_bank,
    output logic [7:0]  insert_row,
    output logic [63:0] insert_entry,

    // walk offer in t+2
    output logic        offer_valid,
    output logic [10:0] offer_link,
    output logic [7:0]  offer_bank,

    // the same offer from registers, held through t+4
    output logic [10:0] held_link,
    output logic [7:0]  held_bank,
    output logic [6:0]  held_epoch,
    output logic [45:0] held_trigger
);

    localparam int WAYS = 4;

    typedef struct packed {
        logic        valid;
        logic [7:0]  tag;
        logic [10:0] head;
        logic [11:0] epoch;
    } way_t;

    // Local reset, placed with the table
    logic reset_local;

    always_ff @(posedge clk) begin
        reset_local <= rst;
    end

    // Sweep
    logic [7:0] sweep_set;

    always_ff @(posedge clk) begin
        if (reset_local) begin
            sweep_busy <= 1'b1;
            sweep_set  <= '0;
        end else if (sweep_busy) begin
            sweep_busy <= ~sweep_last;
            sweep_set  <= sweep_set + 8'd1;
        end
    end

    assign sweep_last = &sweep_set;

    // Ring position
    logic [10:0] slot;
    logic [11:0] lap;

    // Clock gating. The ring position and the three pipeline stages each load
    // only behind a valid event: the position and the lookup stage with the
    // event itself, the resolve stage a cycle later and the write stage, with
    // the held offer and the insert, a cycle after that. Events leave the
    // intake on even cycles at most, so each gate is open in at most half of
    // the cycles. The enables are flops, or the intake's dispatch from flops.
    logic position_clk;
    logic position_load;

    assign position_load = reset_local | event_valid;

    pf_clock_gate u_position_gate (
        .clk      (clk),
        .enable   (position_load),
        .scan_en  (scan_en),
        .gated_clk(position_clk)
    );

    always_ff @(posedge position_clk) begin
        if (reset_local) begin
            slot <= '0;
            lap  <= '0;
        end else begin
            slot <= slot + 11'd1;
            if (&slot) begin
                lap <= lap + 12'd1;
            end
        end
    end

    // Macros
    logic [WAYS-1:0]       way_enable;
    logic                  way_write;
    logic [7:0]            way_address;
    logic [WAYS-1:0][31:0] way_write_data;
    logic [WAYS-1:0][31:0] way_read_data;

    logic                  write_valid;
    logic [7:0]            write_set;
    logic [WAYS-1:0]       write_mask;
    logic [WAYS-1:0]       write_keep;
    logic [30:0]           write_fields;

    for (genvar w = 0; w < WAYS; w++) begin : g_way
        assign way_enable[w]     = ~reset_local & (sweep_busy | event_valid | write_mask[w]);
        assign way_write_data[w] = write_keep[w] ? {1'b1, write_fields} : '0;

        pf_sram_index u_way (
            .clk       (clk),
            .scan_en   (scan_en),
            .enable    (way_enable[w]),
            .write     (way_write),
            .address   (way_address),
            .write_data(way_write_data[w]),
            .read_data (way_read_data[w])
        );
    end

    // Reads fall on even cycles and writes on odd ones, so they never meet
    assign way_write   = sweep_busy | write_valid;
    assign way_address = sweep_busy ? sweep_set : (write_valid ? write_set : event_set);

    // Stage 1: read data returns
    logic        lookup_valid;
    logic [7:0]  lookup_set;
    logic [7:0]  lookup_tag;
    logic [45:0] lookup_line_addr;
    logic [10:0] lookup_slot;
    logic [11:0] lookup_lap;
    logic [11:0] lookup_lap_previous;
    logic        lookup_forward;
    logic        resolve_valid;
    logic [7:0]  resolve_set;
    logic        lookup_clk;
    logic        resolve_clk;
    logic        write_clk;

    pf_clock_gate u_lookup_gate (
        .clk      (clk),
        .enable   (event_valid),
        .scan_en  (scan_en),
        .gated_clk(lookup_clk)
    );

    pf_clock_gate u_resolve_gate (
        .clk      (clk),
        .enable   (lookup_valid),
        .scan_en  (scan_en),
        .gated_clk(resolve_clk)
    );

    pf_clock_gate u_write_gate (
        .clk      (clk),
        .enable   (resolve_valid),
        .scan_en  (scan_en),
        .gated_clk(write_clk)
    );

    always_ff @(posedge clk) begin
        if (reset_local) begin
            lookup_valid   <= 1'b0;
            lookup_forward <= 1'b0;
        end else begin
            lookup_valid   <= event_valid;
            lookup_forward <= event_valid & resolve_valid & (event_set == resolve_set);
        end
    end

    // The lookup fields are read only while lookup_valid stands, so they load
    // only behind an event
    always_ff @(posedge lookup_clk) begin
        lookup_set          <= event_set;
        lookup_tag          <= event_tag;
        lookup_line_addr    <= event_line_addr;
        lookup_slot         <= slot;
        lookup_lap          <= lap;
        lookup_lap_previous <= lap - 12'd1;
    end

    // Forwarding from the write of the previous event, which lands in this cycle.
    // The set compare is done a cycle early to keep it off the read data path.
    way_t [WAYS-1:0]       lookup_way;
    logic [WAYS-1:0]       lookup_hit;
    logic [WAYS-1:0]       lookup_live;
    logic [WAYS-1:0]       lookup_older;
    logic [WAYS-1:0]       lookup_same_lap;

    for (genvar w = 0; w < WAYS; w++) begin : g_lookup
        logic same_lap;
        logic previous_lap;

        // A forwarded way that the write invalidates only needs its valid bit cleared
        assign lookup_way[w] = (lookup_forward & write_mask[w]) ? {write_keep[w], write_fields} : way_read_data[w];

        assign same_lap        = lookup_way[w].epoch == lookup_lap;
        assign previous_lap    = lookup_way[w].epoch == lookup_lap_previous;
        assign lookup_older[w] = lookup_way[w].head < lookup_slot;
        assign lookup_hit[w]   = lookup_way[w].valid & (lookup_way[w].tag == lookup_tag);
        assign lookup_live[w]  = lookup_way[w].valid & ((same_lap & lookup_older[w]) | (previous_lap & (lookup_way[w].head > lookup_slot)));

        assign lookup_same_lap[w] = same_lap;
    end

    // Head order for the victim. With every way live, a head from the previous
    // lap is older than any head from this lap and a lower head is older within a
    // lap. The six pairs are compared here, in parallel, so that stage 2 only
    // combines them.
    function automatic logic older(input logic same_lap_a, input logic same_lap_b, input logic [10:0] head_a, input logic [10:0] head_b);
        older = (~same_lap_a & same_lap_b) | ((same_lap_a == same_lap_b) & (head_a < head_b));
    endfunction

    logic [5:0] lookup_before;

    assign lookup_before[0] = older(lookup_same_lap[1], lookup_same_lap[0], lookup_way[1].head, lookup_way[0].head);
    assign lookup_before[1] = older(lookup_same_lap[2], lookup_same_lap[0], lookup_way[2].head, lookup_way[0].head);
    assign lookup_before[2] = older(lookup_same_lap[2], lookup_same_lap[1], lookup_way[2].head, lookup_way[1].head);
    assign lookup_before[3] = older(lookup_same_lap[3], lookup_same_lap[0], lookup_way[3].head, lookup_way[0].head);
    assign lookup_before[4] = older(lookup_same_lap[3], lookup_same_lap[1], lookup_way[3].head, lookup_way[1].head);
    assign lookup_before[5] = older(lookup_same_lap[3], lookup_same_lap[2], lookup_way[3].head, lookup_way[2].head);

    // Stage 2: lookup results
    logic [7:0]            resolve_tag;
    logic [45:0]           resolve_line_addr;
    logic [10:0]           resolve_slot;
    logic [11:0]           resolve_lap;
    logic [WAYS-1:0]       resolve_valid_way;
    logic [WAYS-1:0]       resolve_hit;
    logic [WAYS-1:0]       resolve_live;
    logic [WAYS-1:0]       resolve_older;
    logic [WAYS-1:0][10:0] resolve_head;
    logic [5:0]            resolve_before;

    always_ff @(posedge clk) begin
        if (reset_local) begin
            resolve_valid <= 1'b0;
        end else begin
            resolve_valid <= lookup_valid;
        end
    end

    always_ff @(posedge resolve_clk) begin
        resolve_set       <= lookup_set;
        resolve_tag       <= lookup_tag;
        resolve_line_addr <= lookup_line_addr;
        resolve_slot      <= lookup_slot;
        resolve_lap       <= lookup_lap;
        resolve_hit       <= lookup_hit;
        resolve_live      <= lookup_live;
        resolve_older     <= lookup_older;
        resolve_before    <= lookup_before;
        for (int w = 0; w < WAYS; w++) begin
            resolve_valid_way[w] <= lookup_way[w].valid;
            resolve_head[w]      <= lookup_way[w].head;
        end
    end

    // Hit way, lowest on a double hit
    logic [WAYS-1:0] hit_way;
    logic            any_hit;
    logic            hit_live;
    logic            hit_older;
    logic [10:0]     hit_head;

    assign hit_way = resolve_hit & (~resolve_hit + 4'd1);
    assign any_hit = |resolve_hit;

    always_comb begin
        hit_live  = 1'b0;
        hit_older = 1'b0;
        hit_head  = '0;
        for (int w = 0; w < WAYS; w++) begin
            if (hit_way[w]) begin
                hit_live  = resolve_live[w];
                hit_older = resolve_older[w];
                hit_head  = resolve_head[w];
            end
        end
    end

    // Victim: lowest way that is not live, else the oldest head, lowest on a tie
    logic [WAYS-1:0] free_way;
    logic [WAYS-1:0] first_free;
    logic            before_10;
    logic            before_20;
    logic            before_21;
    logic            before_30;
    logic            before_31;
    logic            before_32;
    logic [WAYS-1:0] oldest_way;
    logic [WAYS-1:0] victim_way;
    logic [WAYS-1:0] target_way;

    assign free_way   = ~resolve_live;
    assign first_free = free_way & (~free_way + 4'd1);

    assign {before_32, before_31, before_30, before_21, before_20, before_10} = resolve_before;

    assign oldest_way[0] = ~before_10 & ~before_20 & ~before_30;
    assign oldest_way[1] = before_10 & ~before_21 & ~before_31;
    assign oldest_way[2] = before_20 & before_21 & ~before_32;
    assign oldest_way[3] = before_30 & before_31 & before_32;

    assign victim_way = (|free_way) ? first_free : oldest_way;
    assign target_way = any_hit ? hit_way : victim_way;

    // Walk offer
    assign offer_valid = resolve_valid & any_hit & hit_live;
    assign offer_link  = hit_head;
    assign offer_bank  = 8'd1 << (hit_head[2:0] ^ hit_head[5:3]);

    // Stage 3: table write and held offer
    logic [10:0] link;
    logic [6:0]  epoch;
    logic [7:0]  insert_next;

    assign link  = (any_hit & hit_live) ? hit_head : resolve_slot;
    assign epoch = resolve_lap[6:0];

    always_ff @(posedge clk) begin
        if (reset_local) begin
            write_valid <= 1'b0;
            write_mask  <= '0;
            write_keep  <= '0;
            insert_next <= '0;
            insert_bank <= '0;
        end else begin
            write_valid <= resolve_valid;
            write_mask  <= resolve_valid ? (target_way | (resolve_valid_way & ~resolve_live)) : '0;
            write_keep  <= resolve_valid ? target_way : '0;
            insert_next <= '0;
            if (resolve_valid) begin
                insert_next[resolve_slot[2:0] ^ resolve_slot[5:3]] <= 1'b1;
            end
            insert_bank <= insert_next;
        end
    end

    // Held through t+4, for the second offer and the insert
    // The write set and fields are read only behind write_valid, write_mask or
    // write_keep, which all follow resolve_valid, so they load with the held
    // offer and the insert.
    always_ff @(posedge write_clk) begin
        write_set    <= resolve_set;
        write_fields <= {resolve_tag, resolve_slot, resolve_lap};
        insert_row   <= resolve_slot[10:3];
        insert_entry <= {resolve_line_addr, link, epoch};
        held_link    <= hit_head;
        held_bank    <= offer_bank;
        held_epoch   <= hit_older ? epoch : epoch - 7'd1;
    end

    assign held_trigger = insert_entry[63:18];

endmodule
