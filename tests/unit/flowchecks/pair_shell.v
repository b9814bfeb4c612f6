// ============================================================================
// pair_shell.v  Shell of the two-variant test design
// ============================================================================

module pair_shell (
    input  wire       clk,
    input  wire       reset,
    input  wire [7:0] data,
    input  wire [7:0] core_word,
    output reg  [7:0] sample,
    output reg        below,
    output wire [7:0] mixed,
    output wire [7:0] history_word,
    output wire [7:0] table_word
);

    reg [15:0] counter;
    reg [15:0] limit;
    reg [3:0]  write_address;
    reg [3:0]  read_address;
    reg [7:0]  history [0:15];
    reg [8:0]  table_address;
    reg [7:0]  table_data;
    reg [7:0]  table_memory [0:511];
    reg [7:0]  data_first;
    reg [7:0]  data_second;

    // Input capture
    always @(posedge clk) begin
        data_first  <= data;
        data_second <= data_first;
        sample      <= core_word;
    end

    // Counter and compare
    always @(posedge clk) begin
        if (reset) begin
            counter <= 16'd0;
            limit   <= 16'd1000;
        end else begin
            counter <= counter + {8'd0, data_second};
            if (sample[0])
                limit <= limit + 16'd3;
        end
        below <= counter < limit;
    end

    // Distributed history
    always @(posedge clk) begin
        write_address <= write_address + 4'd1;
        read_address  <= write_address - 4'd3;
        history[write_address] <= data_second;
    end

    assign history_word = history[read_address];

    // Block memory
    always @(posedge clk) begin
        table_address <= {counter[4:0], data_second[3:0]};
        table_memory[table_address] <= sample;
        table_data <= table_memory[{data_first, 1'b0}];
    end

    assign table_word = table_data;
    assign mixed      = data_second ^ {counter[7:4], counter[15:12]};

endmodule
