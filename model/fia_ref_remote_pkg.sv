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

        // --------------------------------------------------------------------
        // Restart exchange
        // --------------------------------------------------------------------
        logic [16:0] own_number;
        bit          own_pending;
        longint      own_last_sent;
        int          own_requests_sent;
        logic [16:0] acted_number;
        bit          acted_valid;
        int          restarts_acted;
        message_t    answers [$];

        // --------------------------------------------------------------------
        // Message policy
        // --------------------------------------------------------------------
        logic [7:0]  reported_count;
        logic [8:0]  reported_seq;
        longint      last_report;
        longint      last_data_out;
        bit          quiet;

        function new(int peer_id, logic [4:0] local_number);
            id       = peer_id;
            local_id = local_number;
            deadline = 300;
            clear_pair(0);
            started         = 1'b0;
            acted_valid     = 1'b0;
            own_pending     = 1'b0;
            own_last_sent   = 0;
            restarts_acted  = 0;
            own_requests_sent = 0;
            may_send        = 1'b0;
            quiet           = 1'b0;
            lost            = 0;
            late            = 0;
            unknown         = 0;
            released        = 0;
            stale_counts    = 0;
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
            if (!started) begin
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
            if (fields.req) begin
                if (!acted_valid || acted_number != number) begin
                    void'(clear_pair(now));
                    acted_valid     = 1'b1;
                    acted_number    = number;
                    started         = 1'b1;
                    own_pending     = 1'b0;
                    may_send        = 1'b1;
                    send_allowed_at = now + hold;
                    restarts_acted++;
                end
                answers.push_back(restart_message(5'(id), 1'b1, number));
                return COUNT_APPLIED;
            end
            if (fields.ack) begin
                if (own_pending && number == own_number) begin
                    own_pending     = 1'b0;
                    started         = 1'b1;
                    may_send        = 1'b1;
                    send_allowed_at = now + hold;
                end
                return COUNT_APPLIED;
            end
            if (!started) begin
                return COUNT_APPLIED;
            end
            announced       = fields.next_seq;
            announced_valid = 1'b1;
            return apply_count(fields.count);
        endfunction

        // The far end loses its state and asks the local FIA to restart the pair
        function automatic int restart(logic [16:0] number, longint now);
            int dropped;
            dropped       = clear_pair(now);
            own_number    = number;
            own_pending   = 1'b1;
            own_last_sent = now - 1_000_000;
            started       = 1'b0;
            may_send      = 1'b0;
            return dropped;
        endfunction

        // --------------------------------------------------------------------
        // Messages toward the local FIA
        // --------------------------------------------------------------------
        function automatic bit next_message(longint now, longint idle_time, longint rotate_time,
                                            output message_t message);
            int owed;
            if (answers.size() > 0) begin
                message = answers.pop_front();
                return 1'b1;
            end
            if (own_pending) begin
                if (now - own_last_sent >= rotate_time) begin
                    own_last_sent = now;
                    own_requests_sent++;
                    message = restart_message(5'(id), 1'b0, own_number);
                    return 1'b1;
                end
                return 1'b0;
            end
            if (!started || quiet) begin
                return 1'b0;
            end
            owed = count_distance(reported_count, release_count);
            if (owed >= 4
                || ((owed > 0 || next_seq != reported_seq) && now - last_report >= idle_time
                    && now - last_data_out >= idle_time)
                || now - last_report >= rotate_time) begin
                message        = count_message(5'(id), release_count, next_seq);
                reported_count = release_count;
                reported_seq   = next_seq;
                last_report    = now;
                return 1'b1;
            end
            return 1'b0;
        endfunction

        function automatic bit can_send(longint now);
            return started && may_send && !quiet && now >= send_allowed_at && outstanding < WINDOW;
        endfunction

        function automatic cell_t next_data(longint now, logic [1:0] tm, logic [447:0] payload);
            cell_t cell_data;
            cell_data = data_cell(local_id, 5'(id), next_seq, release_count, tm, payload);
            next_seq       = next_seq + 9'd1;
            outstanding++;
            reported_count = release_count;
            last_data_out  = now;
            return cell_data;
        endfunction

    endclass

endpackage
