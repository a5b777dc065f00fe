// One index way: a 256x32 macro clocked through its own gate
module pf_sram_index (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic ram_clk;
    logic chip_enable;

    pf_clock_gate u_gate (
        .clk      (clk),
        .enable   (enable),
        .scan_en  (scan_en),
        .gated_clk(ram_clk)
    );

    // The gate keeps the clock running in shift, so the macro is disabled there
    assign chip_enable = enable & ~scan_en;

    fakeram7_256x32 u_ram (
        .clk    (ram_clk),
        .ce_in  (chip_enable),
        .we_in  (write),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (read_data)
    );

endmodule
