// Deskew testbench
`timescale 1ns / 1ps

module deskew_tb;
  import srx_pkg::*;

  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic [14:0]   cfg_frame_length = FRAME_LENGTH_DEFAULT;
  logic          a_valid = 1'b0, b_valid = 1'b0;
  symbol_t       a_symbol = '0, b_symbol = '0;
  logic [3:0]    a_snr_code = '0, b_snr_code = '0;
  logic [7:0]    a_symbol_phase = '0, b_symbol_phase = '0;
  logic [14:0]   a_frame_position = '0, b_frame_position = '0;
  logic          a_frame_start_seen = 1'b0, b_frame_start_seen = 1'b0;
  logic          a_frame_lock = 1'b0, b_frame_lock = 1'b0;
  logic          pair_valid;
  symbol_t       pair_a_symbol, pair_b_symbol;
  logic [3:0]    pair_a_snr_code, pair_b_snr_code;
  logic          pair_data_start, pair_is_data;
  logic [15:0]   status_skew, status_deskew;
  logic          bist_rst_n = 1'b0;
  bist_request_t bist = '0;
  logic [7:0]    bist_fail;

  deskew dut (.*);

  always #4.2344 clk = ~clk;

  typedef struct {
    int cycle, stream, i, q, snr, phase, position, start, lock;
  } event_t;

  typedef struct {
    int cycle, a_i, a_q, b_i, b_q, a_snr, b_snr, start;
  } pair_t;

  event_t events[$];
  pair_t  pairs[$];
  int     frame_length, last_cycle, expected_skew, expected_status;
  int     status_cycle, status_skew_expected, status_deskew_expected;

  task automatic load_case(string path);
    int     file, event_count, pair_count, code;
    string  comment;
    event_t e;
    pair_t  p;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    code = $fgets(comment, file);
    code = $fscanf(file, "%d %d %d %d\n", frame_length, event_count, pair_count, last_cycle);
    for (int n = 0; n < event_count; n++) begin
      code = $fscanf(file, "%d %d %d %d %d %d %d %d %d\n", e.cycle, e.stream, e.i, e.q, e.snr, e.phase,
                     e.position, e.start, e.lock);
      if (code != 9) $fatal(1, "short event list at %0d", n);
      events.push_back(e);
    end
    for (int n = 0; n < pair_count; n++) begin
      code = $fscanf(file, "%d %d %d %d %d %d %d %d\n", p.cycle, p.a_i, p.a_q, p.b_i, p.b_q, p.a_snr, p.b_snr,
                     p.start);
      if (code != 8) $fatal(1, "short pair list at %0d", n);
      pairs.push_back(p);
    end
    code = $fscanf(file, "%d %d %d\n", status_cycle, status_skew_expected, status_deskew_expected);
    if (code != 3) $fatal(1, "no status after the last symbol");
    code = $fscanf(file, "%d %d\n", expected_skew, expected_status);
    if (code != 2) $fatal(1, "no final status");
    $fclose(file);
  endtask

  int errors = 0;
  int received = 0;

  // compare both status registers with the model's
  task automatic check_status(string when, int skew, int deskew);
    if (status_skew != 16'(skew) || status_deskew != 16'(deskew)) begin
      $display("deskew_tb: status %s: skew %0d deskew 0x%04h, expected %0d 0x%04h", when, $signed(status_skew),
               status_deskew, $signed(16'(skew)), 16'(deskew));
      errors++;
    end
  endtask

  task automatic check_pair(int cycle);
    pair_t p;
    if (received >= pairs.size()) begin
      errors++;
      if (errors <= 10) $display("deskew_tb: extra pair at cycle %0d", cycle);
      return;
    end
    p = pairs[received];
    if (cycle != p.cycle || pair_a_symbol.i != 6'(p.a_i) || pair_a_symbol.q != 6'(p.a_q) ||
        pair_b_symbol.i != 6'(p.b_i) || pair_b_symbol.q != 6'(p.b_q) || pair_a_snr_code != 4'(p.a_snr) ||
        pair_b_snr_code != 4'(p.b_snr) || pair_data_start != p.start[0] || !pair_is_data) begin
      errors++;
      if (errors <= 10)
        $display("deskew_tb: pair %0d at cycle %0d: A (%0d %0d) snr %0d, B (%0d %0d) snr %0d, start %0d; expected cycle %0d A (%0d %0d) snr %0d, B (%0d %0d) snr %0d, start %0d",
                 received, cycle, pair_a_symbol.i, pair_a_symbol.q, pair_a_snr_code, pair_b_symbol.i,
                 pair_b_symbol.q, pair_b_snr_code, pair_data_start, p.cycle, p.a_i, p.a_q, p.a_snr, p.b_i,
                 p.b_q, p.b_snr, p.start);
    end
  endtask

  // one self-test operation on all eight SRAMs
  task automatic bist_access(input logic write, input logic read, input logic [8:0] address,
                             input logic background, input logic clear);
    bist <= '{enable: 1'b1, memory_enable: write || read, write_enable: write, read_enable: read,
              address: address, background: background, clear: clear};
    @(posedge clk);
  endtask

  // let the last read reach the fail bits, then compare them
  task automatic bist_expect(input logic [7:0] expected, input string what);
    repeat (4) bist_access(1'b0, 1'b0, '0, 1'b0, 1'b0);
    if (bist_fail !== expected) begin
      $display("deskew_tb: self-test %s: bist_fail %b, expected %b", what, bist_fail, expected);
      errors++;
    end
  endtask

  // check the self-test port and its bit order while the deskew is in reset
  task automatic check_bist();
    bist_rst_n = 1'b1;
    bist_access(1'b1, 1'b0, 9'd7, 1'b1, 1'b0);
    bist_access(1'b0, 1'b1, 9'd7, 1'b1, 1'b0);
    bist_expect(8'h00, "read of the written background");
    force dut.g_stream[1].g_bank[2].u_sram.u_macro.A_DOUT[9] = 1'b0;
    bist_access(1'b0, 1'b1, 9'd7, 1'b1, 1'b0);
    bist_expect(8'h40, "stuck bit in stream B bank 2");
    release dut.g_stream[1].g_bank[2].u_sram.u_macro.A_DOUT[9];
    bist_access(1'b0, 1'b1, 9'd7, 1'b0, 1'b0);
    bist_expect(8'hFF, "read against the other background");
    bist_access(1'b0, 1'b0, '0, 1'b0, 1'b1);
    bist_expect(8'h00, "clear");
    bist <= '0;
    @(posedge clk);
    $display("deskew_tb: self-test port checked");
  endtask

  // Drive a different phase in every cycle without a symbol, because the reader must take the phase only
  // with valid.
  logic [7:0] idle_phase = 8'h5A;

  initial begin
    string path;
    int    next_event;
    if (!$value$plusargs("case=%s", path)) $fatal(1, "no +case=FILE given");
    load_case(path);
    cfg_frame_length = 15'(frame_length);
    $display("deskew_tb: %s, frame length %0d, %0d symbols, %0d pairs expected, %0d cycles", path, frame_length,
             events.size(), pairs.size(), last_cycle);
    #2 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    check_bist();
    next_event = 0;
    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      #1;
      rst_n = 1'b1;

      // Check the status of the cycle before here, after its edge has settled, because the registers
      // read right at the edge could still hold their old values.
      if (cycle == status_cycle + 1) begin
        check_status("after the last symbol", status_skew_expected, status_deskew_expected);
        $display("deskew_tb: cycle %0d, skew %0d, status 0x%04h after the last symbol", status_cycle,
                 $signed(status_skew), status_deskew);
      end

      a_valid = 1'b0;
      b_valid = 1'b0;
      a_frame_start_seen = 1'b0;
      b_frame_start_seen = 1'b0;
      idle_phase = {idle_phase[6:0], idle_phase[7] ^ idle_phase[5] ^ idle_phase[4] ^ idle_phase[3]};
      a_symbol_phase = idle_phase;
      b_symbol_phase = ~idle_phase;

      // apply this cycle's symbols
      while (next_event < events.size() && events[next_event].cycle == cycle) begin
        event_t e;
        e = events[next_event];
        if (e.stream == 0) begin
          a_valid = 1'b1;
          a_symbol = '{i: 6'(e.i), q: 6'(e.q)};
          a_snr_code = 4'(e.snr);
          a_symbol_phase = 8'(e.phase);
          a_frame_position = 15'(e.position);
          a_frame_start_seen = e.start[0];
          a_frame_lock = e.lock[0];
        end else begin
          b_valid = 1'b1;
          b_symbol = '{i: 6'(e.i), q: 6'(e.q)};
          b_snr_code = 4'(e.snr);
          b_symbol_phase = 8'(e.phase);
          b_frame_position = 15'(e.position);
          b_frame_start_seen = e.start[0];
          b_frame_lock = e.lock[0];
        end
        next_event++;
      end

      @(posedge clk);
      if (pair_valid) begin
        check_pair(cycle);
        received++;
      end
      if (cycle % 500000 == 0 && cycle > 0)
        $display("deskew_tb: cycle %0d, %0d pairs, %0d errors, skew %0d, status 0x%04h", cycle, received, errors,
                 $signed(status_skew), status_deskew);
    end

    if (received != pairs.size()) begin
      $display("deskew_tb: %0d pairs, expected %0d", received, pairs.size());
      errors++;
    end
    check_status("at the end", expected_skew, expected_status);
    if (errors == 0) begin
      $display("deskew_tb: %0d pairs checked, skew %0d, status 0x%04h", received, $signed(status_skew),
               status_deskew);
      $display("deskew_tb: PASS");
      $finish;
    end else begin
      $fatal(1, "deskew_tb: FAIL, %0d errors", errors);
    end
  end

endmodule
