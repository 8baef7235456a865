// ============================================================================
// fia_loop_tb.sv : top-level testbench with every plane looped back
// ============================================================================
`timescale 1ns/1ps

module fia_loop_tb;

    import fia_ref_pkg::*;

    localparam logic [4:0] LOCAL_ID = 5'd5;

    localparam logic [15:0] REG_SOURCE_ID       = 16'h0004;
    localparam logic [15:0] REG_DEADLINE_MARGIN = 16'h0018;
    localparam logic [15:0] REG_ACKED_PEERS     = 16'h0024;
    localparam logic [15:0] REG_CELLS_IN        = 16'h0040;
    localparam logic [15:0] REG_CELLS_OUT       = 16'h0044;
    localparam logic [15:0] REG_CELLS_LOST      = 16'h0048;
    localparam logic [15:0] REG_CELLS_LATE      = 16'h004C;
    localparam logic [15:0] REG_CELLS_DISCARDED = 16'h0054;
    localparam logic [15:0] REG_COUNTS_REJECTED = 16'h005C;

    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_READ  = 2'd2;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic         core_clk       = 1'b0;
    logic         rst_n          = 1'b0;
    logic         sync_in        = 1'b0;
    logic [47:0]  time_in        = '0;
    logic         host_in_valid  = 1'b0;
    logic [511:0] host_in_data   = '0;
    logic         host_in_ready;
    logic         host_out_valid;
    logic [511:0] host_out_data;
    logic         host_out_ready = 1'b1;
    logic         host_credit_valid;
    logic [4:0]   host_credit_dest;
    logic [4:0]   host_credit_count;
    logic         host_phase;
    logic [255:0] tx_data [4];
    logic         tx_clk [4];
    logic [255:0] rx_data [4];
    logic         rx_clk [4];
    logic         rx_rst_n       = 1'b0;
    logic         test_mode      = 1'b0;
    logic [23:0]  scan_out;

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
        .serdes0_tx_data   (tx_data[0]),
        .serdes0_tx_clk    (tx_clk[0]),
        .serdes0_rx_data   (rx_data[0]),
        .serdes0_rx_clk    (rx_clk[0]),
        .serdes0_rx_rst_n  (rx_rst_n),
        .serdes1_tx_data   (tx_data[1]),
        .serdes1_tx_clk    (tx_clk[1]),
        .serdes1_rx_data   (rx_data[1]),
        .serdes1_rx_clk    (rx_clk[1]),
        .serdes1_rx_rst_n  (rx_rst_n),
        .serdes2_tx_data   (tx_data[2]),
        .serdes2_tx_clk    (tx_clk[2]),
        .serdes2_rx_data   (rx_data[2]),
        .serdes2_rx_clk    (rx_clk[2]),
        .serdes2_rx_rst_n  (rx_rst_n),
        .serdes3_tx_data   (tx_data[3]),
        .serdes3_tx_clk    (tx_clk[3]),
        .serdes3_rx_data   (rx_data[3]),
        .serdes3_rx_clk    (rx_clk[3]),
        .serdes3_rx_rst_n  (rx_rst_n),
        .test_mode         (test_mode),
        .scan_en           (1'b0),
        .scan_in           (24'd0),
        .scan_out          (scan_out)
    );

    // The four loops run their receive clocks in phase, so cells placed in one
    // slot of every plane reach the top on the same cycle
    fia_loop_line u_line0 (.core_clk(core_clk), .tx_clk(tx_clk[0]), .tx_data(tx_data[0]), .rx_clk(rx_clk[0]), .rx_data(rx_data[0]));
    fia_loop_line u_line1 (.core_clk(core_clk), .tx_clk(tx_clk[1]), .tx_data(tx_data[1]), .rx_clk(rx_clk[1]), .rx_data(rx_data[1]));
    fia_loop_line u_line2 (.core_clk(core_clk), .tx_clk(tx_clk[2]), .tx_data(tx_data[2]), .rx_clk(rx_clk[2]), .rx_data(rx_data[2]));
    fia_loop_line u_line3 (.core_clk(core_clk), .tx_clk(tx_clk[3]), .tx_data(tx_data[3]), .rx_clk(rx_clk[3]), .rx_data(rx_data[3]));

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------
    string  test_name = "loop";
    real    period_ns = 1.0;
    longint now       = 0;
    bit     failed    = 1'b0;

    function automatic void fail(string reason);
        if (failed) begin
            return;
        end
        failed = 1'b1;
        $display("BENCH FAIL t=%0d ns: %s", now, reason);
        $finish;
    endfunction

    // ------------------------------------------------------------------------
    // Clocks, time bus and watchdog
    // ------------------------------------------------------------------------
    initial begin : core_clock
        real half;
        void'($value$plusargs("period_ns=%f", period_ns));
        half = period_ns / 2.0;
        forever begin
            #(half);
            core_clk = ~core_clk;
        end
    end

    initial begin : receive_clocks
        real rx_period;
        #0;
        rx_period = 4.0 * period_ns * (1.0 - 100e-6);
        u_line0.start_clock(rx_period, 2.2);
        u_line1.start_clock(rx_period, 2.2);
        u_line2.start_clock(rx_period, 2.2);
        u_line3.start_clock(rx_period, 2.2);
    end

    always @(posedge core_clk) begin
        now++;
    end

    // The restart number comes from time_in[20:4], so the time bus does not start at zero
    localparam logic [47:0] TIME_BASE = 48'h0000_0153_7C40;

    always @(negedge core_clk) begin
        time_in <= TIME_BASE + 48'(now);
    end

    initial begin : watchdog
        #(30000.0 * period_ns);
        fail("watchdog after 30,000 cycles");
    end

    task automatic cycles(int count);
        repeat (count) @(negedge core_clk);
    endtask

    // ------------------------------------------------------------------------
    // Traffic manager on the host links
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic         in_ready;
        logic         out_valid;
        logic [511:0] out_data;
        logic         credit_valid;
        logic [4:0]   credit_dest;
        logic [4:0]   credit_count;
    } shown_t;

    longint      sync_edge     = -1;
    shown_t      shown         = '0;
    cell_t       offers [$];
    bit          offering      = 1'b0;
    int          credit        = WINDOW;
    cell_t       released [$];
    cell_t       answers [$];
    longint      data_in       = 0;
    logic [8:0]  next_seq      = 9'd0;
    bit          phase_seen    = 1'b0;
    bit          phase_last    = 1'b0;

    // host_clk rises on the fifth core_clk edge after the edge that samples sync_in, then every second one
    function automatic bit host_edge();
        return sync_edge >= 0 && now >= sync_edge + 5 && (now - sync_edge - 5) % 2 == 0;
    endfunction

    always @(negedge core_clk) begin
        if (rst_n && !test_mode && sync_edge >= 0) begin
            shown_t current;
            current.in_ready     = host_in_ready;
            current.out_valid    = host_out_valid;
            current.out_data     = host_out_data;
            current.credit_valid = host_credit_valid;
            current.credit_dest  = host_credit_dest;
            current.credit_count = host_credit_count;
            if (!host_edge() && now > sync_edge + 16 && current != shown) begin
                fail("host output changed between host_clk edges");
            end
            if (host_edge()) begin
                if (phase_seen && host_phase == phase_last) begin
                    fail("host_phase did not toggle on a host_clk edge");
                end
                phase_seen = phase_seen || host_in_ready;
                phase_last = host_phase;
                host_transfers();
                shown = current;
                if (!offering && offers.size() > 0 && (offers[0][63:61] != TYPE_DATA || credit > 0)) begin
                    host_in_data = offers.pop_front();
                    offering     = 1'b1;
                    if (host_in_data[63:61] == TYPE_DATA) begin
                        credit--;
                    end
                end
                host_in_valid = offering;
            end
        end
    end

    // Transfers on this edge were decided by the outputs shown since the previous one
    function automatic void host_transfers();
        if (offering && shown.in_ready) begin
            offering = 1'b0;
            data_in += host_in_data[63:61] == TYPE_DATA;
        end
        if (shown.out_valid) begin
            if (shown.out_data[63:61] == TYPE_CONTROL) begin
                answers.push_back(shown.out_data);
            end
            else if (shown.out_data[63:61] == TYPE_DATA) begin
                released.push_back(shown.out_data);
            end
            else begin
                fail($sformatf("host_out cell of type %0d", shown.out_data[63:61]));
            end
        end
        if (shown.credit_valid) begin
            if (shown.credit_dest != LOCAL_ID || shown.credit_count == 0
                || credit + int'(shown.credit_count) > WINDOW) begin
                fail($sformatf("%0d credits returned for destination %0d, %0d held",
                               shown.credit_count, shown.credit_dest, credit));
            end
            credit += shown.credit_count;
        end
    endfunction

    task automatic access(logic [1:0] op, logic [15:0] address, logic [31:0] value, output logic [31:0] data);
        cell_t  answer;
        longint start;
        offers.push_back(control_request(op, 8'(address), address, value));
        start = now;
        while (answers.size() == 0) begin
            cycles(1);
            if (now - start > 2000) begin
                fail($sformatf("no answer to a control cell for 0x%04h", address));
                return;
            end
        end
        answer = answers.pop_front();
        if (answer[55:51] != LOCAL_ID && address != REG_SOURCE_ID) begin
            fail($sformatf("control answer from source %0d", answer[55:51]));
        end
        if (answer[65:64] != op || answer[67:66] != 2'd0 || answer[79:72] != 8'(address)
            || answer[95:80] != address) begin
            fail($sformatf("control answer 0x%032h to op %0d at 0x%04h", answer[127:0], op, address));
        end
        data = answer[127:96];
    endtask

    task automatic write(logic [15:0] address, logic [31:0] value);
        logic [31:0] data;
        access(OP_WRITE, address, value, data);
    endtask

    task automatic expect_register(logic [15:0] address, logic [31:0] value, string name);
        logic [31:0] data;
        access(OP_READ, address, 32'd0, data);
        if (data != value) begin
            fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, value));
        end
    endtask

    // ------------------------------------------------------------------------
    // Cells toward the FIA itself
    // ------------------------------------------------------------------------
    cell_t expected [$];

    function automatic cell_t offer_to_self(logic [447:0] payload);
        cell_t cell_data;
        cell_data = {payload, $urandom(), $urandom()};
        cell_data[63:61] = TYPE_DATA;
        cell_data[60:56] = LOCAL_ID;
        return cell_data;
    endfunction

    // The FIA writes src, seq, credit and crc, and keeps the rest
    task automatic check_released(longint limit);
        longint start;
        start = now;
        while (expected.size() > 0) begin
            if (released.size() > 0) begin
                cell_t cell_data;
                cell_data = released.pop_front();
                if (cell_data[511:64] != expected[0][511:64] || cell_data[63:56] != expected[0][63:56]
                    || cell_data[33:32] != expected[0][33:32] || cell_data[55:51] != LOCAL_ID
                    || cell_data[50:42] != next_seq || !crc_good(cell_data)) begin
                    fail($sformatf("released cell 0x%016h, expected seq %0d of 0x%016h",
                                   cell_data[63:0], next_seq, expected[0][63:0]));
                end
                void'(expected.pop_front());
                next_seq++;
            end
            else begin
                cycles(1);
            end
            if (now - start > limit) begin
                fail($sformatf("%0d cells not released within %0d ns", expected.size(), limit));
            end
        end
    endtask

    task automatic send_to_self(int count);
        for (int index = 0; index < count; index++) begin
            cell_t cell_data;
            cell_data = offer_to_self({14{$urandom()}});
            offers.push_back(cell_data);
            expected.push_back(cell_data);
        end
    endtask

    // ------------------------------------------------------------------------
    // Start-up and restart with itself
    // ------------------------------------------------------------------------
    task automatic power_on();
        logic [31:0] value;
        longint      start;
        cycles(40);
        rst_n = 1'b1;
        cycles(8);
        rx_rst_n = 1'b1;
        cycles(12);
        sync_in   = 1'b1;
        sync_edge = now + 1;
        cycles(1);
        sync_in = 1'b0;
        write(REG_SOURCE_ID, 32'(LOCAL_ID));

        // Every request comes back as one from its own destination, so all 32 peers acknowledge
        start = now;
        forever begin
            access(OP_READ, REG_ACKED_PEERS, 32'd0, value);
            if (value == 32'hFFFF_FFFF) begin
                break;
            end
            if (now - start > 9000) begin
                fail($sformatf("ACKED_PEERS 0x%08h %0d ns after the sync pulse", value, now - start));
            end
            cycles(200);
        end
        $display("all 32 peers acknowledged %0d ns after the sync pulse", now - sync_edge);

        // The drain toward itself ended with the acknowledge, the hold lasts up to 1,024 cycles more
        cycles(1100);
    endtask

    function automatic void inject_all(cell_t cell_data, int slot);
        u_line0.inject(cell_data, slot);
        u_line1.inject(cell_data, slot);
        u_line2.inject(cell_data, slot);
        u_line3.inject(cell_data, slot);
    endfunction

    task automatic wait_injected();
        while (u_line0.injecting() || u_line1.injecting() || u_line2.injecting() || u_line3.injecting()) begin
            cycles(4);
        end
    endtask

    // Acknowledges toward a peer on all four loops since a time, and the first of them
    function automatic int acknowledges(logic [4:0] peer, logic [16:0] number, longint after, output longint first);
        int count;
        first = -1;
        count = 0;
        for (int line = 0; line < 4; line++) begin
            int     line_count;
            longint line_first;
            case (line)
                0: line_count = u_line0.restart_messages(1'b1, peer, number, after, line_first);
                1: line_count = u_line1.restart_messages(1'b1, peer, number, after, line_first);
                2: line_count = u_line2.restart_messages(1'b1, peer, number, after, line_first);
                default: line_count = u_line3.restart_messages(1'b1, peer, number, after, line_first);
            endcase
            count += line_count;
            if (line_first >= 0 && (first < 0 || line_first < first)) begin
                first = line_first;
            end
        end
        return count;
    endfunction

    // ------------------------------------------------------------------------
    // loop: traffic to itself, a doubled request, copies on every plane,
    // and a saturated deadline
    // ------------------------------------------------------------------------
    task automatic run_loop();
        int late_base;
        power_on();

        // Traffic through the resequencer and back
        send_to_self(64);
        check_released(3000);
        cycles(600);
        if (credit != WINDOW) begin
            fail($sformatf("%0d of %0d credits back after the traffic", credit, WINDOW));
        end
        expect_register(REG_CELLS_IN,  32'(data_in), "CELLS_IN");
        expect_register(REG_CELLS_OUT, 32'd64, "CELLS_OUT");
        expect_register(REG_CELLS_LATE, 32'd0, "CELLS_LATE");
        expect_register(REG_CELLS_LOST, 32'd0, "CELLS_LOST");
        expect_register(REG_CELLS_DISCARDED, 32'd0, "CELLS_DISCARDED");

        // A cell from peer 12 meets a request of a new number from the same peer, twice in
        // one pair-state cell. The window of source 12 restarts at 0, so a later seq 0 is released.
        begin
            message_t    messages [$];
            logic [16:0] number;
            longint      sent_at;
            longint      first;
            int          count;
            number = 17'h0_1C2D;
            messages.push_back(restart_message(5'd12, 1'b0, number));
            messages.push_back(restart_message(5'd12, 1'b0, number));
            u_line1.inject(pair_state_cell(5'd12, messages), 9);
            u_line0.inject(data_cell(LOCAL_ID, 5'd12, 9'd0, 8'd0, 2'd1, {14{32'h0C0C_0001}}), 9);
            wait_injected();
            sent_at = now;
            cycles(1900);

            // One drain, then the acknowledge
            count = acknowledges(5'd12, number, sent_at, first);
            if (first < 0 || first - sent_at < 1024 || first - sent_at > 1536 + 200) begin
                fail($sformatf("acknowledge of peer 12's request left %0d ns after it arrived", first - sent_at));
            end
            if (count > 2) begin
                fail($sformatf("%0d acknowledges of one request number sent to peer 12", count));
            end

            // The first cell is either released before the restart or dropped as late
            late_base = 1;
            foreach (released[index]) begin
                if (released[index][55:51] == 5'd12 && released[index][127:64] == {2{32'h0C0C_0001}}) begin
                    late_base = 0;
                end
            end
            $display("restart of source 12: acknowledge %0d ns after the requests, acknowledges sent %0d, first cell %s",
                     first - sent_at, count, late_base == 0 ? "released" : "dropped as late");
            expect_register(REG_CELLS_LATE, 32'(late_base), "CELLS_LATE after the restart of source 12");

            // Seq 0 again from source 12
            released.delete();
            u_line2.inject(data_cell(LOCAL_ID, 5'd12, 9'd0, 8'd0, 2'd2, {14{32'h0C0C_0002}}), 9);
            wait_injected();
            cycles(200);
            if (released.size() != 1 || released[0][55:51] != 5'd12 || released[0][50:42] != 9'd0
                || released[0][127:64] != {2{32'h0C0C_0002}}) begin
                fail($sformatf("%0d cells released after seq 0 of source 12 followed its restart", released.size()));
            end
            released.delete();

            // No peer 12 confirms, so the acknowledge repeats at the rotation ticks until a confirm
            // of that number comes in
            while (acknowledges(5'd12, number, sent_at, first) < 2) begin
                if (now - sent_at > 1536 + 1024 + 400) begin
                    fail("acknowledge toward peer 12 not repeated while unconfirmed");
                    return;
                end
                cycles(20);
            end
            messages.delete();
            messages.push_back(confirm_message(5'd12, number));
            u_line3.inject(pair_state_cell(5'd12, messages), 11);
            wait_injected();
            sent_at = now;
            cycles(2300);
            count = acknowledges(5'd12, number, sent_at + 100, first);
            if (count != 0) begin
                fail($sformatf("%0d acknowledges toward peer 12 after its confirm, the first %0d ns after it",
                               count, first - sent_at));
            end
        end

        // Copies of the next cell arrive on all four planes in one slot, ahead of the cell itself.
        // One of the five is released and the other four are counted late.
        begin
            cell_t copy;
            copy = offer_to_self({14{$urandom()}});
            copy[55:51] = LOCAL_ID;
            copy[50:42] = next_seq;
            copy[41:34] = 8'(next_seq);
            copy[31:0]  = cell_crc(copy);
            inject_all(copy, 5);
            wait_injected();
            cycles(100);
            offers.push_back(copy);
            expected.push_back(copy);
            check_released(1000);
            send_to_self(8);
            check_released(1000);
            cycles(600);
            expect_register(REG_CELLS_LATE, 32'(late_base + 4), "CELLS_LATE after four copies and the cell");
            expect_register(REG_COUNTS_REJECTED, 32'd0, "COUNTS_REJECTED after the copies");
            if (credit != WINDOW) begin
                fail($sformatf("%0d of %0d credits back after the copies", credit, WINDOW));
            end
        end

        // A margin of 65,535 ns saturates the deadline, so a lost cell holds its successors
        write(REG_DEADLINE_MARGIN, 32'hFFFF);
        cycles(20);
        u_line0.corrupt_next = 1;
        u_line1.corrupt_next = 1;
        u_line2.corrupt_next = 1;
        u_line3.corrupt_next = 1;
        send_to_self(1);
        while (u_line0.corrupted + u_line1.corrupted + u_line2.corrupted + u_line3.corrupted == 0) begin
            cycles(4);
        end
        u_line0.corrupt_next = 0;
        u_line1.corrupt_next = 0;
        u_line2.corrupt_next = 0;
        u_line3.corrupt_next = 0;
        void'(expected.pop_front());
        next_seq++;
        send_to_self(6);
        cycles(3000);
        if (released.size() != 0) begin
            fail($sformatf("%0d cells released behind a lost head within 3,000 ns of a 65,535 ns deadline",
                           released.size()));
        end
        expect_register(REG_CELLS_LOST, 32'd0, "CELLS_LOST with a saturated deadline");
    endtask

    // ------------------------------------------------------------------------
    // test_mode: every clock mux selects core_clk, and the host side leaves
    // reset without a sync pulse
    // ------------------------------------------------------------------------
    task automatic run_test_mode();
        int rises [4];
        int toggles;
        bit last_phase;
        test_mode = 1'b1;
        cycles(20);
        rst_n = 1'b1;
        rx_rst_n = 1'b1;
        cycles(10);
        rises      = '{default: 0};
        toggles    = 0;
        last_phase = host_phase;
        repeat (64) begin
            @(posedge core_clk);
            #(0.25 * period_ns);
            for (int plane = 0; plane < 4; plane++) begin
                rises[plane] += tx_clk[plane];
            end
            @(negedge core_clk);
            for (int plane = 0; plane < 4; plane++) begin
                if (tx_clk[plane]) begin
                    fail($sformatf("serdes%0d_tx_clk high in the low phase of core_clk with test_mode set", plane));
                end
            end
            toggles   += host_phase != last_phase;
            last_phase = host_phase;
        end
        for (int plane = 0; plane < 4; plane++) begin
            if (rises[plane] != 64) begin
                fail($sformatf("serdes%0d_tx_clk high in %0d of 64 high phases of core_clk with test_mode set",
                               plane, rises[plane]));
            end
        end
        if (toggles != 64) begin
            fail($sformatf("host_phase toggled on %0d of 64 core_clk cycles with test_mode set", toggles));
        end
    endtask

    initial begin : main
        void'($value$plusargs("test=%s", test_name));
        case (test_name)
            "loop":      run_loop();
            "test_mode": run_test_mode();
            default:     fail({"unknown test ", test_name});
        endcase
        if (!failed) begin
            $display("FIGURE cycles %0d", now);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
