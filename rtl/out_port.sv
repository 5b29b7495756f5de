// Parallel output port
module out_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_reg_n,
  input  logic        clk_out_div,
  input  logic        cfg_enable,
  input  logic        stream_lock,
  input  logic        bit_valid,
  input  logic        bit_data,
  input  logic        bit_frame_start,
  output logic [3:0]  out_data,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_lock,
  output logic        overflow,
  output logic [15:0] status_bytes
);

  // byte assembly, MSB first, aligned to the frame start
  logic [6:0] shift;
  logic [2:0] bit_count;
  logic       byte_sof, aligned;
  logic       push;
  logic [8:0] push_entry;

  assign push       = cfg_enable && bit_valid && !bit_frame_start && aligned && (bit_count == 3'd7);
  assign push_entry = {byte_sof, shift[6:0], bit_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift     <= '0;
      bit_count <= '0;
      byte_sof  <= 1'b0;
      aligned   <= 1'b0;
    end else if (!cfg_enable) begin
      aligned   <= 1'b0;
      bit_count <= '0;
    end else if (bit_valid) begin
      if (bit_frame_start) begin
        shift     <= {6'd0, bit_data};
        bit_count <= 3'd1;
        byte_sof  <= 1'b1;
        aligned   <= 1'b1;
      end else if (aligned) begin
        shift     <= {shift[5:0], bit_data};
        bit_count <= bit_count + 3'd1;
        if (bit_count == 3'd7)
          byte_sof <= 1'b0;
      end
    end
  end

  // byte FIFO
  logic       pop, fifo_empty, fifo_full;
  logic [8:0] fifo_head;

  byte_fifo u_fifo (
    .clk   (clk),
    .rst_n (rst_n),
    .flush (!cfg_enable),
    .push  (push),
    .data  (push_entry),
    .pop   (pop),
    .head  (fifo_head),
    .empty (fifo_empty),
    .full  (fifo_full)
  );

  // synchronize the datapath reset
  // rst_n also follows the chip reset through its synchronizer's clear, so it reaches the offer and nibble
  // registers as data only through a synchronizer of its own.
  logic dp_running;

  sync_bit u_dp_reset_sync (
    .clk   (clk),
    .rst_n (rst_reg_n),
    .d     (rst_n),
    .q     (dp_running)
  );

  // The offer registers change only while offer_toggle equals taken_toggle, so the clk_out_div side reads
  // them at an edge where they have been stable for at least one core cycle. Both sides share the core
  // clock's edges, so these are ordinary single-cycle paths and need no synchronizer.
  logic       offer_toggle, offer_sof, taken_toggle, taken_seen;
  logic [7:0] offer_byte;

  assign pop = cfg_enable && dp_running && (offer_toggle == taken_toggle) && !fifo_empty;

  // Withdraw an offer while disabled or in datapath reset, so the other side takes none then. An offer
  // cleared outright could differ from taken_toggle until that side leaves its own clear.
  always_ff @(posedge clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      offer_toggle <= 1'b0;
      offer_sof    <= 1'b0;
      offer_byte   <= '0;
    end else if (!cfg_enable || !dp_running) begin
      offer_toggle <= taken_toggle;
    end else if (pop) begin
      offer_byte   <= fifo_head[7:0];
      offer_sof    <= fifo_head[8];
      offer_toggle <= ~offer_toggle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_seen   <= 1'b0;
      overflow     <= 1'b0;
      status_bytes <= '0;
    end else begin
      if (push && fifo_full)
        overflow <= 1'b1;
      taken_seen <= taken_toggle;
      if (taken_toggle != taken_seen)
        status_bytes <= status_bytes + 16'd1;
    end
  end

  // nibble registers on clk_out_div, high nibble first
  // The datapath reset clears these registers at a clk_out_div edge, so the pins change only just after
  // out_clk rises. Every source holds it far longer than the synchronizer and one out_clk period. rst_reg_n
  // follows rst_n and clears them at once.
  logic       low_phase;
  logic [3:0] low_nibble;

  always_ff @(posedge clk_out_div or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      low_phase    <= 1'b0;
      low_nibble   <= '0;
      taken_toggle <= 1'b0;
      out_data     <= '0;
      out_valid    <= 1'b0;
      out_sof      <= 1'b0;
      out_lock     <= 1'b0;
    end else if (!dp_running) begin
      low_phase    <= 1'b0;
      low_nibble   <= '0;
      taken_toggle <= 1'b0;
      out_data     <= '0;
      out_valid    <= 1'b0;
      out_sof      <= 1'b0;
      out_lock     <= 1'b0;
    end else begin
      out_lock <= stream_lock;
      if (low_phase) begin
        out_data  <= low_nibble;
        out_valid <= 1'b1;
        out_sof   <= 1'b0;
        low_phase <= 1'b0;
      end else if (cfg_enable && offer_toggle != taken_toggle) begin
        out_data     <= offer_byte[7:4];
        out_valid    <= 1'b1;
        out_sof      <= offer_sof;
        low_nibble   <= offer_byte[3:0];
        taken_toggle <= offer_toggle;
        low_phase    <= 1'b1;
      end else begin
        out_data  <= '0;
        out_valid <= 1'b0;
        out_sof   <= 1'b0;
      end
    end
  end

endmodule
