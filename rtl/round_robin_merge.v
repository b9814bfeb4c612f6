// ============================================================================
// round_robin_merge.v  Round-robin merge of offers into one link
// ============================================================================

module round_robin_merge #(
    parameter INPUTS = 6,
    parameter WIDTH  = 8
) (
    input  wire                     core_clk,
    input  wire                     reset,
    input  wire [INPUTS-1:0]        in_valid,
    output reg  [INPUTS-1:0]        in_taken,
    input  wire [INPUTS*WIDTH-1:0]  in_data,
    output reg                      out_valid,
    input  wire                     out_ready,
    output reg  [WIDTH-1:0]         out_data
);

    localparam [INPUTS-1:0] NONE = 0;

    integer index;
    integer lower;
    integer position;
    integer earlier;

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------

    // An input whose taken flag is high is still showing the offer that was
    // just captured, so it is left out for that cycle. The lowest eligible
    // input after the last grant wins, else the lowest eligible input. The
    // prefix terms are written out so that no carry chain is used.
    reg  [INPUTS-1:0] after_grant;
    reg  [INPUTS-1:0] pick;
    reg  [INPUTS-1:0] after_pick;
    reg               earlier_preferred;
    reg               earlier_eligible;
    wire [INPUTS-1:0] eligible  = in_valid & ~in_taken;
    wire [INPUTS-1:0] preferred = eligible & after_grant;
    wire              load      = !out_valid || out_ready;

    always @* begin
        for (index = 0; index < INPUTS; index = index + 1) begin
            earlier_preferred = 1'b0;
            earlier_eligible  = 1'b0;
            for (lower = 0; lower < index; lower = lower + 1) begin
                earlier_preferred = earlier_preferred | preferred[lower];
                earlier_eligible  = earlier_eligible | eligible[lower];
            end
            pick[index] = preferred != NONE ? preferred[index] && !earlier_preferred
                                            : eligible[index] && !earlier_eligible;
        end
    end

    always @* begin
        for (position = 0; position < INPUTS; position = position + 1) begin
            after_pick[position] = 1'b0;
            for (earlier = 0; earlier < position; earlier = earlier + 1)
                after_pick[position] = after_pick[position] | pick[earlier];
        end
    end

    reg  [WIDTH-1:0]  selected;
    integer           source;

    always @* begin
        selected = {WIDTH{1'b0}};
        for (source = 0; source < INPUTS; source = source + 1)
            selected = selected | (in_data[source*WIDTH +: WIDTH] & {WIDTH{pick[source]}});
    end

    // ------------------------------------------------------------------------
    // Output register and taken flags
    // ------------------------------------------------------------------------

    always @(posedge core_clk or posedge reset)
        if (reset) begin
            out_valid   <= 1'b0;
            in_taken    <= NONE;
            after_grant <= NONE;
        end else begin
            in_taken <= load ? pick : NONE;
            if (load)
                out_valid <= eligible != NONE;
            if (load && eligible != NONE)
                after_grant <= after_pick;
        end

    // Loaded whenever the output moves, also with nothing to take, which
    // keeps the offer valids off the clock enable
    always @(posedge core_clk)
        if (load)
            out_data <= selected;

endmodule
