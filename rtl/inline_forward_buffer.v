// ============================================================================
// inline_forward_buffer.v  Cut-through buffer and descriptors of one direction
// ============================================================================

module inline_forward_buffer (
    input  wire        rx_clk,
    input  wire        rx_reset,
    input  wire        frame_start,
    input  wire [7:0]  frame_seq,
    input  wire        frame_accepted,
    input  wire [3:0]  frame_lead,
    input  wire        byte_valid,
    input  wire [7:0]  byte_data,
    input  wire        byte_error,
    input  wire        frame_end,
    input  wire        frame_fcs_ok,
    output reg         overflow,

    input  wire        tx_clk,
    input  wire        tx_reset,
    output wire        read_down,
    output reg  [4:0]  started,
    output reg  [4:0]  ended,
    output reg  [13:0] written,
    input  wire [3:0]  start_index,
    output wire [7:0]  start_seq,
    output wire        start_expected,
    output wire [3:0]  start_lead,
    input  wire [3:0]  end_index,
    output wire [13:0] end_address,
    output wire        end_fcs_ok,
    output wire        end_cut,
    input  wire        read_enable,
    input  wire [12:0] read_address,
    output wire [8:0]  read_data,
    input  wire [13:0] read_pointer,
    input  wire [4:0]  retired
);

    localparam [13:0] CAPACITY  = 14'd8192;
    localparam [13:0] ADMIT_MAX = 14'd6144;

    // The used count is registered and compared a cycle later, so room and
    // full act on a count two cycles old, to which up to two bytes may have
    // been added since. Both limits carry that margin. The descriptor count
    // takes the admission of its own cycle, and two frames never start in
    // consecutive cycles, so it needs none.
    localparam [13:0] ROOM_LIMIT = ADMIT_MAX - 14'd2;
    localparam [13:0] FULL_LIMIT = CAPACITY - 14'd3;
    localparam [2:0]  HOLD      = 3'd6;

    function [13:0] gray14;
        input [13:0] value;
        gray14 = value ^ (value >> 1);
    endfunction

    // Compares with a constant are written out as logic, which takes a few
    // LUTs where a carry chain would take seven CCU2C
    function above;
        input [13:0] value;
        input [13:0] limit;
        integer k;
        begin
            above = 1'b0;
            for (k = 0; k < 14; k = k + 1)
                above = limit[k] ? value[k] && above : value[k] || above;
        end
    endfunction

    function [4:0] gray5;
        input [4:0] value;
        gray5 = value ^ (value >> 1);
    endfunction

    function [13:0] binary14;
        input [13:0] gray;
        integer k;
        begin
            binary14[13] = gray[13];
            for (k = 12; k >= 0; k = k - 1)
                binary14[k] = binary14[k + 1] ^ gray[k];
        end
    endfunction

    function [4:0] binary5;
        input [4:0] gray;
        integer k;
        begin
            binary5[4] = gray[4];
            for (k = 3; k >= 0; k = k - 1)
                binary5[k] = binary5[k + 1] ^ gray[k];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Local resets
    // ------------------------------------------------------------------------

    reg write_reset;
    reg read_reset;

    (* keep *)
    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset)
            write_reset <= 1'b1;
        else
            write_reset <= 1'b0;

    (* keep *)
    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset)
            read_reset <= 1'b1;
        else
            read_reset <= 1'b0;

    // ------------------------------------------------------------------------
    // Reset handshake
    // ------------------------------------------------------------------------
    // The same protocol as async_fifo: a side clears its pointers only while
    // the other side is known to be down, so no Gray value jumps while it is
    // sampled.

    reg  write_request;
    reg  write_acknowledge;
    reg  write_cleared;
    reg  read_request;
    reg  read_acknowledge;
    reg  read_cleared;
    wire read_request_seen;
    wire read_acknowledge_seen;
    wire write_request_seen;
    wire write_acknowledge_seen;

    sync_bits #(.WIDTH(2)) write_handshake_sync (
        .clk      (rx_clk),
        .reset    (write_reset),
        .data_in  ({read_request, read_acknowledge}),
        .data_out ({read_request_seen, read_acknowledge_seen})
    );

    sync_bits #(.WIDTH(2)) read_handshake_sync (
        .clk      (tx_clk),
        .reset    (read_reset),
        .data_in  ({write_request, write_acknowledge}),
        .data_out ({write_request_seen, write_acknowledge_seen})
    );

    always @(posedge rx_clk or posedge write_reset)
        if (write_reset) begin
            write_request     <= 1'b1;
            write_acknowledge <= 1'b0;
            write_cleared     <= 1'b0;
        end else begin
            if (write_cleared && read_acknowledge_seen)
                write_request <= 1'b0;
            write_acknowledge <= read_request_seen;
            write_cleared     <= write_request && read_acknowledge_seen;
        end

    always @(posedge tx_clk or posedge read_reset)
        if (read_reset) begin
            read_request     <= 1'b1;
            read_acknowledge <= 1'b0;
            read_cleared     <= 1'b0;
        end else begin
            if (read_cleared && write_acknowledge_seen)
                read_request <= 1'b0;
            read_acknowledge <= write_request_seen;
            read_cleared     <= read_request && write_acknowledge_seen;
        end

    wire write_clear = (write_request && read_acknowledge_seen) || read_request_seen;
    wire read_clear  = (read_request && write_acknowledge_seen) || write_request_seen;
    wire write_down  = write_request || read_acknowledge_seen || read_request_seen || write_acknowledge;

    assign read_down = read_request || write_acknowledge_seen || write_request_seen || read_acknowledge;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    reg  [13:0] write_pointer;
    wire        store;

    inline_forward_ram storage (
        .write_clk     (rx_clk),
        .write_enable  (store),
        .write_address (write_pointer[12:0]),
        .write_data    ({byte_error, byte_data}),
        .read_clk      (tx_clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // ------------------------------------------------------------------------
    // Descriptors
    // ------------------------------------------------------------------------
    // Start fields are written when a frame is admitted and end fields when
    // it ends, each before its count moves. The transmit side reads them
    // asynchronously once the count has crossed.

    (* ram_style = "distributed" *)
    reg [12:0] start_memory [0:15];
    (* ram_style = "distributed" *)
    reg [15:0] end_memory [0:15];

    wire [12:0] start_word = start_memory[start_index];
    wire [15:0] end_word   = end_memory[end_index];

    assign start_seq      = start_word[12:5];
    assign start_expected = start_word[4];
    assign start_lead     = start_word[3:0];
    assign end_address    = end_word[15:2];
    assign end_fcs_ok     = end_word[1];
    assign end_cut        = end_word[0];

    // ------------------------------------------------------------------------
    // Write side (rx_clk)
    // ------------------------------------------------------------------------
    // A frame is admitted when, at its start, at least 2,048 bytes and one
    // descriptor are free. The down state of the crossing is taken a cycle
    // late, as in rx_port, while the pointers are still cleared under the
    // handshake itself.
    //
    // The published write pointer trails the write pointer by lag bytes and
    // moves by at most one a cycle. It passes the end of a frame no earlier
    // than eight edges after that frame's end count has moved, so with both
    // crossings inside their 7 ns skew bound the read side always sees a
    // frame's end before any byte behind it.

    reg  [13:0] read_publish;
    reg  [13:0] read_publish_gray;
    reg  [4:0]  retired_gray;
    reg  [4:0]  start_count;
    reg  [4:0]  start_gray;
    reg  [4:0]  end_count;
    reg  [4:0]  end_gray;
    reg  [13:0] publish_ahead;
    reg  [13:0] publish_gray;
    reg  [13:0] publish_gray_next;
    reg  [3:0]  lag;
    reg  [3:0]  to_boundary;
    reg  [2:0]  hold;
    reg         publish;
    reg         stored;
    reg         closed;
    reg         down;
    reg         writing;
    reg         writing_whole;
    reg         room;
    reg         full;
    reg  [13:0] read_seen;
    reg  [4:0]  retired_seen;
    reg  [13:0] used;
    reg  [4:0]  open_frames;
    wire [13:0] read_gray_seen;
    wire [4:0]  retired_gray_seen;

    sync_bits #(.WIDTH(19)) read_pointer_sync (
        .clk      (rx_clk),
        .reset    (write_reset),
        .data_in  ({read_publish_gray, retired_gray}),
        .data_out ({read_gray_seen, retired_gray_seen})
    );

    wire        admit         = frame_start && !down && room;
    wire        storing       = admit || (writing && writing_whole && !frame_start);
    wire        lost          = byte_valid && storing && full;
    wire        close         = frame_end && writing && !down;
    wire [13:0] publish_after = publish_ahead + 14'd1;

    // The next cycle's publish decision, taken from the counts as they will
    // be after this cycle. Lag takes each store a cycle late and the hold
    // starts a cycle after the end, which still stops the next frame's first
    // byte, as that byte reaches lag two cycles after the end at the earliest.
    wire [3:0]  lag_next      = lag + {3'd0, stored} - {3'd0, publish};
    wire [3:0]  boundary_next = closed ? lag - {3'd0, publish}
                              : to_boundary - {3'd0, publish && to_boundary != 4'd0};
    wire [2:0]  hold_next     = closed ? HOLD : hold - {2'd0, hold != 3'd0};

    assign store = byte_valid && storing && !full && !down;

    always @(posedge rx_clk) begin
        if (admit)
            start_memory[start_count[3:0]] <= {frame_seq, frame_accepted, frame_lead};
        if (close)
            end_memory[end_count[3:0]] <= {write_pointer, frame_fcs_ok, !writing_whole};
    end

    always @(posedge rx_clk)
        if (write_clear) begin
            write_pointer     <= 14'd0;
            publish_ahead     <= 14'd1;
            publish_gray      <= 14'd0;
            publish_gray_next <= gray14(14'd1);
            start_count       <= 5'd0;
            start_gray        <= 5'd0;
            end_count         <= 5'd0;
            end_gray          <= 5'd0;
        end else begin
            if (store)
                write_pointer <= write_pointer + 14'd1;
            // The Gray value one step ahead is kept ready, so a step only
            // loads registers
            if (publish) begin
                publish_ahead     <= publish_after;
                publish_gray      <= publish_gray_next;
                publish_gray_next <= gray14(publish_after);
            end
            if (admit) begin
                start_count <= start_count + 5'd1;
                start_gray  <= gray5(start_count + 5'd1);
            end
            if (close) begin
                end_count <= end_count + 5'd1;
                end_gray  <= gray5(end_count + 5'd1);
            end
        end

    // A frame keeps writing_whole until a byte is lost. Its later bytes are
    // then discarded, and the transmit side ends it with TX_ER.
    always @(posedge rx_clk or posedge write_reset)
        if (write_reset) begin
            read_seen     <= 14'd0;
            retired_seen  <= 5'd0;
            down          <= 1'b1;
            used          <= 14'd0;
            open_frames   <= 5'd0;
            writing       <= 1'b0;
            writing_whole <= 1'b0;
            room          <= 1'b0;
            full          <= 1'b0;
            lag           <= 4'd0;
            to_boundary   <= 4'd0;
            hold          <= 3'd0;
            publish       <= 1'b0;
            stored        <= 1'b0;
            closed        <= 1'b0;
            overflow      <= 1'b0;
        end else begin
            down   <= write_down;
            stored <= store;
            closed <= close;

            // Publication stops while the crossing is down, and the pointers
            // are cleared only then
            if (down) begin
                lag         <= 4'd0;
                to_boundary <= 4'd0;
                hold        <= 3'd0;
                publish     <= 1'b0;
            end else begin
                lag         <= lag_next;
                to_boundary <= boundary_next;
                hold        <= hold_next;
                publish     <= lag_next != 4'd0 && !(boundary_next == 4'd0 && hold_next != 3'd0);
            end

            used        <= write_pointer - read_seen;
            open_frames <= start_count + {4'd0, admit} - retired_seen;

            if (down) begin
                read_seen     <= 14'd0;
                retired_seen  <= 5'd0;
                writing       <= 1'b0;
                writing_whole <= 1'b0;
                room          <= 1'b0;
                full          <= 1'b0;
                overflow      <= frame_start;
            end else begin
                read_seen    <= binary14(read_gray_seen);
                retired_seen <= binary5(retired_gray_seen);
                room         <= !above(used, ROOM_LIMIT) && open_frames != 5'd16;
                full         <= above(used, FULL_LIMIT - 14'd1);
                overflow     <= (frame_start && !room) || lost;

                if (admit) begin
                    writing       <= 1'b1;
                    writing_whole <= 1'b1;
                end else if (frame_start || close) begin
                    writing <= 1'b0;
                end
                if (lost)
                    writing_whole <= 1'b0;

            end
        end

    // ------------------------------------------------------------------------
    // Read side (tx_clk)
    // ------------------------------------------------------------------------
    // The read pointer handed back is stepped by one a cycle towards the
    // queue's own, which jumps when a frame is discarded. It therefore lags
    // while bytes are discarded and catches up in every gap, which only makes
    // the admission check cautious.

    wire [13:0] written_gray_seen;
    wire [4:0]  started_gray_seen;
    wire [4:0]  ended_gray_seen;
    wire [13:0] read_publish_next = read_publish + 14'd1;

    sync_bits #(.WIDTH(24)) write_pointer_sync (
        .clk      (tx_clk),
        .reset    (read_reset),
        .data_in  ({publish_gray, start_gray, end_gray}),
        .data_out ({written_gray_seen, started_gray_seen, ended_gray_seen})
    );

    always @(posedge tx_clk)
        if (read_clear) begin
            read_publish      <= 14'd0;
            read_publish_gray <= 14'd0;
            retired_gray      <= 5'd0;
        end else if (!read_down) begin
            if (read_publish != read_pointer) begin
                read_publish      <= read_publish_next;
                read_publish_gray <= gray14(read_publish_next);
            end
            retired_gray <= gray5(retired);
        end

    always @(posedge tx_clk or posedge read_reset)
        if (read_reset) begin
            written <= 14'd0;
            started <= 5'd0;
            ended   <= 5'd0;
        end else if (read_down) begin
            written <= 14'd0;
            started <= 5'd0;
            ended   <= 5'd0;
        end else begin
            written <= binary14(written_gray_seen);
            started <= binary5(started_gray_seen);
            ended   <= binary5(ended_gray_seen);
        end

endmodule
