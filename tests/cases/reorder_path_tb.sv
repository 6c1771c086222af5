`timescale 1ns/1ps
// Directed cases of the receive path from the links through the reorder buffer to fabric_out.

package reorder_path_pkg;

  // CONTROL SYMBOLS
  localparam logic [2:0] S0_ACCEPTED     = 3'b000;
  localparam logic [2:0] S0_RETRY        = 3'b001;
  localparam logic [2:0] S0_NOT_ACCEPTED = 3'b010;
  localparam logic [2:0] S0_STATUS       = 3'b100;
  localparam logic [2:0] S0_RESPONSE     = 3'b110;

  localparam logic [2:0] S1_SOP          = 3'b000;
  localparam logic [2:0] S1_STOMP        = 3'b001;
  localparam logic [2:0] S1_EOP          = 3'b010;
  localparam logic [2:0] S1_RESTART      = 3'b011;
  localparam logic [2:0] S1_LINK_REQUEST = 3'b100;
  localparam logic [2:0] S1_TRUNK        = 3'b110;
  localparam logic [2:0] S1_NOP          = 3'b111;

  localparam logic [2:0] CMD_NONE          = 3'b000;
  localparam logic [2:0] CMD_INPUT_STATUS  = 3'b100;
  localparam logic [2:0] CMD_REQUEST       = 3'b000;
  localparam logic [2:0] CMD_ACKNOWLEDGE   = 3'b001;
  localparam logic [2:0] CMD_REQUEST_AGAIN = 3'b100;

  localparam logic [4:0] BUFFER_STATUS = 5'h1F;
  localparam logic [4:0] PORT_OK       = 5'b10000;
  localparam logic [4:0] CAUSE_CRC     = 5'd4;

  localparam logic [7:0] DELIM_SC = 8'h1C;
  localparam logic [7:0] DELIM_PD = 8'h7C;

  // REGISTERS
  localparam logic [11:0] REG_LINK_ENABLE    = 12'h004;
  localparam logic [11:0] REG_ACK_TIMEOUT    = 12'h00C;
  localparam logic [11:0] REG_GAP_TIMEOUT    = 12'h010;
  localparam logic [11:0] REG_FLOWS          = 12'h018;
  localparam logic [11:0] REG_RESTART_STATUS = 12'h01C;
  localparam logic [11:0] REG_LINK_STATUS    = 12'h040;
  localparam logic [11:0] REG_RX_PACKETS     = 12'h084;
  localparam logic [11:0] REG_GAP_RELEASES   = 12'h0C0;
  localparam logic [11:0] REG_LATE_DROPS     = 12'h0C4;
  localparam logic [11:0] REG_FABRIC_OUT     = 12'h0CC;

  // first attempt of a packet
  typedef enum int {CLEAN, BAD_CRC, STOMP, LINK_REQUEST} attempt_t;

  // SHARED STATE
  longint cycle = 0;
  int     errors = 0;
  int     reported = 0;
  int     flows = 32;
  int     released = 0;         // packets out of fabric_out since the last core reset
  int     gaps = 0;
  int     out_next[128];        // next sequence each flow may release
  int     next_uid = 1;
  logic [31:0] random_state;

  function automatic void fail(input string what);
    errors++;
    if (reported < 20) begin
      reported++;
      $error("cycle %0d: %s", cycle, what);
    end
  endfunction

  // Own generator, so that every simulator sees the same traffic for one seed
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // CRC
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

  function automatic logic [31:0] symbol_word(input logic [12:0] side0, input logic [2:0] stype1,
                                              input logic [2:0] cmd);
    logic [23:0] symbol;
    symbol = {side0, stype1, cmd, 5'b00000};
    symbol[4:0] = crc5(symbol);
    return {(stype1 == S1_NOP || stype1 == S1_TRUNK) ? DELIM_SC : DELIM_PD, symbol};
  endfunction

  // PACKETS
  class path_packet;
    int           uid;
    int           flow;
    int           sequence_number;
    byte unsigned data[$];        // ackID bits 0, tag filled in
    bit           end_by_sop;     // ended by the next start-of-packet when one follows at once
    attempt_t     first_attempt;
    int           cut_at;         // data words sent before a stomp or link-request
    int           resend_gap;     // idle cycles after a stomp
    longint       not_before;
    bit           ended;
    bit           bad_attempt;    // the attempt on the link carries a bad CRC
    bit           accepted;
    bit           left;
    int           link;
  endclass

  path_packet by_uid[int];

  function automatic path_packet make_packet(input int flow, input int sequence_number, input int length);
    path_packet packet = new();
    packet.uid = next_uid;
    next_uid = next_uid == 65535 ? 1 : next_uid + 1;
    packet.flow = flow;
    packet.sequence_number = sequence_number;
    packet.data.push_back(8'h00);
    packet.data.push_back(8'(next_random()) & 8'hCF);
    packet.data.push_back({flow[6:0], sequence_number[8]});
    packet.data.push_back(sequence_number[7:0]);
    packet.data.push_back(8'(next_random()));
    packet.data.push_back(8'(next_random()));
    packet.data.push_back(8'(packet.uid >> 8));     // found again at fabric_out by these two bytes
    packet.data.push_back(8'(packet.uid));
    for (int i = 8; i < length; i++)
      packet.data.push_back(8'(next_random()));
    packet.end_by_sop = 0;
    packet.first_attempt = CLEAN;
    packet.cut_at = 0;
    packet.resend_gap = 0;
    packet.not_before = 0;
    packet.ended = 0;
    packet.bad_attempt = 0;
    packet.accepted = 0;
    packet.left = 0;
    packet.link = -1;
    by_uid[packet.uid] = packet;
    return packet;
  endfunction

  // Link words of one attempt, CRC-16 as the link carries it
  function automatic void frame(input path_packet packet, input logic [4:0] ackid, input bit bad_crc,
                                output logic [31:0] words[$]);
    byte unsigned stream[$];
    logic [15:0]  crc;
    int           length;
    length = packet.data.size();
    crc = 16'hFFFF;
    for (int i = 0; i < length; i++) begin
      stream.push_back(i == 0 ? {ackid, 3'b000} : packet.data[i]);
      crc = crc16_byte(crc, i == 0 ? 8'h00 : packet.data[i]);
      if (i == 79 && length > 80) begin
        stream.push_back(crc[15:8]);
        stream.push_back(crc[7:0]);
        crc = crc16_byte(crc, stream[80]);
        crc = crc16_byte(crc, stream[81]);
      end
    end
    if (bad_crc)
      crc = crc ^ 16'h0001;
    stream.push_back(crc[15:8]);
    stream.push_back(crc[7:0]);
    if (length <= 80) begin
      stream.push_back(8'h00);
      stream.push_back(8'h00);
    end
    words.delete();
    for (int w = 0; w < stream.size() / 4; w++)
      words.push_back({stream[4*w], stream[4*w+1], stream[4*w+2], stream[4*w+3]});
  endfunction

  // LINK PARTNER
  // Sends the packets queued for its link at one word a cycle, replays them after packet-retry
  // and packet-not-accepted, and answers the design's link and trunk-restart symbols.
  class path_partner;
    int           link;
    path_packet   pending[$];
    path_packet   window[$];       // started and not yet accepted, window[i] has ackID base + i
    logic [4:0]   base;
    path_packet   current;
    attempt_t     current_attempt;
    logic [31:0]  words[$];
    int           position;
    bit           end_due;
    logic [5:0]   controls[$];     // {stype1, cmd} in order
    logic [12:0]  answers[$];
    int           trunk_acknowledges;
    bit           awaiting_response;
    bit           hold;            // no new packet
    bit           hold_on_retry;
    longint       first_retry;
    int           accepted_count;
    int           retry_count;
    int           crc_rejects;
    int           bad_crc_sent;

    function new(input int number);
      link = number;
      reset();
    endfunction

    function automatic void reset();
      pending.delete();
      window.delete();
      base = '0;
      current = null;
      words.delete();
      position = 0;
      end_due = 0;
      controls.delete();
      answers.delete();
      trunk_acknowledges = 0;
      awaiting_response = 0;
      hold = 0;
      hold_on_retry = 0;
      first_retry = -1;
      accepted_count = 0;
      retry_count = 0;
      crc_rejects = 0;
      bad_crc_sent = 0;
    endfunction

    function automatic bit idle();
      return pending.size() == 0 && window.size() == 0 && current == null && controls.size() == 0 &&
             !awaiting_response;
    endfunction

    function automatic void send(input path_packet packet);
      packet.link = link;
      pending.push_back(packet);
    endfunction

    function automatic void accept(input path_packet packet);
      if (packet.accepted)
        fail($sformatf("link %0d: flow %0d sequence %0d accepted twice", link, packet.flow, packet.sequence_number));
      if (packet.bad_attempt)
        fail($sformatf("link %0d: flow %0d sequence %0d accepted with a bad CRC", link, packet.flow,
                       packet.sequence_number));
      packet.accepted = 1;
      accepted_count++;
    endfunction

    // window[index] and everything after it go back ahead of the pending packets
    function automatic void resend_from(input int index);
      while (window.size() > index) begin
        window[window.size() - 1].ended = 0;
        pending.push_front(window[window.size() - 1]);
        window.delete(window.size() - 1);
      end
      current = null;
      end_due = 0;
    endfunction

    function automatic bit recovering();
      foreach (controls[i])
        if (controls[i][5:3] == S1_RESTART || controls[i][5:3] == S1_LINK_REQUEST)
          return 1;
      return awaiting_response;
    endfunction

    // RECEIVE
    function automatic void receive(input logic valid, input logic [31:0] word, input logic [3:0] k);
      logic [2:0] stype0;
      logic [4:0] parameter0;
      logic [4:0] parameter1;
      logic [2:0] stype1;
      logic [2:0] cmd;
      int         index;
      if (valid !== 1'b1)
        return;
      if (k != 4'b1000 || (word[31:24] != DELIM_SC && word[31:24] != DELIM_PD)) begin
        fail($sformatf("link %0d: word %h (k %b) from the design, which has no packet to send", link, word, k));
        return;
      end
      if (crc5(word[23:0]) != word[4:0]) begin
        fail($sformatf("link %0d: control symbol %h with a bad CRC-5", link, word));
        return;
      end
      {stype0, parameter0, parameter1, stype1, cmd} = word[23:5];
      index = int'(5'(parameter0 - base));

      case (stype0)
        S0_ACCEPTED:
          if (index < window.size() && window[index].ended) begin
            for (int i = 0; i <= index; i++)
              accept(window.pop_front());
            base = parameter0 + 5'd1;
          end else begin
            fail($sformatf("link %0d: packet-accepted(%0d) names no packet that has ended", link, parameter0));
          end
        S0_RETRY: begin
          retry_count++;
          if (first_retry < 0)
            first_retry = cycle;
          if (!recovering()) begin
            // a retry may name a packet that was stomped after its start
            if (index > window.size())
              fail($sformatf("link %0d: packet-retry(%0d) names no packet sent", link, parameter0));
            else
              resend_from(index);
            controls.push_back({S1_RESTART, CMD_NONE});
            if (hold_on_retry)
              hold = 1;
          end
        end
        S0_NOT_ACCEPTED: begin
          if (parameter1 == CAUSE_CRC && crc_rejects < bad_crc_sent)
            crc_rejects++;
          else
            fail($sformatf("link %0d: packet-not-accepted(%0d, cause %0d)", link, parameter0, parameter1));
          if (!recovering()) begin
            controls.push_back({S1_LINK_REQUEST, CMD_INPUT_STATUS});
            awaiting_response = 1;
            current = null;
            end_due = 0;
          end
        end
        S0_RESPONSE:
          if (!awaiting_response) begin
            fail($sformatf("link %0d: link-response(%0d) without a link-request", link, parameter0));
          end else if (index > window.size()) begin
            fail($sformatf("link %0d: link-response(%0d) outside the %0d packets sent from ackID %0d", link,
                           parameter0, window.size(), base));
          end else begin
            for (int i = 0; i < index; i++)
              accept(window.pop_front());
            base = parameter0;
            resend_from(0);
            awaiting_response = 0;
          end
        default: ;
      endcase

      case (stype1)
        S1_LINK_REQUEST:
          answers.push_back({S0_RESPONSE, 5'd0, PORT_OK});
        S1_TRUNK:
          if (cmd == CMD_REQUEST || cmd == CMD_REQUEST_AGAIN)
            trunk_acknowledges++;
        S1_SOP, S1_EOP, S1_STOMP:
          fail($sformatf("link %0d: packet delimiter %h from the design, which has no packet to send", link, word));
        default: ;
      endcase
    endfunction

    // TRANSMIT
    function automatic bit may_start();
      return !hold && !awaiting_response && controls.size() == 0 && pending.size() > 0 && window.size() < 31 &&
             cycle >= pending[0].not_before;
    endfunction

    function automatic logic [31:0] symbol(input logic [2:0] stype1, input logic [2:0] cmd);
      logic [12:0] side0;
      side0 = answers.size() > 0 ? answers.pop_front() : {S0_STATUS, 5'd0, BUFFER_STATUS};
      return symbol_word(side0, stype1, cmd);
    endfunction

    function automatic void start_packet();
      if (current != null)
        current.ended = 1;
      current = pending.pop_front();
      window.push_back(current);
      current_attempt = current.first_attempt;
      current.first_attempt = CLEAN;
      current.ended = 0;
      current.bad_attempt = current_attempt == BAD_CRC;
      frame(current, base + 5'(window.size() - 1), current_attempt == BAD_CRC, words);
      if (current_attempt == BAD_CRC)
        bad_crc_sent++;
      position = 0;
      end_due = 0;
    endfunction

    function automatic void transmit(output logic valid, output logic [31:0] word, output logic [3:0] k);
      logic [5:0] code;
      valid = 1'b1;
      k = 4'b1000;
      word = '0;

      // recovery symbols
      if (controls.size() > 0) begin
        code = controls.pop_front();
        word = symbol(code[5:3], code[2:0]);
        return;
      end

      // end of the packet
      if (end_due) begin
        if (current.end_by_sop && may_start()) begin
          start_packet();
          word = symbol(S1_SOP, CMD_NONE);
        end else begin
          current.ended = 1;
          current = null;
          end_due = 0;
          word = symbol(S1_EOP, CMD_NONE);
        end
        return;
      end

      // packet words, or the cut of a first attempt
      if (current != null) begin
        if (current_attempt == STOMP && position == current.cut_at) begin
          window.delete(window.size() - 1);
          current.not_before = cycle + current.resend_gap;
          pending.push_front(current);
          current = null;
          word = symbol(S1_STOMP, CMD_NONE);
          return;
        end
        if (current_attempt == LINK_REQUEST && position == current.cut_at) begin
          awaiting_response = 1;
          current = null;
          word = symbol(S1_LINK_REQUEST, CMD_INPUT_STATUS);
          return;
        end
        k = 4'b0000;
        word = words[position];
        position++;
        if (position == words.size())
          end_due = 1;
        return;
      end

      // answers and trunk acknowledges outside packets
      if (trunk_acknowledges > 0) begin
        trunk_acknowledges--;
        word = symbol(S1_TRUNK, CMD_ACKNOWLEDGE);
        return;
      end
      if (answers.size() > 0) begin
        word = symbol(S1_NOP, CMD_NONE);
        return;
      end

      if (may_start()) begin
        start_packet();
        word = symbol(S1_SOP, CMD_NONE);
        return;
      end
      valid = 1'b0;
      k = 4'b0000;
    endfunction
  endclass

endpackage


module reorder_path_tb;
  import reorder_path_pkg::*;

  // CLOCKS AND RESETS
  real    period_ns = 8.474;
  logic   clk = 1'b0;
  logic   axi_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   axi_rst_n = 1'b0;
  string  case_name;
  int     seed;
  longint watchdog;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // PORTS
  logic [3:0]         link_rx_valid = '0;
  logic [3:0][31:0]   link_rx_data = '0;
  logic [3:0][3:0]    link_rx_k = '0;
  logic [3:0]         link_tx_valid;
  logic [3:0][31:0]   link_tx_data;
  logic [3:0][3:0]    link_tx_k;
  logic               fabric_in_ready;
  logic               fabric_out_valid;
  logic               fabric_out_sop;
  logic               fabric_out_eop;
  logic [3:0]         fabric_out_empty;
  logic [127:0]       fabric_out_data;
  logic [15:0]        scan_out;

  logic               awvalid = 1'b0, wvalid = 1'b0, bready = 1'b0, arvalid = 1'b0, rready = 1'b0;
  logic [11:0]        awaddr = '0, araddr = '0;
  logic [31:0]        wdata = '0;
  logic               awready, wready, bvalid, arready, rvalid;
  logic [1:0]         bresp, rresp;
  logic [31:0]        rdata;

  srio_trunk dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0), .scan_out(scan_out),
    .link0_rx_valid(link_rx_valid[0]), .link0_rx_data(link_rx_data[0]), .link0_rx_k(link_rx_k[0]),
    .link0_tx_valid(link_tx_valid[0]), .link0_tx_ready(1'b1), .link0_tx_data(link_tx_data[0]), .link0_tx_k(link_tx_k[0]),
    .link1_rx_valid(link_rx_valid[1]), .link1_rx_data(link_rx_data[1]), .link1_rx_k(link_rx_k[1]),
    .link1_tx_valid(link_tx_valid[1]), .link1_tx_ready(1'b1), .link1_tx_data(link_tx_data[1]), .link1_tx_k(link_tx_k[1]),
    .link2_rx_valid(link_rx_valid[2]), .link2_rx_data(link_rx_data[2]), .link2_rx_k(link_rx_k[2]),
    .link2_tx_valid(link_tx_valid[2]), .link2_tx_ready(1'b1), .link2_tx_data(link_tx_data[2]), .link2_tx_k(link_tx_k[2]),
    .link3_rx_valid(link_rx_valid[3]), .link3_rx_data(link_rx_data[3]), .link3_rx_k(link_rx_k[3]),
    .link3_tx_valid(link_tx_valid[3]), .link3_tx_ready(1'b1), .link3_tx_data(link_tx_data[3]), .link3_tx_k(link_tx_k[3]),
    .fabric_in_valid(1'b0), .fabric_in_ready(fabric_in_ready), .fabric_in_sop(1'b0),
    .fabric_in_eop(1'b0), .fabric_in_empty(4'h0), .fabric_in_data(128'h0),
    .fabric_out_valid(fabric_out_valid), .fabric_out_ready(1'b1), .fabric_out_sop(fabric_out_sop),
    .fabric_out_eop(fabric_out_eop), .fabric_out_empty(fabric_out_empty), .fabric_out_data(fabric_out_data),
    .s_axi_awvalid(awvalid), .s_axi_awready(awready), .s_axi_awaddr(awaddr), .s_axi_awprot(3'h0),
    .s_axi_wvalid(wvalid), .s_axi_wready(wready), .s_axi_wdata(wdata), .s_axi_wstrb(4'hF),
    .s_axi_bvalid(bvalid), .s_axi_bready(bready), .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid), .s_axi_arready(arready), .s_axi_araddr(araddr), .s_axi_arprot(3'h0),
    .s_axi_rvalid(rvalid), .s_axi_rready(rready), .s_axi_rdata(rdata), .s_axi_rresp(rresp)
  );

  // LINK PARTNERS
  // The partners read the design and drive its inputs at the falling edge, because Verilator
  // would otherwise race inputs changed at the rising edge against the edge that samples them.
  // All four links have the same flight time.
  path_partner partner[4];
  bit          line_rate = 0;    // every link sends on two cycles in three, all in step

  initial
    for (int l = 0; l < 4; l++)
      partner[l] = new(l);

  always @(negedge clk) begin
    logic        valid;
    logic [31:0] word;
    logic [3:0]  k;
    for (int l = 0; l < 4; l++) begin
      if (rst_n !== 1'b1) begin
        link_rx_valid[l] <= 1'b0;
        link_rx_data[l] <= '0;
        link_rx_k[l] <= '0;
      end else begin
        partner[l].receive(link_tx_valid[l], link_tx_data[l], link_tx_k[l]);
        if (line_rate && cycle % 3 == 2) begin
          valid = 1'b0;
          word = '0;
          k = '0;
        end else begin
          partner[l].transmit(valid, word, k);
        end
        link_rx_valid[l] <= valid;
        link_rx_data[l] <= word;
        link_rx_k[l] <= k;
      end
    end
  end

  // FABRIC OUTPUT
  // fabric_out_ready is tied high, so every cycle inside a packet must carry a word.
  bit           out_open;
  byte unsigned out_bytes[$];

  function automatic void packet_left();
    path_packet packet;
    int         uid;
    int         bad;
    if (out_bytes.size() < 8) begin
      fail($sformatf("fabric_out: packet of %0d bytes", out_bytes.size()));
      return;
    end
    uid = {out_bytes[6], out_bytes[7]};
    if (!by_uid.exists(uid)) begin
      fail($sformatf("fabric_out: packet of %0d bytes matches no packet sent", out_bytes.size()));
      return;
    end
    packet = by_uid[uid];
    if (packet.left) begin
      fail($sformatf("fabric_out: flow %0d sequence %0d left a second time", packet.flow, packet.sequence_number));
      return;
    end
    packet.left = 1;
    released++;

    if (packet.sequence_number != out_next[packet.flow])
      fail($sformatf("release order: flow %0d sequence %0d left fabric_out where sequence %0d was next",
                     packet.flow, packet.sequence_number, out_next[packet.flow]));
    out_next[packet.flow] = (packet.sequence_number + 1) % 512;
    if (out_bytes.size() != packet.data.size()) begin
      fail($sformatf("fabric_out: flow %0d sequence %0d has %0d bytes, %0d were sent", packet.flow,
                     packet.sequence_number, out_bytes.size(), packet.data.size()));
      return;
    end
    bad = 0;
    foreach (out_bytes[i])
      if (out_bytes[i] != ((i == 0 || i == 2 || i == 3) ? 8'h00 : packet.data[i]))
        bad++;
    if (bad > 0)
      fail($sformatf("fabric_out: flow %0d sequence %0d has %0d wrong bytes", packet.flow, packet.sequence_number, bad));
  endfunction

  always @(negedge clk) begin
    int uid;
    if (rst_n !== 1'b1) begin
      out_open = 0;
    end else if (fabric_out_valid === 1'b1) begin
      if (fabric_out_sop) begin
        if (out_open)
          fail("fabric_out: start of a packet inside a packet");
        out_open = 1;
        out_bytes.delete();
      end
      if (!out_open) begin
        fail("fabric_out: word outside a packet");
      end else begin
        for (int b = 0; b < 16; b++)
          if (!fabric_out_eop || b < 16 - int'(fabric_out_empty))
            out_bytes.push_back(fabric_out_data[127 - 8*b -: 8]);
        if (fabric_out_eop) begin
          out_open = 0;
          packet_left();
        end
      end
    end else if (out_open) begin
      uid = {out_bytes[6], out_bytes[7]};
      gaps++;
      if (by_uid.exists(uid))
        fail($sformatf("fabric_out gap: valid low with ready high inside flow %0d sequence %0d after %0d bytes",
                       by_uid[uid].flow, by_uid[uid].sequence_number, out_bytes.size()));
      else
        fail($sformatf("fabric_out gap: valid low with ready high inside a packet after %0d bytes", out_bytes.size()));
    end
  end

  // RECEIVE LATENCY
  // From the edge at which the design takes in the end-of-packet symbol to the edge after which
  // fabric_out_valid is high with the packet's first word. This block sees that word one edge
  // later, hence the cycle before.
  longint eop_edge[4] = '{-1, -1, -1, -1};
  longint first_word_edge[int];

  always @(posedge clk)
    if (rst_n === 1'b1) begin
      for (int l = 0; l < 4; l++)
        if (link_rx_valid[l] === 1'b1 && link_rx_k[l] == 4'b1000 && link_rx_data[l][31:24] == DELIM_PD &&
            link_rx_data[l][10:8] == S1_EOP)
          eop_edge[l] = cycle;
      if (fabric_out_valid === 1'b1 && fabric_out_sop === 1'b1 && !first_word_edge.exists(int'(fabric_out_data[79:64])))
        first_word_edge[int'(fabric_out_data[79:64])] = cycle - 1;
    end

  // REGISTER ACCESS
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    @(negedge clk);
    awvalid <= 1'b1;
    awaddr  <= address;
    wvalid  <= 1'b1;
    wdata   <= data;
    bready  <= 1'b1;
    do @(posedge axi_clk); while (!(awready && wready));
    @(negedge clk);
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    while (!bvalid) @(posedge axi_clk);
    @(posedge axi_clk);
    @(negedge clk);
    bready <= 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    @(negedge clk);
    arvalid <= 1'b1;
    araddr  <= address;
    rready  <= 1'b1;
    do @(posedge axi_clk); while (!arready);
    @(negedge clk);
    arvalid <= 1'b0;
    while (!rvalid) @(posedge axi_clk);
    data = rdata;
    @(posedge axi_clk);
    @(negedge clk);
    rready <= 1'b0;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %0d, expected %0d", what, value, expected));
  endtask

  // BRING-UP
  // A core reset, then the trunk restart with every link enabled, answered by the partners.
  task automatic bring_up(input logic [19:0] gap_timeout);
    logic [31:0] value;
    longint      start;
    @(negedge clk);
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    repeat (140) @(posedge clk);
    for (int l = 0; l < 4; l++)
      partner[l].reset();
    foreach (out_next[f])
      out_next[f] = 0;
    released = 0;
    @(negedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    reg_read(REG_FLOWS, value);
    flows = int'(value[7:0]);
    if (flows < 32 || flows > 128)
      fail($sformatf("FLOWS reads %0d", flows));
    reg_write(REG_ACK_TIMEOUT, 32'hFFFF);
    reg_write(REG_GAP_TIMEOUT, 32'(gap_timeout));
    reg_write(REG_LINK_ENABLE, 32'hF);
    start = cycle;
    do reg_read(REG_RESTART_STATUS, value);
    while (value[0] !== 1'b0 && cycle - start < 4000);
    if (value[0] !== 1'b0)
      fail($sformatf("bring-up: trunk restart not ended, RESTART_STATUS %h", value));
    for (int l = 0; l < 4; l++) begin
      do reg_read(REG_LINK_STATUS + 12'(4 * l), value);
      while (value[24] !== 1'b1 && cycle - start < 4000);
      if (value[24] !== 1'b1)
        fail($sformatf("bring-up: link %0d not up, LINK_STATUS %h", l, value));
    end
    repeat (20) @(posedge clk);
  endtask

  // WAITS
  function automatic bit links_idle();
    for (int l = 0; l < 4; l++)
      if (!partner[l].idle())
        return 0;
    return 1;
  endfunction

  function automatic int accepted_total();
    return partner[0].accepted_count + partner[1].accepted_count + partner[2].accepted_count +
           partner[3].accepted_count;
  endfunction

  task automatic wait_idle(input int link, input int timeout, input string what);
    longint start = cycle;
    while (!partner[link].idle() && cycle - start < timeout)
      @(posedge clk);
    if (!partner[link].idle())
      fail($sformatf("%s: link %0d still sending after %0d cycles", what, link, timeout));
  endtask

  // Every queued packet accepted, and every accepted packet gone from fabric_out
  task automatic wait_drained(input int timeout, input string what);
    longint     start = cycle;
    path_packet first;
    int         missing;
    while (!(links_idle() && released == accepted_total() && !out_open) && cycle - start < timeout)
      @(posedge clk);
    missing = 0;
    first = null;
    foreach (by_uid[uid])
      if (by_uid[uid].accepted && !by_uid[uid].left) begin
        missing++;
        if (first == null)
          first = by_uid[uid];
      end else if (by_uid[uid].left && !by_uid[uid].accepted) begin
        fail($sformatf("%s: flow %0d sequence %0d left fabric_out and was never answered with packet-accepted",
                       what, by_uid[uid].flow, by_uid[uid].sequence_number));
      end
    if (missing > 0)
      fail($sformatf("%s: flow %0d sequence %0d (link %0d) was answered with packet-accepted and has not left fabric_out after %0d cycles, nor have %0d packets after it",
                     what, first.flow, first.sequence_number, first.link, timeout, missing - 1));
    if (!links_idle())
      fail($sformatf("%s: links still sending after %0d cycles", what, timeout));
    repeat (10) @(posedge clk);
  endtask

  // Links that hold on their first packet-retry, until every one of them has had it
  task automatic wait_refused(input logic [3:0] links, input int timeout, input string what);
    longint start = cycle;
    bit     done;
    do begin
      @(posedge clk);
      done = 1;
      for (int l = 0; l < 4; l++)
        if (links[l] && partner[l].first_retry < 0 && !partner[l].idle())
          done = 0;
    end while (!done && cycle - start < timeout);
    for (int l = 0; l < 4; l++)
      if (links[l] && partner[l].first_retry < 0)
        fail($sformatf("%s: link %0d had no packet-retry", what, l));
    repeat (200) @(posedge clk);
  endtask

  task automatic release_holds();
    for (int l = 0; l < 4; l++) begin
      partner[l].hold = 0;
      partner[l].hold_on_retry = 0;
    end
  endtask

  // CASE OVERRUN
  // Bursts of 48 packets of one flow, packet i on link i mod 4, each link one word a cycle from
  // the same cycle on. The first burst is fixed: in it link 3 starts sequence 7 while the other
  // three links are inside sequences 4 to 6. Random bursts of the same kind follow.
  int overrun_lengths[48] = '{212, 212, 216, 276, 84, 112, 232, 108, 32, 216, 276, 152, 100, 48, 216, 24,
                              152, 28, 220, 220, 144, 188, 228, 260, 216, 220, 48, 152, 104, 148, 100, 72,
                              220, 168, 188, 80, 144, 60, 168, 176, 100, 240, 204, 184, 140, 64, 80, 60};
  bit overrun_by_sop[48] = '{0, 1, 1, 1, 0, 1, 1, 0, 0, 1, 0, 0, 0, 0, 0, 1,
                             0, 0, 0, 1, 1, 0, 1, 1, 0, 0, 0, 0, 1, 0, 0, 0,
                             0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 1, 0, 1, 0, 0};

  task automatic case_overrun();
    path_packet  packet;
    int          flow;
    int          next_sequence[128];
    int          bursts;
    int          length;
    logic [31:0] value;
    int          counted;
    bring_up(20'h04000);
    bursts = 40;
    void'($value$plusargs("bursts=%d", bursts));
    foreach (next_sequence[f])
      next_sequence[f] = 0;
    for (int burst = 0; burst <= bursts; burst++) begin
      flow = burst == 0 ? 10 : random_range(0, flows - 1);
      for (int i = 0; i < 48; i++) begin
        length = burst == 0 ? overrun_lengths[i] : 4 * random_range(2, 69);
        packet = make_packet(flow, next_sequence[flow], length);
        next_sequence[flow] = (next_sequence[flow] + 1) % 512;
        packet.end_by_sop = burst == 0 ? overrun_by_sop[i] : random_range(0, 2) == 0;
        partner[i % 4].send(packet);
      end
      wait_drained(3000, $sformatf("overrun burst %0d (flow %0d)", burst, flow));
      if (errors > 0)
        break;
    end
    reg_expect(REG_GAP_RELEASES, 0, "overrun: GAP_RELEASES");
    reg_expect(REG_LATE_DROPS, 0, "overrun: LATE_DROPS");
    counted = 0;
    for (int l = 0; l < 4; l++) begin
      reg_read(REG_RX_PACKETS + 12'(16 * l), value);
      counted += int'(value);
    end
    if (counted != accepted_total())
      fail($sformatf("overrun: RX_PACKETS of the four links add up to %0d, %0d packets were accepted", counted,
                     accepted_total()));
    reg_expect(REG_FABRIC_OUT, 32'(released), "overrun: FABRIC_OUT_PACKETS");
  endtask

  // CASE OUTPUT_GAP
  // Every link at one word a cycle, 2% of the packets stomped in mid-packet and 3% sent with a bad
  // CRC, each sent again. The monitor takes any idle cycle inside a packet as a gap.
  task automatic case_output_gap();
    int        next_sequence[128];
    int        packets;
    int        flow;
    int        length;
    int        choice;
    path_packet packet;
    bring_up(20'h04000);
    packets = 3000;
    void'($value$plusargs("packets=%d", packets));
    foreach (next_sequence[f])
      next_sequence[f] = 0;
    for (int i = 0; i < packets; i++) begin
      flow = random_range(0, 15);
      length = 4 * random_range(2, 69);
      packet = make_packet(flow, next_sequence[flow], length);
      next_sequence[flow] = (next_sequence[flow] + 1) % 512;
      packet.end_by_sop = random_range(0, 2) == 0;
      choice = random_range(0, 99);
      if (choice < 2) begin
        packet.first_attempt = STOMP;
        packet.cut_at = random_range(1, length / 4);
      end else if (choice < 5) begin
        packet.first_attempt = BAD_CRC;
      end
      partner[i % 4].send(packet);
      if (i % 64 == 63)
        while (partner[0].pending.size() > 8)
          @(posedge clk);
    end
    wait_drained(6000, "output_gap");
  endtask

  // ADMISSION TASKS
  // Flow 0 sequence 0 is held back, so nothing is eligible until it is sent.
  task automatic fill(input int link, input int first, input int step, input int count, input int length,
                      input longint not_before);
    path_packet packet;
    partner[link].hold_on_retry = 1;
    for (int i = 0; i < count; i++) begin
      packet = make_packet(0, first + i * step, length);
      packet.not_before = not_before;
      partner[link].send(packet);
    end
  endtask

  // Sequence 0 on a link with its reserve free, then every held link resends
  task automatic resolve(input int link, input string what);
    partner[link].send(make_packet(0, 0, 8));
    release_holds();
    wait_drained(20000, what);
  endtask

  // CASE POOL_ROOM
  // Maximum packets, 9 blocks each, against 220 shared blocks and 9 reserved to each link.
  task automatic case_pool_room();
    int count;
    bring_up(20'hFFFFF);
    fill(1, 1, 1, 30, 276, 0);
    wait_refused(4'b0010, 6000, "pool_room, one link");
    count = partner[1].accepted_count;
    $display("pool_room: %0d maximum packets admitted on link 1 before its first packet-retry", count);
    if (count != 25)
      fail($sformatf("pool_room: link 1 alone admitted %0d maximum packets before packet-retry, expected 25 (229 blocks free to it)",
                     count));
    resolve(0, "pool_room, one link");

    bring_up(20'hFFFFF);
    fill(1, 1, 3, 12, 276, 0);
    fill(2, 2, 3, 12, 276, cycle + 24);
    fill(3, 3, 3, 12, 276, cycle + 48);
    wait_refused(4'b1110, 6000, "pool_room, three links");
    count = partner[1].accepted_count + partner[2].accepted_count + partner[3].accepted_count;
    $display("pool_room: %0d + %0d + %0d maximum packets admitted on links 1 to 3", partner[1].accepted_count,
             partner[2].accepted_count, partner[3].accepted_count);
    if (count != 27)
      fail($sformatf("pool_room: links 1 to 3 together admitted %0d maximum packets before packet-retry, expected 27 (247 blocks free to them)",
                     count));
    resolve(0, "pool_room, three links");
  endtask

  // CASE CLOSE_ADMISSION
  // Eight-byte packets, each started in the cycle after the one before ended, every other one
  // ended by the next start-of-packet.
  task automatic case_close_admission();
    int count;
    bring_up(20'hFFFFF);
    partner[1].hold_on_retry = 1;
    for (int i = 1; i <= 60; i++) begin
      path_packet packet = make_packet(0, i, 8);
      packet.end_by_sop = i % 2 == 1;
      partner[1].send(packet);
    end
    wait_refused(4'b0010, 4000, "close_admission");
    count = partner[1].accepted_count;
    $display("close_admission: %0d packets admitted on link 1 before its first packet-retry", count);
    if (count != 53)
      fail($sformatf("close_admission: link 1 admitted %0d descriptors before packet-retry, expected 53", count));
    resolve(0, "close_admission");
  endtask

  // CASE DISCARD_BLOCKS
  // Link 1 holds a packet that waits. Five maximum packets are sent with a bad CRC, each followed
  // at once by another, and both are sent again after the link-request. The maximum packets
  // admitted after that must equal those of the same run without errors.
  task automatic discard_run(input bit with_errors, output int count);
    path_packet packet;
    bring_up(20'hFFFFF);
    partner[1].send(make_packet(0, 1, 276));
    for (int round = 0; round < 5; round++) begin
      packet = make_packet(0, 2 + 2 * round, 276);
      if (with_errors)
        packet.first_attempt = BAD_CRC;
      partner[1].send(packet);
      partner[1].send(make_packet(0, 3 + 2 * round, 276));
      wait_idle(1, 3000, "discard_blocks");
      repeat (200) @(posedge clk);
    end
    fill(1, 12, 1, 20, 276, 0);
    wait_refused(4'b0010, 6000, "discard_blocks");
    count = partner[1].accepted_count - 11;
    resolve(0, "discard_blocks");
  endtask

  task automatic case_discard_blocks();
    int clean;
    int after_errors;
    path_packet packet;
    discard_run(0, clean);
    discard_run(1, after_errors);
    $display("discard_blocks: %0d maximum packets admitted after the clean packets, %0d after the bad attempts",
             clean, after_errors);
    if (after_errors != clean)
      fail($sformatf("discard_blocks: %0d maximum packets admitted after five bad-CRC attempts, %0d without them; the discarded blocks were not returned",
                     after_errors, clean));

    // Link 3 fills the shared blocks. Then each of links 0 to 2, holding nothing, sends a maximum
    // packet of flow 1 whose first attempt ends in a stomp, a link-request or a bad CRC. The next
    // attempt, 8 cycles after a stomp or right after the link-response, must be admitted, since
    // the link's own reserve is free.
    bring_up(20'hFFFFF);
    fill(3, 1, 1, 30, 276, 0);
    wait_refused(4'b1000, 6000, "discard_blocks");
    for (int link = 0; link < 3; link++) begin
      int    retries = partner[link].retry_count;
      string ending;
      packet = make_packet(1, link, 276);
      if (link == 0) begin
        packet.first_attempt = STOMP;
        ending = "stomp";
      end else if (link == 1) begin
        packet.first_attempt = LINK_REQUEST;
        ending = "link-request";
      end else begin
        packet.first_attempt = BAD_CRC;
        ending = "bad CRC";
      end
      packet.cut_at = 64;
      packet.resend_gap = 8;
      partner[link].send(packet);
      wait_idle(link, 3000, "discard_blocks");
      if (partner[link].retry_count != retries)
        fail($sformatf("discard_blocks: the attempt after a %s on link %0d, which held nothing, got packet-retry",
                       ending, link));
    end
    resolve(0, "discard_blocks");
  endtask

  // CASE OWN_RESERVE
  // A filling link takes every shared block while the holding link is idle: 20 maximum packets and
  // five of 8 blocks make 220, and one more maximum packet fits the 229 blocks left to it. That
  // one waits until the others are written, because a packet counts as 9 blocks until then.
  // The holding link then sends a packet of 4 blocks that waits for flow 0 sequence 0, and later
  // a maximum packet. Beside the blocks held, that packet would take 4 shared blocks, so it must
  // be refused. Each link holds in turn.
  task automatic own_reserve_run(input int holder, input int filler, input int resolver);
    string what;
    what = $sformatf("own_reserve, link %0d holding", holder);
    bring_up(20'hFFFFF);
    for (int i = 0; i < 25; i++)
      partner[filler].send(make_packet(0, 3 + i, i < 20 ? 276 : 256));
    wait_idle(filler, 3000, what);
    if (partner[filler].retry_count != 0)
      fail($sformatf("%s: link %0d was refused within its first 220 blocks", what, filler));
    repeat (50) @(posedge clk);
    fill(filler, 28, 1, 4, 276, 0);
    wait_refused(4'(1 << filler), 3000, what);
    if (partner[filler].accepted_count != 26)
      fail($sformatf("%s: link %0d admitted %0d packets before packet-retry, expected 26", what, filler,
                     partner[filler].accepted_count));

    partner[holder].send(make_packet(0, 1, 128));
    wait_idle(holder, 3000, what);
    if (partner[holder].accepted_count != 1)
      fail($sformatf("%s: the link, holding only its spare, did not admit a packet of 4 blocks", what));
    repeat (50) @(posedge clk);

    fill(holder, 2, 1, 1, 276, 0);
    wait_refused(4'(1 << holder), 3000, what);
    if (partner[holder].accepted_count != 1)
      fail($sformatf("%s: the link admitted a maximum packet beside 4 held blocks with no shared block left", what));
    resolve(resolver, what);
  endtask

  task automatic case_own_reserve();
    for (int holder = 0; holder < 4; holder++)
      own_reserve_run(holder, (holder + 1) % 4, (holder + 2) % 4);
  endtask

  // LINKS 1 TO 3 IN STEP BESIDE LINK 0
  // Links 1 to 3 send four packets each of a flow whose sequence 0 is held back, sequence i on
  // link 1 + (i - 1) mod 3, all starting in one cycle. Link 0 sends one packet of another flow,
  // next in its flow, delay cycles after them. Sequence 0 follows on link 0 once every link is
  // idle, and then every packet must leave.
  localparam int FLOW_BESIDE = 3;
  localparam int FLOW_NEXT   = 5;

  int beside_base;    // the held-back sequence, where the flow's last point left it

  task automatic beside_three(input int others_length, input bit others_by_sop, input int probe_length,
                              input int delay, output path_packet probe);
    path_packet packet;
    longint     start;
    start = cycle + 6;
    beside_base = out_next[FLOW_BESIDE];
    for (int i = 0; i < 12 && others_length > 0; i++) begin
      packet = make_packet(FLOW_BESIDE, (beside_base + 1 + i) % 512, others_length);
      packet.end_by_sop = others_by_sop;
      packet.not_before = start;
      partner[1 + i % 3].send(packet);
    end
    probe = make_packet(FLOW_NEXT, out_next[FLOW_NEXT], probe_length);
    probe.not_before = start + delay;
    partner[0].send(probe);
    for (int l = 0; l < 4; l++)
      wait_idle(l, 2000, "beside_three");
  endtask

  task automatic beside_three_release(input string what);
    partner[0].send(make_packet(FLOW_BESIDE, beside_base, 8));
    wait_drained(3000, what);
    reg_expect(REG_GAP_RELEASES, 0, $sformatf("%s: GAP_RELEASES", what));
    reg_expect(REG_LATE_DROPS, 0, $sformatf("%s: LATE_DROPS", what));
  endtask

  // CASE ADMITTED_OVERRUN
  // Every link at a word a cycle. The first point has 36-byte packets ended by end-of-packet and a
  // 44-byte packet on link 0 started with them. The others have 36-byte packets ended by the next
  // start-of-packet and a packet of 52 to 60 bytes on link 0 started 5 or 6 cycles later. Each
  // point runs once from a reset. Then they run again after a single reset, behind ten runs of the
  // first point, which hand out every one of the 256 blocks at least once (a point takes about 27),
  // so these points take blocks that were used before. The run stops at its first failed point,
  // because a lost packet stalls its flow for every later point.
  localparam int OVERRUN_HISTORY = 10;

  task automatic admitted_point(input int others_length, input bit others_by_sop, input int probe_length,
                                input int delay, input string run, output bit failed);
    path_packet probe;
    string      what;
    string      ending;
    int         errors_before;
    if (others_by_sop)
      ending = "ended by start-of-packet";
    else
      ending = "ended by end-of-packet";
    what = $sformatf("admitted_overrun, %s, %0d-byte packets %s, %0d bytes on link 0 %0d cycles later", run,
                     others_length, ending, probe_length, delay);
    errors_before = errors;
    beside_three(others_length, others_by_sop, probe_length, delay, probe);
    beside_three_release(what);
    failed = errors != errors_before;
    $display("%s: %s at cycle %0d, %0d packet-retry on links 1 to 3 so far", what, failed ? "FAILED" : "held", cycle,
             partner[1].retry_count + partner[2].retry_count + partner[3].retry_count);
  endtask

  task automatic case_admitted_overrun();
    int    points[7][4] = '{'{36, 0, 44, 0}, '{36, 1, 52, 5}, '{36, 1, 56, 5}, '{36, 1, 60, 5},
                            '{36, 1, 52, 6}, '{36, 1, 56, 6}, '{36, 1, 60, 6}};
    bit    failed;
    string run;

    // one reset a point
    foreach (points[p]) begin
      bring_up(20'h04000);
      admitted_point(points[p][0], points[p][1], points[p][2], points[p][3], "from a reset", failed);
    end

    // blocks used before
    bring_up(20'h04000);
    failed = 0;
    for (int i = 0; i < OVERRUN_HISTORY && !failed; i++)
      admitted_point(points[0][0], points[0][1], points[0][2], points[0][3], $sformatf("history %0d", i + 1), failed);
    foreach (points[p])
      if (!failed)
        admitted_point(points[p][0], points[p][1], points[p][2], points[p][3], "no reset since the history", failed);
  endtask

  // CASE LATENCY_BESIDE_THREE
  // Link 0's packet is next in its flow and nothing is queued ahead of it on its link, so its
  // first word must reach fabric_out within 8 cycles of its end-of-packet, whatever links 1 to 3
  // bring. The first point is at line rate with 20-byte packets on links 1 to 3 and a 52-byte
  // packet on link 0, whose end-of-packet comes with that of their second packet. The second has
  // the same packet alone, and the others come from the same sweep, at line rate and at a word
  // every cycle.
  localparam int LATENCY_LIMIT = 8;

  task automatic case_latency_beside_three();
    path_packet probe;
    int         points[7][4] = '{'{1, 20, 52, 0}, '{1, 0, 52, 0}, '{1, 20, 36, 5}, '{1, 52, 56, 0},
                                 '{0, 20, 52, 0}, '{0, 20, 36, 4}, '{0, 52, 52, 1}};
    string      what;
    string      rate;
    longint     latency;
    longint     probe_eop;
    int         worst;
    worst = 0;
    foreach (points[p]) begin
      if (points[p][0])
        rate = "line rate";
      else
        rate = "a word every cycle";
      what = $sformatf("latency_beside_three, %s, %0d-byte packets on links 1 to 3, %0d bytes on link 0 %0d cycles later",
                       rate, points[p][1], points[p][2], points[p][3]);
      if (points[p][1] == 0)
        what = $sformatf("latency_beside_three, %s, %0d bytes on link 0 alone", rate, points[p][2]);
      bring_up(20'h04000);
      line_rate = points[p][0];
      beside_three(points[p][1], 0, points[p][2], points[p][3], probe);
      probe_eop = eop_edge[0];
      beside_three_release(what);
      line_rate = 0;
      latency = first_word_edge.exists(probe.uid) ? first_word_edge[probe.uid] - probe_eop : -1;
      $display("%s: receive latency %0d cycles, %0d packet-retry on link 0", what, latency, partner[0].retry_count);
      if (partner[0].retry_count != 0)
        fail($sformatf("%s: link 0's packet was answered with packet-retry, so its latency is not bounded", what));
      else if (latency < 0)
        fail($sformatf("%s: link 0's packet never reached fabric_out", what));
      else if (latency > LATENCY_LIMIT)
        fail($sformatf("%s: receive latency %0d cycles, limit %0d", what, latency, LATENCY_LIMIT));
      if (latency > worst)
        worst = int'(latency);
    end
    $display("latency_beside_three: worst receive latency %0d cycles", worst);
  endtask

  // CASE LATENCY_HIGH_SEQUENCE
  // The bound of latency_beside_three where the flow's next sequence is 128 or more. Short packets
  // of the flow, spread over the four links, first bring its next sequence to 128. Then each link
  // in turn sends the flow's next packet through the sweep of latency_beside_three and two more
  // points, a 24-byte packet beside 32 or 40-byte ones, with the held-back flow on the other three
  // links and no reset in between.
  localparam int HIGH_SEQUENCE = 128;

  task automatic latency_high_point(input int link, input int others_length, input int probe_length,
                                    input int delay, output longint latency);
    path_packet probe;
    path_packet packet;
    longint     start;
    longint     probe_eop;
    start = cycle + 6;
    beside_base = out_next[FLOW_BESIDE];
    for (int i = 0; i < 12 && others_length > 0; i++) begin
      packet = make_packet(FLOW_BESIDE, (beside_base + 1 + i) % 512, others_length);
      packet.not_before = start;
      partner[(link + 1 + i % 3) % 4].send(packet);
    end
    probe = make_packet(FLOW_NEXT, out_next[FLOW_NEXT], probe_length);
    probe.not_before = start + delay;
    partner[link].send(probe);
    for (int l = 0; l < 4; l++)
      wait_idle(l, 2000, "latency_high_sequence");
    probe_eop = eop_edge[link];
    line_rate = 0;
    if (others_length > 0)
      partner[link].send(make_packet(FLOW_BESIDE, beside_base, 8));
    wait_drained(3000, "latency_high_sequence");
    latency = first_word_edge.exists(probe.uid) ? first_word_edge[probe.uid] - probe_eop : -1;
  endtask

  task automatic case_latency_high_sequence();
    int     points[9][4] = '{'{1, 20, 52, 0}, '{1, 0, 52, 0}, '{1, 20, 36, 5}, '{1, 52, 56, 0},
                             '{0, 20, 52, 0}, '{0, 20, 36, 4}, '{0, 52, 52, 1}, '{0, 32, 24, 0},
                             '{0, 40, 24, 0}};
    longint latency;
    int     retries;
    int     worst;
    string  what;
    bring_up(20'h04000);
    for (int i = 0; i < HIGH_SEQUENCE; i++)
      partner[i % 4].send(make_packet(FLOW_NEXT, i, 8));
    wait_drained(3000, "latency_high_sequence, advancing the flow");
    if (out_next[FLOW_NEXT] != HIGH_SEQUENCE)
      fail($sformatf("latency_high_sequence: flow %0d is at sequence %0d after %0d packets", FLOW_NEXT,
                     out_next[FLOW_NEXT], HIGH_SEQUENCE));
    worst = 0;
    for (int link = 0; link < 4; link++)
      foreach (points[p]) begin
        what = $sformatf("latency_high_sequence, flow %0d sequence %0d on link %0d, %s, %0d-byte packets beside, %0d bytes %0d cycles later",
                         FLOW_NEXT, out_next[FLOW_NEXT], link, points[p][0] ? "line rate" : "a word every cycle",
                         points[p][1], points[p][2], points[p][3]);
        retries = partner[link].retry_count;

        // same line-rate phase at every point
        while (cycle % 3 != 0)
          @(posedge clk);
        line_rate = points[p][0];
        latency_high_point(link, points[p][1], points[p][2], points[p][3], latency);
        $display("%s: receive latency %0d cycles", what, latency);
        if (partner[link].retry_count != retries)
          fail($sformatf("%s: the packet was answered with packet-retry, so its latency is not bounded", what));
        else if (latency < 0)
          fail($sformatf("%s: the packet never reached fabric_out", what));
        else if (latency > LATENCY_LIMIT)
          fail($sformatf("%s: receive latency %0d cycles, limit %0d", what, latency, LATENCY_LIMIT));
        if (latency > worst)
          worst = int'(latency);
      end
    reg_expect(REG_GAP_RELEASES, 0, "latency_high_sequence: GAP_RELEASES");
    reg_expect(REG_LATE_DROPS, 0, "latency_high_sequence: LATE_DROPS");
    $display("latency_high_sequence: worst receive latency %0d cycles", worst);
  endtask

  // BLOCK HISTORY
  // A reset and ten runs of admitted_overrun's first point, which hand out every one of the 256
  // blocks at least once, so that spare blocks then come from the free-list memory. The packets
  // of earlier points are taken off the registry, because the reset dropped them.
  task automatic history_reset(input string what);
    path_packet probe;
    bring_up(20'h04000);
    by_uid.delete();
    for (int i = 0; i < OVERRUN_HISTORY; i++) begin
      beside_three(36, 0, 44, 0, probe);
      beside_three_release($sformatf("%s, history %0d", what, i + 1));
    end
  endtask

  function automatic string beside_text(input int others_length, input bit others_by_sop, input int probe_length,
                                        input int delay);
    string ending;
    if (others_by_sop)
      ending = "start-of-packet";
    else
      ending = "end-of-packet";
    return $sformatf("%0d-byte packets ended by %s, %0d bytes on link 0 %0d cycles later", others_length, ending,
                     probe_length, delay);
  endfunction

  // CASE SPARE_WAIT
  // Behind the block history, links 1 to 3 send four 36-byte packets each of the held-back flow,
  // in step and ended by end-of-packet, from cycle 0 at a word every cycle. Link 0 sends a 60-byte
  // packet next in its flow from cycle 7, which the write port refuses, and its partner starts it
  // again at cycle 22. Link 3's line then waits for a spare block while its last packet comes in,
  // and every packet answered with packet-accepted must still leave. Neighbouring points follow,
  // each behind its own reset and history.
  task automatic spare_point(input int others_length, input bit others_by_sop, input int probe_length,
                             input int delay, input int resend_at, output path_packet probe);
    path_packet packet;
    longint     start;
    start = cycle + 6;
    beside_base = out_next[FLOW_BESIDE];
    for (int i = 0; i < 12; i++) begin
      packet = make_packet(FLOW_BESIDE, (beside_base + 1 + i) % 512, others_length);
      packet.end_by_sop = others_by_sop;
      packet.not_before = start;
      partner[1 + i % 3].send(packet);
    end
    probe = make_packet(FLOW_NEXT, out_next[FLOW_NEXT], probe_length);
    probe.not_before = start + delay;
    partner[0].hold_on_retry = 1;
    partner[0].send(probe);

    // Link 0 holds after its first packet-retry and starts again at cycle resend_at. The hold is
    // lifted an edge ahead, because the partner sends at the falling edge after it.
    while (!links_idle() && cycle - start < 2000) begin
      @(posedge clk);
      if (partner[0].hold && cycle >= start + resend_at - 1)
        release_holds();
    end
    release_holds();
    for (int l = 0; l < 4; l++)
      wait_idle(l, 100, "spare_wait");
  endtask

  task automatic case_spare_wait();
    int         points[16][5] = '{'{36, 0, 60, 7, 22}, '{36, 0, 60, 7, 21}, '{36, 0, 60, 7, 23}, '{36, 0, 60, 6, 22},
                                  '{36, 0, 60, 8, 22}, '{36, 0, 56, 7, 22}, '{36, 0, 64, 7, 22}, '{36, 0, 52, 7, 22},
                                  '{32, 0, 60, 7, 22}, '{40, 0, 60, 7, 22}, '{36, 1, 60, 7, 22}, '{36, 1, 60, 6, 22},
                                  '{36, 1, 56, 7, 22}, '{36, 1, 64, 7, 22}, '{32, 1, 60, 7, 22}, '{40, 1, 60, 7, 22}};
    path_packet probe;
    string      what;
    int         errors_before;
    int         retries;
    int         lost;
    lost = 0;
    foreach (points[p]) begin
      what = $sformatf("spare_wait, %s, link 0 again at cycle %0d", beside_text(points[p][0], points[p][1],
                       points[p][2], points[p][3]), points[p][4]);
      history_reset(what);
      errors_before = errors;
      retries = partner[0].retry_count;
      spare_point(points[p][0], points[p][1], points[p][2], points[p][3], points[p][4], probe);
      beside_three_release(what);
      if (errors != errors_before)
        lost++;
      $display("%s: %s at cycle %0d, %0d packet-retry on link 0, %0d on links 1 to 3", what,
               errors != errors_before ? "FAILED" : "held", cycle, partner[0].retry_count - retries,
               partner[1].retry_count + partner[2].retry_count + partner[3].retry_count);
    end
    $display("spare_wait: %0d of %0d points failed", lost, $size(points));
  endtask

  // CASE LATENCY_SPARE
  // The bound of latency_beside_three behind the block history, at a word every cycle. The first
  // point has 36-byte packets ended by end-of-packet on links 1 to 3 and link 0's 36-byte packet
  // 5 cycles later, the second 20-byte packets with link 0's 36-byte packet started with them.
  // Neighbouring points follow, each behind its own reset and history.
  task automatic case_latency_spare();
    int         points[13][3] = '{'{36, 36, 5}, '{20, 36, 0}, '{36, 36, 4}, '{36, 36, 6}, '{32, 36, 5},
                                  '{40, 36, 5}, '{36, 32, 5}, '{36, 40, 5}, '{20, 36, 1}, '{16, 36, 0},
                                  '{24, 36, 0}, '{20, 32, 0}, '{20, 40, 0}};
    path_packet probe;
    string      what;
    int         retries;
    longint     latency;
    longint     probe_eop;
    int         worst;
    worst = 0;
    foreach (points[p]) begin
      what = $sformatf("latency_spare, %s", beside_text(points[p][0], 0, points[p][1], points[p][2]));
      history_reset(what);
      retries = partner[0].retry_count;
      beside_three(points[p][0], 0, points[p][1], points[p][2], probe);
      probe_eop = eop_edge[0];
      beside_three_release(what);
      latency = first_word_edge.exists(probe.uid) ? first_word_edge[probe.uid] - probe_eop : -1;
      $display("%s: receive latency %0d cycles, %0d packet-retry on link 0", what, latency,
               partner[0].retry_count - retries);
      if (partner[0].retry_count != retries)
        fail($sformatf("%s: link 0's packet was answered with packet-retry, so its latency is not bounded", what));
      else if (latency < 0)
        fail($sformatf("%s: link 0's packet never reached fabric_out", what));
      else if (latency > LATENCY_LIMIT)
        fail($sformatf("%s: receive latency %0d cycles, limit %0d", what, latency, LATENCY_LIMIT));
      if (latency > worst)
        worst = int'(latency);
    end
    $display("latency_spare: worst receive latency %0d cycles", worst);
  endtask

  // CASE LINE_RATE_RETRY
  // Every link at line rate, all in the same phase, each with a stream of packets of its own
  // flow, so every packet is next in its flow and the reorder buffer holds only a few. No packet
  // may then be answered with packet-retry. Four runs have 60 packets a link of one length and
  // ending, and the last has 200 packets a link of every length from 8 to 276 bytes, every
  // third ended by the next start-of-packet. fabric_in stays idle, because this bench has no
  // driver for it nor a partner that answers the design's packets.
  localparam int FLOW_STREAM     = 8;
  localparam int STREAM_PACKETS  = 60;
  localparam int MIXED_PACKETS   = 200;

  task automatic stream_run(input int length, input bit by_sop, input int count, input string what);
    path_packet packet;
    longint     start;
    longint     first;
    int         retries;
    bring_up(20'h04000);
    by_uid.delete();
    line_rate = 1;

    // one phase for every link
    while (cycle % 3 != 0)
      @(posedge clk);
    start = cycle + 6;
    for (int l = 0; l < 4; l++)
      for (int i = 0; i < count; i++) begin
        if (length > 0) begin
          packet = make_packet(FLOW_STREAM + l, i, length);
          packet.end_by_sop = by_sop;
        end else begin
          packet = make_packet(FLOW_STREAM + l, i, 8 + 4 * ((i + 17 * l) % 68));
          packet.end_by_sop = i % 3 == 2;
        end
        packet.not_before = start;
        partner[l].send(packet);
      end
    wait_drained(100 * count + 2000, what);
    line_rate = 0;

    retries = 0;
    first = -1;
    for (int l = 0; l < 4; l++) begin
      retries += partner[l].retry_count;
      if (partner[l].first_retry >= 0 && (first < 0 || partner[l].first_retry < first))
        first = partner[l].first_retry;
    end
    $display("%s: %0d packet-retry answers of %0d packets (links 0 to 3: %0d %0d %0d %0d), the first %0d cycles after the start, %0d cycles in all",
             what, retries, 4 * count, partner[0].retry_count, partner[1].retry_count, partner[2].retry_count,
             partner[3].retry_count, first < 0 ? -1 : first - start, cycle - start);
    if (retries != 0)
      fail($sformatf("%s: %0d packet-retry answers at line rate with the buffer nearly empty, expected none", what,
                     retries));
    reg_expect(REG_GAP_RELEASES, 0, $sformatf("%s: GAP_RELEASES", what));
    reg_expect(REG_LATE_DROPS, 0, $sformatf("%s: LATE_DROPS", what));
  endtask

  task automatic case_line_rate_retry();
    int    rows[4][2] = '{'{8, 0}, '{16, 0}, '{20, 0}, '{16, 1}};
    string ending;
    foreach (rows[r]) begin
      if (rows[r][1])
        ending = "the next start-of-packet";
      else
        ending = "end-of-packet";
      stream_run(rows[r][0], rows[r][1], STREAM_PACKETS,
                 $sformatf("line_rate_retry, %0d-byte packets ended by %s", rows[r][0], ending));
    end
    stream_run(0, 0, MIXED_PACKETS, "line_rate_retry, packets of 8 to 276 bytes");
  endtask

  function automatic void summary();
    int accepted;
    int left;
    int retries;
    int rejects;
    accepted = accepted_total();
    left = released;
    retries = 0;
    rejects = 0;
    for (int l = 0; l < 4; l++) begin
      retries += partner[l].retry_count;
      rejects += partner[l].crc_rejects;
    end
    $display("case %s: %0d packets accepted since the last reset, %0d left fabric_out, %0d packet-retry, %0d packet-not-accepted for CRC",
             case_name, accepted, left, retries, rejects);
  endfunction

  // WATCHDOG
  always @(posedge clk)
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: %0d cycles", watchdog));
      $fatal(1, "BENCH FAIL: case %s, %0d errors", case_name, errors);
    end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "overrun";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
    if (random_state == 0)
      random_state = 1;
    watchdog = 200000;
    $display("reorder path case %s, seed %0d", case_name, seed);

    case (case_name)
      "overrun":    case_overrun();
      "output_gap": case_output_gap();
      "pool_room": case_pool_room();
      "close_admission": case_close_admission();
      "discard_blocks": case_discard_blocks();
      "own_reserve": case_own_reserve();
      "admitted_overrun": case_admitted_overrun();
      "latency_beside_three": case_latency_beside_three();
      "latency_high_sequence": case_latency_high_sequence();
      "spare_wait": case_spare_wait();
      "latency_spare": case_latency_spare();
      "line_rate_retry": case_line_rate_retry();
      default:      fail($sformatf("unknown case %s", case_name));
    endcase

    summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL: case %s, %0d errors", case_name, errors);
    $finish;
  end

endmodule
