// Testbench constants
package srx_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [6:0] REG_CTRL           = 7'h00;
  localparam logic [6:0] REG_IRQ_ENABLE     = 7'h01;
  localparam logic [6:0] REG_FE_CONFIG      = 7'h02;
  localparam logic [6:0] REG_CHIP_ID        = 7'h03;
  localparam logic [6:0] REG_VERSION        = 7'h04;
  localparam logic [6:0] REG_STATUS         = 7'h05;
  localparam logic [6:0] REG_IRQ_STATUS     = 7'h06;
  localparam logic [6:0] REG_FE_STATUS      = 7'h07;
  localparam logic [6:0] REG_DEMOD_A        = 7'h10;
  localparam logic [6:0] REG_DEMOD_B        = 7'h20;
  localparam logic [6:0] REG_FRAME_LENGTH   = 7'h30;
  localparam logic [6:0] REG_SYNC_CONFIG    = 7'h31;
  localparam logic [6:0] REG_SYNC_STATUS    = 7'h32;
  localparam logic [6:0] REG_SKEW           = 7'h33;
  localparam logic [6:0] REG_DESKEW_STATUS  = 7'h34;
  localparam logic [6:0] REG_UW_MISSES_A    = 7'h35;
  localparam logic [6:0] REG_UW_MISSES_B    = 7'h36;
  localparam logic [6:0] REG_COMBINER       = 7'h40;
  localparam logic [6:0] REG_DECODER_STATUS = 7'h41;
  localparam logic [6:0] REG_OUT_CONFIG     = 7'h50;
  localparam logic [6:0] REG_OUT_STATUS     = 7'h51;
  localparam logic [6:0] REG_BYTE_COUNT     = 7'h52;
  localparam logic [6:0] REG_BIST_CONTROL   = 7'h60;
  localparam logic [6:0] REG_BIST_STATUS    = 7'h61;
  localparam logic [6:0] REG_BIST_FAIL      = 7'h62;

  // demodulator register indices
  localparam int DEMOD_CONTROL      = 0;
  localparam int DEMOD_CARRIER_GAIN = 1;
  localparam int DEMOD_TIMING_GAIN  = 2;
  localparam int DEMOD_AGC_TARGET   = 3;
  localparam int DEMOD_STATUS       = 4;

  // CTRL bits
  localparam logic [15:0] CTRL_DP_RESET = 16'h0001;
  localparam logic [15:0] CTRL_FE_RESET = 16'h0002;

  // STATUS bits
  localparam int ST_FRAME_LOCK_A   = 0;
  localparam int ST_FRAME_LOCK_B   = 1;
  localparam int ST_CARRIER_LOCK_A = 2;
  localparam int ST_CARRIER_LOCK_B = 3;
  localparam int ST_BIST_BUSY      = 4;
  localparam int ST_DP_IN_RESET    = 5;
  localparam int ST_FE_IN_RESET    = 6;
  localparam int ST_OUT_LOCK       = 7;

  // IRQ_STATUS bits
  localparam int IRQ_LOCK_A_CHANGE  = 0;
  localparam int IRQ_LOCK_B_CHANGE  = 1;
  localparam int IRQ_BIST_DONE      = 2;
  localparam int IRQ_FIFO_OVERFLOW  = 3;
  localparam int IRQ_OUT_OVERFLOW   = 4;
  localparam int IRQ_CONFIG_ERROR   = 5;

  // fixed values
  localparam logic [15:0] CHIP_ID_VALUE      = 16'h5352;
  localparam logic [15:0] VERSION_VALUE      = 16'h0100;
  localparam int          FRAME_LENGTH_RESET = 24576;
  localparam logic [15:0] SYNC_CONFIG_RESET  = 16'h140C;
  localparam int          SAMPLES_PER_SYMBOL = 36;
  localparam int          CYCLES_PER_SYMBOL  = 72;

  // unique word, MSB first, 1 sent as -1
  localparam logic [31:0] UW_I = 32'hC3406A1A;
  localparam logic [31:0] UW_Q = 32'hEEC4E799;

  // nominal clocks in ns
  localparam real ADC_PERIOD_NS  = 1000.0 / 59.04;
  localparam real CORE_PERIOD_NS = 1000.0 / 118.08;
  localparam real RING_PERIOD_NS = 100.0;

  // Return the data bytes of a frame of the given length.
  function automatic int frame_bytes(int frame_length);
    return (frame_length - 32) * 3 / 16;
  endfunction

  // Report a mismatch and end the run
  function automatic void bench_fail(string reason);
    $display("BENCH FAIL: %s (at %0.3f us)", reason, $realtime / 1000.0);
    $finish;
  endfunction

  // Advance a xorshift generator and return its new state.
  function automatic int unsigned xorshift(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
