// ============================================================================
// fia_ref_remote_pkg.sv : far-end FIA sequence, credit and restart rules
// ============================================================================
package fia_ref_remote_pkg;

    import fia_ref_pkg::*;

    localparam int COUNT_APPLIED = 0;
    localparam int COUNT_STALE   = 1;
    localparam int COUNT_AHEAD   = 2;

    localparam int CELL_ACCEPTED = 0;
    localparam int CELL_LATE     = 1;
    localparam int CELL_UNKNOWN  = 2;

    // Restart and gathering times
    localparam int DRAIN_LOW     = 1024;
    localparam int DRAIN_HIGH    = 1536;
    localparam int HOLD_LOW      = 513;
    localparam int HOLD_HIGH     = 768;
    localparam int VISIT_CYCLES  = 32;
    localparam int QUIET_TIME    = 2048;
    localparam int GATHER_TIME   = 160;
    localparam int ROTATE_PEERS  = 32;

    class fia_ref_peer;

        int          id;
        logic [4:0]  local_id;

        // --------------------------------------------------------------------
        // Receive side, cells from the local FIA
        // --------------------------------------------------------------------
        bit          started;
        logic [8:0]  head;
        cell_t       window_cell [WINDOW];
        bit          window_full [WINDOW];
        logic [7:0]  release_count;
        logic [8:0]  announced;
        bit          announced_valid;
        bit          timer_running;
        longint      timer_start;
        longint      deadline;
        int          lost;
        int          late;
        int          unknown;
        int          released;

        // --------------------------------------------------------------------
        // Send side, cells toward the local FIA
        // --------------------------------------------------------------------
        logic [8:0]  next_seq;
        logic [7:0]  seen_count;
        int          outstanding;
        int          stale_counts;
        bit          may_send;
        longint      send_allowed_at;
        longint      clock;
        longint      sent_at [$];
        longint      round_trip_sum;
        longint      round_trip_max;
        int          round_trips;

        // --------------------------------------------------------------------
        // Restart exchange
        // --------------------------------------------------------------------
        logic [16:0] own_number;
        bit          own_valid;
        bit          own_pending;
        int          confirms_sent;
        longint      own_last_sent;
        int          own_requests_sent;
        int          request_interval;
        longint      first_request_at;
        logic [16:0] acted_number;
        bit          acted_valid;
        int          restarts_acted;
        message_t    answers [$];
        bit          draining;
        bit          holding;
        bit          confirmed;
        longint      hold_ended_at;
        longint      ack_turn;
        int          acks_sent;
        longint      drain_until;
        int          drain_length;
        int          hold_length;
        int          repeats_in_drain;
        longint      quiet_until;
        bit          ignoring;

        // --------------------------------------------------------------------
        // Message policy
        // --------------------------------------------------------------------
        logic [7:0]  reported_count;
        logic [8:0]  reported_seq;
        longint      last_report;
        longint      last_data_out;
        longint      last_turn;
        bit          quiet;

        // --------------------------------------------------------------------
        // Pair-state cell being gathered
        // --------------------------------------------------------------------
        message_t    gather [$];
        longint      gather_since;
        bit          gather_urgent;
        int          cells_out;

        function new(int peer_id, logic [4:0] local_number);
            id       = peer_id;
            local_id = local_number;
            deadline = 300;
            clear_pair(0);
            started         = 1'b0;
            acted_valid     = 1'b0;
            own_pending     = 1'b0;
            own_valid       = 1'b0;
            confirms_sent   = 0;
            holding         = 1'b0;
            confirmed       = 1'b0;
            hold_ended_at   = -1;
            ack_turn        = -1;
            acks_sent       = 0;
            own_last_sent   = 0;
            restarts_acted  = 0;
            own_requests_sent = 0;
            request_interval  = 0;
            first_request_at  = -1;
            may_send        = 1'b0;
            quiet           = 1'b0;
            draining        = 1'b0;
            drain_until     = 0;
            repeats_in_drain = 0;
            quiet_until     = 0;
            ignoring        = 1'b0;
            last_turn       = -1;
            gather_since    = 0;
            gather_urgent   = 1'b0;
            cells_out       = 0;

            // Spread drain and hold lengths over their ranges, peer by peer
            drain_length    = DRAIN_LOW + (peer_id * 97) % (DRAIN_HIGH - DRAIN_LOW + 1);
            hold_length     = HOLD_LOW + (peer_id * 61) % (HOLD_HIGH - HOLD_LOW + 1);
            lost            = 0;
            late            = 0;
            unknown         = 0;
            released        = 0;
            stale_counts    = 0;
            clock           = 0;
            round_trip_sum  = 0;
            round_trip_max  = 0;
            round_trips     = 0;
        endfunction

        // Both directions of the pair restart from sequence 0 and count 0
        function automatic int clear_pair(longint now);
            int dropped;
            dropped = 0;
            for (int index = 0; index < WINDOW; index++) begin
                if (window_full[index]) begin
                    dropped++;
                end
                window_full[index] = 1'b0;
            end
            head            = '0;
            release_count   = '0;
            announced       = '0;
            announced_valid = 1'b0;
            timer_running   = 1'b0;
            next_seq        = '0;
            seen_count      = '0;
            outstanding     = 0;
            sent_at.delete();
            reported_count  = '0;
            reported_seq    = '0;
            last_report     = now;
            last_data_out   = now;
            return dropped;
        endfunction

        // --------------------------------------------------------------------
        // Window
        // --------------------------------------------------------------------
        function automatic int receive(cell_t cell_data);
            header_t fields;
            int      offset;
            fields = fields_of(cell_data);
            if (!started || ignoring) begin
                unknown++;
                return CELL_UNKNOWN;
            end
            offset = seq_distance(head, fields.seq);
            if (offset >= WINDOW || window_full[fields.seq[3:0]]) begin
                late++;
                return CELL_LATE;
            end
            window_cell[fields.seq[3:0]] = cell_data;
            window_full[fields.seq[3:0]] = 1'b1;
            return CELL_ACCEPTED;
        endfunction

        function automatic bit release_head(output cell_t cell_data);
            if (!window_full[head[3:0]]) begin
                return 1'b0;
            end
            cell_data = window_cell[head[3:0]];
            window_full[head[3:0]] = 1'b0;
            head          = head + 9'd1;
            release_count = release_count + 8'd1;
            released++;
            timer_running = 1'b0;
            return 1'b1;
        endfunction

        // A missing head is skipped a deadline after a later cell or announcement
        function automatic bit skip(longint now);
            bit waiting;
            int ahead;
            if (!started || window_full[head[3:0]]) begin
                timer_running = 1'b0;
                return 1'b0;
            end
            waiting = 1'b0;
            for (int index = 0; index < WINDOW; index++) begin
                waiting |= window_full[index];
            end
            if (announced_valid) begin
                ahead = seq_distance(head, announced);
                waiting |= (ahead >= 1 && ahead <= WINDOW);
            end
            if (!waiting) begin
                timer_running = 1'b0;
                return 1'b0;
            end
            if (!timer_running) begin
                timer_running = 1'b1;
                timer_start   = now;
                return 1'b0;
            end
            if (now - timer_start < deadline) begin
                return 1'b0;
            end
            head          = head + 9'd1;
            release_count = release_count + 8'd1;
            lost++;
            timer_start   = now;
            return 1'b1;
        endfunction

        // --------------------------------------------------------------------
        // Release counts from the local FIA
        // --------------------------------------------------------------------
        function automatic int apply_count(logic [7:0] count);
            int forward;
            forward = count_distance(seen_count, count);
            if (forward == 0) begin
                return COUNT_APPLIED;
            end
            if (forward <= outstanding) begin
                outstanding -= forward;
                repeat (forward) begin
                    longint span;
                    span = clock - sent_at.pop_front();
                    round_trip_sum += span;
                    round_trips++;
                    round_trip_max = span > round_trip_max ? span : round_trip_max;
                end
                seen_count   = count;
                return COUNT_APPLIED;
            end
            if (count_distance(count, seen_count) < 128) begin
                stale_counts++;
                return COUNT_STALE;
            end
            return COUNT_AHEAD;
        endfunction

        // --------------------------------------------------------------------
        // Messages from the local FIA, peer field already rewritten
        // --------------------------------------------------------------------
        function automatic int on_message(message_t message, longint now, longint hold);
            message_fields_t fields;
            logic [16:0]     number;
            fields = message_fields_t'(message);
            number = message[24:8];
            if (ignoring || !message_usable(message)) begin
                return COUNT_APPLIED;
            end
            if (fields.req) begin

                // New number, clear and drain
                if (!acted_valid || acted_number != number) begin
                    void'(clear_pair(now));
                    gather = gather.find(waiting) with (waiting[1] || waiting[2] || waiting[25]);
                    acted_valid     = 1'b1;
                    acted_number    = number;
                    started         = 1'b1;
                    own_pending     = 1'b0;
                    may_send        = 1'b0;
                    draining        = 1'b1;
                    holding         = 1'b0;
                    confirmed       = 1'b0;
                    hold_ended_at   = -1;
                    acks_sent       = 0;
                    drain_until     = now + drain_length;
                    restarts_acted++;
                end
                else if (draining) begin
                    repeats_in_drain++;
                end
                else begin
                    answers.push_back(restart_message(5'(id), 1'b1, number));
                end
                return COUNT_APPLIED;
            end

            // Every acknowledge of the own number is confirmed, and the first one opens the pair
            if (fields.ack) begin
                if (own_valid && number == own_number) begin
                    answers.push_back(confirm_message(5'(id), number));
                    confirms_sent++;
                end
                if (own_pending && number == own_number) begin
                    void'(clear_pair(now));
                    own_pending     = 1'b0;
                    started         = 1'b1;
                    may_send        = 1'b1;
                    send_allowed_at = now + hold;
                end
                return COUNT_APPLIED;
            end
            if (fields.confirm) begin
                if (acted_valid && number == acted_number && holding) begin
                    confirmed = 1'b1;
                end
                return COUNT_APPLIED;
            end
            if (!started || draining) begin
                return COUNT_APPLIED;
            end
            announced       = fields.next_seq;
            announced_valid = 1'b1;
            return apply_count(fields.count);
        endfunction

        // Drain end and quiet time
        function automatic void tick(longint now);
            clock    = now;
            ignoring = now < quiet_until;
            if (draining && now >= drain_until) begin
                draining        = 1'b0;
                may_send        = 1'b1;
                holding         = 1'b1;
                ack_turn        = -1;
                send_allowed_at = now + hold_length;
                answers.push_back(restart_message(5'(id), 1'b1, acted_number));
                acks_sent++;
            end

            // The hold ends at a visit of the source once the confirm is in
            if (holding && confirmed && now >= send_allowed_at && now % VISIT_CYCLES == id % VISIT_CYCLES) begin
                holding       = 1'b0;
                hold_ended_at = now;
            end
        endfunction

        // The far end loses its state and asks the local FIA to restart the pair
        function automatic int restart(logic [16:0] number, longint now);
            int dropped;
            dropped       = clear_pair(now);
            own_number    = number;
            own_valid     = 1'b1;
            own_pending   = 1'b1;
            confirms_sent = 0;
            holding       = 1'b0;
            own_last_sent = now - 1_000_000;
            started       = 1'b0;
            may_send      = 1'b0;
            draining      = 1'b0;
            acted_valid   = 1'b0;
            answers.delete();
            gather.delete();
            quiet_until   = now + QUIET_TIME;
            first_request_at = -1;
            ignoring      = 1'b1;
            return dropped;
        endfunction

        // --------------------------------------------------------------------
        // Messages toward the local FIA
        // --------------------------------------------------------------------
        function automatic bit next_message(longint now, longint idle_time, longint rotate_time,
                                            output message_t message);
            int     owed;
            longint turn;

            // The acknowledge repeats at each rotation tick until confirmed
            if (holding && !confirmed) begin
                turn = now / rotate_time;
                if (ack_turn < 0) begin
                    ack_turn = turn;
                end
                else if (turn != ack_turn) begin
                    ack_turn = turn;
                    answers.push_back(restart_message(5'(id), 1'b1, acted_number));
                    acks_sent++;
                end
            end

            if (answers.size() > 0) begin
                message = answers.pop_front();
                return 1'b1;
            end
            if (own_pending) begin
                if (now >= quiet_until
                    && now - own_last_sent >= (request_interval > 0 ? request_interval : rotate_time)) begin
                    if (first_request_at < 0) begin
                        first_request_at = now;
                    end
                    own_last_sent = now;
                    own_requests_sent++;
                    message = restart_message(5'(id), 1'b0, own_number);
                    return 1'b1;
                end
                return 1'b0;
            end
            if (!started || quiet || draining || holding) begin
                return 1'b0;
            end

            // Rotation over 32 peers
            turn = now / rotate_time;
            owed = count_distance(reported_count, release_count);
            if (owed >= 4
                || (next_seq != reported_seq && now - last_data_out >= idle_time)
                || (turn != last_turn && turn % ROTATE_PEERS == (id * 7) % ROTATE_PEERS)) begin
                message        = count_message(5'(id), release_count, next_seq);
                reported_count = release_count;
                reported_seq   = next_seq;
                last_report    = now;
                last_turn      = turn;
                return 1'b1;
            end
            return 1'b0;
        endfunction

        // Messages wait in one cell until it is full or its first message is GATHER_TIME old.
        // A later count replaces the one waiting, and a restart message sends the cell at once.
        function automatic bit next_pair_cell(longint now, message_t message, bit has_message,
                                              output message_t batch [$]);
            if (has_message) begin
                bit placed;
                placed = 1'b0;
                if (!message[1] && !message[2] && !message[25]) begin
                    foreach (gather[index]) begin
                        if (!gather[index][1] && !gather[index][2] && !gather[index][25]) begin
                            gather[index] = message;
                            placed = 1'b1;
                        end
                    end
                end
                else begin
                    gather_urgent = 1'b1;
                end
                if (!placed) begin
                    if (gather.size() == 0) begin
                        gather_since = now;
                    end
                    gather.push_back(message);
                end
            end
            if (gather.size() == 0
                || !(gather.size() >= MESSAGES || gather_urgent || now - gather_since >= GATHER_TIME)) begin
                return 1'b0;
            end
            batch = gather;
            gather.delete();
            gather_urgent = 1'b0;
            cells_out++;
            return 1'b1;
        endfunction

        function automatic bit can_send(longint now);
            return started && may_send && !holding && !quiet && now >= send_allowed_at && outstanding < WINDOW;
        endfunction

        function automatic cell_t next_data(longint now, logic [1:0] tm, logic [447:0] payload);
            cell_t cell_data;
            cell_data = data_cell(local_id, 5'(id), next_seq, release_count, tm, payload);
            next_seq       = next_seq + 9'd1;
            outstanding++;
            sent_at.push_back(now);
            reported_count = release_count;
            last_data_out  = now;
            return cell_data;
        endfunction

    endclass

endpackage
