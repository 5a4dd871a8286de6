// ----------------------------------------------------------------------------
// ioat_pkg.sv : shared constants, entry layouts and parity functions
// ----------------------------------------------------------------------------

package ioat_pkg;

    // ------------------------------------------------------------------------
    // Response status codes
    // ------------------------------------------------------------------------

    localparam logic [3:0] STATUS_TRANSLATED         = 4'd0;
    localparam logic [3:0] STATUS_TRANSLATION        = 4'd1;
    localparam logic [3:0] STATUS_LENGTH             = 4'd2;
    localparam logic [3:0] STATUS_ADDRESSING         = 4'd3;
    localparam logic [3:0] STATUS_MEMORY_PARITY      = 4'd4;
    localparam logic [3:0] STATUS_PAGE_PROTECTION    = 4'd5;
    localparam logic [3:0] STATUS_KEY_PROTECTION     = 4'd6;
    localparam logic [3:0] STATUS_REQUEST_PARITY     = 4'd7;
    localparam logic [3:0] STATUS_CACHE_ERROR        = 4'd8;
    localparam logic [3:0] STATUS_DISABLED           = 4'd9;

    // ------------------------------------------------------------------------
    // Purge operations
    // ------------------------------------------------------------------------

    localparam logic [1:0] PURGE_SUBCHANNEL          = 2'd0;
    localparam logic [1:0] PURGE_ADDRESS_SPACE       = 2'd1;
    localparam logic [1:0] PURGE_FRAME               = 2'd2;
    localparam logic [1:0] PURGE_ALL                 = 2'd3;

    // ------------------------------------------------------------------------
    // Walk-cache sweeps
    // ------------------------------------------------------------------------

    localparam logic [1:0] SWEEP_INITIALIZE          = 2'd0;
    localparam logic [1:0] SWEEP_TOKEN               = 2'd1;
    localparam logic [1:0] SWEEP_ALL                 = 2'd2;

    // ------------------------------------------------------------------------
    // Translation cache entry
    // ------------------------------------------------------------------------

    localparam int TLB_VALID        = 0;
    localparam int TLB_TOKEN_LSB    = 1;
    localparam int TLB_VPAGE_LSB    = 17;
    localparam int TLB_SUBCH_LSB    = 61;
    localparam int TLB_FRAME_LSB    = 77;
    localparam int TLB_ACC_LSB      = 117;
    localparam int TLB_FETCH_PROT   = 121;
    localparam int TLB_PAGE_PROT    = 122;
    localparam int TLB_PARITY_LOW   = 123;
    localparam int TLB_PARITY_HIGH  = 124;

    // ------------------------------------------------------------------------
    // Region cache entry
    // ------------------------------------------------------------------------

    localparam int RC_VALID         = 0;
    localparam int RC_TOKEN_LSB     = 1;
    localparam int RC_REGION_LSB    = 17;
    localparam int RC_ORIGIN_LSB    = 50;
    localparam int RC_LENGTH_LSB    = 90;
    localparam int RC_PARITY_LOW    = 92;
    localparam int RC_PARITY_HIGH   = 93;

    // ------------------------------------------------------------------------
    // Segment cache entry
    // ------------------------------------------------------------------------

    localparam int SC_VALID         = 0;
    localparam int SC_TOKEN_LSB     = 1;
    localparam int SC_SEGMENT_LSB   = 17;
    localparam int SC_ORIGIN_LSB    = 61;
    localparam int SC_PROTECT       = 102;
    localparam int SC_PARITY_LOW    = 103;
    localparam int SC_PARITY_HIGH   = 104;

    // ------------------------------------------------------------------------
    // Parity
    // ------------------------------------------------------------------------

    // Odd parity bit of one byte: the byte and the bit hold an odd number of ones
    function automatic logic odd_parity(input logic [7:0] data);
        return ~(^data);
    endfunction

    // Odd parity bits of every byte of a 64-bit word
    function automatic logic [7:0] odd_parity_64(input logic [63:0] data);
        logic [7:0] bits;
        for (int index = 0; index < 8; index++) begin
            bits[index] = ~(^data[index*8 +: 8]);
        end
        return bits;
    endfunction

    // Odd parity bits of every byte of a 32-bit word
    function automatic logic [3:0] odd_parity_32(input logic [31:0] data);
        logic [3:0] bits;
        for (int index = 0; index < 4; index++) begin
            bits[index] = ~(^data[index*8 +: 8]);
        end
        return bits;
    endfunction

endpackage
