// ============================================================================
// fia_pkg.sv : cell types and header fields
// ============================================================================
package fia_pkg;

    // Cell types
    localparam logic [2:0] TYPE_IDLE       = 3'd0;
    localparam logic [2:0] TYPE_DATA       = 3'd1;
    localparam logic [2:0] TYPE_CONTROL    = 3'd2;
    localparam logic [2:0] TYPE_PAIR_STATE = 3'd3;
    localparam logic [2:0] TYPE_HEARTBEAT  = 3'd4;

    // Header fields of word 0
    localparam int TYPE_MSB   = 63;
    localparam int TYPE_LSB   = 61;
    localparam int DEST_MSB   = 60;
    localparam int DEST_LSB   = 56;
    localparam int SRC_MSB    = 55;
    localparam int SRC_LSB    = 51;
    localparam int SEQ_MSB    = 50;
    localparam int SEQ_LSB    = 42;
    localparam int CREDIT_MSB = 41;
    localparam int CREDIT_LSB = 34;
    localparam int TM_MSB     = 33;
    localparam int TM_LSB     = 32;
    localparam int CRC_MSB    = 31;
    localparam int CRC_LSB    = 0;

    // Sizes
    localparam int CELL_BITS   = 512;
    localparam int WORD_BITS   = 64;
    localparam int SEQ_BITS    = 9;
    localparam int COUNT_BITS  = 8;
    localparam int WINDOW      = 16;
    localparam int TX_CREDITS  = 2;

    // Pair-state message fields
    localparam int MSG_BITS     = 28;
    localparam int MSG_VALID    = 0;
    localparam int MSG_REQ      = 1;
    localparam int MSG_ACK      = 2;
    localparam int MSG_PEER_LSB = 3;
    localparam int MSG_COUNT_LSB = 8;
    localparam int MSG_SEQ_LSB  = 16;
    localparam int MSG_NUMBER_LSB = 8;
    localparam int MSG_CONFIRM  = 25;
    localparam int MSG_PER_CELL = 16;

    // Frame
    localparam logic [63:0] FRAME_MARKER = 64'hC3A5_96F0_0F69_5A3C;
    localparam int SLOTS_PER_FRAME = 32;

endpackage
