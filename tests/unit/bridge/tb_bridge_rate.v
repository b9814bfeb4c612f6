// ============================================================================
// tb_bridge_rate.v  Host bridge rate and replay testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_bridge_rate;

    reg host_clk   = 1'b0;
    reg core_clk   = 1'b0;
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
    reg         bus_ready = 1'b0;
    reg  [31:0] bus_read_data = 32'd0;

    reg         record_valid = 1'b0;
    wire        record_ready;
    reg  [31:0] record_data = 32'd0;
    reg         record_last = 1'b0;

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
            slave_memory[k] = 32'h5100_0000 + k;
            model_memory[k] = 32'h5100_0000 + k;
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
    // TXE_N stalls last at least two edges, as the signalling requires.

    reg  [31:0] host_words [0:16383];
    integer     host_count = 0;
    integer     host_next  = 0;
    integer     rxf_gap_percent  = 0;
    integer     txe_busy_percent = 0;
    reg         txe_hold_high = 1'b0;
    integer     txe_stall_left = 0;

    assign bridge_data = !bridge_oe_n ? host_words[host_next] : 32'bz;
    assign bridge_be   = !bridge_oe_n ? 4'hF : 4'bz;

    always @(posedge host_clk) begin
        if (!bridge_oe_n && !bridge_rd_n && !bridge_rxf_n)
            host_next = host_next + 1;
        bridge_rxf_n <= (host_next >= host_count) || (($random & 32'h7FFF_FFFF) % 100 < rxf_gap_percent);
        if (txe_stall_left > 0)
            txe_stall_left = txe_stall_left - 1;
        else if (($random & 32'h7FFF_FFFF) % 100 < txe_busy_percent)
            txe_stall_left = 2 + ($random & 32'h7FFF_FFFF) % 5;
        bridge_txe_n <= txe_hold_high || (txe_stall_left > 0);
    end

    // ------------------------------------------------------------------------
    // Expected streams
    // ------------------------------------------------------------------------
    // Records are checked word for word in queue order. A record cut by a
    // core reset may end in words of all ones once fill_allowed is set.

    reg  [31:0] expect_response [0:16383];
    integer     expect_count = 0;
    integer     response_seen = 0;
    reg  [31:0] expect_record [0:262143];
    integer     record_expect_count = 0;
    integer     record_seen = 0;

    integer     packet_left = 0;
    reg         packet_is_record = 1'b0;
    reg         fill_allowed = 1'b0;
    reg         filling = 1'b0;
    integer     fill_words = 0;
    integer     words_to_host = 0;
    integer     words_from_host = 0;

    task take_word;
        input [31:0] word;
        begin
            words_to_host = words_to_host + 1;
            if (packet_left == 0) begin
                filling = 1'b0;
                if (word[31:28] == 4'h8) begin
                    packet_is_record = 1'b1;
                    packet_left      = word[15:0];
                    check(record_seen < record_expect_count && word == expect_record[record_seen],
                          "record header out of order");
                    record_seen = record_seen + 1;
                end else begin
                    packet_is_record = 1'b0;
                    packet_left      = (word[31:28] == 4'h2) ? 1 : 0;
                    check(response_seen < expect_count && word == expect_response[response_seen],
                          "response header wrong or out of order");
                    response_seen = response_seen + 1;
                end
            end else begin
                packet_left = packet_left - 1;
                if (packet_is_record) begin
                    if (fill_allowed && word == 32'hFFFF_FFFF && !filling) begin
                        filling = 1'b1;
                        fill_words = 0;
                    end
                    if (filling) begin
                        check(word == 32'hFFFF_FFFF, "record completion not all ones");
                        fill_words = fill_words + 1;
                    end else
                        check(record_seen < record_expect_count && word == expect_record[record_seen],
                              "record word wrong, lost or repeated");
                    record_seen = record_seen + 1;
                end else begin
                    check(response_seen < expect_count && word == expect_response[response_seen],
                          "read data wrong");
                    response_seen = response_seen + 1;
                end
            end
        end
    endtask

    // Pin rules and burst lengths. A burst is the words passed while OE_N
    // stays on one side. It is checked when both sides still had words
    // waiting at its end.
    wire [35:0] release_pad  = dut.release_pad;
    wire        probe_drives = (release_pad != {36{1'b1}});
    reg         last_oe_n    = 1'b1;
    reg         last_drives  = 1'b0;
    integer     burst        = 0;
    integer     longest_burst = 0;
    integer     record_words_waiting;

    always @(posedge host_clk) begin
        if (!host_reset) begin
            if (probe_drives && !bridge_oe_n)
                check(1'b0, "probe drives DATA while OE_N is low");
            if (probe_drives && !last_drives && !last_oe_n)
                check(1'b0, "probe drives DATA without OE_N high the cycle before");
            if (!bridge_wr_n && !probe_drives)
                check(1'b0, "WR_N low while DATA is released");
            if (!bridge_wr_n && !bridge_txe_n) begin
                check(bridge_be == 4'hF, "BE not all ones on a probe word");
                take_word(bridge_data);
            end
            if (!bridge_oe_n && !bridge_rd_n && !bridge_rxf_n)
                words_from_host = words_from_host + 1;

            record_words_waiting = record_expect_count - record_seen;
            if (bridge_oe_n != last_oe_n) begin
                if (burst > 64 && host_next < host_count && record_words_waiting > 600) begin
                    check(1'b0, "more than 64 words in one direction while both wait");
                    $display("      burst of %0d words", burst);
                end
                if (host_next < host_count && record_words_waiting > 600 && burst > longest_burst)
                    longest_burst = burst;
                burst = 0;
            end
            if ((!bridge_wr_n && !bridge_txe_n) || (!bridge_oe_n && !bridge_rd_n && !bridge_rxf_n))
                burst = burst + 1;
        end
        last_oe_n   <= bridge_oe_n;
        last_drives <= probe_drives;
    end

    // Registered flags of the receive buffer and the transmit queue, each
    // against the count it stands for
    always @(posedge host_clk)
        if (!host_reset) begin
            if (dut.receive_valid != (dut.receive_write != dut.receive_read))
                check(1'b0, "receive valid flag differs from the buffer count");
            if (dut.words_queued != (dut.queue_count != 5'd0))
                check(1'b0, "words queued flag differs from the queue count");
            if (dut.queue_room != (dut.queue_count < 5'd16))
                check(1'b0, "queue room flag differs from the queue count");
        end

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

    // Word 0x0008 is the domain reset register, which the slave never sees
    function [7:0] slave_address;
        input [7:0] address;
        slave_address = (address == 8'h08) ? 8'h09 : address;
    endfunction

    task send_write;
        input [7:0]  wanted;
        input [31:0] data;
        reg   [7:0]  address;
        begin
            address = slave_address(wanted);
            host_send({4'h1, 12'h000, 8'h00, address});
            host_send(data);
            expect_word({4'h1, 12'h000, 8'h00, address});
            model_memory[address] = data;
        end
    endtask

    task send_read;
        input [7:0] wanted;
        reg   [7:0] address;
        begin
            address = slave_address(wanted);
            host_send({4'h2, 12'h000, 8'h00, address});
            expect_word({4'h2, 12'h000, 8'h00, address});
            expect_word(model_memory[address]);
        end
    endtask

    // ------------------------------------------------------------------------
    // Records (core_clk)
    // ------------------------------------------------------------------------

    reg  [31:0] source_words [0:262143];
    reg         source_lasts [0:262143];
    integer     source_count = 0;
    integer     source_next  = 0;
    integer     records_queued = 0;

    task queue_record;
        input [15:0] length;
        integer w;
        reg [31:0] word;
        begin
            for (w = 0; w <= length; w = w + 1) begin
                word = (w == 0) ? {4'h8, 4'h1, 8'h00, length}
                                : {4'h0, records_queued[11:0], w[15:0]};
                source_words[source_count] = word;
                source_lasts[source_count] = (w == length);
                source_count = source_count + 1;
                expect_record[record_expect_count] = word;
                record_expect_count = record_expect_count + 1;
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

    task wait_all;
        input integer limit;
        integer cycles;
        begin
            cycles = 0;
            while ((response_seen < expect_count || record_seen < record_expect_count || host_next < host_count)
                   && cycles < limit) begin
                @(posedge host_clk);
                cycles = cycles + 1;
            end
            repeat (30) @(posedge host_clk);
            check(response_seen == expect_count, "responses missing at time-out");
            check(record_seen == record_expect_count, "record words missing at time-out");
            check(host_next == host_count, "host words not taken at time-out");
            check(packet_left == 0, "packet left open");
            if (cycles >= limit)
                stop_run;
        end
    endtask

    // The later steps start from a drained bridge, so a time-out ends the run
    task stop_run;
        begin
            $display("FAIL: stopped after a time-out");
            failed = failed + 1;
            $display("%0d passed, %0d failed", passed, failed);
            $finish(0);
        end
    endtask

    task wait_record_words;
        input integer target;
        input integer limit;
        integer cycles;
        begin
            cycles = 0;
            while (record_seen < target && cycles < limit) begin
                @(posedge host_clk);
                cycles = cycles + 1;
            end
            check(record_seen >= target, "record words missing before a reset");
            if (cycles >= limit)
                stop_run;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer n;
    integer start_cycle;
    integer cycle = 0;
    integer mark_to;
    integer mark_from;
    integer first_word;
    integer last_word;
    integer rate_permille;
    integer cut;

    always @(posedge host_clk)
        cycle = cycle + 1;

    // Cycle numbers of the first and the last probe word of a measurement
    integer first_read;
    integer last_read;

    always @(posedge host_clk) begin
        if (!bridge_wr_n && !bridge_txe_n) begin
            if (first_word < 0)
                first_word = cycle;
            last_word = cycle;
        end
        if (!bridge_oe_n && !bridge_rd_n && !bridge_rxf_n) begin
            if (first_read < 0)
                first_read = cycle;
            last_read = cycle;
        end
    end

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_bridge_rate.vcd");
            $dumpvars(0, tb_bridge_rate);
        end
        first_word = -1;

        repeat (5) @(posedge host_clk);
        host_reset <= 1'b0;
        @(posedge core_clk);
        core_reset <= 1'b0;
        repeat (30) @(posedge host_clk);

        // Probe to host, host always ready: 20 records of 200 words
        txe_hold_high = 1'b1;
        for (n = 0; n < 20; n = n + 1)
            queue_record(16'd199);
        repeat (600) @(posedge host_clk);
        mark_to    = words_to_host;
        first_word = -1;
        txe_hold_high = 1'b0;
        wait_all(20000);
        rate_permille = 1000 * (words_to_host - mark_to) / (last_word - first_word + 1);
        $display("      probe to host, host ready: %0d words in %0d cycles, %0d.%03d words a cycle",
                 words_to_host - mark_to, last_word - first_word + 1, rate_permille / 1000, rate_permille % 1000);
        check(rate_permille >= 990, "probe to host below 0.99 words a cycle with the host ready");

        // Host to probe, host always ready. TXE_N high keeps the probe
        // reading, so the 400 words of 200 writes come in one stretch.
        txe_hold_high = 1'b1;
        repeat (20) @(posedge host_clk);
        mark_from  = words_from_host;
        first_read = -1;
        for (n = 0; n < 200; n = n + 1)
            send_write(n[7:0], 32'hC000_0000 + n);
        start_cycle = cycle;
        while (host_next < host_count && cycle - start_cycle < 5000)
            @(posedge host_clk);
        repeat (5) @(posedge host_clk);
        rate_permille = 1000 * (words_from_host - mark_from) / (last_read - first_read + 1);
        $display("      host to probe, host ready: %0d words in %0d cycles, %0d.%03d words a cycle",
                 words_from_host - mark_from, last_read - first_read + 1, rate_permille / 1000, rate_permille % 1000);
        check(rate_permille >= 990, "host to probe below 0.99 words a cycle with the host ready");
        txe_hold_high = 1'b0;
        wait_all(20000);

        // Both directions, host always ready: records and commands together.
        // The commands stay below the command FIFO's 512 entries, so the
        // probe always has room to read.
        mark_to   = words_to_host;
        mark_from = words_from_host;
        start_cycle = cycle;
        for (n = 0; n < 40; n = n + 1)
            queue_record(16'd199);
        for (n = 0; n < 400; n = n + 1)
            if (n % 2 == 0)
                send_read(n[7:0]);
            else
                send_write(n[7:0], 32'hD000_0000 + n);
        wait_all(100000);
        rate_permille = 1000 * (words_to_host - mark_to + words_from_host - mark_from) / (cycle - start_cycle);
        $display("      both directions, host ready: %0d + %0d words in %0d cycles, %0d.%03d words a cycle, longest burst %0d",
                 words_to_host - mark_to, words_from_host - mark_from, cycle - start_cycle,
                 rate_permille / 1000, rate_permille % 1000, longest_burst);
        check(longest_burst == 64, "bursts of 64 words while both directions wait");

        // Random stalls on both sides
        rxf_gap_percent  = 30;
        txe_busy_percent = 20;
        mark_to   = words_to_host;
        mark_from = words_from_host;
        start_cycle = cycle;
        first_word = -1;
        for (n = 0; n < 200; n = n + 1)
            queue_record(16'd3 + (n % 40));
        for (n = 0; n < 1000; n = n + 1)
            if (n % 3 == 0)
                send_write(($random & 32'hFF), $random);
            else
                send_read(($random & 32'hFF));
        wait_all(200000);
        rate_permille = 1000 * (words_to_host - mark_to + words_from_host - mark_from) / (cycle - start_cycle);
        $display("      random stalls: %0d + %0d words in %0d cycles, %0d.%03d words a cycle",
                 words_to_host - mark_to, words_from_host - mark_from, cycle - start_cycle,
                 rate_permille / 1000, rate_permille % 1000);

        // Probe to host alone with TXE_N stalls
        rxf_gap_percent = 0;
        mark_to    = words_to_host;
        first_word = -1;
        for (n = 0; n < 20; n = n + 1)
            queue_record(16'd199);
        wait_all(40000);
        rate_permille = 1000 * (words_to_host - mark_to) / (last_word - first_word + 1);
        $display("      probe to host, TXE_N busy 20%%: %0d.%03d words a cycle", rate_permille / 1000, rate_permille % 1000);
        txe_busy_percent = 0;

        // A core reset in the middle of a record: the rest is all ones
        queue_record(16'd3000);
        wait_record_words(record_expect_count - 2000, 20000);
        fill_allowed = 1'b1;
        @(posedge core_clk);
        core_reset <= 1'b1;
        source_next = source_count;
        repeat (10) @(posedge core_clk);
        core_reset <= 1'b0;
        wait_all(20000);
        check(fill_words > 0, "record after a core reset completed with words of all ones");
        $display("      core reset: %0d words of all ones completed the record", fill_words);
        fill_allowed = 1'b0;
        queue_record(16'd12);
        send_read(8'h07);
        wait_all(5000);

        // A host reset in the middle of a record: the probe resumes at the
        // next header, and the host drops the words of the cut record.
        txe_hold_high = 1'b1;
        queue_record(16'd3000);
        cut = record_expect_count;
        txe_hold_high = 1'b0;
        wait_record_words(cut - 2500, 20000);
        @(posedge host_clk);
        host_reset <= 1'b1;
        repeat (5) @(posedge host_clk);
        packet_left = 0;
        record_seen = cut;
        host_reset <= 1'b0;
        repeat (200) @(posedge host_clk);
        queue_record(16'd20);
        queue_record(16'd5);
        send_read(8'h09);
        wait_all(20000);
        check(source_next == source_count, "the cut record was taken by the bridge");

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
