// Receiver core
module srx_core
  import srx_pkg::*;
#(
  parameter int ACS_UNITS = 8
) (
  input  logic       core_clk,
  input  logic       adc_clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,

  input  logic [9:0] adc_a,
  input  logic [9:0] adc_b,

  output logic       out_clk,
  output logic [3:0] out_data,
  output logic       out_valid,
  output logic       out_sof,
  output logic       out_lock,

  input  logic       ring_cs,
  input  logic       ring_di,
  output logic       ring_do,
  output logic       ring_irq
);

  // register defaults of the units
  localparam logic [15:0] DEMOD_CONTROL_DEFAULT      = 16'h0007;
  localparam logic [15:0] DEMOD_CARRIER_GAIN_DEFAULT = 16'h2370;
  localparam logic [15:0] DEMOD_TIMING_GAIN_DEFAULT  = 16'h6352;
  localparam logic [15:0] DEMOD_AGC_TARGET_DEFAULT   = 16'd760;
  localparam logic [15:0] SYNC_CONFIG_DEFAULT        = 16'h140C;
  localparam logic [15:0] COMBINER_DEFAULT           = 16'h0000;
  localparam logic [15:0] OUT_CONFIG_DEFAULT         = 16'h0001;
  localparam logic [15:0] BIST_CONTROL_DEFAULT       = 16'h0000;

  localparam logic [4*16-1:0] DEMOD_RESET = {DEMOD_AGC_TARGET_DEFAULT, DEMOD_TIMING_GAIN_DEFAULT,
                                             DEMOD_CARRIER_GAIN_DEFAULT, DEMOD_CONTROL_DEFAULT};
  localparam logic [2*16-1:0] FRAME_RESET = {SYNC_CONFIG_DEFAULT, 16'(FRAME_LENGTH_DEFAULT)};

  // implemented bits of the configuration registers; reserved bits read 0
  localparam logic [4*16-1:0] DEMOD_MASK = {16'h0FFF, 16'hFFFF, 16'hFFFF, 16'h007F};
  localparam logic [2*16-1:0] FRAME_MASK = {16'h1FFF, 16'h7FFF};

  // clocks and resets
  logic clk_core, clk_adc, clk_ring, clk_out_div;
  logic rst_core_reg_n, rst_core_dp_n, rst_adc_fe_n, rst_ring_n;
  logic dp_reset_request, fe_reset_request;
  logic dp_in_reset, fe_in_reset;
  logic bist_busy;

  clock_reset u_clock_reset (
    .core_clk         (core_clk),
    .adc_clk          (adc_clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .dp_reset_request (dp_reset_request),
    .fe_reset_request (fe_reset_request),
    .bist_busy        (bist_busy),
    .clk_core         (clk_core),
    .clk_adc          (clk_adc),
    .clk_ring         (clk_ring),
    .clk_out_div      (clk_out_div),
    .rst_core_reg_n   (rst_core_reg_n),
    .rst_core_dp_n    (rst_core_dp_n),
    .rst_adc_fe_n     (rst_adc_fe_n),
    .rst_ring_n       (rst_ring_n),
    .dp_in_reset      (dp_in_reset),
    .fe_in_reset      (fe_in_reset)
  );

  // front end and sample FIFOs
  logic    cfg_adc_twos, cfg_invert_a, cfg_invert_b;
  logic    fe_valid_a, fe_valid_b;
  sample_t fe_sample_a, fe_sample_b;
  logic    fifo_valid_a, fifo_valid_b;
  sample_t fifo_sample_a, fifo_sample_b;
  logic    fifo_pop_a, fifo_pop_b;
  logic    fifo_overflow_a, fifo_overflow_b;

  adc_frontend u_adc_frontend (
    .clk            (clk_adc),
    .rst_n          (rst_adc_fe_n),
    .adc_a          (adc_a),
    .adc_b          (adc_b),
    .cfg_adc_twos   (cfg_adc_twos),
    .cfg_invert_a   (cfg_invert_a),
    .cfg_invert_b   (cfg_invert_b),
    .sample_a_valid (fe_valid_a),
    .sample_a       (fe_sample_a),
    .sample_b_valid (fe_valid_b),
    .sample_b       (fe_sample_b)
  );

  sample_fifo u_fifo_a (
    .test_mode   (test_mode),
    .wr_clk      (clk_adc),
    .wr_rst_n    (rst_adc_fe_n),
    .wr_valid    (fe_valid_a),
    .wr_data     (fe_sample_a),
    .rd_clk      (clk_core),
    .rd_rst_n    (rst_core_dp_n),
    .rd_pop      (fifo_pop_a),
    .rd_valid    (fifo_valid_a),
    .rd_data     (fifo_sample_a),
    .rd_overflow (fifo_overflow_a)
  );

  sample_fifo u_fifo_b (
    .test_mode   (test_mode),
    .wr_clk      (clk_adc),
    .wr_rst_n    (rst_adc_fe_n),
    .wr_valid    (fe_valid_b),
    .wr_data     (fe_sample_b),
    .rd_clk      (clk_core),
    .rd_rst_n    (rst_core_dp_n),
    .rd_pop      (fifo_pop_b),
    .rd_valid    (fifo_valid_b),
    .rd_data     (fifo_sample_b),
    .rd_overflow (fifo_overflow_b)
  );

  // demodulators
  logic [4*16-1:0] demod_config_a, demod_config_b;
  logic            symbol_valid_a, symbol_valid_b;
  symbol_t         symbol_a, symbol_b;
  logic [7:0]      symbol_phase_a, symbol_phase_b;
  logic [3:0]      snr_code_a, snr_code_b;
  logic            carrier_lock_a, carrier_lock_b;
  logic            timing_lock_a, timing_lock_b;
  logic [15:0]     status_snr_a, status_snr_b;
  logic [15:0]     status_frequency_a, status_frequency_b;
  logic [15:0]     status_agc_gain_a, status_agc_gain_b;

  demodulator u_demod_a (
    .clk              (clk_core),
    .rst_n            (rst_core_dp_n),
    .test_mode        (test_mode),
    .sample_valid     (fifo_valid_a),
    .sample           (fifo_sample_a),
    .sample_pop       (fifo_pop_a),
    .cfg_control      (demod_config_a[0*16 +: 16]),
    .cfg_carrier_gain (demod_config_a[1*16 +: 16]),
    .cfg_timing_gain  (demod_config_a[2*16 +: 16]),
    .cfg_agc_target   (demod_config_a[3*16 +: 16]),
    .symbol_valid     (symbol_valid_a),
    .symbol           (symbol_a),
    .symbol_phase     (symbol_phase_a),
    .snr_code         (snr_code_a),
    .carrier_lock     (carrier_lock_a),
    .timing_lock      (timing_lock_a),
    .status_snr       (status_snr_a),
    .status_frequency (status_frequency_a),
    .status_agc_gain  (status_agc_gain_a)
  );

  demodulator u_demod_b (
    .clk              (clk_core),
    .rst_n            (rst_core_dp_n),
    .test_mode        (test_mode),
    .sample_valid     (fifo_valid_b),
    .sample           (fifo_sample_b),
    .sample_pop       (fifo_pop_b),
    .cfg_control      (demod_config_b[0*16 +: 16]),
    .cfg_carrier_gain (demod_config_b[1*16 +: 16]),
    .cfg_timing_gain  (demod_config_b[2*16 +: 16]),
    .cfg_agc_target   (demod_config_b[3*16 +: 16]),
    .symbol_valid     (symbol_valid_b),
    .symbol           (symbol_b),
    .symbol_phase     (symbol_phase_b),
    .snr_code         (snr_code_b),
    .carrier_lock     (carrier_lock_b),
    .timing_lock      (timing_lock_b),
    .status_snr       (status_snr_b),
    .status_frequency (status_frequency_b),
    .status_agc_gain  (status_agc_gain_b)
  );

  // frame synchronization
  logic [2*16-1:0] frame_config;
  logic [14:0]     cfg_frame_length;
  logic [15:0]     cfg_sync;

  logic            sync_valid_a, sync_valid_b;
  symbol_t         sync_symbol_a, sync_symbol_b;
  logic [3:0]      sync_snr_code_a, sync_snr_code_b;
  logic [7:0]      sync_phase_a, sync_phase_b;
  logic [14:0]     sync_position_a, sync_position_b;
  logic            sync_start_seen_a, sync_start_seen_b;
  logic            frame_lock_a, frame_lock_b;
  logic [1:0]      rotation_a, rotation_b;
  logic            confirmed_a, confirmed_b;
  logic [15:0]     uw_misses_a, uw_misses_b;

  assign cfg_frame_length = frame_config[14:0];
  assign cfg_sync         = frame_config[16 +: 16];

  frame_sync u_frame_sync_a (
    .clk                  (clk_core),
    .rst_n                (rst_core_dp_n),
    .symbol_valid         (symbol_valid_a),
    .symbol               (symbol_a),
    .snr_code             (snr_code_a),
    .symbol_phase         (symbol_phase_a),
    .demod_lock           (carrier_lock_a & timing_lock_a),
    .cfg_frame_length     (cfg_frame_length),
    .cfg_sync             (cfg_sync),
    .out_valid            (sync_valid_a),
    .out_symbol           (sync_symbol_a),
    .out_snr_code         (sync_snr_code_a),
    .out_symbol_phase     (sync_phase_a),
    .out_frame_position   (sync_position_a),
    .out_frame_start_seen (sync_start_seen_a),
    .frame_lock           (frame_lock_a),
    .rotation             (rotation_a),
    .confirmed            (confirmed_a),
    .status_uw_misses     (uw_misses_a)
  );

  frame_sync u_frame_sync_b (
    .clk                  (clk_core),
    .rst_n                (rst_core_dp_n),
    .symbol_valid         (symbol_valid_b),
    .symbol               (symbol_b),
    .snr_code             (snr_code_b),
    .symbol_phase         (symbol_phase_b),
    .demod_lock           (carrier_lock_b & timing_lock_b),
    .cfg_frame_length     (cfg_frame_length),
    .cfg_sync             (cfg_sync),
    .out_valid            (sync_valid_b),
    .out_symbol           (sync_symbol_b),
    .out_snr_code         (sync_snr_code_b),
    .out_symbol_phase     (sync_phase_b),
    .out_frame_position   (sync_position_b),
    .out_frame_start_seen (sync_start_seen_b),
    .frame_lock           (frame_lock_b),
    .rotation             (rotation_b),
    .confirmed            (confirmed_b),
    .status_uw_misses     (uw_misses_b)
  );

  // deskew buffer
  bist_request_t bist, sram_bist;
  logic [7:0]    deskew_bist_fail;
  logic [1:0]    viterbi_bist_fail;

  // Hold the SRAMs' self-test enable low in test mode. The macros' timing views leave A_BIST_EN untimed,
  // and in scan shift and capture its scan register would switch it just after a clock edge.
  always_comb begin
    sram_bist        = bist;
    sram_bist.enable = bist.enable & ~test_mode;
  end

  logic          pair_valid;
  symbol_t       pair_a_symbol, pair_b_symbol;
  logic [3:0]    pair_a_snr_code, pair_b_snr_code;
  logic          pair_data_start;
  logic          pair_is_data;
  logic [15:0]   status_skew, status_deskew;

  deskew u_deskew (
    .clk                (clk_core),
    .rst_n              (rst_core_dp_n),
    .cfg_frame_length   (cfg_frame_length),
    .a_valid            (sync_valid_a),
    .a_symbol           (sync_symbol_a),
    .a_snr_code         (sync_snr_code_a),
    .a_symbol_phase     (sync_phase_a),
    .a_frame_position   (sync_position_a),
    .a_frame_start_seen (sync_start_seen_a),
    .a_frame_lock       (frame_lock_a),
    .b_valid            (sync_valid_b),
    .b_symbol           (sync_symbol_b),
    .b_snr_code         (sync_snr_code_b),
    .b_symbol_phase     (sync_phase_b),
    .b_frame_position   (sync_position_b),
    .b_frame_start_seen (sync_start_seen_b),
    .b_frame_lock       (frame_lock_b),
    .pair_valid         (pair_valid),
    .pair_a_symbol      (pair_a_symbol),
    .pair_b_symbol      (pair_b_symbol),
    .pair_a_snr_code    (pair_a_snr_code),
    .pair_b_snr_code    (pair_b_snr_code),
    .pair_data_start    (pair_data_start),
    .pair_is_data       (pair_is_data),
    .status_skew        (status_skew),
    .status_deskew      (status_deskew),
    .bist_rst_n         (rst_core_reg_n),
    .bist               (sram_bist),
    .bist_fail          (deskew_bist_fail)
  );

  // combiner and decoder
  logic [15:0]       combiner_config;
  logic              step_valid;
  logic signed [3:0] step_soft0, step_soft1;
  logic              step_erase0, step_erase1;
  logic              step_frame_start;
  logic              bit_valid, bit_data, bit_frame_start;
  logic [15:0]       status_decoder;

  combiner u_combiner (
    .clk              (clk_core),
    .rst_n            (rst_core_dp_n),
    .cfg_combiner     (combiner_config),
    .pair_valid       (pair_valid),
    .pair_a_symbol    (pair_a_symbol),
    .pair_b_symbol    (pair_b_symbol),
    .pair_a_snr_code  (pair_a_snr_code),
    .pair_b_snr_code  (pair_b_snr_code),
    .pair_data_start  (pair_data_start),
    .step_valid       (step_valid),
    .step_soft0       (step_soft0),
    .step_soft1       (step_soft1),
    .step_erase0      (step_erase0),
    .step_erase1      (step_erase1),
    .step_frame_start (step_frame_start)
  );

  viterbi #(
    .ACS_UNITS (ACS_UNITS)
  ) u_viterbi (
    .clk              (clk_core),
    .rst_n            (rst_core_dp_n),
    .test_mode        (test_mode),
    .step_valid       (step_valid),
    .step_soft0       (step_soft0),
    .step_soft1       (step_soft1),
    .step_erase0      (step_erase0),
    .step_erase1      (step_erase1),
    .step_frame_start (step_frame_start),
    .bit_valid        (bit_valid),
    .bit_data         (bit_data),
    .bit_frame_start  (bit_frame_start),
    .status_decoder   (status_decoder),
    .bist_rst_n       (rst_core_reg_n),
    .bist             (sram_bist),
    .bist_fail        (viterbi_bist_fail)
  );

  // output port
  logic [15:0] out_config;
  logic [3:0]  out_data_functional;
  logic        out_overflow;
  logic [15:0] status_bytes;

  out_port u_out_port (
    .clk             (clk_core),
    .rst_n           (rst_core_dp_n),
    .rst_reg_n       (rst_core_reg_n),
    .clk_out_div     (clk_out_div),
    .cfg_enable      (out_config[0]),
    .stream_lock     (frame_lock_a | frame_lock_b),
    .bit_valid       (bit_valid),
    .bit_data        (bit_data),
    .bit_frame_start (bit_frame_start),
    .out_data        (out_data_functional),
    .out_valid       (out_valid),
    .out_sof         (out_sof),
    .out_lock        (out_lock),
    .overflow        (out_overflow),
    .status_bytes    (status_bytes)
  );

  assign out_clk = clk_out_div;

  // carry the scan chain outputs on out_data in test mode
  scan_out_mux u_scan_out_mux (
    .test_mode       (test_mode),
    .functional_data (out_data_functional),
    .data            (out_data)
  );

  // memory self-test
  logic [15:0] bist_control_strobe;
  logic [15:0] bist_control_data;
  logic        bist_done, bist_pass;
  logic [9:0]  bist_fail;

  mbist u_mbist (
    .clk       (clk_core),
    .rst_n     (rst_core_reg_n),
    .start     (bist_control_strobe[0] & bist_control_data[0]),
    .busy      (bist_busy),
    .done      (bist_done),
    .pass      (bist_pass),
    .fail      (bist_fail),
    .bist      (bist),
    .sram_fail ({viterbi_bist_fail, deskew_bist_fail})
  );

  // interrupt events
  logic       frame_lock_a_seen, frame_lock_b_seen;
  logic       bist_done_seen, fifo_overflow_seen, out_overflow_seen;
  logic [4:0] irq_event;

  always_ff @(posedge clk_core or negedge rst_core_reg_n)
    if (!rst_core_reg_n) begin
      frame_lock_a_seen  <= 1'b0;
      frame_lock_b_seen  <= 1'b0;
      bist_done_seen     <= 1'b0;
      fifo_overflow_seen <= 1'b0;
      out_overflow_seen  <= 1'b0;
    end else begin
      frame_lock_a_seen  <= frame_lock_a;
      frame_lock_b_seen  <= frame_lock_b;
      bist_done_seen     <= bist_done;
      fifo_overflow_seen <= fifo_overflow_a | fifo_overflow_b;
      out_overflow_seen  <= out_overflow;
    end

  assign irq_event = {
    out_overflow & ~out_overflow_seen,
    (fifo_overflow_a | fifo_overflow_b) & ~fifo_overflow_seen,
    bist_done & ~bist_done_seen,
    frame_lock_b ^ frame_lock_b_seen,
    frame_lock_a ^ frame_lock_a_seen
  };

  // register ring: node 0 in ring_if, then east to west along band C and back
  ring_packet_t chain_0_to_5, chain_5_to_4, chain_4_to_1, chain_1_to_2;
  ring_packet_t chain_2_to_3, chain_3_to_6, chain_6_to_0;

  ring_if u_ring_if (
    .clk_ring         (clk_ring),
    .rst_ring_n       (rst_ring_n),
    .ring_cs          (ring_cs),
    .ring_di          (ring_di),
    .ring_do          (ring_do),
    .ring_irq         (ring_irq),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_reg_n),
    .chain_out        (chain_0_to_5),
    .chain_in         (chain_6_to_0),
    .dp_reset_request (dp_reset_request),
    .fe_reset_request (fe_reset_request),
    .cfg_adc_twos     (cfg_adc_twos),
    .cfg_invert_a     (cfg_invert_a),
    .cfg_invert_b     (cfg_invert_b),
    .status           ({out_lock, fe_in_reset, dp_in_reset, bist_busy,
                        carrier_lock_b, carrier_lock_a, frame_lock_b, frame_lock_a}),
    .fifo_overflow    ({fifo_overflow_b, fifo_overflow_a}),
    .irq_event        (irq_event)
  );

  reg_node #(
    .NODE_ID      (3'd5),
    .CONFIGS      (1),
    .CONFIG_RESET (OUT_CONFIG_DEFAULT),
    .CONFIG_MASK  (16'h0001),
    .STATUSES     (2)
  ) u_node_5_out_port (
    .clk          (clk_core),
    .rst_n        (rst_core_reg_n),
    .chain_in     (chain_0_to_5),
    .chain_out    (chain_5_to_4),
    .config_value (out_config),
    .status_value ({status_bytes, {15'd0, out_overflow}}),
    .write_lock   ('0),
    .write_strobe (),
    .write_data   (),
    .read_strobe  ()
  );

  reg_node #(
    .NODE_ID      (3'd4),
    .CONFIGS      (1),
    .CONFIG_RESET (COMBINER_DEFAULT),
    .CONFIG_MASK  (16'h000F),
    .STATUSES     (1)
  ) u_node_4_decoder (
    .clk          (clk_core),
    .rst_n        (rst_core_reg_n),
    .chain_in     (chain_5_to_4),
    .chain_out    (chain_4_to_1),
    .config_value (combiner_config),
    .status_value (status_decoder),
    .write_lock   ('0),
    .write_strobe (),
    .write_data   (),
    .read_strobe  ()
  );

  reg_node #(
    .NODE_ID      (3'd1),
    .CONFIGS      (4),
    .CONFIG_RESET (DEMOD_RESET),
    .CONFIG_MASK  (DEMOD_MASK),
    .STATUSES     (4)
  ) u_node_1_demod_a (
    .clk          (clk_core),
    .rst_n        (rst_core_reg_n),
    .chain_in     (chain_4_to_1),
    .chain_out    (chain_1_to_2),
    .config_value (demod_config_a),
    .status_value ({status_agc_gain_a, status_frequency_a, status_snr_a,
                    {14'd0, timing_lock_a, carrier_lock_a}}),
    .write_lock   ('0),
    .write_strobe (),
    .write_data   (),
    .read_strobe  ()
  );

  reg_node #(
    .NODE_ID      (3'd2),
    .CONFIGS      (4),
    .CONFIG_RESET (DEMOD_RESET),
    .CONFIG_MASK  (DEMOD_MASK),
    .STATUSES     (4)
  ) u_node_2_demod_b (
    .clk          (clk_core),
    .rst_n        (rst_core_reg_n),
    .chain_in     (chain_1_to_2),
    .chain_out    (chain_2_to_3),
    .config_value (demod_config_b),
    .status_value ({status_agc_gain_b, status_frequency_b, status_snr_b,
                    {14'd0, timing_lock_b, carrier_lock_b}}),
    .write_lock   ('0),
    .write_strobe (),
    .write_data   (),
    .read_strobe  ()
  );

  reg_node #(
    .NODE_ID      (3'd3),
    .CONFIGS      (2),
    .CONFIG_RESET (FRAME_RESET),
    .CONFIG_MASK  (FRAME_MASK),
    .STATUSES     (5)
  ) u_node_3_frame (
    .clk          (clk_core),
    .rst_n        (rst_core_reg_n),
    .chain_in     (chain_2_to_3),
    .chain_out    (chain_3_to_6),
    .config_value (frame_config),
    .status_value ({uw_misses_b, uw_misses_a, status_deskew, status_skew,
                    {8'd0, confirmed_b, confirmed_a, rotation_b, rotation_a, frame_lock_b, frame_lock_a}}),
    .write_lock   ('0),
    .write_strobe (),
    .write_data   (),
    .read_strobe  ()
  );

  reg_node #(
    .NODE_ID      (3'd6),
    .CONFIGS      (1),
    .CONFIG_RESET (BIST_CONTROL_DEFAULT),
    .CONFIG_MASK  (16'h0001),
    .STATUSES     (2)
  ) u_node_6_bist (
    .clk          (clk_core),
    .rst_n        (rst_core_reg_n),
    .chain_in     (chain_3_to_6),
    .chain_out    (chain_6_to_0),
    .config_value (),
    .status_value ({{6'd0, bist_fail}, {13'd0, bist_pass, bist_done, bist_busy}}),
    .write_lock   ('0),
    .write_strobe (bist_control_strobe),
    .write_data   (bist_control_data),
    .read_strobe  ()
  );

endmodule
