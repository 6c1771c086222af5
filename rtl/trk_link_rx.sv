// Link receiver with symbol decode, packet checks and acknowledgement requests.
module trk_link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_k,
  input  logic        room,
  input  logic        rx_hold,         // retry every packet that starts
  input  logic        rx_discard,      // accept every packet that starts, then drop it

  output logic        rxw_valid,
  output logic [31:0] rxw_data,
  output logic        rxw_first,
  output logic        rxw_end,
  output logic        rxw_good,

  output logic        ack_valid,       // acknowledgement for the transmitter to send
  output logic [2:0]  ack_type,
  output logic [4:0]  ack_param0,
  output logic [4:0]  ack_param1,
  output logic        rcv_valid,       // stype0 received for the transmitter
  output logic [2:0]  rcv_type,
  output logic [4:0]  rcv_param,

  output logic [4:0]  expected,
  output logic        retry_stopped,
  output logic        error_stopped,
  output logic        ev_rx_packet,
  output logic        ev_rx_error,
  output logic        ev_retry,
  output logic        ev_link_request,
  output logic        ev_trunk_request,
  output logic        ev_trunk_ack,
  output logic        ev_trunk_done,
  output logic        ev_restart_discard
);

  import trk_link_pkg::*;

  // INPUT REGISTER
  logic        word_valid;
  logic [31:0] word;
  logic [3:0]  word_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= rx_valid && enable;
  end

  always_ff @(posedge clk) begin
    word   <= rx_data;
    word_k <= rx_k;
  end

  // DECODE
  logic       live;
  logic       is_symbol;
  logic       symbol_good;
  logic       is_data;
  logic [2:0] stype0;
  logic [2:0] stype1;
  logic [2:0] cmd;
  logic       receiving;
  logic       trunk_symbol;

  assign live        = word_valid && enable;
  assign is_symbol   = word_k == 4'b1000 && (word[31:24] == DELIM_SC || word[31:24] == DELIM_PD);
  assign symbol_good = is_symbol && crc5(word[23:5]) == word[4:0];
  assign is_data     = word_k == 4'b0000;
  assign stype0      = word[23:21];
  assign stype1      = word[10:8];
  assign cmd         = word[7:5];
  assign receiving   = !retry_stopped && !error_stopped;

  // Trunk-restart symbols are taken in every state and leave a packet in progress alone
  assign trunk_symbol = live && symbol_good && stype1 == S1_TRUNK;

  // PACKET STATE
  logic        packet_active;
  logic [6:0]  word_count;      // link words of the packet so far
  logic [15:0] crc;
  logic [31:0] held;            // previous link word, released when the next one arrives
  logic        started;
  logic        crc_good;
  logic        dropped;         // accepted under rx_discard, never kept

  assign started  = packet_active && word_count >= 7'd2;
  assign crc_good = crc == 16'h0000 && word_count >= 7'd3;

  // EVENTS
  logic       judge;
  logic       begin_packet;
  logic       discard;
  logic       respond;
  logic       leave_retry;
  logic       accept_word;
  logic       retry;
  logic       error;
  logic [4:0] cause;
  logic       packet_good;

  always_comb begin
    judge        = 1'b0;
    begin_packet = 1'b0;
    discard      = 1'b0;
    respond      = 1'b0;
    leave_retry  = 1'b0;
    accept_word  = 1'b0;
    retry        = 1'b0;
    error        = 1'b0;
    cause        = CAUSE_ILLEGAL;
    if (live) begin
      if (symbol_good) begin
        case (stype1)
          S1_SOP: begin
            judge        = receiving && packet_active;
            begin_packet = receiving;
          end
          S1_EOP: begin
            judge = receiving && packet_active;
            error = receiving && !packet_active;
          end
          S1_STOMP:        discard = packet_active;
          S1_RESTART: begin
            discard     = packet_active;
            leave_retry = retry_stopped;
          end
          S1_LINK_REQUEST: begin
            discard = packet_active;
            respond = 1'b1;
          end
          default: ;
        endcase
      end else if (is_symbol) begin
        error = receiving;
        cause = CAUSE_SYMBOL;
      end else if (!is_data) begin
        error = receiving;
      end else if (receiving) begin
        if (!packet_active) begin
          error = 1'b1;
        end else if (word_count == 7'd0) begin
          if (word[31:27] != expected) begin
            error = 1'b1;
            cause = CAUSE_ACKID;
          end else if (!room || rx_hold) begin
            retry = 1'b1;
          end else begin
            accept_word = 1'b1;
          end
        end else if (word_count == 7'd70) begin
          error = 1'b1;
        end else begin
          accept_word = 1'b1;
        end
      end
    end
    if (judge && !crc_good) begin
      error = 1'b1;
      cause = CAUSE_CRC;
    end
  end

  assign packet_good = judge && crc_good;

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      retry_stopped <= 1'b0;
      error_stopped <= 1'b0;
      expected      <= '0;
      word_count    <= '0;
    end else if (!enable) begin
      packet_active <= 1'b0;
      retry_stopped <= 1'b0;
      error_stopped <= 1'b0;
    end else begin
      if (error) begin
        packet_active <= 1'b0;
        retry_stopped <= 1'b0;
        error_stopped <= 1'b1;
      end else if (retry) begin
        packet_active <= 1'b0;
        retry_stopped <= 1'b1;
      end else if (respond) begin
        packet_active <= 1'b0;
        retry_stopped <= 1'b0;
        error_stopped <= 1'b0;
      end else if (begin_packet) begin
        packet_active <= 1'b1;
        word_count    <= '0;
      end else if (discard || judge) begin
        packet_active <= 1'b0;
        if (leave_retry)
          retry_stopped <= 1'b0;
      end else if (leave_retry) begin
        retry_stopped <= 1'b0;
      end else if (accept_word) begin
        word_count <= word_count + 7'd1;
      end

      if (packet_good)
        expected <= expected + 5'd1;
    end
  end

  // CRC runs over every link word including both CRC fields, a good packet leaves zero
  always_ff @(posedge clk) begin
    if (begin_packet)
      crc <= 16'hFFFF;
    else if (accept_word)
      crc <= crc16_word(crc, (word_count == 7'd0) ? {6'd0, word[25:0]} : word);
    if (accept_word)
      held <= (word_count == 7'd0) ? {5'd0, word[26:0]} : word;
    if (accept_word && word_count == 7'd0)
      dropped <= rx_discard;
  end

  // DATA TO THE REORDER BUFFER
  // Word k is passed on when word k+1 arrives, so the CRC word at the end is never passed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxw_valid <= 1'b0;
      rxw_first <= 1'b0;
      rxw_end   <= 1'b0;
      rxw_good  <= 1'b0;
    end else begin
      rxw_valid <= accept_word && word_count != 7'd0;
      rxw_first <= accept_word && word_count == 7'd1;
      rxw_end   <= started && (packet_good || error || discard || !enable);
      rxw_good  <= packet_good && !dropped;
    end
  end

  always_ff @(posedge clk)
    if (accept_word)
      rxw_data <= (word_count <= 7'd20) ? held : {held[15:0], word[31:16]};

  // ACKNOWLEDGEMENTS AND RECEIVED STYPE0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_valid    <= 1'b0;
      rcv_valid    <= 1'b0;
      ev_rx_packet <= 1'b0;
      ev_rx_error  <= 1'b0;
      ev_retry     <= 1'b0;
    end else begin
      ack_valid    <= packet_good || error || retry || respond;
      rcv_valid    <= live && symbol_good &&
                      (stype0 == S0_ACCEPTED || stype0 == S0_RETRY ||
                       stype0 == S0_NOT_ACCEPTED || stype0 == S0_RESPONSE);
      ev_rx_packet <= packet_good;
      ev_rx_error  <= error;
      ev_retry     <= retry;
    end
  end

  always_ff @(posedge clk) begin
    rcv_type  <= stype0;
    rcv_param <= word[20:16];
    if (packet_good) begin
      ack_type   <= S0_ACCEPTED;
      ack_param0 <= expected;
      ack_param1 <= BUFFER_STATUS;
    end else if (error) begin
      ack_type   <= S0_NOT_ACCEPTED;
      ack_param0 <= expected;
      ack_param1 <= cause;
    end else if (retry) begin
      ack_type   <= S0_RETRY;
      ack_param0 <= expected;
      ack_param1 <= BUFFER_STATUS;
    end else begin
      ack_type   <= S0_RESPONSE;
      ack_param0 <= expected;
      ack_param1 <= PORT_OK;
    end
  end

  // RESTART EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_link_request    <= 1'b0;
      ev_trunk_request   <= 1'b0;
      ev_trunk_ack       <= 1'b0;
      ev_trunk_done      <= 1'b0;
      ev_restart_discard <= 1'b0;
    end else begin
      ev_link_request    <= respond;
      ev_trunk_request   <= trunk_symbol && cmd == CMD_TRUNK_REQUEST;
      ev_trunk_ack       <= trunk_symbol && cmd == CMD_TRUNK_ACK;
      ev_trunk_done      <= trunk_symbol && cmd == CMD_TRUNK_DONE;
      ev_restart_discard <= packet_good && dropped;
    end
  end

endmodule
