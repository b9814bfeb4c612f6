// ============================================================================
// rx_port.v  Receive port, RGMII to key, window and tail records
// ============================================================================

module rx_port (
    input  wire         rx_clk,
    input  wire         rx_reset,
    input  wire [3:0]   rgmii_rxd,
    input  wire         rgmii_rx_ctl,
    input  wire         core_clk,
    input  wire         core_reset,
    output wire         key_valid,
    input  wire         key_ready,
    output wire [177:0] key_data,
    output wire         window_valid,
    input  wire         window_ready,
    output wire [285:0] window_data,
    output wire         tail_valid,
    input  wire         tail_ready,
    output wire [26:0]  tail_data,
    output wire         port_down,
    output wire [15:0]  drop_count,
    output wire         rx_active,
    output reg          forward_start,
    output reg  [7:0]   forward_seq,
    output reg          forward_accepted,
    output reg  [3:0]   forward_lead,
    output reg          forward_valid,
    output reg  [7:0]   forward_data,
    output reg          forward_error,
    output reg          forward_end,
    output reg          forward_fcs_ok
);

    localparam [9:0] FRAME_WORDS = 10'd14;

    localparam [1:0] KEY    = 2'd0,
                     WINDOW = 2'd1,
                     TAIL   = 2'd2;

    // ------------------------------------------------------------------------
    // Local resets
    // ------------------------------------------------------------------------
    // Each sub-block takes its own copy of its domain reset, asserted with it
    // and released one clock later. All copies are one register deep, so the
    // MAC, parser, writer and FIFO of a domain leave reset on the same edge
    // and agree on the parity of the first frame. Synthesis must not merge
    // the copies.

    reg mac_reset;
    reg parser_reset;
    reg writer_reset;
    reg fifo_write_reset;
    reg fifo_read_reset;
    reg split_reset;
    reg drop_reset;
    reg forward_reset;

    (* keep *)
    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset)
            mac_reset <= 1'b1;
        else
            mac_reset <= 1'b0;

    (* keep *)
    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset)
            parser_reset <= 1'b1;
        else
            parser_reset <= 1'b0;

    (* keep *)
    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset)
            writer_reset <= 1'b1;
        else
            writer_reset <= 1'b0;

    (* keep *)
    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset)
            fifo_write_reset <= 1'b1;
        else
            fifo_write_reset <= 1'b0;

    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            fifo_read_reset <= 1'b1;
        else
            fifo_read_reset <= 1'b0;

    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            split_reset <= 1'b1;
        else
            split_reset <= 1'b0;

    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            drop_reset <= 1'b1;
        else
            drop_reset <= 1'b0;

    (* keep *)
    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset)
            forward_reset <= 1'b1;
        else
            forward_reset <= 1'b0;

    // ------------------------------------------------------------------------
    // Capture, MAC and parser
    // ------------------------------------------------------------------------

    wire         rx_dv;
    wire         rx_er;
    wire [7:0]   rx_data;
    wire         frame_start;
    wire         byte_valid;
    wire [7:0]   byte_data;
    wire         frame_end;
    wire         fcs_ok;
    wire         rx_error;
    wire         runt;
    wire [15:0]  frame_length;
    wire         key_event;
    wire         key_parity;
    wire         key_lookup;
    wire         key_reverse;
    wire [103:0] key_tuple;
    wire [63:0]  key_hash;
    wire         window_event;
    wire         window_parity;
    wire [15:0]  window_payload_length;
    wire [5:0]   window_bytes;
    wire [31:0]  window_enable;
    wire [255:0] window_store;

    rgmii_rx capture (
        .rx_clk       (rx_clk),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rx_dv        (rx_dv),
        .rx_er        (rx_er),
        .rx_data      (rx_data),
        .rx_active    (rx_active)
    );

    rx_mac mac (
        .clk          (rx_clk),
        .reset        (mac_reset),
        .rx_dv        (rx_dv),
        .rx_er        (rx_er),
        .rx_data      (rx_data),
        .frame_start  (frame_start),
        .byte_valid   (byte_valid),
        .byte_data    (byte_data),
        .frame_end    (frame_end),
        .fcs_ok       (fcs_ok),
        .rx_error     (rx_error),
        .runt         (runt),
        .frame_length (frame_length)
    );

    parser parse (
        .clk                   (rx_clk),
        .reset                 (parser_reset),
        .frame_start           (frame_start),
        .byte_valid            (byte_valid),
        .byte_data             (byte_data),
        .frame_end             (frame_end),
        .key_event             (key_event),
        .key_parity            (key_parity),
        .key_lookup            (key_lookup),
        .key_reverse           (key_reverse),
        .key_tuple             (key_tuple),
        .key_hash              (key_hash),
        .window_event          (window_event),
        .window_parity         (window_parity),
        .window_payload_length (window_payload_length),
        .window_bytes          (window_bytes),
        .window_enable         (window_enable),
        .window_data           (window_store)
    );

    // ------------------------------------------------------------------------
    // Record FIFO
    // ------------------------------------------------------------------------

    wire        write_valid;
    wire        write_ready;
    wire [35:0] write_data;
    wire        write_down;
    wire [9:0]  write_free;
    wire        read_valid;
    wire        read_ready;
    wire [35:0] read_data;
    wire        read_down;

    async_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) records (
        .write_clk   (rx_clk),
        .write_reset (fifo_write_reset),
        .write_valid (write_valid),
        .write_ready (write_ready),
        .write_data  (write_data),
        .write_down  (write_down),
        .write_free  (write_free),
        .read_clk    (core_clk),
        .read_reset  (fifo_read_reset),
        .read_valid  (read_valid),
        .read_ready  (read_ready),
        .read_data   (read_data),
        .read_down   (read_down)
    );

    // ------------------------------------------------------------------------
    // Intake and record writer (rx_clk)
    // ------------------------------------------------------------------------
    // A frame is taken only when the FIFO has room for its 14 words on top of
    // the words already promised to earlier frames, so the writer never waits
    // (needed counts both and releases a written word a cycle late). A key or
    // window can leave the parser after the next frame has started, so the
    // intake decision and sequence number of the last two frames are kept by
    // frame parity. Records wait in two-entry queues that hold what the parser
    // may overwrite, and a frame is also refused while two older frames still
    // have records waiting, which only a burst of fragments can cause.

    reg  [9:0]   needed;
    reg          room;
    reg  [1:0]   frames_open;
    reg          start_parity;
    reg  [1:0]   owner_accepted;
    reg  [7:0]   owner_seq [0:1];
    reg  [7:0]   next_seq;
    reg  [1:0]   phase;
    reg  [287:0] record_hold;
    reg  [3:0]   words_left;

    // key queue: {lookup, seq}
    (* ram_style = "logic" *)
    reg  [8:0]   key_entry [0:1];
    reg          key_head;
    reg          key_tail;
    reg  [1:0]   key_count;

    // window queue: {seq, payload_length, window_bytes, byte enables}
    (* ram_style = "logic" *)
    reg  [61:0]  window_entry [0:1];
    reg          window_head;
    reg          window_tail;
    reg  [1:0]   window_count;

    // tail queue: {seq, fcs_ok, rx_error, runt, frame_length}
    (* ram_style = "logic" *)
    reg  [26:0]  tail_entry [0:1];
    reg          tail_head;
    reg          tail_tail;
    reg  [1:0]   tail_count;

    reg          fifo_down;
    reg          word_taken;

    // Intake looks at the registered FIFO state. A frame that starts in the
    // first cycle of a FIFO reset may be taken and is then abandoned with
    // the others, as the FIFO refuses every word while it is down.
    wire accept     = frame_start && room && !fifo_down && frames_open != 2'd2;
    wire write_take = write_valid && write_ready;

    wire [9:0] needed_accept = needed + FRAME_WORDS;
    wire [9:0] needed_both   = needed + (FRAME_WORDS - 10'd1);
    wire [9:0] needed_take   = needed - 10'd1;

    wire key_push    = key_event && owner_accepted[key_parity];
    wire window_push = window_event && owner_accepted[window_parity];
    wire tail_push   = frame_end && owner_accepted[start_parity];
    wire load        = words_left == 4'd0;
    wire key_pop     = load && phase == KEY && key_count != 2'd0;
    wire window_pop  = load && phase == WINDOW && window_count != 2'd0;
    wire tail_pop    = load && phase == TAIL && tail_count != 2'd0;

    wire [8:0]   key_head_entry    = key_entry[key_head];
    wire [61:0]  window_head_entry = window_entry[window_head];
    reg  [255:0] window_masked;
    integer      j;

    always @(*)
        for (j = 0; j < 32; j = j + 1)
            window_masked[8*j +: 8] = window_store[8*j +: 8] & {8{window_head_entry[j]}};

    // A lookup key takes its tuple and hash from the parser, which keeps them
    // until the next lookup frame reaches its ports. The fields of a key
    // without lookup are cleared word by word on the way out.
    wire [179:0] key_record = {2'b00, key_head_entry[7:0], key_head_entry[8],
                               key_reverse, key_tuple, key_hash};
    wire [287:0] window_record = {2'b00, window_head_entry[61:32], window_masked};
    wire [35:0]  tail_record   = {9'd0, tail_entry[tail_head]};

    // Each record is loaded whole and its words are picked in turn by a
    // one-hot select into a two-word buffer in front of the FIFO. The buffer
    // fills from its own count, so write_ready only moves its head.
    reg [35:0] stage_first;
    reg [35:0] stage_second;
    reg        stage_head;
    reg        stage_tail;
    reg [1:0]  stage_count;
    reg [7:0]  word_select;
    reg        hold_clear;
    reg [35:0] hold_word;
    integer    w;

    wire stage_fill = stage_count != 2'd2 && words_left != 4'd0;

    always @(*) begin
        hold_word = 36'd0;
        for (w = 0; w < 8; w = w + 1)
            hold_word = hold_word | (record_hold[287 - 36 * w -: 36] & {36{word_select[w]}});
        if (hold_clear)
            hold_word = hold_word & (word_select[0] ? 36'hFFE000000 : 36'h0);
    end

    assign write_valid = stage_count != 2'd0;
    assign write_data  = stage_head ? stage_second : stage_first;

    always @(posedge rx_clk) begin
        if (stage_fill && !stage_tail)
            stage_first <= hold_word;
        if (stage_fill && stage_tail)
            stage_second <= hold_word;

        if (load) begin
            word_select <= 8'd1;
            hold_clear  <= phase == KEY && !key_head_entry[8];
            case (phase)
                KEY:     record_hold <= {key_record, 108'd0};
                WINDOW:  record_hold <= window_record;
                default: record_hold <= {tail_record, 252'd0};
            endcase
        end else if (stage_fill) begin
            word_select <= {word_select[6:0], 1'b0};
        end
    end

    always @(posedge rx_clk) begin
        if (key_push)
            key_entry[key_tail] <= {key_lookup, owner_seq[key_parity]};
        if (window_push)
            window_entry[window_tail] <= {owner_seq[window_parity], window_payload_length,
                                          window_bytes, window_enable};
        if (tail_push)
            tail_entry[tail_tail] <= {owner_seq[start_parity], fcs_ok, rx_error, runt,
                                      frame_length};
        if (frame_start && !fifo_down)
            owner_seq[!start_parity] <= next_seq;
    end

    always @(posedge rx_clk or posedge writer_reset)
        if (writer_reset) begin
            needed         <= FRAME_WORDS;
            room           <= 1'b0;
            fifo_down      <= 1'b1;
            word_taken     <= 1'b0;
            frames_open    <= 2'd0;
            start_parity   <= 1'b0;
            owner_accepted <= 2'b00;
            next_seq       <= 8'd0;
            phase          <= KEY;
            words_left     <= 4'd0;
            stage_head     <= 1'b0;
            stage_tail     <= 1'b0;
            stage_count    <= 2'd0;
            key_head       <= 1'b0;
            key_tail       <= 1'b0;
            key_count      <= 2'd0;
            window_head    <= 1'b0;
            window_tail    <= 1'b0;
            window_count   <= 2'd0;
            tail_head      <= 1'b0;
            tail_tail      <= 1'b0;
            tail_count     <= 2'd0;
        end else begin
            room       <= write_free >= needed;
            fifo_down  <= write_down;
            word_taken <= write_take;

            // A FIFO reset abandons every frame in progress. Intake already
            // stops on write_down itself, and the writer has nothing taken
            // while the FIFO is down, so clearing a cycle later is safe.
            if (fifo_down) begin
                // The parser counts every frame start in its parity, so this
                // one must too, or the tails fall a frame out of step.
                if (frame_start)
                    start_parity <= !start_parity;
                needed         <= FRAME_WORDS;
                frames_open    <= 2'd0;
                owner_accepted <= 2'b00;
                phase          <= KEY;
                words_left     <= 4'd0;
                stage_head     <= 1'b0;
                stage_tail     <= 1'b0;
                stage_count    <= 2'd0;
                key_head       <= 1'b0;
                key_tail       <= 1'b0;
                key_count      <= 2'd0;
                window_head    <= 1'b0;
                window_tail    <= 1'b0;
                window_count   <= 2'd0;
                tail_head      <= 1'b0;
                tail_tail      <= 1'b0;
                tail_count     <= 2'd0;
            end else begin
                needed <= accept ? (word_taken ? needed_both : needed_accept)
                                 : (word_taken ? needed_take : needed);
                frames_open <= frames_open + {1'b0, accept} - {1'b0, tail_pop};

                if (frame_start) begin
                    start_parity                  <= !start_parity;
                    owner_accepted[!start_parity] <= accept;
                end
                if (accept)
                    next_seq <= next_seq + 8'd1;

                if (key_push)
                    key_tail <= !key_tail;
                if (key_pop)
                    key_head <= !key_head;
                key_count <= key_count + {1'b0, key_push} - {1'b0, key_pop};

                if (window_push)
                    window_tail <= !window_tail;
                if (window_pop)
                    window_head <= !window_head;
                window_count <= window_count + {1'b0, window_push} - {1'b0, window_pop};

                if (tail_push)
                    tail_tail <= !tail_tail;
                if (tail_pop)
                    tail_head <= !tail_head;
                tail_count <= tail_count + {1'b0, tail_push} - {1'b0, tail_pop};

                if (stage_fill)
                    stage_tail <= !stage_tail;
                if (write_take)
                    stage_head <= !stage_head;
                stage_count <= stage_count + {1'b0, stage_fill} - {1'b0, write_take};
                if (stage_fill)
                    words_left <= words_left - 4'd1;
                if (key_pop) begin
                    phase      <= WINDOW;
                    words_left <= 4'd5;
                end
                if (window_pop) begin
                    phase      <= TAIL;
                    words_left <= 4'd8;
                end
                if (tail_pop) begin
                    phase      <= KEY;
                    words_left <= 4'd1;
                end
            end
        end

    // ------------------------------------------------------------------------
    // Intake drop counter
    // ------------------------------------------------------------------------
    // The count runs on through receive resets, so its Gray code never jumps
    // by more than one bit while the core side samples it.

    reg         dropped;
    reg  [15:0] drop_binary;
    reg  [15:0] drop_gray;
    wire [15:0] drop_next = drop_binary + 16'd1;

    initial begin
        dropped     = 1'b0;
        drop_binary = 16'd0;
        drop_gray   = 16'd0;
    end

    always @(posedge rx_clk) begin
        dropped <= frame_start && !accept;
        if (dropped) begin
            drop_binary <= drop_next;
            drop_gray   <= drop_next ^ (drop_next >> 1);
        end
    end

    // ------------------------------------------------------------------------
    // Forwarding stream (rx_clk)
    // ------------------------------------------------------------------------
    // The inline buffer takes every byte from the destination address through
    // the FCS, four bytes ahead of the parser. The MAC input stage and its
    // framing are copied here, so a byte is valid exactly where the MAC counts
    // it. The sequence number and intake decision are those of the frame's
    // key record.

    reg        copy_dv;
    reg        copy_er;
    reg [7:0]  copy_data;
    reg        copy_open;
    reg [15:0] copy_length;
    reg        copy_limit;
    reg [3:0]  copy_lead;

    wire        copy_frame   = frame_start || copy_open;
    wire [15:0] copy_count   = frame_start ? 16'd0 : copy_length;
    wire        copy_advance = copy_frame && copy_dv && !(copy_limit && !frame_start);

    always @(posedge rx_clk) begin
        copy_er   <= rx_er;
        copy_data <= rx_data;
        if (copy_advance) begin
            copy_length <= copy_count + 16'd1;
            copy_limit  <= copy_count == 16'hFFFE;
        end

        forward_data  <= copy_data;
        forward_error <= copy_er;
        if (frame_start) begin
            forward_seq      <= next_seq;
            forward_accepted <= accept;
            forward_lead     <= copy_lead;
        end
        if (frame_end)
            forward_fcs_ok <= fcs_ok;
    end

    // Lead counts the RX_DV cycles in front of the first byte (preamble and
    // start delimiter), up to 15
    always @(posedge rx_clk or posedge forward_reset)
        if (forward_reset) begin
            copy_dv       <= 1'b0;
            copy_open     <= 1'b0;
            copy_lead     <= 4'd0;
            forward_start <= 1'b0;
            forward_valid <= 1'b0;
            forward_end   <= 1'b0;
        end else begin
            copy_dv   <= rx_dv;
            copy_open <= copy_advance;
            if (!copy_dv)
                copy_lead <= 4'd0;
            else if (!copy_frame && copy_lead != 4'hF)
                copy_lead <= copy_lead + 4'd1;
            forward_start <= frame_start;
            forward_valid <= copy_advance;
            forward_end   <= frame_end;
        end

    // ------------------------------------------------------------------------
    // Record split (core_clk)
    // ------------------------------------------------------------------------
    // Words 0-4 of a frame are the key, 5-12 the window and 13 the tail. A
    // word waits until the output register of its record is free. A two-word
    // buffer in front keeps the FIFO's read_ready off the output handshakes.

    reg [35:0]  buffer_first;
    reg [35:0]  buffer_second;
    reg         buffer_head;
    reg         buffer_tail;
    reg [1:0]   buffer_count;
    reg [3:0]   read_index;
    reg [177:0] key_shift;
    reg [285:0] window_shift;
    reg [26:0]  tail_hold;
    reg         key_full;
    reg         window_full;
    reg         tail_full;

    wire [35:0] word      = buffer_head ? buffer_second : buffer_first;
    wire        to_key    = read_index <= 4'd4;
    wire        to_window = !to_key && read_index <= 4'd12;
    wire        free      = to_key ? !key_full : to_window ? !window_full : !tail_full;
    wire        push      = read_valid && read_ready;
    wire        pop       = buffer_count != 2'd0 && free;

    assign read_ready = buffer_count != 2'd2;

    always @(posedge core_clk) begin
        if (push && !buffer_tail)
            buffer_first <= read_data;
        if (push && buffer_tail)
            buffer_second <= read_data;
        if (pop && to_key)
            key_shift <= {key_shift[141:0], word};
        if (pop && to_window)
            window_shift <= {window_shift[249:0], word};
        if (pop && !to_key && !to_window)
            tail_hold <= word[26:0];
    end

    always @(posedge core_clk or posedge split_reset)
        if (split_reset) begin
            buffer_head  <= 1'b0;
            buffer_tail  <= 1'b0;
            buffer_count <= 2'd0;
            read_index   <= 4'd0;
            key_full     <= 1'b0;
            window_full  <= 1'b0;
            tail_full    <= 1'b0;
        end else if (read_down) begin
            buffer_head  <= 1'b0;
            buffer_tail  <= 1'b0;
            buffer_count <= 2'd0;
            read_index   <= 4'd0;
            key_full     <= 1'b0;
            window_full  <= 1'b0;
            tail_full    <= 1'b0;
        end else begin
            if (push)
                buffer_tail <= !buffer_tail;
            if (pop)
                buffer_head <= !buffer_head;
            buffer_count <= buffer_count + {1'b0, push} - {1'b0, pop};

            if (key_ready)
                key_full <= 1'b0;
            if (window_ready)
                window_full <= 1'b0;
            if (tail_ready)
                tail_full <= 1'b0;

            if (pop) begin
                read_index <= (read_index == 4'd13) ? 4'd0 : read_index + 4'd1;
                if (read_index == 4'd4)
                    key_full <= 1'b1;
                if (read_index == 4'd12)
                    window_full <= 1'b1;
                if (read_index == 4'd13)
                    tail_full <= 1'b1;
            end
        end

    assign key_valid    = key_full && !read_down;
    assign key_data     = key_shift;
    assign window_valid = window_full && !read_down;
    assign window_data  = window_shift;
    assign tail_valid   = tail_full && !read_down;
    assign tail_data    = tail_hold;
    assign port_down    = read_down;

    // ------------------------------------------------------------------------
    // Drop count to core_clk
    // ------------------------------------------------------------------------

    wire [15:0] drop_gray_seen;
    reg  [15:0] drop_core;
    integer     i;

    sync_bits #(.WIDTH(16)) drop_sync (
        .clk      (core_clk),
        .reset    (drop_reset),
        .data_in  (drop_gray),
        .data_out (drop_gray_seen)
    );

    reg [15:0] drop_decoded;

    always @(*) begin
        drop_decoded[15] = drop_gray_seen[15];
        for (i = 14; i >= 0; i = i - 1)
            drop_decoded[i] = drop_decoded[i + 1] ^ drop_gray_seen[i];
    end

    always @(posedge core_clk or posedge drop_reset)
        if (drop_reset)
            drop_core <= 16'd0;
        else
            drop_core <= drop_decoded;

    assign drop_count = drop_core;

endmodule
