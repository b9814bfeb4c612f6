// ============================================================================
// ooc_front.v  Registered boundary around bank_front for timing
// ============================================================================

// Every port of the front is registered here, as in the other units, so
// paths that start at an input or end at an output are timed as well.
module ooc_front (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         key_valid,
    output reg          key_ready,
    input  wire [59:0]  key_data,
    input  wire         end_valid,
    output reg          end_ready,
    input  wire [27:0]  end_data,
    output reg  [5:0]   answer_valid,
    input  wire [5:0]   answer_ready,
    output reg  [161:0] answer_data,
    output reg          request_valid,
    input  wire         request_ready,
    output reg  [84:0]  request_data,
    input  wire         response_valid,
    output reg          response_ready,
    input  wire [86:0]  response_data,
    input  wire         bank_down,
    input  wire [7:0]   now,
    input  wire [7:0]   theta,
    input  wire         sweep_start,
    output reg          sweep_done,
    output reg          flow_end_valid,
    input  wire         flow_end_taken,
    output reg  [65:0]  flow_end_data,
    output reg  [19:0]  events
);

    // Inputs
    reg         key_valid_in;
    reg  [59:0] key_data_in;
    reg         end_valid_in;
    reg  [27:0] end_data_in;
    reg  [5:0]  answer_ready_in;
    reg         request_ready_in;
    reg         response_valid_in;
    reg  [86:0] response_data_in;
    reg         bank_down_in;
    reg  [7:0]  now_in;
    reg  [7:0]  theta_in;
    reg         sweep_start_in;
    reg         flow_end_taken_in;

    always @(posedge core_clk) begin
        key_valid_in      <= key_valid;
        key_data_in       <= key_data;
        end_valid_in      <= end_valid;
        end_data_in       <= end_data;
        answer_ready_in   <= answer_ready;
        request_ready_in  <= request_ready;
        response_valid_in <= response_valid;
        response_data_in  <= response_data;
        bank_down_in      <= bank_down;
        now_in            <= now;
        theta_in          <= theta;
        sweep_start_in    <= sweep_start;
        flow_end_taken_in <= flow_end_taken;
    end

    // Front
    wire         key_ready_out;
    wire         end_ready_out;
    wire [5:0]   answer_valid_out;
    wire [161:0] answer_data_out;
    wire         request_valid_out;
    wire [84:0]  request_data_out;
    wire         response_ready_out;
    wire         sweep_done_out;
    wire         flow_end_valid_out;
    wire [65:0]  flow_end_data_out;
    wire [19:0]  events_out;

    bank_front #(.BANK(0), .BUCKET_BITS(15)) front (
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .key_valid      (key_valid_in),
        .key_ready      (key_ready_out),
        .key_data       (key_data_in),
        .end_valid      (end_valid_in),
        .end_ready      (end_ready_out),
        .end_data       (end_data_in),
        .answer_valid   (answer_valid_out),
        .answer_ready   (answer_ready_in),
        .answer_data    (answer_data_out),
        .request_valid  (request_valid_out),
        .request_ready  (request_ready_in),
        .request_data   (request_data_out),
        .response_valid (response_valid_in),
        .response_ready (response_ready_out),
        .response_data  (response_data_in),
        .bank_down      (bank_down_in),
        .now            (now_in),
        .theta          (theta_in),
        .sweep_start    (sweep_start_in),
        .sweep_done     (sweep_done_out),
        .flow_end_valid (flow_end_valid_out),
        .flow_end_taken (flow_end_taken_in),
        .flow_end_data  (flow_end_data_out),
        .events         (events_out));

    // Outputs
    always @(posedge core_clk) begin
        key_ready      <= key_ready_out;
        end_ready      <= end_ready_out;
        answer_valid   <= answer_valid_out;
        answer_data    <= answer_data_out;
        request_valid  <= request_valid_out;
        request_data   <= request_data_out;
        response_ready <= response_ready_out;
        sweep_done     <= sweep_done_out;
        flow_end_valid <= flow_end_valid_out;
        flow_end_data  <= flow_end_data_out;
        events         <= events_out;
    end

endmodule
