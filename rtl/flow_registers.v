// ============================================================================
// flow_registers.v  Flow control settings, counters and port counters
// ============================================================================

module flow_registers #(
    parameter PORTS = 6
) (
    input  wire                  core_clk,
    input  wire                  core_reset,
    input  wire [PORTS*7-1:0]    sequencer_events,
    input  wire [2*20-1:0]       front_events,
    input  wire                  tick,
    input  wire [PORTS*37-1:0]   counter_steps,
    input  wire [7:0]            now,
    output reg  [7:0]            theta,
    output reg  [31:0]           tick_period,
    output reg                   tick_period_written,
    input  wire                  bus_select,
    input  wire                  bus_write,
    input  wire [15:0]           bus_address,
    input  wire [31:0]           bus_write_data,
    output reg                   bus_ready,
    output reg  [31:0]           bus_read_data
);

    localparam [31:0] PERIOD_DEFAULT = 32'd1000000000;
    localparam [31:0] PERIOD_MINIMUM = 32'd1024;

    // Counter numbers (register 0x0110 + number)
    localparam C_LOOKUPS          = 0,
               C_HITS             = 1,
               C_PARKED           = 2,
               C_UNCLASSIFIED     = 3,
               C_PENDING_FULL     = 4,
               C_INITIALIZING     = 5,
               C_MATCHES          = 6,
               C_NO_MATCHES       = 7,
               C_CREATED          = 8,
               C_EXISTING         = 9,
               C_EVICTIONS        = 10,
               C_EXPIRIES         = 11,
               C_SWEEP_DELETES    = 12,
               C_PARITY           = 13,
               C_BAD_FCS          = 14,
               C_EMPTY_WINDOW     = 15,
               C_WAITING          = 16,
               C_STALE            = 17,
               C_SWEEP_PASSES     = 18,
               C_EVENT_DROPS      = 19,
               C_UNEXPECTED       = 20,
               C_INSERTS          = 21,
               C_CANCELS          = 22,
               C_TICKS            = 23,
               C_HAND_OVERS       = 24,
               C_OWNER_MISMATCHES = 25,
               C_STALE_KEYS       = 26,
               COUNTERS           = 27;

    // Sequencer event bits
    localparam S_UNCLASSIFIED = 0,
               S_MATCH        = 1,
               S_NO_MATCH     = 2,
               S_BAD_FCS      = 3,
               S_EMPTY_WINDOW = 4,
               S_UNEXPECTED   = 5,
               S_EVENT_DROP   = 6;

    // Bank front event bits
    localparam F_LOOKUP         = 0,
               F_HIT            = 1,
               F_PARKED         = 2,
               F_PENDING_FULL   = 3,
               F_INITIALIZING   = 4,
               F_CREATED        = 5,
               F_EXISTING       = 6,
               F_EVICTION       = 7,
               F_EXPIRY         = 8,
               F_SWEEP_DELETE   = 9,
               F_PARITY         = 10,
               F_WAITING        = 11,
               F_STALE          = 12,
               F_SWEEP_PASS     = 13,
               F_UNEXPECTED     = 14,
               F_INSERT         = 15,
               F_CANCEL         = 16,
               F_HAND_OVER      = 17,
               F_OWNER_MISMATCH = 18,
               F_STALE_KEY      = 19;

    integer counter_index;
    integer low_index;
    integer ring_index;
    integer visit_index;

    genvar port_counter;

    // ------------------------------------------------------------------------
    // Local resets
    // ------------------------------------------------------------------------

    reg counter_reset;
    reg bus_reset;

    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            counter_reset <= 1'b1;
            bus_reset     <= 1'b1;
        end else begin
            counter_reset <= 1'b0;
            bus_reset     <= 1'b0;
        end

    // ------------------------------------------------------------------------
    // Event pulses
    // ------------------------------------------------------------------------

    function [3:0] sequencer_sum;
        input [PORTS*7-1:0] pulses;
        input integer       event_bit;
        integer             k;
        begin
            sequencer_sum = 4'd0;
            for (k = 0; k < PORTS; k = k + 1)
                sequencer_sum = sequencer_sum + {3'd0, pulses[7*k + event_bit]};
        end
    endfunction

    function [3:0] front_sum;
        input [39:0]  pulses;
        input integer event_bit;
        begin
            front_sum = {3'd0, pulses[event_bit]} + {3'd0, pulses[20 + event_bit]};
        end
    endfunction

    reg [PORTS*7-1:0]    sequencer_pulses;
    reg [39:0]           front_pulses;
    reg                  tick_pulse;
    reg [4*COUNTERS-1:0] increments;

    // Pulses are registered here, and again as increments, to keep the
    // adders off the paths from the units.
    always @(posedge core_clk or posedge counter_reset)
        if (counter_reset) begin
            sequencer_pulses <= {PORTS*7{1'b0}};
            front_pulses     <= 40'd0;
            tick_pulse       <= 1'b0;
            increments       <= {4*COUNTERS{1'b0}};
        end else begin
            sequencer_pulses <= sequencer_events;
            front_pulses     <= front_events;
            tick_pulse       <= tick;

            increments[4*C_LOOKUPS          +: 4] <= front_sum(front_pulses, F_LOOKUP);
            increments[4*C_HITS             +: 4] <= front_sum(front_pulses, F_HIT);
            increments[4*C_PARKED           +: 4] <= front_sum(front_pulses, F_PARKED);
            increments[4*C_UNCLASSIFIED     +: 4] <= sequencer_sum(sequencer_pulses, S_UNCLASSIFIED);
            increments[4*C_PENDING_FULL     +: 4] <= front_sum(front_pulses, F_PENDING_FULL);
            increments[4*C_INITIALIZING     +: 4] <= front_sum(front_pulses, F_INITIALIZING);
            increments[4*C_MATCHES          +: 4] <= sequencer_sum(sequencer_pulses, S_MATCH);
            increments[4*C_NO_MATCHES       +: 4] <= sequencer_sum(sequencer_pulses, S_NO_MATCH);
            increments[4*C_CREATED          +: 4] <= front_sum(front_pulses, F_CREATED);
            increments[4*C_EXISTING         +: 4] <= front_sum(front_pulses, F_EXISTING);
            increments[4*C_EVICTIONS        +: 4] <= front_sum(front_pulses, F_EVICTION);
            increments[4*C_EXPIRIES         +: 4] <= front_sum(front_pulses, F_EXPIRY);
            increments[4*C_SWEEP_DELETES    +: 4] <= front_sum(front_pulses, F_SWEEP_DELETE);
            increments[4*C_PARITY           +: 4] <= front_sum(front_pulses, F_PARITY);
            increments[4*C_BAD_FCS          +: 4] <= sequencer_sum(sequencer_pulses, S_BAD_FCS);
            increments[4*C_EMPTY_WINDOW     +: 4] <= sequencer_sum(sequencer_pulses, S_EMPTY_WINDOW);
            increments[4*C_WAITING          +: 4] <= front_sum(front_pulses, F_WAITING);
            increments[4*C_STALE            +: 4] <= front_sum(front_pulses, F_STALE);
            increments[4*C_SWEEP_PASSES     +: 4] <= front_sum(front_pulses, F_SWEEP_PASS);
            increments[4*C_EVENT_DROPS      +: 4] <= sequencer_sum(sequencer_pulses, S_EVENT_DROP);
            increments[4*C_UNEXPECTED       +: 4] <= sequencer_sum(sequencer_pulses, S_UNEXPECTED)
                                                     + front_sum(front_pulses, F_UNEXPECTED);
            increments[4*C_INSERTS          +: 4] <= front_sum(front_pulses, F_INSERT);
            increments[4*C_CANCELS          +: 4] <= front_sum(front_pulses, F_CANCEL);
            increments[4*C_TICKS            +: 4] <= {3'd0, tick_pulse};
            increments[4*C_HAND_OVERS       +: 4] <= front_sum(front_pulses, F_HAND_OVER);
            increments[4*C_OWNER_MISMATCHES +: 4] <= front_sum(front_pulses, F_OWNER_MISMATCH);
            increments[4*C_STALE_KEYS       +: 4] <= front_sum(front_pulses, F_STALE_KEY);
        end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Each counter keeps its low byte in a register and its high bits in a
    // block RAM. A carry out of the low byte waits in a pending flag until
    // the sweep, which visits every counter once in COUNTERS cycles, adds it
    // to the high bits. One counter takes at most PORTS + 2 pulses a cycle,
    // so its carries are at least 256 / 8 = 32 cycles apart, more than one
    // sweep, and one pending flag is enough.
    localparam LOW  = 8;
    localparam HIGH = 32 - LOW;

    reg  [LOW*COUNTERS-1:0] low_parts;
    reg  [LOW*COUNTERS-1:0] low_next;
    reg  [COUNTERS-1:0]     carry_pending;
    reg  [COUNTERS-1:0]     sweep_ring;
    reg  [4:0]              sweep_number;

    always @* begin
        for (low_index = 0; low_index < COUNTERS; low_index = low_index + 1)
            low_next[LOW*low_index +: LOW] = low_parts[LOW*low_index +: LOW]
                                                 + {{LOW-4{1'b0}}, increments[4*low_index +: 4]};
    end

    always @(posedge core_clk or posedge counter_reset)
        if (counter_reset) begin
            low_parts     <= {LOW*COUNTERS{1'b0}};
            carry_pending <= {COUNTERS{1'b0}};
            sweep_ring    <= {{COUNTERS-1{1'b0}}, 1'b1};
            sweep_number  <= 5'd0;
        end else begin
            low_parts    <= low_next;
            sweep_ring   <= {sweep_ring[COUNTERS-2:0], sweep_ring[COUNTERS-1]};
            sweep_number <= sweep_number == COUNTERS - 1 ? 5'd0 : sweep_number + 5'd1;
            for (counter_index = 0; counter_index < COUNTERS; counter_index = counter_index + 1)
                carry_pending[counter_index] <= (low_parts[LOW*counter_index + LOW-1]
                                                 && !low_next[LOW*counter_index + LOW-1])
                                                || (carry_pending[counter_index] && !sweep_ring[counter_index]);
        end

    // Sweep stage 1: pending flag and low byte of the visited counter
    reg           visit_carry;
    reg [LOW-1:0] visit_low;
    reg [4:0]     visit_number;

    reg           ring_carry;
    reg [LOW-1:0] ring_low;

    always @* begin
        ring_carry = 1'b0;
        ring_low   = {LOW{1'b0}};
        for (ring_index = 0; ring_index < COUNTERS; ring_index = ring_index + 1)
            if (sweep_ring[ring_index]) begin
                ring_carry = ring_carry | carry_pending[ring_index];
                ring_low   = ring_low | low_parts[LOW*ring_index +: LOW];
            end
    end

    // Sweep stage 2: high bits plus the carry, written back
    reg            sum_carry;
    reg [LOW-1:0]  sum_low;
    reg [4:0]      sum_number;
    reg            clearing;
    reg [HIGH-1:0] high_read;
    reg [HIGH-1:0] high_registered;

    wire            clearing_next = clearing && sum_number != COUNTERS - 1;
    wire [HIGH-1:0] high_sum      = high_registered + {{HIGH-1{1'b0}}, sum_carry};

    always @(posedge core_clk or posedge counter_reset)
        if (counter_reset) begin
            visit_carry  <= 1'b0;
            visit_low    <= {LOW{1'b0}};
            visit_number <= 5'd0;
            sum_carry    <= 1'b0;
            sum_low      <= {LOW{1'b0}};
            sum_number   <= 5'd0;
            clearing     <= 1'b1;
        end else begin
            visit_carry  <= ring_carry;
            visit_low    <= ring_low;
            visit_number <= sweep_number;
            sum_carry    <= visit_carry;
            sum_low      <= visit_low;
            sum_number   <= visit_number;
            clearing     <= clearing_next;
        end

    // The high bits are not reset, so the first sweep after a reset writes
    // zero plus the carry into every word. The reads run two counters ahead
    // of the writes and never meet them after that sweep.
    (* ram_style = "block" *)
    reg [HIGH-1:0] high_parts [0:31];

    always @(posedge core_clk)
        high_read <= high_parts[sweep_number];

    // The block RAM output is registered again before the adder, because
    // its clock-to-output is slow. It reads zero while clearing.
    always @(posedge core_clk) begin
        high_registered <= clearing_next ? {HIGH{1'b0}} : high_read;
        high_parts[sum_number] <= high_sum;
    end

    // ------------------------------------------------------------------------
    // Port counters
    // ------------------------------------------------------------------------

    // Port counter n is word n % 7 of port n / 7. The steps of a port are
    // packed as frame (1 bit), bytes (16), FCS error, runt, receive error,
    // intake drops (16) and no lookup.
    localparam PORT_COUNTERS = 7 * PORTS;
    localparam PORT_NUMBER   = $clog2(PORT_COUNTERS);

    // The port counters have their own sweep, because the event sweep keeps
    // both ports of its block RAM busy. A pending flag holds one carry, so a
    // low part must not wrap twice in the PORT_COUNTERS cycles between two
    // visits, and its range must be at least PORT_COUNTERS times the largest
    // step of one cycle. That gives 6 bits for the counters that step by at
    // most 1 (64 >= 42) and 22 bits for bytes and intake drops, which step
    // by up to 65,535 (4,194,304 >= 2,752,470).
    localparam PORT_NARROW = $clog2(PORT_COUNTERS);
    localparam PORT_WIDE   = $clog2(PORT_COUNTERS * 65535);
    localparam PORT_HIGH   = 32 - PORT_NARROW;

    function is_wide;
        input integer number;
        begin
            is_wide = number % 7 == 1 || number % 7 == 5;
        end
    endfunction

    function integer step_offset;
        input integer number;
        begin
            case (number % 7)
                0:       step_offset = 0;
                1:       step_offset = 1;
                2:       step_offset = 17;
                3:       step_offset = 18;
                4:       step_offset = 19;
                5:       step_offset = 20;
                default: step_offset = 36;
            endcase
        end
    endfunction

    reg  [37*PORTS-1:0]      steps;
    reg  [PORT_COUNTERS-1:0] port_ring;
    reg  [PORT_NUMBER-1:0]   port_sweep_number;

    wire [PORT_WIDE*PORT_COUNTERS-1:0] port_visit_lows;
    wire [PORT_COUNTERS-1:0]           port_visit_carries;

    always @(posedge core_clk or posedge counter_reset)
        if (counter_reset) begin
            steps             <= {37*PORTS{1'b0}};
            port_ring         <= {{PORT_COUNTERS-1{1'b0}}, 1'b1};
            port_sweep_number <= {PORT_NUMBER{1'b0}};
        end else begin
            steps             <= counter_steps;
            port_ring         <= {port_ring[PORT_COUNTERS-2:0], port_ring[PORT_COUNTERS-1]};
            port_sweep_number <= port_sweep_number == PORT_COUNTERS - 1 ? {PORT_NUMBER{1'b0}}
                                                                        : port_sweep_number + 6'd1;
        end

    // Low parts and pending carries
    generate
        for (port_counter = 0; port_counter < PORT_COUNTERS; port_counter = port_counter + 1) begin : port_low
            if (is_wide(port_counter)) begin : wide
                reg  [PORT_WIDE-1:0] part;
                reg                  pending;
                wire [PORT_WIDE-1:0] stepped = part + {{PORT_WIDE-16{1'b0}},
                                                       steps[37*(port_counter/7) + step_offset(port_counter) +: 16]};

                always @(posedge core_clk or posedge counter_reset)
                    if (counter_reset) begin
                        part    <= {PORT_WIDE{1'b0}};
                        pending <= 1'b0;
                    end else begin
                        part    <= stepped;
                        pending <= (part[PORT_WIDE-1] && !stepped[PORT_WIDE-1])
                                   || (pending && !port_ring[port_counter]);
                    end

                assign port_visit_lows[PORT_WIDE*port_counter +: PORT_WIDE] = port_ring[port_counter]
                                                                              ? part : {PORT_WIDE{1'b0}};
                assign port_visit_carries[port_counter] = port_ring[port_counter] && pending;
            end else begin : narrow
                reg  [PORT_NARROW-1:0] part;
                reg                    pending;
                wire [PORT_NARROW-1:0] stepped = part + {{PORT_NARROW-1{1'b0}},
                                                         steps[37*(port_counter/7) + step_offset(port_counter)]};

                always @(posedge core_clk or posedge counter_reset)
                    if (counter_reset) begin
                        part    <= {PORT_NARROW{1'b0}};
                        pending <= 1'b0;
                    end else begin
                        part    <= stepped;
                        pending <= (part[PORT_NARROW-1] && !stepped[PORT_NARROW-1])
                                   || (pending && !port_ring[port_counter]);
                    end

                assign port_visit_lows[PORT_WIDE*port_counter +: PORT_WIDE] = port_ring[port_counter]
                                                                              ? {{PORT_WIDE-PORT_NARROW{1'b0}}, part}
                                                                              : {PORT_WIDE{1'b0}};
                assign port_visit_carries[port_counter] = port_ring[port_counter] && pending;
            end
        end
    endgenerate

    // Port sweep stage 1: pending flag and low part of the visited counter
    reg                   port_visit_carry;
    reg [PORT_WIDE-1:0]   port_visit_low;
    reg                   port_visit_wide;
    reg [PORT_NUMBER-1:0] port_visit_number;

    reg                   port_ring_carry;
    reg [PORT_WIDE-1:0]   port_ring_low;
    reg                   port_ring_wide;

    always @* begin
        port_ring_carry = |port_visit_carries;
        port_ring_low   = {PORT_WIDE{1'b0}};
        port_ring_wide  = 1'b0;
        for (visit_index = 0; visit_index < PORT_COUNTERS; visit_index = visit_index + 1) begin
            port_ring_low = port_ring_low | port_visit_lows[PORT_WIDE*visit_index +: PORT_WIDE];
            if (is_wide(visit_index))
                port_ring_wide = port_ring_wide | port_ring[visit_index];
        end
    end

    // Port sweep stage 2: high bits plus the carry, written back
    reg                   port_sum_carry;
    reg [PORT_WIDE-1:0]   port_sum_low;
    reg                   port_sum_wide;
    reg [PORT_NUMBER-1:0] port_sum_number;
    reg                   port_clearing;
    reg [PORT_HIGH-1:0]   port_high_read;
    reg [PORT_HIGH-1:0]   port_high_registered;

    wire                 port_clearing_next = port_clearing && port_sum_number != PORT_COUNTERS - 1;
    wire [PORT_HIGH-1:0] port_high_sum      = port_high_registered + {{PORT_HIGH-1{1'b0}}, port_sum_carry};

    always @(posedge core_clk or posedge counter_reset)
        if (counter_reset) begin
            port_visit_carry  <= 1'b0;
            port_visit_low    <= {PORT_WIDE{1'b0}};
            port_visit_wide   <= 1'b0;
            port_visit_number <= {PORT_NUMBER{1'b0}};
            port_sum_carry    <= 1'b0;
            port_sum_low      <= {PORT_WIDE{1'b0}};
            port_sum_wide     <= 1'b0;
            port_sum_number   <= {PORT_NUMBER{1'b0}};
            port_clearing     <= 1'b1;
        end else begin
            port_visit_carry  <= port_ring_carry;
            port_visit_low    <= port_ring_low;
            port_visit_wide   <= port_ring_wide;
            port_visit_number <= port_sweep_number;
            port_sum_carry    <= port_visit_carry;
            port_sum_low      <= port_visit_low;
            port_sum_wide     <= port_visit_wide;
            port_sum_number   <= port_visit_number;
            port_clearing     <= port_clearing_next;
        end

    // Cleared by the first sweep after a reset, as the event counters. A
    // wide counter uses only the low 32 - PORT_WIDE bits of its word.
    (* ram_style = "block" *)
    reg [PORT_HIGH-1:0] port_high_parts [0:(1 << PORT_NUMBER)-1];

    always @(posedge core_clk)
        port_high_read <= port_high_parts[port_sweep_number];

    always @(posedge core_clk) begin
        port_high_registered <= port_clearing_next ? {PORT_HIGH{1'b0}} : port_high_read;
        port_high_parts[port_sum_number] <= port_high_sum;
    end

    wire [31:0] port_sum_value = port_sum_wide ? {port_high_sum[31-PORT_WIDE:0], port_sum_low}
                                               : {port_high_sum, port_sum_low[PORT_NARROW-1:0]};

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------

    // A read is decoded in one cycle and selected in the next three. A
    // counter or port counter read instead waits for its sweep to reach the
    // counter and takes the value there.
    reg        bus_pending;
    reg        bus_decoded;
    reg        bus_grouped;
    reg        bus_selected;
    reg        counter_waiting;
    reg        port_waiting;
    reg        bus_pending_write;
    reg [15:0] bus_pending_address;
    reg [31:0] bus_pending_data;

    wire [15:0] counter_offset = bus_pending_address - 16'h0110;
    wire [15:0] port_offset    = bus_pending_address - 16'h0200;

    wire [PORT_NUMBER-1:0] port_counter_number = {port_offset[6:4], 3'd0} - {3'd0, port_offset[6:4]}
                                                 + {2'd0, port_offset[3:0]};

    reg        select_theta;
    reg        select_period;
    reg        select_now;
    reg        select_counter;
    reg        select_port;
    reg [4:0]  counter_number;

    reg [PORT_NUMBER-1:0] port_number;

    wire       counter_found = counter_waiting && sum_number == counter_number;
    wire       port_found    = port_waiting && port_sum_number == port_number;

    reg [31:0] counter_value;
    reg [31:0] port_value;
    reg [31:0] read_value;

    always @(posedge core_clk) begin
        if (counter_found)
            counter_value <= {high_sum, sum_low};
        if (port_found)
            port_value <= port_sum_value;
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
        select_port    <= bus_pending_address >= 16'h0200 && port_offset < 16 * PORTS
                          && port_offset[3:0] < 4'd7;
        counter_number <= counter_offset[4:0];
        port_number    <= port_counter_number;
    end

    always @(posedge core_clk)
        if (bus_selected)
            bus_read_data <= read_value;

    // Settings
    always @(posedge core_clk or posedge bus_reset)
        if (bus_reset) begin
            bus_pending         <= 1'b0;
            bus_decoded         <= 1'b0;
            bus_grouped         <= 1'b0;
            bus_selected        <= 1'b0;
            counter_waiting     <= 1'b0;
            port_waiting        <= 1'b0;
            bus_pending_write   <= 1'b0;
            bus_pending_address <= 16'd0;
            bus_pending_data    <= 32'd0;
            bus_ready           <= 1'b0;
            theta               <= 8'd6;
            tick_period         <= PERIOD_DEFAULT;
            tick_period_written <= 1'b0;
        end else begin
            bus_decoded         <= bus_pending;
            bus_grouped         <= bus_decoded && !select_counter && !select_port;
            bus_selected        <= bus_grouped || counter_found || port_found;
            bus_ready           <= bus_selected;
            if (bus_decoded && select_counter)
                counter_waiting <= 1'b1;
            else if (counter_found)
                counter_waiting <= 1'b0;
            if (bus_decoded && select_port)
                port_waiting <= 1'b1;
            else if (port_found)
                port_waiting <= 1'b0;
            tick_period_written <= bus_pending && bus_pending_write && bus_pending_address == 16'h0101;
            if (bus_pending) begin
                bus_pending <= 1'b0;
                if (bus_pending_write && bus_pending_address == 16'h0100
                    && bus_pending_data[7:0] != 8'd0)
                    theta <= bus_pending_data[7:0];
                if (bus_pending_write && bus_pending_address == 16'h0101)
                    tick_period <= bus_pending_data < PERIOD_MINIMUM ? PERIOD_MINIMUM
                                                                     : bus_pending_data;
            end else if (bus_select && !bus_pending && !bus_decoded && !bus_grouped && !counter_waiting
                         && !port_waiting && !bus_selected && !bus_ready) begin
                bus_pending         <= 1'b1;
                bus_pending_write   <= bus_write;
                bus_pending_address <= bus_address;
                bus_pending_data    <= bus_write_data;
            end
        end

endmodule
