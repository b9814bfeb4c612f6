// ============================================================================
// inline_forward_queue.v  Frame queue, verdict match and reader of one direction
// ============================================================================

module inline_forward_queue #(
    parameter       DIRECTION = 0,
    parameter [9:0] DEADLINE  = 10'd223
) (
    input  wire        tx_clk,
    input  wire        tx_reset,
    input  wire [9:0]  now,

    input  wire        read_down,
    input  wire [4:0]  started,
    input  wire [4:0]  ended,
    input  wire [13:0] written,
    output wire [3:0]  start_index,
    input  wire [7:0]  start_seq,
    input  wire        start_expected,
    input  wire [3:0]  start_lead,
    output wire [3:0]  end_index,
    input  wire [13:0] end_address,
    input  wire        end_fcs_ok,
    input  wire        end_cut,
    output reg         read_enable,
    output reg  [12:0] read_address,
    output reg  [13:0] read_pointer,
    output reg  [4:0]  retired,

    input  wire        verdict_take,
    input  wire [19:0] verdict_word,

    output reg         frame_start,
    output reg         frame_remark,
    output reg  [5:0]  frame_dscp,
    output reg         frame_long_plain,
    output reg         frame_long_tagged,
    output reg         symbol_data,
    output reg         symbol_error,
    output reg         symbol_fcs,
    output reg  [1:0]  symbol_fcs_index,
    output reg         symbol_fcs_bad,
    output reg         symbol_last,

    output reg         dropped,
    output reg         late,
    output reg         underrun,
    output reg         short_gap,
    output reg         stray,
    output reg         retire_pulse,
    output reg         head_wait
);

    localparam [1:0] DROP   = 2'd1,
                     REMARK = 2'd2;

    localparam [1:0] IDLE    = 2'd0,
                     LEAD    = 2'd1,
                     DATA    = 2'd2,
                     DISCARD = 2'd3;

    localparam [13:0] START_BYTES = 14'd16;
    localparam [13:0] HIGH_WATER  = 14'd200;

    // Wire gaps of 12 and 8 bytes. The reader counts from the cycle after
    // its last symbol, so the counts carry the reader-to-pin pipeline.
    localparam [4:0] GAP_LONG  = 5'd16;
    localparam [4:0] GAP_SHORT = 5'd12;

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
    // Verdicts
    // ------------------------------------------------------------------------
    // A FIFO word {port, seq, hit, policy entry} is registered here when it
    // belongs to this direction, with whether it names the head frame. The
    // action is pass unless the verdict was a hit.

    localparam [2:0] PORT = DIRECTION;

    reg  [7:0] head_seq;
    reg        verdict_valid;
    reg        verdict_head;
    reg  [7:0] verdict_seq;
    reg  [1:0] verdict_action;
    reg  [5:0] verdict_dscp;

    wire mine = verdict_take && verdict_word[19:17] == PORT;

    always @(posedge tx_clk or posedge reset)
        if (reset) begin
            verdict_valid <= 1'b0;
            verdict_head  <= 1'b0;
        end else begin
            verdict_valid <= mine;
            verdict_head  <= mine && verdict_word[16:9] == head_seq;
        end

    // Loaded only with this direction's words, which also keeps synthesis
    // from merging the six copies into one far from the slot compares
    always @(posedge tx_clk)
        if (mine) begin
            verdict_seq    <= verdict_word[16:9];
            verdict_action <= verdict_word[8] ? verdict_word[1:0] : 2'd0;
            verdict_dscp   <= verdict_word[7:2];
        end

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------
    // A frame holds slot (frame number mod 16) from its intake to its
    // retirement. An open slot still takes a verdict. A decided slot has a
    // verdict or has passed its deadline.

    reg  [4:0]  taken;
    reg  [4:0]  checked;
    reg  [4:0]  head;
    reg  [15:0] slot_open;
    reg  [15:0] slot_have;
    reg  [15:0] slot_late;
    reg  [7:0]  slot_seq    [0:15];
    (* ram_style = "distributed" *)
    reg  [7:0]  seq_memory  [0:15];
    reg  [1:0]  slot_action [0:15];
    reg  [5:0]  slot_dscp   [0:15];

    (* ram_style = "distributed" *)
    reg  [9:0]  deadline_memory [0:15];

    reg         passed;
    reg         passed_valid;
    reg         check_pending;
    reg         check_decided;

    // The buffer's down state is taken a cycle late. The buffer clears its
    // counts only after the reset handshake has crossed, by which time the
    // queue has emptied.
    reg down;

    always @(posedge tx_clk or posedge reset)
        if (reset)
            down <= 1'b1;
        else
            down <= read_down;

    // Intake of start descriptors, decided a cycle ahead from a start count
    // that can only be too small
    reg         intake;
    wire [3:0]  intake_slot  = taken[3:0];
    wire [9:0]  deadline_new = now + (DEADLINE - 10'd1) - {6'd0, start_lead};

    assign start_index = intake_slot;

    // Verdict match
    reg  [15:0] match;
    integer     m;

    always @(*)
        for (m = 0; m < 16; m = m + 1)
            match[m] = verdict_valid && slot_open[m] && slot_seq[m] == verdict_seq;

    wire any_match = match != 16'd0;

    // Stray verdicts are counted a cycle later from registered results
    reg verdict_seen;
    reg matched;

    // Deadline walk, one slot at a time in frame order. The memory holds
    // each deadline less one cycle and the compare is registered, so passed
    // is exact for the slot the walk waits on. Passed and decided are not
    // valid in the cycle after the walk moves on or its slot is taken. A
    // decided flag a cycle old can mark late a slot that has just had its
    // verdict, which the verdict then overrides.
    wire [3:0] check_slot     = checked[3:0];
    wire [9:0] check_deadline = deadline_memory[check_slot];
    wire [9:0] check_elapsed  = now - check_deadline;
    wire       check_advance  = check_pending && passed_valid && (check_decided || passed);
    wire       check_late     = check_pending && passed_valid && !check_decided && passed;

    // ------------------------------------------------------------------------
    // Head frame, registered
    // ------------------------------------------------------------------------
    // Everything the start and read decisions look at is registered the
    // cycle before, and the head's byte count two cycles before. The bytes
    // left and buffered are registered for the next cycle's read pointer,
    // which moves by one on a read. Values taken before the head moved, or
    // before a frame was taken into an empty queue, are stale for two
    // cycles, which fresh marks. Byte counts only grow while stale, so a
    // stale count is never too large.

    wire [3:0]  head_slot = head[3:0];

    reg         fresh;
    reg         moved;
    reg         head_valid;
    reg         head_open;
    reg         head_have;
    reg         head_late;
    reg  [1:0]  head_action;
    reg  [5:0]  head_dscp;
    reg         head_ended;
    reg  [13:0] end_held;
    reg         end_valid;
    reg         cut_held;
    reg         fcs_bad_held;
    reg         bytes_ready;
    reg         head_known;
    reg  [13:0] head_bytes;
    reg  [1:0]  left_low;
    reg  [13:0] level;
    reg         left_zero;
    reg         left_small;
    reg         level_big;
    reg         gap_zero;

    assign end_index = head_slot;

    reg  [1:0]  state;
    reg         lead_wait;
    reg  [4:0]  gap_count;

    wire idle      = state == IDLE && fresh && head_valid && !down;
    wire bypass    = verdict_head && head_open;
    wire send_have = (head_have && head_action != DROP) || (head_late && !head_have);
    wire drop_have = head_have && head_action == DROP;
    wire start     = idle && bytes_ready && gap_zero && (send_have || (bypass && verdict_action != DROP));
    wire drop      = idle && (drop_have || (bypass && verdict_action == DROP));
    wire can_read  = head_ended ? !left_zero : level_big;
    wire complete  = state == DATA && !down && head_ended && left_zero;
    wire issue     = state == DATA && !down && can_read;
    wire starve    = state == DATA && !down && !head_ended && !can_read;
    wire flushed   = state == DISCARD && !down && head_ended;
    wire retire    = complete || flushed;

    // Next values of the head and read pointers
    wire [4:0]  head_next    = down ? 5'd0 : head + {4'd0, retire};
    wire [4:0]  taken_next   = down ? 5'd0 : taken + {4'd0, intake};
    wire [13:0] discard_to   = head_ended ? end_held : written;
    wire [13:0] pointer_next = down ? 14'd0
                             : state == DISCARD ? discard_to
                             : read_pointer + {13'd0, issue};
    wire [4:0]  checked_next = down ? 5'd0 : checked + {4'd0, check_advance};
    wire [13:0] left_now     = end_held - read_pointer;
    wire [13:0] level_now    = written - read_pointer;
    wire [13:0] level_after  = written + ~read_pointer;
    wire [13:0] level_next   = issue ? level_after : level_now;
    wire        level_high   = above(level, HIGH_WATER);
    wire [3:0]  seq_slot     = head_next[3:0];
    wire        move         = retire || down || (intake && taken == head);

    // The verdict names the head when it matches head_seq, which always
    // holds the current head's number, so this equals the head slot's match
    wire        head_match   = verdict_head && slot_open[head_slot];

    always @(posedge tx_clk) begin
        passed        <= check_elapsed < 10'd512;
        passed_valid  <= !check_advance && !(intake && intake_slot == check_slot) && !down;
        check_pending <= checked_next != taken_next;
        check_decided <= slot_have[check_slot] || slot_late[check_slot];
        // Bytes left after this cycle's read, one less than left_now
        left_low    <= left_now[1:0] - {1'b0, issue};
        left_zero   <= issue ? left_now == 14'd1 : left_now == 14'd0;
        left_small  <= issue ? left_now != 14'd0 && !above(left_now, 14'd5) : !above(left_now, 14'd4);
        level       <= level_next;
        level_big   <= above(level_next, 14'd4);
        end_held     <= end_address;
        cut_held     <= end_cut;
        fcs_bad_held <= !end_fcs_ok;
        end_valid    <= ended != head && !move;
        head_ended   <= end_valid && !move;
        head_known   <= end_valid;
        head_bytes  <= end_valid ? left_now : level_now;
        bytes_ready <= head_known || above(head_bytes, START_BYTES - 14'd1);
        // A verdict that matches in the cycle its frame is marked late
        // counts as in time, so have wins over late wherever both are set
        head_open   <= slot_open[head_slot] && !verdict_head && !(check_late && check_slot == head_slot);
        head_have   <= slot_have[head_slot] || head_match;
        head_late   <= slot_late[head_slot] || (check_late && check_slot == head_slot);
        head_action <= head_match ? verdict_action : slot_action[head_slot];
        head_dscp   <= head_match ? verdict_dscp : slot_dscp[head_slot];
        if (intake && intake_slot == seq_slot)
            head_seq <= start_seq;
        else
            head_seq <= seq_memory[seq_slot];
    end

    // ------------------------------------------------------------------------
    // Slot updates
    // ------------------------------------------------------------------------

    integer s;

    always @(posedge tx_clk) begin
        if (intake) begin
            slot_seq[intake_slot]        <= start_seq;
            seq_memory[intake_slot]      <= start_seq;
            deadline_memory[intake_slot] <= deadline_new;
        end
        for (s = 0; s < 16; s = s + 1)
            if (match[s]) begin
                slot_action[s] <= verdict_action;
                slot_dscp[s]   <= verdict_dscp;
            end
    end

    always @(posedge tx_clk or posedge reset)
        if (reset) begin
            taken      <= 5'd0;
            checked    <= 5'd0;
            slot_open  <= 16'd0;
            slot_have  <= 16'd0;
            slot_late  <= 16'd0;
            intake       <= 1'b0;
            stray        <= 1'b0;
            verdict_seen <= 1'b0;
            matched      <= 1'b0;
            head_valid <= 1'b0;
            fresh      <= 1'b0;
            moved      <= 1'b1;
        end else begin
            taken      <= taken_next;
            intake     <= taken_next != started && !down && !read_down;
            head_valid <= head_next != taken_next;
            moved      <= move;
            fresh      <= !move && !moved;

            verdict_seen <= verdict_valid;
            matched      <= any_match && !down;
            stray        <= verdict_seen && !matched;

            if (down) begin
                checked   <= 5'd0;
                slot_open <= 16'd0;
                slot_have <= 16'd0;
                slot_late <= 16'd0;
            end else begin
                slot_open <= slot_open & ~match;
                slot_have <= slot_have | match;

                if (intake) begin
                    slot_open[intake_slot] <= start_expected;
                    slot_have[intake_slot] <= 1'b0;
                    slot_late[intake_slot] <= 1'b0;
                end

                checked <= checked_next;
                if (check_late) begin
                    slot_late[check_slot] <= 1'b1;
                    slot_open[check_slot] <= 1'b0;
                end
            end
        end

    // ------------------------------------------------------------------------
    // Reader
    // ------------------------------------------------------------------------
    // A frame sent is announced to the MAC, which sends its preamble, and its
    // first byte is read three cycles later so that it follows the start
    // delimiter on the wire. While the end of the head frame is unknown, a
    // byte is read only with four more behind it, so the FCS is always known
    // as such when it is read.

    always @(posedge tx_clk or posedge reset)
        if (reset) begin
            state        <= IDLE;
            lead_wait    <= 1'b0;
            head         <= 5'd0;
            read_pointer <= 14'd0;
            retired      <= 5'd0;
            gap_count    <= 5'd0;
            gap_zero     <= 1'b1;
            read_enable  <= 1'b0;
            frame_start  <= 1'b0;
            symbol_data  <= 1'b0;
            symbol_error <= 1'b0;
            symbol_last  <= 1'b0;
            dropped      <= 1'b0;
            late         <= 1'b0;
            underrun     <= 1'b0;
            short_gap    <= 1'b0;
            retire_pulse <= 1'b0;
            head_wait    <= 1'b0;
        end else begin
            read_enable  <= issue;
            frame_start  <= start;
            symbol_data  <= issue;
            symbol_error <= state == DATA && (down || starve || (complete && cut_held));
            symbol_last  <= complete && !cut_held;
            dropped      <= drop;
            late         <= start && head_late && !head_have && !bypass;
            underrun     <= starve;
            short_gap    <= complete && level_high;
            retire_pulse <= retire || (down && head_valid);
            head_wait    <= head_valid && !down && !retire;
            head         <= head_next;
            read_pointer <= pointer_next;

            if (complete) begin
                gap_count <= (level_high ? GAP_SHORT : GAP_LONG) + {4'd0, cut_held};
                gap_zero  <= 1'b0;
            end else if (starve) begin
                gap_count <= GAP_LONG + 5'd1;
                gap_zero  <= 1'b0;
            end else if (!gap_zero) begin
                gap_count <= gap_count - 5'd1;
                gap_zero  <= gap_count == 5'd1;
            end

            if (retire)
                retired <= retired + 5'd1;

            if (down) begin
                state   <= IDLE;
                retired <= 5'd0;
            end else begin
                case (state)
                    IDLE:
                        if (drop)
                            state <= DISCARD;
                        else if (start) begin
                            state     <= LEAD;
                            lead_wait <= 1'b1;
                        end

                    LEAD: begin
                        lead_wait <= 1'b0;
                        if (!lead_wait)
                            state <= DATA;
                    end

                    DATA:
                        if (complete || starve)
                            state <= complete ? IDLE : DISCARD;

                    default:
                        if (head_ended)
                            state <= IDLE;
                endcase
            end
        end

    // Symbol fields need no reset, as they are read only with their strobes
    always @(posedge tx_clk) begin
        if (issue) begin
            read_address     <= read_pointer[12:0];
            symbol_fcs       <= head_ended && left_small;
            symbol_fcs_index <= 2'd0 - left_low;
            symbol_fcs_bad   <= fcs_bad_held;
        end
        if (start) begin
            frame_remark      <= bypass ? verdict_action == REMARK : head_have && head_action == REMARK;
            frame_dscp        <= bypass ? verdict_dscp : head_dscp;
            frame_long_plain  <= above(head_bytes, 14'd37);
            frame_long_tagged <= above(head_bytes, 14'd41);
        end
    end

endmodule
