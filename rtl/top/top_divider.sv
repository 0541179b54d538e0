// ----------------------------------------------------------------------------
// top_divider.sv
// Sequential divider for the mean match distance
// ----------------------------------------------------------------------------

module top_divider (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        start,
    input  logic [21:0] dividend,
    input  logic [12:0] divisor,
    output logic        done,
    output logic [9:0]  quotient
);

    logic [12:0] remainder;
    logic [21:0] shift;
    logic [13:0] candidate;
    logic [12:0] difference;
    logic        fits;
    logic [4:0]  steps;
    logic        busy;

    // One quotient bit per cycle, most significant first. The dividend bits
    // leave the shift register as the quotient bits enter it.
    assign candidate  = {remainder, shift[21]};
    assign fits       = candidate >= {1'b0, divisor};
    assign difference = 13'(candidate - {1'b0, divisor});

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= busy & (steps == 5'd0);
            if (start) begin
                busy <= 1'b1;
            end else if (steps == 5'd0) begin
                busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            remainder <= '0;
            shift     <= dividend;
            steps     <= 5'd21;
        end else if (busy) begin
            remainder <= fits ? difference : candidate[12:0];
            shift     <= {shift[20:0], fits};
            steps     <= steps - 5'd1;
        end
    end

    // quotient saturates at 1,023
    assign quotient = (shift[21:10] != 12'd0) ? 10'd1023 : shift[9:0];

endmodule
