// ============================================================================
// scan_flush_tb.sv : shift patterns through every scan chain
// ============================================================================
`timescale 1ns / 1ps

module scan_flush_tb;

    // Chain count, lengths and inversions traced from the netlist
    `include "chains.vh"

    // ------------------------------------------------------------------------
    // Chain table
    // ------------------------------------------------------------------------
    function automatic int chain_length(input int chain);
        return int'(CHAIN_LENGTHS[16*chain +: 16]);
    endfunction

    function automatic int longest_chain();
        int longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain_length(chain) > longest) begin
                longest = chain_length(chain);
            end
        end
        return longest;
    endfunction

    localparam int LONGEST = longest_chain();
    localparam int SHIFTS  = 2 * LONGEST + 8;

    // ------------------------------------------------------------------------
    // Shift mode
    // ------------------------------------------------------------------------
    logic              core_clk  = 1'b0;
    logic              rst_n     = 1'b0;
    logic              test_mode = 1'b1;
    logic              scan_en   = 1'b1;
    logic [CHAINS-1:0] scan_in   = '0;
    wire  [CHAINS-1:0] scan_out;

    // 100 MHz, the shift clock of the specification
    always #5 core_clk = !core_clk;

`ifdef LEVEL_FIA
    fia dut (
        .core_clk         (core_clk),
        .rst_n            (rst_n),
        .sync_in          (1'b0),
        .time_in          (48'd0),
        .host_in_valid    (1'b0),
        .host_in_data     (512'd0),
        .host_out_ready   (1'b0),
        .serdes0_rx_data  (256'd0),
        .serdes0_rx_clk   (1'b0),
        .serdes0_rx_rst_n (rst_n),
        .serdes1_rx_data  (256'd0),
        .serdes1_rx_clk   (1'b0),
        .serdes1_rx_rst_n (rst_n),
        .serdes2_rx_data  (256'd0),
        .serdes2_rx_clk   (1'b0),
        .serdes2_rx_rst_n (rst_n),
        .serdes3_rx_data  (256'd0),
        .serdes3_rx_clk   (1'b0),
        .serdes3_rx_rst_n (rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );
`else
    fia_plane dut (
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .plane_rst       (1'b0),
        .sync_in         (1'b0),
        .time_in         (48'd0),
        .tx_data         (64'd0),
        .tx_valid        (1'b0),
        .tx_start        (1'b0),
        .cfg_valid       (1'b0),
        .cfg_write       (1'b0),
        .cfg_addr        (8'd0),
        .cfg_wdata       (32'd0),
        .serdes_rx_data  (256'd0),
        .serdes_rx_clk   (1'b0),
        .serdes_rx_rst_n (rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );
`endif

    // ------------------------------------------------------------------------
    // Patterns and checks
    // ------------------------------------------------------------------------
    // Every chain gets its own pseudo-random stream. Inputs change and
    // outputs are read at the falling edge, so the bit shifted in at one
    // falling edge leaves a chain of n flops at the falling edge n cycles on.
    // A lockup latch is closed while its clock is high and counts no cycle,
    // so a latch that added one would fail every bit after it.
    logic [31:0]      lfsr    [CHAINS];
    logic [LONGEST:0] shifted [CHAINS];
    int               checked [CHAINS];
    int               wrong   [CHAINS];
    int               first_wrong [CHAINS];
    logic             expected;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain]    = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
            shifted[chain] = '0;
            checked[chain] = 0;
            wrong[chain]   = 0;
        end

        $display("shift mode: test_mode and scan_en high, core_clk at 100 MHz, %0d shifts into %0d chains",
                 SHIFTS, CHAINS);

        // Reset is released after a few shifts. Shifting does not depend on it.
        for (int shift = 0; shift < SHIFTS; shift++) begin
            @(negedge core_clk);
            if (shift == 4) begin
                rst_n = 1'b1;
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (shift >= chain_length(chain)) begin
                    expected = shifted[chain][chain_length(chain) - 1] ^ CHAIN_INVERTS[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (wrong[chain] == 0) begin
                            first_wrong[chain] = shift;
                        end
                        wrong[chain]++;
                    end
                end
                lfsr[chain]    = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0040_0007 : 32'd0);
                scan_in[chain] = lfsr[chain][0];
                shifted[chain] = {shifted[chain][LONGEST-1:0], lfsr[chain][0]};
            end
        end

        // Report
        begin
            int failed = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (wrong[chain] != 0 || checked[chain] < chain_length(chain)) begin
                    failed++;
                    $display("chain %2d  %5d flops  %s  %5d bits checked, %0d wrong from shift %0d",
                             chain, chain_length(chain), CHAIN_INVERTS[chain] ? "inverting" : "direct   ",
                             checked[chain], wrong[chain], first_wrong[chain]);
                end else begin
                    $display("chain %2d  %5d flops  %s  %5d bits checked, all as shifted in",
                             chain, chain_length(chain), CHAIN_INVERTS[chain] ? "inverting" : "direct   ",
                             checked[chain]);
                end
            end
            $display("%0d shifts, %0d of %0d chains failed", SHIFTS, failed, CHAINS);
            if (failed == 0) begin
                $display("SCAN FLUSH PASS");
            end else begin
                $display("SCAN FLUSH FAIL");
            end
        end
        $finish;
    end

endmodule
