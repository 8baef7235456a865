// ============================================================================
// fia_plane_regs.sv : plane registers on the configuration bus
// ============================================================================
module fia_plane_regs (
    input  logic        clk,
    input  logic        reset,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    output logic        cfg_rvalid,
    output logic [31:0] cfg_rdata,
    input  logic        locked,
    input  logic        soft_reset,
    input  logic        tx_cell,
    input  logic        rx_cell,
    input  logic        cell_crc_error,
    input  logic        heartbeat_crc_error,
    input  logic        lock_lost,
    input  logic [15:0] heartbeat_latency
);

    // ------------------------------------------------------------------------
    // Offsets
    // ------------------------------------------------------------------------
    localparam logic [7:0] PLANE_STATUS  = 8'h00;
    localparam logic [7:0] TX_CELLS      = 8'h04;
    localparam logic [7:0] RX_CELLS      = 8'h08;
    localparam logic [7:0] RX_CRC_ERRORS = 8'h0C;
    localparam logic [7:0] LOCK_LOSSES   = 8'h10;
    localparam logic [7:0] HB_LATENCY    = 8'h14;

    logic        access_valid;
    logic        access_write;
    logic [7:0]  access_addr;
    logic [31:0] tx_cells;
    logic [31:0] rx_cells;
    logic [31:0] crc_errors;
    logic [31:0] lock_losses;
    logic [1:0]  crc_increment;
    logic [31:0] read_value;

    // ------------------------------------------------------------------------
    // Access register
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= cfg_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (cfg_valid) begin
            access_write <= cfg_write;
            access_addr  <= cfg_addr;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    assign crc_increment = {1'b0, cell_crc_error} + {1'b0, heartbeat_crc_error};

    fia_plane_counter u_tx_cells (
        .clk       (clk),
        .reset     (reset),
        .clear     (access_valid && access_write && access_addr == TX_CELLS),
        .increment ({1'b0, tx_cell}),
        .count     (tx_cells)
    );

    fia_plane_counter u_rx_cells (
        .clk       (clk),
        .reset     (reset),
        .clear     (access_valid && access_write && access_addr == RX_CELLS),
        .increment ({1'b0, rx_cell}),
        .count     (rx_cells)
    );

    fia_plane_counter u_crc_errors (
        .clk       (clk),
        .reset     (reset),
        .clear     (access_valid && access_write && access_addr == RX_CRC_ERRORS),
        .increment (crc_increment),
        .count     (crc_errors)
    );

    fia_plane_counter u_lock_losses (
        .clk       (clk),
        .reset     (reset),
        .clear     (access_valid && access_write && access_addr == LOCK_LOSSES),
        .increment ({1'b0, lock_lost}),
        .count     (lock_losses)
    );

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    always_comb begin
        case (access_addr)
            PLANE_STATUS:  read_value = {30'd0, soft_reset, locked};
            TX_CELLS:      read_value = tx_cells;
            RX_CELLS:      read_value = rx_cells;
            RX_CRC_ERRORS: read_value = crc_errors;
            LOCK_LOSSES:   read_value = lock_losses;
            HB_LATENCY:    read_value = {16'd0, heartbeat_latency};
            default:       read_value = 32'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            cfg_rvalid <= 1'b0;
            cfg_rdata  <= 32'd0;
        end else begin
            cfg_rvalid <= access_valid;
            cfg_rdata  <= (access_valid && !access_write) ? read_value : 32'd0;
        end
    end

endmodule
