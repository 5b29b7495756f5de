// Register node unit test
`timescale 1ns / 1ps

module tb_reg_node;
  import srx_pkg::*;

  localparam real CORE_PERIOD = 8.4688;
  localparam logic [47:0] CONFIG_RESET = 48'h0003_0002_0001;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  ring_packet_t chain_in = '0;
  ring_packet_t chain_out;
  logic [47:0]  config_value;
  logic [31:0]  status_value = 32'hCAFE_F00D;
  logic [15:0]  write_lock = '0;
  logic [15:0]  write_strobe, write_data, read_strobe;

  reg_node #(
    .NODE_ID      (3'd5),
    .CONFIGS      (3),
    .CONFIG_RESET (CONFIG_RESET),
    .STATUSES     (2)
  ) u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_in     (chain_in),
    .chain_out    (chain_out),
    .config_value (config_value),
    .status_value (status_value),
    .write_lock   (write_lock),
    .write_strobe (write_strobe),
    .write_data   (write_data),
    .read_strobe  (read_strobe)
  );

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  int errors = 0;
  int packets = 0;

  task automatic fail(string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    errors++;
  endtask

  // send one packet and check what leaves the node a cycle later
  task automatic send(input logic write, input logic [6:0] address, input logic [15:0] data, input logic done,
                      input logic expect_done, input logic [15:0] expect_data,
                      input logic [15:0] expect_write_strobe, input logic [15:0] expect_read_strobe,
                      input string name);
    @(negedge clk);
    chain_in = '{valid: 1'b1, write: write, address: address, data: data, done: done};
    @(negedge clk);
    chain_in = '0;
    if (!chain_out.valid || chain_out.write !== write || chain_out.address !== address)
      fail($sformatf("%s: packet fields changed", name));
    if (chain_out.done !== expect_done) fail($sformatf("%s: done %0b", name, chain_out.done));
    if (chain_out.data !== expect_data) fail($sformatf("%s: data 0x%04h, expected 0x%04h", name, chain_out.data, expect_data));
    if (write_strobe !== expect_write_strobe) fail($sformatf("%s: write strobe 0x%04h", name, write_strobe));
    if (read_strobe !== expect_read_strobe) fail($sformatf("%s: read strobe 0x%04h", name, read_strobe));
    if (write_strobe != '0 && write_data !== data) fail($sformatf("%s: write data 0x%04h", name, write_data));
    @(negedge clk);
    if (chain_out.valid || write_strobe != '0 || read_strobe != '0) fail($sformatf("%s: packet or strobe longer than a cycle", name));
    packets++;
  endtask

  initial begin
    $display("reg_node: start");
    #(3 * CORE_PERIOD);
    rst_n = 1'b1;
    if (config_value !== CONFIG_RESET) fail("reset values");

    // reads of configuration and status registers
    send(1'b0, 7'h50, 16'h0000, 1'b0, 1'b1, 16'h0001, '0, 16'h0001, "read index 0");
    send(1'b0, 7'h52, 16'h1111, 1'b0, 1'b1, 16'h0003, '0, 16'h0004, "read index 2");
    send(1'b0, 7'h53, 16'h0000, 1'b0, 1'b1, 16'hF00D, '0, 16'h0008, "read status 0");
    send(1'b0, 7'h54, 16'h0000, 1'b0, 1'b1, 16'hCAFE, '0, 16'h0010, "read status 1");
    $display("reads: %0d packets, errors %0d", packets, errors);

    // writes
    send(1'b1, 7'h51, 16'hA5A5, 1'b0, 1'b1, 16'hA5A5, 16'h0002, '0, "write index 1");
    if (config_value !== 48'h0003_A5A5_0001) fail("index 1 not written");
    send(1'b0, 7'h51, 16'h0000, 1'b0, 1'b1, 16'hA5A5, '0, 16'h0002, "read back index 1");
    send(1'b1, 7'h54, 16'h0040, 1'b0, 1'b1, 16'h0040, 16'h0010, '0, "write to a status index");
    if (config_value !== 48'h0003_A5A5_0001) fail("status write changed a configuration register");
    $display("writes: %0d packets, errors %0d", packets, errors);

    // locked index: strobe only
    write_lock = 16'h0004;
    send(1'b1, 7'h52, 16'h7777, 1'b0, 1'b1, 16'h7777, 16'h0004, '0, "locked write");
    if (config_value[47:32] !== 16'h0003) fail("locked register written");
    write_lock = '0;
    send(1'b1, 7'h52, 16'h7777, 1'b0, 1'b1, 16'h7777, 16'h0004, '0, "unlocked write");
    if (config_value[47:32] !== 16'h7777) fail("unlocked register not written");
    $display("write lock: %0d packets, errors %0d", packets, errors);

    // packets for others, answered packets and unmapped indices pass unchanged
    send(1'b0, 7'h40, 16'h1234, 1'b0, 1'b0, 16'h1234, '0, '0, "other node read");
    send(1'b1, 7'h61, 16'h9999, 1'b0, 1'b0, 16'h9999, '0, '0, "other node write");
    send(1'b1, 7'h50, 16'h9999, 1'b1, 1'b1, 16'h9999, '0, '0, "answered write");
    send(1'b0, 7'h55, 16'h0000, 1'b0, 1'b0, 16'h0000, '0, '0, "unmapped read");
    send(1'b1, 7'h5F, 16'h5555, 1'b0, 1'b0, 16'h5555, '0, '0, "unmapped write");
    if (config_value !== 48'h7777_A5A5_0001) fail("configuration changed by a foreign packet");
    $display("pass-through: %0d packets, errors %0d", packets, errors);

    // reset restores the defaults
    rst_n = 1'b0;
    #(CORE_PERIOD);
    if (config_value !== CONFIG_RESET) fail("reset values after a second reset");
    rst_n = 1'b1;

    $display("reg_node: %0d packets, errors %0d", packets, errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

endmodule
