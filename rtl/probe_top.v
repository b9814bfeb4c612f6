// ============================================================================
// probe_top.v  Flow-classifying probe, tap and inline builds
// ============================================================================

module probe_top #(
    parameter VARIANT        = 0,
    parameter SLOTS          = 64,
    parameter PHY_DELAY_LOG2 = 15,
    parameter BUCKET_BITS    = 15
) (
    input  wire        clk25,

    // PHYs
    input  wire [5:0]  phy_rxc,
    input  wire [23:0] phy_rxd,
    input  wire [5:0]  phy_rx_ctl,
    output wire [5:0]  phy_txc,
    output wire [23:0] phy_txd,
    output wire [5:0]  phy_tx_ctl,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,
    output wire [2:0]  relay,

    // SRAM A (bank 0)
    output wire        sram_a_clk,
    output wire        sram_a_ce_n,
    output wire        sram_a_we_n,
    output wire [3:0]  sram_a_bw_n,
    output wire [17:0] sram_a_addr,
    inout  wire [35:0] sram_a_dq,

    // SRAM B (bank 1)
    output wire        sram_b_clk,
    output wire        sram_b_ce_n,
    output wire        sram_b_we_n,
    output wire [3:0]  sram_b_bw_n,
    output wire [17:0] sram_b_addr,
    inout  wire [35:0] sram_b_dq,

    // Host bridge
    input  wire        bridge_clk,
    inout  wire [31:0] bridge_data,
    inout  wire [3:0]  bridge_be,
    input  wire        bridge_txe_n,
    input  wire        bridge_rxf_n,
    output wire        bridge_wr_n,
    output wire        bridge_rd_n,
    output wire        bridge_oe_n,
    output wire        bridge_reset_n,
    output wire        bridge_siwu_n
);

    localparam PORTS = 6;

    genvar i;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    wire             core_clk;
    wire             sram_clk;
    wire             sram_clk_capture;
    wire             tx_clk;
    wire             tx_clk_90;
    wire             wdog_clk;
    wire             host_clk = bridge_clk;
    wire             pll_a_lock;
    wire             pll_b_lock;

    wire [PORTS-1:0] rx_reset;
    wire             tx_reset;
    wire             core_reset;
    wire             sram_reset;
    wire             host_reset;
    wire             host_power_on;
    wire             reset_busy;
    wire [PORTS-1:0] rx_clock_present;
    wire             phy_reset_release_n;

    wire             domain_reset_valid;
    wire [9:0]       domain_reset_bits;

    clock_gen clocks (
        .clk25            (clk25),
        .core_clk         (core_clk),
        .sram_clk         (sram_clk),
        .sram_clk_capture (sram_clk_capture),
        .tx_clk           (tx_clk),
        .tx_clk_90        (tx_clk_90),
        .wdog_clk         (wdog_clk),
        .pll_a_lock       (pll_a_lock),
        .pll_b_lock       (pll_b_lock)
    );

    reset_control #(
        .PORTS          (PORTS),
        .PHY_DELAY_LOG2 (PHY_DELAY_LOG2)
    ) resets (
        .wdog_clk           (wdog_clk),
        .pll_a_lock         (pll_a_lock),
        .pll_b_lock         (pll_b_lock),
        .rx_clk             (phy_rxc),
        .tx_clk             (tx_clk),
        .core_clk           (core_clk),
        .sram_clk           (sram_clk),
        .host_clk           (host_clk),
        .domain_reset_valid (domain_reset_valid),
        .domain_reset_bits  (domain_reset_bits),
        .rx_reset           (rx_reset),
        .tx_reset           (tx_reset),
        .core_reset         (core_reset),
        .sram_reset         (sram_reset),
        .host_reset         (host_reset),
        .host_power_on      (host_power_on),
        .reset_busy         (reset_busy),
        .rx_clock_present   (rx_clock_present),
        .phy_reset_n        (phy_reset_release_n)
    );

    // ========================================================================
    // Receive ports
    // ========================================================================

    wire [PORTS-1:0]       key_valid;
    wire [PORTS-1:0]       key_ready;
    wire [PORTS*178-1:0]   key_data;
    wire [PORTS-1:0]       window_valid;
    wire [PORTS-1:0]       window_ready;
    wire [PORTS*286-1:0]   window_data;
    wire [PORTS-1:0]       tail_valid;
    wire [PORTS-1:0]       tail_ready;
    wire [PORTS*27-1:0]    tail_data;
    wire [PORTS-1:0]       port_down;
    wire [PORTS*16-1:0]    drop_count;
    wire [PORTS-1:0]       rx_active;
    wire [PORTS-1:0]       forward_start;
    wire [PORTS*8-1:0]     forward_seq;
    wire [PORTS-1:0]       forward_accepted;
    wire [PORTS*4-1:0]     forward_lead;
    wire [PORTS-1:0]       forward_valid;
    wire [PORTS*8-1:0]     forward_data;
    wire [PORTS-1:0]       forward_error;
    wire [PORTS-1:0]       forward_end;
    wire [PORTS-1:0]       forward_fcs_ok;

    generate
        for (i = 0; i < PORTS; i = i + 1) begin : receive
            rx_port port (
                .rx_clk       (phy_rxc[i]),
                .rx_reset     (rx_reset[i]),
                .rgmii_rxd    (phy_rxd[4*i +: 4]),
                .rgmii_rx_ctl (phy_rx_ctl[i]),
                .core_clk     (core_clk),
                .core_reset   (core_reset),
                .key_valid    (key_valid[i]),
                .key_ready    (key_ready[i]),
                .key_data     (key_data[178*i +: 178]),
                .window_valid (window_valid[i]),
                .window_ready (window_ready[i]),
                .window_data  (window_data[286*i +: 286]),
                .tail_valid   (tail_valid[i]),
                .tail_ready   (tail_ready[i]),
                .tail_data    (tail_data[27*i +: 27]),
                .port_down    (port_down[i]),
                .drop_count   (drop_count[16*i +: 16]),
                .rx_active    (rx_active[i]),
                .forward_start    (forward_start[i]),
                .forward_seq      (forward_seq[8*i +: 8]),
                .forward_accepted (forward_accepted[i]),
                .forward_lead     (forward_lead[4*i +: 4]),
                .forward_valid    (forward_valid[i]),
                .forward_data     (forward_data[8*i +: 8]),
                .forward_error    (forward_error[i]),
                .forward_end      (forward_end[i]),
                .forward_fcs_ok   (forward_fcs_ok[i])
            );
        end
    endgenerate

    // ========================================================================
    // Flow manager, comparator array and statistics
    // ========================================================================

    wire [1:0]    request_valid;
    wire [1:0]    request_ready;
    wire [2*85-1:0] request_data;
    wire [1:0]    response_valid;
    wire [1:0]    response_ready;
    wire [2*87-1:0] response_data;
    wire [1:0]    bank_down;
    wire [1:0]    bank_ready;

    wire          compare_valid;
    wire          compare_ready;
    wire [255:0]  compare_window;
    wire [7:0]    compare_tag;
    wire          result_valid;
    wire [7:0]    result_tag;
    wire          result_match;
    wire [6:0]    result_slot;
    wire [7:0]    result_app;

    wire          stat_valid;
    wire          stat_ready;
    wire [2:0]    stat_port;
    wire [7:0]    stat_app;
    wire [15:0]   stat_bytes;

    wire          verdict_valid;
    wire [2:0]    verdict_port;
    wire [7:0]    verdict_seq;
    wire [1:0]    verdict_class;
    wire [7:0]    verdict_app;
    wire          record_valid;
    wire          record_ready;
    wire [31:0]   record_data;
    wire          record_last;

    wire          bus_select;
    wire          bus_write;
    wire [15:0]   bus_address;
    wire [31:0]   bus_write_data;
    wire          bus_ready;
    wire [31:0]   bus_read_data;

    wire          control_select;
    wire          control_ready;
    wire [31:0]   control_read_data;
    wire          manager_select;
    wire          manager_ready;
    wire [31:0]   manager_read_data;
    wire          comparator_select;
    wire          comparator_ready;
    wire [31:0]   comparator_read_data;
    wire          statistics_select;
    wire          statistics_ready;
    wire [31:0]   statistics_read_data;

    flow_control #(
        .PORTS       (PORTS),
        .BUCKET_BITS (BUCKET_BITS),
        .VARIANT     (VARIANT)
    ) manager (
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .key_valid        (key_valid),
        .key_ready        (key_ready),
        .key_data         (key_data),
        .window_valid     (window_valid),
        .window_ready     (window_ready),
        .window_data      (window_data),
        .tail_valid       (tail_valid),
        .tail_ready       (tail_ready),
        .tail_data        (tail_data),
        .port_down        (port_down),
        .drop_count       (drop_count),
        .request_valid    (request_valid),
        .request_ready    (request_ready),
        .request_data     (request_data),
        .response_valid   (response_valid),
        .response_ready   (response_ready),
        .response_data    (response_data),
        .bank_down        (bank_down),
        .compare_valid    (compare_valid),
        .compare_ready    (compare_ready),
        .compare_window   (compare_window),
        .compare_tag      (compare_tag),
        .result_valid     (result_valid),
        .result_tag       (result_tag),
        .result_match     (result_match),
        .result_slot      (result_slot),
        .result_app       (result_app),
        .verdict_valid    (verdict_valid),
        .verdict_port     (verdict_port),
        .verdict_seq      (verdict_seq),
        .verdict_class    (verdict_class),
        .verdict_app      (verdict_app),
        .stat_valid       (stat_valid),
        .stat_ready       (stat_ready),
        .stat_port        (stat_port),
        .stat_app         (stat_app),
        .stat_bytes       (stat_bytes),
        .record_valid     (record_valid),
        .record_ready     (record_ready),
        .record_data      (record_data),
        .record_last      (record_last),
        .bus_select       (manager_select),
        .bus_write        (bus_write),
        .bus_address      (bus_address),
        .bus_write_data   (bus_write_data),
        .bus_ready        (manager_ready),
        .bus_read_data    (manager_read_data)
    );

    comparator_array #(
        .SLOTS (SLOTS)
    ) comparator (
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .window_valid   (compare_valid),
        .window_ready   (compare_ready),
        .window_data    (compare_window),
        .window_tag     (compare_tag),
        .result_valid   (result_valid),
        .result_tag     (result_tag),
        .result_match   (result_match),
        .result_slot    (result_slot),
        .result_app     (result_app),
        .bus_select     (comparator_select),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_write_data (bus_write_data),
        .bus_ready      (comparator_ready),
        .bus_read_data  (comparator_read_data)
    );

    statistics #(
        .PORTS (PORTS)
    ) application_statistics (
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .stat_valid     (stat_valid),
        .stat_ready     (stat_ready),
        .stat_port      (stat_port),
        .stat_app       (stat_app),
        .stat_bytes     (stat_bytes),
        .bus_select     (statistics_select),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_write_data (bus_write_data),
        .bus_ready      (statistics_ready),
        .bus_read_data  (statistics_read_data)
    );

    // ========================================================================
    // Flow table banks
    // ========================================================================
    // Bank 0 serves hash bit 0 = 0 and uses SRAM A.

    flow_bank #(
        .BANK        (0),
        .BUCKET_BITS (BUCKET_BITS)
    ) bank_a (
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .request_valid    (request_valid[0]),
        .request_ready    (request_ready[0]),
        .request_data     (request_data[84:0]),
        .response_valid   (response_valid[0]),
        .response_ready   (response_ready[0]),
        .response_data    (response_data[86:0]),
        .bank_down        (bank_down[0]),
        .bank_ready       (bank_ready[0]),
        .sram_clk         (sram_clk),
        .sram_clk_capture (sram_clk_capture),
        .sram_reset       (sram_reset),
        .sram_clk_pin     (sram_a_clk),
        .sram_ce_n        (sram_a_ce_n),
        .sram_we_n        (sram_a_we_n),
        .sram_bw_n        (sram_a_bw_n),
        .sram_addr        (sram_a_addr),
        .sram_dq          (sram_a_dq)
    );

    flow_bank #(
        .BANK        (1),
        .BUCKET_BITS (BUCKET_BITS)
    ) bank_b (
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .request_valid    (request_valid[1]),
        .request_ready    (request_ready[1]),
        .request_data     (request_data[169:85]),
        .response_valid   (response_valid[1]),
        .response_ready   (response_ready[1]),
        .response_data    (response_data[173:87]),
        .bank_down        (bank_down[1]),
        .bank_ready       (bank_ready[1]),
        .sram_clk         (sram_clk),
        .sram_clk_capture (sram_clk_capture),
        .sram_reset       (sram_reset),
        .sram_clk_pin     (sram_b_clk),
        .sram_ce_n        (sram_b_ce_n),
        .sram_we_n        (sram_b_we_n),
        .sram_bw_n        (sram_b_bw_n),
        .sram_addr        (sram_b_addr),
        .sram_dq          (sram_b_dq)
    );

    // ========================================================================
    // Host bridge and registers
    // ========================================================================

    // The tap's records pass the export FIFO and its sampler. The inline
    // unit exports none, so its stream is drained here.
    wire          export_record_valid;
    wire          export_record_ready;
    wire [31:0]   export_record_data;
    wire          export_record_last;

    wire          watchdog_select;
    wire          watchdog_ready;
    wire [31:0]   watchdog_read_data;
    wire          forward_select;
    wire          forward_ready;
    wire [31:0]   forward_read_data;
    wire          mdio_select;
    wire          mdio_ready;
    wire [31:0]   mdio_read_data;
    wire          export_select;
    wire          export_ready;
    wire [31:0]   export_read_data;

    generate
        if (VARIANT == 0) begin : tap
            tap_export export_unit (
                .core_clk         (core_clk),
                .core_reset       (core_reset),
                .record_in_valid  (record_valid),
                .record_in_ready  (record_ready),
                .record_in_data   (record_data),
                .record_in_last   (record_last),
                .record_out_valid (export_record_valid),
                .record_out_ready (export_record_ready),
                .record_out_data  (export_record_data),
                .record_out_last  (export_record_last),
                .bus_select       (export_select),
                .bus_write        (bus_write),
                .bus_address      (bus_address),
                .bus_write_data   (bus_write_data),
                .bus_ready        (export_ready),
                .bus_read_data    (export_read_data)
            );
        end else begin : no_export
            assign record_ready        = 1'b1;
            assign export_record_valid = 1'b0;
            assign export_record_data  = 32'd0;
            assign export_record_last  = 1'b0;
            assign export_ready        = 1'b0;
            assign export_read_data    = 32'd0;
            wire unused_export = &{1'b0, record_valid, record_data, record_last, export_record_ready,
                                   export_select};
        end
    endgenerate

    host_bridge bridge (
        .host_clk           (host_clk),
        .host_reset         (host_reset),
        .host_power_on      (host_power_on),
        .bridge_data        (bridge_data),
        .bridge_be          (bridge_be),
        .bridge_txe_n       (bridge_txe_n),
        .bridge_rxf_n       (bridge_rxf_n),
        .bridge_wr_n        (bridge_wr_n),
        .bridge_rd_n        (bridge_rd_n),
        .bridge_oe_n        (bridge_oe_n),
        .domain_reset_valid (domain_reset_valid),
        .domain_reset_bits  (domain_reset_bits),
        .reset_busy         (reset_busy),
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .bus_select         (bus_select),
        .bus_write          (bus_write),
        .bus_address        (bus_address),
        .bus_write_data     (bus_write_data),
        .bus_ready          (bus_ready),
        .bus_read_data      (bus_read_data),
        .record_valid       (export_record_valid),
        .record_ready       (export_record_ready),
        .record_data        (export_record_data),
        .record_last        (export_record_last)
    );

    register_bus #(
        .VARIANT (VARIANT)
    ) decoder (
        .core_clk             (core_clk),
        .core_reset           (core_reset),
        .bus_select           (bus_select),
        .bus_address          (bus_address),
        .bus_ready            (bus_ready),
        .bus_read_data        (bus_read_data),
        .control_select       (control_select),
        .control_ready        (control_ready),
        .control_read_data    (control_read_data),
        .manager_select       (manager_select),
        .manager_ready        (manager_ready),
        .manager_read_data    (manager_read_data),
        .comparator_select    (comparator_select),
        .comparator_ready     (comparator_ready),
        .comparator_read_data (comparator_read_data),
        .watchdog_select      (watchdog_select),
        .watchdog_ready       (watchdog_ready),
        .watchdog_read_data   (watchdog_read_data),
        .forward_select       (forward_select),
        .forward_ready        (forward_ready),
        .forward_read_data    (forward_read_data),
        .mdio_select          (mdio_select),
        .mdio_ready           (mdio_ready),
        .mdio_read_data       (mdio_read_data),
        .export_select        (export_select),
        .export_ready         (export_ready),
        .export_read_data     (export_read_data),
        .statistics_select    (statistics_select),
        .statistics_ready     (statistics_ready),
        .statistics_read_data (statistics_read_data)
    );

    control_registers #(
        .VARIANT (VARIANT),
        .SLOTS   (SLOTS)
    ) registers (
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .bus_select     (control_select),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_write_data (bus_write_data),
        .bus_ready      (control_ready),
        .bus_read_data  (control_read_data),
        .pll_a_lock     (pll_a_lock),
        .pll_b_lock     (pll_b_lock),
        .bank_ready     (bank_ready),
        .port_up        (~port_down)
    );

    // ========================================================================
    // Transmit side, PHY management and relays
    // ========================================================================
    // The inline unit forwards each port pair and drives the relays from its
    // watchdog. The tap keeps its transmitters idle and energizes every relay,
    // so each port reaches its PHY.

    generate
        if (VARIANT == 1) begin : forwarding
            wire [PORTS-1:0] retire_pulse;
            wire [PORTS-1:0] retire_toggle;
            wire [PORTS-1:0] head_wait;
            wire             tx_heartbeat;

            inline_forward #(
                .DIRECTIONS (PORTS)
            ) forward (
                .rx_clk           (phy_rxc),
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
                .verdict_valid    (verdict_valid),
                .verdict_port     (verdict_port),
                .verdict_seq      (verdict_seq),
                .verdict_class    (verdict_class),
                .verdict_app      (verdict_app),
                .bus_select       (forward_select),
                .bus_write        (bus_write),
                .bus_address      (bus_address),
                .bus_write_data   (bus_write_data),
                .bus_ready        (forward_ready),
                .bus_read_data    (forward_read_data)
            );

            bypass_watchdog #(
                .VARIANT (VARIANT)
            ) watchdog (
                .wdog_clk       (wdog_clk),
                .pll_a_lock     (pll_a_lock),
                .pll_b_lock     (pll_b_lock),
                .core_clk       (core_clk),
                .core_reset     (core_reset),
                .bus_select     (watchdog_select),
                .bus_write      (bus_write),
                .bus_address    (bus_address),
                .bus_write_data (bus_write_data),
                .bus_ready      (watchdog_ready),
                .bus_read_data  (watchdog_read_data),
                .tx_clk         (tx_clk),
                .tx_reset       (tx_reset),
                .retire         (retire_pulse),
                .head_valid     (head_wait),
                .rx_clk         (phy_rxc),
                .rx_reset       (rx_reset),
                .rx_active      (rx_active),
                .relay          (relay)
            );

            wire unused_forwarding = &{1'b0, retire_toggle, tx_heartbeat};
        end else begin : idle
            tx_idle #(
                .PORTS (PORTS)
            ) transmit (
                .tx_clk_90  (tx_clk_90),
                .phy_txc    (phy_txc),
                .phy_txd    (phy_txd),
                .phy_tx_ctl (phy_tx_ctl)
            );

            assign relay              = 3'b111;
            assign forward_ready      = 1'b0;
            assign forward_read_data  = 32'd0;
            assign watchdog_ready     = 1'b0;
            assign watchdog_read_data = 32'd0;

            wire unused_idle = &{1'b0, tx_clk, tx_reset, forward_start, forward_seq, forward_accepted,
                                 forward_lead, forward_valid, forward_data, forward_error, forward_end,
                                 forward_fcs_ok, verdict_valid, verdict_port, verdict_seq, verdict_class,
                                 verdict_app, rx_active, forward_select, watchdog_select};
        end
    endgenerate

    // PHY management. MDIO is driven low or released, never high.
    wire mdio_drive_low;

    mdio_master management (
        .core_clk            (core_clk),
        .core_reset          (core_reset),
        .bus_select          (mdio_select),
        .bus_write           (bus_write),
        .bus_address         (bus_address),
        .bus_write_data      (bus_write_data),
        .bus_ready           (mdio_ready),
        .bus_read_data       (mdio_read_data),
        .mdc                 (phy_mdc),
        .mdio_in             (phy_mdio),
        .mdio_drive_low      (mdio_drive_low),
        .phy_reset_release_n (phy_reset_release_n),
        .phy_reset_n         (phy_reset_n)
    );

    assign phy_mdio = mdio_drive_low ? 1'b0 : 1'bz;

    assign bridge_reset_n = 1'b1;
    assign bridge_siwu_n  = 1'b1;

    wire unused_top = &{1'b0, rx_clock_present};

endmodule
