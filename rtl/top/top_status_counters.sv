// ----------------------------------------------------------------------------
// top_status_counters.sv
// Event, match and rotation status counters
// ----------------------------------------------------------------------------

module top_status_counters (
    input  logic             core_clk,
    input  logic             core_reset_n,
    input  logic             scan_en,
    input  logic             clear,
    input  logic             clear_high_water,
    input  logic [9:0]       fifo_level,

    // increments
    input  logic             event_pulse,
    input  logic             drop_pulse,
    input  logic             match_pulse,
    input  logic [9:0]       unqualified_increment,
    input  logic             abandon_pulse,
    input  logic             rotation_pulse,

    // counters: event, drop, match, unqualified, abandon, rotation
    output logic [5:0][31:0] counters,
    output logic             high_water
);

    // ------------------------------------------------------------------------
    // High-water flag
    // ------------------------------------------------------------------------

    // Sticky: set in any cycle in which the read side's registered level is
    // at least 384 words (three quarters of 512), cleared by its own clear
    // strobe and by the core reset. Both clears win over a set and act
    // through the data input, in the cycle in which the reset clears the
    // level, so a read never returns a partly cleared word. The register has
    // no enable and no reset pin.
    logic level_high;

    assign level_high = fifo_level[9] | (fifo_level[8] & fifo_level[7]);

    always_ff @(posedge core_clk) begin
        high_water <= core_reset_n & ~clear_high_water & (high_water | level_high);
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic [5:0] active;

    assign active = {rotation_pulse,
                     abandon_pulse,
                     unqualified_increment != 10'd0,
                     match_pulse,
                     drop_pulse,
                     event_pulse};

    // A clear or the core reset wins over an increment.
    for (genvar c = 0; c < 6; c++) begin : g_counter
        logic counter_clk;
        logic zero;

        assign zero = clear | ~core_reset_n;

        ofe_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (zero | active[c]),
            .test_enable (scan_en),
            .gated_clk   (counter_clk)
        );

        if (c == 3) begin : g_sum
            logic [15:0] low;
            logic [15:0] high;
            logic [15:0] high_next;
            logic [16:0] low_sum;

            // The unqualified count adds up to 1,023 at a time. The upper half
            // keeps its successor ready, so a carry out of the lower half
            // needs no second adder in the cycle.
            assign low_sum = {1'b0, low} + {7'd0, unqualified_increment};

            always_ff @(posedge counter_clk) begin
                if (zero) begin
                    low       <= '0;
                    high      <= '0;
                    high_next <= 16'd1;
                end else begin
                    low <= low_sum[15:0];
                    if (low_sum[16]) begin
                        high      <= high_next;
                        high_next <= high_next + 16'd1;
                    end
                end
            end

            assign counters[c] = {high, low};
        end else begin : g_step
            logic [15:0] low;
            logic [15:0] high;

            // The upper half steps when the lower half wraps, so neither
            // incrementer is longer than 16 bits.
            always_ff @(posedge counter_clk) begin
                if (zero) begin
                    low  <= '0;
                    high <= '0;
                end else begin
                    low <= low + 16'd1;
                    if (&low) begin
                        high <= high + 16'd1;
                    end
                end
            end

            assign counters[c] = {high, low};
        end
    end

endmodule
