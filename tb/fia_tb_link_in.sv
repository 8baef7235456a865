// ============================================================================
// fia_tb_link_in.sv : deframer and checker of one transmit link
// ============================================================================
`timescale 1ns/1ps

module fia_tb_link_in #(
    parameter int PLANE = 0
) (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         tx_clk,
    input  logic [255:0] tx_data
);

    import fia_ref_pkg::*;
    import fia_tb_fabric_pkg::*;

    bit           clock_last   = 1'b0;
    longint       last_rise    = -1;
    longint       grace_until  = 0;
    bit           locked       = 1'b0;
    int           position     = 0;
    logic [255:0] first_half   = '0;
    longint       marker_time  = 0;
    longint       last_marker  = 0;
    logic [47:0]  last_stamp   = '0;
    bit           stamp_valid  = 1'b0;
    int           frames       = 0;
    int           rises        = 0;
    int           unlocks      = 0;
    bit           startup_noted = 1'b0;
    bit           realigning   = 1'b0;
    int           stretches    = 0;
    longint       stretch_time = -1;
    logic [255:0] data_last    = '0;
    bit           data_seen    = 1'b0;
    int           data_changes = 0;
    int           reset_words  = 0;
    realtime      reset_fell   = -1.0;
    realtime      reset_rose   = -1.0;
    realtime      sample_last  = -1.0;

    // ------------------------------------------------------------------------
    // Reset edges
    // ------------------------------------------------------------------------
    always @(negedge rst_n) reset_fell = $realtime;
    always @(posedge rst_n) reset_rose = $realtime;

    // rst_n may fall in the time step of a sample, before the fall is recorded
    function automatic realtime reset_fall_time();
        if (reset_fell > reset_rose) begin
            return reset_fell;
        end
        return $realtime;
    endfunction

    // ------------------------------------------------------------------------
    // Link words are taken half a core cycle after each transmit clock rise
    // ------------------------------------------------------------------------
    always @(negedge core_clk) begin
        if (tx_clk && !clock_last) begin
            if (last_rise >= 0 && fabric.now - last_rise != 4) begin
                if (fabric.now > grace_until) begin
                    fabric.defer_fail($sformatf("serdes%0d_tx_clk rose %0d core cycles after the previous rise",
                                                PLANE, fabric.now - last_rise));
                end
                else if (realigning && (fabric.now - last_rise < 4 || fabric.now - last_rise > 7)) begin
                    fabric.defer_fail($sformatf("serdes%0d_tx_clk rose %0d core cycles after the previous rise while realigning",
                                                PLANE, fabric.now - last_rise));
                end
                else if (realigning && locked && position != 0 && position != LINK_WORDS - 1) begin
                    fabric.defer_fail($sformatf("serdes%0d_tx_clk stretched at link word %0d of a frame while realigning",
                                                PLANE, position));
                end
                else if (realigning) begin
                    stretches++;
                    stretch_time = fabric.now;
                end
            end
            last_rise = fabric.now;
            rises++;
            take(tx_data);
        end

        // The top times transmit data over four core_clk periods from the
        // forwarded clock's rise, so the word may change only with a rise.
        // The one exception is the fall to zero as rst_n falls, which the
        // link reset drives outside that path.
        begin
            realtime fall_time;
            bit      reset_zeroed;
            fall_time    = (rst_n === 1'b0) ? reset_fall_time() : -1.0;
            reset_zeroed = rst_n === 1'b0 && tx_data === '0 && fall_time >= sample_last;
            if (data_seen && tx_data !== data_last && !(tx_clk && !clock_last) && !reset_zeroed) begin
                data_changes++;
                if (data_changes <= 3) begin
                    fabric.defer_fail($sformatf("serdes%0d_tx_data changed in cycle %0d without a serdes%0d_tx_clk rise",
                                                PLANE, fabric.now, PLANE));
                end
            end

            // Zero from the first sample after rst_n falls
            if (rst_n === 1'b0 && fall_time < $realtime && tx_data !== '0) begin
                reset_words++;
                if (reset_words <= 3) begin
                    fabric.defer_fail($sformatf("serdes%0d_tx_data not zero in cycle %0d, %0.1f ns after rst_n fell: 0x%064h",
                                                PLANE, fabric.now, $realtime - fall_time, tx_data));
                end
            end
        end
        data_last   = tx_data;
        data_seen   = 1'b1;
        clock_last  = tx_clk;
        sample_last = $realtime;
    end

    function automatic void take(logic [255:0] word);
        if ($test$plusargs("trace_tx") && rises < 40) $display("tx%0d %0d %064h", PLANE, fabric.now, word);
        if (!locked) begin
            if (word == '0) begin
                return;
            end
            if (word[63:0] != FRAME_MARKER) begin
                if (startup_noted) begin
                    return;
                end
                startup_noted = 1'b1;
                fabric.defer_fail($sformatf("serdes%0d_tx_data is neither zero nor a frame marker: 0x%064h",
                                            PLANE, word));
                return;
            end
            locked   = 1'b1;
            position = 0;
        end
        else begin
            position = (position + 1) % LINK_WORDS;
            if (word == '0 && fabric.tx_zero_allowed[PLANE]) begin
                locked      = 1'b0;
                stamp_valid = 1'b0;
                unlocks++;
                return;
            end
            if (position == 0 && word[63:0] != FRAME_MARKER) begin
                fabric.fail($sformatf("serdes%0d_tx_data lacks the frame marker 64 words after the last",
                                      PLANE));
            end
        end
        if (position == 0) begin
            last_marker = marker_time;
            marker_time = fabric.now;
        end
        if (position % 2 == 0) begin
            first_half = word;
        end
        else begin
            check_cell(position / 2, scramble_cell({word, first_half}, position / 2));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Heartbeats, idle cells and traffic
    // ------------------------------------------------------------------------
    function automatic void check_cell(int slot, cell_t cell_data);
        if (slot == 0) begin
            if (cell_data[127:112] != 0 || cell_data[447:128] != 0 || cell_data[511:480] != 0 || !heartbeat_good(cell_data)) begin
                fabric.fail($sformatf("serdes%0d heartbeat malformed: %0128h", PLANE, cell_data));
            end
            // A frame that holds a stretched link cycle is longer at the port, and its stamp must follow
            if (stamp_valid && cell_data[111:64] - last_stamp != 48'(marker_time - last_marker)) begin
                fabric.defer_fail($sformatf("serdes%0d heartbeat stamp advanced by %0d ns over a frame of %0d ns at the port",
                                            PLANE, cell_data[111:64] - last_stamp, marker_time - last_marker));
            end
            last_stamp  = cell_data[111:64];
            stamp_valid = 1'b1;
            frames++;
            if (fabric.now > grace_until) begin
                fabric.tx_stamp(PLANE, marker_time, cell_data[111:64]);
            end
            return;
        end
        if (!crc_good(cell_data)) begin
            fabric.fail($sformatf("serdes%0d slot %0d cell has a bad CRC: %0128h", PLANE, slot, cell_data));
        end
        case (cell_data[63:61])
            TYPE_IDLE: begin
                if (cell_data[511:32] != 0) begin
                    fabric.fail($sformatf("serdes%0d idle cell not zero: %0128h", PLANE, cell_data));
                end
            end
            TYPE_DATA, TYPE_PAIR_STATE: fabric.from_link(PLANE, cell_data);
            default: fabric.fail($sformatf("serdes%0d slot %0d cell of type %0d", PLANE, slot, cell_data[63:61]));
        endcase
    endfunction

    function automatic void restart_checks(longint end_time);
        grace_until = end_time;
        stamp_valid = 1'b0;
        last_rise   = -1;
        realigning  = 1'b0;
    endfunction

    // The clock keeps running across a sync pulse, so every rise interval is still checked
    function automatic void realign_checks(longint end_time);
        if (end_time > grace_until) begin
            grace_until = end_time;
        end
        realigning   = 1'b1;
        stretches    = 0;
        stretch_time = -1;
    endfunction

endmodule
