// ============================================================================
// nowra_ime.v
// Top level of the integer motion refiner
// ============================================================================

module nowra_ime #(
    parameter COLUMNS = 10
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    input  wire         seed_valid,
    input  wire [63:0]  seed_data,
    output wire         seed_ready,

    input  wire         fill_valid,
    input  wire [255:0] fill_data,
    output wire         fill_ready,

    input  wire         cur_valid,
    input  wire [255:0] cur_data,
    output wire         cur_ready,

    output wire         res_valid,
    output wire [127:0] res_data,
    input  wire         res_ready,

    input  wire         ring_in_valid,
    input  wire [15:0]  ring_in_data,
    output wire         ring_in_ready,
    output wire         ring_out_valid,
    output wire [15:0]  ring_out_data,
    input  wire         ring_out_ready,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,
    input  wire         scan_ring_in,
    output wire         scan_ring_out
);

    localparam PASSES = (48 + COLUMNS - 1) / COLUMNS;
    localparam LANES  = (COLUMNS + 7) / 8;
    localparam STEPS  = (COLUMNS + LANES - 1) / LANES;
    localparam WIDTH  = COLUMNS + 15;

    // Edges from the last read address to the result's entry into the
    // result buffer, where it is offered on res_data at once
    localparam RESULT_LATENCY = 12 + STEPS + (LANES > 1 ? 1 : 0);

    // ========================================================================
    // Resets
    // ========================================================================

    wire core_rst_n;
    wire ring_rst_sync_n;

    ime_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    ime_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (ring_rst_sync_n)
    );

    // ========================================================================
    // Register ring and configuration
    // ========================================================================

    wire       node_in_ready;
    wire       node_out_valid;
    wire [7:0] ring_weight;
    wire [7:0] ring_control;
    wire       ring_cfg_toggle;
    wire       ring_status_request_toggle;
    wire       ring_configuration_request_event;
    wire [7:0] ring_status;
    wire [7:0] core_weight;
    wire       core_enable;
    wire       core_cfg_valid;
    wire       result_taken;

    ime_ring_node u_ring_node (
        .ring_clk                    (ring_clk),
        .ring_rst_n                  (ring_rst_sync_n),
        .ring_in_valid               (ring_in_valid),
        .ring_in_data                (ring_in_data),
        .ring_in_ready               (node_in_ready),
        .ring_out_valid              (node_out_valid),
        .ring_out_data               (ring_out_data),
        .ring_out_ready              (ring_out_ready),
        .cfg_weight                  (ring_weight),
        .cfg_control                 (ring_control),
        .cfg_toggle                  (ring_cfg_toggle),
        .status_request_toggle       (ring_status_request_toggle),
        .configuration_request_event (ring_configuration_request_event),
        .ring_status                 (ring_status)
    );

    ime_cfg_sync u_cfg_sync (
        .clk                              (clk),
        .rst_n                            (core_rst_n),
        .ring_clk                         (ring_clk),
        .ring_rst_n                       (ring_rst_sync_n),
        .ring_weight                      (ring_weight),
        .ring_control                     (ring_control),
        .ring_cfg_toggle                  (ring_cfg_toggle),
        .ring_status_request_toggle       (ring_status_request_toggle),
        .ring_configuration_request_event (ring_configuration_request_event),
        .ring_status                      (ring_status),
        .core_weight                      (core_weight),
        .core_enable                      (core_enable),
        .core_cfg_valid                   (core_cfg_valid),
        .core_reference_done              (result_taken)
    );

    // ========================================================================
    // Seeds and fills
    // ========================================================================

    wire        seed_ready_q;
    wire        fill_ready_q;
    wire        cur_ready_q;
    wire        start;
    wire [2:0]  queue_count;
    wire [3:0]  queue_refs;
    wire [13:0] head_cx;
    wire [14:0] head_cy;
    wire        head_ref;
    wire        head_last;
    wire        head_slot;

    ime_seed_conv u_seed_conv (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .seed_valid (seed_valid),
        .seed_data  (seed_data),
        .seed_ready (seed_ready_q),
        .start      (start),
        .count      (queue_count),
        .refs       (queue_refs),
        .head_cx    (head_cx),
        .head_cy    (head_cy),
        .head_ref   (head_ref),
        .head_last  (head_last),
        .head_slot  (head_slot)
    );

    wire         window_release;
    wire         run_ref;
    wire         run_set;
    wire         block_release;
    wire         run_block;
    wire         window_ready;
    wire [1:0]   block_full;
    wire         window_write;
    wire         window_write_ref;
    wire         window_write_set;
    wire         window_write_bank;
    wire         window_write_half;
    wire [3:0]   window_write_word;
    wire [255:0] window_write_data;
    wire         block_write;
    wire         block_write_index;
    wire [2:0]   block_write_pair;
    wire [255:0] block_write_data;

    ime_fill_ctrl u_fill_ctrl (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .fill_valid        (fill_valid),
        .fill_data         (fill_data),
        .fill_ready        (fill_ready_q),
        .cur_valid         (cur_valid),
        .cur_data          (cur_data),
        .cur_ready         (cur_ready_q),
        .queue_count       (queue_count),
        .queue_refs        (queue_refs),
        .start             (start),
        .window_release    (window_release),
        .release_ref       (run_ref),
        .release_set       (run_set),
        .block_release     (block_release),
        .release_block     (run_block),
        .window_ready      (window_ready),
        .block_full        (block_full),
        .window_write      (window_write),
        .window_write_ref  (window_write_ref),
        .window_write_set  (window_write_set),
        .window_write_bank (window_write_bank),
        .window_write_half (window_write_half),
        .window_write_word (window_write_word),
        .window_write_data (window_write_data),
        .block_write       (block_write),
        .block_write_index (block_write_index),
        .block_write_pair  (block_write_pair),
        .block_write_data  (block_write_data)
    );

    // ========================================================================
    // Search sequence
    // ========================================================================

    wire        read;
    wire [1:0]  read_halves;
    wire [3:0]  read_word_bank0;
    wire [3:0]  read_word_bank1;
    wire [2:0]  read_pair;
    wire        select_ref;
    wire        select_set;
    wire        select_block;
    wire [2:0]  align_pass;
    wire        engine_odd;
    wire        engine_enable;
    wire        acc_enable;
    wire        acc_clear_ahead;
    wire        acc_swap_ahead;
    wire        cost_load;
    wire [2:0]  cost_pass;
    wire [4:0]  cost_dy;
    wire        cost_tag;
    wire [15:0] context_weight;
    wire [27:0] context_cx;
    wire [29:0] context_cy;
    wire [1:0]  context_ref;
    wire [1:0]  context_last;

    ime_search_seq #(
        .COLUMNS (COLUMNS),
        .PASSES  (PASSES)
    ) u_search_seq (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .window_ready    (window_ready),
        .block_full      (block_full),
        .config_valid    (core_cfg_valid),
        .config_enable   (core_enable),
        .config_weight   (core_weight),
        .head_cx         (head_cx),
        .head_cy         (head_cy),
        .head_ref        (head_ref),
        .head_last       (head_last),
        .head_slot       (head_slot),
        .result_taken    (result_taken),
        .start           (start),
        .window_release  (window_release),
        .run_ref         (run_ref),
        .run_set         (run_set),
        .block_release   (block_release),
        .block           (run_block),
        .read            (read),
        .read_halves     (read_halves),
        .read_word_bank0 (read_word_bank0),
        .read_word_bank1 (read_word_bank1),
        .read_pair       (read_pair),
        .select_ref      (select_ref),
        .select_set      (select_set),
        .select_block    (select_block),
        .align_pass      (align_pass),
        .engine_odd      (engine_odd),
        .engine_enable   (engine_enable),
        .acc_enable      (acc_enable),
        .acc_clear_ahead (acc_clear_ahead),
        .acc_swap_ahead  (acc_swap_ahead),
        .cost_load       (cost_load),
        .cost_pass       (cost_pass),
        .cost_dy         (cost_dy),
        .cost_tag        (cost_tag),
        .context_weight  (context_weight),
        .context_cx      (context_cx),
        .context_cy      (context_cy),
        .context_ref     (context_ref),
        .context_last    (context_last)
    );

    // ========================================================================
    // Stores
    // ========================================================================

    wire [511:0] line_bank0;
    wire [511:0] line_bank1;
    wire [255:0] cur_pair;

    ime_window_store u_window_store (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .read            (read),
        .read_ref        (run_ref),
        .read_set        (run_set),
        .read_halves     (read_halves),
        .read_word_bank0 (read_word_bank0),
        .read_word_bank1 (read_word_bank1),
        .select_ref      (select_ref),
        .select_set      (select_set),
        .write           (window_write),
        .write_ref       (window_write_ref),
        .write_set       (window_write_set),
        .write_bank      (window_write_bank),
        .write_half      (window_write_half),
        .write_word      (window_write_word),
        .write_data      (window_write_data),
        .line_bank0      (line_bank0),
        .line_bank1      (line_bank1)
    );

    ime_cur_store u_cur_store (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .read         (read),
        .read_block   (run_block),
        .read_pair    (read_pair),
        .select_block (select_block),
        .write        (block_write),
        .write_block  (block_write_index),
        .write_pair   (block_write_pair),
        .write_data   (block_write_data),
        .pair         (cur_pair)
    );

    // ========================================================================
    // Aligners, row engines and accumulators
    // ========================================================================

    wire [8*WIDTH-1:0]    aligned_bank0;
    wire [8*WIDTH-1:0]    aligned_bank1;
    wire [127:0]          cur_ahead_bank0;
    wire [127:0]          cur_ahead_bank1;
    wire [8*WIDTH-1:0]    ref_bank0;
    wire [8*WIDTH-1:0]    ref_bank1;
    wire [127:0]          cur_bank0;
    wire [127:0]          cur_bank1;
    wire [12*COLUMNS-1:0] sum_bank0;
    wire [12*COLUMNS-1:0] sum_bank1;
    wire [16*COLUMNS-1:0] cost_top;
    wire [16*COLUMNS-1:0] cost_bottom;
    wire [16*COLUMNS-1:0] cost_frame;

    ime_ref_align #(
        .COLUMNS (COLUMNS),
        .PASSES  (PASSES),
        .BANK    (0)
    ) u_ref_align_bank0 (
        .clk        (clk),
        .line       (line_bank0),
        .pass       (align_pass),
        .cur_pair   (cur_pair),
        .odd_dy     (engine_odd),
        .aligned    (aligned_bank0),
        .cur_ahead  (cur_ahead_bank0),
        .ref_pixels (ref_bank0),
        .cur_line   (cur_bank0)
    );

    ime_ref_align #(
        .COLUMNS (COLUMNS),
        .PASSES  (PASSES),
        .BANK    (1)
    ) u_ref_align_bank1 (
        .clk        (clk),
        .line       (line_bank1),
        .pass       (align_pass),
        .cur_pair   (cur_pair),
        .odd_dy     (engine_odd),
        .aligned    (aligned_bank1),
        .cur_ahead  (cur_ahead_bank1),
        .ref_pixels (ref_bank1),
        .cur_line   (cur_bank1)
    );

    genvar j;
    generate
        for (j = 0; j < COLUMNS; j = j + 1) begin : g_column
            ime_row_engine u_row_engine_bank0 (
                .clk        (clk),
                .scan_en    (scan_en),
                .enable     (engine_enable),
                .ref_ahead  (aligned_bank0[8*j +: 128]),
                .cur_ahead  (cur_ahead_bank0),
                .ref_pixels (ref_bank0[8*j +: 128]),
                .cur_pixels (cur_bank0),
                .row_sum    (sum_bank0[12*j +: 12])
            );

            ime_row_engine u_row_engine_bank1 (
                .clk        (clk),
                .scan_en    (scan_en),
                .enable     (engine_enable),
                .ref_ahead  (aligned_bank1[8*j +: 128]),
                .cur_ahead  (cur_ahead_bank1),
                .ref_pixels (ref_bank1[8*j +: 128]),
                .cur_pixels (cur_bank1),
                .row_sum    (sum_bank1[12*j +: 12])
            );

            ime_cost_acc u_cost_acc (
                .clk         (clk),
                .scan_en     (scan_en),
                .enable      (acc_enable),
                .clear_ahead (acc_clear_ahead),
                .swap_ahead  (acc_swap_ahead),
                .sum_bank0   (sum_bank0[12*j +: 12]),
                .sum_bank1   (sum_bank1[12*j +: 12]),
                .cost_top    (cost_top[16*j +: 16]),
                .cost_bottom (cost_bottom[16*j +: 16]),
                .cost_frame  (cost_frame[16*j +: 16])
            );
        end
    endgenerate

    // ========================================================================
    // Best candidates and result
    // ========================================================================

    wire        done;
    wire        ending_tag;
    wire [33:0] best_top;
    wire [33:0] best_bottom;
    wire [33:0] best_frame;
    wire [15:0] best_frame_sad;

    ime_best_select #(
        .COLUMNS (COLUMNS),
        .PASSES  (PASSES)
    ) u_best_select (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .load           (cost_load),
        .load_pass      (cost_pass),
        .load_dy        (cost_dy),
        .load_tag       (cost_tag),
        .cost_top       (cost_top),
        .cost_bottom    (cost_bottom),
        .cost_frame     (cost_frame),
        .context_weight (context_weight),
        .done           (done),
        .ending_tag     (ending_tag),
        .best_top       (best_top),
        .best_bottom    (best_bottom),
        .best_frame     (best_frame),
        .best_frame_sad (best_frame_sad)
    );

    wire res_valid_q;

    ime_mode_decide u_mode_decide (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .done           (done),
        .ending_tag     (ending_tag),
        .best_top       (best_top),
        .best_bottom    (best_bottom),
        .best_frame     (best_frame),
        .best_frame_sad (best_frame_sad),
        .context_cx     (context_cx),
        .context_cy     (context_cy),
        .context_ref    (context_ref),
        .context_last   (context_last),
        .res_valid      (res_valid_q),
        .res_data       (res_data),
        .res_ready      (res_ready),
        .taken          (result_taken)
    );

    // ========================================================================
    // Port handshakes, forced low while their domain is in reset
    // ========================================================================

    assign seed_ready     = seed_ready_q & core_rst_n;
    assign fill_ready     = fill_ready_q & core_rst_n;
    assign cur_ready      = cur_ready_q & core_rst_n;
    assign res_valid      = res_valid_q & core_rst_n;
    assign ring_in_ready  = node_in_ready & ring_rst_sync_n;
    assign ring_out_valid = node_out_valid & ring_rst_sync_n;

    // Chains are stitched after placement
    assign scan_out      = 16'd0;
    assign scan_ring_out = 1'b0;

endmodule
