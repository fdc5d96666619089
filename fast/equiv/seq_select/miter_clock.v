// ============================================================================
// miter_clock.v
// Free-running clock and first step of the miter
// ============================================================================

module select_miter (
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         acc_enable,
    input  wire         acc_clear_ahead,
    input  wire         acc_swap_ahead,
    input  wire [119:0] sum_bank0,
    input  wire [119:0] sum_bank1,
    input  wire         cost_load,
    input  wire [2:0]   cost_pass,
    input  wire [4:0]   cost_dy,
    input  wire         cost_tag,
    input  wire [15:0]  context_weight
);

    // One solver step is half a clock period, so the clock gate's latch and
    // the gated flops are seen as the RTL gives them
    reg clk        = 1'b0;
    reg first_step = 1'b1;

    always @($global_clock) begin
        clk        <= !clk;
        first_step <= 1'b0;
    end

    select_miter_core u_core (
        .clk             (clk),
        .first_step      (first_step),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .acc_enable      (acc_enable),
        .acc_clear_ahead (acc_clear_ahead),
        .acc_swap_ahead  (acc_swap_ahead),
        .sum_bank0       (sum_bank0),
        .sum_bank1       (sum_bank1),
        .cost_load       (cost_load),
        .cost_pass       (cost_pass),
        .cost_dy         (cost_dy),
        .cost_tag        (cost_tag),
        .context_weight  (context_weight)
    );

endmodule
