`timescale 1ns/1ps

package early_bench_pkg;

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

  localparam logic [2:0] CMD_INPUT_STATUS  = 3'b100;
  localparam logic [2:0] CMD_REQUEST       = 3'b000;
  localparam logic [2:0] CMD_ACKNOWLEDGE   = 3'b001;
  localparam logic [2:0] CMD_REQUEST_AGAIN = 3'b100;

  localparam logic [4:0] BUFFER_STATUS = 5'h1F;
  localparam logic [4:0] PORT_OK       = 5'b10000;
  localparam logic [4:0] CAUSE_ACKID   = 5'd1;
  localparam logic [4:0] CAUSE_SYMBOL  = 5'd2;
  localparam logic [4:0] CAUSE_CRC     = 5'd4;
  localparam logic [4:0] CAUSE_ILLEGAL = 5'd5;

  localparam logic [7:0] DELIM_SC = 8'h1C;
  localparam logic [7:0] DELIM_PD = 8'h7C;

  // REGISTERS
  localparam logic [11:0] REG_LINK_ENABLE     = 12'h004;
  localparam logic [11:0] REG_ACK_TIMEOUT     = 12'h00C;
  localparam logic [11:0] REG_LINK_BIAS       = 12'h014;
  localparam logic [11:0] REG_FLOWS           = 12'h018;
  localparam logic [11:0] REG_RESTART_STATUS  = 12'h01C;
  localparam logic [11:0] REG_LINK_STATUS     = 12'h040;
  localparam logic [11:0] REG_TX_PACKETS      = 12'h080;
  localparam logic [11:0] REG_RX_PACKETS      = 12'h084;
  localparam logic [11:0] REG_RX_ERRORS       = 12'h088;
  localparam logic [11:0] REG_RETRIES         = 12'h08C;
  localparam logic [11:0] REG_TX_LOST         = 12'h0C8;
  localparam logic [11:0] REG_FABRIC_IN_DROPS = 12'h0E0;
  localparam logic [11:0] REG_EARLY_ACCEPTS   = 12'h0E4;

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

  function automatic logic [31:0] symbol_word(input logic [2:0] stype0, input logic [4:0] parameter0,
                                              input logic [4:0] parameter1, input logic [2:0] stype1,
                                              input logic [2:0] cmd);
    logic [23:0] symbol;
    symbol = {stype0, parameter0, parameter1, stype1, cmd, 5'b00000};
    symbol[4:0] = crc5(symbol);
    return {(stype1 == S1_NOP || stype1 == S1_TRUNK) ? DELIM_SC : DELIM_PD, symbol};
  endfunction

  function automatic bit is_symbol(input logic [31:0] word, input logic [3:0] k);
    return k == 4'b1000 && (word[31:24] == DELIM_SC || word[31:24] == DELIM_PD);
  endfunction

  // Link words back to bytes. Returns 0 for a good packet, 1 for a CRC error, 2 for a bad length.
  function automatic int unframe(input logic [31:0] words[$], output byte unsigned data[$]);
    byte unsigned stream[$];
    logic [15:0]  crc;
    int           length;
    data.delete();
    if (words.size() < 3 || words.size() > 70)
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
      return (crc == {stream[length], stream[length+1]} && stream[length+2] == 0 && stream[length+3] == 0) ? 0 : 1;
    end
    for (int i = 0; i < length + 2; i++) begin
      crc = crc16_byte(crc, (i == 0) ? (stream[0] & 8'h03) : stream[i]);
      if (i == 79 && crc != {stream[80], stream[81]})
        return 1;
      if (i != 80 && i != 81)
        data.push_back(stream[i]);
    end
    return (crc == {stream[length+2], stream[length+3]}) ? 0 : 1;
  endfunction

  // FLOW HASH
  function automatic logic [15:0] hash_of(input logic [1:0] prio, input logic [7:0] destination,
                                         input logic [7:0] source);
    logic [17:0] key;
    logic [15:0] hash;
    key = {prio, destination, source};
    hash = key[15:0] ^ {key[17:16], 14'b0};
    return hash ^ (hash << 5) ^ (hash >> 7);
  endfunction

  // PACKETS
  class early_packet;
    byte unsigned data[$];        // as at fabric_in, tag and ackID 0
    logic [15:0]  tag;
    int           link;           // predicted link
    int           index;          // position among the packets of its link
    int           pause_after;    // fabric word after which fabric_in pauses, 0 for none
    int           pause_cycles;
    longint       pause_from;     // cycles of the pause at fabric_in
    longint       pause_until;
  endclass

  // SHARED STATE
  longint      cycle;
  int          errors;
  int          flows;
  int          flow_sequence[128];
  early_packet by_tag[int];
  int          link_offered[4];
  int          link_delivered[4];     // in order on the predicted link
  int          link_received[4];      // on the link, whatever was predicted
  bit          delivered_tag[int];

  // partner controls and counts
  int          early_pending[4];    // packets still to accept at their first word
  int          reject_after_early[4];   // 1 packet-retry, 2 packet-not-accepted right behind it
  bit          hold_ready_after_early[4];
  bit          ready_hold[4];
  bit          ack_hold[4];
  int          early_made[4];
  int          recoveries[4];
  int          rejects_made[4];
  longint      early_cycle[4];
  longint      recovered_cycle[4];
  logic [4:0]  partner_expected[4];

  function automatic void fail(input string what);
    errors++;
    $display("ERROR %0d at cycle %0d: %s", errors, cycle, what);
  endfunction

  function automatic early_packet make_packet(input logic [1:0] prio, input logic [7:0] destination,
                                              input logic [7:0] source, input int length);
    early_packet packet = new();
    logic [15:0] hash;
    logic [31:0] product;
    logic [6:0]  flow;
    packet.data.push_back(8'h00);
    packet.data.push_back({prio, 2'b00, 4'($urandom_range(15))});
    packet.data.push_back(8'h00);
    packet.data.push_back(8'h00);
    packet.data.push_back(destination);
    packet.data.push_back(source);
    for (int i = 6; i < length; i++)
      packet.data.push_back(8'($urandom()));
    hash = hash_of(prio, destination, source);
    product = 32'(hash) * 32'(flows);
    flow = product[22:16];
    packet.tag = {flow, 9'(flow_sequence[flow])};
    flow_sequence[flow] = (flow_sequence[flow] + 1) % 512;
    packet.link = -1;
    packet.index = -1;
    packet.pause_after = 0;
    packet.pause_cycles = 0;
    packet.pause_from = -1;
    packet.pause_until = -1;
    return packet;
  endfunction

  function automatic void predict(input early_packet packet, input int link);
    packet.link = link;
    packet.index = link_offered[link];
    link_offered[link]++;
    by_tag[packet.tag] = packet;
  endfunction

  // A packet that ended well at a partner: bytes, link and order within the link
  function automatic void check_delivered(input int link, input logic [4:0] ackid, input byte unsigned data[$]);
    early_packet expected;
    logic [15:0] tag;
    int          mismatches;
    int          first_bad;
    tag = {data[2], data[3]};
    if (!by_tag.exists(tag)) begin
      fail($sformatf("link %0d: ackID %0d, %0d bytes, tag %h matches no packet offered (stale store contents)",
                     link, ackid, data.size(), tag));
      return;
    end
    expected = by_tag[tag];
    if (delivered_tag.exists(tag)) begin
      fail($sformatf("link %0d: packet with tag %h delivered a second time", link, tag));
      return;
    end
    delivered_tag[tag] = 1;
    link_received[link]++;
    if (expected.link != link)
      fail($sformatf("link pick: packet with tag %h (%0d bytes) left on link %0d, expected link %0d",
                     tag, expected.data.size(), link, expected.link));
    else begin
      if (expected.index != link_delivered[link])
        fail($sformatf("link %0d: packet %0d of the link arrived as number %0d", link, expected.index,
                       link_delivered[link]));
      link_delivered[link]++;
    end
    if (data.size() != expected.data.size()) begin
      fail($sformatf("link %0d: packet with tag %h has %0d bytes, %0d entered fabric_in", link, tag, data.size(),
                     expected.data.size()));
      return;
    end
    mismatches = 0;
    first_bad = -1;
    for (int i = 0; i < data.size(); i++) begin
      if (i == 2 || i == 3)
        continue;
      if ((i == 0 ? (data[0] & 8'h07) : data[i]) != expected.data[i]) begin
        if (first_bad < 0)
          first_bad = i;
        mismatches++;
      end
    end
    if (mismatches > 0)
      fail($sformatf("link %0d: packet with tag %h (ackID %0d) has %0d wrong bytes under a good CRC, first at byte %0d (%h, expected %h)",
                     link, tag, ackid, mismatches, first_bad, data[first_bad], expected.data[first_bad]));
  endfunction

endpackage


// LINK PARTNER
// Takes the design's packets, answers them and the link and trunk-restart symbols, and sends
// no packet of its own.
module early_partner #(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx_valid,
  input  logic [31:0] tx_data,
  input  logic [3:0]  tx_k,
  output logic        tx_ready,
  output logic        rx_valid,
  output logic [31:0] rx_data,
  output logic [3:0]  rx_k
);
  import early_bench_pkg::*;

  typedef enum int {RX_OK, RX_RETRY_STOPPED, RX_ERROR_STOPPED} rx_state_t;

  rx_state_t   rx_state;
  logic [4:0]  expected;
  bit          in_packet;
  bit          accepted_early;
  logic [31:0] words[$];
  logic [12:0] answers[$];          // {stype0, parameter0, parameter1}
  int          trunk_acks;

  // recovery after an early acceptance: 1 stomp due, 2 link-request due, 3 resend due, 4 resend open
  int          recovery;
  logic [15:0] open_tag;
  logic [4:0]  open_ackid;
  logic [4:0]  resend_ackid;
  longint      stomp_cycle;
  longint      request_cycle;

  byte unsigned data[$];
  int           verdict;
  logic [2:0]   stype1;
  logic [31:0]  word;

  function automatic void reject(input logic [4:0] cause, input string what);
    fail($sformatf("link %0d: %s", LINK, what));
    in_packet = 0;
    if (rx_state == RX_OK) begin
      answers.push_back({S0_NOT_ACCEPTED, expected, cause});
      rx_state = RX_ERROR_STOPPED;
    end
  endfunction

  function automatic void end_packet();
    in_packet = 0;
    verdict = unframe(words, data);
    if (verdict != 0) begin
      reject(CAUSE_CRC, $sformatf("packet of %0d link words ends with %s", words.size(),
                                  verdict == 1 ? "a bad CRC" : "a bad length"));
      return;
    end
    check_delivered(LINK, words[0][31:27], data);
    if (recovery == 4) begin
      recoveries[LINK]++;
      recovered_cycle[LINK] = cycle;
      recovery = 0;
      $display("link %0d: early acceptance of ackID %0d at cycle %0d, stomp at %0d, link-request at %0d, open packet again under ackID %0d, ended at %0d",
               LINK, open_ackid, early_cycle[LINK], stomp_cycle, request_cycle, resend_ackid, cycle);
    end
    if (!accepted_early) begin
      answers.push_back({S0_ACCEPTED, expected, BUFFER_STATUS});
      expected++;
    end
    accepted_early = 0;
  endfunction

  // Order of the design's recovery after an early acceptance
  function automatic void follow_recovery(input logic [2:0] code);
    string name;
    if (!(code inside {S1_SOP, S1_EOP, S1_STOMP, S1_RESTART, S1_LINK_REQUEST}))
      return;
    name = code == S1_SOP ? "start-of-packet" : code == S1_EOP ? "end-of-packet" : code == S1_STOMP ? "stomp" :
           code == S1_RESTART ? "restart-from-retry" : "link-request";
    case (recovery)
      1: if (code == S1_STOMP) begin
           recovery = 2;
           stomp_cycle = cycle;
         end
         else begin
           fail($sformatf("link %0d: after the early acceptance of ackID %0d the open packet ends with %s, expected stomp",
                          LINK, open_ackid, name));
           recovery = 0;
         end
      2: if (code == S1_LINK_REQUEST) begin
           recovery = 3;
           request_cycle = cycle;
         end
         else begin
           fail($sformatf("link %0d: after the stomp of ackID %0d came %s, expected link-request/input-status",
                          LINK, open_ackid, name));
           recovery = 0;
         end
      3: if (code != S1_SOP && code != S1_LINK_REQUEST) begin
           fail($sformatf("link %0d: after the link-response came %s, expected the open packet again", LINK, name));
           recovery = 0;
         end
      4: if (code != S1_EOP && code != S1_SOP) begin
           fail($sformatf("link %0d: the open packet sent again under ackID %0d ends with %s", LINK, resend_ackid, name));
           recovery = 0;
         end
      default: ;
    endcase
  endfunction

  function automatic void take_symbol(input logic [31:0] symbol);
    if (crc5(symbol[23:0]) != symbol[4:0]) begin
      reject(CAUSE_SYMBOL, $sformatf("control symbol %h with a bad CRC-5", symbol));
      return;
    end
    stype1 = symbol[10:8];
    follow_recovery(stype1);
    case (stype1)
      S1_SOP: begin
        if (in_packet)
          end_packet();
        if (rx_state == RX_OK) begin
          in_packet = 1;
          accepted_early = 0;
          words.delete();
        end
      end
      S1_EOP:
        if (in_packet)
          end_packet();
        else if (rx_state == RX_OK)
          reject(CAUSE_ILLEGAL, "end-of-packet outside a packet");
      S1_STOMP: in_packet = 0;
      S1_RESTART: begin
        in_packet = 0;
        if (rx_state == RX_RETRY_STOPPED)
          rx_state = RX_OK;
      end
      S1_LINK_REQUEST: begin
        if (symbol[7:5] != CMD_INPUT_STATUS)
          fail($sformatf("link %0d: link-request with cmd %b", LINK, symbol[7:5]));
        in_packet = 0;
        rx_state = RX_OK;
        answers.push_back({S0_RESPONSE, expected, PORT_OK});
        resend_ackid = expected;
      end
      S1_TRUNK:
        if (symbol[7:5] == CMD_REQUEST || symbol[7:5] == CMD_REQUEST_AGAIN)
          trunk_acks++;
      default: ;
    endcase
  endfunction

  function automatic void take_data(input logic [31:0] value);
    if (!in_packet) begin
      if (rx_state == RX_OK)
        reject(CAUSE_ILLEGAL, $sformatf("data word %h outside a packet", value));
      return;
    end
    if (words.size() == 0) begin
      if (value[31:27] != expected) begin
        reject(CAUSE_ACKID, $sformatf("packet with ackID %0d, expected %0d", value[31:27], expected));
        return;
      end
      if (recovery == 3) begin
        if (value[15:0] != open_tag)
          fail($sformatf("link %0d: after the link-response came tag %h, expected the open packet's %h",
                         LINK, value[15:0], open_tag));
        if (value[31:27] != resend_ackid)
          fail($sformatf("link %0d: open packet sent again under ackID %0d, expected %0d", LINK, value[31:27],
                         resend_ackid));
        recovery = 4;
      end else if (early_pending[LINK] > 0 && recovery == 0) begin
        early_pending[LINK]--;
        early_made[LINK]++;
        early_cycle[LINK] = cycle;
        answers.push_back({S0_ACCEPTED, expected, BUFFER_STATUS});
        open_ackid = expected;
        open_tag = value[15:0];
        expected++;
        accepted_early = 1;
        recovery = 1;
        if (hold_ready_after_early[LINK])
          ready_hold[LINK] = 1;

        // the reject right behind the acceptance, before the rest of the packet
        if (reject_after_early[LINK] != 0) begin
          rejects_made[LINK]++;
          if (reject_after_early[LINK] == 1) begin
            answers.push_back({S0_RETRY, expected, BUFFER_STATUS});
            rx_state = RX_RETRY_STOPPED;
          end else begin
            answers.push_back({S0_NOT_ACCEPTED, expected, CAUSE_SYMBOL});
            rx_state = RX_ERROR_STOPPED;
          end
          reject_after_early[LINK] = 0;
          in_packet = 0;
          return;
        end
      end
    end
    words.push_back(value);
    if (words.size() > 70)
      reject(CAUSE_ILLEGAL, "packet longer than 70 link words");
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      rx_state = RX_OK;
      expected = '0;
      in_packet = 0;
      accepted_early = 0;
      words.delete();
      answers.delete();
      trunk_acks = 0;
      recovery = 0;
      tx_ready <= 1'b0;
      rx_valid <= 1'b0;
      rx_data <= '0;
      rx_k <= '0;
    end else begin
      // receive
      if (tx_valid === 1'b1 && tx_ready) begin
        if (is_symbol(tx_data, tx_k))
          take_symbol(tx_data);
        else if (tx_k != 4'b0000 && rx_state == RX_OK)
          reject(CAUSE_ILLEGAL, $sformatf("illegal character word %h k %b", tx_data, tx_k));
        else if (tx_k == 4'b0000 && rx_state == RX_OK)
          take_data(tx_data);
      end

      // transmit, one symbol a cycle
      word = '0;
      if ((answers.size() > 0 && !ack_hold[LINK]) || trunk_acks > 0) begin
        if (answers.size() > 0 && !ack_hold[LINK])
          {word[23:21], word[20:16], word[15:11]} = answers.pop_front();
        else
          {word[23:21], word[20:16], word[15:11]} = {S0_STATUS, expected, BUFFER_STATUS};
        if (trunk_acks > 0) begin
          trunk_acks--;
          word = symbol_word(word[23:21], word[20:16], word[15:11], S1_TRUNK, CMD_ACKNOWLEDGE);
        end else begin
          word = symbol_word(word[23:21], word[20:16], word[15:11], S1_NOP, 3'b000);
        end
        rx_valid <= 1'b1;
        rx_data <= word;
        rx_k <= 4'b1000;
      end else begin
        rx_valid <= 1'b0;
        rx_data <= '0;
        rx_k <= '0;
      end
      tx_ready <= !ready_hold[LINK];
    end
    partner_expected[LINK] = expected;
  end

endmodule


module early_accept_tb;
  import early_bench_pkg::*;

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
  logic [3:0]         link_rx_valid;
  logic [3:0][31:0]   link_rx_data;
  logic [3:0][3:0]    link_rx_k;
  logic [3:0]         link_tx_valid;
  logic [3:0]         link_tx_ready;
  logic [3:0][31:0]   link_tx_data;
  logic [3:0][3:0]    link_tx_k;
  logic               fabric_in_valid = 1'b0;
  logic               fabric_in_ready;
  logic               fabric_in_sop = 1'b0;
  logic               fabric_in_eop = 1'b0;
  logic [3:0]         fabric_in_empty = '0;
  logic [127:0]       fabric_in_data = '0;
  logic               fabric_out_valid;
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
    .link0_tx_valid(link_tx_valid[0]), .link0_tx_ready(link_tx_ready[0]), .link0_tx_data(link_tx_data[0]), .link0_tx_k(link_tx_k[0]),
    .link1_rx_valid(link_rx_valid[1]), .link1_rx_data(link_rx_data[1]), .link1_rx_k(link_rx_k[1]),
    .link1_tx_valid(link_tx_valid[1]), .link1_tx_ready(link_tx_ready[1]), .link1_tx_data(link_tx_data[1]), .link1_tx_k(link_tx_k[1]),
    .link2_rx_valid(link_rx_valid[2]), .link2_rx_data(link_rx_data[2]), .link2_rx_k(link_rx_k[2]),
    .link2_tx_valid(link_tx_valid[2]), .link2_tx_ready(link_tx_ready[2]), .link2_tx_data(link_tx_data[2]), .link2_tx_k(link_tx_k[2]),
    .link3_rx_valid(link_rx_valid[3]), .link3_rx_data(link_rx_data[3]), .link3_rx_k(link_rx_k[3]),
    .link3_tx_valid(link_tx_valid[3]), .link3_tx_ready(link_tx_ready[3]), .link3_tx_data(link_tx_data[3]), .link3_tx_k(link_tx_k[3]),
    .fabric_in_valid(fabric_in_valid), .fabric_in_ready(fabric_in_ready), .fabric_in_sop(fabric_in_sop),
    .fabric_in_eop(fabric_in_eop), .fabric_in_empty(fabric_in_empty), .fabric_in_data(fabric_in_data),
    .fabric_out_valid(fabric_out_valid), .fabric_out_ready(1'b1), .fabric_out_sop(),
    .fabric_out_eop(), .fabric_out_empty(), .fabric_out_data(),
    .s_axi_awvalid(awvalid), .s_axi_awready(awready), .s_axi_awaddr(awaddr), .s_axi_awprot(3'h0),
    .s_axi_wvalid(wvalid), .s_axi_wready(wready), .s_axi_wdata(wdata), .s_axi_wstrb(4'hF),
    .s_axi_bvalid(bvalid), .s_axi_bready(bready), .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid), .s_axi_arready(arready), .s_axi_araddr(araddr), .s_axi_arprot(3'h0),
    .s_axi_rvalid(rvalid), .s_axi_rready(rready), .s_axi_rdata(rdata), .s_axi_rresp(rresp)
  );

  for (genvar l = 0; l < 4; l++) begin : g_partner
    early_partner #(.LINK(l)) u_partner (
      .clk(clk), .rst_n(rst_n),
      .tx_valid(link_tx_valid[l]), .tx_data(link_tx_data[l]), .tx_k(link_tx_k[l]), .tx_ready(link_tx_ready[l]),
      .rx_valid(link_rx_valid[l]), .rx_data(link_rx_data[l]), .rx_k(link_rx_k[l])
    );
  end

  // REGISTER ACCESS
  // The inputs change on the falling edge, because Verilator runs these assignments as blocking
  // ones and the trunk would otherwise sample them on the edge that drives them.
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
      fail($sformatf("%s: register %h reads %0d (%h), expected %0d", what, address, value, value, expected));
  endtask

  // FABRIC INPUT
  early_packet offered[$];
  early_packet current;
  int          word_index;
  int          idle;
  bit          paused;
  int          taken;

  function automatic logic [127:0] fabric_word(input early_packet packet, input int index);
    logic [127:0] value = '0;
    for (int b = 0; b < 16; b++)
      if (16 * index + b < packet.data.size())
        value[127 - 8*b -: 8] = packet.data[16 * index + b];
    return value;
  endfunction

  always @(posedge clk) begin
    if (fabric_in_valid && fabric_in_ready === 1'b1) begin
      word_index++;
      if (fabric_in_eop) begin
        current = null;
        taken++;
      end
    end
    if (!(fabric_in_valid && fabric_in_ready !== 1'b1)) begin
      fabric_in_valid <= 1'b0;
      if (current == null && offered.size() > 0) begin
        current = offered.pop_front();
        word_index = 0;
        idle = 0;
        paused = 0;
      end
      if (current != null) begin
        if (!paused && current.pause_after > 0 && word_index == current.pause_after) begin
          paused = 1;
          idle = current.pause_cycles;
          current.pause_from = cycle;
        end
        if (idle > 0) begin
          idle--;
        end else begin
          if (paused && current.pause_until < 0)
            current.pause_until = cycle;
          fabric_in_valid <= 1'b1;
          fabric_in_sop   <= word_index == 0;
          fabric_in_eop   <= 16 * (word_index + 1) >= current.data.size();
          fabric_in_empty <= (16 * (word_index + 1) >= current.data.size()) ?
                             4'(16 * (word_index + 1) - current.data.size()) : 4'd0;
          fabric_in_data  <= fabric_word(current, word_index);
        end
      end
    end
  end

  // TRAFFIC
  function automatic early_packet hashed_packet(input int hashed, input int length);
    logic [1:0] prio;
    logic [7:0] destination;
    logic [7:0] source;
    logic [15:0] hash;
    do begin
      prio = 2'($urandom_range(3));
      destination = 8'($urandom_range(255));
      source = 8'($urandom_range(255));
      hash = hash_of(prio, destination, source);
    end while (hash[1:0] != 2'(hashed));
    return make_packet(prio, destination, source, length);
  endfunction

  function automatic early_packet offer(input int hashed, input int length, input int link,
                                        input int pause_after = 0, input int pause_cycles = 0);
    early_packet packet;
    packet = hashed_packet(hashed, length);
    packet.pause_after = pause_after;
    packet.pause_cycles = pause_cycles;
    predict(packet, link);
    offered.push_back(packet);
    return packet;
  endfunction

  function automatic int outstanding();
    int count = 0;
    for (int l = 0; l < 4; l++)
      count += link_offered[l] - link_received[l];
    return count;
  endfunction

  task automatic wait_delivered(input int timeout, input string what);
    longint start = cycle;
    while ((outstanding() > 0 || offered.size() > 0 || current != null) && cycle - start < timeout)
      @(posedge clk);
    if (outstanding() > 0 || offered.size() > 0 || current != null)
      fail($sformatf("%s: %0d packets not delivered after %0d cycles, %0d still at fabric_in", what, outstanding(),
                     timeout, offered.size() + (current != null)));
    repeat (40) @(posedge clk);
  endtask

  // BRING-UP
  task automatic bring_up(input logic [3:0] enables);
    logic [31:0] value;
    longint      start;
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    repeat (140) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    reg_read(REG_FLOWS, value);
    flows = (value[7:0] >= 32 && value[7:0] <= 128) ? int'(value[7:0]) : 64;
    reg_write(REG_ACK_TIMEOUT, 32'hFFFF);
    reg_write(REG_LINK_ENABLE, 32'(enables));
    start = cycle;
    do begin
      reg_read(REG_RESTART_STATUS, value);
    end while (value[0] !== 1'b0 && cycle - start < 4000);
    if (value[0] !== 1'b0)
      fail($sformatf("trunk restart after reset not ended, RESTART_STATUS %h", value));
    for (int l = 0; l < 4; l++)
      if (enables[l]) begin
        do reg_read(REG_LINK_STATUS + 12'(4 * l), value);
        while (value[24] !== 1'b1 && cycle - start < 4000);
        if (value[24] !== 1'b1)
          fail($sformatf("link %0d not up, LINK_STATUS %h", l, value));
      end
    repeat (40) @(posedge clk);
  endtask

  // Packets of one length fill the 32 rows of link 1's packet table, so that an early acceptance
  // in release 1.3 frees a known number of words.
  task automatic prime_rows(input int length);
    for (int i = 0; i < 32; i++)
      void'(offer(1, length, 1));
    wait_delivered(6000, "packets that fill the packet table");
  endtask

  // COUNTERS
  task automatic check_counters(input logic [3:0] enables, input int rejects_seen);
    logic [31:0] value;
    repeat (60) @(posedge clk);
    for (int l = 0; l < 4; l++) begin
      reg_expect(REG_EARLY_ACCEPTS + 12'(4 * l), 32'(early_made[l]),
                 $sformatf("EARLY_ACCEPTS %0d against the partner's early acceptances", l));
      if (recoveries[l] != early_made[l])
        fail($sformatf("link %0d: %0d early acceptances, %0d recoveries with the open packet sent again", l,
                       early_made[l], recoveries[l]));
      reg_expect(REG_TX_PACKETS + 12'(16 * l), 32'(link_received[l]),
                 $sformatf("TX_PACKETS %0d against packets delivered once", l));
      reg_expect(REG_RX_PACKETS + 12'(16 * l), 0, $sformatf("RX_PACKETS %0d", l));
      reg_expect(REG_RX_ERRORS + 12'(16 * l), 0, $sformatf("RX_ERRORS %0d", l));
      reg_expect(REG_RETRIES + 12'(16 * l), 0, $sformatf("RETRIES %0d", l));
      if (enables[l]) begin
        reg_read(REG_LINK_STATUS + 12'(4 * l), value);
        if (value[4:0] != partner_expected[l] || value[12:8] != value[4:0] || value[24] !== 1'b1 || value[28] !== 1'b0)
          fail($sformatf("link %0d out of step: LINK_STATUS %h, partner expects ackID %0d", l, value, partner_expected[l]));
      end
    end
    reg_expect(REG_TX_LOST, 0, "TX_LOST");
    reg_expect(REG_FABRIC_IN_DROPS, 0, "FABRIC_IN_DROPS");
    if (rejects_seen != rejects_made[0] + rejects_made[1] + rejects_made[2] + rejects_made[3])
      fail($sformatf("%0d rejects made behind early acceptances, %0d planned",
                     rejects_made[0] + rejects_made[1] + rejects_made[2] + rejects_made[3], rejects_seen));
  endtask

  // CASE STALL
  // Link 1 is held back from the early acceptance on, while sixteen more packets of 18 words
  // arrive for it. Its store region holds 256 words, so these reach the open packet's rows.
  task automatic case_stall();
    longint start;
    bring_up(4'b0010);
    prime_rows(276);

    early_pending[1] = 1;
    hold_ready_after_early[1] = 1;
    void'(offer(1, 276, 1, 1, 20));
    for (int i = 0; i < 16; i++)
      void'(offer(1, 276, 1));
    start = cycle;
    while (early_made[1] == 0 && cycle - start < 2000)
      @(posedge clk);
    if (early_made[1] == 0)
      fail("stall: the partner saw no packet to accept early");
    repeat (600) @(posedge clk);
    $display("stall: link 1 held for 600 cycles after the early acceptance, %0d of 17 packets taken at fabric_in",
             taken - 32);

    // With exact backlogs the region takes the open packet and 13 more. The next one would find
    // 252 words held, above the 238 that leave room for 18.
    if (taken - 32 != 14)
      fail($sformatf("stall: fabric_in took %0d packets of 18 words for the held link 1, its store region has room for 14",
                     taken - 32));
    hold_ready_after_early[1] = 0;
    ready_hold[1] = 0;
    wait_delivered(8000, "stall");
    check_counters(4'b0010, 0);
  endtask

  // CASE BACKLOG
  // The rows of link 1 hold 1-word packets when a 276-byte packet is accepted early. The pick
  // that follows runs from idle links with every acknowledgement held, so each backlog grows
  // by the words of the packets picked for it.
  int pick_backlog[4];

  function automatic int pick(input int hashed, input int bias);
    int best = -1;
    int best_cost = 0;
    int cost;
    for (int l = 0; l < 4; l++)
      if (pick_backlog[l] <= 256 - 18) begin
        cost = pick_backlog[l] - ((l == hashed) ? bias : 0);
        if (best < 0 || cost < best_cost) begin
          best = l;
          best_cost = cost;
        end
      end
    return best;
  endfunction

  task automatic case_backlog();
    int hashed[$] = '{1, 1, 0, 1, 2, 3, 1, 1};
    int lengths[$] = '{64, 64, 276, 128, 40, 8, 200, 276};
    int link;
    bring_up(4'b1111);
    reg_write(REG_LINK_BIAS, 32'hFF);
    prime_rows(8);

    early_pending[1] = 1;
    void'(offer(1, 276, 1, 1, 60));
    wait_delivered(3000, "early packet");

    reg_write(REG_LINK_BIAS, 32'h10);
    repeat (30) @(posedge clk);
    for (int l = 0; l < 4; l++) begin
      pick_backlog[l] = 0;
      ack_hold[l] = 1;
    end
    foreach (hashed[i]) begin
      link = pick(hashed[i], 16);
      pick_backlog[link] += (lengths[i] + 15) / 16;
      void'(offer(hashed[i], lengths[i], link));
    end
    repeat (1500) @(posedge clk);
    for (int l = 0; l < 4; l++)
      ack_hold[l] = 0;
    wait_delivered(3000, "link pick after the early acceptance");
    check_counters(4'b1111, 0);
  endtask

  // CASE REJECT
  // Each early acceptance is followed at once by a reject for the ackID after it, which names
  // no packet that was sent. A packet-retry then counts as packet-not-accepted.
  task automatic case_reject();
    bring_up(4'b0010);
    prime_rows(276);

    for (int step = 0; step < 2; step++) begin
      for (int i = 0; i < 3; i++)
        void'(offer(1, 4 * $urandom_range(2, 69), 1));
      wait_delivered(3000, "packets ahead of the reject");
      early_pending[1] = 1;
      reject_after_early[1] = step + 1;
      void'(offer(1, 276, 1, 1, 60));
      for (int i = 0; i < 6; i++)
        void'(offer(1, 4 * $urandom_range(2, 69), 1));
      wait_delivered(4000, step == 0 ? "packet-retry behind an early acceptance" :
                                       "packet-not-accepted behind an early acceptance");
    end
    check_counters(4'b0010, 2);
  endtask

  // CASE ALL_LINKS
  // One packet on each link is accepted early during its pause at fabric_in. Each link is held
  // from its early acceptance until all four have one, so the four recoveries then run
  // together, with two packets queued behind each open packet to be renumbered.
  task automatic case_all_links();
    early_packet open_packet[4];
    longint      start;
    longint      last_early;
    longint      first_recovered;
    int          made;
    bring_up(4'b1111);
    reg_write(REG_LINK_BIAS, 32'hFF);

    // ackIDs away from 0
    for (int i = 0; i < 12; i++)
      void'(offer(i % 4, 4 * $urandom_range(2, 69), i % 4));
    wait_delivered(4000, "packets ahead of the early acceptances");

    for (int l = 0; l < 4; l++) begin
      early_pending[l] = 1;
      hold_ready_after_early[l] = 1;
    end
    for (int l = 0; l < 4; l++)
      open_packet[l] = offer(l, 276, l, 1, 40);
    for (int i = 0; i < 8; i++)
      void'(offer(i % 4, 4 * $urandom_range(2, 69), i % 4));

    start = cycle;
    do begin
      @(posedge clk);
      made = 0;
      for (int l = 0; l < 4; l++)
        made += early_made[l];
    end while (made < 4 && cycle - start < 3000);
    for (int l = 0; l < 4; l++) begin
      if (early_made[l] != 1)
        fail($sformatf("all_links: partner %0d made %0d early acceptances, expected 1", l, early_made[l]));
      else if (early_cycle[l] < open_packet[l].pause_from ||
               (open_packet[l].pause_until >= 0 && early_cycle[l] >= open_packet[l].pause_until))
        fail($sformatf("all_links: early acceptance on link %0d at cycle %0d, outside the pause at fabric_in (cycles %0d to %0d)",
                       l, early_cycle[l], open_packet[l].pause_from, open_packet[l].pause_until));
    end
    $display("all_links: early acceptances at cycles %0d %0d %0d %0d, every link released at cycle %0d",
             early_cycle[0], early_cycle[1], early_cycle[2], early_cycle[3], cycle);

    // every link released at once
    for (int l = 0; l < 4; l++) begin
      hold_ready_after_early[l] = 0;
      ready_hold[l] = 0;
    end
    wait_delivered(6000, "all_links");

    last_early = early_cycle[0];
    first_recovered = recoveries[0] > 0 ? recovered_cycle[0] : -1;
    for (int l = 1; l < 4; l++) begin
      if (early_cycle[l] > last_early)
        last_early = early_cycle[l];
      if (recoveries[l] == 0)
        first_recovered = -1;
      else if (first_recovered >= 0 && recovered_cycle[l] < first_recovered)
        first_recovered = recovered_cycle[l];
    end
    if (first_recovered < 0 || first_recovered <= last_early)
      fail($sformatf("all_links: the four recoveries did not overlap (last early acceptance at cycle %0d, first recovery ended at %0d)",
                     last_early, first_recovered));
    check_counters(4'b1111, 0);
  endtask

  // WATCHDOG
  always @(posedge clk)
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: %0d cycles", watchdog));
      $fatal(1, "BENCH FAIL: case %s, %0d errors", case_name, errors);
    end

  // SEQUENCE
  initial begin
    cycle = 0;
    errors = 0;
    taken = 0;
    current = null;
    for (int l = 0; l < 4; l++) begin
      early_pending[l] = 0;
      reject_after_early[l] = 0;
      hold_ready_after_early[l] = 0;
      ready_hold[l] = 0;
      ack_hold[l] = 0;
      early_made[l] = 0;
      recoveries[l] = 0;
      recovered_cycle[l] = -1;
      rejects_made[l] = 0;
      link_offered[l] = 0;
      link_delivered[l] = 0;
      link_received[l] = 0;
    end
    foreach (flow_sequence[f])
      flow_sequence[f] = 0;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "stall";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    watchdog = 40000;
    $display("early acceptance case %s, seed %0d", case_name, seed);

    case (case_name)
      "stall":   case_stall();
      "backlog": case_backlog();
      "reject":  case_reject();
      "all_links": case_all_links();
      default:   fail($sformatf("unknown case %s", case_name));
    endcase

    $display("case %s: %0d packets delivered, %0d early acceptances, %0d recoveries in %0d cycles", case_name,
             link_received[0] + link_received[1] + link_received[2] + link_received[3],
             early_made[0] + early_made[1] + early_made[2] + early_made[3],
             recoveries[0] + recoveries[1] + recoveries[2] + recoveries[3], cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL: case %s, %0d errors", case_name, errors);
    $finish;
  end

endmodule
