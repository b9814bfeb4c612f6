// ============================================================================
// tb_bank_front.v  Self-checking testbench of the bank front
// ============================================================================

`timescale 1ns / 1ps

module tb_bank_front;

    parameter BANK        = 1;
    parameter BUCKET_BITS = 15;
    parameter SEED        = 1;

    localparam PORTS = 6;
    localparam KEYS  = 2048;
    localparam QUEUE = 512;

    localparam [2:0] A_HIT = 3'd0, A_PARKED = 3'd1, A_UNCLASSIFIED = 3'd2, A_INSERTED = 3'd3,
                     A_RESET_DONE = 3'd4;
    localparam [1:0] E_INSERT = 2'd0, E_RELEASE = 2'd1, E_RESET = 2'd2;
    localparam [2:0] OP_LOOKUP = 3'd0, OP_INSERT = 3'd1, OP_CANCEL = 3'd2, OP_SWEEP = 3'd3;
    localparam [2:0] R_LOOKUP = 3'd0, R_INSERT = 3'd1, R_FLOW_END = 3'd2, R_SWEEP_DONE = 3'd3;
    localparam [7:0] F_HIT = 8'h01, F_PARKED = 8'h02, F_FULL = 8'h04, F_INITIALIZING = 8'h08,
                     F_CREATED = 8'h01, F_PARITY = 8'h20;

    localparam EV_LOOKUPS = 0, EV_HITS = 1, EV_PARKED = 2, EV_FULL = 3, EV_INITIALIZING = 4,
               EV_CREATED = 5, EV_EXISTING = 6, EV_EVICTIONS = 7, EV_EXPIRIES = 8,
               EV_SWEEP_DELETES = 9, EV_PARITY = 10, EV_HELD = 11, EV_STALE = 12,
               EV_SWEEP_PASSES = 13, EV_UNEXPECTED = 14, EV_INSERTS = 15, EV_CANCELS = 16,
               EV_HAND_OVERS = 17, EV_MISMATCHES = 18, EV_STALE_KEYS = 19, EVENTS = 20;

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
    reg  [59:0]  key_data = 0;
    reg          end_valid = 1'b0;
    wire         end_ready;
    reg  [27:0]  end_data = 0;
    wire [5:0]   answer_valid;
    reg  [5:0]   answer_ready = 6'b111111;
    wire [161:0] answer_data;
    wire         request_valid;
    reg          request_ready = 1'b1;
    wire [84:0]  request_data;
    reg          response_valid = 1'b0;
    wire         response_ready;
    reg  [86:0]  response_data = 0;
    reg          bank_down = 1'b0;
    reg  [7:0]   now = 8'd0;
    reg  [7:0]   theta = 8'd6;
    reg          sweep_start = 1'b0;
    wire         sweep_done;
    wire         flow_end_valid;
    wire         flow_end_taken;
    wire [65:0]  flow_end_data;
    wire [19:0]  events;

    bank_front #(.BANK(BANK), .BUCKET_BITS(BUCKET_BITS)) dut (
        .core_clk (core_clk), .core_reset (core_reset),
        .key_valid (key_valid), .key_ready (key_ready), .key_data (key_data),
        .end_valid (end_valid), .end_ready (end_ready), .end_data (end_data),
        .answer_valid (answer_valid), .answer_ready (answer_ready), .answer_data (answer_data),
        .request_valid (request_valid), .request_ready (request_ready), .request_data (request_data),
        .response_valid (response_valid), .response_ready (response_ready), .response_data (response_data),
        .bank_down (bank_down),
        .now (now), .theta (theta), .sweep_start (sweep_start), .sweep_done (sweep_done),
        .flow_end_valid (flow_end_valid), .flow_end_taken (flow_end_taken), .flow_end_data (flow_end_data),
        .events (events));

    offer_sink #(.WIDTH(66)) flow_ends (.clk (core_clk), .valid (flow_end_valid), .data (flow_end_data),
                                        .taken (flow_end_taken));

    // ------------------------------------------------------------------------
    // Checks and cases
    // ------------------------------------------------------------------------

    integer         checks_run    = 0;
    integer         checks_failed = 0;
    integer         cases_passed  = 0;
    integer         cases_failed  = 0;
    integer         case_failures = 0;
    integer         protocol_errors = 0;
    reg [8*64-1:0]  case_name = "reset";
    reg [8*64-1:0]  only_case;
    reg [8*200-1:0] text;

    task check;
        input             ok;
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

    task protocol_error;
        input [8*120-1:0] what;
        begin
            if (protocol_errors < 20)
                $display("%0t   protocol in %0s: %0s", $time, case_name, what);
            protocol_errors = protocol_errors + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Edge monitor
    // ------------------------------------------------------------------------

    integer   cycle = 0;
    time      last_edge = 0;
    reg       edge_check = 1'b0;
    reg       link_check = 1'b0;
    integer   event_count [0:EVENTS-1];
    reg       key_fire, end_fire, request_fire, response_fire;
    reg [5:0] answer_fire;
    reg [84:0]  request_fired;
    reg [161:0] answer_fired;
    reg       request_pending = 1'b0;
    reg [84:0] request_held;
    reg [5:0] answer_pending = 6'd0;
    reg [161:0] answer_held;
    integer   sweep_done_count = 0;
    integer   sweep_done_long  = 0;
    reg       sweep_done_last  = 1'b0;
    integer   end_refused = 0;
    integer   request_start = 0;
    integer   answer_start [0:PORTS-1];

    initial begin
        for (i = 0; i < EVENTS; i = i + 1)
            event_count[i] = 0;
        for (i = 0; i < PORTS; i = i + 1)
            answer_start[i] = 0;
    end

    always @(posedge core_clk) begin
        cycle         = cycle + 1;
        last_edge     = $time;
        key_fire      = key_valid && key_ready;
        end_fire      = end_valid && end_ready;
        request_fire  = request_valid && request_ready;
        response_fire = response_valid && response_ready;
        answer_fire   = answer_valid & answer_ready;
        request_fired = request_data;
        answer_fired  = answer_data;

        if (!core_reset) begin
            for (i = 0; i < EVENTS; i = i + 1)
                if (events[i] === 1'b1)
                    event_count[i] = event_count[i] + 1;
            if (sweep_done === 1'b1)
                sweep_done_count = sweep_done_count + 1;
            if (sweep_done === 1'b1 && sweep_done_last)
                sweep_done_long = sweep_done_long + 1;
            sweep_done_last = sweep_done === 1'b1;
            if (link_check && end_ready !== 1'b1)
                end_refused = end_refused + 1;
        end

        // ready links: valid and data hold until the transfer, except that
        // the request link is reset while the bank is down
        if (link_check && request_pending && !bank_down && (!request_valid || request_data !== request_held))
            protocol_error("request changed or dropped before it was taken");
        if (request_valid && !request_pending)
            request_start = cycle;
        request_pending = request_valid && !request_ready;
        request_held    = request_data;
        for (i = 0; i < PORTS; i = i + 1) begin
            if (link_check && answer_pending[i]
                && (!answer_valid[i] || answer_data[27*i +: 27] !== answer_held[27*i +: 27])) begin
                $sformat(text, "answer of port %0d changed or dropped before it was taken", i);
                protocol_error(text);
            end
            if (answer_valid[i] && !answer_pending[i])
                answer_start[i] = cycle;
        end
        answer_pending = answer_valid & ~answer_ready;
        answer_held    = answer_data;
    end

    task between_edges;
        input [8*40-1:0] what;
        begin
            if (edge_check && $time != last_edge)
                protocol_error({what, " changed between clock edges"});
        end
    endtask

    always @(key_ready or end_ready or response_ready)        between_edges("ready output");
    always @(answer_valid or answer_data)                     between_edges("answer");
    always @(request_valid or request_data)                   between_edges("request");
    always @(flow_end_valid or flow_end_data)                 between_edges("flow-end offer");
    always @(sweep_done or events)                            between_edges("pulse output");

    // ------------------------------------------------------------------------
    // Keys and flows
    // ------------------------------------------------------------------------

    integer     key_count = 0;
    reg  [59:0] k_data          [0:KEYS-1];
    integer     k_valid         [0:KEYS-1];
    integer     k_taken         [0:KEYS-1];
    integer     k_answers       [0:KEYS-1];
    reg  [2:0]  k_kind          [0:KEYS-1];
    reg  [7:0]  k_app           [0:KEYS-1];
    reg  [4:0]  k_tag           [0:KEYS-1];
    integer     k_answer_valid  [0:KEYS-1];
    integer     k_answer_cycle  [0:KEYS-1];
    integer     k_inserted      [0:KEYS-1];
    reg         k_created       [0:KEYS-1];
    reg  [7:0]  k_inserted_app  [0:KEYS-1];
    integer     k_inserted_cycle[0:KEYS-1];
    integer     reset_done      [0:PORTS-1];
    reg  [1:0]  reset_done_gen  [0:PORTS-1];
    integer     reset_done_cycle[0:PORTS-1];
    integer     stray_answers = 0;

    initial
        for (i = 0; i < PORTS; i = i + 1) begin
            reset_done[i] = 0;
            reset_done_cycle[i] = -1;
        end

    function [14:0] flow_bucket;
        input integer flow;
        begin
            flow_bucket = 15'(flow * 977 + 3);
        end
    endfunction

    function [31:0] flow_signature;
        input integer flow;
        begin
            flow_signature = 32'h5EED0000 + flow * 7919;
        end
    endfunction

    function integer key_of;
        input integer port;
        input [1:0]   gen;
        input [7:0]   seq;
        integer       k;
        begin
            key_of = -1;
            for (k = key_count - 1; k >= 0 && key_of < 0; k = k - 1)
                if (k_data[k][59:47] == {gen, 3'(port), seq})
                    key_of = k;
        end
    endfunction

    task answer_taken;
        input integer port;
        reg   [26:0]  word;
        integer       k;
        begin
            word = answer_fired[27*port +: 27];
            if (word[26:24] == A_RESET_DONE) begin
                reset_done[port]       = reset_done[port] + 1;
                reset_done_gen[port]   = word[23:22];
                reset_done_cycle[port] = cycle;
                if (word[21:0] !== 22'd0)
                    protocol_error("reset done answer with seq, tag or app not zero");
            end else begin
                k = key_of(port, word[23:22], word[21:14]);
                if (k < 0) begin
                    stray_answers = stray_answers + 1;
                    $display("%0t   error in %0s: answer %h to port %0d matches no key", $time, case_name,
                             word, port);
                end else if (word[26:24] == A_INSERTED) begin
                    k_inserted[k]       = k_inserted[k] + 1;
                    k_created[k]        = word[0];
                    k_inserted_app[k]   = word[8:1];
                    k_inserted_cycle[k] = cycle;
                end else begin
                    k_answers[k]      = k_answers[k] + 1;
                    k_kind[k]         = word[26:24];
                    k_app[k]          = word[8:1];
                    k_tag[k]          = word[13:9];
                    k_answer_valid[k] = answer_start[port];
                    k_answer_cycle[k] = cycle;
                    answer_hook(k);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sources: keys, ends, responses
    // ------------------------------------------------------------------------

    reg  [59:0] key_queue  [0:QUEUE-1];
    integer     key_id     [0:QUEUE-1];
    integer     key_write = 0, key_read = 0;
    reg  [27:0] end_queue  [0:QUEUE-1];
    integer     end_write = 0, end_read = 0;
    reg  [86:0] response_queue [0:QUEUE-1];
    integer     response_flow  [0:QUEUE-1];
    integer     response_write = 0, response_read = 0;
    integer     response_cycle [0:QUEUE-1];
    integer     response_count = 0;
    integer     current_key = -1;

    task send_key;
        input integer  port;
        input [1:0]    gen;
        input [7:0]    seq;
        input integer  flow;
        output integer k;
        begin
            k = key_count;
            key_count = key_count + 1;
            k_data[k]    = {gen, 3'(port), seq, flow_bucket(flow), flow_signature(flow)};
            k_valid[k]   = -1;  k_taken[k] = -1;  k_answers[k] = 0;  k_kind[k] = 0;  k_app[k] = 0;
            k_tag[k]     = 0;   k_answer_valid[k] = -1;  k_answer_cycle[k] = -1;
            k_inserted[k] = 0;  k_created[k] = 0;  k_inserted_app[k] = 0;  k_inserted_cycle[k] = -1;
            key_queue[key_write % QUEUE] = k_data[k];
            key_id[key_write % QUEUE]    = k;
            key_write = key_write + 1;
        end
    endtask

    task send_end;
        input [1:0]   kind;
        input [1:0]   gen;
        input integer port;
        input [7:0]   seq;
        input [4:0]   tag;
        input [7:0]   app;
        begin
            end_queue[end_write % QUEUE] = {kind, gen, 3'(port), seq, tag, app};
            end_write = end_write + 1;
        end
    endtask

    // End of the key's own frame
    task end_of_key;
        input [1:0]   kind;
        input integer k;
        input [4:0]   tag;
        input [7:0]   app;
        begin
            send_end(kind, k_data[k][59:58], k_data[k][57:55], k_data[k][54:47], tag, app);
        end
    endtask

    task push_response;
        input [86:0] word;
        begin
            response_queue[response_write % QUEUE] = word;
            response_flow[response_write % QUEUE]  = -1;
            response_write = response_write + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    reg  [84:0] request_log   [0:4095];
    integer     request_cycle [0:4095];
    integer     request_first [0:4095];
    integer     request_count = 0;
    integer     request_next  = 0;
    integer     requests_while_down = 0;
    integer     down_since = -1;

    // Response to a logged request, fields taken from it
    task respond;
        input integer index;
        input [2:0]   kind;
        input [7:0]   flags;
        input [3:0]   pending;
        input [7:0]   app;
        reg   [84:0]  request;
        begin
            request = request_log[index % 4096];
            push_response({kind, request[81:80], request[79:75], pending, flags, request[70:56],
                           request[55:24], app, 8'd0, 2'd0});
        end
    endtask

    // ------------------------------------------------------------------------
    // Drivers
    // ------------------------------------------------------------------------

    always @(negedge core_clk) begin
        if (key_fire) begin
            k_taken[current_key] = cycle;
            key_valid = 1'b0;
            key_read  = key_read + 1;
        end
        if (end_fire) begin
            end_valid = 1'b0;
            end_read  = end_read + 1;
        end
        if (response_fire) begin
            response_cycle[response_read % QUEUE] = cycle;
            response_hook(response_flow[response_read % QUEUE]);
            response_count = response_count + 1;
            response_valid = 1'b0;
            response_read  = response_read + 1;
        end
        if (request_fire) begin
            request_log[request_count % 4096]   = request_fired;
            request_cycle[request_count % 4096] = cycle;
            request_first[request_count % 4096] = request_start;
            request_count = request_count + 1;
            if (down_since >= 0 && cycle > down_since + 2)
                requests_while_down = requests_while_down + 1;
        end
        for (i = 0; i < PORTS; i = i + 1)
            if (answer_fire[i])
                answer_taken(i);

        if (!key_valid && key_read != key_write) begin
            current_key = key_id[key_read % QUEUE];
            key_data    = key_queue[key_read % QUEUE];
            key_valid   = 1'b1;
            k_valid[current_key] = cycle + 1;
        end
        if (!end_valid && end_read != end_write) begin
            end_data  = end_queue[end_read % QUEUE];
            end_valid = 1'b1;
        end
        if (!response_valid && response_read != response_write) begin
            response_data  = response_queue[response_read % QUEUE];
            response_valid = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Case framing
    // ------------------------------------------------------------------------

    integer event_base   [0:EVENTS-1];
    integer event_expect [0:EVENTS-1];
    integer event_low    [0:EVENTS-1];
    integer event_high   [0:EVENTS-1];
    integer protocol_base;
    integer stray_base;
    integer request_base;
    integer end_refused_base;
    integer flow_end_base;
    integer lookup_slack;
    integer waited;

    task tick;
        input integer count;
        begin
            repeat (count) @(negedge core_clk);
            #1;
        end
    endtask

    `define WAIT_FOR(condition, limit) \
        begin \
            waited = 0; \
            while (!(condition) && waited < (limit)) begin \
                tick(1); \
                waited = waited + 1; \
            end \
        end

    integer case_start = 0;
    integer case_limit = 40000;

    task begin_case;
        input [8*64-1:0] name;
        integer          e;
        begin
            tick(1);
            case_name     = name;
            case_failures = 0;
            for (e = 0; e < EVENTS; e = e + 1) begin
                event_base[e]   = event_count[e];
                event_expect[e] = 0;
                event_low[e]    = -1;
                event_high[e]   = -1;
            end
            protocol_base    = protocol_errors + flow_ends.protocol_errors;
            stray_base       = stray_answers;
            request_base     = request_count;
            request_next     = request_count;
            end_refused_base = end_refused;
            flow_end_base    = flow_ends.count;
            lookup_slack     = 0;
            case_start = cycle;
            $display("case %0s", case_name);
        end
    endtask

    // Event count with a range where the specification leaves the count open
    task event_range;
        input integer e;
        input integer low;
        input integer high;
        begin
            event_low[e]  = low;
            event_high[e] = high;
        end
    endtask

    function integer requests_of;
        input [2:0] op;
        integer     r;
        begin
            requests_of = 0;
            for (r = request_base; r < request_count; r = r + 1)
                if (request_log[r % 4096][84:82] == op)
                    requests_of = requests_of + 1;
        end
    endfunction

    function quiet;
        input dummy;
        begin
            quiet = key_read == key_write && end_read == end_write && response_read == response_write
                    && !key_valid && !end_valid && !response_valid && !request_valid
                    && (answer_valid & answer_ready) == 6'd0 && !flow_end_valid;
        end
    endfunction

    task drain;
        input integer limit;
        integer       still;
        begin
            still  = 0;
            waited = 0;
            while (still < 30 && waited < limit) begin
                tick(1);
                waited = waited + 1;
                still = quiet(0) ? still + 1 : 0;
            end
            check(still >= 30, "traffic drained");
        end
    endtask

    task end_case;
        integer e;
        integer delta;
        begin
            drain(2000);
            $sformat(text, "lookups sent pulses %0d equal lookup requests %0d (plus up to %0d discarded at a bank reset)",
                     event_count[EV_LOOKUPS] - event_base[EV_LOOKUPS], requests_of(OP_LOOKUP), lookup_slack);
            check(event_count[EV_LOOKUPS] - event_base[EV_LOOKUPS] >= requests_of(OP_LOOKUP)
                  && event_count[EV_LOOKUPS] - event_base[EV_LOOKUPS] <= requests_of(OP_LOOKUP) + lookup_slack, text);
            $sformat(text, "inserts sent pulses %0d equal insert requests %0d",
                     event_count[EV_INSERTS] - event_base[EV_INSERTS], requests_of(OP_INSERT));
            check(event_count[EV_INSERTS] - event_base[EV_INSERTS] == requests_of(OP_INSERT), text);
            $sformat(text, "cancels sent pulses %0d equal cancel requests %0d",
                     event_count[EV_CANCELS] - event_base[EV_CANCELS], requests_of(OP_CANCEL));
            check(event_count[EV_CANCELS] - event_base[EV_CANCELS] == requests_of(OP_CANCEL), text);
            for (e = 0; e < EVENTS; e = e + 1) begin
                delta = event_count[e] - event_base[e];
                if (event_low[e] >= 0) begin
                    $sformat(text, "event %0d pulsed %0d times, expected %0d to %0d", e, delta, event_low[e],
                             event_high[e]);
                    check(delta >= event_low[e] && delta <= event_high[e], text);
                end else begin
                    $sformat(text, "event %0d pulsed %0d times, expected %0d", e, delta, event_expect[e]);
                    check(delta == event_expect[e], text);
                end
            end
            $sformat(text, "answers all matched a key (%0d stray)", stray_answers - stray_base);
            check(stray_answers == stray_base, text);
            $sformat(text, "link protocols kept (%0d errors), end path never refused (%0d cycles)",
                     protocol_errors + flow_ends.protocol_errors - protocol_base, end_refused - end_refused_base);
            check(protocol_errors + flow_ends.protocol_errors == protocol_base && end_refused == end_refused_base,
                  text);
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
        repeat (4) @(negedge core_clk);
        #1;
        core_reset = 1'b0;
        tick(4);
        edge_check = 1'b1;
        link_check = 1'b1;
        // the free lists are filled after reset
        `WAIT_FOR(key_ready === 1'b1, 200)
        tick(2);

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
        #20000000;
        $display("time limit reached in case %0s", case_name);
        $display("case %0s: FAIL", case_name);
        $display("checks: %0d run, %0d failed", checks_run, checks_failed + 1);
        $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
        $finish(0);
    end

endmodule
