// Reset from X on the netlist
`timescale 1ns / 1ps

module tb_gate_reset;

  gate_harness chip ();

  localparam real RESET_TIME = 400.0;
  localparam real RUN_TIME = 10000.0;

  bit   checking = 1'b0;
  int   unknown_events = 0;
  logic [9:0] unknown_seen = '0;

  // watch every output change once the reset has been applied
  always @(chip.out_clk or chip.out_valid or chip.out_sof or chip.out_lock or chip.ring_do or chip.ring_irq
           or chip.out_data)
    if (checking && chip.ports_unknown() != '0) begin
      if (unknown_events < 10)
        $display("ERROR at %0.1f ns: unknown outputs %b (out_clk out_valid out_sof out_lock ring_do ring_irq out_data)",
                 $realtime, chip.ports_unknown());
      unknown_events++;
      unknown_seen |= chip.ports_unknown();
    end

  initial begin
    bit no_reset;
    no_reset = $test$plusargs("no_reset");
    $display("reset: clocks running, test_mode = scan_en = 0%s", no_reset ? ", rst_n never asserted" : "");

    // reset, or none for the failure demonstration
    #50.0;
    if (!no_reset) begin
      $display("reset: rst_n low for %0.0f ns", RESET_TIME);
      chip.rst_n = 1'b0;
      #100.0;
      $display("reset: outputs %0s after 100 ns of reset", chip.ports_unknown() == '0 ? "known" : "unknown");
      #(RESET_TIME - 100.0);
      chip.rst_n = 1'b1;
    end else begin
      #(RESET_TIME);
    end
    $display("reset: rst_n high at %0.0f ns", $realtime);

    // every output must be known from the release on, and at every sample
    checking = 1'b1;
    if (chip.ports_unknown() != '0) begin
      $display("ERROR at %0.1f ns: unknown outputs %b at release", $realtime, chip.ports_unknown());
      unknown_events++;
      unknown_seen |= chip.ports_unknown();
    end
    for (int step = 1; step <= 5; step++) begin
      #(RUN_TIME / 5);
      $display("reset: %0.0f ns, out_clk %b out_valid %b out_sof %b out_lock %b out_data %h ring_do %b ring_irq %b",
               $realtime, chip.out_clk, chip.out_valid, chip.out_sof, chip.out_lock, chip.out_data, chip.ring_do,
               chip.ring_irq);
    end
    checking = 1'b0;

    for (int index = 0; index < 10; index++)
      if (unknown_seen[9 - index]) $display("reset: %s was unknown", chip.PORT_NAMES[index]);
    $display("reset: %0d unknown output events in %0.0f ns after release", unknown_events, RUN_TIME);
    if (unknown_events == 0) $display("PASS");
    else                     $display("FAIL");
    $finish;
  end

endmodule
