// ============================================================================
// tb_host_bridge.v  Host bridge and register bus testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_host_bridge;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    reg host_clk = 1'b0;
    reg core_clk = 1'b0;
    reg host_reset = 1'b1;
    reg core_reset = 1'b1;

    always #5.0 host_clk = ~host_clk;
    always #4.9 core_clk = ~core_clk;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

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
    wire        bus_ready;
    wire [31:0] bus_read_data;

    reg         record_valid = 1'b0;
    wire        record_ready;
    reg  [31:0] record_data = 32'd0;
    reg         record_last = 1'b0;

    wire        control_select;
    wire        control_ready;
    wire [31:0] control_read_data;
    wire        manager_select;
    reg         manager_ready = 1'b0;
    reg  [31:0] manager_read_data = 32'd0;
    wire        comparator_select;
    reg         comparator_ready = 1'b0;
    reg  [31:0] comparator_read_data = 32'd0;
    wire        statistics_select;
    reg         statistics_ready = 1'b0;
    reg  [31:0] statistics_read_data = 32'd0;

    host_bridge dut (
        .host_clk           (host_clk),
        .host_reset         (host_reset),
        .host_power_on      (host_reset),
        .bridge_data        (bridge_data),
        .bridge_be          (bridge_be),
        .bridge_txe_n       (bridge_txe_n),
        .bridge_rxf_n       (bridge_rxf_n),
        .bridge_wr_n        (bridge_wr_n),
        .bridge_rd_n        (bridge_rd_n),
        .bridge_oe_n        (bridge_oe_n),
        .domain_reset_valid (domain_reset_valid),
        .domain_reset_bits  (domain_reset_bits),
        .reset_busy         (1'b0),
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

    register_bus decoder (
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
        .statistics_select    (statistics_select),
        .statistics_ready     (statistics_ready),
        .statistics_read_data (statistics_read_data)
    );

    control_registers #(
        .VARIANT (0),
        .SLOTS   (64)
    ) registers (
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .bus_select     (control_select),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_write_data (bus_write_data),
        .bus_ready      (control_ready),
        .bus_read_data  (control_read_data),
        .pll_a_lock     (1'b1),
        .pll_b_lock     (1'b1),
        .bank_ready     (2'b01),
        .port_up        (6'b101010)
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
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Register slaves
    // ------------------------------------------------------------------------
    // Manager range: a 64-word memory at 0x0100, whose words 0x0120 to 0x012F
    // hold the bus for stall_cycles, and a read-only pattern above it.
    // Comparator and statistics ranges return patterns after a short wait.

    reg  [31:0] memory [0:63];
    integer     stall_cycles = 150;
    integer     manager_wait;
    integer     comparator_wait;
    integer     k;

    initial
        for (k = 0; k < 64; k = k + 1)
            memory[k] = 32'h1000_0000 + k;

    always @(posedge core_clk) begin
        manager_ready <= 1'b0;
        if (manager_select && !manager_ready) begin
            if (manager_wait == 0)
                manager_wait = (bus_address >= 16'h0120 && bus_address <= 16'h012F) ? stall_cycles : 1;
            manager_wait = manager_wait - 1;
            if (manager_wait == 0) begin
                manager_ready <= 1'b1;
                if (bus_address < 16'h0140) begin
                    if (bus_write)
                        memory[bus_address - 16'h0100] = bus_write_data;
                    manager_read_data <= memory[bus_address - 16'h0100];
                end else
                    manager_read_data <= {16'hA5A5, bus_address};
            end
        end else
            manager_wait = 0;
    end

    always @(posedge core_clk) begin
        comparator_ready <= 1'b0;
        if (comparator_select && !comparator_ready) begin
            if (comparator_wait == 0)
                comparator_wait = 3;
            comparator_wait = comparator_wait - 1;
            if (comparator_wait == 0) begin
                comparator_ready     <= 1'b1;
                comparator_read_data <= {16'hC0C0, bus_address};
            end
        end else
            comparator_wait = 0;
    end

    always @(posedge core_clk) begin
        statistics_ready <= statistics_select && !statistics_ready;
        statistics_read_data <= {16'h5757, bus_address};
    end

    // Bus rules seen by the slaves
    reg        last_select = 1'b0;
    reg        last_ready  = 1'b0;
    reg [48:0] last_request;

    always @(posedge core_clk) begin
        if (last_select && bus_select && !last_ready && {bus_write, bus_address, bus_write_data} != last_request)
            check(1'b0, "request changed while waiting for ready");
        if (last_ready && bus_select)
            check(1'b0, "select held over into the cycle after ready");
        if (bus_ready && !bus_select)
            check(1'b0, "ready without select");
        last_select  <= bus_select;
        last_ready   <= bus_ready;
        last_request <= {bus_write, bus_address, bus_write_data};
    end

    // ------------------------------------------------------------------------
    // Host model
    // ------------------------------------------------------------------------
    // The host drives DATA while OE_N is low, offers words with RXF_N and
    // takes words with TXE_N, all by the transfer rules of the bridge.

    reg  [31:0] host_words [0:4095];
    integer     host_count = 0;
    integer     host_next  = 0;
    integer     rxf_gap_percent = 0;
    integer     txe_busy_percent = 0;
    reg         txe_hold_high = 1'b0;
    reg         rxf_gap = 1'b0;
    integer     txe_stall_left = 0;

    assign bridge_data = !bridge_oe_n ? host_words[host_next] : 32'bz;
    assign bridge_be   = !bridge_oe_n ? 4'hF : 4'bz;

    always @(posedge host_clk) begin
        if (!bridge_oe_n && !bridge_rd_n && !bridge_rxf_n)
            host_next = host_next + 1;
        rxf_gap = ($random & 32'h7FFF_FFFF) % 100 < rxf_gap_percent;
        bridge_rxf_n <= (host_next >= host_count) || rxf_gap;
        // A stall holds TXE_N high for at least two edges, as the bridge
        // signalling requires of the host.
        if (txe_stall_left > 0)
            txe_stall_left = txe_stall_left - 1;
        else if (($random & 32'h7FFF_FFFF) % 100 < txe_busy_percent)
            txe_stall_left = 2 + ($random & 32'h7FFF_FFFF) % 4;
        bridge_txe_n <= txe_hold_high || (txe_stall_left > 0);
    end

    // Expected stream, parsed as packets
    reg  [31:0] expect_response [0:8191];
    integer     expect_count = 0;
    integer     response_seen = 0;
    reg  [31:0] expect_record [0:8191];
    integer     record_expect_count = 0;
    integer     record_seen = 0;

    integer     packet_left = 0;
    reg         packet_is_record = 1'b0;
    integer     words_taken = 0;

    task take_word;
        input [31:0] word;
        begin
            words_taken = words_taken + 1;
            if (packet_left == 0) begin
                if (word[31:28] == 4'h8) begin
                    packet_is_record = 1'b1;
                    packet_left      = word[7:0];
                    check(record_seen < record_expect_count && word == expect_record[record_seen],
                          "record header out of order");
                    record_seen = record_seen + 1;
                end else begin
                    packet_is_record = 1'b0;
                    packet_left      = (word[31:28] == 4'h2) ? 1 : 0;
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
                    check(record_seen < record_expect_count && word == expect_record[record_seen],
                          "record word wrong");
                    record_seen = record_seen + 1;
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

    // Pin rules at every edge
    wire [35:0] release_pad = dut.release_pad;
    wire        probe_drives = (release_pad != {36{1'b1}});
    reg         last_oe_n = 1'b1;
    reg         last_drives = 1'b0;

    always @(posedge host_clk) begin
        if (!host_reset) begin
            if (probe_drives && !bridge_oe_n)
                check(1'b0, "probe drives DATA while OE_N is low");
            if (probe_drives && !last_drives && !last_oe_n)
                check(1'b0, "probe drives DATA without OE_N high the cycle before");
            if (probe_drives && release_pad != {36{1'b0}})
                check(1'b0, "DATA and BE released bit by bit");
            if (!bridge_wr_n && !probe_drives)
                check(1'b0, "WR_N low while DATA is released");
            if (!bridge_wr_n && !bridge_txe_n) begin
                check(bridge_be == 4'hF, "BE not all ones on a probe word");
                check(^bridge_data !== 1'bx, "unknown bit on a probe word");
                take_word(bridge_data);
            end
        end
        last_oe_n   <= bridge_oe_n;
        last_drives <= probe_drives;
    end

    // ------------------------------------------------------------------------
    // Command helpers
    // ------------------------------------------------------------------------

    reg [31:0] scratch_model = 32'd0;

    reg [31:0] model_memory [0:63];

    initial
        for (k = 0; k < 64; k = k + 1)
            model_memory[k] = 32'h1000_0000 + k;


    function [31:0] read_value;
        input [15:0] address;
        begin
            if (address == 16'h0000)
                read_value = 32'h52464450;
            else if (address == 16'h0001)
                read_value = 32'h00010000;
            else if (address == 16'h0002)
                read_value = 32'h00004000;
            else if (address == 16'h0003)
                read_value = {22'd0, 6'b101010, 2'b01, 2'b11};
            else if (address == 16'h0004)
                read_value = scratch_model;
            else if (address <= 16'h00FF)
                read_value = 32'd0;
            else if (address < 16'h0140)
                read_value = model_memory[address - 16'h0100];
            else if (address <= 16'h03FF)
                read_value = {16'hA5A5, address};
            else if (address >= 16'h0400 && address <= 16'h04FF)
                read_value = {16'hC0C0, address};
            else if (address >= 16'h1000 && address <= 16'h27FF)
                read_value = {16'h5757, address};
            else
                read_value = 32'd0;
        end
    endfunction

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
            if (address == 16'h0004)
                scratch_model = data;
            else if (address >= 16'h0100 && address < 16'h0140)
                model_memory[address - 16'h0100] = data;
        end
    endtask

    task send_read;
        input [15:0] address;
        begin
            host_send({4'h2, 12'h000, address});
            expect_word({4'h2, 12'h000, address});
            expect_word(read_value(address));
        end
    endtask

    task wait_responses;
        input integer limit;
        integer cycles;
        begin
            cycles = 0;
            while ((response_seen < expect_count || record_seen < record_expect_count) && cycles < limit) begin
                @(posedge host_clk);
                cycles = cycles + 1;
            end
            check(response_seen == expect_count, "responses missing at time-out");
            check(record_seen == record_expect_count, "record words missing at time-out");
            repeat (20) @(posedge host_clk);
            check(response_seen == expect_count && packet_left == 0, "extra words after the last response");
        end
    endtask

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    reg  [31:0] record_queue [0:1023];
    reg         record_queue_last [0:1023];
    integer     record_queue_count = 0;
    integer     record_queue_next  = 0;

    task queue_record;
        input [7:0] kind;
        input [7:0] length;
        integer w;
        reg [31:0] word;
        begin
            for (w = 0; w <= length; w = w + 1) begin
                if (w == 0)
                    word = {4'h8, kind[3:0], 8'h00, 8'h00, length};
                else
                    word = {kind, 8'hEE, record_expect_count[7:0], w[7:0]};
                record_queue[record_queue_count]      = word;
                record_queue_last[record_queue_count] = (w == length);
                record_queue_count = record_queue_count + 1;
                expect_record[record_expect_count] = word;
                record_expect_count = record_expect_count + 1;
            end
        end
    endtask

    always @(posedge core_clk) begin
        if (record_valid && record_ready)
            record_queue_next = record_queue_next + 1;
        record_valid <= record_queue_next < record_queue_count;
        record_data  <= record_queue[record_queue_next];
        record_last  <= record_queue_last[record_queue_next];
    end

    // ------------------------------------------------------------------------
    // Domain reset strobe
    // ------------------------------------------------------------------------

    integer    strobes = 0;
    reg [9:0]  strobe_bits;
    integer    strobe_responses;

    always @(posedge host_clk)
        if (domain_reset_valid) begin
            strobes          = strobes + 1;
            strobe_bits      = domain_reset_bits;
            strobe_responses = response_seen;
        end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer n;
    integer mark;
    integer start_time;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_host_bridge.vcd");
            $dumpvars(0, tb_host_bridge);
        end

        repeat (5) @(posedge host_clk);
        host_reset <= 1'b0;
        @(posedge core_clk);
        core_reset <= 1'b0;
        repeat (20) @(posedge host_clk);

        // Identity, configuration, status and scratch
        send_read(16'h0000);
        send_read(16'h0001);
        send_read(16'h0002);
        send_read(16'h0003);
        send_write(16'h0004, 32'hDEADBEEF);
        send_read(16'h0004);
        wait_responses(2000);
        check(response_seen == 11, "first group answered word for word");

        // Unmapped addresses and stray words
        host_send(32'h3000_0004);
        host_send(32'h0000_0000);
        send_read(16'h3000);
        send_write(16'h3000, 32'h12345678);
        send_read(16'h3000);
        send_read(16'h0900);
        send_read(16'h0008);
        send_read(16'h1000);
        send_read(16'h27FF);
        send_read(16'h2800);
        send_read(16'h0450);
        wait_responses(3000);

        // Back-to-back commands with RXF_N held low
        mark = expect_count;
        for (n = 0; n < 48; n = n + 1)
            if (n % 3 == 0)
                send_write(16'h0100 + (n % 32), 32'hA000_0000 + n);
            else
                send_read(16'h0100 + ((n * 7) % 32));
        wait_responses(20000);
        check(expect_count - mark == 16 + 32 * 2, "back-to-back group size");

        // Responses wait while TXE_N is high
        txe_hold_high = 1'b1;
        mark = response_seen;
        for (n = 0; n < 10; n = n + 1)
            send_read(16'h0104 + n);
        repeat (400) @(posedge host_clk);
        check(response_seen == mark, "word taken while TXE_N was high");
        txe_hold_high = 1'b0;
        wait_responses(3000);

        // A slave holds the bus, later commands wait behind it
        start_time = $time;
        mark = response_seen;
        send_write(16'h0123, 32'h0BAD_F00D);
        send_read(16'h0123);
        send_read(16'h0000);
        wait_responses(5000);
        check($time - start_time > 2 * 150 * 9, "stalled accesses answered too early");

        // Domain reset after a stalled read, then a normal read
        mark = expect_count;
        send_read(16'h0125);
        host_send({4'h1, 12'h000, 16'h0008});
        host_send(32'h0000_02A5);
        expect_word({4'h1, 12'h000, 16'h0008});
        // The parser holds while the reset waits, so these fill the receive
        // buffer and RD_N must hold the rest back.
        for (n = 0; n < 24; n = n + 1)
            send_read(16'h0001 + (n % 3));
        wait_responses(8000);
        check(strobes == 1, "one domain reset strobe");
        check(strobe_bits == 10'h2A5, "domain reset bits");
        check(strobe_responses >= mark + 3, "domain reset before the earlier response and its acknowledge");

        // Random RXF_N gaps, busy TXE_N and records between responses
        rxf_gap_percent  = 30;
        txe_busy_percent = 40;
        for (n = 0; n < 200; n = n + 1) begin
            case (($random & 32'h7FFF_FFFF) % 6)
                0: send_write(16'h0100 + (($random & 32'hFF) % 32), $random);
                1: send_read(16'h0100 + (($random & 32'hFF) % 32));
                2: send_read(16'h0140 + (($random & 32'hFF) % 64));
                3: send_read(16'h0400 + (($random & 32'hFF) % 32));
                4: send_read(16'h1000 + (($random & 32'hFF) % 64));
                default: send_read(16'h0000 + (($random & 32'hFF) % 5));
            endcase
            if (n % 10 == 0)
                queue_record(n[7:0], 1 + (n % 5));
        end
        wait_responses(60000);

        // Records alone, and a record queued first
        rxf_gap_percent  = 0;
        txe_busy_percent = 0;
        queue_record(8'h5A, 4);
        queue_record(8'h5B, 0);
        wait_responses(3000);
        send_read(16'h0002);
        wait_responses(3000);

        check(host_next == host_count, "every host word taken");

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
