// ============================================================================
// cells_tristate.v  Behavioural model of the Yosys tristate buffer
// ============================================================================

// The module keeps the Yosys cell name, not the file name
/* verilator lint_off DECLFILENAME */

// ----------------------------------------------------------------------------
// $_TBUF_
// ----------------------------------------------------------------------------
// synth_ecp5 leaves a tristate on a top-level pin (phy_mdio) as this cell,
// and nextpnr packs it into the pin's TRELLIS_IO with T driven by the
// inverse of E.

module \$_TBUF_ (
    input  wire A,
    input  wire E,
    output wire Y
);

    assign Y = E ? A : 1'bz;

endmodule
