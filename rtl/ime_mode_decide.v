// ============================================================================
// ime_mode_decide.v
// Frame or field decision and the result buffer
// ============================================================================

module ime_mode_decide (
    input  wire         clk,
    input  wire         rst_n,

    // Winners of a finished reference, and its tag a cycle before
    input  wire         done,
    input  wire         ending_tag,
    input  wire [33:0]  best_top,
    input  wire [33:0]  best_bottom,
    input  wire [33:0]  best_frame,
    input  wire [15:0]  best_frame_sad,

    // Reference contexts by tag
    input  wire [27:0]  context_cx,
    input  wire [29:0]  context_cy,
    input  wire [1:0]   context_ref,
    input  wire [1:0]   context_last,

    // Result port
    output reg          res_valid,
    output wire [127:0] res_data,
    input  wire         res_ready,
    output reg          taken
);

    // ------------------------------------------------------------------------
    // Decision and vectors
    // ------------------------------------------------------------------------

    reg [13:0] cx;
    reg [14:0] cy;
    reg        ref_index;
    reg        last;

    always @(posedge clk) begin
        cx        <= ending_tag ? context_cx[27:14] : context_cx[13:0];
        cy        <= ending_tag ? context_cy[29:15] : context_cy[14:0];
        ref_index <= ending_tag ? context_ref[1] : context_ref[0];
        last      <= ending_tag ? context_last[1] : context_last[0];
    end

    wire [16:0] cost_top    = best_top[33:17];
    wire [16:0] cost_bottom = best_bottom[33:17];
    wire [16:0] cost_frame  = best_frame[33:17];

    wire field_mode = {1'b0, cost_top} + {1'b0, cost_bottom} < {1'b0, cost_frame};

    // Vectors need 14 bits across and 15 down, and are widened at the port
    wire [13:0] frame_x  = cx + {8'd0, best_frame[5:0]} - 14'd24;
    wire [14:0] frame_y  = cy + {10'd0, best_frame[10:6]} - 15'd8;
    wire [13:0] top_x    = cx + {8'd0, best_top[5:0]} - 14'd24;
    wire [14:0] top_y    = cy + {10'd0, best_top[10:6]} - 15'd8;
    wire [13:0] bottom_x = cx + {8'd0, best_bottom[5:0]} - 14'd24;
    wire [14:0] bottom_y = cy + {10'd0, best_bottom[10:6]} - 15'd8;

    wire [105:0] result = {last, ref_index, field_mode, best_frame_sad,
                           bottom_y, bottom_x, top_y, top_x, frame_y, frame_x};

    // ------------------------------------------------------------------------
    // Result buffer
    // ------------------------------------------------------------------------

    // The head drives the port. A transfer empties it for one cycle, so that
    // the late res_ready reaches only the valid flag and never the data.
    reg [105:0] head_data;
    reg         spare_valid;
    reg [105:0] spare_data;

    wire refill   = !res_valid && spare_valid;
    wire to_head  = done && !res_valid && !spare_valid;
    wire to_spare = done && !to_head;

    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid   <= 1'b0;
            spare_valid <= 1'b0;
            taken       <= 1'b0;
        end else begin
            res_valid   <= (res_valid && !res_ready) || refill || to_head;
            spare_valid <= (spare_valid && !refill) || to_spare;
            taken       <= res_valid && res_ready;
        end
    end

    always @(posedge clk) begin
        if (refill)
            head_data <= spare_data;
        else if (to_head)
            head_data <= result;
        if (to_spare)
            spare_data <= result;
    end

    // ------------------------------------------------------------------------
    // Port word, with the vectors sign-extended
    // ------------------------------------------------------------------------

    assign res_data[15:0]    = {{2{head_data[13]}}, head_data[13:0]};
    assign res_data[31:16]   = {head_data[28], head_data[28:14]};
    assign res_data[47:32]   = {{2{head_data[42]}}, head_data[42:29]};
    assign res_data[63:48]   = {head_data[57], head_data[57:43]};
    assign res_data[79:64]   = {{2{head_data[71]}}, head_data[71:58]};
    assign res_data[95:80]   = {head_data[86], head_data[86:72]};
    assign res_data[114:96]  = head_data[105:87];
    assign res_data[127:115] = 13'd0;

endmodule
