// Register ring interface unit test
`timescale 1ns / 1ps

module tb_ring_if;
  import srx_pkg::*;

  localparam real RING_PERIOD = 100.0;
  localparam real CORE_PERIOD = 8.4688;

  logic clk_ring = 1'b0, clk_core = 1'b0;
  logic rst_ring_n = 1'b0, rst_core_n = 1'b0;
  logic ring_cs = 1'b0, ring_di = 1'b0;
  logic ring_do, ring_irq;

  ring_packet_t chain_out, chain_middle, chain_in;
  logic         dp_reset_request, fe_reset_request;
  logic         cfg_adc_twos, cfg_invert_a, cfg_invert_b;
  logic [7:0]   status = 8'hA5;
  logic [1:0]   fifo_overflow = 2'b10;
  logic [4:0]   irq_event = '0;
  logic [31:0]  test_config;

  ring_if u_dut (
    .clk_ring         (clk_ring),
    .rst_ring_n       (rst_ring_n),
    .ring_cs          (ring_cs),
    .ring_di          (ring_di),
    .ring_do          (ring_do),
    .ring_irq         (ring_irq),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .chain_out        (chain_out),
    .chain_in         (chain_in),
    .dp_reset_request (dp_reset_request),
    .fe_reset_request (fe_reset_request),
    .cfg_adc_twos     (cfg_adc_twos),
    .cfg_invert_a     (cfg_invert_a),
    .cfg_invert_b     (cfg_invert_b),
    .status           (status),
    .fifo_overflow    (fifo_overflow),
    .irq_event        (irq_event)
  );

  // two more nodes on the chain, as in the core
  reg_node #(
    .NODE_ID      (3'd3),
    .CONFIGS      (2),
    .CONFIG_RESET (32'h140C_6000),
    .STATUSES     (1)
  ) u_node_3 (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .chain_in     (chain_out),
    .chain_out    (chain_middle),
    .config_value (test_config),
    .status_value (16'hBEEF),
    .write_lock   ('0),
    .write_strobe (),
    .write_data   (),
    .read_strobe  ()
  );

  reg_node #(
    .NODE_ID      (3'd6),
    .CONFIGS      (1),
    .CONFIG_RESET (16'h0000),
    .STATUSES     (2)
  ) u_node_6 (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .chain_in     (chain_middle),
    .chain_out    (chain_in),
    .config_value (),
    .status_value (32'h0123_0004),
    .write_lock   ('0),
    .write_strobe (),
    .write_data   (),
    .read_strobe  ()
  );

  always #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  int errors = 0;
  int frames = 0;
  bit in_read_window = 1'b0;

  task automatic fail(string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    errors++;
  endtask

  // ring_do stays 0 outside the read-data bits
  always @(negedge clk_ring)
    if (!in_read_window && ring_do !== 1'b0) fail("ring_do high outside read data");

  // host frame, driven after falling edges and sampled before rising edges
  task automatic frame(input bit write, input logic [6:0] address, input logic [15:0] data,
                       output logic [15:0] read_value, input int length = 32, input int gap = 2);
    logic [31:0] word;
    word = {write, address, 8'h5A, data};
    read_value = '0;
    for (int k = 0; k < length; k++) begin
      @(negedge clk_ring);
      in_read_window = k >= 16 && k < 32 && !write;
      if (k >= 16) read_value[31 - k] = ring_do;
      ring_cs = 1'b1;
      ring_di = word[31 - k];
    end
    @(negedge clk_ring);
    in_read_window = 1'b0;
    ring_cs = 1'b0;
    ring_di = 1'b0;
    repeat (gap - 1) @(negedge clk_ring);
    frames++;
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    frame(1'b1, address, data, unused);
  endtask

  task automatic check_register(input logic [6:0] address, input logic [15:0] expected, input string name);
    logic [15:0] value;
    frame(1'b0, address, 16'hFFFF, value);
    if (value !== expected) fail($sformatf("%s at 0x%02h reads 0x%04h, expected 0x%04h", name, address, value, expected));
  endtask

  task automatic core_event(input int index);
    @(posedge clk_core);
    irq_event <= 5'(1) << index;
    @(posedge clk_core);
    irq_event <= '0;
  endtask

  // ring_irq must follow within four ring_clk cycles
  task automatic expect_irq(input logic level, input string why);
    int waited;
    waited = 0;
    while (ring_irq !== level && waited < 4) begin
      @(posedge clk_ring);
      #1;
      waited++;
    end
    if (ring_irq !== level) fail($sformatf("ring_irq not %0b within four ring cycles after %s", level, why));
    else $display("  ring_irq %0b after %0d ring cycles (%s)", level, waited, why);
  endtask

  initial begin
    logic [15:0] value;
    logic [15:0] shadow [8];
    logic [6:0]  address;
    logic [15:0] data;

    $display("ring_if: start");
    #(3 * RING_PERIOD);
    rst_core_n = 1'b1;
    #(2 * RING_PERIOD + 3.0);
    rst_ring_n = 1'b1;
    repeat (4) @(negedge clk_ring);

    // identification and status
    check_register(7'h03, 16'h5352, "CHIP_ID");
    check_register(7'h04, 16'h0100, "VERSION");
    check_register(7'h05, 16'h00A5, "STATUS");
    check_register(7'h07, 16'h0002, "FE_STATUS");
    check_register(7'h00, 16'h0000, "CTRL after reset");
    check_register(7'h30, 16'h6000, "node 3 index 0 default");
    check_register(7'h31, 16'h140C, "node 3 index 1 default");
    check_register(7'h32, 16'hBEEF, "node 3 status");
    check_register(7'h62, 16'h0123, "node 6 status");
    $display("identification and defaults: %0d frames, errors %0d", frames, errors);

    // writes and read-back, back to back
    write_register(7'h01, 16'h003F);
    check_register(7'h01, 16'h003F, "IRQ_ENABLE");
    write_register(7'h30, 16'h1234);
    check_register(7'h30, 16'h1234, "node 3 index 0");
    write_register(7'h31, 16'hABCD);
    write_register(7'h30, 16'h4321);
    check_register(7'h31, 16'hABCD, "node 3 index 1");
    check_register(7'h30, 16'h4321, "node 3 index 0 rewritten");
    if (test_config !== 32'hABCD_4321) fail("node 3 configuration outputs");
    $display("writes and reads: %0d frames, errors %0d", frames, errors);

    // soft resets
    write_register(7'h00, 16'h0003);
    if (!dp_reset_request || !fe_reset_request) fail("CTRL bits not driven");
    check_register(7'h00, 16'h0003, "CTRL");

    // FE_CONFIG only while FE_RESET is set
    write_register(7'h02, 16'h0005);
    check_register(7'h02, 16'h0005, "FE_CONFIG in front-end reset");
    if ({cfg_invert_b, cfg_invert_a, cfg_adc_twos} !== 3'b101) fail("FE_CONFIG outputs");
    write_register(7'h00, 16'h0000);
    if (ring_irq !== 1'b0) fail("ring_irq before any event");
    write_register(7'h02, 16'h0002);
    expect_irq(1'b1, "a locked FE_CONFIG write");
    check_register(7'h02, 16'h0005, "FE_CONFIG after a locked write");
    check_register(7'h06, 16'h0020, "IRQ_STATUS CONFIG_ERROR");
    write_register(7'h06, 16'h0020);
    expect_irq(1'b0, "clearing CONFIG_ERROR");
    check_register(7'h06, 16'h0000, "IRQ_STATUS cleared");
    $display("FE_CONFIG lock and CONFIG_ERROR: %0d frames, errors %0d", frames, errors);

    // unit events, enables and write-one-to-clear
    for (int index = 0; index < 5; index++) begin
      core_event(index);
      expect_irq(1'b1, $sformatf("event %0d", index));
      check_register(7'h06, 16'(1) << index, "IRQ_STATUS event");
      write_register(7'h06, 16'(1) << index);
      expect_irq(1'b0, $sformatf("clearing event %0d", index));
    end
    write_register(7'h01, 16'h0001);
    core_event(3);
    repeat (6) @(posedge clk_ring);
    if (ring_irq !== 1'b0) fail("ring_irq for a disabled event");
    check_register(7'h06, 16'h0008, "IRQ_STATUS of a disabled event");
    write_register(7'h01, 16'h0008);
    expect_irq(1'b1, "enabling a pending event");
    write_register(7'h06, 16'h0001);
    check_register(7'h06, 16'h0008, "IRQ_STATUS after clearing another bit");
    write_register(7'h06, 16'h0008);
    expect_irq(1'b0, "clearing the pending event");
    $display("interrupts: %0d frames, errors %0d", frames, errors);

    // unmapped addresses
    check_register(7'h08, 16'h0000, "node 0 index 8");
    check_register(7'h35, 16'h0000, "node 3 index 5");
    check_register(7'h70, 16'h0000, "node 7");
    check_register(7'h1F, 16'h0000, "absent node 1");
    write_register(7'h33, 16'hFFFF);
    write_register(7'h72, 16'hFFFF);
    write_register(7'h03, 16'h0000);
    check_register(7'h03, 16'h5352, "CHIP_ID after a write");
    check_register(7'h30, 16'h4321, "node 3 after unmapped writes");
    check_register(7'h31, 16'hABCD, "node 3 after unmapped writes");
    $display("unmapped addresses: %0d frames, errors %0d", frames, errors);

    // frames cut short
    for (int length = 1; length < 32; length += 3) begin
      frame(1'b1, 7'h30, 16'hDEAD, value, length);
      check_register(7'h30, 16'h4321, $sformatf("node 3 after a write cut at %0d bits", length));
    end
    frame(1'b1, 7'h30, 16'hDEAD, value, 31);
    frame(1'b0, 7'h30, 16'h0000, value, 20);
    check_register(7'h30, 16'h4321, "node 3 after a write cut at 31 bits");
    $display("frames cut short: %0d frames, errors %0d", frames, errors);

    // random traffic against a register shadow
    shadow[0] = 16'h4321;
    shadow[1] = 16'hABCD;
    for (int n = 0; n < 200; n++) begin
      address = {6'b011000, 1'($urandom_range(1))};
      if ($urandom_range(1)) begin
        data = 16'($urandom);
        frame(1'b1, address, data, value, 32, 2 + $urandom_range(3));
        shadow[address[0]] = data;
      end else begin
        frame(1'b0, address, 16'($urandom), value, 32, 2 + $urandom_range(3));
        if (value !== shadow[address[0]]) fail($sformatf("random read 0x%02h: 0x%04h, expected 0x%04h", address, value, shadow[address[0]]));
      end
    end
    $display("random traffic: %0d frames, errors %0d", frames, errors);

    // frames ignored while the core side is in reset
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (3) @(negedge clk_ring);
    check_register(7'h03, 16'h0000, "CHIP_ID with the core in reset");
    write_register(7'h30, 16'h7777);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_ring);
    check_register(7'h30, 16'h6000, "node 3 after core reset and an ignored write");
    check_register(7'h03, 16'h5352, "CHIP_ID after core reset");
    $display("core reset: %0d frames, errors %0d", frames, errors);

    $display("ring_if: %0d frames, errors %0d", frames, errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

endmodule
