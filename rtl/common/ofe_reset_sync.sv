// ----------------------------------------------------------------------------
// ofe_reset_sync.sv
// Reset synchronizer, asynchronous assertion, synchronous release
// ----------------------------------------------------------------------------

module ofe_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out,
    output logic rst_n_clocked
);

    logic reset_n;
    logic first_stage;
    logic second_stage;

    // test_mode also keeps the pin from clearing the synchronizer itself, so
    // its two flops shift with the rest of the chain.
    assign reset_n = rst_n_in | test_mode;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // test_mode holds the domain out of reset for scan shift
    assign rst_n_out = second_stage | test_mode;

    // The same reset asserted at a clock edge, for flops without a reset pin
    // whose data or enable it forms. The register after the second stage has
    // no reset pin, so it falls at the first edge after rst_n_out and rises
    // one edge after it. It takes the second stage rather than the first so
    // that the first stage feeds only the second.
    logic clocked_stage;

    always_ff @(posedge clk) begin
        clocked_stage <= second_stage;
    end

    assign rst_n_clocked = clocked_stage | test_mode;

endmodule
