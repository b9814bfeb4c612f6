// ============================================================================
// comparator_array.v  Masked payload comparator array with priority arbiter
// ============================================================================

module comparator_array #(
    parameter SLOTS = 64
) (
    input  wire         core_clk,
    input  wire         core_reset,

    input  wire         window_valid,
    output wire         window_ready,
    input  wire [255:0] window_data,
    input  wire [7:0]   window_tag,

    output wire         result_valid,
    output wire [7:0]   result_tag,
    output wire         result_match,
    output wire [6:0]   result_slot,
    output wire [7:0]   result_app,

    input  wire         bus_select,
    input  wire         bus_write,
    input  wire [15:0]  bus_address,
    input  wire [31:0]  bus_write_data,
    output wire         bus_ready,
    output wire [31:0]  bus_read_data
);

    localparam LANES  = (SLOTS + 8) / 9;
    localparam HALVES = (SLOTS + 35) / 36;
    localparam PIPES  = (SLOTS + 7) / 8;
    localparam BLOCKS = (PIPES + 3) / 4;
    localparam STAGES = 7;

    genvar pipe, half, position, part, slot;
    integer index;

    // ------------------------------------------------------------------------
    // Input stage and valid/tag pipeline
    // ------------------------------------------------------------------------
    // The valid pipeline has its own registered copy of the core reset. Like
    // the copies in the loader, it is released one clock after core_reset,
    // and it must not be merged with them by synthesis.

    reg pipeline_reset;

    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            pipeline_reset <= 1'b1;
        else
            pipeline_reset <= 1'b0;

    wire window_hold;

    assign window_ready = ~window_hold;

    reg [255:0]        input_window;
    reg [STAGES-1:0]   stage_valid;
    reg [8*STAGES-1:0] stage_tag;

    always @(posedge core_clk) begin
        input_window <= window_data;
        stage_tag    <= {stage_tag[8*STAGES-9:0], window_tag};
    end

    always @(posedge core_clk or posedge pipeline_reset)
        if (pipeline_reset)
            stage_valid <= {STAGES{1'b0}};
        else
            stage_valid <= {stage_valid[STAGES-2:0], window_valid & ~window_hold};

    // Tables are read by the window in stage 1 and applications by the
    // window in stage 5, so those stages must be empty before a rebuild.
    wire pipeline_empty = ~|stage_valid[4:0];

    // ------------------------------------------------------------------------
    // Configuration and table loader
    // ------------------------------------------------------------------------

    wire [8*HALVES-1:0] table_write_address;
    wire [4*HALVES-1:0] table_byte_enable;
    wire [HALVES-1:0]   table_write_enable;
    wire [287:0]        table_write_data;
    wire [LANES-1:0]    application_load;
    wire [71:0]         application_data;

    comparator_config #(
        .SLOTS (SLOTS)
    ) config_unit (
        .core_clk            (core_clk),
        .core_reset          (core_reset),
        .pipeline_empty      (pipeline_empty),
        .window_hold         (window_hold),
        .table_write_address (table_write_address),
        .table_byte_enable   (table_byte_enable),
        .table_write_enable  (table_write_enable),
        .table_write_data    (table_write_data),
        .application_load    (application_load),
        .application_data    (application_data),
        .bus_select          (bus_select),
        .bus_write           (bus_write),
        .bus_address         (bus_address),
        .bus_write_data      (bus_write_data),
        .bus_ready           (bus_ready),
        .bus_read_data       (bus_read_data)
    );

    // ------------------------------------------------------------------------
    // Match tables
    // ------------------------------------------------------------------------
    // One block RAM for each window byte and half of the slots, addressed by
    // the byte. Bit 9*lane + b of a half holds slot 36*half + 9*lane + b.

    // bits of slots past SLOTS are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1152*HALVES-1:0] table_out;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (half = 0; half < HALVES; half = half + 1) begin : halves
            for (position = 0; position < 32; position = position + 1) begin : positions
                comparator_table_ram match_table (
                    .core_clk      (core_clk),
                    .write_enable  (table_write_enable[half]),
                    .byte_enable   (table_byte_enable[4*half +: 4]),
                    .write_address (table_write_address[8*half +: 8]),
                    .write_data    ({4{table_write_data[9*position +: 9]}}),
                    .read_address  (input_window[8*position +: 8]),
                    .read_data     (table_out[1152*half + 36*position +: 36])
                );
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Position reduction
    // ------------------------------------------------------------------------

    // The 32 table outputs of a slot come from blocks spread over the die,
    // so they are reduced in two clocks, four neighbouring positions first.
    reg [8*SLOTS-1:0] part_match;
    reg [SLOTS-1:0]   slot_match;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slots
            wire [31:0] position_match;

            for (position = 0; position < 32; position = position + 1) begin : columns
                assign position_match[position] = table_out[1152*(slot/36) + 36*position + slot%36];
            end

            for (part = 0; part < 8; part = part + 1) begin : parts
                always @(posedge core_clk)
                    part_match[8*slot + part] <= &position_match[4*part +: 4];
            end

            always @(posedge core_clk)
                slot_match[slot] <= &part_match[8*slot +: 8];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pipelines of eight slots
    // ------------------------------------------------------------------------

    wire [SLOTS-1:0]   slot_load;
    wire [8*SLOTS-1:0] slot_application;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : loads
            assign slot_load[slot]               = application_load[slot/9];
            assign slot_application[8*slot +: 8] = application_data[8*(slot%9) +: 8];
        end
    endgenerate

    wire [PIPES-1:0]   pipe_match;
    wire [3*PIPES-1:0] pipe_index;
    wire [8*PIPES-1:0] pipe_application;

    generate
        for (pipe = 0; pipe < PIPES; pipe = pipe + 1) begin : pipes
            localparam PIPE_SLOTS = (SLOTS - 8*pipe < 8) ? SLOTS - 8*pipe : 8;

            comparator_pipeline #(
                .SLOT_COUNT (PIPE_SLOTS)
            ) pipeline (
                .core_clk           (core_clk),
                .slot_match         (slot_match[8*pipe +: PIPE_SLOTS]),
                .application_load   (slot_load[8*pipe +: PIPE_SLOTS]),
                .application_data   (slot_application[64*pipe +: 8*PIPE_SLOTS]),
                .lowest_match       (pipe_match[pipe]),
                .lowest_index       (pipe_index[3*pipe +: 3]),
                .lowest_application (pipe_application[8*pipe +: 8])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Arbiter, blocks of four pipelines
    // ------------------------------------------------------------------------
    // The block and final selections share one clock, which leaves the
    // position reduction its second clock.

    reg [BLOCKS-1:0]   block_match_next;
    reg [7*BLOCKS-1:0] block_slot_next;
    reg [8*BLOCKS-1:0] block_application_next;

    always @(*) begin
        block_match_next       = {BLOCKS{1'b0}};
        block_slot_next        = {7*BLOCKS{1'b0}};
        block_application_next = {8*BLOCKS{1'b0}};
        for (index = PIPES - 1; index >= 0; index = index - 1)
            if (pipe_match[index]) begin
                block_match_next[index/4]             = 1'b1;
                block_slot_next[7*(index/4) +: 7]     = {index[3:0], pipe_index[3*index +: 3]};
                block_application_next[8*(index/4) +: 8] = pipe_application[8*index +: 8];
            end
    end

    // ------------------------------------------------------------------------
    // Arbiter, final
    // ------------------------------------------------------------------------

    reg       final_match;
    reg [6:0] final_slot;
    reg [7:0] final_application;

    reg       final_match_next;
    reg [6:0] final_slot_next;
    reg [7:0] final_application_next;

    always @(*) begin
        final_match_next       = 1'b0;
        final_slot_next        = 7'd0;
        final_application_next = 8'd0;
        for (index = BLOCKS - 1; index >= 0; index = index - 1)
            if (block_match_next[index]) begin
                final_match_next       = 1'b1;
                final_slot_next        = block_slot_next[7*index +: 7];
                final_application_next = block_application_next[8*index +: 8];
            end
    end

    always @(posedge core_clk) begin
        final_match       <= final_match_next;
        final_slot        <= final_slot_next;
        final_application <= final_application_next;
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    assign result_valid = stage_valid[STAGES-1];
    assign result_tag   = stage_tag[8*STAGES-1 -: 8];
    assign result_match = final_match;
    assign result_slot  = final_slot;
    assign result_app   = final_application;

endmodule
