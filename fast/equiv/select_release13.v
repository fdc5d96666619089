// ============================================================================
// select_release13.v
// Cost accumulate and best select of release 1.3
// ============================================================================

module ime_cost_select #(
    parameter COLUMNS = 10
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  acc_enable,
    input  wire                  acc_clear_ahead,
    input  wire                  acc_swap_ahead,
    input  wire [12*COLUMNS-1:0] sum_bank0,
    input  wire [12*COLUMNS-1:0] sum_bank1,
    input  wire                  cost_load,
    input  wire [2:0]            cost_pass,
    input  wire [4:0]            cost_dy,
    input  wire                  cost_tag,
    input  wire [15:0]           context_weight,
    output wire                  done,
    output wire                  ending_tag,
    output wire [33:0]           best_top,
    output wire [33:0]           best_bottom,
    output wire [33:0]           best_frame,
    output wire [15:0]           best_frame_sad
);

    localparam PASSES = (48 + COLUMNS - 1) / COLUMNS;

    wire [16*COLUMNS-1:0] cost_top;
    wire [16*COLUMNS-1:0] cost_bottom;
    wire [16*COLUMNS-1:0] cost_frame;

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    genvar j;
    generate
        for (j = 0; j < COLUMNS; j = j + 1) begin : g_column
            ime_cost_acc u_cost_acc (
                .clk         (clk),
                .scan_en     (scan_en),
                .enable      (acc_enable),
                .clear_ahead (acc_clear_ahead),
                .swap_ahead  (acc_swap_ahead),
                .sum_bank0   (sum_bank0[12*j +: 12]),
                .sum_bank1   (sum_bank1[12*j +: 12]),
                .cost_top    (cost_top[16*j +: 16]),
                .cost_bottom (cost_bottom[16*j +: 16]),
                .cost_frame  (cost_frame[16*j +: 16])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Best select
    // ------------------------------------------------------------------------

    ime_best_select #(
        .COLUMNS (COLUMNS),
        .PASSES  (PASSES)
    ) u_best_select (
        .clk            (clk),
        .rst_n          (rst_n),
        .load           (cost_load),
        .load_pass      (cost_pass),
        .load_dy        (cost_dy),
        .load_tag       (cost_tag),
        .cost_top       (cost_top),
        .cost_bottom    (cost_bottom),
        .cost_frame     (cost_frame),
        .context_weight (context_weight),
        .done           (done),
        .ending_tag     (ending_tag),
        .best_top       (best_top),
        .best_bottom    (best_bottom),
        .best_frame     (best_frame),
        .best_frame_sad (best_frame_sad)
    );

endmodule
