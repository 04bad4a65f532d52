// Shared sizes and types of the acquisition block
package acq_pkg;

  localparam int ANTENNAS = 4;
  localparam int CODE_LENGTH = 127;
  localparam int SYMBOL_SAMPLES = 1016;
  localparam int SYMBOL_WORDS = 254;
  localparam int FOLD_SYMBOLS = 16;
  localparam int PHASES = 8;
  localparam int LAGS = 1016;

  // per-antenna DC offsets, signed 6-bit
  typedef struct packed {
    logic [5:0] q;
    logic [5:0] i;
  } trim_t;

  // CFAR and first-path settings
  typedef struct packed {
    logic [15:0] peak_threshold;
    logic [6:0]  window;
    logic [7:0]  scale;
    logic [2:0]  guard;
    logic [1:0]  train;
  } detect_config_t;

  // one configuration as the core takes it; chip k of the code is code[2k+1:2k]
  // The antenna mask is the top field, so the other fields keep the bit indices, and the flop names, of release 1.3.
  typedef struct packed {
    logic [3:0]      antenna_enable;
    logic            enable;
    trim_t [3:0]     trim;
    logic [253:0]    code;
    detect_config_t  detect;
  } acq_config_t;

  // unit co-phasing weight, signed Q1.11 on a circle of radius 2047
  typedef struct packed {
    logic [11:0] q;
    logic [11:0] i;
  } weight_t;

  // complex 16-bit value: a fold sum or a channel-response lag
  typedef struct packed {
    logic [15:0] q;
    logic [15:0] i;
  } complex16_t;

  // result word on res_data
  typedef struct packed {
    logic [8:0]  sequence_number;
    logic [1:0]  strongest;
    logic        detected;
    logic [15:0] peak_magnitude;
    logic [9:0]  peak_lag;
    logic [9:0]  first_path_lag;
  } result_t;

  // core state copied to the register side
  // The full flag is the top field, so the other fields keep the bit indices, and the flop names, of release 1.5.
  typedef struct packed {
    logic          result_full;
    logic          enabled;
    logic          busy;
    logic [15:0]   abort_count;
    logic [15:0]   drop_count;
    logic [15:0]   result_count;
    logic          result_seen;
    result_t       last_result;
    logic [1:0]    strongest;
    weight_t [3:0] weight;
  } acq_status_t;

endpackage
