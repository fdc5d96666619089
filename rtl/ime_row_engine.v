// ============================================================================
// ime_row_engine.v
// Sixteen absolute differences summed to a row sum
// ============================================================================

module ime_row_engine (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         enable,
    input  wire [127:0] ref_ahead,
    input  wire [127:0] cur_ahead,
    input  wire [127:0] ref_pixels,
    input  wire [127:0] cur_pixels,
    output reg  [11:0]  row_sum
);

    wire gclk;

    ime_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (enable),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // ------------------------------------------------------------------------
    // Pixel order, edge 4
    // ------------------------------------------------------------------------

    // The comparisons are taken from the aligner and the current line one
    // stage ahead, so that edge 5 has no carry chain before its adder tree.
    reg [15:0] above;

    integer k;
    always @(posedge gclk) begin
        for (k = 0; k < 16; k = k + 1)
            above[k] <= ref_ahead[8*k +: 8] > cur_ahead[8*k +: 8];
    end

    // ------------------------------------------------------------------------
    // Absolute differences as larger plus inverted smaller
    // ------------------------------------------------------------------------

    // |a - b| = max + ~min + 1 - 256. Over four pixels the -256 terms vanish
    // modulo 1024, so each partial sum is one tree of eight operands and a
    // constant 4.
    wire [127:0] larger;
    wire [127:0] smaller_inverted;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_pixel
            wire [7:0] reference = ref_pixels[8*i +: 8];
            wire [7:0] current   = cur_pixels[8*i +: 8];

            assign larger[8*i +: 8]           = above[i] ? reference : current;
            assign smaller_inverted[8*i +: 8] = ~(above[i] ? current : reference);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Partial sums of four, edge 5
    // ------------------------------------------------------------------------

    reg [39:0] partial;

    integer g;
    always @(posedge gclk) begin
        for (g = 0; g < 4; g = g + 1)
            partial[10*g +: 10] <= {2'b00, larger[32*g +: 8]}
                                 + {2'b00, larger[32*g + 8 +: 8]}
                                 + {2'b00, larger[32*g + 16 +: 8]}
                                 + {2'b00, larger[32*g + 24 +: 8]}
                                 + {2'b00, smaller_inverted[32*g +: 8]}
                                 + {2'b00, smaller_inverted[32*g + 8 +: 8]}
                                 + {2'b00, smaller_inverted[32*g + 16 +: 8]}
                                 + {2'b00, smaller_inverted[32*g + 24 +: 8]}
                                 + 10'd4;
    end

    // ------------------------------------------------------------------------
    // Row sum, edge 6
    // ------------------------------------------------------------------------

    always @(posedge gclk) begin
        row_sum <= {2'b00, partial[9:0]}
                 + {2'b00, partial[19:10]}
                 + {2'b00, partial[29:20]}
                 + {2'b00, partial[39:30]};
    end

endmodule
