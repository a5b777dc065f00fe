// History ring of eight banks, their arbiters and the return crossbar
module pf_history #(
    parameter int WALKERS = 4
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     scan_en,

    input  logic [7:0]               insert_bank,
    input  logic [7:0]               insert_row,
    input  logic [63:0]              insert_entry,

    input  logic [WALKERS-1:0]       request,
    input  logic [WALKERS-1:0][10:0] request_link,
    input  logic [WALKERS-1:0][7:0]  request_bank,
    output logic [WALKERS-1:0]       grant,
    output logic [WALKERS-1:0][63:0] read_entry
);

    localparam int BANKS = 8;

    // Local reset for the arbiters
    logic reset_local;

    always_ff @(posedge clk) begin
        reset_local <= rst;
    end

    // Row of each walker's link, and its request on each bank
    logic [WALKERS-1:0][7:0]       walker_row;
    logic [BANKS-1:0][WALKERS-1:0] bank_request;
    logic [BANKS-1:0][WALKERS-1:0] bank_grant;

    for (genvar w = 0; w < WALKERS; w++) begin : g_walker
        assign walker_row[w] = request_link[w][10:3];

        for (genvar b = 0; b < BANKS; b++) begin : g_bank_request
            assign bank_request[b][w] = request[w] & request_bank[w][b];
        end
    end

    // Banks
    logic [BANKS-1:0][63:0] bank_read_data;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic [7:0]         address;
        logic               enable;
        logic               insert;
        logic [WALKERS-1:0] granted;

        assign insert  = insert_bank[b];
        assign granted = bank_grant[b];

        pf_bank_arbiter #(
            .WALKERS(WALKERS)
        ) u_arbiter (
            .clk    (clk),
            .rst    (reset_local),
            .insert (insert_bank[b]),
            .request(bank_request[b]),
            .grant  (bank_grant[b])
        );

        always_comb begin
            address = insert ? insert_row : 8'd0;
            for (int w = 0; w < WALKERS; w++) begin
                address = address | (granted[w] ? walker_row[w] : 8'd0);
            end
        end

        assign enable = insert | (|granted);

        pf_sram_history u_bank (
            .clk       (clk),
            .scan_en   (scan_en),
            .enable    (enable),
            .write     (insert_bank[b]),
            .address   (address),
            .write_data(insert_entry),
            .read_data (bank_read_data[b])
        );
    end

    always_comb begin
        grant = '0;
        for (int b = 0; b < BANKS; b++) begin
            grant = grant | bank_grant[b];
        end
    end

    // Return crossbar. A walker's link does not change while its read is out, so
    // the bank that took the request also selects the data that answers it.
    for (genvar w = 0; w < WALKERS; w++) begin : g_return
        logic [63:0] selected;

        always_comb begin
            selected = '0;
            for (int b = 0; b < BANKS; b++) begin
                selected = selected | ({64{request_bank[w][b]}} & bank_read_data[b]);
            end
        end

        assign read_entry[w] = selected;
    end

endmodule
