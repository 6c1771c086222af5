`timescale 1ns/1ps

package trk_bench_pkg;

  // CONTROL SYMBOL CODES
  localparam logic [2:0] STYPE0_ACCEPTED      = 3'b000;
  localparam logic [2:0] STYPE0_RETRY         = 3'b001;
  localparam logic [2:0] STYPE0_NOT_ACCEPTED  = 3'b010;
  localparam logic [2:0] STYPE0_STATUS        = 3'b100;
  localparam logic [2:0] STYPE0_LINK_RESPONSE = 3'b110;

  localparam logic [2:0] STYPE1_SOP          = 3'b000;
  localparam logic [2:0] STYPE1_STOMP        = 3'b001;
  localparam logic [2:0] STYPE1_EOP          = 3'b010;
  localparam logic [2:0] STYPE1_RESTART      = 3'b011;
  localparam logic [2:0] STYPE1_LINK_REQUEST = 3'b100;
  localparam logic [2:0] STYPE1_TRUNK        = 3'b110;
  localparam logic [2:0] STYPE1_NOP          = 3'b111;

  localparam logic [2:0] CMD_INPUT_STATUS = 3'b100;
  localparam logic [2:0] CMD_REQUEST      = 3'b000;
  localparam logic [2:0] CMD_ACKNOWLEDGE  = 3'b001;
  localparam logic [2:0] CMD_DONE         = 3'b010;

  localparam logic [4:0] CAUSE_ACKID     = 5'd1;
  localparam logic [4:0] CAUSE_SYMBOL    = 5'd2;
  localparam logic [4:0] CAUSE_CRC       = 5'd4;
  localparam logic [4:0] CAUSE_CHARACTER = 5'd5;

  localparam logic [4:0] BUFFER_STATUS = 5'h1F;
  localparam logic [4:0] PORT_OK       = 5'b10000;

  localparam logic [7:0] DELIMITER_SC = 8'h1C;
  localparam logic [7:0] DELIMITER_PD = 8'h7C;

  localparam int MAX_PACKET_BYTES = 276;
  localparam int MIN_PACKET_BYTES = 8;
  localparam int MAX_LINK_WORDS   = 70;

  // REGISTER MAP
  localparam logic [11:0] REG_ID                 = 12'h000;
  localparam logic [11:0] REG_LINK_ENABLE        = 12'h004;
  localparam logic [11:0] REG_HASH_SALT          = 12'h008;
  localparam logic [11:0] REG_ACK_TIMEOUT        = 12'h00C;
  localparam logic [11:0] REG_GAP_TIMEOUT        = 12'h010;
  localparam logic [11:0] REG_LINK_BIAS          = 12'h014;
  localparam logic [11:0] REG_FLOWS              = 12'h018;
  localparam logic [11:0] REG_RESTART_STATUS     = 12'h01C;
  localparam logic [11:0] REG_LINK_STATUS        = 12'h040;
  localparam logic [11:0] REG_TX_PACKETS         = 12'h080;
  localparam logic [11:0] REG_RX_PACKETS         = 12'h084;
  localparam logic [11:0] REG_RX_ERRORS          = 12'h088;
  localparam logic [11:0] REG_RETRIES            = 12'h08C;
  localparam logic [11:0] REG_GAP_RELEASES       = 12'h0C0;
  localparam logic [11:0] REG_LATE_DROPS         = 12'h0C4;
  localparam logic [11:0] REG_TX_LOST            = 12'h0C8;
  localparam logic [11:0] REG_FABRIC_OUT_PACKETS = 12'h0CC;
  localparam logic [11:0] REG_RESTARTS           = 12'h0D0;
  localparam logic [11:0] REG_RESTART_DISCARDS   = 12'h0D4;
  localparam logic [11:0] REG_RESTART_FLUSHES    = 12'h0D8;
  localparam logic [11:0] REG_RESTART_TIMEOUTS   = 12'h0DC;

  localparam logic [31:0] ID_VALUE = 32'h5254_0100;
  localparam logic [31:0] RESTART_STATUS_RESET = 32'h0000_0003;

  // PACKET
  class trk_packet;
    byte unsigned data[$];
    int           id;
    int           order;          // global position at fabric_in, -1 for direct drive
    int           link;
    logic [4:0]   ackid;
    longint       start_at;       // partner holds the packet until this cycle
    longint       sop_seen_cycle;
    longint       end_cycle;
    longint       accept_cycle;
    int           pause_after_word;
    int           pause_cycles;

    function new();
      id = -1;
      order = -1;
      link = -1;
      ackid = '0;
      start_at = 0;
      sop_seen_cycle = -1;
      end_cycle = -1;
      accept_cycle = -1;
      pause_after_word = -1;
      pause_cycles = 0;
    endfunction

    function int length();
      return data.size();
    endfunction

    function logic [15:0] tag();
      return {data[2], data[3]};
    endfunction

    function trk_packet copy();
      trk_packet other = new();
      other.data = data;
      other.id = id;
      other.order = order;
      other.link = link;
      other.ackid = ackid;
      other.start_at = start_at;
      other.pause_after_word = pause_after_word;
      other.pause_cycles = pause_cycles;
      return other;
    endfunction
  endclass

  // CRC ROUTINES
  function automatic logic [4:0] crc5(input logic [23:0] symbol);
    logic [4:0] crc;
    logic       feedback;
    crc = 5'b11111;
    for (int i = 23; i >= 5; i--) begin
      feedback = crc[4] ^ symbol[i];
      crc = {crc[3:0], 1'b0};
      if (feedback)
        crc = crc ^ 5'b10101;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc_in, input logic [7:0] value);
    logic [15:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 7; i >= 0; i--) begin
      feedback = crc[15] ^ value[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // SYMBOLS
  function automatic logic [31:0] make_symbol(input logic [2:0] stype0, input logic [4:0] parameter0,
                                              input logic [4:0] parameter1, input logic [2:0] stype1,
                                              input logic [2:0] cmd);
    logic [23:0] symbol;
    logic [7:0]  delimiter;
    symbol = {stype0, parameter0, parameter1, stype1, cmd, 5'b00000};
    symbol[4:0] = crc5(symbol);
    delimiter = (stype1 == STYPE1_NOP || stype1 == 3'b101 || stype1 == STYPE1_TRUNK) ? DELIMITER_SC : DELIMITER_PD;
    return {delimiter, symbol};
  endfunction

  function automatic bit is_symbol_word(input logic [31:0] word, input logic [3:0] k);
    return k[3] && (word[31:24] == DELIMITER_SC || word[31:24] == DELIMITER_PD);
  endfunction

  function automatic bit symbol_crc_good(input logic [31:0] word);
    return crc5(word[23:0]) == word[4:0];
  endfunction

  function automatic bit stype1_needs_pd(input logic [2:0] stype1);
    return stype1 == STYPE1_SOP || stype1 == STYPE1_STOMP || stype1 == STYPE1_EOP ||
           stype1 == STYPE1_RESTART || stype1 == STYPE1_LINK_REQUEST;
  endfunction

  // LINK FRAMING
  // The ackID and the first reserved bit do not enter the CRC.
  function automatic void frame_packet(input byte unsigned data[$], input logic [4:0] ackid,
                                       ref logic [31:0] words[$]);
    byte unsigned stream[$];
    logic [15:0]  crc;
    int           length;
    length = data.size();
    words.delete();
    crc = 16'hFFFF;
    for (int i = 0; i < length; i++) begin
      crc = crc16_byte(crc, (i == 0) ? (data[0] & 8'h03) : data[i]);
      if (i == 0)
        stream.push_back({ackid, data[0][2:0]});
      else
        stream.push_back(data[i]);
      if (i == 79 && length > 80) begin
        stream.push_back(crc[15:8]);
        stream.push_back(crc[7:0]);
        crc = crc16_byte(crc, stream[80]);
        crc = crc16_byte(crc, stream[81]);
      end
    end
    stream.push_back(crc[15:8]);
    stream.push_back(crc[7:0]);
    if (length <= 80) begin
      stream.push_back(8'h00);
      stream.push_back(8'h00);
    end
    for (int w = 0; w < stream.size() / 4; w++)
      words.push_back({stream[4*w], stream[4*w+1], stream[4*w+2], stream[4*w+3]});
  endfunction

  // Returns 0 on a good packet and fills data, else 1 for a CRC error and 2 for a bad length.
  function automatic int unframe_packet(input logic [31:0] words[$], ref byte unsigned data[$]);
    byte unsigned stream[$];
    logic [15:0]  crc;
    int           length;
    data.delete();
    if (words.size() < 3 || words.size() > MAX_LINK_WORDS)
      return 2;
    foreach (words[w])
      for (int b = 3; b >= 0; b--)
        stream.push_back(words[w][8*b +: 8]);
    length = 4 * (words.size() - 1);
    crc = 16'hFFFF;
    if (length <= 80) begin
      for (int i = 0; i < length; i++) begin
        crc = crc16_byte(crc, (i == 0) ? (stream[0] & 8'h03) : stream[i]);
        data.push_back(stream[i]);
      end
      if (crc != {stream[length], stream[length+1]})
        return 1;
      return 0;
    end
    for (int i = 0; i < length + 2; i++) begin
      crc = crc16_byte(crc, (i == 0) ? (stream[0] & 8'h03) : stream[i]);
      if (i == 79 && crc != {stream[80], stream[81]})
        return 1;
      if (i != 80 && i != 81)
        data.push_back(stream[i]);
    end
    if (crc != {stream[length+2], stream[length+3]})
      return 1;
    return 0;
  endfunction

  // FLOW HASH
  function automatic logic [15:0] hash_of(input logic [1:0] prio, input logic [7:0] destination,
                                         input logic [7:0] source, input logic [15:0] salt);
    logic [17:0] key;
    logic [15:0] hash;
    logic [15:0] shifted_left;
    logic [15:0] shifted_right;
    key = {prio, destination, source};
    hash = key[15:0] ^ {key[17:16], 14'b0} ^ salt;
    shifted_left = hash << 5;
    shifted_right = hash >> 7;
    return hash ^ shifted_left ^ shifted_right;
  endfunction

  function automatic logic [6:0] flow_of(input logic [1:0] prio, input logic [7:0] destination,
                                        input logic [7:0] source, input logic [15:0] salt,
                                        input int flows);
    logic [31:0] product;
    product = 32'(hash_of(prio, destination, source, salt)) * 32'(flows);
    return product[22:16];
  endfunction

  function automatic logic [1:0] hashed_link_of(input logic [1:0] prio, input logic [7:0] destination,
                                                input logic [7:0] source, input logic [15:0] salt);
    logic [15:0] hash;
    hash = hash_of(prio, destination, source, salt);
    return hash[1:0];
  endfunction

  // STATE COMMON TO BENCH AND PARTNERS
  longint bench_cycle;
  int     error_count;
  int     known_miss_count;

  trk_packet to_partner[4][$];
  trk_packet from_partner[4][$];

  // partner settings
  int  partner_ready_mode[4];     // 0 two in three, 1 always, 2 random
  int  partner_send_mode[4];      // 0 two in three, 1 every cycle
  int  partner_stall_pct[4];
  int  partner_embed_pct[4];
  int  partner_sop_end_pct[4];
  int  partner_timeout[4];
  bit  partner_hold[4];
  bit  partner_ack_hold[4];
  bit  partner_request_hold[4];   // link-requests wait, and packets may start meanwhile
  longint partner_ack_release[4];   // acknowledgements wait for this cycle
  bit  partner_checks[4];
  bit  partner_strict[4];
  bit  partner_flush[4];
  bit  partner_early_accept[4];   // packet-accepted goes out at the first word, ahead of the end
  bit  partner_ready_hold[4];     // tx_ready toward the design held low
  logic [31:0] partner_idle_data[4];   // driven on rx_data and rx_k while rx_valid is low
  logic [3:0]  partner_idle_k[4];

  // partner error commands, counted down as used
  int  cmd_corrupt_tx_packet[4];
  int  cmd_corrupt_tx_symbol[4];
  int  cmd_illegal_tx[4];
  int  cmd_stray_tx[4];           // data word outside a packet
  int  cmd_wrong_ackid_tx[4];
  int  cmd_long_tx[4];            // one link word more than the packet has
  int  cmd_stray_eop_tx[4];       // end-of-packet outside a packet
  int  cmd_stray_request_tx[4];   // trunk-restart request outside a restart
  int  cmd_drop_tx_ack[4];
  int  cmd_corrupt_rx_packet[4];
  int  cmd_corrupt_rx_symbol[4];
  int  cmd_retry_rx_packet[4];
  int  cmd_corrupt_tx_trunk[4];   // next trunk-restart symbol sent
  int  cmd_corrupt_rx_trunk[4];   // next trunk-restart symbol received

  // partner statistics
  int  stat_rx_good[4];
  int  stat_rx_early_accepts[4];
  int  stat_rx_not_accepted_sent[4];
  int  stat_rx_retry_sent[4];
  int  stat_rx_link_requests[4];
  int  stat_tx_released[4];
  int  stat_tx_accepted_seen[4];
  int  stat_tx_retry_seen[4];
  int  stat_tx_not_accepted_seen[4];
  logic [4:0] stat_tx_reject_ackid[4];   // parameters of the last packet-not-accepted
  logic [4:0] stat_tx_reject_cause[4];
  int  stat_tx_link_requests[4];
  int  stat_tx_adoptions[4];
  int  stat_tx_sent[4];
  int  stat_peer_errors[4];
  int  stat_rx_accepts_sent[4];
  int  partner_held_count[4];
  int  partner_ack_backlog[4];
  bit  partner_in_packet[4];
  bit  partner_waiting[4];
  logic [4:0] partner_rx_expected[4];
  logic [4:0] partner_next_ackid[4];
  bit  partner_link_up[4];

  // FAR END OF THE TRUNK
  // The four partners and the loopback router act as one far end, which takes part in the trunk
  // restart in either role. Its links follow the design's LINK_ENABLE while far_follows_dut is
  // set, as software at both ends would, and far_link_enable gives them otherwise.
  bit  far_follows_dut;
  bit  dut_link_enable[4];
  bit  far_link_enable[4];
  bit  far_in_reset;
  bit  far_restarting;
  bit  far_initiator;
  bit  far_flush_pending;
  bit  far_link_restart[4];       // responder restart of the link's transmitter
  bit  far_ack_received[4];
  bit  far_done_received[4];
  bit  far_request_received[4];
  bit  far_symbol_seen[4];        // first trunk-restart symbol from the design in this restart
  bit  far_done_mode[4];          // done follows every link-request and link-response
  bit  far_all_acknowledged;
  longint far_timer;
  longint far_restart_timeout;
  int  far_restarts;
  int  far_restart_timeouts;
  longint far_begin_cycle;
  longint far_last_symbol_cycle;  // last acknowledge or done sent to the design
  int  far_tx_lost[4];
  int  far_discards[4];
  int  far_retries[4];

  // design side of the restart, seen on the links
  bit  dut_may_request;           // cleared when the design can only be a responder
  bit  dut_done_seen[4];          // since its core reset, which a packet must not precede
  int  stat_requests_seen[4];
  int  stat_acknowledges_seen[4];
  int  stat_dones_seen[4];

  function automatic void bench_error(input string message);
    error_count++;
    $display("ERROR %0d at cycle %0d: %s", error_count, bench_cycle, message);
  endfunction

  function automatic void partner_defaults(input int link);
    partner_ready_mode[link] = 0;
    partner_send_mode[link] = 0;
    partner_stall_pct[link] = 0;
    partner_embed_pct[link] = 0;
    partner_sop_end_pct[link] = 0;
    partner_timeout[link] = 1500;
    partner_hold[link] = 0;
    partner_ack_hold[link] = 0;
    partner_request_hold[link] = 0;
    partner_ack_release[link] = 0;
    partner_checks[link] = 0;
    partner_strict[link] = 1;
    partner_flush[link] = 0;
    partner_early_accept[link] = 0;
    partner_ready_hold[link] = 0;
    partner_idle_data[link] = '0;
    partner_idle_k[link] = '0;
    cmd_corrupt_tx_packet[link] = 0;
    cmd_corrupt_tx_symbol[link] = 0;
    cmd_illegal_tx[link] = 0;
    cmd_stray_tx[link] = 0;
    cmd_wrong_ackid_tx[link] = 0;
    cmd_long_tx[link] = 0;
    cmd_stray_eop_tx[link] = 0;
    cmd_stray_request_tx[link] = 0;
    cmd_drop_tx_ack[link] = 0;
    cmd_corrupt_rx_packet[link] = 0;
    cmd_corrupt_rx_symbol[link] = 0;
    cmd_retry_rx_packet[link] = 0;
    cmd_corrupt_tx_trunk[link] = 0;
    cmd_corrupt_rx_trunk[link] = 0;
  endfunction

  function automatic void clear_partner_stats(input int link);
    stat_rx_good[link] = 0;
    stat_rx_early_accepts[link] = 0;
    stat_rx_not_accepted_sent[link] = 0;
    stat_rx_retry_sent[link] = 0;
    stat_rx_link_requests[link] = 0;
    stat_tx_released[link] = 0;
    stat_tx_accepted_seen[link] = 0;
    stat_tx_retry_seen[link] = 0;
    stat_tx_not_accepted_seen[link] = 0;
    stat_tx_reject_ackid[link] = '0;
    stat_tx_reject_cause[link] = '0;
    stat_tx_link_requests[link] = 0;
    stat_tx_adoptions[link] = 0;
    stat_tx_sent[link] = 0;
    stat_peer_errors[link] = 0;
    stat_rx_accepts_sent[link] = 0;
    stat_requests_seen[link] = 0;
    stat_acknowledges_seen[link] = 0;
    stat_dones_seen[link] = 0;
    far_tx_lost[link] = 0;
    far_discards[link] = 0;
    far_retries[link] = 0;
  endfunction

  // FAR END RESTART
  function automatic void far_clear_flags();
    for (int l = 0; l < 4; l++) begin
      far_ack_received[l] = 0;
      far_done_received[l] = 0;
      far_request_received[l] = 0;
      far_symbol_seen[l] = 0;
    end
    far_timer = 0;
  endfunction

  function automatic bit far_link_awaited(input int link);
    return far_link_enable[link] && (!far_follows_dut || dut_link_enable[link]);
  endfunction

  // Far end state after partner_rst_n: running, all links enabled and up, no restart pending
  function automatic void far_defaults();
    far_follows_dut = 1;
    far_in_reset = 0;
    far_restarting = 0;
    far_initiator = 0;
    far_flush_pending = 0;
    far_clear_flags();
    far_all_acknowledged = 0;
    for (int l = 0; l < 4; l++) begin
      dut_link_enable[l] = 0;
      far_link_enable[l] = 1;
      far_link_restart[l] = 0;
      far_done_mode[l] = 0;
      dut_done_seen[l] = 0;
    end
    far_restart_timeout = 20000;
    far_restarts = 0;
    far_restart_timeouts = 0;
    far_begin_cycle = -1;
    far_last_symbol_cycle = -1;
    dut_may_request = 1;
  endfunction

  // A request at a running far end: flush, sequences to 0, and every link restarts its transmitter
  function automatic void far_begin_responder();
    far_restarting = 1;
    far_initiator = 0;
    far_clear_flags();
    far_all_acknowledged = 0;
    far_flush_pending = 1;
    far_begin_cycle = bench_cycle;
    for (int l = 0; l < 4; l++)
      far_link_restart[l] = far_link_enable[l];
  endfunction

  function automatic void far_end_restart(input bit by_timeout);
    far_restarting = 0;
    far_restarts++;
    if (by_timeout)
      far_restart_timeouts++;
    far_clear_flags();
  endfunction

  function automatic bit partner_idle(input int link);
    return to_partner[link].size() == 0 && partner_held_count[link] == 0 &&
           partner_ack_backlog[link] == 0 && !partner_in_packet[link] && !partner_waiting[link] &&
           !far_restarting;
  endfunction

endpackage
