// ============================================================================
// tb_port_sequencer.v  Self-checking testbench of the port sequencer
// ============================================================================

`timescale 1ns / 1ps

module tb_port_sequencer;

    parameter PORT        = 5;
    parameter VARIANT     = 0;
    parameter BUCKET_BITS = 15;
    parameter SEED        = 1;

    localparam FRAMES  = 4096;
    localparam ANSWERS = 512;

    localparam [1:0] NO_LOOKUP = 2'd0, HIT = 2'd1, MISS = 2'd2, UNCLASSIFIED = 2'd3;

    localparam [2:0] A_HIT = 3'd0, A_PARKED = 3'd1, A_UNCLASSIFIED = 3'd2, A_INSERTED = 3'd3,
                     A_RESET_DONE = 3'd4;

    localparam [1:0] E_INSERT = 2'd0, E_RELEASE = 2'd1, E_RESET = 2'd2;

    localparam EV_UNCLASSIFIED = 0, EV_MATCH = 1, EV_NO_MATCH = 2, EV_BAD_FCS = 3, EV_EMPTY = 4,
               EV_UNEXPECTED = 5, EV_DROP = 6, EVENTS = 7;

    // Scoreboard error classes
    localparam K_INTAKE = 0, K_LOOKUP = 1, K_VERDICT = 2, K_COMPARE = 3, K_END = 4, K_STAT = 5,
               K_FLOW_START = 6, K_SAMPLE = 7, K_PROTOCOL = 8, K_RESET = 9, K_READY = 10, KINDS = 11;

    localparam [14:0] BUCKET_MASK = 15'h7FFF >> (15 - BUCKET_BITS);

    integer i;
    integer seed;

    // ------------------------------------------------------------------------
    // Clock, reset and device under test
    // ------------------------------------------------------------------------

    reg core_clk   = 1'b0;
    reg core_reset = 1'b1;
    always #5 core_clk = !core_clk;

    reg          key_valid = 1'b0;
    wire         key_ready;
    reg  [177:0] key_data = 0;
    reg          window_valid = 1'b0;
    wire         window_ready;
    reg  [285:0] window_data = 0;
    reg          tail_valid = 1'b0;
    wire         tail_ready;
    reg  [26:0]  tail_data = 0;
    reg          port_down = 1'b0;
    reg  [15:0]  drop_count = 0;
    wire         lookup_valid;
    wire         lookup_taken;
    wire [60:0]  lookup_data;
    wire         end_valid;
    wire         end_taken;
    wire [28:0]  end_data;
    reg  [1:0]   answer_valid = 2'b00;
    wire [1:0]   answer_ready;
    reg  [53:0]  answer_data = 0;
    wire         compare_valid;
    wire         compare_taken;
    wire [263:0] compare_data;
    reg          result_valid = 1'b0;
    reg  [7:0]   result_tag = 0;
    reg          result_match = 1'b0;
    reg  [7:0]   result_app = 0;
    wire         verdict_valid;
    wire         verdict_taken;
    wire [20:0]  verdict_data;
    wire         stat_valid;
    wire         stat_taken;
    wire [26:0]  stat_data;
    wire         record_valid;
    wire         record_ready;
    wire [31:0]  record_data;
    wire         record_last;
    wire [6:0]   events;
    wire [36:0]  counter_steps;

    port_sequencer #(.PORT(PORT), .VARIANT(VARIANT), .BUCKET_BITS(BUCKET_BITS)) dut (
        .core_clk (core_clk), .core_reset (core_reset),
        .key_valid (key_valid), .key_ready (key_ready), .key_data (key_data),
        .window_valid (window_valid), .window_ready (window_ready), .window_data (window_data),
        .tail_valid (tail_valid), .tail_ready (tail_ready), .tail_data (tail_data),
        .port_down (port_down), .drop_count (drop_count),
        .lookup_valid (lookup_valid), .lookup_taken (lookup_taken), .lookup_data (lookup_data),
        .end_valid (end_valid), .end_taken (end_taken), .end_data (end_data),
        .answer_valid (answer_valid), .answer_ready (answer_ready), .answer_data (answer_data),
        .compare_valid (compare_valid), .compare_taken (compare_taken), .compare_data (compare_data),
        .result_valid (result_valid), .result_tag (result_tag), .result_match (result_match),
        .result_app (result_app),
        .verdict_valid (verdict_valid), .verdict_taken (verdict_taken), .verdict_data (verdict_data),
        .stat_valid (stat_valid), .stat_taken (stat_taken), .stat_data (stat_data),
        .record_valid (record_valid), .record_ready (record_ready), .record_data (record_data),
        .record_last (record_last),
        .events (events), .counter_steps (counter_steps));

    // Port counters summed from the steps and cleared by a core reset, as
    // the flow registers keep them
    reg [223:0] port_counters = 224'd0;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            port_counters <= 224'd0;
        else begin
            port_counters[31:0]    <= port_counters[31:0] + {31'd0, counter_steps[0]};
            port_counters[63:32]   <= port_counters[63:32] + {16'd0, counter_steps[16:1]};
            port_counters[95:64]   <= port_counters[95:64] + {31'd0, counter_steps[17]};
            port_counters[127:96]  <= port_counters[127:96] + {31'd0, counter_steps[18]};
            port_counters[159:128] <= port_counters[159:128] + {31'd0, counter_steps[19]};
            port_counters[191:160] <= port_counters[191:160] + {16'd0, counter_steps[35:20]};
            port_counters[223:192] <= port_counters[223:192] + {31'd0, counter_steps[36]};
        end

    offer_sink #(.WIDTH(61))               lookups     (.clk (core_clk), .valid (lookup_valid),
                                                        .data (lookup_data), .taken (lookup_taken));
    offer_sink #(.WIDTH(29))               ends        (.clk (core_clk), .valid (end_valid),
                                                        .data (end_data), .taken (end_taken));
    offer_sink #(.WIDTH(264))              compares    (.clk (core_clk), .valid (compare_valid),
                                                        .data (compare_data), .taken (compare_taken));
    offer_sink #(.WIDTH(21))               verdicts    (.clk (core_clk), .valid (verdict_valid),
                                                        .data (verdict_data), .taken (verdict_taken));
    offer_sink #(.WIDTH(27), .UNIQUE(0))   stats       (.clk (core_clk), .valid (stat_valid),
                                                        .data (stat_data), .taken (stat_taken));
    record_sink                            records     (.clk (core_clk), .valid (record_valid),
                                                        .ready (record_ready), .data (record_data),
                                                        .last (record_last));

    // ------------------------------------------------------------------------
    // Checks and cases
    // ------------------------------------------------------------------------

    integer        checks_run    = 0;
    integer        checks_failed = 0;
    integer        cases_passed  = 0;
    integer        cases_failed  = 0;
    integer        case_failures = 0;
    reg [8*64-1:0] case_name = "reset";
    reg [8*200-1:0] text;
    integer        kind_errors [0:KINDS-1];
    integer        drop_cycle;
    integer        reset_result_cycle = -1;
    reg            adopt_generation   = 1'b0;
    reg            tap_drops_excused  = 1'b0;
    reg [8*64-1:0] only_case;

    task check;
        input            ok;
        input [8*200-1:0] what;
        begin
            checks_run = checks_run + 1;
            if (ok)
                $display("  pass  %0s: %0s", case_name, what);
            else begin
                $display("  FAIL  %0s: %0s", case_name, what);
                checks_failed = checks_failed + 1;
                case_failures = case_failures + 1;
            end
        end
    endtask

    // Scoreboard errors are printed at once and fail the check of their class
    task board_error;
        input integer     kind;
        input [8*200-1:0] what;
        begin
            if (kind_errors[kind] < 12)
                $display("%0t   error in %0s: %0s", $time, case_name, what);
            kind_errors[kind] = kind_errors[kind] + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Edge monitor
    // ------------------------------------------------------------------------

    integer cycle = 0;
    time    last_edge = 0;
    reg     edge_check = 1'b0;
    integer event_count [0:EVENTS-1];
    reg     key_fire, window_fire, tail_fire;
    reg [1:0] answer_fire;

    initial
        for (i = 0; i < EVENTS; i = i + 1)
            event_count[i] = 0;

    always @(posedge core_clk) begin
        cycle       = cycle + 1;
        last_edge   = $time;
        key_fire    = key_valid && key_ready;
        window_fire = window_valid && window_ready;
        tail_fire   = tail_valid && tail_ready;
        answer_fire = answer_valid & answer_ready;
        if (!core_reset)
            for (i = 0; i < EVENTS; i = i + 1)
                if (events[i] === 1'b1)
                    event_count[i] = event_count[i] + 1;
    end

    // Every output comes from a register, so it changes only at an edge.
    // Ready outputs are kept apart so that one cause is reported once.
    integer ready_changes [0:3];

    initial
        for (i = 0; i < 4; i = i + 1)
            ready_changes[i] = 0;

    task between_edges;
        input [8*40-1:0] what;
        begin
            if (edge_check && $time != last_edge)
                board_error(K_PROTOCOL, {what, " changed between clock edges"});
        end
    endtask

    task ready_between_edges;
        input integer    which;
        input [8*40-1:0] what;
        begin
            if (edge_check && $time != last_edge) begin
                if (ready_changes[which] < 3)
                    $display("%0t   %0s changed between clock edges, so it depends on an input", $time, what);
                ready_changes[which] = ready_changes[which] + 1;
            end
        end
    endtask

    always @(key_ready)                                                ready_between_edges(0, "key_ready");
    always @(window_ready)                                             ready_between_edges(1, "window_ready");
    always @(tail_ready)                                               ready_between_edges(2, "tail_ready");
    always @(answer_ready)                                             ready_between_edges(3, "answer_ready");
    always @(lookup_valid or lookup_data)                              between_edges("lookup offer");
    always @(end_valid or end_data)                                    between_edges("end offer");
    always @(compare_valid or compare_data)                            between_edges("compare offer");
    always @(verdict_valid or verdict_data)                            between_edges("verdict offer");
    always @(stat_valid or stat_data)                                  between_edges("statistics offer");
    always @(record_valid or record_data or record_last)               between_edges("record stream");
    always @(events)                                                   between_edges("events");
    always @(counter_steps)                                            between_edges("counter steps");

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    reg  [177:0] f_key          [0:FRAMES-1];
    reg  [285:0] f_window       [0:FRAMES-1];
    reg  [26:0]  f_tail         [0:FRAMES-1];
    reg  [1:0]   f_gen          [0:FRAMES-1];
    integer      f_key_valid    [0:FRAMES-1];
    integer      f_key_taken    [0:FRAMES-1];
    integer      f_window_taken [0:FRAMES-1];
    integer      f_tail_taken   [0:FRAMES-1];
    integer      f_dropped      [0:FRAMES-1];
    integer      f_answer       [0:FRAMES-1];
    integer      f_answer_valid [0:FRAMES-1];
    integer      f_answer_taken [0:FRAMES-1];
    reg  [7:0]   f_answer_app   [0:FRAMES-1];
    reg  [4:0]   f_tag          [0:FRAMES-1];
    integer      f_inserted     [0:FRAMES-1];
    integer      f_inserted_cycle [0:FRAMES-1];
    reg  [7:0]   f_inserted_app [0:FRAMES-1];
    integer      f_result       [0:FRAMES-1];
    reg  [7:0]   f_result_app   [0:FRAMES-1];
    integer      f_result_cycle [0:FRAMES-1];
    integer      f_lookups      [0:FRAMES-1];
    integer      f_lookup_offer [0:FRAMES-1];
    integer      f_verdicts     [0:FRAMES-1];
    integer      f_verdict_offer[0:FRAMES-1];
    reg  [1:0]   f_verdict_class[0:FRAMES-1];
    reg  [7:0]   f_verdict_app  [0:FRAMES-1];
    integer      f_compares     [0:FRAMES-1];
    integer      f_compare_offer[0:FRAMES-1];
    integer      f_ends         [0:FRAMES-1];
    reg  [1:0]   f_end_kind     [0:FRAMES-1];
    reg  [7:0]   f_end_app      [0:FRAMES-1];
    integer      f_end_offer    [0:FRAMES-1];
    integer      f_stats        [0:FRAMES-1];
    integer      f_flow_starts  [0:FRAMES-1];
    integer      f_samples      [0:FRAMES-1];

    integer      frame_count = 0;
    reg  [7:0]   next_seq = 8'd0;
    reg  [1:0]   generation = 2'd0;
    integer      seq_frame  [0:255];
    integer      ring_frame [0:31];

    initial begin
        for (i = 0; i < 256; i = i + 1)
            seq_frame[i] = -1;
        for (i = 0; i < 32; i = i + 1)
            ring_frame[i] = -1;
    end

    function        f_bank;    input integer f; f_bank    = f_key[f][0];          endfunction
    function [7:0]  f_seq;     input integer f; f_seq     = f_key[f][177:170];    endfunction
    function        f_lookup;  input integer f; f_lookup  = f_key[f][169];        endfunction
    function [5:0]  f_bytes;   input integer f; f_bytes   = f_window[f][261:256]; endfunction
    function        f_fcs_ok;  input integer f; f_fcs_ok  = f_tail[f][18];        endfunction
    function        f_rx_error;input integer f; f_rx_error= f_tail[f][17];        endfunction
    function [15:0] f_length;  input integer f; f_length  = f_tail[f][15:0];      endfunction
    function        f_good_tail; input integer f; f_good_tail = f_tail[f][18] && !f_tail[f][17]; endfunction

    // Verdict the specification asks for: {known, class, app}
    function [10:0] expected_verdict;
        input integer f;
        begin
            if (!f_lookup(f))
                expected_verdict = {1'b1, NO_LOOKUP, 8'd0};
            else if (f_answer[f] == A_HIT)
                expected_verdict = {1'b1, HIT, f_answer_app[f]};
            else if (f_answer[f] == A_PARKED)
                expected_verdict = {1'b1, MISS, 8'd0};
            else if (f_answer[f] == A_UNCLASSIFIED)
                expected_verdict = {1'b1, UNCLASSIFIED, 8'd0};
            else
                expected_verdict = 11'd0;
        end
    endfunction

    // End the specification asks for: {known, kind, app}
    function [10:0] expected_end;
        input integer f;
        begin
            expected_end = 11'd0;
            if (f_answer[f] == A_PARKED && f_window_taken[f] >= 0) begin
                if (f_bytes(f) == 0)
                    expected_end = {1'b1, E_RELEASE, 8'd0};
                else if (f_result[f] == 0)
                    expected_end = {1'b1, E_RELEASE, 8'd0};
                else if (f_result[f] == 1 && f_tail_taken[f] >= 0)
                    expected_end = f_good_tail(f) ? {1'b1, E_INSERT, f_result_app[f]}
                                                  : {1'b1, E_RELEASE, 8'd0};
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Record source
    // ------------------------------------------------------------------------

    // Records of a port leave one crossing FIFO in order, each kind from its
    // own holding register, as in the receive port.
    integer stream_frame [0:1023];
    integer stream_kind  [0:1023];
    integer stream_write = 0;
    integer stream_read  = 0;
    integer gap_percent  = 0;
    integer key_frame    = -1;
    integer window_frame = -1;
    integer tail_frame   = -1;

    task push_record;
        input integer f;
        input integer kind;
        begin
            stream_frame[stream_write % 1024] = f;
            stream_kind[stream_write % 1024]  = kind;
            stream_write = stream_write + 1;
        end
    endtask

    task push_key;    input integer f; push_record(f, 0); endtask
    task push_window; input integer f; push_record(f, 1); endtask
    task push_tail;   input integer f; push_record(f, 2); endtask

    task push_frame;
        input integer f;
        begin
            push_key(f);
            push_window(f);
            push_tail(f);
        end
    endtask

    reg [103:0] random_tuple;

    // Builds a frame with the next sequence number
    task make_frame;
        input         lookup;
        input [63:0]  hash;
        input [5:0]   bytes;
        input [7:0]   first_byte;
        input         fcs_ok;
        input         rx_error;
        input [15:0]  length;
        output integer f;
        reg   [255:0] window;
        integer       k;
        begin
            f = frame_count;
            frame_count = frame_count + 1;
            random_tuple = {$urandom, $urandom, $urandom, $urandom};
            f_key[f] = lookup ? {next_seq, 1'b1, 1'($urandom % 2), random_tuple, hash}
                              : {next_seq, 170'd0};
            window = 256'd0;
            for (k = 0; k < bytes; k = k + 1)
                window[8*k +: 8] = k == 0 ? first_byte : 8'($urandom % 256);
            f_window[f] = {next_seq, 16'(bytes + $urandom % 200), bytes, window};
            f_tail[f]   = {next_seq, fcs_ok, rx_error, length < 16'd64, length};
            f_gen[f]    = generation;
            next_seq    = next_seq + 8'd1;
            f_key_valid[f] = -1;  f_key_taken[f] = -1;  f_window_taken[f] = -1;  f_tail_taken[f] = -1;
            f_dropped[f] = -1;    f_answer[f] = -1;     f_answer_valid[f] = -1;  f_answer_taken[f] = -1;
            f_answer_app[f] = 0;  f_tag[f] = 0;         f_inserted[f] = -1;      f_inserted_app[f] = 0;
            f_inserted_cycle[f] = -1;
            f_result[f] = -1;     f_result_app[f] = 0;  f_result_cycle[f] = -1;
            f_lookups[f] = 0;     f_lookup_offer[f] = -1;
            f_verdicts[f] = 0;    f_verdict_offer[f] = -1;  f_verdict_class[f] = 0;  f_verdict_app[f] = 0;
            f_compares[f] = 0;    f_compare_offer[f] = -1;
            f_ends[f] = 0;        f_end_kind[f] = 0;    f_end_app[f] = 0;        f_end_offer[f] = -1;
            f_stats[f] = 0;       f_flow_starts[f] = 0; f_samples[f] = 0;
        end
    endtask

    function [63:0] hash_of;
        input        bank;
        input [14:0] bucket;
        input [31:0] signature;
        begin
            hash_of = {signature, 16'h0000, bucket, bank};
        end
    endfunction

    function [63:0] random_hash;
        input dummy;
        begin
            random_hash = {$urandom, $urandom};
        end
    endfunction

    // Lookup frame with a random hash of the given bank and a window whose
    // first byte decides the comparator result (0 no match, else the app)
    task lookup_frame;
        input         bank;
        input [5:0]   bytes;
        input [7:0]   first_byte;
        input         fcs_ok;
        input         rx_error;
        input [15:0]  length;
        output integer f;
        reg   [63:0]  hash;
        begin
            hash = {$urandom, $urandom};
            hash[0] = bank;
            make_frame(1'b1, hash, bytes, first_byte, fcs_ok, rx_error, length, f);
        end
    endtask

    // ------------------------------------------------------------------------
    // Answers of the two bank fronts
    // ------------------------------------------------------------------------

    reg  [26:0] answer_word  [0:2*ANSWERS-1];
    integer     answer_frame [0:2*ANSWERS-1];
    integer     answer_bogus [0:2*ANSWERS-1];
    integer     answer_due   [0:2*ANSWERS-1];
    integer     answer_write [0:1];
    integer     answer_read  [0:1];
    integer     bogus_taken = 0;
    integer     reset_done_taken [0:1];

    initial begin
        answer_write[0] = 0; answer_write[1] = 0;
        answer_read[0]  = 0; answer_read[1]  = 0;
        reset_done_taken[0] = -1; reset_done_taken[1] = -1;
    end

    task push_answer;
        input         bank;
        input [26:0]  word;
        input integer f;
        input integer bogus;
        input integer delay;
        integer       at;
        begin
            at = ANSWERS * bank + answer_write[bank] % ANSWERS;
            answer_word[at]  = word;
            answer_frame[at] = f;
            answer_bogus[at] = bogus;
            answer_due[at]   = cycle + delay;
            answer_write[bank] = answer_write[bank] + 1;
        end
    endtask

    // Answer of the frame's own bank with its generation and sequence number
    task answer;
        input integer f;
        input [2:0]   kind;
        input [4:0]   tag;
        input [7:0]   app;
        input         created;
        input integer delay;
        begin
            push_answer(f_bank(f), {kind, f_gen[f], f_seq(f), tag, app, created}, f, 0, delay);
        end
    endtask

    task answer_reset_done;
        input         bank;
        input [1:0]   gen;
        begin
            push_answer(bank, {A_RESET_DONE, gen, 8'd0, 5'd0, 8'd0, 1'b0}, -1, 0, 0);
        end
    endtask

    // An answer the sequencer must discard and count as unexpected
    task answer_bogus_word;
        input         bank;
        input [26:0]  word;
        begin
            push_answer(bank, word, -1, 1, 0);
        end
    endtask

    task answer_taken;
        input integer b;
        integer       at;
        integer       f;
        reg   [26:0]  word;
        begin
            at   = ANSWERS * b + answer_read[b] % ANSWERS;
            f    = answer_frame[at];
            word = answer_word[at];
            if (answer_bogus[at])
                bogus_taken = bogus_taken + 1;
            else if (word[26:24] == A_RESET_DONE)
                reset_done_taken[b] = cycle;
            else if (f >= 0 && word[26:24] == A_INSERTED) begin
                f_inserted[f]       = word[0];
                f_inserted_app[f]   = word[8:1];
                f_inserted_cycle[f] = cycle;
            end else if (f >= 0) begin
                f_answer[f]       = word[26:24];
                f_answer_taken[f] = cycle;
                f_answer_app[f]   = word[8:1];
                f_tag[f]          = word[13:9];
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Comparator
    // ------------------------------------------------------------------------

    reg  [263:0] compare_item  [0:255];
    integer      compare_frame [0:255];
    integer      compare_due   [0:255];
    integer      compare_write = 0;
    integer      compare_read  = 0;
    integer      result_latency  = 4;
    reg          hold_results    = 1'b0;
    integer      foreign_percent = 0;

    task push_compare;
        input [263:0] item;
        input integer f;
        input integer delay;
        begin
            compare_item[compare_write % 256]  = item;
            compare_frame[compare_write % 256] = f;
            compare_due[compare_write % 256]   = cycle + delay;
            compare_write = compare_write + 1;
        end
    endtask

    // A result of the own port with no compare behind it
    task inject_result;
        input [4:0] index;
        input       match;
        input [7:0] app;
        begin
            push_compare({3'(PORT), index, 248'd0, app}, -2, 0);
            if (!match)
                compare_item[(compare_write - 1) % 256][7:0] = 8'd0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Bank front model
    // ------------------------------------------------------------------------

    reg     auto_lookup      = 1'b0;
    reg     auto_inserted    = 1'b1;
    reg     auto_reset_done  = 1'b1;
    integer auto_delay       = 6;
    integer created_percent  = 60;
    integer hit_percent      = 35;
    integer parked_percent   = 45;
    integer bogus_percent    = 0;

    task react_lookup;
        input integer f;
        integer       pick;
        integer       delay;
        begin
            pick  = $urandom % 100;
            delay = $urandom % (auto_delay + 1);
            // wrong generation or a sequence number far from the ring, ahead
            // of the real answer so that the frame still waits for one
            if (($urandom % 100) < bogus_percent) begin
                if ($urandom % 2)
                    answer_bogus_word(f_bank(f), {A_HIT, generation + 2'd1, f_seq(f), 5'd0, 8'd7, 1'b0});
                else
                    answer_bogus_word(f_bank(f), {A_HIT, generation, f_seq(f) + 8'd128, 5'd0, 8'd7, 1'b0});
            end
            if (pick < hit_percent)
                answer(f, A_HIT, 5'($urandom), 8'(1 + $urandom % 255), 1'b0, delay);
            else if (pick < hit_percent + parked_percent)
                answer(f, A_PARKED, 5'($urandom), 8'd0, 1'b0, delay);
            else
                answer(f, A_UNCLASSIFIED, 5'd0, 8'd0, 1'b0, delay);
        end
    endtask

    // ------------------------------------------------------------------------
    // Output bookkeeping
    // ------------------------------------------------------------------------

    integer processed_lookups     = 0;
    integer processed_ends        = 0;
    integer processed_compares    = 0;
    integer processed_verdicts    = 0;
    integer processed_stats       = 0;
    integer processed_flow_starts = 0;
    integer processed_samples     = 0;
    integer case_first            = 0;
    integer reset_ends            = 0;
    integer reset_end_cycle [0:1];
    reg     reset_end_bank  [0:1];
    integer reset_key_pending     = 0;
    integer compares_at_reset     = 0;
    reg     reset_open            = 1'b0;
    integer reset_key_cycle       = -1;

    // frames counted by the port counters
    integer count_frames = 0, count_bytes = 0, count_fcs = 0, count_runts = 0, count_rx_errors = 0,
            count_no_lookup = 0;

    // An output of a dropped frame first offered after the drop. A tap
    // record or statistics offer whose cause came before the reset took
    // effect may still leave, because the specification only withholds verdicts.
    task after_drop;
        input integer kind;
        input integer f;
        input integer offer;
        input [8*24-1:0] what;
        input integer cause;
        begin
            if (f_dropped[f] >= 0 && offer > f_dropped[f] + 2 && !(cause >= 0 && cause <= f_dropped[f] + 1)) begin
                $sformat(text, "%0s for seq %0d offered at cycle %0d after its port reset at %0d (answer at %0d, result at %0d)",
                         what, f_seq(f), offer, f_dropped[f], f_answer_taken[f], f_result_cycle[f]);
                board_error(kind, text);
            end
        end
    endtask

    task take_lookup;
        input [60:0]  data;
        input integer offer;
        integer       f;
        begin
            f = seq_frame[data[54:47]];
            if (f < 0 || f_key_taken[f] < 0 || f_key_taken[f] > offer) begin
                $sformat(text, "lookup offer for seq %0d, no such key taken", data[54:47]);
                board_error(K_LOOKUP, text);
            end else if (f_dropped[f] >= 0 && offer > f_dropped[f] + 2) begin
                $sformat(text, "lookup offer for seq %0d after its port reset", data[54:47]);
                board_error(K_LOOKUP, text);
            end else begin
                if (!f_lookup(f))
                    board_error(K_LOOKUP, "lookup offer for a no-lookup key");
                if (data[60] !== f_key[f][0] || data[59:58] !== f_gen[f] || data[57:55] !== PORT
                    || data[46:32] !== (f_key[f][15:1] & BUCKET_MASK) || data[31:0] !== f_key[f][63:32]) begin
                    $sformat(text, "lookup fields %h, expected %h", data,
                             {f_key[f][0], f_gen[f], 3'(PORT), f_seq(f), f_key[f][15:1] & BUCKET_MASK,
                              f_key[f][63:32]});
                    board_error(K_LOOKUP, text);
                end
                f_lookups[f] = f_lookups[f] + 1;
                if (f_lookups[f] > 1)
                    board_error(K_LOOKUP, "second lookup offer for one key");
                f_lookup_offer[f] = offer;
                if (auto_lookup && f_lookups[f] == 1)
                    react_lookup(f);
            end
        end
    endtask

    task take_verdict;
        input [20:0]  data;
        input integer offer;
        integer       f;
        reg   [10:0]  expected;
        begin
            f = seq_frame[data[17:10]];
            if (data[20:18] !== PORT)
                board_error(K_VERDICT, "verdict with another port number");
            if (f < 0) begin
                $sformat(text, "verdict for seq %0d, no such key taken", data[17:10]);
                board_error(K_VERDICT, text);
            end else begin
                after_drop(K_VERDICT, f, offer, "verdict", -1);
                expected = expected_verdict(f);
                f_verdicts[f] = f_verdicts[f] + 1;
                f_verdict_class[f] = data[9:8];
                f_verdict_app[f]   = data[7:0];
                f_verdict_offer[f] = offer;
                if (f_verdicts[f] > 1) begin
                    $sformat(text, "second verdict for seq %0d", f_seq(f));
                    board_error(K_VERDICT, text);
                end else if (!expected[10] && f_dropped[f] < 0) begin
                    $sformat(text, "verdict for seq %0d before its answer was taken", f_seq(f));
                    board_error(K_VERDICT, text);
                end else if (expected[10] && data[9:0] !== expected[9:0]) begin
                    $sformat(text, "verdict for seq %0d class %0d app %0d, expected class %0d app %0d",
                             f_seq(f), data[9:8], data[7:0], expected[9:8], expected[7:0]);
                    board_error(K_VERDICT, text);
                end
            end
        end
    endtask

    task take_compare;
        input [263:0] data;
        input integer offer;
        integer       f;
        begin
            f = ring_frame[data[260:256]];
            if (data[263:261] !== PORT)
                board_error(K_COMPARE, "compare tag with another port number");
            if (f < 0) begin
                board_error(K_COMPARE, "compare offer for an empty ring slot");
                push_compare(data, -1, result_latency);
            end else begin
                after_drop(K_COMPARE, f, offer, "compare", -1);
                if (f_answer[f] != A_PARKED || f_answer_taken[f] > offer) begin
                    $sformat(text, "compare for seq %0d, which was not answered parked", f_seq(f));
                    board_error(K_COMPARE, text);
                end
                if (f_window_taken[f] < 0 || data[255:0] !== f_window[f][255:0]) begin
                    $sformat(text, "compare window for seq %0d differs from its window record", f_seq(f));
                    board_error(K_COMPARE, text);
                end
                if (f_bytes(f) == 0)
                    board_error(K_COMPARE, "empty window sent to the comparator");
                f_compares[f] = f_compares[f] + 1;
                if (f_compares[f] > 1)
                    board_error(K_COMPARE, "window compared twice");
                f_compare_offer[f] = offer;
                push_compare(data, f, result_latency);
            end
        end
    endtask

    task take_end;
        input [28:0]  data;
        input integer offer;
        integer       f;
        reg   [10:0]  expected;
        begin
            if (data[27:26] == E_RESET) begin
                if (adopt_generation)
                    generation = data[25:24];
                if (data[23:21] !== PORT || data[25:24] !== generation || data[20:0] !== 21'd0) begin
                    $sformat(text, "port reset end %h, expected port %0d gen %0d and zero seq, tag, app",
                             data, PORT, generation);
                    board_error(K_RESET, text);
                end
                if (data[28] !== reset_ends[0]) begin
                    $sformat(text, "port reset end %0d names bank %0d", reset_ends, data[28]);
                    board_error(K_RESET, text);
                end
                if (reset_ends < 2) begin
                    reset_end_cycle[reset_ends] = offer;
                    reset_end_bank[reset_ends]  = data[28];
                end
                reset_ends = reset_ends + 1;
                if (reset_ends > 2)
                    board_error(K_RESET, "more than two port reset ends");
                if (auto_reset_done)
                    answer_reset_done(data[28], data[25:24]);
            end else if (data[27:26] == 2'd3) begin
                board_error(K_END, "end of kind 3");
            end else begin
                f = seq_frame[data[20:13]];
                if (f < 0) begin
                    $sformat(text, "end for seq %0d, no such key taken", data[20:13]);
                    board_error(K_END, text);
                end else begin
                    after_drop(K_END, f, offer, "end", -1);
                    expected = expected_end(f);
                    f_ends[f] = f_ends[f] + 1;
                    f_end_kind[f] = data[27:26];
                    f_end_app[f]  = data[7:0];
                    f_end_offer[f] = offer;
                    if (data[28] !== f_bank(f) || data[25:24] !== f_gen[f] || data[23:21] !== PORT
                        || data[12:8] !== f_tag[f]) begin
                        $sformat(text, "end fields %h for seq %0d, expected bank %0d gen %0d port %0d tag %0d",
                                 data, f_seq(f), f_bank(f), f_gen[f], PORT, f_tag[f]);
                        board_error(K_END, text);
                    end
                    if (f_ends[f] > 1) begin
                        $sformat(text, "second end for seq %0d", f_seq(f));
                        board_error(K_END, text);
                    end else if (f_dropped[f] >= 0) begin
                        // ends offered before the drop are not judged
                    end else if (!expected[10]) begin
                        $sformat(text, "end kind %0d for seq %0d before its cause", data[27:26], f_seq(f));
                        board_error(K_END, text);
                    end else if (data[27:26] !== expected[9:8]
                                 || (expected[9:8] == E_INSERT && data[7:0] !== expected[7:0])) begin
                        $sformat(text, "end for seq %0d kind %0d app %0d, expected kind %0d app %0d",
                                 f_seq(f), data[27:26], data[7:0], expected[9:8], expected[7:0]);
                        board_error(K_END, text);
                    end
                    if (data[27:26] == E_INSERT && auto_inserted)
                        push_answer(f_bank(f), {A_INSERTED, f_gen[f], f_seq(f), f_tag[f], data[7:0],
                                                1'(($urandom % 100) < created_percent)}, f, 0,
                                    $urandom % (auto_delay + 1));
                end
            end
        end
    endtask

    task take_stat;
        input [26:0]  data;
        input integer offer;
        integer       f;
        integer       found;
        integer       pass;
        reg   [10:0]  expected;
        begin
            found = -1;
            if (data[26:24] !== PORT)
                board_error(K_STAT, "statistics offer with another port number");
            // live frames first, so that a dropped frame never takes the
            // offer of a live one with the same app and length
            for (pass = 0; pass < 2; pass = pass + 1)
                for (f = case_first; f < frame_count && found < 0; f = f + 1) begin
                    expected = expected_verdict(f);
                    if (f_stats[f] == 0 && f_key_taken[f] >= 0 && f_tail_taken[f] >= 0 && expected[10]
                        && (pass == 0 ? f_dropped[f] < 0
                                      : f_dropped[f] >= 0 && (offer <= f_dropped[f] + 2
                                        || (f_tail_taken[f] > f_answer_taken[f] ? f_tail_taken[f] : f_answer_taken[f])
                                           <= f_dropped[f] + 1))
                        && data[23:16] === (expected[9:8] == HIT ? expected[7:0] : 8'd0)
                        && data[15:0] === f_length(f))
                        found = f;
                end
            if (found < 0) begin
                $sformat(text, "statistics offer app %0d bytes %0d matches no frame", data[23:16], data[15:0]);
                board_error(K_STAT, text);
            end else begin
                f_stats[found] = 1;
                after_drop(K_STAT, found, offer, "statistics",
                           f_tail_taken[found] > f_answer_taken[found] ? f_tail_taken[found] : f_answer_taken[found]);
            end
        end
    endtask

    task take_flow_start;
        input [163:0] data;
        input integer offer;
        integer       f;
        integer       found;
        begin
            found = -1;
            for (f = case_first; f < frame_count && found < 0; f = f + 1)
                if (f_flow_starts[f] == 0 && f_inserted[f] == 1
                    && data === {3'(PORT), f_key[f][168:64], f_key[f][0], f_key[f][15:1] & BUCKET_MASK,
                                 f_key[f][63:32], f_inserted_app[f]})
                    found = f;
            if (VARIANT != 0)
                board_error(K_FLOW_START, "flow-start offer in the inline variant");
            else if (found < 0)
                board_error(K_FLOW_START, "flow-start offer matches no inserted frame");
            else begin
                f_flow_starts[found] = 1;
                after_drop(K_FLOW_START, found, offer, "flow start", f_inserted_cycle[found]);
            end
        end
    endtask

    task take_sample;
        input [385:0] data;
        input integer offer;
        integer       f;
        integer       found;
        begin
            found = -1;
            for (f = case_first; f < frame_count && found < 0; f = f + 1)
                if (f_samples[f] == 0 && f_result[f] == 0
                    && data === {3'(PORT), f_key[f][168:64], f_window[f][277:0]})
                    found = f;
            if (VARIANT != 0)
                board_error(K_SAMPLE, "sample offer in the inline variant");
            else if (found < 0)
                board_error(K_SAMPLE, "sample offer matches no unmatched window");
            else begin
                f_samples[found] = 1;
                after_drop(K_SAMPLE, found, offer, "sample", f_result_cycle[found]);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Drivers
    // ------------------------------------------------------------------------

    always @(negedge core_clk) begin
        // records taken at the last edge
        if (key_fire) begin
            f_key_taken[key_frame] = cycle;
            seq_frame[f_seq(key_frame)] = key_frame;
            ring_frame[f_seq(key_frame) % 32] = key_frame;
            if (!f_lookup(key_frame))
                count_no_lookup = count_no_lookup + 1;
            if (reset_open) begin
                reset_open = 1'b0;
                reset_key_cycle = cycle;
                reset_key_pending = compare_read < compares_at_reset ? compares_at_reset - compare_read : 0;
            end
            key_valid = 1'b0;
        end
        if (window_fire) begin
            f_window_taken[window_frame] = cycle;
            window_valid = 1'b0;
        end
        if (tail_fire) begin
            f_tail_taken[tail_frame] = cycle;
            count_frames    = count_frames + 1;
            count_bytes     = count_bytes + f_length(tail_frame);
            count_fcs       = count_fcs + !f_fcs_ok(tail_frame);
            count_runts     = count_runts + f_tail[tail_frame][16];
            count_rx_errors = count_rx_errors + f_rx_error(tail_frame);
            tail_valid = 1'b0;
        end
        if (answer_fire[0]) begin
            answer_taken(0);
            answer_read[0] = answer_read[0] + 1;
            answer_valid[0] = 1'b0;
        end
        if (answer_fire[1]) begin
            answer_taken(1);
            answer_read[1] = answer_read[1] + 1;
            answer_valid[1] = 1'b0;
        end

        // captured offers
        while (processed_lookups < lookups.count) begin
            take_lookup(lookups.log_data[processed_lookups % 1024], lookups.log_offer[processed_lookups % 1024]);
            processed_lookups = processed_lookups + 1;
        end
        while (processed_verdicts < verdicts.count) begin
            take_verdict(verdicts.log_data[processed_verdicts % 1024], verdicts.log_offer[processed_verdicts % 1024]);
            processed_verdicts = processed_verdicts + 1;
        end
        while (processed_compares < compares.count) begin
            take_compare(compares.log_data[processed_compares % 1024], compares.log_offer[processed_compares % 1024]);
            processed_compares = processed_compares + 1;
        end
        while (processed_ends < ends.count) begin
            take_end(ends.log_data[processed_ends % 1024], ends.log_offer[processed_ends % 1024]);
            processed_ends = processed_ends + 1;
        end
        while (processed_stats < stats.count) begin
            take_stat(stats.log_data[processed_stats % 1024], stats.log_offer[processed_stats % 1024]);
            processed_stats = processed_stats + 1;
        end
        while (processed_flow_starts < records.flow_start_count) begin
            take_flow_start(records.flow_start_log[processed_flow_starts % 1024],
                            records.flow_start_offer[processed_flow_starts % 1024]);
            processed_flow_starts = processed_flow_starts + 1;
        end
        while (processed_samples < records.sample_count) begin
            take_sample(records.sample_log[processed_samples % 1024], records.sample_offer[processed_samples % 1024]);
            processed_samples = processed_samples + 1;
        end

        // next record, one a cycle, into a free holder
        if (!port_down && stream_read != stream_write && ($urandom % 100) >= gap_percent) begin
            case (stream_kind[stream_read % 1024])
                0: if (!key_valid) begin
                       key_frame = stream_frame[stream_read % 1024];
                       key_data  = f_key[key_frame];
                       key_valid = 1'b1;
                       f_key_valid[key_frame] = cycle + 1;
                       stream_read = stream_read + 1;
                   end
                1: if (!window_valid) begin
                       window_frame = stream_frame[stream_read % 1024];
                       window_data  = f_window[window_frame];
                       window_valid = 1'b1;
                       stream_read = stream_read + 1;
                   end
                default:
                   if (!tail_valid) begin
                       tail_frame = stream_frame[stream_read % 1024];
                       tail_data  = f_tail[tail_frame];
                       tail_valid = 1'b1;
                       stream_read = stream_read + 1;
                   end
            endcase
        end

        // answers
        for (i = 0; i < 2; i = i + 1)
            if (!answer_valid[i] && answer_read[i] != answer_write[i]
                && answer_due[ANSWERS * i + answer_read[i] % ANSWERS] <= cycle) begin
                answer_valid[i] = 1'b1;
                answer_data[27*i +: 27] = answer_word[ANSWERS * i + answer_read[i] % ANSWERS];
                if (answer_frame[ANSWERS * i + answer_read[i] % ANSWERS] >= 0
                    && answer_word[ANSWERS * i + answer_read[i] % ANSWERS][26:24] != A_INSERTED)
                    f_answer_valid[answer_frame[ANSWERS * i + answer_read[i] % ANSWERS]] = cycle + 1;
            end

        // comparator results, own port first, else a result of another port
        result_valid = 1'b0;
        if (compare_read != compare_write && !hold_results && compare_due[compare_read % 256] <= cycle) begin
            result_valid = 1'b1;
            result_tag   = compare_item[compare_read % 256][263:256];
            result_match = compare_item[compare_read % 256][7:0] != 8'd0;
            result_app   = compare_item[compare_read % 256][7:0];
            if (compare_read < compares_at_reset)
                reset_result_cycle = cycle + 1;
            if (compare_frame[compare_read % 256] >= 0) begin
                f_result[compare_frame[compare_read % 256]]       = result_match;
                f_result_app[compare_frame[compare_read % 256]]   = result_app;
                f_result_cycle[compare_frame[compare_read % 256]] = cycle + 1;
            end
            compare_read   = compare_read + 1;
        end else if (($urandom % 100) < foreign_percent) begin
            result_valid = 1'b1;
            result_tag   = {3'((PORT + 1 + $urandom % 5) % 6), 5'($urandom)};
            result_match = $urandom % 2;
            result_app   = 8'($urandom);
        end
    end

    // ------------------------------------------------------------------------
    // Case framing
    // ------------------------------------------------------------------------

    integer event_base [0:EVENTS-1];
    integer event_extra [0:EVENTS-1];
    reg     event_skip [0:EVENTS-1];
    integer bogus_base;
    integer sink_errors_base;
    integer waited;

    task tick;
        input integer count;
        begin
            repeat (count) @(negedge core_clk);
            #1;
        end
    endtask

    function integer sink_errors;
        input dummy;
        begin
            sink_errors = lookups.protocol_errors + ends.protocol_errors + compares.protocol_errors
                          + verdicts.protocol_errors + stats.protocol_errors + records.protocol_errors;
        end
    endfunction

    integer case_start = 0;
    integer case_limit = 20000;

    task begin_case;
        input [8*64-1:0] name;
        integer          k;
        begin
            tick(1);
            case_name     = name;
            case_failures = 0;
            case_first    = frame_count;
            for (k = 0; k < KINDS; k = k + 1)
                kind_errors[k] = 0;
            for (k = 0; k < EVENTS; k = k + 1) begin
                event_base[k]  = event_count[k];
                event_extra[k] = 0;
                event_skip[k]  = 1'b0;
            end
            bogus_base       = bogus_taken;
            sink_errors_base = sink_errors(0);
            case_start = cycle;
            $display("case %0s", case_name);
        end
    endtask

    function quiet;
        input dummy;
        begin
            quiet = stream_read == stream_write && !key_valid && !window_valid && !tail_valid
                    && answer_read[0] == answer_write[0] && answer_read[1] == answer_write[1]
                    && compare_read == compare_write
                    && !lookup_valid && !end_valid && !compare_valid && !verdict_valid && !stat_valid
                    && (!record_valid || records.accept_percent == 0);
        end
    endfunction

    // Waits until nothing moves for 40 cycles
    task drain;
        input integer limit;
        integer       still;
        begin
            still  = 0;
            waited = 0;
            while (still < 40 && waited < limit) begin
                tick(1);
                waited = waited + 1;
                still = quiet(0) ? still + 1 : 0;
            end
            check(still >= 40, "traffic drained");
        end
    endtask

    task audit;
        integer    f;
        integer    k;
        integer    frames, bad_intake, bad_lookup, bad_verdict, bad_compare, bad_end, bad_stat;
        integer    bad_flow_start, bad_sample;
        integer    expected_events [0:EVENTS-1];
        reg [10:0] verdict;
        reg [10:0] closing;
        integer    want;
        begin
            frames = 0; bad_intake = 0; bad_lookup = 0; bad_verdict = 0; bad_compare = 0; bad_end = 0;
            bad_stat = 0; bad_flow_start = 0; bad_sample = 0;
            for (k = 0; k < EVENTS; k = k + 1)
                expected_events[k] = event_extra[k];
            expected_events[EV_UNEXPECTED] = expected_events[EV_UNEXPECTED] + bogus_taken - bogus_base;

            for (f = case_first; f < frame_count; f = f + 1)
                if (f_dropped[f] < 0) begin
                    frames = frames + 1;
                    if (f_key_taken[f] < 0 || f_window_taken[f] < 0 || f_tail_taken[f] < 0) begin
                        bad_intake = bad_intake + 1;
                        if (bad_intake < 6)
                            $display("%0t   error in %0s: records of seq %0d not all taken", $time, case_name,
                                     f_seq(f));
                    end
                    if (f_lookups[f] != (f_lookup(f) ? 1 : 0))
                        bad_lookup = bad_lookup + 1;

                    verdict = expected_verdict(f);
                    if (verdict[10] && !(f_verdicts[f] == 1 && f_verdict_class[f] == verdict[9:8]
                                         && f_verdict_app[f] == verdict[7:0])
                        || !verdict[10] && f_verdicts[f] != 0) begin
                        bad_verdict = bad_verdict + 1;
                        if (bad_verdict < 6)
                            $display("%0t   error in %0s: seq %0d has %0d verdicts (class %0d app %0d), expected %0d (class %0d app %0d)",
                                     $time, case_name, f_seq(f), f_verdicts[f], f_verdict_class[f],
                                     f_verdict_app[f], verdict[10], verdict[9:8], verdict[7:0]);
                    end
                    if (verdict[10] && verdict[9:8] == UNCLASSIFIED)
                        expected_events[EV_UNCLASSIFIED] = expected_events[EV_UNCLASSIFIED] + 1;

                    want = f_answer[f] == A_PARKED && f_window_taken[f] >= 0 && f_bytes(f) != 0;
                    if (f_compares[f] != want) begin
                        bad_compare = bad_compare + 1;
                        if (bad_compare < 6)
                            $display("%0t   error in %0s: seq %0d has %0d compares, expected %0d", $time,
                                     case_name, f_seq(f), f_compares[f], want);
                    end

                    closing = expected_end(f);
                    if (closing[10] && !(f_ends[f] == 1 && f_end_kind[f] == closing[9:8]
                                         && (closing[9:8] != E_INSERT || f_end_app[f] == closing[7:0]))
                        || !closing[10] && f_ends[f] != 0) begin
                        bad_end = bad_end + 1;
                        if (bad_end < 6)
                            $display("%0t   error in %0s: seq %0d has %0d ends (kind %0d app %0d), expected %0d (kind %0d app %0d)",
                                     $time, case_name, f_seq(f), f_ends[f], f_end_kind[f], f_end_app[f],
                                     closing[10], closing[9:8], closing[7:0]);
                    end
                    if (f_answer[f] == A_PARKED && f_window_taken[f] >= 0 && f_bytes(f) == 0)
                        expected_events[EV_EMPTY] = expected_events[EV_EMPTY] + 1;
                    if (f_result[f] == 1)
                        expected_events[EV_MATCH] = expected_events[EV_MATCH] + 1;
                    if (f_result[f] == 0)
                        expected_events[EV_NO_MATCH] = expected_events[EV_NO_MATCH] + 1;
                    if (f_result[f] == 1 && f_tail_taken[f] >= 0 && !f_fcs_ok(f))
                        expected_events[EV_BAD_FCS] = expected_events[EV_BAD_FCS] + 1;

                    want = verdict[10] && f_tail_taken[f] >= 0;
                    if (f_stats[f] != want) begin
                        bad_stat = bad_stat + 1;
                        if (bad_stat < 6)
                            $display("%0t   error in %0s: seq %0d has %0d statistics offers, expected %0d",
                                     $time, case_name, f_seq(f), f_stats[f], want);
                    end

                    want = VARIANT == 0 && f_inserted[f] == 1;
                    if (f_flow_starts[f] != want && !(want && tap_drops_excused))
                        bad_flow_start = bad_flow_start + 1;
                    want = VARIANT == 0 && f_result[f] == 0;
                    if (f_samples[f] != want && !(want && tap_drops_excused))
                        bad_sample = bad_sample + 1;
                end

            $sformat(text, "records of %0d frames taken", frames);
            check(bad_intake == 0 && kind_errors[K_INTAKE] == 0, text);
            $sformat(text, "one lookup offer for each lookup key, fields from the key (%0d bad)",
                     bad_lookup + kind_errors[K_LOOKUP]);
            check(bad_lookup == 0 && kind_errors[K_LOOKUP] == 0, text);
            $sformat(text, "one verdict for each frame with the expected class and app (%0d bad)",
                     bad_verdict + kind_errors[K_VERDICT]);
            check(bad_verdict == 0 && kind_errors[K_VERDICT] == 0, text);
            $sformat(text, "one compare for each parked window that is not empty (%0d bad)",
                     bad_compare + kind_errors[K_COMPARE]);
            check(bad_compare == 0 && kind_errors[K_COMPARE] == 0, text);
            $sformat(text, "one end of the expected kind for each classified entry (%0d bad)",
                     bad_end + kind_errors[K_END]);
            check(bad_end == 0 && kind_errors[K_END] == 0, text);
            $sformat(text, "one statistics offer for each frame with verdict and tail (%0d bad)",
                     bad_stat + kind_errors[K_STAT]);
            check(bad_stat == 0 && kind_errors[K_STAT] == 0, text);
            $sformat(text, "flow-start offers for inserts that created an entry, tap only (%0d bad)",
                     bad_flow_start + kind_errors[K_FLOW_START]);
            check(bad_flow_start == 0 && kind_errors[K_FLOW_START] == 0, text);
            $sformat(text, "sample offers for unmatched windows, tap only (%0d bad)",
                     bad_sample + kind_errors[K_SAMPLE]);
            check(bad_sample == 0 && kind_errors[K_SAMPLE] == 0, text);
            $sformat(text, "port reset messages as expected (%0d bad)", kind_errors[K_RESET]);
            check(kind_errors[K_RESET] == 0, text);
            $sformat(text, "link protocols kept (%0d offer errors, %0d other)", sink_errors(0) - sink_errors_base,
                     kind_errors[K_PROTOCOL]);
            check(sink_errors(0) == sink_errors_base && kind_errors[K_PROTOCOL] == 0, text);
            for (k = 0; k < EVENTS; k = k + 1)
                if (!event_skip[k]) begin
                    $sformat(text, "event %0d pulsed %0d times, expected %0d", k,
                             event_count[k] - event_base[k], expected_events[k]);
                    check(event_count[k] - event_base[k] == expected_events[k], text);
                end
        end
    endtask

    task end_case;
        begin
            drain(3000);
            audit;
            $display("  note  %0s: %0d cycles", case_name, cycle - case_start);
            if (case_failures == 0) begin
                $display("case %0s: pass", case_name);
                cases_passed = cases_passed + 1;
            end else begin
                $display("case %0s: FAIL", case_name);
                cases_failed = cases_failed + 1;
            end
        end
    endtask

    // Waits for a condition, counting the cycles in waited
    `define WAIT_FOR(condition, limit) \
        begin \
            waited = 0; \
            while (!(condition) && waited < (limit)) begin \
                tick(1); \
                waited = waited + 1; \
            end \
        end

    // ------------------------------------------------------------------------
    // Port reset and core reset
    // ------------------------------------------------------------------------


    // The crossing goes down: its records are lost and the ring is dropped
    task port_reset_begin;
        integer f;
        begin
            port_down = 1'b1;
            stream_read  = stream_write;
            key_valid    = 1'b0;
            window_valid = 1'b0;
            tail_valid   = 1'b0;
            tick(1);
            drop_cycle = cycle;
            for (f = 0; f < frame_count; f = f + 1)
                if (f_dropped[f] < 0)
                    f_dropped[f] = drop_cycle;
            generation        = generation + 2'd1;
            reset_ends        = 0;
            reset_done_taken[0] = -1;
            reset_done_taken[1] = -1;
            compares_at_reset = compare_write;
            reset_open        = 1'b1;
            reset_key_cycle   = -1;
            reset_result_cycle = -1;
        end
    endtask

    task port_reset_end;
        begin
            port_down = 1'b0;
        end
    endtask

    function [31:0] port_word;
        input integer w;
        begin
            port_word = port_counters[32*w +: 32];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    `include "cases.vh"

    initial begin
        if (!$value$plusargs("only=%s", only_case))
            only_case = "";
        if (!$value$plusargs("seed=%d", seed))
            seed = SEED;
        i = $urandom(seed);
        for (i = 0; i < KINDS; i = i + 1)
            kind_errors[i] = 0;
        repeat (4) @(negedge core_clk);
        #1;
        core_reset = 1'b0;
        tick(4);
        edge_check = 1'b1;

        run_cases;

        $display("checks: %0d run, %0d failed", checks_run, checks_failed);
        $display("%0d passed, %0d failed", cases_passed, cases_failed);
        $finish(0);
    end

    // A case that hangs ends the run, with the summary the scripts expect
    always @(negedge core_clk)
        if (cycle - case_start > case_limit) begin
            $display("case limit of %0d cycles reached in case %0s", case_limit, case_name);
            $display("case %0s: FAIL", case_name);
            $display("checks: %0d run, %0d failed", checks_run, checks_failed + 1);
            $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
            $finish(0);
        end

    initial begin
        #40000000;
        $display("time limit reached in case %0s", case_name);
        $display("case %0s: FAIL", case_name);
        $display("checks: %0d run, %0d failed", checks_run, checks_failed + 1);
        $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
        $finish(0);
    end

endmodule
