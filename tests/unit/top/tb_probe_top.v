// ============================================================================
// tb_probe_top.v  Top-level smoke test through the bridge pins
// ============================================================================

`timescale 1ps / 1ps

module tb_probe_top;

    parameter VARIANT = 0;

    // ------------------------------------------------------------------------
    // Board clocks
    // ------------------------------------------------------------------------

    reg       clk25      = 1'b0;
    reg       bridge_clk = 1'b0;
    reg [5:0] phy_rxc    = 6'd0;

    always #20000 clk25 = ~clk25;
    always #5000 bridge_clk = ~bridge_clk;

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : receive_clock
            always #(4000 + g) phy_rxc[g] = ~phy_rxc[g];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    wire [5:0]  phy_txc;
    wire [23:0] phy_txd;
    wire [5:0]  phy_tx_ctl;
    wire        phy_mdc;
    wire        phy_mdio;
    wire        phy_reset_n;
    wire [2:0]  relay;

    wire        sram_a_clk;
    wire        sram_a_ce_n;
    wire        sram_a_we_n;
    wire [3:0]  sram_a_bw_n;
    wire [17:0] sram_a_addr;
    wire [35:0] sram_a_dq;
    wire        sram_b_clk;
    wire        sram_b_ce_n;
    wire        sram_b_we_n;
    wire [3:0]  sram_b_bw_n;
    wire [17:0] sram_b_addr;
    wire [35:0] sram_b_dq;

    wire [31:0] bridge_data;
    wire [3:0]  bridge_be;
    reg         bridge_txe_n = 1'b0;
    reg         bridge_rxf_n = 1'b1;
    wire        bridge_wr_n;
    wire        bridge_rd_n;
    wire        bridge_oe_n;
    wire        bridge_reset_n;
    wire        bridge_siwu_n;

    // The synthesized netlist has its parameters fixed at synthesis
`ifdef NETLIST
    probe_top dut (
`else
    probe_top #(
        .VARIANT        (VARIANT),
        .SLOTS          (64),
        .PHY_DELAY_LOG2 (6)
    ) dut (
`endif
        .clk25          (clk25),
        .phy_rxc        (phy_rxc),
        .phy_rxd        (24'd0),
        .phy_rx_ctl     (6'd0),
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
        .bridge_siwu_n  (bridge_siwu_n)
    );

    // MDIO and the SRAM buses idle high as board pull-ups would hold them
    pullup (phy_mdio);
    generate
        for (g = 0; g < 36; g = g + 1) begin : sram_pull
            pullup (sram_a_dq[g]);
            pullup (sram_b_dq[g]);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    integer passed = 0;
    integer failed = 0;

    task check;
        input condition;
        input [8*64-1:0] message;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL at %0d ns: %0s", $time / 1000, message);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Host model
    // ------------------------------------------------------------------------

    reg  [31:0] host_words [0:255];
    integer     host_count = 0;
    integer     host_next  = 0;
    reg  [31:0] taken [0:255];
    integer     taken_count = 0;

    assign bridge_data = !bridge_oe_n ? host_words[host_next] : 32'bz;
    assign bridge_be   = !bridge_oe_n ? 4'hF : 4'bz;

    always @(posedge bridge_clk) begin
        if (!bridge_oe_n && !bridge_rd_n && !bridge_rxf_n)
            host_next = host_next + 1;
        bridge_rxf_n <= (host_next >= host_count);
        if (!bridge_wr_n && !bridge_txe_n) begin
            taken[taken_count] = bridge_data;
            taken_count = taken_count + 1;
        end
    end

    task read_register;
        input  [15:0] address;
        output [31:0] value;
        integer first;
        integer cycles;
        begin
            first = taken_count;
            host_words[host_count] = {4'h2, 12'h000, address};
            host_count = host_count + 1;
            cycles = 0;
            while (taken_count < first + 2 && cycles < 20000) begin
                @(posedge bridge_clk);
                cycles = cycles + 1;
            end
            check(taken_count == first + 2, "read answered");
            check(taken[first] == {4'h2, 12'h000, address}, "read header");
            value = taken[first + 1];
        end
    endtask

    task write_register;
        input [15:0] address;
        input [31:0] value;
        integer first;
        integer cycles;
        begin
            first = taken_count;
            host_words[host_count]     = {4'h1, 12'h000, address};
            host_words[host_count + 1] = value;
            host_count = host_count + 2;
            cycles = 0;
            while (taken_count < first + 1 && cycles < 20000) begin
                @(posedge bridge_clk);
                cycles = cycles + 1;
            end
            check(taken_count == first + 1 && taken[first] == {4'h1, 12'h000, address}, "write acknowledged");
        end
    endtask

    // ------------------------------------------------------------------------
    // Transmit clock
    // ------------------------------------------------------------------------

    real txc_rise = 0.0;
    real txc_period = 0.0;

    always @(posedge phy_txc[3]) begin
        txc_period = $realtime - txc_rise;
        txc_rise   = $realtime;
    end

`ifndef NETLIST
    // ------------------------------------------------------------------------
    // Unknown control values
    // ------------------------------------------------------------------------
    // Sampled every nanosecond once every domain has left its first reset,
    // and on through the later reset pulse. The forwarded clocks are X in the
    // primitive models until their PLL runs, so sampling waits for that. Only
    // a four-state simulator can see an X here.

    wire [59:0] pin_controls = {phy_txc, phy_txd, phy_tx_ctl, phy_mdc, phy_reset_n, relay,
                                sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_bw_n,
                                sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_bw_n,
                                bridge_wr_n, bridge_rd_n, bridge_oe_n, bridge_reset_n, bridge_siwu_n};
    wire [47:0] unit_controls = {dut.key_valid, dut.key_ready, dut.window_valid, dut.window_ready,
                                 dut.tail_valid, dut.tail_ready,
                                 dut.request_valid, dut.request_ready, dut.response_valid, dut.response_ready,
                                 dut.bank_down, dut.bank_ready};
    wire [5:0]  core_controls = {dut.compare_valid, dut.compare_ready, dut.result_valid,
                                 dut.stat_valid, dut.stat_ready, dut.core_reset};
    integer unknown_samples = 0;
    reg     resets_done     = 1'b0;

    always #1000 begin
        if ({dut.rx_reset, dut.tx_reset, dut.core_reset, dut.sram_reset, dut.host_reset} === 10'd0)
            resets_done = 1'b1;
        if (resets_done && ^{pin_controls, unit_controls, core_controls} === 1'bx) begin
            if (unknown_samples == 0)
                $display("FAIL: unknown control value at %0t ps: pins %b units %b core %b",
                         $time, pin_controls, unit_controls, core_controls);
            unknown_samples = unknown_samples + 1;
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    reg [31:0] value;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_probe_top.vcd");
            $dumpvars(0, tb_probe_top);
        end

        #1000000;
        check(relay === (VARIANT == 0 ? 3'b111 : 3'b000) && phy_mdc === 1'b0 && phy_mdio === 1'b1,
              "relays, MDC and MDIO");
        check(bridge_reset_n === 1'b1 && bridge_siwu_n === 1'b1, "bridge RESET_N and SIWU_N high");
        check(bridge_wr_n === 1'b1 && bridge_oe_n !== 1'bx && bridge_rd_n !== 1'bx, "bridge strobes known");
        check(phy_reset_n === 1'b0, "PHY reset held before lock");

        #20000000;
        check(phy_txd === 24'd0 && phy_tx_ctl === 6'd0, "transmit pins idle");
        check(txc_period > 7999.0 && txc_period < 8001.0, "TXC runs at 125 MHz");
        check(^{sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_bw_n, sram_a_addr} !== 1'bx, "SRAM A control known");
        check(^{sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_bw_n, sram_b_addr} !== 1'bx, "SRAM B control known");

        read_register(16'h0000, value);
        check(value == 32'h52464450, "identity");
        read_register(16'h0001, value);
        check(value == 32'h00010000, "version");
        read_register(16'h0002, value);
        check(value == {16'd0, 8'd64, 7'd0, VARIANT == 1}, "configuration");
        read_register(16'h0003, value);
        check(value[1:0] == 2'b11, "both PLLs locked");
        check(value[9:4] == 6'b111111, "every port up");
        write_register(16'h0004, 32'hC0FFEE01);
        read_register(16'h0004, value);
        check(value == 32'hC0FFEE01, "scratch");
        read_register(16'h3000, value);
        check(value == 32'd0, "unmapped read");

        // A core reset pulse through the domain reset register
        write_register(16'h0008, 32'h0000_0080);
        #5000000;
        read_register(16'h0004, value);
        check(value == 32'd0, "scratch cleared by the core reset");
        read_register(16'h0000, value);
        check(value == 32'h52464450, "identity after the core reset");

        // 64 oscillator cycles of PHY reset delay in this build. The netlist
        // keeps the 13.5 ms of the image, too long to simulate, so its run
        // skips this check and says so.
`ifdef NETLIST
        $display("SKIP: PHY reset release, the netlist's delay is 13.5 ms");
`else
        #20000000;
        check(phy_reset_n === 1'b1, "PHY reset released");
`endif

`ifndef NETLIST
        check(resets_done && unknown_samples == 0, "no unknown control value after the first reset");
`endif
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

    initial begin
        #200000000;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish(0);
    end

endmodule
