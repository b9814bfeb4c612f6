// ============================================================================
// flow_engine_pending.v  Pending table of parked bucket images
// ============================================================================

module flow_engine_pending #(
    parameter BUCKET_BITS = 15
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   clear,

    // Every commit drives the whole image of its bucket after its own writes.
    // The bucket's image slot takes it when the commit writes or parks.
    input  wire [215:0]           write_image,
    input  wire [BUCKET_BITS-1:0] write_bucket,
    input  wire                   snoop,
    input  wire                   park,
    input  wire [3:0]             park_index,

    input  wire                   free,
    input  wire [3:0]             free_index,

    input  wire [3:0]             read_index,
    output wire                   read_valid,
    output wire [BUCKET_BITS-1:0] read_bucket,
    output wire [215:0]           read_image,

    output wire                   full,
    output reg  [3:0]             free_slot
);

    localparam ENTRIES = 16;

    reg  [ENTRIES-1:0]     valid;
    reg  [BUCKET_BITS-1:0] bucket [0:ENTRIES-1];
    reg  [3:0]             slot   [0:ENTRIES-1];
    reg  [ENTRIES-1:0]     slot_mask [0:ENTRIES-1];

    assign read_valid  = valid[read_index];
    assign read_bucket = bucket[read_index];
    assign full        = &valid;

    integer f;
    always @(*) begin
        free_slot = 4'd0;
        for (f = ENTRIES - 1; f >= 0; f = f - 1)
            if (!valid[f])
                free_slot = f[3:0];
    end

    integer i;

    always @(posedge clk or posedge reset)
        if (reset)
            valid <= {ENTRIES{1'b0}};
        else if (clear)
            valid <= {ENTRIES{1'b0}};
        else
            for (i = 0; i < ENTRIES; i = i + 1)
                if (park && park_index == i[3:0])
                    valid[i] <= 1'b1;
                else if (free && free_index == i[3:0])
                    valid[i] <= 1'b0;

    // ------------------------------------------------------------------------
    // Image slots
    // ------------------------------------------------------------------------
    // Entries of one bucket hold the same image, so they share one slot of
    // the image RAM and a commit rewrites at most one slot. The slot
    // bookkeeping below is registered: commits are at least three cycles
    // apart, and the write bucket holds from the load to the commit, which
    // is two cycles later at the earliest.

    reg [ENTRIES-1:0] same_bucket;
    reg [ENTRIES-1:0] slot_used;
    reg [ENTRIES-1:0] slot_taken;
    reg               shared;
    reg [3:0]         shared_slot;
    reg [3:0]         new_slot;
    reg [3:0]         shared_any;
    integer e, s;

    always @(*) begin
        slot_taken = {ENTRIES{1'b0}};
        shared_any = 4'd0;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            same_bucket[e] = bucket[e] == write_bucket;
            if (valid[e])
                slot_taken = slot_taken | slot_mask[e];
            if (valid[e] && same_bucket[e])
                shared_any = shared_any | slot[e];
        end
    end

    always @(posedge clk) begin
        slot_used   <= slot_taken;
        shared      <= |(valid & same_bucket);
        shared_slot <= shared_any;
        new_slot    <= 4'd0;
        for (s = ENTRIES - 1; s >= 0; s = s - 1)
            if (!slot_used[s])
                new_slot <= s[3:0];
    end

    wire [3:0] write_slot = shared ? shared_slot : new_slot;

    always @(posedge clk)
        if (park) begin
            bucket[park_index]    <= write_bucket;
            slot[park_index]      <= write_slot;
            slot_mask[park_index] <= {{(ENTRIES - 1){1'b0}}, 1'b1} << write_slot;
        end

    reg [215:0] image [0:ENTRIES-1];

    always @(posedge clk)
        if (park || (snoop && shared))
            image[write_slot] <= write_image;

    assign read_image = image[slot[read_index]];

endmodule
