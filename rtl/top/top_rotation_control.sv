// ----------------------------------------------------------------------------
// top_rotation_control.sv
// Slice rotation controller and threshold adaptation
// ----------------------------------------------------------------------------

module top_rotation_control (
    input  logic             core_clk,
    input  logic             core_reset_n,

    // configuration
    input  logic             adapt_enable,
    input  logic [15:0]      threshold,
    input  logic             threshold_write,
    input  logic [15:0]      n_min,
    input  logic [15:0]      n_max,
    input  logic [9:0]       distance_low,
    input  logic [9:0]       distance_high,
    input  logic [23:0]      cycle_limit,

    // dispatcher
    input  logic             dispatch_fire,
    input  logic             dispatch_idle,
    output logic             dispatch_enable,

    // tile ports
    output logic [3:0]       rot_pulse,
    input  logic [3:0]       rot_ready,
    input  logic             stat_valid,
    input  logic [39:0]      stat_data,

    // status
    output logic             rotation_pulse,
    output logic             abandon_pulse,
    output logic [9:0]       unqualified_increment,
    output logic [9:0]       mean_distance,
    output logic [3:0][10:0] tile_matches,
    output logic [15:0]      threshold_now
);

    typedef enum logic [2:0] {
        RUN,
        WAIT,
        COLLECT,
        DIVIDE,
        DECIDE,
        UPDATE
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Tile port registers
    // ------------------------------------------------------------------------

    logic        decision;
    logic [3:0]  ready;
    logic        chain_valid;
    logic [39:0] chain_data;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            rot_pulse   <= '0;
            ready       <= '0;
            chain_valid <= 1'b0;
        end else begin
            rot_pulse   <= {4{decision}};
            ready       <= rot_ready;
            chain_valid <= stat_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        chain_data <= stat_data;
    end

    // ------------------------------------------------------------------------
    // Slice counters
    // ------------------------------------------------------------------------

    logic [15:0] n;
    logic [15:0] target;
    logic [15:0] n_before;
    logic [15:0] event_count;
    logic [23:0] cycle_count;
    logic [23:0] cycle_count_next;
    logic        count_due;
    logic        due_next;
    logic        slice_events;

    // The count reaches N with this cycle's event when it stands at N - 1
    // already, which keeps the adder off the dispatch path.
    assign target           = (threshold == 16'd0) ? 16'd1 : threshold;
    assign n_before         = n - 16'd1;
    assign count_due        = dispatch_fire ? (event_count >= n_before) : (event_count > n_before);
    assign cycle_count_next = (&cycle_count) ? cycle_count : cycle_count + 24'd1;
    assign due_next         = count_due | ((cycle_limit != 24'd0) & (cycle_count_next >= cycle_limit));

    always_ff @(posedge core_clk) begin
        if (!core_reset_n || decision) begin
            event_count <= '0;
            cycle_count <= '0;
        end else begin
            event_count <= event_count + {15'd0, dispatch_fire};
            cycle_count <= cycle_count_next;
        end
    end

    // ------------------------------------------------------------------------
    // Statistics collection
    // ------------------------------------------------------------------------

    logic [2:0]  words;
    logic [12:0] match_sum;
    logic [17:0] distance_sum;
    logic        divide_start;
    logic        divide_done;
    logic [9:0]  quotient;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n || decision) begin
            words        <= '0;
            match_sum    <= '0;
            distance_sum <= '0;
        end else if (chain_valid) begin
            words        <= words + 3'd1;
            match_sum    <= match_sum + {2'd0, chain_data[36:26]};
            distance_sum <= distance_sum + {2'd0, chain_data[25:10]};
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            tile_matches          <= '0;
            abandon_pulse         <= 1'b0;
            unqualified_increment <= '0;
        end else begin
            if (chain_valid) begin
                tile_matches[chain_data[39:38]] <= chain_data[36:26];
            end
            abandon_pulse         <= chain_valid & chain_data[37];
            unqualified_increment <= chain_valid ? chain_data[9:0] : 10'd0;
        end
    end

    top_divider u_divider (
        .clk      (core_clk),
        .reset_n  (core_reset_n),
        .start    (divide_start),
        .dividend ({distance_sum, 4'd0}),
        .divisor  (match_sum),
        .done     (divide_done),
        .quotient (quotient)
    );

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            mean_distance <= '0;
        end else if (divide_done) begin
            mean_distance <= quotient;
        end
    end

    // ------------------------------------------------------------------------
    // Threshold update
    // ------------------------------------------------------------------------

    logic [15:0] step;
    logic [16:0] raised;
    logic [15:0] lowered;
    logic [16:0] proposal;
    logic [16:0] proposal_next;
    logic        cancel;
    logic        stale;
    logic [15:0] lower_bound;
    logic [15:0] clamped;
    logic        mean_high;
    logic        mean_low;

    assign step = (n[15:3] == 13'd0) ? 16'd1 : {3'd0, n[15:3]};

    // The stepped values are registered while the divider runs, which takes
    // the adders out of the decision path.
    always_ff @(posedge core_clk) begin
        if (state == DIVIDE) begin
            raised  <= {1'b0, n} + {1'b0, step};
            lowered <= (n > step) ? n - step : 16'd0;
        end
    end

    assign mean_high = quotient > distance_high;
    assign mean_low  = quotient < distance_low;

    always_comb begin
        proposal_next = {1'b0, n};
        if (match_sum != 13'd0) begin
            if (mean_high) begin
                proposal_next = {1'b0, lowered};
            end else if (mean_low) begin
                proposal_next = raised;
            end
        end else if (slice_events) begin
            if (n < target) begin
                proposal_next = (raised > {1'b0, target}) ? {1'b0, target} : raised;
            end else if (n > target) begin
                proposal_next = (lowered < target) ? {1'b0, target} : {1'b0, lowered};
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (state == DECIDE) begin
            proposal <= proposal_next;
        end
    end

    assign lower_bound = (n_min == 16'd0) ? 16'd1 : n_min;

    // max(lower bound, min(proposal, N_MAX)), so that the lower bound wins
    // when N_MIN lies above N_MAX. The crossed bounds are compared beside the
    // proposal rather than after the upper clamp, which keeps one comparator
    // off the path from the proposal to N.
    logic bounds_crossed;

    assign bounds_crossed = n_max < lower_bound;

    always_comb begin
        clamped = proposal[15:0];
        if (proposal > {1'b0, n_max}) begin
            clamped = n_max;
        end
        if (proposal < {1'b0, lower_bound} || bounds_crossed) begin
            clamped = lower_bound;
        end
    end

    // A THRESHOLD write after the stepped values were taken cancels the
    // update, so the written value stands rather than a step from the old N.
    assign stale = threshold_write
                 & ((state == DECIDE) | ((state == DIVIDE) & ((match_sum == 13'd0) | divide_done)));

    always_ff @(posedge core_clk) begin
        if (!core_reset_n || decision) begin
            cancel <= 1'b0;
        end else if (stale) begin
            cancel <= 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n || !adapt_enable || threshold_write) begin
            n <= target;
        end else if (state == UPDATE && !cancel) begin
            n <= clamped;
        end
    end

    assign threshold_now = core_reset_n ? n : 16'd0;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic start_ready;

    assign start_ready = (cycle_count >= 24'd1024) & dispatch_idle & (&ready);

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            state           <= RUN;
            dispatch_enable <= 1'b0;
            decision        <= 1'b0;
            divide_start    <= 1'b0;
            slice_events    <= 1'b0;
        end else begin
            decision     <= 1'b0;
            divide_start <= 1'b0;
            case (state)
                RUN: begin
                    dispatch_enable <= ~due_next;
                    if (due_next) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (start_ready) begin
                        decision     <= 1'b1;
                        slice_events <= event_count != 16'd0;
                        state        <= COLLECT;
                    end
                end
                COLLECT: begin
                    if (words == 3'd4 && !decision) begin
                        divide_start <= match_sum != 13'd0;
                        state        <= DIVIDE;
                    end
                end
                DIVIDE: begin
                    if (match_sum == 13'd0 || divide_done) begin
                        state <= DECIDE;
                    end
                end
                DECIDE: begin
                    state <= UPDATE;
                end
                default: begin
                    dispatch_enable <= 1'b1;
                    state           <= RUN;
                end
            endcase
        end
    end

    assign rotation_pulse = decision;

endmodule
