// ============================================================================
// fia_tb.sv : self-checking top-level testbench of fia
// ============================================================================
`timescale 1ns/1ps

module fia_tb;

    import fia_ref_pkg::*;
    import fia_tb_fabric_pkg::*;

    localparam logic [4:0] LOCAL_ID = 5'd5;

    // Register addresses
    localparam logic [15:0] REG_ID              = 16'h0000;
    localparam logic [15:0] REG_SOURCE_ID       = 16'h0004;
    localparam logic [15:0] REG_PLANE_ENABLE    = 16'h0008;
    localparam logic [15:0] REG_PLANE_RESET     = 16'h000C;
    localparam logic [15:0] REG_FILL_LIMIT      = 16'h0010;
    localparam logic [15:0] REG_FILTER_SHIFT    = 16'h0014;
    localparam logic [15:0] REG_DEADLINE_MARGIN = 16'h0018;
    localparam logic [15:0] REG_PS_IDLE_TIME    = 16'h001C;
    localparam logic [15:0] REG_PS_ROTATE_TIME  = 16'h0020;
    localparam logic [15:0] REG_ACKED_PEERS     = 16'h0024;
    localparam logic [15:0] REG_CELLS_IN        = 16'h0040;
    localparam logic [15:0] REG_CELLS_OUT       = 16'h0044;
    localparam logic [15:0] REG_CELLS_LOST      = 16'h0048;
    localparam logic [15:0] REG_CELLS_LATE      = 16'h004C;
    localparam logic [15:0] REG_CELLS_UNKNOWN   = 16'h0050;
    localparam logic [15:0] REG_CELLS_DISCARDED = 16'h0054;
    localparam logic [15:0] REG_CELLS_FLUSHED   = 16'h0058;
    localparam logic [15:0] REG_COUNTS_REJECTED = 16'h005C;
    localparam logic [15:0] REG_BAD_TYPE        = 16'h0060;
    localparam logic [15:0] REG_PLANE_STATUS    = 16'h1000;
    localparam logic [15:0] REG_TX_CELLS        = 16'h1004;
    localparam logic [15:0] REG_RX_CELLS        = 16'h1008;
    localparam logic [15:0] REG_RX_CRC_ERRORS   = 16'h100C;
    localparam logic [15:0] REG_LOCK_LOSSES     = 16'h1010;
    localparam logic [15:0] REG_HB_LATENCY      = 16'h1014;

    localparam logic [1:0] OP_NONE  = 2'd0;
    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_READ  = 2'd2;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic         core_clk = 1'b0;
    logic         rst_n    = 1'b1;
    logic         sync_in  = 1'b0;
    logic [47:0]  time_in  = '0;
    logic         host_clk;
    logic         host_in_valid;
    logic [511:0] host_in_data;
    logic         host_in_ready;
    logic         host_out_valid;
    logic [511:0] host_out_data;
    logic         host_out_ready;
    logic         host_credit_valid;
    logic [4:0]   host_credit_dest;
    logic [4:0]   host_credit_count;
    logic         host_phase;
    logic [255:0] serdes0_tx_data, serdes1_tx_data, serdes2_tx_data, serdes3_tx_data;
    logic         serdes0_tx_clk,  serdes1_tx_clk,  serdes2_tx_clk,  serdes3_tx_clk;
    logic [255:0] serdes0_rx_data, serdes1_rx_data, serdes2_rx_data, serdes3_rx_data;
    logic         serdes0_rx_clk,  serdes1_rx_clk,  serdes2_rx_clk,  serdes3_rx_clk;
    logic         serdes0_rx_rst_n, serdes1_rx_rst_n, serdes2_rx_rst_n, serdes3_rx_rst_n;
    logic [23:0]  scan_out;

    // ------------------------------------------------------------------------
    // Design and bench parts
    // ------------------------------------------------------------------------
    fia dut (
        .core_clk          (core_clk),
        .rst_n             (rst_n),
        .sync_in           (sync_in),
        .time_in           (time_in),
        .host_in_valid     (host_in_valid),
        .host_in_data      (host_in_data),
        .host_in_ready     (host_in_ready),
        .host_out_valid    (host_out_valid),
        .host_out_data     (host_out_data),
        .host_out_ready    (host_out_ready),
        .host_credit_valid (host_credit_valid),
        .host_credit_dest  (host_credit_dest),
        .host_credit_count (host_credit_count),
        .host_phase        (host_phase),
        .serdes0_tx_data   (serdes0_tx_data),
        .serdes0_tx_clk    (serdes0_tx_clk),
        .serdes0_rx_data   (serdes0_rx_data),
        .serdes0_rx_clk    (serdes0_rx_clk),
        .serdes0_rx_rst_n  (serdes0_rx_rst_n),
        .serdes1_tx_data   (serdes1_tx_data),
        .serdes1_tx_clk    (serdes1_tx_clk),
        .serdes1_rx_data   (serdes1_rx_data),
        .serdes1_rx_clk    (serdes1_rx_clk),
        .serdes1_rx_rst_n  (serdes1_rx_rst_n),
        .serdes2_tx_data   (serdes2_tx_data),
        .serdes2_tx_clk    (serdes2_tx_clk),
        .serdes2_rx_data   (serdes2_rx_data),
        .serdes2_rx_clk    (serdes2_rx_clk),
        .serdes2_rx_rst_n  (serdes2_rx_rst_n),
        .serdes3_tx_data   (serdes3_tx_data),
        .serdes3_tx_clk    (serdes3_tx_clk),
        .serdes3_rx_data   (serdes3_rx_data),
        .serdes3_rx_clk    (serdes3_rx_clk),
        .serdes3_rx_rst_n  (serdes3_rx_rst_n),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (24'd0),
        .scan_out          (scan_out)
    );

    fia_tb_host u_host (
        .core_clk          (core_clk),
        .rst_n             (rst_n),
        .sync_in           (sync_in),
        .host_clk          (host_clk),
        .host_in_valid     (host_in_valid),
        .host_in_data      (host_in_data),
        .host_in_ready     (host_in_ready),
        .host_out_valid    (host_out_valid),
        .host_out_data     (host_out_data),
        .host_out_ready    (host_out_ready),
        .host_credit_valid (host_credit_valid),
        .host_credit_dest  (host_credit_dest),
        .host_credit_count (host_credit_count),
        .host_phase        (host_phase)
    );

    fia_tb_link_out #(.PLANE(0)) u_rx0 (.rx_clk(serdes0_rx_clk), .rx_data(serdes0_rx_data), .rx_rst_n(serdes0_rx_rst_n));
    fia_tb_link_out #(.PLANE(1)) u_rx1 (.rx_clk(serdes1_rx_clk), .rx_data(serdes1_rx_data), .rx_rst_n(serdes1_rx_rst_n));
    fia_tb_link_out #(.PLANE(2)) u_rx2 (.rx_clk(serdes2_rx_clk), .rx_data(serdes2_rx_data), .rx_rst_n(serdes2_rx_rst_n));
    fia_tb_link_out #(.PLANE(3)) u_rx3 (.rx_clk(serdes3_rx_clk), .rx_data(serdes3_rx_data), .rx_rst_n(serdes3_rx_rst_n));

    fia_tb_link_in #(.PLANE(0)) u_tx0 (.core_clk(core_clk), .rst_n(rst_n), .tx_clk(serdes0_tx_clk), .tx_data(serdes0_tx_data));
    fia_tb_link_in #(.PLANE(1)) u_tx1 (.core_clk(core_clk), .rst_n(rst_n), .tx_clk(serdes1_tx_clk), .tx_data(serdes1_tx_data));
    fia_tb_link_in #(.PLANE(2)) u_tx2 (.core_clk(core_clk), .rst_n(rst_n), .tx_clk(serdes2_tx_clk), .tx_data(serdes2_tx_data));
    fia_tb_link_in #(.PLANE(3)) u_tx3 (.core_clk(core_clk), .rst_n(rst_n), .tx_clk(serdes3_tx_clk), .tx_data(serdes3_tx_data));

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    string  test_name    = "workload";
    real    period_ns    = 1.0;
    longint watchdog_ns  = 60000;
    int     first_peer   = 0;
    int     last_peer    = 31;
    longint skip_adjust  = 0;
    longint sync_edge    = -1;

    // Expected counter values since the last rst_n
    longint base_in       = 0;
    longint base_out      = 0;
    longint base_lost     = 0;
    longint base_skipped  = 0;
    longint expect_late   = 0;
    longint expect_unknown = 0;
    longint expect_discarded = 0;
    longint base_discarded = 0;
    longint release_edge = -1;
    longint expect_bad_type = 0;
    longint expect_rejected_min = 0;
    longint expect_rejected_max = 0;
    bit     check_rejected = 1'b0;
    int     expect_lock_losses_min [PLANES];
    int     expect_lock_losses_max [PLANES];
    bit     check_crc_errors = 1'b1;
    longint crc_base [PLANES];

    // ------------------------------------------------------------------------
    // Clock, time bus and far ends
    // ------------------------------------------------------------------------
    initial begin : core_clock
        real half;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.0;
        end
        half = period_ns / 2.0;
        forever begin
            #(half);
            core_clk = ~core_clk;
        end
    end

    always @(posedge core_clk) begin
        fabric.now++;
    end

    always @(negedge core_clk) begin
        time_in <= 48'(fabric.now);
        fabric.step();
    end

    // Credits toward a peer in its drain or hold come back at once
    always @(negedge core_clk) begin
        if (fabric != null && !fabric.failed) begin
            for (int peer = 0; peer < PEERS; peer++) begin
                int held;
                if (fabric.restarts[peer].size() == 0
                    || fabric.window_state(peer, fabric.now - CREDIT_RETURN) != WINDOW_CLOSED
                    || fabric.window_state(peer, fabric.now) != WINDOW_CLOSED) begin
                    continue;
                end
                held = WINDOW - u_host.credit[peer] - fabric.accepted_since(peer, fabric.now - CREDIT_RETURN);
                if (u_host.offer_valid && u_host.offer[63:61] == TYPE_DATA && u_host.offer[60:56] == 5'(peer)) begin
                    held--;
                end
                if (held > 0) begin
                    fabric.fail($sformatf("%0d credits toward FIA %0d not returned %0d ns into its restart drain or hold (%s)",
                                          held, peer, CREDIT_RETURN, fabric.window_text(peer)));
                end
            end
        end
    end

    // A plane in soft reset sends zero words
    longint tx_quiet_from [PLANES] = '{default: -1};
    longint tx_quiet_to [PLANES]   = '{default: -1};

    always @(negedge core_clk) begin
        for (int plane = 0; plane < PLANES; plane++) begin
            logic [255:0] word;
            case (plane)
                0: word = serdes0_tx_data;
                1: word = serdes1_tx_data;
                2: word = serdes2_tx_data;
                default: word = serdes3_tx_data;
            endcase
            if (tx_quiet_from[plane] >= 0 && fabric.now >= tx_quiet_from[plane]
                && (tx_quiet_to[plane] < 0 || fabric.now <= tx_quiet_to[plane]) && word != '0) begin
                fabric.fail($sformatf("serdes%0d_tx_data not zero in soft reset: 0x%064h", plane, word));
            end
        end
    end

    initial begin : watchdog
        #1;
        #(watchdog_ns * 1.0);
        fabric.fail($sformatf("watchdog after %0d ns", watchdog_ns));
    end

    // ------------------------------------------------------------------------
    // Common tasks
    // ------------------------------------------------------------------------
    task automatic cycles(int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic wait_ns(longint span);
        longint end_time;
        end_time = fabric.now + span;
        while (fabric.now < end_time) begin
            @(negedge core_clk);
        end
    endtask

    task automatic write(logic [15:0] address, logic [31:0] value);
        logic [1:0]  status;
        logic [31:0] data;
        u_host.access(OP_WRITE, address, value, status, data);
        if (status != 2'd0 || data != value) begin
            fabric.fail($sformatf("write 0x%08h to 0x%04h answered status %0d data 0x%08h",
                                  value, address, status, data));
        end
    endtask

    task automatic read(logic [15:0] address, output logic [31:0] value);
        logic [1:0] status;
        u_host.access(OP_READ, address, 32'd0, status, value);
        if (status != 2'd0) begin
            fabric.fail($sformatf("read of 0x%04h answered status %0d", address, status));
        end
    endtask

    task automatic expect_register(logic [15:0] address, logic [31:0] expected, string name);
        logic [31:0] value;
        read(address, value);
        if (value != expected) begin
            fabric.fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
        end
    endtask

    task automatic expect_range(logic [15:0] address, longint low, longint high, string name);
        logic [31:0] value;
        read(address, value);
        if (longint'(value) < low || longint'(value) > high) begin
            fabric.fail($sformatf("%s (0x%04h) reads %0d, expected %0d to %0d", name, address, value, low, high));
        end
    endtask

    // The pulse is sampled phase cycles, modulo 4, after the previous one
    task automatic pulse_sync(int phase);
        @(negedge core_clk);
        if (phase >= 0 && sync_edge >= 0) begin
            while ((fabric.now + 1 - sync_edge) % 4 != phase) begin
                @(negedge core_clk);
            end
        end
        sync_in   = 1'b1;
        sync_edge = fabric.now + 1;
        realign_window(sync_edge);
        if (fabric.trace) begin
            $display("%0d: sync_in sampled at edge %0d", fabric.now, sync_edge);
        end
        @(negedge core_clk);
        sync_in = 1'b0;
    endtask

    // A link divider holds at the first frame boundary within 256 cycles of the pulse, so the link cycle
    // that carries the marker lasts up to 7 cycles. One more edge allows for the output register.
    localparam int REALIGN_CYCLES = 256;
    localparam int REALIGN_WINDOW = REALIGN_CYCLES + 4 + 3 + 1;

    function automatic void realign_window(longint edge_index);
        u_tx0.realign_checks(edge_index + REALIGN_WINDOW);
        u_tx1.realign_checks(edge_index + REALIGN_WINDOW);
        u_tx2.realign_checks(edge_index + REALIGN_WINDOW);
        u_tx3.realign_checks(edge_index + REALIGN_WINDOW);
        fabric.tx_latency_restart();
    endfunction

    function automatic void tx_grace(longint end_time);
        u_tx0.restart_checks(end_time);
        u_tx1.restart_checks(end_time);
        u_tx2.restart_checks(end_time);
        u_tx3.restart_checks(end_time);
        fabric.tx_latency_restart();
    endfunction

    function automatic void plane_grace(int plane, longint end_time);
        case (plane)
            0: u_tx0.restart_checks(end_time);
            1: u_tx1.restart_checks(end_time);
            2: u_tx2.restart_checks(end_time);
            default: u_tx3.restart_checks(end_time);
        endcase
    endfunction

    function automatic void zero_allowed(bit allowed);
        for (int plane = 0; plane < PLANES; plane++) begin
            fabric.tx_zero_allowed[plane] = allowed;
        end
    endfunction

    function automatic longint plane_rises(int plane);
        case (plane)
            0: return u_tx0.last_rise;
            1: return u_tx1.last_rise;
            2: return u_tx2.last_rise;
            default: return u_tx3.last_rise;
        endcase
    endfunction

    function automatic int plane_stretches(int plane, output longint stretch_time);
        case (plane)
            0: begin stretch_time = u_tx0.stretch_time; return u_tx0.stretches; end
            1: begin stretch_time = u_tx1.stretch_time; return u_tx1.stretches; end
            2: begin stretch_time = u_tx2.stretch_time; return u_tx2.stretches; end
            default: begin stretch_time = u_tx3.stretch_time; return u_tx3.stretches; end
        endcase
    endfunction

    function automatic int relock_cells(int plane);
        case (plane)
            0: return u_rx0.relock_cells;
            1: return u_rx1.relock_cells;
            2: return u_rx2.relock_cells;
            default: return u_rx3.relock_cells;
        endcase
    endfunction

    function automatic longint relock_beat_at(int plane);
        case (plane)
            0: return u_rx0.relock_beat_at;
            1: return u_rx1.relock_beat_at;
            2: return u_rx2.relock_beat_at;
            default: return u_rx3.relock_beat_at;
        endcase
    endfunction

    function automatic logic [31:0] peer_mask();
        logic [31:0] mask;
        mask = '0;
        for (int peer = 0; peer < PEERS; peer++) begin
            mask[peer] = fabric.peers[peer] != null;
        end
        return mask;
    endfunction

    // ------------------------------------------------------------------------
    // Receive clocks: +100 ppm on even planes, -100 ppm on odd planes
    // ------------------------------------------------------------------------
    task automatic start_links(int latency0, int latency1, int latency2, int latency3, bit same_clock);
        real fast;
        real slow;
        fast = 4.0 * period_ns * (1.0 - 100e-6);
        slow = 4.0 * period_ns * (1.0 + 100e-6);
        fabric.latency[0] = latency0;
        fabric.latency[1] = latency1;
        fabric.latency[2] = latency2;
        fabric.latency[3] = latency3;
        if (same_clock) begin
            u_rx0.configure(fast, 0.25, latency0);
            u_rx1.configure(fast, 0.25, latency1);
            u_rx2.configure(fast, 0.25, latency2);
            u_rx3.configure(fast, 0.25, latency3);
        end
        else begin
            u_rx0.configure(fast, 0.25, latency0);
            u_rx1.configure(slow, 1.30, latency1);
            u_rx2.configure(fast, 2.15, latency2);
            u_rx3.configure(slow, 3.05, latency3);
        end
        fork
            u_rx0.release_now();
            u_rx1.release_now();
            u_rx2.release_now();
            u_rx3.release_now();
        join
    endtask

    // ------------------------------------------------------------------------
    // Reset, sync and restart exchange
    // ------------------------------------------------------------------------
    task automatic core_reset(int length, int sync_delay, int phase);
        logic [7:0] tag;
        zero_allowed(1'b1);
        @(negedge core_clk);
        rst_n = 1'b0;
        u_host.reset_state(fabric.now);
        tx_grace(fabric.now + length + sync_delay + 64);
        fabric.traffic = 1'b0;
        for (int peer = 0; peer < PEERS; peer++) begin
            if (fabric.peers[peer] != null) begin
                fabric.peers[peer].may_send = 1'b0;
                fabric.local_loss_ok[peer]  = 1'b1;
            end
        end
        fabric.local_reset();
        cycles(length);
        rst_n = 1'b1;
        release_edge = fabric.now + 1;

        // Transmit waits for the sync pulse. The link-side register needs a
        // few link_clk edges to clear, so the check starts 24 cycles in.
        for (int cycle = 0; cycle < sync_delay; cycle++) begin
            cycles(1);
            if (cycle >= 24 && (serdes0_tx_data | serdes1_tx_data | serdes2_tx_data | serdes3_tx_data) != '0) begin
                fabric.fail($sformatf("SerDes transmit data %0d cycles after rst_n, before the sync pulse", cycle + 1));
            end
        end

        // The first access is offered before the pulse and must enter in the first host_clk cycle
        tag = u_host.post(OP_WRITE, REG_SOURCE_ID, 32'(LOCAL_ID));
        pulse_sync(phase);
        fork
            begin
                logic [1:0]  status;
                logic [31:0] data;
                u_host.collect(tag, status, data);
                if (status != 0 || data != 32'(LOCAL_ID)) begin
                    fabric.fail("SOURCE_ID write after reset answered wrongly");
                end
            end
        join
        if (u_host.first_ready < 0 || u_host.first_ready > sync_edge + 24) begin
            fabric.fail($sformatf("host_in_ready first high %0d cycles after sync_in",
                                  u_host.first_ready - sync_edge));
        end
        if (u_host.first_accept != u_host.first_ready + 2) begin
            fabric.fail($sformatf("first access accepted at %0d, host_in_ready first high at %0d, sync at %0d",
                                  u_host.first_accept, u_host.first_ready, sync_edge));
        end
    endtask

    task automatic dump_planes();
        logic [31:0] values [6];
        for (int plane = 0; plane < PLANES; plane++) begin
            for (int index = 0; index < 6; index++) begin
                read(REG_PLANE_STATUS | (16'(plane) << 8) | 16'(4 * index), values[index]);
            end
            $display("plane %0d: PLANE_STATUS 0x%0h TX_CELLS %0d RX_CELLS %0d RX_CRC_ERRORS %0d LOCK_LOSSES %0d HB_LATENCY %0d",
                     plane, values[0], values[1], values[2], values[3], values[4], values[5]);
        end
    endtask

    // Wait for every far end to acknowledge, then allow traffic with it
    task automatic await_peers(longint limit);
        logic [31:0] value;
        longint      start;
        start = fabric.now;
        forever begin
            read(REG_ACKED_PEERS, value);
            if (value == peer_mask()) begin
                break;
            end
            if ((value & ~peer_mask()) != 0) begin
                fabric.fail($sformatf("ACKED_PEERS 0x%08h names FIAs that never answered", value));
            end
            if (fabric.now - start > limit) begin
                dump_planes();
                fabric.fail($sformatf("ACKED_PEERS 0x%08h, expected 0x%08h", value, peer_mask()));
            end
            wait_ns(200);
        end
        zero_allowed(1'b0);
        begin
            int repeats;
            repeats = 0;
            for (int peer = 0; peer < PEERS; peer++) begin
                if (fabric.peers[peer] != null) begin
                    repeats += fabric.peers[peer].repeats_in_drain;
                end
            end
            $display("restart: %0d repeated requests reached far ends in their drain", repeats);
        end
        for (int peer = 0; peer < PEERS; peer++) begin
            fabric.local_loss_ok[peer] = 1'b0;
            if (fabric.peers[peer] != null && release_edge >= 0
                && (fabric.first_request_time[peer] < release_edge + RESTART_QUIET
                    || fabric.first_request_time[peer] > release_edge + RESTART_QUIET + 512 + 4 * WINDOW_EDGE)) begin
                fabric.fail($sformatf("first restart request toward FIA %0d left %0d ns after rst_n rose, expected %0d to %0d",
                                      peer, fabric.first_request_time[peer] - release_edge, RESTART_QUIET,
                                      RESTART_QUIET + 512 + 4 * WINDOW_EDGE));
            end
        end
        base_in      = u_host.data_in;
        base_out     = u_host.data_out;
        base_lost    = fabric.lost_toward_local;
        base_skipped = fabric.skipped_from_local;
        base_discarded = fabric.discarded_by_local;
        for (int plane = 0; plane < PLANES; plane++) begin
            crc_base[plane] = fabric.crc_errors_sent[plane];
        end
    endtask

    task automatic power_on();
        core_reset(40, 12, -1);
        await_peers(12000);
    endtask

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------
    task automatic traffic(int first_dest, int last_dest, int first_source, int last_source);
        for (int peer = 0; peer < PEERS; peer++) begin
            u_host.dest_on[peer]   = fabric.peers[peer] != null && peer >= first_dest && peer <= last_dest;
            fabric.source_on[peer] = fabric.peers[peer] != null && peer >= first_source && peer <= last_source
                                     && peer < TRACKED_SOURCES;
        end
        u_host.traffic = 1'b1;
        fabric.traffic = 1'b1;
    endtask

    task automatic measure(longint warm_up, longint window, bit enforce, bit ingress_on = 1'b1,
                           bit egress_on = 1'b1);
        real ingress;
        real egress;
        void'($value$plusargs("warm_up_ns=%d", warm_up));
        void'($value$plusargs("window_ns=%d", window));
        wait_ns(warm_up);
        u_host.measured_cycles = 0;
        u_host.measured_in     = 0;
        u_host.measured_out    = 0;
        u_host.measured_empty  = 0;
        u_host.measured_held   = 0;
        u_host.measuring       = 1'b1;
        fabric.starved_slots   = 0;
        fabric.offered_slots   = 0;
        fabric.far_end_cells     = 0;
        fabric.fabric_pair_cells = 0;
        for (int peer = 0; peer < PEERS; peer++) begin
            if (fabric.peers[peer] != null) begin
                fabric.peers[peer].round_trip_sum = 0;
                fabric.peers[peer].round_trip_max = 0;
                fabric.peers[peer].round_trips    = 0;
            end
        end
        wait_ns(window);
        u_host.measuring = 1'b0;
        $display("far ends: %0d cells offered, %0d slots with every source waiting for credit",
                 fabric.offered_slots, fabric.starved_slots);
        $display("pair-state cells: %0d from the far ends, %0d toward the local FIA (%0.2f Mcell/s)",
                 fabric.far_end_cells, fabric.fabric_pair_cells,
                 1000.0 * real'(fabric.fabric_pair_cells) / real'(window));
        begin
            longint sum;
            longint most;
            int     count;
            sum   = 0;
            most  = 0;
            count = 0;
            for (int peer = 0; peer < PEERS; peer++) begin
                if (fabric.peers[peer] != null) begin
                    sum   += fabric.peers[peer].round_trip_sum;
                    count += fabric.peers[peer].round_trips;
                    most   = fabric.peers[peer].round_trip_max > most ? fabric.peers[peer].round_trip_max : most;
                    fabric.peers[peer].round_trip_sum = 0;
                    fabric.peers[peer].round_trip_max = 0;
                    fabric.peers[peer].round_trips    = 0;
                end
            end
            $display("far-end credit round trip: mean %0d ns, longest %0d ns over %0d cells",
                     count > 0 ? sum / count : 0, most, count);
        end
        ingress = 100.0 * real'(u_host.measured_in) / real'(u_host.measured_cycles);
        egress  = 100.0 * real'(u_host.measured_out) / real'(u_host.measured_cycles);
        $display("measured over %0d host_clk cycles: %0d with nothing offered, %0d offered and not ready",
                 u_host.measured_cycles, u_host.measured_empty, u_host.measured_held);
        if (ingress_on) begin
            $display("FIGURE ingress_pct %0.2f", ingress);
        end
        if (egress_on) begin
            $display("FIGURE egress_pct %0.2f", egress);
        end
        if (enforce && ((ingress_on && ingress < 93.75) || (egress_on && egress < 93.75))) begin
            fabric.fail($sformatf("throughput under 93.75%%: ingress %0.2f egress %0.2f", ingress, egress));
        end
    endtask

    function automatic bit drained();
        for (int peer = 0; peer < PEERS; peer++) begin
            if (fabric.outstanding_of(peer) != 0) begin
                return 1'b0;
            end
        end
        return u_host.credits_home() && fabric.waiting_toward_local() == 0 && fabric.waiting_from_local() == 0;
    endfunction

    task automatic drain(longint limit);
        longint start;
        u_host.traffic = 1'b0;
        fabric.traffic = 1'b0;
        write(REG_PS_ROTATE_TIME, 32'd64);
        fabric.rotate_time = 64;
        start = fabric.now;
        while (!drained()) begin
            wait_ns(50);
            if (fabric.now - start > limit) begin
                string stuck;
                stuck = "";
                for (int peer = 0; peer < PEERS; peer++) begin
                    if (fabric.from_local[peer].size() != 0) begin
                        stuck = {stuck, $sformatf(" from_local[%0d]=%0d", peer, fabric.from_local[peer].size())};
                    end
                    if (u_host.credit[peer] != WINDOW) begin
                        stuck = {stuck, $sformatf(" credits[%0d]=%0d", peer, u_host.credit[peer])};
                    end
                    if (fabric.outstanding_of(peer) != 0) begin
                        stuck = {stuck, $sformatf(" far_end[%0d].outstanding=%0d", peer,
                                                  fabric.peers[peer].outstanding)};
                    end
                end
                fabric.fail($sformatf("traffic did not drain: toward_local %0d from_local %0d%s",
                                      fabric.waiting_toward_local(), fabric.waiting_from_local(), stuck));
            end
        end
        wait_ns(600);
    endtask

    // ------------------------------------------------------------------------
    // Counters against the scoreboards
    // ------------------------------------------------------------------------
    task automatic check_counters();
        logic [31:0] value;
        fabric.close_toward_local();
        expect_register(REG_CELLS_IN,  32'(u_host.data_in - base_in), "CELLS_IN");
        expect_register(REG_CELLS_OUT, 32'(u_host.data_out - base_out), "CELLS_OUT");
        expect_register(REG_CELLS_LOST, 32'(fabric.lost_toward_local - base_lost), "CELLS_LOST");
        expect_register(REG_CELLS_LATE, 32'(expect_late), "CELLS_LATE");
        expect_register(REG_CELLS_UNKNOWN, 32'(expect_unknown), "CELLS_UNKNOWN");
        for (int peer = 0; peer < PEERS; peer++) begin
            if (u_host.credit[peer] != WINDOW) begin
                fabric.fail($sformatf("%0d of %0d credits toward FIA %0d returned at the end of the run",
                                      u_host.credit[peer], WINDOW, peer));
            end
        end
        if (fabric.discarded_by_local != base_discarded) begin
            $display("%0d TM cells discarded in restart drain or hold", fabric.discarded_by_local - base_discarded);
        end
        expect_register(REG_CELLS_DISCARDED, 32'(expect_discarded + fabric.discarded_by_local - base_discarded),
                        "CELLS_DISCARDED");
        expect_register(REG_CELLS_FLUSHED, 32'(fabric.skipped_from_local - base_skipped - skip_adjust),
                        "CELLS_FLUSHED");
        expect_register(REG_BAD_TYPE, 32'(expect_bad_type), "BAD_TYPE");
        if (check_rejected) begin
            expect_range(REG_COUNTS_REJECTED, expect_rejected_min, expect_rejected_max, "COUNTS_REJECTED");
        end
        for (int plane = 0; plane < PLANES; plane++) begin
            logic [15:0] offset;
            offset = 16'(plane) << 8;
            expect_register(REG_PLANE_STATUS | offset, 32'd1, $sformatf("PLANE_STATUS of plane %0d", plane));
            if (check_crc_errors) begin
                expect_register(REG_RX_CRC_ERRORS | offset, 32'(fabric.crc_errors_sent[plane] - crc_base[plane]),
                                $sformatf("RX_CRC_ERRORS of plane %0d", plane));
            end
            expect_range(REG_LOCK_LOSSES | offset, expect_lock_losses_min[plane], expect_lock_losses_max[plane],
                         $sformatf("LOCK_LOSSES of plane %0d", plane));
            expect_range(REG_HB_LATENCY | offset, fabric.latency[plane] + fabric.stamp_offset[plane] - 4,
                         fabric.latency[plane] + fabric.stamp_offset[plane] + 64,
                         $sformatf("HB_LATENCY of plane %0d", plane));
        end
    endtask

    task automatic finish();
        if (fabric.deferred != "") begin
            fabric.fail(fabric.deferred);
        end
        if (fabric.failed) begin
            return;
        end
        if (!fabric.tx_latency_equal) begin
            fabric.fail($sformatf("transmit latency differs between planes: %0d %0d %0d %0d",
                                  fabric.tx_latency[0], fabric.tx_latency[1],
                                  fabric.tx_latency[2], fabric.tx_latency[3]));
        end
        if (fabric.failed) begin
            return;
        end
        $display("FIGURE cycles %0d", fabric.now);
        $display("BENCH PASS");
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Reference model against independent vectors
    // ------------------------------------------------------------------------
    task automatic check_vectors();
        int          file;
        int          kind;
        cell_t       value;
        logic [31:0] crc;
        int          index;
        logic [63:0] mask;
        string       line;
        int          checked;

        file = $fopen("tests/cases/crc_vectors.txt", "r");
        if (file == 0) begin
            fabric.fail("tests/cases/crc_vectors.txt not found");
        end
        void'($fgets(line, file));
        checked = 0;
        while ($fscanf(file, "%d %h %h\n", kind, value, crc) == 3) begin
            if (kind == 0 && cell_crc(value) != crc) begin
                fabric.fail($sformatf("CRC model gives 0x%08h, vector 0x%08h", cell_crc(value), crc));
            end
            if (kind == 1 && heartbeat_cell(value[47:0])[479:448] != crc) begin
                fabric.fail($sformatf("heartbeat CRC model gives 0x%08h, vector 0x%08h",
                                      heartbeat_cell(value[47:0])[479:448], crc));
            end
            checked++;
        end
        $fclose(file);

        file = $fopen("tests/cases/scrambler_vectors.txt", "r");
        if (file == 0) begin
            fabric.fail("tests/cases/scrambler_vectors.txt not found");
        end
        void'($fgets(line, file));
        while ($fscanf(file, "%d %h\n", index, mask) == 2) begin
            if (scramble(64'd0, index + 1) != mask) begin
                fabric.fail($sformatf("scrambler word %0d gives 0x%016h, vector 0x%016h",
                                      index, scramble(64'd0, index + 1), mask));
            end
            checked++;
        end
        $fclose(file);
        if (checked != 40 + 255) begin
            fabric.fail($sformatf("%0d check vectors read, expected %0d", checked, 40 + 255));
        end
    endtask

    // ------------------------------------------------------------------------
    // Deadline and spray shares
    // ------------------------------------------------------------------------
    // Cells 0 and 2 of a source are lost and cells 1 and 3 arrive. The head waits at cell 2 from the
    // release of cell 1, when cell 3 is already held, so the gap between the two releases is the
    // deadline plus a few cycles of skip and egress.
    localparam int DEADLINE_EARLY = 8;
    localparam int DEADLINE_LATE  = 24;

    task automatic deadline_probe(int source, string label);
        logic [31:0] value;
        longint      lowest;
        longint      highest;
        longint      expected;
        longint      measured;
        bit          sending [PEERS];
        lowest  = 65535;
        highest = 0;
        for (int plane = 0; plane < PLANES; plane++) begin
            read(REG_HB_LATENCY | (16'(plane) << 8), value);
            lowest  = value < lowest ? value : lowest;
            highest = value > highest ? value : highest;
        end
        read(REG_FILL_LIMIT, value);
        expected = highest - lowest + (longint'(value) * 1057) / 128;
        read(REG_DEADLINE_MARGIN, value);
        expected += value;

        // The probed source sends alone, so that no other head or release shares the measurement
        for (int peer = 0; peer < PEERS; peer++) begin
            sending[peer] = fabric.source_on[peer];
            fabric.source_on[peer] = peer == source;
        end
        fabric.probe_log.delete();
        fabric.probe_source         = source;
        fabric.hole_pattern[source] = 'b0101;
        wait_ns(3 * expected + 800);
        fabric.probe_source = -1;
        for (int peer = 0; peer < PEERS; peer++) begin
            fabric.source_on[peer] = sending[peer];
        end
        if (fabric.hole_pattern[source] != 0) begin
            fabric.fail($sformatf("%s: source %0d sent too few cells for the deadline probe", label, source));
        end
        measured = -1;
        for (int index = 0; index + 1 < fabric.probe_log.size(); index++) begin
            if (fabric.probe_log[index].passed == 1 && fabric.probe_log[index + 1].passed == 1
                && fabric.probe_log[index + 1].seq == fabric.probe_log[index].seq + 9'd2) begin
                measured = fabric.probe_log[index + 1].time_value - fabric.probe_log[index].time_value;
                break;
            end
        end
        $display("%s: deadline %0d ns from the planes' latencies, lost head skipped %0d ns after the release before it",
                 label, expected, measured);
        if (measured < 0) begin
            fabric.fail($sformatf("%s: the two lost cells of source %0d were not skipped in turn", label, source));
        end
        if (measured < expected - DEADLINE_EARLY || measured > expected + DEADLINE_LATE) begin
            fabric.fail($sformatf("%s: lost head of source %0d skipped after %0d ns, deadline %0d ns",
                                  label, source, measured, expected));
        end
    endtask

    // At 30 percent of the full rate no queue reaches its fill limit, so the weights alone set the shares
    task automatic spray_shares(bit equal, string label);
        longint count [PLANES];
        longint total;
        u_host.offer_percent = 30;
        wait_ns(400);
        for (int plane = 0; plane < PLANES; plane++) begin
            count[plane] = fabric.cells_seen[plane];
        end
        wait_ns(2400);
        u_host.offer_percent = 100;
        total = 0;
        for (int plane = 0; plane < PLANES; plane++) begin
            count[plane] = fabric.cells_seen[plane] - count[plane];
            total += count[plane];
        end
        $display("%s: cells per plane %0d %0d %0d %0d", label, count[0], count[1], count[2], count[3]);
        if (total < 200) begin
            fabric.fail($sformatf("%s: only %0d cells sent", label, total));
        end
        for (int plane = 0; plane < PLANES; plane++) begin
            if (equal && (4 * count[plane] < total - total / 8 - 12 || 4 * count[plane] > total + total / 8 + 12)) begin
                fabric.fail($sformatf("%s: plane %0d carried %0d of %0d cells with equal weights",
                                      label, plane, count[plane], total));
            end
            if (!equal && plane > 0 && count[plane] > count[plane - 1] + 4) begin
                fabric.fail($sformatf("%s: plane %0d carried %0d cells, the faster plane %0d only %0d",
                                      label, plane, count[plane], plane - 1, count[plane - 1]));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------
    // ------------------------------------------------------------------------
    // Closing of a run
    // ------------------------------------------------------------------------
    // Cells discarded with no usable plane or flushed by a plane reset keep their
    // numbers and the far ends skip them, so after such losses the closing counts
    // take the FIA's own figures for those two
    task automatic close_run(bit rejected_exact, bit with_losses = 1'b0);
        longint low;
        longint high;
        drain(20000);
        fabric.close_from_local();
        if (with_losses) begin
            logic [31:0] value;
            longint      flushed;
            read(REG_CELLS_FLUSHED, value);
            flushed = value;
            read(REG_CELLS_DISCARDED, value);
            if (longint'(value) < fabric.discarded_by_local - base_discarded) begin
                fabric.fail($sformatf("CELLS_DISCARDED %0d, the bench counted %0d discarded in restart windows",
                                      value, fabric.discarded_by_local - base_discarded));
            end
            expect_discarded = longint'(value) - (fabric.discarded_by_local - base_discarded);
            skip_adjust      = fabric.skipped_from_local - base_skipped - flushed;
        end
        if (rejected_exact) begin
            fabric.rejected_bounds(16, low, high);
            expect_rejected_min = low;
            expect_rejected_max = high;
            check_rejected      = 1'b1;
        end
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // workload: sustained two-way traffic
    // ------------------------------------------------------------------------
    task automatic run_workload();
        start_links(48, 56, 64, 72, 1'b0);
        fabric.add_peers(first_peer, last_peer);
        power_on();
        traffic(first_peer, last_peer, first_peer, last_peer);
        u_host.check_release = 1'b1;
        measure(1536, 3072, 1'b1);
        u_host.check_release = 1'b0;
        close_run(1'b1);
    endtask

    // ------------------------------------------------------------------------
    // one_way: credits ride only in pair-state messages
    // ------------------------------------------------------------------------
    task automatic run_one_way();
        start_links(48, 56, 64, 72, 1'b0);
        fabric.add_peers(first_peer, last_peer);
        power_on();

        // Egress from every tracked far end, ingress toward every untracked one
        traffic(TRACKED_SOURCES, last_peer, first_peer, TRACKED_SOURCES - 1);
        measure(1536, 3072, 1'b1);

        // Ingress toward every tracked far end
        traffic(first_peer, TRACKED_SOURCES - 1, 0, -1);
        measure(1536, 3072, 1'b1, 1'b1, 1'b0);
        close_run(1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Far-end restart of one peer while the others carry on
    // ------------------------------------------------------------------------
    task automatic far_end_restart(int peer, logic [16:0] number, bit lose_answer);
        int     owed;
        int     released;
        longint start;
        fabric.source_on[peer] = 1'b0;
        fabric.frozen[peer]    = 1'b1;
        wait_ns(400);
        u_host.dest_on[peer] = 1'b0;
        wait_ns(300);
        owed = WINDOW - u_host.credit[peer];
        if (owed == 0) begin
            fabric.fail($sformatf("reset_core: no credit outstanding toward the restarting FIA %0d", peer));
        end
        if (fabric.toward_local[peer].size() != 0) begin
            fabric.fail($sformatf("reset_core: restarting FIA %0d still has cells in flight", peer));
        end
        fabric.local_loss_ok[peer] = 1'b1;
        fabric.drop_answer[peer]   = int'(lose_answer);
        fabric.restart_peer(peer, number);
        fabric.frozen[peer] = 1'b0;

        // Requests every 400 ns, so repeats reach the local FIA inside its drain
        fabric.peers[peer].request_interval = 400;
        start = fabric.now;
        while (!(fabric.answers_seen[peer] > 0 && fabric.answer_number[peer] == number)) begin
            wait_ns(20);
            if (fabric.now - start > RESTART_QUIET + DRAIN_MAX + 2000) begin
                fabric.fail($sformatf("reset_core: the restart request of FIA %0d was never acknowledged", peer));
            end
        end
        if (fabric.peers[peer].first_request_at - start < RESTART_QUIET) begin
            fabric.fail($sformatf("reset_core: FIA %0d requested %0d ns after its reset",
                                  peer, fabric.peers[peer].first_request_at - start));
        end
        if (fabric.peers[peer].own_requests_sent < 3) begin
            fabric.fail($sformatf("reset_core: no repeated request of FIA %0d reached the drain", peer));
        end

        // A request repeated after the drain is answered at once. Acting on it again would take
        // another drain of at least 1,024 ns.
        if (lose_answer && fabric.answer_time[peer] - fabric.peers[peer].own_last_sent > DRAIN_MIN / 2) begin
            fabric.fail($sformatf("reset_core: FIA %0d repeated its request at %0d ns, answered at %0d ns (%s)",
                                  peer, fabric.peers[peer].own_last_sent, fabric.answer_time[peer],
                                  fabric.window_text(peer)));
        end
        fabric.peers[peer].request_interval = 0;
        wait_ns(100);
        if (u_host.credit[peer] != WINDOW) begin
            fabric.fail($sformatf("reset_core: %0d of %0d outstanding credits toward FIA %0d returned after its restart",
                                  u_host.credit[peer] - (WINDOW - owed), owed, peer));
        end

        // Traffic again from sequence 0. The planes' queues differ, so seq 1 may leave before seq 0.
        while (!fabric.peers[peer].started) begin
            wait_ns(20);
        end
        fabric.local_loss_ok[peer]   = 1'b0;
        fabric.lowest_seq_sent[peer] = 512;
        released                     = fabric.peers[peer].released;
        u_host.dest_on[peer]         = 1'b1;
        fabric.source_on[peer]       = peer < TRACKED_SOURCES;
        wait_ns(HOLD_MAX + 600);
        if (fabric.peers[peer].released == released) begin
            fabric.fail($sformatf("reset_core: nothing delivered to FIA %0d after its restart", peer));
        end
        if (fabric.lowest_seq_sent[peer] != 0) begin
            fabric.fail($sformatf("reset_core: lowest seq toward FIA %0d after its restart is %0d",
                                  peer, fabric.lowest_seq_sent[peer]));
        end
        $display("restart of FIA %0d: %s", peer, fabric.window_text(peer));
    endtask

    // ------------------------------------------------------------------------
    // reset_core: rst_n in mid-traffic, out-of-phase sync, far-end restarts
    // ------------------------------------------------------------------------
    task automatic run_reset_core();
        logic [16:0] number;
        start_links(48, 56, 64, 72, 1'b0);
        fabric.add_peers(first_peer, last_peer - 1);
        power_on();
        traffic(first_peer, last_peer, first_peer, last_peer);
        wait_ns(1200);

        // rst_n alone, with the sync pulse an odd number of cycles from the last one
        number = fabric.request_number[first_peer];
        begin
            longint previous_sync;
            previous_sync = sync_edge;
            core_reset(300, 113, 3);
            if ((sync_edge - previous_sync) % 2 == 0) begin
                fabric.fail("reset_core: sync pulse was not out of phase");
            end
        end
        for (int index = 0; index < PEERS; index++) begin
            fabric.toward_local[index].delete();
            fabric.count_notes[index].delete();
        end

        // No data cell has crossed the host links since rst_n
        expect_register(REG_CELLS_IN,  32'd0, "CELLS_IN after rst_n");
        expect_register(REG_CELLS_OUT, 32'd0, "CELLS_OUT after rst_n");
        await_peers(12000);
        if (fabric.request_number[first_peer] == number) begin
            fabric.fail($sformatf("restart number 0x%05h used again after rst_n", number));
        end
        traffic(first_peer, last_peer, first_peer, last_peer);
        wait_ns(800);

        // A destination that never acknowledged: cells discarded, credits back at once
        begin
            int dest;
            dest = last_peer;
            u_host.dest_on[dest] = 1'b1;
            u_host.budget[dest]  = 3;
            wait_ns(200);
            if (u_host.credit[dest] != WINDOW || u_host.budget[dest] != 0) begin
                fabric.fail($sformatf("cells toward unacknowledged FIA %0d: credits %0d, %0d still to send",
                                      dest, u_host.credit[dest], u_host.budget[dest]));
            end
            u_host.dest_on[dest] = 1'b0;
            fabric.from_local[dest].delete();
            expect_discarded += 3;
        end

        // Far-end restarts of a tracked and an untracked peer, the second with its first acknowledge lost
        far_end_restart(9, 17'h1A5C3, 1'b0);
        far_end_restart(20, 17'h0D1E5, 1'b1);
        close_run(1'b0);
    endtask

    // ------------------------------------------------------------------------
    // reset_rx: each receive reset alone in mid-traffic
    // ------------------------------------------------------------------------
    task automatic wait_locked(int plane, longint limit);
        logic [31:0] value;
        longint      start;
        start = fabric.now;
        forever begin
            read(REG_PLANE_STATUS | (16'(plane) << 8), value);
            if (value[0]) begin
                break;
            end
            if (fabric.now - start > limit) begin
                fabric.fail($sformatf("plane %0d did not lock again (PLANE_STATUS 0x%08h)", plane, value));
            end
            wait_ns(100);
        end
    endtask

    task automatic run_reset_rx();
        start_links(48, 56, 64, 72, 1'b0);
        fabric.add_peers(first_peer, last_peer);
        power_on();
        traffic(first_peer, last_peer, first_peer, last_peer);
        wait_ns(1000);
        for (int plane = 0; plane < PLANES; plane++) begin
            longint start;
            start = fabric.now;
            fabric.add_loss_window(plane, start - 64, start + 2500);
            case (plane)
                0: begin u_rx0.reset_pulse(); wait_ns(40); u_rx0.release_at_cell(); end
                1: begin u_rx1.reset_pulse(); wait_ns(40); u_rx1.release_at_cell(); end
                2: begin u_rx2.reset_pulse(); wait_ns(40); u_rx2.release_at_cell(); end
                default: begin u_rx3.reset_pulse(); wait_ns(40); u_rx3.release_at_cell(); end
            endcase

            // The third marker's heartbeat is the only good one for three frames
            while (relock_beat_at(plane) < 0 && fabric.now < start + 2000) begin
                wait_ns(10);
            end
            wait_ns(150);
            expect_range(REG_HB_LATENCY | (16'(plane) << 8), fabric.latency[plane] + RELOCK_STAMP_SHIFT - 4,
                         fabric.latency[plane] + RELOCK_STAMP_SHIFT + 64,
                         $sformatf("HB_LATENCY of plane %0d after the third marker of its relock", plane));
            wait_locked(plane, 2400);
            if (fabric.now > start + 2500) begin
                fabric.fail($sformatf("plane %0d relock took %0d ns", plane, fabric.now - start));
            end
            expect_lock_losses_max[plane] = 1;
            wait_ns(500);
            if (relock_cells(plane) == 0) begin
                fabric.fail($sformatf("plane %0d carried no data cell in the frame of the third marker", plane));
            end
        end
        close_run(1'b0);
    endtask

    // ------------------------------------------------------------------------
    // plane_reset: one plane, then all four, in mid-traffic
    // ------------------------------------------------------------------------
    // A cell lost in a plane reset is retired only when a later cell of the same pair passes it,
    // and its credit or window comes back only at a deadline. Traffic therefore stays on until
    // each peer has nothing older than the mark left, and losses are checked again from then on.
    function automatic bit behind(int peer, longint mark);
        foreach (fabric.from_local[peer][index]) begin
            if (fabric.from_local[peer][index].accepted < mark) begin
                return 1'b1;
            end
        end
        foreach (fabric.toward_local[peer][index]) begin
            if (fabric.toward_local[peer][index].arrival < mark && !fabric.toward_local[peer][index].doomed
                && !fabric.toward_local[peer][index].maybe_lost) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic await_recovery(longint limit);
        longint mark;
        string  stuck;
        mark = fabric.now;
        do begin
            wait_ns(50);
            stuck = "";
            for (int peer = 0; peer < PEERS; peer++) begin
                if (behind(peer, mark)) begin
                    stuck = {stuck, $sformatf(" %0d", peer)};
                end
                else begin
                    fabric.local_loss_ok[peer] = 1'b0;
                end
            end
            if (stuck != "" && fabric.now - mark > limit) begin
                fabric.fail($sformatf("cells from before the plane reset still waiting after %0d ns, peers%s",
                                      limit, stuck));
            end
        end while (stuck != "");
        $display("plane reset: every peer past its older cells %0d ns after the mark", fabric.now - mark);
    endtask

    // The plane under test and plane 0 are enabled, and a fill limit of one
    // cell keeps plane 0 full, so cells wait at the spray while the plane is
    // in reset and none is discarded. When the bit clears, the waiting cell is
    // picked for the plane in the first cycle after plane_rst falls at the
    // partition. That cell must leave on the plane and reach its far end.
    task automatic first_access(int plane);
        logic [31:0] discarded;
        int          seen;
        longint      start;
        for (int peer = 0; peer < PEERS; peer++) begin
            fabric.local_loss_ok[peer] = 1'b1;
        end
        fabric.tx_zero_allowed[plane] = 1'b1;
        plane_grace(plane, fabric.now + 6000);
        fabric.add_loss_window(plane, fabric.now - 64, fabric.now + 6000);
        expect_lock_losses_max[plane] += 2;
        write(REG_FILL_LIMIT, 32'd1);
        write(REG_PLANE_ENABLE, 32'(1 << plane) | 32'h1);
        read(REG_CELLS_DISCARDED, discarded);

        // In reset: zero words out, no cell that arrives is taken, and no
        // cell accepted from now on is lost
        write(REG_PLANE_RESET, 32'(1 << plane));
        fabric.no_loss_after    = fabric.now;
        tx_quiet_from[plane]    = fabric.now + 16;
        tx_quiet_to[plane]      = -1;
        fabric.dead_from[plane] = fabric.now + 16;
        fabric.dead_to[plane]   = -1;
        seen = fabric.cells_seen[plane];
        wait_ns(600);
        if (fabric.cells_seen[plane] != seen) begin
            fabric.fail($sformatf("plane %0d sent %0d cells in soft reset", plane, fabric.cells_seen[plane] - seen));
        end
        tx_quiet_to[plane]    = fabric.now;
        fabric.dead_to[plane] = fabric.now;

        // Clear in mid-traffic and follow the first cell on the plane
        fabric.watch(plane);
        write(REG_PLANE_RESET, 32'd0);
        start = fabric.now;
        while (!fabric.watched_released && fabric.now - start < 4000) begin
            wait_ns(20);
        end
        if (fabric.watched_sent_at < 0) begin
            fabric.fail($sformatf("no data cell on plane %0d after its reset", plane));
        end
        if (!fabric.watched_released) begin
            fabric.fail($sformatf("first data cell on plane %0d after its reset not delivered", plane));
        end
        $display("plane reset: first data cell on serdes%0d %0d ns after the clearing write was answered",
                 plane, fabric.watched_sent_at - start);
        fabric.watching = 1'b0;
        expect_register(REG_CELLS_DISCARDED, discarded, "CELLS_DISCARDED with a usable plane");
        write(REG_FILL_LIMIT, 32'd8);
        write(REG_PLANE_ENABLE, 32'hF);
        wait_locked(plane, 3000);
        wait_ns(1000);
        fabric.tx_zero_allowed[plane] = 1'b0;
        await_recovery(10000);
        fabric.no_loss_after = -1;
    endtask

    task automatic run_plane_reset();
        logic [31:0] value;
        int          seen;
        longint      flushed;
        start_links(48, 56, 64, 72, 1'b0);
        fabric.add_peers(first_peer, last_peer);
        power_on();
        check_crc_errors = 1'b0;
        traffic(first_peer, last_peer, first_peer, last_peer);
        wait_ns(1000);

        // Plane 2 alone
        for (int peer = 0; peer < PEERS; peer++) begin
            fabric.local_loss_ok[peer] = 1'b1;
        end
        fabric.tx_zero_allowed[2] = 1'b1;
        u_tx2.restart_checks(fabric.now + 4000);
        fabric.add_loss_window(2, fabric.now - 64, fabric.now + 4000);
        write(REG_PLANE_RESET, 32'h4);
        tx_quiet_from[2]    = fabric.now + 16;
        fabric.dead_from[2] = fabric.now + 16;
        expect_register(REG_PLANE_RESET, 32'h4, "PLANE_RESET");
        read(REG_PLANE_STATUS | 16'h0200, value);
        if (value[1] != 1'b1 || value[0] != 1'b0) begin
            fabric.fail($sformatf("PLANE_STATUS of plane 2 in soft reset reads 0x%08h", value));
        end
        seen = fabric.cells_seen[2];
        wait_ns(800);
        if (fabric.cells_seen[2] != seen || u_tx2.locked) begin
            fabric.fail("plane 2 kept sending in soft reset");
        end
        tx_quiet_to[2]    = fabric.now;
        fabric.dead_to[2] = fabric.now;
        write(REG_PLANE_RESET, 32'h0);
        wait_locked(2, 3000);
        expect_lock_losses_max[2] = 2;
        wait_ns(1000);
        if (!u_tx2.locked) begin
            fabric.fail("plane 2 transmit link did not come back after its soft reset");
        end
        fabric.tx_zero_allowed[2] = 1'b0;
        await_recovery(10000);

        // Plane 1 and its first access after the reset
        first_access(1);

        // All four: ingress keeps going, cells are discarded and counted
        for (int peer = 0; peer < PEERS; peer++) begin
            fabric.local_loss_ok[peer] = 1'b1;
        end
        zero_allowed(1'b1);
        tx_grace(fabric.now + 5000);
        for (int plane = 0; plane < PLANES; plane++) begin
            fabric.add_loss_window(plane, fabric.now - 64, fabric.now + 5000);
            expect_lock_losses_max[plane] += 2;
        end
        write(REG_PLANE_RESET, 32'hF);
        for (int plane = 0; plane < PLANES; plane++) begin
            tx_quiet_from[plane]    = fabric.now + 16;
            tx_quiet_to[plane]      = -1;
            fabric.dead_from[plane] = fabric.now + 16;
            fabric.dead_to[plane]   = -1;
        end
        u_host.measured_cycles = 0;
        u_host.measured_empty  = 0;
        u_host.measured_held   = 0;
        u_host.measuring       = 1'b1;
        wait_ns(400);
        u_host.measuring = 1'b0;
        if (u_host.measured_cycles - u_host.measured_empty < 100
            || u_host.measured_held > (u_host.measured_cycles - u_host.measured_empty) / 16 + 2) begin
            fabric.fail($sformatf("ingress stalled with every plane in reset: %0d cells offered, %0d held back",
                                  u_host.measured_cycles - u_host.measured_empty, u_host.measured_held));
        end
        expect_register(REG_PLANE_RESET, 32'hF, "PLANE_RESET");
        for (int plane = 0; plane < PLANES; plane++) begin
            tx_quiet_to[plane]    = fabric.now;
            fabric.dead_to[plane] = fabric.now;
        end
        write(REG_PLANE_RESET, 32'h0);
        for (int plane = 0; plane < PLANES; plane++) begin
            wait_locked(plane, 3000);
        end
        wait_ns(1000);
        zero_allowed(1'b0);
        await_recovery(10000);
        drain(20000);
        fabric.close_from_local();

        // Cells discarded with no usable plane keep their numbers, so the far ends skip them
        read(REG_CELLS_FLUSHED, value);
        flushed = value;
        read(REG_CELLS_DISCARDED, value);
        // Cells in a partition's two transmit buffers or on its link are lost with it, uncounted
        if (flushed + longint'(value) > fabric.missing_from_local
            || flushed + longint'(value) + 4 * 5 < fabric.missing_from_local) begin
            fabric.fail($sformatf("CELLS_FLUSHED %0d and CELLS_DISCARDED %0d, %0d TM cells never arrived",
                                  flushed, value, fabric.missing_from_local));
        end
        if (fabric.skipped_from_local - base_skipped < flushed + longint'(value)
            || fabric.skipped_from_local - base_skipped > fabric.missing_from_local) begin
            fabric.fail($sformatf("far ends skipped %0d cells, CELLS_FLUSHED %0d and CELLS_DISCARDED %0d, %0d never arrived",
                                  fabric.skipped_from_local - base_skipped, flushed, value,
                                  fabric.missing_from_local));
        end
        expect_discarded = value;
        skip_adjust      = fabric.skipped_from_local - base_skipped - flushed;
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // link_errors: CRC errors, lock loss and tail loss
    // ------------------------------------------------------------------------
    task automatic run_link_errors();
        logic [31:0] value;
        int          source;
        start_links(48, 56, 64, 72, 1'b0);
        fabric.add_peers(first_peer, last_peer);
        power_on();
        traffic(first_peer, last_peer, first_peer, last_peer);
        wait_ns(800);

        // Data, pair-state and heartbeat cells with bad CRCs
        for (int plane = 0; plane < PLANES; plane++) begin
            fabric.corrupt_data[plane] = 4;
        end
        fabric.corrupt_pair[1]      = 2;
        fabric.corrupt_pair[3]      = 1;
        fabric.corrupt_heartbeat[0] = 1;
        fabric.corrupt_heartbeat[2] = 2;
        wait_ns(1500);
        deadline_probe(7, "link_errors");

        // Tail loss: the last two cells of a burst never arrive
        source = 12;
        fabric.source_on[source] = 1'b0;
        wait_ns(400);
        fabric.burst_left[source]   = 6;
        fabric.tail_corrupt[source] = 2;
        fabric.source_on[source]    = 1'b1;
        wait_ns(2000);
        if (fabric.burst_left[source] != 0) begin
            fabric.fail("link_errors: the tail burst was not sent");
        end
        if (fabric.peers[source].outstanding != 0) begin
            fabric.fail($sformatf("link_errors: %0d credits still held after the tail loss",
                                  fabric.peers[source].outstanding));
        end
        fabric.burst_left[source]   = -1;
        fabric.tail_corrupt[source] = 0;

        // Lock loss on plane 2: four markers missing
        for (int plane = 0; plane < PLANES; plane++) begin
            read(REG_RX_CRC_ERRORS | (16'(plane) << 8), value);
            if (value != 32'(fabric.crc_errors_sent[plane] - crc_base[plane])) begin
                fabric.fail($sformatf("RX_CRC_ERRORS of plane %0d reads %0d, expected %0d", plane, value,
                                      fabric.crc_errors_sent[plane] - crc_base[plane]));
            end
        end
        fabric.add_loss_window(2, fabric.now - 64, fabric.now + 3500);
        fabric.corrupt_markers[2] = 4;
        wait_ns(1200);
        wait_locked(2, 3000);
        expect_lock_losses_min[2] = 1;
        expect_lock_losses_max[2] = 1;
        wait_ns(1000);
        write(REG_RX_CRC_ERRORS | 16'h0200, 32'd0);
        crc_base[2] = fabric.crc_errors_sent[2];
        close_run(1'b0);
    endtask

    // ------------------------------------------------------------------------
    // latency: unequal planes, nothing lost or late
    // ------------------------------------------------------------------------
    task automatic run_latency();
        start_links(100, 140, 180, 220, 1'b0);
        fabric.add_peers(first_peer, last_peer);
        power_on();
        traffic(first_peer, last_peer, first_peer, last_peer);
        measure(2000, 2000, 1'b0);
        deadline_probe(3, "latency");
        spray_shares(1'b0, "latency");

        // Plane 2's heartbeats show 160 ns more, a fast filter follows within ten of them
        write(REG_FILTER_SHIFT, 32'd1);
        fabric.stamp_offset[2] = 160;
        wait_ns(2600);
        deadline_probe(6, "latency after a step");
        close_run(1'b1);
    endtask

    // ------------------------------------------------------------------------
    // aligned: four planes in step on one bank
    // ------------------------------------------------------------------------
    task automatic run_aligned();
        start_links(80, 80, 80, 80, 1'b1);
        fabric.add_peers(first_peer, last_peer);
        fabric.aligned = 1'b1;
        power_on();
        traffic(first_peer, last_peer, first_peer, last_peer);
        u_host.check_release = 1'b1;
        measure(1500, 2500, 1'b1);
        u_host.check_release = 1'b0;
        spray_shares(1'b1, "aligned");
        close_run(1'b1);
    endtask

    // ------------------------------------------------------------------------
    // control: every register, unknown addresses, reserved ops, order
    // ------------------------------------------------------------------------
    task automatic expect_status(logic [1:0] op, logic [15:0] address, logic [31:0] write_data,
                                 logic [1:0] status_expected, bit data_checked);
        logic [1:0]  status;
        logic [31:0] data;
        u_host.access(op, address, write_data, status, data);
        if (status != status_expected || (data_checked && data != 0)) begin
            fabric.fail($sformatf("op %0d at 0x%04h answered status %0d data 0x%08h, expected status %0d",
                                  op, address, status, data, status_expected));
        end
    endtask

    task automatic write_read(logic [15:0] address, logic [31:0] value, logic [31:0] expected, string name);
        logic [1:0]  status;
        logic [31:0] data;
        u_host.access(OP_WRITE, address, value, status, data);
        if (status != 0 || (data != value && data != expected)) begin
            fabric.fail($sformatf("write of 0x%08h to %s answered status %0d data 0x%08h",
                                  value, name, status, data));
        end
        expect_register(address, expected, name);
    endtask

    task automatic run_control();
        logic [7:0]  tags [$];
        logic [31:0] value;
        longint      tx_low [PLANES];
        longint      rx_low [PLANES];
        start_links(48, 56, 64, 72, 1'b0);
        fabric.add_peers(first_peer, 19);
        core_reset(40, 12, -1);

        // Reset values
        expect_register(REG_ID,              32'h0F1A_0001, "ID");
        expect_register(REG_PLANE_ENABLE,    32'hF,   "PLANE_ENABLE");
        expect_register(REG_PLANE_RESET,     32'h0,   "PLANE_RESET");
        expect_register(REG_FILL_LIMIT,      32'd8,   "FILL_LIMIT");
        expect_register(REG_FILTER_SHIFT,    32'd3,   "FILTER_SHIFT");
        expect_register(REG_DEADLINE_MARGIN, 32'd64,  "DEADLINE_MARGIN");
        expect_register(REG_PS_IDLE_TIME,    32'd256, "PS_IDLE_TIME");
        expect_register(REG_PS_ROTATE_TIME,  32'd1024, "PS_ROTATE_TIME");
        for (logic [15:0] address = REG_CELLS_IN; address <= REG_BAD_TYPE; address += 4) begin
            expect_register(address, 32'd0, "counter after reset");
        end
        for (int plane = 0; plane < PLANES; plane++) begin
            expect_register(REG_RX_CRC_ERRORS | (16'(plane) << 8), 32'd0, "RX_CRC_ERRORS after reset");
            expect_register(REG_LOCK_LOSSES | (16'(plane) << 8), 32'd0, "LOCK_LOSSES after reset");
        end
        await_peers(12000);
        traffic(first_peer, 19, first_peer, 19);
        wait_ns(500);

        // Read-write registers during traffic, unused bits read zero
        write_read(REG_SOURCE_ID,       32'hFFFF_FFE5, 32'h5,  "SOURCE_ID");
        write_read(REG_PLANE_ENABLE,    32'hFFFF_FFF7, 32'h7,  "PLANE_ENABLE");
        write_read(REG_PLANE_ENABLE,    32'h0000_000F, 32'hF,  "PLANE_ENABLE");
        write_read(REG_FILL_LIMIT,      32'd12,        32'd12, "FILL_LIMIT");
        write_read(REG_FILL_LIMIT,      32'd64,        32'd64, "FILL_LIMIT");
        write_read(REG_FILL_LIMIT,      32'd8,         32'd8,  "FILL_LIMIT");
        write_read(REG_FILTER_SHIFT,    32'hFFFF_FFF5, 32'd5,  "FILTER_SHIFT");
        write_read(REG_FILTER_SHIFT,    32'd3,         32'd3,  "FILTER_SHIFT");
        write_read(REG_DEADLINE_MARGIN, 32'd100,       32'd100, "DEADLINE_MARGIN");
        write_read(REG_DEADLINE_MARGIN, 32'd64,        32'd64, "DEADLINE_MARGIN");
        write_read(REG_PS_IDLE_TIME,    32'd200,       32'd200, "PS_IDLE_TIME");
        write_read(REG_PS_IDLE_TIME,    32'd256,       32'd256, "PS_IDLE_TIME");
        write_read(REG_PS_ROTATE_TIME,  32'd128,       32'd128, "PS_ROTATE_TIME");
        write_read(REG_PS_ROTATE_TIME,  32'd64,        32'd64, "PS_ROTATE_TIME");
        write_read(REG_PLANE_RESET,     32'h0,         32'h0,  "PLANE_RESET");
        expect_register(REG_ID, 32'h0F1A_0001, "ID");
        expect_register(REG_ACKED_PEERS, peer_mask(), "ACKED_PEERS");
        for (int plane = 0; plane < PLANES; plane++) begin
            expect_register(REG_PLANE_STATUS | (16'(plane) << 8), 32'd1, "PLANE_STATUS");
        end

        // Unknown addresses and reserved operations
        expect_status(OP_READ,  16'h0028, 32'd0, 2'd1, 1'b1);
        expect_status(OP_READ,  16'h00FC, 32'd0, 2'd1, 1'b1);
        expect_status(OP_READ,  16'h0100, 32'd0, 2'd1, 1'b1);
        expect_status(OP_READ,  16'h1400, 32'd0, 2'd1, 1'b1);
        expect_status(OP_READ,  16'h2000, 32'd0, 2'd1, 1'b1);
        expect_status(OP_READ,  16'hFFFC, 32'd0, 2'd1, 1'b1);
        expect_status(OP_WRITE, 16'h0200, 32'h1234, 2'd1, 1'b0);
        expect_status(2'd3,     REG_SOURCE_ID, 32'h1F, 2'd2, 1'b1);
        expect_status(OP_NONE,  REG_SOURCE_ID, 32'h1F, 2'd0, 1'b1);
        expect_register(REG_SOURCE_ID, 32'(LOCAL_ID), "SOURCE_ID");

        // Answers come in request order, posted back to back
        for (int index = 0; index < 24; index++) begin
            case (index % 4)
                0: tags.push_back(u_host.post(OP_READ, REG_ID, 32'd0));
                1: tags.push_back(u_host.post(OP_READ, 16'(16'h1014 | (index % 16) << 8), 32'd0));
                2: tags.push_back(u_host.post(OP_WRITE, REG_FILTER_SHIFT, 32'd3));
                default: tags.push_back(u_host.post(OP_READ, 16'h0030, 32'd0));
            endcase
        end
        foreach (tags[index]) begin
            logic [1:0]  status;
            logic [31:0] data;
            u_host.collect(tags[index], status, data);
            case (index % 4)
                0: if (status != 0 || data != 32'h0F1A_0001) fabric.fail("pipelined ID read");
                1: if (status != ((index % 16) < 4 ? 2'd0 : 2'd1)) fabric.fail("pipelined plane read status");
                2: if (status != 0 || data != 3) fabric.fail("pipelined write");
                default: if (status != 1 || data != 0) fabric.fail("pipelined unknown read");
            endcase
        end

        // Reserved cell types are counted and never answered
        for (logic [2:0] kind = 3'd5; kind != 3'd0; kind++) begin
            cell_t cell_data;
            cell_data = {16{$urandom()}};
            cell_data[63:61] = kind;
            u_host.raw_cells.push_back(cell_data);
        end
        expect_bad_type = 3;
        wait_ns(300);
        expect_register(REG_BAD_TYPE, 32'd3, "BAD_TYPE");

        // A lost cell, a duplicate, a cell from an untracked source, cells toward a destination
        // without a far end and a count beyond the outstanding
        if (fabric.last_released[3] == '0) begin
            fabric.fail("control: nothing released from source 3 to repeat");
        end
        fabric.corrupt_data[1] = 1;
        fabric.inject(0, fabric.last_released[3], fabric.now, 1'b0);
        fabric.inject(2, data_cell(LOCAL_ID, 5'd17, 9'd0, fabric.peers[17].release_count, 2'd0, {14{$urandom()}}),
                      fabric.now, 1'b0);
        expect_late++;
        expect_unknown++;
        u_host.dest_on[25] = 1'b1;
        u_host.budget[25]  = 2;
        for (int attempt = 0; attempt < 4; attempt++) begin
            message_t messages [$];
            messages.push_back(count_message(5'd14, fabric.peers[14].release_count + 8'd40, fabric.peers[14].next_seq));
            fabric.inject(3, pair_state_cell(5'd14, messages), fabric.now, 1'b0);
            wait_ns(400);
            read(REG_COUNTS_REJECTED, value);
            if (value != 0) begin
                break;
            end
        end
        u_host.dest_on[25] = 1'b0;
        fabric.from_local[25].delete();
        expect_discarded += 2;

        // Counters against the bench
        drain(20000);
        fabric.close_from_local();
        check_counters();

        // A write clears its own counter and no other, and a write to a free address none
        begin
            logic [31:0] earlier [9];
            for (int index = 0; index < 9; index++) begin
                read(REG_CELLS_IN + 16'(4 * index), earlier[index]);
                if (earlier[index] == 0 && REG_CELLS_IN + 16'(4 * index) != REG_CELLS_FLUSHED) begin
                    fabric.fail($sformatf("control: counter at 0x%04h is zero before the clears",
                                          REG_CELLS_IN + 16'(4 * index)));
                end
            end
            for (logic [15:0] address = REG_BAD_TYPE + 4; address < 16'h0080; address += 4) begin
                expect_status(OP_WRITE, address, 32'hFFFF_FFFF, 2'd1, 1'b0);
            end
            for (int index = 0; index < 9; index++) begin
                expect_register(REG_CELLS_IN + 16'(4 * index), earlier[index], "counter after writes to free addresses");
            end
            for (int cleared = 0; cleared < 9; cleared++) begin
                write(REG_CELLS_IN + 16'(4 * cleared), 32'hFFFF_FFFF);
                for (int index = 0; index < 9; index++) begin
                    expect_register(REG_CELLS_IN + 16'(4 * index), index <= cleared ? 32'd0 : earlier[index],
                                    $sformatf("counter after a write to 0x%04h", REG_CELLS_IN + 16'(4 * cleared)));
                end
            end
        end
        for (int plane = 0; plane < PLANES; plane++) begin
            logic [15:0] offset;
            offset = 16'(plane) << 8;
            write(REG_TX_CELLS | offset, 32'd0);
            tx_low[plane] = fabric.cells_seen[plane];
            write(REG_RX_CELLS | offset, 32'd0);
            rx_low[plane] = fabric.good_cells_arrived[plane];
            write(REG_RX_CRC_ERRORS | offset, 32'd7);
            write(REG_LOCK_LOSSES | offset, 32'd7);
            expect_register(REG_RX_CRC_ERRORS | offset, 32'd0, "RX_CRC_ERRORS after a write");
            expect_register(REG_LOCK_LOSSES | offset, 32'd0, "LOCK_LOSSES after a write");
        end
        base_in      = u_host.data_in;
        base_out     = u_host.data_out;
        base_lost    = fabric.lost_toward_local;
        base_skipped = fabric.skipped_from_local;
        base_discarded = fabric.discarded_by_local;
        expect_bad_type  = 0;
        expect_late      = 0;
        expect_unknown   = 0;
        expect_discarded = 0;
        for (int plane = 0; plane < PLANES; plane++) begin
            crc_base[plane] = fabric.crc_errors_sent[plane];
        end

        // Transmit and receive counts over a stretch of traffic
        traffic(first_peer, 19, first_peer, 19);
        wait_ns(1500);
        drain(20000);
        fabric.close_from_local();
        for (int plane = 0; plane < PLANES; plane++) begin
            logic [15:0] offset;
            longint      sent;
            longint      arrived;
            offset  = 16'(plane) << 8;
            sent    = fabric.cells_seen[plane] - tx_low[plane];
            read(REG_TX_CELLS | offset, value);
            if (longint'(value) < sent - 2 || longint'(value) > fabric.cells_seen[plane] - tx_low[plane] + 4) begin
                fabric.fail($sformatf("TX_CELLS of plane %0d reads %0d, %0d seen since the clear", plane, value, sent));
            end
            arrived = fabric.good_cells_arrived[plane] - rx_low[plane];
            read(REG_RX_CELLS | offset, value);
            if (longint'(value) < arrived - 4 || longint'(value) > arrived + 2) begin
                fabric.fail($sformatf("RX_CELLS of plane %0d reads %0d, %0d good cells arrived since the clear",
                                      plane, value, arrived));
            end
        end
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // protocol: deadline race, bad-CRC copies, stale counts, lost restarts
    // ------------------------------------------------------------------------
    task automatic run_protocol();
        int          source;
        int          dest;
        int          peer;
        logic [7:0]  base_count;
        int          requests_before;
        int          lost_before;
        message_t    messages [$];
        start_links(100, 102, 104, 106, 1'b0);
        fabric.add_peers(first_peer, last_peer);

        // The first restart request toward peer 9 is lost and must be repeated
        fabric.drop_request[9] = 1;
        power_on();
        if (fabric.drop_request[9] != 0 || fabric.requests_seen[9] == 0
            || fabric.request_number[9] != fabric.dropped_number[9]) begin
            fabric.fail("protocol: the lost restart request was not repeated with its number");
        end
        if (fabric.repeat_time[9] - fabric.dropped_time[9] > 1024 + 200) begin
            fabric.fail($sformatf("protocol: restart request repeated after %0d ns",
                                  fabric.repeat_time[9] - fabric.dropped_time[9]));
        end

        // A cell held back to about its head's deadline
        source = 12;
        traffic(0, -1, source, source);
        wait_ns(600);
        for (int trial = 0; trial < 36; trial++) begin
            fabric.hold_plane[source] = trial % PLANES;
            fabric.hold_next[source]  = 96 + 8 * (trial / PLANES);
            wait_ns(300);
        end

        // A hold that found the source's window spent stays armed and
        // would catch a later cell after the count is taken.
        fabric.hold_next[source] = -1;
        fabric.source_on[source] = 1'b0;
        wait_ns(800);
        expect_late = fabric.late_toward_local;
        $display("deadline race: %0d of 36 held cells skipped and dropped as late", expect_late);

        // A bad-CRC cell carrying a good cell's sequence number, before and after it
        source = 13;
        for (int order = 0; order < 2; order++) begin
            cell_t good;
            cell_t bad;
            while (!fabric.peers[source].can_send(fabric.now)) begin
                wait_ns(10);
            end
            good = fabric.peers[source].next_data(fabric.now, 2'd1, {14{$urandom()}});
            bad  = good;
            bad[200 +: 32] = ~bad[200 +: 32];
            fabric.inject(1, bad, fabric.now + (order == 0 ? 0 : 40), 1'b1);
            fabric.inject_data(0, source, good, fabric.now + (order == 0 ? 40 : 0), 1'b0);
            wait_ns(400);
        end

        // A stale count on a slow plane, or a count ahead of the cells sent, is rejected and gives no credit
        dest = 14;
        traffic(0, -1, 0, -1);
        wait_ns(800);
        write(REG_COUNTS_REJECTED, 32'd0);
        fabric.peers[dest].quiet = 1'b1;
        wait_ns(400);
        for (int variant = 0; variant < 3; variant++) begin
            int credits_before;
            credits_before = u_host.credit[dest];
            base_count = fabric.peers[dest].release_count;
            u_host.dest_on[dest] = 1'b1;
            u_host.budget[dest]  = 8;
            u_host.traffic       = 1'b1;
            wait_ns(600);
            u_host.traffic = 1'b0;
            if (fabric.peers[dest].release_count != base_count + 8) begin
                fabric.fail("protocol: the far end did not release the eight cells");
            end
            if (u_host.credit[dest] != credits_before - 8) begin
                fabric.fail("protocol: credits came back without a count");
            end
            messages.delete();
            messages.push_back(count_message(5'(dest), base_count + 8'd8, fabric.peers[dest].next_seq));
            fabric.inject(0, pair_state_cell(5'(dest), messages), fabric.now, 1'b0);
            if (variant != 1) begin
                messages.delete();
                messages.push_back(count_message(5'(dest), base_count + (variant == 0 ? 8'd4 : 8'd11),
                                                 fabric.peers[dest].next_seq));
                fabric.inject(3, pair_state_cell(5'(dest), messages), fabric.now + 40, 1'b0);
            end
            else begin
                cell_t stale;
                stale = data_cell(LOCAL_ID, 5'(dest), fabric.peers[dest].next_seq, base_count + 4, 2'd2,
                                  {14{$urandom()}});
                fabric.peers[dest].next_seq++;
                fabric.peers[dest].outstanding++;
                fabric.inject_data(3, dest, stale, fabric.now + 40, 1'b0);
            end
            wait_ns(500);
            if (u_host.credit[dest] != credits_before) begin
                fabric.fail($sformatf("protocol: stale count left credits at %0d, expected %0d",
                                      u_host.credit[dest], credits_before));
            end
            expect_register(REG_COUNTS_REJECTED, 32'(variant + 1), "COUNTS_REJECTED");
        end
        fabric.peers[dest].quiet = 1'b0;
        u_host.budget[dest] = -1;

        // Untracked source: its counts are taken, its cells and next sequence numbers dropped
        source = 20;
        fabric.peers[source].quiet = 1'b1;
        u_host.dest_on[source] = 1'b1;
        u_host.budget[source]  = 4;
        u_host.traffic         = 1'b1;
        wait_ns(600);
        u_host.traffic = 1'b0;
        if (fabric.peers[source].release_count != 8'd4) begin
            fabric.fail("protocol: untracked FIA 20 did not release the four cells");
        end
        if (u_host.credit[source] != WINDOW - 4) begin
            fabric.fail("protocol: credits toward untracked FIA 20 came back without a count");
        end

        // Three counts of one peer in one cell are applied in turn, the last one rejected. A next
        // sequence number two ahead of source 4 would skip its heads if taken for it.
        messages.delete();
        messages.push_back(count_message(5'(source), fabric.peers[source].release_count - 8'd2,
                                         fabric.peers[source - TRACKED_SOURCES].next_seq + 9'd2));
        messages.push_back(count_message(5'(source), fabric.peers[source].release_count,
                                         fabric.peers[source - TRACKED_SOURCES].next_seq + 9'd2));
        messages.push_back(count_message(5'(source), fabric.peers[source].release_count + 8'd3,
                                         fabric.peers[source - TRACKED_SOURCES].next_seq + 9'd2));
        fabric.inject(3, pair_state_cell(5'(source), messages), fabric.now, 1'b0);
        wait_ns(400);
        if (u_host.credit[source] != WINDOW) begin
            fabric.fail($sformatf("protocol: %0d credits toward untracked FIA 20 after its count, expected %0d",
                                  u_host.credit[source], WINDOW));
        end
        expect_register(REG_COUNTS_REJECTED, 32'd4, "COUNTS_REJECTED after counts from an untracked source");

        // Data cells from it carry the count already taken, so whether their headers are read or not,
        // no credit moves
        for (int index = 0; index < 3; index++) begin
            fabric.inject(index, data_cell(LOCAL_ID, 5'(source), 9'(index), fabric.peers[source].release_count,
                                           2'd0, {14{$urandom()}}),
                          fabric.now + 8 * index, 1'b0);
        end
        expect_unknown += 3;
        wait_ns(600);
        if (u_host.credit[source] != WINDOW) begin
            fabric.fail($sformatf("protocol: %0d credits toward untracked FIA 20 after its data cells",
                                  u_host.credit[source]));
        end
        expect_register(REG_COUNTS_REJECTED, 32'd4, "COUNTS_REJECTED after data cells from an untracked source");
        fabric.peers[source].quiet = 1'b0;
        u_host.budget[source]  = -1;
        u_host.dest_on[source] = 1'b0;
        expect_register(REG_CELLS_UNKNOWN, 32'(expect_unknown), "CELLS_UNKNOWN after cells from an untracked source");

        // A lost acknowledge: the far end repeats its request, the FIA acts once
        peer = 10;
        traffic(0, -1, 0, -1);
        wait_ns(600);
        fabric.drop_answer[peer]   = 1;
        fabric.local_loss_ok[peer] = 1'b1;
        requests_before      = fabric.peers[peer].own_requests_sent;
        lost_before = fabric.peers[peer].lost;
        fabric.restart_peer(peer, 17'h0B00D);
        while (fabric.drop_answer[peer] != 0) begin
            wait_ns(10);
        end
        u_host.dest_on[peer] = 1'b1;
        u_host.budget[peer]  = 3;
        u_host.traffic       = 1'b1;
        while (!fabric.peers[peer].started) begin
            wait_ns(10);
        end
        if (fabric.peers[peer].own_requests_sent - requests_before < 2) begin
            fabric.fail("protocol: far-end request was not repeated after the lost acknowledge");
        end
        wait_ns(1500);
        u_host.budget[peer] = -1;
        traffic(first_peer, last_peer, first_peer, last_peer);
        wait_ns(1500);
        drain(20000);
        skip_adjust = fabric.peers[peer].lost - lost_before;
        close_run(1'b0);
    endtask

    // ------------------------------------------------------------------------
    // tx_latency: equal transmit latency, divider realignment
    // ------------------------------------------------------------------------
    task automatic run_tx_latency();
        longint phase [PLANES];
        longint stretch [PLANES];
        start_links(48, 56, 64, 72, 1'b0);
        fabric.add_peers(first_peer, 15);
        power_on();
        traffic(first_peer, 15, first_peer, 15);
        wait_ns(1500);
        for (int shift = 1; shift < 4; shift++) begin
            longint reference;
            longint previous_sync;
            if (!fabric.tx_latency_equal || !fabric.tx_latency_valid[0]) begin
                fabric.fail("tx_latency: transmit latency unequal or unmeasured");
            end
            $display("FIGURE tx_latency_ns %0d", fabric.tx_latency[0]);
            reference = fabric.tx_latency[0];

            // Quiet the host links, then pulse sync out of phase
            drain(20000);
            previous_sync = sync_edge;
            pulse_sync(shift);
            wait_ns(2000);
            for (int plane = 0; plane < PLANES; plane++) begin
                longint stretch_time;
                int     stretches;
                phase[plane] = (plane_rises(plane) - sync_edge) % 4;
                if (phase[plane] != phase[0]) begin
                    fabric.fail($sformatf("serdes%0d_tx_clk phase %0d after sync, plane 0 phase %0d",
                                          plane, phase[plane], phase[0]));
                end

                // One stretched link cycle per plane, all on one edge, within the window
                stretches = plane_stretches(plane, stretch_time);
                if (stretches != 1) begin
                    fabric.fail($sformatf("serdes%0d_tx_clk stretched %0d times after a sync pulse %0d cycles out of phase",
                                          plane, stretches, shift));
                end
                stretch[plane] = stretch_time;
                if (stretch[plane] != stretch[0]) begin
                    fabric.fail($sformatf("serdes%0d_tx_clk realigned at %0d ns, serdes0_tx_clk at %0d ns",
                                          plane, stretch[plane], stretch[0]));
                end
            end
            $display("FIGURE realign_cycles %0d", stretch[0] - sync_edge);
            if (!fabric.tx_latency_equal || fabric.tx_latency[0] != reference) begin
                fabric.fail($sformatf("tx_latency: %0d ns after sync, %0d before", fabric.tx_latency[0], reference));
            end
            traffic(first_peer, 15, first_peer, 15);
            wait_ns(800);
        end
        close_run(1'b1);
    endtask

    // ------------------------------------------------------------------------
    // pair_state: idle and rotation messages of the local FIA
    // ------------------------------------------------------------------------
    // A pair-state cell with no restart message leaves 256 cycles after its
    // first message is placed, and a peer waits up to 32 cycles for its visit.
    // Data and pair-state cells take nearly the same path from the top to the
    // link, so link times are compared with PATH_SLACK cycles to spare.
    localparam int LOCAL_GATHER = 256;
    localparam int VISIT_CYCLES = 32;
    localparam int PATH_SLACK   = 24;

    // A few data cells toward one peer, then nothing: one count message must
    // follow, between PS_IDLE_TIME and five quarters of it after the last
    // data cell left, carrying the new next sequence number.
    task automatic send_cells(int peer, int cells, longint span, output longint sent_at);
        longint start;
        start = fabric.now;
        u_host.dest_on[peer] = 1'b1;
        u_host.budget[peer]  = cells;
        u_host.traffic       = 1'b1;
        wait_ns(span);
        u_host.traffic       = 1'b0;
        u_host.dest_on[peer] = 1'b0;
        u_host.budget[peer]  = -1;
        sent_at = fabric.last_sent_time[peer];
        if (sent_at < start) begin
            fabric.fail($sformatf("pair_state: the %0d data cells toward FIA %0d did not leave (last at %0d ns)",
                                  cells, peer, sent_at));
        end
    endtask

    function automatic longint check_idle(int peer, longint sent_at, int idle_time);
        longint   placed;
        int       found;
        int       chosen;
        message_t message;
        found  = 0;
        chosen = -1;
        foreach (fabric.local_messages[index]) begin
            if (fabric.local_messages[index].peer == peer && !fabric.local_messages[index].message[1]
                && !fabric.local_messages[index].message[2] && fabric.local_messages[index].time_value > sent_at) begin
                chosen = index;
                found++;
            end
        end
        if (found != 1) begin
            fabric.fail($sformatf("pair_state: %0d count messages toward FIA %0d after its last data cell, expected 1",
                                  found, peer));
            return 0;
        end
        message = fabric.local_messages[chosen].message;
        if (!fabric.local_messages[chosen].oldest || fabric.local_messages[chosen].restart_cell) begin
            fabric.fail($sformatf("pair_state: the idle message toward FIA %0d shared its cell, so its time is not known",
                                  peer));
        end
        if (message[24:16] != fabric.last_sent_seq[peer] + 9'd1 || message[15:8] != 8'd0) begin
            fabric.fail($sformatf("pair_state: idle message 0x%07h toward FIA %0d, next sequence number %0d expected",
                                  message, peer, fabric.last_sent_seq[peer] + 9'd1));
        end
        placed = fabric.local_messages[chosen].time_value - LOCAL_GATHER - sent_at;
        if (placed < idle_time - PATH_SLACK || placed > idle_time * 5 / 4 + VISIT_CYCLES + PATH_SLACK) begin
            fabric.fail($sformatf("pair_state: idle message toward FIA %0d placed %0d ns after its last data cell, expected %0d to %0d",
                                  peer, placed, idle_time, idle_time * 5 / 4 + VISIT_CYCLES));
        end
        return placed;
    endfunction

    task automatic idle_message(int peer, int idle_time, int cells);
        longint sent_at;
        write(REG_PS_IDLE_TIME, 32'(idle_time));
        fabric.local_messages.delete();
        send_cells(peer, cells, 200, sent_at);
        wait_ns(sent_at + idle_time * 5 / 4 + VISIT_CYCLES + LOCAL_GATHER + 400 - fabric.now);
        $display("pair_state: idle message toward FIA %0d placed about %0d ns after its last data cell, PS_IDLE_TIME %0d",
                 peer, check_idle(peer, sent_at, idle_time), idle_time);
    endtask

    // Every far end in turn, one data cell each, spaced so that each idle
    // message leaves in a cell of its own
    task automatic idle_sweep(int idle_time, int spacing);
        longint sent_at [PEERS];
        longint placed;
        longint lowest;
        longint highest;
        write(REG_PS_IDLE_TIME, 32'(idle_time));
        fabric.local_messages.delete();
        for (int peer = 0; peer < PEERS; peer++) begin
            if (fabric.peers[peer] != null) begin
                send_cells(peer, 1, spacing, sent_at[peer]);
            end
        end
        wait_ns(idle_time * 5 / 4 + VISIT_CYCLES + LOCAL_GATHER + 400);
        lowest  = -1;
        highest = -1;
        for (int peer = 0; peer < PEERS; peer++) begin
            if (fabric.peers[peer] != null) begin
                placed  = check_idle(peer, sent_at[peer], idle_time);
                lowest  = (lowest < 0 || placed < lowest) ? placed : lowest;
                highest = placed > highest ? placed : highest;
            end
        end
        $display("pair_state: idle messages toward every far end placed %0d to %0d ns after the data cell, PS_IDLE_TIME %0d",
                 lowest, highest, idle_time);
    endtask

    // With nothing owed and no data, every peer that has answered gets one
    // count message in each rotation of 32 turns, and the turns follow the
    // peer numbers. The request to the bench's own number, which no far end
    // answers, repeats at every turn, so every cell leaves within 32 cycles of
    // its first message.
    task automatic rotation(int rotate_time);
        longint previous [PEERS];
        int     count [PEERS];
        int     last_peer_seen;
        longint start;
        write(REG_PS_ROTATE_TIME, 32'(rotate_time));
        start = fabric.now + rotate_time;
        fabric.local_messages.delete();
        wait_ns(2 * PEERS * rotate_time + rotate_time + 200);
        for (int peer = 0; peer < PEERS; peer++) begin
            previous[peer] = -1;
            count[peer]    = 0;
        end
        last_peer_seen = -1;
        foreach (fabric.local_messages[index]) begin
            message_t message;
            int       peer;
            longint   time_value;
            int       expected_peer;
            message    = fabric.local_messages[index].message;
            peer       = fabric.local_messages[index].peer;
            time_value = fabric.local_messages[index].time_value;
            if (message[1] || message[2] || time_value < start) begin
                continue;
            end
            if (message[15:8] != 8'd0
                || message[24:16] != (fabric.last_sent_time[peer] < 0 ? 9'd0 : fabric.last_sent_seq[peer] + 9'd1)) begin
                fabric.fail($sformatf("pair_state: rotation message 0x%07h toward FIA %0d", message, peer));
            end
            if (previous[peer] >= 0
                && (time_value - previous[peer] < PEERS * rotate_time - 2 * VISIT_CYCLES - PATH_SLACK
                    || time_value - previous[peer] > PEERS * rotate_time + 2 * VISIT_CYCLES + PATH_SLACK)) begin
                fabric.fail($sformatf("pair_state: rotation messages toward FIA %0d %0d ns apart, PS_ROTATE_TIME %0d",
                                      peer, time_value - previous[peer], rotate_time));
            end
            if (last_peer_seen >= 0) begin
                expected_peer = (last_peer_seen + 1) % PEERS;
                while (fabric.peers[expected_peer] == null) begin
                    expected_peer = (expected_peer + 1) % PEERS;
                end
                if (peer != expected_peer) begin
                    fabric.fail($sformatf("pair_state: rotation message toward FIA %0d after FIA %0d, expected FIA %0d",
                                          peer, last_peer_seen, expected_peer));
                end
            end
            previous[peer] = time_value;
            count[peer]++;
            last_peer_seen = peer;
        end
        for (int peer = 0; peer < PEERS; peer++) begin
            if (fabric.peers[peer] != null && (count[peer] < 2 || count[peer] > 3)) begin
                fabric.fail($sformatf("pair_state: %0d rotation messages toward FIA %0d in two rotations of %0d ns",
                                      count[peer], peer, PEERS * rotate_time));
            end
        end
        $display("pair_state: rotation of %0d ns a turn, %0d messages to FIA 0", rotate_time, count[0]);
    endtask

    task automatic run_pair_state();
        start_links(48, 56, 64, 72, 1'b0);
        fabric.add_peers(first_peer, last_peer);
        power_on();
        fabric.log_messages = 1'b1;

        // The local FIA's own drains and holds toward the far ends end first
        for (int peer = 0; peer < PEERS; peer++) begin
            while (fabric.peers[peer] != null && fabric.window_state(peer, fabric.now) != WINDOW_OPEN) begin
                wait_ns(50);
            end
        end

        // Rotation held off while idle messages are timed
        write(REG_PS_ROTATE_TIME, 32'd65535);
        idle_message(3, 1024, 3);
        idle_message(12, 1024, 2);
        idle_message(20, 1024, 4);
        idle_message(27, 700, 1);
        idle_sweep(256, 400);

        rotation(100);
        write(REG_PS_ROTATE_TIME, 32'd1024);
        fabric.log_messages = 1'b0;
        close_run(1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Runs that may follow another run in the same simulation
    // ------------------------------------------------------------------------
    // A run named after another in +test continues from that run's end, where
    // traffic has drained and the counters have been checked. Counters are
    // cleared and the registers set back to their reset values.
    task automatic rejoin();
        for (logic [15:0] address = REG_CELLS_IN; address <= REG_BAD_TYPE; address += 4) begin
            write(address, 32'hFFFF_FFFF);
        end
        for (int plane = 0; plane < PLANES; plane++) begin
            write(REG_RX_CRC_ERRORS | (16'(plane) << 8), 32'd0);
            crc_base[plane] = fabric.crc_errors_sent[plane];
        end
        write(REG_PLANE_ENABLE,    32'hF);
        write(REG_FILL_LIMIT,      32'd8);
        write(REG_FILTER_SHIFT,    32'd3);
        write(REG_DEADLINE_MARGIN, 32'd64);
        write(REG_PS_IDLE_TIME,    32'd256);
        write(REG_PS_ROTATE_TIME,  32'd1024);
        fabric.idle_time    = 256;
        fabric.rotate_time  = 1024;
        fabric.log_messages = 1'b0;
        for (int peer = 0; peer < PEERS; peer++) begin
            fabric.local_loss_ok[peer] = 1'b0;
        end
        base_in             = u_host.data_in;
        base_out            = u_host.data_out;
        base_lost           = fabric.lost_toward_local;
        base_skipped        = fabric.skipped_from_local;
        base_discarded      = fabric.discarded_by_local;
        expect_late         = 0;
        expect_unknown      = 0;
        expect_discarded    = 0;
        expect_bad_type     = 0;
        skip_adjust         = 0;
        check_rejected      = 1'b0;
    endtask

    function automatic void start_traffic_to(int peer, bit on);
        u_host.dest_on[peer] = on;
        u_host.budget[peer]  = -1;
    endfunction

    // Far ends stop sending and the TM stops offering toward them, so that
    // nothing of theirs is in flight when they restart
    task automatic quiesce(int peers [$]);
        foreach (peers[index]) begin
            fabric.source_on[peers[index]] = 1'b0;
        end
        wait_ns(400);
        foreach (peers[index]) begin
            u_host.dest_on[peers[index]] = 1'b0;
        end
        wait_ns(300);
        foreach (peers[index]) begin
            if (fabric.toward_local[peers[index]].size() != 0) begin
                fabric.fail($sformatf("FIA %0d still has cells in flight before its restart", peers[index]));
            end
        end
    endtask

    // The request of a far end that restarted has reached the local FIA and passed its unpack
    function automatic longint request_in(int peer, logic [16:0] number);
        foreach (fabric.restarts[peer][index]) begin
            if (fabric.restarts[peer][index].number == number) begin
                longint taken;
                taken = fabric.request_taken(fabric.restarts[peer][index]);
                return taken == NEVER ? -1 : taken;
            end
        end
        return -1;
    endfunction

    function automatic longint answer_out(int peer, logic [16:0] number);
        foreach (fabric.restarts[peer][index]) begin
            if (fabric.restarts[peer][index].number == number) begin
                return fabric.restarts[peer][index].answer;
            end
        end
        return -1;
    endfunction

    // ------------------------------------------------------------------------
    // restart_loss: lost acknowledges lose no data cell
    // ------------------------------------------------------------------------
    // The local FIA restarts, and the acknowledge of FIA 9 arrives on plane 0
    // a few ns after a pair-state cell of 16 messages has started on plane 1,
    // so the unpack drops it. FIA 9 holds until its repeated acknowledge is
    // confirmed, and every cell it sends after that must be released in order.
    task automatic lost_at_unpack();
        int     peer;
        int     released;
        longint start;
        peer = 9;
        if (fabric.conflict_sent < 0) begin
            fabric.fail("restart_loss: the acknowledge of FIA 9 was never sent");
        end
        $display("restart_loss: acknowledge of FIA %0d at %0d ns, %0d ns behind a pair-state cell on plane %0d",
                 peer, fabric.conflict_sent, fabric.conflict_gap, fabric.conflict_filler_plane);
        start = fabric.now;
        while (fabric.peers[peer].holding || fabric.peers[peer].draining) begin
            if (fabric.now - start > 3000) begin
                fabric.fail($sformatf("restart_loss: FIA %0d still holds %0d ns after the FIA acknowledged every peer, %0d acknowledges sent, %0d confirms seen",
                                      peer, fabric.now - start, fabric.peers[peer].acks_sent, fabric.confirms_seen[peer]));
            end
            wait_ns(10);
        end
        if (fabric.peers[peer].acks_sent < 2) begin
            fabric.fail($sformatf("restart_loss: the first acknowledge of FIA %0d was confirmed, so the unpack took it", peer));
        end
        released = fabric.local_release[peer];
        traffic(first_peer, last_peer, first_peer, last_peer);
        wait_ns(1500);
        $display("restart_loss: FIA %0d sent %0d acknowledges, its hold ended at %0d ns, %0d of its cells released since",
                 peer, fabric.peers[peer].acks_sent, fabric.peers[peer].hold_ended_at,
                 fabric.local_release[peer] - released);
        if (fabric.local_release[peer] - released < 8) begin
            fabric.fail($sformatf("restart_loss: only %0d cells of FIA %0d released after its hold",
                                  fabric.local_release[peer] - released, peer));
        end
    endtask

    // FIA 9 restarts, and PLANE_ENABLE is 0 from 900 to 1,900 cycles after its
    // request arrived, so the spray discards the acknowledge. FIA 9 repeats its
    // request only every 3,000 ns, so a data cell sent before the repeated
    // acknowledge has reached it would be dropped.
    task automatic lost_at_spray();
        int          peer;
        int          peers [$];
        logic [16:0] number;
        longint      request;
        longint      start;
        int          released;
        int          delivered;
        peer   = 9;
        number = 17'h0B9E1;
        peers.push_back(peer);
        traffic(first_peer, last_peer, first_peer, last_peer);
        wait_ns(800);
        quiesce(peers);
        fabric.local_loss_ok[peer]     = 1'b1;
        fabric.answer_may_vanish[peer] = 1'b1;
        fabric.restart_peer(peer, number);
        fabric.peers[peer].request_interval = 3000;
        start = fabric.now;
        while (request_in(peer, number) < 0) begin
            if (fabric.now - start > RESTART_QUIET + 1000) begin
                fabric.fail("restart_loss: the request of FIA 9 never reached the FIA");
            end
            wait_ns(5);
        end
        request = request_in(peer, number);

        // A cell numbered before the request took effect may still leave
        wait_ns(200);
        fabric.local_loss_ok[peer] = 1'b0;
        start_traffic_to(peer, 1'b1);
        fabric.source_on[peer] = 1'b1;

        // Cells toward the others are discarded with no usable plane and skipped
        for (int other = 0; other < PEERS; other++) begin
            if (other != peer) begin
                fabric.local_loss_ok[other] = 1'b1;
            end
        end
        wait_ns(request + 900 - 16 - fabric.now);
        write(REG_PLANE_ENABLE, 32'h0);
        $display("restart_loss: PLANE_ENABLE 0 at %0d ns, %0d ns after the request of FIA %0d arrived",
                 fabric.now, fabric.now - request, peer);
        wait_ns(request + 1900 - 16 - fabric.now);
        write(REG_PLANE_ENABLE, 32'hF);
        start = fabric.now;
        while (!fabric.peers[peer].started) begin
            if (fabric.now - start > 4000) begin
                fabric.fail($sformatf("restart_loss: FIA %0d got no acknowledge within 4,000 ns of the planes' return (%s)",
                                      peer, fabric.window_text(peer)));
            end
            wait_ns(10);
        end
        $display("restart_loss: FIA %0d took an acknowledge at %0d ns (%s)", peer, fabric.now, fabric.window_text(peer));
        released  = fabric.local_release[peer];
        delivered = fabric.peers[peer].released;
        await_recovery(10000);
        wait_ns(1500);
        if (fabric.peers[peer].released == delivered || fabric.local_release[peer] == released) begin
            fabric.fail($sformatf("restart_loss: after its restart FIA %0d received %0d cells and sent %0d",
                                  peer, fabric.peers[peer].released - delivered, fabric.local_release[peer] - released));
        end
        fabric.answer_may_vanish[peer] = 1'b0;
    endtask

    // Ten far ends restart 20 to 80 ns apart, and while their acknowledges fall
    // due PLANE_RESET is written with one to three bits set and then 0, every 0
    // to 30 ns. The TM offers toward them once the writes stop.
    task automatic lost_in_plane_resets();
        int          peers [$];
        logic [16:0] numbers [$];
        longint      first_request;
        longint      last_request;
        longint      start;
        logic [7:0]  tags [$];
        int          delivered [PEERS];
        int          writes;
        peers = '{1, 3, 6, 8, 10, 17, 20, 23, 26, 29};
        traffic(first_peer, last_peer, first_peer, last_peer);
        wait_ns(600);
        quiesce(peers);
        foreach (peers[index]) begin
            fabric.local_loss_ok[peers[index]]     = 1'b1;
            fabric.answer_may_vanish[peers[index]] = 1'b1;
            numbers.push_back(17'(17'h0C000 + 17'h111 * index));
            fabric.restart_peer(peers[index], numbers[index]);
            fabric.peers[peers[index]].request_interval = 4000;
            wait_ns($urandom_range(80, 20));
        end
        start = fabric.now;
        first_request = -1;
        last_request  = -1;
        foreach (peers[index]) begin
            while (request_in(peers[index], numbers[index]) < 0) begin
                if (fabric.now - start > RESTART_QUIET + 2000) begin
                    fabric.fail($sformatf("restart_loss: the request of FIA %0d never reached the FIA", peers[index]));
                end
                wait_ns(5);
            end
            if (first_request < 0) begin
                first_request = request_in(peers[index], numbers[index]);
            end
            last_request = request_in(peers[index], numbers[index]);
        end

        // Every cell of the storm may be lost on its plane
        for (int peer = 0; peer < PEERS; peer++) begin
            fabric.local_loss_ok[peer] = 1'b1;
        end
        check_crc_errors = 1'b0;
        zero_allowed(1'b1);
        tx_grace(last_request + DRAIN_MAX + 6000);
        for (int plane = 0; plane < PLANES; plane++) begin
            fabric.add_loss_window(plane, first_request + 1000 - 64, last_request + DRAIN_MAX + 3000);
            expect_lock_losses_max[plane] += 200;
        end
        wait_ns(first_request + 1000 - fabric.now);
        writes = 0;
        while (fabric.now < last_request + DRAIN_MAX + 200) begin
            logic [3:0] mask;
            do begin
                mask = 4'($urandom());
            end while (mask == 4'h0 || mask == 4'hF);
            tags.push_back(u_host.post(OP_WRITE, REG_PLANE_RESET, 32'(mask)));
            wait_ns($urandom_range(30, 0) + 1);
            tags.push_back(u_host.post(OP_WRITE, REG_PLANE_RESET, 32'h0));
            wait_ns($urandom_range(30, 0) + 1);
            writes += 2;
        end
        foreach (tags[index]) begin
            logic [1:0]  status;
            logic [31:0] data;
            u_host.collect(tags[index], status, data);
            if (status != 2'd0) begin
                fabric.fail("restart_loss: a PLANE_RESET write was refused");
            end
        end
        $display("restart_loss: %0d PLANE_RESET writes from %0d to %0d ns, requests in from %0d to %0d ns",
                 writes, first_request + 1000, fabric.now, first_request, last_request);
        for (int plane = 0; plane < PLANES; plane++) begin
            wait_locked(plane, 3000);
        end

        // Counts and next sequence numbers flushed with their cells come back at the
        // rotation, so a short one lets the other far ends skip their lost cells soon
        write(REG_PS_ROTATE_TIME, 32'd64);
        fabric.rotate_time = 64;
        foreach (peers[index]) begin
            fabric.local_loss_ok[peers[index]] = 1'b0;
            delivered[peers[index]] = fabric.peers[peers[index]].released;
            start_traffic_to(peers[index], 1'b1);
            fabric.source_on[peers[index]] = peers[index] < TRACKED_SOURCES;
        end
        wait_ns(1000);
        zero_allowed(1'b0);
        await_recovery(10000);
        start = fabric.now;
        foreach (peers[index]) begin
            while (!fabric.peers[peers[index]].started) begin
                if (fabric.now - start > 4000) begin
                    fabric.fail($sformatf("restart_loss: FIA %0d got no acknowledge after the plane resets (%s)",
                                          peers[index], fabric.window_text(peers[index])));
                end
                wait_ns(10);
            end
        end
        wait_ns(1500);
        foreach (peers[index]) begin
            if (fabric.peers[peers[index]].released == delivered[peers[index]]) begin
                fabric.fail($sformatf("restart_loss: FIA %0d received nothing after its restart (%s)",
                                      peers[index], fabric.window_text(peers[index])));
            end
            fabric.answer_may_vanish[peers[index]] = 1'b0;
        end
        write(REG_PS_ROTATE_TIME, 32'd1024);
        fabric.rotate_time = 1024;
        $display("restart_loss: %0d acknowledges toward the local FIA excused, confirms up to %0d ns after their acknowledge, every far end open again",
                 fabric.acks_excused, fabric.confirm_wait_max);
    endtask

    // FIA 9 sends cells from the end of its hold, so those cells arrive while
    // the FIA restarts. The counters run from rst_n and so count them too.
    task automatic restart_with_traffic();
        longint out_before;
        longint lost_before;
        core_reset(40, 12, -1);
        out_before  = u_host.data_out;
        lost_before = fabric.lost_toward_local;
        traffic(0, -1, 9, 9);
        while (fabric.conflict_sent < 0 && fabric.now < release_edge + RESTART_QUIET + DRAIN_MAX + 2000) begin
            wait_ns(10);
        end
        fabric.local_loss_ok[9] = 1'b0;
        await_peers(12000);
        base_out  = out_before;
        base_lost = lost_before;
    endtask

    task automatic run_restart_loss();
        lost_at_unpack();
        lost_at_spray();
        lost_in_plane_resets();
    endtask

    // ------------------------------------------------------------------------
    // queue_fill: plane queues at a fill limit of 64
    // ------------------------------------------------------------------------
    // Cells inside the FIA: accepted from the TM and not yet on a link
    longint inside_most  = 0;
    longint inside_base  = 0;
    bit     inside_watch = 1'b0;

    always @(negedge core_clk) begin
        if (inside_watch && fabric != null) begin
            longint held;
            held = u_host.data_in - fabric.data_cells_sent - inside_base;
            inside_most = held > inside_most ? held : inside_most;
        end
    end

    task automatic run_queue_fill();
        longint checked;
        for (int peer = 0; peer < PEERS; peer++) begin
            if (fabric.peers[peer] != null) begin
                fabric.peers[peer].deadline = 900;
            end
        end
        fabric.check_payload = 1'b1;
        write(REG_FILL_LIMIT, 32'd64);

        // One plane: egress from the tracked far ends needs count messages, which
        // leave ahead of the data cells waiting in the full queue
        write(REG_PLANE_ENABLE, 32'h1);
        traffic(TRACKED_SOURCES, last_peer, first_peer, TRACKED_SOURCES - 1);
        inside_most  = 0;
        inside_base  = u_host.data_in - fabric.data_cells_sent;
        inside_watch = 1'b1;
        checked      = fabric.payload_checked;
        wait_ns(6000);
        $display("queue_fill: one plane, at most %0d cells inside the FIA, %0d data cells checked",
                 inside_most, fabric.payload_checked - checked);
        if (inside_most < 64) begin
            fabric.fail($sformatf("queue_fill: at most %0d cells inside the FIA with one plane, its queue never filled",
                                  inside_most));
        end

        // Four planes, plane 0 reading 8 ns faster than the others
        fabric.stamp_offset[0] = 16;
        fabric.stamp_offset[1] = 16;
        fabric.stamp_offset[2] = 8;
        fabric.stamp_offset[3] = 0;
        write(REG_PLANE_ENABLE, 32'hF);
        traffic(first_peer, last_peer, first_peer, last_peer);
        inside_most = 0;
        checked     = fabric.payload_checked;
        wait_ns(30000);
        inside_watch = 1'b0;
        $display("queue_fill: four planes, at most %0d cells inside the FIA, %0d data cells checked",
                 inside_most, fabric.payload_checked - checked);
        if (inside_most < 4 * 48) begin
            fabric.fail($sformatf("queue_fill: at most %0d cells inside the FIA with four planes, the queues never filled",
                                  inside_most));
        end
    endtask

    // ------------------------------------------------------------------------
    // count_booking: the count a header carries is the count booked as sent
    // ------------------------------------------------------------------------
    // FIA 3 sends a burst of 8 cells while the TM sends one cell toward it. The
    // offer is moved until the header carries the count of the fourth cell of
    // the burst, and then swept around that point, so that the release count
    // moves on the cycle the header reads it. Four cells released after that
    // count must reach FIA 3 in a count message, not at the rotation.
    task automatic count_trial(int peer, int burst, int offset, int phase, output int carried);
        logic [7:0] count_before;
        longint     start;
        while ((fabric.now + phase) % 2 != 0) begin
            @(negedge core_clk);
        end
        count_before = 8'(fabric.local_release[peer]);
        start  = fabric.now;
        fabric.burst_left[peer] = burst;
        fabric.source_on[peer]  = 1'b1;
        wait_ns(offset);
        u_host.dest_on[peer] = 1'b1;
        u_host.budget[peer]  = 1;
        while (fabric.last_sent_time[peer] < start) begin
            if (fabric.now - start > 1000) begin
                fabric.fail($sformatf("count_booking: the TM cell toward FIA %0d did not leave", peer));
            end
            wait_ns(2);
        end
        carried = count_distance(count_before, fabric.last_sent_credit[peer]);
        wait_ns(COUNT_BOUND + fabric.max_latency() + 200);
        fabric.source_on[peer] = 1'b0;
        u_host.dest_on[peer]   = 1'b0;
        u_host.budget[peer]    = -1;
        if (fabric.burst_left[peer] != 0) begin
            fabric.fail($sformatf("count_booking: FIA %0d sent %0d of its %0d cells", peer,
                                  burst - fabric.burst_left[peer], burst));
        end
        fabric.burst_left[peer] = -1;
    endtask

    task automatic run_count_booking();
        int peer;
        int burst;
        int offset;
        int carried;
        int trials;
        peer  = 3;
        burst = 8;
        write(REG_PS_IDLE_TIME, 32'd1024);
        fabric.idle_time = 1024;
        traffic(0, -1, 0, -1);
        wait_ns(400);
        fabric.watch_counts(peer);

        // The first offer time at which the header carries the count of cell 5,
        // in steps of 8 ns and then of 1 ns
        offset = 0;
        trials = 0;
        forever begin
            count_trial(peer, burst, offset, 0, carried);
            trials++;
            if (carried >= burst - 3) begin
                break;
            end
            offset += 8;
            if (offset > 400) begin
                fabric.fail("count_booking: the header never carried the count of the fifth cell");
            end
        end
        offset = offset >= 8 ? offset - 7 : 0;
        forever begin
            count_trial(peer, burst, offset, 0, carried);
            trials++;
            if (carried >= burst - 3) begin
                break;
            end
            offset++;
        end
        $display("count_booking: header with count %0d of the burst at an offer %0d ns after its start",
                 carried, offset);

        // Both host_clk phases, and one step either side
        for (int step = -2; step <= 3; step++) begin
            for (int phase = 0; phase < 2; phase++) begin
                count_trial(peer, burst, offset + step, phase, carried);
                trials++;
            end
        end
        $display("count_booking: %0d trials, %0d times 4 or more credits owed, longest wait %0d ns",
                 trials, fabric.count_waits, fabric.count_wait_max);
        fabric.count_watch[peer] = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // hold_bound: slow data from a restarted peer does not stretch the hold
    // ------------------------------------------------------------------------
    // Ten far ends restart together, confirm at once and send one cell every
    // 32 ns, each on its own plane and phase, so that headers meet the visits
    // of their source. The TM offers toward them all the time.
    task automatic run_hold_bound();
        int          peers [$];
        logic [16:0] numbers [$];
        longint      start;
        longint      latest;
        logic [31:0] discarded [2];
        peers = '{0, 1, 2, 3, 4, 6, 7, 8, 9, 10};
        fabric.hold_time = 0;
        traffic(first_peer, last_peer, first_peer, last_peer);
        wait_ns(600);
        quiesce(peers);
        foreach (peers[index]) begin
            fabric.local_loss_ok[peers[index]] = 1'b1;
            numbers.push_back(17'(17'h0D000 + 17'h0A3 * index));
            fabric.pace_period[peers[index]] = 32;
            fabric.pace_plane[peers[index]]  = index % PLANES;
            fabric.pace_phase[peers[index]]  = peers[index] + 3 * index;
            fabric.restart_peer(peers[index], numbers[index]);
        end
        start = fabric.now;
        foreach (peers[index]) begin
            while (request_in(peers[index], numbers[index]) < 0) begin
                if (fabric.now - start > RESTART_QUIET + 2000) begin
                    fabric.fail($sformatf("hold_bound: the request of FIA %0d never reached the FIA", peers[index]));
                end
                wait_ns(5);
            end
        end
        wait_ns(200);
        foreach (peers[index]) begin
            fabric.local_loss_ok[peers[index]]   = 1'b0;
            fabric.first_sent_time[peers[index]] = -1;
            start_traffic_to(peers[index], 1'b1);
            fabric.source_on[peers[index]] = 1'b1;
        end

        // The acknowledges leave, then the holds end within 1,024 ns of them
        latest = -1;
        foreach (peers[index]) begin
            while (answer_out(peers[index], numbers[index]) < 0) begin
                if (fabric.now - start > RESTART_QUIET + DRAIN_MAX + 2000) begin
                    fabric.fail($sformatf("hold_bound: FIA %0d was never acknowledged", peers[index]));
                end
                wait_ns(5);
            end
            latest = answer_out(peers[index], numbers[index]) > latest ? answer_out(peers[index], numbers[index]) : latest;
        end
        wait_ns(latest + HOLD_MAX + WINDOW_EDGE + 100 - fabric.now);
        read(REG_CELLS_DISCARDED, discarded[0]);
        foreach (peers[index]) begin
            longint acknowledged;
            acknowledged = answer_out(peers[index], numbers[index]);
            $display("hold_bound: FIA %0d acknowledged at %0d ns, %0d confirms, first data cell toward it %0d ns after the acknowledge",
                     peers[index], acknowledged, fabric.peers[peers[index]].confirms_sent,
                     fabric.first_sent_time[peers[index]] - acknowledged);
            if (fabric.first_sent_time[peers[index]] < 0
                || fabric.first_sent_time[peers[index]] > acknowledged + HOLD_MAX + WINDOW_EDGE) begin
                fabric.fail($sformatf("hold_bound: no data cell toward FIA %0d within %0d ns of its acknowledge at %0d ns (first at %0d ns, %s)",
                                      peers[index], HOLD_MAX + WINDOW_EDGE, acknowledged,
                                      fabric.first_sent_time[peers[index]], fabric.window_text(peers[index])));
            end
        end
        wait_ns(600);
        read(REG_CELLS_DISCARDED, discarded[1]);
        if (discarded[1] != discarded[0]) begin
            fabric.fail($sformatf("hold_bound: CELLS_DISCARDED rose from %0d to %0d after every hold should have ended",
                                  discarded[0], discarded[1]));
        end
        foreach (peers[index]) begin
            fabric.pace_period[peers[index]] = 0;
        end
        fabric.hold_time = 400;
    endtask

    // ------------------------------------------------------------------------
    // Frame of the added runs
    // ------------------------------------------------------------------------
    // Each added run and its frame are processes of their own, which keeps the
    // main process small for the compiler. Step 1 sets up, 2 runs the body, 3
    // closes and 4 hands back to the main process.
    int added_code  = 0;
    int added_step  = 0;
    bit added_first = 1'b0;

    initial begin : added_frame
        forever begin
            wait (added_step == 1);

            // A run of its own starts the links, a later one rejoins. The restart
            // of the local FIA is the first case of restart_loss, whose
            // acknowledge from FIA 9 is held back for an unpack conflict.
            if (added_first) begin
                start_links(48, 56, 64, 72, 1'b0);
                fabric.add_peers(first_peer, last_peer);
            end
            else begin
                rejoin();
            end
            if (added_code == 1) begin
                fabric.divert_ack[9] = 1'b1;
                for (int peer = 0; peer < PEERS; peer++) begin
                    fabric.toward_local[peer].delete();
                    fabric.count_notes[peer].delete();
                end
            end
            if (added_code == 1) begin
                restart_with_traffic();
            end
            else if (added_first) begin
                power_on();
            end
            added_step = 2;

            wait (added_step == 3);
            close_run(1'b0, added_code == 1);
            fabric.check_payload = 1'b0;
            added_step = 4;
        end
    end

    initial begin : restart_loss_run
        forever begin
            wait (added_step == 2 && added_code == 1);
            run_restart_loss();
            added_step = 3;
        end
    end

    initial begin : queue_fill_run
        forever begin
            wait (added_step == 2 && added_code == 2);
            run_queue_fill();
            added_step = 3;
        end
    end

    initial begin : count_booking_run
        forever begin
            wait (added_step == 2 && added_code == 3);
            run_count_booking();
            added_step = 3;
        end
    end

    initial begin : hold_bound_run
        forever begin
            wait (added_step == 2 && added_code == 4);
            run_hold_bound();
            added_step = 3;
        end
    end

    // Power-on reset falls just after time zero. Held low from time zero,
    // it would never fall, and the synchronizers' asynchronous clear would
    // never act on a gate-level run's random start.
    initial begin : power_on_reset
        #0.25;
        rst_n = 1'b0;
    end

    // RTL assertions are held off until the first reset is released, since
    // a gate-level run starts every register at a random value and each
    // unit's reset copy follows the port a few cycles late.
    initial begin : assertion_start
        $assertoff;
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        $asserton;
    end

    initial begin : main
        void'($value$plusargs("test=%s", test_name));
        fabric = new(LOCAL_ID);
        for (int plane = 0; plane < PLANES; plane++) begin
            expect_lock_losses_min[plane] = 0;
            expect_lock_losses_max[plane] = 0;
            crc_base[plane] = 0;
        end
        check_vectors();

        // Names joined by commas run in turn, the later ones on the running FIA
        begin
            string names [$];
            int    from;
            from = 0;
            for (int index = 0; index <= test_name.len(); index++) begin
                if (index == test_name.len() || test_name[index] == ",") begin
                    names.push_back(test_name.substr(from, index - 1));
                    from = index + 1;
                end
            end
            watchdog_ns = 60000 * names.size();
            foreach (names[index]) begin
                bit first;
                bit added;
                first = index == 0;
                added = names[index] inside {"restart_loss", "queue_fill", "count_booking", "hold_bound"};
                if (!first && fabric.deferred != "") begin
                    fabric.fail(fabric.deferred);
                end
                if (!first && !added) begin
                    fabric.fail({"test ", names[index], " runs only first"});
                end
                case (names[index])
                    "workload":      if (first) run_workload();
                    "one_way":       if (first) run_one_way();
                    "reset_core":    if (first) run_reset_core();
                    "reset_rx":      if (first) run_reset_rx();
                    "plane_reset":   if (first) run_plane_reset();
                    "link_errors":   if (first) run_link_errors();
                    "latency":       if (first) run_latency();
                    "aligned":       if (first) run_aligned();
                    "control":       if (first) run_control();
                    "protocol":      if (first) run_protocol();
                    "tx_latency":    if (first) run_tx_latency();
                    "pair_state":    if (first) run_pair_state();
                    "restart_loss":  added_code = 1;
                    "queue_fill":    added_code = 2;
                    "count_booking": added_code = 3;
                    "hold_bound":    added_code = 4;
                    default: fabric.fail({"unknown test ", names[index]});
                endcase
                if (added) begin
                    added_first = first;
                    added_step  = 1;
                    wait (added_step == 4);
                    added_step = 0;
                end
                $display("run %s done at %0d ns", names[index], fabric.now);
            end
        end
        finish();
    end

endmodule
