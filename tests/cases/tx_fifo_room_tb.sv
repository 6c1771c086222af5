// Port-level case of the link transmitters with odd packets while linkN_tx_ready stalls.
`timescale 1ns/1ps
module tx_fifo_room_tb;

  // REGISTERS
  localparam logic [11:0] REG_LINK_ENABLE    = 12'h004;
  localparam logic [11:0] REG_ACK_TIMEOUT    = 12'h00C;
  localparam logic [11:0] REG_GAP_TIMEOUT    = 12'h010;
  localparam logic [11:0] REG_FLOWS          = 12'h018;
  localparam logic [11:0] REG_RESTART_STATUS = 12'h01C;
  localparam logic [11:0] REG_LINK_STATUS    = 12'h040;
  localparam logic [11:0] REG_TX_PACKETS     = 12'h080;
  localparam logic [11:0] REG_RX_ERRORS      = 12'h088;
  localparam logic [11:0] REG_TX_LOST        = 12'h0C8;

  // CONTROL SYMBOLS
  localparam logic [7:0] DELIM_SC = 8'h1C;
  localparam logic [7:0] DELIM_PD = 8'h7C;

  localparam logic [2:0] S0_ACCEPTED = 3'b000;
  localparam logic [2:0] S0_STATUS   = 3'b100;
  localparam logic [2:0] S0_RESPONSE = 3'b110;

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

  // CLOCKS AND RESETS
  real    period_ns = 8.474;
  logic   clk = 1'b0;
  logic   axi_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   axi_rst_n = 1'b0;
  longint cycle = 0;
  int     errors = 0;
  string  case_name = "odd_rows_stalled";
  int     seed = 1;
  longint watchdog = 400000;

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
    if (errors <= 40)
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
    .fabric_out_valid(fabric_out_valid), .fabric_out_ready(1'b1), .fabric_out_sop(),
    .fabric_out_eop(), .fabric_out_empty(), .fabric_out_data(),
    .s_axi_awvalid(awvalid), .s_axi_awready(awready), .s_axi_awaddr(awaddr), .s_axi_awprot(3'h0),
    .s_axi_wvalid(wvalid), .s_axi_wready(wready), .s_axi_wdata(wdata), .s_axi_wstrb(4'hF),
    .s_axi_bvalid(bvalid), .s_axi_bready(bready), .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid), .s_axi_arready(arready), .s_axi_araddr(araddr), .s_axi_arprot(3'h0),
    .s_axi_rvalid(rvalid), .s_axi_rready(rready), .s_axi_rdata(rdata), .s_axi_rresp(rresp)
  );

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

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register 0x%03h reads %0d (0x%08h), expected %0d", what, address, data, data, value));
  endtask

  // CRC AND SYMBOLS
  function automatic logic [4:0] crc5(input logic [23:0] bits);
    logic [4:0] crc;
    logic       feedback;
    crc = 5'b11111;
    for (int i = 23; i >= 5; i--) begin
      feedback = crc[4] ^ bits[i];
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
    bits = {stype0, parameter0, parameter1, stype1, cmd, 5'b00000};
    bits[4:0] = crc5(bits);
    return {(stype1 == S1_NOP || stype1 == S1_TRUNK) ? DELIM_SC : DELIM_PD, bits};
  endfunction

  // Link words back to packet bytes, CRC fields removed. Returns an empty string for a good
  // packet, or what is wrong with it.
  function automatic string unframe(input logic [31:0] words[$], output byte unsigned data[$]);
    byte unsigned stream[$];
    logic [15:0]  crc;
    int           length;
    data.delete();
    if (words.size() < 3 || words.size() > 70)
      return $sformatf("%0d link words between start-of-packet and end-of-packet", words.size());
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
      if (crc != {stream[length], stream[length + 1]})
        return $sformatf("CRC field 0x%02h%02h, computed 0x%04h", stream[length], stream[length + 1], crc);
      if (stream[length + 2] != 8'h00 || stream[length + 3] != 8'h00)
        return "CRC word not padded with zeros";
      return "";
    end
    for (int i = 0; i < length + 2; i++) begin
      crc = crc16_byte(crc, (i == 0) ? (stream[0] & 8'h03) : stream[i]);
      if (i == 79 && crc != {stream[80], stream[81]})
        return $sformatf("interim CRC field 0x%02h%02h, computed 0x%04h", stream[80], stream[81], crc);
      if (i != 80 && i != 81)
        data.push_back(stream[i]);
    end
    if (crc != {stream[length + 2], stream[length + 3]})
      return $sformatf("final CRC field 0x%02h%02h, computed 0x%04h", stream[length + 2], stream[length + 3], crc);
    return "";
  endfunction

  // PACKETS
  // Bytes 6 and 7 carry the packet number, so that a link packet names its fabric packet.
  class room_packet;
    int           number;
    byte unsigned data[$];
    logic [15:0]  tag;
    bit           stamped;
    int           link;
  endclass

  room_packet packets[$];
  int         flows = 64;
  int         flow_sequence[128];

  function automatic logic [6:0] flow_of(input room_packet packet);
    logic [17:0] key;
    logic [15:0] hash;
    logic [31:0] product;
    key  = {packet.data[1][7:6], packet.data[4], packet.data[5]};
    hash = key[15:0] ^ {key[17:16], 14'b0};
    hash = hash ^ (hash << 5) ^ (hash >> 7);
    product = 32'(hash) * 32'(flows);
    return product[22:16];
  endfunction

  function automatic room_packet new_packet(input int length);
    room_packet packet = new();
    packet.number = packets.size();
    packet.stamped = 0;
    packet.link = -1;
    packet.data.push_back(8'h00);
    packet.data.push_back({2'($urandom_range(3)), 2'b00, 4'($urandom_range(15))});
    packet.data.push_back(8'h00);
    packet.data.push_back(8'h00);
    packet.data.push_back(8'($urandom_range(255)));
    packet.data.push_back(8'($urandom_range(255)));
    packet.data.push_back(8'(packet.number >> 8));
    packet.data.push_back(8'(packet.number));
    for (int i = 8; i < length; i++)
      packet.data.push_back(8'($urandom()));
    packets.push_back(packet);
    return packet;
  endfunction

  // Three of every four packets have an odd number of link words, so that their last store
  // row carries one word.
  function automatic int pick_length();
    int choice;
    choice = $urandom_range(99);
    if (choice < 45)
      return 12;
    if (choice < 60)
      return 20;
    if (choice < 68)
      return 28;
    if (choice < 75)
      return 4 * (2 * $urandom_range(4, 34) + 1);
    if (choice < 85)
      return 8;
    if (choice < 93)
      return 16;
    return 8 * $urandom_range(3, 34);
  endfunction

  // FABRIC INPUT
  int         fabric_total = 0;
  int         fabric_next = 0;
  int         fabric_word = 0;
  int         fabric_taken = 0;
  int         fabric_gap_percent = 3;
  bit         fabric_took = 0;
  room_packet fabric_current;

  function automatic logic [127:0] fabric_data(input room_packet packet, input int index);
    logic [127:0] value;
    value = '0;
    for (int b = 0; b < 16; b++)
      if (16 * index + b < packet.data.size())
        value[127 - 8*b -: 8] = packet.data[16 * index + b];
    return value;
  endfunction

  // A packet is stamped when fabric_in takes its first word, in that order over all flows.
  always @(posedge clk) begin
    fabric_took = rst_n && fabric_in_valid && fabric_in_ready === 1'b1;
    if (fabric_took && fabric_in_sop) begin
      logic [6:0] flow;
      flow = flow_of(fabric_current);
      fabric_current.tag = {flow, 9'(flow_sequence[flow])};
      fabric_current.stamped = 1;
      flow_sequence[flow] = (flow_sequence[flow] + 1) % 512;
    end
  end

  always @(negedge clk) begin
    if (fabric_took) begin
      fabric_took = 0;
      fabric_word++;
      if (16 * fabric_word >= fabric_current.data.size()) begin
        fabric_current = null;
        fabric_taken++;
      end
    end
    if (fabric_current == null && fabric_next < fabric_total) begin
      fabric_current = packets[fabric_next];
      fabric_next++;
      fabric_word = 0;
    end
    if (fabric_current != null && !(fabric_in_valid && $urandom_range(99) < fabric_gap_percent)) begin
      fabric_in_valid <= 1'b1;
      fabric_in_sop   <= fabric_word == 0;
      fabric_in_eop   <= 16 * (fabric_word + 1) >= fabric_current.data.size();
      fabric_in_empty <= (16 * (fabric_word + 1) >= fabric_current.data.size()) ?
                         4'(16 * (fabric_word + 1) - fabric_current.data.size()) : 4'd0;
      fabric_in_data  <= fabric_data(fabric_current, fabric_word);
    end else begin
      fabric_in_valid <= 1'b0;
      fabric_in_sop   <= 1'b0;
      fabric_in_eop   <= 1'b0;
      fabric_in_empty <= 4'd0;
      fabric_in_data  <= '0;
    end
  end

  // PCS READY
  // Stalls of 6 to 40 cycles alternate with runs at line rate or full rate. A stall holds the
  // transmit FIFO still long enough for a fetched row to land behind a full FIFO.
  bit stall_pattern = 0;
  bit ready_stalled [4] = '{0, 0, 0, 0};
  bit ready_full [4] = '{0, 0, 0, 0};
  int ready_left [4] = '{0, 0, 0, 0};
  int ready_phase [4] = '{0, 0, 0, 0};
  int stall_min = 6;
  int stall_max = 40;
  int run_max = 24;

  always @(negedge clk)
    for (int l = 0; l < 4; l++) begin
      if (!stall_pattern) begin
        ready_stalled[l] = 0;
        ready_full[l] = 1;
        ready_left[l] = 0;
      end else if (ready_left[l] == 0) begin
        ready_stalled[l] = !ready_stalled[l];
        ready_full[l] = $urandom_range(1);
        ready_left[l] = ready_stalled[l] ? $urandom_range(stall_min, stall_max) : $urandom_range(1, run_max);
      end
      if (ready_left[l] > 0)
        ready_left[l]--;
      ready_phase[l] = (ready_phase[l] + 1) % 3;
      link_tx_ready[l] <= rst_n && !ready_stalled[l] && (ready_full[l] || ready_phase[l] != 0);
    end

  // PARTNER TRANSMIT
  // One symbol a word. A trunk acknowledge carries the oldest answer waiting with it.
  logic [12:0] answers [4][$];
  int          trunk_acks [4] = '{0, 0, 0, 0};
  logic [4:0]  expected [4] = '{5'd0, 5'd0, 5'd0, 5'd0};

  always @(negedge clk)
    for (int l = 0; l < 4; l++) begin
      logic [12:0] side0;
      if (!rst_n || (answers[l].size() == 0 && trunk_acks[l] == 0)) begin
        link_rx_valid[l] <= 1'b0;
        link_rx_data[l]  <= '0;
        link_rx_k[l]     <= 4'b0000;
      end else begin
        side0 = (answers[l].size() > 0) ? answers[l].pop_front() : {S0_STATUS, expected[l], BUFFER_STATUS};
        link_rx_valid[l] <= 1'b1;
        link_rx_k[l]     <= 4'b1000;
        if (trunk_acks[l] > 0) begin
          trunk_acks[l]--;
          link_rx_data[l] <= symbol(side0[12:10], side0[9:5], side0[4:0], S1_TRUNK, CMD_ACKNOWLEDGE);
        end else begin
          link_rx_data[l] <= symbol(side0[12:10], side0[9:5], side0[4:0], S1_NOP, 3'b000);
        end
      end
    end

  // PARTNER RECEIVE
  bit          traffic_on = 0;
  bit          in_packet [4] = '{0, 0, 0, 0};
  logic [31:0] packet_words [4][$];
  bit          held [4] = '{0, 0, 0, 0};
  logic [35:0] held_word [4];
  int          last_number [4] = '{-1, -1, -1, -1};
  int          link_packets [4] = '{0, 0, 0, 0};
  int          delivered = 0;
  bit          delivered_number [int];

  function automatic void check_packet(input int link);
    byte unsigned data[$];
    string        problem;
    logic [4:0]   ackid;
    int           number;
    room_packet   packet;
    int           wrong;
    int           first_wrong;

    // framing and CRC
    problem = unframe(packet_words[link], data);
    if (problem != "") begin
      fail($sformatf("link %0d: packet of %0d link words is bad: %s", link, packet_words[link].size(), problem));
      return;
    end
    ackid = data[0][7:3];
    if (ackid != expected[link]) begin
      fail($sformatf("link %0d: packet under ackID %0d, partner expects %0d", link, ackid, expected[link]));
      return;
    end
    answers[link].push_back({S0_ACCEPTED, ackid, BUFFER_STATUS});
    expected[link] = expected[link] + 5'd1;
    link_packets[link]++;

    // fabric packet named in bytes 6 and 7
    number = {data[6], data[7]};
    if (number >= packets.size() || !packets[number].stamped) begin
      fail($sformatf("link %0d: packet under ackID %0d, %0d bytes, tag %02h%02h names packet %0d, which fabric_in has not taken",
                     link, ackid, data.size(), data[2], data[3], number));
      return;
    end
    packet = packets[number];
    if (delivered_number.exists(number)) begin
      fail($sformatf("link %0d: packet %0d under ackID %0d sent a second time", link, number, ackid));
      return;
    end
    delivered_number[number] = 1;
    delivered++;
    packet.link = link;

    // order within the link
    if (number < last_number[link])
      fail($sformatf("link %0d: packet %0d sent after packet %0d, which fabric_in took later", link, number,
                     last_number[link]));
    last_number[link] = number;

    // content
    if (data.size() != packet.data.size()) begin
      fail($sformatf("link %0d: packet %0d under ackID %0d has %0d bytes, %0d entered fabric_in", link, number, ackid,
                     data.size(), packet.data.size()));
      return;
    end
    if (data[0][2:0] != 3'b000)
      fail($sformatf("link %0d: packet %0d byte 0 is 0x%02h, reserved bits set", link, number, data[0]));
    if ({data[2], data[3]} != packet.tag)
      fail($sformatf("link %0d: packet %0d carries trunk tag 0x%02h%02h, expected 0x%04h (flow %0d, sequence %0d)",
                     link, number, data[2], data[3], packet.tag, packet.tag[15:9], packet.tag[8:0]));
    wrong = 0;
    first_wrong = -1;
    for (int i = 1; i < data.size(); i++)
      if (i != 2 && i != 3 && data[i] != packet.data[i]) begin
        if (first_wrong < 0)
          first_wrong = i;
        wrong++;
      end
    if (wrong > 0)
      fail($sformatf("link %0d: packet %0d under ackID %0d (%0d bytes) has %0d bytes other than fabric_in sent, first byte %0d (link word %0d) 0x%02h, expected 0x%02h",
                     link, number, ackid, data.size(), wrong, first_wrong, first_wrong / 4, data[first_wrong],
                     packet.data[first_wrong]));
  endfunction

  function automatic void observe(input int link, input logic [31:0] word, input logic [3:0] k);
    logic [2:0] stype1;
    logic [2:0] cmd;
    if (k == 4'b0000) begin
      if (!in_packet[link])
        fail($sformatf("link %0d: data word 0x%08h outside a packet", link, word));
      else if (packet_words[link].size() >= 70)
        fail($sformatf("link %0d: packet longer than 70 link words", link));
      else
        packet_words[link].push_back(word);
      return;
    end
    if (k != 4'b1000 || (word[31:24] != DELIM_SC && word[31:24] != DELIM_PD)) begin
      fail($sformatf("link %0d: word 0x%08h with k %b is neither data nor a control symbol", link, word, k));
      return;
    end
    if (crc5(word[23:0]) != word[4:0]) begin
      fail($sformatf("link %0d: symbol 0x%08h has a bad CRC-5", link, word));
      return;
    end
    stype1 = word[10:8];
    cmd    = word[7:5];
    if ((stype1 == S1_NOP || stype1 == S1_TRUNK) != (word[31:24] == DELIM_SC))
      fail($sformatf("link %0d: symbol 0x%08h has the wrong delimiter", link, word));
    case (stype1)
      S1_SOP: begin
        if (in_packet[link])
          fail($sformatf("link %0d: start-of-packet inside a packet of %0d words", link, packet_words[link].size()));
        in_packet[link] = 1;
        packet_words[link].delete();
      end
      S1_EOP: begin
        if (!in_packet[link])
          fail($sformatf("link %0d: end-of-packet outside a packet", link));
        else
          check_packet(link);
        in_packet[link] = 0;
      end
      S1_STOMP, S1_RESTART:
        fail($sformatf("link %0d: %s sent, though the partner accepted every packet", link,
                       stype1 == S1_STOMP ? "stomp" : "restart-from-retry"));
      S1_LINK_REQUEST: begin
        if (traffic_on)
          fail($sformatf("link %0d: link-request sent, though the partner accepted every packet", link));
        if (cmd != CMD_INPUT_STATUS)
          fail($sformatf("link %0d: link-request with cmd %b", link, cmd));
        in_packet[link] = 0;
        answers[link].push_back({S0_RESPONSE, expected[link], PORT_OK});
      end
      S1_TRUNK: begin
        if (in_packet[link])
          fail($sformatf("link %0d: trunk-restart symbol inside a packet", link));
        if (cmd == CMD_REQUEST || cmd == CMD_REQUEST_AGAIN)
          trunk_acks[link]++;
      end
      S1_NOP: ;
      default: fail($sformatf("link %0d: symbol 0x%08h with stype1 %b", link, word, stype1));
    endcase
  endfunction

  // Valid and the word stay steady until taken, and valid stays high inside a packet.
  always @(posedge clk)
    if (rst_n)
      for (int l = 0; l < 4; l++) begin
        if (held[l] && (link_tx_valid[l] !== 1'b1 || {link_tx_k[l], link_tx_data[l]} !== held_word[l]))
          fail($sformatf("link %0d: word 0x%08h k %b changed to 0x%08h k %b (valid %b) before it was taken", l,
                         held_word[l][31:0], held_word[l][35:32], link_tx_data[l], link_tx_k[l], link_tx_valid[l]));
        held[l] = link_tx_valid[l] === 1'b1 && !link_tx_ready[l];
        held_word[l] = {link_tx_k[l], link_tx_data[l]};
        if (in_packet[l] && link_tx_valid[l] !== 1'b1)
          fail($sformatf("link %0d: valid low inside a packet", l));
        else if (link_tx_valid[l] === 1'b1 && link_tx_ready[l])
          observe(l, link_tx_data[l], link_tx_k[l]);
      end

  // BRING-UP
  task automatic bring_up();
    logic [31:0] data;
    longint      start;
    repeat (150) @(negedge clk);
    rst_n     <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (30) @(negedge clk);
    reg_read(REG_FLOWS, data);
    flows = (data[7:0] >= 32 && data[7:0] <= 128) ? int'(data[7:0]) : 64;
    reg_write(REG_ACK_TIMEOUT, 32'hFFFF);
    reg_write(REG_GAP_TIMEOUT, 32'hFFFFF);
    reg_write(REG_LINK_ENABLE, 32'hF);
    start = cycle;
    do reg_read(REG_RESTART_STATUS, data);
    while (data[0] !== 1'b0 && cycle - start < 5000);
    if (data[0] !== 1'b0)
      fail($sformatf("trunk restart after reset did not end, RESTART_STATUS 0x%08h", data));
    for (int l = 0; l < 4; l++) begin
      do reg_read(REG_LINK_STATUS + 12'(4 * l), data);
      while (data[24] !== 1'b1 && cycle - start < 5000);
      if (data[24] !== 1'b1)
        fail($sformatf("link %0d did not come up, LINK_STATUS 0x%08h", l, data));
    end
    repeat (40) @(negedge clk);
  endtask

  // CASE odd_rows_stalled
  // Short packets with an odd number of link words come back to back from fabric_in, so the
  // store is written nearly every cycle while all four links fetch from it. The stalls of the
  // links let a fetch find the transmit FIFO nearly full with the single-word row of one packet
  // still waiting for its grant while the next packet is ready.
  task automatic case_odd_rows_stalled(input int count);
    longint start;
    int     last_delivered;
    longint last_progress;
    for (int i = 0; i < count; i++)
      void'(new_packet(pick_length()));
    traffic_on = 1;
    stall_pattern = 1;
    fabric_total = count;
    start = cycle;
    last_delivered = 0;
    last_progress = cycle;
    while (delivered < count && cycle - last_progress < 5000) begin
      @(negedge clk);
      if (delivered != last_delivered) begin
        last_delivered = delivered;
        last_progress = cycle;
      end
    end
    stall_pattern = 0;
    if (delivered < count) begin
      fail($sformatf("%0d of %0d packets sent on the links, %0d taken by fabric_in, none for 5000 cycles",
                     delivered, count, fabric_taken));
      for (int i = 0; i < count && i < fabric_taken; i++)
        if (!delivered_number.exists(i)) begin
          fail($sformatf("packet %0d (%0d bytes, tag 0x%04h) never sent on a link", i, packets[i].data.size(),
                         packets[i].tag));
          break;
        end
    end
    repeat (100) @(negedge clk);
    $display("%0d packets in %0d cycles, links 0 to 3 sent %0d %0d %0d %0d", delivered, cycle - start,
             link_packets[0], link_packets[1], link_packets[2], link_packets[3]);

    // counters
    for (int l = 0; l < 4; l++) begin
      reg_expect(REG_TX_PACKETS + 12'(16 * l), 32'(link_packets[l]), $sformatf("TX_PACKETS %0d", l));
      reg_expect(REG_RX_ERRORS + 12'(16 * l), 0, $sformatf("RX_ERRORS %0d", l));
    end
    reg_expect(REG_TX_LOST, 0, "TX_LOST");
  endtask

  // WATCHDOG
  always @(posedge clk)
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: %0d cycles", watchdog));
      $display("BENCH FAIL case %s: %0d errors", case_name, errors);
      $fatal(1, "watchdog");
    end

  // SEQUENCE
  initial begin
    int count;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    count = 3000;
    void'($value$plusargs("packets=%d", count));
    $display("case %s, seed %0d", case_name, seed);
    bring_up();
    case (case_name)
      "odd_rows_stalled": case_odd_rows_stalled(count);
      default:            fail($sformatf("unknown case %s", case_name));
    endcase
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
