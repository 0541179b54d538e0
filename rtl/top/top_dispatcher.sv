// ----------------------------------------------------------------------------
// top_dispatcher.sv
// Event dispatcher with per-tile queues and credits
// ----------------------------------------------------------------------------

module top_dispatcher (
    input  logic             core_clk,
    input  logic             core_reset_n,
    input  logic             scan_en,

    // FIFO read side
    input  logic             fifo_valid,
    input  logic [31:0]      fifo_data,
    output logic             fifo_ready,

    // rotation controller
    input  logic             dispatch_enable,
    output logic             dispatch_fire,
    output logic             dispatch_idle,

    // status
    output logic             event_pulse,
    output logic             drop_pulse,

    // tile ports
    output logic [3:0]       evt_valid,
    output logic [3:0][30:0] evt_data,
    input  logic [3:0]       evt_credit
);

    // ------------------------------------------------------------------------
    // Event register
    // ------------------------------------------------------------------------

    logic        event_valid;
    logic [8:0]  event_x;
    logic [7:0]  event_y;
    logic [14:0] event_rest;
    logic [3:0]  event_targets;
    logic        on_sensor;
    logic        load;
    logic [3:0]  room;
    logic [8:0]  in_x;
    logic [7:0]  in_y;

    assign in_x      = fifo_data[31:23];
    assign in_y      = fifo_data[22:15];
    assign on_sensor = (in_x <= 9'd319) & (in_y <= 8'd239);

    assign dispatch_fire = event_valid & dispatch_enable & (&(~event_targets | room));
    assign fifo_ready    = ~event_valid | dispatch_fire;
    assign load          = fifo_valid & fifo_ready;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            event_valid <= 1'b0;
        end else if (fifo_ready) begin
            event_valid <= fifo_valid & on_sensor;
        end
    end

    // Tiles 1 and 3 take the event when 319 - x < 192, tiles 2 and 3 when
    // 239 - y < 152.
    always_ff @(posedge core_clk) begin
        if (fifo_ready) begin
            event_x       <= in_x;
            event_y       <= in_y;
            event_rest    <= fifo_data[14:0];
            event_targets <= {(in_x > 9'd127) & (in_y > 8'd87),
                              (in_x < 9'd192) & (in_y > 8'd87),
                              (in_x > 9'd127) & (in_y < 8'd152),
                              (in_x < 9'd192) & (in_y < 8'd152)};
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            event_pulse <= 1'b0;
            drop_pulse  <= 1'b0;
        end else begin
            event_pulse <= dispatch_fire;
            drop_pulse  <= load & ~on_sensor;
        end
    end

    // ------------------------------------------------------------------------
    // Local coordinates
    // ------------------------------------------------------------------------

    logic [7:0] mirror_x;
    logic [7:0] mirror_y;

    assign mirror_x = 8'(9'd319 - event_x);
    assign mirror_y = 8'd239 - event_y;

    // ------------------------------------------------------------------------
    // Dispatch queues
    // ------------------------------------------------------------------------

    logic [3:0] tile_idle;

    for (genvar t = 0; t < 4; t++) begin : g_queue
        logic [30:0]      word;
        logic [1:0][30:0] entry;
        logic [1:0]       entry_clk;
        logic             write;
        logic             send;
        logic             write_pointer;
        logic             read_pointer;
        logic [1:0]       count;
        logic [2:0]       credits;
        logic             credit_return;

        assign word  = {(t % 2 == 1) ? mirror_x : event_x[7:0],
                        (t / 2 == 1) ? mirror_y : event_y,
                        event_rest};
        assign write = dispatch_fire & event_targets[t];
        assign send  = (count != 2'd0) & (credits != 3'd0);

        for (genvar e = 0; e < 2; e++) begin : g_entry
            logic [30:0] value;

            ofe_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (write & (write_pointer == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[e])
            );

            always_ff @(posedge entry_clk[e]) begin
                value <= word;
            end

            assign entry[e] = value;
        end

        always_ff @(posedge core_clk) begin
            if (!core_reset_n) begin
                write_pointer <= 1'b0;
                read_pointer  <= 1'b0;
                count         <= 2'd0;
                credits       <= 3'd4;
                credit_return <= 1'b0;
                evt_valid[t]  <= 1'b0;
            end else begin
                write_pointer <= write_pointer ^ write;
                read_pointer  <= read_pointer ^ send;
                count         <= count + {1'b0, write} - {1'b0, send};
                credits       <= credits + {2'd0, credit_return} - {2'd0, send};
                credit_return <= evt_credit[t];
                evt_valid[t]  <= send;
            end
        end

        always_ff @(posedge core_clk) begin
            evt_data[t] <= entry[read_pointer];
        end

        assign room[t]      = count != 2'd2;
        assign tile_idle[t] = (count == 2'd0) & (credits == 3'd4);
    end

    assign dispatch_idle = &tile_idle;

endmodule
