// ============================================================================
// phy_rgmii_tx.v  RGMII transmit side of a PHY
// ============================================================================
`timescale 1ns/1fs

module phy_rgmii_tx #(
    parameter PORT = 0
) (
    input wire       txc,
    input wire [3:0] txd,
    input wire       tx_ctl
);

    import "DPI-C" function void tb_tx_byte(input int port, input int data, input int enable,
                                            input int error);
    import "DPI-C" function void tb_tx_timing(input int port, input int hold, input real margin);
    import "DPI-C" function real tb_tx_window();

    // Setup and hold at the PHY's pins for a transmitter that delays TXC,
    // 1.0 ns each, taken from the harness at the first edge
    real SETUP = 1.0;
    real HOLD  = 1.0;
    reg  window_known = 1'b0;

    reg  [3:0] low_nibble  = 4'h0;
    reg        low_ctl     = 1'b0;
    reg        active      = 1'b0;
    realtime   data_change = 0.0;
    realtime   clock_edge  = -100.0;

    // Pin timing
    always @(txd or tx_ctl) begin
        if ($realtime - clock_edge < HOLD)
            tb_tx_timing(PORT, 1, $realtime - clock_edge);
        data_change = $realtime;
    end

    always @(posedge txc) begin
        if (!window_known) begin
            SETUP        = tb_tx_window();
            HOLD         = SETUP;
            window_known = 1'b1;
        end
        if ($realtime - data_change < SETUP)
            tb_tx_timing(PORT, 0, $realtime - data_change);
        clock_edge = $realtime;
        low_nibble = txd;
        low_ctl    = tx_ctl;
    end

    // Low nibble and TX_EN at the rising edge, high nibble and TX_EN XOR
    // TX_ER at the falling edge. Idle bytes are reported only once after
    // activity, which ends a frame.
    always @(negedge txc) begin
        if ($realtime - data_change < SETUP)
            tb_tx_timing(PORT, 0, $realtime - data_change);
        clock_edge = $realtime;
        if (low_ctl || tx_ctl || active)
            tb_tx_byte(PORT, {24'd0, txd, low_nibble}, {31'd0, low_ctl}, {31'd0, low_ctl ^ tx_ctl});
        active = low_ctl || tx_ctl;
    end

endmodule
