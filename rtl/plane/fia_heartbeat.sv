// ============================================================================
// fia_heartbeat.sv : heartbeat stamp and CRC
// ============================================================================
module fia_heartbeat
    import fia_link_pkg::*;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        capture,
    input  logic [47:0] time_now,
    output logic [47:0] stamp,
    output logic [31:0] crc
);

    // The capture is taken 32 transmit words ahead of the frame marker. The
    // offset is the fixed number of core_clk cycles from that capture to the
    // edge that loads the marker into serdes_tx_data, plus the input register.
    localparam logic [23:0] STAMP_OFFSET = 24'd39;

    logic [24:0] sum_low;
    logic [23:0] time_high;
    logic [31:0] crc_state;
    logic [3:0]  step;
    logic        capture_clk;
    logic        stamp_clk;
    logic        crc_clk;

    // ------------------------------------------------------------------------
    // Stamp, added in two halves
    // ------------------------------------------------------------------------
    fia_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture),
        .scan_en   (scan_en),
        .clk_gated (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        sum_low   <= {1'b0, time_now[23:0]} + {1'b0, STAMP_OFFSET};
        time_high <= time_now[47:24];
    end

    fia_clock_gate u_stamp_gate (
        .clk       (clk),
        .enable    (reset || (step == 4'd1)),
        .scan_en   (scan_en),
        .clk_gated (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
        if (reset) begin
            stamp <= 48'd0;
        end else begin
            stamp <= {time_high + {23'd0, sum_low[24]}, sum_low[23:0]};
        end
    end

    // ------------------------------------------------------------------------
    // CRC over words 1 to 7
    // ------------------------------------------------------------------------
    // Word 1 holds the stamp and words 2 to 7 are zero, so one step a cycle
    // finishes well before the frame marker.
    always_ff @(posedge clk) begin
        if (reset) begin
            step <= 4'd0;
        end else if (capture) begin
            step <= 4'd1;
        end else if (step == 4'd8) begin
            step <= 4'd0;
        end else if (step != 4'd0) begin
            step <= step + 4'd1;
        end
    end

    fia_clock_gate u_crc_gate (
        .clk       (clk),
        .enable    (reset || (step >= 4'd2)),
        .scan_en   (scan_en),
        .clk_gated (crc_clk)
    );

    always_ff @(posedge crc_clk) begin
        if (reset) begin
            crc_state <= CRC_INIT;
        end else if (step == 4'd2) begin
            crc_state <= crc_step(CRC_INIT, {16'd0, stamp});
        end else begin
            crc_state <= crc_step(crc_state, 64'd0);
        end
    end

    assign crc = ~crc_state;

endmodule
