// ============================================================================
// statistics.v  Packet and byte counters per port and application
// ============================================================================

module statistics #(
    parameter PORTS = 6
) (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         stat_valid,
    output wire         stat_ready,
    input  wire [2:0]   stat_port,
    input  wire [7:0]   stat_app,
    input  wire [15:0]  stat_bytes,
    input  wire         bus_select,
    input  wire         bus_write,
    input  wire [15:0]  bus_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  bus_write_data,    // counters are read only
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          bus_ready,
    output reg  [31:0]  bus_read_data
);

    localparam COUNTERS = PORTS * 256;
    localparam LANES    = 11;
    localparam [15:0] BASE = 16'h1000;

    genvar lane;

    // ------------------------------------------------------------------------
    // Local reset
    // ------------------------------------------------------------------------

    // Keep stops synthesis from merging this copy with those of other blocks.
    reg statistics_reset;

    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            statistics_reset <= 1'b1;
        else
            statistics_reset <= 1'b0;

    // ------------------------------------------------------------------------
    // Clear after reset
    // ------------------------------------------------------------------------

    reg        clearing;
    reg [10:0] clear_address;

    always @(posedge core_clk or posedge statistics_reset)
        if (statistics_reset) begin
            clearing      <= 1'b1;
            clear_address <= 11'd0;
        end else if (clearing) begin
            clear_address <= clear_address + 11'd1;
            if (clear_address == COUNTERS - 1)
                clearing <= 1'b0;
        end

    // ------------------------------------------------------------------------
    // Read-modify-write pipeline
    // ------------------------------------------------------------------------

    // A snapshot read enters the pipeline as an update that adds nothing, so
    // it sees every update taken before it.
    reg         snapshot_inject;
    reg  [10:0] snapshot_address;

    assign stat_ready = !clearing && !snapshot_inject;

    wire        take      = stat_valid && stat_ready;
    wire        start     = take || snapshot_inject;
    wire [10:0] start_address = snapshot_inject ? snapshot_address : {stat_port, stat_app};

    reg         read_valid;
    reg  [10:0] read_address;
    reg  [15:0] read_bytes;
    reg         read_count;
    reg         read_snapshot;
    wire [95:0] read_data;

    reg         hold_valid;
    reg  [10:0] hold_address;
    reg  [15:0] hold_bytes;
    reg         hold_count;
    reg         hold_snapshot;
    reg  [95:0] hold_data;

    reg         write_valid;
    reg  [10:0] write_address;
    reg  [95:0] write_value;
    reg         write_snapshot;

    reg         last_valid;
    reg  [10:0] last_address;
    reg  [95:0] last_value;
    reg  [95:0] older_value;

    // Counter words hold bytes in 95:48 and packets in 47:0. They are kept
    // in lanes of 9 bits, so that each lane fills one block RAM of 2,048 x 9
    // and no multiplexer is needed between block RAMs of 512 words.
    wire [95:0] write_port_value   = clearing ? 96'd0 : write_value;
    wire [10:0] write_port_address = clearing ? clear_address : write_address;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            localparam WIDTH = lane < LANES - 1 ? 9 : 96 - 9 * (LANES - 1);

            reg [WIDTH-1:0] counters [0:COUNTERS-1];
            reg [WIDTH-1:0] lane_data;

            always @(posedge core_clk)
                lane_data <= counters[start_address];

            always @(posedge core_clk)
                if (clearing || write_valid)
                    counters[write_port_address] <= write_port_value[9*lane +: WIDTH];

            assign read_data[9*lane +: WIDTH] = lane_data;
        end
    endgenerate

    // The RAM output is registered once before use, because the block RAM has
    // a slow clock-to-output; the three newest writes are forwarded.
    reg         match_write;
    reg         match_last;
    reg         match_older;

    wire [95:0] current = match_write ? write_value
                        : match_last  ? last_value
                        : match_older ? older_value
                        : hold_data;

    always @(posedge core_clk or posedge statistics_reset)
        if (statistics_reset) begin
            read_valid     <= 1'b0;
            read_snapshot  <= 1'b0;
            match_write    <= 1'b0;
            match_last     <= 1'b0;
            match_older    <= 1'b0;
            hold_valid     <= 1'b0;
            hold_snapshot  <= 1'b0;
            write_valid    <= 1'b0;
            write_snapshot <= 1'b0;
            last_valid     <= 1'b0;
        end else begin
            read_valid    <= start;
            read_snapshot <= snapshot_inject;

            // Address matches are found a stage early against the writes
            // that will be the three newest when this update adds.
            match_write   <= hold_valid && hold_address == read_address;
            match_last    <= write_valid && write_address == read_address;
            match_older   <= last_valid && last_address == read_address;

            hold_valid    <= read_valid;
            hold_snapshot <= read_snapshot;
            write_valid    <= hold_valid;
            write_snapshot <= hold_valid && hold_snapshot;
            last_valid    <= write_valid;
        end

    // Pipeline data
    always @(posedge core_clk) begin
        read_address  <= start_address;
        read_bytes    <= snapshot_inject ? 16'd0 : stat_bytes;
        read_count    <= !snapshot_inject;
        hold_address  <= read_address;
        hold_bytes    <= read_bytes;
        hold_count    <= read_count;
        hold_data     <= read_data;
        write_address <= hold_address;
        write_value   <= {current[95:48] + {32'd0, hold_bytes}, current[47:0] + {47'd0, hold_count}};
        last_address  <= write_address;
        last_value    <= write_value;
        older_value   <= last_value;
    end

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------

    reg  [95:0] snapshot;
    reg  [1:0]  bus_state;
    reg  [15:0] bus_offset;

    localparam [1:0] BUS_IDLE = 2'd0,
                     BUS_WAIT = 2'd1,
                     BUS_DONE = 2'd2;

    wire [15:0] offset   = bus_address - BASE;
    wire        in_range = bus_address >= BASE && offset < 4 * COUNTERS;

    always @(posedge core_clk)
        if (write_snapshot)
            snapshot <= write_value;

    always @(posedge core_clk or posedge statistics_reset)
        if (statistics_reset) begin
            snapshot_inject  <= 1'b0;
            snapshot_address <= 11'd0;
            bus_state        <= BUS_IDLE;
            bus_offset       <= 16'd0;
            bus_ready        <= 1'b0;
            bus_read_data    <= 32'd0;
        end else begin
            bus_ready       <= 1'b0;
            snapshot_inject <= 1'b0;
            case (bus_state)
                BUS_IDLE:
                    if (bus_select && !bus_ready && !clearing) begin
                        bus_offset <= offset;
                        if (!bus_write && in_range && offset[1:0] == 2'd0) begin
                            snapshot_inject  <= 1'b1;
                            snapshot_address <= offset[12:2];
                            bus_state        <= BUS_WAIT;
                        end else
                            bus_state <= BUS_DONE;
                    end
                BUS_WAIT:
                    if (write_snapshot)
                        bus_state <= BUS_DONE;
                BUS_DONE: begin
                    bus_ready <= 1'b1;
                    bus_state <= BUS_IDLE;
                    if (bus_write || bus_offset >= 4 * COUNTERS)
                        bus_read_data <= 32'd0;
                    else case (bus_offset[1:0])
                        2'd0: bus_read_data <= snapshot[31:0];
                        2'd1: bus_read_data <= {16'd0, snapshot[47:32]};
                        2'd2: bus_read_data <= snapshot[79:48];
                        2'd3: bus_read_data <= {16'd0, snapshot[95:80]};
                    endcase
                end
                default:
                    bus_state <= BUS_IDLE;
            endcase
        end

endmodule
