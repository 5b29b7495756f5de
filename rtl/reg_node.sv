// Register ring node
module reg_node
  import srx_pkg::*;
#(
  parameter logic [2:0]             NODE_ID      = 3'd0,
  parameter int                     CONFIGS      = 1,
  parameter logic [CONFIGS*16-1:0]  CONFIG_RESET = '0,
  parameter logic [CONFIGS*16-1:0]  CONFIG_MASK  = '1,
  parameter int                     STATUSES     = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  ring_packet_t             chain_in,
  output ring_packet_t             chain_out,
  output logic [CONFIGS*16-1:0]    config_value,
  input  logic [STATUSES*16-1:0]   status_value,
  input  logic [15:0]              write_lock,
  output logic [15:0]              write_strobe,
  output logic [15:0]              write_data,
  output logic [15:0]              read_strobe
);

  localparam int REGISTERS = CONFIGS + STATUSES;

  logic [3:0]                  index;
  logic                        selected;
  logic                        mapped;
  logic [16*16-1:0]            readable;
  logic [15:0]                 read_value;
  logic [15:0]                 index_decoded;

  initial assert (REGISTERS <= 16) else $error("reg_node %0d has %0d registers", NODE_ID, REGISTERS);

  // decode the packet
  assign index         = chain_in.address[3:0];
  assign selected      = chain_in.valid & ~chain_in.done & (chain_in.address[6:4] == NODE_ID);
  assign mapped        = 32'(index) < REGISTERS;
  assign index_decoded = (selected && mapped) ? 16'(1) << index : '0;
  assign readable      = 256'({status_value, config_value});
  assign read_value    = readable[16*index +: 16];

  // configuration registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      config_value <= CONFIG_RESET;
    end else if (chain_in.write) begin
      for (int k = 0; k < CONFIGS; k++)
        if (index_decoded[k] && !write_lock[k])
          config_value[16*k +: 16] <= chain_in.data & CONFIG_MASK[16*k +: 16];
    end

  // strobes towards the unit
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_strobe <= '0;
      read_strobe  <= '0;
      write_data   <= '0;
    end else begin
      write_strobe <= chain_in.write ? index_decoded : '0;
      read_strobe  <= chain_in.write ? '0 : index_decoded;
      if (selected && chain_in.write)
        write_data <= chain_in.data;
    end

  // pass the packet on, answered if it was ours
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      chain_out <= '0;
    end else begin
      chain_out <= chain_in;
      if (selected && mapped) begin
        chain_out.done <= 1'b1;
        if (!chain_in.write)
          chain_out.data <= read_value;
      end
    end

endmodule
