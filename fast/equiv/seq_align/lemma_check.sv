// ============================================================================
// lemma_check.sv
// The partial lemma on one engine of each side
// ============================================================================

// Both engines read the same pixels, which the lemma needs in any case.
// Every register is free, so the check covers every state of the engines.
module lemma_check (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         enable,
    input  wire [127:0] ref_ahead,
    input  wire [127:0] cur_ahead,
    input  wire [127:0] ref_pixels,
    input  wire [127:0] cur_pixels,
    input  wire [39:0]  ref_sums,
    input  wire [39:0]  cur_sums
);

    ime_row_engine_release13 golden (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (enable),
        .ref_ahead  (ref_ahead),
        .cur_ahead  (cur_ahead),
        .ref_pixels (ref_pixels),
        .cur_pixels (cur_pixels),
        .row_sum    ()
    );

    ime_row_engine_grade candidate (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (enable),
        .ref_ahead  (ref_ahead),
        .cur_ahead  (cur_ahead),
        .ref_pixels (ref_pixels),
        .cur_pixels (cur_pixels),
        .ref_sums   (ref_sums),
        .cur_sums   (cur_sums),
        .row_sum    ()
    );

    wire [3:0] holds;

    partial_lemma u_lemma (
        .golden_above               (golden.above),
        .candidate_above            (candidate.above),
        .golden_ref                 (ref_pixels),
        .golden_cur                 (cur_pixels),
        .candidate_ref              (ref_pixels),
        .candidate_cur              (cur_pixels),
        .larger                     (golden.larger),
        .golden_smaller_inverted    (golden.smaller_inverted),
        .candidate_smaller_inverted (candidate.smaller_inverted),
        .ref_sums                   (ref_sums),
        .cur_sums                   (cur_sums),
        .holds                      (holds)
    );

    always @*
        for (int g = 0; g < 4; g = g + 1)
            assert (holds[g]);

endmodule
