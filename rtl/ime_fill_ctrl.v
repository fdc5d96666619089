// ============================================================================
// ime_fill_ctrl.v
// Window and current block writes into free store space
// ============================================================================

module ime_fill_ctrl (
    input  wire         clk,
    input  wire         rst_n,

    // Window fill port
    input  wire         fill_valid,
    input  wire [255:0] fill_data,
    output reg          fill_ready,

    // Current block port
    input  wire         cur_valid,
    input  wire [255:0] cur_data,
    output reg          cur_ready,

    // Seed queue
    input  wire [2:0]   queue_count,
    input  wire [3:0]   queue_refs,
    input  wire         start,

    // Releases at the last read
    input  wire         window_release,
    input  wire         release_ref,
    input  wire         release_set,
    input  wire         block_release,
    input  wire         release_block,

    // Start conditions
    output wire         window_ready,
    output reg  [1:0]   block_full,

    // Window writes
    output wire         window_write,
    output wire         window_write_ref,
    output wire         window_write_set,
    output wire         window_write_bank,
    output wire         window_write_half,
    output wire [3:0]   window_write_word,
    output reg  [255:0] window_write_data,

    // Current block writes
    output wire         block_write,
    output wire         block_write_index,
    output wire [2:0]   block_write_pair,
    output reg  [255:0] block_write_data
);

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // Sampled every cycle, the write follows the transfer by one edge
    always @(posedge clk) begin
        window_write_data <= fill_data;
        block_write_data  <= cur_data;
    end

    // ------------------------------------------------------------------------
    // Window fill
    // ------------------------------------------------------------------------

    reg [5:0] fill_word;
    reg [1:0] fill_entry;
    reg [2:0] filled;
    reg [1:0] fill_set;
    reg [3:0] set_full;

    wire       target_ref  = queue_refs[fill_entry];
    wire       target_set  = fill_set[target_ref];
    wire [1:0] target      = {target_ref, target_set};
    wire       seed_waits  = queue_count > filled;
    wire       target_free = !set_full[target];
    wire       fill_take   = fill_valid & fill_ready;
    wire       fill_done   = fill_take && fill_word == 6'd63;

    wire [3:0] set_made  = fill_done ? (4'd1 << target) : 4'd0;
    wire [3:0] set_freed = window_release ? (4'd1 << {release_ref, release_set}) : 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_ready <= 1'b0;
            fill_word  <= 6'd0;
            fill_entry <= 2'd0;
            filled     <= 3'd0;
            fill_set   <= 2'b00;
            set_full   <= 4'd0;
        end else begin
            // Low for a cycle after the last word while the next target settles
            fill_ready <= seed_waits && target_free && !(fill_ready && fill_word == 6'd63);
            filled     <= filled + {2'd0, fill_done} - {2'd0, start};
            set_full   <= (set_full | set_made) & ~set_freed;
            if (fill_take)
                fill_word <= fill_word + 6'd1;
            if (fill_done) begin
                fill_entry           <= fill_entry + 2'd1;
                fill_set[target_ref] <= ~target_set;
            end
        end
    end

    assign window_ready      = filled != 3'd0;
    assign window_write      = fill_take;
    assign window_write_ref  = target_ref;
    assign window_write_set  = target_set;
    assign window_write_bank = fill_word[1];
    assign window_write_half = fill_word[0];
    assign window_write_word = fill_word[5:2];

    // ------------------------------------------------------------------------
    // Current block fill
    // ------------------------------------------------------------------------

    reg [2:0] block_word;
    reg       block_ptr;

    wire       block_take  = cur_valid & cur_ready;
    wire       block_done  = block_take && block_word == 3'd7;
    wire [1:0] block_made  = block_done ? (2'd1 << block_ptr) : 2'd0;
    wire [1:0] block_freed = block_release ? (2'd1 << release_block) : 2'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            cur_ready  <= 1'b0;
            block_word <= 3'd0;
            block_ptr  <= 1'b0;
            block_full <= 2'b00;
        end else begin
            cur_ready  <= !block_full[block_ptr] && !(cur_ready && block_word == 3'd7);
            block_full <= (block_full | block_made) & ~block_freed;
            if (block_take)
                block_word <= block_word + 3'd1;
            if (block_done)
                block_ptr <= ~block_ptr;
        end
    end

    assign block_write       = block_take;
    assign block_write_index = block_ptr;
    assign block_write_pair  = block_word;

endmodule
