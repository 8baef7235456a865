// ============================================================================
// fia_reseq_window.sv : per-source window, head, timers and release counts
// ============================================================================
module fia_reseq_window #(
    parameter int NUM_SOURCES = 32
) (
    input  logic                        clk,
    input  logic                        rst_n,

    // Slots set by closing cells, two contexts a plane
    input  logic [7:0]                  close_set,
    input  logic [39:0]                 close_src,
    input  logic [31:0]                 close_slot,

    // Head moves
    input  logic [NUM_SOURCES-1:0]      release_pick,
    input  logic [NUM_SOURCES-1:0]      skip_pick,
    input  logic                        restart_apply,
    input  logic [4:0]                  restart_src,

    // Announced next sequence numbers
    input  logic                        next_seq_valid,
    input  logic [4:0]                  next_seq_src,
    input  logic [8:0]                  next_seq_value,

    input  logic [15:0]                 deadline,

    // Window state
    output logic [NUM_SOURCES*9-1:0]    head_table,
    output logic [NUM_SOURCES-1:0]      known_table,
    output logic [NUM_SOURCES*16-1:0]   valid_table,
    output logic [NUM_SOURCES-1:0]      present,
    output logic [NUM_SOURCES-1:0]      expired,
    output logic [NUM_SOURCES-1:0]      advance,
    output logic                        skipped,
    output logic [NUM_SOURCES*8-1:0]    release_counts
);

    // ------------------------------------------------------------------------
    // Announced next sequence number, stage 1: distance from the head
    // ------------------------------------------------------------------------
    logic       announce_valid;
    logic [4:0] announce_src;
    logic [8:0] announce_value;

    logic       distance_valid;
    logic [4:0] distance_src;
    logic [8:0] distance;
    logic       distance_moved;

    logic [8:0] head_of    [32];
    logic       advance_of [32];
    logic [NUM_SOURCES-1:0] skip_applied;

    for (genvar s = 0; s < 32; s++) begin : g_view
        if (s < NUM_SOURCES) begin : g_used
            assign head_of[s]    = head_table[9*s +: 9];
            assign advance_of[s] = advance[s];
        end else begin : g_unused
            assign head_of[s]    = '0;
            assign advance_of[s] = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            announce_valid <= 1'b0;
        end else begin
            announce_valid <= next_seq_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (next_seq_valid) begin
            announce_src   <= next_seq_src;
            announce_value <= next_seq_value;
        end
    end

    // An announcement that meets a restart of its source is dropped. The
    // source repeats it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            distance_valid <= 1'b0;
        end else begin
            distance_valid <= announce_valid && !(restart_apply && (restart_src == announce_src));
        end
    end

    always_ff @(posedge clk) begin
        if (announce_valid) begin
            distance_src   <= announce_src;
            distance       <= announce_value - head_of[announce_src];
            distance_moved <= advance_of[announce_src];
        end
    end

    // ------------------------------------------------------------------------
    // Announced next sequence number, stage 2: distance from the current head
    // ------------------------------------------------------------------------
    // Announcements more than 16 ahead of the head are stale and ignored.
    logic [8:0] distance_now;
    logic       distance_usable;

    assign distance_now    = distance - {8'd0, distance_moved};
    assign distance_usable = distance_valid && (distance_now <= 9'd16);

    // ------------------------------------------------------------------------
    // Slots set by the four planes
    // ------------------------------------------------------------------------
    localparam int CLOSERS = 8;

    logic [15:0] close_bits [CLOSERS];

    for (genvar p = 0; p < CLOSERS; p++) begin : g_close
        assign close_bits[p] = close_set[p] ? (16'd1 << close_slot[4*p +: 4]) : 16'd0;
    end

    // ------------------------------------------------------------------------
    // Per-source state
    // ------------------------------------------------------------------------
    logic deadline_zero;

    assign deadline_zero = (deadline == 16'd0);

    for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_source
        logic [8:0]  head;
        logic [15:0] valid;
        logic        known;
        logic        head_present;
        logic [4:0]  ahead;
        logic [15:0] timer;
        logic        expired_late;
        logic        valid_any;
        logic        ahead_any;
        logic        timer_zero;

        logic        restart_hit;
        logic [15:0] set_bits;
        logic [15:0] head_bit;
        logic        moving;
        logic        running;
        logic        expiring;
        logic [15:0] valid_set;
        logic [15:0] valid_next;
        logic [3:0]  head_index;
        logic [3:0]  head_index_after;
        logic        present_stay;
        logic        present_move;
        logic        valid_any_stay;
        logic        valid_any_move;
        logic [4:0]  ahead_base;
        logic [4:0]  ahead_next;
        logic        announce_hit;
        logic        reload;

        assign restart_hit = restart_apply && (restart_src == 5'(s));

        logic [CLOSERS-1:0] close_hit;
        logic [CLOSERS-1:0] close_at_head;
        logic [CLOSERS-1:0] close_after_head;

        for (genvar p = 0; p < CLOSERS; p++) begin : g_hit
            assign close_hit[p]        = close_set[p] && (close_src[5*p +: 5] == 5'(s));
            assign close_at_head[p]    = close_slot[4*p +: 4] == head_index;
            assign close_after_head[p] = close_slot[4*p +: 4] == head_index_after;
        end

        always_comb begin
            set_bits = '0;
            for (int p = 0; p < CLOSERS; p++) begin
                if (close_hit[p]) begin
                    set_bits = set_bits | close_bits[p];
                end
            end
        end

        // Head moves
        // The running test reads flags registered from the next state, to
        // keep the wide ORs and the timer compare out of the move path.
        assign running  = known && !head_present && (valid_any || ahead_any);
        assign expiring = running && timer_zero;

        assign skip_applied[s] = skip_pick[s] && expiring;
        assign moving          = (release_pick[s] && head_present) || skip_applied[s];
        assign advance[s]      = moving;

        // Next state for both outcomes of the move, then a select by it
        assign head_index       = head[3:0];
        assign head_index_after = head[3:0] + 4'd1;
        assign head_bit         = 16'd1 << head_index;

        // The closing slots are compared with the head directly, so the
        // present flags need not wait for the set bits.
        assign valid_set        = valid | set_bits;
        assign present_stay     = valid[head_index] || |(close_hit & close_at_head);
        assign present_move     = valid[head_index_after] || |(close_hit & close_after_head);
        assign valid_any_stay   = (|valid) || (|close_hit);
        assign valid_any_move   = (|(valid & ~head_bit)) || (|(close_hit & ~close_at_head));

        // A slot set on the edge that moves the head over it stays clear.
        assign valid_next = valid_set & ~(moving ? head_bit : 16'd0);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                head         <= '0;
                valid        <= '0;
                known        <= 1'b0;
                head_present <= 1'b0;
                valid_any    <= 1'b0;
            end else if (restart_hit) begin
                head         <= '0;
                valid        <= '0;
                known        <= 1'b1;
                head_present <= 1'b0;
                valid_any    <= 1'b0;
            end else begin
                head         <= head + {8'd0, moving};
                valid        <= valid_next;
                head_present <= moving ? present_move : present_stay;
                valid_any    <= moving ? valid_any_move : valid_any_stay;
            end
        end

        // Distance to the announced next sequence number
        assign announce_hit = distance_usable && known && (distance_src == 5'(s));
        assign ahead_base   = announce_hit ? distance_now[4:0] : ahead;

        assign ahead_next = (moving && (ahead_base != 5'd0)) ? ahead_base - 5'd1 : ahead_base;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                ahead     <= '0;
                ahead_any <= 1'b0;
            end else if (restart_hit) begin
                ahead     <= '0;
                ahead_any <= 1'b0;
            end else begin
                ahead     <= ahead_next;
                ahead_any <= moving ? (ahead_base > 5'd1) : (ahead_base != 5'd0);
            end
        end

        // Deadline timer
        assign reload = restart_hit || moving || !running;

        always_ff @(posedge clk) begin
            if (reload) begin
                timer      <= deadline;
                timer_zero <= deadline_zero;
            end else if (!timer_zero) begin
                timer      <= timer - 16'd1;
                timer_zero <= (timer == 16'd1);
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                expired_late <= 1'b0;
            end else begin
                expired_late <= expiring && !moving && !restart_hit;
            end
        end

        assert property (@(posedge clk) disable iff (!rst_n)
            (valid_any == (|valid)) && (ahead_any == (ahead != 5'd0)) && (timer_zero == (timer == 16'd0)));

        assign head_table[9*s +: 9]      = head;
        assign valid_table[16*s +: 16]   = valid;
        assign known_table[s]            = known;
        assign present[s]                = head_present;
        assign expired[s]                = expired_late;
        assign release_counts[8*s +: 8]  = head[7:0];
    end

    assign skipped = |skip_applied;

endmodule
