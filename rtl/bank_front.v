// ============================================================================
// bank_front.v  In-progress entries, waiting keys and answers of one bank
// ============================================================================

module bank_front #(
    parameter BANK        = 0,
    parameter BUCKET_BITS = 15
) (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         key_valid,
    output wire         key_ready,
    input  wire [59:0]  key_data,
    input  wire         end_valid,
    output wire         end_ready,
    input  wire [27:0]  end_data,
    output wire [5:0]   answer_valid,
    input  wire [5:0]   answer_ready,
    output wire [161:0] answer_data,
    output wire         request_valid,
    input  wire         request_ready,
    output wire [84:0]  request_data,
    input  wire         response_valid,
    output wire         response_ready,
    input  wire [86:0]  response_data,
    input  wire         bank_down,
    input  wire [7:0]   now,
    input  wire [7:0]   theta,
    input  wire         sweep_start,
    output wire         sweep_done,
    output wire         flow_end_valid,
    input  wire         flow_end_taken,
    output wire [65:0]  flow_end_data,
    output wire [19:0]  events
);

    localparam ENTRIES = 16;
    localparam SLOTS   = 32;
    localparam PORTS   = 6;

    localparam [14:0] BUCKET_MASK = 15'h7FFF >> (15 - BUCKET_BITS);

    // Entry states
    localparam [1:0] FREE      = 2'd0,
                     LOOKUP    = 2'd1,
                     PARKED    = 2'd2,
                     INSERTING = 2'd3;

    // Answer kinds
    localparam [2:0] ANSWER_HIT          = 3'd0,
                     ANSWER_PARKED       = 3'd1,
                     ANSWER_UNCLASSIFIED = 3'd2,
                     ANSWER_INSERTED     = 3'd3,
                     ANSWER_RESET_DONE   = 3'd4;

    // End kinds
    localparam [1:0] END_INSERT     = 2'd0,
                     END_RELEASE    = 2'd1,
                     END_PORT_RESET = 2'd2,
                     END_UNUSED     = 2'd3;

    // Response kinds
    localparam [2:0] RESPONSE_LOOKUP     = 3'd0,
                     RESPONSE_INSERT     = 3'd1,
                     RESPONSE_FLOW_END   = 3'd2,
                     RESPONSE_SWEEP_DONE = 3'd3;

    // Event bits
    localparam EVENT_LOOKUPS      = 0,
               EVENT_HITS         = 1,
               EVENT_PARKED       = 2,
               EVENT_PENDING_FULL = 3,
               EVENT_INITIALIZING = 4,
               EVENT_CREATED      = 5,
               EVENT_EXISTING     = 6,
               EVENT_EVICTIONS    = 7,
               EVENT_EXPIRIES     = 8,
               EVENT_SWEEP_DELETE = 9,
               EVENT_PARITY       = 10,
               EVENT_HELD_ASIDE   = 11,
               EVENT_STALE        = 12,
               EVENT_SWEEP_PASS   = 13,
               EVENT_UNEXPECTED   = 14,
               EVENT_INSERTS      = 15,
               EVENT_CANCELS      = 16,
               EVENT_HAND_OVERS   = 17,
               EVENT_MISMATCHES   = 18,
               EVENT_STALE_KEYS   = 19;

    integer port_index;
    integer slot_index;
    genvar  g;
    genvar  pair;

    function [3:0] index_of;
        input [15:0] select;
        integer      k;
        begin
            index_of = 4'd0;
            for (k = 0; k < 16; k = k + 1)
                index_of = index_of | (k[3:0] & {4{select[k]}});
        end
    endfunction

    function [5:0] port_select_of;
        input [2:0] port;
        begin
            port_select_of = 6'd1 << port;
        end
    endfunction

    function [26:0] answer_word;
        input [2:0]  kind;
        input [1:0]  gen;
        input [7:0]  seq;
        input [4:0]  tag;
        input [7:0]  app;
        input        created;
        begin
            answer_word = {kind, gen, seq, tag, app, created};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Local reset
    // ------------------------------------------------------------------------

    (* keep *) reg front_reset;

    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset) front_reset <= 1'b1;
        else            front_reset <= 1'b0;

    // ------------------------------------------------------------------------
    // Bank link state and epoch
    // ------------------------------------------------------------------------

    reg        bank_down_now;
    reg        bank_lost;
    reg  [1:0] epoch;

    // The loss is a flop, high in the first cycle of bank_down_now
    always @(posedge core_clk or posedge front_reset)
        if (front_reset) begin
            bank_down_now <= 1'b0;
            bank_lost     <= 1'b0;
            epoch         <= 2'd0;
        end else begin
            bank_down_now <= bank_down;
            bank_lost     <= bank_down && !bank_down_now;
            if (bank_lost)
                epoch <= epoch + 2'd1;
        end

    // ------------------------------------------------------------------------
    // Free lists
    // ------------------------------------------------------------------------

    // Both free lists are filled with every index after a reset, one a cycle
    reg  [5:0] fill_count;
    wire       filling = !fill_count[5];

    always @(posedge core_clk or posedge front_reset)
        if (front_reset)
            fill_count <= 6'd0;
        else if (filling)
            fill_count <= fill_count + 6'd1;

    wire       entry_free_valid;
    wire [3:0] entry_free_head;
    wire       slot_free_valid;
    wire [4:0] slot_free_head;
    wire       entry_claim;
    wire       slot_claim;
    wire       entry_release;
    wire [3:0] released_entry;
    wire       slot_release;
    wire [4:0] released_slot;

    /* verilator lint_off PINCONNECTEMPTY */
    bank_front_fifo #(.WIDTH(4), .DEPTH_LOG2(4)) entry_free_list (
        .clk         (core_clk),
        .reset       (front_reset),
        .flush       (1'b0),
        .write_valid ((filling && !fill_count[4]) || entry_release),
        .write_data  (filling ? fill_count[3:0] : released_entry),
        .full        (),
        .stored      (),
        .read_ready  (entry_claim),
        .read_valid  (entry_free_valid),
        .read_data   (entry_free_head));

    bank_front_fifo #(.WIDTH(5), .DEPTH_LOG2(5)) slot_free_list (
        .clk         (core_clk),
        .reset       (front_reset),
        .flush       (1'b0),
        .write_valid (filling || slot_release),
        .write_data  (filling ? fill_count[4:0] : released_slot),
        .full        (),
        .stored      (),
        .read_ready  (slot_claim),
        .read_valid  (slot_free_valid),
        .read_data   (slot_free_head));
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Port generations
    // ------------------------------------------------------------------------

    reg  [11:0] port_gen;
    wire        gen_write;
    wire [2:0]  gen_write_port;
    wire [1:0]  gen_write_value;

    always @(posedge core_clk or posedge front_reset)
        if (front_reset)
            port_gen <= 12'd0;
        else if (gen_write)
            port_gen[2*gen_write_port +: 2] <= gen_write_value;

    // ------------------------------------------------------------------------
    // Sources: response register, end FIFO, key register
    // ------------------------------------------------------------------------

    reg         response_held;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [86:0] response_word;                                    // way unused
    /* verilator lint_on UNUSEDSIGNAL */
    wire        response_pop;

    assign response_ready = !response_held;

    always @(posedge core_clk or posedge front_reset)
        if (front_reset)
            response_held <= 1'b0;
        else if (!response_held)
            response_held <= response_valid;
        else if (response_pop)
            response_held <= 1'b0;

    always @(posedge core_clk)
        if (!response_held)
            response_word <= response_data;

    wire [2:0]  response_kind    = response_word[86:84];

    // Epoch match and kind of the held response, kept in flops
    reg         response_current;
    reg         response_lookup;
    reg         response_insert;

    wire [86:82] response_next = response_held ? response_word[86:82] : response_data[86:82];

    always @(posedge core_clk) begin
        response_current <= response_next[83:82] == epoch + {1'b0, bank_lost};
        response_lookup  <= response_next[86:84] == RESPONSE_LOOKUP;
        response_insert  <= response_next[86:84] == RESPONSE_INSERT;
    end
    wire [3:0]  response_pending = response_word[76:73];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]  response_flags   = response_word[72:65];          // bits 7:6 and 4 unused
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0]  response_app     = response_word[17:10];

    // Ready is the FIFO's full flag, which never rises in operation
    wire        end_full;
    wire        end_stored;
    wire        end_head_valid;
    wire [27:0] end_head;
    wire        end_pop;

    assign end_ready = !end_full;

    bank_front_fifo #(.WIDTH(28), .DEPTH_LOG2(6), .FULL_FLAG(1), .BLOCK_RAM(1)) end_fifo (
        .clk         (core_clk),
        .reset       (front_reset),
        .flush       (1'b0),
        .write_valid (end_valid),
        .write_data  (end_data),
        .full        (end_full),
        .stored      (end_stored),
        .read_ready  (end_pop),
        .read_valid  (end_head_valid),
        .read_data   (end_head));

    wire [1:0]  end_kind = end_head[27:26];
    wire [1:0]  end_gen  = end_head[25:24];
    wire [2:0]  end_port = end_head[23:21];
    wire [7:0]  end_seq  = end_head[20:13];
    wire [7:0]  end_app  = end_head[7:0];

    // The key registers follow the input while the engine is empty, which
    // keeps the input valid off their enables. No entry changes then, so the
    // match vector taken with the key stays exact until the key executes.
    wire        operation_full_wire;
    wire        entry_scan_active;
    wire        operation_block_load;
    reg  [59:0] key_word;
    reg  [15:0] key_match;
    reg         key_stale;

    wire [46:0] key_hash_in  = {key_data[46:32] & BUCKET_MASK, key_data[31:0]};
    wire [15:0] key_equal_in;
    wire [15:0] entry_used;
    wire        key_stale_in = key_data[59:58] != port_gen[2*key_data[57:55] +: 2];

    assign key_ready = !operation_full_wire && !operation_block_load && !entry_scan_active && !response_held
                       && !end_head_valid && entry_free_valid && slot_free_valid;

    wire key_take = key_valid && key_ready;

    always @(posedge core_clk)
        if (!operation_full_wire) begin
            key_word  <= {key_data[59:47], key_hash_in};
            key_match <= key_equal_in & entry_used;
            key_stale <= key_stale_in;
        end

    wire [12:0] key_owner = {key_word[57:55], key_word[59:58], key_word[54:47]};
    wire [3:0]  key_tag   = index_of(key_match);

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    // Only the hashes, the states and the first-key flags are flops, because
    // they are compared or cleared in every entry at once. Owner, pending
    // index, hash copy, the orphan, silent and waiting flags and the waiting
    // list pointers are LUT RAM.
    wire [2*ENTRIES-1:0] entry_state;
    wire [ENTRIES-1:0]   entry_first_live;

    reg          apply_claim;
    reg  [15:0]  apply_claim_select;
    reg  [3:0]   apply_claim_entry;
    reg          apply_entry_write;
    reg  [15:0]  apply_select;
    reg  [1:0]   apply_state;
    reg          apply_orphan;
    reg          apply_silent;
    reg          apply_append;
    reg          apply_append_first;
    reg  [15:0]  apply_key_select;
    reg          apply_waiters_clear;
    reg          apply_pop;
    reg          apply_pop_live;
    reg  [2:0]   apply_pop_port;
    reg          apply_port_reset;
    reg  [2:0]   apply_reset_port;

    generate
        for (g = 0; g < ENTRIES; g = g + 1) begin : entry
            reg  [1:0]  state;
            reg         first_live;
            reg  [2:0]  first_port;
            reg  [46:0] hash;

            wire claim  = apply_claim && apply_claim_select[g];
            wire append = apply_append && apply_key_select[g];
            wire popped = apply_pop && apply_select[g];

            always @(posedge core_clk or posedge front_reset)
                if (front_reset) begin
                    state      <= FREE;
                    first_live <= 1'b0;
                end else begin
                    if (claim)
                        state <= LOOKUP;
                    else if (apply_entry_write && apply_select[g])
                        state <= apply_state;
                    if (append && apply_append_first)
                        first_live <= 1'b1;
                    else if (popped)
                        first_live <= apply_pop_live;
                    else if (apply_port_reset && first_port == apply_reset_port)
                        first_live <= 1'b0;
                end

            always @(posedge core_clk) begin
                if (claim)
                    hash <= key_word[46:0];
                if (append && apply_append_first)
                    first_port <= key_word[57:55];
                else if (popped)
                    first_port <= apply_pop_port;
            end

            // The hash compare is kept as one LUT for every two bits. Left
            // to itself, synthesis maps it to about 55 LUTs an entry
            // instead of 33.
            wire [47:0] same_bits = {1'b1, ~(hash ^ key_hash_in)};
            (* keep *)
            wire [23:0] same_pairs;

            for (pair = 0; pair < 24; pair = pair + 1) begin : pairs
                assign same_pairs[pair] = &same_bits[2*pair +: 2];
            end

            assign key_equal_in[g]       = &same_pairs;
            assign entry_used[g]         = state != FREE;
            assign entry_state[2*g +: 2] = state;
            assign entry_first_live[g]   = first_live;
        end
    endgenerate

    (* ram_style = "distributed" *) reg [12:0] owner_store   [0:ENTRIES-1];
    (* ram_style = "distributed" *) reg [3:0]  pending_store [0:ENTRIES-1];
    (* ram_style = "distributed" *) reg [46:0] hash_store    [0:ENTRIES-1];
    (* ram_style = "distributed" *) reg [4:0]  head_store    [0:ENTRIES-1];
    (* ram_style = "distributed" *) reg [4:0]  tail_store    [0:ENTRIES-1];
    (* ram_style = "distributed" *) reg [12:0] first_store   [0:ENTRIES-1];
    (* ram_style = "distributed" *) reg [1:0]  flag_store    [0:ENTRIES-1];    // orphan, silent
    (* ram_style = "distributed" *) reg        waiters_store [0:ENTRIES-1];

    // The orphan and silent flags are written at every claim, so they need
    // no reset. They are cleared here only to keep simulation free of X. The
    // waiting flags are cleared while the free lists fill after a reset.
    integer entry_index;

    initial
        for (entry_index = 0; entry_index < ENTRIES; entry_index = entry_index + 1)
            flag_store[entry_index] = 2'b00;

    // ------------------------------------------------------------------------
    // Waiting slots
    // ------------------------------------------------------------------------

    // The keys waiting on an entry form a list in arrival order. The first
    // key's owner word and liveness are kept with the entry, so a hand-over
    // reads no slot.
    (* ram_style = "distributed" *) reg [12:0] slot_owner_store [0:SLOTS-1];
    (* ram_style = "distributed" *) reg [4:0]  slot_next_store  [0:SLOTS-1];

    reg  [SLOTS-1:0]   slot_live;
    reg  [3*SLOTS-1:0] slot_port;

    // A port reset drops every waiting key of the port where it stands
    always @(posedge core_clk or posedge front_reset)
        if (front_reset)
            slot_live <= {SLOTS{1'b0}};
        else
            for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1)
                if (apply_append && slot_free_head == slot_index[4:0])
                    slot_live[slot_index] <= 1'b1;
                else if (apply_port_reset && slot_port[3*slot_index +: 3] == apply_reset_port)
                    slot_live[slot_index] <= 1'b0;

    always @(posedge core_clk)
        if (apply_append)
            slot_port[3*slot_free_head +: 3] <= key_word[57:55];

    // ------------------------------------------------------------------------
    // Scan of every entry
    // ------------------------------------------------------------------------

    reg        scan_active;
    reg        scan_bank;
    reg        scan_port_reset;
    reg  [4:0] scan_index;
    reg  [2:0] scan_port;
    reg  [1:0] scan_gen;

    assign entry_scan_active = scan_active;

    // ------------------------------------------------------------------------
    // Operation stage
    // ------------------------------------------------------------------------

    // One operation at a time, in three steps: load with the entry fields
    // read, decide with the answer written, apply. Only the apply step writes
    // the entries, so the fields read at the load are current. After an
    // operation that only dropped a dead first waiting key, the fields are
    // read again for a cycle before it is decided once more.
    reg         operation_full;
    reg         operation_ready;
    reg         op_key;
    reg         op_response;
    reg         op_response_owner;
    reg         op_end;
    reg         op_scan;
    reg         op_scan_done;
    reg  [5:0]  operation_aim;
    reg         operation_flow_end;
    reg         apply_valid;
    reg         apply_pop_only;

    wire        decide;
    wire        decide_again;

    assign operation_full_wire  = operation_full;
    assign operation_block_load = filling || bank_lost;

    wire load_open        = !operation_full && !operation_block_load;
    wire load_scan        = scan_active;
    wire load_response    = !scan_active && response_held;
    wire load_end         = !scan_active && !response_held && end_head_valid;
    // An arriving end is read straight from the input only when the FIFO
    // passes it to its empty head in this cycle. An end held in the storage
    // refills the head first and is decided ahead of it.
    wire load_end_in      = !scan_active && !response_held && !end_head_valid && !end_stored && !key_take
                            && end_valid && !end_full;
    wire load_response_in = !scan_active && !response_held && !end_head_valid && !key_take && !end_valid
                            && response_valid;
    wire load             = load_open && (load_scan || load_response || load_end || key_take || load_end_in
                                          || load_response_in);

    // The tag stays in the source until the operation has applied
    wire [4:0] operation_tag = op_response ? response_word[81:77] : op_end ? end_head[12:8]
                               : {1'b0, scan_index[3:0]};

    always @(posedge core_clk or posedge front_reset)
        if (front_reset) begin
            operation_full  <= 1'b0;
            operation_ready <= 1'b0;
        end else begin
            // Ready in the next cycle: full, fields read after the last apply,
            // no bank loss. A scan waits a cycle more, because its aim comes
            // from the registered scan reads.
            operation_ready <= !apply_valid && !decide && !(load && load_scan) && !(bank_down && !bank_down_now)
                               && (load || (operation_full && !(bank_lost && (op_scan || op_scan_done))));
            if (load)
                operation_full <= 1'b1;
            else if (apply_valid && !apply_pop_only)
                operation_full <= 1'b0;
            else if (bank_lost && !apply_valid && (op_scan || op_scan_done))
                operation_full <= 1'b0;
        end

    always @(posedge core_clk)
        if (load) begin
            op_key            <= key_take;
            op_response       <= load_response || load_response_in;
            op_response_owner <= (load_response ? response_word[86:85] : response_data[86:85]) == 2'd0;
            op_end            <= load_end || load_end_in;
            op_scan           <= load_scan && !scan_index[4];
            op_scan_done      <= load_scan && scan_index[4];
        end

    // Response side reads, addressed by the held or the arriving response
    wire [4:0]  response_side_tag = response_held ? response_word[81:77] : response_data[81:77];
    wire [3:0]  response_index    = response_side_tag[3:0];
    wire        response_outside  = response_side_tag[4];
    wire [12:0] response_owner_read = owner_store[response_index];

    reg  [1:0]  response_state;
    reg         response_orphan;
    reg         response_silent;
    reg         response_waiters;
    reg         response_first_live;
    reg  [9:0]  response_owner;
    reg  [4:0]  response_head;
    reg  [4:0]  response_tail;
    reg  [12:0] response_first;
    reg         response_clean;

    always @(posedge core_clk) begin
        response_state      <= response_outside ? FREE : entry_state[2*response_index +: 2];
        {response_orphan, response_silent} <= flag_store[response_index];
        response_waiters    <= waiters_store[response_index] && !response_outside;
        response_first_live <= entry_first_live[response_index];
        response_owner      <= response_owner_read[9:0];
        response_head       <= head_store[response_index];
        response_tail       <= tail_store[response_index];
        response_first      <= first_store[response_index];
        response_clean      <= !(waiters_store[response_index] && !response_outside
                                 && !entry_first_live[response_index]);
    end

    // End side reads, addressed by the held or the arriving end
    wire [27:8] end_side_word  = end_head_valid ? end_head[27:8] : end_data[27:8];
    wire [4:0]  end_side_tag   = end_side_word[12:8];
    wire [3:0]  end_index      = end_side_tag[3:0];
    wire        end_outside    = end_side_tag[4];
    wire [12:0] end_owner_read = owner_store[end_index];
    wire [12:0] end_first_read = first_store[end_index];
    wire        end_waiters_read = waiters_store[end_index] && !end_outside;

    reg  [1:0]  end_state;
    reg         end_waiters;
    reg         end_first_live;
    reg  [3:0]  end_pending;
    reg  [4:0]  end_list_head;
    reg  [4:0]  end_list_tail;
    reg  [12:0] end_first;
    reg         end_owned_high;
    reg         end_hand_over_ready;
    reg         end_owned_low;

    always @(posedge core_clk) begin
        end_state      <= end_outside ? FREE : entry_state[2*end_index +: 2];
        end_waiters    <= end_waiters_read;
        end_first_live <= entry_first_live[end_index];
        end_pending    <= pending_store[end_index];
        end_list_head  <= head_store[end_index];
        end_list_tail  <= tail_store[end_index];
        end_first      <= end_first_read;
        end_owned_high <= !end_outside && entry_state[2*end_index +: 2] == PARKED
                          && end_owner_read[12:6] == {end_side_word[23:21], end_side_word[25:24], end_side_word[20:19]};
        end_owned_low  <= end_owner_read[5:0] == end_side_word[18:13];
        end_hand_over_ready <= end_side_word[27:26] == END_RELEASE && end_waiters_read
                               && entry_first_live[end_index];
    end

    // Scan side reads, addressed by the scan index
    wire [3:0]  scan_entry       = scan_index[3:0];
    wire [12:0] scan_owner_read  = owner_store[scan_entry];
    wire [12:0] scan_first_read  = first_store[scan_entry];

    reg  [1:0]  scan_state;
    reg         scan_orphan;
    reg         scan_silent;
    reg         scan_waiters;
    reg         scan_first_live;
    reg  [12:0] scan_owner;
    reg  [3:0]  scan_pending;
    reg  [4:0]  scan_list_head;
    reg  [4:0]  scan_list_tail;
    reg  [12:0] scan_first;
    reg         scan_owned;

    always @(posedge core_clk) begin
        scan_state      <= entry_state[2*scan_entry +: 2];
        {scan_orphan, scan_silent} <= flag_store[scan_entry];
        scan_waiters    <= waiters_store[scan_entry];
        scan_first_live <= entry_first_live[scan_entry];
        scan_owner      <= scan_owner_read;
        scan_pending    <= pending_store[scan_entry];
        scan_list_head  <= head_store[scan_entry];
        scan_list_tail  <= tail_store[scan_entry];
        scan_first      <= scan_first_read;
        scan_owned      <= scan_port_reset && scan_owner_read[12:10] == scan_port;
    end

    // The one port the operation can answer, so that the answer is written
    // to the port marked here alone
    wire        aim_full     = operation_full;
    wire        aim_key      = aim_full ? op_key : key_take;
    wire        aim_response = aim_full ? op_response && op_response_owner
                               : (load_response || load_response_in)
                                 && (load_response ? response_word[86:85] : response_data[86:85]) == 2'd0;
    wire        aim_end      = aim_full ? op_end : load_end || load_end_in;
    wire        aim_scan     = aim_full ? op_scan : load_scan && !scan_index[4];
    wire        aim_done     = aim_full ? op_scan_done : load_scan && scan_index[4];
    wire [1:0]  aim_end_kind = end_side_word[27:26];
    wire [2:0]  aim_key_port = aim_full ? key_word[57:55] : key_data[57:55];
    wire [5:0]  aim_next     = ({6{aim_response}} & port_select_of(response_owner_read[12:10]))
                               | ({6{aim_scan && scan_bank}} & port_select_of(scan_owner[12:10]))
                               | ({6{aim_scan && !scan_bank && scan_waiters}} & port_select_of(scan_first[12:10]))
                               | ({6{aim_end && aim_end_kind == END_INSERT}} & port_select_of(end_side_word[23:21]))
                               | ({6{aim_end && aim_end_kind == END_RELEASE && end_waiters_read}}
                                  & port_select_of(end_first_read[12:10]))
                               | ({6{aim_key && (bank_down_now || scan_bank)}} & port_select_of(aim_key_port))
                               | ({6{aim_done}} & port_select_of(scan_port));
    wire        flow_end_next = aim_full ? operation_flow_end
                                : load_response ? response_word[86:84] == RESPONSE_FLOW_END
                                : response_data[86:84] == RESPONSE_FLOW_END;

    always @(posedge core_clk) begin
        operation_aim      <= aim_next;
        operation_flow_end <= flow_end_next;
    end

    // ------------------------------------------------------------------------
    // Decide step
    // ------------------------------------------------------------------------

    wire [5:0]  answer_busy;
    reg         flow_end_register_valid;

    // The aim holds one port at most, so each port's answer write needs
    // only that port's busy flag.
    wire decide_open = operation_ready && !(operation_flow_end && op_response && flow_end_register_valid);

    // A claim answers nothing, so it does not wait for an answer register
    assign decide = decide_open && ((operation_aim & answer_busy) == 6'd0 || (op_key && !bank_down_now && !scan_bank));

    // Response situations
    wire current        = op_response && response_current;
    wire lookup_result  = current && response_lookup && response_state == LOOKUP;
    wire insert_result  = current && response_insert && response_state == INSERTING;
    wire hit            = lookup_result && response_flags[0];
    wire parked         = lookup_result && !response_flags[0] && response_flags[1];
    wire refused        = lookup_result && !response_flags[0] && !response_flags[1];
    wire unexpected     = current && response_kind != RESPONSE_FLOW_END && response_kind != RESPONSE_SWEEP_DONE
                          && !lookup_result && !insert_result;
    wire parity         = current && response_kind[2:1] == 2'd0 && response_flags[5];
    wire flow_end       = current && response_kind == RESPONSE_FLOW_END;
    wire sweep_finished = current && response_kind == RESPONSE_SWEEP_DONE;
    wire stale          = op_response && !response_current;

    // End situations
    wire end_owned      = end_owned_high && end_owned_low;
    wire port_reset     = op_end && end_kind == END_PORT_RESET;
    wire end_unused     = op_end && end_kind == END_UNUSED;
    wire mismatch       = op_end && !end_kind[1] && !end_owned;
    wire insert         = op_end && end_kind == END_INSERT && end_owned;
    wire released       = op_end && end_kind == END_RELEASE && end_owned;

    // Scan situations
    wire lost           = op_scan && scan_bank && scan_state != FREE;
    wire lost_lookup    = op_scan && scan_bank && scan_state == LOOKUP && !scan_orphan && !scan_owned;
    wire lost_insert    = op_scan && scan_bank && scan_state == INSERTING && !scan_silent && !scan_owned;
    wire port_scan      = op_scan && !scan_bank && scan_owned;
    wire orphaned       = port_scan && scan_state == LOOKUP;
    wire silenced       = port_scan && scan_state == INSERTING;
    wire reset_release  = port_scan && scan_state == PARKED;

    // Key situations. A key refused while the bank is down stays refused
    // until the scan of the lost bank is over, because the scan would end
    // an entry it claimed.
    wire key_closed     = bank_down_now || scan_bank;
    wire key_stale_now  = op_key && key_stale;
    wire key_refused    = op_key && !key_stale && key_closed;
    wire key_waits      = op_key && !key_stale && !key_closed && key_match != 16'd0;
    wire key_claims     = op_key && !key_stale && !key_closed && key_match == 16'd0;

    // Fields of the entry the operation names
    wire [1:0]  entry_now_state   = op_response ? response_state : op_end ? end_state : scan_state;
    wire        entry_now_orphan  = op_response ? response_orphan : op_scan && scan_orphan;
    wire        entry_now_silent  = op_response ? response_silent : op_scan && scan_silent;
    wire        entry_now_waiters = op_response ? response_waiters : op_end ? end_waiters : scan_waiters;
    wire [4:0]  entry_now_head    = op_response ? response_head : op_end ? end_list_head : scan_list_head;
    wire [4:0]  entry_now_tail    = op_response ? response_tail : op_end ? end_list_tail : scan_list_tail;
    wire [12:0] entry_now_first   = op_response ? response_first : op_end ? end_first : scan_first;

    // A dead first waiting key is taken off its list before anything else,
    // whatever the operation, and the operation is decided once more.
    assign decide_again = (op_response && response_waiters && !response_first_live)
                          || (op_end && end_waiters && !end_first_live)
                          || (op_scan && scan_waiters && !scan_first_live);

    // No image parked: the first waiting key is looked up, or every one is
    // answered unclassified while the bank is down. A parked image without
    // an insert passes to the first waiting key, or is cancelled.
    wire ends_unclassified = (parked && response_orphan) || refused || lost;
    wire ends_released     = released || reset_release;
    wire relookup          = ends_unclassified && entry_now_waiters && !bank_down_now;
    wire unclassified_free = ends_unclassified && !relookup;
    wire hand_over         = (released && end_waiters) || (reset_release && scan_waiters);
    wire release_free      = ends_released && !entry_now_waiters;
    wire parked_kept       = parked && !response_orphan;

    wire plan_free         = hit || insert_result || unclassified_free || release_free;
    wire plan_takeover     = relookup || hand_over;
    wire plan_resolve      = (hit || insert_result || unclassified_free) && entry_now_waiters;
    wire plan_end_request  = (parked && response_orphan) || insert || release_free;
    wire plan_entry_write  = plan_free || relookup || parked_kept || insert || orphaned || silenced;

    wire [1:0] plan_state  = plan_free ? FREE : relookup ? LOOKUP : parked_kept ? PARKED
                             : insert ? INSERTING : entry_now_state;
    wire plan_orphan       = !plan_free && !relookup && (entry_now_orphan || orphaned);
    wire plan_silent       = !plan_free && !relookup && !insert && (entry_now_silent || silenced);

    // Lookup and insert results and the hand-over at a release are answered
    // in the decide step. The other answers leave a cycle later from the
    // apply step, which keeps their conditions off the answer write.
    wire fast_answer = ((lookup_result && !response_orphan) || (insert_result && !response_silent)) && response_clean
                       || (op_end && end_owned && end_hand_over_ready);
    wire slow_answer = (mismatch && end_kind == END_INSERT) || lost_lookup || lost_insert
                       || (op_scan_done && scan_port_reset) || (reset_release && scan_waiters) || key_refused;

    reg [26:0] plan_answer_word;

    always @* begin
        if (hand_over)
            plan_answer_word = answer_word(ANSWER_PARKED, entry_now_first[9:8], entry_now_first[7:0], operation_tag,
                                           8'd0, 1'b0);
        else if (key_refused)
            plan_answer_word = answer_word(ANSWER_UNCLASSIFIED, key_word[59:58], key_word[54:47], 5'd0, 8'd0, 1'b0);
        else if (op_end)
            plan_answer_word = answer_word(ANSWER_INSERTED, end_gen, end_seq, 5'd0, 8'd0, 1'b0);
        else if (op_scan_done)
            plan_answer_word = answer_word(ANSWER_RESET_DONE, scan_gen, 8'd0, 5'd0, 8'd0, 1'b0);
        else if (lost_insert)
            plan_answer_word = answer_word(ANSWER_INSERTED, scan_owner[9:8], scan_owner[7:0], 5'd0, 8'd0, 1'b0);
        else if (op_scan)
            plan_answer_word = answer_word(ANSWER_UNCLASSIFIED, scan_owner[9:8], scan_owner[7:0], 5'd0, 8'd0, 1'b0);
        else if (hit)
            plan_answer_word = answer_word(ANSWER_HIT, response_owner[9:8], response_owner[7:0], 5'd0, response_app,
                                           1'b0);
        else if (parked)
            plan_answer_word = answer_word(ANSWER_PARKED, response_owner[9:8], response_owner[7:0], operation_tag,
                                           8'd0, 1'b0);
        else if (insert_result)
            plan_answer_word = answer_word(ANSWER_INSERTED, response_owner[9:8], response_owner[7:0], operation_tag,
                                           response_app, response_flags[0]);
        else
            plan_answer_word = answer_word(ANSWER_UNCLASSIFIED, response_owner[9:8], response_owner[7:0], 5'd0,
                                           8'd0, 1'b0);
    end

    wire decide_done = decide && !decide_again;

    // Claims take the free entry and may send their lookup here
    wire claim_now = operation_ready && key_claims;
    wire send_key;

    // ------------------------------------------------------------------------
    // Apply step
    // ------------------------------------------------------------------------

    reg         apply_free;
    reg         apply_owner_write;
    reg  [12:0] apply_owner;
    reg         apply_pending_write;
    reg  [3:0]  apply_pending;
    reg  [4:0]  apply_head;
    reg  [4:0]  apply_popped_next;
    reg  [4:0]  apply_tail;
    reg         apply_resolve;
    reg         apply_unclassified;
    reg  [7:0]  apply_app;
    reg         apply_end_request;
    reg         apply_insert;
    reg  [3:0]  apply_request_pending;
    reg         apply_relookup;
    reg         apply_answer;
    reg  [5:0]  apply_aim;
    reg  [26:0] apply_answer_word;
    reg         apply_claim_queue;
    reg  [3:0]  apply_key_tag;
    reg  [4:0]  apply_key_tail;
    reg  [12:0] apply_key_owner;
    reg         apply_response_pop;
    reg         apply_end_pop;
    reg         apply_scan_step;
    reg         apply_scan_done;
    reg  [1:0]  apply_reset_gen;

    always @(posedge core_clk or posedge front_reset)
        if (front_reset) begin
            apply_valid         <= 1'b0;
            apply_pop_only      <= 1'b0;
            apply_claim         <= 1'b0;
            apply_entry_write   <= 1'b0;
            apply_append        <= 1'b0;
            apply_waiters_clear <= 1'b0;
            apply_pop           <= 1'b0;
            apply_port_reset    <= 1'b0;
            apply_free          <= 1'b0;
            apply_owner_write   <= 1'b0;
            apply_pending_write <= 1'b0;
            apply_resolve       <= 1'b0;
            apply_end_request   <= 1'b0;
            apply_relookup      <= 1'b0;
            apply_answer        <= 1'b0;
            apply_claim_queue   <= 1'b0;
            apply_response_pop  <= 1'b0;
            apply_end_pop       <= 1'b0;
            apply_scan_step     <= 1'b0;
            apply_scan_done     <= 1'b0;
        end else begin
            apply_valid         <= decide;
            apply_pop_only      <= decide && decide_again;
            apply_claim         <= claim_now;
            apply_entry_write   <= decide_done && plan_entry_write;
            apply_append        <= decide_done && key_waits;
            apply_waiters_clear <= (decide_done && plan_resolve)
                                   || (decide && (decide_again || plan_takeover) && entry_now_head == entry_now_tail);
            apply_pop           <= decide && (decide_again || plan_takeover);
            apply_port_reset    <= decide_done && port_reset;
            apply_free          <= decide_done && plan_free;
            apply_owner_write   <= decide_done && plan_takeover;
            apply_pending_write <= decide_done && parked_kept;
            apply_resolve       <= decide_done && plan_resolve;
            apply_end_request   <= decide_done && plan_end_request;
            apply_relookup      <= decide_done && relookup;
            apply_answer        <= decide_done && slow_answer;
            apply_claim_queue   <= claim_now && !send_key;
            apply_response_pop  <= decide_done && op_response;
            apply_end_pop       <= decide_done && op_end;
            apply_scan_step     <= decide_done && op_scan;
            apply_scan_done     <= decide_done && op_scan_done;
        end

    always @(posedge core_clk) begin
        apply_claim_select    <= 16'd1 << entry_free_head;
        apply_claim_entry     <= entry_free_head;
        apply_select          <= (16'd1 << operation_tag[3:0]) & {16{!operation_tag[4]}};
        apply_state           <= plan_state;
        apply_orphan          <= plan_orphan;
        apply_silent          <= plan_silent;
        apply_append_first    <= !waiters_store[key_tag];
        apply_key_select      <= key_match;
        apply_key_tag         <= key_tag;
        apply_key_tail        <= tail_store[key_tag];
        apply_key_owner       <= key_owner;
        apply_owner           <= entry_now_first;
        apply_pending         <= response_pending;
        apply_head            <= entry_now_head;
        apply_aim             <= operation_aim;
        apply_answer_word     <= plan_answer_word;
        apply_popped_next     <= slot_next_store[entry_now_head];
        apply_tail            <= entry_now_tail;
        apply_unclassified    <= unclassified_free;
        apply_app             <= response_app;
        apply_insert          <= insert;
        apply_request_pending <= parked ? response_pending : op_end ? end_pending : scan_pending;
        apply_reset_port      <= end_port;
        apply_reset_gen       <= end_gen;
    end

    // The slot after a popped first key gives the entry its new first key.
    // Its port is read from the owner word in LUT RAM, which holds the same
    // value as the port flops of the reset compare.
    wire [4:0]  popped_next = apply_popped_next;
    wire [12:0] next_first  = slot_owner_store[popped_next];

    always @* begin
        apply_pop_live = slot_live[popped_next];
        apply_pop_port = next_first[12:10];
    end

    wire [3:0] apply_index = operation_tag[3:0];

    always @(posedge core_clk) begin
        // The hash copy is written with the claim, because a lookup queued
        // then may be sent in the next cycle.
        if (claim_now)
            hash_store[entry_free_head] <= key_word[46:0];

        if (apply_claim)
            owner_store[apply_claim_entry] <= apply_key_owner;
        else if (apply_owner_write)
            owner_store[apply_index] <= apply_owner;

        if (filling)
            waiters_store[fill_count[3:0]] <= 1'b0;
        else if (apply_append)
            waiters_store[apply_key_tag] <= 1'b1;
        else if (apply_waiters_clear && !operation_tag[4])
            waiters_store[apply_index] <= 1'b0;

        if (apply_claim)
            flag_store[apply_claim_entry] <= 2'b00;
        else if (apply_entry_write && !operation_tag[4])
            flag_store[apply_index] <= {apply_orphan, apply_silent};

        if (apply_pending_write)
            pending_store[apply_index] <= apply_pending;

        if (apply_append) begin
            slot_owner_store[slot_free_head] <= apply_key_owner;
            tail_store[apply_key_tag]        <= slot_free_head;
            if (apply_append_first) begin
                head_store[apply_key_tag]  <= slot_free_head;
                first_store[apply_key_tag] <= apply_key_owner;
            end else
                slot_next_store[apply_key_tail] <= slot_free_head;
        end else if (apply_pop) begin
            head_store[apply_index]  <= popped_next;
            first_store[apply_index] <= next_first;
        end
    end

    assign entry_claim    = apply_claim;
    assign entry_release  = apply_free;
    assign released_entry = apply_index;
    assign slot_claim     = apply_append;

    // A slot taken off a list returns to the free list in the next cycle
    reg       slot_return_valid;
    reg [4:0] slot_return;

    always @(posedge core_clk or posedge front_reset)
        if (front_reset)
            slot_return_valid <= 1'b0;
        else
            slot_return_valid <= apply_pop;

    always @(posedge core_clk)
        slot_return <= apply_head;

    // Sources
    assign response_pop = apply_response_pop;
    assign end_pop      = apply_end_pop;

    // Port generations and scans
    assign gen_write       = apply_port_reset;
    assign gen_write_port  = apply_reset_port;
    assign gen_write_value = apply_reset_gen;

    always @(posedge core_clk or posedge front_reset)
        if (front_reset) begin
            scan_active     <= 1'b0;
            scan_bank       <= 1'b0;
            scan_port_reset <= 1'b0;
            scan_index      <= 5'd0;
            scan_port       <= 3'd0;
            scan_gen        <= 2'd0;
        end else begin
            if (apply_scan_step)
                scan_index <= scan_index + 5'd1;
            if (apply_scan_done) begin
                scan_active     <= 1'b0;
                scan_bank       <= 1'b0;
                scan_port_reset <= 1'b0;
            end
            if (apply_port_reset) begin
                scan_active     <= 1'b1;
                scan_port_reset <= 1'b1;
                scan_index      <= 5'd0;
                scan_port       <= apply_reset_port;
                scan_gen        <= apply_reset_gen;
            end
            if (bank_lost) begin
                scan_active <= 1'b1;
                scan_bank   <= 1'b1;
                scan_index  <= 5'd0;
            end
        end

    // ------------------------------------------------------------------------
    // Walker: answers the waiting keys of ended entries
    // ------------------------------------------------------------------------

    wire        resolved_valid;
    wire [18:0] resolved_head;
    wire        walk_load;

    /* verilator lint_off PINCONNECTEMPTY */
    bank_front_fifo #(.WIDTH(19), .DEPTH_LOG2(5)) resolved_lists (
        .clk         (core_clk),
        .reset       (front_reset),
        .flush       (1'b0),
        .write_valid (apply_resolve),
        .write_data  ({apply_head, apply_tail, apply_unclassified, apply_app}),
        .full        (),
        .stored      (),
        .read_ready  (walk_load),
        .read_valid  (resolved_valid),
        .read_data   (resolved_head));
    /* verilator lint_on PINCONNECTEMPTY */

    reg         walk_valid;
    reg  [4:0]  walk_slot;
    reg  [4:0]  walk_last;
    reg         walk_unclassified;
    reg  [7:0]  walk_app;

    reg         reply_valid;
    reg  [4:0]  reply_slot;
    reg         reply_live;
    reg  [2:0]  reply_port;
    reg  [5:0]  reply_port_select;
    reg  [26:0] reply_word;

    // The walker stands still while a port reset is pending, and never
    // writes a port the operation stage may answer. It also waits while the
    // operation may hand an entry over, so that one waiting key at most is
    // answered a cycle.
    wire        walker_pause = operation_full && op_end && end_kind == END_PORT_RESET;
    wire        hand_over_aim = operation_full && ((op_end && end_waiters) || (op_scan && scan_waiters));
    wire        reply_go     = reply_valid && !walker_pause && !hand_over_aim && !apply_pop;
    wire [5:0]  reply_open   = (~answer_busy | answer_ready) & ~(operation_aim & {6{operation_full}});
    wire [5:0]  reply_write  = reply_port_select & reply_open & {6{reply_go && reply_live}};
    wire        reply_done   = reply_go && (!reply_live || reply_write != 6'd0);
    wire        walk_step    = walk_valid && !walker_pause && !reply_valid;
    wire        walk_end     = walk_step && walk_slot == walk_last;

    assign walk_load = resolved_valid && (!walk_valid || walk_end);

    // Answered slots return to the free list a cycle later
    reg       reply_release;
    reg [4:0] reply_released;

    always @(posedge core_clk or posedge front_reset)
        if (front_reset)
            reply_release <= 1'b0;
        else
            reply_release <= reply_done;

    always @(posedge core_clk)
        reply_released <= reply_slot;

    assign slot_release  = slot_return_valid || reply_release;
    assign released_slot = slot_return_valid ? slot_return : reply_released;

    wire [12:0] walk_owner = slot_owner_store[walk_slot];

    always @(posedge core_clk or posedge front_reset)
        if (front_reset) begin
            walk_valid  <= 1'b0;
            reply_valid <= 1'b0;
        end else begin
            walk_valid  <= walk_load || (walk_valid && !walk_end);
            reply_valid <= walk_step || (reply_valid && !reply_done);
        end

    always @(posedge core_clk) begin
        if (walk_load)
            {walk_slot, walk_last, walk_unclassified, walk_app} <= resolved_head;
        else if (walk_step)
            walk_slot <= slot_next_store[walk_slot];

        if (walk_step) begin
            reply_slot        <= walk_slot;
            reply_live        <= slot_live[walk_slot];
            reply_port        <= walk_owner[12:10];
            reply_port_select <= port_select_of(walk_owner[12:10]);
            reply_word        <= answer_word(walk_unclassified ? ANSWER_UNCLASSIFIED : ANSWER_HIT, walk_owner[9:8],
                                             walk_owner[7:0], 5'd0, walk_unclassified ? 8'd0 : walk_app, 1'b0);
        end else if (apply_port_reset && reply_port == apply_reset_port)
            reply_live <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Answer registers
    // ------------------------------------------------------------------------

    reg  [5:0]   answer_register_valid;
    reg  [161:0] answer_register;

    // The register aimed at was free at the decision, and the walker keeps
    // off it until the operation has applied. No decision is made in an
    // apply step, so the two answers of the operation stage share one word.
    wire [5:0]  engine_write          = operation_aim & ~answer_busy & {6{decide_open && fast_answer}};
    wire [5:0]  apply_write           = apply_aim & {6{apply_answer}};
    wire [5:0]  operation_write       = engine_write | apply_write;
    wire [26:0] operation_answer_word = apply_answer ? apply_answer_word : plan_answer_word;

    assign answer_busy = answer_register_valid;

    always @(posedge core_clk or posedge front_reset)
        if (front_reset)
            answer_register_valid <= 6'd0;
        else
            answer_register_valid <= (answer_register_valid & ~answer_ready) | operation_write | reply_write;

    always @(posedge core_clk)
        for (port_index = 0; port_index < PORTS; port_index = port_index + 1)
            if (operation_write[port_index])
                answer_register[27*port_index +: 27] <= operation_answer_word;
            else if (reply_write[port_index])
                answer_register[27*port_index +: 27] <= reply_word;

    assign answer_valid = answer_register_valid;
    assign answer_data  = answer_register;

    // ------------------------------------------------------------------------
    // Flow ends
    // ------------------------------------------------------------------------

    wire        bank_bit      = BANK != 0;
    reg  [65:0] flow_end_register;
    wire        flow_end_load = decide_done && flow_end;

    always @(posedge core_clk or posedge front_reset)
        if (front_reset)
            flow_end_register_valid <= 1'b0;
        else if (flow_end_load)
            flow_end_register_valid <= 1'b1;
        else if (flow_end_taken)
            flow_end_register_valid <= 1'b0;

    always @(posedge core_clk)
        if (flow_end_load)
            flow_end_register <= {bank_bit, response_word[64:50], response_word[49:18], response_word[17:10],
                                  response_word[9:2], response_word[66:65]};

    assign flow_end_valid = flow_end_register_valid;
    assign flow_end_data  = flow_end_register;

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    wire        lookup_head_valid;
    wire [4:0]  lookup_head;
    wire        ends_head_valid;
    wire [17:0] ends_head;
    reg         sweep_pending;

    reg         request_register_valid;
    reg  [84:0] request_register;

    wire request_open   = (!request_register_valid || request_ready) && !bank_down_now;
    wire send_end       = request_open && ends_head_valid;
    wire send_lookup    = request_open && !ends_head_valid && lookup_head_valid;
    assign send_key     = request_open && !ends_head_valid && !lookup_head_valid && claim_now;
    wire send_sweep     = request_open && !ends_head_valid && !lookup_head_valid && !(operation_full && op_key)
                          && !apply_relookup && !apply_claim_queue && !apply_end_request && sweep_pending;

    // Insert and cancel requests queue their tag, pending index and
    // application. The bucket and signature of a cancel are only informative.
    // Neither queue can fill, because each entry has at most one lookup
    // queued and each queued insert or cancel holds one of the bank's 16
    // pending images.
    /* verilator lint_off PINCONNECTEMPTY */
    bank_front_fifo #(.WIDTH(18), .DEPTH_LOG2(5)) end_request_queue (
        .clk         (core_clk),
        .reset       (front_reset),
        .flush       (bank_down_now),
        .write_valid (apply_end_request),
        .write_data  ({apply_insert, operation_tag, apply_request_pending, end_app}),
        .full        (),
        .stored      (),
        .read_ready  (send_end),
        .read_valid  (ends_head_valid),
        .read_data   (ends_head));

    bank_front_fifo #(.WIDTH(5), .DEPTH_LOG2(5)) lookup_queue (
        .clk         (core_clk),
        .reset       (front_reset),
        .flush       (bank_down_now),
        .write_valid (apply_claim_queue || apply_relookup),
        .write_data  (apply_claim_queue ? {1'b0, apply_claim_entry} : operation_tag),
        .full        (),
        .stored      (),
        .read_ready  (send_lookup),
        .read_valid  (lookup_head_valid),
        .read_data   (lookup_head));
    /* verilator lint_on PINCONNECTEMPTY */

    wire [3:0]  send_index = ends_head_valid ? ends_head[15:12] : lookup_head[3:0];
    wire [46:0] send_hash  = hash_store[send_index];

    always @(posedge core_clk or posedge front_reset)
        if (front_reset) begin
            request_register_valid <= 1'b0;
            sweep_pending          <= 1'b0;
        end else begin
            if (bank_down_now)
                request_register_valid <= 1'b0;
            else if (request_open)
                request_register_valid <= send_end || send_lookup || send_key || send_sweep;
            if (bank_down_now || send_sweep)
                sweep_pending <= 1'b0;
            else if (sweep_start)
                sweep_pending <= 1'b1;
        end

    always @(posedge core_clk)
        if (request_open) begin
            if (ends_head_valid)
                request_register <= {ends_head[17] ? 3'd1 : 3'd2, epoch, ends_head[16:12], ends_head[11:8],
                                     send_hash, ends_head[17] ? ends_head[7:0] : 8'd0, now, theta};
            else if (lookup_head_valid)
                request_register <= {3'd0, epoch, lookup_head, 4'd0, send_hash, 8'd0, now, theta};
            else if (operation_full && op_key)
                request_register <= {3'd0, epoch, 1'b0, entry_free_head, 4'd0, key_word[46:0], 8'd0, now, theta};
            else
                request_register <= {3'd3, epoch, 5'd0, 4'd0, 47'd0, 8'd0, now, theta};
        end

    assign request_valid = request_register_valid;
    assign request_data  = request_register;

    // ------------------------------------------------------------------------
    // Sweeps
    // ------------------------------------------------------------------------

    // A lost bank finishes its pass, and a pass started while it is down
    // finishes at once.
    reg sweep_done_register;

    always @(posedge core_clk or posedge front_reset)
        if (front_reset)
            sweep_done_register <= 1'b0;
        else
            sweep_done_register <= (decide_done && sweep_finished) || bank_lost || (sweep_start && bank_down_now);

    assign sweep_done = sweep_done_register;

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    reg [19:0] event_register;
    reg [19:0] event_next;

    always @* begin
        event_next                     = 20'd0;
        event_next[EVENT_LOOKUPS]      = send_lookup || send_key;
        event_next[EVENT_INSERTS]      = send_end && ends_head[17];
        event_next[EVENT_CANCELS]      = send_end && !ends_head[17];
        event_next[EVENT_HITS]         = decide_done && hit;
        event_next[EVENT_PARKED]       = decide_done && parked;
        event_next[EVENT_PENDING_FULL] = decide_done && refused && response_flags[2];
        event_next[EVENT_INITIALIZING] = decide_done && refused && response_flags[3];
        event_next[EVENT_CREATED]      = decide_done && insert_result && response_flags[0];
        event_next[EVENT_EXISTING]     = decide_done && insert_result && !response_flags[0];
        event_next[EVENT_PARITY]       = decide_done && parity;
        event_next[EVENT_UNEXPECTED]   = decide_done && (unexpected || end_unused || mismatch);
        event_next[EVENT_HAND_OVERS]   = decide_done && hand_over;
        event_next[EVENT_MISMATCHES]   = decide_done && mismatch;
        event_next[EVENT_HELD_ASIDE]   = decide_done && key_waits;
        event_next[EVENT_STALE_KEYS]   = decide_done && key_stale_now;
        event_next[EVENT_STALE]        = decide_done && stale;
        event_next[EVENT_SWEEP_PASS]   = decide_done && sweep_finished;
        event_next[EVENT_SWEEP_DELETE] = flow_end_load && response_word[66:65] == 2'd0;
        event_next[EVENT_EXPIRIES]     = flow_end_load && response_word[66:65] == 2'd1;
        event_next[EVENT_EVICTIONS]    = flow_end_load && response_word[66:65] == 2'd2;
    end

    always @(posedge core_clk or posedge front_reset)
        if (front_reset)
            event_register <= 20'd0;
        else
            event_register <= event_next;

    assign events = event_register;

endmodule
