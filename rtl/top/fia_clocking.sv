// ============================================================================
// fia_clocking.sv : host divider, resets, sync and time pipelines
// ============================================================================
module fia_clocking #(
    parameter int CORE_RESETS = 1,
    parameter int HOST_RESETS = 1
) (
    input  logic                   core_clk,
    input  logic                   rst_n,
    input  logic                   test_mode,
    input  logic                   sync_in,
    input  logic [47:0]            time_in,

    // Host clock and resets
    output logic                   host_clk,
    output logic [CORE_RESETS-1:0] core_rst_n,
    output logic [HOST_RESETS-1:0] crossing_rst_n,
    output logic [HOST_RESETS-1:0] host_rst_n,
    output logic                   host_phase,
    output logic                   host_edge_next,

    // Partition and pair-state copies
    output logic [3:0]             plane_sync,
    output logic [47:0]            plane_time
);

    logic        sync_port_q;
    logic [3:0]  plane_sync_q;
    logic        host_sync_q;
    logic        divider_sync_q;
    logic [47:0] time_port_q;
    logic [47:0] plane_time_q;

    logic        core_sync_n;
    logic        host_divider_q;
    logic        divider_copy_q;
    logic        aligned_q;
    logic        crossing_root_n;
    logic        host_reset_sync_n;
    logic        host_phase_rst_n;
    logic        host_phase_q;

    // ------------------------------------------------------------------------
    // Sync and time pipelines
    // ------------------------------------------------------------------------
    // Each partition registers sync_in once more inside, so the host divider
    // takes a third register here and every divider moves on the same edge.
    always_ff @(posedge core_clk) begin
        sync_port_q    <= sync_in;
        plane_sync_q   <= {4{sync_port_q}};
        host_sync_q    <= sync_port_q;
        divider_sync_q <= host_sync_q;
        time_port_q    <= time_in;
        plane_time_q   <= time_port_q;
    end

    assign plane_sync = plane_sync_q;
    assign plane_time = plane_time_q;

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------
    fia_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_sync_n)
    );

    // ------------------------------------------------------------------------
    // Core reset copies
    // ------------------------------------------------------------------------
    // Every unit takes its own registered copy, all one register deep, so the
    // units still leave reset together. Keep stops synthesis merging the
    // copies back into one net.
    for (genvar i = 0; i < CORE_RESETS; i++) begin : g_core_reset
        (* keep *)
        always_ff @(posedge core_clk) begin
            core_rst_n[i] <= core_sync_n;
        end
    end

    // ------------------------------------------------------------------------
    // Host divider
    // ------------------------------------------------------------------------
    // A sync pulse forces the high phase. A divider already high holds for
    // one more core cycle, so a host_clk cycle is stretched, never shortened.
    // The divider stops low in reset so that simulation starts it from a
    // known value. The divider and the alignment flag take the synchronizer
    // output itself, so they see the first sync pulse on the same edge as the
    // partitions.
    always_ff @(posedge core_clk) begin
        if (!core_sync_n) begin
            host_divider_q <= 1'b0;
        end else begin
            host_divider_q <= divider_sync_q || !host_divider_q;
        end
    end

    // A copy of the divider tells core_clk logic which edges are host_clk
    // edges. It keeps data loads off the divider flop, which drives the clock.
    always_ff @(posedge core_clk) begin
        if (!core_sync_n) begin
            divider_copy_q <= 1'b0;
        end else begin
            divider_copy_q <= divider_sync_q || !divider_copy_q;
        end
    end

    assign host_edge_next = !divider_copy_q && !test_mode;

    fia_clock_mux u_host_mux (
        .clk_func  (host_divider_q),
        .clk_test  (core_clk),
        .test_mode (test_mode),
        .clk_out   (host_clk)
    );

    // ------------------------------------------------------------------------
    // Host reset
    // ------------------------------------------------------------------------
    // The core side of the host crossings stays in reset until the first
    // sync pulse, and the host side two host_clk cycles longer.
    always_ff @(posedge core_clk) begin
        if (!core_sync_n) begin
            aligned_q <= 1'b0;
        end else begin
            aligned_q <= aligned_q || divider_sync_q;
        end
    end

    // The crossing copies are one register deep like the core copies, so the
    // core side of each crossing still leaves reset after the core units.
    assign crossing_root_n = test_mode ? core_sync_n : aligned_q;

    for (genvar i = 0; i < HOST_RESETS; i++) begin : g_crossing_reset
        (* keep *)
        always_ff @(posedge core_clk) begin
            crossing_rst_n[i] <= crossing_root_n;
        end
    end

    fia_reset_sync u_host_reset_sync (
        .clk       (host_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (host_reset_sync_n)
    );

    // Each host unit has its own copy of the aligned flag. The copies sample
    // the flag directly, which adds no host_clk cycle to the release. The
    // synchronizer output still gates each copy at once, because host_clk
    // stops while rst_n is low.
    for (genvar i = 0; i <= HOST_RESETS; i++) begin : g_host_reset
        logic host_aligned_q;

        (* keep *)
        always_ff @(posedge host_clk) begin
            host_aligned_q <= host_reset_sync_n && aligned_q;
        end

        if (i < HOST_RESETS) begin : g_unit
            assign host_rst_n[i] = host_reset_sync_n && (host_aligned_q || test_mode);
        end else begin : g_phase
            assign host_phase_rst_n = host_reset_sync_n && (host_aligned_q || test_mode);
        end
    end

    // ------------------------------------------------------------------------
    // Host phase
    // ------------------------------------------------------------------------
    // Reset value 1 makes the first cycle after reset read low.
    always_ff @(posedge host_clk) begin
        if (!host_phase_rst_n) begin
            host_phase_q <= 1'b1;
        end else begin
            host_phase_q <= !host_phase_q;
        end
    end

    assign host_phase = host_phase_q && host_phase_rst_n;

endmodule
