// Viterbi decoder, K = 7, rate 1/2
module viterbi
  import srx_pkg::*;
#(
  parameter int ACS_UNITS = 16,
  parameter int TRACEBACK_DEPTH = 192
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              step_valid,
  input  logic signed [3:0] step_soft0,
  input  logic signed [3:0] step_soft1,
  input  logic              step_erase0,
  input  logic              step_erase1,
  input  logic              step_frame_start,
  output logic              bit_valid,
  output logic              bit_data,
  output logic              bit_frame_start,
  output logic [15:0]       status_decoder,
  input  logic              bist_rst_n,
  input  bist_request_t     bist,
  output logic [1:0]        bist_fail
);

  localparam int CYCLES = 64 / ACS_UNITS;
  localparam int PHASE_BITS = $clog2(CYCLES);
  localparam int BLOCK_STEPS = 256;

  logic                  head_valid;
  logic [3:0]            head_metric [4];
  logic                  head_frame_start;
  logic                  take;
  logic                  stall;
  logic                  input_clk;
  logic                  queue_clk;
  logic                  take_clk;

  logic                  schedule_clk;
  logic                  busy;
  logic [PHASE_BITS-1:0] phase;
  logic                  last_phase;
  logic [3:0]            branch_metric [4];
  logic                  step_frame;
  logic [8:0]            step_index;
  logic [8:0]            next_index;
  logic                  acs_clk;
  logic [63:0]           decision_word;

  logic                  write_clk;
  logic                  block_clk;
  logic                  write_pending;
  logic                  write_sram;
  logic [7:0]            write_address;
  logic                  write_frame;
  logic                  occupied [2];
  logic                  frame_valid [2];
  logic [7:0]            frame_address [2];

  logic                  traceback_start;
  logic                  release_older;
  logic                  read_enable;
  logic                  read_sram;
  logic [7:0]            read_address;
  logic                  read_blocked;
  logic [63:0]           read_data [2];
  logic                  read_due [2];
  logic [15:0]           step_count;

  logic                  step_break;
  logic                  write_break;
  logic                  break_input;
  logic                  break_input_valid;
  logic                  break_queue [4];
  logic [1:0]            break_write_pointer;
  logic [1:0]            break_read_pointer;

  // Gate the input register, the queue writes and the takes. The queue's clock opens with break_input_valid, the copy
  // of the input register's valid flag that the break queue keeps.
  clock_gate u_input_gate (
    .clk(clk),
    .enable(step_valid),
    .test_enable(test_mode),
    .gated_clk(input_clk)
  );

  clock_gate u_queue_gate (
    .clk(clk),
    .enable(break_input_valid),
    .test_enable(test_mode),
    .gated_clk(queue_clk)
  );

  clock_gate u_take_gate (
    .clk(clk),
    .enable(take),
    .test_enable(test_mode),
    .gated_clk(take_clk)
  );

  // step input register and queue
  branch_metric u_branch_metric (
    .clk(clk),
    .input_clk(input_clk),
    .queue_clk(queue_clk),
    .take_clk(take_clk),
    .rst_n(rst_n),
    .step_valid(step_valid),
    .step_soft0(step_soft0),
    .step_soft1(step_soft1),
    .step_erase0(step_erase0),
    .step_erase1(step_erase1),
    .step_frame_start(step_frame_start),
    .take(take),
    .head_valid(head_valid),
    .head_metric(head_metric),
    .head_frame_start(head_frame_start)
  );

  // A step with both bits erased marks a break in the stream. Its flag follows the step through a
  // copy of the branch-metric queue, so the break is handled in step order at the decision write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      break_input_valid <= 1'b0;
    end else begin
      break_input_valid <= step_valid;
    end
  end

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      break_input <= 1'b0;
    end else begin
      break_input <= step_erase0 && step_erase1;
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      break_write_pointer <= '0;
      for (int entry = 0; entry < 4; entry++) begin
        break_queue[entry] <= 1'b0;
      end
    end else begin
      break_queue[break_write_pointer] <= break_input;
      break_write_pointer <= break_write_pointer + 1'b1;
    end
  end

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      break_read_pointer <= '0;
    end else begin
      break_read_pointer <= break_read_pointer + 1'b1;
    end
  end

  // Hold back the first step of a block while that SRAM still holds a block
  // that the traceback has not read.
  assign stall = (next_index[7:0] == 8'd0) && occupied[next_index[8]];
  assign last_phase = (phase == PHASE_BITS'(CYCLES - 1));
  assign take = head_valid && (!busy || last_phase) && !stall;

  // step schedule, clocked in the take and in every trellis cycle
  clock_gate u_schedule_gate (
    .clk(clk),
    .enable(take || busy),
    .test_enable(test_mode),
    .gated_clk(schedule_clk)
  );

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= '0;
    end else if (take) begin
      busy <= 1'b1;
      phase <= '0;
    end else begin
      busy <= !last_phase;
      phase <= phase + 1'b1;
    end
  end

  // load the step from the head of the queue
  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_frame <= 1'b0;
      step_break <= 1'b0;
      step_index <= '0;
      next_index <= '0;
      for (int index = 0; index < 4; index++) begin
        branch_metric[index] <= '0;
      end
    end else begin
      branch_metric <= head_metric;
      step_frame <= head_frame_start;
      step_break <= break_queue[break_read_pointer];
      step_index <= next_index;
      next_index <= next_index + 1'b1;
    end
  end

  // add-compare-select array, clocked only in trellis cycles
  clock_gate u_acs_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(test_mode),
    .gated_clk(acs_clk)
  );

  acs_array #(
    .ACS_UNITS(ACS_UNITS)
  ) u_acs_array (
    .gated_clk(acs_clk),
    .rst_n(rst_n),
    .phase(phase),
    .last_phase(last_phase),
    .branch_metric(branch_metric),
    .decision_word(decision_word)
  );

  // write the decision word in the cycle after the last group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= busy && last_phase;
    end
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(busy && last_phase),
    .test_enable(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_sram <= 1'b0;
      write_address <= '0;
      write_frame <= 1'b0;
      write_break <= 1'b0;
    end else begin
      write_sram <= step_index[8];
      write_address <= step_index[7:0];
      write_frame <= step_frame;
      write_break <= step_break;
    end
  end

  // Clock the block bookkeeping, the break handling and the step count only with a decision
  // write or a release. The break handling changes only with a write, so it needs no enable.
  clock_gate u_block_gate (
    .clk(clk),
    .enable(write_pending || release_older),
    .test_enable(test_mode),
    .gated_clk(block_clk)
  );

  // block bookkeeping per SRAM
  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int sram = 0; sram < 2; sram++) begin
        occupied[sram] <= 1'b0;
        frame_valid[sram] <= 1'b0;
        frame_address[sram] <= '0;
      end
    end else begin
      if (write_pending && (write_address == 8'(BLOCK_STEPS - 1))) begin
        occupied[write_sram] <= 1'b1;
      end
      if (release_older) begin
        occupied[read_sram] <= 1'b0;
      end
      if (write_pending && ((write_address == 8'd0) || write_frame)) begin
        frame_valid[write_sram] <= write_frame;
        frame_address[write_sram] <= write_address;
      end
    end
  end

  // trace back once the newest block holds TRACEBACK_DEPTH steps
  assign traceback_start = write_pending && (write_address == 8'(TRACEBACK_DEPTH - 1)) && occupied[!write_sram];

  // Bits within TRACEBACK_DEPTH steps before a break would be traced back from unrelated or
  // misaligned steps, so they are muted from that cut up to the first bit of the frame that resumes
  // the stream. That frame start is the end of the interval, marked per SRAM, so every block keeps
  // its own. One cut is kept: a break whose cut would come before the last end, or that finds the
  // last cut not yet handed to the traceback, cancels that end and joins the two intervals. This
  // mutes more bits but never sends a wrong one while the bits ahead of the cancelled end are
  // muted, so reset starts muted.
  logic [8:0] write_index;
  logic       broken, cut_pending, carry_mute;
  logic [8:0] cut_index;
  logic       resume [2];
  logic       end_waiting, end_sram;
  logic       resumed, join_break;
  logic       broken_next, cut_next, end_cancel;
  logic [8:0] cut_index_next;
  logic       resume_next [2];
  logic [8:0] since_end;
  logic       cut_here, end_here, mute_after;

  assign write_index = {write_sram, write_address};
  assign resumed = write_pending && write_frame && broken;
  assign since_end = write_index - {end_sram, frame_address[end_sram]};
  assign join_break = end_waiting && (cut_pending || since_end <= 9'(TRACEBACK_DEPTH));

  always_comb begin
    broken_next = broken;
    cut_next = cut_pending;
    cut_index_next = cut_index;
    end_cancel = 1'b0;
    if (write_pending && write_break && !broken) begin
      broken_next = 1'b1;
      if (join_break) begin
        end_cancel = 1'b1;
      end else begin
        cut_next = 1'b1;
        cut_index_next = write_index - 9'(TRACEBACK_DEPTH);
      end
    end
    if (resumed) begin
      broken_next = 1'b0;
    end
  end

  // mark the resuming frame start of each block
  always_comb begin
    for (int sram = 0; sram < 2; sram++) begin
      resume_next[sram] = resume[sram];
      if (write_pending && (write_sram == 1'(sram)) && ((write_address == 8'd0) || write_frame)) begin
        resume_next[sram] = resumed;
      end
      if (end_cancel && (end_sram == 1'(sram))) begin
        resume_next[sram] = 1'b0;
      end
    end
  end

  // hand the events of the block under traceback to it
  assign cut_here = cut_next && (cut_index_next[8] == !write_sram);
  assign end_here = resume_next[!write_sram];
  assign mute_after = end_here ? (cut_here && cut_index_next[7:0] > frame_address[!write_sram])
                               : (cut_here || carry_mute);

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      broken <= 1'b1;
      cut_pending <= 1'b0;
      carry_mute <= 1'b1;
      cut_index <= '0;
      end_waiting <= 1'b0;
      end_sram <= 1'b0;
      for (int sram = 0; sram < 2; sram++) begin
        resume[sram] <= 1'b0;
      end
    end else begin
      broken <= broken_next;
      cut_pending <= cut_next && !(traceback_start && cut_here);
      cut_index <= cut_index_next;
      resume <= resume_next;
      if (resumed) begin
        end_waiting <= 1'b1;
        end_sram <= write_sram;
      end else if (end_cancel || (traceback_start && (end_sram == !write_sram))) begin
        end_waiting <= 1'b0;
      end
      if (traceback_start) begin
        carry_mute <= mute_after;
      end
    end
  end

  // the decision write takes the port, the traceback read waits
  assign read_blocked = write_pending && (write_sram == read_sram);

  traceback #(
    .DEPTH(TRACEBACK_DEPTH)
  ) u_traceback (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(traceback_start),
    .start_sram(write_sram),
    .frame_valid(frame_valid),
    .frame_address(frame_address),
    .start_mute(carry_mute),
    .cut_here(cut_here),
    .cut_address(cut_index_next[7:0]),
    .end_here(end_here),
    .end_address(frame_address[!write_sram]),
    .read_blocked(read_blocked),
    .read_enable(read_enable),
    .read_sram(read_sram),
    .read_address(read_address),
    .read_data(read_data),
    .read_due(read_due),
    .release_older(release_older),
    .bit_valid(bit_valid),
    .bit_data(bit_data),
    .bit_frame_start(bit_frame_start)
  );

  // decision memories
  for (genvar sram = 0; sram < 2; sram++) begin : memory
    logic write_here;
    logic read_here;

    assign write_here = write_pending && (write_sram == 1'(sram));
    assign read_here = read_enable && (read_sram == 1'(sram));

    sram_256x64 u_sram (
      .clk(clk),
      .test_mode(test_mode),
      .enable(write_here || read_here),
      .write(write_here),
      .address(write_here ? write_address : read_address),
      .write_data(decision_word),
      .read_data(read_data[sram]),
      .read_due(read_due[sram]),
      .bist_rst_n(bist_rst_n),
      .bist(bist),
      .bist_fail(bist_fail[sram])
    );
  end

  // count trellis steps
  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
    end else if (write_pending) begin
      step_count <= step_count + 1'b1;
    end
  end

  assign status_decoder = step_count;

  // Start the checks at the first reset, because until then the registers hold their start state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // no block that waits for its traceback is overwritten
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && write_pending) begin
      assert (!occupied[write_sram])
        else $error("decision word overwritten before its traceback read");
    end
    if (rst_n && reset_seen && release_older) begin
      assert (occupied[read_sram])
        else $error("traceback released a block that was not waiting");
    end
  end

endmodule
