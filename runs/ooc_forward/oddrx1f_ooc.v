// ============================================================================
// oddrx1f_ooc.v  Fabric-flop stand-in for ODDRX1F in out-of-context runs
// ============================================================================

// Out of context there are no pads, so ODDRX1F cannot be packed. Both data
// inputs are taken into fabric flip-flops on the rising edge, which times the
// fabric paths into the output register. run.sh retypes the ODDRX1F cells of
// tx_mac to this module before synthesis.
module oddrx1f_ooc (
    input  wire D0,
    input  wire D1,
    input  wire SCLK,
    input  wire RST,
    output wire Q
);

    reg rise_capture;
    reg fall_capture;

    always @(posedge SCLK) begin
        rise_capture <= D0;
        fall_capture <= D1;
    end

    assign Q = (rise_capture ^ fall_capture) & !RST;

endmodule
