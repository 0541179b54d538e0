// ----------------------------------------------------------------------------
// ofe_tile.sv
// Optical-flow tile partition
// ----------------------------------------------------------------------------

module ofe_tile #(
    parameter int CANDIDATE_COLUMNS = 4
) (
    // clock, reset and strap
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [1:0]  tile_id,

    // events from the dispatcher
    input  logic        evt_valid,
    input  logic [30:0] evt_data,
    output logic        evt_credit,

    // slice rotation
    input  logic        rot_pulse,
    output logic        rot_ready,

    // flow words to the merge
    output logic        flow_valid,
    output logic [47:0] flow_data,
    input  logic        flow_credit,

    // configuration
    input  logic        cfg_match_enable,
    input  logic [6:0]  cfg_min_set,
    input  logic [6:0]  cfg_max_set,
    input  logic [6:0]  cfg_max_distance,

    // statistics chain
    input  logic        stat_in_valid,
    input  logic [39:0] stat_in_data,
    output logic        stat_out_valid,
    output logic [39:0] stat_out_data,

    // scan
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // The pin already comes from a register of the top, so one flop without
    // reset takes it to the tile. test_mode holds the tile out of reset.
    logic reset_pin;
    logic rst_n;

    always_ff @(posedge core_clk) begin
        reset_pin <= core_rst_n;
    end

    assign rst_n = reset_pin | test_mode;

    // ------------------------------------------------------------------------
    // Input pin registers
    // ------------------------------------------------------------------------

    logic [1:0]  tile_id_pin;
    logic        evt_valid_pin;
    logic [30:0] evt_data_pin;
    logic        match_enable_pin;
    logic [6:0]  min_set_pin;
    logic [6:0]  max_set_pin;
    logic [6:0]  max_distance_pin;
    logic        stat_in_valid_pin;
    logic [39:0] stat_in_data_pin;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_id_pin       <= '0;
            evt_valid_pin     <= 1'b0;
            match_enable_pin  <= 1'b0;
            min_set_pin       <= '0;
            max_set_pin       <= '0;
            max_distance_pin  <= '0;
            stat_in_valid_pin <= 1'b0;
        end else begin
            tile_id_pin       <= tile_id;
            evt_valid_pin     <= evt_valid;
            match_enable_pin  <= cfg_match_enable;
            min_set_pin       <= cfg_min_set;
            max_set_pin       <= cfg_max_set;
            max_distance_pin  <= cfg_max_distance;
            stat_in_valid_pin <= stat_in_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        evt_data_pin     <= evt_data;
        stat_in_data_pin <= stat_in_data;
    end

    // ------------------------------------------------------------------------
    // Input queue
    // ------------------------------------------------------------------------

    logic        head_valid;
    logic [30:0] head_data;
    logic        pop;

    tile_input_queue u_input_queue (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (evt_valid_pin),
        .push_data  (evt_data_pin),
        .head_valid (head_valid),
        .head_data  (head_data),
        .pop        (pop),
        .evt_credit (evt_credit)
    );

    // ------------------------------------------------------------------------
    // Slice roles
    // ------------------------------------------------------------------------

    logic       rotate;
    logic [1:0] accumulating_index;
    logic [2:0] sequence_number;
    logic       rotated_twice;

    tile_slice_roles u_slice_roles (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .rot_pulse          (rot_pulse),
        .rotate             (rotate),
        .accumulating_index (accumulating_index),
        .sequence_number    (sequence_number),
        .rotated_twice      (rotated_twice)
    );

    // ------------------------------------------------------------------------
    // Slice writer
    // ------------------------------------------------------------------------

    logic        engine_idle;
    logic        start;
    logic [7:0]  start_u;
    logic [7:0]  start_v;
    logic        start_polarity;
    logic [13:0] start_timestamp;
    logic [2:0]  start_sequence;
    logic        previous_write_pending;
    logic [2:0]  write_select;
    logic [8:0]  write_address;
    logic [5:0]  write_bit;
    logic [1:0]  write_kind;

    tile_slice_writer u_slice_writer (
        .clk                    (core_clk),
        .rst_n                  (rst_n),
        .scan_en                (scan_en),
        .head_valid             (head_valid),
        .head_data              (head_data),
        .pop                    (pop),
        .rotate                 (rotate),
        .accumulating_index     (accumulating_index),
        .sequence_number        (sequence_number),
        .rotated_twice          (rotated_twice),
        .match_enable           (match_enable_pin),
        .engine_idle            (engine_idle),
        .start                  (start),
        .start_u                (start_u),
        .start_v                (start_v),
        .start_polarity         (start_polarity),
        .start_timestamp        (start_timestamp),
        .start_sequence         (start_sequence),
        .previous_write_pending (previous_write_pending),
        .write_select           (write_select),
        .write_address          (write_address),
        .write_bit              (write_bit),
        .write_kind             (write_kind),
        .rot_ready              (rot_ready)
    );

    // ------------------------------------------------------------------------
    // Slice macros
    // ------------------------------------------------------------------------

    logic [2:0]       read_enable;
    logic [2:0][8:0]  read_address;
    logic [2:0][63:0] capture_data;

    for (genvar m = 0; m < 3; m++) begin : g_channel
        tile_slice_channel u_channel (
            .clk           (core_clk),
            .write_select  (write_select[m]),
            .write_address (write_address),
            .write_bit     (write_bit),
            .write_kind    (write_kind),
            .read_enable   (read_enable[m]),
            .read_address  (read_address[m]),
            .capture_data  (capture_data[m])
        );
    end

    // ------------------------------------------------------------------------
    // Match engine
    // ------------------------------------------------------------------------

    logic        result_valid;
    logic [47:0] result_word;
    logic [4:0]  result_distance;
    logic        result_ready;
    logic        unqualified;
    logic        abandoned;

    tile_match_engine #(
        .CANDIDATE_COLUMNS (CANDIDATE_COLUMNS)
    ) u_match_engine (
        .clk                    (core_clk),
        .rst_n                  (rst_n),
        .scan_en                (scan_en),
        .tile_id                (tile_id_pin),
        .cfg_min_set            (min_set_pin),
        .cfg_max_set            (max_set_pin),
        .cfg_max_distance       (max_distance_pin),
        .start                  (start),
        .start_u                (start_u),
        .start_v                (start_v),
        .start_polarity         (start_polarity),
        .start_timestamp        (start_timestamp),
        .start_sequence         (start_sequence),
        .idle                   (engine_idle),
        .accumulating_index     (accumulating_index),
        .rotate                 (rotate),
        .previous_write_pending (previous_write_pending),
        .read_enable            (read_enable),
        .read_address           (read_address),
        .capture_data           (capture_data),
        .result_valid           (result_valid),
        .result_word            (result_word),
        .result_distance        (result_distance),
        .result_ready           (result_ready),
        .unqualified            (unqualified),
        .abandoned              (abandoned)
    );

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------

    tile_output_queue u_output_queue (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .result_valid (result_valid),
        .result_word  (result_word),
        .result_ready (result_ready),
        .flow_valid   (flow_valid),
        .flow_data    (flow_data),
        .flow_credit  (flow_credit)
    );

    // ------------------------------------------------------------------------
    // Statistics
    // ------------------------------------------------------------------------

    tile_statistics u_statistics (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .tile_id         (tile_id_pin),
        .rotate          (rotate),
        .result_moved    (result_valid && result_ready),
        .result_distance (result_distance),
        .unqualified     (unqualified),
        .abandoned       (abandoned),
        .chain_in_valid  (stat_in_valid_pin),
        .chain_in_data   (stat_in_data_pin),
        .stat_out_valid  (stat_out_valid),
        .stat_out_data   (stat_out_data)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The chains are stitched in the layout flow, which replaces this tie
    assign scan_out = '0;

endmodule
