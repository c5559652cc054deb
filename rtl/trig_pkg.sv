// ==============================================================================
// trig_pkg.sv    Shared sizes, register map and field positions
// ==============================================================================

package trig_pkg;

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------

  localparam int NUM_MASK_CMP  = 16;
  localparam int NUM_RANGE_CMP = 12;
  localparam int NUM_GROUPS    = 6;
  localparam int NUM_HITS      = 36;
  localparam int NUM_EVENTS    = 48;
  localparam int NUM_STATES    = 16;
  localparam int NUM_RULES     = 4;
  localparam int NUM_COUNTERS  = 4;
  localparam int NUM_TIMERS    = 2;
  localparam int LATENCY       = 14;
  localparam int MIN_SOP_GAP   = 3;
  localparam int WORD_BITS     = 46;

  // ----------------------------------------------------------------------------
  // Hit slots
  // ----------------------------------------------------------------------------

  localparam int SLOT_MASK   = 0;
  localparam int SLOT_RANGE  = 16;
  localparam int SLOT_TYPE   = 28;
  localparam int SLOT_PROTO  = 31;
  localparam int SLOT_ERROR  = 32;
  localparam int SLOT_KCHAR  = 33;
  localparam int SLOT_SPARE  = 34;

  // ----------------------------------------------------------------------------
  // Stream word, as carried by the input register and the delay line
  // ----------------------------------------------------------------------------

  localparam int W_VALID    = 0;
  localparam int W_DATA     = 1;    // 32 bits
  localparam int W_K        = 33;   // 4 bits
  localparam int W_SOP      = 37;
  localparam int W_SOP_LANE = 38;   // 2 bits
  localparam int W_EOP      = 40;
  localparam int W_EOP_LANE = 41;   // 2 bits
  localparam int W_ERR      = 43;
  localparam int W_PROTO    = 44;   // 2 bits

  // ----------------------------------------------------------------------------
  // Decision sideband
  // ----------------------------------------------------------------------------

  localparam int D_KEEP       = 0;
  localparam int D_TRIGGER    = 1;
  localparam int D_SLICE      = 2;
  localparam int D_EVALUATED  = 3;
  localparam int D_SPACING    = 4;
  localparam int D_INCOMPLETE = 5;
  localparam int D_FIRED      = 6;
  localparam int D_XTRIG      = 7;
  localparam int D_RULE       = 8;    // 2 bits
  localparam int D_STATE      = 10;   // 4 bits

  // ----------------------------------------------------------------------------
  // Rule word
  // ----------------------------------------------------------------------------

  localparam int R_SEL_A      = 0;    // 6 bits
  localparam int R_INV_A      = 6;
  localparam int R_SEL_B      = 7;    // 6 bits
  localparam int R_INV_B      = 13;
  localparam int R_NEXT       = 14;   // 4 bits
  localparam int R_TRIGGER    = 18;
  localparam int R_DROP       = 19;
  localparam int R_SLICE      = 20;
  localparam int R_COUNT_SEL  = 21;   // 2 bits
  localparam int R_COUNT_INC  = 23;
  localparam int R_COUNT_CLR  = 24;
  localparam int R_TIMER_SEL  = 25;
  localparam int R_TIMER_GO   = 26;
  localparam int R_XTRIG      = 27;   // 2 bits
  localparam int R_ENABLE     = 31;

  // Operand codes of a rule condition
  localparam int OP_COUNTER    = 48;  // 48 to 51
  localparam int OP_TIMER      = 52;  // 52 and 53
  localparam int OP_XTRIG      = 54;  // 54 and 55
  localparam int OP_INCOMPLETE = 56;
  localparam int OP_TRUE       = 63;

  // ----------------------------------------------------------------------------
  // Register map (byte addresses)
  // ----------------------------------------------------------------------------

  localparam logic [15:0] A_ID            = 16'h0000;
  localparam logic [15:0] A_REVISION      = 16'h0004;
  localparam logic [15:0] A_CTRL          = 16'h0008;
  localparam logic [15:0] A_STATUS        = 16'h0010;
  localparam logic [15:0] A_COUNTER       = 16'h0020;   // 4 words
  localparam logic [15:0] A_TIMER         = 16'h0030;   // 2 words
  localparam logic [15:0] A_COUNTER_LIMIT = 16'h0040;   // 4 words
  localparam logic [15:0] A_TIMER_LIMIT   = 16'h0050;   // 2 words
  localparam logic [15:0] A_TYPE_MATCH    = 16'h0060;   // 3 words
  localparam logic [15:0] A_PROTO_MATCH   = 16'h006C;
  localparam logic [15:0] A_RULE          = 16'h0100;   // 64 words, 4 * (4 * state + rule)
  localparam logic [15:0] A_RANGE         = 16'h0200;   // 12 blocks of 16 bytes
  localparam logic [15:0] A_MASK_CMP      = 16'h0400;   // 16 blocks of 64 bytes
  localparam logic [15:0] A_RESERVED_B    = 16'h0800;   // 256 bytes held for rev B
  localparam logic [15:0] A_SRAM          = 16'h1000;   // 6 windows of 4 KB

  localparam logic [31:0] ID_VALUE       = 32'h5452_4947;
  localparam logic [7:0]  REVISION_CODE  = 8'h0A;
  localparam logic [7:0]  METAL_REVISION = 8'h00;

endpackage
