// ============================================================================
// fia_rx_align.sv : frame marker hunt and receive lock
// ============================================================================
module fia_rx_align
    import fia_pkg::*;
    import fia_link_pkg::*;
(
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [255:0] in_data,
    output logic         in_take,
    input  logic         out_ready,
    output logic         out_valid,
    output logic [255:0] out_data,
    output logic [5:0]   out_position,
    output logic         out_word_mode,
    output logic [57:0]  out_state,
    output logic         out_marker,
    output logic         locked,
    output logic         lock_lost
);

    // ------------------------------------------------------------------------
    // Lock states
    // ------------------------------------------------------------------------
    localparam logic [1:0] HUNT   = 2'd0;
    localparam logic [1:0] VERIFY = 2'd1;
    localparam logic [1:0] LOCK   = 2'd2;

    localparam int MARKERS_TO_LOCK = 3;
    localparam int MISSES_TO_LOSE  = 4;

    logic         word_valid;
    logic [255:0] word;
    logic         marker;
    logic [1:0]   state;
    logic [5:0]   position;
    logic [1:0]   found;
    logic [1:0]   missed;
    logic [57:0]  scrambler_state;
    logic         slot_mode;
    logic         at_marker;
    logic         deliver;
    logic         leave;
    logic [63:0]  key;
    logic [2:0]   cell_type;
    logic         word_mode;
    logic         in_ready;
    logic         word_clk;
    logic         state_clk;

    assign at_marker = (state != HUNT) && (position == 6'd0);

    // The third marker in a row locks, and its own heartbeat is delivered
    assign deliver = (state == LOCK) || (state == VERIFY && at_marker && marker && found == 2'(MARKERS_TO_LOCK - 1));

    assign out_valid = word_valid && deliver;
    assign leave     = word_valid && (!deliver || out_ready);
    assign in_ready  = !word_valid || leave;
    assign in_take   = in_valid && in_ready;

    // ------------------------------------------------------------------------
    // Word register and marker compare
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            word_valid <= 1'b0;
        end else if (in_ready) begin
            word_valid <= in_valid;
        end
    end

    fia_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (in_take),
        .scan_en   (scan_en),
        .clk_gated (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word   <= in_data;
        marker <= (in_data[63:0] == FRAME_MARKER);
    end

    // ------------------------------------------------------------------------
    // Lock state machine
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            state     <= HUNT;
            position  <= 6'd0;
            found     <= 2'd0;
            missed    <= 2'd0;
            lock_lost <= 1'b0;
        end else begin
            lock_lost <= 1'b0;
            if (leave) begin
                position <= position + 6'd1;
                case (state)
                    HUNT: begin
                        if (marker) begin
                            state    <= VERIFY;
                            found    <= 2'd1;
                            position <= 6'd1;
                        end
                    end
                    VERIFY: begin
                        if (at_marker && marker) begin
                            found <= found + 2'd1;
                            if (found == 2'(MARKERS_TO_LOCK - 1)) begin
                                state  <= LOCK;
                                missed <= 2'd0;
                            end
                        end else if (at_marker) begin
                            state <= HUNT;
                        end
                    end
                    default: begin
                        if (at_marker && marker) begin
                            missed <= 2'd0;
                        end else if (at_marker) begin
                            missed <= missed + 2'd1;
                            if (missed == 2'(MISSES_TO_LOSE - 1)) begin
                                state     <= HUNT;
                                lock_lost <= 1'b1;
                            end
                        end
                    end
                endcase
            end
        end
    end

    assign locked = (state == LOCK);

    // ------------------------------------------------------------------------
    // Descrambler state and slot type
    // ------------------------------------------------------------------------
    // The state tracks the link word held here, so the type of a slot's
    // header is known before the word moves on. It restarts at every expected
    // marker position, found or not.
    fia_clock_gate u_state_gate (
        .clk       (clk),
        .enable    (reset || leave),
        .scan_en   (scan_en),
        .clk_gated (state_clk)
    );

    always_ff @(posedge state_clk) begin
        if (reset) begin
            scrambler_state <= PRBS_SEED;
        end else if (at_marker) begin
            scrambler_state <= PRBS_AFTER_MARKER;
        end else begin
            scrambler_state <= prbs_next_link_word(scrambler_state);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_mode <= 1'b0;
        end else if (leave && !position[0]) begin
            slot_mode <= word_mode;
        end
    end

    // Idle slots are skipped in one cycle a link word, every other slot is
    // taken word by word and checked.
    assign key       = prbs_key(scrambler_state);
    assign cell_type = word[63:61] ^ key[63:61];

    always_comb begin
        if (position[5:1] == 5'd0) begin
            word_mode = 1'b0;
        end else if (!position[0]) begin
            word_mode = (cell_type != TYPE_IDLE);
        end else begin
            word_mode = slot_mode;
        end
    end

    assign out_data      = word;
    assign out_position  = position;
    assign out_word_mode = word_mode;
    assign out_state     = scrambler_state;
    assign out_marker    = marker;

endmodule
