// ============================================================================
// cases.vh  Cases of the port sequencer testbench
// ============================================================================

    integer f0, f1, f2, f3;
    integer frame_list [0:63];
    integer k, n, unexpected_base, flow_start_base, stat_base;
    reg [31:0] words_before [0:6];
    reg [63:0] hash;

    task wait_lookup;
        input integer f;
        begin
            `WAIT_FOR(f_lookups[f] > 0, 200)
        end
    endtask

    task wait_verdict;
        input integer f;
        begin
            `WAIT_FOR(f_verdicts[f] > 0, 200)
        end
    endtask

    // Reset intake rule: no key before both reset done answers and every
    // result of a window sent before the reset
    task check_reset_intake;
        begin
            $sformat(text, "first key after the port reset taken at cycle %0d, reset done at %0d and %0d",
                     reset_key_cycle, reset_done_taken[0], reset_done_taken[1]);
            check(reset_key_cycle > 0 && reset_done_taken[0] > 0 && reset_done_taken[1] > 0
                  && reset_key_cycle > reset_done_taken[0] && reset_key_cycle > reset_done_taken[1], text);
            $sformat(text, "first key after the port reset taken at cycle %0d, last outstanding result at %0d, %0d still due",
                     reset_key_cycle, reset_result_cycle, reset_key_pending);
            check(reset_key_cycle > reset_result_cycle && reset_key_pending == 0, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Intake and lookups
    // ------------------------------------------------------------------------

    task case_no_lookup;
        begin
            begin_case("no-lookup key");
            make_frame(1'b0, 64'd0, 6'd0, 8'd0, 1'b1, 1'b0, 16'd60, f0);
            push_frame(f0);
            wait_verdict(f0);
            $sformat(text, "verdict offered %0d cycles after the key was valid (at once)",
                     f_verdict_offer[f0] - f_key_valid[f0]);
            check(f_verdicts[f0] == 1 && f_verdict_offer[f0] - f_key_valid[f0] <= 2, text);
            check(f_verdict_class[f0] == NO_LOOKUP && f_verdict_app[f0] == 8'd0, "class no_lookup, app 0");
            tick(20);
            check(f_lookups[f0] == 0 && lookups.count == processed_lookups, "no lookup offer");
            end_case;
        end
    endtask

    task case_lookup_fields;
        reg [60:0] seen;
        begin
            begin_case("lookup offer fields and latency");
            hash = {32'hDEADBEEF, 16'hC3C3, 15'h5A5A, 1'b1};
            make_frame(1'b1, hash, 6'd20, 8'd0, 1'b1, 1'b0, 16'd200, f0);
            push_frame(f0);
            wait_lookup(f0);
            seen = lookups.log_data[(processed_lookups - 1) % 1024];
            $sformat(text, "lookup offer valid %0d cycle after the key was valid", f_lookup_offer[f0] - f_key_valid[f0]);
            check(f_lookup_offer[f0] - f_key_valid[f0] == 1, text);
            $sformat(text, "lookup data %h: bank 1, gen %0d, port %0d, seq %0d, bucket %h, signature deadbeef",
                     seen, f_gen[f0], PORT, f_seq(f0), 15'h5A5A & BUCKET_MASK);
            check(seen == {1'b1, f_gen[f0], 3'(PORT), f_seq(f0), 15'h5A5A & BUCKET_MASK, 32'hDEADBEEF}, text);
            answer(f0, A_HIT, 5'd3, 8'h21, 1'b0, 3);
            wait_verdict(f0);
            $sformat(text, "verdict offer valid %0d cycle after the answer was valid",
                     f_verdict_offer[f0] - f_answer_valid[f0]);
            check(f_verdict_offer[f0] - f_answer_valid[f0] == 1, text);

            hash = {32'h01234567, 16'h0000, 15'h7FFF, 1'b0};
            make_frame(1'b1, hash, 6'd20, 8'd0, 1'b1, 1'b0, 16'd201, f1);
            tick(5);
            push_frame(f1);
            wait_lookup(f1);
            seen = lookups.log_data[(processed_lookups - 1) % 1024];
            $sformat(text, "lookup data %h: bank 0, bucket %h masked to %0d bits", seen, 15'h7FFF & BUCKET_MASK,
                     BUCKET_BITS);
            check(seen == {1'b0, f_gen[f1], 3'(PORT), f_seq(f1), 15'h7FFF & BUCKET_MASK, 32'h01234567}, text);
            $sformat(text, "lookup offer valid %0d cycle after the key was valid", f_lookup_offer[f1] - f_key_valid[f1]);
            check(f_lookup_offer[f1] - f_key_valid[f1] == 1, text);
            answer(f1, A_UNCLASSIFIED, 5'd0, 8'd0, 1'b0, 0);
            wait_verdict(f1);
            $sformat(text, "verdict offer valid %0d cycle after the answer of front 0 was valid",
                     f_verdict_offer[f1] - f_answer_valid[f1]);
            check(f_verdict_offer[f1] - f_answer_valid[f1] == 1, text);
            end_case;
        end
    endtask

    task case_offer_waits;
        begin
            begin_case("lookup offer waits for taken");
            lookups.accept_percent = 0;
            lookup_frame(1'b0, 6'd10, 8'd0, 1'b1, 1'b0, 16'd300, f0);
            lookup_frame(1'b1, 6'd10, 8'd0, 1'b1, 1'b0, 16'd301, f1);
            push_frame(f0);
            push_frame(f1);
            tick(40);
            check(lookup_valid && f_lookups[f0] == 0, "offer stays valid while it is not taken");
            check(f_window_taken[f0] >= 0 && f_tail_taken[f0] >= 0, "window and tail of the frame taken meanwhile");
            check(f_key_taken[f1] < 0, "next key not taken while a lookup offer is pending");
            lookups.accept_percent = 100;
            wait_lookup(f1);
            check(f_lookups[f0] == 1 && f_lookups[f1] == 1, "both offers taken once after the switch accepts");

            // a busy switch that takes at random
            lookups.accept_percent = 30;
            for (k = 0; k < 12; k = k + 1) begin
                lookup_frame(1'(k), 6'd4, 8'd0, 1'b1, 1'b0, 16'(400 + k), frame_list[k]);
                push_frame(frame_list[k]);
            end
            for (k = 0; k < 12; k = k + 1) begin
                wait_lookup(frame_list[k]);
                answer(frame_list[k], A_HIT, 5'd0, 8'(k + 1), 1'b0, 0);
            end
            answer(f0, A_UNCLASSIFIED, 5'd0, 8'd0, 1'b0, 0);
            answer(f1, A_UNCLASSIFIED, 5'd0, 8'd0, 1'b0, 0);
            end_case;
            lookups.accept_percent = 100;
        end
    endtask

    // ------------------------------------------------------------------------
    // Answers
    // ------------------------------------------------------------------------

    task case_hit_unclassified;
        begin
            begin_case("hit and unclassified answers");
            lookup_frame(1'b0, 6'd8, 8'd0, 1'b1, 1'b0, 16'd500, f0);
            lookup_frame(1'b1, 6'd8, 8'd0, 1'b1, 1'b0, 16'd501, f1);
            lookup_frame(1'b0, 6'd8, 8'd0, 1'b1, 1'b0, 16'd502, f2);
            lookup_frame(1'b1, 6'd8, 8'd0, 1'b1, 1'b0, 16'd503, f3);
            push_frame(f0); push_frame(f1); push_frame(f2); push_frame(f3);
            wait_lookup(f3);
            tick(10);
            answer(f1, A_HIT, 5'd9, 8'h5C, 1'b0, 0);
            wait_verdict(f1);
            $sformat(text, "hit from front 1: verdict %0d cycle after the answer", f_verdict_offer[f1] - f_answer_valid[f1]);
            check(f_verdict_offer[f1] - f_answer_valid[f1] == 1, text);
            tick(5);
            answer(f2, A_UNCLASSIFIED, 5'd0, 8'd0, 1'b0, 0);
            wait_verdict(f2);
            $sformat(text, "unclassified from front 0: verdict %0d cycle after the answer",
                     f_verdict_offer[f2] - f_answer_valid[f2]);
            check(f_verdict_offer[f2] - f_answer_valid[f2] == 1, text);
            tick(5);
            // both fronts in one cycle
            answer(f0, A_HIT, 5'd1, 8'hFF, 1'b0, 2);
            answer(f3, A_UNCLASSIFIED, 5'd0, 8'd0, 1'b0, 2);
            end_case;
        end
    endtask

    task case_parked_match;
        reg [263:0] seen;
        begin
            begin_case("parked, window before the answer, match and insert");
            created_percent = 100;
            lookup_frame(1'b1, 6'd24, 8'h33, 1'b1, 1'b0, 16'd600, f0);
            push_frame(f0);
            wait_lookup(f0);
            tick(12);
            check(f_window_taken[f0] >= 0 && f_answer_taken[f0] < 0, "window taken before the answer");
            answer(f0, A_PARKED, 5'h13, 8'd0, 1'b0, 0);
            wait_verdict(f0);
            $sformat(text, "parked: verdict miss %0d cycle after the answer", f_verdict_offer[f0] - f_answer_valid[f0]);
            check(f_verdict_offer[f0] - f_answer_valid[f0] == 1 && f_verdict_class[f0] == MISS, text);
            `WAIT_FOR(f_compares[f0] > 0, 100)
            seen = compares.log_data[(processed_compares - 1) % 1024];
            $sformat(text, "compare tag %h, expected {port %0d, seq[4:0] %0d}", seen[263:256], PORT, f_seq(f0) % 32);
            check(seen[263:256] == {3'(PORT), 5'(f_seq(f0))}, text);
            check(seen[255:0] == f_window[f0][255:0], "compare window is the window record's payload");
            `WAIT_FOR(f_ends[f0] > 0, 100)
            $sformat(text, "end kind %0d app %h: insert with the matched app 33", f_end_kind[f0], f_end_app[f0]);
            check(f_end_kind[f0] == E_INSERT && f_end_app[f0] == 8'h33, text);
            check(ends.log_data[(processed_ends - 1) % 1024] == {1'b1, E_INSERT, f_gen[f0], 3'(PORT), f_seq(f0), 5'h13, 8'h33},
                  "insert end fields: bank 1, gen, port, seq, tag 13, app 33");
            `WAIT_FOR(f_inserted[f0] >= 0, 100)
            tick(40);
            $sformat(text, "flow-start offers after inserted with created 1: %0d (tap expects 1, inline 0)",
                     f_flow_starts[f0]);
            check(f_flow_starts[f0] == (VARIANT == 0), text);
            end_case;
            created_percent = 60;
        end
    endtask

    task case_parked_no_match;
        begin
            begin_case("parked, window after the answer, no match");
            lookup_frame(1'b0, 6'd32, 8'h00, 1'b1, 1'b0, 16'd700, f0);
            push_key(f0);
            wait_lookup(f0);
            answer(f0, A_PARKED, 5'd7, 8'd0, 1'b0, 0);
            wait_verdict(f0);
            tick(15);
            check(f_compares[f0] == 0 && !compare_valid, "no compare before the window");
            push_window(f0);
            `WAIT_FOR(f_compares[f0] > 0, 100)
            check(f_compares[f0] == 1 && f_compare_offer[f0] > f_window_taken[f0], "window compared after it arrives");
            `WAIT_FOR(f_ends[f0] > 0, 100)
            check(f_ends[f0] == 1 && f_end_kind[f0] == E_RELEASE && f_tail_taken[f0] < 0,
                  "no match: release end before the tail");
            tick(40);
            $sformat(text, "sample offers for the unmatched window: %0d (tap expects 1, inline 0)", f_samples[f0]);
            check(f_samples[f0] == (VARIANT == 0), text);
            push_tail(f0);
            end_case;
        end
    endtask

    task case_empty_window;
        begin
            begin_case("empty window");
            lookup_frame(1'b1, 6'd0, 8'h00, 1'b1, 1'b0, 16'd64, f0);
            push_frame(f0);
            wait_lookup(f0);
            tick(8);
            answer(f0, A_PARKED, 5'd30, 8'd0, 1'b0, 0);
            `WAIT_FOR(f_ends[f0] > 0, 100)
            check(f_ends[f0] == 1 && f_end_kind[f0] == E_RELEASE && f_compares[f0] == 0,
                  "window before the answer: release end, no compare");
            lookup_frame(1'b0, 6'd0, 8'h00, 1'b1, 1'b0, 16'd65, f1);
            push_key(f1);
            wait_lookup(f1);
            answer(f1, A_PARKED, 5'd31, 8'd0, 1'b0, 0);
            wait_verdict(f1);
            tick(10);
            push_window(f1);
            push_tail(f1);
            `WAIT_FOR(f_ends[f1] > 0, 100)
            check(f_ends[f1] == 1 && f_end_kind[f1] == E_RELEASE && f_compares[f1] == 0,
                  "window after the answer: release end, no compare");
            end_case;
        end
    endtask

    task case_bad_tail;
        begin
            begin_case("match with a bad tail");
            lookup_frame(1'b0, 6'd16, 8'h44, 1'b0, 1'b0, 16'd800, f0);
            lookup_frame(1'b1, 6'd16, 8'h45, 1'b1, 1'b1, 16'd801, f1);
            lookup_frame(1'b0, 6'd16, 8'h46, 1'b0, 1'b1, 16'd802, f2);
            push_frame(f0); push_frame(f1); push_frame(f2);
            wait_lookup(f2);
            answer(f0, A_PARKED, 5'd1, 8'd0, 1'b0, 0);
            answer(f1, A_PARKED, 5'd2, 8'd0, 1'b0, 0);
            answer(f2, A_PARKED, 5'd3, 8'd0, 1'b0, 1);
            `WAIT_FOR(f_ends[f0] > 0 && f_ends[f1] > 0 && f_ends[f2] > 0, 200)
            check(f_end_kind[f0] == E_RELEASE, "fcs_ok 0: release end");
            check(f_end_kind[f1] == E_RELEASE, "rx_error 1 with a good FCS: release end");
            check(f_end_kind[f2] == E_RELEASE, "fcs_ok 0 and rx_error 1: release end");

            // tail after the result
            lookup_frame(1'b1, 6'd16, 8'h47, 1'b1, 1'b0, 16'd803, f3);
            push_key(f3);
            push_window(f3);
            wait_lookup(f3);
            answer(f3, A_PARKED, 5'd4, 8'd0, 1'b0, 0);
            `WAIT_FOR(f_result[f3] >= 0, 100)
            tick(15);
            check(f_ends[f3] == 0, "match waits for the tail");
            push_tail(f3);
            `WAIT_FOR(f_ends[f3] > 0, 100)
            check(f_end_kind[f3] == E_INSERT && f_end_app[f3] == 8'h47, "good tail after the result: insert end");
            end_case;
        end
    endtask

    task case_inserted;
        begin
            begin_case("inserted answers and flow starts");
            flow_start_base = records.flow_start_count;
            auto_inserted = 1'b0;
            lookup_frame(1'b1, 6'd12, 8'h51, 1'b1, 1'b0, 16'd900, f0);
            lookup_frame(1'b0, 6'd12, 8'h52, 1'b1, 1'b0, 16'd901, f1);
            push_frame(f0); push_frame(f1);
            wait_lookup(f1);
            answer(f0, A_PARKED, 5'd10, 8'd0, 1'b0, 0);
            answer(f1, A_PARKED, 5'd11, 8'd0, 1'b0, 0);
            `WAIT_FOR(f_ends[f0] > 0 && f_ends[f1] > 0, 200)
            tick(10);
            check(f_flow_starts[f0] == 0 && f_flow_starts[f1] == 0, "no flow start before the inserted answer");
            answer(f0, A_INSERTED, 5'd10, 8'h51, 1'b1, 0);
            answer(f1, A_INSERTED, 5'd11, 8'h52, 1'b0, 0);
            tick(40);
            $sformat(text, "created 1: %0d flow-start offers (tap expects 1, inline 0)", f_flow_starts[f0]);
            check(f_flow_starts[f0] == (VARIANT == 0), text);
            $sformat(text, "created 0: no flow-start offer (%0d offers in the case, tap expects 1, inline 0)",
                     records.flow_start_count - flow_start_base);
            check(f_flow_starts[f1] == 0 && records.flow_start_count - flow_start_base == (VARIANT == 0), text);
            end_case;
            auto_inserted = 1'b1;
        end
    endtask

    task case_statistics;
        begin
            begin_case("statistics once per frame");
            stat_base = stats.count;
            auto_inserted = 1'b1;
            make_frame(1'b0, 64'd0, 6'd0, 8'd0, 1'b0, 1'b0, 16'd1001, frame_list[0]);
            lookup_frame(1'b0, 6'd10, 8'h00, 1'b1, 1'b0, 16'd1002, frame_list[1]);
            lookup_frame(1'b1, 6'd10, 8'h61, 1'b1, 1'b0, 16'd1003, frame_list[2]);
            lookup_frame(1'b0, 6'd10, 8'h62, 1'b1, 1'b0, 16'd1004, frame_list[3]);
            lookup_frame(1'b1, 6'd0,  8'h00, 1'b1, 1'b0, 16'd1005, frame_list[4]);
            for (k = 0; k < 5; k = k + 1)
                push_frame(frame_list[k]);
            wait_lookup(frame_list[4]);
            answer(frame_list[1], A_HIT, 5'd0, 8'h70, 1'b0, 0);
            answer(frame_list[2], A_PARKED, 5'd5, 8'd0, 1'b0, 0);
            answer(frame_list[3], A_UNCLASSIFIED, 5'd0, 8'd0, 1'b0, 0);
            answer(frame_list[4], A_PARKED, 5'd6, 8'd0, 1'b0, 0);

            // verdict before the tail
            lookup_frame(1'b0, 6'd10, 8'h00, 1'b1, 1'b0, 16'd1006, f0);
            push_key(f0);
            push_window(f0);
            wait_lookup(f0);
            answer(f0, A_HIT, 5'd0, 8'h71, 1'b0, 0);
            wait_verdict(f0);
            tick(15);
            n = 0;
            for (k = stat_base; k < stats.count; k = k + 1)
                if (stats.log_data[k % 1024][15:0] == f_length(f0))
                    n = n + 1;
            $sformat(text, "no statistics offer before the tail (%0d with its length)", n);
            check(f_stats[f0] == 0 && n == 0, text);
            push_tail(f0);
            `WAIT_FOR(f_stats[f0] > 0, 100)
            check(f_stats[f0] == 1, "statistics offer once the tail is known (app of the hit)");
            end_case;
        end
    endtask

    task case_cannot_place;
        begin
            begin_case("answers and results it cannot place");
            foreign_percent = 30;
            lookup_frame(1'b1, 6'd10, 8'h00, 1'b1, 1'b0, 16'd1100, f0);
            push_key(f0);
            wait_lookup(f0);
            answer_bogus_word(1'b1, {A_HIT, f_gen[f0] + 2'd1, f_seq(f0), 5'd0, 8'h77, 1'b0});
            answer_bogus_word(1'b1, {A_HIT, f_gen[f0], f_seq(f0) + 8'd100, 5'd0, 8'h77, 1'b0});
            answer_bogus_word(1'b1, {A_INSERTED, f_gen[f0], f_seq(f0), 5'd0, 8'h77, 1'b1});
            answer_bogus_word(1'b0, {A_RESET_DONE, f_gen[f0], 8'd0, 5'd0, 8'd0, 1'b0});
            tick(20);
            lookup_frame(1'b0, 6'd10, 8'h00, 1'b1, 1'b0, 16'd1101, f1);
            push_frame(f1);
            wait_lookup(f1);
            answer_bogus_word(1'b0, {A_UNCLASSIFIED, f_gen[f1] + 2'd1, f_seq(f1), 5'd0, 8'h00, 1'b0});
            answer_bogus_word(1'b0, {A_PARKED, f_gen[f1] + 2'd2, f_seq(f1), 5'd3, 8'h00, 1'b0});
            tick(20);
            check(f_verdicts[f0] == 0 && f_verdicts[f1] == 0,
                  "answers of both fronts with a wrong generation, unknown seq or wrong state give no verdict");
            answer(f1, A_HIT, 5'd0, 8'h3E, 1'b0, 0);
            answer(f0, A_PARKED, 5'd12, 8'd0, 1'b0, 0);
            wait_verdict(f0);
            answer_bogus_word(1'b1, {A_HIT, f_gen[f0], f_seq(f0), 5'd0, 8'h78, 1'b0});
            tick(10);
            inject_result(5'(f_seq(f0) + 8'd9), 1'b1, 8'h66);
            event_extra[EV_UNEXPECTED] = 1;
            tick(20);
            check(f_verdicts[f0] == 1 && f_verdict_class[f0] == MISS, "a second answer for a parked frame is ignored");
            push_window(f0);
            push_tail(f0);
            end_case;
            foreign_percent = 0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Port reset
    // ------------------------------------------------------------------------

    task case_port_reset;
        begin
            begin_case("port reset");
            event_skip[EV_UNEXPECTED] = 1'b1;
            event_skip[EV_MATCH]      = 1'b1;
            event_skip[EV_NO_MATCH]   = 1'b1;
            auto_reset_done = 1'b0;
            hold_results    = 1'b1;
            lookup_frame(1'b0, 6'd10, 8'h00, 1'b1, 1'b0, 16'd1200, f0);
            lookup_frame(1'b1, 6'd10, 8'h21, 1'b1, 1'b0, 16'd1201, f1);
            push_frame(f0);
            push_frame(f1);
            wait_lookup(f1);
            answer(f1, A_PARKED, 5'd14, 8'd0, 1'b0, 0);
            `WAIT_FOR(f_compares[f1] > 0, 100)
            for (k = 0; k < 7; k = k + 1)
                words_before[k] = port_word(k);
            unexpected_base = event_count[EV_UNEXPECTED];

            port_reset_begin;
            tick(5);
            port_reset_end;
            `WAIT_FOR(reset_ends >= 2, 100)
            check(reset_ends == 2, "two port reset end offers");
            check(reset_ends == 2 && reset_end_bank[0] == 1'b0 && reset_end_bank[1] == 1'b1, "bank 0 before bank 1");
            n = 0;
            for (k = 0; k < 7; k = k + 1)
                if (port_word(k) != words_before[k])
                    n = n + 1;
            check(n == 0, "port counters kept through the port reset");

            next_seq = 8'd200;
            lookup_frame(1'b0, 6'd10, 8'h00, 1'b1, 1'b0, 16'd1202, f2);
            push_frame(f2);
            tick(30);
            answer_reset_done(1'b0, generation);
            tick(30);
            answer_reset_done(1'b1, generation);
            tick(30);
            check(f_key_taken[f2] < 0, "no key while a compare of the old ring is outstanding");
            hold_results = 1'b0;
            `WAIT_FOR(f_key_taken[f2] >= 0, 100)
            check_reset_intake;
            wait_lookup(f2);
            $sformat(text, "ring restarts at seq %0d with gen %0d", f_seq(f2), generation);
            check(f_lookups[f2] == 1 && lookups.log_data[(processed_lookups - 1) % 1024][59:47]
                  == {generation, 3'(PORT), 8'd200}, text);

            // stale answer of the dropped frame
            answer_bogus_word(1'b0, {A_HIT, f_gen[f0], f_seq(f0), 5'd0, 8'h12, 1'b0});
            tick(20);
            check(f_verdicts[f0] == 0 && f_verdicts[f1] == 1 && f_ends[f1] == 0,
                  "dropped frames get no verdict and no end");
            $sformat(text, "unexpected pulses %0d (old-generation answer, 1 or 2 with the orphan result)",
                     event_count[EV_UNEXPECTED] - unexpected_base);
            check(event_count[EV_UNEXPECTED] - unexpected_base >= 1 && event_count[EV_UNEXPECTED] - unexpected_base <= 2, text);
            answer(f2, A_HIT, 5'd0, 8'h31, 1'b0, 0);
            wait_verdict(f2);

            // second reset: the compare returns first, then one front at a time
            hold_results = 1'b1;
            lookup_frame(1'b1, 6'd10, 8'h22, 1'b1, 1'b0, 16'd1203, f0);
            push_frame(f0);
            wait_lookup(f0);
            answer(f0, A_PARKED, 5'd15, 8'd0, 1'b0, 0);
            `WAIT_FOR(f_compares[f0] > 0, 100)
            port_reset_begin;
            tick(5);
            port_reset_end;
            `WAIT_FOR(reset_ends >= 2, 100)
            next_seq = 8'd17;
            lookup_frame(1'b0, 6'd10, 8'h00, 1'b1, 1'b0, 16'd1204, f1);
            push_frame(f1);
            hold_results = 1'b0;
            tick(30);
            check(f_key_taken[f1] < 0, "second reset: no key before the reset done answers");
            answer_reset_done(1'b1, generation);
            tick(30);
            check(f_key_taken[f1] < 0, "second reset: no key with only front 1 done");
            answer_reset_done(1'b0, generation);
            `WAIT_FOR(f_key_taken[f1] >= 0, 100)
            check_reset_intake;
            answer(f1, A_UNCLASSIFIED, 5'd0, 8'd0, 1'b0, 0);
            end_case;
            auto_reset_done = 1'b1;
        end
    endtask

    task case_port_reset_idle;
        integer round;
        begin
            begin_case("port reset while idle, generation wraps");
            for (round = 0; round < 5; round = round + 1) begin
                port_reset_begin;
                tick(3);
                port_reset_end;
                `WAIT_FOR(reset_ends >= 2 && reset_done_taken[1] >= 0, 100)
                check(reset_ends == 2, "port reset ends to both fronts");
                lookup_frame(1'(round), 6'd4, 8'h00, 1'b1, 1'b0, 16'(1300 + round), f0);
                push_frame(f0);
                wait_lookup(f0);
                $sformat(text, "lookup after reset %0d carries gen %0d", round + 1, generation);
                check(f_lookups[f0] == 1 && lookups.log_data[(processed_lookups - 1) % 1024][59:58] == generation, text);
                answer(f0, A_HIT, 5'd0, 8'(round + 1), 1'b0, 0);
                wait_verdict(f0);
            end
            end_case;
        end
    endtask

    // ------------------------------------------------------------------------
    // Port counters
    // ------------------------------------------------------------------------

    reg [31:0] count_drops = 0;

    task set_drop_count;
        input [15:0] value;
        begin
            count_drops = count_drops + 32'(16'(value - drop_count));
            drop_count = value;
        end
    endtask

    task check_port_counters;
        input [8*40-1:0] when;
        begin
            tick(4);
            $sformat(text, "%0s: frames %0d bytes %0d fcs %0d runts %0d rx errors %0d drops %0d no-lookup %0d, expected %0d %0d %0d %0d %0d %0d %0d",
                     when, port_word(0), port_word(1), port_word(2), port_word(3), port_word(4), port_word(5),
                     port_word(6), count_frames, count_bytes, count_fcs, count_runts, count_rx_errors,
                     count_drops, count_no_lookup);
            check(port_word(0) == count_frames && port_word(1) == count_bytes && port_word(2) == count_fcs
                  && port_word(3) == count_runts && port_word(4) == count_rx_errors && port_word(5) == count_drops
                  && port_word(6) == count_no_lookup, text);
        end
    endtask

    task case_port_counters;
        begin
            begin_case("port counters");
            check_port_counters("before the case");
            make_frame(1'b0, 64'd0, 6'd0, 8'd0, 1'b1, 1'b0, 16'd40, frame_list[0]);
            make_frame(1'b0, 64'd0, 6'd0, 8'd0, 1'b0, 1'b1, 16'd1518, frame_list[1]);
            lookup_frame(1'b0, 6'd10, 8'h00, 1'b0, 1'b0, 16'd63, frame_list[2]);
            lookup_frame(1'b1, 6'd10, 8'h00, 1'b1, 1'b1, 16'd64, frame_list[3]);
            lookup_frame(1'b1, 6'd10, 8'h00, 1'b1, 1'b0, 16'd9000, frame_list[4]);
            for (k = 0; k < 5; k = k + 1)
                push_frame(frame_list[k]);
            for (k = 2; k < 5; k = k + 1) begin
                wait_lookup(frame_list[k]);
                answer(frame_list[k], A_HIT, 5'd0, 8'd9, 1'b0, 0);
            end
            set_drop_count(drop_count + 16'd3);
            tick(10);
            set_drop_count(16'hFFFE);
            tick(10);
            set_drop_count(16'h0004);
            tick(10);
            drain(500);
            check_port_counters("after five frames and drop count steps");
            end_case;
        end
    endtask

    task core_reset_pulse;
        integer f;
        begin
            edge_check = 1'b0;
            core_reset = 1'b1;
            tick(3);
            for (f = 0; f < frame_count; f = f + 1)
                if (f_dropped[f] < 0)
                    f_dropped[f] = cycle;
            for (f = 0; f < 256; f = f + 1)
                seq_frame[f] = -1;
            for (f = 0; f < 32; f = f + 1)
                ring_frame[f] = -1;
            generation = 2'd0;
            count_frames = 0; count_bytes = 0; count_fcs = 0; count_runts = 0; count_rx_errors = 0;
            count_no_lookup = 0; count_drops = 0;
            core_reset = 1'b0;
            tick(2);
            edge_check = 1'b1;
        end
    endtask

    task case_drops_after_core_reset;
        begin
            begin_case("intake drops after a core reset");
            event_skip[EV_UNEXPECTED] = 1'b1;

            // crossing down through the reset
            port_down = 1'b1;
            drop_count = 16'd1000;
            tick(2);
            edge_check = 1'b0;
            core_reset_pulse;
            adopt_generation = 1'b1;
            tick(10);
            drop_count = 16'd1010;
            tick(10);
            check_port_counters("after the core reset, port still down");
            port_down = 1'b0;
            tick(20);
            check_port_counters("port up again, no new drops");
            set_drop_count(16'd1013);
            check_port_counters("three drops after the port came up");
            `WAIT_FOR(reset_ends == 0 || reset_done_taken[1] >= 0, 100)
            if (reset_ends > 0)
                $display("  note  %0s: the sequencer treated port_down after the core reset as a port reset", case_name);

            // crossing up through the reset, drops counted during the reset
            drop_count = 16'd500;
            edge_check = 1'b0;
            core_reset = 1'b1;
            tick(1);
            drop_count = 16'd505;
            core_reset_pulse;
            adopt_generation = 1'b1;
            tick(20);
            check_port_counters("after a core reset with the port up");
            set_drop_count(16'd507);
            check_port_counters("two drops after that reset");

            lookup_frame(1'b0, 6'd10, 8'h00, 1'b1, 1'b0, 16'd1400, f0);
            push_frame(f0);
            wait_lookup(f0);
            answer(f0, A_HIT, 5'd0, 8'h13, 1'b0, 0);
            end_case;
            adopt_generation = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Ring and intake
    // ------------------------------------------------------------------------

    task case_ring_full;
        begin
            begin_case("ring full stops key intake");
            for (k = 0; k < 16; k = k + 1) begin
                lookup_frame(1'(k), 6'd4, 8'h00, 1'b1, 1'b0, 16'(1500 + k), frame_list[k]);
                push_frame(frame_list[k]);
            end
            `WAIT_FOR(f_lookups[frame_list[15]] > 0 && f_tail_taken[frame_list[15]] >= 0, 400)
            check(f_lookups[frame_list[15]] == 1, "16 frames in the ring, all looked up");
            lookup_frame(1'b0, 6'd4, 8'h00, 1'b1, 1'b0, 16'd1600, f0);
            push_frame(f0);
            tick(50);
            check(f_key_taken[f0] < 0, "17th key not taken while its ring slot is held");
            answer(frame_list[0], A_HIT, 5'd0, 8'h01, 1'b0, 0);
            `WAIT_FOR(f_key_taken[f0] >= 0, 50)
            $sformat(text, "key taken %0d cycles after the oldest frame's answer", f_key_taken[f0] - f_answer_taken[frame_list[0]]);
            check(f_key_taken[f0] > f_answer_taken[frame_list[0]] && waited < 50, text);
            for (k = 1; k < 16; k = k + 1)
                answer(frame_list[k], k % 3 ? A_HIT : A_UNCLASSIFIED, 5'd0, 8'(k), 1'b0, 0);
            wait_lookup(f0);
            answer(f0, A_HIT, 5'd0, 8'h02, 1'b0, 0);
            end_case;
        end
    endtask

    task case_refused_offer;
        begin
            begin_case("refused lookup offer keeps other intake");
            hold_results = 1'b1;
            lookup_frame(1'b0, 6'd10, 8'h55, 1'b1, 1'b0, 16'd1700, f0);
            lookup_frame(1'b1, 6'd10, 8'h00, 1'b1, 1'b0, 16'd1701, f1);
            push_frame(f0);
            push_frame(f1);
            wait_lookup(f1);
            answer(f0, A_PARKED, 5'd20, 8'd0, 1'b0, 0);
            `WAIT_FOR(f_compares[f0] > 0, 100)
            lookups.accept_percent = 0;
            lookup_frame(1'b0, 6'd10, 8'h00, 1'b1, 1'b0, 16'd1702, f2);
            lookup_frame(1'b1, 6'd10, 8'h00, 1'b1, 1'b0, 16'd1703, f3);
            push_frame(f2);
            push_frame(f3);
            tick(20);
            check(lookup_valid && f_lookups[f2] == 0, "lookup offer refused");
            check(f_window_taken[f2] >= 0 && f_tail_taken[f2] >= 0, "window and tail taken while the offer waits");
            check(f_key_taken[f3] < 0, "no further key while the offer waits");
            hold_results = 1'b0;
            `WAIT_FOR(f_ends[f0] > 0, 100)
            check(f_ends[f0] == 1 && f_end_kind[f0] == E_INSERT && f_lookups[f2] == 0,
                  "result taken and insert end offered while the offer waits");
            answer(f1, A_HIT, 5'd0, 8'h44, 1'b0, 0);
            wait_verdict(f1);
            check(f_verdicts[f1] == 1 && f_lookups[f2] == 0, "answer taken and verdict offered while the offer waits");
            lookups.accept_percent = 100;
            wait_lookup(f3);
            answer(f2, A_HIT, 5'd0, 8'h45, 1'b0, 0);
            answer(f3, A_HIT, 5'd0, 8'h46, 1'b0, 0);
            end_case;
        end
    endtask

    task case_tap_drops;
        begin
            begin_case("tap event drops");
            auto_inserted   = 1'b0;
            tap_drops_excused = 1'b1;
            records.accept_percent = 0;
            lookup_frame(1'b0, 6'd10, 8'h81, 1'b1, 1'b0, 16'd1800, f0);
            lookup_frame(1'b1, 6'd10, 8'h82, 1'b1, 1'b0, 16'd1801, f1);
            lookup_frame(1'b0, 6'd10, 8'h00, 1'b1, 1'b0, 16'd1802, f2);
            lookup_frame(1'b1, 6'd10, 8'h00, 1'b1, 1'b0, 16'd1803, f3);
            push_frame(f0); push_frame(f1); push_frame(f2); push_frame(f3);
            wait_lookup(f3);
            answer(f0, A_PARKED, 5'd0, 8'd0, 1'b0, 0);
            answer(f1, A_PARKED, 5'd1, 8'd0, 1'b0, 0);
            `WAIT_FOR(f_ends[f0] > 0 && f_ends[f1] > 0, 200)
            answer(f0, A_INSERTED, 5'd0, 8'h81, 1'b1, 0);
            answer(f1, A_INSERTED, 5'd1, 8'h82, 1'b1, 10);
            tick(40);
            answer(f2, A_PARKED, 5'd2, 8'd0, 1'b0, 0);
            answer(f3, A_PARKED, 5'd3, 8'd0, 1'b0, 20);
            tick(60);
            // One record stream: the held flow start of f0 drops the other three
            event_extra[EV_DROP] = VARIANT == 0 ? 3 : 0;
            $sformat(text, "tap event drop pulses %0d, expected %0d", event_count[EV_DROP] - event_base[EV_DROP],
                     event_extra[EV_DROP]);
            check(event_count[EV_DROP] - event_base[EV_DROP] == event_extra[EV_DROP], text);
            records.accept_percent = 100;
            tick(40);
            $sformat(text, "held offers delivered: flow start of the first insert %0d, of the second %0d",
                     f_flow_starts[f0], f_flow_starts[f1]);
            check(f_flow_starts[f0] == (VARIANT == 0) && f_flow_starts[f1] == 0, text);
            $sformat(text, "held offers delivered: sample of the first window %0d, of the second %0d",
                     f_samples[f2], f_samples[f3]);
            check(f_samples[f2] == 0 && f_samples[f3] == 0, text);
            end_case;
            tap_drops_excused = 1'b0;
            auto_inserted = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Random traffic
    // ------------------------------------------------------------------------

    task random_frames;
        input integer count;
        integer       m;
        integer       f;
        reg           lookup;
        reg   [5:0]   bytes;
        begin
            for (m = 0; m < count; m = m + 1) begin
                while (stream_write - stream_read > 45)
                    tick(1);
                lookup = ($urandom % 100) < 90;
                bytes  = ($urandom % 100) < 20 ? 6'd0 : 6'(1 + $urandom % 32);
                if (lookup)
                    lookup_frame(1'($urandom), bytes, ($urandom % 2) ? 8'(1 + $urandom % 255) : 8'd0,
                                 ($urandom % 100) < 85, ($urandom % 100) < 8, 16'(60 + $urandom % 1459), f);
                else
                    make_frame(1'b0, 64'd0, 6'd0, 8'd0, ($urandom % 100) < 85, 1'b0, 16'(60 + $urandom % 1459), f);
                push_frame(f);
            end
        end
    endtask

    task random_acceptance;
        begin
            lookups.accept_percent  = 40 + $urandom % 61;
            ends.accept_percent     = 40 + $urandom % 61;
            compares.accept_percent = 40 + $urandom % 61;
            verdicts.accept_percent = 40 + $urandom % 61;
            stats.accept_percent    = 40 + $urandom % 61;
            records.accept_percent  = 60 + $urandom % 41;
        end
    endtask

    task full_acceptance;
        begin
            lookups.accept_percent  = 100;
            ends.accept_percent     = 100;
            compares.accept_percent = 100;
            verdicts.accept_percent = 100;
            stats.accept_percent    = 100;
            records.accept_percent  = 100;
        end
    endtask

    task check_tap_drops;
        integer f;
        integer missing;
        begin
            missing = 0;
            for (f = case_first; f < frame_count; f = f + 1)
                if (f_dropped[f] < 0 && VARIANT == 0)
                    missing = missing + (f_inserted[f] == 1 && f_flow_starts[f] == 0)
                                      + (f_result[f] == 0 && f_samples[f] == 0);
            $sformat(text, "tap event drop pulses %0d equal the flow starts and samples not offered %0d",
                     event_count[EV_DROP] - event_base[EV_DROP], missing);
            check(event_count[EV_DROP] - event_base[EV_DROP] == missing, text);
        end
    endtask

    task case_random;
        begin
            begin_case("random traffic");
            auto_lookup       = 1'b1;
            bogus_percent     = 5;
            foreign_percent   = 20;
            gap_percent       = 30;
            result_latency    = 6;
            tap_drops_excused = 1'b1;
            event_skip[EV_DROP] = 1'b1;
            random_acceptance;
            random_frames(700);
            drain(5000);
            check_tap_drops;
            check_port_counters("after the random traffic");
            end_case;
            full_acceptance;
            auto_lookup = 1'b0; bogus_percent = 0; foreign_percent = 0; gap_percent = 0;
            tap_drops_excused = 1'b0;
        end
    endtask

    task case_random_resets;
        integer round;
        integer f;
        integer late;
        begin
            begin_case("random traffic with port resets");
            for (k = 0; k < EVENTS; k = k + 1)
                event_skip[k] = 1'b1;
            auto_lookup       = 1'b1;
            foreign_percent   = 10;
            gap_percent       = 20;
            tap_drops_excused = 1'b1;
            random_acceptance;
            for (round = 0; round < 6; round = round + 1) begin
                random_frames(40 + $urandom % 60);
                tick($urandom % 40);
                port_reset_begin;
                tick(2 + $urandom % 10);
                port_reset_end;
                next_seq = 8'($urandom);
                random_frames(1);
                `WAIT_FOR(reset_key_cycle > 0, 1000)
                check_reset_intake;
            end
            random_frames(100);
            drain(5000);
            late = 0;
            for (f = case_first; f < frame_count; f = f + 1)
                if (f_dropped[f] < 0 && f_key_taken[f] < 0)
                    late = late + 1;
            check(late == 0, "every frame after the last reset taken");
            end_case;
            full_acceptance;
            auto_lookup = 1'b0; foreign_percent = 0; gap_percent = 0; tap_drops_excused = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Order
    // ------------------------------------------------------------------------

    function selected;
        input [8*64-1:0] name;
        begin
            selected = only_case == "" || only_case == name;
        end
    endfunction

    // Ready outputs of the record and answer links seen over the whole run
    task case_ready_registers;
        begin
            begin_case("ready outputs from registers only");
            gap_percent = 40;
            tap_drops_excused = 1'b1;
            event_skip[EV_DROP] = 1'b1;
            // Answers from the start, because 30 frames no longer fit the ring
            auto_lookup = 1'b1;
            random_frames(30);
            drain(3000);
            check_tap_drops;
            auto_lookup = 1'b0;
            gap_percent = 0;
            $sformat(text, "key_ready %0d, window_ready %0d, tail_ready %0d, answer_ready %0d changes between edges in the run",
                     ready_changes[0], ready_changes[1], ready_changes[2], ready_changes[3]);
            check(ready_changes[0] + ready_changes[1] + ready_changes[2] + ready_changes[3] == 0, text);
            end_case;
            tap_drops_excused = 1'b0;
        end
    endtask

    task run_cases;
        begin
            if (selected("no-lookup key"))                                     case_no_lookup;
            if (selected("lookup offer fields and latency"))                   case_lookup_fields;
            if (selected("lookup offer waits for taken"))                      case_offer_waits;
            if (selected("hit and unclassified answers"))                      case_hit_unclassified;
            if (selected("parked, window before the answer, match and insert")) case_parked_match;
            if (selected("parked, window after the answer, no match"))         case_parked_no_match;
            if (selected("empty window"))                                      case_empty_window;
            if (selected("match with a bad tail"))                             case_bad_tail;
            if (selected("inserted answers and flow starts"))                  case_inserted;
            if (selected("statistics once per frame"))                         case_statistics;
            if (selected("answers and results it cannot place"))               case_cannot_place;
            if (selected("port counters"))                                     case_port_counters;
            if (selected("ring full stops key intake"))                        case_ring_full;
            if (selected("refused lookup offer keeps other intake"))           case_refused_offer;
            if (selected("tap event drops"))                                   case_tap_drops;
            if (selected("port reset"))                                        case_port_reset;
            if (selected("port reset while idle, generation wraps"))           case_port_reset_idle;
            if (selected("random traffic"))                                    case_random;
            if (selected("random traffic with port resets"))                   case_random_resets;
            if (selected("intake drops after a core reset"))                   case_drops_after_core_reset;
            if (selected("ready outputs from registers only"))                 case_ready_registers;
        end
    endtask
