// ============================================================================
// ime_ring_node.v
// Register ring node and configuration registers
// ============================================================================

module ime_ring_node (
    input         ring_clk,
    input         ring_rst_n,
    input         ring_in_valid,
    input  [15:0] ring_in_data,
    output        ring_in_ready,
    output        ring_out_valid,
    output [15:0] ring_out_data,
    input         ring_out_ready,
    output [7:0]  cfg_weight,
    output [7:0]  cfg_control,
    output        cfg_toggle,
    output        status_request_toggle,
    input         configuration_request_event,
    input  [7:0]  ring_status
);

    localparam [1:0] ADDR_WEIGHT  = 2'd0;
    localparam [1:0] ADDR_CONTROL = 2'd1;
    localparam [1:0] ADDR_STATUS  = 2'd2;

    localparam [7:0] WEIGHT_DEFAULT = 8'd4;

    // ------------------------------------------------------------------------
    // Incoming packet
    // ------------------------------------------------------------------------

    wire [7:0] in_value = ring_in_data[7:0];
    wire [1:0] in_addr  = ring_in_data[9:8];
    wire [3:0] in_hops  = ring_in_data[13:10];
    wire       in_write = ring_in_data[14];
    wire       in_reply = ring_in_data[15];

    wire in_fire  = ring_in_valid & ring_in_ready;
    wire out_fire = ring_out_valid & ring_out_ready;
    wire claim    = ~in_reply & (in_hops == 4'd0);

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    reg [7:0] weight;
    reg       enable;
    reg       started;
    reg       cfg_toggle_reg;

    wire write_weight  = in_fire & claim & in_write & (in_addr == ADDR_WEIGHT);
    wire write_control = in_fire & claim & in_write & (in_addr == ADDR_CONTROL);

    // Several causes in one cycle give a single flip, so none cancels another.
    wire cfg_flip = write_weight | write_control | configuration_request_event | ~started;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            weight         <= WEIGHT_DEFAULT;
            enable         <= 1'b1;
            started        <= 1'b0;
            cfg_toggle_reg <= 1'b0;
        end else begin
            started <= 1'b1;
            if (write_weight)
                weight <= in_value;
            if (write_control)
                enable <= in_value[0];
            if (cfg_flip)
                cfg_toggle_reg <= ~cfg_toggle_reg;
        end
    end

    assign cfg_weight            = weight;
    assign cfg_control           = {7'd0, enable};
    assign cfg_toggle            = cfg_toggle_reg;
    // The request toggle clears with the reset and flips once, in the first
    // cycle after it, so it is the same flop as started.
    assign status_request_toggle = started;

    // ------------------------------------------------------------------------
    // Reply or forward
    // ------------------------------------------------------------------------

    reg [7:0] value_after;

    always @(*) begin
        case (in_addr)
            ADDR_WEIGHT:  value_after = in_write ? in_value : weight;
            ADDR_CONTROL: value_after = {7'd0, in_write ? in_value[0] : enable};
            ADDR_STATUS:  value_after = ring_status;
            default:      value_after = 8'd0;
        endcase
    end

    reg [15:0] packet_next;

    always @(*) begin
        if (in_reply)
            packet_next = ring_in_data;
        else if (claim)
            packet_next = {1'b1, in_write, 4'd0, in_addr, value_after};
        else
            packet_next = {1'b0, in_write, in_hops - 4'd1, in_addr, in_value};
    end

    // ------------------------------------------------------------------------
    // Two-entry buffer
    // ------------------------------------------------------------------------

    // The tail is only valid behind a valid head, so the buffer is full
    // exactly when the tail is valid.
    reg        head_valid;
    reg        tail_valid;
    reg [15:0] head_data;
    reg [15:0] tail_data;

    wire head_free = ~head_valid | out_fire;

    reg head_valid_next;
    reg tail_valid_next;

    always @(*) begin
        head_valid_next = head_valid;
        tail_valid_next = tail_valid;
        if (head_free) begin
            head_valid_next = tail_valid | in_fire;
            tail_valid_next = tail_valid & in_fire;
        end else if (in_fire) begin
            tail_valid_next = 1'b1;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            tail_valid <= tail_valid_next;
        end
    end

    always @(posedge ring_clk) begin
        if (head_free & (tail_valid | in_fire))
            head_data <= tail_valid ? tail_data : packet_next;
        if (in_fire & (tail_valid | ~head_free))
            tail_data <= packet_next;
    end

    // The synchronized reset asserts asynchronously, so both handshake
    // outputs drop at once rather than at the next edge.
    assign ring_in_ready  = ~tail_valid & ring_rst_n;
    assign ring_out_valid = head_valid & ring_rst_n;
    assign ring_out_data  = head_data;

endmodule
