// Deskew pairing check
module pairing_check
  import srx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [14:0] cfg_frame_length,
  input  logic        run,
  // arriving symbols, stream A at index 0
  input  logic [1:0]  valid,
  input  logic [1:0]  fresh_sign [2],
  input  logic [1:0]  fresh_coded,
  input  logic [1:0]  frame_start_seen,
  input  logic [14:0] next_position [2],
  input  logic [10:0] write_word [2],
  input  logic [2:0]  write_slot [2],
  input  logic [1:0]  write_request,
  input  logic        port_busy,
  // SRAM read port of each stream, taken in cycles without a write or a pair read
  output logic [1:0]  probe_enable,
  output logic [10:0] probe_word [2],
  input  logic [63:0] read_data [2][4],
  // a window that tells the two pairings apart
  output logic        decided,
  output logic        b_leads
);

  localparam logic [15:0] BUFFER = 16'd10240;
  localparam logic [14:0] BACK_MIN = 15'd8;
  localparam logic [14:0] BACK_MAX = 15'd10220;
  localparam logic [8:0]  WINDOW = 9'd256;
  localparam logic [10:0] MARGIN = 11'd32;
  localparam logic [14:0] QUIET_EXTRA = 15'd8;
  localparam int DIVIDE_STEPS = 14;

  typedef enum logic [2:0] {IDLE, OFFSET, ADDRESS, DIVIDE, READ, MACRO, COMPARE} probe_state_t;

  logic [1:0]  compared, jump;
  logic [1:0]  disagree [2];
  logic [8:0]  count [2];
  logic [9:0]  total [2];

  // Compare each arriving symbol of stream n with the newest symbol of the other stream at the same frame
  // position. Near N/2 that is the other stream's frame a pairing with n trailing would combine, so a frame
  // off it disagrees wherever the two frames differ.
  for (genvar n = 0; n < 2; n++) begin : g_probe
    localparam int OTHER = 1 - n;

    probe_state_t       state;
    logic [1:0]         sign;
    logic               usable;
    logic [14:0]        back;
    logic [13:0]        snap_linear;
    logic [14:0]        expected;
    logic               arrived, coded_before, coded_now;
    logic               compared_here;
    logic [1:0]         disagree_here;
    logic [13:0]        dividend;
    logic [10:0]        quotient;
    logic [2:0]         remainder;
    logic [3:0]         divide_count;
    logic [1:0]         bank;
    logic [2:0]         slot;
    logic signed [15:0] back_raw;
    logic [13:0]        linear;
    logic signed [16:0] target;
    logic [3:0]         partial;
    logic               grant;
    logic [63:0]        other_word;
    logic [11:0]        other_symbol;

    assign back_raw = $signed({1'b0, next_position[OTHER]}) - $signed({1'b0, next_position[n]});
    assign linear   = {write_word[OTHER], 2'b00} + {3'b0, write_word[OTHER]} + {11'b0, write_slot[OTHER]};
    assign target   = $signed({3'b0, snap_linear}) - 17'sd1 - $signed({2'b0, back});
    assign partial  = {remainder, dividend[13]};
    assign grant    = (state == READ) && !port_busy && !write_request[OTHER];

    assign other_word   = read_data[OTHER][bank];
    assign other_symbol = other_word[12 * slot +: 12];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state        <= IDLE;
        sign         <= '0;
        usable       <= 1'b0;
        back         <= '0;
        snap_linear  <= '0;
        expected     <= '0;
        arrived      <= 1'b0;
        coded_before <= 1'b0;
        coded_now    <= 1'b0;
        dividend     <= '0;
        quotient     <= '0;
        remainder    <= '0;
        divide_count <= '0;
        bank         <= '0;
        slot         <= '0;
        compared_here <= 1'b0;
        disagree_here <= '0;
      end else begin
        compared_here <= 1'b0;

        // position this stream's next symbol must have when it keeps counting
        arrived <= valid[n];
        if (valid[n]) begin
          expected     <= (next_position[n] >= cfg_frame_length - 15'd1) ? 15'd0 : next_position[n] + 15'd1;
          coded_before <= coded_now;
          coded_now    <= fresh_coded[n];
        end

        unique case (state)
          IDLE: begin
            if (valid[n] && run) begin
              sign   <= fresh_sign[n];
              usable <= fresh_coded[n];
              state  <= OFFSET;
            end
          end
          OFFSET: begin
            back        <= (back_raw < 0) ? 15'(back_raw + $signed({1'b0, cfg_frame_length})) : 15'(back_raw);
            snap_linear <= linear;
            state       <= ADDRESS;
          end
          ADDRESS: begin
            dividend     <= (target < 0) ? 14'(target + $signed({1'b0, BUFFER})) : 14'(target);
            usable       <= usable && (back >= BACK_MIN) && (back <= BACK_MAX);
            remainder    <= '0;
            quotient     <= '0;
            divide_count <= '0;
            state        <= DIVIDE;
          end
          DIVIDE: begin
            dividend <= {dividend[12:0], 1'b0};
            if (partial >= 4'd5) begin
              remainder <= 3'(partial - 4'd5);
              quotient  <= {quotient[9:0], 1'b1};
            end else begin
              remainder <= partial[2:0];
              quotient  <= {quotient[9:0], 1'b0};
            end
            divide_count <= divide_count + 4'd1;
            if (divide_count == 4'(DIVIDE_STEPS - 1))
              state <= READ;
          end
          READ: begin
            if (grant) begin
              bank  <= quotient[10:9];
              slot  <= remainder;
              state <= MACRO;
            end
          end
          MACRO: state <= COMPARE;
          COMPARE: begin
            compared_here <= usable && (other_word[63:60] != 4'd0);
            disagree_here <= 2'(sign[1] != other_symbol[11]) + 2'(sign[0] != other_symbol[5]);
            state         <= IDLE;
          end
          default: state <= IDLE;
        endcase
      end
    end

    assign probe_enable[OTHER] = grant;
    assign probe_word[OTHER]   = quotient;
    assign compared[n]         = compared_here;
    assign disagree[n]         = disagree_here;
    assign jump[n]             = arrived && (coded_before || coded_now) && (next_position[n] != expected);
  end

  // Count the sign bits of a window of 256 compared symbols a stream, and decide for the pairing whose
  // disagreements stay under half those of the other, less a margin. Noise alone gives both the same
  // count, and so does a payload that repeats, so neither decides.
  logic        window_end, a_wins, b_wins, counting, pending, pending_b_leads, winner;
  logic [1:0]  uw_seen;
  logic [14:0] quiet, quiet_limit;

  assign window_end  = (count[0] == WINDOW) && (count[1] == WINDOW);
  assign a_wins      = {1'b0, total[0]} >= {total[1], 1'b0} + MARGIN;
  assign b_wins      = {1'b0, total[1]} >= {total[0], 1'b0} + MARGIN;
  assign quiet_limit = {1'b0, cfg_frame_length[14:1]} + QUIET_EXTRA;
  assign counting    = run && (quiet == quiet_limit) && !pending;
  assign winner      = counting && window_end && (a_wins || b_wins);

  // A slip moves a stream's frame positions only at its next UW, up to a frame after the symbols it moved,
  // and the probes compare by position, at most N/2 + 3 symbols back near N/2. Count only after N/2 + 8 of
  // A's symbols without a jump in either stream's position next to a symbol with an SNR code, and take a
  // window's decision only once both streams have ended a UW after it without a jump.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet           <= '0;
      pending         <= 1'b0;
      pending_b_leads <= 1'b0;
      uw_seen         <= '0;
      decided         <= 1'b0;
      b_leads         <= 1'b0;
    end else begin
      decided <= 1'b0;
      if (jump != 2'b00)
        quiet <= '0;
      else if (valid[0] && quiet != quiet_limit)
        quiet <= quiet + 15'd1;

      if (!run || jump != 2'b00) begin
        pending <= 1'b0;
      end else if (winner) begin
        pending         <= 1'b1;
        pending_b_leads <= b_wins;
        uw_seen         <= '0;
      end else if (pending && uw_seen == 2'b11) begin
        pending <= 1'b0;
        decided <= 1'b1;
        b_leads <= pending_b_leads;
      end else if (pending) begin
        uw_seen <= uw_seen | (valid & frame_start_seen);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '{default: '0};
      total <= '{default: '0};
    end else begin
      for (int n = 0; n < 2; n++) begin
        if (!counting || window_end) begin
          count[n] <= '0;
          total[n] <= '0;
        end else if (compared[n] && count[n] != WINDOW) begin
          count[n] <= count[n] + 9'd1;
          total[n] <= total[n] + 10'(disagree[n]);
        end
      end
    end
  end

endmodule
