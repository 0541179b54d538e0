// ----------------------------------------------------------------------------
// tile_slice_channel.sv
// Slice macro with write decode, port select and capture
// ----------------------------------------------------------------------------

module tile_slice_channel (
    input  logic        clk,

    // writer command, valid when write_select is high
    input  logic        write_select,
    input  logic [8:0]  write_address,
    input  logic [5:0]  write_bit,
    input  logic [1:0]  write_kind,

    // engine read request
    input  logic        read_enable,
    input  logic [8:0]  read_address,

    output logic [63:0] capture_data
);

    // ------------------------------------------------------------------------
    // Write kinds
    // ------------------------------------------------------------------------

    localparam logic [1:0] KIND_BIT   = 2'd0;
    localparam logic [1:0] KIND_CLEAR = 2'd2;

    // ------------------------------------------------------------------------
    // Write data and bit mask decode
    // ------------------------------------------------------------------------

    logic [63:0] bit_select;
    logic [63:0] write_data;
    logic [63:0] bit_mask;
    logic        keep_pixel;
    logic        whole_word;

    assign keep_pixel = write_kind != KIND_CLEAR;
    assign whole_word = write_kind != KIND_BIT;

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            bit_select[i] = write_bit == 6'(i);
        end
    end

    assign write_data = keep_pixel ? bit_select : '0;
    assign bit_mask   = whole_word ? '1 : bit_select;

    // ------------------------------------------------------------------------
    // Port select
    // ------------------------------------------------------------------------

    logic       macro_enable;
    logic       macro_read;
    logic [8:0] macro_address;

    assign macro_enable  = write_select | read_enable;
    assign macro_read    = read_enable & ~write_select;
    assign macro_address = write_select ? write_address : read_address;

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    logic [63:0] read_data;

    ofe_slice_ram u_ram (
        .clk          (clk),
        .enable       (macro_enable),
        .write_enable (write_select),
        .read_enable  (macro_read),
        .address      (macro_address),
        .write_data   (write_data),
        .bit_mask     (bit_mask),
        .read_data    (read_data)
    );

    // ------------------------------------------------------------------------
    // Capture register
    // ------------------------------------------------------------------------

    // No reset and no enable, so that nothing sits between the macro output
    // and the flop in the 1 ns left after the read access.
    always_ff @(posedge clk) begin
        capture_data <= read_data;
    end

endmodule
