// ============================================================================
// fia_sequencer.sv : sequence numbers and credits per destination
// ============================================================================
module fia_sequencer
    import fia_pkg::*;
#(
    parameter int NUM_SOURCES = 32
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    // Register values
    input  logic [4:0]                 cfg_source_id,

    // Ingress cells
    input  logic                       ing_valid,
    input  logic [CELL_BITS-1:0]       ing_cell,
    output logic                       ing_ready,

    // Cells to the spray
    output logic                       seq_valid,
    output logic [CELL_BITS-1:0]       seq_cell,
    input  logic                       seq_ready,

    // Credits to the TM
    output logic                       credit_valid,
    output logic [4:0]                 credit_dest,
    output logic [4:0]                 credit_count,
    input  logic                       credit_ready,

    // Release counts of the resequencer
    input  logic [NUM_SOURCES*8-1:0]   release_counts,

    // Peer events from the pair-state unit
    input  logic                       obs_valid,
    input  logic [4:0]                 obs_peer,
    input  logic [7:0]                 obs_count,
    input  logic                       peer_restart_valid,
    input  logic [4:0]                 peer_restart_dest,
    input  logic                       peer_ack_valid,
    input  logic [4:0]                 peer_ack_dest,

    // Sequence state to the pair-state unit
    output logic [32*SEQ_BITS-1:0]     next_seqs,
    output logic                       sent_valid,
    output logic [4:0]                 sent_dest,
    output logic [COUNT_BITS-1:0]      sent_credit,

    // Counter events
    output logic                       ev_cells_discarded,
    output logic                       ev_counts_rejected
);

    localparam int DESTS = 32;

    // ------------------------------------------------------------------------
    // Destination tables
    // ------------------------------------------------------------------------
    logic [SEQ_BITS-1:0]   next_seq   [DESTS];
    logic [COUNT_BITS-1:0] last_count [DESTS];
    logic [4:0]            owed       [DESTS];
    logic [DESTS-1:0]      acked;

    logic [DESTS-1:0]      open_hit;
    logic [DESTS-1:0]      send_hit;
    logic [DESTS-1:0]      discard_hit;
    logic [DESTS-1:0]      update_hit;
    logic [DESTS-1:0]      return_hit;
    logic [DESTS-1:0]      owed_nonzero;

    // ------------------------------------------------------------------------
    // Ingress stage
    // ------------------------------------------------------------------------
    logic [4:0]            ing_dest;
    logic                  ing_fire;
    logic                  ing_send;
    logic                  ing_discard;
    logic                  restart_hold;
    logic [SEQ_BITS-1:0]   ing_seq;
    logic [SEQ_BITS-1:0]   ing_seq_next;
    logic [COUNT_BITS-1:0] ing_release;
    logic [WORD_BITS-1:0]  ing_header;

    assign ing_dest = ing_cell[DEST_MSB:DEST_LSB];

    // A restart or acknowledge rewrites the sequence number, so ingress waits
    // while one is in the event pipeline.
    assign ing_ready   = rst_n && !restart_hold && (!seq_valid || seq_ready);
    assign ing_fire    = ing_valid && ing_ready;
    assign ing_send    = ing_fire && acked[ing_dest];
    assign ing_discard = ing_fire && !acked[ing_dest];

    assign ing_seq      = next_seq[ing_dest];
    assign ing_seq_next = ing_seq + 1'b1;

    // Release count of the destination as a source
    always_comb begin
        ing_release = '0;
        for (int s = 0; s < NUM_SOURCES; s++) begin
            if (ing_dest == s[4:0]) begin
                ing_release = release_counts[8*s +: 8];
            end
        end
    end

    // Header rewrite
    always_comb begin
        ing_header                        = ing_cell[WORD_BITS-1:0];
        ing_header[SRC_MSB:SRC_LSB]       = cfg_source_id;
        ing_header[SEQ_MSB:SEQ_LSB]       = ing_seq;
        ing_header[CREDIT_MSB:CREDIT_LSB] = ing_release;
        ing_header[CRC_MSB:CRC_LSB]       = '0;
    end

    // A discard returns its credit from the registered event, one cycle
    // after the transfer, to keep the ready path out of the owed adders.
    // The entry hit is formed from the cell alone, so the ready only gates it
    always_comb begin
        for (int d = 0; d < DESTS; d++) begin
            open_hit[d]    = ing_valid && acked[d] && (ing_dest == d[4:0]);
            send_hit[d]    = open_hit[d] && ing_ready;
            discard_hit[d] = ev_cells_discarded && (sent_dest == d[4:0]);
        end
    end

    // Output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seq_valid <= 1'b0;
        end else if (ing_send) begin
            seq_valid <= 1'b1;
        end else if (seq_ready) begin
            seq_valid <= 1'b0;
        end
    end

    // Loaded on every transfer, so the gate enable does not wait for the
    // acknowledged lookup. A discarded cell leaves the valid flag low.
    logic cell_clk;

    fia_clock_gate u_cell_gate (
        .clk       (clk),
        .enable    (ing_fire),
        .scan_en   (scan_en),
        .clk_gated (cell_clk)
    );

    always_ff @(posedge cell_clk) begin
        seq_cell <= {ing_cell[CELL_BITS-1:WORD_BITS], ing_header};
    end

    // Sent and discarded cells
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sent_valid         <= 1'b0;
            ev_cells_discarded <= 1'b0;
        end else begin
            sent_valid         <= ing_send;
            ev_cells_discarded <= ing_discard;
        end
    end

    always_ff @(posedge clk) begin
        if (ing_fire) begin
            sent_dest   <= ing_dest;
            sent_credit <= ing_release;
        end
    end

    // ------------------------------------------------------------------------
    // Event stage
    // ------------------------------------------------------------------------
    // Restarts and acknowledges take precedence. An observation that meets one
    // is dropped, which is safe because counts are absolute. Both clear the
    // pair state, and only the acknowledge lets cells toward the peer again.
    logic                  event_valid;
    logic                  event_restart;
    logic                  event_enable;
    logic [4:0]            event_peer;
    logic [4:0]            event_peer_next;
    logic [COUNT_BITS-1:0] event_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_valid   <= 1'b0;
            event_restart <= 1'b0;
        end else begin
            event_valid   <= obs_valid || peer_restart_valid || peer_ack_valid;
            event_restart <= peer_restart_valid || peer_ack_valid;
        end
        event_enable <= peer_ack_valid;
    end

    always_comb begin
        if (peer_restart_valid) begin
            event_peer_next = peer_restart_dest;
        end else if (peer_ack_valid) begin
            event_peer_next = peer_ack_dest;
        end else begin
            event_peer_next = obs_peer;
        end
    end

    always_ff @(posedge clk) begin
        event_peer  <= event_peer_next;
        event_count <= obs_count;
    end

    // ------------------------------------------------------------------------
    // Lookup stage
    // ------------------------------------------------------------------------
    logic                  lookup_valid;
    logic                  lookup_restart;
    logic                  lookup_enable;
    logic [4:0]            lookup_peer;
    logic [COUNT_BITS-1:0] lookup_count;
    logic [COUNT_BITS-1:0] lookup_last;
    logic [COUNT_BITS-1:0] lookup_sent;
    logic                  lookup_acked;

    logic                  update_valid;
    logic                  update_clear;
    logic                  update_enable;
    logic [4:0]            update_peer;
    logic [COUNT_BITS-1:0] update_last;
    logic [4:0]            update_add;

    logic                  lookup_same;
    logic                  event_take;
    logic                  lookup_kill;
    logic                  update_same;
    logic                  check_accept;

    // Only the update stage writes the tables, so an event on the peer in the
    // lookup stage takes that stage's count as the last one seen. A count
    // behind a restart of its peer is dropped, and a restart behind an event
    // of its peer cancels that event.
    assign event_take  = event_valid && !(lookup_same && lookup_restart && !event_restart);
    assign lookup_kill = event_valid && event_restart && lookup_same;
    assign update_same = update_valid && (update_peer == event_peer);

    // The peer compare is made a cycle early, because the event peer has a
    // large fanout and the forward select already waits for the count check.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            lookup_same  <= 1'b0;
        end else begin
            lookup_valid <= event_take;
            lookup_same  <= event_take && (event_peer_next == event_peer);
        end
    end

    // Table read with the lookup and update stages forwarded. A count in the
    // lookup stage changes only the last count seen, and a restart there has
    // either dropped the event or been cancelled by it.
    always_ff @(posedge clk) begin
        lookup_restart <= event_restart;
        lookup_enable  <= event_enable;
        lookup_peer    <= event_peer;
        lookup_count   <= event_count;
        if (lookup_same && check_accept) begin
            lookup_last <= lookup_count;
        end else if (lookup_same) begin
            lookup_last <= lookup_last;
        end else if (update_same) begin
            lookup_last <= update_last;
        end else begin
            lookup_last <= last_count[event_peer];
        end
        if (update_same && update_clear) begin
            lookup_sent  <= '0;
            lookup_acked <= update_enable;
        end else begin
            lookup_sent  <= next_seq[event_peer][COUNT_BITS-1:0];
            lookup_acked <= acked[event_peer];
        end
    end

    // ------------------------------------------------------------------------
    // Count check
    // ------------------------------------------------------------------------
    // Cells sent and counts seen both restart at 0, so the low bits of the
    // next sequence number minus the last count seen is the outstanding count.
    logic                  check_valid;
    logic [COUNT_BITS-1:0] check_diff;
    logic [COUNT_BITS-1:0] check_outstanding;
    logic                  check_reject;
    logic                  check_restart;

    assign check_valid       = lookup_valid && !lookup_kill;
    assign check_diff        = lookup_count - lookup_last;
    assign check_outstanding = lookup_sent - lookup_last;
    assign check_restart     = check_valid && lookup_restart;
    assign check_accept      = check_valid && !lookup_restart && lookup_acked &&
                               (check_diff != '0) && (check_diff <= check_outstanding);
    assign check_reject      = check_valid && !lookup_restart && lookup_acked &&
                               (check_diff > check_outstanding);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_valid       <= 1'b0;
            update_clear       <= 1'b0;
            ev_counts_rejected <= 1'b0;
        end else begin
            update_valid       <= check_accept || check_restart;
            update_clear       <= check_restart;
            ev_counts_rejected <= check_reject;
        end
    end

    // A restart or acknowledge hands every outstanding credit back to the TM
    always_ff @(posedge clk) begin
        update_peer   <= lookup_peer;
        update_enable <= lookup_enable;
        if (lookup_restart) begin
            update_last <= '0;
            update_add  <= check_outstanding[4:0];
        end else begin
            update_last <= lookup_count;
            update_add  <= check_diff[4:0];
        end
    end

    assign restart_hold = (event_valid && event_restart) ||
                          (lookup_valid && lookup_restart) ||
                          (update_valid && update_clear);

    // ------------------------------------------------------------------------
    // Table update
    // ------------------------------------------------------------------------
    always_comb begin
        for (int d = 0; d < DESTS; d++) begin
            update_hit[d] = update_valid && (update_peer == d[4:0]);
        end
    end

    always_ff @(posedge clk) begin
        for (int d = 0; d < DESTS; d++) begin
            if (!rst_n) begin
                next_seq[d] <= '0;
            end else if (update_hit[d] && update_clear) begin
                next_seq[d] <= '0;
            end else if (send_hit[d]) begin
                next_seq[d] <= ing_seq_next;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int d = 0; d < DESTS; d++) begin
            if (!rst_n) begin
                last_count[d] <= '0;
                acked[d]      <= 1'b0;
            end else if (update_hit[d]) begin
                last_count[d] <= update_last;
                if (update_clear) begin
                    acked[d] <= update_enable;
                end
            end
        end
    end

    // Discards reach only blocked peers, count updates only open ones, and a
    // restart holds ingress, so two additions never meet on one entry.
    logic [4:0] owed_base [DESTS];
    logic [4:0] owed_add  [DESTS];

    always_comb begin
        for (int d = 0; d < DESTS; d++) begin
            if (return_hit[d]) begin
                owed_base[d] = owed[d][4] ? {1'b0, owed[d][3:0]} : 5'd0;
            end else begin
                owed_base[d] = owed[d];
            end
            owed_add[d] = (update_hit[d] ? update_add : 5'd0) | {4'd0, discard_hit[d]};
        end
    end

    always_ff @(posedge clk) begin
        for (int d = 0; d < DESTS; d++) begin
            if (!rst_n) begin
                owed[d] <= '0;
            end else begin
                owed[d] <= owed_base[d] + owed_add[d];
            end
        end
    end

    always_comb begin
        for (int d = 0; d < DESTS; d++) begin
            next_seqs[SEQ_BITS*d +: SEQ_BITS] = next_seq[d];
        end
    end

    // ------------------------------------------------------------------------
    // Credit return
    // ------------------------------------------------------------------------
    // The pick runs one cycle behind the table to keep the owed test out of the
    // pick path, so it may name an entry that a return has just emptied. The
    // load checks the entry again and skips it.
    logic [4:0]       return_start;
    logic [DESTS-1:0] pick_upper;
    logic [DESTS-1:0] pick_vector;
    logic [DESTS-1:0] pick_first;
    logic [4:0]       pick_index;
    logic             pick_valid;
    logic [4:0]       pick_dest;
    logic             return_load;
    logic [4:0]       return_owed;

    always_comb begin
        for (int d = 0; d < DESTS; d++) begin
            pick_upper[d] = owed_nonzero[d] && (d[4:0] >= return_start);
        end
        pick_vector = (pick_upper != '0) ? pick_upper : owed_nonzero;
    end

    // Lowest set bit, in groups of eight to keep the chain short
    always_comb begin
        logic [3:0] group_any;
        logic       seen;
        for (int g = 0; g < 4; g++) begin
            group_any[g] = (pick_vector[8*g +: 8] != '0);
        end
        for (int g = 0; g < 4; g++) begin
            seen = 1'b0;
            for (int k = 0; k < g; k++) begin
                seen = seen || group_any[k];
            end
            for (int b = 0; b < 8; b++) begin
                pick_first[8*g+b] = pick_vector[8*g+b] && !seen;
                seen = seen || pick_vector[8*g+b];
            end
        end
        pick_index = '0;
        for (int d = 0; d < DESTS; d++) begin
            pick_index = pick_index | (pick_first[d] ? d[4:0] : 5'd0);
        end
    end

    always_ff @(posedge clk) begin
        for (int d = 0; d < DESTS; d++) begin
            if (!rst_n) begin
                owed_nonzero[d] <= 1'b0;
            end else begin
                owed_nonzero[d] <= (owed[d] != 5'd0);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= (owed_nonzero != '0);
        end
    end

    always_ff @(posedge clk) begin
        pick_dest <= pick_index;
    end

    assign return_load = pick_valid && (!credit_valid || credit_ready);
    assign return_owed = owed[pick_dest];

    always_comb begin
        for (int d = 0; d < DESTS; d++) begin
            return_hit[d] = return_load && (pick_dest == d[4:0]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_valid <= 1'b0;
            return_start <= '0;
        end else if (return_load) begin
            credit_valid <= (return_owed != '0);
            return_start <= pick_dest + 1'b1;
        end else if (credit_ready) begin
            credit_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (return_load) begin
            credit_dest  <= pick_dest;
            credit_count <= return_owed[4] ? 5'd16 : return_owed;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    // A cell toward a destination with 16 cells outstanding means that the TM
    // sent without a credit. The cell is still sent and counted.
    logic [COUNT_BITS-1:0] ing_outstanding;

    assign ing_outstanding = ing_seq[COUNT_BITS-1:0] - last_count[ing_dest];

    tm_credit_held : assert property (@(posedge clk) disable iff (!rst_n)
        !(ing_send && (ing_outstanding >= 8'd16)));

    restart_alone : assert property (@(posedge clk) disable iff (!rst_n)
        !(peer_restart_valid && peer_ack_valid));

endmodule
