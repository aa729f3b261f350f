package seginus_pkg;

  /* verilator lint_off UNUSEDPARAM */

  localparam int STREAMS = 8;

  typedef struct packed {
    logic [7:0]                 frame;
    logic                       frame_start;
    logic                       gap;
    logic [STREAMS-1:0]         bank;
    logic [STREAMS-1:0][15:0]   i;
    logic [STREAMS-1:0][15:0]   q;
  } tick_t;

  // half-band coefficients, unity at 2^17
  localparam int HB1_TAPS = 6;
  localparam int HB2_TAPS = 3;
  localparam logic signed [17:0] HB1_COEF [HB1_TAPS] = '{18'sd81215, -18'sd21761, 18'sd8249, -18'sd2757, 18'sd635, -18'sd45};
  localparam logic signed [17:0] HB2_COEF [HB2_TAPS] = '{18'sd79502, -18'sd17387, 18'sd3421};

  // cfr pass
  localparam int PULSE_TAPS = 33;
  localparam int PULSE_HALF = 16;
  localparam int CONTEXTS   = 2;

  localparam int GAIN_UNITY = 16384;

  localparam logic [31:0] ID_WORD = 32'h53454731;

  // register blocks, address bits 23:16
  localparam logic [7:0] BLOCK_HOST = 8'h00;
  localparam logic [7:0] BLOCK_LINK = 8'h01;
  localparam logic [7:0] BLOCK_LOOP = 8'h02;
  localparam logic [7:0] BLOCK_DPD  = 8'h03;
  localparam logic [7:0] BLOCK_ADC  = 8'h04;

  /* verilator lint_on UNUSEDPARAM */

endpackage
