// ============================================================================
// ime_cfg_sync.v
// Configuration and status crossing between clocks
// ============================================================================

module ime_cfg_sync (
    input        clk,
    input        rst_n,
    input        ring_clk,
    input        ring_rst_n,
    input  [7:0] ring_weight,
    input  [7:0] ring_control,
    input        ring_cfg_toggle,
    input        ring_status_request_toggle,
    output       ring_configuration_request_event,
    output [7:0] ring_status,
    output [7:0] core_weight,
    output       core_enable,
    output       core_cfg_valid,
    input        core_reference_done
);

    // ========================================================================
    // Synchronizers
    // ========================================================================

    wire cfg_toggle_synced;
    wire status_request_synced;
    wire status_ack_synced;
    wire cfg_request_ack_synced;
    wire status_toggle_synced;
    wire cfg_request_synced;

    reg  status_toggle;
    reg  cfg_request_toggle;
    reg  ring_status_seen;
    reg  ring_cfg_request_seen;

    ime_sync2 u_cfg_toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_cfg_toggle),
        .q     (cfg_toggle_synced)
    );

    ime_sync2 u_status_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_status_request_toggle),
        .q     (status_request_synced)
    );

    ime_sync2 u_status_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_status_seen),
        .q     (status_ack_synced)
    );

    ime_sync2 u_cfg_request_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_cfg_request_seen),
        .q     (cfg_request_ack_synced)
    );

    ime_sync2 u_status_toggle_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (status_toggle),
        .q     (status_toggle_synced)
    );

    ime_sync2 u_cfg_request_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (cfg_request_toggle),
        .q     (cfg_request_synced)
    );

    // ========================================================================
    // Core side
    // ========================================================================

    // Settling after reset
    // Events wait until the synchronizers and seen flops hold samples rather
    // than reset values, or a stale toggle could load a word that the ring is
    // changing. Status sends wait longer: a core reset can cut a toggle pulse
    // that is still inside the ring's synchronizer, and the acknowledgement
    // cannot show it. SETTLE_CYCLES after release plus the reset itself must
    // exceed four ring_clk periods and three clk periods (22.8 ns in func).
    localparam [4:0] ARMED_CYCLES  = 5'd3;
    localparam [4:0] SETTLE_CYCLES = 5'd24;

    reg  [4:0] settle_count;
    wire       armed   = settle_count >= ARMED_CYCLES;
    wire       settled = settle_count == SETTLE_CYCLES;

    always @(posedge clk) begin
        if (!rst_n)
            settle_count <= 5'd0;
        else if (!settled)
            settle_count <= settle_count + 5'd1;
    end

    // Change detection
    reg cfg_toggle_seen;
    reg status_request_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_toggle_seen     <= 1'b0;
            status_request_seen <= 1'b0;
        end else begin
            cfg_toggle_seen     <= cfg_toggle_synced;
            status_request_seen <= status_request_synced;
        end
    end

    wire cfg_load       = armed & (cfg_toggle_synced ^ cfg_toggle_seen);
    wire status_request = armed & (status_request_synced ^ status_request_seen);

    // Configuration copy
    reg [7:0] weight_copy;
    reg       enable_copy;
    reg       cfg_valid;

    always @(posedge clk) begin
        if (cfg_load) begin
            weight_copy <= ring_weight;
            enable_copy <= ring_control[0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            cfg_valid <= 1'b0;
        else if (cfg_load)
            cfg_valid <= 1'b1;
    end

    assign core_weight    = weight_copy;
    assign core_enable    = enable_copy;
    assign core_cfg_valid = cfg_valid;

    // Completed-reference count
    reg [7:0] count;

    always @(posedge clk) begin
        if (!rst_n)
            count <= 8'd0;
        else if (core_reference_done)
            count <= count + 8'd1;
    end

    // Status send
    // The held count changes only once the ring has acknowledged the last
    // toggle, so the ring never loads it as it changes. Counts that arrive
    // during a handshake are sent together when it ends.
    reg [7:0] status_hold;
    reg       status_pending;

    wire status_idle = ~(status_toggle ^ status_ack_synced);
    wire status_send = settled & status_idle & (status_pending | (count != status_hold));

    always @(posedge clk) begin
        if (!rst_n) begin
            status_toggle  <= 1'b0;
            status_pending <= 1'b1;
        end else begin
            if (status_send)
                status_toggle <= ~status_toggle;
            status_pending <= status_request | (status_pending & ~status_send);
        end
    end

    always @(posedge clk) begin
        if (status_send)
            status_hold <= count;
    end

    // Configuration request
    // One request follows each core reset. The toggle clears with the reset
    // and the request sets it, and it is held until the ring acknowledges it.
    wire cfg_request_idle = ~(cfg_request_toggle ^ cfg_request_ack_synced);
    wire cfg_request_send = armed & cfg_request_idle & ~cfg_request_toggle;

    always @(posedge clk) begin
        if (!rst_n)
            cfg_request_toggle <= 1'b0;
        else if (cfg_request_send)
            cfg_request_toggle <= 1'b1;
    end

    // ========================================================================
    // Ring side
    // ========================================================================

    // The seen flops are also the acknowledgements back to the core.
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_status_seen      <= 1'b0;
            ring_cfg_request_seen <= 1'b0;
        end else begin
            ring_status_seen      <= status_toggle_synced;
            ring_cfg_request_seen <= cfg_request_synced;
        end
    end

    wire ring_status_load = status_toggle_synced ^ ring_status_seen;

    reg [7:0] ring_status_reg;

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            ring_status_reg <= 8'd0;
        else if (ring_status_load)
            ring_status_reg <= status_hold;
    end

    assign ring_status                      = ring_status_reg;
    assign ring_configuration_request_event = cfg_request_synced ^ ring_cfg_request_seen;

    // CONTROL bits 7:1 always read as zero.
    wire unused_control = |ring_control[7:1];

endmodule
