// Port-level cases of the link transmitter around early acceptance, recovery and disable.
`timescale 1ns/1ps
module tx_recovery_tb;

  localparam logic [11:0] REG_LINK_ENABLE    = 12'h004;
  localparam logic [11:0] REG_ACK_TIMEOUT    = 12'h00C;
  localparam logic [11:0] REG_GAP_TIMEOUT    = 12'h010;
  localparam logic [11:0] REG_LINK_BIAS      = 12'h014;
  localparam logic [11:0] REG_FLOWS          = 12'h018;
  localparam logic [11:0] REG_RESTART_STATUS = 12'h01C;
  localparam logic [11:0] REG_TX_LOST        = 12'h0C8;
  localparam longint      WATCHDOG           = 60000;

  localparam logic [7:0] DELIM_SC = 8'h1C;
  localparam logic [7:0] DELIM_PD = 8'h7C;

  localparam logic [2:0] S0_ACCEPTED     = 3'b000;
  localparam logic [2:0] S0_RETRY        = 3'b001;
  localparam logic [2:0] S0_NOT_ACCEPTED = 3'b010;
  localparam logic [2:0] S0_STATUS       = 3'b100;
  localparam logic [2:0] S0_RESPONSE     = 3'b110;

  localparam logic [2:0] S1_SOP      = 3'b000;
  localparam logic [2:0] S1_STOMP    = 3'b001;
  localparam logic [2:0] S1_EOP      = 3'b010;
  localparam logic [2:0] S1_RESTART  = 3'b011;
  localparam logic [2:0] S1_REQUEST  = 3'b100;
  localparam logic [2:0] S1_TRUNK    = 3'b110;
  localparam logic [2:0] S1_NOP      = 3'b111;

  localparam logic [2:0] TRUNK_REQUEST       = 3'b000;
  localparam logic [2:0] TRUNK_ACKNOWLEDGE   = 3'b001;
  localparam logic [2:0] TRUNK_REQUEST_AGAIN = 3'b100;

  localparam int MAX_PACKETS = 64;

  function automatic logic [11:0] link_status_address(input int link);
    return 12'h040 + 12'(4 * link);
  endfunction

  function automatic logic [11:0] tx_packets_address(input int link);
    return 12'h080 + 12'(16 * link);
  endfunction

  function automatic logic [11:0] early_accepts_address(input int link);
    return 12'h0E4 + 12'(4 * link);
  endfunction

  // CLOCKS AND RESETS
  real    period_ns = 8.474;
  logic   clk = 1'b0;
  logic   axi_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   axi_rst_n = 1'b0;
  longint cycle = 0;
  int     errors = 0;
  string  case_name = "accept_after_resume";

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

  function automatic void fail(input string what);
    errors++;
    $display("ERROR %0d at cycle %0d: %s", errors, cycle, what);
  endfunction

  // PORTS
  logic [3:0]       link_rx_valid = '0;
  logic [3:0][31:0] link_rx_data = '0;
  logic [3:0][3:0]  link_rx_k = '0;
  logic [3:0]       link_tx_valid;
  logic [3:0][31:0] link_tx_data;
  logic [3:0][3:0]  link_tx_k;
  logic [3:0]       link_tx_ready = '0;

  logic             fabric_in_valid = 1'b0;
  logic             fabric_in_ready;
  logic             fabric_in_sop = 1'b0;
  logic             fabric_in_eop = 1'b0;
  logic [3:0]       fabric_in_empty = '0;
  logic [127:0]     fabric_in_data = '0;
  logic             fabric_out_valid;
  logic             fabric_out_sop;
  logic             fabric_out_eop;
  logic [3:0]       fabric_out_empty;
  logic [127:0]     fabric_out_data;
  logic [15:0]      scan_out;

  logic             awvalid = 1'b0, wvalid = 1'b0, bready = 1'b0, arvalid = 1'b0, rready = 1'b0;
  logic [11:0]      awaddr = '0, araddr = '0;
  logic [31:0]      wdata = '0;
  logic             awready, wready, bvalid, arready, rvalid;
  logic [1:0]       bresp, rresp;
  logic [31:0]      rdata;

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
    .fabric_out_valid(fabric_out_valid), .fabric_out_ready(1'b1), .fabric_out_sop(fabric_out_sop),
    .fabric_out_eop(fabric_out_eop), .fabric_out_empty(fabric_out_empty), .fabric_out_data(fabric_out_data),
    .s_axi_awvalid(awvalid), .s_axi_awready(awready), .s_axi_awaddr(awaddr), .s_axi_awprot(3'h0),
    .s_axi_wvalid(wvalid), .s_axi_wready(wready), .s_axi_wdata(wdata), .s_axi_wstrb(4'hF),
    .s_axi_bvalid(bvalid), .s_axi_bready(bready), .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid), .s_axi_arready(arready), .s_axi_araddr(araddr), .s_axi_arprot(3'h0),
    .s_axi_rvalid(rvalid), .s_axi_rready(rready), .s_axi_rdata(rdata), .s_axi_rresp(rresp)
  );

  // REGISTER ACCESS
  // Every access ends on a falling core edge, so that the case code that follows never races
  // the processes that run on the rising edge.
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    awvalid <= 1'b1;
    awaddr  <= address;
    wvalid  <= 1'b1;
    wdata   <= data;
    bready  <= 1'b1;
    do @(posedge axi_clk); while (!(awready && wready));
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    while (!bvalid) @(posedge axi_clk);
    @(posedge axi_clk);
    bready <= 1'b0;
    @(negedge clk);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    arvalid <= 1'b1;
    araddr  <= address;
    rready  <= 1'b1;
    do @(posedge axi_clk); while (!arready);
    arvalid <= 1'b0;
    while (!rvalid) @(posedge axi_clk);
    data = rdata;
    @(posedge axi_clk);
    rready <= 1'b0;
    @(negedge clk);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register 0x%03h reads %0d (0x%08h), expected %0d", what, address, data, data, value));
  endtask

  task automatic expect_status(input int link, input logic up, input logic waiting, input string what);
    logic [31:0] data;
    reg_read(link_status_address(link), data);
    if (data[24] !== up || data[28] !== waiting)
      fail($sformatf("%s: LINK_STATUS %0d reads 0x%08h, expected link up %0d and waiting for link-response %0d",
                     what, link, data, up, waiting));
  endtask

  task automatic expect_ackids(input int link, input logic [4:0] next_ackid, input logic [4:0] oldest, input string what);
    logic [31:0] data;
    reg_read(link_status_address(link), data);
    if (data[4:0] !== next_ackid || data[12:8] !== oldest)
      fail($sformatf("%s: LINK_STATUS %0d reads next ackID %0d and oldest unaccepted %0d, expected %0d and %0d",
                     what, link, data[4:0], data[12:8], next_ackid, oldest));
  endtask

  task automatic expect_oldest(input int link, input logic [4:0] oldest, input string what);
    logic [31:0] data;
    reg_read(link_status_address(link), data);
    if (data[12:8] !== oldest)
      fail($sformatf("%s: LINK_STATUS %0d reads oldest unaccepted ackID %0d, expected %0d",
                     what, link, data[12:8], oldest));
  endtask

  task automatic expect_up(input int link, input logic up, input string what);
    logic [31:0] data;
    reg_read(link_status_address(link), data);
    if (data[24] !== up)
      fail($sformatf("%s: LINK_STATUS %0d reads 0x%08h, expected link up %0d", what, link, data, up));
  endtask

  // CRC AND SYMBOLS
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

  function automatic logic [31:0] symbol(input logic [2:0] stype0, input logic [4:0] parameter0,
                                         input logic [4:0] parameter1, input logic [2:0] stype1,
                                         input logic [2:0] cmd);
    logic [23:0] bits;
    logic [7:0]  delimiter;
    bits = {stype0, parameter0, parameter1, stype1, cmd, 5'b00000};
    bits[4:0] = crc5(bits);
    delimiter = (stype1 == S1_NOP || stype1 == S1_TRUNK) ? DELIM_SC : DELIM_PD;
    return {delimiter, bits};
  endfunction

  function automatic logic [31:0] accepted(input logic [4:0] ackid);
    return symbol(S0_ACCEPTED, ackid, 5'h1F, S1_NOP, 3'b000);
  endfunction

  function automatic logic [31:0] retry(input logic [4:0] ackid);
    return symbol(S0_RETRY, ackid, 5'h1F, S1_NOP, 3'b000);
  endfunction

  function automatic logic [31:0] not_accepted(input logic [4:0] expected, input logic [4:0] cause);
    return symbol(S0_NOT_ACCEPTED, expected, cause, S1_NOP, 3'b000);
  endfunction

  function automatic logic [31:0] link_response(input logic [4:0] expected);
    return symbol(S0_RESPONSE, expected, 5'b10000, S1_NOP, 3'b000);
  endfunction

  // FABRIC PACKETS
  int              packet_count = 0;
  int              flows = 64;
  int              packet_length [MAX_PACKETS];
  logic [1:0]      packet_prio [MAX_PACKETS];
  logic [7:0]      packet_destination [MAX_PACKETS];
  logic [7:0]      packet_source [MAX_PACKETS];
  logic [15:0]     packet_tag [MAX_PACKETS];
  int              packet_pause_at [MAX_PACKETS];
  bit              packet_done [MAX_PACKETS];
  int              flow_sequence [128];

  function automatic logic [15:0] flow_hash(input logic [1:0] prio, input logic [7:0] destination,
                                            input logic [7:0] source);
    logic [17:0] key;
    logic [15:0] hash;
    key  = {prio, destination, source};
    hash = key[15:0] ^ {key[17:16], 14'b0};
    hash = hash ^ (hash << 5) ^ (hash >> 7);
    return hash;
  endfunction

  function automatic logic [6:0] flow_of(input int id);
    logic [31:0] product;
    product = 32'(flow_hash(packet_prio[id], packet_destination[id], packet_source[id])) * 32'(flows);
    return product[22:16];
  endfunction

  // Byte 6 and 7 carry the packet number, so that a link packet names its fabric packet.
  function automatic logic [7:0] packet_byte(input int id, input int index);
    case (index)
      0:       return 8'h00;
      1:       return {packet_prio[id], 2'b00, 4'h5};
      2:       return 8'h00;
      3:       return 8'h00;
      4:       return packet_destination[id];
      5:       return packet_source[id];
      6:       return 8'hA0;
      7:       return 8'(id);
      default: return 8'(id * 29 + index * 7 + 3);
    endcase
  endfunction

  function automatic int fabric_words(input int id);
    return (packet_length[id] + 15) / 16;
  endfunction

  function automatic logic [127:0] fabric_word(input int id, input int word);
    logic [127:0] value;
    value = '0;
    for (int b = 0; b < 16; b++)
      if (16 * word + b < packet_length[id])
        value[127 - 8*b -: 8] = packet_byte(id, 16 * word + b);
    return value;
  endfunction

  // Packet routed to a hashed link; the n-th route of each link gets its own flow.
  function automatic int new_packet(input int hashed_link, input int length, input int route, input int pause_at);
    int id;
    int found;
    id = packet_count++;
    packet_length[id] = length;
    packet_prio[id] = 2'b01;
    packet_pause_at[id] = pause_at;
    packet_done[id] = 0;
    found = 0;
    for (int route_key = 0; route_key < 65536 && found <= route; route_key++) begin
      logic [15:0] hash;
      hash = flow_hash(packet_prio[id], route_key[15:8], route_key[7:0]);
      if (int'(hash[1:0]) == hashed_link) begin
        packet_destination[id] = route_key[15:8];
        packet_source[id] = route_key[7:0];
        found++;
      end
    end
    if (found <= route)
      fail($sformatf("no route hashed to link %0d", hashed_link));
    return id;
  endfunction

  // Link words of a fabric packet under an ackID, tag included.
  function automatic void frame(input int id, input logic [4:0] ackid, ref logic [31:0] words[$]);
    byte unsigned stream[$];
    logic [15:0]  crc;
    logic [7:0]   value;
    int           length;
    length = packet_length[id];
    words.delete();
    crc = 16'hFFFF;
    for (int i = 0; i < length; i++) begin
      case (i)
        0:       value = {ackid, 3'b000};
        2:       value = packet_tag[id][15:8];
        3:       value = packet_tag[id][7:0];
        default: value = packet_byte(id, i);
      endcase
      crc = crc16_byte(crc, (i == 0) ? (value & 8'h03) : value);
      stream.push_back(value);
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

  // FABRIC DRIVER
  // Packets go out in queue order. A packet with a pause point stops before that word until the
  // case releases it.
  int   fabric_queue[$];
  int   fabric_word_index = 0;
  bit   fabric_release = 0;

  task automatic queue_packet(input int id);
    fabric_queue.push_back(id);
  endtask

  always @(posedge clk) begin
    int id;
    if (fabric_in_valid && fabric_in_ready) begin
      id = fabric_queue[0];
      if (fabric_word_index == 0) begin
        packet_tag[id] = {flow_of(id), 9'(flow_sequence[flow_of(id)])};
        flow_sequence[flow_of(id)]++;
      end
      fabric_word_index++;
      if (fabric_word_index == fabric_words(id)) begin
        packet_done[id] = 1;
        void'(fabric_queue.pop_front());
        fabric_word_index = 0;
      end
    end
    if (fabric_queue.size() > 0 && fabric_word_index == packet_pause_at[fabric_queue[0]] && fabric_release) begin
      packet_pause_at[fabric_queue[0]] = -1;
      fabric_release = 0;
    end
    if (fabric_queue.size() > 0 && fabric_word_index != packet_pause_at[fabric_queue[0]]) begin
      id = fabric_queue[0];
      fabric_in_valid <= 1'b1;
      fabric_in_sop   <= (fabric_word_index == 0);
      fabric_in_eop   <= (fabric_word_index == fabric_words(id) - 1);
      fabric_in_empty <= (fabric_word_index == fabric_words(id) - 1) ? 4'(16 * fabric_words(id) - packet_length[id]) : 4'h0;
      fabric_in_data  <= fabric_word(id, fabric_word_index);
    end else begin
      fabric_in_valid <= 1'b0;
      fabric_in_sop   <= 1'b0;
      fabric_in_eop   <= 1'b0;
      fabric_in_empty <= 4'h0;
      fabric_in_data  <= '0;
    end
  end

  // PCS READY
  // Line rate takes a word on two cycles in three; a case can hold a link back.
  int   ready_phase = 0;
  bit   ready_hold [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    ready_phase = (ready_phase + 1) % 3;
    for (int l = 0; l < 4; l++)
      link_tx_ready[l] <= rst_n && !ready_hold[l] && ready_phase != 0;
  end

  // PARTNER TRANSMIT
  logic [31:0] send_queue [4][$];

  function automatic void send(input int link, input logic [31:0] word);
    send_queue[link].push_back(word);
  endfunction

  always @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (send_queue[l].size() > 0) begin
        link_rx_valid[l] <= 1'b1;
        link_rx_data[l]  <= send_queue[l].pop_front();
        link_rx_k[l]     <= 4'b1000;
      end else begin
        link_rx_valid[l] <= 1'b0;
        link_rx_data[l]  <= '0;
        link_rx_k[l]     <= 4'b0000;
      end

  // PARTNER RECEIVE
  // Every word the design sends is checked here. The trace holds one token per event, in order:
  // Pa for a packet whose first word carried ackID a (P? when it had none), E for a packet
  // ended whole, X stomp, L link-request, R restart-from-retry and C a packet cut by a disable.
  bit          link_on [4] = '{0, 0, 0, 0};
  bit          link_grace [4] = '{0, 0, 0, 0};
  bit          auto_response [4] = '{1, 1, 1, 1};
  bit          auto_accept [4] = '{0, 0, 0, 0};
  logic [4:0]  expected [4] = '{5'd5, 5'd5, 5'd5, 5'd5};
  bit          in_packet [4] = '{0, 0, 0, 0};
  logic [31:0] packet_words [4][$];
  string       trace [4][$];
  longint      trace_cycle [4][$];
  int          last_whole [4][32];
  int          delivered [4][$];
  int          packets_whole [4] = '{0, 0, 0, 0};

  bit show_trace = 0;

  function automatic void note(input int link, input string token);
    trace[link].push_back(token);
    trace_cycle[link].push_back(cycle);
    if (show_trace)
      $display("cycle %0d link %0d: %s", cycle, link, token);
  endfunction

  function automatic string trace_since(input int link, input int mark);
    string text;
    text = "";
    for (int i = mark; i < trace[link].size(); i++)
      text = (text == "") ? trace[link][i] : {text, " ", trace[link][i]};
    return text;
  endfunction

  // Compares the words of a packet with its fabric packet, in full or as a prefix.
  function automatic bit packet_matches(input int link, input bit whole, output int id);
    logic [31:0] reference[$];
    logic [4:0]  ackid;
    int          count;
    count = packet_words[link].size();
    id = -1;
    if (count < 2) begin
      if (whole)
        fail($sformatf("link %0d: packet ended by end-of-packet after %0d words", link, count));
      return !whole;
    end
    ackid = packet_words[link][0][31:27];
    if (packet_words[link][1][15:8] != 8'hA0 || int'(packet_words[link][1][7:0]) >= packet_count) begin
      fail($sformatf("link %0d: packet under ackID %0d names no fabric packet (word 1 is 0x%08h)",
                     link, ackid, packet_words[link][1]));
      return 0;
    end
    id = int'(packet_words[link][1][7:0]);
    frame(id, ackid, reference);
    if (count > reference.size() || (whole && count != reference.size())) begin
      fail($sformatf("link %0d: packet %0d under ackID %0d has %0d words, expected %0d",
                     link, id, ackid, count, reference.size()));
      return 0;
    end
    for (int w = 0; w < count; w++)
      if (packet_words[link][w] !== reference[w]) begin
        fail($sformatf("link %0d: packet %0d under ackID %0d, word %0d is 0x%08h, expected 0x%08h",
                       link, id, ackid, w, packet_words[link][w], reference[w]));
        return 0;
      end
    return 1;
  endfunction

  function automatic void end_packet(input int link, input bit whole);
    int id;
    bit good;
    if (packet_words[link].size() == 0)
      note(link, "P?");
    good = packet_matches(link, whole, id);
    if (whole) begin
      if (!good)
        fail($sformatf("link %0d: packet ended by end-of-packet is not whole and intact", link));
      else begin
        logic [4:0] ackid;
        ackid = packet_words[link][0][31:27];
        note(link, "E");
        if (show_trace)
          $display("cycle %0d link %0d: packet %0d whole under ackID %0d", cycle, link, id, ackid);
        packets_whole[link]++;
        last_whole[link][ackid] = id;
        if (auto_accept[link]) begin
          if (ackid != expected[link])
            fail($sformatf("link %0d: packet %0d under ackID %0d, partner expects %0d", link, id, ackid, expected[link]));
          else begin
            send(link, accepted(ackid));
            delivered[link].push_back(id);
            expected[link] = expected[link] + 5'd1;
          end
        end
      end
    end
    in_packet[link] = 0;
    packet_words[link].delete();
  endfunction

  function automatic void observe(input int link, input logic [31:0] word, input logic [3:0] k);
    logic [2:0] stype0, stype1, cmd;
    if (k == 4'b0000) begin
      if (!in_packet[link]) begin
        fail($sformatf("link %0d: data word 0x%08h outside a packet", link, word));
        return;
      end
      if (packet_words[link].size() == 0)
        note(link, $sformatf("P%0d", word[31:27]));
      packet_words[link].push_back(word);
      return;
    end
    if (k != 4'b1000 || (word[31:24] != DELIM_SC && word[31:24] != DELIM_PD)) begin
      fail($sformatf("link %0d: word 0x%08h with k %b is neither data nor a control symbol", link, word, k));
      return;
    end
    if (crc5(word[23:0]) != word[4:0])
      fail($sformatf("link %0d: symbol 0x%08h has a bad CRC-5", link, word));
    stype0 = word[23:21];
    stype1 = word[10:8];
    cmd    = word[7:5];
    if ((stype1 == S1_NOP || stype1 == S1_TRUNK) != (word[31:24] == DELIM_SC))
      fail($sformatf("link %0d: symbol 0x%08h has the wrong delimiter", link, word));
    if (stype0 != S0_STATUS)
      fail($sformatf("link %0d: the receiver sent stype0 %b (0x%08h) to a partner that sent no packet",
                     link, stype0, word));
    case (stype1)
      S1_SOP: begin
        if (in_packet[link])
          end_packet(link, 1);
        in_packet[link] = 1;
      end
      S1_EOP: begin
        if (!in_packet[link])
          fail($sformatf("link %0d: end-of-packet outside a packet", link));
        else
          end_packet(link, 1);
      end
      S1_STOMP, S1_RESTART, S1_REQUEST: begin
        if (in_packet[link])
          end_packet(link, 0);
        note(link, stype1 == S1_STOMP ? "X" : stype1 == S1_RESTART ? "R" : "L");
        if (stype1 == S1_REQUEST && cmd != 3'b100)
          fail($sformatf("link %0d: link-request with cmd %b", link, cmd));
        if (stype1 == S1_REQUEST && auto_response[link])
          send(link, link_response(expected[link]));
      end
      S1_TRUNK: begin
        if (in_packet[link])
          fail($sformatf("link %0d: trunk-restart symbol inside a packet", link));
        if (cmd == TRUNK_REQUEST || cmd == TRUNK_REQUEST_AGAIN)
          send(link, symbol(S0_STATUS, expected[link], 5'h1F, S1_TRUNK, TRUNK_ACKNOWLEDGE));
      end
      S1_NOP: ;
      default: fail($sformatf("link %0d: stype1 %b sent", link, stype1));
    endcase
  endfunction

  always @(posedge clk)
    if (rst_n)
      for (int l = 0; l < 4; l++) begin
        if (link_tx_valid[l] && !link_on[l] && !link_grace[l])
          fail($sformatf("link %0d: valid word 0x%08h while the link is disabled", l, link_tx_data[l]));
        else if (link_tx_valid[l] && link_tx_ready[l])
          observe(l, link_tx_data[l], link_tx_k[l]);
        else if (in_packet[l] && link_on[l] && !link_grace[l] && !link_tx_valid[l])
          fail($sformatf("link %0d: valid low inside a packet", l));
      end

  // CASE HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Waits for a token in the trace from a mark on, and returns its position after it.
  task automatic wait_token(input int link, input int mark, input string token, input int limit, output int position);
    int waited;
    waited = 0;
    position = -1;
    while (waited < limit) begin
      for (int i = mark; i < trace[link].size(); i++)
        if (trace[link][i] == token) begin
          position = i + 1;
          return;
        end
      @(negedge clk);
      waited++;
    end
    fail($sformatf("link %0d: no %s after %0d cycles, trace since mark: '%s'", link, token, limit,
                   trace_since(link, mark)));
  endtask

  task automatic expect_trace(input int link, input int mark, input string text, input string what);
    if (trace_since(link, mark) != text)
      fail($sformatf("%s: link %0d sent '%s', expected '%s'", what, link, trace_since(link, mark), text));
  endtask

  task automatic wait_fabric(input int id, input int limit);
    int waited;
    waited = 0;
    while (!packet_done[id] && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!packet_done[id])
      fail($sformatf("fabric_in did not take packet %0d within %0d cycles", id, limit));
  endtask

  task automatic wait_delivered(input int link, input int count, input int limit);
    int waited;
    waited = 0;
    while (delivered[link].size() < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (delivered[link].size() < count)
      fail($sformatf("link %0d: %0d packets accepted by the partner within %0d cycles, expected %0d",
                     link, delivered[link].size(), limit, count));
  endtask

  // The partner takes the last whole packet it received under an ackID, as its own
  // packet-accepted or a link-response past it says.
  task automatic partner_takes(input int link, input logic [4:0] ackid);
    if (last_whole[link][ackid] < 0)
      fail($sformatf("link %0d: partner takes ackID %0d, but no whole packet arrived under it", link, ackid));
    else
      delivered[link].push_back(last_whole[link][ackid]);
    last_whole[link][ackid] = -1;
  endtask

  task automatic expect_delivered(input int link, input int ids[$], input string what);
    string got, want;
    got = "";
    want = "";
    foreach (delivered[link][i]) got = {got, $sformatf(" %0d", delivered[link][i])};
    foreach (ids[i]) want = {want, $sformatf(" %0d", ids[i])};
    if (got != want)
      fail($sformatf("%s: link %0d partner took packets%s, expected%s", what, link, got, want));
  endtask

  // A link being disabled may still send until the write has taken effect, so its checks start
  // three cycles after the write response.
  task automatic set_enable(input logic [3:0] mask);
    for (int l = 0; l < 4; l++) begin
      if (mask[l])
        link_on[l] = 1;
      else if (link_on[l])
        link_grace[l] = 1;
    end
    reg_write(REG_LINK_ENABLE, {28'h0, mask});
    wait_cycles(3);
    for (int l = 0; l < 4; l++)
      if (link_grace[l]) begin
        link_grace[l] = 0;
        link_on[l] = 0;
        if (in_packet[l]) begin
          note(l, "C");
          in_packet[l] = 0;
          packet_words[l].delete();
        end
      end
  endtask

  // Reset, link start and the trunk restart that follows it, with the partner acknowledging.
  task automatic bring_up(input logic [3:0] mask);
    logic [31:0] data;
    int          waited;
    for (int l = 0; l < 4; l++)
      for (int a = 0; a < 32; a++)
        last_whole[l][a] = -1;
    repeat (150) @(posedge clk);
    rst_n     <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (30) @(posedge clk);
    reg_read(REG_FLOWS, data);
    flows = int'(data[7:0]);
    reg_write(REG_ACK_TIMEOUT, 32'h4000);
    reg_write(REG_GAP_TIMEOUT, 32'h40000);
    set_enable(mask);
    waited = 0;
    do begin
      wait_cycles(20);
      waited += 20;
      reg_read(REG_RESTART_STATUS, data);
    end while (data[0] && waited < 5000);
    if (data[0])
      fail("trunk restart did not end");
    for (int l = 0; l < 4; l++)
      if (mask[l]) begin
        waited = 0;
        do begin
          reg_read(link_status_address(l), data);
          waited += 10;
        end while (!data[24] && waited < 2000);
        if (!data[24])
          fail($sformatf("link %0d did not come up", l));
      end
    wait_cycles(20);
  endtask

  function automatic int mark_of(input int link);
    return trace[link].size();
  endfunction

  // The other link is idle and lower, so it wins a tie at LINK_BIAS 0 unless the backlog of the
  // link reads below zero, and the link wins at LINK_BIAS 1 only with a backlog of zero.
  task automatic probe_backlog(input int link, input int other, output int tie, output int win, input string what);
    int before_link, before_other;
    tie = new_packet(link, 64, 1, -1);
    win = new_packet(link, 64, 1, -1);
    auto_accept[link] = 1;
    auto_accept[other] = 1;
    before_link = delivered[link].size();
    before_other = delivered[other].size();
    reg_write(REG_LINK_BIAS, 0);
    queue_packet(tie);
    wait_fabric(tie, 200);
    wait_cycles(60);
    if (delivered[other].size() != before_other + 1 || delivered[other][before_other] != tie)
      fail($sformatf("%s: LINK_BIAS 0 did not pick idle link %0d over link %0d", what, other, link));
    reg_write(REG_LINK_BIAS, 1);
    queue_packet(win);
    wait_fabric(win, 200);
    wait_cycles(60);
    if (delivered[link].size() != before_link + 1 || delivered[link][before_link] != win)
      fail($sformatf("%s: LINK_BIAS 1 did not pick link %0d over idle link %0d", what, link, other));
    reg_write(REG_LINK_BIAS, 16);
  endtask

  // CASE accept_after_resume
  task automatic case_accept_after_resume();
    int link = 1;
    int first, second, open_packet;
    int mark, position;
    int tie, win;
    int other_mark;
    bring_up(4'b0011);
    auto_response[link] = 0;
    other_mark = mark_of(0);
    first = new_packet(link, 64, 0, -1);
    second = new_packet(link, 64, 0, -1);
    open_packet = new_packet(link, 96, 0, 2);

    // 5 and 6 whole, 7 open and paused
    mark = mark_of(link);
    queue_packet(first);
    queue_packet(second);
    queue_packet(open_packet);
    wait_token(link, mark, "P7", 500, position);
    wait_cycles(30);
    expect_trace(link, mark, "P5 E P6 E P7", "before the packet-not-accepted");
    expect_reg(tx_packets_address(link), 0, "before the packet-not-accepted, TX_PACKETS");

    // reject while 7 is open
    mark = mark_of(link);
    send(link, not_accepted(5'd5, 5'd4));
    wait_token(link, mark, "L", 200, position);
    wait_cycles(30);
    expect_trace(link, mark, "X L", "packet-not-accepted(5) with 7 open");
    expect_status(link, 1'b1, 1'b1, "awaiting the link-response");
    expect_reg(early_accepts_address(link), 0, "packet-not-accepted(5) with 7 open, EARLY_ACCEPTS");

    // accept of 7 during the replay of 6
    mark = mark_of(link);
    send(link, link_response(5'd5));
    wait_token(link, mark, "P6", 500, position);
    send(link, accepted(5'd7));
    wait_token(link, mark, "L", 300, position);
    wait_cycles(30);
    expect_trace(link, mark, "P5 E P6 X L", "packet-accepted(7) during the replay of 6");
    expect_reg(early_accepts_address(link), 1, "packet-accepted(7) during the replay, EARLY_ACCEPTS");
    expect_reg(tx_packets_address(link), 0, "packet-accepted(7) during the replay, TX_PACKETS");
    expect_reg(REG_TX_LOST, 0, "packet-accepted(7) during the replay, TX_LOST");
    expect_oldest(link, 5'd5, "packet-accepted(7) during the replay");
    expect_status(link, 1'b1, 1'b1, "recovery after packet-accepted(7)");

    // accept of 7 in the cycle after the link-response
    partner_takes(link, 5'd5);
    mark = mark_of(link);
    send(link, link_response(5'd6));
    send(link, accepted(5'd7));
    wait_token(link, mark, "L", 300, position);
    wait_cycles(30);
    if (trace_since(link, mark) != "L" && trace_since(link, mark) != "P? X L" && trace_since(link, mark) != "P6 X L")
      fail($sformatf("packet-accepted(7) right after link-response(6): link %0d sent '%s', expected 'L', 'P? X L' or 'P6 X L'",
                     link, trace_since(link, mark)));
    expect_reg(early_accepts_address(link), 2, "packet-accepted(7) after the link-response, EARLY_ACCEPTS");
    expect_reg(tx_packets_address(link), 1, "link-response(6), TX_PACKETS");
    expect_oldest(link, 5'd6, "packet-accepted(7) after the link-response");

    // resume at 6, then the rest of 7
    mark = mark_of(link);
    send(link, link_response(5'd6));
    wait_token(link, mark, "P7", 500, position);
    wait_cycles(30);
    expect_trace(link, mark, "P6 E P7", "resume at 6 with 7 still open");
    fabric_release = 1;
    wait_fabric(open_packet, 300);
    wait_token(link, position, "E", 300, position);
    expect_trace(link, mark, "P6 E P7 E", "7 completed");
    send(link, accepted(5'd6));
    send(link, accepted(5'd7));
    partner_takes(link, 5'd6);
    partner_takes(link, 5'd7);
    wait_cycles(40);
    expect_reg(tx_packets_address(link), 3, "end, TX_PACKETS");
    expect_reg(early_accepts_address(link), 2, "end, EARLY_ACCEPTS");
    expect_reg(REG_TX_LOST, 0, "end, TX_LOST");
    expect_ackids(link, 5'd8, 5'd8, "end");
    expect_status(link, 1'b1, 1'b0, "end");
    expect_delivered(link, {first, second, open_packet}, "end");
    expect_trace(0, other_mark, "", "end");

    // backlog exact
    expected[link] = 5'd8;
    probe_backlog(link, 0, tie, win, "end");
    expect_delivered(link, {first, second, open_packet, win}, "after the backlog probe");
    expect_delivered(0, {tie}, "after the backlog probe");
  endtask

  // CASE accept_in_replay
  task automatic case_accept_in_replay();
    int link = 1;
    int ids[$];
    int mark, position;
    bring_up(4'b0010);
    auto_response[link] = 0;
    for (int i = 0; i < 3; i++)
      ids.push_back(new_packet(link, 64, 0, -1));

    // 5, 6 and 7 whole
    mark = mark_of(link);
    foreach (ids[i]) queue_packet(ids[i]);
    wait_token(link, mark, "P7", 500, position);
    wait_token(link, position, "E", 200, position);
    expect_trace(link, mark, "P5 E P6 E P7 E", "three packets");

    // retry, and an accept of 6 while the resend of 5 is held back
    mark = mark_of(link);
    send(link, retry(5'd5));
    wait_token(link, mark, "P5", 300, position);
    ready_hold[link] = 1;
    for (int i = 0; i < 14; i++) begin
      ids.push_back(new_packet(link, 276, 0, -1));
      queue_packet(ids[ids.size() - 1]);
    end
    wait_cycles(20);
    send(link, accepted(5'd6));
    wait_cycles(400);
    expect_reg(early_accepts_address(link), 1, "packet-accepted(6) in the resend of 5, EARLY_ACCEPTS");
    expect_reg(tx_packets_address(link), 0, "packet-accepted(6) in the resend of 5, TX_PACKETS");
    expect_reg(REG_TX_LOST, 0, "packet-accepted(6) in the resend of 5, TX_LOST");
    expect_oldest(link, 5'd5, "packet-accepted(6) in the resend of 5");
    expect_up(link, 1'b1, "packet-accepted(6) in the resend of 5");
    $display("packet-accepted(6) in the resend of 5: %0d of 14 new packets taken by fabric_in", 14 - fabric_queue.size());
    ready_hold[link] = 0;
    wait_token(link, mark, "L", 300, position);
    wait_cycles(30);
    expect_trace(link, mark, "R P5 X L", "packet-accepted(6) in the resend of 5");

    // link-response(5), then every packet whole and accepted in turn
    mark = mark_of(link);
    expected[link] = 5'd5;
    auto_accept[link] = 1;
    send(link, link_response(5'd5));
    wait_delivered(link, ids.size(), 6000);
    wait_cycles(40);
    begin
      string want;
      want = "";
      for (int i = 0; i < ids.size(); i++)
        want = {want, (i == 0) ? "" : " ", $sformatf("P%0d E", (5 + i) % 32)};
      expect_trace(link, mark, want, "after link-response(5)");
    end
    expect_reg(tx_packets_address(link), 17, "end, TX_PACKETS");
    expect_reg(early_accepts_address(link), 1, "end, EARLY_ACCEPTS");
    expect_reg(REG_TX_LOST, 0, "end, TX_LOST");
    expect_ackids(link, 5'(5 + 17), 5'(5 + 17), "end");
    expect_delivered(link, ids, "end");
  endtask

  // CASE reject_in_recovery
  task automatic case_reject_in_recovery();
    int link = 1;
    int first, open_packet;
    int mark, position;
    int tie, win;
    int other_mark;
    bring_up(4'b0011);
    auto_response[link] = 0;
    other_mark = mark_of(0);
    first = new_packet(link, 64, 0, -1);
    open_packet = new_packet(link, 96, 0, 2);
    mark = mark_of(link);
    queue_packet(first);
    queue_packet(open_packet);
    wait_token(link, mark, "P6", 500, position);
    wait_cycles(30);
    expect_trace(link, mark, "P5 E P6", "6 open");

    // retry after an early acceptance, before and after the link-request leaves
    mark = mark_of(link);
    send(link, accepted(5'd6));
    send(link, retry(5'd5));
    wait_token(link, mark, "L", 300, position);
    send(link, retry(5'd5));
    wait_cycles(60);
    expect_trace(link, mark, "X L", "packet-retry(5) in recovery");
    expect_reg(early_accepts_address(link), 1, "packet-retry(5) in recovery, EARLY_ACCEPTS");
    expect_reg(tx_packets_address(link), 0, "packet-retry(5) in recovery, TX_PACKETS");
    expect_reg(REG_TX_LOST, 0, "packet-retry(5) in recovery, TX_LOST");
    expect_status(link, 1'b1, 1'b1, "packet-retry(5) in recovery");
    mark = mark_of(link);
    send(link, link_response(5'd5));
    wait_token(link, mark, "P6", 500, position);
    wait_cycles(30);
    expect_trace(link, mark, "P5 E P6", "after the first link-response");

    // packet-not-accepted after an early acceptance, twice
    mark = mark_of(link);
    send(link, accepted(5'd6));
    send(link, not_accepted(5'd5, 5'd4));
    wait_token(link, mark, "L", 300, position);
    send(link, not_accepted(5'd5, 5'd1));
    wait_cycles(60);
    expect_trace(link, mark, "X L", "packet-not-accepted(5) in recovery");
    expect_reg(early_accepts_address(link), 2, "packet-not-accepted(5) in recovery, EARLY_ACCEPTS");
    expect_reg(tx_packets_address(link), 0, "packet-not-accepted(5) in recovery, TX_PACKETS");
    expect_reg(REG_TX_LOST, 0, "packet-not-accepted(5) in recovery, TX_LOST");
    expect_status(link, 1'b1, 1'b1, "packet-not-accepted(5) in recovery");
    mark = mark_of(link);
    send(link, link_response(5'd5));
    wait_token(link, mark, "P6", 500, position);
    wait_cycles(30);
    expect_trace(link, mark, "P5 E P6", "after the second link-response");

    // rest of 6, then both accepted
    fabric_release = 1;
    wait_fabric(open_packet, 300);
    wait_token(link, position, "E", 300, position);
    expect_trace(link, mark, "P5 E P6 E", "6 completed");
    send(link, accepted(5'd5));
    send(link, accepted(5'd6));
    partner_takes(link, 5'd5);
    partner_takes(link, 5'd6);
    wait_cycles(40);
    expect_reg(tx_packets_address(link), 2, "end, TX_PACKETS");
    expect_reg(early_accepts_address(link), 2, "end, EARLY_ACCEPTS");
    expect_reg(REG_TX_LOST, 0, "end, TX_LOST");
    expect_ackids(link, 5'd7, 5'd7, "end");
    expect_status(link, 1'b1, 1'b0, "end");
    expect_delivered(link, {first, open_packet}, "end");
    expect_trace(0, other_mark, "", "end");

    // backlog exact
    expected[link] = 5'd7;
    probe_backlog(link, 0, tie, win, "end");
    expect_delivered(link, {first, open_packet, win}, "after the backlog probe");
    expect_delivered(0, {tie}, "after the backlog probe");
  endtask

  // CASE pick_in_recovery
  // Packets of 64 bytes take four words each, so the link in recovery holds 8, then 12 words.
  task automatic case_pick_in_recovery();
    int link = 2;
    int ids[5];
    int mark [4];
    int position;
    bring_up(4'b1111);
    auto_response[link] = 0;
    for (int i = 0; i < 5; i++)
      ids[i] = new_packet(link, 64, 0, -1);
    for (int l = 0; l < 4; l++)
      mark[l] = mark_of(l);

    // two packets on the hashed link, neither accepted
    queue_packet(ids[0]);
    queue_packet(ids[1]);
    wait_token(link, mark[link], "P6", 500, position);
    wait_token(link, position, "E", 200, position);
    expect_trace(link, mark[link], "P5 E P6 E", "two packets on the hashed link");

    // recovery
    mark[link] = mark_of(link);
    send(link, not_accepted(5'd5, 5'd4));
    wait_token(link, mark[link], "L", 200, position);
    wait_cycles(10);
    expect_status(link, 1'b1, 1'b1, "in recovery");

    // bias over the backlog: the link in recovery wins
    reg_write(REG_LINK_BIAS, 9);
    queue_packet(ids[2]);
    wait_fabric(ids[2], 200);
    wait_cycles(60);
    for (int l = 0; l < 4; l++)
      if (l != link)
        expect_trace(l, mark[l], "", "LINK_BIAS 9 over a backlog of 8 words");
    expect_trace(link, mark[link], "L", "LINK_BIAS 9 over a backlog of 8 words");
    expect_oldest(link, 5'd5, "LINK_BIAS 9 over a backlog of 8 words");

    // bias under the backlog: the lowest idle link wins
    reg_write(REG_LINK_BIAS, 11);
    queue_packet(ids[3]);
    wait_token(0, mark[0], "E", 200, position);
    expect_trace(0, mark[0], "P5 E", "LINK_BIAS 11 under a backlog of 12 words");
    for (int l = 1; l < 4; l++)
      expect_trace(l, mark[l], l == link ? "L" : "", "LINK_BIAS 11 under a backlog of 12 words");
    send(0, accepted(5'd5));
    partner_takes(0, 5'd5);

    // bias just over the backlog again
    mark[0] = mark_of(0);
    reg_write(REG_LINK_BIAS, 13);
    queue_packet(ids[4]);
    wait_fabric(ids[4], 200);
    wait_cycles(60);
    for (int l = 0; l < 4; l++)
      if (l != link)
        expect_trace(l, mark[l], "", "LINK_BIAS 13 over a backlog of 12 words");
    expect_status(link, 1'b1, 1'b1, "still in recovery");
    expect_oldest(link, 5'd5, "LINK_BIAS 13 over a backlog of 12 words");

    // link-response(5) resends all four
    mark[link] = mark_of(link);
    expected[link] = 5'd5;
    auto_accept[link] = 1;
    send(link, link_response(5'd5));
    wait_delivered(link, 4, 1000);
    wait_cycles(40);
    expect_trace(link, mark[link], "P5 E P6 E P7 E P8 E", "after link-response(5)");
    expect_delivered(link, {ids[0], ids[1], ids[2], ids[4]}, "end");
    expect_delivered(0, {ids[3]}, "end");
    expect_reg(tx_packets_address(link), 4, "end, TX_PACKETS");
    expect_reg(tx_packets_address(0), 1, "end, TX_PACKETS");
    expect_reg(early_accepts_address(link), 0, "end, EARLY_ACCEPTS");
    expect_reg(REG_TX_LOST, 0, "end, TX_LOST");
    expect_status(link, 1'b1, 1'b0, "end");
  endtask

  // CASE disable_mid_packet
  task automatic case_disable_mid_packet();
    int link = 1;
    int cut, held;
    int first_tie, first_win, second_tie, second_win;
    int mark [2];
    int position;
    logic [31:0] data;
    bring_up(4'b0011);
    cut = new_packet(link, 96, 0, 2);
    held = new_packet(link, 96, 0, 2);
    mark[0] = mark_of(0);
    mark[1] = mark_of(1);

    // disable with the packet open at fabric_in
    queue_packet(cut);
    wait_token(link, mark[1], "P5", 500, position);
    wait_cycles(30);
    set_enable(4'b0001);
    wait_cycles(30);
    expect_reg(REG_TX_LOST, 0, "disabled before the last word, TX_LOST");
    fabric_release = 1;
    wait_fabric(cut, 200);
    wait_cycles(30);
    expect_reg(REG_TX_LOST, 1, "after the last word, TX_LOST");
    reg_read(link_status_address(link), data);
    if (data[25] !== 1'b0)
      fail($sformatf("disabled link: LINK_STATUS %0d reads 0x%08h, enabled bit set", link, data));
    expect_trace(link, mark[1], "P5 C", "disable inside packet 5");
    expect_trace(0, mark[0], "", "disable inside packet 5");

    // enabled again: link start, then an exact backlog
    mark[1] = mark_of(link);
    set_enable(4'b0011);
    wait_token(link, mark[1], "L", 200, position);
    wait_cycles(20);
    expect_status(link, 1'b1, 1'b0, "enabled again");
    expect_ackids(link, 5'd5, 5'd5, "enabled again");
    probe_backlog(link, 0, first_tie, first_win, "after the disable");
    expect_trace(link, mark[1], "L P5 E", "after the disable");
    expect_trace(0, mark[0], "P5 E", "after the disable");
    expect_reg(tx_packets_address(link), 1, "after the disable, TX_PACKETS");
    expect_reg(REG_TX_LOST, 1, "after the disable, TX_LOST");

    // enabled again before the last word: held whole and sent after the link-response
    mark[1] = mark_of(link);
    queue_packet(held);
    wait_token(link, mark[1], "P6", 500, position);
    wait_cycles(30);
    auto_response[link] = 0;
    set_enable(4'b0001);
    wait_cycles(20);
    set_enable(4'b0011);
    wait_token(link, mark[1], "L", 200, position);
    fabric_release = 1;
    wait_fabric(held, 200);
    wait_cycles(30);
    expect_reg(REG_TX_LOST, 1, "enabled again before the last word, TX_LOST");
    expect_up(link, 1'b0, "enabled again before the last word, before the link-response");
    expect_trace(link, mark[1], "P6 C L", "enabled again before the last word");
    mark[1] = mark_of(link);
    send(link, link_response(5'd6));
    auto_response[link] = 1;
    wait_delivered(link, 2, 300);
    wait_cycles(20);
    expect_trace(link, mark[1], "P6 E", "after the link-response");
    expect_reg(REG_TX_LOST, 1, "after the link-response, TX_LOST");

    // backlog exact again
    probe_backlog(link, 0, second_tie, second_win, "end");
    expect_reg(tx_packets_address(link), 3, "end, TX_PACKETS");
    expect_reg(tx_packets_address(0), 2, "end, TX_PACKETS");
    expect_reg(REG_TX_LOST, 1, "end, TX_LOST");
    expect_delivered(link, {first_win, held, second_win}, "end");
    expect_delivered(0, {first_tie, second_tie}, "end");
  endtask

  // WATCHDOG
  always @(posedge clk)
    if (cycle > WATCHDOG) begin
      fail($sformatf("watchdog: %0d cycles", WATCHDOG));
      $display("BENCH FAIL case %s: %0d errors", case_name, errors);
      $fatal(1, "watchdog");
    end

  // SEQUENCE
  initial begin
    void'($value$plusargs("case=%s", case_name));
    show_trace = $test$plusargs("trace");
    case (case_name)
      "accept_after_resume": case_accept_after_resume();
      "accept_in_replay":    case_accept_in_replay();
      "reject_in_recovery":  case_reject_in_recovery();
      "pick_in_recovery":    case_pick_in_recovery();
      "disable_mid_packet":  case_disable_mid_packet();
      default:               fail($sformatf("unknown case %s", case_name));
    endcase
    wait_cycles(20);
    if (errors == 0) begin
      $display("case %s ended at cycle %0d", case_name, cycle);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL case %s: %0d errors", case_name, errors);
      $fatal(1, "case %s failed", case_name);
    end
  end

endmodule
