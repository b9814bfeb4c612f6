// ============================================================================
// inline_forward_verdicts.v  Verdict FIFO from core_clk to tx_clk
// ============================================================================

module inline_forward_verdicts (
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        write_valid,
    input  wire [19:0] write_data,

    input  wire        tx_clk,
    input  wire        tx_reset,
    output wire        take,
    output wire [19:0] word
);

    // Sixteen words of {port, seq, hit, policy entry}. The read side takes
    // one word a cycle at the fourth edge after its pointer changed, like
    // async_fifo. The word leaves with take, unregistered, and each
    // direction's queue registers the words that belong to it at that edge.
    // A word written while the FIFO is down or full is lost. The FIFO is read
    // every cycle and written at most once a core_clk cycle, so it fills only
    // while tx_clk stops.

    function [4:0] gray5;
        input [4:0] value;
        gray5 = value ^ (value >> 1);
    endfunction

    function [4:0] binary5;
        input [4:0] gray;
        integer k;
        begin
            binary5[4] = gray[4];
            for (k = 3; k >= 0; k = k - 1)
                binary5[k] = binary5[k + 1] ^ gray[k];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Reset handshake
    // ------------------------------------------------------------------------
    // The protocol of async_fifo: a side clears its pointer only while the
    // other side is known to be down.

    reg  write_request;
    reg  write_acknowledge;
    reg  write_cleared;
    reg  read_request;
    reg  read_acknowledge;
    reg  read_cleared;
    wire read_request_seen;
    wire read_acknowledge_seen;
    wire write_request_seen;
    wire write_acknowledge_seen;

    sync_bits #(.WIDTH(2)) write_handshake_sync (
        .clk      (core_clk),
        .reset    (core_reset),
        .data_in  ({read_request, read_acknowledge}),
        .data_out ({read_request_seen, read_acknowledge_seen})
    );

    sync_bits #(.WIDTH(2)) read_handshake_sync (
        .clk      (tx_clk),
        .reset    (tx_reset),
        .data_in  ({write_request, write_acknowledge}),
        .data_out ({write_request_seen, write_acknowledge_seen})
    );

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            write_request     <= 1'b1;
            write_acknowledge <= 1'b0;
            write_cleared     <= 1'b0;
        end else begin
            if (write_cleared && read_acknowledge_seen)
                write_request <= 1'b0;
            write_acknowledge <= read_request_seen;
            write_cleared     <= write_request && read_acknowledge_seen;
        end

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            read_request     <= 1'b1;
            read_acknowledge <= 1'b0;
            read_cleared     <= 1'b0;
        end else begin
            if (read_cleared && write_acknowledge_seen)
                read_request <= 1'b0;
            read_acknowledge <= write_request_seen;
            read_cleared     <= read_request && write_acknowledge_seen;
        end

    wire write_clear = (write_request && read_acknowledge_seen) || read_request_seen;
    wire read_clear  = (read_request && write_acknowledge_seen) || write_request_seen;
    wire write_down  = write_request || read_acknowledge_seen || read_request_seen || write_acknowledge;
    wire read_down   = read_request || write_acknowledge_seen || write_request_seen || read_acknowledge;

    // ------------------------------------------------------------------------
    // Write side (core_clk)
    // ------------------------------------------------------------------------

    (* ram_style = "distributed" *)
    reg  [19:0] storage [0:15];

    reg  [4:0]  write_pointer;
    reg  [4:0]  write_gray;
    reg  [4:0]  read_gray;
    reg  [4:0]  read_seen;
    wire [4:0]  read_gray_seen;
    wire [4:0]  write_next = write_pointer + 5'd1;
    wire        write_full = (write_pointer ^ read_seen) == 5'b10000;
    wire        write      = write_valid && !write_down && !write_full;

    sync_bits #(.WIDTH(5)) read_pointer_sync (
        .clk      (core_clk),
        .reset    (core_reset),
        .data_in  (read_gray),
        .data_out (read_gray_seen)
    );

    always @(posedge core_clk)
        if (write)
            storage[write_pointer[3:0]] <= write_data;

    always @(posedge core_clk)
        if (write_clear) begin
            write_pointer <= 5'd0;
            write_gray    <= 5'd0;
        end else if (write) begin
            write_pointer <= write_next;
            write_gray    <= gray5(write_next);
        end

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            read_seen <= 5'd0;
        else if (write_down)
            read_seen <= 5'd0;
        else
            read_seen <= binary5(read_gray_seen);

    // ------------------------------------------------------------------------
    // Read side (tx_clk)
    // ------------------------------------------------------------------------

    reg  [4:0]  read_pointer;
    reg  [4:0]  written;
    wire [4:0]  written_gray_seen;
    wire [4:0]  read_next = read_pointer + 5'd1;

    assign take = !read_down && read_pointer != written;
    assign word = storage[read_pointer[3:0]];

    sync_bits #(.WIDTH(5)) write_pointer_sync (
        .clk      (tx_clk),
        .reset    (tx_reset),
        .data_in  (write_gray),
        .data_out (written_gray_seen)
    );

    always @(posedge tx_clk)
        if (read_clear) begin
            read_pointer <= 5'd0;
            read_gray    <= 5'd0;
        end else if (take) begin
            read_pointer <= read_next;
            read_gray    <= gray5(read_next);
        end

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset)
            written <= 5'd0;
        else if (read_down)
            written <= 5'd0;
        else
            written <= binary5(written_gray_seen);

endmodule
