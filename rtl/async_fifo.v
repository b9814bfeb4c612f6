// ============================================================================
// async_fifo.v  Dual-clock FIFO with Gray pointers and reset handshake
// ============================================================================

module async_fifo #(
    parameter WIDTH      = 36,
    parameter DEPTH_LOG2 = 9
) (
    input  wire                  write_clk,
    input  wire                  write_reset,
    input  wire                  write_valid,
    output wire                  write_ready,
    input  wire [WIDTH-1:0]      write_data,
    output wire                  write_down,
    output wire [DEPTH_LOG2:0]   write_free,
    input  wire                  read_clk,
    input  wire                  read_reset,
    output wire                  read_valid,
    input  wire                  read_ready,
    output wire [WIDTH-1:0]      read_data,
    output wire                  read_down
);

    localparam [DEPTH_LOG2:0] DEPTH = {1'b1, {DEPTH_LOG2{1'b0}}};

    function [DEPTH_LOG2:0] gray_to_binary;
        input [DEPTH_LOG2:0] gray;
        integer i;
        begin
            gray_to_binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
            for (i = DEPTH_LOG2 - 1; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    reg [WIDTH-1:0] storage [0:(1 << DEPTH_LOG2) - 1];

    // ------------------------------------------------------------------------
    // Reset handshake
    // ------------------------------------------------------------------------
    // Each side raises a request while it is reset and drops it once the other
    // side acknowledges. A side clears its pointers only while the other side
    // is known to be down, so a Gray pointer never jumps by more than one bit
    // while the other side samples it.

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
        .clk      (write_clk),
        .reset    (write_reset),
        .data_in  ({read_request, read_acknowledge}),
        .data_out ({read_request_seen, read_acknowledge_seen})
    );

    sync_bits #(.WIDTH(2)) read_handshake_sync (
        .clk      (read_clk),
        .reset    (read_reset),
        .data_in  ({write_request, write_acknowledge}),
        .data_out ({write_request_seen, write_acknowledge_seen})
    );

    always @(posedge write_clk or posedge write_reset)
        if (write_reset) begin
            write_request     <= 1'b1;
            write_acknowledge <= 1'b0;
            write_cleared     <= 1'b0;
        end else begin
            if (write_cleared && read_acknowledge_seen)
                write_request <= 1'b0;
            write_acknowledge <= read_request_seen;
            write_cleared     <= write_request && read_acknowledge_seen;
        end

    always @(posedge read_clk or posedge read_reset)
        if (read_reset) begin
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

    // A reset sets its side's request at once, so the reset input itself is
    // left out of down. That keeps the domain reset net off the logic paths
    // of every unit that watches down.
    assign write_down = write_request || read_acknowledge_seen
                     || read_request_seen || write_acknowledge;
    assign read_down  = read_request || write_acknowledge_seen
                     || write_request_seen || read_acknowledge;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    reg  [DEPTH_LOG2:0] write_binary;
    reg  [DEPTH_LOG2:0] write_gray;
    reg  [DEPTH_LOG2:0] read_binary_seen;
    wire [DEPTH_LOG2:0] read_gray_seen;
    reg  [DEPTH_LOG2:0] read_gray;

    sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) read_pointer_sync (
        .clk      (write_clk),
        .reset    (write_reset),
        .data_in  (read_gray),
        .data_out (read_gray_seen)
    );

    reg                 write_full;
    wire [DEPTH_LOG2:0] write_next   = write_binary + 1'b1;
    wire                write_accept = write_valid && write_ready;

    // DEPTH less the words in use, with one subtraction
    wire [DEPTH_LOG2:0] write_space = (read_binary_seen - write_binary) ^ DEPTH;

    // Full is registered for the next cycle from the read pointer already
    // seen, which can only be older than the next one, so full is never late.
    wire [DEPTH_LOG2:0] read_seen_after = gray_to_binary(read_gray_seen);
    wire [DEPTH_LOG2:0] write_used      = write_binary - read_binary_seen;
    wire                full_after      = write_accept ? write_used == DEPTH - 1'b1
                                                       : write_used[DEPTH_LOG2];

    assign write_ready = !write_down && !write_full;
    assign write_free  = write_down ? {(DEPTH_LOG2 + 1){1'b0}} : write_space;

    always @(posedge write_clk)
        if (write_clear) begin
            write_binary <= {(DEPTH_LOG2 + 1){1'b0}};
            write_gray   <= {(DEPTH_LOG2 + 1){1'b0}};
        end else if (write_accept) begin
            write_binary <= write_next;
            write_gray   <= write_next ^ (write_next >> 1);
        end

    always @(posedge write_clk or posedge write_reset)
        if (write_reset) begin
            read_binary_seen <= {(DEPTH_LOG2 + 1){1'b0}};
            write_full       <= 1'b0;
        end else if (write_down) begin
            read_binary_seen <= {(DEPTH_LOG2 + 1){1'b0}};
            write_full       <= 1'b0;
        end else begin
            read_binary_seen <= read_seen_after;
            write_full       <= full_after;
        end

    always @(posedge write_clk)
        if (write_accept)
            storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;

    // ------------------------------------------------------------------------
    // Read side, first-word fall-through
    // ------------------------------------------------------------------------

    reg  [DEPTH_LOG2:0] read_binary;
    reg  [DEPTH_LOG2:0] write_binary_seen;
    wire [DEPTH_LOG2:0] write_gray_seen;
    reg  [WIDTH-1:0]    read_word;
    reg                 output_valid;

    sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) write_pointer_sync (
        .clk      (read_clk),
        .reset    (read_reset),
        .data_in  (write_gray),
        .data_out (write_gray_seen)
    );

    wire [DEPTH_LOG2:0] read_next = read_binary + 1'b1;
    wire                fetch     = !read_down && (read_binary != write_binary_seen)
                                 && (!output_valid || read_ready);

    always @(posedge read_clk)
        if (read_clear) begin
            read_binary <= {(DEPTH_LOG2 + 1){1'b0}};
            read_gray   <= {(DEPTH_LOG2 + 1){1'b0}};
        end else if (fetch) begin
            read_binary <= read_next;
            read_gray   <= read_next ^ (read_next >> 1);
        end

    always @(posedge read_clk or posedge read_reset)
        if (read_reset)
            write_binary_seen <= {(DEPTH_LOG2 + 1){1'b0}};
        else if (read_down)
            write_binary_seen <= {(DEPTH_LOG2 + 1){1'b0}};
        else
            write_binary_seen <= gray_to_binary(write_gray_seen);

    always @(posedge read_clk)
        if (fetch)
            read_word <= storage[read_binary[DEPTH_LOG2-1:0]];

    always @(posedge read_clk or posedge read_reset)
        if (read_reset)
            output_valid <= 1'b0;
        else if (read_down)
            output_valid <= 1'b0;
        else if (fetch)
            output_valid <= 1'b1;
        else if (read_ready)
            output_valid <= 1'b0;

    assign read_valid = output_valid && !read_down;
    assign read_data  = read_word;

endmodule
