// ============================================================================
// fia_plane_counter.sv : saturating event counter, cleared by write
// ============================================================================
module fia_plane_counter (
    input  logic        clk,
    input  logic        reset,
    input  logic        clear,
    input  logic [1:0]  increment,
    output logic [31:0] count
);

    logic [32:0] sum;

    assign sum = {1'b0, count} + {31'd0, increment};

    // A clear on the cycle of an event keeps that event
    always_ff @(posedge clk) begin
        if (reset) begin
            count <= 32'd0;
        end else if (clear) begin
            count <= {30'd0, increment};
        end else if (sum[32]) begin
            count <= 32'hFFFF_FFFF;
        end else begin
            count <= sum[31:0];
        end
    end

endmodule
