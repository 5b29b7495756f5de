// Frame synchronizer
module frame_sync
  import srx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        symbol_valid,
  input  symbol_t     symbol,
  input  logic [3:0]  snr_code,
  input  logic [7:0]  symbol_phase,
  input  logic        demod_lock,
  input  logic [14:0] cfg_frame_length,
  input  logic [15:0] cfg_sync,
  output logic        out_valid,
  output symbol_t     out_symbol,
  output logic [3:0]  out_snr_code,
  output logic [7:0]  out_symbol_phase,
  output logic [14:0] out_frame_position,
  output logic        out_frame_start_seen,
  output logic        frame_lock,
  output logic [1:0]  rotation,
  output logic        confirmed,
  output logic [15:0] status_uw_misses
);

  typedef enum logic [1:0] {SEARCH, VERIFY, LOCKED} sync_state_t;

  // configuration fields
  logic [5:0] mismatch_limit;
  logic [2:0] confirms;
  logic [3:0] miss_limit;
  logic       slip_enable;

  assign mismatch_limit = cfg_sync[5:0];
  assign confirms       = {1'b0, cfg_sync[7:6]} + 3'd1;
  assign miss_limit     = (cfg_sync[11:8] == 4'd0) ? 4'd1 : cfg_sync[11:8];
  assign slip_enable    = cfg_sync[12];

  // input buffer and the symbol under test
  logic       input_full;
  symbol_t    input_symbol;
  logic [3:0] input_snr;
  logic [7:0] input_phase;
  logic       input_lock;
  symbol_t    current_symbol;
  logic [3:0] current_snr;
  logic [7:0] current_phase;
  logic       current_lock;

  // hard-decision window, bit 31 oldest, matched bit for bit to UW_I / UW_Q
  logic [31:0] window_i, window_q;

  // correlator schedule
  logic       scanning, deciding;
  logic [4:0] scan_step;
  logic [6:0] count_straight, count_turned;
  logic       load;

  assign load = input_full && !scanning && !deciding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_full   <= 1'b0;
      input_symbol <= '0;
      input_snr    <= '0;
      input_phase  <= '0;
      input_lock   <= 1'b0;
    end else begin
      if (symbol_valid) begin
        input_full   <= 1'b1;
        input_symbol <= symbol;
        input_snr    <= snr_code;
        input_phase  <= symbol_phase;
        input_lock   <= demod_lock;
      end else if (load) begin
        input_full <= 1'b0;
      end
    end
  end

  // shift in at load, then turn the window once round while counting mismatches
  logic uw_bit_i, uw_bit_q;
  logic [4:0] uw_index;
  logic straight_i, straight_q, turned_i, turned_q;

  assign uw_index = ~scan_step;
  assign uw_bit_i = UW_I[uw_index];
  assign uw_bit_q = UW_Q[uw_index];

  // rotation 1 expects (not UW_Q, UW_I)
  assign straight_i = window_i[31] ^ uw_bit_i;
  assign straight_q = window_q[31] ^ uw_bit_q;
  assign turned_i   = ~(window_i[31] ^ uw_bit_q);
  assign turned_q   = window_q[31] ^ uw_bit_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_i       <= '0;
      window_q       <= '0;
      current_symbol <= '0;
      current_snr    <= '0;
      current_phase  <= '0;
      current_lock   <= 1'b0;
      scanning       <= 1'b0;
      deciding       <= 1'b0;
      scan_step      <= '0;
      count_straight <= '0;
      count_turned   <= '0;
    end else begin
      deciding <= 1'b0;
      if (load) begin
        window_i       <= {window_i[30:0], input_symbol.i[SYMBOL_BITS-1]};
        window_q       <= {window_q[30:0], input_symbol.q[SYMBOL_BITS-1]};
        current_symbol <= input_symbol;
        current_snr    <= input_snr;
        current_phase  <= input_phase;
        current_lock   <= input_lock;
        scanning       <= 1'b1;
        scan_step      <= '0;
        count_straight <= '0;
        count_turned   <= '0;
      end else if (scanning) begin
        window_i       <= {window_i[30:0], window_i[31]};
        window_q       <= {window_q[30:0], window_q[31]};
        count_straight <= count_straight + 7'(straight_i) + 7'(straight_q);
        count_turned   <= count_turned + 7'(turned_i) + 7'(turned_q);
        scan_step      <= scan_step + 5'd1;
        if (scan_step == 5'd31) begin
          scanning <= 1'b0;
          deciding <= 1'b1;
        end
      end
    end
  end

  // best rotation; rotations 2 and 3 are the complements of 0 and 1
  logic [6:0] mismatch [4];
  logic [1:0] best_rotation;
  logic [6:0] best_mismatch;
  logic       hit;

  assign mismatch[0] = count_straight;
  assign mismatch[1] = count_turned;
  assign mismatch[2] = 7'd64 - count_straight;
  assign mismatch[3] = 7'd64 - count_turned;

  always_comb begin
    best_rotation = 2'd0;
    best_mismatch = mismatch[0];
    for (int k = 1; k < 4; k++) begin
      if (mismatch[k] < best_mismatch) begin
        best_rotation = 2'(k);
        best_mismatch = mismatch[k];
      end
    end
  end

  assign hit = best_mismatch <= {1'b0, mismatch_limit};

  // acquisition, confirmation and flywheel
  sync_state_t state, state_next;
  logic [14:0] position, position_next, next_count;
  logic [1:0]  rotation_next, candidate_rotation, candidate_next;
  logic [2:0]  hits, hits_next;
  logic [3:0]  misses, misses_next;
  logic        late_pending, late_next;
  logic        confirmed_next, start_next, missed_uw;

  assign next_count = (position >= cfg_frame_length - 15'd1) ? 15'd0 : position + 15'd1;

  always_comb begin
    state_next     = state;
    position_next  = next_count;
    rotation_next  = rotation;
    candidate_next = candidate_rotation;
    hits_next      = hits;
    misses_next    = misses;
    late_next      = late_pending;
    confirmed_next = confirmed;
    start_next     = 1'b0;
    missed_uw      = 1'b0;

    unique case (state)
      SEARCH: begin
        if (hit && current_lock) begin
          state_next     = VERIFY;
          candidate_next = best_rotation;
          hits_next      = 3'd1;
          position_next  = 15'd31;
        end
      end

      VERIFY: begin
        if (next_count == 15'd31) begin
          if (current_lock && mismatch[candidate_rotation] <= {1'b0, mismatch_limit}) begin
            hits_next = hits + 3'd1;
            if (hits >= confirms) begin
              state_next     = LOCKED;
              rotation_next  = candidate_rotation;
              confirmed_next = 1'b1;
              misses_next    = '0;
              late_next      = 1'b0;
              start_next     = 1'b1;
            end
          end else begin
            state_next = SEARCH;
          end
        end
      end

      default: begin
        if (!current_lock)
          confirmed_next = 1'b0;
        if (slip_enable && next_count == 15'd30 && hit && current_lock) begin
          position_next = 15'd31;
          start_next    = 1'b1;
        end else if (next_count == 15'd31) begin
          if (hit && current_lock)
            start_next = 1'b1;
          else if (slip_enable)
            late_next = 1'b1;
          else
            missed_uw = 1'b1;
        end else if (next_count == 15'd32 && late_pending) begin
          late_next = 1'b0;
          if (hit && current_lock) begin
            position_next = 15'd31;
            start_next    = 1'b1;
          end else begin
            missed_uw = 1'b1;
          end
        end

        if (start_next) begin
          late_next      = 1'b0;
          rotation_next  = best_rotation;
          confirmed_next = 1'b1;
          misses_next    = '0;
        end
        if (missed_uw) begin
          misses_next = misses + 4'd1;
          if (misses + 4'd1 >= miss_limit) begin
            state_next     = SEARCH;
            confirmed_next = 1'b0;
          end
        end
      end
    endcase
  end

  // derotated output symbol
  symbol_t derotated;

  always_comb begin
    unique case (rotation_next)
      2'd0:    derotated = current_symbol;
      2'd1:    derotated = '{i: current_symbol.q,  q: -current_symbol.i};
      2'd2:    derotated = '{i: -current_symbol.i, q: -current_symbol.q};
      default: derotated = '{i: -current_symbol.q, q: current_symbol.i};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state                <= SEARCH;
      position             <= FRAME_LENGTH_DEFAULT - 15'd1;
      rotation             <= '0;
      candidate_rotation   <= '0;
      hits                 <= '0;
      misses               <= '0;
      late_pending         <= 1'b0;
      confirmed            <= 1'b0;
      status_uw_misses     <= '0;
      out_valid            <= 1'b0;
      out_symbol           <= '0;
      out_snr_code         <= '0;
      out_symbol_phase     <= '0;
      out_frame_position   <= '0;
      out_frame_start_seen <= 1'b0;
    end else begin
      out_valid            <= deciding;
      out_frame_start_seen <= 1'b0;
      if (deciding) begin
        state                <= state_next;
        position             <= position_next;
        rotation             <= rotation_next;
        candidate_rotation   <= candidate_next;
        hits                 <= hits_next;
        misses               <= misses_next;
        late_pending         <= late_next;
        confirmed            <= confirmed_next;
        if (missed_uw && status_uw_misses != 16'hFFFF)
          status_uw_misses <= status_uw_misses + 16'd1;
        out_symbol           <= derotated;
        out_snr_code         <= (state_next == LOCKED && confirmed_next) ? current_snr : 4'd0;
        out_symbol_phase     <= current_phase;
        out_frame_position   <= position_next;
        out_frame_start_seen <= start_next;
      end
    end
  end

  assign frame_lock = (state == LOCKED);

  // Start the check at the first reset, because until then the registers hold their start state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // Wait also for symbol_valid to be low once after that. From a random start state the demodulator's
  // gated registers can keep symbol_valid high until their clock first runs, because a reset that is
  // already low at time zero gives them no edge in Verilator.
  logic symbol_valid_settled = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_seen && !symbol_valid) begin
      symbol_valid_settled <= 1'b1;
    end
  end

  // at most one symbol waiting
  always_ff @(posedge clk) begin
    if (rst_n && symbol_valid_settled && symbol_valid && input_full) begin
      assert (load)
        else $error("frame_sync: symbol arrived before the previous one was taken");
    end
  end

endmodule
