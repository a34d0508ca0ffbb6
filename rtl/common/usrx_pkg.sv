// Shared constants of the upstream receiver
package usrx_pkg;

  // clocks and frames
  localparam int FRAME_CYCLES = 14375;
  localparam int PAIR_WINDOW = 256;
  localparam int US_CYCLES = 115;

  // line format
  localparam logic [31:0] DELIMITER = 32'hB2C5_0FA1;
  localparam int CW_WORDS = 31;
  localparam int CW_DATA_WORDS = 29;
  localparam int MAX_SDU_BYTES = 2000;

  // burst buffer
  localparam int PAGE_BITS = 6;
  localparam int SPARE_PAGES = 2;
  localparam int HELD_ENTRIES = 4;

  // buffer message opcodes
  localparam logic [1:0] BUF_OP_WRITE = 2'd0;
  localparam logic [1:0] BUF_OP_LINK = 2'd1;
  localparam logic [1:0] BUF_OP_CLOSE = 2'd2;
  localparam logic [1:0] BUF_OP_ABORT = 2'd3;

  // per-port event indices, also the counter offsets
  localparam int EV_BURST_PAIRED = 0;
  localparam int EV_BURST_NO_GRANT = 1;
  localparam int EV_GRANT_STALE = 2;
  localparam int EV_GRANT_OVERFLOW = 3;
  localparam int EV_BURST_TRUNCATED = 4;
  localparam int EV_CW_DECODED = 5;
  localparam int EV_CW_CORRECTED = 6;
  localparam int EV_CW_UNCORRECTABLE = 7;
  localparam int EV_SYMBOLS_CORRECTED = 8;
  localparam int EV_BURST_HEC_ERR = 9;
  localparam int EV_XGEM_HEC_ERR = 10;
  localparam int EV_BIP_ERR = 11;
  localparam int EV_DBRU_OK = 12;
  localparam int EV_DBRU_CRC_ERR = 13;
  localparam int EV_DBRU_DROPPED = 14;
  localparam int EV_FRAMES_CLOSED = 15;
  localparam int EV_FRAMES_ABORTED = 16;
  localparam int EV_FRAMES_OVERSIZE = 17;
  localparam int EV_FRAG_DROPPED = 18;
  localparam int EV_FRAG_TIMEOUT = 19;
  localparam int EV_FRAMES_NO_PAGE = 20;
  localparam int EV_FIFO_OVERFLOW = 21;
  localparam int EV_IDLE_XGEM = 22;
  localparam int EV_ONU_MISMATCH = 23;
  localparam int EV_MSG_OVERFLOW = 24;
  localparam int EV_COUNT = 25;

endpackage
