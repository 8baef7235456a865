// ============================================================================
// fia_framer.sv : transmit frame and slot scheduler
// ============================================================================
module fia_framer
    import fia_pkg::*;
    import fia_link_pkg::*;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        advance,
    input  logic [1:0]  phase,
    input  logic [1:0]  cell_available,
    input  logic [63:0] cell0_word,
    input  logic [63:0] cell1_word,
    input  logic [31:0] cell0_crc,
    input  logic [31:0] cell1_crc,
    input  logic [47:0] heartbeat_stamp,
    input  logic [31:0] heartbeat_crc,
    output logic [1:0]  take,
    output logic [2:0]  read_index,
    output logic        capture,
    output logic        word_valid,
    output logic [63:0] word,
    output logic        word_marker,
    output logic [31:0] crc_patch,
    output logic        hold_ok,
    output logic        tx_pull
);

    // ------------------------------------------------------------------------
    // Slot sources
    // ------------------------------------------------------------------------
    localparam logic [1:0] SOURCE_HEARTBEAT = 2'd0;
    localparam logic [1:0] SOURCE_IDLE      = 2'd1;
    localparam logic [1:0] SOURCE_CELL0     = 2'd2;
    localparam logic [1:0] SOURCE_CELL1     = 2'd3;

    // The framer starts four slots before a frame, so the first frame
    // already carries a stamped heartbeat. It starts on the advance that
    // takes the divider to phase 3, which puts word 0 of each link word
    // into bits 63:0 at the gearbox.
    localparam logic [7:0] START_POSITION   = 8'd224;
    localparam logic [7:0] CAPTURE_POSITION = 8'd224;
    localparam logic [1:0] START_PHASE      = 2'd2;

    logic        running;
    logic        framed;
    logic [7:0]  position;
    logic [1:0]  source;
    logic        read_pointer;
    logic [2:0]  slot_word;
    logic        slot_end;
    logic        next_is_heartbeat;
    logic        pick;
    logic [63:0] heartbeat_word;
    logic [63:0] idle_word;
    logic [63:0] selected_word;
    logic        word_clk;

    assign slot_word         = position[2:0];
    assign slot_end          = running && advance && (slot_word == 3'd7);
    assign next_is_heartbeat = (position[7:3] == 5'd31);
    assign pick              = slot_end && framed && !next_is_heartbeat && cell_available[read_pointer];
    assign take[0]           = pick && !read_pointer;
    assign take[1]           = pick && read_pointer;
    assign read_index        = slot_word;
    assign capture           = running && advance && (position == CAPTURE_POSITION);

    // ------------------------------------------------------------------------
    // Frame position
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            running  <= 1'b0;
            position <= START_POSITION;
        end else if (advance) begin
            if (running) begin
                position <= position + 8'd1;
            end else if (phase == START_PHASE) begin
                running <= 1'b1;
            end
        end
    end

    // The slots ahead of the first frame only run the heartbeat pipeline.
    // They carry no cell and leave the link at zero, so the first non-zero
    // word on the link is a frame marker.
    always_ff @(posedge clk) begin
        if (reset) begin
            framed <= 1'b0;
        end else if (slot_end && next_is_heartbeat) begin
            framed <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Slot decision
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            source       <= SOURCE_IDLE;
            read_pointer <= 1'b0;
            tx_pull      <= 1'b0;
        end else begin
            tx_pull <= pick;
            if (slot_end) begin
                if (next_is_heartbeat) begin
                    source <= SOURCE_HEARTBEAT;
                end else if (pick) begin
                    source       <= read_pointer ? SOURCE_CELL1 : SOURCE_CELL0;
                    read_pointer <= !read_pointer;
                end else begin
                    source <= SOURCE_IDLE;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word select
    // ------------------------------------------------------------------------
    always_comb begin
        case (slot_word)
            3'd0:    heartbeat_word = FRAME_MARKER;
            3'd1:    heartbeat_word = {16'd0, heartbeat_stamp};
            3'd7:    heartbeat_word = {32'd0, heartbeat_crc};
            default: heartbeat_word = 64'd0;
        endcase
    end

    assign idle_word = (slot_word == 3'd0) ? {32'd0, IDLE_CRC} : 64'd0;

    always_comb begin
        case (source)
            SOURCE_HEARTBEAT: selected_word = heartbeat_word;
            SOURCE_IDLE:      selected_word = idle_word;
            SOURCE_CELL0:     selected_word = cell0_word;
            default:          selected_word = cell1_word;
        endcase
    end

    fia_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (reset || advance),
        .scan_en   (scan_en),
        .clk_gated (word_clk)
    );

    always_ff @(posedge word_clk) begin
        if (reset) begin
            word_valid  <= 1'b0;
            word        <= 64'd0;
            word_marker <= 1'b0;
        end else begin
            word_valid  <= framed;
            word        <= framed ? selected_word : 64'd0;
            word_marker <= running && (source == SOURCE_HEARTBEAT) && (slot_word == 3'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Cell CRC for the gearbox
    // ------------------------------------------------------------------------
    // The gearbox loads words 0 to 3 of a slot while the framer is at slot
    // word 5, so the CRC of the cell is added there. It is final by then
    // even when the cell was picked with only two words stored.
    always_comb begin
        if (!running || slot_word != 3'd5) begin
            crc_patch = 32'd0;
        end else if (source == SOURCE_CELL0) begin
            crc_patch = cell0_crc;
        end else if (source == SOURCE_CELL1) begin
            crc_patch = cell1_crc;
        end else begin
            crc_patch = 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Divider hold window
    // ------------------------------------------------------------------------
    // A realigning divider may hold the pipeline only at frame position 7.
    // There the heartbeat marker has left on the link and no cell buffer is
    // being read, so no cell write can overtake a read and every stamp keeps
    // its fixed offset.
    assign hold_ok = !running || (advance ? (position == 8'd6) : (position == 8'd7));

endmodule
