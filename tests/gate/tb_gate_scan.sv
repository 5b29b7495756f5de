// Scan shift on the netlist
`timescale 1ns / 1ps

module tb_gate_scan;
  import scan_plan_pkg::*;

  localparam real SHIFT_PERIOD = 50.0;

  logic       core_clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic       ring_cs = 1'b0;
  logic       ring_di = 1'b0;
  logic [9:0] adc_a = '0;
  logic [9:0] adc_b = '0;
  wire        out_clk, out_lock, out_sof, out_valid, ring_do, ring_irq;
  wire  [3:0] out_data;

  srx_chip dut (.*);

  logic [MAX_LENGTH-1:0] chain_state [CHAINS];
  scan_state u_state (.state(chain_state));

  logic [15:0]           cycles [CYCLES];
  logic [MAX_LENGTH-1:0] expected_state [CHECKS * CHAINS];

  int out_errors = 0;
  int state_errors = 0;
  int compared = 0;
  int captured_unknown = 0;
  int check_index = 0;

  // compare every flop with its expected bit after a load
  task automatic check_state(input int check);
    int wrong;
    wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LENGTH[chain]; position++)
        if (chain_state[chain][position] !== expected_state[check * CHAINS + chain][position]) begin
          if (wrong < 5)
            $display("ERROR check '%s': chain %0d flop %0d is %b, expected %b", CHECK_NAME[check], chain,
                     position, chain_state[chain][position], expected_state[check * CHAINS + chain][position]);
          wrong++;
        end
    for (int index = 0; index < SOFT_RESETS; index++)
      if (check == 0 || CHECK_NAME[check] == "random, soft resets set")
        $display("scan: %s (chain %0d flop %0d) holds %b", SOFT_RESET_NAME[index], SOFT_RESET_CHAIN[index],
                 SOFT_RESET_POSITION[index], chain_state[SOFT_RESET_CHAIN[index]][SOFT_RESET_POSITION[index]]);
    $display("scan: check '%s' at %0.0f ns: %0d of %0d flops wrong", CHECK_NAME[check], $realtime, wrong,
             LENGTH[0] + LENGTH[1] + LENGTH[2] + LENGTH[3]);
    state_errors += wrong;
  endtask

  initial begin
    string folder;
    logic [3:0] flags, scan_in, expected, mask;

    if (!$value$plusargs("patterns=%s", folder)) folder = ".";
    $readmemh({folder, "/scan_cycles.mem"}, cycles);
    $readmemb({folder, "/scan_state.mem"}, expected_state);
    $display("scan: %0d chains of %0d, %0d, %0d and %0d flops, %0d shift cycles at %0.0f ns", CHAINS, LENGTH[0],
             LENGTH[1], LENGTH[2], LENGTH[3], CYCLES, SHIFT_PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      {flags, scan_in, expected, mask} = cycles[cycle];

      // compare the scan outputs and the chains before the next edge
      if (flags[1]) begin
        check_state(check_index);
        check_index++;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mask[chain]) begin
          compared++;
          if (out_data[chain] !== expected[chain]) begin
            if (out_errors < 10)
              $display("ERROR cycle %0d: out_data[%0d] is %b, expected %b", cycle, chain, out_data[chain],
                       expected[chain]);
            out_errors++;
          end
        end else if (cycle > CAPTURE_CYCLE && $isunknown(out_data[chain])) begin
          captured_unknown++;
        end
      end

      // drive the next shift or the capture
      adc_a[3:0] = scan_in;
      scan_en = flags[0];
      if (!flags[0]) $display("scan: capture cycle %0d at %0.0f ns", cycle, $realtime);
      #(SHIFT_PERIOD / 2.0) core_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0) core_clk = 1'b0;
      if (cycle % 2000 == 1999) $display("scan: %0d cycles, %0d out errors", cycle + 1, out_errors);
    end

    $display("scan: %0d scan-out bits compared (%0d planned), %0d wrong, %0d flop errors", compared, COMPARED_BITS,
             out_errors, state_errors);
    $display("scan: %0d unknown bits shifted out of the capture", captured_unknown);
    if (out_errors == 0 && state_errors == 0 && compared == COMPARED_BITS && check_index == CHECKS)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
