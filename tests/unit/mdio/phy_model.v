// ============================================================================
// phy_model.v  Clause 22 PHY register model with timing checks
// ============================================================================

`timescale 1ns / 1ps

module phy_model #(
    parameter [4:0] ADDRESS      = 5'd0,
    parameter       OUTPUT_DELAY = 100.0,
    parameter       CHECKS       = 1
) (
    input  wire mdc,
    inout  wire mdio
);

    // ------------------------------------------------------------------------
    // Limits of the management interface (IEEE 802.3, clause 22)
    // ------------------------------------------------------------------------

    localparam real MDC_PERIOD_MIN = 400.0;
    localparam real MDC_HIGH_MIN   = 160.0;
    localparam real MDC_LOW_MIN    = 160.0;
    localparam real SETUP_MIN      = 10.0;
    localparam real HOLD_MIN       = 10.0;

    // ------------------------------------------------------------------------
    // Registers and counts read by the testbench
    // ------------------------------------------------------------------------

    reg [15:0] registers [0:31];

    integer frame_errors  = 0;
    integer timing_errors = 0;
    integer setup_errors  = 0;
    integer hold_errors   = 0;
    integer frames        = 0;
    integer writes        = 0;
    integer reads         = 0;

    real    period_min    = 1.0e9;
    real    high_min      = 1.0e9;
    real    low_min       = 1.0e9;
    real    setup_seen    = 1.0e9;
    real    hold_seen     = 1.0e9;

    integer k;
    initial
        for (k = 0; k < 32; k = k + 1)
            registers[k] = {ADDRESS, 3'd0, k[4:0], 3'd0};

    // ------------------------------------------------------------------------
    // Output driver
    // ------------------------------------------------------------------------

    reg  driving = 1'b0;
    reg  level   = 1'b1;

    assign mdio = driving ? level : 1'bz;

    // ------------------------------------------------------------------------
    // MDC timing and frame decoder
    // ------------------------------------------------------------------------
    // position counts the bits after the preamble: 0 and 1 start, 2 and 3
    // operation, 4 to 8 PHY address, 9 to 13 register, 14 and 15 turnaround,
    // 16 to 31 data. The station sources every bit of a write and a read up
    // to its register address, and only those bits have setup and hold
    // limits.

    real       last_rise   = -1.0;
    real       last_fall   = -1.0;
    real       last_change = -1.0;

    reg        station_bit = 1'b1;
    reg        held_bit    = 1'b1;
    integer    ones        = 0;
    integer    position    = -1;
    reg [31:0] bits        = 32'd0;
    reg        is_read     = 1'b0;
    reg        addressed   = 1'b0;
    reg [4:0]  register    = 5'd0;
    reg        sample;

    task frame_error(input [8*40-1:0] what);
        begin
            frame_errors = frame_errors + 1;
            if (CHECKS) $display("  phy %0d: %0s at %.1f ns", ADDRESS, what, $realtime);
        end
    endtask

    task restart;
        begin
            station_bit = 1'b1;
            position    = -1;
            ones        = 0;
        end
    endtask

    // Timing
    always @(posedge mdc) begin
        if (last_rise >= 0.0) begin
            if ($realtime - last_rise < period_min)
                period_min = $realtime - last_rise;
            if ($realtime - last_rise < MDC_PERIOD_MIN) begin
                timing_errors = timing_errors + 1;
                if (CHECKS) $display("  phy %0d: MDC period %.1f ns at %.1f ns", ADDRESS, $realtime - last_rise, $realtime);
            end
        end
        if (last_fall >= 0.0) begin
            if ($realtime - last_fall < low_min)
                low_min = $realtime - last_fall;
            if ($realtime - last_fall < MDC_LOW_MIN) begin
                timing_errors = timing_errors + 1;
                if (CHECKS) $display("  phy %0d: MDC low %.1f ns at %.1f ns", ADDRESS, $realtime - last_fall, $realtime);
            end
        end
        if (station_bit && last_change >= 0.0) begin
            if ($realtime - last_change < setup_seen)
                setup_seen = $realtime - last_change;
            if ($realtime - last_change < SETUP_MIN) begin
                setup_errors = setup_errors + 1;
                if (CHECKS) $display("  phy %0d: MDIO setup %.1f ns at %.1f ns", ADDRESS, $realtime - last_change, $realtime);
            end
        end
        last_rise = $realtime;
        held_bit  = station_bit;

        // Decoder
        sample = mdio;
        if (sample !== 1'b0 && sample !== 1'b1)
            frame_error("MDIO contention");
        if (position < 0) begin
            if (sample === 1'b1) begin
                ones = ones + 1;
            end else begin
                if (ones < 32)
                    frame_error("preamble shorter than 32 bits");
                position = 0;
                bits     = 32'd0;
            end
        end else begin
            bits     = {bits[30:0], sample};
            position = position + 1;
            case (position)
                1:  if (sample !== 1'b1) begin
                        frame_error("start field not 01");
                        restart;
                    end
                3:  begin
                        is_read = bits[1:0] == 2'b10;
                        if (bits[1:0] != 2'b10 && bits[1:0] != 2'b01) begin
                            frame_error("operation not 01 or 10");
                            restart;
                        end
                    end
                13: begin
                        addressed = bits[9:5] == ADDRESS;
                        register  = bits[4:0];
                        if (is_read)
                            station_bit = 1'b0;
                    end
                14: if (is_read) begin
                        if (sample !== 1'b1)
                            frame_error("read turnaround driven by station");
                        if (addressed) begin
                            level   <= #(OUTPUT_DELAY) 1'b0;
                            driving <= #(OUTPUT_DELAY) 1'b1;
                        end
                    end
                15: if (!is_read && bits[1:0] != 2'b10)
                        frame_error("write turnaround not 10");
                31: begin
                        frames = frames + 1;
                        if (addressed && is_read) begin
                            reads   = reads + 1;
                            driving <= #(OUTPUT_DELAY) 1'b0;
                        end else if (addressed) begin
                            writes  = writes + 1;
                            registers[register] = bits[15:0];
                        end
                        restart;
                    end
                default: ;
            endcase
            if (is_read && addressed && position >= 15 && position <= 30)
                level <= #(OUTPUT_DELAY) registers[register][30 - position];
        end
    end

    always @(negedge mdc) begin
        if (last_rise >= 0.0) begin
            if ($realtime - last_rise < high_min)
                high_min = $realtime - last_rise;
            if ($realtime - last_rise < MDC_HIGH_MIN) begin
                timing_errors = timing_errors + 1;
                if (CHECKS) $display("  phy %0d: MDC high %.1f ns at %.1f ns", ADDRESS, $realtime - last_rise, $realtime);
            end
        end
        last_fall = $realtime;
    end

    // Hold after a rising edge that took a station bit
    always @(mdio) begin
        if (held_bit && last_rise >= 0.0) begin
            if ($realtime - last_rise < hold_seen)
                hold_seen = $realtime - last_rise;
            if ($realtime - last_rise < HOLD_MIN) begin
                hold_errors = hold_errors + 1;
                if (CHECKS) $display("  phy %0d: MDIO hold %.1f ns at %.1f ns", ADDRESS, $realtime - last_rise, $realtime);
            end
        end
        last_change = $realtime;
    end

endmodule
