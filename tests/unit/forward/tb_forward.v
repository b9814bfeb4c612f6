// ============================================================================
// tb_forward.v  Six receive ports and the inline forwarder against a script
// ============================================================================

`timescale 1ns / 1ps

module tb_forward;

    localparam PORTS      = 6;
    localparam MAX_FRAMES = 160;
    localparam MAX_BYTES  = 131072;
    localparam MAX_OUT    = 64;

    localparam real TX_HALF   = 4.0;
    localparam real CORE_HALF = 5.0;

    // Figures of the specification checked here
    localparam real DEADLINE_NS = 1850.0;
    localparam real START_NS    = 64.0;
    localparam real LIMIT_NS    = 2000.0;

    integer passed = 0;
    integer failed = 0;
    integer errors = 0;
    reg [8*32-1:0] case_name;

    task pass_fail;
        input [8*96-1:0] name;
        input            ok;
        begin
            if (ok) begin
                $display("PASS %0s: %0s", case_name, name);
                passed = passed + 1;
            end else begin
                $display("FAIL %0s: %0s", case_name, name);
                failed = failed + 1;
            end
        end
    endtask

    // ========================================================================
    // Script
    // ========================================================================

    integer frame_count  = 0;
    integer frame_port   [0:MAX_FRAMES-1];
    integer frame_gap    [0:MAX_FRAMES-1];
    integer frame_lead   [0:MAX_FRAMES-1];
    integer frame_class  [0:MAX_FRAMES-1];
    integer frame_app    [0:MAX_FRAMES-1];
    integer frame_delay  [0:MAX_FRAMES-1];
    integer frame_error  [0:MAX_FRAMES-1];
    integer frame_offset [0:MAX_FRAMES-1];
    integer frame_length [0:MAX_FRAMES-1];
    integer write_app    [0:MAX_FRAMES-1];
    integer write_value  [0:MAX_FRAMES-1];
    reg [7:0] frame_bytes [0:MAX_BYTES-1];
    integer frame_bytes_used = 0;

    integer port_frames  [0:PORTS-1][0:MAX_FRAMES-1];
    integer port_total   [0:PORTS-1];
    integer port_ppm     [0:PORTS-1];

    integer expect_total [0:PORTS-1];
    integer expect_frame [0:PORTS-1][0:MAX_OUT-1];
    integer expect_mode  [0:PORTS-1][0:MAX_OUT-1];
    integer expect_error [0:PORTS-1][0:MAX_OUT-1];
    integer expect_offset[0:PORTS-1][0:MAX_OUT-1];
    integer expect_length[0:PORTS-1][0:MAX_OUT-1];
    reg [7:0] expect_bytes [0:MAX_BYTES-1];
    integer expect_bytes_used = 0;

    integer count_expected [0:8*PORTS-1];
    integer retire_expected [0:PORTS-1];
    integer initial_policy [0:255];
    integer policy_now     [0:255];
    real    release_by_seq [0:8*256-1];

    integer stray_count = 0;
    integer stray_port  [0:31];
    integer stray_seq   [0:31];
    integer stray_time  [0:31];

    real    stall_start = -1.0;
    real    stall_end   = -1.0;
    real    tx_reset_start = -1.0;
    real    tx_reset_end   = -1.0;
    integer rx_reset_port  = -1;
    real    rx_reset_start = -1.0;
    real    rx_reset_end   = -1.0;
    reg     check_latency = 1'b0;
    reg     check_gaps    = 1'b0;
    reg     check_bound   = 1'b0;

    reg [8*256-1:0] script_path;
    integer         script;
    reg [8*16-1:0]  word;
    integer         items;
    integer         a, b, c, n, i, value;
    integer         f_index, f_port, f_gap, f_lead, f_class, f_app, f_delay, f_error;

    task read_script;
        reg done;
        begin
            for (i = 0; i < PORTS; i = i + 1) begin
                port_total[i]      = 0;
                port_ppm[i]        = 0;
                expect_total[i]    = 0;
                retire_expected[i] = -1;
            end
            for (i = 0; i < MAX_FRAMES; i = i + 1)
                write_app[i] = -1;
            for (i = 0; i < 8 * PORTS; i = i + 1)
                count_expected[i] = -1;
            if (!$value$plusargs("script=%s", script_path)) begin
                $display("FAIL setup: no +script");
                $finish;
            end
            script = $fopen(script_path, "r");
            if (script == 0) begin
                $display("FAIL setup: cannot open %0s", script_path);
                $finish;
            end
            done = 1'b0;
            while (!done) begin
                items = $fscanf(script, "%s", word);
                if (items != 1) begin
                    $display("FAIL setup: script ends without end");
                    $finish;
                end
                if (word == "case") begin
                    items = $fscanf(script, "%s", case_name);
                end else if (word == "ppm") begin
                    items = $fscanf(script, "%d %d", a, b);
                    port_ppm[a] = b;
                end else if (word == "policy") begin
                    items = $fscanf(script, "%d %d", a, b);
                    initial_policy[a] = b;
                end else if (word == "stall") begin
                    items = $fscanf(script, "%d %d %d", a, b, c);
                    stall_start = b;
                    stall_end   = c;
                end else if (word == "txreset") begin
                    items = $fscanf(script, "%d %d %d", a, b, c);
                    tx_reset_start = b;
                    tx_reset_end   = c;
                end else if (word == "rxreset") begin
                    items = $fscanf(script, "%d %d %d", a, b, c);
                    rx_reset_port  = a;
                    rx_reset_start = b;
                    rx_reset_end   = c;
                end else if (word == "check") begin
                    items = $fscanf(script, "%s", word);
                    if (word == "latency")
                        check_latency = 1'b1;
                    else if (word == "gaps")
                        check_gaps = 1'b1;
                    else if (word == "bound")
                        check_bound = 1'b1;
                end else if (word == "frame") begin
                    items = $fscanf(script, "%d %d %d %d %d %d %d %d %d", f_index, f_port, f_gap, f_lead,
                                    f_class, f_app, f_delay, f_error, n);
                    frame_port[f_index]   = f_port;
                    frame_gap[f_index]    = f_gap;
                    frame_lead[f_index]   = f_lead;
                    frame_class[f_index]  = f_class;
                    frame_app[f_index]    = f_app;
                    frame_delay[f_index]  = f_delay;
                    frame_error[f_index]  = f_error;
                    frame_offset[f_index] = frame_bytes_used;
                    frame_length[f_index] = n;
                    for (i = 0; i < n; i = i + 1) begin
                        items = $fscanf(script, "%h", value);
                        frame_bytes[frame_bytes_used + i] = value;
                    end
                    frame_bytes_used = frame_bytes_used + n;
                    port_frames[f_port][port_total[f_port]] = f_index;
                    port_total[f_port] = port_total[f_port] + 1;
                    frame_count = f_index + 1;
                end else if (word == "write") begin
                    items = $fscanf(script, "%d %d %d", a, b, c);
                    write_app[a]   = b;
                    write_value[a] = c;
                end else if (word == "stray") begin
                    items = $fscanf(script, "%d %d %d", a, b, c);
                    stray_port[stray_count] = a;
                    stray_seq[stray_count]  = b;
                    stray_time[stray_count] = c;
                    stray_count = stray_count + 1;
                end else if (word == "expect") begin
                    items = $fscanf(script, "%d %d %d %d %d", a, b, c, f_error, n);
                    expect_frame[a][expect_total[a]]  = b;
                    expect_mode[a][expect_total[a]]   = c;
                    expect_error[a][expect_total[a]]  = f_error;
                    expect_offset[a][expect_total[a]] = expect_bytes_used;
                    expect_length[a][expect_total[a]] = n;
                    for (i = 0; i < n; i = i + 1) begin
                        items = $fscanf(script, "%h", value);
                        expect_bytes[expect_bytes_used + i] = value;
                    end
                    expect_bytes_used = expect_bytes_used + n;
                    expect_total[a] = expect_total[a] + 1;
                end else if (word == "count") begin
                    items = $fscanf(script, "%d %d %d", a, b, c);
                    count_expected[8 * a + b] = c;
                end else if (word == "retires") begin
                    items = $fscanf(script, "%d %d", a, b);
                    retire_expected[a] = b;
                end else if (word == "end") begin
                    done = 1'b1;
                end else begin
                    $display("FAIL setup: unknown script word %0s", word);
                    $finish;
                end
            end
            $fclose(script);
        end
    endtask

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    reg  [PORTS-1:0] rx_clk = {PORTS{1'b0}};
    reg              tx_clk = 1'b0;
    reg              tx_clk_90 = 1'b0;
    reg              core_clk = 1'b0;
    real             rx_half [0:PORTS-1];
    reg              stalled = 1'b0;
    real             traffic_start = 0.0;

    genvar p;
    generate
        for (p = 0; p < PORTS; p = p + 1) begin : receive_clock
            initial begin
                rx_half[p] = 4.0;
                #(0.37 * (p + 1));
                forever begin
                    #(rx_half[p]);
                    rx_clk[p] = !rx_clk[p];
                end
            end
        end
    endgenerate

    // The transmit clock stops low while the script stalls it
    initial begin
        #1.1;
        forever begin
            #(TX_HALF);
            if (!(stalled && !tx_clk))
                tx_clk = !tx_clk;
        end
    end

    always @(tx_clk)
        tx_clk_90 <= #2.0 tx_clk;

    initial begin
        #2.3;
        forever #(CORE_HALF) core_clk = !core_clk;
    end

    reg  [PORTS-1:0] rx_reset_raw   = {PORTS{1'b1}};
    reg              tx_reset_raw   = 1'b1;
    reg              core_reset_raw = 1'b1;
    wire [PORTS-1:0] rx_reset;
    wire             tx_reset;
    wire             core_reset;

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : receive_reset
            reset_sync bridge (.clk(rx_clk[p]), .reset_in(rx_reset_raw[p]), .reset_out(rx_reset[p]));
        end
    endgenerate

    reset_sync tx_bridge   (.clk(tx_clk),   .reset_in(tx_reset_raw),   .reset_out(tx_reset));
    reset_sync core_bridge (.clk(core_clk), .reset_in(core_reset_raw), .reset_out(core_reset));

    // ========================================================================
    // Receive ports and the forwarder
    // ========================================================================

    wire [4*PORTS-1:0]   phy_rxd;
    wire [PORTS-1:0]     phy_rx_ctl;
    wire [PORTS-1:0]     key_valid;
    wire [PORTS*178-1:0] key_data;
    wire [PORTS-1:0]     window_valid;
    wire [PORTS*286-1:0] window_data;
    wire [PORTS-1:0]     tail_valid;
    wire [PORTS*27-1:0]  tail_data;
    wire [PORTS-1:0]     port_down;
    wire [PORTS*16-1:0]  drop_count;
    wire [PORTS-1:0]     rx_active;
    wire [PORTS-1:0]     forward_start;
    wire [8*PORTS-1:0]   forward_seq;
    wire [PORTS-1:0]     forward_accepted;
    wire [4*PORTS-1:0]   forward_lead;
    wire [PORTS-1:0]     forward_valid;
    wire [8*PORTS-1:0]   forward_data;
    wire [PORTS-1:0]     forward_error;
    wire [PORTS-1:0]     forward_end;
    wire [PORTS-1:0]     forward_fcs_ok;

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : receive
            rx_port port (
                .rx_clk           (rx_clk[p]),
                .rx_reset         (rx_reset[p]),
                .rgmii_rxd        (phy_rxd[4*p +: 4]),
                .rgmii_rx_ctl     (phy_rx_ctl[p]),
                .core_clk         (core_clk),
                .core_reset       (core_reset),
                .key_valid        (key_valid[p]),
                .key_ready        (1'b1),
                .key_data         (key_data[178*p +: 178]),
                .window_valid     (window_valid[p]),
                .window_ready     (1'b1),
                .window_data      (window_data[286*p +: 286]),
                .tail_valid       (tail_valid[p]),
                .tail_ready       (1'b1),
                .tail_data        (tail_data[27*p +: 27]),
                .port_down        (port_down[p]),
                .drop_count       (drop_count[16*p +: 16]),
                .rx_active        (rx_active[p]),
                .forward_start    (forward_start[p]),
                .forward_seq      (forward_seq[8*p +: 8]),
                .forward_accepted (forward_accepted[p]),
                .forward_lead     (forward_lead[4*p +: 4]),
                .forward_valid    (forward_valid[p]),
                .forward_data     (forward_data[8*p +: 8]),
                .forward_error    (forward_error[p]),
                .forward_end      (forward_end[p]),
                .forward_fcs_ok   (forward_fcs_ok[p])
            );
        end
    endgenerate

    wire [PORTS-1:0]   phy_txc;
    wire [4*PORTS-1:0] phy_txd;
    wire [PORTS-1:0]   phy_tx_ctl;
    wire               tx_heartbeat;
    wire [PORTS-1:0]   retire_pulse;
    wire [PORTS-1:0]   retire_toggle;
    wire [PORTS-1:0]   head_wait;

    reg                verdict_valid = 1'b0;
    reg  [2:0]         verdict_port  = 3'd0;
    reg  [7:0]         verdict_seq   = 8'd0;
    reg  [1:0]         verdict_class = 2'd0;
    reg  [7:0]         verdict_app   = 8'd0;

    reg                bus_select     = 1'b0;
    reg                bus_write      = 1'b0;
    reg  [15:0]        bus_address    = 16'd0;
    reg  [31:0]        bus_write_data = 32'd0;
    wire               bus_ready;
    wire [31:0]        bus_read_data;

    inline_forward dut (
        .rx_clk           (rx_clk),
        .rx_reset         (rx_reset),
        .forward_start    (forward_start),
        .forward_seq      (forward_seq),
        .forward_accepted (forward_accepted),
        .forward_lead     (forward_lead),
        .forward_valid    (forward_valid),
        .forward_data     (forward_data),
        .forward_error    (forward_error),
        .forward_end      (forward_end),
        .forward_fcs_ok   (forward_fcs_ok),
        .tx_clk           (tx_clk),
        .tx_clk_90        (tx_clk_90),
        .tx_reset         (tx_reset),
        .phy_txc          (phy_txc),
        .phy_txd          (phy_txd),
        .phy_tx_ctl       (phy_tx_ctl),
        .tx_heartbeat     (tx_heartbeat),
        .retire_pulse     (retire_pulse),
        .retire_toggle    (retire_toggle),
        .head_wait        (head_wait),
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .verdict_valid    (verdict_valid),
        .verdict_port     (verdict_port),
        .verdict_seq      (verdict_seq),
        .verdict_class    (verdict_class),
        .verdict_app      (verdict_app),
        .bus_select       (bus_select),
        .bus_write        (bus_write),
        .bus_address      (bus_address),
        .bus_write_data   (bus_write_data),
        .bus_ready        (bus_ready),
        .bus_read_data    (bus_read_data)
    );

    // ========================================================================
    // RGMII senders, one a port
    // ========================================================================
    // A byte chosen at rising edge n is put on the pins centred on edges n+1
    // (low nibble, RX_DV) and the falling edge after it (high nibble, RX_DV
    // xor RX_ER), as a PHY with internal delay does.

    reg  [PORTS-1:0] port_done = {PORTS{1'b0}};
    reg              traffic   = 1'b0;
    real             rx_preamble_time [0:MAX_FRAMES-1];
    real             last_rx_byte = 0.0;

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : sender
            reg [3:0] rxd     = 4'd0;
            reg       rx_ctl  = 1'b0;
            integer   k       = 0;
            integer   phase   = 0;
            integer   left    = 0;
            integer   index   = 0;
            integer   current = 0;
            reg       dv;
            reg       er;
            reg [7:0] data;

            assign phy_rxd[4*p +: 4] = rxd;
            assign phy_rx_ctl[p]     = rx_ctl;

            always @(posedge rx_clk[p]) begin
                dv   = 1'b0;
                er   = 1'b0;
                data = 8'h00;
                if (traffic && !port_done[p]) begin
                    if (phase == 0) begin
                        if (k >= port_total[p]) begin
                            port_done[p] = 1'b1;
                        end else begin
                            current = port_frames[p][k];
                            left    = frame_gap[current];
                            phase   = 1;
                        end
                    end
                    if (phase == 1) begin
                        if (left > 0) begin
                            left = left - 1;
                        end else begin
                            phase = 2;
                            index = 0;
                        end
                    end
                    if (phase == 2) begin
                        dv   = 1'b1;
                        data = index == frame_lead[current] - 1 ? 8'hD5 : 8'h55;
                        if (index == 0)
                            rx_preamble_time[current] = $realtime + 2.0 * rx_half[p];
                        index = index + 1;
                        if (index == frame_lead[current]) begin
                            phase = 3;
                            index = 0;
                        end
                    end else if (phase == 3) begin
                        dv    = 1'b1;
                        data  = frame_bytes[frame_offset[current] + index];
                        er    = index == frame_error[current];
                        index = index + 1;
                        last_rx_byte = $realtime;
                        if (index == frame_length[current]) begin
                            phase = 0;
                            k     = k + 1;
                        end
                    end
                end
                rxd    <= #(1.5 * rx_half[p]) data[3:0];
                rx_ctl <= #(1.5 * rx_half[p]) dv;
                rxd    <= #(2.5 * rx_half[p]) data[7:4];
                rx_ctl <= #(2.5 * rx_half[p]) dv ^ er;
            end
        end
    endgenerate

    // ========================================================================
    // Flow manager stand-in
    // ========================================================================
    // Keys are taken as they come. The k-th key of a port belongs to the
    // port's k-th frame, and its verdict is released the frame's delay later.
    // One verdict leaves a cycle, earliest due first.

    localparam MAX_PENDING = 256;
    localparam ABSOLUTE    = 1000000;

    integer pending_total = 0;
    real    pending_time  [0:MAX_PENDING-1];
    integer pending_port  [0:MAX_PENDING-1];
    integer pending_seq   [0:MAX_PENDING-1];
    integer pending_class [0:MAX_PENDING-1];
    integer pending_app   [0:MAX_PENDING-1];
    integer pending_frame [0:MAX_PENDING-1];
    integer keys_taken    [0:PORTS-1];
    integer key_seq       [0:PORTS-1][0:MAX_FRAMES-1];
    integer starts_seen   [0:PORTS-1];
    integer start_seq     [0:PORTS-1][0:MAX_FRAMES-1];
    real    release_time  [0:MAX_FRAMES-1];
    integer q, best;

    always @(posedge core_clk) begin
        for (q = 0; q < PORTS; q = q + 1)
            if (key_valid[q] && traffic) begin
                if (keys_taken[q] < port_total[q]) begin
                    f_index = port_frames[q][keys_taken[q]];
                    key_seq[q][keys_taken[q]] = key_data[178*q + 170 +: 8];
                    if (frame_delay[f_index] >= 0) begin
                        if (frame_delay[f_index] >= ABSOLUTE)
                            pending_time[pending_total] = traffic_start + frame_delay[f_index] - ABSOLUTE;
                        else
                            pending_time[pending_total] = $realtime + frame_delay[f_index];
                        pending_port[pending_total]  = q;
                        pending_seq[pending_total]   = key_data[178*q + 170 +: 8];
                        pending_class[pending_total] = frame_class[f_index];
                        pending_app[pending_total]   = frame_app[f_index];
                        pending_frame[pending_total] = f_index;
                        pending_total = pending_total + 1;
                    end
                end else begin
                    $display("  error: port %0d delivered key %0d of %0d frames", q, keys_taken[q] + 1,
                             port_total[q]);
                    errors = errors + 1;
                end
                keys_taken[q] = keys_taken[q] + 1;
            end
    end

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : start_record
            always @(posedge rx_clk[p])
                if (forward_start[p] && forward_accepted[p] && traffic) begin
                    start_seq[p][starts_seen[p]] = forward_seq[8*p +: 8];
                    starts_seen[p] = starts_seen[p] + 1;
                end
        end
    endgenerate

    task bus_access;
        input         write;
        input  [15:0] address;
        input  [31:0] data;
        output [31:0] result;
        integer       waited;
        begin
            @(posedge core_clk);
            bus_select     <= 1'b1;
            bus_write      <= write;
            bus_address    <= address;
            bus_write_data <= data;
            waited = 0;
            @(posedge core_clk);
            while (!bus_ready && waited < 2000) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            result = bus_read_data;
            if (!bus_ready) begin
                $display("  error: no bus answer at 0x%04h", address);
                errors = errors + 1;
            end
            bus_select <= 1'b0;
        end
    endtask

    reg [31:0] bus_result;
    reg        releasing = 1'b0;

    // The verdict loop also makes the policy writes that the script places in
    // front of a frame's verdict, so that verdict is the first to see them.
    initial begin : release_loop
        wait (traffic);
        forever begin
            @(posedge core_clk);
            verdict_valid <= 1'b0;
            best = -1;
            for (q = 0; q < pending_total; q = q + 1)
                if (pending_time[q] <= $realtime && (best < 0 || pending_time[q] < pending_time[best]))
                    best = q;
            if (best >= 0) begin
                if (pending_frame[best] >= 0 && write_app[pending_frame[best]] >= 0) begin
                    bus_access(1'b1, 16'h0600 + write_app[pending_frame[best]],
                               write_value[pending_frame[best]], bus_result);
                    policy_now[write_app[pending_frame[best]]] = write_value[pending_frame[best]];
                    write_app[pending_frame[best]] = -1;
                    @(posedge core_clk);
                end
                verdict_valid <= 1'b1;
                verdict_port  <= pending_port[best];
                verdict_seq   <= pending_seq[best];
                verdict_class <= pending_class[best];
                verdict_app   <= pending_app[best];
                if (pending_frame[best] >= 0)
                    release_time[pending_frame[best]] = $realtime;
                release_by_seq[256 * pending_port[best] + pending_seq[best]] = $realtime;
                pending_total = pending_total - 1;
                pending_time[best]  = pending_time[pending_total];
                pending_port[best]  = pending_port[pending_total];
                pending_seq[best]   = pending_seq[pending_total];
                pending_class[best] = pending_class[pending_total];
                pending_app[best]   = pending_app[pending_total];
                pending_frame[best] = pending_frame[pending_total];
            end
        end
    end

    // ========================================================================
    // RGMII receivers, one a transmit port
    // ========================================================================
    // Each frame is checked against the next one its direction must send:
    // bytes and TX_ER exactly, or for a frame cut by an underrun or a reset,
    // a prefix ended by one byte with TX_ER.

    integer idle_errors = 0;
    integer received_total [0:PORTS-1];
    integer mismatches     [0:PORTS-1];
    integer gaps_short     [0:PORTS-1];
    integer gaps_bad       [0:PORTS-1];
    integer gap_rule_bad   [0:PORTS-1];
    integer decisions      [0:PORTS-1];
    integer decision_level [0:PORTS-1][0:MAX_OUT-1];
    real    latency_late_min = 1.0e9;
    real    latency_late_max = 0.0;
    integer latency_late_count = 0;
    integer latency_late_bad = 0;
    real    latency_max = 0.0;
    real    deadline_min = 1.0e9;
    real    deadline_max = 0.0;
    real    late_marked [0:PORTS-1];
    real    last_tx_byte = 0.0;

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : monitor
            localparam DIRECTION = p ^ 1;

            reg [3:0] low;
            reg       enable;
            reg [7:0] captured [0:16383];
            reg       captured_error [0:16383];
            integer   length = 0;
            integer   preamble = 0;
            integer   idle = 0;
            reg       in_frame = 1'b0;
            reg       bad_preamble = 1'b0;
            real      start_time;
            integer   e, j, expected, mode, offset, total, error_at, frame;
            reg       ok;
            real      latency;

            always @(posedge phy_txc[p]) begin
                low    <= phy_txd[4*p +: 4];
                enable <= phy_tx_ctl[p];
            end

            always @(negedge phy_txc[p]) begin
                if (enable) begin
                    if (!in_frame) begin
                        in_frame     = 1'b1;
                        length       = 0;
                        preamble     = 0;
                        bad_preamble = 1'b0;
                        start_time   = $realtime - TX_HALF;
                        if (received_total[DIRECTION] > 0 && traffic) begin
                            if (idle == 8)
                                gaps_short[DIRECTION] = gaps_short[DIRECTION] + 1;
                            else if (idle < 12)
                                gaps_bad[DIRECTION] = gaps_bad[DIRECTION] + 1;
                            if (check_gaps && received_total[DIRECTION] <= decisions[DIRECTION]
                                && ((idle == 8) != (decision_level[DIRECTION][received_total[DIRECTION] - 1] > 200)
                                    || idle > 12)) begin
                                $display("  error: direction %0d gap %0d bytes after a level of %0d", DIRECTION,
                                         idle, decision_level[DIRECTION][received_total[DIRECTION] - 1]);
                                gap_rule_bad[DIRECTION] = gap_rule_bad[DIRECTION] + 1;
                            end
                        end
                    end
                    if (preamble < 8) begin
                        if ({phy_txd[4*p +: 4], low} != (preamble == 7 ? 8'hD5 : 8'h55))
                            bad_preamble = 1'b1;
                        preamble = preamble + 1;
                    end else begin
                        captured[length]       = {phy_txd[4*p +: 4], low};
                        captured_error[length] = enable ^ phy_tx_ctl[p];
                        length = length + 1;
                    end
                    last_tx_byte = $realtime;
                end else if (in_frame) begin
                    in_frame = 1'b0;
                    idle     = 1;
                    e = received_total[DIRECTION];
                    received_total[DIRECTION] = e + 1;
                    ok = !bad_preamble;
                    if (e >= expect_total[DIRECTION]) begin
                        $display("  error: direction %0d sent an unexpected frame of %0d bytes", DIRECTION, length);
                        ok = 1'b0;
                    end else begin
                        mode     = expect_mode[DIRECTION][e];
                        offset   = expect_offset[DIRECTION][e];
                        total    = expect_length[DIRECTION][e];
                        error_at = expect_error[DIRECTION][e];
                        frame    = expect_frame[DIRECTION][e];
                        if (mode == 0) begin
                            if (length != total)
                                ok = 1'b0;
                            for (j = 0; j < length && j < total; j = j + 1)
                                if (captured[j] !== expect_bytes[offset + j]
                                    || captured_error[j] !== (j == error_at))
                                    ok = 1'b0;
                        end else begin
                            if (length < 1 || length > total + 1 || captured_error[length - 1] !== 1'b1)
                                ok = 1'b0;
                            for (j = 0; j + 1 < length && j < total; j = j + 1)
                                if (captured[j] !== expect_bytes[offset + j] || captured_error[j] !== 1'b0)
                                    ok = 1'b0;
                        end
                        latency = start_time - rx_preamble_time[frame];
                        if (latency > latency_max && mode == 0)
                            latency_max = latency;
                        if (frame_delay[frame] < 0 || (frame_delay[frame] >= 3000 && frame_delay[frame] < ABSOLUTE)) begin
                            latency_late_count = latency_late_count + 1;
                            if (late_marked[DIRECTION] - rx_preamble_time[frame] < deadline_min)
                                deadline_min = late_marked[DIRECTION] - rx_preamble_time[frame];
                            if (late_marked[DIRECTION] - rx_preamble_time[frame] > deadline_max)
                                deadline_max = late_marked[DIRECTION] - rx_preamble_time[frame];
                            if (latency < latency_late_min)
                                latency_late_min = latency;
                            if (latency > latency_late_max)
                                latency_late_max = latency;
                        end
                        if (!ok)
                            $display("  error: direction %0d frame %0d (%0d bytes, mode %0d) came as %0d bytes",
                                     DIRECTION, frame, total, mode, length);
                    end
                    if (!ok)
                        mismatches[DIRECTION] = mismatches[DIRECTION] + 1;
                end else begin
                    idle = idle + 1;
                end
                if (!enable && ({phy_txd[4*p +: 4], low} !== 8'd0 || phy_tx_ctl[p] !== 1'b0) && traffic)
                    idle_errors = idle_errors + 1;
            end
        end
    endgenerate

    // Gap decisions of each direction, with the level they were taken at.
    // A late start is registered one edge after the frame was marked late,
    // and that mark is its deadline.
    integer r;

    always @(posedge tx_clk)
        for (r = 0; r < PORTS; r = r + 1)
            if (late_seen(r))
                late_marked[r] = $realtime - 2.0 * TX_HALF;

    function late_seen;
        input integer direction;
        case (direction)
            0: late_seen = dut.direction[0].queue.start && dut.direction[0].queue.head_late
                   && !dut.direction[0].queue.head_have && !dut.direction[0].queue.bypass;
            1: late_seen = dut.direction[1].queue.start && dut.direction[1].queue.head_late
                   && !dut.direction[1].queue.head_have && !dut.direction[1].queue.bypass;
            2: late_seen = dut.direction[2].queue.start && dut.direction[2].queue.head_late
                   && !dut.direction[2].queue.head_have && !dut.direction[2].queue.bypass;
            3: late_seen = dut.direction[3].queue.start && dut.direction[3].queue.head_late
                   && !dut.direction[3].queue.head_have && !dut.direction[3].queue.bypass;
            4: late_seen = dut.direction[4].queue.start && dut.direction[4].queue.head_late
                   && !dut.direction[4].queue.head_have && !dut.direction[4].queue.bypass;
            default: late_seen = dut.direction[5].queue.start && dut.direction[5].queue.head_late
                   && !dut.direction[5].queue.head_have && !dut.direction[5].queue.bypass;
        endcase
    endfunction

    always @(posedge tx_clk)
        for (r = 0; r < PORTS; r = r + 1)
            if (complete_seen(r)) begin
                decision_level[r][decisions[r]] = level_seen(r);
                decisions[r] = decisions[r] + 1;
            end

    function complete_seen;
        input integer direction;
        case (direction)
            0: complete_seen = dut.direction[0].queue.complete;
            1: complete_seen = dut.direction[1].queue.complete;
            2: complete_seen = dut.direction[2].queue.complete;
            3: complete_seen = dut.direction[3].queue.complete;
            4: complete_seen = dut.direction[4].queue.complete;
            default: complete_seen = dut.direction[5].queue.complete;
        endcase
    endfunction

    function integer level_seen;
        input integer direction;
        case (direction)
            0: level_seen = dut.direction[0].queue.level;
            1: level_seen = dut.direction[1].queue.level;
            2: level_seen = dut.direction[2].queue.level;
            3: level_seen = dut.direction[3].queue.level;
            4: level_seen = dut.direction[4].queue.level;
            default: level_seen = dut.direction[5].queue.level;
        endcase
    endfunction

    // ========================================================================
    // Verdict to start decision
    // ========================================================================
    // A start counts as waiting for its verdict when the frame was ready to
    // start in the cycle before in every other respect. The start is
    // registered at this edge. Verdicts held while the transmit clock was
    // stopped are left out.

    real    decision_min = 1.0e9;
    real    decision_max = 0.0;
    integer decision_count = 0;

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : decision
            wire       start   = dut.direction[p].queue.start;
            wire       late    = dut.direction[p].queue.head_late && !dut.direction[p].queue.head_have
                               && !dut.direction[p].queue.bypass;
            wire       ready   = dut.direction[p].queue.idle && dut.direction[p].queue.bytes_ready
                               && dut.direction[p].queue.gap_zero && !dut.direction[p].queue.send_have
                               && !dut.direction[p].queue.drop_have;
            wire [7:0] seq     = dut.direction[p].queue.head_seq;
            reg        waiting = 1'b0;
            real       taken;

            always @(posedge tx_clk) begin
                if (start && !late && waiting && traffic
                    && !(stall_end > 0.0 && release_by_seq[256 * p + seq] < traffic_start + stall_end)) begin
                    taken = $realtime - release_by_seq[256 * p + seq];
                    decision_count = decision_count + 1;
                    if (taken < decision_min)
                        decision_min = taken;
                    if (taken > decision_max)
                        decision_max = taken;
                end
                waiting = ready;
            end
        end
    endgenerate

    // ========================================================================
    // Frame end before the bytes behind it
    // ========================================================================
    // While the head frame's end is unknown, no byte the read side sees may
    // lie past that end. Offsets are taken from the frame's first byte.

    integer order_errors = 0;

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : order
            reg  [4:0]  head_last  = 5'd0;
            reg  [13:0] first      = 14'd0;
            reg  [13:0] seen_most  = 14'd0;
            reg         open       = 1'b0;
            wire [4:0]  head       = dut.direction[p].queue.head;
            wire        ended      = dut.direction[p].queue.ended != dut.direction[p].queue.head;
            wire        valid      = dut.direction[p].queue.head_valid;
            wire [13:0] written    = dut.direction[p].queue.written;
            wire [13:0] end_at     = dut.direction[p].queue.end_address;
            wire [13:0] pointer    = dut.direction[p].queue.read_pointer;
            wire        idle       = dut.direction[p].queue.state == 2'd0;
            wire        down       = dut.direction[p].queue.down;

            always @(posedge tx_clk) begin
                if (down || !valid) begin
                    open = 1'b0;
                end else begin
                    if (!open || head != head_last) begin
                        open      = 1'b1;
                        first     = pointer;
                        seen_most = 14'd0;
                        head_last = head;
                    end
                    if (!ended && written - first > seen_most)
                        seen_most = written - first;
                    if (ended && seen_most > end_at - first) begin
                        $display("  error: direction %0d saw %0d bytes of a frame that ends after %0d", p,
                                 seen_most, end_at - first);
                        order_errors = order_errors + 1;
                        seen_most = 14'd0;
                    end
                end
            end
        end
    endgenerate

    // ========================================================================
    // Watchdog signals
    // ========================================================================

    integer retires [0:PORTS-1];
    integer heartbeat_changes = 0;
    reg     heartbeat_last = 1'b0;
    reg [PORTS-1:0] toggle_last = {PORTS{1'b0}};
    integer toggle_changes [0:PORTS-1];
    reg [PORTS-1:0] head_seen = {PORTS{1'b0}};

    always @(posedge tx_clk)
        if (traffic) begin
            for (r = 0; r < PORTS; r = r + 1) begin
                if (retire_pulse[r])
                    retires[r] = retires[r] + 1;
                if (retire_toggle[r] != toggle_last[r])
                    toggle_changes[r] = toggle_changes[r] + 1;
            end
            toggle_last = retire_toggle;
            head_seen   = head_seen | head_wait;
            if (tx_heartbeat != heartbeat_last)
                heartbeat_changes = heartbeat_changes + 1;
            heartbeat_last = tx_heartbeat;
        end

    // ========================================================================
    // Sequence
    // ========================================================================

    integer d, w, expected_retires, word_errors;
    real    quiet_since;
    integer limit_ns;

    initial begin
        for (d = 0; d < PORTS; d = d + 1) begin
            keys_taken[d]     = 0;
            starts_seen[d]    = 0;
            received_total[d] = 0;
            mismatches[d]     = 0;
            gaps_short[d]     = 0;
            gaps_bad[d]       = 0;
            gap_rule_bad[d]   = 0;
            decisions[d]      = 0;
            retires[d]        = 0;
            toggle_changes[d] = 0;
        end
        for (d = 0; d < 256; d = d + 1)
            initial_policy[d] = 0;
        for (d = 0; d < MAX_FRAMES; d = d + 1)
            release_time[d] = 0.0;
        for (d = 0; d < 8 * 256; d = d + 1)
            release_by_seq[d] = 0.0;
        read_script;
        if (!$value$plusargs("limit_ns=%d", limit_ns))
            limit_ns = 2000000;
        for (d = 0; d < PORTS; d = d + 1)
            rx_half[d] = 4.0 / (1.0 + port_ppm[d] * 1.0e-6);
        for (d = 0; d < 256; d = d + 1)
            policy_now[d] = initial_policy[d];

        #200;
        rx_reset_raw   = {PORTS{1'b0}};
        tx_reset_raw   = 1'b0;
        core_reset_raw = 1'b0;

        // The policy table clears itself for 256 cycles after reset
        #3000;
        for (d = 0; d < 256; d = d + 1)
            if (initial_policy[d] != 0)
                bus_access(1'b1, 16'h0600 + d, initial_policy[d], bus_result);

        // Verdicts that no frame owns, at fixed times after the traffic starts
        for (d = 0; d < stray_count; d = d + 1) begin
            pending_time[pending_total]  = $realtime + 100.0 + stray_time[d];
            pending_port[pending_total]  = stray_port[d];
            pending_seq[pending_total]   = stray_seq[d];
            pending_class[pending_total] = 1;
            pending_app[pending_total]   = 0;
            pending_frame[pending_total] = -1;
            pending_total = pending_total + 1;
        end

        #100;
        traffic_start = $realtime;
        traffic = 1'b1;

        // Run until every port is done, no verdict is due, and the transmit
        // pins have been quiet for 40 us
        quiet_since = $realtime;
        while (($realtime - quiet_since < 40000.0 || $realtime - traffic_start < 10000.0)
               && $realtime < limit_ns) begin
            #1000;
            if (port_done != {PORTS{1'b1}} || pending_total != 0
                || $realtime - last_tx_byte < 2000.0 || $realtime - last_rx_byte < 2000.0)
                quiet_since = $realtime;
        end
        pass_fail("run ends with every frame sent and every verdict released",
                  $realtime < limit_ns && port_done == {PORTS{1'b1}} && pending_total == 0);

        // Frames
        for (d = 0; d < PORTS; d = d + 1)
            if (expect_total[d] > 0 || received_total[d] > 0) begin
                if (mismatches[d] != 0 || received_total[d] != expect_total[d])
                    $display("  error: direction %0d sent %0d of %0d frames, %0d differ", d, received_total[d],
                             expect_total[d], mismatches[d]);
                pass_fail(d == 0 ? "direction 0 frames match the reference policy"
                        : d == 1 ? "direction 1 frames match the reference policy"
                        : d == 2 ? "direction 2 frames match the reference policy"
                        : d == 3 ? "direction 3 frames match the reference policy"
                        : d == 4 ? "direction 4 frames match the reference policy"
                        :          "direction 5 frames match the reference policy",
                          mismatches[d] == 0 && received_total[d] == expect_total[d]);
            end

        // The forwarding stream numbers frames as the key records do
        word_errors = 0;
        for (d = 0; d < PORTS; d = d + 1) begin
            if (starts_seen[d] != keys_taken[d]) begin
                $display("  error: port %0d announced %0d frames and sent %0d keys", d, starts_seen[d],
                         keys_taken[d]);
                word_errors = word_errors + 1;
            end
            for (w = 0; w < starts_seen[d] && w < keys_taken[d]; w = w + 1)
                if (start_seq[d][w] != key_seq[d][w]) begin
                    $display("  error: port %0d frame %0d forwarded as seq %0d, key seq %0d", d, w,
                             start_seq[d][w], key_seq[d][w]);
                    word_errors = word_errors + 1;
                end
        end
        pass_fail("forwarding stream sequence numbers equal the key records'", word_errors == 0 && errors == 0);
        pass_fail("a frame's end is seen before any byte behind it", order_errors == 0);

        // Counters
        word_errors = 0;
        for (d = 0; d < PORTS; d = d + 1)
            for (w = 0; w < 8; w = w + 1) begin
                bus_access(1'b0, 16'h0510 + 8 * d + w, 32'd0, bus_result);
                if (count_expected[8 * d + w] >= 0 && bus_result != count_expected[8 * d + w]) begin
                    $display("  error: counter 0x%04h (direction %0d word %0d) reads %0d, expected %0d",
                             16'h0510 + 8 * d + w, d, w, bus_result, count_expected[8 * d + w]);
                    word_errors = word_errors + 1;
                end
                if (w == 6 && count_expected[8 * d + w] < 0 && bus_result != gaps_short[d]) begin
                    $display("  error: direction %0d counted %0d short gaps, %0d seen", d, bus_result,
                             gaps_short[d]);
                    word_errors = word_errors + 1;
                end
            end
        pass_fail("counters 0x0510 to 0x053F", word_errors == 0);

        // Policy entries and unused words read back
        word_errors = 0;
        for (d = 0; d < 256; d = d + 1)
            if (policy_now[d] != 0 || d < 4) begin
                bus_access(1'b0, 16'h0600 + d, 32'd0, bus_result);
                if (bus_result != policy_now[d]) begin
                    $display("  error: policy %0d reads 0x%08h, expected 0x%02h", d, bus_result, policy_now[d]);
                    word_errors = word_errors + 1;
                end
            end
        bus_access(1'b0, 16'h0503, 32'd0, bus_result);
        word_errors = word_errors + (bus_result != 0);
        bus_access(1'b0, 16'h0540, 32'd0, bus_result);
        word_errors = word_errors + (bus_result != 0);
        pass_fail("policy entries read back, unused words read 0", word_errors == 0);
        if (idle_errors != 0)
            $display("  error: %0d idle transmit cycles with TXD or TX_CTL not 0", idle_errors);
        pass_fail("TXD and TX_CTL are 0 between frames", idle_errors == 0);

        // Watchdog signals
        word_errors = 0;
        for (d = 0; d < PORTS; d = d + 1) begin
            expected_retires = retire_expected[d];
            if (retires[d] != expected_retires || toggle_changes[d] != retires[d]) begin
                $display("  error: direction %0d retired %0d frames (toggle %0d), expected %0d", d, retires[d],
                         toggle_changes[d], expected_retires);
                word_errors = word_errors + 1;
            end
            if (head_wait[d] || (expected_retires > 0 && !head_seen[d])) begin
                $display("  error: direction %0d head wait %b at the end, seen %b", d, head_wait[d], head_seen[d]);
                word_errors = word_errors + 1;
            end
        end
        if (heartbeat_changes < ($realtime - traffic_start - stall_end + stall_start - tx_reset_end
                                 + tx_reset_start) / 1100.0) begin
            $display("  error: %0d heartbeat changes in %0.0f ns", heartbeat_changes, $realtime - traffic_start);
            word_errors = word_errors + 1;
        end
        pass_fail("retire pulses and toggles, head wait and heartbeat", word_errors == 0);

        if (check_latency) begin
            $display("  late frames: %0d, marked late %0.1f to %0.1f ns and preamble out %0.1f to %0.1f ns",
                     latency_late_count, deadline_min, deadline_max, latency_late_min, latency_late_max);
            $display("  after the first preamble byte in");
            pass_fail("late frames are marked no earlier than 1.85 us and sent within 1.914 us",
                      latency_late_count > 0 && deadline_min >= DEADLINE_NS
                      && latency_late_max <= DEADLINE_NS + START_NS);
        end
        if (check_bound) begin
            $display("  largest frame-start latency %0.1f ns", latency_max);
            pass_fail("every frame starts within 2 us of its first preamble byte", latency_max <= LIMIT_NS);
        end
        if (check_gaps) begin
            word_errors = 0;
            for (d = 0; d < PORTS; d = d + 1) begin
                word_errors = word_errors + gaps_bad[d] + gap_rule_bad[d];
                if (received_total[d] > 1)
                    $display("  direction %0d: %0d gaps of 8 bytes, %0d of 9 to 11 or below 8",
                             d, gaps_short[d], gaps_bad[d]);
            end
            pass_fail("gaps are 12 bytes, 8 above the high-water mark", word_errors == 0 && gaps_short[0] >= 2);
        end else begin
            word_errors = 0;
            for (d = 0; d < PORTS; d = d + 1)
                word_errors = word_errors + gaps_bad[d];
            pass_fail("every gap is 8 bytes or at least 12", word_errors == 0);
        end
        if (decision_count > 0) begin
            $display("  verdict release to start decision: %0d starts, %0.1f to %0.1f ns", decision_count,
                     decision_min, decision_max);
            pass_fail("a waiting frame starts within 1 core_clk and 5 tx_clk of its verdict",
                      decision_max <= 2.0 * CORE_HALF + 10.0 * TX_HALF + 0.01);
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Script windows: stopped transmit clock and domain resets
    initial begin
        wait (traffic);
        if (stall_start >= 0.0) begin
            #(stall_start);
            stalled = 1'b1;
            #(stall_end - stall_start);
            stalled = 1'b0;
        end
    end

    initial begin
        wait (traffic);
        if (tx_reset_start >= 0.0) begin
            #(tx_reset_start);
            tx_reset_raw = 1'b1;
            #(tx_reset_end - tx_reset_start);
            tx_reset_raw = 1'b0;
        end
    end

    initial begin
        wait (traffic);
        if (rx_reset_port >= 0) begin
            #(rx_reset_start);
            rx_reset_raw[rx_reset_port] = 1'b1;
            #(rx_reset_end - rx_reset_start);
            rx_reset_raw[rx_reset_port] = 1'b0;
        end
    end

endmodule
