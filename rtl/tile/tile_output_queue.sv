// ----------------------------------------------------------------------------
// tile_output_queue.sv
// Two-entry flow word queue with credit-based sender
// ----------------------------------------------------------------------------

module tile_output_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // engine result
    input  logic        result_valid,
    input  logic [47:0] result_word,
    output logic        result_ready,

    // flow pins
    output logic        flow_valid,
    output logic [47:0] flow_data,
    input  logic        flow_credit
);

    // ------------------------------------------------------------------------
    // Credit pin register
    // ------------------------------------------------------------------------

    logic credit_return;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_return <= 1'b0;
        end else begin
            credit_return <= flow_credit;
        end
    end

    // ------------------------------------------------------------------------
    // Pointers and level
    // ------------------------------------------------------------------------

    logic       push;
    logic       send;
    logic       write_pointer;
    logic       read_pointer;
    logic [1:0] level;
    logic [2:0] credits;

    assign result_ready = level != 2'd2;
    assign push         = result_valid && result_ready;
    assign send         = level != 2'd0 && credits != 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            level         <= '0;
            credits       <= 3'd4;
        end else begin
            if (push) begin
                write_pointer <= !write_pointer;
            end
            if (send) begin
                read_pointer <= !read_pointer;
            end
            if (push && !send) begin
                level <= level + 2'd1;
            end else if (send && !push) begin
                level <= level - 2'd1;
            end
            if (send && !credit_return) begin
                credits <= credits - 3'd1;
            end else if (credit_return && !send) begin
                credits <= credits + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic [1:0][47:0] entry;

    for (genvar e = 0; e < 2; e++) begin : g_entry
        logic        entry_clk;
        logic [47:0] entry_data;

        ofe_clock_gate u_gate (
            .clk         (clk),
            .enable      (push && write_pointer == 1'(e)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= result_word;
        end

        assign entry[e] = entry_data;
    end

    // ------------------------------------------------------------------------
    // Flow pin registers
    // ------------------------------------------------------------------------

    logic data_clk;

    ofe_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        flow_data <= entry[read_pointer];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flow_valid <= 1'b0;
        end else begin
            flow_valid <= send;
        end
    end

endmodule
