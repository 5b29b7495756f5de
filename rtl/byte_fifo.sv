// Output byte FIFO
module byte_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer, write_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    write;

  // a push into a full FIFO is dropped, also when a pop frees a place in the same cycle
  assign write = push && !full;
  assign empty = (count == '0);
  assign full  = (count == (POINTER_BITS + 1)'(DEPTH));
  assign head  = entries[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries       <= '{default: '0};
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else if (flush) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (write) begin
        entries[write_pointer] <= data;
        write_pointer          <= write_pointer + 1'b1;
      end
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + (POINTER_BITS + 1)'(write) - (POINTER_BITS + 1)'(pop);
    end
  end

endmodule
