// ============================================================================
// fia_tx_cell.sv : transmit cell buffer
// ============================================================================
module fia_tx_cell (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        write,
    input  logic [2:0]  write_index,
    input  logic [63:0] write_data,
    input  logic        take,
    input  logic [2:0]  read_index,
    output logic        available,
    output logic [63:0] read_data
);

    logic [63:32] header;
    logic [63:0]  words [1:7];
    logic [7:0]   word_clk;

    // ------------------------------------------------------------------------
    // Word store
    // ------------------------------------------------------------------------
    // The crc field of the header is not stored. The CRC is added at the
    // gearbox, after the cell has been scrambled.
    for (genvar k = 0; k < 8; k++) begin : g_word
        fia_clock_gate u_word_gate (
            .clk       (clk),
            .enable    (write && (write_index == 3'(k))),
            .scan_en   (scan_en),
            .clk_gated (word_clk[k])
        );
    end

    always_ff @(posedge word_clk[0]) begin
        header <= write_data[63:32];
    end

    for (genvar k = 1; k < 8; k++) begin : g_store
        logic [63:0] stored;

        always_ff @(posedge word_clk[k]) begin
            stored <= write_data;
        end

        assign words[k] = stored;
    end

    // ------------------------------------------------------------------------
    // Ready flag
    // ------------------------------------------------------------------------
    // The cell can be picked once word 1 is stored. The top sends the eight
    // words on consecutive cycles, so each word is stored before the framer
    // reads it and the CRC is final before the gearbox needs it.
    always_ff @(posedge clk) begin
        if (reset) begin
            available <= 1'b0;
        end else if (write && (write_index == 3'd1)) begin
            available <= 1'b1;
        end else if (take) begin
            available <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------
    assign read_data = (read_index == 3'd0) ? {header, 32'd0} : words[read_index];

endmodule
