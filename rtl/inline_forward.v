// ============================================================================
// inline_forward.v  Inline forwarding of three port pairs with policy
// ============================================================================

module inline_forward #(
    parameter DIRECTIONS = 6
) (
    input  wire [DIRECTIONS-1:0]     rx_clk,
    input  wire [DIRECTIONS-1:0]     rx_reset,
    input  wire [DIRECTIONS-1:0]     forward_start,
    input  wire [8*DIRECTIONS-1:0]   forward_seq,
    input  wire [DIRECTIONS-1:0]     forward_accepted,
    input  wire [4*DIRECTIONS-1:0]   forward_lead,
    input  wire [DIRECTIONS-1:0]     forward_valid,
    input  wire [8*DIRECTIONS-1:0]   forward_data,
    input  wire [DIRECTIONS-1:0]     forward_error,
    input  wire [DIRECTIONS-1:0]     forward_end,
    input  wire [DIRECTIONS-1:0]     forward_fcs_ok,

    input  wire                      tx_clk,
    input  wire                      tx_clk_90,
    input  wire                      tx_reset,
    output wire [DIRECTIONS-1:0]     phy_txc,
    output wire [4*DIRECTIONS-1:0]   phy_txd,
    output wire [DIRECTIONS-1:0]     phy_tx_ctl,

    output reg                       tx_heartbeat,
    output wire [DIRECTIONS-1:0]     retire_pulse,
    output reg  [DIRECTIONS-1:0]     retire_toggle,
    output wire [DIRECTIONS-1:0]     head_wait,

    input  wire                      core_clk,
    input  wire                      core_reset,
    input  wire                      verdict_valid,
    input  wire [2:0]                verdict_port,
    input  wire [7:0]                verdict_seq,
    input  wire [1:0]                verdict_class,
    input  wire [7:0]                verdict_app,

    input  wire                      bus_select,
    input  wire                      bus_write,
    input  wire [15:0]               bus_address,
    input  wire [31:0]               bus_write_data,
    output wire                      bus_ready,
    output wire [31:0]               bus_read_data
);

    localparam [1:0] HIT = 2'd1;

    genvar d;

    // ========================================================================
    // Local resets
    // ========================================================================

    reg tx_local_reset;
    reg core_local_reset;

    (* keep *)
    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset)
            tx_local_reset <= 1'b1;
        else
            tx_local_reset <= 1'b0;

    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            core_local_reset <= 1'b1;
        else
            core_local_reset <= 1'b0;

    // ========================================================================
    // Transmit time base and heartbeat
    // ========================================================================
    // The heartbeat toggles every 128 cycles (1.02 us), slow enough for the
    // watchdog oscillator to see every level.

    reg [9:0] now;

    always @(posedge tx_clk or posedge tx_local_reset)
        if (tx_local_reset) begin
            now          <= 10'd0;
            tx_heartbeat <= 1'b0;
        end else begin
            now <= now + 10'd1;
            if (now[6:0] == 7'h7F)
                tx_heartbeat <= !tx_heartbeat;
        end

    // ========================================================================
    // Policy lookup and verdict FIFO
    // ========================================================================
    // A verdict takes its policy entry in the cycle it is released. Only a
    // hit applies the entry, every other class passes, which the read side
    // of the FIFO works out.

    wire [7:0]  policy_entry;
    wire        policy_clearing;
    wire        policy_select;
    wire        policy_ready;
    wire [7:0]  policy_read_data;

    policy_table policies (
        .core_clk       (core_clk),
        .core_reset     (core_local_reset),
        .lookup_app     (verdict_app),
        .lookup_entry   (policy_entry),
        .clearing       (policy_clearing),
        .bus_select     (policy_select),
        .bus_write      (bus_write),
        .bus_address    (bus_address[7:0]),
        .bus_write_data (bus_write_data[7:0]),
        .bus_ready      (policy_ready),
        .bus_read_data  (policy_read_data)
    );

    wire        hit = verdict_class == HIT && !policy_clearing;
    wire        verdict_take;
    wire [19:0] verdict_word;

    inline_forward_verdicts verdicts (
        .core_clk    (core_clk),
        .core_reset  (core_local_reset),
        .write_valid (verdict_valid && verdict_port < DIRECTIONS),
        .write_data  ({verdict_port, verdict_seq, hit, policy_entry}),
        .tx_clk      (tx_clk),
        .tx_reset    (tx_local_reset),
        .take        (verdict_take),
        .word        (verdict_word)
    );

    // ========================================================================
    // Directions
    // ========================================================================
    // Direction d receives on port d and sends on port d xor 1.

    wire [8*DIRECTIONS-1:0] tx_events;
    wire [DIRECTIONS-1:0]   overflow;

    generate
        for (d = 0; d < DIRECTIONS; d = d + 1) begin : direction
            localparam OUT = d ^ 1;

            wire        read_down;
            wire [4:0]  started;
            wire [4:0]  ended;
            wire [13:0] written;
            wire [3:0]  start_index;
            wire [7:0]  start_seq;
            wire        start_expected;
            wire [3:0]  start_lead;
            wire [3:0]  end_index;
            wire [13:0] end_address;
            wire        end_fcs_ok;
            wire        end_cut;
            wire        read_enable;
            wire [12:0] read_address;
            wire [8:0]  read_data;
            wire [13:0] read_pointer;
            wire [4:0]  retired;

            wire        frame_start;
            wire        frame_remark;
            wire [5:0]  frame_dscp;
            wire        frame_long_plain;
            wire        frame_long_tagged;
            wire        symbol_data;
            wire        symbol_error;
            wire        symbol_fcs;
            wire [1:0]  symbol_fcs_index;
            wire        symbol_fcs_bad;
            wire        symbol_last;

            wire        sent;
            wire        dropped;
            wire        remarked;
            wire        late;
            wire        underrun;
            wire        short_gap;
            wire        stray;

            inline_forward_buffer buffer (
                .rx_clk         (rx_clk[d]),
                .rx_reset       (rx_reset[d]),
                .frame_start    (forward_start[d]),
                .frame_seq      (forward_seq[8*d +: 8]),
                .frame_accepted (forward_accepted[d]),
                .frame_lead     (forward_lead[4*d +: 4]),
                .byte_valid     (forward_valid[d]),
                .byte_data      (forward_data[8*d +: 8]),
                .byte_error     (forward_error[d]),
                .frame_end      (forward_end[d]),
                .frame_fcs_ok   (forward_fcs_ok[d]),
                .overflow       (overflow[d]),
                .tx_clk         (tx_clk),
                .tx_reset       (tx_reset),
                .read_down      (read_down),
                .started        (started),
                .ended          (ended),
                .written        (written),
                .start_index    (start_index),
                .start_seq      (start_seq),
                .start_expected (start_expected),
                .start_lead     (start_lead),
                .end_index      (end_index),
                .end_address    (end_address),
                .end_fcs_ok     (end_fcs_ok),
                .end_cut        (end_cut),
                .read_enable    (read_enable),
                .read_address   (read_address),
                .read_data      (read_data),
                .read_pointer   (read_pointer),
                .retired        (retired)
            );

            inline_forward_queue #(
                .DIRECTION (d)
            ) queue (
                .tx_clk            (tx_clk),
                .tx_reset          (tx_reset),
                .now               (now),
                .read_down         (read_down),
                .started           (started),
                .ended             (ended),
                .written           (written),
                .start_index       (start_index),
                .start_seq         (start_seq),
                .start_expected    (start_expected),
                .start_lead        (start_lead),
                .end_index         (end_index),
                .end_address       (end_address),
                .end_fcs_ok        (end_fcs_ok),
                .end_cut           (end_cut),
                .read_enable       (read_enable),
                .read_address      (read_address),
                .read_pointer      (read_pointer),
                .retired           (retired),
                .verdict_take      (verdict_take),
                .verdict_word      (verdict_word),
                .frame_start       (frame_start),
                .frame_remark      (frame_remark),
                .frame_dscp        (frame_dscp),
                .frame_long_plain  (frame_long_plain),
                .frame_long_tagged (frame_long_tagged),
                .symbol_data       (symbol_data),
                .symbol_error      (symbol_error),
                .symbol_fcs        (symbol_fcs),
                .symbol_fcs_index  (symbol_fcs_index),
                .symbol_fcs_bad    (symbol_fcs_bad),
                .symbol_last       (symbol_last),
                .dropped           (dropped),
                .late              (late),
                .underrun          (underrun),
                .short_gap         (short_gap),
                .stray             (stray),
                .retire_pulse      (retire_pulse[d]),
                .head_wait         (head_wait[d])
            );

            tx_mac transmit (
                .tx_clk            (tx_clk),
                .tx_clk_90         (tx_clk_90),
                .tx_reset          (tx_reset),
                .frame_start       (frame_start),
                .frame_remark      (frame_remark),
                .frame_dscp        (frame_dscp),
                .frame_long_plain  (frame_long_plain),
                .frame_long_tagged (frame_long_tagged),
                .symbol_data       (symbol_data),
                .symbol_error      (symbol_error),
                .symbol_fcs        (symbol_fcs),
                .symbol_fcs_index  (symbol_fcs_index),
                .symbol_fcs_bad    (symbol_fcs_bad),
                .symbol_last       (symbol_last),
                .read_data         (read_data),
                .sent              (sent),
                .remarked          (remarked),
                .phy_txc           (phy_txc[OUT]),
                .phy_txd           (phy_txd[4*OUT +: 4]),
                .phy_tx_ctl        (phy_tx_ctl[OUT])
            );

            // Word order of the direction's counters
            assign tx_events[8*d +: 8] = {stray, short_gap, underrun, 1'b0, late, remarked, dropped, sent};

            // Not reset, so it changes only when a frame retires
            initial
                retire_toggle[d] = 1'b0;

            always @(posedge tx_clk)
                if (retire_pulse[d])
                    retire_toggle[d] <= !retire_toggle[d];
        end
    endgenerate

    // ========================================================================
    // Registers
    // ========================================================================
    // The block answers 0x0503 to 0x06FF. Counters are at 0x0510 + 8d + w,
    // policy entries at 0x0600 + a, and every other word reads 0.

    wire [7:0] low        = bus_address[7:0];
    wire       in_policy  = bus_address[15:8] == 8'h06;
    wire       in_counter = bus_address[15:8] == 8'h05 && low >= 8'h10 && low < 8'h10 + 8 * DIRECTIONS;
    wire       in_none    = !in_policy && !in_counter;
    wire [7:0] index      = low - 8'h10;

    wire        counter_ready;
    wire [31:0] counter_read_data;
    reg         none_ready;

    assign policy_select = bus_select && in_policy;

    inline_forward_counters #(
        .DIRECTIONS (DIRECTIONS)
    ) counters (
        .tx_clk        (tx_clk),
        .tx_events     (tx_events),
        .rx_clk        (rx_clk),
        .overflow      (overflow),
        .core_clk      (core_clk),
        .core_reset    (core_local_reset),
        .bus_select    (bus_select && in_counter),
        .bus_index     (index[5:0]),
        .bus_ready     (counter_ready),
        .bus_read_data (counter_read_data)
    );

    always @(posedge core_clk or posedge core_local_reset)
        if (core_local_reset)
            none_ready <= 1'b0;
        else
            none_ready <= bus_select && in_none && !none_ready;

    assign bus_ready     = policy_ready || counter_ready || none_ready;
    assign bus_read_data = in_policy ? {24'd0, policy_read_data}
                         : in_counter ? counter_read_data : 32'd0;

    wire unused_bus = &{1'b0, bus_write_data[31:8], index[7:6]};

endmodule
