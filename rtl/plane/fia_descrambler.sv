// ============================================================================
// fia_descrambler.sv : receive descrambler and word serializer
// ============================================================================
module fia_descrambler
    import fia_link_pkg::*;
(
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [255:0] in_data,
    input  logic [5:0]   in_position,
    input  logic         in_word_mode,
    input  logic [57:0]  in_state,
    input  logic         in_marker,
    output logic         in_ready,
    output logic         word_valid,
    output logic [63:0]  word,
    output logic [2:0]   word_index,
    output logic         heartbeat_first,
    output logic         heartbeat_second,
    output logic         heartbeat_marker,
    output logic [255:0] heartbeat_data
);

    logic         held;
    logic [255:0] data;
    logic [5:0]   position;
    logic         word_mode;
    logic [57:0]  state;
    logic         marker;
    logic [1:0]   index;
    logic         last;
    logic         accept;
    logic [63:0]  current;
    logic         step;
    logic         data_clk;
    logic         state_clk;
    logic         word_clk;

    // A cell link word takes four cycles, any other link word one
    assign last     = held && (!word_mode || index == 2'd3);
    assign in_ready = !held || last;
    assign accept   = in_valid && in_ready;
    assign step     = held && word_mode;

    // ------------------------------------------------------------------------
    // Link word register
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            held  <= 1'b0;
            index <= 2'd0;
        end else if (accept) begin
            held  <= 1'b1;
            index <= 2'd0;
        end else begin
            if (last) begin
                held <= 1'b0;
            end
            if (step) begin
                index <= index + 2'd1;
            end
        end
    end

    fia_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .clk_gated (data_clk)
    );

    always_ff @(posedge data_clk) begin
        data      <= in_data;
        position  <= in_position;
        word_mode <= in_word_mode;
        marker    <= in_marker;
    end

    fia_clock_gate u_state_gate (
        .clk       (clk),
        .enable    (accept || step),
        .scan_en   (scan_en),
        .clk_gated (state_clk)
    );

    always_ff @(posedge state_clk) begin
        state <= accept ? in_state : prbs_next_word(state);
    end

    // ------------------------------------------------------------------------
    // Cell words
    // ------------------------------------------------------------------------
    assign current = data[64*index +: 64];

    always_ff @(posedge clk) begin
        if (reset) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= step;
        end
    end

    fia_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (step),
        .scan_en   (scan_en),
        .clk_gated (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word       <= current ^ prbs_key(state);
        word_index <= {position[0], index};
    end

    // ------------------------------------------------------------------------
    // Heartbeat
    // ------------------------------------------------------------------------
    // The heartbeat always follows the seed, so its keystream is fixed.
    assign heartbeat_first  = held && (position == 6'd0);
    assign heartbeat_second = held && (position == 6'd1);
    assign heartbeat_marker = marker;
    assign heartbeat_data   = data ^ (position[0] ? HEARTBEAT_KEY_1 : HEARTBEAT_KEY_0);

endmodule
