// ============================================================================
// fia_control.sv : control cells, top registers and counters
// ============================================================================
module fia_control
    import fia_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    // Requests and answers
    input  logic                 ctl_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]          ctl_word,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                 ctl_ready,
    output logic                 rsp_valid,
    output logic [CELL_BITS-1:0] rsp_cell,
    input  logic                 rsp_ready,

    // Register values
    output logic [4:0]           cfg_source_id,
    output logic [3:0]           cfg_plane_enable,
    output logic [3:0]           cfg_plane_reset,
    output logic [6:0]           cfg_fill_limit,
    output logic [2:0]           cfg_filter_shift,
    output logic [15:0]          cfg_deadline_margin,
    output logic [15:0]          cfg_ps_idle_time,
    output logic [15:0]          cfg_ps_rotate_time,
    input  logic [31:0]          acked_peers,

    // Counter events
    input  logic                 ev_cells_in,
    input  logic                 ev_cells_out,
    input  logic                 ev_cells_lost,
    input  logic [3:0]           ev_cells_late,
    input  logic [2:0]           ev_cells_unknown,
    input  logic [1:0]           ev_cells_discarded,
    input  logic [27:0]          ev_cells_flushed,
    input  logic                 ev_counts_rejected,
    input  logic                 ev_bad_type,

    // Configuration buses of the partitions
    output logic [3:0]           plane_cfg_valid,
    output logic                 plane_cfg_write,
    output logic [7:0]           plane_cfg_addr,
    output logic [31:0]          plane_cfg_wdata,
    input  logic [3:0]           plane_cfg_rvalid,
    input  logic [127:0]         plane_cfg_rdata
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam logic [31:0] DESIGN_ID = 32'h0F1A_0001;

    localparam logic [1:0] OP_NONE  = 2'd0;
    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_READ  = 2'd2;

    localparam logic [1:0] STATUS_DONE     = 2'd0;
    localparam logic [1:0] STATUS_NO_REG   = 2'd1;
    localparam logic [1:0] STATUS_RESERVED = 2'd2;

    // Register index, byte address divided by 4
    localparam logic [5:0] REG_ID              = 6'h00;
    localparam logic [5:0] REG_SOURCE_ID       = 6'h01;
    localparam logic [5:0] REG_PLANE_ENABLE    = 6'h02;
    localparam logic [5:0] REG_PLANE_RESET     = 6'h03;
    localparam logic [5:0] REG_FILL_LIMIT      = 6'h04;
    localparam logic [5:0] REG_FILTER_SHIFT    = 6'h05;
    localparam logic [5:0] REG_DEADLINE_MARGIN = 6'h06;
    localparam logic [5:0] REG_PS_IDLE_TIME    = 6'h07;
    localparam logic [5:0] REG_PS_ROTATE_TIME  = 6'h08;
    localparam logic [5:0] REG_ACKED_PEERS     = 6'h09;
    localparam logic [5:0] REG_CELLS_IN        = 6'h10;
    localparam logic [5:0] REG_CELLS_OUT       = 6'h11;
    localparam logic [5:0] REG_CELLS_LOST      = 6'h12;
    localparam logic [5:0] REG_CELLS_LATE      = 6'h13;
    localparam logic [5:0] REG_CELLS_UNKNOWN   = 6'h14;
    localparam logic [5:0] REG_CELLS_DISCARDED = 6'h15;
    localparam logic [5:0] REG_CELLS_FLUSHED   = 6'h16;
    localparam logic [5:0] REG_COUNTS_REJECTED = 6'h17;
    localparam logic [5:0] REG_BAD_TYPE        = 6'h18;

    localparam int COUNTERS = 9;

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        EXECUTE,
        PLANE_WAIT,
        ANSWER
    } state_t;

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------
    state_t      state_q;

    logic [1:0]  op_q;
    logic [7:0]  tag_q;
    logic [15:0] addr_q;
    logic [31:0] wdata_q;
    logic [5:0]  index;
    logic        top_space;
    logic        top_exists;
    logic        plane_space;
    logic        plane_exists;

    logic [1:0]  status_q;
    logic        plane_access_q;
    logic        write_q;
    logic [31:0] rdata_q;
    logic [31:0] read_value;
    logic        top_write;

    logic [4:0]  source_id_q;
    logic [3:0]  plane_enable_q;
    logic [3:0]  plane_reset_q;
    logic [6:0]  fill_limit_q;
    logic [6:0]  fill_limit_written;
    logic [2:0]  filter_shift_q;
    logic [15:0] deadline_margin_q;
    logic [15:0] ps_idle_time_q;
    logic [15:0] ps_rotate_time_q;

    logic                ev_cells_in_q;
    logic                ev_cells_out_q;
    logic                ev_cells_lost_q;
    logic [3:0]          ev_cells_late_q;
    logic [2:0]          ev_cells_unknown_q;
    logic [1:0]          ev_cells_discarded_q;
    logic [27:0]         ev_cells_flushed_q;
    logic                ev_counts_rejected_q;
    logic                ev_bad_type_q;
    logic [1:0]          discarded_increment;
    logic [8:0]          flushed_increment;
    logic [COUNTERS-1:0] counter_clear;
    logic [31:0]         counter_value [COUNTERS];

    logic [3:0]  plane_cfg_valid_q;
    logic        plane_cfg_write_q;
    logic [7:0]  plane_cfg_addr_q;
    logic [31:0] plane_cfg_wdata_q;
    logic        plane_rvalid_q;
    logic [31:0] plane_rdata_q;

    // ------------------------------------------------------------------------
    // Request sequence
    // ------------------------------------------------------------------------
    // One request is handled at a time, so answers keep the request order
    // and each partition has at most one access outstanding.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q <= IDLE;
        end else begin
            case (state_q)
                IDLE: begin
                    if (ctl_valid) begin
                        state_q <= DECODE;
                    end
                end
                DECODE: begin
                    state_q <= EXECUTE;
                end
                EXECUTE: begin
                    if (plane_access_q) begin
                        state_q <= PLANE_WAIT;
                    end else begin
                        state_q <= ANSWER;
                    end
                end
                PLANE_WAIT: begin
                    if (plane_rvalid_q) begin
                        state_q <= ANSWER;
                    end
                end
                ANSWER: begin
                    if (rsp_ready) begin
                        state_q <= IDLE;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    assign ctl_ready = state_q == IDLE;

    logic request_clk;

    fia_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (ctl_valid && state_q == IDLE),
        .scan_en   (scan_en),
        .clk_gated (request_clk)
    );

    always_ff @(posedge request_clk) begin
        op_q    <= ctl_word[1:0];
        tag_q   <= ctl_word[15:8];
        addr_q  <= ctl_word[31:16];
        wdata_q <= ctl_word[63:32];
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------
    assign index       = addr_q[7:2];
    assign top_space   = addr_q[15:8] == 8'h00;
    assign plane_space = addr_q[15:12] == 4'h1 && addr_q[11:10] == 2'b00;

    always_comb begin
        case (index)
            REG_ID, REG_SOURCE_ID, REG_PLANE_ENABLE, REG_PLANE_RESET,
            REG_FILL_LIMIT, REG_FILTER_SHIFT, REG_DEADLINE_MARGIN,
            REG_PS_IDLE_TIME, REG_PS_ROTATE_TIME, REG_ACKED_PEERS,
            REG_CELLS_IN, REG_CELLS_OUT, REG_CELLS_LOST, REG_CELLS_LATE,
            REG_CELLS_UNKNOWN, REG_CELLS_DISCARDED, REG_CELLS_FLUSHED,
            REG_COUNTS_REJECTED, REG_BAD_TYPE: top_exists = addr_q[1:0] == 2'b00;
            default:                           top_exists = 1'b0;
        endcase
    end

    assign plane_exists = addr_q[1:0] == 2'b00 && addr_q[7:0] <= 8'h14;

    always_ff @(posedge clk) begin
        if (state_q == DECODE) begin
            write_q        <= op_q == OP_WRITE;
            plane_access_q <= 1'b0;
            if (op_q != OP_NONE && op_q != OP_WRITE && op_q != OP_READ) begin
                status_q <= STATUS_RESERVED;
            end else if (op_q == OP_NONE) begin
                status_q <= STATUS_DONE;
            end else if (top_space && top_exists) begin
                status_q <= STATUS_DONE;
            end else if (plane_space && plane_exists) begin
                status_q       <= STATUS_DONE;
                plane_access_q <= 1'b1;
            end else begin
                status_q <= STATUS_NO_REG;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Top registers
    // ------------------------------------------------------------------------
    assign top_write = state_q == EXECUTE && !plane_access_q && write_q &&
                       status_q == STATUS_DONE;

    // Fill limits outside 1 to 64 are clamped, since the queue holds 64 cells
    always_comb begin
        if (wdata_q[31:7] != 25'd0 || wdata_q[6:0] > 7'd64) begin
            fill_limit_written = 7'd64;
        end else if (wdata_q[6:0] == 7'd0) begin
            fill_limit_written = 7'd1;
        end else begin
            fill_limit_written = wdata_q[6:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            source_id_q       <= 5'd0;
            plane_enable_q    <= 4'hF;
            plane_reset_q     <= 4'h0;
            fill_limit_q      <= 7'd8;
            filter_shift_q    <= 3'd3;
            deadline_margin_q <= 16'd64;
            ps_idle_time_q    <= 16'd256;
            ps_rotate_time_q  <= 16'd1024;
        end else if (top_write) begin
            case (index)
                REG_SOURCE_ID:       source_id_q       <= wdata_q[4:0];
                REG_PLANE_ENABLE:    plane_enable_q    <= wdata_q[3:0];
                REG_PLANE_RESET:     plane_reset_q     <= wdata_q[3:0];
                REG_FILL_LIMIT:      fill_limit_q      <= fill_limit_written;
                REG_FILTER_SHIFT:    filter_shift_q    <= wdata_q[2:0];
                REG_DEADLINE_MARGIN: deadline_margin_q <= wdata_q[15:0];
                REG_PS_IDLE_TIME:    ps_idle_time_q    <= wdata_q[15:0];
                REG_PS_ROTATE_TIME:  ps_rotate_time_q  <= wdata_q[15:0];
                default:             ;
            endcase
        end
    end

    assign cfg_source_id       = source_id_q;
    assign cfg_plane_enable    = plane_enable_q;
    assign cfg_plane_reset     = plane_reset_q;
    assign cfg_fill_limit      = fill_limit_q;
    assign cfg_filter_shift    = filter_shift_q;
    assign cfg_deadline_margin = deadline_margin_q;
    assign cfg_ps_idle_time    = ps_idle_time_q;
    assign cfg_ps_rotate_time  = ps_rotate_time_q;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ev_cells_in_q        <= 1'b0;
            ev_cells_out_q       <= 1'b0;
            ev_cells_lost_q      <= 1'b0;
            ev_cells_late_q      <= 4'd0;
            ev_cells_unknown_q   <= 3'd0;
            ev_cells_discarded_q <= 2'd0;
            ev_cells_flushed_q   <= 28'd0;
            ev_counts_rejected_q <= 1'b0;
            ev_bad_type_q        <= 1'b0;
        end else begin
            ev_cells_in_q        <= ev_cells_in;
            ev_cells_out_q       <= ev_cells_out;
            ev_cells_lost_q      <= ev_cells_lost;
            ev_cells_late_q      <= ev_cells_late;
            ev_cells_unknown_q   <= ev_cells_unknown;
            ev_cells_discarded_q <= ev_cells_discarded;
            ev_cells_flushed_q   <= ev_cells_flushed;
            ev_counts_rejected_q <= ev_counts_rejected;
            ev_bad_type_q        <= ev_bad_type;
        end
    end

    assign discarded_increment = {1'b0, ev_cells_discarded_q[0]} + {1'b0, ev_cells_discarded_q[1]};
    assign flushed_increment   = {2'd0, ev_cells_flushed_q[6:0]} + {2'd0, ev_cells_flushed_q[13:7]} +
                                 {2'd0, ev_cells_flushed_q[20:14]} + {2'd0, ev_cells_flushed_q[27:21]};

    always_comb begin
        for (int c = 0; c < COUNTERS; c++) begin
            counter_clear[c] = top_write && index == REG_CELLS_IN + 6'(c);
        end
    end

    fia_control_counter #(.INCREMENT_BITS(1)) u_cells_in (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (ev_cells_in_q),
        .clear     (counter_clear[0]),
        .count     (counter_value[0])
    );

    fia_control_counter #(.INCREMENT_BITS(1)) u_cells_out (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (ev_cells_out_q),
        .clear     (counter_clear[1]),
        .count     (counter_value[1])
    );

    fia_control_counter #(.INCREMENT_BITS(1)) u_cells_lost (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (ev_cells_lost_q),
        .clear     (counter_clear[2]),
        .count     (counter_value[2])
    );

    fia_control_counter #(.INCREMENT_BITS(4)) u_cells_late (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (ev_cells_late_q),
        .clear     (counter_clear[3]),
        .count     (counter_value[3])
    );

    fia_control_counter #(.INCREMENT_BITS(3)) u_cells_unknown (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (ev_cells_unknown_q),
        .clear     (counter_clear[4]),
        .count     (counter_value[4])
    );

    fia_control_counter #(.INCREMENT_BITS(2)) u_cells_discarded (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (discarded_increment),
        .clear     (counter_clear[5]),
        .count     (counter_value[5])
    );

    fia_control_counter #(.INCREMENT_BITS(9)) u_cells_flushed (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (flushed_increment),
        .clear     (counter_clear[6]),
        .count     (counter_value[6])
    );

    fia_control_counter #(.INCREMENT_BITS(1)) u_counts_rejected (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (ev_counts_rejected_q),
        .clear     (counter_clear[7]),
        .count     (counter_value[7])
    );

    fia_control_counter #(.INCREMENT_BITS(1)) u_bad_type (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (ev_bad_type_q),
        .clear     (counter_clear[8]),
        .count     (counter_value[8])
    );

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    always_comb begin
        case (index)
            REG_ID:              read_value = DESIGN_ID;
            REG_SOURCE_ID:       read_value = {27'd0, source_id_q};
            REG_PLANE_ENABLE:    read_value = {28'd0, plane_enable_q};
            REG_PLANE_RESET:     read_value = {28'd0, plane_reset_q};
            REG_FILL_LIMIT:      read_value = {25'd0, fill_limit_q};
            REG_FILTER_SHIFT:    read_value = {29'd0, filter_shift_q};
            REG_DEADLINE_MARGIN: read_value = {16'd0, deadline_margin_q};
            REG_PS_IDLE_TIME:    read_value = {16'd0, ps_idle_time_q};
            REG_PS_ROTATE_TIME:  read_value = {16'd0, ps_rotate_time_q};
            REG_ACKED_PEERS:     read_value = acked_peers;
            REG_CELLS_IN:        read_value = counter_value[0];
            REG_CELLS_OUT:       read_value = counter_value[1];
            REG_CELLS_LOST:      read_value = counter_value[2];
            REG_CELLS_LATE:      read_value = counter_value[3];
            REG_CELLS_UNKNOWN:   read_value = counter_value[4];
            REG_CELLS_DISCARDED: read_value = counter_value[5];
            REG_CELLS_FLUSHED:   read_value = counter_value[6];
            REG_COUNTS_REJECTED: read_value = counter_value[7];
            REG_BAD_TYPE:        read_value = counter_value[8];
            default:             read_value = 32'd0;
        endcase
    end

    // A write answers with the value written, anything else but a read with 0
    logic rdata_load;
    logic rdata_clk;

    assign rdata_load = (state_q == EXECUTE && !(status_q == STATUS_DONE && op_q != OP_NONE &&
                                                 !write_q && plane_access_q)) ||
                        (state_q == PLANE_WAIT && plane_rvalid_q && !write_q);

    fia_clock_gate u_rdata_gate (
        .clk       (clk),
        .enable    (rdata_load),
        .scan_en   (scan_en),
        .clk_gated (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (state_q == PLANE_WAIT) begin
            rdata_q <= plane_rdata_q;
        end else if (status_q != STATUS_DONE || op_q == OP_NONE) begin
            rdata_q <= 32'd0;
        end else if (write_q) begin
            rdata_q <= wdata_q;
        end else begin
            rdata_q <= read_value;
        end
    end

    // ------------------------------------------------------------------------
    // Partition configuration buses
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            plane_cfg_valid_q <= 4'd0;
        end else if (state_q == EXECUTE && plane_access_q) begin
            plane_cfg_valid_q <= 4'd1 << addr_q[9:8];
        end else begin
            plane_cfg_valid_q <= 4'd0;
        end
    end

    logic plane_access_clk;

    fia_clock_gate u_plane_access_gate (
        .clk       (clk),
        .enable    (state_q == EXECUTE && plane_access_q),
        .scan_en   (scan_en),
        .clk_gated (plane_access_clk)
    );

    always_ff @(posedge plane_access_clk) begin
        plane_cfg_write_q <= write_q;
        plane_cfg_addr_q  <= addr_q[7:0];
        plane_cfg_wdata_q <= wdata_q;
    end

    assign plane_cfg_valid = plane_cfg_valid_q;
    assign plane_cfg_write = plane_cfg_write_q;
    assign plane_cfg_addr  = plane_cfg_addr_q;
    assign plane_cfg_wdata = plane_cfg_wdata_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            plane_rvalid_q <= 1'b0;
        end else begin
            plane_rvalid_q <= |plane_cfg_rvalid;
        end
    end

    always_ff @(posedge clk) begin
        plane_rdata_q <= plane_cfg_rdata[32*addr_q[9:8] +: 32];
    end

    // ------------------------------------------------------------------------
    // Answer cell
    // ------------------------------------------------------------------------
    always_comb begin
        rsp_cell                      = '0;
        rsp_cell[TYPE_MSB:TYPE_LSB]   = TYPE_CONTROL;
        rsp_cell[SRC_MSB:SRC_LSB]     = source_id_q;
        rsp_cell[65:64]               = op_q;
        rsp_cell[67:66]               = status_q;
        rsp_cell[79:72]               = tag_q;
        rsp_cell[95:80]               = addr_q;
        rsp_cell[127:96]              = rdata_q;
    end

    assign rsp_valid = state_q == ANSWER;

endmodule
