// ============================================================================
// tick_control.v  Timestamp ticks and sweep starts
// ============================================================================

module tick_control (
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire [31:0] tick_period,
    input  wire        tick_period_written,
    input  wire [1:0]  bank_down,
    input  wire [1:0]  sweep_done,
    output reg  [7:0]  now,
    output reg         sweep_start
);

    localparam [31:0] PERIOD_DEFAULT = 32'd1000000000;

    integer bank;

    // ------------------------------------------------------------------------
    // Local reset
    // ------------------------------------------------------------------------

    reg tick_reset;

    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            tick_reset <= 1'b1;
        else
            tick_reset <= 1'b0;

    // ------------------------------------------------------------------------
    // Tick count
    // ------------------------------------------------------------------------

    // The count runs down from the period to 2, because the elapsed flag
    // and the tick take the last two cycles, and holds there until both
    // sweep passes have finished. A write of the period starts a new count.
    reg  [31:0] tick_left;
    reg         tick_elapsed;
    reg         restart;
    reg  [1:0]  sweep_finished;
    reg  [1:0]  bank_down_registered;
    wire        tick = tick_elapsed && sweep_finished == 2'b11;

    always @(posedge core_clk or posedge tick_reset)
        if (tick_reset) begin
            tick_left            <= PERIOD_DEFAULT;
            tick_elapsed         <= 1'b0;
            restart              <= 1'b0;
            now                  <= 8'd0;
            sweep_start          <= 1'b0;
            sweep_finished       <= 2'b11;
            bank_down_registered <= 2'b00;
        end else begin
            restart              <= tick_period_written;
            sweep_start          <= tick;
            bank_down_registered <= bank_down;

            if (tick || restart) begin
                tick_left    <= tick_period;
                tick_elapsed <= 1'b0;
            end else if (tick_left == 32'd2)
                tick_elapsed <= 1'b1;
            else
                tick_left <= tick_left - 32'd1;

            if (tick)
                now <= now + 8'd1;

            // A bank that is down counts as finished for as long as it is
            // down, because its front sends it no sweep start.
            for (bank = 0; bank < 2; bank = bank + 1)
                if (bank_down_registered[bank])
                    sweep_finished[bank] <= 1'b1;
                else if (tick)
                    sweep_finished[bank] <= 1'b0;
                else if (sweep_done[bank])
                    sweep_finished[bank] <= 1'b1;
        end

endmodule
