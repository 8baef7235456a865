// ============================================================================
// fia_plane_queue.sv : 64-cell transmit queue of one plane
// ============================================================================
module fia_plane_queue
    import fia_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 plane_reset,

    // Cells from the spray
    input  logic                 write_valid,
    input  logic [CELL_BITS-1:0] write_cell,
    output logic [6:0]           fill_level,

    // Partition transmit port
    output logic [WORD_BITS-1:0] tx_data,
    output logic                 tx_valid,
    output logic                 tx_start,
    input  logic                 tx_pull,

    // Counter event
    output logic [6:0]           ev_cells_flushed
);

    logic                 write_enable;
    logic [5:0]           write_row_q;
    logic [5:0]           head_row_q;
    logic [6:0]           count_q;
    logic [6:0]           fill_q;
    logic [1:0]           credit_q;

    logic                 busy_q;
    logic [2:0]           word_q;
    logic [5:0]           row_q;
    logic                 start;
    logic                 finish;
    logic                 busy_next;
    logic [2:0]           word_next;

    logic                 low_read;
    logic                 high_read;
    logic [5:0]           low_row;
    logic                 low_valid_q;
    logic [5:0]           low_row_q;
    logic                 head_ready;
    logic                 after_write_q;

    logic                 priority_write;
    logic                 priority_q;
    logic [5:0]           priority_row_q;
    logic                 gap_q;
    logic                 gap_held_q;
    logic [5:0]           gap_row_q;
    logic [5:0]           head_row;
    logic [5:0]           next_row;
    logic                 start_early;

    logic [255:0]         low_data;
    logic [255:0]         high_data;
    logic [2:0]           load_word;
    logic [WORD_BITS-1:0] load_data;
    logic [2:0]           bypass_word;
    logic [WORD_BITS-1:0] bypass_q;
    logic                 bypass_head_q;
    logic [5:0]           bypass_row_q;

    logic [WORD_BITS-1:0] tx_data_q;
    logic                 tx_valid_q;
    logic                 tx_start_q;
    logic [6:0]           ev_cells_flushed_q;

    // ------------------------------------------------------------------------
    // SRAMs
    // ------------------------------------------------------------------------
    // A cell is written to both halves in one cycle. Read data is valid only
    // in the cycle after a read, so each half is read again for every pair
    // of words that the stream needs next. A write takes both halves, and
    // the word needed in the cycle after it is kept in the bypass register.
    assign write_enable = write_valid && !plane_reset;

    fia_sram_64x256 u_ram_low (
        .clk        (clk),
        .enable     (write_enable || low_read),
        .write      (write_enable),
        .address    (write_enable ? write_row_q : low_row),
        .write_data (write_cell[255:0]),
        .read_data  (low_data)
    );

    fia_sram_64x256 u_ram_high (
        .clk        (clk),
        .enable     (write_enable || high_read),
        .write      (write_enable),
        .address    (write_enable ? write_row_q : row_q),
        .write_data (write_cell[511:256]),
        .read_data  (high_data)
    );

    // ------------------------------------------------------------------------
    // Pair-state cell ahead of waiting data
    // ------------------------------------------------------------------------
    // A pair-state cell is written at the tail like any cell but is sent
    // next, because the release counts it carries close the credit loop and
    // would otherwise wait behind a queue kept at its fill limit. Its row is
    // then left as a gap, which the head steps over. One gap at a time is
    // kept, and a pair-state cell written while one is open goes in order.
    assign priority_write = write_enable && (write_cell[TYPE_MSB:TYPE_LSB] == TYPE_PAIR_STATE) &&
                            !priority_q && !gap_q;

    assign head_row    = (gap_q && gap_row_q == head_row_q) ? head_row_q + 6'd1 : head_row_q;
    assign next_row    = priority_q ? priority_row_q : head_row;
    assign start_early = start && priority_q && (priority_row_q != head_row);

    // The head reaches the gap when the cell ahead of it starts. The gap row
    // is still counted until that cell has been read out, since the write
    // pointer can reuse no row before it.
    always_ff @(posedge clk) begin
        if (!rst_n || plane_reset) begin
            priority_q <= 1'b0;
            gap_q      <= 1'b0;
            gap_held_q <= 1'b0;
        end else begin
            if (gap_q && gap_row_q == head_row_q) begin
                gap_held_q <= busy_q && !finish;
            end else if (finish) begin
                gap_held_q <= 1'b0;
            end
            if (priority_write) begin
                priority_q <= 1'b1;
            end else if (start) begin
                priority_q <= 1'b0;
            end
            if (start_early) begin
                gap_q <= 1'b1;
            end else if (gap_q && gap_row_q == head_row_q) begin
                gap_q <= 1'b0;
            end
        end
    end

    // The row is read only while priority_q is set, so it follows the tail
    // until then. This keeps the spray's write strobe off its enable.
    always_ff @(posedge clk) begin
        if (!priority_q) begin
            priority_row_q <= write_row_q;
        end
        if (start_early) begin
            gap_row_q <= priority_row_q;
        end
    end

    // ------------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------------
    // The read at the next edge serves the word loaded one cycle later and
    // the word after it.
    assign low_row   = (busy_q && word_q <= 3'd2) ? row_q : next_row;

    assign low_read  = !write_enable && !plane_reset &&
                       ((busy_q && word_q <= 3'd2) ||
                        (busy_q && word_q >= 3'd6 && count_q != 7'd0) ||
                        (!busy_q && count_q != 7'd0 && credit_q != 2'd0));

    assign high_read = !write_enable && !plane_reset &&
                       busy_q && word_q >= 3'd2 && word_q <= 3'd6;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            low_valid_q   <= 1'b0;
            after_write_q <= 1'b0;
        end else begin
            low_valid_q   <= low_read;
            after_write_q <= write_enable;
        end
    end

    always_ff @(posedge clk) begin
        low_row_q <= low_row;
    end

    // ------------------------------------------------------------------------
    // Stream control
    // ------------------------------------------------------------------------
    assign head_ready = (bypass_head_q && bypass_row_q == next_row) ||
                        (low_valid_q && low_row_q == next_row);

    assign start  = !busy_q && !plane_reset && count_q != 7'd0 &&
                    credit_q != 2'd0 && head_ready;
    assign finish = busy_q && word_q == 3'd7;

    assign busy_next = !plane_reset && (start || (busy_q && word_q != 3'd7));
    assign word_next = start ? 3'd1 : word_q + 3'd1;

    always_ff @(posedge clk) begin
        if (!rst_n || plane_reset) begin
            busy_q      <= 1'b0;
            word_q      <= 3'd0;
            write_row_q <= 6'd0;
            head_row_q  <= 6'd0;
            count_q     <= 7'd0;
            fill_q      <= 7'd0;
            credit_q    <= 2'(TX_CREDITS);
        end else begin
            busy_q      <= busy_next;
            word_q      <= word_next;
            write_row_q <= write_row_q + {5'd0, write_enable};
            head_row_q  <= head_row + {5'd0, start && !start_early};
            count_q     <= count_q + {6'd0, write_enable} - {6'd0, start};
            fill_q      <= fill_q + {6'd0, write_enable} - {6'd0, finish};
            credit_q    <= credit_q + {1'b0, tx_pull} - {1'b0, start};
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            row_q <= next_row;
        end
    end

    // An open gap holds a row, so the spray sees it as a cell
    assign fill_level = fill_q + {6'd0, gap_q} + {6'd0, gap_held_q};

    // ------------------------------------------------------------------------
    // Word select
    // ------------------------------------------------------------------------
    assign load_word = busy_q ? word_q : 3'd0;

    always_comb begin
        if (after_write_q) begin
            load_data = bypass_q;
        end else if (load_word[2]) begin
            load_data = high_data[64*load_word[1:0] +: 64];
        end else begin
            load_data = low_data[64*load_word[1:0] +: 64];
        end
    end

    // The bypass takes the word of the next cycle, or word 0 of the head
    // cell when the stream ends or is idle. The words for a running stream
    // and for an idle one are selected first, so the start decision only
    // picks between them.
    logic [WORD_BITS-1:0] bypass_running;
    logic [WORD_BITS-1:0] bypass_idle;
    logic [WORD_BITS-1:0] bypass_data;

    assign bypass_word = ((word_q != 3'd7) && !plane_reset) ? word_q + 3'd1 : 3'd0;

    always_comb begin
        if (bypass_word[2]) begin
            bypass_running = high_data[64*bypass_word[1:0] +: 64];
        end else begin
            bypass_running = low_data[64*bypass_word[1:0] +: 64];
        end
    end

    assign bypass_idle = start ? low_data[127:64] : low_data[63:0];
    assign bypass_data = busy_q ? bypass_running : bypass_idle;

    logic bypass_clk;

    fia_clock_gate u_bypass_gate (
        .clk       (clk),
        .enable    (write_enable),
        .scan_en   (scan_en),
        .clk_gated (bypass_clk)
    );

    always_ff @(posedge bypass_clk) begin
        bypass_q <= bypass_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bypass_head_q <= 1'b0;
        end else begin
            bypass_head_q <= write_enable && !busy_next && low_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        bypass_row_q <= low_row_q;
    end

    // ------------------------------------------------------------------------
    // Transmit registers
    // ------------------------------------------------------------------------
    logic tx_data_clk;

    fia_clock_gate u_tx_data_gate (
        .clk       (clk),
        .enable    (start || busy_q),
        .scan_en   (scan_en),
        .clk_gated (tx_data_clk)
    );

    always_ff @(posedge tx_data_clk) begin
        tx_data_q <= load_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tx_valid_q <= 1'b0;
            tx_start_q <= 1'b0;
        end else begin
            tx_valid_q <= !plane_reset && (start || busy_q);
            tx_start_q <= start;
        end
    end

    assign tx_data  = tx_data_q;
    assign tx_valid = tx_valid_q;
    assign tx_start = tx_start_q;

    // ------------------------------------------------------------------------
    // Flush count
    // ------------------------------------------------------------------------
    // Cells waiting, a cell partly sent and a cell arriving during the
    // reset are all counted as flushed.
    always_ff @(posedge clk) begin
        if (!rst_n || !plane_reset) begin
            ev_cells_flushed_q <= 7'd0;
        end else begin
            ev_cells_flushed_q <= count_q + {6'd0, busy_q} + {6'd0, write_valid};
        end
    end

    assign ev_cells_flushed = ev_cells_flushed_q;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    // The bypass holds one word, so writes must be at least two cycles apart
    write_spacing : assert property (
        @(posedge clk) disable iff (!rst_n) write_valid |=> !write_valid
    );

endmodule
