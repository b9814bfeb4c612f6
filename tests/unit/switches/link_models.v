// ============================================================================
// link_models.v  Offer senders, link receivers and fairness watch
// ============================================================================

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// Offer sender
// ----------------------------------------------------------------------------

// Keeps valid and data in registers and changes them only in the cycle its
// taken input is high. BANK_BIT places a copy of the item's bank bit at the
// top of a lookup or end offer (-1: none).
module offer_source #(
    parameter WIDTH    = 21,
    parameter PORT     = 0,
    parameter SEED     = 1,
    parameter BANK_BIT = -1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [11:0]      items,
    input  wire [6:0]       offer_percent,
    input  wire [6:0]       reload_percent,
    output reg              valid,
    input  wire             taken,
    output reg  [WIDTH-1:0] data,
    output reg  [11:0]      sent,
    output reg  [11:0]      accepted,
    output reg              error
);

    `include "items.vh"

    integer    state = SEED * 7919 + PORT * 104729;
    reg [11:0] next_seq;
    reg        offered_last;
    reg        taken_last;
    reg        bank;
    reg [385:0] word;

    task load;
        begin
            bank = BANK_BIT >= 0 ? $random(state) : 1'b0;
            word = item(PORT, next_seq, bank);
            if (BANK_BIT >= 0)
                word[BANK_BIT] = bank;
            data     <= word[WIDTH-1:0];
            valid    <= 1'b1;
            next_seq <= next_seq + 12'd1;
            sent     <= sent + 12'd1;
        end
    endtask

    function chance;
        input [6:0] percent;
        begin
            chance = ({$random(state)} % 100) < percent;
        end
    endfunction

    always @(posedge clk)
        if (reset) begin
            valid        <= 1'b0;
            next_seq     <= 12'd0;
            sent         <= 12'd0;
            accepted     <= 12'd0;
            offered_last <= 1'b0;
            taken_last   <= 1'b0;
            error        <= 1'b0;
        end else begin
            offered_last <= valid;
            taken_last   <= taken;
            if (taken && !offered_last) begin
                $display("  error: port %0d taken without an offer at %0t", PORT, $time);
                error <= 1'b1;
            end
            if (taken && taken_last) begin
                $display("  error: port %0d taken two cycles in a row at %0t", PORT, $time);
                error <= 1'b1;
            end
            if (taken) begin
                accepted <= accepted + 12'd1;
                if (next_seq < items && chance(reload_percent))
                    load;
                else
                    valid <= 1'b0;
            end else if (!valid && next_seq < items && chance(offer_percent))
                load;
        end

endmodule

// ----------------------------------------------------------------------------
// Link receiver
// ----------------------------------------------------------------------------

// Drives a random registered ready (100 for a link without ready) and checks
// that valid and data hold until a transfer.
module link_sink #(
    parameter WIDTH = 21,
    parameter SEED  = 1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [6:0]       ready_percent,
    input  wire             valid,
    output reg              ready,
    input  wire [WIDTH-1:0] data,
    output wire             fire,
    output reg  [15:0]      received,
    output reg              error
);

    integer         state = SEED * 15485863;
    reg             waiting;
    reg [WIDTH-1:0] waiting_data;

    assign fire = valid && ready;

    always @(posedge clk)
        if (reset) begin
            ready    <= 1'b0;
            waiting  <= 1'b0;
            received <= 16'd0;
            error    <= 1'b0;
        end else begin
            if (waiting && (!valid || data !== waiting_data)) begin
                $display("  error: output changed without a transfer at %0t", $time);
                error <= 1'b1;
            end
            waiting      <= valid && !ready;
            waiting_data <= data;
            if (fire)
                received <= received + 16'd1;
            ready <= ({$random(state)} % 100) < ready_percent;
        end

endmodule

// ----------------------------------------------------------------------------
// Fairness watch
// ----------------------------------------------------------------------------

// Counts the grants to other inputs while an input stays eligible. A round
// robin grants every other input at most once before it.
module fairness_watch #(
    parameter INPUTS = 6
) (
    input  wire              clk,
    input  wire              reset,
    input  wire [INPUTS-1:0] eligible,
    input  wire [INPUTS-1:0] granted,
    output reg  [7:0]        longest,
    output reg               error
);

    reg [INPUTS-1:0] eligible_last;
    reg [7:0]        passed [0:INPUTS-1];
    integer          k;

    always @(posedge clk)
        if (reset) begin
            eligible_last <= {INPUTS{1'b0}};
            longest       <= 8'd0;
            error         <= 1'b0;
            for (k = 0; k < INPUTS; k = k + 1)
                passed[k] = 8'd0;
        end else begin
            for (k = 0; k < INPUTS; k = k + 1) begin
                if (granted[k] || !eligible_last[k])
                    passed[k] = 8'd0;
                else if (granted != {INPUTS{1'b0}})
                    passed[k] = passed[k] + 8'd1;
                if (passed[k] > longest)
                    longest <= passed[k];
                if (passed[k] > INPUTS - 1) begin
                    $display("  error: input %0d passed over %0d times at %0t", k, passed[k], $time);
                    error <= 1'b1;
                end
            end
            eligible_last <= eligible;
        end

endmodule

// ----------------------------------------------------------------------------
// Order check
// ----------------------------------------------------------------------------

// Items of each input must arrive once, in order and intact.
module order_check #(
    parameter WIDTH  = 21,
    parameter INPUTS = 6
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             fire,
    input  wire [WIDTH-1:0] data,
    output reg  [15:0]      errors
);

    `include "items.vh"

    reg     [11:0]  expected [0:INPUTS-1];
    reg     [385:0] full;
    integer         port;
    integer         k;

    always @(posedge clk)
        if (reset) begin
            errors <= 16'd0;
            for (k = 0; k < INPUTS; k = k + 1)
                expected[k] = 12'd0;
        end else if (fire) begin
            port = data[15:12];
            full = item(data[15:12], data[11:0], data[16]);
            if (port >= INPUTS || data[11:0] != expected[port] || data !== full[WIDTH-1:0]) begin
                if (errors < 5)
                    $display("  error: %0d-bit stream: port %0d seq %0d arrived, expected seq %0d at %0t",
                             WIDTH, port, data[11:0], port < INPUTS ? expected[port] : 0, $time);
                errors <= errors + 16'd1;
            end
            if (port < INPUTS)
                expected[port] = data[11:0] + 12'd1;
        end

