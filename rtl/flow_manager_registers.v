// ============================================================================
// flow_manager_registers.v  Flow manager control registers and counters
// ============================================================================

module flow_manager_registers #(
    parameter PORTS    = 6,
    parameter COUNTERS = 24
) (
    input  wire                   core_clk,
    input  wire                   core_reset,
    input  wire [2*COUNTERS-1:0]  increments,
    input  wire                   tail_event,
    input  wire [2:0]             tail_event_port,
    input  wire [18:0]            tail_event_info,
    input  wire                   no_lookup,
    input  wire [2:0]             no_lookup_port,
    input  wire [PORTS*16-1:0]    drop_count,
    input  wire [7:0]             now,
    output reg  [7:0]             theta,
    output reg  [31:0]            tick_period,
    output reg                    tick_period_written,
    input  wire                   bus_select,
    input  wire                   bus_write,
    input  wire [15:0]            bus_address,
    input  wire [31:0]            bus_write_data,
    output reg                    bus_ready,
    output reg  [31:0]            bus_read_data
);

    localparam [31:0] PERIOD_DEFAULT = 32'd1000000000;
    localparam [31:0] PERIOD_MINIMUM = 32'd1024;

    // ------------------------------------------------------------------------
    // Local resets
    // ------------------------------------------------------------------------

    // The flow manager counters, the port counters and the bus each take
    // their own copy of the core reset. Keep stops synthesis from merging them.
    reg counter_reset;
    reg port_reset;
    reg bus_reset;

    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            counter_reset <= 1'b1;
            port_reset    <= 1'b1;
            bus_reset     <= 1'b1;
        end else begin
            counter_reset <= 1'b0;
            port_reset    <= 1'b0;
            bus_reset     <= 1'b0;
        end

    integer counter_index;
    integer port_index;

    // ------------------------------------------------------------------------
    // Flow manager counters
    // ------------------------------------------------------------------------

    reg [31:0] counter [0:COUNTERS-1];

    always @(posedge core_clk or posedge counter_reset)
        if (counter_reset) begin
            for (counter_index = 0; counter_index < COUNTERS; counter_index = counter_index + 1)
                counter[counter_index] <= 32'd0;
        end else begin
            for (counter_index = 0; counter_index < COUNTERS; counter_index = counter_index + 1)
                counter[counter_index] <= counter[counter_index] + {30'd0, increments[2*counter_index +: 2]};
        end

    // ------------------------------------------------------------------------
    // Port counters
    // ------------------------------------------------------------------------

    reg [31:0] port_frames   [0:PORTS-1];
    reg [31:0] port_bytes    [0:PORTS-1];
    reg [31:0] port_fcs      [0:PORTS-1];
    reg [31:0] port_runts    [0:PORTS-1];
    reg [31:0] port_rx_error [0:PORTS-1];
    reg [31:0] port_drops    [0:PORTS-1];
    reg [31:0] port_no_lookup [0:PORTS-1];
    reg [15:0] drop_last     [0:PORTS-1];
    reg        drop_primed;

    // The first drop count after reset is taken as the base, not as drops.
    always @(posedge core_clk or posedge port_reset)
        if (port_reset) begin
            drop_primed <= 1'b0;
            for (port_index = 0; port_index < PORTS; port_index = port_index + 1) begin
                port_frames[port_index]    <= 32'd0;
                port_bytes[port_index]     <= 32'd0;
                port_fcs[port_index]       <= 32'd0;
                port_runts[port_index]     <= 32'd0;
                port_rx_error[port_index]  <= 32'd0;
                port_drops[port_index]     <= 32'd0;
                port_no_lookup[port_index] <= 32'd0;
            end
        end else begin
            drop_primed <= 1'b1;
            for (port_index = 0; port_index < PORTS; port_index = port_index + 1) begin
                if (drop_primed)
                    port_drops[port_index] <= port_drops[port_index] + {16'd0, drop_count[16*port_index +: 16] - drop_last[port_index]};
                if (tail_event && tail_event_port == port_index[2:0]) begin
                    port_frames[port_index]   <= port_frames[port_index] + 32'd1;
                    port_bytes[port_index]    <= port_bytes[port_index] + {16'd0, tail_event_info[15:0]};
                    port_fcs[port_index]      <= port_fcs[port_index] + {31'd0, !tail_event_info[18]};
                    port_runts[port_index]    <= port_runts[port_index] + {31'd0, tail_event_info[16]};
                    port_rx_error[port_index] <= port_rx_error[port_index] + {31'd0, tail_event_info[17]};
                end
                if (no_lookup && no_lookup_port == port_index[2:0])
                    port_no_lookup[port_index] <= port_no_lookup[port_index] + 32'd1;
            end
        end

    always @(posedge core_clk)
        for (port_index = 0; port_index < PORTS; port_index = port_index + 1)
            drop_last[port_index] <= drop_count[16*port_index +: 16];

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------

    // A read is decoded in one cycle and selected in the next three.
    reg        bus_pending;
    reg        bus_decoded;
    reg        bus_grouped;
    reg        bus_selected;
    reg        bus_pending_write;
    reg [15:0] bus_pending_address;
    reg [31:0] bus_pending_data;

    wire [15:0] counter_offset = bus_pending_address - 16'h0110;
    wire [15:0] port_offset    = bus_pending_address - 16'h0200;

    reg        select_theta;
    reg        select_period;
    reg        select_now;
    reg        select_counter;
    reg        select_port;
    reg [4:0]  counter_number;
    reg [2:0]  port_number;
    reg [3:0]  port_word;

    localparam GROUPS = (COUNTERS + 7) / 8;

    reg [31:0] counter_group [0:GROUPS-1];
    reg [31:0] port_group    [0:PORTS-1];
    reg [31:0] counter_value;
    reg [31:0] port_value;
    reg [31:0] read_value;

    integer group_index;
    integer group_port;

    wire [31:0] counter_low  = {29'd0, counter_number[2:0]};
    wire [31:0] counter_high = {30'd0, counter_number[4:3]};

    // The wide selections are made in two registered steps, first within
    // each group of eight counters and each port, then across them.
    always @(posedge core_clk) begin
        for (group_index = 0; group_index < GROUPS; group_index = group_index + 1)
            if (8 * group_index + counter_low < COUNTERS)
                counter_group[group_index] <= counter[8 * group_index + counter_low];
            else
                counter_group[group_index] <= 32'd0;
        for (group_port = 0; group_port < PORTS; group_port = group_port + 1)
            case (port_word)
                4'd0:    port_group[group_port] <= port_frames[group_port];
                4'd1:    port_group[group_port] <= port_bytes[group_port];
                4'd2:    port_group[group_port] <= port_fcs[group_port];
                4'd3:    port_group[group_port] <= port_runts[group_port];
                4'd4:    port_group[group_port] <= port_rx_error[group_port];
                4'd5:    port_group[group_port] <= port_drops[group_port];
                4'd6:    port_group[group_port] <= port_no_lookup[group_port];
                default: port_group[group_port] <= 32'd0;
            endcase
        counter_value <= counter_high < GROUPS ? counter_group[counter_high] : 32'd0;
        port_value    <= port_number < PORTS ? port_group[port_number] : 32'd0;
    end

    always @* begin
        read_value = 32'd0;
        if (select_theta)
            read_value = {24'd0, theta};
        else if (select_period)
            read_value = tick_period;
        else if (select_now)
            read_value = {24'd0, now};
        else if (select_counter)
            read_value = counter_value;
        else if (select_port)
            read_value = port_value;
    end

    always @(posedge core_clk) begin
        select_theta   <= bus_pending_address == 16'h0100;
        select_period  <= bus_pending_address == 16'h0101;
        select_now     <= bus_pending_address == 16'h0102;
        select_counter <= bus_pending_address >= 16'h0110 && counter_offset < COUNTERS;
        select_port    <= bus_pending_address >= 16'h0200 && port_offset < 16 * PORTS;
        counter_number <= counter_offset[4:0];
        port_number    <= port_offset[6:4];
        port_word      <= port_offset[3:0];
    end

    always @(posedge core_clk)
        if (bus_selected)
            bus_read_data <= read_value;

    always @(posedge core_clk or posedge bus_reset)
        if (bus_reset) begin
            bus_pending         <= 1'b0;
            bus_decoded         <= 1'b0;
            bus_grouped         <= 1'b0;
            bus_selected        <= 1'b0;
            bus_pending_write   <= 1'b0;
            bus_pending_address <= 16'd0;
            bus_pending_data    <= 32'd0;
            bus_ready           <= 1'b0;
            theta               <= 8'd6;
            tick_period         <= PERIOD_DEFAULT;
            tick_period_written <= 1'b0;
        end else begin
            bus_decoded         <= bus_pending;
            bus_grouped         <= bus_decoded;
            bus_selected        <= bus_grouped;
            bus_ready           <= bus_selected;
            tick_period_written <= bus_pending && bus_pending_write && bus_pending_address == 16'h0101;
            if (bus_pending) begin
                bus_pending <= 1'b0;
                if (bus_pending_write && bus_pending_address == 16'h0100
                    && bus_pending_data[7:0] != 8'd0)
                    theta <= bus_pending_data[7:0];
                if (bus_pending_write && bus_pending_address == 16'h0101)
                    tick_period <= bus_pending_data < PERIOD_MINIMUM ? PERIOD_MINIMUM
                                                                     : bus_pending_data;
            end else if (bus_select && !bus_pending && !bus_decoded && !bus_grouped && !bus_selected
                         && !bus_ready) begin
                bus_pending         <= 1'b1;
                bus_pending_write   <= bus_write;
                bus_pending_address <= bus_address;
                bus_pending_data    <= bus_write_data;
            end
        end

endmodule
