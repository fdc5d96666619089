// ============================================================================
// ime_window_store.v
// Sixteen window macros and their read registers
// ============================================================================

module ime_window_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Read request, registered at edge 0
    input  wire         read,
    input  wire         read_ref,
    input  wire         read_set,
    input  wire [1:0]   read_halves,
    input  wire [3:0]   read_word_bank0,
    input  wire [3:0]   read_word_bank1,

    // Set of the read at the macros, edge 1
    input  wire         select_ref,
    input  wire         select_set,

    // Fill write request
    input  wire         write,
    input  wire         write_ref,
    input  wire         write_set,
    input  wire         write_bank,
    input  wire         write_half,
    input  wire [3:0]   write_word,
    input  wire [255:0] write_data,

    // Read registers, edge 2
    output reg  [511:0] line_bank0,
    output reg  [511:0] line_bank1
);

    // Macro m = {ref, set, bank, half}
    wire [16*256-1:0] macro_data;

    // ------------------------------------------------------------------------
    // Macros and their input registers
    // ------------------------------------------------------------------------

    // The input registers are edge 0 of the search. Reads and fill writes
    // share them because each macro has a single port.

    genvar r;
    genvar s;
    genvar b;
    genvar h;
    generate
        for (r = 0; r < 2; r = r + 1) begin : g_ref
            for (s = 0; s < 2; s = s + 1) begin : g_set
                for (b = 0; b < 2; b = b + 1) begin : g_bank
                    for (h = 0; h < 2; h = h + 1) begin : g_half
                        localparam INDEX = 8*r + 4*s + 2*b + h;

                        wire read_here  = read && read_ref == r && read_set == s && read_halves[h];
                        wire write_here = write && write_ref == r && write_set == s
                                          && write_bank == b && write_half == h;

                        reg       enable_q;
                        reg       write_q;
                        reg [3:0] word_q;

                        always @(posedge clk) begin
                            if (!rst_n) begin
                                enable_q <= 1'b0;
                                write_q  <= 1'b0;
                            end else begin
                                enable_q <= read_here | write_here;
                                write_q  <= write_here;
                            end
                        end

                        always @(posedge clk) begin
                            if (write_here)
                                word_q <= write_word;
                            else
                                word_q <= (b != 0) ? read_word_bank1 : read_word_bank0;
                        end

                        ime_sram_64x256 u_sram (
                            .clk        (clk),
                            .scan_en    (scan_en),
                            .enable     (enable_q),
                            .write      (write_q),
                            .address    ({2'b00, word_q}),
                            .write_data (write_data),
                            .read_data  (macro_data[256*INDEX +: 256])
                        );
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // 4:1 read select, edge 2
    // ------------------------------------------------------------------------

    wire [1:0]    set_index = {select_ref, select_set};
    wire [1023:0] chosen;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_select
            wire [255:0] set0 = macro_data[256*(q + 0)  +: 256];
            wire [255:0] set1 = macro_data[256*(q + 4)  +: 256];
            wire [255:0] set2 = macro_data[256*(q + 8)  +: 256];
            wire [255:0] set3 = macro_data[256*(q + 12) +: 256];

            assign chosen[256*q +: 256] = set_index[1] ? (set_index[0] ? set3 : set2)
                                                       : (set_index[0] ? set1 : set0);
        end
    endgenerate

    always @(posedge clk) begin
        line_bank0 <= chosen[511:0];
        line_bank1 <= chosen[1023:512];
    end

endmodule
