// ============================================================================
// ooc_registers.v  Flow registers and tick control for timing alone
// ============================================================================

module ooc_registers (
    input  wire          core_clk,
    input  wire          core_reset,
    input  wire [41:0]   sequencer_events,
    input  wire [39:0]   front_events,
    input  wire [221:0]  counter_steps,
    input  wire [1:0]    bank_down,
    input  wire [1:0]    sweep_done,
    output wire [7:0]    now,
    output wire [7:0]    theta,
    output wire          sweep_start,
    input  wire          bus_select,
    input  wire          bus_write,
    input  wire [15:0]   bus_address,
    input  wire [31:0]   bus_write_data,
    output wire          bus_ready,
    output wire [31:0]   bus_read_data
);

    wire [31:0] tick_period;
    wire        tick_period_written;

    tick_control ticks (
        .core_clk            (core_clk),
        .core_reset          (core_reset),
        .tick_period         (tick_period),
        .tick_period_written (tick_period_written),
        .bank_down           (bank_down),
        .sweep_done          (sweep_done),
        .now                 (now),
        .sweep_start         (sweep_start));

    flow_registers registers (
        .core_clk            (core_clk),
        .core_reset          (core_reset),
        .sequencer_events    (sequencer_events),
        .front_events        (front_events),
        .tick                (sweep_start),
        .counter_steps       (counter_steps),
        .now                 (now),
        .theta               (theta),
        .tick_period         (tick_period),
        .tick_period_written (tick_period_written),
        .bus_select          (bus_select),
        .bus_write           (bus_write),
        .bus_address         (bus_address),
        .bus_write_data      (bus_write_data),
        .bus_ready           (bus_ready),
        .bus_read_data       (bus_read_data));

endmodule
