// ============================================================================
// inline_forward_ram.v  Buffer storage of 8,192 x 9 bits, two clocks
// ============================================================================

module inline_forward_ram (
    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [12:0] write_address,
    input  wire [8:0]  write_data,
    input  wire        read_clk,
    input  wire        read_enable,
    input  wire [12:0] read_address,
    output wire [8:0]  read_data
);

    // Read data follow their address by two read_clk edges. Synthesis builds
    // four DP16KD of 2,048 x 9 with the read output register, because the
    // array's own clock to output (5.05 ns) leaves no room for routing at the
    // transmit clock and yosys does not infer that register. Simulation uses
    // the equivalent array below, and the unit suite also runs the DP16KD
    // branch on the project's block RAM model.

`ifdef SYNTHESIS

    wire [35:0] block_data;
    reg  [1:0]  block_stage;
    reg  [1:0]  block_select;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : block
            wire [8:0] unused_port_a;
            wire [8:0] unused_port_a_high;
            wire [8:0] unused_port_b_high;

            DP16KD #(
                .DATA_WIDTH_A (9),
                .DATA_WIDTH_B (9),
                .REGMODE_A    ("NOREG"),
                .REGMODE_B    ("OUTREG"),
                .RESETMODE    ("SYNC"),
                .CSDECODE_A   (b == 0 ? "0b000" : b == 1 ? "0b001" : b == 2 ? "0b010" : "0b011"),
                .CSDECODE_B   ("0b000"),
                .WRITEMODE_A  ("NORMAL"),
                .WRITEMODE_B  ("NORMAL"),
                .GSR          ("DISABLED")
            ) storage (
                .DIA17 (1'b0), .DIA16 (1'b0), .DIA15 (1'b0), .DIA14 (1'b0), .DIA13 (1'b0),
                .DIA12 (1'b0), .DIA11 (1'b0), .DIA10 (1'b0), .DIA9 (1'b0),
                .DIA8 (write_data[8]), .DIA7 (write_data[7]), .DIA6 (write_data[6]),
                .DIA5 (write_data[5]), .DIA4 (write_data[4]), .DIA3 (write_data[3]),
                .DIA2 (write_data[2]), .DIA1 (write_data[1]), .DIA0 (write_data[0]),
                .ADA13 (write_address[10]), .ADA12 (write_address[9]), .ADA11 (write_address[8]),
                .ADA10 (write_address[7]), .ADA9 (write_address[6]), .ADA8 (write_address[5]),
                .ADA7 (write_address[4]), .ADA6 (write_address[3]), .ADA5 (write_address[2]),
                .ADA4 (write_address[1]), .ADA3 (write_address[0]), .ADA2 (1'b0), .ADA1 (1'b0),
                .ADA0 (1'b0),
                .CEA (1'b1), .OCEA (1'b1), .CLKA (write_clk), .WEA (write_enable), .RSTA (1'b0),
                .CSA2 (1'b0), .CSA1 (write_address[12]), .CSA0 (write_address[11]),
                .DOA17 (unused_port_a_high[8]), .DOA16 (unused_port_a_high[7]),
                .DOA15 (unused_port_a_high[6]), .DOA14 (unused_port_a_high[5]),
                .DOA13 (unused_port_a_high[4]), .DOA12 (unused_port_a_high[3]),
                .DOA11 (unused_port_a_high[2]), .DOA10 (unused_port_a_high[1]),
                .DOA9 (unused_port_a_high[0]),
                .DOA8 (unused_port_a[8]), .DOA7 (unused_port_a[7]), .DOA6 (unused_port_a[6]),
                .DOA5 (unused_port_a[5]), .DOA4 (unused_port_a[4]), .DOA3 (unused_port_a[3]),
                .DOA2 (unused_port_a[2]), .DOA1 (unused_port_a[1]), .DOA0 (unused_port_a[0]),
                .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0),
                .DIB12 (1'b0), .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0),
                .DIB7 (1'b0), .DIB6 (1'b0), .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0),
                .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
                .ADB13 (read_address[10]), .ADB12 (read_address[9]), .ADB11 (read_address[8]),
                .ADB10 (read_address[7]), .ADB9 (read_address[6]), .ADB8 (read_address[5]),
                .ADB7 (read_address[4]), .ADB6 (read_address[3]), .ADB5 (read_address[2]),
                .ADB4 (read_address[1]), .ADB3 (read_address[0]), .ADB2 (1'b0), .ADB1 (1'b0),
                .ADB0 (1'b0),
                .CEB (read_enable), .OCEB (1'b1), .CLKB (read_clk), .WEB (1'b0), .RSTB (1'b0),
                .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
                .DOB17 (unused_port_b_high[8]), .DOB16 (unused_port_b_high[7]),
                .DOB15 (unused_port_b_high[6]), .DOB14 (unused_port_b_high[5]),
                .DOB13 (unused_port_b_high[4]), .DOB12 (unused_port_b_high[3]),
                .DOB11 (unused_port_b_high[2]), .DOB10 (unused_port_b_high[1]),
                .DOB9 (unused_port_b_high[0]),
                .DOB8 (block_data[9*b + 8]), .DOB7 (block_data[9*b + 7]), .DOB6 (block_data[9*b + 6]),
                .DOB5 (block_data[9*b + 5]), .DOB4 (block_data[9*b + 4]), .DOB3 (block_data[9*b + 3]),
                .DOB2 (block_data[9*b + 2]), .DOB1 (block_data[9*b + 1]), .DOB0 (block_data[9*b + 0])
            );
        end
    endgenerate

    always @(posedge read_clk) begin
        if (read_enable)
            block_stage <= read_address[12:11];
        block_select <= block_stage;
    end

    assign read_data = block_data[9*block_select +: 9];

`else

    reg [8:0] contents [0:8191];
    reg [8:0] array_out;
    reg [8:0] register_out;

    always @(posedge write_clk)
        if (write_enable)
            contents[write_address] <= write_data;

    always @(posedge read_clk) begin
        if (read_enable)
            array_out <= contents[read_address];
        register_out <= array_out;
    end

    assign read_data = register_out;

`endif

endmodule
