// ============================================================================
// align_miter.sv
// Aligners and row engines, release 1.3 against the grade
// ============================================================================

module align_miter #(
    parameter COLUMNS = 10
) (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [511:0] line_bank0,
    input  wire [511:0] line_bank1,
    input  wire [2:0]   align_pass,
    input  wire [255:0] cur_pair,
    input  wire         engine_odd,
    input  wire         engine_enable
);

    localparam WIDTH  = COLUMNS + 15;
    localparam GROUPS = COLUMNS + 12;

    // ------------------------------------------------------------------------
    // Both sides on shared inputs
    // ------------------------------------------------------------------------

    wire [12*COLUMNS-1:0] golden_bank0;
    wire [12*COLUMNS-1:0] golden_bank1;
    wire [12*COLUMNS-1:0] candidate_bank0;
    wire [12*COLUMNS-1:0] candidate_bank1;

    ime_align_engines_release13 #(
        .COLUMNS (COLUMNS)
    ) golden (
        .clk           (clk),
        .scan_en       (scan_en),
        .line_bank0    (line_bank0),
        .line_bank1    (line_bank1),
        .align_pass    (align_pass),
        .cur_pair      (cur_pair),
        .engine_odd    (engine_odd),
        .engine_enable (engine_enable),
        .sum_bank0     (golden_bank0),
        .sum_bank1     (golden_bank1)
    );

    ime_align_engines_grade #(
        .COLUMNS (COLUMNS)
    ) candidate (
        .clk           (clk),
        .scan_en       (scan_en),
        .line_bank0    (line_bank0),
        .line_bank1    (line_bank1),
        .align_pass    (align_pass),
        .cur_pair      (cur_pair),
        .engine_odd    (engine_odd),
        .engine_enable (engine_enable),
        .sum_bank0     (candidate_bank0),
        .sum_bank1     (candidate_bank1)
    );

    // ------------------------------------------------------------------------
    // Registers of both sides
    // ------------------------------------------------------------------------

    wire [8*WIDTH-1:0]   golden_aligned      [2];
    wire [8*WIDTH-1:0]   candidate_aligned   [2];
    wire [8*WIDTH-1:0]   golden_ref          [2];
    wire [8*WIDTH-1:0]   candidate_ref       [2];
    wire [127:0]         golden_cur          [2];
    wire [127:0]         candidate_cur       [2];
    wire [10*GROUPS-1:0] ref_sums            [2];
    wire [39:0]          cur_sums            [2];

    assign golden_aligned[0]    = golden.u_ref_align_bank0.aligned;
    assign golden_aligned[1]    = golden.u_ref_align_bank1.aligned;
    assign candidate_aligned[0] = candidate.u_ref_align_bank0.aligned;
    assign candidate_aligned[1] = candidate.u_ref_align_bank1.aligned;
    assign golden_ref[0]        = golden.u_ref_align_bank0.ref_pixels;
    assign golden_ref[1]        = golden.u_ref_align_bank1.ref_pixels;
    assign candidate_ref[0]     = candidate.u_ref_align_bank0.ref_pixels;
    assign candidate_ref[1]     = candidate.u_ref_align_bank1.ref_pixels;
    assign golden_cur[0]        = golden.u_ref_align_bank0.cur_line;
    assign golden_cur[1]        = golden.u_ref_align_bank1.cur_line;
    assign candidate_cur[0]     = candidate.u_ref_align_bank0.cur_line;
    assign candidate_cur[1]     = candidate.u_ref_align_bank1.cur_line;
    assign ref_sums[0]          = candidate.u_ref_align_bank0.ref_sums;
    assign ref_sums[1]          = candidate.u_ref_align_bank1.ref_sums;
    assign cur_sums[0]          = candidate.u_ref_align_bank0.cur_sums;
    assign cur_sums[1]          = candidate.u_ref_align_bank1.cur_sums;

    wire [15:0] golden_above      [2][COLUMNS];
    wire [15:0] candidate_above   [2][COLUMNS];
    wire [39:0] golden_partial    [2][COLUMNS];
    wire [39:0] candidate_partial [2][COLUMNS];
    wire [11:0] golden_row        [2][COLUMNS];
    wire [11:0] candidate_row     [2][COLUMNS];
    wire        golden_gate       [2][COLUMNS];
    wire        candidate_gate    [2][COLUMNS];

    genvar j;
    generate
        for (j = 0; j < COLUMNS; j = j + 1) begin : g_column
            assign golden_above[0][j]      = golden.g_column[j].u_row_engine_bank0.above;
            assign golden_above[1][j]      = golden.g_column[j].u_row_engine_bank1.above;
            assign candidate_above[0][j]   = candidate.g_column[j].u_row_engine_bank0.above;
            assign candidate_above[1][j]   = candidate.g_column[j].u_row_engine_bank1.above;
            assign golden_partial[0][j]    = golden.g_column[j].u_row_engine_bank0.partial;
            assign golden_partial[1][j]    = golden.g_column[j].u_row_engine_bank1.partial;
            assign candidate_partial[0][j] = candidate.g_column[j].u_row_engine_bank0.partial;
            assign candidate_partial[1][j] = candidate.g_column[j].u_row_engine_bank1.partial;
            assign golden_row[0][j]        = golden.g_column[j].u_row_engine_bank0.row_sum;
            assign golden_row[1][j]        = golden.g_column[j].u_row_engine_bank1.row_sum;
            assign candidate_row[0][j]     = candidate.g_column[j].u_row_engine_bank0.row_sum;
            assign candidate_row[1][j]     = candidate.g_column[j].u_row_engine_bank1.row_sum;
            assign golden_gate[0][j]       = golden.g_column[j].u_row_engine_bank0.u_clock_gate.u_icg.latched;
            assign golden_gate[1][j]       = golden.g_column[j].u_row_engine_bank1.u_clock_gate.u_icg.latched;
            assign candidate_gate[0][j]    = candidate.g_column[j].u_row_engine_bank0.u_clock_gate.u_icg.latched;
            assign candidate_gate[1][j]    = candidate.g_column[j].u_row_engine_bank1.u_clock_gate.u_icg.latched;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Edge trackers
    // ------------------------------------------------------------------------

    // A third gate on the engines' enables follows their edges. An engine
    // edge that falls on the first clock edge loads partial from the
    // candidate's power-up group sums, so partial is compared only from the
    // next engine edge on, and the row sums from the one after.
    wire engine_clock;

    ICGx1_ASAP7_75t_R u_engine_gate (
        .CLK  (clk),
        .ENA  (engine_enable),
        .SE   (scan_en),
        .GCLK (engine_clock)
    );

    reg edged           = 1'b0;
    reg partial_settled = 1'b1;
    reg row_settled     = 1'b1;

    always @(posedge clk)
        edged <= 1'b1;

    always @(posedge engine_clock) begin
        partial_settled <= edged;
        row_settled     <= partial_settled;
    end

    wire first;

    power_up_step u_first (
        .first (first)
    );

    // ------------------------------------------------------------------------
    // Partial lemma
    // ------------------------------------------------------------------------

    // The lemma is proved on its own for every state of an engine pair, so
    // it is taken here as given. It stands in for the one step of the proof
    // that needs the adder identity, which no bit-level solver closes.
    wire [3:0] lemma_bank0 [COLUMNS];
    wire [3:0] lemma_bank1 [COLUMNS];

    generate
        for (j = 0; j < COLUMNS; j = j + 1) begin : g_lemma
            partial_lemma u_lemma_bank0 (
                .golden_above               (golden.g_column[j].u_row_engine_bank0.above),
                .candidate_above            (candidate.g_column[j].u_row_engine_bank0.above),
                .golden_ref                 (golden.g_column[j].u_row_engine_bank0.ref_pixels),
                .golden_cur                 (golden.g_column[j].u_row_engine_bank0.cur_pixels),
                .candidate_ref              (candidate.g_column[j].u_row_engine_bank0.ref_pixels),
                .candidate_cur              (candidate.g_column[j].u_row_engine_bank0.cur_pixels),
                .larger                     (golden.g_column[j].u_row_engine_bank0.larger),
                .golden_smaller_inverted    (golden.g_column[j].u_row_engine_bank0.smaller_inverted),
                .candidate_smaller_inverted (candidate.g_column[j].u_row_engine_bank0.smaller_inverted),
                .ref_sums                   (candidate.g_column[j].u_row_engine_bank0.ref_sums),
                .cur_sums                   (candidate.g_column[j].u_row_engine_bank0.cur_sums),
                .holds                      (lemma_bank0[j])
            );

            partial_lemma u_lemma_bank1 (
                .golden_above               (golden.g_column[j].u_row_engine_bank1.above),
                .candidate_above            (candidate.g_column[j].u_row_engine_bank1.above),
                .golden_ref                 (golden.g_column[j].u_row_engine_bank1.ref_pixels),
                .golden_cur                 (golden.g_column[j].u_row_engine_bank1.cur_pixels),
                .candidate_ref              (candidate.g_column[j].u_row_engine_bank1.ref_pixels),
                .candidate_cur              (candidate.g_column[j].u_row_engine_bank1.cur_pixels),
                .larger                     (golden.g_column[j].u_row_engine_bank1.larger),
                .golden_smaller_inverted    (golden.g_column[j].u_row_engine_bank1.smaller_inverted),
                .candidate_smaller_inverted (candidate.g_column[j].u_row_engine_bank1.smaller_inverted),
                .ref_sums                   (candidate.g_column[j].u_row_engine_bank1.ref_sums),
                .cur_sums                   (candidate.g_column[j].u_row_engine_bank1.cur_sums),
                .holds                      (lemma_bank1[j])
            );
        end
    endgenerate

