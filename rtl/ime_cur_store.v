// ============================================================================
// ime_cur_store.v
// Two current block macros, one line pair a word
// ============================================================================

module ime_cur_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Read request, registered at edge 0
    input  wire         read,
    input  wire         read_block,
    input  wire [2:0]   read_pair,

    // Block of the read at the macros, edge 1
    input  wire         select_block,

    // Block write request
    input  wire         write,
    input  wire         write_block,
    input  wire [2:0]   write_pair,
    input  wire [255:0] write_data,

    // Line pair at edge 3
    output reg  [255:0] pair
);

    wire [511:0] macro_data;

    // ------------------------------------------------------------------------
    // Macros and their input registers
    // ------------------------------------------------------------------------

    // The input registers are edge 0 of the search, shared with block writes

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_block
            wire read_here  = read && read_block == i;
            wire write_here = write && write_block == i;

            reg       enable_q;
            reg       write_q;
            reg [2:0] pair_q;

            always @(posedge clk) begin
                if (!rst_n) begin
                    enable_q <= 1'b0;
                    write_q  <= 1'b0;
                end else begin
                    enable_q <= read_here | write_here;
                    write_q  <= write_here;
                end
            end

            always @(posedge clk)
                pair_q <= write_here ? write_pair : read_pair;

            ime_sram_64x256 u_sram (
                .clk        (clk),
                .scan_en    (scan_en),
                .enable     (enable_q),
                .write      (write_q),
                .address    ({3'b000, pair_q}),
                .write_data (write_data),
                .read_data  (macro_data[256*i +: 256])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read register, edge 2, and delay to edge 3
    // ------------------------------------------------------------------------

    reg [255:0] read_q;

    always @(posedge clk) begin
        read_q <= select_block ? macro_data[511:256] : macro_data[255:0];
        pair   <= read_q;
    end

endmodule
