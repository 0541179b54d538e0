// ----------------------------------------------------------------------------
// tile_selector.sv
// Scale qualification, finest scale and flow word
// ----------------------------------------------------------------------------

module tile_selector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        flush,
    input  logic        start,
    input  logic [1:0]  tile_id,
    input  logic [6:0]  cfg_min_set,
    input  logic [6:0]  cfg_max_set,
    input  logic [6:0]  cfg_max_distance,

    // best candidate of each scale, in scale order
    input  logic        scale_valid,
    input  logic [15:0] scale_key,
    input  logic [1:0]  scale,
    input  logic [6:0]  set_count,

    // event
    input  logic [7:0]  event_u,
    input  logic [6:0]  event_v,
    input  logic        event_polarity,
    input  logic [13:0] event_timestamp,
    input  logic [2:0]  event_sequence,

    // result
    output logic        result_valid,
    output logic [47:0] result_word,
    output logic [4:0]  result_distance,
    input  logic        result_ready,
    output logic        unqualified
);

    // ------------------------------------------------------------------------
    // Qualification
    // ------------------------------------------------------------------------

    logic [6:0] best_distance;
    logic       count_in_range;
    logic       distance_in_range;
    logic       count_covers;

    assign best_distance     = scale_key[15:9];
    assign count_in_range    = (set_count >= cfg_min_set) & (set_count <= cfg_max_set);
    assign distance_in_range = best_distance <= cfg_max_distance;
    assign count_covers      = {best_distance, 1'b0} <= {1'b0, set_count};

    // ------------------------------------------------------------------------
    // Finest qualifying scale
    // ------------------------------------------------------------------------

    logic found;
    logic take;
    logic last_scale;

    assign take       = scale_valid & count_in_range & distance_in_range & count_covers & ~found;
    assign last_scale = scale_valid & (scale == 2'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found        <= 1'b0;
            result_valid <= 1'b0;
            unqualified  <= 1'b0;
        end else begin
            unqualified <= 1'b0;
            if (flush || start) begin
                found        <= 1'b0;
                result_valid <= 1'b0;
            end else begin
                if (take) begin
                    found <= 1'b1;
                end
                if (last_scale) begin
                    result_valid <= found | take;
                    unqualified  <= ~(found | take);
                end else if (result_ready) begin
                    result_valid <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Flow word
    // ------------------------------------------------------------------------

    // The key holds dx + 3 and dy + 3 in sensor orientation. The word holds
    // them in the tile's own orientation.
    logic [2:0] sensor_dx;
    logic [2:0] sensor_dy;
    logic [2:0] local_dx;
    logic [2:0] local_dy;
    logic [2:0] manhattan;
    logic       word_clk;

    assign sensor_dx = scale_key[2:0] - 3'd3;
    assign sensor_dy = scale_key[5:3] - 3'd3;
    assign local_dx  = tile_id[0] ? -sensor_dx : sensor_dx;
    assign local_dy  = tile_id[1] ? -sensor_dy : sensor_dy;
    assign manhattan = scale_key[8:6];

    ofe_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        result_word     <= {event_u, event_v, local_dx, local_dy, scale,
                            scale_key[15:9], event_polarity, event_timestamp,
                            event_sequence};
        result_distance <= 5'(manhattan) << scale;
    end

endmodule
