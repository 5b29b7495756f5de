// Decoder with the read-data gate of traceback SRAM 0 bypassed
module srx_chip (core_clk, enable, d, q);
 input core_clk;
 input enable;
 input d;
 output q;
 wire clk_root;
 wire clk_acs;
 wire clk_read_0;
 wire clk_read_1;
 wire tie;

 sg13g2_buf_8 clk_root_buffer (.A(core_clk), .X(clk_root));
 sg13g2_tiehi tie_cell (.L_HI(tie));
 sg13g2_slgcp_1 \u_core.u_viterbi.u_acs_gate.u_gate  (.GATE(enable), .SCE(tie), .CLK(clk_root), .GCLK(clk_acs));
 sg13g2_slgcp_1 \u_core.u_viterbi.memory[0].u_sram.u_read_gate.u_gate  (.GATE(enable), .SCE(tie), .CLK(clk_root), .GCLK(clk_read_0));
 sg13g2_slgcp_1 \u_core.u_viterbi.memory[1].u_sram.u_read_gate.u_gate  (.GATE(enable), .SCE(tie), .CLK(clk_root), .GCLK(clk_read_1));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.u_acs_array.metric[0][0]$_DFF_PN0_  (.CLK(clk_acs), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.u_acs_array.metric[0][1]$_DFF_PN0_  (.CLK(clk_acs), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.memory[1].u_sram.read_data[0]$_DFF_P_  (.CLK(clk_read_1), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.memory[1].u_sram.read_data[1]$_DFF_P_  (.CLK(clk_read_1), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.memory[0].u_sram.read_data[0]$_DFF_P_  (.CLK(clk_root), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.memory[0].u_sram.read_data[1]$_DFF_P_  (.CLK(clk_root), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.memory[0].u_sram.read_data[2]$_DFF_P_  (.CLK(clk_root), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.memory[0].u_sram.read_data[3]$_DFF_P_  (.CLK(clk_root), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.u_branch_metric.input_valid$_DFF_PN0_  (.CLK(clk_root), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.u_branch_metric.input_soft0[0]$_DFFE_PN0P_  (.CLK(clk_root), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.u_branch_metric.input_frame_start$_DFFE_PN0P_  (.CLK(clk_root), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.u_branch_metric.count[0]$_DFF_PN0_  (.CLK(clk_root), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.break_input$_DFFE_PN0P_  (.CLK(clk_root), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.break_input_valid$_DFF_PN0_  (.CLK(clk_root), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.write_pending$_DFF_PN0_  (.CLK(clk_root), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.u_traceback.bit_valid$_DFF_PN0_  (.CLK(clk_root), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.u_traceback.bit_frame_start$_DFF_PN0_  (.CLK(clk_root), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.memory[0].u_sram.check_due[0]$_DFF_PN0_  (.CLK(clk_root), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.memory[0].u_sram.check_background[0]$_DFF_PN0_  (.CLK(clk_root), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
 sg13g2_sdfrbpq_1 \u_core.u_viterbi.memory[0].u_sram.bist_fail$_DFF_PN0_  (.CLK(clk_root), .D(d), .RESET_B(tie), .SCD(d), .SCE(tie), .Q(q));
endmodule
