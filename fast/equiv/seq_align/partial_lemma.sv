// ============================================================================
// partial_lemma.sv
// Next partial sums of both engines under the sums invariant
// ============================================================================

// The expressions repeat the D inputs of partial in both engines, and the
// group sums repeat the aligner's adders, term for term, so that the proof
// merges them with the RTL's own.
module partial_lemma (
    input  wire [15:0]  golden_above,
    input  wire [15:0]  candidate_above,
    input  wire [127:0] golden_ref,
    input  wire [127:0] golden_cur,
    input  wire [127:0] candidate_ref,
    input  wire [127:0] candidate_cur,
    input  wire [127:0] larger,
    input  wire [127:0] golden_smaller_inverted,
    input  wire [127:0] candidate_smaller_inverted,
    input  wire [39:0]  ref_sums,
    input  wire [39:0]  cur_sums,
    output wire [3:0]   holds
);

    wire [39:0] golden_next;
    wire [39:0] candidate_next;
    wire [3:0]  ref_matches;
    wire [3:0]  cur_matches;
    wire [3:0]  alike;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group
            assign golden_next[10*g +: 10] = {2'b00, larger[32*g +: 8]}
                                           + {2'b00, larger[32*g + 8 +: 8]}
                                           + {2'b00, larger[32*g + 16 +: 8]}
                                           + {2'b00, larger[32*g + 24 +: 8]}
                                           + {2'b00, golden_smaller_inverted[32*g +: 8]}
                                           + {2'b00, golden_smaller_inverted[32*g + 8 +: 8]}
                                           + {2'b00, golden_smaller_inverted[32*g + 16 +: 8]}
                                           + {2'b00, golden_smaller_inverted[32*g + 24 +: 8]}
                                           + 10'd4;

            assign candidate_next[10*g +: 10] = ref_sums[10*g +: 10]
                                              + cur_sums[10*g +: 10]
                                              + {1'b0, candidate_smaller_inverted[32*g +: 8], 1'b0}
                                              + {1'b0, candidate_smaller_inverted[32*g + 8 +: 8], 1'b0}
                                              + {1'b0, candidate_smaller_inverted[32*g + 16 +: 8], 1'b0}
                                              + {1'b0, candidate_smaller_inverted[32*g + 24 +: 8], 1'b0}
                                              + 10'd8;

            wire [8:0] ref_low  = {1'b0, candidate_ref[32*g +: 8]} + {1'b0, candidate_ref[32*g + 8 +: 8]};
            wire [8:0] ref_high = {1'b0, candidate_ref[32*g + 16 +: 8]} + {1'b0, candidate_ref[32*g + 24 +: 8]};

            assign ref_matches[g] = ref_sums[10*g +: 10] == {1'b0, ref_low} + {1'b0, ref_high};
            assign cur_matches[g] = cur_sums[10*g +: 10] == {2'b00, candidate_cur[32*g +: 8]}
                                                          + {2'b00, candidate_cur[32*g + 8 +: 8]}
                                                          + {2'b00, candidate_cur[32*g + 16 +: 8]}
                                                          + {2'b00, candidate_cur[32*g + 24 +: 8]};

            assign alike[g] = golden_above[4*g +: 4] == candidate_above[4*g +: 4]
                              && golden_ref[32*g +: 32] == candidate_ref[32*g +: 32]
                              && golden_cur[32*g +: 32] == candidate_cur[32*g +: 32];

            assign holds[g] = !(alike[g] && ref_matches[g] && cur_matches[g])
                              || golden_next[10*g +: 10] == candidate_next[10*g +: 10];
        end
    endgenerate

endmodule
