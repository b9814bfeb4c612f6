// ============================================================================
// inline_forward_counters.v  Per-direction forwarding counters on core_clk
// ============================================================================

module inline_forward_counters #(
    parameter DIRECTIONS = 6
) (
    input  wire                    tx_clk,
    input  wire [8*DIRECTIONS-1:0] tx_events,
    input  wire [DIRECTIONS-1:0]   rx_clk,
    input  wire [DIRECTIONS-1:0]   overflow,

    input  wire                    core_clk,
    input  wire                    core_reset,
    input  wire                    bus_select,
    input  wire [5:0]              bus_index,
    output reg                     bus_ready,
    output reg  [31:0]             bus_read_data
);

    localparam COUNTERS = 8 * DIRECTIONS;
    localparam [5:0] LAST = COUNTERS - 1;
    localparam OVERFLOW_WORD = 4;

    // ------------------------------------------------------------------------
    // Event counts in their own domains
    // ------------------------------------------------------------------------
    // Each event advances an 8-bit Gray count that is never reset, so it never
    // jumps while core_clk samples it. A count moves at most once a cycle and
    // is read every 48 core_clk cycles, far below its 256 steps.

    wire [8*COUNTERS-1:0] gray_bus;

    genvar d;
    genvar w;
    generate
        for (d = 0; d < DIRECTIONS; d = d + 1) begin : direction
            for (w = 0; w < 8; w = w + 1) begin : word
                reg  [7:0] binary;
                reg  [7:0] gray;
                wire [7:0] next = binary + 8'd1;

                initial begin
                    binary = 8'd0;
                    gray   = 8'd0;
                end

                if (w == OVERFLOW_WORD) begin : receive_count
                    always @(posedge rx_clk[d])
                        if (overflow[d]) begin
                            binary <= next;
                            gray   <= next ^ (next >> 1);
                        end
                    wire unused_event = tx_events[8 * d + w];
                end else begin : transmit_count
                    always @(posedge tx_clk)
                        if (tx_events[8 * d + w]) begin
                            binary <= next;
                            gray   <= next ^ (next >> 1);
                        end
                end

                assign gray_bus[8 * (8 * d + w) +: 8] = gray;
            end
        end
    endgenerate

    wire [8*COUNTERS-1:0] gray_seen;

    sync_bits #(.WIDTH(8 * COUNTERS)) event_sync (
        .clk      (core_clk),
        .reset    (core_reset),
        .data_in  (gray_bus),
        .data_out (gray_seen)
    );

    // ------------------------------------------------------------------------
    // Accumulation (core_clk)
    // ------------------------------------------------------------------------
    // A scan visits one counter a cycle. It adds the steps of its Gray count
    // since the last visit to the 32-bit value in LUT RAM, six stages deep:
    // select within the direction, select the direction, decode and read,
    // step count, add, write back.

    (* ram_style = "distributed" *)
    reg  [39:0] memory [0:COUNTERS-1];

    reg  [5:0]  scan;
    reg  [5:0]  index_s;
    reg  [8*DIRECTIONS-1:0] gray_s;
    reg  [5:0]  index_a;
    reg  [7:0]  gray_a;
    reg  [5:0]  index_b;
    reg  [7:0]  seen_b;
    reg  [31:0] count_b;
    reg  [7:0]  last_b;
    reg  [5:0]  index_c;
    reg  [7:0]  seen_c;
    reg  [31:0] count_c;
    reg  [7:0]  steps_c;
    reg  [5:0]  index_d;
    reg  [7:0]  seen_d;
    reg  [31:0] updated;
    reg  [6:0]  clear_left;
    reg         pending;
    reg  [5:0]  wanted;

    wire        clearing = clear_left != 7'd0;
    wire [39:0] stored   = memory[index_a];
    reg  [7:0]  decoded;
    integer     k;

    // Each bit is the parity of the Gray bits above it, taken whole so that
    // no bit waits for the next one
    always @(*)
        for (k = 0; k < 8; k = k + 1)
            decoded[k] = ^(gray_a >> k);

    integer g;

    always @(posedge core_clk) begin
        index_s <= scan;
        for (g = 0; g < DIRECTIONS; g = g + 1)
            gray_s[8*g +: 8] <= gray_seen[64*g + 8*scan[2:0] +: 8];
        index_a <= index_s;
        gray_a  <= gray_s[8*index_s[5:3] +: 8];
        index_b <= index_a;
        seen_b  <= decoded;
        count_b <= stored[39:8];
        last_b  <= stored[7:0];
        index_c <= index_b;
        seen_c  <= seen_b;
        count_c <= count_b;
        steps_c <= seen_b - last_b;
        index_d <= index_c;
        seen_d  <= seen_c;
        updated <= clearing ? 32'd0 : count_c + {24'd0, steps_c};
        memory[index_d] <= {updated, seen_d};
    end

    // After a core reset the synchronizers read 0 for two cycles, so the
    // clearing pass runs long enough to write every counter once more after
    // they settle.
    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            scan          <= 6'd0;
            clear_left    <= 7'd64;
            pending       <= 1'b0;
            wanted        <= 6'd0;
            bus_ready     <= 1'b0;
            bus_read_data <= 32'd0;
        end else begin
            scan <= scan == LAST ? 6'd0 : scan + 6'd1;
            if (clearing)
                clear_left <= clear_left - 7'd1;

            bus_ready <= 1'b0;
            if (bus_select && !bus_ready && !pending && !clearing) begin
                pending <= 1'b1;
                wanted  <= bus_index;
            end
            if (pending && index_d == wanted) begin
                pending       <= 1'b0;
                bus_ready     <= 1'b1;
                bus_read_data <= updated;
            end
        end

endmodule
