// ============================================================================
// record_sink.v  Record stream receiver that rebuilds the old record layouts
// ============================================================================

`timescale 1ns / 1ps

module record_sink #(
    parameter DEPTH = 1024
) (
    input  wire        clk,
    input  wire        valid,
    output reg         ready,
    input  wire [31:0] data,
    input  wire        last
);

    integer       accept_percent  = 100;
    integer       cycle           = 0;
    integer       protocol_errors = 0;
    integer       words_seen      = 0;

    // Rebuilt records, in the flow-start (164-bit) and sample (386-bit)
    // layouts of the offers that the stream replaces
    integer       flow_start_count = 0;
    reg  [163:0]  flow_start_log   [0:DEPTH-1];
    integer       flow_start_offer [0:DEPTH-1];
    integer       sample_count     = 0;
    reg  [385:0]  sample_log       [0:DEPTH-1];
    integer       sample_offer     [0:DEPTH-1];

    reg  [31:0]   packet [0:13];
    integer       position    = 0;
    integer       length      = 0;
    integer       kind        = 0;
    integer       header_at   = 0;
    reg           waiting     = 1'b0;
    integer       wait_start  = 0;
    reg  [32:0]   held;

    initial ready = 1'b0;

    task protocol;
        input [8*96-1:0] message;
        begin
            $display("%0t   protocol: %0s (%m)", $time, message);
            protocol_errors = protocol_errors + 1;
        end
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;

        // Held words must stay until they are taken
        if (waiting && !valid)
            protocol("record valid dropped before its word was taken");
        if (waiting && valid && {last, data} !== held)
            protocol("record word changed before it was taken");
        if (valid && !waiting)
            wait_start = cycle;

        if (valid && ready) begin
            words_seen = words_seen + 1;
            if (position == 0) begin
                header_at = wait_start;
                kind      = data[27:24];
                length    = data[15:0];
                if (data[31:28] != 4'h8 || data[23:16] != 8'h00
                    || !((kind == 1 && length == 6) || (kind == 3 && length == 13))) begin
                    protocol("record header is not a flow start (1, 6) or a sample (3, 13)");
                    length = 0;
                end
                if (last)
                    protocol("last set on a record header");
                position = length == 0 ? 0 : 1;
            end else begin
                packet[position - 1] = data;
                if (last !== (position == length))
                    protocol("last does not mark exactly the last word of a record");
                if (position == length) begin
                    if (packet[length - 1][27:0] != 28'd0)
                        protocol("reserved bits of a record's last word are set");
                    if (kind == 1) begin
                        flow_start_log[flow_start_count % DEPTH] =
                            {packet[5][31:28], packet[0], packet[2][31:16], packet[1], packet[2][15:0],
                             packet[4][23:0], packet[3], packet[4][31:24]};
                        flow_start_offer[flow_start_count % DEPTH] = header_at;
                        flow_start_count = flow_start_count + 1;
                    end else begin
                        if (packet[11][7:6] != 2'b00)
                            protocol("reserved bits of sample word 11 are set");
                        sample_log[sample_count % DEPTH] =
                            {packet[12][31:28], packet[8], packet[10][31:16], packet[9], packet[10][15:0],
                             packet[11][15:8], packet[11][31:16], packet[11][5:0], packet[7], packet[6],
                             packet[5], packet[4], packet[3], packet[2], packet[1], packet[0]};
                        sample_offer[sample_count % DEPTH] = header_at;
                        sample_count = sample_count + 1;
                    end
                    position = 0;
                end else
                    position = position + 1;
            end
        end

        waiting = valid && !ready;
        held    = {last, data};
    end

    always @(negedge clk)
        ready = ($urandom % 100) < accept_percent;

endmodule
