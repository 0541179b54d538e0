// ----------------------------------------------------------------------------
// tile_scale_minimum.sv
// Pipelined best-candidate tree of one scale
// ----------------------------------------------------------------------------

module tile_scale_minimum #(
    parameter int CANDIDATE_COLUMNS = 7
) (
    input  logic                                clk,
    input  logic                                rst_n,
    input  logic                                scan_en,
    input  logic                                flush,
    input  logic [1:0]                          tile_id,

    // final distances of one pass, and the pass of the next cycle's distances
    input  logic                                next_pass,
    input  logic                                in_valid,
    input  logic                                in_pass,
    input  logic [1:0]                          in_scale,
    input  logic [7*CANDIDATE_COLUMNS-1:0][6:0] distances,

    // best of the scale, {distance, |dx| + |dy|, dy + 3, dx + 3} in sensor
    // orientation
    output logic                                best_valid,
    output logic [15:0]                         best_key,
    output logic [1:0]                          best_scale
);

    localparam int CANDIDATES = 7 * CANDIDATE_COLUMNS;
    localparam int PASSES     = (7 + CANDIDATE_COLUMNS - 1) / CANDIDATE_COLUMNS;
    localparam int LEVELS     = $clog2(CANDIDATES);
    localparam int LEAVES     = 1 << LEVELS;
    localparam int STAGES     = LEVELS - 1;

    // ------------------------------------------------------------------------
    // Candidate order
    // ------------------------------------------------------------------------

    function automatic logic [15:0] better(input logic [15:0] first, input logic [15:0] second);
        return (second < first) ? second : first;
    endfunction

    // ------------------------------------------------------------------------
    // Stage tags and clocks
    // ------------------------------------------------------------------------

    logic       stage_valid [0:STAGES];
    logic       stage_pass  [0:STAGES];
    logic [1:0] stage_scale [0:STAGES];
    logic       stage_clk   [1:STAGES];

    assign stage_valid[0] = in_valid;
    assign stage_pass[0]  = in_pass;
    assign stage_scale[0] = in_scale;

    for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
        logic       valid_q;
        logic       pass_q;
        logic [1:0] scale_q;

        ofe_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_valid[stage-1]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[stage])
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid_q <= 1'b0;
            end else begin
                valid_q <= stage_valid[stage-1] & ~flush;
            end
        end

        always_ff @(posedge stage_clk[stage]) begin
            pass_q  <= stage_pass[stage-1];
            scale_q <= stage_scale[stage-1];
        end

        assign stage_valid[stage] = valid_q;
        assign stage_pass[stage]  = pass_q;
        assign stage_scale[stage] = scale_q;
    end

    // ------------------------------------------------------------------------
    // Leaves
    // ------------------------------------------------------------------------

    // The order fields of a column change with the pass. They are registered
    // a cycle ahead, so the pass does not fan out into the first compare.
    logic [CANDIDATE_COLUMNS-1:0][2:0] column_sensor_dx;
    logic [CANDIDATE_COLUMNS-1:0][1:0] column_size;
    logic [CANDIDATE_COLUMNS-1:0]      column_idle;

    for (genvar column = 0; column < CANDIDATE_COLUMNS; column++) begin : g_column
        localparam int FIRST_DX  = column - 3;
        localparam int SECOND_DX = CANDIDATE_COLUMNS + column - 3;

        logic [2:0] first_sensor_dx;

        assign first_sensor_dx = tile_id[0] ? 3'(3 - FIRST_DX) : 3'(FIRST_DX + 3);

        if (PASSES == 1) begin : g_fixed
            assign column_sensor_dx[column] = first_sensor_dx;
            assign column_size[column]      = 2'(FIRST_DX < 0 ? -FIRST_DX : FIRST_DX);
            assign column_idle[column]      = 1'b0;
        end else begin : g_passes
            logic [2:0] second_sensor_dx;

            assign second_sensor_dx = tile_id[0] ? 3'(3 - SECOND_DX) : 3'(SECOND_DX + 3);

            always_ff @(posedge clk) begin
                if (next_pass) begin
                    column_sensor_dx[column] <= second_sensor_dx;
                    column_size[column]      <= 2'(SECOND_DX < 0 ? -SECOND_DX : SECOND_DX);
                    column_idle[column]      <= SECOND_DX > 3;
                end else begin
                    column_sensor_dx[column] <= first_sensor_dx;
                    column_size[column]      <= 2'(FIRST_DX < 0 ? -FIRST_DX : FIRST_DX);
                    column_idle[column]      <= 1'b0;
                end
            end
        end
    end

    if (PASSES == 1) begin : g_one_pass
        logic unused_next_pass;

        assign unused_next_pass = next_pass;
    end

    // An idle candidate scores 127, above any real distance.
    logic [LEAVES-1:0][15:0] leaf_key;

    for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
        if (leaf < CANDIDATES) begin : g_candidate
            localparam int ROW    = leaf / CANDIDATE_COLUMNS;
            localparam int COLUMN = leaf % CANDIDATE_COLUMNS;
            localparam int DY     = ROW - 3;

            logic [6:0] distance;
            logic [2:0] manhattan;
            logic [2:0] sensor_dy;

            assign distance  = distances[leaf] | {7{column_idle[COLUMN]}};
            assign manhattan = 3'(column_size[COLUMN]) + 3'(DY < 0 ? -DY : DY);
            assign sensor_dy = tile_id[1] ? 3'(3 - DY) : 3'(DY + 3);

            assign leaf_key[leaf] = {distance, manhattan, sensor_dy, column_sensor_dx[COLUMN]};
        end else begin : g_pad
            assign leaf_key[leaf] = '1;
        end
    end

    // ------------------------------------------------------------------------
    // Compare tree
    // ------------------------------------------------------------------------

    // The first two levels share a stage, because the order fields of a leaf
    // pair differ in few bits. Every further level has its own register.
    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
        localparam int COUNT = LEAVES >> level;
        localparam int STAGE = level - 1;

        logic [COUNT-1:0][15:0] key;
        logic [COUNT-1:0][15:0] winner;

        for (genvar index = 0; index < COUNT; index++) begin : g_node
            if (level == 1) begin : g_first
                assign winner[index] = better(leaf_key[2*index], leaf_key[2*index+1]);
            end else begin : g_next
                assign winner[index] = better(g_level[level-1].key[2*index],
                                              g_level[level-1].key[2*index+1]);
            end
        end

        if (level > 1) begin : g_register
            always_ff @(posedge stage_clk[STAGE]) begin
                key <= winner;
            end
        end else begin : g_direct
            assign key = winner;
        end
    end

    logic [15:0] tree_key;

    assign tree_key = g_level[LEVELS].key[0];

    // ------------------------------------------------------------------------
    // Passes of one scale
    // ------------------------------------------------------------------------

    if (PASSES == 1) begin : g_single
        assign best_key = tree_key;
    end else begin : g_running
        logic        first_clk;
        logic [15:0] first_key;

        ofe_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_valid[STAGES] & ~stage_pass[STAGES]),
            .test_enable (scan_en),
            .gated_clk   (first_clk)
        );

        always_ff @(posedge first_clk) begin
            first_key <= tree_key;
        end

        assign best_key = better(first_key, tree_key);
    end

    assign best_valid = stage_valid[STAGES] & (32'(stage_pass[STAGES]) == PASSES - 1);
    assign best_scale = stage_scale[STAGES];

endmodule
