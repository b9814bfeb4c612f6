// ============================================================================
// sram_model.v  256K x 36 pipelined NoBL SRAM behaviour for the testbench
// ============================================================================

`timescale 1ns / 1ps

module sram_model #(
    parameter ADDRESS_BITS = 18,
    parameter real T_CO    = 3.5,    // clock to data valid, max
    parameter real T_OH    = 1.5,    // data hold after clock, min
    parameter real T_CLZ   = 1.5,    // clock to output on, min
    parameter real T_CHZ   = 3.0     // clock to output off, max
) (
    input  wire        clk,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire [3:0]  bw_n,
    input  wire [17:0] address,
    inout  wire [35:0] dq,
    input  wire        fpga_drives,
    output reg  [31:0] errors
);

    reg [35:0] memory [0:(1 << ADDRESS_BITS) - 1];

    // operations of the last three edges: valid, write, lanes, address
    reg        op_valid [1:3];
    reg        op_write [1:3];
    reg [3:0]  op_lanes [1:3];
    reg [17:0] op_address [1:3];

    reg [35:0] out_data;
    reg        out_enable;
    reg [35:0] pending_data;

    assign dq = out_enable ? out_data : 36'bz;

    integer i;
    initial begin
        errors     = 0;
        out_enable = 1'b0;
        out_data   = 36'bx;
        for (i = 1; i <= 3; i = i + 1) begin
            op_valid[i] = 1'b0;
            op_write[i] = 1'b0;
        end
    end

    // The array is written at the edge that takes the data. A read whose
    // address follows a write to the same word within two edges would be
    // forwarded by a real part; this model returns the inverted lanes
    // instead, which also breaks their parity, so the engine is seen to never
    // rely on it. Called one edge after the read's address edge.
    integer stale_reads;
    initial stale_reads = 0;

    function [35:0] read_word;
        input [17:0] at;
        integer k, lane;
        begin
            read_word = memory[at[ADDRESS_BITS-1:0]];
            for (k = 2; k <= 3; k = k + 1)
                if (op_valid[k] && op_write[k] && op_address[k] == at)
                    for (lane = 0; lane < 4; lane = lane + 1)
                        if (op_lanes[k][lane]) begin
                            read_word[9*lane +: 9] = ~memory[at[ADDRESS_BITS-1:0]][9*lane +: 9];
                            stale_reads = stale_reads + 1;
                        end
        end
    endfunction

    always @(posedge clk) begin : edge_work
        integer lane;
        reg read_now;
        if (ce_n === 1'bx || (ce_n === 1'b0 && (we_n === 1'bx || ^address === 1'bx
            || (we_n === 1'b0 && ^bw_n === 1'bx)))) begin
            errors = errors + 1;
            $display("%t sram: unknown control or address", $time);
        end

        // write data of the operation two edges back, which a reset of the
        // FPGA side must not cut short
        if (op_valid[2] && op_write[2]) begin
            if (!fpga_drives) begin
                errors = errors + 1;
                $display("%t sram: write data not driven", $time);
            end
            for (lane = 0; lane < 4; lane = lane + 1)
                if (op_lanes[2][lane]) begin
                    if (^dq[9*lane +: 9] === 1'bx) begin
                        errors = errors + 1;
                        $display("%t sram: unknown write data", $time);
                    end else begin
                        memory[op_address[2][ADDRESS_BITS-1:0]][9*lane +: 9] = dq[9*lane +: 9];
                    end
                end
        end

        // read data of the operation one edge back, valid tCO after this edge
        read_now = op_valid[1] && !op_write[1];
        if (read_now) begin
            pending_data = read_word(op_address[1]);
            out_enable <= #(T_CLZ) 1'b1;
            out_data   <= #(T_OH) 36'bx;
            out_data   <= #(T_CO) pending_data;
        end else begin
            out_enable <= #(T_CHZ) 1'b0;
            out_data   <= #(T_OH) 36'bx;
        end

        op_valid[3]   = op_valid[2];
        op_write[3]   = op_write[2];
        op_lanes[3]   = op_lanes[2];
        op_address[3] = op_address[2];
        op_valid[2]   = op_valid[1];
        op_write[2]   = op_write[1];
        op_lanes[2]   = op_lanes[1];
        op_address[2] = op_address[1];
        op_valid[1]   = ce_n === 1'b0;
        op_write[1]   = we_n === 1'b0;
        op_lanes[1]   = ~bw_n;
        op_address[1] = address;
    end

    // the FPGA and the SRAM must never drive the bus at the same time
    always @(fpga_drives or out_enable)
        if (fpga_drives && out_enable) begin
            errors = errors + 1;
            $display("%t sram: bus contention", $time);
        end

endmodule
