// ============================================================================
// fia_link_divider.sv : link clock divider and sync alignment
// ============================================================================
module fia_link_divider (
    input  logic       core_clk,
    input  logic       reset,
    input  logic       sync_pulse,
    input  logic       hold_ok,
    input  logic       test_mode,
    output logic       link_clk,
    output logic [1:0] phase,
    output logic       advance,
    output logic       sync_seen
);

    logic [1:0] count;
    logic [1:0] reference;
    logic [1:0] count_next;
    logic [1:0] reference_next;

    // ------------------------------------------------------------------------
    // Phase counters
    // ------------------------------------------------------------------------
    // The reference follows the sync pulse at once. The divider only holds
    // its count until the reference comes round to it, so a link_clk cycle is
    // stretched and never shortened. The hold waits for a cycle that the
    // framer marks as safe, which defers the realignment by up to a frame.
    assign reference_next = sync_pulse ? 2'd0 : reference + 2'd1;
    assign count_next     = advance ? count + 2'd1 : count;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            count     <= 2'd0;
            reference <= 2'd0;
            advance   <= 1'b1;
            sync_seen <= 1'b0;
        end else begin
            count     <= count_next;
            reference <= reference_next;
            advance   <= (count_next == reference_next) || !hold_ok;
            sync_seen <= sync_seen | sync_pulse;
        end
    end

    assign phase = count;

    // ------------------------------------------------------------------------
    // Clock output
    // ------------------------------------------------------------------------
    fia_clock_mux u_clock_mux (
        .clk_func  (count[1]),
        .clk_test  (core_clk),
        .test_mode (test_mode),
        .clk_out   (link_clk)
    );

endmodule
