// ============================================================================
// bypass_watchdog.v  Fail-open watchdog driving the bypass relays
// ============================================================================

module bypass_watchdog #(
    parameter VARIANT = 1,
    parameter WINDOW  = 2420
) (
    input  wire        wdog_clk,
    input  wire        pll_a_lock,
    input  wire        pll_b_lock,

    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        bus_select,
    input  wire        bus_write,
    input  wire [15:0] bus_address,
    input  wire [31:0] bus_write_data,
    output reg         bus_ready,
    output reg  [31:0] bus_read_data,

    input  wire        tx_clk,
    input  wire        tx_reset,
    input  wire [5:0]  retire,
    input  wire [5:0]  head_valid,

    input  wire [5:0]  rx_clk,
    input  wire [5:0]  rx_reset,
    input  wire [5:0]  rx_active,

    output wire [2:0]  relay
);

    localparam [15:0] CONTROL = 16'h0500;
    localparam [15:0] CAUSE   = 16'h0501;
    localparam [15:0] TRIPS   = 16'h0502;

    genvar i;

    generate
        if (VARIANT == 0) begin : tap

            // ================================================================
            // Tap: relays energized, registers read 0
            // ================================================================

            assign relay = 3'b111;

            always @(posedge core_clk or posedge core_reset)
                if (core_reset) begin
                    bus_ready     <= 1'b0;
                    bus_read_data <= 32'd0;
                end else begin
                    bus_ready     <= bus_select && !bus_ready;
                    bus_read_data <= 32'd0;
                end

            wire unused_tap = &{1'b0, wdog_clk, pll_a_lock, pll_b_lock, bus_write, bus_address,
                                bus_write_data, tx_clk, tx_reset, retire, head_valid, rx_clk,
                                rx_reset, rx_active};

        end else begin : watchdog

            // ================================================================
            // Receive activity (rx_clk[i])
            // ================================================================
            // Activity is a rising edge of rx_active outside the port's domain
            // reset. A frame that begins during the reset never reaches the
            // forwarder, so it must not wait for a retirement. Starts are
            // gathered over 128 cycles (1.02 us) and then flip the port's
            // toggle, so every toggle level outlasts two periods of a slow
            // oscillator and no flip is lost in the synchronizer.

            wire [5:0] activity_toggle;

            for (i = 0; i < 6; i = i + 1) begin : receive
                reg [6:0] count;
                reg       active_last;
                reg       seen;
                reg       toggle;

                initial begin
                    count       = 7'd0;
                    active_last = 1'b0;
                    seen        = 1'b0;
                    toggle      = 1'b0;
                end

                wire start = rx_active[i] && !active_last && !rx_reset[i];

                always @(posedge rx_clk[i]) begin
                    active_last <= rx_active[i];
                    count       <= count + 7'd1;
                    if (&count) begin
                        toggle <= toggle ^ (seen | start);
                        seen   <= 1'b0;
                    end else begin
                        seen   <= seen | start;
                    end
                end

                assign activity_toggle[i] = toggle;
            end

            // ================================================================
            // Heartbeat, retirement and head wait (tx_clk)
            // ================================================================
            // Every 128 cycles the retirements gathered since the last step
            // flip their toggles, and head wait is set for a direction with
            // a frame at its head and no retirement in the step. Both change
            // at the same edge, so a cycle of skew between the synchronizers
            // can hide a head wait for a step but never show one for a frame
            // that has retired.

            reg [6:0] tx_count;
            reg       tx_beat;
            reg [5:0] retire_gathered;
            reg [5:0] retire_toggle;
            reg [5:0] head_wait;

            wire [5:0] retired_in_step = retire_gathered | retire;

            always @(posedge tx_clk or posedge tx_reset)
                if (tx_reset) begin
                    tx_count        <= 7'd0;
                    tx_beat         <= 1'b0;
                    retire_gathered <= 6'd0;
                    retire_toggle   <= 6'd0;
                    head_wait       <= 6'd0;
                end else begin
                    tx_count <= tx_count + 7'd1;
                    if (&tx_count) begin
                        tx_beat         <= !tx_beat;
                        retire_toggle   <= retire_toggle ^ retired_in_step;
                        head_wait       <= head_valid & ~retired_in_step;
                        retire_gathered <= 6'd0;
                    end else begin
                        retire_gathered <= retired_in_step;
                    end
                end

            // ================================================================
            // Heartbeat and commands (core_clk)
            // ================================================================

            reg [6:0] core_count;
            reg       core_beat;

            always @(posedge core_clk or posedge core_reset)
                if (core_reset) begin
                    core_count <= 7'd0;
                    core_beat  <= 1'b0;
                end else begin
                    core_count <= core_count + 7'd1;
                    if (&core_count)
                        core_beat <= !core_beat;
                end

            // The command toggles take no core reset. Clearing a toggle that
            // stands at 1 would look like a new command to the oscillator
            // side.
            reg arm_toggle;
            reg release_toggle;

            initial begin
                arm_toggle     = 1'b0;
                release_toggle = 1'b0;
            end

            reg       holding;
            reg [7:0] hold_count;

            wire command = bus_select && bus_write && !bus_ready && !holding
                        && bus_address == CONTROL && (|bus_write_data[1:0]);

            always @(posedge core_clk)
                if (command) begin
                    if (bus_write_data[1])
                        release_toggle <= !release_toggle;
                    else
                        arm_toggle     <= !arm_toggle;
                end

            // ================================================================
            // Oscillator side (wdog_clk)
            // ================================================================

            // Power-on reset
            reg [3:0] power_count;
            reg       power_on;

            initial begin
                power_count = 4'd0;
                power_on    = 1'b1;
            end

            always @(posedge wdog_clk) begin
                if (!(&power_count))
                    power_count <= power_count + 4'd1;
                power_on <= !(&power_count);
            end

            // Synchronizers
            wire [1:0]  locks;
            wire [2:0]  core_seen;
            wire [12:0] tx_seen;
            wire [5:0]  activity_seen;

            sync_bits #(
                .WIDTH (2)
            ) lock_sync (
                .clk      (wdog_clk),
                .reset    (power_on),
                .data_in  ({pll_b_lock, pll_a_lock}),
                .data_out (locks)
            );

            sync_bits #(
                .WIDTH (3)
            ) core_sync (
                .clk      (wdog_clk),
                .reset    (power_on),
                .data_in  ({release_toggle, arm_toggle, core_beat}),
                .data_out (core_seen)
            );

            sync_bits #(
                .WIDTH (13)
            ) tx_sync (
                .clk      (wdog_clk),
                .reset    (power_on),
                .data_in  ({head_wait, retire_toggle, tx_beat}),
                .data_out (tx_seen)
            );

            sync_bits #(
                .WIDTH (6)
            ) activity_sync (
                .clk      (wdog_clk),
                .reset    (power_on),
                .data_in  (activity_toggle),
                .data_out (activity_seen)
            );

            // Toggle edges
            reg  [2:0] core_last;
            reg  [6:0] tx_last;
            reg  [5:0] activity_last;

            always @(posedge wdog_clk or posedge power_on)
                if (power_on) begin
                    core_last     <= 3'd0;
                    tx_last       <= 7'd0;
                    activity_last <= 6'd0;
                end else begin
                    core_last     <= core_seen;
                    tx_last       <= tx_seen[6:0];
                    activity_last <= activity_seen;
                end

            wire       core_beat_edge = core_seen[0] ^ core_last[0];
            wire       arm_edge       = core_seen[1] ^ core_last[1];
            wire       release_edge   = core_seen[2] ^ core_last[2];
            wire       tx_beat_edge   = tx_seen[0] ^ tx_last[0];
            wire [5:0] retire_edge    = tx_seen[6:1] ^ tx_last[6:1];
            wire [5:0] head_now       = tx_seen[12:7];
            wire [5:0] activity_edge  = activity_seen ^ activity_last;

            // ----------------------------------------------------------------
            // Windows
            // ----------------------------------------------------------------

            reg  [11:0] window_count;
            wire        boundary = window_count == WINDOW - 1;

            always @(posedge wdog_clk or posedge power_on)
                if (power_on)
                    window_count <= 12'd0;
                else if (boundary)
                    window_count <= 12'd0;
                else
                    window_count <= window_count + 12'd1;

            // Waiting marks receive activity in the current window after the
            // direction's last retirement. Activity seen within 8 cycles
            // after a retirement is taken as that frame's own, because the
            // activity step on rx_clk can make it arrive after the frame has
            // retired.
            reg        core_beat_seen;
            reg        tx_beat_seen;
            reg  [5:0] retire_seen;
            reg  [5:0] head_last;
            reg  [5:0] waiting;
            reg  [5:0] waiting_last;

            wire [5:0] retired = retire_seen | retire_edge;
            wire [5:0] waiting_next;

            for (i = 0; i < 6; i = i + 1) begin : direction
                reg  [2:0] grace;
                wire       in_grace = grace != 3'd0;

                assign waiting_next[i] = !retire_edge[i]
                                      && (waiting[i] || (activity_edge[i] && !in_grace));

                always @(posedge wdog_clk or posedge power_on)
                    if (power_on)
                        grace <= 3'd0;
                    else if (retire_edge[i])
                        grace <= 3'd7;
                    else if (in_grace)
                        grace <= grace - 3'd1;
            end

            always @(posedge wdog_clk or posedge power_on)
                if (power_on) begin
                    core_beat_seen <= 1'b0;
                    tx_beat_seen   <= 1'b0;
                    retire_seen    <= 6'd0;
                    head_last      <= 6'd0;
                    waiting        <= 6'd0;
                    waiting_last   <= 6'd0;
                end else if (boundary) begin
                    core_beat_seen <= 1'b0;
                    tx_beat_seen   <= 1'b0;
                    retire_seen    <= 6'd0;
                    head_last      <= head_now;
                    waiting        <= 6'd0;
                    waiting_last   <= waiting_next;
                end else begin
                    core_beat_seen <= core_beat_seen | core_beat_edge;
                    tx_beat_seen   <= tx_beat_seen | tx_beat_edge;
                    retire_seen    <= retired;
                    waiting        <= waiting_next;
                end

            // ----------------------------------------------------------------
            // Trip conditions
            // ----------------------------------------------------------------

            wire       core_stall    = boundary && !(core_beat_seen || core_beat_edge);
            wire       tx_stall      = boundary && !(tx_beat_seen || tx_beat_edge);
            wire [5:0] head_stall    = {6{boundary}} & head_last & head_now & ~retired;
            wire [5:0] receive_stall = {6{boundary}} & waiting_last & ~retired;

            wire [16:0] conditions = {receive_stall, head_stall, !locks[1], !locks[0],
                                      tx_stall, core_stall, release_edge};

            // ----------------------------------------------------------------
            // State, cause and trips
            // ----------------------------------------------------------------
            // Pending covers an arm until its first window boundary, with the
            // relays still released.

            reg        armed;
            reg        pending;
            reg        tripped;
            reg [16:0] cause;
            reg [15:0] trips;
            reg [15:0] trips_gray;

            // The relays are released from configuration on, not only from
            // the first oscillator edge.
            initial armed = 1'b0;

            wire        active     = armed || pending;
            wire        trip       = active && (|conditions);
            wire [15:0] trips_next = trips + 16'd1;

            always @(posedge wdog_clk or posedge power_on)
                if (power_on) begin
                    armed      <= 1'b0;
                    pending    <= 1'b0;
                    tripped    <= 1'b0;
                    cause      <= 17'd0;
                    trips      <= 16'd0;
                    trips_gray <= 16'd0;
                end else if (trip) begin
                    armed      <= 1'b0;
                    pending    <= 1'b0;
                    tripped    <= 1'b1;
                    cause      <= conditions;
                    trips      <= trips_next;
                    trips_gray <= trips_next ^ (trips_next >> 1);
                end else if (arm_edge && !active) begin
                    pending    <= 1'b1;
                    tripped    <= 1'b0;
                    cause      <= 17'd0;
                end else if (pending && boundary) begin
                    pending    <= 1'b0;
                    armed      <= 1'b1;
                end

            assign relay = {3{armed}};

            // ================================================================
            // Registers (core_clk)
            // ================================================================
            // State and cause are taken only after two equal samples, so a
            // read never mixes bits from both sides of a trip. Trips crosses
            // as a Gray-coded counter.

            wire [18:0] status_seen;
            wire [15:0] trips_seen;
            reg  [18:0] status_last;
            reg  [18:0] status;

            sync_bits #(
                .WIDTH (19)
            ) status_sync (
                .clk      (core_clk),
                .reset    (core_reset),
                .data_in  ({cause, tripped, armed}),
                .data_out (status_seen)
            );

            sync_bits #(
                .WIDTH (16)
            ) trips_sync (
                .clk      (core_clk),
                .reset    (core_reset),
                .data_in  (trips_gray),
                .data_out (trips_seen)
            );

            always @(posedge core_clk or posedge core_reset)
                if (core_reset) begin
                    status_last <= 19'd0;
                    status      <= 19'd0;
                end else begin
                    status_last <= status_seen;
                    if (status_seen == status_last)
                        status <= status_seen;
                end

            reg [15:0] trips_binary;
            integer    bit_index;

            always @(*) begin
                trips_binary[15] = trips_seen[15];
                for (bit_index = 14; bit_index >= 0; bit_index = bit_index - 1)
                    trips_binary[bit_index] = trips_binary[bit_index + 1] ^ trips_seen[bit_index];
            end

            // A command holds the bus for 256 cycles (2.56 us), longer than
            // three slow oscillator cycles, so two commands never reach the
            // oscillator side in one cycle and a read that follows sees the
            // new state.
            always @(posedge core_clk or posedge core_reset)
                if (core_reset) begin
                    bus_ready     <= 1'b0;
                    bus_read_data <= 32'd0;
                    holding       <= 1'b0;
                    hold_count    <= 8'd0;
                end else begin
                    bus_ready <= 1'b0;
                    if (holding) begin
                        hold_count <= hold_count + 8'd1;
                        if (&hold_count) begin
                            holding   <= 1'b0;
                            bus_ready <= 1'b1;
                        end
                    end else if (bus_select && !bus_ready) begin
                        if (command)
                            holding   <= 1'b1;
                        else
                            bus_ready <= 1'b1;
                        case (bus_address)
                            CONTROL: bus_read_data <= {30'd0, status[1:0]};
                            CAUSE:   bus_read_data <= {15'd0, status[18:2]};
                            TRIPS:   bus_read_data <= {16'd0, trips_binary};
                            default: bus_read_data <= 32'd0;
                        endcase
                    end
                end

            wire unused_watchdog = &{1'b0, bus_write_data[31:2]};

        end
    endgenerate

endmodule
