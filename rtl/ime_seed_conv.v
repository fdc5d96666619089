// ============================================================================
// ime_seed_conv.v
// Seed conversion and the four-entry seed queue
// ============================================================================

module ime_seed_conv (
    input  wire        clk,
    input  wire        rst_n,

    // Seed port
    input  wire        seed_valid,
    input  wire [63:0] seed_data,
    output reg         seed_ready,

    // Queue
    input  wire        start,
    output reg  [2:0]  count,
    output wire [3:0]  refs,
    output wire [13:0] head_cx,
    output wire [14:0] head_cy,
    output wire        head_ref,
    output wire        head_last,
    output wire        head_slot
);

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    // Reserved bits 7:5 are not kept
    reg [4:0]  seed_flags;
    reg [55:0] seed_vectors;
    reg        held;

    wire take = seed_valid & seed_ready;

    always @(posedge clk) begin
        seed_flags   <= seed_data[4:0];
        seed_vectors <= seed_data[63:8];
    end

    // ------------------------------------------------------------------------
    // Window centre
    // ------------------------------------------------------------------------

    wire        ref_index = seed_flags[0];
    wire        last      = seed_flags[1];
    wire        field     = seed_flags[2];
    wire [15:0] sel0      = {15'd0, seed_flags[3]};
    wire [15:0] sel1      = {15'd0, seed_flags[4]};
    wire [15:0] vx0       = {{2{seed_vectors[13]}}, seed_vectors[13:0]};
    wire [15:0] vy0       = {{2{seed_vectors[27]}}, seed_vectors[27:14]};
    wire [15:0] vx1       = {{2{seed_vectors[41]}}, seed_vectors[41:28]};
    wire [15:0] vy1       = {{2{seed_vectors[55]}}, seed_vectors[55:42]};

    wire [15:0] frame_x   = vx0 + 16'd1;
    wire [15:0] frame_y   = vy0 + 16'd1;

    wire [15:0] field_x   = vx0 + vx1 + 16'd2;

    // y0 + y1 + 1 with y0 = vy0 + sel0 and y1 = vy1 + sel1 - 1
    wire [15:0] field_y   = vy0 + vy1 + sel0 + sel1;

    // The centre needs 14 bits across and 15 down
    reg  [13:0] centre_x;
    reg  [14:0] centre_y;
    reg         centre_ref;
    reg         centre_last;
    reg         converted;

    always @(posedge clk) begin
        centre_x    <= field ? field_x[15:2] : frame_x[14:1];
        centre_y    <= field ? field_y[15:1] : frame_y[15:1];
        centre_ref  <= ref_index;
        centre_last <= last;
    end

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------

    reg [55:0] queue_cx;
    reg [59:0] queue_cy;
    reg [3:0]  queue_ref;
    reg [3:0]  queue_last;
    reg [1:0]  write_ptr;
    reg [1:0]  read_ptr;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            always @(posedge clk) begin
                if (converted && write_ptr == entry) begin
                    queue_cx[14*entry +: 14] <= centre_x;
                    queue_cy[15*entry +: 15] <= centre_y;
                    queue_ref[entry]         <= centre_ref;
                    queue_last[entry]        <= centre_last;
                end
            end
        end
    endgenerate

    // Seeds held, converted or queued, counting one that may transfer now
    wire [3:0] occupancy = {1'b0, count} + {3'd0, held} + {3'd0, converted} + {3'd0, take};

    always @(posedge clk) begin
        if (!rst_n) begin
            seed_ready <= 1'b0;
            held       <= 1'b0;
            converted  <= 1'b0;
            write_ptr  <= 2'd0;
            read_ptr   <= 2'd0;
            count      <= 3'd0;
        end else begin
            seed_ready <= occupancy < 4'd4;
            held       <= take;
            converted  <= held;
            count      <= count + {2'd0, converted} - {2'd0, start};
            if (converted)
                write_ptr <= write_ptr + 2'd1;
            if (start)
                read_ptr <= read_ptr + 2'd1;
        end
    end

    assign refs      = queue_ref;
    reg [13:0] head_cx_mux;
    reg [14:0] head_cy_mux;

    always @(*) begin
        case (read_ptr)
            2'd0:    head_cx_mux = queue_cx[13:0];
            2'd1:    head_cx_mux = queue_cx[27:14];
            2'd2:    head_cx_mux = queue_cx[41:28];
            default: head_cx_mux = queue_cx[55:42];
        endcase
    end

    always @(*) begin
        case (read_ptr)
            2'd0:    head_cy_mux = queue_cy[14:0];
            2'd1:    head_cy_mux = queue_cy[29:15];
            2'd2:    head_cy_mux = queue_cy[44:30];
            default: head_cy_mux = queue_cy[59:45];
        endcase
    end

    assign head_cx   = head_cx_mux;
    assign head_cy   = head_cy_mux;
    assign head_ref  = queue_ref[read_ptr];
    assign head_last = queue_last[read_ptr];
    assign head_slot = read_ptr[0];

endmodule
