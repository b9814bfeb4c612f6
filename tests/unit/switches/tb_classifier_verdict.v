// ============================================================================
// tb_classifier_verdict.v  Classifier switch and verdict merge streams
// ============================================================================

`timescale 1ns / 1ps

module tb_classifier_verdict #(
    parameter VARIANT = 0,
    parameter SEED    = 1,
    parameter ITEMS   = 200
);

    localparam PORTS   = 6;
    localparam STREAMS = 5;

    reg clk   = 1'b0;
    reg reset = 1'b1;
    always #5 clk = !clk;

    integer passed = 0;
    integer failed = 0;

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

    reg  [11:0] items;
    reg  [6:0]  offer_percent;
    reg  [6:0]  reload_percent;
    reg  [6:0]  ready_percent;

    // ------------------------------------------------------------------------
    // Senders
    // ------------------------------------------------------------------------

    // Streams: 0 windows, 1 verdicts, 2 statistics, 3 record packets of the
    // sequencers, 4 flow ends (two fronts, as record packets)
    wire [PORTS-1:0]     window_offer_valid, verdict_offer_valid, stat_offer_valid;
    wire [PORTS-1:0]     port_record_valid, port_record_ready, port_record_last;
    wire [1:0]           flow_end_offer_valid;
    wire [PORTS-1:0]     window_offer_taken, verdict_offer_taken, stat_offer_taken;
    wire [1:0]           flow_end_offer_taken;
    wire [PORTS*264-1:0] window_offer_data;
    wire [PORTS*21-1:0]  verdict_offer_data;
    wire [PORTS*27-1:0]  stat_offer_data;
    wire [PORTS*32-1:0]  port_record_data;
    wire [2*66-1:0]      flow_end_offer_data;
    wire [PORTS*12-1:0]  packets_sent;
    wire [STREAMS*PORTS-1:0] source_error;
    wire [STREAMS*PORTS*12-1:0] sent;
    wire [STREAMS*PORTS*12-1:0] accepted;

    genvar port;
    generate
        for (port = 0; port < PORTS; port = port + 1) begin : source
            offer_source #(.WIDTH(264), .PORT(port), .SEED(SEED)) window (
                .clk (clk), .reset (reset), .items (items), .offer_percent (offer_percent),
                .reload_percent (reload_percent), .valid (window_offer_valid[port]),
                .taken (window_offer_taken[port]), .data (window_offer_data[264*port +: 264]),
                .sent (sent[12*port +: 12]), .accepted (accepted[12*port +: 12]),
                .error (source_error[port]));
            offer_source #(.WIDTH(21), .PORT(port), .SEED(SEED + 1)) verdict (
                .clk (clk), .reset (reset), .items (items), .offer_percent (offer_percent),
                .reload_percent (reload_percent), .valid (verdict_offer_valid[port]),
                .taken (verdict_offer_taken[port]), .data (verdict_offer_data[21*port +: 21]),
                .sent (sent[12*(PORTS + port) +: 12]), .accepted (accepted[12*(PORTS + port) +: 12]),
                .error (source_error[PORTS + port]));
            offer_source #(.WIDTH(27), .PORT(port), .SEED(SEED + 2)) stat (
                .clk (clk), .reset (reset), .items (items), .offer_percent (offer_percent),
                .reload_percent (reload_percent), .valid (stat_offer_valid[port]),
                .taken (stat_offer_taken[port]), .data (stat_offer_data[27*port +: 27]),
                .sent (sent[12*(2*PORTS + port) +: 12]), .accepted (accepted[12*(2*PORTS + port) +: 12]),
                .error (source_error[2*PORTS + port]));
            packet_source #(.PORT(port), .SEED(SEED + 3)) records (
                .clk (clk), .reset (reset), .items (items), .offer_percent (offer_percent),
                .reload_percent (reload_percent), .valid (port_record_valid[port]),
                .ready (port_record_ready[port]), .data (port_record_data[32*port +: 32]),
                .last (port_record_last[port]), .sent (packets_sent[12*port +: 12]));
            assign source_error[3*PORTS + port]       = 1'b0;
            assign sent[12*(3*PORTS + port) +: 12]     = packets_sent[12*port +: 12];
            assign accepted[12*(3*PORTS + port) +: 12] = packets_sent[12*port +: 12];
            if (port < 2) begin : front
                offer_source #(.WIDTH(66), .PORT(port), .SEED(SEED + 5)) flow_end (
                    .clk (clk), .reset (reset), .items (items), .offer_percent (offer_percent),
                    .reload_percent (reload_percent), .valid (flow_end_offer_valid[port]),
                    .taken (flow_end_offer_taken[port]), .data (flow_end_offer_data[66*port +: 66]),
                    .sent (sent[12*(4*PORTS + port) +: 12]), .accepted (accepted[12*(4*PORTS + port) +: 12]),
                    .error (source_error[4*PORTS + port]));
            end else begin : none
                assign source_error[4*PORTS + port]       = 1'b0;
                assign sent[12*(4*PORTS + port) +: 12]     = 12'd0;
                assign accepted[12*(4*PORTS + port) +: 12] = 12'd0;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    wire         window_valid;
    wire         window_ready;
    wire [255:0] window_data;
    wire [7:0]   window_tag;
    reg          array_result_valid;
    reg  [7:0]   array_result_tag;
    reg          array_result_match;
    reg  [7:0]   array_result_app;
    wire         result_valid;
    wire [7:0]   result_tag;
    wire         result_match;
    wire [7:0]   result_app;

    classifier_switch #(.PORTS(PORTS)) classifier (
        .core_clk           (clk),
        .core_reset         (reset),
        .compare_valid      (window_offer_valid),
        .compare_taken      (window_offer_taken),
        .compare_data       (window_offer_data),
        .window_valid       (window_valid),
        .window_ready       (window_ready),
        .window_data        (window_data),
        .window_tag         (window_tag),
        .array_result_valid (array_result_valid),
        .array_result_tag   (array_result_tag),
        .array_result_match (array_result_match),
        .array_result_app   (array_result_app),
        .result_valid       (result_valid),
        .result_tag         (result_tag),
        .result_match       (result_match),
        .result_app         (result_app));

    wire         verdict_valid;
    wire [2:0]   verdict_port;
    wire [7:0]   verdict_seq;
    wire [1:0]   verdict_class;
    wire [7:0]   verdict_app;
    wire         stat_valid;
    wire         stat_ready;
    wire [2:0]   stat_port;
    wire [7:0]   stat_app;
    wire [15:0]  stat_bytes;
    wire         record_valid;
    wire         record_ready;
    wire [31:0]  record_data;
    wire         record_last;

    verdict_merge #(.PORTS(PORTS)) merge (
        .core_clk               (clk),
        .core_reset             (reset),
        .verdict_offer_valid    (verdict_offer_valid),
        .verdict_offer_taken    (verdict_offer_taken),
        .verdict_offer_data     (verdict_offer_data),
        .stat_offer_valid       (stat_offer_valid),
        .stat_offer_taken       (stat_offer_taken),
        .stat_offer_data        (stat_offer_data),
        .port_record_valid      (port_record_valid),
        .port_record_ready      (port_record_ready),
        .port_record_data       (port_record_data),
        .port_record_last       (port_record_last),
        .flow_end_offer_valid   (flow_end_offer_valid),
        .flow_end_offer_taken   (flow_end_offer_taken),
        .flow_end_offer_data    (flow_end_offer_data),
        .verdict_valid          (verdict_valid),
        .verdict_port           (verdict_port),
        .verdict_seq            (verdict_seq),
        .verdict_class          (verdict_class),
        .verdict_app            (verdict_app),
        .stat_valid             (stat_valid),
        .stat_ready             (stat_ready),
        .stat_port              (stat_port),
        .stat_app               (stat_app),
        .stat_bytes             (stat_bytes),
        .record_valid           (record_valid),
        .record_ready           (record_ready),
        .record_data            (record_data),
        .record_last            (record_last));

    // ------------------------------------------------------------------------
    // Receivers and order checks
    // ------------------------------------------------------------------------

    wire [STREAMS-1:0]    fire;
    wire [STREAMS*16-1:0] received;
    wire [STREAMS-1:0]    sink_error;
    wire [STREAMS*16-1:0] order_errors;
    wire                  verdict_ready;

    link_sink #(.WIDTH(264), .SEED(SEED + 10)) window_sink (
        .clk (clk), .reset (reset), .ready_percent (ready_percent), .valid (window_valid),
        .ready (window_ready), .data ({window_tag, window_data}), .fire (fire[0]),
        .received (received[0 +: 16]), .error (sink_error[0]));
    order_check #(.WIDTH(264), .INPUTS(PORTS)) window_order (
        .clk (clk), .reset (reset), .fire (fire[0]), .data ({window_tag, window_data}),
        .errors (order_errors[0 +: 16]));

    // The verdict output has no ready: its receiver takes every cycle
    link_sink #(.WIDTH(21), .SEED(SEED + 11)) verdict_sink (
        .clk (clk), .reset (reset), .ready_percent (7'd100), .valid (verdict_valid),
        .ready (verdict_ready), .data ({verdict_port, verdict_seq, verdict_class, verdict_app}),
        .fire (), .received (), .error (sink_error[1]));
    assign fire[1] = verdict_valid;
    reg [15:0] verdicts_received;
    always @(posedge clk)
        if (reset)
            verdicts_received <= 16'd0;
        else if (verdict_valid)
            verdicts_received <= verdicts_received + 16'd1;
    assign received[16 +: 16] = verdicts_received;
    order_check #(.WIDTH(21), .INPUTS(PORTS)) verdict_order (
        .clk (clk), .reset (reset), .fire (fire[1]),
        .data ({verdict_port, verdict_seq, verdict_class, verdict_app}), .errors (order_errors[16 +: 16]));

    link_sink #(.WIDTH(27), .SEED(SEED + 12)) stat_sink (
        .clk (clk), .reset (reset), .ready_percent (ready_percent), .valid (stat_valid),
        .ready (stat_ready), .data ({stat_port, stat_app, stat_bytes}), .fire (fire[2]),
        .received (received[32 +: 16]), .error (sink_error[2]));
    order_check #(.WIDTH(27), .INPUTS(PORTS)) stat_order (
        .clk (clk), .reset (reset), .fire (fire[2]), .data ({stat_port, stat_app, stat_bytes}),
        .errors (order_errors[32 +: 16]));

    // Record packets: stream 3 counts sequencer packets, stream 4 the
    // flow ends rebuilt from their packets
    wire        record_fire;
    wire        flow_end_fire;
    wire [65:0] flow_end_data;

    link_sink #(.WIDTH(33), .SEED(SEED + 13)) record_sink (
        .clk (clk), .reset (reset), .ready_percent (ready_percent), .valid (record_valid),
        .ready (record_ready), .data ({record_last, record_data}), .fire (record_fire),
        .received (), .error (sink_error[3]));
    packet_check #(.PORTS(PORTS)) record_packets (
        .clk (clk), .reset (reset), .fire (record_fire), .data (record_data), .last (record_last),
        .packets (received[48 +: 16]), .flow_end_fire (flow_end_fire), .flow_end_data (flow_end_data),
        .errors (order_errors[48 +: 16]));
    assign fire[3]       = record_fire;
    assign fire[4]       = flow_end_fire;
    assign sink_error[4] = 1'b0;
    reg [15:0] flow_ends_received;
    always @(posedge clk)
        if (reset)
            flow_ends_received <= 16'd0;
        else if (flow_end_fire)
            flow_ends_received <= flow_ends_received + 16'd1;
    assign received[64 +: 16] = flow_ends_received;
    order_check #(.WIDTH(66), .INPUTS(2)) flow_end_order (
        .clk (clk), .reset (reset), .fire (flow_end_fire), .data (flow_end_data), .errors (order_errors[64 +: 16]));

    // ------------------------------------------------------------------------
    // Result broadcast
    // ------------------------------------------------------------------------

    // Every comparator result is repeated one cycle later, unchanged
    integer state = SEED * 31337;
    reg     last_valid;
    reg     [7:0] last_tag;
    reg     last_match;
    reg     [7:0] last_app;
    integer results_sent;
    integer results_seen;
    integer broadcast_errors;

    always @(posedge clk)
        if (reset) begin
            array_result_valid <= 1'b0;
            last_valid         <= 1'b0;
            results_sent        = 0;
            results_seen        = 0;
            broadcast_errors    = 0;
        end else begin
            if (result_valid !== last_valid
                || (last_valid && {result_tag, result_match, result_app} !== {last_tag, last_match, last_app}))
                broadcast_errors = broadcast_errors + 1;
            if (result_valid)
                results_seen = results_seen + 1;
            if (array_result_valid)
                results_sent = results_sent + 1;
            last_valid         <= array_result_valid;
            last_tag           <= array_result_tag;
            last_match         <= array_result_match;
            last_app           <= array_result_app;
            array_result_valid <= $random(state);
            array_result_tag   <= $random(state);
            array_result_match <= $random(state);
            array_result_app   <= $random(state);
        end

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    // Items each stream must deliver. The merge is the same in both
    // variants; the inline sequencers simply send no record packets.
    function integer wanted;
        input integer stream;
        begin
            if (stream == 4)
                wanted = 2 * ITEMS;
            else
                wanted = PORTS * ITEMS;
        end
    endfunction

    function integer delivered;
        input integer unused;
        integer s;
        begin
            delivered = unused;
            for (s = 0; s < STREAMS; s = s + 1)
                if (received[16*s +: 16] >= wanted(s))
                    delivered = delivered + 1;
        end
    endfunction

    integer limit;
    integer run;
    integer stream;
    integer all_received;
    integer errors;

    initial begin
        items          = 12'd0;
        offer_percent  = 7'd0;
        reload_percent = 7'd0;
        ready_percent  = 7'd100;

        for (run = 0; run < 2; run = run + 1) begin
            items          = ITEMS;
            offer_percent  = run == 0 ? 7'd40 : 7'd100;
            reload_percent = run == 0 ? 7'd30 : 7'd100;
            ready_percent  = run == 0 ? 7'd70 : 7'd50;
            reset = 1'b1;
            repeat (3) @(posedge clk);
            #1 reset = 1'b0;
            // A record packet holds the merged stream for all its words, so
            // the record streams need several times the cycles of an offer
            limit = 0;
            while (delivered(0) < STREAMS && limit < 400 * ITEMS) begin
                @(posedge clk);
                #1;
                limit = limit + 1;
            end
            repeat (4) @(posedge clk);
            #1;
            all_received = 1;
            errors       = 0;
            for (stream = 0; stream < STREAMS; stream = stream + 1) begin
                if (received[16*stream +: 16] != wanted(stream))
                    all_received = 0;
                errors = errors + order_errors[16*stream +: 16];
            end
            $display("  run %0d: %0d %0d %0d %0d %0d received in %0d cycles, %0d results broadcast",
                     run, received[0 +: 16], received[16 +: 16], received[32 +: 16], received[48 +: 16],
                     received[64 +: 16], limit, results_seen);
            check(all_received == 1, "every stream delivered in full");
            check(errors == 0, "no item lost, repeated, reordered or torn");
            check(source_error == 0, "taken only after an offer, never twice");
            check(sink_error == 0, "outputs held until transferred");
            check(broadcast_errors == 0 && results_seen > 0,
                  "every comparator result broadcast a cycle later");
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
