// ----------------------------------------------------------------------------
// tile_match_engine.sv
// Block match engine, sequencing and result handshake
// ----------------------------------------------------------------------------

module tile_match_engine #(
    parameter int CANDIDATE_COLUMNS = 7
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [1:0]       tile_id,
    input  logic [6:0]       cfg_min_set,
    input  logic [6:0]       cfg_max_set,
    input  logic [6:0]       cfg_max_distance,

    // match start
    input  logic             start,
    input  logic [7:0]       start_u,
    input  logic [7:0]       start_v,
    input  logic             start_polarity,
    input  logic [13:0]      start_timestamp,
    input  logic [2:0]       start_sequence,
    output logic             idle,

    // slice roles
    input  logic [1:0]       accumulating_index,
    input  logic             rotate,
    input  logic             previous_write_pending,

    // macro reads
    output logic [2:0]       read_enable,
    output logic [2:0][8:0]  read_address,
    input  logic [2:0][63:0] capture_data,

    // result
    output logic             result_valid,
    output logic [47:0]      result_word,
    output logic [4:0]       result_distance,
    input  logic             result_ready,
    output logic             unqualified,
    output logic             abandoned
);

    localparam int PASSES     = (7 + CANDIDATE_COLUMNS - 1) / CANDIDATE_COLUMNS;
    localparam int SCALE_ROWS = 9 * PASSES;

    // ------------------------------------------------------------------------
    // Match state and abandon
    // ------------------------------------------------------------------------

    // A word that moves or a drop in the cycle of a rotation ends the match
    // normally, so the match is counted once.
    logic busy;
    logic ending;
    logic flush;

    assign flush     = rotate;
    assign ending    = unqualified | (result_valid & result_ready);
    assign abandoned = rotate & (start | (busy & ~ending));
    assign idle      = ~busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (rotate) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (ending) begin
            busy <= 1'b0;
        end
    end

    logic [7:0]  event_u;
    logic [7:0]  event_v;
    logic        event_polarity;
    logic [13:0] event_timestamp;
    logic [2:0]  event_sequence;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_u         <= '0;
            event_v         <= '0;
            event_polarity  <= 1'b0;
            event_timestamp <= '0;
            event_sequence  <= '0;
        end else if (start) begin
            event_u         <= start_u;
            event_v         <= start_v;
            event_polarity  <= start_polarity;
            event_timestamp <= start_timestamp;
            event_sequence  <= start_sequence;
        end
    end

    // ------------------------------------------------------------------------
    // Scoring sequence
    // ------------------------------------------------------------------------

    // Pass 0 scores block rows 0 to 8 and pass 1 rows 8 down to 0, so the
    // buffers rotate up, hold once, then rotate down.
    logic       score_active;
    logic [4:0] score_row;
    logic [1:0] score_scale;
    logic [1:0] next_scale;
    logic       load_complete;
    logic       transfer;
    logic       scale_end;
    logic       fetch_allow;

    // The first word of a scale reaches the load buffers three cycles after
    // its read is issued, so that read waits until the scale before it is
    // sure to move into the scoring buffers by then.
    assign scale_end   = score_active && (score_row == 5'(SCALE_ROWS - 1));
    assign transfer    = load_complete && (!score_active || scale_end) && !flush;
    assign fetch_allow = !score_active || (score_row >= 5'(SCALE_ROWS - 4));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            score_active <= 1'b0;
            score_row    <= '0;
            score_scale  <= '0;
            next_scale   <= '0;
        end else if (flush || start) begin
            score_active <= 1'b0;
            score_row    <= '0;
            next_scale   <= '0;
        end else if (transfer) begin
            score_active <= 1'b1;
            score_row    <= '0;
            score_scale  <= next_scale;
            next_scale   <= next_scale + 2'd1;
        end else if (score_active) begin
            if (scale_end) begin
                score_active <= 1'b0;
            end else begin
                score_row <= score_row + 5'd1;
            end
        end
    end

    logic row_pass;
    logic row_first;
    logic row_last;
    logic shift_up;
    logic shift_down;

    assign row_pass   = (PASSES > 1) && (score_row >= 5'd9);
    assign row_first  = (score_row == 5'd0) || (score_row == 5'd9);
    assign row_last   = (score_row == 5'd8) || (score_row == 5'd17);
    assign shift_up   = score_active && (score_row < 5'd8);
    assign shift_down = score_active && (score_row >= 5'd9) && (score_row < 5'd17);

    // ------------------------------------------------------------------------
    // Fetcher
    // ------------------------------------------------------------------------

    logic [8:0]       block_row;
    logic [6:0][14:0] window_rows;
    logic [6:0]       set_count;

    tile_block_fetcher u_fetcher (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (scan_en),
        .flush                  (flush),
        .start                  (start),
        .start_u                (start_u),
        .start_v                (start_v),
        .event_u                (event_u),
        .event_v                (event_v),
        .accumulating_index     (accumulating_index),
        .previous_write_pending (previous_write_pending),
        .read_enable            (read_enable),
        .read_address           (read_address),
        .capture_data           (capture_data),
        .fetch_allow            (fetch_allow),
        .load_complete          (load_complete),
        .transfer               (transfer),
        .shift_up               (shift_up),
        .shift_down             (shift_down),
        .block_row              (block_row),
        .window_rows            (window_rows),
        .count_valid            (score_active && !row_pass),
        .count_first            (row_first),
        .count_last             (row_last),
        .set_count              (set_count)
    );

    // ------------------------------------------------------------------------
    // Hamming array
    // ------------------------------------------------------------------------

    logic       sum_valid;
    logic       sum_first;
    logic       sum_last;
    logic       sum_pass;
    logic [1:0] sum_scale;
    logic       final_valid;
    logic       final_pass;
    logic [1:0] final_scale;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid   <= 1'b0;
            sum_first   <= 1'b0;
            sum_last    <= 1'b0;
            sum_pass    <= 1'b0;
            sum_scale   <= '0;
            final_valid <= 1'b0;
            final_pass  <= 1'b0;
            final_scale <= '0;
        end else begin
            sum_valid   <= score_active & ~flush;
            sum_first   <= row_first;
            sum_last    <= row_last;
            sum_pass    <= row_pass;
            sum_scale   <= score_scale;
            final_valid <= sum_valid & sum_last & ~flush;
            final_pass  <= sum_pass;
            final_scale <= sum_scale;
        end
    end

    logic [7*CANDIDATE_COLUMNS-1:0][6:0] distances;

    tile_hamming_array #(
        .CANDIDATE_COLUMNS (CANDIDATE_COLUMNS)
    ) u_array (
        .clk         (clk),
        .scan_en     (scan_en),
        .row_valid   (score_active),
        .row_pass    (row_pass),
        .block_row   (block_row),
        .window_rows (window_rows),
        .sum_valid   (sum_valid),
        .sum_first   (sum_first),
        .distances   (distances)
    );

    // ------------------------------------------------------------------------
    // Scale minimum and selector
    // ------------------------------------------------------------------------

    logic        best_valid;
    logic [15:0] best_key;
    logic [1:0]  best_scale;

    tile_scale_minimum #(
        .CANDIDATE_COLUMNS (CANDIDATE_COLUMNS)
    ) u_minimum (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .flush      (flush),
        .tile_id    (tile_id),
        .next_pass  (sum_pass),
        .in_valid   (final_valid),
        .in_pass    (final_pass),
        .in_scale   (final_scale),
        .distances  (distances),
        .best_valid (best_valid),
        .best_key   (best_key),
        .best_scale (best_scale)
    );

    tile_selector u_selector (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .flush            (flush),
        .start            (start),
        .tile_id          (tile_id),
        .cfg_min_set      (cfg_min_set),
        .cfg_max_set      (cfg_max_set),
        .cfg_max_distance (cfg_max_distance),
        .scale_valid      (best_valid),
        .scale_key        (best_key),
        .scale            (best_scale),
        .set_count        (set_count),
        .event_u          (event_u),
        .event_v          (event_v[6:0]),
        .event_polarity   (event_polarity),
        .event_timestamp  (event_timestamp),
        .event_sequence   (event_sequence),
        .result_valid     (result_valid),
        .result_word      (result_word),
        .result_distance  (result_distance),
        .result_ready     (result_ready),
        .unqualified      (unqualified)
    );

endmodule
