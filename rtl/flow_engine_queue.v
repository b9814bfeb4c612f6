// ============================================================================
// flow_engine_queue.v  Bank write queue ring and read merge
// ============================================================================

module flow_engine_queue #(
    parameter BUCKET_BITS   = 15,
    parameter HISTORY_DEPTH = 7
) (
    input  wire                   clk,
    input  wire                   reset,

    // write group from the execute stage, both words in one bucket, and
    // whether it holds word a (stable ahead of the push)
    input  wire [BUCKET_BITS-1:0] push_bucket,
    input  wire                   group_has_a,
    input  wire                   push_a,
    input  wire [2:0]             push_a_word,
    input  wire [3:0]             push_a_lanes,
    input  wire [35:0]            push_a_data,
    input  wire                   push_b,
    input  wire [2:0]             push_b_word,
    input  wire [3:0]             push_b_lanes,
    input  wire [35:0]            push_b_data,

    // queue head, taken by the slot scheduler
    input  wire                   pop,
    output wire [BUCKET_BITS-1:0] head_bucket,
    output wire [2:0]             head_word,
    output wire [3:0]             head_lanes,
    output wire [35:0]            head_data,
    output wire                   not_empty,
    output wire                   room_for_two,

    // write issued around the queue (initialization pass)
    input  wire                   direct,
    input  wire [BUCKET_BITS-1:0] direct_bucket,
    input  wire [2:0]             direct_word,

    // bucket and word of the read words that return two cycles and one
    // cycle from now, and the returning word with every later write laid
    // over it
    input  wire [BUCKET_BITS-1:0] ahead_bucket,
    input  wire [2:0]             ahead_word,
    input  wire [BUCKET_BITS-1:0] next_bucket,
    input  wire [2:0]             next_word,
    input  wire [35:0]            merge_raw,
    output reg  [35:0]            merge_data
);

    // Six lookups arriving together can find 14 words queued (six inserts
    // and a sweep visit) and add 10 before the sixth reads, and one more
    // group must still fit, so no burst is forced ahead of any of them.
    localparam DEPTH = 26;
    localparam ENTRY = BUCKET_BITS + 3 + 4 + 36;
    localparam KEY   = BUCKET_BITS + 3;

    // The ring holds the queued words and, behind the head, the OLD words
    // issued last, which a returning read can still miss.
    localparam OLD       = HISTORY_DEPTH - 1;
    localparam SLOT_BITS = $clog2(DEPTH + OLD);
    localparam SLOTS     = 1 << SLOT_BITS;

    // ------------------------------------------------------------------------
    // Second word of a group
    // ------------------------------------------------------------------------
    // Word b of a two-word group enters the queue one cycle after word a,
    // so every entry has a single write source. Commits are at least three
    // cycles apart, so the held word never meets another push.

    wire [ENTRY-1:0] entry_a = {push_bucket, push_a_word, push_a_lanes, push_a_data};
    wire [ENTRY-1:0] entry_b = {push_bucket, push_b_word, push_b_lanes, push_b_data};
    reg              held;
    reg  [ENTRY-1:0] held_entry;

    always @(posedge clk or posedge reset)
        if (reset)
            held <= 1'b0;
        else
            held <= push_a && push_b;

    always @(posedge clk)
        if (push_b)
            held_entry <= entry_b;

    // The entry and word b are selected by registers alone, because the
    // pushes come late from the commit.
    wire             push       = push_a || push_b || held;
    wire [ENTRY-1:0] push_entry = held ? held_entry : group_has_a ? entry_a : entry_b;
    wire [ENTRY-1:0] word_b     = held ? held_entry : entry_b;

    // ------------------------------------------------------------------------
    // Ring write
    // ------------------------------------------------------------------------
    // An initialization write takes the next slot and leaves it in the same
    // cycle, so it is merged like an issued queue word. The pass runs only
    // while the queue is empty and nothing is pushed, because no operation
    // writes before it ends.

    wire             issue       = pop || direct;
    wire             write       = push || direct;
    wire [ENTRY-1:0] write_entry = direct ? {direct_bucket, direct_word, 4'b1111, 36'd0} : push_entry;
    wire [KEY-1:0]   write_key   = write_entry[ENTRY-1:40];
    wire [3:0]       write_lanes = write_entry[39:36];

    reg  [SLOT_BITS-1:0] head;
    reg  [SLOT_BITS-1:0] tail;
    reg  [SLOTS-1:0]     tail_slot;

    always @(posedge clk or posedge reset)
        if (reset) begin
            head      <= {SLOT_BITS{1'b0}};
            tail      <= {SLOT_BITS{1'b0}};
            tail_slot <= {{(SLOTS - 1){1'b0}}, 1'b1};
        end else begin
            if (issue)
                head <= head + 1'b1;
            if (write) begin
                tail      <= tail + 1'b1;
                tail_slot <= {tail_slot[SLOTS-2:0], tail_slot[SLOTS-1]};
            end
        end

    reg [ENTRY-1:0] ring [0:SLOTS-1];

    always @(posedge clk)
        if (write)
            ring[tail] <= write_entry;

    assign {head_bucket, head_word, head_lanes, head_data} = ring[head];

    // ------------------------------------------------------------------------
    // Occupancy, one bit an entry
    // ------------------------------------------------------------------------
    // Occupancy is a thermometer code (filled[i] set for every used entry),
    // so both flags come straight from registers.

    reg  [DEPTH-1:0] filled;
    wire [DEPTH-1:0] kept_pop = {1'b0, filled[DEPTH-1:1]};

    assign not_empty    = filled[0];
    assign room_for_two = !filled[DEPTH-2];

    always @(posedge clk or posedge reset)
        if (reset)
            filled <= {DEPTH{1'b0}};
        else if (pop && !push)
            filled <= kept_pop;
        else if (push && !pop)
            filled <= {filled[DEPTH-2:0], 1'b1};

    // ------------------------------------------------------------------------
    // Merge window
    // ------------------------------------------------------------------------
    // A slot counts for the merge from its write until OLD - 1 cycles after
    // it was issued. The slot issued that long ago leaves the window.

    reg  [SLOT_BITS*(OLD-1)-1:0] issued_slot;
    reg  [OLD-2:0]               issued;
    reg  [SLOTS-1:0]             window;
    wire [SLOT_BITS-1:0]         retire_slot = issued_slot[SLOT_BITS*(OLD-1)-1 -: SLOT_BITS];

    always @(posedge clk)
        issued_slot <= {issued_slot[SLOT_BITS*(OLD-2)-1:0], head};

    always @(posedge clk or posedge reset)
        if (reset)
            issued <= {(OLD - 1){1'b0}};
        else
            issued <= {issued[OLD-3:0], issue};

    // ------------------------------------------------------------------------
    // Key compares
    // ------------------------------------------------------------------------
    // Every key compare is built from bit pairs, and the pairs are combined
    // in fours. Both levels are kept, so a compare takes three LUT levels
    // and a late strobe only gates the last one. Left to itself, synthesis
    // spends about a third more LUTs and chains some compares.
    //
    // compares: each slot against the written word and against the merge
    // key, then the written word, word a and word b of the group

    localparam PAIRS    = (KEY + 1) / 2;
    localparam QUADS    = (PAIRS + 3) / 4;
    localparam COMPARES = 2*SLOTS + 3;
    localparam WRITTEN  = 2*SLOTS;

    wire [KEY-1:0]            ahead_key = {ahead_bucket, ahead_word};
    wire [KEY-1:0]            next_key  = {next_bucket, next_word};
    wire [KEY*COMPARES-1:0]   compare_left;
    wire [KEY*COMPARES-1:0]   compare_right;
    wire [QUADS*COMPARES-1:0] compare_quads;

    assign compare_left[KEY*WRITTEN +: 3*KEY]  = {word_b[ENTRY-1:40], entry_a[ENTRY-1:40], write_key};
    assign compare_right[KEY*WRITTEN +: 3*KEY] = {next_key, next_key, ahead_key};

    genvar n, p, q;
    generate
        for (n = 0; n < COMPARES; n = n + 1) begin : compare
            wire [KEY-1:0] left  = compare_left[KEY*n +: KEY];
            wire [KEY-1:0] right = compare_right[KEY*n +: KEY];
            (* keep *) wire [PAIRS-1:0] pair;
            (* keep *) wire [QUADS-1:0] quad;

            for (p = 0; p < PAIRS; p = p + 1) begin : pairs
                if (2*p + 1 < KEY) begin : both
                    assign pair[p] = left[2*p +: 2] == right[2*p +: 2];
                end else begin : single
                    assign pair[p] = left[2*p] == right[2*p];
                end
            end

            for (q = 0; q < QUADS; q = q + 1) begin : quads
                if (4*q + 3 < PAIRS) begin : full
                    assign quad[q] = &pair[4*q +: 4];
                end else begin : partial
                    assign quad[q] = &pair[PAIRS-1:4*q];
                end
            end

            assign compare_quads[QUADS*n +: QUADS] = quad;
        end
    endgenerate

    wire       write_match = &compare_quads[QUADS*WRITTEN +: QUADS];
    wire [3:0] write_hit   = write && write_match ? write_lanes : 4'b0000;
    wire [3:0] write_set   = write ? write_lanes : 4'b0000;

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------
    // Each slot keeps its key in registers and, for each lane, whether no
    // later write of the same word sets that lane. At most one slot of a
    // key is then newest for a lane, so the lane hits are one-hot and need
    // no priority by age. A write clears the flags of its lanes in every
    // older slot of its key, and its own match stands in for the compare
    // in its slot for the next cycle.

    wire [4*SLOTS-1:0] slot_hits;

    genvar s;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : slot
            reg  [KEY-1:0] key;
            reg  [3:0]     newest;
            reg  [3:0]     hit;
            wire           written = write && tail_slot[s];
            wire           same    = &compare_quads[QUADS*s +: QUADS];
            wire           match   = window[s] && &compare_quads[QUADS*(SLOTS + s) +: QUADS];

            assign compare_left[KEY*s +: KEY]            = key;
            assign compare_right[KEY*s +: KEY]           = write_key;
            assign compare_left[KEY*(SLOTS + s) +: KEY]  = key;
            assign compare_right[KEY*(SLOTS + s) +: KEY] = ahead_key;

            always @(posedge clk)
                if (written)
                    key <= write_key;

            always @(posedge clk)
                if (written)
                    newest <= write_lanes;
                else if (same)
                    newest <= newest & ~write_set;

            always @(posedge clk)
                if (written)
                    hit <= write_hit;
                else
                    hit <= match ? newest & ~write_hit : 4'b0000;

            always @(posedge clk or posedge reset)
                if (reset)
                    window[s] <= 1'b0;
                else if (written)
                    window[s] <= 1'b1;
                else if (issued[OLD-2] && retire_slot == s)
                    window[s] <= 1'b0;

            assign slot_hits[4*s +: 4] = hit;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------
    // A read returns the SRAM contents only for writes issued more than the
    // write pipeline depth before it, so every later write to the same word,
    // issued or still queued, is laid over the raw lanes. The lane hits are
    // registered in m-2 for a word returning in cycle m, the lanes are read
    // from the winning slots and combined in m-1, and cycle m only chooses
    // between the combined lanes and the SRAM lanes.

    reg [SLOT_BITS-1:0] lane_slot [0:3];
    reg [3:0]           lane_hit;
    integer lane, index;
    always @(*)
        for (lane = 0; lane < 4; lane = lane + 1) begin
            lane_slot[lane] = {SLOT_BITS{1'b0}};
            lane_hit[lane]  = 1'b0;
            for (index = 0; index < SLOTS; index = index + 1)
                if (slot_hits[4*index + lane]) begin
                    lane_slot[lane] = lane_slot[lane] | index[SLOT_BITS-1:0];
                    lane_hit[lane]  = 1'b1;
                end
        end

    // lane copies of the ring data, one read port each
    wire [35:0] lane_data;

    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : lane_ring
            reg [8:0] data [0:SLOTS-1];

            always @(posedge clk)
                if (write)
                    data[tail] <= write_entry[9*l +: 9];

            assign lane_data[9*l +: 9] = data[lane_slot[l]];
        end
    endgenerate

    // Words pushed now, and word b of a commit now, which is pushed next, are
    // newer than every slot.
    wire group_a_hit = push_a && &compare_quads[QUADS*(WRITTEN + 1) +: QUADS];
    wire group_b_hit = (push_b || held) && &compare_quads[QUADS*(WRITTEN + 2) +: QUADS];

    reg [3:0]  overlay_valid;
    reg [35:0] overlay_data;
    reg [3:0]  combined_valid;
    reg [35:0] combined_data;
    integer k;
    always @(*)
        for (k = 0; k < 4; k = k + 1) begin
            combined_valid[k] = lane_hit[k] || (group_a_hit && push_a_lanes[k])
                             || (group_b_hit && word_b[36 + k]);
            if (group_b_hit && word_b[36 + k])
                combined_data[9*k +: 9] = word_b[9*k +: 9];
            else if (group_a_hit && push_a_lanes[k])
                combined_data[9*k +: 9] = push_a_data[9*k +: 9];
            else
                combined_data[9*k +: 9] = lane_data[9*k +: 9];
        end

    always @(posedge clk) begin
        overlay_valid <= combined_valid;
        overlay_data  <= combined_data;
    end

    integer m;
    always @(*)
        for (m = 0; m < 4; m = m + 1)
            merge_data[9*m +: 9] = overlay_valid[m] ? overlay_data[9*m +: 9] : merge_raw[9*m +: 9];

    // ------------------------------------------------------------------------
    // Hits in issue order
    // ------------------------------------------------------------------------
    // Only the unit testbench reads this view: the OLD writes issued before
    // the head, oldest first, then the queue from its head.

    localparam CANDIDATES = OLD + DEPTH;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [CANDIDATES-1:0] candidate_hit;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar c;
    generate
        for (c = 0; c < CANDIDATES; c = c + 1) begin : issue_order
            localparam integer OFFSET = SLOTS - OLD + c;
            wire [SLOT_BITS-1:0] position = head + OFFSET[SLOT_BITS-1:0];
            assign candidate_hit[c] = |slot_hits[4*position +: 4];
        end
    endgenerate

endmodule
