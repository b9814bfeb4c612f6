// ============================================================================
// tx_mac.v  Transmit MAC with DSCP remark, FCS and RGMII output
// ============================================================================

module tx_mac (
    input  wire       tx_clk,
    input  wire       tx_clk_90,
    input  wire       tx_reset,

    input  wire       frame_start,
    input  wire       frame_remark,
    input  wire [5:0] frame_dscp,
    input  wire       frame_long_plain,
    input  wire       frame_long_tagged,
    input  wire       symbol_data,
    input  wire       symbol_error,
    input  wire       symbol_fcs,
    input  wire [1:0] symbol_fcs_index,
    input  wire       symbol_fcs_bad,
    input  wire       symbol_last,
    input  wire [8:0] read_data,

    output reg        sent,
    output reg        remarked,
    output wire       phy_txc,
    output wire [3:0] phy_txd,
    output wire       phy_tx_ctl
);

    localparam [7:0] PREAMBLE_BYTE = 8'h55;
    localparam [7:0] SFD_BYTE      = 8'hD5;

    function [31:0] crc32_byte;
        input [31:0] state;
        input [7:0]  data;
        integer j;
        begin
            crc32_byte = state;
            for (j = 0; j < 8; j = j + 1)
                crc32_byte = (crc32_byte >> 1)
                           ^ ((crc32_byte[0] ^ data[j]) ? 32'hEDB88320 : 32'h0);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Local reset
    // ------------------------------------------------------------------------

    reg reset;

    (* keep *)
    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset)
            reset <= 1'b1;
        else
            reset <= 1'b0;

    // ------------------------------------------------------------------------
    // Symbols meet their bytes
    // ------------------------------------------------------------------------
    // A byte leaves the buffer's output register two edges after its symbol,
    // so the symbol is delayed to match.

    reg [2:0] delay_kind  [0:1];
    reg [3:0] delay_flags [0:1];

    reg       s1_data;
    reg       s1_error;
    reg       s1_last;
    reg       s1_fcs;
    reg [1:0] s1_fcs_index;
    reg       s1_fcs_bad;
    reg [7:0] s1_byte;
    reg       s1_er;
    reg [5:0] s1_index;
    reg [5:0] count;

    always @(posedge tx_clk or posedge reset)
        if (reset) begin
            delay_kind[0] <= 3'b000;
            delay_kind[1] <= 3'b000;
            s1_data       <= 1'b0;
            s1_error      <= 1'b0;
            s1_last       <= 1'b0;
        end else begin
            delay_kind[0] <= {symbol_last, symbol_error, symbol_data};
            delay_kind[1] <= delay_kind[0];
            s1_data       <= delay_kind[1][0];
            s1_error      <= delay_kind[1][1];
            s1_last       <= delay_kind[1][2];
        end

    always @(posedge tx_clk) begin
        delay_flags[0] <= {symbol_fcs, symbol_fcs_index, symbol_fcs_bad};
        delay_flags[1] <= delay_flags[0];
        {s1_fcs, s1_fcs_index, s1_fcs_bad} <= delay_flags[1];
        s1_byte <= read_data[7:0];
        s1_er   <= read_data[8];
        if (frame_start)
            count <= 6'd0;
        else if (delay_kind[1][0] && count != 6'd63)
            count <= count + 6'd1;
        if (delay_kind[1][0])
            s1_index <= count;
    end

    // ------------------------------------------------------------------------
    // Header positions (S1 to S2)
    // ------------------------------------------------------------------------
    // The IPv4 header follows one optional 802.1Q tag. A remark needs an
    // IPv4 type, version 4 with IHL of at least 5, and a frame known to be
    // long enough for the header and FCS when the frame was started.

    reg       s2_data;
    reg       s2_error;
    reg       s2_last;
    reg       s2_fcs;
    reg [1:0] s2_fcs_index;
    reg       s2_fcs_bad;
    reg [7:0] s2_byte;
    reg       s2_er;

    reg       remark;
    reg [5:0] dscp;
    reg       long_plain;
    reg       long_tagged;
    reg [7:0] type_high;
    reg       plain_ip;
    reg       vlan_tagged;
    reg       tagged_ip;
    reg       at_version;
    reg       at_tos;
    reg       at_checksum_high;
    reg       at_checksum_low;

    wire [5:0] ip = vlan_tagged ? 6'd18 : 6'd14;

    always @(posedge tx_clk) begin
        if (frame_start) begin
            remark      <= frame_remark;
            dscp        <= frame_dscp;
            long_plain  <= frame_long_plain;
            long_tagged <= frame_long_tagged;
            plain_ip    <= 1'b0;
            vlan_tagged      <= 1'b0;
            tagged_ip   <= 1'b0;
        end else if (s1_data) begin
            if (s1_index == 6'd12 || s1_index == 6'd16)
                type_high <= s1_byte;
            if (s1_index == 6'd13) begin
                plain_ip <= {type_high, s1_byte} == 16'h0800;
                vlan_tagged   <= {type_high, s1_byte} == 16'h8100;
            end
            if (s1_index == 6'd17)
                tagged_ip <= vlan_tagged && {type_high, s1_byte} == 16'h0800;
        end

        at_version       <= s1_data && s1_index == ip;
        at_tos           <= s1_data && s1_index == ip + 6'd1;
        at_checksum_high <= s1_data && s1_index == ip + 6'd10;
        at_checksum_low  <= s1_data && s1_index == ip + 6'd11;

        {s2_fcs, s2_fcs_index, s2_fcs_bad} <= {s1_fcs, s1_fcs_index, s1_fcs_bad};
        s2_byte <= s1_byte;
        s2_er   <= s1_er;
    end

    always @(posedge tx_clk or posedge reset)
        if (reset) begin
            s2_data  <= 1'b0;
            s2_error <= 1'b0;
            s2_last  <= 1'b0;
        end else begin
            s2_data  <= s1_data;
            s2_error <= s1_error;
            s2_last  <= s1_last;
        end

    // ------------------------------------------------------------------------
    // Remark (S2 to S3)
    // ------------------------------------------------------------------------
    // HC' = ~(~HC + ~m + m'), RFC 1624 equation 3. The constant part ~m + m'
    // is folded while the nine bytes up to the checksum pass, and the checksum
    // add takes its end-around carry by selecting between two sums.

    reg        version_ok;
    reg [7:0]  version_byte;
    reg        applied;
    reg [16:0] constant_sum;
    reg [15:0] constant;
    reg [7:0]  checksum_low;

    wire        ip_type  = vlan_tagged ? tagged_ip : plain_ip;
    wire        long_ok  = vlan_tagged ? long_tagged : long_plain;
    wire        apply    = remark && ip_type && version_ok && long_ok;
    wire [7:0]  tos_new  = {dscp, s2_byte[1:0]};
    wire [15:0] checksum = ~{s2_byte, s1_byte};
    wire [16:0] sum      = {1'b0, checksum} + {1'b0, constant};
    wire [15:0] sum_one  = checksum + constant + 16'd1;
    wire [15:0] checksum_new = ~(sum[16] ? sum_one : sum[15:0]);

    reg       s3_data;
    reg       s3_error;
    reg       s3_last;
    reg       s3_fcs;
    reg [1:0] s3_fcs_index;
    reg       s3_fcs_bad;
    reg [7:0] s3_byte;
    reg       s3_er;

    always @(posedge tx_clk) begin
        if (at_version) begin
            version_byte <= s2_byte;
            version_ok   <= s2_byte[7:4] == 4'd4 && s2_byte[3:0] >= 4'd5;
        end
        if (frame_start)
            applied <= 1'b0;
        else if (at_tos)
            applied <= apply;
        if (at_tos)
            constant_sum <= {1'b0, ~{version_byte, s2_byte}} + {1'b0, version_byte, tos_new};
        constant <= constant_sum[15:0] + {15'd0, constant_sum[16]};
        if (at_checksum_high)
            checksum_low <= checksum_new[7:0];

        if (at_tos && apply)
            s3_byte <= tos_new;
        else if (at_checksum_high && applied)
            s3_byte <= checksum_new[15:8];
        else if (at_checksum_low && applied)
            s3_byte <= checksum_low;
        else
            s3_byte <= s2_byte;
        s3_er <= s2_er;
        {s3_fcs, s3_fcs_index, s3_fcs_bad} <= {s2_fcs, s2_fcs_index, s2_fcs_bad};
    end

    always @(posedge tx_clk or posedge reset)
        if (reset) begin
            s3_data  <= 1'b0;
            s3_error <= 1'b0;
            s3_last  <= 1'b0;
            remarked <= 1'b0;
        end else begin
            s3_data  <= s2_data;
            s3_error <= s2_error;
            s3_last  <= s2_last;
            remarked <= at_tos && apply;
        end

    // ------------------------------------------------------------------------
    // FCS and preamble (S3 to S4)
    // ------------------------------------------------------------------------
    // The FCS of a remarked frame is taken from the bytes as sent. It is sent
    // inverted when the received FCS was bad, so the frame stays corrupted.

    reg  [31:0] crc;
    reg  [2:0]  preamble_left;
    reg         out_enable;
    reg         out_error;
    reg         out_last;
    reg  [7:0]  out_byte;

    wire [31:0] fcs      = s3_fcs_bad ? crc : ~crc;
    wire [7:0]  fcs_byte = fcs[8*s3_fcs_index +: 8];

    always @(posedge tx_clk)
        if (frame_start)
            crc <= 32'hFFFFFFFF;
        else if (s3_data && !s3_fcs)
            crc <= crc32_byte(crc, s3_byte);

    always @(posedge tx_clk or posedge reset)
        if (reset) begin
            preamble_left <= 3'd0;
            out_enable    <= 1'b0;
            out_error     <= 1'b0;
            out_last      <= 1'b0;
            out_byte      <= 8'd0;
        end else if (frame_start) begin
            preamble_left <= 3'd7;
            out_enable    <= 1'b1;
            out_error     <= 1'b0;
            out_last      <= 1'b0;
            out_byte      <= PREAMBLE_BYTE;
        end else if (preamble_left != 3'd0) begin
            preamble_left <= preamble_left - 3'd1;
            out_enable    <= 1'b1;
            out_error     <= 1'b0;
            out_last      <= 1'b0;
            out_byte      <= preamble_left == 3'd1 ? SFD_BYTE : PREAMBLE_BYTE;
        end else begin
            out_enable <= s3_data || s3_error;
            out_error  <= s3_error || (s3_data && s3_er);
            out_last   <= s3_last;
            if (!s3_data)
                out_byte <= 8'd0;
            else if (s3_fcs && applied)
                out_byte <= fcs_byte;
            else
                out_byte <= s3_byte;
        end

    // ------------------------------------------------------------------------
    // RGMII output
    // ------------------------------------------------------------------------
    // TXD and TX_CTL leave on tx_clk with the low nibble and TX_EN in the
    // high half of the cycle. TXC comes from the 90 degree clock, so its edges
    // fall in the middle of each half. The output registers are held in reset
    // with the MAC, so the pins are idle before tx_clk runs.

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : data_out
            ODDRX1F data_register (
                .D0   (out_byte[bit_index]),
                .D1   (out_byte[bit_index + 4]),
                .SCLK (tx_clk),
                .RST  (reset),
                .Q    (phy_txd[bit_index])
            );
        end
    endgenerate

    ODDRX1F control_register (
        .D0   (out_enable),
        .D1   (out_enable ^ out_error),
        .SCLK (tx_clk),
        .RST  (reset),
        .Q    (phy_tx_ctl)
    );

    ODDRX1F clock_forward (
        .D0   (1'b1),
        .D1   (1'b0),
        .SCLK (tx_clk_90),
        .RST  (1'b0),
        .Q    (phy_txc)
    );

    // ------------------------------------------------------------------------
    // Frame sent
    // ------------------------------------------------------------------------
    // A frame counts as sent one cycle after the output registers took its
    // last byte, when both halves of that byte have left the pins. A reset
    // before then holds the pins idle and clears the count with them.

    reg driven_last;

    always @(posedge tx_clk or posedge reset)
        if (reset) begin
            driven_last <= 1'b0;
            sent        <= 1'b0;
        end else begin
            driven_last <= out_last;
            sent        <= driven_last;
        end

endmodule
