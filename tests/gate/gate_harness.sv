// Chip harness for the functional gate-level checks
`timescale 1ns / 1ps

module gate_harness;

  localparam real CORE_PERIOD = 8.4688;
  localparam real ADC_PERIOD = 16.9377;
  localparam real RING_PERIOD = 100.0;

  logic       core_clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic       ring_cs = 1'b0;
  logic       ring_di = 1'b0;
  logic [9:0] adc_a = '0;
  logic [9:0] adc_b = '0;
  wire        out_clk, out_lock, out_sof, out_valid, ring_do, ring_irq;
  wire  [3:0] out_data;

  srx_chip dut (.*);

  // clocks with unrelated phases
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end
  initial begin
    #5.9;
    forever #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
  end
  initial begin
    #17.0;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // tuner samples: random words unless told to hold them
  bit random_samples = 1'b1;
  always @(posedge adc_clk) begin
    #2.0;
    if (random_samples) begin
      adc_a <= 10'($urandom);
      adc_b <= 10'($urandom);
    end else begin
      adc_a <= 10'h200;
      adc_b <= 10'h200;
    end
  end

  // one ring frame; the host changes ring_di between edges and takes ring_do just before each edge
  task automatic ring_frame(input bit write, input logic [6:0] address, input logic [15:0] data,
                            output logic [15:0] read_data);
    logic [31:0] frame;
    frame = {write, address, 8'h00, data};
    read_data = 'x;
    @(negedge ring_clk);
    ring_cs = 1'b1;
    for (int edge_number = 1; edge_number <= 32; edge_number++) begin
      ring_di = frame[32 - edge_number];
      if (edge_number >= 17) read_data[32 - edge_number] = ring_do;
      @(negedge ring_clk);
    end
    ring_cs = 1'b0;
    ring_di = 1'b0;
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    ring_frame(1'b1, address, data, unused);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [15:0] data);
    ring_frame(1'b0, address, 16'h0000, data);
  endtask

  // chip reset with every clock running
  task automatic chip_reset(input real low_time);
    rst_n = 1'b0;
    #(low_time);
    rst_n = 1'b1;
  endtask

  // one flag per output bit, PORT_NAMES[0] in the highest
  localparam string PORT_NAMES [10] = '{"out_clk", "out_valid", "out_sof", "out_lock", "ring_do", "ring_irq",
                                        "out_data[3]", "out_data[2]", "out_data[1]", "out_data[0]"};

  function automatic logic [9:0] ports_unknown();
    logic [9:0] ports;
    ports = {out_clk, out_valid, out_sof, out_lock, ring_do, ring_irq, out_data};
    for (int index = 0; index < 10; index++) ports_unknown[index] = $isunknown(ports[index]);
  endfunction

endmodule
