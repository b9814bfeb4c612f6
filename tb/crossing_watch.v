// ============================================================================
// crossing_watch.v  Reset and handshake monitor of one crossing port
// ============================================================================
`timescale 1ns/1fs

module crossing_watch #(
    parameter INDEX  = 0,
    parameter STRICT = 1
) (
    input wire clk,
    input wire reset,
    input wire other_reset,
    input wire down,
    input wire valid,
    input wire ready,
    input wire transfer
);

    // Event kinds
    localparam EVENT_DOWN        = 0;
    localparam EVENT_UP          = 1;
    localparam EVENT_IN_RESET    = 2;
    localparam EVENT_OTHER_RESET = 3;
    localparam EVENT_FIRST       = 4;
    localparam EVENT_RELEASE     = 5;
    localparam EVENT_OTHER_FREE  = 6;
    localparam EVENT_WITHDRAWN   = 7;
    localparam EVENT_LATE_READY  = 8;

    import "DPI-C" function void tb_crossing(input int index, input int kind, input int detail);

    reg        down_last      = 1'b0;
    reg        reset_last     = 1'b0;
    reg        other_last     = 1'b0;
    reg        waiting        = 1'b0;
    reg        after_down     = 1'b0;
    reg [1:0]  other_edges    = 2'd0;
    reg [31:0] cycles_up      = 32'd0;

    // The other side's reset reaches this side through two synchronizer
    // flops and one register, so a transfer in its first three edges is
    // allowed.
    always @(posedge clk) begin
        if (transfer && (reset || down))
            tb_crossing(INDEX, EVENT_IN_RESET, {30'd0, reset, down});
        if (transfer && other_reset && other_edges == 2'd3)
            tb_crossing(INDEX, EVENT_OTHER_RESET, 0);
        other_edges <= !other_reset ? 2'd0 : (other_edges == 2'd3 ? 2'd3 : other_edges + 2'd1);

        if (reset_last && !reset)
            tb_crossing(INDEX, EVENT_RELEASE, 0);
        if (other_last && !other_reset)
            tb_crossing(INDEX, EVENT_OTHER_FREE, 0);

        if (down && !down_last) begin
            tb_crossing(INDEX, EVENT_DOWN, {31'd0, valid});
            after_down <= 1'b1;
        end

        // valid in the last down cycle marks a waiting transfer
        if (down)
            waiting <= valid;

        if (!down && down_last) begin
            tb_crossing(INDEX, EVENT_UP, {29'd0, waiting, valid, ready});
            if (STRICT != 0 && !ready)
                tb_crossing(INDEX, EVENT_LATE_READY, 0);
            if (waiting && !valid)
                tb_crossing(INDEX, EVENT_WITHDRAWN, 0);
            cycles_up <= 32'd1;
        end else if (!down)
            cycles_up <= cycles_up + 32'd1;

        if (!down && after_down && transfer) begin
            tb_crossing(INDEX, EVENT_FIRST, down_last ? 0 : cycles_up);
            after_down <= 1'b0;
        end

        down_last  <= down;
        reset_last <= reset;
        other_last <= other_reset;
    end

endmodule
