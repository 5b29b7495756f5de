// Frame synchronizer testbench
`timescale 1ns / 1ps

module frame_sync_tb;
  import srx_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        symbol_valid = 1'b0;
  symbol_t     symbol = '0;
  logic [3:0]  snr_code = '0;
  logic [7:0]  symbol_phase = '0;
  logic        demod_lock = 1'b0;
  logic [14:0] cfg_frame_length = FRAME_LENGTH_DEFAULT;
  logic [15:0] cfg_sync = '0;
  logic        out_valid;
  symbol_t     out_symbol;
  logic [3:0]  out_snr_code;
  logic [7:0]  out_symbol_phase;
  logic [14:0] out_frame_position;
  logic        out_frame_start_seen;
  logic        frame_lock;
  logic [1:0]  rotation;
  logic        confirmed;
  logic [15:0] status_uw_misses;

  frame_sync dut (.*);

  always #4.2344 clk = ~clk;

  // vectors
  typedef struct {
    int in_i, in_q, in_snr, in_lock;
    int i, q, snr, position, start, lock, rotation, confirmed, misses;
  } row_t;

  row_t rows[$];
  int   total;
  int   errors = 0;
  int   checked = 0;
  int   lock_cycles = 0;
  int   phase_checked = 0;

  task automatic load_case(string path);
    int    file, frame_length, setting, count, code;
    string comment;
    row_t  r;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    code = $fgets(comment, file);
    code = $fscanf(file, "%d %d %d\n", frame_length, setting, count);
    cfg_frame_length = 15'(frame_length);
    cfg_sync = 16'(setting);
    for (int n = 0; n < count; n++) begin
      code = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d\n", r.in_i, r.in_q, r.in_snr, r.in_lock,
                     r.i, r.q, r.snr, r.position, r.start, r.lock, r.rotation, r.confirmed, r.misses);
      if (code != 13) $fatal(1, "short vector file %s at row %0d", path, n);
      rows.push_back(r);
    end
    $fclose(file);
    total = count;
  endtask

  // pseudo-random gaps between symbols, 34 to 65 cycles
  logic [15:0] lfsr = 16'hACE1;

  function automatic int next_gap();
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return 34 + int'(lfsr[4:0]);
  endfunction

  // pseudo-random phase for each symbol, kept until its output
  logic [15:0] phase_lfsr = 16'h1D0F;
  logic [7:0]  phases [$];

  function automatic logic [7:0] next_phase();
    phase_lfsr = {phase_lfsr[14:0], phase_lfsr[15] ^ phase_lfsr[13] ^ phase_lfsr[12] ^ phase_lfsr[10]};
    return phase_lfsr[15:8];
  endfunction

  initial begin
    string path;
    logic [7:0] phase;
    if (!$value$plusargs("case=%s", path)) $fatal(1, "no +case=FILE given");
    load_case(path);
    $display("frame_sync_tb: %s, %0d symbols, frame length %0d, SYNC_CONFIG 0x%04h", path, total,
             cfg_frame_length, cfg_sync);
    #2 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    for (int n = 0; n < total; n++) begin
      symbol_valid <= 1'b1;
      symbol.i     <= 6'(rows[n].in_i);
      symbol.q     <= 6'(rows[n].in_q);
      snr_code     <= 4'(rows[n].in_snr);
      demod_lock   <= rows[n].in_lock[0];
      phase = next_phase();
      phases.push_back(phase);
      symbol_phase <= phase;
      @(posedge clk);
      symbol_valid <= 1'b0;
      // change the phase between symbols, where it must not be taken
      symbol_phase <= ~phase;
      repeat (next_gap() - 1) @(posedge clk);
    end
    repeat (100) @(posedge clk);
    if (checked != total) begin
      $display("frame_sync_tb: FAIL, %0d outputs for %0d symbols", checked, total);
      errors++;
    end
    if (errors == 0) begin
      $display("frame_sync_tb: %0d symbols checked, %0d with frame lock, %0d phases checked", checked,
               lock_cycles, phase_checked);
      $display("frame_sync_tb: PASS");
      $finish;
    end else begin
      $fatal(1, "frame_sync_tb: FAIL, %0d errors", errors);
    end
  end

  // compare every output with the model
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      row_t e;
      if (checked >= total) begin
        $display("frame_sync_tb: unexpected output");
        errors++;
      end else begin
        e = rows[checked];
        if (out_symbol.i != 6'(e.i) || out_symbol.q != 6'(e.q) || out_snr_code != 4'(e.snr) ||
            out_frame_position != 15'(e.position) || out_frame_start_seen != e.start[0] ||
            frame_lock != e.lock[0] || rotation != 2'(e.rotation) || confirmed != e.confirmed[0] ||
            status_uw_misses != 16'(e.misses)) begin
          errors++;
          if (errors <= 10)
            $display("frame_sync_tb: symbol %0d got (%0d %0d) snr %0d pos %0d start %0d lock %0d rot %0d conf %0d misses %0d, expected (%0d %0d) snr %0d pos %0d start %0d lock %0d rot %0d conf %0d misses %0d",
                     checked, out_symbol.i, out_symbol.q, out_snr_code, out_frame_position,
                     out_frame_start_seen, frame_lock, rotation, confirmed, status_uw_misses, e.i, e.q,
                     e.snr, e.position, e.start, e.lock, e.rotation, e.confirmed, e.misses);
        end
        if (out_symbol_phase != phases[checked]) begin
          errors++;
          if (errors <= 10)
            $display("frame_sync_tb: symbol %0d phase %0d, expected %0d", checked, out_symbol_phase,
                     phases[checked]);
        end else begin
          phase_checked++;
        end
        if (frame_lock) lock_cycles++;
      end
      checked++;
      if (checked % 5000 == 0)
        $display("frame_sync_tb: %0d of %0d symbols, %0d errors", checked, total, errors);
    end
  end

endmodule
