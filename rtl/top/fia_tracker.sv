// ============================================================================
// fia_tracker.sv : plane latency tracking, spray weights, deadline
// ============================================================================
module fia_tracker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  hb_valid,
    input  logic [63:0] hb_latency,
    input  logic [2:0]  cfg_filter_shift,
    input  logic [15:0] cfg_deadline_margin,
    input  logic [6:0]  cfg_fill_limit,
    output logic [15:0] weights,
    output logic [15:0] deadline
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    localparam int PLANES     = 4;
    localparam int STEP_SHIFT = 3;
    localparam int DRAIN_MUL  = 1057;

    logic [15:0] latency [PLANES];
    logic        fresh   [PLANES];

    logic [15:0] pair_min       [2];
    logic [15:0] pair_max       [2];
    logic        pair_valid     [2];
    logic [15:0] lowest;
    logic [15:0] highest;
    logic        any_fresh;
    logic [15:0] offset [PLANES];
    logic [PLANES-1:0] fresh_paired;
    logic [PLANES-1:0] fresh_ranked;
    logic [PLANES-1:0] fresh_offset;
    logic [15:0] spread;
    logic [10:0] drain_next;
    logic [10:0] drain;
    logic [17:0] deadline_sum;

    // ------------------------------------------------------------------------
    // Stages 1 and 2: per-plane average
    // ------------------------------------------------------------------------
    for (genvar p = 0; p < PLANES; p++) begin : g_plane
        fia_tracker_filter u_filter (
            .clk          (clk),
            .rst_n        (rst_n),
            .hb_valid     (hb_valid[p]),
            .hb_latency   (hb_latency[16*p +: 16]),
            .filter_shift (cfg_filter_shift),
            .latency      (latency[p]),
            .fresh        (fresh[p])
        );
    end

    // ------------------------------------------------------------------------
    // Stage 3: minimum and maximum of each pair of planes
    // ------------------------------------------------------------------------
    // Stale planes take no part in the spread or the minimum.
    for (genvar h = 0; h < 2; h++) begin : g_pair
        logic first_lower;

        assign first_lower = latency[2*h] < latency[2*h+1];

        always_ff @(posedge clk) begin
            if (fresh[2*h] && fresh[2*h+1]) begin
                pair_min[h] <= first_lower ? latency[2*h]   : latency[2*h+1];
                pair_max[h] <= first_lower ? latency[2*h+1] : latency[2*h];
            end else if (fresh[2*h]) begin
                pair_min[h] <= latency[2*h];
                pair_max[h] <= latency[2*h];
            end else begin
                pair_min[h] <= latency[2*h+1];
                pair_max[h] <= latency[2*h+1];
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                pair_valid[h]         <= 1'b0;
                fresh_paired[2*h]     <= 1'b0;
                fresh_paired[2*h+1]   <= 1'b0;
            end else begin
                pair_valid[h]         <= fresh[2*h] || fresh[2*h+1];
                fresh_paired[2*h]     <= fresh[2*h];
                fresh_paired[2*h+1]   <= fresh[2*h+1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: minimum and maximum over the planes
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (pair_valid[0] && pair_valid[1]) begin
            lowest  <= (pair_min[0] < pair_min[1]) ? pair_min[0] : pair_min[1];
            highest <= (pair_max[0] > pair_max[1]) ? pair_max[0] : pair_max[1];
        end else if (pair_valid[0]) begin
            lowest  <= pair_min[0];
            highest <= pair_max[0];
        end else begin
            lowest  <= pair_min[1];
            highest <= pair_max[1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            any_fresh    <= 1'b0;
            fresh_ranked <= '0;
        end else begin
            any_fresh    <= pair_valid[0] || pair_valid[1];
            fresh_ranked <= fresh_paired;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: distance of each plane from the fastest, and the spread
    // ------------------------------------------------------------------------
    for (genvar p = 0; p < PLANES; p++) begin : g_offset
        always_ff @(posedge clk) begin
            offset[p] <= latency[p] - lowest;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fresh_offset <= '0;
        end else begin
            fresh_offset <= fresh_ranked;
        end
    end

    // The spread and the drain time are rebuilt in every cycle from state
    // that is reset, so they take no reset of their own.
    always_ff @(posedge clk) begin
        if (any_fresh) begin
            spread <= highest - lowest;
        end else begin
            spread <= '0;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: weights
    // ------------------------------------------------------------------------
    // One weight step for each cell time (8 ns) behind the fastest plane,
    // from 15 down to 1. A stale plane gets the lowest weight. The fresh
    // flags travel with the stages, so no weight changes before the sixth
    // cycle.
    for (genvar p = 0; p < PLANES; p++) begin : g_weight
        logic [15-STEP_SHIFT:0] steps;
        logic                   saturated;

        assign steps     = offset[p][15:STEP_SHIFT];
        assign saturated = (steps >= 14);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                weights[4*p +: 4] <= 4'd1;
            end else if (!fresh_offset[p] || saturated) begin
                weights[4*p +: 4] <= 4'd1;
            end else begin
                weights[4*p +: 4] <= 4'd15 - steps[3:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Deadline
    // ------------------------------------------------------------------------
    // Drain time of a full plane queue is fill_limit x 256/31 ns, taken as
    // fill_limit x 1057/128 (8.258) and rounded down: 66 ns at 8 cells.
    assign drain_next = 11'((18'(cfg_fill_limit) * 18'(DRAIN_MUL)) >> 7);

    always_ff @(posedge clk) begin
        drain <= drain_next;
    end

    assign deadline_sum = 18'(spread) + 18'(drain) + 18'(cfg_deadline_margin);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            deadline <= '0;
        end else if (deadline_sum[17:16] != 2'b00) begin
            deadline <= 16'hFFFF;
        end else begin
            deadline <= deadline_sum[15:0];
        end
    end

endmodule
