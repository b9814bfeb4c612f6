// ============================================================================
// classifier_switch.v  Window offers to comparator, result broadcast
// ============================================================================

module classifier_switch #(
    parameter PORTS = 6
) (
    input  wire                  core_clk,
    input  wire                  core_reset,
    input  wire [PORTS-1:0]      compare_valid,
    output wire [PORTS-1:0]      compare_taken,
    input  wire [PORTS*264-1:0]  compare_data,
    output wire                  window_valid,
    input  wire                  window_ready,
    output wire [255:0]          window_data,
    output wire [7:0]            window_tag,
    input  wire                  array_result_valid,
    input  wire [7:0]            array_result_tag,
    input  wire                  array_result_match,
    input  wire [7:0]            array_result_app,
    output reg                   result_valid,
    output reg  [7:0]            result_tag,
    output reg                   result_match,
    output reg  [7:0]            result_app
);

    // ------------------------------------------------------------------------
    // Local reset
    // ------------------------------------------------------------------------

    reg switch_reset;

    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            switch_reset <= 1'b1;
        else
            switch_reset <= 1'b0;

    // ------------------------------------------------------------------------
    // Windows into the comparator array
    // ------------------------------------------------------------------------

    round_robin_merge #(
        .INPUTS (PORTS),
        .WIDTH  (264)
    ) windows (
        .core_clk  (core_clk),
        .reset     (switch_reset),
        .in_valid  (compare_valid),
        .in_taken  (compare_taken),
        .in_data   (compare_data),
        .out_valid (window_valid),
        .out_ready (window_ready),
        .out_data  ({window_tag, window_data}));

    // ------------------------------------------------------------------------
    // Result broadcast
    // ------------------------------------------------------------------------

    always @(posedge core_clk or posedge switch_reset)
        if (switch_reset)
            result_valid <= 1'b0;
        else
            result_valid <= array_result_valid;

    always @(posedge core_clk) begin
        result_tag   <= array_result_tag;
        result_match <= array_result_match;
        result_app   <= array_result_app;
    end

endmodule
