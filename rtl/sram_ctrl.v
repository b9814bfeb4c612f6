// ============================================================================
// sram_ctrl.v  Pipelined NoBL SRAM port with I/O cell registers
// ============================================================================

module sram_ctrl (
    input  wire        clk,
    input  wire        reset,

    input  wire        command_valid,
    input  wire        command_write,
    input  wire [17:0] command_address,
    input  wire [3:0]  command_lanes,
    input  wire [35:0] command_data,
    output reg  [35:0] read_data,

    output wire        sram_clk_pin,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire [3:0]  sram_bw_n,
    output wire [17:0] sram_addr,
    inout  wire [35:0] sram_dq
);

    // ------------------------------------------------------------------------
    // Local reset
    // ------------------------------------------------------------------------
    // The I/O registers take the reset through their data inputs, so the
    // pins change only on sram_clk edges and the SRAM never sees a control
    // change inside its setup or hold window. From the first edge of the
    // reset CE_N, WE_N and BW_N are high. DQ is released once the writes
    // already taken by the SRAM have had their data, at the third edge. A
    // reset asserted just ahead of an edge can still let that edge take a
    // command in change, at worst a write without data, which the
    // initialization pass that follows overwrites.

    reg port_reset;

    always @(posedge clk or posedge reset)
        if (reset)
            port_reset <= 1'b1;
        else
            port_reset <= 1'b0;

    // ------------------------------------------------------------------------
    // Forwarded clock
    // ------------------------------------------------------------------------
    // The pin is low in the first half of each sram_clk period and high in
    // the second, so the SRAM samples half a period after the I/O registers
    // launch address, control and data. The clock keeps running through a
    // reset, so the first command after it is not lost in the DDR latency.

    wire clock_out;

    ODDRX1F clock_ddr (
        .SCLK (clk),
        .RST  (1'b0),
        .D0   (1'b0),
        .D1   (1'b1),
        .Q    (clock_out)
    );

    OB clock_pad (.I(clock_out), .O(sram_clk_pin));

    // ------------------------------------------------------------------------
    // Address and control
    // ------------------------------------------------------------------------

    wire [17:0] address_out;
    wire        select_out;
    wire        write_out;
    wire [3:0]  lanes_out;

    wire take_write = command_valid && command_write && !port_reset;

    genvar i;
    generate
        // The address needs no reset, because the chip enable is held high.
        for (i = 0; i < 18; i = i + 1) begin : address_bit
            OFS1P3DX address_reg (
                .D    (command_address[i]),
                .SP   (1'b1),
                .SCLK (clk),
                .CD   (1'b0),
                .Q    (address_out[i])
            );
            OB address_pad (.I(address_out[i]), .O(sram_addr[i]));
        end

        for (i = 0; i < 4; i = i + 1) begin : lane_bit
            OFS1P3BX lane_reg (
                .D    (!(take_write && command_lanes[i])),
                .SP   (1'b1),
                .SCLK (clk),
                .PD   (1'b0),
                .Q    (lanes_out[i])
            );
            OB lane_pad (.I(lanes_out[i]), .O(sram_bw_n[i]));
        end
    endgenerate

    OFS1P3BX select_reg (
        .D    (!command_valid || port_reset),
        .SP   (1'b1),
        .SCLK (clk),
        .PD   (1'b0),
        .Q    (select_out)
    );
    OB select_pad (.I(select_out), .O(sram_ce_n));

    OFS1P3BX write_reg (
        .D    (!take_write),
        .SP   (1'b1),
        .SCLK (clk),
        .PD   (1'b0),
        .Q    (write_out)
    );
    OB write_pad (.I(write_out), .O(sram_we_n));

    // ------------------------------------------------------------------------
    // Write data, driven in the period that ends with the second SRAM edge
    // after the address
    // ------------------------------------------------------------------------

    // The drive stages have no reset, so a write taken before the reset
    // still gets its data. They fill with zeros in the first two edges of
    // the reset that follows configuration.
    reg [35:0] data_stage [1:2];
    reg [1:0]  drive_stage;

    always @(posedge clk) begin
        drive_stage   <= {drive_stage[0], take_write};
        data_stage[1] <= command_data;
        data_stage[2] <= data_stage[1];
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    // The data bus is sampled on the falling edge of sram_clk, the phase the
    // interface budget selects, by the input register of each DQ I/O cell.
    // It has no reset, like the output and tristate registers of the pin,
    // because an I/O cell has one set/reset input.

    wire [35:0] dq_out;
    wire [35:0] dq_release;
    wire [35:0] dq_in;

    (* syn_useioff *) reg [35:0] dq_capture;

    generate
        for (i = 0; i < 36; i = i + 1) begin : data_bit
            OFS1P3DX data_reg (
                .D    (data_stage[2][i]),
                .SP   (1'b1),
                .SCLK (clk),
                .CD   (1'b0),
                .Q    (dq_out[i])
            );
            OFS1P3BX release_reg (
                .D    (!drive_stage[1]),
                .SP   (1'b1),
                .SCLK (clk),
                .PD   (1'b0),
                .Q    (dq_release[i])
            );
            BB data_pad (.I(dq_out[i]), .T(dq_release[i]), .O(dq_in[i]), .B(sram_dq[i]));
        end
    endgenerate

    always @(negedge clk)
        dq_capture <= dq_in;

    always @(posedge clk)
        read_data <= dq_capture;

endmodule
