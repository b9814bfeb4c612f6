// ============================================================================
// mdio_master.v  Clause 22 management master and PHY reset control
// ============================================================================

module mdio_master #(
    parameter MDC_HALF = 25
) (
    input  wire        core_clk,
    input  wire        core_reset,

    input  wire        bus_select,
    input  wire        bus_write,
    input  wire [15:0] bus_address,
    input  wire [31:0] bus_write_data,
    output reg         bus_ready,
    output reg  [31:0] bus_read_data,

    output reg         mdc,
    input  wire        mdio_in,
    output reg         mdio_drive_low,

    input  wire        phy_reset_release_n,
    output wire        phy_reset_n
);

    localparam [15:0] COMMAND   = 16'h0540;
    localparam [15:0] STATUS    = 16'h0541;
    localparam [15:0] READ_DATA = 16'h0542;
    localparam [15:0] PHY_RESET = 16'h0543;

    localparam TICK_BITS = $clog2(MDC_HALF);

    // ------------------------------------------------------------------------
    // Input synchronizers
    // ------------------------------------------------------------------------

    wire mdio_seen;
    wire release_seen;

    sync_bits #(
        .WIDTH (2)
    ) input_sync (
        .clk      (core_clk),
        .reset    (core_reset),
        .data_in  ({phy_reset_release_n, mdio_in}),
        .data_out ({release_seen, mdio_seen})
    );

    // ------------------------------------------------------------------------
    // Registers and frame sequencer
    // ------------------------------------------------------------------------
    // A frame is 64 bits, MSB first, and frame holds the bits after the one
    // on the line. Every bit is set up at the falling edge of MDC and taken
    // by the PHY at the rising edge, where the read bits are sampled too. A
    // 1 releases MDIO, so the turnaround and data of a read are sent as ones.

    reg  [26:0]          command;
    reg                  busy;
    reg                  no_response;
    reg                  lost;
    reg  [15:0]          read_data;
    reg                  hold_reset;

    reg  [62:0]          frame;
    reg  [5:0]           bit_count;
    reg  [TICK_BITS-1:0] tick;
    reg  [15:0]          sampled;
    reg                  turnaround;

    wire                 write_op = bus_write_data[26];
    wire [63:0]          new_frame = {32'hFFFF_FFFF, 2'b01,
                                      write_op ? 2'b01 : 2'b10,
                                      bus_write_data[25:21], bus_write_data[20:16],
                                      write_op ? 2'b10 : 2'b11,
                                      write_op ? bus_write_data[15:0] : 16'hFFFF};
    wire                 half_done = tick == MDC_HALF - 1;
    wire                 request   = bus_select && !bus_ready;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            bus_ready      <= 1'b0;
            bus_read_data  <= 32'd0;
            command        <= 27'd0;
            busy           <= 1'b0;
            no_response    <= 1'b0;
            lost           <= 1'b0;
            read_data      <= 16'd0;
            hold_reset     <= 1'b0;
            frame          <= {63{1'b1}};
            bit_count      <= 6'd0;
            tick           <= {TICK_BITS{1'b0}};
            sampled        <= 16'd0;
            turnaround     <= 1'b0;
            mdc            <= 1'b0;
            mdio_drive_low <= 1'b0;
        end else begin
            bus_ready <= request;

            // Register access
            if (request) begin
                case (bus_address)
                    COMMAND:   bus_read_data <= {5'd0, command};
                    STATUS:    bus_read_data <= {29'd0, lost, no_response, busy};
                    READ_DATA: bus_read_data <= {16'd0, read_data};
                    PHY_RESET: bus_read_data <= {30'd0, !(release_seen && !hold_reset), hold_reset};
                    default:   bus_read_data <= 32'd0;
                endcase
                if (bus_write && bus_address == PHY_RESET)
                    hold_reset <= bus_write_data[0];
            end

            // Frame start
            if (request && bus_write && bus_address == COMMAND) begin
                if (busy) begin
                    lost <= 1'b1;
                end else begin
                    command        <= bus_write_data[26:0];
                    busy           <= 1'b1;
                    lost           <= 1'b0;
                    frame          <= new_frame[62:0];
                    bit_count      <= 6'd0;
                    tick           <= {TICK_BITS{1'b0}};
                    mdio_drive_low <= !new_frame[63];
                end
            end

            // Half-bit steps
            if (busy) begin
                tick <= half_done ? {TICK_BITS{1'b0}} : tick + 1'b1;
                if (half_done && !mdc) begin
                    mdc     <= 1'b1;
                    sampled <= {sampled[14:0], mdio_seen};
                    if (bit_count == 6'd47)
                        turnaround <= mdio_seen;
                end else if (half_done) begin
                    mdc       <= 1'b0;
                    frame     <= {frame[61:0], 1'b1};
                    bit_count <= bit_count + 6'd1;
                    if (bit_count == 6'd63) begin
                        busy           <= 1'b0;
                        mdio_drive_low <= 1'b0;
                        if (!command[26]) begin
                            read_data   <= sampled;
                            no_response <= turnaround;
                        end
                    end else begin
                        mdio_drive_low <= !frame[62];
                    end
                end
            end
        end

    // ------------------------------------------------------------------------
    // PHY reset
    // ------------------------------------------------------------------------

    assign phy_reset_n = phy_reset_release_n && !hold_reset;

    wire unused_data = &{1'b0, bus_write_data[31:27]};

endmodule
