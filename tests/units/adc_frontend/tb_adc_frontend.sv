// Front-end unit testbench
`timescale 1ns / 1ps
module tb_adc_frontend;
  import srx_pkg::*;

  localparam int CASES = 3;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic [9:0] adc_a = '0;
  logic [9:0] adc_b = '0;
  logic       cfg_adc_twos = 1'b0;
  logic       cfg_invert_a = 1'b0;
  logic       cfg_invert_b = 1'b0;
  logic       sample_a_valid;
  logic       sample_b_valid;
  sample_t    sample_a;
  sample_t    sample_b;

  always #8.469 clk = ~clk;

  adc_frontend dut (.*);

  string directory;
  int    errors = 0;
  int    checked = 0;
  int    expected_count;
  logic [11:0] expected [$][4];

  // compare every output pair with the next expected line
  always @(posedge clk) begin
    if (sample_a_valid !== sample_b_valid) begin
      $display("FAIL: valid flags differ");
      errors++;
    end
    if (sample_a_valid === 1'b1 && checked < expected_count) begin
      if ({sample_a.i, sample_a.q, sample_b.i, sample_b.q} !==
          {expected[checked][0], expected[checked][1], expected[checked][2], expected[checked][3]}) begin
        if (errors < 10)
          $display("FAIL: output %0d got %03x %03x %03x %03x expected %03x %03x %03x %03x", checked,
                   sample_a.i, sample_a.q, sample_b.i, sample_b.q, expected[checked][0],
                   expected[checked][1], expected[checked][2], expected[checked][3]);
        errors++;
      end
      checked++;
    end
  end

  initial begin
    int file;
    int twos;
    int invert_a;
    int invert_b;
    int inputs;
    int outputs;
    int a;
    int b;
    int values [4];
    logic [9:0] codes_a [$];
    logic [9:0] codes_b [$];
    int code;

    if (!$value$plusargs("cases=%s", directory)) directory = "tests/cases/adc_frontend";
    for (int index = 0; index < CASES; index++) begin
      file = $fopen($sformatf("%s/case_%0d.txt", directory, index), "r");
      if (file == 0) begin
        $display("FAIL: cannot open %s/case_%0d.txt", directory, index);
        $finish;
      end
      code = $fscanf(file, "%d %d %d %d %d", twos, invert_a, invert_b, inputs, outputs);
      codes_a.delete();
      codes_b.delete();
      expected.delete();
      for (int k = 0; k < inputs; k++) begin
        code = $fscanf(file, "%h %h", a, b);
        codes_a.push_back(10'(a));
        codes_b.push_back(10'(b));
      end
      for (int k = 0; k < outputs; k++) begin
        code = $fscanf(file, "%h %h %h %h", values[0], values[1], values[2], values[3]);
        expected.push_back('{12'(values[0]), 12'(values[1]), 12'(values[2]), 12'(values[3])});
      end
      $fclose(file);

      // reset with the case's settings, then stream the codes
      @(negedge clk);
      rst_n = 1'b0;
      cfg_adc_twos = twos[0];
      cfg_invert_a = invert_a[0];
      cfg_invert_b = invert_b[0];
      checked = 0;
      expected_count = outputs;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      for (int k = 0; k < inputs; k++) begin
        adc_a = codes_a[k];
        adc_b = codes_b[k];
        @(negedge clk);
      end
      repeat (8) @(negedge clk);
      $display("case %0d: %0d of %0d outputs checked, %0d errors so far", index, checked, outputs, errors);
      if (checked != outputs) errors++;
    end
    if (errors == 0) $display("PASS: adc_frontend");
    else $fatal(1, "FAIL: adc_frontend, %0d errors", errors);
    $finish;
  end

endmodule
