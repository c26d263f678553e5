// Meldorf-IWF shared constants

package iwf_pkg;

  // pool
  localparam int POOL_AW   = 11;
  localparam int BANK_AW   = 8;
  localparam int NUM_BANKS = 8;
  localparam int WORD_W    = 128;

  // per-context fields
  localparam int SLOT_W    = 5;
  localparam int MAX_SLOTS = 32;
  localparam int MSGLEN_W  = 7;
  localparam int SEQ_W     = 16;

  // ingress record, two kind bits above 64 data bits
  localparam int REC_W = 66;
  localparam logic [1:0] REC_DATA = 2'd0;
  localparam logic [1:0] REC_HEAD = 2'd1;
  localparam logic [1:0] REC_END  = 2'd2;
  localparam logic [1:0] REC_DROP = 2'd3;

  // END and DROP status bits, data[63:56]
  localparam int ST_GOOD     = 0;
  localparam int ST_MAC_ERR  = 1;
  localparam int ST_LENGTH   = 2;
  localparam int ST_OVERFLOW = 3;
  localparam int ST_ETHTYPE  = 4;
  localparam int ST_ECPRI    = 5;

  // eCPRI message types carried to the core
  localparam logic [7:0] ECPRI_IQ = 8'd0;
  localparam logic [7:0] ECPRI_DM = 8'd5;

  // egress word, bf_start above ctrl above data
  localparam int EGR_W = 73;

  // lane framing
  localparam int WORDS_OPT10 = 96;
  localparam int CW_OPT10    = 6;
  localparam int CW_OPT7     = 2;

  // frame timer
  localparam logic [31:0] INC_NOMINAL  = 32'hE77B425F;
  localparam logic [43:0] WORD_MODULUS = 44'hC3500000000;

  // egress FIFO start level in words
  localparam int LANE_START_LEVEL = 4;

endpackage
