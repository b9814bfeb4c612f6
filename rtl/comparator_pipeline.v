// ============================================================================
// comparator_pipeline.v  Applications and lowest match of eight slots
// ============================================================================

module comparator_pipeline #(
    parameter SLOT_COUNT = 8
) (
    input  wire                    core_clk,

    input  wire [SLOT_COUNT-1:0]   slot_match,
    input  wire [SLOT_COUNT-1:0]   application_load,
    input  wire [8*SLOT_COUNT-1:0] application_data,

    output reg                     lowest_match,
    output reg  [2:0]              lowest_index,
    output reg  [7:0]              lowest_application
);

    genvar slot;
    integer index;

    // ------------------------------------------------------------------------
    // Applications
    // ------------------------------------------------------------------------

    reg [8*SLOT_COUNT-1:0] application;

    generate
        for (slot = 0; slot < SLOT_COUNT; slot = slot + 1) begin : applications
            always @(posedge core_clk)
                if (application_load[slot])
                    application[8*slot +: 8] <= application_data[8*slot +: 8];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lowest match
    // ------------------------------------------------------------------------

    reg       match_next;
    reg [2:0] index_next;
    reg [7:0] application_next;

    always @(*) begin
        match_next       = 1'b0;
        index_next       = 3'd0;
        application_next = 8'd0;
        for (index = SLOT_COUNT - 1; index >= 0; index = index - 1)
            if (slot_match[index]) begin
                match_next       = 1'b1;
                index_next       = index[2:0];
                application_next = application[8*index +: 8];
            end
    end

    always @(posedge core_clk) begin
        lowest_match       <= match_next;
        lowest_index       <= index_next;
        lowest_application <= application_next;
    end

endmodule
