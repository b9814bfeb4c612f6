// ============================================================================
// tb_flow_registers.v  Settings, counters and ticks of the flow registers
// ============================================================================

`timescale 1ns / 1ps

module tb_flow_registers #(
    parameter SEED = 1
);

    localparam PORTS    = 6;
    localparam COUNTERS = 27;

    reg clk   = 1'b0;
    reg reset = 1'b1;
    always #5 clk = !clk;

    integer passed = 0;
    integer failed = 0;
    integer cycle  = 0;
    integer state  = SEED * 48271;
    integer k;
    integer j;

    task check;
        input            condition;
        input [8*48-1:0] name;
        begin
            if (condition) begin
                $display("PASS %0s", name);
                passed = passed + 1;
            end else begin
                $display("FAIL %0s", name);
                failed = failed + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Units under test, wired as in flow_control
    // ------------------------------------------------------------------------

    reg  [PORTS*7-1:0]   sequencer_events = {PORTS*7{1'b0}};
    reg  [39:0]          front_events     = 40'd0;
    reg  [PORTS*37-1:0]  counter_steps = {PORTS*37{1'b0}};
    reg  [1:0]           bank_down  = 2'b00;
    reg  [1:0]           sweep_done = 2'b00;
    reg                  bus_select = 1'b0;
    reg                  bus_write  = 1'b0;
    reg  [15:0]          bus_address;
    reg  [31:0]          bus_write_data;
    wire                 bus_ready;
    wire [31:0]          bus_read_data;
    wire [7:0]           now;
    wire [7:0]           theta;
    wire                 sweep_start;
    wire [31:0]          tick_period;
    wire                 tick_period_written;

    tick_control ticks (
        .core_clk            (clk),
        .core_reset          (reset),
        .tick_period         (tick_period),
        .tick_period_written (tick_period_written),
        .bank_down           (bank_down),
        .sweep_done          (sweep_done),
        .now                 (now),
        .sweep_start         (sweep_start));

    flow_registers #(.PORTS(PORTS)) registers (
        .core_clk            (clk),
        .core_reset          (reset),
        .sequencer_events    (sequencer_events),
        .front_events        (front_events),
        .tick                (sweep_start),
        .counter_steps       (counter_steps),
        .now                 (now),
        .theta               (theta),
        .tick_period         (tick_period),
        .tick_period_written (tick_period_written),
        .bus_select          (bus_select),
        .bus_write           (bus_write),
        .bus_address         (bus_address),
        .bus_write_data      (bus_write_data),
        .bus_ready           (bus_ready),
        .bus_read_data       (bus_read_data));

    // ------------------------------------------------------------------------
    // Register bus master
    // ------------------------------------------------------------------------

    // Select is held until ready, as the register bus decoder does
    integer    bus_cycles;
    integer    ready_cycles;
    integer    select_cycle;
    reg [31:0] read_data;

    task access;
        input        write;
        input [15:0] address;
        input [31:0] data;
        begin
            @(negedge clk);
            bus_select     = 1'b1;
            bus_write      = write;
            bus_address    = address;
            bus_write_data = data;
            bus_cycles     = 0;
            select_cycle   = cycle;
            while (!bus_ready && bus_cycles < 50) begin
                @(posedge clk);
                #1 bus_cycles = bus_cycles + 1;
            end
            read_data = bus_read_data;
            @(negedge clk);
            bus_select   = 1'b0;
            ready_cycles = bus_ready;
            @(posedge clk);
            #1 ready_cycles = ready_cycles + bus_ready;
        end
    endtask

    task read;
        input [15:0] address;
        begin
            access(1'b0, address, 32'd0);
        end
    endtask

    task write;
        input [15:0] address;
        input [31:0] data;
        begin
            access(1'b1, address, data);
        end
    endtask

    // ------------------------------------------------------------------------
    // Counter model
    // ------------------------------------------------------------------------

    // Counter of each event bit, as the register map assigns them
    function integer sequencer_counter;
        input integer bit_number;
        begin
            case (bit_number)
                0: sequencer_counter = 3;     // unclassified verdicts
                1: sequencer_counter = 6;     // matches
                2: sequencer_counter = 7;     // no matches
                3: sequencer_counter = 14;    // bad-FCS cancels
                4: sequencer_counter = 15;    // empty-window cancels
                5: sequencer_counter = 20;    // unexpected
                default: sequencer_counter = 19;  // tap event drops
            endcase
        end
    endfunction

    function integer front_counter;
        input integer bit_number;
        begin
            case (bit_number)
                0: front_counter = 0;         // lookups sent
                1: front_counter = 1;         // hits
                2: front_counter = 2;         // parked misses
                3: front_counter = 4;         // pending table full
                4: front_counter = 5;         // bank initializing
                5: front_counter = 8;         // created
                6: front_counter = 9;         // existing
                7: front_counter = 10;        // evictions
                8: front_counter = 11;        // expiries
                9: front_counter = 12;        // sweep deletions
                10: front_counter = 13;       // parity errors
                11: front_counter = 16;       // keys held aside
                12: front_counter = 17;       // stale responses
                13: front_counter = 18;       // sweep passes
                14: front_counter = 20;       // unexpected
                15: front_counter = 21;       // inserts sent
                16: front_counter = 22;       // cancels sent
                17: front_counter = 24;       // hand-overs
                18: front_counter = 25;       // owner mismatches
                default: front_counter = 26;  // stale keys
            endcase
        end
    endfunction

    integer expected [0:COUNTERS-1];
    integer most_at_once;
    integer at_once;
    reg     events_on = 1'b0;
    reg     [6:0] percent = 7'd30;

    always @(posedge clk)
        if (reset) begin
            for (k = 0; k < COUNTERS; k = k + 1)
                expected[k] = 0;
            most_at_once = 0;
        end else begin
            // The pulses of the cycle that ends here
            for (k = 0; k < PORTS * 7; k = k + 1)
                if (sequencer_events[k])
                    expected[sequencer_counter(k % 7)] = expected[sequencer_counter(k % 7)] + 1;
            for (k = 0; k < 40; k = k + 1)
                if (front_events[k])
                    expected[front_counter(k % 20)] = expected[front_counter(k % 20)] + 1;
            if (sweep_start)
                expected[23] = expected[23] + 1;
            at_once = 0;
            for (k = 0; k < PORTS; k = k + 1)
                at_once = at_once + sequencer_events[7*k + 5];
            at_once = at_once + front_events[14] + front_events[34];
            if (at_once > most_at_once)
                most_at_once = at_once;
            for (k = 0; k < PORTS * 7; k = k + 1)
                sequencer_events[k] <= events_on && ({$random(state)} % 100) < percent;
            for (k = 0; k < 40; k = k + 1)
                front_events[k] <= events_on && ({$random(state)} % 100) < percent;
        end

    // ------------------------------------------------------------------------
    // Port counter model
    // ------------------------------------------------------------------------

    // Steps of one port: frame, bytes (16 bits), FCS error, runt, receive
    // error, intake drops (16 bits), no lookup
    function [15:0] step_of;
        input [PORTS*37-1:0] steps;
        input integer        port;
        input integer        word;
        begin
            case (word)
                0:       step_of = {15'd0, steps[37*port]};
                1:       step_of = steps[37*port + 1 +: 16];
                2:       step_of = {15'd0, steps[37*port + 17]};
                3:       step_of = {15'd0, steps[37*port + 18]};
                4:       step_of = {15'd0, steps[37*port + 19]};
                5:       step_of = steps[37*port + 20 +: 16];
                default: step_of = {15'd0, steps[37*port + 36]};
            endcase
        end
    endfunction

    // Step kinds: none, random, the largest of every field every cycle
    localparam STEPS_NONE    = 0,
               STEPS_RANDOM  = 1,
               STEPS_LARGEST = 2;

    reg [31:0] port_expected [0:PORTS*7-1];
    integer    step_kind = STEPS_NONE;
    integer    step_port;
    integer    step_word;

    always @(posedge clk)
        if (reset) begin
            for (step_port = 0; step_port < PORTS * 7; step_port = step_port + 1)
                port_expected[step_port] = 32'd0;
            counter_steps <= {PORTS*37{1'b0}};
        end else begin
            for (step_port = 0; step_port < PORTS; step_port = step_port + 1)
                for (step_word = 0; step_word < 7; step_word = step_word + 1)
                    port_expected[7*step_port + step_word] = port_expected[7*step_port + step_word]
                                                             + {16'd0, step_of(counter_steps, step_port, step_word)};
            for (step_port = 0; step_port < PORTS; step_port = step_port + 1)
                case (step_kind)
                    STEPS_RANDOM:  counter_steps[37*step_port +: 37] <= {$random(state), $random(state)};
                    STEPS_LARGEST: counter_steps[37*step_port +: 37] <= {37{1'b1}};
                    default:       counter_steps[37*step_port +: 37] <= 37'd0;
                endcase
        end

    // ------------------------------------------------------------------------
    // Bank fronts: sweep passes
    // ------------------------------------------------------------------------

    // Each front answers a sweep start after a delay; a bank that is down
    // never answers. A sweep start while a pass runs is an error.
    integer sweep_delay [0:1];
    integer sweep_left  [0:1];
    reg     [1:0] sweep_running = 2'b00;
    integer sweep_overlaps;
    integer tick_count;
    integer last_tick;
    integer interval;
    integer shortest;
    integer longest;
    integer last_done;
    integer late_waits;
    integer now_errors;
    reg     [7:0] now_before;

    always @(posedge clk)
        if (reset) begin
            sweep_running  <= 2'b00;
            sweep_done     <= 2'b00;
            sweep_overlaps  = 0;
            tick_count      = 0;
            last_tick       = -1;
            cycle           = 0;
            shortest        = 1 << 30;
            longest         = 0;
            last_done       = 0;
            late_waits      = 0;
            now_errors      = 0;
            now_before      = 8'd0;
        end else begin
            cycle = cycle + 1;
            sweep_done <= 2'b00;
            if (sweep_start) begin
                if (sweep_running != 2'b00)
                    sweep_overlaps = sweep_overlaps + 1;
                if (now != now_before + 8'd1)
                    now_errors = now_errors + 1;
                now_before = now;
                tick_count = tick_count + 1;
                if (last_tick >= 0) begin
                    interval = cycle - last_tick;
                    if (interval < shortest)
                        shortest = interval;
                    if (interval > longest)
                        longest = interval;
                    // A tick held by a late pass follows the pass closely
                    if (interval > tick_period && cycle - last_done > 4)
                        late_waits = late_waits + 1;
                end
                last_tick = cycle;
                for (j = 0; j < 2; j = j + 1)
                    if (!bank_down[j]) begin
                        sweep_running[j] <= 1'b1;
                        sweep_left[j]     = sweep_delay[j];
                    end
            end else begin
                for (j = 0; j < 2; j = j + 1)
                    if (sweep_running[j]) begin
                        if (sweep_left[j] == 0) begin
                            sweep_running[j] <= 1'b0;
                            sweep_done[j]    <= 1'b1;
                            last_done         = cycle;
                        end else
                            sweep_left[j] = sweep_left[j] - 1;
                    end
            end
        end

    // A wait that never ends fails the run
    always @(posedge clk)
        if (cycle > 200000) begin
            $display("FAIL time-out at cycle %0d", cycle);
            failed = failed + 1;
            $display("%0d passed, %0d failed", passed, failed);
            $finish;
        end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // The loop variables of the model blocks are never used here, because
    // a bus access waits for clock edges inside the loop.
    integer number;
    integer errors;
    integer start;
    integer ticks_before;
    integer port_number;
    integer word_number;
    integer slowest;
    integer ready_errors;
    integer outside;
    reg     [31:0] value;
    reg     [31:0] before;

    // Reads words 0 to 15 of ports 0 to 7 against the model
    integer read_port;
    integer read_word;
    integer read_errors;
    reg [31:0] read_expected;

    task read_ports;
        input [8*48-1:0] name;
        begin
            read_errors = 0;
            for (read_port = 0; read_port < 8; read_port = read_port + 1)
                for (read_word = 0; read_word < 16; read_word = read_word + 1) begin
                    read(16'h0200 + 16 * read_port + read_word);
                    read_expected = read_port < PORTS && read_word < 7 ? port_expected[7*read_port + read_word]
                                                                       : 32'd0;
                    if (read_data !== read_expected) begin
                        if (read_errors < 4)
                            $display("  error: port %0d word %0d read %h, expected %h", read_port, read_word,
                                     read_data, read_expected);
                        read_errors = read_errors + 1;
                    end
                    slowest      = bus_cycles > slowest ? bus_cycles : slowest;
                    ready_errors = ready_errors + (ready_cycles != 1);
                end
            check(read_errors == 0, name);
        end
    endtask

    initial begin
        sweep_delay[0] = 10;
        sweep_delay[1] = 30;
        repeat (3) @(posedge clk);
        #1 reset = 1'b0;
        repeat (2) @(posedge clk);

        // --------------------------------------------------------------------
        // Settings after reset and their writes
        // --------------------------------------------------------------------

        read(16'h0100);
        check(read_data == 32'd6, "theta after reset");
        check(bus_cycles >= 5 && bus_cycles <= 8 && ready_cycles == 1,
              "read answered in 5 to 8 cycles, ready one cycle");
        read(16'h0101);
        check(read_data == 32'd1000000000, "tick period after reset");
        read(16'h0102);
        check(read_data == 32'd0, "now after reset");
        errors = 0;
        for (number = 0; number < COUNTERS; number = number + 1) begin
            read(16'h0110 + number);
            if (read_data != 32'd0)
                errors = errors + 1;
        end
        check(errors == 0, "counters after reset");
        write(16'h0100, 32'd9);
        read(16'h0100);
        check(read_data == 32'd9 && theta == 8'd9, "theta written");
        write(16'h0100, 32'd0);
        read(16'h0100);
        check(read_data == 32'd9, "theta write of 0 ignored");
        write(16'h0101, 32'd100);
        read(16'h0101);
        check(read_data == 32'd1024, "tick period below 1024 reads 1024");
        write(16'h0101, 32'd5000);
        read(16'h0101);
        check(read_data == 32'd5000, "tick period written");
        errors = 0;
        read(16'h0103);
        errors = errors + (read_data != 0);
        read(16'h010F);
        errors = errors + (read_data != 0);
        read(16'h012B);
        errors = errors + (read_data != 0);
        read(16'h01FF);
        errors = errors + (read_data != 0);
        check(errors == 0, "unused words read 0");

        // --------------------------------------------------------------------
        // Counters under random event pulses, with ticks
        // --------------------------------------------------------------------

        write(16'h0101, 32'd1024);
        events_on = 1'b1;
        repeat (3000) @(posedge clk);
        events_on = 1'b0;
        repeat (4) @(posedge clk);
        errors = 0;
        for (number = 0; number < COUNTERS; number = number + 1) begin
            read(16'h0110 + number);
            if (read_data != expected[number]) begin
                if (errors < 6)
                    $display("  error: counter 0x%h read %0d, expected %0d", 16'h0110 + number, read_data,
                             expected[number]);
                errors = errors + 1;
            end
        end
        $display("  %0d counters read, %0d lookups, %0d unexpected events (up to %0d in one cycle), %0d ticks",
                 number, expected[0], expected[20], most_at_once, expected[23]);
        check(errors == 0 && number == COUNTERS && most_at_once >= 4 && expected[23] >= 2,
              "every counter adds the pulses of all units");

        // --------------------------------------------------------------------
        // Ticks
        // --------------------------------------------------------------------

        read(16'h0102);
        check(read_data == {24'd0, now} && now == tick_count[7:0], "now counts the ticks");
        check(sweep_overlaps == 0 && now_errors == 0, "sweep start only after both passes ended");
        check(shortest == 1024 && longest == 1024, "ticks one period apart with quick passes");

        // A pass longer than the period holds the tick
        sweep_delay[1] = 1500;
        ticks_before = tick_count;
        while (tick_count == ticks_before)
            @(posedge clk);
        shortest = 1 << 30;
        longest  = 0;
        ticks_before = tick_count;
        while (tick_count < ticks_before + 4)
            @(posedge clk);
        #1;
        $display("  long pass: ticks %0d to %0d cycles apart", shortest, longest);
        check(shortest > 1500 && longest < 1540 && late_waits == 0 && sweep_overlaps == 0,
              "tick waits for a late pass and follows it");

        // A bank that is down does not hold the ticks
        sweep_delay[1] = 30;
        while (sweep_running != 2'b00)
            @(posedge clk);
        bank_down[1] = 1'b1;
        sweep_delay[0] = 10;
        ticks_before = tick_count;
        while (tick_count < ticks_before + 2)
            @(posedge clk);
        shortest = 1 << 30;
        longest  = 0;
        ticks_before = tick_count;
        while (tick_count < ticks_before + 3)
            @(posedge clk);
        #1;
        check(shortest == 1024 && longest == 1024 && sweep_overlaps == 0,
              "a bank that is down counts as finished");
        bank_down[1] = 1'b0;

        // A write of the period restarts the count
        while (!sweep_start)
            @(posedge clk);
        repeat (600) @(posedge clk);
        ticks_before = tick_count;
        write(16'h0101, 32'd1200);
        start = select_cycle;
        while (tick_count == ticks_before && cycle < start + 3000)
            @(posedge clk);
        #1;
        $display("  first tick %0d cycles after the period write", last_tick - start);
        check(last_tick - start >= 1200 && last_tick - start <= 1208, "period write restarts the count");
        shortest = 1 << 30;
        longest  = 0;
        ticks_before = tick_count;
        while (tick_count < ticks_before + 2)
            @(posedge clk);
        check(shortest == 1200 && longest == 1200, "new period applied");
        read(16'h0127);
        check(read_data == tick_count, "tick counter");

        // --------------------------------------------------------------------
        // Port counters
        // --------------------------------------------------------------------

        // Every word of eight ports with the counters at rest, against the
        // model, with the slowest answer and any second ready cycle noted
        slowest      = 0;
        ready_errors = 0;
        read_ports("port counters after the reset, other words 0");
        step_kind = STEPS_LARGEST;
        repeat (3000) @(posedge clk);
        step_kind = STEPS_NONE;
        repeat (4) @(posedge clk);
        read_ports("port counters after 3,000 largest steps");

        // Reads while the counters step lie between the counts at select
        // and at ready
        step_kind = STEPS_RANDOM;
        outside   = 0;
        for (number = 0; number < 300; number = number + 1) begin
            port_number = {$random(state)} % PORTS;
            word_number = {$random(state)} % 7;
            @(negedge clk);
            before = port_expected[7*port_number + word_number];
            read(16'h0200 + 16 * port_number + word_number);
            if (read_data - before > port_expected[7*port_number + word_number] - before) begin
                if (outside < 4)
                    $display("  error: port %0d word %0d read %h while counting from %h to %h", port_number,
                             word_number, read_data, before, port_expected[7*port_number + word_number]);
                outside = outside + 1;
            end
            slowest      = bus_cycles > slowest ? bus_cycles : slowest;
            ready_errors = ready_errors + (ready_cycles != 1);
        end
        check(outside == 0, "port counter read while counting");
        repeat (3000) @(posedge clk);
        step_kind = STEPS_NONE;
        repeat (4) @(posedge clk);
        read_ports("port counters after random steps");

        // The byte and intake drop counters pass 2^32 after 65,536 cycles
        // of largest steps
        step_kind = STEPS_LARGEST;
        repeat (66000) @(posedge clk);
        step_kind = STEPS_NONE;
        repeat (4) @(posedge clk);
        $display("  bytes of port 0 at %h after the wrap", port_expected[1]);
        read_ports("port counters wrapped at 32 bits");
        $display("  port counter reads answered in up to %0d cycles", slowest);
        check(slowest <= 48 && ready_errors == 0, "port counter read answered within 48 cycles, ready one cycle");

        // A core reset clears them
        step_kind = STEPS_LARGEST;
        repeat (200) @(posedge clk);
        step_kind = STEPS_NONE;
        @(negedge clk);
        reset = 1'b1;
        repeat (3) @(posedge clk);
        #1 reset = 1'b0;
        repeat (2) @(posedge clk);
        read_ports("port counters cleared by a core reset");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
