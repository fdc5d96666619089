// ============================================================================
// miter.sv
// Release 1.3 and grade side by side, with invariants
// ============================================================================

module select_miter_core #(
    parameter COLUMNS = 10
) (
    input  wire                  clk,
    input  wire                  first_step,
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
    input  wire [15:0]           context_weight
);

    // ------------------------------------------------------------------------
    // Both sides on shared inputs
    // ------------------------------------------------------------------------

    wire        golden_done,           grade_done;
    wire        golden_ending_tag,     grade_ending_tag;
    wire [33:0] golden_best_top,       grade_best_top;
    wire [33:0] golden_best_bottom,    grade_best_bottom;
    wire [33:0] golden_best_frame,     grade_best_frame;
    wire [15:0] golden_best_frame_sad, grade_best_frame_sad;

    release13_ime_cost_select #(.COLUMNS (COLUMNS)) golden (
        .clk             (clk),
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
        .context_weight  (context_weight),
        .done            (golden_done),
        .ending_tag      (golden_ending_tag),
        .best_top        (golden_best_top),
        .best_bottom     (golden_best_bottom),
        .best_frame      (golden_best_frame),
        .best_frame_sad  (golden_best_frame_sad)
    );

    grade_ime_cost_select #(.COLUMNS (COLUMNS)) grade (
        .clk             (clk),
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
        .context_weight  (context_weight),
        .done            (grade_done),
        .ending_tag      (grade_ending_tag),
        .best_top        (grade_best_top),
        .best_bottom     (grade_best_bottom),
        .best_frame      (grade_best_frame),
        .best_frame_sad  (grade_best_frame_sad)
    );

    wire outputs_equal = golden_done == grade_done && golden_ending_tag == grade_ending_tag
                         && golden_best_top == grade_best_top && golden_best_bottom == grade_best_bottom
                         && golden_best_frame == grade_best_frame
                         && golden_best_frame_sad == grade_best_frame_sad;

    // ------------------------------------------------------------------------
    // Progress of the frame sums
    // ------------------------------------------------------------------------

    // A column counts as cleared after a gated edge with its clear set, so
    // the flag follows the latch of that column's clock gate
    reg               started     = 1'b0;
    reg [COLUMNS-1:0] cleared     = {COLUMNS{1'b0}};
    reg               copied      = 1'b0;
    reg               stage1_sums = 1'b0;
    reg               stage2_sums = 1'b0;
    reg               stage3_sums = 1'b0;

    always @(posedge clk) begin
        started     <= 1'b1;
        stage1_sums <= copied;
        stage2_sums <= stage1_sums;
        stage3_sums <= stage2_sums;
        if (cost_load)
            copied <= &cleared;
    end

    genvar j;
    generate
        for (j = 0; j < COLUMNS; j = j + 1) begin : g_cleared
            always @(posedge clk)
                if (golden.g_column[j].u_cost_acc.u_clock_gate.u_icg.enabled
                    && golden.g_column[j].u_cost_acc.clear)
                    cleared[j] <= 1'b1;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Corresponding registers
    // ------------------------------------------------------------------------

`define SAME(path) (golden.path == grade.path)
`define SELECT(name) `SAME(u_best_select.name)

    wire [COLUMNS-1:0] columns_equal;

    generate
        for (j = 0; j < COLUMNS; j = j + 1) begin : g_columns_equal
            assign columns_equal[j] = `SAME(g_column[j].u_cost_acc.clear)
                                      && `SAME(g_column[j].u_cost_acc.swap)
                                      && `SAME(g_column[j].u_cost_acc.cost_top)
                                      && `SAME(g_column[j].u_cost_acc.cost_bottom)
                                      && `SAME(g_column[j].u_cost_acc.u_clock_gate.u_icg.enabled);
        end
    endgenerate

    wire copies_equal = `SELECT(copy_top) && `SELECT(copy_bottom) && `SELECT(copy_pass)
                        && `SELECT(copy_dy) && `SELECT(copy_tag) && `SELECT(copy_first)
                        && `SELECT(copy_last) && `SELECT(busy) && `SELECT(step);

    wire stage1_equal = `SELECT(s1_valid) && `SELECT(s1_top) && `SELECT(s1_bottom)
                        && `SELECT(s1_distance) && `SELECT(s1_column) && `SELECT(s1_dy)
                        && `SELECT(s1_tag) && `SELECT(s1_weight) && `SELECT(s1_first)
                        && `SELECT(s1_last);

    wire stage2_equal = `SELECT(s2_valid) && `SELECT(s2_top) && `SELECT(s2_bottom)
                        && `SELECT(s2_penalty) && `SELECT(s2_distance) && `SELECT(s2_column)
                        && `SELECT(s2_dy) && `SELECT(s2_tag) && `SELECT(s2_first)
                        && `SELECT(s2_last);

    wire stage3_equal = `SELECT(s3_valid) && `SELECT(s3_top) && `SELECT(s3_bottom)
                        && `SELECT(s3_distance) && `SELECT(s3_column) && `SELECT(s3_dy)
                        && `SELECT(s3_tag) && `SELECT(s3_first) && `SELECT(s3_last);

    wire lanes_equal = `SELECT(lane_top) && `SELECT(lane_bottom) && `SELECT(lane_frame)
                       && `SELECT(lane_frame_sad) && `SELECT(lane_done)
                       && `SELECT(g_merge.lane_tag) && `SELECT(g_merge.merge_done)
                       && `SELECT(g_merge.merge_top) && `SELECT(g_merge.merge_bottom)
                       && `SELECT(g_merge.merge_frame) && `SELECT(g_merge.merge_frame_sad);

    wire registers_equal = &columns_equal && copies_equal && stage1_equal && stage2_equal
                           && stage3_equal && lanes_equal;

    // Equal only once the frame sums have reached the stage
    wire stage2_frame_equal = `SELECT(s2_frame);
    wire stage3_frame_equal = `SELECT(s3_frame) && `SELECT(s3_frame_sad);

    // ------------------------------------------------------------------------
    // Frame sums of release 1.3
    // ------------------------------------------------------------------------

    wire [COLUMNS-1:0] column_sums;

    generate
        for (j = 0; j < COLUMNS; j = j + 1) begin : g_column_sums
            assign column_sums[j] = golden.g_column[j].u_cost_acc.cost_frame
                                    == golden.g_column[j].u_cost_acc.cost_top
                                       + golden.g_column[j].u_cost_acc.cost_bottom;
        end
    endgenerate

    wire [COLUMNS-1:0] copy_sums;

    generate
        for (j = 0; j < COLUMNS; j = j + 1) begin : g_copy_sums
            assign copy_sums[j] = golden.u_best_select.copy_frame[16*j +: 16]
                                  == golden.u_best_select.copy_top[16*j +: 16]
                                     + golden.u_best_select.copy_bottom[16*j +: 16];
        end
    endgenerate

    wire [1:0] stage1_sums_hold;

    generate
        for (j = 0; j < 2; j = j + 1) begin : g_stage1_sums
            assign stage1_sums_hold[j] = golden.u_best_select.s1_frame[16*j +: 16]
                                         == golden.u_best_select.s1_top[16*j +: 16]
                                            + golden.u_best_select.s1_bottom[16*j +: 16];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Start assumptions
    // ------------------------------------------------------------------------

    // The flops sample in the step before each rising edge, while the clock
    // is low, so the input assumptions are made in those steps
    always @* begin
        if (first_step)
            assume (registers_equal && stage2_frame_equal && stage3_frame_equal);
        if (!clk && !started)
            assume (!rst_n);
        if (!clk && cost_load && rst_n)
            assume (&cleared);
    end

    // ------------------------------------------------------------------------
    // Claim and invariants
    // ------------------------------------------------------------------------

    always @* begin
        assert (first_step == !started);
        assert (!(first_step && clk));
        if (started) begin
            assert (outputs_equal);
`ifndef OUTPUTS_ONLY
            assert (registers_equal);
            assert ((column_sums | ~cleared) == {COLUMNS{1'b1}});
            assert (!copied || &copy_sums);
            assert (!stage1_sums || &stage1_sums_hold);
            assert (!stage2_sums || stage2_frame_equal);
            assert (!stage3_sums || stage3_frame_equal);
            assert (!golden.u_best_select.busy || copied);
            assert (!golden.u_best_select.s1_valid || stage1_sums);
            assert (!golden.u_best_select.s2_valid || stage2_sums);
            assert (!golden.u_best_select.s3_valid || stage3_sums);
`endif
        end
    end

    // ------------------------------------------------------------------------
    // Reach
    // ------------------------------------------------------------------------

    // A result counts only after a lane has scored a candidate with the frame
    // sums in place, because the last-step flags of best select carry no reset
    // and can raise done from their power-up values
    reg scored = 1'b0;

    always @(posedge clk)
        if (stage3_sums && |golden.u_best_select.s3_valid)
            scored <= 1'b1;

    always @*
        if (started) begin
            cover (stage3_sums && |golden.u_best_select.s3_valid && golden.u_best_select.s3_first);
            cover (scored && golden_done);
        end

endmodule
