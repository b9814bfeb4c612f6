// ============================================================================
// cases.vh  Cases of the bank front testbench
// ============================================================================

    localparam ENTRIES = 16;

    integer   next_seq [0:PORTS-1];
    reg [1:0] port_gen [0:PORTS-1];
    reg [1:0] epoch = 2'd0;
    integer   baseline = -1;
    integer   k0, k1, k2, k3, k4, k5, k6, k7, k8, k9;
    integer   r0, r1, r2, r3, r4, r5, r6;
    integer   keys_a [0:63];
    integer   keys_b [0:63];
    integer   m, n, found, low, high, span;
    reg [4:0] t0, t1, t2;
    reg [31:0] tag_mask;

    initial
        for (i = 0; i < PORTS; i = i + 1) begin
            next_seq[i] = 0;
            port_gen[i] = 2'd0;
        end

    // Key of the port's current generation with its next sequence number
    task key_now;
        input integer  port;
        input integer  flow;
        output integer k;
        begin
            send_key(port, port_gen[port], 8'(next_seq[port]), flow, k);
            next_seq[port] = next_seq[port] + 1;
        end
    endtask

    // A frame that never sent a key, so that its answers can be matched
    task phantom_key;
        input integer  port;
        input [1:0]    gen;
        input [7:0]    seq;
        output integer k;
        begin
            k = key_count;
            key_count = key_count + 1;
            k_data[k] = {gen, 3'(port), seq, 47'd0};
            k_valid[k] = -1;  k_taken[k] = -1;  k_answers[k] = 0;  k_kind[k] = 0;  k_app[k] = 0;
            k_tag[k] = 0;  k_answer_valid[k] = -1;  k_answer_cycle[k] = -1;
            k_inserted[k] = 0;  k_created[k] = 0;  k_inserted_app[k] = 0;  k_inserted_cycle[k] = -1;
        end
    endtask

    task next_request;
        output integer index;
        begin
            `WAIT_FOR(request_count > request_next, 100)
            if (request_count > request_next) begin
                index = request_next;
                request_next = request_next + 1;
            end else
                index = -1;
        end
    endtask

    function [2:0] op_of;      input integer r; op_of      = request_log[r % 4096][84:82]; endfunction
    function [1:0] epoch_of;   input integer r; epoch_of   = request_log[r % 4096][81:80]; endfunction
    function [4:0] tag_of;     input integer r; tag_of     = request_log[r % 4096][79:75]; endfunction
    function [3:0] pending_of; input integer r; pending_of = request_log[r % 4096][74:71]; endfunction

    // Lookup request of a flow at or after a log index, -1 if none
    function integer lookup_of;
        input integer flow;
        input integer from;
        integer       r;
        begin
            lookup_of = -1;
            for (r = from; r < request_count && lookup_of < 0; r = r + 1)
                if (request_log[r % 4096][84:82] == OP_LOOKUP
                    && request_log[r % 4096][70:24] == {flow_bucket(flow), flow_signature(flow)})
                    lookup_of = r;
        end
    endfunction

    function integer cancel_of;
        input [3:0]   pending;
        input integer from;
        integer       r;
        begin
            cancel_of = -1;
            for (r = from; r < request_count && cancel_of < 0; r = r + 1)
                if (request_log[r % 4096][84:82] == OP_CANCEL && request_log[r % 4096][74:71] == pending)
                    cancel_of = r;
        end
    endfunction

    task expect_lookup;
        input integer  k;
        output integer r;
        begin
            next_request(r);
            $sformat(text, "lookup request for port %0d seq %0d", k_data[k][57:55], k_data[k][54:47]);
            check(r >= 0 && op_of(r) == OP_LOOKUP && request_log[r % 4096][70:24] == k_data[k][46:0]
                  && epoch_of(r) == epoch, text);
            if (r < 0)
                r = 0;
        end
    endtask

    task wait_answer;
        input integer k;
        begin
            `WAIT_FOR(k_answers[k] > 0, 200)
        end
    endtask

    task check_answer;
        input integer     k;
        input [2:0]       kind;
        input [7:0]       app;
        input [8*60-1:0]  what;
        begin
            wait_answer(k);
            $sformat(text, "%0s: %0d answers, kind %0d app %h (expected one, kind %0d app %h)", what,
                     k_answers[k], k_kind[k], k_app[k], kind, app);
            check(k_answers[k] == 1 && k_kind[k] == kind && (kind != A_HIT || k_app[k] == app), text);
        end
    endtask

    task check_parked;
        input integer     k;
        input [4:0]       tag;
        input [8*60-1:0]  what;
        begin
            wait_answer(k);
            $sformat(text, "%0s: %0d answers, kind %0d tag %0d (expected parked with tag %0d)", what,
                     k_answers[k], k_kind[k], k_tag[k], tag);
            check(k_answers[k] == 1 && k_kind[k] == A_PARKED && k_tag[k] == tag, text);
        end
    endtask

    task check_inserted;
        input integer     k;
        input             created;
        input [7:0]       app;
        input [8*60-1:0]  what;
        begin
            `WAIT_FOR(k_inserted[k] > 0, 200)
            $sformat(text, "%0s: %0d inserted answers, created %0d app %h (expected one, created %0d app %h)",
                     what, k_inserted[k], k_created[k], k_inserted_app[k], created, app);
            check(k_inserted[k] == 1 && k_created[k] == created && k_inserted_app[k] == app, text);
        end
    endtask

    task expect_no_request;
        input integer     cycles;
        input [8*60-1:0]  what;
        begin
            tick(cycles);
            $sformat(text, "%0s (%0d requests)", what, request_count - request_next);
            check(request_count == request_next, text);
        end
    endtask

    // Lookup with a parked result, returns the entry's tag
    task park;
        input integer  k;
        input [3:0]    pending;
        output [4:0]   tag;
        integer        r;
        begin
            expect_lookup(k, r);
            respond(r, R_LOOKUP, F_PARKED, pending, 8'd0);
            tag = tag_of(r);
            check_parked(k, tag, "owner parked");
        end
    endtask

    // ------------------------------------------------------------------------
    // Lookups and answers
    // ------------------------------------------------------------------------

    task case_lookup_request;
        reg [84:0] request;
        begin
            begin_case("key to lookup request");
            now   = 8'h3C;
            theta = 8'h09;
            key_now(2, 1, k0);
            next_request(r0);
            request = request_log[r0 % 4096];
            $sformat(text, "request valid %0d cycles after the key was valid (at most 2)", request_first[r0 % 4096] - k_valid[k0]);
            check(r0 >= 0 && request_first[r0 % 4096] - k_valid[k0] <= 2, text);
            $sformat(text, "lookup request %h: op 0, epoch 0, bucket %h, signature %h, now 3c, theta 09", request,
                     flow_bucket(1), flow_signature(1));
            check(request[84:82] == OP_LOOKUP && request[81:80] == epoch && request[70:56] == flow_bucket(1)
                  && request[55:24] == flow_signature(1) && request[15:8] == 8'h3C && request[7:0] == 8'h09, text);
            respond(r0, R_LOOKUP, F_HIT, 4'd0, 8'h17);
            check_answer(k0, A_HIT, 8'h17, "hit answered to the owner");
            check(k_data[k0][54:47] == 8'd0 && k_answers[k0] == 1, "answer names the key's gen and seq");
            baseline = k_answer_valid[k0] - response_cycle[(response_read - 1) % QUEUE];
            $display("  note  %0s: answer valid %0d cycles after the response was taken", case_name, baseline);

            key_now(2, 1, k1);
            expect_lookup(k1, r1);
            respond(r1, R_LOOKUP, F_PARKED, 4'd3, 8'd0);
            check_parked(k1, tag_of(r1), "a later key of the hash is looked up again, parked with its tag");
            end_of_key(E_RELEASE, k1, tag_of(r1), 8'd0);
            next_request(r2);
            $sformat(text, "release without waiting keys: cancel request op %0d pending %0d epoch %0d",
                     op_of(r2), pending_of(r2), epoch_of(r2));
            check(r2 >= 0 && op_of(r2) == OP_CANCEL && pending_of(r2) == 4'd3 && epoch_of(r2) == epoch, text);
            event_expect[EV_LOOKUPS] = 2;
            event_expect[EV_HITS]    = 1;
            event_expect[EV_PARKED]  = 1;
            event_expect[EV_CANCELS] = 1;
            end_case;
            now   = 8'd0;
            theta = 8'd6;
        end
    endtask

    task case_waiting_hit;
        begin
            begin_case("waiting keys answered on a hit");
            key_now(0, 2, keys_a[0]);
            key_now(1, 2, keys_a[1]);
            key_now(0, 2, keys_a[2]);
            key_now(3, 2, keys_a[3]);
            key_now(5, 2, keys_a[4]);
            expect_lookup(keys_a[0], r0);
            expect_no_request(20, "one lookup for five keys of one hash");
            for (m = 0; m < 5; m = m + 1)
                check(k_answers[keys_a[m]] == 0, "no answer before the result");
            respond(r0, R_LOOKUP, F_HIT, 4'd0, 8'h2A);
            for (m = 0; m < 5; m = m + 1)
                check_answer(keys_a[m], A_HIT, 8'h2A, m == 0 ? "owner hit" : "waiting key hit with the app");
            n = 0;
            for (m = 1; m < 5; m = m + 1)
                for (found = m + 1; found < 5; found = found + 1)
                    if (k_answer_valid[keys_a[m]] == k_answer_valid[keys_a[found]])
                        n = n + 1;
            check(n == 0, "at most one waiting key answered a cycle");
            found = 1;
            for (m = 1; m < 5; m = m + 1)
                if (k_answer_valid[keys_a[m]] < k_answer_valid[keys_a[0]])
                    found = 0;
            check(found, "owner answered first");
            key_now(4, 2, k0);
            expect_lookup(k0, r1);
            respond(r1, R_LOOKUP, 8'h00, 4'd0, 8'd0);
            check_answer(k0, A_UNCLASSIFIED, 8'd0, "entry ended: next key looked up, neither hit nor parked");
            event_expect[EV_LOOKUPS] = 2;
            event_expect[EV_HITS]    = 1;
            event_expect[EV_HELD]    = 4;
            end_case;
        end
    endtask

    task case_insert;
        reg [84:0] request;
        begin
            begin_case("parked owner, insert and waiting key");
            now = 8'h21;
            theta = 8'h0B;
            key_now(1, 3, k0);
            expect_lookup(k0, r3);
            key_now(4, 3, k1);
            tick(10);
            respond(r3, R_LOOKUP, F_PARKED, 4'd5, 8'd0);
            t0 = tag_of(r3);
            check_parked(k0, t0, "owner parked");
            expect_no_request(10, "waiting key on a parked entry sends nothing");
            check(k_answers[k1] == 0, "waiting key not answered while the entry is parked");
            end_of_key(E_INSERT, k0, t0, 8'h42);
            next_request(r0);
            request = request_log[r0 % 4096];
            $sformat(text, "insert request %h: op 1, epoch, tag %0d, pending 5, signature, app 42, now 21, theta 0b",
                     request, t0);
            check(r0 >= 0 && request[84:82] == OP_INSERT && request[81:80] == epoch && request[79:75] == t0
                  && request[74:71] == 4'd5 && request[55:24] == flow_signature(3) && request[23:16] == 8'h42
                  && request[15:8] == 8'h21 && request[7:0] == 8'h0B, text);
            push_response({R_INSERT, epoch, t0, 4'd5, F_CREATED, flow_bucket(3), flow_signature(3), 8'h42, 8'h21, 2'd1});
            check_inserted(k0, 1'b1, 8'h42, "owner answered inserted");
            check_answer(k1, A_HIT, 8'h42, "waiting key hit with the inserted app");
            expect_no_request(10, "no lookup for the waiting key");

            key_now(2, 4, k2);
            park(k2, 4'd6, t1);
            end_of_key(E_INSERT, k2, t1, 8'h43);
            next_request(r1);
            check(r1 >= 0 && op_of(r1) == OP_INSERT && pending_of(r1) == 4'd6 && tag_of(r1) == t1,
                  "second insert request");
            push_response({R_INSERT, epoch, t1, 4'd6, F_PARITY, flow_bucket(4), flow_signature(4), 8'h43, 8'h21, 2'd0});
            check_inserted(k2, 1'b0, 8'h43, "existing entry: inserted with created 0");

            key_now(3, 5, k3);
            expect_lookup(k3, r2);
            respond(r2, R_LOOKUP, F_HIT | F_PARITY, 4'd0, 8'h01);
            check_answer(k3, A_HIT, 8'h01, "hit with a parity flag");
            event_expect[EV_LOOKUPS]  = 3;
            event_expect[EV_PARKED]   = 2;
            event_expect[EV_HITS]     = 1;
            event_expect[EV_HELD]     = 1;
            event_expect[EV_INSERTS]  = 2;
            event_expect[EV_CREATED]  = 1;
            event_expect[EV_EXISTING] = 1;
            event_expect[EV_PARITY]   = 2;
            end_case;
            now = 8'd0;
            theta = 8'd6;
        end
    endtask

    task case_hand_over;
        begin
            begin_case("release hands the entry over");
            key_now(0, 6, k0);
            park(k0, 4'd7, t0);
            key_now(3, 6, k1);
            key_now(5, 6, k2);
            tick(10);
            end_of_key(E_RELEASE, k0, t0, 8'd0);
            check_parked(k1, t0, "first waiting key parked with the same tag");
            expect_no_request(30, "no lookup and no cancel at the hand-over");
            check(k_answers[k2] == 0, "second waiting key still waits");
            end_of_key(E_INSERT, k1, t0, 8'h55);
            next_request(r0);
            check(r0 >= 0 && op_of(r0) == OP_INSERT && pending_of(r0) == 4'd7 && tag_of(r0) == t0,
                  "new owner's insert uses the handed-over image");
            respond(r0, R_INSERT, F_CREATED, 4'd7, 8'h55);
            check_inserted(k1, 1'b1, 8'h55, "new owner answered inserted");
            check_answer(k2, A_HIT, 8'h55, "remaining waiting key hit");

            key_now(1, 7, k3);
            park(k3, 4'd8, t1);
            end_of_key(E_RELEASE, k3, t1, 8'd0);
            next_request(r1);
            check(r1 >= 0 && op_of(r1) == OP_CANCEL && pending_of(r1) == 4'd8, "release without waiting keys: cancel");
            key_now(1, 7, k4);
            expect_lookup(k4, r2);
            respond(r2, R_LOOKUP, 8'h00, 4'd0, 8'd0);
            check_answer(k4, A_UNCLASSIFIED, 8'd0, "entry freed: the next key is looked up");
            event_expect[EV_LOOKUPS]    = 3;
            event_expect[EV_PARKED]     = 2;
            event_expect[EV_HELD]       = 2;
            event_expect[EV_HAND_OVERS] = 1;
            event_expect[EV_INSERTS]    = 1;
            event_expect[EV_CREATED]    = 1;
            event_expect[EV_CANCELS]    = 1;
            end_case;
        end
    endtask

    task case_unclassified_waiters;
        begin
            begin_case("unclassified result with waiting keys");
            key_now(2, 8, k0);
            key_now(0, 8, k1);
            key_now(4, 8, k2);
            expect_lookup(k0, r0);
            tick(10);
            respond(r0, R_LOOKUP, F_FULL, 4'd0, 8'd0);
            check_answer(k0, A_UNCLASSIFIED, 8'd0, "pending table full: owner unclassified");
            expect_lookup(k1, r1);
            check(r1 > r0, "first waiting key takes the entry with a new lookup");
            tick(10);
            check(k_answers[k1] == 0 && k_answers[k2] == 0, "waiting keys not answered yet");
            respond(r1, R_LOOKUP, F_PARKED, 4'd6, 8'd0);
            check_parked(k1, tag_of(r1), "first waiting key in arrival order is the new owner");
            tick(10);
            check(k_answers[k2] == 0, "second waiting key still waits");
            end_of_key(E_RELEASE, k1, tag_of(r1), 8'd0);
            check_parked(k2, tag_of(r1), "second waiting key takes the entry at the release");
            end_of_key(E_INSERT, k2, tag_of(r1), 8'h09);
            next_request(r4);
            check(r4 >= 0 && op_of(r4) == OP_INSERT && pending_of(r4) == 4'd6, "its insert uses pending 6");
            respond(r4, R_INSERT, F_CREATED, 4'd6, 8'h09);
            check_inserted(k2, 1'b1, 8'h09, "inserted answered");

            key_now(1, 9, k3);
            expect_lookup(k3, r2);
            respond(r2, R_LOOKUP, F_INITIALIZING, 4'd0, 8'd0);
            check_answer(k3, A_UNCLASSIFIED, 8'd0, "bank initializing: unclassified");
            key_now(5, 10, k4);
            expect_lookup(k4, r3);
            respond(r3, R_LOOKUP, 8'h00, 4'd0, 8'd0);
            check_answer(k4, A_UNCLASSIFIED, 8'd0, "neither hit nor parked: unclassified");
            event_expect[EV_LOOKUPS]      = 4;
            event_expect[EV_HELD]         = 2;
            event_expect[EV_FULL]         = 1;
            event_expect[EV_INITIALIZING] = 1;
            event_expect[EV_PARKED]       = 1;
            event_expect[EV_HAND_OVERS]   = 1;
            event_expect[EV_INSERTS]      = 1;
            event_expect[EV_CREATED]      = 1;
            end_case;
        end
    endtask

    task case_owner_mismatch;
        begin
            begin_case("owner mismatch");
            key_now(2, 11, k0);
            park(k0, 4'd9, t0);
            phantom_key(2, port_gen[2], k_data[k0][54:47] + 8'd1, k1);
            phantom_key(3, port_gen[3], 8'd99, k2);
            end_of_key(E_INSERT, k1, t0, 8'h05);
            send_end(E_RELEASE, port_gen[2], 2, k_data[k0][54:47] + 8'd2, t0, 8'd0);
            send_end(E_RELEASE, port_gen[2] + 2'd1, 2, k_data[k0][54:47], t0, 8'd0);
            end_of_key(E_INSERT, k2, t0 + 5'd1, 8'h06);
            send_end(2'd3, port_gen[2], 2, k_data[k0][54:47], t0, 8'd0);
            expect_no_request(30, "mismatched ends send no request");
            check_inserted(k1, 1'b0, 8'd0, "discarded insert end (wrong seq) answered inserted, created 0, app 0");
            check_inserted(k2, 1'b0, 8'd0, "discarded insert end (free entry) answered inserted, created 0, app 0");
            end_of_key(E_RELEASE, k0, t0, 8'd0);
            next_request(r0);
            check(r0 >= 0 && op_of(r0) == OP_CANCEL && pending_of(r0) == 4'd9, "owner's own release still cancels");
            event_expect[EV_LOOKUPS]    = 1;
            event_expect[EV_PARKED]     = 1;
            event_expect[EV_MISMATCHES] = 4;
            event_expect[EV_CANCELS]    = 1;
            event_range(EV_UNEXPECTED, 1, 5);
            end_case;
        end
    endtask

    // ------------------------------------------------------------------------
    // Port reset
    // ------------------------------------------------------------------------

    task port_reset_message;
        input integer port;
        begin
            port_gen[port] = port_gen[port] + 2'd1;
            next_seq[port] = next_seq[port] + 17;
            send_end(E_RESET, port_gen[port], port, 8'd0, 5'd0, 8'd0);
        end
    endtask

    task check_reset_done;
        input integer port;
        input integer earlier;
        begin
            `WAIT_FOR(reset_done[port] > earlier, 200)
            $sformat(text, "reset done answered to port %0d with gen %0d (%0d answers)", port, reset_done_gen[port],
                     reset_done[port] - earlier);
            check(reset_done[port] == earlier + 1 && reset_done_gen[port] == port_gen[port], text);
        end
    endtask

    task case_port_reset_parked;
        integer earlier;
        integer handed;
        begin
            begin_case("port reset: waiting keys dropped, parked entries ended");
            key_now(2, 12, k0);
            park(k0, 4'd2, t0);
            key_now(5, 12, k1);
            key_now(2, 12, k2);
            key_now(2, 13, k3);
            park(k3, 4'd3, t1);
            key_now(1, 14, k4);
            park(k4, 4'd4, t2);
            key_now(2, 14, k5);
            tick(10);
            earlier = reset_done[2];
            r0 = request_count;
            port_reset_message(2);
            check_reset_done(2, earlier);
            tick(30);
            check(cancel_of(4'd3, r0) >= 0, "parked entry without waiting keys cancelled");
            check(cancel_of(4'd4, r0) < 0, "entry of another port kept");

            // The other port's key may take the entry over or be looked up again;
            // either resolution is taken.
            handed = k_answers[k1] == 1 && k_kind[k1] == A_PARKED && k_tag[k1] == t0;
            r1 = lookup_of(12, r0);
            $display("  note  %0s: key of port 5 on the reset port's parked entry: %0s, cancel of its image %0s",
                     case_name, handed ? "handed over parked" : r1 >= 0 ? "looked up again" : "not resolved",
                     cancel_of(4'd2, r0) >= 0 ? "sent" : "not sent");
            check(handed || r1 >= 0, "key of another port waiting on the reset port's parked entry is resolved");
            if (!handed && r1 >= 0) begin
                respond(r1, R_LOOKUP, F_HIT, 4'd0, 8'h12);
                check_answer(k1, A_HIT, 8'h12, "that key hit after its new lookup");
            end
            request_next = request_count;

            end_of_key(E_RELEASE, k4, t2, 8'd0);
            next_request(r2);
            check(r2 >= 0 && op_of(r2) == OP_CANCEL && pending_of(r2) == 4'd4,
                  "waiting key of the reset port was dropped: the other owner's release cancels");
            if (handed) begin
                end_of_key(E_RELEASE, k1, t0, 8'd0);
                tick(20);
                request_next = request_count;
            end

            send_key(2, port_gen[2] - 2'd1, 8'(next_seq[2]), 15, k6);
            expect_no_request(20, "key with the old generation sends no lookup");
            check(k_answers[k6] == 0, "key with the old generation not answered");
            key_now(2, 15, k7);
            expect_lookup(k7, r3);
            respond(r3, R_LOOKUP, F_HIT, 4'd0, 8'h15);
            check_answer(k7, A_HIT, 8'h15, "key with the new generation looked up and answered");
            tick(20);
            check(k_answers[k2] == 0 && k_answers[k5] == 0, "waiting keys of the reset port never answered");
            check(k_answers[k0] == 1 && k_answers[k3] == 1, "owners of the reset port get no further answer");
            // the lookup held in the request register is counted when it is
            // loaded, as the earlier manager counted it, and then discarded
            lookup_slack = 1;
            event_range(EV_LOOKUPS, 4, 5);
            event_range(EV_PARKED, 3, 3);
            event_range(EV_HITS, 1, 2);
            event_expect[EV_HELD] = 3;
            event_range(EV_CANCELS, 2, 4);
            event_range(EV_HAND_OVERS, 0, 1);
            event_expect[EV_STALE_KEYS] = 1;
            end_case;
        end
    endtask

    task case_port_reset_orphans;
        integer earlier;
        begin
            begin_case("port reset: orphaned lookups");
            key_now(2, 16, k0);
            key_now(2, 16, k1);
            key_now(4, 16, k2);
            key_now(2, 17, k3);
            key_now(0, 17, k4);
            key_now(2, 18, k5);
            key_now(1, 18, k6);
            key_now(2, 19, k7);
            `WAIT_FOR(request_count >= request_next + 4, 100)
            r0 = lookup_of(16, request_next);
            r1 = lookup_of(17, request_next);
            r2 = lookup_of(18, request_next);
            r3 = lookup_of(19, request_next);
            check(r0 >= 0 && r1 >= 0 && r2 >= 0 && r3 >= 0, "four lookups outstanding");
            request_next = request_count;
            earlier = reset_done[2];
            port_reset_message(2);
            check_reset_done(2, earlier);
            r4 = request_count;

            respond(r0, R_LOOKUP, F_PARKED, 4'd11, 8'd0);
            respond(r1, R_LOOKUP, F_HIT, 4'd0, 8'h22);
            respond(r2, R_LOOKUP, 8'h00, 4'd0, 8'd0);
            respond(r3, R_LOOKUP, F_PARKED, 4'd13, 8'd0);
            tick(40);
            check(cancel_of(4'd11, r4) >= 0, "orphan parked: image cancelled");
            check(cancel_of(4'd13, r4) >= 0, "orphan parked without waiting keys: image cancelled");
            check_answer(k4, A_HIT, 8'h22, "orphan hit: waiting key of another port hit");
            r5 = lookup_of(16, r4);
            check(r5 >= 0, "orphan parked: waiting key of another port looked up");
            r6 = lookup_of(18, r4);
            check(r6 >= 0, "orphan unclassified: waiting key of another port looked up");
            if (r5 >= 0)
                respond(r5, R_LOOKUP, F_HIT, 4'd0, 8'h21);
            if (r6 >= 0)
                respond(r6, R_LOOKUP, F_PARKED, 4'd12, 8'd0);
            check_answer(k2, A_HIT, 8'h21, "that key hit");
            if (r6 >= 0)
                check_parked(k6, tag_of(r6), "that key parked");
            end_of_key(E_RELEASE, k6, k_tag[k6], 8'd0);
            tick(30);
            check(cancel_of(4'd12, r4) >= 0, "its release cancels");
            check(k_answers[k0] == 0 && k_answers[k1] == 0 && k_answers[k3] == 0 && k_answers[k5] == 0
                  && k_answers[k7] == 0, "no answer to the reset port's owners and waiting keys");
            request_next = request_count;
            event_expect[EV_LOOKUPS] = 6;
            event_expect[EV_HELD]    = 4;
            event_expect[EV_CANCELS] = 3;
            event_range(EV_HITS, 1, 2);
            event_range(EV_PARKED, 1, 3);
            end_case;
        end
    endtask

    task case_port_reset_insert;
        integer earlier;
        begin
            begin_case("port reset with an insert outstanding");
            key_now(3, 20, k0);
            park(k0, 4'd14, t0);
            key_now(1, 20, k1);
            end_of_key(E_INSERT, k0, t0, 8'h66);
            next_request(r0);
            check(r0 >= 0 && op_of(r0) == OP_INSERT, "insert sent");
            earlier = reset_done[3];
            port_reset_message(3);
            check_reset_done(3, earlier);
            respond(r0, R_INSERT, F_CREATED, 4'd14, 8'h66);
            check_answer(k1, A_HIT, 8'h66, "insert result answers the waiting key hit");
            tick(20);
            $sformat(text, "no inserted answer to the reset port (%0d seen)", k_inserted[k0]);
            check(k_inserted[k0] == 0, text);
            event_expect[EV_LOOKUPS] = 1;
            event_expect[EV_PARKED]  = 1;
            event_expect[EV_HELD]    = 1;
            event_expect[EV_INSERTS] = 1;
            event_expect[EV_CREATED] = 1;
            end_case;
        end
    endtask

    // ------------------------------------------------------------------------
    // Bank down
    // ------------------------------------------------------------------------

    task case_bank_down;
        integer earlier;
        integer up_index;
        begin
            begin_case("bank down");
            sweep_start = 1'b1;
            tick(1);
            sweep_start = 1'b0;
            next_request(r0);
            check(r0 >= 0 && op_of(r0) == OP_SWEEP, "sweep start sent");
            key_now(0, 21, k0);
            expect_lookup(k0, r1);
            key_now(1, 21, k1);
            key_now(3, 22, k2);
            park(k2, 4'd1, t0);
            key_now(4, 22, k3);
            key_now(5, 23, k4);
            park(k4, 4'd2, t1);
            key_now(2, 27, k9);
            park(k9, 4'd3, t2);
            request_ready = 1'b0;
            key_now(2, 26, k8);
            tick(5);
            end_of_key(E_INSERT, k9, t2, 8'h27);
            tick(10);
            earlier = sweep_done_count;

            bank_down  = 1'b1;
            tick(1);
            down_since = cycle;
            tick(3);
            request_ready = 1'b1;
            tick(20);
            $sformat(text, "sweep pass counted as finished (%0d pulses, %0d longer than a cycle)",
                     sweep_done_count - earlier, sweep_done_long);
            check(sweep_done_count - earlier == 1 && sweep_done_long == 0, text);
            check_answer(k0, A_UNCLASSIFIED, 8'd0, "owner with a lookup outstanding unclassified");
            check_answer(k1, A_UNCLASSIFIED, 8'd0, "its waiting key unclassified while the bank is down");
            check_answer(k3, A_UNCLASSIFIED, 8'd0, "waiting key of a parked entry unclassified");
            check_answer(k8, A_UNCLASSIFIED, 8'd0, "key whose lookup was held at the link unclassified");
            check_inserted(k9, 1'b0, 8'd0, "insert queued at the bank reset answered inserted, created 0, app 0");
            key_now(2, 24, k5);
            key_now(2, 21, k6);
            check_answer(k5, A_UNCLASSIFIED, 8'd0, "key arriving while down unclassified at once");
            check_answer(k6, A_UNCLASSIFIED, 8'd0, "second key arriving while down unclassified");
            end_of_key(E_INSERT, k2, t0, 8'h07);
            end_of_key(E_RELEASE, k4, t1, 8'd0);
            check_inserted(k2, 1'b0, 8'd0, "insert lost to the bank reset answered inserted, created 0, app 0");
            tick(20);
            $sformat(text, "no request while the bank is down (%0d sent)", requests_while_down);
            check(requests_while_down == 0, text);

            bank_down  = 1'b0;
            down_since = -1;
            epoch      = epoch + 2'd1;
            up_index   = request_count;
            tick(5);
            respond(r1, R_LOOKUP, F_HIT, 4'd0, 8'h44);
            push_response({R_FLOW_END, epoch - 2'd1, 5'd0, 4'd0, 8'h00, 15'd77, 32'hFEEDF00D, 8'h03, 8'h10, 2'd0});
            tick(30);
            check(k_answers[k0] == 1 && k_kind[k0] == A_UNCLASSIFIED, "response of the older epoch discarded");
            check(flow_ends.count == flow_end_base, "flow end of the older epoch discarded");
            n = 0;
            for (m = up_index; m < request_count; m = m + 1)
                if (op_of(m) == OP_INSERT || op_of(m) == OP_CANCEL || epoch_of(m) != epoch)
                    n = n + 1;
            $sformat(text, "no insert, cancel or old-epoch request after the bank came up (%0d)", n);
            check(n == 0, text);
            request_next = request_count;
            key_now(1, 25, k7);
            expect_lookup(k7, r2);
            check(epoch_of(r2) == epoch, "new lookup carries the incremented epoch");
            respond(r2, R_LOOKUP, F_HIT, 4'd0, 8'h25);
            check_answer(k7, A_HIT, 8'h25, "bank up again: lookup answered");
            // the lookup held in the request register is counted when it is
            // loaded, as the earlier manager counted it, and then discarded
            lookup_slack = 1;
            event_range(EV_LOOKUPS, 5, 6);
            event_expect[EV_PARKED]  = 3;
            event_expect[EV_HELD]    = 2;
            event_expect[EV_HITS]    = 1;
            event_expect[EV_STALE]   = 2;
            event_range(EV_SWEEP_PASSES, 0, 1);
            event_range(EV_MISMATCHES, 0, 2);
            event_range(EV_UNEXPECTED, 0, 2);
            end_case;
        end
    endtask

    // ------------------------------------------------------------------------
    // Capacity and back-pressure
    // ------------------------------------------------------------------------

    task case_free_list;
        begin
            begin_case("free list exhaustion");
            for (m = 0; m < ENTRIES; m = m + 1)
                key_now(m % 6, 30 + m, keys_a[m]);
            `WAIT_FOR(request_count >= request_next + ENTRIES, 300)
            tag_mask = 0;
            for (m = 0; m < ENTRIES; m = m + 1)
                tag_mask[tag_of(request_next + m)] = 1'b1;
            n = 0;
            for (m = 0; m < 32; m = m + 1)
                n = n + tag_mask[m];
            $sformat(text, "%0d lookups with distinct tags (%0d sent, %0d distinct tags)", ENTRIES,
                     request_count - request_next, n);
            check(request_count - request_next == ENTRIES && n == ENTRIES, text);
            r0 = request_next;
            request_next = request_count;
            key_now(0, 70, k0);
            tick(50);
            check(k_taken[k0] < 0 && !key_ready, "key_ready low with every entry in use");
            respond(lookup_of(30, r0), R_LOOKUP, F_PARKED, 4'd0, 8'd0);
            check_parked(keys_a[0], tag_of(lookup_of(30, r0)), "first key parked");
            end_of_key(E_RELEASE, keys_a[0], tag_of(lookup_of(30, r0)), 8'd0);
            next_request(r1);
            check(r1 >= 0 && op_of(r1) == OP_CANCEL, "end accepted with the table full: cancel");
            expect_lookup(k0, r2);
            check(k_taken[k0] > 0, "freed entry takes the waiting key");
            for (m = 1; m < ENTRIES; m = m + 1)
                respond(lookup_of(30 + m, r0), R_LOOKUP, 8'h00, 4'd0, 8'd0);
            respond(r2, R_LOOKUP, 8'h00, 4'd0, 8'd0);
            for (m = 1; m < ENTRIES; m = m + 1)
                wait_answer(keys_a[m]);
            wait_answer(k0);
            request_next = request_count;

            key_now(0, 71, k1);
            expect_lookup(k1, r3);
            for (m = 0; m < 32; m = m + 1)
                key_now(1 + m % 5, 71, keys_b[m]);
            key_now(2, 72, k2);
            `WAIT_FOR(k_taken[keys_b[31]] > 0, 2000)
            n = 0;
            for (m = 0; m < 32; m = m + 1)
                if (k_taken[keys_b[m]] > 0)
                    n = n + 1;
            $sformat(text, "32 keys held aside on one entry (%0d taken)", n);
            check(n == 32, text);
            $display("  note  %0s: 32 back-to-back keys of one hash taken over %0d cycles", case_name,
                     k_taken[keys_b[31]] - k_taken[keys_b[0]] + 1);
            tick(50);
            check(k_taken[k2] < 0 && !key_ready, "key_ready low with every waiting slot in use");
            respond(r3, R_LOOKUP, F_HIT, 4'd0, 8'h71);
            for (m = 0; m < 32; m = m + 1)
                wait_answer(keys_b[m]);
            n = 0;
            for (m = 0; m < 32; m = m + 1)
                if (k_answers[keys_b[m]] != 1 || k_kind[keys_b[m]] != A_HIT || k_app[keys_b[m]] != 8'h71)
                    n = n + 1;
            check(n == 0, "32 waiting keys hit");
            expect_lookup(k2, r4);
            respond(r4, R_LOOKUP, 8'h00, 4'd0, 8'd0);
            wait_answer(k2);
            event_expect[EV_LOOKUPS] = ENTRIES + 3;
            event_expect[EV_PARKED]  = 1;
            event_expect[EV_CANCELS] = 1;
            event_expect[EV_HELD]    = 32;
            event_expect[EV_HITS]    = 1;
            end_case;
        end
    endtask

    task case_answer_register_full;
        begin
            begin_case("full answer register of one port");
            answer_ready[1] = 1'b0;
            key_now(1, 80, k0);
            key_now(3, 81, k1);
            expect_lookup(k0, r0);
            expect_lookup(k1, r1);
            respond(r0, R_LOOKUP, F_HIT, 4'd0, 8'h80);
            respond(r1, R_LOOKUP, F_HIT, 4'd0, 8'h81);
            wait_answer(k1);
            $sformat(text, "port 3 answered %0d cycles after its response while port 1 is full (baseline %0d)",
                     k_answer_valid[k1] - response_cycle[(response_read - 1) % QUEUE], baseline);
            check(k_answers[k1] == 1 && k_answer_valid[k1] - response_cycle[(response_read - 1) % QUEUE] <= baseline + 2,
                  text);
            check(answer_valid[1] && k_answers[k0] == 0, "port 1 answer held in its register");

            key_now(5, 84, k2);
            park(k2, 4'd5, t0);
            key_now(0, 83, k3);
            key_now(1, 83, k4);
            key_now(1, 83, k5);
            key_now(4, 83, k6);
            expect_lookup(k3, r2);
            tick(10);
            respond(r2, R_LOOKUP, F_HIT, 4'd0, 8'h83);
            check_answer(k3, A_HIT, 8'h83, "owner hit while port 1 is full");
            key_now(3, 85, k7);
            expect_lookup(k7, r3);
            respond(r3, R_LOOKUP, F_HIT, 4'd0, 8'h85);
            wait_answer(k7);
            $sformat(text, "lookup result of port 3 answered %0d cycles after its response during the stalled walk",
                     k_answer_valid[k7] - response_cycle[(response_read - 1) % QUEUE]);
            check(k_answers[k7] == 1 && k_answer_valid[k7] - response_cycle[(response_read - 1) % QUEUE] <= baseline + 2,
                  text);
            end_of_key(E_INSERT, k2, t0, 8'h84);
            next_request(r4);
            respond(r4, R_INSERT, F_CREATED, 4'd5, 8'h84);
            `WAIT_FOR(k_inserted[k2] > 0, 60)
            $sformat(text, "insert result of port 5 answered %0d cycles after its response during the stalled walk",
                     k_inserted_cycle[k2] - response_cycle[(response_read - 1) % QUEUE]);
            check(k_inserted[k2] == 1 && k_inserted_cycle[k2] - response_cycle[(response_read - 1) % QUEUE] <= baseline + 3,
                  text);
            $sformat(text, "port 1 register still holds its first answer (%h)", answer_data[27 +: 27]);
            check(answer_valid[1] && answer_data[27 +: 27] == {A_HIT, k_data[k0][59:58], k_data[k0][54:47], 5'd0, 8'h80, 1'b0},
                  text);
            answer_ready[1] = 1'b1;
            check_answer(k0, A_HIT, 8'h80, "port 1 answer delivered after ready");
            check_answer(k4, A_HIT, 8'h83, "first waiting key of port 1 hit");
            check_answer(k5, A_HIT, 8'h83, "second waiting key of port 1 hit");
            check_answer(k6, A_HIT, 8'h83, "waiting key of port 4 hit");
            event_expect[EV_LOOKUPS] = 5;
            event_expect[EV_HITS]    = 4;
            event_expect[EV_PARKED]  = 1;
            event_expect[EV_HELD]    = 3;
            event_expect[EV_INSERTS] = 1;
            event_expect[EV_CREATED] = 1;
            end_case;
        end
    endtask

    // Nineteen keys of port 2 wait on one entry while port 4's results flow
    task walk_with_traffic;
        input integer flow;
        input integer stall;
        integer       worst;
        integer       latency;
        begin
            key_now(0, flow, k0);
            for (m = 0; m < 19; m = m + 1)
                key_now(2, flow, keys_a[m]);
            for (m = 0; m < 10; m = m + 1)
                key_now(4, flow + 1 + m, keys_b[m]);
            `WAIT_FOR(request_count >= request_next + 11 && k_taken[keys_b[9]] > 0, 300)
            check(request_count - request_next == 11, "one lookup for the 20 keys of one hash, ten for port 4");
            r0 = lookup_of(flow, request_next);
            r1 = response_write;
            respond(r0, R_LOOKUP, F_HIT, 4'd0, 8'(flow));
            for (m = 0; m < 10; m = m + 1)
                respond(lookup_of(flow + 1 + m, request_next), R_LOOKUP, F_HIT, 4'd0, 8'(flow + 1 + m));
            request_next = request_count;
            if (stall) begin
                `WAIT_FOR(k_answers[keys_a[2]] > 0, 100)
                answer_ready[2] = 1'b0;
                tick(25);
                answer_ready[2] = 1'b1;
            end
            for (m = 0; m < 19; m = m + 1)
                wait_answer(keys_a[m]);
            for (m = 0; m < 10; m = m + 1)
                wait_answer(keys_b[m]);
            n = 0;
            for (m = 0; m < 19; m = m + 1)
                if (k_answers[keys_a[m]] != 1 || k_kind[keys_a[m]] != A_HIT || k_app[keys_a[m]] != 8'(flow))
                    n = n + 1;
            check(n == 0, "19 waiting keys of port 2 hit once each");
            n = 0;
            low = 1 << 30;
            high = 0;
            for (m = 0; m < 19; m = m + 1) begin
                for (found = m + 1; found < 19; found = found + 1)
                    if (k_answer_valid[keys_a[m]] == k_answer_valid[keys_a[found]])
                        n = n + 1;
                if (k_answer_valid[keys_a[m]] < low)  low  = k_answer_valid[keys_a[m]];
                if (k_answer_valid[keys_a[m]] > high) high = k_answer_valid[keys_a[m]];
            end
            check(n == 0, "at most one waiting key answered a cycle");
            span = high - low;
            worst = 0;
            for (m = 0; m < 10; m = m + 1) begin
                latency = k_answer_valid[keys_b[m]] - response_cycle[(r1 + 1 + m) % QUEUE];
                if (latency > worst)
                    worst = latency;
            end
            $sformat(text, "port 4 results answered within %0d cycles of their responses during the walk (baseline %0d)",
                     worst, baseline);
            check(k_answers[keys_b[9]] == 1 && worst <= baseline + 2, text);
            $display("  note  %0s: 19 waiting-key answers spread over %0d cycles%0s", case_name, span + 1,
                     stall ? " with a 25-cycle stall of port 2" : "");
        end
    endtask

    task case_long_walk;
        begin
            begin_case("19 waiting keys of one port while another port's results flow");
            walk_with_traffic(90, 0);
            walk_with_traffic(110, 1);
            event_expect[EV_LOOKUPS] = 22;
            event_expect[EV_HITS]    = 22;
            event_expect[EV_HELD]    = 38;
            end_case;
        end
    endtask

    // ------------------------------------------------------------------------
    // Flow ends, sweeps, stale responses, request order
    // ------------------------------------------------------------------------

    task case_flow_ends;
        reg [65:0] seen;
        begin
            begin_case("flow end responses forwarded");
            flow_ends.accept_percent = 30;
            for (m = 0; m < 3; m = m + 1)
                push_response({R_FLOW_END, epoch, 5'd0, 4'd0, 6'd0, 2'(m), 15'(1000 + m), 32'hC0DE0000 + m,
                               8'(40 + m), 8'(200 + m), 2'(m)});
            `WAIT_FOR(flow_ends.count >= flow_end_base + 3, 200)
            n = 0;
            for (m = 0; m < 3; m = m + 1) begin
                seen = flow_ends.log_data[(flow_end_base + m) % 1024];
                if (seen !== {1'(BANK), 15'(1000 + m), 32'hC0DE0000 + m, 8'(40 + m), 8'(200 + m), 2'(m)}) begin
                    n = n + 1;
                    $display("%0t   error in %0s: flow end %h", $time, case_name, seen);
                end
            end
            $sformat(text, "three flow ends offered in order with bank %0d and the response fields", BANK);
            check(flow_ends.count == flow_end_base + 3 && n == 0, text);
            flow_ends.accept_percent = 100;
            event_expect[EV_SWEEP_DELETES] = 1;
            event_expect[EV_EXPIRIES]      = 1;
            event_expect[EV_EVICTIONS]     = 1;
            end_case;
        end
    endtask

    task case_sweep;
        integer earlier;
        reg [84:0] request;
        begin
            begin_case("sweep start and sweep done");
            now   = 8'h50;
            theta = 8'h07;
            earlier = sweep_done_count;
            sweep_start = 1'b1;
            tick(1);
            sweep_start = 1'b0;
            next_request(r0);
            request = request_log[r0 % 4096];
            $sformat(text, "sweep start request %h: op 3, epoch %0d, now 50, theta 07", request, epoch);
            check(r0 >= 0 && request[84:82] == OP_SWEEP && request[81:80] == epoch && request[15:8] == 8'h50
                  && request[7:0] == 8'h07, text);
            tick(10);
            check(sweep_done_count == earlier, "no sweep done before the response");
            push_response({R_SWEEP_DONE, epoch, 5'd0, 4'd0, 8'd0, 15'd0, 32'd0, 8'd0, 8'd0, 2'd0});
            tick(10);
            $sformat(text, "sweep done pulsed %0d times, %0d longer than a cycle", sweep_done_count - earlier,
                     sweep_done_long);
            check(sweep_done_count - earlier == 1 && sweep_done_long == 0, text);
            event_expect[EV_SWEEP_PASSES] = 1;
            end_case;
            now   = 8'd0;
            theta = 8'd6;
        end
    endtask

    task case_stale_response;
        begin
            begin_case("stale responses");
            key_now(0, 120, k0);
            expect_lookup(k0, r0);
            push_response({R_LOOKUP, epoch + 2'd2, tag_of(r0), 4'd0, F_HIT, flow_bucket(120), flow_signature(120),
                           8'h99, 8'd0, 2'd0});
            push_response({R_INSERT, epoch + 2'd1, tag_of(r0), 4'd0, F_CREATED, flow_bucket(120), flow_signature(120),
                           8'h99, 8'd0, 2'd0});
            tick(30);
            check(k_answers[k0] == 0, "responses of another epoch give no answer");
            respond(r0, R_LOOKUP, F_HIT, 4'd0, 8'h98);
            check_answer(k0, A_HIT, 8'h98, "current epoch response answered");
            event_expect[EV_LOOKUPS] = 1;
            event_expect[EV_HITS]    = 1;
            event_expect[EV_STALE]   = 2;
            end_case;
        end
    endtask

    task case_request_order;
        begin
            begin_case("request priority");
            key_now(0, 100, k0);
            park(k0, 4'd3, t0);
            request_ready = 1'b0;
            key_now(1, 101, k1);
            tick(10);
            sweep_start = 1'b1;
            tick(1);
            sweep_start = 1'b0;
            key_now(2, 102, k2);
            end_of_key(E_INSERT, k0, t0, 8'h77);
            key_now(3, 103, k3);
            tick(30);
            request_ready = 1'b1;
            `WAIT_FOR(request_count >= request_next + 5, 100)
            $sformat(text, "requests after the held one: ops %0d %0d %0d %0d, expected 1 0 0 3",
                     op_of(request_next + 1), op_of(request_next + 2), op_of(request_next + 3),
                     op_of(request_next + 4));
            check(request_count >= request_next + 5 && op_of(request_next) == OP_LOOKUP
                  && op_of(request_next + 1) == OP_INSERT && op_of(request_next + 2) == OP_LOOKUP
                  && op_of(request_next + 3) == OP_LOOKUP && op_of(request_next + 4) == OP_SWEEP, text);
            for (m = 0; m < 5 && m < request_count - request_next; m = m + 1)
                case (op_of(request_next + m))
                    OP_LOOKUP: respond(request_next + m, R_LOOKUP, 8'h00, 4'd0, 8'd0);
                    OP_INSERT: respond(request_next + m, R_INSERT, 8'h00, 4'd3, 8'h77);
                    OP_SWEEP:  push_response({R_SWEEP_DONE, epoch, 5'd0, 4'd0, 8'd0, 15'd0, 32'd0, 8'd0, 8'd0, 2'd0});
                    default: ;
                endcase
            request_next = request_count;
            check_inserted(k0, 1'b0, 8'h77, "insert answered");
            check_answer(k1, A_UNCLASSIFIED, 8'd0, "held lookup answered");
            check_answer(k3, A_UNCLASSIFIED, 8'd0, "later lookup answered");
            event_expect[EV_LOOKUPS]      = 4;
            event_expect[EV_PARKED]       = 1;
            event_expect[EV_INSERTS]      = 1;
            event_expect[EV_EXISTING]     = 1;
            event_expect[EV_SWEEP_PASSES] = 1;
            end_case;
        end
    endtask


    // ------------------------------------------------------------------------
    // Random traffic against a bank model
    // ------------------------------------------------------------------------

    localparam FLOWS      = 12;
    localparam FIRST_FLOW = 200;
    localparam PLANS      = 256;

    reg  [7:0] flow_app   [0:FLOWS-1];
    reg        flow_table [0:FLOWS-1];
    integer    flow_busy  [0:FLOWS-1];
    integer    image_flow [0:15];
    integer    model_errors = 0;
    integer    model_served = 0;
    integer    model_due    = 0;
    reg        random_mode  = 1'b0;
    reg        stimulus     = 1'b0;
    integer    keys_left    = 0;
    integer    random_first = 0;
    integer    insert_ends  [0:KEYS-1];

    // delayed responses of the bank model
    reg  [86:0] delayed_word [0:PLANS-1];
    integer     delayed_flow [0:PLANS-1];
    integer     delayed_due  [0:PLANS-1];
    integer     delayed_write = 0, delayed_read = 0;

    // ends the ports will send
    reg         plan_used [0:PLANS-1];
    integer     plan_key  [0:PLANS-1];
    integer     plan_due  [0:PLANS-1];
    reg         plan_insert [0:PLANS-1];

    integer model_hits = 0, model_parked = 0, model_full = 0, model_initializing = 0, model_created = 0,
            model_existing = 0, model_sweeps = 0, model_deletes = 0, model_expiries = 0, model_evictions = 0;

    initial
        for (i = 0; i < PLANS; i = i + 1)
            plan_used[i] = 1'b0;

    task model_error;
        input [8*120-1:0] what;
        begin
            if (model_errors < 12)
                $display("%0t   error in %0s: bank model: %0s", $time, case_name, what);
            model_errors = model_errors + 1;
        end
    endtask

    function integer flow_of;
        input [46:0] hash;
        integer      f;
        begin
            flow_of = -1;
            for (f = 0; f < FLOWS; f = f + 1)
                if (hash == {flow_bucket(FIRST_FLOW + f), flow_signature(FIRST_FLOW + f)})
                    flow_of = f;
        end
    endfunction

    task delay_response;
        input [86:0]  word;
        input integer flow;
        begin
            model_due = model_due > cycle + 2 + $urandom % 12 ? model_due : cycle + 2 + $urandom % 12;
            delayed_word[delayed_write % PLANS] = word;
            delayed_flow[delayed_write % PLANS] = flow;
            delayed_due[delayed_write % PLANS]  = model_due;
            delayed_write = delayed_write + 1;
        end
    endtask

    // A flow's entry ends when the response that ends it reaches the front
    task response_hook;
        input integer flow;
        begin
            if (flow >= 0)
                flow_busy[flow] = 0;
        end
    endtask

    // A parked owner ends its entry after a while, with an insert or a release
    task answer_hook;
        input integer k;
        integer       p;
        integer       found;
        begin
            if (random_mode && k_kind[k] == A_PARKED && k >= random_first) begin
                found = -1;
                for (p = 0; p < PLANS && found < 0; p = p + 1)
                    if (!plan_used[p])
                        found = p;
                plan_used[found]   = 1'b1;
                plan_key[found]    = k;
                plan_due[found]    = cycle + 2 + $urandom % 30;
                plan_insert[found] = ($urandom % 100) < 60;
            end
        end
    endtask

    // The bank serves each request as it is logged
    task model_serve;
        input integer r;
        reg   [84:0]  request;
        integer       flow;
        integer       image;
        integer       m2;
        begin
            request = request_log[r % 4096];
            flow = flow_of(request[70:24]);
            case (request[84:82])
                OP_LOOKUP: begin
                    if (flow < 0)
                        model_error("lookup of an unknown hash");
                    else if (flow_busy[flow]) begin
                        $sformat(text, "second lookup of flow %0d while its entry is in progress", flow);
                        model_error(text);
                    end else begin
                        flow_busy[flow] = 1;
                        image = -1;
                        // six images, so that the pending table fills at times
                        for (m2 = 0; m2 < 6; m2 = m2 + 1)
                            if (image_flow[m2] < 0 && image < 0)
                                image = m2;
                        if (flow_table[flow]) begin
                            model_hits = model_hits + 1;
                            delay_response({R_LOOKUP, request[81:80], request[79:75], 4'd0, F_HIT, request[70:24],
                                            flow_app[flow], 8'd0, 2'd0}, flow);
                        end else if (($urandom % 100) < 5) begin
                            model_initializing = model_initializing + 1;
                            delay_response({R_LOOKUP, request[81:80], request[79:75], 4'd0, F_INITIALIZING,
                                            request[70:24], 8'd0, 8'd0, 2'd0}, flow);
                        end else if (image < 0) begin
                            model_full = model_full + 1;
                            delay_response({R_LOOKUP, request[81:80], request[79:75], 4'd0, F_FULL, request[70:24],
                                            8'd0, 8'd0, 2'd0}, flow);
                        end else begin
                            model_parked = model_parked + 1;
                            image_flow[image] = flow;
                            delay_response({R_LOOKUP, request[81:80], request[79:75], 4'(image), F_PARKED,
                                            request[70:24], 8'd0, 8'd0, 2'd0}, -1);
                        end
                    end
                end
                OP_INSERT: begin
                    image = request[74:71];
                    if (image_flow[image] < 0)
                        model_error("insert of a pending image that is not parked");
                    else begin
                        flow = image_flow[image];
                        if (request[55:24] != flow_signature(FIRST_FLOW + flow) || request[23:16] != flow_app[flow])
                            model_error("insert signature or app differs from the parked flow");
                        image_flow[image] = -1;
                        if (flow_table[flow])
                            model_existing = model_existing + 1;
                        else
                            model_created = model_created + 1;
                        delay_response({R_INSERT, request[81:80], request[79:75], 4'(image),
                                        7'd0, !flow_table[flow], flow_bucket(FIRST_FLOW + flow),
                                        flow_signature(FIRST_FLOW + flow), request[23:16], now, 2'd0}, flow);
                        flow_table[flow] = 1'b1;
                    end
                end
                OP_CANCEL: begin
                    image = request[74:71];
                    if (image_flow[image] < 0)
                        model_error("cancel of a pending image that is not parked");
                    else begin
                        flow_busy[image_flow[image]] = 0;
                        image_flow[image] = -1;
                    end
                end
                default: begin
                    model_sweeps = model_sweeps + 1;
                    delay_response({R_SWEEP_DONE, request[81:80], 5'd0, 4'd0, 8'd0, 15'd0, 32'd0, 8'd0, 8'd0, 2'd0}, -1);
                end
            endcase
        end
    endtask

    integer model_port, model_flow, model_reason, p;

    always @(negedge core_clk)
        if (random_mode) begin
            while (model_served < request_count) begin
                model_serve(model_served);
                model_served = model_served + 1;
            end
            while (delayed_read != delayed_write && delayed_due[delayed_read % PLANS] <= cycle) begin
                push_response(delayed_word[delayed_read % PLANS]);
                response_flow[(response_write - 1) % QUEUE] = delayed_flow[delayed_read % PLANS];
                delayed_read = delayed_read + 1;
            end

            // sweeps, flow ends and table ageing
            sweep_start = stimulus && ($urandom % 1000) < 3;
            if (stimulus && ($urandom % 1000) < 5) begin
                model_reason = $urandom % 3;
                model_deletes   = model_deletes + (model_reason == 0);
                model_expiries  = model_expiries + (model_reason == 1);
                model_evictions = model_evictions + (model_reason == 2);
                delay_response({R_FLOW_END, epoch, 5'd0, 4'd0, 6'd0, 2'(model_reason), 15'($urandom), $urandom,
                                8'($urandom), 8'($urandom), 2'd0}, -1);
            end
            if (stimulus && ($urandom % 100) < 4)
                flow_table[$urandom % FLOWS] = 1'b0;
            if (stimulus && ($urandom % 100) < 1)
                flow_table[$urandom % FLOWS] = 1'b1;

            // keys of the six ports
            if (stimulus && keys_left > 0 && key_write - key_read < 4 && ($urandom % 100) < 40) begin
                model_port = $urandom % PORTS;
                model_flow = $urandom % FLOWS;
                key_now(model_port, FIRST_FLOW + model_flow, k0);
                insert_ends[k0] = 0;
                keys_left = keys_left - 1;
            end

            // ends that are due
            for (p = 0; p < PLANS; p = p + 1)
                if (plan_used[p] && plan_due[p] <= cycle) begin
                    plan_used[p] = 1'b0;
                    model_flow = flow_of(k_data[plan_key[p]][46:0]);
                    if (plan_insert[p]) begin
                        insert_ends[plan_key[p]] = insert_ends[plan_key[p]] + 1;
                        end_of_key(E_INSERT, plan_key[p], k_tag[plan_key[p]], flow_app[model_flow]);
                    end else
                        end_of_key(E_RELEASE, plan_key[p], k_tag[plan_key[p]], 8'd0);
                end

            request_ready = ($urandom % 100) < 70;
            for (p = 0; p < PORTS; p = p + 1)
                answer_ready[p] = ($urandom % 100) < 60;
            flow_ends.accept_percent = 50;
        end

    task case_random;
        integer   f;
        integer   bad_answers, bad_inserted, bad_apps, open_plans, busy, images;
        begin
            begin_case("random traffic against a bank model");
            for (f = 0; f < FLOWS; f = f + 1) begin
                flow_app[f]   = 8'(1 + f * 19);
                flow_table[f] = 1'b0;
                flow_busy[f]  = 0;
            end
            for (f = 0; f < 16; f = f + 1)
                image_flow[f] = -1;
            model_errors = 0;
            model_deletes = 0;
            model_expiries = 0;
            model_evictions = 0;
            model_served = request_count;
            random_first = key_count;
            keys_left    = 1500;
            random_mode  = 1'b1;
            stimulus     = 1'b1;
            `WAIT_FOR(keys_left == 0, 200000)

            // no new stimulus while the model finishes what is in flight
            stimulus = 1'b0;
            tick(200);
            `WAIT_FOR(delayed_read == delayed_write, 2000)
            open_plans = 0;
            for (p = 0; p < PLANS; p = p + 1)
                open_plans = open_plans + plan_used[p];
            `WAIT_FOR(open_plans == 0 && delayed_read == delayed_write && quiet(0), 2000)
            tick(100);
            random_mode = 1'b0;
            sweep_start = 1'b0;
            request_ready = 1'b1;
            answer_ready  = 6'b111111;
            flow_ends.accept_percent = 100;
            tick(50);

            bad_answers = 0;
            bad_inserted = 0;
            bad_apps = 0;
            for (f = random_first; f < key_count; f = f + 1) begin
                if (k_answers[f] != 1)
                    bad_answers = bad_answers + 1;
                if (k_inserted[f] != insert_ends[f])
                    bad_inserted = bad_inserted + 1;
                if (k_answers[f] == 1 && k_kind[f] == A_HIT && k_app[f] != flow_app[flow_of(k_data[f][46:0])])
                    bad_apps = bad_apps + 1;
                if (k_inserted[f] == 1 && k_inserted_app[f] != flow_app[flow_of(k_data[f][46:0])])
                    bad_apps = bad_apps + 1;
            end
            busy = 0;
            for (f = 0; f < FLOWS; f = f + 1)
                busy = busy + (flow_busy[f] != 0);
            images = 0;
            for (f = 0; f < 16; f = f + 1)
                images = images + (image_flow[f] >= 0);
            $sformat(text, "%0d keys: each answered exactly once (%0d not)", key_count - random_first, bad_answers);
            check(bad_answers == 0, text);
            $sformat(text, "each insert end answered inserted exactly once (%0d not)", bad_inserted);
            check(bad_inserted == 0, text);
            $sformat(text, "hits and inserted answers carry the flow's application (%0d not)", bad_apps);
            check(bad_apps == 0, text);
            $sformat(text, "bank model saw legal requests only (%0d errors)", model_errors);
            check(model_errors == 0, text);
            $sformat(text, "every entry ended and every parked image freed (%0d flows busy, %0d images)", busy, images);
            check(busy == 0 && images == 0, text);
            $sformat(text, "every flow-end response offered as a flow end (%0d responses, %0d offers)",
                     model_deletes + model_expiries + model_evictions, flow_ends.count - flow_end_base);
            check(flow_ends.count - flow_end_base == model_deletes + model_expiries + model_evictions, text);
            $display("  note  %0s: %0d hits, %0d parked, %0d full, %0d initializing, %0d created, %0d existing",
                     case_name, model_hits, model_parked, model_full, model_initializing, model_created,
                     model_existing);

            event_expect[EV_HITS]          = model_hits;
            event_expect[EV_PARKED]        = model_parked;
            event_expect[EV_FULL]          = model_full;
            event_expect[EV_INITIALIZING]  = model_initializing;
            event_expect[EV_CREATED]       = model_created;
            event_expect[EV_EXISTING]      = model_existing;
            event_expect[EV_SWEEP_PASSES]  = model_sweeps;
            event_expect[EV_SWEEP_DELETES] = model_deletes;
            event_expect[EV_EXPIRIES]      = model_expiries;
            event_expect[EV_EVICTIONS]     = model_evictions;
            event_range(EV_LOOKUPS, 1, 100000);
            event_range(EV_HELD, 0, 100000);
            event_range(EV_HAND_OVERS, 0, 100000);
            event_range(EV_INSERTS, 0, 100000);
            event_range(EV_CANCELS, 0, 100000);
            end_case;

            // every entry is free again
            begin_case("entries free after random traffic");
            for (m = 0; m < ENTRIES; m = m + 1)
                key_now(m % 6, 300 + m, keys_a[m]);
            `WAIT_FOR(request_count >= request_next + ENTRIES, 300)
            $sformat(text, "%0d new hashes looked up at once (%0d lookups)", ENTRIES, request_count - request_next);
            check(request_count - request_next == ENTRIES, text);
            for (m = 0; m < ENTRIES; m = m + 1)
                respond(lookup_of(300 + m, request_next), R_LOOKUP, 8'h00, 4'd0, 8'd0);
            request_next = request_count;
            event_expect[EV_LOOKUPS] = ENTRIES;
            end_case;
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

    task run_cases;
        begin
            if (selected("key to lookup request"))                       case_lookup_request;
            if (selected("waiting keys answered on a hit"))              case_waiting_hit;
            if (selected("parked owner, insert and waiting key"))        case_insert;
            if (selected("release hands the entry over"))                case_hand_over;
            if (selected("unclassified result with waiting keys"))       case_unclassified_waiters;
            if (selected("owner mismatch"))                              case_owner_mismatch;
            if (selected("port reset: waiting keys dropped, parked entries ended")) case_port_reset_parked;
            if (selected("port reset: orphaned lookups"))                case_port_reset_orphans;
            if (selected("port reset with an insert outstanding"))       case_port_reset_insert;
            if (selected("free list exhaustion"))                        case_free_list;
            if (selected("full answer register of one port"))            case_answer_register_full;
            if (selected("19 waiting keys of one port while another port's results flow")) case_long_walk;
            if (selected("flow end responses forwarded"))                case_flow_ends;
            if (selected("sweep start and sweep done"))                  case_sweep;
            if (selected("stale responses"))                             case_stale_response;
            if (selected("request priority"))                            case_request_order;
            if (selected("random traffic against a bank model"))         case_random;
            if (selected("bank down"))                                   case_bank_down;
        end
    endtask
