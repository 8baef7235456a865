// ============================================================================
// fia_tb_link_out.sv : far-end framer driving one receive link
// ============================================================================
`timescale 1ns/1ps

module fia_tb_link_out #(
    parameter int PLANE = 0
) (
    output logic         rx_clk,
    output logic [255:0] rx_data,
    output logic         rx_rst_n
);

    import fia_ref_pkg::*;
    import fia_tb_fabric_pkg::*;

    typedef struct {
        logic [255:0] word;
        bit           cell_start;
        bit           good_cell;
    } link_word_t;

    real          period      = 4.0;
    real          offset      = 0.0;
    bit           running     = 1'b0;
    int           depth       = 16;
    int           position    = 0;
    logic [255:0] second_half = '0;
    bit           release_pending = 1'b0;
    bit           reset_pending   = 1'b0;
    longint       released_at     = 0;
    longint       reset_at        = 0;
    link_word_t   line [$];

    initial begin
        rx_clk   = 1'b0;
        rx_data  = '0;
        rx_rst_n = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Receive clock, half periods rounded to the picosecond without drift
    // ------------------------------------------------------------------------
    initial begin : clock
        real next_edge;
        wait (running);
        #(offset);
        next_edge = $realtime;
        forever begin
            next_edge = next_edge + period / 2.0;
            #(next_edge - $realtime);
            rx_clk = ~rx_clk;
        end
    end

    // ------------------------------------------------------------------------
    // Frame builder
    // ------------------------------------------------------------------------
    function automatic link_word_t produce();
        link_word_t result;
        cell_t      cell_data;
        cell_t      scrambled;
        bit         corrupt;
        int         slot;
        slot = position / 2;
        result.cell_start = 1'b0;
        result.good_cell  = 1'b0;
        if (position % 2 == 0) begin
            if (slot == 0) begin
                cell_data = fabric.next_heartbeat(PLANE, corrupt);
                scrambled = scramble_cell(cell_data, 0);
                if (corrupt) begin
                    scrambled[64] = ~scrambled[64];
                end
                if (fabric.corrupt_markers[PLANE] > 0) begin
                    fabric.corrupt_markers[PLANE]--;
                    scrambled[0] = ~scrambled[0];
                end
            end
            else begin
                cell_data = fabric.next_cell(PLANE, slot, corrupt);
                scrambled = scramble_cell(cell_data, slot);
                if (corrupt) begin
                    scrambled[100] = ~scrambled[100];
                end
                result.cell_start = cell_data[63:61] == TYPE_DATA;
                result.good_cell  = !corrupt && (cell_data[63:61] == TYPE_DATA
                                                 || cell_data[63:61] == TYPE_PAIR_STATE);
            end
            result.word = scrambled[255:0];
            second_half = scrambled[511:256];
        end
        else begin
            result.word = second_half;
        end
        position = (position + 1) % LINK_WORDS;
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Plane latency line and drive, on the falling edge
    // ------------------------------------------------------------------------
    always @(negedge rx_clk) begin
        link_word_t produced;
        link_word_t driven;
        produced = produce();
        line.push_back(produced);
        driven.word       = '0;
        driven.cell_start = 1'b0;
        driven.good_cell  = 1'b0;
        while (line.size() > depth) begin
            driven = line.pop_front();
        end
        rx_data <= driven.word;
        if (driven.good_cell) begin
            fabric.good_cells_arrived[PLANE]++;
        end
        if (reset_pending) begin
            reset_pending = 1'b0;
            rx_rst_n <= 1'b0;
            reset_at  = fabric.now;
        end
        else if (release_pending && driven.cell_start) begin
            release_pending = 1'b0;
            rx_rst_n   <= 1'b1;
            released_at = fabric.now;
        end
    end

    // ------------------------------------------------------------------------
    // Controls
    // ------------------------------------------------------------------------
    function automatic void configure(real clock_period, real clock_offset, int latency_ns);
        period  = clock_period;
        offset  = clock_offset;
        depth   = int'($floor(real'(latency_ns) / clock_period + 0.5));
        running = 1'b1;
    endfunction

    task automatic reset_pulse();
        reset_pending = 1'b1;
        wait (!reset_pending);
        @(negedge rx_clk);
    endtask

    // The release comes with the first word of a data cell
    task automatic release_at_cell();
        release_pending = 1'b1;
        wait (!release_pending);
    endtask

    task automatic release_now();
        @(negedge rx_clk);
        rx_rst_n   <= 1'b1;
        released_at = fabric.now;
    endtask

endmodule
