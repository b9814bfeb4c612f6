// ============================================================================
// port_sequencer.v  Frame ring and classification of one port
// ============================================================================

module port_sequencer #(
    parameter PORT        = 0,
    parameter VARIANT     = 0,
    parameter BUCKET_BITS = 15
) (
    input  wire          core_clk,
    input  wire          core_reset,
    input  wire          key_valid,
    output wire          key_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [177:0]  key_data,          // hash bits 31:16 are not used
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          window_valid,
    output wire          window_ready,
    input  wire [285:0]  window_data,
    input  wire          tail_valid,
    output wire          tail_ready,
    input  wire [26:0]   tail_data,
    input  wire          port_down,
    input  wire [15:0]   drop_count,
    output reg           lookup_valid,
    input  wire          lookup_taken,
    output reg  [60:0]   lookup_data,
    output reg           end_valid,
    input  wire          end_taken,
    output reg  [28:0]   end_data,
    input  wire [1:0]    answer_valid,
    output wire [1:0]    answer_ready,
    input  wire [53:0]   answer_data,
    output reg           compare_valid,
    input  wire          compare_taken,
    output wire [263:0]  compare_data,
    input  wire          result_valid,
    input  wire [7:0]    result_tag,
    input  wire          result_match,
    input  wire [7:0]    result_app,
    output reg           verdict_valid,
    input  wire          verdict_taken,
    output reg  [20:0]   verdict_data,
    output reg           stat_valid,
    input  wire          stat_taken,
    output reg  [26:0]   stat_data,
    output wire          record_valid,
    input  wire          record_ready,
    output wire [31:0]   record_data,
    output wire          record_last,
    output reg  [6:0]    events,
    output wire [36:0]   counter_steps
);

    localparam SLOTS = 16;

    localparam [2:0] THIS_PORT = PORT;

    // Verdict classes
    localparam [1:0] NO_LOOKUP    = 2'd0,
                     HIT          = 2'd1,
                     MISS         = 2'd2,
                     UNCLASSIFIED = 2'd3;

    // Answer kinds
    localparam [2:0] ANSWER_HIT          = 3'd0,
                     ANSWER_PARKED       = 3'd1,
                     ANSWER_UNCLASSIFIED = 3'd2,
                     ANSWER_INSERTED     = 3'd3,
                     ANSWER_RESET_DONE   = 3'd4;

    // End kinds
    localparam [1:0] END_INSERT     = 2'd0,
                     END_RELEASE    = 2'd1,
                     END_PORT_RESET = 2'd2;

    // End reasons
    localparam [1:0] REASON_INSERT  = 2'd0,
                     REASON_RELEASE = 2'd1,
                     REASON_BAD_FCS = 2'd2,
                     REASON_EMPTY   = 2'd3;

    localparam [14:0] BUCKET_MASK = 15'h7FFF >> (15 - BUCKET_BITS);

    genvar g;

    // ------------------------------------------------------------------------
    // Local resets
    // ------------------------------------------------------------------------

    // The slot array takes one copy and the rest of the unit another, so no
    // reset net leaves the unit. Keep stops synthesis from merging them.
    reg slot_reset;
    reg sequencer_reset;

    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            slot_reset      <= 1'b1;
            sequencer_reset <= 1'b1;
        end else begin
            slot_reset      <= 1'b0;
            sequencer_reset <= 1'b0;
        end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    // The lowest set bit is isolated with the carry chain (v AND -v)
    function [SLOTS-1:0] lowest_set;
        input [SLOTS-1:0] vector;
        begin
            lowest_set = vector & (~vector + 16'd1);
        end
    endfunction

    function [3:0] encode;
        input [SLOTS-1:0] select;
        integer           k;
        begin
            encode = 4'd0;
            for (k = 0; k < SLOTS; k = k + 1)
                encode = encode | (k[3:0] & {4{select[k]}});
        end
    endfunction

    function [SLOTS-1:0] decode;
        input       enable;
        input [3:0] index;
        begin
            decode        = {SLOTS{1'b0}};
            decode[index] = enable;
        end
    endfunction

    function [1:0] class_of;
        input [2:0] kind;
        begin
            case (kind)
                ANSWER_HIT:    class_of = HIT;
                ANSWER_PARKED: class_of = MISS;
                default:       class_of = UNCLASSIFIED;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Port state
    // ------------------------------------------------------------------------

    // The port is taken as down after a core reset, so a crossing that is
    // still coming up is not mistaken for a port reset.
    reg        down;
    reg        down_last;
    reg        running;
    reg  [1:0] generation;
    reg        reset_wait;
    reg  [1:0] reset_done;
    reg  [1:0] reset_end_due;
    reg  [5:0] outstanding;
    wire       down_event = down && !down_last;

    // Verdicts that wait for the offer register, one per source
    reg        pending_0;
    reg        pending_1;
    reg        pending_key;

    assign answer_ready = {running && !pending_1, running && !pending_0};

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    wire [7:0]   key_seq       = key_data[177:170];
    wire         key_lookup    = key_data[169];
    wire [104:0] key_tuple     = key_data[168:64];
    wire         key_bank      = key_data[0];
    wire [14:0]  key_bucket    = key_data[15:1] & BUCKET_MASK;
    wire [31:0]  key_signature = key_data[63:32];
    wire [3:0]   key_slot      = key_seq[3:0];

    wire [7:0]   window_seq    = window_data[285:278];
    wire [3:0]   window_slot   = window_seq[3:0];
    wire         window_empty  = window_data[261:256] == 6'd0;

    wire [7:0]   tail_seq      = tail_data[26:19];
    wire [3:0]   tail_slot     = tail_seq[3:0];

    wire [SLOTS-1:0] key_shown    = decode(1'b1, key_slot);
    wire [SLOTS-1:0] window_shown = decode(1'b1, window_slot);
    wire [SLOTS-1:0] tail_shown   = decode(1'b1, tail_slot);

    wire [SLOTS-1:0] occupied_vector;
    wire [SLOTS-1:0] key_seen_vector;
    wire [SLOTS-1:0] slot_free;
    wire [SLOTS-1:0] slot_held;

    // Bits 7:5 of the sequence number of each slot's frame, written from the
    // stage of every record taken. Synthesis would build it from flip-flops
    // and 32-way selects because of its nine read ports, which are slower.
    (* ram_style = "distributed" *)
    reg  [3:0] seq_memory [0:SLOTS-1];

    reg              key_open;
    wire             record_active;
    wire [SLOTS-1:0] record_held;
    wire             record_window_read;
    wire [4:0]       record_window_index;
    wire [2:0]       tap_drops;

    // A record packet of a dropped frame still reads its slot, so intake
    // waits for it during a port reset.
    wire record_open = running && !down && !(reset_wait && record_active);

    // A window or tail can come before a key that waits and then opens the
    // slot itself. Records shown together open a slot only when they belong
    // to one frame, so a slot is never opened twice in a cycle.
    wire window_may_open = !key_valid || key_seq == window_seq;
    wire tail_may_open   = (!key_valid || key_seq == tail_seq) && (!window_valid || window_seq == tail_seq);

    // A port's records come in sequence order, so the slot fit of each record
    // type's next number is looked up a cycle ahead. A record of another
    // number becomes the next number and is taken two cycles later. Until the
    // first record of a type after a reset every slot fits. A slot whose
    // take is still staged does not fit, so no look-up misses a take.
    reg              key_aligned;
    reg  [7:0]       key_expected;
    reg              key_expected_fits;
    reg              window_aligned;
    reg  [7:0]       window_expected;
    reg  [1:0]       window_expected_fits;      // held by its frame, empty
    reg              tail_aligned;
    reg  [7:0]       tail_expected;
    reg  [1:0]       tail_expected_fits;

    wire [1:0] window_fit_found = window_seq == window_expected ? window_expected_fits : 2'b00;
    wire [1:0] tail_fit_found   = tail_seq == tail_expected ? tail_expected_fits : 2'b00;
    wire       key_fits         = !key_aligned || (key_seq == key_expected && key_expected_fits);
    wire       window_fits      = window_fit_found[1] || ((!window_aligned || window_fit_found[0]) && window_may_open);
    wire       tail_fits        = tail_fit_found[1] || ((!tail_aligned || tail_fit_found[0]) && tail_may_open);

    assign key_ready    = key_open && !down && key_fits && (key_lookup || !pending_key);
    assign window_ready = record_open && window_fits;
    assign tail_ready   = record_open && tail_fits;

    wire key_take     = key_valid && key_ready;
    wire lookup_start = key_valid && key_lookup && key_open && !down && key_fits;
    wire window_take  = window_valid && window_ready;
    wire tail_take    = tail_valid && tail_ready;

    // A take reaches its slot a cycle later, through a registered one-hot
    // stage, so the take itself does not fan out to every slot.
    reg  [SLOTS-1:0] key_staged_slots;
    reg  [SLOTS-1:0] window_staged_slots;
    reg  [SLOTS-1:0] tail_staged_slots;
    reg              key_staged_valid;
    reg              window_staged_valid;
    reg              tail_staged_valid;
    reg  [7:0]       key_staged_seq;
    reg  [7:0]       window_staged_seq;
    reg  [7:0]       tail_staged_seq;
    reg              key_staged_lookup;
    reg              key_staged_bank;
    reg              window_staged_blank;
    reg              tail_staged_fcs_ok;
    reg              tail_staged_rx_error;
    reg              tail_staged_runt;
    reg  [15:0]      tail_staged_length;

    wire [SLOTS-1:0] key_staged        = key_staged_valid ? key_staged_slots : {SLOTS{1'b0}};
    wire [SLOTS-1:0] window_staged     = window_staged_valid ? window_staged_slots : {SLOTS{1'b0}};
    wire [SLOTS-1:0] tail_staged       = tail_staged_valid ? tail_staged_slots : {SLOTS{1'b0}};
    wire [3:0]       key_staged_slot   = key_staged_seq[3:0];
    wire [3:0]       tail_staged_slot  = tail_staged_seq[3:0];
    wire [7:0]       record_staged_seq = key_staged_valid ? key_staged_seq
                                         : window_staged_valid ? window_staged_seq : tail_staged_seq;

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            key_staged_valid    <= 1'b0;
            window_staged_valid <= 1'b0;
            tail_staged_valid   <= 1'b0;
        end else begin
            key_staged_valid    <= key_take;
            window_staged_valid <= window_take;
            tail_staged_valid   <= tail_take;
        end

    always @(posedge core_clk) begin
        key_staged_slots     <= key_shown;
        window_staged_slots  <= window_shown;
        tail_staged_slots    <= tail_shown;
        key_staged_seq       <= key_seq;
        window_staged_seq    <= window_seq;
        tail_staged_seq      <= tail_seq;
        key_staged_lookup    <= key_lookup;
        key_staged_bank      <= key_bank;
        window_staged_blank  <= window_empty;
        tail_staged_fcs_ok   <= tail_data[18];
        tail_staged_rx_error <= tail_data[17];
        tail_staged_runt     <= tail_data[16];
        tail_staged_length   <= tail_data[15:0];
    end

    assign slot_free = ~occupied_vector;
    assign slot_held = occupied_vector;

    // A slot whose take is staged, found by its number
    wire [2:0]  staged_valid = {key_staged_valid, window_staged_valid, tail_staged_valid};
    wire [11:0] staged_slots = {key_staged_seq[3:0], window_staged_seq[3:0], tail_staged_seq[3:0]};

    function staged_at;
        input [3:0]  slot;
        input [2:0]  valid;
        input [11:0] slots;
        begin
            staged_at = (valid[2] && slots[11:8] == slot) || (valid[1] && slots[7:4] == slot)
                        || (valid[0] && slots[3:0] == slot);
        end
    endfunction

    function any;
        input [SLOTS-1:0] vector;
        begin
            any = vector != {SLOTS{1'b0}};
        end
    endfunction

    // Set bits of each group of four slots, registered before the last OR
    function [3:0] groups;
        input [SLOTS-1:0] vector;
        begin
            groups = {vector[15:12] != 4'd0, vector[11:8] != 4'd0, vector[7:4] != 4'd0, vector[3:0] != 4'd0};
        end
    endfunction

    // A take changes its own slot and the next number, so its look-ups
    // start again
    wire key_expected_staged    = key_staged_valid || staged_at(key_expected[3:0], staged_valid, staged_slots);
    wire window_expected_staged = window_staged_valid || staged_at(window_expected[3:0], staged_valid, staged_slots);
    wire tail_expected_staged   = tail_staged_valid || staged_at(tail_expected[3:0], staged_valid, staged_slots);

    wire       key_expected_next    = !key_take && !key_expected_staged
                                      && !key_seen_vector[key_expected[3:0]]
                                      && (slot_free[key_expected[3:0]]
                                          || seq_memory[key_expected[3:0]] == key_expected[7:4]);
    wire [1:0] window_expected_next = {slot_held[window_expected[3:0]]
                                       && seq_memory[window_expected[3:0]] == window_expected[7:4],
                                       slot_free[window_expected[3:0]]}
                                      & {2{!window_take && !window_expected_staged}};
    wire [1:0] tail_expected_next   = {slot_held[tail_expected[3:0]]
                                       && seq_memory[tail_expected[3:0]] == tail_expected[7:4],
                                       slot_free[tail_expected[3:0]]}
                                      & {2{!tail_take && !tail_expected_staged}};

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            key_aligned          <= 1'b0;
            key_open             <= 1'b0;
            key_expected_fits    <= 1'b0;
            window_aligned       <= 1'b0;
            window_expected_fits <= 2'b00;
            tail_aligned         <= 1'b0;
            tail_expected_fits   <= 2'b00;
        end else begin
            key_aligned    <= !down_event && (key_aligned || key_take);
            window_aligned <= !down_event && (window_aligned || window_take);
            tail_aligned   <= !down_event && (tail_aligned || tail_take);

            key_open <= running && !down && !reset_wait && !lookup_valid && !key_take;

            key_expected_fits    <= key_expected_next;
            window_expected_fits <= window_expected_next;
            tail_expected_fits   <= tail_expected_next;
        end

    // The next numbers follow a cycle after each take, from its stage
    always @(posedge core_clk) begin
        if (key_staged_valid)
            key_expected <= key_staged_seq + 8'd1;
        else if (key_valid && key_seq != key_expected)
            key_expected <= key_seq;
        if (window_staged_valid)
            window_expected <= window_staged_seq + 8'd1;
        else if (window_valid && window_seq != window_expected)
            window_expected <= window_seq;
        if (tail_staged_valid)
            tail_expected <= tail_staged_seq + 8'd1;
        else if (tail_valid && tail_seq != tail_expected)
            tail_expected <= tail_seq;
    end

    always @(posedge core_clk)
        if (key_staged_valid || window_staged_valid || tail_staged_valid)
            seq_memory[record_staged_seq[3:0]] <= record_staged_seq[7:4];

    // ------------------------------------------------------------------------
    // Answers
    // ------------------------------------------------------------------------

    wire [2:0] answer_kind_0;
    wire [2:0] answer_kind_1;
    wire [1:0] answer_generation_0;
    wire [1:0] answer_generation_1;
    wire [7:0] answer_seq_0;
    wire [7:0] answer_seq_1;
    wire [4:0] answer_tag_0;
    wire [4:0] answer_tag_1;
    wire [7:0] answer_app_0;
    wire [7:0] answer_app_1;
    wire       answer_created_0;
    wire       answer_created_1;

    assign {answer_kind_1, answer_generation_1, answer_seq_1, answer_tag_1, answer_app_1, answer_created_1,
            answer_kind_0, answer_generation_0, answer_seq_0, answer_tag_0, answer_app_0, answer_created_0}
           = answer_data;

    wire [1:0] answer_take    = answer_valid & answer_ready;
    wire [1:0] answer_current = {answer_generation_1 == generation, answer_generation_0 == generation};

    // The verdict of a lookup answer leaves in the next cycle, so the answer
    // is checked against a ledger in LUT RAM, read at the answer's slot. A
    // key writes its entry, and an accepted answer copies the entry's toggle
    // into its bank's clear memory, so a lookup is outstanding while the two
    // differ. Entries of dropped frames are not cleared, because their
    // generation keeps them from matching a later answer.
    reg  [8:0] ledger       [0:SLOTS-1];    // generation, seq 7:4, bank, lookup, toggle
    (* ram_style = "distributed" *)
    reg        ledger_clear_0 [0:SLOTS-1];
    (* ram_style = "distributed" *)
    reg        ledger_clear_1 [0:SLOTS-1];

    integer entry;

    initial
        for (entry = 0; entry < SLOTS; entry = entry + 1) begin
            ledger[entry]         = 9'd0;
            ledger_clear_0[entry] = 1'b0;
            ledger_clear_1[entry] = 1'b0;
        end

    wire [8:0] ledger_0 = ledger[answer_seq_0[3:0]];
    wire [8:0] ledger_1 = ledger[answer_seq_1[3:0]];

    wire [1:0] lookup_fits = answer_valid
        & {answer_kind_1 <= ANSWER_UNCLASSIFIED && answer_generation_1 == generation
           && ledger_1[8:1] == {generation, answer_seq_1[7:4], 1'b1, 1'b1}
           && ledger_1[0] != ledger_clear_1[answer_seq_1[3:0]],
           answer_kind_0 <= ANSWER_UNCLASSIFIED && answer_generation_0 == generation
           && ledger_0[8:1] == {generation, answer_seq_0[7:4], 1'b0, 1'b1}
           && ledger_0[0] != ledger_clear_0[answer_seq_0[3:0]]};
    wire [1:0] lookup_accepted = lookup_fits & answer_ready;

    wire key_toggle = key_staged_bank ? !ledger_clear_1[key_staged_slot] : !ledger_clear_0[key_staged_slot];

    always @(posedge core_clk) begin
        if (key_staged_valid)
            ledger[key_staged_slot] <= {generation, key_staged_seq[7:4], key_staged_bank, key_staged_lookup,
                                        key_toggle};
        if (lookup_accepted[0])
            ledger_clear_0[answer_seq_0[3:0]] <= ledger_0[0];
        if (lookup_accepted[1])
            ledger_clear_1[answer_seq_1[3:0]] <= ledger_1[0];
    end

    // Everything else an answer does is done from a registered copy. An
    // inserted answer must name a frame that the slot still holds.
    wire [1:0] answer_inserted = answer_take & answer_current & {2{!down_event}}
        & {answer_kind_1 == ANSWER_INSERTED && seq_memory[answer_seq_1[3:0]] == answer_seq_1[7:4],
           answer_kind_0 == ANSWER_INSERTED && seq_memory[answer_seq_0[3:0]] == answer_seq_0[7:4]};
    wire [1:0] answer_reset_done = answer_take & answer_current & {2{!down_event}}
        & {answer_kind_1 == ANSWER_RESET_DONE, answer_kind_0 == ANSWER_RESET_DONE};

    reg  [1:0] staged;
    reg  [1:0] staged_lookup;
    reg  [1:0] staged_reset_done;
    reg  [2:0] staged_kind_0;
    reg  [2:0] staged_kind_1;
    reg  [3:0] staged_slot_0;
    reg  [3:0] staged_slot_1;
    reg  [4:0] staged_tag_0;
    reg  [4:0] staged_tag_1;
    reg  [7:0] staged_app_0;
    reg  [7:0] staged_app_1;
    reg  [1:0] staged_created;

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            staged            <= 2'b00;
            staged_lookup     <= 2'b00;
            staged_reset_done <= 2'b00;
        end else begin
            staged            <= answer_take;
            staged_lookup     <= lookup_accepted & {2{!down_event}};
            staged_reset_done <= answer_reset_done;
        end

    always @(posedge core_clk) begin
        staged_kind_0  <= answer_kind_0;
        staged_kind_1  <= answer_kind_1;
        staged_slot_0  <= answer_seq_0[3:0];
        staged_slot_1  <= answer_seq_1[3:0];
        staged_tag_0   <= answer_tag_0;
        staged_tag_1   <= answer_tag_1;
        staged_app_0   <= answer_app_0;
        staged_app_1   <= answer_app_1;
        staged_created <= {answer_created_1, answer_created_0};
    end

    reg  [SLOTS-1:0] staged_slots_0;
    reg  [SLOTS-1:0] staged_slots_1;
    reg  [1:0]       staged_inserted;

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset)
            staged_inserted <= 2'b00;
        else
            staged_inserted <= answer_inserted;

    always @(posedge core_clk) begin
        staged_slots_0 <= decode(1'b1, answer_seq_0[3:0]);
        staged_slots_1 <= decode(1'b1, answer_seq_1[3:0]);
    end

    wire [SLOTS-1:0] staged_lookup_0 = staged_lookup[0] ? staged_slots_0 : {SLOTS{1'b0}};
    wire [SLOTS-1:0] staged_lookup_1 = staged_lookup[1] ? staged_slots_1 : {SLOTS{1'b0}};
    wire [SLOTS-1:0] staged_insert_0 = staged_inserted[0] ? staged_slots_0 : {SLOTS{1'b0}};
    wire [SLOTS-1:0] staged_insert_1 = staged_inserted[1] ? staged_slots_1 : {SLOTS{1'b0}};
    wire [1:0]       staged_parked   = {staged_kind_1 == ANSWER_PARKED, staged_kind_0 == ANSWER_PARKED};

    wire [1:0] reset_accepted = staged_reset_done & ~reset_done & {2{reset_wait && !down_event}};

    wire [SLOTS-1:0] inserted_answer_0;
    wire [SLOTS-1:0] inserted_answer_1;

    // Outcome of a staged answer, one cycle later again
    reg  [1:0]       settled;
    reg  [1:0]       settled_known;
    reg  [SLOTS-1:0] settled_insert_0;
    reg  [SLOTS-1:0] settled_insert_1;
    reg  [1:0]       settled_created;
    reg  [7:0]       settled_app_0;
    reg  [7:0]       settled_app_1;
    reg  [3:0]       settled_slot_0;
    reg  [3:0]       settled_slot_1;

    reg  [3:0]       inserted_groups_0;
    reg  [3:0]       inserted_groups_1;
    wire [3:0]       inserted_found_0  = groups(inserted_answer_0);
    wire [3:0]       inserted_found_1  = groups(inserted_answer_1);
    wire [1:0]       inserted_accepted = {inserted_groups_1 != 4'd0, inserted_groups_0 != 4'd0};
    wire [1:0]       answer_unexpected = settled & ~settled_known & ~inserted_accepted;

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            settled           <= 2'b00;
            settled_known     <= 2'b00;
            settled_insert_0  <= {SLOTS{1'b0}};
            settled_insert_1  <= {SLOTS{1'b0}};
            inserted_groups_0 <= 4'd0;
            inserted_groups_1 <= 4'd0;
        end else begin
            settled           <= staged;
            settled_known     <= staged_lookup | reset_accepted;
            settled_insert_0  <= inserted_answer_0;
            settled_insert_1  <= inserted_answer_1;
            inserted_groups_0 <= inserted_found_0 & {4{!down_event}};
            inserted_groups_1 <= inserted_found_1 & {4{!down_event}};
        end

    always @(posedge core_clk) begin
        settled_created <= staged_created;
        settled_app_0   <= staged_app_0;
        settled_app_1   <= staged_app_1;
        settled_slot_0  <= staged_slot_0;
        settled_slot_1  <= staged_slot_1;
    end

    // ------------------------------------------------------------------------
    // Comparator results
    // ------------------------------------------------------------------------

    // Results are registered on entry and checked a cycle later
    reg              result_staged;
    reg  [3:0]       result_slot;
    reg              result_staged_match;
    reg  [7:0]       result_staged_app;
    reg              result_settled;
    reg              result_owed;
    reg              result_waited;
    reg  [SLOTS-1:0] result_settled_vector;
    reg  [3:0]       result_settled_slot;
    reg              result_settled_match;
    reg  [7:0]       result_settled_app;

    reg  [4:0]       compare_index;
    reg              compare_pick_high;         // sequence bit 4 of the pick
    reg              compare_frame;
    reg              compare_loading;
    reg  [SLOTS-1:0] compare_select;
    wire             compare_taken_now = compare_valid && compare_taken;
    reg  [SLOTS-1:0] result_slots;
    reg  [3:0]       result_groups;
    wire             result_accepted = result_groups != 4'd0;
    wire [SLOTS-1:0] classify_vector;
    reg              result_released;
    reg              end_pick_ready;

    // An unmatched result whose slot waits for it is released straight from
    // the input, so the release end is offered at the next edge. Its staged
    // copy then sets no end of its own.
    wire [3:0] result_input_slot = result_tag[3:0];
    wire       release_fast      = result_valid && result_tag[7:5] == THIS_PORT && !result_match
                                   && !reset_wait && !down_event && running
                                   && result_tag[4] == seq_memory[result_input_slot][0]
                                   && classify_vector[result_input_slot]
                                   && (!end_valid || end_taken) && reset_end_due == 2'b00 && !end_pick_ready;
    reg              result_live;
    wire [SLOTS-1:0] result_select = result_live ? result_slots : {SLOTS{1'b0}};
    wire [SLOTS-1:0] result_vector;
    wire [3:0]       result_found    = groups(result_vector);
    // While a port reset waits, every result is one of the dropped frames.
    wire             result_unexpected = result_settled && (!result_owed || (!result_waited && !result_accepted));

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            result_staged         <= 1'b0;
            result_live           <= 1'b0;
            result_settled        <= 1'b0;
            result_owed           <= 1'b0;
            result_waited         <= 1'b0;
            result_settled_vector <= {SLOTS{1'b0}};
            result_groups         <= 4'd0;
            result_released       <= 1'b0;
        end else begin
            result_groups         <= result_found;
            result_released       <= release_fast;
            result_staged         <= result_valid && result_tag[7:5] == THIS_PORT;
            result_live           <= result_valid && result_tag[7:5] == THIS_PORT && !reset_wait && !down_event
                                     && result_tag[4] == seq_memory[result_tag[3:0]][0];
            result_settled        <= result_staged;
            result_owed           <= outstanding != 6'd0;
            result_waited         <= reset_wait;
            result_settled_vector <= result_vector;
        end

    always @(posedge core_clk) begin
        result_slot          <= result_tag[3:0];
        result_slots         <= decode(1'b1, result_tag[3:0]);
        result_staged_match  <= result_match;
        result_staged_app    <= result_app;
        result_settled_slot  <= result_slot;
        result_settled_match <= result_staged_match;
        result_settled_app   <= result_staged_app;
    end

    // ------------------------------------------------------------------------
    // Offer control
    // ------------------------------------------------------------------------

    reg              compare_pick_valid;
    reg              compare_pick_ready;
    reg  [3:0]       compare_pick_index;
    reg  [SLOTS-1:0] compare_pick_select;
    reg              stat_pick_valid;
    reg              stat_pick_ready;
    reg  [3:0]       stat_pick_index;
    reg  [SLOTS-1:0] stat_pick_select;
    reg  [SLOTS-1:0] stat_select;
    reg              end_pick_valid;
    reg  [3:0]       end_reason_bits;           // blank, matched, fcs_ok, rx_error
    reg  [3:0]       end_pick_index;
    reg  [SLOTS-1:0] end_pick_select;
    reg  [SLOTS-1:0] end_select;
    reg              end_insert;

    wire stat_free      = !stat_valid || stat_taken;
    wire stat_consume   = stat_free && stat_pick_ready && !down_event;
    wire end_free       = !end_valid || end_taken;
    wire end_reset_load = end_free && reset_end_due != 2'b00 && !down_event;
    wire end_consume    = end_free && reset_end_due == 2'b00 && end_pick_ready && !down_event;
    wire end_taken_now  = end_valid && end_taken;

    // A parked answer whose window is stored starts its compare straight
    // from the answer, ahead of the pick stage, so the compare offer follows
    // two cycles after the answer. The window memory reads the window of
    // the shown parked answer in every cycle in which its port is idle, so
    // the read does not wait for the answer check. Picked compares and
    // record reads go first, front 0 before front 1.
    wire [SLOTS-1:0] compare_ready_vector;
    wire       compare_start = !compare_valid && !compare_loading && compare_pick_ready && !down_event;
    wire       window_idle   = !compare_valid && !compare_loading;
    wire       fast_front_1  = !(answer_valid[0] && answer_kind_0 == ANSWER_PARKED);
    wire [4:0] fast_index    = fast_front_1 ? answer_seq_1[4:0] : answer_seq_0[4:0];
    wire       fast_fits     = fast_front_1 ? lookup_accepted[1] && answer_kind_1 == ANSWER_PARKED
                                            : lookup_accepted[0];
    wire       compare_fast  = fast_fits && compare_ready_vector[fast_index[3:0]] && window_idle && !compare_start
                               && !record_window_read && !down_event;
    wire       compare_begin = compare_start || compare_fast;

    // Slots held by an offer register or a frame memory job stay occupied
    // without a flag of their own. A slot whose inserted answer is settling
    // is held too, because its flow-start job starts only a cycle later.
    wire [SLOTS-1:0] held = ((compare_loading || compare_valid) && compare_frame ? compare_select : {SLOTS{1'b0}})
                            | (stat_valid ? stat_select : {SLOTS{1'b0}})
                            | (end_valid ? end_select : {SLOTS{1'b0}})
                            | record_held
                            | settled_insert_0 | settled_insert_1;

    // ------------------------------------------------------------------------
    // Verdict sources
    // ------------------------------------------------------------------------

    // A verdict that finds the offer register busy waits in a register of its
    // source, and that source takes nothing more until it has left. The
    // pending verdicts go first, in turn, so no source is held back for long.
    reg [17:0] pending_data_0;
    reg [17:0] pending_data_1;
    reg [7:0]  pending_seq;
    reg [1:0]  pending_turn;
    reg        take_0;
    reg        take_1;
    reg        take_key;

    always @* begin
        case (pending_turn)
            2'd1: begin
                take_1   = pending_1;
                take_key = !pending_1 && pending_key;
                take_0   = !pending_1 && !pending_key && pending_0;
            end
            2'd2: begin
                take_key = pending_key;
                take_0   = !pending_key && pending_0;
                take_1   = !pending_key && !pending_0 && pending_1;
            end
            default: begin
                take_0   = pending_0;
                take_1   = !pending_0 && pending_1;
                take_key = !pending_0 && !pending_1 && pending_key;
            end
        endcase
    end

    // The verdict register is loaded from the first plausible source, an
    // answer of a lookup kind and the current generation, before the ledger
    // has decided. When that answer is refused, the other front's verdict
    // goes to its pending register instead. A no-lookup verdict always
    // waits there for a cycle, which keeps the key path short.
    wire answer_plausible = answer_valid[0] && answer_current[0] && answer_kind_0 <= ANSWER_UNCLASSIFIED;
    wire key_verdict      = key_take && !key_lookup;
    wire verdict_free     = (!verdict_valid || verdict_taken) && !down_event;
    wire pending_any      = pending_0 || pending_1 || pending_key;
    wire from_pending     = verdict_free && pending_any;
    wire from_answer0     = verdict_free && !pending_any && running && lookup_fits[0];
    wire from_answer1     = verdict_free && !pending_any && running && !answer_plausible && lookup_fits[1];

    wire [17:0] answer_verdict_0 = {answer_seq_0, class_of(answer_kind_0),
                                    answer_kind_0 == ANSWER_HIT ? answer_app_0 : 8'd0};
    wire [17:0] answer_verdict_1 = {answer_seq_1, class_of(answer_kind_1),
                                    answer_kind_1 == ANSWER_HIT ? answer_app_1 : 8'd0};

    // ------------------------------------------------------------------------
    // Ring slots
    // ------------------------------------------------------------------------

    wire [SLOTS-1:0] compare_due_vector;
    wire [SLOTS-1:0] stat_due_vector;
    wire [SLOTS-1:0] end_due_vector;

    generate
        for (g = 0; g < SLOTS; g = g + 1) begin : slot
            reg occupied;
            reg key_seen;
            reg window_stored;
            reg tail_seen;
            reg stat_sent;
            reg window_blank;
            reg bank;

            // Classification steps, at most one set
            reg lookup_wait;
            reg parked_wait;
            reg classify_wait;
            reg tail_wait;
            reg end_due;
            reg insert_wait;

            wire key_here     = key_staged[g];
            wire compare_here = compare_taken_now && compare_frame && compare_select[g];
            wire end_here     = end_taken_now && end_select[g];
            wire answered     = staged_lookup_0[g] || staged_lookup_1[g];
            wire parked       = staged_lookup_1[g] ? staged_parked[1] : staged_parked[0];
            wire inserted_0   = staged_insert_0[g] && !bank && insert_wait;
            wire inserted_1   = staged_insert_1[g] && bank && insert_wait;
            wire result_here  = result_select[g] && classify_wait;
            wire empty_end    = parked_wait && window_stored && window_blank;

            wire busy     = lookup_wait || parked_wait || classify_wait || tail_wait || end_due || insert_wait
                            || held[g];
            wire finished = key_seen && stat_sent && window_stored && !busy;

            // Control flags, all cleared together when the slot is freed. The
            // clear is synchronous so that it shares the flip-flops' reset
            // input. A finished frame stays finished, since nothing can name
            // its slot any more, so the retirement is registered first.
            reg retire;

            always @(posedge core_clk)
                if (slot_reset || down_event || retire) begin
                    retire        <= 1'b0;
                    occupied      <= 1'b0;
                    key_seen      <= 1'b0;
                    window_stored <= 1'b0;
                    tail_seen     <= 1'b0;
                    stat_sent     <= 1'b0;
                    lookup_wait   <= 1'b0;
                    parked_wait   <= 1'b0;
                    classify_wait <= 1'b0;
                    tail_wait     <= 1'b0;
                    end_due       <= 1'b0;
                    insert_wait   <= 1'b0;
                end else begin
                    retire <= finished;

                    // Records and offers
                    if (key_here || window_staged[g] || tail_staged[g])
                        occupied <= 1'b1;
                    if (key_here)
                        key_seen <= 1'b1;
                    if (window_staged[g])
                        window_stored <= 1'b1;
                    if (tail_staged[g])
                        tail_seen <= 1'b1;
                    if (stat_consume && stat_pick_select[g])
                        stat_sent <= 1'b1;

                    // Classification
                    if (key_here && key_staged_lookup)
                        lookup_wait <= 1'b1;
                    else if (answered)
                        lookup_wait <= 1'b0;
                    if (answered && parked && !(compare_loading && compare_select[g]))
                        parked_wait <= 1'b1;
                    else if (empty_end || (compare_start && compare_pick_select[g]))
                        parked_wait <= 1'b0;
                    if (compare_here)
                        classify_wait <= 1'b1;
                    else if (result_here)
                        classify_wait <= 1'b0;
                    if (result_here && result_staged_match)
                        tail_wait <= 1'b1;
                    else if (tail_seen)
                        tail_wait <= 1'b0;
                    if ((result_here && !result_staged_match && !result_released) || (tail_wait && tail_seen)
                        || empty_end)
                        end_due <= 1'b1;
                    else if (end_consume && end_pick_select[g])
                        end_due <= 1'b0;
                    if (end_here && end_insert)
                        insert_wait <= 1'b1;
                    else if (inserted_0 || inserted_1)
                        insert_wait <= 1'b0;
                end

            // Data fields, meaningful only while the slot is occupied
            always @(posedge core_clk) begin
                if (key_here)
                    bank <= key_staged_bank;
                if (window_staged[g])
                    window_blank <= window_staged_blank;
            end

            assign occupied_vector[g]      = occupied;
            assign key_seen_vector[g]      = key_seen;
            assign inserted_answer_0[g]    = inserted_0;
            assign inserted_answer_1[g]    = inserted_1;
            assign result_vector[g]        = result_here;
            assign classify_vector[g]      = classify_wait;
            assign compare_ready_vector[g] = window_stored && !window_blank;
            assign compare_due_vector[g]   = parked_wait && window_stored && !window_blank;
            assign stat_due_vector[g]      = key_seen && !lookup_wait && tail_seen && !stat_sent;
            assign end_due_vector[g]       = end_due;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Slot fields in LUT RAM
    // ------------------------------------------------------------------------

    // Fields with a single writer are kept in LUT RAM and read by the pick
    // stages, which avoids a 32-way select of slot registers per offer. The
    // end flags (blank, matched, fcs_ok, rx_error) are never cleared, because
    // each is written for the slot's frame before its end can fall due.
    reg  [1:0]  route_memory    [0:SLOTS-1];    // lookup, bank
    reg  [7:0]  hit_memory_0    [0:SLOTS-1];    // application of a hit, else 0
    reg  [7:0]  hit_memory_1    [0:SLOTS-1];
    reg  [4:0]  tag_memory_0    [0:SLOTS-1];
    reg  [4:0]  tag_memory_1    [0:SLOTS-1];
    reg  [7:0]  match_memory    [0:SLOTS-1];
    reg  [15:0] length_memory   [0:SLOTS-1];
    reg         blank_memory    [0:SLOTS-1];
    reg         matched_memory  [0:SLOTS-1];
    reg  [1:0]  tail_memory     [0:SLOTS-1];    // fcs_ok, rx_error

    always @(posedge core_clk) begin
        if (key_staged_valid)
            route_memory[key_staged_slot] <= {key_staged_lookup, key_staged_bank};
        if (staged_lookup[0]) begin
            hit_memory_0[staged_slot_0] <= staged_kind_0 == ANSWER_HIT ? staged_app_0 : 8'd0;
            tag_memory_0[staged_slot_0] <= staged_tag_0;
        end
        if (staged_lookup[1]) begin
            hit_memory_1[staged_slot_1] <= staged_kind_1 == ANSWER_HIT ? staged_app_1 : 8'd0;
            tag_memory_1[staged_slot_1] <= staged_tag_1;
        end
        if (result_accepted) begin
            match_memory[result_settled_slot]   <= result_settled_app;
            matched_memory[result_settled_slot] <= result_settled_match;
        end
        if (tail_staged_valid) begin
            length_memory[tail_staged_slot] <= tail_staged_length;
            tail_memory[tail_staged_slot]   <= {tail_staged_fcs_ok, tail_staged_rx_error};
        end
        if (window_staged_valid)
            blank_memory[window_staged_seq[3:0]] <= window_staged_blank;
    end

    // ------------------------------------------------------------------------
    // Port reset and generation
    // ------------------------------------------------------------------------

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            down          <= 1'b1;
            down_last     <= 1'b1;
            running       <= 1'b0;
            generation    <= 2'd0;
            reset_wait    <= 1'b0;
            reset_done    <= 2'b00;
            reset_end_due <= 2'b00;
            outstanding   <= 6'd0;
        end else begin
            down        <= port_down;
            down_last   <= down;
            running     <= 1'b1;
            outstanding <= outstanding + {5'd0, compare_taken_now} - {5'd0, result_staged && outstanding != 6'd0};
            if (down_event) begin
                generation    <= generation + 2'd1;
                reset_wait    <= 1'b1;
                reset_done    <= 2'b00;
                reset_end_due <= 2'b11;
            end else begin
                reset_done <= reset_done | reset_accepted;
                if (reset_wait && reset_done == 2'b11 && outstanding == 6'd0 && !compare_valid && !result_staged
                    && !compare_loading && !record_active)
                    reset_wait <= 1'b0;
                if (end_reset_load)
                    reset_end_due <= {reset_end_due[1] && reset_end_due[0], 1'b0};
            end
        end

    // ------------------------------------------------------------------------
    // Lookup offer
    // ------------------------------------------------------------------------

    // An offer of a dropped frame is withdrawn. Its key can still reach the
    // bank front at that edge, which then sees an older generation.
    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset)
            lookup_valid <= 1'b0;
        else if (down_event)
            lookup_valid <= 1'b0;
        else if (lookup_start)
            lookup_valid <= 1'b1;
        else if (lookup_taken)
            lookup_valid <= 1'b0;

    always @(posedge core_clk)
        if (!lookup_valid)
            lookup_data <= {key_bank, generation, THIS_PORT, key_seq, key_bucket, key_signature};

    // ------------------------------------------------------------------------
    // Verdict offer
    // ------------------------------------------------------------------------

    wire        verdict_load = from_pending || from_answer0 || from_answer1;
    reg  [17:0] verdict_next;

    always @* begin
        if (pending_any)
            verdict_next = take_0 ? pending_data_0 : take_1 ? pending_data_1 : {pending_seq, NO_LOOKUP, 8'd0};
        else if (answer_plausible)
            verdict_next = answer_verdict_0;
        else
            verdict_next = answer_verdict_1;
    end

    // Pending verdicts of dropped frames are dropped with them, but one
    // already offered is kept.
    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            verdict_valid <= 1'b0;
            pending_0     <= 1'b0;
            pending_1     <= 1'b0;
            pending_key   <= 1'b0;
            pending_turn  <= 2'd0;
        end else begin
            if (verdict_load)
                verdict_valid <= 1'b1;
            else if (verdict_taken)
                verdict_valid <= 1'b0;
            if (down_event) begin
                pending_0   <= 1'b0;
                pending_1   <= 1'b0;
                pending_key <= 1'b0;
            end else begin
                if (lookup_accepted[0] && !from_answer0)
                    pending_0 <= 1'b1;
                else if (from_pending && take_0)
                    pending_0 <= 1'b0;
                if (lookup_accepted[1] && !from_answer1)
                    pending_1 <= 1'b1;
                else if (from_pending && take_1)
                    pending_1 <= 1'b0;
                if (key_verdict)
                    pending_key <= 1'b1;
                else if (from_pending && take_key)
                    pending_key <= 1'b0;
            end
            if (from_pending)
                pending_turn <= take_0 ? 2'd1 : take_1 ? 2'd2 : 2'd0;
        end

    always @(posedge core_clk) begin
        if (verdict_free)
            verdict_data <= {THIS_PORT, verdict_next};
        if (!pending_0)
            pending_data_0 <= answer_verdict_0;
        if (!pending_1)
            pending_data_1 <= answer_verdict_1;
        if (!pending_key)
            pending_seq <= key_seq;
    end

    // ------------------------------------------------------------------------
    // Pick stages
    // ------------------------------------------------------------------------

    // Each stage holds the lowest due slot that it has not yet handed on. The
    // slot's own flag clears when the stage hands it to its offer register.
    // The index is encoded from the one-hot pick a cycle later, and the end
    // stage takes one more cycle, in which it reads the picked slot's end
    // flags at that index.
    wire [SLOTS-1:0] compare_candidates = compare_due_vector & ~compare_pick_select;
    wire [SLOTS-1:0] stat_candidates    = stat_due_vector & ~stat_pick_select;
    wire [SLOTS-1:0] end_candidates     = end_due_vector & ~end_pick_select;
    wire [SLOTS-1:0] compare_lowest     = lowest_set(compare_candidates);
    wire [SLOTS-1:0] stat_lowest        = lowest_set(stat_candidates);
    wire [SLOTS-1:0] end_lowest         = lowest_set(end_candidates);
    wire             compare_load       = !compare_pick_valid || compare_start;
    wire             stat_load          = !stat_pick_valid || stat_consume;
    wire             end_load           = !end_pick_valid || end_consume;
    reg              end_pick_indexed;

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            compare_pick_valid  <= 1'b0;
            compare_pick_ready  <= 1'b0;
            compare_pick_select <= {SLOTS{1'b0}};
            stat_pick_valid     <= 1'b0;
            stat_pick_ready     <= 1'b0;
            stat_pick_select    <= {SLOTS{1'b0}};
            end_pick_valid      <= 1'b0;
            end_pick_indexed    <= 1'b0;
            end_pick_ready      <= 1'b0;
            end_pick_select     <= {SLOTS{1'b0}};
        end else if (down_event) begin
            compare_pick_valid  <= 1'b0;
            compare_pick_ready  <= 1'b0;
            compare_pick_select <= {SLOTS{1'b0}};
            stat_pick_valid     <= 1'b0;
            stat_pick_ready     <= 1'b0;
            stat_pick_select    <= {SLOTS{1'b0}};
            end_pick_valid      <= 1'b0;
            end_pick_indexed    <= 1'b0;
            end_pick_ready      <= 1'b0;
            end_pick_select     <= {SLOTS{1'b0}};
        end else begin
            compare_pick_ready <= compare_pick_valid && !compare_load;
            if (compare_load) begin
                compare_pick_valid  <= compare_candidates != 0;
                compare_pick_select <= compare_lowest;
            end
            stat_pick_ready <= stat_pick_valid && !stat_load;
            if (stat_load) begin
                stat_pick_valid  <= stat_candidates != 0;
                stat_pick_select <= stat_lowest;
            end
            end_pick_indexed <= end_pick_valid && !end_load;
            end_pick_ready   <= end_pick_indexed && !end_load;
            if (end_load) begin
                end_pick_valid  <= end_candidates != 0;
                end_pick_select <= end_lowest;
            end
        end

    // Indexes and end reason
    always @(posedge core_clk) begin
        compare_pick_index <= encode(compare_pick_select);
        compare_pick_high  <= seq_memory[encode(compare_pick_select)][0];
        stat_pick_index    <= encode(stat_pick_select);
        end_pick_index     <= encode(end_pick_select);
        end_reason_bits    <= {blank_memory[end_pick_index], matched_memory[end_pick_index],
                               tail_memory[end_pick_index]};
    end

    // ------------------------------------------------------------------------
    // Statistics offer
    // ------------------------------------------------------------------------

    wire [1:0] stat_route = route_memory[stat_pick_index];
    wire [7:0] stat_app   = stat_route[0] ? hit_memory_1[stat_pick_index] : hit_memory_0[stat_pick_index];

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            stat_valid  <= 1'b0;
            stat_select <= {SLOTS{1'b0}};
        end else begin
            if (stat_consume)
                stat_valid <= 1'b1;
            else if (stat_taken)
                stat_valid <= 1'b0;
            if (down_event)
                stat_select <= {SLOTS{1'b0}};
            else if (stat_consume)
                stat_select <= stat_pick_select;
        end

    always @(posedge core_clk)
        if (stat_consume)
            stat_data <= {THIS_PORT, stat_route[1] ? stat_app : 8'd0, length_memory[stat_pick_index]};

    // ------------------------------------------------------------------------
    // End offer
    // ------------------------------------------------------------------------

    wire       end_bank      = route_memory[end_pick_index][0];
    wire [4:0] end_tag       = end_bank ? tag_memory_1[end_pick_index] : tag_memory_0[end_pick_index];
    wire [1:0] end_reason    = end_reason_bits[3] ? REASON_EMPTY
                               : !end_reason_bits[2] || (end_reason_bits[0] && end_reason_bits[1]) ? REASON_RELEASE
                               : !end_reason_bits[1] ? REASON_BAD_FCS : REASON_INSERT;
    wire       end_is_insert = end_reason == REASON_INSERT;
    wire       release_bank  = route_memory[result_input_slot][0];
    wire [4:0] release_tag   = release_bank ? tag_memory_1[result_input_slot] : tag_memory_0[result_input_slot];

    // Port reset ends go first, bank 0 before bank 1, then picked ends. A
    // free end register otherwise loads the release of the shown result, and
    // valid says whether it is one. An end already offered is kept, because
    // the end path always accepts it within a few cycles.
    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            end_valid  <= 1'b0;
            end_select <= {SLOTS{1'b0}};
        end else begin
            if (end_reset_load || end_consume || release_fast)
                end_valid <= 1'b1;
            else if (end_taken)
                end_valid <= 1'b0;
            if (down_event || end_reset_load)
                end_select <= {SLOTS{1'b0}};
            else if (end_consume)
                end_select <= end_pick_select;
            else if (end_free)
                end_select <= decode(1'b1, result_input_slot);
        end

    always @(posedge core_clk)
        if (end_reset_load)
            end_data <= {!reset_end_due[0], END_PORT_RESET, generation, THIS_PORT, 8'd0, 5'd0, 8'd0};
        else if (end_consume) begin
            end_data   <= {end_bank, end_is_insert ? END_INSERT : END_RELEASE, generation, THIS_PORT,
                           seq_memory[end_pick_index], end_pick_index, end_tag,
                           end_is_insert ? match_memory[end_pick_index] : 8'd0};
            end_insert <= end_is_insert;
        end else if (end_free) begin
            end_data   <= {release_bank, END_RELEASE, generation, THIS_PORT, seq_memory[result_input_slot],
                           result_input_slot, release_tag, 8'd0};
            end_insert <= 1'b0;
        end

    // ------------------------------------------------------------------------
    // Window memory
    // ------------------------------------------------------------------------

    // A whole window record is written while it is shown and read in one
    // access. It is written at bits 4:0 of its sequence number, whether it
    // is taken or not, so the write does not wait for the ring look-up. A
    // window shown while its slot is busy belongs to the frame 16 numbers
    // later, which has the other address. The array output is the compare
    // offer data. No read is enabled while a compare loads or is offered,
    // so it holds while the offer waits.
    wire [287:0] window_output;
    wire         window_read;
    wire [4:0]   window_read_index;

    wire [7:0]   window_clear;
    wire [31:0]  window_upper = {10'd0, window_data[277:256]};

    assign window_read       = compare_start || record_window_read || window_idle;
    assign window_read_index = compare_pick_ready && !compare_valid && !compare_loading
                               ? {compare_pick_high, compare_pick_index}
                               : record_window_read ? record_window_index : fast_index;

    // One block per word of the window, with four of the upper bits
    generate
        for (g = 0; g < 8; g = g + 1) begin : window_slice
            wire [35:0] slice_output;

            port_sequencer_memory #(
                .WIDTH  (36),
                .STAGES (1)
            ) windows (
                .core_clk      (core_clk),
                .write_enable  (window_valid && record_open),
                .write_address ({4'd0, window_seq[4:0]}),
                .write_data    ({window_upper[4 * g +: 4], window_data[32 * g +: 32]}),
                .read_enable   (window_read),
                .clear         (window_clear[g]),
                .hold          (1'b0),
                .read_address  ({4'd0, window_read_index}),
                .read_data     (slice_output));

            assign window_output[32 * g +: 32]     = slice_output[31:0];
            assign window_output[256 + 4 * g +: 4] = slice_output[35:32];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Compare offer
    // ------------------------------------------------------------------------

    // An offer of a dropped frame is kept but no longer names its slot. One
    // that is still loading at the port reset is not made.
    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            compare_loading <= 1'b0;
            compare_valid   <= 1'b0;
            compare_frame   <= 1'b0;
        end else begin
            compare_loading <= compare_begin;
            if (compare_loading && !down_event)
                compare_valid <= 1'b1;
            else if (compare_taken)
                compare_valid <= 1'b0;
            if (down_event)
                compare_frame <= 1'b0;
            else if (compare_begin)
                compare_frame <= 1'b1;
        end

    // The slot of the next compare is loaded in every cycle in which none is
    // loading or offered, so its enable does not wait for the answer check
    always @(posedge core_clk)
        if (!compare_valid && !compare_loading) begin
            compare_index  <= compare_start ? {compare_pick_high, compare_pick_index} : fast_index;
            compare_select <= compare_start ? compare_pick_select : decode(1'b1, fast_index[3:0]);
        end

    assign compare_data = {THIS_PORT, compare_index, window_output[255:0]};

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_window_bits = &{1'b0, window_output[287:278]};
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------------
    // Flow-start and sample records
    // ------------------------------------------------------------------------

    // Only the tap unit sends flow-start and sample records. The inline unit
    // keeps no key words and has no record stream.
    generate
        if (VARIANT == 0) begin : tap_records
            reg              packet_active;
            reg              record_sample;
            reg  [3:0]       record_slot;
            reg              record_high;               // sequence bit 4 of the record's frame
            reg              record_read_key;           // key word in the read stage
            reg  [3:0]       record_index;
            reg  [SLOTS-1:0] record_select;
            reg              record_register_valid;
            reg  [31:0]      record_register;
            reg              record_register_last;

            assign record_active = packet_active;
            assign record_held   = packet_active ? record_select : {SLOTS{1'b0}};
            assign record_valid  = record_register_valid;
            assign record_data   = record_register;
            assign record_last   = record_register_last;

            // Key memory

            // Five words of each key are kept for the records, one block
            // each: lo_addr, hi_addr, both ports, signature and {reverse,
            // proto, bank, bucket}. A key is written while it is shown, like
            // a window, and a word is read with the other blocks' outputs
            // cleared.
            wire [31:0] key_output;
            reg         key_reverse;
            wire        key_read;
            wire [2:0]  key_read_word;

            wire [159:0] key_words = {key_tuple[104], 7'd0, key_tuple[7:0], key_bank, key_bucket, key_signature,
                                      key_tuple[71:56], key_tuple[23:8], key_tuple[55:24], key_tuple[103:72]};
            wire [4:0]   key_clear = key_read ? ~(5'd1 << key_read_word) : 5'd0;
            wire [179:0] key_slices;
            wire [23:0]  key_fields = key_slices[167:144];
            reg  [31:0]  key_word_first;
            reg  [31:0]  key_word_second;
            reg  [23:0]  key_word_fields;

            for (g = 0; g < 5; g = g + 1) begin : key_slice
                port_sequencer_memory #(
                    .WIDTH  (36),
                    .STAGES (1)
                ) keys (
                    .core_clk      (core_clk),
                    .write_enable  (key_valid && record_open),
                    .write_address ({4'd0, key_seq[4:0]}),
                    .write_data    ({4'd0, key_words[32 * g +: 32]}),
                    .read_enable   (key_read),
                    .clear         (key_clear[g]),
                    .hold          (1'b0),
                    .read_address  ({4'd0, record_high, record_slot}),
                    .read_data     (key_slices[36 * g +: 36]));
            end

            // Words are merged by OR in pairs, because the blocks can be
            // placed far apart. A sample takes the protocol of word 4 in bits
            // 15:8 and the flow start its low three bytes.
            always @(posedge core_clk)
                if (!record_read_key) begin
                    key_word_first  <= 32'd0;
                    key_word_second <= 32'd0;
                    key_word_fields <= 24'd0;
                end else begin
                    key_word_first  <= key_slices[31:0] | key_slices[67:36];
                    key_word_second <= key_slices[103:72] | key_slices[139:108];
                    key_word_fields <= record_sample ? {8'd0, key_fields[23:16], 8'd0} : key_fields;
                end

            always @(posedge core_clk)
                if (record_read_key)
                    key_reverse <= key_slices[175];

            assign key_output = key_word_first | key_word_second | {8'd0, key_word_fields};

            /* verilator lint_off UNUSEDSIGNAL */
            wire unused_key_bits = &{1'b0, key_slices[35:32], key_slices[71:68], key_slices[107:104],
                                     key_slices[143:140], key_slices[179:176], key_slices[174:168]};
            /* verilator lint_on UNUSEDSIGNAL */

            // Record stream

            // One record packet at a time, a word a cycle. Every word is read in
            // order, reaches the memory outputs two edges later, and is then built
            // and queued, so a stalled stream never holds a read. A word is read
            // only when the queue has room for it and for every word still in the
            // read pipeline. A sample reads its window words through the window
            // memory port whenever no compare uses it. A record due while one is
            // being sent is dropped and counted.
            localparam [31:0] FLOW_START_HEADER = {4'h8, 4'd1, 8'h00, 16'd6};
            localparam [31:0] SAMPLE_HEADER     = {4'h8, 4'd3, 8'h00, 16'd13};

            reg  [7:0]  flow_app;
            reg  [15:0] sample_payload_length;
            reg  [5:0]  sample_window_bytes;
            reg         record_reverse;

            wire sample_due   = result_accepted && !result_settled_match && !down_event;
            wire flow_due_0   = inserted_accepted[0] && settled_created[0] && !down_event;
            wire flow_due_1   = inserted_accepted[1] && settled_created[1] && !down_event;
            wire sample_start = sample_due && !packet_active;
            wire flow_start_0 = flow_due_0 && !packet_active && !sample_due;
            wire flow_start_1 = flow_due_1 && !packet_active && !sample_due && !flow_due_0;
            assign tap_drops  = {sample_due && packet_active, flow_due_0 && (packet_active || sample_due),
                                 flow_due_1 && (packet_active || sample_due || flow_due_0)};

            // Read side
            reg  [3:0] record_issue_index;
            reg        record_read_valid;
            reg  [3:0] record_read_index;
            reg        record_built_valid;
            reg        record_read_window;
            reg  [2:0] queue_count;

            // The kind of the next word to read, whether one is left and whether
            // the queue has room for it are registered, because the read decision
            // drives the address of every window block
            reg        issue_window_word;
            reg        issue_key_word;
            reg        record_more;
            reg  [2:0] queue_claimed;               // queued words and words being read
            reg        record_room;

            wire       record_request = packet_active && record_more && record_room
                                        && (!issue_window_word
                                            || (!compare_valid && !compare_loading && !compare_pick_ready));
            wire [3:0] issue_next     = record_issue_index + 4'd1;

            assign record_window_read = record_request && issue_window_word;
            assign window_clear       = record_window_read && record_issue_index != 4'd0
                                        ? ~(8'd1 << (record_issue_index[2:0] - 3'd1)) : 8'd0;
            assign record_window_index = {record_high, record_slot};
            assign key_read           = record_request && issue_key_word;
            assign key_read_word      = !record_sample ? record_issue_index[2:0] - 3'd1
                                        : record_issue_index == 4'd12 ? 3'd4 : record_issue_index[2:0] - 3'd1;

            // Build side, at the word position of the data at the memory outputs:
            // 0 header, then the record words
            wire record_made_word   = record_index == 4'd0 || record_index == (record_sample ? 4'd13 : 4'd6);
            wire record_last_word   = record_index == (record_sample ? 4'd13 : 4'd6);
            wire record_key_last    = record_index == (record_sample ? 4'd12 : 4'd5);

            // A sample reads its window row once for the lengths and then once per
            // word, with every other block's output cleared. The words are then
            // merged by OR, half in the read stage and half in the build stage, so
            // the block RAM output passes through one LUT level only. Read-stage
            // registers of words that are not read hold zero, so a record word is
            // the OR of every source.
            reg  [31:0] window_word_low;
            reg  [31:0] window_word_high;
            wire [31:0] window_word = window_word_low | window_word_high;
            reg  [31:0] record_extra;

            always @(posedge core_clk)
                if (!record_read_window) begin
                    window_word_low  <= 32'd0;
                    window_word_high <= 32'd0;
                end else begin
                    window_word_low  <= window_output[31:0] | window_output[63:32] | window_output[95:64]
                                        | window_output[127:96];
                    window_word_high <= window_output[159:128] | window_output[191:160] | window_output[223:192]
                                        | window_output[255:224];
                end

            always @* begin
                record_extra = 32'd0;
                if (record_index == 4'd0)
                    record_extra = record_sample ? SAMPLE_HEADER : FLOW_START_HEADER;
                else if (record_made_word)
                    record_extra = {THIS_PORT, record_reverse, 28'd0};
                else if (record_sample && record_index == 4'd12)
                    record_extra = {sample_payload_length, 8'd0, 2'b00, sample_window_bytes};
                else if (!record_sample && record_index == 4'd5)
                    record_extra = {flow_app, 24'd0};
            end

            wire [31:0] record_next = record_extra | window_word | key_output;

            // Word queue in LUT RAM
            (* ram_style = "distributed" *)
            reg  [32:0] record_queue [0:3];
            reg  [1:0]  queue_write;
            reg  [1:0]  queue_read;

            wire        record_free = !record_register_valid || record_ready;
            wire [32:0] queue_head  = record_queue[queue_read];
            wire        record_load = queue_count != 3'd0 && record_free;

            always @(posedge core_clk)
                if (record_built_valid)
                    record_queue[queue_write] <= {record_last_word, record_next};

            // A packet whose first word has been read is always completed, and the
            // port reset waits for it, so no new frame reuses its slot meanwhile.
            always @(posedge core_clk or posedge sequencer_reset)
                if (sequencer_reset) begin
                    packet_active         <= 1'b0;
                    record_read_valid     <= 1'b0;
                    record_read_window    <= 1'b0;
                    record_read_key       <= 1'b0;
                    record_built_valid    <= 1'b0;
                    record_register_valid <= 1'b0;
                    queue_write           <= 2'd0;
                    queue_read            <= 2'd0;
                    queue_count           <= 3'd0;
                    queue_claimed         <= 3'd0;
                    record_room           <= 1'b1;
                end else begin
                    if (record_load)
                        record_register_valid <= 1'b1;
                    else if (record_ready)
                        record_register_valid <= 1'b0;
                    if (down_event && record_issue_index == 4'd0 && !record_request)
                        packet_active <= 1'b0;
                    else if (sample_start || flow_start_0 || flow_start_1)
                        packet_active <= 1'b1;
                    else if (record_load && queue_head[32])
                        packet_active <= 1'b0;
                    record_read_valid  <= record_request;
                    record_read_window <= record_window_read && record_issue_index != 4'd0;
                    record_read_key    <= key_read;
                    record_built_valid <= record_read_valid;
                    if (record_built_valid)
                        queue_write <= queue_write + 2'd1;
                    if (record_load)
                        queue_read <= queue_read + 2'd1;
                    queue_count   <= queue_count + {2'd0, record_built_valid} - {2'd0, record_load};
                    queue_claimed <= queue_claimed + {2'd0, record_request} - {2'd0, record_load};
                    record_room   <= queue_claimed + {2'd0, record_request} - {2'd0, record_load} < 3'd4;
                end

            always @(posedge core_clk) begin
                if (!packet_active) begin
                    record_sample      <= sample_due;
                    record_slot        <= sample_due ? result_settled_slot
                                          : flow_due_0 ? settled_slot_0 : settled_slot_1;
                    record_high        <= seq_memory[sample_due ? result_settled_slot
                                                     : flow_due_0 ? settled_slot_0 : settled_slot_1][0];
                    record_select      <= sample_due ? result_settled_vector
                                          : flow_due_0 ? settled_insert_0 : settled_insert_1;
                    flow_app           <= flow_due_0 ? settled_app_0 : settled_app_1;
                    record_issue_index <= 4'd0;
                    issue_window_word  <= sample_due;
                    issue_key_word     <= 1'b0;
                    record_more        <= 1'b1;
                end else if (record_request) begin
                    record_issue_index <= issue_next;
                    issue_window_word  <= record_sample && issue_next <= 4'd8;
                    issue_key_word     <= !(record_sample && issue_next <= 4'd8)
                                          && issue_next != (record_sample ? 4'd13 : 4'd6);
                    record_more        <= issue_next != (record_sample ? 4'd14 : 4'd7);
                end
                record_read_index <= record_issue_index;
                record_index      <= record_read_index;
                if (record_load)
                    {record_register_last, record_register} <= queue_head;
                if (record_read_valid && record_sample && record_read_index == 4'd0) begin
                    sample_payload_length <= window_output[277:262];
                    sample_window_bytes   <= window_output[261:256];
                end
                if (record_built_valid && record_key_last)
                    record_reverse <= key_reverse;
            end
        end else begin : no_records
            assign record_active       = 1'b0;
            assign record_held         = {SLOTS{1'b0}};
            assign record_window_read  = 1'b0;
            assign record_window_index = 5'd0;
            assign window_clear        = 8'd0;
            assign tap_drops           = 3'b000;
            assign record_valid        = 1'b0;
            assign record_data         = 32'd0;
            assign record_last         = 1'b0;

            /* verilator lint_off UNUSEDSIGNAL */
            wire unused_record_inputs = &{1'b0, key_tuple, record_ready, window_output[277:256], settled_created,
                                          settled_app_0, settled_app_1, settled_slot_0, settled_slot_1,
                                          result_settled_vector, result_settled_match, inserted_accepted};
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    // Unexpected answers and results and tap event drops can come several in
    // one cycle, so they are counted up and sent one pulse a cycle.
    function [3:0] saturate;
        input [3:0] count;
        input [2:0] added;
        reg   [4:0] sum;
        begin
            sum      = {1'b0, count} + {4'd0, added[0]} + {4'd0, added[1]} + {4'd0, added[2]}
                       - {4'd0, count != 4'd0};
            saturate = sum[4] ? 4'd15 : sum[3:0];
        end
    endfunction

    reg  [3:0] unexpected_pending;
    reg  [3:0] tap_drops_pending;
    reg  [2:0] unexpected_seen;
    reg  [2:0] tap_drops_seen;
    reg        verdict_loaded;

    wire [3:0] unexpected_next = saturate(unexpected_pending, unexpected_seen);
    wire [3:0] tap_drops_next  = saturate(tap_drops_pending, tap_drops_seen);

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            events             <= 7'd0;
            unexpected_pending <= 4'd0;
            tap_drops_pending  <= 4'd0;
            unexpected_seen    <= 3'd0;
            tap_drops_seen     <= 3'd0;
            verdict_loaded     <= 1'b0;
        end else begin
            unexpected_seen    <= {answer_unexpected, result_unexpected};
            tap_drops_seen     <= tap_drops;
            verdict_loaded     <= verdict_load;
            events[0]          <= verdict_loaded && verdict_data[9:8] == UNCLASSIFIED;
            events[1]          <= result_accepted && result_settled_match;
            events[2]          <= result_accepted && !result_settled_match;
            events[3]          <= end_consume && end_reason == REASON_BAD_FCS;
            events[4]          <= end_consume && end_reason == REASON_EMPTY;
            events[5]          <= unexpected_pending != 4'd0;
            events[6]          <= tap_drops_pending != 4'd0;
            unexpected_pending <= unexpected_next;
            tap_drops_pending  <= tap_drops_next;
        end

    // ------------------------------------------------------------------------
    // Port counter steps
    // ------------------------------------------------------------------------

    // The counters themselves are kept by the flow registers
    reg        frame_step;
    reg [15:0] byte_step;
    reg        fcs_error_step;
    reg        runt_step;
    reg        receive_error_step;
    reg [15:0] drop_step;
    reg        no_lookup_step;

    reg [15:0] drops_last;
    reg        drops_primed;

    // The drop count of the receive side runs on through a core reset, so
    // its base is taken only once the crossing is up again. Drops from
    // before the reset are then never counted twice.
    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            frame_step         <= 1'b0;
            fcs_error_step     <= 1'b0;
            runt_step          <= 1'b0;
            receive_error_step <= 1'b0;
            no_lookup_step     <= 1'b0;
            drops_primed       <= 1'b0;
        end else begin
            if (!down)
                drops_primed <= 1'b1;
            frame_step         <= tail_staged_valid;
            fcs_error_step     <= tail_staged_valid && !tail_staged_fcs_ok;
            runt_step          <= tail_staged_valid && tail_staged_runt;
            receive_error_step <= tail_staged_valid && tail_staged_rx_error;
            no_lookup_step     <= key_staged_valid && !key_staged_lookup;
        end

    // The byte and drop steps have no reset, so their clears map to the
    // synchronous reset of the flip-flops instead of a LUT a bit. Both
    // clear on the first clock of a core reset, before the flow registers
    // leave theirs.
    always @(posedge core_clk) begin
        drops_last <= drop_count;
        byte_step  <= tail_staged_valid ? tail_staged_length : 16'd0;
        drop_step  <= drops_primed ? drop_count - drops_last : 16'd0;
    end

    assign counter_steps = {no_lookup_step, drop_step, receive_error_step, runt_step, fcs_error_step,
                            byte_step, frame_step};

endmodule
