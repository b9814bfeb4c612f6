// ============================================================================
// flow_control.v  Port sequencers, bank fronts and their switches
// ============================================================================

module flow_control #(
    parameter PORTS       = 6,
    parameter BUCKET_BITS = 15,
    parameter VARIANT     = 0
) (
    input  wire                  core_clk,
    input  wire                  core_reset,
    input  wire [PORTS-1:0]      key_valid,
    output wire [PORTS-1:0]      key_ready,
    input  wire [PORTS*178-1:0]  key_data,
    input  wire [PORTS-1:0]      window_valid,
    output wire [PORTS-1:0]      window_ready,
    input  wire [PORTS*286-1:0]  window_data,
    input  wire [PORTS-1:0]      tail_valid,
    output wire [PORTS-1:0]      tail_ready,
    input  wire [PORTS*27-1:0]   tail_data,
    input  wire [PORTS-1:0]      port_down,
    input  wire [PORTS*16-1:0]   drop_count,
    output wire [1:0]            request_valid,
    input  wire [1:0]            request_ready,
    output wire [2*85-1:0]       request_data,
    input  wire [1:0]            response_valid,
    output wire [1:0]            response_ready,
    input  wire [2*87-1:0]       response_data,
    input  wire [1:0]            bank_down,
    output wire                  compare_valid,
    input  wire                  compare_ready,
    output wire [255:0]          compare_window,
    output wire [7:0]            compare_tag,
    input  wire                  result_valid,
    input  wire [7:0]            result_tag,
    input  wire                  result_match,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [6:0]            result_slot,       // not needed here
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]            result_app,
    output wire                  verdict_valid,
    output wire [2:0]            verdict_port,
    output wire [7:0]            verdict_seq,
    output wire [1:0]            verdict_class,
    output wire [7:0]            verdict_app,
    output wire                  stat_valid,
    input  wire                  stat_ready,
    output wire [2:0]            stat_port,
    output wire [7:0]            stat_app,
    output wire [15:0]           stat_bytes,
    output wire                  record_valid,
    input  wire                  record_ready,
    output wire [31:0]           record_data,
    output wire                  record_last,
    input  wire                  bus_select,
    input  wire                  bus_write,
    input  wire [15:0]           bus_address,
    input  wire [31:0]           bus_write_data,
    output wire                  bus_ready,
    output wire [31:0]           bus_read_data
);

    genvar port;

    // ------------------------------------------------------------------------
    // Links between the units
    // ------------------------------------------------------------------------

    // Sequencer offers
    wire [PORTS-1:0]      lookup_valid;
    wire [PORTS-1:0]      lookup_taken;
    wire [PORTS*61-1:0]   lookup_data;
    wire [PORTS-1:0]      end_valid;
    wire [PORTS-1:0]      end_taken;
    wire [PORTS*29-1:0]   end_data;
    wire [PORTS-1:0]      window_offer_valid;
    wire [PORTS-1:0]      window_offer_taken;
    wire [PORTS*264-1:0]  window_offer_data;
    wire [PORTS-1:0]      verdict_offer_valid;
    wire [PORTS-1:0]      verdict_offer_taken;
    wire [PORTS*21-1:0]   verdict_offer_data;
    wire [PORTS-1:0]      stat_offer_valid;
    wire [PORTS-1:0]      stat_offer_taken;
    wire [PORTS*27-1:0]   stat_offer_data;
    wire [PORTS-1:0]      port_record_valid;
    wire [PORTS-1:0]      port_record_ready;
    wire [PORTS*32-1:0]   port_record_data;
    wire [PORTS-1:0]      port_record_last;
    wire [PORTS*7-1:0]    sequencer_events;
    wire [PORTS*37-1:0]   counter_steps;

    // Answers, sequencer order (bank b of port p at 2p + b)
    wire [PORTS*2-1:0]    answer_valid;
    wire [PORTS*2-1:0]    answer_ready;
    wire [PORTS*54-1:0]   answer_data;

    // Answers, front order (port p of bank b at 6b + p)
    wire [11:0]           front_answer_valid;
    wire [11:0]           front_answer_ready;
    wire [2*162-1:0]      front_answer_data;

    // Keys and ends into the fronts
    wire [1:0]            front_key_valid;
    wire [1:0]            front_key_ready;
    wire [2*60-1:0]       front_key_data;
    wire [1:0]            front_end_valid;
    wire [1:0]            front_end_ready;
    wire [2*28-1:0]       front_end_data;

    // Front outputs
    wire [1:0]            flow_end_offer_valid;
    wire [1:0]            flow_end_offer_taken;
    wire [2*66-1:0]       flow_end_offer_data;
    wire [1:0]            sweep_done;
    wire [2*20-1:0]       front_events;

    // Broadcasts
    wire                  broadcast_valid;
    wire [7:0]            broadcast_tag;
    wire                  broadcast_match;
    wire [7:0]            broadcast_app;
    wire [7:0]            now;
    wire [7:0]            theta;
    wire                  sweep_start;
    wire [31:0]           tick_period;
    wire                  tick_period_written;

    // ------------------------------------------------------------------------
    // Port sequencers
    // ------------------------------------------------------------------------

    generate
        for (port = 0; port < PORTS; port = port + 1) begin : sequencer
            port_sequencer #(
                .PORT        (port),
                .VARIANT     (VARIANT),
                .BUCKET_BITS (BUCKET_BITS)
            ) unit (
                .core_clk         (core_clk),
                .core_reset       (core_reset),
                .key_valid        (key_valid[port]),
                .key_ready        (key_ready[port]),
                .key_data         (key_data[178*port +: 178]),
                .window_valid     (window_valid[port]),
                .window_ready     (window_ready[port]),
                .window_data      (window_data[286*port +: 286]),
                .tail_valid       (tail_valid[port]),
                .tail_ready       (tail_ready[port]),
                .tail_data        (tail_data[27*port +: 27]),
                .port_down        (port_down[port]),
                .drop_count       (drop_count[16*port +: 16]),
                .lookup_valid     (lookup_valid[port]),
                .lookup_taken     (lookup_taken[port]),
                .lookup_data      (lookup_data[61*port +: 61]),
                .end_valid        (end_valid[port]),
                .end_taken        (end_taken[port]),
                .end_data         (end_data[29*port +: 29]),
                .answer_valid     (answer_valid[2*port +: 2]),
                .answer_ready     (answer_ready[2*port +: 2]),
                .answer_data      (answer_data[54*port +: 54]),
                .compare_valid    (window_offer_valid[port]),
                .compare_taken    (window_offer_taken[port]),
                .compare_data     (window_offer_data[264*port +: 264]),
                .result_valid     (broadcast_valid),
                .result_tag       (broadcast_tag),
                .result_match     (broadcast_match),
                .result_app       (broadcast_app),
                .verdict_valid    (verdict_offer_valid[port]),
                .verdict_taken    (verdict_offer_taken[port]),
                .verdict_data     (verdict_offer_data[21*port +: 21]),
                .stat_valid       (stat_offer_valid[port]),
                .stat_taken       (stat_offer_taken[port]),
                .stat_data        (stat_offer_data[27*port +: 27]),
                .record_valid     (port_record_valid[port]),
                .record_ready     (port_record_ready[port]),
                .record_data      (port_record_data[32*port +: 32]),
                .record_last      (port_record_last[port]),
                .events           (sequencer_events[7*port +: 7]),
                .counter_steps    (counter_steps[37*port +: 37]));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Answer wiring
    // ------------------------------------------------------------------------

    // A bank front has six answer registers, so answers of missing ports
    // are never taken.
    generate
        for (port = 0; port < 6; port = port + 1) begin : answers
            if (port < PORTS) begin : used
                assign answer_valid[2*port]            = front_answer_valid[port];
                assign answer_valid[2*port + 1]        = front_answer_valid[6 + port];
                assign answer_data[54*port +: 27]      = front_answer_data[27*port +: 27];
                assign answer_data[54*port + 27 +: 27] = front_answer_data[162 + 27*port +: 27];
                assign front_answer_ready[port]        = answer_ready[2*port];
                assign front_answer_ready[6 + port]    = answer_ready[2*port + 1];
            end else begin : missing
                assign front_answer_ready[port]        = 1'b0;
                assign front_answer_ready[6 + port]    = 1'b0;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Bank fronts
    // ------------------------------------------------------------------------

    bank_front #(
        .BANK        (0),
        .BUCKET_BITS (BUCKET_BITS)
    ) front_a (
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .key_valid      (front_key_valid[0]),
        .key_ready      (front_key_ready[0]),
        .key_data       (front_key_data[59:0]),
        .end_valid      (front_end_valid[0]),
        .end_ready      (front_end_ready[0]),
        .end_data       (front_end_data[27:0]),
        .answer_valid   (front_answer_valid[5:0]),
        .answer_ready   (front_answer_ready[5:0]),
        .answer_data    (front_answer_data[161:0]),
        .request_valid  (request_valid[0]),
        .request_ready  (request_ready[0]),
        .request_data   (request_data[84:0]),
        .response_valid (response_valid[0]),
        .response_ready (response_ready[0]),
        .response_data  (response_data[86:0]),
        .bank_down      (bank_down[0]),
        .now            (now),
        .theta          (theta),
        .sweep_start    (sweep_start),
        .sweep_done     (sweep_done[0]),
        .flow_end_valid (flow_end_offer_valid[0]),
        .flow_end_taken (flow_end_offer_taken[0]),
        .flow_end_data  (flow_end_offer_data[65:0]),
        .events         (front_events[19:0]));

    bank_front #(
        .BANK        (1),
        .BUCKET_BITS (BUCKET_BITS)
    ) front_b (
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .key_valid      (front_key_valid[1]),
        .key_ready      (front_key_ready[1]),
        .key_data       (front_key_data[119:60]),
        .end_valid      (front_end_valid[1]),
        .end_ready      (front_end_ready[1]),
        .end_data       (front_end_data[55:28]),
        .answer_valid   (front_answer_valid[11:6]),
        .answer_ready   (front_answer_ready[11:6]),
        .answer_data    (front_answer_data[323:162]),
        .request_valid  (request_valid[1]),
        .request_ready  (request_ready[1]),
        .request_data   (request_data[169:85]),
        .response_valid (response_valid[1]),
        .response_ready (response_ready[1]),
        .response_data  (response_data[173:87]),
        .bank_down      (bank_down[1]),
        .now            (now),
        .theta          (theta),
        .sweep_start    (sweep_start),
        .sweep_done     (sweep_done[1]),
        .flow_end_valid (flow_end_offer_valid[1]),
        .flow_end_taken (flow_end_offer_taken[1]),
        .flow_end_data  (flow_end_offer_data[131:66]),
        .events         (front_events[39:20]));

    // ------------------------------------------------------------------------
    // Switches and merges
    // ------------------------------------------------------------------------

    request_switch #(
        .PORTS (PORTS)
    ) requests (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .lookup_valid    (lookup_valid),
        .lookup_taken    (lookup_taken),
        .lookup_data     (lookup_data),
        .end_valid       (end_valid),
        .end_taken       (end_taken),
        .end_data        (end_data),
        .key_valid       (front_key_valid),
        .key_ready       (front_key_ready),
        .key_data        (front_key_data),
        .front_end_valid (front_end_valid),
        .front_end_ready (front_end_ready),
        .front_end_data  (front_end_data));

    classifier_switch #(
        .PORTS (PORTS)
    ) classifier (
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .compare_valid      (window_offer_valid),
        .compare_taken      (window_offer_taken),
        .compare_data       (window_offer_data),
        .window_valid       (compare_valid),
        .window_ready       (compare_ready),
        .window_data        (compare_window),
        .window_tag         (compare_tag),
        .array_result_valid (result_valid),
        .array_result_tag   (result_tag),
        .array_result_match (result_match),
        .array_result_app   (result_app),
        .result_valid       (broadcast_valid),
        .result_tag         (broadcast_tag),
        .result_match       (broadcast_match),
        .result_app         (broadcast_app));

    verdict_merge #(
        .PORTS (PORTS)
    ) merge (
        .core_clk               (core_clk),
        .core_reset             (core_reset),
        .verdict_offer_valid    (verdict_offer_valid),
        .verdict_offer_taken    (verdict_offer_taken),
        .verdict_offer_data     (verdict_offer_data),
        .stat_offer_valid       (stat_offer_valid),
        .stat_offer_taken       (stat_offer_taken),
        .stat_offer_data        (stat_offer_data),
        .port_record_valid      (port_record_valid),
        .port_record_ready      (port_record_ready),
        .port_record_data       (port_record_data),
        .port_record_last       (port_record_last),
        .flow_end_offer_valid   (flow_end_offer_valid),
        .flow_end_offer_taken   (flow_end_offer_taken),
        .flow_end_offer_data    (flow_end_offer_data),
        .verdict_valid          (verdict_valid),
        .verdict_port           (verdict_port),
        .verdict_seq            (verdict_seq),
        .verdict_class          (verdict_class),
        .verdict_app            (verdict_app),
        .stat_valid             (stat_valid),
        .stat_ready             (stat_ready),
        .stat_port              (stat_port),
        .stat_app               (stat_app),
        .stat_bytes             (stat_bytes),
        .record_valid           (record_valid),
        .record_ready           (record_ready),
        .record_data            (record_data),
        .record_last            (record_last));

    // ------------------------------------------------------------------------
    // Ticks and registers
    // ------------------------------------------------------------------------

    tick_control ticks (
        .core_clk            (core_clk),
        .core_reset          (core_reset),
        .tick_period         (tick_period),
        .tick_period_written (tick_period_written),
        .bank_down           (bank_down),
        .sweep_done          (sweep_done),
        .now                 (now),
        .sweep_start         (sweep_start));

    flow_registers #(
        .PORTS (PORTS)
    ) registers (
        .core_clk            (core_clk),
        .core_reset          (core_reset),
        .sequencer_events    (sequencer_events),
        .front_events        (front_events),
        .tick                (sweep_start),
        .counter_steps       (counter_steps),
        .now                 (now),
        .theta               (theta),
        .tick_period         (tick_period),
        .tick_period_written (tick_period_written),
        .bus_select          (bus_select),
        .bus_write           (bus_write),
        .bus_address         (bus_address),
        .bus_write_data      (bus_write_data),
        .bus_ready           (bus_ready),
        .bus_read_data       (bus_read_data));

endmodule
