// ============================================================================
// tb_top.v  Board around probe_top with observation of unit ports
// ============================================================================
`timescale 1ns/1fs

// Instances observed inside the probe (interface ports only)
`ifndef PATH_MANAGER
`define PATH_MANAGER dut.u_flow_manager
`endif
`ifndef PATH_BANK_A
`define PATH_BANK_A dut.u_bank_a
`endif
`ifndef PATH_BANK_B
`define PATH_BANK_B dut.u_bank_b
`endif
`ifndef PATH_BRIDGE
`define PATH_BRIDGE dut.bridge
`endif

module tb_top #(
    parameter VARIANT      = 0,
    parameter SLOTS        = 64,
    parameter SRAM_BW_EDGE = 0,
    parameter BUCKET_BITS  = 15
);

    // ------------------------------------------------------------------------
    // Board oscillator, 25 MHz
    // ------------------------------------------------------------------------
    reg clk25 = 1'b0;
    always #20.0 clk25 = ~clk25;

    // ------------------------------------------------------------------------
    // PHYs
    // ------------------------------------------------------------------------
    wire [5:0]  phy_rxc;
    wire [23:0] phy_rxd;
    wire [5:0]  phy_rx_ctl;
    wire [5:0]  phy_txc;
    wire [23:0] phy_txd;
    wire [5:0]  phy_tx_ctl;
    wire        phy_mdc;
    wire        phy_mdio;
    wire        phy_reset_n;
    wire [2:0]  relay;

    genvar index;
    generate
        for (index = 0; index < 6; index = index + 1) begin : g_phy
            phy_rgmii #(.PORT(index)) u_phy (
                .rxc    (phy_rxc[index]),
                .rxd    (phy_rxd[4*index +: 4]),
                .rx_ctl (phy_rx_ctl[index]));
            phy_rgmii_tx #(.PORT(index)) u_phy_tx (
                .txc    (phy_txc[index]),
                .txd    (phy_txd[4*index +: 4]),
                .tx_ctl (phy_tx_ctl[index]));
        end
    endgenerate

    // MDIO has the FPGA pin's pull-up
    pullup (phy_mdio);

    phy_mdio u_mdio (
        .mdc  (phy_mdc),
        .mdio (phy_mdio));

    // ------------------------------------------------------------------------
    // SRAMs, bus resolved here
    // ------------------------------------------------------------------------
    wire        sram_a_clk, sram_a_ce_n, sram_a_we_n;
    wire [3:0]  sram_a_bw_n;
    wire [17:0] sram_a_addr;
    wire [35:0] sram_a_dq, sram_a_q, sram_a_dq_z;
    wire        sram_a_q_enable;
    wire        sram_b_clk, sram_b_ce_n, sram_b_we_n;
    wire [3:0]  sram_b_bw_n;
    wire [17:0] sram_b_addr;
    wire [35:0] sram_b_dq, sram_b_q, sram_b_dq_z;
    wire        sram_b_q_enable;

    assign sram_a_dq = sram_a_q_enable ? sram_a_q : 36'bz;
    assign sram_b_dq = sram_b_q_enable ? sram_b_q : 36'bz;

    generate
        for (index = 0; index < 36; index = index + 1) begin : g_sram_sense
            assign sram_a_dq_z[index] = (sram_a_dq[index] === 1'bz);
            assign sram_b_dq_z[index] = (sram_b_dq[index] === 1'bz);
        end
    endgenerate

    sram_zbt #(.BANK(0), .BW_EDGE(SRAM_BW_EDGE)) u_sram_a (
        .clk (sram_a_clk), .ce_n (sram_a_ce_n), .we_n (sram_a_we_n), .bw_n (sram_a_bw_n),
        .addr (sram_a_addr), .dq (sram_a_dq), .dq_z (sram_a_dq_z), .q (sram_a_q),
        .q_enable (sram_a_q_enable));

    sram_zbt #(.BANK(1), .BW_EDGE(SRAM_BW_EDGE)) u_sram_b (
        .clk (sram_b_clk), .ce_n (sram_b_ce_n), .we_n (sram_b_we_n), .bw_n (sram_b_bw_n),
        .addr (sram_b_addr), .dq (sram_b_dq), .dq_z (sram_b_dq_z), .q (sram_b_q),
        .q_enable (sram_b_q_enable));

    // ------------------------------------------------------------------------
    // Bridge chip, bus resolved here
    // ------------------------------------------------------------------------
    wire        bridge_clk;
    wire [31:0] bridge_data, bridge_chip_data;
    wire [3:0]  bridge_be;
    wire [35:0] bridge_bus_z;
    wire        bridge_chip_enable;
    wire        bridge_txe_n, bridge_rxf_n, bridge_wr_n, bridge_rd_n, bridge_oe_n;
    wire        bridge_reset_n, bridge_siwu_n;

    assign bridge_data = bridge_chip_enable ? bridge_chip_data : 32'bz;
    assign bridge_be   = bridge_chip_enable ? 4'hf : 4'bz;

    generate
        for (index = 0; index < 32; index = index + 1) begin : g_bridge_sense
            assign bridge_bus_z[index] = (bridge_data[index] === 1'bz);
        end
        for (index = 0; index < 4; index = index + 1) begin : g_bridge_be_sense
            assign bridge_bus_z[32 + index] = (bridge_be[index] === 1'bz);
        end
    endgenerate

    bridge_chip u_bridge (
        .clk (bridge_clk), .data (bridge_data), .be (bridge_be), .bus_z (bridge_bus_z),
        .chip_data (bridge_chip_data), .chip_enable (bridge_chip_enable),
        .txe_n (bridge_txe_n), .rxf_n (bridge_rxf_n), .wr_n (bridge_wr_n), .rd_n (bridge_rd_n),
        .oe_n (bridge_oe_n), .reset_n (bridge_reset_n), .siwu_n (bridge_siwu_n));

    // ------------------------------------------------------------------------
    // Probe
    // ------------------------------------------------------------------------
    probe_top #(
        .VARIANT     (VARIANT),
        .SLOTS       (SLOTS),
        .BUCKET_BITS (BUCKET_BITS)
    ) dut (
        .clk25          (clk25),
        .phy_rxc        (phy_rxc),
        .phy_rxd        (phy_rxd),
        .phy_rx_ctl     (phy_rx_ctl),
        .phy_txc        (phy_txc),
        .phy_txd        (phy_txd),
        .phy_tx_ctl     (phy_tx_ctl),
        .phy_mdc        (phy_mdc),
        .phy_mdio       (phy_mdio),
        .phy_reset_n    (phy_reset_n),
        .relay          (relay),
        .sram_a_clk     (sram_a_clk),
        .sram_a_ce_n    (sram_a_ce_n),
        .sram_a_we_n    (sram_a_we_n),
        .sram_a_bw_n    (sram_a_bw_n),
        .sram_a_addr    (sram_a_addr),
        .sram_a_dq      (sram_a_dq),
        .sram_b_clk     (sram_b_clk),
        .sram_b_ce_n    (sram_b_ce_n),
        .sram_b_we_n    (sram_b_we_n),
        .sram_b_bw_n    (sram_b_bw_n),
        .sram_b_addr    (sram_b_addr),
        .sram_b_dq      (sram_b_dq),
        .bridge_clk     (bridge_clk),
        .bridge_data    (bridge_data),
        .bridge_be      (bridge_be),
        .bridge_txe_n   (bridge_txe_n),
        .bridge_rxf_n   (bridge_rxf_n),
        .bridge_wr_n    (bridge_wr_n),
        .bridge_rd_n    (bridge_rd_n),
        .bridge_oe_n    (bridge_oe_n),
        .bridge_reset_n (bridge_reset_n),
        .bridge_siwu_n  (bridge_siwu_n));

    // Table size for the harness's model banks
    export "DPI-C" function tb_bucket_bits;
    function int tb_bucket_bits();
        tb_bucket_bits = BUCKET_BITS;
    endfunction

    // 1 when the flow manager is built from port sequencers and bank fronts
    export "DPI-C" function tb_split;
    function int tb_split();
`ifdef PATH_FRONT_A
        tb_split = 1;
