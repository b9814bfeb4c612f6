// ============================================================================
// flow_manager_ring.v  Per-port frame state rings and record intake
// ============================================================================

module flow_manager_ring #(
    parameter PORTS = 6
) (
    input  wire                  core_clk,
    input  wire                  core_reset,

    input  wire [PORTS-1:0]      key_valid,
    output reg  [PORTS-1:0]      key_ready,
    input  wire [PORTS*178-1:0]  key_data,
    input  wire [PORTS-1:0]      window_valid,
    output reg  [PORTS-1:0]      window_ready,
    input  wire [PORTS*286-1:0]  window_data,
    input  wire [PORTS-1:0]      tail_valid,
    output reg  [PORTS-1:0]      tail_ready,
    input  wire [PORTS*27-1:0]   tail_data,
    input  wire [PORTS-1:0]      port_down,
    output reg  [PORTS*2-1:0]    port_generation,

    output wire                  key_held,
    input  wire                  key_taken,
    output wire [2:0]            key_port,
    output wire [1:0]            key_generation,
    output wire [177:0]          key_record,

    output reg                   window_event,
    output reg  [2:0]            window_event_port,
    output reg  [7:0]            window_event_seq,
    output reg                   window_event_empty,
    output reg                   tail_event,
    output reg  [2:0]            tail_event_port,
    output reg  [7:0]            tail_event_seq,
    output reg  [18:0]           tail_event_info,

    input  wire [2:0]            flag_port,
    input  wire [4:0]            flag_slot,
    output reg                   flag_window_seen,
    output reg                   flag_window_empty,
    output reg                   flag_tail_seen,
    output reg                   flag_fcs_ok,

    input  wire [2:0]            tuple_port,
    input  wire [4:0]            tuple_slot,
    output reg  [104:0]          tuple_data,

    input  wire [2:0]            window_read_port,
    input  wire [4:0]            window_read_slot,
    output reg  [277:0]          window_read_data,

    input  wire                  verdict_write,
    input  wire [2:0]            verdict_port,
    input  wire [4:0]            verdict_slot,
    input  wire [7:0]            verdict_app,

    input  wire                  held_set,
    input  wire [2:0]            held_set_port,
    input  wire [4:0]            held_set_slot,
    input  wire                  held_clear,
    input  wire [2:0]            held_clear_port,
    input  wire [4:0]            held_clear_slot,
    input  wire                  feed_clear,
    input  wire [2:0]            feed_clear_port,
    input  wire [4:0]            feed_clear_slot,

    output wire                  stat_valid,
    input  wire                  stat_ready,
    output wire [2:0]            stat_port,
    output wire [7:0]            stat_app,
    output wire [15:0]           stat_bytes
);

    localparam SLOTS = PORTS * 32;

    // ------------------------------------------------------------------------
    // Local resets
    // ------------------------------------------------------------------------

    // Intake and retirement take one copy of the core reset and the frame
    // flags another, so neither reset net leaves the ring. Keep stops
    // synthesis from merging the copies.
    reg ring_reset;
    reg flag_reset;

    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            ring_reset <= 1'b1;
            flag_reset <= 1'b1;
        end else begin
            ring_reset <= 1'b0;
            flag_reset <= 1'b0;
        end

    integer eligible_index;
    integer flag_index;
    integer ring_index;

    // ------------------------------------------------------------------------
    // Ring position and generation per port
    // ------------------------------------------------------------------------

    reg  [7:0]        oldest [0:PORTS-1];
    reg  [PORTS-1:0]  port_down_last;

    // Sequence numbers restart at 0 only after a receive reset, not after a
    // core reset, so after its crossing comes back a port's ring starts at
    // the sequence number of its first key. Until then windows and tails of
    // the port wait; they always follow their key in the crossing FIFO.
    reg  [PORTS-1:0]  aligned;

    function in_ring;
        input [7:0] seq;
        input [7:0] first;
        reg   [7:0] distance;
        begin
            distance = seq - first;
            in_ring  = distance < 8'd32;
        end
    endfunction

    function [7:0] slot_index;
        input [2:0] port;
        input [4:0] slot;
        begin
            slot_index = {port, slot};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Round-robin choice of one port per record stream
    // ------------------------------------------------------------------------

    // Round robin: the first request after the last grant. One fixed-priority
    // choice is made for every last grant and the right one is then selected;
    // bit 3 of the result is set when nothing is requested.
    function [3:0] round_robin;
        input [PORTS-1:0] request;
        input [2:0]       last;
        reg   [3:0]       choice [0:PORTS-1];
        integer           from;
        integer           step;
        /* verilator lint_off UNUSEDSIGNAL */
        integer           candidate;        // loop arithmetic, only bits 3:0 are used
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            for (from = 0; from < PORTS; from = from + 1) begin
                choice[from] = 4'd8;
                for (step = PORTS; step >= 1; step = step - 1) begin
                    candidate = (from + step) % PORTS;
                    if (request[candidate])
                        choice[from] = candidate[3:0];
                end
            end
            round_robin = 4'd8;
            for (from = 0; from < PORTS; from = from + 1)
                if (last == from[2:0])
                    round_robin = choice[from];
        end
    endfunction

    // Two 4-to-16 predecoders keep the 192 slot selects small.
    function [255:0] decode;
        input       enable;
        input [7:0] index;
        integer     k;
        reg [15:0]  high;
        reg [15:0]  low;
        begin
            high = 16'd0;
            low  = 16'd0;
            high[index[7:4]] = enable;
            low[index[3:0]]  = 1'b1;
            for (k = 0; k < 256; k = k + 1)
                decode[k] = high[k / 16] & low[k % 16];
        end
    endfunction

    reg  [PORTS-1:0] key_eligible;
    reg  [PORTS-1:0] window_eligible;
    reg  [PORTS-1:0] tail_eligible;
    reg  [2:0]       key_last;
    reg  [2:0]       window_last;
    reg  [2:0]       tail_last;

    always @* begin
        for (eligible_index = 0; eligible_index < PORTS; eligible_index = eligible_index + 1) begin
            key_eligible[eligible_index]    = key_valid[eligible_index] && !port_down[eligible_index]
                                 && (!aligned[eligible_index]
                                     || in_ring(key_data[178*eligible_index+170 +: 8], oldest[eligible_index]));
            window_eligible[eligible_index] = window_valid[eligible_index] && !port_down[eligible_index]
                                 && aligned[eligible_index]
                                 && in_ring(window_data[286*eligible_index+278 +: 8], oldest[eligible_index]);
            tail_eligible[eligible_index]   = tail_valid[eligible_index] && !port_down[eligible_index]
                                 && aligned[eligible_index]
                                 && in_ring(tail_data[27*eligible_index+19 +: 8], oldest[eligible_index]);
        end
    end

    // Keys wait in a queue of four, so a key can be taken every cycle while
    // the ports deliver
    reg  [182:0] key_buffer [0:3];
    reg  [1:0]   key_write_pointer;
    reg  [1:0]   key_read_pointer;
    reg  [2:0]   key_count;

    assign key_held = key_count != 3'd0;
    assign {key_port, key_generation, key_record} = key_buffer[key_read_pointer];

    // Each stream grants one port in one cycle and takes its record in the
    // next, which keeps the ring check apart from the handshake.
    reg        key_grant;
    reg  [2:0] key_grant_port;
    reg        window_grant;
    reg  [2:0] window_grant_port;
    reg        tail_grant;
    reg  [2:0] tail_grant_port;

    // Eligibility is registered; the port that handed over a record in the
    // previous cycle is left out until its next record has been checked.
    reg  [PORTS-1:0] key_eligible_registered;
    reg  [PORTS-1:0] window_eligible_registered;
    reg  [PORTS-1:0] tail_eligible_registered;
    reg  [PORTS-1:0] key_taken_last;
    reg  [PORTS-1:0] window_taken_last;
    reg  [PORTS-1:0] tail_taken_last;

    // A key may be granted every cycle, so the port being granted is left
    // out as well.
    wire [PORTS-1:0] key_granted = {{(PORTS-1){1'b0}}, key_grant} << key_grant_port;
    wire [3:0] key_choice    = round_robin(key_eligible_registered & ~key_taken_last & ~key_granted & ~port_down,
                                           key_last);
    wire [3:0] window_choice = round_robin(window_eligible_registered & ~window_taken_last & ~port_down,
                                           window_last);
    wire [3:0] tail_choice   = round_robin(tail_eligible_registered & ~tail_taken_last & ~port_down,
                                           tail_last);
    wire       key_offer     = !key_count[2] && !(key_count == 3'd3 && key_grant) && !key_choice[3];
    wire       window_offer  = !window_grant && !window_choice[3];
    wire       tail_offer    = !tail_grant && !tail_choice[3];
    wire       key_accept    = key_grant && key_valid[key_grant_port] && !port_down[key_grant_port];
    wire       window_accept = window_grant && window_valid[window_grant_port]
                               && !port_down[window_grant_port];
    wire       tail_accept   = tail_grant && tail_valid[tail_grant_port] && !port_down[tail_grant_port];

    always @* begin
        key_ready    = 0;
        window_ready = 0;
        tail_ready   = 0;
        if (key_accept)
            key_ready[key_grant_port] = 1'b1;
        if (window_accept)
            window_ready[window_grant_port] = 1'b1;
        if (tail_accept)
            tail_ready[tail_grant_port] = 1'b1;
    end

    wire [177:0] key_chosen;
    wire [285:0] window_chosen;
    wire [26:0]  tail_chosen;

    flow_manager_select #(.WIDTH(178), .COUNT(PORTS), .INDEX_BITS(3)) key_select (
        .vector (key_data), .index (key_grant_port), .value (key_chosen));
    flow_manager_select #(.WIDTH(286), .COUNT(PORTS), .INDEX_BITS(3)) window_select_port (
        .vector (window_data), .index (window_grant_port), .value (window_chosen));
    flow_manager_select #(.WIDTH(27), .COUNT(PORTS), .INDEX_BITS(3)) tail_select_port (
        .vector (tail_data), .index (tail_grant_port), .value (tail_chosen));

    // Accepted windows and tails are registered once before they are stored,
    // and their events leave together with the flags they set.
    reg          window_stage;
    reg  [2:0]   window_stage_port;
    reg  [285:0] window_stage_record;
    reg          tail_stage;
    reg  [2:0]   tail_stage_port;
    reg  [26:0]  tail_stage_record;
    reg          key_loaded;

    wire [7:0]   window_index  = slot_index(window_stage_port, window_stage_record[282:278]);
    wire [7:0]   tail_index    = slot_index(tail_stage_port, tail_stage_record[23:19]);
    wire [1:0]   written_index = key_write_pointer - 2'd1;
    wire [2:0]   written_port  = key_buffer[written_index][182:180];
    wire [4:0]   written_slot  = key_buffer[written_index][174:170];
    wire [104:0] written_tuple = key_buffer[written_index][168:64];
    wire [7:0]   key_index     = slot_index(written_port, written_slot);

    // ------------------------------------------------------------------------
    // Key buffer and record events
    // ------------------------------------------------------------------------

    always @(posedge core_clk or posedge ring_reset)
        if (ring_reset) begin
            key_count         <= 3'd0;
            key_write_pointer <= 2'd0;
            key_read_pointer  <= 2'd0;
            key_loaded        <= 1'b0;
            key_grant         <= 1'b0;
            key_eligible_registered    <= 0;
            window_eligible_registered <= 0;
            tail_eligible_registered   <= 0;
            key_taken_last    <= 0;
            window_taken_last <= 0;
            tail_taken_last   <= 0;
            key_grant_port    <= 3'd0;
            window_grant      <= 1'b0;
            window_grant_port <= 3'd0;
            tail_grant        <= 1'b0;
            tail_grant_port   <= 3'd0;
            window_stage      <= 1'b0;
            tail_stage        <= 1'b0;
            key_last          <= 3'd0;
            window_last       <= 3'd0;
            tail_last         <= 3'd0;
            window_event      <= 1'b0;
            tail_event        <= 1'b0;
        end else begin
            key_loaded <= key_accept;
            key_count  <= key_count + {2'd0, key_accept} - {2'd0, key_taken && key_held};
            if (key_accept)
                key_write_pointer <= key_write_pointer + 2'd1;
            if (key_taken && key_held)
                key_read_pointer <= key_read_pointer + 2'd1;
            key_grant    <= key_offer;
            window_grant <= window_offer;
            tail_grant   <= tail_offer;
            key_eligible_registered    <= key_eligible;
            window_eligible_registered <= window_eligible;
            tail_eligible_registered   <= tail_eligible;
            key_taken_last    <= key_ready;
            window_taken_last <= window_ready;
            tail_taken_last   <= tail_ready;
            if (key_offer) begin
                key_grant_port <= key_choice[2:0];
                key_last       <= key_choice[2:0];
            end
            if (window_offer) begin
                window_grant_port <= window_choice[2:0];
                window_last       <= window_choice[2:0];
            end
            if (tail_offer) begin
                tail_grant_port <= tail_choice[2:0];
                tail_last       <= tail_choice[2:0];
            end

            window_stage <= window_accept;
            window_event <= window_stage;
            tail_stage   <= tail_accept;
            tail_event   <= tail_stage;
        end

    // Records are taken whenever a port is granted; only an accepted one is used.
    always @(posedge core_clk) begin
        if (window_accept)
            window_stage_port <= window_grant_port;
        if (window_stage) begin
            window_event_port  <= window_stage_port;
            window_event_seq   <= window_stage_record[285:278];
            window_event_empty <= window_stage_record[261:256] == 6'd0;
        end
        if (tail_accept)
            tail_stage_port <= tail_grant_port;
        if (tail_stage) begin
            tail_event_port <= tail_stage_port;
            tail_event_seq  <= tail_stage_record[26:19];
            tail_event_info <= tail_stage_record[18:0];
        end
        if (key_grant)
            key_buffer[key_write_pointer] <= {key_grant_port, port_generation[2*key_grant_port +: 2], key_chosen};
        if (window_grant)
            window_stage_record <= window_chosen;
        if (tail_grant)
            tail_stage_record <= tail_chosen;
    end

    // ------------------------------------------------------------------------
    // Ring memories
    // ------------------------------------------------------------------------

    reg [277:0] window_memory [0:255];
    reg [104:0] tuple_memory  [0:255];
    reg [104:0] tuple_read;
    reg [15:0]  length_memory [0:255];
    reg [7:0]   app_memory    [0:255];

    always @(posedge core_clk) begin
        if (window_stage)
            window_memory[window_index] <= window_stage_record[277:0];
        window_read_data <= window_memory[slot_index(window_read_port, window_read_slot)];
    end

    always @(posedge core_clk) begin
        if (key_loaded)
            tuple_memory[key_index] <= written_tuple;
        tuple_read <= tuple_memory[slot_index(tuple_port, tuple_slot)];
        tuple_data <= tuple_read;
    end

    reg [7:0]  retire_index;
    reg        retire_pending;

    always @(posedge core_clk) begin
        if (tail_stage)
            length_memory[tail_index] <= tail_stage_record[15:0];
        if (verdict_write)
            app_memory[slot_index(verdict_port, verdict_slot)] <= verdict_app;
    end

    reg [15:0] retire_length;
    reg [7:0]  retire_app;
    reg [15:0] retire_write_length;
    reg [7:0]  retire_write_app;

    always @(posedge core_clk) begin
        retire_length       <= length_memory[retire_index];
        retire_app          <= app_memory[retire_index];
        retire_write_length <= retire_length;
        retire_write_app    <= retire_app;
    end

    // ------------------------------------------------------------------------
    // Frame flags
    // ------------------------------------------------------------------------

    reg [SLOTS-1:0] window_seen;
    reg [SLOTS-1:0] window_empty;
    reg [SLOTS-1:0] tail_seen;
    reg [SLOTS-1:0] fcs_ok;
    reg [SLOTS-1:0] verdict_done;
    reg [SLOTS-1:0] held;

    wire [PORTS-1:0]   retire_ready;
    wire [8*PORTS-1:0] oldest_index;
    reg  [2:0]         retire_last;

    genvar g;
    generate
        for (g = 0; g < PORTS; g = g + 1) begin : port_retire
            assign oldest_index[8*g +: 8] = {g[2:0], oldest[g][4:0]};
            assign retire_ready[g] = verdict_done[oldest_index[8*g +: 8]]
                                     && tail_seen[oldest_index[8*g +: 8]]
                                     && window_seen[oldest_index[8*g +: 8]]
                                     && !held[oldest_index[8*g +: 8]] && !port_down[g];
        end
    endgenerate

    // The ready vector is registered and a port is granted one cycle before
    // its slot is retired, so the port retired last is left out for a cycle
    // until its new oldest slot has been looked at.
    reg  [PORTS-1:0] retire_ready_registered;
    reg              retire_fired;
    reg              retire_grant;
    reg  [2:0]       retire_grant_port;
    reg  [7:0]       retire_grant_index;
    wire [PORTS-1:0] retire_candidates = retire_ready_registered & ~port_down
                                         & ~({{(PORTS-1){1'b0}}, retire_fired} << retire_last);

    wire [3:0] stat_free;
    wire [3:0] retire_choice = round_robin(retire_candidates, retire_last);
    wire       retire_offer  = !retire_grant && !retire_choice[3] && stat_free != 4'd0;
    wire       retire_fire   = retire_grant && !port_down[retire_grant_port];
    wire [7:0] retire_now    = retire_grant_index;

    wire [255:0] window_select  = decode(window_stage, window_index);
    wire [255:0] tail_select    = decode(tail_stage, tail_index);
    wire [255:0] verdict_select = decode(verdict_write, slot_index(verdict_port, verdict_slot));
    wire [255:0] set_select     = decode(held_set, slot_index(held_set_port, held_set_slot));
    wire [255:0] clear_select   = decode(held_clear, slot_index(held_clear_port, held_clear_slot))
                                  | decode(feed_clear, slot_index(feed_clear_port, feed_clear_slot));
    wire [255:0] retire_select  = decode(retire_fire, retire_now);

    always @(posedge core_clk or posedge flag_reset)
        if (flag_reset) begin
            window_seen  <= 0;
            window_empty <= 0;
            tail_seen    <= 0;
            fcs_ok       <= 0;
            verdict_done <= 0;
            held         <= 0;
        end else begin
            for (flag_index = 0; flag_index < SLOTS; flag_index = flag_index + 1) begin
                if (retire_select[flag_index] || port_down[flag_index / 32]) begin
                    window_seen[flag_index]  <= 1'b0;
                    window_empty[flag_index] <= 1'b0;
                    tail_seen[flag_index]    <= 1'b0;
                    fcs_ok[flag_index]       <= 1'b0;
                    verdict_done[flag_index] <= 1'b0;
                    held[flag_index]         <= 1'b0;
                end else begin
                    if (window_select[flag_index]) begin
                        window_seen[flag_index]  <= 1'b1;
                        window_empty[flag_index] <= window_stage_record[261:256] == 6'd0;
                    end
                    if (tail_select[flag_index]) begin
                        tail_seen[flag_index] <= 1'b1;
                        fcs_ok[flag_index]    <= tail_stage_record[18];
                    end
                    if (verdict_select[flag_index])
                        verdict_done[flag_index] <= 1'b1;
                    if (set_select[flag_index])
                        held[flag_index] <= 1'b1;
                    else if (clear_select[flag_index])
                        held[flag_index] <= 1'b0;
                end
            end
        end

    // Flags are read in two steps, a slot of every port and then the port,
    // so they are valid two cycles after the address.
    reg [4*PORTS-1:0] flag_ports;
    reg [2:0]         flag_port_read;
    integer           flag_port_index;

    always @(posedge core_clk) begin
        for (flag_port_index = 0; flag_port_index < PORTS; flag_port_index = flag_port_index + 1)
            flag_ports[4*flag_port_index +: 4] <= {
                window_seen[{flag_port_index[2:0], flag_slot}], window_empty[{flag_port_index[2:0], flag_slot}],
                tail_seen[{flag_port_index[2:0], flag_slot}], fcs_ok[{flag_port_index[2:0], flag_slot}]};
        flag_port_read <= flag_port;
        {flag_window_seen, flag_window_empty, flag_tail_seen, flag_fcs_ok} <= flag_ports[4*flag_port_read +: 4];
    end

    // ------------------------------------------------------------------------
    // Retirement in port order, one statistics update per frame
    // ------------------------------------------------------------------------

    reg [2:0] retire_port;

    always @(posedge core_clk or posedge ring_reset)
        if (ring_reset) begin
            for (ring_index = 0; ring_index < PORTS; ring_index = ring_index + 1)
                oldest[ring_index] <= 8'd0;
            aligned         <= 0;
            port_down_last  <= 0;
            port_generation <= 0;
            retire_last     <= 3'd0;
            retire_pending  <= 1'b0;
            retire_fired    <= 1'b0;
            retire_grant    <= 1'b0;
            retire_grant_port  <= 3'd0;
            retire_grant_index <= 8'd0;
            retire_ready_registered <= 0;
        end else begin
            port_down_last <= port_down;
            for (ring_index = 0; ring_index < PORTS; ring_index = ring_index + 1) begin
                if (port_down[ring_index]) begin
                    oldest[ring_index]  <= 8'd0;
                    aligned[ring_index] <= 1'b0;
                end else if (key_accept && key_grant_port == ring_index[2:0] && !aligned[ring_index]) begin
                    oldest[ring_index]  <= key_chosen[177:170];
                    aligned[ring_index] <= 1'b1;
                end else if (retire_fire && retire_grant_port == ring_index[2:0])
                    oldest[ring_index] <= oldest[ring_index] + 8'd1;
                if (port_down[ring_index] && !port_down_last[ring_index])
                    port_generation[2*ring_index +: 2] <= port_generation[2*ring_index +: 2] + 2'd1;
            end
            retire_pending          <= retire_fire;
            retire_fired            <= retire_fire;
            retire_ready_registered <= retire_ready;
            retire_grant            <= retire_offer;
            if (retire_offer) begin
                retire_last        <= retire_choice[2:0];
                retire_grant_port  <= retire_choice[2:0];
                retire_grant_index <= oldest_index[8*retire_choice[2:0] +: 8];
            end
        end

    always @(posedge core_clk)
        if (retire_fire) begin
            retire_index <= retire_now;
            retire_port  <= retire_grant_port;
        end

    // The length and application are read one cycle after the retirement and
    // registered once more, because block RAM outputs are slow.
    reg       retire_read;
    reg [2:0] retire_read_port;
    reg       retire_write;
    reg [2:0] retire_write_port;

    always @(posedge core_clk or posedge ring_reset)
        if (ring_reset) begin
            retire_read  <= 1'b0;
            retire_write <= 1'b0;
        end else begin
            retire_read  <= retire_pending;
            retire_write <= retire_read;
        end

    always @(posedge core_clk) begin
        retire_read_port  <= retire_port;
        retire_write_port <= retire_read_port;
    end

    wire [3:0] stat_count;

    flow_manager_fifo #(.WIDTH(27), .DEPTH_LOG2(3)) stat_queue (
        .clk         (core_clk),
        .reset       (ring_reset),
        .flush       (1'b0),
        .write_valid (retire_write),
        .write_data  ({retire_write_port, retire_write_app, retire_write_length}),
        .read_ready  (stat_ready),
        .read_valid  (stat_valid),
        .read_data   ({stat_port, stat_app, stat_bytes}),
        .count       (stat_count));

    assign stat_free = 4'd8 - stat_count - {3'd0, retire_grant} - {3'd0, retire_pending}
                       - {3'd0, retire_read} - {3'd0, retire_write};

endmodule
