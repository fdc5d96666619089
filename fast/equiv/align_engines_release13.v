// ============================================================================
// align_engines_release13.v
// Aligners and row engines of release 1.3 for the unit proof
// ============================================================================

module ime_align_engines #(
    parameter COLUMNS = 10
) (
    input  wire                   clk,
    input  wire                   scan_en,
    input  wire [511:0]           line_bank0,
    input  wire [511:0]           line_bank1,
    input  wire [2:0]             align_pass,
    input  wire [255:0]           cur_pair,
    input  wire                   engine_odd,
    input  wire                   engine_enable,
    output wire [12*COLUMNS-1:0]  sum_bank0,
    output wire [12*COLUMNS-1:0]  sum_bank1
);

    localparam PASSES = (48 + COLUMNS - 1) / COLUMNS;
    localparam WIDTH  = COLUMNS + 15;

    wire [8*WIDTH-1:0] aligned_bank0;
    wire [8*WIDTH-1:0] aligned_bank1;
    wire [127:0]       cur_ahead_bank0;
    wire [127:0]       cur_ahead_bank1;
    wire [8*WIDTH-1:0] ref_bank0;
    wire [8*WIDTH-1:0] ref_bank1;
    wire [127:0]       cur_bank0;
    wire [127:0]       cur_bank1;

    ime_ref_align #(
        .COLUMNS (COLUMNS),
        .PASSES  (PASSES),
        .BANK    (0)
    ) u_ref_align_bank0 (
        .clk        (clk),
        .line       (line_bank0),
        .pass       (align_pass),
        .cur_pair   (cur_pair),
        .odd_dy     (engine_odd),
        .aligned    (aligned_bank0),
        .cur_ahead  (cur_ahead_bank0),
        .ref_pixels (ref_bank0),
        .cur_line   (cur_bank0)
    );

    ime_ref_align #(
        .COLUMNS (COLUMNS),
        .PASSES  (PASSES),
        .BANK    (1)
    ) u_ref_align_bank1 (
        .clk        (clk),
        .line       (line_bank1),
        .pass       (align_pass),
        .cur_pair   (cur_pair),
        .odd_dy     (engine_odd),
        .aligned    (aligned_bank1),
        .cur_ahead  (cur_ahead_bank1),
        .ref_pixels (ref_bank1),
        .cur_line   (cur_bank1)
    );

    genvar j;
    generate
        for (j = 0; j < COLUMNS; j = j + 1) begin : g_column
            ime_row_engine u_row_engine_bank0 (
                .clk        (clk),
                .scan_en    (scan_en),
                .enable     (engine_enable),
                .ref_ahead  (aligned_bank0[8*j +: 128]),
                .cur_ahead  (cur_ahead_bank0),
                .ref_pixels (ref_bank0[8*j +: 128]),
                .cur_pixels (cur_bank0),
                .row_sum    (sum_bank0[12*j +: 12])
            );

            ime_row_engine u_row_engine_bank1 (
                .clk        (clk),
                .scan_en    (scan_en),
                .enable     (engine_enable),
                .ref_ahead  (aligned_bank1[8*j +: 128]),
                .cur_ahead  (cur_ahead_bank1),
                .ref_pixels (ref_bank1[8*j +: 128]),
                .cur_pixels (cur_bank1),
                .row_sum    (sum_bank1[12*j +: 12])
            );
        end
    endgenerate

endmodule
