// ----------------------------------------------------------------------------
// tile_hamming_array.sv
// Seven rows of displacement cells, one pass
// ----------------------------------------------------------------------------

module tile_hamming_array #(
    parameter int CANDIDATE_COLUMNS = 7
) (
    input  logic                                          clk,
    input  logic                                          scan_en,

    // block row in scoring, window rows j' to j' + 6
    input  logic                                          row_valid,
    input  logic                                          row_pass,
    input  logic [8:0]                                    block_row,
    input  logic [6:0][14:0]                              window_rows,

    // accumulate stage
    input  logic                                          sum_valid,
    input  logic                                          sum_first,

    // cell (dy + 3, column) at index (dy + 3) x CANDIDATE_COLUMNS + column
    output logic [7*CANDIDATE_COLUMNS-1:0][6:0]           distances
);

    // ------------------------------------------------------------------------
    // Stage clocks
    // ------------------------------------------------------------------------

    logic count_clk;
    logic sum_clk;

    ofe_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (row_valid),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    ofe_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    // ------------------------------------------------------------------------
    // Cells
    // ------------------------------------------------------------------------

    // Row dy compares window row j' + 3 - dy. In the second pass column k
    // scores dx = C + k - 3, so the window rows move C pixels along.
    localparam int LOW = 7 - CANDIDATE_COLUMNS;

    for (genvar row = 0; row < 7; row++) begin : g_row
        logic [14:LOW] window_row;

        for (genvar pixel = LOW; pixel < 15; pixel++) begin : g_pixel
            if (pixel >= CANDIDATE_COLUMNS) begin : g_shifted
                assign window_row[pixel] = row_pass ? window_rows[6-row][pixel-CANDIDATE_COLUMNS]
                                                    : window_rows[6-row][pixel];
            end else begin : g_edge
                assign window_row[pixel] = !row_pass && window_rows[6-row][pixel];
            end
        end

        for (genvar column = 0; column < CANDIDATE_COLUMNS; column++) begin : g_column
            tile_hamming_cell u_cell (
                .count_clk  (count_clk),
                .sum_clk    (sum_clk),
                .block_row  (block_row),
                .window_row (window_row[6-column +: 9]),
                .sum_first  (sum_first),
                .distance   (distances[row*CANDIDATE_COLUMNS+column])
            );
        end
    end

endmodule
