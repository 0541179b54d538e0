// ----------------------------------------------------------------------------
// count_miter.sv
// Set-pixel count of the engine against its mutant
// ----------------------------------------------------------------------------

module count_miter #(
    parameter bit CHECK_EVERY_CYCLE = 1'b0,
    parameter bit RESTART_SUM       = 1'b1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [1:0]       tile_id,
    input  logic [6:0]       cfg_min_set,
    input  logic [6:0]       cfg_max_set,
    input  logic [6:0]       cfg_max_distance,
    input  logic             start,
    input  logic [7:0]       start_u,
    input  logic [7:0]       start_v,
    input  logic             start_polarity,
    input  logic [13:0]      start_timestamp,
    input  logic [2:0]       start_sequence,
    input  logic [1:0]       accumulating_index,
    input  logic             rotate,
    input  logic             previous_write_pending,
    input  logic [2:0][63:0] capture_data,
    input  logic             result_ready
);

    // ------------------------------------------------------------------------
    // Engine as designed
    // ------------------------------------------------------------------------

    logic             idle;
    logic [2:0]       read_enable;
    logic [2:0][8:0]  read_address;
    logic             result_valid;
    logic [47:0]      result_word;
    logic [4:0]       result_distance;
    logic             unqualified;
    logic             abandoned;
    logic [8:0]       block_row;
    logic             count_valid;
    logic             count_first;
    logic             count_last;
    logic [6:0]       set_count;
    logic             scale_valid;

    proof_match_engine #(
        .CANDIDATE_COLUMNS (4)
    ) u_engine (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (1'b0),
        .tile_id                (tile_id),
        .cfg_min_set            (cfg_min_set),
        .cfg_max_set            (cfg_max_set),
        .cfg_max_distance       (cfg_max_distance),
        .start                  (start),
        .start_u                (start_u),
        .start_v                (start_v),
        .start_polarity         (start_polarity),
        .start_timestamp        (start_timestamp),
        .start_sequence         (start_sequence),
        .idle                   (idle),
        .accumulating_index     (accumulating_index),
        .rotate                 (rotate),
        .previous_write_pending (previous_write_pending),
        .read_enable            (read_enable),
        .read_address           (read_address),
        .capture_data           (capture_data),
        .result_valid           (result_valid),
        .result_word            (result_word),
        .result_distance        (result_distance),
        .result_ready           (result_ready),
        .unqualified            (unqualified),
        .abandoned              (abandoned),
        .probe_block_row        (block_row),
        .probe_count_valid      (count_valid),
        .probe_count_first      (count_first),
        .probe_count_last       (count_last),
        .probe_set_count        (set_count),
        .probe_scale_valid      (scale_valid)
    );

    // ------------------------------------------------------------------------
    // Mutant count path
    // ------------------------------------------------------------------------

    // The fetcher's count path with ~flush dropped from sum_valid. The
    // engine's flush is its rotate input.
    logic       count_clk;
    logic       sum_clk;
    logic       sum_valid;
    logic       sum_first;
    logic       sum_last;
    logic       count_done;
    logic [6:0] count;
    logic [6:0] mutant_set_count;

    ofe_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_valid),
        .test_enable (1'b0),
        .gated_clk   (count_clk)
    );

    ofe_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (1'b0),
        .gated_clk   (sum_clk)
    );

    tile_hamming_cell u_count (
        .count_clk  (count_clk),
        .sum_clk    (sum_clk),
        .block_row  (block_row),
        .window_row (9'd0),
        .sum_first  (sum_first & RESTART_SUM),
        .distance   (count)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid        <= 1'b0;
            sum_first        <= 1'b0;
            sum_last         <= 1'b0;
            count_done       <= 1'b0;
            mutant_set_count <= '0;
        end else begin
            sum_valid  <= count_valid;
            sum_first  <= count_first;
            sum_last   <= count_last;
            count_done <= sum_valid & sum_last & ~rotate;
            if (count_done) begin
                mutant_set_count <= count;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    // Every trace starts in reset.
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // The selector reads set_count only with a valid scale, so the counts
    // must agree there and may differ elsewhere.
    always_comb begin
        if (!started) assume (!rst_n);
        if (scale_valid || CHECK_EVERY_CYCLE) assert (set_count == mutant_set_count);
    end

endmodule
