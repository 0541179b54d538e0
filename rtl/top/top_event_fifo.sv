// ----------------------------------------------------------------------------
// top_event_fifo.sv
// Two-clock event FIFO with reset handshake
// ----------------------------------------------------------------------------

module top_event_fifo (
    // write side, sensor clock
    input  logic        sensor_clk,
    input  logic        sensor_reset_n,
    input  logic        write_valid,
    input  logic [31:0] write_data,
    output logic        write_stop,
    output logic [9:0]  write_count,

    // read side, core clock
    input  logic        core_clk,
    input  logic        core_reset_n,
    output logic        read_valid,
    output logic [31:0] read_data,
    input  logic        read_ready,
    output logic [9:0]  level,

    input  logic        scan_en
);

    // ------------------------------------------------------------------------
    // Pointer code conversion
    // ------------------------------------------------------------------------

    function automatic logic [9:0] to_gray(input logic [9:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [9:0] to_binary(input logic [9:0] gray);
        logic [9:0] binary;
        binary[9] = gray[9];
        for (int i = 8; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary;
    endfunction

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    logic       read_request;
    logic       read_acknowledge;
    logic [9:0] read_binary;
    logic [9:0] read_gray;
    logic       write_request;
    logic       write_acknowledge;
    logic       write_cleared;
    logic       write_clear;
    logic       write_advance;
    logic [9:0] write_binary;
    logic [9:0] write_gray;
    logic [9:0] write_binary_next;
    logic       read_request_seen;
    logic       read_acknowledge_seen;
    logic [9:0] read_gray_seen;

    ofe_sync #(
        .WIDTH (12)
    ) u_write_sync (
        .clk   (sensor_clk),
        .rst_n (sensor_reset_n),
        .d     ({read_request, read_acknowledge, read_gray}),
        .q     ({read_request_seen, read_acknowledge_seen, read_gray_seen})
    );

    // handshake
    assign write_stop  = ~sensor_reset_n | write_request | write_acknowledge
                       | read_request_seen | read_acknowledge_seen;
    assign write_clear = read_request_seen | (write_request & read_acknowledge_seen);

    // The request is released one edge after the pointers clear, so the read
    // side sees the cleared pointer no later than the end of the request.
    always_ff @(posedge sensor_clk) begin
        write_request     <= ~sensor_reset_n | (write_request & ~write_cleared);
        write_cleared     <= write_request & read_acknowledge_seen;
        write_acknowledge <= read_request_seen;
    end

    // pointers
    assign write_advance     = write_valid & ~write_stop;
    assign write_binary_next = write_binary + {9'd0, write_advance};
    assign write_count       = write_binary_next - to_binary(read_gray_seen);

    always_ff @(posedge sensor_clk) begin
        if (write_clear) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else begin
            write_binary <= write_binary_next;
            write_gray   <= to_gray(write_binary_next);
        end
    end

    // ------------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------------

    logic        read_issue;
    logic [31:0] ram_read_data;

    ofe_fifo_ram u_ram (
        .write_clk     (sensor_clk),
        .write_enable  (write_valid),
        .write_address (write_binary[8:0]),
        .write_data    (write_data),
        .read_clk      (core_clk),
        .read_enable   (read_issue),
        .read_address  (read_binary[8:0]),
        .read_data     (ram_read_data)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    logic       read_cleared;
    logic       read_clear;
    logic       read_stop;
    logic       write_request_seen;
    logic       write_acknowledge_seen;
    logic [9:0] write_gray_seen;

    ofe_sync #(
        .WIDTH (12)
    ) u_read_sync (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     ({write_request, write_acknowledge, write_gray}),
        .q     ({write_request_seen, write_acknowledge_seen, write_gray_seen})
    );

    // handshake
    assign read_stop  = ~core_reset_n | read_request | read_acknowledge
                      | write_request_seen | write_acknowledge_seen;
    assign read_clear = write_request_seen | (read_request & write_acknowledge_seen);

    always_ff @(posedge core_clk) begin
        read_request     <= ~core_reset_n | (read_request & ~read_cleared);
        read_cleared     <= read_request & write_acknowledge_seen;
        read_acknowledge <= write_request_seen;
    end

    // output slots
    logic        read_pending;
    logic        capture_valid;
    logic        skid_valid;
    logic [31:0] capture_data;
    logic [31:0] skid_data;
    logic        take;
    logic        take_capture;
    logic        capture_keep;
    logic        skid_load;
    logic [1:0]  remaining;
    logic        not_empty;

    assign read_valid   = capture_valid | skid_valid;
    assign read_data    = skid_valid ? skid_data : capture_data;
    assign take         = read_valid & read_ready;
    assign take_capture = take & ~skid_valid;
    assign capture_keep = capture_valid & ~take_capture;
    assign skid_load    = read_pending & capture_keep;

    // A read is issued only when both slots can hold its word.
    assign remaining  = {1'b0, read_pending} + {1'b0, capture_valid} + {1'b0, skid_valid} - {1'b0, take};
    assign not_empty  = write_gray_seen != read_gray;
    assign read_issue = ~read_stop & not_empty & (remaining < 2'd2);

    always_ff @(posedge core_clk) begin
        if (read_stop) begin
            read_pending  <= 1'b0;
            capture_valid <= 1'b0;
            skid_valid    <= 1'b0;
        end else begin
            read_pending  <= read_issue;
            capture_valid <= read_pending | capture_keep;
            skid_valid    <= (skid_valid & ~take) | skid_load;
        end
    end

    // The macro holds its read data until the next read, so the capture
    // register loads every cycle with no logic in front of it.
    always_ff @(posedge core_clk) begin
        capture_data <= ram_read_data;
    end

    logic skid_clk;

    ofe_clock_gate u_skid_gate (
        .clk         (core_clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_data <= capture_data;
    end

    // pointers
    always_ff @(posedge core_clk) begin
        if (read_clear) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (read_issue) begin
            read_binary <= read_binary + 10'd1;
            read_gray   <= to_gray(read_binary + 10'd1);
        end
    end

    // level
    always_ff @(posedge core_clk) begin
        if (read_stop) begin
            level <= '0;
        end else begin
            level <= to_binary(write_gray_seen) - read_binary;
        end
    end

endmodule
