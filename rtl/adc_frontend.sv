// ADC front end
module adc_frontend
  import srx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  adc_a,
  input  logic [9:0]  adc_b,
  input  logic        cfg_adc_twos,
  input  logic        cfg_invert_a,
  input  logic        cfg_invert_b,
  output logic        sample_a_valid,
  output sample_t     sample_a,
  output logic        sample_b_valid,
  output sample_t     sample_b
);

  // capture at the pads
  logic [9:0] capture_a;
  logic [9:0] capture_b;
  logic       capture_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_a <= '0;
      capture_b <= '0;
      capture_valid <= 1'b0;
    end else begin
      capture_a <= adc_a;
      capture_b <= adc_b;
      capture_valid <= 1'b1;
    end
  end

  // mixer and decimation phases of the captured sample
  logic [1:0] mix_phase;
  logic [3:0] decimation_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_phase <= '0;
      decimation_phase <= '0;
    end else if (capture_valid) begin
      mix_phase <= mix_phase + 2'd1;
      decimation_phase <= (decimation_phase == 4'd8) ? 4'd0 : decimation_phase + 4'd1;
    end
  end

  // flag the sample that closes each decimation period
  logic mixed_last;
  logic integrated_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed_last <= 1'b0;
      integrated_last <= 1'b0;
    end else begin
      mixed_last <= capture_valid && (decimation_phase == 4'd8);
      integrated_last <= mixed_last;
    end
  end

  cic_decimator u_channel_a (
    .clk(clk),
    .rst_n(rst_n),
    .capture(capture_a),
    .capture_valid(capture_valid),
    .twos(cfg_adc_twos),
    .invert(cfg_invert_a),
    .mix_phase(mix_phase),
    .take(integrated_last),
    .sample(sample_a)
  );

  cic_decimator u_channel_b (
    .clk(clk),
    .rst_n(rst_n),
    .capture(capture_b),
    .capture_valid(capture_valid),
    .twos(cfg_adc_twos),
    .invert(cfg_invert_b),
    .mix_phase(mix_phase),
    .take(integrated_last),
    .sample(sample_b)
  );

  // one valid pulse a decimation period, both channels together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_a_valid <= 1'b0;
      sample_b_valid <= 1'b0;
    end else begin
      sample_a_valid <= integrated_last;
      sample_b_valid <= integrated_last;
    end
  end

endmodule
