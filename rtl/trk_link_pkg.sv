// Control symbol codes and CRC functions of the serial link layer.
package trk_link_pkg;

  // DELIMITERS
  localparam logic [7:0] DELIM_SC = 8'h1C;
  localparam logic [7:0] DELIM_PD = 8'h7C;

  // STYPE0 CODES
  localparam logic [2:0] S0_ACCEPTED     = 3'b000;
  localparam logic [2:0] S0_RETRY        = 3'b001;
  localparam logic [2:0] S0_NOT_ACCEPTED = 3'b010;
  localparam logic [2:0] S0_STATUS       = 3'b100;
  localparam logic [2:0] S0_RESPONSE     = 3'b110;

  // STYPE1 CODES
  localparam logic [2:0] S1_SOP          = 3'b000;
  localparam logic [2:0] S1_STOMP        = 3'b001;
  localparam logic [2:0] S1_EOP          = 3'b010;
  localparam logic [2:0] S1_RESTART      = 3'b011;
  localparam logic [2:0] S1_LINK_REQUEST = 3'b100;
  localparam logic [2:0] S1_TRUNK        = 3'b110;
  localparam logic [2:0] S1_NOP          = 3'b111;

  // CMD VALUES
  localparam logic [2:0] CMD_INPUT_STATUS  = 3'b100;
  localparam logic [2:0] CMD_TRUNK_REQUEST = 3'b000;
  localparam logic [2:0] CMD_TRUNK_ACK     = 3'b001;
  localparam logic [2:0] CMD_TRUNK_DONE    = 3'b010;

  // PARAMETER1 VALUES
  localparam logic [4:0] BUFFER_STATUS = 5'h1F;
  localparam logic [4:0] PORT_OK       = 5'b10000;
  localparam logic [4:0] CAUSE_ACKID   = 5'd1;
  localparam logic [4:0] CAUSE_SYMBOL  = 5'd2;
  localparam logic [4:0] CAUSE_CRC     = 5'd4;
  localparam logic [4:0] CAUSE_ILLEGAL = 5'd5;

  // CRC-5 over symbol bits 23 to 5
  function automatic logic [4:0] crc5(input logic [18:0] body);
    logic [4:0] crc;
    logic       feedback;
    crc = 5'b11111;
    for (int i = 18; i >= 0; i--) begin
      feedback = crc[4] ^ body[i];
      crc = {crc[3:0], 1'b0} ^ ({5{feedback}} & 5'b10101);
    end
    return crc;
  endfunction

  // CRC-16 STEPS
  function automatic logic [15:0] crc16_word(input logic [15:0] crc_in, input logic [31:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0} ^ ({16{feedback}} & 16'h1021);
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_half(input logic [15:0] crc_in, input logic [15:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0} ^ ({16{feedback}} & 16'h1021);
    end
    return crc;
  endfunction

  // Control symbol word, character 0 is the delimiter
  function automatic logic [31:0] symbol_word(input logic [2:0] stype0, input logic [4:0] param0,
                                              input logic [4:0] param1, input logic [2:0] stype1,
                                              input logic [2:0] cmd);
    logic [18:0] body;
    body = {stype0, param0, param1, stype1, cmd};
    return {(stype1 == S1_NOP || stype1 == S1_TRUNK) ? DELIM_SC : DELIM_PD, body, crc5(body)};
  endfunction

endpackage