endmodule

// ----------------------------------------------------------------------------
// Record packet sender
// ----------------------------------------------------------------------------

// Sends record packets on a ready link: a header {4'h8, kind, 8'h00,
// length}, then length words. Packets alternate between kind 1 (length 6)
// and kind 3 (length 13). Every data word is {port 4, packet 12, word 4,
// filler 12}, so a torn, mixed or stale packet is seen at the receiver.
module packet_source #(
    parameter PORT = 0,
    parameter SEED = 1
) (
    input  wire        clk,
    input  wire        reset,
    input  wire [11:0] items,
    input  wire [6:0]  offer_percent,
    input  wire [6:0]  reload_percent,
    output reg         valid,
    input  wire        ready,
    output reg  [31:0] data,
    output reg         last,
    output reg  [11:0] sent
);

    localparam [3:0] PORT_ID = PORT;

    integer    state = SEED * 7919 + PORT * 104729;
    reg [11:0] packet;
    reg [3:0]  position;
    reg        sending;

    function [31:0] packet_word;
        input [11:0] number;
        input [3:0]  index;
        reg   [11:0] filler;
        begin
            filler = number * 12'd37 + {8'd0, index} * 12'd101;
            if (index == 4'd0)
                packet_word = number[0] ? {4'h8, 4'd3, 8'h00, 16'd13} : {4'h8, 4'd1, 8'h00, 16'd6};
            else
                packet_word = {PORT_ID, number, index, filler};
        end
    endfunction

    function [3:0] packet_length;
        input [11:0] number;
        begin
            packet_length = number[0] ? 4'd13 : 4'd6;
        end
    endfunction

    function chance;
        input [6:0] percent;
        begin
            chance = ({$random(state)} % 100) < percent;
        end
    endfunction

    always @(posedge clk)
        if (reset) begin
            valid    <= 1'b0;
            last     <= 1'b0;
            packet   <= 12'd0;
            position <= 4'd0;
            sending  <= 1'b0;
            sent     <= 12'd0;
        end else if (valid && ready) begin
            if (last) begin
                sending  <= 1'b0;
                packet   <= packet + 12'd1;
                sent     <= sent + 12'd1;
                position <= 4'd0;
                valid    <= 1'b0;
            end else if (chance(reload_percent)) begin
                data     <= packet_word(packet, position + 4'd1);
                last     <= position + 4'd1 == packet_length(packet);
                position <= position + 4'd1;
            end else begin
                valid    <= 1'b0;
                position <= position + 4'd1;
            end
        end else if (!valid && (sending || packet < items) && chance(sending ? reload_percent : offer_percent)) begin
            valid   <= 1'b1;
            sending <= 1'b1;
            data    <= packet_word(packet, sending ? position : 4'd0);
            last    <= sending && position == packet_length(packet);
        end

endmodule

// ----------------------------------------------------------------------------
// Record packet receiver
// ----------------------------------------------------------------------------

// Checks the merged record stream: packets whole and not interleaved, last
// on exactly the last word, packets of each port in order. Flow-end packets
// (kind 2, length 3) are rebuilt into the 66-bit flow-end layout for an
// order check of their own.
module packet_check #(
    parameter PORTS = 6
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        fire,
    input  wire [31:0] data,
    input  wire        last,
    output reg  [15:0] packets,
    output reg         flow_end_fire,
    output reg  [65:0] flow_end_data,
    output reg  [15:0] errors
);

    reg     [11:0] expected [0:PORTS-1];
    reg     [31:0] words    [0:2];
    reg     [11:0] filler;
    integer        kind;
    integer        length;
    integer        position;
    integer        port;
    integer        number;
    integer        k;

    task fault;
        input [8*64-1:0] what;
        begin
            if (errors < 5)
                $display("  error: record stream: %0s at %0t", what, $time);
            errors = errors + 16'd1;
        end
    endtask

    always @(posedge clk)
        if (reset) begin
            packets       <= 16'd0;
            flow_end_fire <= 1'b0;
            errors         = 16'd0;
            position       = 0;
            for (k = 0; k < PORTS; k = k + 1)
                expected[k] = 12'd0;
        end else begin
            flow_end_fire <= 1'b0;
            if (fire) begin
                if (position == 0) begin
                    kind   = data[27:24];
                    length = data[15:0];
                    if (data[31:28] != 4'h8 || data[23:16] != 8'h00
                        || !((kind == 1 && length == 6) || (kind == 2 && length == 3)
                             || (kind == 3 && length == 13))) begin
                        fault("bad header");
                        length = 0;
                    end
                    if (last)
                        fault("last on a header");
                    position = length == 0 ? 0 : 1;
                end else begin
                    if (last !== (position == length))
                        fault("last not on exactly the last word");
                    if (kind == 2)
                        words[position - 1] = data;
                    else begin
                        if (position == 1) begin
                            port   = data[31:28];
                            number = data[27:16];
                            if (port >= PORTS || number != expected[port])
                                fault("packet of a port out of order");
                        end
                        filler = number * 37 + position * 101;
                        if (data[31:28] != port || data[27:16] != number || data[15:12] != position
                            || data[11:0] != filler)
                            fault("packet torn or mixed");
                    end
                    if (position == length) begin
                        if (kind == 2) begin
                            flow_end_fire <= 1'b1;
                            flow_end_data <= {words[1][15:0], words[0], words[1][31:16], words[2][1:0]};
                            if (words[2][31:2] != 30'd0)
                                fault("reserved flow-end bits set");
                        end else begin
                            if (port < PORTS)
                                expected[port] = number + 1;
                            packets <= packets + 16'd1;
                        end
                        position = 0;
                    end else
                        position = position + 1;
                end
            end
        end

endmodule
