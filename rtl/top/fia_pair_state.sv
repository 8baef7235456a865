// ============================================================================
// fia_pair_state.sv : restart exchange and pair-state messages
// ============================================================================
module fia_pair_state
    import fia_pkg::*;
#(
    parameter int NUM_SOURCES = 32
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,
    input  logic [47:0]                time_in,

    // Register values
    input  logic [4:0]                 cfg_source_id,
    input  logic [15:0]                cfg_ps_idle_time,
    input  logic [15:0]                cfg_ps_rotate_time,
    output logic [31:0]                acked_peers,

    // Plane receive buses
    input  logic [3:0]                 rx_valid,
    input  logic [3:0]                 rx_start,
    input  logic [3:0]                 rx_end,
    input  logic [4*WORD_BITS-1:0]     rx_data,

    // Pair-state cells to the spray
    output logic                       ps_valid,
    output logic [CELL_BITS-1:0]       ps_cell,
    input  logic                       ps_ready,

    // Resequencer
    input  logic [NUM_SOURCES*8-1:0]   release_counts,
    output logic                       restart_valid,
    output logic [4:0]                 restart_src,
    output logic                       next_seq_valid,
    output logic [4:0]                 next_seq_src,
    output logic [SEQ_BITS-1:0]        next_seq_value,

    // Sequencer
    output logic                       obs_valid,
    output logic [4:0]                 obs_peer,
    output logic [7:0]                 obs_count,
    output logic                       peer_restart_valid,
    output logic [4:0]                 peer_restart_dest,
    output logic                       peer_ack_valid,
    output logic [4:0]                 peer_ack_dest,
    input  logic [32*SEQ_BITS-1:0]     next_seqs,
    input  logic                       sent_valid,
    input  logic [4:0]                 sent_dest,
    input  logic [COUNT_BITS-1:0]      sent_credit
);

    localparam int PEERS          = 32;
    localparam int PLANES         = 4;
    localparam int NUMBER_BITS    = 17;
    localparam int GATHER_CYCLES  = 256;
    localparam int RESTART_GATHER = 32;
    localparam int IDLE_QUARTERS  = 5;
    localparam int PHASE_CYCLES   = 512;
    localparam int DRAIN_PHASES   = 3;
    localparam int HOLD_TICKS     = 3;
    localparam int LISTEN_PHASES  = 4;

    // ------------------------------------------------------------------------
    // Restart number and start-up
    // ------------------------------------------------------------------------
    // The plane transit bound is taken as 1024 cycles. After reset every cell
    // and message is ignored for two transits (exactly LISTEN_PHASES phase
    // ticks), so nothing sent before the reset can reach the new pair state.
    logic                   started;
    logic [NUMBER_BITS-1:0] restart_number;
    logic [8:0]             phase_timer;
    logic                   phase_tick;
    logic                   half_tick;
    logic [2:0]             listen_phases;
    logic                   listening;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            started <= 1'b0;
        end else begin
            started <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && !started) begin
            restart_number <= time_in[20:4];
        end
    end

    assign listening = (listen_phases == 3'(LISTEN_PHASES));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_timer   <= '0;
            phase_tick    <= 1'b0;
            half_tick     <= 1'b0;
            listen_phases <= '0;
        end else begin
            phase_timer <= phase_timer + 1'b1;
            phase_tick  <= (phase_timer == 9'(PHASE_CYCLES - 1));
            half_tick   <= (phase_timer[7:0] == 8'hFF);
            if (phase_tick && !listening) begin
                listen_phases <= listen_phases + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Received counts and messages
    // ------------------------------------------------------------------------
    logic [PLANES-1:0]            head_valid;
    logic [PLANES*5-1:0]          head_src;
    logic [PLANES*COUNT_BITS-1:0] head_count;
    logic                         msg_valid;
    logic [24:0]                  msg_data;
    logic                         msg_ready;

    fia_pair_state_unpack u_unpack (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .rx_valid   (rx_valid),
        .rx_start   (rx_start),
        .rx_end     (rx_end),
        .rx_data    (rx_data),
        .head_valid (head_valid),
        .head_src   (head_src),
        .head_count (head_count),
        .msg_valid  (msg_valid),
        .msg_data   (msg_data),
        .msg_ready  (msg_ready)
    );

    // One count a plane waits, and a newer header replaces it
    logic [PLANES-1:0]     held_valid;
    logic [4:0]            held_src   [PLANES];
    logic [COUNT_BITS-1:0] held_count [PLANES];
    logic [PLANES-1:0]     held_take;

    always_ff @(posedge clk) begin
        for (int p = 0; p < PLANES; p++) begin
            if (!rst_n) begin
                held_valid[p] <= 1'b0;
            end else if (head_valid[p]) begin
                held_valid[p] <= 1'b1;
            end else if (held_take[p]) begin
                held_valid[p] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < PLANES; p++) begin
            if (head_valid[p]) begin
                held_src[p]   <= head_src[5*p +: 5];
                held_count[p] <= head_count[COUNT_BITS*p +: COUNT_BITS];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Input pick
    // ------------------------------------------------------------------------
    // Messages go first so that the unpack buffer frees quickly. Header counts
    // follow in plane order. One item a cycle enters the apply stage.
    logic       pick_held;
    logic [1:0] held_plane;

    always_comb begin
        pick_held  = 1'b0;
        held_plane = '0;
        for (int p = PLANES-1; p >= 0; p--) begin
            if (held_valid[p]) begin
                pick_held  = !msg_valid;
                held_plane = p[1:0];
            end
        end
        for (int p = 0; p < PLANES; p++) begin
            held_take[p] = pick_held && (held_plane == p[1:0]);
        end
    end

    assign msg_ready = 1'b1;

    // ------------------------------------------------------------------------
    // Apply stage
    // ------------------------------------------------------------------------
    logic                   apply_valid;
    logic                   apply_header;
    logic                   apply_req;
    logic                   apply_ack;
    logic                   apply_confirm;
    logic [4:0]             apply_peer;
    logic [NUMBER_BITS-1:0] apply_payload;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            apply_valid <= 1'b0;
        end else begin
            apply_valid <= listening && (msg_valid || pick_held);
        end
    end

    always_ff @(posedge clk) begin
        if (msg_valid) begin
            apply_header  <= 1'b0;
            apply_req     <= msg_data[22];
            apply_ack     <= msg_data[23];
            apply_confirm <= msg_data[24];
            apply_peer    <= msg_data[4:0];
            apply_payload <= msg_data[21:5];
        end else begin
            apply_header  <= 1'b1;
            apply_req     <= 1'b0;
            apply_ack     <= 1'b0;
            apply_confirm <= 1'b0;
            apply_peer    <= held_src[held_plane];
            apply_payload <= {9'd0, held_count[held_plane]};
        end
    end

    // Peer tables, kept for all 32 peers because requests, acknowledges and
    // counts are taken from untracked peers too
    logic [PEERS-1:0]       known;
    logic [PEERS-1:0]       acted;
    logic [NUMBER_BITS-1:0] acted_number [PEERS];
    logic [PEERS-1:0]       draining;
    logic [1:0]             drain_age    [PEERS];
    logic [PEERS-1:0]       ack_due;
    logic [PEERS-1:0]       ack_sent;
    logic [PEERS-1:0]       ack_left;
    logic [PEERS-1:0]       acked;
    logic [PEERS-1:0]       confirm_due;
    logic [PEERS-1:0]       confirmed;

    logic                   lookup_tracked;
    logic                   lookup_known;
    logic                   lookup_same;
    logic                   lookup_draining;
    logic                   lookup_acked;
    logic                   forward;

    logic                   decide_valid;
    logic                   decide_header;
    logic                   decide_req;
    logic                   decide_ack;
    logic                   decide_confirm;
    logic [4:0]             decide_peer;
    logic [NUMBER_BITS-1:0] decide_payload;
    logic                   decide_tracked;
    logic                   decide_known;
    logic                   decide_same;
    logic                   decide_draining;
    logic                   decide_acked;
    logic                   decide_ours;

    logic                   apply_count;
    logic                   apply_request;
    logic                   apply_act;
    logic                   apply_answer;
    logic                   apply_acked;
    logic                   apply_confirmed;

    // Table read, with the writes of the decide stage forwarded
    always_comb begin
        lookup_tracked  = (32'(apply_peer) < NUM_SOURCES);
        lookup_known    = known[apply_peer];
        lookup_same     = acted[apply_peer] && (acted_number[apply_peer] == apply_payload);
        lookup_draining = draining[apply_peer];
        lookup_acked    = acked[apply_peer];
        forward         = decide_valid && (decide_peer == apply_peer);
        if (forward && (apply_request || apply_acked)) begin
            lookup_known = 1'b1;
        end
        if (forward && apply_act) begin
            lookup_same     = (decide_payload == apply_payload);
            lookup_draining = 1'b1;
        end
        if (forward && apply_acked) begin
            lookup_acked = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            decide_valid <= 1'b0;
        end else begin
            decide_valid <= apply_valid;
        end
    end

    always_ff @(posedge clk) begin
        decide_header   <= apply_header;
        decide_req      <= apply_req;
        decide_ack      <= apply_ack;
        decide_confirm  <= apply_confirm;
        decide_peer     <= apply_peer;
        decide_payload  <= apply_payload;
        decide_tracked  <= lookup_tracked;
        decide_known    <= lookup_known;
        decide_same     <= lookup_same;
        decide_draining <= lookup_draining;
        decide_acked    <= lookup_acked;
        decide_ours     <= (apply_payload == restart_number);
    end

    // A request of a number already acted on is answered, and a new one
    // clears the pair and starts the drain. The answer to either waits for
    // the end of the drain. Every acknowledge of the own number is answered
    // with a confirm, and a confirm of the number acted on lets the hold end.
    assign apply_count     = decide_valid && !decide_req && !decide_ack && !decide_confirm &&
                             decide_known;
    assign apply_request   = decide_valid && decide_req;
    assign apply_act       = apply_request && !decide_same;
    assign apply_answer    = apply_request && decide_same;
    assign apply_acked     = decide_valid && decide_ack && decide_ours && !decide_acked;
    assign apply_confirmed = decide_valid && decide_confirm && decide_same;

    always_ff @(posedge clk) begin
        for (int d = 0; d < PEERS; d++) begin
            if (!rst_n) begin
                known[d] <= 1'b0;
                acted[d] <= 1'b0;
            end else if (decide_peer == d[4:0]) begin
                if (apply_request || apply_acked) begin
                    known[d] <= 1'b1;
                end
                if (apply_act) begin
                    acted[d] <= 1'b1;
                end
            end
        end
    end

    // Restart numbers, read only where acted is set
    for (genvar d = 0; d < PEERS; d++) begin : g_number
        logic                   number_clk;
        logic [NUMBER_BITS-1:0] number_q;

        fia_clock_gate u_number_gate (
            .clk       (clk),
            .enable    (apply_act && (decide_peer == d[4:0])),
            .scan_en   (scan_en),
            .clk_gated (number_clk)
        );

        always_ff @(posedge number_clk) begin
            number_q <= decide_payload;
        end

        assign acted_number[d] = number_q;
    end

    always_ff @(posedge clk) begin
        for (int d = 0; d < PEERS; d++) begin
            if (!rst_n) begin
                acked[d] <= 1'b0;
            end else if (apply_acked && (decide_peer == d[4:0])) begin
                acked[d] <= 1'b1;
            end
        end
    end

    assign acked_peers = acked;

    // ------------------------------------------------------------------------
    // Apply outputs
    // ------------------------------------------------------------------------
    // The window of a source is cleared and opened once the own request is
    // acknowledged, and cleared again when an acknowledged source restarts.
    // Only a tracked source has a window, and the restarts and acknowledges
    // of an untracked peer go to the sequencer alone. Cells toward a peer
    // start once it has acknowledged and is not draining.
    logic       drain_release;
    logic       apply_enable;
    logic [4:0] visit_peer;

    assign apply_enable = apply_acked && !decide_draining;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            obs_valid          <= 1'b0;
            next_seq_valid     <= 1'b0;
            restart_valid      <= 1'b0;
            peer_restart_valid <= 1'b0;
            peer_ack_valid     <= 1'b0;
        end else begin
            obs_valid          <= apply_count;
            next_seq_valid     <= apply_count && !decide_header && !decide_draining &&
                                  decide_acked && decide_tracked;
            restart_valid      <= decide_tracked && ((apply_act && decide_acked) || apply_acked);
            peer_restart_valid <= apply_act;
            peer_ack_valid     <= apply_enable || drain_release;
        end
    end

    always_ff @(posedge clk) begin
        obs_peer          <= decide_peer;
        obs_count         <= decide_payload[COUNT_BITS-1:0];
        next_seq_src      <= decide_peer;
        next_seq_value    <= decide_payload[COUNT_BITS +: SEQ_BITS];
        restart_src       <= decide_peer;
        peer_restart_dest <= decide_peer;
        if (apply_enable) begin
            peer_ack_dest <= decide_peer;
        end else begin
            peer_ack_dest <= visit_peer;
        end
    end

    // ------------------------------------------------------------------------
    // Send timers
    // ------------------------------------------------------------------------
    // Each tick is registered before it reaches the 32 table entries. A
    // setting of 0 ticks every cycle.
    logic [15:0] rotate_timer;
    logic        rotate_expired;
    logic        rotate_tick;
    logic [4:0]  rotate_peer;
    logic [13:0] idle_timer;
    logic        idle_expired;
    logic        idle_tick;

    assign rotate_expired = ({1'b0, rotate_timer} + 17'd1 >= {1'b0, cfg_ps_rotate_time});
    assign idle_expired   = ({1'b0, idle_timer} + 15'd1 >= {1'b0, cfg_ps_idle_time[15:2]});

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rotate_tick <= 1'b0;
            idle_tick   <= 1'b0;
        end else begin
            rotate_tick <= rotate_expired;
            idle_tick   <= idle_expired;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || rotate_expired) begin
            rotate_timer <= '0;
        end else begin
            rotate_timer <= rotate_timer + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rotate_peer <= '0;
        end else if (rotate_tick) begin
            rotate_peer <= rotate_peer + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || idle_expired) begin
            idle_timer <= '0;
        end else begin
            idle_timer <= idle_timer + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Peer state for sending
    // ------------------------------------------------------------------------
    logic [COUNT_BITS-1:0] count_sent [PEERS];
    logic [PEERS-1:0]      req_due;
    logic [PEERS-1:0]      rotate_due;
    logic [PEERS-1:0]      seq_dirty;
    logic [2:0]            idle_age   [PEERS];

    logic                  emit;
    logic                  emit_ack;
    logic                  emit_confirm;
    logic                  emit_req;
    logic                  emit_normal;
    logic                  drain_end;
    logic                  hold_end;
    logic                  ps_fire;
    logic [COUNT_BITS-1:0] visit_release;

    always_ff @(posedge clk) begin
        for (int d = 0; d < PEERS; d++) begin
            if (!rst_n) begin
                count_sent[d] <= '0;
            end else if (sent_valid && (sent_dest == d[4:0])) begin
                count_sent[d] <= sent_credit;
            end else if (emit_normal && (visit_peer == d[4:0])) begin
                count_sent[d] <= visit_release;
            end
        end
    end

    // Requests repeat at every rotation tick until acknowledged
    always_ff @(posedge clk) begin
        for (int d = 0; d < PEERS; d++) begin
            if (!rst_n) begin
                req_due[d] <= 1'b1;
            end else if (acked[d]) begin
                req_due[d] <= 1'b0;
            end else if (rotate_tick) begin
                req_due[d] <= 1'b1;
            end else if (emit_req && (visit_peer == d[4:0])) begin
                req_due[d] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int d = 0; d < PEERS; d++) begin
            if (!rst_n) begin
                rotate_due[d] <= 1'b0;
            end else if (rotate_tick && (rotate_peer == d[4:0])) begin
                rotate_due[d] <= 1'b1;
            end else if (emit_normal && (visit_peer == d[4:0])) begin
                rotate_due[d] <= 1'b0;
            end
        end
    end

    // Idle age counts quarters of the idle time since the last data cell
    always_ff @(posedge clk) begin
        for (int d = 0; d < PEERS; d++) begin
            if (!rst_n) begin
                seq_dirty[d] <= 1'b0;
                idle_age[d]  <= '0;
            end else if (sent_valid && (sent_dest == d[4:0])) begin
                seq_dirty[d] <= 1'b1;
                idle_age[d]  <= '0;
            end else begin
                if (emit_normal && (visit_peer == d[4:0])) begin
                    seq_dirty[d] <= 1'b0;
                end
                if (idle_tick && (idle_age[d] != 3'(IDLE_QUARTERS))) begin
                    idle_age[d] <= idle_age[d] + 1'b1;
                end
            end
        end
    end

    // Drain after acting, then hold after the acknowledge, and answers owed.
    // The hold keeps data cells back until the peer has confirmed the
    // acknowledge, which it repeats at each rotation tick until then, so
    // that an acknowledge lost anywhere on its way costs no data cell. The
    // hold also lasts HOLD_TICKS half phases from the cell that carries the
    // first acknowledge. Counted in half phases, it ends 513 to 768 cycles
    // after that cell and the visit that ends it stays within 1,024.
    always_ff @(posedge clk) begin
        for (int d = 0; d < PEERS; d++) begin
            if (!rst_n) begin
                draining[d]  <= 1'b0;
                drain_age[d] <= '0;
                ack_due[d]   <= 1'b0;
                ack_sent[d]  <= 1'b0;
                ack_left[d]  <= 1'b0;
                confirmed[d] <= 1'b0;
            end else if ((decide_peer == d[4:0]) && apply_act) begin
                draining[d]  <= 1'b1;
                drain_age[d] <= '0;
                ack_due[d]   <= 1'b1;
                ack_sent[d]  <= 1'b0;
                ack_left[d]  <= 1'b0;
                confirmed[d] <= 1'b0;
            end else begin
                if (drain_end && (visit_peer == d[4:0])) begin
                    ack_sent[d]  <= 1'b1;
                    drain_age[d] <= '0;
                end else if (hold_end && (visit_peer == d[4:0])) begin
                    draining[d] <= 1'b0;
                    ack_sent[d] <= 1'b0;
                    ack_left[d] <= 1'b0;
                end else if ((ack_left[d] ? half_tick : (phase_tick && !ack_sent[d])) &&
                             (drain_age[d] != 2'(DRAIN_PHASES))) begin
                    drain_age[d] <= drain_age[d] + 1'b1;
                end
                if (ps_fire && ack_sent[d]) begin
                    ack_left[d] <= 1'b1;
                end
                if (apply_confirmed && (decide_peer == d[4:0])) begin
                    confirmed[d] <= 1'b1;
                end
                if ((apply_answer && (decide_peer == d[4:0])) ||
                    (rotate_tick && ack_sent[d] && !confirmed[d])) begin
                    ack_due[d] <= 1'b1;
                end else if (emit_ack && (visit_peer == d[4:0])) begin
                    ack_due[d] <= 1'b0;
                end
            end
        end
    end

    // Confirms owed
    always_ff @(posedge clk) begin
        for (int d = 0; d < PEERS; d++) begin
            if (!rst_n) begin
                confirm_due[d] <= 1'b0;
            end else if (decide_valid && decide_ack && decide_ours && (decide_peer == d[4:0])) begin
                confirm_due[d] <= 1'b1;
            end else if (emit_confirm && (visit_peer == d[4:0])) begin
                confirm_due[d] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------------
    // The sweep visits one peer a cycle and reads its state into a register.
    // The next cycle decides its message, so no 32-way pick is needed and a
    // due message waits at most one turn of 32 cycles.
    logic [4:0]             sweep_peer;
    logic [4:0]             sweep_seq_peer;
    logic                   visit_valid;
    logic                   visit_credit;
    logic [SEQ_BITS-1:0]    visit_next_seq;
    logic [NUMBER_BITS-1:0] visit_number;
    logic                   visit_ack;
    logic                   visit_confirm;
    logic                   visit_confirmed;
    logic                   visit_req;
    logic                   visit_talk;
    logic                   visit_rotate;
    logic                   visit_idle;
    logic                   visit_draining;
    logic                   visit_drained;
    logic                   visit_holding;
    logic                   visit_held;
    logic                   visit_acked;
    logic                   visit_stale;
    logic                   visit_act_stale;
    logic [COUNT_BITS-1:0]  sweep_release;
    logic [NUMBER_BITS-1:0] ahead_number;
    logic [NUMBER_BITS-1:0] sweep_number;
    logic                   sweep_ack;
    logic                   sweep_known;
    logic                   sweep_draining;
    logic                   sweep_drained;
    logic                   sweep_holding;
    logic                   sweep_held;
    logic [4:0]             ahead_peer;
    logic                   ahead_stale;

    // The restart number is read one cycle ahead of the other tables, from
    // its own copy of the sweep counter, to keep the wide read off the
    // sweep_peer fan-out. A write between the two reads marks the visit stale.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ahead_peer <= 5'd1;
        end else begin
            ahead_peer <= ahead_peer + 1'b1;
        end
    end

    assign ahead_number = acted_number[ahead_peer];

    always_ff @(posedge clk) begin
        sweep_number <= ahead_number;
        ahead_stale  <= decide_valid && (decide_peer == ahead_peer);
    end

    // An untracked peer reads a release count of zero
    always_comb begin
        sweep_release = '0;
        for (int s = 0; s < NUM_SOURCES; s++) begin
            if (sweep_peer == s[4:0]) begin
                sweep_release = release_counts[8*s +: 8];
            end
        end
    end

    assign sweep_ack      = ack_due[sweep_peer];
    assign sweep_known    = known[sweep_peer];
    assign sweep_draining = draining[sweep_peer];
    assign sweep_drained  = (drain_age[sweep_peer] == 2'(DRAIN_PHASES));
    assign sweep_holding  = ack_sent[sweep_peer];
    assign sweep_held     = ack_left[sweep_peer] && (drain_age[sweep_peer] >= 2'(HOLD_TICKS));

    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweep_peer  <= '0;
            visit_valid <= 1'b0;
        end else begin
            sweep_peer  <= sweep_peer + 1'b1;
            visit_valid <= listening;
        end
    end

    // A copy of the sweep counter reads the 32 next sequence numbers, which
    // keeps that select off the main counter's fan-out. Keep stops synthesis
    // merging the two counters.
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweep_seq_peer <= '0;
        end else begin
            sweep_seq_peer <= sweep_seq_peer + 1'b1;
        end
    end

    // A peer in the apply or decide stage may change under the visit, so the
    // visit then changes nothing.
    always_ff @(posedge clk) begin
        visit_peer     <= sweep_peer;
        visit_release  <= sweep_release;
        visit_credit   <= (sweep_release - count_sent[sweep_peer] >= 8'd4);
        visit_next_seq <= next_seqs[SEQ_BITS*sweep_seq_peer +: SEQ_BITS];
        visit_number   <= sweep_number;
        visit_ack      <= sweep_ack;
        visit_confirm  <= confirm_due[sweep_peer];
        visit_confirmed <= confirmed[sweep_peer];
        visit_req      <= req_due[sweep_peer] && !acked[sweep_peer];
        visit_talk     <= sweep_known || acked[sweep_peer];
        visit_rotate   <= rotate_due[sweep_peer];
        visit_idle     <= seq_dirty[sweep_peer] && (idle_age[sweep_peer] == 3'(IDLE_QUARTERS));
        visit_draining <= sweep_draining;
        visit_drained  <= sweep_drained;
        visit_holding  <= sweep_holding;
        visit_held     <= sweep_held;
        visit_acked    <= acked[sweep_peer];
        visit_stale    <= ahead_stale ||
                          (apply_valid && (apply_peer == sweep_peer)) ||
                          (decide_valid && (decide_peer == sweep_peer));
        visit_act_stale <= apply_act && (decide_peer == sweep_peer);
    end

    // ------------------------------------------------------------------------
    // Message choice
    // ------------------------------------------------------------------------
    // A draining or holding peer gets restart messages only. The drain ends
    // with the acknowledge and the hold with the event that opens the peer
    // again. The hold ends on any visit that read no table entry under a new
    // drain of its peer, and not in a cycle in which the decide stage sends
    // the sequencer an event of its own. Counts and messages of the peer in
    // the pipeline do not defer it, so the end keeps its bound.
    logic                  builder_open;
    logic                  visit_free;
    logic [MSG_BITS-1:0]   emit_message;

    assign visit_free    = visit_valid && !visit_stale &&
                           !(apply_valid && (apply_peer == visit_peer)) &&
                           !(decide_valid && (decide_peer == visit_peer));

    assign drain_end     = visit_free && builder_open && visit_draining && !visit_holding &&
                           visit_drained;
    assign hold_end      = visit_valid && !visit_act_stale && visit_holding && visit_held &&
                           visit_confirmed && !apply_act && !apply_enable;
    assign drain_release = hold_end && visit_acked;

    assign emit_ack     = visit_free && builder_open && visit_ack &&
                          (!visit_draining || visit_holding || drain_end);
    assign emit_confirm = visit_free && builder_open && !emit_ack && visit_confirm;
    assign emit_req     = visit_free && builder_open && !emit_ack && !emit_confirm && visit_req;
    assign emit_normal  = visit_free && builder_open && !emit_ack && !emit_confirm && !emit_req &&
                          visit_talk && !visit_draining &&
                          (visit_credit || visit_rotate || visit_idle);
    assign emit         = emit_ack || emit_confirm || emit_req || emit_normal;

    always_comb begin
        emit_message                    = '0;
        emit_message[MSG_VALID]         = 1'b1;
        emit_message[MSG_REQ]           = emit_req;
        emit_message[MSG_ACK]           = emit_ack;
        emit_message[MSG_CONFIRM]       = emit_confirm;
        emit_message[MSG_PEER_LSB +: 5] = visit_peer;
        if (emit_ack) begin
            emit_message[MSG_NUMBER_LSB +: NUMBER_BITS] = visit_number;
        end else if (emit_req || emit_confirm) begin
            emit_message[MSG_NUMBER_LSB +: NUMBER_BITS] = restart_number;
        end else begin
            emit_message[MSG_COUNT_LSB +: COUNT_BITS] = visit_release;
            emit_message[MSG_SEQ_LSB +: SEQ_BITS]     = visit_next_seq;
        end
    end

    // ------------------------------------------------------------------------
    // Cell builder
    // ------------------------------------------------------------------------
    // A cell leaves when it holds 16 messages, or when its first message has
    // waited GATHER_CYCLES. A restart message shortens the wait to one sweep.
    // Messages enter at slot 15 and shift down, so a cell that leaves early
    // holds its messages in the upper slots and zeros below them.
    logic [MSG_BITS*MSG_PER_CELL-1:0] slots;
    logic                             builder_clk;
    logic [4:0]                       slot_count;
    logic [8:0]                       gather_time;
    logic                             gather_restart;
    logic                             gather_done;

    assign builder_open = !ps_valid && (slot_count != 5'd16);
    assign ps_fire      = ps_valid && ps_ready;
    assign gather_done  = (slot_count == 5'd16) ||
                          ((slot_count != 5'd0) && gather_restart &&
                           (gather_time >= 9'(RESTART_GATHER - 1))) ||
                          ((slot_count != 5'd0) && (gather_time >= 9'(GATHER_CYCLES - 1)));

    fia_clock_gate u_builder_gate (
        .clk       (clk),
        .enable    (!rst_n || ps_fire || emit),
        .scan_en   (scan_en),
        .clk_gated (builder_clk)
    );

    always_ff @(posedge builder_clk) begin
        if (!rst_n || ps_fire) begin
            slots <= '0;
        end else begin
            slots <= {emit_message, slots[MSG_BITS*MSG_PER_CELL-1:MSG_BITS]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || ps_fire) begin
            slot_count     <= '0;
            gather_time    <= '0;
            gather_restart <= 1'b0;
            ps_valid       <= 1'b0;
        end else begin
            if (emit) begin
                slot_count <= slot_count + 1'b1;
            end
            if (slot_count != 5'd0 && !ps_valid) begin
                gather_time <= gather_time + 1'b1;
            end
            if (emit_ack || emit_confirm || emit_req) begin
                gather_restart <= 1'b1;
            end
            if (gather_done) begin
                ps_valid <= 1'b1;
            end
        end
    end

    always_comb begin
        ps_cell                    = '0;
        ps_cell[TYPE_MSB:TYPE_LSB] = TYPE_PAIR_STATE;
        ps_cell[SRC_MSB:SRC_LSB]   = cfg_source_id;
        ps_cell[WORD_BITS +: MSG_BITS*MSG_PER_CELL] = slots;
    end

endmodule
