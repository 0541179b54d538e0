// ----------------------------------------------------------------------------
// tile_input_queue.sv
// Four-entry event queue with credit return
// ----------------------------------------------------------------------------

module tile_input_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // from the evt_ pin registers
    input  logic        push,
    input  logic [30:0] push_data,

    // to the slice writer
    output logic        head_valid,
    output logic [30:0] head_data,
    input  logic        pop,

    // credit pin
    output logic        evt_credit
);

    // ------------------------------------------------------------------------
    // Level
    // ------------------------------------------------------------------------

    logic [2:0] level;
    logic [2:0] push_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= '0;
        end else if (push && !pop) begin
            level <= level + 3'd1;
        end else if (pop && !push) begin
            level <= level - 3'd1;
        end
    end

    assign head_valid = level != 3'd0;
    assign push_index = pop ? level - 3'd1 : level;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    // Entries shift towards entry 0 on a pop, so the head that the writer and
    // the match start use comes straight from a register.
    logic [4:0][30:0] entry;

    assign entry[4] = '0;

    for (genvar e = 0; e < 4; e++) begin : g_entry
        logic        entry_clk;
        logic        take_push;
        logic        take_shift;
        logic [30:0] entry_data;

        assign take_push  = push && push_index == 3'(e);
        assign take_shift = pop && level > 3'(e + 1);

        ofe_clock_gate u_gate (
            .clk         (clk),
            .enable      (take_push || take_shift),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= take_push ? push_data : entry[e + 1];
        end

        assign entry[e] = entry_data;
    end

    assign head_data = entry[0];

    // ------------------------------------------------------------------------
    // Credit pin
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evt_credit <= 1'b0;
        end else begin
            evt_credit <= pop;
        end
    end

endmodule
