// ============================================================================
// fia_reseq_plane.sv : receive staging and window check of one plane
// ============================================================================
module fia_reseq_plane
    import fia_pkg::*;
#(
    parameter int NUM_SOURCES = 32,
    parameter int READERS     = 5
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    // Received words
    input  logic                        rx_valid,
    input  logic                        rx_start,
    input  logic                        rx_end,
    input  logic [WORD_BITS-1:0]        rx_data,

    // Window state
    input  logic [NUM_SOURCES*9-1:0]    head_table,
    input  logic [NUM_SOURCES-1:0]      known_table,
    input  logic [NUM_SOURCES*16-1:0]   valid_table,
    input  logic [NUM_SOURCES-1:0]      advance,
    input  logic                        restart_apply,
    input  logic [4:0]                  restart_src,

    // Slots still being read for release, as {src, seq[3:0]}
    input  logic [READERS-1:0]          reading_valid,
    input  logic [READERS*9-1:0]        reading_slot,

    // Quarter writes
    output logic [3:0]                  request,
    output logic [7:0]                  quarter_slot,
    output logic [31:0]                 quarter_row,
    output logic [3:0]                  quarter_bank,
    output logic                        accepted,
    input  logic [3:0]                  grant,
    output logic [383:0]                stage_data,

    // Cell close
    output logic                        close_fire,
    output logic                        close_late,
    output logic [4:0]                  close_src,
    output logic [3:0]                  close_slot,

    // Cell close of each context, for the window's set
    output logic [1:0]                  context_set,
    output logic [9:0]                  context_source,
    output logic [7:0]                  context_slot,

    // Header events
    output logic                        header_unknown,
    output logic                        header_late
);

    // ------------------------------------------------------------------------
    // Table views, padded to 32 sources
    // ------------------------------------------------------------------------
    logic [8:0]  head_of  [32];
    logic        known_of [32];
    logic [15:0] valid_of [32];
    logic        advance_of [32];

    for (genvar s = 0; s < 32; s++) begin : g_view
        if (s < NUM_SOURCES) begin : g_used
            assign head_of[s]    = head_table[9*s +: 9];
            assign known_of[s]   = known_table[s];
            assign valid_of[s]   = valid_table[16*s +: 16];
            assign advance_of[s] = advance[s];
        end else begin : g_unused
            assign head_of[s]    = '0;
            assign known_of[s]   = 1'b0;
            assign valid_of[s]   = '0;
            assign advance_of[s] = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Word position and staging slot
    // ------------------------------------------------------------------------
    logic [2:0] word_count;
    logic [2:0] word_index;
    logic [1:0] slot_pointer;
    logic [3:0] complete_now;

    assign word_index = rx_start ? 3'd0 : word_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_count   <= '0;
            slot_pointer <= '0;
        end else if (rx_valid) begin
            word_count <= word_index + 3'd1;
            if (word_index[0]) begin
                slot_pointer <= (slot_pointer == 2'd2) ? 2'd0 : slot_pointer + 2'd1;
            end
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_complete
        assign complete_now[k] = rx_valid && word_index[0] && (word_index[2:1] == 2'(k));
    end

    // ------------------------------------------------------------------------
    // Staging slots
    // ------------------------------------------------------------------------
    // Quarter q of the word stream takes slot q mod 3. Each half of a slot is
    // a gated 64-bit register.
    for (genvar j = 0; j < 3; j++) begin : g_slot
        for (genvar h = 0; h < 2; h++) begin : g_half
            logic            load;
            logic            half_clk;
            logic [63:0]     half_word;

            assign load = rx_valid && (slot_pointer == 2'(j)) && (word_index[0] == 1'(h));

            fia_clock_gate u_gate (
                .clk       (clk),
                .enable    (load),
                .scan_en   (scan_en),
                .clk_gated (half_clk)
            );

            always_ff @(posedge half_clk) begin
                half_word <= rx_data;
            end

            assign stage_data[128*j + 64*h +: 64] = half_word;
        end
    end

    // ------------------------------------------------------------------------
    // Header check, stage 1: table lookup
    // ------------------------------------------------------------------------
    logic       header_now;
    logic [4:0] header_src;
    logic [8:0] header_seq;
    logic [8:0] head_now;

    logic       check_valid;
    logic [4:0] check_src;
    logic [3:0] check_slot;
    logic [8:0] check_distance;
    logic       check_known;
    logic       check_duplicate;
    logic       check_advanced;
    logic       check_restarted;

    assign header_now = rx_valid && rx_start && (rx_data[TYPE_MSB:TYPE_LSB] == TYPE_DATA);
    assign header_src = rx_data[SRC_MSB:SRC_LSB];
    assign header_seq = rx_data[SEQ_MSB:SEQ_LSB];
    assign head_now   = head_of[header_src];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else if (rx_valid && rx_start) begin
            check_valid <= header_now;
        end else begin
            check_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rx_valid && rx_start) begin
            check_src       <= header_src;
            check_slot      <= header_seq[3:0];
            check_distance  <= header_seq - head_now;
            check_known     <= known_of[header_src];
            check_duplicate <= valid_of[header_src][header_seq[3:0]];
            check_advanced  <= advance_of[header_src];
            check_restarted <= restart_apply && (restart_src == header_src);
        end
    end

    // ------------------------------------------------------------------------
    // Header check, stage 2: window, with the head moves since the lookup
    // ------------------------------------------------------------------------
    logic       moved_now;
    logic       slot_reading;
    logic       window_zero;
    logic       window_one;
    logic       window_two;
    logic       window_still;
    logic       window_moved;
    logic       in_window;
    logic       early_ok;
    logic       check_accept;
    logic [3:0] offset_still;
    logic [3:0] offset_moved;
    logic [3:0] check_offset;

    assign moved_now = advance_of[check_src];

    // The distance must lie in [moves, moves + 15] for the cell to stay in
    // the window after the head has moved by 0, 1 or 2. Both outcomes of the
    // move in this cycle are worked out first, so the move only selects.
    assign window_zero  = (check_distance < 9'd16);
    assign window_one   = (check_distance != 9'd0) && (check_distance < 9'd17);
    assign window_two   = (check_distance > 9'd1) && (check_distance < 9'd18);
    assign window_still = check_advanced ? window_one : window_zero;
    assign window_moved = check_advanced ? window_two : window_one;
    assign in_window    = moved_now ? window_moved : window_still;

    // A slot whose cell has been picked but not yet read out lies outside the
    // window, even though the head has moved past that cell.
    always_comb begin
        slot_reading = 1'b0;
        for (int r = 0; r < READERS; r++) begin
            if (reading_valid[r] && (reading_slot[9*r +: 9] == {check_src, check_slot})) begin
                slot_reading = 1'b1;
            end
        end
    end

    assign early_ok     = check_valid && check_known && !check_duplicate && !check_restarted;
    assign check_accept = early_ok && in_window && !slot_reading
                          && !(restart_apply && (restart_src == check_src));
    assign offset_still = check_distance[3:0] - {3'd0, check_advanced};
    assign offset_moved = offset_still - 4'd1;
    assign check_offset = moved_now ? offset_moved : offset_still;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            header_unknown <= 1'b0;
            header_late    <= 1'b0;
        end else begin
            header_unknown <= check_valid && !check_known;
            header_late    <= check_valid && check_known && !check_accept;
        end
    end

    // ------------------------------------------------------------------------
    // Cell contexts, two a plane
    // ------------------------------------------------------------------------
    // The context of a cell tracks its offset from the head while its
    // quarters are written. A skip over the cell or a restart of its source
    // marks it dead, and its slot is then never set valid.
    logic       cell_tag;
    logic       context_active   [2];
    logic       context_accepted [2];
    logic       context_dead     [2];
    logic       context_ended    [2];
    logic [4:0] context_src      [2];
    logic [8:0] context_seq      [2];
    logic [3:0] context_offset   [2];
    logic       context_fire     [2];

    logic [3:0] pending;
    logic [1:0] pending_slot [4];
    logic       pending_tag  [4];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cell_tag <= 1'b0;
        end else if (rx_valid && rx_start) begin
            cell_tag <= !cell_tag;
        end
    end

    assign accepted = context_accepted[cell_tag];

    for (genvar t = 0; t < 2; t++) begin : g_context
        logic opening;
        logic checking;
        logic waiting;
        logic moved;
        logic restarted;

        assign opening   = rx_valid && rx_start && (cell_tag != 1'(t));
        assign checking  = check_valid && (cell_tag == 1'(t));
        assign moved     = advance_of[context_src[t]];
        assign restarted = restart_apply && (restart_src == context_src[t]);

        always_comb begin
            waiting = 1'b0;
            for (int k = 0; k < 4; k++) begin
                if (pending[k] && (pending_tag[k] == 1'(t))) begin
                    waiting = 1'b1;
                end
            end
        end

        assign context_fire[t] = context_active[t] && context_ended[t] && !waiting;

        always_ff @(posedge clk) begin
            if (opening) begin
                context_src[t] <= header_src;
                context_seq[t] <= header_seq;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                context_active[t]   <= 1'b0;
                context_accepted[t] <= 1'b0;
                context_dead[t]     <= 1'b0;
                context_ended[t]    <= 1'b0;
                context_offset[t]   <= '0;
            end else if (opening) begin
                context_active[t]   <= 1'b0;
                context_accepted[t] <= 1'b0;
                context_dead[t]     <= 1'b0;
                context_ended[t]    <= 1'b0;
            end else if (checking) begin
                context_active[t]   <= check_accept;
                context_accepted[t] <= check_accept;
                context_offset[t]   <= check_offset;
            end else if (context_fire[t]) begin
                context_active[t] <= 1'b0;
                context_ended[t]  <= 1'b0;
            end else begin
                if (rx_valid && rx_end && (cell_tag == 1'(t))) begin
                    context_ended[t] <= 1'b1;
                end
                if (context_active[t] && !context_dead[t]) begin
                    if (restarted) begin
                        context_dead[t] <= 1'b1;
                    end else if (moved && (context_offset[t] == 4'd0)) begin
                        context_dead[t] <= 1'b1;
                    end else if (moved) begin
                        context_offset[t] <= context_offset[t] - 4'd1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Quarter requests
    // ------------------------------------------------------------------------
    // Quarter 0 asks for its SRAM before the window check ends. Its grant is
    // then used only if the cell was accepted. A dead cell writes no further
    // quarter, so that it never overwrites a newer cell in the same slot.
    for (genvar k = 0; k < 4; k++) begin : g_quarter
        logic fresh_request;
        logic held_request;
        logic tag;

        if (k == 0) begin : g_first
            assign fresh_request = complete_now[k] && early_ok;
            assign held_request  = pending[k] && accepted && !context_dead[cell_tag];
        end else begin : g_later
            assign fresh_request = complete_now[k] && accepted && !context_dead[cell_tag];
            assign held_request  = pending[k] && !context_dead[pending_tag[k]];
        end

        assign request[k] = fresh_request || held_request;
        assign tag        = pending[k] ? pending_tag[k] : cell_tag;

        assign quarter_slot[2*k +: 2] = pending[k] ? pending_slot[k] : slot_pointer;
        assign quarter_row[8*k +: 8]  = {context_src[tag], context_seq[tag][3:1]};
        assign quarter_bank[k]        = context_seq[tag][0];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                pending[k] <= 1'b0;
            end else if (fresh_request && !grant[k]) begin
                pending[k] <= 1'b1;
            end else if (grant[k] || !held_request) begin
                pending[k] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (fresh_request) begin
                pending_slot[k] <= slot_pointer;
                pending_tag[k]  <= cell_tag;
            end
        end

        // A quarter is pending for at most 3 cycles, so the last quarter of a
        // cell reaches its SRAM by the fifth edge after its last word entered
        // the boundary register.
        assert property (@(posedge clk) disable iff (!rst_n)
            !(pending[k] && $past(pending[k], 1) && $past(pending[k], 2) && $past(pending[k], 3)));
    end

    // ------------------------------------------------------------------------
    // Cell close
    // ------------------------------------------------------------------------
    logic closing;
    logic close_moved;
    logic close_restarted;
    logic close_duplicate;

    assign closing    = context_fire[1];
    assign close_fire = context_fire[0] || context_fire[1];
    assign close_src  = context_src[closing];
    assign close_slot = context_seq[closing][3:0];

    // The window compares each context's registered source with its own,
    // so the fire only gates the result.
    for (genvar t = 0; t < 2; t++) begin : g_context_close
        assign context_set[t]            = context_fire[t] && !context_dead[t];
        assign context_source[5*t +: 5]  = context_src[t];
        assign context_slot[4*t +: 4]    = context_seq[t][3:0];
    end

    // A skip or restart on the edge of the close leaves the slot clear, since
    // the window takes them after the set.
    assign close_moved     = advance_of[close_src] && (context_offset[closing] == 4'd0);
    assign close_restarted = restart_apply && (restart_src == close_src);
    assign close_duplicate = valid_of[close_src][close_slot];
    assign close_late      = close_fire
                             && (context_dead[closing] || close_moved || close_restarted || close_duplicate);

    assert property (@(posedge clk) disable iff (!rst_n)
        !(context_fire[0] && context_fire[1]));

endmodule
