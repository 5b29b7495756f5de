// Combiner unit testbench
`timescale 1ns / 1ps

module combiner_tb;
  import srx_pkg::*;

  parameter int MIN_SPACING = 24;
  parameter int MAX_SPACING = 40;

  localparam int MAX_PAIRS = 32768;
  localparam int MAX_STEPS = 3 * MAX_PAIRS / 2;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [15:0]       cfg_combiner = '0;
  logic              pair_valid = 1'b0;
  symbol_t           pair_a_symbol = '0;
  symbol_t           pair_b_symbol = '0;
  logic [3:0]        pair_a_snr_code = '0;
  logic [3:0]        pair_b_snr_code = '0;
  logic              pair_data_start = 1'b0;
  logic              step_valid;
  logic signed [3:0] step_soft0;
  logic signed [3:0] step_soft1;
  logic              step_erase0;
  logic              step_erase1;
  logic              step_frame_start;

  logic [39:0] pair_memory [MAX_PAIRS + 1];
  logic [15:0] step_memory [MAX_STEPS + 1];
  string       pairs_path;
  string       steps_path;
  int          pair_total;
  int          step_total;
  int          received;
  int          mismatches;
  int          seed;
  longint      cycle;
  longint      last_pair_cycle;
  longint      last_step_cycle;
  bit          first_step_due;

  always #4.2344 clk = ~clk;

  combiner u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_combiner(cfg_combiner),
    .pair_valid(pair_valid),
    .pair_a_symbol(pair_a_symbol),
    .pair_b_symbol(pair_b_symbol),
    .pair_a_snr_code(pair_a_snr_code),
    .pair_b_snr_code(pair_b_snr_code),
    .pair_data_start(pair_data_start),
    .step_valid(step_valid),
    .step_soft0(step_soft0),
    .step_soft1(step_soft1),
    .step_erase0(step_erase0),
    .step_erase1(step_erase1),
    .step_frame_start(step_frame_start)
  );

  // compare every step with the model and check the timing budgets
  always @(posedge clk) begin
    cycle++;
    if (rst_n && step_valid) begin
      if (received >= step_total) begin
        $display("combiner_tb: unexpected step %0d", received);
        mismatches++;
      end else if ({step_frame_start, step_erase1, step_erase0, step_soft1, step_soft0}
                   !== step_memory[received + 1][10:0]) begin
        if (mismatches < 10) begin
          $display("combiner_tb: step %0d is %03h, model %03h", received,
                   {step_frame_start, step_erase1, step_erase0, step_soft1, step_soft0},
                   step_memory[received + 1][10:0]);
        end
        mismatches++;
      end
      if (first_step_due) begin
        if (cycle - last_pair_cycle > 3) begin
          $display("combiner_tb: first step %0d cycles after pair_valid", cycle - last_pair_cycle);
          mismatches++;
        end
        first_step_due = 1'b0;
      end
      if (received > 0 && cycle - last_step_cycle < 8) begin
        $display("combiner_tb: steps %0d cycles apart", cycle - last_step_cycle);
        mismatches++;
      end
      last_step_cycle = cycle;
      received++;
      if (received % 5000 == 0) begin
        $display("combiner_tb: %0d of %0d steps checked, %0d mismatches", received, step_total, mismatches);
      end
    end
    if (rst_n && pair_valid) begin
      if (first_step_due) begin
        $display("combiner_tb: pair without a step");
        mismatches++;
      end
      last_pair_cycle = cycle;
      first_step_due = 1'b1;
    end
  end

  // drive the pairs, resetting between configurations
  initial begin
    if (!$value$plusargs("pairs=%s", pairs_path)) begin
      $fatal(1, "combiner_tb: +pairs=FILE missing");
    end
    if (!$value$plusargs("steps=%s", steps_path)) begin
      $fatal(1, "combiner_tb: +steps=FILE missing");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh(pairs_path, pair_memory);
    $readmemh(steps_path, step_memory);
    pair_total = int'(pair_memory[0]);
    step_total = int'(step_memory[0]);
    received = 0;
    mismatches = 0;
    cycle = 0;
    first_step_due = 1'b0;
    $display("combiner_tb: %0d pairs, %0d expected steps, spacing %0d to %0d", pair_total, step_total,
             MIN_SPACING, MAX_SPACING);

    for (int index = 1; index <= pair_total; index++) begin
      logic [3:0] config_value;
      int spacing;
      config_value = pair_memory[index][36:33];
      if (index == 1 || config_value != cfg_combiner[3:0]) begin
        repeat (16) @(posedge clk);
        rst_n = 1'b0;
        cfg_combiner = {12'd0, config_value};
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
        $display("combiner_tb: configuration %0h from pair %0d", config_value, index);
      end
      spacing = MIN_SPACING + int'($urandom(seed + index) % (MAX_SPACING - MIN_SPACING + 1));
      pair_data_start <= pair_memory[index][32];
      pair_b_snr_code <= pair_memory[index][31:28];
      pair_a_snr_code <= pair_memory[index][27:24];
      pair_b_symbol <= {pair_memory[index][17:12], pair_memory[index][23:18]};
      pair_a_symbol <= {pair_memory[index][5:0], pair_memory[index][11:6]};
      pair_valid <= 1'b1;
      @(posedge clk);
      pair_valid <= 1'b0;
      pair_a_symbol <= 'x;
      pair_b_symbol <= 'x;
      repeat (spacing - 1) @(posedge clk);
    end
    repeat (40) @(posedge clk);

    if (received != step_total) begin
      $display("combiner_tb: %0d steps received, model gives %0d", received, step_total);
      mismatches++;
    end
    if (mismatches == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d mismatches", mismatches);
      $fatal(1, "combiner_tb failed");
    end
  end

endmodule
