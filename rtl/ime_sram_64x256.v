// ============================================================================
// ime_sram_64x256.v
// One 64x256 SRAM macro behind its own clock gate
// ============================================================================

module ime_sram_64x256 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         enable,
    input  wire         write,
    input  wire [5:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    wire ram_clk;

    ime_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (enable),
        .scan_en (scan_en),
        .gclk    (ram_clk)
    );

    fakeram7_64x256 u_ram (
        .clk     (ram_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
