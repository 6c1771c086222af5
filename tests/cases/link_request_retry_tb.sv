// Directed test of a link-request that finds link 0's receiver in input-retry-stopped.
`timescale 1ns/1ps
module link_request_retry_tb;

  import trk_link_pkg::*;

  localparam logic [11:0] REG_LINK_ENABLE    = 12'h004;
  localparam logic [11:0] REG_RESTART_STATUS = 12'h01C;
  localparam logic [11:0] REG_LINK_STATUS_0  = 12'h040;
  localparam logic [11:0] REG_RX_PACKETS_0   = 12'h084;
  localparam logic [11:0] REG_RX_ERRORS_0    = 12'h088;
  localparam logic [11:0] REG_RETRIES_0      = 12'h08C;
  localparam logic [11:0] REG_FABRIC_OUT     = 12'h0CC;

  localparam logic [2:0]  TRUNK_REQUEST_AGAIN = 3'b100;
  localparam int          FILL_LIMIT          = 80;     // packets sent before a packet-retry must come
  localparam int          ANSWER_WAIT         = 300;
  localparam int          WATCHDOG            = 40000;

  // CLOCKS AND RESETS
  real    period_ns = 8.474;
  logic   clk = 1'b0;
  logic   axi_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   axi_rst_n = 1'b0;
  longint cycle = 0;
  int     errors = 0;
  string  case_name;
  int     seed = 1;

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

  always @(posedge clk)
    if (cycle > WATCHDOG)
      $fatal(1, "BENCH FAIL: case %s, watchdog after %0d cycles, %0d errors before it", case_name, WATCHDOG, errors);

  // PORTS
  logic [3:0]         link_rx_valid = '0;
  logic [3:0][31:0]   link_rx_data = '0;
  logic [3:0][3:0]    link_rx_k = '0;
  logic [3:0]         link_tx_valid;
  logic [3:0][31:0]   link_tx_data;
  logic [3:0][3:0]    link_tx_k;
  logic               fabric_in_ready;
  logic               fabric_out_valid;
  logic               fabric_out_ready = 1'b0;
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
    .fabric_in_valid(1'b0), .fabric_in_ready(fabric_in_ready), .fabric_in_sop(1'b0), .fabric_in_eop(1'b0),
    .fabric_in_empty(4'h0), .fabric_in_data(128'h0),
    .fabric_out_valid(fabric_out_valid), .fabric_out_ready(fabric_out_ready), .fabric_out_sop(fabric_out_sop),
    .fabric_out_eop(fabric_out_eop), .fabric_out_empty(fabric_out_empty), .fabric_out_data(fabric_out_data),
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

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %0d, expected %0d", what, value, expected));
  endtask

  // RANDOM BYTES
  logic [31:0] random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // PACKETS
  typedef byte unsigned packet_t[$];

  function automatic packet_t make_packet(input int flow, input int sequence_number, input int length);
    packet_t packet;
    packet.push_back(8'h00);
    packet.push_back(8'(next_random()) & 8'hCF);
    packet.push_back({flow[6:0], sequence_number[8]});
    packet.push_back(sequence_number[7:0]);
    for (int i = 4; i < length; i++)
      packet.push_back(8'(next_random()));
    return packet;
  endfunction

  // Link words of one packet, the CRC fields placed as the link carries them
  function automatic void frame(input packet_t packet, input logic [4:0] ackid, output logic [31:0] words[$]);
    byte unsigned stream[$];
    logic [15:0]  crc;
    int           length;
    length = packet.size();
    crc = 16'hFFFF;
    for (int i = 0; i < length; i += 2) begin
      stream.push_back(i == 0 ? {ackid, 3'b000} : packet[i]);
      stream.push_back(packet[i + 1]);
      crc = crc16_half(crc, {i == 0 ? 8'h00 : packet[i], packet[i + 1]});
      if (i == 78 && length > 80) begin
        stream.push_back(crc[15:8]);
        stream.push_back(crc[7:0]);
        crc = crc16_half(crc, crc);
      end
    end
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

  // LINK 0 DRIVER
  // One word every other cycle, so that the write port never refuses a packet and the only
  // packet-retry is for room. Replies to the design's own link-request and trunk requests go first.
  logic [35:0] outgoing[$];     // {k, word}
  logic [35:0] replies[$];
  bit          driven = 0;

  always @(negedge clk) begin
    if (rst_n !== 1'b1 || driven) begin
      link_rx_valid[0] <= 1'b0;
      link_rx_data[0]  <= '0;
      link_rx_k[0]     <= '0;
      driven = 0;
      if (rst_n !== 1'b1) begin
        outgoing.delete();
        replies.delete();
      end
    end else if (replies.size() > 0 || outgoing.size() > 0) begin
      {link_rx_k[0], link_rx_data[0]} <= replies.size() > 0 ? replies.pop_front() : outgoing.pop_front();
      link_rx_valid[0] <= 1'b1;
      driven = 1;
    end
  end

  function automatic logic [35:0] symbol(input logic [2:0] stype1, input logic [2:0] cmd);
    return {4'b1000, symbol_word(S0_STATUS, 5'd0, BUFFER_STATUS, stype1, cmd)};
  endfunction

  task automatic send_packet(input packet_t packet, input logic [4:0] ackid);
    logic [31:0] words[$];
    frame(packet, ackid, words);
    outgoing.push_back(symbol(S1_SOP, 3'd0));
    foreach (words[w])
      outgoing.push_back({4'b0000, words[w]});
    outgoing.push_back(symbol(S1_EOP, 3'd0));
  endtask

  task automatic wait_sent();
    while (outgoing.size() > 0 || driven)
      @(posedge clk);
  endtask

  // LINK 0 MONITOR
  // The design has no packet to send, so every word must be a good control symbol.
  typedef struct {
    logic [2:0] stype0;
    logic [4:0] parameter0;
    logic [4:0] parameter1;
    longint     cycle;
  } answer_t;

  answer_t answers[$];

  always @(posedge clk)
    if (rst_n === 1'b1 && link_tx_valid[0] === 1'b1) begin
      logic [2:0] stype0, stype1, cmd;
      logic [4:0] parameter0, parameter1;
      {stype0, parameter0, parameter1, stype1, cmd} = link_tx_data[0][23:5];
      if (link_tx_k[0] != 4'b1000 || (link_tx_data[0][31:24] != DELIM_SC && link_tx_data[0][31:24] != DELIM_PD))
        fail($sformatf("link 0 sent word %h (k %b), which is no control symbol", link_tx_data[0], link_tx_k[0]));
      else if (crc5(link_tx_data[0][23:5]) != link_tx_data[0][4:0])
        fail($sformatf("link 0 sent symbol %h with a bad CRC-5", link_tx_data[0]));
      else begin
        if (stype0 == S0_ACCEPTED || stype0 == S0_RETRY || stype0 == S0_NOT_ACCEPTED || stype0 == S0_RESPONSE)
          answers.push_back(answer_t'{stype0, parameter0, parameter1, cycle});
        case (stype1)
          S1_LINK_REQUEST:
            replies.push_back({4'b1000, symbol_word(S0_RESPONSE, 5'd0, PORT_OK, S1_NOP, 3'd0)});
          S1_TRUNK:
            if (cmd == CMD_TRUNK_REQUEST || cmd == TRUNK_REQUEST_AGAIN)
              replies.push_back(symbol(S1_TRUNK, CMD_TRUNK_ACK));
          S1_SOP, S1_EOP, S1_STOMP, S1_RESTART:
            fail($sformatf("link 0 sent packet symbol %h with no packet to send", link_tx_data[0]));
          default: ;
        endcase
      end
    end

  function automatic string answer_name(input logic [2:0] stype0, input logic [4:0] parameter0,
                                        input logic [4:0] parameter1);
    case (stype0)
      S0_ACCEPTED:     return $sformatf("packet-accepted(%0d)", parameter0);
      S0_RETRY:        return $sformatf("packet-retry(%0d)", parameter0);
      S0_NOT_ACCEPTED: return $sformatf("packet-not-accepted(%0d, %0d)", parameter0, parameter1);
      S0_RESPONSE:     return $sformatf("link-response(%0d, %b)", parameter0, parameter1);
      default:         return $sformatf("stype0 %b", stype0);
    endcase
  endfunction

  task automatic next_answer(input int timeout, output bit found, output answer_t answer);
    longint start = cycle;
    while (answers.size() == 0 && cycle - start < timeout)
      @(posedge clk);
    found = answers.size() > 0;
    if (found)
      answer = answers.pop_front();
  endtask

  task automatic expect_answer(input logic [2:0] stype0, input logic [4:0] parameter0, input logic [4:0] parameter1,
                               input string what);
    bit      found;
    answer_t answer;
    next_answer(ANSWER_WAIT, found, answer);
    if (!found)
      fail($sformatf("%s: no answer on link 0 within %0d cycles, expected %s", what, ANSWER_WAIT,
                     answer_name(stype0, parameter0, parameter1)));
    else if (answer.stype0 != stype0 || answer.parameter0 != parameter0 || answer.parameter1 != parameter1)
      fail($sformatf("%s: link 0 answered %s, expected %s", what,
                     answer_name(answer.stype0, answer.parameter0, answer.parameter1),
                     answer_name(stype0, parameter0, parameter1)));
  endtask

  // FABRIC OUTPUT
  packet_t      delivered[$];
  byte unsigned out_bytes[$];
  bit           out_open = 0;
  logic [133:0] stalled_word;
  bit           stalled = 0;

  always @(posedge clk)
    if (rst_n === 1'b1) begin
      if (stalled && (fabric_out_valid !== 1'b1 ||
                      {fabric_out_sop, fabric_out_eop, fabric_out_empty, fabric_out_data} !== stalled_word))
        fail("fabric_out changed its word before it was taken");
      stalled = fabric_out_valid === 1'b1 && fabric_out_ready !== 1'b1;
      stalled_word = {fabric_out_sop, fabric_out_eop, fabric_out_empty, fabric_out_data};

      if (fabric_out_valid === 1'b1 && fabric_out_ready === 1'b1) begin
        if (fabric_out_sop) begin
          if (out_open)
            fail("fabric_out started a packet inside a packet");
          out_open = 1;
          out_bytes.delete();
        end
        if (!out_open) begin
          fail("fabric_out sent a word outside a packet");
        end else begin
          for (int b = 0; b < 16; b++)
            if (!fabric_out_eop || b < 16 - int'(fabric_out_empty))
              out_bytes.push_back(fabric_out_data[127 - 8*b -: 8]);
          if (fabric_out_eop) begin
            out_open = 0;
            delivered.push_back(out_bytes);
          end
        end
      end
    end

  // The ackID and the trunk tag leave fabric_out cleared
  task automatic expect_delivery(input packet_t packet, input int timeout, input string what);
    longint  start = cycle;
    packet_t seen;
    int      wrong = 0;
    while (delivered.size() == 0 && cycle - start < timeout)
      @(posedge clk);
    if (delivered.size() == 0) begin
      fail($sformatf("%s: nothing left fabric_out within %0d cycles", what, timeout));
      return;
    end
    seen = delivered.pop_front();
    if (seen.size() != packet.size()) begin
      fail($sformatf("%s: fabric_out packet of %0d bytes, expected %0d", what, seen.size(), packet.size()));
      return;
    end
    foreach (seen[i])
      if (seen[i] != ((i == 0 || i == 2 || i == 3) ? 8'h00 : packet[i]))
        wrong++;
    if (wrong > 0)
      fail($sformatf("%s: fabric_out packet has %0d wrong bytes", what, wrong));
  endtask

  // BRING-UP
  // Core reset, link 0 enabled, and the trunk restart answered until the link is up.
  task automatic bring_up();
    logic [31:0] value;
    longint      start;
    repeat (140) @(posedge clk);
    @(negedge clk);
    rst_n     <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    reg_write(REG_LINK_ENABLE, 32'h1);
    start = cycle;
    do reg_read(REG_RESTART_STATUS, value);
    while (value[0] !== 1'b0 && cycle - start < 4000);
    if (value[0] !== 1'b0)
      fail($sformatf("bring-up: trunk restart not ended, RESTART_STATUS %h", value));
    repeat (100) @(posedge clk);
    do reg_read(REG_LINK_STATUS_0, value);
    while (value[24] !== 1'b1 && cycle - start < 4000);
    if (value[24] !== 1'b1)
      fail($sformatf("bring-up: link 0 not up, LINK_STATUS %h", value));
    repeat (100) @(posedge clk);
    if (answers.size() > 0)
      fail($sformatf("bring-up: link 0 sent %s with no packet or link-request received",
                     answer_name(answers[0].stype0, answers[0].parameter0, answers[0].parameter1)));
    answers.delete();
  endtask

  // CASE RETRY_STOPPED_REQUEST
  // fabric_out stays stalled while link 0 sends packets of one flow until one is refused for room.
  // The partner then sends link-request in place of restart-from-retry and, once fabric_out has
  // run, sends the refused packet again under the same ackID.
  task automatic case_retry_stopped_request();
    packet_t     sent[$];
    packet_t     packet;
    int          flow;
    int          refused = -1;
    logic [4:0]  ackid;
    logic [31:0] value;
    bit          found;
    answer_t     answer;

    flow = int'(next_random() % 32);
    bring_up();

    // fill until packet-retry
    for (int i = 0; i < FILL_LIMIT && refused < 0 && errors == 0; i++) begin
      packet = make_packet(flow, i, 4 * int'(2 + next_random() % 68));
      send_packet(packet, 5'(i));
      wait_sent();
      next_answer(ANSWER_WAIT, found, answer);
      if (!found)
        fail($sformatf("packet %0d (ackID %0d): no answer on link 0 within %0d cycles", i, 5'(i), ANSWER_WAIT));
      else if (answer.stype0 == S0_ACCEPTED && answer.parameter0 == 5'(i))
        sent.push_back(packet);
      else if (answer.stype0 == S0_RETRY && answer.parameter0 == 5'(i))
        refused = i;
      else
        fail($sformatf("packet %0d (ackID %0d): link 0 answered %s", i, 5'(i),
                       answer_name(answer.stype0, answer.parameter0, answer.parameter1)));
    end
    if (refused < 0) begin
      if (errors == 0)
        fail($sformatf("no packet-retry on link 0 after %0d packets with fabric_out stalled", FILL_LIMIT));
      return;
    end
    ackid = 5'(refused);
    $display("%0d packets accepted on link 0 before packet-retry(%0d) at cycle %0d", refused, ackid, answer.cycle);
    if (delivered.size() != 0)
      fail($sformatf("%0d packets left fabric_out while it was stalled", delivered.size()));

    repeat (40) @(posedge clk);
    reg_read(REG_LINK_STATUS_0, value);
    if (value[26] !== 1'b1 || value[27] !== 1'b0 || value[20:16] !== ackid)
      fail($sformatf("after packet-retry(%0d): LINK_STATUS %h, expected input-retry-stopped with expected ackID %0d",
                     ackid, value, ackid));

    // link-request in place of restart-from-retry
    outgoing.push_back(symbol(S1_LINK_REQUEST, CMD_INPUT_STATUS));
    wait_sent();
    expect_answer(S0_RESPONSE, ackid, PORT_OK, "link-request in input-retry-stopped");
    repeat (40) @(posedge clk);
    reg_read(REG_LINK_STATUS_0, value);
    if (value[26] !== 1'b0 || value[27] !== 1'b0 || value[20:16] !== ackid)
      fail($sformatf("after link-response(%0d): LINK_STATUS %h, expected the receiver in OK with expected ackID %0d",
                     ackid, value, ackid));

    // drain, then the refused packet again
    @(negedge clk);
    fabric_out_ready <= 1'b1;
    foreach (sent[i])
      expect_delivery(sent[i], 200, $sformatf("sequence %0d", i));

    send_packet(packet, ackid);
    wait_sent();
    expect_answer(S0_ACCEPTED, ackid, BUFFER_STATUS, $sformatf("packet %0d sent again after the link-response", refused));
    expect_delivery(packet, 200, $sformatf("sequence %0d sent again", refused));

    repeat (40) @(posedge clk);
    if (answers.size() > 0)
      fail($sformatf("link 0 sent %s after the last packet", answer_name(answers[0].stype0, answers[0].parameter0,
                                                                          answers[0].parameter1)));
    if (delivered.size() > 0)
      fail($sformatf("%0d packets too many left fabric_out", delivered.size()));
    reg_expect(REG_RX_PACKETS_0, 32'(refused + 1), "RX_PACKETS 0");
    reg_expect(REG_RETRIES_0, 32'd1, "RETRIES 0");
    reg_expect(REG_RX_ERRORS_0, 32'd0, "RX_ERRORS 0");
    reg_expect(REG_FABRIC_OUT, 32'(refused + 1), "FABRIC_OUT_PACKETS");
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "retry_stopped_request";
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 0)
      random_state = 32'h1;
    $display("link request case %s, seed %0d", case_name, seed);

    case (case_name)
      "retry_stopped_request": case_retry_stopped_request();
      default:                 fail($sformatf("unknown case %s", case_name));
    endcase

    $display("case %s: %0d errors in %0d cycles", case_name, errors, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL: case %s, %0d errors", case_name, errors);
    $finish;
  end

endmodule
