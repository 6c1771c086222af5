// Directed cases of the link answers, the acknowledge timer and the release loop's gap timer.
`timescale 1ns/1ps

package release_link_bench_pkg;

  // CONTROL SYMBOLS
  localparam logic [7:0] DELIM_SC = 8'h1C;
  localparam logic [7:0] DELIM_PD = 8'h7C;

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
  localparam logic [4:0] CAUSE_CRC     = 5'd4;

  // REGISTERS
  localparam logic [11:0] REG_LINK_ENABLE    = 12'h004;
  localparam logic [11:0] REG_ACK_TIMEOUT    = 12'h00C;
  localparam logic [11:0] REG_GAP_TIMEOUT    = 12'h010;
  localparam logic [11:0] REG_FLOWS          = 12'h018;
  localparam logic [11:0] REG_RESTART_STATUS = 12'h01C;
  localparam logic [11:0] REG_LINK_STATUS    = 12'h040;
  localparam logic [11:0] REG_TX_PACKETS     = 12'h080;
  localparam logic [11:0] REG_RX_PACKETS     = 12'h084;
  localparam logic [11:0] REG_RX_ERRORS      = 12'h088;
  localparam logic [11:0] REG_RETRIES        = 12'h08C;
  localparam logic [11:0] REG_GAP_RELEASES   = 12'h0C0;
  localparam logic [11:0] REG_LATE_DROPS     = 12'h0C4;
  localparam logic [11:0] REG_TX_LOST        = 12'h0C8;

  // Bytes 6 and 7 name a packet: the marker tells far-end packets from fabric packets.
  localparam logic [3:0] MARK_FAR    = 4'hA;
  localparam logic [3:0] MARK_FABRIC = 4'h5;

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

  // Link words of a packet under an ackID. A corrupt packet gets a wrong final CRC.
  function automatic void frame(input byte unsigned data[$], input logic [4:0] ackid, input bit corrupt,
                                ref logic [31:0] words[$]);
    byte unsigned stream[$];
    logic [15:0]  crc;
    logic [7:0]   value;
    int           length;
    length = data.size();
    words.delete();
    crc = 16'hFFFF;
    for (int i = 0; i < length; i++) begin
      value = (i == 0) ? {ackid, data[0][2:0]} : data[i];
      crc = crc16_byte(crc, (i == 0) ? (value & 8'h03) : value);
      stream.push_back(value);
      if (i == 79 && length > 80) begin
        stream.push_back(crc[15:8]);
        stream.push_back(crc[7:0]);
        crc = crc16_byte(crc, stream[80]);
        crc = crc16_byte(crc, stream[81]);
      end
    end
    if (corrupt)
      crc = crc ^ 16'h0100;
    stream.push_back(crc[15:8]);
    stream.push_back(crc[7:0]);
    if (length <= 80) begin
      stream.push_back(8'h00);
      stream.push_back(8'h00);
    end
    for (int w = 0; w < stream.size() / 4; w++)
      words.push_back({stream[4*w], stream[4*w+1], stream[4*w+2], stream[4*w+3]});
  endfunction

  // Link words back to bytes: 0 for a good packet, 1 for a CRC error, 2 for a bad length.
  function automatic int unframe(input logic [31:0] words[$], ref byte unsigned data[$]);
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

  function automatic logic [15:0] hash_of(input logic [1:0] prio, input logic [7:0] destination,
                                         input logic [7:0] source);
    logic [17:0] key;
    logic [15:0] hash;
    key = {prio, destination, source};
    hash = key[15:0] ^ {key[17:16], 14'b0};
    return hash ^ (hash << 5) ^ (hash >> 7);
  endfunction

  // PACKETS
  // A far packet is sent by the partner into the design, a fabric packet enters fabric_in.
  class bench_packet;
    int           id;
    int           flow;
    int           sequence_number;
    byte unsigned data[$];       // as the fabric sees it, ackID and tag 0
    bit           corrupt;       // first try only
    int           link;
    int           link_arrivals;
    longint       last_eop;      // end-of-packet sent to the design
    longint       out_cycle;     // end of the packet on fabric_out
    longint       accept_cycle;  // packet-accepted reached the partner
    bit           lost;          // never sent, or given up by the partner
  endclass

endpackage


module release_link_tb;
  import release_link_bench_pkg::*;

  localparam int     FLOWS            = 32;      // the design's default build, read back below
  localparam int     PARTNER_TIMEOUT  = 300;     // cycles without an answer before the partner asks
  longint            watchdog         = 90000;

  // CLOCKS
  real    period_ns = 8.474;
  logic   clk = 1'b0;
  logic   axi_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   axi_rst_n = 1'b0;
  longint cycle = 0;
  int     errors = 0;
  string  first_error = "";
  string  case_name = "refused_not_lost";
  bit     trace = 0;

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
    if (first_error == "")
      first_error = what;
    if (errors <= 40)
      $display("ERROR %0d at cycle %0d: %s", errors, cycle, what);
  endfunction

  function automatic void check(input bit condition, input string what);
    if (condition)
      $display("ok    at cycle %0d: %s", cycle, what);
    else
      fail(what);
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
  logic             fabric_out_ready = 1'b1;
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
    .fabric_out_valid(fabric_out_valid), .fabric_out_ready(fabric_out_ready), .fabric_out_sop(fabric_out_sop),
    .fabric_out_eop(fabric_out_eop), .fabric_out_empty(fabric_out_empty), .fabric_out_data(fabric_out_data),
    .s_axi_awvalid(awvalid), .s_axi_awready(awready), .s_axi_awaddr(awaddr), .s_axi_awprot(3'h0),
    .s_axi_wvalid(wvalid), .s_axi_wready(wready), .s_axi_wdata(wdata), .s_axi_wstrb(4'hF),
    .s_axi_bvalid(bvalid), .s_axi_bready(bready), .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid), .s_axi_arready(arready), .s_axi_araddr(araddr), .s_axi_arprot(3'h0),
    .s_axi_rvalid(rvalid), .s_axi_rready(rready), .s_axi_rdata(rdata), .s_axi_rresp(rresp)
  );

  // REGISTER ACCESS
  // Inputs change on the falling edge, because Verilator runs these assignments as blocking ones
  // and the design would otherwise sample them on the edge that drives them.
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

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    check(data === value, $sformatf("%s: register 0x%03h reads %0d, expected %0d", what, address, data, value));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // PACKET REGISTRY
  bench_packet far[$];
  bench_packet fabric[$];

  function automatic bench_packet far_packet(input int flow, input int sequence_number, input int length);
    bench_packet packet = new();
    packet.id = far.size();
    packet.flow = flow;
    packet.sequence_number = sequence_number;
    packet.corrupt = 0;
    packet.link = -1;
    packet.link_arrivals = 0;
    packet.last_eop = -1;
    packet.out_cycle = -1;
    packet.accept_cycle = -1;
    packet.lost = 0;
    packet.data.push_back(8'h00);
    packet.data.push_back(8'h05);
    packet.data.push_back({flow[6:0], sequence_number[8]});
    packet.data.push_back(sequence_number[7:0]);
    packet.data.push_back(8'h40 + 8'(flow));
    packet.data.push_back(8'h11 ^ 8'(packet.id >> 12));
    packet.data.push_back({MARK_FAR, 4'(packet.id >> 8)});
    packet.data.push_back(8'(packet.id));
    for (int i = 8; i < length; i++)
      packet.data.push_back(8'(packet.id * 23 + i * 7 + 1));
    far.push_back(packet);
    return packet;
  endfunction

  // A fabric packet whose flow hashes to a chosen link (HASH_SALT 0)
  function automatic bench_packet fabric_packet(input int hashed_link, input int length);
    bench_packet packet = new();
    logic [15:0] hash;
    logic [7:0]  destination;
    logic [31:0] product;
    packet.id = fabric.size();
    destination = 8'h80;
    for (int d = 128; d < 255; d++) begin
      hash = hash_of(2'b00, 8'(d), 8'h22);
      if (int'(hash[1:0]) == hashed_link) begin
        destination = 8'(d);
        break;
      end
    end
    hash = hash_of(2'b00, destination, 8'h22);
    product = 32'(hash) * 32'(FLOWS);
    packet.flow = int'(product[22:16]);
    packet.sequence_number = -1;
    packet.corrupt = 0;
    packet.link = -1;
    packet.link_arrivals = 0;
    packet.last_eop = -1;
    packet.out_cycle = -1;
    packet.accept_cycle = -1;
    packet.lost = 0;
    packet.data.push_back(8'h00);
    packet.data.push_back(8'h05);
    packet.data.push_back(8'h00);
    packet.data.push_back(8'h00);
    packet.data.push_back(destination);
    packet.data.push_back(8'h22);
    packet.data.push_back({MARK_FABRIC, 4'(packet.id >> 8)});
    packet.data.push_back(8'(packet.id));
    for (int i = 8; i < length; i++)
      packet.data.push_back(8'(packet.id * 41 + i * 3 + 7));
    fabric.push_back(packet);
    return packet;
  endfunction

  function automatic int packet_name(input byte unsigned data[$], output logic [3:0] mark);
    mark = 4'h0;
    if (data.size() < 8)
      return -1;
    mark = data[6][7:4];
    // The source byte of a far packet carries the name's upper bits above 4095.
    if (mark == MARK_FAR)
      return int'({data[5] ^ 8'h11, data[6][3:0], data[7]});
    return int'({data[6][3:0], data[7]});
  endfunction

  // PARTNER STATE
  // The partner is a conforming far end on each link: it answers the design's packets and
  // link-requests, and sends its own packets with ackIDs in order, handling packet-accepted,
  // packet-retry and packet-not-accepted as a link transmitter must.
  bit          partner_on [4]   = '{0, 0, 0, 0};
  bit          ready_hold [4]   = '{0, 0, 0, 0};
  bit          ready_always [4] = '{0, 0, 0, 0};
  int          pace_phase       = 0;
  bit          rx_every_cycle   = 0;               // the partner sends a word every cycle

  // receive side, for the design's packets
  logic [4:0]  rx_expected [4]  = '{5'd0, 5'd0, 5'd0, 5'd0};
  bit          rx_in_packet [4] = '{0, 0, 0, 0};
  logic [31:0] rx_words [4][$];
  logic [12:0] answers [4][$];                // {stype0, parameter0, parameter1} to send
  int          trunk_acks [4]   = '{0, 0, 0, 0};
  int          link_requests [4] = '{0, 0, 0, 0};
  int          whole_packets [4] = '{0, 0, 0, 0};
  int          lose_answer [4]   = '{-1, -1, -1, -1};   // fabric packet whose answer the line loses
  bit          rx_stopped [4]    = '{0, 0, 0, 0};       // input-error-stopped
  longint      lost_sop_cycle    = -1;
  longint      sop_seen [4][$];
  longint      stomp_seen [4][$];
  longint      request_seen [4][$];
  longint      accepted_at [int];                    // fabric packet to the cycle of its acceptance
  int          hold_packet       = -1;               // far packet that the partner stops in mid-packet
  int          hold_word         = 0;
  longint      hold_since        = -1;
  int          drop_packet       = -1;               // far packet that the partner gives up at its next packet-retry
  longint      dropped_at        = -1;
  int          give_up_ppm       = 0;                // share of packet-retry at which the partner gives the packet up
  int unsigned give_up_state     = 32'h6B43A9B5;
  int          given_up          = 0;

  // transmit side, for the partner's own packets
  int          window [4][$];                 // far packets not yet accepted, oldest first
  logic [4:0]  window_ackid [4] = '{5'd0, 5'd0, 5'd0, 5'd0};
  int          next_send [4]    = '{0, 0, 0, 0};
  bit          tx_in_packet [4] = '{0, 0, 0, 0};
  int          tx_packet [4]    = '{-1, -1, -1, -1};
  logic [31:0] tx_words [4][$];
  int          tx_position [4]  = '{0, 0, 0, 0};
  bit          stomp_due [4]    = '{0, 0, 0, 0};
  bit          restart_due [4]  = '{0, 0, 0, 0};
  bit          request_due [4]  = '{0, 0, 0, 0};
  bit          awaiting [4]     = '{0, 0, 0, 0};
  longint      timer_start [4]  = '{0, 0, 0, 0};
  int          timeouts [4]     = '{0, 0, 0, 0};

  // answers seen from the design
  int          accepted_seen [4]     = '{0, 0, 0, 0};
  int          retry_seen [4]        = '{0, 0, 0, 0};
  int          not_accepted_seen [4] = '{0, 0, 0, 0};
  longint      first_retry_cycle [4] = '{-1, -1, -1, -1};

  function automatic string packet_text(input int id);
    if (id < 0 || id >= far.size())
      return "?";
    return $sformatf("flow %0d sequence %0d", far[id].flow, far[id].sequence_number);
  endfunction

  function automatic void queue_far(input int link, input bench_packet packet);
    packet.link = link;
    window[link].push_back(packet.id);
  endfunction

  function automatic int outstanding(input int link);
    return next_send[link];
  endfunction

  // Give-ups draw from a stream of their own, so that the design's answers do not shift the
  // traffic drawn from the main one.
  function automatic bit give_up_draw();
    give_up_state ^= give_up_state << 13;
    give_up_state ^= give_up_state >> 17;
    give_up_state ^= give_up_state << 5;
    return int'(give_up_state % 1000000) < give_up_ppm;
  endfunction

  // The first count packets of the window are accepted.
  function automatic void accept_front(input int link, input int count);
    for (int i = 0; i < count; i++) begin
      far[window[link][0]].accept_cycle = cycle;
      void'(window[link].pop_front());
      window_ackid[link] = window_ackid[link] + 5'd1;
      next_send[link]--;
    end
  endfunction

  // ANSWERS FROM THE DESIGN
  function automatic void take_answer(input int link, input logic [2:0] stype0, input logic [4:0] parameter0,
                                      input logic [4:0] parameter1);
    int   ahead;
    ahead = int'(5'(parameter0 - window_ackid[link]));
    if ((stype0 == S0_ACCEPTED || stype0 == S0_RETRY) && parameter1 != BUFFER_STATUS)
      fail($sformatf("link %0d: answer %b with parameter1 %b, not the buffer status %b", link, stype0, parameter1,
                     BUFFER_STATUS));
    if (stype0 == S0_RESPONSE && parameter1 != PORT_OK)
      fail($sformatf("link %0d: link-response with port status %b, not port OK", link, parameter1));
    case (stype0)
      S0_ACCEPTED: begin
        accepted_seen[link]++;
        if (trace)
          $display("trace %0d: link %0d packet-accepted(%0d)", cycle, link, parameter0);
        if (outstanding(link) == 0 || ahead != 0)
          fail($sformatf("link %0d: packet-accepted(%0d) out of order, the oldest unanswered packet is ackID %0d (%0d sent)",
                         link, parameter0, window_ackid[link], outstanding(link)));
        else if (tx_in_packet[link] && outstanding(link) == 1)
          fail($sformatf("link %0d: packet-accepted(%0d) before the packet's end-of-packet was sent", link, parameter0));
        else begin
          accept_front(link, 1);
          timer_start[link] = cycle;
        end
      end
      S0_RETRY: begin
        retry_seen[link]++;
        if (first_retry_cycle[link] < 0)
          first_retry_cycle[link] = cycle;
        if (trace)
          $display("trace %0d: link %0d packet-retry(%0d)", cycle, link, parameter0);
        if (restart_due[link] || request_due[link] || awaiting[link])
          ;
        else if (outstanding(link) == 0 || ahead != 0)
          fail($sformatf("link %0d: packet-retry(%0d) out of order, the oldest unanswered packet is ackID %0d (%0d sent)",
                         link, parameter0, window_ackid[link], outstanding(link)));
        else begin
          if (tx_in_packet[link])
            stomp_due[link] = 1;
          restart_due[link] = 1;
          next_send[link] = 0;
          timer_start[link] = cycle;
          // The packet leaves the window without an acknowledgement, so the next one takes its ackID.
          if (drop_packet >= 0 && window[link][0] == drop_packet) begin
            void'(window[link].pop_front());
            dropped_at = cycle;
            drop_packet = -1;
            if (trace)
              $display("trace %0d: link %0d partner gives up the refused packet", cycle, link);
          end else if (give_up_ppm > 0 && give_up_draw()) begin
            far[window[link][0]].lost = 1;
            if (trace)
              $display("trace %0d: link %0d partner gives up %s", cycle, link, packet_text(window[link][0]));
            void'(window[link].pop_front());
            given_up++;
          end
        end
      end
      S0_NOT_ACCEPTED: begin
        not_accepted_seen[link]++;
        if (trace)
          $display("trace %0d: link %0d packet-not-accepted(%0d, cause %0d)", cycle, link, parameter0, parameter1);
        if (restart_due[link] || request_due[link] || awaiting[link])
          ;
        else begin
          if (outstanding(link) == 0 || ahead != 0)
            fail($sformatf("link %0d: packet-not-accepted(%0d) names no ackID in order, the oldest unanswered packet is %0d",
                           link, parameter0, window_ackid[link]));
          if (tx_in_packet[link])
            stomp_due[link] = 1;
          request_due[link] = 1;
          timer_start[link] = cycle;
        end
      end
      S0_RESPONSE: begin
        if (trace)
          $display("trace %0d: link %0d link-response(%0d)", cycle, link, parameter0);
        if (awaiting[link]) begin
          if (ahead > outstanding(link))
            fail($sformatf("link %0d: link-response(%0d) outside the packets sent from ackID %0d", link, parameter0,
                           window_ackid[link]));
          else
            accept_front(link, ahead);
          awaiting[link] = 0;
          next_send[link] = 0;
          timer_start[link] = cycle;
        end
      end
      S0_STATUS: ;
      default: fail($sformatf("link %0d: reserved stype0 %b sent", link, stype0));
    endcase
  endfunction

  // PACKETS FROM THE DESIGN
  function automatic void end_rx_packet(input int link);
    byte unsigned data[$];
    int           verdict;
    int           id;
    logic [3:0]   mark;
    logic [4:0]   ackid;
    rx_in_packet[link] = 0;
    verdict = unframe(rx_words[link], data);
    if (verdict != 0) begin
      fail($sformatf("link %0d: packet of %0d link words from the design ends with %s", link, rx_words[link].size(),
                     verdict == 1 ? "a bad CRC" : "a bad length"));
      return;
    end
    ackid = rx_words[link][0][31:27];
    if (ackid != rx_expected[link]) begin
      fail($sformatf("link %0d: packet from the design under ackID %0d, the partner expects %0d", link, ackid,
                     rx_expected[link]));
      return;
    end
    // The partner finds an error in this packet and its packet-not-accepted is lost on the way, so
    // no answer goes out and the receiver waits in input-error-stopped for a link-request.
    if (lose_answer[link] >= 0 && packet_name(data, mark) == lose_answer[link] && mark == MARK_FABRIC) begin
      lose_answer[link] = -1;
      rx_stopped[link] = 1;
      lost_sop_cycle = sop_seen[link].size() > 0 ? sop_seen[link][$] : -1;
      if (trace)
        $display("trace %0d: link %0d answer to fabric packet %0d lost, input-error-stopped", cycle, link,
                 packet_name(data, mark));
      return;
    end
    answers[link].push_back({S0_ACCEPTED, ackid, BUFFER_STATUS});
    rx_expected[link] = rx_expected[link] + 5'd1;
    whole_packets[link]++;
    id = packet_name(data, mark);
    if (mark != MARK_FABRIC || id >= fabric.size()) begin
      fail($sformatf("link %0d: packet from the design names no fabric packet", link));
      return;
    end
    if (data.size() != fabric[id].data.size())
      fail($sformatf("link %0d: fabric packet %0d has %0d bytes on the link, %0d at fabric_in", link, id, data.size(),
                     fabric[id].data.size()));
    else
      foreach (data[i])
        if (i != 0 && i != 2 && i != 3 && data[i] != fabric[id].data[i]) begin
          fail($sformatf("link %0d: fabric packet %0d differs at byte %0d", link, id, i));
          break;
        end
    fabric[id].link = link;
    fabric[id].link_arrivals++;
    accepted_at[id] = cycle;
  endfunction

  function automatic void take_tx_word(input int link, input logic [31:0] word, input logic [3:0] k);
    logic [2:0] stype1;
    if (!is_symbol(word, k)) begin
      if (k != 4'b0000)
        fail($sformatf("link %0d: word %h with k %b is neither data nor a control symbol", link, word, k));
      else if (rx_stopped[link])
        ;
      else if (!rx_in_packet[link])
        fail($sformatf("link %0d: data word %h outside a packet", link, word));
      else
        rx_words[link].push_back(word);
      return;
    end
    if (crc5(word[23:0]) != word[4:0]) begin
      fail($sformatf("link %0d: control symbol %h with a bad CRC-5", link, word));
      return;
    end
    stype1 = word[10:8];
    if ((stype1 == S1_NOP || stype1 == S1_TRUNK) != (word[31:24] == DELIM_SC))
      fail($sformatf("link %0d: control symbol %h with the wrong delimiter", link, word));
    take_answer(link, word[23:21], word[20:16], word[15:11]);
    case (stype1)
      S1_SOP: begin
        sop_seen[link].push_back(cycle);
        if (!rx_stopped[link]) begin
          if (rx_in_packet[link])
            end_rx_packet(link);
          rx_in_packet[link] = 1;
          rx_words[link].delete();
        end
      end
      S1_EOP:
        if (rx_stopped[link])
          ;
        else if (rx_in_packet[link])
          end_rx_packet(link);
        else
          fail($sformatf("link %0d: end-of-packet outside a packet", link));
      S1_STOMP, S1_RESTART: begin
        rx_in_packet[link] = 0;
        if (stype1 == S1_STOMP)
          stomp_seen[link].push_back(cycle);
      end
      S1_LINK_REQUEST: begin
        rx_in_packet[link] = 0;
        rx_stopped[link] = 0;
        request_seen[link].push_back(cycle);
        link_requests[link]++;
        answers[link].push_back({S0_RESPONSE, rx_expected[link], PORT_OK});
        if (trace)
          $display("trace %0d: link %0d link-request from the design", cycle, link);
      end
      S1_TRUNK: begin
        if (rx_in_packet[link])
          fail($sformatf("link %0d: trunk-restart symbol inside a packet", link));
        if (word[7:5] == CMD_REQUEST || word[7:5] == CMD_REQUEST_AGAIN)
          trunk_acks[link]++;
      end
      default: ;
    endcase
  endfunction

  always @(posedge clk)
    if (rst_n)
      for (int l = 0; l < 4; l++)
        if (link_tx_valid[l] && link_tx_ready[l])
          take_tx_word(l, link_tx_data[l], link_tx_k[l]);

  // PARTNER TRANSMIT
  // One word on two cycles in three, as the PCS delivers at line rate.
  always @(negedge clk) begin
    pace_phase = (pace_phase + 1) % 3;
    for (int l = 0; l < 4; l++) begin
      logic [12:0] stype0_part;
      logic [31:0] word;
      bit          symbol_sent;
      bit          has_answer;
      bit          valid;

      link_tx_ready[l] <= rst_n && !ready_hold[l] && (ready_always[l] || ((pace_phase + l) % 3) != 0);

      // acknowledge timeout
      if (partner_on[l] && (outstanding(l) > 0 || awaiting[l]) && !request_due[l] &&
          cycle - timer_start[l] > PARTNER_TIMEOUT) begin
        timeouts[l]++;
        fail($sformatf("link %0d: no answer from the design for %0d cycles, oldest unanswered packet ackID %0d (%s), %0d sent",
                       l, PARTNER_TIMEOUT, window_ackid[l], window[l].size() > 0 ? packet_text(window[l][0]) : "none",
                       outstanding(l)));
        if (tx_in_packet[l])
          stomp_due[l] = 1;
        request_due[l] = 1;
        timer_start[l] = cycle;
      end

      valid = 0;
      word = '0;
      symbol_sent = 1;
      if (rst_n && partner_on[l] && (rx_every_cycle || ((pace_phase + l + 1) % 3) != 0)) begin
        has_answer = answers[l].size() > 0;
        stype0_part = has_answer ? answers[l][0] : {S0_STATUS, rx_expected[l], BUFFER_STATUS};
        valid = 1;
        if (trunk_acks[l] > 0 && !tx_in_packet[l]) begin
          word = symbol_word(stype0_part[12:10], stype0_part[9:5], stype0_part[4:0], S1_TRUNK, CMD_ACKNOWLEDGE);
          trunk_acks[l]--;
        end else if (stomp_due[l]) begin
          word = symbol_word(stype0_part[12:10], stype0_part[9:5], stype0_part[4:0], S1_STOMP, 3'b000);
          stomp_due[l] = 0;
          tx_in_packet[l] = 0;
        end else if (restart_due[l]) begin
          word = symbol_word(stype0_part[12:10], stype0_part[9:5], stype0_part[4:0], S1_RESTART, 3'b000);
          restart_due[l] = 0;
        end else if (request_due[l]) begin
          word = symbol_word(stype0_part[12:10], stype0_part[9:5], stype0_part[4:0], S1_LINK_REQUEST, CMD_INPUT_STATUS);
          request_due[l] = 0;
          awaiting[l] = 1;
          timer_start[l] = cycle;
        end else if (tx_in_packet[l] && tx_packet[l] == hold_packet && tx_position[l] == hold_word) begin
          if (hold_since < 0)
            hold_since = cycle;
          timer_start[l] = cycle;
          if (has_answer)
            word = symbol_word(stype0_part[12:10], stype0_part[9:5], stype0_part[4:0], S1_NOP, 3'b000);
          else
            valid = 0;
        end else if (tx_in_packet[l] && !has_answer && tx_position[l] < tx_words[l].size()) begin
          word = tx_words[l][tx_position[l]];
          tx_position[l]++;
          symbol_sent = 0;
        end else if (tx_in_packet[l] && !has_answer) begin
          word = symbol_word(stype0_part[12:10], stype0_part[9:5], stype0_part[4:0], S1_EOP, 3'b000);
          tx_in_packet[l] = 0;
          far[tx_packet[l]].last_eop = cycle;
        end else if (!tx_in_packet[l] && !awaiting[l] && next_send[l] < window[l].size() && next_send[l] < 31) begin
          bench_packet packet;
          packet = far[window[l][next_send[l]]];
          frame(packet.data, window_ackid[l] + 5'(next_send[l]), packet.corrupt, tx_words[l]);
          packet.corrupt = 0;
          if (next_send[l] == 0)
            timer_start[l] = cycle;
          tx_packet[l] = packet.id;
          tx_position[l] = 0;
          if (packet.id == hold_packet)
            hold_since = -1;
          tx_in_packet[l] = 1;
          next_send[l]++;
          word = symbol_word(stype0_part[12:10], stype0_part[9:5], stype0_part[4:0], S1_SOP, 3'b000);
        end else if (has_answer) begin
          word = symbol_word(stype0_part[12:10], stype0_part[9:5], stype0_part[4:0], S1_NOP, 3'b000);
        end else
          valid = 0;
        if (valid && symbol_sent && has_answer)
          void'(answers[l].pop_front());
      end
      link_rx_valid[l] <= valid;
      link_rx_data[l]  <= valid ? word : 32'h0;
      link_rx_k[l]     <= (valid && symbol_sent) ? 4'b1000 : 4'b0000;
    end
  end

  // FABRIC INPUT
  int  fabric_queue[$];
  int  fabric_word = 0;
  bit  fabric_took = 0;
  int  pause_packet = -1;      // fabric_in stops before word pause_word of this packet
  int  pause_word = 0;
  int  pause_cycles = 0;
  longint pause_end = -1;

  always @(posedge clk)
    fabric_took = fabric_in_valid && fabric_in_ready;

  always @(negedge clk) begin
    int words;
    bit paused;
    if (fabric_took && fabric_queue.size() > 0) begin
      fabric_took = 0;
      fabric_word++;
      if (fabric_word == (fabric[fabric_queue[0]].data.size() + 15) / 16) begin
        void'(fabric_queue.pop_front());
        fabric_word = 0;
      end
    end
    paused = 0;
    if (fabric_queue.size() > 0 && fabric_queue[0] == pause_packet && fabric_word == pause_word) begin
      if (pause_end < 0)
        pause_end = cycle + pause_cycles;
      paused = cycle < pause_end;
    end
    if (fabric_queue.size() > 0 && !paused) begin
      logic [127:0] value;
      bench_packet  packet;
      packet = fabric[fabric_queue[0]];
      words = (packet.data.size() + 15) / 16;
      value = '0;
      for (int b = 0; b < 16; b++)
        if (16 * fabric_word + b < packet.data.size())
          value[127 - 8 * b -: 8] = packet.data[16 * fabric_word + b];
      fabric_in_valid <= 1'b1;
      fabric_in_sop   <= (fabric_word == 0);
      fabric_in_eop   <= (fabric_word == words - 1);
      fabric_in_empty <= (fabric_word == words - 1) ? 4'(16 * words - packet.data.size()) : 4'h0;
      fabric_in_data  <= value;
    end else begin
      fabric_in_valid <= 1'b0;
      fabric_in_sop   <= 1'b0;
      fabric_in_eop   <= 1'b0;
      fabric_in_empty <= 4'h0;
      fabric_in_data  <= '0;
    end
  end

  // FABRIC OUTPUT
  // Every packet is matched to the far packet it came from, with ackID and tag cleared, and each
  // flow must leave in sequence order.
  byte unsigned out_bytes[$];
  int           out_order[$];
  int           last_out_sequence [128];

  initial
    foreach (last_out_sequence[f])
      last_out_sequence[f] = -1;

  function automatic void take_out_packet();
    int         id;
    logic [3:0] mark;
    bit         same;
    id = packet_name(out_bytes, mark);
    if (mark != MARK_FAR || id < 0 || id >= far.size()) begin
      fail($sformatf("fabric_out: packet of %0d bytes names no far packet", out_bytes.size()));
      return;
    end
    same = out_bytes.size() == far[id].data.size();
    foreach (out_bytes[i])
      if (same && i != 2 && i != 3 && out_bytes[i] != far[id].data[i])
        same = 0;
    if (!same)
      fail($sformatf("fabric_out: %s differs from the packet sent", packet_text(id)));
    if (out_bytes[0] != 8'h00 || out_bytes[2] != 8'h00 || out_bytes[3] != 8'h00)
      fail($sformatf("fabric_out: %s leaves with ackID or tag bytes %02h %02h %02h", packet_text(id), out_bytes[0],
                     out_bytes[2], out_bytes[3]));
    if (far[id].out_cycle >= 0)
      fail($sformatf("fabric_out: %s left twice", packet_text(id)));
    if (far[id].flow < 128 && far[id].sequence_number <= last_out_sequence[far[id].flow])
      fail($sformatf("fabric_out: %s left after sequence %0d of its flow", packet_text(id),
                     last_out_sequence[far[id].flow]));
    else
      last_out_sequence[far[id].flow] = far[id].sequence_number;
    far[id].out_cycle = cycle;
    out_order.push_back(id);
    if (trace)
      $display("trace %0d: fabric_out %s", cycle, packet_text(id));
  endfunction

  always @(posedge clk)
    if (rst_n && fabric_out_valid && fabric_out_ready) begin
      int count;
      if (fabric_out_sop && out_bytes.size() != 0) begin
        fail("fabric_out: sop inside a packet");
        out_bytes.delete();
      end
      count = fabric_out_eop ? 16 - int'(fabric_out_empty) : 16;
      for (int b = 0; b < count; b++)
        out_bytes.push_back(fabric_out_data[127 - 8 * b -: 8]);
      if (fabric_out_eop) begin
        take_out_packet();
        out_bytes.delete();
      end
    end

  // FABRIC OUTPUT STALL
  // fabric_out is held on the first word of one far packet for a number of cycles, or for as
  // long as out_held is set.
  int     stall_packet = -1;
  int     stall_cycles = 0;
  longint stall_start  = -1;
  bit     out_held     = 0;

  always @(negedge clk) begin
    if (stall_packet >= 0 && stall_start < 0 && fabric_out_valid && fabric_out_sop &&
        fabric_out_data[79:76] == MARK_FAR && int'(fabric_out_data[75:64]) == stall_packet)
      stall_start = cycle;
    fabric_out_ready <= !(stall_start >= 0 && cycle < stall_start + stall_cycles) && !out_held;
  end

  // BRING-UP
  // Reset, link start and the trunk restart, which the partner acknowledges.
  task automatic bring_up(input logic [3:0] mask, input int ack_timeout, input int gap_timeout);
    logic [31:0] data;
    longint      deadline;
    repeat (150) @(negedge clk);
    rst_n     <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (30) @(negedge clk);
    expect_reg(REG_FLOWS, FLOWS, "FLOWS of this build");
    reg_write(REG_ACK_TIMEOUT, ack_timeout);
    reg_write(REG_GAP_TIMEOUT, gap_timeout);
    for (int l = 0; l < 4; l++)
      partner_on[l] = mask[l];
    reg_write(REG_LINK_ENABLE, {28'h0, mask});
    deadline = cycle + 5000;
    do reg_read(REG_RESTART_STATUS, data);
    while (data[0] && cycle < deadline);
    if (data[0])
      fail("bring-up: trunk restart did not end");
    for (int l = 0; l < 4; l++)
      if (mask[l]) begin
        deadline = cycle + 2000;
        do reg_read(REG_LINK_STATUS + 12'(4 * l), data);
        while (!data[24] && cycle < deadline);
        if (!data[24])
          fail($sformatf("bring-up: link %0d did not come up", l));
      end
    wait_cycles(20);
  endtask

  function automatic bit windows_empty();
    for (int l = 0; l < 4; l++)
      if (window[l].size() > 0 || tx_in_packet[l])
        return 0;
    return 1;
  endfunction

  task automatic wait_windows(input int limit, input string what);
    longint deadline;
    deadline = cycle + limit;
    while (!windows_empty() && cycle < deadline)
      @(negedge clk);
    if (!windows_empty())
      for (int l = 0; l < 4; l++)
        if (window[l].size() > 0)
          fail($sformatf("%s: link %0d still holds %0d unaccepted packets after %0d cycles, oldest ackID %0d (%s)",
                         what, l, window[l].size(), limit, window_ackid[l], packet_text(window[l][0])));
  endtask

  task automatic wait_windows_link(input int link, input int limit);
    longint deadline;
    deadline = cycle + limit;
    while ((window[link].size() > 0 || tx_in_packet[link]) && cycle < deadline)
      @(negedge clk);
    if (window[link].size() > 0)
      fail($sformatf("link %0d: %0d packets not accepted within %0d cycles", link, window[link].size(), limit));
  endtask

  task automatic wait_out(input int ids[$], input int limit);
    longint deadline;
    bit     all;
    deadline = cycle + limit;
    do begin
      @(negedge clk);
      all = 1;
      foreach (ids[i])
        if (far[ids[i]].out_cycle < 0)
          all = 0;
    end while (!all && cycle < deadline);
  endtask

  function automatic void expect_out(input int ids[$], input string what);
    int missing;
    missing = 0;
    foreach (ids[i])
      if (far[ids[i]].out_cycle < 0) begin
        if (missing < 6)
          fail($sformatf("%s: %s never left fabric_out", what, packet_text(ids[i])));
        missing++;
      end
    check(missing == 0, $sformatf("%s: %0d of %0d packets left fabric_out", what, ids.size() - missing, ids.size()));
  endfunction

  task automatic expect_answer_counts(input int link, input string what);
    expect_reg(REG_RX_PACKETS + 12'(16 * link), accepted_seen[link],
               $sformatf("%s: RX_PACKETS %0d against packet-accepted sent", what, link));
    expect_reg(REG_RETRIES + 12'(16 * link), retry_seen[link],
               $sformatf("%s: RETRIES %0d against packet-retry sent", what, link));
    expect_reg(REG_RX_ERRORS + 12'(16 * link), not_accepted_seen[link],
               $sformatf("%s: RX_ERRORS %0d against packet-not-accepted sent", what, link));
  endtask

  // CASE refused_not_lost
  // Link 0 fills the reorder buffer with flows whose sequences 0 to 2 were lost, until the design
  // refuses a packet for room. Flow A then has sequence 2 waiting on link 1 and sequence 1 behind
  // the refused packet on link 0, and only its sequence 0 is lost. A steady flow in sequence on
  // link 2 keeps clearing the gap timer while the buffer fills, so that the gap window starts
  // once the refusal holds.
  localparam int GAP_REFUSED = 3000;
  localparam int FLOW_A      = 29;
  localparam int FLOW_STEADY = 30;

  task automatic case_refused_not_lost();
    int          filling_ids[$];
    int          steady_ids[$];
    int          all_ids[$];
    bench_packet a1, a2, packet;
    int          next_flow;
    longint      last_steady;
    longint      refused_at;

    bring_up(4'b0111, 400, GAP_REFUSED);

    // fill until the first refusal
    next_flow = 1;
    last_steady = cycle;
    while (retry_seen[0] == 0 && cycle < 20000) begin
      if (window[0].size() - next_send[0] < 1 && next_flow < FLOW_A) begin
        packet = far_packet(next_flow, 3, 276);
        queue_far(0, packet);
        filling_ids.push_back(packet.id);
        next_flow++;
      end
      if (cycle - last_steady >= 300) begin
        packet = far_packet(FLOW_STEADY, steady_ids.size(), 16);
        queue_far(2, packet);
        steady_ids.push_back(packet.id);
        last_steady = cycle;
      end
      @(negedge clk);
    end
    refused_at = first_retry_cycle[0];
    check(retry_seen[0] > 0, $sformatf("link 0 refused for room after %0d packets of 276 bytes", filling_ids.size()));

    // A2 on link 1, then A1 behind the refused packet on link 0
    a2 = far_packet(FLOW_A, 2, 64);
    queue_far(1, a2);
    wait_windows_link(1, 500);
    a1 = far_packet(FLOW_A, 1, 64);
    queue_far(0, a1);
    $display("refused at cycle %0d after %0d packets, A2 accepted on link 1, A1 queued at cycle %0d", refused_at,
             filling_ids.size(), cycle);

    // everything accepted, then the buffer drains
    wait_windows(GAP_REFUSED + 30000, "refused_not_lost");
    all_ids = filling_ids;
    all_ids.push_back(a1.id);
    all_ids.push_back(a2.id);
    foreach (steady_ids[i]) all_ids.push_back(steady_ids[i]);
    // a head is forced only once it has been queued for a whole window, which takes up to one
    // and a half windows from its arrival
    wait_out(all_ids, 2 * GAP_REFUSED + 2000);
    $display("A1 out at cycle %0d, A2 out at cycle %0d, %0d retries on link 0", a1.out_cycle, a2.out_cycle,
             retry_seen[0]);

    check(a1.out_cycle >= 0, "A1, refused for room, left fabric_out");
    check(a1.out_cycle >= 0 && a2.out_cycle >= 0 && a1.out_cycle < a2.out_cycle, "A1 left fabric_out ahead of A2");
    expect_out(all_ids, "packets accepted by the design");
    expect_reg(REG_LATE_DROPS, 0, "no late drop");
    expect_reg(REG_GAP_RELEASES, filling_ids.size() + 1,
               $sformatf("GAP_RELEASES, one for each of the %0d filling flows and one for A", filling_ids.size()));
  endtask

  // CASES answer_backlog AND answer_backlog_link0
  // Link 1's (or link 0's) transmitter is held for 80 cycles while the partner sends it small packets and
  // fabric_in gives it packets of its own. The rounds end with packet-accepted only, with a
  // packet-not-accepted, and with a packet-retry for the descriptor limit.
  localparam int FLOW_ROUNDS  = 5;
  localparam int FLOW_WAITING = 6;

  task automatic hold_round(input int link, input int hold_cycles, input int fabric_packets);
    bench_packet packet;
    ready_hold[link] = 1;
    for (int i = 0; i < fabric_packets; i++) begin
      packet = fabric_packet(link, 64);
      fabric_queue.push_back(packet.id);
    end
    wait_cycles(hold_cycles);
    ready_hold[link] = 0;
  endtask

  task automatic case_answer_backlog(input int link, input int other);
    int          round_ids[$];
    int          waiting_ids[$];
    bench_packet packet;
    int          next_sequence;
    int          lengths[7] = '{8, 12, 16, 8, 12, 16, 8};
    int          before_timeouts;

    bring_up(4'b0011, 32'h4000, 32'hFFFFF);

    // round 1: seven good packets
    next_sequence = 0;
    for (int i = 0; i < 7; i++) begin
      packet = far_packet(FLOW_ROUNDS, next_sequence++, lengths[i]);
      queue_far(link, packet);
      round_ids.push_back(packet.id);
    end
    before_timeouts = timeouts[link];
    hold_round(link, 80, 3);
    wait_windows_link(link, 2 * PARTNER_TIMEOUT);
    check(timeouts[link] == before_timeouts, "round 1: every packet-accepted left without a partner timeout");

    // round 2: five good packets, one with a bad CRC, two more
    for (int i = 0; i < 8; i++) begin
      packet = far_packet(FLOW_ROUNDS, next_sequence++, 8);
      packet.corrupt = (i == 5);
      queue_far(link, packet);
      round_ids.push_back(packet.id);
    end
    before_timeouts = timeouts[link];
    hold_round(link, 80, 2);
    wait_windows_link(link, 3 * PARTNER_TIMEOUT);
    check(timeouts[link] == before_timeouts, "round 2: packet-accepted and packet-not-accepted left without a partner timeout");
    check(not_accepted_seen[link] == 1, $sformatf("round 2: %0d packet-not-accepted sent for one bad CRC", not_accepted_seen[link]));
    wait_out(round_ids, 500);
    expect_out(round_ids, "rounds 1 and 2");

    // round 3: a flow without sequence 0 fills the link up to its descriptor limit
    for (int s = 1; s <= 47; s++) begin
      packet = far_packet(FLOW_WAITING, s, 8);
      queue_far(link, packet);
      waiting_ids.push_back(packet.id);
    end
    wait_windows_link(link, 2000);
    check(retry_seen[link] == 0, "round 3: 47 waiting packets taken without packet-retry");
    for (int s = 48; s <= 54; s++) begin
      packet = far_packet(FLOW_WAITING, s, 8);
      queue_far(link, packet);
      waiting_ids.push_back(packet.id);
    end
    before_timeouts = timeouts[link];
    hold_round(link, 80, 2);
    wait_cycles(2 * PARTNER_TIMEOUT);
    check(timeouts[link] == before_timeouts, "round 3: packet-accepted and packet-retry left without a partner timeout");
    check(retry_seen[link] > 0, "round 3: packet-retry sent at the descriptor limit");

    // sequence 0 on the other link lets the flow drain, and the link is taken again
    packet = far_packet(FLOW_WAITING, 0, 8);
    queue_far(other, packet);
    waiting_ids.push_front(packet.id);
    wait_windows(3000, "round 3");
    wait_out(waiting_ids, 1000);
    expect_out(waiting_ids, "round 3");
    wait_cycles(50);
    for (int i = 0; i < fabric.size(); i++)
      check(fabric[i].link_arrivals > 0, $sformatf("fabric packet %0d of %0d reached the partner on link %0d", i,
                                                  fabric.size(), fabric[i].link));
    $display("link %0d answers: %0d packet-accepted, %0d packet-retry, %0d packet-not-accepted, %0d partner timeouts",
             link, accepted_seen[link], retry_seen[link], not_accepted_seen[link], timeouts[link]);
    expect_answer_counts(link, "end");
    expect_answer_counts(other, "end");
    expect_reg(REG_GAP_RELEASES, 0, "no gap release");
    expect_reg(REG_LATE_DROPS, 0, "no late drop");
  endtask

  // CASE short_ack_timeout
  // One packet on link 0 at each ACK_TIMEOUT, with the PCS taking a word every cycle.
  task automatic case_short_ack_timeout();
    int          settings[4] = '{22, 2, 1, 0};
    bench_packet packet;
    logic [31:0] data;
    longint      start, deadline;
    int          requests;
    bit          done;

    ready_always[0] = 1;
    bring_up(4'b0001, 32'h800, 32'hFFFFF);
    foreach (settings[i]) begin
      reg_write(REG_ACK_TIMEOUT, settings[i]);
      packet = fabric_packet(0, i == 0 ? 276 : 8);
      requests = link_requests[0];
      start = cycle;
      fabric_queue.push_back(packet.id);
      deadline = cycle + 2000;
      done = 0;
      while (!done && cycle < deadline) begin
        wait_cycles(10);
        reg_read(REG_LINK_STATUS, data);
        done = packet.link_arrivals > 0 && data[4:0] == data[12:8] && !data[28] && data[24];
      end
      $display("ACK_TIMEOUT %0d: %0d-byte packet, %0d whole arrivals, %0d link-requests, LINK_STATUS %h after %0d cycles",
               settings[i], packet.data.size(), packet.link_arrivals, link_requests[0] - requests, data, cycle - start);
      check(done, $sformatf("ACK_TIMEOUT %0d: the %0d-byte packet accepted within 2000 cycles and nothing outstanding",
                            settings[i], packet.data.size()));
    end
    expect_reg(REG_TX_LOST, 0, "no packet lost");
  endtask

  // CASE untracked_flow
  // Flow 113 is above FLOWS, so both its packets wait for the gap timer.
  localparam int GAP_UNTRACKED = 3000;
  localparam int FLOW_HIGH     = 113;

  task automatic case_untracked_flow();
    bench_packet first, second;
    int          ids[$];

    bring_up(4'b0010, 32'h800, GAP_UNTRACKED);
    first = far_packet(FLOW_HIGH, 0, 64);
    second = far_packet(FLOW_HIGH, 1, 64);
    queue_far(1, first);
    queue_far(1, second);
    ids.push_back(first.id);
    ids.push_back(second.id);
    wait_windows_link(1, 500);
    wait_out(ids, 3 * GAP_UNTRACKED);
    $display("sequence 0 sent by cycle %0d, out at %0d; sequence 1 out at %0d", first.last_eop, first.out_cycle,
             second.out_cycle);
    check(first.out_cycle < 0 || first.out_cycle - first.last_eop >= GAP_UNTRACKED - 100,
          $sformatf("flow %0d sequence 0 not released before the gap timer (left %0d cycles after its end-of-packet, GAP_TIMEOUT %0d)",
                    FLOW_HIGH, first.out_cycle - first.last_eop, GAP_UNTRACKED));
    expect_out(ids, "flow 113");
    expect_reg(REG_GAP_RELEASES, 2, "both packets of flow 113 counted in GAP_RELEASES");
    expect_reg(REG_LATE_DROPS, 0, "no late drop");
  endtask

  // CASE fabric_pause_timeout
  // Link 0 sends a short packet P whose answer the line loses, then a long packet Q, and fabric_in
  // stops in the middle of Q for far longer than ACK_TIMEOUT. The link-request must not wait for
  // the pause: Q is ended with stomp, P is sent again and accepted, and Q follows after the pause.
  localparam int PAUSE_ACK_TIMEOUT = 200;
  localparam int PAUSE_CYCLES      = 3000;
  localparam int PAUSE_WORD        = 6;
  localparam int REQUEST_MARGIN    = 50;

  task automatic case_fabric_pause_timeout();
    bench_packet first, second;
    logic [31:0] data;
    longint      deadline;
    longint      request_at, second_sop, stomp_at;
    int          requests_before;
    int          stomps_before;
    bit          idle;

    bring_up(4'b0001, PAUSE_ACK_TIMEOUT, 32'hFFFFF);
    first = fabric_packet(0, 32);
    second = fabric_packet(0, 276);
    lose_answer[0] = first.id;
    pause_packet = second.id;
    pause_word = PAUSE_WORD;
    pause_cycles = PAUSE_CYCLES;
    requests_before = request_seen[0].size();
    stomps_before = stomp_seen[0].size();
    fabric_queue.push_back(first.id);
    fabric_queue.push_back(second.id);

    // first link-request after the lost answer
    deadline = cycle + PAUSE_CYCLES + 2000;
    while (request_seen[0].size() == requests_before && cycle < deadline)
      @(negedge clk);
    check(lost_sop_cycle >= 0, "P reached the partner whole on its first try");
    check(request_seen[0].size() > requests_before, "link-request sent on link 0 after P's lost answer");
    if (lost_sop_cycle < 0 || request_seen[0].size() == requests_before)
      return;
    request_at = request_seen[0][requests_before];
    second_sop = -1;
    for (int i = 0; i < sop_seen[0].size(); i++)
      if (second_sop < 0 && sop_seen[0][i] > lost_sop_cycle)
        second_sop = sop_seen[0][i];
    stomp_at = -1;
    for (int i = stomps_before; i < stomp_seen[0].size(); i++)
      if (stomp_at < 0 && stomp_seen[0][i] > second_sop && stomp_seen[0][i] < request_at)
        stomp_at = stomp_seen[0][i];
    $display("P start-of-packet at cycle %0d, Q start-of-packet at %0d, fabric_in paused until %0d, stomp at %0d, link-request at %0d",
             lost_sop_cycle, second_sop, pause_end, stomp_at, request_at);
    check(request_at - lost_sop_cycle <= PAUSE_ACK_TIMEOUT + REQUEST_MARGIN,
          $sformatf("link-request %0d cycles after P's start-of-packet, limit ACK_TIMEOUT %0d plus %0d while fabric_in pauses in Q",
                    request_at - lost_sop_cycle, PAUSE_ACK_TIMEOUT, REQUEST_MARGIN));
    check(second_sop >= 0 && second_sop < request_at, "Q started on link 0 before the link-request");
    check(stomp_at >= 0, "Q, waiting for store words, ended with stomp ahead of the link-request");

    // P again, then Q whole after the pause
    deadline = cycle + PAUSE_CYCLES + 3000;
    while ((first.link_arrivals == 0 || second.link_arrivals == 0) && cycle < deadline)
      @(negedge clk);
    $display("P accepted at cycle %0d, Q accepted at %0d, %0d link-requests and %0d stomps on link 0 since P started",
             accepted_at.exists(first.id) ? accepted_at[first.id] : -1,
             accepted_at.exists(second.id) ? accepted_at[second.id] : -1,
             request_seen[0].size() - requests_before, stomp_seen[0].size() - stomps_before);
    check(first.link_arrivals == 1 && accepted_at[first.id] < pause_end,
          $sformatf("P sent again and accepted before fabric_in resumed at cycle %0d", pause_end));
    check(second.link_arrivals == 1, "Q sent whole and accepted once after the pause");

    // nothing outstanding, nothing lost
    deadline = cycle + 1000;
    do begin
      wait_cycles(10);
      reg_read(REG_LINK_STATUS, data);
      idle = data[4:0] == data[12:8] && !data[28] && data[24];
    end while (!idle && cycle < deadline);
    check(idle, $sformatf("LINK_STATUS 0 reads %h: link up, nothing outstanding, no link-response awaited", data));
    expect_reg(REG_TX_PACKETS, 2, "TX_PACKETS 0 counts P and Q");
    expect_reg(REG_TX_LOST, 0, "no packet lost");
  endtask

  // STEADY FLOW
  // A short packet of an in-sequence flow every STEADY_GAP cycles is released at once, so another
  // flow keeps moving while the buffer fills. These normal releases clear neither the gap count nor
  // the refusing marks, and a waiting head ages beside them.
  localparam int STEADY_GAP = 300;

  int     steady_flow_ids[$];
  longint last_steady_cycle = 0;

  function automatic void steady_step(input int link);
    bench_packet packet;
    if (cycle - last_steady_cycle < STEADY_GAP)
      return;
    packet = far_packet(FLOW_STEADY, steady_flow_ids.size(), 16);
    queue_far(link, packet);
    steady_flow_ids.push_back(packet.id);
    last_steady_cycle = cycle;
  endfunction

  // The gap timeout exceeds ACK_TIMEOUT, a maximum packet, a link-request exchange and a replay of
  // the whole store at line rate (about 400 + 110 + 20 + 1,540 cycles).
  localparam int ACK_REFUSING = 400;
  localparam int GAP_REFUSING = 4000;

  // CASE refused_chain
  // Flow A has lost sequence 19. Link 3 holds A20 with B5 behind it, and link 0 fills with flow B
  // from B6 on until it refuses a packet for room, with G10 queued behind that packet at the
  // partner. G11 is link 2's head. B6 waits for B5 on link 3, so A20 leads the refusing link 0 and
  // must be forced ahead of G11, whose predecessor is still to come on link 0.
  localparam int FLOW_CHAIN_A = 11;
  localparam int FLOW_CHAIN_B = 12;
  localparam int FLOW_CHAIN_G = 13;

  task automatic case_refused_chain();
    int          before_ids[$];
    int          filling_ids[$];
    int          all_ids[$];
    bench_packet a20, b5, g10, g11, refused, packet;
    int          next_b;
    longint      deadline;

    bring_up(4'b1101, ACK_REFUSING, GAP_REFUSING);

    // expected sequences A19, B5 and G10
    for (int s = 0; s < 19; s++) begin
      packet = far_packet(FLOW_CHAIN_A, s, 8);
      queue_far(3, packet);
      before_ids.push_back(packet.id);
    end
    for (int s = 0; s < 5; s++) begin
      packet = far_packet(FLOW_CHAIN_B, s, 8);
      queue_far(3, packet);
      before_ids.push_back(packet.id);
    end
    for (int s = 0; s < 10; s++) begin
      packet = far_packet(FLOW_CHAIN_G, s, 8);
      queue_far(2, packet);
      before_ids.push_back(packet.id);
    end
    wait_windows(2000, "refused_chain, earlier sequences");
    wait_out(before_ids, 500);
    expect_out(before_ids, "A0 to A18, B0 to B4 and G0 to G9");

    // A20 and B5 wait on link 3
    a20 = far_packet(FLOW_CHAIN_A, 20, 64);
    b5 = far_packet(FLOW_CHAIN_B, 5, 64);
    queue_far(3, a20);
    queue_far(3, b5);
    all_ids.push_back(a20.id);
    all_ids.push_back(b5.id);

    // link 0 takes one packet of flow B at a time until it refuses one
    next_b = 6;
    last_steady_cycle = cycle;
    deadline = cycle + 8000;
    while (retry_seen[0] == 0 && cycle < deadline) begin
      if (window[0].size() == 0) begin
        packet = far_packet(FLOW_CHAIN_B, next_b++, 276);
        queue_far(0, packet);
        filling_ids.push_back(packet.id);
      end
      steady_step(2);
      @(negedge clk);
    end
    check(retry_seen[0] > 0, $sformatf("link 0 refused for room after %0d packets of 276 bytes", filling_ids.size() - 1));
    if (retry_seen[0] == 0)
      return;
    refused = far[filling_ids[$]];
    check(window[0].size() == 1 && window[0][0] == refused.id, $sformatf("the refused packet is %s", packet_text(refused.id)));
    check(window[3].size() == 0, "A20 and B5 accepted on link 3");

    // G10 behind the refused packet, G11 on link 2
    g10 = far_packet(FLOW_CHAIN_G, 10, 64);
    queue_far(0, g10);
    wait_windows_link(2, 500);
    g11 = far_packet(FLOW_CHAIN_G, 11, 64);
    queue_far(2, g11);
    wait_windows_link(2, 500);
    expect_reg(REG_GAP_RELEASES, 0, "nothing forced while link 0 filled");
    $display("link 0 refused %s at cycle %0d, G10 queued behind it, G11 accepted on link 2 at cycle %0d",
             packet_text(refused.id), first_retry_cycle[0], cycle);

    // the gap window, one force, and the rest in order
    foreach (filling_ids[i]) all_ids.push_back(filling_ids[i]);
    all_ids.push_back(g10.id);
    all_ids.push_back(g11.id);
    foreach (steady_flow_ids[i]) all_ids.push_back(steady_flow_ids[i]);
    wait_out(all_ids, GAP_REFUSING + 4000);
    $display("A20 out at cycle %0d, G11 at %0d, G10 at %0d, B5 at %0d, %s at %0d, %0d retries on link 0",
             a20.out_cycle, g11.out_cycle, g10.out_cycle, b5.out_cycle, packet_text(refused.id), refused.out_cycle,
             retry_seen[0]);

    check(a20.out_cycle >= 0 && (g11.out_cycle < 0 || a20.out_cycle < g11.out_cycle),
          "A20, which leads the refusing link 0 through B5, forced ahead of G11");
    check(g10.out_cycle >= 0, "G10, queued behind the refused packet, left fabric_out");
    check(g10.out_cycle >= 0 && g11.out_cycle > g10.out_cycle, "G10 and G11 left fabric_out in order");
    check(refused.out_cycle >= 0, $sformatf("the refused packet %s left fabric_out", packet_text(refused.id)));
    expect_out(all_ids, "packets accepted by the design");
    expect_reg(REG_LATE_DROPS, 0, "no late drop");
    expect_reg(REG_GAP_RELEASES, 1, "GAP_RELEASES counts A20 alone");
  endtask

  // CASE refusing_no_head
  // Link 3 takes 25 maximum packets of flow F, whose sequences 0 and 1 were lost, which leaves the
  // shared pool short of a maximum packet. Link 0 then holds P1 on its reserve and refuses R0, and
  // C0 waits behind R0 at the partner. P0 on link 2 lets P1 go, and C1 follows it there as link 2's
  // head. fabric_out stalls on P1's first word while link 0 refuses R0 again, and the partner then
  // stops R0 in mid-packet until well after the gap timeout. F2 waits from its arrival, so the
  // first window ends one gap timeout and the stall after it, whatever the steady flow releases.
  // Link 0 is then refusing and has no head, so C1 must not be forced.
  localparam int FLOW_HOLD_F  = 14;
  localparam int FLOW_HOLD_P  = 15;
  localparam int FLOW_HOLD_R  = 16;
  localparam int FLOW_HOLD_C  = 17;
  localparam int FILL_PACKETS = 25;
  localparam int STALL_CYCLES = 200;
  localparam int HOLD_WORD    = 20;

  task automatic case_refusing_no_head();
    int          filling_ids[$];
    int          all_ids[$];
    bench_packet p0, p1, r0, c0, c1, packet;
    longint      deadline;
    longint      stall_end;
    longint      first_expiry;
    int          retries;

    bring_up(4'b1101, ACK_REFUSING, GAP_REFUSING);

    // link 3 fills the shared pool
    for (int s = 2; s < 2 + FILL_PACKETS; s++) begin
      packet = far_packet(FLOW_HOLD_F, s, 276);
      queue_far(3, packet);
      filling_ids.push_back(packet.id);
    end
    last_steady_cycle = cycle;
    deadline = cycle + 8000;
    while ((window[3].size() > 0 || tx_in_packet[3]) && cycle < deadline) begin
      steady_step(2);
      @(negedge clk);
    end
    check(window[3].size() == 0 && retry_seen[3] == 0,
          $sformatf("link 3 took %0d packets of 276 bytes without packet-retry", FILL_PACKETS));

    // P1 on link 0's reserve, then R0 refused for room
    p1 = far_packet(FLOW_HOLD_P, 1, 276);
    r0 = far_packet(FLOW_HOLD_R, 0, 276);
    c0 = far_packet(FLOW_HOLD_C, 0, 64);
    hold_packet = r0.id;
    hold_word = HOLD_WORD;
    queue_far(0, p1);
    queue_far(0, r0);
    queue_far(0, c0);
    deadline = cycle + 2000;
    while (retry_seen[0] == 0 && cycle < deadline) begin
      steady_step(2);
      @(negedge clk);
    end
    check(retry_seen[0] > 0 && window[0].size() == 2 && window[0][0] == r0.id,
          "link 0 took P1 and refused R0 for room");
    wait_windows_link(2, 500);
    wait_out(steady_flow_ids, 200);
    expect_reg(REG_GAP_RELEASES, 0, "nothing forced while the buffer filled");

    // P0 releases P1, whose first word holds fabric_out while link 0 refuses R0 again
    stall_cycles = STALL_CYCLES;
    stall_packet = p1.id;
    p0 = far_packet(FLOW_HOLD_P, 0, 8);
    c1 = far_packet(FLOW_HOLD_C, 1, 64);
    queue_far(2, p0);
    queue_far(2, c1);
    deadline = cycle + 1000;
    while (stall_start < 0 && cycle < deadline)
      @(negedge clk);
    check(stall_start >= 0, "P1 released to fabric_out after P0");
    if (stall_start < 0)
      return;
    stall_end = stall_start + STALL_CYCLES;
    wait_cycles(20);
    retries = retry_seen[0];
    while (cycle < stall_end)
      @(negedge clk);
    check(retry_seen[0] > retries, $sformatf("link 0 refused R0 %0d times while fabric_out held P1 after its release",
                                             retry_seen[0] - retries));
    check(window[2].size() == 0, "P0 and C1 accepted on link 2");

    // R0 in progress on link 0 with no head there when the first window ends
    wait_cycles(200);
    check(hold_since >= 0, "the partner stopped R0 in mid-packet after its admission");
    first_expiry = far[filling_ids[0]].last_eop + GAP_REFUSING + STALL_CYCLES;
    check(hold_since >= 0 && hold_since < first_expiry,
          $sformatf("R0 stopped ahead of the first expiry near cycle %0d", first_expiry));
    while (cycle < first_expiry + GAP_REFUSING / 2)
      @(negedge clk);
    $display("fabric_out stalled at cycle %0d, R0 stopped at word %0d since cycle %0d, first expiry near %0d, %0d retries on link 0",
             stall_start, HOLD_WORD, hold_since, first_expiry, retry_seen[0]);
    check(tx_in_packet[0] && tx_packet[0] == r0.id && tx_position[0] == HOLD_WORD && hold_since >= 0,
          "R0 still stopped in mid-packet on link 0");
    expect_reg(REG_GAP_RELEASES, 0, "nothing forced while the refusing link 0 had no head");
    check(c1.out_cycle < 0, "C1 not forced while its predecessor waited behind the refused packet");
    hold_packet = -1;

    // R0, C0 and C1 in order, then F2 by the gap timer
    all_ids.push_back(p0.id);
    all_ids.push_back(p1.id);
    all_ids.push_back(r0.id);
    all_ids.push_back(c0.id);
    all_ids.push_back(c1.id);
    wait_out(all_ids, 1000);
    $display("R0 out at cycle %0d, C0 at %0d, C1 at %0d", r0.out_cycle, c0.out_cycle, c1.out_cycle);
    check(c0.out_cycle >= 0, "C0, queued behind the refused packet, left fabric_out");
    check(c0.out_cycle >= 0 && c1.out_cycle > c0.out_cycle, "C0 and C1 left fabric_out in order");
    // Link 0 can refuse C0 while R0 ends, and it is then a refusing link without a head at the
    // next expiry, so F2 may wait one more window.
    foreach (filling_ids[i]) all_ids.push_back(filling_ids[i]);
    foreach (steady_flow_ids[i]) all_ids.push_back(steady_flow_ids[i]);
    wait_out(all_ids, 2 * GAP_REFUSING + 2000);
    expect_out(all_ids, "packets accepted by the design");
    expect_reg(REG_LATE_DROPS, 0, "no late drop");
    expect_reg(REG_GAP_RELEASES, 1, "GAP_RELEASES counts F2 alone");
  endtask

  // CASE refusing_no_head_old
  // As refusing_no_head, but C1 is link 2's head before the fill and P0 comes on link 1. C1 is
  // queued while the timer is clear and starts the gap count, so the half mark and the full count
  // follow and C1 is old at the first expiry. Link 0 has refused R0 since the count started and has
  // no head at that expiry, so C1 must still not be forced.
  localparam int FLOW_AGED_F = 7;
  localparam int FLOW_AGED_P = 8;
  localparam int FLOW_AGED_R = 9;
  localparam int FLOW_AGED_C = 10;

  task automatic case_refusing_no_head_old();
    int          filling_ids[$];
    int          all_ids[$];
    bench_packet p0, p1, r0, c0, c1, packet;
    longint      deadline;
    longint      stall_end;
    longint      first_expiry;
    int          retries;

    bring_up(4'b1111, ACK_REFUSING, GAP_REFUSING);

    // C1 waits on link 2 from the start
    c1 = far_packet(FLOW_AGED_C, 1, 64);
    queue_far(2, c1);
    wait_windows_link(2, 500);

    // link 3 fills the shared pool
    for (int s = 2; s < 2 + FILL_PACKETS; s++) begin
      packet = far_packet(FLOW_AGED_F, s, 276);
      queue_far(3, packet);
      filling_ids.push_back(packet.id);
    end
    last_steady_cycle = cycle;
    deadline = cycle + 8000;
    while ((window[3].size() > 0 || tx_in_packet[3]) && cycle < deadline) begin
      steady_step(1);
      @(negedge clk);
    end
    check(window[3].size() == 0 && retry_seen[3] == 0,
          $sformatf("link 3 took %0d packets of 276 bytes without packet-retry", FILL_PACKETS));

    // P1 on link 0's reserve, then R0 refused for room
    p1 = far_packet(FLOW_AGED_P, 1, 276);
    r0 = far_packet(FLOW_AGED_R, 0, 276);
    c0 = far_packet(FLOW_AGED_C, 0, 64);
    hold_packet = r0.id;
    hold_word = HOLD_WORD;
    queue_far(0, p1);
    queue_far(0, r0);
    queue_far(0, c0);
    deadline = cycle + 2000;
    while (retry_seen[0] == 0 && cycle < deadline) begin
      steady_step(1);
      @(negedge clk);
    end
    check(retry_seen[0] > 0 && window[0].size() == 2 && window[0][0] == r0.id,
          "link 0 took P1 and refused R0 for room");
    wait_windows_link(1, 500);
    wait_out(steady_flow_ids, 200);
    expect_reg(REG_GAP_RELEASES, 0, "nothing forced while the buffer filled");
    check(c1.out_cycle < 0, "C1 waits for C0");

    // P0 releases P1, whose first word holds fabric_out while link 0 refuses R0 again
    stall_cycles = STALL_CYCLES;
    stall_packet = p1.id;
    p0 = far_packet(FLOW_AGED_P, 0, 8);
    queue_far(1, p0);
    deadline = cycle + 1000;
    while (stall_start < 0 && cycle < deadline)
      @(negedge clk);
    check(stall_start >= 0, "P1 released to fabric_out after P0");
    if (stall_start < 0)
      return;
    first_expiry = c1.last_eop + GAP_REFUSING + STALL_CYCLES;
    check(stall_start < first_expiry - STALL_CYCLES, "P1 released before the gap timer expired");
    stall_end = stall_start + STALL_CYCLES;
    wait_cycles(20);
    retries = retry_seen[0];
    while (cycle < stall_end)
      @(negedge clk);
    check(retry_seen[0] > retries, $sformatf("link 0 refused R0 %0d times while fabric_out held P1 after its release",
                                             retry_seen[0] - retries));
    check(window[1].size() == 0, "P0 accepted on link 1");

    // first expiry, with C1 old and R0 stopped in mid-packet
    wait_cycles(200);
    check(hold_since >= 0, "the partner stopped R0 in mid-packet after its admission");
    check(hold_since >= 0 && hold_since < first_expiry,
          $sformatf("R0 stopped ahead of the first expiry near cycle %0d", first_expiry));
    while (cycle < first_expiry + GAP_REFUSING / 2)
      @(negedge clk);
    $display("C1 accepted at cycle %0d, P1 out at %0d, fabric_out stalled to %0d, R0 stopped since %0d, first expiry near %0d, %0d retries on link 0",
             c1.last_eop, p1.out_cycle, stall_end, hold_since, first_expiry, retry_seen[0]);
    check(tx_in_packet[0] && tx_packet[0] == r0.id && tx_position[0] == HOLD_WORD && hold_since >= 0,
          "R0 still stopped in mid-packet on link 0");
    expect_reg(REG_GAP_RELEASES, 0, "nothing forced while the refusing link 0 had no head, C1 old");
    check(c1.out_cycle < 0, "old C1 not forced while its predecessor waited behind the refused packet");
    hold_packet = -1;

    // R0, C0 and C1 in order, then F2 by the gap timer
    all_ids.push_back(p0.id);
    all_ids.push_back(p1.id);
    all_ids.push_back(r0.id);
    all_ids.push_back(c0.id);
    all_ids.push_back(c1.id);
    wait_out(all_ids, 1000);
    $display("R0 out at cycle %0d, C0 at %0d, C1 at %0d", r0.out_cycle, c0.out_cycle, c1.out_cycle);
    check(c0.out_cycle >= 0, "C0, queued behind the refused packet, left fabric_out");
    check(c0.out_cycle >= 0 && c1.out_cycle > c0.out_cycle, "C0 and C1 left fabric_out in order");
    // Link 0 can refuse C0 while R0 ends, and it is then a refusing link without a head at the
    // next expiry, so F2 may wait one more window.
    foreach (filling_ids[i]) all_ids.push_back(filling_ids[i]);
    foreach (steady_flow_ids[i]) all_ids.push_back(steady_flow_ids[i]);
    wait_out(all_ids, 2 * GAP_REFUSING + 2000);
    expect_out(all_ids, "packets accepted by the design");
    expect_reg(REG_LATE_DROPS, 0, "no late drop");
    expect_reg(REG_GAP_RELEASES, 1, "GAP_RELEASES counts F2 alone");
  endtask

  // REFUSED TAGS OF LOST PACKETS
  // Flows X and Y start at sequence 0. Link 3 takes flow F from F1 on until the shared pool is
  // short of a maximum packet, so that links 0 and 1 each take one maximum packet on their
  // reserve and refuse the next. F0 comes on link 2 once the case is over.
  localparam int FLOW_X    = 18;
  localparam int FLOW_Y    = 19;
  localparam int FLOW_FILL = 20;

  int          pool_ids[$];
  longint      window_start = -1;      // release of the last steady packet

  task automatic fill_pool();
    bench_packet packet;
    longint      deadline;
    for (int s = 1; s <= FILL_PACKETS; s++) begin
      packet = far_packet(FLOW_FILL, s, 276);
      queue_far(3, packet);
      pool_ids.push_back(packet.id);
    end
    last_steady_cycle = cycle;
    deadline = cycle + 8000;
    while ((window[3].size() > 0 || tx_in_packet[3]) && cycle < deadline) begin
      steady_step(2);
      @(negedge clk);
    end
    check(window[3].size() == 0 && retry_seen[3] == 0,
          $sformatf("link 3 took F1 to F%0d, 276 bytes each, without packet-retry", FILL_PACKETS));
  endtask

  // fabric_out holds the first packet, so its blocks are kept while the second is refused. The
  // partner gives the second up only at a packet-retry after the first is on fabric_out, because
  // an earlier one can come from the line assembler and would leave no refused tag.
  task automatic refuse_and_lose(input bench_packet held, input bench_packet refused, input string what);
    longint deadline;
    int     retries;
    stall_packet = held.id;
    stall_cycles = STALL_CYCLES;
    queue_far(1, held);
    queue_far(1, refused);
    deadline = cycle + 2000;
    while (stall_start < 0 && cycle < deadline) begin
      steady_step(2);
      @(negedge clk);
    end
    retries = retry_seen[1];
    while (retry_seen[1] < retries + 2 && cycle < deadline) begin
      steady_step(2);
      @(negedge clk);
    end
    drop_packet = refused.id;
    while ((held.out_cycle < 0 || drop_packet >= 0 || tx_in_packet[1]) && cycle < deadline) begin
      steady_step(2);
      @(negedge clk);
    end
    check(retry_seen[1] > 0 && drop_packet < 0 && window[1].size() == 0 && held.out_cycle >= 0,
          $sformatf("%s: link 1 refused %s for room at cycle %0d, its partner gave it up, and %s left fabric_out",
                    what, packet_text(refused.id), dropped_at, packet_text(held.id)));
  endtask

  task automatic refuse_behind(input bench_packet head, input bench_packet refused, input bench_packet behind,
                               input string what);
    longint deadline;
    queue_far(0, head);
    queue_far(0, refused);
    queue_far(0, behind);
    deadline = cycle + 2000;
    while (!(retry_seen[0] > 0 && window[0].size() == 2) && cycle < deadline) begin
      steady_step(2);
      @(negedge clk);
    end
    check(retry_seen[0] > 0 && window[0].size() == 2 && window[0][0] == refused.id,
          $sformatf("%s: link 0 took %s and refuses %s for room, with %s behind it at the partner", what,
                    packet_text(head.id), packet_text(refused.id), packet_text(behind.id)));
  endtask

  // One more steady packet after the set-up, whose release starts the gap window.
  task automatic last_steady();
    int ids[$];
    last_steady_cycle = cycle - STEADY_GAP;
    steady_step(2);
    ids.push_back(steady_flow_ids[$]);
    wait_out(ids, 500);
    window_start = far[ids[0]].out_cycle;
  endtask

  task automatic drain_fill(input int ids[$], input string what);
    bench_packet f0;
    f0 = far_packet(FLOW_FILL, 0, 64);
    queue_far(2, f0);
    ids.push_back(f0.id);
    foreach (pool_ids[i]) ids.push_back(pool_ids[i]);
    foreach (steady_flow_ids[i]) ids.push_back(steady_flow_ids[i]);
    wait_out(ids, 3000);
    expect_out(ids, what);
    expect_answer_counts(0, what);
    expect_answer_counts(1, what);
    expect_reg(REG_LATE_DROPS, 0, $sformatf("%s: no late drop", what));
  endtask

  // CASE stale_tag
  // Link 1 takes Y0 and refuses X0, which is then lost. Link 0 holds X1 and refuses X2 with Y1
  // behind it, and Y2 arrives on link 1. Link 1 took Y2 after its refusal of X0, so it no longer
  // keeps X0's tag. X1 is then a candidate and link 0's own head, and it must be forced ahead of
  // Y2, whose predecessor waits behind X2. F1 has waited since the fill, so the timer expires
  // before X1 is old, and X1 goes first once it is, one to one and a half windows after its
  // arrival.
  task automatic case_stale_tag();
    int          ids[$];
    bench_packet x0, x1, x2, y0, y1, y2;
    int          retries;
    longint      deadline;

    bring_up(4'b1111, ACK_REFUSING, GAP_REFUSING);
    fill_pool();

    // Y0 on link 1, X0 refused and lost
    y0 = far_packet(FLOW_Y, 0, 276);
    x0 = far_packet(FLOW_X, 0, 276);
    refuse_and_lose(y0, x0, "stale_tag");

    // X1 on link 0, X2 refused with Y1 behind it
    x1 = far_packet(FLOW_X, 1, 276);
    x2 = far_packet(FLOW_X, 2, 276);
    y1 = far_packet(FLOW_Y, 1, 64);
    refuse_behind(x1, x2, y1, "stale_tag");

    // Y2 on link 1's reserve
    retries = retry_seen[1];
    y2 = far_packet(FLOW_Y, 2, 64);
    queue_far(1, y2);
    deadline = cycle + 500;
    while ((window[1].size() > 0 || tx_in_packet[1]) && cycle < deadline) begin
      steady_step(2);
      @(negedge clk);
    end
    check(window[1].size() == 0 && retry_seen[1] == retries, "stale_tag: link 1 took Y2 without packet-retry");
    expect_reg(REG_GAP_RELEASES, 0, "stale_tag: nothing forced during the set-up");
    $display("X0 given up at cycle %0d, X2 refused on link 0 since cycle %0d, X1 accepted at cycle %0d",
             dropped_at, first_retry_cycle[0], x1.last_eop);

    // one force, then X2, Y1 and Y2 in order
    ids.push_back(x1.id);
    ids.push_back(x2.id);
    ids.push_back(y1.id);
    ids.push_back(y2.id);
    wait_out(ids, GAP_REFUSING + 3000);
    $display("X1 out at cycle %0d, X2 at %0d, Y1 at %0d, Y2 at %0d, %0d retries on link 0", x1.out_cycle,
             x2.out_cycle, y1.out_cycle, y2.out_cycle, retry_seen[0]);
    check(x1.out_cycle >= 0 && (y2.out_cycle < 0 || x1.out_cycle < y2.out_cycle),
          "stale_tag: X1, the head of the refusing link 0, forced ahead of Y2");
    check(x1.out_cycle >= x1.last_eop + GAP_REFUSING && x1.out_cycle <= x1.last_eop + GAP_REFUSING * 3 / 2 + 200,
          $sformatf("stale_tag: X1 forced one to one and a half windows after its arrival (out %0d cycles after it)",
                    x1.out_cycle - x1.last_eop));
    check(x2.out_cycle > x1.out_cycle && x1.out_cycle >= 0, "stale_tag: X2, refused for room, left fabric_out after X1");
    check(y1.out_cycle >= 0, "stale_tag: Y1, queued behind X2 at the partner, left fabric_out");
    check(y1.out_cycle >= 0 && y2.out_cycle > y1.out_cycle, "stale_tag: Y1 and Y2 left fabric_out in order");
    check(x0.out_cycle < 0, "stale_tag: X0, given up by the partner, never left fabric_out");

    // F0 lets the pool drain
    ids.push_back(y0.id);
    drain_fill(ids, "stale_tag");
    expect_reg(REG_GAP_RELEASES, 1, "stale_tag: GAP_RELEASES counts X1 alone");
  endtask

  // CASE unled_refusal
  // Link 1 takes X0 and refuses X1, which is then lost. Link 0 holds X2 and refuses X3 with Y0
  // behind it, and Y1 waits on link 2. Link 1 keeps X1's tag, so X2 is no candidate and no
  // candidate leads the refusing link 0. Nothing may be forced until that tag has aged out, at
  // most two windows on, and then X2 goes first.
  task automatic case_unled_refusal();
    int          ids[$];
    bench_packet x0, x1, x2, x3, y0, y1;

    bring_up(4'b1111, ACK_REFUSING, GAP_REFUSING);
    fill_pool();

    // X0 on link 1, X1 refused and lost
    x0 = far_packet(FLOW_X, 0, 276);
    x1 = far_packet(FLOW_X, 1, 276);
    refuse_and_lose(x0, x1, "unled_refusal");

    // X2 on link 0, X3 refused with Y0 behind it
    x2 = far_packet(FLOW_X, 2, 276);
    x3 = far_packet(FLOW_X, 3, 276);
    y0 = far_packet(FLOW_Y, 0, 64);
    refuse_behind(x2, x3, y0, "unled_refusal");
    last_steady();

    // Y1 on link 2
    y1 = far_packet(FLOW_Y, 1, 64);
    queue_far(2, y1);
    wait_windows_link(2, 500);
    expect_reg(REG_GAP_RELEASES, 0, "unled_refusal: nothing forced during the set-up");
    $display("X1 given up at cycle %0d, X3 refused on link 0 since cycle %0d, gap window from cycle %0d",
             dropped_at, first_retry_cycle[0], window_start);

    // the first window ends without a force
    while (cycle < window_start + GAP_REFUSING + GAP_REFUSING / 2)
      @(negedge clk);
    expect_reg(REG_GAP_RELEASES, 0, "unled_refusal: nothing forced in the first window, no candidate led link 0");

    // X2 once the tag has aged out, then X3, Y0 and Y1 in order
    ids.push_back(x2.id);
    ids.push_back(x3.id);
    ids.push_back(y0.id);
    ids.push_back(y1.id);
    wait_out(ids, 2 * GAP_REFUSING + 3000);
    $display("X2 out at cycle %0d (%0d cycles into the gap window), X3 at %0d, Y0 at %0d, Y1 at %0d", x2.out_cycle,
             x2.out_cycle - window_start, x3.out_cycle, y0.out_cycle, y1.out_cycle);
    check(x2.out_cycle >= 0 && (y1.out_cycle < 0 || x2.out_cycle < y1.out_cycle),
          "unled_refusal: X2, the head of the refusing link 0, forced ahead of Y1");
    check(x2.out_cycle >= 0 && x2.out_cycle <= window_start + 3 * GAP_REFUSING + 200,
          "unled_refusal: X2 forced within three windows, the tag of the lost X1 held for at most two more");
    check(x3.out_cycle > x2.out_cycle && x2.out_cycle >= 0, "unled_refusal: X3, refused for room, left fabric_out after X2");
    check(y0.out_cycle >= 0, "unled_refusal: Y0, queued behind X3 at the partner, left fabric_out");
    check(y0.out_cycle >= 0 && y1.out_cycle > y0.out_cycle, "unled_refusal: Y0 and Y1 left fabric_out in order");
    check(x1.out_cycle < 0, "unled_refusal: X1, given up by the partner, never left fabric_out");

    // F0 lets the pool drain
    ids.push_back(x0.id);
    drain_fill(ids, "unled_refusal");
    expect_reg(REG_GAP_RELEASES, 1, "unled_refusal: GAP_RELEASES counts X2 alone");
  endtask

  // CASE late_head_window
  // A0 was lost and A1 waits on link 0 from the start of the gap window. Shortly before the window
  // ends, link 1 carries two maximum packets of flows whose sequence 0 was lost and then H0, and
  // link 2 carries H1. H1 is a head for some 90 cycles before the expiry, and H0 arrives some 50
  // cycles after it. H0 has been missing far less than a window, so H1 must wait for it.
  localparam int FLOW_LATE_A  = 21;
  localparam int FLOW_LATE_H  = 22;
  localparam int FLOW_LATE_W  = 23;
  localparam int GAP_LATE     = 4000;
  localparam int LATE_LEAD    = 100;

  task automatic case_late_head_window();
    int          ids[$];
    bench_packet a1, w1, v1, h0, h1;
    logic [31:0] late_drops;
    longint      expiry;

    rx_every_cycle = 1;
    bring_up(4'b0111, ACK_REFUSING, GAP_LATE);
    reg_read(REG_LATE_DROPS, late_drops);

    // A1 starts the window
    a1 = far_packet(FLOW_LATE_A, 1, 64);
    queue_far(0, a1);
    wait_windows_link(0, 500);
    expiry = a1.last_eop + GAP_LATE;
    while (cycle < expiry - LATE_LEAD)
      @(negedge clk);

    // two waiting flows and H0 on link 1, H1 on link 2
    w1 = far_packet(FLOW_LATE_W, 1, 276);
    v1 = far_packet(FLOW_LATE_W + 1, 1, 276);
    h0 = far_packet(FLOW_LATE_H, 0, 8);
    h1 = far_packet(FLOW_LATE_H, 1, 40);
    queue_far(1, w1);
    queue_far(1, v1);
    queue_far(1, h0);
    queue_far(2, h1);
    wait_windows(600, "late_head_window");
    $display("A1 ended at cycle %0d, window ends near %0d; H1 ended at %0d (%0d cycles before), H0 at %0d (%0d cycles after)",
             a1.last_eop, expiry, h1.last_eop, expiry - h1.last_eop, h0.last_eop, h0.last_eop - expiry);
    check(h1.last_eop < expiry - 50 && h0.last_eop > expiry + 20,
          "late_head_window: H1 arrived before the window ended and H0 after it");

    // every packet out, H0 ahead of H1
    ids.push_back(a1.id);
    ids.push_back(w1.id);
    ids.push_back(v1.id);
    ids.push_back(h0.id);
    ids.push_back(h1.id);
    wait_out(ids, 3 * GAP_LATE);
    $display("A1 out at cycle %0d, H1 at %0d, H0 at %0d", a1.out_cycle, h1.out_cycle, h0.out_cycle);
    check(h0.out_cycle >= 0, "late_head_window: H0, on its way when the window ended, left fabric_out");
    check(h0.out_cycle >= 0 && h1.out_cycle > h0.out_cycle, "late_head_window: H0 and H1 left fabric_out in order");
    expect_out(ids, "late_head_window: packets accepted by the design");
    expect_reg(REG_LATE_DROPS, late_drops, "late_head_window: LATE_DROPS unchanged");
  endtask

  // CASE refused_behind_two
  // B has released sequences 0 to 4 and G 0 to 2. C0, C1 and sequence 0 of both filler flows were
  // lost. Link 2 holds G4 with B5 behind it. Link 1 holds C2 and maximum packets of one filler flow
  // and refuses the next for room, with G3 behind the refused packet at the partner. Link 0 holds
  // B6 and packets of the other filler flow and refuses one too. C2 leads link 1 and G4 leads link
  // 0 through B5, and no candidate leads both. G3 is on its way behind a refused packet, so G4
  // must not be forced ahead of it.
  localparam int FLOW_TWO_B     = 25;
  localparam int FLOW_TWO_C     = 26;
  localparam int FLOW_TWO_G     = 27;
  localparam int FLOW_TWO_FILL1 = 2;
  localparam int FLOW_TWO_FILL0 = 3;
  localparam int GAP_TWO        = 6000;

  task automatic fill_until_refused(input int link, input int flow, output int ids[$]);
    bench_packet packet;
    longint      deadline;
    int          next_sequence;
    next_sequence = 1;
    deadline = cycle + 8000;
    while (retry_seen[link] == 0 && cycle < deadline) begin
      if (window[link].size() == 0) begin
        packet = far_packet(flow, next_sequence++, 276);
        queue_far(link, packet);
        ids.push_back(packet.id);
      end
      steady_step(3);
      @(negedge clk);
    end
  endtask

  task automatic case_refused_behind_two();
    int          before_ids[$];
    int          fill1_ids[$];
    int          fill0_ids[$];
    int          all_ids[$];
    int          last_ids[$];
    bench_packet b5, b6, c2, g2, g3, g4, refused1, refused0, packet;
    longint      window_from;

    bring_up(4'b1111, ACK_REFUSING, GAP_TWO);

    // B0 to B4 and G0 to G2 released
    for (int s = 0; s < 5; s++) begin
      packet = far_packet(FLOW_TWO_B, s, 8);
      queue_far(3, packet);
      before_ids.push_back(packet.id);
    end
    for (int s = 0; s < 3; s++) begin
      packet = far_packet(FLOW_TWO_G, s, 8);
      queue_far(3, packet);
      before_ids.push_back(packet.id);
    end
    g2 = far[before_ids[$]];
    wait_windows(2000, "refused_behind_two, earlier sequences");
    wait_out(before_ids, 500);
    expect_out(before_ids, "refused_behind_two: B0 to B4 and G0 to G2");

    // G4 and B5 wait on link 2
    g4 = far_packet(FLOW_TWO_G, 4, 64);
    b5 = far_packet(FLOW_TWO_B, 5, 64);
    queue_far(2, g4);
    queue_far(2, b5);
    last_steady_cycle = cycle;
    wait_windows_link(2, 500);

    // link 1: C2, then filler packets until one is refused, with G3 behind it
    c2 = far_packet(FLOW_TWO_C, 2, 64);
    queue_far(1, c2);
    fill_until_refused(1, FLOW_TWO_FILL1, fill1_ids);
    check(retry_seen[1] > 0, $sformatf("refused_behind_two: link 1 refused for room after %0d packets of 276 bytes",
                                       fill1_ids.size() - 1));
    if (retry_seen[1] == 0)
      return;
    refused1 = far[fill1_ids[$]];
    g3 = far_packet(FLOW_TWO_G, 3, 64);
    queue_far(1, g3);
    check(window[1].size() == 2 && window[1][0] == refused1.id,
          $sformatf("refused_behind_two: link 1 refuses %s with G3 behind it", packet_text(refused1.id)));

    // link 0: B6, then filler packets until one is refused
    b6 = far_packet(FLOW_TWO_B, 6, 64);
    queue_far(0, b6);
    fill_until_refused(0, FLOW_TWO_FILL0, fill0_ids);
    check(retry_seen[0] > 0, $sformatf("refused_behind_two: link 0 refused for room after %0d packets of 276 bytes",
                                       fill0_ids.size() - 1));
    if (retry_seen[0] == 0)
      return;
    refused0 = far[fill0_ids[$]];

    // one more steady packet, whose release starts the gap window
    last_steady_cycle = cycle - STEADY_GAP;
    steady_step(3);
    last_ids.push_back(steady_flow_ids[$]);
    wait_out(last_ids, 500);
    window_from = far[last_ids[0]].out_cycle;
    expect_reg(REG_GAP_RELEASES, 0, "refused_behind_two: nothing forced during the set-up");
    $display("link 1 refuses %s since cycle %0d, link 0 refuses %s since cycle %0d, gap window from cycle %0d",
             packet_text(refused1.id), first_retry_cycle[1], packet_text(refused0.id), first_retry_cycle[0],
             window_from);

    // everything out, G3 between G2 and G4
    all_ids.push_back(g3.id);
    all_ids.push_back(g4.id);
    all_ids.push_back(b5.id);
    all_ids.push_back(b6.id);
    all_ids.push_back(c2.id);
    foreach (fill1_ids[i]) all_ids.push_back(fill1_ids[i]);
    foreach (fill0_ids[i]) all_ids.push_back(fill0_ids[i]);
    foreach (steady_flow_ids[i]) all_ids.push_back(steady_flow_ids[i]);
    wait_out(all_ids, 5 * GAP_TWO);
    $display("G2 out at cycle %0d, G3 at %0d, G4 at %0d, C2 at %0d, B5 at %0d, B6 at %0d, %0d and %0d retries on links 1 and 0",
             g2.out_cycle, g3.out_cycle, g4.out_cycle, c2.out_cycle, b5.out_cycle, b6.out_cycle, retry_seen[1],
             retry_seen[0]);
    check(g3.out_cycle >= 0, "refused_behind_two: G3, queued behind the refused packet on link 1, left fabric_out");
    check(g3.out_cycle > g2.out_cycle && g4.out_cycle > g3.out_cycle,
          "refused_behind_two: G3 left fabric_out after G2 and before G4");
    expect_out(all_ids, "refused_behind_two: packets accepted by the design");
    expect_reg(REG_LATE_DROPS, 0, "refused_behind_two: no late drop");
  endtask

  // CASE gap_other_flows
  // A0 was lost, and A1 and A2 wait on link 0. Every third of a window an 8-byte packet of flow
  // B, next in its flow, arrives on links 1 to 3 in turn and leaves at once. These releases must
  // not hold A1 back: it is forced within one and a half windows of its arrival, A2 follows it,
  // and every packet of B leaves in order.
  localparam int GAP_OTHERS      = 3526;
  localparam int OTHERS_SPACING  = 1175;
  localparam int OTHERS_PACKETS  = 25;
  localparam int OTHERS_MARGIN   = 100;
  localparam int FLOW_OTHERS_A   = 24;
  localparam int FLOW_OTHERS_B   = 25;

  task automatic case_gap_other_flows();
    int          ids[$];
    int          b_ids[$];
    bench_packet a1, a2, packet;
    longint      arrival, limit, next_at;
    int          before_a1;
    int          slow;

    bring_up(4'b1111, 400, GAP_OTHERS);

    // A1 and A2 on link 0
    a1 = far_packet(FLOW_OTHERS_A, 1, 64);
    a2 = far_packet(FLOW_OTHERS_A, 2, 64);
    queue_far(0, a1);
    queue_far(0, a2);
    ids.push_back(a1.id);
    ids.push_back(a2.id);
    wait_windows_link(0, 500);
    arrival = a1.last_eop;
    limit = arrival + GAP_OTHERS + (GAP_OTHERS + 1) / 2 + OTHERS_MARGIN;

    // flow B every third of a window
    next_at = arrival;
    for (int k = 0; k < OTHERS_PACKETS; k++) begin
      next_at += OTHERS_SPACING;
      while (cycle < next_at)
        @(negedge clk);
      packet = far_packet(FLOW_OTHERS_B, k, 8);
      queue_far(1 + k % 3, packet);
      ids.push_back(packet.id);
      b_ids.push_back(packet.id);
    end
    wait_windows(500, "gap_other_flows");
    wait_out(ids, 2 * GAP_OTHERS + 2000);

    before_a1 = 0;
    slow = 0;
    foreach (b_ids[i]) begin
      if (far[b_ids[i]].out_cycle >= 0 && (a1.out_cycle < 0 || far[b_ids[i]].out_cycle < a1.out_cycle))
        before_a1++;
      if (far[b_ids[i]].out_cycle < 0 || far[b_ids[i]].out_cycle - far[b_ids[i]].last_eop > OTHERS_MARGIN)
        slow++;
    end
    $display("A1 ended at cycle %0d and left at %0d (%0d cycles later, limit %0d), A2 left at %0d, %0d packets of B released before A1",
             arrival, a1.out_cycle, a1.out_cycle < 0 ? -1 : a1.out_cycle - arrival, limit - arrival, a2.out_cycle,
             before_a1);
    check(a1.out_cycle >= 0 && a1.out_cycle <= limit,
          $sformatf("gap_other_flows: A1 forced within one and a half windows of its end-of-packet (by cycle %0d), with %0d packets of B released meanwhile",
                    limit, before_a1));
    check(a1.out_cycle < 0 || a1.out_cycle - arrival >= GAP_OTHERS,
          "gap_other_flows: A1 waited at least one window");
    check(a1.out_cycle >= 0 && a2.out_cycle > a1.out_cycle && a2.out_cycle - a1.out_cycle <= OTHERS_MARGIN,
          "gap_other_flows: A2 followed A1 on fabric_out");
    check(slow == 0, $sformatf("gap_other_flows: every packet of B left within %0d cycles of its end-of-packet (%0d did not)",
                               OTHERS_MARGIN, slow));
    expect_out(ids, "gap_other_flows: packets accepted by the design");
    expect_reg(REG_GAP_RELEASES, 1, "gap_other_flows: GAP_RELEASES counts A1 alone");
    expect_reg(REG_LATE_DROPS, 0, "gap_other_flows: no late drop");
    for (int l = 0; l < 4; l++)
      expect_answer_counts(l, "gap_other_flows");
  endtask

  // CASE refused_predecessor
  // A0 to A2 were lost. Link 0 holds A3 with B5 behind it. Link 2 holds B6, sequence 0 of flows
  // 4 to 7 and then C2, sixth in its queue and so outside the descriptors held in flops. Link 1
  // holds C3 and 52 packets of flows 8 to 27, 53 descriptors in all, and refuses the next packet
  // for room. C3 leads the refusing link 1, but C2 has sat in the buffer since before C3 arrived
  // and is not missing. A3 must be forced first, and C2 must leave ahead of C3 rather than be
  // dropped as late.
  localparam int GAP_ORDER          = 2019;
  localparam int FLOW_ORDER_A       = 1;
  localparam int FLOW_ORDER_B       = 2;
  localparam int FLOW_ORDER_C       = 3;
  localparam int FLOW_ORDER_SINGLE  = 4;         // flows 4 to 7
  localparam int FLOW_ORDER_FILL    = 8;         // flows 8 to 27
  localparam int ORDER_FILL_FLOWS   = 20;
  localparam int ORDER_FILL_PACKETS = 52;
  // The refused packet takes the last tracked flow, because a flow at or above FLOWS leaves only
  // by the gap timer and would add a force.
  localparam int FLOW_ORDER_REFUSED = FLOWS - 1;
  localparam int ORDER_DRAIN        = 20000;

  task automatic case_refused_predecessor();
    int          before_ids[$];
    int          link2_ids[$];
    int          link1_ids[$];
    int          waiting_ids[$];
    bench_packet a3, b5, b6, c2, c3, refused, packet, first;
    logic [31:0] gap_releases, late_drops;
    longint      deadline, full_at, start;
    int          retries;

    bring_up(4'b1111, ACK_REFUSING, GAP_ORDER);

    // B0 to B4, C0 and C1 released from link 3
    for (int s = 0; s < 5; s++) begin
      packet = far_packet(FLOW_ORDER_B, s, 8);
      queue_far(3, packet);
      before_ids.push_back(packet.id);
    end
    for (int s = 0; s < 2; s++) begin
      packet = far_packet(FLOW_ORDER_C, s, 8);
      queue_far(3, packet);
      before_ids.push_back(packet.id);
    end
    wait_windows(1000, "refused_predecessor, earlier sequences");
    wait_out(before_ids, 500);
    expect_out(before_ids, "refused_predecessor: B0 to B4, C0 and C1");

    // A3 and B5 on link 0
    a3 = far_packet(FLOW_ORDER_A, 3, 8);
    b5 = far_packet(FLOW_ORDER_B, 5, 8);
    queue_far(0, a3);
    queue_far(0, b5);
    wait_windows_link(0, 500);
    start = a3.last_eop;

    // B6, flows 4 to 7 and C2 on link 2
    b6 = far_packet(FLOW_ORDER_B, 6, 8);
    queue_far(2, b6);
    link2_ids.push_back(b6.id);
    for (int f = 0; f < 4; f++) begin
      packet = far_packet(FLOW_ORDER_SINGLE + f, 0, 8);
      queue_far(2, packet);
      link2_ids.push_back(packet.id);
    end
    c2 = far_packet(FLOW_ORDER_C, 2, 8);
    queue_far(2, c2);
    link2_ids.push_back(c2.id);
    wait_windows_link(2, 500);

    // C3 and 52 packets on link 1, then one packet refused for the descriptor limit
    c3 = far_packet(FLOW_ORDER_C, 3, 8);
    queue_far(1, c3);
    for (int i = 0; i < ORDER_FILL_PACKETS; i++) begin
      packet = far_packet(FLOW_ORDER_FILL + i % ORDER_FILL_FLOWS, i / ORDER_FILL_FLOWS, 8);
      queue_far(1, packet);
      link1_ids.push_back(packet.id);
    end
    refused = far_packet(FLOW_ORDER_REFUSED, 0, 8);
    queue_far(1, refused);
    deadline = cycle + 2000;
    while (window[1].size() > 1 && cycle < deadline)
      @(negedge clk);
    full_at = cycle;
    retries = retry_seen[1];
    while (retry_seen[1] < retries + 2 && cycle < deadline)
      @(negedge clk);
    check(window[1].size() == 1 && window[1][0] == refused.id && retry_seen[1] >= retries + 2,
          $sformatf("refused_predecessor: link 1 took C3 and %0d more packets and refuses %s for room",
                    ORDER_FILL_PACKETS, packet_text(refused.id)));
    check(window[0].size() == 0 && window[2].size() == 0 && window[3].size() == 0,
          "refused_predecessor: every other packet accepted");
    expect_reg(REG_GAP_RELEASES, 0, "refused_predecessor: nothing forced during the set-up");
    $display("A3 ended at cycle %0d; from there B5 +%0d, B6 +%0d, C2 +%0d, C3 +%0d, link 1 full by +%0d, %0d retries on link 1 by +%0d",
             start, b5.last_eop - start, b6.last_eop - start, c2.last_eop - start, c3.last_eop - start,
             full_at - start, retry_seen[1], cycle - start);

    // every accepted packet out, or the drain limit
    waiting_ids.push_back(a3.id);
    waiting_ids.push_back(b5.id);
    foreach (link2_ids[i]) waiting_ids.push_back(link2_ids[i]);
    waiting_ids.push_back(c3.id);
    foreach (link1_ids[i]) waiting_ids.push_back(link1_ids[i]);
    waiting_ids.push_back(refused.id);
    wait_out(waiting_ids, ORDER_DRAIN);
    reg_read(REG_GAP_RELEASES, gap_releases);
    reg_read(REG_LATE_DROPS, late_drops);

    first = null;
    foreach (waiting_ids[i])
      if (far[waiting_ids[i]].out_cycle >= 0 && (first == null || far[waiting_ids[i]].out_cycle < first.out_cycle))
        first = far[waiting_ids[i]];
    $display("first out %s at cycle %0d; A3 out at %0d, C2 at %0d, C3 at %0d, %s at %0d; GAP_RELEASES %0d, LATE_DROPS %0d, %0d retries on link 1",
             first == null ? "none" : packet_text(first.id), first == null ? -1 : first.out_cycle, a3.out_cycle,
             c2.out_cycle, c3.out_cycle, packet_text(refused.id), refused.out_cycle, gap_releases, late_drops,
             retry_seen[1]);

    check(c2.out_cycle >= 0,
          $sformatf("refused_predecessor: C2, in the buffer since before C3 arrived, left fabric_out (LATE_DROPS %0d)",
                    late_drops));
    check(c2.out_cycle >= 0 && c3.out_cycle > c2.out_cycle, "refused_predecessor: C2 left fabric_out ahead of C3");
    check(first == a3, $sformatf("refused_predecessor: A3 forced first of the waiting packets (first out: %s)",
                                 first == null ? "none" : packet_text(first.id)));
    check(a3.out_cycle >= 0 && a3.out_cycle - a3.last_eop >= GAP_ORDER,
          "refused_predecessor: A3 waited at least one window");
    expect_out(waiting_ids, "refused_predecessor: packets accepted by the design");
    check(late_drops == 0, $sformatf("refused_predecessor: LATE_DROPS reads %0d, expected 0", late_drops));
    check(gap_releases == 1, $sformatf("refused_predecessor: GAP_RELEASES reads %0d, expected 1 for A3 alone",
                                       gap_releases));
  endtask

  // CASE unsafe_successor_window
  // A0 has left, and A2 and A3 were lost. fabric_out stalls while link 1 takes nine packets of a
  // filler flow and then A1, link 3 nine of another filler flow and then A4, and link 0 A5 to A9,
  // so A9 waits in the descriptor table. Once fabric_out runs again, A1 leaves and A4 heads link
  // 3 with A9 in the table, and the bound of flow A, raised only to A2, does not show A4 safe. A4
  // is the only candidate, so it must be forced within one and a half windows of the restart of
  // fabric_out, which held the timer while A4 waited. The busy form queues 30 more packets of
  // other flows behind these on each link and takes a window near the low end of the timeout's
  // range. Those on links 1 and 2 leave while A4 waits, and their refills read the table in most
  // cycles. +gap sets another window.
  localparam int GAP_UNSAFE        = 359;
  localparam int GAP_UNSAFE_BUSY   = 320;
  localparam int ACK_UNSAFE        = 40;
  localparam int FLOW_UNSAFE_A     = 1;
  localparam int FLOW_UNSAFE_FILL  = 10;         // flows 10 and 11
  localparam int FLOW_UNSAFE_BUSY  = 12;         // flows 12 to 15
  localparam int UNSAFE_BUSY_DEPTH = 30;
  localparam int UNSAFE_PIPELINE   = 12;

  task automatic case_unsafe_successor_window(input bit busy);
    int          ids[$];
    int          a_ids[$];
    bench_packet a0, a1, a4, packet;
    longint      restart, limit;
    int          gap;

    gap = busy ? GAP_UNSAFE_BUSY : GAP_UNSAFE;
    void'($value$plusargs("gap=%d", gap));
    bring_up(4'b1111, ACK_UNSAFE, gap);

    // A0 released
    a0 = far_packet(FLOW_UNSAFE_A, 0, 8);
    queue_far(2, a0);
    ids.push_back(a0.id);
    wait_windows(500, {case_name, ", A0"});
    wait_out(ids, 500);
    expect_out(ids, {case_name, ": A0"});

    // fillers, A1, A4 and A5 to A9 while fabric_out stalls
    out_held = 1;
    wait_cycles(20);
    for (int s = 0; s < 9; s++) begin
      packet = far_packet(FLOW_UNSAFE_FILL, s, 8);
      queue_far(1, packet);
      ids.push_back(packet.id);
      packet = far_packet(FLOW_UNSAFE_FILL + 1, s, 8);
      queue_far(3, packet);
      ids.push_back(packet.id);
    end
    a1 = far_packet(FLOW_UNSAFE_A, 1, 8);
    queue_far(1, a1);
    a4 = far_packet(FLOW_UNSAFE_A, 4, 8);
    queue_far(3, a4);
    ids.push_back(a1.id);
    ids.push_back(a4.id);
    a_ids.push_back(a4.id);
    for (int s = 5; s < 10; s++) begin
      packet = far_packet(FLOW_UNSAFE_A, s, 8);
      queue_far(0, packet);
      ids.push_back(packet.id);
      a_ids.push_back(packet.id);
    end
    if (busy)
      for (int s = 0; s < UNSAFE_BUSY_DEPTH; s++)
        for (int l = 0; l < 4; l++) begin
          packet = far_packet(FLOW_UNSAFE_BUSY + l, s, 8);
          queue_far(l, packet);
          ids.push_back(packet.id);
        end
    wait_windows(busy ? 4000 : 1000, {case_name, ", set-up"});
    wait_cycles(30);
    expect_reg(REG_GAP_RELEASES, 0, {case_name, ": nothing forced during the set-up"});

    // fabric_out runs again
    out_held = 0;
    restart = cycle;
    limit = restart + gap + (gap + 1) / 2 + UNSAFE_PIPELINE;
    wait_out(ids, 4 * gap);
    $display("window %0d cycles; fabric_out restarted at cycle %0d; A1 out at +%0d, A4 at +%0d (limit +%0d), A5 at +%0d, A9 at +%0d",
             gap, restart, a1.out_cycle - restart, a4.out_cycle - restart, limit - restart,
             far[a_ids[1]].out_cycle - restart, far[a_ids[$]].out_cycle - restart);
    check(a4.out_cycle >= 0 && a4.out_cycle <= limit,
          $sformatf("%s: A4 forced within one and a half windows of the restart (by +%0d)", case_name,
                    limit - restart));
    check(a4.out_cycle > a1.out_cycle && a4.out_cycle - restart >= gap,
          {case_name, ": A4 left after A1 and after a whole window"});
    for (int i = 1; i < a_ids.size(); i++)
      check(far[a_ids[i]].out_cycle > far[a_ids[i-1]].out_cycle,
            $sformatf("%s: %s left after %s", case_name, packet_text(a_ids[i]), packet_text(a_ids[i-1])));
    expect_out(ids, {case_name, ": packets accepted by the design"});
    expect_reg(REG_GAP_RELEASES, 1, {case_name, ": GAP_RELEASES counts A4 alone"});
    expect_reg(REG_LATE_DROPS, 0, {case_name, ": no late drop"});
    for (int l = 0; l < 4; l++)
      expect_answer_counts(l, case_name);
  endtask

  // CASE append_at_part_open
  // A0 to A4 and Y0 have left, and A5, Y2 and Y3 are missing. Link 0 holds A6 to A40 and then
  // Y8, so A6 waits with 31 descriptors of link 0 in the table. While fabric_out stalls, link 3
  // takes nine packets of a filler flow and then Y1, which passes through the table, so the bound
  // of flow Y falls to Y1 and rises only to Y2 when Y1 leaves. Y4 to Y7 then fill link 1's head
  // flops, and Y4 is not safe, so the table is read from link 0 on. A5 reaches link 1 +delay
  // cycles after Y4 is queued and goes into the table behind Y7. A5 is queued before A6 is forced,
  // so A6 must not be forced past it: Y4 goes first, and A5 then leaves ahead of A6. With the
  // default delay of 35 A5 goes into the table as the reading passes link 1's part, which is empty
  // then. The append_before_force form takes a delay of 1906, so that A5 goes into the table three
  // cycles before A6 is forced.
  localparam int GAP_OPEN     = 2000;
  localparam int FLOW_OPEN_A  = 1;
  localparam int FLOW_OPEN_Y  = 2;
  localparam int FLOW_OPEN_F  = 10;
  localparam int OPEN_A_LAST  = 40;

  task automatic case_append_at_part_open(input int default_delay);
    int          before_ids[$];
    int          setup_ids[$];
    int          ids[$];
    bench_packet a5, a6, y4, packet;
    logic [31:0] gap_releases, late_drops;
    int          delay;
    longint      queued_at;

    delay = default_delay;
    void'($value$plusargs("delay=%d", delay));
    bring_up(4'b1111, 400, GAP_OPEN);

    // A0 to A4 and Y0 released
    for (int s = 0; s < 5; s++) begin
      packet = far_packet(FLOW_OPEN_A, s, 8);
      queue_far(3, packet);
      before_ids.push_back(packet.id);
    end
    packet = far_packet(FLOW_OPEN_Y, 0, 8);
    queue_far(3, packet);
    before_ids.push_back(packet.id);
    wait_windows(1000, {case_name, ", earlier sequences"});
    wait_out(before_ids, 500);
    expect_out(before_ids, {case_name, ": A0 to A4 and Y0"});

    // A6 to A40 and Y8 on link 0
    a6 = far_packet(FLOW_OPEN_A, 6, 8);
    queue_far(0, a6);
    ids.push_back(a6.id);
    for (int s = 7; s <= OPEN_A_LAST; s++) begin
      packet = far_packet(FLOW_OPEN_A, s, 8);
      queue_far(0, packet);
      ids.push_back(packet.id);
    end
    packet = far_packet(FLOW_OPEN_Y, 8, 8);
    queue_far(0, packet);
    ids.push_back(packet.id);

    // fillers and Y1 on link 3 while fabric_out stalls
    out_held = 1;
    wait_cycles(20);
    for (int s = 0; s < 9; s++) begin
      packet = far_packet(FLOW_OPEN_F, s, 8);
      queue_far(3, packet);
      setup_ids.push_back(packet.id);
    end
    packet = far_packet(FLOW_OPEN_Y, 1, 8);
    queue_far(3, packet);
    setup_ids.push_back(packet.id);
    wait_windows(2000, {case_name, ", set-up"});
    wait_cycles(30);
    out_held = 0;
    wait_out(setup_ids, 500);
    expect_out(setup_ids, {case_name, ": fillers and Y1"});
    wait_cycles(50);

    // Y4 to Y7 on link 1, A5 behind them
    queued_at = cycle;
    for (int s = 4; s < 8; s++) begin
      packet = far_packet(FLOW_OPEN_Y, s, 8);
      queue_far(1, packet);
      ids.push_back(packet.id);
      if (s == 4)
        y4 = packet;
    end
    wait_cycles(delay);
    a5 = far_packet(FLOW_OPEN_A, 5, 8);
    queue_far(1, a5);
    ids.push_back(a5.id);
    wait_windows(1000, {case_name, ", A5"});
    if (delay < GAP_OPEN / 2)
      expect_reg(REG_GAP_RELEASES, 0, {case_name, ": nothing forced before A5 is queued"});
    $display("Y4 queued at cycle %0d and ended at %0d, A5 queued at %0d and ended at %0d, A6 ended at %0d",
             queued_at, y4.last_eop, queued_at + delay, a5.last_eop, a6.last_eop);

    // everything out, A5 ahead of A6
    wait_out(ids, 3 * GAP_OPEN);
    reg_read(REG_GAP_RELEASES, gap_releases);
    reg_read(REG_LATE_DROPS, late_drops);
    $display("A5 out at cycle %0d, A6 at %0d, Y4 at %0d; GAP_RELEASES %0d, LATE_DROPS %0d", a5.out_cycle,
             a6.out_cycle, y4.out_cycle, gap_releases, late_drops);
    check(a5.out_cycle >= 0, {case_name, ": A5, queued before A6 was forced, left fabric_out"});
    check(a5.out_cycle >= 0 && a6.out_cycle > a5.out_cycle, {case_name, ": A5 left fabric_out ahead of A6"});
    expect_out(ids, {case_name, ": packets accepted by the design"});
    check(late_drops == 0, $sformatf("%s: LATE_DROPS reads %0d, expected 0", case_name, late_drops));
    check(gap_releases == 1, $sformatf("%s: GAP_RELEASES reads %0d, expected 1 for Y4 alone", case_name,
                                       gap_releases));
  endtask

  // CASE headless_refusing_link
  // H0 and K0 were lost, and B0 to B4 have left. Link 1 holds H1, 52 packets of flows 8 to 27
  // with K1 twentieth and B5 fortieth, 53 descriptors in all, and refuses the next packet for
  // room. Link 2 holds B6, which waits for B5 in the table. H1 is forced once it is old, and link
  // 1 then releases the packets behind it while the reading for B6 can take the table's port ahead
  // of refills, so link 1 must keep heads to release. K1 follows H1 in the same window and is first
  // in the forcing order once it heads link 1, so it must be forced within one and a half windows
  // of its end-of-packet.
  localparam int GAP_HEADLESS        = 2000;
  localparam int FLOW_HEADLESS_H     = 1;
  localparam int FLOW_HEADLESS_B     = 2;
  localparam int FLOW_HEADLESS_K     = 4;
  localparam int FLOW_HEADLESS_FILL  = 8;        // flows 8 to 27
  localparam int HEADLESS_FILL_FLOWS = 20;
  localparam int HEADLESS_PACKETS    = 52;
  localparam int HEADLESS_K_AT       = 19;
  localparam int HEADLESS_B_AT       = 39;
  localparam int HEADLESS_MARGIN     = 100;

  task automatic case_headless_refusing_link();
    int          before_ids[$];
    int          ids[$];
    bench_packet h1, k1, b5, b6, refused, packet;
    logic [31:0] gap_releases, late_drops;
    longint      deadline, limit;
    int          fill;

    bring_up(4'b1111, ACK_REFUSING, GAP_HEADLESS);

    // B0 to B4 released
    for (int s = 0; s < 5; s++) begin
      packet = far_packet(FLOW_HEADLESS_B, s, 8);
      queue_far(3, packet);
      before_ids.push_back(packet.id);
    end
    wait_windows(1000, "headless_refusing_link, earlier sequences");
    wait_out(before_ids, 500);
    expect_out(before_ids, "headless_refusing_link: B0 to B4");

    // B6 on link 2
    b6 = far_packet(FLOW_HEADLESS_B, 6, 8);
    queue_far(2, b6);
    ids.push_back(b6.id);

    // H1, fillers, K1 and B5 on link 1, then one packet refused for the descriptor limit
    h1 = far_packet(FLOW_HEADLESS_H, 1, 8);
    queue_far(1, h1);
    ids.push_back(h1.id);
    fill = 0;
    for (int i = 0; i < HEADLESS_PACKETS; i++) begin
      if (i == HEADLESS_K_AT) begin
        packet = far_packet(FLOW_HEADLESS_K, 1, 8);
        k1 = packet;
      end else if (i == HEADLESS_B_AT) begin
        packet = far_packet(FLOW_HEADLESS_B, 5, 8);
        b5 = packet;
      end else begin
        packet = far_packet(FLOW_HEADLESS_FILL + fill % HEADLESS_FILL_FLOWS, fill / HEADLESS_FILL_FLOWS, 8);
        fill++;
      end
      queue_far(1, packet);
      ids.push_back(packet.id);
    end
    refused = far_packet(FLOWS - 1, 0, 8);
    queue_far(1, refused);
    ids.push_back(refused.id);
    deadline = cycle + 2000;
    while ((window[1].size() > 1 || retry_seen[1] < 2) && cycle < deadline)
      @(negedge clk);
    check(window[1].size() == 1 && window[1][0] == refused.id && retry_seen[1] >= 2,
          "headless_refusing_link: link 1 took 53 packets and refuses the next for room");
    expect_reg(REG_GAP_RELEASES, 0, "headless_refusing_link: nothing forced during the set-up");

    // everything out
    wait_out(ids, 4 * GAP_HEADLESS);
    reg_read(REG_GAP_RELEASES, gap_releases);
    reg_read(REG_LATE_DROPS, late_drops);
    limit = k1.last_eop + GAP_HEADLESS + (GAP_HEADLESS + 1) / 2 + HEADLESS_MARGIN;
    $display("H1 ended at cycle %0d and left at %0d (+%0d), K1 ended at %0d and left at %0d (+%0d, limit +%0d), B5 at %0d, B6 at %0d; GAP_RELEASES %0d, LATE_DROPS %0d",
             h1.last_eop, h1.out_cycle, h1.out_cycle - h1.last_eop, k1.last_eop, k1.out_cycle,
             k1.out_cycle - k1.last_eop, limit - k1.last_eop, b5.out_cycle, b6.out_cycle, gap_releases, late_drops);
    check(k1.out_cycle >= 0 && k1.out_cycle <= limit,
          $sformatf("headless_refusing_link: K1 forced within one and a half windows of its end-of-packet (by cycle %0d)",
                    limit));
    check(b5.out_cycle >= 0 && b6.out_cycle > b5.out_cycle, "headless_refusing_link: B5 left ahead of B6");
    expect_out(ids, "headless_refusing_link: packets accepted by the design");
    check(late_drops == 0, $sformatf("headless_refusing_link: LATE_DROPS reads %0d, expected 0", late_drops));
    check(gap_releases == 2, $sformatf("headless_refusing_link: GAP_RELEASES reads %0d, expected 2 for H1 and K1",
                                       gap_releases));
  endtask

  // CASE drain_spanning_flow, drain_after_replay, drain_during_loss
  // Nothing but normal traffic waits: while fabric_out stalls, link 0 takes 48 packets of flow X
  // and then W0, link 3 takes W1 and 20 packets of flow Y, and links 1 and 2 take packets of 64
  // bytes. W1 waits for W0 deep in link 0's table, and every head must leave at one fabric word a
  // cycle once fabric_out runs again, also once the gap count has passed its half mark. In the
  // replay form W1 has waited 1,300 cycles of a 2,517-cycle window before the stall, with link 0
  // silent. In the loss form A0 was lost and A1 has waited that long on link 2, and every twelfth
  // packet on link 0 is an even packet of W, whose odd successor waits on link 3.
  localparam int FLOW_DRAIN_A   = 1;
  localparam int FLOW_DRAIN_W   = 2;
  localparam int FLOW_DRAIN_X   = 3;
  localparam int FLOW_DRAIN_Y   = 4;
  localparam int FLOW_DRAIN_L   = 5;
  localparam int FLOW_DRAIN_U   = 6;
  localparam int FLOW_DRAIN_V   = 7;
  localparam int DRAIN_MARGIN   = 60;

  task automatic case_drain(input int gap, input int count_long, input int waited, input bit lost,
                            input int chain);
    int          ids[$];
    int          odd_ids[$];
    bench_packet lead, w0, w1, a1, packet;
    int          words, w_seq, x_seq;
    longint      restart, last_out;

    bring_up(4'b1111, 40, gap);

    // the wait before the stall
    if (lost) begin
      a1 = far_packet(FLOW_DRAIN_A, 1, 8);
      queue_far(2, a1);
      ids.push_back(a1.id);
      wait_windows_link(2, 500);
      wait_cycles(waited);
    end else if (waited > 0) begin
      w1 = far_packet(FLOW_DRAIN_W, 1, 8);
      queue_far(3, w1);
      ids.push_back(w1.id);
      wait_windows_link(3, 500);
      wait_cycles(waited);
    end

    // a lead packet stalls fabric_out, which holds the gap count during the fill
    out_held = 1;
    lead = far_packet(FLOW_DRAIN_L, 0, 8);
    queue_far(1, lead);
    ids.push_back(lead.id);
    while (!fabric_out_valid)
      @(negedge clk);

    // link 0: X with even packets of W among them, W0 first
    w_seq = 0;
    x_seq = 0;
    for (int s = 0; s < 48; s++) begin
      if (chain > 0 && s % chain == chain - 1) begin
        packet = far_packet(FLOW_DRAIN_W, w_seq, 8);
        if (w_seq == 0)
          w0 = packet;
        else
          odd_ids.push_back(w_seq + 1);
        w_seq += 2;
      end else begin
        packet = far_packet(FLOW_DRAIN_X, x_seq++, 8);
      end
      queue_far(0, packet);
      ids.push_back(packet.id);
    end
    if (chain == 0) begin
      w0 = far_packet(FLOW_DRAIN_W, 0, 8);
      queue_far(0, w0);
      ids.push_back(w0.id);
    end

    // link 3: W1 and the odd packets of W, then Y
    if (lost || waited == 0) begin
      w1 = far_packet(FLOW_DRAIN_W, 1, 8);
      queue_far(3, w1);
      ids.push_back(w1.id);
    end
    foreach (odd_ids[i]) begin
      packet = far_packet(FLOW_DRAIN_W, odd_ids[i], 8);
      queue_far(3, packet);
      ids.push_back(packet.id);
    end
    for (int s = 0; s < 20; s++) begin
      packet = far_packet(FLOW_DRAIN_Y, s, 8);
      queue_far(3, packet);
      ids.push_back(packet.id);
    end

    // links 1 and 2: 64-byte packets
    for (int s = 0; s < count_long; s++) begin
      packet = far_packet(FLOW_DRAIN_U, s, 64);
      queue_far(1, packet);
      ids.push_back(packet.id);
      packet = far_packet(FLOW_DRAIN_V, s, 64);
      queue_far(lost ? 1 : 2, packet);
      ids.push_back(packet.id);
    end
    wait_windows(8000, {case_name, ", fill"});
    wait_cycles(50);
    for (int l = 0; l < 4; l++)
      check(retry_seen[l] == 0, $sformatf("%s: link %0d refused nothing during the fill", case_name, l));

    // drain, A1 aside
    words = 0;
    foreach (ids[i])
      if (!(lost && ids[i] == a1.id))
        words += (far[ids[i]].data.size() + 15) / 16;
    restart = cycle;
    out_held = 0;
    wait_out(ids, 20 * words + 4 * gap);
    last_out = 0;
    foreach (ids[i])
      if (far[ids[i]].out_cycle > last_out && !(lost && ids[i] == a1.id))
        last_out = far[ids[i]].out_cycle;
    $display("%s: GAP_TIMEOUT %0d, %0d packets, %0d fabric words, drained in %0d cycles; W0 out at +%0d, W1 at +%0d",
             case_name, gap, ids.size(), words, last_out - restart, w0.out_cycle - restart, w1.out_cycle - restart);
    expect_out(ids, {case_name, ": packets accepted by the design"});
    check(w1.out_cycle > w0.out_cycle, {case_name, ": W1 left after W0"});
    expect_reg(REG_GAP_RELEASES, lost ? 1 : 0, {case_name, ": GAP_RELEASES counts A1 alone where A0 was lost"});
    expect_reg(REG_LATE_DROPS, 0, {case_name, ": no late drop"});
    check(last_out - restart <= words + DRAIN_MARGIN,
          $sformatf("%s: %0d fabric words drained at one a cycle, within %0d cycles (took %0d)", case_name, words,
                    words + DRAIN_MARGIN, last_out - restart));
  endtask

  // CASE random_forces
  // Random legal traffic from a conforming far end on all four links, with a fixed setting and the
  // seed from +seed. A few packets are never sent or are given up at a packet-retry, far links go
  // down for a while, and fabric_out stalls for long stretches, so the buffer fills, links refuse
  // for room and the gap timer forces often. Every accepted packet must leave fabric_out, unless
  // it was accepted after its flow was forced past it, and LATE_DROPS must count exactly those.
  localparam int GAP_RANDOM         = 2517;
  localparam int RANDOM_CYCLES      = 100000;
  localparam int RANDOM_FLOWS       = 21;
  localparam int RANDOM_PERMILLE    = 239;       // packets offered per 1000 cycles
  localparam int RANDOM_LOSS_PPM    = 5000;      // of packets
  localparam int RANDOM_GIVE_UP_PPM = 1000;      // of packet-retry
  localparam int RANDOM_OUTAGE_PPM  = 50;        // of cycles
  localparam int RANDOM_READY_MEAN  = 17000;     // cycles of fabric_out ready
  localparam int RANDOM_HELD_MEAN   = 5300;      // cycles of fabric_out held
  localparam int RANDOM_WINDOW      = 31;        // packets the far end holds per link
  localparam int RANDOM_DRAIN       = 60000;
  // A packet is legally late when its packet-accepted reached the partner after the packet that
  // passed it was released. The release is not seen at the ports. It cannot come before the end
  // of the fifth packet ahead on fabric_out, because at most five released packets wait in the
  // egress reader, and a margin covers an answer that leaves ahead of its descriptor.
  localparam int EGRESS_PACKETS     = 5;
  localparam int ACCEPT_MARGIN      = 50;

  int          random_link_weight [4] = '{7, 5, 8, 3};
  int unsigned random_state;
  int          random_flow_total;
  int          random_sequence [RANDOM_FLOWS];
  int          random_ids[$];
  longint      outage_until [4] = '{0, 0, 0, 0};
  int          never_sent = 0;
  int          outage_lost = 0;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_range(input int low, input int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  function automatic bit draw_ppm(input int ppm);
    return int'(draw() % 1000000) < ppm;
  endfunction

  // flow f has weight 1200 / (f + 1)
  function automatic int pick_flow();
    int value;
    value = int'(draw() % random_flow_total);
    for (int f = 0; f < RANDOM_FLOWS; f++) begin
      if (value < 1200 / (f + 1))
        return f;
      value -= 1200 / (f + 1);
    end
    return RANDOM_FLOWS - 1;
  endfunction

  function automatic int pick_link();
    int total, value;
    int weight [4];
    total = 0;
    for (int l = 0; l < 4; l++) begin
      weight[l] = (window[l].size() < RANDOM_WINDOW && cycle >= outage_until[l]) ? random_link_weight[l] : 0;
      total += weight[l];
    end
    if (total == 0)
      return -1;
    value = int'(draw() % total);
    for (int l = 0; l < 4; l++) begin
      if (value < weight[l])
        return l;
      value -= weight[l];
    end
    return -1;
  endfunction

  function automatic int pick_length();
    int value;
    value = int'(draw() % 100);
    if (value < 55)
      return 8;
    if (value < 75)
      return 4 * draw_range(3, 6);
    if (value < 90)
      return 4 * draw_range(7, 11);
    return 4 * draw_range(12, 16);
  endfunction

  // Each packet takes its flow's next sequence, so a packet never sent leaves a gap.
  function automatic void random_packet();
    bench_packet packet;
    int          flow, link;
    flow = pick_flow();
    link = pick_link();
    if (link < 0)
      return;
    packet = far_packet(flow, random_sequence[flow]++, pick_length());
    random_ids.push_back(packet.id);
    if (draw_ppm(RANDOM_LOSS_PPM)) begin
      packet.lost = 1;
      packet.link = link;
      never_sent++;
    end else
      queue_far(link, packet);
  endfunction

  // A far link goes down: what it has not yet sent is lost, and it takes nothing until it is back.
  function automatic void start_outage(input int link, input int length);
    outage_until[link] = cycle + length;
    while (window[link].size() > next_send[link]) begin
      far[window[link][$]].lost = 1;
      void'(window[link].pop_back());
      outage_lost++;
    end
    $display("far link %0d down at cycle %0d for %0d cycles", link, cycle, length);
  endfunction

  // accepted packets neither out nor passed on fabric_out by a later sequence of their flow
  function automatic int unsettled();
    int count;
    count = 0;
    foreach (random_ids[i])
      if (far[random_ids[i]].accept_cycle >= 0 && far[random_ids[i]].out_cycle < 0 &&
          last_out_sequence[far[random_ids[i]].flow] < far[random_ids[i]].sequence_number)
        count++;
    return count;
  endfunction

  task automatic case_random_forces();
    int          seed;
    int          mean;
    longint      start, switch_at, deadline;
    logic [31:0] gap_releases, late_drops;
    int          out_position[];
    int          flow_out [RANDOM_FLOWS][$];
    int          last_sequence [RANDOM_FLOWS];
    int          accepted, left, forced, legal_late, dropped, missing, unaccepted, lost;
    int          passer, position;
    longint      bound;
    bench_packet packet;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    give_up_state = 32'h6B43A9B5 ^ (32'(seed) * 32'h85EBCA6B);
    repeat (8) void'(draw());
    random_flow_total = 0;
    for (int f = 0; f < RANDOM_FLOWS; f++) begin
      random_flow_total += 1200 / (f + 1);
      random_sequence[f] = 0;
    end
    watchdog = 60000 + RANDOM_CYCLES + RANDOM_DRAIN;
    $display("random_forces seed %0d: GAP_TIMEOUT %0d, %0d cycles of traffic, %0d flows, link weights %0d %0d %0d %0d, %0d packets offered per 1000 cycles",
             seed, GAP_RANDOM, RANDOM_CYCLES, RANDOM_FLOWS, random_link_weight[0], random_link_weight[1],
             random_link_weight[2], random_link_weight[3], RANDOM_PERMILLE);

    bring_up(4'b1111, 400, GAP_RANDOM);
    give_up_ppm = RANDOM_GIVE_UP_PPM;

    // traffic
    start = cycle;
    switch_at = cycle + draw_range(RANDOM_READY_MEAN / 2, 3 * RANDOM_READY_MEAN / 2);
    while (cycle < start + RANDOM_CYCLES) begin
      if (cycle >= switch_at) begin
        out_held = !out_held;
        mean = out_held ? RANDOM_HELD_MEAN : RANDOM_READY_MEAN;
        switch_at = cycle + draw_range(mean / 2, 3 * mean / 2);
      end
      if (draw_ppm(RANDOM_OUTAGE_PPM)) begin
        int link;
        link = draw_range(0, 3);
        if (cycle >= outage_until[0] && cycle >= outage_until[1] && cycle >= outage_until[2] &&
            cycle >= outage_until[3])
          start_outage(link, draw_range(1000, 8000));
      end
      if (int'(draw() % 1000) < RANDOM_PERMILLE)
        random_packet();
      @(negedge clk);
    end
    out_held = 0;

    // drain, then the last late drops
    deadline = cycle + RANDOM_DRAIN;
    while (cycle < deadline && !(windows_empty() && unsettled() == 0))
      wait_cycles(100);
    wait_cycles(500);
    $display("random_forces: traffic from cycle %0d to %0d, drained by %0d", start, start + RANDOM_CYCLES, cycle);
    reg_read(REG_GAP_RELEASES, gap_releases);
    reg_read(REG_LATE_DROPS, late_drops);

    // fabric_out by flow, and the releases that skipped a sequence
    out_position = new[far.size()];
    foreach (out_position[i])
      out_position[i] = -1;
    foreach (last_sequence[f])
      last_sequence[f] = -1;
    forced = 0;
    foreach (out_order[i]) begin
      packet = far[out_order[i]];
      out_position[packet.id] = i;
      if (packet.flow >= RANDOM_FLOWS)
        continue;
      flow_out[packet.flow].push_back(packet.id);
      if (packet.sequence_number != last_sequence[packet.flow] + 1)
        forced++;
      last_sequence[packet.flow] = packet.sequence_number;
    end

    // every packet accounted for
    accepted = 0;
    left = 0;
    legal_late = 0;
    dropped = 0;
    missing = 0;
    unaccepted = 0;
    lost = 0;
    foreach (random_ids[i]) begin
      packet = far[random_ids[i]];
      if (packet.lost) begin
        lost++;
        if (packet.out_cycle >= 0)
          fail($sformatf("random_forces: %s left fabric_out at cycle %0d, although the far end never sent it or gave it up",
                         packet_text(packet.id), packet.out_cycle));
        continue;
      end
      if (packet.accept_cycle < 0) begin
        unaccepted++;
        if (unaccepted <= 5)
          fail($sformatf("random_forces: %s on link %0d was never accepted", packet_text(packet.id), packet.link));
        continue;
      end
      accepted++;
      if (packet.out_cycle >= 0) begin
        left++;
        continue;
      end
      passer = -1;
      foreach (flow_out[packet.flow][k])
        if (passer < 0 && far[flow_out[packet.flow][k]].sequence_number > packet.sequence_number)
          passer = flow_out[packet.flow][k];
      if (passer < 0) begin
        missing++;
        fail($sformatf("random_forces: %s, accepted on link %0d at cycle %0d, never left fabric_out",
                       packet_text(packet.id), packet.link, packet.accept_cycle));
        continue;
      end
      position = out_position[passer];
      bound = position >= EGRESS_PACKETS ? far[out_order[position - EGRESS_PACKETS]].out_cycle : 0;
      if (packet.accept_cycle > bound - ACCEPT_MARGIN) begin
        legal_late++;
        $display("late  %s, accepted on link %0d at cycle %0d, after sequence %0d of its flow could be released (from cycle %0d, out at %0d)",
                 packet_text(packet.id), packet.link, packet.accept_cycle, far[passer].sequence_number, bound,
                 far[passer].out_cycle);
        continue;
      end
      dropped++;
      fail($sformatf("random_forces: %s, accepted on link %0d at cycle %0d, passed in the buffer by sequence %0d (released from cycle %0d on, out at %0d) and never left fabric_out",
                     packet_text(packet.id), packet.link, packet.accept_cycle, far[passer].sequence_number, bound,
                     far[passer].out_cycle));
    end
    $display("random_forces: %0d packets, %0d lost at the far end (%0d dropped at random, %0d in outages, %0d given up at packet-retry), %0d accepted, %0d out, %0d accepted after a force passed them, %0d passed in the buffer, %0d missing",
             random_ids.size(), lost, never_sent, outage_lost, given_up, accepted, left, legal_late, dropped, missing);
    $display("random_forces: %0d releases skipped a sequence, GAP_RELEASES %0d, LATE_DROPS %0d, packet-retry %0d %0d %0d %0d",
             forced, gap_releases, late_drops, retry_seen[0], retry_seen[1], retry_seen[2], retry_seen[3]);

    check(unaccepted == 0 && accepted + lost == random_ids.size(),
          $sformatf("random_forces: every packet sent was accepted (%0d of %0d)", accepted, random_ids.size() - lost));
    check(dropped == 0 && missing == 0,
          $sformatf("random_forces: every accepted packet left fabric_out except %0d accepted after a force passed them (%0d passed in the buffer, %0d missing)",
                    legal_late, dropped, missing));
    check(late_drops == legal_late,
          $sformatf("random_forces: LATE_DROPS reads %0d, expected %0d", late_drops, legal_late));
    check(gap_releases == forced,
          $sformatf("random_forces: GAP_RELEASES reads %0d, expected %0d for the releases that skipped a sequence",
                    gap_releases, forced));
    for (int l = 0; l < 4; l++)
      expect_answer_counts(l, "random_forces");
  endtask

  // WATCHDOG
  always @(posedge clk)
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: %0d cycles", watchdog));
      $display("BENCH FAIL case %s: %0d errors", case_name, errors);
      $fatal(1, "case %s: %s", case_name, first_error);
    end

  // SEQUENCE
  initial begin
    void'($value$plusargs("case=%s", case_name));
    trace = $test$plusargs("trace");
    case (case_name)
      "refused_not_lost":  case_refused_not_lost();
      "answer_backlog":    case_answer_backlog(1, 0);
      "answer_backlog_link0": case_answer_backlog(0, 1);
      "short_ack_timeout": case_short_ack_timeout();
      "untracked_flow":    case_untracked_flow();
      "fabric_pause_timeout": case_fabric_pause_timeout();
      "refused_chain":     case_refused_chain();
      "refusing_no_head":  case_refusing_no_head();
      "refusing_no_head_old": case_refusing_no_head_old();
      "stale_tag":         case_stale_tag();
      "unled_refusal":     case_unled_refusal();
      "late_head_window":  case_late_head_window();
      "refused_behind_two": case_refused_behind_two();
      "gap_other_flows":   case_gap_other_flows();
      "refused_predecessor": case_refused_predecessor();
      "random_forces":     case_random_forces();
      "unsafe_successor_window": case_unsafe_successor_window(0);
      "unsafe_successor_busy": case_unsafe_successor_window(1);
      "append_at_part_open": case_append_at_part_open(35);
      "append_before_force": case_append_at_part_open(1906);
      "headless_refusing_link": case_headless_refusing_link();
      "drain_spanning_flow": case_drain(320, 30, 0, 0, 0);
      "drain_after_replay": case_drain(2517, 24, 1300, 0, 0);
      "drain_during_loss": case_drain(2517, 24, 1300, 1, 12);
      default:             fail($sformatf("unknown case %s", case_name));
    endcase
    wait_cycles(20);
    if (errors == 0) begin
      $display("case %s ended at cycle %0d", case_name, cycle);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL case %s: %0d errors", case_name, errors);
      $fatal(1, "case %s: %s", case_name, first_error);
    end
  end

endmodule
