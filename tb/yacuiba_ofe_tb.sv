// ----------------------------------------------------------------------------
// yacuiba_ofe_tb.sv
// Self-checking testbench of the optical-flow engine
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module yacuiba_ofe_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam logic [7:0] CTRL              = 8'h00;
    localparam logic [7:0] CLEAR             = 8'h04;
    localparam logic [7:0] THRESHOLD         = 8'h08;
    localparam logic [7:0] BOUNDS            = 8'h0C;
    localparam logic [7:0] BAND              = 8'h10;
    localparam logic [7:0] CYCLE_LIMIT       = 8'h14;
    localparam logic [7:0] MATCH_LIMITS      = 8'h18;
    localparam logic [7:0] FIFO_LEVEL        = 8'h20;
    localparam logic [7:0] EVENT_COUNT       = 8'h24;
    localparam logic [7:0] DROP_COUNT        = 8'h28;
    localparam logic [7:0] MATCH_COUNT       = 8'h2C;
    localparam logic [7:0] UNQUALIFIED_COUNT = 8'h30;
    localparam logic [7:0] ABANDON_COUNT     = 8'h34;
    localparam logic [7:0] ROTATION_COUNT    = 8'h38;
    localparam logic [7:0] THRESHOLD_NOW     = 8'h3C;
    localparam logic [7:0] MEAN_DISTANCE     = 8'h40;
    localparam logic [7:0] TILE_MATCHES_01   = 8'h44;
    localparam logic [7:0] TILE_MATCHES_23   = 8'h48;
    localparam logic [7:0] ID                = 8'h4C;

    // BLOCK 0x0FE0, MAJOR 0x14, METAL 0x00
    localparam logic [31:0] ID_VALUE = 32'h0FE0_1400;

    // CLEAR bits and the FIFO level that sets HIGH_WATER
    localparam logic [31:0] CLEAR_COUNTERS   = 32'h0000_0001;
    localparam logic [31:0] CLEAR_HIGH_WATER = 32'h0000_0002;
    localparam int          HIGH_WATER_LEVEL = 384;

    localparam logic [1:0] OKAY   = 2'd0;
    localparam logic [1:0] SLVERR = 2'd2;
    localparam logic [1:0] DECERR = 2'd3;

    // stimulus operations, as written by model/make_cases.py
    localparam logic [3:0] OP_EVENT         = 4'h0;
    localparam logic [3:0] OP_WRITE         = 4'h1;
    localparam logic [3:0] OP_CHECK         = 4'h2;
    localparam logic [3:0] OP_SETTLE        = 4'h3;
    localparam logic [3:0] OP_READY         = 4'h4;
    localparam logic [3:0] OP_ACCOUNT       = 4'h5;
    localparam logic [3:0] OP_MARK          = 4'h6;
    localparam logic [3:0] OP_WAIT_ROTATION = 4'h7;
    localparam logic [3:0] OP_DELAY         = 4'h8;
    localparam logic [3:0] OP_RESET         = 4'h9;
    localparam logic [3:0] OP_STATISTICS    = 4'hA;
    localparam logic [3:0] OP_END           = 4'hF;

    localparam int MARK_MATCH_TIME = 1;
    localparam int MARK_EVENT_RATE = 2;
    localparam int MARK_NO_GAP     = 3;
    localparam int MARK_FULL       = 4;
    localparam int MARK_LATENCY    = 5;

    localparam int READY_LOW    = 0;
    localparam int READY_HIGH   = 1;
    localparam int READY_RANDOM = 2;

    // classes of the expected file
    localparam int WORD_REQUIRED           = 1;
    localparam int WORD_ABANDONABLE        = 2;
    localparam int WORD_OPTIONAL           = 3;
    localparam int UNQUALIFIED_REQUIRED    = 4;
    localparam int UNQUALIFIED_ABANDONABLE = 5;
    localparam int UNQUALIFIED_OPTIONAL    = 6;
    localparam int END_OF_LIST             = 15;

    localparam int STIMULUS_DEPTH = 16384;
    localparam int EXPECTED_DEPTH = 16384;

    // Section 11 of the specification fixes C; the ports do not show it.
    localparam int CANDIDATE_COLUMNS = 4;
    localparam int MATCH_LIMIT       = 700 / CANDIDATE_COLUMNS;

    // The word of a match that meets an idle tile is taken on this core_clk
    // edge after the sensor_clk edge that follows the event's acceptance.
    localparam int MATCH_LATENCY     = 90;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // The sensor clock runs 0.02% slow against its nominal period and starts
    // at an odd phase, so that the crossing walks through every alignment.
    real core_period   = 8.51;
    real sensor_period = 12.50247;
    real sensor_phase  = 3.14159;

    logic core_clk   = 1'b0;
    logic axil_clk   = 1'b0;
    logic sensor_clk = 1'b0;

    // axil_clk is toggled in the same statement group as core_clk, so that
    // both rise in one evaluation and no delta race separates them
    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        forever begin
            #(core_period / 2.0);
            core_clk = 1'b1;
            axil_clk = ~axil_clk;
            #(core_period / 2.0);
            core_clk = 1'b0;
        end
    end

    initial begin
        #(sensor_phase);
        forever begin
            sensor_clk = 1'b1;
            #(sensor_period / 2.0);
            sensor_clk = 1'b0;
            #(sensor_period / 2.0);
        end
    end

    // index of the coming core_clk rising edge, counted from 0
    longint core_cycle = 0;

    always @(negedge core_clk) core_cycle = core_cycle + 1;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        core_rst_n     = 1'b0;
    logic        sensor_rst_n   = 1'b0;
    logic        axil_rst_n     = 1'b0;
    logic        ev_valid       = 1'b0;
    logic        ev_ready;
    logic [31:0] ev_data        = '0;
    logic        m_axis_tvalid;
    logic        m_axis_tready  = 1'b1;
    logic [63:0] m_axis_tdata;
    logic [7:0]  s_axil_awaddr  = '0;
    logic        s_axil_awvalid = 1'b0;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata   = '0;
    logic [3:0]  s_axil_wstrb   = '0;
    logic        s_axil_wvalid  = 1'b0;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready  = 1'b1;
    logic [7:0]  s_axil_araddr  = '0;
    logic        s_axil_arvalid = 1'b0;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready  = 1'b1;
    logic [19:0] scan_out;

    yacuiba_ofe dut (
        .core_clk       (core_clk),
        .sensor_clk     (sensor_clk),
        .axil_clk       (axil_clk),
        .core_rst_n     (core_rst_n),
        .sensor_rst_n   (sensor_rst_n),
        .axil_rst_n     (axil_rst_n),
        .ev_valid       (ev_valid),
        .ev_ready       (ev_ready),
        .ev_data        (ev_data),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (20'd0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Sampled outputs
    // ------------------------------------------------------------------------

    // Outputs are read as the coming rising edge sees them: sampled at the
    // falling edge before it, so that no simulator ordering of the edge's own
    // updates can change what the bench reads.
    logic        seen_ev_ready;
    logic        seen_tvalid;
    logic [63:0] seen_tdata;
    logic        seen_awready;
    logic        seen_wready;
    logic [1:0]  seen_bresp;
    logic        seen_bvalid;
    logic        seen_arready;
    logic [31:0] seen_rdata;
    logic [1:0]  seen_rresp;
    logic        seen_rvalid;

    always @(negedge sensor_clk) seen_ev_ready = ev_ready;

    always @(negedge core_clk) begin
        seen_tvalid = m_axis_tvalid;
        seen_tdata  = m_axis_tdata;
        if (!axil_clk) begin
            seen_awready = s_axil_awready;
            seen_wready  = s_axil_wready;
            seen_bresp   = s_axil_bresp;
            seen_bvalid  = s_axil_bvalid;
            seen_arready = s_axil_arready;
            seen_rdata   = s_axil_rdata;
            seen_rresp   = s_axil_rresp;
            seen_rvalid  = s_axil_rvalid;
        end
    end

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    string test_name = "workload";
    string case_name = "smoke";
    string phase     = "start";
    int    errors    = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 40) $display("ERROR %0.3f ns [%s] %s", $realtime, phase, message);
    endfunction

    task automatic finish_run();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // The core domain and the stream output are in reset from the third
    // core_clk edge after core_rst_n falls until the first word can move.
    logic core_in_reset = 1'b1;
    int   core_reset_edges = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            if (core_reset_edges < 1000) core_reset_edges <= core_reset_edges + 1;
        end else begin
            core_reset_edges <= 0;
        end
    end

    task automatic assert_core_reset(input int cycles);
        @(posedge core_clk);
        #1;
        core_rst_n = 1'b0;
        core_in_reset = 1'b1;
        repeat (cycles) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
    endtask

    task automatic assert_sensor_reset(input int cycles);
        @(posedge sensor_clk);
        #2;
        sensor_rst_n = 1'b0;
        repeat (cycles) @(posedge sensor_clk);
        #2;
        sensor_rst_n = 1'b1;
    endtask

    task automatic assert_axil_reset(input int cycles);
        @(posedge axil_clk);
        #1;
        axil_rst_n = 1'b0;
        repeat (cycles) @(posedge axil_clk);
        #1;
        axil_rst_n = 1'b1;
    endtask

    task automatic wait_event_link_ready(input int limit);
        int waited;
        waited = 0;
        while (seen_ev_ready !== 1'b1 && waited < limit) begin
            @(posedge sensor_clk);
            waited++;
        end
        if (seen_ev_ready !== 1'b1) fail("ev_ready did not rise after reset");
    endtask

    task automatic reset_all();
        fork
            assert_core_reset(40);
            assert_sensor_reset(24);
            assert_axil_reset(16);
        join
        repeat (8) @(posedge core_clk);
        core_in_reset = 1'b0;
        wait_event_link_ready(200);
    endtask

    task automatic core_reset_pulse(input int cycles);
        assert_core_reset(cycles);
        repeat (6) @(posedge core_clk);
        core_in_reset = 1'b0;
        wait_event_link_ready(200);
    endtask

    // m_axis_tvalid is low from the third core_clk edge after the fall
    always @(posedge core_clk) begin
        if (!core_rst_n && core_reset_edges >= 3 && seen_tvalid !== 1'b0)
            fail("m_axis_tvalid high during core reset");
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------

    logic    axil_busy = 1'b0;
    realtime axil_address_time;
    realtime axil_write_time;
    longint  axil_address_cycle;
    longint  axil_write_cycle;

    task automatic axil_acquire();
        while (axil_busy) @(posedge axil_clk);
        axil_busy = 1'b1;
    endtask

    task automatic axil_release();
        axil_busy = 1'b0;
    endtask

    task automatic axil_write(input logic [7:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [1:0] response);
        int waited;
        axil_acquire();
        @(posedge axil_clk);
        #1;
        s_axil_awaddr  = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = data;
        s_axil_wstrb   = strobe;
        s_axil_wvalid  = 1'b1;
        waited = 0;
        do begin
            @(posedge axil_clk);
            waited++;
        end while (!(seen_awready === 1'b1 && seen_wready === 1'b1) && waited < 2000);
        if (waited >= 2000) fail($sformatf("write to 0x%02h not taken", address));
        axil_write_time  = $realtime;
        axil_write_cycle = core_cycle;
        #1;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        waited = 0;
        do begin
            @(posedge axil_clk);
            waited++;
        end while (!(seen_bvalid === 1'b1 && s_axil_bready) && waited < 2000);
        if (waited >= 2000) fail($sformatf("no write response for 0x%02h", address));
        response = seen_bresp;
        axil_release();
    endtask

    task automatic axil_read(input logic [7:0] address, output logic [31:0] data,
                             output logic [1:0] response);
        int waited;
        axil_acquire();
        @(posedge axil_clk);
        #1;
        s_axil_araddr  = address;
        s_axil_arvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge axil_clk);
            waited++;
        end while (seen_arready !== 1'b1 && waited < 2000);
        if (waited >= 2000) fail($sformatf("read of 0x%02h not taken", address));
        axil_address_time  = $realtime;
        axil_address_cycle = core_cycle;
        #1;
        s_axil_arvalid = 1'b0;
        waited = 0;
        do begin
            @(posedge axil_clk);
            waited++;
        end while (!(seen_rvalid === 1'b1 && s_axil_rready) && waited < 2000);
        if (waited >= 2000) fail($sformatf("no read data for 0x%02h", address));
        data     = seen_rdata;
        response = seen_rresp;
        axil_release();
    endtask

    function automatic string register_name(input logic [7:0] address);
        case (address & 8'hFC)
            CTRL:              return "CTRL";
            CLEAR:             return "CLEAR";
            THRESHOLD:         return "THRESHOLD";
            BOUNDS:            return "BOUNDS";
            BAND:              return "BAND";
            CYCLE_LIMIT:       return "CYCLE_LIMIT";
            MATCH_LIMITS:      return "MATCH_LIMITS";
            FIFO_LEVEL:        return "FIFO_LEVEL";
            EVENT_COUNT:       return "EVENT_COUNT";
            DROP_COUNT:        return "DROP_COUNT";
            MATCH_COUNT:       return "MATCH_COUNT";
            UNQUALIFIED_COUNT: return "UNQUALIFIED_COUNT";
            ABANDON_COUNT:     return "ABANDON_COUNT";
            ROTATION_COUNT:    return "ROTATION_COUNT";
            THRESHOLD_NOW:     return "THRESHOLD_NOW";
            MEAN_DISTANCE:     return "MEAN_DISTANCE";
            TILE_MATCHES_01:   return "TILE_MATCHES_01";
            TILE_MATCHES_23:   return "TILE_MATCHES_23";
            ID:                return "ID";
            default:           return "unmapped";
        endcase
    endfunction

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        logic [1:0] response;
        axil_write(address, data, 4'hF, response);
        if (response !== OKAY)
            fail($sformatf("write 0x%08h to %s (0x%02h) answered %0d", data, register_name(address),
                           address, response));
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data);
        logic [1:0] response;
        axil_read(address, data, response);
        if (response !== OKAY)
            fail($sformatf("read of %s (0x%02h) answered %0d", register_name(address), address, response));
    endtask

    task automatic check_register(input logic [7:0] address, input logic [31:0] expected);
        logic [31:0] data;
        read_register(address, data);
        if (data !== expected)
            fail($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h", register_name(address), address,
                           data, expected));
    endtask

    // ------------------------------------------------------------------------
    // Event link
    // ------------------------------------------------------------------------

    int      events_sent      = 0;
    int      no_gap_remaining = 0;
    bit      watch_full       = 1'b0;
    bit      full_seen        = 1'b0;
    bit      link_stop        = 1'b0;
    realtime last_accept_time;

    // The link drives a new word at a falling edge and drops ev_valid just
    // after the edge that takes it, so it never changes on a rising edge.
    task automatic send_event(input logic [31:0] word, input int gap);
        bit taken;
        repeat (gap) @(posedge sensor_clk);
        @(negedge sensor_clk);
        ev_data  = word;
        ev_valid = 1'b1;
        taken = 1'b0;
        while (!taken && !link_stop) begin
            @(posedge sensor_clk);
            if (seen_ev_ready === 1'b1 && sensor_rst_n) begin
                taken = 1'b1;
                last_accept_time = $realtime;
            end else begin
                if (no_gap_remaining > 0) begin
                    fail($sformatf("ev_ready low with %0d events of a full-rate burst to go",
                                   no_gap_remaining));
                    no_gap_remaining = 0;
                end
                if (watch_full) full_seen = 1'b1;
            end
        end
        #1;
        if (taken) begin
            events_sent++;
            if (no_gap_remaining > 0) no_gap_remaining--;
        end
        ev_valid = 1'b0;
    endtask

    // ev_ready is low from the third sensor_clk edge after sensor_rst_n falls
    int sensor_reset_edges = 0;

    always @(posedge sensor_clk) begin
        if (!sensor_rst_n && sensor_reset_edges >= 3 && seen_ev_ready !== 1'b0)
            fail("ev_ready high during sensor reset");
        if (!sensor_rst_n) begin
            if (sensor_reset_edges < 1000) sensor_reset_edges <= sensor_reset_edges + 1;
        end else begin
            sensor_reset_edges <= 0;
        end
    end

    // ------------------------------------------------------------------------
    // Stream monitor and scoreboard
    // ------------------------------------------------------------------------

    int          ready_mode     = READY_HIGH;
    int          ready_override = -1;
    bit          check_words    = 1'b0;
    int          words_received = 0;
    realtime     last_word_time = 0;
    logic        held_valid     = 1'b0;
    logic [63:0] held_data;

    int          expected_kind [int];
    logic [63:0] expected_word [int];
    bit          expected_seen [int];

    bit          probe_armed    = 1'b0;
    int          probe_stamp    = -1;
    realtime     probe_time;
    int          match_cycles   = -1;
    int          probes_done    = 0;

    longint      word_cycles [$];

    bit          latency_armed   = 1'b0;
    int          latency_stamp   = -1;
    realtime     latency_time;
    int          latency_probes  = 0;
    int          latency_checked = 0;

    // matches and distance sums of the words seen, by sequence and tile
    int          slice_matches  [8][4];
    int          slice_distance [8];
    logic [31:0] last_mean = '0;

    function automatic void clear_slice_statistics();
        for (int sequence_index = 0; sequence_index < 8; sequence_index++) begin
            slice_distance[sequence_index] = 0;
            for (int tile = 0; tile < 4; tile++) slice_matches[sequence_index][tile] = 0;
        end
    endfunction

    function automatic int magnitude(input logic [5:0] value);
        return value[5] ? int'(-$signed(value)) : int'(value);
    endfunction

    always @(posedge core_clk) begin
        #1;
        case (ready_override >= 0 ? ready_override : ready_mode)
            READY_LOW:  m_axis_tready = 1'b0;
            READY_HIGH: m_axis_tready = 1'b1;
            default:    m_axis_tready = 1'($urandom_range(0, 1));
        endcase
    end

    function automatic string word_text(input logic [63:0] word);
        return $sformatf("tile %0d x %0d y %0d d (%0d,%0d) scale %0d dist %0d pol %0d ts %0d seq %0d full (%0d,%0d)",
                         word[63:62], word[61:53], word[52:45], $signed(word[44:42]),
                         $signed(word[41:39]), word[38:37], word[36:30], word[29], word[28:15],
                         word[14:12], $signed(word[11:6]), $signed(word[5:0]));
    endfunction

    function automatic string field_differences(input logic [63:0] expected, input logic [63:0] seen);
        string text;
        text = "";
        if (expected[63:62] != seen[63:62]) text = {text, " tile"};
        if (expected[61:53] != seen[61:53]) text = {text, " x"};
        if (expected[52:45] != seen[52:45]) text = {text, " y"};
        if (expected[44:42] != seen[44:42]) text = {text, " dx"};
        if (expected[41:39] != seen[41:39]) text = {text, " dy"};
        if (expected[38:37] != seen[38:37]) text = {text, " scale"};
        if (expected[36:30] != seen[36:30]) text = {text, " distance"};
        if (expected[29]    != seen[29])    text = {text, " polarity"};
        if (expected[28:15] != seen[28:15]) text = {text, " timestamp"};
        if (expected[14:12] != seen[14:12]) text = {text, " sequence"};
        if (expected[11:6]  != seen[11:6])  text = {text, " dx_full"};
        if (expected[5:0]   != seen[5:0])   text = {text, " dy_full"};
        return text;
    endfunction

    // The write pointer of the event moves on the sensor_clk edge after its
    // acceptance. A core_clk edge within 0.1 ns of it may see the pointer
    // either way, so such a probe is left out.
    task automatic arm_latency(input int stamp);
        realtime phase_time;
        if (latency_stamp >= 0) fail($sformatf("latency probe %0d still open", latency_stamp));
        @(posedge sensor_clk);
        phase_time = $realtime / core_period - 0.5;
        phase_time = phase_time - $floor(phase_time);
        if (phase_time < 0.1 / core_period || phase_time > 1.0 - 0.1 / core_period) begin
            $display("note: latency probe %0d skipped, sensor_clk edge at a core_clk edge", stamp);
        end else begin
            latency_stamp = stamp;
            latency_time  = $realtime;
            latency_probes++;
        end
    endtask

    task automatic check_latency(input int stamp);
        int cycles;
        cycles = int'($ceil(($realtime - latency_time) / core_period));
        $display("latency %0d core cycles for timestamp %0d", cycles, stamp);
        if (cycles != MATCH_LATENCY)
            fail($sformatf("latency %0d core cycles for timestamp %0d, expected %0d", cycles, stamp,
                           MATCH_LATENCY));
        latency_checked++;
    endtask

    task automatic word_taken(input logic [63:0] word);
        int stamp;
        int cycles;
        words_received++;
        last_word_time = $realtime;
        word_cycles.push_back(core_cycle);
        stamp = int'(word[28:15]);
        if (!$isunknown(word)) begin
            slice_matches[word[14:12]][word[63:62]]++;
            slice_distance[word[14:12]] += magnitude(word[11:6]) + magnitude(word[5:0]);
        end
        if (probe_stamp == stamp) begin
            cycles = int'($ceil(($realtime - probe_time) / core_period));
            $display("match time %0d core cycles for timestamp %0d", cycles, stamp);
            if (cycles > MATCH_LIMIT)
                fail($sformatf("match time %0d core cycles above %0d", cycles, MATCH_LIMIT));
            if (cycles > match_cycles) match_cycles = cycles;
            probe_stamp = -1;
            probes_done++;
        end
        if (latency_stamp == stamp) begin
            check_latency(stamp);
            latency_stamp = -1;
        end
        if (!check_words) return;
        if ($isunknown(word)) begin
            fail($sformatf("stream word with unknown bits %h", word));
        end else if (!expected_kind.exists(stamp)) begin
            fail($sformatf("word for an unknown event: %s", word_text(word)));
        end else if (expected_kind[stamp] > WORD_OPTIONAL) begin
            fail($sformatf("word for an event that qualifies at no scale: %s", word_text(word)));
        end else if (expected_seen[stamp]) begin
            fail($sformatf("second word for one event: %s", word_text(word)));
        end else begin
            expected_seen[stamp] = 1'b1;
            if (word !== expected_word[stamp])
                fail($sformatf("word differs in%s: seen %s, expected %s",
                               field_differences(expected_word[stamp], word), word_text(word),
                               word_text(expected_word[stamp])));
        end
    endtask

    always @(posedge core_clk) begin
        if (core_rst_n && !core_in_reset) begin
            if (held_valid && (seen_tvalid !== 1'b1 || seen_tdata !== held_data))
                fail("m_axis word changed or dropped before it was taken");
            if ($isunknown(seen_tvalid)) fail("m_axis_tvalid unknown");
            if (seen_tvalid === 1'b1 && m_axis_tready) word_taken(seen_tdata);
            held_valid <= seen_tvalid === 1'b1 && !m_axis_tready;
            held_data  <= seen_tdata;
        end else begin
            held_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Measurements
    // ------------------------------------------------------------------------

    real event_cycles = -1.0;

    task automatic measure_event_rate();
        logic [31:0] start_count;
        logic [31:0] first_count;
        logic [31:0] last_count;
        realtime first_time;
        realtime last_time;
        read_register(EVENT_COUNT, start_count);
        do begin
            repeat (20) @(posedge core_clk);
            read_register(EVENT_COUNT, first_count);
        end while (first_count < start_count + 64);
        first_time = axil_address_time;
        repeat (1200) @(posedge core_clk);
        read_register(EVENT_COUNT, last_count);
        last_time = axil_address_time;
        event_cycles = ((last_time - first_time) / core_period) / real'(last_count - first_count);
        $display("event rate %0d events in %0.1f core cycles", last_count - first_count,
                 (last_time - first_time) / core_period);
    endtask

    task automatic check_fifo_level_when_full();
        logic [31:0] level;
        wait (full_seen);
        read_register(FIFO_LEVEL, level);
        $display("FIFO level %0d with ev_ready low, HIGH_WATER %0d", level[9:0], level[31]);
        if (level[9:0] > 512 || level[9:0] < 496)
            fail($sformatf("FIFO level %0d when the FIFO is full", level[9:0]));
        if (level[31] !== 1'b1) fail("HIGH_WATER clear with the FIFO full");
        if (level[30:10] !== '0) fail($sformatf("FIFO_LEVEL reads 0x%08h, unused bits set", level));
    endtask

    // ------------------------------------------------------------------------
    // Case interpreter
    // ------------------------------------------------------------------------

    logic [63:0] stimulus [STIMULUS_DEPTH];
    logic [67:0] expected [EXPECTED_DEPTH];
    bit          skip_case_reset = 1'b0;
    bit          case_checks     = 1'b1;

    task automatic load_case(input string name);
        int index;
        int stamp;
        for (index = 0; index < STIMULUS_DEPTH; index++) stimulus[index] = {OP_END, 60'd0};
        for (index = 0; index < EXPECTED_DEPTH; index++) expected[index] = {4'hF, 64'd0};
        $readmemh({"tests/cases/", name, ".stim.hex"}, stimulus);
        $readmemh({"tests/cases/", name, ".expect.hex"}, expected);
        expected_kind.delete();
        expected_word.delete();
        expected_seen.delete();
        for (index = 0; index < EXPECTED_DEPTH; index++) begin
            if (expected[index][67:64] == 4'hF) break;
            stamp = int'(expected[index][28:15]);
            expected_kind[stamp] = int'(expected[index][67:64]);
            expected_word[stamp] = expected[index][63:0];
            expected_seen[stamp] = 1'b0;
        end
        if (stimulus[0][63:60] == OP_END) fail({"empty or missing case ", name});
    endtask

    task automatic settle(input int cycles);
        logic [31:0] level;
        int polls;
        polls = 0;
        do begin
            repeat (16) @(posedge core_clk);
            read_register(FIFO_LEVEL, level);
            if (level[30:10] !== '0) fail($sformatf("FIFO_LEVEL reads 0x%08h, unused bits set", level));
            polls++;
        end while (level[9:0] != 0 && polls < 20000);
        if (level[9:0] != 0) fail("FIFO does not drain");
        repeat (cycles) @(posedge core_clk);
        while ($realtime - last_word_time < cycles * core_period) @(posedge core_clk);
    endtask

    task automatic wait_rotation(input int count);
        logic [31:0] rotations;
        int polls;
        polls = 0;
        do begin
            read_register(ROTATION_COUNT, rotations);
            polls++;
        end while (rotations < count && polls < 40000);
        if (rotations < count) fail($sformatf("rotation %0d does not come", count));
    endtask

    task automatic account(input string name);
        int counts [16];
        int missing [16];
        int required_missing;
        logic [31:0] stream_count;
        logic [31:0] unqualified;
        logic [31:0] abandoned;
        int spare;
        int floor_spare;
        int low;
        int high;
        for (int kind = 0; kind < 16; kind++) begin
            counts[kind] = 0;
            missing[kind] = 0;
        end
        required_missing = 0;
        foreach (expected_kind[key]) begin
            counts[expected_kind[key]]++;
            if (expected_kind[key] <= WORD_OPTIONAL && !expected_seen[key]) begin
                missing[expected_kind[key]]++;
                if (expected_kind[key] == WORD_REQUIRED) begin
                    required_missing++;
                    if (required_missing <= 8)
                        fail($sformatf("no word for a paced event: expected %s",
                                       word_text(expected_word[key])));
                end
            end
        end
        read_register(MATCH_COUNT, stream_count);
        read_register(UNQUALIFIED_COUNT, unqualified);
        read_register(ABANDON_COUNT, abandoned);
        $display("case %s: %0d words, %0d of %0d required, %0d of %0d abandonable, %0d of %0d optional",
                 name, words_received, counts[WORD_REQUIRED] - missing[WORD_REQUIRED],
                 counts[WORD_REQUIRED], counts[WORD_ABANDONABLE] - missing[WORD_ABANDONABLE],
                 counts[WORD_ABANDONABLE], counts[WORD_OPTIONAL] - missing[WORD_OPTIONAL],
                 counts[WORD_OPTIONAL]);
        $display("case %s: MATCH_COUNT %0d UNQUALIFIED_COUNT %0d ABANDON_COUNT %0d", name, stream_count,
                 unqualified, abandoned);
        if (required_missing > 8) fail($sformatf("%0d required words missing", required_missing));
        if (stream_count != words_received)
            fail($sformatf("MATCH_COUNT %0d against %0d words on the stream", stream_count, words_received));
        if (abandoned < missing[WORD_ABANDONABLE])
            fail($sformatf("%0d abandonable words missing but ABANDON_COUNT is %0d",
                           missing[WORD_ABANDONABLE], abandoned));

        // Abandoned matches beyond the missing abandonable words come from
        // optional words or from matches that would count as unqualified.
        spare = int'(abandoned) - missing[WORD_ABANDONABLE];
        if (spare > missing[WORD_OPTIONAL] + counts[UNQUALIFIED_ABANDONABLE] + counts[UNQUALIFIED_OPTIONAL])
            fail($sformatf("ABANDON_COUNT %0d above the matches that can be abandoned", abandoned));
        low  = counts[UNQUALIFIED_REQUIRED] + counts[UNQUALIFIED_ABANDONABLE]
             - (spare < counts[UNQUALIFIED_ABANDONABLE] ? spare : counts[UNQUALIFIED_ABANDONABLE]);
        floor_spare = spare - missing[WORD_OPTIONAL] - counts[UNQUALIFIED_OPTIONAL];
        high = counts[UNQUALIFIED_REQUIRED] + counts[UNQUALIFIED_ABANDONABLE]
             - (floor_spare > 0 ? floor_spare : 0) + counts[UNQUALIFIED_OPTIONAL];
        if (int'(unqualified) < low || int'(unqualified) > high)
            fail($sformatf("UNQUALIFIED_COUNT %0d outside %0d to %0d", unqualified, low, high));
    endtask

    // The statistics of a closed slice must agree with the words of that
    // slice on the stream, whatever the number of matches.
    task automatic check_slice_statistics(input int sequence_index);
        int          tile_count [4];
        int          total;
        logic [31:0] expected_mean;
        logic [31:0] pair;
        logic [31:0] mean;
        total = 0;
        for (int tile = 0; tile < 4; tile++) begin
            tile_count[tile] = slice_matches[sequence_index][tile] > 2047 ? 2047
                                                                     : slice_matches[sequence_index][tile];
            total += tile_count[tile];
        end
        read_register(TILE_MATCHES_01, pair);
        if (pair !== {5'd0, 11'(tile_count[1]), 5'd0, 11'(tile_count[0])})
            fail($sformatf("TILE_MATCHES_01 0x%08h, the stream has %0d and %0d words of sequence %0d",
                           pair, tile_count[0], tile_count[1], sequence_index));
        read_register(TILE_MATCHES_23, pair);
        if (pair !== {5'd0, 11'(tile_count[3]), 5'd0, 11'(tile_count[2])})
            fail($sformatf("TILE_MATCHES_23 0x%08h, the stream has %0d and %0d words of sequence %0d",
                           pair, tile_count[2], tile_count[3], sequence_index));
        expected_mean = last_mean;
        if (total > 0) begin
            expected_mean = 32'(16 * slice_distance[sequence_index] / total);
            if (expected_mean > 1023) expected_mean = 1023;
        end
        read_register(MEAN_DISTANCE, mean);
        $display("slice statistics of sequence %0d: matches %0d %0d %0d %0d, distance %0d, mean %0d",
                 sequence_index, tile_count[0], tile_count[1], tile_count[2], tile_count[3],
                 slice_distance[sequence_index], mean);
        if (mean !== expected_mean)
            fail($sformatf("MEAN_DISTANCE %0d, the stream gives %0d over %0d words", mean,
                           expected_mean, total));
        last_mean = mean;
        slice_distance[sequence_index] = 0;
        for (int tile = 0; tile < 4; tile++) slice_matches[sequence_index][tile] = 0;
    endtask

    task automatic run_case(input string name);
        logic [63:0] operation;
        logic [1:0]  response;
        int          index;
        phase = name;
        load_case(name);
        words_received = 0;
        clear_slice_statistics();
        check_words = 1'b1;
        for (index = 0; index < STIMULUS_DEPTH; index++) begin
            operation = stimulus[index];
            case (operation[63:60])
                OP_EVENT: begin
                    if (latency_armed) begin
                        latency_armed = 1'b0;
                        send_event(operation[31:0], int'(operation[47:32]));
                        // The stamp is copied as the fork starts, because a
                        // simulator may evaluate the forked call's argument
                        // only after operation holds the next line.
                        fork
                            automatic int stamp = int'(operation[13:0]);
                            arm_latency(stamp);
                        join_none
                    end else if (probe_armed) begin
                        probe_armed = 1'b0;
                        send_event(operation[31:0], int'(operation[47:32]));
                        probe_stamp = int'(operation[13:0]);
                        probe_time  = last_accept_time;
                    end else begin
                        send_event(operation[31:0], int'(operation[47:32]));
                    end
                end
                OP_WRITE: begin
                    axil_write(operation[39:32], operation[31:0], operation[43:40], response);
                    if (response !== OKAY)
                        fail($sformatf("write to %s (0x%02h) answered %0d", register_name(operation[39:32]),
                                       operation[39:32], response));
                end
                OP_CHECK: if (case_checks) check_register(operation[39:32], operation[31:0]);
                OP_SETTLE: settle(int'(operation[31:0]));
                OP_READY: ready_mode = int'(operation[1:0]);
                OP_ACCOUNT: if (case_checks) account(name);
                OP_MARK: begin
                    case (int'(operation[7:0]))
                        MARK_MATCH_TIME: probe_armed = 1'b1;
                        MARK_LATENCY:    latency_armed = 1'b1;
                        MARK_EVENT_RATE: fork measure_event_rate(); join_none
                        MARK_NO_GAP: no_gap_remaining = int'(operation[31:8]);
                        MARK_FULL: begin
                            watch_full = 1'b1;
                            full_seen = 1'b0;
                            fork check_fifo_level_when_full(); join_none
                        end
                        default: fail("unknown mark");
                    endcase
                end
                OP_WAIT_ROTATION: wait_rotation(int'(operation[31:0]));
                OP_DELAY: repeat (int'(operation[31:0])) @(posedge core_clk);
                OP_RESET: begin
                    if (!skip_case_reset) core_reset_pulse(30);
                    words_received = 0;
                    clear_slice_statistics();
                    last_mean = '0;
                end
                OP_STATISTICS: if (case_checks) check_slice_statistics(int'(operation[2:0]));
                OP_END: break;
                default: fail($sformatf("unknown operation %h", operation));
            endcase
        end
        if (watch_full && !full_seen) fail("ev_ready never fell in a burst that fills the FIFO");
        watch_full = 1'b0;
        no_gap_remaining = 0;
    endtask

    // ------------------------------------------------------------------------
    // Register block run
    // ------------------------------------------------------------------------

    task automatic expect_response(input string what, input logic [1:0] seen, input logic [1:0] wanted);
        if (seen !== wanted) fail($sformatf("%s answered %0d, expected %0d", what, seen, wanted));
    endtask

    task automatic check_reset_values();
        check_register(CTRL, 32'h0000_0001);
        check_register(CLEAR, 32'h0000_0000);
        check_register(THRESHOLD, 32'h0000_0800);
        check_register(BOUNDS, 32'h4000_0040);
        check_register(BAND, 32'h0030_0010);
        check_register(CYCLE_LIMIT, 32'h0000_0000);
        check_register(MATCH_LIMITS, 32'h000C_2805);
    endtask

    function automatic logic [31:0] read_only_value(input logic [7:0] address);
        case (address)
            THRESHOLD_NOW: return 32'h0000_0800;
            ID:            return ID_VALUE;
            default:       return 32'd0;
        endcase
    endfunction

    task automatic test_register_map();
        logic [31:0] data;
        logic [1:0]  response;
        logic [7:0]  read_only [12];
        logic [7:0]  unmapped [5];
        read_only = '{FIFO_LEVEL, EVENT_COUNT, DROP_COUNT, MATCH_COUNT, UNQUALIFIED_COUNT,
                      ABANDON_COUNT, ROTATION_COUNT, THRESHOLD_NOW, MEAN_DISTANCE,
                      TILE_MATCHES_01, TILE_MATCHES_23, ID};
        unmapped = '{8'h1C, 8'h50, 8'h54, 8'h80, 8'hFC};

        // reset values and reads of the read-only block
        phase = "reset values";
        check_reset_values();
        foreach (read_only[i]) check_register(read_only[i], read_only_value(read_only[i]));

        // writable bits
        phase = "field masks";
        write_register(CTRL, 32'hFFFF_FFFF);
        check_register(CTRL, 32'h0000_0003);
        write_register(THRESHOLD, 32'hFFFF_FFFF);
        check_register(THRESHOLD, 32'h0000_FFFF);
        write_register(BOUNDS, 32'hFFFF_FFFF);
        check_register(BOUNDS, 32'hFFFF_FFFF);
        write_register(BAND, 32'hFFFF_FFFF);
        check_register(BAND, 32'h03FF_03FF);
        write_register(CYCLE_LIMIT, 32'hFFFF_FFFF);
        check_register(CYCLE_LIMIT, 32'h00FF_FFFF);
        write_register(MATCH_LIMITS, 32'hFFFF_FFFF);
        check_register(MATCH_LIMITS, 32'h007F_7F7F);
        write_register(CYCLE_LIMIT, 32'd0);
        write_register(CTRL, 32'h0000_0001);
        write_register(THRESHOLD, 32'h0000_0800);
        write_register(BOUNDS, 32'h4000_0040);
        write_register(BAND, 32'h0030_0010);
        write_register(MATCH_LIMITS, 32'h000C_2805);
        check_reset_values();

        // byte strobes
        phase = "byte strobes";
        axil_write(BOUNDS, 32'h1122_3344, 4'b0101, response);
        expect_response("strobed write", response, OKAY);
        check_register(BOUNDS, 32'h4022_0044);
        axil_write(BOUNDS, 32'h5566_7788, 4'b1010, response);
        check_register(BOUNDS, 32'h5522_7744);
        axil_write(THRESHOLD, 32'h0000_1234, 4'b0000, response);
        expect_response("write without strobes", response, OKAY);
        check_register(THRESHOLD, 32'h0000_0800);
        axil_write(THRESHOLD, 32'hFFFF_0312, 4'b0001, response);
        check_register(THRESHOLD, 32'h0000_0812);
        axil_write(THRESHOLD, 32'hFFFF_0312, 4'b0010, response);
        check_register(THRESHOLD, 32'h0000_0312);
        write_register(BOUNDS, 32'h4000_0040);
        write_register(THRESHOLD, 32'h0000_0800);

        // read-only and unmapped addresses
        phase = "responses";
        foreach (read_only[i]) begin
            axil_write(read_only[i], 32'hFFFF_FFFF, 4'hF, response);
            expect_response($sformatf("write to read-only %s", register_name(read_only[i])), response,
                            SLVERR);
        end
        axil_read(CLEAR, data, response);
        expect_response("read of CLEAR", response, OKAY);
        if (data !== 32'd0) fail("CLEAR does not read 0");
        foreach (unmapped[i]) begin
            axil_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
            expect_response($sformatf("write to unmapped 0x%02h", unmapped[i]), response, DECERR);
            axil_read(unmapped[i], data, response);
            expect_response($sformatf("read of unmapped 0x%02h", unmapped[i]), response, DECERR);
            if (data !== 32'd0) fail($sformatf("unmapped 0x%02h reads 0x%08h", unmapped[i], data));
        end
        check_reset_values();
        foreach (read_only[i]) begin
            read_register(read_only[i], data);
            if (read_only[i] != THRESHOLD_NOW && data !== read_only_value(read_only[i]))
                fail($sformatf("%s reads 0x%08h after the writes to the read-only registers, expected 0x%08h",
                               register_name(read_only[i]), data, read_only_value(read_only[i])));
        end

        // identification register
        phase = "ID";
        check_register(ID, ID_VALUE);
        axil_write(ID, ~ID_VALUE, 4'hF, response);
        expect_response($sformatf("write of 0x%08h to ID", ~ID_VALUE), response, SLVERR);
        axil_write(ID, 32'h0000_0003, 4'b0001, response);
        expect_response("write to byte 0 of ID", response, SLVERR);
        check_register(ID, ID_VALUE);
        check_reset_values();
        check_register(CLEAR, 32'd0);

        // low address bits are ignored
        phase = "address bits";
        axil_write(THRESHOLD | 8'h3, 32'h0000_0456, 4'hF, response);
        expect_response("write to 0x0B", response, OKAY);
        axil_read(THRESHOLD | 8'h1, data, response);
        expect_response("read of 0x09", response, OKAY);
        if (data !== 32'h0000_0456) fail($sformatf("0x09 reads 0x%08h", data));
        write_register(THRESHOLD, 32'h0000_0800);
    endtask

    task automatic test_handshakes();
        logic [31:0] data;
        logic [31:0] old_value;
        bit          write_taken;
        bit          read_taken;
        realtime     write_edge;
        realtime     read_edge;
        int          waited;

        // write address without data, and data without address
        phase = "address without data";
        axil_acquire();
        @(posedge axil_clk);
        #1;
        s_axil_awaddr  = THRESHOLD;
        s_axil_awvalid = 1'b1;
        repeat (6) begin
            @(posedge axil_clk);
            if (seen_awready === 1'b1 || seen_wready === 1'b1 || seen_bvalid === 1'b1)
                fail("write taken without its data");
        end
        #1;
        s_axil_awvalid = 1'b0;
        s_axil_wdata   = 32'h0000_0321;
        s_axil_wstrb   = 4'hF;
        s_axil_wvalid  = 1'b1;
        repeat (6) begin
            @(posedge axil_clk);
            if (seen_awready === 1'b1 || seen_wready === 1'b1 || seen_bvalid === 1'b1)
                fail("write taken without its address");
        end
        #1;
        s_axil_awvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge axil_clk);
            waited++;
        end while (!(seen_awready === 1'b1 && seen_wready === 1'b1) && waited < 100);
        #1;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;

        // response held while bready is low, no second write taken
        s_axil_bready = 1'b0;
        s_axil_awaddr  = CYCLE_LIMIT;
        s_axil_wdata   = 32'h0000_0077;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid  = 1'b1;
        repeat (2) @(posedge axil_clk);
        repeat (8) begin
            @(posedge axil_clk);
            if (seen_bvalid !== 1'b1) fail("write response dropped while bready is low");
            if (seen_awready === 1'b1) fail("second write taken with a response pending");
        end
        #1;
        s_axil_bready = 1'b1;
        waited = 0;
        do begin
            @(posedge axil_clk);
            waited++;
        end while (!(seen_awready === 1'b1 && seen_wready === 1'b1) && waited < 100);
        #1;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        repeat (3) @(posedge axil_clk);
        axil_release();
        check_register(THRESHOLD, 32'h0000_0321);
        check_register(CYCLE_LIMIT, 32'h0000_0077);
        write_register(CYCLE_LIMIT, 32'd0);

        // read data held while rready is low
        phase = "read back-pressure";
        axil_acquire();
        @(posedge axil_clk);
        #1;
        s_axil_rready  = 1'b0;
        s_axil_araddr  = THRESHOLD;
        s_axil_arvalid = 1'b1;
        do @(posedge axil_clk); while (seen_arready !== 1'b1);
        #1;
        s_axil_araddr = BOUNDS;
        repeat (2) @(posedge axil_clk);
        repeat (8) begin
            @(posedge axil_clk);
            if (seen_rvalid !== 1'b1 || seen_rdata !== 32'h0000_0321)
                fail("read data not held while rready is low");
            if (seen_arready === 1'b1) fail("second read taken with data pending");
        end
        #1;
        s_axil_rready = 1'b1;
        do @(posedge axil_clk); while (seen_arready !== 1'b1);
        #1;
        s_axil_arvalid = 1'b0;
        do @(posedge axil_clk); while (seen_rvalid !== 1'b1);
        if (seen_rdata !== 32'h4000_0040) fail("second read returns the wrong register");
        axil_release();

        // write and read of one register in the same cycle
        phase = "write against read";
        for (int trial = 0; trial < 4; trial++) begin
            read_register(THRESHOLD, old_value);
            axil_acquire();
            @(posedge axil_clk);
            #1;
            s_axil_awaddr  = THRESHOLD;
            s_axil_wdata   = 32'h0000_0100 + trial;
            s_axil_wstrb   = 4'hF;
            s_axil_awvalid = 1'b1;
            s_axil_wvalid  = 1'b1;
            s_axil_araddr  = THRESHOLD;
            s_axil_arvalid = 1'b1;
            write_taken = 1'b0;
            read_taken  = 1'b0;
            waited = 0;
            while (!(write_taken && read_taken) && waited < 100) begin
                @(posedge axil_clk);
                waited++;
                if (!write_taken && seen_awready === 1'b1 && seen_wready === 1'b1) begin
                    write_taken = 1'b1;
                    write_edge = $realtime;
                end
                if (!read_taken && seen_arready === 1'b1) begin
                    read_taken = 1'b1;
                    read_edge = $realtime;
                end
                #1;
                if (write_taken) begin
                    s_axil_awvalid = 1'b0;
                    s_axil_wvalid  = 1'b0;
                end
                if (read_taken) s_axil_arvalid = 1'b0;
            end
            do @(posedge axil_clk); while (seen_rvalid !== 1'b1);
            data = seen_rdata;
            repeat (2) @(posedge axil_clk);
            axil_release();
            if (read_edge <= write_edge && data !== old_value)
                fail($sformatf("read in the write's cycle returns 0x%08h, expected the old 0x%08h",
                               data, old_value));
            if (read_edge > write_edge && data !== 32'h0000_0100 + trial)
                fail($sformatf("read after the write returns 0x%08h", data));
            if (read_edge != write_edge)
                $display("note: write and read taken %0.1f ns apart", read_edge - write_edge);
            check_register(THRESHOLD, 32'h0000_0100 + trial);
        end
        write_register(THRESHOLD, 32'h0000_0800);
    endtask

    // A read presented with the release of axil_rst_n is taken on the first
    // edge after the two-stage synchronizer has released: its first stage
    // rises on edge 1, its second on edge 2, and arready on edge 3.
    task automatic test_reset_release();
        int edges;
        phase = "axil reset release";
        for (int trial = 0; trial < 2; trial++) begin
            axil_acquire();
            @(posedge axil_clk);
            #1;
            axil_rst_n = 1'b0;
            repeat (8) @(posedge axil_clk);
            #1;
            axil_rst_n     = 1'b1;
            s_axil_araddr  = trial == 0 ? THRESHOLD : MATCH_LIMITS;
            s_axil_arvalid = 1'b1;
            edges = 0;
            do begin
                @(posedge axil_clk);
                edges++;
            end while (seen_arready !== 1'b1 && edges < 20);
            #1;
            s_axil_arvalid = 1'b0;
            do @(posedge axil_clk); while (seen_rvalid !== 1'b1);
            axil_release();
            if (edges != 5)
                fail($sformatf("read after the axil reset taken by edge %0d, expected edge 4", edges - 1));
            check_reset_values();
        end
    endtask

    // Each clear is written at a random point of a random word stream; the
    // counter read afterwards must equal the words after one fixed point of
    // the clear and before one fixed point of the read in every trial.
    task automatic test_clear_collisions();
        longint clear_cycle [16];
        longint read_cycle [16];
        logic [31:0] value [16];
        int consistent;
        int count;
        phase = "clear against increments";
        for (int trial = 0; trial < 16; trial++) begin
            ready_override = READY_LOW;
            repeat (300 + $urandom_range(0, 200)) @(posedge core_clk);
            ready_override = READY_RANDOM;
            repeat ($urandom_range(0, 12)) @(posedge core_clk);
            write_register(CLEAR, CLEAR_COUNTERS);
            clear_cycle[trial] = axil_write_cycle;
            repeat ($urandom_range(2, 30)) @(posedge core_clk);
            read_register(MATCH_COUNT, value[trial]);
            read_cycle[trial] = axil_address_cycle;
        end
        ready_override = -1;
        consistent = 0;
        for (int after_clear = -4; after_clear <= 8; after_clear++) begin
            for (int before_read = -2; before_read <= 8; before_read++) begin
                bit all;
                all = 1'b1;
                for (int trial = 0; trial < 16; trial++) begin
                    count = 0;
                    foreach (word_cycles[i]) begin
                        if (word_cycles[i] > clear_cycle[trial] + longint'(after_clear)
                            && word_cycles[i] <= read_cycle[trial] - longint'(before_read)) count++;
                    end
                    if (count != int'(value[trial])) all = 1'b0;
                end
                if (all) consistent++;
            end
        end
        $display("clear trials: %0d words on the stream, %0d latency pairs fit", word_cycles.size(),
                 consistent);
        if (consistent == 0) begin
            fail("MATCH_COUNT after CLEAR fits no fixed clear and read latency");
            for (int trial = 0; trial < 16; trial++)
                $display("trial %0d clear %0d read %0d value %0d", trial, clear_cycle[trial],
                         read_cycle[trial], value[trial]);
        end
    endtask

    task automatic test_axil();
        logic [31:0] data;
        logic [1:0]  response;
        reset_all();
        test_register_map();
        test_handshakes();
        test_reset_release();

        // clears against a running word stream
        phase = "counters";
        configure_traffic();
        start_traffic();
        repeat (3000) @(posedge core_clk);
        test_clear_collisions();
        stop_traffic();

        // CLEAR zeroes every counter, and back-to-back events all count
        phase = "clear and count";
        check_words = 1'b0;
        settle(1500);
        write_register(CLEAR, CLEAR_COUNTERS);
        check_register(EVENT_COUNT, 32'd0);
        check_register(DROP_COUNT, 32'd0);
        check_register(MATCH_COUNT, 32'd0);
        check_register(UNQUALIFIED_COUNT, 32'd0);
        check_register(ABANDON_COUNT, 32'd0);
        check_register(ROTATION_COUNT, 32'd0);
        write_register(THRESHOLD, 32'h0000_FFFF);
        words_received = 0;
        for (int index = 0; index < 300; index++)
            send_event({9'(20 + 200 * (index % 2) + (index / 4) % 60),
                        8'(20 + 150 * ((index / 2) % 2) + (index / 16) % 40), 1'b0, 14'(index)}, 0);
        for (int index = 0; index < 20; index++)
            send_event({9'(320 + index), 8'(10), 1'b0, 14'(index)}, 0);
        settle(200);
        check_register(EVENT_COUNT, 32'd300);
        check_register(DROP_COUNT, 32'd20);

        // a write to ID with CLEAR's pattern clears nothing
        axil_write(ID, 32'h1, 4'hF, response);
        expect_response("write of 0x00000001 to ID", response, SLVERR);
        check_register(EVENT_COUNT, 32'd300);
        check_register(DROP_COUNT, 32'd20);
        check_register(THRESHOLD, 32'h0000_FFFF);
        check_register(ID, ID_VALUE);
        axil_write(CLEAR, CLEAR_COUNTERS, 4'b1110, response);
        expect_response("CLEAR without byte 0", response, OKAY);
        check_register(EVENT_COUNT, 32'd300);
        read_register(MATCH_COUNT, data);
        if (data != 32'(words_received)) fail("MATCH_COUNT differs from the stream");
    endtask

    // ------------------------------------------------------------------------
    // Reset runs
    // ------------------------------------------------------------------------

    bit          traffic_running   = 1'b0;
    logic [31:0] traffic_threshold = 32'h0000_0800;
    logic [31:0] traffic_limits    = 32'h000C_2805;

    // The traffic case's own THRESHOLD and MATCH_LIMITS keep its slices in
    // step with its textures, so that its matches qualify.
    task automatic configure_traffic();
        load_case("traffic");
        for (int index = 0; index < STIMULUS_DEPTH; index++) begin
            if (stimulus[index][63:60] == OP_WRITE && stimulus[index][39:32] == THRESHOLD)
                traffic_threshold = stimulus[index][31:0];
            if (stimulus[index][63:60] == OP_WRITE && stimulus[index][39:32] == MATCH_LIMITS)
                traffic_limits = stimulus[index][31:0];
            if (stimulus[index][63:60] == OP_EVENT) break;
        end
        write_register(THRESHOLD, traffic_threshold);
        write_register(MATCH_LIMITS, traffic_limits);
    endtask

    task automatic background_traffic();
        traffic_running = 1'b1;
        check_words = 1'b0;
        load_case("traffic");
        for (int index = 0; index < STIMULUS_DEPTH && !link_stop; index++) begin
            if (stimulus[index][63:60] == OP_END) index = 0;
            if (stimulus[index][63:60] == OP_EVENT)
                send_event(stimulus[index][31:0], int'(stimulus[index][47:32]));
        end
        traffic_running = 1'b0;
    endtask

    task automatic start_traffic();
        link_stop = 1'b0;
        fork background_traffic(); join_none
        wait (traffic_running);
    endtask

    task automatic stop_traffic();
        link_stop = 1'b1;
        while (traffic_running) @(posedge sensor_clk);
        #1;
        link_stop = 1'b0;
    endtask

    // Events dispatched after a reset are exactly those sent afterwards. A
    // rotation due at the reset may hold the dispatcher for up to 1,024
    // cycles, so the count is read only after that.
    task automatic check_fresh_events(input int first_expected);
        logic [31:0] first;
        logic [31:0] last;
        write_register(THRESHOLD, 32'h0000_FFFF);
        settle(100);
        repeat (1300) @(posedge core_clk);
        read_register(EVENT_COUNT, first);
        if (first_expected >= 0 && int'(first) != first_expected)
            fail($sformatf("EVENT_COUNT %0d after the reset, expected %0d", first, first_expected));
        for (int index = 0; index < 12; index++)
            send_event({9'(30 + 40 * (index % 6)), 8'(30 + 150 * (index / 6)), 1'b1, 14'(16000 + index)}, 1);
        settle(100);
        read_register(EVENT_COUNT, last);
        if (last != first + 12)
            fail($sformatf("EVENT_COUNT went from %0d to %0d for 12 events", first, last));
        write_register(THRESHOLD, traffic_threshold);
    endtask

    task automatic verify_with_smoke();
        skip_case_reset = 1'b1;
        run_case("smoke");
        skip_case_reset = 1'b0;
    endtask

    task automatic test_reset_alone();
        logic [31:0] data;
        logic [31:0] value;
        logic [1:0]  response;
        logic [63:0] word;
        reset_all();
        configure_traffic();

        // sensor reset alone in mid-traffic; the link presents an event in
        // the first cycle after it
        phase = "sensor reset alone";
        start_traffic();
        repeat (3000) @(posedge core_clk);
        assert_sensor_reset(24);
        repeat (300) @(posedge core_clk);
        stop_traffic();
        check_fresh_events(-1);
        check_register(THRESHOLD, traffic_threshold);

        // axil reset alone at both phases of core_clk, a read right after it
        for (int half = 0; half < 2; half++) begin
            phase = $sformatf("axil reset alone, phase %0d", half);
            start_traffic();
            repeat (2000) @(posedge core_clk);
            read_register(EVENT_COUNT, value);
            @(posedge axil_clk);
            if (half == 1) @(posedge core_clk);
            #(core_period - 0.3);
            axil_rst_n = 1'b0;
            repeat (12) begin
                @(posedge axil_clk);
                if (seen_awready === 1'b1 || seen_wready === 1'b1 || seen_arready === 1'b1
                    || seen_bvalid === 1'b1 || seen_rvalid === 1'b1)
                    fail("AXI4-Lite handshake output high in reset");
            end
            #1;
            axil_rst_n = 1'b1;
            axil_read(THRESHOLD, data, response);
            if (data !== 32'h0000_0800) fail($sformatf("THRESHOLD 0x%08h after axil reset", data));
            check_reset_values();
            repeat (1500) @(posedge core_clk);
            read_register(EVENT_COUNT, data);
            if (data <= value) fail("engine stopped by the axil reset");
            check_register(THRESHOLD_NOW, 32'h0000_0800);
            stop_traffic();
            write_register(THRESHOLD, traffic_threshold);
            write_register(MATCH_LIMITS, traffic_limits);
        end

        // core reset alone in mid-traffic, with a held stream word
        phase = "core reset alone";
        start_traffic();
        repeat (6000) @(posedge core_clk);
        ready_override = READY_LOW;
        repeat (3000) @(posedge core_clk);
        word = seen_tdata;
        if (seen_tvalid !== 1'b1) $display("note: no word held at the core reset");
        link_stop = 1'b1;
        fork
            assert_core_reset(30);
            begin
                repeat (40) begin
                    @(posedge core_clk);
                    if (seen_tdata !== word && seen_tdata !== 64'd0)
                        fail($sformatf("stream word partly cleared: %h from %h", seen_tdata, word));
                end
            end
            begin
                repeat (8) @(posedge core_clk);
                read_register(EVENT_COUNT, data);
                if (data !== 32'd0) fail("EVENT_COUNT not 0 in core reset");
            end
        join
        check_register(THRESHOLD, traffic_threshold);
        stop_traffic();
        ready_override = -1;
        check_register(MATCH_LIMITS, traffic_limits);
        core_in_reset = 1'b0;
        wait_event_link_ready(200);
        check_register(EVENT_COUNT, 32'd0);
        check_register(THRESHOLD_NOW, traffic_threshold);
        verify_with_smoke();

        // core reset just before an edge with a counter read in flight
        phase = "core reset against a read";
        for (int offset = 0; offset < 4; offset++) begin
            check_fresh_events(offset == 0 ? -1 : 0);
            read_register(EVENT_COUNT, value);
            axil_acquire();
            @(posedge axil_clk);
            #1;
            s_axil_araddr  = EVENT_COUNT;
            s_axil_arvalid = 1'b1;
            fork
                begin
                    #(core_period * (offset + 1) - 1.05);
                    core_rst_n = 1'b0;
                    core_in_reset = 1'b1;
                end
            join_none
            do @(posedge axil_clk); while (seen_arready !== 1'b1);
            #1;
            s_axil_arvalid = 1'b0;
            do @(posedge axil_clk); while (seen_rvalid !== 1'b1);
            data = seen_rdata;
            axil_release();
            if (data !== value && data !== 32'd0)
                fail($sformatf("counter read across the reset returns %0d, neither %0d nor 0", data, value));
            repeat (30) @(posedge core_clk);
            #1;
            core_rst_n = 1'b1;
            repeat (6) @(posedge core_clk);
            core_in_reset = 1'b0;
            wait_event_link_ready(200);
        end
    endtask

    // Resets at their minimum length, alone and together, from states left
    // by random traffic, and at each core_clk cycle of a FIFO transfer.
    task automatic test_reset_fifo();
        int offset;
        reset_all();
        configure_traffic();
        for (int trial = 0; trial < 16; trial++) begin
            phase = $sformatf("minimum reset %0d", trial);
            start_traffic();
            repeat ($urandom_range(200, 1500)) @(posedge core_clk);
            if (trial < 12) begin
                // reset at a chosen core_clk cycle after an event is taken
                offset = trial % 6;
                @(posedge sensor_clk);
                while (!(ev_valid && seen_ev_ready)) @(posedge sensor_clk);
                repeat (offset) @(posedge core_clk);
                #($urandom_range(1, 7));
                link_stop = 1'b1;
                if (trial < 6) begin
                    sensor_rst_n = 1'b0;
                    repeat (16) @(posedge sensor_clk);
                    #1;
                    sensor_rst_n = 1'b1;
                    stop_traffic();
                    wait_event_link_ready(200);
                    check_fresh_events(-1);
                end else begin
                    core_rst_n = 1'b0;
                    core_in_reset = 1'b1;
                    repeat (24) @(posedge core_clk);
                    #1;
                    core_rst_n = 1'b1;
                    stop_traffic();
                    repeat (6) @(posedge core_clk);
                    core_in_reset = 1'b0;
                    wait_event_link_ready(200);
                    check_fresh_events(0);
                end
            end else if (trial < 14) begin
                link_stop = 1'b1;
                #($urandom_range(1, 17));
                axil_rst_n = 1'b0;
                repeat (8) @(posedge axil_clk);
                #($urandom_range(1, 7));
                axil_rst_n = 1'b1;
                stop_traffic();
                check_reset_values();
                write_register(THRESHOLD, traffic_threshold);
                check_fresh_events(-1);
            end else begin
                link_stop = 1'b1;
                #($urandom_range(1, 17));
                fork
                    begin
                        core_rst_n = 1'b0;
                        core_in_reset = 1'b1;
                        repeat (24) @(posedge core_clk);
                        #1;
                        core_rst_n = 1'b1;
                    end
                    begin
                        sensor_rst_n = 1'b0;
                        repeat (16) @(posedge sensor_clk);
                        #1;
                        sensor_rst_n = 1'b1;
                    end
                    begin
                        axil_rst_n = 1'b0;
                        repeat (8) @(posedge axil_clk);
                        #1;
                        axil_rst_n = 1'b1;
                    end
                join
                stop_traffic();
                repeat (6) @(posedge core_clk);
                core_in_reset = 1'b0;
                wait_event_link_ready(200);
                check_reset_values();
                check_fresh_events(0);
            end
        end
        phase = "after minimum resets";
        core_reset_pulse(24);
        verify_with_smoke();
    endtask

    // ------------------------------------------------------------------------
    // High-water run
    // ------------------------------------------------------------------------

    int          level_stamp  = 0;
    logic [31:0] level_reads [$];
    longint      level_cycles [$];
    bit          level_stop   = 1'b0;

    function automatic logic [31:0] level_word(input bit flag, input int level);
        return {flag, 21'd0, 10'(level)};
    endfunction

    task automatic send_level_events(input int count);
        for (int index = 0; index < count; index++) begin
            send_event({9'(8 + (level_stamp * 37) % 304), 8'(8 + (level_stamp * 23) % 224), 1'b0,
                        14'(level_stamp)}, 0);
            level_stamp++;
        end
    endtask

    task automatic send_dropped_events(input int count);
        for (int index = 0; index < count; index++) begin
            send_event({9'(330 + index), 8'(12), 1'b0, 14'(level_stamp)}, 0);
            level_stamp++;
        end
    endtask

    // With N at 1 the dispatcher takes one event a rotation, and rotations
    // are at least 1,024 cycles apart, so the FIFO keeps what the link sends.
    task automatic hold_fifo();
        write_register(THRESHOLD, 32'd1);
    endtask

    task automatic drain_fifo();
        write_register(THRESHOLD, 32'h0000_FFFF);
        settle(1200);
    endtask

    task automatic read_level(output logic [31:0] word);
        read_register(FIFO_LEVEL, word);
        if (word[30:10] !== '0) fail($sformatf("FIFO_LEVEL reads 0x%08h, unused bits set", word));
    endtask

    task automatic check_level(input bit flag, input int level, input string what);
        logic [31:0] word;
        read_level(word);
        if (word !== level_word(flag, level))
            fail($sformatf("%s: FIFO_LEVEL reads level %0d with HIGH_WATER %0d, expected %0d with %0d", what,
                           word[9:0], word[31], level, flag));
    endtask

    // The level falls by one at a dispatch, and the next dispatch is a
    // rotation later.
    task automatic wait_level_fall(output logic [31:0] word);
        logic [31:0] previous;
        int polls;
        read_level(previous);
        polls = 0;
        forever begin
            read_level(word);
            polls++;
            if (word[9:0] < previous[9:0] || polls >= 600) break;
            previous = word;
        end
        if (word[9:0] >= previous[9:0]) fail("FIFO level does not fall with one event dispatched a rotation");
    endtask

    task automatic step_level(input int level, input bit flag);
        send_level_events(1);
        repeat (12) @(posedge core_clk);
        check_level(flag, level, $sformatf("one event more, level %0d", level));
    endtask

    // A CLEAR write and a FIFO_LEVEL read presented lag axil_clk cycles
    // apart; distance is the number of axil_clk cycles from the edge that
    // takes the write to the edge that takes the read.
    task automatic clear_against_read(input logic [31:0] data, input logic [3:0] strobe, input int lag,
                                      output logic [31:0] word, output int distance);
        bit      write_taken;
        bit      read_taken;
        bit      response_seen;
        bit      data_seen;
        realtime write_edge;
        realtime read_edge;
        int      cycles;
        axil_acquire();
        @(posedge axil_clk);
        #1;
        s_axil_awaddr  = CLEAR;
        s_axil_wdata   = data;
        s_axil_wstrb   = strobe;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid  = 1'b1;
        s_axil_araddr  = FIFO_LEVEL;
        s_axil_arvalid = lag == 0;
        write_taken   = 1'b0;
        read_taken    = 1'b0;
        response_seen = 1'b0;
        data_seen     = 1'b0;
        cycles = 0;
        while (!(response_seen && data_seen) && cycles < 100) begin
            @(posedge axil_clk);
            cycles++;
            if (write_taken && !response_seen && seen_bvalid === 1'b1) begin
                response_seen = 1'b1;
                expect_response("CLEAR write", seen_bresp, OKAY);
            end
            if (read_taken && !data_seen && seen_rvalid === 1'b1) begin
                data_seen = 1'b1;
                word = seen_rdata;
                expect_response("FIFO_LEVEL read", seen_rresp, OKAY);
            end
            if (!write_taken && seen_awready === 1'b1 && seen_wready === 1'b1) begin
                write_taken = 1'b1;
                write_edge  = $realtime;
            end
            if (!read_taken && seen_arready === 1'b1) begin
                read_taken = 1'b1;
                read_edge  = $realtime;
            end
            #1;
            if (write_taken) begin
                s_axil_awvalid = 1'b0;
                s_axil_wvalid  = 1'b0;
            end
            s_axil_arvalid = !read_taken && cycles >= lag;
        end
        if (!(response_seen && data_seen)) fail("CLEAR write or FIFO_LEVEL read not completed");
        repeat (2) @(posedge axil_clk);
        axil_release();
        distance = int'($floor((read_edge - write_edge) / (2.0 * core_period) + 0.5));
    endtask

    // Outcome of a read against a CLEAR write, from the interface's
    // collision table: the old flag in the write's cycle, 0 in the next one
    // if the write clears it, and afterwards the flag set again by a high
    // level.
    int clear_distances [4];

    task automatic clear_trial(input logic [31:0] data, input logic [3:0] strobe, input int lag);
        logic [31:0] earlier;
        logic [31:0] word;
        int          distance;
        bit          clears;
        bit          high;
        bit          expected_flag;
        read_level(earlier);
        clear_against_read(data, strobe, lag, word, distance);
        clears = data[1] && strobe[0];
        high   = int'(earlier[9:0]) >= HIGH_WATER_LEVEL;
        if (distance <= 0)      expected_flag = earlier[31];
        else if (!clears)       expected_flag = earlier[31];
        else if (distance == 1) expected_flag = 1'b0;
        else                    expected_flag = high;
        if (distance >= 0 && distance < 4) clear_distances[distance]++;
        $display("CLEAR 0x%08h strobe %4b, FIFO_LEVEL read %0d cycles after it: 0x%08h", data, strobe,
                 distance, word);
        if (word[31] !== expected_flag)
            fail($sformatf("CLEAR 0x%08h strobe %4b with a read %0d axil_clk cycles later: HIGH_WATER %0d, expected %0d",
                           data, strobe, distance, word[31], expected_flag));
        if (word[30:10] !== '0 || word[9:0] > earlier[9:0] || word[9:0] + 10'd1 < earlier[9:0])
            fail($sformatf("CLEAR 0x%08h against a read: FIFO_LEVEL 0x%08h, level was %0d", data, word,
                           earlier[9:0]));
    endtask

    // Back-to-back reads of FIFO_LEVEL until level_stop
    task automatic stream_level_reads();
        logic [31:0] word;
        level_reads.delete();
        level_cycles.delete();
        while (!level_stop) begin
            read_register(FIFO_LEVEL, word);
            level_reads.push_back(word);
            level_cycles.push_back(axil_address_cycle);
        end
    endtask

    function automatic bit old_level_word(input logic [31:0] word, input logic [31:0] earlier);
        return word[31] === earlier[31] && word[30:10] === '0 && word[9:0] <= earlier[9:0]
               && word[9:0] + 10'd1 >= earlier[9:0];
    endfunction

    task automatic test_high_water();
        logic [31:0] word;
        logic [31:0] earlier;
        logic [31:0] value;
        logic [1:0]  response;
        int          level;
        int          distance;
        int          edges;
        bit          emptied;
        int          clearing_reads;
        int          cleared_reads;
        longint      fall_cycle;

        reset_all();
        check_words = 1'b0;

        phase = "after reset";
        check_register(ID, ID_VALUE);
        check_level(1'b0, 0, "after reset");

        // 383 never sets the flag, 384 does, and it stays when the level falls
        phase = "boundary";
        hold_fifo();
        send_level_events(HIGH_WATER_LEVEL - 6);
        wait_level_fall(word);
        level = int'(word[9:0]);
        if (word[31] !== 1'b0) fail($sformatf("HIGH_WATER set at level %0d", level));
        if (level >= HIGH_WATER_LEVEL - 1) fail($sformatf("level %0d too high to step to the boundary", level));
        $display("boundary: level %0d after a dispatch, stepped one event at a time", level);
        while (level < HIGH_WATER_LEVEL - 1) begin
            level++;
            step_level(level, 1'b0);
        end
        repeat (40) @(posedge core_clk);
        check_level(1'b0, HIGH_WATER_LEVEL - 1, "level held at 383");
        step_level(HIGH_WATER_LEVEL, 1'b1);
        repeat (40) @(posedge core_clk);
        check_level(1'b1, HIGH_WATER_LEVEL, "level held at 384");
        wait_level_fall(word);
        if (word !== level_word(1'b1, HIGH_WATER_LEVEL - 1))
            fail($sformatf("FIFO_LEVEL 0x%08h after the level fell from 384", word));

        // The handshake empties the FIFO and leaves the flag.
        phase = "sensor reset alone";
        read_level(earlier);
        level_stop = 1'b0;
        fork
            stream_level_reads();
            begin
                assert_sensor_reset(24);
                wait_event_link_ready(200);
                repeat (20) @(posedge core_clk);
                level_stop = 1'b1;
            end
        join
        emptied = 1'b0;
        foreach (level_reads[i]) begin
            if (level_reads[i] === level_word(1'b1, 0)) begin
                emptied = 1'b1;
            end else if (emptied || !old_level_word(level_reads[i], earlier)) begin
                fail($sformatf("FIFO_LEVEL 0x%08h during the sensor reset, before it 0x%08h", level_reads[i],
                               earlier));
            end
        end
        if (!emptied) fail("FIFO_LEVEL never read 0x80000000 across the sensor reset");
        check_level(1'b1, 0, "after the sensor reset");

        phase = "CLEAR[0] alone";
        drain_fifo();
        check_level(1'b1, 0, "after writes of THRESHOLD");
        read_register(EVENT_COUNT, value);
        if (value == 0) fail("no events counted before CLEAR[0]");
        read_register(ROTATION_COUNT, value);
        if (value == 0) fail("no rotations counted before CLEAR[0]");
        write_register(CLEAR, CLEAR_COUNTERS);
        check_level(1'b1, 0, "after CLEAR = 0x1");
        check_register(EVENT_COUNT, 32'd0);
        check_register(ROTATION_COUNT, 32'd0);

        phase = "CLEAR[1] without byte 0";
        axil_write(CLEAR, 32'h0202_0202, 4'b1110, response);
        expect_response("CLEAR = 0x02020202 without byte 0", response, OKAY);
        check_level(1'b1, 0, "after CLEAR = 0x02020202 without byte 0");
        axil_write(CLEAR, CLEAR_HIGH_WATER, 4'b0000, response);
        expect_response("CLEAR = 0x2 without strobes", response, OKAY);
        check_level(1'b1, 0, "after CLEAR = 0x2 without strobes");
        axil_write(ID, CLEAR_HIGH_WATER, 4'hF, response);
        expect_response("write of 0x2 to ID", response, SLVERR);
        axil_write(FIFO_LEVEL, 32'hFFFF_FFFF, 4'hF, response);
        expect_response("write to FIFO_LEVEL", response, SLVERR);
        axil_write(8'h1C, CLEAR_HIGH_WATER, 4'hF, response);
        expect_response("write of 0x2 to 0x1C", response, DECERR);
        check_level(1'b1, 0, "after writes of 0x2 elsewhere");

        phase = "axil reset alone";
        assert_axil_reset(8);
        check_reset_values();
        check_level(1'b1, 0, "after the axil reset");

        phase = "CLEAR[1] alone";
        send_level_events(10);
        send_dropped_events(2);
        settle(200);
        check_register(EVENT_COUNT, 32'd10);
        check_register(DROP_COUNT, 32'd2);
        axil_write(CLEAR, CLEAR_HIGH_WATER, 4'b0001, response);
        expect_response("CLEAR = 0x2", response, OKAY);
        check_level(1'b0, 0, "after CLEAR = 0x2");
        check_register(EVENT_COUNT, 32'd10);
        check_register(DROP_COUNT, 32'd2);
        send_level_events(3);
        send_dropped_events(1);
        settle(200);
        check_register(EVENT_COUNT, 32'd13);
        check_register(DROP_COUNT, 32'd3);
        check_level(1'b0, 0, "after events following CLEAR = 0x2");

        // Clears and reads at each distance while the level stays high
        phase = "CLEAR against a high level";
        hold_fifo();
        send_level_events(HIGH_WATER_LEVEL + 16);
        repeat (20) @(posedge core_clk);
        read_level(earlier);
        if (earlier[31] !== 1'b1 || int'(earlier[9:0]) < HIGH_WATER_LEVEL)
            fail($sformatf("FIFO_LEVEL 0x%08h after %0d events held", earlier, HIGH_WATER_LEVEL + 16));
        for (int round = 0; round < 2; round++)
            for (int lag = 0; lag < 4; lag++) clear_trial(CLEAR_HIGH_WATER, 4'hF, lag);
        for (int lag = 0; lag < 3; lag++) begin
            clear_trial(CLEAR_COUNTERS, 4'hF, lag);
            clear_trial(32'h0202_0202, 4'b1110, lag);
            clear_trial(CLEAR_COUNTERS | CLEAR_HIGH_WATER, 4'b0001, lag);
        end
        if (clear_distances[0] == 0 || clear_distances[1] == 0 || clear_distances[2] == 0)
            fail($sformatf("reads against CLEAR at distances 0, 1, 2: %0d, %0d, %0d trials", clear_distances[0],
                           clear_distances[1], clear_distances[2]));
        read_level(word);
        if (word[31] !== 1'b1 || int'(word[9:0]) < HIGH_WATER_LEVEL)
            fail($sformatf("FIFO_LEVEL 0x%08h after the clears with the level high", word));

        phase = "both CLEAR bits";
        drain_fifo();
        check_level(1'b1, 0, "after the level fell to 0");
        read_register(EVENT_COUNT, value);
        if (value == 0) fail("no events counted before CLEAR = 0x3");
        clear_against_read(CLEAR_COUNTERS | CLEAR_HIGH_WATER, 4'hF, 0, word, distance);
        if (distance == 0 && word !== level_word(1'b1, 0))
            fail($sformatf("read in the cycle of CLEAR = 0x3 returns 0x%08h, expected 0x80000000", word));
        check_level(1'b0, 0, "after CLEAR = 0x3");
        check_register(EVENT_COUNT, 32'd0);
        check_register(DROP_COUNT, 32'd0);
        check_register(MATCH_COUNT, 32'd0);
        check_register(UNQUALIFIED_COUNT, 32'd0);
        check_register(ABANDON_COUNT, 32'd0);
        check_register(ROTATION_COUNT, 32'd0);

        // Back-to-back reads with the reset pin falling at each core_clk
        // cycle of the read. The domain is cleared on the third edge after
        // the fall, as m_axis_tvalid is, so a read taken on edge 1, 2 or 3
        // returns the whole word from before and one on edge 4 or later 0.
        phase = "core reset";
        hold_fifo();
        clearing_reads = 0;
        cleared_reads  = 0;
        for (int offset = 0; offset < 8; offset++) begin
            send_level_events(HIGH_WATER_LEVEL + 16);
            repeat (20) @(posedge core_clk);
            read_level(earlier);
            if (earlier[31] !== 1'b1 || int'(earlier[9:0]) < HIGH_WATER_LEVEL)
                fail($sformatf("FIFO_LEVEL 0x%08h before the core reset", earlier));
            level_stop = 1'b0;
            @(posedge axil_clk);
            fork
                stream_level_reads();
                begin
                    repeat (offset + 1) @(posedge core_clk);
                    #1;
                    core_rst_n    = 1'b0;
                    core_in_reset = 1'b1;
                    fall_cycle    = core_cycle;
                    repeat (24) @(posedge core_clk);
                    #1;
                    core_rst_n = 1'b1;
                    repeat (6) @(posedge core_clk);
                    core_in_reset = 1'b0;
                    wait_event_link_ready(200);
                    repeat (30) @(posedge core_clk);
                    level_stop = 1'b1;
                end
            join
            foreach (level_reads[i]) begin
                edges = int'(level_cycles[i] - fall_cycle);
                if (edges == 3) clearing_reads++;
                if (edges == 4) cleared_reads++;
                if (edges <= 3 && !old_level_word(level_reads[i], earlier))
                    fail($sformatf("FIFO_LEVEL 0x%08h read on edge %0d after the core reset pin fell, before it 0x%08h",
                                   level_reads[i], edges, earlier));
                if (edges >= 4 && level_reads[i] !== 32'd0)
                    fail($sformatf("FIFO_LEVEL 0x%08h read on edge %0d after the core reset pin fell, expected 0",
                                   level_reads[i], edges));
            end
            check_level(1'b0, 0, "after the core reset");
        end
        $display("core reset: %0d reads on the clearing edge, %0d on the edge after it", clearing_reads,
                 cleared_reads);
        if (clearing_reads == 0 || cleared_reads == 0) fail("reads did not meet both edges of the core reset");
        write_register(THRESHOLD, 32'h0000_0800);
    endtask

    // ------------------------------------------------------------------------
    // Crossed bounds
    // ------------------------------------------------------------------------

    // N_MIN above N_MAX, with slices closed by the cycle limit and no events,
    // so every update leaves the proposal at N and only the clamp moves it.
    localparam logic [31:0] CROSSED_THRESHOLD = 32'd37128;
    localparam logic [31:0] CROSSED_BOUNDS    = 32'h0062_061F;
    localparam logic [31:0] CROSSED_N_MIN     = 32'd1567;
    localparam logic [31:0] CROSSED_LIMIT     = 32'd1500;

    task automatic test_crossed_bounds();
        logic [31:0] value;
        logic [31:0] rotations;
        string       values;
        reset_all();
        check_words = 1'b0;

        phase = "crossed bounds";
        write_register(CTRL, 32'h0000_0003);
        write_register(THRESHOLD, CROSSED_THRESHOLD);
        write_register(BOUNDS, CROSSED_BOUNDS);
        check_register(THRESHOLD_NOW, CROSSED_THRESHOLD);
        write_register(CYCLE_LIMIT, CROSSED_LIMIT);

        // N after each of six rotations
        values = "";
        for (int rotation = 1; rotation <= 6; rotation++) begin
            wait_rotation(rotation);
            repeat (200) @(posedge core_clk);
            read_register(THRESHOLD_NOW, value);
            read_register(ROTATION_COUNT, rotations);
            values = {values, $sformatf(" %0d", value)};
            if (rotations != rotation)
                fail($sformatf("ROTATION_COUNT %0d when N is read after rotation %0d", rotations, rotation));
            if (value !== CROSSED_N_MIN)
                fail($sformatf("THRESHOLD_NOW %0d after rotation %0d with N_MIN 1567 above N_MAX 98, expected 1567",
                               value, rotation));
        end
        $display("crossed bounds: THRESHOLD_NOW after rotations 1 to 6:%s", values);

        // back to the reset values
        write_register(CYCLE_LIMIT, 32'd0);
        write_register(BOUNDS, 32'h4000_0040);
        write_register(THRESHOLD, 32'h0000_0800);
        write_register(CTRL, 32'h0000_0001);
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    real watchdog_us = 3000.0;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still busy", test_name));
        finish_run();
    end

    initial begin
        phase = "reset";
        reset_all();
        case (test_name)
            "workload": begin
                run_case("workload");
                $display("FIGURE event_cycles %0.2f", event_cycles);
                $display("FIGURE match_cycles %0d", match_cycles);
                $display("FIGURE candidate_columns %0d", CANDIDATE_COLUMNS);
                if (event_cycles < 0.0) fail("event rate not measured");
                if (probes_done < 4) fail("match time not measured on every probe");
            end
            "match": begin
                run_case("match");
                run_case("latency");
                $display("latency probes %0d checked of %0d", latency_checked, latency_probes);
                if (latency_checked < 32 || latency_checked != latency_probes)
                    fail("latency not checked on every probe");
            end
            "halo":         run_case("halo");
            "burst":        run_case("burst");
            "backpressure": run_case("backpressure");
            "rotation":     run_case("rotation");
            "adaptive": begin
                run_case("adaptive");
                test_crossed_bounds();
            end
            "texture": begin
                run_case("texture");
                run_case("ties");
            end
            "statistics":   run_case("statistics");
            // The high-water cases run after the register tests, since
            // sign-off allows the bench 12 runs
            "axil": begin
                test_axil();
                test_high_water();
            end
            "reset_alone":  test_reset_alone();
            "reset_fifo":   test_reset_fifo();
            "high_water":   test_high_water();
            "case": begin
                void'($value$plusargs("case=%s", case_name));
                run_case(case_name);
            end
            default:        fail({"unknown test ", test_name});
        endcase
        finish_run();
    end

endmodule
