// ============================================================================
// fia_reseq_window.sv : per-source window, head, timers and release counts
// ============================================================================
module fia_reseq_window #(
    parameter int NUM_SOURCES = 32
) (
    input  logic                        clk,
    input  logic                        rst_n,

    // Slots set by closing cells
    input  logic [3:0]                  close_set,
    input  logic [19:0]                 close_src,
    input  logic [15:0]                 close_slot,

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
    logic [15:0] close_bits [4];

    for (genvar p = 0; p < 4; p++) begin : g_close
        assign close_bits[p] = close_set[p] ? (16'd1 << close_slot[4*p +: 4]) : 16'd0;
    end

    // ------------------------------------------------------------------------
    // Per-source state
    // ------------------------------------------------------------------------
    for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_source
        logic [8:0]  head;
        logic [15:0] valid;
        logic        known;
        logic        head_present;
        logic [4:0]  ahead;
        logic [15:0] timer;
        logic        expired_late;

        logic        restart_hit;
        logic [15:0] set_bits;
        logic [15:0] head_bit;
        logic        moving;
        logic        running;
        logic        expiring;
        logic [15:0] valid_next;
        logic [3:0]  head_index_next;
        logic [4:0]  ahead_base;
        logic        announce_hit;

        assign restart_hit = restart_apply && (restart_src == 5'(s));

        always_comb begin
            set_bits = '0;
            for (int p = 0; p < 4; p++) begin
                if (close_src[5*p +: 5] == 5'(s)) begin
                    set_bits = set_bits | close_bits[p];
                end
            end
        end

        // Head moves
        assign running  = known && !head_present && ((|valid) || (ahead != 5'd0));
        assign expiring = running && (timer == 16'd0);

        assign skip_applied[s] = skip_pick[s] && expiring;
        assign moving          = (release_pick[s] && head_present) || skip_applied[s];
        assign advance[s]      = moving;

        // A slot set on the edge that moves the head over it stays clear.
        assign head_bit        = 16'd1 << head[3:0];
        assign valid_next      = (valid | set_bits) & ~(moving ? head_bit : 16'd0);
        assign head_index_next = head[3:0] + {3'd0, moving};

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                head         <= '0;
                valid        <= '0;
                known        <= 1'b0;
                head_present <= 1'b0;
            end else if (restart_hit) begin
                head         <= '0;
                valid        <= '0;
                known        <= 1'b1;
                head_present <= 1'b0;
            end else begin
                head         <= head + {8'd0, moving};
                valid        <= valid_next;
                head_present <= valid_next[head_index_next];
            end
        end

        // Distance to the announced next sequence number
        assign announce_hit = distance_usable && known && (distance_src == 5'(s));
        assign ahead_base   = announce_hit ? distance_now[4:0] : ahead;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                ahead <= '0;
            end else if (restart_hit) begin
                ahead <= '0;
            end else if (moving && (ahead_base != 5'd0)) begin
                ahead <= ahead_base - 5'd1;
            end else begin
                ahead <= ahead_base;
            end
        end

        // Deadline timer
        always_ff @(posedge clk) begin
            if (restart_hit || moving || !running) begin
                timer <= deadline;
            end else if (timer != 16'd0) begin
                timer <= timer - 16'd1;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                expired_late <= 1'b0;
            end else begin
                expired_late <= expiring && !moving && !restart_hit;
            end
        end

        assign head_table[9*s +: 9]      = head;
        assign valid_table[16*s +: 16]   = valid;
        assign known_table[s]            = known;
        assign present[s]                = head_present;
        assign expired[s]                = expired_late;
        assign release_counts[8*s +: 8]  = head[7:0];
    end

    assign skipped = |skip_applied;

endmodule
