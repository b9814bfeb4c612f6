// ============================================================================
// tb_round_robin_merge.v  Offer protocol, fairness and delivery of the merge
// ============================================================================

`timescale 1ns / 1ps

module tb_round_robin_merge #(
    parameter INPUTS = 6,
    parameter WIDTH  = 29,
    parameter SEED   = 1,
    parameter ITEMS  = 300
);

    `include "items.vh"

    reg clk   = 1'b0;
    reg reset = 1'b1;
    always #5 clk = !clk;

    integer passed = 0;
    integer failed = 0;
    integer k;

    task check;
        input       condition;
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
    // Directed merge
    // ------------------------------------------------------------------------

    reg  [INPUTS-1:0]       directed_valid = {INPUTS{1'b0}};
    reg  [INPUTS*WIDTH-1:0] directed_data  = {INPUTS*WIDTH{1'b0}};
    reg                     directed_ready = 1'b1;
    wire [INPUTS-1:0]       directed_taken;
    wire                    directed_out_valid;
    wire [WIDTH-1:0]        directed_out_data;

    round_robin_merge #(.INPUTS(INPUTS), .WIDTH(WIDTH)) directed (
        .core_clk  (clk),
        .reset     (reset),
        .in_valid  (directed_valid),
        .in_taken  (directed_taken),
        .in_data   (directed_data),
        .out_valid (directed_out_valid),
        .out_ready (directed_ready),
        .out_data  (directed_out_data));

    function [WIDTH-1:0] word;
        input integer port;
        input integer seq;
        reg   [385:0] full;
        begin
            full = item(port[3:0], seq[11:0], 1'b0);
            word = full[WIDTH-1:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Random merge with senders and a receiver
    // ------------------------------------------------------------------------

    reg  [11:0]             items;
    reg  [6:0]              offer_percent;
    reg  [6:0]              reload_percent;
    reg  [6:0]              ready_percent;
    wire [INPUTS-1:0]       offer_valid;
    wire [INPUTS-1:0]       offer_taken;
    wire [INPUTS*WIDTH-1:0] offer_data;
    wire [INPUTS*12-1:0]    sent;
    wire [INPUTS*12-1:0]    accepted;
    wire [INPUTS-1:0]       source_error;
    wire                    out_valid;
    wire                    out_ready;
    wire [WIDTH-1:0]        out_data;
    wire                    out_fire;
    wire [15:0]             received;
    wire                    sink_error;
    wire [7:0]              longest;
    wire                    fairness_error;

    genvar port;
    generate
        for (port = 0; port < INPUTS; port = port + 1) begin : source
            offer_source #(.WIDTH(WIDTH), .PORT(port), .SEED(SEED)) unit (
                .clk            (clk),
                .reset          (reset),
                .items          (items),
                .offer_percent  (offer_percent),
                .reload_percent (reload_percent),
                .valid          (offer_valid[port]),
                .taken          (offer_taken[port]),
                .data           (offer_data[WIDTH*port +: WIDTH]),
                .sent           (sent[12*port +: 12]),
                .accepted       (accepted[12*port +: 12]),
                .error          (source_error[port]));
        end
    endgenerate

    round_robin_merge #(.INPUTS(INPUTS), .WIDTH(WIDTH)) dut (
        .core_clk  (clk),
        .reset     (reset),
        .in_valid  (offer_valid),
        .in_taken  (offer_taken),
        .in_data   (offer_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data));

    link_sink #(.WIDTH(WIDTH), .SEED(SEED)) sink (
        .clk           (clk),
        .reset         (reset),
        .ready_percent (ready_percent),
        .valid         (out_valid),
        .ready         (out_ready),
        .data          (out_data),
        .fire          (out_fire),
        .received      (received),
        .error         (sink_error));

    fairness_watch #(.INPUTS(INPUTS)) fairness (
        .clk      (clk),
        .reset    (reset),
        .eligible (offer_valid & ~offer_taken),
        .granted  (offer_taken),
        .longest  (longest),
        .error    (fairness_error));

    // Scoreboard: every input's items arrive once, in order and intact
    reg [11:0] expected [0:INPUTS-1];
    integer    order_errors;
    integer    data_errors;
    integer    first_port;

    always @(posedge clk)
        if (reset) begin
            for (k = 0; k < INPUTS; k = k + 1)
                expected[k] = 12'd0;
        end else if (out_fire) begin
            first_port = out_data[15:12];
            if (first_port >= INPUTS || out_data[11:0] != expected[first_port]) begin
                if (order_errors < 5)
                    $display("  error: port %0d seq %0d arrived, expected %0d at %0t", first_port,
                             out_data[11:0], first_port < INPUTS ? expected[first_port] : 0, $time);
                order_errors = order_errors + 1;
            end else if (out_data !== word(first_port, out_data[11:0])) begin
                if (data_errors < 5)
                    $display("  error: port %0d seq %0d arrived with wrong data", first_port, out_data[11:0]);
                data_errors = data_errors + 1;
            end
            if (first_port < INPUTS)
                expected[first_port] = out_data[11:0] + 12'd1;
        end

    // Grants of the saturated run
    integer grants [0:INPUTS-1];
    integer transfers;
    integer cycles;

    always @(posedge clk)
        if (!reset) begin
            cycles = cycles + 1;
            if (out_fire)
                transfers = transfers + 1;
            for (k = 0; k < INPUTS; k = k + 1)
                if (offer_taken[k])
                    grants[k] = grants[k] + 1;
        end

    function integer total_sent;
        input integer unused;
        integer m;
        begin
            total_sent = unused;
            for (m = 0; m < INPUTS; m = m + 1)
                total_sent = total_sent + sent[12*m +: 12];
        end
    endfunction

    task restart;
        begin
            reset = 1'b1;
            repeat (3) @(posedge clk);
            #1 reset = 1'b0;
            order_errors = 0;
            data_errors  = 0;
            transfers    = 0;
            cycles       = 0;
            for (k = 0; k < INPUTS; k = k + 1)
                grants[k] = 0;
        end
    endtask

    integer low;
    integer high;
    integer limit;
    integer run;
    reg     snapshot_taken;

    initial begin
        items          = 12'd0;
        offer_percent  = 7'd0;
        reload_percent = 7'd0;
        ready_percent  = 7'd100;
        restart;

        // --------------------------------------------------------------------
        // Directed cases
        // --------------------------------------------------------------------

        @(posedge clk);
        @(negedge clk);
        directed_valid[INPUTS-1] = 1'b1;
        directed_data[WIDTH*(INPUTS-1) +: WIDTH] = word(INPUTS-1, 1);
        @(posedge clk);
        #1;
        check(directed_out_valid && directed_out_data == word(INPUTS-1, 1)
              && directed_taken == {1'b1, {INPUTS-1{1'b0}}}, "offer captured at its first edge");

        // Taken is a register: input changes inside the cycle leave it alone
        snapshot_taken = directed_taken[INPUTS-1];
        directed_valid[0] = 1'b1;
        directed_data[0 +: WIDTH] = word(0, 7);
        directed_ready = 1'b0;
        #2;
        check(directed_taken[INPUTS-1] == snapshot_taken && directed_taken[0] == 1'b0,
              "taken does not follow inputs within a cycle");
        directed_ready = 1'b1;

        // The taken input still shows its old offer and must be passed over
        @(posedge clk);
        #1;
        check(directed_out_data == word(0, 7) && directed_taken == {{INPUTS-1{1'b0}}, 1'b1},
              "offer ignored while its taken is high");
        directed_valid[0] = 1'b0;
        @(posedge clk);
        #1;
        check(directed_out_data == word(INPUTS-1, 1) && directed_taken[INPUTS-1],
              "offer held over a taken cycle is taken again");
        directed_valid[INPUTS-1] = 1'b0;

        // A full output with ready low takes nothing
        @(negedge clk);
        directed_ready = 1'b0;
        directed_valid[1] = 1'b1;
        directed_data[WIDTH +: WIDTH] = word(1, 3);
        repeat (3) @(posedge clk);
        #1;
        check(directed_out_valid && directed_out_data == word(INPUTS-1, 1) && directed_taken == 0,
              "nothing taken while the output waits");
        directed_ready = 1'b1;
        @(posedge clk);
        #1;
        check(directed_out_valid && directed_out_data == word(1, 3) && directed_taken[1],
              "waiting offer taken when the output moves");
        directed_valid = {INPUTS{1'b0}};
        @(posedge clk);
        #1;
        check(!directed_out_valid, "output empties when no offer is left");

        // --------------------------------------------------------------------
        // Random offers and ready
        // --------------------------------------------------------------------

        for (run = 0; run < 3; run = run + 1) begin
            items          = ITEMS;
            offer_percent  = run == 0 ? 7'd30 : run == 1 ? 7'd80 : 7'd100;
            reload_percent = run == 0 ? 7'd20 : run == 1 ? 7'd70 : 7'd100;
            ready_percent  = run == 0 ? 7'd90 : run == 1 ? 7'd40 : 7'd60;
            restart;
            limit = 0;
            while (!(received == INPUTS * ITEMS && out_valid == 1'b0) && limit < 200 * ITEMS) begin
                @(posedge clk);
                limit = limit + 1;
            end
            #1;
            $display("  run %0d: %0d sent, %0d received in %0d cycles, longest pass-over %0d",
                     run, total_sent(0), received, limit, longest);
            check(total_sent(0) == INPUTS * ITEMS && received == INPUTS * ITEMS, "random: every item delivered");
            check(order_errors == 0, "random: no item lost, repeated or reordered");
            check(data_errors == 0, "random: item data intact");
            check(source_error == 0, "random: taken only after an offer, never twice");
            check(!sink_error, "random: output held until transferred");
            check(!fairness_error, "random: no input passed over more than a round");
        end

        // --------------------------------------------------------------------
        // Saturation
        // --------------------------------------------------------------------

        items          = 12'd4095;
        offer_percent  = 7'd100;
        reload_percent = 7'd100;
        ready_percent  = 7'd100;
        restart;
        repeat (20) @(posedge clk);
        for (k = 0; k < INPUTS; k = k + 1)
            grants[k] = 0;
        transfers = 0;
        cycles    = 0;
        repeat (600) @(posedge clk);
        #1;
        low  = grants[0];
        high = grants[0];
        for (k = 1; k < INPUTS; k = k + 1) begin
            if (grants[k] < low)
                low = grants[k];
            if (grants[k] > high)
                high = grants[k];
        end
        $display("  saturated: %0d transfers in %0d cycles, grants per input %0d to %0d",
                 transfers, cycles, low, high);
        check(high - low <= 1, "saturated: grants shared evenly");
        check(transfers >= cycles - 1, "saturated: one transfer a cycle");
        check(!fairness_error && order_errors == 0 && data_errors == 0 && !sink_error
              && source_error == 0, "saturated: protocol and order");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
