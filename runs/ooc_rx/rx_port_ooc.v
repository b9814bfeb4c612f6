// ============================================================================
// rx_port_ooc.v  Receive port behind its domain reset bridges
// ============================================================================

// In the device each domain reset leaves a reset bridge in reset_control, and
// its timing to the port's loads is what failed. The bridges are placed here
// in front of the port so that the out-of-context run times those paths too.
module rx_port_ooc (
    input  wire         rx_clk,
    input  wire         rx_reset_in,
    input  wire [3:0]   rgmii_rxd,
    input  wire         rgmii_rx_ctl,
    input  wire         core_clk,
    input  wire         core_reset_in,
    output wire         key_valid,
    input  wire         key_ready,
    output wire [177:0] key_data,
    output wire         window_valid,
    input  wire         window_ready,
    output wire [285:0] window_data,
    output wire         tail_valid,
    input  wire         tail_ready,
    output wire [26:0]  tail_data,
    output wire         port_down,
    output wire [15:0]  drop_count,
    output wire         rx_active
);

    wire rx_reset;
    wire core_reset;

    reset_sync rx_bridge (
        .clk       (rx_clk),
        .reset_in  (rx_reset_in),
        .reset_out (rx_reset)
    );

    reset_sync core_bridge (
        .clk       (core_clk),
        .reset_in  (core_reset_in),
        .reset_out (core_reset)
    );

    rx_port port (
        .rx_clk       (rx_clk),
        .rx_reset     (rx_reset),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .core_clk     (core_clk),
        .core_reset   (core_reset),
        .key_valid    (key_valid),
        .key_ready    (key_ready),
        .key_data     (key_data),
        .window_valid (window_valid),
        .window_ready (window_ready),
        .window_data  (window_data),
        .tail_valid   (tail_valid),
        .tail_ready   (tail_ready),
        .tail_data    (tail_data),
        .port_down    (port_down),
        .drop_count   (drop_count),
        .rx_active    (rx_active)
    );

endmodule
