// Trunk restart controller: role, per-link handshake flags, symbol requests and the restart timer.
module trk_restart (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      link_enable,
  input  logic [3:0]      link_up,
  input  logic [19:0]     gap_timeout,

  input  logic [3:0]      sent_request,
  input  logic [3:0]      sent_ack,
  input  logic [3:0]      sent_done,
  input  logic [3:0]      got_response,
  input  logic [3:0]      ev_link_request,
  input  logic [3:0]      ev_trunk_request,
  input  logic [3:0]      ev_trunk_ack,
  input  logic [3:0]      ev_trunk_done,

  input  logic            dist_idle,
  input  logic            flush_done,
  input  logic            out_idle,

  output logic            restarting,
  output logic            flush,
  output logic [3:0]      restart_link,
  output logic [3:0]      send_request,
  output logic [3:0]      send_ack,
  output logic [3:0]      send_done,
  output logic [3:0]      await_restart,
  output logic [3:0]      rx_discard,
  output logic [3:0]      rx_hold,

  output logic [7:0]      status,
  output logic [3:0][2:0] link_flags,
  output logic            ev_restart,
  output logic            ev_timeout
);

  // ROLE
  logic initiator;
  logic begin_pending;                // responder waits for the distributor to empty
  logic flush_busy;
  logic timed_out;

  // FLAGS PER LINK
  logic [3:0] seen;                   // a restart symbol of the partner arrived
  logic [3:0] fresh;                  // a request to answer, not cancelled by a link-request
  logic [3:0] requested;
  logic [3:0] acked;
  logic [3:0] done;                   // done received
  logic [3:0] request_wanted;
  logic [3:0] done_wanted;
  logic [3:0] relinking;              // restarted, link-response not yet taken

  // RESTART TIMER
  logic        timer_started;
  logic [19:0] timer_count;
  logic        timer_expired;

  // MODE SEEN BY THIS CYCLE'S EVENTS
  // A request at a running end makes it the responder at once, and every symbol of the same
  // cycle is taken as arriving during that restart.
  logic       start_responder;
  logic       restarting_now;
  logic       initiator_now;
  logic [3:0] exchange;

  assign start_responder = ~restarting & (ev_trunk_request != 4'd0);
  assign restarting_now  = restarting | start_responder;
  assign initiator_now   = initiator & ~start_responder;
  assign exchange        = ev_link_request | got_response;

  // END OF THE RESTART
  // A request arriving in the same cycle holds the end back by a cycle, so that it is taken
  // while the end still restarts.
  logic [3:0] wait_ack;
  logic [3:0] wait_done;
  logic [3:0] awaited;
  logic       symbols_complete;
  logic       flushed;
  logic       finish;

  always_comb
    for (int l = 0; l < 4; l++) begin
      wait_ack[l]  = link_enable[l] & initiator & ~acked[l];
      wait_done[l] = link_enable[l] & (~initiator | requested[l]) & ~done[l];
    end

  assign awaited          = wait_ack | wait_done;
  assign symbols_complete = awaited == 4'd0 & (acked | done) != 4'd0;
  assign flushed          = ~begin_pending & ~flush_busy & out_idle;
  assign finish           = restarting & flushed & (symbols_complete | timer_expired) &
                            ev_trunk_request == 4'd0;

  // RESPONDER START
  logic begin_now;

  assign begin_now = begin_pending & dist_idle;

  // NEXT FLAGS
  logic [3:0] seen_next;
  logic [3:0] fresh_next;
  logic [3:0] requested_next;
  logic [3:0] acked_next;
  logic [3:0] done_next;
  logic [3:0] request_wanted_next;
  logic [3:0] done_wanted_next;
  logic [3:0] relinking_next;

  always_comb
    for (int l = 0; l < 4; l++) begin
      logic clear;
      logic request_set;
      logic done_set;

      clear = start_responder;

      request_set = restarting_now & initiator_now & exchange[l] & ~acked[l];
      done_set    = (restarting_now & acked[l] & exchange[l]) |
                    (~restarting_now & initiator & exchange[l]) |
                    (restarting_now & initiator_now & ev_trunk_ack[l] & ~acked[l]);

      seen_next[l]      = (seen[l] & ~clear) |
                          (restarting_now & (ev_trunk_request[l] | ev_trunk_ack[l] | ev_trunk_done[l]));
      fresh_next[l]     = (fresh[l] & ~clear & ~ev_link_request[l] & ~sent_ack[l]) | ev_trunk_request[l];
      requested_next[l] = (requested[l] & ~clear) | ev_trunk_request[l];
      acked_next[l]     = (acked[l] & ~clear) | (restarting_now & initiator_now & ev_trunk_ack[l]);
      done_next[l]      = (done[l] & ~clear) | (restarting_now & ev_trunk_done[l]);

      request_wanted_next[l] = (request_wanted[l] & ~clear & ~sent_request[l]) | request_set;
      done_wanted_next[l]    = (done_wanted[l] & ~clear & ~sent_done[l]) | done_set;

      relinking_next[l] = (relinking[l] & link_enable[l] & ~got_response[l]) | (begin_now & link_enable[l]);

      // Done stays wanted past the end, because the initiator keeps announcing it.
      if (finish) begin
        seen_next[l]           = 1'b0;
        fresh_next[l]          = 1'b0;
        requested_next[l]      = 1'b0;
        acked_next[l]          = 1'b0;
        done_next[l]           = 1'b0;
        request_wanted_next[l] = 1'b0;
      end
    end

  // NEXT ROLE
  logic restarting_next;
  logic initiator_next;
  logic begin_pending_next;

  assign restarting_next    = restarting_now & ~finish;
  assign initiator_next     = initiator_now;
  assign begin_pending_next = start_responder | (begin_pending & ~begin_now);

  // ROLE AND FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restarting     <= 1'b1;
      initiator      <= 1'b1;
      begin_pending  <= 1'b0;
      flush_busy     <= 1'b0;
      timed_out      <= 1'b0;
      seen           <= '0;
      fresh          <= '0;
      requested      <= '0;
      acked          <= '0;
      done           <= '0;
      request_wanted <= '0;
      done_wanted    <= '0;
      relinking      <= '0;
    end else begin
      restarting     <= restarting_next;
      initiator      <= initiator_next;
      begin_pending  <= begin_pending_next;
      if (begin_now)
        flush_busy <= 1'b1;
      else if (flush_done)
        flush_busy <= 1'b0;
      if (finish)
        timed_out <= ~symbols_complete;
      seen           <= seen_next;
      fresh          <= fresh_next;
      requested      <= requested_next;
      acked          <= acked_next;
      done           <= done_next;
      request_wanted <= request_wanted_next;
      done_wanted    <= done_wanted_next;
      relinking      <= relinking_next;
    end
  end

  // RESTART TIMER
  // Runs from the first cycle with a link up and starts again at every acknowledge or done.
  logic symbol_heard;

  assign symbol_heard = (ev_trunk_ack | ev_trunk_done) != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_started <= 1'b0;
      timer_count   <= '0;
      timer_expired <= 1'b0;
    end else if (!restarting || finish) begin
      timer_started <= 1'b0;
      timer_count   <= '0;
      timer_expired <= 1'b0;
    end else begin
      if (link_up != 4'd0)
        timer_started <= 1'b1;
      if (symbol_heard) begin
        timer_count   <= '0;
        timer_expired <= 1'b0;
      end else if ((timer_started | link_up != 4'd0) & ~timer_expired) begin
        timer_count   <= timer_count + 20'd1;
        timer_expired <= timer_count + 20'd1 >= gap_timeout;
      end
    end
  end

  // LINK CONTROLS
  // Every control leaves from a flop. A symbol request falls in the cycle after its sent pulse.
  // Symbols wait for a link that is up and, at a responder, for its own link restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush         <= 1'b0;
      restart_link  <= '0;
      send_request  <= '0;
      send_ack      <= '0;
      send_done     <= '0;
      await_restart <= '0;
      rx_discard    <= '0;
      rx_hold       <= '0;
      ev_restart    <= 1'b0;
      ev_timeout    <= 1'b0;
    end else begin
      flush        <= begin_now;
      restart_link <= begin_now ? link_enable : 4'd0;
      for (int l = 0; l < 4; l++) begin
        logic ready;
        logic discarding;
        ready      = link_up[l] & ~relinking_next[l] & ~begin_pending_next;
        discarding = restarting_next & initiator_next & ~seen_next[l];

        send_ack[l]      <= restarting_next & fresh_next[l] & ready;
        send_request[l]  <= restarting_next & initiator_next & request_wanted_next[l] &
                            ~acked_next[l] & ready;
        send_done[l]     <= done_wanted_next[l] & ready;
        await_restart[l] <= restarting_next & ready &
                            ((initiator_next & ~acked_next[l]) |
                             ((~initiator_next | requested_next[l]) & ~done_next[l]));
        rx_discard[l]    <= discarding;
        rx_hold[l]       <= restarting_next & ~discarding;
      end
      ev_restart <= finish;
      ev_timeout <= finish & ~symbols_complete;
    end
  end

  // STATUS
  assign status = {awaited & {4{restarting}}, 1'b0, timed_out, initiator, restarting};

  always_comb
    for (int l = 0; l < 4; l++)
      link_flags[l] = {acked[l], done[l], seen[l]};

endmodule
