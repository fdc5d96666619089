// ============================================================================
// key_compare_release13.v
// Key compare of release 1.3's best select
// ============================================================================

// Release 1.3 compares the lane and merge keys with the operator. The result
// is registered on both sides, as the take flags of best select are, so that
// the proof pairs one register.
module ime_key_compare (
    input  wire        clk,
    input  wire [33:0] key,
    input  wire [33:0] best,
    output reg         less_than
);

    always @(posedge clk)
        less_than <= key < best;

endmodule
