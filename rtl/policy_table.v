// ============================================================================
// policy_table.v  Inline policy of each application, host writable
// ============================================================================

module policy_table (
    input  wire       core_clk,
    input  wire       core_reset,

    input  wire [7:0] lookup_app,
    output wire [7:0] lookup_entry,
    output reg        clearing,

    input  wire       bus_select,
    input  wire       bus_write,
    input  wire [7:0] bus_address,
    input  wire [7:0] bus_write_data,
    output reg        bus_ready,
    output reg  [7:0] bus_read_data
);

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------
    // Two copies, written together: one in LUT RAM read by verdicts in their
    // own cycle, one in block RAM read by the host, so that neither read
    // address passes a multiplexer. A whole entry is written at once, so a
    // verdict sees the old or the new entry, never a mix.

    (* ram_style = "distributed" *)
    reg  [7:0] entries [0:255];
    (* ram_style = "block" *)
    reg  [7:0] host_entries [0:255];

    reg  [7:0] clear_address;
    reg  [7:0] host_data;
    reg        reading;

    wire       bus_free      = bus_select && !bus_ready && !reading && !clearing;
    wire       host_write    = bus_free && bus_write;
    wire       host_read     = bus_free && !bus_write;
    wire [7:0] write_address = clearing ? clear_address : bus_address;
    wire [7:0] write_entry   = clearing ? 8'd0 : bus_write_data;

    assign lookup_entry = entries[lookup_app];

    always @(posedge core_clk) begin
        if (clearing || host_write) begin
            entries[write_address]      <= write_entry;
            host_entries[write_address] <= write_entry;
        end
        if (host_read)
            host_data <= host_entries[bus_address];
    end

    // ------------------------------------------------------------------------
    // Clear after a core reset and bus handshake
    // ------------------------------------------------------------------------
    // The table is not reset by the flip-flop reset, so every entry is written
    // to pass (0) before the host can reach it. A verdict meanwhile passes.
    // A read answers a cycle after the block RAM has taken its address, and
    // a write in the cycle after it is taken.

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            clearing      <= 1'b1;
            clear_address <= 8'd0;
            reading       <= 1'b0;
            bus_ready     <= 1'b0;
            bus_read_data <= 8'd0;
        end else begin
            if (clearing) begin
                clear_address <= clear_address + 8'd1;
                if (clear_address == 8'hFF)
                    clearing <= 1'b0;
            end

            reading   <= host_read;
            bus_ready <= host_write || reading;
            if (reading)
                bus_read_data <= host_data;
        end

endmodule
