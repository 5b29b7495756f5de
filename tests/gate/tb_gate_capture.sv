// Scan capture cycle on the netlist
`timescale 1ns / 1ps

module tb_gate_capture;
  import capture_plan_pkg::*;

  localparam real SHIFT_PERIOD = 50.0;
  localparam int WORDS = PATTERNS * CHAINS;

  logic       core_clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic       ring_cs = 1'b0;
  logic       ring_di = 1'b0;
  logic [9:0] adc_a = '0;
  logic [9:0] adc_b = '0;
  wire        out_clk, out_lock, out_sof, out_valid, ring_do, ring_irq;
  wire  [3:0] out_data;

  srx_chip dut (.*);

  capture_probe u_probe ();

  logic [MAX_LENGTH-1:0] loads [WORDS];
  logic [MAX_LENGTH-1:0] captured [WORDS];
  logic [MAX_LENGTH-1:0] unloaded [WORDS];
  logic [MAX_LENGTH-1:0] reference [WORDS];
  string                 names [CHAINS][MAX_LENGTH];

  // inputs of each capture cycle and the outputs strobed before its edge, when patterns set them
  localparam int INPUT_BITS = 23;
  localparam int OUTPUT_BITS = 9;
  localparam string OUTPUT_NAMES [OUTPUT_BITS] = '{"ring_irq", "ring_do", "out_valid", "out_sof", "out_lock",
                                                   "out_data[0]", "out_data[1]", "out_data[2]", "out_data[3]"};
  logic [INPUT_BITS-1:0]  capture_inputs [PATTERNS];
  logic [OUTPUT_BITS-1:0] strobed [PATTERNS];
  logic [OUTPUT_BITS-1:0] outputs_reference [PATTERNS];
  bit                     inputs_given = 1'b0;
  bit                     outputs_given = 1'b0;

  string label = "capture";
  int load_errors = 0;
  int capture_errors = 0;
  int shift_errors = 0;
  int mismatches = 0;
  int compared = 0;
  int unpredictable = 0;
  int unexplained = 0;
  int unknown_here = 0;
  int unknown_both = 0;
  int compared_outputs = 0;
  string unknown_allowed = "";

  // register name of a flop: hierarchy and base name, without bit index or suffix
  function automatic string register_of(string name);
    int last_dot;
    last_dot = -1;
    for (int index = 0; index < name.len(); index++)
      if (name.getc(index) == ".") last_dot = index;
    for (int index = last_dot + 1; index < name.len(); index++)
      if (name.getc(index) == "[" || name.getc(index) == "$") return name.substr(0, index - 1);
    return name;
  endfunction

  function automatic bit ends_with(string text, string tail);
    return tail.len() > 0 && text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // shift every chain for the longest length, loading one pattern and unloading another
  task automatic shift(input int load, input int unload);
    for (int step = 0; step < MAX_LENGTH; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (unload >= 0 && step < LENGTH[chain])
          unloaded[unload * CHAINS + chain][LENGTH[chain] - 1 - step] = out_data[chain];
        adc_a[chain] = load >= 0 ? loads[load * CHAINS + chain][MAX_LENGTH - 1 - step] : 1'b0;
      end
      scan_en = 1'b1;
      #(SHIFT_PERIOD / 2.0) core_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0) core_clk = 1'b0;
    end
  endtask

  // compare every flop with the pattern just loaded
  task automatic check_load(input int pattern);
    int wrong;
    wrong = 0;
    u_probe.sample();
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LENGTH[chain]; position++)
        if (u_probe.state[chain][position] !== loads[pattern * CHAINS + chain][position]) begin
          if (load_errors + wrong < 10)
            $display("ERROR %s pattern %0d load: %s is %b, expected %b", label, pattern, names[chain][position],
                     u_probe.state[chain][position], loads[pattern * CHAINS + chain][position]);
          wrong++;
        end
    load_errors += wrong;
  endtask

  // one core_clk pulse with scan_en low; every flop must take the value at its D before the edge
  task automatic capture(input int pattern);
    logic [MAX_LENGTH-1:0] expected [CHAINS];
    int wrong, unknown;
    scan_en = 1'b0;
    if (inputs_given) {scan_en, ring_cs, ring_di, adc_a, adc_b} = capture_inputs[pattern];
    #(SHIFT_PERIOD / 2.0);
    u_probe.sample();
    expected = u_probe.next;
    strobed[pattern] = {out_data[3], out_data[2], out_data[1], out_data[0], out_lock, out_sof, out_valid, ring_do, ring_irq};
    core_clk = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    u_probe.sample();
    for (int chain = 0; chain < CHAINS; chain++) captured[pattern * CHAINS + chain] = u_probe.state[chain];
    core_clk = 1'b0;
    if (inputs_given) {ring_cs, ring_di, adc_a, adc_b} = '0;

    wrong = 0;
    unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if ($isunknown(expected[chain][position])) unknown++;
        if (captured[pattern * CHAINS + chain][position] !== expected[chain][position]) begin
          if (capture_errors + wrong < 20)
            $display("ERROR %s pattern %0d capture: %s took %b, its D was %b before the edge", label, pattern,
                     names[chain][position], captured[pattern * CHAINS + chain][position],
                     expected[chain][position]);
          wrong++;
        end
      end
    capture_errors += wrong;
    $display("%s: pattern %0d captured at %0.0f ns: %0d flops differ from their D, %0d unknown D", label,
             pattern, $realtime - SHIFT_PERIOD / 2.0, wrong, unknown);
  endtask

  initial begin
    string folder, reference_in, reference_out, unknown_list, inputs_in, outputs_in, mismatch_list;
    int mismatch_file;
    int file, chain, position, count;
    string name;
    int group_bits [string];
    int group_flops [string];
    bit unknown_flop [string];

    if (!$value$plusargs("patterns=%s", folder)) folder = ".";
    void'($value$plusargs("label=%s", label));
    if (!$value$plusargs("reference=%s", reference_in)) reference_in = "";
    if (!$value$plusargs("reference_out=%s", reference_out)) reference_out = "";
    if (!$value$plusargs("unknown_list=%s", unknown_list)) unknown_list = "";
    void'($value$plusargs("unknown_allowed=%s", unknown_allowed));
    if (!$value$plusargs("mismatch_list=%s", mismatch_list)) mismatch_list = "";
    if ($value$plusargs("inputs=%s", inputs_in)) begin
      $readmemb(inputs_in, capture_inputs);
      inputs_given = 1'b1;
    end
    if ($value$plusargs("outputs_reference=%s", outputs_in)) begin
      $readmemb(outputs_in, outputs_reference);
      outputs_given = 1'b1;
    end
    $readmemb({folder, "/capture_loads.mem"}, loads);

    // read the flop names
    file = $fopen({folder, "/capture_names.txt"}, "r");
    if (file == 0) $fatal(1, "capture: no %s/capture_names.txt", folder);
    count = 0;
    while ($fscanf(file, "%d %d %s\n", chain, position, name) == 3) begin
      names[chain][position] = name;
      count++;
    end
    $fclose(file);
    if (count != FLOPS) $fatal(1, "capture: %0d flop names read, %0d expected", count, FLOPS);

    // read the zero-delay unload to compare with
    if (reference_in != "") begin
      file = $fopen(reference_in, "r");
      if (file == 0) $fatal(1, "capture: no reference %s", reference_in);
      $fclose(file);
      $readmemb(reference_in, reference);
    end
    $display("%s: %0d chains of %0d, %0d, %0d and %0d flops, %0d patterns, shift at %0.0f ns, %s", label,
             CHAINS, LENGTH[0], LENGTH[1], LENGTH[2], LENGTH[3], PATTERNS, SHIFT_PERIOD,
             reference_in != "" ? {"compared with ", reference_in} : "writing the reference");

    // load, capture, unload while loading the next pattern
    shift(0, -1);
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      check_load(pattern);
      capture(pattern);
      shift(pattern + 1 < PATTERNS ? pattern + 1 : -1, pattern);
      $display("%s: pattern %0d unloaded at %0.0f ns, %0d load errors so far", label, pattern, $realtime,
               load_errors);
    end

    // the unload must show what the flops captured
    for (int word = 0; word < WORDS; word++)
      for (int position = 0; position < LENGTH[word % CHAINS]; position++)
        if (unloaded[word][position] !== captured[word][position]) begin
          if (shift_errors < 10)
            $display("ERROR %s pattern %0d unload: %s shifted out %b, captured %b", label, word / CHAINS,
                     names[word % CHAINS][position], unloaded[word][position], captured[word][position]);
          shift_errors++;
        end

    // write the reference, only from a run whose loads, captures and unloads were right
    if (reference_out != "" && load_errors == 0 && capture_errors == 0 && shift_errors == 0) begin
      file = $fopen(reference_out, "w");
      $fdisplay(file, "// capture unload of tb_gate_capture: per pattern and chain, position 0 in the lowest bit");
      for (int word = 0; word < WORDS; word++) $fdisplay(file, "%b", unloaded[word]);
      $fclose(file);
      reference = unloaded;
    end

    // compare every unloaded bit
    // A bit unknown in the reference is not compared. It is listed, and it fails the run unless its register
    // is one that may be unknown (+unknown_allowed, the end of the register name).
    if (unknown_list != "") file = $fopen(unknown_list, "w");
    if (mismatch_list != "") mismatch_file = $fopen(mismatch_list, "w");
    for (int word = 0; word < WORDS; word++) begin
      chain = word % CHAINS;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        name = names[chain][position];
        if ($isunknown(unloaded[word][position])) unknown_here++;
        if ($isunknown(reference[word][position])) begin
          unpredictable++;
          if ($isunknown(unloaded[word][position])) unknown_both++;
          group_bits[register_of(name)]++;
          if (!unknown_flop.exists(name)) begin
            unknown_flop[name] = 1'b1;
            group_flops[register_of(name)]++;
          end
          if (unknown_list != "")
            $fdisplay(file, "%0d %0d %0d %s %b", word / CHAINS, chain, position, name, unloaded[word][position]);
        end else begin
          compared++;
          if (unloaded[word][position] !== reference[word][position]) begin
            if (mismatches < 20)
              $display("ERROR %s pattern %0d: %s (chain %0d position %0d) unloaded %b, reference %b", label,
                       word / CHAINS, name, chain, position, unloaded[word][position], reference[word][position]);
            if (mismatch_list != "") $fdisplay(mismatch_file, "%0d %0d %0d %s", word / CHAINS, chain, position, name);
            mismatches++;
          end
        end
      end
    end
    if (unknown_list != "") $fclose(file);

    // compare the strobed outputs where the reference knows them
    if (outputs_given)
      for (int pattern = 0; pattern < PATTERNS; pattern++)
        for (int bit_index = 0; bit_index < OUTPUT_BITS; bit_index++)
          if (!$isunknown(outputs_reference[pattern][bit_index])) begin
            compared_outputs++;
            if (strobed[pattern][bit_index] !== outputs_reference[pattern][bit_index]) begin
              if (mismatches < 20)
                $display("ERROR %s pattern %0d: output %s strobed %b, reference %b", label, pattern,
                         OUTPUT_NAMES[bit_index], strobed[pattern][bit_index], outputs_reference[pattern][bit_index]);
              if (mismatch_list != "") $fdisplay(mismatch_file, "%0d output %s", pattern, OUTPUT_NAMES[bit_index]);
              mismatches++;
            end
          end
    if (mismatch_list != "") $fclose(mismatch_file);

    // report the unknown bits by register
    foreach (group_bits[register]) begin
      if (ends_with(register, unknown_allowed)) begin
        $display("%s: unknown in the reference: %s, %0d bits in %0d flops", label, register, group_bits[register],
                 group_flops[register]);
      end else begin
        $display("ERROR %s unknown in the reference, not expected: %s, %0d bits in %0d flops", label, register,
                 group_bits[register], group_flops[register]);
        unexplained += group_bits[register];
      end
    end
    $display("%s: %0d unloaded bits, %0d compared, %0d unknown in the reference (%0d flops, %0d bits unexpected)",
             label, PATTERNS * FLOPS, compared, unpredictable, unknown_flop.num(), unexplained);
    $display("%s: %0d unknown bits in this unload, %0d of them unknown in the reference too", label, unknown_here,
             unknown_both);
    if (outputs_given) $display("%s: %0d strobed output bits compared", label, compared_outputs);
    $display("%s: %0d load errors, %0d capture errors, %0d unload errors, %0d mismatches", label, load_errors,
             capture_errors, shift_errors, mismatches);
    if (load_errors == 0 && capture_errors == 0 && shift_errors == 0 && mismatches == 0 && unexplained == 0
        && compared + unpredictable == PATTERNS * FLOPS && compared > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
