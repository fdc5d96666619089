// ============================================================================
// ime_ref_align.v
// Pixel selection of one bank and its engine inputs
// ============================================================================

module ime_ref_align #(
    parameter COLUMNS = 8,
    parameter PASSES  = 6,
    parameter BANK    = 0
) (
    input  wire                       clk,
    input  wire [511:0]               line,
    input  wire [2:0]                 pass,
    input  wire [255:0]               cur_pair,
    input  wire                       odd_dy,
    output reg  [(COLUMNS+15)*8-1:0]  aligned,
    output wire [127:0]               cur_ahead,
    output reg  [(COLUMNS+15)*8-1:0]  ref_pixels,
    output reg  [127:0]               cur_line
);

    localparam WIDTH  = COLUMNS + 15;
    localparam EXTENT = 64 + PASSES * COLUMNS + 16;

    // Columns past 63 read as zero
    wire [8*EXTENT-1:0] extended = {{(8*(EXTENT-64)){1'b0}}, line};

    // ------------------------------------------------------------------------
    // Pass select, edge 3
    // ------------------------------------------------------------------------

    reg [8*WIDTH-1:0] selected;

    integer p;
    integer i;
    always @* begin
        selected = {(8*WIDTH){1'b0}};
        for (p = 0; p < PASSES; p = p + 1)
            for (i = 0; i < WIDTH; i = i + 1)
                selected[8*i +: 8] = selected[8*i +: 8]
                                   | ({8{{29'd0, pass} == p}} & extended[8*(p*COLUMNS + i) +: 8]);
    end

    always @(posedge clk)
        aligned <= selected;

    // ------------------------------------------------------------------------
    // Engine inputs with the odd-dy swap, edge 4
    // ------------------------------------------------------------------------

    wire take_bottom = odd_dy ^ (BANK != 0);

    assign cur_ahead = take_bottom ? cur_pair[255:128] : cur_pair[127:0];

    always @(posedge clk) begin
        ref_pixels <= aligned;
        cur_line   <= cur_ahead;
    end

endmodule
