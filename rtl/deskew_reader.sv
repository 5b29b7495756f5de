// Deskew buffer read side
module deskew_reader
  import srx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [14:0] cfg_frame_length,
  // stream A at index 0, B at index 1
  input  logic [1:0]  valid,
  input  logic [7:0]  symbol_phase [2],
  input  logic [1:0]  frame_start_seen,
  input  logic [1:0]  frame_lock,
  input  logic [10:0] write_word [2],
  input  logic [2:0]  write_slot [2],
  input  logic [14:0] next_position [2],
  input  logic [1:0]  write_request,
  input  logic [1:0]  fresh_sign [2],
  input  logic [1:0]  fresh_coded,
  // SRAM read port, four banks a stream
  output logic [1:0]  read_enable,
  output logic [10:0] read_word [2],
  output logic [1:0]  probe_enable,
  output logic [10:0] probe_word [2],
  input  logic [63:0] read_data [2][4],
  // aligned pairs
  output logic        pair_valid,
  output symbol_t     pair_symbol [2],
  output logic [3:0]  pair_snr_code [2],
  output logic        pair_data_start,
  output logic [15:0] status_skew,
  output logic [15:0] status_deskew
);

  localparam logic signed [15:0] LAG_LIMIT = 16'sd10235;
  localparam logic [4:0] READ_SPACING = 5'd24;
  localparam logic [14:0] UW_END = 15'(UW_LENGTH - 1);
  localparam logic [7:0]  SLIP_PAIRS = 8'd4;
  localparam logic [7:0]  FLUSH_PAIRS = 8'd170;
  localparam logic [14:0] FRESH_END = 15'(UW_LENGTH + 234);
  localparam logic signed [15:0] BEHIND_LIMIT = -16'sd32;
  localparam logic [14:0] CHECK_POSITION = 15'(UW_LENGTH + 192);

  // per-stream tracking state
  logic [1:0]         tracked, request, uw_end_valid, error_seen, slip_seen;
  logic [1:0]         overrun, drop;
  logic [2:0]         read_slot [2];
  logic signed [15:0] lag [2];
  logic [10:0]        uw_end_word [2];
  logic [2:0]         uw_end_slot [2];
  logic [6:0]         age [2];
  logic [7:0]         last_phase [2];
  logic signed [12:0] arrival_difference;

  // common read state
  logic [14:0]        read_position;
  logic               pacing;
  logic signed [15:0] floor;
  logic [4:0]         spacing;
  logic [7:0]         break_count;
  logic               fresh;
  logic               pairs_sent;

  // pairing check of a stream placed near N/2
  logic [1:0]         unconfirmed, retry, reject;

  // pairing of a stream that had no SNR code when the other was placed beside it
  logic [1:0]         coded, unpaired, renew, handover;
  logic               check_run, check_decided, check_b_leads, check_ready, check_ready_b_leads;

  // pointer tracker
  logic               tracker_busy, tracker_done, tracker_error, tracker_stream, tracker_other;
  logic               take, take_stream, tracker_near, tracker_blind;
  logic [10:0]        tracker_word;
  logic [2:0]         tracker_slot;
  logic signed [15:0] tracker_lag;
  logic [14:0]        tracker_position;

  assign take        = !tracker_busy && (request != 2'b00);
  assign take_stream = !request[0];

  delay_tracker u_tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_frame_length   (cfg_frame_length),
    .start              (take),
    .start_stream       (take_stream),
    .word               (write_word[take_stream]),
    .slot               (write_slot[take_stream]),
    .position           (next_position[take_stream]),
    .other_position     (next_position[!take_stream]),
    .other_lag          (lag[!take_stream]),
    .other_tracked      (tracked[!take_stream] && !drop[!take_stream]),
    .other_coded        (coded[!take_stream]),
    .arrival_difference (arrival_difference),
    .force_trail        (retry[take_stream]),
    .busy               (tracker_busy),
    .done               (tracker_done),
    .error              (tracker_error),
    .stream             (tracker_stream),
    .result_word        (tracker_word),
    .result_slot        (tracker_slot),
    .result_lag         (tracker_lag),
    .result_position    (tracker_position),
    .result_other       (tracker_other),
    .result_near        (tracker_near),
    .result_blind       (tracker_blind),
    .lock_a             (frame_lock[0]),
    .lock_b             (frame_lock[1]),
    .position_a         (next_position[0]),
    .position_b         (next_position[1]),
    .side_known         ((tracked == 2'b11) && (unconfirmed == 2'b00) && (unpaired == 2'b00)),
    .b_leads            (lag[1] > lag[0]),
    .status_skew        (status_skew)
  );

  // Time the newest symbol of each stream in 1/16 cycle: the phase of its interpolant (1/256 of an
  // 18-cycle sample) less 16 per cycle of age. The frame positions alone are a whole symbol apart when
  // one stream's symbol of a sample has come and the other's not yet, and the symbols of one sample can
  // come in one cycle or in neighbouring ones.
  logic [6:0]         age_next [2];
  logic [7:0]         phase_next [2];
  logic signed [12:0] arrival [2];

  // Stop both ages once either reaches 127, so a sample gap on both streams keeps their difference.
  logic age_full;

  assign age_full = (age[0] == 7'd127) || (age[1] == 7'd127);

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      age_next[n]   = valid[n] ? 7'd0 : age_full ? age[n] : age[n] + 7'd1;
      phase_next[n] = valid[n] ? symbol_phase[n] : last_phase[n];
      arrival[n]    = $signed({4'b0, {1'b0, phase_next[n]} + {4'b0, phase_next[n][7:3]}}) -
                      $signed({2'b0, age_next[n], 4'b0});
    end
  end

  // lock loss and overrun

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      overrun[n] = tracked[n] && (lag[n] > LAG_LIMIT);
      drop[n]    = tracked[n] && (!frame_lock[n] || overrun[n]);
    end
  end

  // pacing: the trailing tracked stream, or the one left, at the lag it had
  logic               pacing_next;
  logic signed [15:0] floor_next;

  always_comb begin
    pacing_next = pacing;
    floor_next  = '0;
    if (tracked == 2'b11) begin
      if (lag[1] < lag[0])
        pacing_next = 1'b1;
      else if (lag[0] < lag[1])
        pacing_next = 1'b0;
    end else if (tracked != 2'b00) begin
      pacing_next = tracked[1];
      floor_next  = (pacing != tracked[1]) ? lag[tracked[1]] : floor;
    end
  end

  // step and read decision
  logic ready, can_step, uw_step, data_read, step;

  // The step from the last UW position also waits for the symbol after each pointer. A UW found one symbol
  // late ends there, and the pacing stream can otherwise step before that symbol and its UW end arrive.
  always_comb begin
    ready = lag[pacing] > floor;
    for (int n = 0; n < 2; n++) begin
      if (tracked[n] && lag[n] <= $signed({13'd0, write_slot[n]}))
        ready = 1'b0;
      if (tracked[n] && read_position == UW_END && lag[n] < 16'sd2)
        ready = 1'b0;
    end
  end

  assign can_step  = tracked[pacing] && !tracker_busy && (request == 2'b00) && (drop == 2'b00);
  assign uw_step   = can_step && (read_position < 15'(UW_LENGTH)) && ready;
  assign data_read = can_step && (read_position >= 15'(UW_LENGTH)) && ready &&
                     (spacing >= READ_SPACING - 5'd1) && (break_count == 8'd0) && (write_request == 2'b00);
  assign step      = uw_step || data_read;

  // pointer advance, with the slip correction at the last UW position
  logic [1:0]  advance [2];
  logic [1:0]  clear_uw, slip_now;
  logic [10:0] next_word [2], previous_word [2];
  logic [2:0]  next_slot [2], previous_slot [2];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      next_word[n]     = (read_slot[n] == 3'd4) ? read_word[n] + 11'd1 : read_word[n];
      next_slot[n]     = (read_slot[n] == 3'd4) ? 3'd0 : read_slot[n] + 3'd1;
      previous_word[n] = (read_slot[n] == 3'd0) ? read_word[n] - 11'd1 : read_word[n];
      previous_slot[n] = (read_slot[n] == 3'd0) ? 3'd4 : read_slot[n] - 3'd1;
      advance[n]  = 2'd0;
      clear_uw[n] = 1'b0;
      slip_now[n] = 1'b0;
      if (step && tracked[n]) begin
        advance[n] = 2'd1;
        if (uw_step && read_position == UW_END && uw_end_valid[n]) begin
          if (uw_end_word[n] == read_word[n] && uw_end_slot[n] == read_slot[n]) begin
            clear_uw[n] = 1'b1;
          end else if (uw_end_word[n] == next_word[n] && uw_end_slot[n] == next_slot[n]) begin
            advance[n]  = 2'd2;
            clear_uw[n] = 1'b1;
            slip_now[n] = 1'b1;
          end else if (uw_end_word[n] == previous_word[n] && uw_end_slot[n] == previous_slot[n]) begin
            advance[n]  = 2'd0;
            clear_uw[n] = 1'b1;
            slip_now[n] = 1'b1;
          end
        end
      end
    end
  end

  // A corrected slip issues four pairs without weight ahead of the frame's first data pair. The combiner
  // breaks on them, and their six steps leave the decoder's state metrics equal, because the inserted steps
  // put its trellis one bit off. The first comes with the UW step, at least 32 cycles after the last read.
  logic slip_break, break_pair, issue;

  assign slip_break = (slip_now != 2'b00);
  assign break_pair = (break_count != 8'd0) && (spacing >= READ_SPACING - 5'd1);
  assign issue      = data_read || slip_break || break_pair;

  // tracking registers
  logic [1:0] finish, tracked_next;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      finish[n]       = tracker_done && (tracker_stream == 1'(n)) && frame_lock[n];
      tracked_next[n] = (tracked[n] && !drop[n] && !reject[n] && !renew[n]) || finish[n];
    end
  end

  // Send 170 pairs without weight when the last tracked stream drops. The combiner breaks on the first, and
  // their 255 break steps let the decoder trace back every bit ahead of its cut, which would otherwise wait
  // in the decoder for the steps of the next frame.
  logic all_lost;

  assign all_lost = (tracked != 2'b00) && (tracked_next == 2'b00);

  // Send them also when a stream is placed more than 32 symbols behind the read position. The reads would
  // wait for its symbols, up to the whole skew, so the frame under way ends early instead of stalling. A
  // shorter wait keeps two bytes of a frame within 150 us (239 symbols with adc_clk 200 ppm slow). Skip them
  // in the first 234 data symbols after the first stream placed since the reset: the decoder sends its first
  // bits only after 448 steps, so the wait costs no gap and the frame stays whole. After a loss of both
  // streams the decoder keeps its block position and can send bits of the resumed frame much sooner.
  logic placed_behind;

  assign placed_behind = (finish != 2'b00) && tracker_other && (tracker_lag < BEHIND_LIMIT) && !fresh;

  // A stream placed within a quarter symbol of N/2 has no weight while the pairing check runs. It takes its
  // weight as soon as the check finds it on the side it was placed. Otherwise it is placed again trailing,
  // with weight, once the read position is 192 data symbols into a frame. The move's break then comes after
  // the 192 trellis steps that the decoder mutes before a break, so the frame before stays whole.
  logic check_end, check_pass;

  assign check_run = (tracked == 2'b11) && (unconfirmed != 2'b00);

  pairing_check u_check (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_frame_length (cfg_frame_length),
    .run              (check_run),
    .valid            (valid),
    .fresh_sign       (fresh_sign),
    .fresh_coded      (fresh_coded),
    .frame_start_seen (frame_start_seen),
    .next_position    (next_position),
    .write_word       (write_word),
    .write_slot       (write_slot),
    .write_request    (write_request),
    .port_busy        (data_read),
    .probe_enable     (probe_enable),
    .probe_word       (probe_word),
    .read_data        (read_data),
    .decided          (check_decided),
    .b_leads          (check_b_leads)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_ready         <= 1'b0;
      check_ready_b_leads <= 1'b0;
    end else if (!check_run || check_end) begin
      check_ready <= 1'b0;
    end else if (check_decided) begin
      check_ready         <= 1'b1;
      check_ready_b_leads <= check_b_leads;
    end
  end

  assign check_pass = check_ready_b_leads == (lag[1] > lag[0]);
  assign check_end  = check_ready && (unconfirmed != 2'b00) && (check_pass || read_position >= CHECK_POSITION);

  always_comb
    for (int n = 0; n < 2; n++)
      reject[n] = check_end && unconfirmed[n] && !check_pass;

  // A stream placed beside one without SNR code has the weight, and the other has none until its first UW
  // with an SNR code. It is then dropped and placed again from its own confirmed timing, through the pairing
  // check within a quarter symbol of N/2. A stream that loses its SNR code while the one placed beside it
  // waits for the check hands the weight over in the same way, so one satellite is always decoded.
  always_comb
    for (int n = 0; n < 2; n++) begin
      renew[n]    = unpaired[n] && tracked[n] && valid[n] && frame_start_seen[n] && fresh_coded[n];
      handover[n] = unconfirmed[n] && !coded[1 - n];
    end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked       <= '0;
      request       <= '0;
      uw_end_valid  <= '0;
      arrival_difference <= '0;
      error_seen    <= '0;
      slip_seen     <= '0;
      read_word     <= '{default: '0};
      read_slot     <= '{default: '0};
      lag           <= '{default: '0};
      uw_end_word   <= '{default: '0};
      uw_end_slot   <= '{default: '0};
      age           <= '{default: 7'd127};
      last_phase    <= '{default: '0};
      read_position <= '0;
      pacing        <= 1'b0;
      floor         <= '0;
      spacing       <= '0;
      break_count   <= '0;
      fresh         <= 1'b0;
      pairs_sent    <= 1'b0;
      unconfirmed   <= '0;
      retry         <= '0;
      coded         <= '0;
      unpaired      <= '0;
    end else begin
      for (int n = 0; n < 2; n++) begin
        // lag counts symbols written and not yet read
        if (tracked[n]) begin
          lag[n] <= lag[n] + 16'(valid[n]) - 16'(advance[n]);
          if (advance[n] == 2'd1) begin
            read_word[n] <= next_word[n];
            read_slot[n] <= next_slot[n];
          end else if (advance[n] == 2'd2) begin
            read_word[n] <= (next_slot[n] == 3'd4) ? next_word[n] + 11'd1 : next_word[n];
            read_slot[n] <= (next_slot[n] == 3'd4) ? 3'd0 : next_slot[n] + 3'd1;
          end
        end else begin
          lag[n] <= lag[n] + 16'(valid[n]);
        end

        // newest UW end of the stream
        if (valid[n] && frame_start_seen[n]) begin
          uw_end_valid[n] <= 1'b1;
          uw_end_word[n]  <= write_word[n];
          uw_end_slot[n]  <= write_slot[n];
        end else if (clear_uw[n]) begin
          uw_end_valid[n] <= 1'b0;
        end

        if (slip_now[n])
          slip_seen[n] <= 1'b1;
        if (overrun[n] || (tracker_error && tracker_stream == 1'(n)))
          error_seen[n] <= 1'b1;

        // pairing check: weight on a pass, else a move to trailing
        if (check_end && unconfirmed[n]) begin
          unconfirmed[n] <= 1'b0;
          if (!check_pass)
            retry[n] <= 1'b1;
        end
        if (valid[n])
          coded[n] <= fresh_coded[n];
        if (handover[n])
          unconfirmed[n] <= 1'b0;
        if (handover[1 - n])
          unpaired[n] <= 1'b1;
        if (!tracked_next[n] || !tracked_next[1 - n]) begin
          unconfirmed[n] <= 1'b0;
          unpaired[n]    <= 1'b0;
        end

        // restart the lag count at the snapshot
        if (take && take_stream == 1'(n))
          lag[n] <= 16'(valid[n]);

        // place a stream found by the tracker
        if (finish[n]) begin
          read_word[n]   <= tracker_word;
          read_slot[n]   <= tracker_slot;
          lag[n]         <= lag[n] + 16'(valid[n]) + tracker_lag;
          unconfirmed[n] <= tracker_near;
          unpaired[n]    <= 1'b0;
          retry[n]       <= 1'b0;
        end
        if (finish[1 - n] && tracked_next[n])
          unpaired[n] <= tracker_blind;

        if (take && take_stream == 1'(n))
          request[n] <= 1'b0;
        if (valid[n] && frame_start_seen[n] && frame_lock[n] && !tracked_next[n])
          request[n] <= 1'b1;
        if (reject[n])
          request[n] <= 1'b1;
        if (!frame_lock[n])
          request[n] <= 1'b0;
        if (!frame_lock[n] || (tracker_error && tracker_stream == 1'(n)))
          retry[n] <= 1'b0;
      end
      tracked <= tracked_next;

      // arrival of A's newest symbol less that of B's
      age                <= age_next;
      last_phase         <= phase_next;
      arrival_difference <= arrival[0] - arrival[1];

      if (step)
        read_position <= (read_position >= cfg_frame_length - 15'd1) ? 15'd0 : read_position + 15'd1;

      if (issue)
        spacing <= '0;
      else if (spacing < READ_SPACING - 5'd1)
        spacing <= spacing + 5'd1;

      if (all_lost || placed_behind)
        break_count <= FLUSH_PAIRS;
      else if (slip_break)
        break_count <= SLIP_PAIRS - 8'd1;
      else if (break_pair)
        break_count <= break_count - 8'd1;

      pacing <= pacing_next;
      floor  <= floor_next;
      if (read_position > FRESH_END)
        fresh <= 1'b0;
      if (issue)
        pairs_sent <= 1'b1;
      if (tracker_done && frame_lock[tracker_stream] && !tracker_other) begin
        read_position <= tracker_position;
        pacing        <= tracker_stream;
        floor         <= '0;
        fresh         <= !pairs_sent;
      end
    end
  end

  // read pipeline: issue, macro, wrapper register, pair register
  logic [1:0]            stage_valid, stage_start;
  logic [1:0][1:0]       stage_weight;
  logic [1:0][1:0][2:0]  stage_slot;
  logic [1:0][1:0][1:0]  stage_bank;

  assign read_enable = data_read ? tracked : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_start <= '0;
      stage_weight <= '0;
      stage_slot  <= '0;
      stage_bank  <= '0;
    end else begin
      stage_valid[0] <= issue;
      stage_start[0] <= data_read && (read_position == 15'(UW_LENGTH));
      stage_weight[0] <= read_enable & ~unconfirmed & ~unpaired;
      for (int n = 0; n < 2; n++) begin
        stage_slot[0][n] <= read_slot[n];
        stage_bank[0][n] <= read_word[n][10:9];
      end
      stage_valid[1] <= stage_valid[0];
      stage_start[1] <= stage_start[0];
      stage_weight[1] <= stage_weight[0];
      stage_slot[1]  <= stage_slot[0];
      stage_bank[1]  <= stage_bank[0];
    end
  end

  // pick the symbol out of the word; a stream without tracking or confirmed pairing weighs nothing
  logic [63:0] selected_word [2];
  symbol_t     read_symbol [2];

  always_comb
    for (int n = 0; n < 2; n++) begin
      selected_word[n] = read_data[n][stage_bank[1][n]];
      read_symbol[n]   = selected_word[n][12 * stage_slot[1][n] +: 12];
    end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid      <= 1'b0;
      pair_data_start <= 1'b0;
      pair_symbol     <= '{default: '0};
      pair_snr_code   <= '{default: '0};
    end else begin
      pair_valid <= stage_valid[1];
      if (stage_valid[1]) begin
        pair_data_start <= stage_start[1];
        for (int n = 0; n < 2; n++) begin
          if (stage_weight[1][n]) begin
            pair_symbol[n]   <= read_symbol[n];
            pair_snr_code[n] <= selected_word[n][63:60];
          end else begin
            pair_symbol[n]   <= '0;
            pair_snr_code[n] <= '0;
          end
        end
      end else begin
        pair_data_start <= 1'b0;
      end
    end
  end

  // fixed read latency and read spacing
  logic [2:0] issue_history;
  logic [5:0] since_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_history <= '0;
      since_read    <= 6'd63;
    end else begin
      issue_history <= {issue_history[1:0], issue};
      if (issue)
        since_read <= '0;
      else if (since_read != 6'd63)
        since_read <= since_read + 6'd1;
    end
  end

  // Start the checks at the first reset, because until then the registers hold their start state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (pair_valid == issue_history[2])
        else $error("deskew: pair_valid not three cycles after its read");
    end
    if (rst_n && reset_seen && issue) begin
      assert (since_read >= 6'd23)
        else $error("deskew: pairs closer than 24 cycles");
    end
    if (rst_n && reset_seen && data_read) begin
      assert (write_request == 2'b00)
        else $error("deskew: read in a write cycle");
    end
    if (rst_n && reset_seen) begin
      assert ((probe_enable & (read_enable | write_request)) == 2'b00)
        else $error("deskew: pairing check read in a read or write cycle of its stream");
    end
  end

  // status
  logic signed [15:0] level;

  always_comb begin
    level = '0;
    for (int n = 0; n < 2; n++)
      if (tracked[n] && lag[n] > level)
        level = lag[n];
  end

  assign status_deskew = {(level[15:14] != 2'b00) ? 8'hFF : level[13:6], slip_seen, error_seen,
                          floor != 16'sd0, pacing, tracked & ~unconfirmed & ~unpaired};

endmodule
