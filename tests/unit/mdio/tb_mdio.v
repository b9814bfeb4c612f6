// ============================================================================
// tb_mdio.v  MDIO master and PHY reset testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_mdio #(
    parameter MDC_DELAY  = 0.0,
    parameter MDIO_DELAY = 0.0,
    parameter SEED       = 1
);

    // ------------------------------------------------------------------------
    // Clock, reset and bus
    // ------------------------------------------------------------------------

    reg         core_clk   = 1'b0;
    reg         core_reset = 1'b1;
    reg         bus_select = 1'b0;
    reg         bus_write  = 1'b0;
    reg  [15:0] bus_address    = 16'd0;
    reg  [31:0] bus_write_data = 32'd0;
    wire        bus_ready;
    wire [31:0] bus_read_data;

    always #5.0 core_clk = ~core_clk;

    reg         release_n = 1'b0;
    wire        mdc;
    wire        mdio_drive_low;
    wire        phy_reset_n;

    // ------------------------------------------------------------------------
    // Pins: open-drain MDIO with a pull-up, optional board skews
    // ------------------------------------------------------------------------

    tri1 mdio_line;
    wire mdc_line;
    wire drive_low_line;

    assign #(MDC_DELAY)  mdc_line       = mdc;
    assign #(MDIO_DELAY) drive_low_line = mdio_drive_low;
    assign mdio_line = drive_low_line ? 1'b0 : 1'bz;

    mdio_master dut (
        .core_clk            (core_clk),
        .core_reset          (core_reset),
        .bus_select          (bus_select),
        .bus_write           (bus_write),
        .bus_address         (bus_address),
        .bus_write_data      (bus_write_data),
        .bus_ready           (bus_ready),
        .bus_read_data       (bus_read_data),
        .mdc                 (mdc),
        .mdio_in             (mdio_line),
        .mdio_drive_low      (mdio_drive_low),
        .phy_reset_release_n (release_n),
        .phy_reset_n         (phy_reset_n)
    );

    // PHY 0 answers at once, PHY 3 after 150 ns and PHY 5 at the 300 ns limit
    phy_model #(.ADDRESS (5'd0), .OUTPUT_DELAY (0.0),   .CHECKS (1)) phy0 (.mdc (mdc_line), .mdio (mdio_line));
    phy_model #(.ADDRESS (5'd3), .OUTPUT_DELAY (150.0), .CHECKS (0)) phy3 (.mdc (mdc_line), .mdio (mdio_line));
    phy_model #(.ADDRESS (5'd5), .OUTPUT_DELAY (300.0), .CHECKS (0)) phy5 (.mdc (mdc_line), .mdio (mdio_line));

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    wire    phy_driving = phy0.driving || phy3.driving || phy5.driving;
    integer contention  = 0;
    integer idle_mdc    = 0;
    integer idle_drive  = 0;

    always @(posedge core_clk) begin
        if (drive_low_line && phy_driving)
            contention = contention + 1;
        if (!core_reset && !dut.busy && mdc)
            idle_mdc = idle_mdc + 1;
        if (!core_reset && !dut.busy && mdio_drive_low)
            idle_drive = idle_drive + 1;
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    integer passed = 0;
    integer failed = 0;

    task check(input [8*48-1:0] name, input ok);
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

    // ------------------------------------------------------------------------
    // Bus tasks
    // ------------------------------------------------------------------------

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

    function [15:0] model_register(input [4:0] phy, input [4:0] register);
        case (phy)
            5'd0:    model_register = phy0.registers[register];
            5'd3:    model_register = phy3.registers[register];
            default: model_register = phy5.registers[register];
        endcase
    endfunction

    function [31:0] command(input write, input [4:0] phy, input [4:0] register, input [15:0] data);
        command = {5'd0, write, phy, register, data};
    endfunction

    // Waits until busy clears, at most 100 us
    task wait_idle(output ok);
        reg [31:0] status;
        integer    tries;
        begin
            ok    = 1'b0;
            tries = 0;
            read_register(16'h0541, status);
            while (status[0] && tries < 1000) begin
                #100;
                read_register(16'h0541, status);
                tries = tries + 1;
            end
            ok = !status[0];
        end
    endtask

    task mdio_write(input [4:0] phy, input [4:0] register, input [15:0] data, output ok);
        begin
            write_register(16'h0540, command(1'b1, phy, register, data));
            wait_idle(ok);
        end
    endtask

    task mdio_read(input [4:0] phy, input [4:0] register, output [15:0] data, output ok);
        reg [31:0] word;
        begin
            write_register(16'h0540, command(1'b0, phy, register, 16'd0));
            wait_idle(ok);
            read_register(16'h0542, word);
            data = word[15:0];
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    reg [31:0] word;
    reg [31:0] status;
    reg [15:0] data;
    reg [15:0] expected;
    reg        ok;
    reg        all_ok;
    integer    seed;
    integer    n;
    integer    frames_before;
    reg [4:0]  phy;
    reg [4:0]  register;
    real       start_time;
    real       frame_time;

    initial begin
        seed = SEED;
        #100;
        core_reset = 1'b0;
        #100;

        // Idle state after reset
        read_register(16'h0541, status);
        check("idle after reset", status == 32'd0 && mdc === 1'b0 && mdio_line === 1'b1);

        // PHY reset follows the power-up release by default
        #50;
        all_ok = phy_reset_n === 1'b0;
        release_n = 1'b1;
        #50;
        all_ok = all_ok && phy_reset_n === 1'b1;
        read_register(16'h0543, word);
        check("PHY reset follows the power-up release", all_ok && word == 32'd0);

        // Write frame
        frame_time = $realtime;
        mdio_write(5'd3, 5'd26, 16'hBEEF, ok);
        check("write frame", ok && phy3.registers[26] == 16'hBEEF && phy3.writes == 1
              && phy0.writes == 0 && phy5.writes == 0 && phy0.frames == 1);

        // Read frame from each PHY, with its own output delay
        mdio_read(5'd0, 5'd2, data, ok);
        all_ok = ok && data == phy0.registers[2];
        mdio_read(5'd3, 5'd26, data, ok);
        all_ok = all_ok && ok && data == 16'hBEEF;
        mdio_read(5'd5, 5'd31, data, ok);
        all_ok = all_ok && ok && data == phy5.registers[31];
        read_register(16'h0541, status);
        check("read frame at output delays 0, 150 and 300 ns", all_ok && status == 32'd0
              && phy0.reads == 1 && phy3.reads == 1 && phy5.reads == 1);

        // Random writes and reads
        all_ok = 1'b1;
        for (n = 0; n < 40; n = n + 1) begin
            phy      = ($random(seed) & 1) ? 5'd0 : (($random(seed) & 1) ? 5'd3 : 5'd5);
            register = $random(seed);
            expected = $random(seed);
            mdio_write(phy, register, expected, ok);
            all_ok = all_ok && ok && model_register(phy, register) == expected;
            mdio_read(phy, register, data, ok);
            all_ok = all_ok && ok && data == expected;
            if (data != expected)
                $display("  phy %0d register %0d read 0x%04x, wrote 0x%04x", phy, register, data, expected);
        end
        check("random writes reach their register and read back", all_ok);

        // Absent PHY
        mdio_read(5'd7, 5'd1, data, ok);
        read_register(16'h0541, status);
        all_ok = ok && data == 16'hFFFF && status == 32'd2;
        mdio_read(5'd0, 5'd1, data, ok);
        read_register(16'h0541, status);
        check("absent PHY reads no response and all ones", all_ok && status == 32'd0);

        // Busy, and a command written while busy
        frames_before = phy0.frames;
        start_time = $realtime;
        write_register(16'h0540, command(1'b1, 5'd5, 5'd4, 16'h1234));
        read_register(16'h0541, status);
        all_ok = status == 32'd1;
        write_register(16'h0540, command(1'b1, 5'd5, 5'd4, 16'h5678));
        read_register(16'h0541, status);
        all_ok = all_ok && status == 32'd5;
        read_register(16'h0540, word);
        all_ok = all_ok && word == command(1'b1, 5'd5, 5'd4, 16'h1234);
        wait_idle(ok);
        $display("  write frame with status polling: %.2f us", ($realtime - start_time) / 1000.0);
        read_register(16'h0541, status);
        all_ok = all_ok && ok && status == 32'd4 && phy5.registers[4] == 16'h1234
              && phy0.frames == frames_before + 1;
        mdio_write(5'd5, 5'd4, 16'h9ABC, ok);
        read_register(16'h0541, status);
        check("busy, and a command written while busy is lost", all_ok && ok && status == 32'd0
              && phy5.registers[4] == 16'h9ABC);

        // Command readback and unused words of the block
        read_register(16'h0540, word);
        all_ok = word == command(1'b1, 5'd5, 5'd4, 16'h9ABC);
        for (n = 4; n < 16; n = n + 1) begin
            read_register(16'h0540 + n[15:0], word);
            all_ok = all_ok && word == 32'd0;
        end
        check("command readback, unused words read 0", all_ok);

        // PHY reset hold bit
        write_register(16'h0543, 32'd1);
        #50;
        read_register(16'h0543, word);
        all_ok = phy_reset_n === 1'b0 && word == 32'd3;
        write_register(16'h0543, 32'd0);
        #50;
        read_register(16'h0543, word);
        all_ok = all_ok && phy_reset_n === 1'b1 && word == 32'd0;
        write_register(16'h0543, 32'd1);
        release_n = 1'b0;
        #50;
        all_ok = all_ok && phy_reset_n === 1'b0;
        release_n = 1'b1;
        check("PHY reset hold bit", all_ok);

        // A core reset clears the hold bit and stops a frame
        write_register(16'h0540, command(1'b0, 5'd0, 5'd3, 16'd0));
        #3000;
        core_reset = 1'b1;
        #20;
        all_ok = phy_reset_n === 1'b1 && mdc === 1'b0 && mdio_drive_low === 1'b0;
        core_reset = 1'b0;
        #100;
        read_register(16'h0543, word);
        all_ok = all_ok && word == 32'd0;
        mdio_read(5'd3, 5'd26, data, ok);
        check("core reset clears the hold bit and ends a frame", all_ok && ok && data == 16'hBEEF);

        // Timing and frame checks of the PHY model over the whole run
        $display("  MDC period %.1f ns (%.3f MHz), high %.1f ns, low %.1f ns", phy0.period_min,
                 1000.0 / phy0.period_min, phy0.high_min, phy0.low_min);
        $display("  MDIO setup %.1f ns, hold %.1f ns, %0d frames", phy0.setup_seen, phy0.hold_seen, phy0.frames);
        check("MDC period, high and low times", phy0.timing_errors == 0 && phy0.frames > 80);
        check("MDIO setup to MDC", phy0.setup_errors == 0);
        check("MDIO hold from MDC", phy0.hold_errors == 0);
        check("clause 22 frame format", phy0.frame_errors == 0 && phy3.frame_errors == 0
              && phy5.frame_errors == 0);
        check("no contention on MDIO", contention == 0);
        check("MDC low and MDIO released while idle", idle_mdc == 0 && idle_drive == 0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL time limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
