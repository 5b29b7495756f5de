// Memory self-test over the ring on the netlist
`timescale 1ns / 1ps

module tb_gate_bist;

  gate_harness chip ();

  localparam logic [6:0] IRQ_ENABLE = 7'h01;
  localparam logic [6:0] CHIP_ID = 7'h03;
  localparam logic [6:0] IRQ_STATUS = 7'h06;
  localparam logic [6:0] BIST_CONTROL = 7'h60;
  localparam logic [6:0] BIST_STATUS = 7'h61;
  localparam logic [6:0] BIST_FAIL = 7'h62;
  localparam logic [15:0] BIST_DONE_IRQ = 16'h0004;
  localparam int STUCK_BIT = 17;

  int errors = 0;

  task automatic fail_check(string message);
    $display("ERROR at %0.0f ns: %s", $realtime, message);
    errors++;
  endtask

  // stuck-at-1 read bit at the pins of one SRAM macro
  task automatic force_stuck(input int sram);
    case (sram)
      0: force chip.dut.\u_core.u_deskew.g_stream[0].g_bank[0].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      1: force chip.dut.\u_core.u_deskew.g_stream[0].g_bank[1].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      2: force chip.dut.\u_core.u_deskew.g_stream[0].g_bank[2].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      3: force chip.dut.\u_core.u_deskew.g_stream[0].g_bank[3].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      4: force chip.dut.\u_core.u_deskew.g_stream[1].g_bank[0].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      5: force chip.dut.\u_core.u_deskew.g_stream[1].g_bank[1].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      6: force chip.dut.\u_core.u_deskew.g_stream[1].g_bank[2].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      7: force chip.dut.\u_core.u_deskew.g_stream[1].g_bank[3].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      8: force chip.dut.\u_core.u_viterbi.memory[0].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      9: force chip.dut.\u_core.u_viterbi.memory[1].u_sram.u_macro .A_DOUT[STUCK_BIT] = 1'b1;
      default: fail_check($sformatf("no SRAM %0d", sram));
    endcase
    $display("bist: SRAM %0d read bit %0d forced to 1", sram, STUCK_BIT);
  endtask

  initial begin
    int stuck;
    int polls;
    real started;
    logic [15:0] value;

    chip.random_samples = 1'b0;
    if ($value$plusargs("stuck_sram=%d", stuck)) force_stuck(stuck);

    // reset and reach the chip
    $display("bist: reset");
    #50.0;
    chip.chip_reset(400.0);
    repeat (4) @(negedge chip.ring_clk);
    chip.ring_read(CHIP_ID, value);
    $display("bist: CHIP_ID 0x%04h", value);
    if (value !== 16'h5352) fail_check($sformatf("CHIP_ID 0x%04h", value));
    if (chip.ring_irq !== 1'b0) fail_check($sformatf("ring_irq %b after reset", chip.ring_irq));

    // start a run with the done interrupt enabled
    chip.ring_write(IRQ_ENABLE, BIST_DONE_IRQ);
    chip.ring_write(BIST_CONTROL, 16'h0001);
    started = $realtime;
    $display("bist: started at %0.0f ns", started);

    // poll until done
    polls = 0;
    do begin
      chip.ring_read(BIST_STATUS, value);
      polls++;
      if (polls % 20 == 0) $display("bist: %0.0f ns, BIST_STATUS 0x%04h", $realtime, value);
    end while (value[1] !== 1'b1 && polls < 400);
    $display("bist: BIST_STATUS 0x%04h after %0d polls, %0.1f us", value, polls, ($realtime - started) / 1000.0);
    if (value[2:0] !== 3'b110) fail_check($sformatf("BIST_STATUS 0x%04h, expected done and pass", value));

    chip.ring_read(BIST_FAIL, value);
    $display("bist: BIST_FAIL 0x%03h", value[9:0]);
    if (value !== 16'h0000) fail_check($sformatf("BIST_FAIL 0x%04h", value));

    // interrupt, and its clear
    repeat (4) @(negedge chip.ring_clk);
    $display("bist: ring_irq %b", chip.ring_irq);
    if (chip.ring_irq !== 1'b1) fail_check($sformatf("ring_irq %b after BIST_DONE", chip.ring_irq));
    chip.ring_read(IRQ_STATUS, value);
    if (value[2] !== 1'b1) fail_check($sformatf("IRQ_STATUS 0x%04h", value));
    chip.ring_write(IRQ_STATUS, BIST_DONE_IRQ);
    repeat (4) @(negedge chip.ring_clk);
    if (chip.ring_irq !== 1'b0) fail_check($sformatf("ring_irq %b after the clear", chip.ring_irq));

    $display("bist: errors %0d", errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

endmodule
