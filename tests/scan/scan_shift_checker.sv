// ----------------------------------------------------------------------------
// scan_shift_checker.sv
// Shifts a random pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_checker #(
    parameter int WIDTH      = 4,
    parameter int CHECK_BITS = 256,
    parameter int MAX_LENGTH = 4096
) (
    input  logic             clock,
    output logic [WIDTH-1:0] scan_in,
    input  logic [WIDTH-1:0] scan_out
);

    int unsigned length   [WIDTH];
    bit          inverted [WIDTH];
    bit          pattern  [WIDTH][MAX_LENGTH + CHECK_BITS];
    int unsigned longest;
    int unsigned checked  [WIDTH];
    int unsigned faults   [WIDTH];
    int unsigned seed;
    int          value;

    // ------------------------------------------------------------------------
    // Chains from the netlist
    // ------------------------------------------------------------------------

    initial begin
        longest = 0;
        seed    = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        for (int chain = 0; chain < WIDTH; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value) || value < 1 || value > MAX_LENGTH) begin
                $fatal(1, "SCAN FAIL chain %0d has no length", chain);
            end
            length[chain] = value;
            value         = 0;
            void'($value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value));
            inverted[chain] = value[0];
            checked[chain]  = 0;
            faults[chain]   = 0;
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end

        for (int chain = 0; chain < WIDTH; chain++) begin
            for (int position = 0; position < longest + CHECK_BITS; position++) begin
                pattern[chain][position] = $urandom_range(1, 0);
            end
        end

        // --------------------------------------------------------------------
        // Shift and compare
        // --------------------------------------------------------------------

        // After N rising edges the last register of a chain of length L holds
        // bit N - L, so a chain of any other length fails the compare.
        scan_in = pick(0);
        for (int edges = 1; edges < longest + CHECK_BITS; edges++) begin
            @(negedge clock);
            for (int chain = 0; chain < WIDTH; chain++) begin
                if (edges >= length[chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] !== (pattern[chain][edges - length[chain]] ^ inverted[chain])) begin
                        if (faults[chain] < 4) begin
                            $display("SCAN chain %0d edge %0d: out %b, expected %b", chain, edges, scan_out[chain],
                                     pattern[chain][edges - length[chain]] ^ inverted[chain]);
                        end
                        faults[chain]++;
                    end
                end
            end
            scan_in = pick(edges);
        end

        report();
    end

    function automatic logic [WIDTH-1:0] pick(int position);
        logic [WIDTH-1:0] bits;
        for (int chain = 0; chain < WIDTH; chain++) begin
            bits[chain] = pattern[chain][position];
        end
        return bits;
    endfunction

    task automatic report();
        int unsigned failed;
        failed = 0;
        for (int chain = 0; chain < WIDTH; chain++) begin
            $display("SCAN chain %2d  length %5d  bits checked %5d  faults %5d", chain, length[chain], checked[chain], faults[chain]);
            if (faults[chain] != 0 || checked[chain] < CHECK_BITS) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $display("SCAN FAIL %0d of %0d chains", failed, WIDTH);
            $fatal(1, "scan shift failed");
        end
        $display("SCAN PASS %0d chains at %0t", WIDTH, $time);
        $finish;
    endtask

endmodule
