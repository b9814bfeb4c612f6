// ============================================================================
// verdict_merge.v  Verdict, statistics and export record merges
// ============================================================================

module verdict_merge #(
    parameter PORTS = 6
) (
    input  wire                  core_clk,
    input  wire                  core_reset,
    input  wire [PORTS-1:0]      verdict_offer_valid,
    output wire [PORTS-1:0]      verdict_offer_taken,
    input  wire [PORTS*21-1:0]   verdict_offer_data,
    input  wire [PORTS-1:0]      stat_offer_valid,
    output wire [PORTS-1:0]      stat_offer_taken,
    input  wire [PORTS*27-1:0]   stat_offer_data,
    input  wire [PORTS-1:0]      port_record_valid,
    output wire [PORTS-1:0]      port_record_ready,
    input  wire [PORTS*32-1:0]   port_record_data,
    input  wire [PORTS-1:0]      port_record_last,
    input  wire [1:0]            flow_end_offer_valid,
    output wire [1:0]            flow_end_offer_taken,
    input  wire [2*66-1:0]       flow_end_offer_data,
    output wire                  verdict_valid,
    output wire [2:0]            verdict_port,
    output wire [7:0]            verdict_seq,
    output wire [1:0]            verdict_class,
    output wire [7:0]            verdict_app,
    output wire                  stat_valid,
    input  wire                  stat_ready,
    output wire [2:0]            stat_port,
    output wire [7:0]            stat_app,
    output wire [15:0]           stat_bytes,
    output reg                   record_valid,
    input  wire                  record_ready,
    output reg  [31:0]           record_data,
    output reg                   record_last
);

    // ------------------------------------------------------------------------
    // Local reset
    // ------------------------------------------------------------------------

    reg merge_reset;

    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            merge_reset <= 1'b1;
        else
            merge_reset <= 1'b0;

    // ------------------------------------------------------------------------
    // Verdicts and statistics
    // ------------------------------------------------------------------------

    // The verdict output has no ready, because the inline verdict FIFO
    // never fills.
    round_robin_merge #(
        .INPUTS (PORTS),
        .WIDTH  (21)
    ) verdicts (
        .core_clk  (core_clk),
        .reset     (merge_reset),
        .in_valid  (verdict_offer_valid),
        .in_taken  (verdict_offer_taken),
        .in_data   (verdict_offer_data),
        .out_valid (verdict_valid),
        .out_ready (1'b1),
        .out_data  ({verdict_port, verdict_seq, verdict_class, verdict_app}));

    round_robin_merge #(
        .INPUTS (PORTS),
        .WIDTH  (27)
    ) statistics (
        .core_clk  (core_clk),
        .reset     (merge_reset),
        .in_valid  (stat_offer_valid),
        .in_taken  (stat_offer_taken),
        .in_data   (stat_offer_data),
        .out_valid (stat_valid),
        .out_ready (stat_ready),
        .out_data  ({stat_port, stat_app, stat_bytes}));

    // ------------------------------------------------------------------------
    // Flow-end records
    // ------------------------------------------------------------------------

    wire        flow_end_valid;
    wire        flow_end_ready;
    wire [65:0] flow_end_data;
    reg  [1:0]  flow_end_word;

    round_robin_merge #(
        .INPUTS (2),
        .WIDTH  (66)
    ) flow_ends (
        .core_clk  (core_clk),
        .reset     (merge_reset),
        .in_valid  (flow_end_offer_valid),
        .in_taken  (flow_end_offer_taken),
        .in_data   (flow_end_offer_data),
        .out_valid (flow_end_valid),
        .out_ready (flow_end_ready),
        .out_data  (flow_end_data));

    // Header, signature, {app, timestamp, bank, bucket}, reason
    reg [31:0] flow_end_record;

    always @* begin
        case (flow_end_word)
            2'd0:    flow_end_record = {4'h8, 4'd2, 8'h00, 16'd3};
            2'd1:    flow_end_record = flow_end_data[49:18];
            2'd2:    flow_end_record = {flow_end_data[17:2], flow_end_data[65:50]};
            default: flow_end_record = {30'd0, flow_end_data[1:0]};
        endcase
    end

    // ------------------------------------------------------------------------
    // Record packet merge
    // ------------------------------------------------------------------------

    // Source PORTS is the flow-end serializer. A grant is held from a
    // packet's header to its last word. Sources see ready from the grant and
    // the skid register only, so a stalled output never reaches them in the
    // same cycle.
    localparam SOURCES = PORTS + 1;

    wire [SOURCES-1:0]    source_valid = {flow_end_valid, port_record_valid};
    wire [SOURCES*32-1:0] source_data  = {flow_end_record, port_record_data};
    wire [SOURCES-1:0]    source_last  = {flow_end_word == 2'd3, port_record_last};

    reg  [2:0]  grant;
    reg         granted;
    reg         skid_valid;
    reg  [32:0] skid;

    wire        accepting = granted && !skid_valid;
    wire        transfer  = accepting && source_valid[grant];
    wire [31:0] word      = source_data[32*grant +: 32];
    wire        word_last = source_last[grant];

    genvar source;
    generate
        for (source = 0; source < PORTS; source = source + 1) begin : readies
            assign port_record_ready[source] = accepting && grant == source;
        end
    endgenerate

    assign flow_end_ready = transfer && grant == PORTS && flow_end_word == 2'd3;

    // Round robin from the source after the last grant
    reg  [2:0] next_grant;
    reg        next_found;
    reg  [3:0] candidate;
    integer    step;

    always @* begin
        next_grant = 3'd0;
        next_found = 1'b0;
        for (step = SOURCES; step >= 1; step = step - 1) begin
            candidate = {1'b0, grant} + step[3:0];
            if (candidate >= SOURCES)
                candidate = candidate - SOURCES[3:0];
            if (source_valid[candidate[2:0]]) begin
                next_grant = candidate[2:0];
                next_found = 1'b1;
            end
        end
    end

    always @(posedge core_clk or posedge merge_reset)
        if (merge_reset) begin
            grant         <= 3'd0;
            granted       <= 1'b0;
            skid_valid    <= 1'b0;
            record_valid  <= 1'b0;
            flow_end_word <= 2'd0;
        end else begin
            if (!granted) begin
                grant   <= next_grant;
                granted <= next_found;
            end else if (transfer && word_last)
                granted <= 1'b0;

            if (transfer && grant == PORTS)
                flow_end_word <= flow_end_word + 2'd1;

            if (!record_valid || record_ready) begin
                record_valid <= skid_valid || transfer;
                skid_valid   <= 1'b0;
            end else if (transfer)
                skid_valid <= 1'b1;
        end

    always @(posedge core_clk) begin
        if (!record_valid || record_ready)
            {record_last, record_data} <= skid_valid ? skid : {word_last, word};
        if (transfer)
            skid <= {word_last, word};
    end

endmodule
