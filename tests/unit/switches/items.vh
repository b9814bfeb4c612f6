// ============================================================================
// items.vh  Test items for the offer links
// ============================================================================

// Item layout from bit 0: seq (12), port (4), bank (1), then a filler made
// from port and seq, so a wrong, torn or stale word never matches.
function [385:0] item;
    input [3:0]  port;
    input [11:0] seq;
    input        bank;
    reg   [31:0] hash;
    integer      k;
    begin
        hash = {port, seq, 16'h5A3C} * 32'h9E3779B1 ^ {seq, port, 16'hC3A5} * 32'h85EBCA77;
        for (k = 0; k < 12; k = k + 1)
            item[32*k +: 32] = hash ^ (k * 32'h27D4EB2F);
        item[385:384] = hash[1:0];
        item[16:0]    = {bank, port, seq};
    end
endfunction
