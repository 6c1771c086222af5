`timescale 1ns/1ps

module trk_link_partner #(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        partner_rst_n,
  input  logic        peer_tx_valid,
  input  logic [31:0] peer_tx_data,
  input  logic [3:0]  peer_tx_k,
  output logic        peer_tx_ready,
  output logic        peer_rx_valid,
  output logic [31:0] peer_rx_data,
  output logic [3:0]  peer_rx_k
);
  import trk_bench_pkg::*;

  typedef enum int {RX_OK, RX_RETRY_STOPPED, RX_ERROR_STOPPED} rx_state_t;

  // RECEIVER STATE
  rx_state_t   rx_state;
  logic [4:0]  rx_expected;
  bit          rx_in_packet;
  bit          rx_corrupt_this;
  bit          rx_accepted_early;
  bit          rx_discard_this;
  logic [31:0] rx_words[$];
  longint      sop_visible_since;
  longint      rx_sop_seen;
  longint      rx_sop_cycle;

  // continuity check, from the raw stream
  bit          peer_in_packet;
  bit          raw_in_packet;

  // acknowledgements waiting to go out, {stype0, parameter0, parameter1}
  logic [12:0] ack_queue[$];
  int          retries_owed;      // packet-retry sent, restart-from-retry not yet received
  int          dut_off_cycles;

  // TRANSMITTER STATE
  trk_packet   held[$];
  logic [4:0]  oldest_ackid;
  int          send_index;
  bit          tx_in_packet;
  logic [31:0] tx_words[$];
  int          tx_position;
  logic [2:0]  control_queue[$];
  bit          waiting_response;
  int          ack_timer;
  bit          illegal_pending;

  // TRUNK RESTART STATE
  bit          link_started;
  bit          trunk_ack_due;
  bit          trunk_request_due;
  bit          trunk_request_out;
  bit          trunk_done_due;

  function automatic logic [4:0] ackid_offset(input logic [4:0] ackid);
    return ackid - oldest_ackid;
  endfunction

  // STOP CURRENT PACKET
  function automatic void abort_packet();
    if (tx_in_packet)
      control_queue.push_back(STYPE1_STOMP);
    tx_in_packet = 0;
  endfunction

  function automatic bit link_request_pending();
    foreach (control_queue[i])
      if (control_queue[i] == STYPE1_LINK_REQUEST)
        return 1;
    return 0;
  endfunction

  function automatic void request_link_status();
    abort_packet();
    if (!link_request_pending())
      control_queue.push_back(STYPE1_LINK_REQUEST);
  endfunction

  // TRUNK RESTART
  // A request goes out after every link-response and every link-request until the link has its
  // acknowledge, and a done after each of them for as long as done mode lasts.
  function automatic void trunk_after_link_symbol();
    if (far_restarting && far_initiator && !far_ack_received[LINK])
      trunk_request_due = 1;
    if (far_done_mode[LINK])
      trunk_done_due = 1;
  endfunction

  function automatic void handle_trunk(input logic [2:0] cmd);
    if (raw_in_packet)
      bench_error($sformatf("link %0d: trunk-restart symbol (cmd %b) inside a packet", LINK, cmd));
    case (cmd)
      CMD_REQUEST: begin
        stat_requests_seen[LINK]++;
        if (!dut_may_request)
          bench_error($sformatf("link %0d: trunk-restart request from a design that is no initiator", LINK));
        if (!far_restarting)
          far_begin_responder();
        far_request_received[LINK] = 1;
        far_symbol_seen[LINK] = 1;
        trunk_ack_due = 1;
      end
      CMD_ACKNOWLEDGE: begin
        stat_acknowledges_seen[LINK]++;
        if (far_restarting) begin
          far_symbol_seen[LINK] = 1;
          far_timer = 0;
        end
        if (far_restarting && far_initiator) begin
          far_ack_received[LINK] = 1;
          trunk_request_due = 0;
          trunk_request_out = 0;
          far_done_mode[LINK] = 1;
          trunk_done_due = 1;
        end
      end
      CMD_DONE: begin
        stat_dones_seen[LINK]++;
        dut_done_seen[LINK] = 1;
        if (far_restarting) begin
          far_symbol_seen[LINK] = 1;
          far_done_received[LINK] = 1;
          far_timer = 0;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic bit trunk_symbol_due();
    return trunk_ack_due || (trunk_request_due && far_restarting && far_initiator && !far_ack_received[LINK]) ||
           (trunk_done_due && far_done_mode[LINK]);
  endfunction

  function automatic bit trunk_waiting();
    if (!far_restarting || !far_link_awaited(LINK))
      return 0;
    if (far_initiator && trunk_request_out && !far_ack_received[LINK])
      return 1;
    return (!far_initiator || far_request_received[LINK]) && !far_done_received[LINK];
  endfunction

  // Responder restart of the transmitter: stomp, release every held packet, link-request
  function automatic void restart_transmitter();
    abort_packet();
    far_tx_lost[LINK] += held.size() + to_partner[LINK].size();
    held.delete();
    to_partner[LINK].delete();
    send_index = 0;
    if (far_link_awaited(LINK))
      request_link_status();
  endfunction

  // State of a link that is reset or disabled
  function automatic void clear_link(input bit receiver_too);
    far_tx_lost[LINK] += held.size() + to_partner[LINK].size();
    held.delete();
    to_partner[LINK].delete();
    send_index = 0;
    tx_in_packet = 0;
    tx_words.delete();
    tx_position = 0;
    control_queue.delete();
    ack_queue.delete();
    waiting_response = 0;
    ack_timer = 0;
    illegal_pending = 0;
    rx_in_packet = 0;
    rx_state = RX_OK;
    raw_in_packet = 0;
    peer_in_packet = 0;
    trunk_ack_due = 0;
    trunk_request_due = 0;
    trunk_request_out = 0;
    trunk_done_due = 0;
    if (receiver_too) begin
      rx_expected = '0;
      oldest_ackid = '0;
    end
  endfunction

  // ACKNOWLEDGE SIDE OF A RECEIVED SYMBOL
  function automatic void handle_stype0(input logic [2:0] stype0, input logic [4:0] parameter0,
                                        input logic [4:0] parameter1);
    int offset;
    offset = int'(ackid_offset(parameter0));
    case (stype0)
      STYPE0_ACCEPTED: begin
        stat_tx_accepted_seen[LINK]++;
        if (tx_in_packet && offset == send_index - 1) begin
          peer_error("packet-accepted for a packet still being sent");
        end else if (offset < send_index) begin
          for (int i = 0; i <= offset; i++)
            void'(held.pop_front());
          send_index -= offset + 1;
          oldest_ackid = parameter0 + 5'd1;
          stat_tx_released[LINK] += offset + 1;
          ack_timer = 0;
        end
      end
      STYPE0_RETRY: begin
        stat_tx_retry_seen[LINK]++;
        if (waiting_response) begin
        end else if (offset < send_index) begin
          abort_packet();
          control_queue.push_back(STYPE1_RESTART);
          send_index = offset;
          ack_timer = 0;
        end else begin
          request_link_status();
        end
      end
      STYPE0_NOT_ACCEPTED: begin
        stat_tx_not_accepted_seen[LINK]++;
        stat_tx_reject_ackid[LINK] = parameter0;
        stat_tx_reject_cause[LINK] = parameter1;
        if (!waiting_response)
          request_link_status();
      end
      STYPE0_LINK_RESPONSE: begin
        if (waiting_response) begin
          tx_in_packet = 0;
          if (offset <= send_index) begin
            for (int i = 0; i < offset; i++)
              void'(held.pop_front());
            stat_tx_released[LINK] += offset;
            oldest_ackid = parameter0;
          end else begin
            oldest_ackid = parameter0;
            stat_tx_adoptions[LINK]++;
          end
          send_index = 0;
          waiting_response = 0;
          ack_timer = 0;
          trunk_after_link_symbol();
        end
      end
      STYPE0_STATUS: begin
      end
      default: begin
        stat_peer_errors[LINK]++;
        if (partner_strict[LINK])
          bench_error($sformatf("link %0d: reserved stype0 %b received", LINK, stype0));
      end
    endcase
  endfunction

  // RECEIVE SIDE ERRORS
  function automatic void enter_error(input logic [4:0] cause);
    rx_in_packet = 0;
    if (rx_state == RX_OK) begin
      ack_queue.push_back({STYPE0_NOT_ACCEPTED, rx_expected, cause});
      stat_rx_not_accepted_sent[LINK]++;
      rx_state = RX_ERROR_STOPPED;
    end
  endfunction

  function automatic void peer_error(input string message);
    stat_peer_errors[LINK]++;
    if (partner_strict[LINK])
      bench_error($sformatf("link %0d: %s", LINK, message));
  endfunction

  function automatic void finish_packet();
    trk_packet   packet;
    byte unsigned data[$];
    int          verdict;
    rx_in_packet = 0;
    verdict = unframe_packet(rx_words, data);
    if (verdict == 2) begin
      peer_error($sformatf("packet of %0d link words", rx_words.size()));
      enter_error(CAUSE_CRC);
      return;
    end
    if (verdict == 1 || rx_corrupt_this) begin
      if (!rx_corrupt_this)
        peer_error("packet CRC error");
      enter_error(CAUSE_CRC);
      return;
    end
    packet = new();
    packet.data = data;
    packet.ackid = rx_words[0][31:27];
    packet.link = LINK;
    packet.sop_seen_cycle = rx_sop_seen;
    packet.start_at = rx_sop_cycle;
    packet.end_cycle = bench_cycle;
    if (rx_discard_this)
      far_discards[LINK]++;
    else
      from_partner[LINK].push_back(packet);
    rx_discard_this = 0;
    if (!rx_accepted_early) begin
      ack_queue.push_back({STYPE0_ACCEPTED, rx_expected, BUFFER_STATUS});
      rx_expected = rx_expected + 5'd1;
    end
    rx_accepted_early = 0;
    stat_rx_good[LINK]++;
  endfunction

  // PACKET SIDE OF A RECEIVED SYMBOL
  function automatic void handle_stype1(input logic [2:0] stype1, input logic [2:0] cmd);
    case (stype1)
      STYPE1_SOP: begin
        if (rx_in_packet)
          finish_packet();
        if (rx_state == RX_OK) begin
          rx_in_packet = 1;
          rx_corrupt_this = 0;
          rx_accepted_early = 0;
          rx_discard_this = 0;
          rx_words.delete();
          rx_sop_cycle = bench_cycle;
          rx_sop_seen = (sop_visible_since >= 0) ? sop_visible_since : bench_cycle;
        end
      end
      STYPE1_EOP: begin
        if (rx_in_packet) begin
          finish_packet();
        end else if (rx_state == RX_OK) begin
          peer_error("end-of-packet outside a packet");
          enter_error(CAUSE_CHARACTER);
        end
      end
      STYPE1_STOMP: begin
        rx_in_packet = 0;
      end
      STYPE1_RESTART: begin
        if (retries_owed == 0)
          bench_error($sformatf("link %0d: restart-from-retry from the design with no packet-retry to answer", LINK));
        else
          retries_owed--;
        rx_in_packet = 0;
        if (rx_state == RX_RETRY_STOPPED)
          rx_state = RX_OK;
      end
      STYPE1_LINK_REQUEST: begin
        if (cmd != CMD_INPUT_STATUS)
          peer_error($sformatf("link-request with cmd %b", cmd));
        rx_in_packet = 0;
        rx_state = RX_OK;
        ack_queue.push_back({STYPE0_LINK_RESPONSE, rx_expected, PORT_OK});
        stat_rx_link_requests[LINK]++;
        trunk_ack_due = 0;
        trunk_after_link_symbol();
      end
      STYPE1_TRUNK: handle_trunk(cmd);
      STYPE1_NOP: begin
      end
      default: peer_error($sformatf("reserved stype1 %b", stype1));
    endcase
  endfunction

  // RECEIVE ONE WORD
  function automatic void receive_word(input logic [31:0] word, input logic [3:0] k);
    logic [31:0] symbol;
    symbol = word;
    if (is_symbol_word(word, k)) begin
      if (k[2:0] != 3'b000)
        peer_error("control symbol with k bits on characters 1 to 3");
      if (!symbol_crc_good(symbol))
        peer_error("control symbol CRC-5 error");
      else if (stype1_needs_pd(symbol[10:8]) != (symbol[31:24] == DELIMITER_PD))
        peer_error($sformatf("wrong delimiter %h for stype1 %b", symbol[31:24], symbol[10:8]));
      else if (!(symbol[10:8] inside {STYPE1_LINK_REQUEST, STYPE1_TRUNK}) && symbol[7:5] != 3'b000)
        peer_error("nonzero cmd field");
      else if (symbol[10:8] == STYPE1_TRUNK && !(symbol[7:5] inside {CMD_REQUEST, CMD_ACKNOWLEDGE, CMD_DONE}))
        peer_error($sformatf("trunk-restart symbol with cmd %b", symbol[7:5]));
      if (cmd_corrupt_rx_symbol[LINK] > 0) begin
        cmd_corrupt_rx_symbol[LINK]--;
        symbol[0] = ~symbol[0];
      end
      if (cmd_corrupt_rx_trunk[LINK] > 0 && symbol[10:8] == STYPE1_TRUNK) begin
        cmd_corrupt_rx_trunk[LINK]--;
        symbol[0] = ~symbol[0];
      end
      if (!symbol_crc_good(symbol)) begin
        enter_error(CAUSE_SYMBOL);
        return;
      end
      handle_stype0(symbol[23:21], symbol[20:16], symbol[15:11]);
      handle_stype1(symbol[10:8], symbol[7:5]);
      return;
    end

    if (k != 4'b0000) begin
      peer_error($sformatf("illegal character word %h k %b", word, k));
      enter_error(CAUSE_CHARACTER);
      return;
    end

    if (!rx_in_packet) begin
      if (rx_state == RX_OK) begin
        peer_error("data word outside a packet");
        enter_error(CAUSE_CHARACTER);
      end
      return;
    end

    if (rx_words.size() == 0) begin
      if (word[31:27] != rx_expected) begin
        enter_error(CAUSE_ACKID);
        return;
      end

      // An initiator takes and drops what the design sent before its first trunk-restart symbol,
      // and every other packet in a restart is retried.
      if (far_restarting && far_initiator && !far_symbol_seen[LINK]) begin
        rx_discard_this = 1;
      end else if (far_restarting) begin
        ack_queue.push_back({STYPE0_RETRY, word[31:27], BUFFER_STATUS});
        stat_rx_retry_sent[LINK]++;
        far_retries[LINK]++;
        rx_state = RX_RETRY_STOPPED;
        rx_in_packet = 0;
        return;
      end
      if (cmd_retry_rx_packet[LINK] > 0) begin
        cmd_retry_rx_packet[LINK]--;
        ack_queue.push_back({STYPE0_RETRY, word[31:27], BUFFER_STATUS});
        stat_rx_retry_sent[LINK]++;
        rx_state = RX_RETRY_STOPPED;
        rx_in_packet = 0;
        return;
      end
      if (cmd_corrupt_rx_packet[LINK] > 0) begin
        cmd_corrupt_rx_packet[LINK]--;
        rx_corrupt_this = 1;
      end

      // The acceptance leaves before the CRC has been checked. A bad packet is still reported
      // at its end, but it cannot be refused any more.
      if (partner_early_accept[LINK] && !rx_corrupt_this) begin
        ack_queue.push_back({STYPE0_ACCEPTED, rx_expected, BUFFER_STATUS});
        rx_expected = rx_expected + 5'd1;
        rx_accepted_early = 1;
        stat_rx_early_accepts[LINK]++;
      end
    end
    rx_words.push_back(word);
    if (rx_words.size() > MAX_LINK_WORDS) begin
      peer_error("packet longer than 70 link words");
      enter_error(CAUSE_CHARACTER);
    end
  endfunction

  // SYMBOL TO SEND
  function automatic logic [31:0] next_symbol(input logic [2:0] stype1, input bit use_ack,
                                              input logic [2:0] cmd = 3'b000);
    logic [12:0] ack;
    logic [31:0] word;
    ack = {STYPE0_STATUS, rx_expected, BUFFER_STATUS};
    if (use_ack && ack_queue.size() > 0)
      ack = ack_queue.pop_front();
    if (ack[12:10] == STYPE0_ACCEPTED)
      stat_rx_accepts_sent[LINK]++;
    if (ack[12:10] == STYPE0_RETRY)
      retries_owed++;
    word = make_symbol(ack[12:10], ack[9:5], ack[4:0], stype1,
                       (stype1 == STYPE1_LINK_REQUEST) ? CMD_INPUT_STATUS : cmd);
    if (cmd_corrupt_tx_symbol[LINK] > 0) begin
      cmd_corrupt_tx_symbol[LINK]--;
      word[0] = ~word[0];
    end
    return word;
  endfunction

  function automatic bit acks_ready();
    return ack_queue.size() > 0 && !partner_ack_hold[LINK] && bench_cycle >= partner_ack_release[LINK];
  endfunction

  function automatic bit request_held();
    return partner_request_hold[LINK] && control_queue.size() > 0 &&
           control_queue[0] == STYPE1_LINK_REQUEST;
  endfunction

  function automatic bit can_start_packet();
    return !waiting_response && (control_queue.size() == 0 || request_held()) && !partner_hold[LINK] &&
           !far_restarting && !trunk_symbol_due() &&
           send_index < held.size() && bench_cycle >= held[send_index].start_at;
  endfunction

  function automatic void load_packet();
    trk_packet  packet;
    logic [4:0] ackid;
    packet = held[send_index];
    ackid = oldest_ackid + 5'(send_index);
    if (cmd_wrong_ackid_tx[LINK] > 0) begin
      cmd_wrong_ackid_tx[LINK]--;
      ackid = ackid + 5'd9;
    end
    frame_packet(packet.data, ackid, tx_words);
    if (cmd_long_tx[LINK] > 0) begin
      cmd_long_tx[LINK]--;
      tx_words.insert(tx_words.size() - 1, 32'h0000_0000);
    end
    if (cmd_corrupt_tx_packet[LINK] > 0) begin
      cmd_corrupt_tx_packet[LINK]--;
      tx_words[tx_words.size() - 2][8] = ~tx_words[tx_words.size() - 2][8];
    end
    tx_position = 0;
    tx_in_packet = 1;
    send_index++;
    stat_tx_sent[LINK]++;
  endfunction

  // DRIVE ONE WORD, returns 0 when there is nothing to send
  function automatic bit transmit_word(output logic [31:0] word, output logic [3:0] k);
    logic [2:0] stype1;
    k = 4'b1000;
    word = '0;

    if (cmd_drop_tx_ack[LINK] > 0 && ack_queue.size() > 0 && ack_queue[0][12:10] == STYPE0_ACCEPTED) begin
      cmd_drop_tx_ack[LINK]--;
      void'(ack_queue.pop_front());
    end

    if (control_queue.size() > 0 && !request_held()) begin
      stype1 = control_queue.pop_front();
      word = next_symbol(stype1, acks_ready());
      if (stype1 == STYPE1_LINK_REQUEST) begin
        waiting_response = 1;
        ack_timer = 0;
        stat_tx_link_requests[LINK]++;
      end
      return 1;
    end

    // Trunk-restart symbols go between packets on a link that is up. A request goes ahead of an
    // acknowledge: the other way round, the design could take the acknowledge on its last link,
    // end its restart and then take the request for a new reset of the far end.
    if (!tx_in_packet && !waiting_response && trunk_symbol_due()) begin
      if (trunk_request_due && far_restarting && far_initiator && !far_ack_received[LINK]) begin
        trunk_request_due = 0;
        trunk_request_out = 1;
        ack_timer = 0;
        word = next_symbol(STYPE1_TRUNK, acks_ready(), CMD_REQUEST);
      end else if (trunk_ack_due) begin
        trunk_ack_due = 0;
        word = next_symbol(STYPE1_TRUNK, acks_ready(), CMD_ACKNOWLEDGE);
        far_last_symbol_cycle = bench_cycle;
      end else begin
        trunk_done_due = 0;
        word = next_symbol(STYPE1_TRUNK, acks_ready(), CMD_DONE);
        far_last_symbol_cycle = bench_cycle;
      end
      if (cmd_corrupt_tx_trunk[LINK] > 0) begin
        cmd_corrupt_tx_trunk[LINK]--;
        word[0] = ~word[0];
      end
      return 1;
    end

    if (illegal_pending) begin
      illegal_pending = 0;
      k = 4'b0010;
      word = 32'hDEAD_BC00;
      return 1;
    end

    if (cmd_stray_tx[LINK] > 0 && !tx_in_packet) begin
      cmd_stray_tx[LINK]--;
      k = 4'b0000;
      word = 32'h0BAD_F00D;
      return 1;
    end

    if (cmd_stray_eop_tx[LINK] > 0 && !tx_in_packet) begin
      cmd_stray_eop_tx[LINK]--;
      word = next_symbol(STYPE1_EOP, acks_ready());
      return 1;
    end

    if (cmd_stray_request_tx[LINK] > 0 && !tx_in_packet) begin
      cmd_stray_request_tx[LINK]--;
      word = next_symbol(STYPE1_TRUNK, acks_ready(), CMD_REQUEST);
      return 1;
    end

    if (tx_in_packet) begin
      if (acks_ready() || ($urandom_range(99) < partner_embed_pct[LINK])) begin
        word = next_symbol(STYPE1_NOP, acks_ready());
        return 1;
      end
      if (tx_position < tx_words.size()) begin
        if (cmd_illegal_tx[LINK] > 0 && tx_position == 2) begin
          cmd_illegal_tx[LINK]--;
          illegal_pending = 1;
        end
        word = tx_words[tx_position];
        k = 4'b0000;
        tx_position++;
        return 1;
      end
      tx_in_packet = 0;
      held[send_index - 1].end_cycle = bench_cycle;
      if (can_start_packet() && $urandom_range(99) < partner_sop_end_pct[LINK]) begin
        word = next_symbol(STYPE1_SOP, acks_ready());
        load_packet();
        return 1;
      end
      word = next_symbol(STYPE1_EOP, acks_ready());
      return 1;
    end

    if (can_start_packet()) begin
      word = next_symbol(STYPE1_SOP, acks_ready());
      load_packet();
      return 1;
    end

    if (acks_ready()) begin
      word = next_symbol(STYPE1_NOP, 1);
      return 1;
    end
    return 0;
  endfunction

  // MAIN LOOP
  logic [31:0] out_word;
  logic [3:0]  out_k;
  bit          slot;
  bit          sent;

  always @(posedge clk) begin
    // A packet-retry still unanswered when the design disables its link needs no answer, because
    // the link starts again with a link-request. The 16 cycles cover the register write's way to
    // the link.
    if (dut_link_enable[LINK])
      dut_off_cycles = 0;
    else if (dut_off_cycles < 16)
      dut_off_cycles++;
    else
      retries_owed = 0;

    if (!partner_rst_n) begin
      link_started = 1;
      retries_owed = 0;
      dut_off_cycles = 0;
      trunk_ack_due = 0;
      trunk_request_due = 0;
      trunk_request_out = 0;
      trunk_done_due = 0;
      raw_in_packet = 0;
      rx_discard_this = 0;
      rx_state = RX_OK;
      rx_expected = '0;
      rx_in_packet = 0;
      rx_corrupt_this = 0;
      rx_accepted_early = 0;
      rx_words.delete();
      sop_visible_since = -1;
      rx_sop_seen = -1;
      rx_sop_cycle = -1;
      peer_in_packet = 0;
      ack_queue.delete();
      held.delete();
      oldest_ackid = '0;
      send_index = 0;
      tx_in_packet = 0;
      tx_words.delete();
      tx_position = 0;
      control_queue.delete();
      waiting_response = 0;
      ack_timer = 0;
      illegal_pending = 0;
      peer_tx_ready <= 1'b0;
      peer_rx_valid <= 1'b0;
      peer_rx_data <= '0;
      peer_rx_k <= '0;
    end else if (far_in_reset || !far_link_enable[LINK]) begin
      // The far end in core reset, or this link disabled there: nothing is sent, every received
      // word is dropped and held packets are released.
      clear_link(far_in_reset);
      link_started = 0;
      peer_rx_valid <= 1'b0;
      peer_rx_data <= partner_idle_data[LINK];
      peer_rx_k <= partner_idle_k[LINK];
      peer_tx_ready <= ((bench_cycle + 1 + LINK) % 3) != 0;
      partner_held_count[LINK] = 0;
      partner_ack_backlog[LINK] = 0;
      partner_in_packet[LINK] = 0;
      partner_waiting[LINK] = 0;
      partner_link_up[LINK] = 0;
    end else begin
      // link start when the far end enables the link
      if (!link_started) begin
        link_started = 1;
        request_link_status();
      end
      if (far_link_restart[LINK]) begin
        far_link_restart[LINK] = 0;
        restart_transmitter();
      end

      // continuity of peer_tx_valid inside a packet
      if (!partner_checks[LINK]) begin
        peer_in_packet = 0;
      end else if (peer_in_packet && peer_tx_valid !== 1'b1) begin
        bench_error($sformatf("link %0d: tx_valid low inside a packet", LINK));
        peer_in_packet = 0;
      end
      if (peer_tx_valid === 1'b1 && is_symbol_word(peer_tx_data, peer_tx_k) &&
          peer_tx_data[10:8] == STYPE1_SOP && sop_visible_since < 0)
        sop_visible_since = bench_cycle;

      // receive
      if (peer_tx_valid === 1'b1 && peer_tx_ready) begin
        if (is_symbol_word(peer_tx_data, peer_tx_k) && symbol_crc_good(peer_tx_data)) begin
          if (peer_tx_data[10:8] == STYPE1_SOP)
            peer_in_packet = partner_checks[LINK];
          else if (peer_tx_data[10:8] inside {STYPE1_EOP, STYPE1_STOMP, STYPE1_RESTART, STYPE1_LINK_REQUEST})
            peer_in_packet = 0;
        end
        if (is_symbol_word(peer_tx_data, peer_tx_k) && peer_tx_data[10:8] == STYPE1_SOP &&
            symbol_crc_good(peer_tx_data) && !dut_done_seen[LINK])
          bench_error($sformatf("link %0d: packet from the design before its done after a core reset", LINK));
        receive_word(peer_tx_data, peer_tx_k);
        if (is_symbol_word(peer_tx_data, peer_tx_k) && peer_tx_data[10:8] == STYPE1_SOP)
          sop_visible_since = -1;
        if (is_symbol_word(peer_tx_data, peer_tx_k) && symbol_crc_good(peer_tx_data)) begin
          if (peer_tx_data[10:8] == STYPE1_SOP)
            raw_in_packet = 1;
          else if (peer_tx_data[10:8] inside {STYPE1_EOP, STYPE1_STOMP, STYPE1_RESTART, STYPE1_LINK_REQUEST})
            raw_in_packet = 0;
        end
      end

      // new packets from the bench
      while (held.size() < 31 && to_partner[LINK].size() > 0)
        held.push_back(to_partner[LINK].pop_front());

      // flush keeps the ackID sequence going
      if (partner_flush[LINK]) begin
        partner_flush[LINK] = 0;
        abort_packet();
        oldest_ackid = oldest_ackid + 5'(send_index);
        held.delete();
        to_partner[LINK].delete();
        send_index = 0;
      end

      // acknowledge timeout, also for an unanswered request or an awaited done
      if (send_index > 0 || waiting_response || trunk_waiting())
        ack_timer++;
      else
        ack_timer = 0;
      if (ack_timer >= partner_timeout[LINK]) begin
        ack_timer = 0;
        abort_packet();
        if (!link_request_pending())
          control_queue.push_back(STYPE1_LINK_REQUEST);
      end

      // transmit
      case (partner_send_mode[LINK])
        1: slot = 1;
        default: slot = ((bench_cycle + LINK) % 3) != 2;
      endcase
      if (partner_stall_pct[LINK] > 0 && $urandom_range(99) < partner_stall_pct[LINK] && !tx_in_packet)
        slot = 0;
      sent = 0;
      if (slot)
        sent = transmit_word(out_word, out_k);
      peer_rx_valid <= sent;
      peer_rx_data <= sent ? out_word : partner_idle_data[LINK];
      peer_rx_k <= sent ? out_k : partner_idle_k[LINK];

      // ready toward the peer transmitter
      case (partner_ready_mode[LINK])
        1: peer_tx_ready <= 1'b1;
        2: peer_tx_ready <= $urandom_range(99) < 70;
        default: peer_tx_ready <= ((bench_cycle + 1 + LINK) % 3) != 0;
      endcase
      if (partner_ready_hold[LINK])
        peer_tx_ready <= 1'b0;

      partner_held_count[LINK] = held.size();
      partner_ack_backlog[LINK] = ack_queue.size() + control_queue.size();
      partner_in_packet[LINK] = tx_in_packet || rx_in_packet;
      partner_waiting[LINK] = waiting_response;
      partner_rx_expected[LINK] = rx_expected;
      partner_next_ackid[LINK] = oldest_ackid + 5'(send_index);
      partner_link_up[LINK] = !waiting_response && !link_request_pending();
    end
  end

endmodule
