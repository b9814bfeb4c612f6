// ============================================================================
// capture_pair.v  One SRAM port on the pins of bank A
// ============================================================================

module capture_pair (
    input  wire        clk25,
    output wire        sram_a_clk,
    output wire        sram_a_ce_n,
    output wire        sram_a_we_n,
    output wire [3:0]  sram_a_bw_n,
    output wire [17:0] sram_a_addr,
    inout  wire [35:0] sram_a_dq
);

    // Clocks
    wire sram_clk;
    wire pll_a_lock;

    /* verilator lint_off UNUSEDSIGNAL */
    wire core_clk;
    wire sram_clk_capture;
    wire tx_clk;
    wire tx_clk_90;
    wire wdog_clk;
    wire pll_b_lock;
    /* verilator lint_on UNUSEDSIGNAL */

    clock_gen clocks (
        .clk25            (clk25),
        .core_clk         (core_clk),
        .sram_clk         (sram_clk),
        .sram_clk_capture (sram_clk_capture),
        .tx_clk           (tx_clk),
        .tx_clk_90        (tx_clk_90),
        .wdog_clk         (wdog_clk),
        .pll_a_lock       (pll_a_lock),
        .pll_b_lock       (pll_b_lock)
    );

    // Command source
    // The read data is folded back into the write data, so every capture
    // register keeps a fabric load.
    reg  [23:0] sequence_state;
    wire [35:0] read_data;

    always @(posedge sram_clk)
        sequence_state <= {sequence_state[22:0], sequence_state[23] ^ sequence_state[22]
                           ^ sequence_state[21] ^ sequence_state[16] ^ !pll_a_lock};

    sram_ctrl port (
        .clk             (sram_clk),
        .reset           (!pll_a_lock),
        .command_valid   (sequence_state[0]),
        .command_write   (sequence_state[1]),
        .command_address (sequence_state[23:6]),
        .command_lanes   (sequence_state[5:2]),
        .command_data    (read_data ^ {12{sequence_state[2:0]}}),
        .read_data       (read_data),
        .sram_clk_pin    (sram_a_clk),
        .sram_ce_n       (sram_a_ce_n),
        .sram_we_n       (sram_a_we_n),
        .sram_bw_n       (sram_a_bw_n),
        .sram_addr       (sram_a_addr),
        .sram_dq         (sram_a_dq)
    );

endmodule
