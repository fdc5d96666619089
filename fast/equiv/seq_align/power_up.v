// ============================================================================
// power_up.v
// High in the first step of a proof
// ============================================================================

// Only the Verilog front end with -formal has $initstate. The other front end
// sees an empty module, which it is told to leave as a black box.
module power_up_step (
    output wire first
);

`ifdef FORMAL
    assign first = $initstate;
`endif

endmodule
