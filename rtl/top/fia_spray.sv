// ============================================================================
// fia_spray.sv : weighted plane choice for every outgoing cell
// ============================================================================
module fia_spray
    import fia_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,

    // Data and pair-state cells
    input  logic                 seq_valid,
    input  logic [CELL_BITS-1:0] seq_cell,
    output logic                 seq_ready,
    input  logic                 ps_valid,
    input  logic [CELL_BITS-1:0] ps_cell,
    output logic                 ps_ready,

    // Plane state
    input  logic [15:0]          weights,
    input  logic [3:0]           cfg_plane_enable,
    input  logic [3:0]           cfg_plane_reset,
    input  logic [6:0]           cfg_fill_limit,
    input  logic [27:0]          fill_levels,

    // Plane queues
    output logic [3:0]           queue_write,
    output logic [CELL_BITS-1:0] queue_cell,

    // Counter event
    output logic                 ev_cells_discarded
);

    logic [6:0]           limit_q;
    logic [6:0]           limit_less_q;
    logic [3:0]           usable;
    logic [3:0]           eligible;
    logic [3:0]           usable_q;
    logic [3:0]           eligible_q;
    logic [3:0][3:0]      weight_q;

    logic signed [7:0]    current_q [4];
    logic [3:0]           beats [4];
    logic [3:0]           winner;
    logic                 any_eligible;
    logic                 discard_mode;
    logic                 picked_q;
    logic                 take;
    logic                 take_ps;
    logic                 discard;

    logic [5:0]           total;
    logic signed [7:0]    loss [4];
    logic signed [7:0]    loss_q [4];
    logic [3:0]           pick_q;
    logic [3:0]           pick_eligible_q;
    logic                 update_q;
    logic signed [7:0]    change [4];

    logic [3:0]           queue_write_q;
    logic                 ps_picked_q;
    logic                 ev_cells_discarded_q;

    // ------------------------------------------------------------------------
    // Eligibility
    // ------------------------------------------------------------------------
    // A plane written in the last cycle is compared one cell short, because
    // its queue has not yet counted that cell. Picks come at most every other
    // cycle, so nothing else is in flight.
    always_ff @(posedge clk) begin
        limit_q      <= cfg_fill_limit;
        limit_less_q <= cfg_fill_limit - 7'd1;
    end

    assign usable = cfg_plane_enable & ~cfg_plane_reset;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            if (queue_write_q[p]) begin
                eligible[p] = usable[p] && fill_levels[7*p +: 7] < limit_less_q;
            end else begin
                eligible[p] = usable[p] && fill_levels[7*p +: 7] < limit_q;
            end
        end
    end

    // Weights are taken only where no update is pending, so the pick, the
    // total and the update all see the same weights.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            usable_q   <= 4'd0;
            eligible_q <= 4'd0;
            weight_q   <= {4{4'd1}};
        end else begin
            usable_q   <= usable;
            eligible_q <= eligible;
            if (!take) begin
                weight_q <= weights;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pick: largest current value, lowest plane on a tie
    // ------------------------------------------------------------------------
    always_comb begin
        for (int a = 0; a < 4; a++) begin
            for (int b = 0; b < 4; b++) begin
                if (a == b) begin
                    beats[a][b] = 1'b1;
                end else if (a < b) begin
                    beats[a][b] = !eligible_q[b] || current_q[a] >= current_q[b];
                end else begin
                    beats[a][b] = !eligible_q[b] || current_q[a] > current_q[b];
                end
            end
            winner[a] = eligible_q[a] && (&beats[a]);
        end
    end

    assign any_eligible = |eligible_q;
    assign discard_mode = usable_q == 4'd0;

    // The picked cell stays in the sequencer or pair-state register through
    // the queue write, so its handshake completes in the write cycle. With no
    // usable plane, cells are dropped so that control cells behind them still
    // reach the control unit.
    assign take     = !picked_q && any_eligible && (ps_valid || seq_valid);
    assign take_ps  = ps_valid;
    assign discard  = discard_mode && !picked_q && seq_valid;

    assign ps_ready  = (picked_q && ps_picked_q) || (discard_mode && !picked_q);
    assign seq_ready = (picked_q && !ps_picked_q) || (discard_mode && !picked_q);

    // ------------------------------------------------------------------------
    // Total of the eligible weights
    // ------------------------------------------------------------------------
    always_comb begin
        total = 6'd0;
        for (int p = 0; p < 4; p++) begin
            if (eligible_q[p]) begin
                total = total + {2'd0, weight_q[p]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Update, one cycle after the pick
    // ------------------------------------------------------------------------
    // current holds the plane's value with its weight already added, so the
    // pick needs no adder. Every eligible plane adds its weight and the
    // winner gives back the total.
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            loss[p] = $signed({4'd0, weight_q[p]}) - $signed({2'd0, total});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_q        <= 1'b0;
            pick_q          <= 4'd0;
            pick_eligible_q <= 4'd0;
        end else begin
            update_q        <= take;
            pick_q          <= winner;
            pick_eligible_q <= eligible_q;
        end
    end

    always_ff @(posedge clk) begin
        loss_q <= loss;
    end

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            change[p] = pick_q[p] ? loss_q[p] : $signed({4'd0, weight_q[p]});
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (!rst_n) begin
                current_q[p] <= 8'sd0;
            end else if (update_q && pick_eligible_q[p]) begin
                current_q[p] <= current_q[p] + change[p];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Queue write
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            picked_q             <= 1'b0;
            ps_picked_q          <= 1'b0;
            queue_write_q        <= 4'd0;
            ev_cells_discarded_q <= 1'b0;
        end else begin
            picked_q             <= take;
            ps_picked_q          <= take && take_ps;
            queue_write_q        <= take ? winner : 4'd0;
            ev_cells_discarded_q <= discard;
        end
    end

    assign queue_write        = queue_write_q;
    assign queue_cell         = ps_picked_q ? ps_cell : seq_cell;
    assign ev_cells_discarded = ev_cells_discarded_q;

endmodule
