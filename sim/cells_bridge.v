// ============================================================================
// cells_bridge.v  Behavioural models of TRELLIS_FF and TRELLIS_IO
// ============================================================================

// Several primitives share this file, so its name matches none of them
/* verilator lint_off DECLFILENAME */

// The models take every port and parameter of the primitive, used or not
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */

// ----------------------------------------------------------------------------
// TRELLIS_FF
// ----------------------------------------------------------------------------
// Every clock, enable and set/reset setting that synth_ecp5 writes is
// modelled, so the same model serves the RTL and the synthesized netlist.

module TRELLIS_FF (
    input  wire CLK,
    input  wire LSR,
    input  wire CE,
    input  wire DI,
    input  wire M,
    output reg  Q
);

    parameter         GSR     = "ENABLED";
    parameter [127:0] CEMUX   = "1";
    parameter         CLKMUX  = "CLK";
    parameter         LSRMUX  = "LSR";
    parameter         SRMODE  = "LSR_OVER_CE";
    parameter         REGSET  = "RESET";
    parameter [127:0] LSRMODE = "LSR";

    localparam SET_VALUE = (REGSET == "SET") ? 1'b1 : 1'b0;

    wire clock  = (CLKMUX == "INV") ? ~CLK : CLK;
    wire reset  = (LSRMUX == "INV") ? ~LSR : LSR;
    wire enable = (CEMUX == "1") ? 1'b1 : (CEMUX == "0") ? 1'b0 : (CEMUX == "INV") ? ~CE : CE;

    initial Q = SET_VALUE;

    generate
        if (SRMODE == "ASYNC") begin : asynchronous
            always @(posedge clock or posedge reset)
                if (reset)
                    Q <= SET_VALUE;
                else if (enable)
                    Q <= DI;
        end else begin : synchronous
            always @(posedge clock)
                if (reset)
                    Q <= SET_VALUE;
                else if (enable)
                    Q <= DI;
        end
    endgenerate

endmodule

// ----------------------------------------------------------------------------
// TRELLIS_IO
// ----------------------------------------------------------------------------

module TRELLIS_IO (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    parameter DIR = "INPUT";

    generate
        if (DIR == "INPUT") begin : input_pad
            assign B = 1'bz;
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : bidir_pad
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate

endmodule
