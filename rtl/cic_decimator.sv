// Mixer and CIC decimator, one channel
module cic_decimator
  import srx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [9:0] capture,
  input  logic       capture_valid,
  input  logic       twos,
  input  logic       invert,
  input  logic [1:0] mix_phase,
  input  logic       take,
  output sample_t    sample
);

  localparam int WIDTH = 20;
  localparam int SHIFT = 7;

  // offset binary or two's complement to signed
  logic signed [9:0] value;

  assign value = twos ? capture : {~capture[9], capture[8:0]};

  // fs/4 mix: I = x, 0, -x, 0 and Q = 0, -x, 0, x
  logic signed [10:0] positive;
  logic signed [10:0] negative;
  logic signed [10:0] mixed_i;
  logic signed [10:0] mixed_q;

  assign positive = 11'(value);
  assign negative = -positive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed_i <= '0;
      mixed_q <= '0;
    end else if (!capture_valid) begin
      mixed_i <= '0;
      mixed_q <= '0;
    end else begin
      unique case (mix_phase)
        2'd0: begin
          mixed_i <= positive;
          mixed_q <= '0;
        end
        2'd1: begin
          mixed_i <= '0;
          mixed_q <= invert ? positive : negative;
        end
        2'd2: begin
          mixed_i <= negative;
          mixed_q <= '0;
        end
        default: begin
          mixed_i <= '0;
          mixed_q <= invert ? negative : positive;
        end
      endcase
    end
  end

  // integrators, wrapping in two's complement
  logic signed [WIDTH-1:0] integrator_i [3];
  logic signed [WIDTH-1:0] integrator_q [3];
  logic signed [WIDTH-1:0] next_i [3];
  logic signed [WIDTH-1:0] next_q [3];

  assign next_i[0] = integrator_i[0] + WIDTH'(mixed_i);
  assign next_i[1] = integrator_i[1] + next_i[0];
  assign next_i[2] = integrator_i[2] + next_i[1];
  assign next_q[0] = integrator_q[0] + WIDTH'(mixed_q);
  assign next_q[1] = integrator_q[1] + next_q[0];
  assign next_q[2] = integrator_q[2] + next_q[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        integrator_i[k] <= '0;
        integrator_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        integrator_i[k] <= next_i[k];
        integrator_q[k] <= next_q[k];
      end
    end
  end

  // combs at the output rate
  logic signed [WIDTH-1:0] delay_i [3];
  logic signed [WIDTH-1:0] delay_q [3];
  logic signed [WIDTH-1:0] comb_i [3];
  logic signed [WIDTH-1:0] comb_q [3];

  assign comb_i[0] = integrator_i[2] - delay_i[0];
  assign comb_i[1] = comb_i[0] - delay_i[1];
  assign comb_i[2] = comb_i[1] - delay_i[2];
  assign comb_q[0] = integrator_q[2] - delay_q[0];
  assign comb_q[1] = comb_q[0] - delay_q[1];
  assign comb_q[2] = comb_q[1] - delay_q[2];

  // round to 12 bits; the comb output stays within +-186,880, so no saturation
  logic signed [WIDTH-1:0] rounded_i;
  logic signed [WIDTH-1:0] rounded_q;

  assign rounded_i = comb_i[2] + WIDTH'(1 << (SHIFT - 1));
  assign rounded_q = comb_q[2] + WIDTH'(1 << (SHIFT - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        delay_i[k] <= '0;
        delay_q[k] <= '0;
      end
      sample <= '0;
    end else if (take) begin
      delay_i[0] <= integrator_i[2];
      delay_i[1] <= comb_i[0];
      delay_i[2] <= comb_i[1];
      delay_q[0] <= integrator_q[2];
      delay_q[1] <= comb_q[0];
      delay_q[2] <= comb_q[1];
      sample.i <= rounded_i[SHIFT +: SAMPLE_BITS];
      sample.q <= rounded_q[SHIFT +: SAMPLE_BITS];
    end
  end

endmodule
