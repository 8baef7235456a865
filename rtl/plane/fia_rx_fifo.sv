// ============================================================================
// fia_rx_fifo.sv : receive input register and asynchronous FIFO
// ============================================================================
module fia_rx_fifo (
    input  logic         rx_clk,
    input  logic         core_clk,
    input  logic         reset_in_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [255:0] serdes_rx_data,
    output logic         read_reset_n,
    input  logic         read_pop,
    output logic         read_valid,
    output logic [255:0] read_data
);

    logic         write_rst_n;
    logic         read_rst_n;
    logic [255:0] rx_word;
    logic [255:0] memory [8];
    logic [3:0]   write_pointer;
    logic [3:0]   write_gray;
    logic [3:0]   write_gray_synced;
    logic [3:0]   read_pointer;
    logic [3:0]   read_gray;
    logic [3:0]   read_gray_synced;
    logic         full;
    logic [3:0]   write_pointer_next;
    logic [7:0]   row_clk;
    logic [3:0]   read_pointer_step;
    logic [3:0]   read_gray_step;
    logic         empty;
    logic         empty_after_pop;
    logic         empty_after_hold;

    // ------------------------------------------------------------------------
    // Resets per side
    // ------------------------------------------------------------------------
    fia_reset_sync u_write_reset_sync (
        .clk       (rx_clk),
        .rst_in_n  (reset_in_n),
        .test_mode (test_mode),
        .rst_out_n (write_rst_n)
    );

    fia_reset_sync u_read_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (reset_in_n),
        .test_mode (test_mode),
        .rst_out_n (read_rst_n)
    );

    assign read_reset_n = read_rst_n;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    always_ff @(posedge rx_clk) begin
        rx_word <= serdes_rx_data;
    end

    // A full FIFO drops the word. The read side drains faster than the link
    // fills, so this happens only on a broken clock.
    assign full               = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
    assign write_pointer_next = write_pointer + {3'd0, !full};

    always_ff @(posedge rx_clk) begin
        if (!write_rst_n) begin
            write_pointer <= 4'd0;
            write_gray    <= 4'd0;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_row
        fia_clock_gate u_row_gate (
            .clk       (rx_clk),
            .enable    (write_rst_n && !full && (write_pointer[2:0] == 3'(k))),
            .scan_en   (scan_en),
            .clk_gated (row_clk[k])
        );

        logic [255:0] row;

        always_ff @(posedge row_clk[k]) begin
            row <= rx_word;
        end

        assign memory[k] = row;
    end

    // Both synchronizers run without reset. Each side stays in reset for two
    // cycles of its own clock after release, which flushes them, so their
    // flops stay plain scan flops.
    fia_sync2 #(
        .WIDTH (4)
    ) u_read_pointer_sync (
        .clk      (rx_clk),
        .rst_n    (1'b1),
        .async_in (read_gray),
        .sync_out (read_gray_synced)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    fia_sync2 #(
        .WIDTH (4)
    ) u_write_pointer_sync (
        .clk      (core_clk),
        .rst_n    (1'b1),
        .async_in (write_gray),
        .sync_out (write_gray_synced)
    );

    // Both outcomes of the pop are prepared from registers, so the pop itself
    // only selects between them.
    assign read_pointer_step = read_pointer + 4'd1;
    assign read_gray_step    = read_pointer_step ^ (read_pointer_step >> 1);
    assign empty_after_pop   = (read_gray_step == write_gray_synced);
    assign empty_after_hold  = (read_gray == write_gray_synced);

    // A write seen one cycle late only delays the read
    always_ff @(posedge core_clk) begin
        if (!read_rst_n) begin
            read_pointer <= 4'd0;
            read_gray    <= 4'd0;
            empty        <= 1'b1;
        end else if (read_pop) begin
            read_pointer <= read_pointer_step;
            read_gray    <= read_gray_step;
            empty        <= empty_after_pop;
        end else begin
            empty        <= empty_after_hold;
        end
    end

    // The head entry is read in place, and the aligner register is the
    // FIFO output register.
    assign read_valid = !empty;
    assign read_data  = memory[read_pointer[2:0]];

endmodule
