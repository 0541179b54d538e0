// ----------------------------------------------------------------------------
// tile_statistics.sv
// Per-slice match counters and statistics chain hop
// ----------------------------------------------------------------------------

module tile_statistics (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [1:0]  tile_id,

    // slice events
    input  logic        rotate,
    input  logic        result_moved,
    input  logic [4:0]  result_distance,
    input  logic        unqualified,
    input  logic        abandoned,

    // chain, input from the stat_in pin registers
    input  logic        chain_in_valid,
    input  logic [39:0] chain_in_data,
    output logic        stat_out_valid,
    output logic [39:0] stat_out_data
);

    // ------------------------------------------------------------------------
    // Slice end
    // ------------------------------------------------------------------------

    // The word is taken two cycles after the rotation, so that an abandon or
    // unqualified pulse that the engine gives for the rotation still counts
    // in the slice that ended. No match of the new slice can end that soon.
    logic [1:0] rotate_delay;
    logic       slice_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotate_delay <= '0;
        end else begin
            rotate_delay <= {rotate_delay[0], rotate};
        end
    end

    assign slice_end = rotate_delay[1];

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic [10:0] match_count;
    logic [15:0] distance_sum;
    logic [9:0]  unqualified_count;
    logic        abandon_seen;

    logic [10:0] match_count_next;
    logic [15:0] distance_sum_next;
    logic [9:0]  unqualified_next;
    logic        abandon_next;
    logic        count_match;

    assign count_match       = result_moved && match_count != 11'd2047;
    assign match_count_next  = count_match ? match_count + 11'd1 : match_count;
    assign distance_sum_next = count_match ? distance_sum + 16'(result_distance) : distance_sum;
    assign unqualified_next  = unqualified && unqualified_count != 10'd1023 ? unqualified_count + 10'd1 : unqualified_count;
    assign abandon_next      = abandon_seen || abandoned;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_count       <= '0;
            distance_sum      <= '0;
            unqualified_count <= '0;
            abandon_seen      <= 1'b0;
        end else if (slice_end) begin
            match_count       <= '0;
            distance_sum      <= '0;
            unqualified_count <= '0;
            abandon_seen      <= 1'b0;
        end else begin
            match_count       <= match_count_next;
            distance_sum      <= distance_sum_next;
            unqualified_count <= unqualified_next;
            abandon_seen      <= abandon_next;
        end
    end

    // ------------------------------------------------------------------------
    // Own word
    // ------------------------------------------------------------------------

    logic        own_clk;
    logic [36:0] own_word;
    logic        own_abandon;
    logic        own_pending;
    logic        own_send;

    ofe_clock_gate u_own_gate (
        .clk         (clk),
        .enable      (slice_end),
        .test_enable (scan_en),
        .gated_clk   (own_clk)
    );

    always_ff @(posedge own_clk) begin
        own_word <= {match_count_next, distance_sum_next, unqualified_next};
    end

    // An abandon that the engine reports after the slice end still marks
    // the own word, which may wait for a free cycle of the chain. The flag
    // has an enable of its own beside the word's clock gate.
    always_ff @(posedge clk) begin
        if (slice_end || abandoned) begin
            own_abandon <= abandon_next;
        end
    end

    // A forwarded word always wins, and the own word waits for a free cycle
    assign own_send = own_pending && !chain_in_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_pending <= 1'b0;
        end else if (slice_end) begin
            own_pending <= 1'b1;
        end else if (own_send) begin
            own_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Chain output registers
    // ------------------------------------------------------------------------

    logic out_clk;

    ofe_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (chain_in_valid || own_send),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        stat_out_data <= chain_in_valid ? chain_in_data : {tile_id, own_abandon, own_word};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_out_valid <= 1'b0;
        end else begin
            stat_out_valid <= chain_in_valid || own_send;
        end
    end

endmodule
