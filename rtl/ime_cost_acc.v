// ============================================================================
// ime_cost_acc.v
// Top, bottom and frame sums of one candidate column
// ============================================================================

module ime_cost_acc (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        clear_ahead,
    input  wire        swap_ahead,
    input  wire [11:0] sum_bank0,
    input  wire [11:0] sum_bank1,
    output reg  [15:0] cost_top,
    output reg  [15:0] cost_bottom,
    output reg  [15:0] cost_frame
);

    wire gclk;

    ime_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (enable),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // ------------------------------------------------------------------------
    // Controls, edge 6
    // ------------------------------------------------------------------------

    // Each column keeps its own copy to spread the fan-out over the array
    reg clear;
    reg swap;

    always @(posedge clk) begin
        clear <= clear_ahead;
        swap  <= swap_ahead;
    end

    // At odd dy bank 0 holds the bottom field's rows
    wire [11:0] sum_top    = swap ? sum_bank1 : sum_bank0;
    wire [11:0] sum_bottom = swap ? sum_bank0 : sum_bank1;

    wire [12:0] sum_frame   = {1'b0, sum_bank0} + {1'b0, sum_bank1};

    // ------------------------------------------------------------------------
    // Accumulate, edge 7
    // ------------------------------------------------------------------------

    // The clear selects after the adders, so its fan-out runs beside them
    always @(posedge gclk) begin
        cost_top    <= clear ? {4'd0, sum_top} : cost_top + {4'd0, sum_top};
        cost_bottom <= clear ? {4'd0, sum_bottom} : cost_bottom + {4'd0, sum_bottom};
        cost_frame  <= clear ? {3'd0, sum_frame} : cost_frame + {4'd0, sum_bank0} + {4'd0, sum_bank1};
    end

endmodule
