// ============================================================================
// request_switch.v  Lookup and end offers steered to bank fronts
// ============================================================================

module request_switch #(
    parameter PORTS = 6
) (
    input  wire                 core_clk,
    input  wire                 core_reset,
    input  wire [PORTS-1:0]     lookup_valid,
    output reg  [PORTS-1:0]     lookup_taken,
    input  wire [PORTS*61-1:0]  lookup_data,
    input  wire [PORTS-1:0]     end_valid,
    output reg  [PORTS-1:0]     end_taken,
    input  wire [PORTS*29-1:0]  end_data,
    output wire [1:0]           key_valid,
    input  wire [1:0]           key_ready,
    output wire [2*60-1:0]      key_data,
    output wire [1:0]           front_end_valid,
    input  wire [1:0]           front_end_ready,
    output wire [2*28-1:0]      front_end_data
);

    localparam [PORTS-1:0] NONE = 0;

    integer port;
    genvar  bank;

    // ------------------------------------------------------------------------
    // Local reset
    // ------------------------------------------------------------------------

    reg switch_reset;

    (* keep *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            switch_reset <= 1'b1;
        else
            switch_reset <= 1'b0;

    // ------------------------------------------------------------------------
    // Round robin
    // ------------------------------------------------------------------------

    // Lowest eligible port after the last grant, else the lowest eligible.
    // The prefix terms are written out so that no carry chain is used.
    function [PORTS-1:0] pick;
        input [PORTS-1:0] eligible;
        input [PORTS-1:0] after_grant;
        reg   [PORTS-1:0] preferred;
        reg               earlier_preferred;
        reg               earlier_eligible;
        integer           k;
        integer           j;
        begin
            preferred = eligible & after_grant;
            for (k = 0; k < PORTS; k = k + 1) begin
                earlier_preferred = 1'b0;
                earlier_eligible  = 1'b0;
                for (j = 0; j < k; j = j + 1) begin
                    earlier_preferred = earlier_preferred | preferred[j];
                    earlier_eligible  = earlier_eligible | eligible[j];
                end
                pick[k] = preferred != NONE ? preferred[k] && !earlier_preferred
                                            : eligible[k] && !earlier_eligible;
            end
        end
    endfunction

    // Ports after the chosen one
    function [PORTS-1:0] after;
        input [PORTS-1:0] chosen;
        integer           k;
        integer           j;
        begin
            for (k = 0; k < PORTS; k = k + 1) begin
                after[k] = 1'b0;
                for (j = 0; j < k; j = j + 1)
                    after[k] = after[k] | chosen[j];
            end
        end
    endfunction

    // Offer of the chosen port without its bank bit
    function [59:0] lookup_select;
        input [PORTS*61-1:0] offers;
        input [PORTS-1:0]    chosen;
        integer              k;
        begin
            lookup_select = 60'd0;
            for (k = 0; k < PORTS; k = k + 1)
                lookup_select = lookup_select | (offers[61*k +: 60] & {60{chosen[k]}});
        end
    endfunction

    function [27:0] end_select;
        input [PORTS*29-1:0] offers;
        input [PORTS-1:0]    chosen;
        integer              k;
        begin
            end_select = 28'd0;
            for (k = 0; k < PORTS; k = k + 1)
                end_select = end_select | (offers[29*k +: 28] & {28{chosen[k]}});
        end
    endfunction

    // ------------------------------------------------------------------------
    // Steering by bank
    // ------------------------------------------------------------------------

    reg  [PORTS-1:0]   lookup_bank;
    reg  [PORTS-1:0]   end_bank;
    wire [PORTS-1:0]   lookup_open = lookup_valid & ~lookup_taken;
    wire [PORTS-1:0]   end_open    = end_valid & ~end_taken;
    wire [2*PORTS-1:0] lookup_grant;
    wire [2*PORTS-1:0] end_grant;

    always @* begin
        for (port = 0; port < PORTS; port = port + 1) begin
            lookup_bank[port] = lookup_data[61*port + 60];
            end_bank[port]    = end_data[29*port + 28];
        end
    end

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : front
            reg  [PORTS-1:0] key_after;
            reg  [PORTS-1:0] end_after;
            reg              key_full;
            reg              end_full;
            reg  [59:0]      key_register;
            reg  [27:0]      end_register;

            wire [PORTS-1:0] lookup_here = lookup_open & (bank == 0 ? ~lookup_bank : lookup_bank);
            wire [PORTS-1:0] end_here    = end_open & (bank == 0 ? ~end_bank : end_bank);
            wire [PORTS-1:0] key_pick    = pick(lookup_here, key_after);
            wire [PORTS-1:0] end_pick    = pick(end_here, end_after);
            wire             key_load    = !key_full || key_ready[bank];
            wire             end_load    = !end_full || front_end_ready[bank];

            assign lookup_grant[PORTS*bank +: PORTS] = key_load ? key_pick : NONE;
            assign end_grant[PORTS*bank +: PORTS]    = end_load ? end_pick : NONE;

            always @(posedge core_clk or posedge switch_reset)
                if (switch_reset) begin
                    key_full  <= 1'b0;
                    end_full  <= 1'b0;
                    key_after <= NONE;
                    end_after <= NONE;
                end else begin
                    if (key_load)
                        key_full <= lookup_here != NONE;
                    if (end_load)
                        end_full <= end_here != NONE;
                    if (key_load && lookup_here != NONE)
                        key_after <= after(key_pick);
                    if (end_load && end_here != NONE)
                        end_after <= after(end_pick);
                end

            // Loaded whenever the output moves, which keeps the offer
            // valids off the clock enable
            always @(posedge core_clk) begin
                if (key_load)
                    key_register <= lookup_select(lookup_data, key_pick);
                if (end_load)
                    end_register <= end_select(end_data, end_pick);
            end

            assign key_valid[bank]               = key_full;
            assign key_data[60*bank +: 60]       = key_register;
            assign front_end_valid[bank]         = end_full;
            assign front_end_data[28*bank +: 28] = end_register;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Taken flags
    // ------------------------------------------------------------------------

    always @(posedge core_clk or posedge switch_reset)
        if (switch_reset) begin
            lookup_taken <= NONE;
            end_taken    <= NONE;
        end else begin
            lookup_taken <= lookup_grant[PORTS-1:0] | lookup_grant[2*PORTS-1:PORTS];
            end_taken    <= end_grant[PORTS-1:0] | end_grant[2*PORTS-1:PORTS];
        end

endmodule
