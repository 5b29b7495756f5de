// Traceback and decoded bit output
module traceback #(
  parameter int DEPTH = 96,
  parameter int BIT_SPACING = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic        start_sram,
  input  logic        frame_valid [2],
  input  logic [7:0]  frame_address [2],
  input  logic        start_mute,
  input  logic        cut_here,
  input  logic [7:0]  cut_address,
  input  logic        end_here,
  input  logic [7:0]  end_address,
  input  logic        read_blocked,
  output logic        read_enable,
  output logic        read_sram,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data [2],
  output logic        read_due [2],
  output logic        release_older,
  output logic        bit_valid,
  output logic        bit_data,
  output logic        bit_frame_start
);

  localparam int BLOCK_STEPS = 256;
  localparam int SPACING_BITS = $clog2(BIT_SPACING + 1);

  typedef enum logic [2:0] {
    IDLE,
    DEPTH_READ,
    DECODE_READ,
    DRAIN,
    EMIT
  } phase_t;

  phase_t      phase;
  logic        pending;
  logic        pending_sram;
  logic        held_frame_valid;
  logic [7:0]  held_frame_address;
  logic        pending_mute, pending_cut, pending_end;
  logic [7:0]  pending_cut_address, pending_end_address;
  logic        held_cut, held_end, muting, mute_now;
  logic [7:0]  held_cut_address, held_end_address;
  logic        issue;
  logic        active;
  logic        request_clk;
  logic        active_clk;

  logic        tag_valid [2];
  logic        tag_decode [2];
  logic        tag_sram [2];
  logic [5:0]  state;
  logic [63:0] word;
  logic        push;
  logic [8:0]  push_count;

  logic        pop;
  logic [SPACING_BITS-1:0] spacing_count;
  logic [8:0]  emit_count;
  logic        head_bit;
  logic        stack_enable;
  logic        stack_clk;

  // Clock the request registers with a request, and the rest of the traceback from a request
  // until it is idle again. While idle, the counters keep their last values, and the cycle of
  // the next request clears them.
  assign active = start || pending || (phase != IDLE);

  clock_gate u_request_gate (
    .clk(clk),
    .enable(start),
    .test_enable(test_mode),
    .gated_clk(request_clk)
  );

  clock_gate u_active_gate (
    .clk(clk),
    .enable(active),
    .test_enable(test_mode),
    .gated_clk(active_clk)
  );

  // hold a request until the previous block has left
  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_sram <= 1'b0;
      pending_mute <= 1'b0;
      pending_cut <= 1'b0;
      pending_end <= 1'b0;
      pending_cut_address <= '0;
      pending_end_address <= '0;
    end else begin
      pending_sram <= start_sram;
      pending_mute <= start_mute;
      pending_cut <= cut_here;
      pending_end <= end_here;
      pending_cut_address <= cut_address;
      pending_end_address <= end_address;
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (phase == IDLE) begin
      pending <= 1'b0;
    end
  end

  // issue reads: DEPTH words of the newest block, then every word of the older one
  assign read_enable = ((phase == DEPTH_READ) || (phase == DECODE_READ)) && !read_blocked;
  assign issue = read_enable;
  assign release_older = issue && (phase == DECODE_READ) && (read_address == 8'd0);

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      read_sram <= 1'b0;
      read_address <= '0;
      held_frame_valid <= 1'b0;
      held_frame_address <= '0;
      held_cut <= 1'b0;
      held_end <= 1'b0;
      held_cut_address <= '0;
      held_end_address <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (pending) begin
            phase <= DEPTH_READ;
            read_sram <= pending_sram;
            read_address <= 8'(DEPTH - 1);
            held_frame_valid <= frame_valid[!pending_sram];
            held_frame_address <= frame_address[!pending_sram];
            held_cut <= pending_cut;
            held_end <= pending_end;
            held_cut_address <= pending_cut_address;
            held_end_address <= pending_end_address;
          end
        end
        DEPTH_READ: begin
          if (issue) begin
            read_address <= read_address - 1'b1;
            if (read_address == 8'd0) begin
              phase <= DECODE_READ;
              read_sram <= ~read_sram;
            end
          end
        end
        DECODE_READ: begin
          if (issue) begin
            read_address <= read_address - 1'b1;
            if (read_address == 8'd0) begin
              phase <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (push_count == 9'(BLOCK_STEPS)) begin
            phase <= EMIT;
          end
        end
        EMIT: begin
          if (pop && (emit_count == 9'(BLOCK_STEPS - 1))) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // follow each read through the two-cycle SRAM latency
  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
      tag_decode[0] <= 1'b0;
      tag_decode[1] <= 1'b0;
      tag_sram[0] <= 1'b0;
      tag_sram[1] <= 1'b0;
    end else begin
      tag_valid[0] <= issue;
      tag_decode[0] <= (phase == DECODE_READ);
      tag_sram[0] <= read_sram;
      tag_valid[1] <= tag_valid[0];
      tag_decode[1] <= tag_decode[0];
      tag_sram[1] <= tag_sram[0];
    end
  end

  // open the read-data register of the SRAM that was read
  assign read_due[0] = tag_valid[0] && !tag_sram[0];
  assign read_due[1] = tag_valid[0] && tag_sram[0];

  // step back one trellis step per word, from state 0 at the newest step
  assign word = read_data[tag_sram[1]];
  assign push = tag_valid[1] && tag_decode[1];

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      push_count <= '0;
    end else begin
      if (phase == IDLE) begin
        state <= '0;
        push_count <= '0;
      end else if (tag_valid[1]) begin
        state <= {word[state], state[5:1]};
        if (tag_decode[1]) begin
          push_count <= push_count + 1'b1;
        end
      end
    end
  end

  // pace the decoded bits oldest first
  assign pop = (phase == EMIT) && (spacing_count == '0);

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_count <= '0;
      emit_count <= '0;
    end else if (phase == EMIT) begin
      spacing_count <= pop ? SPACING_BITS'(BIT_SPACING - 1) : spacing_count - 1'b1;
      if (pop) begin
        emit_count <= emit_count + 1'b1;
      end
    end else begin
      spacing_count <= '0;
      emit_count <= '0;
    end
  end

  // The strobes must fall in the first idle cycle after the last bit, so they stay on clk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_frame_start <= 1'b0;
    end else begin
      bit_valid <= pop && !mute_now;
      if (pop) begin
        bit_frame_start <= !mute_now && held_frame_valid && (emit_count[7:0] == held_frame_address);
      end else begin
        bit_frame_start <= 1'b0;
      end
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_data <= 1'b0;
    end else if (pop) begin
      bit_data <= head_bit;
    end
  end

  // mute the bits between a cut and the end of a break
  assign mute_now = (held_cut && emit_count[7:0] == held_cut_address) ? 1'b1
                  : (held_end && emit_count[7:0] == held_end_address) ? 1'b0 : muting;

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      muting <= 1'b0;
    end else if (phase == IDLE && pending) begin
      muting <= pending_mute;
    end else if (pop) begin
      muting <= mute_now;
    end
  end

  // reversal stack, clocked only to push or pop
  assign stack_enable = push || pop;

  clock_gate u_stack_gate (
    .clk(clk),
    .enable(stack_enable),
    .test_enable(test_mode),
    .gated_clk(stack_clk)
  );

  bit_reversal #(
    .BITS(BLOCK_STEPS)
  ) u_reversal (
    .gated_clk(stack_clk),
    .rst_n(rst_n),
    .push(push),
    .push_bit(state[0]),
    .head_bit(head_bit)
  );

  // Start the checks at the first reset, because until then the registers hold their start state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // one traceback at a time, from its request to its last bit
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && start) begin
      assert (!pending && (phase == IDLE))
        else $error("traceback requested before the previous one has sent its last bit");
    end
    if (rst_n && reset_seen && push) begin
      assert (push_count < 9'(BLOCK_STEPS))
        else $error("traceback pushed more than a block");
    end
  end

endmodule
