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
    // since the last visit to the 32-bit value in block RAM, six stages deep:
    // select within the direction, select the direction, decode and read,
    // step count, add, write back. The Gray count of the last visit is kept
    // in LUT RAM.

    (* ram_style = "distributed" *)
    reg  [7:0]  last_memory [0:COUNTERS-1];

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

    wire [31:0] count_a;

    wire        clearing = clear_left != 7'd0;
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
        count_b <= count_a;
        last_b  <= last_memory[index_a];
        index_c <= index_b;
        seen_c  <= seen_b;
        count_c <= count_b;
        steps_c <= seen_b - last_b;
        index_d <= index_c;
        seen_d  <= seen_c;
        updated <= clearing ? 32'd0 : count_c + {24'd0, steps_c};
        last_memory[index_d] <= seen_d;
    end

    // ------------------------------------------------------------------------
    // Count memory
    // ------------------------------------------------------------------------
    // One DP16KD of 512 x 36 bits, written every cycle at the write-back
    // stage and read with its output register, so the count of a visit
    // leaves it in the select stage from the scan address two edges before.
    // The output register keeps the block RAM's clock to output (4.9 ns)
    // off the core_clk paths, and yosys does not infer it. In 36-bit mode
    // the low half leaves on DOA, so REGMODE_A must match REGMODE_B. The read and
    // write addresses of one edge are five counters apart, so no read
    // meets a write.

`ifdef SYNTHESIS

    wire [3:0] unused_high;

    DP16KD #(
        .DATA_WIDTH_A (36),
        .DATA_WIDTH_B (36),
        .REGMODE_A    ("OUTREG"),
        .REGMODE_B    ("OUTREG"),
        .RESETMODE    ("SYNC"),
        .CSDECODE_A   ("0b000"),
        .CSDECODE_B   ("0b000"),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL"),
        .GSR          ("DISABLED")
    ) count_memory (
        .DIA17 (updated[17]), .DIA16 (updated[16]), .DIA15 (updated[15]), .DIA14 (updated[14]),
        .DIA13 (updated[13]), .DIA12 (updated[12]), .DIA11 (updated[11]), .DIA10 (updated[10]),
        .DIA9 (updated[9]), .DIA8 (updated[8]), .DIA7 (updated[7]), .DIA6 (updated[6]),
        .DIA5 (updated[5]), .DIA4 (updated[4]), .DIA3 (updated[3]), .DIA2 (updated[2]),
        .DIA1 (updated[1]), .DIA0 (updated[0]),
        .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0),
        .DIB13 (updated[31]), .DIB12 (updated[30]), .DIB11 (updated[29]), .DIB10 (updated[28]),
        .DIB9 (updated[27]), .DIB8 (updated[26]), .DIB7 (updated[25]), .DIB6 (updated[24]),
        .DIB5 (updated[23]), .DIB4 (updated[22]), .DIB3 (updated[21]), .DIB2 (updated[20]),
        .DIB1 (updated[19]), .DIB0 (updated[18]),
        .ADA13 (1'b0), .ADA12 (1'b0), .ADA11 (1'b0), .ADA10 (index_d[5]), .ADA9 (index_d[4]),
        .ADA8 (index_d[3]), .ADA7 (index_d[2]), .ADA6 (index_d[1]), .ADA5 (index_d[0]), .ADA4 (1'b0),
        .ADA3 (1'b1), .ADA2 (1'b1), .ADA1 (1'b1), .ADA0 (1'b1),
        .CEA (1'b1), .OCEA (1'b1), .CLKA (core_clk), .WEA (1'b1), .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        .ADB13 (1'b0), .ADB12 (1'b0), .ADB11 (1'b0), .ADB10 (scan[5]), .ADB9 (scan[4]),
        .ADB8 (scan[3]), .ADB7 (scan[2]), .ADB6 (scan[1]), .ADB5 (scan[0]), .ADB4 (1'b0),
        .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
        .CEB (1'b1), .OCEB (1'b1), .CLKB (core_clk), .WEB (1'b0), .RSTB (1'b0),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        .DOA17 (count_a[17]), .DOA16 (count_a[16]), .DOA15 (count_a[15]), .DOA14 (count_a[14]),
        .DOA13 (count_a[13]), .DOA12 (count_a[12]), .DOA11 (count_a[11]), .DOA10 (count_a[10]),
        .DOA9 (count_a[9]), .DOA8 (count_a[8]), .DOA7 (count_a[7]), .DOA6 (count_a[6]),
        .DOA5 (count_a[5]), .DOA4 (count_a[4]), .DOA3 (count_a[3]), .DOA2 (count_a[2]),
        .DOA1 (count_a[1]), .DOA0 (count_a[0]),
        .DOB17 (unused_high[3]), .DOB16 (unused_high[2]), .DOB15 (unused_high[1]), .DOB14 (unused_high[0]),
        .DOB13 (count_a[31]), .DOB12 (count_a[30]), .DOB11 (count_a[29]), .DOB10 (count_a[28]),
        .DOB9 (count_a[27]), .DOB8 (count_a[26]), .DOB7 (count_a[25]), .DOB6 (count_a[24]),
        .DOB5 (count_a[23]), .DOB4 (count_a[22]), .DOB3 (count_a[21]), .DOB2 (count_a[20]),
        .DOB1 (count_a[19]), .DOB0 (count_a[18])
    );

`else

    reg [31:0] count_memory [0:COUNTERS-1];
    reg [31:0] count_latch;
    reg [31:0] count_register;

    always @(posedge core_clk) begin
        count_memory[index_d] <= updated;
        count_latch           <= count_memory[scan];
        count_register        <= count_latch;
    end

    assign count_a = count_register;

`endif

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
