// ============================================================================
// comparator_array_ooc.v  Comparator array behind its core reset bridge
// ============================================================================

// In the device the core reset leaves a reset bridge in reset_control, and
// its timing to the array's loads is what failed. The bridge is placed here
// in front of the array so that the out-of-context run times those paths too.
module comparator_array_ooc #(
    parameter SLOTS = 64
) (
    input  wire         core_clk,
    input  wire         core_reset_in,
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

    wire core_reset;

    reset_sync core_bridge (
        .clk       (core_clk),
        .reset_in  (core_reset_in),
        .reset_out (core_reset)
    );

    comparator_array #(
        .SLOTS (SLOTS)
    ) array (
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .window_valid   (window_valid),
        .window_ready   (window_ready),
        .window_data    (window_data),
        .window_tag     (window_tag),
        .result_valid   (result_valid),
        .result_tag     (result_tag),
        .result_match   (result_match),
        .result_slot    (result_slot),
        .result_app     (result_app),
        .bus_select     (bus_select),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_write_data (bus_write_data),
        .bus_ready      (bus_ready),
        .bus_read_data  (bus_read_data)
    );

endmodule
