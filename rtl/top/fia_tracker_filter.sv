// ============================================================================
// fia_tracker_filter.sv : heartbeat latency average of one plane
// ============================================================================
module fia_tracker_filter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hb_valid,
    input  logic [15:0] hb_latency,
    input  logic [2:0]  filter_shift,
    output logic [15:0] latency,
    output logic        fresh
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    localparam int FRACTION_BITS = 7;
    localparam int FILTER_BITS   = 16 + FRACTION_BITS;
    localparam int AGE_BITS      = 10;
    localparam int STALE_CYCLES  = 768;

    logic                   sample_valid;
    logic [15:0]            sample;
    logic [FILTER_BITS:0]   difference;
    logic [FILTER_BITS:0]   step;
    logic [FILTER_BITS-1:0] sum;
    logic [FILTER_BITS-1:0] filtered;
    logic [AGE_BITS-1:0]    age;
    logic [2:0]             shift;

    // ------------------------------------------------------------------------
    // Stage 1: distance from the average
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= hb_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (hb_valid) begin
            sample     <= hb_latency;
            difference <= {1'b0, hb_latency, {FRACTION_BITS{1'b0}}} - {1'b0, filtered};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: move the average by a 2^-shift part of the distance
    // ------------------------------------------------------------------------
    // Each filter keeps its own copy of the shift, which keeps the control
    // register's fan-out short. A new value applies one cycle later. Keep
    // stops synthesis merging the four copies.
    (* keep *)
    always_ff @(posedge clk) begin
        shift <= filter_shift;
    end

    assign step = $signed(difference) >>> shift;
    assign sum  = FILTER_BITS'({1'b0, filtered} + step);

    // A plane that was stale restarts its average from the new sample.
    always_ff @(posedge clk) begin
        if (sample_valid) begin
            if (fresh) begin
                filtered <= sum;
            end else begin
                filtered <= {sample, {FRACTION_BITS{1'b0}}};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Heartbeat age
    // ------------------------------------------------------------------------
    // A plane is stale after three frame times without a heartbeat, so one
    // lost heartbeat alone never drops it from the spread.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            age   <= '0;
            fresh <= 1'b0;
        end else if (sample_valid) begin
            age   <= '0;
            fresh <= 1'b1;
        end else if (fresh) begin
            age <= age + 1'b1;
            if (age == AGE_BITS'(STALE_CYCLES - 1)) begin
                fresh <= 1'b0;
            end
        end
    end

    assign latency = filtered[FILTER_BITS-1:FRACTION_BITS];

endmodule
