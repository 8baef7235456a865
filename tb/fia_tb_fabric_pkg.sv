// ============================================================================
// fia_tb_fabric_pkg.sv : switch planes, far-end FIAs and scoreboards
// ============================================================================
package fia_tb_fabric_pkg;

    import fia_ref_pkg::*;
    import fia_ref_remote_pkg::*;

    localparam int PLANES = 4;
    localparam int PEERS  = 32;

    // The local FIA tracks sources below this number
    localparam int TRACKED_SOURCES = 16;

    // A pair-state cell toward the local FIA leaves the switch plane when full or when its oldest
    // message has waited this long. One cell per 64 ns is the planes' spare capacity.
    localparam int FABRIC_GATHER = 64;

    // Restart windows toward one peer
    localparam int WINDOW_OPEN   = 0;
    localparam int WINDOW_MAYBE  = 1;
    localparam int WINDOW_CLOSED = 2;
    localparam int DRAIN_MIN     = 1024;
    localparam int DRAIN_MAX     = 1536;
    localparam int HOLD_MIN      = 513;
    localparam int HOLD_MAX      = 1024;
    localparam int RESTART_QUIET = 2048;

    // A cell within this many cycles of a window edge may fall on either side. It covers the
    // host crossing ahead of the sequencer and the receive path from the port to the restart state.
    localparam int WINDOW_EDGE   = 64;

    // Discarded cells must have their credit back within this many cycles
    localparam int CREDIT_RETURN = 128;

    // The local FIA's confirm of an acknowledge: unpack and apply, a visit lost to the
    // acknowledge itself in the pipeline, the next visit, the cell's wait of 32 cycles
    // for a restart message, and the spray and the path to the link
    localparam int CONFIRM_BOUND = 24 + 32 + 32 + 32 + 64;

    // A pair-state cell that starts within this many cycles after another on any plane
    // may be dropped at the local FIA's unpack
    localparam int UNPACK_BUSY   = 24;

    // From a confirm's arrival to the end of the hold at the next visit
    localparam int CONFIRM_VISIT = 32 + 16;

    // A count message must reach a far end this long after the local FIA owes it 4 credits:
    // the visit, the gather time, the plane queue and the partition
    localparam int COUNT_BOUND   = 32 + 256 + 64;

    localparam longint NEVER     = 64'sh3FFF_FFFF_FFFF_FFFF;

    typedef struct {
        cell_t  cell_data;
        int     plane;
        longint arrival;
        bit     doomed;
        bit     maybe_lost;
        int     lock_rule;
    } expected_t;

    typedef struct {
        longint   due;
        longint   sent;
        bit       is_message;
        cell_t    cell_data;
        message_t message;
        int       peer;
    } delivery_t;

    typedef struct {
        cell_t  cell_data;
        longint due;
        bit     corrupt;
        bit     is_data;
        bit     maybe_lost;
        int     source;
    } injection_t;

    typedef struct {
        int     plane;
        longint from;
        longint to;
    } loss_window_t;

    typedef struct {
        longint     arrival;
        logic [7:0] count;
    } count_note_t;

    typedef struct {
        cell_t  cell_data;
        longint accepted;
        bit     sent;
    } ingress_t;

    typedef struct {
        logic [8:0] seq;
        longint     time_value;
        int         passed;
    } release_note_t;

    // Cells of a receive link around its relock
    localparam int LOCK_FREE     = 0;
    localparam int LOCK_DROPPED  = 1;
    localparam int LOCK_RECEIVED = 2;

    // The heartbeat of the third marker after a receive reset shows this much more latency
    localparam int RELOCK_STAMP_SHIFT = 100;

    typedef struct {
        logic [16:0] number;
        longint      request;
        int          request_plane;
        longint      second_request;
        int          second_plane;
        longint      answer;
        longint      confirm_first;
        longint      confirm_last;
    } restart_window_t;

    // An acknowledge toward the local FIA, waiting for its confirm
    typedef struct {
        int          peer;
        int          plane;
        logic [16:0] number;
        longint      arrival;
    } ack_note_t;

    typedef struct {
        int     plane;
        longint arrival;
    } pair_arrival_t;

    // A pair-state message of the local FIA, as its cell left on a link
    typedef struct {
        longint     time_value;
        int         peer;
        message_t   message;
        bit         oldest;
        bit         restart_cell;
    } local_message_t;

    class fia_tb_fabric;

        longint      now;
        logic [4:0]  local_id;
        fia_ref_peer peers [PEERS];
        bit          source_on [PEERS];
        int          latency [PLANES];
        longint      idle_time;
        longint      rotate_time;
        longint      hold_time;
        bit          aligned;
        longint      aligned_time;
        logic        aligned_bank;
        bit          traffic;

        // --------------------------------------------------------------------
        // Scoreboards
        // --------------------------------------------------------------------
        expected_t    toward_local [PEERS][$];
        ingress_t     from_local [PEERS][$];
        restart_window_t restarts [PEERS][$];
        loss_window_t loss_windows [$];
        bit           local_loss_ok [PEERS];
        int           lost_toward_local;
        int           late_toward_local;
        int           released_toward_local;
        int           missing_from_local;
        int           discarded_by_local;
        int           skipped_from_local;
        int           delivered_from_local;
        int           restart_dropped;
        int           unknown_from_local;
        int           burst_left [PEERS];
        int           tail_corrupt [PEERS];
        bit           frozen [PEERS];
        count_note_t  count_notes [PEERS][$];
        bit           note_counts;
        bit           trace;
        longint       starved_slots;
        longint       offered_slots;
        string        deferred;
        bit           failed;
        int           notes;
        cell_t        last_released [PEERS];
        longint       hold_next [PEERS];
        int           hold_plane [PEERS];
        int           hole_pattern [PEERS];
        int           probe_source;
        release_note_t probe_log [$];

        // --------------------------------------------------------------------
        // Planes
        // --------------------------------------------------------------------
        delivery_t    pending [PLANES][$];
        injection_t   injections [PLANES][$];
        message_t     outbox [$];
        longint       outbox_arrival [$];
        int           far_end_cells;
        int           fabric_pair_cells;
        int           corrupt_data [PLANES];
        int           corrupt_pair [PLANES];
        int           corrupt_heartbeat [PLANES];
        int           corrupt_markers [PLANES];
        int           crc_errors_sent [PLANES];
        int           good_cells_sent [PLANES];
        int           good_cells_arrived [PLANES];
        int           cells_seen [PLANES];
        longint       stamp_offset [PLANES];
        int           source_pointer;
        bit           tx_zero_allowed [PLANES];

        // Cells arriving on a plane in this span meet its receive logic in reset
        longint       dead_from [PLANES];
        longint       dead_to [PLANES];

        // Pair-state messages and data cells of the local FIA, by peer
        bit             log_messages;
        local_message_t local_messages [$];
        longint         last_sent_time [PEERS];
        logic [8:0]     last_sent_seq [PEERS];
        logic [7:0]     last_sent_credit [PEERS];
        longint         first_sent_time [PEERS];
        longint         data_cells_sent;

        // TM cells accepted after this time must all reach their far ends
        longint       no_loss_after;

        // Restart confirms of the local FIA
        logic [16:0]    local_number;
        bit             local_number_valid;
        longint         listen_until;
        ack_note_t      acks_to_local [$];
        pair_arrival_t  pair_arrivals [$];
        int             confirms_seen [PEERS];
        longint         confirm_time [PEERS];
        int             acks_excused;
        longint         confirm_wait_max;
        bit             answer_may_vanish [PEERS];

        // Release counts of the local FIA against the counts its far ends received
        bit           count_watch [PEERS];
        int           local_release [PEERS];
        logic [7:0]   count_at_far [PEERS];
        longint       owed_since [PEERS];
        int           count_waits;
        longint       count_wait_max;

        // Paced sources: one cell a period, on one plane
        int           pace_period [PEERS];
        int           pace_phase [PEERS];
        int           pace_plane [PEERS];
        longint       pace_last [PEERS];

        // A far end's acknowledge sent on one plane while another plane's pair-state
        // cell is still unpacked at the local FIA
        bit           divert_ack [PEERS];
        int           conflict_state;
        int           conflict_peer;
        message_t     conflict_message;
        longint       conflict_armed;
        longint       conflict_filler_arrival;
        longint       conflict_gap;
        longint       conflict_sent;
        int           conflict_filler_plane;
        int           conflict_ack_plane;
        longint       pair_quiet_until;

        // Data cells on the links checked word by word against the TM's cells
        bit           check_payload;
        int           payload_checked;

        // The next data cell on one plane, followed to its far end
        cell_t        watched;
        bit           watching;
        int           watched_plane;
        longint       watched_sent_at;
        bit           watched_released;

        // --------------------------------------------------------------------
        // Messages from the local FIA
        // --------------------------------------------------------------------
        int           requests_seen [PEERS];
        logic [16:0]  request_number [PEERS];
        longint       request_time [PEERS];
        longint       repeat_time [PEERS];
        longint       first_request_time [PEERS];
        int           answers_seen [PEERS];
        logic [16:0]  answer_number [PEERS];
        longint       answer_time [PEERS];
        int           lowest_seq_sent [PEERS];
        int           drop_request [PEERS];
        int           drop_answer [PEERS];
        logic [16:0]  dropped_number [PEERS];
        longint       dropped_time [PEERS];
        int           messages_dropped;

        // --------------------------------------------------------------------
        // Transmit latency of the local FIA
        // --------------------------------------------------------------------
        longint       tx_latency [PLANES];
        bit           tx_latency_valid [PLANES];
        longint       tx_latency_reference;
        bit           tx_latency_reference_valid;
        bit           tx_latency_equal;

        function new(logic [4:0] local_number);
            local_id    = local_number;
            idle_time   = 256;
            rotate_time = 1024;
            hold_time   = 400;
            for (int plane = 0; plane < PLANES; plane++) begin
                latency[plane]           = 64 + 16 * plane;
                tx_zero_allowed[plane]   = 1'b1;
                corrupt_data[plane]      = 0;
                corrupt_pair[plane]      = 0;
                corrupt_heartbeat[plane] = 0;
                corrupt_markers[plane]   = 0;
                crc_errors_sent[plane]   = 0;
                good_cells_sent[plane]   = 0;
                good_cells_arrived[plane] = 0;
                cells_seen[plane]        = 0;
                stamp_offset[plane]      = 0;
                tx_latency[plane]        = 0;
                tx_latency_valid[plane]  = 1'b0;
                dead_from[plane]         = -1;
                dead_to[plane]           = -1;
            end
            log_messages     = 1'b0;
            no_loss_after    = -1;
            local_number       = '0;
            local_number_valid = 1'b0;
            listen_until       = -1;
            acks_excused       = 0;
            confirm_wait_max   = 0;
            count_waits        = 0;
            count_wait_max     = 0;
            conflict_state     = 0;
            conflict_peer      = -1;
            conflict_gap       = -1;
            conflict_sent      = -1;
            conflict_filler_plane = 1;
            conflict_ack_plane    = 0;
            pair_quiet_until   = -1;
            check_payload      = 1'b0;
            data_cells_sent    = 0;
            payload_checked    = 0;
            watching         = 1'b0;
            watched_plane    = -1;
            watched_sent_at  = -1;
            watched_released = 1'b0;
            for (int peer = 0; peer < PEERS; peer++) begin
                burst_left[peer]   = -1;
                hold_next[peer]    = -1;
                hold_plane[peer]   = 0;
                hole_pattern[peer] = 0;
                tail_corrupt[peer] = 0;
                frozen[peer]       = 1'b0;
                source_on[peer]    = 1'b0;
                local_loss_ok[peer] = 1'b0;
                requests_seen[peer] = 0;
                answers_seen[peer]  = 0;
                answer_time[peer]   = -1;
                lowest_seq_sent[peer] = 512;
                drop_request[peer]  = 0;
                drop_answer[peer]   = 0;
                request_number[peer] = '0;
                answer_number[peer]  = '0;
                dropped_number[peer] = '0;
                dropped_time[peer]   = 0;
                request_time[peer]   = 0;
                repeat_time[peer]    = -1;
                first_request_time[peer] = -1;
                last_sent_time[peer]     = -1;
                last_sent_seq[peer]      = '0;
                confirms_seen[peer]      = 0;
                last_sent_credit[peer]   = '0;
                first_sent_time[peer]    = -1;
                confirm_time[peer]       = -1;
                answer_may_vanish[peer]  = 1'b0;
                count_watch[peer]        = 1'b0;
                local_release[peer]      = 0;
                count_at_far[peer]       = '0;
                owed_since[peer]         = -1;
                pace_period[peer]        = 0;
                pace_phase[peer]         = 0;
                pace_plane[peer]         = 0;
                pace_last[peer]          = -1_000_000;
                divert_ack[peer]         = 1'b0;
            end
            tx_latency_equal = 1'b1;
            tx_latency_reference_valid = 1'b0;
            tx_latency_reference = 0;
            now = 0;
            aligned = 1'b0;
            aligned_time = -1;
            aligned_bank = 1'b0;
            traffic = 1'b0;
            note_counts = 1'b1;
            trace = $test$plusargs("trace_messages");
            starved_slots = 0;
            offered_slots = 0;
            deferred = "";
            failed   = 1'b0;
            notes    = 0;
            source_pointer = 0;
            probe_source = -1;
            far_end_cells = 0;
            fabric_pair_cells = 0;
            lost_toward_local = 0;
            late_toward_local = 0;
            released_toward_local = 0;
            missing_from_local = 0;
            discarded_by_local = 0;
            skipped_from_local = 0;
            delivered_from_local = 0;
            restart_dropped = 0;
            unknown_from_local = 0;
            messages_dropped = 0;
        endfunction

        // --------------------------------------------------------------------
        // Failure
        // --------------------------------------------------------------------
        function automatic int outstanding_of(int peer);
            if (peers[peer] == null) begin
                return 0;
            end
            return peers[peer].outstanding;
        endfunction

        function automatic void restart_peer(int peer, logic [16:0] number);
            void'(peers[peer].restart(number, now));
            restart_dropped += from_local[peer].size();
            from_local[peer].delete();
            count_notes[peer].delete();
        endfunction

        // A fault that must fail the run but should not hide later ones
        function automatic void defer_fail(string reason);
            if (notes < 8) begin
                $display("BENCH NOTE t=%0d ns: %s", now, reason);
            end
            notes++;
            if (deferred == "") begin
                deferred = reason;
            end
        endfunction

        // The first failure ends the run; later ones in the same step are not printed
        function automatic void fail(string reason);
            if (failed) begin
                return;
            end
            failed = 1'b1;
            $display("BENCH FAIL t=%0d ns: %s", now, reason);
            $finish;
        endfunction

        function automatic void add_peers(int first, int last);
            for (int peer = first; peer <= last; peer++) begin
                if (peer == int'(local_id)) begin
                    continue;
                end
                peers[peer] = new(peer, local_id);
            end
        endfunction

        function automatic int max_latency();
            int result;
            result = 0;
            foreach (latency[plane]) begin
                result = latency[plane] > result ? latency[plane] : result;
            end
            return result;
        endfunction

        // --------------------------------------------------------------------
        // Far ends toward the local FIA: pick a cell for a slot
        // --------------------------------------------------------------------
        function automatic cell_t next_cell(int plane, int slot, output bit corrupt);
            cell_t    cell_data;
            message_t batch [$];

            corrupt = 1'b0;

            // Injected and held cells
            if (injections[plane].size() > 0 && injections[plane][0].due <= now) begin
                injection_t injection;
                injection = injections[plane].pop_front();
                corrupt   = injection.corrupt;
                if (trace) begin
                    $display("%0d: plane %0d injected cell %016h corrupt %0b, message 0 0x%07h",
                             now, plane, injection.cell_data[63:0], corrupt, message_of(injection.cell_data, 0));
                end
                if (!injection.is_data && !corrupt && injection.cell_data[63:61] == TYPE_PAIR_STATE) begin
                    note_pair_cell(plane, injection.cell_data);
                end
                if (injection.is_data) begin
                    expected_t entry;
                    entry.cell_data       = injection.cell_data;
                    entry.plane      = plane;
                    entry.arrival    = now + latency[plane];
                    entry.doomed     = injection.corrupt || in_dead_span(plane, entry.arrival);
                    entry.maybe_lost = injection.maybe_lost;
                    entry.lock_rule  = LOCK_FREE;
                    record_arrival(injection.source, entry);
                end
                count_sent(plane, injection.cell_data, corrupt);
                return injection.cell_data;
            end

            // Filler and acknowledge of a planned unpack conflict
            if (conflict_state != 0) begin
                cell_t conflict_cell;
                if (conflict_cell_for(plane, conflict_cell)) begin
                    note_pair_cell(plane, conflict_cell);
                    count_sent(plane, conflict_cell, 1'b0);
                    return conflict_cell;
                end
            end

            // Pair-state messages
            if (now >= pair_quiet_until && conflict_state == 0
                && (outbox.size() >= MESSAGES || (outbox.size() > 0 && now - outbox_arrival[0] >= FABRIC_GATHER))) begin
                while (outbox.size() > 0 && batch.size() < MESSAGES) begin
                    batch.push_back(outbox.pop_front());
                    void'(outbox_arrival.pop_front());
                end
                fabric_pair_cells++;
                cell_data = pair_state_cell(batch[0][7:3], batch);
                if (trace) begin
                    foreach (batch[index]) begin
                        $display("%0d: plane %0d message toward the local FIA 0x%07h", now, plane, batch[index]);
                    end
                end
                if (corrupt_pair[plane] > 0) begin
                    corrupt_pair[plane]--;
                    corrupt = 1'b1;
                end
                if (!corrupt) begin
                    foreach (batch[index]) begin
                        if (batch[index][1]) begin
                            note_request(batch[index][7:3], batch[index][24:8], now + latency[plane], plane);
                        end
                        else if (!batch[index][2] && !batch[index][25]) begin
                            note_count(batch[index][7:3], now + latency[plane], batch[index][15:8]);
                        end
                    end
                    note_pair_cell(plane, cell_data);
                end
                count_sent(plane, cell_data, corrupt);
                return cell_data;
            end

            // Data cells, sources in rotation. With aligned planes the first plane of a slot picks the
            // bank that more sources can send on, so that the others find a cell for it.
            if (traffic) begin
                if (aligned && aligned_time != now) begin
                    int ready [2];
                    ready[0] = 0;
                    ready[1] = 0;
                    for (int source = 0; source < PEERS; source++) begin
                        if (source_ready(source)) begin
                            ready[peers[source].next_seq[0]]++;
                        end
                    end
                    aligned_time = now;
                    aligned_bank = ready[1] > ready[0];
                end
                for (int step = 0; step < PEERS; step++) begin
                    int source;
                    source = (source_pointer + step) % PEERS;
                    if (!source_ready(source) || !pace_ready(source, plane)) begin
                        continue;
                    end
                    pace_last[source] = now;
                    if (aligned && peers[source].next_seq[0] != aligned_bank) begin
                        continue;
                    end
                    source_pointer = (source + 1) % PEERS;
                    offered_slots++;
                    return source_cell(source, plane, corrupt);
                end
                starved_slots++;
            end

            count_sent(plane, '0, 1'b0);
            return idle_cell();
        endfunction

        function automatic bit source_ready(int source);
            return peers[source] != null && source_on[source] && burst_left[source] != 0
                   && peers[source].can_send(now);
        endfunction

        // A paced source sends on its plane in the first slot of each period
        function automatic bit pace_ready(int source, int plane);
            if (pace_period[source] <= 0) begin
                return 1'b1;
            end
            return plane == pace_plane[source]
                   && (now - pace_phase[source]) % pace_period[source] < 8
                   && now - pace_last[source] >= pace_period[source] - 8;
        endfunction

        // --------------------------------------------------------------------
        // Unpack conflict at the local FIA
        // --------------------------------------------------------------------
        // A filler of 16 count messages goes on one plane after a quiet spell, then the
        // acknowledge on the other plane at the first slot that arrives 3 ns or more later.
        // A gap beyond 12 ns starts again with another filler.
        function automatic bit conflict_cell_for(int plane, output cell_t cell_data);
            message_t batch [$];
            longint   gap;
            if (conflict_state == 1 && plane == conflict_filler_plane && now >= conflict_armed + 40) begin
                int filler;
                filler = 0;
                while (filler == conflict_peer || filler == int'(local_id) || peers[filler] == null) begin
                    filler++;
                end
                repeat (MESSAGES) begin
                    batch.push_back(count_message(5'(filler), peers[filler].release_count, peers[filler].next_seq));
                end
                cell_data = pair_state_cell(5'(filler), batch);
                conflict_filler_arrival = now + latency[plane];
                conflict_state = 2;
                return 1'b1;
            end
            if (conflict_state == 2 && plane == conflict_ack_plane) begin
                gap = now + latency[plane] - conflict_filler_arrival;
                if (gap < 3) begin
                    return 1'b0;
                end
                if (gap > 12) begin
                    conflict_state = 1;
                    conflict_armed = now;
                    return 1'b0;
                end
                batch.push_back(conflict_message);
                cell_data        = pair_state_cell(5'(conflict_peer), batch);
                conflict_gap     = gap;
                conflict_sent    = now;
                conflict_state   = 0;
                pair_quiet_until = now + 40;
                if (trace) begin
                    $display("%0d: plane %0d acknowledge 0x%07h of FIA %0d arrives %0d ns after a filler",
                             now, plane, conflict_message, conflict_peer, gap);
                end
                return 1'b1;
            end
            return 1'b0;
        endfunction

        // --------------------------------------------------------------------
        // Restart messages toward the local FIA
        // --------------------------------------------------------------------
        function automatic void note_pair_cell(int plane, cell_t cell_data);
            pair_arrival_t arrival;
            arrival.plane   = plane;
            arrival.arrival = now + latency[plane];
            pair_arrivals.push_back(arrival);
            while (pair_arrivals.size() > 0 && pair_arrivals[0].arrival < now - 4096) begin
                void'(pair_arrivals.pop_front());
            end
            for (int index = 0; index < MESSAGES; index++) begin
                message_t message;
                message = message_of(cell_data, index);
                if (!message_usable(message)) begin
                    continue;
                end
                if (message[2] && local_number_valid && message[24:8] == local_number) begin
                    ack_note_t note;
                    note.peer    = message[7:3];
                    note.plane   = plane;
                    note.number  = message[24:8];
                    note.arrival = now + latency[plane];
                    acks_to_local.push_back(note);
                end
                if (message[25]) begin
                    note_confirm(message[7:3], message[24:8], now + latency[plane]);
                end
            end
        endfunction

        // An acknowledge can be lost on its way in: in a loss window or dead span of its plane,
        // in the listen period, or behind another pair-state cell at the unpack
        function automatic bit ack_excused(ack_note_t note);
            if (note.arrival < listen_until || in_dead_span(note.plane, note.arrival)) begin
                return 1'b1;
            end
            foreach (loss_windows[index]) begin
                if (loss_windows[index].plane == note.plane && note.arrival >= loss_windows[index].from
                    && note.arrival <= loss_windows[index].to) begin
                    return 1'b1;
                end
            end
            return unpack_may_drop(note.plane, note.arrival);
        endfunction

        function automatic bit unpack_may_drop(int plane, longint arrival);
            foreach (pair_arrivals[index]) begin
                if (pair_arrivals[index].plane != plane
                    && pair_arrivals[index].arrival >= arrival - UNPACK_BUSY
                    && pair_arrivals[index].arrival <= arrival + 2) begin
                    return 1'b1;
                end
            end
            return 1'b0;
        endfunction

        // Every acknowledge of the local FIA's own number must come back as a confirm
        function automatic void check_confirms();
            while (acks_to_local.size() > 0 && acks_to_local[0].arrival + CONFIRM_BOUND < now) begin
                ack_note_t note;
                note = acks_to_local.pop_front();
                if (ack_excused(note)) begin
                    acks_excused++;
                    continue;
                end
                fail($sformatf("acknowledge 0x%05h from FIA %0d reached the local FIA on plane %0d at %0d ns and was not confirmed within %0d ns",
                               note.number, note.peer, note.plane, note.arrival, CONFIRM_BOUND));
            end
        endfunction

        function automatic void local_confirm(int peer, logic [16:0] number);
            bit answered;
            if (!local_number_valid || number != local_number) begin
                fail($sformatf("confirm of 0x%05h toward FIA %0d, the local FIA's number is 0x%05h",
                               number, peer, local_number));
            end
            answered = 1'b0;
            for (int index = acks_to_local.size() - 1; index >= 0; index--) begin
                if (acks_to_local[index].peer == peer && acks_to_local[index].arrival <= now) begin
                    if (now - acks_to_local[index].arrival > confirm_wait_max) begin
                        confirm_wait_max = now - acks_to_local[index].arrival;
                    end
                    acks_to_local.delete(index);
                    answered = 1'b1;
                end
            end
            if (!answered && (confirm_time[peer] < 0 || now - confirm_time[peer] > CONFIRM_BOUND)) begin
                fail($sformatf("confirm of 0x%05h toward FIA %0d with no acknowledge to answer", number, peer));
            end
            confirms_seen[peer]++;
            confirm_time[peer] = now;
        endfunction

        function automatic cell_t source_cell(int source, int plane, output bit corrupt);
            cell_t     cell_data;
            expected_t entry;
            logic [447:0] payload;
            for (int part = 0; part < 14; part++) begin
                payload[32*part +: 32] = $urandom();
            end
            cell_data = peers[source].next_data(now, 2'($urandom()), payload);
            if (burst_left[source] > 0) begin
                burst_left[source]--;
            end

            // A held cell goes out later on a chosen plane
            if (hold_next[source] >= 0) begin
                injection_t injection;
                injection.cell_data    = cell_data;
                injection.due     = now + hold_next[source];
                injection.corrupt = 1'b0;
                injection.is_data = 1'b1;
                injection.maybe_lost = 1'b1;
                injection.source  = source;
                injections[hold_plane[source]].push_back(injection);
                hold_next[source] = -1;
                corrupt = 1'b0;
                return next_cell(plane, 1, corrupt);
            end

            corrupt = 1'b0;
            if (corrupt_data[plane] > 0) begin
                corrupt_data[plane]--;
                corrupt = 1'b1;
            end
            if (burst_left[source] >= 0 && burst_left[source] < tail_corrupt[source]) begin
                corrupt = 1'b1;
            end
            if (hole_pattern[source][0]) begin
                corrupt = 1'b1;
            end
            hole_pattern[source] = hole_pattern[source] >> 1;
            if (!corrupt) begin
                note_count(source, now + latency[plane], fields_of(cell_data).credit);
            end
            entry.cell_data       = cell_data;
            entry.plane      = plane;
            entry.arrival    = now + latency[plane];
            entry.doomed     = corrupt || in_dead_span(plane, entry.arrival);
            entry.maybe_lost = 1'b0;
            entry.lock_rule  = LOCK_FREE;
            record_arrival(source, entry);
            count_sent(plane, cell_data, corrupt);
            return cell_data;
        endfunction

        function automatic bit in_dead_span(int plane, longint arrival);
            return dead_from[plane] >= 0 && arrival >= dead_from[plane]
                   && (dead_to[plane] < 0 || arrival <= dead_to[plane]);
        endfunction

        // Cells toward the local FIA are kept in the order the source numbered them
        function automatic void record_arrival(int source, expected_t entry);
            int position;
            position = toward_local[source].size();
            while (position > 0
                   && seq_distance(fields_of(toward_local[source][position-1].cell_data).seq,
                                   fields_of(entry.cell_data).seq) > 256) begin
                position--;
            end
            toward_local[source].insert(position, entry);
        endfunction

        function automatic void count_sent(int plane, cell_t cell_data, bit corrupt);
            if (corrupt) begin
                crc_errors_sent[plane]++;
            end
            else if (cell_data[63:61] == TYPE_DATA || cell_data[63:61] == TYPE_PAIR_STATE) begin
                good_cells_sent[plane]++;
            end
        endfunction

        function automatic cell_t next_heartbeat(int plane, output bit corrupt);
            cell_t cell_data;
            cell_data    = heartbeat_cell(48'(now - stamp_offset[plane]));
            corrupt = 1'b0;
            if (corrupt_heartbeat[plane] > 0) begin
                corrupt_heartbeat[plane]--;
                corrupt = 1'b1;
                crc_errors_sent[plane]++;
            end
            return cell_data;
        endfunction

        function automatic void inject(int plane, cell_t cell_data, longint due, bit corrupt);
            injection_t injection;
            injection.cell_data    = cell_data;
            injection.due     = due;
            injection.corrupt = corrupt;
            injection.is_data = 1'b0;
            injection.maybe_lost = 1'b0;
            injection.source  = 0;
            injections[plane].push_back(injection);
        endfunction

        function automatic void inject_data(int plane, int source, cell_t cell_data, longint due, bit corrupt);
            injection_t injection;
            injection.cell_data    = cell_data;
            injection.due     = due;
            injection.corrupt = corrupt;
            injection.is_data = !corrupt;
            injection.maybe_lost = 1'b0;
            injection.source  = source;
            injections[plane].push_back(injection);
        endfunction

        // --------------------------------------------------------------------
        // Egress scoreboard: cells released on host_out
        // --------------------------------------------------------------------
        function automatic bit loss_allowed(expected_t entry, int source);
            if (entry.lock_rule == LOCK_RECEIVED && !entry.doomed) begin
                return 1'b0;
            end
            if (entry.doomed || entry.maybe_lost || local_loss_ok[source]) begin
                return 1'b1;
            end
            foreach (loss_windows[index]) begin
                if (loss_windows[index].plane == entry.plane
                    && entry.arrival >= loss_windows[index].from
                    && entry.arrival <= loss_windows[index].to) begin
                    return 1'b1;
                end
            end
            return 1'b0;
        endfunction

        function automatic void released(cell_t cell_data);
            header_t fields;
            int      source;
            int      match;
            fields = fields_of(cell_data);
            source = fields.src;
            if (fields.kind != TYPE_DATA) begin
                fail($sformatf("host_out released a cell of type %0d", fields.kind));
            end
            if (fields.dest != local_id) begin
                fail($sformatf("host_out released a cell for FIA %0d", fields.dest));
            end
            match = -1;
            foreach (toward_local[source][index]) begin
                if (toward_local[source][index].cell_data == cell_data && !toward_local[source][index].doomed) begin
                    match = index;
                    break;
                end
            end
            if (match < 0) begin
                string detail;
                detail = cell_data == last_released[source] ? ", a repeat of the last one released" : "";
                foreach (toward_local[source][index]) begin
                    if (toward_local[source][index].cell_data == cell_data
                        && in_dead_span(toward_local[source][index].plane, toward_local[source][index].arrival)) begin
                        detail = $sformatf("%s, which arrived on plane %0d at %0d ns with its receive logic in soft reset",
                                           detail, toward_local[source][index].plane,
                                           toward_local[source][index].arrival);
                    end
                end
                foreach (toward_local[source][index]) begin
                    if (fields_of(toward_local[source][index].cell_data).seq == fields.seq) begin
                        detail = $sformatf("%s, differs from the cell sent in bits %0128h", detail,
                                           toward_local[source][index].cell_data ^ cell_data);
                    end
                end
                fail($sformatf("host_out released a cell from source %0d seq %0d that was not sent or is corrupted%s",
                               source, fields.seq, detail));
            end
            if (toward_local[source][match].lock_rule == LOCK_DROPPED) begin
                fail($sformatf("source %0d seq %0d arrived on plane %0d before the third marker after its receive reset and was released",
                               source, fields.seq, toward_local[source][match].plane));
            end
            if (source == probe_source) begin
                release_note_t note;
                note.seq        = fields.seq;
                note.time_value = now;
                note.passed     = match;
                probe_log.push_back(note);
            end
            local_release[source] += match + 1;
            for (int index = 0; index < match; index++) begin
                expected_t entry;
                entry = toward_local[source].pop_front();
                if (!loss_allowed(entry, source)) begin
                    fail($sformatf("source %0d seq %0d was passed over by seq %0d (plane %0d, arrival %0d)",
                                   source, fields_of(entry.cell_data).seq, fields.seq, entry.plane, entry.arrival));
                end
                lost_toward_local++;
                late_toward_local += entry.maybe_lost;
            end
            void'(toward_local[source].pop_front());
            released_toward_local++;
            last_released[source] = cell_data;
        endfunction

        // Cells still waiting once traffic has drained
        function automatic void close_toward_local();
            for (int source = 0; source < PEERS; source++) begin
                while (toward_local[source].size() > 0) begin
                    expected_t entry;
                    entry = toward_local[source].pop_front();
                    if (!loss_allowed(entry, source)) begin
                        fail($sformatf("source %0d seq %0d was never released (plane %0d, arrival %0d)",
                                       source, fields_of(entry.cell_data).seq, entry.plane, entry.arrival));
                    end
                    lost_toward_local++;
                    late_toward_local += entry.maybe_lost;
                end
            end
        endfunction

        function automatic int waiting_toward_local();
            int total;
            total = 0;
            foreach (toward_local[source]) begin
                foreach (toward_local[source][index]) begin
                    if (!toward_local[source][index].doomed && !toward_local[source][index].maybe_lost) begin
                        total++;
                    end
                end
            end
            return total;
        endfunction

        // Oldest arrival of a present head, for the release-rate check
        function automatic longint oldest_head();
            longint oldest;
            oldest = -1;
            foreach (toward_local[source]) begin
                if (toward_local[source].size() > 0 && !toward_local[source][0].doomed
                    && !toward_local[source][0].maybe_lost) begin
                    if (oldest < 0 || toward_local[source][0].arrival < oldest) begin
                        oldest = toward_local[source][0].arrival;
                    end
                end
            end
            return oldest;
        endfunction

        // A good data cell driven around a relock, found by its content
        function automatic void mark_lock(cell_t cell_data, int rule);
            header_t fields;
            fields = fields_of(cell_data);
            foreach (toward_local[fields.src][index]) begin
                if (toward_local[fields.src][index].cell_data == cell_data) begin
                    toward_local[fields.src][index].lock_rule = rule;
                    return;
                end
            end
        endfunction

        function automatic void add_loss_window(int plane, longint from, longint to);
            loss_window_t window;
            window.plane = plane;
            window.from  = from;
            window.to    = to;
            loss_windows.push_back(window);
        endfunction

        // --------------------------------------------------------------------
        // Ingress scoreboard: cells of the TM toward the far ends
        // --------------------------------------------------------------------
        function automatic void accepted(cell_t cell_data);
            header_t  fields;
            ingress_t entry;
            fields = fields_of(cell_data);
            entry.cell_data = cell_data;
            entry.accepted  = now;
            entry.sent      = 1'b0;
            from_local[fields.dest].push_back(entry);
        endfunction

        function automatic bit same_cell(cell_t expected, cell_t cell_data);
            return expected[511:64] == cell_data[511:64] && expected[63:56] == cell_data[63:56]
                   && expected[33:32] == cell_data[33:32];
        endfunction

        function automatic void watch(int plane);
            watched          = '0;
            watching         = 1'b1;
            watched_plane    = plane;
            watched_sent_at  = -1;
            watched_released = 1'b0;
        endfunction

        // A data cell on a transmit link, toward peer
        function automatic void local_sent(int peer, cell_t cell_data);
            if (window_state(peer, now) == WINDOW_CLOSED) begin
                fail($sformatf("data cell seq %0d sent toward FIA %0d during its restart drain or hold (%s)",
                               fields_of(cell_data).seq, peer, window_text(peer)));
            end
            if (int'(fields_of(cell_data).seq) < lowest_seq_sent[peer]) begin
                lowest_seq_sent[peer] = int'(fields_of(cell_data).seq);
            end
            foreach (from_local[peer][index]) begin
                if (!from_local[peer][index].sent && same_cell(from_local[peer][index].cell_data, cell_data)) begin
                    from_local[peer][index].sent = 1'b1;
                    if (window_state(peer, from_local[peer][index].accepted) == WINDOW_CLOSED) begin
                        fail($sformatf("TM cell toward FIA %0d accepted at %0d ns, inside its restart drain or hold, was sent as seq %0d (%s)",
                                       peer, from_local[peer][index].accepted, fields_of(cell_data).seq,
                                       window_text(peer)));
                    end
                    payload_checked++;
                    return;
                end
            end
            if (check_payload) begin
                string detail;
                detail = "";
                foreach (from_local[peer][index]) begin
                    int same;
                    same = 0;
                    for (int word = 1; word < 8; word++) begin
                        same += from_local[peer][index].cell_data[64*word +: 64] == cell_data[64*word +: 64];
                    end
                    if (same > 0) begin
                        detail = $sformatf("%s; TM cell %0d of those waiting shares %0d of 7 payload words", detail, index, same);
                    end
                end
                fail($sformatf("data cell seq %0d toward FIA %0d on a link matches no TM cell (payload %016h...)%s",
                               fields_of(cell_data).seq, peer, cell_data[127:64], detail));
            end
        endfunction

        // A TM cell that the far end will never get
        function automatic void not_delivered(int peer, ingress_t entry, string context_text);
            if (!entry.sent && window_state(peer, entry.accepted) != WINDOW_OPEN) begin
                discarded_by_local++;
                return;
            end
            if (no_loss_after >= 0 && entry.accepted > no_loss_after) begin
                fail($sformatf("TM cell toward FIA %0d accepted at %0d ns, after the plane reset had taken effect, was lost (sent %0b)%s",
                               peer, entry.accepted, entry.sent, context_text));
            end
            if (!local_loss_ok[peer]) begin
                if (!entry.sent) begin
                    fail($sformatf("TM cell toward FIA %0d accepted at %0d ns was never sent, outside any restart window%s",
                                   peer, entry.accepted, context_text));
                end
                else begin
                    fail($sformatf("TM cell toward FIA %0d accepted at %0d ns was sent and never released%s",
                                   peer, entry.accepted, context_text));
                end
            end
            missing_from_local++;
        endfunction

        function automatic void far_end_released(int peer, cell_t cell_data);
            int match;
            match = -1;
            foreach (from_local[peer][index]) begin
                if (same_cell(from_local[peer][index].cell_data, cell_data)) begin
                    match = index;
                    break;
                end
            end
            if (match < 0) begin
                fail($sformatf("FIA %0d received seq %0d that the TM never sent to it, or corrupted",
                               peer, fields_of(cell_data).seq));
            end
            if (watching && watched_sent_at >= 0 && same_cell(watched, cell_data)) begin
                watched_released = 1'b1;
            end
            for (int index = 0; index < match; index++) begin
                not_delivered(peer, from_local[peer].pop_front(),
                              $sformatf(" (FIA %0d received seq %0d after it)", peer, fields_of(cell_data).seq));
            end
            void'(from_local[peer].pop_front());
            delivered_from_local++;
        endfunction

        // Cells discarded in a restart window hold no credit and are not waited for
        function automatic int waiting_from_local();
            int total;
            total = 0;
            foreach (from_local[peer]) begin
                foreach (from_local[peer][index]) begin
                    if (from_local[peer][index].sent
                        || window_state(peer, from_local[peer][index].accepted) == WINDOW_OPEN) begin
                        total++;
                    end
                end
            end
            return total;
        endfunction

        function automatic void close_from_local();
            for (int peer = 0; peer < PEERS; peer++) begin
                while (from_local[peer].size() > 0) begin
                    not_delivered(peer, from_local[peer].pop_front(), " (at the end of the run)");
                end
            end
        endfunction

        function automatic int accepted_since(int peer, longint from);
            int total;
            total = 0;
            foreach (from_local[peer][index]) begin
                total += from_local[peer][index].accepted >= from;
            end
            return total;
        endfunction

        // --------------------------------------------------------------------
        // Restart drain and hold of the local FIA toward a far end
        // --------------------------------------------------------------------
        function automatic void note_request(int peer, logic [16:0] number, longint arrival, int plane);
            restart_window_t window;
            foreach (restarts[peer][index]) begin
                if (restarts[peer][index].number == number) begin
                    if (restarts[peer][index].second_request < 0) begin
                        restarts[peer][index].second_request = arrival;
                        restarts[peer][index].second_plane   = plane;
                    end
                    return;
                end
            end
            window.number         = number;
            window.request        = arrival;
            window.request_plane  = plane;
            window.second_request = -1;
            window.second_plane   = 0;
            window.answer         = -1;
            window.confirm_first  = -1;
            window.confirm_last   = -1;
            restarts[peer].push_back(window);
        endfunction

        // A far end's confirm reaches the local FIA
        function automatic void note_confirm(int peer, logic [16:0] number, longint arrival);
            foreach (restarts[peer][index]) begin
                if (restarts[peer][index].number == number) begin
                    if (restarts[peer][index].confirm_first < 0) begin
                        restarts[peer][index].confirm_first = arrival;
                    end
                    restarts[peer][index].confirm_last = arrival;
                end
            end
        endfunction

        // A request whose cell may have been dropped at the unpack is acted on at its repeat. Past
        // a second such loss the window stays open to either outcome.
        function automatic longint request_taken(restart_window_t window);
            if (!unpack_may_drop(window.request_plane, window.request)) begin
                return window.request;
            end
            if (window.second_request >= 0 && !unpack_may_drop(window.second_plane, window.second_request)) begin
                return window.second_request;
            end
            return NEVER;
        endfunction

        // The local FIA had taken a request of the far end before this time
        function automatic bit acted_before(int peer, longint time_value);
            foreach (restarts[peer][index]) begin
                if (request_taken(restarts[peer][index]) + WINDOW_EDGE <= time_value) begin
                    return 1'b1;
                end
            end
            return 1'b0;
        endfunction

        // The hold toward a far end ends no earlier than the shortest hold after the acknowledge
        // left and the confirm arrived. A first acknowledge discarded by the spray is not seen,
        // so then the shortest drain stands in for it.
        function automatic longint hold_floor(int peer, restart_window_t window);
            longint floor;
            if (window.confirm_first < 0) begin
                return NEVER;
            end
            if (answer_may_vanish[peer]) begin
                floor = window.request + DRAIN_MIN + HOLD_MIN;
            end
            else if (window.answer < 0) begin
                return NEVER;
            end
            else begin
                floor = window.answer + HOLD_MIN;
            end
            return floor > window.confirm_first ? floor : window.confirm_first;
        endfunction

        function automatic longint hold_ceiling(restart_window_t window);
            longint ceiling;
            if (window.confirm_first < 0 || window.answer < 0) begin
                return NEVER;
            end
            ceiling = window.answer + HOLD_MAX;
            if (window.confirm_last + CONFIRM_VISIT > ceiling) begin
                ceiling = window.confirm_last + CONFIRM_VISIT;
            end
            return ceiling;
        endfunction

        function automatic void note_answer(int peer, logic [16:0] number);
            foreach (restarts[peer][index]) begin
                if (restarts[peer][index].number != number) begin
                    continue;
                end
                if (restarts[peer][index].answer >= 0) begin
                    return;
                end
                restarts[peer][index].answer = now;
                if (now - restarts[peer][index].request < DRAIN_MIN
                    || (now - request_taken(restarts[peer][index]) > DRAIN_MAX + 4 * WINDOW_EDGE && !answer_may_vanish[peer])) begin
                    fail($sformatf("FIA %0d restart 0x%05h acknowledged %0d ns after the request arrived, expected %0d to %0d",
                                   peer, number, now - restarts[peer][index].request, DRAIN_MIN,
                                   DRAIN_MAX + 4 * WINDOW_EDGE));
                end
                return;
            end
            fail($sformatf("acknowledge of 0x%05h toward FIA %0d, which never requested it", number, peer));
        endfunction

        // A TM cell is surely discarded inside the drain and the shortest hold, and may be near their edges
        // or in the rest of the longest hold
        function automatic int window_state(int peer, longint time_value);
            int result;
            result = WINDOW_OPEN;
            foreach (restarts[peer][index]) begin
                restart_window_t window;
                window = restarts[peer][index];
                if (time_value < window.request - WINDOW_EDGE) begin
                    continue;
                end
                if (time_value > hold_ceiling(window) + WINDOW_EDGE) begin
                    continue;
                end
                if (time_value >= request_taken(window) + WINDOW_EDGE && time_value <= hold_floor(peer, window) - WINDOW_EDGE) begin
                    return WINDOW_CLOSED;
                end
                result = WINDOW_MAYBE;
            end
            return result;
        endfunction

        // A count already gathered when the request arrived may still leave with its cell
        function automatic bit draining_toward(int peer, longint time_value);
            foreach (restarts[peer][index]) begin
                if (time_value >= request_taken(restarts[peer][index]) + WINDOW_EDGE + GATHER_TIME
                    && time_value < hold_floor(peer, restarts[peer][index]) - WINDOW_EDGE) begin
                    return 1'b1;
                end
            end
            return 1'b0;
        endfunction

        function automatic string window_text(int peer);
            string text;
            text = "";
            foreach (restarts[peer][index]) begin
                if (text != "") begin
                    text = {text, "; "};
                end
                text = {text, $sformatf("request 0x%05h in at %0d ns, acknowledge out at %0d ns, confirm in at %0d to %0d ns",
                                        restarts[peer][index].number, restarts[peer][index].request,
                                        restarts[peer][index].answer, restarts[peer][index].confirm_first,
                                        restarts[peer][index].confirm_last)};
            end
            return text;
        endfunction

        // The local FIA forgets every restart at rst_n
        function automatic void local_reset();
            for (int peer = 0; peer < PEERS; peer++) begin
                restarts[peer].delete();
                first_request_time[peer] = -1;
            end
            acks_to_local.delete();
            local_number_valid = 1'b0;
            listen_until       = now + RESTART_QUIET + 2 * WINDOW_EDGE;
        endfunction

        // --------------------------------------------------------------------
        // Count messages owed to the far ends
        // --------------------------------------------------------------------
        // Counts are absolute, so the far end holds the furthest one that has reached it
        function automatic void note_far_count(int peer, logic [7:0] count);
            int forward;
            forward = count_distance(count_at_far[peer], count);
            if (forward > 0 && forward < 128) begin
                count_at_far[peer] = count;
            end
        endfunction

        function automatic void watch_counts(int peer);
            count_watch[peer]   = 1'b1;
            local_release[peer] = int'(peers[peer].seen_count);
            count_at_far[peer]  = 8'(local_release[peer]);
            owed_since[peer]    = -1;
        endfunction

        function automatic void check_owed();
            for (int peer = 0; peer < PEERS; peer++) begin
                int owed;
                if (!count_watch[peer]) begin
                    continue;
                end
                owed = count_distance(count_at_far[peer], 8'(local_release[peer]));
                if (owed < 4) begin
                    if (owed_since[peer] >= 0) begin
                        count_waits++;
                        count_wait_max = now - owed_since[peer] > count_wait_max ? now - owed_since[peer]
                                                                                : count_wait_max;
                    end
                    owed_since[peer] = -1;
                    continue;
                end
                if (owed_since[peer] < 0) begin
                    owed_since[peer] = now;
                end
                if (now - owed_since[peer] > COUNT_BOUND + max_latency()) begin
                    fail($sformatf("the local FIA's release count for FIA %0d is %0d, that far end last received count %0d, and no count reached it within %0d ns",
                                   peer, local_release[peer] % 256, count_at_far[peer], COUNT_BOUND + max_latency()));
                end
            end
        endfunction

        // --------------------------------------------------------------------
        // Release counts toward the local FIA, for COUNTS_REJECTED
        // --------------------------------------------------------------------
        function automatic void note_count(int peer, longint arrival, logic [7:0] count);
            count_note_t note;
            if (!note_counts) begin
                return;
            end
            note.arrival = arrival;
            note.count   = count;
            count_notes[peer].push_back(note);
        endfunction

        // Counts behind one already arrived are rejected; near ties may go either way
        function automatic void rejected_bounds(longint window, output longint low, output longint high);
            low  = 0;
            high = 0;
            for (int peer = 0; peer < PEERS; peer++) begin
                logic [7:0] latest;
                count_notes[peer].sort(note) with (note.arrival);
                latest = '0;
                foreach (count_notes[peer][index]) begin
                    bit ambiguous;
                    int forward;
                    ambiguous = 1'b0;
                    for (int other = index - 1; other >= 0; other--) begin
                        if (count_notes[peer][index].arrival - count_notes[peer][other].arrival > window) begin
                            break;
                        end
                        ambiguous |= count_notes[peer][other].count != count_notes[peer][index].count;
                    end
                    for (int other = index + 1; other < count_notes[peer].size(); other++) begin
                        if (count_notes[peer][other].arrival - count_notes[peer][index].arrival > window) begin
                            break;
                        end
                        ambiguous |= count_notes[peer][other].count != count_notes[peer][index].count;
                    end
                    forward = count_distance(latest, count_notes[peer][index].count);
                    if (forward > 0 && forward < 128) begin
                        latest = count_notes[peer][index].count;
                    end
                    if (ambiguous) begin
                        high++;
                    end
                    else if (forward >= 128) begin
                        low++;
                        high++;
                    end
                end
            end
        endfunction

        // --------------------------------------------------------------------
        // Cells from the local FIA's transmit links
        // --------------------------------------------------------------------
        function automatic void from_link(int plane, cell_t cell_data);
            header_t   fields;
            delivery_t delivery;
            fields = fields_of(cell_data);
            cells_seen[plane]++;
            if (fields.kind == TYPE_DATA) begin
                if (fields.src != local_id) begin
                    fail($sformatf("plane %0d data cell with src %0d", plane, fields.src));
                end
                if (peers[fields.dest] == null) begin
                    fail($sformatf("plane %0d data cell toward FIA %0d, which has no far end", plane, fields.dest));
                end
                local_sent(fields.dest, cell_data);
                // Planes can reorder cells, so the highest number is kept
                if (last_sent_time[fields.dest] < 0 || seq_distance(last_sent_seq[fields.dest], fields.seq) < 256) begin
                    last_sent_seq[fields.dest] = fields.seq;
                end
                last_sent_time[fields.dest]   = now;
                last_sent_credit[fields.dest] = fields.credit;
                if (first_sent_time[fields.dest] < 0) begin
                    first_sent_time[fields.dest] = now;
                end
                data_cells_sent++;
                if (watching && watched_sent_at < 0 && plane == watched_plane) begin
                    watched         = cell_data;
                    watched_sent_at = now;
                end
                delivery.due        = now + latency[plane];
                delivery.sent       = now;
                delivery.is_message = 1'b0;
                delivery.cell_data       = cell_data;
                delivery.peer       = fields.dest;
                pending[plane].push_back(delivery);
                return;
            end
            if (fields.dest != 0 || fields.seq != 0 || fields.credit != 0 || fields.tm != 0) begin
                fail($sformatf("plane %0d pair-state header 0x%016h", plane, cell_data[63:0]));
            end
            if (log_messages) begin
                bit restart_cell;
                int oldest;
                restart_cell = 1'b0;
                oldest       = -1;
                for (int index = 0; index < MESSAGES; index++) begin
                    message_t message;
                    message = message_of(cell_data, index);
                    if (message[0]) begin
                        restart_cell |= message[1] || message[2] || message[25];
                        oldest = oldest < 0 ? index : oldest;
                    end
                end
                for (int index = 0; index < MESSAGES; index++) begin
                    local_message_t entry;
                    entry.message = message_of(cell_data, index);
                    if (!entry.message[0]) begin
                        continue;
                    end
                    entry.time_value   = now;
                    entry.peer         = entry.message[7:3];
                    entry.oldest       = index == oldest;
                    entry.restart_cell = restart_cell;
                    local_messages.push_back(entry);
                end
            end
            for (int index = 0; index < MESSAGES; index++) begin
                message_t message;
                int       peer;
                message = message_of(cell_data, index);
                if (!message[0]) begin
                    continue;
                end
                if (message[27:26] != 0 || !message_usable(message)) begin
                    fail($sformatf("plane %0d malformed pair-state message 0x%07h", plane, message));
                end
                peer = message[7:3];
                if (trace) begin
                    $display("%0d: plane %0d message from the local FIA 0x%07h (peer %0d req %0b ack %0b confirm %0b)",
                             now, plane, message, peer, message[1], message[2], message[25]);
                end
                if (message[1]) begin
                    local_number       = message[24:8];
                    local_number_valid = 1'b1;
                end
                if (peer == local_id || peers[peer] == null) begin
                    messages_dropped++;
                    continue;
                end
                if (message[1]) begin
                    if (first_request_time[peer] < 0) begin
                        first_request_time[peer] = now;
                    end
                    if (drop_request[peer] > 0) begin
                        drop_request[peer]--;
                        dropped_number[peer] = message[24:8];
                        dropped_time[peer]   = now;
                        continue;
                    end
                    if (dropped_time[peer] > 0 && repeat_time[peer] < 0) begin
                        repeat_time[peer] = now;
                    end
                    requests_seen[peer]++;
                    request_number[peer] = message[24:8];
                    request_time[peer]   = now;
                end
                if (!message[1] && !message[2] && !message[25] && draining_toward(peer, now)) begin
                    fail($sformatf("count message 0x%07h toward FIA %0d during the restart drain or hold (%s)",
                                   message, peer, window_text(peer)));
                end
                if (message[25]) begin
                    local_confirm(peer, message[24:8]);
                end
                if (message[2]) begin
                    note_answer(peer, message[24:8]);
                    if (drop_answer[peer] > 0) begin
                        drop_answer[peer]--;
                        dropped_number[peer] = message[24:8];
                        dropped_time[peer]   = now;
                        continue;
                    end
                    answers_seen[peer]++;
                    answer_number[peer] = message[24:8];
                    answer_time[peer]   = now;
                end
                message[7:3]        = local_id;
                delivery.due        = now + latency[plane];
                delivery.sent       = now;
                delivery.is_message = 1'b1;
                delivery.message    = message;
                delivery.peer       = peer;
                pending[plane].push_back(delivery);
            end
        endfunction

        // --------------------------------------------------------------------
        // Far ends, once a cycle
        // --------------------------------------------------------------------
        function automatic void step();
            for (int plane = 0; plane < PLANES; plane++) begin
                while (pending[plane].size() > 0 && pending[plane][0].due <= now) begin
                    deliver(pending[plane].pop_front());
                end
            end
            check_confirms();
            check_owed();
            for (int peer = 0; peer < PEERS; peer++) begin
                cell_t    cell_data;
                message_t message;
                message_t batch [$];
                bit       has_message;
                if (peers[peer] == null || frozen[peer]) begin
                    continue;
                end
                peers[peer].tick(now);
                while (peers[peer].release_head(cell_data)) begin
                    far_end_released(peer, cell_data);
                end
                if (peers[peer].skip(now)) begin
                    skipped_from_local++;
                    if (!local_loss_ok[peer]) begin
                        fail($sformatf("FIA %0d skipped seq %0d from the local FIA at its deadline",
                                       peer, peers[peer].head - 9'd1));
                    end
                end
                has_message = peers[peer].next_message(now, idle_time, rotate_time, message);
                if (has_message && message[2] && divert_ack[peer] && conflict_state == 0) begin
                    divert_ack[peer] = 1'b0;
                    conflict_peer    = peer;
                    conflict_message = message;
                    conflict_armed   = now;
                    conflict_state   = 1;
                    has_message      = 1'b0;
                end
                if (peers[peer].next_pair_cell(now, message, has_message, batch)) begin
                    far_end_cells++;
                    foreach (batch[index]) begin
                        outbox.push_back(batch[index]);
                        outbox_arrival.push_back(now);
                    end
                end
            end
        endfunction

        function automatic void deliver(delivery_t delivery);
            fia_ref_peer peer;
            int          result;
            peer = peers[delivery.peer];
            if (delivery.is_message) begin
                int acted;
                acted  = peer.restarts_acted;
                if (!delivery.message[1] && !delivery.message[2] && !delivery.message[25]) begin
                    note_far_count(delivery.peer, delivery.message[15:8]);
                end
                result = peer.on_message(delivery.message, now, hold_time + 2 * max_latency());
                if (peer.restarts_acted != acted) begin
                    restart_dropped += from_local[delivery.peer].size();
                    from_local[delivery.peer].delete();
                    count_notes[delivery.peer].delete();
                end
            end
            else begin
                result = peer.started ? peer.apply_count(fields_of(delivery.cell_data).credit) : COUNT_APPLIED;
                note_far_count(delivery.peer, fields_of(delivery.cell_data).credit);
                if (peer.own_pending && acted_before(delivery.peer, delivery.sent)) begin
                    fail($sformatf("data cell seq %0d toward FIA %0d, sent at %0d ns, arrived before that FIA had an acknowledge (%s)",
                                   fields_of(delivery.cell_data).seq, delivery.peer, delivery.sent,
                                   window_text(delivery.peer)));
                end
                case (peer.receive(delivery.cell_data))
                    CELL_LATE: begin
                        if (!local_loss_ok[delivery.peer]) begin
                            fail($sformatf("FIA %0d got seq %0d outside its window (head %0d)",
                                           delivery.peer, fields_of(delivery.cell_data).seq, peer.head));
                        end
                    end
                    CELL_UNKNOWN: unknown_from_local++;
                    default: ;
                endcase
            end
            if (result == COUNT_AHEAD) begin
                fail($sformatf("FIA %0d got a release count beyond the cells it sent", delivery.peer));
            end
        endfunction

        // --------------------------------------------------------------------
        // Transmit latency, heartbeat stamp to SerDes port
        // --------------------------------------------------------------------
        function automatic void tx_stamp(int plane, longint marker_time, logic [47:0] stamp);
            longint value;
            value = marker_time - longint'(stamp);
            if (tx_latency_valid[plane] && tx_latency[plane] != value) begin
                fail($sformatf("plane %0d transmit latency moved from %0d to %0d ns",
                               plane, tx_latency[plane], value));
            end
            tx_latency[plane]       = value;
            tx_latency_valid[plane] = 1'b1;
            if (!tx_latency_reference_valid) begin
                tx_latency_reference       = value;
                tx_latency_reference_valid = 1'b1;
            end
            else if (value != tx_latency_reference) begin
                tx_latency_equal = 1'b0;
            end
        endfunction

        function automatic void tx_latency_restart();
            for (int plane = 0; plane < PLANES; plane++) begin
                tx_latency_valid[plane] = 1'b0;
            end
            tx_latency_reference_valid = 1'b0;
        endfunction

    endclass

    fia_tb_fabric fabric;

endpackage
