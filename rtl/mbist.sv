// March C- memory BIST
module mbist
  import srx_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  output logic          busy,
  output logic          done,
  output logic          pass,
  output logic [9:0]    fail,
  output bist_request_t bist,
  input  logic [9:0]    sram_fail
);

  localparam int ELEMENTS = 6;
  localparam logic [8:0] LAST_ADDRESS = 9'd511;

  // March C- elements: {up/down w0; up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up/down r0}
  localparam logic [7:0] ELEMENT_READS  = 8'b00111110;
  localparam logic [7:0] ELEMENT_WRITES = 8'b00011111;
  localparam logic [7:0] ELEMENT_DOWN   = 8'b00011000;
  localparam logic [7:0] READ_VALUE     = 8'b00010100;
  localparam logic [7:0] WRITE_VALUE    = 8'b00001010;

  logic [2:0] element;
  logic [8:0] address;
  logic       write_phase;
  logic       running;
  logic       last_operation;
  logic       element_done;
  logic [2:0] drain;

  // step through elements, addresses and operations
  assign element_done   = write_phase || !ELEMENT_WRITES[element] || !ELEMENT_READS[element]
                          ? (ELEMENT_DOWN[element] ? address == '0 : address == LAST_ADDRESS)
                          : 1'b0;
  assign last_operation = element == 3'(ELEMENTS - 1) && element_done;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running     <= 1'b0;
      busy        <= 1'b0;
      done        <= 1'b0;
      element     <= '0;
      address     <= '0;
      write_phase <= 1'b0;
      drain       <= '0;
    end else if (!busy) begin
      if (start) begin
        running     <= 1'b1;
        busy        <= 1'b1;
        done        <= 1'b0;
        element     <= '0;
        address     <= '0;
        write_phase <= !ELEMENT_READS[0];
      end
    end else if (running) begin
      if (last_operation) begin
        running <= 1'b0;
        drain   <= '1;
      end else if (ELEMENT_READS[element] && ELEMENT_WRITES[element] && !write_phase) begin
        write_phase <= 1'b1;
      end else if (element_done) begin
        element     <= element + 3'd1;
        address     <= ELEMENT_DOWN[element + 3'd1] ? LAST_ADDRESS : '0;
        write_phase <= !ELEMENT_READS[element + 3'd1];
      end else begin
        address     <= ELEMENT_DOWN[element] ? address - 9'd1 : address + 9'd1;
        write_phase <= !ELEMENT_READS[element];
      end
    end else begin
      // wait for the wrappers to check the last reads
      drain <= drain >> 1;
      if (drain == 3'd1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end

  // broadcast request, registered
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bist <= '0;
    end else begin
      bist.enable        <= busy;
      bist.memory_enable <= running;
      bist.write_enable  <= running && write_phase;
      bist.read_enable   <= running && !write_phase;
      bist.address       <= address;
      bist.background    <= write_phase ? WRITE_VALUE[element] : READ_VALUE[element];
      bist.clear         <= !busy && start;
    end

  // hide the previous run's flags until the wrappers have cleared them
  assign fail = bist.clear ? '0 : sram_fail;

  assign pass = done && fail == '0;

endmodule
