// Decoded bit reversal buffer
module bit_reversal #(
  parameter int BITS = 256
) (
  input  logic gated_clk,
  input  logic rst_n,
  input  logic push,
  input  logic push_bit,
  output logic head_bit
);

  logic [BITS-1:0] stack;

  // push at the bottom, otherwise pop from it; the clock runs only for push and pop
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stack <= '0;
    end else if (push) begin
      stack <= {stack[BITS-2:0], push_bit};
    end else begin
      stack <= {1'b0, stack[BITS-1:1]};
    end
  end

  assign head_bit = stack[0];

endmodule
