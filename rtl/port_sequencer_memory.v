// ============================================================================
// port_sequencer_memory.v  Block RAM with a registered read for the sequencer
// ============================================================================

module port_sequencer_memory #(
    parameter WIDTH  = 36,
    parameter STAGES = 2
) (
    input  wire             core_clk,
    input  wire             write_enable,
    input  wire [8:0]       write_address,
    input  wire [WIDTH-1:0] write_data,
    input  wire             read_enable,
    input  wire             clear,
    input  wire             hold,
    input  wire [8:0]       read_address,
    output wire [WIDTH-1:0] read_data
);

    (* ram_style = "block", no_rw_check *)
    reg [WIDTH-1:0] contents [0:511];
    reg [WIDTH-1:0] array_out;

    always @(posedge core_clk) begin
        if (write_enable)
            contents[write_address] <= write_data;
        if (clear)
            array_out <= {WIDTH{1'b0}};
        else if (read_enable)
            array_out <= contents[read_address];
    end

    // With two stages the read data follow their address by two edges and
    // stay while hold is high. The second register is built from fabric
    // flip-flops, because the block RAM's clock to output (4.85 ns with or
    // without its own output register) leaves little room for logic at
    // 133 MHz. With one stage the array output is the read data, and it
    // holds while no read is enabled. Clear empties the array output, using
    // the block's own output reset.
    generate
        if (STAGES == 2) begin : fabric_stage
            reg [WIDTH-1:0] fabric_out;

            always @(posedge core_clk)
                if (!hold)
                    fabric_out <= array_out;

            assign read_data = fabric_out;
        end else begin : array_stage
            /* verilator lint_off UNUSEDSIGNAL */
            wire unused_hold = hold;
            /* verilator lint_on UNUSEDSIGNAL */

            assign read_data = array_out;
        end
    endgenerate

endmodule
