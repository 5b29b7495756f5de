// Scan output multiplexers
module scan_out_mux (
  input  logic       test_mode,
  input  logic [3:0] functional_data,
  output logic [3:0] data
);

  logic [3:0] scan_out;

  // tie cells hold the scan outputs until the scan stitch connects each chain's last flop
  sg13g2_tielo u_scan_out_tie_0 (.L_LO (scan_out[0]));
  sg13g2_tielo u_scan_out_tie_1 (.L_LO (scan_out[1]));
  sg13g2_tielo u_scan_out_tie_2 (.L_LO (scan_out[2]));
  sg13g2_tielo u_scan_out_tie_3 (.L_LO (scan_out[3]));

  sg13g2_mux2_1 u_scan_out_mux_0 (.A0 (functional_data[0]), .A1 (scan_out[0]), .S (test_mode), .X (data[0]));
  sg13g2_mux2_1 u_scan_out_mux_1 (.A0 (functional_data[1]), .A1 (scan_out[1]), .S (test_mode), .X (data[1]));
  sg13g2_mux2_1 u_scan_out_mux_2 (.A0 (functional_data[2]), .A1 (scan_out[2]), .S (test_mode), .X (data[2]));
  sg13g2_mux2_1 u_scan_out_mux_3 (.A0 (functional_data[3]), .A1 (scan_out[3]), .S (test_mode), .X (data[3]));

endmodule
