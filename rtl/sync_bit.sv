// Bit synchronizer
module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // sync_first is the only flop with an asynchronous input; timing constraints find it by name
  logic              sync_first;
  logic [STAGES-2:0] sync_rest;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sync_first <= 1'b0;
      sync_rest  <= '0;
    end else begin
      sync_first <= d;
      sync_rest  <= (STAGES-1)'({sync_rest, sync_first});
    end

  assign q = sync_rest[STAGES-2];

endmodule
