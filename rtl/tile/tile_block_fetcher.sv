// ----------------------------------------------------------------------------
// tile_block_fetcher.sv
// Block and window fetch, alignment and buffers
// ----------------------------------------------------------------------------

module tile_block_fetcher (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              flush,

    // event
    input  logic              start,
    input  logic [7:0]        start_u,
    input  logic [7:0]        start_v,
    input  logic [7:0]        event_u,
    input  logic [7:0]        event_v,

    // slice roles and macro reads
    input  logic [1:0]        accumulating_index,
    input  logic              previous_write_pending,
    output logic [2:0]        read_enable,
    output logic [2:0][8:0]   read_address,
    input  logic [2:0][63:0]  capture_data,

    // scale hand-over to scoring
    input  logic              fetch_allow,
    output logic              load_complete,
    input  logic              transfer,

    // scoring buffers
    input  logic              shift_up,
    input  logic              shift_down,
    output logic [8:0]        block_row,
    output logic [6:0][14:0]  window_rows,

    // set pixels of the block, counted in the first pass
    input  logic              count_valid,
    input  logic              count_first,
    input  logic              count_last,
    output logic [6:0]        set_count
);

    // ------------------------------------------------------------------------
    // Slice map
    // ------------------------------------------------------------------------

    function automatic logic [4:0] scale_columns(input logic [1:0] scale);
        case (scale)
            2'd0:    return 5'd21;
            2'd1:    return 5'd11;
            default: return 5'd6;
        endcase
    endfunction

    function automatic logic [4:0] scale_rows(input logic [1:0] scale);
        case (scale)
            2'd0:    return 5'd16;
            2'd1:    return 5'd9;
            default: return 5'd5;
        endcase
    endfunction

    function automatic logic [8:0] scale_base(input logic [1:0] scale);
        case (scale)
            2'd0:    return 9'd0;
            2'd1:    return 9'd336;
            default: return 9'd435;
        endcase
    endfunction

    function automatic logic in_region(input logic signed [5:0] row,
                                       input logic signed [5:0] column,
                                       input logic [1:0]        scale);
        return (row >= 0) && (column >= 0)
            && (row < $signed({1'b0, scale_rows(scale)}))
            && (column < $signed({1'b0, scale_columns(scale)}));
    endfunction

    // Signed word index of the pixel offset places before the coordinate
    function automatic logic signed [5:0] word_index(input logic [7:0] coordinate,
                                                     input logic [3:0] offset);
        logic signed [8:0] pixel;
        pixel = $signed({1'b0, coordinate}) - $signed({5'd0, offset});
        return 6'(pixel >>> 3);
    endfunction

    function automatic logic [7:0] at_scale(input logic [7:0] coordinate,
                                            input logic [1:0] scale);
        return coordinate >> scale;
    endfunction

    function automatic logic [2:0] pixel_in_word(input logic [7:0] coordinate,
                                                 input logic [1:0] scale);
        return 3'(coordinate >> scale);
    endfunction

    // ------------------------------------------------------------------------
    // Sequence state
    // ------------------------------------------------------------------------

    // fetch_scale 3 means every scale has been read.
    logic       fetch_active;
    logic       fetch_run;
    logic [1:0] fetch_scale;
    logic [3:0] fetch_step;

    // ------------------------------------------------------------------------
    // Scale parameters, two stages ahead of the reads
    // ------------------------------------------------------------------------

    logic [1:0] param_scale;
    logic       param_request;
    logic [7:0] param_u;
    logic [7:0] param_v;

    // A running scale prepares the next one. The first scale takes the
    // coordinates straight from the start strobe.
    always_comb begin
        if (start) begin
            param_scale = 2'd0;
        end else if (fetch_run) begin
            param_scale = fetch_scale + 2'd1;
        end else begin
            param_scale = fetch_scale;
        end
    end

    assign param_request = (start || (fetch_active && param_scale != 2'd3)) && !flush;
    assign param_u       = at_scale(start ? start_u : event_u, param_scale);
    assign param_v       = at_scale(start ? start_v : event_v, param_scale);

    logic              first_valid;
    logic [1:0]        first_scale;
    logic signed [5:0] first_block_row;
    logic signed [5:0] first_block_column;
    logic signed [5:0] first_window_row;
    logic signed [5:0] first_window_column;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
        end else begin
            first_valid <= param_request;
        end
    end

    always_ff @(posedge clk) begin
        first_scale         <= param_scale;
        first_block_row     <= word_index(param_v, 4'd4);
        first_block_column  <= word_index(param_u, 4'd4);
        first_window_row    <= word_index(param_v, 4'd7);
        first_window_column <= word_index(param_u, 4'd7);
    end

    logic              second_valid;
    logic [1:0]        second_scale;
    logic signed [5:0] second_block_row;
    logic signed [5:0] second_block_column;
    logic signed [5:0] second_window_row;
    logic signed [5:0] second_window_column;
    logic [8:0]        second_block_address;
    logic [8:0]        second_window_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_valid <= 1'b0;
        end else begin
            second_valid <= first_valid & ~flush & ~start;
        end
    end

    // Addresses are kept modulo 512. Only words inside the region are read,
    // and their addresses are exact.
    always_ff @(posedge clk) begin
        second_scale          <= first_scale;
        second_block_row      <= first_block_row;
        second_block_column   <= first_block_column;
        second_window_row     <= first_window_row;
        second_window_column  <= first_window_column;
        second_block_address  <= scale_base(first_scale)
                               + 9'($signed(first_block_row)) * 9'(scale_columns(first_scale))
                               + 9'($signed(first_block_column));
        second_window_address <= scale_base(first_scale)
                               + 9'($signed(first_window_row)) * 9'(scale_columns(first_scale))
                               + 9'($signed(first_window_column));
    end

    // ------------------------------------------------------------------------
    // Read sequence
    // ------------------------------------------------------------------------

    // Step k reads older word (k / 3, k % 3) and, for k < 4, previous word
    // (k / 2, k % 2) of the scale. The first step of a scale may read straight
    // from the parameter registers.
    logic              starting;
    logic              stepping;
    logic [3:0]        step;
    logic              issue;
    logic              last_step;
    logic              previous_step;
    logic [1:0]        older_word_row;
    logic [1:0]        older_word_column;
    logic              previous_word_row;
    logic              previous_word_column;
    logic signed [5:0] older_row;
    logic signed [5:0] older_column;
    logic [8:0]        older_address;
    logic signed [5:0] previous_row;
    logic signed [5:0] previous_column;
    logic [8:0]        previous_address;
    logic signed [5:0] current_older_row;
    logic signed [5:0] current_older_column;
    logic [8:0]        current_older_address;
    logic signed [5:0] current_previous_row;
    logic signed [5:0] current_previous_column;
    logic [8:0]        current_previous_address;
    logic              older_inside;
    logic              previous_inside;

    assign starting = fetch_active && !fetch_run && !start
                   && second_valid && (second_scale == fetch_scale);
    assign stepping = fetch_run || starting;
    assign step     = fetch_run ? fetch_step : 4'd0;

    assign current_older_row        = fetch_run ? older_row        : second_window_row;
    assign current_older_column     = fetch_run ? older_column     : second_window_column;
    assign current_older_address    = fetch_run ? older_address    : second_window_address;
    assign current_previous_row     = fetch_run ? previous_row     : second_block_row;
    assign current_previous_column  = fetch_run ? previous_column  : second_block_column;
    assign current_previous_address = fetch_run ? previous_address : second_block_address;

    assign previous_step        = step < 4'd4;
    assign last_step            = step == 4'd8;
    assign older_word_row       = (step < 4'd3) ? 2'd0 : ((step < 4'd6) ? 2'd1 : 2'd2);
    assign older_word_column    = 2'(step - 4'(older_word_row) * 4'd3);
    assign previous_word_row    = step[1];
    assign previous_word_column = step[0];
    assign older_inside         = in_region(current_older_row, current_older_column, fetch_scale);
    assign previous_inside      = in_region(current_previous_row, current_previous_column, fetch_scale);

    // Hold the previous macro's reads while the writer finishes an event
    // there. The request is registered, so the flag is seen a cycle early.
    // It only rises at a rotation, which flushes the match, so the stall can
    // only delay the first steps of a new match.
    assign issue = stepping && !flush
                && (step != 4'd0 || fetch_allow)
                && !(previous_step && previous_write_pending);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_active <= 1'b0;
            fetch_run    <= 1'b0;
            fetch_scale  <= 2'd0;
            fetch_step   <= 4'd0;
        end else if (flush) begin
            fetch_active <= 1'b0;
            fetch_run    <= 1'b0;
            fetch_scale  <= 2'd0;
            fetch_step   <= 4'd0;
        end else if (start) begin
            fetch_active <= 1'b1;
            fetch_run    <= 1'b0;
            fetch_scale  <= 2'd0;
            fetch_step   <= 4'd0;
        end else if (issue && last_step) begin
            fetch_step  <= 4'd0;
            fetch_scale <= fetch_scale + 2'd1;
            if (fetch_scale == 2'd2) begin
                fetch_active <= 1'b0;
                fetch_run    <= 1'b0;
            end else begin
                fetch_run <= second_valid && (second_scale == fetch_scale + 2'd1);
            end
        end else if (issue) begin
            fetch_run  <= 1'b1;
            fetch_step <= step + 4'd1;
        end else if (starting) begin
            fetch_run  <= 1'b1;
            fetch_step <= 4'd0;
        end
    end

    // Word counters. The first step of a scale always moves one word right.
    logic [8:0] scale_stride;

    assign scale_stride = 9'(scale_columns(fetch_scale));

    always_ff @(posedge clk) begin
        if ((issue && last_step) || (starting && !issue)) begin
            older_row        <= second_window_row;
            older_column     <= second_window_column;
            older_address    <= second_window_address;
            previous_row     <= second_block_row;
            previous_column  <= second_block_column;
            previous_address <= second_block_address;
        end else if (issue && !fetch_run) begin
            older_row        <= second_window_row;
            older_column     <= second_window_column + 6'sd1;
            older_address    <= second_window_address + 9'd1;
            previous_row     <= second_block_row;
            previous_column  <= second_block_column + 6'sd1;
            previous_address <= second_block_address + 9'd1;
        end else if (issue) begin
            if (older_word_column == 2'd2) begin
                older_row     <= older_row + 6'sd1;
                older_column  <= older_column - 6'sd2;
                older_address <= older_address + scale_stride - 9'd2;
            end else begin
                older_column  <= older_column + 6'sd1;
                older_address <= older_address + 9'd1;
            end
            if (previous_word_column) begin
                previous_row     <= previous_row + 6'sd1;
                previous_column  <= previous_column - 6'sd1;
                previous_address <= previous_address + scale_stride - 9'd1;
            end else begin
                previous_column  <= previous_column + 6'sd1;
                previous_address <= previous_address + 9'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Macro requests
    // ------------------------------------------------------------------------

    logic [1:0] older_index;
    logic [1:0] previous_index;

    assign older_index    = (accumulating_index == 2'd2) ? 2'd0 : accumulating_index + 2'd1;
    assign previous_index = (accumulating_index == 2'd0) ? 2'd2 : accumulating_index - 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable  <= '0;
            read_address <= '0;
        end else begin
            for (int macro = 0; macro < 3; macro++) begin
                read_enable[macro] <= issue
                    && (((older_index == 2'(macro)) && older_inside)
                     || ((previous_index == 2'(macro)) && previous_step && previous_inside));
                if (issue) begin
                    read_address[macro] <= (older_index == 2'(macro)) ? current_older_address
                                                                      : current_previous_address;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word tags, aligned with the capture registers
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic       older_valid;
        logic       older_zero;
        logic [1:0] older_row;
        logic [1:0] older_column;
        logic       older_last;
        logic       previous_valid;
        logic       previous_zero;
        logic       previous_row;
        logic       previous_column;
        logic [1:0] scale;
    } word_tag_t;

    word_tag_t request_tag;
    word_tag_t tag [0:2];

    assign request_tag = '{
        older_valid:     issue,
        older_zero:      !older_inside,
        older_row:       older_word_row,
        older_column:    older_word_column,
        older_last:      last_step,
        previous_valid:  issue && previous_step,
        previous_zero:   !previous_inside,
        previous_row:    previous_word_row,
        previous_column: previous_word_column,
        scale:           fetch_scale
    };

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < 3; stage++) begin
                tag[stage] <= '0;
            end
        end else begin
            tag[0] <= request_tag;
            tag[1] <= tag[0];
            tag[2] <= tag[1];
            if (flush) begin
                for (int stage = 0; stage < 3; stage++) begin
                    tag[stage].older_valid    <= 1'b0;
                    tag[stage].previous_valid <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Role multiplexer and alignment
    // ------------------------------------------------------------------------

    // Pixel offsets inside the first word (window u_s - 7, block u_s - 4) and
    // one-hot macro selects are registered beside the capture registers,
    // because they drive every bit of the shifters. The shifted words go
    // straight into the load buffers.
    logic [2:0] tag_u;
    logic [2:0] tag_v;
    logic [2:0] window_offset_u;
    logic [2:0] window_offset_v;
    logic [2:0] block_offset_u;
    logic [2:0] block_offset_v;
    logic [2:0] older_select;
    logic [2:0] previous_select;

    assign tag_u = pixel_in_word(event_u, tag[1].scale);
    assign tag_v = pixel_in_word(event_v, tag[1].scale);

    always_ff @(posedge clk) begin
        window_offset_u <= tag_u + 3'd1;
        window_offset_v <= tag_v + 3'd1;
        block_offset_u  <= tag_u + 3'd4;
        block_offset_v  <= tag_v + 3'd4;
        for (int macro = 0; macro < 3; macro++) begin
            older_select[macro]    <= !tag[1].older_zero && (older_index == 2'(macro));
            previous_select[macro] <= !tag[1].previous_zero && (previous_index == 2'(macro));
        end
    end

    // Aligned bit (j, i) is word bit ((j + offset_v) mod 8, (i + offset_u) mod 8).
    function automatic logic [63:0] align(input logic [63:0] word,
                                          input logic [2:0]  offset_u,
                                          input logic [2:0]  offset_v);
        logic [7:0][7:0] rows;
        logic [7:0][7:0] turned;
        logic [7:0][7:0] aligned;
        rows = word;
        for (int j = 0; j < 8; j++) begin
            turned[j] = 8'({rows[j], rows[j]} >> offset_u);
        end
        for (int j = 0; j < 8; j++) begin
            aligned[j] = turned[3'(j) + offset_v];
        end
        return aligned;
    endfunction

    logic [63:0] older_word;
    logic [63:0] previous_word;

    always_comb begin
        older_word    = '0;
        previous_word = '0;
        for (int macro = 0; macro < 3; macro++) begin
            older_word    = older_word    | (capture_data[macro] & {64{older_select[macro]}});
            previous_word = previous_word | (capture_data[macro] & {64{previous_select[macro]}});
        end
    end

    logic [63:0] older_aligned;
    logic [63:0] previous_aligned;

    assign older_aligned    = align(older_word, window_offset_u, window_offset_v);
    assign previous_aligned = align(previous_word, block_offset_u, block_offset_v);

    // ------------------------------------------------------------------------
    // Load buffers
    // ------------------------------------------------------------------------

    // Window pixel (r, c) is aligned bit (r mod 8, c mod 8) of the older word
    // ((r + offset_v) / 8, (c + offset_u) / 8). Each row has its own clock.
    logic [14:0]       window_load [0:14];
    logic [8:0]        block_load  [0:8];
    logic [14:0]       window_column_hit;
    logic [8:0]        block_column_hit;

    always_comb begin
        for (int c = 0; c < 15; c++) begin
            window_column_hit[c] = tag[2].older_column == 2'((5'(c) + 5'(window_offset_u)) >> 3);
        end
        for (int i = 0; i < 9; i++) begin
            block_column_hit[i] = tag[2].previous_column == 1'((5'(i) + 5'(block_offset_u)) >> 3);
        end
    end

    for (genvar r = 0; r < 15; r++) begin : g_window_row
        logic        row_hit;
        logic        row_clk;
        logic [14:0] row_next;
        logic [14:0] row_q;

        assign row_hit = tag[2].older_valid
                      && (tag[2].older_row == 2'((5'(r) + 5'(window_offset_v)) >> 3));

        for (genvar c = 0; c < 15; c++) begin : g_pixel
            assign row_next[c] = window_column_hit[c] ? older_aligned[(r % 8) * 8 + (c % 8)]
                                                      : row_q[c];
        end

        ofe_clock_gate u_gate (
            .clk         (clk),
            .enable      (row_hit),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_q <= row_next;
        end

        assign window_load[r] = row_q;
    end

    for (genvar j = 0; j < 9; j++) begin : g_block_row
        logic       row_hit;
        logic       row_clk;
        logic [8:0] row_next;
        logic [8:0] row_q;

        assign row_hit = tag[2].previous_valid
                      && (tag[2].previous_row == 1'((5'(j) + 5'(block_offset_v)) >> 3));

        for (genvar i = 0; i < 9; i++) begin : g_pixel
            assign row_next[i] = block_column_hit[i] ? previous_aligned[(j % 8) * 8 + (i % 8)]
                                                     : row_q[i];
        end

        ofe_clock_gate u_gate (
            .clk         (clk),
            .enable      (row_hit),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_q <= row_next;
        end

        assign block_load[j] = row_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_complete <= 1'b0;
        end else if (flush) begin
            load_complete <= 1'b0;
        end else if (tag[2].older_valid && tag[2].older_last) begin
            load_complete <= 1'b1;
        end else if (transfer) begin
            load_complete <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Scoring buffers
    // ------------------------------------------------------------------------

    // Position m holds window row j' + m and block row j' while block row j'
    // is scored. Both rotate up in the first pass and down in the second.
    logic        score_clk;
    logic [14:0] window_score [0:14];
    logic [8:0]  block_score  [0:8];

    ofe_clock_gate u_score_gate (
        .clk         (clk),
        .enable      (transfer | shift_up | shift_down),
        .test_enable (scan_en),
        .gated_clk   (score_clk)
    );

    for (genvar m = 0; m < 15; m++) begin : g_window_score
        logic [14:0] row_q;

        always_ff @(posedge score_clk) begin
            if (transfer) begin
                row_q <= window_load[m];
            end else if (shift_down) begin
                row_q <= window_score[(m+14)%15];
            end else begin
                row_q <= window_score[(m+1)%15];
            end
        end

        assign window_score[m] = row_q;
    end

    for (genvar m = 0; m < 9; m++) begin : g_block_score
        logic [8:0] row_q;

        always_ff @(posedge score_clk) begin
            if (transfer) begin
                row_q <= block_load[m];
            end else if (shift_down) begin
                row_q <= block_score[(m+8)%9];
            end else begin
                row_q <= block_score[(m+1)%9];
            end
        end

        assign block_score[m] = row_q;
    end

    assign block_row = block_score[0];

    for (genvar m = 0; m < 7; m++) begin : g_window_output
        assign window_rows[m] = window_score[m];
    end

    // ------------------------------------------------------------------------
    // Set pixel count
    // ------------------------------------------------------------------------

    logic       count_clk;
    logic       sum_clk;
    logic       sum_valid;
    logic       sum_first;
    logic       sum_last;
    logic       count_done;
    logic [6:0] count;

    ofe_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_valid),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    ofe_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    tile_hamming_cell u_count (
        .count_clk  (count_clk),
        .sum_clk    (sum_clk),
        .block_row  (block_score[0]),
        .window_row (9'd0),
        .sum_first  (sum_first),
        .distance   (count)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid  <= 1'b0;
            sum_first  <= 1'b0;
            sum_last   <= 1'b0;
            count_done <= 1'b0;
            set_count  <= '0;
        end else begin
            sum_valid  <= count_valid & ~flush;
            sum_first  <= count_first;
            sum_last   <= count_last;
            count_done <= sum_valid & sum_last & ~flush;
            if (count_done) begin
                set_count <= count;
            end
        end
    end

endmodule
