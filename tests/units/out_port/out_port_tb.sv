// Output port testbench
`timescale 1ns / 1ps

module out_port_tb;

  logic        clk = 1'b0;
  logic        clk_out_div = 1'b0;
  logic        rst_n = 1'b1;
  logic        rst_reg_n = 1'b1;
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
    int cycle, valid, data, start, enable, lock, reset;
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
      code = $fscanf(file, "%d %d %d %d %d %d %d\n", i.cycle, i.valid, i.data, i.start, i.enable, i.lock,
                     i.reset);
      if (code != 7) $fatal(1, "short input list at %0d", n);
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
  // The divider runs on the register reset, so clk_out_div keeps running through a datapath reset.
  int edge_count = 0;

  initial begin
    forever begin
      #4.2344;
      clk = 1'b1;
      if (rst_reg_n) begin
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
    if (rst_reg_n) begin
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

  // pins change only in the time step of a clk_out_div edge, or at once in register reset
  // Time 0 is skipped, because one simulator reports the pins' start values there as a change.
  realtime last_rise = -1.0;
  int      changes = 0;
  int      stray_changes = 0;
  int      dp_resets = 0;

  always @(posedge clk_out_div) last_rise = $realtime;

  always @(out_data or out_valid or out_sof or out_lock) begin
    if (rst_reg_n && $realtime > 0) begin
      changes++;
      if ($realtime != last_rise) begin
        stray_changes++;
        if (stray_changes <= 10)
          $display("out_port_tb: pins changed to %h %0d %0d %0d at %0.3f ns, %0.3f ns after the clk_out_div edge",
                   out_data, out_valid, out_sof, out_lock, $realtime, $realtime - last_rise);
      end
    end
  end

  always @(negedge rst_n) if (rst_reg_n) dp_resets++;

  // assert the register reset between clk_out_div edges and expect the pins cleared in the same time step
  task automatic check_register_reset();
    logic [3:0] data;
    logic       valid, sof, lock;
    repeat (3) @(posedge clk);
    #1;
    {data, valid, sof, lock} = {out_data, out_valid, out_sof, out_lock};
    rst_reg_n = 1'b0;
    rst_n = 1'b0;
    #0.001;
    if ({out_data, out_valid, out_sof, out_lock} != '0) begin
      $display("out_port_tb: register reset left pins %h %0d %0d %0d", out_data, out_valid, out_sof, out_lock);
      errors++;
    end else begin
      $display("out_port_tb: register reset cleared pins %h %0d %0d %0d at once, %0.3f ns after the clk_out_div edge",
               data, valid, sof, lock, $realtime - last_rise);
    end
  endtask

  initial begin
    string path;
    int    next_input;
    if (!$value$plusargs("case=%s", path)) $fatal(1, "no +case=FILE given");
    load_case(path);
    $display("out_port_tb: %s, clk_out_div phase %0d, %0d input changes, %0d samples, %0d cycles", path, phase,
             inputs.size(), expected.size(), last_cycle);
    #2;
    rst_reg_n = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_reg_n = 1'b1;
    rst_n = 1'b1;
    next_input = 0;
    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      if (cycle > 0) #1;
      bit_valid = 1'b0;
      bit_frame_start = 1'b0;
      if (next_input < inputs.size() && inputs[next_input].cycle == cycle) begin
        bit_valid       = inputs[next_input].valid[0];
        bit_data        = inputs[next_input].data[0];
        bit_frame_start = inputs[next_input].start[0];
        cfg_enable      = inputs[next_input].enable[0];
        stream_lock     = inputs[next_input].lock[0];
        rst_n           = !inputs[next_input].reset[0];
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
    if (stray_changes > 0) begin
      $display("out_port_tb: %0d of %0d pin changes away from a clk_out_div edge", stray_changes, changes);
      errors++;
    end
    $display("out_port_tb: %0d samples checked, %0d nibbles, overflow %0d, %0d bytes", samples, bytes_seen, overflow,
             status_bytes);
    $display("out_port_tb: %0d pin changes checked across %0d datapath resets", changes, dp_resets);
    check_register_reset();
    if (errors == 0) begin
      $display("out_port_tb: PASS");
      $finish;
    end else begin
      $fatal(1, "out_port_tb: FAIL, %0d errors", errors);
    end
  end

endmodule
