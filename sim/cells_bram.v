// ============================================================================
// cells_bram.v  Behavioural model of the DP16KD block RAM
// ============================================================================

// The module keeps the library cell name, not the file name
/* verilator lint_off DECLFILENAME */
// Both ports write the one array
/* verilator lint_off MULTIDRIVEN */
// The model takes every pin and parameter synth_ecp5 writes, used or not
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */

// ----------------------------------------------------------------------------
// DP16KD
// ----------------------------------------------------------------------------
// Covers the settings synth_ecp5 writes: 1, 2 or 4 bits on both ports, 9
// and 18 bits on each port with a write mode each, or 36 bits written on
// port A and read on port B, with chip select decode, clock inversion, both
// reset modes and the output register. Any other width, a 1, 2 or 4-bit port
// paired with a 9 or 18-bit one, a non-zero INITVAL or a 36-bit block with
// unequal REGMODE settings stops the simulation at time zero, and an
// unlisted parameter fails the build.
//
// The array holds 1024 rows of 18 bits. A 9-bit word is one half of a row,
// and a 36-bit word is an even row (bits 17:0) and the odd row above it.
// In the 1, 2 and 4-bit modes a row holds 16 bits, the ninth bit of each
// byte left out, and address bits 3 to 0 pick the word within the row,
// lowest bits first. This layout is the model's own and cannot be seen,
// because a narrow port is never paired with a 9 or 18-bit one.
// A read of the address the other port writes on the same edge returns the
// old data. synth_ecp5 does not rely on transparency between ports.

