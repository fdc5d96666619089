// ============================================================================
// ime_best_select.v
// Best candidate of each search by cost and tie key
// ============================================================================

module ime_best_select #(
    parameter COLUMNS = 8,
    parameter PASSES  = 6
) (
    input  wire                   clk,
    input  wire                   rst_n,

    // Costs of one dy from the accumulators
    input  wire                   load,
    input  wire [2:0]             load_pass,
    input  wire [4:0]             load_dy,
    input  wire                   load_tag,
    input  wire [16*COLUMNS-1:0]  cost_top,
    input  wire [16*COLUMNS-1:0]  cost_bottom,
    input  wire [16*COLUMNS-1:0]  cost_frame,

    // Weights of the two contexts
    input  wire [15:0]            context_weight,

    // Winners of a finished reference, and its tag a cycle before
    output wire                   done,
    output wire                   ending_tag,
    output wire [33:0]            best_top,
    output wire [33:0]            best_bottom,
    output wire [33:0]            best_frame,
    output wire [15:0]            best_frame_sad
);

    // Keys are {J[16:0], |dx|+|dy| [5:0], dy+8 [4:0], dx+24 [5:0]}. Above
    // eight columns two lanes score two candidates a cycle, so that each dy
    // is scored within its eight cycles, and merge at the end.
    localparam LANES = (COLUMNS + 7) / 8;
    localparam STEPS = (COLUMNS + LANES - 1) / LANES;
    localparam SLOTS = STEPS * LANES;

    localparam [5:0] COLUMN_STEP  = COLUMNS;
    localparam [3:0] COLUMN_COUNT = COLUMNS;
    localparam [3:0] LANE_COUNT   = LANES;
    localparam [3:0] LAST_STEP    = STEPS - 1;
    localparam [2:0] LAST_PASS    = PASSES - 1;

    // ------------------------------------------------------------------------
    // Copy of the costs, shifted one step a cycle
    // ------------------------------------------------------------------------

    wire [16*SLOTS-1:0] fresh_top;
    wire [16*SLOTS-1:0] fresh_bottom;
    wire [16*SLOTS-1:0] fresh_frame;

    generate
        if (SLOTS > COLUMNS) begin : g_pad
            assign fresh_top    = {{(16*(SLOTS-COLUMNS)){1'b0}}, cost_top};
            assign fresh_bottom = {{(16*(SLOTS-COLUMNS)){1'b0}}, cost_bottom};
            assign fresh_frame  = {{(16*(SLOTS-COLUMNS)){1'b0}}, cost_frame};
        end else begin : g_exact
            assign fresh_top    = cost_top;
            assign fresh_bottom = cost_bottom;
            assign fresh_frame  = cost_frame;
        end
    endgenerate

    reg [16*SLOTS-1:0] copy_top;
    reg [16*SLOTS-1:0] copy_bottom;
    reg [16*SLOTS-1:0] copy_frame;
    reg [2:0]          copy_pass;
    reg [4:0]          copy_dy;
    reg                copy_tag;
    reg                copy_first;
    reg                copy_last;
    reg                busy;
    reg [3:0]          step;

    always @(posedge clk) begin
        if (load) begin
            copy_top    <= fresh_top;
            copy_bottom <= fresh_bottom;
            copy_frame  <= fresh_frame;
            copy_pass   <= load_pass;
            copy_dy     <= load_dy;
            copy_tag    <= load_tag;
            copy_first  <= load_pass == 3'd0 && load_dy == 5'd0;
            copy_last   <= load_pass == LAST_PASS && load_dy == 5'd16;
            step        <= 4'd0;
        end else begin
            copy_top    <= copy_top >> (16*LANES);
            copy_bottom <= copy_bottom >> (16*LANES);
            copy_frame  <= copy_frame >> (16*LANES);
            step        <= step + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            busy <= 1'b0;
        else if (load)
            busy <= 1'b1;
        else if (step == LAST_STEP)
            busy <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Stage 1: candidate offsets and distance
    // ------------------------------------------------------------------------

    wire [5:0] copy_base    = {3'd0, copy_pass} * COLUMN_STEP;
    wire [4:0] dy_magnitude = (copy_dy >= 5'd8) ? copy_dy - 5'd8 : 5'd8 - copy_dy;

    reg [LANES-1:0]    s1_valid;
    reg [16*LANES-1:0] s1_top;
    reg [16*LANES-1:0] s1_bottom;
    reg [16*LANES-1:0] s1_frame;
    reg [6*LANES-1:0]  s1_distance;
    reg [6*LANES-1:0]  s1_column;
    reg [4:0]          s1_dy;
    reg                s1_tag;
    reg [7:0]          s1_weight;
    reg                s1_first;
    reg                s1_last;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_stage1
            localparam [3:0] LANE = l;

            wire [3:0] slot         = step * LANE_COUNT + LANE;
            wire [5:0] column       = copy_base + {2'b00, slot};
            wire [5:0] dx_magnitude = (column >= 6'd24) ? column - 6'd24 : 6'd24 - column;
            wire       usable       = busy && slot < COLUMN_COUNT && column < 6'd48;

            always @(posedge clk) begin
                if (!rst_n)
                    s1_valid[l] <= 1'b0;
                else
                    s1_valid[l] <= usable;
            end

            always @(posedge clk) begin
                s1_distance[6*l +: 6] <= dx_magnitude + {1'b0, dy_magnitude};
                s1_column[6*l +: 6]   <= column;
            end
        end
    endgenerate

    always @(posedge clk) begin
        s1_top    <= copy_top[16*LANES-1:0];
        s1_bottom <= copy_bottom[16*LANES-1:0];
        s1_frame  <= copy_frame[16*LANES-1:0];
        s1_dy     <= copy_dy;
        s1_tag    <= copy_tag;
        s1_weight <= copy_tag ? context_weight[15:8] : context_weight[7:0];
        s1_first  <= busy && step == 4'd0 && copy_first;
        s1_last   <= busy && step == LAST_STEP && copy_last;
    end

    // ------------------------------------------------------------------------
    // Stage 2: vector cost
    // ------------------------------------------------------------------------

    reg [LANES-1:0]    s2_valid;
    reg [16*LANES-1:0] s2_top;
    reg [16*LANES-1:0] s2_bottom;
    reg [16*LANES-1:0] s2_frame;
    reg [13*LANES-1:0] s2_penalty;
    reg [6*LANES-1:0]  s2_distance;
    reg [6*LANES-1:0]  s2_column;
    reg [4:0]          s2_dy;
    reg                s2_tag;
    reg                s2_first;
    reg                s2_last;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_stage2
            always @(posedge clk)
                s2_penalty[13*l +: 13] <= {5'd0, s1_weight} * {7'd0, s1_distance[6*l +: 6]};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            s2_valid <= {LANES{1'b0}};
        else
            s2_valid <= s1_valid;
    end

    always @(posedge clk) begin
        s2_top      <= s1_top;
        s2_bottom   <= s1_bottom;
        s2_frame    <= s1_frame;
        s2_distance <= s1_distance;
        s2_column   <= s1_column;
        s2_dy       <= s1_dy;
        s2_tag      <= s1_tag;
        s2_first    <= s1_first;
        s2_last     <= s1_last;
    end

    // ------------------------------------------------------------------------
    // Stage 3: costs J
    // ------------------------------------------------------------------------

    reg [LANES-1:0]    s3_valid;
    reg [17*LANES-1:0] s3_top;
    reg [17*LANES-1:0] s3_bottom;
    reg [17*LANES-1:0] s3_frame;
    reg [16*LANES-1:0] s3_frame_sad;
    reg [6*LANES-1:0]  s3_distance;
    reg [6*LANES-1:0]  s3_column;
    reg [4:0]          s3_dy;
    reg                s3_tag;
    reg                s3_first;
    reg                s3_last;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_stage3
            wire [16:0] penalty = {4'd0, s2_penalty[13*l +: 13]};

            always @(posedge clk) begin
                s3_top[17*l +: 17]    <= {1'b0, s2_top[16*l +: 16]} + penalty;
                s3_bottom[17*l +: 17] <= {1'b0, s2_bottom[16*l +: 16]} + penalty;
                s3_frame[17*l +: 17]  <= {1'b0, s2_frame[16*l +: 16]} + penalty;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            s3_valid <= {LANES{1'b0}};
        else
            s3_valid <= s2_valid;
    end

    always @(posedge clk) begin
        s3_frame_sad <= s2_frame;
        s3_distance  <= s2_distance;
        s3_column    <= s2_column;
        s3_dy        <= s2_dy;
        s3_tag       <= s2_tag;
        s3_first     <= s2_first;
        s3_last      <= s2_last;
    end

    // ------------------------------------------------------------------------
    // Stage 4: running best of each lane
    // ------------------------------------------------------------------------

    reg [34*LANES-1:0] lane_top;
    reg [34*LANES-1:0] lane_bottom;
    reg [34*LANES-1:0] lane_frame;
    reg [16*LANES-1:0] lane_frame_sad;
    reg                lane_done;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_stage4
            wire [33:0] key_top    = {s3_top[17*l +: 17], s3_distance[6*l +: 6], s3_dy, s3_column[6*l +: 6]};
            wire [33:0] key_bottom = {s3_bottom[17*l +: 17], s3_distance[6*l +: 6], s3_dy, s3_column[6*l +: 6]};
            wire [33:0] key_frame  = {s3_frame[17*l +: 17], s3_distance[6*l +: 6], s3_dy, s3_column[6*l +: 6]};

            wire take_top    = s3_valid[l] && (s3_first || key_top < lane_top[34*l +: 34]);
            wire take_bottom = s3_valid[l] && (s3_first || key_bottom < lane_bottom[34*l +: 34]);
            wire take_frame  = s3_valid[l] && (s3_first || key_frame < lane_frame[34*l +: 34]);

            always @(posedge clk) begin
                if (take_top)
                    lane_top[34*l +: 34] <= key_top;
                if (take_bottom)
                    lane_bottom[34*l +: 34] <= key_bottom;
                if (take_frame) begin
                    lane_frame[34*l +: 34]     <= key_frame;
                    lane_frame_sad[16*l +: 16] <= s3_frame_sad[16*l +: 16];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            lane_done <= 1'b0;
        else
            lane_done <= s3_last;
    end

    // ------------------------------------------------------------------------
    // Lane merge
    // ------------------------------------------------------------------------

    generate
        if (LANES == 1) begin : g_single
            assign done           = lane_done;
            assign ending_tag     = s3_tag;
            assign best_top       = lane_top;
            assign best_bottom    = lane_bottom;
            assign best_frame     = lane_frame;
            assign best_frame_sad = lane_frame_sad;
        end else begin : g_merge
            reg        lane_tag;
            reg        merge_done;
            reg [33:0] merge_top;
            reg [33:0] merge_bottom;
            reg [33:0] merge_frame;
            reg [15:0] merge_frame_sad;

            wire second_top    = lane_top[67:34] < lane_top[33:0];
            wire second_bottom = lane_bottom[67:34] < lane_bottom[33:0];
            wire second_frame  = lane_frame[67:34] < lane_frame[33:0];

            always @(posedge clk) begin
                if (!rst_n)
                    merge_done <= 1'b0;
                else
                    merge_done <= lane_done;
            end

            always @(posedge clk) begin
                lane_tag        <= s3_tag;
                merge_top       <= second_top ? lane_top[67:34] : lane_top[33:0];
                merge_bottom    <= second_bottom ? lane_bottom[67:34] : lane_bottom[33:0];
                merge_frame     <= second_frame ? lane_frame[67:34] : lane_frame[33:0];
                merge_frame_sad <= second_frame ? lane_frame_sad[31:16] : lane_frame_sad[15:0];
            end

            assign done           = merge_done;
            assign ending_tag     = lane_tag;
            assign best_top       = merge_top;
            assign best_bottom    = merge_bottom;
            assign best_frame     = merge_frame;
            assign best_frame_sad = merge_frame_sad;
        end
    endgenerate

endmodule
