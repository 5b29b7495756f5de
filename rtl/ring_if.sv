// Register ring interface and chip registers
module ring_if
  import srx_pkg::*;
(
  // serial side
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_cs,
  input  logic         ring_di,
  output logic         ring_do,
  output logic         ring_irq,

  // core side and register chain
  input  logic         clk_core,
  input  logic         rst_core_n,
  output ring_packet_t chain_out,
  input  ring_packet_t chain_in,

  // chip registers
  output logic         dp_reset_request,
  output logic         fe_reset_request,
  output logic         cfg_adc_twos,
  output logic         cfg_invert_a,
  output logic         cfg_invert_b,
  input  logic [7:0]   status,
  input  logic [1:0]   fifo_overflow,
  input  logic [4:0]   irq_event
);

  localparam logic [15:0] CHIP_ID = 16'h5352;
  localparam logic [15:0] VERSION = 16'h0100;
  localparam int FRAME_BITS = 32;

  localparam int CTRL       = 0;
  localparam int IRQ_ENABLE = 1;
  localparam int FE_CONFIG  = 2;
  localparam int IRQ_STATUS = 6;

  // serial side

  logic [5:0]  bit_count;
  logic        armed;
  logic [30:0] frame_bits;
  logic        address_edge;
  logic        last_edge;
  logic        issue_read;
  logic        issue_write;
  logic        new_request;
  logic        new_write;
  logic [6:0]  new_address;
  logic [15:0] new_data;

  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_address;
  logic [15:0] request_data;
  logic        pending;
  logic        pending_write;
  logic [6:0]  pending_address;
  logic [15:0] pending_data;
  logic        acknowledge_synced;
  logic        outstanding;
  logic        core_ready;
  logic        frame_read;
  logic        read_answered;
  logic        read_out;
  logic [15:0] response_data;

  // count and shift in the frame
  // A frame already running when reset ends is ignored: counting starts only after ring_cs has been low.
  always_ff @(posedge clk_ring or negedge rst_ring_n)
    if (!rst_ring_n) begin
      bit_count  <= '0;
      frame_bits <= '0;
      armed      <= 1'b0;
    end else if (!ring_cs) begin
      bit_count  <= '0;
      armed      <= 1'b1;
    end else if (armed && bit_count != 6'(FRAME_BITS)) begin
      bit_count  <= bit_count + 6'd1;
      frame_bits <= {frame_bits[29:0], ring_di};
    end

  // issue reads once the address is in, writes once the data is in
  assign address_edge = ring_cs && bit_count == 6'd7;
  assign last_edge    = ring_cs && bit_count == 6'(FRAME_BITS - 1);
  assign issue_read   = address_edge && !frame_bits[6] && core_ready;
  assign issue_write  = last_edge && frame_bits[30] && core_ready;
  assign new_request  = issue_read || issue_write;
  assign new_write    = issue_write;
  assign new_address  = issue_write ? frame_bits[29:23] : {frame_bits[5:0], ring_di};
  assign new_data     = issue_write ? {frame_bits[14:0], ring_di} : '0;
  assign outstanding  = request_toggle != acknowledge_synced;

  // hold one request for the core side and queue at most one more
  always_ff @(posedge clk_ring or negedge rst_ring_n)
    if (!rst_ring_n) begin
      request_toggle  <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
      pending         <= 1'b0;
      pending_write   <= 1'b0;
      pending_address <= '0;
      pending_data    <= '0;
    end else if (new_request && (outstanding || pending)) begin
      pending         <= 1'b1;
      pending_write   <= new_write;
      pending_address <= new_address;
      pending_data    <= new_data;
    end else if (new_request) begin
      request_toggle  <= ~request_toggle;
      request_write   <= new_write;
      request_address <= new_address;
      request_data    <= new_data;
    end else if (pending && !outstanding) begin
      request_toggle  <= ~request_toggle;
      request_write   <= pending_write;
      request_address <= pending_address;
      request_data    <= pending_data;
      pending         <= 1'b0;
    end

  // send read data only if it arrived before the first data bit is due
  assign read_answered = frame_read && !outstanding && !pending;

  always_ff @(posedge clk_ring or negedge rst_ring_n)
    if (!rst_ring_n) begin
      frame_read <= 1'b0;
      read_out   <= 1'b0;
      ring_do    <= 1'b0;
    end else begin
      if (!ring_cs)
        frame_read <= 1'b0;
      else if (issue_read)
        frame_read <= 1'b1;

      if (ring_cs && bit_count == 6'd15)
        read_out <= read_answered;
      else if (!ring_cs || bit_count >= 6'd30)
        read_out <= 1'b0;

      if (ring_cs && bit_count == 6'd15)
        ring_do <= read_answered & response_data[15];
      else if (ring_cs && bit_count >= 6'd16 && bit_count <= 6'd30)
        ring_do <= read_out & response_data[4'(6'd30 - bit_count)];
      else
        ring_do <= 1'b0;
    end

  // crossings

  logic request_synced;
  logic acknowledge_toggle;
  logic core_alive;
  logic irq_pending;

  sync_bit u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  sync_bit u_acknowledge_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_synced)
  );

  sync_bit u_core_ready_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (core_alive),
    .q     (core_ready)
  );

  sync_bit u_irq_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (irq_pending),
    .q     (ring_irq)
  );

  // core side

  logic         request_seen;
  logic         waiting;
  ring_packet_t launch;

  // take a request, send it round the chain and hold the answer
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      core_alive         <= 1'b0;
      request_seen       <= 1'b0;
      waiting            <= 1'b0;
      launch             <= '0;
      response_data      <= '0;
      acknowledge_toggle <= 1'b0;
    end else begin
      core_alive   <= 1'b1;
      launch.valid <= 1'b0;

      if (!waiting && request_synced != request_seen) begin
        request_seen   <= request_synced;
        waiting        <= 1'b1;
        launch.valid   <= 1'b1;
        launch.write   <= request_write;
        launch.address <= request_address;
        launch.data    <= request_data;
        launch.done    <= 1'b0;
      end

      if (waiting && chain_in.valid) begin
        waiting            <= 1'b0;
        response_data      <= (chain_in.done && !chain_in.write) ? chain_in.data : '0;
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end

  // node 0

  logic [3*16-1:0] node_config;
  logic [5*16-1:0] node_status;
  logic [15:0]     node_write_strobe;
  logic [15:0]     node_write_data;
  logic [15:0]     node_write_lock;
  logic [15:0]     control;
  logic [15:0]     irq_enable;
  logic [15:0]     fe_config;
  logic [5:0]      irq_status;
  logic            config_error;

  assign control    = node_config[16*CTRL       +: 16];
  assign irq_enable = node_config[16*IRQ_ENABLE +: 16];
  assign fe_config  = node_config[16*FE_CONFIG  +: 16];

  // FE_CONFIG may change only while the front end is held in reset
  assign node_write_lock = 16'(!control[1]) << FE_CONFIG;

  assign node_status = {
    {14'd0, fifo_overflow},
    {10'd0, irq_status},
    {8'd0,  status},
    VERSION,
    CHIP_ID
  };

  reg_node #(
    .NODE_ID      (3'd0),
    .CONFIGS      (3),
    .CONFIG_RESET ('0),
    .CONFIG_MASK  ({16'h0007, 16'h003F, 16'h0003}),
    .STATUSES     (5)
  ) u_node_0 (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .chain_in     (launch),
    .chain_out    (chain_out),
    .config_value (node_config),
    .status_value (node_status),
    .write_lock   (node_write_lock),
    .write_strobe (node_write_strobe),
    .write_data   (node_write_data),
    .read_strobe  ()
  );

  assign dp_reset_request = control[0];
  assign fe_reset_request = control[1];
  assign cfg_adc_twos     = fe_config[0];
  assign cfg_invert_a     = fe_config[1];
  assign cfg_invert_b     = fe_config[2];

  // interrupt status, new events win over a clear in the same cycle
  assign config_error = node_write_strobe[FE_CONFIG] & ~control[1];

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      irq_status  <= '0;
      irq_pending <= 1'b0;
    end else begin
      irq_status  <= (irq_status & ~(node_write_strobe[IRQ_STATUS] ? node_write_data[5:0] : 6'd0))
                   | {config_error, irq_event};
      irq_pending <= |(irq_status & irq_enable[5:0]);
    end

endmodule
