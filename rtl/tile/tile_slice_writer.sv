// ----------------------------------------------------------------------------
// tile_slice_writer.sv
// Event writes, slice sweep and match start
// ----------------------------------------------------------------------------

module tile_slice_writer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // input queue head
    input  logic             head_valid,
    input  logic [30:0]      head_data,
    output logic             pop,

    // slice roles
    input  logic             rotate,
    input  logic [1:0]       accumulating_index,
    input  logic [2:0]       sequence_number,
    input  logic             rotated_twice,

    // match start
    input  logic             match_enable,
    input  logic             engine_idle,
    output logic             start,
    output logic [7:0]       start_u,
    output logic [7:0]       start_v,
    output logic             start_polarity,
    output logic [13:0]      start_timestamp,
    output logic [2:0]       start_sequence,
    output logic             previous_write_pending,

    // macro write command
    output logic [2:0]       write_select,
    output logic [8:0]       write_address,
    output logic [5:0]       write_bit,
    output logic [1:0]       write_kind,

    // rotation ready pin
    output logic             rot_ready
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int         WORDS         = 465;
    localparam logic [8:0] LAST_WORD     = 9'd464;
    localparam logic [8:0] HALF_BASE     = 9'd336;
    localparam logic [8:0] QUARTER_BASE  = 9'd435;

    localparam logic [1:0] KIND_BIT      = 2'd0;
    localparam logic [1:0] KIND_WHOLE    = 2'd1;
    localparam logic [1:0] KIND_CLEAR    = 2'd2;

    localparam logic [2:0] SPACING_SWEEP = 3'd6;
    localparam logic [2:0] SPACING_IDLE  = 3'd3;

    // ------------------------------------------------------------------------
    // Head event fields
    // ------------------------------------------------------------------------

    logic [7:0] head_u;
    logic [7:0] head_v;

    assign head_u = head_data[30:23];
    assign head_v = head_data[22:15];

    // ------------------------------------------------------------------------
    // Roles seen by the next command
    // ------------------------------------------------------------------------

    // A command decided in this cycle reaches the macro in the next one, so
    // it is decided against the roles and sweep state of that next cycle.
    logic [1:0] accumulating_next;
    logic       sweeping;
    logic       sweep_view;

    assign accumulating_next = !rotate ? accumulating_index :
                               accumulating_index == 2'd2 ? 2'd0 : accumulating_index + 2'd1;
    assign sweep_view        = sweeping | rotate;

    // ------------------------------------------------------------------------
    // Pop spacing
    // ------------------------------------------------------------------------

    logic [2:0] since_pop;
    logic [2:0] spacing;

    assign spacing = sweep_view ? SPACING_SWEEP : SPACING_IDLE;
    assign pop     = head_valid && since_pop >= spacing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_pop <= SPACING_SWEEP;
        end else if (pop) begin
            since_pop <= 3'd1;
        end else if (since_pop != SPACING_SWEEP) begin
            since_pop <= since_pop + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Match start
    // ------------------------------------------------------------------------

    logic owned;

    assign owned           = head_u < 8'd160 && head_v < 8'd120;
    assign start           = pop && owned && engine_idle && match_enable && rotated_twice;
    assign start_u         = head_u;
    assign start_v         = head_v;
    assign start_polarity  = head_data[14];
    assign start_timestamp = head_data[13:0];
    assign start_sequence  = sequence_number;

    // ------------------------------------------------------------------------
    // Word addresses of the popped event
    // ------------------------------------------------------------------------

    logic [2:0][8:0] head_address;
    logic [2:0]      head_stored;

    assign head_address[0] = 9'(head_v[6:3]) * 9'd21 + 9'(head_u[7:3]);
    assign head_address[1] = HALF_BASE + 9'(head_v[7:4]) * 9'd11 + 9'(head_u[7:4]);
    assign head_address[2] = QUARTER_BASE + 9'(head_v[7:5]) * 9'd6 + 9'(head_u[7:5]);

    assign head_stored[0] = head_u < 8'd168 && head_v < 8'd128;
    assign head_stored[1] = head_u < 8'd176 && head_v < 8'd136;
    assign head_stored[2] = head_u < 8'd192 && head_v < 8'd152;

    // ------------------------------------------------------------------------
    // Scale slots
    // ------------------------------------------------------------------------

    // One slot per scale in the three cycles after the pop, full scale first
    logic [2:0] slot;
    logic [1:0] event_target;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot         <= '0;
            event_target <= 2'd0;
        end else begin
            slot <= {slot[1:0], pop};
            if (slot[0]) begin
                event_target <= accumulating_next;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Event registers
    // ------------------------------------------------------------------------

    // The address of the slot is shifted into a register of its own, so that
    // the flag lookup and the flag decode start straight from a flop.
    logic            event_clk;
    logic [8:0]      slot_address;
    logic            slot_stored;
    logic [1:0][8:0] later_address;
    logic [1:0]      later_stored;
    logic [4:0]      event_u;
    logic [4:0]      event_v;

    ofe_clock_gate u_event_gate (
        .clk         (clk),
        .enable      (pop || slot[0] || slot[1]),
        .test_enable (scan_en),
        .gated_clk   (event_clk)
    );

    always_ff @(posedge event_clk) begin
        if (pop) begin
            slot_address  <= head_address[0];
            slot_stored   <= head_stored[0];
            later_address <= {head_address[2], head_address[1]};
            later_stored  <= head_stored[2:1];
            event_u       <= head_u[4:0];
            event_v       <= head_v[4:0];
        end else begin
            slot_address     <= later_address[0];
            slot_stored      <= later_stored[0];
            later_address[0] <= later_address[1];
            later_stored[0]  <= later_stored[1];
        end
    end

    // ------------------------------------------------------------------------
    // Event write of this slot
    // ------------------------------------------------------------------------

    logic [8:0] event_write_address;
    logic [5:0] event_write_bit;
    logic [1:0] event_write_target;
    logic       event_write;
    logic       event_to_accumulating;

    always_comb begin
        event_write_bit = {event_v[2:0], event_u[2:0]};
        if (slot[1]) begin
            event_write_bit = {event_v[3:1], event_u[3:1]};
        end else if (slot[2]) begin
            event_write_bit = {event_v[4:2], event_u[4:2]};
        end
    end

    // Every write of an event goes to the macro that accumulated at its first
    // write. A later write that meets a rotated role is a plain bit write.
    assign event_write_address   = slot_address;
    assign event_write_target    = slot[0] ? accumulating_next : event_target;
    assign event_write           = |slot && slot_stored;
    assign event_to_accumulating = event_write_target == accumulating_next;

    // ------------------------------------------------------------------------
    // Word flags and sweep pointer
    // ------------------------------------------------------------------------

    logic [WORDS-1:0] word_flag;
    logic [511:0]     word_flag_padded;
    logic [8:0]       sweep_pointer;
    logic [8:0]       sweep_pointer_view;
    logic             event_flag_view;
    logic             sweep_flag_view;
    logic             flag_set;
    logic             whole_word;
    logic             sweep_slot;
    logic             sweep_clear;

    assign word_flag_padded   = {{(512 - WORDS){1'b0}}, word_flag};
    assign sweep_pointer_view = rotate ? 9'd0 : sweep_pointer;
    assign event_flag_view    = !rotate && word_flag_padded[event_write_address];
    assign sweep_flag_view    = !rotate && word_flag_padded[sweep_pointer];

    // Every write to the sweeping slice sets its flag. For a flagged word or
    // one behind the pointer this changes nothing, and it keeps the flag
    // lookup out of the set path.
    assign flag_set    = event_write && event_to_accumulating && sweep_view;
    assign whole_word  = flag_set && !event_flag_view && event_write_address >= sweep_pointer_view;
    assign sweep_slot  = sweep_view && !event_write;
    assign sweep_clear = sweep_slot && !sweep_flag_view;

    // A flag set in a rotation cycle belongs to the new slice and wins over the clear
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_flag <= '0;
        end else begin
            for (int w = 0; w < WORDS; w++) begin
                word_flag[w] <= (word_flag[w] && !rotate) || (flag_set && event_write_address == 9'(w));
            end
        end
    end

    logic sweep_done;
    logic sweeping_next;

    assign sweep_done    = sweep_slot && sweep_pointer_view == LAST_WORD;
    assign sweeping_next = sweep_view && !sweep_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_pointer <= '0;
            sweeping      <= 1'b1;
        end else begin
            if (sweep_slot) begin
                sweep_pointer <= sweep_pointer_view + 9'd1;
            end else if (rotate) begin
                sweep_pointer <= '0;
            end
            sweeping <= sweeping_next;
        end
    end

    // ------------------------------------------------------------------------
    // Macro command registers
    // ------------------------------------------------------------------------

    logic       issue;
    logic [1:0] issue_target;
    logic       command_clk;

    assign issue        = event_write || sweep_clear;
    assign issue_target = event_write ? event_write_target : accumulating_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select <= '0;
        end else begin
            for (int m = 0; m < 3; m++) begin
                write_select[m] <= issue && issue_target == 2'(m);
            end
        end
    end

    ofe_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
        if (event_write) begin
            write_address <= event_write_address;
            write_kind    <= whole_word ? KIND_WHOLE : KIND_BIT;
        end else begin
            write_address <= sweep_pointer_view;
            write_kind    <= KIND_CLEAR;
        end
        write_bit <= event_write_bit;
    end

    // ------------------------------------------------------------------------
    // Writes behind a rotation
    // ------------------------------------------------------------------------

    logic [2:0] accumulating_select;
    logic       stale_command;
    logic       stale_slot;

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            accumulating_select[m] = accumulating_index == 2'(m);
        end
    end

    assign stale_command          = |(write_select & ~accumulating_select);
    assign stale_slot             = (slot[1] || slot[2]) && event_target != accumulating_next;
    assign previous_write_pending = stale_command || stale_slot;

    // ------------------------------------------------------------------------
    // Rotation ready pin
    // ------------------------------------------------------------------------

    // Falls on the edge that changes the roles and rises once the last clear
    // of the sweep has reached the macro

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rot_ready <= 1'b0;
        end else begin
            rot_ready <= !sweeping && !sweeping_next;
        end
    end

endmodule
