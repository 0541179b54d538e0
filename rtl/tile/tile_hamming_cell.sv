// ----------------------------------------------------------------------------
// tile_hamming_cell.sv
// One displacement cell, row distance and accumulator
// ----------------------------------------------------------------------------

module tile_hamming_cell (
    input  logic       count_clk,
    input  logic       sum_clk,
    input  logic [8:0] block_row,
    input  logic [8:0] window_row,
    input  logic       sum_first,
    output logic [6:0] distance
);

    // ------------------------------------------------------------------------
    // Row mismatch count
    // ------------------------------------------------------------------------

    logic [8:0] mismatch;
    logic [3:0] row_count;
    logic [3:0] row_count_q;

    assign mismatch = block_row ^ window_row;

    always_comb begin
        row_count = '0;
        for (int i = 0; i < 9; i++) begin
            row_count = row_count + 4'(mismatch[i]);
        end
    end

    always_ff @(posedge count_clk) begin
        row_count_q <= row_count;
    end

    // ------------------------------------------------------------------------
    // Accumulate over the block rows
    // ------------------------------------------------------------------------

    always_ff @(posedge sum_clk) begin
        if (sum_first) begin
            distance <= 7'(row_count_q);
        end else begin
            distance <= distance + 7'(row_count_q);
        end
    end

endmodule
