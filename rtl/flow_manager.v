// ============================================================================
// flow_manager.v  Key dispatch, in-progress table and classification
// ============================================================================

module flow_manager #(
    parameter PORTS       = 6,
    parameter BUCKET_BITS = 15
) (
    input  wire                  core_clk,
    input  wire                  core_reset,
    input  wire [PORTS-1:0]      key_valid,
    output wire [PORTS-1:0]      key_ready,
    input  wire [PORTS*178-1:0]  key_data,
    input  wire [PORTS-1:0]      window_valid,
    output wire [PORTS-1:0]      window_ready,
    input  wire [PORTS*286-1:0]  window_data,
    input  wire [PORTS-1:0]      tail_valid,
    output wire [PORTS-1:0]      tail_ready,
    input  wire [PORTS*27-1:0]   tail_data,
    input  wire [PORTS-1:0]      port_down,
    input  wire [PORTS*16-1:0]   drop_count,
    output wire [1:0]            request_valid,
    input  wire [1:0]            request_ready,
    output wire [2*85-1:0]       request_data,
    input  wire [1:0]            response_valid,
    output wire [1:0]            response_ready,
    input  wire [2*87-1:0]       response_data,
    input  wire [1:0]            bank_down,
    output wire                  compare_valid,
    input  wire                  compare_ready,
    output wire [255:0]          compare_window,
    output wire [7:0]            compare_tag,
    input  wire                  result_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]            result_tag,        // bits 7:5 always 0
    input  wire                  result_match,
    input  wire [6:0]            result_slot,       // not needed here
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]            result_app,
    output wire                  verdict_valid,
    output wire [2:0]            verdict_port,
    output wire [7:0]            verdict_seq,
    output wire [1:0]            verdict_class,
    output wire [7:0]            verdict_app,
    output wire                  stat_valid,
    input  wire                  stat_ready,
    output wire [2:0]            stat_port,
    output wire [7:0]            stat_app,
    output wire [15:0]           stat_bytes,
    output reg                   flow_start_valid,
    input  wire                  flow_start_ready,
    output reg  [163:0]          flow_start_data,
    output reg                   flow_end_valid,
    input  wire                  flow_end_ready,
    output reg  [65:0]           flow_end_data,
    output reg                   sample_valid,
    input  wire                  sample_ready,
    output reg  [385:0]          sample_data,
    input  wire                  bus_select,
    input  wire                  bus_write,
    input  wire [15:0]           bus_address,
    input  wire [31:0]           bus_write_data,
    output wire                  bus_ready,
    output wire [31:0]           bus_read_data
);

    localparam ENTRIES = 32;
    localparam WAITS   = 32;

    // Entry states
    localparam [3:0] FREE          = 4'd0,
                     LOOKUP_QUEUED = 4'd1,
                     LOOKUP_SENT   = 4'd2,
                     PARKED        = 4'd3,
                     COMPARING     = 4'd4,
                     MATCHED       = 4'd5,
                     INSERT_QUEUED = 4'd6,
                     INSERT_SENT   = 4'd7,
                     CANCEL_QUEUED = 4'd8,
                     ENDING        = 4'd9;

    // Sequencer events
    localparam [2:0] EV_KEY      = 3'd0,
                     EV_RESPONSE = 3'd1,
                     EV_RESULT   = 3'd2,
                     EV_FLUSH    = 3'd3,
                     EV_DROP     = 3'd4,
                     EV_FEED     = 3'd5,
                     EV_TAIL     = 3'd6,
                     EV_ADVANCE  = 3'd7;

    // Verdict classes
    localparam [1:0] NO_LOOKUP    = 2'd0,
                     HIT          = 2'd1,
                     MISS         = 2'd2,
                     UNCLASSIFIED = 2'd3;

    // Counter indexes (register 0x0110 + index)
    localparam C_LOOKUPS       = 0,
               C_HITS          = 1,
               C_PARKED        = 2,
               C_UNCLASSIFIED  = 3,
               C_PENDING_FULL  = 4,
               C_INITIALIZING  = 5,
               C_MATCHES       = 6,
               C_NO_MATCHES    = 7,
               C_CREATED       = 8,
               C_EXISTING      = 9,
               C_EVICTIONS     = 10,
               C_EXPIRIES      = 11,
               C_SWEEP_DELETES = 12,
               C_PARITY        = 13,
               C_BAD_FCS       = 14,
               C_EMPTY_WINDOW  = 15,
               C_WAITING       = 16,
               C_STALE         = 17,
               C_SWEEP_PASSES  = 18,
               C_EVENT_DROPS   = 19,
               C_UNEXPECTED    = 20,
               C_INSERTS       = 21,
               C_CANCELS       = 22,
               C_TICKS         = 23,
               COUNTERS        = 24;

    // ------------------------------------------------------------------------
    // Local resets
    // ------------------------------------------------------------------------

    // The sequencer and the entry table take their own copies of the core
    // reset, so no reset net spans the unit. Keep stops synthesis from
    // merging the copies.
    reg sequencer_reset;
    reg table_reset;

    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            sequencer_reset <= 1'b1;
            table_reset     <= 1'b1;
        end else begin
            sequencer_reset <= 1'b0;
            table_reset     <= 1'b0;
        end

    integer need_index;
    integer response_index;
    integer free_index;
    integer match_index;
    integer sweep_index;
    integer count_index;
    genvar  g;

    // ------------------------------------------------------------------------
    // Rings and record intake
    // ------------------------------------------------------------------------

    wire [PORTS*2-1:0] port_generation;
    wire               key_held;
    wire               key_taken;
    wire [2:0]         key_port;
    wire [1:0]         key_generation;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [177:0]       key_record;          // the tuple is read back from the ring's tuple memory
    /* verilator lint_on UNUSEDSIGNAL */
    wire               window_event;
    wire [2:0]         window_event_port;
    wire [7:0]         window_event_seq;
    wire               window_event_empty;
    wire               tail_event;
    wire [2:0]         tail_event_port;
    wire [7:0]         tail_event_seq;
    wire [18:0]        tail_event_info;
    reg  [2:0]         ring_port;
    reg  [7:0]         ring_seq;
    wire               flag_window_seen;
    wire               flag_window_empty;
    wire               flag_tail_seen;
    wire               flag_fcs_ok;
    wire [104:0]       ring_tuple;
    wire [2:0]         feed_port;
    wire [4:0]         feed_slot;
    wire [277:0]       window_read_data;
    reg                ring_verdict;
    reg  [2:0]         ring_verdict_port;
    reg  [4:0]         ring_verdict_slot;
    reg  [7:0]         ring_verdict_app;
    reg                held_set;
    reg  [2:0]         held_set_port;
    reg  [4:0]         held_set_slot;
    reg                held_clear;
    reg  [2:0]         held_clear_port;
    reg  [4:0]         held_clear_slot;
    reg                feed_clear;
    reg  [2:0]         feed_clear_port;
    reg  [4:0]         feed_clear_slot;

    flow_manager_ring #(.PORTS(PORTS)) ring (
        .core_clk          (core_clk),
        .core_reset        (core_reset),
        .key_valid         (key_valid),
        .key_ready         (key_ready),
        .key_data          (key_data),
        .window_valid      (window_valid),
        .window_ready      (window_ready),
        .window_data       (window_data),
        .tail_valid        (tail_valid),
        .tail_ready        (tail_ready),
        .tail_data         (tail_data),
        .port_down         (port_down),
        .port_generation   (port_generation),
        .key_held          (key_held),
        .key_taken         (key_taken),
        .key_port          (key_port),
        .key_generation    (key_generation),
        .key_record        (key_record),
        .window_event      (window_event),
        .window_event_port (window_event_port),
        .window_event_seq  (window_event_seq),
        .window_event_empty (window_event_empty),
        .tail_event        (tail_event),
        .tail_event_port   (tail_event_port),
        .tail_event_seq    (tail_event_seq),
        .tail_event_info   (tail_event_info),
        .flag_port         (ring_port),
        .flag_slot         (ring_seq[4:0]),
        .flag_window_seen  (flag_window_seen),
        .flag_window_empty (flag_window_empty),
        .flag_tail_seen    (flag_tail_seen),
        .flag_fcs_ok       (flag_fcs_ok),
        .tuple_port        (ring_port),
        .tuple_slot        (ring_seq[4:0]),
        .tuple_data        (ring_tuple),
        .window_read_port  (feed_port),
        .window_read_slot  (feed_slot),
        .window_read_data  (window_read_data),
        .verdict_write     (ring_verdict),
        .verdict_port      (ring_verdict_port),
        .verdict_slot      (ring_verdict_slot),
        .verdict_app       (ring_verdict_app),
        .held_set          (held_set),
        .held_set_port     (held_set_port),
        .held_set_slot     (held_set_slot),
        .held_clear        (held_clear),
        .held_clear_port   (held_clear_port),
        .held_clear_slot   (held_clear_slot),
        .feed_clear        (feed_clear),
        .feed_clear_port   (feed_clear_port),
        .feed_clear_slot   (feed_clear_slot),
        .stat_valid        (stat_valid),
        .stat_ready        (stat_ready),
        .stat_port         (stat_port),
        .stat_app          (stat_app),
        .stat_bytes        (stat_bytes));

    function fresh;
        input [PORTS*2-1:0] generations;
        input [2:0]         port;
        input [1:0]         generation;
        begin
            fresh = generations[2*port +: 2] == generation;
        end
    endfunction

    // The lowest set bit is isolated with the carry chain (v AND -v) and then
    // encoded, which is shallower than a priority chain.
    function [4:0] first_set;
        input [31:0] vector;
        reg   [31:0] lowest;
        integer      k;
        begin
            lowest    = vector & (~vector + 32'd1);
            first_set = 5'd0;
            for (k = 0; k < 32; k = k + 1)
                first_set = first_set | (k[4:0] & {5{lowest[k]}});
        end
    endfunction

    // ------------------------------------------------------------------------
    // Bank epochs and link state
    // ------------------------------------------------------------------------

    reg  [3:0] bank_epoch;
    reg  [1:0] bank_down_last;
    reg  [1:0] bank_fall_last;
    reg  [1:0] bank_fall_older;
    wire [1:0] bank_fall = bank_down & ~bank_down_last;

    // Epoch and owner checks are made in the read stage and applied two
    // cycles later, so the request queues are flushed for three cycles.
    // Verdicts may likewise leave up to three cycles after port_down rises,
    // for frames accepted before it; the port's sequence numbers restart only
    // after the port comes back.
    wire [1:0] bank_flush = bank_fall | bank_fall_last | bank_fall_older;

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            bank_epoch      <= 4'd0;
            bank_down_last  <= 2'd0;
            bank_fall_last  <= 2'd0;
            bank_fall_older <= 2'd0;
        end else begin
            bank_down_last  <= bank_down;
            bank_fall_last  <= bank_fall;
            bank_fall_older <= bank_fall_last;
            if (bank_fall[0])
                bank_epoch[1:0] <= bank_epoch[1:0] + 2'd1;
            if (bank_fall[1])
                bank_epoch[3:2] <= bank_epoch[3:2] + 2'd1;
        end

    // ------------------------------------------------------------------------
    // In-progress table
    // ------------------------------------------------------------------------

    wire [4*ENTRIES-1:0]  entry_state;
    wire [ENTRIES-1:0]    entry_bank;
    wire [15*ENTRIES-1:0] entry_bucket;
    wire [32*ENTRIES-1:0] entry_signature;
    wire [2*ENTRIES-1:0]  entry_epoch;
    wire [3*ENTRIES-1:0]  entry_port;
    wire [8*ENTRIES-1:0]  entry_seq;
    wire [2*ENTRIES-1:0]  entry_generation;
    wire [ENTRIES-1:0]    entry_dropped;
    wire [ENTRIES-1:0]    entry_killed;
    wire [ENTRIES-1:0]    entry_window_here;
    wire [ENTRIES-1:0]    entry_tail_here;
    wire [ENTRIES-1:0]    entry_fcs_ok;
    wire [ENTRIES-1:0]    entry_window_empty;
    wire [ENTRIES-1:0]    entry_has_list;
    wire [5*ENTRIES-1:0]  entry_head;
    wire [13*ENTRIES-1:0] entry_head_info;

    // Waiting keys
    wire [WAITS-1:0]      slot_used;
    wire [3*WAITS-1:0]    slot_port;
    wire [8*WAITS-1:0]    slot_seq;
    wire [2*WAITS-1:0]    slot_generation;
    wire [WAITS-1:0]      slot_has_next;
    wire [5*WAITS-1:0]    slot_next;
    wire [13*WAITS-1:0]   slot_next_info;

    // ------------------------------------------------------------------------
    // Events waiting for the sequencer
    // ------------------------------------------------------------------------

    // Registered decisions of the sequencer, valid in the apply cycle
    reg          applied_write;
    reg  [4:0]   applied_target;
    reg          applied_state_write;
    reg  [3:0]   applied_state;
    reg          applied_owner_write;
    reg  [2:0]   applied_owner_port;
    reg  [7:0]   applied_owner_seq;
    reg  [1:0]   applied_owner_generation;
    reg          applied_hash_write;
    reg          applied_epoch_write;
    reg  [1:0]   applied_epoch;
    reg          applied_pending_write;
    reg          applied_app_write;
    reg  [7:0]   applied_app;
    reg          applied_dropped_set;
    reg          applied_killed_set;
    reg          applied_killed_clear;
    reg          applied_append;
    reg          applied_pop;
    reg          applied_detach;
    reg          applied_tuple_write;
    reg          applied_slot_free;
    reg  [1:0]   applied_tag_push;
    reg          applied_walker_push;
    reg  [1:0]   applied_walker_class;
    reg  [7:0]   applied_walker_app;
    reg          applied_verdict;
    reg  [2:0]   applied_verdict_port;
    reg  [7:0]   applied_verdict_seq;
    reg  [1:0]   applied_verdict_class;
    reg  [7:0]   applied_verdict_app;
    reg          applied_held_set;
    reg          applied_held_clear;
    reg          applied_feed_push;
    reg          applied_flow_start;
    reg          applied_flow_end;
    reg          applied_sample;
    reg          applied_shadow_pop;
    reg  [1:0]   applied_sweep_done;
    reg          applied_no_lookup;
    reg  [COUNTERS-1:0] applied_count;
    reg  [47:0]  applied_hash;
    reg  [3:0]   applied_pending;
    reg  [4:0]   applied_free_slot;
    reg  [12:0]  applied_key_info;
    reg  [2:0]   applied_key_port;
    reg  [4:0]   applied_head;
    reg  [2:0]   applied_fetched_port;
    reg  [4:0]   applied_fetched_seq;
    reg  [1:0]   applied_fetched_generation;
    reg  [163:0] applied_flow_start_data;
    reg  [65:0]  applied_flow_end_data;

    reg  [4:0]   outstanding;
    reg  [31:0]  free_vector;
    reg  [31:0]  need_flush;
    reg  [31:0]  need_drop;
    reg  [31:0]  need_advance;
    reg  [31:0]  need_tail;
    reg  [31:0]  need_feed;
    reg          free_two;
    reg          slots_two;
    reg          free_many;
    reg          slots_many;
    reg  [4:0]   recent_target;
    reg          recent_valid;

    wire         result_queue_valid;
    wire [13:0]  result_queue_data;
    // At most 16 windows are in the comparator, so this queue cannot overflow.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]   result_queue_count;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            need_flush   <= 32'd0;
            need_drop    <= 32'd0;
            need_advance <= 32'd0;
            need_tail    <= 32'd0;
            need_feed    <= 32'd0;
            free_two     <= 1'b0;
            slots_two    <= 1'b0;
            free_many    <= 1'b0;
            slots_many   <= 1'b0;
        end else begin
            for (need_index = 0; need_index < ENTRIES; need_index = need_index + 1) begin : needs
                reg [3:0] state;
                reg       epoch_ok;
                reg       owner_ok;
                state    = entry_state[4*need_index +: 4];
                epoch_ok = entry_epoch[2*need_index +: 2] == bank_epoch[2*entry_bank[need_index] +: 2];
                owner_ok = !entry_dropped[need_index]
                           && fresh(port_generation, entry_port[3*need_index +: 3], entry_generation[2*need_index +: 2]);
                need_flush[need_index] <= state != FREE && !epoch_ok;
                need_drop[need_index]  <= epoch_ok && !entry_dropped[need_index] && !owner_ok
                                   && (state == LOOKUP_QUEUED || state == LOOKUP_SENT
                                       || state == PARKED || state == COMPARING || state == MATCHED);
                need_advance[need_index] <= epoch_ok && state == ENDING;
                need_tail[need_index]    <= epoch_ok && owner_ok && state == MATCHED && entry_tail_here[need_index];
                need_feed[need_index]    <= epoch_ok && owner_ok && state == PARKED && entry_window_here[need_index];
            end
            free_two   <= two_set(free_vector);
            slots_two  <= two_set(~slot_used);
            free_many  <= count_set(free_vector) >= 6'd8;
            slots_many <= count_set(~slot_used) >= 6'd8;
        end

    function [5:0] count_set;
        input [31:0] vector;
        integer      k;
        begin
            count_set = 6'd0;
            for (k = 0; k < 32; k = k + 1)
                count_set = count_set + {5'd0, vector[k]};
        end
    endfunction

    function two_set;
        input [31:0] vector;
        begin
            two_set = (vector & (vector - 32'd1)) != 32'd0;
        end
    endfunction

    always @* begin
        for (free_index = 0; free_index < ENTRIES; free_index = free_index + 1)
            free_vector[free_index] = entry_state[4*free_index +: 4] == FREE;
    end

    // ------------------------------------------------------------------------
    // Sequencer: pick
    // ------------------------------------------------------------------------

    // Events flow through fetch, gather, read, decide and apply stages, and a
    // new one may start every cycle. An event never starts while another one
    // of the same entry is in a stage ahead of apply. Events that free an
    // entry or take its waiting list (unsafe) do not start while a key is in
    // flight, because the key may append to that list after they read it.
    // A key sees the events ahead of it through forwarding in its decide
    // stage and through the list state in its apply cycle.
    reg          fetch_valid;
    reg  [2:0]   fetch_type;
    reg  [4:0]   fetch_index;
    reg          fetch_bank;
    reg  [61:0]  fetch_key;
    reg          fetch_match;
    reg  [7:0]   fetch_result_app;

    reg          gather_valid;
    reg  [2:0]   gather_type;
    reg  [4:0]   gather_index;
    reg          gather_bank;
    reg  [86:0]  gather_response;
    reg  [61:0]  gather_key;
    reg          gather_match;
    reg  [7:0]   gather_result_app;

    reg          read_valid;
    reg  [2:0]   read_type;
    reg  [4:0]   read_index;
    reg          read_bank;
    reg  [86:0]  read_response;
    reg  [61:0]  read_key;
    reg          read_match;
    reg  [7:0]   read_result_app;

    reg          decide;
    reg  [2:0]   event_type;
    reg  [4:0]   event_index;
    reg          event_bank;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [86:0]  event_response;                   // tag taken at the pick, way unused
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [61:0]  event_key;
    reg          event_match;
    reg  [7:0]   event_result_app;

    // Key fields carried by the stages
    wire         event_key_lookup     = event_key[61];
    wire [2:0]   event_key_port       = event_key[60:58];
    wire [7:0]   event_key_seq        = event_key[57:50];
    wire [1:0]   event_key_generation = event_key[49:48];
    wire         key_bank             = event_key[47];
    wire [14:0]  key_bucket           = event_key[46:32];
    wire [31:0]  key_signature        = event_key[31:0];
    reg          response_turn;

    // Candidates are chosen two cycles ahead from the need vectors, which lag
    // the table by two cycles, so a candidate is dropped when an apply of the
    // last three cycles or the event now deciding has the same entry. The
    // pick checks the stages ahead of decide again.
    reg  [4:0]  read_match_index;
    reg         read_match_any;
    reg  [4:0]  read_free_entry;
    reg  [4:0]  older_target;
    reg         older_valid;
    reg  [4:0]  flush_choice;
    reg  [4:0]  drop_choice;
    reg  [4:0]  advance_choice;
    reg  [4:0]  tail_choice;
    reg  [4:0]  feed_choice;
    reg         flush_due;
    reg         drop_due;
    reg         advance_due;
    reg         tail_due;
    reg         feed_due;

    reg  [4:0]  flush_next;
    reg  [4:0]  drop_next;
    reg  [4:0]  advance_next;
    reg  [4:0]  tail_next;
    reg  [4:0]  feed_next;
    reg  [4:0]  needs_any;

    always @(posedge core_clk) begin
        flush_next   <= first_set(need_flush);
        drop_next    <= first_set(need_drop);
        advance_next <= first_set(need_advance);
        tail_next    <= first_set(need_tail);
        feed_next    <= first_set(need_feed);
        needs_any    <= {need_flush != 0, need_drop != 0, need_advance != 0,
                         need_tail != 0, need_feed != 0};
    end

    function handled;
        input [4:0] index;
        begin
            handled = (applied_write && applied_target == index) || (recent_valid && recent_target == index)
                      || (older_valid && older_target == index)
                      || (decide && event_type != EV_KEY && event_index == index);
        end
    endfunction

    // An entry is busy while an event of it is in a stage ahead of apply. The
    // vector is registered, so it is made from the stages as they will be in
    // the next cycle. Keys do not count: they change only free entries and
    // waiting lists, which no other event in flight with a key reads.
    reg  [31:0] busy;
    reg  [31:0] busy_next;
    reg         flush_busy;
    reg         drop_busy;
    reg         advance_busy;
    reg         tail_busy;
    reg         feed_busy;
    reg  [1:0]  response_busy;

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            flush_choice   <= 5'd0;
            drop_choice    <= 5'd0;
            advance_choice <= 5'd0;
            tail_choice    <= 5'd0;
            feed_choice    <= 5'd0;
            flush_due      <= 1'b0;
            drop_due       <= 1'b0;
            advance_due    <= 1'b0;
            tail_due       <= 1'b0;
            feed_due       <= 1'b0;
        end else begin
            flush_choice   <= flush_next;
            drop_choice    <= drop_next;
            advance_choice <= advance_next;
            tail_choice    <= tail_next;
            feed_choice    <= feed_next;
            flush_due      <= needs_any[4] && !handled(flush_next);
            drop_due       <= needs_any[3] && !handled(drop_next);
            advance_due    <= needs_any[2] && !handled(advance_next);
            tail_due       <= needs_any[1] && !handled(tail_next);
            feed_due       <= needs_any[0] && !handled(feed_next);
        end

    // Registered takes of the pick
    reg         chosen_unsafe;
    reg  [1:0]  chosen_response;
    reg         chosen_result;
    reg         chosen_key;
    reg         chosen_other;

    // Stages holding a key, a result or a feed
    wire        key_in_flight    = (fetch_valid && fetch_type == EV_KEY) || (gather_valid && gather_type == EV_KEY)
                                   || (read_valid && read_type == EV_KEY) || (decide && event_type == EV_KEY);
    wire        result_in_flight = (fetch_valid && fetch_type == EV_RESULT) || (gather_valid && gather_type == EV_RESULT)
                                   || (read_valid && read_type == EV_RESULT) || (decide && event_type == EV_RESULT);
    wire [2:0]  feeds_in_flight  = {2'd0, fetch_valid && fetch_type == EV_FEED}
                                   + {2'd0, gather_valid && gather_type == EV_FEED}
                                   + {2'd0, read_valid && read_type == EV_FEED}
                                   + {2'd0, decide && event_type == EV_FEED}
                                   + {2'd0, applied_feed_push};
    // Room for a feed is registered, counting a feed picked in this cycle
    reg         feed_room;

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset)
            feed_room <= 1'b1;
        else
            feed_room <= {1'b0, outstanding} + {3'd0, feeds_in_flight} < 6'd15;

    // While few entries or slots are free only one key is in flight. Keys
    // give way to an unsafe event that has waited eight cycles, so a stream
    // of keys cannot hold off the ends of entries.
    reg  [3:0]  unsafe_wait;
    wire        key_lookup   = key_record[169];
    wire        key_room     = (free_many && slots_many) || (!key_in_flight && free_two && slots_two);
    wire        key_ok       = key_held && !chosen_key && !unsafe_wait[3]
                               && (!key_lookup || bank_down[key_record[0]] || key_room);
    // A smaller table for simulation keeps the low bucket bits only
    localparam [14:0] BUCKET_MASK = 15'h7FFF >> (15 - BUCKET_BITS);
    wire [61:0] key_fields   = {key_lookup, key_port, key_record[177:170], key_generation, key_record[0],
                                key_record[15:1] & BUCKET_MASK, key_record[63:32]};
    // Responses wait in one register per bank, so the link ready is a flop.
    reg  [1:0]   response_held;
    reg  [173:0] response_word;

    wire [4:0]  response_index_0 = response_word[81 -: 5];
    wire [4:0]  response_index_1 = response_word[87+81 -: 5];
    // A lookup hit and an insert result end their entry
    wire        response_unsafe_0 = response_word[86:84] == 3'd1 || (response_word[86:84] == 3'd0 && response_word[65]);
    wire        response_unsafe_1 = response_word[87+86 -: 3] == 3'd1
                                    || (response_word[87+86 -: 3] == 3'd0 && response_word[87+65]);
    wire        response_free_0  = response_held[0] && !chosen_response[0] && !response_busy[0] && !(response_unsafe_0 && key_in_flight);
    wire        response_free_1  = response_held[1] && !chosen_response[1] && !response_busy[1] && !(response_unsafe_1 && key_in_flight);
    wire        response_pick_0  = response_free_0 && (!response_turn || !response_free_1);
    wire        response_pick_1  = response_free_1 && !response_pick_0;
    wire [4:0]  result_index     = result_queue_data[13:9];
    // Lookup results release verdicts and go ahead of keys; other responses,
    // results and the events below give way to keys.
    wire        response_lookup  = response_pick_1 ? response_word[87+86 -: 3] == 3'd0
                                                   : response_word[86:84] == 3'd0;

    reg         pick;
    reg  [2:0]  pick_type;
    reg  [4:0]  pick_index;
    reg         pick_unsafe;
    reg  [1:0]  response_take;
    reg         result_take;
    reg         key_take;

    // The pick loads the fetch stage and nothing else. The queues are popped
    // from registered takes one cycle later, so the taken heads are masked in
    // that cycle and a key never follows a key. Only a key may follow any
    // other event, which keeps the picked entry out of the busy lookup of the
    // next cycle and leaves the busy vector to the stages.
    always @* begin
        pick          = 1'b1;
        pick_type     = EV_KEY;
        pick_index    = 5'd0;
        pick_unsafe   = 1'b1;
        response_take = 2'b00;
        result_take   = 1'b0;
        key_take      = 1'b0;
        if (chosen_other) begin
            pick_unsafe = 1'b0;
            if (key_ok)
                key_take = 1'b1;
            else
                pick = 1'b0;
        end else if (flush_due && !key_in_flight && !flush_busy) begin
            pick_type  = EV_FLUSH;
            pick_index = flush_choice;
        end else if (drop_due && !drop_busy) begin
            pick_type   = EV_DROP;
            pick_index  = drop_choice;
            pick_unsafe = 1'b0;
        end else if ((response_pick_0 || response_pick_1) && (response_lookup || !key_ok)) begin
            pick_type     = EV_RESPONSE;
            pick_index    = response_pick_1 ? response_index_1 : response_index_0;
            pick_unsafe   = response_pick_1 ? response_unsafe_1 : response_unsafe_0;
            response_take = {response_pick_1, response_pick_0};
        end else if (key_ok) begin
            pick_type   = EV_KEY;
            pick_unsafe = 1'b0;
            key_take    = 1'b1;
        end else if (result_queue_valid && !key_in_flight && !result_in_flight && !busy[result_index]) begin
            pick_type   = EV_RESULT;
            pick_index  = result_index;
            result_take = 1'b1;
        end else if (advance_due && !key_in_flight && !advance_busy) begin
            pick_type  = EV_ADVANCE;
            pick_index = advance_choice;
        end else if (tail_due && !tail_busy) begin
            pick_type   = EV_TAIL;
            pick_index  = tail_choice;
            pick_unsafe = 1'b0;
        end else if (feed_due && feed_room && !feed_busy) begin
            pick_type   = EV_FEED;
            pick_index  = feed_choice;
            pick_unsafe = 1'b0;
        end else
            pick = 1'b0;
    end

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            chosen_unsafe   <= 1'b0;
            chosen_response <= 2'b00;
            chosen_result   <= 1'b0;
            chosen_key      <= 1'b0;
            chosen_other    <= 1'b0;
        end else begin
            chosen_unsafe   <= pick && pick_unsafe;
            chosen_response <= response_take;
            chosen_result   <= result_take;
            chosen_key      <= key_take;
            chosen_other    <= pick && !key_take;
        end

    assign key_taken = chosen_key;

    assign response_ready = ~response_held;

    always @* begin
        busy_next = 32'd0;
        if (fetch_valid && fetch_type != EV_KEY)
            busy_next[fetch_index] = 1'b1;
        if (gather_valid && gather_type != EV_KEY)
            busy_next[gather_index] = 1'b1;
        if (read_valid && read_type != EV_KEY)
            busy_next[read_index] = 1'b1;
    end

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset)
            busy <= 32'd0;
        else
            busy <= busy_next;

    // Busy bits of the next candidates and response words, looked up one
    // cycle ahead to keep the table off the pick
    function in_stages;
        input [4:0] index;
        begin
            in_stages = (fetch_valid && fetch_type != EV_KEY && fetch_index == index)
                        || (gather_valid && gather_type != EV_KEY && gather_index == index)
                        || (read_valid && read_type != EV_KEY && read_index == index);
        end
    endfunction

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            flush_busy    <= 1'b0;
            drop_busy     <= 1'b0;
            advance_busy  <= 1'b0;
            tail_busy     <= 1'b0;
            feed_busy     <= 1'b0;
            response_busy <= 2'b00;
        end else begin
            flush_busy       <= in_stages(flush_next);
            drop_busy        <= in_stages(drop_next);
            advance_busy     <= in_stages(advance_next);
            tail_busy        <= in_stages(tail_next);
            feed_busy        <= in_stages(feed_next);
            response_busy[0] <= in_stages(response_held[0] ? response_index_0 : response_data[81 -: 5]);
            response_busy[1] <= in_stages(response_held[1] ? response_index_1 : response_data[87+81 -: 5]);
        end

    wire unsafe_waiting = (response_held[0] && response_unsafe_0) || (response_held[1] && response_unsafe_1)
                          || result_queue_valid || advance_due || flush_due;

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset)
            unsafe_wait <= 4'd0;
        else if (!unsafe_waiting || chosen_unsafe)
            unsafe_wait <= 4'd0;
        else if (!unsafe_wait[3])
            unsafe_wait <= unsafe_wait + 4'd1;

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset)
            response_held <= 2'b00;
        else begin
            for (response_index = 0; response_index < 2; response_index = response_index + 1)
                if (!response_held[response_index])
                    response_held[response_index] <= response_valid[response_index];
                else if (chosen_response[response_index] || bank_fall[response_index])
                    response_held[response_index] <= 1'b0;
        end

    always @(posedge core_clk)
        for (response_index = 0; response_index < 2; response_index = response_index + 1)
            if (!response_held[response_index])
                response_word[87*response_index +: 87] <= response_data[87*response_index +: 87];

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            fetch_valid   <= 1'b0;
            gather_valid  <= 1'b0;
            read_valid    <= 1'b0;
            decide        <= 1'b0;
            response_turn <= 1'b0;
        end else begin
            fetch_valid  <= pick;
            gather_valid <= fetch_valid;
            read_valid   <= gather_valid;
            decide       <= read_valid;
            if (chosen_response != 2'b00)
                response_turn <= !chosen_response[1];
        end

    // Stage contents are moved on every cycle; only valid stages are used.
    always @(posedge core_clk) begin
        fetch_type        <= pick_type;
        fetch_index       <= pick_index;
        fetch_bank        <= response_pick_1;
        fetch_key         <= key_fields;
        gather_key        <= fetch_key;
        read_key          <= gather_key;
        event_key         <= read_key;
        fetch_match       <= result_queue_data[8];
        fetch_result_app  <= result_queue_data[7:0];
        gather_type       <= fetch_type;
        gather_index      <= fetch_index;
        gather_bank       <= fetch_bank;
        gather_response   <= fetch_bank ? response_word[173:87] : response_word[86:0];
        gather_match      <= fetch_match;
        gather_result_app <= fetch_result_app;
        read_type         <= gather_type;
        read_index        <= gather_index;
        read_bank         <= gather_bank;
        read_response     <= gather_response;
        read_match        <= gather_match;
        read_result_app   <= gather_result_app;
        event_type        <= read_type;
        event_index       <= read_index;
        event_bank        <= read_bank;
        event_response    <= read_response;
        event_match       <= read_match;
        event_result_app  <= read_result_app;
    end

    // ------------------------------------------------------------------------
    // Sequencer: fetch
    // ------------------------------------------------------------------------

    reg  [3:0]  gathered_state;
    reg         gathered_bank;
    reg  [1:0]  gathered_epoch;
    reg  [2:0]  gathered_port;
    reg  [7:0]  gathered_seq;
    reg  [1:0]  gathered_generation;
    reg         gathered_dropped;
    reg         gathered_killed;
    reg         gathered_fcs_ok;
    reg         gathered_window_empty;
    reg         gathered_has_list;
    reg  [4:0]  gathered_head;
    reg  [12:0] gathered_head_info;
    reg  [46:0] gathered_hash;

    reg  [3:0]  fetched_state;
    reg         fetched_bank;
    reg  [14:0] fetched_bucket;
    reg  [31:0] fetched_signature;
    reg  [2:0]  fetched_port;
    reg  [7:0]  fetched_seq;
    reg  [1:0]  fetched_generation;
    reg         fetched_dropped;
    reg         fetched_killed;
    reg         fetched_fcs_ok;
    reg         fetched_window_empty;
    reg         fetched_has_list;
    reg  [4:0]  fetched_head;
    reg  [12:0] fetched_head_info;

    // Entry fields read by the fetch stage
    localparam RECORD = 43;
    wire [RECORD*ENTRIES-1:0] entry_record;
    wire [RECORD-1:0]         fetched;

    generate
        for (g = 0; g < ENTRIES; g = g + 1) begin : record
            assign entry_record[RECORD*g +: RECORD] = {
                entry_window_empty[g], entry_state[4*g +: 4], entry_bank[g], entry_epoch[2*g +: 2], entry_port[3*g +: 3],
                entry_seq[8*g +: 8], entry_generation[2*g +: 2], entry_dropped[g], entry_killed[g],
                entry_fcs_ok[g], entry_has_list[g], entry_head[5*g +: 5], entry_head_info[13*g +: 13]};
        end
    endgenerate

    // The table read is split in two: four groups of eight entries are
    // selected and registered, then one group is chosen.
    wire [4*RECORD-1:0] group_value;
    reg  [4*RECORD-1:0] group_record;

    generate
        for (g = 0; g < 4; g = g + 1) begin : group
            flow_manager_select #(.WIDTH(RECORD), .COUNT(8), .INDEX_BITS(3)) fetch_select (
                .vector (entry_record[8*RECORD*g +: 8*RECORD]),
                .index  (fetch_index[2:0]),
                .value  (group_value[RECORD*g +: RECORD]));
        end
    endgenerate

    always @(posedge core_clk)
        group_record <= group_value;

    flow_manager_select #(.WIDTH(RECORD), .COUNT(4), .INDEX_BITS(2)) gather_select (
        .vector (group_record),
        .index  (gather_index[4:3]),
        .value  (fetched));


    // Bucket and signature for the fetch stage, in distributed RAM
    reg  [46:0]  hash_for_fetch [0:ENTRIES-1];

    always @(posedge core_clk)
        if (applied_write && applied_hash_write)
            hash_for_fetch[applied_target] <= applied_hash[46:0];

    reg  [31:0] fetched_match;
    reg  [2:0]  decide_ring_port;
    reg  [7:0]  decide_ring_seq;
    reg  [2:0]  applied_ring_port;
    reg  [7:0]  applied_ring_seq;

    always @(posedge core_clk) begin
        {gathered_window_empty, gathered_state, gathered_bank, gathered_epoch, gathered_port, gathered_seq,
         gathered_generation, gathered_dropped, gathered_killed, gathered_fcs_ok, gathered_has_list,
         gathered_head, gathered_head_info} <= fetched;
        gathered_hash <= hash_for_fetch[gather_index];
        for (match_index = 0; match_index < ENTRIES; match_index = match_index + 1)
            fetched_match[match_index] <= entry_state[4*match_index +: 4] != FREE
                          && {entry_bank[match_index], entry_bucket[15*match_index +: 15],
                              entry_signature[32*match_index +: 32]} == gather_key[47:0];
        case (gather_type)
            EV_KEY: begin
                ring_port <= gather_key[60:58];
                ring_seq  <= gather_key[57:50];
            end
            EV_ADVANCE: begin
                ring_port <= fetched[12:10];
                ring_seq  <= fetched[9:2];
            end
            default: begin
                ring_port <= fetched[34:32];
                ring_seq  <= fetched[31:24];
            end
        endcase
        decide_ring_port  <= ring_port;
        decide_ring_seq   <= ring_seq;
        applied_ring_port <= decide_ring_port;
        applied_ring_seq  <= decide_ring_seq;

        // Gathered fields move on to the decide stage
        {fetched_window_empty, fetched_bank, fetched_port, fetched_seq, fetched_generation, fetched_dropped,
         fetched_killed, fetched_fcs_ok, fetched_has_list, fetched_head, fetched_head_info} <=
            {gathered_window_empty, gathered_bank, gathered_port, gathered_seq, gathered_generation,
             gathered_dropped, gathered_killed, gathered_fcs_ok, gathered_has_list, gathered_head,
             gathered_head_info};
        {fetched_bucket, fetched_signature} <= gathered_hash;
        fetched_state <= gathered_state;
    end

    // ------------------------------------------------------------------------
    // Sequencer: read
    // ------------------------------------------------------------------------

    reg          read_epoch_ok;
    reg          read_owner_ok;
    reg          read_key_fresh;
    reg          read_info_fresh;
    reg          read_response_current;
    reg          read_lookup_expected;
    reg          read_insert_expected;
    reg          read_looking;
    reg          read_parked;
    reg          read_comparing;
    reg          read_matched;
    reg          read_ending;
    reg  [4:0]   read_free_slot;
    reg          read_slot_has_next;
    reg  [4:0]   read_slot_next;
    reg  [12:0]  read_slot_next_info;
    reg  [104:0] read_entry_tuple;

    wire [104:0] entry_tuple_read;

    wire [4:0] match_choice = first_set(fetched_match);
    // Entries and slots taken by keys are marked in the tables one cycle
    // after apply. The free vectors are registered one cycle ahead of the
    // read stage without the entry and slot of the key then in apply and of
    // the key then in decide. Keys are at least two cycles apart, so no key
    // is in decide while another one is in read.
    reg  [31:0] free_early;
    reg  [31:0] slots_early;
    reg  [31:0] entry_claimed;
    reg  [31:0] slot_claimed;

    always @* begin
        entry_claimed = 32'd0;
        slot_claimed  = 32'd0;
        if (decide && event_type == EV_KEY) begin
            entry_claimed[read_free_entry] = 1'b1;
            slot_claimed[read_free_slot]   = 1'b1;
        end
        if (applied_write && applied_hash_write)
            entry_claimed[applied_target] = 1'b1;
        if (applied_append)
            slot_claimed[applied_free_slot] = 1'b1;
    end

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            free_early  <= {32{1'b1}};
            slots_early <= {32{1'b1}};
        end else begin
            free_early  <= free_vector & ~entry_claimed;
            slots_early <= ~slot_used & ~slot_claimed;
        end

    wire [4:0] free_choice  = first_set(free_early);
    wire [4:0] slot_choice  = first_set(slots_early);

    wire [WAITS*19-1:0] slot_links;
    wire [18:0]         head_link;

    generate
        for (g = 0; g < WAITS; g = g + 1) begin : link
            assign slot_links[19*g +: 19] = {slot_has_next[g], slot_next[5*g +: 5], slot_next_info[13*g +: 13]};
        end
    endgenerate

    // The head's link is read in two steps like the entry fields, for the
    // apply stage of an advance.
    wire [4*19-1:0] link_groups;
    reg  [4*19-1:0] link_group_record;

    generate
        for (g = 0; g < 4; g = g + 1) begin : link_group
            flow_manager_select #(.WIDTH(19), .COUNT(8), .INDEX_BITS(3)) head_select (
                .vector (slot_links[8*19*g +: 8*19]),
                .index  (gathered_head[2:0]),
                .value  (link_groups[19*g +: 19]));
        end
    endgenerate

    flow_manager_select #(.WIDTH(19), .COUNT(4), .INDEX_BITS(2)) head_gather (
        .vector (link_group_record),
        .index  (fetched_head[4:3]),
        .value  (head_link));

    always @(posedge core_clk) begin
        link_group_record <= link_groups;
        {read_slot_has_next, read_slot_next, read_slot_next_info} <= head_link;
    end

    wire window_forward = window_event && window_event_port == applied_ring_port
                          && window_event_seq == applied_ring_seq;
    wire tail_forward   = tail_event && tail_event_port == applied_ring_port && tail_event_seq == applied_ring_seq;

    always @(posedge core_clk) begin
        read_match_index      <= match_choice;
        read_match_any        <= fetched_match != 32'd0;
        read_free_entry       <= free_choice;
        read_free_slot        <= slot_choice;
        read_entry_tuple      <= entry_tuple_read;
        read_epoch_ok         <= gathered_epoch == bank_epoch[2*gathered_bank +: 2];
        read_owner_ok         <= !gathered_dropped && fresh(port_generation, gathered_port, gathered_generation);
        read_key_fresh        <= fresh(port_generation, read_key[60:58], read_key[49:48]);
        read_info_fresh       <= fresh(port_generation, gathered_head_info[12:10], gathered_head_info[1:0]);
        read_response_current <= read_response[83:82] == bank_epoch[2*read_bank +: 2];
        read_lookup_expected  <= gathered_state == LOOKUP_SENT && gathered_bank == read_bank;
        read_insert_expected  <= gathered_state == INSERT_SENT && gathered_bank == read_bank;
        read_looking          <= gathered_state == LOOKUP_QUEUED || gathered_state == LOOKUP_SENT;
        read_parked           <= gathered_state == PARKED;
        read_comparing        <= gathered_state == COMPARING;
        read_matched          <= gathered_state == MATCHED;
        read_ending           <= gathered_state == ENDING;
    end

    // ------------------------------------------------------------------------
    // Sequencer: decide
    // ------------------------------------------------------------------------

    wire [2:0]  response_kind      = event_response[86:84];
    wire [3:0]  response_pending   = event_response[76:73];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]  response_flags     = event_response[72:65];      // bits 7:6 and 4 unused
    /* verilator lint_on UNUSEDSIGNAL */
    wire [14:0] response_bucket    = event_response[64:50];
    wire [31:0] response_signature = event_response[49:18];
    wire [7:0]  response_app       = event_response[17:10];
    wire [7:0]  response_timestamp = event_response[9:2];

    wire        fetched_epoch_ok   = read_epoch_ok;
    wire        fetched_owner_ok   = read_owner_ok;
    wire [2:0]  info_port    = fetched_head_info[12:10];
    wire [7:0]  info_seq     = fetched_head_info[9:2];
    wire [1:0]  info_generation = fetched_head_info[1:0];
    // The ring flags seen in the apply cycle were sampled at the end of the
    // read stage, so windows and tails stored in the decide and apply cycles
    // are forwarded.
    reg         decide_window_forward;
    reg         decide_window_empty;
    reg         decide_tail_forward;
    reg         decide_fcs_ok;

    always @(posedge core_clk) begin
        decide_window_forward <= window_event && window_event_port == decide_ring_port
                                 && window_event_seq == decide_ring_seq;
        decide_window_empty   <= window_event_empty;
        decide_tail_forward   <= tail_event && tail_event_port == decide_ring_port
                                 && tail_event_seq == decide_ring_seq;
        decide_fcs_ok         <= tail_event_info[18];
    end

    wire        window_here_now  = flag_window_seen || decide_window_forward || window_forward;
    wire        window_empty_now = window_forward ? window_event_empty
                                   : decide_window_forward ? decide_window_empty : flag_window_empty;
    wire        tail_here_now    = flag_tail_seen || decide_tail_forward || tail_forward;
    wire        fcs_ok_now       = tail_forward ? tail_event_info[18]
                                   : decide_tail_forward ? decide_fcs_ok : flag_fcs_ok;

    wire         shadow_valid;
    wire [391:0] shadow_data;

    // A key that wrote the table in the last three cycles was not seen by
    // the gather stage of a key behind it. The hashes are compared in the
    // read stage and the youngest equal key gives the entry. An entry of the
    // key's hash that an apply freed since the gather stage is not used, and
    // the key takes a free entry instead. An append links to the list as it
    // is when applied, so list changes ahead of a key need no check.
    reg          applied_key_wrote;
    reg          applied_freed;
    reg          recent_key_wrote;
    reg          recent_freed;
    reg          older_key_wrote;
    reg          older_freed;
    reg  [47:0]  recent_hash;
    reg          same_decide;
    reg          same_applied;
    reg          same_recent;

    always @(posedge core_clk) begin
        recent_hash  <= applied_hash;
        same_decide  <= decide && event_type == EV_KEY && event_key[47:0] == read_key[47:0];
        same_applied <= applied_hash == read_key[47:0];
        same_recent  <= recent_hash == read_key[47:0];
    end

    wire         forward_applied = same_decide && applied_key_wrote;
    wire         forward_recent  = same_applied && recent_key_wrote;
    wire         forward_older   = same_recent && older_key_wrote;
    wire         forward_any     = forward_applied || forward_recent || forward_older;
    wire [4:0]   forward_target  = forward_applied ? applied_target : forward_recent ? recent_target : older_target;
    wire         match_freed     = (applied_freed && applied_target == read_match_index)
                                   || (recent_freed && recent_target == read_match_index)
                                   || (older_freed && older_target == read_match_index);
    wire         key_match_any   = forward_any || (read_match_any && !match_freed);
    wire [4:0]   key_match_index = forward_any ? forward_target : read_match_index;



    reg          decided_write;
    reg  [4:0]   decided_target;
    reg          decided_state_write;
    reg  [3:0]   decided_state;
    reg          decided_owner_write;
    reg  [2:0]   decided_owner_port;
    reg  [7:0]   decided_owner_seq;
    reg  [1:0]   decided_owner_generation;
    reg          decided_hash_write;
    reg          decided_epoch_write;
    reg  [1:0]   decided_epoch;
    reg          decided_pending_write;
    reg          decided_app_write;
    reg  [7:0]   decided_app;
    reg          decided_dropped_set;
    reg          decided_killed_set;
    reg          decided_killed_clear;
    reg          decided_append;
    reg          decided_pop;
    reg          decided_detach;
    reg          decided_tuple_write;
    reg          decided_slot_free;
    reg  [1:0]   decided_tag_push;
    reg          decided_walker_push;
    reg  [1:0]   decided_walker_class;
    reg  [7:0]   decided_walker_app;
    reg          decided_verdict;
    reg  [2:0]   decided_verdict_port;
    reg  [7:0]   decided_verdict_seq;
    reg  [1:0]   decided_verdict_class;
    reg  [7:0]   decided_verdict_app;
    reg          decided_held_set;
    reg          decided_held_clear;
    reg          decided_feed_push;
    reg          decided_flow_start;
    reg          decided_flow_end;
    reg          decided_sample;
    reg          decided_shadow_pop;
    reg  [1:0]   decided_sweep_done;
    reg          decided_no_lookup;
    reg  [COUNTERS-1:0] decided_count;

    always @* begin
        decided_write            = 1'b0;
        decided_target           = event_index;
        decided_state_write      = 1'b0;
        decided_state            = FREE;
        decided_owner_write      = 1'b0;
        decided_owner_port       = info_port;
        decided_owner_seq        = info_seq;
        decided_owner_generation = info_generation;
        decided_hash_write       = 1'b0;
        decided_epoch_write      = 1'b0;
        decided_epoch            = bank_epoch[2*fetched_bank +: 2];
        decided_pending_write    = 1'b0;
        decided_app_write        = 1'b0;
        decided_app              = response_app;
        decided_dropped_set      = 1'b0;
        decided_killed_set       = 1'b0;
        decided_killed_clear     = 1'b0;
        decided_append           = 1'b0;
        decided_pop              = 1'b0;
        decided_detach           = 1'b0;
        decided_tuple_write      = 1'b0;
        decided_slot_free        = 1'b0;
        decided_tag_push         = 2'b00;
        decided_walker_push      = 1'b0;
        decided_walker_class     = HIT;
        decided_walker_app       = response_app;
        decided_verdict          = 1'b0;
        decided_verdict_port     = fetched_port;
        decided_verdict_seq      = fetched_seq;
        decided_verdict_class    = UNCLASSIFIED;
        decided_verdict_app      = 8'd0;
        decided_held_set         = 1'b0;
        decided_held_clear       = 1'b0;
        decided_feed_push        = 1'b0;
        decided_flow_start       = 1'b0;
        decided_flow_end         = 1'b0;
        decided_sample           = 1'b0;
        decided_shadow_pop       = 1'b0;
        decided_sweep_done       = 2'b00;
        decided_no_lookup        = 1'b0;
        decided_count            = 0;

        if (decide) case (event_type)

            EV_KEY: begin
                decided_verdict_port = event_key_port;
                decided_verdict_seq  = event_key_seq;
                if (!read_key_fresh) begin
                end else if (!event_key_lookup) begin
                    decided_verdict       = 1'b1;
                    decided_verdict_class = NO_LOOKUP;
                    decided_no_lookup     = 1'b1;
                end else if (bank_down[key_bank]) begin
                    decided_verdict = 1'b1;
                end else if (key_match_any) begin
                    decided_write            = 1'b1;
                    decided_target           = key_match_index;
                    decided_append           = 1'b1;
                    decided_count[C_WAITING] = 1'b1;
                end else begin
                    decided_write            = 1'b1;
                    decided_target           = read_free_entry;
                    decided_state_write      = 1'b1;
                    decided_state            = LOOKUP_QUEUED;
                    decided_owner_write      = 1'b1;
                    decided_owner_port       = event_key_port;
                    decided_owner_seq        = event_key_seq;
                    decided_owner_generation = event_key_generation;
                    decided_hash_write       = 1'b1;
                    decided_epoch_write      = 1'b1;
                    decided_epoch            = bank_epoch[2*key_bank +: 2];
                    decided_tuple_write      = 1'b1;
                    decided_tag_push         = key_bank ? 2'b10 : 2'b01;
                end
            end

            EV_RESPONSE: begin
                if (!read_response_current)
                    decided_count[C_STALE] = 1'b1;
                else case (response_kind)
                    3'd0: begin
                        decided_count[C_PARITY] = response_flags[5];
                        if (!read_lookup_expected)
                            decided_count[C_UNEXPECTED] = 1'b1;
                        else begin
                            decided_write = 1'b1;
                            if (response_flags[0]) begin
                                decided_verdict       = fetched_owner_ok;
                                decided_verdict_class = HIT;
                                decided_verdict_app   = response_app;
                                decided_walker_push   = fetched_has_list;
                                decided_detach        = 1'b1;
                                decided_state_write   = 1'b1;
                                decided_state         = FREE;
                                decided_count[C_HITS] = 1'b1;
                            end else if (response_flags[1]) begin
                                decided_pending_write   = 1'b1;
                                decided_state_write     = 1'b1;
                                decided_count[C_PARKED] = 1'b1;
                                if (fetched_owner_ok) begin
                                    decided_verdict       = 1'b1;
                                    decided_verdict_class = MISS;
                                    decided_held_set      = 1'b1;
                                    decided_state         = PARKED;
                                end else begin
                                    decided_state    = CANCEL_QUEUED;
                                    decided_tag_push = fetched_bank ? 2'b10 : 2'b01;
                                end
                            end else begin
                                decided_verdict               = fetched_owner_ok;
                                decided_state_write           = 1'b1;
                                decided_state                 = ENDING;
                                decided_count[C_PENDING_FULL] = response_flags[2];
                                decided_count[C_INITIALIZING] = response_flags[3];
                            end
                        end
                    end
                    3'd1: begin
                        decided_count[C_PARITY] = response_flags[5];
                        if (!read_insert_expected)
                            decided_count[C_UNEXPECTED] = 1'b1;
                        else begin
                            decided_write             = 1'b1;
                            decided_flow_start        = response_flags[0];
                            decided_walker_push       = fetched_has_list;
                            decided_detach            = 1'b1;
                            decided_state_write       = 1'b1;
                            decided_state             = FREE;
                            decided_count[C_CREATED]  = response_flags[0];
                            decided_count[C_EXISTING] = !response_flags[0];
                        end
                    end
                    3'd2: begin
                        decided_flow_end               = 1'b1;
                        decided_count[C_SWEEP_DELETES] = response_flags[1:0] == 2'd0;
                        decided_count[C_EXPIRIES]      = response_flags[1:0] == 2'd1;
                        decided_count[C_EVICTIONS]     = response_flags[1:0] == 2'd2;
                    end
                    3'd3: begin
                        decided_sweep_done            = event_bank ? 2'b10 : 2'b01;
                        decided_count[C_SWEEP_PASSES] = 1'b1;
                    end
                    default:
                        decided_count[C_UNEXPECTED] = 1'b1;
                endcase
            end

            EV_RESULT: begin
                decided_shadow_pop = 1'b1;
                if (!read_comparing || !shadow_valid || shadow_data[390:386] != event_index)
                    decided_count[C_UNEXPECTED] = 1'b1;
                if (read_comparing) begin
                    decided_write               = 1'b1;
                    decided_state_write         = 1'b1;
                    decided_count[C_MATCHES]    = event_match;
                    decided_count[C_NO_MATCHES] = !event_match;
                    if (fetched_killed) begin
                        decided_state        = ENDING;
                        decided_killed_clear = 1'b1;
                    end else if (!fetched_epoch_ok) begin
                        decided_state        = FREE;
                        decided_walker_push  = fetched_has_list;
                        decided_walker_class = UNCLASSIFIED;
                        decided_detach       = 1'b1;
                    end else if (!fetched_owner_ok || !event_match) begin
                        decided_state    = CANCEL_QUEUED;
                        decided_tag_push = fetched_bank ? 2'b10 : 2'b01;
                        decided_sample   = fetched_owner_ok && shadow_data[391];
                    end else begin
                        decided_state     = MATCHED;
                        decided_app_write = 1'b1;
                        decided_app       = event_result_app;
                    end
                end
            end

            EV_FLUSH: begin
                if (fetched_state != FREE && !fetched_epoch_ok) begin
                    decided_write        = 1'b1;
                    decided_verdict      = read_looking && fetched_owner_ok;
                    decided_walker_push  = fetched_has_list;
                    decided_walker_class = UNCLASSIFIED;
                    decided_detach       = 1'b1;
                    decided_held_clear   = read_parked && fetched_owner_ok;
                    if (read_comparing) begin
                        decided_killed_set  = 1'b1;
                        decided_epoch_write = 1'b1;
                    end else begin
                        decided_state_write = 1'b1;
                        decided_state       = FREE;
                    end
                end
            end

            EV_DROP: begin
                if (fetched_epoch_ok && !fetched_owner_ok && !fetched_dropped) begin
                    decided_write       = 1'b1;
                    decided_dropped_set = 1'b1;
                    if (read_parked || read_matched) begin
                        decided_state_write = 1'b1;
                        decided_state       = CANCEL_QUEUED;
                        decided_tag_push    = fetched_bank ? 2'b10 : 2'b01;
                    end
                end
            end

            EV_FEED: begin
                if (read_parked && fetched_epoch_ok && fetched_owner_ok && outstanding < 5'd16) begin
                    decided_write       = 1'b1;
                    decided_state_write = 1'b1;
                    if (fetched_window_empty) begin
                        decided_state                 = CANCEL_QUEUED;
                        decided_tag_push              = fetched_bank ? 2'b10 : 2'b01;
                        decided_held_clear            = 1'b1;
                        decided_count[C_EMPTY_WINDOW] = 1'b1;
                    end else begin
                        decided_state     = COMPARING;
                        decided_feed_push = 1'b1;
                    end
                end
            end

            EV_TAIL: begin
                if (read_matched && fetched_epoch_ok && fetched_owner_ok) begin
                    decided_write       = 1'b1;
                    decided_state_write = 1'b1;
                    decided_tag_push    = fetched_bank ? 2'b10 : 2'b01;
                    if (fetched_fcs_ok)
                        decided_state = INSERT_QUEUED;
                    else begin
                        decided_state            = CANCEL_QUEUED;
                        decided_count[C_BAD_FCS] = 1'b1;
                    end
                end
            end

            EV_ADVANCE: begin
                decided_verdict_port = info_port;
                decided_verdict_seq  = info_seq;
                if (read_ending && fetched_epoch_ok) begin
                    decided_write = 1'b1;
                    if (!fetched_has_list) begin
                        decided_state_write = 1'b1;
                        decided_state       = FREE;
                    end else begin
                        decided_pop       = 1'b1;
                        decided_slot_free = 1'b1;
                        if (!read_info_fresh) begin
                        end else if (bank_down[fetched_bank])
                            decided_verdict = 1'b1;
                        else begin
                            decided_state_write = 1'b1;
                            decided_state       = LOOKUP_QUEUED;
                            decided_owner_write = 1'b1;
                            decided_epoch_write = 1'b1;
                            decided_tuple_write = 1'b1;
                            decided_tag_push    = fetched_bank ? 2'b10 : 2'b01;
                        end
                    end
                end
            end

            default: begin
            end
        endcase

        if (decided_verdict && decided_verdict_class == UNCLASSIFIED)
            decided_count[C_UNCLASSIFIED] = 1'b1;
    end

    // Decisions are registered and applied one cycle later.
    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            applied_write         <= 0;
            applied_state_write   <= 0;
            applied_owner_write   <= 0;
            applied_hash_write    <= 0;
            applied_epoch_write   <= 0;
            applied_pending_write <= 0;
            applied_app_write     <= 0;
            applied_dropped_set   <= 0;
            applied_killed_set    <= 0;
            applied_killed_clear  <= 0;
            applied_append        <= 0;
            applied_pop           <= 0;
            applied_detach        <= 0;
            applied_tuple_write   <= 0;
            applied_slot_free     <= 0;
            applied_tag_push      <= 0;
            applied_walker_push   <= 0;
            applied_verdict       <= 0;
            applied_held_set      <= 0;
            applied_held_clear    <= 0;
            applied_feed_push     <= 0;
            applied_flow_start    <= 0;
            applied_flow_end      <= 0;
            applied_sample        <= 0;
            applied_shadow_pop    <= 0;
            applied_sweep_done    <= 0;
            applied_no_lookup     <= 0;
            applied_count         <= 0;
            applied_key_wrote     <= 0;
            applied_freed         <= 0;
        end else begin
            applied_write         <= decided_write;
            applied_state_write   <= decided_state_write;
            applied_owner_write   <= decided_owner_write;
            applied_hash_write    <= decided_hash_write;
            applied_epoch_write   <= decided_epoch_write;
            applied_pending_write <= decided_pending_write;
            applied_app_write     <= decided_app_write;
            applied_dropped_set   <= decided_dropped_set;
            applied_killed_set    <= decided_killed_set;
            applied_killed_clear  <= decided_killed_clear;
            applied_append        <= decided_append;
            applied_pop           <= decided_pop;
            applied_detach        <= decided_detach;
            applied_tuple_write   <= decided_tuple_write;
            applied_slot_free     <= decided_slot_free;
            applied_tag_push      <= decided_tag_push;
            applied_walker_push   <= decided_walker_push;
            applied_verdict       <= decided_verdict;
            applied_held_set      <= decided_held_set;
            applied_held_clear    <= decided_held_clear;
            applied_feed_push     <= decided_feed_push;
            applied_flow_start    <= decided_flow_start;
            applied_flow_end      <= decided_flow_end;
            applied_sample        <= decided_sample;
            applied_shadow_pop    <= decided_shadow_pop;
            applied_sweep_done    <= decided_sweep_done;
            applied_no_lookup     <= decided_no_lookup;
            applied_count         <= decided_count;
            applied_key_wrote     <= decided_write && event_type == EV_KEY;
            applied_freed         <= decided_write && decided_state_write && decided_state == FREE;
        end

    always @(posedge core_clk) begin
        applied_target           <= decided_target;
        applied_state            <= decided_state;
        applied_owner_port       <= decided_owner_port;
        applied_owner_seq        <= decided_owner_seq;
        applied_owner_generation <= decided_owner_generation;
        applied_epoch            <= decided_epoch;
        applied_app              <= decided_app;
        applied_walker_class     <= decided_walker_class;
        applied_walker_app       <= decided_walker_app;
        applied_verdict_port     <= decided_verdict_port;
        applied_verdict_seq      <= decided_verdict_seq;
        applied_verdict_class    <= decided_verdict_class;
        applied_verdict_app      <= decided_verdict_app;
        applied_hash             <= {key_bank, key_bucket, key_signature};
        applied_pending          <= response_pending;
        applied_free_slot        <= read_free_slot;
        applied_key_info         <= {event_key_port, event_key_seq, event_key_generation};
        applied_key_port         <= event_key_port;
        applied_head             <= fetched_head;
        applied_fetched_port     <= fetched_port;
        applied_fetched_seq      <= fetched_seq[4:0];
        applied_fetched_generation <= fetched_generation;
        applied_flow_start_data  <= {fetched_port, read_entry_tuple, fetched_bank, fetched_bucket,
                                     fetched_signature, response_app};
        applied_flow_end_data    <= {event_bank, response_bucket, response_signature, response_app,
                                     response_timestamp, response_flags[1:0]};
    end

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            recent_valid  <= 1'b0;
            recent_target <= 5'd0;
            recent_key_wrote <= 1'b0;
            recent_freed     <= 1'b0;
            older_valid   <= 1'b0;
            older_target  <= 5'd0;
            older_key_wrote  <= 1'b0;
            older_freed      <= 1'b0;
        end else begin
            recent_valid  <= applied_write;
            recent_target <= applied_target;
            recent_key_wrote <= applied_key_wrote;
            recent_freed     <= applied_freed;
            older_valid   <= recent_valid;
            older_target  <= recent_target;
            older_key_wrote  <= recent_key_wrote;
            older_freed      <= recent_freed;
        end

    // ------------------------------------------------------------------------
    // Entry registers
    // ------------------------------------------------------------------------

    wire [1:0] send_fire;
    wire [9:0] send_tag;
    wire [7:0] send_next_state;

    generate
        for (g = 0; g < ENTRIES; g = g + 1) begin : entry
            reg  [3:0]  state;
            reg         bank;
            reg  [14:0] bucket;
            reg  [31:0] signature;
            reg  [1:0]  epoch;
            reg  [2:0]  port;
            reg  [7:0]  seq;
            reg  [1:0]  generation;
            reg         dropped;
            reg         killed;
            reg         window_here;
            reg         tail_here;
            reg         fcs_ok;
            reg         window_empty;
            reg         has_list;
            reg  [4:0]  head;
            reg  [12:0] head_info;

            wire chosen = applied_write && applied_target == g;

            // Control fields
            always @(posedge core_clk or posedge table_reset)
                if (table_reset) begin
                    state       <= FREE;
                    dropped     <= 1'b0;
                    killed      <= 1'b0;
                    window_here <= 1'b0;
                    tail_here   <= 1'b0;
                    has_list    <= 1'b0;
                end else begin
                    if (window_event && window_event_port == port && window_event_seq == seq)
                        window_here <= 1'b1;
                    if (tail_event && tail_event_port == port && tail_event_seq == seq)
                        tail_here <= 1'b1;

                    if (send_fire[0] && send_tag[4:0] == g)
                        state <= send_next_state[3:0];
                    if (send_fire[1] && send_tag[9:5] == g)
                        state <= send_next_state[7:4];

                    if (chosen) begin
                        if (applied_state_write)
                            state <= applied_state;
                        if (applied_owner_write) begin
                            window_here <= window_here_now;
                            tail_here   <= tail_here_now;
                            dropped     <= 1'b0;
                            killed      <= 1'b0;
                        end
                        if (applied_hash_write)
                            has_list <= 1'b0;
                        if (applied_dropped_set)
                            dropped <= 1'b1;
                        if (applied_killed_set)
                            killed <= 1'b1;
                        if (applied_killed_clear)
                            killed <= 1'b0;
                        if (applied_append)
                            has_list <= 1'b1;
                        if (applied_pop)
                            has_list <= read_slot_has_next;
                        if (applied_detach)
                            has_list <= 1'b0;
                    end
                end

            // Data fields, meaningful only while the entry is in use
            always @(posedge core_clk) begin
                if (window_event && window_event_port == port && window_event_seq == seq)
                    window_empty <= window_event_empty;
                if (tail_event && tail_event_port == port && tail_event_seq == seq)
                    fcs_ok <= tail_event_info[18];
                if (chosen) begin
                    if (applied_owner_write) begin
                        port       <= applied_owner_port;
                        seq        <= applied_owner_seq;
                        generation   <= applied_owner_generation;
                        fcs_ok       <= fcs_ok_now;
                        window_empty <= window_empty_now;
                    end
                    if (applied_hash_write)
                        {bank, bucket, signature} <= applied_hash;
                    if (applied_epoch_write)
                        epoch <= applied_epoch;
                    if (applied_append && !has_list) begin
                        head      <= applied_free_slot;
                        head_info <= applied_key_info;
                    end
                    if (applied_pop) begin
                        head      <= read_slot_next;
                        head_info <= read_slot_next_info;
                    end
                end
            end

            assign entry_state[4*g +: 4]        = state;
            assign entry_bank[g]                = bank;
            assign entry_bucket[15*g +: 15]     = bucket;
            assign entry_signature[32*g +: 32]  = signature;
            assign entry_epoch[2*g +: 2]        = epoch;
            assign entry_port[3*g +: 3]         = port;
            assign entry_seq[8*g +: 8]          = seq;
            assign entry_generation[2*g +: 2]   = generation;
            assign entry_dropped[g]             = dropped;
            assign entry_killed[g]              = killed;
            assign entry_window_here[g]         = window_here;
            assign entry_tail_here[g]           = tail_here;
            assign entry_fcs_ok[g]              = fcs_ok;
            assign entry_window_empty[g]        = window_empty;
            assign entry_has_list[g]            = has_list;
            assign entry_head[5*g +: 5]         = head;
            assign entry_head_info[13*g +: 13]  = head_info;
        end
    endgenerate

    // Owner tuples, one copy for flow starts and one for the feeder
    reg  [104:0] tuple_for_events [0:ENTRIES-1];
    reg  [104:0] tuple_for_feed   [0:ENTRIES-1];
    wire [4:0]   feed_entry;

    always @(posedge core_clk)
        if (applied_tuple_write) begin
            tuple_for_events[applied_target] <= ring_tuple;
            tuple_for_feed[applied_target]   <= ring_tuple;
        end

    assign entry_tuple_read = tuple_for_events[read_index];
    wire [104:0] feed_tuple = tuple_for_feed[feed_entry];

    // ------------------------------------------------------------------------
    // Waiting key slots
    // ------------------------------------------------------------------------

    reg        walker_step;
    reg  [4:0] walker_slot;

    generate
        for (g = 0; g < WAITS; g = g + 1) begin : waiting
            reg        used;
            reg  [2:0] port;
            reg  [7:0] seq;
            reg  [1:0] generation;
            reg        has_next;
            reg  [4:0] next;
            reg [12:0] next_info;
            reg        last;
            reg  [4:0] owner;

            wire taken  = applied_append && applied_free_slot == g;
            wire freed  = (applied_slot_free && applied_head == g) || (walker_step && walker_slot == g);
            wire linked = applied_append && last && owner == applied_target;

            always @(posedge core_clk or posedge table_reset)
                if (table_reset)
                    used <= 1'b0;
                else if (taken)
                    used <= 1'b1;
                else if (freed)
                    used <= 1'b0;

            // The last slot of a list knows its entry, so an append links to
            // the list as it is in the apply cycle. A detached list has no
            // last slot.
            always @(posedge core_clk or posedge table_reset)
                if (table_reset)
                    last <= 1'b0;
                else if (taken)
                    last <= 1'b1;
                else if (freed || linked || (applied_write && applied_detach && owner == applied_target))
                    last <= 1'b0;

            always @(posedge core_clk) begin
                if (taken) begin
                    {port, seq, generation} <= applied_key_info;
                    owner    <= applied_target;
                    has_next <= 1'b0;
                end
                if (linked) begin
                    has_next  <= 1'b1;
                    next      <= applied_free_slot;
                    next_info <= applied_key_info;
                end
            end

            assign slot_used[g]                = used;
            assign slot_port[3*g +: 3]         = port;
            assign slot_seq[8*g +: 8]          = seq;
            assign slot_generation[2*g +: 2]   = generation;
            assign slot_has_next[g]            = has_next;
            assign slot_next[5*g +: 5]         = next;
            assign slot_next_info[13*g +: 13]  = next_info;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Walker: releases detached waiting lists one key per cycle
    // ------------------------------------------------------------------------

    wire        walk_queue_valid;
    wire [14:0] walk_queue_data;
    // Every queued list holds a waiting slot, so 32 places are enough.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0]  walk_queue_count;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         walker_active;
    reg         walker_loaded;
    reg  [1:0]  walker_class;
    reg  [7:0]  walker_app;
    wire        walker_load = !walker_active && walk_queue_valid;

    // The walker reads a slot in one cycle and releases its key in the next.
    // It waits while an apply releases a verdict, so one verdict at most leaves per cycle.
    always @* walker_step = walker_loaded && !applied_verdict;

    wire [WAITS*19-1:0] slot_keys;
    wire [18:0]         walker_read;
    reg  [2:0]          walker_port;
    reg  [7:0]          walker_seq;
    reg  [1:0]          walker_generation;
    reg                 walker_has_next;
    reg  [4:0]          walker_next;

    generate
        for (g = 0; g < WAITS; g = g + 1) begin : key_of_slot
            assign slot_keys[19*g +: 19] = {slot_port[3*g +: 3], slot_seq[8*g +: 8], slot_generation[2*g +: 2],
                                            slot_has_next[g], slot_next[5*g +: 5]};
        end
    endgenerate

    flow_manager_select #(.WIDTH(19)) walker_select (
        .vector (slot_keys),
        .index  (walker_slot),
        .value  (walker_read));

    wire       walker_fresh      = fresh(port_generation, walker_port, walker_generation);

    flow_manager_fifo #(.WIDTH(15), .DEPTH_LOG2(5)) walk_queue (
        .clk         (core_clk),
        .reset       (sequencer_reset),
        .flush       (1'b0),
        .write_valid (applied_walker_push),
        .write_data  ({applied_head, applied_walker_class, applied_walker_app}),
        .read_ready  (walker_load),
        .read_valid  (walk_queue_valid),
        .read_data   (walk_queue_data),
        .count       (walk_queue_count));

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            walker_active <= 1'b0;
            walker_loaded <= 1'b0;
        end else if (walker_load)
            walker_active <= 1'b1;
        else if (walker_step) begin
            walker_active <= walker_has_next;
            walker_loaded <= 1'b0;
        end else if (walker_active)
            walker_loaded <= 1'b1;

    always @(posedge core_clk)
        if (walker_load) begin
            walker_slot  <= walk_queue_data[14:10];
            walker_class <= walk_queue_data[9:8];
            walker_app   <= walk_queue_data[7:0];
        end else if (walker_step)
            walker_slot <= walker_next;

    always @(posedge core_clk)
        if (walker_active && !walker_loaded)
            {walker_port, walker_seq, walker_generation, walker_has_next, walker_next} <= walker_read;

    // ------------------------------------------------------------------------
    // Verdicts and ring updates
    // ------------------------------------------------------------------------

    wire walker_verdict = walker_step && walker_fresh;

    // Verdicts leave from the apply stage and the walker without a further
    // register; the ring takes a registered copy.
    assign verdict_valid = applied_verdict || walker_verdict;
    assign verdict_port  = applied_verdict ? applied_verdict_port : walker_port;
    assign verdict_seq   = applied_verdict ? applied_verdict_seq : walker_seq;
    assign verdict_class = applied_verdict ? applied_verdict_class : walker_class;
    assign verdict_app   = verdict_class != HIT ? 8'd0 : applied_verdict ? applied_verdict_app : walker_app;

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            ring_verdict  <= 1'b0;
            held_set      <= 1'b0;
            held_clear    <= 1'b0;
        end else begin
            ring_verdict  <= verdict_valid;
            held_set      <= applied_held_set;
            held_clear    <= applied_held_clear;
        end

    always @(posedge core_clk) begin
        ring_verdict_port <= verdict_port;
        ring_verdict_slot <= verdict_seq[4:0];
        ring_verdict_app  <= verdict_app;
        held_set_port   <= applied_fetched_port;
        held_set_slot   <= applied_fetched_seq;
        held_clear_port <= applied_fetched_port;
        held_clear_slot <= applied_fetched_seq;
    end

    // ------------------------------------------------------------------------
    // Bank request senders
    // ------------------------------------------------------------------------

    reg  [7:0]  now;
    wire [7:0]  theta;
    reg  [1:0]  sweep_pending;
    reg  [1:0]  sweep_done;
    wire [1:0]  tag_valid;
    wire [9:0]  tag_data;
    wire [7:0]  tag_state;
    // An entry has at most one tag queued, so 32 places are enough.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] tag_count;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0]  tag_take;
    wire [1:0]  sweep_send;

    wire [1:0]  lookup_sent;
    wire [1:0]  insert_sent;
    wire [1:0]  cancel_sent;

    generate
        for (g = 0; g < 2; g = g + 1) begin : sender
            wire       load  = (!request_valid[g] || request_ready[g]) && !bank_down[g];
            reg        staged;
            reg  [4:0] tag;
            reg  [3:0] state;

            // Request fields of every entry, a copy per sender in distributed RAM
            reg [46:0] hash_copy    [0:ENTRIES-1];
            reg [3:0]  pending_copy [0:ENTRIES-1];
            reg [7:0]  app_copy     [0:ENTRIES-1];

            always @(posedge core_clk) begin
                if (applied_write && applied_hash_write)
                    hash_copy[applied_target] <= applied_hash[46:0];
                if (applied_write && applied_pending_write)
                    pending_copy[applied_target] <= applied_pending;
                if (applied_write && applied_app_write)
                    app_copy[applied_target] <= applied_app;
            end

            wire       queued = state == LOOKUP_QUEUED || state == INSERT_QUEUED
                                || state == CANCEL_QUEUED;
            wire [2:0] op    = state == LOOKUP_QUEUED ? 3'd0 : state == INSERT_QUEUED ? 3'd1 : 3'd2;

            wire       use_tag = load && !sweep_pending[g] && staged;
            // A tag pushed while the queue is empty goes straight to the register
            wire       bypass  = applied_tag_push[g] && !tag_valid[g] && (!staged || use_tag);

            assign sweep_send[g]              = load && sweep_pending[g];
            assign tag_take[g]                = !staged && tag_valid[g];
            assign send_fire[g]               = use_tag && queued;
            assign send_tag[5*g +: 5]         = tag;
            assign send_next_state[4*g +: 4]  = state == LOOKUP_QUEUED ? LOOKUP_SENT
                                                : state == INSERT_QUEUED ? INSERT_SENT : ENDING;

            flow_manager_fifo #(.WIDTH(9), .DEPTH_LOG2(5)) tag_queue (
                .clk         (core_clk),
                .reset       (sequencer_reset),
                .flush       (bank_flush[g]),
                .write_valid (applied_tag_push[g] && !bypass),
                .write_data  ({applied_state, applied_target}),
                .read_ready  (tag_take[g]),
                .read_valid  (tag_valid[g]),
                .read_data   ({tag_state[4*g +: 4], tag_data[5*g +: 5]}),
                .count       (tag_count[6*g +: 6]));

            // One tag waits in a register with the state its entry was queued
            // in. A queued entry keeps that state until it is sent, except when
            // a bank reset flushes it, which also empties this register.
            always @(posedge core_clk or posedge sequencer_reset)
                if (sequencer_reset)
                    staged <= 1'b0;
                else if (bank_flush[g])
                    staged <= 1'b0;
                else if (tag_take[g] || bypass)
                    staged <= 1'b1;
                else if (use_tag)
                    staged <= 1'b0;

            always @(posedge core_clk)
                if (bypass) begin
                    tag   <= applied_target;
                    state <= applied_state;
                end else if (tag_take[g]) begin
                    tag   <= tag_data[5*g +: 5];
                    state <= tag_state[4*g +: 4];
                end

            reg        request_register_valid;
            reg [84:0] request_register;
            reg        lookup_strobe;
            reg        insert_strobe;
            reg        cancel_strobe;

            // A request still held when the link drops is withdrawn, because the
            // FIFO behind it is in reset and the request belongs to the old epoch.
            always @(posedge core_clk or posedge sequencer_reset)
                if (sequencer_reset) begin
                    request_register_valid <= 1'b0;
                    lookup_strobe          <= 1'b0;
                    insert_strobe          <= 1'b0;
                    cancel_strobe          <= 1'b0;
                end else begin
                    lookup_strobe <= send_fire[g] && op == 3'd0;
                    insert_strobe <= send_fire[g] && op == 3'd1;
                    cancel_strobe <= send_fire[g] && op == 3'd2;
                    if (bank_down[g])
                        request_register_valid <= 1'b0;
                    else if (sweep_send[g] || send_fire[g])
                        request_register_valid <= 1'b1;
                    else if (load)
                        request_register_valid <= 1'b0;
                end

            always @(posedge core_clk)
                if (sweep_send[g])
                    request_register <= {3'd3, bank_epoch[2*g +: 2], 5'd0, 4'd0, 15'd0,
                                         32'd0, 8'd0, now, theta};
                else if (send_fire[g])
                    request_register <= {op, bank_epoch[2*g +: 2], tag,
                                         pending_copy[tag], hash_copy[tag],
                                         op == 3'd1 ? app_copy[tag] : 8'd0,
                                         now, theta};

            assign request_valid[g]         = request_register_valid;
            assign request_data[85*g +: 85] = request_register;
            assign lookup_sent[g]           = lookup_strobe;
            assign insert_sent[g]           = insert_strobe;
            assign cancel_sent[g]           = cancel_strobe;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Comparator feeder and result queues
    // ------------------------------------------------------------------------

    wire        feed_queue_valid;
    wire [14:0] feed_queue_data;
    // Feed and shadow queues hold at most the 16 outstanding windows.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]  feed_queue_count;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         feed_reading;
    reg         compare_register_valid;
    reg  [4:0]  compare_register_tag;
    reg  [385:0] compare_register_sample;
    reg         compare_register_fresh;
    reg  [4:0]  feed_reading_entry;
    reg  [2:0]  feed_reading_port;
    reg         feed_reading_fresh;
    wire        feed_take = feed_queue_valid && !feed_reading && !compare_register_valid;
    wire        compare_accept = compare_register_valid && compare_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]  shadow_count;
    /* verilator lint_on UNUSEDSIGNAL */

    assign feed_entry = feed_queue_data[14:10];
    assign feed_port  = feed_queue_data[9:7];
    assign feed_slot  = feed_queue_data[6:2];

    flow_manager_fifo #(.WIDTH(15), .DEPTH_LOG2(4)) feed_queue (
        .clk         (core_clk),
        .reset       (sequencer_reset),
        .flush       (1'b0),
        .write_valid (applied_feed_push),
        .write_data  ({applied_target, applied_fetched_port, applied_fetched_seq, applied_fetched_generation}),
        .read_ready  (feed_take),
        .read_valid  (feed_queue_valid),
        .read_data   (feed_queue_data),
        .count       (feed_queue_count));

    reg [104:0] feed_reading_tuple;

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            feed_reading           <= 1'b0;
            feed_clear             <= 1'b0;
            compare_register_valid <= 1'b0;
        end else begin
            feed_reading <= feed_take;
            feed_clear   <= feed_take && fresh(port_generation, feed_port, feed_queue_data[1:0]);
            if (feed_reading)
                compare_register_valid <= 1'b1;
            else if (compare_accept)
                compare_register_valid <= 1'b0;
        end

    always @(posedge core_clk) begin
        if (feed_take) begin
            feed_reading_entry <= feed_entry;
            feed_reading_port  <= feed_port;
            feed_reading_fresh <= fresh(port_generation, feed_port, feed_queue_data[1:0]);
            feed_clear_port    <= feed_port;
            feed_clear_slot    <= feed_slot;
        end
        if (feed_reading) begin
            compare_register_tag   <= feed_reading_entry;
            compare_register_fresh <= feed_reading_fresh;
        end
        if (feed_take)
            feed_reading_tuple <= feed_tuple;
        if (feed_reading)
            compare_register_sample <= {feed_reading_port, feed_reading_tuple, window_read_data};
    end

    assign compare_valid  = compare_register_valid;
    assign compare_window = compare_register_sample[255:0];
    assign compare_tag    = {3'd0, compare_register_tag};

    flow_manager_fifo #(.WIDTH(392), .DEPTH_LOG2(4)) shadow_queue (
        .clk         (core_clk),
        .reset       (sequencer_reset),
        .flush       (1'b0),
        .write_valid (compare_accept),
        .write_data  ({compare_register_fresh, compare_register_tag, compare_register_sample}),
        .read_ready  (applied_shadow_pop),
        .read_valid  (shadow_valid),
        .read_data   (shadow_data),
        .count       (shadow_count));

    flow_manager_fifo #(.WIDTH(14), .DEPTH_LOG2(4)) result_queue (
        .clk         (core_clk),
        .reset       (sequencer_reset),
        .flush       (1'b0),
        .write_valid (result_valid),
        .write_data  ({result_tag[4:0], result_match, result_app}),
        .read_ready  (chosen_result),
        .read_valid  (result_queue_valid),
        .read_data   (result_queue_data),
        .count       (result_queue_count));

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset)
            outstanding <= 5'd0;
        else
            outstanding <= outstanding + {4'd0, applied_feed_push} - {4'd0, chosen_result};

    // ------------------------------------------------------------------------
    // Tap events
    // ------------------------------------------------------------------------

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            flow_start_valid <= 1'b0;
            flow_end_valid   <= 1'b0;
            sample_valid     <= 1'b0;
        end else begin
            flow_start_valid <= applied_flow_start;
            flow_end_valid   <= applied_flow_end;
            sample_valid     <= applied_sample;
        end

    always @(posedge core_clk) begin
        if (applied_flow_start)
            flow_start_data <= applied_flow_start_data;
        if (applied_flow_end)
            flow_end_data <= applied_flow_end_data;
        if (applied_sample)
            sample_data <= shadow_data[385:0];
    end

    wire event_drop = (flow_start_valid && !flow_start_ready) || (flow_end_valid && !flow_end_ready)
                      || (sample_valid && !sample_ready);

    // ------------------------------------------------------------------------
    // Ticks and sweeps
    // ------------------------------------------------------------------------

    // The tick counter counts down from the period and holds at zero until
    // both sweeps are done; a write of the period starts a new count.
    wire [31:0] tick_period;
    wire        tick_period_written;
    reg  [31:0] tick_left;
    reg         tick_elapsed;
    reg         tick_restart;
    wire        tick = tick_elapsed && sweep_done == 2'b11;

    always @(posedge core_clk or posedge sequencer_reset)
        if (sequencer_reset) begin
            tick_left     <= 32'd999999998;
            tick_elapsed  <= 1'b0;
            tick_restart  <= 1'b0;
            now           <= 8'd0;
            sweep_pending <= 2'b00;
            sweep_done    <= 2'b11;
        end else begin
            tick_restart <= tick_period_written;
            if (tick || tick_restart) begin
                tick_left    <= tick_period - 32'd2;
                tick_elapsed <= 1'b0;
            end else if (tick_left == 32'd0)
                tick_elapsed <= 1'b1;
            else
                tick_left <= tick_left - 32'd1;
            if (tick)
                now <= now + 8'd1;
            for (sweep_index = 0; sweep_index < 2; sweep_index = sweep_index + 1) begin
                if (bank_down[sweep_index]) begin
                    sweep_pending[sweep_index] <= 1'b0;
                    sweep_done[sweep_index]    <= 1'b1;
                end else if (tick) begin
                    sweep_pending[sweep_index] <= 1'b1;
                    sweep_done[sweep_index]    <= 1'b0;
                end else begin
                    if (sweep_send[sweep_index])
                        sweep_pending[sweep_index] <= 1'b0;
                    if (applied_sweep_done[sweep_index])
                        sweep_done[sweep_index] <= 1'b1;
                end
            end
        end

    // ------------------------------------------------------------------------
    // Counters and registers
    // ------------------------------------------------------------------------

    reg [2*COUNTERS-1:0] increments;

    always @* begin
        for (count_index = 0; count_index < COUNTERS; count_index = count_index + 1)
            increments[2*count_index +: 2] = {1'b0, applied_count[count_index]};
        increments[2*C_LOOKUPS +: 2]      = {1'b0, lookup_sent[0]} + {1'b0, lookup_sent[1]};
        increments[2*C_INSERTS +: 2]      = {1'b0, insert_sent[0]} + {1'b0, insert_sent[1]};
        increments[2*C_CANCELS +: 2]      = {1'b0, cancel_sent[0]} + {1'b0, cancel_sent[1]};
        increments[2*C_UNCLASSIFIED +: 2] = {1'b0, applied_count[C_UNCLASSIFIED]}
                                            + {1'b0, walker_verdict && walker_class == UNCLASSIFIED};
        increments[2*C_EVENT_DROPS +: 2] = {1'b0, event_drop};
        increments[2*C_TICKS +: 2]       = {1'b0, tick};
    end

    // Counter updates are registered once to keep the adders off the apply path.
    reg [2*COUNTERS-1:0] increments_registered;
    reg                  no_lookup_registered;
    reg [2:0]            no_lookup_port;

    // Both are clocked through the reset from reset sources, so they are
    // zero when the counters leave reset.
    always @(posedge core_clk) begin
        increments_registered <= increments;
        no_lookup_registered  <= applied_no_lookup;
        no_lookup_port        <= applied_key_port;
    end

    flow_manager_registers #(.PORTS(PORTS), .COUNTERS(COUNTERS)) registers (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .increments      (increments_registered),
        .tail_event      (tail_event),
        .tail_event_port (tail_event_port),
        .tail_event_info (tail_event_info),
        .no_lookup       (no_lookup_registered),
        .no_lookup_port  (no_lookup_port),
        .drop_count      (drop_count),
        .now             (now),
        .theta           (theta),
        .tick_period     (tick_period),
        .tick_period_written (tick_period_written),
        .bus_select      (bus_select),
        .bus_write       (bus_write),
        .bus_address     (bus_address),
        .bus_write_data  (bus_write_data),
        .bus_ready       (bus_ready),
        .bus_read_data   (bus_read_data));

endmodule
