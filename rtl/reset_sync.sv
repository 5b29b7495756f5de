// Reset synchronizer
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  // assert at once, release on the clock
  sync_bit #(.STAGES(STAGES)) u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // Pass the raw reset in test mode, so that only rst_n resets the scan flops. An OR is used
  // instead of a multiplexer because the raw reset also clears the synchronizer, so both terms
  // fall together and the output cannot glitch.
  assign rst_out_n = released | (test_mode & rst_in_n);

endmodule
