// ============================================================================
// flow_engine.v  Bank lookup, insert and sweep engine
// ============================================================================

module flow_engine #(
    parameter BUCKET_BITS = 15
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         link_down,

    input  wire         request_valid,
    output wire         request_ready,
    input  wire [84:0]  request_data,

    output reg          response_valid,
    input  wire         response_ready,
    output reg  [86:0]  response_data,

    output reg          initializing,

    output wire         command_valid,
    output wire         command_write,
    output wire [17:0]  command_address,
    output wire [3:0]   command_lanes,
    output wire [35:0]  command_data,
    input  wire [35:0]  read_data
);

    // Cycles from the slot decision to the merge of its read word: I/O
    // register, two SRAM edges, capture and retiming register.
    localparam RETURN_STAGES = 4;
    // Cycles after a write in which a read of the same word may miss it.
    localparam WRITE_DEPTH   = 2;
    localparam HISTORY_DEPTH = RETURN_STAGES + WRITE_DEPTH;
    localparam BUFFERS       = 3;
    localparam OPS           = 4;
    localparam BW            = BUCKET_BITS;
    localparam [BW-1:0] LAST_BUCKET = {BW{1'b1}};

    localparam [2:0] OP_LOOKUP = 3'd0;
    localparam [2:0] OP_SWEEP  = 3'd3;

    // internal operation kinds
    localparam [1:0] K_LOOKUP = 2'd0;
    localparam [1:0] K_INSERT = 2'd1;
    localparam [1:0] K_CANCEL = 2'd2;
    localparam [1:0] K_VISIT  = 2'd3;

    localparam [2:0] R_LOOKUP  = 3'd0;
    localparam [2:0] R_INSERT  = 3'd1;
    localparam [2:0] R_FLOWEND = 3'd2;
    localparam [2:0] R_DONE    = 3'd3;

    localparam [2:0] X_IDLE   = 3'd0;
    localparam [2:0] X_CHOOSE = 3'd1;
    localparam [2:0] X_CHECK  = 3'd2;
    localparam [2:0] X_COMMIT = 3'd3;
    localparam [2:0] X_EMIT   = 3'd4;

    function [8:0] lane_of;
        input [7:0] value;
        lane_of = {^value, value};
    endfunction

    // ------------------------------------------------------------------------
    // Local resets and link flush
    // ------------------------------------------------------------------------
    // Every block takes its own registered copy of the reset and of the
    // link flush, so neither net fans out across the engine. The copies are
    // kept, because synthesis would merge them back into one register. A
    // link reset is acted on one cycle after either FIFO reports it. Both
    // FIFOs refuse transfers meanwhile, so nothing is lost or answered.

    (* keep *) reg issue_reset;
    (* keep *) reg slot_reset;
    (* keep *) reg return_reset;
    (* keep *) reg execute_reset;
    (* keep *) reg queue_reset;
    (* keep *) reg pending_reset;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset) issue_reset <= 1'b1;
        else       issue_reset <= 1'b0;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset) slot_reset <= 1'b1;
        else       slot_reset <= 1'b0;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset) return_reset <= 1'b1;
        else       return_reset <= 1'b0;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset) execute_reset <= 1'b1;
        else       execute_reset <= 1'b0;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset) queue_reset <= 1'b1;
        else       queue_reset <= 1'b0;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset) pending_reset <= 1'b1;
        else       pending_reset <= 1'b0;

    (* keep *) reg flush;
    (* keep *) reg return_flush;
    (* keep *) reg execute_flush;
    (* keep *) reg pending_flush;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset) flush <= 1'b1;
        else       flush <= link_down;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset) return_flush <= 1'b1;
        else       return_flush <= link_down;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset) execute_flush <= 1'b1;
        else       execute_flush <= link_down;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset) pending_flush <= 1'b1;
        else       pending_flush <= link_down;

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------
    // Two requests wait in registers ahead of the issue stage, because the
    // FIFO output comes straight from a block RAM port. The FIFO ready then
    // depends on flip-flops only. A flag beside each entry marks a lookup,
    // so the slot scheduler does not decode the operation code.

    reg  [84:0] request_entry [0:1];
    reg  [1:0]  request_is_lookup;
    reg  [1:0]  request_count;
    wire        accept;
    wire        request_waiting = request_count != 2'd0;
    wire [84:0] request_head    = request_entry[0];
    wire        request_take    = request_valid && request_ready;
    wire        data_is_lookup  = request_data[84:82] == OP_LOOKUP;

    assign request_ready = !flush && request_count != 2'd2;

    always @(posedge clk) begin
        if (accept) begin
            request_entry[0]     <= request_count == 2'd2 ? request_entry[1] : request_data;
            request_is_lookup[0] <= request_count == 2'd2 ? request_is_lookup[1] : data_is_lookup;
        end else if (request_count == 2'd0) begin
            request_entry[0]     <= request_data;
            request_is_lookup[0] <= data_is_lookup;
        end
        if (request_take && request_count == (accept ? 2'd2 : 2'd1)) begin
            request_entry[1]     <= request_data;
            request_is_lookup[1] <= data_is_lookup;
        end
    end

    always @(posedge clk or posedge issue_reset)
        if (issue_reset)
            request_count <= 2'd0;
        else if (flush)
            request_count <= 2'd0;
        else
            request_count <= request_count + {1'b0, request_take} - {1'b0, accept};

    wire [2:0]  request_op        = request_head[84:82];
    wire [1:0]  request_epoch     = request_head[81:80];
    wire [4:0]  request_tag       = request_head[79:75];
    wire [3:0]  request_pending   = request_head[74:71];
    wire [14:0] request_bucket    = request_head[70:56];
    wire [31:0] request_signature = request_head[55:24];
    wire [7:0]  request_app       = request_head[23:16];
    wire [7:0]  request_now       = request_head[15:8];
    wire [7:0]  request_theta     = request_head[7:0];

    // ------------------------------------------------------------------------
    // State declarations
    // ------------------------------------------------------------------------

    // initialization pass
    reg [BW-1:0] init_bucket;
    reg          init_high;
    (* keep *) reg slot_initializing;
    (* keep *) reg command_initializing;
    (* keep *) reg issue_initializing;

    // current read operation
    reg          read_busy;
    reg          read_urgent;
    reg [1:0]    read_buffer;
    reg [BW-1:0] read_bucket;
    reg [2:0]    read_word;
    reg          read_last;
    reg          last_write;

    // sweep pass
    reg          sweep_active;
    reg [BW-1:0] sweep_bucket;
    reg [7:0]    sweep_now;
    reg [7:0]    sweep_theta;
    reg [1:0]    sweep_epoch;
    reg [4:0]    sweep_tag;
    reg [7:0]    sweep_count;
    reg          sweep_forced;
    reg          visit_rewind;
    reg [BW-1:0] visit_bucket;
    reg          abandoned;
    reg          rewind;
    reg [1:0]    abandoned_buffer;

    // operation queue between issue and execute
    localparam OP_BITS = 2 + 1 + 1 + 2 + 5 + 4 + BW + 32 + 8 + 8 + 8 + 2;
    reg [OP_BITS-1:0] op_entry [0:OPS-1];
    reg [1:0]         op_read;
    reg [1:0]         op_write;
    reg [2:0]         op_stored;
    reg [OP_BITS-1:0] op_head;
    reg               op_head_valid;
    wire [2:0]        op_count = op_stored + {2'd0, op_head_valid};
    wire              op_room  = op_count != OPS;

    // bucket buffers
    reg [BUFFERS-1:0] buffer_busy;
    reg [BUFFERS-1:0] buffer_void;
    wire              buffer_free = !(&buffer_busy);
    reg [BW-1:0]      buffer_bucket  [0:BUFFERS-1];
    reg [5:0]         buffer_arrived [0:BUFFERS-1];
    wire [BUFFERS-1:0] buffer_stale;
    wire [215:0]      buffer_image   [0:BUFFERS-1];

    // read return tags
    reg [RETURN_STAGES:1] return_valid;
    reg [1:0]             return_buffer [1:RETURN_STAGES];
    reg [2:0]             return_word   [1:RETURN_STAGES];

    // execute stage
    reg [2:0]    x_state;
    reg [1:0]    x_kind;
    reg          x_init;
    reg          x_last;
    reg [1:0]    x_epoch;
    reg [4:0]    x_tag;
    reg [3:0]    x_pending;
    reg [BW-1:0] x_bucket;
    reg [31:0]   x_signature;
    reg [7:0]    x_app;
    reg [7:0]    x_now;
    reg [7:0]    x_theta;
    reg          x_found;
    reg [215:0]  x_image;

    reg [3:0]    x_way_valid;
    reg [3:0]    x_way_match;
    reg [3:0]    x_way_expired;
    reg [1:0]    x_oldest;
    reg          x_parity;

    reg          x_hit;
    reg [1:0]    x_way;
    reg          x_park;
    reg          x_full;
    reg [3:0]    x_slot;
    reg          x_created;
    reg          x_evicted;
    reg          x_deleted;
    reg [3:0]    x_ends;
    reg [1:0]    x_reason;
    reg          x_result;
    reg          x_group_a;
    reg [2:0]    x_group_a_word;
    reg [3:0]    x_group_a_lanes;
    reg [35:0]   x_group_a_data;
    reg          x_group_b;
    reg [2:0]    x_group_b_word;
    reg [3:0]    x_group_b_lanes;
    reg [35:0]   x_group_b_data;

    // ------------------------------------------------------------------------
    // Write queue and merge
    // ------------------------------------------------------------------------

    wire          issue_write_queue;
    wire          commit;
    wire          commit_writes;
    wire          early_result;
    wire [BW-1:0] queue_head_bucket;
    wire [2:0]    queue_head_word;
    wire [3:0]    queue_head_lanes;
    wire [35:0]   queue_head_data;
    wire          queue_not_empty;
    wire          queue_room;
    wire [1:0]    arrive_buffer = return_buffer[RETURN_STAGES];
    wire [2:0]    arrive_word   = return_word[RETURN_STAGES];
    wire          arrive        = return_valid[RETURN_STAGES] && !return_flush;
    wire [35:0]   merged_word;

    // bucket and word of the read words two cycles and one cycle from their
    // merge, taken from the return tags one stage earlier
    reg  [BW-1:0] ahead_bucket;
    reg  [2:0]    ahead_word;
    reg  [BW-1:0] next_bucket;
    reg  [2:0]    next_word;

    always @(posedge clk) begin
        ahead_bucket <= buffer_bucket[return_buffer[RETURN_STAGES-3]];
        ahead_word   <= return_word[RETURN_STAGES-3];
        next_bucket  <= ahead_bucket;
        next_word    <= ahead_word;
    end

    flow_engine_queue #(
        .BUCKET_BITS   (BW),
        .HISTORY_DEPTH (HISTORY_DEPTH)
    ) write_queue (
        .clk           (clk),
        .reset         (queue_reset),
        .push_bucket   (x_bucket),
        .group_has_a   (x_group_a),
        .push_a        (commit && x_group_a),
        .push_a_word   (x_group_a_word),
        .push_a_lanes  (x_group_a_lanes),
        .push_a_data   (x_group_a_data),
        .push_b        (commit && x_group_b),
        .push_b_word   (x_group_b_word),
        .push_b_lanes  (x_group_b_lanes),
        .push_b_data   (x_group_b_data),
        .pop           (issue_write_queue),
        .head_bucket   (queue_head_bucket),
        .head_word     (queue_head_word),
        .head_lanes    (queue_head_lanes),
        .head_data     (queue_head_data),
        .not_empty     (queue_not_empty),
        .room_for_two  (queue_room),
        .direct        (initializing),
        .direct_bucket (init_bucket),
        .direct_word   ({2'b10, init_high}),
        .ahead_bucket  (ahead_bucket),
        .ahead_word    (ahead_word),
        .next_bucket   (next_bucket),
        .next_word     (next_word),
        .merge_raw     (read_data),
        .merge_data    (merged_word)
    );

    // ------------------------------------------------------------------------
    // Pending table
    // ------------------------------------------------------------------------

    wire          pending_valid;
    wire [BW-1:0] pending_bucket;
    wire [215:0]  pending_image;
    wire          pending_full;
    wire [3:0]    pending_slot;
    reg  [215:0]  written_image;
    reg  [23:0]   group_lanes;
    wire [3:0]    op_head_pending;

    flow_engine_pending #(
        .BUCKET_BITS   (BW)
    ) pending_table (
        .clk           (clk),
        .reset         (pending_reset),
        .clear         (pending_flush),
        .write_image   (written_image),
        .write_bucket  (x_bucket),
        .snoop         (commit_writes),
        .park          (commit && x_park),
        .park_index    (x_slot),
        .free          (commit && x_found && (x_kind == K_INSERT || x_kind == K_CANCEL)),
        .free_index    (x_pending),
        .read_index    (op_head_pending),
        .read_valid    (pending_valid),
        .read_bucket   (pending_bucket),
        .read_image    (pending_image),
        .full          (pending_full),
        .free_slot     (pending_slot)
    );

    // loaded image with this operation's own writes laid over it
    wire [8:0] written_app = x_kind == K_INSERT ? lane_of(x_app) : 9'd0;
    wire [8:0] written_now = lane_of(x_now);

    integer word, lane;
    always @(*)
        for (word = 0; word < 6; word = word + 1)
            for (lane = 0; lane < 4; lane = lane + 1)
                if (!group_lanes[4*word + lane])
                    written_image[36*word + 9*lane +: 9] = x_image[36*word + 9*lane +: 9];
                else if (word < 4)
                    written_image[36*word + 9*lane +: 9] = lane_of(x_signature[8*lane +: 8]);
                else if (lane % 2 == 1)
                    written_image[36*word + 9*lane +: 9] = written_now;
                else
                    written_image[36*word + 9*lane +: 9] = written_app;

    // ------------------------------------------------------------------------
    // Slot scheduler
    // ------------------------------------------------------------------------
    // Queued writes wait while a lookup heads the request register or
    // reads, and while a forced sweep visit reads, until the queue has no
    // room for another group. A full queue then writes a burst of 8. A free
    // sweep visit reads only in slots that the queue leaves free. A read
    // never follows a write directly because the SRAM would turn its
    // outputs on while the last write data is still driven.

    reg  [3:0] burst_left;
    reg        burst_active;
    wire lookup_head = request_waiting && request_is_lookup[0] && !slot_initializing;
    wire hold_writes = read_urgent || lookup_head;
    wire burst_start = hold_writes && !burst_active && !queue_room;
    assign issue_write_queue = !slot_initializing && queue_not_empty
                            && (!hold_writes || burst_active || !queue_room);
    wire issue_read  = !slot_initializing && !issue_write_queue && read_busy && !last_write;
    wire issue_write = slot_initializing || issue_write_queue;

    always @(posedge clk or posedge slot_reset)
        if (slot_reset) begin
            last_write    <= 1'b0;
            burst_left    <= 4'd0;
            burst_active  <= 1'b0;
        end else begin
            last_write    <= issue_write;
            if (burst_start) begin
                burst_left   <= 4'd7;
                burst_active <= 1'b1;
            end else if (burst_active && issue_write_queue) begin
                burst_left   <= burst_left - 1'b1;
                burst_active <= burst_left != 4'd1;
            end else if (!queue_not_empty) begin
                burst_left   <= 4'd0;
                burst_active <= 1'b0;
            end
        end

    wire [BW-1:0] slot_bucket = command_initializing ? init_bucket
                              : issue_write_queue ? queue_head_bucket : read_bucket;
    wire [2:0]    slot_word   = command_initializing ? {2'b10, init_high}
                              : issue_write_queue ? queue_head_word : read_word;

    // The decision goes straight to the I/O registers of the SRAM port.
    assign command_valid   = issue_write || issue_read;
    assign command_write   = issue_write;
    assign command_address = {{(15 - BW){1'b0}}, slot_bucket, slot_word};
    assign command_lanes   = command_initializing ? 4'b1111 : queue_head_lanes;
    assign command_data    = command_initializing ? 36'd0 : queue_head_data;

    // ------------------------------------------------------------------------
    // Initialization pass
    // ------------------------------------------------------------------------
    // The flag is kept in three copies besides the output, for the slot
    // decision, the command multiplexers and the issue stage, so no copy
    // has to reach across the engine.

    always @(posedge clk or posedge slot_reset)
        if (slot_reset) begin
            initializing         <= 1'b1;
            slot_initializing    <= 1'b1;
            command_initializing <= 1'b1;
            issue_initializing   <= 1'b1;
            init_bucket          <= {BW{1'b0}};
            init_high            <= 1'b0;
        end else if (initializing) begin
            init_high <= !init_high;
            if (init_high) begin
                init_bucket <= init_bucket + 1'b1;
                if (init_bucket == LAST_BUCKET) begin
                    initializing         <= 1'b0;
                    slot_initializing    <= 1'b0;
                    command_initializing <= 1'b0;
                    issue_initializing   <= 1'b0;
                end
            end
        end

    // ------------------------------------------------------------------------
    // Issue stage
    // ------------------------------------------------------------------------

    reg [1:0] free_buffer;
    integer f;
    always @(*) begin
        free_buffer = 2'd0;
        for (f = BUFFERS - 1; f >= 0; f = f - 1)
            if (!buffer_busy[f])
                free_buffer = f[1:0];
    end

    // A lookup takes the read port from a free sweep visit that has not
    // issued its last read. The visit has written nothing, so its operation
    // is dropped unexecuted and its bucket is visited again later.
    //
    // The end of the current read is worked out from registers alone, once
    // for a waiting request and once for none, because the slot decision
    // would lengthen the issue path. With a request waiting, only a lookup
    // or a forced visit can be reading when a forced visit is due, and only
    // a burst or a full queue takes its slot. With none, every queued write
    // goes ahead of a free visit.
    wire run_end     = issue_read && read_last;
    wire urgent_slot = !issue_initializing && !last_write && !(queue_not_empty && (burst_active || !queue_room));
    wire idle_slot   = !issue_initializing && !last_write && !(queue_not_empty && (!read_urgent || burst_active || !queue_room));
    wire port_free   = !read_urgent || (read_last && urgent_slot);
    wire visit_due   = !flush && op_room && buffer_free && sweep_active && !issue_initializing;
    wire visit_first = visit_due && sweep_forced && (!read_busy || (read_urgent && read_last && urgent_slot));
    wire visit_idle  = visit_due && (!read_busy || (read_last && idle_slot));
    wire start_visit = request_waiting ? visit_first : visit_idle;
    wire lookup_read = request_is_lookup[0] && !issue_initializing;
    assign accept    = !flush && op_room && !visit_first && request_waiting
                    && (!lookup_read || (port_free && buffer_free));
    wire abandon     = accept && lookup_read && read_busy && !read_urgent && !run_end;
    wire start_read  = start_visit || (accept && lookup_read);
    wire push_op     = start_visit || (accept && request_op != OP_SWEEP && request_op[2] == 1'b0);
    wire start_sweep = accept && request_op == OP_SWEEP;


    // entry fields: kind, init, last, epoch, tag, pending, bucket, signature,
    // app, now, theta, buffer
    wire [OP_BITS-1:0] new_op = start_visit
        ? {K_VISIT, 1'b0, sweep_bucket == LAST_BUCKET, sweep_epoch, sweep_tag, 4'd0,
           sweep_bucket, 32'd0, 8'd0, sweep_now, sweep_theta, free_buffer}
        : {request_op[1:0], request_is_lookup[0] && issue_initializing, 1'b0, request_epoch,
           request_tag, request_pending, request_bucket[BW-1:0], request_signature,
           request_app, request_now, request_theta, free_buffer};

    wire [1:0]    op_head_kind   = op_head[OP_BITS-1:OP_BITS-2];
    wire          op_head_init   = op_head[OP_BITS-3];
    wire          op_head_last   = op_head[OP_BITS-4];
    wire [1:0]    op_head_epoch  = op_head[OP_BITS-5:OP_BITS-6];
    wire [4:0]    op_head_tag    = op_head[OP_BITS-7:OP_BITS-11];
    assign        op_head_pending = op_head[OP_BITS-12:OP_BITS-15];
    wire [BW-1:0] op_head_bucket = op_head[BW+57:58];
    wire [31:0]   op_head_sig    = op_head[57:26];
    wire [7:0]    op_head_app    = op_head[25:18];
    wire [7:0]    op_head_now    = op_head[17:10];
    wire [7:0]    op_head_theta  = op_head[9:2];
    wire [1:0]    op_head_buffer = op_head[1:0];

    wire op_head_reads = (op_head_kind == K_LOOKUP && !op_head_init) || op_head_kind == K_VISIT;
    // A read operation loads in the cycle its last word arrives, with that
    // word taken from the merge. The words are read in the order 4, 5, 0,
    // 1, 2, 3, so the last one is a signature word.
    wire head_arriving = arrive && arrive_buffer == op_head_buffer && arrive_word == 3'd3;
    wire load = !execute_flush && x_state == X_IDLE && op_head_valid
             && (!op_head_reads || buffer_arrived[op_head_buffer] == 6'b111111
                 || (head_arriving && buffer_arrived[op_head_buffer] == 6'b110111));
    // A read operation whose buffer no commit has rewritten takes the way
    // checks made as its words arrived, and skips the check stage.
    wire load_checked = load && op_head_reads && !buffer_stale[op_head_buffer];

    // The oldest operation waits in a register of its own, so the execute
    // stage reads its fields straight from flip-flops. The operation of an
    // abandoned visit leaves it without loading, marked by a flag that
    // follows it into that register.
    reg  op_head_void;
    wire skip       = op_head_valid && op_head_void;
    wire head_free  = !op_head_valid || load || skip;
    wire store_op   = push_op && !(head_free && op_stored == 3'd0);
    wire unstore_op = head_free && op_stored != 3'd0;

    wire [OP_BITS-1:0] next_head = unstore_op ? op_entry[op_read] : new_op;
    wire [1:0]         next_head_buffer = next_head[1:0];

    always @(posedge clk) begin
        if (store_op)
            op_entry[op_write] <= new_op;
        if (head_free) begin
            op_head      <= next_head;
            op_head_void <= next_head[OP_BITS-1:OP_BITS-2] == K_VISIT
                         && (buffer_void[next_head_buffer]
                             || (abandoned && abandoned_buffer == next_head_buffer));
        end else if (abandoned && abandoned_buffer == op_head_buffer && op_head_kind == K_VISIT) begin
            op_head_void <= 1'b1;
        end
    end

    always @(posedge clk or posedge issue_reset)
        if (issue_reset) begin
            op_read       <= 2'd0;
            op_write      <= 2'd0;
            op_stored     <= 3'd0;
            op_head_valid <= 1'b0;
        end else if (flush) begin
            op_read       <= 2'd0;
            op_write      <= 2'd0;
            op_stored     <= 3'd0;
            op_head_valid <= 1'b0;
        end else begin
            if (store_op)
                op_write <= op_write + 1'b1;
            if (unstore_op)
                op_read <= op_read + 1'b1;
            op_stored <= op_stored + {2'd0, store_op} - {2'd0, unstore_op};
            if (head_free)
                op_head_valid <= unstore_op || push_op;
        end

    // A visit is forced after 255 lookups without a finished visit. It
    // holds writes back like a lookup and is never abandoned.
    always @(posedge clk or posedge issue_reset)
        if (issue_reset) begin
            read_busy   <= 1'b0;
            read_urgent <= 1'b0;
        end else if (flush || (!start_read && run_end)) begin
            read_busy   <= 1'b0;
            read_urgent <= 1'b0;
        end else if (start_read) begin
            read_busy   <= 1'b1;
            read_urgent <= !start_visit || sweep_forced;
        end

    always @(posedge clk)
        if (start_read) begin
            read_buffer <= free_buffer;
            read_bucket <= start_visit ? sweep_bucket : request_bucket[BW-1:0];
            read_word   <= 3'd4;
            read_last   <= 1'b0;
        end else if (issue_read) begin
            read_word <= read_word == 3'd5 ? 3'd0 : read_word + 1'b1;
            read_last <= read_word == 3'd2;
        end

    // An abandon takes effect a cycle late, off the issue path. The lookup
    // that took over reads for six cycles, so no visit starts and no buffer
    // is taken meanwhile, and a sweep start in that cycle wins.
    always @(posedge clk or posedge issue_reset)
        if (issue_reset) begin
            abandoned <= 1'b0;
            rewind    <= 1'b0;
        end else begin
            abandoned <= abandon;
            rewind    <= abandon && visit_rewind;
        end

    always @(posedge clk) begin
        abandoned_buffer <= read_buffer;
        if (start_visit)
            visit_bucket <= sweep_bucket;
    end

    // The lookup count restarts when a free visit finishes its reads or a
    // forced one starts. A pass restarted during a visit is not rewound.
    always @(posedge clk or posedge issue_reset)
        if (issue_reset) begin
            sweep_active <= 1'b0;
            sweep_count  <= 8'd0;
            sweep_forced <= 1'b0;
            visit_rewind <= 1'b0;
        end else if (flush) begin
            sweep_active <= 1'b0;
            sweep_count  <= 8'd0;
            sweep_forced <= 1'b0;
            visit_rewind <= 1'b0;
        end else if (start_sweep) begin
            sweep_active <= 1'b1;
            sweep_count  <= 8'd0;
            sweep_forced <= 1'b0;
            visit_rewind <= 1'b0;
        end else begin
            if (start_visit) begin
                visit_rewind <= 1'b1;
                if (sweep_bucket == LAST_BUCKET)
                    sweep_active <= 1'b0;
            end else if (rewind) begin
                sweep_active <= 1'b1;
            end

            if ((start_visit && sweep_forced) || (run_end && !read_urgent)) begin
                sweep_count  <= 8'd0;
                sweep_forced <= 1'b0;
            end else if (accept && lookup_read && sweep_active && !sweep_forced) begin
                sweep_count  <= sweep_count + 1'b1;
                sweep_forced <= sweep_count == 8'd254;
            end
        end

    always @(posedge clk)
        if (start_sweep) begin
            sweep_bucket <= {BW{1'b0}};
            sweep_now    <= request_now;
            sweep_theta  <= request_theta;
            sweep_epoch  <= request_epoch;
            sweep_tag    <= request_tag;
        end else if (start_visit) begin
            sweep_bucket <= sweep_bucket + 1'b1;
        end else if (rewind) begin
            sweep_bucket <= visit_bucket;
        end

    // ------------------------------------------------------------------------
    // Read return and bucket buffers
    // ------------------------------------------------------------------------

    integer s;
    always @(posedge clk or posedge return_reset)
        if (return_reset)
            return_valid <= {RETURN_STAGES{1'b0}};
        else if (return_flush)
            return_valid <= {RETURN_STAGES{1'b0}};
        else
            return_valid <= {return_valid[RETURN_STAGES-1:1], issue_read};

    always @(posedge clk) begin
        return_buffer[1] <= read_buffer;
        return_word[1]   <= read_word;
        for (s = 2; s <= RETURN_STAGES; s = s + 1) begin
            return_buffer[s] <= return_buffer[s - 1];
            return_word[s]   <= return_word[s - 1];
        end
    end

    integer u;
    always @(posedge clk or posedge issue_reset)
        if (issue_reset)
            buffer_busy <= {BUFFERS{1'b0}};
        else if (flush)
            buffer_busy <= {BUFFERS{1'b0}};
        else
            for (u = 0; u < BUFFERS; u = u + 1)
                if (start_read && free_buffer == u[1:0])
                    buffer_busy[u] <= 1'b1;
                else if (((load && op_head_reads) || skip) && op_head_buffer == u[1:0])
                    buffer_busy[u] <= 1'b0;

    // An abandoned visit keeps its buffer until its operation leaves the
    // queue. Its last words can return after that, into the free buffer,
    // but never to a new owner: a word returns four cycles after its read,
    // and the lookup that took over reads six words before another buffer
    // is taken.
    integer d;
    always @(posedge clk)
        for (d = 0; d < BUFFERS; d = d + 1)
            if (start_read && free_buffer == d[1:0])
                buffer_void[d] <= 1'b0;
            else if (abandoned && abandoned_buffer == d[1:0])
                buffer_void[d] <= 1'b1;

    // A word is written when it arrives, and the whole image by every
    // commit that writes its bucket. Words that arrive after the commit
    // carry its writes through the merge. The bucket compare is registered:
    // x_bucket holds from the load to the commit, and a buffer allocated in
    // the cycle before a commit has no word yet that a later arrival would
    // not overwrite.
    genvar g;
    generate
        for (g = 0; g < BUFFERS; g = g + 1) begin : buffer
            reg         same_bucket;
            wire        arriving = arrive && arrive_buffer == g;
            wire        snooped  = commit_writes && buffer_busy[g] && same_bucket;

            always @(posedge clk)
                same_bucket <= buffer_bucket[g] == x_bucket;

            reg stale;
            always @(posedge clk)
                if (start_read && free_buffer == g)
                    stale <= 1'b0;
                else if (snooped)
                    stale <= 1'b1;
            assign buffer_stale[g] = stale;

            reg [215:0] words;
            integer     word_index;

            always @(posedge clk) begin
                if (start_read && free_buffer == g) begin
                    buffer_bucket[g]  <= start_visit ? sweep_bucket : request_bucket[BW-1:0];
                    buffer_arrived[g] <= 6'd0;
                end else if (arriving) begin
                    buffer_arrived[g][arrive_word] <= 1'b1;
                end
                for (word_index = 0; word_index < 6; word_index = word_index + 1)
                    if (snooped)
                        words[36*word_index +: 36] <= written_image[36*word_index +: 36];
                    else if (arriving && arrive_word == word_index[2:0])
                        words[36*word_index +: 36] <= merged_word;
            end

            assign buffer_image[g] = words;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Way checks of arriving words
    // ------------------------------------------------------------------------
    // Every word is checked as it arrives against the fields of the
    // operation that owns its buffer, selected a cycle ahead. A commit that
    // rewrites a buffer makes its checks stale.

    reg [31:0] buffer_signature [0:BUFFERS-1];
    reg [7:0]  buffer_now       [0:BUFFERS-1];
    reg [7:0]  buffer_theta     [0:BUFFERS-1];
    reg [31:0] arrive_signature;
    reg [7:0]  arrive_now;
    reg [7:0]  arrive_theta;

    always @(posedge clk) begin
        if (start_read) begin
            buffer_signature[free_buffer] <= request_signature;
            buffer_now[free_buffer]       <= start_visit ? sweep_now : request_now;
            buffer_theta[free_buffer]     <= start_visit ? sweep_theta : request_theta;
        end
        arrive_signature <= buffer_signature[return_buffer[RETURN_STAGES-1]];
        arrive_now       <= buffer_now[return_buffer[RETURN_STAGES-1]];
        arrive_theta     <= buffer_theta[return_buffer[RETURN_STAGES-1]];
    end

    wire [31:0] arrive_word_signature = {merged_word[34:27], merged_word[25:18],
                                         merged_word[16:9], merged_word[7:0]};
    wire        arrive_match          = arrive_word_signature == arrive_signature;
    wire        arrive_signature_bad  = (^merged_word[35:27]) || (^merged_word[26:18])
                                     || (^merged_word[17:9]) || (^merged_word[8:0]);

    // age word lanes: 0 app of the even way, 1 its timestamp, 2 app of the
    // odd way, 3 its timestamp
    reg [1:0] arrive_app_set;
    reg [1:0] arrive_age_bad;
    reg [1:0] arrive_expired;
    reg [7:0] arrive_age;
    integer a;
    always @(*)
        for (a = 0; a < 2; a = a + 1) begin
            arrive_app_set[a] = merged_word[18*a +: 8] != 8'd0;
            arrive_age_bad[a] = (^merged_word[18*a +: 9]) || (^merged_word[18*a + 9 +: 9]);
            arrive_age        = arrive_now - merged_word[18*a + 9 +: 8];
            arrive_expired[a] = arrive_age >= arrive_theta;
        end

    reg [3:0] check_match         [0:BUFFERS-1];
    reg [3:0] check_signature_bad [0:BUFFERS-1];
    reg [3:0] check_app_set       [0:BUFFERS-1];
    reg [3:0] check_age_bad       [0:BUFFERS-1];
    reg [3:0] check_expired       [0:BUFFERS-1];

    always @(posedge clk)
        if (arrive)
            case (arrive_word)
                3'd4: begin
                    check_app_set[arrive_buffer][1:0] <= arrive_app_set;
                    check_age_bad[arrive_buffer][1:0] <= arrive_age_bad;
                    check_expired[arrive_buffer][1:0] <= arrive_expired;
                end
                3'd5: begin
                    check_app_set[arrive_buffer][3:2] <= arrive_app_set;
                    check_age_bad[arrive_buffer][3:2] <= arrive_age_bad;
                    check_expired[arrive_buffer][3:2] <= arrive_expired;
                end
                default: begin
                    check_match[arrive_buffer][arrive_word[1:0]]         <= arrive_match;
                    check_signature_bad[arrive_buffer][arrive_word[1:0]] <= arrive_signature_bad;
                end
            endcase

    // checks of the loading buffer, word 3 taken from the arriving word
    reg [3:0] head_valid;
    reg [3:0] head_match;
    reg [3:0] head_expired;
    reg [3:0] head_bad;
    reg       head_signature_match;
    reg       head_signature_bad;
    integer   b;
    always @(*)
        for (b = 0; b < 4; b = b + 1) begin
            head_signature_match = b == 3 && head_arriving ? arrive_match
                                 : check_match[op_head_buffer][b];
            head_signature_bad   = b == 3 && head_arriving ? arrive_signature_bad
                                 : check_signature_bad[op_head_buffer][b];
            head_bad[b]     = check_age_bad[op_head_buffer][b]
                           || (check_app_set[op_head_buffer][b] && head_signature_bad);
            head_valid[b]   = !head_bad[b] && check_app_set[op_head_buffer][b];
            head_match[b]   = head_valid[b] && head_signature_match;
            head_expired[b] = head_valid[b] && check_expired[op_head_buffer][b];
        end

    // ------------------------------------------------------------------------
    // Execute stage: load
    // ------------------------------------------------------------------------

    always @(posedge clk)
        if (load) begin
            x_kind      <= op_head_kind;
            x_init      <= op_head_init;
            x_last      <= op_head_last;
            x_epoch     <= op_head_epoch;
            x_tag       <= op_head_tag;
            x_pending   <= op_head_pending;
            x_signature <= op_head_sig;
            x_app       <= op_head_app;
            x_now       <= op_head_now;
            x_theta     <= op_head_theta;
            x_found     <= (op_head_kind == K_INSERT || op_head_kind == K_CANCEL) && pending_valid;
            if (op_head_kind == K_INSERT || op_head_kind == K_CANCEL) begin
                x_bucket <= pending_bucket;
                x_image  <= pending_image;
            end else begin
                x_bucket <= op_head_bucket;
                x_image  <= {buffer_image[op_head_buffer][215:144],
                             head_arriving ? merged_word : buffer_image[op_head_buffer][143:108],
                             buffer_image[op_head_buffer][107:0]};
            end
        end

    // ------------------------------------------------------------------------
    // Execute stage: check ways
    // ------------------------------------------------------------------------
    // Signature lanes count only for a way whose application is not 0,
    // because the initialization pass leaves words 0 to 3 as they powered up.

    reg [31:0] way_signature [0:3];
    reg [7:0]  way_app       [0:3];
    reg [7:0]  way_timestamp [0:3];
    reg [3:0]  way_valid;
    reg [3:0]  way_bad;
    reg [35:0] age_word;
    reg [35:0] signature_word;
    reg [8:0]  app_lane;
    reg [8:0]  time_lane;
    reg        signature_bad;
    integer v;
    always @(*)
        for (v = 0; v < 4; v = v + 1) begin
            signature_word   = x_image[36*v +: 36];
            age_word         = x_image[36*(4 + v/2) +: 36];
            app_lane         = age_word[18*(v%2) +: 9];
            time_lane        = age_word[18*(v%2) + 9 +: 9];
            way_signature[v] = {signature_word[34:27], signature_word[25:18],
                                signature_word[16:9], signature_word[7:0]};
            way_app[v]       = app_lane[7:0];
            way_timestamp[v] = time_lane[7:0];
            signature_bad    = (^signature_word[35:27]) || (^signature_word[26:18])
                            || (^signature_word[17:9]) || (^signature_word[8:0]);
            way_bad[v]       = (^app_lane) || (^time_lane) || (app_lane[7:0] != 8'd0 && signature_bad);
            way_valid[v]     = !way_bad[v] && app_lane[7:0] != 8'd0;
        end

    reg [7:0] way_age [0:3];
    integer c;
    always @(*)
        for (c = 0; c < 4; c = c + 1)
            way_age[c] = x_now - way_timestamp[c];

    // oldest way, lowest way on a tie, from the six comparisons at once
    wire [7:0] age0 = way_age[0];
    wire [7:0] age1 = way_age[1];
    wire [7:0] age2 = way_age[2];
    wire [7:0] age3 = way_age[3];
    wire       older10 = age1 > age0;
    wire       older20 = age2 > age0;
    wire       older30 = age3 > age0;
    wire       older21 = age2 > age1;
    wire       older31 = age3 > age1;
    wire       older32 = age3 > age2;
    wire [1:0] oldest  = (!older10 && !older20 && !older30) ? 2'd0
                       : (older10 && !older21 && !older31)  ? 2'd1
                       : (older20 && older21 && !older32)   ? 2'd2 : 2'd3;

    integer w;
    always @(posedge clk)
        if (load_checked) begin
            x_parity      <= |head_bad;
            x_way_valid   <= head_valid;
            x_way_match   <= head_match;
            x_way_expired <= head_expired;
        end else if (x_state == X_CHECK) begin
            x_parity <= |way_bad;
            x_oldest <= oldest;
            for (w = 0; w < 4; w = w + 1) begin
                x_way_valid[w]      <= way_valid[w];
                x_way_match[w]      <= way_valid[w] && way_signature[w] == x_signature;
                x_way_expired[w]    <= way_valid[w] && way_age[w] >= x_theta;
            end
        end

    // ------------------------------------------------------------------------
    // Execute stage: choose
    // ------------------------------------------------------------------------

    function [1:0] lowest;
        input [3:0] set;
        lowest = set[0] ? 2'd0 : set[1] ? 2'd1 : set[2] ? 2'd2 : {2{set[3]}};
    endfunction

    wire [3:0] live_match = x_way_match & ~x_way_expired;
    wire [3:0] dead_match = x_way_match & x_way_expired;
    wire [3:0] empty_ways = ~x_way_valid;


    reg [3:0] delete_ways;
    reg [3:0] victim;
    reg [1:0] chosen;
    reg       chose_expired;
    reg       chose_eviction;
    always @(*) begin
        delete_ways    = 4'd0;
        chosen         = 2'd0;
        chose_expired  = 1'b0;
        chose_eviction = 1'b0;
        case (x_kind)
            K_LOOKUP:
                if (!x_init) begin
                    delete_ways = dead_match;
                    chosen      = lowest(live_match);
                end
            K_VISIT:
                delete_ways = x_way_expired;
            K_INSERT:
                if (|x_way_match)
                    chosen = lowest(x_way_match);
                else if (|empty_ways)
                    chosen = lowest(empty_ways);
                else if (|x_way_expired) begin
                    chosen        = lowest(x_way_expired);
                    chose_expired = 1'b1;
                end else begin
                    chosen         = x_oldest;
                    chose_eviction = 1'b1;
                end
            default: ;
        endcase
        victim = 4'b0001 << chosen;
    end

    wire       lookup_hit   = x_kind == K_LOOKUP && !x_init && |live_match;
    wire       insert_write = x_kind == K_INSERT && x_found;
    wire [8:0] now_lane     = lane_of(x_now);
    wire [8:0] app_new_lane = lane_of(x_app);

    // lanes of an age word: 0 app of the even way, 1 its timestamp, 2 app of
    // the odd way, 3 its timestamp
    wire [3:0] app_written  = delete_ways | (insert_write ? victim : 4'd0);
    wire [3:0] time_written = (lookup_hit || insert_write) ? victim : 4'd0;
    wire [8:0] app_value    = insert_write ? app_new_lane : 9'd0;

    reg [3:0]  age_lanes [0:1];
    reg [35:0] age_data  [0:1];
    integer h;
    always @(*)
        for (h = 0; h < 2; h = h + 1) begin
            age_lanes[h] = {time_written[2*h + 1], app_written[2*h + 1],
                            time_written[2*h], app_written[2*h]};
            age_data[h]  = {now_lane, app_value, now_lane, app_value};
        end

    always @(posedge clk)
        if (x_state == X_CHOOSE) begin
            x_hit     <= lookup_hit;
            x_way     <= chosen;
            x_full    <= x_kind == K_LOOKUP && !x_init && !lookup_hit && pending_full;
            x_park    <= x_kind == K_LOOKUP && !x_init && !lookup_hit && !pending_full;
            x_slot    <= pending_slot;
            x_created <= insert_write && !(|x_way_match);
            x_evicted <= insert_write && chose_eviction;
            x_deleted <= |delete_ways;
            x_reason  <= x_kind == K_VISIT ? 2'd0 : chose_eviction ? 2'd2 : 2'd1;

            if (insert_write)
                group_lanes <= ({20'd0, 4'b1111} << (4*chosen))
                             | ({20'd0, chosen[1] ? age_lanes[1] : age_lanes[0]} << (16 + 4*chosen[1]));
            else
                group_lanes <= {age_lanes[1], age_lanes[0], 16'd0};

            if (insert_write) begin
                x_group_a       <= 1'b1;
                x_group_a_word  <= {1'b0, chosen};
                x_group_a_lanes <= 4'b1111;
                x_group_a_data  <= {lane_of(x_signature[31:24]), lane_of(x_signature[23:16]),
                                    lane_of(x_signature[15:8]), lane_of(x_signature[7:0])};
                x_group_b       <= 1'b1;
                x_group_b_word  <= {2'b10, chosen[1]};
                x_group_b_lanes <= chosen[1] ? age_lanes[1] : age_lanes[0];
                x_group_b_data  <= {now_lane, app_value, now_lane, app_value};
            end else begin
                x_group_a       <= |age_lanes[0];
                x_group_a_word  <= 3'd4;
                x_group_a_lanes <= age_lanes[0];
                x_group_a_data  <= age_data[0];
                x_group_b       <= |age_lanes[1];
                x_group_b_word  <= 3'd5;
                x_group_b_lanes <= age_lanes[1];
                x_group_b_data  <= age_data[1];
            end
        end

    // ------------------------------------------------------------------------
    // Execute stage: commit and responses
    // ------------------------------------------------------------------------

    // The write queue room is judged one cycle ahead. Only commits push, so
    // the room can only grow until this commit.
    reg commit_armed;

    always @(posedge clk or posedge execute_reset)
        if (execute_reset)
            commit_armed <= 1'b0;
        else
            commit_armed <= !execute_flush && !link_down && queue_room
                         && (x_state == X_CHOOSE || (x_state == X_COMMIT && !commit));

    // Arming takes link_down itself, so no commit falls in the flush cycle.
    assign commit = commit_armed;
    assign commit_writes = commit && (x_group_a || x_group_b);

    // The first response leaves in the commit cycle when the output is free.
    // A lookup result goes ahead of the flow ends of its deleted ways, and
    // an insert result after the flow end of the way it reused.
    wire       response_free = !response_valid || response_ready;
    wire       has_response  = x_ends != 4'd0 || x_result;
    wire       emit          = !execute_flush && response_free && has_response
                            && (x_state == X_EMIT || commit);
    wire       result_first  = x_kind == K_LOOKUP && x_result;
    wire [1:0] end_way       = lowest(x_ends);
    wire       last_response = x_ends == 4'd0 || (x_ends == (4'b0001 << end_way) && !x_result);
    wire       done          = (emit && last_response) || (commit && !has_response);

    wire [7:0]  end_app       = way_app[end_way];
    wire [7:0]  end_timestamp = way_timestamp[end_way];
    wire [31:0] end_signature = way_signature[end_way];
    wire [14:0] x_bucket_field = {{(15 - BW){1'b0}}, x_bucket};

    // A lookup result leaves in the choose cycle when the output is free and
    // the arming terms make the commit follow at once.
    wire choose_park  = x_kind == K_LOOKUP && !x_init && !lookup_hit && !pending_full;
    wire choose_full  = x_kind == K_LOOKUP && !x_init && !lookup_hit && pending_full;
    assign early_result = x_state == X_CHOOSE && x_kind == K_LOOKUP
                       && !execute_flush && !link_down && queue_room && response_free;

    wire [86:0] early_response = {R_LOOKUP, x_epoch, x_tag, choose_park ? pending_slot : 4'd0,
                                  2'd0, x_parity && !x_init, |delete_ways, x_init, choose_full, choose_park,
                                  lookup_hit, x_bucket_field, x_signature,
                                  lookup_hit ? way_app[chosen] : 8'd0, 8'd0, lookup_hit ? chosen : 2'd0};

    reg [86:0] next_response;
    always @(*) begin
        if (result_first)
            next_response = {R_LOOKUP, x_epoch, x_tag, x_park ? x_slot : 4'd0,
                             2'd0, x_parity && !x_init, x_deleted, x_init, x_full, x_park, x_hit,
                             x_bucket_field, x_signature, x_hit ? way_app[x_way] : 8'd0,
                             8'd0, x_hit ? x_way : 2'd0};
        else if (x_ends != 4'd0)
            next_response = {R_FLOWEND, x_epoch, x_tag, 4'd0, 6'd0, x_reason, x_bucket_field,
                             end_signature, end_app, end_timestamp, end_way};
        else if (x_kind == K_INSERT)
            next_response = {R_INSERT, x_epoch, x_tag, 4'd0,
                             2'd0, x_parity && x_found, 2'd0, !x_found, x_evicted, x_created,
                             x_found ? x_bucket_field : 15'd0, x_signature, x_app,
                             8'd0, x_found ? x_way : 2'd0};
        else
            next_response = {R_DONE, x_epoch, x_tag, 4'd0, 8'd0, 15'd0, 32'd0, 8'd0, 8'd0, 2'd0};
    end

    always @(posedge clk or posedge execute_reset)
        if (execute_reset)
            response_valid <= 1'b0;
        else if (execute_flush)
            response_valid <= 1'b0;
        else if (emit || early_result)
            response_valid <= 1'b1;
        else if (response_ready)
            response_valid <= 1'b0;

    always @(posedge clk)
        if (early_result)
            response_data <= early_response;
        else if (emit)
            response_data <= next_response;

    always @(posedge clk or posedge execute_reset)
        if (execute_reset)
            x_state <= X_IDLE;
        else if (execute_flush)
            x_state <= X_IDLE;
        else
            case (x_state)
                X_IDLE:   if (load) x_state <= load_checked ? X_CHOOSE : X_CHECK;
                X_CHECK:  x_state <= X_CHOOSE;
                X_CHOOSE: x_state <= X_COMMIT;
                X_COMMIT: if (commit) x_state <= done ? X_IDLE : X_EMIT;
                X_EMIT:   if (done) x_state <= X_IDLE;
                default:  x_state <= X_IDLE;
            endcase

    // result and flow ends still to send, lowest way first
    always @(posedge clk)
        if (x_state == X_CHOOSE)
            x_result <= (x_kind == K_LOOKUP && !early_result) || x_kind == K_INSERT
                     || (x_kind == K_VISIT && x_last);
        else if (emit && result_first)
            x_result <= 1'b0;

    always @(posedge clk)
        if (x_state == X_CHOOSE) begin
            if (insert_write && (chose_expired || chose_eviction))
                x_ends <= victim;
            else
                x_ends <= delete_ways;
        end else if (emit && !result_first && x_ends != 4'd0) begin
            x_ends <= x_ends & ~(4'b0001 << end_way);
        end

endmodule