`else
        tb_split = 0;
`endif
    endfunction

    // Units of the variants that the probe instantiates: bit 0 forwarder,
    // 1 watchdog, 2 MDIO master, 3 tap export
    export "DPI-C" function tb_units;
    function int tb_units();
        tb_units = 0;
`ifdef HAVE_FORWARD
        tb_units = tb_units | 1;
`endif
`ifdef HAVE_WATCHDOG
        tb_units = tb_units | 2;
`endif
`ifdef HAVE_MDIO
        tb_units = tb_units | 4;
`endif
`ifdef HAVE_EXPORT
        tb_units = tb_units | 8;
`endif
    endfunction

    // ------------------------------------------------------------------------
    // Faults forced by the cases
    // ------------------------------------------------------------------------
    // Bit 0 stops core_clk, 1 holds PLL B unlocked, 2 keeps direction 0's
    // head frame from starting, 3 brings the bridge's response FIFO up late,
    // 8 + i cuts port i's bytes to the forwarder.
    reg [15:0] forced = 16'd0;

    export "DPI-C" function tb_force;
    function void tb_force(input int what, input int on);
        forced[what[3:0]] = on[0];
    endfunction

    always @(forced[0])
        if (forced[0])
            force dut.core_clk = 1'b0;
        else
            release dut.core_clk;

    always @(forced[1])
        if (forced[1])
            force dut.pll_b_lock = 1'b0;
        else
            release dut.pll_b_lock;

    // The host side of the response FIFO sees the core side's acknowledge
    // fall four host_clk edges after the command FIFO has come up, as late
    // resolving synchronizers of the two FIFOs can make it
    reg       response_late_held = 1'b0;
    reg       response_late_done = 1'b0;
    reg [1:0] response_late_edges = 2'd0;

    always @(posedge bridge_clk)
        if (!forced[3])
            response_late_done <= 1'b0;
        else if (!response_late_held && !response_late_done
                 && `PATH_BRIDGE.response_fifo.write_acknowledge_seen) begin
            force `PATH_BRIDGE.response_fifo.write_acknowledge_seen = 1'b1;
            response_late_held  <= 1'b1;
            response_late_edges <= 2'd0;
        end else if (response_late_held && !`PATH_BRIDGE.command_fifo.write_down) begin
            if (response_late_edges == 2'd3) begin
                release `PATH_BRIDGE.response_fifo.write_acknowledge_seen;
                response_late_held <= 1'b0;
                response_late_done <= 1'b1;
            end else
                response_late_edges <= response_late_edges + 2'd1;
        end

`ifdef HAVE_FORWARD
    generate
        if (VARIANT == 1) begin : g_wedge
            always @(forced[2])
                if (forced[2])
                    force `PATH_FORWARD.direction[0].queue.bytes_ready = 1'b0;
                else
                    release `PATH_FORWARD.direction[0].queue.bytes_ready;
        end
    endgenerate
`endif

    generate
        for (index = 0; index < 6; index = index + 1) begin : g_cut
            always @(forced[8 + index])
                if (forced[8 + index]) begin
                    force dut.receive[index].port.forward_start = 1'b0;
                    force dut.receive[index].port.forward_valid = 1'b0;
                    force dut.receive[index].port.forward_end   = 1'b0;
                end else begin
                    release dut.receive[index].port.forward_start;
                    release dut.receive[index].port.forward_valid;
                    release dut.receive[index].port.forward_end;
                end
        end
    endgenerate

`ifdef HAVE_FORWARD
    // ------------------------------------------------------------------------
    // Reset ports of the forwarder
    // ------------------------------------------------------------------------
    // Taken at every change, as the resets are asserted asynchronously
    import "DPI-C" function void tb_forward_resets(input int rx_reset, input int tx_reset,
                                                   input int core_reset);

    generate
        if (VARIANT == 1) begin : g_forward_resets
            always @(`PATH_FORWARD.rx_reset or `PATH_FORWARD.tx_reset or `PATH_FORWARD.core_reset)
                tb_forward_resets({26'd0, `PATH_FORWARD.rx_reset}, {31'd0, `PATH_FORWARD.tx_reset},
                                  {31'd0, `PATH_FORWARD.core_reset});
        end
    endgenerate
`endif

    // ------------------------------------------------------------------------
    // Pins seen by the board
    // ------------------------------------------------------------------------
    import "DPI-C" function void tb_pins(input int relay_pins, input int tx_ctl, input int txd,
                                         input int phy_reset_n);

    always @(posedge clk25)
        tb_pins({29'd0, relay}, {26'd0, phy_tx_ctl}, {8'd0, phy_txd}, {31'd0, phy_reset_n});

    // ------------------------------------------------------------------------
    // Flow manager ports, and the bank fronts' ports when it has them
    // ------------------------------------------------------------------------
    import "DPI-C" function void tb_key(input int port, input bit [177:0] data);
    import "DPI-C" function void tb_window(input int port, input bit [285:0] data);
    import "DPI-C" function void tb_tail(input int port, input bit [26:0] data);
    import "DPI-C" function void tb_verdict(input int port, input int seq, input int verdict_class,
                                            input int app);
    import "DPI-C" function void tb_stat(input int port, input int app, input int bytes);
    import "DPI-C" function void tb_manager_request(input int bank, input bit [84:0] data);
    import "DPI-C" function void tb_manager_response(input int bank, input bit [86:0] data);
    import "DPI-C" function void tb_compare(input int tag, input bit [255:0] window);
    import "DPI-C" function void tb_result(input int tag, input int match, input int slot, input int app);
    import "DPI-C" function void tb_record_word(input int data, input int last);
    import "DPI-C" function void tb_levels(input int core_reset, input int port_down,
                                           input int bank_down, input int bank_ready,
                                           input int sram_reset, input bit [95:0] drop_count);
    import "DPI-C" function void tb_core_cycle(input int key_valid, input int key_ready,
                                               input int window_valid, input int window_ready,
                                               input int tail_valid, input int tail_ready,
                                               input int handshakes);
    import "DPI-C" function void tb_bank_request(input int bank, input bit [84:0] data);
    import "DPI-C" function void tb_bank_response(input int bank, input bit [86:0] data);
    import "DPI-C" function void tb_manager_bus(input int address, input int write);
`ifdef PATH_FRONT_A
    import "DPI-C" function void tb_front_key(input int bank, input bit [59:0] data);
    import "DPI-C" function void tb_front_end(input int bank, input bit [27:0] data);
    import "DPI-C" function void tb_front_answer(input int bank, input int port, input bit [26:0] data);
`endif

    wire        core_clk   = `PATH_MANAGER.core_clk;
    wire        core_reset = `PATH_MANAGER.core_reset;

    reg  [5:0]  port_down_last  = 6'd0;
    reg  [95:0] drop_count_last = 96'd0;
    reg         core_reset_last = 1'b0;
    reg  [1:0]  bank_down_last  = 2'd0;
    reg  [1:0]  bank_ready_last = 2'd0;
    reg  [1:0]  sram_reset_last = 2'd0;
    reg         bus_select_last = 1'b0;

    wire [5:0]  key_fire    = `PATH_MANAGER.key_valid & `PATH_MANAGER.key_ready;
    wire [5:0]  window_fire = `PATH_MANAGER.window_valid & `PATH_MANAGER.window_ready;
    wire [5:0]  tail_fire   = `PATH_MANAGER.tail_valid & `PATH_MANAGER.tail_ready;
    wire [1:0]  bank_ready  = {`PATH_BANK_B.bank_ready, `PATH_BANK_A.bank_ready};
    wire [1:0]  bank_down   = {`PATH_BANK_B.bank_down, `PATH_BANK_A.bank_down};
    wire [1:0]  sram_reset  = {`PATH_BANK_B.sram_reset, `PATH_BANK_A.sram_reset};

    integer port;
    always @(posedge core_clk) begin
        tb_core_cycle({26'd0, `PATH_MANAGER.key_valid}, {26'd0, `PATH_MANAGER.key_ready},
                      {26'd0, `PATH_MANAGER.window_valid}, {26'd0, `PATH_MANAGER.window_ready},
                      {26'd0, `PATH_MANAGER.tail_valid}, {26'd0, `PATH_MANAGER.tail_ready},
                      {18'd0, `PATH_MANAGER.record_valid, `PATH_MANAGER.record_ready,
                       `PATH_MANAGER.response_valid, `PATH_MANAGER.response_ready,
                       `PATH_MANAGER.request_valid, `PATH_MANAGER.request_ready,
                       `PATH_MANAGER.compare_valid, `PATH_MANAGER.compare_ready,
                       `PATH_MANAGER.stat_valid, `PATH_MANAGER.stat_ready});

        // A verdict shown in the cycle in which its port goes down was loaded
        // at the edge that raised port_down, where no registered logic can
        // hold it back, so it is taken before the levels of this edge
        if (`PATH_MANAGER.verdict_valid)
            tb_verdict({29'd0, `PATH_MANAGER.verdict_port}, {24'd0, `PATH_MANAGER.verdict_seq},
                       {30'd0, `PATH_MANAGER.verdict_class}, {24'd0, `PATH_MANAGER.verdict_app});

        if (`PATH_MANAGER.port_down != port_down_last || `PATH_MANAGER.drop_count != drop_count_last ||
            core_reset != core_reset_last || bank_down != bank_down_last ||
            bank_ready != bank_ready_last || sram_reset != sram_reset_last)
            tb_levels({31'd0, core_reset}, {26'd0, `PATH_MANAGER.port_down}, {30'd0, bank_down},
                      {30'd0, bank_ready}, {30'd0, sram_reset}, `PATH_MANAGER.drop_count);
        port_down_last  = `PATH_MANAGER.port_down;
        drop_count_last = `PATH_MANAGER.drop_count;
        core_reset_last = core_reset;
        bank_down_last  = bank_down;
        bank_ready_last = bank_ready;
        sram_reset_last = sram_reset;

        if (`PATH_MANAGER.bus_select && !bus_select_last)
            tb_manager_bus({16'd0, `PATH_MANAGER.bus_address}, {31'd0, `PATH_MANAGER.bus_write});
        bus_select_last = `PATH_MANAGER.bus_select;

        // records in the order the manager takes them, keys first in a cycle
        for (port = 0; port < 6; port = port + 1)
            if (key_fire[port])
                tb_key(port, `PATH_MANAGER.key_data[178*port +: 178]);
        for (port = 0; port < 6; port = port + 1)
            if (window_fire[port])
                tb_window(port, `PATH_MANAGER.window_data[286*port +: 286]);
        for (port = 0; port < 6; port = port + 1)
            if (tail_fire[port])
                tb_tail(port, `PATH_MANAGER.tail_data[27*port +: 27]);

        if (`PATH_MANAGER.compare_valid && `PATH_MANAGER.compare_ready)
            tb_compare({24'd0, `PATH_MANAGER.compare_tag}, `PATH_MANAGER.compare_window);
        if (`PATH_MANAGER.result_valid)
            tb_result({24'd0, `PATH_MANAGER.result_tag}, {31'd0, `PATH_MANAGER.result_match},
                      {25'd0, `PATH_MANAGER.result_slot}, {24'd0, `PATH_MANAGER.result_app});

        if (`PATH_MANAGER.request_valid[0] && `PATH_MANAGER.request_ready[0])
            tb_manager_request(0, `PATH_MANAGER.request_data[84:0]);
        if (`PATH_MANAGER.request_valid[1] && `PATH_MANAGER.request_ready[1])
            tb_manager_request(1, `PATH_MANAGER.request_data[169:85]);
        // bank ports after the manager's, in the same cycle
        if (`PATH_BANK_A.request_valid && `PATH_BANK_A.request_ready)
            tb_bank_request(0, `PATH_BANK_A.request_data);
        if (`PATH_BANK_A.response_valid && `PATH_BANK_A.response_ready)
            tb_bank_response(0, `PATH_BANK_A.response_data);
        if (`PATH_BANK_B.request_valid && `PATH_BANK_B.request_ready)
            tb_bank_request(1, `PATH_BANK_B.request_data);
        if (`PATH_BANK_B.response_valid && `PATH_BANK_B.response_ready)
            tb_bank_response(1, `PATH_BANK_B.response_data);

        if (`PATH_MANAGER.response_valid[0] && `PATH_MANAGER.response_ready[0])
            tb_manager_response(0, `PATH_MANAGER.response_data[86:0]);
        if (`PATH_MANAGER.response_valid[1] && `PATH_MANAGER.response_ready[1])
            tb_manager_response(1, `PATH_MANAGER.response_data[173:87]);

        if (`PATH_MANAGER.stat_valid && `PATH_MANAGER.stat_ready)
            tb_stat({29'd0, `PATH_MANAGER.stat_port}, {24'd0, `PATH_MANAGER.stat_app},
                    {16'd0, `PATH_MANAGER.stat_bytes});

        // record words in stream order, packets rebuilt by the harness
        if (`PATH_MANAGER.record_valid && `PATH_MANAGER.record_ready)
            tb_record_word(`PATH_MANAGER.record_data, {31'd0, `PATH_MANAGER.record_last});

`ifdef PATH_FRONT_A
        // keys and ends in the order each bank front takes them
        if (`PATH_FRONT_A.key_valid && `PATH_FRONT_A.key_ready)
            tb_front_key(0, `PATH_FRONT_A.key_data);
        if (`PATH_FRONT_B.key_valid && `PATH_FRONT_B.key_ready)
            tb_front_key(1, `PATH_FRONT_B.key_data);
        if (`PATH_FRONT_A.end_valid && `PATH_FRONT_A.end_ready)
            tb_front_end(0, `PATH_FRONT_A.end_data);
        if (`PATH_FRONT_B.end_valid && `PATH_FRONT_B.end_ready)
            tb_front_end(1, `PATH_FRONT_B.end_data);
        for (port = 0; port < 6; port = port + 1) begin
            if (`PATH_FRONT_A.answer_valid[port] && `PATH_FRONT_A.answer_ready[port])
                tb_front_answer(0, port, `PATH_FRONT_A.answer_data[27*port +: 27]);
            if (`PATH_FRONT_B.answer_valid[port] && `PATH_FRONT_B.answer_ready[port])
                tb_front_answer(1, port, `PATH_FRONT_B.answer_data[27*port +: 27]);
        end
`endif
    end

    // ------------------------------------------------------------------------
    // Crossing ports around the domain resets
    // ------------------------------------------------------------------------
    // Ports 0-5 record writes, 6-11 manager intake, 12-15 manager bank ports,
    // 16-19 engine ports, 20-23 bridge FIFO ports, 24 bridge chip reads.
    wire [5:0] rx_reset   = dut.rx_reset;
    wire       sram_reset_domain = dut.sram_reset;
    wire       host_reset = dut.host_reset;
    wire [5:0] intake_fire = key_fire | window_fire | tail_fire;

    generate
        for (index = 0; index < 6; index = index + 1) begin : g_port_watch
            crossing_watch #(.INDEX(index), .STRICT(1)) u_write (
                .clk (phy_rxc[index]), .reset (rx_reset[index]), .other_reset (core_reset),
                .down (dut.receive[index].port.records.write_down),
                .valid (dut.receive[index].port.records.write_valid),
                .ready (dut.receive[index].port.records.write_ready),
                .transfer (dut.receive[index].port.records.write_valid &&
                           dut.receive[index].port.records.write_ready));
            crossing_watch #(.INDEX(6 + index), .STRICT(0)) u_intake (
                .clk (core_clk), .reset (core_reset), .other_reset (rx_reset[index]),
                .down (`PATH_MANAGER.port_down[index]), .valid (`PATH_MANAGER.key_valid[index]),
                .ready (`PATH_MANAGER.key_ready[index]), .transfer (intake_fire[index]));
        end
    endgenerate

    crossing_watch #(.INDEX(12), .STRICT(1)) u_request_a_watch (
        .clk (core_clk), .reset (core_reset), .other_reset (sram_reset_domain), .down (bank_down[0]),
        .valid (`PATH_MANAGER.request_valid[0]), .ready (`PATH_MANAGER.request_ready[0]),
        .transfer (`PATH_MANAGER.request_valid[0] && `PATH_MANAGER.request_ready[0]));
    crossing_watch #(.INDEX(13), .STRICT(1)) u_request_b_watch (
        .clk (core_clk), .reset (core_reset), .other_reset (sram_reset_domain), .down (bank_down[1]),
        .valid (`PATH_MANAGER.request_valid[1]), .ready (`PATH_MANAGER.request_ready[1]),
        .transfer (`PATH_MANAGER.request_valid[1] && `PATH_MANAGER.request_ready[1]));
    crossing_watch #(.INDEX(14), .STRICT(0)) u_response_a_watch (
        .clk (core_clk), .reset (core_reset), .other_reset (sram_reset_domain), .down (bank_down[0]),
        .valid (`PATH_MANAGER.response_valid[0]), .ready (`PATH_MANAGER.response_ready[0]),
        .transfer (`PATH_MANAGER.response_valid[0] && `PATH_MANAGER.response_ready[0]));
    crossing_watch #(.INDEX(15), .STRICT(0)) u_response_b_watch (
        .clk (core_clk), .reset (core_reset), .other_reset (sram_reset_domain), .down (bank_down[1]),
        .valid (`PATH_MANAGER.response_valid[1]), .ready (`PATH_MANAGER.response_ready[1]),
        .transfer (`PATH_MANAGER.response_valid[1] && `PATH_MANAGER.response_ready[1]));

    crossing_watch #(.INDEX(16), .STRICT(0)) u_engine_request_a_watch (
        .clk (`PATH_BANK_A.sram_clk), .reset (sram_reset_domain), .other_reset (core_reset),
        .down (`PATH_BANK_A.request_down_sram), .valid (`PATH_BANK_A.engine_request_valid),
        .ready (`PATH_BANK_A.engine_request_ready),
        .transfer (`PATH_BANK_A.engine_request_valid && `PATH_BANK_A.engine_request_ready));
    crossing_watch #(.INDEX(17), .STRICT(0)) u_engine_request_b_watch (
        .clk (`PATH_BANK_B.sram_clk), .reset (sram_reset_domain), .other_reset (core_reset),
        .down (`PATH_BANK_B.request_down_sram), .valid (`PATH_BANK_B.engine_request_valid),
        .ready (`PATH_BANK_B.engine_request_ready),
        .transfer (`PATH_BANK_B.engine_request_valid && `PATH_BANK_B.engine_request_ready));
    crossing_watch #(.INDEX(18), .STRICT(1)) u_engine_response_a_watch (
        .clk (`PATH_BANK_A.sram_clk), .reset (sram_reset_domain), .other_reset (core_reset),
        .down (`PATH_BANK_A.response_down_sram), .valid (`PATH_BANK_A.engine_response_valid),
        .ready (`PATH_BANK_A.engine_response_ready),
        .transfer (`PATH_BANK_A.engine_response_valid && `PATH_BANK_A.engine_response_ready));
    crossing_watch #(.INDEX(19), .STRICT(1)) u_engine_response_b_watch (
        .clk (`PATH_BANK_B.sram_clk), .reset (sram_reset_domain), .other_reset (core_reset),
        .down (`PATH_BANK_B.response_down_sram), .valid (`PATH_BANK_B.engine_response_valid),
        .ready (`PATH_BANK_B.engine_response_ready),
        .transfer (`PATH_BANK_B.engine_response_valid && `PATH_BANK_B.engine_response_ready));

    crossing_watch #(.INDEX(20), .STRICT(1)) u_command_write_watch (
        .clk (bridge_clk), .reset (host_reset), .other_reset (core_reset),
        .down (`PATH_BRIDGE.command_fifo.write_down), .valid (`PATH_BRIDGE.command_push),
        .ready (`PATH_BRIDGE.command_write_ready),
        .transfer (`PATH_BRIDGE.command_push && `PATH_BRIDGE.command_write_ready));
    crossing_watch #(.INDEX(21), .STRICT(0)) u_command_read_watch (
        .clk (core_clk), .reset (core_reset), .other_reset (host_reset),
        .down (`PATH_BRIDGE.command_fifo.read_down), .valid (`PATH_BRIDGE.command_read_valid),
        .ready (`PATH_BRIDGE.command_read_ready),
        .transfer (`PATH_BRIDGE.command_read_valid && `PATH_BRIDGE.command_read_ready));
    crossing_watch #(.INDEX(22), .STRICT(1)) u_response_write_watch (
        .clk (core_clk), .reset (core_reset), .other_reset (host_reset),
        .down (`PATH_BRIDGE.response_fifo.write_down), .valid (`PATH_BRIDGE.response_write_valid),
        .ready (`PATH_BRIDGE.response_write_ready),
        .transfer (`PATH_BRIDGE.response_write_valid && `PATH_BRIDGE.response_write_ready));
    crossing_watch #(.INDEX(23), .STRICT(0)) u_response_read_watch (
        .clk (bridge_clk), .reset (host_reset), .other_reset (core_reset),
        .down (`PATH_BRIDGE.response_fifo.read_down), .valid (`PATH_BRIDGE.response_read_valid),
        .ready (!`PATH_BRIDGE.response_staged),
        .transfer (`PATH_BRIDGE.response_read_valid && !`PATH_BRIDGE.response_staged));
    crossing_watch #(.INDEX(24), .STRICT(0)) u_chip_watch (
        .clk (bridge_clk), .reset (host_reset), .other_reset (1'b0), .down (host_reset),
        .valid (!bridge_rxf_n), .ready (!bridge_rd_n), .transfer (!bridge_rd_n && !bridge_rxf_n));

endmodule
