// ============================================================================
// fia_rx_cell.sv : checked cell hold and heartbeat latency
// ============================================================================
module fia_rx_cell
    import fia_pkg::*;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        word_valid,
    input  logic [63:0] word,
    input  logic [2:0]  word_index,
    input  logic        cell_done,
    input  logic        cell_good,
    input  logic [2:0]  cell_type,
    input  logic        heartbeat_done,
    input  logic        heartbeat_good,
    input  logic [47:0] heartbeat_stamp,
    input  logic [47:0] heartbeat_time,
    output logic        rx_valid,
    output logic [63:0] rx_data,
    output logic        rx_start,
    output logic        rx_end,
    output logic        hb_valid,
    output logic [15:0] hb_latency
);

    logic [63:0] words [8];
    logic        sending;
    logic [2:0]  read_index;
    logic        start;
    logic        emit;
    logic [2:0]  index;
    logic        latency_stage1;
    logic        latency_stage2;
    logic [24:0] difference_low;
    logic [23:0] time_high;
    logic [23:0] stamp_high;
    logic [24:0] difference_high;
    logic [15:0] low_part;
    logic        low_over;
    logic [7:0]  word_clk;
    logic        data_clk;
    logic        difference_clk;
    logic        saturate_clk;

    // ------------------------------------------------------------------------
    // Cell buffer
    // ------------------------------------------------------------------------
    // The next cell's word k is written no earlier than the cycle in which
    // word k of this cell is read, so one buffer is enough.
    for (genvar k = 0; k < 8; k++) begin : g_word
        fia_clock_gate u_word_gate (
            .clk       (clk),
            .enable    (word_valid && (word_index == 3'(k))),
            .scan_en   (scan_en),
            .clk_gated (word_clk[k])
        );

        logic [63:0] stored;

        always_ff @(posedge word_clk[k]) begin
            stored <= word;
        end

        assign words[k] = stored;
    end

    // ------------------------------------------------------------------------
    // Send to the top
    // ------------------------------------------------------------------------
    assign start = cell_done && cell_good && (cell_type == TYPE_DATA || cell_type == TYPE_PAIR_STATE);
    assign emit  = start || sending;
    assign index = start ? 3'd0 : read_index;

    always_ff @(posedge clk) begin
        if (reset) begin
            sending    <= 1'b0;
            read_index <= 3'd0;
            rx_valid   <= 1'b0;
            rx_start   <= 1'b0;
            rx_end     <= 1'b0;
        end else begin
            if (emit) begin
                read_index <= index + 3'd1;
                sending    <= (index != 3'd7);
            end
            rx_valid <= emit;
            rx_start <= emit && (index == 3'd0);
            rx_end   <= emit && (index == 3'd7);
        end
    end

    fia_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (emit),
        .scan_en   (scan_en),
        .clk_gated (data_clk)
    );

    always_ff @(posedge data_clk) begin
        rx_data <= words[index];
    end

    // ------------------------------------------------------------------------
    // Heartbeat latency
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            latency_stage1 <= 1'b0;
            latency_stage2 <= 1'b0;
            hb_valid       <= 1'b0;
            hb_latency     <= 16'd0;
        end else begin
            latency_stage1 <= heartbeat_done && heartbeat_good;
            latency_stage2 <= latency_stage1;
            hb_valid       <= latency_stage2;
            if (latency_stage2) begin
                if (difference_high[24]) begin
                    hb_latency <= 16'd0;
                end else if (difference_high[23:0] != 24'd0 || low_over) begin
                    hb_latency <= 16'hFFFF;
                end else begin
                    hb_latency <= low_part;
                end
            end
        end
    end

    fia_clock_gate u_difference_gate (
        .clk       (clk),
        .enable    (heartbeat_done),
        .scan_en   (scan_en),
        .clk_gated (difference_clk)
    );

    always_ff @(posedge difference_clk) begin
        difference_low <= {1'b0, heartbeat_time[23:0]} - {1'b0, heartbeat_stamp[23:0]};
        time_high      <= heartbeat_time[47:24];
        stamp_high     <= heartbeat_stamp[47:24];
    end

    fia_clock_gate u_saturate_gate (
        .clk       (clk),
        .enable    (latency_stage1),
        .scan_en   (scan_en),
        .clk_gated (saturate_clk)
    );

    always_ff @(posedge saturate_clk) begin
        difference_high <= {1'b0, time_high} - {1'b0, stamp_high} - {24'd0, difference_low[24]};
        low_part        <= difference_low[15:0];
        low_over        <= (difference_low[23:16] != 8'd0);
    end

endmodule
