// ============================================================================
// offer_sink.v  Offer link receiver with a capture log
// ============================================================================

`timescale 1ns / 1ps

module offer_sink #(
    parameter WIDTH  = 8,
    parameter DEPTH  = 1024,
    parameter UNIQUE = 1
) (
    input  wire             clk,
    input  wire             valid,
    input  wire [WIDTH-1:0] data,
    output reg              taken
);

    integer         accept_percent = 100;
    reg             accept = 1'b1;
    integer         cycle = 0;
    integer         count = 0;
    integer         protocol_errors = 0;
    integer         withdrawn = 0;

    reg [WIDTH-1:0] log_data  [0:DEPTH-1];
    integer         log_cycle [0:DEPTH-1];
    integer         log_offer [0:DEPTH-1];

    reg             capture = 1'b0;
    reg             pending = 1'b0;
    reg [WIDTH-1:0] pending_data;
    integer         offer_cycle = 0;
    reg [WIDTH-1:0] last_data;
    integer         last_cycle = -10;

    initial taken = 1'b0;

    // Capture at the edge, taken in the cycle after
    always @(posedge clk) begin
        cycle = cycle + 1;

        if (pending && valid && data !== pending_data) begin
            $display("%0t   protocol: offer data changed before it was taken (%m)", $time);
            protocol_errors = protocol_errors + 1;
        end
        if (pending && !valid)
            withdrawn = withdrawn + 1;
        if (valid && !taken && !pending)
            offer_cycle = cycle;

        capture = valid && !taken && accept;
        if (capture) begin
            // The same data two cycles after a capture means the sender
            // ignored taken and offered the item again.
            if (UNIQUE && last_cycle == cycle - 2 && data === last_data) begin
                $display("%0t   protocol: item offered again after it was taken (%m)", $time);
                protocol_errors = protocol_errors + 1;
            end
            log_data[count % DEPTH]  = data;
            log_cycle[count % DEPTH] = cycle;
            log_offer[count % DEPTH] = offer_cycle;
            count      = count + 1;
            last_data  = data;
            last_cycle = cycle;
        end

        pending      = valid && !taken && !capture;
        pending_data = data;
    end

    always @(negedge clk) begin
        taken  = capture;
        accept = ($urandom % 100) < accept_percent;
    end

endmodule
