// ============================================================================
// fia.sv : top level of Modicane-FIA
// ============================================================================
module fia
    import fia_pkg::*;
#(
    parameter int NUM_SOURCES = 16
) (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         sync_in,
    input  logic [47:0]  time_in,

    // Host links
    input  logic         host_in_valid,
    input  logic [511:0] host_in_data,
    output logic         host_in_ready,
    output logic         host_out_valid,
    output logic [511:0] host_out_data,
    input  logic         host_out_ready,
    output logic         host_credit_valid,
    output logic [4:0]   host_credit_dest,
    output logic [4:0]   host_credit_count,
    output logic         host_phase,

    // SerDes
    output logic [255:0] serdes0_tx_data,
    output logic         serdes0_tx_clk,
    input  logic [255:0] serdes0_rx_data,
    input  logic         serdes0_rx_clk,
    input  logic         serdes0_rx_rst_n,
    output logic [255:0] serdes1_tx_data,
    output logic         serdes1_tx_clk,
    input  logic [255:0] serdes1_rx_data,
    input  logic         serdes1_rx_clk,
    input  logic         serdes1_rx_rst_n,
    output logic [255:0] serdes2_tx_data,
    output logic         serdes2_tx_clk,
    input  logic [255:0] serdes2_rx_data,
    input  logic         serdes2_rx_clk,
    input  logic         serdes2_rx_rst_n,
    output logic [255:0] serdes3_tx_data,
    output logic         serdes3_tx_clk,
    input  logic [255:0] serdes3_rx_data,
    input  logic         serdes3_rx_clk,
    input  logic         serdes3_rx_rst_n,

    // Test
    input  logic         test_mode,
    input  logic         scan_en,
    // Chains 16 to 23 are stitched after synthesis and read nothing here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [23:0]  scan_out
);


    // ------------------------------------------------------------------------
    // Reset copies
    // ------------------------------------------------------------------------
    localparam int RESET_TOP        = 0;
    localparam int RESET_SEQUENCER  = 1;
    localparam int RESET_SPRAY      = 2;
    localparam int RESET_QUEUE      = 3;
    localparam int RESET_TRACKER    = 7;
    localparam int RESET_RESEQ      = 8;
    localparam int RESET_PAIR_STATE = 9;
    localparam int RESET_CONTROL    = 10;
    localparam int CORE_RESETS      = 11;

    localparam int RESET_INGRESS    = 0;
    localparam int RESET_EGRESS     = 1;
    localparam int HOST_RESETS      = 2;

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------
    logic                       host_clk;
    logic [CORE_RESETS-1:0]     core_rst_n;
    logic [HOST_RESETS-1:0]     crossing_rst_n;
    logic [HOST_RESETS-1:0]     host_rst_n;
    logic                       host_edge_next;
    logic [3:0]                 plane_sync;
    logic [47:0]                plane_time;

    logic                       ing_valid;
    logic [CELL_BITS-1:0]       ing_cell;
    logic                       ing_ready;
    logic                       ctl_valid;
    logic [63:0]                ctl_word;
    logic                       ctl_ready;
    logic                       seq_valid;
    logic [CELL_BITS-1:0]       seq_cell;
    logic                       seq_ready;
    logic                       ps_valid;
    logic [CELL_BITS-1:0]       ps_cell;
    logic                       ps_ready;
    logic                       credit_valid;
    logic [4:0]                 credit_dest;
    logic [4:0]                 credit_count;
    logic                       credit_ready;
    logic                       rel_valid;
    logic [CELL_BITS-1:0]       rel_cell;
    logic                       rel_ready;
    logic                       rsp_valid;
    logic [CELL_BITS-1:0]       rsp_cell;
    logic                       rsp_ready;

    logic [15:0]                weights;
    logic [15:0]                deadline;
    logic [NUM_SOURCES*8-1:0]   release_counts;
    logic                       restart_valid;
    logic [4:0]                 restart_src;
    logic                       next_seq_valid;
    logic [4:0]                 next_seq_src;
    logic [8:0]                 next_seq_value;
    logic                       obs_valid;
    logic [4:0]                 obs_peer;
    logic [7:0]                 obs_count;
    logic                       peer_restart_valid;
    logic [4:0]                 peer_restart_dest;
    logic                       peer_ack_valid;
    logic [4:0]                 peer_ack_dest;
    logic [32*SEQ_BITS-1:0]     next_seqs;
    logic                       sent_valid;
    logic [4:0]                 sent_dest;
    logic [COUNT_BITS-1:0]      sent_credit;
    logic [31:0]                acked_peers;

    logic [4:0]                 cfg_source_id;
    logic [3:0]                 cfg_plane_enable;
    logic [3:0]                 cfg_plane_reset;
    logic [6:0]                 cfg_fill_limit;
    logic [2:0]                 cfg_filter_shift;
    logic [15:0]                cfg_deadline_margin;
    logic [15:0]                cfg_ps_idle_time;
    logic [15:0]                cfg_ps_rotate_time;

    logic                       ev_cells_in;
    logic                       ev_cells_out;
    logic                       ev_cells_lost;
    logic [3:0]                 ev_cells_late;
    logic [2:0]                 ev_cells_unknown;
    logic                       ev_discarded_sequencer;
    logic                       ev_discarded_spray;
    logic [27:0]                ev_cells_flushed;
    logic                       ev_counts_rejected;
    logic                       ev_bad_type;

    logic [3:0]                 queue_write;
    logic [CELL_BITS-1:0]       queue_cell;
    logic [27:0]                fill_levels;
    logic [255:0]               tx_data;
    logic [3:0]                 tx_valid;
    logic [3:0]                 tx_start;
    logic [3:0]                 tx_pull;

    logic [255:0]               rx_data;
    logic [3:0]                 rx_valid;
    logic [3:0]                 rx_start;
    logic [3:0]                 rx_end;
    logic [3:0]                 hb_valid;
    logic [63:0]                hb_latency;
    logic [255:0]               rx_data_q;
    logic [3:0]                 rx_valid_q;
    logic [3:0]                 rx_start_q;
    logic [3:0]                 rx_end_q;
    logic [3:0]                 hb_valid_q;
    logic [63:0]                hb_latency_q;
    logic [3:0]                 ps_rx_valid_q;
    logic [3:0]                 ps_rx_start_q;
    logic [3:0]                 ps_rx_end_q;

    logic [3:0]                 plane_rst_q;
    logic [3:0]                 plane_cfg_valid;
    logic                       plane_cfg_write;
    logic [7:0]                 plane_cfg_addr;
    logic [31:0]                plane_cfg_wdata;
    logic [3:0]                 plane_cfg_rvalid;
    logic [127:0]               plane_cfg_rdata;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    fia_clocking #(
        .CORE_RESETS (CORE_RESETS),
        .HOST_RESETS (HOST_RESETS)
    ) u_clocking (
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .sync_in        (sync_in),
        .time_in        (time_in),
        .host_clk       (host_clk),
        .core_rst_n     (core_rst_n),
        .crossing_rst_n (crossing_rst_n),
        .host_rst_n     (host_rst_n),
        .host_phase     (host_phase),
        .host_edge_next (host_edge_next),
        .plane_sync     (plane_sync),
        .plane_time     (plane_time)
    );

    // ------------------------------------------------------------------------
    // Transmit path
    // ------------------------------------------------------------------------
    fia_ingress u_ingress (
        .host_clk       (host_clk),
        .host_rst_n     (host_rst_n[RESET_INGRESS]),
        .core_clk       (core_clk),
        .crossing_rst_n (crossing_rst_n[RESET_INGRESS]),
        .scan_en        (scan_en),
        .host_in_valid  (host_in_valid),
        .host_in_data   (host_in_data),
        .host_in_ready  (host_in_ready),
        .ing_valid      (ing_valid),
        .ing_cell       (ing_cell),
        .ing_ready      (ing_ready),
        .ctl_valid      (ctl_valid),
        .ctl_word       (ctl_word),
        .ctl_ready      (ctl_ready),
        .ev_cells_in    (ev_cells_in),
        .ev_bad_type    (ev_bad_type)
    );

    fia_sequencer #(
        .NUM_SOURCES (NUM_SOURCES)
    ) u_sequencer (
        .clk                (core_clk),
        .rst_n              (core_rst_n[RESET_SEQUENCER]),
        .scan_en            (scan_en),
        .cfg_source_id      (cfg_source_id),
        .ing_valid          (ing_valid),
        .ing_cell           (ing_cell),
        .ing_ready          (ing_ready),
        .seq_valid          (seq_valid),
        .seq_cell           (seq_cell),
        .seq_ready          (seq_ready),
        .credit_valid       (credit_valid),
        .credit_dest        (credit_dest),
        .credit_count       (credit_count),
        .credit_ready       (credit_ready),
        .release_counts     (release_counts),
        .obs_valid          (obs_valid),
        .obs_peer           (obs_peer),
        .obs_count          (obs_count),
        .peer_restart_valid (peer_restart_valid),
        .peer_restart_dest  (peer_restart_dest),
        .peer_ack_valid     (peer_ack_valid),
        .peer_ack_dest      (peer_ack_dest),
        .next_seqs          (next_seqs),
        .sent_valid         (sent_valid),
        .sent_dest          (sent_dest),
        .sent_credit        (sent_credit),
        .ev_cells_discarded (ev_discarded_sequencer),
        .ev_counts_rejected (ev_counts_rejected)
    );

    fia_spray u_spray (
        .clk                (core_clk),
        .rst_n              (core_rst_n[RESET_SPRAY]),
        .seq_valid          (seq_valid),
        .seq_cell           (seq_cell),
        .seq_ready          (seq_ready),
        .ps_valid           (ps_valid),
        .ps_cell            (ps_cell),
        .ps_ready           (ps_ready),
        .weights            (weights),
        .cfg_plane_enable   (cfg_plane_enable),
        .cfg_plane_reset    (cfg_plane_reset),
        .cfg_fill_limit     (cfg_fill_limit),
        .fill_levels        (fill_levels),
        .queue_write        (queue_write),
        .queue_cell         (queue_cell),
        .ev_cells_discarded (ev_discarded_spray)
    );


    fia_plane_queue u_queue0 (
        .clk              (core_clk),
        .rst_n            (core_rst_n[RESET_QUEUE + 0]),
        .scan_en          (scan_en),
        .plane_reset      (cfg_plane_reset[0]),
        .write_valid      (queue_write[0]),
        .write_cell       (queue_cell),
        .fill_level       (fill_levels[6:0]),
        .tx_data          (tx_data[63:0]),
        .tx_valid         (tx_valid[0]),
        .tx_start         (tx_start[0]),
        .tx_pull          (tx_pull[0]),
        .ev_cells_flushed (ev_cells_flushed[6:0])
    );

    fia_plane_queue u_queue1 (
        .clk              (core_clk),
        .rst_n            (core_rst_n[RESET_QUEUE + 1]),
        .scan_en          (scan_en),
        .plane_reset      (cfg_plane_reset[1]),
        .write_valid      (queue_write[1]),
        .write_cell       (queue_cell),
        .fill_level       (fill_levels[13:7]),
        .tx_data          (tx_data[127:64]),
        .tx_valid         (tx_valid[1]),
        .tx_start         (tx_start[1]),
        .tx_pull          (tx_pull[1]),
        .ev_cells_flushed (ev_cells_flushed[13:7])
    );

    fia_plane_queue u_queue2 (
        .clk              (core_clk),
        .rst_n            (core_rst_n[RESET_QUEUE + 2]),
        .scan_en          (scan_en),
        .plane_reset      (cfg_plane_reset[2]),
        .write_valid      (queue_write[2]),
        .write_cell       (queue_cell),
        .fill_level       (fill_levels[20:14]),
        .tx_data          (tx_data[191:128]),
        .tx_valid         (tx_valid[2]),
        .tx_start         (tx_start[2]),
        .tx_pull          (tx_pull[2]),
        .ev_cells_flushed (ev_cells_flushed[20:14])
    );

    fia_plane_queue u_queue3 (
        .clk              (core_clk),
        .rst_n            (core_rst_n[RESET_QUEUE + 3]),
        .scan_en          (scan_en),
        .plane_reset      (cfg_plane_reset[3]),
        .write_valid      (queue_write[3]),
        .write_cell       (queue_cell),
        .fill_level       (fill_levels[27:21]),
        .tx_data          (tx_data[255:192]),
        .tx_valid         (tx_valid[3]),
        .tx_start         (tx_start[3]),
        .tx_pull          (tx_pull[3]),
        .ev_cells_flushed (ev_cells_flushed[27:21])
    );

    // ------------------------------------------------------------------------
    // Partition inputs
    // ------------------------------------------------------------------------
    // The queues and the control unit drive the other partition inputs from
    // their own registers.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n[RESET_TOP]) begin
            plane_rst_q <= 4'd0;
        end else begin
            plane_rst_q <= cfg_plane_reset;
        end
    end

    // ------------------------------------------------------------------------
    // Plane partitions
    // ------------------------------------------------------------------------
    fia_plane u_plane0 (
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .plane_rst       (plane_rst_q[0]),
        .sync_in         (plane_sync[0]),
        .time_in         (plane_time),
        .tx_data         (tx_data[63:0]),
        .tx_valid        (tx_valid[0]),
        .tx_start        (tx_start[0]),
        .tx_pull         (tx_pull[0]),
        .rx_data         (rx_data[63:0]),
        .rx_valid        (rx_valid[0]),
        .rx_start        (rx_start[0]),
        .rx_end          (rx_end[0]),
        .hb_valid        (hb_valid[0]),
        .hb_latency      (hb_latency[15:0]),
        .cfg_valid       (plane_cfg_valid[0]),
        .cfg_write       (plane_cfg_write),
        .cfg_addr        (plane_cfg_addr),
        .cfg_wdata       (plane_cfg_wdata),
        .cfg_rvalid      (plane_cfg_rvalid[0]),
        .cfg_rdata       (plane_cfg_rdata[31:0]),
        .serdes_tx_data  (serdes0_tx_data),
        .serdes_tx_clk   (serdes0_tx_clk),
        .serdes_rx_data  (serdes0_rx_data),
        .serdes_rx_clk   (serdes0_rx_clk),
        .serdes_rx_rst_n (serdes0_rx_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0])
    );

    fia_plane u_plane1 (
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .plane_rst       (plane_rst_q[1]),
        .sync_in         (plane_sync[1]),
        .time_in         (plane_time),
        .tx_data         (tx_data[127:64]),
        .tx_valid        (tx_valid[1]),
        .tx_start        (tx_start[1]),
        .tx_pull         (tx_pull[1]),
        .rx_data         (rx_data[127:64]),
        .rx_valid        (rx_valid[1]),
        .rx_start        (rx_start[1]),
        .rx_end          (rx_end[1]),
        .hb_valid        (hb_valid[1]),
        .hb_latency      (hb_latency[31:16]),
        .cfg_valid       (plane_cfg_valid[1]),
        .cfg_write       (plane_cfg_write),
        .cfg_addr        (plane_cfg_addr),
        .cfg_wdata       (plane_cfg_wdata),
        .cfg_rvalid      (plane_cfg_rvalid[1]),
        .cfg_rdata       (plane_cfg_rdata[63:32]),
        .serdes_tx_data  (serdes1_tx_data),
        .serdes_tx_clk   (serdes1_tx_clk),
        .serdes_rx_data  (serdes1_rx_data),
        .serdes_rx_clk   (serdes1_rx_clk),
        .serdes_rx_rst_n (serdes1_rx_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4])
    );

    fia_plane u_plane2 (
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .plane_rst       (plane_rst_q[2]),
        .sync_in         (plane_sync[2]),
        .time_in         (plane_time),
        .tx_data         (tx_data[191:128]),
        .tx_valid        (tx_valid[2]),
        .tx_start        (tx_start[2]),
        .tx_pull         (tx_pull[2]),
        .rx_data         (rx_data[191:128]),
        .rx_valid        (rx_valid[2]),
        .rx_start        (rx_start[2]),
        .rx_end          (rx_end[2]),
        .hb_valid        (hb_valid[2]),
        .hb_latency      (hb_latency[47:32]),
        .cfg_valid       (plane_cfg_valid[2]),
        .cfg_write       (plane_cfg_write),
        .cfg_addr        (plane_cfg_addr),
        .cfg_wdata       (plane_cfg_wdata),
        .cfg_rvalid      (plane_cfg_rvalid[2]),
        .cfg_rdata       (plane_cfg_rdata[95:64]),
        .serdes_tx_data  (serdes2_tx_data),
        .serdes_tx_clk   (serdes2_tx_clk),
        .serdes_rx_data  (serdes2_rx_data),
        .serdes_rx_clk   (serdes2_rx_clk),
        .serdes_rx_rst_n (serdes2_rx_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8])
    );

    fia_plane u_plane3 (
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .plane_rst       (plane_rst_q[3]),
        .sync_in         (plane_sync[3]),
        .time_in         (plane_time),
        .tx_data         (tx_data[255:192]),
        .tx_valid        (tx_valid[3]),
        .tx_start        (tx_start[3]),
        .tx_pull         (tx_pull[3]),
        .rx_data         (rx_data[255:192]),
        .rx_valid        (rx_valid[3]),
        .rx_start        (rx_start[3]),
        .rx_end          (rx_end[3]),
        .hb_valid        (hb_valid[3]),
        .hb_latency      (hb_latency[63:48]),
        .cfg_valid       (plane_cfg_valid[3]),
        .cfg_write       (plane_cfg_write),
        .cfg_addr        (plane_cfg_addr),
        .cfg_wdata       (plane_cfg_wdata),
        .cfg_rvalid      (plane_cfg_rvalid[3]),
        .cfg_rdata       (plane_cfg_rdata[127:96]),
        .serdes_tx_data  (serdes3_tx_data),
        .serdes_tx_clk   (serdes3_tx_clk),
        .serdes_rx_data  (serdes3_rx_data),
        .serdes_rx_clk   (serdes3_rx_clk),
        .serdes_rx_rst_n (serdes3_rx_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12])
    );

    // Top chains are stitched after synthesis
    assign scan_out[23:16] = 8'd0;

    // ------------------------------------------------------------------------
    // Partition outputs
    // ------------------------------------------------------------------------
    always_ff @(posedge core_clk) begin
        if (!core_rst_n[RESET_TOP]) begin
            hb_valid_q <= 4'd0;
        end else begin
            hb_valid_q <= hb_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        rx_data_q    <= rx_data;
        hb_latency_q <= hb_latency;
    end

    // The pair-state unit takes its own copy of the word strobes, so the
    // resequencing side drives fewer loads. Keep stops synthesis merging
    // the two copies.
    (* keep *)
    always_ff @(posedge core_clk) begin
        if (!core_rst_n[RESET_TOP]) begin
            rx_valid_q <= 4'd0;
        end else begin
            rx_valid_q <= rx_valid;
        end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
        rx_start_q <= rx_start;
        rx_end_q   <= rx_end;
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
        if (!core_rst_n[RESET_TOP]) begin
            ps_rx_valid_q <= 4'd0;
        end else begin
            ps_rx_valid_q <= rx_valid;
        end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
        ps_rx_start_q <= rx_start;
        ps_rx_end_q   <= rx_end;
    end

    // ------------------------------------------------------------------------
    // Receive path
    // ------------------------------------------------------------------------
    fia_tracker u_tracker (
        .clk                 (core_clk),
        .rst_n               (core_rst_n[RESET_TRACKER]),
        .hb_valid            (hb_valid_q),
        .hb_latency          (hb_latency_q),
        .cfg_filter_shift    (cfg_filter_shift),
        .cfg_deadline_margin (cfg_deadline_margin),
        .cfg_fill_limit      (cfg_fill_limit),
        .weights             (weights),
        .deadline            (deadline)
    );

    fia_reseq #(
        .NUM_SOURCES (NUM_SOURCES)
    ) u_reseq (
        .clk              (core_clk),
        .rst_n            (core_rst_n[RESET_RESEQ]),
        .scan_en          (scan_en),
        .rx_valid         (rx_valid_q),
        .rx_start         (rx_start_q),
        .rx_end           (rx_end_q),
        .rx_data          (rx_data_q),
        .restart_valid    (restart_valid),
        .restart_src      (restart_src),
        .next_seq_valid   (next_seq_valid),
        .next_seq_src     (next_seq_src),
        .next_seq_value   (next_seq_value),
        .deadline         (deadline),
        .rel_valid        (rel_valid),
        .rel_cell         (rel_cell),
        .rel_ready        (rel_ready),
        .release_counts   (release_counts),
        .ev_cells_lost    (ev_cells_lost),
        .ev_cells_late    (ev_cells_late),
        .ev_cells_unknown (ev_cells_unknown)
    );

    fia_pair_state #(
        .NUM_SOURCES (NUM_SOURCES)
    ) u_pair_state (
        .clk                (core_clk),
        .rst_n              (core_rst_n[RESET_PAIR_STATE]),
        .scan_en            (scan_en),
        .time_in            (plane_time),
        .cfg_source_id      (cfg_source_id),
        .cfg_ps_idle_time   (cfg_ps_idle_time),
        .cfg_ps_rotate_time (cfg_ps_rotate_time),
        .rx_valid           (ps_rx_valid_q),
        .rx_start           (ps_rx_start_q),
        .rx_end             (ps_rx_end_q),
        .rx_data            (rx_data_q),
        .release_counts     (release_counts),
        .next_seqs          (next_seqs),
        .sent_valid         (sent_valid),
        .sent_dest          (sent_dest),
        .sent_credit        (sent_credit),
        .ps_valid           (ps_valid),
        .ps_cell            (ps_cell),
        .ps_ready           (ps_ready),
        .restart_valid      (restart_valid),
        .restart_src        (restart_src),
        .next_seq_valid     (next_seq_valid),
        .next_seq_src       (next_seq_src),
        .next_seq_value     (next_seq_value),
        .obs_valid          (obs_valid),
        .obs_peer           (obs_peer),
        .obs_count          (obs_count),
        .peer_restart_valid (peer_restart_valid),
        .peer_restart_dest  (peer_restart_dest),
        .peer_ack_valid     (peer_ack_valid),
        .peer_ack_dest      (peer_ack_dest),
        .acked_peers        (acked_peers)
    );

    fia_egress u_egress (
        .core_clk          (core_clk),
        .crossing_rst_n    (crossing_rst_n[RESET_EGRESS]),
        .host_edge_next    (host_edge_next),
        .host_clk          (host_clk),
        .host_rst_n        (host_rst_n[RESET_EGRESS]),
        .scan_en           (scan_en),
        .rel_valid         (rel_valid),
        .rel_cell          (rel_cell),
        .rel_ready         (rel_ready),
        .rsp_valid         (rsp_valid),
        .rsp_cell          (rsp_cell),
        .rsp_ready         (rsp_ready),
        .credit_valid      (credit_valid),
        .credit_dest       (credit_dest),
        .credit_count      (credit_count),
        .credit_ready      (credit_ready),
        .host_out_valid    (host_out_valid),
        .host_out_data     (host_out_data),
        .host_out_ready    (host_out_ready),
        .host_credit_valid (host_credit_valid),
        .host_credit_dest  (host_credit_dest),
        .host_credit_count (host_credit_count),
        .ev_cells_out      (ev_cells_out)
    );

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    fia_control u_control (
        .clk                 (core_clk),
        .rst_n               (core_rst_n[RESET_CONTROL]),
        .scan_en             (scan_en),
        .ctl_valid           (ctl_valid),
        .ctl_word            (ctl_word),
        .ctl_ready           (ctl_ready),
        .rsp_valid           (rsp_valid),
        .rsp_cell            (rsp_cell),
        .rsp_ready           (rsp_ready),
        .cfg_source_id       (cfg_source_id),
        .cfg_plane_enable    (cfg_plane_enable),
        .cfg_plane_reset     (cfg_plane_reset),
        .cfg_fill_limit      (cfg_fill_limit),
        .cfg_filter_shift    (cfg_filter_shift),
        .cfg_deadline_margin (cfg_deadline_margin),
        .cfg_ps_idle_time    (cfg_ps_idle_time),
        .cfg_ps_rotate_time  (cfg_ps_rotate_time),
        .acked_peers         (acked_peers),
        .ev_cells_in         (ev_cells_in),
        .ev_cells_out        (ev_cells_out),
        .ev_cells_lost       (ev_cells_lost),
        .ev_cells_late       (ev_cells_late),
        .ev_cells_unknown    (ev_cells_unknown),
        .ev_cells_discarded  ({ev_discarded_spray, ev_discarded_sequencer}),
        .ev_cells_flushed    (ev_cells_flushed),
        .ev_counts_rejected  (ev_counts_rejected),
        .ev_bad_type         (ev_bad_type),
        .plane_cfg_valid     (plane_cfg_valid),
        .plane_cfg_write     (plane_cfg_write),
        .plane_cfg_addr      (plane_cfg_addr),
        .plane_cfg_wdata     (plane_cfg_wdata),
        .plane_cfg_rvalid    (plane_cfg_rvalid),
        .plane_cfg_rdata     (plane_cfg_rdata)
    );

endmodule