`ifndef CLAIM_ONLY
    always @*
        for (int c = 0; c < COLUMNS; c = c + 1) begin
            assume (&lemma_bank0[c]);
            assume (&lemma_bank1[c]);
        end
`endif

    // Both sums add their pixels in the order of the aligner's own adders
    function automatic [9:0] ref_group(input [31:0] pixels);
        reg [8:0] low;
        reg [8:0] high;
        begin
            low       = {1'b0, pixels[7:0]} + {1'b0, pixels[15:8]};
            high      = {1'b0, pixels[23:16]} + {1'b0, pixels[31:24]};
            ref_group = {1'b0, low} + {1'b0, high};
        end
    endfunction

    function automatic [9:0] cur_group(input [31:0] pixels);
        cur_group = {2'b00, pixels[7:0]} + {2'b00, pixels[15:8]}
                  + {2'b00, pixels[23:16]} + {2'b00, pixels[31:24]};
    endfunction

    // ------------------------------------------------------------------------
    // Power-up
    // ------------------------------------------------------------------------

    // Every register of release 1.3 starts as its namesake in the grade, and
    // the group sums start free. A clock that powers up high only holds
    // until it falls, so the first step has it low.
    always @* begin
        if (first) begin
            assume (!clk);
            assume (u_engine_gate.latched == golden_gate[0][0]);
            for (int b = 0; b < 2; b = b + 1) begin
                assume (golden_aligned[b] == candidate_aligned[b]);
                assume (golden_ref[b] == candidate_ref[b]);
                assume (golden_cur[b] == candidate_cur[b]);
                for (int c = 0; c < COLUMNS; c = c + 1) begin
                    assume (golden_above[b][c] == candidate_above[b][c]);
                    assume (golden_partial[b][c] == candidate_partial[b][c]);
                    assume (golden_row[b][c] == candidate_row[b][c]);
                    assume (golden_gate[b][c] == candidate_gate[b][c]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    // CLAIM_ONLY leaves them and the lemma out of the runs that look for a
    // counterexample, where the solver would only have to satisfy them
`ifndef CLAIM_ONLY
    always @* begin
        for (int b = 0; b < 2; b = b + 1) begin
            assert (golden_aligned[b] == candidate_aligned[b]);
            assert (golden_ref[b] == candidate_ref[b]);
            assert (golden_cur[b] == candidate_cur[b]);

            if (edged) begin
                for (int n = 0; n < GROUPS; n = n + 1)
                    assert (ref_sums[b][10*n +: 10] == ref_group(candidate_ref[b][8*n +: 32]));
                for (int g = 0; g < 4; g = g + 1)
                    assert (cur_sums[b][10*g +: 10] == cur_group(candidate_cur[b][32*g +: 32]));
            end

            for (int c = 0; c < COLUMNS; c = c + 1) begin
                assert (golden_gate[b][c] == u_engine_gate.latched);
                assert (candidate_gate[b][c] == u_engine_gate.latched);
                assert (golden_above[b][c] == candidate_above[b][c]);
                if (partial_settled)
                    assert (golden_partial[b][c] == candidate_partial[b][c]);
                if (row_settled)
                    assert (golden_row[b][c] == candidate_row[b][c]);
            end
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Claim
    // ------------------------------------------------------------------------

    // FIRST_EDGE_CLAIM asks for equal row sums from the first edge on,
    // whatever the engines did at that edge
    always @* begin
`ifdef FIRST_EDGE_CLAIM
        if (edged)
            claim_first_edge: assert (golden_bank0 == candidate_bank0 && golden_bank1 == candidate_bank1);
`else
        if (row_settled)
            claim_row_sums: assert (golden_bank0 == candidate_bank0 && golden_bank1 == candidate_bank1);
`endif
    end

endmodule
