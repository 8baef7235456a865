// ============================================================================
// fia_loop_line.sv : one plane's SerDes loop with cell injection
// ============================================================================
`timescale 1ns/1ps

module fia_loop_line (
    input  logic         core_clk,
    input  logic         tx_clk,
    input  logic [255:0] tx_data,
    output logic         rx_clk,
    output logic [255:0] rx_data
);

    import fia_ref_pkg::*;

    localparam int DEPTH = 6;

    typedef struct {
        longint   time_value;
        message_t message;
    } sent_message_t;

    typedef struct {
        cell_t cell_data;
        int    slot;
    } injection_t;

    longint        now           = 0;
    logic [255:0]  line [$];
    bit            running       = 1'b0;
    bit            clock_last    = 1'b0;
    bit            started       = 1'b0;
    int            position      = 0;
    cell_t         line_cell   = '0;
    logic [255:0]  replace_high  = '0;
    bit            replacing     = 1'b0;
    injection_t    planned [$];
    injection_t    armed [$];
    int            corrupt_next  = 0;
    int            corrupted     = 0;
    sent_message_t sent [$];

    real           rx_period     = 4.0;
    real           rx_offset     = 0.0;
    bit            clock_on      = 1'b0;

    initial begin
        rx_clk  = 1'b0;
        rx_data = '0;
    end

    // ------------------------------------------------------------------------
    // Receive clock
    // ------------------------------------------------------------------------
    initial begin : receive_clock
        real next_edge;
        wait (clock_on);
        #(rx_offset);
        next_edge = $realtime;
        forever begin
            next_edge = next_edge + rx_period / 2.0;
            #(next_edge - $realtime);
            rx_clk = ~rx_clk;
        end
    end

    always @(posedge core_clk) begin
        now++;
    end

    // ------------------------------------------------------------------------
    // Transmit side, half a core cycle after each link clock rise
    // ------------------------------------------------------------------------
    always @(negedge core_clk) begin
        if (tx_clk && !clock_last) begin
            take(tx_data);
        end
        clock_last = tx_clk;
    end

    function automatic void take(logic [255:0] word);
        int slot;
        if (word[63:0] == FRAME_MARKER) begin
            started  = 1'b1;
            position = 0;
            armed    = planned;
            planned.delete();
        end
        if (!started) begin
            line.push_back(word);
            return;
        end
        slot = position / 2;

        // Pair-state messages toward the fabric are logged, a data cell may be damaged
        if (position % 2 == 0) begin
            line_cell[255:0] = word;
        end
        else begin
            cell_t cell_data;
            line_cell[511:256] = word;
            cell_data = scramble_cell(line_cell, slot);
            if (slot != 0 && cell_data[63:61] == TYPE_PAIR_STATE) begin
                for (int index = 0; index < MESSAGES; index++) begin
                    if (message_of(cell_data, index)[0]) begin
                        sent.push_back('{now, message_of(cell_data, index)});
                    end
                end
            end
        end
        if (position % 2 == 0 && slot != 0 && corrupt_next > 0
            && scramble(word[63:0], 8 * slot)[63:61] == TYPE_DATA) begin
            word[100] = ~word[100];
            corrupt_next--;
            corrupted++;
        end

        // Cells put in place of whatever their slots carried
        if (replacing) begin
            word      = replace_high;
            replacing = 1'b0;
        end
        else if (position % 2 == 0) begin
            foreach (armed[index]) begin
                if (armed[index].slot == slot) begin
                    cell_t scrambled;
                    scrambled    = scramble_cell(armed[index].cell_data, slot);
                    word         = scrambled[255:0];
                    replace_high = scrambled[511:256];
                    replacing    = 1'b1;
                    armed.delete(index);
                    break;
                end
            end
        end

        line.push_back(word);
        position++;
    endfunction

    // ------------------------------------------------------------------------
    // Receive side
    // ------------------------------------------------------------------------
    always @(negedge rx_clk) begin
        logic [255:0] word;
        word = '0;
        if (!running && line.size() >= DEPTH) begin
            running = 1'b1;
        end
        if (running && line.size() > 0) begin
            word = line.pop_front();
        end
        rx_data <= word;
    end

    // ------------------------------------------------------------------------
    // Controls
    // ------------------------------------------------------------------------
    function automatic void start_clock(real period, real offset);
        rx_period = period;
        rx_offset = offset;
        clock_on  = 1'b1;
    endfunction

    // Restart messages of one kind, peer and number sent since a time, and the first of them
    function automatic int restart_messages(bit acknowledge, logic [4:0] peer, logic [16:0] number, longint after,
                                            output longint first);
        int count;
        count = 0;
        first = -1;
        foreach (sent[index]) begin
            if (sent[index].time_value >= after && sent[index].message[2] == acknowledge
                && sent[index].message[1] == !acknowledge && sent[index].message[7:3] == peer
                && sent[index].message[24:8] == number) begin
                count++;
                if (first < 0) begin
                    first = sent[index].time_value;
                end
            end
        end
        return count;
    endfunction

    // Every cell planned goes out in the next frame
    function automatic void inject(cell_t cell_data, int slot);
        planned.push_back('{cell_data, slot});
    endfunction

    function automatic bit injecting();
        return planned.size() > 0 || armed.size() > 0 || replacing;
    endfunction

endmodule
