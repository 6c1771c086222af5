// Two trunk ends facing each other over their four links, for link pick, restart and framing cases.
`timescale 1ns/1ps
module trunk_restart_tb;

  // SYMBOL CODES
  localparam logic [7:0] DELIM_SC = 8'h1C;
  localparam logic [7:0] DELIM_PD = 8'h7C;

  localparam logic [2:0] STATUS = 3'b100;

  localparam logic [2:0] SOP          = 3'b000;
  localparam logic [2:0] LINK_REQUEST = 3'b100;
  localparam logic [2:0] TRUNK        = 3'b110;
  localparam logic [2:0] NOP          = 3'b111;

  localparam logic [2:0] REQUEST       = 3'b000;
  localparam logic [2:0] ACKNOWLEDGE   = 3'b001;
  localparam logic [2:0] DONE          = 3'b010;
  localparam logic [2:0] FINISH        = 3'b011;
  localparam logic [2:0] REQUEST_AGAIN = 3'b100;

  // REGISTERS
  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_LINK_ENABLE      = 12'h004;
  localparam logic [11:0] REG_ACK_TIMEOUT      = 12'h00C;
  localparam logic [11:0] REG_GAP_TIMEOUT      = 12'h010;
  localparam logic [11:0] REG_LINK_BIAS        = 12'h014;
  localparam logic [11:0] REG_FLOWS            = 12'h018;
  localparam logic [11:0] REG_RESTART_STATUS   = 12'h01C;
  localparam logic [11:0] REG_LINK_STATUS      = 12'h040;
  localparam logic [11:0] REG_GAP_RELEASES     = 12'h0C0;
  localparam logic [11:0] REG_LATE_DROPS       = 12'h0C4;
  localparam logic [11:0] REG_TX_LOST          = 12'h0C8;
  localparam logic [11:0] REG_RESTARTS         = 12'h0D0;
  localparam logic [11:0] REG_RESTART_TIMEOUTS = 12'h0DC;
  localparam logic [11:0] REG_FABRIC_IN_DROPS  = 12'h0E0;

  localparam logic [31:0] ID_RELEASE_1_4 = 32'h5254_0102;

  localparam int     A        = 0;
  localparam int     B        = 1;
  localparam int     FLIGHT   = 8;        // cycles from a transmit port to the far receive port
  localparam longint WATCHDOG = 300000;

  // CLOCKS
  real    period_ns = 8.474;
  logic   clk = 1'b0;
  logic   axi_clk = 1'b0;
  longint cycle = 0;
  int     errors = 0;
  bit     trace = 0;
  string  test_case = "";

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

  function automatic string end_name(input int side);
    return side == A ? "A" : "B";
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 40)
      $display("ERROR %0d at cycle %0d: %s", errors, cycle, what);
  endtask

  task automatic check(input bit condition, input string what);
    if (condition)
      $display("ok    at cycle %0d: %s", cycle, what);
    else
      fail(what);
  endtask

  // PORTS
  logic         rst_n [2]         = '{1'b0, 1'b0};
  logic         axi_rst_n [2]     = '{1'b0, 1'b0};
  bit           awake [2]         = '{1'b0, 1'b0};

  logic         tx_valid [2][4];
  logic [31:0]  tx_data [2][4];
  logic [3:0]   tx_k [2][4];
  logic         tx_ready [2][4];
  logic         rx_valid [2][4];
  logic [31:0]  rx_data [2][4];
  logic [3:0]   rx_k [2][4];

  logic         in_valid [2]      = '{1'b0, 1'b0};
  logic         in_ready [2];
  logic         in_sop [2]        = '{1'b0, 1'b0};
  logic         in_eop [2]        = '{1'b0, 1'b0};
  logic [3:0]   in_empty [2]      = '{4'h0, 4'h0};
  logic [127:0] in_data [2]       = '{128'h0, 128'h0};

  logic         out_valid [2];
  logic         out_sop [2];
  logic         out_eop [2];
  logic [3:0]   out_empty [2];
  logic [127:0] out_data [2];

  logic         awvalid [2]       = '{1'b0, 1'b0};
  logic         wvalid [2]        = '{1'b0, 1'b0};
  logic         bready [2]        = '{1'b0, 1'b0};
  logic         arvalid [2]       = '{1'b0, 1'b0};
  logic         rready [2]        = '{1'b0, 1'b0};
  logic [11:0]  awaddr [2]        = '{12'h0, 12'h0};
  logic [11:0]  araddr [2]        = '{12'h0, 12'h0};
  logic [31:0]  wdata [2]         = '{32'h0, 32'h0};
  logic         awready [2];
  logic         wready [2];
  logic         bvalid [2];
  logic         arready [2];
  logic         rvalid [2];
  logic [1:0]   bresp [2];
  logic [1:0]   rresp [2];
  logic [31:0]  rdata [2];

  int pace_phase = 0;

  always @(posedge clk) pace_phase <= (pace_phase == 2) ? 0 : pace_phase + 1;

  // TRUNK ENDS
  for (genvar side = 0; side < 2; side++) begin : trunk_end
    srio_trunk dut (
      .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n[side]), .axi_rst_n(axi_rst_n[side]),
      .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0), .scan_out(),
      .link0_rx_valid(rx_valid[side][0]), .link0_rx_data(rx_data[side][0]), .link0_rx_k(rx_k[side][0]),
      .link0_tx_valid(tx_valid[side][0]), .link0_tx_ready(tx_ready[side][0]),
      .link0_tx_data(tx_data[side][0]), .link0_tx_k(tx_k[side][0]),
      .link1_rx_valid(rx_valid[side][1]), .link1_rx_data(rx_data[side][1]), .link1_rx_k(rx_k[side][1]),
      .link1_tx_valid(tx_valid[side][1]), .link1_tx_ready(tx_ready[side][1]),
      .link1_tx_data(tx_data[side][1]), .link1_tx_k(tx_k[side][1]),
      .link2_rx_valid(rx_valid[side][2]), .link2_rx_data(rx_data[side][2]), .link2_rx_k(rx_k[side][2]),
      .link2_tx_valid(tx_valid[side][2]), .link2_tx_ready(tx_ready[side][2]),
      .link2_tx_data(tx_data[side][2]), .link2_tx_k(tx_k[side][2]),
      .link3_rx_valid(rx_valid[side][3]), .link3_rx_data(rx_data[side][3]), .link3_rx_k(rx_k[side][3]),
      .link3_tx_valid(tx_valid[side][3]), .link3_tx_ready(tx_ready[side][3]),
      .link3_tx_data(tx_data[side][3]), .link3_tx_k(tx_k[side][3]),
      .fabric_in_valid(in_valid[side]), .fabric_in_ready(in_ready[side]), .fabric_in_sop(in_sop[side]),
      .fabric_in_eop(in_eop[side]), .fabric_in_empty(in_empty[side]), .fabric_in_data(in_data[side]),
      .fabric_out_valid(out_valid[side]), .fabric_out_ready(1'b1), .fabric_out_sop(out_sop[side]),
      .fabric_out_eop(out_eop[side]), .fabric_out_empty(out_empty[side]), .fabric_out_data(out_data[side]),
      .s_axi_awvalid(awvalid[side]), .s_axi_awready(awready[side]), .s_axi_awaddr(awaddr[side]),
      .s_axi_awprot(3'h0), .s_axi_wvalid(wvalid[side]), .s_axi_wready(wready[side]),
      .s_axi_wdata(wdata[side]), .s_axi_wstrb(4'hF), .s_axi_bvalid(bvalid[side]),
      .s_axi_bready(bready[side]), .s_axi_bresp(bresp[side]), .s_axi_arvalid(arvalid[side]),
      .s_axi_arready(arready[side]), .s_axi_araddr(araddr[side]), .s_axi_arprot(3'h0),
      .s_axi_rvalid(rvalid[side]), .s_axi_rready(rready[side]), .s_axi_rdata(rdata[side]),
      .s_axi_rresp(rresp[side])
    );

    // The PCS takes a word on two cycles in three, with the links out of phase.
    for (genvar link = 0; link < 4; link++) begin : pace
      assign tx_ready[side][link] = ((pace_phase + link) % 3) != 2;
    end
  end

  // REGISTER ACCESS
  task automatic reg_write(input int side, input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    @(negedge clk);
    awvalid[side] <= 1'b1;
    awaddr[side]  <= address;
    wvalid[side]  <= 1'b1;
    wdata[side]   <= data;
    bready[side]  <= 1'b1;
    do @(posedge axi_clk); while (!(awready[side] && wready[side]));
    @(negedge clk);
    awvalid[side] <= 1'b0;
    wvalid[side]  <= 1'b0;
    while (!bvalid[side]) @(posedge axi_clk);
    @(posedge axi_clk);
    @(negedge clk);
    bready[side] <= 1'b0;
  endtask

  task automatic reg_read(input int side, input logic [11:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    @(negedge clk);
    arvalid[side] <= 1'b1;
    araddr[side]  <= address;
    rready[side]  <= 1'b1;
    do @(posedge axi_clk); while (!arready[side]);
    @(negedge clk);
    arvalid[side] <= 1'b0;
    while (!rvalid[side]) @(posedge axi_clk);
    data = rdata[side];
    @(posedge axi_clk);
    @(negedge clk);
    rready[side] <= 1'b0;
  endtask

  task automatic expect_reg(input int side, input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(side, address, data);
    check((data & mask) === (value & mask),
          $sformatf("%s: end %s reads %h at 0x%03h, wanted %h under mask %h", what, end_name(side),
                    data, address, value, mask));
  endtask

  // CONTROL SYMBOLS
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

  function automatic logic [31:0] symbol_word(input logic [2:0] stype0, input logic [4:0] parameter0,
                                              input logic [4:0] parameter1, input logic [2:0] stype1,
                                              input logic [2:0] cmd);
    logic [18:0] body;
    body = {stype0, parameter0, parameter1, stype1, cmd};
    return {(stype1 == NOP || stype1 == TRUNK) ? DELIM_SC : DELIM_PD, body, crc5(body)};
  endfunction

  function automatic bit is_symbol(input logic [31:0] data, input logic [3:0] k);
    return k == 4'b1000 && (data[31:24] == DELIM_SC || data[31:24] == DELIM_PD);
  endfunction

  function automatic string trunk_name(input logic [2:0] cmd);
    case (cmd)
      REQUEST:       return "request";
      ACKNOWLEDGE:   return "acknowledge";
      DONE:          return "done";
      FINISH:        return "finish";
      REQUEST_AGAIN: return "request again";
      default:       return $sformatf("trunk cmd %b", cmd);
    endcase
  endfunction

  // CHANNELS
  // Channel [side][link] carries what end side sends on that link to the other end. A dropped
  // trunk-restart symbol keeps its stype0 half, so no acknowledgement of the link layer is lost.
  logic [35:0] flight_word [2][4][$];
  longint      flight_due [2][4][$];

  logic [2:0]  drop_cmd [2][4];
  int          drop_budget [2][4];
  int          dropped [2][4];
  longint      dropped_at [2][4];

  int          sent_sop [2][4];
  int          sent_trunk [2][4][8];

  bit          forbid_sop [2][4];
  bit          forbid_data [2][4];
  bit          forbid_ack [2]       = '{1'b0, 1'b0};
  bit          request_again_rule   = 1'b0;
  longint      ack_arrived_at [2]   = '{-1, -1};
  longint      request_due_b        = -1;      // arrival at B of A's first request, once armed
  bit          watch_request        = 1'b0;

  // arrivals after a mark, for the order of events on one link
  longint      watch_from [2][4];
  longint      link_request_after_mark [2][4];
  longint      request_after_link_request [2][4];

  initial
    for (int side = 0; side < 2; side++)
      for (int link = 0; link < 4; link++) begin
        rx_valid[side][link] = 1'b0;
        rx_data[side][link] = '0;
        rx_k[side][link] = '0;
        drop_cmd[side][link] = FINISH;
        drop_budget[side][link] = 0;
        dropped[side][link] = 0;
        dropped_at[side][link] = -1;
        sent_sop[side][link] = 0;
        for (int cmd = 0; cmd < 8; cmd++)
          sent_trunk[side][link][cmd] = 0;
        forbid_sop[side][link] = 0;
        forbid_data[side][link] = 0;
        watch_from[side][link] = -1;
        link_request_after_mark[side][link] = -1;
        request_after_link_request[side][link] = -1;
      end

  task automatic carry(input int side, input int link, input logic [31:0] word, input logic [3:0] k);
    logic [31:0] data;
    logic [2:0]  stype0, stype1, cmd;
    data = word;
    stype0 = data[23:21];
    stype1 = data[10:8];
    cmd = data[7:5];
    if (!is_symbol(data, k)) begin
      if (forbid_data[side][link])
        fail($sformatf("end %s sent a packet word %h on link %0d", end_name(side), data, link));
    end else begin
      if (trace && !(stype1 == NOP && stype0 == STATUS))
        $display("trace %0d: %s link %0d sends stype0 %b (%0d, %0d) stype1 %b cmd %b", cycle,
                 end_name(side), link, stype0, data[20:16], data[15:11], stype1, cmd);
      if (stype1 == SOP) begin
        sent_sop[side][link]++;
        if (forbid_sop[side][link])
          fail($sformatf("end %s sent start-of-packet on link %0d", end_name(side), link));
      end
      if (stype1 == TRUNK) begin
        sent_trunk[side][link][cmd]++;
        if (side == A && cmd == REQUEST && watch_request && request_due_b < 0)
          request_due_b = cycle + FLIGHT;
        if (request_again_rule && cmd == REQUEST && ack_arrived_at[side] >= 0 &&
            cycle > ack_arrived_at[side] + 10)
          fail($sformatf("end %s sent request (cmd 000) on link %0d, although an acknowledge reached it at cycle %0d",
                         end_name(side), link, ack_arrived_at[side]));
        if (forbid_ack[side] && cmd == ACKNOWLEDGE)
          fail($sformatf("end %s, running, sent acknowledge on link %0d", end_name(side), link));
        if (cmd == drop_cmd[side][link] && dropped[side][link] < drop_budget[side][link]) begin
          dropped[side][link]++;
          dropped_at[side][link] = cycle;
          if (trace)
            $display("trace %0d: channel drops %s from %s on link %0d", cycle, trunk_name(cmd),
                     end_name(side), link);
          data = symbol_word(stype0, data[20:16], data[15:11], NOP, 3'b000);
        end
      end
    end
    flight_word[side][link].push_back({k, data});
    flight_due[side][link].push_back(cycle + FLIGHT);
  endtask

  task automatic arrive(input int side, input int link, input logic [31:0] data, input logic [3:0] k);
    int to;
    to = 1 - side;
    if (!is_symbol(data, k))
      return;
    if (data[10:8] == TRUNK && data[7:5] == ACKNOWLEDGE && ack_arrived_at[to] < 0)
      ack_arrived_at[to] = cycle;
    if (watch_from[side][link] >= 0 && cycle >= watch_from[side][link]) begin
      if (data[10:8] == LINK_REQUEST && link_request_after_mark[side][link] < 0)
        link_request_after_mark[side][link] = cycle;
      if (data[10:8] == TRUNK && (data[7:5] == REQUEST || data[7:5] == REQUEST_AGAIN) &&
          link_request_after_mark[side][link] >= 0 && request_after_link_request[side][link] < 0)
        request_after_link_request[side][link] = cycle;
    end
  endtask

  always @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (!rst_n[side])
        ack_arrived_at[side] = -1;
      for (int link = 0; link < 4; link++) begin
        if (awake[side] && tx_valid[side][link] && tx_ready[side][link])
          carry(side, link, tx_data[side][link], tx_k[side][link]);
        if (flight_due[side][link].size() > 0 && flight_due[side][link][0] <= cycle) begin
          logic [35:0] word;
          word = flight_word[side][link].pop_front();
          void'(flight_due[side][link].pop_front());
          arrive(side, link, word[31:0], word[35:32]);
          rx_valid[1-side][link] <= 1'b1;
          rx_k[1-side][link]     <= word[35:32];
          rx_data[1-side][link]  <= word[31:0];
        end else
          rx_valid[1-side][link] <= 1'b0;
      end
    end
  end

  // PACKETS
  class packet;
    int           id;
    int           from;
    int           to;
    logic [17:0]  key;
    byte unsigned data[$];
    bit           must_arrive;
    longint       sent_cycle;
    longint       arrived_cycle;
  endclass

  packet packets[$];

  function automatic logic [15:0] hash_of(input logic [17:0] key, input logic [15:0] salt);
    logic [15:0] hash;
    hash = key[15:0] ^ {key[17:16], 14'b0} ^ salt;
    return hash ^ (hash << 5) ^ (hash >> 7);
  endfunction

  function automatic int flow_of(input logic [17:0] key, input int flows);
    logic [31:0] product;
    product = 32'(hash_of(key, 16'h0)) * 32'(flows);
    return int'(product[31:16]);
  endfunction

  // Keys {prio, destID, srcID} of distinct flows that hash to one link, with HASH_SALT 0
  function automatic void keys_for_link(input int link, input int count, input int flows,
                                        ref logic [17:0] keys[$]);
    bit used[int];
    keys.delete();
    for (int destination = 8'h20; destination < 8'hF0 && keys.size() < count; destination++)
      for (int source = 8'h01; source < 8'h10 && keys.size() < count; source++) begin
        logic [17:0] key;
        key = {2'b00, 8'(destination), 8'(source)};
        if (hash_of(key, 16'h0) % 4 == link && !used.exists(flow_of(key, flows))) begin
          used[flow_of(key, flows)] = 1;
          keys.push_back(key);
        end
      end
  endfunction

  // Bytes 6 to 9 carry the packet's number, so every arrival can be matched.
  function automatic packet make_packet(input int from, input logic [17:0] key, input int length);
    packet p;
    p = new();
    p.id = packets.size();
    p.from = from;
    p.to = 1 - from;
    p.key = key;
    p.must_arrive = 1;
    p.sent_cycle = -1;
    p.arrived_cycle = -1;
    p.data.push_back(8'h00);
    p.data.push_back({key[17:16], 2'b00, 4'h5});
    p.data.push_back(8'h00);
    p.data.push_back(8'h00);
    p.data.push_back(key[15:8]);
    p.data.push_back(key[7:0]);
    p.data.push_back(8'(p.id >> 24));
    p.data.push_back(8'(p.id >> 16));
    p.data.push_back(8'(p.id >> 8));
    p.data.push_back(8'(p.id));
    for (int i = 10; i < length; i++)
      p.data.push_back(8'(p.id * 37 + i * 11));
    packets.push_back(p);
    return p;
  endfunction

  function automatic int words_of(input packet p);
    return (p.data.size() + 15) / 16;
  endfunction

  // FABRIC DRIVER
  // Words first to last - 1 of a packet, with sop and eop where the packet has them. The inputs
  // change on the falling edge, because Verilator runs these assignments as blocking ones and the
  // trunk would otherwise sample them on the edge that drives them. With keep_valid the next
  // packet's first word can follow the last one without an idle cycle.
  task automatic send_words(input int side, input packet p, input int first, input int last,
                            input bit keep_valid = 1'b0);
    int words;
    words = words_of(p);
    for (int w = first; w < last; w++) begin
      logic [127:0] value;
      value = '0;
      for (int b = 0; b < 16; b++)
        if (16 * w + b < p.data.size())
          value[127 - 8 * b -: 8] = p.data[16 * w + b];
      @(negedge clk);
      in_valid[side] <= 1'b1;
      in_sop[side]   <= (w == 0);
      in_eop[side]   <= (w == words - 1);
      in_empty[side] <= (w == words - 1) ? 4'(16 * words - p.data.size()) : 4'h0;
      in_data[side]  <= value;
      do @(posedge clk); while (!in_ready[side]);
      if (w == 0)
        p.sent_cycle = cycle;
    end
    if (keep_valid)
      return;
    @(negedge clk);
    in_valid[side] <= 1'b0;
    in_sop[side]   <= 1'b0;
    in_eop[side]   <= 1'b0;
  endtask

  task automatic send_all(input int side, input int first_id, input int gap);
    foreach (packets[i])
      if (i >= first_id && packets[i].from == side && packets[i].sent_cycle < 0) begin
        send_words(side, packets[i], 0, words_of(packets[i]));
        repeat (gap) @(posedge clk);
      end
  endtask

  // FABRIC CHECKER
  byte unsigned collected [2][$];
  int           latency_bound = 1000;
  int           arrivals [2]  = '{0, 0};

  task automatic take_packet(input int side);
    int    id;
    packet p;
    bit    same;
    arrivals[side]++;
    id = collected[side].size() >= 10 ?
         int'({collected[side][6], collected[side][7], collected[side][8], collected[side][9]}) : -1;
    if (id < 0 || id >= packets.size() || packets[id].to != side) begin
      string head;
      head = "";
      for (int i = 0; i < 12 && i < collected[side].size(); i++)
        head = {head, $sformatf(" %02h", collected[side][i])};
      fail($sformatf("end %s fabric_out: unexpected packet of %0d bytes, starting%s", end_name(side),
                     collected[side].size(), head));
      return;
    end
    p = packets[id];
    same = collected[side].size() == p.data.size();
    foreach (p.data[i])
      if (same && collected[side][i] != p.data[i])
        same = 0;
    if (!same)
      fail($sformatf("end %s fabric_out: packet %0d differs from what entered fabric_in", end_name(side), id));
    if (!p.must_arrive)
      fail($sformatf("end %s fabric_out: packet %0d, which the fabric never completed, arrived", end_name(side), id));
    else if (p.arrived_cycle >= 0)
      fail($sformatf("end %s fabric_out: packet %0d arrived twice", end_name(side), id));
    else if (p.sent_cycle < 0)
      fail($sformatf("end %s fabric_out: packet %0d arrived before it was sent", end_name(side), id));
    else if (cycle - p.sent_cycle > latency_bound)
      fail($sformatf("end %s fabric_out: packet %0d took %0d cycles, bound %0d", end_name(side), id,
                     cycle - p.sent_cycle, latency_bound));
    foreach (packets[i])
      if (i < id && packets[i].to == side && packets[i].key == p.key && packets[i].must_arrive &&
          packets[i].sent_cycle >= 0 && packets[i].arrived_cycle < 0)
        fail($sformatf("end %s fabric_out: packet %0d of flow key %h arrived ahead of packet %0d",
                       end_name(side), id, p.key, i));
    p.arrived_cycle = cycle;
  endtask

  always @(posedge clk)
    for (int side = 0; side < 2; side++)
      if (awake[side] && out_valid[side]) begin
        int count;
        if (out_sop[side] && collected[side].size() != 0) begin
          fail($sformatf("end %s fabric_out: sop inside a packet", end_name(side)));
          collected[side].delete();
        end
        count = out_eop[side] ? 16 - int'(out_empty[side]) : 16;
        for (int b = 0; b < count; b++)
          collected[side].push_back(out_data[side][127 - 8 * b -: 8]);
        if (out_eop[side]) begin
          take_packet(side);
          collected[side].delete();
        end
      end

  function automatic int missing(input int first_id);
    int count;
    count = 0;
    foreach (packets[i])
      if (i >= first_id && packets[i].must_arrive && packets[i].arrived_cycle < 0)
        count++;
    return count;
  endfunction

  task automatic wait_delivered(input int first_id, input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (missing(first_id) > 0 && cycle < deadline)
      @(posedge clk);
  endtask

  task automatic check_delivered(input int first_id, input string what);
    int shown;
    shown = 0;
    foreach (packets[i])
      if (i >= first_id && packets[i].must_arrive && packets[i].arrived_cycle < 0) begin
        if (shown < 8)
          $display("      packet %0d (flow key %h, %0d bytes, taken at cycle %0d) missing at end %s", i,
                   packets[i].key, packets[i].data.size(), packets[i].sent_cycle, end_name(packets[i].to));
        shown++;
      end
    check(shown == 0, $sformatf("%s: %0d of the packets from number %0d not delivered", what, shown, first_id));
  endtask

  // BRING-UP
  task automatic power_up();
    repeat (200) @(posedge clk);
    @(negedge clk);
    rst_n     <= '{1'b1, 1'b1};
    axi_rst_n <= '{1'b1, 1'b1};
    awake     <= '{1'b1, 1'b1};
    repeat (20) @(posedge clk);
  endtask

  task automatic configure(input int side, input int ack_timeout, input int gap_timeout, input int bias);
    reg_write(side, REG_ACK_TIMEOUT, ack_timeout);
    reg_write(side, REG_GAP_TIMEOUT, gap_timeout);
    reg_write(side, REG_LINK_BIAS, bias);
  endtask

  task automatic wait_running(input int side, input int limit, input string what);
    logic [31:0] value;
    longint      deadline;
    deadline = cycle + limit;
    do reg_read(side, REG_RESTART_STATUS, value);
    while (value[0] && cycle < deadline);
    check(!value[0], $sformatf("%s: end %s runs (RESTART_STATUS %h)", what, end_name(side), value));
  endtask

  task automatic wait_link_up(input int side, input int link, input int limit);
    logic [31:0] value;
    longint      deadline;
    deadline = cycle + limit;
    do reg_read(side, REG_LINK_STATUS + 12'(4 * link), value);
    while (!value[24] && cycle < deadline);
    check(value[24], $sformatf("end %s link %0d up (LINK_STATUS %h)", end_name(side), link, value));
  endtask

  function automatic int sops(input int side);
    return sent_sop[side][0] + sent_sop[side][1] + sent_sop[side][2] + sent_sop[side][3];
  endfunction

  // CASE PICK_DOWN
  // Both ends start together with link 2 enabled at A only. B's finishes are dropped until A has
  // run, so that A ends by its restart timer and link 2 stays down at A.
  task automatic case_pick_down();
    logic [31:0] flows;
    logic [17:0] keys[$];
    int          first;

    power_up();
    configure(A, 300, 1200, 255);
    configure(B, 300, 20000, 16);
    for (int link = 0; link < 2; link++) begin
      drop_cmd[B][link] = FINISH;
      drop_budget[B][link] = 1000000;
    end
    reg_write(A, REG_LINK_ENABLE, 32'h7);
    reg_write(B, REG_LINK_ENABLE, 32'h3);

    wait_running(A, 20000, "restart");
    for (int link = 0; link < 2; link++)
      drop_budget[B][link] = dropped[B][link];
    wait_running(B, 10000, "restart");
    check(dropped[B][0] + dropped[B][1] > 0,
          $sformatf("channel dropped %0d finishes of B", dropped[B][0] + dropped[B][1]));
    expect_reg(A, REG_RESTART_TIMEOUTS, 32'hFFFF_FFFF, 32'd1, "A's restart ended by its timer");
    expect_reg(A, REG_RESTART_STATUS, 32'h7, 32'h6, "A's restart ended by its timer");
    expect_reg(B, REG_RESTART_TIMEOUTS, 32'hFFFF_FFFF, 32'd0, "B's restart ended on A's finish");
    wait_link_up(A, 0, 5000);
    wait_link_up(A, 1, 5000);
    wait_link_up(B, 0, 5000);
    wait_link_up(B, 1, 5000);
    expect_reg(A, REG_LINK_STATUS + 12'h8, 32'h0300_0000, 32'h0200_0000, "link 2 at A enabled and down");

    forbid_sop[A][2] = 1;
    reg_read(A, REG_FLOWS, flows);
    keys_for_link(2, 4, int'(flows[7:0]), keys);
    check(keys.size() == 4, $sformatf("%0d flows hashed to link 2 found", keys.size()));
    first = packets.size();
    for (int n = 0; n < 48; n++)
      void'(make_packet(A, keys[n % 4], 16 + 16 * ((n * 5) % 7)));
    latency_bound = 1500;
    send_all(A, first, 1);
    wait_delivered(first, 4000);

    check_delivered(first, "packets hashed to link 2");
    $display("      A sent start-of-packet on links 0 to 3: %0d %0d %0d %0d", sent_sop[A][0], sent_sop[A][1],
             sent_sop[A][2], sent_sop[A][3]);
    check(sent_sop[A][2] == 0, "no start-of-packet on A's link 2, which is down");
    expect_reg(A, REG_LINK_STATUS + 12'h8, 32'h0300_0000, 32'h0200_0000, "link 2 at A still enabled and down");
    expect_reg(A, REG_TX_LOST, 32'hFFFF_FFFF, 32'd0, "nothing lost at A");
    expect_reg(B, REG_GAP_RELEASES, 32'hFFFF_FFFF, 32'd0, "no gap release at B");
    expect_reg(B, REG_LATE_DROPS, 32'hFFFF_FFFF, 32'd0, "no late drop at B");
  endtask

  // CASE LOST_FINISH
  // Both ends start together, link 1 at A only and link 2 at B only. A's timer expires first, its
  // finish on link 0 is dropped, and A enables link 2 while B still waits for the finish.
  task automatic case_lost_finish();
    logic [31:0] flows;
    logic [17:0] keys[$];
    int          first;
    int          lead;
    longint      ran_at, enabled_at;

    // B enables link 0 this many cycles after link 2. That sets the phase of B's link-request
    // resends on link 2, which must reach A after A enables the link and before B's lost-finish
    // recovery on link 0, or the window is not exercised (the case then fails on its own check).
    lead = 300;
    void'($value$plusargs("lead=%d", lead));
    power_up();
    configure(A, 400, 1100, 255);
    configure(B, 1000, 60000, 16);
    drop_cmd[A][0] = FINISH;
    drop_budget[A][0] = 1;
    request_again_rule = 1;
    reg_write(A, REG_LINK_ENABLE, 32'h3);
    reg_write(B, REG_LINK_ENABLE, 32'h4);
    repeat (lead) @(posedge clk);
    reg_write(B, REG_LINK_ENABLE, 32'h5);

    wait_running(A, 20000, "restart");
    ran_at = cycle;
    watch_from[B][0] = cycle;
    forbid_ack[A] = 1;
    reg_write(A, REG_LINK_ENABLE, 32'h7);
    enabled_at = cycle;
    watch_from[B][2] = cycle;

    reg_read(A, REG_FLOWS, flows);
    keys_for_link(0, 2, int'(flows[7:0]), keys);
    first = packets.size();
    for (int n = 0; n < 12; n++)
      void'(make_packet(A, keys[n % 2], 32 + 16 * (n % 4)));
    latency_bound = 6000;
    send_all(A, first, 4);

    wait_running(B, 10000, "lost finish");
    $display("      A runs at cycle %0d, link 2 enabled at A at cycle %0d, A's finish dropped at cycle %0d",
             ran_at, enabled_at, dropped_at[A][0]);
    wait_delivered(first, 6000);
    repeat (200) @(posedge clk);

    check(dropped[A][0] == 1, $sformatf("channel dropped A's finish on link 0 at cycle %0d", dropped_at[A][0]));
    check(sent_trunk[A][0][FINISH] >= 2,
          $sformatf("A sent finish on link 0 %0d times, the dropped one and again", sent_trunk[A][0][FINISH]));
    check(link_request_after_mark[B][0] >= 0 && link_request_after_mark[B][0] <= dropped_at[A][0] + 1250,
          $sformatf("B asked again on link 0 within one ACK_TIMEOUT of the lost finish (link-request at cycle %0d)",
                    link_request_after_mark[B][0]));
    check(link_request_after_mark[B][2] >= 0 && request_after_link_request[B][2] >= 0,
          $sformatf("window reached: after link 2 was enabled at A, link-request from B at cycle %0d and request at cycle %0d",
                    link_request_after_mark[B][2], request_after_link_request[B][2]));
    check(sent_trunk[B][2][REQUEST_AGAIN] > 0 && sent_trunk[B][2][REQUEST] == 0,
          $sformatf("B's requests on link 2: %0d request again (cmd 100), %0d request (cmd 000)",
                    sent_trunk[B][2][REQUEST_AGAIN], sent_trunk[B][2][REQUEST]));
    check(sent_trunk[A][2][ACKNOWLEDGE] == 0,
          $sformatf("A sent %0d acknowledges on link 2", sent_trunk[A][2][ACKNOWLEDGE]));
    expect_reg(A, REG_RESTARTS, 32'hFFFF_FFFF, 32'd1, "A restarted once");
    expect_reg(A, REG_RESTART_STATUS, 32'h7, 32'h6, "A ran as initiator, ended by its timer");
    expect_reg(B, REG_RESTARTS, 32'hFFFF_FFFF, 32'd1, "B restarted once");
    expect_reg(B, REG_RESTART_TIMEOUTS, 32'hFFFF_FFFF, 32'd0, "B ended on A's finish");
    expect_reg(B, REG_RESTART_STATUS, 32'h7, 32'h2, "B ran as initiator");
    expect_reg(A, REG_TX_LOST, 32'hFFFF_FFFF, 32'd0, "nothing lost at A");
    check_delivered(first, "packets A took after it ran");
  endtask

  // CASE FRAMING
  // A core reset of A cuts a packet at fabric_in, and the fabric then sends the rest of it.
  task automatic case_framing();
    logic [31:0] flows;
    logic [17:0] keys[$];
    packet       cut;
    int          first;
    int          sops_before;

    power_up();
    for (int side = 0; side < 2; side++) begin
      configure(side, 300, 3000, 16);
      reg_write(side, REG_LINK_ENABLE, 32'hF);
    end
    wait_running(A, 10000, "start");
    wait_running(B, 10000, "start");
    for (int link = 0; link < 4; link++)
      wait_link_up(A, link, 5000);
    expect_reg(A, REG_ID, 32'hFFFF_FFFF, ID_RELEASE_1_4, "ID of release 1.4");
    expect_reg(B, REG_ID, 32'hFFFF_FFFF, ID_RELEASE_1_4, "ID of release 1.4");

    reg_read(A, REG_FLOWS, flows);
    keys_for_link(0, 2, int'(flows[7:0]), keys);
    begin
      logic [17:0] more[$];
      keys_for_link(1, 2, int'(flows[7:0]), more);
      keys = {keys, more};
    end
    first = packets.size();
    for (int n = 0; n < 8; n++)
      void'(make_packet(A, keys[n % 4], 24 + 20 * n));
    send_all(A, first, 2);
    wait_delivered(first, 3000);
    check_delivered(first, "packets before the reset");

    // packet cut by the reset
    cut = make_packet(A, keys[0], 96);
    cut.must_arrive = 0;
    send_words(A, cut, 0, 2);
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n[A] <= 1'b0;
    repeat (200) @(posedge clk);
    @(negedge clk);
    rst_n[A] <= 1'b1;
    repeat (20) @(posedge clk);
    configure(A, 300, 3000, 16);
    reg_write(A, REG_LINK_ENABLE, 32'hF);
    wait_running(A, 10000, "restart after the reset");
    wait_running(B, 10000, "restart after the reset");
    for (int link = 0; link < 4; link++)
      wait_link_up(A, link, 5000);

    // rest of the cut packet, without sop
    sops_before = sops(A);
    for (int link = 0; link < 4; link++) begin
      forbid_sop[A][link] = 1;
      forbid_data[A][link] = 1;
    end
    send_words(A, cut, 2, words_of(cut));
    repeat (80) @(posedge clk);
    for (int link = 0; link < 4; link++) begin
      forbid_sop[A][link] = 0;
      forbid_data[A][link] = 0;
    end
    check(sops(A) == sops_before, $sformatf("A sent %0d start-of-packet for the rest of the cut packet",
                                            sops(A) - sops_before));
    expect_reg(A, REG_FABRIC_IN_DROPS, 32'hFFFF_FFFF, words_of(cut) - 2,
               "FABRIC_IN_DROPS counts the words after the reset");

    first = packets.size();
    for (int n = 0; n < 8; n++)
      void'(make_packet(A, keys[n % 4], 16 + 28 * n));
    send_all(A, first, 2);
    wait_delivered(first, 3000);
    repeat (200) @(posedge clk);
    check_delivered(first, "packets after the reset");
    check(sops(A) - sops_before == 8,
          $sformatf("A sent %0d start-of-packet after the reset for 8 packets", sops(A) - sops_before));
    expect_reg(A, REG_FABRIC_IN_DROPS, 32'hFFFF_FFFF, words_of(cut) - 2, "FABRIC_IN_DROPS unchanged by whole packets");
    reg_write(A, REG_FABRIC_IN_DROPS, 32'h0);
    expect_reg(A, REG_FABRIC_IN_DROPS, 32'hFFFF_FFFF, 32'd0, "FABRIC_IN_DROPS clears on a write");
    expect_reg(A, REG_RESTARTS, 32'hFFFF_FFFF, 32'd1, "A restarted once since its reset");
    expect_reg(B, REG_RESTARTS, 32'hFFFF_FFFF, 32'd2, "B restarted at start and as responder");
  endtask

  // CASE HELD_FIRST_WORD
  // B sends a long packet with a pause, and A is reset during the pause. The rest of the packet
  // is timed on the channel so that its last word enters B just as A's request takes effect,
  // and the next packet's first word, hashed to link 1, follows at once. B then holds that word
  // through its restart as responder. Link 1 comes up at B during the restart and A disables it,
  // so it goes down for good when B's restart ends. B's acknowledges on link 0 are dropped until
  // then, which keeps B restarting while the bench does this.
  task automatic case_held_first_word();
    logic [31:0] flows;
    logic [31:0] value;
    logic [31:0] lost_before;
    logic [17:0] keys_down[$];
    logic [17:0] keys_up[$];
    packet       cut;
    packet       held;
    longint      ended_at;
    longint      deadline;
    int          offset;
    int          first;
    int          sops_down;

    // The first word is taken this many cycles after the request reaches B's receive port. One
    // cycle earlier it is stamped before the restart, and its packet is then released and lost.
    offset = 4;
    void'($value$plusargs("hold_offset=%d", offset));
    power_up();
    configure(A, 300, 20000, 16);
    configure(B, 300, 20000, 255);
    reg_write(A, REG_LINK_ENABLE, 32'h3);
    reg_write(B, REG_LINK_ENABLE, 32'h3);
    wait_running(A, 10000, "start");
    wait_running(B, 10000, "start");
    for (int link = 0; link < 2; link++) begin
      wait_link_up(A, link, 5000);
      wait_link_up(B, link, 5000);
    end
    reg_read(B, REG_FLOWS, flows);
    keys_for_link(1, 4, int'(flows[7:0]), keys_down);
    keys_for_link(0, 1, int'(flows[7:0]), keys_up);
    check(keys_down.size() == 4 && keys_up.size() == 1, "flows hashed to links 0 and 1 found");

    // long packet at B, paused four words before its end
    cut = make_packet(B, keys_up[0], 276);
    cut.must_arrive = 0;
    held = make_packet(B, keys_down[0], 64);
    send_words(B, cut, 0, words_of(cut) - 4);
    repeat (40) @(posedge clk);
    drop_cmd[B][0] = ACKNOWLEDGE;
    drop_budget[B][0] = 1000000;

    // core reset of A
    @(negedge clk);
    rst_n[A] <= 1'b0;
    repeat (200) @(posedge clk);
    @(negedge clk);
    rst_n[A] <= 1'b1;
    repeat (20) @(posedge clk);
    configure(A, 300, 20000, 16);
    watch_request = 1;
    reg_write(A, REG_LINK_ENABLE, 32'h3);

    // rest of the cut packet up to the request, then the next first word
    deadline = cycle + 3000;
    while (request_due_b < 0 && cycle < deadline)
      @(posedge clk);
    check(request_due_b >= 0, $sformatf("A's request reaches B at cycle %0d", request_due_b));
    while (cycle < request_due_b + offset - 5)
      @(posedge clk);
    send_words(B, cut, words_of(cut) - 4, words_of(cut), 1);
    fork
      send_words(B, held, 0, words_of(held));
    join_none
    deadline = cycle + 20;
    while (held.sent_cycle < 0 && cycle < deadline)
      @(posedge clk);
    check(held.sent_cycle == request_due_b + offset,
          $sformatf("B took the next first word at cycle %0d, right behind the cut packet", held.sent_cycle));
    expect_reg(B, REG_RESTART_STATUS, 32'h3, 32'h1, "B restarts as responder with the first word taken");

    // link 1 up at B, then disabled at A
    wait_link_up(B, 1, 5000);
    expect_reg(B, REG_RESTART_STATUS, 32'h1, 32'h1, "B still restarts with link 1 up");
    reg_write(A, REG_LINK_ENABLE, 32'h1);
    sops_down = sent_sop[B][1];
    drop_budget[B][0] = dropped[B][0];
    check(dropped[B][0] > 0, $sformatf("channel dropped %0d acknowledges of B on link 0", dropped[B][0]));
    latency_bound = 5000;
    deadline = cycle + 5000;
    do reg_read(B, REG_RESTART_STATUS, value);
    while (value[0] && cycle < deadline);
    ended_at = cycle;
    check(!value[0], $sformatf("B's restart ended (RESTART_STATUS %h)", value));

    // held packet delivered through link 0
    wait_delivered(held.id, 300);
    check(held.arrived_cycle >= 0,
          $sformatf("held packet delivered at A within 300 cycles of B seen running (at cycle %0d)",
                    held.arrived_cycle));
    first = packets.size();
    for (int n = 0; n < 8; n++)
      void'(make_packet(B, keys_down[n % 4], 16 + 24 * n));
    send_all(B, first, 2);
    wait_delivered(first, 3000);
    repeat (200) @(posedge clk);
    check_delivered(held.id, "packets of B from the held one on");
    check(sent_sop[B][1] == sops_down,
          $sformatf("B sent %0d start-of-packet on link 1 after it went down", sent_sop[B][1] - sops_down));
    expect_reg(B, REG_LINK_STATUS + 12'h4, 32'h0300_0000, 32'h0200_0000, "link 1 at B enabled and down");
    expect_reg(B, REG_RESTARTS, 32'hFFFF_FFFF, 32'd2, "B restarted at start and as responder");
    expect_reg(B, REG_RESTART_TIMEOUTS, 32'hFFFF_FFFF, 32'd0, "B ended on A's finish");

    // disabling the down link releases nothing
    reg_read(B, REG_TX_LOST, lost_before);
    reg_write(B, REG_LINK_ENABLE, 32'h1);
    repeat (20) @(posedge clk);
    expect_reg(B, REG_TX_LOST, 32'hFFFF_FFFF, lost_before, "no packet held on link 1 at B when it is disabled");
  endtask

  // WATCHDOG
  always @(posedge clk)
    if (cycle > WATCHDOG) begin
      fail($sformatf("watchdog: %0d cycles", WATCHDOG));
      $display("BENCH FAIL: case %s, %0d errors", test_case, errors);
      $fatal(1, "case %s did not finish", test_case);
    end

  // SEQUENCE
  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("case=%s", test_case))
      test_case = "";
    case (test_case)
      "pick_down":   case_pick_down();
      "lost_finish": case_lost_finish();
      "framing":     case_framing();
      "held_first_word": case_held_first_word();
      default:       fail($sformatf("unknown case '%s'", test_case));
    endcase
    for (int side = 0; side < 2; side++)
      if (arrivals[side] > 0)
        $display("      end %s took %0d packets from fabric_out", end_name(side), arrivals[side]);
    if (errors == 0) begin
      $display("case %s passed in %0d cycles", test_case, cycle);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: case %s, %0d errors", test_case, errors);
      $fatal(1, "case %s failed", test_case);
    end
  end

endmodule
