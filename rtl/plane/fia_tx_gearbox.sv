// ============================================================================
// fia_tx_gearbox.sv : core words to link words
// ============================================================================
module fia_tx_gearbox (
    input  logic         core_clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         advance,
    input  logic [1:0]   phase,
    input  logic [63:0]  word,
    input  logic [31:0]  crc_patch,
    input  logic         link_clk,
    input  logic         link_rst_n,
    input  logic         link_enable,
    output logic [255:0] serdes_tx_data
);

    logic [63:0]  stage [3];
    logic [2:0]   stage_clk;
    logic [255:0] hold;
    logic         hold_clk;
    logic         hold_load;
    logic         link_active_stage1;
    logic         link_active;
    logic [255:0] link_word;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------
    // Word k of a link word arrives at phase k+1. The hold register is loaded
    // at phase 0, one core_clk cycle before the link_clk edge, and then stays
    // for four cycles. The crossing is timed at the core period with no
    // multicycle path, and the link register never sees the hold change at
    // its own edge.
    assign hold_load = advance && (phase == 2'd0);

    for (genvar k = 0; k < 3; k++) begin : g_stage
        fia_clock_gate u_stage_gate (
            .clk       (core_clk),
            .enable    (reset || (advance && (phase == 2'(k + 1)))),
            .scan_en   (scan_en),
            .clk_gated (stage_clk[k])
        );

        logic [63:0] stored;

        always_ff @(posedge stage_clk[k]) begin
            if (reset) begin
                stored <= 64'd0;
            end else begin
                stored <= word;
            end
        end

        assign stage[k] = stored;
    end

    fia_clock_gate u_hold_gate (
        .clk       (core_clk),
        .enable    (reset || hold_load),
        .scan_en   (scan_en),
        .clk_gated (hold_clk)
    );

    // The scrambler is additive, so the cell CRC is added to the scrambled
    // header as it is loaded.
    always_ff @(posedge hold_clk) begin
        if (reset) begin
            hold <= 256'd0;
        end else begin
            hold <= {word, stage[2], stage[1], stage[0][63:32], stage[0][31:0] ^ crc_patch};
        end
    end

    // Hold is loaded at most once every four cycles
    hold_stable : assert property (@(posedge core_clk) disable iff (reset) !(hold_load && ($past(hold_load, 1) || $past(hold_load, 2) || $past(hold_load, 3))));

    // ------------------------------------------------------------------------
    // Link side
    // ------------------------------------------------------------------------
    always_ff @(posedge link_clk) begin
        if (!link_rst_n) begin
            link_active_stage1 <= 1'b0;
            link_active        <= 1'b0;
            link_word          <= 256'd0;
        end else begin
            link_active_stage1 <= link_enable;
            link_active        <= link_active_stage1;
            link_word          <= link_active ? hold : 256'd0;
        end
    end

    // The divider holds link_clk still while core_clk logic is in reset, so
    // the synchronous reset above waits for the first link_clk edge. The
    // link reset is asserted with rst_n itself, and holds the port at zero
    // from that moment.
    assign serdes_tx_data = link_word & {256{link_rst_n}};

endmodule
