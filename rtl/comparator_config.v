// ============================================================================
// comparator_config.v  Slot staging, configuration RAM and table loader
// ============================================================================

module comparator_config #(
    parameter SLOTS = 64
) (
    input  wire                 core_clk,
    input  wire                 core_reset,

    input  wire                 pipeline_empty,
    output reg                  window_hold,

    // per half of the slots and per lane of nine slots, written out for
    // tools that need the port widths before the local parameters
    output reg  [8*((SLOTS+35)/36)-1:0] table_write_address,
    output reg  [4*((SLOTS+35)/36)-1:0] table_byte_enable,
    output reg  [(SLOTS+35)/36-1:0]     table_write_enable,
    output reg  [287:0]                 table_write_data,
    output reg  [(SLOTS+8)/9-1:0]       application_load,
    output reg  [71:0]                  application_data,

    input  wire                 bus_select,
    input  wire                 bus_write,
    input  wire [15:0]          bus_address,
    input  wire [31:0]          bus_write_data,
    output reg                  bus_ready,
    output reg  [31:0]          bus_read_data
);

    localparam LANES        = (SLOTS + 8) / 9;
    localparam HALVES       = (SLOTS + 35) / 36;
    localparam SLOT_BITS    = $clog2(SLOTS);
    localparam ADDRESS_BITS = SLOT_BITS + 5;

    localparam [31:0] SLOT_LIMIT = SLOTS;

    // register addresses
    localparam [15:0] ADDRESS_STAGING  = 16'h0400;
    localparam [15:0] ADDRESS_CONTROL  = 16'h0410;
    localparam [15:0] ADDRESS_COMMIT   = 16'h0411;
    localparam [15:0] ADDRESS_READBACK = 16'h0412;
    localparam [15:0] ADDRESS_COMMITS  = 16'h0413;
    localparam [15:0] ADDRESS_WORDS    = 16'h0420;

    // loader states
    localparam [3:0] LOADER_IDLE    = 4'd0;
    localparam [3:0] LOADER_COPY    = 4'd1;
    localparam [3:0] LOADER_SWITCH  = 4'd2;
    localparam [3:0] LOADER_READ    = 4'd3;
    localparam [3:0] LOADER_DRAIN   = 4'd4;
    localparam [3:0] LOADER_WRITE   = 4'd5;
    localparam [3:0] LOADER_FINISH  = 4'd6;
    localparam [3:0] LOADER_SELECT  = 4'd7;
    localparam [3:0] LOADER_RESTART = 4'd8;

    // bus states
    localparam [2:0] BUS_IDLE    = 3'd0;
    localparam [2:0] BUS_DECODE  = 3'd1;
    localparam [2:0] BUS_ADDRESS = 3'd2;
    localparam [2:0] BUS_WAIT    = 3'd3;
    localparam [2:0] BUS_DATA    = 3'd4;
    localparam [2:0] BUS_STAGING = 3'd5;

    genvar slot, position, half, copy;
    integer index, member, candidate, lane_index, capture_index;

    // ------------------------------------------------------------------------
    // Local resets
    // ------------------------------------------------------------------------
    // The loader and the register side each take a registered copy of the
    // core reset, released one clock after it like the copy of the valid
    // pipeline. The copies must not be merged by synthesis.

    reg loader_reset;
    reg register_reset;

    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            loader_reset <= 1'b1;
        else
            loader_reset <= 1'b0;

    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            register_reset <= 1'b1;
        else
            register_reset <= 1'b0;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg [31:0]           staging_word [0:15];
    reg [7:0]            staging_application;
    reg                  staging_enable;
    reg [6:0]            readback_slot;
    reg                  readback_valid;
    reg [31:0]           commit_count;

    reg [3:0]            loader_state;
    reg                  loader_busy;
    reg                  commit_start;
    reg                  recovery;
    reg [SLOT_BITS-1:0]  commit_slot;
    reg                  commit_area;
    reg [7:0]            commit_part;
    reg [3:0]            commit_lane;
    reg [3:0]            lane;
    reg [7:0]            step;

    reg [2:0]            bus_state;
    reg [1:0]            bus_delay;
    reg [3:0]            bus_word;
    reg                  bus_control;
    reg [7:0]            bus_collect;

    // Active area of each slot. These flops have no reset, so a core reset
    // keeps the area that the last completed switch selected.
    reg [SLOTS-1:0]      active_area;

    initial
        active_area = {SLOTS{1'b0}};

    // Lane being rebuilt, set with the area switch of a commit and cleared
    // when the lane's tables and applications are complete. No reset either,
    // so a core reset in between rebuilds that lane and nothing else.
    reg                  rebuild_pending;
    reg [3:0]            rebuild_lane;

    initial begin
        rebuild_pending = 1'b0;
        rebuild_lane    = 4'd0;
    end

    // ------------------------------------------------------------------------
    // Configuration RAM
    // ------------------------------------------------------------------------

    // Word {slot, area, word}: words 0-7 pattern, 8-15 mask. The control
    // fields ride in the spare bits 35:32 of words 0-2 (application 3:0,
    // application 7:4, enable), so a slot area costs no extra word.
    reg                    ram_write_enable;
    reg [ADDRESS_BITS-1:0] ram_write_address;
    reg [35:0]             ram_write_data;
    reg [ADDRESS_BITS-1:0] ram_read_address;
    wire [35:0]            ram_read_data;

    comparator_slot_ram #(
        .ADDRESS_BITS (ADDRESS_BITS),
        .WORDS        (32*SLOTS)
    ) slot_ram (
        .core_clk      (core_clk),
        .write_enable  (ram_write_enable),
        .write_address (ram_write_address),
        .write_data    (ram_write_data),
        .read_address  (ram_read_address),
        .read_data     (ram_read_data)
    );

    // ------------------------------------------------------------------------
    // Register decode
    // ------------------------------------------------------------------------

    // The request is held stable until bus_ready, so it is decoded into
    // registers in the first cycle and acted on from the second.
    reg        request_staging;
    reg        request_control;
    reg        request_commit;
    reg        request_readback;
    reg        request_commits;
    reg        request_words;
    reg        request_write;
    reg [4:0]  request_word;
    reg [31:0] request_data;
    reg        request_slot;

    always @(posedge core_clk)
        if (bus_state == BUS_IDLE) begin
            request_staging  <= bus_address[15:4] == ADDRESS_STAGING[15:4];
            request_control  <= bus_address == ADDRESS_CONTROL;
            request_commit   <= bus_address == ADDRESS_COMMIT;
            request_readback <= bus_address == ADDRESS_READBACK;
            request_commits  <= bus_address == ADDRESS_COMMITS;
            request_words    <= bus_address[15:5] == ADDRESS_WORDS[15:5] &&
                                (bus_address[4] == 1'b0 || bus_address[3:0] == 4'd0);
            request_write    <= bus_write;
            request_word     <= bus_address[4:0];
            request_data     <= bus_write_data;
            request_slot     <= bus_write_data < SLOT_LIMIT;
        end

    // Pattern and mask words live in a 16 x 32 LUT RAM, which saves the two
    // 16:1 word multiplexers of the copy and the readout. It cannot be reset,
    // so it is written to zero in the first 16 clocks after a reset.
    reg  [4:0]  clear_count;
    wire        staging_clear = ~clear_count[4];

    // Staging accesses, commits and readback wait while the loader runs or
    // the staging words are cleared.
    wire bus_wait = (loader_busy | staging_clear) &
                    (request_write ? (request_staging | request_control | request_commit)
                                   : (request_staging | request_words));
    wire bus_take = bus_state == BUS_DECODE & ~bus_wait;

    wire commit_request = bus_take & request_write & request_commit & request_slot;

    // ------------------------------------------------------------------------
    // Staging registers
    // ------------------------------------------------------------------------

    wire register_write = bus_take & request_write;

    wire [3:0]  staging_read_address = loader_busy ? step[3:0] : request_word[3:0];
    wire [31:0] staging_read_data    = staging_word[staging_read_address];

    reg         staging_write;
    reg  [3:0]  staging_write_address;
    reg  [31:0] staging_write_data;
    reg  [31:0] staging_read_register;

    always @(posedge core_clk or posedge register_reset)
        if (register_reset)
            clear_count <= 5'd0;
        else if (staging_clear)
            clear_count <= clear_count + 5'd1;

    // write port registered; the next bus access comes two clocks later
    always @(posedge core_clk or posedge register_reset)
        if (register_reset)
            staging_write <= 1'b0;
        else
            staging_write <= staging_clear | (register_write & request_staging);

    always @(posedge core_clk) begin
        staging_write_address <= staging_clear ? clear_count[3:0] : request_word[3:0];
        staging_write_data    <= staging_clear ? 32'd0 : request_data;
        staging_read_register <= staging_read_data;
    end

    initial
        for (index = 0; index < 16; index = index + 1)
            staging_word[index] = 32'd0;

    always @(posedge core_clk)
        if (staging_write)
            staging_word[staging_write_address] <= staging_write_data;

    always @(posedge core_clk or posedge register_reset)
        if (register_reset) begin
            staging_application <= 8'd0;
            staging_enable      <= 1'b0;
        end else if (register_write && request_control) begin
            staging_application <= request_data[7:0];
            staging_enable      <= request_data[8];
        end

    always @(posedge core_clk or posedge register_reset)
        if (register_reset) begin
            readback_slot  <= 7'd0;
            readback_valid <= 1'b1;
        end else if (register_write && request_readback) begin
            readback_slot  <= request_data[6:0];
            readback_valid <= {25'd0, request_data[6:0]} < SLOT_LIMIT;
        end

    // ------------------------------------------------------------------------
    // Loader sequence
    // ------------------------------------------------------------------------
    // A commit copies the staging words, switches the slot's area and reads
    // the nine slots of its lane while windows still flow. Only the table
    // writes and the application load are held.

    // read data arrives four clocks after its step
    reg  [3:0] capture_valid;
    reg  [7:0] capture_step [0:2];

    wire last_read  = step == 8'd143;
    wire lane_ready = pipeline_empty & ~|capture_valid;

    always @(posedge core_clk or posedge loader_reset)
        if (loader_reset) begin
            loader_state <= LOADER_RESTART;
            loader_busy  <= 1'b1;
            commit_start <= 1'b0;
            recovery     <= 1'b1;
            lane         <= 4'd0;
            window_hold  <= 1'b1;
            commit_count <= 32'd0;
        end else begin
            commit_start <= commit_request;

            if (commit_request)
                loader_busy <= 1'b1;

            case (loader_state)
                LOADER_RESTART:
                    if (rebuild_pending) begin
                        lane         <= rebuild_lane;
                        loader_state <= LOADER_SELECT;
                    end else begin
                        recovery     <= 1'b0;
                        window_hold  <= 1'b0;
                        loader_busy  <= 1'b0;
                        loader_state <= LOADER_IDLE;
                    end

                LOADER_IDLE:
                    if (commit_start)
                        loader_state <= LOADER_COPY;

                // step 16 lets the last registered word reach the RAM
                LOADER_COPY:
                    if (step[4])
                        loader_state <= LOADER_SWITCH;

                LOADER_SWITCH: begin
                    lane         <= commit_lane;
                    loader_state <= LOADER_SELECT;
                end

                LOADER_SELECT:
                    loader_state <= LOADER_READ;

                LOADER_READ:
                    if (last_read) begin
                        window_hold  <= 1'b1;
                        loader_state <= LOADER_DRAIN;
                    end

                LOADER_DRAIN:
                    if (lane_ready)
                        loader_state <= LOADER_WRITE;

                LOADER_WRITE:
                    if (step == 8'd255)
                        loader_state <= LOADER_FINISH;

                // the last table write and the application load land here
                LOADER_FINISH: begin
                    if (~recovery)
                        commit_count <= commit_count + 32'd1;
                    recovery     <= 1'b0;
                    window_hold  <= 1'b0;
                    loader_busy  <= 1'b0;
                    loader_state <= LOADER_IDLE;
                end

                default:
                    loader_state <= LOADER_IDLE;
            endcase
        end

    // Step, commit slot and area are loaded before each use, and the reset
    // state of the loader loads step first, so they need no reset.
    always @(posedge core_clk) begin
        // the commit is taken only while the loader is idle
        if (~loader_busy)
            commit_slot <= request_data[SLOT_BITS-1:0];

        case (loader_state)
            LOADER_IDLE:
                if (commit_start) begin
                    commit_area <= ~commit_part[request_data[6:4]];
                    step        <= 8'd0;
                end

            LOADER_COPY, LOADER_READ, LOADER_WRITE:
                step <= step + 8'd1;

            LOADER_SELECT:
                step <= 8'd0;

            LOADER_DRAIN:
                if (lane_ready)
                    step <= 8'd0;

            default: ;
        endcase
    end

    // lane of the commit slot, stable from the copy on
    always @(posedge core_clk) begin
        commit_lane <= 4'd0;
        for (candidate = 1; candidate < LANES; candidate = candidate + 1)
            if ({{(32 - SLOT_BITS){1'b0}}, commit_slot} >= 9*candidate)
                commit_lane <= candidate[3:0];
    end

    // A load left over from a reset is harmless: it carries the complete
    // lane, and the rebuild record is cleared only on the same edge.
    generate
        for (copy = 0; copy < LANES; copy = copy + 1) begin : loads
            always @(posedge core_clk)
                application_load[copy] <= loader_state == LOADER_WRITE && step == 8'd255
                                       && lane == copy;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Active areas
    // ------------------------------------------------------------------------

    // The switch is one flop write, one clock after the last word of the new
    // area was written, so a core reset leaves either the old or the new area.
    // The selects and commit_area have no reset: a select already set when a
    // reset arrives still completes its switch to the fully written area, and
    // records the lane for a rebuild in the same clock.
    reg [SLOTS-1:0] switch_select;
    reg             switch_commit;

    initial
        switch_commit = 1'b0;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : switches
            always @(posedge core_clk)
                switch_select[slot] <= loader_state == LOADER_COPY && step[4] &&
                                       commit_slot == slot;

            always @(posedge core_clk)
                if (switch_select[slot])
                    active_area[slot] <= commit_area;
        end
    endgenerate

    always @(posedge core_clk)
        switch_commit <= loader_state == LOADER_COPY && step[4];

    always @(posedge core_clk)
        if (switch_commit) begin
            rebuild_pending <= 1'b1;
            rebuild_lane    <= commit_lane;
        end else if (loader_state == LOADER_FINISH) begin
            rebuild_pending <= 1'b0;
        end

    // Lookups by slot number take two clocks, sixteen slots in the first.
    // The commit lookup reads the request while it is decoded, the readback
    // lookup a slot number written at least two clocks before it is used.
    wire [127:0] area_padded = {{(128 - SLOTS){1'b0}}, active_area};

    reg [7:0] readback_part;
    reg       readback_area;

    always @(posedge core_clk) begin
        for (index = 0; index < 8; index = index + 1) begin
            commit_part[index]   <= area_padded[{index[2:0], request_data[3:0]}];
            readback_part[index] <= area_padded[{index[2:0], readback_slot[3:0]}];
        end
        readback_area <= readback_part[readback_slot[6:4]];
    end

    // lane lookups, settled in the select state before the read
    wire [143:0] lane_padded = {16'd0, area_padded};

    reg [8:0] lane_area;
    reg [8:0] lane_exists;

    always @(posedge core_clk)
        for (member = 0; member < 9; member = member + 1) begin
            lane_area[member]   <= 1'b0;
            lane_exists[member] <= 1'b0;
            for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1)
                if (lane == lane_index[3:0]) begin
                    lane_area[member]   <= lane_padded[9*lane_index + member];
                    lane_exists[member] <= 9*lane_index + member < SLOTS;
                end
        end

    // ------------------------------------------------------------------------
    // Configuration RAM ports
    // ------------------------------------------------------------------------

    reg [35:0] copy_word;

    always @(*) begin
        copy_word = {4'd0, staging_read_data};
        case (step[3:0])
            4'd0:    copy_word[35:32] = staging_application[3:0];
            4'd1:    copy_word[35:32] = staging_application[7:4];
            4'd2:    copy_word[35:32] = {3'd0, staging_enable};
            default: copy_word[35:32] = 4'd0;
        endcase
    end

    always @(posedge core_clk or posedge loader_reset)
        if (loader_reset)
            ram_write_enable <= 1'b0;
        else
            ram_write_enable <= loader_state == LOADER_COPY && !step[4];

    // slot numbers past SLOTS wrap in the read address; their words are
    // read but the slots are never live
    reg  [6:0]  read_slot;
    wire [15:0] read_area = {7'd0, lane_area};

    always @(posedge core_clk) begin
        ram_write_address <= {commit_slot, commit_area, step[3:0]};
        ram_write_data    <= copy_word;

        if (loader_state == LOADER_SELECT)
            read_slot <= {lane[3:0], 3'd0} + {3'd0, lane};
        else if (loader_state == LOADER_READ && step[3:0] == 4'd15)
            read_slot <= read_slot + 7'd1;

        // the loader owns the read port while it reads; readback waits for it
        if (loader_state == LOADER_READ)
            ram_read_address <= {read_slot[SLOT_BITS-1:0], read_area[step[7:4]], step[3:0]};
        else
            ram_read_address <= {readback_slot[SLOT_BITS-1:0], readback_area, bus_word};
    end

    // ------------------------------------------------------------------------
    // Lane registers
    // ------------------------------------------------------------------------

    always @(posedge core_clk or posedge loader_reset)
        if (loader_reset)
            capture_valid <= 4'd0;
        else
            capture_valid <= {capture_valid[2:0], loader_state == LOADER_READ};

    always @(posedge core_clk) begin
        capture_step[0] <= step;
        capture_step[1] <= capture_step[0];
        capture_step[2] <= capture_step[1];
    end

    // The 144 pattern and mask words of the lane enter a shift register in
    // read order, so the slot RAM output drives one register a bit and its
    // own output registers stay next to their blocks. Word 16*slot + word
    // ends at bits 32*(16*slot + word) after the read. The shift enable has a
    // copy for each slot to bound its fanout; the copies must not be merged.
    reg [4607:0] lane_words;
    reg [8:0]    shift_enable;

    generate
        for (slot = 0; slot < 9; slot = slot + 1) begin : shifts
            (* keep *)
            always @(posedge core_clk)
                shift_enable[slot] <= capture_valid[2];

            if (slot == 8) begin : head
                always @(posedge core_clk)
                    if (shift_enable[slot])
                        lane_words[4607:4096] <= {ram_read_data[31:0], lane_words[4607:4128]};
            end else begin : body
                always @(posedge core_clk)
                    if (shift_enable[slot])
                        lane_words[512*slot +: 512] <= lane_words[512*slot + 32 +: 512];
            end
        end
    endgenerate

    wire [2303:0] lane_pattern;
    wire [2303:0] lane_mask;

    generate
        for (slot = 0; slot < 9; slot = slot + 1) begin : lane_slots
            assign lane_pattern[256*slot +: 256] = lane_words[512*slot +: 256];
            assign lane_mask[256*slot +: 256]    = lane_words[512*slot + 256 +: 256];
        end
    endgenerate

    // application and enable bits of the lane's slots, by one-hot slot and
    // word in step with capture_valid[3]
    reg [8:0]  capture_slot;
    reg [2:0]  capture_word;
    reg [71:0] lane_application;
    reg [8:0]  lane_enable;

    always @(posedge core_clk) begin
        for (capture_index = 0; capture_index < 9; capture_index = capture_index + 1)
            capture_slot[capture_index] <= capture_valid[2] &&
                                           capture_step[2][7:4] == capture_index[3:0];
        for (capture_index = 0; capture_index < 3; capture_index = capture_index + 1)
            capture_word[capture_index] <= capture_step[2][3:0] == capture_index[3:0];
    end

    generate
        for (slot = 0; slot < 9; slot = slot + 1) begin : controls
            always @(posedge core_clk) begin
                if (capture_slot[slot] && capture_word[0])
                    lane_application[8*slot +: 4] <= ram_read_data[35:32];
                if (capture_slot[slot] && capture_word[1])
                    lane_application[8*slot + 4 +: 4] <= ram_read_data[35:32];
                if (capture_slot[slot] && capture_word[2])
                    lane_enable[slot] <= ram_read_data[32];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Table entries
    // ------------------------------------------------------------------------

    // A slot is live when it exists, is enabled and has an application; a
    // slot that is not live gets zero entries and never matches.
    // It is registered, which is safe because the application and enable
    // words are captured early in the read and the writes start after it.
    reg [8:0] lane_live;

    generate
        for (slot = 0; slot < 9; slot = slot + 1) begin : live
            always @(posedge core_clk) begin
                lane_live[slot] <= lane_exists[slot] &&
                                   lane_enable[slot] &&
                                   lane_application[8*slot +: 8] != 8'd0;
                application_data[8*slot +: 8] <=
                    lane_live[slot] ? lane_application[8*slot +: 8] : 8'd0;
            end
        end
    endgenerate

    // Entry 9*position + slot is the table bit of the lane's slot for the
    // window byte at that position equal to step.
    wire [287:0] entry;

    generate
        for (position = 0; position < 32; position = position + 1) begin : entries
            for (slot = 0; slot < 9; slot = slot + 1) begin : entry_slots
                assign entry[9*position + slot] = lane_live[slot] &
                    ~|((step ^ lane_pattern[256*slot + 8*position +: 8]) &
                       lane_mask[256*slot + 8*position +: 8]);
            end
        end
    endgenerate

    always @(posedge core_clk)
        table_write_data <= entry;

    // Every half has its own address and enable, to bound the fanout; the
    // copies must not be merged by synthesis. A table write left over from a
    // reset is harmless, because the rebuild record is still set.
    generate
        for (half = 0; half < HALVES; half = half + 1) begin : write_copies
            (* keep *)
            always @(posedge core_clk)
                table_write_address[8*half +: 8] <= step;

            (* keep *)
            always @(posedge core_clk)
                table_write_enable[half] <= loader_state == LOADER_WRITE && lane[3:2] == half;

            always @(posedge core_clk)
                table_byte_enable[4*half +: 4] <= 4'b0001 << lane[1:0];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Bus responses
    // ------------------------------------------------------------------------

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (request_control)
            read_value = {23'd0, staging_enable, staging_application};
        if (request_commit)
            read_value = {31'd0, loader_busy};
        if (request_readback)
            read_value = {25'd0, readback_slot};
        if (request_commits)
            read_value = commit_count;
    end

    always @(posedge core_clk or posedge register_reset)
        if (register_reset) begin
            bus_state <= BUS_IDLE;
            bus_ready <= 1'b0;
        end else begin
            bus_ready <= 1'b0;

            case (bus_state)
                BUS_IDLE:
                    if (bus_select & ~bus_ready)
                        bus_state <= BUS_DECODE;

                BUS_DECODE:
                    if (bus_take) begin
                        if (~request_write & request_staging) begin
                            bus_state <= BUS_STAGING;
                        end else if (~request_write & request_words & readback_valid) begin
                            bus_state <= BUS_ADDRESS;
                        end else begin
                            bus_ready <= 1'b1;
                            bus_state <= BUS_IDLE;
                        end
                    end

                BUS_STAGING: begin
                    bus_ready <= 1'b1;
                    bus_state <= BUS_IDLE;
                end

                BUS_ADDRESS:
                    bus_state <= BUS_WAIT;

                BUS_WAIT:
                    if (bus_delay == 2'd2)
                        bus_state <= BUS_DATA;

                BUS_DATA:
                    if (~bus_control || bus_word == 4'd2) begin
                        bus_ready <= 1'b1;
                        bus_state <= BUS_IDLE;
                    end else begin
                        bus_state <= BUS_ADDRESS;
                    end

                default:
                    bus_state <= BUS_IDLE;
            endcase
        end

    // read data, word counters and collected control bits, loaded before use
    always @(posedge core_clk)
        case (bus_state)
            BUS_DECODE:
                if (bus_take & (request_write | ~request_staging)) begin
                    if (~request_write & request_words & readback_valid) begin
                        bus_control <= request_word[4];
                        bus_word    <= request_word[4] ? 4'd0 : request_word[3:0];
                    end else begin
                        bus_read_data <= request_write ? 32'd0 : read_value;
                    end
                end

            BUS_STAGING:
                bus_read_data <= staging_read_register;

            BUS_ADDRESS:
                bus_delay <= 2'd0;

            BUS_WAIT:
                bus_delay <= bus_delay + 2'd1;

            BUS_DATA:
                if (~bus_control) begin
                    bus_read_data <= ram_read_data[31:0];
                end else if (bus_word == 4'd2) begin
                    bus_read_data <= {23'd0, ram_read_data[32], bus_collect};
                end else begin
                    bus_collect <= {ram_read_data[35:32], bus_collect[7:4]};
                    bus_word    <= bus_word + 4'd1;
                end

            default: ;
        endcase

endmodule
