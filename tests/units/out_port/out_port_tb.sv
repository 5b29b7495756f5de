// Output port testbench
`timescale 1ns / 1ps

module out_port_tb;

  logic        clk = 1'b0;
  logic        clk_out_div = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_enable = 1'b1;
  logic        stream_lock = 1'b0;
  logic        bit_valid = 1'b0;
  logic        bit_data = 1'b0;
  logic        bit_frame_start = 1'b0;
  logic [3:0]  out_data;
  logic        out_valid, out_sof, out_lock;
  logic        overflow;
  logic [15:0] status_bytes;

  out_port dut (.*);

  typedef struct {
    int cycle, valid, data, start, enable, lock;
  } input_t;

  typedef struct {
    int data, valid, sof, lock;
  } pins_t;

  input_t inputs[$];
  pins_t  expected[$];
  int     phase, last_cycle, expected_overflow, expected_bytes;

  task automatic load_case(string path);
    int     file, input_count, sample_count, code;
    string  comment;
    input_t i;
    pins_t  p;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    code = $fgets(comment, file);
    code = $fscanf(file, "%d %d %d %d\n", phase, input_count, sample_count, last_cycle);
    for (int n = 0; n < input_count; n++) begin
      code = $fscanf(file, "%d %d %d %d %d %d\n", i.cycle, i.valid, i.data, i.start, i.enable, i.lock);
      if (code != 6) $fatal(1, "short input list at %0d", n);
      inputs.push_back(i);
    end
    for (int n = 0; n < sample_count; n++) begin
      code = $fscanf(file, "%d %d %d %d\n", p.data, p.valid, p.sof, p.lock);
      if (code != 4) $fatal(1, "short sample list at %0d", n);
      expected.push_back(p);
    end
    code = $fscanf(file, "%d %d\n", expected_overflow, expected_bytes);
    $fclose(file);
  endtask

  // both clocks from one process, so clk_out_div rises in the same time step as clk
  int edge_count = 0;

  initial begin
    forever begin
      #4.2344;
      clk = 1'b1;
      if (rst_n) begin
        if (edge_count >= phase && (edge_count - phase) % 8 == 0)
          clk_out_div = 1'b1;
        else if (edge_count >= phase && (edge_count - phase) % 8 == 4)
          clk_out_div = 1'b0;
        edge_count++;
      end
      #4.2344;
      clk = 1'b0;
    end
  end

  // pins as the board samples them
  int errors = 0;
  int samples = 0;
  int bytes_seen = 0;

  always @(posedge clk_out_div) begin
    if (rst_n) begin
      if (samples >= expected.size()) begin
        errors++;
      end else if (out_data != 4'(expected[samples].data) || out_valid != expected[samples].valid[0] ||
                   out_sof != expected[samples].sof[0] || out_lock != expected[samples].lock[0]) begin
        errors++;
        if (errors <= 10)
          $display("out_port_tb: sample %0d: data %h valid %0d sof %0d lock %0d, expected %h %0d %0d %0d", samples,
                   out_data, out_valid, out_sof, out_lock, expected[samples].data, expected[samples].valid,
                   expected[samples].sof, expected[samples].lock);
      end
      if (out_valid) bytes_seen++;
      samples++;
    end
  end

  initial begin
    string path;
    int    next_input;
    if (!$value$plusargs("case=%s", path)) $fatal(1, "no +case=FILE given");
    load_case(path);
    $display("out_port_tb: %s, clk_out_div phase %0d, %0d input changes, %0d samples, %0d cycles", path, phase,
             inputs.size(), expected.size(), last_cycle);
    #2 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    next_input = 0;
    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      #1;
      rst_n = 1'b1;
      bit_valid = 1'b0;
      bit_frame_start = 1'b0;
      if (next_input < inputs.size() && inputs[next_input].cycle == cycle) begin
        bit_valid       = inputs[next_input].valid[0];
        bit_data        = inputs[next_input].data[0];
        bit_frame_start = inputs[next_input].start[0];
        cfg_enable      = inputs[next_input].enable[0];
        stream_lock     = inputs[next_input].lock[0];
        next_input++;
      end
      @(posedge clk);
      if (cycle % 20000 == 0 && cycle > 0)
        $display("out_port_tb: cycle %0d, %0d samples, %0d nibbles, %0d errors", cycle, samples, bytes_seen,
                 errors);
    end
    #1;
    if (samples != expected.size()) begin
      $display("out_port_tb: %0d samples, expected %0d", samples, expected.size());
      errors++;
    end
    if (overflow != expected_overflow[0] || status_bytes != 16'(expected_bytes)) begin
      $display("out_port_tb: overflow %0d bytes %0d, expected %0d %0d", overflow, status_bytes, expected_overflow,
               expected_bytes);
      errors++;
    end
    if (errors == 0) begin
      $display("out_port_tb: %0d samples checked, %0d nibbles, overflow %0d, %0d bytes", samples, bytes_seen,
               overflow, status_bytes);
      $display("out_port_tb: PASS");
      $finish;
    end else begin
      $fatal(1, "out_port_tb: FAIL, %0d errors", errors);
    end
  end

endmodule
