// Embrune-SRX shared types
package srx_pkg;

  // soft symbols and stream quality
  localparam int SYMBOL_BITS = 6;
  localparam int SNR_CODE_BITS = 4;
  localparam int SOFT_BITS = 4;

  typedef struct packed {
    logic signed [SYMBOL_BITS-1:0] i;
    logic signed [SYMBOL_BITS-1:0] q;
  } symbol_t;

  // frame format
  localparam int UW_LENGTH = 32;
  localparam logic [UW_LENGTH-1:0] UW_I = 32'hC340_6A1A;
  localparam logic [UW_LENGTH-1:0] UW_Q = 32'hEEC4_E799;
  localparam int FRAME_POS_BITS = 15;
  localparam logic [FRAME_POS_BITS-1:0] FRAME_LENGTH_DEFAULT = 15'd24576;

  // front-end sample, 12-bit I and Q at four samples a symbol
  localparam int SAMPLE_BITS = 12;

  typedef struct packed {
    logic signed [SAMPLE_BITS-1:0] i;
    logic signed [SAMPLE_BITS-1:0] q;
  } sample_t;

  // register ring packet, one register node to the next
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [6:0]  address;
    logic [15:0] data;
    logic        done;
  } ring_packet_t;

  // BIST request, broadcast to every SRAM
  typedef struct packed {
    logic       enable;
    logic       memory_enable;
    logic       write_enable;
    logic       read_enable;
    logic [8:0] address;
    logic       background;
    logic       clear;
  } bist_request_t;

  localparam int DESKEW_SRAMS = 8;
  localparam int TRACEBACK_SRAMS = 2;
  localparam int BIST_SRAMS = DESKEW_SRAMS + TRACEBACK_SRAMS;

endpackage
