// ============================================================================
// ime_search_seq.v
// Reference start, search counters and read addresses
// ============================================================================

module ime_search_seq #(
    parameter COLUMNS = 8,
    parameter PASSES  = 6
) (
    input  wire        clk,
    input  wire        rst_n,

    // Start conditions
    input  wire        window_ready,
    input  wire [1:0]  block_full,
    input  wire        config_valid,
    input  wire        config_enable,
    input  wire [7:0]  config_weight,
    input  wire [13:0] head_cx,
    input  wire [14:0] head_cy,
    input  wire        head_ref,
    input  wire        head_last,
    input  wire        head_slot,
    input  wire        result_taken,
    output wire        start,

    // Releases at the last read
    output wire        window_release,
    output reg         run_ref,
    output reg         run_set,
    output wire        block_release,
    output reg         block,

    // Read request
    output wire        read,
    output wire [1:0]  read_halves,
    output wire [3:0]  read_word_bank0,
    output wire [3:0]  read_word_bank1,
    output wire [2:0]  read_pair,

    // Pipeline taps by stage
    output wire        select_ref,
    output wire        select_set,
    output wire        select_block,
    output wire [2:0]  align_pass,
    output wire        engine_odd,
    output wire        engine_enable,
    output wire        acc_enable,
    output wire        acc_clear_ahead,
    output wire        acc_swap_ahead,
    output wire        cost_load,
    output wire [2:0]  cost_pass,
    output wire [4:0]  cost_dy,
    output wire        cost_tag,

    // Reference contexts by tag
    output reg  [15:0] context_weight,
    output reg  [27:0] context_cx,
    output reg  [29:0] context_cy,
    output reg  [1:0]  context_ref,
    output reg  [1:0]  context_last
);

    localparam [2:0] LAST_PASS   = PASSES - 1;
    localparam [5:0] COLUMN_STEP = COLUMNS;
    localparam [6:0] PASS_SPAN   = COLUMNS + 14;

    // ------------------------------------------------------------------------
    // Step counters
    // ------------------------------------------------------------------------

    reg       active;
    reg [2:0] pass;
    reg [4:0] dy;
    reg [2:0] pair;
    reg       run_last;
    reg       run_tag;
    reg [1:0] set_next;
    reg [1:0] outstanding;

    wire last_step  = active && pass == LAST_PASS && dy == 5'd16 && pair == 3'd7;
    wire block_next = (last_step && run_last) ? ~block : block;
    wire credit     = outstanding != 2'd2;

    assign start = (!active || last_step) && window_ready && block_full[block_next]
                   && credit && config_valid && config_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            active      <= 1'b0;
            pass        <= 3'd0;
            dy          <= 5'd0;
            pair        <= 3'd0;
            run_ref     <= 1'b0;
            run_set     <= 1'b0;
            run_last    <= 1'b0;
            run_tag     <= 1'b0;
            set_next    <= 2'b00;
            block       <= 1'b0;
            outstanding <= 2'd0;
        end else begin
            outstanding <= outstanding + {1'b0, start} - {1'b0, result_taken};
            block       <= block_next;

            if (start) begin
                active             <= 1'b1;
                pass               <= 3'd0;
                dy                 <= 5'd0;
                pair               <= 3'd0;
                run_ref            <= head_ref;
                run_set            <= set_next[head_ref];
                run_last           <= head_last;
                run_tag            <= head_slot;
                set_next[head_ref] <= ~set_next[head_ref];
            end else if (active) begin
                active <= !last_step;
                pair   <= pair + 3'd1;
                if (pair == 3'd7) begin
                    if (dy == 5'd16) begin
                        dy   <= 5'd0;
                        pass <= pass + 3'd1;
                    end else begin
                        dy <= dy + 5'd1;
                    end
                end
            end
        end
    end

    assign window_release = last_step;
    assign block_release  = last_step && run_last;

    // ------------------------------------------------------------------------
    // Contexts
    // ------------------------------------------------------------------------

    // References start in queue order and at most two are outstanding, so the
    // parity of the seed's queue slot names a context that is free
    always @(posedge clk) begin
        if (start && !head_slot) begin
            context_weight[7:0] <= config_weight;
            context_cx[13:0]    <= head_cx;
            context_cy[14:0]    <= head_cy;
            context_ref[0]      <= head_ref;
            context_last[0]     <= head_last;
        end
    end

    always @(posedge clk) begin
        if (start && head_slot) begin
            context_weight[15:8] <= config_weight;
            context_cx[27:14]    <= head_cx;
            context_cy[29:15]    <= head_cy;
            context_ref[1]       <= head_ref;
            context_last[1]      <= head_last;
        end
    end

    // ------------------------------------------------------------------------
    // Read addresses
    // ------------------------------------------------------------------------

    wire [5:0] first_column = {3'd0, pass} * COLUMN_STEP;
    wire [6:0] last_column  = {1'b0, first_column} + PASS_SPAN;

    assign read            = active;
    assign read_halves     = {last_column >= 7'd32, first_column < 6'd32};
    assign read_word_bank1 = {1'b0, pair} + dy[4:1];
    assign read_word_bank0 = {1'b0, pair} + dy[4:1] + {3'd0, dy[0]};
    assign read_pair       = pair;

    // ------------------------------------------------------------------------
    // Pipeline tags, stage n holds the step read at edge n
    // ------------------------------------------------------------------------

    reg [7:0]  pipe_valid;
    reg [7:0]  pipe_tag;
    reg [23:0] pipe_pass;
    reg [39:0] pipe_dy;
    reg [5:0]  pipe_first;
    reg [7:0]  pipe_seventh;
    reg [1:0]  pipe_ref;
    reg [1:0]  pipe_set;
    reg [1:0]  pipe_block;

    always @(posedge clk) begin
        if (!rst_n)
            pipe_valid <= 8'd0;
        else
            pipe_valid <= {pipe_valid[6:0], active};
    end

    always @(posedge clk) begin
        pipe_tag     <= {pipe_tag[6:0], run_tag};
        pipe_pass    <= {pipe_pass[20:0], pass};
        pipe_dy      <= {pipe_dy[34:0], dy};
        pipe_first   <= {pipe_first[4:0], pair == 3'd0};
        pipe_seventh <= {pipe_seventh[6:0], pair == 3'd7};
        pipe_ref     <= {pipe_ref[0], run_ref};
        pipe_set     <= {pipe_set[0], run_set};
        pipe_block   <= {pipe_block[0], block};
    end

    assign select_ref      = pipe_ref[1];
    assign select_set      = pipe_set[1];
    assign select_block    = pipe_block[1];
    assign align_pass      = pipe_pass[6 +: 3];
    assign engine_odd      = pipe_dy[15];
    assign engine_enable   = pipe_valid[3] | pipe_valid[4] | pipe_valid[5];
    assign acc_clear_ahead = pipe_first[5];
    assign acc_swap_ahead  = pipe_dy[25];
    assign acc_enable      = pipe_valid[6];
    assign cost_load       = pipe_valid[7] & pipe_seventh[7];
    assign cost_pass       = pipe_pass[21 +: 3];
    assign cost_dy         = pipe_dy[35 +: 5];
    assign cost_tag        = pipe_tag[7];

endmodule
