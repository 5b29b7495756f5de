// Output port monitor
package srx_monitor_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import srx_tb_pkg::*;
  import srx_transmitter_pkg::*;

  // Largest time between two consecutive bytes of a frame while adc_clk runs (interface chapter, Output port)
  localparam real BYTE_GAP_LIMIT_US = 150.0;

  // Latest output change after a rising edge of out_clk, as a fraction of its period. The board captures the
  // outputs at the next edge and is left the last 45% of the period (interface chapter, Port timing).
  localparam real LAUNCH_LIMIT = 0.55;

  class srx_monitor;
    srx_transmitter source;
    int bytes_per_frame;
    bit verbose;

    // byte assembly
    bit nibble_pending;
    logic [3:0] high_nibble;
    bit high_sof;

    // frame assembly
    bit in_frame;
    byte unsigned frame [MAX_FRAME_BYTES];
    int frame_fill;
    real frame_sof_ns;
    real byte_ns;

    // policy, set by the test
    bit quiet;
    bit truncation_allowed;
    bit gap_allowed;
    bit tolerant;
    bit bounded;
    bit skip_to_sof;
    int cuts_allowed;
    longint clear_from;
    real gap_excused_ns;
    bit launch_counted;

    // results
    longint last_frame;
    bit last_complete;
    real sof_ns [FRAME_HISTORY];
    real end_ns [FRAME_HISTORY];
    int frames_exact;
    int frames_truncated;
    int frames_tolerated;
    int frames_with_errors;
    int bit_errors;
    int tolerated_bit_errors;
    int bytes_seen;
    int stray_bytes;
    real largest_gap_ns;
    int frames_ended_early;
    int last_cut_bytes;
    real latest_launch_ns;
    int late_changes;
    bit lock;
    bit lock_low_seen;
    bit valid_seen;

    // decode rate, fitted by least squares to the starts of output bursts, since the decoder sends
    // its bytes in bursts and a fit to every byte would follow the spacing inside a burst
    bit  rate_window;
    int  idle_periods;
    real rate_origin_ns;
    int  rate_origin_byte;
    real rate_count;
    real rate_sum_k;
    real rate_sum_t;
    real rate_sum_kk;
    real rate_sum_kt;

    function new(srx_transmitter source);
      this.source = source;
      bytes_per_frame = source.bytes_per_frame;
      last_frame = -1;
      verbose = 1;
    endfunction

    // Allow a truncated frame, a gap and, with errors set, wrong frames, until an exact frame that the
    // transmitter had not begun when this was called
    function void disturb(bit errors);
      truncation_allowed = 1;
      gap_allowed = 1;
      if (errors)
        tolerant = 1;
      clear_from = source.frames_made;
    endfunction

    // Allow the frame under way to end early and frames to be withheld, with no wrong byte, after a slip,
    // until an exact frame from the given one on
    function void slip(longint frame);
      truncation_allowed = 1;
      gap_allowed = 1;
      clear_from = frame;
    endfunction

    // Start looking for output bursts
    function void start_rate();
      rate_window = 1;
      rate_origin_byte = -1;
      rate_count = 0.0;
      rate_sum_k = 0.0;
      rate_sum_t = 0.0;
      rate_sum_kk = 0.0;
      rate_sum_kt = 0.0;
    endfunction

    // Return the fitted time between bytes in ns
    function real byte_period_ns();
      rate_window = 0;
      if (rate_count < 3.0)
        bench_fail("monitor: too few output bursts to measure the decode rate");
      return (rate_count * rate_sum_kt - rate_sum_k * rate_sum_t)
             / (rate_count * rate_sum_kk - rate_sum_k * rate_sum_k);
    endfunction

    // Judge no byte gap that spans this moment, because adc_clk stops or starts here
    function void excuse_gap();
      gap_excused_ns = $realtime;
    endfunction

    // Fail on a byte that leaves too long after the previous byte of its frame
    function void check_gap();
      real gap_ns;
      if (byte_ns < gap_excused_ns)
        return;
      gap_ns = $realtime - byte_ns;
      if (gap_ns > largest_gap_ns)
        largest_gap_ns = gap_ns;
      if (gap_ns > BYTE_GAP_LIMIT_US * 1000.0)
        bench_fail($sformatf("monitor: byte %0d of the frame begun at %0.1f us came %0.1f us after byte %0d, limit %0.0f us",
                             frame_fill, frame_sof_ns / 1000.0, gap_ns / 1000.0, frame_fill - 1, BYTE_GAP_LIMIT_US));
    endfunction

    // Fail on an output change too long after the last rising edge of out_clk, or with launch_counted set
    // only report and count it
    function void check_launch(string signals, real delay_ns, real period_ns);
      string message;
      if (delay_ns > latest_launch_ns)
        latest_launch_ns = delay_ns;
      if (delay_ns <= LAUNCH_LIMIT * period_ns)
        return;
      late_changes++;
      message = $sformatf("monitor: %s changed %0.2f ns after the rising edge of out_clk, limit %0.2f ns",
                          signals, delay_ns, LAUNCH_LIMIT * period_ns);
      if (launch_counted)
        $display("%s (at %0.3f us)", message, $realtime / 1000.0);
      else
        bench_fail(message);
    endfunction

    // Drop the open frame and ignore bytes up to the next frame start
    function void restart();
      truncation_allowed = 1;
      gap_allowed = 1;
      if (in_frame)
        close_frame(0);
      in_frame = 0;
      frame_fill = 0;
      skip_to_sof = 1;
    endfunction

    // Return the transmitted frame that the first bytes of the open frame match best, with the number of
    // bits that differ. A piece of a few bytes can match an old frame as well as a new one, so a tie goes to
    // the first frame after the last one judged.
    function longint identify(int probe, output int best_distance);
      longint best;
      int distance;
      best = -1;
      best_distance = 1 << 30;
      for (longint f = source.oldest_frame(); f < source.frames_made; f++) begin
        distance = 0;
        for (int b = 0; b < probe; b++)
          distance += $countones(frame[b] ^ source.frame_byte(f, b));
        if (distance < best_distance || (distance == best_distance && best <= last_frame && f > last_frame)) begin
          best_distance = distance;
          best = f;
        end
      end
      return best;
    endfunction

    // Tell whether the open frame began at the transmitter after the last disturbance, with its first bytes
    // right
    function bit new_frame_open(int bytes);
      int distance;
      if (!in_frame || frame_fill < bytes)
        return 0;
      return identify(bytes, distance) >= clear_from && distance == 0;
    endfunction

    // Compare a received frame with the transmitted ones and judge it
    function void close_frame(bit complete);
      longint best;
      int best_distance;
      int distance;
      int probe;
      int errors;
      int first_error;
      longint frame_number;

      if (frame_fill == 0)
        return;

      // identify the frame by its first bytes
      probe = (frame_fill < 24) ? frame_fill : 24;
      best = identify(probe, best_distance);

      if (best < 0 || best_distance > probe * 2) begin
        if (tolerant) begin
          frames_tolerated++;
          $display("monitor: frame of %0d bytes matching none at %0.1f us, tolerated after a disturbance",
                   frame_fill, $realtime / 1000.0);
          return;
        end
        bench_fail($sformatf("monitor: frame of %0d bytes matches no transmitted frame (first byte %02h)",
                             frame_fill, frame[0]));
        return;
      end
      frame_number = best;

      // continuity
      if (last_frame >= 0 && frame_number <= last_frame)
        bench_fail($sformatf("monitor: frame %0d repeated or out of order after frame %0d", frame_number, last_frame));
      if (last_frame >= 0 && frame_number != last_frame + 1 && !gap_allowed)
        bench_fail($sformatf("monitor: frames %0d to %0d lost", last_frame + 1, frame_number - 1));
      if (last_frame >= 0 && frame_number > last_frame + 1)
        $display("monitor: frames %0d to %0d not sent", last_frame + 1, frame_number - 1);
      if (!complete && !truncation_allowed) begin
        if (cuts_allowed > 0)
          cuts_allowed--;
        else
          bench_fail($sformatf("monitor: frame %0d cut after %0d of %0d bytes", frame_number, frame_fill, bytes_per_frame));
      end
      last_frame = frame_number;
      last_complete = complete;
      sof_ns[frame_number % FRAME_HISTORY] = frame_sof_ns;
      end_ns[frame_number % FRAME_HISTORY] = byte_ns;
      if (!complete) begin
        frames_ended_early++;
        last_cut_bytes = frame_fill;
      end

      // bit errors
      errors = 0;
      first_error = -1;
      for (int b = 0; b < frame_fill; b++) begin
        distance = $countones(frame[b] ^ source.frame_byte(frame_number, b));
        if (distance != 0 && first_error < 0)
          first_error = b;
        errors += distance;
      end

      if (errors == 0) begin
        if (complete) begin
          frames_exact++;
          if (frame_number >= clear_from) begin
            truncation_allowed = 0;
            gap_allowed = 0;
            tolerant = 0;
          end
          if (verbose)
            $display("monitor: frame %0d exact at %0.1f us", frame_number, $realtime / 1000.0);
        end else begin
          frames_truncated++;
          $display("monitor: frame %0d cut after %0d bytes, all correct", frame_number, frame_fill);
        end
        return;
      end

      frames_with_errors++;
      if (tolerant) begin
        tolerated_bit_errors += errors;
        frames_tolerated++;
        $display("monitor: frame %0d has %0d bit errors, first at byte %0d of %0d sent, at %0.1f us, tolerated after a disturbance",
                 frame_number, errors, first_error, frame_fill, $realtime / 1000.0);
      end else if (bounded) begin
        bit_errors += errors;
        $display("monitor: frame %0d has %0d bit errors at %0.1f us (%0d in all)", frame_number, errors,
                 $realtime / 1000.0, bit_errors);
      end else begin
        bench_fail($sformatf("monitor: frame %0d has %0d bit errors, first at byte %0d: %02h, expected %02h",
                             frame_number, errors, first_error, frame[first_error],
                             source.frame_byte(frame_number, first_error)));
      end
    endfunction

    // Take the port values launched at the last rising edge of out_clk
    function void sample(logic [3:0] data, logic valid, logic sof, logic out_lock);
      byte unsigned value;

      if ($isunknown({valid, sof, out_lock}) || (valid === 1'b1 && $isunknown(data)))
        bench_fail($sformatf("monitor: unknown output (valid %b sof %b lock %b data %b)", valid, sof, out_lock, data));
      lock = out_lock;
      if (!out_lock)
        lock_low_seen = 1;

      if (valid && quiet)
        bench_fail("monitor: out_valid high while the datapath is in reset");
      if (sof && !valid)
        bench_fail("monitor: out_sof without out_valid");

      if (!valid) begin
        idle_periods++;
        if (nibble_pending && !truncation_allowed)
          bench_fail("monitor: byte ended after its high nibble");
        nibble_pending = 0;
        return;
      end
      valid_seen = 1;

      if (!nibble_pending) begin
        if (rate_window && idle_periods >= 4) begin
          if (rate_origin_byte < 0) begin
            rate_origin_ns = $realtime;
            rate_origin_byte = bytes_seen;
          end
          rate_count += 1.0;
          rate_sum_k += bytes_seen - rate_origin_byte;
          rate_sum_t += $realtime - rate_origin_ns;
          rate_sum_kk += real'(bytes_seen - rate_origin_byte) * (bytes_seen - rate_origin_byte);
          rate_sum_kt += real'(bytes_seen - rate_origin_byte) * ($realtime - rate_origin_ns);
        end
        idle_periods = 0;
        high_nibble = data;
        high_sof = sof;
        nibble_pending = 1;
        return;
      end

      if (sof)
        bench_fail("monitor: out_sof with a low nibble");
      nibble_pending = 0;
      value = {high_nibble, data};
      bytes_seen++;
      if (skip_to_sof && !high_sof)
        return;
      skip_to_sof = 0;

      if (high_sof) begin
        if (in_frame)
          close_frame(0);
        in_frame = 1;
        frame_fill = 0;
        frame_sof_ns = $realtime;
      end else if (!in_frame) begin
        if (!tolerant)
          bench_fail($sformatf("monitor: byte %02h outside a frame", value));
        stray_bytes++;
        return;
      end

      if (!high_sof)
        check_gap();
      byte_ns = $realtime;

      frame[frame_fill] = value;
      frame_fill++;
      if (frame_fill == bytes_per_frame) begin
        close_frame(1);
        in_frame = 0;
        frame_fill = 0;
      end
    endfunction

  endclass

endpackage
