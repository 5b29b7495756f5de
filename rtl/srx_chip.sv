// Chip top with pad ring
module srx_chip #(
  parameter int ACS_UNITS = 8
) (
  input  logic [9:0] adc_a,
  input  logic [9:0] adc_b,
  input  logic       adc_clk,
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,

  output logic       out_clk,
  output logic [3:0] out_data,
  output logic       out_valid,
  output logic       out_sof,
  output logic       out_lock,

  input  logic       ring_clk,
  input  logic       ring_cs,
  input  logic       ring_di,
  output logic       ring_do,
  output logic       ring_irq
);

  logic [9:0] adc_a_core, adc_b_core;
  logic       adc_clk_core, core_clk_core, rst_n_core, test_mode_core;
  logic       ring_clk_core, ring_cs_core, ring_di_core;
  logic       out_clk_core, out_valid_core, out_sof_core, out_lock_core;
  logic [3:0] out_data_core;
  logic       ring_do_core, ring_irq_core;

  // the scan stitch connects scan_en, so keep its pad and net
  (* keep *) logic scan_en_core;

  // input pads
  sg13g2_IOPadIn u_pad_adc_a_9 (.pad (adc_a[9]), .p2c (adc_a_core[9]));
  sg13g2_IOPadIn u_pad_adc_a_8 (.pad (adc_a[8]), .p2c (adc_a_core[8]));
  sg13g2_IOPadIn u_pad_adc_a_7 (.pad (adc_a[7]), .p2c (adc_a_core[7]));
  sg13g2_IOPadIn u_pad_adc_a_6 (.pad (adc_a[6]), .p2c (adc_a_core[6]));
  sg13g2_IOPadIn u_pad_adc_a_5 (.pad (adc_a[5]), .p2c (adc_a_core[5]));
  sg13g2_IOPadIn u_pad_adc_a_4 (.pad (adc_a[4]), .p2c (adc_a_core[4]));
  sg13g2_IOPadIn u_pad_adc_a_3 (.pad (adc_a[3]), .p2c (adc_a_core[3]));
  sg13g2_IOPadIn u_pad_adc_a_2 (.pad (adc_a[2]), .p2c (adc_a_core[2]));
  sg13g2_IOPadIn u_pad_adc_a_1 (.pad (adc_a[1]), .p2c (adc_a_core[1]));
  sg13g2_IOPadIn u_pad_adc_a_0 (.pad (adc_a[0]), .p2c (adc_a_core[0]));
  sg13g2_IOPadIn u_pad_adc_b_9 (.pad (adc_b[9]), .p2c (adc_b_core[9]));
  sg13g2_IOPadIn u_pad_adc_b_8 (.pad (adc_b[8]), .p2c (adc_b_core[8]));
  sg13g2_IOPadIn u_pad_adc_b_7 (.pad (adc_b[7]), .p2c (adc_b_core[7]));
  sg13g2_IOPadIn u_pad_adc_b_6 (.pad (adc_b[6]), .p2c (adc_b_core[6]));
  sg13g2_IOPadIn u_pad_adc_b_5 (.pad (adc_b[5]), .p2c (adc_b_core[5]));
  sg13g2_IOPadIn u_pad_adc_b_4 (.pad (adc_b[4]), .p2c (adc_b_core[4]));
  sg13g2_IOPadIn u_pad_adc_b_3 (.pad (adc_b[3]), .p2c (adc_b_core[3]));
  sg13g2_IOPadIn u_pad_adc_b_2 (.pad (adc_b[2]), .p2c (adc_b_core[2]));
  sg13g2_IOPadIn u_pad_adc_b_1 (.pad (adc_b[1]), .p2c (adc_b_core[1]));
  sg13g2_IOPadIn u_pad_adc_b_0 (.pad (adc_b[0]), .p2c (adc_b_core[0]));
  sg13g2_IOPadIn u_pad_adc_clk (.pad (adc_clk), .p2c (adc_clk_core));
  sg13g2_IOPadIn u_pad_core_clk (.pad (core_clk), .p2c (core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad (rst_n), .p2c (rst_n_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad (scan_en), .p2c (scan_en_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad (test_mode), .p2c (test_mode_core));
  sg13g2_IOPadIn u_pad_ring_clk (.pad (ring_clk), .p2c (ring_clk_core));
  sg13g2_IOPadIn u_pad_ring_cs (.pad (ring_cs), .p2c (ring_cs_core));
  sg13g2_IOPadIn u_pad_ring_di (.pad (ring_di), .p2c (ring_di_core));

  // output pads
  sg13g2_IOPadOut16mA u_pad_out_clk (.pad (out_clk), .c2p (out_clk_core));
  sg13g2_IOPadOut16mA u_pad_out_data_3 (.pad (out_data[3]), .c2p (out_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_out_data_2 (.pad (out_data[2]), .c2p (out_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_out_data_1 (.pad (out_data[1]), .c2p (out_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_out_data_0 (.pad (out_data[0]), .c2p (out_data_core[0]));
  sg13g2_IOPadOut16mA u_pad_out_valid (.pad (out_valid), .c2p (out_valid_core));
  sg13g2_IOPadOut16mA u_pad_out_sof (.pad (out_sof), .c2p (out_sof_core));
  sg13g2_IOPadOut16mA u_pad_out_lock (.pad (out_lock), .c2p (out_lock_core));
  sg13g2_IOPadOut16mA u_pad_ring_do (.pad (ring_do), .c2p (ring_do_core));
  sg13g2_IOPadOut16mA u_pad_ring_irq (.pad (ring_irq), .c2p (ring_irq_core));

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  // core
  srx_core #(
    .ACS_UNITS (ACS_UNITS)
  ) u_core (
    .core_clk  (core_clk_core),
    .adc_clk   (adc_clk_core),
    .ring_clk  (ring_clk_core),
    .rst_n     (rst_n_core),
    .scan_en   (scan_en_core),
    .test_mode (test_mode_core),
    .adc_a     (adc_a_core),
    .adc_b     (adc_b_core),
    .out_clk   (out_clk_core),
    .out_data  (out_data_core),
    .out_valid (out_valid_core),
    .out_sof   (out_sof_core),
    .out_lock  (out_lock_core),
    .ring_cs   (ring_cs_core),
    .ring_di   (ring_di_core),
    .ring_do   (ring_do_core),
    .ring_irq  (ring_irq_core)
  );

endmodule
