// ----------------------------------------------------------------------------
// top_merge.sv
// Flow word merge and stream output
// ----------------------------------------------------------------------------

module top_merge (
    input  logic             core_clk,
    input  logic             core_reset_n,
    input  logic             scan_en,

    // tile ports
    input  logic [3:0]       flow_valid,
    input  logic [3:0][47:0] flow_data,
    output logic [3:0]       flow_credit,

    // stream
    output logic             m_axis_tvalid,
    input  logic             m_axis_tready,
    output logic [63:0]      m_axis_tdata,

    // status
    output logic             match_pulse
);

    // ------------------------------------------------------------------------
    // Tile queues
    // ------------------------------------------------------------------------

    logic [3:0]       pending;
    logic [3:0]       pop;
    logic [3:0][47:0] head;

    for (genvar t = 0; t < 4; t++) begin : g_queue
        logic             arrival;
        logic [47:0]      arrival_data;
        logic [3:0][47:0] entry;
        logic [3:0]       entry_clk;
        logic [1:0]       write_pointer;
        logic [1:0]       read_pointer;
        logic [2:0]       count;

        for (genvar e = 0; e < 4; e++) begin : g_entry
            logic [47:0] value;

            ofe_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (arrival & (write_pointer == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[e])
            );

            always_ff @(posedge entry_clk[e]) begin
                value <= arrival_data;
            end

            assign entry[e] = value;
        end

        always_ff @(posedge core_clk) begin
            if (!core_reset_n) begin
                arrival        <= 1'b0;
                write_pointer  <= '0;
                read_pointer   <= '0;
                count          <= '0;
                flow_credit[t] <= 1'b0;
            end else begin
                arrival        <= flow_valid[t];
                write_pointer  <= write_pointer + {1'b0, arrival};
                read_pointer   <= read_pointer + {1'b0, pop[t]};
                count          <= count + {2'd0, arrival} - {2'd0, pop[t]};
                flow_credit[t] <= pop[t];
            end
        end

        always_ff @(posedge core_clk) begin
            arrival_data <= flow_data[t];
        end

        assign pending[t] = count != 3'd0;
        assign head[t]    = entry[read_pointer];
    end

    // ------------------------------------------------------------------------
    // Round-robin choice
    // ------------------------------------------------------------------------

    logic [1:0] last;
    logic [1:0] chosen;
    logic       found;
    logic       take;

    always_comb begin
        chosen = last;
        found  = 1'b0;
        for (int i = 4; i >= 1; i--) begin
            if (pending[2'(last + 2'(i))]) begin
                chosen = 2'(last + 2'(i));
                found  = 1'b1;
            end
        end
    end

    assign take = ~m_axis_tvalid | m_axis_tready;
    assign pop  = (take & found) ? (4'd1 << chosen) : 4'd0;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            last <= 2'd3;
        end else if (take & found) begin
            last <= chosen;
        end
    end

    // ------------------------------------------------------------------------
    // Conversion to sensor orientation
    // ------------------------------------------------------------------------

    // Each queue head is converted before the choice, so the conversion runs
    // beside the round-robin search instead of after it.
    logic [3:0][63:0] converted;

    for (genvar t = 0; t < 4; t++) begin : g_convert
        logic [47:0]       word;
        logic [7:0]        local_u;
        logic [6:0]        local_v;
        logic [8:0]        sensor_x;
        logic [7:0]        sensor_y;
        logic signed [2:0] dx;
        logic signed [2:0] dy;
        logic [1:0]        scale;
        logic signed [5:0] dx_full;
        logic signed [5:0] dy_full;

        assign word     = head[t];
        assign local_u  = word[47:40];
        assign local_v  = word[39:33];
        assign scale    = word[26:25];
        assign sensor_x = (t % 2 == 1) ? 9'd319 - {1'b0, local_u} : {1'b0, local_u};
        assign sensor_y = (t / 2 == 1) ? 8'd239 - {1'b0, local_v} : {1'b0, local_v};
        assign dx       = (t % 2 == 1) ? -$signed(word[32:30]) : $signed(word[32:30]);
        assign dy       = (t / 2 == 1) ? -$signed(word[29:27]) : $signed(word[29:27]);
        assign dx_full  = 6'(dx) <<< scale;
        assign dy_full  = 6'(dy) <<< scale;

        assign converted[t] = {2'(t), sensor_x, sensor_y, dx, dy, scale, word[24:0], dx_full, dy_full};
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    logic output_clk;

    ofe_clock_gate u_output_gate (
        .clk         (core_clk),
        .enable      (take & found),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        m_axis_tdata <= converted[chosen];
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            m_axis_tvalid <= 1'b0;
            match_pulse   <= 1'b0;
        end else begin
            if (take) begin
                m_axis_tvalid <= found;
            end
            match_pulse <= m_axis_tvalid & m_axis_tready;
        end
    end

endmodule
