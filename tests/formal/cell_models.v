// ----------------------------------------------------------------------------
// cell_models.v
// Kit clock-gate cell as a latch and AND gate
// ----------------------------------------------------------------------------

// The kit's own model uses a primitive and timing checks that the proof
// cannot read, so its function table is written out here.
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);

    reg enabled;

    always @* if (!CLK) enabled = GATE | SCE;

    assign GCLK = CLK & enabled;

endmodule
