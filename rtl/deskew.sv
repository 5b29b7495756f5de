// Dual-stream deskew buffer
module deskew
  import srx_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [14:0]   cfg_frame_length,
  input  logic          a_valid,
  input  symbol_t       a_symbol,
  input  logic [3:0]    a_snr_code,
  input  logic [7:0]    a_symbol_phase,
  input  logic [14:0]   a_frame_position,
  input  logic          a_frame_start_seen,
  input  logic          a_frame_lock,
  input  logic          b_valid,
  input  symbol_t       b_symbol,
  input  logic [3:0]    b_snr_code,
  input  logic [7:0]    b_symbol_phase,
  input  logic [14:0]   b_frame_position,
  input  logic          b_frame_start_seen,
  input  logic          b_frame_lock,
  output logic          pair_valid,
  output symbol_t       pair_a_symbol,
  output symbol_t       pair_b_symbol,
  output logic [3:0]    pair_a_snr_code,
  output logic [3:0]    pair_b_snr_code,
  output logic          pair_data_start,
  output logic          pair_is_data,
  output logic [15:0]   status_skew,
  output logic [15:0]   status_deskew,
  input  logic          bist_rst_n,
  input  bist_request_t bist,
  output logic [7:0]    bist_fail
);

  // write side, A at index 0
  logic [10:0] write_word [2];
  logic [2:0]  write_slot [2];
  logic [14:0] next_position [2];
  logic [1:0]  write_request;
  logic [10:0] write_address [2];
  logic [63:0] write_data [2];

  deskew_writer u_writer_a (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_frame_length (cfg_frame_length),
    .valid            (a_valid),
    .symbol           (a_symbol),
    .snr_code         (a_snr_code),
    .frame_position   (a_frame_position),
    .word             (write_word[0]),
    .slot             (write_slot[0]),
    .next_position    (next_position[0]),
    .write_request    (write_request[0]),
    .write_address    (write_address[0]),
    .write_data       (write_data[0])
  );

  deskew_writer u_writer_b (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_frame_length (cfg_frame_length),
    .valid            (b_valid),
    .symbol           (b_symbol),
    .snr_code         (b_snr_code),
    .frame_position   (b_frame_position),
    .word             (write_word[1]),
    .slot             (write_slot[1]),
    .next_position    (next_position[1]),
    .write_request    (write_request[1]),
    .write_address    (write_address[1]),
    .write_data       (write_data[1])
  );

  // read side
  logic [7:0]  symbol_phase [2];
  logic [1:0]  fresh_sign [2];
  logic [1:0]  read_enable, probe_enable;
  logic [10:0] read_word [2], probe_word [2];
  logic [63:0] read_data [2][4];
  symbol_t     pair_symbol [2];
  logic [3:0]  pair_snr_code [2];

  deskew_reader u_reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_frame_length (cfg_frame_length),
    .valid            ({b_valid, a_valid}),
    .symbol_phase     (symbol_phase),
    .frame_start_seen ({b_frame_start_seen, a_frame_start_seen}),
    .frame_lock       ({b_frame_lock, a_frame_lock}),
    .write_word       (write_word),
    .write_slot       (write_slot),
    .next_position    (next_position),
    .write_request    (write_request),
    .fresh_sign       (fresh_sign),
    .fresh_coded      ({b_snr_code != 4'd0, a_snr_code != 4'd0}),
    .read_enable      (read_enable),
    .read_word        (read_word),
    .probe_enable     (probe_enable),
    .probe_word       (probe_word),
    .read_data        (read_data),
    .pair_valid       (pair_valid),
    .pair_symbol      (pair_symbol),
    .pair_snr_code    (pair_snr_code),
    .pair_data_start  (pair_data_start),
    .status_skew      (status_skew),
    .status_deskew    (status_deskew)
  );

  assign symbol_phase[0] = a_symbol_phase;
  assign symbol_phase[1] = b_symbol_phase;
  assign fresh_sign[0]   = {a_symbol.i[SYMBOL_BITS-1], a_symbol.q[SYMBOL_BITS-1]};
  assign fresh_sign[1]   = {b_symbol.i[SYMBOL_BITS-1], b_symbol.q[SYMBOL_BITS-1]};

  assign pair_a_symbol   = pair_symbol[0];
  assign pair_b_symbol   = pair_symbol[1];
  assign pair_a_snr_code = pair_snr_code[0];
  assign pair_b_snr_code = pair_snr_code[1];
  assign pair_is_data    = pair_valid;

  // four SRAMs a stream, picked by word address bits [10:9]; a write always wins the port, and the pairing
  // check reads only in cycles without a pair read
  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic       write_here, read_here, probe_here;
      logic [8:0] address;

      assign write_here = write_request[stream] && (write_address[stream][10:9] == 2'(bank));
      assign probe_here = probe_enable[stream] && (probe_word[stream][10:9] == 2'(bank));
      assign read_here  = (read_enable[stream] && (read_word[stream][10:9] == 2'(bank))) || probe_here;
      assign address    = write_here ? write_address[stream][8:0] :
                          probe_here ? probe_word[stream][8:0] : read_word[stream][8:0];

      sram_512x64 u_sram (
        .clk        (clk),
        .enable     (write_here || read_here),
        .write      (write_here),
        .address    (address),
        .write_data (write_data[stream]),
        .read_data  (read_data[stream][bank]),
        .bist_rst_n (bist_rst_n),
        .bist       (bist),
        .bist_fail  (bist_fail[4 * stream + bank])
      );
    end
  end

endmodule
