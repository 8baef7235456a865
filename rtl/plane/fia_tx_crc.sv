// ============================================================================
// fia_tx_crc.sv : transmit cell CRC for both buffers
// ============================================================================
module fia_tx_crc
    import fia_link_pkg::*;
(
    input  logic        clk,
    input  logic        scan_en,
    input  logic        write,
    input  logic        write_buffer,
    input  logic [2:0]  write_index,
    input  logic [63:0] write_data,
    output logic [31:0] cell0_crc,
    output logic [31:0] cell1_crc
);

    logic        running_clk;
    logic        cell0_clk;
    logic        cell1_clk;
    logic        last;
    logic [31:0] running;
    logic [31:0] crc_next;

    // ------------------------------------------------------------------------
    // Running CRC
    // ------------------------------------------------------------------------
    // Cells arrive one at a time, so one CRC engine serves both buffers.
    assign last     = (write_index == 3'd7);
    assign crc_next = (write_index == 3'd0) ? crc_step(CRC_INIT, {write_data[63:32], 32'd0}) : crc_step(running, write_data);

    fia_clock_gate u_running_gate (
        .clk       (clk),
        .enable    (write),
        .scan_en   (scan_en),
        .clk_gated (running_clk)
    );

    always_ff @(posedge running_clk) begin
        running <= crc_next;
    end

    // ------------------------------------------------------------------------
    // Final CRC per buffer
    // ------------------------------------------------------------------------
    fia_clock_gate u_cell0_gate (
        .clk       (clk),
        .enable    (write && last && !write_buffer),
        .scan_en   (scan_en),
        .clk_gated (cell0_clk)
    );

    fia_clock_gate u_cell1_gate (
        .clk       (clk),
        .enable    (write && last && write_buffer),
        .scan_en   (scan_en),
        .clk_gated (cell1_clk)
    );

    always_ff @(posedge cell0_clk) begin
        cell0_crc <= ~crc_next;
    end

    always_ff @(posedge cell1_clk) begin
        cell1_crc <= ~crc_next;
    end

endmodule
