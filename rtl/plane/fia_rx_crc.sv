// ============================================================================
// fia_rx_crc.sv : receive cell and heartbeat CRC check
// ============================================================================
module fia_rx_crc
    import fia_link_pkg::*;
(
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic [47:0]  time_now,
    input  logic         word_valid,
    input  logic [63:0]  word,
    input  logic [2:0]   word_index,
    input  logic         heartbeat_first,
    input  logic         heartbeat_second,
    input  logic         heartbeat_marker,
    input  logic [255:0] heartbeat_data,
    output logic         out_valid,
    output logic [63:0]  out_word,
    output logic [2:0]   out_index,
    output logic         cell_done,
    output logic         cell_good,
    output logic [2:0]   cell_type,
    output logic         heartbeat_done,
    output logic         heartbeat_good,
    output logic [47:0]  heartbeat_stamp,
    output logic [47:0]  heartbeat_time
);

    logic        first;
    logic [31:0] crc_in;
    logic [63:0] crc_data;
    logic [31:0] crc_state;
    logic [31:0] crc_field;
    logic [2:0]  header_type;
    logic        complete;
    logic        header_seen;
    logic [63:0] stamp_word;
    logic        first_clean;
    logic        second_clean;
    logic [31:0] heartbeat_field;
    logic [31:0] heartbeat_crc;
    logic [3:0]  heartbeat_step;
    logic        word_clk;
    logic        header_clk;
    logic        first_clk;
    logic        second_clk;
    logic        heartbeat_crc_clk;

    // ------------------------------------------------------------------------
    // Word delay
    // ------------------------------------------------------------------------
    // Words reach the cell buffer one cycle after the CRC stage, so the
    // verdict on a cell is ready in the cycle after its last word is written.
    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= word_valid;
        end
    end

    fia_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (word_valid),
        .scan_en   (scan_en),
        .clk_gated (word_clk)
    );

    always_ff @(posedge word_clk) begin
        out_word  <= word;
        out_index <= word_index;
    end

    // ------------------------------------------------------------------------
    // Cell CRC
    // ------------------------------------------------------------------------
    assign first    = (word_index == 3'd0);
    assign crc_in   = first ? CRC_INIT : crc_state;
    assign crc_data = first ? {word[63:32], 32'd0} : word;

    always_ff @(posedge word_clk) begin
        crc_state <= crc_step(crc_in, crc_data);
    end

    fia_clock_gate u_header_gate (
        .clk       (clk),
        .enable    (word_valid && first),
        .scan_en   (scan_en),
        .clk_gated (header_clk)
    );

    always_ff @(posedge header_clk) begin
        crc_field   <= word[31:0];
        header_type <= word[63:61];
    end

    // A cell is complete only when its words came in order from word 0
    always_ff @(posedge clk) begin
        if (reset) begin
            header_seen <= 1'b0;
            complete    <= 1'b0;
            cell_done   <= 1'b0;
            cell_good   <= 1'b0;
        end else begin
            complete  <= word_valid && (word_index == 3'd7) && header_seen;
            cell_done <= complete;
            cell_good <= complete && (~crc_state == crc_field);
            if (word_valid) begin
                header_seen <= (word_index != 3'd7) && (first || header_seen);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (complete) begin
            cell_type <= header_type;
        end
    end

    // ------------------------------------------------------------------------
    // Heartbeat check
    // ------------------------------------------------------------------------
    // Words 2 to 6 and the top of word 7 must be zero. The CRC needs one step
    // for the stamp word and six for the zero words, one a cycle.
    fia_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (heartbeat_first),
        .scan_en   (scan_en),
        .clk_gated (first_clk)
    );

    always_ff @(posedge first_clk) begin
        stamp_word     <= heartbeat_data[127:64];
        first_clean    <= heartbeat_marker && (heartbeat_data[255:128] == 128'd0);
        heartbeat_time <= time_now;
    end

    fia_clock_gate u_second_gate (
        .clk       (clk),
        .enable    (heartbeat_second),
        .scan_en   (scan_en),
        .clk_gated (second_clk)
    );

    always_ff @(posedge second_clk) begin
        second_clean    <= (heartbeat_data[191:0] == 192'd0) && (heartbeat_data[255:224] == 32'd0);
        heartbeat_field <= heartbeat_data[223:192];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            heartbeat_step <= 4'd0;
        end else if (heartbeat_first) begin
            heartbeat_step <= 4'd1;
        end else if (heartbeat_step == 4'd1 && !heartbeat_second) begin
            heartbeat_step <= 4'd1;
        end else if (heartbeat_step == 4'd9) begin
            heartbeat_step <= 4'd0;
        end else if (heartbeat_step != 4'd0) begin
            heartbeat_step <= heartbeat_step + 4'd1;
        end
    end

    fia_clock_gate u_heartbeat_crc_gate (
        .clk       (clk),
        .enable    (heartbeat_step >= 4'd2),
        .scan_en   (scan_en),
        .clk_gated (heartbeat_crc_clk)
    );

    always_ff @(posedge heartbeat_crc_clk) begin
        if (heartbeat_step == 4'd2) begin
            heartbeat_crc <= crc_step(CRC_INIT, stamp_word);
        end else begin
            heartbeat_crc <= crc_step(heartbeat_crc, 64'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            heartbeat_done <= 1'b0;
            heartbeat_good <= 1'b0;
        end else begin
            heartbeat_done <= (heartbeat_step == 4'd9);
            heartbeat_good <= (heartbeat_step == 4'd9) && first_clean && second_clean && (stamp_word[63:48] == 16'd0) && (~heartbeat_crc == heartbeat_field);
        end
    end

    assign heartbeat_stamp = stamp_word[47:0];

endmodule
