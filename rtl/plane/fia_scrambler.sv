// ============================================================================
// fia_scrambler.sv : additive transmit scrambler
// ============================================================================
module fia_scrambler
    import fia_link_pkg::*;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        advance,
    input  logic        word_valid,
    input  logic [63:0] word,
    input  logic        word_marker,
    output logic [63:0] scrambled
);

    logic [57:0] state;
    logic        step_clk;

    fia_clock_gate u_step_gate (
        .clk       (clk),
        .enable    (reset || advance),
        .scan_en   (scan_en),
        .clk_gated (step_clk)
    );

    always_ff @(posedge step_clk) begin
        if (reset) begin
            state     <= PRBS_SEED;
            scrambled <= 64'd0;
        end else begin
            if (!word_valid) begin
                scrambled <= 64'd0;
            end else if (word_marker) begin
                state     <= PRBS_SEED;
                scrambled <= word;
            end else begin
                state     <= prbs_next_word(state);
                scrambled <= word ^ prbs_key(state);
            end
        end
    end

endmodule
