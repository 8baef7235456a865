// ============================================================================
// fia_plane.sv : plane partition of Modicane-FIA
// ============================================================================
module fia_plane (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         plane_rst,
    input  logic         sync_in,
    input  logic [47:0]  time_in,
    input  logic [63:0]  tx_data,
    input  logic         tx_valid,
    input  logic         tx_start,
    output logic         tx_pull,
    output logic [63:0]  rx_data,
    output logic         rx_valid,
    output logic         rx_start,
    output logic         rx_end,
    output logic         hb_valid,
    output logic [15:0]  hb_latency,
    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_rvalid,
    output logic [31:0]  cfg_rdata,
    output logic [255:0] serdes_tx_data,
    output logic         serdes_tx_clk,
    input  logic [255:0] serdes_rx_data,
    input  logic         serdes_rx_clk,
    input  logic         serdes_rx_rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------
    logic         core_rst_n;
    logic         link_rst_n;
    logic         link_clk;
    logic         rx_clk;
    logic         rx_reset_in_n;
    logic         rx_read_rst_n;

    logic         sync_q;
    logic [47:0]  time_q;
    logic         plane_rst_q;
    logic [63:0]  tx_data_q;
    logic         tx_valid_q;
    logic         tx_start_q;

    logic         plane_reset;
    logic         tx_reset;
    logic         rx_reset;

    logic [1:0]   link_phase;
    logic         link_advance;
    logic         sync_seen;

    logic         fill_pointer;
    logic         current_buffer;
    logic         write_buffer;
    logic [2:0]   write_count;
    logic [2:0]   write_index;
    logic [31:0]  cell0_crc;
    logic [31:0]  cell1_crc;
    logic [31:0]  crc_patch;
    logic         hold_ok;
    logic [1:0]   cell_available;
    logic [1:0]   take;
    logic [2:0]   read_index;
    logic [63:0]  cell0_word;
    logic [63:0]  cell1_word;
    logic         capture;
    logic [47:0]  heartbeat_stamp;
    logic [31:0]  heartbeat_crc;
    logic         frame_valid;
    logic [63:0]  frame_word;
    logic         frame_marker;
    logic [63:0]  scrambled_word;

    logic         fifo_valid;
    logic [255:0] fifo_data;
    logic         fifo_take;
    logic         align_valid;
    logic [255:0] align_data;
    logic [5:0]   align_position;
    logic         align_word_mode;
    logic [57:0]  align_state;
    logic         align_marker;
    logic         align_ready;
    logic         locked;
    logic         lock_lost;
    logic         descrambled_valid;
    logic [63:0]  descrambled_word;
    logic [2:0]   descrambled_index;
    logic         heartbeat_first;
    logic         heartbeat_second;
    logic         heartbeat_marker;
    logic [255:0] heartbeat_data;
    logic         checked_valid;
    logic [63:0]  checked_word;
    logic [2:0]   checked_index;
    logic         cell_done;
    logic         cell_good;
    logic [2:0]   cell_type;
    logic         heartbeat_done;
    logic         heartbeat_good;
    logic [47:0]  received_stamp;
    logic [47:0]  received_time;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    fia_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    fia_reset_sync u_link_reset_sync (
        .clk       (link_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (link_rst_n)
    );

    assign rx_reset_in_n = rst_n && serdes_rx_rst_n;

    // The cell buffers follow the port itself, so that they leave reset in
    // the cycle that takes the first word after plane_rst falls. Transmit
    // logic waits for the first sync pulse, so the link starts in phase with
    // every other divider.
    always_ff @(posedge core_clk) begin
        plane_reset <= !core_rst_n || plane_rst;
        tx_reset    <= !core_rst_n || plane_rst_q || !sync_seen;
        rx_reset    <= !core_rst_n || plane_rst_q || !rx_read_rst_n;
    end

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    always_ff @(posedge core_clk) begin
        plane_rst_q <= plane_rst;
        time_q      <= time_in;
        tx_data_q   <= tx_data;
        tx_start_q  <= tx_start;
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            sync_q     <= 1'b0;
            tx_valid_q <= 1'b0;
        end else begin
            sync_q     <= sync_in;
            tx_valid_q <= tx_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Link clock
    // ------------------------------------------------------------------------
    fia_link_divider u_link_divider (
        .core_clk   (core_clk),
        .reset      (!core_rst_n),
        .sync_pulse (sync_q),
        .hold_ok    (hold_ok),
        .test_mode  (test_mode),
        .link_clk   (link_clk),
        .phase      (link_phase),
        .advance    (link_advance),
        .sync_seen  (sync_seen)
    );

    assign serdes_tx_clk = link_clk;

    // ------------------------------------------------------------------------
    // Transmit cell buffers
    // ------------------------------------------------------------------------
    assign write_buffer = tx_start_q ? fill_pointer : current_buffer;
    assign write_index  = tx_start_q ? 3'd0 : write_count;

    always_ff @(posedge core_clk) begin
        if (plane_reset) begin
            fill_pointer   <= 1'b0;
            current_buffer <= 1'b0;
            write_count    <= 3'd0;
        end else if (tx_valid_q) begin
            write_count <= write_index + 3'd1;
            if (tx_start_q) begin
                fill_pointer   <= !fill_pointer;
                current_buffer <= fill_pointer;
            end
        end
    end

    fia_tx_cell u_tx_cell0 (
        .clk         (core_clk),
        .reset       (plane_reset),
        .scan_en     (scan_en),
        .write       (tx_valid_q && !write_buffer),
        .write_index (write_index),
        .write_data  (tx_data_q),
        .take        (take[0]),
        .read_index  (read_index),
        .available   (cell_available[0]),
        .read_data   (cell0_word)
    );

    fia_tx_cell u_tx_cell1 (
        .clk         (core_clk),
        .reset       (plane_reset),
        .scan_en     (scan_en),
        .write       (tx_valid_q && write_buffer),
        .write_index (write_index),
        .write_data  (tx_data_q),
        .take        (take[1]),
        .read_index  (read_index),
        .available   (cell_available[1]),
        .read_data   (cell1_word)
    );

    fia_tx_crc u_tx_crc (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .write        (tx_valid_q),
        .write_buffer (write_buffer),
        .write_index  (write_index),
        .write_data   (tx_data_q),
        .cell0_crc    (cell0_crc),
        .cell1_crc    (cell1_crc)
    );

    // ------------------------------------------------------------------------
    // Framing and scrambling
    // ------------------------------------------------------------------------
    fia_framer u_framer (
        .clk             (core_clk),
        .reset           (tx_reset),
        .scan_en         (scan_en),
        .advance         (link_advance),
        .phase           (link_phase),
        .cell_available  (cell_available),
        .cell0_word      (cell0_word),
        .cell1_word      (cell1_word),
        .cell0_crc       (cell0_crc),
        .cell1_crc       (cell1_crc),
        .heartbeat_stamp (heartbeat_stamp),
        .heartbeat_crc   (heartbeat_crc),
        .take            (take),
        .read_index      (read_index),
        .capture         (capture),
        .word_valid      (frame_valid),
        .word            (frame_word),
        .word_marker     (frame_marker),
        .crc_patch       (crc_patch),
        .hold_ok         (hold_ok),
        .tx_pull         (tx_pull)
    );

    fia_heartbeat u_heartbeat (
        .clk      (core_clk),
        .reset    (tx_reset),
        .scan_en  (scan_en),
        .capture  (capture),
        .time_now (time_q),
        .stamp    (heartbeat_stamp),
        .crc      (heartbeat_crc)
    );

    fia_scrambler u_scrambler (
        .clk         (core_clk),
        .reset       (tx_reset),
        .scan_en     (scan_en),
        .advance     (link_advance),
        .word_valid  (frame_valid),
        .word        (frame_word),
        .word_marker (frame_marker),
        .scrambled   (scrambled_word)
    );

    fia_tx_gearbox u_tx_gearbox (
        .core_clk       (core_clk),
        .reset          (tx_reset),
        .scan_en        (scan_en),
        .advance        (link_advance),
        .phase          (link_phase),
        .word           (scrambled_word),
        .crc_patch      (crc_patch),
        .link_clk       (link_clk),
        .link_rst_n     (link_rst_n),
        .link_enable    (!tx_reset),
        .serdes_tx_data (serdes_tx_data)
    );

    // ------------------------------------------------------------------------
    // Receive FIFO and alignment
    // ------------------------------------------------------------------------
    fia_clock_mux u_rx_clock_mux (
        .clk_func  (serdes_rx_clk),
        .clk_test  (core_clk),
        .test_mode (test_mode),
        .clk_out   (rx_clk)
    );

    fia_rx_fifo u_rx_fifo (
        .rx_clk         (rx_clk),
        .core_clk       (core_clk),
        .reset_in_n     (rx_reset_in_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .serdes_rx_data (serdes_rx_data),
        .read_reset_n   (rx_read_rst_n),
        .read_pop       (fifo_take),
        .read_valid     (fifo_valid),
        .read_data      (fifo_data)
    );

    fia_rx_align u_rx_align (
        .clk           (core_clk),
        .reset         (rx_reset),
        .scan_en       (scan_en),
        .in_valid      (fifo_valid),
        .in_data       (fifo_data),
        .in_take       (fifo_take),
        .out_ready     (align_ready),
        .out_valid     (align_valid),
        .out_data      (align_data),
        .out_position  (align_position),
        .out_word_mode (align_word_mode),
        .out_state     (align_state),
        .out_marker    (align_marker),
        .locked        (locked),
        .lock_lost     (lock_lost)
    );

    // ------------------------------------------------------------------------
    // Descrambling and checks
    // ------------------------------------------------------------------------
    fia_descrambler u_descrambler (
        .clk              (core_clk),
        .reset            (rx_reset),
        .scan_en          (scan_en),
        .in_valid         (align_valid),
        .in_data          (align_data),
        .in_position      (align_position),
        .in_word_mode     (align_word_mode),
        .in_state         (align_state),
        .in_marker        (align_marker),
        .in_ready         (align_ready),
        .word_valid       (descrambled_valid),
        .word             (descrambled_word),
        .word_index       (descrambled_index),
        .heartbeat_first  (heartbeat_first),
        .heartbeat_second (heartbeat_second),
        .heartbeat_marker (heartbeat_marker),
        .heartbeat_data   (heartbeat_data)
    );

    fia_rx_crc u_rx_crc (
        .clk              (core_clk),
        .reset            (rx_reset),
        .scan_en          (scan_en),
        .time_now         (time_q),
        .word_valid       (descrambled_valid),
        .word             (descrambled_word),
        .word_index       (descrambled_index),
        .heartbeat_first  (heartbeat_first),
        .heartbeat_second (heartbeat_second),
        .heartbeat_marker (heartbeat_marker),
        .heartbeat_data   (heartbeat_data),
        .out_valid        (checked_valid),
        .out_word         (checked_word),
        .out_index        (checked_index),
        .cell_done        (cell_done),
        .cell_good        (cell_good),
        .cell_type        (cell_type),
        .heartbeat_done   (heartbeat_done),
        .heartbeat_good   (heartbeat_good),
        .heartbeat_stamp  (received_stamp),
        .heartbeat_time   (received_time)
    );

    // Only rst_n resets the cell output. A plane or receive reset stops new
    // verdicts, and a cell already on its way to the top is finished.
    fia_rx_cell u_rx_cell (
        .clk             (core_clk),
        .reset           (!core_rst_n),
        .scan_en         (scan_en),
        .word_valid      (checked_valid),
        .word            (checked_word),
        .word_index      (checked_index),
        .cell_done       (cell_done),
        .cell_good       (cell_good),
        .cell_type       (cell_type),
        .heartbeat_done  (heartbeat_done),
        .heartbeat_good  (heartbeat_good),
        .heartbeat_stamp (received_stamp),
        .heartbeat_time  (received_time),
        .rx_valid        (rx_valid),
        .rx_data         (rx_data),
        .rx_start        (rx_start),
        .rx_end          (rx_end),
        .hb_valid        (hb_valid),
        .hb_latency      (hb_latency)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    fia_plane_regs u_plane_regs (
        .clk                 (core_clk),
        .reset               (!core_rst_n),
        .cfg_valid           (cfg_valid),
        .cfg_write           (cfg_write),
        .cfg_addr            (cfg_addr),
        .cfg_rvalid          (cfg_rvalid),
        .cfg_rdata           (cfg_rdata),
        .locked              (locked),
        .soft_reset          (plane_rst_q),
        .tx_cell             (tx_pull),
        .rx_cell             (rx_start),
        .cell_crc_error      (cell_done && !cell_good),
        .heartbeat_crc_error (heartbeat_done && !heartbeat_good),
        .lock_lost           (lock_lost),
        .heartbeat_latency   (hb_latency)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------
    // Chains are stitched after synthesis
    assign scan_out = 4'd0;

endmodule
