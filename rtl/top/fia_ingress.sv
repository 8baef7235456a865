// ============================================================================
// fia_ingress.sv : host input buffer and transfer to core_clk
// ============================================================================
module fia_ingress
    import fia_pkg::*;
(
    input  logic                 host_clk,
    input  logic                 host_rst_n,
    input  logic                 core_clk,
    input  logic                 crossing_rst_n,
    input  logic                 scan_en,

    // Host link
    input  logic                 host_in_valid,
    input  logic [CELL_BITS-1:0] host_in_data,
    output logic                 host_in_ready,

    // Data cells to the sequencer
    output logic                 ing_valid,
    output logic [CELL_BITS-1:0] ing_cell,
    input  logic                 ing_ready,

    // Control requests
    output logic                 ctl_valid,
    output logic [63:0]          ctl_word,
    input  logic                 ctl_ready,

    // Counter events
    output logic                 ev_cells_in,
    output logic                 ev_bad_type
);

    localparam logic [1:0] KIND_BAD     = 2'd0;
    localparam logic [1:0] KIND_DATA    = 2'd1;
    localparam logic [1:0] KIND_CONTROL = 2'd2;

    logic [CELL_BITS-1:0] entry_q [2];
    logic [1:0]           kind_q [2];
    logic [1:0]           write_pointer_q;
    logic [1:0]           write_pointer_next;
    logic [1:0]           read_pointer_q;
    logic                 ready_q;
    logic                 accept;
    logic [2:0]           in_type;
    logic [1:0]           in_kind;

    logic                 head_present;
    logic [1:0]           head_kind;
    logic [CELL_BITS-1:0] head_cell;
    logic                 pop;
    logic                 ev_cells_in_q;
    logic                 ev_bad_type_q;

    // ------------------------------------------------------------------------
    // Host side: two-cell buffer
    // ------------------------------------------------------------------------
    // The buffer entries are the input registers. The core side reads the
    // head entry directly, and host_in_ready is registered from the fill
    // after this edge, so two entries cover the one-cycle ready latency.
    assign accept  = host_in_valid && ready_q;
    assign in_type = host_in_data[TYPE_MSB:TYPE_LSB];

    always_comb begin
        case (in_type)
            TYPE_DATA:    in_kind = KIND_DATA;
            TYPE_CONTROL: in_kind = KIND_CONTROL;
            default:      in_kind = KIND_BAD;
        endcase
    end

    // Each entry is a gated register group that loads on its own accept
    for (genvar i = 0; i < 2; i++) begin : g_entry
        logic                 entry_clk;
        logic [CELL_BITS-1:0] cell_q;
        logic [1:0]           cell_kind_q;

        fia_clock_gate u_entry_gate (
            .clk       (host_clk),
            .enable    (accept && write_pointer_q[0] == i[0]),
            .scan_en   (scan_en),
            .clk_gated (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            cell_q      <= host_in_data;
            cell_kind_q <= in_kind;
        end

        assign entry_q[i] = cell_q;
        assign kind_q[i]  = cell_kind_q;
    end

    assign write_pointer_next = write_pointer_q + {1'b0, accept};

    always_ff @(posedge host_clk) begin
        if (!host_rst_n) begin
            write_pointer_q <= 2'd0;
            ready_q         <= 1'b0;
        end else begin
            write_pointer_q <= write_pointer_next;
            ready_q         <= (write_pointer_next - read_pointer_q) != 2'd2;
        end
    end

    // Low at once when rst_n falls, since host_clk stops in reset
    assign host_in_ready = ready_q && host_rst_n;

    // ------------------------------------------------------------------------
    // Core side: head of the buffer
    // ------------------------------------------------------------------------
    // The head entry is offered straight from its host_clk register, which
    // holds it until the read pointer moves. Both clocks share one root, so
    // these are ordinary paths at the core_clk period.
    // Each word of the head takes its entry select from its own copy of the
    // read pointer's low bit, so no single flop drives the 512-bit select.
    logic [7:0] word_select_q;

    for (genvar w = 0; w < 8; w++) begin : g_select
        (* keep *)
        always_ff @(posedge core_clk) begin
            if (!crossing_rst_n) begin
                word_select_q[w] <= 1'b0;
            end else begin
                word_select_q[w] <= word_select_q[w] ^ pop;
            end
        end

        assign head_cell[64*w +: 64] = entry_q[word_select_q[w]][64*w +: 64];
    end

    assign head_present = write_pointer_q != read_pointer_q;
    assign head_kind    = kind_q[word_select_q[0]];

    assign ing_valid = head_present && head_kind == KIND_DATA;
    assign ing_cell  = head_cell;
    assign ctl_valid = head_present && head_kind == KIND_CONTROL;
    assign ctl_word  = head_cell[127:64];

    always_comb begin
        case (head_kind)
            KIND_DATA:    pop = head_present && ing_ready;
            KIND_CONTROL: pop = head_present && ctl_ready;
            default:      pop = head_present;
        endcase
    end

    always_ff @(posedge core_clk) begin
        if (!crossing_rst_n) begin
            read_pointer_q <= 2'd0;
            ev_cells_in_q  <= 1'b0;
            ev_bad_type_q  <= 1'b0;
        end else begin
            read_pointer_q <= read_pointer_q + {1'b0, pop};
            ev_cells_in_q  <= pop && head_kind == KIND_DATA;
            ev_bad_type_q  <= pop && head_kind == KIND_BAD;
        end
    end

    assign ev_cells_in = ev_cells_in_q;
    assign ev_bad_type = ev_bad_type_q;

endmodule
