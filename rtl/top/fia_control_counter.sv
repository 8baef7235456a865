// ============================================================================
// fia_control_counter.sv : saturating event counter, cleared by write
// ============================================================================
module fia_control_counter #(
    parameter int INCREMENT_BITS = 1
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic [INCREMENT_BITS-1:0] increment,
    input  logic                      clear,
    output logic [31:0]               count
);

    logic [INCREMENT_BITS-1:0] increment_q;
    logic [32:0]               sum;
    logic [31:0]               count_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            increment_q <= '0;
        end else begin
            increment_q <= increment;
        end
    end

    assign sum = {1'b0, count_q} + {{(33 - INCREMENT_BITS){1'b0}}, increment_q};

    // A clear in the cycle of an increment keeps the increment
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_q <= 32'd0;
        end else if (clear) begin
            count_q <= {{(32 - INCREMENT_BITS){1'b0}}, increment_q};
        end else if (sum[32]) begin
            count_q <= 32'hFFFF_FFFF;
        end else begin
            count_q <= sum[31:0];
        end
    end

    assign count = count_q;

endmodule
