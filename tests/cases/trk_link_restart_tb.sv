// Directed test of the trunk-restart ports of one trk_link.
`timescale 1ns/1ps
module trk_link_restart_tb;

  // SYMBOL CODES
  localparam logic [2:0] ACCEPTED      = 3'b000;
  localparam logic [2:0] RETRY         = 3'b001;
  localparam logic [2:0] NOT_ACCEPTED  = 3'b010;
  localparam logic [2:0] STATUS        = 3'b100;
  localparam logic [2:0] LINK_RESPONSE = 3'b110;

  localparam logic [2:0] SOP          = 3'b000;
  localparam logic [2:0] STOMP        = 3'b001;
  localparam logic [2:0] EOP          = 3'b010;
  localparam logic [2:0] RESTART      = 3'b011;
  localparam logic [2:0] LINK_REQUEST = 3'b100;
  localparam logic [2:0] TRUNK        = 3'b110;
  localparam logic [2:0] NOP          = 3'b111;

  localparam logic [2:0] REQUEST     = 3'b000;
  localparam logic [2:0] ACKNOWLEDGE = 3'b001;
  localparam logic [2:0] DONE        = 3'b010;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #4.237 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic         enable = 1'b0;
  logic [15:0]  ack_timeout = 16'd1000;
  logic         rx_valid = 1'b0;
  logic [31:0]  rx_data = '0;
  logic [3:0]   rx_k = '0;
  logic         tx_valid;
  logic [31:0]  tx_data;
  logic [3:0]   tx_k;
  logic         tx_ready = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic [3:0]   in_empty = '0;
  logic [7:0]   in_addr = '0;
  logic [127:0] in_data = '0;
  logic         rd_req;
  logic [8:0]   rd_row;
  logic         rd_valid = 1'b0;
  logic [63:0]  rd_data = '0;
  logic         free_valid;
  logic [4:0]   free_words;
  logic         rxw_valid;
  logic [31:0]  rxw_data;
  logic         rxw_first;
  logic         rxw_end;
  logic         rxw_good;
  logic         room = 1'b1;
  logic [31:0]  status;
  logic         ev_tx_packet;
  logic         ev_rx_packet;
  logic         ev_rx_error;
  logic         ev_retry;
  logic [4:0]   ev_lost;
  logic         restart_link = 1'b0;
  logic         send_request;
  logic         send_ack;
  logic         send_done;
  logic         hold_packets = 1'b0;
  logic         await_restart = 1'b0;
  logic         rx_discard = 1'b0;
  logic         rx_hold = 1'b0;
  logic         sent_request;
  logic         sent_ack;
  logic         sent_done;
  logic         got_response;
  logic         ev_link_request;
  logic         ev_trunk_request;
  logic         ev_trunk_ack;
  logic         ev_trunk_done;
  logic         ev_restart_discard;

  trk_link dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .enable             (enable),
    .ack_timeout        (ack_timeout),
    .rx_valid           (rx_valid),
    .rx_data            (rx_data),
    .rx_k               (rx_k),
    .tx_valid           (tx_valid),
    .tx_data            (tx_data),
    .tx_k               (tx_k),
    .tx_ready           (tx_ready),
    .in_valid           (in_valid),
    .in_sop             (in_sop),
    .in_eop             (in_eop),
    .in_empty           (in_empty),
    .in_addr            (in_addr),
    .in_data            (in_data),
    .rd_req             (rd_req),
    .rd_row             (rd_row),
    .rd_gnt             (rd_req),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .free_valid         (free_valid),
    .free_words         (free_words),
    .rxw_valid          (rxw_valid),
    .rxw_data           (rxw_data),
    .rxw_first          (rxw_first),
    .rxw_end            (rxw_end),
    .rxw_good           (rxw_good),
    .room               (room),
    .status             (status),
    .ev_tx_packet       (ev_tx_packet),
    .ev_rx_packet       (ev_rx_packet),
    .ev_rx_error        (ev_rx_error),
    .ev_retry           (ev_retry),
    .ev_lost            (ev_lost),
    .restart_link       (restart_link),
    .send_request       (send_request),
    .send_ack           (send_ack),
    .send_done          (send_done),
    .hold_packets       (hold_packets),
    .await_restart      (await_restart),
    .rx_discard         (rx_discard),
    .rx_hold            (rx_hold),
    .sent_request       (sent_request),
    .sent_ack           (sent_ack),
    .sent_done          (sent_done),
    .got_response       (got_response),
    .ev_link_request    (ev_link_request),
    .ev_trunk_request   (ev_trunk_request),
    .ev_trunk_ack       (ev_trunk_ack),
    .ev_trunk_done      (ev_trunk_done),
    .ev_restart_discard (ev_restart_discard)
  );

  // CHECKS
  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // CRC-5 AND CRC-16
  function automatic logic [4:0] crc5(input logic [18:0] body);
    logic [4:0] crc;
    logic       feedback;
    crc = 5'b11111;
    for (int i = 18; i >= 0; i--) begin
      feedback = crc[4] ^ body[i];
      crc = {crc[3:0], 1'b0} ^ (feedback ? 5'b10101 : 5'b00000);
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16(input logic [15:0] crc_in, input logic [31:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [31:0] symbol(input logic [2:0] stype0, input logic [4:0] param0,
                                         input logic [4:0] param1, input logic [2:0] stype1,
                                         input logic [2:0] cmd);
    logic [18:0] body;
    logic [7:0]  delimiter;
    body      = {stype0, param0, param1, stype1, cmd};
    delimiter = (stype1 == NOP || stype1 == TRUNK) ? 8'h1C : 8'h7C;
    return {delimiter, body, crc5(body)};
  endfunction

  // STORE
  // Reads return three cycles after their grant, as from the retransmit store.
  logic [127:0] store [256];
  logic         read_valid [2];
  logic [8:0]   read_row [2];

  always @(posedge clk) begin
    if (in_valid)
      store[in_addr] <= in_data;
    read_valid[0] <= rd_req;
    read_row[0]   <= rd_row;
    read_valid[1] <= read_valid[0];
    read_row[1]   <= read_row[0];
    rd_valid      <= read_valid[1];
    rd_data       <= read_row[1][0] ? store[read_row[1][8:1]][63:0] : store[read_row[1][8:1]][127:64];
  end

  // TRANSMIT LOG
  // Every word taken by the PCS is kept with its cycle. The sent pulses must mark exactly the
  // cycle in which their symbol is taken.
  logic [31:0] tx_log [$];
  logic        tx_log_symbol [$];
  longint      tx_log_cycle [$];
  int          trunk_inside_packet = 0;
  bit          tx_in_packet = 1'b0;

  function automatic bit taken_trunk(input logic [2:0] cmd);
    return tx_valid && tx_ready && tx_k == 4'b1000 && tx_data[10:8] == TRUNK && tx_data[7:5] == cmd;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      check(sent_request == taken_trunk(REQUEST), "sent_request differs from the request taken");
      check(sent_ack == taken_trunk(ACKNOWLEDGE), "sent_ack differs from the acknowledge taken");
      check(sent_done == taken_trunk(DONE), "sent_done differs from the done taken");
    end
    if (rst_n && tx_valid && tx_ready) begin
      tx_log.push_back(tx_data);
      tx_log_symbol.push_back(tx_k == 4'b1000);
      tx_log_cycle.push_back(cycle);
      if (tx_k == 4'b1000) begin
        check(tx_data[4:0] == crc5(tx_data[23:5]), $sformatf("CRC-5 of sent symbol %h", tx_data));
        check(tx_data[31:24] == ((tx_data[10:8] == NOP || tx_data[10:8] == TRUNK) ? 8'h1C : 8'h7C),
              $sformatf("delimiter of sent symbol %h", tx_data));
        if (tx_data[10:8] == TRUNK && tx_in_packet)
          trunk_inside_packet++;
        if (tx_data[10:8] == SOP)
          tx_in_packet = 1'b1;
        else if (tx_data[10:8] == EOP || tx_data[10:8] == STOMP || tx_data[10:8] == LINK_REQUEST)
          tx_in_packet = 1'b0;
      end
    end
  end

  // Index of the first symbol with this stype1 (and cmd for trunk-restart) at or after from, or -1
  function automatic int find_symbol(input int from, input logic [2:0] stype1, input logic [2:0] cmd = 3'b000);
    for (int i = from; i < tx_log.size(); i++)
      if (tx_log_symbol[i] && tx_log[i][10:8] == stype1 && (stype1 != TRUNK || tx_log[i][7:5] == cmd))
        return i;
    return -1;
  endfunction

  function automatic int find_stype0(input int from, input logic [2:0] stype0);
    for (int i = from; i < tx_log.size(); i++)
      if (tx_log_symbol[i] && tx_log[i][23:21] == stype0)
        return i;
    return -1;
  endfunction

  function automatic int count_symbols(input int from, input logic [2:0] stype1, input logic [2:0] cmd = 3'b000);
    int count;
    count = 0;
    for (int i = from; i < tx_log.size(); i++)
      if (tx_log_symbol[i] && tx_log[i][10:8] == stype1 && (stype1 != TRUNK || tx_log[i][7:5] == cmd))
        count++;
    return count;
  endfunction

  // RESTART CONTROLLER
  // Each level drops in the cycle after its sent pulse, as a controller flop would. A link-request
  // received can raise the request level at once, in the cycle of ev_link_request.
  logic request_level = 1'b0;
  logic ack_level = 1'b0;
  logic done_level = 1'b0;
  logic request_on_link_request = 1'b0;

  assign send_request = request_level || (request_on_link_request && ev_link_request);
  assign send_ack     = ack_level;
  assign send_done    = done_level;

  always @(posedge clk) begin
    if (sent_request)
      request_level <= 1'b0;
    else if (request_on_link_request && ev_link_request)
      request_level <= 1'b1;
    if (sent_ack)
      ack_level <= 1'b0;
    if (sent_done)
      done_level <= 1'b0;
  end

  // EVENT COUNTS
  int responses = 0;
  int link_requests = 0;
  int trunk_requests = 0;
  int trunk_acks = 0;
  int trunk_dones = 0;
  int restart_discards = 0;
  int rx_packets = 0;
  int rx_errors = 0;
  int retries = 0;
  int lost_packets = 0;
  int tx_packets = 0;
  int releases = 0;
  int rxw_ends = 0;
  int good_ends = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      responses        += got_response;
      link_requests    += ev_link_request;
      trunk_requests   += ev_trunk_request;
      trunk_acks       += ev_trunk_ack;
      trunk_dones      += ev_trunk_done;
      restart_discards += ev_restart_discard;
      rx_packets       += ev_rx_packet;
      rx_errors        += ev_rx_error;
      retries          += ev_retry;
      lost_packets     += ev_lost;
      tx_packets       += ev_tx_packet;
      releases         += free_valid;
      rxw_ends         += rxw_end;
      good_ends        += rxw_end && rxw_good;
    end
  end

  // TRANSMIT READY
  // Line rate takes two words in three cycles. A stall holds tx_ready low.
  bit line_rate = 1'b1;
  bit stall = 1'b0;
  int phase = 0;

  always @(negedge clk) begin
    phase = (phase + 1) % 3;
    tx_ready = !stall && (!line_rate || phase != 0);
  end

  // RECEIVE SIDE
  // rx_discard can be turned over in the middle of a packet
  longint discard_flip_cycle = -1;

  always @(negedge clk)
    if (cycle == discard_flip_cycle)
      rx_discard = !rx_discard;

  task automatic rx_word(input logic [31:0] data, input logic [3:0] k);
    @(negedge clk);
    rx_valid = 1'b1;
    rx_data  = data;
    rx_k     = k;
    @(negedge clk);
    rx_valid = 1'b0;
  endtask

  task automatic rx_symbol(input logic [2:0] stype0, input logic [4:0] param0, input logic [4:0] param1,
                           input logic [2:0] stype1, input logic [2:0] cmd = 3'b000);
    rx_word(symbol(stype0, param0, param1, stype1, cmd), 4'b1000);
  endtask

  task automatic rx_control(input logic [2:0] stype1, input logic [2:0] cmd = 3'b000);
    rx_symbol(STATUS, 5'd0, 5'h1F, stype1, cmd);
  endtask

  task automatic rx_bad_symbol(input logic [2:0] stype1, input logic [2:0] cmd);
    logic [31:0] word;
    word = symbol(STATUS, 5'd0, 5'h1F, stype1, cmd);
    word[0] = ~word[0];
    rx_word(word, 4'b1000);
  endtask

  // A packet of data_words link words, with a trunk-restart symbol after word insert_after if given
  task automatic rx_packet(input logic [4:0] ackid, input int data_words, input int insert_after = -1,
                           input logic [2:0] insert_cmd = REQUEST);
    logic [15:0] crc;
    logic [31:0] word;
    crc = 16'hFFFF;
    rx_control(SOP);
    for (int i = 0; i < data_words; i++) begin
      word = (i == 0) ? {ackid, 27'h0012345} : 32'hA5000000 + i;
      crc = crc16(crc, (i == 0) ? {6'd0, word[25:0]} : word);
      rx_word(word, 4'b0000);
      if (i == insert_after)
        rx_control(TRUNK, insert_cmd);
    end
    rx_word({crc, 16'h0000}, 4'b0000);
    rx_control(EOP);
  endtask

  // TRANSMIT SIDE
  // Packets enter as 16-byte fabric words with byte 0 clear, as the distributor delivers them
  logic [7:0] next_addr = '0;

  task automatic ingest(input int bytes, input int pause_after = -1, input int pause_cycles = 0);
    int words;
    words = (bytes + 15) / 16;
    for (int w = 0; w < words; w++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_sop   = w == 0;
      in_eop   = w == words - 1;
      in_empty = (w == words - 1) ? 4'((16 - bytes % 16) % 16) : 4'd0;
      in_addr  = next_addr;
      in_data  = {8'h00, 8'h0A, 16'(w), 96'h0102_0304_0506_0708_090A_0B0C} ^ {8'h00, 120'(bytes)};
      next_addr++;
      if (w == pause_after) begin
        @(negedge clk);
        in_valid = 1'b0;
        repeat (pause_cycles) @(negedge clk);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_sop   = 1'b0;
    in_eop   = 1'b0;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Link start: the link-request is answered with a link-response carrying ackid
  task automatic link_start(input logic [4:0] ackid);
    int from;
    int responses_before;
    from = tx_log.size();
    responses_before = responses;
    for (int i = 0; i < 60 && find_symbol(from, LINK_REQUEST) < 0; i++)
      wait_cycles(1);
    check(find_symbol(from, LINK_REQUEST) >= 0, "no link-request at link start");
    rx_symbol(LINK_RESPONSE, ackid, 5'b10000, NOP);
    wait_cycles(4);
    check(responses == responses_before + 1, "got_response did not pulse once for the link-response");
    check(status[24], "link not up after the link-response");
    check(status[4:0] == ackid, $sformatf("next ackID %0d after the link-response, expected %0d", status[4:0], ackid));
  endtask

  // SEQUENCE
  int mark;
  int index;
  int count_before;
  longint start_cycle;
  longint end_cycle;

  initial begin
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(2);
    enable = 1'b1;

    // LINK START
    link_start(5'd5);
    check(status[31:29] == 3'b000, "LINK_STATUS bits 31 to 29 not 0");

    // TRUNK SYMBOLS ON AN IDLE LINK
    mark = tx_log.size();
    @(negedge clk);
    request_level = 1'b1;
    wait_cycles(20);
    check(count_symbols(mark, TRUNK, REQUEST) == 1, "request not sent exactly once");
    check(!request_level, "request level not cleared by sent_request");
    mark = tx_log.size();
    @(negedge clk);
    ack_level  = 1'b1;
    done_level = 1'b1;
    wait_cycles(20);
    check(count_symbols(mark, TRUNK, ACKNOWLEDGE) == 1, "acknowledge not sent exactly once");
    check(count_symbols(mark, TRUNK, DONE) == 1, "done not sent exactly once");
    check(find_symbol(mark, TRUNK, ACKNOWLEDGE) < find_symbol(mark, TRUNK, DONE), "done sent before acknowledge");

    // A SYMBOL HELD AT THE PCS IS SENT ONCE
    mark = tx_log.size();
    @(negedge clk);
    stall = 1'b1;
    request_level = 1'b1;
    wait_cycles(12);
    stall = 1'b0;
    wait_cycles(12);
    check(count_symbols(mark, TRUNK, REQUEST) == 1, "request under a stall not sent exactly once");

    // TRUNK SYMBOL AHEAD OF A NEW PACKET
    mark = tx_log.size();
    @(negedge clk);
    done_level = 1'b1;
    ingest(32);
    wait_cycles(20);
    index = find_symbol(mark, SOP);
    check(index >= 0, "packet not sent");
    check(find_symbol(mark, TRUNK, DONE) >= 0 && find_symbol(mark, TRUNK, DONE) < index, "done not ahead of the packet");
    check(tx_log[index + 1][31:27] == 5'd5, "first packet does not carry ackID 5");
    rx_symbol(ACCEPTED, 5'd5, 5'h1F, NOP);
    wait_cycles(6);
    check(tx_packets == 1, "accepted packet not released");

    // HOLD PACKETS
    mark = tx_log.size();
    @(negedge clk);
    hold_packets = 1'b1;
    ingest(16);
    wait_cycles(30);
    check(find_symbol(mark, SOP) < 0, "packet started under hold_packets");
    @(negedge clk);
    hold_packets = 1'b0;
    wait_cycles(20);
    index = find_symbol(mark, SOP);
    check(index >= 0 && tx_log[index + 1][31:27] == 5'd6, "held packet not sent with ackID 6 after hold_packets");
    rx_symbol(ACCEPTED, 5'd6, 5'h1F, NOP);
    wait_cycles(6);

    // HOLD_PACKETS LETS A STARTED PACKET FINISH, AND A SYMBOL WAITS FOR ITS END
    mark = tx_log.size();
    ingest(256, 2, 30);
    @(negedge clk);
    hold_packets  = 1'b1;
    request_level = 1'b1;
    wait_cycles(120);
    check(count_symbols(mark, EOP) == 1, "started packet did not finish under hold_packets");
    check(count_symbols(mark, TRUNK, REQUEST) == 1, "request not sent after the packet");
    check(find_symbol(mark, TRUNK, REQUEST) > find_symbol(mark, EOP), "request sent inside the packet");
    check(trunk_inside_packet == 0, "trunk-restart symbol inside a packet");
    rx_symbol(ACCEPTED, 5'd7, 5'h1F, NOP);
    @(negedge clk);
    hold_packets = 1'b0;
    wait_cycles(6);
    check(tx_packets == 3, "packets 5 to 7 not all released");

    // AWAIT_RESTART RUNS THE ACKNOWLEDGE TIMER
    ack_timeout = 16'd40;
    mark = tx_log.size();
    wait_cycles(100);
    check(find_symbol(mark, LINK_REQUEST) < 0, "link-request on an idle link without await_restart");
    @(negedge clk);
    await_restart = 1'b1;
    start_cycle = cycle;
    wait_cycles(60);
    index = find_symbol(mark, LINK_REQUEST);
    check(index >= 0, "no link-request after the timeout under await_restart");
    check(index < 0 || tx_log_cycle[index] - start_cycle >= 40, "timeout under await_restart too early");
    @(negedge clk);
    await_restart = 1'b0;
    ack_timeout = 16'd1000;
    rx_symbol(LINK_RESPONSE, 5'd8, 5'b10000, NOP);
    wait_cycles(4);
    check(status[24] && status[4:0] == 5'd8, "link not up at ackID 8 after the timeout exchange");

    // RESTART_LINK WITH PACKETS HELD
    // Two packets sent and not accepted, one in progress and two not started: all five are lost.
    count_before = lost_packets;
    mark = tx_log.size();
    ingest(16);
    ingest(16);
    wait_cycles(20);
    ingest(276, 3, 40);
    ingest(16);
    fork
      ingest(16);
      begin
        wait_cycles(6);
        @(negedge clk);
        restart_link = 1'b1;
        @(negedge clk);
        restart_link = 1'b0;
      end
    join
    wait_cycles(10);
    check(count_symbols(mark, SOP) >= 3, "packets before the restart not started");
    index = find_symbol(mark, STOMP);
    check(index >= 0, "packet in progress not ended with stomp");
    check(find_symbol(index < 0 ? mark : index, LINK_REQUEST) > index, "no link-request after the stomp");
    check(!status[24], "link still up after restart_link");
    wait_cycles(40);
    check(lost_packets - count_before == 5, $sformatf("%0d packets counted lost at restart_link, expected 5", lost_packets - count_before));
    mark = tx_log.size();
    @(negedge clk);
    request_level = 1'b1;
    rx_symbol(LINK_RESPONSE, 5'd20, 5'b10000, NOP);
    wait_cycles(4);
    check(status[24] && status[4:0] == 5'd20, "link not up at the adopted ackID 20");
    ingest(16);
    wait_cycles(20);
    index = find_symbol(mark, SOP);
    check(count_symbols(mark, SOP) == 1, "not exactly one packet after the restart");
    check(index >= 0 && tx_log[index + 1][31:27] == 5'd20, "first packet after the restart does not carry ackID 20");
    check(find_symbol(mark, TRUNK, REQUEST) >= 0 && find_symbol(mark, TRUNK, REQUEST) < index, "request not ahead of the packet");
    rx_symbol(ACCEPTED, 5'd20, 5'h1F, NOP);
    wait_cycles(6);

    // RESTART_LINK DURING AN INGEST
    // The packet still coming in is dropped, and the link-request waits for its end.
    count_before = lost_packets;
    mark = tx_log.size();
    fork
      begin
        ingest(64, 1, 12);
        end_cycle = cycle;
      end
      begin
        wait_cycles(3);
        @(negedge clk);
        restart_link = 1'b1;
        @(negedge clk);
        restart_link = 1'b0;
      end
    join
    wait_cycles(30);
    index = find_symbol(mark, STOMP);
    check(index >= 0, "packet in progress at the restart not ended with stomp");
    index = find_symbol(mark, LINK_REQUEST);
    check(index >= 0 && tx_log_cycle[index] >= end_cycle, "link-request did not wait for the end of the ingest");
    check(lost_packets - count_before == 1, "packet in ingest not counted lost");
    rx_symbol(LINK_RESPONSE, 5'd21, 5'b10000, NOP);
    wait_cycles(4);
    mark = tx_log.size();
    ingest(16);
    wait_cycles(20);
    index = find_symbol(mark, SOP);
    check(count_symbols(mark, SOP) == 1 && tx_log[index + 1][31:27] == 5'd21, "packet after the dropped ingest not sent as ackID 21");
    rx_symbol(ACCEPTED, 5'd21, 5'h1F, NOP);
    wait_cycles(6);

    // RECEIVED TRUNK-RESTART SYMBOLS
    rx_control(TRUNK, REQUEST);
    rx_control(TRUNK, ACKNOWLEDGE);
    rx_control(TRUNK, DONE);
    rx_control(TRUNK, 3'b011);
    wait_cycles(4);
    check(trunk_requests == 1 && trunk_acks == 1 && trunk_dones == 1, "trunk-restart symbols not decoded once each");
    check(rx_errors == 0, "good trunk-restart symbols answered as errors");

    // A TRUNK-RESTART SYMBOL INSIDE A PACKET LEAVES IT ALONE
    mark = tx_log.size();
    rx_packet(5'd0, 4, 1, ACKNOWLEDGE);
    wait_cycles(6);
    check(trunk_acks == 2, "trunk symbol inside a packet not decoded");
    check(rx_packets == 1 && good_ends == 1, "packet with a trunk symbol inside not accepted whole");
    check(find_stype0(mark, ACCEPTED) >= 0 && tx_log[find_stype0(mark, ACCEPTED)][20:16] == 5'd0, "packet-accepted(0) not sent");

    // RX_DISCARD
    // The level counts at the start of a packet, so it is changed in the middle of each one here.
    mark = tx_log.size();
    @(negedge clk);
    rx_discard = 1'b1;
    discard_flip_cycle = cycle + 8;
    rx_packet(5'd1, 3);
    wait_cycles(6);
    check(restart_discards == 1, "ev_restart_discard did not pulse once");
    check(rx_packets == 2, "discarded packet not checked as good");
    check(rxw_ends == 2 && good_ends == 1, "discarded packet handed on as good");
    check(find_stype0(mark, ACCEPTED) >= 0 && tx_log[find_stype0(mark, ACCEPTED)][20:16] == 5'd1, "discarded packet not accepted");
    discard_flip_cycle = cycle + 8;
    rx_packet(5'd2, 3);
    @(negedge clk);
    rx_discard = 1'b0;
    wait_cycles(6);
    check(restart_discards == 1 && good_ends == 2, "packet started before rx_discard not kept");

    // RX_HOLD
    mark = tx_log.size();
    @(negedge clk);
    rx_hold = 1'b1;
    rx_packet(5'd3, 3);
    @(negedge clk);
    rx_hold = 1'b0;
    wait_cycles(6);
    check(retries == 1, "packet under rx_hold not retried");
    check(find_stype0(mark, RETRY) >= 0 && tx_log[find_stype0(mark, RETRY)][20:16] == 5'd3, "packet-retry(3) not sent");
    check(status[26], "receiver not input-retry-stopped under rx_hold");
    rx_control(TRUNK, DONE);
    wait_cycles(4);
    check(trunk_dones == 2, "trunk symbol not decoded in input-retry-stopped");
    rx_control(RESTART);
    rx_packet(5'd3, 3);
    wait_cycles(6);
    check(good_ends == 3 && !status[26], "retried packet not accepted after restart-from-retry");

    // BAD CRC-5 ON A TRUNK-RESTART SYMBOL
    mark = tx_log.size();
    rx_bad_symbol(TRUNK, REQUEST);
    wait_cycles(6);
    check(trunk_requests == 1, "trunk symbol with a bad CRC-5 decoded");
    check(rx_errors == 1 && status[27], "bad trunk symbol not answered as an error");
    index = find_stype0(mark, NOT_ACCEPTED);
    check(index >= 0 && tx_log[index][15:11] == 5'd2, "packet-not-accepted with cause 2 not sent");
    rx_control(TRUNK, ACKNOWLEDGE);
    wait_cycles(4);
    check(trunk_acks == 3, "trunk symbol not decoded in input-error-stopped");

    // LINK-REQUEST RECEIVED, AND A REQUEST RAISED IN THE SAME CYCLE
    mark = tx_log.size();
    request_on_link_request = 1'b1;
    rx_symbol(STATUS, 5'd21, 5'h1F, LINK_REQUEST, 3'b100);
    wait_cycles(12);
    request_on_link_request = 1'b0;
    check(link_requests == 1, "ev_link_request did not pulse once");
    check(!status[27], "receiver still input-error-stopped after the link-request");
    index = find_stype0(mark, LINK_RESPONSE);
    check(index >= 0, "no link-response");
    check(find_symbol(mark, TRUNK, REQUEST) >= index, "request sent ahead of the link-response");
    check(count_symbols(mark, TRUNK, REQUEST) == 1, "request after the link-request not sent once");

    // A SYMBOL BEHIND QUEUED ANSWERS STILL GOES AHEAD OF A PACKET
    // With the PCS stalled, five packets leave three answers queued behind the output and skid
    // registers. The done must follow them and still precede the packet.
    mark = tx_log.size();
    @(negedge clk);
    stall = 1'b1;
    for (int packet = 4; packet < 9; packet++)
      rx_packet(5'(packet), 3);
    @(negedge clk);
    done_level = 1'b1;
    ingest(16);
    wait_cycles(4);
    @(negedge clk);
    stall = 1'b0;
    wait_cycles(30);
    index = find_symbol(mark, SOP);
    check(index >= 0 && tx_log[index + 1][31:27] == 5'd22, "packet behind the answers not sent as ackID 22");
    check(find_symbol(mark, TRUNK, DONE) >= 0 && find_symbol(mark, TRUNK, DONE) < index, "done not ahead of the packet behind the answers");
    check(find_symbol(mark, TRUNK, DONE) >= 0 && tx_log[find_symbol(mark, TRUNK, DONE)][23:16] == {ACCEPTED, 5'd8},
          "done does not carry the last packet-accepted");
    rx_symbol(ACCEPTED, 5'd22, 5'h1F, NOP);
    wait_cycles(6);

    // END
    wait_cycles(10);
    check(trunk_inside_packet == 0, "trunk-restart symbol inside a packet");
    check(tx_packets == 6, $sformatf("%0d packets released as accepted, expected 6", tx_packets));
    check(lost_packets == 6, $sformatf("%0d packets released as lost, expected 6", lost_packets));
    check(releases == 12, $sformatf("%0d packets released from the store, expected 12", releases));
    $display("trk_link_restart: %0d words sent, %0d lost, %0d released", tx_log.size(), lost_packets, releases);
    if (errors == 0)
      $display("TRK_LINK_RESTART PASS");
    else
      $fatal(1, "TRK_LINK_RESTART FAIL: %0d checks failed", errors);
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "TRK_LINK_RESTART FAIL: time-out");
  end

endmodule
