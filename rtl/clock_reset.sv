// Clocks and resets
module clock_reset (
  input  logic core_clk,
  input  logic adc_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic dp_reset_request,
  input  logic fe_reset_request,
  input  logic bist_busy,

  output logic clk_core,
  output logic clk_adc,
  output logic clk_ring,
  output logic clk_out_div,

  output logic rst_core_reg_n,
  output logic rst_core_dp_n,
  output logic rst_adc_fe_n,
  output logic rst_ring_n,

  output logic dp_in_reset,
  output logic fe_in_reset
);

  logic [2:0] divider_count;
  logic       out_div_buffered;
  logic       dp_soft_reset;
  logic       fe_soft_reset;
  logic       dp_released;
  logic       fe_released;

  // test clock selection
  assign clk_core = core_clk;

  clock_mux u_adc_clock_mux (
    .clk0    (adc_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (clk_adc)
  );

  clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (clk_ring)
  );

  // divide core_clk by eight
  always_ff @(posedge clk_core or negedge rst_core_reg_n)
    if (!rst_core_reg_n) divider_count <= '0;
    else                 divider_count <= divider_count + 3'd1;

  // the generated clock out_div_clk is defined on this buffer's output
  clock_buffer u_out_div_buffer (
    .clk_in  (divider_count[2]),
    .clk_out (out_div_buffered)
  );

  clock_mux u_out_div_clock_mux (
    .clk0    (out_div_buffered),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (clk_out_div)
  );

  // drop the soft resets in test mode
  assign dp_soft_reset = (dp_reset_request | bist_busy) & ~test_mode;
  assign fe_soft_reset = fe_reset_request & ~test_mode;

  // synchronize each domain's reset
  reset_sync u_reset_core_reg (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_reg_n)
  );

  reset_sync u_reset_core_dp (
    .clk       (clk_core),
    .rst_in_n  (rst_n & ~dp_soft_reset),
    .test_mode (test_mode),
    .rst_out_n (rst_core_dp_n)
  );

  reset_sync u_reset_adc_fe (
    .clk       (clk_adc),
    .rst_in_n  (rst_n & ~fe_soft_reset),
    .test_mode (test_mode),
    .rst_out_n (rst_adc_fe_n)
  );

  reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_n)
  );

  // report datapath and front-end reset on the core clock
  sync_bit u_dp_state_sync (
    .clk   (clk_core),
    .rst_n (rst_core_reg_n),
    .d     (rst_core_dp_n),
    .q     (dp_released)
  );

  sync_bit u_fe_state_sync (
    .clk   (clk_core),
    .rst_n (rst_core_reg_n),
    .d     (rst_adc_fe_n),
    .q     (fe_released)
  );

  assign dp_in_reset = ~dp_released;
  assign fe_in_reset = ~fe_released;

endmodule
