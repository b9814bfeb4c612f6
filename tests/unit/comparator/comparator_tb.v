// ============================================================================
// comparator_tb.v  Self-checking testbench of comparator_array
// ============================================================================

`timescale 1ns / 1ps

module comparator_tb;

    parameter SLOTS = 64;
    parameter SEED  = 1;

    localparam LATENCY          = 7;
    localparam HOLD_LIMIT       = 280;
    localparam READY_LIMIT      = 16;
    localparam LANE_READY_LIMIT = 460;
    localparam READY_TIMEOUT    = 4000;
    localparam LANE_SLOTS       = 9;
    localparam LANES            = (SLOTS + LANE_SLOTS - 1) / LANE_SLOTS;
    localparam RESET_POINTS     = 360;
    localparam QUEUE_SIZE       = 1024;
    localparam CHECKS           = 15;

    // check numbers
    localparam CHECK_EMPTY      = 0;
    localparam CHECK_DIRECTED   = 1;
    localparam CHECK_PRIORITY   = 2;
    localparam CHECK_RANDOM     = 3;
    localparam CHECK_LATENCY    = 4;
    localparam CHECK_READBACK   = 5;
    localparam CHECK_REGISTERS  = 6;
    localparam CHECK_BUSY_WAIT  = 7;
    localparam CHECK_STREAMING  = 8;
    localparam CHECK_SAME_LANE  = 9;
    localparam CHECK_HOLD       = 10;
    localparam CHECK_RESET      = 11;
    localparam CHECK_READY      = 12;
    localparam CHECK_PROTOCOL   = 13;
    localparam CHECK_KEPT       = 14;

    integer check_count [0:CHECKS-1];
    integer check_error [0:CHECKS-1];
    reg [8*24-1:0] check_name [0:CHECKS-1];

    integer seed;
    integer cycle;
    integer index;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg          core_clk = 1'b0;
    reg          core_reset = 1'b1;

    reg          window_valid = 1'b0;
    wire         window_ready;
    reg  [255:0] window_data = 256'd0;
    reg  [7:0]   window_tag = 8'd0;

    wire         result_valid;
    wire [7:0]   result_tag;
    wire         result_match;
    wire [6:0]   result_slot;
    wire [7:0]   result_app;

    reg          bus_select = 1'b0;
    reg          bus_write = 1'b0;
    reg  [15:0]  bus_address = 16'd0;
    reg  [31:0]  bus_write_data = 32'd0;
    wire         bus_ready;
    wire [31:0]  bus_read_data;

    comparator_array #(
        .SLOTS (SLOTS)
    ) dut (
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .window_valid   (window_valid),
        .window_ready   (window_ready),
        .window_data    (window_data),
        .window_tag     (window_tag),
        .result_valid   (result_valid),
        .result_tag     (result_tag),
        .result_match   (result_match),
        .result_slot    (result_slot),
        .result_app     (result_app),
        .bus_select     (bus_select),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_write_data (bus_write_data),
        .bus_ready      (bus_ready),
        .bus_read_data  (bus_read_data)
    );

    always #5 core_clk = ~core_clk;

    // ------------------------------------------------------------------------
    // Check bookkeeping
    // ------------------------------------------------------------------------

    task check;
        input integer number;
        input         condition;
        begin
            check_count[number] = check_count[number] + 1;
            if (!condition) begin
                check_error[number] = check_error[number] + 1;
                if (check_error[number] <= 5)
                    $display("ERROR %0s at cycle %0d", check_name[number], cycle);
            end
        end
    endtask

    initial begin
        for (index = 0; index < CHECKS; index = index + 1) begin
            check_count[index] = 0;
            check_error[index] = 0;
        end
        check_name[CHECK_EMPTY]      = "empty_configuration";
        check_name[CHECK_DIRECTED]   = "directed_slots";
        check_name[CHECK_PRIORITY]   = "priority_ties";
        check_name[CHECK_RANDOM]     = "random_slots";
        check_name[CHECK_LATENCY]    = "latency_and_order";
        check_name[CHECK_READBACK]   = "readback";
        check_name[CHECK_REGISTERS]  = "registers";
        check_name[CHECK_BUSY_WAIT]  = "busy_wait";
        check_name[CHECK_STREAMING]  = "commit_while_streaming";
        check_name[CHECK_SAME_LANE]  = "same_lane_commits";
        check_name[CHECK_HOLD]       = "held_interval";
        check_name[CHECK_RESET]      = "reset_during_commit";
        check_name[CHECK_READY]      = "ready_after_reset";
        check_name[CHECK_PROTOCOL]   = "bus_and_window_protocol";
        check_name[CHECK_KEPT]       = "slots_kept_through_reset";
    end

    // ------------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------------

    // committed: contents of the configuration RAM (what readback returns)
    // live: contents the tables hold (what windows are compared with)
    reg [255:0] committed_pattern     [0:SLOTS-1];
    reg [255:0] committed_mask        [0:SLOTS-1];
    reg [7:0]   committed_application [0:SLOTS-1];
    reg         committed_enable      [0:SLOTS-1];
    reg [255:0] live_pattern          [0:SLOTS-1];
    reg [255:0] live_mask             [0:SLOTS-1];
    reg [7:0]   live_application      [0:SLOTS-1];
    reg         live_enable           [0:SLOTS-1];

    // commits waiting for their held interval
    reg [6:0]   pending_slot [0:7];
    integer     pending_head;
    integer     pending_tail;

    function [15:0] evaluate;
        input [255:0] window;
        integer slot;
        reg found;
        begin
            evaluate = 16'd0;
            found = 1'b0;
            for (slot = 0; slot < SLOTS; slot = slot + 1)
                if (!found && live_enable[slot] && live_application[slot] != 8'd0 &&
                    ((window ^ live_pattern[slot]) & live_mask[slot]) == 256'd0) begin
                    found = 1'b1;
                    evaluate = {1'b1, slot[6:0], live_application[slot]};
                end
        end
    endfunction

    task make_live;
        input integer slot;
        begin
            live_pattern[slot]     = committed_pattern[slot];
            live_mask[slot]        = committed_mask[slot];
            live_application[slot] = committed_application[slot];
            live_enable[slot]      = committed_enable[slot];
        end
    endtask

    task clear_model;
        integer slot;
        begin
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                committed_pattern[slot]     = 256'd0;
                committed_mask[slot]        = 256'd0;
                committed_application[slot] = 8'd0;
                committed_enable[slot]      = 1'b0;
                make_live(slot);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Random values
    // ------------------------------------------------------------------------

    function [255:0] random_256;
        input integer unused;
        integer part;
        begin
            random_256 = 256'd0;
            for (part = 0; part < 8; part = part + 1)
                random_256 = {random_256[223:0], $random(seed)};
        end
    endfunction

    function integer random_below;
        input integer limit;
        begin
            random_below = {$random(seed)} % limit;
        end
    endfunction

    function [255:0] byte_mask;
        input integer byte_index;
        begin
            byte_mask = 256'hFF << (8 * byte_index);
        end
    endfunction

    function [255:0] random_mask;
        input integer kind;
        integer part;
        reg [255:0] bits;
        begin
            random_mask = 256'd0;
            case (kind)
                0: random_mask = {256{1'b1}};
                1: random_mask = byte_mask(random_below(32));
                2: for (part = 0; part < 1 + random_below(4); part = part + 1)
                       random_mask = random_mask | byte_mask(random_below(32));
                3: begin
                       bits = random_256(0) & random_256(0) & random_256(0);
                       random_mask = bits;
                   end
                4: for (part = 0; part < 1 + random_below(6); part = part + 1)
                       random_mask = random_mask |
                           (256'hF << (4 * random_below(64)));
                default:
                    for (part = 0; part < 32; part = part + 1)
                        if (random_below(2) == 0)
                            random_mask = random_mask | byte_mask(part);
                        else if (random_below(4) == 0)
                            random_mask = random_mask |
                                ({248'd0, $random(seed)} & 256'hFF) << (8 * part);
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------

    integer bus_wait_cycles;

    task bus_access;
        input         write;
        input  [15:0] address;
        input  [31:0] data;
        output [31:0] read_data;
        integer waited;
        begin
            @(negedge core_clk);
            bus_select     = 1'b1;
            bus_write      = write;
            bus_address    = address;
            bus_write_data = data;
            waited = 0;
            @(posedge core_clk);
            while (!bus_ready && waited < 20000) begin
                waited = waited + 1;
                @(posedge core_clk);
            end
            check(CHECK_PROTOCOL, bus_ready);
            read_data = bus_read_data;
            bus_wait_cycles = waited;
            @(negedge core_clk);
            bus_select = 1'b0;
            bus_write  = 1'b0;
        end
    endtask

    task bus_write_word;
        input [15:0] address;
        input [31:0] data;
        reg [31:0] unused;
        begin
            bus_access(1'b1, address, data, unused);
        end
    endtask

    task bus_read_word;
        input  [15:0] address;
        output [31:0] data;
        begin
            bus_access(1'b0, address, 32'd0, data);
        end
    endtask

    // bus_ready is a single-cycle pulse, only for a selected request
    reg bus_ready_last = 1'b0;
    always @(posedge core_clk) begin
        if (bus_ready)
            check(CHECK_PROTOCOL, bus_select && !bus_ready_last);
        bus_ready_last <= bus_ready;
    end

    task stage_slot;
        input [255:0] pattern;
        input [255:0] mask;
        input [7:0]   application;
        input         enable;
        integer word;
        begin
            for (word = 0; word < 8; word = word + 1) begin
                bus_write_word(16'h0400 + word, pattern[32*word +: 32]);
                bus_write_word(16'h0408 + word, mask[32*word +: 32]);
            end
            bus_write_word(16'h0410, {23'd0, enable, application});
        end
    endtask

    // Starts a commit and records it for the model; does not wait.
    task commit_start;
        input integer slot;
        input [255:0] pattern;
        input [255:0] mask;
        input [7:0]   application;
        input         enable;
        begin
            stage_slot(pattern, mask, application, enable);
            bus_write_word(16'h0411, slot);
            commit_cycle = cycle;
            committed_pattern[slot]     = pattern;
            committed_mask[slot]        = mask;
            committed_application[slot] = application;
            committed_enable[slot]      = enable;
            pending_slot[pending_tail % 8] = slot[6:0];
            pending_tail = pending_tail + 1;
        end
    endtask

    task wait_idle;
        reg [31:0] value;
        integer polls;
        begin
            polls = 0;
            value = 32'd1;
            while (value[0] && polls < 2000) begin
                bus_read_word(16'h0411, value);
                polls = polls + 1;
            end
            check(CHECK_PROTOCOL, !value[0]);
        end
    endtask

    task commit_slot;
        input integer slot;
        input [255:0] pattern;
        input [255:0] mask;
        input [7:0]   application;
        input         enable;
        begin
            commit_start(slot, pattern, mask, application, enable);
            wait_idle;
        end
    endtask

    task commit_random_slot;
        input integer slot;
        input integer kind;
        begin
            commit_slot(slot, random_256(0), random_mask(kind),
                        random_below(16) == 0 ? 8'd0 : 8'd1 + random_below(255),
                        random_below(8) != 0);
        end
    endtask

    // reads all 17 words of a slot
    task read_slot_words;
        input  integer slot;
        output [255:0] pattern;
        output [255:0] mask;
        output [31:0]  control;
        integer word;
        reg [31:0] value;
        begin
            bus_write_word(16'h0412, slot);
            for (word = 0; word < 8; word = word + 1) begin
                bus_read_word(16'h0420 + word, value);
                pattern[32*word +: 32] = value;
                bus_read_word(16'h0428 + word, value);
                mask[32*word +: 32] = value;
            end
            bus_read_word(16'h0430, control);
        end
    endtask

    task check_readback;
        input integer slot;
        input integer number;
        reg [255:0] pattern;
        reg [255:0] mask;
        reg [31:0]  control;
        begin
            read_slot_words(slot, pattern, mask, control);
            check(number, pattern == committed_pattern[slot] &&
                          mask == committed_mask[slot] &&
                          control == {23'd0, committed_enable[slot],
                                      committed_application[slot]});
        end
    endtask

    // ------------------------------------------------------------------------
    // Window stream
    // ------------------------------------------------------------------------

    reg         stream_on = 1'b0;
    integer     stream_rate = 100;
    integer     stream_check = CHECK_RANDOM;
    integer     focus_slot = -1;
    integer     focus_lane = -1;
    reg [255:0] focus_pattern [0:1];
    reg [255:0] focus_mask [0:1];

    function integer lane_slot;
        input integer lane;
        input integer position;
        begin
            lane_slot = LANE_SLOTS * lane + position;
            if (lane_slot >= SLOTS)
                lane_slot = SLOTS - 1;
        end
    endfunction

    function [255:0] window_from;
        input [255:0] pattern;
        input [255:0] mask;
        input integer miss;
        integer bit_index;
        begin
            window_from = (pattern & mask) | (random_256(0) & ~mask);
            if (miss != 0 && mask != 256'd0) begin
                bit_index = random_below(256);
                while (!mask[bit_index])
                    bit_index = (bit_index + 1) % 256;
                window_from[bit_index] = ~window_from[bit_index];
            end
        end
    endfunction

    function [255:0] next_window;
        input integer unused;
        integer kind;
        integer slot;
        begin
            kind = random_below(20);
            slot = random_below(SLOTS);
            if (focus_lane >= 0 && kind >= 8 && kind < 14)
                slot = lane_slot(focus_lane, random_below(LANE_SLOTS));
            if (focus_slot >= 0 && kind < 8)
                next_window = window_from(focus_pattern[kind % 2], focus_mask[kind % 2],
                                          kind >= 6 ? 1 : 0);
            else if (kind < 14)
                next_window = window_from(live_pattern[slot], live_mask[slot], 0);
            else if (kind < 17)
                next_window = window_from(live_pattern[slot], live_mask[slot], 1);
            else if (kind < 19)
                next_window = random_256(0);
            else
                next_window = 256'd0;
        end
    endfunction

    // A window offered while the input is held enters on the first edge after
    // the held interval. With a focus slot it is made from the new contents,
    // which the tables must hold by then.
    reg window_taken = 1'b0;

    always @(negedge core_clk)
        if (!window_valid || window_taken) begin
            window_valid = stream_on && random_below(100) < stream_rate;
            if (window_valid) begin
                if (focus_slot >= 0 && !window_ready)
                    window_data = window_from(focus_pattern[1], focus_mask[1], 0);
                else
                    window_data = next_window(0);
                window_tag  = window_tag + 8'd1;
            end
        end

    // ------------------------------------------------------------------------
    // Expected results
    // ------------------------------------------------------------------------

    reg [15:0] expected_result [0:QUEUE_SIZE-1];
    reg [7:0]  expected_tag    [0:QUEUE_SIZE-1];
    integer    expected_cycle  [0:QUEUE_SIZE-1];
    integer    expected_check  [0:QUEUE_SIZE-1];
    integer    expected_head = 0;
    integer    expected_tail = 0;

    reg        window_ready_last = 1'b0;
    integer    hold_length = 0;
    integer    hold_longest = 0;
    integer    commit_cycle = 0;
    integer    commit_longest = 0;
    reg        hold_for_commit = 1'b0;

    integer    stall_cycles = 0;
    reg        recovering = 1'b1;
    reg        unmodelled_commit = 1'b0;
    reg        unmodelled_done = 1'b0;

    always @(posedge core_clk) begin
        cycle = cycle + 1;

        if (!core_reset) begin
            // end of a held interval: the oldest pending commit goes live
            if (window_ready && !window_ready_last && recovering)
                recovering = 1'b0;
            else if (window_ready && !window_ready_last) begin
                if (pending_head != pending_tail) begin
                    make_live(pending_slot[pending_head % 8]);
                    pending_head = pending_head + 1;
                    if (pending_head == pending_tail && cycle - commit_cycle > commit_longest)
                        commit_longest = cycle - commit_cycle;
                end
                if (unmodelled_commit)
                    unmodelled_done = 1'b1;
                check(CHECK_HOLD, hold_length <= HOLD_LIMIT);
                if (hold_length > hold_longest)
                    hold_longest = hold_length;
            end

            if (!window_ready)
                hold_length = window_ready_last ? 1 : hold_length + 1;

            // stalls only while a commit is outstanding or after a reset
            if (!window_ready && !recovering && pending_head == pending_tail &&
                !(unmodelled_commit && !unmodelled_done))
                stall_cycles = stall_cycles + 1;

            if (window_valid && window_ready) begin
                expected_result[expected_tail % QUEUE_SIZE] = evaluate(window_data);
                expected_tag[expected_tail % QUEUE_SIZE]    = window_tag;
                expected_cycle[expected_tail % QUEUE_SIZE]  = cycle;
                expected_check[expected_tail % QUEUE_SIZE]  = stream_check;
                expected_tail = expected_tail + 1;
            end

            if (result_valid) begin
                if (expected_head == expected_tail)
                    check(CHECK_LATENCY, 1'b0);
                else begin
                    check(expected_check[expected_head % QUEUE_SIZE],
                          {result_match, result_slot, result_app} ==
                          expected_result[expected_head % QUEUE_SIZE]);
                    check(CHECK_LATENCY,
                          result_tag == expected_tag[expected_head % QUEUE_SIZE] &&
                          cycle - expected_cycle[expected_head % QUEUE_SIZE] == LATENCY);
                    if ({result_match, result_slot, result_app} !=
                        expected_result[expected_head % QUEUE_SIZE] &&
                        check_error[expected_check[expected_head % QUEUE_SIZE]] <= 5)
                        $display("  got %b %0d %0d expected %b %0d %0d",
                                 result_match, result_slot, result_app,
                                 expected_result[expected_head % QUEUE_SIZE][15],
                                 expected_result[expected_head % QUEUE_SIZE][14:8],
                                 expected_result[expected_head % QUEUE_SIZE][7:0]);
                    expected_head = expected_head + 1;
                end
            end
        end
        window_ready_last <= window_ready;
        window_taken = window_valid && window_ready && !core_reset;
    end

    task run_windows;
        input integer count;
        input integer number;
        integer start;
        begin
            stream_check = number;
            start = expected_tail;
            stream_on = 1'b1;
            while (expected_tail - start < count)
                @(posedge core_clk);
            stream_on = 1'b0;
            drain_results;
        end
    endtask

    task drain_results;
        integer waited;
        begin
            waited = 0;
            while ((window_valid || expected_head != expected_tail) && waited < 2000) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            check(CHECK_LATENCY, expected_head == expected_tail);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    integer ready_cycles;
    reg     reset_in_hold;
    reg     reset_in_flight;
    reg     reset_twice;

    // The ready time is the number of clock edges from the release of
    // core_reset to the first edge at which a window can enter. A second
    // reset is applied interrupt_after edges into the recovery if the input
    // is still held then, and the time is taken from its release.
    task reset_core;
        input integer assert_delay;
        input integer interrupt_after;
        integer waited;
        begin
            #(assert_delay);
            reset_in_hold   = !window_ready;
            reset_in_flight = unmodelled_commit && !unmodelled_done &&
                              !(window_ready && !window_ready_last);
            reset_twice     = 1'b0;
            core_reset      = 1'b1;
            recovering      = 1'b1;
            unmodelled_done = 1'b1;
            pending_head    = 0;
            pending_tail    = 0;
            expected_head   = 0;
            expected_tail   = 0;
            repeat (3) @(posedge core_clk);
            #1 core_reset = 1'b0;

            waited = 1;
            @(negedge core_clk);
            while (!window_ready && waited < READY_TIMEOUT) begin
                if (waited == interrupt_after && !reset_twice) begin
                    reset_twice = 1'b1;
                    core_reset  = 1'b1;
                    repeat (2) @(posedge core_clk);
                    #1 core_reset = 1'b0;
                    waited = 0;
                end
                @(negedge core_clk);
                waited = waited + 1;
            end
            ready_cycles = waited;
            check(CHECK_READY, window_ready);
        end
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    reg [255:0] old_pattern, new_pattern, old_mask, new_mask, read_pattern, read_mask;
    reg [7:0]   old_application, new_application;
    reg [31:0]  value, read_control;
    integer     slot, other, round, offset, lane, lane_first, lane_end, point, span;
    integer     outcome_old, outcome_new, outcome_rebuilt, resets_in_hold, resets_twice;
    integer     power_up_cycles, ready_longest, lane_ready_longest;
    reg         is_old, is_new;

    initial begin
        seed = SEED;
        cycle = 0;
        pending_head = 0;
        pending_tail = 0;
        ready_longest = 0;
        lane_ready_longest = 0;
        clear_model;

        // power-up with every slot disabled
        reset_core(1, 0);
        power_up_cycles = ready_cycles;
        check(CHECK_READY, ready_cycles <= READY_LIMIT);
        run_windows(300, CHECK_EMPTY);

        // registers after reset
        bus_read_word(16'h0411, value);  check(CHECK_REGISTERS, value == 32'd0);
        bus_read_word(16'h0413, value);  check(CHECK_REGISTERS, value == 32'd0);
        bus_read_word(16'h0410, value);  check(CHECK_REGISTERS, value == 32'd0);
        bus_write_word(16'h0403, 32'hDEADBEEF);
        bus_read_word(16'h0403, value);  check(CHECK_REGISTERS, value == 32'hDEADBEEF);
        bus_write_word(16'h040C, 32'h12345678);
        bus_read_word(16'h040C, value);  check(CHECK_REGISTERS, value == 32'h12345678);
        bus_write_word(16'h0410, 32'hFFFFFFFF);
        bus_read_word(16'h0410, value);  check(CHECK_REGISTERS, value == 32'h000001FF);
        bus_write_word(16'h0412, 32'd5);
        bus_read_word(16'h0412, value);  check(CHECK_REGISTERS, value == 32'd5);
        bus_write_word(16'h0415, 32'hFFFFFFFF);
        bus_read_word(16'h0415, value);  check(CHECK_REGISTERS, value == 32'd0);
        bus_read_word(16'h0431, value);  check(CHECK_REGISTERS, value == 32'd0);
        bus_read_word(16'h0440, value);  check(CHECK_REGISTERS, value == 32'd0);
        bus_write_word(16'h0411, SLOTS);
        bus_read_word(16'h0413, value);  check(CHECK_REGISTERS, value == 32'd0);
        bus_read_word(16'h0411, value);  check(CHECK_REGISTERS, value == 32'd0);
        bus_write_word(16'h0412, SLOTS);
        bus_read_word(16'h0425, value);  check(CHECK_REGISTERS, value == 32'd0);

        // directed slots
        new_pattern = random_256(0);
        commit_slot(SLOTS - 1, new_pattern, 256'd0, 8'h77, 1'b1);
        commit_slot(0, random_256(0), {256{1'b1}}, 8'h01, 1'b1);
        commit_slot(1, random_256(0), byte_mask(0), 8'h02, 1'b1);
        commit_slot(2, random_256(0), byte_mask(31), 8'h03, 1'b1);
        commit_slot(3, random_256(0), 256'hF << 100, 8'h04, 1'b1);
        commit_slot(5, random_256(0), 256'd0, 8'h05, 1'b0);
        commit_slot(6, random_256(0), 256'd0, 8'h00, 1'b1);
        commit_slot(7, random_256(0), byte_mask(16) | byte_mask(17), 8'hFF, 1'b1);
        commit_slot(SLOTS - 2, random_256(0), byte_mask(9), 8'h7E, 1'b1);
        bus_read_word(16'h0413, value);  check(CHECK_REGISTERS, value == 32'd9);
        run_windows(2000, CHECK_DIRECTED);

        // priority ties: equal patterns under equal masks
        old_pattern = random_256(0);
        old_mask = byte_mask(4) | byte_mask(5);
        commit_slot(8, old_pattern, old_mask | byte_mask(6), 8'h18, 1'b1);
        commit_slot(9, old_pattern, old_mask, 8'h19, 1'b0);
        commit_slot(10, old_pattern, old_mask, 8'h00, 1'b1);
        for (slot = 11; slot < 16; slot = slot + 1)
            commit_slot(slot, old_pattern ^ (random_256(0) & ~old_mask), old_mask,
                        8'h10 + slot[7:0], 1'b1);
        commit_slot(SLOTS - 3, old_pattern, old_mask, 8'h33, 1'b1);
        focus_slot = 8;
        focus_pattern[0] = old_pattern;  focus_mask[0] = old_mask;
        focus_pattern[1] = old_pattern;  focus_mask[1] = old_mask | byte_mask(6);
        run_windows(1000, CHECK_PRIORITY);
        focus_slot = -1;

        // random slots; the last slot no longer matches every window
        for (slot = 16; slot < SLOTS - 3; slot = slot + 1)
            commit_random_slot(slot, 1 + random_below(7));
        commit_random_slot(SLOTS - 1, 1);
        run_windows(5000, CHECK_RANDOM);

        // readback of every slot, slot 4 never committed
        for (slot = 0; slot < SLOTS; slot = slot + 1)
            check_readback(slot, CHECK_READBACK);

        // staging writes and commits wait while a commit is busy
        commit_start(20, random_256(0), random_mask(2), 8'h21, 1'b1);
        bus_write_word(16'h0400, 32'hA5A5A5A5);
        check(CHECK_BUSY_WAIT, bus_wait_cycles > 20);
        bus_read_word(16'h0411, value);
        check(CHECK_BUSY_WAIT, value == 32'd0);
        check_readback(20, CHECK_BUSY_WAIT);
        bus_read_word(16'h0400, value);
        check(CHECK_BUSY_WAIT, value == 32'hA5A5A5A5);
        commit_start(21, random_256(0), random_mask(2), 8'h22, 1'b1);
        bus_read_word(16'h0411, value);
        check(CHECK_BUSY_WAIT, value == 32'd1);
        bus_write_word(16'h0411, 22);
        commit_cycle = cycle;
        check(CHECK_BUSY_WAIT, bus_wait_cycles > 20);
        committed_pattern[22]     = committed_pattern[21];
        committed_mask[22]        = committed_mask[21];
        committed_application[22] = committed_application[21];
        committed_enable[22]      = committed_enable[21];
        pending_slot[pending_tail % 8] = 7'd22;
        pending_tail = pending_tail + 1;
        wait_idle;
        check_readback(21, CHECK_BUSY_WAIT);
        check_readback(22, CHECK_BUSY_WAIT);
        run_windows(300, CHECK_BUSY_WAIT);

        // Commits while windows stream, neighbours in the lane watched. Many
        // new pattern bytes are at the top of the byte range, and every third
        // pattern is all ones under whole-byte masks, because those table rows
        // are written last in the held interval.
        stream_rate = 100;
        for (round = 0; round < 12; round = round + 1) begin
            slot = round < 4 ? round : random_below(SLOTS);
            focus_slot = slot;
            focus_lane = slot / LANE_SLOTS;
            focus_pattern[0] = live_pattern[slot];
            focus_mask[0]    = live_mask[slot];
            new_pattern = random_256(0);
            for (index = 0; index < 32; index = index + 1)
                if (round % 3 == 2 || random_below(2) == 0)
                    new_pattern[8*index +: 8] = 8'd255 - random_below(round % 3 == 2 ? 1 : 4);
            new_mask    = random_mask(round % 3 == 2 ? 1 + random_below(2) : 1 + random_below(7));
            focus_pattern[1] = new_pattern;
            focus_mask[1]    = new_mask;
            stream_check = CHECK_STREAMING;
            stream_on = 1'b1;
            repeat (20) @(posedge core_clk);
            commit_slot(slot, new_pattern, new_mask, 8'd1 + random_below(255), 1'b1);
            repeat (30) @(posedge core_clk);
            stream_on = 1'b0;
            drain_results;
        end

        // two slots of one lane in turn while windows stream
        for (round = 0; round < 6; round = round + 1) begin
            lane       = random_below((SLOTS - 3) / LANE_SLOTS + 1);
            lane_first = LANE_SLOTS * lane;
            lane_end   = lane_first + LANE_SLOTS < SLOTS ? lane_first + LANE_SLOTS : SLOTS;
            slot  = lane_first + random_below(3);
            other = slot + 1 + random_below(lane_end - slot - 1);
            stream_check = CHECK_SAME_LANE;
            focus_slot = slot;
            focus_lane = lane;
            old_pattern = random_256(0);
            old_mask = random_mask(1);
            focus_pattern[0] = old_pattern;  focus_mask[0] = old_mask;
            focus_pattern[1] = old_pattern ^ byte_mask(random_below(32));
            focus_mask[1]    = old_mask;
            stream_on = 1'b1;
            commit_start(slot, focus_pattern[1], old_mask, 8'hA0 + round[7:0], 1'b1);
            commit_start(other, old_pattern, old_mask, 8'hB0 + round[7:0], 1'b1);
            wait_idle;
            commit_start(slot, old_pattern, old_mask, 8'hC0 + round[7:0], 1'b1);
            wait_idle;
            repeat (30) @(posedge core_clk);
            stream_on = 1'b0;
            drain_results;
            check_readback(slot, CHECK_SAME_LANE);
            check_readback(other, CHECK_SAME_LANE);
        end
        focus_slot = -1;
        focus_lane = -1;

        // slots kept through resets with no commit in flight
        for (round = 0; round < 2 * LANES; round = round + 1)
            commit_random_slot(lane_slot(round % LANES, random_below(LANE_SLOTS)),
                               1 + random_below(7));
        run_windows(500, CHECK_RANDOM);
        for (round = 0; round < 4; round = round + 1) begin
            if (round % 2 == 0)
                commit_random_slot(random_below(SLOTS), 1 + random_below(7));
            reset_core(1 + random_below(8), 0);
            check(CHECK_READY, ready_cycles <= READY_LIMIT);
            if (ready_cycles > ready_longest)
                ready_longest = ready_cycles;
            bus_read_word(16'h0413, value);  check(CHECK_REGISTERS, value == 32'd0);
            run_windows(1000, CHECK_KEPT);
        end
        for (slot = 0; slot < SLOTS; slot = slot + 1)
            check_readback(slot, CHECK_KEPT);

        // Resets at points spread over a whole commit and a little beyond. A
        // commit counts as in flight until its held interval ends. A slot read
        // back as new with its commit in flight had its switch done, so its
        // lane is rebuilt and the longer ready limit applies.
        span = commit_longest + 40 < 2000 ? commit_longest + 40 : 2000;
        outcome_old     = 0;
        outcome_new     = 0;
        outcome_rebuilt = 0;
        resets_in_hold  = 0;
        resets_twice    = 0;
        for (point = 0; point < RESET_POINTS; point = point + 1) begin
            lane = random_below(LANES);
            slot = lane_slot(lane, random_below(LANE_SLOTS));
            old_pattern     = random_256(0);
            old_mask        = random_mask(1 + random_below(7));
            old_application = 8'd1 + random_below(255);
            commit_slot(slot, old_pattern, old_mask, old_application, 1'b1);
            new_pattern     = random_256(0);
            new_mask        = random_mask(1 + random_below(7));
            new_application = 8'd1 + random_below(255);
            stage_slot(new_pattern, new_mask, new_application, 1'b1);

            unmodelled_commit = 1'b1;
            unmodelled_done   = 1'b0;
            bus_write_word(16'h0411, slot);
            if (point < 32)
                offset = point;
            else
                offset = 32 + (point - 32) * (span - 32) / (RESET_POINTS - 32) +
                         random_below((span - 32) / (RESET_POINTS - 32) + 1);
            repeat (offset) @(posedge core_clk);
            reset_core(1 + random_below(8), point % 4 == 3 ? 2 + random_below(300) : 0);

            read_slot_words(slot, read_pattern, read_mask, read_control);
            is_old = read_pattern == old_pattern && read_mask == old_mask &&
                     read_control == {23'd1, old_application};
            is_new = read_pattern == new_pattern && read_mask == new_mask &&
                     read_control == {23'd1, new_application};
            check(CHECK_RESET, is_old || is_new);
            check(CHECK_RESET, is_new || reset_in_flight);
            if (is_new && reset_in_flight) begin
                outcome_rebuilt = outcome_rebuilt + 1;
                check(CHECK_READY, ready_cycles <= LANE_READY_LIMIT);
                if (ready_cycles > lane_ready_longest)
                    lane_ready_longest = ready_cycles;
            end else begin
                check(CHECK_READY, ready_cycles <= READY_LIMIT);
                if (ready_cycles > ready_longest)
                    ready_longest = ready_cycles;
            end
            if (ready_cycles > (is_new && reset_in_flight ? LANE_READY_LIMIT : READY_LIMIT) &&
                check_error[CHECK_READY] <= 5)
                $display("  got ready after %0d cycles, reset at offset %0d, slot %0d %0s%0s",
                         ready_cycles, offset, slot, is_new ? "new" : "old",
                         reset_twice ? ", second reset" : "");
            if (reset_in_flight && reset_in_hold)
                resets_in_hold = resets_in_hold + 1;
            if (reset_twice)
                resets_twice = resets_twice + 1;

            if (is_new) begin
                if (!reset_in_flight)
                    outcome_new = outcome_new + 1;
                committed_pattern[slot]     = new_pattern;
                committed_mask[slot]        = new_mask;
                committed_application[slot] = new_application;
            end else
                outcome_old = outcome_old + 1;
            committed_enable[slot] = 1'b1;
            make_live(slot);
            check_readback(lane_slot(lane, random_below(LANE_SLOTS)), CHECK_RESET);

            focus_slot = slot;
            focus_lane = lane;
            focus_pattern[0] = old_pattern;  focus_mask[0] = old_mask;
            focus_pattern[1] = new_pattern;  focus_mask[1] = new_mask;
            run_windows(80, CHECK_RESET);
        end
        focus_slot = -1;
        focus_lane = -1;
        unmodelled_commit = 1'b0;
        check(CHECK_RESET, outcome_old > 0 && outcome_new > 0 && outcome_rebuilt > 0 &&
                           resets_in_hold > 0);
        check(CHECK_READY, resets_twice > 0);

        // final random pass
        for (round = 0; round < 8; round = round + 1)
            commit_random_slot(random_below(SLOTS), 1 + random_below(7));
        stream_rate = 70;
        run_windows(3000, CHECK_RANDOM);

        check(CHECK_PROTOCOL, stall_cycles == 0);

        // summary
        $display("SLOTS %0d: ready after power-up %0d cycles, after reset %0d, after a lane rebuild %0d",
                 SLOTS, power_up_cycles, ready_longest, lane_ready_longest);
        $display("SLOTS %0d: commit %0d cycles, longest held interval %0d cycles",
                 SLOTS, commit_longest, hold_longest);
        $display("SLOTS %0d: %0d resets over %0d cycles, %0d old, %0d new after the commit, %0d new with the lane rebuilt, %0d in the held interval, %0d repeated",
                 SLOTS, RESET_POINTS, span, outcome_old, outcome_new, outcome_rebuilt,
                 resets_in_hold, resets_twice);
        round = 0;
        for (index = 0; index < CHECKS; index = index + 1) begin
            if (check_error[index] == 0 && check_count[index] > 0) begin
                round = round + 1;
                $display("PASS %0s (%0d)", check_name[index], check_count[index]);
            end else
                $display("FAIL %0s (%0d of %0d)", check_name[index],
                         check_error[index], check_count[index]);
        end
        $display("%0d passed, %0d failed", round, CHECKS - round);
        $finish;
    end

    // watchdog
    initial begin
        #(200_000_000);
        $display("FAIL watchdog");
        $display("0 passed, %0d failed", CHECKS);
        $finish;
    end

endmodule
