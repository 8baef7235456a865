// ============================================================================
// fia_reseq.sv : resequencing buffer
// ============================================================================
module fia_reseq
    import fia_pkg::*;
#(
    parameter int NUM_SOURCES = 32
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    // Received cells of the four planes
    input  logic [3:0]                 rx_valid,
    input  logic [3:0]                 rx_start,
    input  logic [3:0]                 rx_end,
    input  logic [255:0]               rx_data,

    // Pair state
    input  logic                       restart_valid,
    input  logic [4:0]                 restart_src,
    input  logic                       next_seq_valid,
    input  logic [4:0]                 next_seq_src,
    input  logic [8:0]                 next_seq_value,

    input  logic [15:0]                deadline,

    // Released cells
    output logic                       rel_valid,
    output logic [CELL_BITS-1:0]       rel_cell,
    input  logic                       rel_ready,

    output logic [NUM_SOURCES*8-1:0]   release_counts,

    // Counter events
    output logic                       ev_cells_lost,
    output logic [3:0]                 ev_cells_late,
    output logic [2:0]                 ev_cells_unknown
);

    localparam int BUFFERS = 4;

    // ------------------------------------------------------------------------
    // Restart, applied on the edge after it arrives
    // ------------------------------------------------------------------------
    logic       restart_apply;
    logic [4:0] restart_apply_src;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            restart_apply <= 1'b0;
        end else begin
            restart_apply <= restart_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (restart_valid) begin
            restart_apply_src <= restart_src;
        end
    end

    // ------------------------------------------------------------------------
    // Window state
    // ------------------------------------------------------------------------
    logic [NUM_SOURCES*9-1:0]  head_table;
    logic [NUM_SOURCES-1:0]    known_table;
    logic [NUM_SOURCES*16-1:0] valid_table;
    logic [NUM_SOURCES-1:0]    present;
    logic [NUM_SOURCES-1:0]    expired;
    logic [NUM_SOURCES-1:0]    advance;
    logic                      skipped;
    logic [NUM_SOURCES-1:0]    release_pick;
    logic                      release_pick_valid;
    logic [NUM_SOURCES-1:0]    skip_pick;

    logic [3:0]  close_fire;
    logic [3:0]  close_late;
    logic [19:0] close_src;
    logic [15:0] close_slot;
    logic [7:0]  context_set;
    logic [39:0] context_source;
    logic [31:0] context_slot;
    logic [3:0]  header_unknown;
    logic [3:0]  header_late;

    fia_reseq_window #(
        .NUM_SOURCES (NUM_SOURCES)
    ) u_window (
        .clk            (clk),
        .rst_n          (rst_n),
        .close_set      (context_set),
        .close_src      (context_source),
        .close_slot     (context_slot),
        .release_pick   (release_pick),
        .skip_pick      (skip_pick),
        .restart_apply  (restart_apply),
        .restart_src    (restart_apply_src),
        .next_seq_valid (next_seq_valid),
        .next_seq_src   (next_seq_src),
        .next_seq_value (next_seq_value),
        .deadline       (deadline),
        .head_table     (head_table),
        .known_table    (known_table),
        .valid_table    (valid_table),
        .present        (present),
        .expired        (expired),
        .advance        (advance),
        .skipped        (skipped),
        .release_counts (release_counts)
    );

    // ------------------------------------------------------------------------
    // Planes
    // ------------------------------------------------------------------------
    logic [15:0]   request;
    logic [31:0]   quarter_slot;
    logic [127:0]  quarter_row;
    logic [15:0]   quarter_bank;
    logic [3:0]    accepted;
    logic [15:0]   grant;
    logic [1535:0] stage_data;

    // Slots being read: the buffers with reads left, and the one allocated
    // on this edge.
    logic [BUFFERS-1:0]   buffer_reading;
    logic [BUFFERS*9-1:0] buffer_slot;
    logic [BUFFERS:0]     reading_valid;
    logic [BUFFERS*9+8:0] reading_slot;
    logic [4:0]           alloc_src;
    logic [3:0]           alloc_slot;

    assign reading_valid = {release_pick_valid, buffer_reading};
    assign reading_slot  = {alloc_src, alloc_slot, buffer_slot};

    for (genvar p = 0; p < 4; p++) begin : g_plane
        fia_reseq_plane #(
            .NUM_SOURCES (NUM_SOURCES),
            .READERS     (BUFFERS + 1)
        ) u_plane (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .rx_valid       (rx_valid[p]),
            .rx_start       (rx_start[p]),
            .rx_end         (rx_end[p]),
            .rx_data        (rx_data[64*p +: 64]),
            .head_table     (head_table),
            .known_table    (known_table),
            .valid_table    (valid_table),
            .advance        (advance),
            .restart_apply  (restart_apply),
            .restart_src    (restart_apply_src),
            .reading_valid  (reading_valid),
            .reading_slot   (reading_slot),
            .request        (request[4*p +: 4]),
            .quarter_slot   (quarter_slot[8*p +: 8]),
            .quarter_row    (quarter_row[32*p +: 32]),
            .quarter_bank   (quarter_bank[4*p +: 4]),
            .accepted       (accepted[p]),
            .grant          (grant[4*p +: 4]),
            .stage_data     (stage_data[384*p +: 384]),
            .close_fire     (close_fire[p]),
            .close_late     (close_late[p]),
            .close_src      (close_src[5*p +: 5]),
            .close_slot     (close_slot[4*p +: 4]),
            .context_set    (context_set[2*p +: 2]),
            .context_source (context_source[10*p +: 10]),
            .context_slot   (context_slot[8*p +: 8]),
            .header_unknown (header_unknown[p]),
            .header_late    (header_late[p])
        );
    end

    // ------------------------------------------------------------------------
    // Quarter write arbiters, one for quarter k of both banks
    // ------------------------------------------------------------------------
    logic [3:0]   write_enable;
    logic [3:0]   write_bank;
    logic [31:0]  write_row;
    logic [511:0] write_data;

    for (genvar k = 0; k < 4; k++) begin : g_arbiter
        logic [3:0]  arbiter_request;
        logic [7:0]  arbiter_slot;
        logic [31:0] arbiter_row;
        logic [3:0]  arbiter_bank;
        logic [3:0]  arbiter_grant;

        for (genvar p = 0; p < 4; p++) begin : g_port
            assign arbiter_request[p]        = request[4*p + k];
            assign arbiter_slot[2*p +: 2]    = quarter_slot[8*p + 2*k +: 2];
            assign arbiter_row[8*p +: 8]     = quarter_row[32*p + 8*k +: 8];
            assign arbiter_bank[p]           = quarter_bank[4*p + k];
            assign grant[4*p + k]            = arbiter_grant[p];
        end

        fia_reseq_arbiter #(
            .CHECK_ACCEPT (k == 0)
        ) u_arbiter (
            .clk          (clk),
            .rst_n        (rst_n),
            .request      (arbiter_request),
            .quarter_slot (arbiter_slot),
            .quarter_row  (arbiter_row),
            .quarter_bank (arbiter_bank),
            .accepted     (accepted),
            .grant        (arbiter_grant),
            .stage_data   (stage_data),
            .write_enable (write_enable[k]),
            .write_bank   (write_bank[k]),
            .write_row    (write_row[8*k +: 8]),
            .write_data   (write_data[128*k +: 128])
        );
    end

    // ------------------------------------------------------------------------
    // Release and skip picks
    // ------------------------------------------------------------------------
    // A release pick needs a free buffer and is never made in the cycle after
    // another, whose head move the present bits do not show yet.
    logic                   alloc_ready;
    logic                   release_allowed;
    logic [NUM_SOURCES-1:0] releasable;

    assign release_allowed = alloc_ready && !release_pick_valid;

    // A source being restarted is not picked, so that no cell of its cleared
    // window is read out.
    for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_releasable
        assign releasable[s] = present[s] && !(restart_apply && (restart_apply_src == 5'(s)));
    end

    fia_reseq_pick #(
        .WIDTH (NUM_SOURCES)
    ) u_release_pick (
        .clk        (clk),
        .rst_n      (rst_n),
        .request    (releasable),
        .enable     (release_allowed),
        .pick       (release_pick),
        .pick_valid (release_pick_valid)
    );

    fia_reseq_pick #(
        .WIDTH (NUM_SOURCES)
    ) u_skip_pick (
        .clk        (clk),
        .rst_n      (rst_n),
        .request    (expired),
        .enable     (1'b1),
        .pick       (skip_pick),
        .pick_valid ()
    );

    // ------------------------------------------------------------------------
    // Buffer allocation for the picked head
    // ------------------------------------------------------------------------
    always_comb begin
        alloc_src  = '0;
        alloc_slot = '0;
        for (int s = 0; s < NUM_SOURCES; s++) begin
            alloc_src  = alloc_src | ({5{release_pick[s]}} & 5'(s));
            alloc_slot = alloc_slot | ({4{release_pick[s]}} & head_table[9*s +: 4]);
        end
    end

    // ------------------------------------------------------------------------
    // Release buffers
    // ------------------------------------------------------------------------
    logic [7:0]    write_busy;
    logic [7:0]    read_enable;
    logic [31:0]   read_row;
    logic [1023:0] read_data;

    fia_reseq_release #(
        .BUFFERS (BUFFERS)
    ) u_release (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .alloc_valid   (release_pick_valid),
        .alloc_row     ({alloc_src, alloc_slot[3:1]}),
        .alloc_bank    (alloc_slot[0]),
        .alloc_ready   (alloc_ready),
        .reading_valid (buffer_reading),
        .reading_slot  (buffer_slot),
        .write_busy    (write_busy),
        .read_enable   (read_enable),
        .read_row      (read_row),
        .read_data     (read_data),
        .rel_valid     (rel_valid),
        .rel_cell      (rel_cell),
        .rel_ready     (rel_ready)
    );

    // ------------------------------------------------------------------------
    // SRAM ports, index 4 x bank + quarter
    // ------------------------------------------------------------------------
    logic [7:0]  ram_enable;
    logic [7:0]  ram_write;
    logic [63:0] ram_address;

    for (genvar b = 0; b < 2; b++) begin : g_bank_port
        for (genvar k = 0; k < 4; k++) begin : g_ram_port
            assign write_busy[4*b + k]       = write_enable[k] && (write_bank[k] == 1'(b));
            assign ram_write[4*b + k]        = write_busy[4*b + k];
            assign ram_enable[4*b + k]       = write_busy[4*b + k] || read_enable[4*b + k];
            assign ram_address[8*(4*b + k) +: 8] = write_busy[4*b + k] ? write_row[8*k +: 8] : read_row[8*k +: 8];
        end
    end

    // ------------------------------------------------------------------------
    // Bank 0
    // ------------------------------------------------------------------------
    fia_sram_256x128 u_bank0_ram0 (
        .clk        (clk),
        .enable     (ram_enable[0]),
        .write      (ram_write[0]),
        .address    (ram_address[0 +: 8]),
        .write_data (write_data[0 +: 128]),
        .read_data  (read_data[0 +: 128])
    );

    fia_sram_256x128 u_bank0_ram1 (
        .clk        (clk),
        .enable     (ram_enable[1]),
        .write      (ram_write[1]),
        .address    (ram_address[8 +: 8]),
        .write_data (write_data[128 +: 128]),
        .read_data  (read_data[128 +: 128])
    );

    fia_sram_256x128 u_bank0_ram2 (
        .clk        (clk),
        .enable     (ram_enable[2]),
        .write      (ram_write[2]),
        .address    (ram_address[16 +: 8]),
        .write_data (write_data[256 +: 128]),
        .read_data  (read_data[256 +: 128])
    );

    fia_sram_256x128 u_bank0_ram3 (
        .clk        (clk),
        .enable     (ram_enable[3]),
        .write      (ram_write[3]),
        .address    (ram_address[24 +: 8]),
        .write_data (write_data[384 +: 128]),
        .read_data  (read_data[384 +: 128])
    );

    // ------------------------------------------------------------------------
    // Bank 1
    // ------------------------------------------------------------------------
    fia_sram_256x128 u_bank1_ram0 (
        .clk        (clk),
        .enable     (ram_enable[4]),
        .write      (ram_write[4]),
        .address    (ram_address[32 +: 8]),
        .write_data (write_data[0 +: 128]),
        .read_data  (read_data[512 +: 128])
    );

    fia_sram_256x128 u_bank1_ram1 (
        .clk        (clk),
        .enable     (ram_enable[5]),
        .write      (ram_write[5]),
        .address    (ram_address[40 +: 8]),
        .write_data (write_data[128 +: 128]),
        .read_data  (read_data[640 +: 128])
    );

    fia_sram_256x128 u_bank1_ram2 (
        .clk        (clk),
        .enable     (ram_enable[6]),
        .write      (ram_write[6]),
        .address    (ram_address[48 +: 8]),
        .write_data (write_data[256 +: 128]),
        .read_data  (read_data[768 +: 128])
    );

    fia_sram_256x128 u_bank1_ram3 (
        .clk        (clk),
        .enable     (ram_enable[7]),
        .write      (ram_write[7]),
        .address    (ram_address[56 +: 8]),
        .write_data (write_data[384 +: 128]),
        .read_data  (read_data[896 +: 128])
    );

    // ------------------------------------------------------------------------
    // Counter events
    // ------------------------------------------------------------------------
    // Two planes closing the same slot on one edge set it once, and the
    // higher-numbered one counts as late.
    logic [3:0] close_late_all;
    logic [3:0] late_event;

    always_comb begin
        close_late_all = close_late;
        for (int p = 1; p < 4; p++) begin
            for (int q = 0; q < 3; q++) begin
                if ((q < p) && close_fire[p] && close_fire[q] && !close_late[q]
                    && (close_src[5*p +: 5] == close_src[5*q +: 5])
                    && (close_slot[4*p +: 4] == close_slot[4*q +: 4])) begin
                    close_late_all[p] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            late_event <= '0;
        end else begin
            late_event <= close_late_all;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ev_cells_late    <= '0;
            ev_cells_unknown <= '0;
            ev_cells_lost    <= 1'b0;
        end else begin
            ev_cells_late    <= 4'(late_event[0]) + 4'(late_event[1]) + 4'(late_event[2]) + 4'(late_event[3])
                                + 4'(header_late[0]) + 4'(header_late[1])
                                + 4'(header_late[2]) + 4'(header_late[3]);
            ev_cells_unknown <= 3'(header_unknown[0]) + 3'(header_unknown[1])
                                + 3'(header_unknown[2]) + 3'(header_unknown[3]);
            ev_cells_lost    <= skipped;
        end
    end

endmodule
