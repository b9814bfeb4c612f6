// ============================================================================
// phy_mdio.v  Management interface of the six PHYs
// ============================================================================
`timescale 1ns/1fs

module phy_mdio (
    input wire mdc,
    inout wire mdio
);

    // The PHYs drive MDIO this long after the rising MDC edge, inside the
    // 0 to 300 ns of clause 22
    localparam real OUTPUT_DELAY = 100.0;

    // Returns 1 to drive MDIO low, 0 to release it, after the output delay
    import "DPI-C" function int tb_mdio_edge(input int rising, input int sensed);
    import "DPI-C" function void tb_mdio_change(input int sensed);

    reg  drive_low = 1'b0;
    wire sensed    = (mdio === 1'b0) ? 1'b0 : 1'b1;

    assign mdio = drive_low ? 1'b0 : 1'bz;

    always @(sensed)
        tb_mdio_change({31'd0, sensed});

    always @(posedge mdc) begin : rising
        reg [31:0] next;
        next = tb_mdio_edge(1, {31'd0, sensed});
        #(OUTPUT_DELAY);
        drive_low = next[0];
    end

    always @(negedge mdc) begin : falling
        reg [31:0] unused_next;
        unused_next = tb_mdio_edge(0, {31'd0, sensed});
    end

endmodule
