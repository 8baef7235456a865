// ============================================================================
// fia_xcheck_tb.sv : unknown control outputs after reset
// ============================================================================
`timescale 1ns / 1ps

module fia_xcheck_tb;

    // ------------------------------------------------------------------------
    // Stimulus settings
    // ------------------------------------------------------------------------
    localparam int RESET_CYCLES = 24;
    localparam int SYNC_DELAY   = 12;
    localparam int RUN_CYCLES   = 3000;
    localparam int RERUN_CYCLES = 1200;
    localparam int RESET_SETTLE = 4;

    logic         core_clk = 1'b0;
    logic         rst_n;
    logic         sync_in  = 1'b0;
    logic [47:0]  time_in  = 48'd0;
    logic [3:0]   rx_clk   = 4'd0;
    logic         checking = 1'b0;
    logic         in_reset = 1'b0;
    int           reset_age = 0;
    int           cycle    = 0;
    int           errors   = 0;
    int           checks   = 0;

    wire          host_in_ready;
    wire          host_out_valid;
    wire [511:0]  host_out_data;
    wire          host_credit_valid;
    wire [4:0]    host_credit_dest;
    wire [4:0]    host_credit_count;
    wire          host_phase;
    wire [255:0]  tx_data [4];
    wire [3:0]    tx_clk;
    wire [23:0]   scan_out;

    // ------------------------------------------------------------------------
    // Clocks and time bus
    // ------------------------------------------------------------------------
    always #0.5 core_clk = !core_clk;

    // Receive clocks run 100 ppm fast, each plane at its own phase
    for (genvar plane = 0; plane < 4; plane++) begin : g_rx_clock
        initial begin
            #(0.3 + 0.7 * plane);
            forever #1.9998 rx_clk[plane] = !rx_clk[plane];
        end
    end

    always @(posedge core_clk) begin
        time_in   <= time_in + 48'd1;
        cycle     <= cycle + 1;
        reset_age <= in_reset ? reset_age + 1 : 0;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    // Every plane is looped back, so the receive side locks to its own idle
    // frames a few hundred cycles after the link leaves reset.
    fia dut (
        .core_clk          (core_clk),
        .rst_n             (rst_n),
        .sync_in           (sync_in),
        .time_in           (time_in),
        .host_in_valid     (1'b0),
        .host_in_data      (512'd0),
        .host_in_ready     (host_in_ready),
        .host_out_valid    (host_out_valid),
        .host_out_data     (host_out_data),
        .host_out_ready    (1'b1),
        .host_credit_valid (host_credit_valid),
        .host_credit_dest  (host_credit_dest),
        .host_credit_count (host_credit_count),
        .host_phase        (host_phase),
        .serdes0_tx_data   (tx_data[0]),
        .serdes0_tx_clk    (tx_clk[0]),
        .serdes0_rx_data   (tx_data[0]),
        .serdes0_rx_clk    (rx_clk[0]),
        .serdes0_rx_rst_n  (1'b1),
        .serdes1_tx_data   (tx_data[1]),
        .serdes1_tx_clk    (tx_clk[1]),
        .serdes1_rx_data   (tx_data[1]),
        .serdes1_rx_clk    (rx_clk[1]),
        .serdes1_rx_rst_n  (1'b1),
        .serdes2_tx_data   (tx_data[2]),
        .serdes2_tx_clk    (tx_clk[2]),
        .serdes2_rx_data   (tx_data[2]),
        .serdes2_rx_clk    (rx_clk[2]),
        .serdes2_rx_rst_n  (1'b1),
        .serdes3_tx_data   (tx_data[3]),
        .serdes3_tx_clk    (tx_clk[3]),
        .serdes3_rx_data   (tx_data[3]),
        .serdes3_rx_clk    (rx_clk[3]),
        .serdes3_rx_rst_n  (1'b1),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (24'd0),
        .scan_out          (scan_out)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // One row a port, counted apart in and out of reset. The partition
    // outputs are read on the top's own nets, one bit or word a plane.
    localparam int PORTS = 21;

    function automatic string port_name(input int port);
        case (port)
            0:       return "host_in_ready";
            1:       return "host_out_valid";
            2:       return "host_credit_valid";
            3:       return "host_phase";
            4:       return "scan_out";
            5:       return "serdesN_tx_clk";
            10:      return "host_out_data";
            11:      return "host_credit_dest/count";
            12:      return "u_planeN.tx_pull";
            13:      return "u_planeN.rx_valid";
            14:      return "u_planeN.rx_start";
            15:      return "u_planeN.rx_end";
            16:      return "u_planeN.hb_valid";
            17:      return "u_planeN.cfg_rvalid";
            18:      return "u_planeN.rx_data";
            19:      return "u_planeN.hb_latency";
            20:      return "u_planeN.cfg_rdata";
            default: return $sformatf("serdes%0d_tx_data", port - 6);
        endcase
    endfunction

    int unknown_count [2][PORTS];
    int first_unknown [2][PORTS];
    int last_unknown  [2][PORTS];

    // The specification holds the host handshakes and the transmit words
    // from the cycle rst_n falls. Other outputs leave a synchronous reset a
    // few cycles after it falls, so they are checked in reset after that.
    function automatic logic held_in_reset(input int port);
        return port <= 2 || (port >= 6 && port <= 9);
    endfunction

    task automatic expect_known(input int port, input logic unknown);
        if (in_reset && reset_age < RESET_SETTLE && !held_in_reset(port)) begin
            return;
        end
        checks++;
        if (unknown) begin
            errors++;
            if (unknown_count[in_reset][port] == 0) begin
                first_unknown[in_reset][port] = cycle;
            end
            unknown_count[in_reset][port]++;
            last_unknown[in_reset][port] = cycle;
        end
    endtask

    // Outputs are sampled mid-cycle, away from the core_clk edge. Data
    // buses count only while their valid is high.
    always @(negedge core_clk) begin
        if (checking) begin
            expect_known(0, $isunknown(host_in_ready));
            expect_known(1, $isunknown(host_out_valid));
            expect_known(2, $isunknown(host_credit_valid));
            expect_known(3, $isunknown(host_phase));
            expect_known(4, $isunknown(scan_out));
            expect_known(5, $isunknown(tx_clk));
            for (int plane = 0; plane < 4; plane++) begin
                expect_known(6 + plane, $isunknown(tx_data[plane]));
            end
            if (host_out_valid === 1'b1) begin
                expect_known(10, $isunknown(host_out_data));
            end
            if (host_credit_valid === 1'b1) begin
                expect_known(11, $isunknown({host_credit_dest, host_credit_count}));
            end

            expect_known(12, $isunknown(dut.tx_pull));
            expect_known(13, $isunknown(dut.rx_valid));
            expect_known(14, $isunknown(dut.rx_start));
            expect_known(15, $isunknown(dut.rx_end));
            expect_known(16, $isunknown(dut.hb_valid));
            expect_known(17, $isunknown(dut.plane_cfg_rvalid));
            for (int plane = 0; plane < 4; plane++) begin
                if (dut.rx_valid[plane] === 1'b1) begin
                    expect_known(18, $isunknown(dut.rx_data[64*plane +: 64]));
                end
                if (dut.hb_valid[plane] === 1'b1) begin
                    expect_known(19, $isunknown(dut.hb_latency[16*plane +: 16]));
                end
                if (dut.plane_cfg_rvalid[plane] === 1'b1) begin
                    expect_known(20, $isunknown(dut.plane_cfg_rdata[32*plane +: 32]));
                end
            end
        end
    end

    task automatic report_unknown();
        for (int phase = 0; phase < 2; phase++) begin
            for (int port = 0; port < PORTS; port++) begin
                if (unknown_count[phase][port] != 0) begin
                    $display("X/Z  %-22s %-9s %6d samples, cycles %0d to %0d", port_name(port),
                             phase ? "in reset" : "running", unknown_count[phase][port],
                             first_unknown[phase][port], last_unknown[phase][port]);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    task automatic reset_and_run(input int run_cycles);
        rst_n    = 1'b0;
        in_reset = 1'b1;
        repeat (RESET_CYCLES) @(posedge core_clk);
        #0.3 rst_n = 1'b1;
        in_reset = 1'b0;
        repeat (SYNC_DELAY) @(posedge core_clk);
        sync_in <= 1'b1;
        @(posedge core_clk);
        sync_in <= 1'b0;
        repeat (run_cycles) @(posedge core_clk);
    endtask

    initial begin
        $display("stimulus: rst_n low %0d cycles from power-on with every clock running, sync_in %0d cycles",
                 RESET_CYCLES, SYNC_DELAY);
        $display("  after the release, %0d cycles, then rst_n again in mid-run and %0d cycles;",
                 RUN_CYCLES, RERUN_CYCLES);
        $display("  planes looped back on receive clocks 100 ppm fast, host idle, serdesN_rx_rst_n high");

        // Power-on: every register starts unknown and rst_n falls from X
        rst_n = 1'bx;
        #0.2;
        checking = 1'b1;
        reset_and_run(RUN_CYCLES);

        // Second reset in mid-run, checked from the cycle rst_n falls
        #0.2;
        reset_and_run(RERUN_CYCLES);

        report_unknown();
        $display("%0d cycles, %0d output samples, %0d unknown", cycle, checks, errors);
        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
