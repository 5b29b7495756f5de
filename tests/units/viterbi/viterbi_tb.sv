// Viterbi decoder unit testbench
`timescale 1ns / 1ps

module viterbi_tb;
  import srx_pkg::*;

  parameter int ACS_UNITS = 16;
  parameter int MIN_SPACING = 8;
  parameter int MAX_SPACING = 20;
  parameter bit EXPECT_STALL = 1'b0;

  localparam int MAX_STEPS = 65536;
  localparam int DRAIN_CYCLES = 20000;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              step_valid = 1'b0;
  logic signed [3:0] step_soft0 = '0;
  logic signed [3:0] step_soft1 = '0;
  logic              step_erase0 = 1'b0;
  logic              step_erase1 = 1'b0;
  logic              step_frame_start = 1'b0;
  logic              bit_valid;
  logic              bit_data;
  logic              bit_frame_start;
  logic [15:0]       status_decoder;
  logic              bist_rst_n = 1'b0;
  bist_request_t     bist;
  logic [1:0]        bist_fail;

  logic [15:0] step_memory [MAX_STEPS + 1];
  logic [31:0] expected_memory [MAX_STEPS + 1];
  string       steps_path;
  string       expected_path;
  string       transmitted_path;
  logic [15:0] transmitted_memory [MAX_STEPS + 1];
  int          transmitted_total;
  int          transmitted_first [MAX_STEPS / 384 + 1];
  int          transmitted_frames;
  int          transmitted_frame;
  int          transmitted_place;
  int          transmitted_errors;
  bit          check_transmitted;
  int          step_total;
  int          expected_total;
  int          received;
  int          mismatches;
  int          frame_starts;
  int          stall_cycles;
  int          steps_sent;
  int          seed;
  longint      cycle;
  longint      step_cycle [MAX_STEPS + 1];
  longint      latency_least;
  longint      latency_most;
  longint      latency;

  always #4.2344 clk = ~clk;

  initial bist = '0;

  // keep the decoder's own depth unless the run sets one
`ifdef TRACEBACK_DEPTH
  viterbi #(
    .ACS_UNITS(ACS_UNITS),
    .TRACEBACK_DEPTH(`TRACEBACK_DEPTH)
  ) u_dut (
`else
  viterbi #(
    .ACS_UNITS(ACS_UNITS)
  ) u_dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .step_valid(step_valid),
    .step_soft0(step_soft0),
    .step_soft1(step_soft1),
    .step_erase0(step_erase0),
    .step_erase1(step_erase1),
    .step_frame_start(step_frame_start),
    .bit_valid(bit_valid),
    .bit_data(bit_data),
    .bit_frame_start(bit_frame_start),
    .status_decoder(status_decoder),
    .bist_rst_n(bist_rst_n),
    .bist(bist),
    .bist_fail(bist_fail)
  );

  // compare every decoded bit with the model
  always @(posedge clk) begin
    cycle++;
    if (rst_n && step_valid) begin
      step_cycle[steps_sent + 1] = cycle;
      steps_sent++;
    end
    if (rst_n && bit_valid && received < expected_total) begin
      latency = cycle - step_cycle[expected_memory[received + 1][31:2] + 1];
      latency_least = (latency < latency_least) ? latency : latency_least;
      latency_most = (latency > latency_most) ? latency : latency_most;
    end
    if (rst_n && bit_valid) begin
      if (received >= expected_total) begin
        if (received == expected_total) begin
          $display("viterbi_tb: unexpected bits from bit %0d on, after the last expected one", received);
        end
        mismatches++;
      end else if ({bit_frame_start, bit_data} !== expected_memory[received + 1][1:0]) begin
        if (mismatches < 10) begin
          $display("viterbi_tb: bit %0d is %0b frame %0b, model %0b frame %0b", received, bit_data,
                   bit_frame_start, expected_memory[received + 1][0], expected_memory[received + 1][1]);
        end
        mismatches++;
      end
      if (bit_frame_start) begin
        frame_starts++;
      end
      received++;
      if (received % 256 == 0) begin
        $display("viterbi_tb: %0d of %0d bits checked, %0d mismatches", received, expected_total, mismatches);
      end
    end
    if (rst_n && u_dut.stall && u_dut.head_valid) begin
      stall_cycles++;
    end
  end

  // compare every decoded bit with the transmitted bit at its place in its frame
  always @(posedge clk) begin
    if (rst_n && bit_valid && check_transmitted) begin
      if (bit_frame_start) begin
        transmitted_frame++;
        transmitted_place = transmitted_first[transmitted_frame];
      end else begin
        transmitted_place++;
      end
      if (transmitted_frame < 0 || transmitted_frame >= transmitted_frames
          || transmitted_place >= transmitted_first[transmitted_frame + 1]) begin
        if (transmitted_errors < 10) begin
          $display("viterbi_tb: bit %0d after frame start %0d lies outside the frame",
                   transmitted_place - transmitted_first[transmitted_frame < 0 ? 0 : transmitted_frame],
                   transmitted_frame);
        end
        transmitted_errors++;
      end else if (bit_data !== transmitted_memory[transmitted_place + 1][0]) begin
        if (transmitted_errors < 10) begin
          $display("viterbi_tb: bit %0d of frame %0d is %0b, transmitted %0b", transmitted_place
                   - transmitted_first[transmitted_frame], transmitted_frame, bit_data,
                   transmitted_memory[transmitted_place + 1][0]);
        end
        transmitted_errors++;
      end
    end
  end

  task automatic bist_access(input logic write, input logic read, input logic [8:0] address,
                             input logic background, input logic clear);
    bist <= '{enable: 1'b1, memory_enable: write || read, write_enable: write, read_enable: read,
              address: address, background: background, clear: clear};
    @(posedge clk);
  endtask

  // let the last read reach the fail bits, then compare them
  task automatic bist_expect(input logic [1:0] expected, input string what);
    repeat (4) bist_access(1'b0, 1'b0, '0, 1'b0, 1'b0);
    if (bist_fail !== expected) begin
      $display("viterbi_tb: self-test %s: bist_fail %b, expected %b", what, bist_fail, expected);
      mismatches++;
    end
  endtask

  // drive the steps with random spacing
  initial begin
    if (!$value$plusargs("steps=%s", steps_path)) begin
      $fatal(1, "viterbi_tb: +steps=FILE missing");
    end
    if (!$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "viterbi_tb: +expected=FILE missing");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh(steps_path, step_memory);
    $readmemh(expected_path, expected_memory);
    step_total = int'(step_memory[0]);
    expected_total = int'(expected_memory[0]);

    // find the frames of the transmitted bits
    check_transmitted = $value$plusargs("transmitted=%s", transmitted_path);
    transmitted_frames = 0;
    transmitted_frame = -1;
    transmitted_place = 0;
    transmitted_errors = 0;
    if (check_transmitted) begin
      $readmemh(transmitted_path, transmitted_memory);
      transmitted_total = int'(transmitted_memory[0]);
      for (int index = 0; index < transmitted_total; index++) begin
        if (transmitted_memory[index + 1][1]) begin
          transmitted_first[transmitted_frames] = index;
          transmitted_frames++;
        end
      end
      transmitted_first[transmitted_frames] = transmitted_total;
    end
    received = 0;
    mismatches = 0;
    frame_starts = 0;
    stall_cycles = 0;
    steps_sent = 0;
    cycle = 0;
    latency_least = 64'd1 << 40;
    latency_most = 0;
    $display("viterbi_tb: ACS_UNITS %0d, depth %0d, %0d steps, %0d expected bits, spacing %0d to %0d",
             ACS_UNITS, u_dut.TRACEBACK_DEPTH, step_total, expected_total, MIN_SPACING, MAX_SPACING);
    if (check_transmitted) begin
      $display("viterbi_tb: %0d frames of transmitted bits", transmitted_frames);
    end

    // Assert the reset at an edge of its own, because the registers on closed clock gates take
    // their reset values only from a falling rst_n.
    @(posedge clk);
    rst_n <= 1'b0;

    // check the self-test port while the decoder is in reset
    // An alias of the upper half would overwrite word 5 and fail the first read.
    repeat (2) @(posedge clk);
    bist_rst_n <= 1'b1;
    bist_access(1'b1, 1'b0, 9'h005, 1'b1, 1'b0);
    bist_access(1'b1, 1'b0, 9'h105, 1'b0, 1'b0);
    bist_access(1'b0, 1'b1, 9'h005, 1'b1, 1'b0);
    bist_access(1'b0, 1'b1, 9'h105, 1'b0, 1'b0);
    bist_expect(2'b00, "read of the written background");
    force u_dut.memory[1].u_sram.u_macro.A_DOUT[33] = 1'b0;
    bist_access(1'b0, 1'b1, 9'h005, 1'b1, 1'b0);
    bist_expect(2'b10, "stuck bit in SRAM 1");
    release u_dut.memory[1].u_sram.u_macro.A_DOUT[33];
    bist_access(1'b0, 1'b1, 9'h005, 1'b0, 1'b0);
    bist_expect(2'b11, "read against the other background");
    bist_access(1'b0, 1'b0, '0, 1'b0, 1'b1);
    bist_expect(2'b00, "clear");
    $display("viterbi_tb: self-test port checked");
    bist <= '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Drive the steps on the falling edge. The decoder's input register runs on a gate that
    // step_valid opens, and a change at the rising edge could reach that gate in the same edge.
    for (int index = 1; index <= step_total; index++) begin
      int spacing;
      spacing = MIN_SPACING + int'($urandom(seed + index) % (MAX_SPACING - MIN_SPACING + 1));
      if ((index / 700) % 2 == 1) begin
        spacing = MIN_SPACING;
      end
      @(negedge clk);
      {step_frame_start, step_erase1, step_erase0, step_soft1, step_soft0} = step_memory[index][10:0];
      step_valid = 1'b1;
      @(negedge clk);
      step_valid = 1'b0;
      {step_frame_start, step_erase1, step_erase0, step_soft1, step_soft0} = 'x;
      repeat (spacing - 2) @(negedge clk);
      if (index % 512 == 0) begin
        $display("viterbi_tb: %0d of %0d steps sent", index, step_total);
      end
    end

    for (int cycle = 0; cycle < DRAIN_CYCLES; cycle++) begin
      @(posedge clk);
    end

    if (received != expected_total) begin
      $display("viterbi_tb: %0d bits received, model gives %0d", received, expected_total);
      mismatches++;
    end
    if (status_decoder != 16'(step_total)) begin
      $display("viterbi_tb: status_decoder %0d, %0d steps sent", status_decoder, step_total);
      mismatches++;
    end
    if (check_transmitted && transmitted_frame + 1 != transmitted_frames) begin
      $display("viterbi_tb: %0d frame starts sent, %0d frames transmitted", transmitted_frame + 1,
               transmitted_frames);
      mismatches++;
    end
    if (check_transmitted) begin
      $display("viterbi_tb: %0d sent bits differ from the transmitted ones", transmitted_errors);
      mismatches += transmitted_errors;
    end
    if (EXPECT_STALL && stall_cycles == 0) begin
      $display("viterbi_tb: the trellis never stalled");
      mismatches++;
    end
    $display("viterbi_tb: %0d bits, %0d frame starts, %0d stall cycles", received, frame_starts, stall_cycles);
    $display("viterbi_tb: step to bit latency %0d to %0d cycles", latency_least, latency_most);
    if (mismatches == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d mismatches", mismatches);
      $fatal(1, "viterbi_tb failed");
    end
  end

endmodule
