// ============================================================================
// tb_dp16kd.v  DP16KD model against a reference memory
// ============================================================================

`timescale 1ns / 1ps

module tb_dp16kd #(
    parameter integer WIDTH_A = 2,
    parameter integer WIDTH_B = 2,
    parameter [127:0] MODE    = "READBEFOREWRITE",
    parameter integer EDGES   = 12000,
    parameter integer SEED    = 1
);

    reg         clock = 1'b0;
    reg  [13:0] address_a;
    reg  [13:0] address_b;
    reg  [17:0] data_a;
    reg  [17:0] data_b;
    reg         write_a;
    reg         write_b;
    wire [17:0] out_a;
    wire [17:0] out_b;

    always #5 clock = ~clock;

    DP16KD #(
        .DATA_WIDTH_A (WIDTH_A),
        .DATA_WIDTH_B (WIDTH_B),
        .WRITEMODE_A  (MODE),
        .WRITEMODE_B  (MODE)
    ) dut (
        .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]), .DIA13(data_a[13]),
        .DIA12(data_a[12]), .DIA11(data_a[11]), .DIA10(data_a[10]), .DIA9(data_a[9]),   .DIA8(data_a[8]),
        .DIA7(data_a[7]),   .DIA6(data_a[6]),   .DIA5(data_a[5]),   .DIA4(data_a[4]),   .DIA3(data_a[3]),
        .DIA2(data_a[2]),   .DIA1(data_a[1]),   .DIA0(data_a[0]),
        .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
        .ADA9(address_a[9]),   .ADA8(address_a[8]),   .ADA7(address_a[7]),   .ADA6(address_a[6]),
        .ADA5(address_a[5]),   .ADA4(address_a[4]),   .ADA3(address_a[3]),   .ADA2(address_a[2]),
        .ADA1(address_a[1]),   .ADA0(address_a[0]),
        .CEA(1'b1), .OCEA(1'b1), .CLKA(clock), .WEA(write_a), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]), .DOA13(out_a[13]),
        .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]), .DOA9(out_a[9]),   .DOA8(out_a[8]),
        .DOA7(out_a[7]),   .DOA6(out_a[6]),   .DOA5(out_a[5]),   .DOA4(out_a[4]),   .DOA3(out_a[3]),
        .DOA2(out_a[2]),   .DOA1(out_a[1]),   .DOA0(out_a[0]),

        .DIB17(data_b[17]), .DIB16(data_b[16]), .DIB15(data_b[15]), .DIB14(data_b[14]), .DIB13(data_b[13]),
        .DIB12(data_b[12]), .DIB11(data_b[11]), .DIB10(data_b[10]), .DIB9(data_b[9]),   .DIB8(data_b[8]),
        .DIB7(data_b[7]),   .DIB6(data_b[6]),   .DIB5(data_b[5]),   .DIB4(data_b[4]),   .DIB3(data_b[3]),
        .DIB2(data_b[2]),   .DIB1(data_b[1]),   .DIB0(data_b[0]),
        .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
        .ADB9(address_b[9]),   .ADB8(address_b[8]),   .ADB7(address_b[7]),   .ADB6(address_b[6]),
        .ADB5(address_b[5]),   .ADB4(address_b[4]),   .ADB3(address_b[3]),   .ADB2(address_b[2]),
        .ADB1(address_b[1]),   .ADB0(address_b[0]),
        .CEB(1'b1), .OCEB(1'b1), .CLKB(clock), .WEB(write_b), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]), .DOB13(out_b[13]),
        .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]), .DOB9(out_b[9]),   .DOB8(out_b[8]),
        .DOB7(out_b[7]),   .DOB6(out_b[6]),   .DOB5(out_b[5]),   .DOB4(out_b[4]),   .DOB3(out_b[3]),
        .DOB2(out_b[2]),   .DOB1(out_b[1]),   .DOB0(out_b[0])
    );

    // ========================================================================
    // Reference memory
    // ========================================================================
    // A 1, 2 or 4-bit word at bit address N holds bits N upward of the 16
    // narrow bits of its row (row bits 8 and 17 left out), so one 4-bit word
    // overlays four 1-bit words. A 9-bit word is the half of a row that
    // address bit 3 selects. An 18-bit write takes its low half on address
    // bit 0 and its high half on address bit 1.

    reg [17:0] rows [0:1023];

    function integer position;
        input integer    width;
        input [13:0]     address;
        input integer    bit_index;
        integer          narrow;
        begin
            if (width == 18)
                position = bit_index;
            else if (width == 9)
                position = (address[3] ? 9 : 0) + bit_index;
            else begin
                narrow   = (address[3:0] & ~(width - 1)) + bit_index;
                position = (narrow < 8) ? narrow : narrow + 1;
            end
        end
    endfunction

    function enabled;
        input integer    width;
        input [13:0]     address;
        input integer    bit_index;
        begin
            enabled = (width != 18) || (bit_index < 9 ? address[0] : address[1]);
        end
    endfunction

    function [17:0] written;
        input integer    width;
        input [13:0]     address;
        integer          bit_index;
        begin
            written = 18'd0;
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
                if (enabled(width, address, bit_index))
                    written[position(width, address, bit_index)] = 1'b1;
        end
    endfunction

    function [17:0] word;
        input integer    width;
        input [13:0]     address;
        integer          bit_index;
        begin
            word = 18'd0;
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
                word[bit_index] = rows[address[13:4]][position(width, address, bit_index)];
        end
    endfunction

    task store;
        input integer    width;
        input [13:0]     address;
        input [17:0]     data;
        integer          bit_index;
        begin
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
                if (enabled(width, address, bit_index))
                    rows[address[13:4]][position(width, address, bit_index)] = data[bit_index];
        end
    endtask

    // ========================================================================
    // Random accesses
    // ========================================================================

    localparam integer FILL = EDGES / 10;

    reg  [17:0] expect_a;
    reg  [17:0] expect_b;
    reg         check_a;
    reg         check_b;
    integer     seed;
    integer     row;
    integer     step;
    integer     checks;
    integer     errors;
    integer     shared;
    integer     unchecked;

    // Icarus 12 prints a string parameter as empty, so the name is copied
    // to a reg
    reg [127:0] mode_name;

    task compare;
        input [7:0]  port;
        input [13:0] address;
        input [17:0] out;
        input [17:0] expected;
        begin
            checks = checks + 1;
            if (out !== expected) begin
                errors = errors + 1;
                if (errors <= 4)
                    $display("  port %0s edge %0d address %h: read %h, expected %h",
                             port, step, address, out, expected);
            end
        end
    endtask

    initial begin
        mode_name = MODE;
        seed      = SEED;
        checks    = 0;
        errors    = 0;
        shared    = 0;
        unchecked = 0;
        address_a = 14'd0;
        address_b = 14'd0;
        data_a    = 18'd0;
        data_b    = 18'd0;
        write_a   = 1'b0;
        write_b   = 1'b0;
        for (row = 0; row < 1024; row = row + 1)
            rows[row] = 18'd0;

        @(negedge clock);
        for (step = 0; step < EDGES; step = step + 1) begin
            // Rows 0 to 63 on three edges in four, so reads find written words
            address_a = $random(seed);
            address_b = $random(seed);
            if (step % 4 != 3) begin
                address_a[13:10] = 4'd0;
                address_b[13:10] = 4'd0;
            end
            if (step % 3 == 0)
                address_b[13:4] = address_a[13:4];

            write_a = $random(seed);
            write_b = $random(seed);
            if (step < FILL) begin
                write_a = 1'b1;
                write_b = 1'b1;
                if (WIDTH_A == 18) address_a[1:0] = 2'b11;
                if (WIDTH_B == 18) address_b[1:0] = 2'b11;
            end
            data_a = $random(seed);
            data_b = $random(seed);

            // The ports never write one bit on the same edge, because the
            // device leaves that bit undefined
            while (write_a && write_b && address_a[13:4] == address_b[13:4]
                   && (written(WIDTH_A, address_a) & written(WIDTH_B, address_b)) != 18'd0)
                address_b = (address_b[3:0] == 4'hF) ? $random(seed) : address_b + 14'd1;
            if (write_a && write_b && address_a[13:4] == address_b[13:4])
                shared = shared + 1;

            // Expected outputs after the edge
            expect_a = word(WIDTH_A, address_a);
            expect_b = word(WIDTH_B, address_b);
            if (write_a && MODE == "WRITETHROUGH")
                expect_a = data_a & ((18'd1 << WIDTH_A) - 18'd1);
            if (write_b && MODE == "WRITETHROUGH")
                expect_b = data_b & ((18'd1 << WIDTH_B) - 18'd1);
            if (write_a && MODE == "NORMAL")
                expect_a = out_a;
            if (write_b && MODE == "NORMAL")
                expect_b = out_b;

            // The write-through output of an 18-bit write that leaves a half
            // unwritten is not checked. The model shows the merged word, and
            // the testbench has no reference for it.
            check_a = !(write_a && MODE == "WRITETHROUGH" && WIDTH_A == 18 && address_a[1:0] != 2'b11);
            check_b = !(write_b && MODE == "WRITETHROUGH" && WIDTH_B == 18 && address_b[1:0] != 2'b11);

            @(posedge clock);
            if (write_a) store(WIDTH_A, address_a, data_a);
            if (write_b) store(WIDTH_B, address_b, data_b);

            #1;
            if (check_a) compare("A", address_a, out_a, expect_a);
            if (check_b) compare("B", address_b, out_b, expect_b);
            unchecked = unchecked + !check_a + !check_b;
            @(negedge clock);
        end

        // ====================================================================
        // Result
        // ====================================================================

        if (errors != 0)
            $display("FAIL widths %0d/%0d %0s: %0d errors in %0d checks",
                     WIDTH_A, WIDTH_B, mode_name, errors, checks);
        else if (checks < EDGES)
            $display("FAIL widths %0d/%0d %0s: %0d checks, fewer than %0d",
                     WIDTH_A, WIDTH_B, mode_name, checks, EDGES);
        else if (shared == 0)
            $display("FAIL widths %0d/%0d %0s: no edge with both ports writing one row",
                     WIDTH_A, WIDTH_B, mode_name);
        else if (unchecked != 0)
            $display("PASS widths %0d/%0d %0s: %0d checks, %0d partial-word write-through outputs not checked, %0d edges with both ports writing one row",
                     WIDTH_A, WIDTH_B, mode_name, checks, unchecked, shared);
        else
            $display("PASS widths %0d/%0d %0s: %0d checks, %0d edges with both ports writing one row",
                     WIDTH_A, WIDTH_B, mode_name, checks, shared);
        $finish;
    end

endmodule
