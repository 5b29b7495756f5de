// Sample FIFO unit test
`timescale 1ns / 1ps

module tb_sample_fifo;
  import srx_pkg::*;

  localparam real ADC_PERIOD  = 16.9377;
  localparam real CORE_PERIOD = 8.4688;

  logic    wr_clk = 1'b0, rd_clk = 1'b0;
  logic    wr_rst_n = 1'b0, rd_rst_n = 1'b0;
  logic    wr_valid = 1'b0;
  sample_t wr_data = '0;
  logic    rd_pop;
  logic    rd_valid;
  sample_t rd_data;
  logic    rd_overflow;

  real wr_half = ADC_PERIOD / 2.0;
  real rd_half = CORE_PERIOD / 2.0;
  bit  wr_running = 1'b1;

  int  write_gap = 9;
  int  pop_percent = 100;
  bit  expect_no_overflow = 1'b1;

  sample_fifo u_dut (
    .test_mode   (1'b0),
    .wr_clk      (wr_clk),
    .wr_rst_n    (wr_rst_n),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .rd_clk      (rd_clk),
    .rd_rst_n    (rd_rst_n),
    .rd_pop      (rd_pop),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_overflow (rd_overflow)
  );

  // clocks
  always begin
    #(wr_half);
    if (wr_running) wr_clk = ~wr_clk;
  end

  always begin
    #(rd_half);
    rd_clk = ~rd_clk;
  end

  // scoreboard of accepted words
  logic [11:0] queue [$];
  logic [11:0] next_sequence = '0;
  int          errors = 0;
  int          checked = 0;
  int          overflows = 0;
  int          most_held = 0;

  function automatic sample_t word_of(logic [11:0] number);
    return '{i: number, q: ~number};
  endfunction

  task automatic flush();
    queue.delete();
  endtask

  task automatic fail(string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    errors++;
  endtask

  // forget the contents the moment either side enters reset
  always @(negedge wr_rst_n or negedge rd_rst_n) flush();

  // write side traffic
  int write_count = 0;
  always @(posedge wr_clk) begin
    if (u_dut.wr_push && u_dut.wr_side_rst_n) begin
      queue.push_back(wr_data.i);
      if (queue.size() > 8) begin
        fail($sformatf("FIFO holds %0d words", queue.size()));
      end
      if (queue.size() > most_held) most_held = queue.size();
    end
    if (wr_valid && !u_dut.wr_push && u_dut.wr_side_rst_n) overflows++;
    write_count <= write_count + 1;
    if (write_count + 1 >= write_gap) begin
      write_count   <= 0;
      wr_valid      <= 1'b1;
      next_sequence <= next_sequence + 12'd1;
      wr_data       <= word_of(next_sequence + 12'd1);
    end else begin
      wr_valid      <= 1'b0;
    end
  end

  // read side traffic and checks
  logic pop_chance = 1'b0;

  always @(negedge rd_clk) pop_chance <= $urandom_range(99) < pop_percent;

  assign rd_pop = rd_valid && pop_chance;

  always @(posedge rd_clk) begin
    if (rd_valid && (!u_dut.rd_side_rst_n || !u_dut.wr_side_rst_n)) begin
      fail("word offered while a side is in reset");
    end
    if (rd_pop) begin
      if (queue.size() == 0) begin
        fail($sformatf("invented word %h", rd_data));
      end else begin
        logic [11:0] expected;
        expected = queue.pop_front();
        if (rd_data !== word_of(expected)) begin
          fail($sformatf("read %h, expected %h", rd_data, word_of(expected)));
        end
        checked++;
      end
    end
  end

  // resets released on their own clock, as clock_reset does
  task automatic release_resets();
    fork
      begin @(posedge wr_clk); #0.2 wr_rst_n = 1'b1; end
      begin @(posedge rd_clk); #0.2 rd_rst_n = 1'b1; end
    join
  endtask

  task automatic pulse_reset(bit write_side, real delay, int cycles);
    #(delay);
    if (write_side) begin
      wr_rst_n = 1'b0;
      repeat (cycles) @(posedge wr_clk);
      #0.2 wr_rst_n = 1'b1;
    end else begin
      rd_rst_n = 1'b0;
      repeat (cycles) @(posedge rd_clk);
      #0.2 rd_rst_n = 1'b1;
    end
  endtask

  task automatic run_for(real duration, string name);
    int checked_at_start;
    checked_at_start = checked;
    #(duration);
    $display("%s: %0d words checked, overflow %0b, errors %0d", name, checked - checked_at_start, rd_overflow, errors);
  endtask

  task automatic drain();
    pop_percent = 100;
    write_gap   = 1000000;
    #(40 * ADC_PERIOD);
    if (queue.size() != 0 || rd_valid) begin
      fail($sformatf("%0d words left after draining", queue.size()));
    end
  endtask

  // sweep a one-sided reset across a pointer update
  task automatic sweep(bit write_side, bit after_pop);
    real step;
    real span;
    int  resets;
    step   = 0.37;
    span   = ADC_PERIOD + 3.0 * CORE_PERIOD;
    resets = 0;
    for (real offset = 0.05; offset < span; offset += step) begin
      if (after_pop) begin
        do @(posedge rd_clk); while (!rd_pop);
      end else begin
        do @(posedge wr_clk); while (!u_dut.wr_push);
      end
      pulse_reset(write_side, offset, 1 + resets % 4);
      resets++;
      #($urandom_range(200) * 0.5);
    end
    $display("%0s reset swept over %0s updates: %0d resets, %0d words checked, errors %0d",
             write_side ? "write-side" : "read-side", after_pop ? "read pointer" : "write pointer",
             resets, checked, errors);
  endtask

  initial begin
    $display("sample_fifo: start");
    #(5 * ADC_PERIOD);
    release_resets();

    // nominal rates
    run_for(20000.0, "nominal rates");
    if (rd_overflow) fail("overflow at nominal rates");

    // ADC clock 200 ppm fast and slow
    wr_half = ADC_PERIOD * (1.0 - 200e-6) / 2.0;
    run_for(20000.0, "adc_clk 200 ppm fast");
    wr_half = ADC_PERIOD * (1.0 + 200e-6) / 2.0;
    run_for(20000.0, "adc_clk 200 ppm slow");
    if (rd_overflow) fail("overflow with 200 ppm offsets");

    // stopped write clock
    wr_running = 1'b0;
    run_for(3000.0, "adc_clk stopped");
    if (rd_valid) fail("words offered with the write clock stopped");
    wr_running = 1'b1;
    run_for(3000.0, "adc_clk restarted");

    // full FIFO: write every cycle, read slowly
    wr_half = ADC_PERIOD / 2.0;
    write_gap = 1;
    pop_percent = 10;
    run_for(20000.0, "writes every cycle, slow reads");
    if (!rd_overflow) fail("overflow not reported");
    if (most_held != 8) fail($sformatf("FIFO never full, at most %0d words", most_held));

    // one-sided resets in every phase of a pointer update, with the FIFO busy
    pop_percent = 60;
    write_gap = 2;
    sweep(1'b1, 1'b0);
    sweep(1'b0, 1'b0);
    sweep(1'b1, 1'b1);
    sweep(1'b0, 1'b1);
    if (rd_overflow) begin
      pulse_reset(1'b0, 1.0, 2);
      #(10 * ADC_PERIOD);
    end
    if (rd_overflow) fail("overflow survived a read-side reset");

    // faster write clock than read clock
    wr_half = CORE_PERIOD / 2.0;
    rd_half = ADC_PERIOD * 1.3 / 2.0;
    write_gap = 3;
    pop_percent = 100;
    sweep(1'b1, 1'b0);
    sweep(1'b0, 1'b1);

    drain();
    $display("sample_fifo: %0d words checked, %0d writes refused while full, errors %0d", checked, overflows, errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

endmodule
