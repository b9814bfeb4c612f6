// ============================================================================
// register_bus.v  Register bus address decoder
// ============================================================================

module register_bus #(
    parameter VARIANT = 0
) (
    input  wire        core_clk,
    input  wire        core_reset,

    input  wire        bus_select,
    input  wire [15:0] bus_address,
    output wire        bus_ready,
    output reg  [31:0] bus_read_data,

    output wire        control_select,
    input  wire        control_ready,
    input  wire [31:0] control_read_data,

    output wire        manager_select,
    input  wire        manager_ready,
    input  wire [31:0] manager_read_data,

    output wire        comparator_select,
    input  wire        comparator_ready,
    input  wire [31:0] comparator_read_data,

    output wire        watchdog_select,
    input  wire        watchdog_ready,
    input  wire [31:0] watchdog_read_data,

    output wire        forward_select,
    input  wire        forward_ready,
    input  wire [31:0] forward_read_data,

    output wire        mdio_select,
    input  wire        mdio_ready,
    input  wire [31:0] mdio_read_data,

    output wire        export_select,
    input  wire        export_ready,
    input  wire [31:0] export_read_data,

    output wire        statistics_select,
    input  wire        statistics_ready,
    input  wire [31:0] statistics_read_data
);

    // Address ranges. The blocks of the variant that is not built fall
    // through to the unmapped answer.
    localparam INLINE = VARIANT == 1;

    wire in_control    = (bus_address[15:8] == 8'h00);
    wire in_manager    = (bus_address[15:8] >= 8'h01) && (bus_address[15:8] <= 8'h03);
    wire in_comparator = (bus_address[15:8] == 8'h04);
    wire in_watchdog   = INLINE && (bus_address[15:4] == 12'h050);
    wire in_forward    = INLINE && ((bus_address[15:4] >= 12'h051 && bus_address[15:4] <= 12'h053)
                                    || bus_address[15:8] == 8'h06);
    wire in_mdio       = (bus_address[15:4] == 12'h054);
    wire in_export     = !INLINE && (bus_address[15:4] == 12'h058);
    wire in_statistics = (bus_address >= 16'h1000) && (bus_address <= 16'h27FF);
    wire in_none       = !(in_control || in_manager || in_comparator || in_watchdog || in_forward
                           || in_mdio || in_export || in_statistics);

    assign control_select    = bus_select && in_control;
    assign manager_select    = bus_select && in_manager;
    assign comparator_select = bus_select && in_comparator;
    assign watchdog_select   = bus_select && in_watchdog;
    assign forward_select    = bus_select && in_forward;
    assign mdio_select       = bus_select && in_mdio;
    assign export_select     = bus_select && in_export;
    assign statistics_select = bus_select && in_statistics;

    // Unmapped addresses answer after one cycle, reading 0
    reg none_ready;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            none_ready <= 1'b0;
        else
            none_ready <= bus_select && in_none && !none_ready;

    assign bus_ready = (control_select && control_ready)
                    || (manager_select && manager_ready)
                    || (comparator_select && comparator_ready)
                    || (watchdog_select && watchdog_ready)
                    || (forward_select && forward_ready)
                    || (mdio_select && mdio_ready)
                    || (export_select && export_ready)
                    || (statistics_select && statistics_ready)
                    || none_ready;

    always @(*) begin
        bus_read_data = 32'd0;
        if (in_control)
            bus_read_data = control_read_data;
        else if (in_manager)
            bus_read_data = manager_read_data;
        else if (in_comparator)
            bus_read_data = comparator_read_data;
        else if (in_watchdog)
            bus_read_data = watchdog_read_data;
        else if (in_forward)
            bus_read_data = forward_read_data;
        else if (in_mdio)
            bus_read_data = mdio_read_data;
        else if (in_export)
            bus_read_data = export_read_data;
        else if (in_statistics)
            bus_read_data = statistics_read_data;
    end

endmodule