module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
    input  ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
    input  ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter integer DATA_WIDTH_A        = 18;
    parameter integer DATA_WIDTH_B        = 18;
    parameter [127:0] REGMODE_A           = "NOREG";
    parameter [127:0] REGMODE_B           = "NOREG";
    parameter [127:0] RESETMODE           = "SYNC";
    parameter [127:0] ASYNC_RESET_RELEASE = "SYNC";
    parameter [127:0] CSDECODE_A          = "0b000";
    parameter [127:0] CSDECODE_B          = "0b000";
    parameter [127:0] WRITEMODE_A         = "NORMAL";
    parameter [127:0] WRITEMODE_B         = "NORMAL";
    parameter [127:0] CLKAMUX             = "CLKA";
    parameter [127:0] CLKBMUX             = "CLKB";
    parameter [127:0] GSR                 = "ENABLED";
    parameter [127:0] INIT_DATA           = "STATIC";
    parameter integer WID                 = 0;

    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    // ------------------------------------------------------------------------
    // Settings check
    // ------------------------------------------------------------------------

    localparam WIDE     = (DATA_WIDTH_A == 36);
    localparam NARROW_A = (DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4);
    localparam NARROW_B = (DATA_WIDTH_B == 1 || DATA_WIDTH_B == 2 || DATA_WIDTH_B == 4);

    localparam SUPPORTED = WIDE ? (DATA_WIDTH_B == 36)
                         : (NARROW_A || NARROW_B) ? (NARROW_A && NARROW_B)
                         : (DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18)
                           && (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18);

    localparam INITIALIZED = |{INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05,
                               INITVAL_06, INITVAL_07, INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B,
                               INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F, INITVAL_10, INITVAL_11,
                               INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
                               INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D,
                               INITVAL_1E, INITVAL_1F, INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23,
                               INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27, INITVAL_28, INITVAL_29,
                               INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
                               INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35,
                               INITVAL_36, INITVAL_37, INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B,
                               INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};

    // In 36-bit mode DOA leaves the port A output register and DOB the port B
    // one, both clocked on the read side, as nextpnr times them. Different
    // REGMODE settings would give the halves different latencies.
    localparam SPLIT_REGISTERS = WIDE && (REGMODE_A != REGMODE_B);

    // $stop, because the lint run reads this file as Verilog-2005
    initial begin
        if (!SUPPORTED) begin
            $display("ERROR DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
            $stop;
        end
        if (INITIALIZED) begin
            $display("ERROR DP16KD %m: INITVAL contents are not modelled");
            $stop;
        end
        if (SPLIT_REGISTERS) begin
            $display("ERROR DP16KD %m: 36-bit mode with REGMODE_A and REGMODE_B unequal is not modelled");
            $stop;
        end
    end

    // ------------------------------------------------------------------------
    // Pins and shared array
    // ------------------------------------------------------------------------

    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                             DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                             DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

    wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

    // CSDECODE is "0b" and three digits, CS2 first
    wire select_a = ({CSA2, CSA1, CSA0} == {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"});
    wire select_b = ({CSB2, CSB1, CSB0} == {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"});

    wire reset_a = (RESETMODE == "ASYNC") && RSTA;
    wire reset_b = (RESETMODE == "ASYNC") && RSTB;

    // Word mask and address alignment of the 1, 2 and 4-bit modes
    localparam [15:0] WORD_MASK_A = NARROW_A ? (16'd1 << DATA_WIDTH_A) - 16'd1 : 16'd0;
    localparam [15:0] WORD_MASK_B = NARROW_B ? (16'd1 << DATA_WIDTH_B) - 16'd1 : 16'd0;
    localparam [3:0]  ALIGN_A     = (DATA_WIDTH_A == 4) ? 4'b1100 : (DATA_WIDTH_A == 2) ? 4'b1110 : 4'b1111;
    localparam [3:0]  ALIGN_B     = (DATA_WIDTH_B == 4) ? 4'b1100 : (DATA_WIDTH_B == 2) ? 4'b1110 : 4'b1111;

    // Output latches ahead of the optional output registers. In 36-bit
    // mode port B fills both, so port A leaves its own latch alone.
    // Below 36 bits a port writes only the bits of its own word, so the two
    // ports can write different words of one row on the same edge.
    reg [17:0] memory [0:1023];
    reg [17:0] latch_a;
    reg [17:0] latch_b;
    reg [17:0] latch_wide;
    reg [17:0] register_a;
    reg [17:0] register_b;
    reg [17:0] register_wide;

    // Contents and outputs start at zero, as configuration leaves them
    integer row;
    integer position_a;
    integer position_b;
    initial begin
        for (row = 0; row < 1024; row = row + 1)
            memory[row] = 18'd0;
        latch_a       = 18'd0;
        latch_b       = 18'd0;
        latch_wide    = 18'd0;
        register_a    = 18'd0;
        register_b    = 18'd0;
        register_wide = 18'd0;
    end

    // ------------------------------------------------------------------------
    // Port A
    // ------------------------------------------------------------------------
    // 36-bit mode: the write port, with byte enables on ADA3..ADA0

    wire [9:0]  row_a    = WIDE ? {address_a[13:5], 1'b0} : address_a[13:4];
    wire        half_a   = (DATA_WIDTH_A == 9) && address_a[3];
    wire [17:0] old_a    = memory[row_a];
    wire [17:0] upper_a  = memory[row_a + 10'd1];
    wire [3:0]  offset_a = address_a[3:0] & ALIGN_A;
    wire [15:0] mask_a   = WORD_MASK_A << offset_a;
    wire [15:0] bits_a   = {old_a[16:9], old_a[7:0]};
    wire [15:0] narrow_a = (bits_a & ~mask_a) | ((data_a[15:0] << offset_a) & mask_a);
    wire [17:0] merged_a = NARROW_A ? {old_a[17], narrow_a[15:8], old_a[8], narrow_a[7:0]}
                         : (DATA_WIDTH_A == 9) ? (half_a ? {data_a[8:0], old_a[8:0]} : {old_a[17:9], data_a[8:0]})
                         : {address_a[1] ? data_a[17:9] : old_a[17:9], address_a[0] ? data_a[8:0] : old_a[8:0]};
    wire [17:0] read_a   = NARROW_A ? {2'd0, (bits_a >> offset_a) & WORD_MASK_A}
                         : (DATA_WIDTH_A == 9) ? {9'd0, half_a ? old_a[17:9] : old_a[8:0]} : old_a;
    wire [17:0] new_a    = NARROW_A ? {2'd0, data_a[15:0] & WORD_MASK_A}
                         : (DATA_WIDTH_A == 9) ? {9'd0, data_a[8:0]} : merged_a;
    wire [17:0] update_a = NARROW_A ? {1'b0, mask_a[15:8], 1'b0, mask_a[7:0]}
                         : (DATA_WIDTH_A == 9) ? (half_a ? 18'h3FE00 : 18'h001FF)
                         : {{9{address_a[1]}}, {9{address_a[0]}}};

    always @(posedge clock_a or posedge reset_a)
        if (reset_a)
            latch_a <= 18'd0;
        else if (RESETMODE == "SYNC" && RSTA)
            latch_a <= 18'd0;
        else if (CEA && select_a && WIDE) begin
            if (WEA) begin
                memory[row_a] <= merged_a;
                memory[row_a + 10'd1] <= {address_a[3] ? data_b[17:9] : upper_a[17:9],
                                          address_a[2] ? data_b[8:0] : upper_a[8:0]};
            end
        end else if (CEA && select_a) begin
            if (WEA) begin
                for (position_a = 0; position_a < 18; position_a = position_a + 1)
                    if (update_a[position_a])
                        memory[row_a][position_a] <= merged_a[position_a];
                if (WRITEMODE_A == "WRITETHROUGH")
                    latch_a <= new_a;
                else if (WRITEMODE_A == "READBEFOREWRITE")
                    latch_a <= read_a;
            end else
                latch_a <= read_a;
        end

    // ------------------------------------------------------------------------
    // Port B
    // ------------------------------------------------------------------------
    // 36-bit mode: the read port, low half on DOA and high half on DOB

    wire [9:0]  row_b    = WIDE ? {address_b[13:5], 1'b0} : address_b[13:4];
    wire        half_b   = (DATA_WIDTH_B == 9) && address_b[3];
    wire [17:0] old_b    = memory[row_b];
    wire [17:0] upper_b  = memory[row_b + 10'd1];
    wire [3:0]  offset_b = address_b[3:0] & ALIGN_B;
    wire [15:0] mask_b   = WORD_MASK_B << offset_b;
    wire [15:0] bits_b   = {old_b[16:9], old_b[7:0]};
    wire [15:0] narrow_b = (bits_b & ~mask_b) | ((data_b[15:0] << offset_b) & mask_b);
    wire [17:0] merged_b = NARROW_B ? {old_b[17], narrow_b[15:8], old_b[8], narrow_b[7:0]}
                         : (DATA_WIDTH_B == 9) ? (half_b ? {data_b[8:0], old_b[8:0]} : {old_b[17:9], data_b[8:0]})
                         : {address_b[1] ? data_b[17:9] : old_b[17:9], address_b[0] ? data_b[8:0] : old_b[8:0]};
    wire [17:0] read_b   = NARROW_B ? {2'd0, (bits_b >> offset_b) & WORD_MASK_B}
                         : (DATA_WIDTH_B == 9) ? {9'd0, half_b ? old_b[17:9] : old_b[8:0]} : old_b;
    wire [17:0] new_b    = NARROW_B ? {2'd0, data_b[15:0] & WORD_MASK_B}
                         : (DATA_WIDTH_B == 9) ? {9'd0, data_b[8:0]} : merged_b;
    wire [17:0] update_b = NARROW_B ? {1'b0, mask_b[15:8], 1'b0, mask_b[7:0]}
                         : (DATA_WIDTH_B == 9) ? (half_b ? 18'h3FE00 : 18'h001FF)
                         : {{9{address_b[1]}}, {9{address_b[0]}}};

    always @(posedge clock_b or posedge reset_b)
        if (reset_b) begin
            latch_b    <= 18'd0;
            latch_wide <= 18'd0;
        end else if (RESETMODE == "SYNC" && RSTB) begin
            latch_b    <= 18'd0;
            latch_wide <= 18'd0;
        end else if (CEB && select_b && WIDE) begin
            latch_wide <= old_b;
            latch_b    <= upper_b;
        end else if (CEB && select_b) begin
            if (WEB) begin
                for (position_b = 0; position_b < 18; position_b = position_b + 1)
                    if (update_b[position_b])
                        memory[row_b][position_b] <= merged_b[position_b];
                if (WRITEMODE_B == "WRITETHROUGH")
                    latch_b <= new_b;
                else if (WRITEMODE_B == "READBEFOREWRITE")
                    latch_b <= read_b;
            end else
                latch_b <= read_b;
        end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    always @(posedge clock_a or posedge reset_a)
        if (reset_a)
            register_a <= 18'd0;
        else if (RESETMODE == "SYNC" && RSTA)
            register_a <= 18'd0;
        else if (OCEA)
            register_a <= latch_a;

    always @(posedge clock_b or posedge reset_b)
        if (reset_b) begin
            register_b    <= 18'd0;
            register_wide <= 18'd0;
        end else if (RESETMODE == "SYNC" && RSTB) begin
            register_b    <= 18'd0;
            register_wide <= 18'd0;
        end else if (OCEB) begin
            register_b    <= latch_b;
            register_wide <= latch_wide;
        end

    wire [17:0] out_a = WIDE ? ((REGMODE_A == "OUTREG") ? register_wide : latch_wide)
                             : ((REGMODE_A == "OUTREG") ? register_a : latch_a);
    wire [17:0] out_b = (REGMODE_B == "OUTREG") ? register_b : latch_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
