// Satellite transmitter model
package srx_transmitter_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import srx_tb_pkg::*;

  localparam int SYMBOL_HISTORY = 65536;
  localparam int FRAME_HISTORY  = 64;
  localparam int MAX_FRAME_BYTES = 6144;

  // Frame payload. PAYLOAD_REPEATED sends the held bytes in every frame after a two-byte frame number (high
  // byte first). PAYLOAD_HEADER does the same but ends each frame with HEADER_TAIL_BYTES random bytes.
  typedef enum {PAYLOAD_RANDOM, PAYLOAD_REPEATED, PAYLOAD_HEADER} payload_t;
  localparam int HEADER_TAIL_BYTES = 8;

  class srx_transmitter;
    int frame_length;
    int bytes_per_frame;
    longint symbols_made;
    longint frames_made;
    logic [1:0] symbols [SYMBOL_HISTORY];
    byte unsigned data [FRAME_HISTORY][MAX_FRAME_BYTES];
    logic [5:0] coder_state;
    int unsigned random_state;
    payload_t payload;
    byte unsigned held [MAX_FRAME_BYTES];

    function new(int frame_length, int unsigned seed);
      this.frame_length = frame_length;
      bytes_per_frame = frame_bytes(frame_length);
      random_state = seed | 32'h1;
      coder_state = '0;
      symbols_made = 0;
      frames_made = 0;
      payload = PAYLOAD_RANDOM;
    endfunction

    // Set the payload of the frames made from now on, with new held bytes for a mode that repeats them
    function void set_payload(payload_t mode);
      payload = mode;
      if (mode != PAYLOAD_RANDOM)
        for (int b = 0; b < bytes_per_frame; b++)
          held[b] = 8'(xorshift(random_state) >> 11);
    endfunction

    // Return a data byte of the frame being made
    function byte unsigned payload_byte(int index);
      logic [15:0] number;
      if (payload == PAYLOAD_RANDOM || (payload == PAYLOAD_HEADER && index >= bytes_per_frame - HEADER_TAIL_BYTES))
        return 8'(xorshift(random_state) >> 11);
      number = 16'(frames_made);
      if (index == 0)
        return number[15:8];
      if (index == 1)
        return number[7:0];
      return held[index];
    endfunction

    // Code one bit with the rate 1/2 code (171, 133), newest bit in the MSB
    function logic [1:0] encode(bit data_bit);
      logic [6:0] window;
      window = {data_bit, coder_state};
      coder_state = window[6:1];
      return {^(window & 7'o171), ^(window & 7'o133)};
    endfunction

    // Return one data bit of a stored frame, MSB first
    function bit data_bit(int slot, int index);
      return data[slot][index / 8][7 - index % 8];
    endfunction

    // Build the next frame: unique word, then punctured rate 3/4 data
    function void make_frame();
      longint base;
      int slot;
      logic [1:0] c1;
      logic [1:0] c2;
      logic [1:0] c3;

      base = symbols_made;
      slot = int'(frames_made % FRAME_HISTORY);

      for (int k = 0; k < 32; k++)
        symbols[(base + k) % SYMBOL_HISTORY] = {UW_I[31 - k], UW_Q[31 - k]};

      for (int b = 0; b < bytes_per_frame; b++)
        data[slot][b] = payload_byte(b);

      // send X1 Y1 as the first symbol of a pair, Y2 X3 as the second
      for (int t = 0; t < (frame_length - 32) / 2; t++) begin
        c1 = encode(data_bit(slot, 3 * t));
        c2 = encode(data_bit(slot, 3 * t + 1));
        c3 = encode(data_bit(slot, 3 * t + 2));
        symbols[(base + 32 + 2 * t) % SYMBOL_HISTORY]     = {c1[1], c1[0]};
        symbols[(base + 32 + 2 * t + 1) % SYMBOL_HISTORY] = {c2[0], c3[1]};
      end

      symbols_made += frame_length;
      frames_made++;
    endfunction

    // Return the symbol at an index as {I bit, Q bit}, a 1 sent as -1
    function logic [1:0] symbol(longint index);
      while (index >= symbols_made)
        make_frame();
      if (index < symbols_made - SYMBOL_HISTORY)
        bench_fail($sformatf("transmitter: symbol %0d no longer held", index));
      return symbols[index % SYMBOL_HISTORY];
    endfunction

    // Return a byte of a frame that is still held
    function byte unsigned frame_byte(longint frame, int index);
      return data[frame % FRAME_HISTORY][index];
    endfunction

    // Return the oldest frame still held
    function longint oldest_frame();
      return (frames_made > FRAME_HISTORY) ? frames_made - FRAME_HISTORY : 0;
    endfunction

  endclass

endpackage
