// ============================================================================
// host_bridge.v  32-bit synchronous FIFO bridge and register bus master
// ============================================================================

module host_bridge #(
    parameter BURST_LOG2 = 6
) (
    // Host pins (host_clk)
    input  wire        host_clk,
    input  wire        host_reset,
    input  wire        host_power_on,
    inout  wire [31:0] bridge_data,
    inout  wire [3:0]  bridge_be,
    input  wire        bridge_txe_n,
    input  wire        bridge_rxf_n,
    output wire        bridge_wr_n,
    output wire        bridge_rd_n,
    output wire        bridge_oe_n,

    // Domain reset register (host_clk)
    output reg         domain_reset_valid,
    output reg  [9:0]  domain_reset_bits,
    input  wire        reset_busy,

    // Register bus master (core_clk)
    input  wire        core_clk,
    input  wire        core_reset,
    output reg         bus_select,
    output reg         bus_write,
    output reg  [15:0] bus_address,
    output reg  [31:0] bus_write_data,
    input  wire        bus_ready,
    input  wire [31:0] bus_read_data,

    // Tap records (core_clk)
    input  wire        record_valid,
    output wire        record_ready,
    input  wire [31:0] record_data,
    input  wire        record_last
);

    localparam [15:0] DOMAIN_RESET_ADDRESS = 16'h0008;

    localparam [1:0] MODE_READ          = 2'd0;
    localparam [1:0] MODE_TURN_TO_WRITE = 2'd1;
    localparam [1:0] MODE_WRITE         = 2'd2;
    localparam [1:0] MODE_TURN_TO_READ  = 2'd3;

    genvar i;

    // ========================================================================
    // I/O cell registers
    // ========================================================================
    // Every bridge pin is registered in its I/O cell. A register packs into
    // the I/O cell only when it alone drives the pad, or alone loads it, so
    // the fabric keeps its own copies of what was launched.
    //
    // The registers use CEMUX "CE" with CE tied high and leave M open.
    // nextpnr-ecp5 0.11.1 leaves a CE or M connection of an I/O register with
    // CEMUX "1" dangling when it packs the register, and later aborts.
    /* verilator lint_off PINMISSING */

    wire        rxf_q;
    wire        txe_q;
    wire [31:0] data_q;
    wire [31:0] data_pad_in;
    wire [31:0] data_pad_out;
    wire [35:0] release_pad;
    wire [3:0]  be_pad_out;
    wire [3:0]  unused_be_in;

    reg         oe_n_next;
    reg         rd_n_next;
    reg         wr_n_next;
    reg         drive_next;
    reg  [31:0] data_next;

    (* syn_useioff = 1, ioff_dir = "input" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("CE"), .REGSET("SET"), .SRMODE("ASYNC"))
        rxf_register (.CLK(host_clk), .LSR(host_reset), .CE(1'b1), .DI(bridge_rxf_n), .Q(rxf_q));

    (* syn_useioff = 1, ioff_dir = "input" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("CE"), .REGSET("SET"), .SRMODE("ASYNC"))
        txe_register (.CLK(host_clk), .LSR(host_reset), .CE(1'b1), .DI(bridge_txe_n), .Q(txe_q));

    (* syn_useioff = 1, ioff_dir = "output" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("CE"), .REGSET("SET"), .SRMODE("ASYNC"))
        oe_n_register (.CLK(host_clk), .LSR(host_reset), .CE(1'b1), .DI(oe_n_next), .Q(bridge_oe_n));

    (* syn_useioff = 1, ioff_dir = "output" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("CE"), .REGSET("SET"), .SRMODE("ASYNC"))
        rd_n_register (.CLK(host_clk), .LSR(host_reset), .CE(1'b1), .DI(rd_n_next), .Q(bridge_rd_n));

    (* syn_useioff = 1, ioff_dir = "output" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("CE"), .REGSET("SET"), .SRMODE("ASYNC"))
        wr_n_register (.CLK(host_clk), .LSR(host_reset), .CE(1'b1), .DI(wr_n_next), .Q(bridge_wr_n));

    // DATA pads: input, output and release registers share clock and reset,
    // as one I/O cell requires.
    generate
        for (i = 0; i < 32; i = i + 1) begin : data_pad
            (* syn_useioff = 1, ioff_dir = "input" *)
            TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("CE"), .REGSET("RESET"), .SRMODE("ASYNC"))
                input_register (.CLK(host_clk), .LSR(host_reset), .CE(1'b1), .DI(data_pad_in[i]), .Q(data_q[i]));

            (* syn_useioff = 1, ioff_dir = "output" *)
            TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("CE"), .REGSET("RESET"), .SRMODE("ASYNC"))
                output_register (.CLK(host_clk), .LSR(host_reset), .CE(1'b1), .DI(data_next[i]), .Q(data_pad_out[i]));

            (* syn_useioff = 1, ioff_dir = "output" *)
            TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("CE"), .REGSET("SET"), .SRMODE("ASYNC"))
                release_register (.CLK(host_clk), .LSR(host_reset), .CE(1'b1), .DI(!drive_next), .Q(release_pad[i]));

            TRELLIS_IO #(.DIR("BIDIR"))
                pad (.B(bridge_data[i]), .I(data_pad_out[i]), .T(release_pad[i]), .O(data_pad_in[i]));
        end

        // BE is driven all ones with DATA and never read.
        for (i = 0; i < 4; i = i + 1) begin : be_pad
            (* syn_useioff = 1, ioff_dir = "output" *)
            TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("CE"), .REGSET("SET"), .SRMODE("ASYNC"))
                output_register (.CLK(host_clk), .LSR(host_reset), .CE(1'b1), .DI(1'b1), .Q(be_pad_out[i]));

            (* syn_useioff = 1, ioff_dir = "output" *)
            TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("CE"), .REGSET("SET"), .SRMODE("ASYNC"))
                release_register (.CLK(host_clk), .LSR(host_reset), .CE(1'b1), .DI(!drive_next), .Q(release_pad[32 + i]));

            TRELLIS_IO #(.DIR("BIDIR"))
                pad (.B(bridge_be[i]), .I(be_pad_out[i]), .T(release_pad[32 + i]), .O(unused_be_in[i]));
        end
    endgenerate
    /* verilator lint_on PINMISSING */

    // ========================================================================
    // Slot tracking (host_clk)
    // ========================================================================
    // A slot is one CLK period on the pins. The outcome of a slot is seen one
    // cycle after it, when TXE_N and RXF_N of that edge leave the I/O cells.

    reg read_slot_now;
    reg read_slot_last;
    reg write_slot_now;
    reg write_slot_last;

    wire word_received = read_slot_last && !rxf_q;
    wire word_accepted = write_slot_last && !txe_q;

    // ========================================================================
    // Receive buffer (host_clk)
    // ========================================================================
    // Up to three words can be in flight when RD_N is decided, so RD_N is
    // held low only while at least four of the sixteen entries are free. The
    // room flag is registered and one cycle old, so its threshold is 11.
    // The valid flag is registered as well but exact, because it is formed
    // from the next count.
    //
    // The room flag also stays low while a domain reset write is pending, so
    // no word is in flight when the host domain is reset. The buffer and the
    // parser are cleared only at power-on, and the words read after the
    // reset write are parsed once the reset is over.

    reg  [31:0] receive_buffer [0:15];
    reg  [4:0]  receive_write;
    reg  [4:0]  receive_read;
    wire [4:0]  receive_count = receive_write - receive_read;
    reg         receive_valid;
    wire [31:0] receive_word  = receive_buffer[receive_read[3:0]];
    reg         receive_room;
    reg         receive_pop;
    reg         reset_pending;

    always @(posedge host_clk)
        if (word_received)
            receive_buffer[receive_write[3:0]] <= data_q;

    always @(posedge host_clk or posedge host_power_on)
        if (host_power_on) begin
            receive_write <= 5'd0;
            receive_read  <= 5'd0;
            receive_room  <= 1'b1;
            receive_valid <= 1'b0;
        end else begin
            receive_room  <= (receive_count <= 5'd11) && !reset_pending;
            receive_valid <= word_received || (receive_count > 5'd1)
                          || (receive_count == 5'd1 && !receive_pop);
            if (word_received)
                receive_write <= receive_write + 5'd1;
            if (receive_pop)
                receive_read <= receive_read + 5'd1;
        end

    // ========================================================================
    // Command parser (host_clk)
    // ========================================================================
    // Writes to the domain reset register never reach the core. They wait
    // until every earlier command has its response on the way out, queue
    // their own acknowledge, and pulse the resets once the host has taken it.
    // The next command is parsed once reset_control reports every pulsed
    // domain out of reset.

    localparam [2:0] PARSE_HEADER      = 3'd0;
    localparam [2:0] PARSE_DATA        = 3'd1;
    localparam [2:0] PARSE_RESET_DRAIN = 3'd2;
    localparam [2:0] PARSE_RESET_ACK   = 3'd3;
    localparam [2:0] PARSE_RESET_PULSE = 3'd4;
    localparam [2:0] PARSE_RESET_WAIT  = 3'd5;

    reg  [2:0]  parse_state;
    reg  [15:0] parse_address;
    reg         parse_reset;
    reg  [9:0]  reset_bits;
    reg         host_reset_pending;
    reg         records_held;
    reg  [10:0] outstanding;
    reg         local_ack_request;
    reg         local_ack_valid;
    reg         local_ack_sent;

    wire        command_write_ready;
    wire        command_write_down;
    wire [9:0]  command_write_free;
    reg         command_push;
    reg  [48:0] command_entry;

    wire        response_read_valid;
    wire [48:0] response_read_data;
    wire        response_read_down;
    wire        response_take;

    wire [3:0]  receive_opcode = receive_word[31:28];
    wire        command_pushed = command_push && command_write_ready;

    // A command is pushed only while the response FIFO is up as well. The
    // outstanding count restarts while either crossing is down, and would
    // miss a command pushed before the response FIFO came up.
    wire        command_open   = command_write_ready && !response_read_down;

    always @(*) begin
        receive_pop   = 1'b0;
        command_push  = 1'b0;
        command_entry = {1'b0, receive_word[15:0], 32'd0};
        case (parse_state)
            PARSE_HEADER:
                if (receive_valid) begin
                    if (receive_opcode == 4'h2) begin
                        command_push = !response_read_down;
                        receive_pop  = command_open;
                    end else
                        receive_pop = 1'b1;
                end
            PARSE_DATA:
                if (receive_valid) begin
                    command_entry = {1'b1, parse_address, receive_word};
                    if (parse_reset)
                        receive_pop = 1'b1;
                    else begin
                        command_push = !response_read_down;
                        receive_pop  = command_open;
                    end
                end
            default: ;
        endcase
    end

    // reset_control takes the request at the edge that ends
    // PARSE_RESET_PULSE and raises reset_busy at the same edge, so the wait
    // never sees the flag before the pulse.
    always @(posedge host_clk or posedge host_power_on)
        if (host_power_on) begin
            parse_state        <= PARSE_HEADER;
            parse_address      <= 16'd0;
            parse_reset        <= 1'b0;
            reset_bits         <= 10'd0;
            reset_pending      <= 1'b0;
            host_reset_pending <= 1'b0;
            local_ack_request  <= 1'b0;
            domain_reset_valid <= 1'b0;
            domain_reset_bits  <= 10'd0;
        end else begin
            local_ack_request  <= 1'b0;
            domain_reset_valid <= 1'b0;
            case (parse_state)
                PARSE_HEADER:
                    if (receive_valid && receive_opcode == 4'h1) begin
                        parse_address <= receive_word[15:0];
                        parse_reset   <= (receive_word[15:0] == DOMAIN_RESET_ADDRESS);
                        parse_state   <= PARSE_DATA;
                    end
                PARSE_DATA:
                    if (receive_valid) begin
                        if (parse_reset) begin
                            reset_bits         <= receive_word[9:0];
                            reset_pending      <= 1'b1;
                            host_reset_pending <= receive_word[9];
                            parse_state        <= PARSE_RESET_DRAIN;
                        end else if (command_open)
                            parse_state <= PARSE_HEADER;
                    end
                PARSE_RESET_DRAIN:
                    if (outstanding == 11'd0) begin
                        local_ack_request <= 1'b1;
                        parse_state       <= PARSE_RESET_ACK;
                    end
                PARSE_RESET_ACK:
                    if (local_ack_sent) begin
                        domain_reset_valid <= 1'b1;
                        domain_reset_bits  <= reset_bits;
                        parse_state        <= PARSE_RESET_PULSE;
                    end
                PARSE_RESET_PULSE:
                    parse_state <= PARSE_RESET_WAIT;
                default:
                    if (!reset_busy) begin
                        reset_pending      <= 1'b0;
                        host_reset_pending <= 1'b0;
                        parse_state        <= PARSE_HEADER;
                    end
            endcase
        end

    // Commands lost to a core reset never answer, so the count restarts
    // whenever either crossing is down. Pushes and takes are counted one
    // cycle late to keep the adder off the parser path. A domain reset write
    // needs at least two more cycles to reach the drain state, so it never
    // sees a stale zero.
    reg push_counted;
    reg take_counted;

    always @(posedge host_clk or posedge host_reset)
        if (host_reset) begin
            push_counted <= 1'b0;
            take_counted <= 1'b0;
            outstanding  <= 11'd0;
        end else begin
            push_counted <= command_pushed;
            take_counted <= response_take;
            if (command_write_down || response_read_down)
                outstanding <= 11'd0;
            else
                outstanding <= outstanding + {10'd0, push_counted} - {10'd0, take_counted};
        end

    // ========================================================================
    // Transmit packets (host_clk)
    // ========================================================================
    // The packer moves whole packets into the transmit queue, one word a
    // cycle. A response entry leaves its stage with its header word and the
    // data follows from a hold register, so a read response is never cut by
    // a core reset. A record is taken whole, and only between responses. The
    // domain reset acknowledge follows any staged response.
    //
    // A host reset cuts whatever follows the acknowledge on the pins. Once
    // the acknowledge of a write that resets the host domain is queued, no
    // record starts until that reset is over.

    wire        record_read_valid;
    wire [32:0] record_read_data;
    wire        record_read_down;

    reg  [48:0] response_stage;
    reg         response_staged;
    reg  [31:0] record_head;
    reg  [31:0] record_next;
    reg  [1:0]  record_count;

    reg         in_packet;
    reg         packet_record;
    reg  [15:0] packet_left;
    reg         record_broken;
    reg         response_second;
    reg  [31:0] response_hold;

    // Record stage of two words, refilled on registered state only
    wire        record_read_ready = (record_count != 2'd2);
    wire        record_take       = record_read_valid && record_read_ready;
    wire        unused_record_last = record_read_data[32];

    assign response_take = !response_staged && response_read_valid;

    reg         queue_room;
    wire        response_available = response_second || response_staged || local_ack_valid;
    wire        choose_record      = in_packet ? packet_record : !(response_available || records_held);
    wire [48:0] response_entry     = response_staged ? response_stage
                                                     : {1'b0, DOMAIN_RESET_ADDRESS, 32'd0};
    wire [31:0] response_header    = {response_entry[48] ? 4'h2 : 4'h1, 12'h000, response_entry[47:32]};
    wire [31:0] response_word      = response_second ? response_hold : response_header;
    wire        record_available   = record_broken || (record_count != 2'd0 && !record_read_down);
    wire [31:0] record_word        = record_broken ? 32'hFFFF_FFFF : record_head;

    wire        head_valid = choose_record ? record_available : response_available;
    wire [31:0] head_word  = choose_record ? record_word : response_word;
    wire        head_local = !choose_record && !response_second && !response_staged;
    wire        head_pop   = head_valid && queue_room;
    wire        record_pop = head_pop && choose_record && !record_broken;
    wire        record_end = in_packet && packet_record && (packet_left == 16'd1);

    always @(posedge host_clk or posedge host_reset)
        if (host_reset) begin
            response_stage  <= 49'd0;
            response_staged <= 1'b0;
        end else begin
            if (response_take) begin
                response_stage  <= response_read_data;
                response_staged <= 1'b1;
            end else if (head_pop && !choose_record && !response_second)
                response_staged <= 1'b0;
        end

    always @(posedge host_clk or posedge host_reset)
        if (host_reset) begin
            record_head  <= 32'd0;
            record_next  <= 32'd0;
            record_count <= 2'd0;
        end else if (record_read_down)
            record_count <= 2'd0;
        else
            case ({record_take, record_pop})
                2'b10: begin
                    if (record_count == 2'd0)
                        record_head <= record_read_data[31:0];
                    else
                        record_next <= record_read_data[31:0];
                    record_count <= record_count + 2'd1;
                end
                2'b01: begin
                    record_head  <= record_next;
                    record_count <= record_count - 2'd1;
                end
                2'b11:
                    if (record_count == 2'd1)
                        record_head <= record_read_data[31:0];
                    else begin
                        record_head <= record_next;
                        record_next <= record_read_data[31:0];
                    end
                default: ;
            endcase

    // A record cut short by a reset of its FIFO is completed with words of
    // all ones, so the host keeps its framing.
    always @(posedge host_clk or posedge host_reset)
        if (host_reset) begin
            local_ack_valid <= 1'b0;
            records_held    <= 1'b0;
            in_packet       <= 1'b0;
            packet_record   <= 1'b0;
            packet_left     <= 16'd0;
            record_broken   <= 1'b0;
            response_second <= 1'b0;
            response_hold   <= 32'd0;
        end else begin
            if (local_ack_request)
                local_ack_valid <= 1'b1;

            if (!host_reset_pending)
                records_held <= 1'b0;

            if (head_pop) begin
                if (head_local) begin
                    local_ack_valid <= 1'b0;
                    records_held    <= host_reset_pending;
                end
                if (!in_packet) begin
                    packet_record <= choose_record;
                    packet_left   <= head_word[15:0];
                    in_packet     <= choose_record ? (head_word[15:0] != 16'd0) : response_entry[48];
                end else if (packet_record) begin
                    packet_left <= packet_left - 16'd1;
                    in_packet   <= (packet_left != 16'd1);
                end else
                    in_packet <= 1'b0;
                if (!choose_record) begin
                    response_second <= !response_second && response_entry[48];
                    response_hold   <= response_entry[31:0];
                end
            end

            if (head_pop && record_end)
                record_broken <= 1'b0;
            else if (record_read_down && in_packet && packet_record)
                record_broken <= 1'b1;
        end

    // ========================================================================
    // Transmit queue and replay (host_clk)
    // ========================================================================
    // Whether a word passed is known two cycles after it was launched, so a
    // word is launched every cycle and kept until its outcome is seen. A word
    // is launched only while the latest TXE_N seen is low. The host keeps
    // TXE_N high for at least two edges, so the word after a refused one is
    // refused as well, and the launch restarts from the oldest word that has
    // not passed.
    //
    // A rewind needs TXE_N high and a launch needs it low, so a launch
    // always starts from queue_launch. Launch and DATA skip the rewind
    // multiplexer for this reason, which keeps TXE_N off the queue RAM.

    reg  [31:0] queue_word [0:15];
    reg  [4:0]  queue_fill;
    reg  [4:0]  queue_launch;
    reg  [4:0]  queue_done;
    reg  [4:0]  slot_index_now;
    reg  [4:0]  slot_index_last;
    reg  [4:0]  local_index;
    reg         local_queued;
    reg         words_queued;

    wire [4:0]  queue_count  = queue_fill - queue_done;
    wire        word_refused = write_slot_last && txe_q;
    wire        rewind       = word_refused && (slot_index_last == queue_done);
    wire [4:0]  launch_index = rewind ? queue_done : queue_launch;
    wire        launch_ready = (queue_launch != queue_fill);
    wire [31:0] launch_word  = queue_word[queue_launch[3:0]];
    wire        launch;

    always @(posedge host_clk)
        if (head_pop)
            queue_word[queue_fill[3:0]] <= head_word;

    always @(posedge host_clk or posedge host_reset)
        if (host_reset) begin
            queue_fill      <= 5'd0;
            queue_launch    <= 5'd0;
            queue_done      <= 5'd0;
            slot_index_now  <= 5'd0;
            slot_index_last <= 5'd0;
            local_index     <= 5'd0;
            local_queued    <= 1'b0;
            local_ack_sent  <= 1'b0;
            words_queued    <= 1'b0;
            queue_room      <= 1'b1;
        end else begin
            if (head_pop)
                queue_fill <= queue_fill + 5'd1;

            // Both flags describe the next queue count, so neither lags.
            // A word is accepted only from a queue that holds it, and a
            // full queue takes no word.
            words_queued <= head_pop || (queue_count > 5'd1)
                         || (queue_count == 5'd1 && !word_accepted);
            queue_room   <= word_accepted || (queue_count < 5'd15)
                         || (queue_count == 5'd15 && !head_pop);

            if (launch)
                queue_launch <= launch_index + 5'd1;
            else if (rewind)
                queue_launch <= queue_done;
            if (word_accepted)
                queue_done <= queue_done + 5'd1;

            slot_index_now  <= launch_index;
            slot_index_last <= slot_index_now;

            local_ack_sent <= 1'b0;
            if (head_pop && head_local) begin
                local_index  <= queue_fill;
                local_queued <= 1'b1;
            end else if (word_accepted && local_queued && slot_index_last == local_index) begin
                local_queued   <= 1'b0;
                local_ack_sent <= 1'b1;
            end
        end

    // ========================================================================
    // Bus direction (host_clk)
    // ========================================================================
    // burst_words counts the slots offered since the direction was taken,
    // whether or not their words passed, so it bounds the words of a burst.

    reg  [1:0]  mode;
    reg  [1:0]  mode_next;
    reg  [BURST_LOG2:0] burst_words;

    // Queued words alone decide the direction, which keeps the packer off
    // the pad enables. A packet word reaches the queue a cycle later. The
    // flag is registered, so the queue pointers stay off the pad enables too.
    wire transmit_pending = words_queued;
    wire burst_done       = burst_words[BURST_LOG2];
    wire host_has_data    = !rxf_q;
    wire host_has_room    = !txe_q;

    // The pin outputs take the direction decision in a split form, with TXE_N
    // and RXF_N entering last. Each equals its plain form of mode_next, for
    // example drive_next == (mode_next == MODE_WRITE). The terms of
    // registered state are kept as nets, because the mapper otherwise folds
    // them into a deeper tree behind the pin flags.
    (* keep *) wire write_wanted    = (mode == MODE_READ) && transmit_pending;
    (* keep *) wire write_forced    = write_wanted && (!receive_room || burst_done);
    (* keep *) wire write_held      = (mode == MODE_TURN_TO_WRITE) || (mode == MODE_WRITE);
    (* keep *) wire drive_held      = (mode == MODE_TURN_TO_WRITE)
                                   || (mode == MODE_WRITE && transmit_pending && !receive_room);
    (* keep *) wire drive_room      = (mode == MODE_WRITE) && transmit_pending && receive_room && !burst_done;
    (* keep *) wire drive_quiet     = (mode == MODE_WRITE) && transmit_pending && receive_room && burst_done;
    (* keep *) wire launch_held     = launch_ready && (drive_held || drive_room);
    (* keep *) wire launch_quiet    = launch_ready && drive_quiet;
    (* keep *) wire read_after_turn = receive_room && (mode == MODE_TURN_TO_READ);
    (* keep *) wire read_in_place   = receive_room && (mode == MODE_READ);

    wire turn_to_write = host_has_room && (write_forced || (write_wanted && !host_has_data));
    wire read_issue    = read_after_turn || (read_in_place && !turn_to_write);
    wire drive_write   = drive_held || (drive_room && (host_has_room || !host_has_data))
                      || (drive_quiet && !host_has_data);

    assign launch = host_has_room && (launch_held || (launch_quiet && !host_has_data));

    always @(*) begin
        mode_next = mode;
        case (mode)
            MODE_READ:
                if (transmit_pending && host_has_room
                    && (!host_has_data || !receive_room || burst_done))
                    mode_next = MODE_TURN_TO_WRITE;
            MODE_TURN_TO_WRITE:
                mode_next = MODE_WRITE;
            MODE_WRITE:
                if (!transmit_pending
                    || (host_has_data && receive_room && (burst_done || !host_has_room)))
                    mode_next = MODE_TURN_TO_READ;
            default:
                mode_next = MODE_READ;
        endcase
    end

    always @(*) begin
        oe_n_next  = write_held || turn_to_write;
        rd_n_next  = !read_issue;
        drive_next = drive_write;
        wr_n_next  = !launch;
        data_next  = launch_word;
    end

    always @(posedge host_clk or posedge host_reset)
        if (host_reset) begin
            mode            <= MODE_TURN_TO_READ;
            burst_words     <= {(BURST_LOG2 + 1){1'b0}};
            read_slot_now   <= 1'b0;
            read_slot_last  <= 1'b0;
            write_slot_now  <= 1'b0;
            write_slot_last <= 1'b0;
        end else begin
            mode            <= mode_next;
            read_slot_now   <= read_issue;
            read_slot_last  <= read_slot_now;
            write_slot_now  <= launch;
            write_slot_last <= write_slot_now;
            if (mode_next != mode)
                burst_words <= {{BURST_LOG2{1'b0}}, launch || read_issue};
            else if ((launch || read_issue) && !burst_done)
                burst_words <= burst_words + 1'b1;
        end

    // ========================================================================
    // Clock domain crossings
    // ========================================================================
    // Entries are {write, address, data} towards the core and
    // {read, address, data} back.

    wire        command_read_valid;
    wire [48:0] command_read_data;
    reg         command_read_ready;
    wire        unused_command_read_down;
    wire        unused_response_write_down;
    wire        record_write_down;
    wire        record_write_ready;
    reg         record_open;
    reg         record_skip;
    wire [9:0]  unused_record_write_free;

    reg         response_write_valid;
    reg  [48:0] response_write_data;
    wire        response_write_ready;
    wire [9:0]  response_write_free;

    async_fifo #(
        .WIDTH      (49),
        .DEPTH_LOG2 (9)
    ) command_fifo (
        .write_clk   (host_clk),
        .write_reset (host_reset),
        .write_valid (command_push),
        .write_ready (command_write_ready),
        .write_data  (command_entry),
        .write_down  (command_write_down),
        .write_free  (command_write_free),
        .read_clk    (core_clk),
        .read_reset  (core_reset),
        .read_valid  (command_read_valid),
        .read_ready  (command_read_ready),
        .read_data   (command_read_data),
        .read_down   (unused_command_read_down)
    );

    async_fifo #(
        .WIDTH      (49),
        .DEPTH_LOG2 (9)
    ) response_fifo (
        .write_clk   (core_clk),
        .write_reset (core_reset),
        .write_valid (response_write_valid),
        .write_ready (response_write_ready),
        .write_data  (response_write_data),
        .write_down  (unused_response_write_down),
        .write_free  (response_write_free),
        .read_clk    (host_clk),
        .read_reset  (host_reset),
        .read_valid  (response_read_valid),
        .read_ready  (!response_staged),
        .read_data   (response_read_data),
        .read_down   (response_read_down)
    );

    async_fifo #(
        .WIDTH      (33),
        .DEPTH_LOG2 (9)
    ) record_fifo (
        .write_clk   (core_clk),
        .write_reset (core_reset),
        .write_valid (record_valid && !record_skip),
        .write_ready (record_write_ready),
        .write_data  ({record_last, record_data}),
        .write_down  (record_write_down),
        .write_free  (unused_record_write_free),
        .read_clk    (host_clk),
        .read_reset  (host_reset),
        .read_valid  (record_read_valid),
        .read_ready  (record_read_ready),
        .read_data   (record_read_data),
        .read_down   (record_read_down)
    );

    // ========================================================================
    // Record intake (core_clk)
    // ========================================================================
    // A host reset empties the record FIFO, possibly in the middle of a
    // record. The rest of that record is then taken and discarded, so the
    // host side always starts at a header.

    assign record_ready = record_skip || record_write_ready;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            record_open <= 1'b0;
            record_skip <= 1'b0;
        end else if (record_skip) begin
            if (record_valid && record_last)
                record_skip <= 1'b0;
        end else if (record_write_down) begin
            record_skip <= record_open;
            record_open <= 1'b0;
        end else if (record_valid && record_write_ready)
            record_open <= !record_last;

    // ========================================================================
    // Register bus master (core_clk)
    // ========================================================================
    // A command is taken only while its response has room, so the response
    // of an access that has side effects is never dropped. The select falls
    // for at least one cycle between accesses.

    always @(*) begin
        command_read_ready = !bus_select && !response_write_valid
                          && command_read_valid && (response_write_free != 10'd0);
    end

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            bus_select           <= 1'b0;
            bus_write            <= 1'b0;
            bus_address          <= 16'd0;
            bus_write_data       <= 32'd0;
            response_write_valid <= 1'b0;
            response_write_data  <= 49'd0;
        end else begin
            response_write_valid <= 1'b0;
            if (command_read_ready) begin
                bus_select     <= 1'b1;
                bus_write      <= command_read_data[48];
                bus_address    <= command_read_data[47:32];
                bus_write_data <= command_read_data[31:0];
            end else if (bus_select && bus_ready) begin
                bus_select           <= 1'b0;
                response_write_valid <= 1'b1;
                response_write_data  <= {!bus_write, bus_address, bus_write ? 32'd0 : bus_read_data};
            end
        end

    wire unused_bridge = &{1'b0, command_write_free, response_write_ready, unused_be_in,
                           unused_command_read_down, unused_response_write_down,
                           unused_record_write_free, unused_record_last};

endmodule
