// Clock and reset unit test
`timescale 1ns / 1ps

module tb_clock_reset;
  import srx_pkg::*;

  localparam real CORE_PERIOD = 8.4688;
  localparam real ADC_PERIOD  = 16.9377;
  localparam real RING_PERIOD = 100.0;

  logic core_clk = 1'b0, adc_clk = 1'b0, ring_clk = 1'b0;
  logic rst_n = 1'b0, test_mode = 1'b0;
  logic dp_reset_request = 1'b0, fe_reset_request = 1'b0, bist_busy = 1'b0;
  logic clk_core, clk_adc, clk_ring, clk_out_div;
  logic rst_core_reg_n, rst_core_dp_n, rst_adc_fe_n, rst_ring_n;
  logic dp_in_reset, fe_in_reset;
  bit   adc_running = 1'b1;

  clock_reset u_dut (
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

  // a sample FIFO wired as in the core, for its cross-domain reset synchronizers
  logic    fifo_valid, fifo_overflow;
  sample_t fifo_data;

  sample_fifo u_fifo (
    .test_mode   (test_mode),
    .wr_clk      (clk_adc),
    .wr_rst_n    (rst_adc_fe_n),
    .wr_valid    (1'b0),
    .wr_data     ('0),
    .rd_clk      (clk_core),
    .rd_rst_n    (rst_core_dp_n),
    .rd_pop      (1'b0),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_data),
    .rd_overflow (fifo_overflow)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  always begin
    #(ADC_PERIOD / 2.0);
    if (adc_running) adc_clk = ~adc_clk;
  end

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    errors++;
  endtask

  function automatic logic [5:0] resets();
    return {u_fifo.wr_side_rst_n, u_fifo.rd_side_rst_n, rst_ring_n, rst_adc_fe_n, rst_core_dp_n, rst_core_reg_n};
  endfunction

  // count edges of a clock until a reset is released
  task automatic edges_to_release(ref logic clock, ref logic reset, input string name, input int expected);
    int edges;
    edges = 0;
    while (reset !== 1'b1 && edges < 100) begin
      @(posedge clock);
      #0.01;
      edges++;
    end
    if (edges != expected) fail($sformatf("%s released after %0d edges, expected %0d", name, edges, expected));
    else $display("  %s released after %0d edges of its clock", name, edges);
  endtask

  // divider: period and duty in core cycles, rising edges on core edges
  task automatic check_divider(input string name);
    realtime rise, fall, next_rise;
    @(posedge clk_out_div) rise = $realtime;
    @(negedge clk_out_div) fall = $realtime;
    @(posedge clk_out_div) next_rise = $realtime;
    if (next_rise - rise < 8 * CORE_PERIOD - 0.05 || next_rise - rise > 8 * CORE_PERIOD + 0.05)
      fail($sformatf("%s: out_div period %0.4f ns", name, next_rise - rise));
    if (fall - rise < 4 * CORE_PERIOD - 0.05 || fall - rise > 4 * CORE_PERIOD + 0.05)
      fail($sformatf("%s: out_div high for %0.4f ns", name, fall - rise));
    $display("  %s: out_div period %0.4f ns, high %0.4f ns", name, next_rise - rise, fall - rise);
  endtask

  initial begin
    $display("clock_reset: start");

    // power-up reset of the minimum length
    #(400.0);
    if (resets() !== '0) fail($sformatf("resets 0b%06b during rst_n", resets()));
    rst_n = 1'b1;
    fork
      edges_to_release(clk_core, rst_core_reg_n, "rst_core_reg_n", 2);
      edges_to_release(clk_core, rst_core_dp_n, "rst_core_dp_n", 2);
      edges_to_release(clk_adc, rst_adc_fe_n, "rst_adc_fe_n", 2);
      edges_to_release(clk_ring, rst_ring_n, "rst_ring_n", 2);
    join
    #(10 * ADC_PERIOD);
    if (resets() !== '1) fail($sformatf("resets 0b%06b after release", resets()));
    if (dp_in_reset || fe_in_reset) fail("reset views after release");
    check_divider("functional");
    $display("power-up reset: errors %0d", errors);

    // every reset and synchronizer asserts at once, wherever the clocks are
    for (int n = 0; n < 20; n++) begin
      #(3.1 * n + 7.7);
      rst_n = 1'b0;
      #0.01;
      if (resets() !== '0) fail($sformatf("resets 0b%06b right after rst_n fell", resets()));
      if (u_dut.divider_count !== '0 || u_fifo.u_wr_side_reset.u_sync.sync_first !== 1'b0
          || u_fifo.u_rd_side_reset.u_sync.sync_first !== 1'b0)
        fail("synchronizer or divider not cleared");
      #(400.0);
      rst_n = 1'b1;
      #(6 * RING_PERIOD);
      if (resets() !== '1) fail($sformatf("resets 0b%06b after a 400 ns rst_n", resets()));
    end
    $display("asynchronous assertion at 20 phases: errors %0d", errors);

    // datapath soft reset and self-test
    @(posedge clk_core);
    dp_reset_request <= 1'b1;
    #0.01;
    @(posedge clk_core) #0.01;
    if (rst_core_dp_n || !rst_core_reg_n || !rst_adc_fe_n || !rst_ring_n) fail("DP_RESET reached other resets");
    if (u_fifo.wr_side_rst_n || u_fifo.rd_side_rst_n) fail("DP_RESET did not clear both FIFO sides");
    repeat (3) @(posedge clk_core);
    #0.01;
    if (!dp_in_reset) fail("DP_IN_RESET not seen");
    dp_reset_request <= 1'b0;
    edges_to_release(clk_core, rst_core_dp_n, "rst_core_dp_n after DP_RESET", 2);
    edges_to_release(clk_adc, u_fifo.wr_side_rst_n, "FIFO write side after DP_RESET", 2);

    bist_busy <= 1'b1;
    @(posedge clk_core) #0.01;
    if (rst_core_dp_n) fail("self-test did not reset the datapath");
    bist_busy <= 1'b0;
    edges_to_release(clk_core, rst_core_dp_n, "rst_core_dp_n after self-test", 2);
    $display("datapath reset: errors %0d", errors);

    // front-end soft reset
    @(posedge clk_core);
    fe_reset_request <= 1'b1;
    @(posedge clk_core) #0.01;
    if (rst_adc_fe_n || !rst_core_dp_n) fail("FE_RESET did not reach only the front end");
    if (u_fifo.rd_side_rst_n) fail("FE_RESET did not clear the FIFO read side");
    repeat (4) @(posedge clk_core);
    #0.01;
    if (!fe_in_reset) fail("FE_IN_RESET not seen");
    fe_reset_request <= 1'b0;
    @(posedge clk_core);
    edges_to_release(clk_adc, rst_adc_fe_n, "rst_adc_fe_n after FE_RESET", 2);
    edges_to_release(clk_core, u_fifo.rd_side_rst_n, "FIFO read side after FE_RESET", 2);
    $display("front-end reset: errors %0d", errors);

    // stopped adc_clk holds the front end and the FIFO read side in reset
    adc_running = 1'b0;
    rst_n = 1'b0;
    #(400.0);
    rst_n = 1'b1;
    #(10 * RING_PERIOD);
    if (rst_adc_fe_n || u_fifo.rd_side_rst_n || !rst_core_dp_n || !rst_ring_n) fail("resets with adc_clk stopped");
    if (fifo_valid) fail("FIFO offers a word with its write side in reset");
    adc_running = 1'b1;
    edges_to_release(clk_adc, rst_adc_fe_n, "rst_adc_fe_n once adc_clk starts", 2);
    $display("stopped adc_clk: errors %0d", errors);

    // test mode: core_clk everywhere, raw rst_n, no soft resets
    test_mode = 1'b1;
    #1;
    if (clk_adc !== core_clk || clk_ring !== core_clk || clk_out_div !== core_clk) fail("test clocks");
    repeat (50) begin
      #(0.37 * CORE_PERIOD);
      if (clk_adc !== core_clk || clk_ring !== core_clk || clk_out_div !== core_clk) fail("test clocks differ");
    end
    dp_reset_request = 1'b1;
    fe_reset_request = 1'b1;
    bist_busy = 1'b1;
    #1;
    if (resets() !== '1) fail($sformatf("soft resets active in test mode: 0b%06b", resets()));
    rst_n = 1'b0;
    #0.01;
    if (resets() !== '0) fail("rst_n does not reset in test mode");
    #(2 * CORE_PERIOD);
    rst_n = 1'b1;
    #0.01;
    if (resets() !== '1) fail("synchronizers not bypassed in test mode");
    dp_reset_request = 1'b0;
    fe_reset_request = 1'b0;
    bist_busy = 1'b0;
    test_mode = 1'b0;
    #(10 * RING_PERIOD);
    check_divider("after test mode");
    $display("test mode: errors %0d", errors);

    $display("clock_reset: errors %0d", errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

endmodule
