// ============================================================================
// inline_forward_ooc.v  Inline forwarder between registers and reset bridges
// ============================================================================

// In the device the forwarding streams come from registers of rx_port, the
// verdicts from the flow manager's merge register and the bus from the host
// bridge, and every domain reset leaves a bridge in reset_control. The
// wrapper builds the same registers and bridges, so that every path into the
// forwarder starts at a flip-flop of the right clock. The source registers
// are loaded through one serial input a domain, and the register bus and
// watchdog outputs are folded into one output, because several hundred
// unplaced ports would pull the placement apart.
module inline_forward_ooc (
    input  wire [5:0]  rx_clk,
    input  wire [5:0]  rx_reset_in,
    input  wire [5:0]  rx_serial,

    input  wire        tx_clk,
    input  wire        tx_clk_90,
    input  wire        tx_reset_in,
    output wire [5:0]  phy_txc,
    output wire [23:0] phy_txd,
    output wire [5:0]  phy_tx_ctl,
    output reg         tx_folded,

    input  wire        core_clk,
    input  wire        core_reset_in,
    input  wire        core_serial,
    output reg         core_folded
);

    genvar d;

    // ------------------------------------------------------------------------
    // Reset bridges
    // ------------------------------------------------------------------------

    wire [5:0] rx_reset;
    wire       tx_reset;
    wire       core_reset;

    generate
        for (d = 0; d < 6; d = d + 1) begin : receive_bridge
            reset_sync bridge (
                .clk       (rx_clk[d]),
                .reset_in  (rx_reset_in[d]),
                .reset_out (rx_reset[d])
            );
        end
    endgenerate

    reset_sync tx_bridge (
        .clk       (tx_clk),
        .reset_in  (tx_reset_in),
        .reset_out (tx_reset)
    );

    reset_sync core_bridge (
        .clk       (core_clk),
        .reset_in  (core_reset_in),
        .reset_out (core_reset)
    );

    // ------------------------------------------------------------------------
    // Source registers
    // ------------------------------------------------------------------------

    wire [5:0]  forward_start;
    wire [47:0] forward_seq;
    wire [5:0]  forward_accepted;
    wire [23:0] forward_lead;
    wire [5:0]  forward_valid;
    wire [47:0] forward_data;
    wire [5:0]  forward_error;
    wire [5:0]  forward_end;
    wire [5:0]  forward_fcs_ok;

    generate
        for (d = 0; d < 6; d = d + 1) begin : receive_register
            reg [25:0] source;

            always @(posedge rx_clk[d])
                source <= {source[24:0], rx_serial[d]};

            assign {forward_start[d], forward_seq[8*d +: 8], forward_accepted[d], forward_lead[4*d +: 4],
                    forward_valid[d], forward_data[8*d +: 8], forward_error[d], forward_end[d],
                    forward_fcs_ok[d]} = source;
        end
    endgenerate

    reg  [71:0] core_source;
    wire        bus_ready;
    wire [31:0] bus_read_data;

    always @(posedge core_clk) begin
        core_source <= {core_source[70:0], core_serial};
        core_folded <= ^{bus_ready, bus_read_data};
    end

    // ------------------------------------------------------------------------
    // Forwarder
    // ------------------------------------------------------------------------

    wire       tx_heartbeat;
    wire [5:0] retire_pulse;
    wire [5:0] retire_toggle;
    wire [5:0] head_wait;

    always @(posedge tx_clk)
        tx_folded <= ^{tx_heartbeat, retire_pulse, retire_toggle, head_wait};

    inline_forward forward (
        .rx_clk           (rx_clk),
        .rx_reset         (rx_reset),
        .forward_start    (forward_start),
        .forward_seq      (forward_seq),
        .forward_accepted (forward_accepted),
        .forward_lead     (forward_lead),
        .forward_valid    (forward_valid),
        .forward_data     (forward_data),
        .forward_error    (forward_error),
        .forward_end      (forward_end),
        .forward_fcs_ok   (forward_fcs_ok),
        .tx_clk           (tx_clk),
        .tx_clk_90        (tx_clk_90),
        .tx_reset         (tx_reset),
        .phy_txc          (phy_txc),
        .phy_txd          (phy_txd),
        .phy_tx_ctl       (phy_tx_ctl),
        .tx_heartbeat     (tx_heartbeat),
        .retire_pulse     (retire_pulse),
        .retire_toggle    (retire_toggle),
        .head_wait        (head_wait),
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .verdict_valid    (core_source[0]),
        .verdict_port     (core_source[3:1]),
        .verdict_seq      (core_source[11:4]),
        .verdict_class    (core_source[13:12]),
        .verdict_app      (core_source[21:14]),
        .bus_select       (core_source[22]),
        .bus_write        (core_source[23]),
        .bus_address      (core_source[39:24]),
        .bus_write_data   (core_source[71:40]),
        .bus_ready        (bus_ready),
        .bus_read_data    (bus_read_data)
    );

endmodule
