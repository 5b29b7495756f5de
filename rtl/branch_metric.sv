// Branch metric input register and step queue
module branch_metric #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic              clk,
  input  logic              input_clk,
  input  logic              queue_clk,
  input  logic              take_clk,
  input  logic              rst_n,
  input  logic              step_valid,
  input  logic signed [3:0] step_soft0,
  input  logic signed [3:0] step_soft1,
  input  logic              step_erase0,
  input  logic              step_erase1,
  input  logic              step_frame_start,
  input  logic              take,
  output logic              head_valid,
  output logic [3:0]        head_metric [4],
  output logic              head_frame_start
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic              input_valid;
  logic signed [3:0] input_soft0;
  logic signed [3:0] input_soft1;
  logic              input_frame_start;

  logic signed [3:0]     queue_soft0 [QUEUE_DEPTH];
  logic signed [3:0]     queue_soft1 [QUEUE_DEPTH];
  logic                  queue_frame_start [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                  queue_full;

  logic signed [3:0] head_soft0;
  logic signed [3:0] head_soft1;
  logic [2:0]        cost0 [2];
  logic [2:0]        cost1 [2];

  // flag the step in the cycle after step_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= step_valid;
    end
  end

  // load the step on input_clk, an erasure becomes soft value 0
  // The gate on step_valid sits in the decoder.
  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_soft0 <= '0;
      input_soft1 <= '0;
      input_frame_start <= 1'b0;
    end else begin
      input_soft0 <= step_erase0 ? 4'sd0 : step_soft0;
      input_soft1 <= step_erase1 ? 4'sd0 : step_soft1;
      input_frame_start <= step_frame_start;
    end
  end

  // queue steps while the trellis is stalled
  // The queue writes run on queue_clk, which opens with input_valid, and the head moves on
  // take_clk, which opens with take. Both gates sit in the decoder.
  assign queue_full = (count == (POINTER_BITS + 1)'(QUEUE_DEPTH));

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_soft0[entry] <= '0;
        queue_soft1[entry] <= '0;
        queue_frame_start[entry] <= 1'b0;
      end
    end else begin
      queue_soft0[write_pointer] <= input_soft0;
      queue_soft1[write_pointer] <= input_soft1;
      queue_frame_start[write_pointer] <= input_frame_start;
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // advance the head with each take
  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // count the queued steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + (POINTER_BITS + 1)'(input_valid) - (POINTER_BITS + 1)'(take);
    end
  end

  assign head_valid = (count != '0);
  assign head_soft0 = queue_soft0[read_pointer];
  assign head_soft1 = queue_soft1[read_pointer];
  assign head_frame_start = queue_frame_start[read_pointer];

  // cost of each hypothesis: the magnitude when the sign disagrees
  assign cost0[0] = head_soft0[3] ? 3'(-head_soft0) : 3'd0;
  assign cost0[1] = head_soft0[3] ? 3'd0 : head_soft0[2:0];
  assign cost1[0] = head_soft1[3] ? 3'(-head_soft1) : 3'd0;
  assign cost1[1] = head_soft1[3] ? 3'd0 : head_soft1[2:0];

  // metric index is 2 * x + y
  assign head_metric[0] = 4'(cost0[0]) + 4'(cost1[0]);
  assign head_metric[1] = 4'(cost0[0]) + 4'(cost1[1]);
  assign head_metric[2] = 4'(cost0[1]) + 4'(cost1[0]);
  assign head_metric[3] = 4'(cost0[1]) + 4'(cost1[1]);

  // Start the checks at the first reset, because until then the registers hold their start state.
  logic step_valid_previous;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // latency rule: a step is in the input register in the cycle after step_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid_previous <= 1'b0;
    end else begin
      step_valid_previous <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && step_valid_previous) begin
      assert (input_valid)
        else $error("branch metric input register missed a step");
    end
  end

  // no step dropped
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && input_valid) begin
      assert (!queue_full || take)
        else $error("step queue overflow, a trellis step was dropped");
    end
    if (rst_n && reset_seen && take) begin
      assert (head_valid)
        else $error("step taken from an empty queue");
    end
  end

endmodule
