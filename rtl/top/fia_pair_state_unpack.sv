// ============================================================================
// fia_pair_state_unpack.sv : received counts and pair-state messages
// ============================================================================
module fia_pair_state_unpack
    import fia_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    // Plane receive buses
    input  logic [3:0]               rx_valid,
    input  logic [3:0]               rx_start,
    input  logic [3:0]               rx_end,
    input  logic [4*WORD_BITS-1:0]   rx_data,

    // Data cell headers, one a plane
    output logic [3:0]               head_valid,
    output logic [4*5-1:0]           head_src,
    output logic [4*COUNT_BITS-1:0]  head_count,

    // Messages, entry {ack, req, number or next_seq and count, peer}
    output logic                     msg_valid,
    output logic [24:0]              msg_data,
    input  logic                     msg_ready
);

    localparam int PLANES        = 4;
    localparam int PAYLOAD_WORDS = 7;

    // ------------------------------------------------------------------------
    // Data cell headers
    // ------------------------------------------------------------------------
    logic [2:0] rx_type [PLANES];

    always_comb begin
        for (int p = 0; p < PLANES; p++) begin
            rx_type[p] = rx_data[WORD_BITS*p + TYPE_LSB +: 3];
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < PLANES; p++) begin
            if (!rst_n) begin
                head_valid[p] <= 1'b0;
            end else begin
                head_valid[p] <= rx_valid[p] && rx_start[p] && (rx_type[p] == TYPE_DATA);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < PLANES; p++) begin
            if (rx_valid[p] && rx_start[p]) begin
                head_src[5*p +: 5]                   <= rx_data[WORD_BITS*p + SRC_LSB +: 5];
                head_count[COUNT_BITS*p +: COUNT_BITS] <= rx_data[WORD_BITS*p + CREDIT_LSB +: COUNT_BITS];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Cell claim
    // ------------------------------------------------------------------------
    // One pair-state cell is unpacked at a time, from the lowest plane that
    // starts one while the buffer is free. A pair-state cell that finds the
    // buffer busy is dropped, because its counts repeat and its requests are
    // sent again.
    logic [PLANES-1:0] pair_start;
    logic              claim;
    logic [1:0]        claim_plane;
    logic              busy;
    logic              collecting;
    logic [1:0]        owner;
    logic              owner_valid;
    logic              owner_start;
    logic              owner_end;
    logic              owner_word;

    always_comb begin
        claim_plane = '0;
        for (int p = PLANES-1; p >= 0; p--) begin
            pair_start[p] = rx_valid[p] && rx_start[p] && (rx_type[p] == TYPE_PAIR_STATE);
            if (pair_start[p]) begin
                claim_plane = p[1:0];
            end
        end
        claim = !busy && (pair_start != '0);
    end

    assign owner_valid = rx_valid[owner];
    assign owner_start = rx_start[owner];
    assign owner_end   = rx_end[owner];
    assign owner_word  = collecting && owner_valid && !owner_start;

    // ------------------------------------------------------------------------
    // Payload buffer
    // ------------------------------------------------------------------------
    logic [WORD_BITS-1:0] payload [PAYLOAD_WORDS];
    logic [2:0]           words_in;

    for (genvar w = 0; w < PAYLOAD_WORDS; w++) begin : g_payload
        logic                 word_clk;
        logic [WORD_BITS-1:0] word_q;

        fia_clock_gate u_word_gate (
            .clk       (clk),
            .enable    (owner_word && (words_in == w[2:0])),
            .scan_en   (scan_en),
            .clk_gated (word_clk)
        );

        always_ff @(posedge word_clk) begin
            word_q <= rx_data[WORD_BITS*owner +: WORD_BITS];
        end

        assign payload[w] = word_q;
    end

    // ------------------------------------------------------------------------
    // Message extraction
    // ------------------------------------------------------------------------
    logic [3:0]                          msg_index;
    logic [WORD_BITS*PAYLOAD_WORDS-1:0]  payload_bits;
    logic [MSG_BITS-1:0]                 message;
    logic [2:0]                          last_word;
    logic                                available;
    logic                                usable;
    logic                                advance;

    always_comb begin
        for (int w = 0; w < PAYLOAD_WORDS; w++) begin
            payload_bits[WORD_BITS*w +: WORD_BITS] = payload[w];
        end
    end

    // Each message's usable flag is formed from the payload registers, so
    // the index selects one bit instead of deciding after the wide select.
    logic [15:0] usable_of;

    for (genvar m = 0; m < 16; m++) begin : g_usable
        logic [2:0] kind;

        assign kind = {payload_bits[MSG_BITS*m + MSG_CONFIRM],
                       payload_bits[MSG_BITS*m + MSG_ACK],
                       payload_bits[MSG_BITS*m + MSG_REQ]};

        assign usable_of[m] = payload_bits[MSG_BITS*m + MSG_VALID] && ($countones(kind) <= 1);
    end

    assign message   = payload_bits[MSG_BITS*msg_index +: MSG_BITS];
    assign last_word = 3'((MSG_BITS*32'(msg_index) + MSG_BITS - 1) / WORD_BITS);
    assign available = busy && (words_in > last_word);
    assign usable    = usable_of[msg_index];
    assign advance   = available && (!usable || msg_ready);

    assign msg_valid = available && usable;
    assign msg_data  = {message[MSG_CONFIRM], message[MSG_ACK], message[MSG_REQ], message[24:3]};

    // A cell cut short by a new start on its plane is abandoned
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            collecting <= 1'b0;
            owner      <= '0;
            words_in   <= '0;
            msg_index  <= '0;
        end else if (claim) begin
            busy       <= 1'b1;
            collecting <= 1'b1;
            owner      <= claim_plane;
            words_in   <= '0;
            msg_index  <= '0;
        end else if (collecting && owner_valid && owner_start) begin
            busy       <= 1'b0;
            collecting <= 1'b0;
        end else begin
            if (owner_word) begin
                words_in   <= words_in + 1'b1;
                collecting <= !owner_end;
            end
            if (advance) begin
                msg_index <= msg_index + 1'b1;
                busy      <= (msg_index != 4'd15);
            end
        end
    end

endmodule
