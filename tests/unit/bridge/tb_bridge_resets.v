// ============================================================================
// tb_bridge_resets.v  Host bridge across domain resets and PLL relocks
// ============================================================================

`timescale 1ns / 1ps

module tb_bridge_resets;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // Ports 0 to 3 run at 125 MHz, port 4 at 2.5 MHz and port 5 has no RXC.
    // PLL A gives core_clk and sram_clk, and both stop while it is unlocked.

    reg        host_clk   = 1'b0;
    reg        wdog_clk   = 1'b0;
    reg        core_clk   = 1'b0;
    reg        sram_clk   = 1'b0;
    reg        tx_clk     = 1'b0;
    reg  [5:0] rx_clk     = 6'd0;
    reg        pll_a_lock = 1'b0;
    reg        pll_b_lock = 1'b0;
    reg        pll_a_run  = 1'b0;
    real       core_half  = 4.9;

    always #5.0   host_clk = ~host_clk;
    always #206.5 wdog_clk = ~wdog_clk;
    always #4.0   tx_clk   = ~tx_clk;
    always #4.0   rx_clk[0] = ~rx_clk[0];
    always #4.1   rx_clk[1] = ~rx_clk[1];
    always #3.9   rx_clk[2] = ~rx_clk[2];
    always #4.0   rx_clk[3] = ~rx_clk[3];
    always #200.0 rx_clk[4] = ~rx_clk[4];

    always begin
        #(core_half);
        if (pll_a_run)
            core_clk = ~core_clk;
    end

    always begin
        #3.75;
        if (pll_a_run)
            sram_clk = ~sram_clk;
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    wire [5:0]  rx_reset;
    wire        tx_reset;
    wire        core_reset;
    wire        sram_reset;
    wire        host_reset;
    wire        host_power_on;
    wire        reset_busy;
    wire [5:0]  rx_clock_present;
    wire        phy_reset_n;

    wire [31:0] bridge_data;
    wire [3:0]  bridge_be;
    reg         bridge_txe_n = 1'b1;
    reg         bridge_rxf_n = 1'b1;
    wire        bridge_wr_n;
    wire        bridge_rd_n;
    wire        bridge_oe_n;
    wire        domain_reset_valid;
    wire [9:0]  domain_reset_bits;

    wire        bus_select;
    wire        bus_write;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data;
    reg         bus_ready = 1'b0;
    reg  [31:0] bus_read_data = 32'd0;

    reg         record_valid = 1'b0;
    wire        record_ready;
    reg  [31:0] record_data = 32'd0;
    reg         record_last = 1'b0;

    reset_control #(
        .PORTS          (6),
        .PHY_DELAY_LOG2 (6)
    ) resets (
        .wdog_clk           (wdog_clk),
        .pll_a_lock         (pll_a_lock),
        .pll_b_lock         (pll_b_lock),
        .rx_clk             (rx_clk),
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
        .phy_reset_n        (phy_reset_n)
    );

    host_bridge dut (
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
        .record_valid       (record_valid),
        .record_ready       (record_ready),
        .record_data        (record_data),
        .record_last        (record_last)
    );

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    integer passed = 0;
    integer failed = 0;

    task check;
        input condition;
        input [8*72-1:0] message;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                if (failed <= 20)
                    $display("FAIL at %0d ns: %0s", $time, message);
                if (failed == 200) begin
                    $display("FAIL: stopped after 200 failures");
                    $display("%0d passed, %0d failed", passed, failed);
                    $finish(0);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Register slave, 256 words answering in one cycle
    // ------------------------------------------------------------------------

    reg  [31:0] slave_memory [0:255];
    reg  [31:0] model_memory [0:255];
    integer     k;

    initial
        for (k = 0; k < 256; k = k + 1) begin
            slave_memory[k] = 32'h6200_0000 + k;
            model_memory[k] = 32'h6200_0000 + k;
        end

    always @(posedge core_clk) begin
        bus_ready <= bus_select && !bus_ready;
        if (bus_select && !bus_ready) begin
            if (bus_write)
                slave_memory[bus_address[7:0]] = bus_write_data;
            bus_read_data <= slave_memory[bus_address[7:0]];
        end
    end

    // ------------------------------------------------------------------------
    // Host model
    // ------------------------------------------------------------------------

    reg  [31:0] host_words [0:4095];
    integer     host_count = 0;
    integer     host_next  = 0;

    assign bridge_data = !bridge_oe_n ? host_words[host_next] : 32'bz;
    assign bridge_be   = !bridge_oe_n ? 4'hF : 4'bz;

    wire word_passes = !bridge_oe_n && !bridge_rd_n && !bridge_rxf_n;

    always @(posedge host_clk) begin
        if (word_passes)
            host_next = host_next + 1;
        bridge_rxf_n <= (host_next >= host_count);
        bridge_txe_n <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Probe words
    // ------------------------------------------------------------------------
    // Responses are checked word for word in order. Records may be lost
    // whole to a host reset, but never cut: each holds its own number and
    // the index of each word, and the numbers rise.

    reg  [31:0] expect_response [0:4095];
    integer     expect_count  = 0;
    integer     response_seen = 0;

    integer     packet_left      = 0;
    reg         packet_is_record = 1'b0;
    integer     record_number    = -1;
    integer     record_index     = 0;
    integer     records_whole    = 0;
    integer     host_reset_ack   = -1;
    reg         host_reset_acked = 1'b0;

    task take_word;
        input [31:0] word;
        begin
            if (host_reset_acked)
                check(1'b0, "probe word between a host reset acknowledge and the reset");
            if (packet_left == 0) begin
                if (word[31:28] == 4'h8) begin
                    packet_is_record = 1'b1;
                    packet_left      = word[15:0];
                    record_index     = 0;
                    check(word[27:16] == 12'h100 && word[15:0] != 16'd0, "record header malformed");
                end else begin
                    packet_is_record = 1'b0;
                    packet_left      = (word[31:28] == 4'h2) ? 1 : 0;
                    if (response_seen == host_reset_ack)
                        host_reset_acked = 1'b1;
                    check(response_seen < expect_count && word == expect_response[response_seen],
                          "response header wrong or out of order");
                    if (response_seen < expect_count && word != expect_response[response_seen] && failed <= 20)
                        $display("      got %h, expected %h (response word %0d)", word,
                                 expect_response[response_seen], response_seen);
                    response_seen = response_seen + 1;
                end
            end else begin
                packet_left = packet_left - 1;
                if (packet_is_record) begin
                    record_index = record_index + 1;
                    check(word[15:0] == record_index, "record word out of place, record cut or merged");
                    if (record_index == 1) begin
                        check($signed({1'b0, word[27:16]}) > record_number, "record repeated or out of order");
                        record_number = word[27:16];
                    end else
                        check(word[27:16] == record_number, "record word of another record");
                    if (packet_left == 0)
                        records_whole = records_whole + 1;
                end else begin
                    check(response_seen < expect_count && word == expect_response[response_seen],
                          "read data wrong");
                    if (response_seen < expect_count && word != expect_response[response_seen] && failed <= 20)
                        $display("      got %h, expected %h (response word %0d)", word,
                                 expect_response[response_seen], response_seen);
                    response_seen = response_seen + 1;
                end
            end
        end
    endtask

    always @(posedge host_clk)
        if (!bridge_wr_n && !bridge_txe_n)
            take_word(bridge_data);

    // ------------------------------------------------------------------------
    // Rules checked at every edge
    // ------------------------------------------------------------------------

    localparam [2:0] PARSE_RESET_PULSE = 3'd4;
    localparam [2:0] PARSE_RESET_WAIT  = 3'd5;

    reg   [9:0] pulsed_bits = 10'd0;
    integer     host_resets = 0;
    integer     core_resets = 0;
    integer     waits_ended = 0;
    reg         last_host_reset = 1'b0;
    reg         last_core_reset = 1'b0;
    reg   [2:0] last_state = 3'd0;
    integer     d;

    always @(posedge host_clk) begin
        if (domain_reset_valid)
            pulsed_bits = domain_reset_bits;

        // No word may be in flight when the host domain is reset
        if (word_passes && (dut.parse_state == PARSE_RESET_PULSE || dut.parse_state == PARSE_RESET_WAIT))
            check(1'b0, "word read from the host while a domain reset is pending");

        if (host_reset && !last_host_reset) begin
            host_resets = host_resets + 1;
            host_reset_acked = 1'b0;
        end
        if (core_reset && !last_core_reset)
            core_resets = core_resets + 1;
        last_host_reset = host_reset;
        last_core_reset = core_reset;

        // Every pulsed domain that its clock can release is out of reset
        // when the next command is parsed
        if (last_state == PARSE_RESET_WAIT && dut.parse_state != PARSE_RESET_WAIT) begin
            waits_ended = waits_ended + 1;
            for (d = 0; d < 4; d = d + 1)
                if (pulsed_bits[d])
                    check(!rx_reset[d], "receive domain still in reset after the wait");
            if (pulsed_bits[4])
                check(!rx_reset[4], "slow receive domain still in reset after the wait");
            if (pulsed_bits[6])
                check(!tx_reset, "transmit domain still in reset after the wait");
            if (pulsed_bits[7] && pll_a_lock)
                check(!core_reset, "core domain still in reset after the wait");
            if (pulsed_bits[8] && pll_a_lock)
                check(!sram_reset, "SRAM domain still in reset after the wait");
            check(!host_reset, "host domain still in reset after the wait");
        end
        last_state = dut.parse_state;
    end

    // Registered flags of the receive buffer against its count
    always @(posedge host_clk)
        if (!host_power_on && dut.receive_valid != (dut.receive_write != dut.receive_read))
            check(1'b0, "receive valid flag differs from the buffer count");

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    task host_send;
        input [31:0] word;
        begin
            host_words[host_count] = word;
            host_count = host_count + 1;
        end
    endtask

    task expect_word;
        input [31:0] word;
        begin
            expect_response[expect_count] = word;
            expect_count = expect_count + 1;
        end
    endtask

    task send_write;
        input [15:0] address;
        input [31:0] data;
        begin
            host_send({4'h1, 12'h000, address});
            host_send(data);
            expect_word({4'h1, 12'h000, address});
            model_memory[address[7:0]] = data;
        end
    endtask

    task send_read;
        input [15:0] address;
        begin
            host_send({4'h2, 12'h000, address});
            expect_word({4'h2, 12'h000, address});
            expect_word(model_memory[address[7:0]]);
        end
    endtask

    task send_domain_reset;
        input [9:0] bits;
        begin
            host_send({4'h1, 12'h000, 16'h0008});
            host_send({22'd0, bits});
            expect_word({4'h1, 12'h000, 16'h0008});
        end
    endtask

    // ------------------------------------------------------------------------
    // Records (core_clk)
    // ------------------------------------------------------------------------

    reg  [31:0] source_words [0:16383];
    reg         source_lasts [0:16383];
    integer     source_count = 0;
    integer     source_next  = 0;
    integer     records_queued = 0;

    task queue_record;
        input [15:0] length;
        integer w;
        begin
            for (w = 0; w <= length; w = w + 1) begin
                source_words[source_count] = (w == 0) ? {4'h8, 4'h1, 8'h00, length}
                                                      : {4'h0, records_queued[11:0], w[15:0]};
                source_lasts[source_count] = (w == length);
                source_count = source_count + 1;
            end
            records_queued = records_queued + 1;
        end
    endtask

    always @(posedge core_clk) begin
        if (record_valid && record_ready && source_next < source_count)
            source_next = source_next + 1;
        record_valid <= !core_reset && source_next < source_count;
        record_data  <= source_words[source_next];
        record_last  <= source_lasts[source_next];
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task stop_run;
        begin
            $display("FAIL: stopped after a time-out");
            failed = failed + 1;
            $display("%0d passed, %0d failed", passed, failed);
            $finish(0);
        end
    endtask

    // Later steps start from a drained bridge, so a time-out ends the run
    task wait_all;
        input integer limit;
        input [8*72-1:0] message;
        integer cycles;
        begin
            cycles = 0;
            while ((response_seen < expect_count || host_next < host_count) && cycles < limit) begin
                @(posedge host_clk);
                cycles = cycles + 1;
            end
            repeat (30) @(posedge host_clk);
            check(response_seen == expect_count && host_next == host_count, message);
            if (cycles >= limit) begin
                $display("      %0d of %0d response words, %0d of %0d host words, parser state %0d",
                         response_seen, expect_count, host_next, host_count, dut.parse_state);
                stop_run;
            end
        end
    endtask

    task pll_a_unlock;
        begin
            pll_a_lock = 1'b0;
            #40;
            pll_a_run = 1'b0;
        end
    endtask

    task pll_a_relock;
        input real half_period;
        begin
            core_half = half_period;
            pll_a_run = 1'b1;
            #200;
            pll_a_lock = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer n;
    integer mark;
    integer mark_records;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_bridge_resets.vcd");
            $dumpvars(0, tb_bridge_resets);
        end

        // Power-up with commands waiting at the host
        send_read(16'h0000);
        send_write(16'h0004, 32'h0000_0A01);
        send_read(16'h0004);
        #1500;
        pll_b_lock = 1'b1;
        pll_a_relock(4.9);
        wait_all(20000, "commands waiting at power-up not answered");
        send_domain_reset(10'h001);
        send_read(16'h0000);
        wait_all(5000, "domain reset write after power-up not answered");

        // Host reset followed back to back by commands, with records running
        for (n = 0; n < 60; n = n + 1)
            queue_record(16'd20 + (n % 7));
        repeat (200) @(posedge host_clk);
        mark = host_resets;
        mark_records = records_whole;
        host_reset_ack = expect_count;
        send_domain_reset(10'h200);
        send_write(16'h0004, 32'h0000_0B02);
        send_read(16'h0004);
        send_read(16'h0000);
        send_write(16'h0004, 32'h0000_0B03);
        send_read(16'h0004);
        wait_all(10000, "commands after a host reset not all answered in order");
        check(host_resets == mark + 1, "one host reset");
        while (source_next < source_count)
            @(posedge host_clk);
        repeat (2000) @(posedge host_clk);
        check(packet_left == 0, "record left open after a host reset");
        check(records_whole > mark_records, "records resumed after a host reset");
        $display("      host reset: %0d of %0d records whole at the host", records_whole, records_queued);

        // Core reset followed back to back by commands
        mark = core_resets;
        send_domain_reset(10'h080);
        send_write(16'h0004, 32'h0000_0C04);
        send_read(16'h0004);
        send_read(16'h0000);
        send_read(16'h0100);
        wait_all(10000, "commands after a core reset not all answered in order");
        check(core_resets == mark + 1, "one core reset");

        // Every receive port, the slow one and the absent one included
        send_domain_reset(10'h03F);
        send_read(16'h0004);
        send_domain_reset(10'h140);
        send_read(16'h0000);
        host_reset_ack = expect_count;
        send_domain_reset(10'h3FF);
        send_read(16'h0004);
        wait_all(40000, "commands after receive, transmit and SRAM resets not answered");
        check(!rx_clock_present[5] && rx_clock_present[4], "port 5 absent and port 4 present");

        // Domain reset writes while PLL A holds the core in reset
        pll_a_unlock;
        repeat (20) @(posedge host_clk);
        mark = expect_count;
        send_domain_reset(10'h081);
        send_domain_reset(10'h001);
        n = 0;
        while (response_seen < expect_count && n < 5000) begin
            @(posedge host_clk);
            n = n + 1;
        end
        check(response_seen == expect_count, "domain reset writes not answered while PLL A is unlocked");
        send_read(16'h0004);
        repeat (300) @(posedge host_clk);
        check(response_seen == mark + 2, "read answered while PLL A is unlocked");
        pll_a_relock(4.9);
        wait_all(10000, "read not answered after PLL A relocks");

        // Commands waiting through a PLL A relock, at several clock phases.
        // Both host sides come up in one cycle in simulation, so the request
        // seen by the response FIFO's host side is held for up to four more
        // cycles, as a synchronizer that resolves late would hold it. The
        // command FIFO is then up while the response FIFO is still down.
        for (n = 0; n < 16; n = n + 1) begin
            pll_a_unlock;
            repeat (10 + n) @(posedge host_clk);
            send_read(16'h0000);
            send_write(16'h0004, 32'h0000_0D00 + n);
            send_read(16'h0004);
            force dut.response_fifo.write_request_seen = 1'b1;
            #(0.7 * n);
            pll_a_relock(4.3 + 0.11 * n);
            wait (dut.command_write_ready);
            repeat (n % 5) @(posedge host_clk);
            release dut.response_fifo.write_request_seen;
            wait_all(10000, "commands waiting through a PLL A relock not answered");
            send_domain_reset(10'h001);
            send_read(16'h0004);
            wait_all(5000, "domain reset write after a PLL A relock not answered");
        end

        $display("      %0d domain reset waits ended, %0d host resets, %0d core resets",
                 waits_ended, host_resets, core_resets);
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

    initial begin
        #5_000_000;
        $display("FAIL: time-out");
        failed = failed + 1;
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

endmodule
