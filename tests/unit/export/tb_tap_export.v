// ============================================================================
// tb_tap_export.v  Tap export and sampler testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_tap_export;

    reg core_clk   = 1'b0;
    reg core_reset = 1'b1;

    always #5.0 core_clk = ~core_clk;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg         in_valid = 1'b0;
    wire        in_ready;
    reg  [31:0] in_data = 32'd0;
    reg         in_last = 1'b0;
    wire        out_valid;
    reg         out_ready = 1'b1;
    wire [31:0] out_data;
    wire        out_last;

    reg         bus_select = 1'b0;
    reg         bus_write = 1'b0;
    reg  [15:0] bus_address = 16'd0;
    reg  [31:0] bus_write_data = 32'd0;
    wire        bus_ready;
    wire [31:0] bus_read_data;

    tap_export dut (
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .record_in_valid  (in_valid),
        .record_in_ready  (in_ready),
        .record_in_data   (in_data),
        .record_in_last   (in_last),
        .record_out_valid (out_valid),
        .record_out_ready (out_ready),
        .record_out_data  (out_data),
        .record_out_last  (out_last),
        .bus_select       (bus_select),
        .bus_write        (bus_write),
        .bus_address      (bus_address),
        .bus_write_data   (bus_write_data),
        .bus_ready        (bus_ready),
        .bus_read_data    (bus_read_data)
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
    // Record source
    // ------------------------------------------------------------------------
    // Payload word w of record r is {kind, r[19:0], w[7:0]}, so the sink can
    // name every record it sees. Expect: 0 never sent, 1 sent, 2 either.

    localparam RECORDS = 16384;
    localparam WORDS   = 131072;

    reg  [31:0] source_words [0:WORDS-1];
    reg         source_lasts [0:WORDS-1];
    integer     source_count = 0;
    integer     source_next  = 0;
    integer     gap_percent  = 0;

    reg  [3:0]  record_kind   [0:RECORDS-1];
    reg  [15:0] record_length [0:RECORDS-1];
    integer     record_start  [0:RECORDS-1];
    reg  [1:0]  record_expect [0:RECORDS-1];
    reg         record_seen   [0:RECORDS-1];
    integer     record_count = 0;

    task offer;
        input [3:0]  kind;
        input [15:0] length;
        input [1:0]  expect_sent;
        integer w;
        begin
            record_kind[record_count]   = kind;
            record_length[record_count] = length;
            record_start[record_count]  = source_count;
            record_expect[record_count] = expect_sent;
            record_seen[record_count]   = 1'b0;
            for (w = 0; w <= length; w = w + 1) begin
                source_words[source_count] = (w == 0) ? {4'h8, kind, 8'h00, length}
                                                      : {kind, record_count[19:0], w[7:0]};
                source_lasts[source_count] = (w == length);
                source_count = source_count + 1;
            end
            record_count = record_count + 1;
        end
    endtask

    always @(posedge core_clk) begin
        if (in_valid && in_ready)
            source_next = source_next + 1;
        if (!in_ready && !core_reset)
            check(1'b0, "record_in_ready low, the flow manager is held back");
        in_valid <= (source_next < source_count)
                 && (($random & 32'h7FFF_FFFF) % 100 >= gap_percent);
        in_data  <= source_words[source_next];
        in_last  <= source_lasts[source_next];
    end

    // ------------------------------------------------------------------------
    // Record sink
    // ------------------------------------------------------------------------

    integer     ready_percent = 100;
    reg         sink_hold     = 1'b0;
    integer     sink_record   = -1;
    integer     sink_word     = 0;
    integer     last_record   = -1;
    reg  [31:0] sink_header;
    integer     sent_kind [1:3];
    integer     words_out = 0;

    initial begin
        sent_kind[1] = 0;
        sent_kind[2] = 0;
        sent_kind[3] = 0;
    end

    always @(posedge core_clk) begin
        if (out_valid && out_ready) begin
            words_out = words_out + 1;
            if (sink_record < 0 && sink_word == 0) begin
                sink_header = out_data;
                sink_word   = 1;
                check(out_data[31:28] == 4'h8, "record header expected");
                check(out_last == (out_data[15:0] == 16'd0), "last flag of a header");
            end else begin
                if (sink_word == 1) begin
                    sink_record = out_data[27:8];
                    check(sink_record > last_record && sink_record < record_count,
                          "record out of order or unknown");
                    if (sink_record > last_record && sink_record < record_count) begin
                        check(sink_header == source_words[record_start[sink_record]], "header word differs");
                        check(record_expect[sink_record] != 2'd0, "record sent that had to be dropped");
                        record_seen[sink_record] = 1'b1;
                        sent_kind[record_kind[sink_record]] = sent_kind[record_kind[sink_record]] + 1;
                        last_record = sink_record;
                    end
                end
                if (sink_record > -1 && sink_record < record_count) begin
                    check(out_data == source_words[record_start[sink_record] + sink_word], "payload word differs");
                    check(out_last == (sink_word == record_length[sink_record]), "last flag of a payload word");
                end
                if (out_last) begin
                    sink_record = -1;
                    sink_word   = 0;
                end else
                    sink_word = sink_word + 1;
            end
        end
        out_ready <= !sink_hold && (($random & 32'h7FFF_FFFF) % 100 < ready_percent);
    end

    // ------------------------------------------------------------------------
    // Room reference
    // ------------------------------------------------------------------------
    // Here a word read from the FIFO frees its room in the same cycle. Every
    // header decision must agree with this count.

    integer reference_room = 8192;

    always @(posedge core_clk)
        if (core_reset)
            reference_room = 8192;
        else begin
            if (dut.header && dut.fits != (reference_room > dut.length))
                check(1'b0, "room decision differs from the reference count");
            reference_room = reference_room + dut.fetch - (dut.keep ? dut.length + 1 : 0);
            if (dut.stored != (dut.write_pointer != dut.read_pointer))
                check(1'b0, "stored flag differs from the FIFO pointers");
            if (dut.expect_header != (dut.words_left == 16'd0))
                check(1'b0, "header flag differs from the words left");
        end

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------

    reg [31:0] read_result;

    task bus_access;
        input        write;
        input [15:0] address;
        input [31:0] data;
        begin
            @(posedge core_clk);
            bus_select     <= 1'b1;
            bus_write      <= write;
            bus_address    <= address;
            bus_write_data <= data;
            @(posedge core_clk);
            while (!bus_ready)
                @(posedge core_clk);
            read_result = bus_read_data;
            bus_select <= 1'b0;
        end
    endtask

    task register_write;
        input [15:0] address;
        input [31:0] data;
        bus_access(1'b1, address, data);
    endtask

    task register_read;
        input [15:0] address;
        bus_access(1'b0, address, 32'd0);
    endtask

    // Counter snapshot, 0x0588 to 0x058E
    reg [31:0] counter_base [8:14];
    reg [31:0] counter_now  [8:14];
    integer    c;

    task snapshot;
        begin
            for (c = 8; c <= 14; c = c + 1) begin
                register_read(16'h0580 + c);
                counter_base[c] = read_result;
            end
        end
    endtask

    task counters;
        begin
            for (c = 8; c <= 14; c = c + 1) begin
                register_read(16'h0580 + c);
                counter_now[c] = read_result - counter_base[c];
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task drain;
        input integer limit;
        integer cycles;
        begin
            cycles = 0;
            while ((source_next < source_count || out_valid || sink_word != 0) && cycles < limit) begin
                @(posedge core_clk);
                cycles = cycles + 1;
            end
            repeat (20) @(posedge core_clk);
            check(source_next == source_count && !out_valid && sink_word == 0, "stream did not drain");
        end
    endtask

    // Every record from FIRST on met its expectation
    task settle;
        input integer first;
        input [8*40-1:0] name;
        integer r;
        integer misses;
        begin
            misses = 0;
            for (r = first; r < record_count; r = r + 1)
                if ((record_expect[r] == 2'd1 && !record_seen[r]) || (record_expect[r] == 2'd0 && record_seen[r]))
                    misses = misses + 1;
            check(misses == 0, name);
            if (misses != 0)
                $display("      %0d records of %0s against expectation", misses, name);
        end
    endtask

    function [15:0] kind_length;
        input [3:0] kind;
        kind_length = (kind == 4'd1) ? 16'd6 : (kind == 4'd2) ? 16'd3 : 16'd13;
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer n;
    integer first;
    integer kind;
    integer start_time;
    integer elapsed;
    integer room;
    integer expect_dropped [1:3];
    integer offered_sample;
    integer chosen_count;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_tap_export.vcd");
            $dumpvars(0, tb_tap_export);
        end

        repeat (5) @(posedge core_clk);
        core_reset <= 1'b0;
        repeat (5) @(posedge core_clk);

        // Defaults and register rules
        register_read(16'h0580);
        check(read_result == 32'd64, "sample period default 64");
        register_read(16'h0581);
        check(read_result == 32'd10000, "token interval default 10,000");
        register_read(16'h0582);
        check(read_result == 32'd16, "token depth default 16");
        register_write(16'h0581, 32'd0);
        register_read(16'h0581);
        check(read_result == 32'd10000, "token interval write of 0 ignored");
        register_write(16'h0582, 32'h0000_0100);
        register_read(16'h0582);
        check(read_result == 32'd16, "token depth write of 0 ignored");
        register_write(16'h0588, 32'h1234_5678);
        register_read(16'h0588);
        check(read_result == 32'd0, "counter ignores writes");
        register_read(16'h0583);
        check(read_result == 32'd0, "unused word reads 0");
        register_read(16'h058F);
        check(read_result == 32'd0, "word 0x058F reads 0");

        // Every kind passes word for word, one sample in one
        register_write(16'h0580, 32'd1);
        register_write(16'h0582, 32'd255);
        register_write(16'h0581, 32'd1);
        snapshot;
        first = record_count;
        for (n = 0; n < 60; n = n + 1) begin
            kind = 1 + n % 3;
            offer(kind, kind_length(kind), 2'd1);
        end
        offer(4'd5, 16'd2, 2'd0);
        offer(4'd1, 16'd6, 2'd1);
        drain(5000);
        settle(first, "every kind passed");
        counters;
        check(counter_now[8] == 21 && counter_now[9] == 20 && counter_now[10] == 20,
              "sent counters, whole stream");
        check(counter_now[11] == 0 && counter_now[12] == 0 && counter_now[13] == 0 && counter_now[14] == 0,
              "no drops, whole stream");

        // The same with input gaps and a stalling sink
        gap_percent   = 30;
        ready_percent = 60;
        first = record_count;
        for (n = 0; n < 300; n = n + 1) begin
            kind = 1 + ($random & 32'h7FFF_FFFF) % 3;
            offer(kind, kind_length(kind), 2'd1);
        end
        drain(50000);
        settle(first, "every kind passed with stalls");
        gap_percent   = 0;
        ready_percent = 100;

        // Decimation: one sample in five, flow records untouched
        register_write(16'h0580, 32'd5);
        snapshot;
        first = record_count;
        offered_sample = 0;
        for (n = 0; n < 200; n = n + 1) begin
            if (n % 4 == 3)
                offer(4'd2, 16'd3, 2'd1);
            else begin
                offer(4'd3, 16'd13, (offered_sample % 5 == 4) ? 2'd1 : 2'd0);
                offered_sample = offered_sample + 1;
            end
        end
        drain(20000);
        settle(first, "one sample in five");
        counters;
        check(counter_now[10] == offered_sample / 5, "samples sent, one in five");

        // Period 0 stops sampling
        register_write(16'h0580, 32'd0);
        snapshot;
        first = record_count;
        for (n = 0; n < 40; n = n + 1)
            offer(4'd3, 16'd13, 2'd0);
        drain(5000);
        settle(first, "period 0 sends no sample");
        counters;
        check(counter_now[10] == 0 && counter_now[14] == 0, "period 0 chooses no sample");

        // Token bucket: depth 4, a token every 300 cycles, a sample every 14
        register_write(16'h0580, 32'd1);
        register_write(16'h0582, 32'd4);
        register_write(16'h0581, 32'd300);
        snapshot;
        first = record_count;
        start_time = $time;
        for (n = 0; n < 200; n = n + 1)
            offer(4'd3, 16'd13, 2'd2);
        drain(20000);
        elapsed = ($time - start_time) / 10;
        counters;
        check(counter_now[10] + counter_now[14] == 200, "every chosen sample sent or without a token");
        check(counter_now[10] >= 4 + elapsed / 300 - 2 && counter_now[10] <= 4 + elapsed / 300 + 1,
              "samples sent within the token budget");
        $display("      token bucket: %0d sent, %0d without a token in %0d cycles",
                 counter_now[10], counter_now[14], elapsed);
        check(sent_kind[3] > 0, "sink saw samples");

        // Overflow with the host stalled. The FIFO holds 8,192 words and the
        // output buffer four more, so each record's fate follows from the
        // words kept before it.
        register_write(16'h0582, 32'd255);
        register_write(16'h0581, 32'd1);
        repeat (300) @(posedge core_clk);
        sink_hold = 1'b1;
        snapshot;
        first = record_count;
        room = 8196;
        expect_dropped[1] = 0;
        expect_dropped[2] = 0;
        expect_dropped[3] = 0;
        for (n = 0; n < 1200; n = n + 1) begin
            kind = 1 + ($random & 32'h7FFF_FFFF) % 3;
            if (kind_length(kind) + 1 <= room) begin
                offer(kind, kind_length(kind), 2'd1);
                room = room - kind_length(kind) - 1;
            end else begin
                offer(kind, kind_length(kind), 2'd0);
                expect_dropped[kind] = expect_dropped[kind] + 1;
            end
        end
        while (source_next < source_count)
            @(posedge core_clk);
        repeat (50) @(posedge core_clk);
        counters;
        check(counter_now[11] == expect_dropped[1] && counter_now[12] == expect_dropped[2]
              && counter_now[13] == expect_dropped[3], "drops counted by kind with the host stalled");
        check(expect_dropped[1] + expect_dropped[2] + expect_dropped[3] > 100, "overflow reached");
        $display("      overflow: %0d, %0d, %0d dropped by kind, %0d words left free",
                 counter_now[11], counter_now[12], counter_now[13], room);
        sink_hold = 1'b0;
        drain(40000);
        settle(first, "records kept through the overflow");

        // Short records against a full FIFO that drains slowly, so headers
        // meet words read in the cycle before
        sink_hold = 1'b1;
        first = record_count;
        for (n = 0; n < 4200; n = n + 1)
            offer(4'd1, 16'd1, 2'd2);
        repeat (9000) @(posedge core_clk);
        ready_percent = 5;
        sink_hold = 1'b0;
        for (n = 0; n < 600; n = n + 1)
            offer(4'd1, 16'd1, 2'd2);
        while (source_next < source_count)
            @(posedge core_clk);
        ready_percent = 100;
        drain(40000);
        settle(first, "short records at the full mark");

        // Mixed stream with random periods, gaps and stalls
        register_write(16'h0580, 32'd3);
        register_write(16'h0582, 32'd8);
        register_write(16'h0581, 32'd150);
        snapshot;
        for (n = 1; n <= 3; n = n + 1)
            sent_kind[n] = 0;
        gap_percent   = 20;
        ready_percent = 10;
        first = record_count;
        offered_sample = 0;
        chosen_count   = 0;
        for (n = 0; n < 3000; n = n + 1) begin
            kind = 1 + ($random & 32'h7FFF_FFFF) % 3;
            offer(kind, kind_length(kind), (kind == 3 && offered_sample % 3 != 2) ? 2'd0 : 2'd2);
            if (kind == 3) begin
                if (offered_sample % 3 == 2)
                    chosen_count = chosen_count + 1;
                offered_sample = offered_sample + 1;
            end
        end
        drain(200000);
        settle(first, "mixed stream");
        counters;
        check(counter_now[8] == sent_kind[1] && counter_now[9] == sent_kind[2] && counter_now[10] == sent_kind[3],
              "sent counters match the records seen");
        check(counter_now[10] + counter_now[13] + counter_now[14] == chosen_count,
              "every chosen sample accounted for");
        check(counter_now[11] + counter_now[12] + counter_now[13] > 0 && counter_now[14] > 0,
              "mixed stream reached drops and an empty bucket");
        $display("      mixed: %0d words out, %0d/%0d/%0d sent, %0d/%0d/%0d dropped, %0d without a token",
                 words_out, counter_now[8], counter_now[9], counter_now[10],
                 counter_now[11], counter_now[12], counter_now[13], counter_now[14]);

        // A core reset clears the counters and restores the defaults
        core_reset <= 1'b1;
        repeat (3) @(posedge core_clk);
        core_reset <= 1'b0;
        repeat (3) @(posedge core_clk);
        register_read(16'h0588);
        check(read_result == 32'd0, "counters cleared by a core reset");
        register_read(16'h0580);
        check(read_result == 32'd64, "sample period back to its default");

        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

    initial begin
        #20_000_000;
        $display("FAIL: time-out");
        failed = failed + 1;
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

endmodule
