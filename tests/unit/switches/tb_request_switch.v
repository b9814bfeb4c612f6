// ============================================================================
// tb_request_switch.v  Steering, delivery and fairness of the request switch
// ============================================================================

`timescale 1ns / 1ps

module tb_request_switch #(
    parameter SEED  = 1,
    parameter ITEMS = 300
);

    `include "items.vh"

    localparam PORTS = 6;

    reg clk   = 1'b0;
    reg reset = 1'b1;
    always #5 clk = !clk;

    integer passed = 0;
    integer failed = 0;
    integer k;
    integer b;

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

    function [60:0] lookup_word;
        input integer port;
        input integer seq;
        input         bank;
        reg   [385:0] full;
        begin
            full        = item(port[3:0], seq[11:0], bank);
            lookup_word = {bank, full[59:0]};
        end
    endfunction

    function [28:0] end_word;
        input integer port;
        input integer seq;
        input         bank;
        reg   [385:0] full;
        begin
            full     = item(port[3:0], seq[11:0], bank);
            end_word = {bank, full[27:0]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Directed switch
    // ------------------------------------------------------------------------

    reg  [PORTS-1:0]    directed_lookup_valid = {PORTS{1'b0}};
    reg  [PORTS*61-1:0] directed_lookup_data  = {PORTS*61{1'b0}};
    reg  [PORTS-1:0]    directed_end_valid    = {PORTS{1'b0}};
    reg  [PORTS*29-1:0] directed_end_data     = {PORTS*29{1'b0}};
    wire [PORTS-1:0]    directed_lookup_taken;
    wire [PORTS-1:0]    directed_end_taken;
    wire [1:0]          directed_key_valid;
    wire [119:0]        directed_key_data;
    wire [1:0]          directed_front_end_valid;
    wire [55:0]         directed_front_end_data;

    request_switch #(.PORTS(PORTS)) directed (
        .core_clk        (clk),
        .core_reset      (reset),
        .lookup_valid    (directed_lookup_valid),
        .lookup_taken    (directed_lookup_taken),
        .lookup_data     (directed_lookup_data),
        .end_valid       (directed_end_valid),
        .end_taken       (directed_end_taken),
        .end_data        (directed_end_data),
        .key_valid       (directed_key_valid),
        .key_ready       (2'b11),
        .key_data        (directed_key_data),
        .front_end_valid (directed_front_end_valid),
        .front_end_ready (2'b11),
        .front_end_data  (directed_front_end_data));

    // ------------------------------------------------------------------------
    // Random switch with senders and receivers
    // ------------------------------------------------------------------------

    reg  [11:0]         items;
    reg  [6:0]          offer_percent;
    reg  [6:0]          reload_percent;
    reg  [6:0]          ready_percent;
    wire [PORTS-1:0]    lookup_valid;
    wire [PORTS-1:0]    lookup_taken;
    wire [PORTS*61-1:0] lookup_data;
    wire [PORTS-1:0]    end_valid;
    wire [PORTS-1:0]    end_taken;
    wire [PORTS*29-1:0] end_data;
    wire [PORTS*12-1:0] lookups_sent;
    wire [PORTS*12-1:0] ends_sent;
    wire [PORTS*12-1:0] lookups_accepted;
    wire [PORTS*12-1:0] ends_accepted;
    wire [2*PORTS-1:0]  source_error;
    wire [1:0]          key_valid;
    wire [1:0]          key_ready;
    wire [119:0]        key_data;
    wire [1:0]          key_fire;
    wire [31:0]         keys_received;
    wire [1:0]          front_end_valid;
    wire [1:0]          front_end_ready;
    wire [55:0]         front_end_data;
    wire [1:0]          end_fire;
    wire [31:0]         ends_received;
    wire [3:0]          sink_error;
    wire [31:0]         longest;
    wire [3:0]          fairness_error;

    reg  [PORTS-1:0]    lookup_bank;
    reg  [PORTS-1:0]    end_bank;

    always @* begin
        for (k = 0; k < PORTS; k = k + 1) begin
            lookup_bank[k] = lookup_data[61*k + 60];
            end_bank[k]    = end_data[29*k + 28];
        end
    end

    genvar port;
    genvar bank;
    generate
        for (port = 0; port < PORTS; port = port + 1) begin : source
            offer_source #(.WIDTH(61), .PORT(port), .SEED(SEED), .BANK_BIT(60)) lookup (
                .clk            (clk),
                .reset          (reset),
                .items          (items),
                .offer_percent  (offer_percent),
                .reload_percent (reload_percent),
                .valid          (lookup_valid[port]),
                .taken          (lookup_taken[port]),
                .data           (lookup_data[61*port +: 61]),
                .sent           (lookups_sent[12*port +: 12]),
                .accepted       (lookups_accepted[12*port +: 12]),
                .error          (source_error[port]));

            offer_source #(.WIDTH(29), .PORT(port), .SEED(SEED + 17), .BANK_BIT(28)) ending (
                .clk            (clk),
                .reset          (reset),
                .items          (items),
                .offer_percent  (offer_percent),
                .reload_percent (reload_percent),
                .valid          (end_valid[port]),
                .taken          (end_taken[port]),
                .data           (end_data[29*port +: 29]),
                .sent           (ends_sent[12*port +: 12]),
                .accepted       (ends_accepted[12*port +: 12]),
                .error          (source_error[PORTS + port]));
        end

        for (bank = 0; bank < 2; bank = bank + 1) begin : sink
            link_sink #(.WIDTH(60), .SEED(SEED + 3 * bank)) key (
                .clk           (clk),
                .reset         (reset),
                .ready_percent (ready_percent),
                .valid         (key_valid[bank]),
                .ready         (key_ready[bank]),
                .data          (key_data[60*bank +: 60]),
                .fire          (key_fire[bank]),
                .received      (keys_received[16*bank +: 16]),
                .error         (sink_error[bank]));

            link_sink #(.WIDTH(28), .SEED(SEED + 3 * bank + 1)) ending (
                .clk           (clk),
                .reset         (reset),
                .ready_percent (ready_percent),
                .valid         (front_end_valid[bank]),
                .ready         (front_end_ready[bank]),
                .data          (front_end_data[28*bank +: 28]),
                .fire          (end_fire[bank]),
                .received      (ends_received[16*bank +: 16]),
                .error         (sink_error[2 + bank]));

            wire [PORTS-1:0] lookup_side = bank == 0 ? ~lookup_bank : lookup_bank;
            wire [PORTS-1:0] end_side    = bank == 0 ? ~end_bank : end_bank;

            fairness_watch #(.INPUTS(PORTS)) key_fairness (
                .clk      (clk),
                .reset    (reset),
                .eligible (lookup_valid & ~lookup_taken & lookup_side),
                .granted  (lookup_taken & lookup_side),
                .longest  (longest[16*bank +: 8]),
                .error    (fairness_error[bank]));

            fairness_watch #(.INPUTS(PORTS)) end_fairness (
                .clk      (clk),
                .reset    (reset),
                .eligible (end_valid & ~end_taken & end_side),
                .granted  (end_taken & end_side),
                .longest  (longest[16*bank + 8 +: 8]),
                .error    (fairness_error[2 + bank]));
        end
    endgenerate

    request_switch #(.PORTS(PORTS)) dut (
        .core_clk        (clk),
        .core_reset      (reset),
        .lookup_valid    (lookup_valid),
        .lookup_taken    (lookup_taken),
        .lookup_data     (lookup_data),
        .end_valid       (end_valid),
        .end_taken       (end_taken),
        .end_data        (end_data),
        .key_valid       (key_valid),
        .key_ready       (key_ready),
        .key_data        (key_data),
        .front_end_valid (front_end_valid),
        .front_end_ready (front_end_ready),
        .front_end_data  (front_end_data));

    // Scoreboard: each item once, at the front of its bank, intact, and in
    // order among the items of its port at that front
    reg     [4095:0] lookup_seen [0:PORTS-1];
    reg     [4095:0] end_seen    [0:PORTS-1];
    integer          last_key [0:2*PORTS-1];
    integer          last_end [0:2*PORTS-1];
    integer          steering_errors;
    integer          repeat_errors;
    integer          order_errors;
    integer          data_errors;
    integer          port_number;
    integer          seq;
    reg     [59:0]   key_word;
    reg     [27:0]   end_word_seen;
    reg     [60:0]   lookup_expected;
    reg     [28:0]   end_expected;

    task report;
        input [8*24-1:0] what;
        input integer    side;
        begin
            if (steering_errors + repeat_errors + order_errors + data_errors < 6)
                $display("  error: %0s at front %0d: port %0d seq %0d at %0t", what, side, port_number, seq, $time);
        end
    endtask

    always @(posedge clk)
        if (reset) begin
            for (k = 0; k < PORTS; k = k + 1) begin
                lookup_seen[k] = 4096'd0;
                end_seen[k]    = 4096'd0;
            end
            for (k = 0; k < 2 * PORTS; k = k + 1) begin
                last_key[k] = -1;
                last_end[k] = -1;
            end
        end else begin
            for (b = 0; b < 2; b = b + 1) begin
                if (key_fire[b]) begin
                    key_word        = key_data[60*b +: 60];
                    port_number     = key_word[15:12];
                    seq             = key_word[11:0];
                    lookup_expected = lookup_word(port_number, seq, key_word[16]);
                    if (key_word[16] != b) begin
                        report("lookup on the wrong bank", b);
                        steering_errors = steering_errors + 1;
                    end else if (port_number >= PORTS || key_word !== lookup_expected[59:0]) begin
                        report("lookup data wrong", b);
                        data_errors = data_errors + 1;
                    end else if (lookup_seen[port_number][seq]) begin
                        report("lookup repeated", b);
                        repeat_errors = repeat_errors + 1;
                    end else if (seq <= last_key[2*port_number + b]) begin
                        report("lookup out of order", b);
                        order_errors = order_errors + 1;
                    end
                    if (port_number < PORTS) begin
                        lookup_seen[port_number][seq] = 1'b1;
                        last_key[2*port_number + b]    = seq;
                    end
                end
                if (end_fire[b]) begin
                    end_word_seen = front_end_data[28*b +: 28];
                    port_number   = end_word_seen[15:12];
                    seq           = end_word_seen[11:0];
                    end_expected  = end_word(port_number, seq, end_word_seen[16]);
                    if (end_word_seen[16] != b) begin
                        report("end on the wrong bank", b);
                        steering_errors = steering_errors + 1;
                    end else if (port_number >= PORTS || end_word_seen !== end_expected[27:0]) begin
                        report("end data wrong", b);
                        data_errors = data_errors + 1;
                    end else if (end_seen[port_number][seq]) begin
                        report("end repeated", b);
                        repeat_errors = repeat_errors + 1;
                    end else if (seq <= last_end[2*port_number + b]) begin
                        report("end out of order", b);
                        order_errors = order_errors + 1;
                    end
                    if (port_number < PORTS) begin
                        end_seen[port_number][seq]  = 1'b1;
                        last_end[2*port_number + b] = seq;
                    end
                end
            end
        end

    function integer missing;
        input integer unused;
        integer m;
        integer n;
        begin
            missing = unused;
            for (m = 0; m < PORTS; m = m + 1)
                for (n = 0; n < ITEMS; n = n + 1)
                    missing = missing + !lookup_seen[m][n] + !end_seen[m][n];
        end
    endfunction

    task restart;
        begin
            reset = 1'b1;
            repeat (3) @(posedge clk);
            #1 reset = 1'b0;
            steering_errors = 0;
            repeat_errors   = 0;
            order_errors    = 0;
            data_errors     = 0;
        end
    endtask

    integer limit;
    integer run;
    integer total;

    initial begin
        items          = 12'd0;
        offer_percent  = 7'd0;
        reload_percent = 7'd0;
        ready_percent  = 7'd100;
        restart;

        // --------------------------------------------------------------------
        // Directed cases
        // --------------------------------------------------------------------

        // The local reset copy is released one edge after the reset
        @(posedge clk);
        @(negedge clk);
        directed_lookup_valid[4] = 1'b1;
        directed_lookup_data[61*4 +: 61] = lookup_word(4, 9, 1'b1);
        directed_lookup_valid[1] = 1'b1;
        directed_lookup_data[61*1 +: 61] = lookup_word(1, 5, 1'b0);
        directed_end_valid[2] = 1'b1;
        directed_end_data[29*2 +: 29] = end_word(2, 3, 1'b0);
        @(posedge clk);
        #1;
        lookup_expected = lookup_word(4, 9, 1'b1);
        key_word        = directed_key_data[119:60];
        check(directed_key_valid[1] && key_word == lookup_expected[59:0],
              "lookup of bank 1 at front 1, bank bit dropped");
        lookup_expected = lookup_word(1, 5, 1'b0);
        key_word        = directed_key_data[59:0];
        check(directed_key_valid[0] && key_word == lookup_expected[59:0],
              "lookup of bank 0 at front 0 in the same edge");
        end_expected = end_word(2, 3, 1'b0);
        check(directed_front_end_valid == 2'b01 && directed_front_end_data[27:0] == end_expected[27:0],
              "end of bank 0 at front 0 only");
        check(directed_lookup_taken == 6'b010010 && directed_end_taken == 6'b000100,
              "both lookups and the end taken after one edge");
        directed_lookup_valid = {PORTS{1'b0}};
        directed_end_valid    = {PORTS{1'b0}};
        @(posedge clk);
        #1;
        check(directed_key_valid == 2'b00 && directed_front_end_valid == 2'b00 && directed_lookup_taken == 0
              && directed_end_taken == 0, "outputs empty after the offers are withdrawn");

        // --------------------------------------------------------------------
        // Random offers, banks and ready
        // --------------------------------------------------------------------

        for (run = 0; run < 3; run = run + 1) begin
            items          = ITEMS;
            offer_percent  = run == 0 ? 7'd30 : run == 1 ? 7'd80 : 7'd100;
            reload_percent = run == 0 ? 7'd20 : run == 1 ? 7'd70 : 7'd100;
            ready_percent  = run == 0 ? 7'd90 : run == 1 ? 7'd35 : 7'd100;
            restart;
            limit = 0;
            total = 0;
            while (total < 2 * PORTS * ITEMS && limit < 200 * ITEMS) begin
                @(posedge clk);
                #1;
                total = keys_received[15:0] + keys_received[31:16] + ends_received[15:0] + ends_received[31:16];
                limit = limit + 1;
            end
            repeat (4) @(posedge clk);
            #1;
            $display("  run %0d: %0d lookups and %0d ends received in %0d cycles, longest pass-over %0d %0d %0d %0d",
                     run, keys_received[15:0] + keys_received[31:16], ends_received[15:0] + ends_received[31:16],
                     limit, longest[7:0], longest[15:8], longest[23:16], longest[31:24]);
            check(total == 2 * PORTS * ITEMS && missing(0) == 0, "random: every lookup and end delivered");
            check(steering_errors == 0, "random: each offer at the front of its bank");
            check(repeat_errors == 0, "random: no offer delivered twice");
            check(order_errors == 0, "random: port order kept at each front");
            check(data_errors == 0, "random: offer data intact, bank bit dropped");
            check(source_error == 0, "random: taken only after an offer, never twice");
            check(sink_error == 0, "random: outputs held until transferred");
            check(fairness_error == 0, "random: no port passed over more than a round");
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
