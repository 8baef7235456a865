// ============================================================================
// fia_reseq_pick.sv : rotating pick of one source
// ============================================================================
module fia_reseq_pick #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] request,
    input  logic             enable,
    output logic [WIDTH-1:0] pick,
    output logic             pick_valid
);

    logic [WIDTH-1:0] above_last;
    logic [WIDTH-1:0] masked;
    logic [WIDTH-1:0] masked_below;
    logic [WIDTH-1:0] request_below;
    logic [WIDTH-1:0] pick_below;
    logic [WIDTH-1:0] first_masked;
    logic [WIDTH-1:0] first_any;
    logic [WIDTH-1:0] winner;

    // ------------------------------------------------------------------------
    // Prefix OR below each bit
    // ------------------------------------------------------------------------
    // Written as a log-depth prefix so that synthesis keeps it a tree.
    function automatic logic [WIDTH-1:0] below(input logic [WIDTH-1:0] bits);
        logic [WIDTH-1:0] prefix;
        prefix = bits;
        for (int span = 1; span < WIDTH; span = span * 2) begin
            prefix = prefix | (prefix << span);
        end
        return prefix << 1;
    endfunction

    // ------------------------------------------------------------------------
    // Lowest request above the last pick, else the lowest request
    // ------------------------------------------------------------------------
    assign masked        = request & above_last;
    assign masked_below  = below(masked);
    assign request_below = below(request);
    assign first_masked  = masked & ~masked_below;
    assign first_any     = request & ~request_below;
    assign winner        = (|masked) ? first_masked : first_any;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick       <= '0;
            pick_valid <= 1'b0;
        end else if (enable) begin
            pick       <= winner;
            pick_valid <= |request;
        end else begin
            pick       <= '0;
            pick_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Rotation
    // ------------------------------------------------------------------------
    // The mask follows the registered pick one cycle late. A pick in the
    // cycle after another may therefore repeat it.
    assign pick_below = below(pick);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            above_last <= '0;
        end else if (pick_valid) begin
            above_last <= pick_below;
        end
    end

endmodule
