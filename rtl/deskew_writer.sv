// Deskew buffer write side
module deskew_writer
  import srx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [14:0] cfg_frame_length,
  input  logic        valid,
  input  symbol_t     symbol,
  input  logic [3:0]  snr_code,
  input  logic [14:0] frame_position,
  output logic [10:0] word,             // address of the next symbol
  output logic [2:0]  slot,
  output logic [14:0] next_position,    // frame position of the next symbol
  output logic        write_request,
  output logic [10:0] write_address,
  output logic [63:0] write_data
);

  // The word is written from the staging registers in the cycle after its fifth symbol. A symbol that
  // arrives in that cycle only replaces slot 0 at the edge where the SRAM takes the word.
  symbol_t    staged [5];
  logic [3:0] snr_low, snr_next;
  logic       is_data, data_seen;

  // The word keeps the lowest code of its data symbols. UW symbols are never read as pairs, and
  // their code would blur the first data symbols after a confirming UW.
  assign is_data  = frame_position >= 15'(UW_LENGTH);
  assign snr_next = (slot == 3'd0 || (is_data && !data_seen)) ? snr_code
                  : ((is_data || !data_seen) && snr_code < snr_low) ? snr_code : snr_low;
  assign write_data = {snr_low, staged[4], staged[3], staged[2], staged[1], staged[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged        <= '{default: '0};
      snr_low       <= '0;
      data_seen     <= 1'b0;
      word          <= '0;
      slot          <= '0;
      next_position <= '0;
      write_request <= 1'b0;
      write_address <= '0;
    end else begin
      write_request <= 1'b0;
      if (valid) begin
        staged[slot] <= symbol;
        snr_low      <= snr_next;
        data_seen    <= is_data || (data_seen && slot != 3'd0);
        if (slot == 3'd4) begin
          write_request <= 1'b1;
          write_address <= word;
          word          <= word + 11'd1;
          slot          <= '0;
        end else begin
          slot <= slot + 3'd1;
        end
        next_position <= (frame_position >= cfg_frame_length - 15'd1) ? 15'd0 : frame_position + 15'd1;
      end
    end
  end

endmodule
