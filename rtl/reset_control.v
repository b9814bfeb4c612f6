// ============================================================================
// reset_control.v  Domain resets, reset pulses and PHY reset
// ============================================================================

module reset_control #(
    parameter PORTS          = 6,
    parameter PULSE_LOG2     = 7,
    parameter ABSENT_LOG2    = 7,
    parameter PHY_DELAY_LOG2 = 15
) (
    input  wire             wdog_clk,
    input  wire             pll_a_lock,
    input  wire             pll_b_lock,

    input  wire [PORTS-1:0] rx_clk,
    input  wire             tx_clk,
    input  wire             core_clk,
    input  wire             sram_clk,
    input  wire             host_clk,

    input  wire             domain_reset_valid,
    input  wire [9:0]       domain_reset_bits,

    output wire [PORTS-1:0] rx_reset,
    output wire             tx_reset,
    output wire             core_reset,
    output wire             sram_reset,
    output wire             host_reset,
    output wire             host_power_on,
    output reg              reset_busy,
    output wire [PORTS-1:0] rx_clock_present,
    output reg              phy_reset_n
);

    genvar i;

    // ------------------------------------------------------------------------
    // Power-on reset
    // ------------------------------------------------------------------------
    // The oscillator runs from configuration, so this counter, started from
    // its configuration value, is the root of every reset.

    reg  [3:0] power_count;
    reg        power_on;

    initial begin
        power_count = 4'd0;
        power_on    = 1'b1;
        phy_reset_n = 1'b0;
    end

    always @(posedge wdog_clk) begin
        if (!(&power_count))
            power_count <= power_count + 4'd1;
        power_on <= !(&power_count);
    end

    // ------------------------------------------------------------------------
    // Domain reset pulses (host_clk)
    // ------------------------------------------------------------------------
    // One counter times every pulse. It is cleared only at power-on, so a pulse
    // on bit 9 runs to its end while it holds the host domain itself in reset.

    reg  [PULSE_LOG2-1:0] pulse_count;
    reg  [9:0]            pulse;

    reset_sync host_power_sync (
        .clk       (host_clk),
        .reset_in  (power_on),
        .reset_out (host_power_on)
    );

    always @(posedge host_clk or posedge host_power_on)
        if (host_power_on) begin
            pulse_count <= {PULSE_LOG2{1'b0}};
            pulse       <= 10'd0;
        end else if (domain_reset_valid && (|domain_reset_bits)) begin
            pulse_count <= {PULSE_LOG2{1'b0}};
            pulse       <= pulse | domain_reset_bits;
        end else if (|pulse) begin
            pulse_count <= pulse_count + 1'b1;
            if (&pulse_count)
                pulse <= 10'd0;
        end

    // ------------------------------------------------------------------------
    // Receive clock presence (wdog_clk)
    // ------------------------------------------------------------------------
    // Each receive clock divides itself by 128 in a counter without reset, so
    // it keeps running while its own domain is held in reset. A port whose
    // divided clock does not change for 2**ABSENT_LOG2 oscillator cycles
    // (53 us) is absent, which also covers the 2.5 MHz RXC of 10 Mb/s.

    wire [PORTS-1:0] divided_seen;
    reg  [PORTS-1:0] divided_last;
    reg  [PORTS-1:0] absent;

    generate
        for (i = 0; i < PORTS; i = i + 1) begin : port
            reg [6:0]              divider;
            reg [ABSENT_LOG2-1:0]  quiet;

            initial divider = 7'd0;

            always @(posedge rx_clk[i])
                divider <= divider + 7'd1;

            sync_bits #(
                .WIDTH (1)
            ) divided_sync (
                .clk      (wdog_clk),
                .reset    (power_on),
                .data_in  (divider[6]),
                .data_out (divided_seen[i])
            );

            always @(posedge wdog_clk or posedge power_on)
                if (power_on) begin
                    divided_last[i] <= 1'b0;
                    quiet           <= {ABSENT_LOG2{1'b1}};
                    absent[i]       <= 1'b1;
                end else begin
                    divided_last[i] <= divided_seen[i];
                    if (divided_seen[i] != divided_last[i])
                        quiet <= {ABSENT_LOG2{1'b0}};
                    else if (!(&quiet))
                        quiet <= quiet + 1'b1;
                    absent[i] <= &quiet;
                end
        end
    endgenerate

    assign rx_clock_present = ~absent;

    // ------------------------------------------------------------------------
    // Domain resets
    // ------------------------------------------------------------------------

    generate
        for (i = 0; i < PORTS; i = i + 1) begin : rx_domain
            reset_sync rx_sync (
                .clk       (rx_clk[i]),
                .reset_in  (power_on || absent[i] || pulse[i]),
                .reset_out (rx_reset[i])
            );
        end
    endgenerate

    reset_sync tx_sync (
        .clk       (tx_clk),
        .reset_in  (power_on || !pll_b_lock || pulse[6]),
        .reset_out (tx_reset)
    );

    reset_sync core_sync (
        .clk       (core_clk),
        .reset_in  (power_on || !pll_a_lock || pulse[7]),
        .reset_out (core_reset)
    );

    reset_sync sram_sync (
        .clk       (sram_clk),
        .reset_in  (power_on || !pll_a_lock || pulse[8]),
        .reset_out (sram_reset)
    );

    reset_sync host_sync (
        .clk       (host_clk),
        .reset_in  (power_on || pulse[9]),
        .reset_out (host_reset)
    );

    // ------------------------------------------------------------------------
    // Reset progress (host_clk)
    // ------------------------------------------------------------------------
    // reset_busy rises with the pulse and stays high while a domain of the
    // last request is still in reset. A domain whose clock cannot end its
    // reset is left out (no RXC, or its PLL unlocked), so the bridge never
    // waits on it.
    //
    // Each domain marks its reset in a flag of its own clock, set with the
    // reset and cleared one cycle after it, so no reset net is sampled as
    // data. The flag is set asynchronously, so it is seen here within two
    // cycles of the pulse, and reset_busy has no gap.

    localparam DOMAINS = PORTS + 3;

    reg  [PORTS-1:0]   rx_in_reset;
    reg                tx_in_reset;
    reg                core_in_reset;
    reg                sram_in_reset;
    reg                host_in_reset;
    wire [DOMAINS-1:0] in_reset_seen;
    wire [PORTS-1:0]   absent_seen;
    wire [1:0]         locks_host;
    wire [DOMAINS-1:0] releasable = {locks_host[0], locks_host[0], locks_host[1], ~absent_seen};
    wire [DOMAINS-1:0] pulsed_held;
    reg  [9:0]         requested;

    generate
        for (i = 0; i < PORTS; i = i + 1) begin : rx_progress
            always @(posedge rx_clk[i] or posedge rx_reset[i])
                if (rx_reset[i])
                    rx_in_reset[i] <= 1'b1;
                else
                    rx_in_reset[i] <= 1'b0;

            sync_bits #(
                .WIDTH (1)
            ) in_reset_sync (
                .clk      (host_clk),
                .reset    (host_power_on),
                .data_in  (rx_in_reset[i]),
                .data_out (in_reset_seen[i])
            );

            sync_bits #(
                .WIDTH (1)
            ) absent_sync (
                .clk      (host_clk),
                .reset    (host_power_on),
                .data_in  (absent[i]),
                .data_out (absent_seen[i])
            );
        end
    endgenerate

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset)
            tx_in_reset <= 1'b1;
        else
            tx_in_reset <= 1'b0;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            core_in_reset <= 1'b1;
        else
            core_in_reset <= 1'b0;

    always @(posedge sram_clk or posedge sram_reset)
        if (sram_reset)
            sram_in_reset <= 1'b1;
        else
            sram_in_reset <= 1'b0;

    always @(posedge host_clk or posedge host_reset)
        if (host_reset)
            host_in_reset <= 1'b1;
        else
            host_in_reset <= 1'b0;

    sync_bits #(
        .WIDTH (1)
    ) tx_in_reset_sync (
        .clk      (host_clk),
        .reset    (host_power_on),
        .data_in  (tx_in_reset),
        .data_out (in_reset_seen[PORTS])
    );

    sync_bits #(
        .WIDTH (1)
    ) core_in_reset_sync (
        .clk      (host_clk),
        .reset    (host_power_on),
        .data_in  (core_in_reset),
        .data_out (in_reset_seen[PORTS + 1])
    );

    sync_bits #(
        .WIDTH (1)
    ) sram_in_reset_sync (
        .clk      (host_clk),
        .reset    (host_power_on),
        .data_in  (sram_in_reset),
        .data_out (in_reset_seen[PORTS + 2])
    );

    sync_bits #(
        .WIDTH (2)
    ) host_lock_sync (
        .clk      (host_clk),
        .reset    (host_power_on),
        .data_in  ({pll_b_lock, pll_a_lock}),
        .data_out (locks_host)
    );

    assign pulsed_held = {requested[8:6], requested[PORTS-1:0]} & in_reset_seen & releasable;

    always @(posedge host_clk or posedge host_power_on)
        if (host_power_on) begin
            requested  <= 10'd0;
            reset_busy <= 1'b0;
        end else begin
            if (domain_reset_valid)
                requested <= domain_reset_bits;
            reset_busy <= (domain_reset_valid && (|domain_reset_bits))
                       || ((|pulse) && !(&pulse_count))
                       || (|pulsed_held)
                       || (requested[9] && host_in_reset);
        end

    // ------------------------------------------------------------------------
    // PHY reset (wdog_clk)
    // ------------------------------------------------------------------------
    // Released 2**PHY_DELAY_LOG2 oscillator cycles (13.5 ms) after both PLLs
    // first lock, and never asserted again, so a later loss of lock does not
    // drop every link.

    wire [1:0]                locks_seen;
    reg  [PHY_DELAY_LOG2-1:0] phy_count;

    sync_bits #(
        .WIDTH (2)
    ) lock_sync (
        .clk      (wdog_clk),
        .reset    (power_on),
        .data_in  ({pll_b_lock, pll_a_lock}),
        .data_out (locks_seen)
    );

    always @(posedge wdog_clk or posedge power_on)
        if (power_on) begin
            phy_count   <= {PHY_DELAY_LOG2{1'b0}};
            phy_reset_n <= 1'b0;
        end else if (!phy_reset_n) begin
            if (&locks_seen)
                phy_count <= phy_count + 1'b1;
            else
                phy_count <= {PHY_DELAY_LOG2{1'b0}};
            if (&phy_count)
                phy_reset_n <= 1'b1;
        end

endmodule
