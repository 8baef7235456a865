// ============================================================================
// fia_reseq_arbiter.sv : quarter write arbiter of one SRAM pair
// ============================================================================
module fia_reseq_arbiter #(
    parameter bit CHECK_ACCEPT = 1'b0
) (
    input  logic          clk,
    input  logic          rst_n,

    // Requests of the four planes
    input  logic [3:0]    request,
    input  logic [7:0]    quarter_slot,
    input  logic [31:0]   quarter_row,
    input  logic [3:0]    quarter_bank,
    input  logic [3:0]    accepted,
    output logic [3:0]    grant,

    // Staged words of the four planes
    input  logic [1535:0] stage_data,

    // Write of the next cycle
    output logic          write_enable,
    output logic          write_bank,
    output logic [7:0]    write_row,
    output logic [127:0]  write_data
);

    // ------------------------------------------------------------------------
    // Rotation from the plane after the last one served
    // ------------------------------------------------------------------------
    logic [1:0] last_served;
    logic [1:0] winner;
    logic       any_request;

    always_comb begin
        winner = last_served;
        for (int step = 4; step >= 1; step--) begin
            if (request[2'(last_served + 2'(step))]) begin
                winner = 2'(last_served + 2'(step));
            end
        end
    end

    assign any_request = |request;

    for (genvar p = 0; p < 4; p++) begin : g_grant
        assign grant[p] = any_request && (winner == 2'(p));
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_served <= 2'd3;
        end else if (any_request) begin
            last_served <= winner;
        end
    end

    // ------------------------------------------------------------------------
    // Registered write
    // ------------------------------------------------------------------------
    logic        granted;
    logic [3:0]  granted_plane;
    logic [11:0] select;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            granted <= 1'b0;
        end else begin
            granted <= any_request;
        end
    end

    // The plane and the data select are read only with granted
    always_ff @(posedge clk) begin
        granted_plane <= grant;
        for (int p = 0; p < 4; p++) begin
            for (int j = 0; j < 3; j++) begin
                select[3*p+j] <= grant[p] && (quarter_slot[2*p +: 2] == 2'(j));
            end
        end
    end

    // Loaded in every cycle, since only a granted write reads them
    always_ff @(posedge clk) begin
        write_row  <= quarter_row[8*winner +: 8];
        write_bank <= quarter_bank[winner];
    end

    // Quarter 0 is granted before its window check ends.
    if (CHECK_ACCEPT) begin : g_check
        assign write_enable = granted && |(granted_plane & accepted);
    end else begin : g_plain
        assign write_enable = granted;
    end

    // ------------------------------------------------------------------------
    // Data select
    // ------------------------------------------------------------------------
    always_comb begin
        write_data = '0;
        for (int i = 0; i < 12; i++) begin
            write_data = write_data | ({128{select[i]}} & stage_data[128*i +: 128]);
        end
    end

endmodule
