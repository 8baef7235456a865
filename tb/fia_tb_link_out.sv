// ============================================================================
// fia_tb_link_out.sv : far-end framer driving one receive link
// ============================================================================
`timescale 1ns/1ps

module fia_tb_link_out #(
    parameter int PLANE = 0
) (
    output logic         rx_clk = 1'b0,
    output logic [255:0] rx_data,
    output logic         rx_rst_n
);

    import fia_ref_pkg::*;
    import fia_tb_fabric_pkg::*;

    typedef struct {
        logic [255:0] word;
        bit           cell_start;
        bit           good_cell;
        bit           marker;
        int           slot;
        cell_t        cell_data;
        logic [47:0]  stamp;
    } link_word_t;


    real          period      = 4.0;
    real          offset      = 0.0;
    bit           running     = 1'b0;
    int           depth       = 16;
    int           position    = 0;
    logic [255:0] second_half = '0;
    bit           release_pending = 1'b0;
    bit           reset_pending   = 1'b0;
    longint       released_at     = 0;
    longint       reset_at        = 0;
    int           markers_seen    = -1;
    int           relock_cells    = 0;
    longint       relock_beat_at  = -1;
    link_word_t   line [$];

    // The clock starts low from its declaration, because a change from a random start to low at
    // time 0 would run the frame builder once and shift this plane's words against the others.
    initial begin
        rx_data  = '0;
        rx_rst_n = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Receive clock, half periods rounded to the picosecond without drift
    // ------------------------------------------------------------------------
    initial begin : clock
        real next_edge;
        wait (running);
        #(offset);
        next_edge = $realtime;
        forever begin
            next_edge = next_edge + period / 2.0;
            #(next_edge - $realtime);
            rx_clk = ~rx_clk;
        end
    end

    // ------------------------------------------------------------------------
    // Frame builder
    // ------------------------------------------------------------------------
    function automatic link_word_t produce();
        link_word_t result;
        cell_t      cell_data;
        cell_t      scrambled;
        bit         corrupt;
        int         slot;
        slot = position / 2;
        result.cell_start = 1'b0;
        result.good_cell  = 1'b0;
        result.marker     = 1'b0;
        result.slot       = slot;
        result.cell_data  = '0;
        result.stamp      = '0;
        if (position % 2 == 0) begin
            if (slot == 0) begin
                cell_data = fabric.next_heartbeat(PLANE, corrupt);
                result.stamp = cell_data[111:64];
                scrambled = scramble_cell(cell_data, 0);
                if (corrupt) begin
                    scrambled[64] = ~scrambled[64];
                end
                if (fabric.corrupt_markers[PLANE] > 0) begin
                    fabric.corrupt_markers[PLANE]--;
                    scrambled[0] = ~scrambled[0];
                end
                result.marker = scrambled[63:0] == FRAME_MARKER;
            end
            else begin
                cell_data = fabric.next_cell(PLANE, slot, corrupt);
                scrambled = scramble_cell(cell_data, slot);
                if (corrupt) begin
                    scrambled[100] = ~scrambled[100];
                end
                result.cell_start = cell_data[63:61] == TYPE_DATA;
                result.good_cell  = !corrupt && (cell_data[63:61] == TYPE_DATA
                                                 || cell_data[63:61] == TYPE_PAIR_STATE);
                result.cell_data  = cell_data;
            end
            result.word = scrambled[255:0];
            second_half = scrambled[511:256];
        end
        else begin
            result.word = second_half;
        end
        position = (position + 1) % LINK_WORDS;
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Plane latency line and drive, on the falling edge
    // ------------------------------------------------------------------------
    always @(negedge rx_clk) begin
        link_word_t produced;
        link_word_t driven;
        produced = produce();
        line.push_back(produced);
        driven.word       = '0;
        driven.cell_start = 1'b0;
        driven.good_cell  = 1'b0;
        driven.marker     = 1'b0;
        driven.slot       = 0;
        while (line.size() > depth) begin
            driven = line.pop_front();
        end

        // Relock: cells before the third marker after the release are dropped, those after it are received
        if (markers_seen >= 0 && driven.marker) begin
            markers_seen = markers_seen < 5 ? markers_seen + 1 : -1;
        end
        if (markers_seen >= 0 && markers_seen <= 3 && driven.cell_start && driven.good_cell) begin
            fabric.mark_lock(driven.cell_data, markers_seen < 3 ? LOCK_DROPPED : LOCK_RECEIVED);
            relock_cells += markers_seen == 3;
        end

        // The third marker's heartbeat gets an early stamp and the next two a bad CRC, so that
        // HB_LATENCY shows whether the third one was delivered
        if (markers_seen >= 3 && driven.marker && line.size() > 0) begin
            cell_t beat;
            beat = scramble_cell(heartbeat_cell(driven.stamp - (markers_seen == 3 ? 48'(RELOCK_STAMP_SHIFT) : 48'd0)), 0);
            if (markers_seen > 3) begin
                beat[64] = ~beat[64];
                fabric.crc_errors_sent[PLANE]++;
            end
            else begin
                relock_beat_at = fabric.now;
            end
            driven.word  = beat[255:0];
            line[0].word = beat[511:256];
        end

        rx_data <= driven.word;
        if (driven.good_cell) begin
            fabric.good_cells_arrived[PLANE]++;
        end

        if (reset_pending) begin
            reset_pending = 1'b0;
            rx_rst_n <= 1'b0;
            reset_at  = fabric.now;
        end
        else if (release_pending && driven.cell_start && driven.slot >= 4 && driven.slot < 28) begin
            release_pending = 1'b0;
            rx_rst_n   <= 1'b1;
            released_at = fabric.now;
            markers_seen   = 0;
            relock_cells   = 0;
            relock_beat_at = -1;
            if (driven.good_cell) begin
                fabric.mark_lock(driven.cell_data, LOCK_DROPPED);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Controls
    // ------------------------------------------------------------------------
    function automatic void configure(real clock_period, real clock_offset, int latency_ns);
        period  = clock_period;
        offset  = clock_offset;
        depth   = int'($floor(real'(latency_ns) / clock_period + 0.5));
        running = 1'b1;
    endfunction

    task automatic reset_pulse();
        reset_pending = 1'b1;
        wait (!reset_pending);
        @(negedge rx_clk);
    endtask

    // The release comes with the first word of a data cell in mid-frame, so that the reset
    // synchronizer has settled well before the next marker
    task automatic release_at_cell();
        release_pending = 1'b1;
        wait (!release_pending);
    endtask

    task automatic release_now();
        @(negedge rx_clk);
        rx_rst_n   <= 1'b1;
        released_at = fabric.now;
    endtask

endmodule
