// ============================================================================
// tb_comparator_xreset.v  Four-state reset of comparator_array from unknown state
// ============================================================================

`timescale 1ns / 1ps

module tb_comparator_xreset;

    parameter SLOTS = 64;

    reg core_clk = 1'b0;

    always #5 core_clk = !core_clk;

    reg  core_reset_raw = 1'bx;
    wire core_reset;

    reset_sync bridge (.clk(core_clk), .reset_in(core_reset_raw), .reset_out(core_reset));

    reg          window_valid   = 1'bx;
    reg  [255:0] window_data    = {256{1'bx}};
    reg  [7:0]   window_tag     = 8'hxx;
    reg          bus_select     = 1'bx;
    reg          bus_write      = 1'bx;
    reg  [15:0]  bus_address    = 16'hxxxx;
    reg  [31:0]  bus_write_data = 32'hxxxxxxxx;
    wire         window_ready;
    wire         result_valid;
    wire [7:0]   result_tag;
    wire         result_match;
    wire [6:0]   result_slot;
    wire [7:0]   result_app;
    wire         bus_ready;
    wire [31:0]  bus_read_data;

    comparator_array #(.SLOTS(SLOTS)) dut (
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

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer failures  = 0;
    reg     armed     = 1'b0;
    reg     bad_valid = 1'b0;
    integer results  = 0;
    reg     last_match;
    reg [7:0] last_app;
    reg [7:0] last_tag;

    task fail;
        input [8*64-1:0] text;
        begin
            failures = failures + 1;
            if (failures <= 10)
                $display("  error at %0t: %0s", $time, text);
        end
    endtask

    always @(posedge core_clk)
        if (armed) begin
            if (^{window_ready, result_valid, bus_ready} === 1'bx)
                fail("unknown window_ready, result_valid or bus_ready");
            if (core_reset && (window_ready !== 1'b0 || bus_ready !== 1'b0))
                fail("ready during reset");
            if (result_valid === 1'b1) begin
                if (^{result_tag, result_match, result_slot, result_app} === 1'bx)
                    fail("unknown result with result_valid");
                results    = results + 1;
                last_match = result_match;
                last_app   = result_app;
                last_tag   = result_tag;
            end
            if (bus_ready === 1'b1 && ^bus_read_data === 1'bx)
                fail("unknown bus_read_data with bus_ready");
        end

    // ready within 16 edges of the core reset release, no commit in flight
    integer since_release = 0;
    reg     ready_pending = 1'b0;
    integer ready_count   = 0;

    always @(posedge core_clk)
        if (core_reset !== 1'b0) begin
            since_release = 0;
            ready_pending = 1'b1;
        end else if (ready_pending) begin
            since_release = since_release + 1;
            if (window_ready === 1'b1) begin
                ready_pending = 1'b0;
                ready_count   = ready_count + 1;
            end else if (since_release >= 16) begin
                ready_pending = 1'b0;
                fail("window_ready late after reset");
            end
        end

    // ------------------------------------------------------------------------
    // Bus and windows
    // ------------------------------------------------------------------------

    reg [31:0] read_value;

    task bus_access;
        input        write;
        input [15:0] address;
        input [31:0] data;
        integer k;
        begin
            @(negedge core_clk);
            bus_select     = 1'b1;
            bus_write      = write;
            bus_address    = address;
            bus_write_data = data;
            k = 0;
            @(posedge core_clk);
            while (bus_ready !== 1'b1 && k < 3000) begin
                @(posedge core_clk);
                k = k + 1;
            end
            if (bus_ready !== 1'b1)
                fail("bus access never answered");
            read_value = bus_read_data;
            @(negedge core_clk);
            bus_select = 1'b0;
        end
    endtask

    task send_window;
        input [255:0] data;
        input [7:0]   tag;
        integer k;
        begin
            @(negedge core_clk);
            window_valid = 1'b1;
            window_data  = data;
            window_tag   = tag;
            k = 0;
            @(posedge core_clk);
            while (window_ready !== 1'b1 && k < 3000) begin
                @(posedge core_clk);
                k = k + 1;
            end
            if (window_ready !== 1'b1)
                fail("window never taken");
            @(negedge core_clk);
            window_valid = 1'b0;
            repeat (12) @(posedge core_clk);
        end
    endtask

    task reset_with_unknown_inputs;
        input integer cycles;
        begin
            @(negedge core_clk);
            core_reset_raw = 1'b1;
            window_valid   = 1'bx;
            window_data    = {256{1'bx}};
            window_tag     = 8'hxx;
            bus_select     = 1'bx;
            bus_write      = 1'bx;
            bus_address    = 16'hxxxx;
            bus_write_data = 32'hxxxxxxxx;
            #0.5 armed = 1'b1;
            repeat (cycles) @(posedge core_clk);
            @(negedge core_clk);
            window_valid   = bad_valid ? 1'bx : 1'b0;
            bus_select     = 1'b0;
            core_reset_raw = 1'b0;
        end
    endtask

    reg [255:0] pattern;
    integer     word;
    integer     polls;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        bad_valid = $test$plusargs("bad_valid");
        pattern = {8{32'hA5C3_1E07}};

        #23;
        reset_with_unknown_inputs(20);

        // slot 3: the pattern, full mask, application 9, enabled
        for (word = 0; word < 8; word = word + 1) begin
            bus_access(1'b1, 16'h0400 + word, pattern[32*word +: 32]);
            bus_access(1'b1, 16'h0408 + word, 32'hFFFFFFFF);
        end
        bus_access(1'b1, 16'h0410, 32'h0000_0109);
        bus_access(1'b1, 16'h0411, 32'd3);
        read_value = 32'd1;
        polls = 0;
        while (read_value[0] === 1'b1 && polls < 1000) begin
            bus_access(1'b0, 16'h0411, 32'd0);
            polls = polls + 1;
        end
        if (read_value[0] !== 1'b0)
            fail("commit stays busy");
        bus_access(1'b0, 16'h0413, 32'd0);
        if (read_value !== 32'd1)
            fail("commit count after one commit");

        send_window(pattern, 8'd1);
        if (results != 1 || last_match !== 1'b1 || last_app !== 8'd9 || last_tag !== 8'd1)
            fail("matching window");
        send_window(~pattern, 8'd2);
        if (results != 2 || last_match !== 1'b0 || last_tag !== 8'd2)
            fail("other window");

        // a reset with unknown inputs keeps the committed slot
        reset_with_unknown_inputs(15);
        send_window(pattern, 8'd3);
        if (results != 3 || last_match !== 1'b1 || last_app !== 8'd9)
            fail("matching window after the second reset");
        bus_access(1'b0, 16'h0413, 32'd0);
        if (read_value !== 32'd0)
            fail("commit count after reset");
        if (ready_count != 2)
            fail("ready not seen after both resets");

        if (failures == 0)
            $display("PASS comparator_array four-state reset: no unknown control output after reset");
        else
            $display("FAIL comparator_array four-state reset: %0d errors", failures);
        $display("%0d passed, %0d failed", failures == 0, failures != 0);
        $finish;
    end

endmodule
