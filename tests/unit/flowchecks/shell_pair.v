// ============================================================================
// shell_pair.v  Two-variant test design around a kept shell
// ============================================================================

module shell_pair #(
    parameter VARIANT = 0,
    parameter LANES   = 24
) (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire       reset,
    input  wire [7:0] data,
    output reg  [7:0] result
);

    genvar lane;

    wire [7:0] sample;
    wire       below;
    wire [7:0] mixed;
    wire [7:0] history_word;
    wire [7:0] table_word;
    reg  [7:0] core_word;
    reg  [7:0] mixed_register;

    // Core lanes
    wire [LANES*32-1:0] lane_sum;
    reg  [31:0]         fold;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : core
            reg [31:0] accumulator;
            reg [31:0] step;

            always @(posedge clk_a) begin
                step <= {step[30:0], step[31] ^ step[21] ^ step[1] ^ step[0] ^ mixed[lane % 8]};
                if (VARIANT == 0)
                    accumulator <= accumulator + step;
                else
                    accumulator <= accumulator + (step ^ {lane[7:0], sample, history_word, table_word})
                                   + {31'd0, below};
            end

            assign lane_sum[32*lane +: 32] = accumulator;
        end
    endgenerate

    integer index;

    always @* begin
        fold = 32'd0;
        for (index = 0; index < LANES; index = index + 1)
            fold = fold ^ lane_sum[32*index +: 32];
    end

    always @(posedge clk_a) begin
        core_word      <= fold[7:0] ^ fold[15:8] ^ (VARIANT == 0 ? fold[23:16] : fold[31:24]);
        mixed_register <= mixed ^ history_word;
    end

    always @(posedge clk_b)
        result <= core_word ^ mixed_register ^ table_word ^ {7'd0, below} ^ sample;

    (* keep_hierarchy *)
    pair_shell shell (
        .clk          (clk_a),
        .reset        (reset),
        .data         (data),
        .core_word    (core_word ^ {4'd0, data[3:0]}),
        .sample       (sample),
        .below        (below),
        .mixed        (mixed),
        .history_word (history_word),
        .table_word   (table_word)
    );

endmodule
