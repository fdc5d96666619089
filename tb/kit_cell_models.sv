// ============================================================================
// kit_cell_models.sv
// Behavioural models of kit cells used in RTL
// ============================================================================

// For local simulation only. The sign-off brings its own models of kit cells,
// so this file stays out of the bench's file list there.

module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    logic enable_latch;

    always_latch
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule

module TIEHIx1_ASAP7_75t_L (
    output wire H
);

    assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_L (
    output wire L
);

    assign L = 1'b0;

endmodule
