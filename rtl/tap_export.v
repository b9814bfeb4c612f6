// ============================================================================
// tap_export.v  Tap record export FIFO and sampler
// ============================================================================

module tap_export (
    input  wire        core_clk,
    input  wire        core_reset,

    // Records from the flow manager
    input  wire        record_in_valid,
    output wire        record_in_ready,
    input  wire [31:0] record_in_data,
    input  wire        record_in_last,

    // Records to the host bridge
    output wire        record_out_valid,
    input  wire        record_out_ready,
    output wire [31:0] record_out_data,
    output wire        record_out_last,

    // Register bus slave, 0x0580-0x058F
    input  wire        bus_select,
    input  wire        bus_write,
    input  wire [15:0] bus_address,
    input  wire [31:0] bus_write_data,
    output reg         bus_ready,
    output reg  [31:0] bus_read_data
);

    localparam [3:0]  KIND_FLOW_START = 4'd1;
    localparam [3:0]  KIND_FLOW_END   = 4'd2;
    localparam [3:0]  KIND_SAMPLE     = 4'd3;

    localparam [13:0] FIFO_WORDS = 14'd8192;

    // Framing follows the header length, so the last flag of the input is
    // not needed. The bus decoder has already matched the upper address.
    wire unused_export = &{1'b0, record_in_last, bus_address[15:4]};

    // The export takes a word every cycle and drops what does not fit.
    assign record_in_ready = 1'b1;

    // ========================================================================
    // Registers
    // ========================================================================

    reg  [15:0] sample_period;
    reg  [15:0] sample_period_last;
    reg  [31:0] token_interval;
    reg  [7:0]  token_depth;

    reg  [31:0] starts_sent;
    reg  [31:0] ends_sent;
    reg  [31:0] samples_sent;
    reg  [31:0] starts_dropped;
    reg  [31:0] ends_dropped;
    reg  [31:0] samples_dropped;
    reg  [31:0] samples_without_token;

    wire register_access = bus_select && !bus_ready;
    wire register_write  = register_access && bus_write;
    wire period_write    = register_write && bus_address[3:0] == 4'h0;
    wire interval_write  = register_write && bus_address[3:0] == 4'h1 && bus_write_data != 32'd0;
    wire depth_write     = register_write && bus_address[3:0] == 4'h2 && bus_write_data[7:0] != 8'd0;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            bus_ready          <= 1'b0;
            bus_read_data      <= 32'd0;
            sample_period      <= 16'd64;
            sample_period_last <= 16'd63;
            token_interval     <= 32'd10000;
            token_depth        <= 8'd16;
        end else begin
            bus_ready <= register_access;

            if (period_write) begin
                sample_period      <= bus_write_data[15:0];
                sample_period_last <= bus_write_data[15:0] - 16'd1;
            end
            if (interval_write)
                token_interval <= bus_write_data;
            if (depth_write)
                token_depth <= bus_write_data[7:0];

            if (register_access)
                case (bus_address[3:0])
                    4'h0:    bus_read_data <= {16'd0, sample_period};
                    4'h1:    bus_read_data <= token_interval;
                    4'h2:    bus_read_data <= {24'd0, token_depth};
                    4'h8:    bus_read_data <= starts_sent;
                    4'h9:    bus_read_data <= ends_sent;
                    4'hA:    bus_read_data <= samples_sent;
                    4'hB:    bus_read_data <= starts_dropped;
                    4'hC:    bus_read_data <= ends_dropped;
                    4'hD:    bus_read_data <= samples_dropped;
                    4'hE:    bus_read_data <= samples_without_token;
                    default: bus_read_data <= 32'd0;
                endcase
        end

    // ========================================================================
    // Token bucket
    // ========================================================================
    // The bucket is full after a reset. A write of the interval restarts the
    // timer, and a smaller depth trims the tokens held.

    reg  [31:0] token_timer;
    reg  [7:0]  tokens;
    wire [7:0]  tokens_held = (tokens > token_depth) ? token_depth : tokens;
    wire        token_due   = (token_timer == 32'd1);
    wire        token_add   = token_due && (tokens_held < token_depth);
    wire [7:0]  tokens_up   = tokens_held + 8'd1;
    wire [7:0]  tokens_down = tokens_held - 8'd1;
    wire [7:0]  tokens_kept  = token_add ? tokens_up : tokens_held;
    wire [7:0]  tokens_taken = token_add ? tokens_held : tokens_down;
    wire        token_take;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            token_timer <= 32'd10000;
            tokens      <= 8'd16;
        end else begin
            if (interval_write)
                token_timer <= bus_write_data;
            else if (token_due)
                token_timer <= token_interval;
            else
                token_timer <= token_timer - 32'd1;

            // The take only selects a result formed ahead of the header
            // decision, which keeps the decision off the token adder.
            tokens <= token_take ? tokens_taken : tokens_kept;
        end

    // ========================================================================
    // Record intake
    // ========================================================================
    // Each record is decided at its header from the room left after every
    // record already taken. The room of a taken record is reserved at once,
    // so a record is written whole or not at all.
    //
    // A word read from the FIFO is added to the room a cycle late and the
    // decision counts it through freed, which keeps the read side off the
    // room adder. Both room results are formed before the decision selects
    // one of them.

    reg         in_valid;
    reg  [31:0] in_data;
    reg  [15:0] words_left;
    reg         expect_header;
    reg         keeping;
    reg  [15:0] sample_count;
    reg  [13:0] room;
    reg         freed;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            in_valid <= 1'b0;
            in_data  <= 32'd0;
        end else begin
            in_valid <= record_in_valid;
            in_data  <= record_in_data;
        end

    wire        header      = in_valid && expect_header;
    wire [3:0]  kind        = in_data[27:24];
    wire [15:0] length      = in_data[15:0];
    wire        fits        = (length[15:14] == 2'd0)
                           && (freed ? (room >= length[13:0]) : (room > length[13:0]));
    wire        is_start    = header && kind == KIND_FLOW_START;
    wire        is_end      = header && kind == KIND_FLOW_END;
    wire        is_sample   = header && kind == KIND_SAMPLE;
    wire        chosen      = is_sample && (sample_period != 16'd0)
                           && (sample_count == sample_period_last);
    wire        have_token  = (tokens != 8'd0);
    wire        wanted      = is_start || is_end || (chosen && have_token);
    wire        keep        = wanted && fits;
    wire        keep_start  = is_start && fits;
    wire        keep_end    = is_end && fits;
    wire        keep_sample = chosen && have_token && fits;
    wire        fetch;

    wire [13:0] room_freed    = room + {13'd0, freed};
    wire [13:0] room_reserved = room + ~length[13:0] + {13'd0, freed};

    assign token_take = keep_sample;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            words_left    <= 16'd0;
            expect_header <= 1'b1;
            keeping       <= 1'b0;
            sample_count  <= 16'd0;
            room          <= FIFO_WORDS;
            freed         <= 1'b0;
        end else begin
            // expect_header is the registered form of words_left == 0
            if (header) begin
                words_left    <= length;
                expect_header <= (length == 16'd0);
                keeping       <= keep;
            end else if (in_valid) begin
                words_left    <= words_left - 16'd1;
                expect_header <= (words_left == 16'd1);
            end

            if (period_write)
                sample_count <= 16'd0;
            else if (is_sample && sample_period != 16'd0)
                sample_count <= chosen ? 16'd0 : sample_count + 16'd1;

            freed <= fetch;
            room  <= keep ? room_reserved : room_freed;
        end

    // Counters
    // Each event is registered once before its counter, so the header
    // decision does not reach the counter enables. A counter can read one
    // event short for a single cycle.
    reg  [6:0]  events;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            events                <= 7'd0;
            starts_sent           <= 32'd0;
            ends_sent             <= 32'd0;
            samples_sent          <= 32'd0;
            starts_dropped        <= 32'd0;
            ends_dropped          <= 32'd0;
            samples_dropped       <= 32'd0;
            samples_without_token <= 32'd0;
        end else begin
            events <= {chosen && !have_token,
                       chosen && have_token && !fits,
                       is_end && !fits,
                       is_start && !fits,
                       keep_sample,
                       keep_end,
                       keep_start};

            if (events[0])
                starts_sent <= starts_sent + 32'd1;
            if (events[1])
                ends_sent <= ends_sent + 32'd1;
            if (events[2])
                samples_sent <= samples_sent + 32'd1;
            if (events[3])
                starts_dropped <= starts_dropped + 32'd1;
            if (events[4])
                ends_dropped <= ends_dropped + 32'd1;
            if (events[5])
                samples_dropped <= samples_dropped + 32'd1;
            if (events[6])
                samples_without_token <= samples_without_token + 32'd1;
        end

    // ========================================================================
    // Export FIFO, 8,192 x 32 bits
    // ========================================================================
    // Each block RAM holds two bits of every word (8,192 x 2), so no read
    // multiplexer follows the RAMs.

    reg         write_enable;
    reg  [31:0] write_data;
    reg  [13:0] write_pointer;
    reg  [13:0] read_pointer;
    reg         stored;
    wire [31:0] read_word;
    reg         read_valid;
    genvar      slice;

    generate
        for (slice = 0; slice < 16; slice = slice + 1) begin : ram
            reg [1:0] storage [0:8191];
            reg [1:0] read_bits;

            always @(posedge core_clk)
                if (write_enable)
                    storage[write_pointer[12:0]] <= write_data[2 * slice + 1:2 * slice];

            always @(posedge core_clk)
                if (fetch)
                    read_bits <= storage[read_pointer[12:0]];

            assign read_word[2 * slice + 1:2 * slice] = read_bits;
        end
    endgenerate

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            write_enable  <= 1'b0;
            write_data    <= 32'd0;
            write_pointer <= 14'd0;
        end else begin
            write_enable <= header ? keep : (in_valid && keeping);
            write_data   <= in_data;
            if (write_enable)
                write_pointer <= write_pointer + 14'd1;
        end

    // ========================================================================
    // Output buffer
    // ========================================================================
    // The RAM output is registered once more before any logic, and four
    // entries keep one word a cycle flowing across the two stages. The last
    // flag is rebuilt from the header lengths.

    reg  [31:0] word;
    reg         word_valid;
    reg  [32:0] buffer [0:3];
    reg  [1:0]  buffer_head;
    reg  [2:0]  buffer_count;
    reg  [15:0] out_left;

    wire        pop        = record_out_valid && record_out_ready;
    wire [2:0]  held       = buffer_count + {2'd0, read_valid} + {2'd0, word_valid};
    wire        out_header = (out_left == 16'd0);
    wire        out_last   = out_header ? (word[15:0] == 16'd0) : (out_left == 16'd1);
    wire [1:0]  buffer_tail = buffer_head + buffer_count[1:0];

    // stored is the registered form of a pointer mismatch
    wire        last_stored = (write_pointer == read_pointer + 14'd1);

    assign fetch = stored && (held < 3'd4);

    assign record_out_valid = (buffer_count != 3'd0);
    assign record_out_data  = buffer[buffer_head][31:0];
    assign record_out_last  = buffer[buffer_head][32];

    always @(posedge core_clk)
        if (word_valid)
            buffer[buffer_tail] <= {out_last, word};

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            read_pointer <= 14'd0;
            stored       <= 1'b0;
            read_valid   <= 1'b0;
            word         <= 32'd0;
            word_valid   <= 1'b0;
            buffer_head  <= 2'd0;
            buffer_count <= 3'd0;
            out_left     <= 16'd0;
        end else begin
            read_valid <= fetch;
            if (fetch)
                read_pointer <= read_pointer + 14'd1;
            stored <= write_enable || (stored && !(fetch && last_stored));

            word_valid <= read_valid;
            if (read_valid)
                word <= read_word;

            if (word_valid)
                out_left <= out_header ? word[15:0] : out_left - 16'd1;

            if (pop)
                buffer_head <= buffer_head + 2'd1;
            buffer_count <= buffer_count + {2'd0, word_valid} - {2'd0, pop};
        end

endmodule
