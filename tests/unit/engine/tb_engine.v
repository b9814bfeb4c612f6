// ============================================================================
// tb_engine.v  Self-checking testbench of flow_bank against a golden model
// ============================================================================

`timescale 1ns / 1ps

module tb_engine;

    parameter BUCKET_BITS = 4;
    parameter SEED        = 1;
    parameter FULL_RUN    = 1;

    localparam BUCKETS = 1 << BUCKET_BITS;
    localparam WORDS   = BUCKETS * 8;

    localparam [2:0] OP_LOOKUP = 3'd0;
    localparam [2:0] OP_INSERT = 3'd1;
    localparam [2:0] OP_CANCEL = 3'd2;
    localparam [2:0] OP_SWEEP  = 3'd3;

    // ------------------------------------------------------------------------
    // Clocks, resets, device
    // ------------------------------------------------------------------------

    reg core_clk = 1'b0;
    reg sram_clk = 1'b0;
    always #5.0   core_clk = !core_clk;
    always #6.667 sram_clk = !sram_clk;

    reg         core_reset = 1'b1;
    reg         sram_reset = 1'b1;
    reg         request_valid = 1'b0;
    wire        request_ready;
    reg  [84:0] request_data = 85'd0;
    wire        response_valid;
    reg         response_ready = 1'b1;
    wire [86:0] response_data;
    wire        bank_down;
    wire        bank_ready;
    wire        sram_clk_pin;
    wire        sram_ce_n;
    wire        sram_we_n;
    wire [3:0]  sram_bw_n;
    wire [17:0] sram_addr;
    wire [35:0] sram_dq;

    flow_bank #(
        .BANK             (0),
        .BUCKET_BITS      (BUCKET_BITS)
    ) dut (
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .request_valid    (request_valid),
        .request_ready    (request_ready),
        .request_data     (request_data),
        .response_valid   (response_valid),
        .response_ready   (response_ready),
        .response_data    (response_data),
        .bank_down        (bank_down),
        .bank_ready       (bank_ready),
        .sram_clk         (sram_clk),
        .sram_clk_capture (!sram_clk),
        .sram_reset       (sram_reset),
        .sram_clk_pin     (sram_clk_pin),
        .sram_ce_n        (sram_ce_n),
        .sram_we_n        (sram_we_n),
        .sram_bw_n        (sram_bw_n),
        .sram_addr        (sram_addr),
        .sram_dq          (sram_dq)
    );

    wire        fpga_drives = !dut.port.dq_release[0];
    wire [31:0] sram_errors;

    sram_model #(
        .ADDRESS_BITS (BUCKET_BITS + 3)
    ) sram (
        .clk          (sram_clk_pin),
        .ce_n         (sram_ce_n),
        .we_n         (sram_we_n),
        .bw_n         (sram_bw_n),
        .address      (sram_addr),
        .dq           (sram_dq),
        .fpga_drives  (fpga_drives),
        .errors       (sram_errors)
    );

    // ------------------------------------------------------------------------
    // Error bookkeeping
    // ------------------------------------------------------------------------

    integer errors = 0;
    integer passed = 0;
    integer failed = 0;
    integer case_start;
    reg [8*40-1:0] case_name;

    task fail;
        input [8*60-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 40)
                $display("%t ERROR %0s: %0s", $time, case_name, what);
        end
    endtask

    task begin_case;
        input [8*40-1:0] name;
        begin
            case_name  = name;
            case_start = errors + sram_errors;
        end
    endtask

    task end_case;
        begin
            wait_quiet;
            compare_memory;
            if (errors + sram_errors == case_start) begin
                passed = passed + 1;
                $display("case %0s: pass", case_name);
            end else begin
                failed = failed + 1;
                $display("case %0s: FAIL", case_name);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // SRAM pins change only on sram_clk edges
    // ------------------------------------------------------------------------
    // The FPGA side of every SRAM pin is watched through every case,
    // including the asynchronous resets. Changes before the first edge are
    // the power-up values and are not counted.

    realtime last_edge = -1.0;
    integer  pin_changes_between = 0;

    always @(posedge sram_clk)
        last_edge = $realtime;

    always @(sram_ce_n or sram_we_n or sram_bw_n or sram_addr or dut.port.dq_out or dut.port.dq_release)
        if (last_edge >= 0.0 && $realtime != last_edge) begin
            pin_changes_between = pin_changes_between + 1;
            fail("SRAM pin changed between sram_clk edges");
            if (pin_changes_between < 4)
                $display("          at %0t, last edge %0t", $realtime, last_edge);
        end

    // ------------------------------------------------------------------------
    // Golden model: table, pending table, sweep, expected responses
    // ------------------------------------------------------------------------

    reg [35:0]  table_word [0:WORDS-1];
    reg         pend_valid [0:15];
    reg [14:0]  pend_bucket [0:15];
    reg [215:0] pend_image [0:15];

    reg [86:0]  expected [0:8191];
    integer     expect_head = 0;
    integer     expect_tail = 0;
    reg [84:0]  accepted [0:1023];
    reg         accepted_init [0:1023];
    integer     accept_head = 0;
    integer     accept_tail = 0;

    reg         sweep_active = 1'b0;
    integer     sweep_next = 0;
    reg [7:0]   sweep_now;
    reg [7:0]   sweep_theta;
    reg [1:0]   sweep_epoch;
    reg [4:0]   sweep_tag;

    function [8:0] lane_of;
        input [7:0] value;
        lane_of = {^value, value};
    endfunction

    function [215:0] bucket_image;
        input integer bucket;
        integer w;
        begin
            for (w = 0; w < 6; w = w + 1)
                bucket_image[36*w +: 36] = table_word[bucket*8 + w];
        end
    endfunction

    // decoded ways of one image
    reg [31:0] way_signature [0:3];
    reg [7:0]  way_app [0:3];
    reg [7:0]  way_time [0:3];
    reg [3:0]  way_valid;
    reg [3:0]  way_bad;

    task decode;
        input [215:0] image;
        integer v;
        reg [35:0] signature_word;
        reg [35:0] age_word;
        reg [8:0]  app_lane;
        reg [8:0]  time_lane;
        reg        signature_bad;
        begin
            for (v = 0; v < 4; v = v + 1) begin
                signature_word   = image[36*v +: 36];
                age_word         = image[36*(4 + v/2) +: 36];
                app_lane         = age_word[18*(v%2) +: 9];
                time_lane        = age_word[18*(v%2) + 9 +: 9];
                way_signature[v] = {signature_word[34:27], signature_word[25:18],
                                    signature_word[16:9], signature_word[7:0]};
                way_app[v]       = app_lane[7:0];
                way_time[v]      = time_lane[7:0];
                signature_bad    = ^signature_word[35:27] || ^signature_word[26:18]
                                || ^signature_word[17:9] || ^signature_word[8:0];
                way_bad[v]       = ^app_lane || ^time_lane || (app_lane[7:0] != 0 && signature_bad);
                way_valid[v]     = !way_bad[v] && app_lane[7:0] != 0;
            end
        end
    endtask

    // one lane write to the table and to every parked image of the bucket
    task write_lane;
        input integer bucket;
        input integer word;
        input integer lane;
        input [8:0]   value;
        integer p;
        begin
            table_word[bucket*8 + word][9*lane +: 9] = value;
            for (p = 0; p < 16; p = p + 1)
                if (pend_valid[p] && pend_bucket[p] == bucket)
                    pend_image[p][36*word + 9*lane +: 9] = value;
        end
    endtask

    task expect_response;
        input [86:0] value;
        begin
            expected[expect_tail % 8192] = value;
            expect_tail = expect_tail + 1;
        end
    endtask

    // The lookup result leaves ahead of the flow ends of the ways it deleted.
    task golden_lookup;
        input [84:0] request;
        input        initializing;
        reg [1:0]  epoch;
        reg [4:0]  tag;
        reg [31:0] signature;
        reg [7:0]  now, theta;
        integer    bucket, v, hit, p, slot;
        reg        deleted, parity;
        reg [7:0]  age;
        reg [3:0]  ended;
        reg [86:0] flow_end [0:3];
        begin
            epoch     = request[81:80];
            tag       = request[79:75];
            bucket    = request[56 + BUCKET_BITS - 1 -: BUCKET_BITS];
            signature = request[55:24];
            now       = request[15:8];
            theta     = request[7:0];
            if (initializing) begin
                expect_response({3'd0, epoch, tag, 4'd0, 8'h08, request[70:56], signature,
                                 8'd0, 8'd0, 2'd0});
            end else begin
                decode(bucket_image(bucket));
                parity  = |way_bad;
                deleted = 1'b0;
                ended   = 4'd0;
                hit     = -1;
                for (v = 0; v < 4; v = v + 1)
                    if (way_valid[v] && way_signature[v] == signature) begin
                        age = now - way_time[v];
                        if (age >= theta) begin
                            flow_end[v] = {3'd2, epoch, tag, 4'd0, 8'd1, request[70:56],
                                           way_signature[v], way_app[v], way_time[v], v[1:0]};
                            ended[v] = 1'b1;
                            write_lane(bucket, 4 + v/2, 2*(v%2), 9'd0);
                            deleted = 1'b1;
                        end else if (hit < 0) begin
                            hit = v;
                        end
                    end
                if (hit >= 0) begin
                    write_lane(bucket, 4 + hit/2, 2*(hit%2) + 1, lane_of(now));
                    expect_response({3'd0, epoch, tag, 4'd0, 2'd0, parity, deleted, 3'd0, 1'b1,
                                     request[70:56], signature, way_app[hit], 8'd0, hit[1:0]});
                end else begin
                    slot = -1;
                    for (p = 15; p >= 0; p = p - 1)
                        if (!pend_valid[p])
                            slot = p;
                    if (slot < 0) begin
                        expect_response({3'd0, epoch, tag, 4'd0, 2'd0, parity, deleted, 4'b0100,
                                         request[70:56], signature, 8'd0, 8'd0, 2'd0});
                    end else begin
                        pend_valid[slot]  = 1'b1;
                        pend_bucket[slot] = bucket;
                        pend_image[slot]  = bucket_image(bucket);
                        expect_response({3'd0, epoch, tag, slot[3:0], 2'd0, parity, deleted, 4'b0010,
                                         request[70:56], signature, 8'd0, 8'd0, 2'd0});
                    end
                end
                for (v = 0; v < 4; v = v + 1)
                    if (ended[v])
                        expect_response(flow_end[v]);
            end
        end
    endtask

    task golden_insert;
        input [84:0] request;
        reg [1:0]  epoch;
        reg [4:0]  tag;
        reg [31:0] signature;
        reg [7:0]  app, now, theta, age, oldest;
        reg [14:0] bucket_field;
        integer    p, v, w, bucket;
        reg        created, evicted, reused, parity;
        begin
            epoch     = request[81:80];
            tag       = request[79:75];
            p         = request[74:71];
            signature = request[55:24];
            app       = request[23:16];
            now       = request[15:8];
            theta     = request[7:0];
            if (!pend_valid[p]) begin
                expect_response({3'd1, epoch, tag, 4'd0, 8'h04, 15'd0, signature, app, 8'd0, 2'd0});
            end else begin
                bucket       = pend_bucket[p];
                bucket_field = bucket;
                decode(pend_image[p]);
                parity  = |way_bad;
                created = 1'b1;
                evicted = 1'b0;
                reused  = 1'b0;
                v = -1;
                for (w = 3; w >= 0; w = w - 1)
                    if (way_valid[w] && way_signature[w] == signature) v = w;
                if (v >= 0) created = 1'b0;
                if (v < 0)
                    for (w = 3; w >= 0; w = w - 1)
                        if (!way_valid[w]) v = w;
                if (v < 0)
                    for (w = 3; w >= 0; w = w - 1)
                        if ((now - way_time[w]) >= {24'd0, theta}) begin
                            v = w;
                            reused = 1'b1;
                        end
                if (v < 0) begin
                    oldest = 0;
                    for (w = 0; w < 4; w = w + 1) begin
                        age = now - way_time[w];
                        if (v < 0 || age > oldest) begin
                            v = w;
                            oldest = age;
                        end
                    end
                    evicted = 1'b1;
                end
                if (reused || evicted)
                    expect_response({3'd2, epoch, tag, 4'd0, 6'd0, evicted ? 2'd2 : 2'd1, bucket_field,
                                     way_signature[v], way_app[v], way_time[v], v[1:0]});
                pend_valid[p] = 1'b0;
                write_lane(bucket, v, 0, lane_of(signature[7:0]));
                write_lane(bucket, v, 1, lane_of(signature[15:8]));
                write_lane(bucket, v, 2, lane_of(signature[23:16]));
                write_lane(bucket, v, 3, lane_of(signature[31:24]));
                write_lane(bucket, 4 + v/2, 2*(v%2), lane_of(app));
                write_lane(bucket, 4 + v/2, 2*(v%2) + 1, lane_of(now));
                expect_response({3'd1, epoch, tag, 4'd0, 2'd0, parity, 3'd0, evicted, created,
                                 bucket_field, signature, app, 8'd0, v[1:0]});
            end
        end
    endtask

    task golden_visit;
        input integer bucket;
        integer v;
        reg [14:0] bucket_field;
        begin
            bucket_field = bucket;
            decode(bucket_image(bucket));
            for (v = 0; v < 4; v = v + 1)
                if (way_valid[v] && (sweep_now - way_time[v]) >= {24'd0, sweep_theta}) begin
                    expect_response({3'd2, sweep_epoch, sweep_tag, 4'd0, 8'd0, bucket_field,
                                     way_signature[v], way_app[v], way_time[v], v[1:0]});
                    write_lane(bucket, 4 + v/2, 2*(v%2), 9'd0);
                end
            if (bucket == BUCKETS - 1) begin
                expect_response({3'd3, sweep_epoch, sweep_tag, 4'd0, 8'd0, 15'd0, 32'd0, 8'd0, 8'd0, 2'd0});
                sweep_active = 1'b0;
            end
        end
    endtask

    // requests taken by the core side of the FIFO and by the engine
    integer sent_total = 0;
    integer taken_total = 0;

    // Responses already in the response FIFO can still reach the core side
    // until it sees the link go down, so the expected responses are dropped
    // there and not when the engine is reset.
    integer drop_mark = 0;
    reg     drop_due  = 1'b0;
    integer drained   = 0;

    task forget_requests;
        integer p;
        begin
            taken_total  = sent_total;
            accept_head  = accept_tail;
            drop_mark    = expect_tail;
            drop_due     = 1'b1;
            sweep_active = 1'b0;
            for (p = 0; p < 16; p = p + 1)
                pend_valid[p] = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Engine events, sampled before each sram_clk edge
    // ------------------------------------------------------------------------

    reg        was_initializing = 1'b1;
    reg [84:0] head_request;
    integer    w;

    always @(posedge sram_clk) begin
        if (dut.engine.reset || dut.engine.flush) begin
            forget_requests;
        end else begin
            if (dut.engine.accept) begin
                taken_total = taken_total + 1;
                if (dut.engine.request_op == OP_SWEEP) begin
                    sweep_active = 1'b1;
                    sweep_next   = 0;
                    sweep_now    = dut.engine.request_now;
                    sweep_theta  = dut.engine.request_theta;
                    sweep_epoch  = dut.engine.request_epoch;
                    sweep_tag    = dut.engine.request_tag;
                end else if (dut.engine.request_op[2] == 1'b0) begin
                    accepted[accept_tail % 1024]      = dut.engine.request_head;
                    accepted_init[accept_tail % 1024] = dut.engine.initializing;
                    accept_tail = accept_tail + 1;
                end
            end
            if (dut.engine.commit) begin
                if (dut.engine.x_kind == 2'd3) begin
                    if (!sweep_active || dut.engine.x_bucket != sweep_next[BUCKET_BITS-1:0])
                        fail("sweep visit out of order");
                    golden_visit(sweep_next);
                    sweep_next = sweep_next + 1;
                end else if (accept_head == accept_tail) begin
                    fail("operation executed that was never accepted");
                end else begin
                    head_request = accepted[accept_head % 1024];
                    if (head_request[83:82] != dut.engine.x_kind)
                        fail("operation executed out of request order");
                    case (head_request[84:82])
                        OP_LOOKUP: golden_lookup(head_request, accepted_init[accept_head % 1024]);
                        OP_INSERT: golden_insert(head_request);
                        default:   if (pend_valid[head_request[74:71]]) pend_valid[head_request[74:71]] = 1'b0;
                    endcase
                    accept_head = accept_head + 1;
                end
            end
        end

        // the initialization pass leaves words 0 to 3 as they were
        if (was_initializing && !dut.engine.initializing)
            for (w = 0; w < WORDS; w = w + 1)
                if (w % 8 < 4)
                    table_word[w] = sram.memory[w];
        if (dut.engine.reset)
            for (w = 0; w < WORDS; w = w + 1)
                if (w % 8 == 4 || w % 8 == 5)
                    table_word[w] = 36'd0;
        was_initializing = dut.engine.initializing;
    end

    // ------------------------------------------------------------------------
    // SRAM slots at the engine's command port
    // ------------------------------------------------------------------------
    // The slot checks and most of the coverage below look at the engine's
    // command and response ports. A read run starts with word 4 of its
    // bucket and goes on with words 5, 0, 1, 2 and 3.
    //
    // Queued writes must wait while a lookup heads the request register or
    // reads, and while a forced sweep visit reads. They go ahead of it only
    // in bursts of 8, started when the queue lacks room for two words, and
    // such a queue must write in the very slot. The held state is rebuilt
    // here from the engine's registers.

    integer queue_depth;
    initial queue_depth = $bits(dut.engine.write_queue.filled);

    reg         slot_valid   [0:5];
    reg         slot_write   [0:5];
    reg  [17:0] slot_address [0:5];
    integer     cover_before = 0;
    integer     cover_after = 0;
    integer     cover_burst = 0;
    integer     cover_full_held = 0;
    integer     cover_turnaround = 0;
    integer     burst_writes = 0;
    integer     writes_issued = 0;
    integer     case_queue_peak = 0;
    integer     queue_words;
    reg         writes_held;
    reg         slot_is_write;
    integer     n, q;

    initial
        for (n = 0; n < 6; n = n + 1)
            slot_valid[n] = 1'b0;

    always @(posedge sram_clk)
        if (dut.engine.reset || dut.engine.link_down) begin
            for (n = 0; n < 6; n = n + 1)
                slot_valid[n] = 1'b0;
        end else begin
            for (n = 5; n > 0; n = n - 1) begin
                slot_valid[n]   = slot_valid[n - 1];
                slot_write[n]   = slot_write[n - 1];
                slot_address[n] = slot_address[n - 1];
            end
            slot_valid[0]   = dut.engine.command_valid;
            slot_write[0]   = dut.engine.command_write;
            slot_address[0] = dut.engine.command_address;

            // writes around a read of the same word, two slots before (the
            // SRAM has not written it yet) to three after (before the merge)
            if (slot_valid[3] && !slot_write[3]) begin
                for (n = 4; n < 6; n = n + 1)
                    if (slot_valid[n] && slot_write[n] && slot_address[n] == slot_address[3])
                        cover_before = cover_before + 1;
                for (n = 0; n < 3; n = n + 1)
                    if (slot_valid[n] && slot_write[n] && slot_address[n] == slot_address[3])
                        cover_after = cover_after + 1;
            end

            // write to read turnaround
            if (slot_valid[0] && !slot_write[0] && slot_valid[1] && slot_write[1])
                fail("read slot right after a write slot");
            if (slot_valid[0] && !slot_write[0] && !slot_valid[1] && slot_valid[2] && slot_write[2])
                cover_turnaround = cover_turnaround + 1;
        end

    // writes held for lookups and forced visits
    always @(posedge sram_clk)
        if (dut.engine.reset) begin
            burst_writes = 0;
        end else begin
            queue_words = 0;
            for (q = 0; q < queue_depth; q = q + 1)
                if (dut.engine.write_queue.filled[q])
                    queue_words = queue_words + 1;
            writes_held = !dut.engine.initializing
                       && ((dut.engine.read_busy && dut.engine.read_urgent)
                           || (dut.engine.request_count != 0 && dut.engine.request_op == OP_LOOKUP));
            slot_is_write = !dut.engine.initializing && dut.engine.command_valid && dut.engine.command_write;
            if (slot_is_write)
                writes_issued = writes_issued + 1;
            if (queue_words > case_queue_peak)
                case_queue_peak = queue_words;
            if (burst_writes != 0) begin
                if (!slot_is_write)
                    fail("write burst interrupted");
                burst_writes = burst_writes - 1;
            end else if (writes_held && queue_words >= queue_depth - 1) begin
                cover_full_held = cover_full_held + 1;
                if (!slot_is_write)
                    fail("full write queue did not write ahead of a waiting lookup");
                else begin
                    cover_burst = cover_burst + 1;
                    burst_writes = 7;
                end
            end else if (writes_held && slot_is_write) begin
                fail("write ahead of a waiting lookup with room in the queue");
                $display("          %0d words queued", queue_words);
            end
        end

    // ------------------------------------------------------------------------
    // Merge and snoop coverage inside the engine
    // ------------------------------------------------------------------------
    // These hazards are internal to the engine and have no port behaviour
    // of their own, so the write queue and buffer names are probed. The
    // queue candidates follow the history entries in candidate_hit, and
    // the hits are valid one cycle before their word is merged.

    integer cover_queue = 0;
    integer cover_group = 0;
    integer cover_snoop_arrival = 0;
    integer cover_unknown = 0;
    integer cover_buffer_snoop = 0;
    integer cover_parked_snoop = 0;
    integer queue_peak = 0;
    integer visits_rechecked = 0;
    integer visits_abandoned = 0;
    integer queue_first;
    integer return_stages;
    integer c;

    initial begin
        queue_first   = $bits(dut.engine.write_queue.candidate_hit) - queue_depth;
        return_stages = $bits(dut.engine.return_valid);
    end

    integer buffer_cycle = 0;
    integer buffer_taken [0:3];

    initial
        for (c = 0; c < 4; c = c + 1)
            buffer_taken[c] = -100;

    always @(posedge sram_clk)
        if (!dut.engine.reset) begin
            buffer_cycle = buffer_cycle + 1;
            if (dut.engine.return_valid[return_stages - 1] && !dut.engine.return_flush) begin
                for (c = queue_first; c < queue_first + queue_depth; c = c + 1)
                    if (dut.engine.write_queue.candidate_hit[c]) cover_queue = cover_queue + 1;
                if (dut.engine.write_queue.group_a_hit || dut.engine.write_queue.group_b_hit)
                    cover_group = cover_group + 1;
            end
            if (dut.engine.arrive && dut.engine.commit
                && dut.engine.buffer_bucket[dut.engine.arrive_buffer] == dut.engine.x_bucket)
                cover_snoop_arrival = cover_snoop_arrival + 1;
            if (dut.engine.commit && |(dut.engine.buffer_busy)) cover_buffer_snoop = cover_buffer_snoop + 1;
            if (dut.engine.commit && dut.engine.pending_table.valid != 0 && !dut.engine.x_park)
                cover_parked_snoop = cover_parked_snoop + 1;
            if (dut.engine.load && dut.engine.op_head_kind == 2'd3 && !dut.engine.load_checked)
                visits_rechecked = visits_rechecked + 1;
            if (dut.engine.abandon)
                visits_abandoned = visits_abandoned + 1;
            if (dut.engine.load && dut.engine.buffer_void[dut.engine.op_head_buffer])
                fail("operation of an abandoned visit executed");
            if (dut.engine.arrive && buffer_taken[dut.engine.arrive_buffer] >= buffer_cycle - return_stages)
                fail("word returned into a buffer taken after its read");
            if (dut.engine.start_read)
                buffer_taken[dut.engine.free_buffer] = buffer_cycle;
            for (c = 0; c < queue_depth; c = c + 1)
                if (dut.engine.write_queue.filled[c] && c + 1 > queue_peak)
                    queue_peak = c + 1;
        end

    // ------------------------------------------------------------------------
    // Lookup latency and queue wait
    // ------------------------------------------------------------------------
    // A lookup is followed by its tag from the request register to its
    // result. The latency counts the cycles from the one that decides its
    // first read to the one in which the response FIFO takes the result,
    // both included. The wait counts the cycles from the first one in which
    // it heads the request register with a buffer and an operation slot
    // free to the one that decides its first read.

    localparam LOOKUP_LIMIT = 12;

    integer    cycle_count = 0;
    reg        head_noted = 1'b0;
    integer    head_cycle;
    integer    run_head;
    integer    first_read  [0:31];
    integer    writes_before_run [0:31];
    integer    writes_in_run [0:31];
    reg        read_seen   [0:31];
    reg [4:0]  run_tag;
    reg        run_lookup = 1'b0;
    integer    latency_all [0:32];
    integer    latency_ends [0:32];
    integer    latency_samples = 0;
    integer    latency_checked = 0;
    reg        latency_check = 1'b0;
    integer    wait_checked = 0;
    reg        wait_check = 1'b0;
    integer    latency;
    reg [4:0]  result_tag;

    initial
        for (n = 0; n <= 32; n = n + 1) begin
            latency_all[n]  = 0;
            latency_ends[n] = 0;
            if (n < 32)
                read_seen[n] = 1'b0;
        end

    always @(posedge sram_clk) begin
        cycle_count = cycle_count + 1;
        if (dut.engine.reset || dut.engine.link_down) begin
            for (n = 0; n < 32; n = n + 1)
                read_seen[n] = 1'b0;
            run_lookup = 1'b0;
            head_noted = 1'b0;
        end else begin
            if (dut.engine.request_count != 0 && dut.engine.request_op == OP_LOOKUP
                && !dut.engine.initializing && dut.engine.op_count != 4 && !(&dut.engine.buffer_busy)
                && !head_noted) begin
                head_noted = 1'b1;
                head_cycle = cycle_count;
            end

            // the first read of the run that started before this cycle
            if (run_lookup && !read_seen[run_tag] && dut.engine.issue_read && dut.engine.read_word == 3'd4) begin
                read_seen[run_tag]  = 1'b1;
                first_read[run_tag] = cycle_count;
                writes_before_run[run_tag] = writes_issued;
                if (wait_check) begin
                    wait_checked = wait_checked + 1;
                    if (cycle_count - run_head != 1) begin
                        fail("lookup did not take the next slot");
                        $display("          %0d cycles, bucket %0d", cycle_count - run_head,
                                 dut.engine.read_bucket);
                    end
                end
            end
            if (run_lookup && dut.engine.issue_read && dut.engine.read_last)
                writes_in_run[run_tag] = writes_issued;
            if (dut.engine.start_read) begin
                run_lookup = !dut.engine.start_visit;
                run_tag    = dut.engine.request_tag;
                if (!dut.engine.start_visit) begin
                    read_seen[run_tag] = 1'b0;
                    run_head = head_noted ? head_cycle : cycle_count;
                end
            end
            if (dut.engine.accept)
                head_noted = 1'b0;

            if (dut.engine.response_valid && dut.engine.response_ready
                && dut.engine.response_data[86:84] == 3'd0 && !dut.engine.response_data[68]) begin
                result_tag = dut.engine.response_data[81:77];
                if (!read_seen[result_tag]) begin
                    fail("lookup result without reads of its bucket");
                end else begin
                    latency = cycle_count - first_read[result_tag] + 1;
                    if (latency > 32) latency = 32;
                    latency_samples = latency_samples + 1;
                    if (dut.engine.response_data[69])
                        latency_ends[latency] = latency_ends[latency] + 1;
                    else
                        latency_all[latency] = latency_all[latency] + 1;
                    if (latency_check) begin
                        latency_checked = latency_checked + 1;
                        if (latency > LOOKUP_LIMIT) begin
                            fail("lookup took more than 12 cycles from issue to response");
                            $display("          %0d cycles, bucket %0d", latency,
                                     dut.engine.response_data[64:50]);
                        end
                    end
                end
                read_seen[result_tag] = 1'b0;
            end
        end
    end

    task show_latency;
        input [8*24-1:0] label;
        integer shown;
        begin
            $write("lookup latency, %0s (cycles x count):", label);
            shown = 0;
            for (n = 0; n <= 32; n = n + 1)
                if (latency_all[n] != 0) begin
                    $write(" %0d%0s x%0d", n, n == 32 ? "+" : "", latency_all[n]);
                    shown = shown + 1;
                end
            if (shown == 0)
                $write(" none");
            $write("; with deletes:");
            shown = 0;
            for (n = 0; n <= 32; n = n + 1)
                if (latency_ends[n] != 0) begin
                    $write(" %0d%0s x%0d", n, n == 32 ? "+" : "", latency_ends[n]);
                    shown = shown + 1;
                end
            if (shown == 0)
                $write(" none");
            $write("\n");
            for (n = 0; n <= 32; n = n + 1) begin
                latency_all[n]  = 0;
                latency_ends[n] = 0;
            end
        end
    endtask

    task check_coverage;
        begin
            cover_unknown = sram.stale_reads;
            $display("coverage: writes before a read %0d, after a read %0d, queue %0d, group %0d",
                     cover_before, cover_after, cover_queue, cover_group);
            $display("coverage: stale read lanes %0d, bursts %0d, turnaround idles %0d, write queue peak %0d of %0d",
                     cover_unknown, cover_burst, cover_turnaround, queue_peak, queue_depth);
            $display("coverage: buffer snoops %0d, snoops on arrival %0d, parked snoops %0d, visits abandoned %0d",
                     cover_buffer_snoop, cover_snoop_arrival, cover_parked_snoop, visits_abandoned);
            if (cover_before == 0 || cover_after == 0 || cover_queue == 0 || cover_group == 0
                || cover_unknown == 0 || cover_snoop_arrival == 0 || cover_burst == 0
                || cover_buffer_snoop == 0 || cover_parked_snoop == 0 || cover_turnaround == 0
                || visits_abandoned == 0)
                fail("a pipeline hazard was never reached");
        end
    endtask

    // responses, compared in order
    always @(posedge core_clk) begin
        if (bank_down && response_valid)
            fail("response offered while the bank is down");
        if (response_valid && response_ready) begin
            if (drop_due)
                drained = drained + 1;
            if (expect_head == expect_tail) begin
                fail("response that was not expected");
                $display("          got %h", response_data);
            end else begin
                if (response_data !== expected[expect_head % 8192]) begin
                    fail("response differs");
                    $display("          got      %h", response_data);
                    $display("          expected %h", expected[expect_head % 8192]);
                end
                expect_head = expect_head + 1;
            end
            note_response(response_data);
        end
        if (bank_down && drop_due) begin
            if (expect_head < drop_mark)
                expect_head = drop_mark;
            drop_due = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Core side driver
    // ------------------------------------------------------------------------

    reg [1:0]  epoch = 2'd0;
    reg [4:0]  tag = 5'd0;
    reg [7:0]  now = 8'd10;
    reg [7:0]  theta = 8'd6;
    reg        parked_known [0:15];
    reg [31:0] parked_signature [0:15];
    reg [14:0] parked_bucket [0:15];
    reg [3:0]  last_pending;
    reg [7:0]  last_flags;
    reg [1:0]  last_way;
    reg [2:0]  last_kind;
    integer    sweeps_done = 0;
    integer    results_taken = 0;
    integer    random_state;

    task note_response;
        input [86:0] response;
        begin
            last_kind = response[86:84];
            if (response[86:84] == 3'd0)
                results_taken = results_taken + 1;
            if (response[86:84] == 3'd0) begin
                last_pending = response[76:73];
                last_flags   = response[72:65];
                last_way     = response[1:0];
                if (response[66]) begin
                    parked_known[response[76:73]]     = 1'b1;
                    parked_signature[response[76:73]] = response[49:18];
                    parked_bucket[response[76:73]]    = response[64:50];
                end
            end else if (response[86:84] == 3'd1) begin
                last_flags = response[72:65];
                last_way   = response[1:0];
            end else if (response[86:84] == 3'd3) begin
                sweeps_done = sweeps_done + 1;
            end
        end
    endtask

    task send;
        input [2:0]  op;
        input [3:0]  pending;
        input [14:0] bucket;
        input [31:0] signature;
        input [7:0]  app;
        begin
            @(negedge core_clk);
            request_valid = 1'b1;
            request_data  = {op, epoch, tag, pending, bucket, signature, app, now, theta};
            tag = tag + 1'b1;
            @(posedge core_clk);
            while (!request_ready)
                @(posedge core_clk);
            sent_total = sent_total + 1;
            @(negedge core_clk);
            request_valid = 1'b0;
        end
    endtask

    task lookup;
        input [14:0] bucket;
        input [31:0] signature;
        send(OP_LOOKUP, 4'd0, bucket, signature, 8'd0);
    endtask

    task insert;
        input [3:0]  pending;
        input [31:0] signature;
        input [7:0]  app;
        begin
            parked_known[pending] = 1'b0;
            send(OP_INSERT, pending, 15'd0, signature, app);
        end
    endtask

    task cancel;
        input [3:0] pending;
        begin
            parked_known[pending] = 1'b0;
            send(OP_CANCEL, pending, 15'd0, 32'd0, 8'd0);
        end
    endtask

    // lookup and wait for its result
    task lookup_wait;
        input [14:0] bucket;
        input [31:0] signature;
        begin
            lookup(bucket, signature);
            wait_responses;
        end
    endtask

    // add a flow through a miss and an insert
    task add_flow;
        input [14:0] bucket;
        input [31:0] signature;
        input [7:0]  app;
        begin
            lookup_wait(bucket, signature);
            if (last_flags[1])
                insert(last_pending, signature, app);
            else if (!last_flags[0])
                fail("flow could not be parked");
            wait_responses;
        end
    endtask

    task wait_responses;
        integer limit;
        begin
            limit = 0;
            repeat (4) @(posedge sram_clk);
            while ((taken_total != sent_total || expect_head != expect_tail || accept_head != accept_tail
                    || dut.engine.op_count != 0 || dut.engine.x_state != 0) && limit < 200000) begin
                @(posedge sram_clk);
                limit = limit + 1;
            end
            if (limit >= 200000)
                fail("responses did not arrive");
            repeat (2) @(posedge core_clk);
        end
    endtask

    task wait_quiet;
        integer limit;
        begin
            limit = 0;
            wait_responses;
            while ((dut.engine.queue_not_empty || dut.engine.sweep_active || dut.engine.read_busy
                    || dut.engine.initializing || response_valid) && limit < 400000) begin
                @(posedge sram_clk);
                limit = limit + 1;
            end
            if (limit >= 400000)
                fail("engine did not go idle");
            repeat (8) @(posedge sram_clk);
        end
    endtask

    // first read of a bucket at the engine's command port
    task wait_first_read;
        input [14:0] bucket;
        integer limit;
        begin
            limit = 0;
            @(posedge sram_clk);
            while (!(dut.engine.command_valid && !dut.engine.command_write
                     && dut.engine.command_address == {bucket, 3'd4}) && limit < 2000) begin
                @(posedge sram_clk);
                limit = limit + 1;
            end
            if (limit >= 2000)
                fail("lookup was never read");
        end
    endtask

    task compare_memory;
        integer a, shown;
        begin
            shown = 0;
            for (a = 0; a < WORDS; a = a + 1)
                if (a % 8 < 6 && sram.memory[a] !== table_word[a]) begin
                    if (shown < 4)
                        $display("          word %0d: sram %h table %h", a, sram.memory[a], table_word[a]);
                    shown = shown + 1;
                end
            if (shown != 0)
                fail("final SRAM contents differ from the table");
        end
    endtask

    task corrupt_lane;
        input integer bucket;
        input integer word;
        input integer lane;
        begin
            sram.memory[bucket*8 + word][9*lane + 8] = !sram.memory[bucket*8 + word][9*lane + 8];
            table_word[bucket*8 + word][9*lane + 8] = !table_word[bucket*8 + word][9*lane + 8];
        end
    endtask

    // direct table setup of a quiet bank, for buckets without parked images
    task clear_bucket;
        input integer bucket;
        integer w;
        begin
            for (w = 0; w < 6; w = w + 1) begin
                sram.memory[bucket*8 + w] = 36'd0;
                table_word[bucket*8 + w]  = 36'd0;
            end
        end
    endtask

    task put_way;
        input integer bucket;
        input integer way;
        input [31:0]  signature;
        input [7:0]   app;
        input [7:0]   timestamp;
        reg   [35:0]  word;
        begin
            word = {lane_of(signature[31:24]), lane_of(signature[23:16]),
                    lane_of(signature[15:8]), lane_of(signature[7:0])};
            sram.memory[bucket*8 + way] = word;
            table_word[bucket*8 + way]  = word;
            word = sram.memory[bucket*8 + 4 + way/2];
            word[18*(way%2) +: 18] = {lane_of(timestamp), lane_of(app)};
            sram.memory[bucket*8 + 4 + way/2] = word;
            table_word[bucket*8 + 4 + way/2]  = word;
        end
    endtask

    task release_parked;
        integer p;
        begin
            for (p = 0; p < 16; p = p + 1)
                if (parked_known[p])
                    cancel(p[3:0]);
            wait_responses;
        end
    endtask

    task sweep;
        integer done_before, limit;
        begin
            done_before = sweeps_done;
            send(OP_SWEEP, 4'd0, 15'd0, 32'd0, 8'd0);
            limit = 0;
            while (sweeps_done == done_before && limit < 2000000) begin
                @(posedge core_clk);
                limit = limit + 1;
            end
            if (limit >= 2000000)
                fail("sweep did not end");
        end
    endtask

    // ------------------------------------------------------------------------
    // Random traffic with collisions, backpressure, sweeps and ticks
    // ------------------------------------------------------------------------

    reg     random_ready = 1'b0;
    integer ready_state = 7;
    always @(posedge core_clk)
        if (random_ready)
            response_ready <= ($random(ready_state) & 3) != 0;
        else
            response_ready <= 1'b1;

    task random_traffic;
        input integer count;
        input integer buckets;
        input integer flows;
        integer i, choice, p, b, tries;
        reg [31:0] value;
        begin
            for (i = 0; i < count; i = i + 1) begin
                value  = $random(random_state);
                choice = value[7:0];
                if (choice < 150) begin
                    b = value[31:16] % buckets;
                    lookup(b, 32'h5000_0000 + (value[15:8] % flows));
                end else if (choice < 215) begin
                    p = value[11:8];
                    tries = 0;
                    while (!parked_known[p] && tries < 16) begin
                        p = (p + 1) % 16;
                        tries = tries + 1;
                    end
                    if (parked_known[p]) begin
                        if (value[12] || value[13])
                            insert(p, parked_signature[p], 8'd1 + value[20:16]);
                        else
                            cancel(p);
                    end
                end else if (choice < 235) begin
                    repeat (value[15:8] % 40) @(posedge core_clk);
                end else if (choice < 250) begin
                    now = now + 1;
                end else if (choice < 253 && !sweep_active) begin
                    send(OP_SWEEP, 4'd0, 15'd0, 32'd0, 8'd0);
                end else begin
                    theta = 2 + value[9:8];
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    integer i, k, p, first, seed;

    initial begin
        seed = SEED;
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        random_state = seed;
        for (i = 0; i < 16; i = i + 1) begin
            pend_valid[i]   = 1'b0;
            parked_known[i] = 1'b0;
        end
        for (i = 0; i < WORDS; i = i + 1) begin
            sram.memory[i] = {$random(random_state), $random(random_state)};
            table_word[i]  = sram.memory[i];
        end

        // initialization pass, lookups answered meanwhile
        begin_case("init pass answers initializing");
        repeat (10) @(posedge core_clk);
        core_reset = 1'b0;
        repeat (3) @(posedge sram_clk);
        sram_reset = 1'b0;
        for (i = 0; i < 6; i = i + 1)
            lookup(i % BUCKETS, 32'h1000_0000 + i);
        insert(4'd3, 32'h1000_0000, 8'd7);
        wait_responses;
        if (BUCKET_BITS >= 10 && !last_flags[2])
            fail("insert during the initialization pass found an image");
        while (!bank_ready)
            @(posedge core_clk);
        end_case;

        begin_case("back-to-back lookups, one bucket");
        add_flow(1, 32'hA000_0001, 8'd11);
        add_flow(1, 32'hA000_0002, 8'd12);
        for (i = 0; i < 12; i = i + 1) begin
            now = now + i[0];
            lookup(1, 32'hA000_0001 + (i % 3));
        end
        wait_responses;
        release_parked;
        end_case;

        begin_case("lookup then insert, same flow");
        lookup(2, 32'hB000_0001);
        wait_responses;
        insert(last_pending, 32'hB000_0001, 8'd21);
        lookup(2, 32'hB000_0001);
        lookup(2, 32'hB000_0001);
        wait_responses;
        if (!last_flags[0])
            fail("flow did not hit after its insert");
        end_case;

        begin_case("two inserts from parked images");
        lookup(3, 32'hC000_0001);
        lookup(3, 32'hC000_0002);
        lookup(3, 32'hC000_0003);
        wait_responses;
        insert(0, 32'hC000_0001, 8'd31);
        insert(1, 32'hC000_0002, 8'd32);
        insert(2, 32'hC000_0003, 8'd33);
        lookup(3, 32'hC000_0001);
        lookup(3, 32'hC000_0002);
        lookup(3, 32'hC000_0003);
        wait_responses;
        end_case;

        begin_case("full bucket, eviction by age");
        for (i = 0; i < 4; i = i + 1) begin
            now = 8'd40 + (i == 2 ? 0 : i);
            add_flow(4, 32'hD000_0000 + i, 8'd40 + i);
        end
        now = 8'd44;
        theta = 8'd10;
        add_flow(4, 32'hD000_0010, 8'd50);
        add_flow(4, 32'hD000_0011, 8'd51);
        now = 8'd60;
        add_flow(4, 32'hD000_0012, 8'd52);
        theta = 8'd6;
        end_case;

        begin_case("expiry on lookup");
        now = 8'd70;
        add_flow(5, 32'hE000_0001, 8'd61);
        add_flow(5, 32'hE000_0002, 8'd62);
        now = 8'd76;
        lookup_wait(5, 32'hE000_0001);
        if (!last_flags[4] || !last_flags[1])
            fail("expired way was not deleted and parked");
        cancel(last_pending);
        lookup_wait(5, 32'hE000_0002);
        release_parked;
        end_case;

        begin_case("sweep with expired and live ways");
        now = 8'd80;
        add_flow(6, 32'hF000_0001, 8'd71);
        add_flow(6, 32'hF000_0002, 8'd72);
        now = 8'd84;
        add_flow(6, 32'hF000_0003, 8'd73);
        now = 8'd86;
        sweep;
        wait_responses;
        lookup_wait(6, 32'hF000_0003);
        if (!last_flags[0])
            fail("live way lost in the sweep");
        lookup_wait(6, 32'hF000_0001);
        release_parked;
        end_case;

        // A lookup hit commits its timestamp write while the visit of its
        // bucket is loading, so the visit checks its ways again in the
        // execute stage. Way 0 is exactly at the age limit there.
        begin_case("sweep visit of a bucket just written");
        now = 8'd120;
        add_flow(0, 32'h0A00_0001, 8'd1);
        now = 8'd125;
        add_flow(0, 32'h0A00_0002, 8'd2);
        now = 8'd126;
        wait_quiet;
        first = visits_rechecked;
        lookup(0, 32'h0A00_0002);
        sweep;
        wait_responses;
        if (visits_rechecked == first)
            fail("the visit was not checked again");
        lookup_wait(0, 32'h0A00_0001);
        if (last_flags[0])
            fail("way at the age limit kept by the sweep");
        release_parked;
        end_case;

        // the refused miss is in another bucket, so an image it overwrote
        // would send an insert to the wrong bucket
        begin_case("pending table full");
        for (i = 0; i < 16; i = i + 1)
            lookup(7, 32'h1700_0000 + i);
        lookup(6, 32'h1600_0000);
        wait_responses;
        if (!last_flags[2])
            fail("seventeenth miss was not refused");
        insert(0, 32'h1700_0000, 8'd4);
        insert(5, 32'h1700_0005, 8'd5);
        release_parked;
        lookup_wait(7, 32'h1700_0000);
        lookup_wait(7, 32'h1700_0005);
        end_case;

        begin_case("parity error lanes");
        now = 8'd90;
        add_flow(8, 32'h8000_0001, 8'd81);
        add_flow(8, 32'h8000_0002, 8'd82);
        add_flow(8, 32'h8000_0003, 8'd83);
        wait_quiet;
        corrupt_lane(8, 0, 2);
        corrupt_lane(8, 5, 1);
        corrupt_lane(8, 3, 0);
        lookup_wait(8, 32'h8000_0001);
        if (!last_flags[5] || last_flags[0])
            fail("bad signature lane was not an empty flagged way");
        insert(last_pending, 32'h8000_0001, 8'd84);
        lookup_wait(8, 32'h8000_0003);
        corrupt_lane(8, 4, 2);
        lookup_wait(8, 32'h8000_0002);
        release_parked;
        lookup_wait(8, 32'h8000_0001);
        release_parked;
        end_case;

        begin_case("link reset with parked images");
        for (i = 0; i < 5; i = i + 1)
            lookup(9, 32'h9000_0000 + i);
        wait_responses;
        insert(0, 32'h9000_0000, 8'd91);
        for (i = 0; i < 6; i = i + 1)
            lookup(9 + i % 2, 32'h9100_0000 + i);
        @(posedge core_clk);
        core_reset = 1'b1;
        repeat (20) @(posedge core_clk);
        core_reset = 1'b0;
        epoch = epoch + 1;
        for (i = 0; i < 16; i = i + 1)
            parked_known[i] = 1'b0;
        while (bank_down)
            @(posedge core_clk);
        insert(1, 32'h9000_0001, 8'd92);
        wait_responses;
        if (!last_flags[2])
            fail("insert found a parked image after the link reset");
        lookup_wait(9, 32'h9200_0000);
        if (!last_flags[1] || last_pending != 0)
            fail("pending table not empty after the link reset");
        release_parked;

        // resets that reach the engine at each step of a lookup, from its
        // first read to its result, so one of them finds a result waiting
        // for the refusing FIFO
        for (k = 0; k < 16; k = k + 1) begin
            fork
                begin
                    lookup(10, 32'h9300_0000 + k);
                    lookup(11, 32'h9300_0100 + k);
                end
                wait_first_read(10);
            join
            repeat (k) @(posedge sram_clk);
            core_reset = 1'b1;
            repeat (20) @(posedge core_clk);
            core_reset = 1'b0;
            epoch = epoch + 1;
            for (i = 0; i < 16; i = i + 1)
                parked_known[i] = 1'b0;
            while (bank_down)
                @(posedge core_clk);
            lookup_wait(12, 32'h9400_0000 + k);
            release_parked;
        end
        end_case;

        // single lookups into an idle bank: hits, parked misses, a full
        // pending table and expiries
        show_latency("earlier cases");
        begin_case("lookup latency, idle bank");
        now = 8'd20;
        add_flow(13, 32'h1300_0001, 8'd13);
        add_flow(13, 32'h1300_0002, 8'd14);
        add_flow(14, 32'h1400_0001, 8'd15);
        wait_quiet;
        latency_check = 1'b1;
        for (i = 0; i < 6; i = i + 1) begin
            lookup_wait(13 + i % 2, 32'h1300_0001 + (i % 3) + 32'h0100_0000 * (i % 2));
            wait_quiet;
        end
        for (i = 0; i < 16; i = i + 1)
            lookup_wait(15, 32'h1500_0000 + i);
        if (!last_flags[2])
            fail("pending table did not fill");
        release_parked;
        latency_check = 1'b0;
        if (latency_checked < 20)
            fail("too few lookups timed");
        show_latency("idle bank");
        end_case;

        // the lookup result leaves ahead of the flow end of its expired way
        begin_case("lookup latency with expiry, idle bank");
        wait_quiet;
        latency_checked = 0;
        latency_check = 1'b1;
        now = 8'd30;
        lookup_wait(13, 32'h1300_0002);
        wait_quiet;
        lookup_wait(14, 32'h1400_0001);
        wait_quiet;
        latency_check = 1'b0;
        if (latency_checked != 2)
            fail("expiry lookups not timed");
        release_parked;
        show_latency("expiry, idle bank");
        end_case;

        // The write queue never comes near full from the ports, so its room
        // signal is forced low while hits and misses execute. No result may
        // leave before its commit, which waits for room.
        begin_case("lookups with no write queue room");
        now = 8'd100;
        add_flow(12, 32'h1200_0001, 8'd12);
        wait_quiet;
        force dut.engine.queue_room = 1'b0;
        lookup(12, 32'h1200_0001);
        lookup(12, 32'h1200_0002);
        first = expect_tail;
        repeat (60) @(posedge sram_clk);
        if (expect_tail != first)
            fail("operation committed without queue room");
        release dut.engine.queue_room;
        wait_responses;
        release_parked;
        end_case;

        // Single lookups arrive while sweep passes run in an idle bank, so
        // most find a free visit reading. Each must take the next slot, and
        // the abandoned visits must be made again in bucket order.
        begin_case("lookup ahead of an unfinished sweep read");
        now = 8'd140;
        add_flow(2, 32'h2200_0001, 8'd22);
        wait_quiet;
        first = visits_abandoned;
        wait_checked = 0;
        wait_check = 1'b1;
        for (i = 0; i < 16; i = i + 1) begin
            if (!sweep_active) begin
                k = sweeps_done;
                send(OP_SWEEP, 4'd0, 15'd0, 32'd0, 8'd0);
            end
            repeat (3 + ($unsigned($random(random_state)) % (BUCKETS < 64 ? 40 : 400))) @(posedge sram_clk);
            p = results_taken;
            lookup(i % 4, i % 4 == 2 ? 32'h2200_0001 : 32'h2300_0000 + i);
            while (results_taken == p)
                @(posedge core_clk);
        end
        wait_check = 1'b0;
        while (sweep_active)
            @(posedge core_clk);
        if (wait_checked != 16)
            fail("lookups during sweep passes not timed");
        if (visits_abandoned == first)
            fail("no sweep read was abandoned");
        $display("sweep reads abandoned: %0d", visits_abandoned - first);
        release_parked;
        end_case;

        // Hits write one word each and inserts two. A stream of them keeps
        // a lookup waiting, so the queue fills, and only then may it write.
        begin_case("lookup ahead of queued writes until full");
        now = 8'd160;
        for (i = 0; i < 8; i = i + 1)
            add_flow(i % 4, 32'h3300_0000 + i, 8'd30 + i);
        wait_quiet;
        case_queue_peak = 0;
        first = cover_burst;
        for (i = 0; i < 8; i = i + 1)
            lookup(8 + i, 32'h3400_0000 + i);
        for (i = 0; i < 40; i = i + 1) begin
            if (i % 5 == 4)
                insert(i / 5, 32'h3400_0000 + i / 5, 8'd50);
            else
                lookup(i % 4, 32'h3300_0000 + i % 8);
        end
        wait_responses;
        if (case_queue_peak < queue_depth - 1)
            fail("write queue never filled");
        if (cover_burst == first)
            fail("no burst from a full queue");
        $display("write queue peak %0d of %0d, bursts %0d", case_queue_peak, queue_depth, cover_burst - first);
        release_parked;
        end_case;

        // A longer stream keeps the queue full, so bursts of 8 are forced
        // again and again, and every lookup still completes.
        begin_case("full queue forces writes");
        now = 8'd161;
        wait_quiet;
        first = cover_burst;
        k = cover_full_held;
        for (i = 0; i < 8; i = i + 1)
            lookup(8 + i, 32'h3500_0000 + i);
        for (i = 0; i < 120; i = i + 1) begin
            if (i % 3 == 2 && parked_known[(i / 3) % 8])
                insert((i / 3) % 8, parked_signature[(i / 3) % 8], 8'd51);
            else if (i % 3 == 2)
                lookup(8 + (i / 3) % 8, 32'h3600_0000 + i);
            else
                lookup(i % 4, 32'h3300_0000 + i % 8);
        end
        wait_responses;
        if (cover_burst - first < 3)
            fail("fewer than three bursts from a full queue");
        if (cover_full_held == k)
            fail("queue never full while a lookup waited");
        $display("bursts from a full queue: %0d", cover_burst - first);
        release_parked;
        end_case;

        // The worst queue for the verdict budget: six inserts' writes
        // queued, then six lookups that each delete one way and refresh
        // another (two words each), with a forced sweep visit among them
        // that deletes in both age words. Misses with the pending table
        // full keep a lookup reading without writing, and the inserts go
        // between them so the operation queue never stops the reads. No
        // write may go between the six, so the sixth starts its reads 36
        // cycles after the first, and 30 in the second round without the
        // visit.
        begin_case("six lookups together");
        for (k = 0; k < 2; k = k + 1) begin
            now = 8'd200 + k;
            theta = 8'd6;
            while (sweep_active)
                @(posedge core_clk);
            release_parked;
            wait_quiet;
            for (i = 0; i < 14; i = i + 1)
                clear_bucket(i);
            put_way(0, 0, 32'h4000_0000, 8'd3, now - 8'd20);
            put_way(0, 2, 32'h4000_0002, 8'd3, now - 8'd20);
            for (i = 1; i <= 6; i = i + 1) begin
                put_way(i, 0, 32'h4100_0000 + i, 8'd4, now - 8'd10);
                put_way(i, 2, 32'h4100_0000 + i, 8'd4, now - 8'd1);
            end
            for (i = 0; i < 16; i = i + 1)
                lookup(i < 6 ? 7 + i : 13, 32'h4200_0000 + i);
            wait_responses;
            case_queue_peak = 0;
            if (k == 0)
                send(OP_SWEEP, 4'd0, 15'd0, 32'd0, 8'd0);
            for (i = 0; i < (k == 0 ? 234 : 4); i = i + 1)
                lookup(13, 32'h4300_0000 + i);
            for (i = 0; i < 6; i = i + 1) begin
                insert(i, 32'h4200_0000 + i, 8'd60);
                lookup(13, 32'h4400_0000 + i);
            end
            for (i = 0; i < 12; i = i + 1)
                lookup(13, 32'h4500_0000 + i);
            p = tag;
            for (i = 1; i <= 6; i = i + 1)
                lookup(i, 32'h4100_0000 + i);
            wait_responses;
            $display("six lookups, round %0d: sixth starts %0d cycles after the first, %0d writes between, queue peak %0d of %0d",
                     k + 1, first_read[(p + 5) % 32] - first_read[p % 32],
                     writes_in_run[(p + 5) % 32] - writes_before_run[p % 32], case_queue_peak, queue_depth);
            if (first_read[(p + 5) % 32] - first_read[p % 32] != (k == 0 ? 36 : 30))
                fail("sixth lookup not read right after the others");
            if (writes_in_run[(p + 5) % 32] != writes_before_run[p % 32])
                fail("write between the six lookups");
        end
        while (sweep_active)
            @(posedge core_clk);
        release_parked;
        end_case;

        begin_case("random traffic with backpressure");
        random_ready = 1'b1;
        random_traffic(FULL_RUN ? 3000 : 600, BUCKETS < 6 ? BUCKETS : 6, 10);
        wait_responses;
        random_ready = 1'b0;
        release_parked;
        end_case;

        // The reset is asserted 4 ns after the second of two edges that take
        // a write, so the first write's data is due at the next edge and the
        // second's at the one after. The pins must keep their values until
        // the next edge, both writes must still get their data, and the pins
        // must idle through the reset, which ends 3 ns after an edge.
        begin_case("sram reset between clock edges");
        now = 8'd170;
        for (i = 0; i < 4; i = i + 1)
            add_flow(i, 32'h5500_0000 + i, 8'd55);
        wait_quiet;
        for (i = 0; i < 12; i = i + 1)
            lookup(i % 4, 32'h5500_0000 + i % 4);
        k = 0;
        while (k < 2) begin
            @(negedge sram_clk);
            k = dut.engine.command_valid && dut.engine.command_write ? k + 1 : 0;
        end
        @(posedge sram_clk);
        #4.0;
        sram_reset = 1'b1;
        for (i = 0; i < 6; i = i + 1) begin
            @(posedge sram_clk);
            #1.0;
            if (sram_ce_n !== 1'b1 || sram_we_n !== 1'b1 || sram_bw_n !== 4'hf)
                fail("SRAM not deselected during the reset");
            if (i >= 2 && dut.port.dq_release !== {36{1'b1}})
                fail("DQ driven during the reset");
        end
        #3.0;
        sram_reset = 1'b0;
        epoch = epoch + 1;
        for (i = 0; i < 16; i = i + 1)
            parked_known[i] = 1'b0;
        while (bank_down)
            @(posedge core_clk);
        while (!bank_ready)
            @(posedge core_clk);
        lookup_wait(1, 32'h5500_0001);
        release_parked;
        end_case;

        begin_case("sram reset in mid-traffic");
        random_ready = 1'b1;
        random_traffic(200, BUCKETS < 4 ? BUCKETS : 4, 8);
        drained = 0;
        sram_reset = 1'b1;
        repeat (3) @(posedge sram_clk);
        sram_reset = 1'b0;
        epoch = epoch + 1;
        for (i = 0; i < 16; i = i + 1)
            parked_known[i] = 1'b0;
        repeat (8) @(posedge sram_clk);
        while (bank_down)
            @(posedge core_clk);
        first = expect_tail;
        for (i = 0; i < 8; i = i + 1)
            lookup(i % BUCKETS, 32'h6000_0000 + i);
        wait_responses;
        k = 0;
        for (i = first; i < expect_tail; i = i + 1)
            if (expected[i % 8192][86:84] == 3'd0 && expected[i % 8192][68])
                k = k + 1;
        // with few buckets the pass can end before the first lookup arrives
        if (k == 0 && BUCKET_BITS >= 10)
            fail("no lookup answered initializing");
        $display("responses taken after the sram reset: %0d", drained);
        while (!bank_ready)
            @(posedge core_clk);
        random_traffic(400, BUCKETS < 4 ? BUCKETS : 4, 8);
        wait_responses;
        random_ready = 1'b0;
        release_parked;
        end_case;

        if (FULL_RUN) begin
            begin_case("hazard coverage");
            show_latency("other cases");
            check_coverage;
            end_case;
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(BUCKET_BITS <= 8 ? 20_000_000 : FULL_RUN ? 400_000_000 : 60_000_000);
        $display("time limit reached in case %0s", case_name);
        $display("case %0s: FAIL", case_name);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
