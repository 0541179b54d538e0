// ----------------------------------------------------------------------------
// ofe_clocked_reset_sync.sv
// Reset synchronizer, assertion and release on clock edges
// ----------------------------------------------------------------------------

module ofe_clocked_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic first_stage;
    logic second_stage;

    // Both edges of the pin are sampled, so the domain enters reset on a
    // clock edge and no read or stream register sees a partly cleared word.
    always_ff @(posedge clk) begin
        first_stage  <= rst_n_in;
        second_stage <= first_stage;
    end

    assign rst_n_out = second_stage | test_mode;

endmodule
