// ============================================================================
// fia_plane_tb.sv : partition testbench on its own SerDes loopback
// ============================================================================
`timescale 1ns/1ps

module fia_plane_tb;

    import fia_ref_pkg::*;

    localparam logic [7:0] PLANE_STATUS  = 8'h00;
    localparam logic [7:0] TX_CELLS      = 8'h04;
    localparam logic [7:0] RX_CELLS      = 8'h08;
    localparam logic [7:0] RX_CRC_ERRORS = 8'h0C;
    localparam logic [7:0] LOCK_LOSSES   = 8'h10;
    localparam logic [7:0] HB_LATENCY    = 8'h14;

    localparam int TX_CREDITS = 2;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic         core_clk        = 1'b0;
    logic         rst_n           = 1'b0;
    logic         plane_rst       = 1'b0;
    logic         sync_in         = 1'b0;
    logic [47:0]  time_in         = '0;
    logic [63:0]  tx_data         = '0;
    logic         tx_valid        = 1'b0;
    logic         tx_start        = 1'b0;
    logic         tx_pull;
    logic [63:0]  rx_data;
    logic         rx_valid;
    logic         rx_start;
    logic         rx_end;
    logic         hb_valid;
    logic [15:0]  hb_latency;
    logic         cfg_valid       = 1'b0;
    logic         cfg_write       = 1'b0;
    logic [7:0]   cfg_addr        = '0;
    logic [31:0]  cfg_wdata       = '0;
    logic         cfg_rvalid;
    logic [31:0]  cfg_rdata;
    logic [255:0] serdes_tx_data;
    logic         serdes_tx_clk;
    logic [255:0] serdes_rx_data  = '0;
    logic         serdes_rx_clk   = 1'b0;
    logic         serdes_rx_rst_n = 1'b0;
    logic         test_mode       = 1'b0;
    logic [3:0]   scan_out;

    fia_plane dut (
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .plane_rst       (plane_rst),
        .sync_in         (sync_in),
        .time_in         (time_in),
        .tx_data         (tx_data),
        .tx_valid        (tx_valid),
        .tx_start        (tx_start),
        .tx_pull         (tx_pull),
        .rx_data         (rx_data),
        .rx_valid        (rx_valid),
        .rx_start        (rx_start),
        .rx_end          (rx_end),
        .hb_valid        (hb_valid),
        .hb_latency      (hb_latency),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rvalid      (cfg_rvalid),
        .cfg_rdata       (cfg_rdata),
        .serdes_tx_data  (serdes_tx_data),
        .serdes_tx_clk   (serdes_tx_clk),
        .serdes_rx_data  (serdes_rx_data),
        .serdes_rx_clk   (serdes_rx_clk),
        .serdes_rx_rst_n (serdes_rx_rst_n),
        .test_mode       (test_mode),
        .scan_en         (1'b0),
        .scan_in         (4'd0),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------
    string  test_name   = "loopback";
    real    period_ns   = 1.0;
    longint now         = 0;
    bit     failed      = 1'b0;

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

    // The far end runs 100 ppm fast, so the loop line drains by one word in 10,000
    initial begin : receive_clock
        real rx_period;
        real next_edge;
        #(1.3);
        rx_period = 4.0 * period_ns * (1.0 - 100e-6);
        next_edge = $realtime;
        forever begin
            next_edge = next_edge + rx_period / 2.0;
            #(next_edge - $realtime);
            serdes_rx_clk = ~serdes_rx_clk;
        end
    end

    realtime core_rise       = 0.0;
    bit      plane_rst_last  = 1'b0;
    bit      word_at_release = 1'b0;

    always @(posedge core_clk) begin
        now++;
        core_rise = $realtime;
        if (plane_rst_last && !plane_rst) begin
            word_at_release = tx_valid && tx_start;
        end
        plane_rst_last = plane_rst;
    end

    // The chip time is far from zero, so that old stamps need no wrap
    localparam logic [47:0] TIME_BASE = 48'h0123_4567_89AB;

    always @(negedge core_clk) begin
        time_in <= TIME_BASE + 48'(now);
    end

    initial begin : watchdog
        #(40000.0 * period_ns);
        fail("watchdog after 40,000 cycles");
    end

    task automatic cycles(int count);
        repeat (count) @(negedge core_clk);
    endtask

    // ------------------------------------------------------------------------
    // Loop line from the transmit port to the receive port
    // ------------------------------------------------------------------------
    localparam int LINE_DEPTH = 6;

    logic [255:0] line [$];
    bit           tx_clock_last   = 1'b0;
    bit           tx_started      = 1'b0;
    int           tx_position     = 0;
    logic [255:0] beat_high       = '0;
    bit           beat_pending    = 1'b0;
    longint       stamp_shift     = 0;
    int           corrupt_next    = 0;
    logic [8:0]   corrupted_seq [$];
    bit           line_running    = 1'b0;
    int           markers_driven  = 0;
    int           spoil_marker    = -1;
    int           marker_burst    = 0;
    longint       marker_time [$];
    logic [255:0] slot_low        = '0;
    cell_t        leaving [$];
    longint       cells_left      = 0;
    bit           link_restart    = 1'b0;

    // Link words are taken half a core cycle after each transmit clock rise.
    // The link register is cleared on the first rise after rst_n rises, so
    // rises in reset, which can show a random start, are not read.
    always @(negedge core_clk) begin
        if (rst_n && serdes_tx_clk && !tx_clock_last) begin
            take_word(serdes_tx_data);
        end
        tx_clock_last = serdes_tx_clk;
    end

    function automatic void take_word(logic [255:0] word);
        int slot;

        // A plane reset ends the frame, and a new one follows the zero words
        if (link_restart && word == '0) begin
            link_restart = 1'b0;
            tx_started   = 1'b0;
            tx_position  = 0;
            leaving.delete();
        end

        // Zero words until the first frame marker
        if (!tx_started) begin
            if (word == '0) begin
                line.push_back(word);
                return;
            end
            if (word[63:0] != FRAME_MARKER) begin
                fail($sformatf("first non-zero transmit word is not a frame marker: 0x%064h", word));
            end
            tx_started = 1'b1;
        end
        if (word[63:0] == FRAME_MARKER) begin
            if (tx_position != 0 && tx_position != LINK_WORDS) begin
                fail($sformatf("frame marker at link word %0d of a frame", tx_position));
            end
            tx_position = 0;
        end
        else if (tx_position == 0 || tx_position == LINK_WORDS) begin
            fail("frame marker missing at the start of a frame");
        end
        slot = tx_position / 2;

        // Heartbeat restamped as if the far end's time bus were behind by stamp_shift
        if (tx_position == 0 && stamp_shift != 0) begin
            cell_t beat;
            logic [47:0] stamp;
            stamp = scramble(word[127:64], 1)[47:0];
            beat  = scramble_cell(heartbeat_cell(stamp - 48'(stamp_shift)), 0);
            word         = beat[255:0];
            beat_high    = beat[511:256];
            beat_pending = 1'b1;
        end
        else if (tx_position == 1 && beat_pending) begin
            word         = beat_high;
            beat_pending = 1'b0;
        end

        // Cells on the link, in the order sent
        if (slot != 0 && tx_position % 2 == 0) begin
            slot_low = word;
        end
        else if (slot != 0) begin
            cell_t   leaving_cell;
            header_t leaving_fields;
            leaving_cell   = scramble_cell({word, slot_low}, slot);
            leaving_fields = header_t'(leaving_cell[63:0]);
            if (leaving_fields.kind != TYPE_IDLE) begin
                if (leaving.size() == 0) begin
                    fail($sformatf("cell 0x%0128h left on the link with none sent", leaving_cell));
                end
                else if (leaving_cell != leaving[0]) begin
                    fail($sformatf("cell 0x%0128h left on the link, expected 0x%0128h", leaving_cell, leaving[0]));
                end
                else begin
                    void'(leaving.pop_front());
                    cells_left++;
                end
            end
        end

        // A payload bit of the next data cell flipped on the line
        if (tx_position % 2 == 0 && slot != 0 && corrupt_next > 0) begin
            header_t fields;
            fields = header_t'(scramble(word[63:0], 8 * slot));
            if (fields.kind == TYPE_DATA) begin
                word[100] = ~word[100];
                corrupted_seq.push_back(fields.seq);
                corrupt_next--;
            end
        end

        line.push_back(word);
        tx_position++;
    endfunction

    always @(negedge serdes_rx_clk) begin
        logic [255:0] word;
        word = '0;
        if (!line_running && line.size() >= LINE_DEPTH) begin
            line_running = 1'b1;
        end
        if (line_running && line.size() > 0) begin
            word = line.pop_front();
        end
        if (marker_burst > 0) begin
            word[63:0] = FRAME_MARKER;
            marker_burst--;
        end
        if (word[63:0] == FRAME_MARKER && serdes_rx_rst_n) begin
            markers_driven++;
            marker_time.push_back(now);
            if (markers_driven == spoil_marker) begin
                word[0] = ~word[0];
            end
        end
        serdes_rx_data <= word;
    end

    // ------------------------------------------------------------------------
    // Transmit cells from the queue side
    // ------------------------------------------------------------------------
    cell_t  to_send [$];
    cell_t  expected [$];
    int     credits     = TX_CREDITS;
    int     word_index  = -1;
    cell_t  current     = '0;
    longint cells_sent  = 0;
    longint pulls       = 0;
    longint pull_pulses = 0;
    int     plane_hold  = 0;
    int     reset_age   = 0;

    // TX_CELLS counts every tx_pull pulse. The partition registers plane_rst,
    // so the framer can still pick a cell on the first two edges after the
    // port rises. Those pulses free no credit, since the queue holds its count
    // at 2 in reset, and none may come later in the reset.
    always @(negedge core_clk) begin
        reset_age = plane_rst ? reset_age + 1 : 0;
        if (rst_n && tx_pull) begin
            pull_pulses++;
            if (reset_age > 2) begin
                fail($sformatf("tx_pull high in cycle %0d of a plane reset", reset_age));
            end
        end
    end

    // plane_rst is driven here, so that word 0 can meet its falling edge
    always @(negedge core_clk) begin
        plane_rst <= plane_hold > 0;
        if (!rst_n || plane_hold > 0) begin
            if (plane_hold > 0) begin
                plane_hold--;
            end
            credits    = TX_CREDITS;
            word_index = -1;
            tx_valid  <= 1'b0;
            tx_start  <= 1'b0;
        end
        else begin
            if (tx_pull) begin
                credits++;
                pulls++;
                if (credits > TX_CREDITS) begin
                    fail("tx_pull freed more buffers than cells were sent");
                end
            end
            if (word_index < 0 && credits > 0 && to_send.size() > 0) begin
                current    = to_send.pop_front();
                word_index = 0;
                credits--;
                expected.push_back(seal(current));
                leaving.push_back(seal(current));
                cells_sent++;
            end
            if (word_index >= 0) begin
                tx_valid   <= 1'b1;
                tx_start   <= word_index == 0;
                tx_data    <= current[64 * word_index +: 64];
                word_index  = word_index == 7 ? -1 : word_index + 1;
            end
            else begin
                tx_valid <= 1'b0;
                tx_start <= 1'b0;
                tx_data  <= 64'(~now);
            end
        end
    end

    // The crc field of a transmit cell is ignored, so it carries a pattern
    function automatic cell_t data_to_send(logic [8:0] seq);
        cell_t cell_data;
        cell_data = data_cell(5'd9, 5'd3, seq, 8'($urandom()), 2'($urandom()),
                              {14{$urandom()}});
        cell_data[31:0] = 32'hA5A5_0000 | 32'(seq);
        return cell_data;
    endfunction

    function automatic cell_t pair_to_send(int index);
        message_t messages [$];
        cell_t    cell_data;
        for (int message = 0; message < 3 + index % 5; message++) begin
            messages.push_back(count_message(5'($urandom()), 8'($urandom()), 9'($urandom())));
        end
        cell_data = pair_state_cell(5'd3, messages);
        cell_data[31:0] = ~cell_data[31:0];
        return cell_data;
    endfunction

    // ------------------------------------------------------------------------
    // Receive cells and heartbeats at the top side
    // ------------------------------------------------------------------------
    cell_t       arriving       = '0;
    int          arriving_index = -1;
    longint      cells_received = 0;
    longint      cells_dropped  = 0;
    logic [15:0] last_latency   = '0;
    longint      heartbeats     = 0;
    int          may_lose       = 0;

    always @(negedge core_clk) begin
        if (rst_n && rx_valid) begin
            if (rx_start != (arriving_index < 0)) begin
                fail($sformatf("rx_start %0b at word %0d of a cell", rx_start, arriving_index + 1));
            end
            if (arriving_index < 0) begin
                arriving_index = 0;
            end
            arriving[64 * arriving_index +: 64] = rx_data;
            if (rx_end != (arriving_index == 7)) begin
                fail($sformatf("rx_end %0b at word %0d of a cell", rx_end, arriving_index));
            end
            if (arriving_index == 7) begin
                cell_arrived(arriving);
                arriving_index = -1;
            end
            else begin
                arriving_index++;
            end
        end
        else if (rst_n && arriving_index >= 0) begin
            fail($sformatf("rx_valid fell at word %0d of a cell", arriving_index));
        end
        if (rst_n && hb_valid) begin
            last_latency = hb_latency;
            heartbeats++;
        end
    end

    // A cell that the line damaged is dropped by the partition and never
    // arrives. The first may_lose cells expected can be lost to a plane reset.
    function automatic void cell_arrived(cell_t cell_data);
        while (expected.size() > 0 && cell_data != expected[0]) begin
            header_t fields;
            fields = header_t'(expected[0][63:0]);
            if (may_lose > 0) begin
                void'(expected.pop_front());
                may_lose--;
                continue;
            end
            if (fields.kind != TYPE_DATA || corrupted_seq.size() == 0 || corrupted_seq[0] != fields.seq) begin
                fail($sformatf("received cell 0x%0128h, expected 0x%0128h", cell_data, expected[0]));
                return;
            end
            void'(corrupted_seq.pop_front());
            void'(expected.pop_front());
            cells_dropped++;
        end
        if (expected.size() == 0) begin
            fail($sformatf("received cell 0x%0128h with none sent", cell_data));
            return;
        end
        void'(expected.pop_front());
        if (may_lose > 0) begin
            may_lose--;
        end
        cells_received++;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration bus
    // ------------------------------------------------------------------------
    int outstanding = 0;

    always @(negedge core_clk) begin
        if (rst_n && cfg_rvalid) begin
            if (outstanding == 0) begin
                fail("cfg_rvalid without an access");
            end
            outstanding--;
        end
    end

    task automatic access(bit write, logic [7:0] address, logic [31:0] value, output logic [31:0] data);
        int waited;
        @(negedge core_clk);
        cfg_valid = 1'b1;
        cfg_write = write;
        cfg_addr  = address;
        cfg_wdata = value;
        outstanding++;
        @(negedge core_clk);
        cfg_valid = 1'b0;
        cfg_wdata = ~value;
        waited = 1;
        while (!cfg_rvalid) begin
            @(negedge core_clk);
            waited++;
            if (waited > 4) begin
                fail($sformatf("no answer within 4 cycles to an access at offset 0x%02h", address));
                return;
            end
        end
        if (waited < 2) begin
            fail($sformatf("access at offset 0x%02h answered after %0d cycle", address, waited));
        end
        data = cfg_rdata;
        if (write && data != 0) begin
            fail($sformatf("write to offset 0x%02h answered with data 0x%08h", address, data));
        end
        @(negedge core_clk);
        if (cfg_rvalid) begin
            fail($sformatf("second answer to an access at offset 0x%02h", address));
        end
    endtask

    task automatic read(logic [7:0] address, output logic [31:0] value);
        access(1'b0, address, 32'd0, value);
    endtask

    task automatic write(logic [7:0] address, logic [31:0] value);
        logic [31:0] ignored;
        access(1'b1, address, value, ignored);
    endtask

    task automatic expect_register(logic [7:0] address, logic [31:0] value, string name);
        logic [31:0] data;
        read(address, data);
        if (data != value) begin
            fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, value));
        end
    endtask

    task automatic wait_locked(longint limit);
        logic [31:0] status;
        longint      start;
        start = now;
        forever begin
            read(PLANE_STATUS, status);
            if (status[0]) begin
                break;
            end
            if (now - start > limit) begin
                fail($sformatf("receive side not locked %0d ns after the start of the wait", limit));
            end
            cycles(20);
        end
    endtask

    // ------------------------------------------------------------------------
    // Start-up
    // ------------------------------------------------------------------------
    task automatic start_up();
        cycles(20);
        rst_n = 1'b1;
        @(negedge serdes_rx_clk);
        serdes_rx_rst_n = 1'b1;
        cycles(12);
        sync_in = 1'b1;
        cycles(1);
        sync_in = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // loopback: cells, CRC errors, heartbeat latency, relock, registers
    // ------------------------------------------------------------------------
    task automatic run_loopback();
        logic [31:0] value;
        logic [8:0]  seq;
        longint      base;
        start_up();
        wait_locked(2000);
        expect_register(PLANE_STATUS, 32'h1, "PLANE_STATUS after lock");

        // Data and pair-state cells back to back, two of them damaged on the line
        seq = 9'd0;
        for (int index = 0; index < 240; index++) begin
            if (index % 24 == 11) begin
                to_send.push_back(pair_to_send(index));
            end
            else begin
                to_send.push_back(data_to_send(seq));
                seq++;
            end
            if (index == 60 || index == 150) begin
                corrupt_next++;
            end
        end
        while (to_send.size() > 0) begin
            cycles(50);
        end
        cycles(400);
        if (expected.size() != 0 || corrupted_seq.size() != 0) begin
            fail($sformatf("%0d cells never arrived, %0d damaged cells not dropped",
                           expected.size(), corrupted_seq.size()));
        end
        if (cells_dropped != 2 || cells_received != 238) begin
            fail($sformatf("%0d cells received and %0d dropped, expected 238 and 2", cells_received, cells_dropped));
        end
        expect_register(TX_CELLS,      32'(pull_pulses),    "TX_CELLS");
        expect_register(RX_CELLS,      32'(cells_received), "RX_CELLS");
        expect_register(RX_CRC_ERRORS, 32'd2,               "RX_CRC_ERRORS");
        expect_register(LOCK_LOSSES,   32'd0,               "LOCK_LOSSES");
        if (pulls != cells_sent) begin
            fail($sformatf("%0d tx_pull pulses for %0d cells", pulls, cells_sent));
        end

        // Heartbeat latency against the far end's time bus
        if (heartbeats == 0 || last_latency < 16 || last_latency > 200) begin
            fail($sformatf("heartbeat latency %0d ns over the loop after %0d heartbeats", last_latency, heartbeats));
        end
        base = last_latency;
        expect_register(HB_LATENCY, 32'(base), "HB_LATENCY");
        check_latency(1000, base + 1000, "a stamp 1,000 ns old");
        check_latency(70000, 16'hFFFF, "a stamp 70,000 ns old");
        check_latency(longint'(1) << 40, 16'hFFFF, "a stamp 2^40 ns old");
        check_latency(-(base + 500), 0, "a stamp 500 ns ahead");
        check_latency(0, base, "the loop stamp");

        // A damaged second marker after a receive reset sends the aligner back to its hunt
        write(LOCK_LOSSES, 32'd0);
        cycles(100);
        @(negedge serdes_rx_clk);
        serdes_rx_rst_n = 1'b0;
        repeat (3) @(negedge serdes_rx_clk);
        markers_driven = 0;
        marker_time.delete();
        spoil_marker = 2;
        serdes_rx_rst_n = 1'b1;
        while (marker_time.size() < 4) begin
            read(PLANE_STATUS, value);
            if (value[0]) begin
                fail($sformatf("locked again after %0d markers, the second of them damaged", marker_time.size()));
            end
            cycles(10);
        end
        wait_locked(400);
        if (now > marker_time[3] + 256 + 100) begin
            fail($sformatf("locked %0d ns after the fourth good marker", now - marker_time[3] - 256));
        end
        spoil_marker = -1;
        expect_register(LOCK_LOSSES, 32'd0, "LOCK_LOSSES after a failed hunt");
        short_receive_reset();

        // Offsets without a register answer and change nothing
        begin
            logic [31:0] earlier [4];
            read(TX_CELLS,      earlier[0]);
            read(RX_CELLS,      earlier[1]);
            read(RX_CRC_ERRORS, earlier[2]);
            read(LOCK_LOSSES,   earlier[3]);
            for (int address = 'h18; address < 'h100; address += 'h14) begin
                write(8'(address), 32'hFFFF_FFFF);
                read(8'(address), value);
            end
            write(8'h06, 32'hFFFF_FFFF);
            expect_register(TX_CELLS,      earlier[0], "TX_CELLS after writes to free offsets");
            expect_register(RX_CELLS,      earlier[1], "RX_CELLS after writes to free offsets");
            expect_register(RX_CRC_ERRORS, earlier[2], "RX_CRC_ERRORS after writes to free offsets");
            expect_register(LOCK_LOSSES,   earlier[3], "LOCK_LOSSES after writes to free offsets");
        end

        plane_reset_in_traffic();
    endtask

    // The two cells sent at the release leave in the first frame, which the
    // receiver, itself restarting, cannot lock to. They are checked on the
    // link, and the traffic after the relock is checked end to end.
    task automatic plane_reset_in_traffic();
        logic [8:0] seq;
        longint     pulls_before;
        longint     sent_before;
        longint     left_before;
        longint     start;

        // Reset with cells in the buffers and on the link
        seq = 9'd300;
        for (int index = 0; index < 30; index++) begin
            to_send.push_back(data_to_send(seq));
            seq++;
        end
        cycles(120);
        if (to_send.size() == 0) begin
            fail("cells ran out before the plane reset");
        end
        @(posedge core_clk);
        plane_hold   = 40;
        to_send.delete();
        may_lose     = expected.size();
        link_restart = 1'b1;
        cycles(20);
        expect_register(PLANE_STATUS, 32'h2, "PLANE_STATUS in a plane reset");

        // Two cells from the first cycle after plane_rst falls
        pulls_before = pulls;
        sent_before  = cells_sent;
        left_before  = cells_left;
        to_send.push_back(data_to_send(seq));
        to_send.push_back(data_to_send(seq + 9'd1));
        seq += 9'd2;
        may_lose += 2;
        start = now;
        while (cells_left < left_before + 2) begin
            if (now - start > 1000) begin
                fail($sformatf("%0d of the two cells sent at the end of a plane reset left on the link",
                               cells_left - left_before));
            end
            cycles(1);
        end
        if (!word_at_release) begin
            fail("word 0 was not on tx_data in the first cycle after plane_rst fell");
        end
        cycles(100);
        if (pulls - pulls_before != 2) begin
            fail($sformatf("%0d tx_pull pulses for the two cells sent at the end of a plane reset",
                           pulls - pulls_before));
        end

        // Cells end to end once the receiver has locked again
        wait_locked(2000);
        for (int index = 0; index < 16; index++) begin
            to_send.push_back(data_to_send(seq));
            seq++;
        end
        while (to_send.size() > 0) begin
            cycles(50);
        end
        cycles(400);
        if (expected.size() != 0 || leaving.size() != 0) begin
            fail($sformatf("%0d cells never arrived and %0d never left after a plane reset",
                           expected.size(), leaving.size()));
        end
        if (pulls - pulls_before != cells_sent - sent_before) begin
            fail($sformatf("%0d tx_pull pulses for %0d cells after a plane reset",
                           pulls - pulls_before, cells_sent - sent_before));
        end
        expect_register(TX_CELLS, 32'(pull_pulses), "TX_CELLS after a plane reset");
    endtask

    // The pulse spans a single rising edge of serdes_rx_clk, which falls in
    // the last core_clk cycle before the release. The read side then has to
    // wait out its own synchronizer, or it takes the old write pointer and
    // reads the old FIFO contents, which are filled with frame markers here.
    task automatic short_receive_reset();
        logic [31:0] value;
        real         rx_period;
        real         offset;
        realtime     release_time;
        int          markers;

        // Receive clock edge well inside a core_clk cycle
        rx_period = 4.0 * period_ns * (1.0 - 100e-6);
        forever begin
            @(posedge serdes_rx_clk);
            offset = $realtime - core_rise;
            if (offset > 0.2 * period_ns && offset < 0.8 * period_ns) begin
                break;
            end
            repeat (LINK_WORDS * 4) @(posedge serdes_rx_clk);
        end

        // Eight markers into the FIFO, well ahead of the next real one
        markers = markers_driven;
        while (markers_driven == markers) begin
            @(posedge serdes_rx_clk);
        end
        repeat (LINK_WORDS / 2) @(posedge serdes_rx_clk);
        marker_burst = 8;
        repeat (10) @(posedge serdes_rx_clk);

        // Pulse around the next receive clock edge
        offset       = $realtime - core_rise;
        release_time = $realtime + rx_period + (period_ns - offset) / 2.0;
        #(rx_period - offset - 0.25 * period_ns);
        serdes_rx_rst_n = 1'b0;
        #(release_time - $realtime);
        markers_driven  = 0;
        marker_time.delete();
        serdes_rx_rst_n = 1'b1;

        // Lock again at the third marker after the release
        while (marker_time.size() < 3) begin
            read(PLANE_STATUS, value);
            if (value[0]) begin
                fail($sformatf("locked %0d markers after a short receive reset", marker_time.size()));
            end
            cycles(10);
        end
        wait_locked(400);
        if (now > marker_time[2] + 100) begin
            fail($sformatf("locked %0d ns after the third marker that followed a short receive reset",
                           now - marker_time[2]));
        end
        expect_register(LOCK_LOSSES, 32'd0, "LOCK_LOSSES after a short receive reset");
    endtask

    // The heartbeat of the next full frame shows the new stamp
    task automatic check_latency(longint shift, longint expected_value, string label);
        longint after;
        stamp_shift = shift;
        cycles(LINK_WORDS * 4 * 2 + 100);
        after = heartbeats;
        cycles(LINK_WORDS * 4 + 20);
        if (heartbeats == after) begin
            fail($sformatf("%s: no heartbeat received", label));
        end
        if (longint'(last_latency) < expected_value - 2 || longint'(last_latency) > expected_value + 2) begin
            fail($sformatf("%s: hb_latency %0d, expected %0d", label, last_latency, expected_value));
        end
        expect_register(HB_LATENCY, 32'(last_latency), $sformatf("HB_LATENCY for %s", label));
    endtask

    // ------------------------------------------------------------------------
    // test_mode: every clock mux selects core_clk
    // ------------------------------------------------------------------------
    task automatic run_test_mode();
        int rises;
        bit last;
        test_mode = 1'b1;
        start_up();
        cycles(10);
        rises = 0;
        last  = serdes_tx_clk;
        repeat (64) begin
            @(negedge core_clk);
            if (serdes_tx_clk) begin
                fail("serdes_tx_clk high in the low phase of core_clk with test_mode set");
            end
            @(posedge core_clk);
            #(0.25 * period_ns);
            rises += serdes_tx_clk;
        end
        if (rises != 64) begin
            fail($sformatf("serdes_tx_clk high in %0d of 64 high phases of core_clk with test_mode set", rises));
        end
    endtask

    initial begin : main
        void'($value$plusargs("test=%s", test_name));
        case (test_name)
            "loopback":  run_loopback();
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
