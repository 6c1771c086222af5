// Link transmitter with packet table, store fetch, CRC insertion and replay.
module trk_link_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [15:0]  ack_timeout,

  output logic         tx_valid,
  output logic [31:0]  tx_data,
  output logic [3:0]   tx_k,
  input  logic         tx_ready,

  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_empty,
  input  logic [7:0]   in_addr,
  input  logic [127:0] in_data,

  output logic         rd_req,
  output logic [8:0]   rd_row,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [63:0]  rd_data,

  output logic         free_valid,
  output logic [4:0]   free_words,

  input  logic         ack_valid,        // acknowledgement to send for the receiver
  input  logic [2:0]   ack_type,
  input  logic [4:0]   ack_param0,
  input  logic [4:0]   ack_param1,
  input  logic         rcv_valid,        // stype0 received from the partner
  input  logic [2:0]   rcv_type,
  input  logic [4:0]   rcv_param,
  input  logic [4:0]   rx_expected,

  input  logic         restart_link,     // start again as after enable, dropping every held packet
  input  logic         hold_packets,
  input  logic         await_restart,    // keep the acknowledge timer running
  input  logic         send_request,     // trunk-restart symbols, each held until sent
  input  logic         send_ack,
  input  logic         send_done,
  output logic         sent_request,
  output logic         sent_ack,
  output logic         sent_done,
  output logic         took_response,

  output logic [4:0]   next_ackid,
  output logic [4:0]   oldest_ackid,
  output logic         link_up,
  output logic         link_enabled,
  output logic         wait_response,
  output logic         ev_tx_packet,
  output logic [4:0]   ev_lost
);

  import trk_link_pkg::*;

  // Held packets are kept in a ring of 32 slots. The ackID of slot q is q + ack_offset,
  // so renumbering after a link-response only changes ack_offset.
  logic [4:0]  head_q;          // oldest slot not yet released
  logic [4:0]  acc_q;           // oldest slot not accepted
  logic [4:0]  send_q;          // next slot to start
  logic [4:0]  cur_q;           // slot in progress on the link
  logic [4:0]  fetch_q;         // slot being fetched into the FIFO
  logic [4:0]  tail_q;          // slot being ingested
  logic [4:0]  lost_start;      // slots lost_start up to lost_end are released as lost
  logic [4:0]  lost_end;
  logic [4:0]  ack_offset;

  logic        lreq_pending;
  logic        restart_pending;
  logic [15:0] timer;

  logic        packet_active;
  logic [6:0]  word_index;
  logic [15:0] crc;
  logic [15:0] held_low;
  logic [6:0]  cur_length;
  logic        cur_complete;

  // INGEST
  logic       ingest_active;
  logic [4:0] ingest_words;
  logic [6:0] ingest_length;
  logic [2:0] ingest_words_last;   // link words in the end word
  logic       ingest_end;
  logic [4:0] tail_next;

  assign ingest_words_last = 3'd4 - 3'(in_empty >> 2);
  assign ingest_length = {ingest_words, 2'b00} + {4'd0, ingest_words_last};
  assign ingest_end = in_valid && in_eop;
  assign tail_next  = ingest_end ? tail_q + 5'd1 : tail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q        <= '0;
      ingest_active <= 1'b0;
      ingest_words  <= '0;
    end else if (in_valid) begin
      ingest_active <= !in_eop;
      ingest_words  <= in_eop ? 5'd0 : ingest_words + 5'd1;
      if (in_eop)
        tail_q <= tail_q + 5'd1;
    end
  end

  // LINK RESTART
  // A packet still coming in at a restart was taken before it and is dropped as well. Its end
  // acts as a second restart, and the link-request waits for it so that the link-response
  // numbers the first packet after it.
  logic dropping;
  logic restart_now;

  assign restart_now = restart_link || (dropping && ingest_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dropping <= 1'b0;
    else if (restart_now)
      dropping <= in_valid ? !in_eop : ingest_active;
  end

  // PACKET TABLE
  logic [7:0] start_table [32];
  logic [6:0] length_table [32];

  for (genvar slot = 0; slot < 32; slot++) begin : g_table
    logic row_clk;

    trk_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && (in_sop || in_eop) && tail_q == 5'(slot)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    logic [7:0] start;
    logic [6:0] length;

    always_ff @(posedge row_clk) begin
      if (in_sop)
        start <= in_addr;
      if (in_eop)
        length <= ingest_length;
    end

    assign start_table[slot]  = start;
    assign length_table[slot] = length;
  end

  // RECEIVED ACKNOWLEDGEMENTS
  logic [4:0]  rcv_slot;
  logic [4:0]  sent_span;
  logic [4:0]  rcv_distance;
  logic        rcv_outstanding;
  logic        rcv_in_window;
  logic        halted;
  logic        got_accept;
  logic        got_retry;
  logic        got_reject;
  logic        got_response;
  logic        timer_run;
  logic        timer_expired;
  logic        stop;
  logic        flush;
  logic [15:0] timer_limit;

  assign rcv_slot        = rcv_param - ack_offset;
  assign sent_span       = send_q - acc_q;
  assign rcv_distance    = rcv_slot - acc_q;
  assign rcv_outstanding = rcv_distance < sent_span;
  assign rcv_in_window   = rcv_distance <= sent_span;
  assign halted          = lreq_pending || restart_pending || wait_response;

  assign got_accept   = enable && rcv_valid && rcv_type == S0_ACCEPTED && rcv_outstanding;
  assign got_retry    = enable && rcv_valid && rcv_type == S0_RETRY && rcv_outstanding && !halted;
  assign got_reject   = enable && rcv_valid && !halted &&
                        (rcv_type == S0_NOT_ACCEPTED || (rcv_type == S0_RETRY && !rcv_outstanding));
  assign got_response = enable && rcv_valid && rcv_type == S0_RESPONSE && wait_response && !restart_now;

  // Acknowledge timer. The compare is registered, so the limit is taken one lower, and limits
  // of 0 to 2 all behave as 2.
  logic timer_hit;
  logic timer_clear;

  assign timer_limit   = (ack_timeout <= 16'd2) ? 16'd0 : ack_timeout - 16'd2;
  assign timer_run     = enable && !lreq_pending && !restart_pending &&
                         (wait_response || acc_q != send_q || await_restart);
  assign timer_expired = timer_run && timer_hit;

  assign stop  = got_reject || (timer_expired && !wait_response);
  assign flush = !enable || stop || got_retry || got_response || restart_now;

  // TRANSMIT FIFO
  logic [31:0] fifo_mem [16];
  logic [4:0]  fifo_wp;
  logic [4:0]  fifo_rp;
  logic [4:0]  fifo_count;
  logic [31:0] fifo_head;
  logic [31:0] write_lane [4];
  logic [31:0] bank_data [4];
  logic        fifo_empty;
  logic [2:0]  fill_count;
  logic        fill_from_store;

  // The read side selects with a one-hot copy of the read pointer, to keep the decode off the
  // path into the CRC.
  logic [15:0] read_select;

  assign fifo_count = fifo_wp - fifo_rp;
  assign fifo_empty = fifo_wp == fifo_rp;

  always_comb begin
    fifo_head = '0;
    for (int entry = 0; entry < 16; entry++)
      fifo_head |= {32{read_select[entry]}} & fifo_mem[entry];
  end

  // STORE FETCH
  logic [6:0] fetch_offset;     // row within the fetched packet
  logic       rd_two;           // the requested row carries two link words
  logic       rd_discard;       // the requested row was flushed before its grant
  logic [2:0] pipe_valid;
  logic [2:0] pipe_two;
  logic [2:0] pipe_discard;

  logic       fetch_complete;
  logic [6:0] fetch_length;
  logic [7:0] fetch_start;
  logic [6:0] fetch_rows;
  logic       fetch_row_ready;
  logic       fetch_done;
  logic       granted;
  logic [3:0] inflight;
  logic       room_for_row;
  logic       issue;
  logic       bypass;
  logic       bypass_ready;
  logic       idle_pipe;

  assign fetch_complete  = fetch_q != tail_q;
  assign fetch_length    = length_table[fetch_q];
  assign fetch_start     = start_table[fetch_q];
  assign fetch_rows      = 7'((fetch_length + 7'd1) >> 1);
  assign fetch_row_ready = fetch_complete ? (fetch_offset < fetch_rows)
                                          : (ingest_active && fetch_offset[6:1] < {1'b0, ingest_words});
  assign fetch_done      = fetch_complete && fetch_offset >= fetch_rows;
  assign granted         = rd_req && rd_gnt;

  always_comb begin
    inflight = '0;
    for (int stage = 0; stage < 3; stage++)
      if (pipe_valid[stage] && !pipe_discard[stage])
        inflight = inflight + (pipe_two[stage] ? 4'd2 : 4'd1);
    if (rd_req && !rd_discard)
      inflight = inflight + (rd_two ? 4'd2 : 4'd1);
  end

  // Keep room for one more row behind everything already requested
  assign room_for_row = {1'b0, fifo_count} + {2'b00, inflight} <= 6'd14;

  assign issue = enable && !flush && (!rd_req || granted) && fetch_row_ready && room_for_row;

  // Ingest words go straight into the FIFO while the fetch has caught up with the store writes
  assign idle_pipe    = !(rd_req && !rd_discard) && (pipe_valid & ~pipe_discard) == 3'b000;
  assign bypass_ready = in_valid && fetch_q == tail_q && fetch_offset == {1'b0, ingest_words, 1'b0} &&
                        idle_pipe && fifo_count <= 5'd12;
  assign bypass       = enable && !flush && bypass_ready;

  // Store data and bypass never meet, because a bypass needs an empty read pipe. The FIFO entries
  // are written without regard to flush, which only resets the pointers.
  assign fill_from_store = rd_valid && !pipe_discard[2];

  // OUTPUT SELECTION
  // The next word is chosen whenever the skid behind the output register is empty, so tx_ready
  // only steers the output and skid registers.
  logic        out_space;
  logic        skid_valid;
  logic [2:0]  ack_wp;
  logic [2:0]  ack_rp;
  logic [12:0] ack_fifo [4];
  logic [2:0]  ack_count;
  logic        ack_waiting;
  logic [2:0]  symbol_type0;
  logic [4:0]  symbol_param0;
  logic [4:0]  symbol_param1;
  logic        at_final;
  logic        past_final;
  logic        word_ready;
  logic        can_start;
  logic        send_symbol;
  logic        send_word;
  logic [2:0]  symbol_type1;
  logic [2:0]  symbol_cmd;
  logic        start_now;
  logic        end_packet;
  logic        sent_lreq;
  logic        sent_restart;
  logic        consume;
  logic [31:0] packet_word;
  logic [31:0] crc_data;
  logic [4:0]  cur_ackid;

  assign out_space     = !skid_valid;
  assign ack_count     = ack_wp - ack_rp;
  assign ack_waiting   = ack_wp != ack_rp;
  assign symbol_type0  = ack_waiting ? ack_fifo[ack_rp[1:0]][12:10] : S0_STATUS;
  assign symbol_param0 = ack_waiting ? ack_fifo[ack_rp[1:0]][9:5] : rx_expected;
  assign symbol_param1 = ack_waiting ? ack_fifo[ack_rp[1:0]][4:0] : BUFFER_STATUS;

  assign at_final   = cur_complete && word_index == cur_length;
  assign past_final = cur_complete && word_index > cur_length;
  assign word_ready = !fifo_empty || at_final;

  // TRUNK-RESTART SYMBOLS
  // A symbol in the output register is not chosen again, because its request stays up until
  // the PCS has taken it. The symbol waits for every answer queued before it and carries the
  // last one. A request goes ahead of an acknowledge due with it, or a partner that was also
  // reset could hold every acknowledgement, end its restart and take the request for a new one.
  logic        tx_symbol;
  logic        out_trunk;
  logic        trunk_ack;
  logic        trunk_request;
  logic        trunk_done;
  logic        trunk_due;
  logic        answers_sent;
  logic [2:0]  trunk_cmd;

  assign out_trunk     = tx_valid && tx_symbol && tx_data[10:8] == S1_TRUNK;
  assign trunk_ack     = send_ack && !(out_trunk && tx_data[7:5] == CMD_TRUNK_ACK);
  assign trunk_request = send_request && !(out_trunk && tx_data[7:5] == CMD_TRUNK_REQUEST);
  assign trunk_done    = send_done && !(out_trunk && tx_data[7:5] == CMD_TRUNK_DONE);
  assign trunk_due     = trunk_ack || trunk_request || trunk_done;
  assign answers_sent  = ack_count <= 3'd1 && !ack_valid;
  assign trunk_cmd     = trunk_request ? CMD_TRUNK_REQUEST : trunk_ack ? CMD_TRUNK_ACK : CMD_TRUNK_DONE;

  assign sent_request = out_trunk && tx_ready && tx_data[7:5] == CMD_TRUNK_REQUEST;
  assign sent_ack     = out_trunk && tx_ready && tx_data[7:5] == CMD_TRUNK_ACK;
  assign sent_done    = out_trunk && tx_ready && tx_data[7:5] == CMD_TRUNK_DONE;

  assign can_start  = link_up && !halted && !fifo_empty && !hold_packets && !trunk_due;

  always_comb begin
    send_symbol  = 1'b0;
    send_word    = 1'b0;
    symbol_type1 = S1_NOP;
    symbol_cmd   = 3'b000;
    start_now    = 1'b0;
    end_packet   = 1'b0;
    sent_lreq    = 1'b0;
    sent_restart = 1'b0;
    if (enable && out_space) begin
      if (packet_active) begin
        if (lreq_pending || restart_pending) begin
          send_symbol  = 1'b1;
          symbol_type1 = S1_STOMP;
          end_packet   = 1'b1;
        end else if (past_final) begin
          send_symbol  = 1'b1;
          symbol_type1 = S1_EOP;
          end_packet   = 1'b1;
        end else if ((ack_waiting && word_index != 7'd0) || !word_ready) begin
          // An acknowledgement waits one word after the SOP, so the first word follows at once
          send_symbol  = 1'b1;
        end else begin
          send_word    = 1'b1;
        end
      end else if (lreq_pending && !dropping) begin
        send_symbol  = 1'b1;
        symbol_type1 = S1_LINK_REQUEST;
        symbol_cmd   = CMD_INPUT_STATUS;
        sent_lreq    = 1'b1;
      end else if (restart_pending) begin
        send_symbol  = 1'b1;
        symbol_type1 = S1_RESTART;
        sent_restart = 1'b1;
      end else if (trunk_due && !lreq_pending && answers_sent) begin
        send_symbol  = 1'b1;
        symbol_type1 = S1_TRUNK;
        symbol_cmd   = trunk_cmd;
      end else if (can_start) begin
        send_symbol  = 1'b1;
        symbol_type1 = S1_SOP;
        start_now    = 1'b1;
      end else if (ack_waiting) begin
        send_symbol  = 1'b1;
      end
    end
  end

  assign consume = send_word && !at_final;
  assign timer_clear = !timer_run || timer_expired || got_accept || got_retry || got_response || sent_lreq;

  // PACKET WORD AND CRC
  // Beyond 80 bytes the link words carry the data shifted by two bytes behind the interim CRC.
  assign cur_ackid = cur_q + ack_offset;

  always_comb begin
    if (at_final)
      packet_word = (cur_length > 7'd20) ? {held_low, crc16_half(crc, held_low)} : {crc, 16'h0000};
    else if (word_index == 7'd0)
      packet_word = {cur_ackid, fifo_head[26:0]};
    else if (word_index == 7'd20)
      packet_word = {crc, fifo_head[31:16]};
    else if (word_index > 7'd20)
      packet_word = {held_low, fifo_head[31:16]};
    else
      packet_word = fifo_head;
    crc_data = (word_index == 7'd0) ? {6'd0, fifo_head[25:0]} : packet_word;
  end

  // NEXT SEND SLOT
  logic [4:0] send_next;
  logic [4:0] cur_next;
  logic [4:0] acc_next;

  always_comb begin
    send_next = start_now ? send_q + 5'd1 : send_q;
    if (!enable)
      send_next = tail_q;
    else if (restart_now)
      send_next = tail_next;
    else if (got_retry)
      send_next = rcv_slot;
    else if (got_response)
      send_next = rcv_in_window ? rcv_slot : acc_q;
  end

  always_comb begin
    acc_next = acc_q;
    if (got_accept)
      acc_next = rcv_slot + 5'd1;
    else if (got_response && rcv_in_window)
      acc_next = rcv_slot;
  end

  logic [6:0] send_length;

  assign cur_next    = start_now ? send_q : cur_q;
  assign send_length = length_table[send_q];

  // LINK CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q           <= '0;
      send_q          <= '0;
      cur_q           <= '0;
      ack_offset      <= '0;
      lreq_pending    <= 1'b1;
      restart_pending <= 1'b0;
      wait_response   <= 1'b0;
      link_up         <= 1'b0;
      took_response   <= 1'b0;
      timer           <= '0;
      timer_hit       <= 1'b0;
    end else begin
      send_q <= send_next;
      cur_q  <= cur_next;

      if (!enable)
        acc_q <= tail_q;
      else if (restart_now)
        acc_q <= tail_next;
      else
        acc_q <= acc_next;

      // A link-response outside the sent range comes from a restarted partner. Its ackID is
      // adopted for the oldest held packet, and every held packet is sent again.
      if (got_response && !rcv_in_window)
        ack_offset <= rcv_param - acc_q;

      if (!enable || restart_now || stop || (timer_expired && wait_response))
        lreq_pending <= 1'b1;
      else if (got_response || sent_lreq)
        lreq_pending <= 1'b0;

      if (!enable || restart_now || got_response)
        wait_response <= 1'b0;
      else if (sent_lreq)
        wait_response <= 1'b1;

      if (!enable || restart_now || sent_restart)
        restart_pending <= 1'b0;
      else if (got_retry)
        restart_pending <= 1'b1;

      if (!enable || restart_now)
        link_up <= 1'b0;
      else if (got_response)
        link_up <= 1'b1;

      took_response <= got_response;

      if (timer_clear)
        timer <= '0;
      else
        timer <= timer + 16'd1;
      timer_hit <= !timer_clear && timer >= timer_limit;
    end
  end

  // RELEASE
  logic release_now;
  logic release_lost;
  logic [6:0] release_length;
  logic [4:0] adopt_lost;

  assign release_now    = head_q != acc_q;
  assign release_lost   = release_now && head_q == lost_start && lost_start != lost_end;
  assign release_length = length_table[head_q];
  assign adopt_lost     = (got_response && !rcv_in_window) ? sent_span : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q       <= '0;
      lost_start   <= '0;
      lost_end     <= '0;
      free_valid   <= 1'b0;
      free_words   <= '0;
      ev_tx_packet <= 1'b0;
      ev_lost      <= '0;
    end else begin
      free_valid   <= release_now;
      free_words   <= 5'((release_length + 7'd3) >> 2);
      ev_tx_packet <= release_now && !release_lost;
      ev_lost      <= adopt_lost + {4'd0, release_lost};
      if (release_now)
        head_q <= head_q + 5'd1;

      // Packets not accepted when the link is disabled or restarted are released as lost
      if (release_lost)
        lost_start <= head_q + 5'd1;
      else if ((!enable || restart_now) && lost_start == lost_end)
        lost_start <= acc_next;
      if (!enable)
        lost_end <= tail_q;
      else if (restart_now)
        lost_end <= tail_next;
    end
  end

  // FETCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_q      <= '0;
      fetch_offset <= '0;
      rd_req       <= 1'b0;
      rd_row       <= '0;
      rd_two       <= 1'b0;
      rd_discard   <= 1'b0;
      pipe_valid   <= '0;
      pipe_two     <= '0;
      pipe_discard <= '0;
    end else begin
      if (flush) begin
        fetch_q      <= send_next;
        fetch_offset <= '0;
      end else if (bypass) begin
        if (in_eop) begin
          fetch_q      <= fetch_q + 5'd1;
          fetch_offset <= '0;
        end else begin
          fetch_offset <= fetch_offset + 7'd2;
        end
      end else if (fetch_done) begin
        fetch_q      <= fetch_q + 5'd1;
        fetch_offset <= '0;
      end else if (issue) begin
        fetch_offset <= fetch_offset + 7'd1;
      end

      // A request stays up until granted. A flushed request still waits for its grant, and its
      // data is dropped.
      if (issue) begin
        rd_req     <= 1'b1;
        rd_row     <= {fetch_start + {2'b00, fetch_offset[6:1]}, fetch_offset[0]};
        rd_two     <= !(fetch_complete && {fetch_offset[5:0], 1'b1} == fetch_length);
        rd_discard <= 1'b0;
      end else if (granted) begin
        rd_req     <= 1'b0;
        rd_discard <= 1'b0;
      end else if (flush && rd_req) begin
        rd_discard <= 1'b1;
      end

      pipe_valid   <= {pipe_valid[1:0], granted};
      pipe_two     <= {pipe_two[1:0], rd_two};
      pipe_discard <= {pipe_discard[1:0] | {2{flush}}, rd_discard || flush};
    end
  end

  // FIFO WRITE
  always_comb begin
    write_lane[0] = in_data[127:96];
    write_lane[1] = in_data[95:64];
    write_lane[2] = in_data[63:32];
    write_lane[3] = in_data[31:0];
    fill_count    = 3'd0;
    if (fill_from_store) begin
      write_lane[0] = rd_data[63:32];
      write_lane[1] = rd_data[31:0];
      fill_count    = pipe_two[2] ? 3'd2 : 3'd1;
    end else if (bypass_ready) begin
      fill_count = in_eop ? ingest_words_last : 3'd4;
    end
    for (int bank = 0; bank < 4; bank++)
      bank_data[bank] = write_lane[2'(bank) - fifo_wp[1:0]];
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_fifo
    logic       entry_clk;
    logic [3:0] position;

    assign position = 4'(entry) - fifo_wp[3:0];

    trk_clock_gate u_gate (
      .clk       (clk),
      .enable    ({1'b0, position} < {2'b00, fill_count}),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [31:0] value;

    always_ff @(posedge entry_clk)
      value <= bank_data[entry % 4];

    assign fifo_mem[entry] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wp     <= '0;
      fifo_rp     <= '0;
      read_select <= 16'd1;
    end else if (flush) begin
      fifo_wp     <= '0;
      fifo_rp     <= '0;
      read_select <= 16'd1;
    end else begin
      fifo_wp <= fifo_wp + {2'b00, fill_count};
      if (consume) begin
        fifo_rp     <= fifo_rp + 5'd1;
        read_select <= {read_select[14:0], read_select[15]};
      end
    end
  end

  // ACKNOWLEDGEMENT QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_wp <= '0;
      ack_rp <= '0;
    end else if (!enable) begin
      ack_wp <= '0;
      ack_rp <= '0;
    end else begin
      if (ack_valid && (ack_wp - ack_rp) != 3'd4)
        ack_wp <= ack_wp + 3'd1;
      if (send_symbol && ack_waiting)
        ack_rp <= ack_rp + 3'd1;
    end
  end

  always_ff @(posedge clk)
    if (ack_valid && (ack_wp - ack_rp) != 3'd4)
      ack_fifo[ack_wp[1:0]] <= {ack_type, ack_param0, ack_param1};

  // PACKET SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      word_index    <= '0;
      cur_length    <= '0;
      cur_complete  <= 1'b0;
    end else begin
      if (!enable || end_packet)
        packet_active <= 1'b0;
      else if (start_now)
        packet_active <= 1'b1;

      if (start_now)
        word_index <= '0;
      else if (send_word)
        word_index <= word_index + 7'd1;

      // The length of the packet in progress is read one cycle ahead, so a write at its end
      // is taken from the ingest side.
      if (start_now)
        cur_length <= (ingest_end && tail_q == send_q) ? ingest_length : send_length;
      else if (ingest_end && tail_q == cur_q)
        cur_length <= ingest_length;
      cur_complete <= start_now ? send_q != tail_next : cur_q != tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now)
      crc <= 16'hFFFF;
    else if (consume)
      crc <= crc16_word(crc, crc_data);
    if (consume && word_index >= 7'd20)
      held_low <= fifo_head[15:0];
  end

  // OUTPUT AND SKID REGISTERS
  logic        drain;
  logic        next_valid;
  logic [32:0] next_word;            // control flag and data
  logic [32:0] skid_word;
  logic        out_clk;
  logic        skid_clk;

  assign drain      = !tx_valid || tx_ready;
  assign next_valid = send_symbol || send_word;
  assign next_word  = {send_symbol,
                       send_symbol ? symbol_word(symbol_type0, symbol_param0, symbol_param1, symbol_type1, symbol_cmd)
                                   : packet_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!enable) begin
      tx_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (drain) begin
      tx_valid   <= skid_valid || next_valid;
      skid_valid <= 1'b0;
    end else if (next_valid) begin
      skid_valid <= 1'b1;
    end
  end

  trk_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (drain),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  trk_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (out_space),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  // Only character 0 of a word is ever a control character
  always_ff @(posedge out_clk)
    {tx_symbol, tx_data} <= skid_valid ? skid_word : next_word;

  always_ff @(posedge skid_clk)
    skid_word <= next_word;

  assign tx_k = {tx_symbol, 3'b000};

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_ackid   <= '0;
      oldest_ackid <= '0;
      link_enabled <= 1'b0;
    end else begin
      next_ackid   <= send_q + ack_offset;
      oldest_ackid <= acc_q + ack_offset;
      link_enabled <= enable;
    end
  end

endmodule
