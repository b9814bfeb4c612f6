// ============================================================================
// tb_watchdog.v  Bypass watchdog testbench with a forwarder model
// ============================================================================

`timescale 1ns / 1ps

module tb_watchdog #(
    parameter VARIANT = 1
);

    // ========================================================================
    // Run settings and limits
    // ========================================================================
    // +wdog_period=NS sets the oscillator period (486.14 ns, 15% slow, by
    // default), +head_lane and +stall_lane the directions of the head wait
    // and receive stall trips, +seed the random gaps.

    localparam integer WINDOW     = 2420;
    localparam real    STEP       = 1032.0;
    localparam real    RELAY_TIME = 5.0e6;
    localparam real    FAIL_OPEN  = 10.0e6;

    real    T          = 486.14;
    real    W;
    real    grid_window;
    integer head_lane  = 2;
    integer stall_lane = 4;
    integer seed       = 1;

    // Detection limits (ns). A retirement waits for its 1.02 us transmit
    // step, and a receive stall also for the 8-cycle grace, the next frame
    // (2 us here) and its receive step. A window rule may trip as early as
    // a window after the last heartbeat or retirement before the stop, up
    // to two steps before the stop itself.
    real    beat_limit;
    real    head_limit;
    real    stall_limit;
    real    quick_limit;

    initial begin
        if ($value$plusargs("wdog_period=%f", T)) ;
        if ($value$plusargs("head_lane=%d", head_lane)) ;
        if ($value$plusargs("stall_lane=%d", stall_lane)) ;
        if ($value$plusargs("seed=%d", seed)) ;
        W           = WINDOW * T;
        grid_window = dut.WINDOW * T;
        beat_limit  = 2.0 * W + 3.0 * T;
        head_limit  = beat_limit + STEP;
        stall_limit = beat_limit + 8.0 * T + 2.0 * STEP + 3000.0;
        quick_limit = 3.0 * T;
    end

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    reg        wdog_clk   = 1'b0;
    reg        core_clk   = 1'b0;
    reg        tx_clk     = 1'b0;
    reg  [5:0] rx_clk     = 6'd0;
    reg        core_run   = 1'b1;
    reg        tx_run     = 1'b1;
    reg        core_reset = 1'b1;
    reg        tx_reset   = 1'b1;
    reg        pll_a_lock = 1'b1;
    reg        pll_b_lock = 1'b1;

    initial begin
        #0.001;
        forever #(T / 2.0) wdog_clk = ~wdog_clk;
    end
    always #5.0 core_clk = core_run ? ~core_clk : 1'b0;
    always #4.0 tx_clk   = tx_run ? ~tx_clk : 1'b0;

    // A receive clock runs while its port carries traffic or rx_clock_on
    // asks for it, and for 5 us after, which is all the watchdog needs of it
    // and saves run time. rx_edges counts its rising edges and tx_edges
    // those of tx_clk since its reset, which gives the phase of the
    // watchdog's 128-cycle steps.
    reg  [5:0] traffic_on  = 6'd0;
    reg  [5:0] rx_clock_on = 6'd0;
    integer    rx_edges [0:5];
    integer    tx_edges     = 0;
    real       last_tx_edge = 0.0;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            tx_edges = 0;
        end else begin
            tx_edges     = tx_edges + 1;
            last_tx_edge = $realtime;
        end

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : receive_clock
            reg  link = 1'b0;
            wire wanted = traffic_on[g] || rx_clock_on[g];

            initial rx_edges[g] = 0;

            always @(posedge rx_clk[g])
                rx_edges[g] = rx_edges[g] + 1;

            always @(wanted)
                if (wanted) begin
                    link = 1'b1;
                end else begin
                    #5000;
                    if (!wanted)
                        link = 1'b0;
                end

            initial begin
                #(0.7 * g);
                forever begin
                    if (!link) begin
                        rx_clk[g] = 1'b0;
                        wait (link);
                    end
                    #(4.0 + 0.0003 * g) rx_clk[g] = ~rx_clk[g];
                end
            end
        end
    endgenerate

    // ========================================================================
    // Register bus
    // ========================================================================

    // Inputs change 1 ns after a clock edge, never at it
    reg         bus_select     = 1'b0;
    reg         bus_write      = 1'b0;
    reg  [15:0] bus_address    = 16'd0;
    reg  [31:0] bus_write_data = 32'd0;
    wire        bus_ready;
    wire [31:0] bus_read_data;

    task bus_access(input write, input [15:0] address, input [31:0] data, output [31:0] result);
        begin
            @(posedge core_clk);
            #1;
            bus_select     = 1'b1;
            bus_write      = write;
            bus_address    = address;
            bus_write_data = data;
            @(posedge core_clk);
            #1;
            while (!bus_ready) begin
                @(posedge core_clk);
                #1;
            end
            result     = bus_read_data;
            bus_select = 1'b0;
        end
    endtask

    reg [31:0] ignored;

    task write_register(input [15:0] address, input [31:0] data);
        bus_access(1'b1, address, data, ignored);
    endtask

    task read_register(input [15:0] address, output [31:0] data);
        bus_access(1'b0, address, 32'd0, data);
    endtask

    // ========================================================================
    // Forwarder model
    // ========================================================================
    // Each direction receives frames on its rx_clk, queues a descriptor at
    // the frame's start and retires it on tx_clk: a passed frame after its
    // verdict wait and transmission, a dropped one when its last byte is in.
    // A frame that starts while its port is in reset, and one that meets a
    // receive wedge, stays out of the buffer. A transmit wedge stops
    // retirement. A gap below zero picks random gaps of 1 us to 2 ms.

    reg  [5:0] drop_policy = 6'd0;
    reg  [5:0] rx_wedge    = 6'd0;
    reg  [5:0] tx_wedge    = 6'd0;
    reg  [5:0] rx_active   = 6'd0;
    reg  [5:0] rx_reset    = 6'd0;
    reg  [5:0] retire      = 6'd0;
    reg  [5:0] head_valid  = 6'd0;
    real       gap_ns      [0:5];
    integer    frame_bytes [0:5];
    integer    retired     [0:5];

    generate
        for (g = 0; g < 6; g = g + 1) begin : lane
            real    ready [0:15];
            real    start;
            real    last_ready;
            real    gap;
            integer head       = 0;
            integer tail       = 0;
            integer count      = 0;
            integer bytes;
            integer lane_seed;

            initial begin
                gap_ns[g]      = 10000.0;
                frame_bytes[g] = 64;
                retired[g]     = 0;
                last_ready     = 0.0;
                #0.001;
                lane_seed      = seed * 7 + g;
            end

            always begin
                wait (traffic_on[g]);
                @(posedge rx_clk[g]);
                start = $realtime;
                bytes = frame_bytes[g];
                if (!rx_wedge[g] && !rx_reset[g] && count < 16) begin
                    if (drop_policy[g]) begin
                        ready[tail] = start + (8 + bytes) * 8.0;
                    end else begin
                        ready[tail] = start + 2000.0 + (8 + bytes) * 8.0;
                        if (ready[tail] < last_ready + (bytes + 20) * 8.0)
                            ready[tail] = last_ready + (bytes + 20) * 8.0;
                    end
                    last_ready = ready[tail];
                    tail       = (tail + 1) % 16;
                    count      = count + 1;
                end
                rx_active[g] <= #1 1'b1;
                repeat (8 + bytes) @(posedge rx_clk[g]);
                rx_active[g] <= #1 1'b0;
                gap = gap_ns[g];
                if (gap < 0.0)
                    gap = 1000.0 + ($random(lane_seed) & 32'h1FFFFF);
                if (start + gap > $realtime)
                    #(start + gap - $realtime);
            end

            always @(posedge tx_clk) begin
                retire[g] <= #1 1'b0;
                if (count != 0 && !tx_wedge[g] && $realtime >= ready[head]) begin
                    retire[g]  <= #1 1'b1;
                    head       = (head + 1) % 16;
                    count      = count - 1;
                    retired[g] = retired[g] + 1;
                end
                head_valid[g] <= #1 count != 0;
            end
        end
    endgenerate

    // ========================================================================
    // Device under test
    // ========================================================================

    wire [2:0] relay;

    bypass_watchdog #(
        .VARIANT (VARIANT)
    ) dut (
        .wdog_clk       (wdog_clk),
        .pll_a_lock     (pll_a_lock),
        .pll_b_lock     (pll_b_lock),
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .bus_select     (bus_select),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_write_data (bus_write_data),
        .bus_ready      (bus_ready),
        .bus_read_data  (bus_read_data),
        .tx_clk         (tx_clk),
        .tx_reset       (tx_reset),
        .retire         (retire),
        .head_valid     (head_valid),
        .rx_clk         (rx_clk),
        .rx_reset       (rx_reset),
        .rx_active      (rx_active),
        .relay          (relay)
    );

    // ========================================================================
    // Relay monitor
    // ========================================================================

    real    rise_time  = -1.0;
    real    fall_time  = -1.0;
    integer relay_rises = 0;
    integer split       = 0;

    always @(relay) begin
        if (relay !== 3'b000 && relay !== 3'b111)
            split = split + 1;
        if (relay === 3'b111) begin
            rise_time   = $realtime;
            relay_rises = relay_rises + 1;
        end
        if (relay === 3'b000)
            fall_time = $realtime;
    end

    // ========================================================================
    // Results
    // ========================================================================

    integer passed = 0;
    integer failed = 0;

    task check(input [8*64-1:0] name, input ok);
        begin
            if (ok) begin
                $display("PASS %0s", name);
                passed = passed + 1;
            end else begin
                $display("FAIL %0s", name);
                failed = failed + 1;
            end
        end
    endtask

    // ========================================================================
    // Helpers
    // ========================================================================

    localparam [31:0] RELEASE = 32'h1;
    localparam [31:0] CORE    = 32'h2;
    localparam [31:0] TX      = 32'h4;
    localparam [31:0] LOCK_A  = 32'h8;
    localparam [31:0] LOCK_B  = 32'h10;

    function [31:0] head_cause(input integer d);
        head_cause = 32'h20 << d;
    endfunction

    function [31:0] stall_cause(input integer p);
        stall_cause = 32'h800 << p;
    endfunction

    reg  [31:0] state;
    reg  [31:0] cause;
    reg  [31:0] trips;
    integer     trips_expected = 0;
    integer     arms           = 0;
    real        worst_release  = 0.0;
    real        stop_time;
    real        measured;
    reg         ok;
    reg         all_ok;

    // Waits for the edge that ends the next window boundary cycle, then
    // OFFSET ns. The first rise of the relays marks such an edge, and the
    // testbench clock keeps the window grid from there. The grid follows
    // the window the unit is built with, and the limits the specification's.
    real grid = -1.0;

    task align(input real offset);
        real next;
        begin
            next = grid + grid_window * $ceil(($realtime - grid) / grid_window);
            #(next + offset - $realtime);
        end
    endtask

    function on_grid(input real time_point);
        real windows;
        begin
            windows = (time_point - grid) / grid_window;
            on_grid = grid >= 0.0 && (windows - $floor(windows + 0.5)) * grid_window < 1.0
                   && (windows - $floor(windows + 0.5)) * grid_window > -1.0;
        end
    endfunction

    task wait_relay(input [2:0] value, input real deadline);
        while (relay !== value && $realtime < deadline)
            #(T / 8.0);
    endtask

    task read_all;
        begin
            read_register(16'h0500, state);
            read_register(16'h0501, cause);
            read_register(16'h0502, trips);
        end
    endtask

    // Arms and waits for the relays; ok when they rise at a window boundary
    // within a window and three cycles of the arm write
    task arm(output ok);
        real written;
        begin
            written = $realtime;
            write_register(16'h0500, 32'h1);
            arms = arms + 1;
            read_register(16'h0501, cause);
            ok = cause == 32'd0;
            wait_relay(3'b111, written + grid_window + 4.0 * T);
            if (grid < 0.0)
                grid = rise_time;
            ok = ok && relay === 3'b111 && rise_time - written < W + 3.0 * T + 50.0 && on_grid(rise_time);
            #(100);
            read_register(16'h0500, state);
            ok = ok && state == 32'd1;
        end
    endtask

    // Starts one dropped 64-byte frame on LANE whose retirement reaches the
    // oscillator side at least a cycle before its receive activity: the
    // frame starts at the receive step edge, so its activity flips a whole
    // step later, and it is started only when a transmit step and then an
    // oscillator edge fall between its retirement and that flip.
    task reordered_frame(input integer lane, output ok);
        real    period;
        real    start_edge;
        real    activity_flip;
        real    retire_edge;
        real    retire_flip;
        real    first_rise;
        real    sample;
        integer seen_index;
        integer flip_index;
        integer tries;
        begin
            ok     = 1'b0;
            tries  = 0;
            period = 8.0 + 0.0006 * lane;
            first_rise = 0.001 + T / 2.0;
            drop_policy[lane] = 1'b1;
            frame_bytes[lane] = 64;
            gap_ns[lane]      = 10000.0;
            rx_clock_on[lane] = 1'b1;
            while (!ok && tries < 400000) begin
                @(posedge rx_clk[lane]);
                #0.1;
                tries = tries + 1;
                if (rx_edges[lane] % 128 == 127) begin
                    start_edge    = $realtime - 0.1 + period;
                    activity_flip = start_edge + 128.0 * period;
                    retire_edge   = last_tx_edge + 8.0 * $ceil((start_edge + 576.0 - last_tx_edge) / 8.0);
                    seen_index    = tx_edges + $rtoi((retire_edge + 8.0 - last_tx_edge) / 8.0 + 0.5);
                    flip_index    = 128 * ((seen_index + 127) / 128);
                    retire_flip   = last_tx_edge + 8.0 * (flip_index - tx_edges);
                    sample        = first_rise + T * $ceil((retire_flip + 2.0 - first_rise) / T);
                    if (sample < activity_flip - 2.0) begin
                        ok = 1'b1;
                        traffic_on[lane] = 1'b1;
                    end
                end
            end
            wait (rx_active[lane]);
            traffic_on[lane]  = 1'b0;
            rx_clock_on[lane] = 1'b0;
        end
    endtask

    // Waits up to LIMIT plus two windows for the relays to fall after
    // stop_time
    integer unmeasured = 0;

    task wait_trip(input real limit, output real release_time);
        begin
            wait_relay(3'b000, stop_time + limit + 2.0 * grid_window);
            release_time = relay === 3'b000 ? fall_time - stop_time : -1.0;
            if (release_time < 0.0)
                unmeasured = unmeasured + 1;
            #(100);
            if (release_time > worst_release)
                worst_release = release_time;
        end
    endtask

    // Checks a measured trip: release within [lower, upper], state tripped,
    // exact cause and one more trip
    task trip_result(input [8*64-1:0] name, input real release_time, input real lower,
                     input real upper, input [31:0] expected);
        begin
            read_all;
            trips_expected = trips_expected + 1;
            $display("  %0s: relays released %.4f ms after the stop (limit %.4f ms), cause 0x%05x",
                     name, release_time / 1.0e6, upper / 1.0e6, cause);
            check(name, release_time >= lower && release_time <= upper && state == 32'd2
                  && cause == expected && trips == trips_expected && relay === 3'b000);
        end
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    integer d;

    initial begin
        #(0.1);
        if (VARIANT == 0)
            check("tap relays energized from configuration", relay === 3'b111);
        else
            check("relays released from configuration", relay === 3'b000);
        #200;
        core_reset = 1'b0;
        tx_reset   = 1'b0;
        #(20.0 * T);

        if (VARIANT == 0) begin
            // ----------------------------------------------------------------
            // Tap
            // ----------------------------------------------------------------
            write_register(16'h0500, 32'h1);
            #(W);
            write_register(16'h0500, 32'h2);
            read_all;
            check("tap registers read 0", state == 0 && cause == 0 && trips == 0);
            core_run   = 1'b0;
            tx_run     = 1'b0;
            pll_a_lock = 1'b0;
            pll_b_lock = 1'b0;
            #(3.0 * W);
            check("tap relays stay energized through stops", relay === 3'b111 && fall_time < 0.0);
        end else begin
            // ----------------------------------------------------------------
            // Configuration and arm
            // ----------------------------------------------------------------
            read_all;
            check("disarmed after configuration", state == 0 && cause == 0 && trips == 0);

            write_register(16'h0500, 32'h2);
            #(3.0 * W);
            read_all;
            check("release while disarmed is ignored", state == 0 && cause == 0 && trips == 0
                  && relay === 3'b000);

            arm(ok);
            check("first arm energizes within a window", ok);
            write_register(16'h0500, 32'h2);
            trips_expected = trips_expected + 1;

            align(T / 4.0);
            stop_time = $realtime;
            write_register(16'h0500, 32'h1);
            arms = arms + 1;
            read_all;
            all_ok = state == 0 && relay === 3'b000;
            wait_relay(3'b111, stop_time + 2.0 * grid_window);
            #(100);
            $display("  arm written %.1f ns after a boundary, relays energized %.4f ms later",
                     T / 4.0, (rise_time - stop_time) / 1.0e6);
            read_all;
            check("arm energizes at the next window boundary", all_ok && relay === 3'b111
                  && rise_time - stop_time > W - 2.0 * T && rise_time - stop_time < W + T
                  && on_grid(rise_time) && state == 1 && cause == 0);

            // ----------------------------------------------------------------
            // Traffic that must not trip
            // ----------------------------------------------------------------
            // 0: line rate, 1: 1,518-byte frames, 2: one frame every 1.3 ms,
            // 3 and 4: random gaps, 5: none
            gap_ns[0] = 672.0;     frame_bytes[0] = 64;
            gap_ns[1] = 12304.0;   frame_bytes[1] = 1518;
            gap_ns[2] = 1.3e6;     frame_bytes[2] = 64;
            gap_ns[3] = -1.0;      frame_bytes[3] = 200;
            gap_ns[4] = -1.0;      frame_bytes[4] = 1000;
            traffic_on = 6'b011111;
            #(6.0 * W);
            read_all;
            $display("  frames retired: %0d %0d %0d %0d %0d %0d", retired[0], retired[1], retired[2],
                     retired[3], retired[4], retired[5]);
            check("passed traffic for six windows does not trip", relay === 3'b111 && state == 1
                  && trips == trips_expected);

            drop_policy = 6'b111111;
            gap_ns[5] = 2.2e6;     frame_bytes[5] = 64;
            traffic_on = 6'b111111;
            #(6.0 * W);
            read_all;
            $display("  frames retired: %0d %0d %0d %0d %0d %0d", retired[0], retired[1], retired[2],
                     retired[3], retired[4], retired[5]);
            check("dropped traffic for six windows does not trip", relay === 3'b111 && state == 1
                  && trips == trips_expected);

            // One frame that starts inside a receive reset, and one whose
            // start is inside it and whose end is after it
            traffic_on  = 6'b000000;
            drop_policy = 6'b000000;
            #(20000);
            gap_ns[3] = 10000.0;   frame_bytes[3] = 64;
            rx_reset[3] = 1'b1;
            traffic_on[3] = 1'b1;
            wait (rx_active[3]);
            traffic_on[3] = 1'b0;
            wait (!rx_active[3]);
            #(100);
            rx_reset[3] = 1'b0;
            #(20000);
            rx_reset[3] = 1'b1;
            #(100);
            traffic_on[3] = 1'b1;
            wait (rx_active[3]);
            #(300);
            rx_reset[3] = 1'b0;
            traffic_on[3] = 1'b0;
            #(3.0 * W);
            read_all;
            check("frames cut by a receive reset do not trip", relay === 3'b111 && state == 1
                  && trips == trips_expected);

            // A dropped frame seen retiring before its activity
            reordered_frame(5, ok);
            #(3.0 * W);
            read_all;
            check("a frame retiring before its activity is seen does not trip", ok
                  && relay === 3'b111 && state == 1 && trips == trips_expected);

            // Background for the trips: line rate on 0 passed, 1 dropped
            traffic_on  = 6'b000000;
            drop_policy = 6'b000010;
            gap_ns[1] = 672.0;     frame_bytes[1] = 64;
            #(20000);
            traffic_on  = 6'b000011;

            // ----------------------------------------------------------------
            // Short stops
            // ----------------------------------------------------------------
            // Each stop lasts 0.8 windows across a boundary
            align(0.3 * W);
            core_run = 1'b0;
            #(0.8 * W);
            core_run = 1'b1;
            gap_ns[head_lane] = 672.0;
            frame_bytes[head_lane] = 64;
            traffic_on[head_lane] = 1'b1;
            align(0.3 * W);
            tx_wedge[head_lane] = 1'b1;
            #(0.8 * W);
            tx_wedge[head_lane] = 1'b0;
            #(3.0 * W);
            traffic_on[head_lane] = 1'b0;
            read_all;
            check("stops shorter than a window do not trip", relay === 3'b111 && state == 1
                  && trips == trips_expected && fall_time < rise_time);

            // ----------------------------------------------------------------
            // Trips, each measured from the stop to the relays' release
            // ----------------------------------------------------------------

            align(T / 4.0);
            stop_time = $realtime;
            core_run = 1'b0;
            wait_trip(beat_limit, measured);
            core_run = 1'b1;
            #(100);
            trip_result("core_clk heartbeat trip", measured, W - 2.0 * STEP, beat_limit, CORE);

            arm(ok);
            check("re-arm clears the cause and energizes at a boundary", ok);

            traffic_on = 6'b000000;
            #(20000);
            align(T / 4.0);
            stop_time = $realtime;
            tx_run = 1'b0;
            wait_trip(beat_limit, measured);
            tx_run = 1'b1;
            trip_result("tx_clk heartbeat trip", measured, W - 2.0 * STEP, beat_limit, TX);
            traffic_on = 6'b000011;

            arm(ok);
            gap_ns[head_lane] = 672.0;
            frame_bytes[head_lane] = 64;
            traffic_on[head_lane] = 1'b1;
            #(20000);
            align(T / 4.0);
            stop_time = $realtime;
            tx_wedge[head_lane] = 1'b1;
            wait_trip(head_limit, measured);
            trip_result("head wait trip", measured, W - 2.0 * STEP, head_limit,
                        head_cause(head_lane) | stall_cause(head_lane));
            tx_wedge[head_lane] = 1'b0;
            traffic_on[head_lane] = 1'b0;

            arm(ok);
            gap_ns[stall_lane] = 2000.0;
            frame_bytes[stall_lane] = 64;
            traffic_on[stall_lane] = 1'b1;
            #(20000);
            align(T / 4.0);
            stop_time = $realtime;
            rx_wedge[stall_lane] = 1'b1;
            wait_trip(stall_limit, measured);
            trip_result("receive stall trip", measured, W - 2.0 * STEP, stall_limit, stall_cause(stall_lane));

            // The stall still holds: an arm trips again at the next boundary
            stop_time = $realtime;
            write_register(16'h0500, 32'h1);
            arms = arms + 1;
            #(grid_window + 4.0 * T);
            read_all;
            trips_expected = trips_expected + 1;
            check("arm while a condition holds trips at the next boundary", relay === 3'b000
                  && rise_time < stop_time && state == 2 && cause == stall_cause(stall_lane)
                  && trips == trips_expected);
            rx_wedge[stall_lane] = 1'b0;
            traffic_on[stall_lane] = 1'b0;

            // The stalled window must pass before the next arm
            #(2.0 * grid_window);
            arm(ok);
            #(10.0 * T + 13.0);
            stop_time = $realtime;
            pll_a_lock = 1'b0;
            wait_trip(quick_limit, measured);
            pll_a_lock = 1'b1;
            trip_result("PLL A lock trip", measured, 0.0, quick_limit, LOCK_A);

            arm(ok);
            #(10.0 * T + 77.0);
            stop_time = $realtime;
            pll_b_lock = 1'b0;
            wait_trip(quick_limit, measured);
            pll_b_lock = 1'b1;
            trip_result("PLL B lock trip", measured, 0.0, quick_limit, LOCK_B);

            arm(ok);
            #(10.0 * T + 31.0);
            stop_time = $realtime;
            write_register(16'h0500, 32'h2);
            measured = fall_time - stop_time;
            if (measured > worst_release)
                worst_release = measured;
            trip_result("host release trip", measured, 0.0, quick_limit + 50.0, RELEASE);

            // ----------------------------------------------------------------
            // Commands and core resets
            // ----------------------------------------------------------------

            arm(ok);
            write_register(16'h0500, 32'h3);
            read_all;
            trips_expected = trips_expected + 1;
            all_ok = relay === 3'b000 && state == 2 && cause == RELEASE && trips == trips_expected;
            write_register(16'h0500, 32'h3);
            #(2.0 * W);
            read_all;
            check("release wins over arm in one write", all_ok && relay === 3'b000 && state == 2
                  && cause == RELEASE && trips == trips_expected);

            // A core reset while armed, and twice while tripped with the
            // arm toggle standing at each value
            arm(ok);
            core_reset = 1'b1;
            #(1280);
            core_reset = 1'b0;
            #(3.0 * W);
            read_all;
            all_ok = ok && relay === 3'b111 && state == 1 && trips == trips_expected;
            for (d = 0; d < 2; d = d + 1) begin
                write_register(16'h0500, 32'h2);
                trips_expected = trips_expected + 1;
                core_reset = 1'b1;
                #(1280);
                core_reset = 1'b0;
                #(3.0 * W);
                read_all;
                all_ok = all_ok && relay === 3'b000 && state == 2 && cause == RELEASE
                      && trips == trips_expected;
                if (d == 0)
                    arm(ok);
            end
            check("core resets leave the watchdog state", all_ok);

            // ----------------------------------------------------------------
            // Totals
            // ----------------------------------------------------------------

            read_all;
            check("trips counter", trips == trips_expected);
            $display("  worst release %.4f ms, with the %.1f ms relay %.4f ms of %.1f ms",
                     worst_release / 1.0e6, RELAY_TIME / 1.0e6,
                     (worst_release + RELAY_TIME) / 1.0e6, FAIL_OPEN / 1.0e6);
            check("stop to relays released within 10 ms with the relay's 5 ms",
                  unmeasured == 0 && worst_release > 0.0 && worst_release + RELAY_TIME < FAIL_OPEN);
        end

        check("relays move together", split == 0);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #1;
        #(200.0 * W);
        $display("FAIL time limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
