// ============================================================================
// fia_link_pkg.sv : link CRC and scrambler functions
// ============================================================================
package fia_link_pkg;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam logic [31:0] CRC_POLY   = 32'hEDB8_8320;
    localparam logic [31:0] CRC_INIT   = 32'hFFFF_FFFF;
    localparam int          PRBS_BITS  = 58;
    localparam int          PRBS_TAP   = 38;
    localparam logic [57:0] PRBS_SEED  = '1;

    typedef logic [31:0][95:0] crc_matrix_t;
    typedef logic [57:0][57:0] prbs_matrix_t;
    typedef logic [63:0][57:0] key_matrix_t;

    // ------------------------------------------------------------------------
    // Serial definitions
    // ------------------------------------------------------------------------
    function automatic logic [31:0] crc_serial(input logic [31:0] crc, input logic [63:0] data);
        logic [31:0] state;
        logic        feedback;
        state = crc;
        for (int i = 0; i < 64; i++) begin
            feedback = state[0] ^ data[i];
            state = (state >> 1) ^ ({32{feedback}} & CRC_POLY);
        end
        return state;
    endfunction

    function automatic logic [57:0] prbs_serial_next(input logic [57:0] state_in, input int bits);
        logic [57:0] state;
        logic        feedback;
        state = state_in;
        for (int i = 0; i < bits; i++) begin
            feedback = state[PRBS_BITS-1] ^ state[PRBS_TAP];
            state = {state[PRBS_BITS-2:0], feedback};
        end
        return state;
    endfunction

    function automatic logic [63:0] prbs_serial_key(input logic [57:0] state_in);
        logic [57:0] state;
        logic [63:0] key;
        state = state_in;
        for (int i = 0; i < 64; i++) begin
            key[i] = state[PRBS_BITS-1] ^ state[PRBS_TAP];
            state = {state[PRBS_BITS-2:0], key[i]};
        end
        return key;
    endfunction

    // ------------------------------------------------------------------------
    // Parallel matrices
    // ------------------------------------------------------------------------
    // Row j holds the inputs that feed output bit j. Each step is linear, so
    // the rows come from the serial definition applied to unit vectors.
    function automatic crc_matrix_t crc_build_matrix();
        crc_matrix_t matrix;
        logic [95:0] unit;
        logic [31:0] result;
        for (int i = 0; i < 96; i++) begin
            unit = 96'd1 << i;
            result = crc_serial(unit[31:0], unit[95:32]);
            for (int j = 0; j < 32; j++) begin
                matrix[j][i] = result[j];
            end
        end
        return matrix;
    endfunction

    function automatic prbs_matrix_t prbs_build_advance(input int bits);
        prbs_matrix_t matrix;
        logic [57:0]  unit;
        logic [57:0]  result;
        for (int i = 0; i < PRBS_BITS; i++) begin
            unit = 58'd1 << i;
            result = prbs_serial_next(unit, bits);
            for (int j = 0; j < PRBS_BITS; j++) begin
                matrix[j][i] = result[j];
            end
        end
        return matrix;
    endfunction

    function automatic key_matrix_t prbs_build_key();
        key_matrix_t matrix;
        logic [57:0] unit;
        logic [63:0] result;
        for (int i = 0; i < PRBS_BITS; i++) begin
            unit = 58'd1 << i;
            result = prbs_serial_key(unit);
            for (int j = 0; j < 64; j++) begin
                matrix[j][i] = result[j];
            end
        end
        return matrix;
    endfunction

    localparam crc_matrix_t  CRC_MATRIX   = crc_build_matrix();
    localparam prbs_matrix_t PRBS_WORD    = prbs_build_advance(64);
    localparam prbs_matrix_t PRBS_LINK    = prbs_build_advance(256);
    localparam key_matrix_t  PRBS_KEY     = prbs_build_key();

    // ------------------------------------------------------------------------
    // Next-state functions
    // ------------------------------------------------------------------------
    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [63:0] data);
        logic [95:0] inputs;
        logic [31:0] result;
        inputs = {data, crc};
        for (int j = 0; j < 32; j++) begin
            result[j] = ^(inputs & CRC_MATRIX[j]);
        end
        return result;
    endfunction

    function automatic logic [57:0] prbs_next_word(input logic [57:0] state);
        logic [57:0] result;
        for (int j = 0; j < PRBS_BITS; j++) begin
            result[j] = ^(state & PRBS_WORD[j]);
        end
        return result;
    endfunction

    function automatic logic [57:0] prbs_next_link_word(input logic [57:0] state);
        logic [57:0] result;
        for (int j = 0; j < PRBS_BITS; j++) begin
            result[j] = ^(state & PRBS_LINK[j]);
        end
        return result;
    endfunction

    function automatic logic [63:0] prbs_key(input logic [57:0] state);
        logic [63:0] result;
        for (int j = 0; j < 64; j++) begin
            result[j] = ^(state & PRBS_KEY[j]);
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Fixed words
    // ------------------------------------------------------------------------
    function automatic logic [31:0] crc_of_zero_cell();
        logic [31:0] state;
        state = CRC_INIT;
        for (int k = 0; k < 8; k++) begin
            state = crc_serial(state, 64'd0);
        end
        return ~state;
    endfunction

    // Keystream of the heartbeat words, which always follow the seed
    function automatic logic [255:0] heartbeat_key(input int link_word);
        logic [255:0] key;
        logic [57:0]  state;
        for (int k = 0; k < 4; k++) begin
            if (link_word * 4 + k == 0) begin
                key[64*k +: 64] = 64'd0;
            end else begin
                state = prbs_serial_next(PRBS_SEED, 64 * (link_word * 4 + k - 1));
                key[64*k +: 64] = prbs_serial_key(state);
            end
        end
        return key;
    endfunction

    localparam logic [31:0]  IDLE_CRC        = crc_of_zero_cell();
    localparam logic [255:0] HEARTBEAT_KEY_0 = heartbeat_key(0);
    localparam logic [255:0] HEARTBEAT_KEY_1 = heartbeat_key(1);
    localparam logic [57:0]  PRBS_AFTER_MARKER = prbs_serial_next(PRBS_SEED, 192);

endpackage
