// ============================================================================
// fill_store_grade.v
// Fill control and window store of the grade for the unit proof
// ============================================================================

module ime_fill_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         fill_valid,
    input  wire [255:0] fill_data,
    output wire         fill_ready,
    input  wire         cur_valid,
    input  wire [255:0] cur_data,
    output wire         cur_ready,
    input  wire [2:0]   queue_count,
    input  wire [3:0]   queue_refs,
    input  wire         start,
    input  wire         window_release,
    input  wire         release_ref,
    input  wire         release_set,
    input  wire         block_release,
    input  wire         release_block,
    output wire         window_ready,
    output wire [1:0]   block_full,
    output wire         block_write,
    output wire         block_write_index,
    output wire [2:0]   block_write_pair,
    output wire [255:0] block_write_data,
    input  wire         read,
    input  wire         read_ref,
    input  wire         read_set,
    input  wire [1:0]   read_halves,
    input  wire [3:0]   read_word_bank0,
    input  wire [3:0]   read_word_bank1,
    input  wire         select_ref,
    input  wire         select_set,
    output wire [511:0] line_bank0,
    output wire [511:0] line_bank1
);

    wire         window_write_valid;
    wire [15:0]  window_write_slot;
    wire [3:0]   window_write_word;
    wire [255:0] window_write_data;

    ime_fill_ctrl u_fill_ctrl (
        .clk               (clk),
        .rst_n             (rst_n),
        .fill_valid        (fill_valid),
        .fill_data         (fill_data),
        .fill_ready        (fill_ready),
        .cur_valid         (cur_valid),
        .cur_data          (cur_data),
        .cur_ready         (cur_ready),
        .queue_count       (queue_count),
        .queue_refs        (queue_refs),
        .start             (start),
        .window_release    (window_release),
        .release_ref       (release_ref),
        .release_set       (release_set),
        .block_release     (block_release),
        .release_block     (release_block),
        .window_ready      (window_ready),
        .block_full        (block_full),
        .window_write_valid (window_write_valid),
        .window_write_slot  (window_write_slot),
        .window_write_word (window_write_word),
        .window_write_data (window_write_data),
        .block_write       (block_write),
        .block_write_index (block_write_index),
        .block_write_pair  (block_write_pair),
        .block_write_data  (block_write_data)
    );

    ime_window_store u_window_store (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .read            (read),
        .read_ref        (read_ref),
        .read_set        (read_set),
        .read_halves     (read_halves),
        .read_word_bank0 (read_word_bank0),
        .read_word_bank1 (read_word_bank1),
        .select_ref      (select_ref),
        .select_set      (select_set),
        .write_valid     (window_write_valid),
        .write_slot      (window_write_slot),
        .write_word      (window_write_word),
        .write_data      (window_write_data),
        .line_bank0      (line_bank0),
        .line_bank1      (line_bank1)
    );

endmodule
