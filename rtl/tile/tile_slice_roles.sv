// ----------------------------------------------------------------------------
// tile_slice_roles.sv
// Slice role pointers and rotation count
// ----------------------------------------------------------------------------

module tile_slice_roles (
    input  logic       clk,
    input  logic       rst_n,

    // rotation pin
    input  logic       rot_pulse,

    output logic       rotate,
    output logic [1:0] accumulating_index,
    output logic [2:0] sequence_number,
    output logic       rotated_twice
);

    // ------------------------------------------------------------------------
    // Pin register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotate <= 1'b0;
        end else begin
            rotate <= rot_pulse;
        end
    end

    // ------------------------------------------------------------------------
    // Roles and count
    // ------------------------------------------------------------------------

    // The role registers are the second stage after the pin, so the roles
    // change on the second edge after the pulse reaches the pin.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulating_index <= 2'd0;
            sequence_number    <= 3'd0;
            rotated_twice      <= 1'b0;
        end else if (rotate) begin
            accumulating_index <= accumulating_index == 2'd2 ? 2'd0 : accumulating_index + 2'd1;
            sequence_number    <= sequence_number + 3'd1;
            rotated_twice      <= rotated_twice | sequence_number == 3'd1;
        end
    end

endmodule
