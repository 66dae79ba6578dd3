// Shared sizes, codes, register map and settings of the CSI unit.
package csi_pkg;

  // SIZING
  parameter int WINDOW_TAPS = 5;                     // odd, 5 to 9
  localparam int HALF_TAPS = (WINDOW_TAPS - 1) / 2;
  localparam int NUM_COEFS = HALF_TAPS + 1;
  localparam int NUM_BRANCHES = 4;
  localparam int REVISION = 1;                       // CONFIG[11:8]: the revision with weight 0 kept for erasures
  localparam int LATENCY = 21 + 3 * HALF_TAPS;       // input cycle to output cycle
  localparam int CLEAR_DEPTH = 3 * HALF_TAPS + 3;    // carriers cleared before an error

  // CARRIER KINDS
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_PILOT = 2'd1;
  localparam logic [1:0] KIND_TMCC = 2'd2;
  localparam logic [1:0] KIND_AC = 2'd3;

  // MEMORIES
  localparam int HIST_WORDS = 512;
  localparam int HIST_ADDR_BITS = 9;
  localparam int PERS_WORDS = 256;
  localparam int PERS_ADDR_BITS = 8;
  localparam int SRAM_DATA_BITS = 64;

  // REGISTER ADDRESSES (byte offsets)
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_STATE = 12'h014;
  localparam logic [11:0] ADDR_ERROR_CAUSE = 12'h018;
  localparam logic [11:0] ADDR_PILOT = 12'h020;
  localparam logic [11:0] ADDR_COEF0 = 12'h024;
  localparam logic [11:0] ADDR_COEF1 = 12'h028;
  localparam logic [11:0] ADDR_NBI = 12'h02C;
  localparam logic [11:0] ADDR_WEIGHT = 12'h030;
  localparam logic [11:0] ADDR_SEGCOUNT0 = 12'h040;  // 13 words, to 0x070
  localparam int NUM_SEGMENTS = 13;

  localparam logic [31:0] ID_VALUE = 32'h4353_4930;

  // STATUS AND ERROR CAUSE BITS
  localparam int STATUS_ERROR = 0;
  localparam int STATUS_SYMBOL = 1;
  localparam int STATUS_WARM = 2;
  localparam int STATUS_BIST = 3;
  localparam int NUM_STATUS = 4;

  localparam int CAUSE_GAP = 0;
  localparam int CAUSE_JUMP = 1;
  localparam int CAUSE_PAST_LAST = 2;
  localparam int CAUSE_START_INDEX = 3;
  localparam int CAUSE_EARLY_START = 4;
  localparam int CAUSE_MODE_CHANGE = 5;
  localparam int CAUSE_PILOT = 6;
  localparam int CAUSE_EDGE = 7;
  localparam int CAUSE_MODE_ILLEGAL = 8;
  localparam int NUM_CAUSES = 9;

  // WORKING SETTINGS
  typedef struct packed {
    logic                        nb_enable;
    logic [3:0]                  input_shift;
    logic [2:0]                  alpha;
    logic [NUM_COEFS-1:0][7:0]   coef;        // coef[0] is the centre tap
    logic [7:0]                  nb_local;
    logic [7:0]                  nb_segment;
    logic [1:0]                  nb_erase;
    logic signed [9:0]           csi_offset;
    logic [1:0]                  csi_step;
    logic signed [9:0]           comb_offset;
    logic [1:0]                  comb_step;
  } settings_t;

  // Register reset values; the coefficients sum to 256 at 7 and 9 taps
  localparam logic [31:0] RESET_CTRL = 32'h0000_0002;
  localparam logic [31:0] RESET_PILOT = 32'h0000_030A;
  localparam logic [31:0] RESET_COEF0 = 32'h1020_3040;
  localparam logic [31:0] RESET_COEF1 = 32'h0000_0000;
  localparam logic [31:0] RESET_NBI = 32'h0002_4040;
  localparam logic [31:0] RESET_WEIGHT = 32'h2070_2070;

endpackage
