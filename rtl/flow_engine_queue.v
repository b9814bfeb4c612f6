// ============================================================================
// flow_engine_queue.v  Bank write queue, issued-write history and read merge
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

    // entry fields: bucket, word, lanes, data
    reg  [ENTRY-1:0] queue   [0:DEPTH-1];
    // The history keeps one entry less than HISTORY_DEPTH, because the
    // newest issued write is still the queue head in the cycle that
    // combines the lanes.
    localparam OLD = HISTORY_DEPTH - 1;

    reg  [ENTRY-1:0] history [0:OLD-1];
    reg  [OLD-2:0]   history_valid;

    wire [ENTRY-1:0] entry_direct = {direct_bucket, direct_word, 4'b1111, 36'd0};
    wire [KEY-1:0]   ahead_key    = {ahead_bucket, ahead_word};
    wire [KEY-1:0]   next_key     = {next_bucket, next_word};

    // Occupancy, one bit an entry
    reg  [DEPTH-1:0] filled;

    assign {head_bucket, head_word, head_lanes, head_data} = queue[0];
    assign not_empty    = filled[0];
    assign room_for_two = !filled[DEPTH-2];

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
    // Queue, oldest entry at index 0
    // ------------------------------------------------------------------------
    // Occupancy is a thermometer code (filled[i] set for every used entry),
    // so the free slot is found without an adder. The slot is found for
    // both outcomes of pop, which then only selects, because pop comes late
    // from the slot scheduler.

    wire [DEPTH-1:0] kept_pop = {1'b0, filled[DEPTH-1:1]};
    wire [DEPTH-1:0] slot_pop = ~kept_pop & {kept_pop[DEPTH-2:0], 1'b1};
    wire [DEPTH-1:0] slot_now = ~filled & {filled[DEPTH-2:0], 1'b1};
    wire [DEPTH-1:0] push_pop = push ? slot_pop : {DEPTH{1'b0}};
    wire [DEPTH-1:0] push_now = push ? slot_now : {DEPTH{1'b0}};

    integer q;
    always @(posedge clk)
        for (q = 0; q < DEPTH; q = q + 1)
            if (pop && !push_pop[q] && q < DEPTH - 1)
                queue[q] <= queue[(q + 1) % DEPTH];
            else if (pop ? push_pop[q] : push_now[q])
                queue[q] <= push_entry;

    always @(posedge clk or posedge reset)
        if (reset)
            filled <= {DEPTH{1'b0}};
        else if (pop)
            filled <= kept_pop | push_pop;
        else
            filled <= filled | push_now;

    // ------------------------------------------------------------------------
    // Issued writes, newest at index 0
    // ------------------------------------------------------------------------

    wire [ENTRY-1:0] issued = direct ? entry_direct : queue[0];

    integer h;
    always @(posedge clk) begin
        history[0] <= issued;
        for (h = 1; h < OLD; h = h + 1)
            history[h] <= history[h - 1];
    end

    always @(posedge clk or posedge reset)
        if (reset)
            history_valid <= {(OLD - 1){1'b0}};
        else
            history_valid <= {history_valid[OLD-3:0], pop || direct};

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------
    // A read returns the SRAM contents only for writes issued more than the
    // write pipeline depth before it, so every later write to the same word,
    // issued or still queued, is laid over the raw lanes. The writes that
    // count for a word returning in cycle m are the history and queue of
    // cycle m-1, less the oldest history entry, and the group pushed in
    // m-1. Their matches are registered in m-2, their lanes are combined in
    // m-1, and cycle m only chooses between the combined lanes and the SRAM
    // lanes.


    genvar g;

    // Each entry is compared where it stands now, and the results move with
    // the entries, so the compare does not wait for the queue's next state.
    wire [DEPTH-1:0] queue_match;
    wire [OLD-2:0]   history_match;
    wire             direct_match = {direct_bucket, direct_word} == ahead_key;
    wire             push_match   = push_entry[ENTRY-1:40] == ahead_key;

    generate
        for (g = 0; g < DEPTH; g = g + 1) begin : queue_compare
            assign queue_match[g] = filled[g] && queue[g][ENTRY-1:40] == ahead_key;
        end
        for (g = 0; g < OLD - 1; g = g + 1) begin : history_compare
            assign history_match[g] = history_valid[g] && history[g][ENTRY-1:40] == ahead_key;
        end
    endgenerate

    reg [OLD+DEPTH-1:0] entry_hit;

    integer c;
    always @(posedge clk) begin
        for (c = 0; c < OLD - 1; c = c + 1)
            entry_hit[OLD - 2 - c] <= history_match[c];
        entry_hit[OLD - 1] <= direct ? direct_match : pop && queue_match[0];
        for (c = 0; c < DEPTH; c = c + 1)
            if (pop)
                entry_hit[OLD + c] <= push_pop[c] ? push_match
                                    : c < DEPTH - 1 && queue_match[(c + 1) % DEPTH];
            else
                entry_hit[OLD + c] <= push_now[c] ? push_match : queue_match[c];
    end

    // candidates in issue order, oldest first: history, queue
    localparam CANDIDATES = OLD + DEPTH;

    wire [CANDIDATES-1:0]    candidate_hit = entry_hit;
    wire [4*CANDIDATES-1:0]  candidate_lanes;
    wire [36*CANDIDATES-1:0] candidate_data;

    generate
        for (g = 0; g < OLD; g = g + 1) begin : history_candidate
            assign candidate_lanes[4*g +: 4]  = history[OLD - 1 - g][39:36];
            assign candidate_data[36*g +: 36] = history[OLD - 1 - g][35:0];
        end
        for (g = 0; g < DEPTH; g = g + 1) begin : queue_candidate
            assign candidate_lanes[4*(OLD + g) +: 4]  = queue[g][39:36];
            assign candidate_data[36*(OLD + g) +: 36] = queue[g][35:0];
        end
    endgenerate

    // Words pushed now, and word b of a commit now, which is pushed next, are
    // newer than every entry.
    wire             group_a_hit = push_a && entry_a[ENTRY-1:40] == next_key;
    wire             group_b_hit = (push_b || held) && word_b[ENTRY-1:40] == next_key;

    // The newest candidate that writes a lane gives it. Pairs are combined
    // in a balanced tree, the newer of two winning, to keep the depth low.
    localparam LEVELS = $clog2(CANDIDATES);
    localparam LEAVES = 1 << LEVELS;

    reg        leaf_valid [0:LEAVES-1];
    reg [8:0]  leaf_value [0:LEAVES-1];
    reg [3:0]  overlay_valid;
    reg [35:0] overlay_data;
    reg [3:0]  combined_valid;
    reg [35:0] combined_data;
    integer k, lane, level, width;
    always @(*)
        for (lane = 0; lane < 4; lane = lane + 1) begin
            for (k = 0; k < LEAVES; k = k + 1)
                if (k < CANDIDATES) begin
                    leaf_valid[k] = candidate_hit[k] && candidate_lanes[4*k + lane];
                    leaf_value[k] = candidate_data[36*k + 9*lane +: 9];
                end else begin
                    leaf_valid[k] = 1'b0;
                    leaf_value[k] = 9'd0;
                end
            width = LEAVES;
            for (level = 0; level < LEVELS; level = level + 1) begin
                width = width / 2;
                for (k = 0; k < LEAVES / 2; k = k + 1)
                    if (k < width) begin
                        leaf_value[k] = leaf_valid[2*k + 1] ? leaf_value[2*k + 1] : leaf_value[2*k];
                        leaf_valid[k] = leaf_valid[2*k + 1] || leaf_valid[2*k];
                    end
            end
            combined_valid[lane] = leaf_valid[0] || (group_a_hit && push_a_lanes[lane])
                                || (group_b_hit && word_b[36 + lane]);
            if (group_b_hit && word_b[36 + lane])
                combined_data[9*lane +: 9] = word_b[9*lane +: 9];
            else if (group_a_hit && push_a_lanes[lane])
                combined_data[9*lane +: 9] = push_a_data[9*lane +: 9];
            else
                combined_data[9*lane +: 9] = leaf_value[0];
        end

    always @(posedge clk) begin
        overlay_valid <= combined_valid;
        overlay_data  <= combined_data;
    end

    integer m;
    always @(*)
        for (m = 0; m < 4; m = m + 1)
            merge_data[9*m +: 9] = overlay_valid[m] ? overlay_data[9*m +: 9] : merge_raw[9*m +: 9];

endmodule
