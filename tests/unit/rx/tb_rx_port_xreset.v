// ============================================================================
// tb_rx_port_xreset.v  Four-state reset of rx_port from unknown state
// ============================================================================

`timescale 1ns / 1ps

module tb_rx_port_xreset;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    // Nothing in the port is initialized by the testbench. The pins and the
    // ready inputs are unknown until shortly before each reset ends.

    reg rx_clk   = 1'b0;
    reg core_clk = 1'b0;

    always #4 rx_clk = !rx_clk;

    initial begin
        #1.3;
        forever #5 core_clk = !core_clk;
    end

    reg  rx_reset_raw   = 1'bx;
    reg  core_reset_raw = 1'bx;
    wire rx_reset;
    wire core_reset;

    reset_sync rx_bridge   (.clk(rx_clk),   .reset_in(rx_reset_raw),   .reset_out(rx_reset));
    reset_sync core_bridge (.clk(core_clk), .reset_in(core_reset_raw), .reset_out(core_reset));

    reg          bad_pins = 1'b0;
    reg  [3:0]   rgmii_rxd    = 4'bxxxx;
    reg          rgmii_rx_ctl = 1'bx;
    reg          ready_known  = 1'b0;
    reg  [2:0]   ready_random = 3'b000;
    wire         key_ready    = ready_known ? ready_random[0] : 1'bx;
    wire         window_ready = ready_known ? ready_random[1] : 1'bx;
    wire         tail_ready   = ready_known ? ready_random[2] : 1'bx;
    wire         key_valid;
    wire [177:0] key_data;
    wire         window_valid;
    wire [285:0] window_data;
    wire         tail_valid;
    wire [26:0]  tail_data;
    wire         port_down;
    wire [15:0]  drop_count;
    wire         rx_active;

    rx_port dut (
        .rx_clk       (rx_clk),
        .rx_reset     (rx_reset),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .core_clk     (core_clk),
        .core_reset   (core_reset),
        .key_valid    (key_valid),
        .key_ready    (key_ready),
        .key_data     (key_data),
        .window_valid (window_valid),
        .window_ready (window_ready),
        .window_data  (window_data),
        .tail_valid   (tail_valid),
        .tail_ready   (tail_ready),
        .tail_data    (tail_data),
        .port_down    (port_down),
        .drop_count   (drop_count),
        .rx_active    (rx_active)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // From the first assertion of a reset on, the control outputs and the
    // ready signals of the record FIFO must never be unknown on a clock edge,
    // and no record may be offered while the port is down.

    integer failures   = 0;
    integer x_reported = 0;
    reg     armed      = 1'b0;
    reg     pins_armed = 1'b0;
    integer keys = 0, windows = 0, tails = 0;

    task fail;
        input [8*64-1:0] text;
        begin
            failures = failures + 1;
            if (failures <= 10)
                $display("  error at %0t: %0s", $time, text);
        end
    endtask

    wire [21:0] core_controls = {key_valid, window_valid, tail_valid, port_down, drop_count,
                                 dut.read_ready, dut.read_valid};
    wire [1:0]  rx_controls   = {dut.write_ready, dut.write_valid};

    always @(posedge core_clk)
        if (armed) begin
            if (^core_controls === 1'bx) begin
                fail("unknown core_clk control output");
                if (x_reported < 3)
                    $display("    valid %b%b%b down %b drops %h ready %b valid %b",
                             key_valid, window_valid, tail_valid, port_down, drop_count,
                             dut.read_ready, dut.read_valid);
                x_reported = x_reported + 1;
            end
            if (port_down && (key_valid || window_valid || tail_valid))
                fail("record offered while port_down");
            if (key_valid === 1'b1 && key_ready === 1'b1)
                keys = keys + 1;
            if (window_valid === 1'b1 && window_ready === 1'b1)
                windows = windows + 1;
            if (tail_valid === 1'b1 && tail_ready === 1'b1)
                tails = tails + 1;
        end

    always @(posedge rx_clk) begin
        if (armed && ^rx_controls === 1'bx)
            fail("unknown rx_clk FIFO handshake");
        if (pins_armed && rx_active === 1'bx)
            fail("unknown rx_active");
    end

    always @(posedge core_clk)
        ready_random <= $random;

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    reg [7:0] frame [0:127];
    integer   frame_bytes;

    function [31:0] crc32_byte;
        input [31:0] state;
        input [7:0]  data;
        integer j;
        begin
            crc32_byte = state;
            for (j = 0; j < 8; j = j + 1)
                crc32_byte = (crc32_byte >> 1) ^ ((crc32_byte[0] ^ data[j]) ? 32'hEDB88320 : 32'h0);
        end
    endfunction

    // UDP frame with a 40-byte payload; seq varies the source port
    task build_frame;
        input [7:0] seq;
        integer k;
        reg [31:0] crc;
        begin
            for (k = 0; k < 6; k = k + 1) frame[k] = 8'h02;
            for (k = 6; k < 12; k = k + 1) frame[k] = 8'h04;
            frame[12] = 8'h08; frame[13] = 8'h00;
            frame[14] = 8'h45; frame[15] = 8'h00;
            frame[16] = 8'h00; frame[17] = 8'd68;
            for (k = 18; k < 22; k = k + 1) frame[k] = 8'h00;
            frame[22] = 8'h40; frame[23] = 8'd17; frame[24] = 8'h00; frame[25] = 8'h00;
            frame[26] = 8'd10; frame[27] = 8'd0; frame[28] = 8'd0; frame[29] = 8'd1;
            frame[30] = 8'd10; frame[31] = 8'd0; frame[32] = 8'd0; frame[33] = 8'd2;
            frame[34] = 8'h30; frame[35] = seq;
            frame[36] = 8'h00; frame[37] = 8'd53;
            frame[38] = 8'h00; frame[39] = 8'd48; frame[40] = 8'h00; frame[41] = 8'h00;
            for (k = 42; k < 82; k = k + 1) frame[k] = k[7:0] ^ seq;
            crc = 32'hFFFFFFFF;
            for (k = 0; k < 82; k = k + 1) crc = crc32_byte(crc, frame[k]);
            crc = ~crc;
            frame[82] = crc[7:0]; frame[83] = crc[15:8];
            frame[84] = crc[23:16]; frame[85] = crc[31:24];
            frame_bytes = 86;
        end
    endtask

    task send_byte;
        input [7:0] value;
        begin
            @(negedge rx_clk) #1;
            rgmii_rxd    = value[3:0];
            rgmii_rx_ctl = 1'b1;
            @(posedge rx_clk) #1;
            rgmii_rxd    = value[7:4];
        end
    endtask

    task idle;
        input integer cycles;
        integer k;
        begin
            for (k = 0; k < cycles; k = k + 1) begin
                @(negedge rx_clk) #1;
                rgmii_rxd    = bad_pins ? 4'bxxxx : 4'h0;
                rgmii_rx_ctl = bad_pins ? 1'bx : 1'b0;
            end
        end
    endtask

    task send_frame;
        input [7:0] seq;
        integer k;
        begin
            build_frame(seq);
            for (k = 0; k < 7; k = k + 1) send_byte(8'h55);
            send_byte(8'hD5);
            for (k = 0; k < frame_bytes; k = k + 1) send_byte(frame[k]);
            idle(12);
        end
    endtask

    task unknown_pins;
        begin
            @(negedge rx_clk) #1;
            rgmii_rxd    = 4'bxxxx;
            rgmii_rx_ctl = 1'bx;
        end
    endtask

    task wait_up;
        integer k;
        begin
            k = 0;
            while (port_down !== 1'b0 && k < 200) begin
                @(posedge core_clk);
                k = k + 1;
            end
            if (port_down !== 1'b0)
                fail("port stays down after reset");
        end
    endtask

    task expect_records;
        input integer frames;
        input [8*24-1:0] phase;
        begin
            repeat (400) @(posedge core_clk);
            if (keys != frames || windows != frames || tails != frames) begin
                fail("record count");
                $display("    %0s: %0d keys, %0d windows, %0d tails of %0d frames",
                         phase, keys, windows, tails, frames);
            end
            keys = 0;
            windows = 0;
            tails = 0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        $timeformat(-9, 1, " ns", 0);
        bad_pins = $test$plusargs("bad_pins");

        // power-up: everything unknown, then both resets asserted
        #23;
        rx_reset_raw   = 1'b1;
        core_reset_raw = 1'b1;
        #0.5;
        armed = 1'b1;
        repeat (20) @(posedge rx_clk);
        idle(4);
        pins_armed = 1'b1;
        @(posedge rx_clk) #0.5 rx_reset_raw = 1'b0;
        repeat (3) @(posedge core_clk);
        #0.5 core_reset_raw = 1'b0;
        ready_known = 1'b1;
        wait_up;
        idle(10);
        send_frame(8'd1);
        send_frame(8'd2);
        send_frame(8'd3);
        expect_records(3, "after power-up");

        // receive reset with unknown pins and readies
        ready_known = 1'b0;
        unknown_pins;
        pins_armed = 1'b0;
        rx_reset_raw = 1'b1;
        repeat (12) @(posedge rx_clk);
        idle(4);
        pins_armed = 1'b1;
        @(posedge rx_clk) #0.5 rx_reset_raw = 1'b0;
        ready_known = 1'b1;
        wait_up;
        idle(10);
        send_frame(8'd4);
        send_frame(8'd5);
        expect_records(2, "after rx reset");

        // core reset with unknown readies
        ready_known = 1'b0;
        @(posedge core_clk) #0.5 core_reset_raw = 1'b1;
        repeat (12) @(posedge core_clk);
        #0.5 core_reset_raw = 1'b0;
        ready_known = 1'b1;
        wait_up;
        idle(10);
        send_frame(8'd6);
        send_frame(8'd7);
        expect_records(2, "after core reset");

        if (failures == 0)
            $display("PASS rx_port four-state reset: no unknown control output after reset");
        else
            $display("FAIL rx_port four-state reset: %0d errors", failures);
        $display("%0d passed, %0d failed", failures == 0, failures != 0);
        $finish;
    end

endmodule
