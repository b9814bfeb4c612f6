// ============================================================================
// bank_front_fifo.v  LUT RAM FIFO with a registered head
// ============================================================================

module bank_front_fifo #(
    parameter WIDTH      = 8,
    parameter DEPTH_LOG2 = 5,
    parameter FULL_FLAG  = 0
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             flush,
    input  wire             write_valid,
    input  wire [WIDTH-1:0] write_data,
    output reg              full,
    output wire             stored,
    input  wire             read_ready,
    output reg              read_valid,
    output reg  [WIDTH-1:0] read_data
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    (* ram_style = "distributed" *)
    reg [WIDTH-1:0]    storage [0:DEPTH-1];
    reg [DEPTH_LOG2:0] write_pointer;
    reg [DEPTH_LOG2:0] read_pointer;

    // The head register holds one word beyond the storage. A word written
    // while the storage and the head are empty goes straight to the head.
    // The write side does not look at the read, which keeps the read enable
    // off the pointer arithmetic.
    assign stored = write_pointer != read_pointer;
    wire bypass = write_valid && !stored && !read_valid;
    wire push   = write_valid && !bypass && !full;
    wire load   = stored && (!read_valid || read_ready);

    // Full is kept in a flop, because it gates the storage write. A FIFO
    // that cannot fill has no full flag.
    wire [DEPTH_LOG2:0] write_next = write_pointer + {{DEPTH_LOG2{1'b0}}, push};
    wire [DEPTH_LOG2:0] read_next  = read_pointer + {{DEPTH_LOG2{1'b0}}, load};

    always @(posedge clk)
        if (push)
            storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

    always @(posedge clk or posedge reset)
        if (reset) begin
            write_pointer <= 0;
            read_pointer  <= 0;
            read_valid    <= 1'b0;
            full          <= 1'b0;
        end else if (flush) begin
            write_pointer <= 0;
            read_pointer  <= 0;
            read_valid    <= 1'b0;
            full          <= 1'b0;
        end else begin
            write_pointer <= write_next;
            read_pointer  <= read_next;
            full          <= FULL_FLAG != 0 && write_next[DEPTH_LOG2] != read_next[DEPTH_LOG2]
                             && write_next[DEPTH_LOG2-1:0] == read_next[DEPTH_LOG2-1:0];
            if (load || bypass)
                read_valid <= 1'b1;
            else if (read_ready)
                read_valid <= 1'b0;
        end

    always @(posedge clk)
        if (load)
            read_data <= storage[read_pointer[DEPTH_LOG2-1:0]];
        else if (bypass)
            read_data <= write_data;

endmodule
