// ----------------------------------------------------------------------------
// top_axil_regs.sv
// AXI4-Lite register block and configuration
// ----------------------------------------------------------------------------

module top_axil_regs (
    input  logic             axil_clk,
    input  logic             axil_reset_n,      // asserted at an axil_clk edge
    input  logic             axil_bus_reset_n,  // asserted asynchronously
    input  logic             scan_en,

    // AXI4-Lite slave
    input  logic [7:0]       s_axil_awaddr,
    input  logic             s_axil_awvalid,
    output logic             s_axil_awready,
    input  logic [31:0]      s_axil_wdata,
    input  logic [3:0]       s_axil_wstrb,
    input  logic             s_axil_wvalid,
    output logic             s_axil_wready,
    output logic [1:0]       s_axil_bresp,
    output logic             s_axil_bvalid,
    input  logic             s_axil_bready,
    input  logic [7:0]       s_axil_araddr,
    input  logic             s_axil_arvalid,
    output logic             s_axil_arready,
    output logic [31:0]      s_axil_rdata,
    output logic [1:0]       s_axil_rresp,
    output logic             s_axil_rvalid,
    input  logic             s_axil_rready,

    // configuration
    output logic             match_enable,
    output logic             adapt_enable,
    output logic [15:0]      threshold,
    output logic             threshold_write,
    output logic [15:0]      n_min,
    output logic [15:0]      n_max,
    output logic [9:0]       distance_low,
    output logic [9:0]       distance_high,
    output logic [23:0]      cycle_limit,
    output logic [6:0]       min_set,
    output logic [6:0]       max_set,
    output logic [6:0]       max_distance,
    output logic             clear,
    output logic             clear_high_water,

    // status, core clock
    input  logic [9:0]       fifo_level,
    input  logic             high_water,
    input  logic [5:0][31:0] counters,
    input  logic [15:0]      threshold_now,
    input  logic [9:0]       mean_distance,
    input  logic [3:0][10:0] tile_matches
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [5:0] CTRL              = 6'h00;
    localparam logic [5:0] CLEAR             = 6'h01;
    localparam logic [5:0] THRESHOLD         = 6'h02;
    localparam logic [5:0] BOUNDS            = 6'h03;
    localparam logic [5:0] BAND              = 6'h04;
    localparam logic [5:0] CYCLE_LIMIT       = 6'h05;
    localparam logic [5:0] MATCH_LIMITS      = 6'h06;
    localparam logic [5:0] RESERVED          = 6'h07;
    localparam logic [5:0] FIFO_LEVEL        = 6'h08;
    localparam logic [5:0] EVENT_COUNT       = 6'h09;
    localparam logic [5:0] DROP_COUNT        = 6'h0A;
    localparam logic [5:0] MATCH_COUNT       = 6'h0B;
    localparam logic [5:0] UNQUALIFIED_COUNT = 6'h0C;
    localparam logic [5:0] ABANDON_COUNT     = 6'h0D;
    localparam logic [5:0] ROTATION_COUNT    = 6'h0E;
    localparam logic [5:0] THRESHOLD_NOW     = 6'h0F;
    localparam logic [5:0] MEAN_DISTANCE     = 6'h10;
    localparam logic [5:0] TILE_MATCHES_01   = 6'h11;
    localparam logic [5:0] TILE_MATCHES_23   = 6'h12;
    localparam logic [5:0] ID                = 6'h13;

    // ID fields: the base layers of release 1.4, metal revision 0
    localparam logic [15:0] ID_BLOCK = 16'h0FE0;
    localparam logic [7:0]  ID_MAJOR = 8'h14;
    localparam logic [7:0]  ID_METAL = 8'h00;

    localparam logic [1:0] OKAY   = 2'd0;
    localparam logic [1:0] SLVERR = 2'd2;
    localparam logic [1:0] DECERR = 2'd3;

    // implemented bits, MATCH_LIMITS down to CTRL
    localparam logic [6:0][31:0] MASK = {
        32'h007F_7F7F,
        32'h00FF_FFFF,
        32'h03FF_03FF,
        32'hFFFF_FFFF,
        32'h0000_FFFF,
        32'h0000_0000,
        32'h0000_0003
    };

    // reset values, MATCH_LIMITS down to CTRL
    localparam logic [6:0][31:0] RESET_VALUE = {
        32'h000C_2805,
        32'h0000_0000,
        32'h0030_0010,
        32'h4000_0040,
        32'h0000_0800,
        32'h0000_0000,
        32'h0000_0001
    };

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    logic       write_now;
    logic       read_now;
    logic [5:0] write_index;
    logic [5:0] read_index;
    logic       write_known;
    logic       write_allowed;
    logic       read_known;
    logic       read_error;

    assign write_index = s_axil_awaddr[7:2];

    assign write_known   = write_index <= ID && write_index != RESERVED;
    assign write_allowed = write_index <= MATCH_LIMITS;
    assign read_known    = read_index <= ID && read_index != RESERVED;

    assign s_axil_wready = s_axil_awready;
    assign s_axil_rresp  = read_error ? DECERR : OKAY;

    // The block acts on registers of its own, which the clocked reset clears
    // at an edge, so that the configuration's load enables and the strobes'
    // data change only at axil_clk edges. The four handshake outputs take the
    // same next state and are also cleared asynchronously as soon as
    // axil_rst_n falls. The next state holds both sets at 0 until the clocked
    // reset has risen, one edge after the asynchronous one, so they leave
    // reset together and stay equal until the next reset.
    logic write_pending;
    logic read_pending;
    logic write_next;
    logic response_next;
    logic read_next;
    logic data_next;

    assign write_next    = axil_reset_n & s_axil_awvalid & s_axil_wvalid & ~write_pending & ~write_now;
    assign response_next = axil_reset_n & (write_now | (write_pending & ~s_axil_bready));
    assign read_next     = axil_reset_n & s_axil_arvalid & ~read_pending & ~read_now;
    assign data_next     = axil_reset_n & (read_now | (read_pending & ~s_axil_rready));

    always_ff @(posedge axil_clk) begin
        write_now     <= write_next;
        write_pending <= response_next;
        read_now      <= read_next;
        read_pending  <= data_next;
    end

    always_ff @(posedge axil_clk or negedge axil_bus_reset_n) begin
        if (!axil_bus_reset_n) begin
            s_axil_awready <= 1'b0;
            s_axil_bvalid  <= 1'b0;
            s_axil_arready <= 1'b0;
            s_axil_rvalid  <= 1'b0;
        end else begin
            s_axil_awready <= write_next;
            s_axil_bvalid  <= response_next;
            s_axil_arready <= read_next;
            s_axil_rvalid  <= data_next;
        end
    end

    // Address and valid are stable from the cycle before the transfer, so the
    // read address loads every cycle and is settled when the status is sampled.
    always_ff @(posedge axil_clk) begin
        read_index <= s_axil_araddr[7:2];
        if (write_now) begin
            s_axil_bresp <= !write_known ? DECERR : (write_allowed ? OKAY : SLVERR);
        end
        if (read_now) begin
            read_error <= ~read_known;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic [6:0][31:0] config_word;

    for (genvar r = 0; r < 7; r++) begin : g_register
        for (genvar b = 0; b < 4; b++) begin : g_byte
            localparam logic [7:0] BYTE_MASK  = MASK[r][8 * b +: 8];
            localparam logic [7:0] BYTE_RESET = RESET_VALUE[r][8 * b +: 8];

            if (BYTE_MASK == 8'h00) begin : g_none
                assign config_word[r][8 * b +: 8] = 8'h00;
            end else begin : g_byte_register
                logic load;

                assign load = ~axil_reset_n | (write_now & (write_index == 6'(r)) & s_axil_wstrb[b]);

                // Bytes of two bits take an enable, wider bytes a clock gate.
                if (BYTE_MASK < 8'h0F) begin : g_narrow
                    for (genvar i = 0; i < 8; i++) begin : g_bit
                        if (BYTE_MASK[i]) begin : g_stored
                            logic stored;

                            always_ff @(posedge axil_clk) begin
                                if (load) begin
                                    stored <= axil_reset_n ? s_axil_wdata[8 * b + i] : BYTE_RESET[i];
                                end
                            end

                            assign config_word[r][8 * b + i] = stored;
                        end else begin : g_unused
                            assign config_word[r][8 * b + i] = 1'b0;
                        end
                    end
                end else begin : g_wide
                    logic byte_clk;

                    ofe_clock_gate u_gate (
                        .clk         (axil_clk),
                        .enable      (load),
                        .test_enable (scan_en),
                        .gated_clk   (byte_clk)
                    );

                    for (genvar i = 0; i < 8; i++) begin : g_bit
                        if (BYTE_MASK[i]) begin : g_stored
                            logic stored;

                            always_ff @(posedge byte_clk) begin
                                stored <= axil_reset_n ? s_axil_wdata[8 * b + i] : BYTE_RESET[i];
                            end

                            assign config_word[r][8 * b + i] = stored;
                        end else begin : g_unused
                            assign config_word[r][8 * b + i] = 1'b0;
                        end
                    end
                end
            end
        end
    end

    assign match_enable  = config_word[0][0];
    assign adapt_enable  = config_word[0][1];
    assign threshold     = config_word[2][15:0];
    assign n_min         = config_word[3][15:0];
    assign n_max         = config_word[3][31:16];
    assign distance_low  = config_word[4][9:0];
    assign distance_high = config_word[4][25:16];
    assign cycle_limit   = config_word[5][23:0];
    assign min_set       = config_word[6][6:0];
    assign max_set       = config_word[6][14:8];
    assign max_distance  = config_word[6][22:16];

    // ------------------------------------------------------------------------
    // Strobes to the core
    // ------------------------------------------------------------------------

    always_ff @(posedge axil_clk) begin
        clear            <= axil_reset_n & write_now & (write_index == CLEAR)
                          & s_axil_wstrb[0] & s_axil_wdata[0];
        clear_high_water <= axil_reset_n & write_now & (write_index == CLEAR)
                          & s_axil_wstrb[0] & s_axil_wdata[1];
        threshold_write  <= axil_reset_n & write_now & (write_index == THRESHOLD)
                          & (|s_axil_wstrb[1:0]);
    end

    // ------------------------------------------------------------------------
    // Identification
    // ------------------------------------------------------------------------

    // The metal revision is read from tie cells, which a metal-only revision
    // rewires, and ID_METAL must then be changed to match the layout. The
    // keep gives the eight nets their names in the netlist.
    (* keep *)
    logic [7:0] metal_revision;

    ofe_revision #(
        .VALUE (ID_METAL)
    ) u_revision (
        .revision (metal_revision)
    );

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    // The status registers run on core_clk. Both clocks come from one source
    // with aligned edges, so the read mux is an ordinary single-cycle path.
    logic [31:0] read_word;

    always_comb begin
        read_word = '0;
        case (read_index)
            CTRL:              read_word = config_word[0];
            CLEAR:             read_word = config_word[1];
            THRESHOLD:         read_word = config_word[2];
            BOUNDS:            read_word = config_word[3];
            BAND:              read_word = config_word[4];
            CYCLE_LIMIT:       read_word = config_word[5];
            MATCH_LIMITS:      read_word = config_word[6];
            FIFO_LEVEL:        read_word = {high_water, 21'd0, fifo_level};
            EVENT_COUNT:       read_word = counters[0];
            DROP_COUNT:        read_word = counters[1];
            MATCH_COUNT:       read_word = counters[2];
            UNQUALIFIED_COUNT: read_word = counters[3];
            ABANDON_COUNT:     read_word = counters[4];
            ROTATION_COUNT:    read_word = counters[5];
            THRESHOLD_NOW:     read_word = {16'd0, threshold_now};
            MEAN_DISTANCE:     read_word = {22'd0, mean_distance};
            TILE_MATCHES_01:   read_word = {5'd0, tile_matches[1], 5'd0, tile_matches[0]};
            TILE_MATCHES_23:   read_word = {5'd0, tile_matches[3], 5'd0, tile_matches[2]};
            ID:                read_word = {ID_BLOCK, ID_MAJOR, metal_revision};
            default:           read_word = '0;
        endcase
    end

    logic read_clk;

    ofe_clock_gate u_read_gate (
        .clk         (axil_clk),
        .enable      (read_now),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        s_axil_rdata <= read_word;
    end

endmodule
