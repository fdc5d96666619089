// ============================================================================
// start_check.sv
// Clear before the first load, from the search sequencer
// ============================================================================

module select_start_check #(
    parameter COLUMNS = 10,
    parameter PASSES  = 5
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        window_ready,
    input  wire [1:0]  block_full,
    input  wire        config_valid,
    input  wire        config_enable,
    input  wire [7:0]  config_weight,
    input  wire [6:0]  config_field_bias,
    input  wire [13:0] head_cx,
    input  wire [14:0] head_cy,
    input  wire        head_ref,
    input  wire        head_last,
    input  wire        head_slot,
    input  wire        result_taken
);

    wire       acc_enable;
    wire       acc_clear_ahead;
    wire       cost_load;
    wire       start;
    wire       window_release;
    wire       run_ref;
    wire       run_set;
    wire       block_release;
    wire       block;
    wire       read;
    wire [1:0] read_halves;
    wire [3:0] read_word_bank0;
    wire [3:0] read_word_bank1;
    wire [2:0] read_pair;

    ime_search_seq #(
        .COLUMNS (COLUMNS),
        .PASSES  (PASSES)
    ) u_search_seq (
        .clk               (clk),
        .rst_n             (rst_n),
        .window_ready      (window_ready),
        .block_full        (block_full),
        .config_valid      (config_valid),
        .config_enable     (config_enable),
        .config_weight     (config_weight),
        .config_field_bias (config_field_bias),
        .head_cx           (head_cx),
        .head_cy           (head_cy),
        .head_ref          (head_ref),
        .head_last         (head_last),
        .head_slot         (head_slot),
        .result_taken      (result_taken),
        .start             (start),
        .window_release    (window_release),
        .run_ref           (run_ref),
        .run_set           (run_set),
        .block_release     (block_release),
        .block             (block),
        .read              (read),
        .read_halves       (read_halves),
        .read_word_bank0   (read_word_bank0),
        .read_word_bank1   (read_word_bank1),
        .read_pair         (read_pair),
        .select_ref        (),
        .select_set        (),
        .select_block      (),
        .align_pass        (),
        .engine_odd        (),
        .engine_enable     (),
        .acc_enable        (acc_enable),
        .acc_clear_ahead   (acc_clear_ahead),
        .acc_swap_ahead    (),
        .cost_load         (cost_load),
        .cost_pass         (),
        .cost_dy           (),
        .cost_tag          (),
        .context_weight    (),
        .context_field_bias (),
        .context_cx        (),
        .context_cy        (),
        .context_ref       (),
        .context_last      ()
    );

    // ------------------------------------------------------------------------
    // Clear register of an accumulator
    // ------------------------------------------------------------------------

    // Each accumulator registers clear_ahead on the free clock, so clear holds
    // a power-up value of its own column until the first edge, and only later
    // clears count. A clear also needs an edge that the enable opens, because
    // scan_en is held low in operation.
    reg clear;
    reg started = 1'b0;
    reg cleared = 1'b0;

    always @(posedge clk) begin
        clear   <= acc_clear_ahead;
        started <= 1'b1;
        if (started && acc_enable && clear)
            cleared <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Reset at the first edge, and the claim
    // ------------------------------------------------------------------------

    always @* begin
        if (!started)
            assume (!rst_n);
        if (cost_load && rst_n)
            assert (cleared);
        cover (started && cost_load && rst_n);
    end

endmodule
