// ----------------------------------------------------------------------------
// ofe_revision.sv
// Metal revision code from tie cell pairs
// ----------------------------------------------------------------------------

module ofe_revision #(
    parameter logic [7:0] VALUE = 8'h00
) (
    output logic [7:0] revision
);

    // Both ties of a bit are placed whatever its value, so a change of Metal1
    // and Metal2 alone can move the bit to the other tie. The unused tie has
    // its output open and would be removed by synthesis without the keep.
    for (genvar i = 0; i < 8; i++) begin : g_bit
        logic high;
        logic low;

        (* keep *)
        sg13g2_tiehi u_high (
            .L_HI (high)
        );

        (* keep *)
        sg13g2_tielo u_low (
            .L_LO (low)
        );

        assign revision[i] = VALUE[i] ? high : low;
    end

endmodule
