// ============================================================================
// fia_reseq_release.sv : release buffers and read-ahead of quarters
// ============================================================================
module fia_reseq_release #(
    parameter int BUFFERS = 4
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    // Cells picked for release
    input  logic          alloc_valid,
    input  logic [7:0]    alloc_row,
    input  logic          alloc_bank,
    output logic          alloc_ready,

    // SRAM reads, index 4 x bank + quarter
    input  logic [7:0]    write_busy,
    output logic [7:0]    read_enable,
    output logic [31:0]   read_row,
    input  logic [1023:0] read_data,

    // Slots not yet read, as {src, seq[3:0]}
    output logic [BUFFERS-1:0]   reading_valid,
    output logic [BUFFERS*9-1:0] reading_slot,

    // Released cells
    output logic          rel_valid,
    output logic [511:0]  rel_cell,
    input  logic          rel_ready
);

    localparam int INDEX_BITS = $clog2(BUFFERS);

    logic [BUFFERS-1:0] entry_valid;
    logic [7:0]         entry_row  [BUFFERS];
    logic               entry_bank [BUFFERS];
    logic [3:0]         entry_need [BUFFERS];
    logic [3:0]         entry_have [BUFFERS];
    logic [511:0]       entry_cell [BUFFERS];

    logic [INDEX_BITS-1:0] alloc_pointer;
    logic [INDEX_BITS-1:0] out_pointer;
    logic [INDEX_BITS-1:0] read_pointer [4];

    logic                  taken;
    logic [3:0]            read_go;
    logic [3:0]            read_bank;
    logic [3:0]            capture_valid;
    logic [INDEX_BITS-1:0] capture_entry [4];
    logic [3:0]            capture_bank;
    logic [127:0]          quarter_in [4];

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------
    assign rel_valid   = entry_valid[out_pointer] && (&entry_have[out_pointer]);
    assign rel_cell    = entry_cell[out_pointer];
    assign taken       = rel_valid && rel_ready;
    assign alloc_ready = !entry_valid[alloc_pointer] || (taken && (out_pointer == alloc_pointer));

    // ------------------------------------------------------------------------
    // Reads, in order per quarter, on cycles without a write
    // ------------------------------------------------------------------------
    for (genvar k = 0; k < 4; k++) begin : g_read
        logic [INDEX_BITS-1:0] entry;
        logic                  wanted;
        logic                  busy;

        assign entry        = read_pointer[k];
        assign wanted       = entry_valid[entry] && entry_need[entry][k];
        assign read_bank[k] = entry_bank[entry];
        assign busy         = write_busy[4*read_bank[k] + k];
        assign read_go[k]   = wanted && !busy;

        assign read_enable[k]     = read_go[k] && !read_bank[k];
        assign read_enable[4 + k] = read_go[k] && read_bank[k];
        assign read_row[8*k +: 8] = entry_row[entry];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                read_pointer[k]  <= '0;
                capture_valid[k] <= 1'b0;
            end else begin
                capture_valid[k] <= read_go[k];
                if (read_go[k]) begin
                    read_pointer[k] <= (read_pointer[k] == INDEX_BITS'(BUFFERS - 1)) ? '0 : read_pointer[k] + 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (read_go[k]) begin
                capture_entry[k] <= entry;
                capture_bank[k]  <= read_bank[k];
            end
        end

        assign quarter_in[k] = capture_bank[k] ? read_data[128*(4+k) +: 128] : read_data[128*k +: 128];
    end

    // ------------------------------------------------------------------------
    // Buffer entries
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            alloc_pointer <= '0;
            out_pointer   <= '0;
        end else begin
            if (alloc_valid) begin
                alloc_pointer <= (alloc_pointer == INDEX_BITS'(BUFFERS - 1)) ? '0 : alloc_pointer + 1'b1;
            end
            if (taken) begin
                out_pointer <= (out_pointer == INDEX_BITS'(BUFFERS - 1)) ? '0 : out_pointer + 1'b1;
            end
        end
    end

    for (genvar j = 0; j < BUFFERS; j++) begin : g_entry
        logic allocating;
        logic freeing;

        assign allocating = alloc_valid && (alloc_pointer == INDEX_BITS'(j));
        assign freeing    = taken && (out_pointer == INDEX_BITS'(j));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                entry_valid[j] <= 1'b0;
                entry_need[j]  <= '0;
                entry_have[j]  <= '0;
            end else if (allocating) begin
                entry_valid[j] <= 1'b1;
                entry_need[j]  <= 4'hF;
                entry_have[j]  <= '0;
            end else begin
                if (freeing) begin
                    entry_valid[j] <= 1'b0;
                end
                for (int k = 0; k < 4; k++) begin
                    if (read_go[k] && (read_pointer[k] == INDEX_BITS'(j))) begin
                        entry_need[j][k] <= 1'b0;
                    end
                    if (capture_valid[k] && (capture_entry[k] == INDEX_BITS'(j))) begin
                        entry_have[j][k] <= 1'b1;
                    end
                end
            end
        end

        always_ff @(posedge clk) begin
            if (allocating) begin
                entry_row[j]  <= alloc_row;
                entry_bank[j] <= alloc_bank;
            end
        end

        assign reading_valid[j]        = entry_valid[j] && (|entry_need[j]);
        assign reading_slot[9*j +: 9]  = {entry_row[j], entry_bank[j]};

        // Each quarter of a buffer is a gated 128-bit register.
        for (genvar k = 0; k < 4; k++) begin : g_quarter
            logic         load;
            logic         quarter_clk;
            logic [127:0] quarter_word;

            assign load = capture_valid[k] && (capture_entry[k] == INDEX_BITS'(j));

            fia_clock_gate u_gate (
                .clk       (clk),
                .enable    (load),
                .scan_en   (scan_en),
                .clk_gated (quarter_clk)
            );

            always_ff @(posedge quarter_clk) begin
                quarter_word <= quarter_in[k];
            end

            assign entry_cell[j][128*k +: 128] = quarter_word;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        !(alloc_valid && !alloc_ready));

endmodule
