// ============================================================================
// parser.v  Header parser, canonical tuple and payload window
// ============================================================================

module parser (
    input  wire         clk,
    input  wire         reset,
    input  wire         frame_start,
    input  wire         byte_valid,
    input  wire [7:0]   byte_data,
    input  wire         frame_end,
    output reg          key_event,
    output reg          key_parity,
    output reg          key_lookup,
    output reg          key_reverse,
    output reg  [103:0] key_tuple,
    output wire [63:0]  key_hash,
    output reg          window_event,
    output reg          window_parity,
    output reg  [15:0]  window_payload_length,
    output reg  [5:0]   window_bytes,
    output reg  [31:0]  window_enable,
    output wire [255:0] window_data
);

    localparam [2:0] ETHER   = 3'd0,
                     VLAN    = 3'd1,
                     IPV4    = 3'd2,
                     L4      = 3'd3,
                     PAYLOAD = 3'd4,
                     DONE    = 3'd5;

    localparam [7:0] PROTO_TCP = 8'd6;
    localparam [7:0] PROTO_UDP = 8'd17;

    function [5:0] window_size;
        input [15:0] length;
        begin
            window_size = (length[15:5] != 11'd0) ? 6'd32 : length[5:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------
    // The byte is registered once more with the few properties the header
    // walk tests, so the walk decisions start from lightly loaded flip-flops.

    reg       in_start;
    reg       in_valid;
    reg       in_end;
    reg [7:0] in_data;
    reg       in_zero;
    reg       in_high_ipv4;
    reg       in_high_vlan;
    reg       in_version_ok;
    reg       in_fragment_zero;
    reg       in_offset_ok;

    always @(posedge clk or posedge reset)
        if (reset) begin
            in_start <= 1'b0;
            in_valid <= 1'b0;
            in_end   <= 1'b0;
        end else begin
            in_start <= frame_start;
            in_valid <= byte_valid;
            in_end   <= frame_end;
        end

    always @(posedge clk) begin
        in_data          <= byte_data;
        in_zero          <= byte_data == 8'h00;
        in_high_ipv4     <= byte_data == 8'h08;
        in_high_vlan     <= byte_data == 8'h81;
        in_version_ok    <= byte_data[7:4] == 4'd4 && byte_data[3:0] >= 4'd5;
        in_fragment_zero <= byte_data[4:0] == 5'd0;
        in_offset_ok     <= byte_data[7:4] >= 4'd5;
    end

    reg [2:0]   state;
    reg [5:0]   count;
    reg         count_zero;
    reg         count_three;
    reg         count_seven;
    reg         count_twelve;
    reg         count_thirteen;
    reg         count_past_twelve;
    reg [5:0]   header_left;
    reg         high_is_ipv4;
    reg         high_is_vlan;
    reg         fragment_high_zero;
    reg [3:0]   ihl;
    reg [15:0]  total_length;
    reg [7:0]   protocol;
    reg         is_tcp;
    reg         is_udp;
    reg [31:0]  source_address;
    reg [31:0]  destination_address;
    reg [15:0]  source_port;
    reg [15:0]  destination_port;
    reg [16:0]  ip_payload_length;
    reg         length_ok;
    reg [15:0]  payload_length;
    reg         tcp_length_due;
    reg [15:0]  tcp_header_bytes;
    reg [15:0]  tcp_payload_length;
    reg [5:0]   window_left;
    reg         window_left_zero;
    reg         header_last;
    reg         payload_window_zero;
    reg         ip_window_zero;
    reg [5:0]   payload_window;
    reg [5:0]   ip_window;
    reg [5:0]   payload_count;
    reg [31:0]  payload_mask;
    reg [255:0] window_store;
    reg         lookup_frame;
    reg         key_sent;
    reg         window_sent;
    reg         tuple_start;
    reg         tuple_delay;
    reg         tuple_valid;
    reg         no_lookup_seen;
    reg         window_due;
    reg         frame_parity;
    reg         claim_parity;
    reg         window_due_parity;

    wire [5:0]  tcp_header_length    = {in_data[7:4], 2'b00};
    wire [15:0] frame_payload_length = is_tcp ? tcp_payload_length : payload_length;

    // the count restarts at each header
    wire count_restart = (state == ETHER && count_thirteen) || (state == VLAN && count_three)
                      || (state == IPV4 && header_last);

    // ------------------------------------------------------------------------
    // Header walk decisions
    // ------------------------------------------------------------------------
    // no_lookup ends the walk with an empty key and window. A frame that ends
    // before its key or window sends them at the end. Both decisions act one
    // cycle later to keep them off the byte path. Every key and window carries
    // the parity of its frame, because it can leave after the next frame has
    // started.

    reg no_lookup;
    reg emit_window;

    always @(*) begin
        no_lookup = 1'b0;

        if (in_end)
            no_lookup = !key_sent;
        else if (in_valid)
            case (state)
                ETHER:
                    if (count_thirteen && !(in_zero && (high_is_ipv4 || high_is_vlan)))
                        no_lookup = 1'b1;
                VLAN:
                    if (count_three && !(in_zero && high_is_ipv4))
                        no_lookup = 1'b1;
                IPV4:
                    if (count_zero && !in_version_ok)
                        no_lookup = 1'b1;
                    else if (count_seven && !(fragment_high_zero && in_zero))
                        no_lookup = 1'b1;
                    else if (header_last && !length_ok)
                        no_lookup = 1'b1;
                default: ;
            endcase

        emit_window = !window_sent
                   && (in_end || no_lookup || (state == PAYLOAD && window_left_zero));
    end

    // ------------------------------------------------------------------------
    // Header walk
    // ------------------------------------------------------------------------
    // The walk state and the flags that gate events keep a reset. Counters,
    // lengths and masks are loaded at the frame start, so they have none.

    always @(posedge clk or posedge reset)
        if (reset) begin
            state          <= DONE;
            lookup_frame   <= 1'b0;
            key_sent       <= 1'b0;
            window_sent    <= 1'b0;
            tuple_start    <= 1'b0;
            tuple_delay    <= 1'b0;
            no_lookup_seen <= 1'b0;
            window_due     <= 1'b0;
            frame_parity   <= 1'b0;
        end else begin
            // a tuple without ports waits a cycle for the address compare
            tuple_start    <= tuple_delay;
            tuple_delay    <= 1'b0;
            no_lookup_seen <= no_lookup;
            window_due     <= emit_window;

            if (emit_window)
                window_sent <= 1'b1;
            if (no_lookup)
                key_sent <= 1'b1;

            if (in_start) begin
                frame_parity <= !frame_parity;
                state        <= ETHER;
                lookup_frame <= 1'b0;
                key_sent     <= 1'b0;
                window_sent  <= 1'b0;
            end else if (in_end || (state == PAYLOAD && window_left_zero)) begin
                state <= DONE;
            end else if (in_valid) begin
                // each state ends the walk itself on the conditions of no_lookup
                case (state)
                    ETHER:
                        if (count_thirteen)
                            state <= !in_zero     ? DONE
                                   : high_is_ipv4 ? IPV4
                                   : high_is_vlan ? VLAN
                                   : DONE;

                    VLAN:
                        if (count_three)
                            state <= (in_zero && high_is_ipv4) ? IPV4 : DONE;

                    IPV4: begin
                        if (count_zero && !in_version_ok)
                            state <= DONE;
                        if (count_seven && !(fragment_high_zero && in_zero))
                            state <= DONE;

                        if (header_last) begin
                            if (!length_ok) begin
                                state <= DONE;
                            end else if (is_tcp || is_udp) begin
                                state <= L4;
                            end else begin
                                state        <= PAYLOAD;
                                tuple_delay  <= 1'b1;
                                lookup_frame <= 1'b1;
                                key_sent     <= 1'b1;
                            end
                        end
                    end

                    L4: begin
                        if (count_three) begin
                            tuple_start  <= 1'b1;
                            lookup_frame <= 1'b1;
                            key_sent     <= 1'b1;
                        end

                        // A data offset below 5 leaves the payload empty
                        if (is_tcp && count_twelve && !in_offset_ok)
                            state <= PAYLOAD;

                        if ((is_udp && count_seven) || (is_tcp && count_past_twelve && header_last))
                            state <= PAYLOAD;
                    end

                    default: ;
                endcase
            end
        end

    // The parity of a no-lookup key is the one seen with no_lookup, which is
    // window_due_parity in the cycle of no_lookup_seen.
    always @(posedge clk) begin
        window_due_parity <= frame_parity;

        // lengths, one register stage behind the fields
        ip_payload_length <= {1'b0, total_length} - {11'd0, ihl, 2'b00};
        length_ok <= !ip_payload_length[16]
                  && ip_payload_length[15:0] >= (is_tcp ? 16'd20 : is_udp ? 16'd8 : 16'd0);
        // window sizes, one register stage behind the lengths
        payload_window      <= window_size(frame_payload_length);
        payload_window_zero <= frame_payload_length == 16'd0;
        ip_window           <= window_size(ip_payload_length[15:0]);
        ip_window_zero      <= ip_payload_length[15:0] == 16'd0;
        if (state == L4) begin
            window_left      <= payload_window;
            window_left_zero <= payload_window_zero;
        end

        // TCP payload length, the cycle after the data offset
        tcp_length_due <= state == L4 && is_tcp && in_valid && !in_end && count_twelve
                       && in_offset_ok;
        tcp_header_bytes <= {10'd0, tcp_header_length};
        if (in_start)
            tcp_payload_length <= 16'd0;
        else if (tcp_length_due)
            tcp_payload_length <= (ip_payload_length[15:0] > tcp_header_bytes)
                                ? ip_payload_length[15:0] - tcp_header_bytes : 16'd0;

        // header_last, window_left_zero and the count flags follow every
        // load of header_left, window_left and count, to keep the compares
        // off the walk decisions. A header length is a multiple of four, so
        // a loaded header_left is never 1.
        if (in_start) begin
            count             <= 6'd0;
            count_zero        <= 1'b1;
            count_three       <= 1'b0;
            count_seven       <= 1'b0;
            count_twelve      <= 1'b0;
            count_thirteen    <= 1'b0;
            count_past_twelve <= 1'b0;
            header_left       <= 6'd0;
            header_last       <= 1'b0;
            payload_length    <= 16'd0;
            window_left       <= 6'd0;
            window_left_zero  <= 1'b1;
            payload_count     <= 6'd0;
            payload_mask      <= 32'd0;
        end else if (!in_end && !(state == PAYLOAD && window_left_zero) && in_valid) begin
            count             <= count_restart ? 6'd0 : count + 6'd1;
            count_zero        <= count_restart || count == 6'd63;
            count_three       <= !count_restart && count == 6'd2;
            count_seven       <= !count_restart && count == 6'd6;
            count_twelve      <= !count_restart && count == 6'd11;
            count_thirteen    <= !count_restart && count_twelve;
            count_past_twelve <= !count_restart && (count_past_twelve || count_twelve)
                              && count != 6'd63;
            if (header_left != 6'd0) begin
                header_left <= header_left - 6'd1;
                header_last <= header_left == 6'd2;
            end

            case (state)
                IPV4: begin
                    if (count_zero) begin
                        header_left <= {in_data[3:0], 2'b00} - 6'd1;
                        header_last <= 1'b0;
                    end

                    if (header_last) begin
                        if (length_ok && is_udp) begin
                            payload_length <= ip_payload_length[15:0] - 16'd8;
                        end else if (length_ok && !is_tcp) begin
                            payload_length   <= ip_payload_length[15:0];
                            window_left      <= ip_window;
                            window_left_zero <= ip_window_zero;
                            claim_parity     <= frame_parity;
                        end
                    end
                end

                L4: begin
                    if (count_three)
                        claim_parity <= frame_parity;
                    if (is_tcp && count_twelve) begin
                        header_left <= tcp_header_length - 6'd13;
                        header_last <= 1'b0;
                    end
                end

                PAYLOAD: begin
                    payload_count                    <= payload_count + 6'd1;
                    window_left                      <= window_left - 6'd1;
                    window_left_zero                 <= window_left == 6'd1;
                    payload_mask[payload_count[4:0]] <= 1'b1;
                end

                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Header fields
    // ------------------------------------------------------------------------
    // Fields are taken by position alone. Those of a frame that ends the walk
    // early are never used. A frame start never comes with a byte, so only
    // the fields that start a frame at zero look at it.

    always @(posedge clk)
        if (in_valid) begin
            case (state)
                ETHER:
                    if (count == 6'd12) begin
                        high_is_ipv4 <= in_high_ipv4;
                        high_is_vlan <= in_high_vlan;
                    end
                VLAN:
                    if (count == 6'd2)
                        high_is_ipv4 <= in_high_ipv4;
                IPV4:
                    case (count)
                        6'd0:  ihl <= in_data[3:0];
                        6'd2:  total_length[15:8] <= in_data;
                        6'd3:  total_length[7:0] <= in_data;
                        6'd6:  fragment_high_zero <= in_fragment_zero;
                        6'd12, 6'd13, 6'd14, 6'd15:
                            source_address <= {source_address[23:0], in_data};
                        6'd16, 6'd17, 6'd18, 6'd19:
                            destination_address <= {destination_address[23:0], in_data};
                        default: ;
                    endcase
                default: ;
            endcase
        end

    always @(posedge clk)
        if (in_start) begin
            protocol         <= 8'd0;
            is_tcp           <= 1'b0;
            is_udp           <= 1'b0;
            source_port      <= 16'd0;
            destination_port <= 16'd0;
        end else if (in_valid) begin
            if (state == IPV4 && count == 6'd9) begin
                protocol <= in_data;
                is_tcp   <= in_data == PROTO_TCP;
                is_udp   <= in_data == PROTO_UDP;
            end
            if (state == L4)
                case (count)
                    6'd0, 6'd1:
                        source_port <= {source_port[7:0], in_data};
                    6'd2, 6'd3:
                        destination_port <= {destination_port[7:0], in_data};
                    default: ;
                endcase
        end

    // ------------------------------------------------------------------------
    // Payload window
    // ------------------------------------------------------------------------

    // Payload bytes are written one cycle late through a one-hot pointer, to
    // keep the 256 store enables off the byte path.
    wire store_byte = state == PAYLOAD && in_valid && !in_end && !in_start
                   && !window_left_zero;

    reg        store_pending;
    reg [7:0]  store_data;
    reg [31:0] store_select;

    always @(posedge clk or posedge reset)
        if (reset)
            store_pending <= 1'b0;
        else
            store_pending <= store_byte;

    always @(posedge clk) begin
        store_data <= in_data;
        if (in_start)
            store_select <= 32'd1;
        else if (store_pending)
            store_select <= {store_select[30:0], 1'b0};
    end

    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : window_byte
            always @(posedge clk)
                if (store_pending && store_select[b])
                    window_store[8*b +: 8] <= store_data;
        end
    endgenerate

    // Bytes past the window are masked by the receiver of the record
    assign window_data = window_store;

    always @(posedge clk or posedge reset)
        if (reset)
            window_event <= 1'b0;
        else
            window_event <= window_due;

    always @(posedge clk)
        if (window_due) begin
            window_parity         <= window_due_parity;
            window_payload_length <= lookup_frame ? frame_payload_length : 16'd0;
            window_bytes          <= lookup_frame ? payload_count : 6'd0;
            window_enable         <= lookup_frame ? payload_mask : 32'd0;
        end

    // ------------------------------------------------------------------------
    // Canonical tuple and hash
    // ------------------------------------------------------------------------
    // The lower {address, port} endpoint goes first. On a tie the source is
    // the lower endpoint.

    // The addresses are compared a cycle ahead, so only the ports are left
    // for the cycle of the tuple.
    reg address_higher;
    reg address_equal;

    always @(posedge clk) begin
        address_higher <= source_address > destination_address;
        address_equal  <= source_address == destination_address;
    end

    wire source_higher = address_higher || (address_equal && source_port > destination_port);
    wire hash_valid;

    // The order is registered before it steers the 104 tuple bits
    reg tuple_order;
    reg tuple_higher;

    always @(posedge clk or posedge reset)
        if (reset) begin
            tuple_order <= 1'b0;
            tuple_valid <= 1'b0;
        end else begin
            tuple_order <= tuple_start;
            tuple_valid <= tuple_order;
        end

    always @(posedge clk) begin
        if (tuple_start)
            tuple_higher <= source_higher;
        if (tuple_order) begin
            key_reverse <= tuple_higher;
            key_tuple   <= tuple_higher
                ? {destination_address, destination_port, source_address, source_port,
                   protocol}
                : {source_address, source_port, destination_address, destination_port,
                   protocol};
        end
    end

    crc64_xz #(.BYTES(13), .GROUPS(4)) tuple_hash (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (tuple_valid),
        .message   (key_tuple),
        .out_valid (hash_valid),
        .crc       (key_hash)
    );

    always @(posedge clk or posedge reset)
        if (reset)
            key_event <= 1'b0;
        else
            key_event <= hash_valid || no_lookup_seen;

    always @(posedge clk)
        if (hash_valid || no_lookup_seen) begin
            key_lookup <= hash_valid;
            key_parity <= hash_valid ? claim_parity : window_due_parity;
        end

endmodule
