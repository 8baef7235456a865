// ============================================================================
// fia_egress.sv : transfer to host_clk and host output registers
// ============================================================================
module fia_egress
    import fia_pkg::*;
(
    input  logic                 core_clk,
    input  logic                 crossing_rst_n,
    input  logic                 host_edge_next,
    input  logic                 host_clk,
    input  logic                 host_rst_n,
    input  logic                 scan_en,

    // Released data cells
    input  logic                 rel_valid,
    input  logic [CELL_BITS-1:0] rel_cell,
    output logic                 rel_ready,

    // Control answers
    input  logic                 rsp_valid,
    input  logic [CELL_BITS-1:0] rsp_cell,
    output logic                 rsp_ready,

    // Credits to the TM
    input  logic                 credit_valid,
    input  logic [4:0]           credit_dest,
    input  logic [4:0]           credit_count,
    output logic                 credit_ready,

    // Host link
    output logic                 host_out_valid,
    output logic [CELL_BITS-1:0] host_out_data,
    input  logic                 host_out_ready,
    output logic                 host_credit_valid,
    output logic [4:0]           host_credit_dest,
    output logic [4:0]           host_credit_count,

    // Counter event
    output logic                 ev_cells_out
);

    logic [CELL_BITS-1:0] cell_entry_q;
    logic                 cell_is_data_q;
    logic                 cell_write_toggle_q;
    logic                 cell_read_toggle_q;
    logic                 cell_full;
    logic                 cell_write;
    logic                 entry_clk;

    logic [9:0]           credit_entry_q [2];
    logic [1:0]           credit_write_pointer_q;
    logic [1:0]           credit_read_pointer_q;
    logic                 credit_full;
    logic                 credit_write;

    logic                 cell_present;
    logic                 cell_load;
    logic                 out_clk;
    logic                 out_valid_q;
    logic [CELL_BITS-1:0] out_data_q;
    logic                 out_is_data_q;
    logic                 delivered_toggle_q;
    logic                 delivered_seen_q;

    logic                 credit_present;
    logic                 credit_out_valid_q;
    logic [9:0]           credit_out_q;

    // ------------------------------------------------------------------------
    // Core side: cell entry
    // ------------------------------------------------------------------------
    // One entry keeps up with one cell per host_clk cycle: the host side
    // loads it on the edge after the write, and the core side sees it free
    // one core_clk cycle later. Answers go ahead of released cells, and come
    // at most once per control request.
    //
    // The entry is never written on a core_clk edge that is also a host_clk
    // edge. The host gate enable then sees the same entry state as the host
    // registers, both in silicon and in a zero-delay simulation, where
    // host_clk lags the core_clk registers by a delta.
    assign cell_full  = cell_write_toggle_q != cell_read_toggle_q;
    assign rsp_ready  = !cell_full && !host_edge_next;
    assign rel_ready  = !cell_full && !host_edge_next && !rsp_valid;
    assign cell_write = !cell_full && !host_edge_next && (rsp_valid || rel_valid);

    fia_clock_gate u_entry_gate (
        .clk       (core_clk),
        .enable    (cell_write),
        .scan_en   (scan_en),
        .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        cell_entry_q   <= rsp_valid ? rsp_cell : rel_cell;
        cell_is_data_q <= !rsp_valid;
    end

    // ------------------------------------------------------------------------
    // Core side: credit buffer
    // ------------------------------------------------------------------------
    assign credit_full  = (credit_write_pointer_q - credit_read_pointer_q) == 2'd2;
    assign credit_ready = !credit_full;
    assign credit_write = credit_valid && !credit_full;

    always_ff @(posedge core_clk) begin
        for (int i = 0; i < 2; i++) begin
            if (credit_write && credit_write_pointer_q[0] == i[0]) begin
                credit_entry_q[i] <= {credit_dest, credit_count};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Core side: pointers and delivered count
    // ------------------------------------------------------------------------
    // A delivered cell toggles a host_clk flag. Its edge counts once here,
    // since the flag holds for a whole host_clk cycle.
    always_ff @(posedge core_clk) begin
        if (!crossing_rst_n) begin
            cell_write_toggle_q    <= 1'b0;
            credit_write_pointer_q <= 2'd0;
            delivered_seen_q       <= 1'b0;
        end else begin
            cell_write_toggle_q    <= cell_write_toggle_q ^ cell_write;
            credit_write_pointer_q <= credit_write_pointer_q + {1'b0, credit_write};
            delivered_seen_q       <= delivered_toggle_q;
        end
    end

    // The host flag keeps its value while host_clk is stopped in reset, so
    // the compare counts nothing until the crossing leaves reset.
    assign ev_cells_out = crossing_rst_n && (delivered_toggle_q != delivered_seen_q);

    // ------------------------------------------------------------------------
    // Host side: cell output register
    // ------------------------------------------------------------------------
    assign cell_present = cell_write_toggle_q != cell_read_toggle_q;
    assign cell_load    = cell_present && (!out_valid_q || host_out_ready);

    fia_clock_gate u_out_gate (
        .clk       (host_clk),
        .enable    (cell_load),
        .scan_en   (scan_en),
        .clk_gated (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_data_q    <= cell_entry_q;
        out_is_data_q <= cell_is_data_q;
    end

    always_ff @(posedge host_clk) begin
        if (!host_rst_n) begin
            cell_read_toggle_q  <= 1'b0;
            out_valid_q         <= 1'b0;
            delivered_toggle_q  <= 1'b0;
        end else begin
            cell_read_toggle_q  <= cell_read_toggle_q ^ cell_load;
            out_valid_q         <= cell_load || (out_valid_q && !host_out_ready);
            delivered_toggle_q  <= delivered_toggle_q ^ (out_valid_q && host_out_ready && out_is_data_q);
        end
    end

    // Low at once when rst_n falls, since host_clk stops in reset
    assign host_out_valid = out_valid_q && host_rst_n;
    assign host_out_data  = out_data_q;

    // ------------------------------------------------------------------------
    // Host side: credit output register
    // ------------------------------------------------------------------------
    assign credit_present = credit_write_pointer_q != credit_read_pointer_q;

    always_ff @(posedge host_clk) begin
        if (credit_present) begin
            credit_out_q <= credit_entry_q[credit_read_pointer_q[0]];
        end
    end

    always_ff @(posedge host_clk) begin
        if (!host_rst_n) begin
            credit_read_pointer_q <= 2'd0;
            credit_out_valid_q    <= 1'b0;
        end else begin
            credit_read_pointer_q <= credit_read_pointer_q + {1'b0, credit_present};
            credit_out_valid_q    <= credit_present;
        end
    end

    assign host_credit_valid = credit_out_valid_q && host_rst_n;
    assign host_credit_dest  = credit_out_q[9:5];
    assign host_credit_count = credit_out_q[4:0];

endmodule
