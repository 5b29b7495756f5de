// Memory BIST unit test
`timescale 1ns / 1ps

module tb_mbist;
  import srx_pkg::*;

  localparam real CORE_PERIOD = 8.4688;
  localparam int RUN_CYCLES = 5123;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          start = 1'b0;
  logic          busy, done, pass;
  logic [9:0]    fail;
  bist_request_t bist;
  logic [63:0]   read_data [10];
  logic [9:0]    sram_fail;

  mbist u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (busy),
    .done      (done),
    .pass      (pass),
    .fail      (fail),
    .bist      (bist),
    .sram_fail (sram_fail)
  );

  // the ten SRAMs with their functional ports idle
  for (genvar m = 0; m < DESKEW_SRAMS; m++) begin : g_deskew
    sram_512x64 u_sram (
      .clk        (clk),
      .enable     (1'b0),
      .write      (1'b0),
      .address    ('0),
      .write_data ('0),
      .read_data  (read_data[m]),
      .bist_rst_n (rst_n),
      .bist       (bist),
      .bist_fail  (sram_fail[m])
    );
  end

  for (genvar m = 0; m < TRACEBACK_SRAMS; m++) begin : g_traceback
    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (1'b0),
      .write      (1'b0),
      .address    ('0),
      .write_data ('0),
      .read_data  (read_data[DESKEW_SRAMS + m]),
      .bist_rst_n (rst_n),
      .bist       (bist),
      .bist_fail  (sram_fail[DESKEW_SRAMS + m])
    );
  end

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  int errors = 0;
  int reads = 0;
  int writes = 0;

  task automatic fail_check(string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    errors++;
  endtask

  // count the operations of a run
  always @(posedge clk)
    if (bist.enable && bist.memory_enable) begin
      if (bist.write_enable) writes++;
      if (bist.read_enable) reads++;
      if (bist.write_enable == bist.read_enable) fail_check("read and write in one cycle");
    end

  task automatic run(input logic [9:0] expected_fail, input string name);
    int cycles;
    reads = 0;
    writes = 0;
    cycles = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (!busy) fail_check("not busy after start");
    if (fail !== '0) fail_check($sformatf("%s: fail 0x%03h in the cycle after start", name, fail));
    while (busy) begin
      @(negedge clk);
      cycles++;
      if (cycles == 100) begin
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        cycles++;
      end
    end
    if (!done) fail_check("done not set");
    if (fail !== expected_fail) fail_check($sformatf("%s: fail 0x%03h, expected 0x%03h", name, fail, expected_fail));
    if (pass !== (expected_fail == '0)) fail_check($sformatf("%s: pass %0b", name, pass));
    if (reads != 5 * 512 || writes != 5 * 512) fail_check($sformatf("%s: %0d reads, %0d writes", name, reads, writes));
    if (cycles != RUN_CYCLES) fail_check($sformatf("%s: %0d cycles, expected %0d", name, cycles, RUN_CYCLES));
    $display("%s: %0d cycles, %0d reads, %0d writes, fail 0x%03h, pass %0b, errors %0d",
             name, cycles, reads, writes, fail, pass, errors);
  endtask

  initial begin
    $display("mbist: start");
    #(4 * CORE_PERIOD);
    rst_n = 1'b1;
    #(4 * CORE_PERIOD);
    if (busy || done || pass || fail != '0) fail_check("outputs after reset");

    run(10'h000, "good memories");

    // stuck-at-1 bit in deskew SRAM 3, stuck-at-0 bit in traceback SRAM 1
    force g_deskew[3].u_sram.read_data[17] = 1'b1;
    run(10'h008, "SRAM 3 bit 17 stuck at 1");
    release g_deskew[3].u_sram.read_data[17];

    force g_traceback[1].u_sram.read_data[63] = 1'b0;
    run(10'h200, "SRAM 9 bit 63 stuck at 0");
    release g_traceback[1].u_sram.read_data[63];

    // stuck-at-1 bit at the macro pins of traceback SRAM 0, then a reset clears the flag
    force g_traceback[0].u_sram.u_macro.A_DOUT[40] = 1'b1;
    run(10'h100, "SRAM 8 macro bit 40 stuck at 1");
    release g_traceback[0].u_sram.u_macro.A_DOUT[40];
    repeat (20) @(negedge clk);
    if (fail !== 10'h100) fail_check($sformatf("fail 0x%03h 20 cycles after the run", fail));
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (done || pass || fail !== '0) fail_check($sformatf("fail 0x%03h after a reset", fail));
    $display("reset after a failing run: fail 0x%03h, errors %0d", fail, errors);

    // an upset in the upper half of a deskew SRAM, after the first up element has passed it
    fork
      run(10'h040, "SRAM 6 word 300 bit 5 upset");
      begin
        wait (u_dut.element == 3'd1 && u_dut.address == 9'd400);
        g_deskew[6].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][5] = 1'b0;
      end
    join

    run(10'h000, "good memories again");

    $display("mbist: errors %0d", errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

endmodule
