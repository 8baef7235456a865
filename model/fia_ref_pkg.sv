// ============================================================================
// fia_ref_pkg.sv : cell, frame and message reference functions
// ============================================================================
package fia_ref_pkg;

    typedef logic [511:0] cell_t;
    typedef logic [63:0]  word_t;
    typedef logic [27:0]  message_t;

    // ------------------------------------------------------------------------
    // Formats
    // ------------------------------------------------------------------------
    localparam logic [2:0]  TYPE_IDLE       = 3'd0;
    localparam logic [2:0]  TYPE_DATA       = 3'd1;
    localparam logic [2:0]  TYPE_CONTROL    = 3'd2;
    localparam logic [2:0]  TYPE_PAIR_STATE = 3'd3;
    localparam logic [2:0]  TYPE_HEARTBEAT  = 3'd4;

    localparam logic [63:0] FRAME_MARKER    = 64'hC3A5_96F0_0F69_5A3C;
    localparam int          FRAME_SLOTS     = 32;
    localparam int          FRAME_WORDS     = 256;
    localparam int          LINK_WORDS      = 64;
    localparam int          WINDOW          = 16;
    localparam int          MESSAGES        = 16;

    typedef struct packed {
        logic [2:0] kind;
        logic [4:0] dest;
        logic [4:0] src;
        logic [8:0] seq;
        logic [7:0] credit;
        logic [1:0] tm;
        logic [31:0] crc;
    } header_t;

    typedef struct packed {
        logic [1:0]  reserved;
        logic        confirm;
        logic [8:0]  next_seq;
        logic [7:0]  count;
        logic [4:0]  peer;
        logic        ack;
        logic        req;
        logic        valid;
    } message_fields_t;

    // ------------------------------------------------------------------------
    // CRC-32 of IEEE 802.3, reflected, byte at a time
    // ------------------------------------------------------------------------
    logic [31:0] crc_table [256];
    bit          crc_table_ready;

    function automatic void crc_init();
        logic [31:0] value;
        for (int index = 0; index < 256; index++) begin
            value = 32'(index);
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
            end
            crc_table[index] = value;
        end
        crc_table_ready = 1'b1;
    endfunction

    // Bytes 0 to count-1 of data, byte k in bits 8k+7:8k
    function automatic logic [31:0] crc32(cell_t data, int count);
        logic [31:0] state;
        if (!crc_table_ready) begin
            crc_init();
        end
        state = 32'hFFFF_FFFF;
        for (int index = 0; index < count; index++) begin
            state = crc_table[(state[7:0] ^ data[8*index +: 8])] ^ (state >> 8);
        end
        return ~state;
    endfunction

    function automatic logic [31:0] cell_crc(cell_t cell_data);
        cell_data[31:0] = '0;
        return crc32(cell_data, 64);
    endfunction

    function automatic cell_t seal(cell_t cell_data);
        cell_data[31:0] = cell_crc(cell_data);
        return cell_data;
    endfunction

    function automatic bit crc_good(cell_t cell_data);
        return cell_data[31:0] == cell_crc(cell_data);
    endfunction

    // ------------------------------------------------------------------------
    // Scrambler, x^58 + x^39 + 1, restarted at every marker
    // ------------------------------------------------------------------------
    word_t scramble_mask [FRAME_WORDS-1];
    bit    scramble_ready;

    function automatic void scrambler_init();
        logic [57:0] state;
        logic        feedback;
        state = '1;
        for (int word = 0; word < FRAME_WORDS - 1; word++) begin
            for (int bit_index = 0; bit_index < 64; bit_index++) begin
                feedback = state[57] ^ state[38];
                scramble_mask[word][bit_index] = feedback;
                state = {state[56:0], feedback};
            end
        end
        scramble_ready = 1'b1;
    endfunction

    // Word position counts cell words from the marker, which is position 0
    function automatic word_t scramble(word_t data, int position);
        if (!scramble_ready) begin
            scrambler_init();
        end
        if (position == 0) begin
            return data;
        end
        return data ^ scramble_mask[position-1];
    endfunction

    function automatic cell_t scramble_cell(cell_t cell_data, int slot);
        for (int word = 0; word < 8; word++) begin
            cell_data[64*word +: 64] = scramble(cell_data[64*word +: 64], 8*slot + word);
        end
        return cell_data;
    endfunction

    // ------------------------------------------------------------------------
    // Headers
    // ------------------------------------------------------------------------
    function automatic word_t header(logic [2:0] kind, logic [4:0] dest, logic [4:0] src,
                                     logic [8:0] seq, logic [7:0] credit, logic [1:0] tm);
        header_t fields;
        fields.kind   = kind;
        fields.dest   = dest;
        fields.src    = src;
        fields.seq    = seq;
        fields.credit = credit;
        fields.tm     = tm;
        fields.crc    = '0;
        return fields;
    endfunction

    function automatic header_t fields_of(cell_t cell_data);
        return header_t'(cell_data[63:0]);
    endfunction

    // ------------------------------------------------------------------------
    // Cells
    // ------------------------------------------------------------------------
    function automatic cell_t idle_cell();
        return seal('0);
    endfunction

    function automatic cell_t data_cell(logic [4:0] dest, logic [4:0] src, logic [8:0] seq,
                                        logic [7:0] credit, logic [1:0] tm, logic [447:0] payload);
        cell_t cell_data;
        cell_data = {payload, header(TYPE_DATA, dest, src, seq, credit, tm)};
        return seal(cell_data);
    endfunction

    // Heartbeat CRC covers words 1 to 7 as 56 bytes
    function automatic cell_t heartbeat_cell(logic [47:0] stamp);
        cell_t cell_data;
        cell_data = '0;
        cell_data[63:0]    = FRAME_MARKER;
        cell_data[111:64]  = stamp;
        cell_data[479:448] = crc32(cell_data >> 64, 56);
        return cell_data;
    endfunction

    function automatic bit heartbeat_good(cell_t cell_data);
        cell_t clean;
        clean = cell_data;
        clean[479:448] = '0;
        return cell_data[479:448] == crc32(clean >> 64, 56);
    endfunction

    // ------------------------------------------------------------------------
    // Pair-state messages
    // ------------------------------------------------------------------------
    function automatic message_t count_message(logic [4:0] peer, logic [7:0] count, logic [8:0] next_seq);
        message_fields_t fields;
        fields          = '0;
        fields.valid    = 1'b1;
        fields.peer     = peer;
        fields.count    = count;
        fields.next_seq = next_seq;
        return fields;
    endfunction

    function automatic message_t restart_message(logic [4:0] peer, bit acknowledge, logic [16:0] number);
        message_t message;
        message        = '0;
        message[0]     = 1'b1;
        message[1]     = !acknowledge;
        message[2]     = acknowledge;
        message[7:3]   = peer;
        message[24:8]  = number;
        return message;
    endfunction

    function automatic message_t confirm_message(logic [4:0] peer, logic [16:0] number);
        message_t message;
        message        = '0;
        message[0]     = 1'b1;
        message[7:3]   = peer;
        message[24:8]  = number;
        message[25]    = 1'b1;
        return message;
    endfunction

    // Exactly one of req, ack and confirm, or none for a count
    function automatic bit message_usable(message_t message);
        return message[0] && (int'(message[1]) + int'(message[2]) + int'(message[25])) <= 1;
    endfunction

    function automatic message_t message_of(cell_t cell_data, int index);
        return cell_data[64 + 28*index +: 28];
    endfunction

    function automatic cell_t pair_state_cell(logic [4:0] src, message_t messages [$]);
        cell_t cell_data;
        cell_data = '0;
        cell_data[63:0] = header(TYPE_PAIR_STATE, 5'd0, src, 9'd0, 8'd0, 2'd0);
        for (int index = 0; index < messages.size() && index < MESSAGES; index++) begin
            cell_data[64 + 28*index +: 28] = messages[index];
        end
        return seal(cell_data);
    endfunction

    // ------------------------------------------------------------------------
    // Control cells
    // ------------------------------------------------------------------------
    function automatic cell_t control_request(logic [1:0] op, logic [7:0] tag, logic [15:0] address,
                                              logic [31:0] write_data);
        cell_t cell_data;
        cell_data = '0;
        cell_data[63:61]   = TYPE_CONTROL;
        cell_data[65:64]   = op;
        cell_data[79:72]   = tag;
        cell_data[95:80]   = address;
        cell_data[127:96]  = write_data;
        return cell_data;
    endfunction

    function automatic cell_t control_answer(logic [4:0] src, logic [1:0] op, logic [1:0] status,
                                             logic [7:0] tag, logic [15:0] address, logic [31:0] read_data);
        cell_t cell_data;
        cell_data = '0;
        cell_data[63:61]   = TYPE_CONTROL;
        cell_data[55:51]   = src;
        cell_data[65:64]   = op;
        cell_data[67:66]   = status;
        cell_data[79:72]   = tag;
        cell_data[95:80]   = address;
        cell_data[127:96]  = read_data;
        return cell_data;
    endfunction

    // ------------------------------------------------------------------------
    // Sequence arithmetic
    // ------------------------------------------------------------------------
    function automatic int seq_distance(logic [8:0] from, logic [8:0] to);
        return int'(9'(to - from));
    endfunction

    function automatic int count_distance(logic [7:0] from, logic [7:0] to);
        return int'(8'(to - from));
    endfunction

endpackage
