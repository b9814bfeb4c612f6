// ============================================================================
// rx_mac.v  Receive MAC, preamble strip and FCS check
// ============================================================================

module rx_mac (
    input  wire        clk,
    input  wire        reset,
    input  wire        rx_dv,
    input  wire        rx_er,
    input  wire [7:0]  rx_data,
    output reg         frame_start,
    output reg         byte_valid,
    output reg  [7:0]  byte_data,
    output reg         frame_end,
    output reg         fcs_ok,
    output reg         rx_error,
    output reg         runt,
    output reg  [15:0] frame_length
);

    localparam [1:0] WAIT_IDLE = 2'd0,
                     IDLE      = 2'd1,
                     PREAMBLE  = 2'd2,
                     FRAME     = 2'd3;

    localparam [7:0]  PREAMBLE_BYTE = 8'h55;
    localparam [7:0]  SFD_BYTE      = 8'hD5;
    localparam [31:0] CRC_RESIDUE   = 32'hDEBB20E3;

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

    reg [1:0]  state;
    reg [31:0] crc;
    reg [15:0] length;
    reg        at_limit;
    reg        error_seen;
    reg [31:0] delay_line;
    reg [2:0]  buffered;

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------

    reg       in_dv;
    reg       in_er;
    reg [7:0] in_data;
    reg       in_sfd;
    reg       in_preamble;

    always @(posedge clk or posedge reset)
        if (reset) begin
            in_dv       <= 1'b0;
            in_sfd      <= 1'b0;
            in_preamble <= 1'b0;
        end else begin
            in_dv       <= rx_dv;
            in_sfd      <= rx_dv && rx_data == SFD_BYTE;
            in_preamble <= rx_dv && rx_data == PREAMBLE_BYTE;
        end

    always @(posedge clk) begin
        in_er   <= rx_er;
        in_data <= rx_data;
    end

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    wire start   = (state == IDLE || state == PREAMBLE) && in_sfd;
    wire advance = in_dv && !at_limit;

    always @(posedge clk or posedge reset)
        if (reset) begin
            state       <= WAIT_IDLE;
            frame_start <= 1'b0;
            byte_valid  <= 1'b0;
            frame_end   <= 1'b0;
        end else begin
            frame_start <= start;
            byte_valid  <= !start && state == FRAME && advance && buffered == 3'd4;
            frame_end   <= !start && state == FRAME && !advance;

            if (start) begin
                state <= FRAME;
            end else begin
                case (state)
                    WAIT_IDLE:
                        if (!in_dv)
                            state <= IDLE;

                    // Any byte other than preamble or SFD means the start
                    // was missed, so the rest of the burst is ignored.
                    IDLE, PREAMBLE:
                        if (!in_dv)
                            state <= IDLE;
                        else if (in_preamble)
                            state <= PREAMBLE;
                        else
                            state <= WAIT_IDLE;

                    // A frame at the length limit is cut short
                    default:
                        if (!advance)
                            state <= in_dv ? WAIT_IDLE : IDLE;
                endcase
            end
        end

    // ------------------------------------------------------------------------
    // Length, FCS and frame status
    // ------------------------------------------------------------------------
    // These are loaded at the frame start or taken with frame_end, so they
    // need no reset.

    always @(posedge clk)
        if (start) begin
            crc        <= 32'hFFFFFFFF;
            length     <= 16'h0000;
            at_limit   <= 1'b0;
            error_seen <= 1'b0;
            buffered   <= 3'd0;
        end else if (state == FRAME) begin
            if (advance) begin
                crc        <= crc32_byte(crc, in_data);
                length     <= length + 16'd1;
                at_limit   <= length == 16'hFFFE;
                error_seen <= error_seen | in_er;
                delay_line <= {delay_line[23:0], in_data};

                // The last four bytes are the FCS and never leave
                if (buffered == 3'd4)
                    byte_data <= delay_line[31:24];
                else
                    buffered <= buffered + 3'd1;
            end else begin
                fcs_ok       <= crc == CRC_RESIDUE;
                rx_error     <= error_seen || in_dv;
                runt         <= length < 16'd64;
                frame_length <= length;
            end
        end

endmodule
