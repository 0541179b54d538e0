// ----------------------------------------------------------------------------
// top_event_link.sv
// Sensor event link into the FIFO write port
// ----------------------------------------------------------------------------

module top_event_link (
    input  logic        sensor_clk,

    // sensor port
    input  logic        ev_valid,
    output logic        ev_ready,
    input  logic [31:0] ev_data,

    // FIFO write side
    input  logic        write_stop,
    input  logic [9:0]  write_count,
    output logic        write_valid,
    output logic [31:0] write_data
);

    logic       take;
    logic       next_valid;
    logic [9:0] next_count;

    assign take       = ev_valid & ev_ready;
    assign next_valid = take & ~write_stop;

    // The FIFO must keep room for the word in the link register as well.
    assign next_count = write_count + {9'd0, next_valid};

    always_ff @(posedge sensor_clk) begin
        write_valid <= next_valid;
        write_data  <= ev_data;
        ev_ready    <= ~write_stop & (next_count < 10'd512);
    end

endmodule
