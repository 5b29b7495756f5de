// Register ring host
module srx_ring_host (
  input  logic ring_clk,
  output logic ring_cs,
  output logic ring_di,
  input  logic ring_do,
  input  logic ring_irq
);
  timeunit 1ns;
  timeprecision 1ps;
  import srx_tb_pkg::*;

  bit  check_do;
  bit  read_window;
  real ready_ns;
  real last_edge_ns;
  logic do_captured;
  int  frames;

  initial begin
    ring_cs = 1'b0;
    ring_di = 1'b0;
    ready_ns = -1.0;
  end

  // Take ring_do in mid-cycle, as the next rising edge captures it, and check it outside read data
  always @(negedge ring_clk) begin
    do_captured = ring_do;
    if (check_do && !read_window && ring_do !== 1'b0)
      bench_fail($sformatf("ring: ring_do is %b outside read data", ring_do));
  end

  // Drive one frame of count bits and return the read data
  task automatic transfer(input bit write, input logic [6:0] address, input logic [15:0] value,
                          output logic [15:0] read_data, input int count = 32);
    logic [31:0] word;

    word = {write, address, 8'h00, value};
    read_data = '0;
    if ($realtime != ready_ns)
      @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.2);
    ring_cs = 1'b1;

    for (int edge_count = 1; edge_count <= count; edge_count++) begin
      ring_di = word[32 - edge_count];
      read_window = !write && edge_count >= 17;
      @(posedge ring_clk);
      if (!write && edge_count >= 17)
        read_data[32 - edge_count] = do_captured;
      last_edge_ns = $realtime;
      #(RING_PERIOD_NS * 0.2);
    end

    // A read cut short may still show the bit launched at its last edge.
    ring_cs = 1'b0;
    ring_di = 1'b0;
    read_window = !write && count >= 16 && count < 32;
    frames++;
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.2);
    read_window = 1'b0;
    @(posedge ring_clk);
    ready_ns = $realtime;
  endtask

  // Write a register
  task automatic write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    transfer(1'b1, address, value, unused);
  endtask

  // Read a register
  task automatic read(input logic [6:0] address, output logic [15:0] value);
    transfer(1'b0, address, 16'h0000, value);
  endtask

  // Wait for ring_irq to reach a level within a number of ring_clk cycles
  task automatic wait_irq(input bit level, input int cycles, output bit reached);
    reached = 1'b0;
    for (int n = 0; n <= cycles; n++) begin
      if (ring_irq === level) begin
        reached = 1'b1;
        break;
      end
      @(posedge ring_clk);
      #(RING_PERIOD_NS * 0.45);
    end
  endtask

endmodule
