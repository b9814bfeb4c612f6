// ============================================================================
// bank_front_fifo.v  LUT RAM or block RAM FIFO with a registered head
// ============================================================================

module bank_front_fifo #(
    parameter WIDTH      = 8,
    parameter DEPTH_LOG2 = 5,
    parameter FULL_FLAG  = 0,
    parameter BLOCK_RAM  = 0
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

    reg [DEPTH_LOG2:0] write_pointer;
    reg [DEPTH_LOG2:0] read_pointer;

    // The head register holds one word beyond the storage. A word written
    // while the storage and the head are empty goes straight to the head.
    // The write side does not look at the read, which keeps the read enable
    // off the pointer arithmetic.
    wire bypass    = write_valid && !stored && !read_valid;
    wire push      = write_valid && !bypass && !full;
    wire head_open = !read_valid || read_ready;
    wire fetch;
    wire [DEPTH_LOG2:0] retire_next;

    // Full is kept in a flop, because it gates the storage write. A FIFO
    // that cannot fill has no full flag.
    wire [DEPTH_LOG2:0] write_next = write_pointer + {{DEPTH_LOG2{1'b0}}, push};
    wire [DEPTH_LOG2:0] read_next  = read_pointer + {{DEPTH_LOG2{1'b0}}, fetch};

    always @(posedge clk or posedge reset)
        if (reset) begin
            write_pointer <= 0;
            read_pointer  <= 0;
            full          <= 1'b0;
        end else if (flush) begin
            write_pointer <= 0;
            read_pointer  <= 0;
            full          <= 1'b0;
        end else begin
            write_pointer <= write_next;
            read_pointer  <= read_next;
            full          <= FULL_FLAG != 0 && write_next[DEPTH_LOG2] != retire_next[DEPTH_LOG2]
                             && write_next[DEPTH_LOG2-1:0] == retire_next[DEPTH_LOG2-1:0];
        end

    generate
        if (BLOCK_RAM == 0) begin : lut_storage
            (* ram_style = "distributed" *)
            reg [WIDTH-1:0] storage [0:DEPTH-1];

            wire storage_used = write_pointer != read_pointer;
            wire load         = storage_used && head_open;

            assign stored      = storage_used;
            assign fetch       = load;
            assign retire_next = read_next;

            always @(posedge clk)
                if (push)
                    storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

            always @(posedge clk or posedge reset)
                if (reset)
                    read_valid <= 1'b0;
                else if (flush)
                    read_valid <= 1'b0;
                else if (load || bypass)
                    read_valid <= 1'b1;
                else if (read_ready)
                    read_valid <= 1'b0;

            always @(posedge clk)
                if (load)
                    read_data <= storage[read_pointer[DEPTH_LOG2-1:0]];
                else if (bypass)
                    read_data <= write_data;
        end else begin : block_storage
            // The block's own output register is a stage between the storage
            // and the head, and a word counts as stored until it reaches the
            // head. The next word is fetched while the head still waits, so a
            // draining FIFO moves a word to the head every cycle. The depth
            // is counted up to the head, as in the LUT RAM build. Whether
            // the storage holds a word is kept in a flop, which keeps the
            // pointer compare off the paths that look at stored.
            (* ram_style = "block", no_rw_check *)
            reg [WIDTH-1:0]    storage [0:DEPTH-1];
            reg [WIDTH-1:0]    array_out;
            reg                array_valid;
            reg                storage_used;
            reg [DEPTH_LOG2:0] retire_pointer;

            wire load = array_valid && head_open;

            assign stored      = storage_used || array_valid;
            assign fetch       = storage_used && (!array_valid || load);
            assign retire_next = retire_pointer + {{DEPTH_LOG2{1'b0}}, load};

            always @(posedge clk or posedge reset)
                if (reset) begin
                    storage_used   <= 1'b0;
                    retire_pointer <= 0;
                end else if (flush) begin
                    storage_used   <= 1'b0;
                    retire_pointer <= 0;
                end else begin
                    storage_used   <= write_next != read_next;
                    retire_pointer <= retire_next;
                end

            always @(posedge clk) begin
                if (push)
                    storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
                if (fetch)
                    array_out <= storage[read_pointer[DEPTH_LOG2-1:0]];
            end

            always @(posedge clk or posedge reset)
                if (reset) begin
                    array_valid <= 1'b0;
                    read_valid  <= 1'b0;
                end else if (flush) begin
                    array_valid <= 1'b0;
                    read_valid  <= 1'b0;
                end else begin
                    array_valid <= fetch || (array_valid && !load);
                    if (load || bypass)
                        read_valid <= 1'b1;
                    else if (read_ready)
                        read_valid <= 1'b0;
                end

            always @(posedge clk)
                if (load)
                    read_data <= array_out;
                else if (bypass)
                    read_data <= write_data;
        end
    endgenerate

endmodule
