// Demodulator unit testbench
`timescale 1ns / 1ps
module tb_demodulator;
  import srx_pkg::*;

  localparam int CASES = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        sample_valid = 1'b0;
  sample_t     sample = '0;
  logic        sample_pop;
  logic [15:0] cfg_control = '0;
  logic [15:0] cfg_carrier_gain = '0;
  logic [15:0] cfg_timing_gain = '0;
  logic [15:0] cfg_agc_target = '0;
  logic        symbol_valid;
  symbol_t     symbol;
  logic [7:0]  symbol_phase;
  logic [3:0]  snr_code;
  logic        carrier_lock;
  logic        timing_lock;
  logic [15:0] status_snr;
  logic [15:0] status_frequency;
  logic [15:0] status_agc_gain;

  always #4.234 clk = ~clk;

  demodulator dut (.*);

  typedef struct {
    logic [5:0] i;
    logic [5:0] q;
    logic [3:0] code;
    logic       carrier;
    logic       timing;
    logic [7:0] phase;
  } expected_t;

  expected_t expected [$];
  int errors = 0;
  int checked = 0;
  int phases = 0;
  int locked = 0;
  int pops = 0;

  // compare each symbol with the model
  always @(posedge clk) begin
    if (symbol_valid === 1'b1) begin
      if (checked >= expected.size()) begin
        $display("FAIL: symbol %0d beyond the %0d expected", checked, expected.size());
        errors++;
      end else if ({symbol.i, symbol.q, snr_code, carrier_lock, timing_lock} !==
                   {expected[checked].i, expected[checked].q, expected[checked].code,
                    expected[checked].carrier, expected[checked].timing}) begin
        if (errors < 10)
          $display("FAIL: symbol %0d got %02x %02x code %0d lock %b%b expected %02x %02x code %0d lock %b%b",
                   checked, symbol.i, symbol.q, snr_code, carrier_lock, timing_lock, expected[checked].i,
                   expected[checked].q, expected[checked].code, expected[checked].carrier,
                   expected[checked].timing);
        errors++;
      end
      // check the on-time strobe's mu
      if (checked < expected.size()) begin
        if (symbol_phase !== expected[checked].phase) begin
          if (errors < 10)
            $display("FAIL: symbol %0d phase %02x expected %02x", checked, symbol_phase, expected[checked].phase);
          errors++;
        end else begin
          phases++;
        end
      end
      if (carrier_lock && timing_lock) locked++;
      checked++;
      if (checked % 500 == 0) $display("  %0d symbols checked", checked);
    end
    if (sample_valid && sample_pop) pops++;
  end

  // a schedule never exceeds 16 cycles
  int since_pop = 0;
  always @(posedge clk) begin
    if (sample_pop) since_pop <= 0;
    else since_pop <= since_pop + 1;
    if (sample_valid && !sample_pop && since_pop >= 15) begin
      $display("FAIL: sample waited %0d cycles after a pop", since_pop + 1);
      errors++;
    end
  end

  initial begin
    string directory;
    int file;
    int code;
    int registers [4];
    int samples;
    int symbols;
    int final_gain;
    int final_frequency;
    int final_snr;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    int gap;
    int gap_count;
    int gap_index;
    int gap_before [$];
    logic [11:0] values_i [$];
    logic [11:0] values_q [$];

    if (!$value$plusargs("cases=%s", directory)) directory = "tests/cases/demodulator";
    for (int index = 0; index < CASES; index++) begin
      file = $fopen($sformatf("%s/case_%0d.txt", directory, index), "r");
      if (file == 0) begin
        $display("FAIL: cannot open %s/case_%0d.txt", directory, index);
        $finish;
      end
      code = $fscanf(file, "%h %h %h %h %d %d %h %h %h %d", registers[0], registers[1], registers[2],
                     registers[3], samples, symbols, final_gain, final_frequency, final_snr, gap_count);
      gap_before.delete();
      for (int k = 0; k < gap_count; k++) begin
        code = $fscanf(file, "%d", gap_index);
        gap_before.push_back(gap_index);
      end
      values_i.delete();
      values_q.delete();
      expected.delete();
      for (int k = 0; k < samples; k++) begin
        code = $fscanf(file, "%h %h", a, b);
        values_i.push_back(12'(a));
        values_q.push_back(12'(b));
      end
      for (int k = 0; k < symbols; k++) begin
        code = $fscanf(file, "%h %h %h %d %d %h", a, b, c, d, e, f);
        expected.push_back('{6'(a), 6'(b), 4'(c), d[0], e[0], 8'(f)});
      end
      $fclose(file);
      $display("case %0d: %0d samples, %0d symbols, %0d sample gaps", index, samples, symbols, gap_count);

      // reset with the case's registers
      @(negedge clk);
      rst_n = 1'b0;
      cfg_control = 16'(registers[0]);
      cfg_carrier_gain = 16'(registers[1]);
      cfg_timing_gain = 16'(registers[2]);
      cfg_agc_target = 16'(registers[3]);
      checked = 0;
      phases = 0;
      locked = 0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      repeat (2) @(negedge clk);

      // offer samples as a FIFO would: sometimes at once, sometimes after a gap
      gap_index = 0;
      for (int k = 0; k < samples; k++) begin
        gap = $urandom_range(0, 7);
        if (gap > 3) repeat (gap - 3) @(negedge clk);
        // stop the samples for 200 cycles, far beyond the 64-cycle gap limit
        if (gap_index < gap_count && gap_before[gap_index] == k) begin
          repeat (200) @(negedge clk);
          gap_index++;
        end
        sample_valid = 1'b1;
        sample.i = values_i[k];
        sample.q = values_q[k];
        do @(posedge clk); while (!sample_pop);
        @(negedge clk);
        sample_valid = 1'b0;
      end
      repeat (40) @(negedge clk);

      $display("case %0d: %0d of %0d symbols checked, %0d locked, %0d phases matched", index, checked, symbols,
               locked, phases);
      if (checked != symbols) begin
        $display("FAIL: symbol count");
        errors++;
      end
      if (status_agc_gain !== 16'(final_gain) || status_frequency !== 16'(final_frequency) ||
          status_snr !== 16'(final_snr)) begin
        $display("FAIL: status %04x %04x %04x expected %04x %04x %04x", status_agc_gain, status_frequency,
                 status_snr, final_gain, final_frequency, final_snr);
        errors++;
      end
    end
    if (errors == 0) $display("PASS: demodulator");
    else $fatal(1, "FAIL: demodulator, %0d errors", errors);
    $finish;
  end

endmodule
