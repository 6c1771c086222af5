diff -ruN a/rtl/srio_trunk.sv b/rtl/srio_trunk.sv
--- a/rtl/srio_trunk.sv	2026-12-23 08:57:39.616395942 +0000
+++ b/rtl/srio_trunk.sv	2026-12-23 08:57:39.621149267 +0000
@@ -124,10 +124,10 @@
   logic            out_idle;
   logic [3:0]      link_up;
   logic [3:0]      restart_link;
-  logic [3:0]      send_request, send_ack, send_done;
+  logic [3:0]      send_request, send_ack, send_done, send_finish;
   logic [3:0]      await_restart, rx_discard, rx_hold;
-  logic [3:0]      sent_request, sent_ack, sent_done, got_response;
-  logic [3:0]      ev_link_request, ev_trunk_request, ev_trunk_ack, ev_trunk_done;
+  logic [3:0]      sent_request, sent_ack, sent_done, sent_finish, got_response;
+  logic [3:0]      ev_link_request, ev_trunk_request, ev_trunk_ack, ev_trunk_done, ev_trunk_finish;
   logic [3:0]      ev_restart_discard;
   logic [7:0]      restart_status;
   logic [3:0][2:0] restart_flags;
@@ -277,6 +277,7 @@
     .send_request       (send_request[0]),
     .send_ack           (send_ack[0]),
     .send_done          (send_done[0]),
+    .send_finish        (send_finish[0]),
     .hold_packets       (restarting),
     .await_restart      (await_restart[0]),
     .rx_discard         (rx_discard[0]),
@@ -284,11 +285,13 @@
     .sent_request       (sent_request[0]),
     .sent_ack           (sent_ack[0]),
     .sent_done          (sent_done[0]),
+    .sent_finish        (sent_finish[0]),
     .got_response       (got_response[0]),
     .ev_link_request    (ev_link_request[0]),
     .ev_trunk_request   (ev_trunk_request[0]),
     .ev_trunk_ack       (ev_trunk_ack[0]),
     .ev_trunk_done      (ev_trunk_done[0]),
+    .ev_trunk_finish    (ev_trunk_finish[0]),
     .ev_restart_discard (ev_restart_discard[0])
   );
 
@@ -335,6 +338,7 @@
     .send_request       (send_request[1]),
     .send_ack           (send_ack[1]),
     .send_done          (send_done[1]),
+    .send_finish        (send_finish[1]),
     .hold_packets       (restarting),
     .await_restart      (await_restart[1]),
     .rx_discard         (rx_discard[1]),
@@ -342,11 +346,13 @@
     .sent_request       (sent_request[1]),
     .sent_ack           (sent_ack[1]),
     .sent_done          (sent_done[1]),
+    .sent_finish        (sent_finish[1]),
     .got_response       (got_response[1]),
     .ev_link_request    (ev_link_request[1]),
     .ev_trunk_request   (ev_trunk_request[1]),
     .ev_trunk_ack       (ev_trunk_ack[1]),
     .ev_trunk_done      (ev_trunk_done[1]),
+    .ev_trunk_finish    (ev_trunk_finish[1]),
     .ev_restart_discard (ev_restart_discard[1])
   );
 
@@ -393,6 +399,7 @@
     .send_request       (send_request[2]),
     .send_ack           (send_ack[2]),
     .send_done          (send_done[2]),
+    .send_finish        (send_finish[2]),
     .hold_packets       (restarting),
     .await_restart      (await_restart[2]),
     .rx_discard         (rx_discard[2]),
@@ -400,11 +407,13 @@
     .sent_request       (sent_request[2]),
     .sent_ack           (sent_ack[2]),
     .sent_done          (sent_done[2]),
+    .sent_finish        (sent_finish[2]),
     .got_response       (got_response[2]),
     .ev_link_request    (ev_link_request[2]),
     .ev_trunk_request   (ev_trunk_request[2]),
     .ev_trunk_ack       (ev_trunk_ack[2]),
     .ev_trunk_done      (ev_trunk_done[2]),
+    .ev_trunk_finish    (ev_trunk_finish[2]),
     .ev_restart_discard (ev_restart_discard[2])
   );
 
@@ -451,6 +460,7 @@
     .send_request       (send_request[3]),
     .send_ack           (send_ack[3]),
     .send_done          (send_done[3]),
+    .send_finish        (send_finish[3]),
     .hold_packets       (restarting),
     .await_restart      (await_restart[3]),
     .rx_discard         (rx_discard[3]),
@@ -458,11 +468,13 @@
     .sent_request       (sent_request[3]),
     .sent_ack           (sent_ack[3]),
     .sent_done          (sent_done[3]),
+    .sent_finish        (sent_finish[3]),
     .got_response       (got_response[3]),
     .ev_link_request    (ev_link_request[3]),
     .ev_trunk_request   (ev_trunk_request[3]),
     .ev_trunk_ack       (ev_trunk_ack[3]),
     .ev_trunk_done      (ev_trunk_done[3]),
+    .ev_trunk_finish    (ev_trunk_finish[3]),
     .ev_restart_discard (ev_restart_discard[3])
   );
 
@@ -549,11 +561,13 @@
     .sent_request     (sent_request),
     .sent_ack         (sent_ack),
     .sent_done        (sent_done),
+    .sent_finish      (sent_finish),
     .got_response     (got_response),
     .ev_link_request  (ev_link_request),
     .ev_trunk_request (ev_trunk_request),
     .ev_trunk_ack     (ev_trunk_ack),
     .ev_trunk_done    (ev_trunk_done),
+    .ev_trunk_finish  (ev_trunk_finish),
     .dist_idle        (dist_idle & ~egress_valid),
     .flush_done       (flush_done),
     .out_idle         (out_idle),
@@ -563,6 +577,7 @@
     .send_request     (send_request),
     .send_ack         (send_ack),
     .send_done        (send_done),
+    .send_finish      (send_finish),
     .await_restart    (await_restart),
     .rx_discard       (rx_discard),
     .rx_hold          (rx_hold),
diff -ruN a/rtl/trk_link.sv b/rtl/trk_link.sv
--- a/rtl/trk_link.sv	2026-12-23 08:57:39.616809077 +0000
+++ b/rtl/trk_link.sv	2026-12-23 08:57:39.621922487 +0000
@@ -49,6 +49,7 @@
   input  logic         send_request,
   input  logic         send_ack,
   input  logic         send_done,
+  input  logic         send_finish,
   input  logic         hold_packets,
   input  logic         await_restart,
   input  logic         rx_discard,
@@ -56,11 +57,13 @@
   output logic         sent_request,
   output logic         sent_ack,
   output logic         sent_done,
+  output logic         sent_finish,
   output logic         got_response,
   output logic         ev_link_request,
   output logic         ev_trunk_request,
   output logic         ev_trunk_ack,
   output logic         ev_trunk_done,
+  output logic         ev_trunk_finish,
   output logic         ev_restart_discard
 );
 
@@ -120,9 +123,11 @@
     .send_request  (send_request),
     .send_ack      (send_ack),
     .send_done     (send_done),
+    .send_finish   (send_finish),
     .sent_request  (sent_request),
     .sent_ack      (sent_ack),
     .sent_done     (sent_done),
+    .sent_finish   (sent_finish),
     .took_response (got_response),
     .next_ackid    (next_ackid),
     .oldest_ackid  (oldest_ackid),
@@ -165,6 +170,7 @@
     .ev_trunk_request   (ev_trunk_request),
     .ev_trunk_ack       (ev_trunk_ack),
     .ev_trunk_done      (ev_trunk_done),
+    .ev_trunk_finish    (ev_trunk_finish),
     .ev_restart_discard (ev_restart_discard)
   );
 
diff -ruN a/rtl/trk_link_pkg.sv b/rtl/trk_link_pkg.sv
--- a/rtl/trk_link_pkg.sv	2026-12-23 08:57:39.616987732 +0000
+++ b/rtl/trk_link_pkg.sv	2026-12-23 08:57:39.621980336 +0000
@@ -26,6 +26,7 @@
   localparam logic [2:0] CMD_TRUNK_REQUEST = 3'b000;
   localparam logic [2:0] CMD_TRUNK_ACK     = 3'b001;
   localparam logic [2:0] CMD_TRUNK_DONE    = 3'b010;
+  localparam logic [2:0] CMD_TRUNK_FINISH  = 3'b011;
 
   // PARAMETER1 VALUES
   localparam logic [4:0] BUFFER_STATUS = 5'h1F;
diff -ruN a/rtl/trk_link_rx.sv b/rtl/trk_link_rx.sv
--- a/rtl/trk_link_rx.sv	2026-12-23 08:57:39.617022417 +0000
+++ b/rtl/trk_link_rx.sv	2026-12-23 08:57:39.622027174 +0000
@@ -35,6 +35,7 @@
   output logic        ev_trunk_request,
   output logic        ev_trunk_ack,
   output logic        ev_trunk_done,
+  output logic        ev_trunk_finish,
   output logic        ev_restart_discard
 );
 
@@ -290,12 +291,14 @@
       ev_trunk_request   <= 1'b0;
       ev_trunk_ack       <= 1'b0;
       ev_trunk_done      <= 1'b0;
+      ev_trunk_finish    <= 1'b0;
       ev_restart_discard <= 1'b0;
     end else begin
       ev_link_request    <= respond;
       ev_trunk_request   <= trunk_symbol && cmd == CMD_TRUNK_REQUEST;
       ev_trunk_ack       <= trunk_symbol && cmd == CMD_TRUNK_ACK;
       ev_trunk_done      <= trunk_symbol && cmd == CMD_TRUNK_DONE;
+      ev_trunk_finish    <= trunk_symbol && cmd == CMD_TRUNK_FINISH;
       ev_restart_discard <= packet_good && dropped;
     end
   end
diff -ruN a/rtl/trk_link_tx.sv b/rtl/trk_link_tx.sv
--- a/rtl/trk_link_tx.sv	2026-12-23 08:57:39.617062272 +0000
+++ b/rtl/trk_link_tx.sv	2026-12-23 08:57:39.622079712 +0000
@@ -42,9 +42,11 @@
   input  logic         send_request,     // trunk-restart symbols, each held until sent
   input  logic         send_ack,
   input  logic         send_done,
+  input  logic         send_finish,
   output logic         sent_request,
   output logic         sent_ack,
   output logic         sent_done,
+  output logic         sent_finish,
   output logic         took_response,
 
   output logic [4:0]   next_ackid,
@@ -325,6 +327,7 @@
   logic        trunk_ack;
   logic        trunk_request;
   logic        trunk_done;
+  logic        trunk_finish;
   logic        trunk_due;
   logic        answers_sent;
   logic [2:0]  trunk_cmd;
@@ -333,13 +336,17 @@
   assign trunk_ack     = send_ack && !(out_trunk && tx_data[7:5] == CMD_TRUNK_ACK);
   assign trunk_request = send_request && !(out_trunk && tx_data[7:5] == CMD_TRUNK_REQUEST);
   assign trunk_done    = send_done && !(out_trunk && tx_data[7:5] == CMD_TRUNK_DONE);
-  assign trunk_due     = trunk_ack || trunk_request || trunk_done;
+  assign trunk_finish  = send_finish && !(out_trunk && tx_data[7:5] == CMD_TRUNK_FINISH);
+  assign trunk_due     = trunk_ack || trunk_request || trunk_done || trunk_finish;
   assign answers_sent  = ack_count <= 3'd1 && !ack_valid;
-  assign trunk_cmd     = trunk_request ? CMD_TRUNK_REQUEST : trunk_ack ? CMD_TRUNK_ACK : CMD_TRUNK_DONE;
+  assign trunk_cmd     = trunk_request ? CMD_TRUNK_REQUEST :
+                         trunk_ack     ? CMD_TRUNK_ACK :
+                         trunk_done    ? CMD_TRUNK_DONE : CMD_TRUNK_FINISH;
 
   assign sent_request = out_trunk && tx_ready && tx_data[7:5] == CMD_TRUNK_REQUEST;
   assign sent_ack     = out_trunk && tx_ready && tx_data[7:5] == CMD_TRUNK_ACK;
   assign sent_done    = out_trunk && tx_ready && tx_data[7:5] == CMD_TRUNK_DONE;
+  assign sent_finish  = out_trunk && tx_ready && tx_data[7:5] == CMD_TRUNK_FINISH;
 
   assign can_start  = link_up && !halted && !fifo_empty && !hold_packets && !trunk_due;
 
diff -ruN a/rtl/trk_restart.sv b/rtl/trk_restart.sv
--- a/rtl/trk_restart.sv	2026-12-23 08:57:39.617307462 +0000
+++ b/rtl/trk_restart.sv	2026-12-23 08:57:39.622476045 +0000
@@ -9,11 +9,13 @@
   input  logic [3:0]      sent_request,
   input  logic [3:0]      sent_ack,
   input  logic [3:0]      sent_done,
+  input  logic [3:0]      sent_finish,
   input  logic [3:0]      got_response,
   input  logic [3:0]      ev_link_request,
   input  logic [3:0]      ev_trunk_request,
   input  logic [3:0]      ev_trunk_ack,
   input  logic [3:0]      ev_trunk_done,
+  input  logic [3:0]      ev_trunk_finish,
 
   input  logic            dist_idle,
   input  logic            flush_done,
@@ -25,6 +27,7 @@
   output logic [3:0]      send_request,
   output logic [3:0]      send_ack,
   output logic [3:0]      send_done,
+  output logic [3:0]      send_finish,
   output logic [3:0]      await_restart,
   output logic [3:0]      rx_discard,
   output logic [3:0]      rx_hold,
@@ -40,6 +43,8 @@
   logic begin_pending;                // responder waits for the distributor to empty
   logic flush_busy;
   logic timed_out;
+  logic announced;                    // initiator has sent or queued its finish
+  logic partner_finish;               // the partner's finish arrived in this restart
 
   // FLAGS PER LINK
   logic [3:0] seen;                   // a restart symbol of the partner arrived
@@ -49,11 +54,14 @@
   logic [3:0] done;                   // done received
   logic [3:0] request_wanted;
   logic [3:0] done_wanted;
+  logic [3:0] finish_wanted;
   logic [3:0] relinking;              // restarted, link-response not yet taken
+  logic [3:0] relinked;               // link-request received since the last acknowledge or end
 
   // RESTART TIMER
   logic        timer_started;
-  logic [19:0] timer_count;
+  logic [20:0] timer_count;
+  logic [20:0] timer_limit;
   logic        timer_expired;
 
   // MODE SEEN BY THIS CYCLE'S EVENTS
@@ -62,34 +70,46 @@
   logic       start_responder;
   logic       restarting_now;
   logic       initiator_now;
+  logic       announced_now;
+  logic       request_in;
+  logic [3:0] request_taken;
   logic [3:0] exchange;
 
-  assign start_responder = ~restarting & (ev_trunk_request != 4'd0);
+  // A running end takes a request only behind a link-request on the same link, which every new
+  // core reset of the partner sends first. A request still in flight from a restart that has
+  // just ended is dropped.
+  assign request_taken   = ev_trunk_request & (restarting ? 4'hf : relinked);
+  assign start_responder = ~restarting & (request_taken != 4'd0);
   assign restarting_now  = restarting | start_responder;
   assign initiator_now   = initiator & ~start_responder;
+  assign announced_now   = announced & ~start_responder;
+  assign request_in      = request_taken != 4'd0;
   assign exchange        = ev_link_request | got_response;
 
   // END OF THE RESTART
-  // A request arriving in the same cycle holds the end back by a cycle, so that it is taken
-  // while the end still restarts.
+  // The initiator announces once every enabled link has its acknowledge and then sends no more
+  // requests. A responder, or an initiator that was asked too, ends only on the partner's
+  // finish. A request arriving in the same cycle holds the end back by a cycle, so that it is
+  // taken while the end still restarts.
   logic [3:0] wait_ack;
-  logic [3:0] wait_done;
-  logic [3:0] awaited;
+  logic       links_acked;
+  logic       announce;
+  logic       asked;
   logic       symbols_complete;
   logic       flushed;
-  logic       finish;
+  logic       ending;
 
   always_comb
-    for (int l = 0; l < 4; l++) begin
-      wait_ack[l]  = link_enable[l] & initiator & ~acked[l];
-      wait_done[l] = link_enable[l] & (~initiator | requested[l]) & ~done[l];
-    end
+    for (int l = 0; l < 4; l++)
+      wait_ack[l] = link_enable[l] & initiator & ~announced & ~acked[l];
 
-  assign awaited          = wait_ack | wait_done;
-  assign symbols_complete = awaited == 4'd0 & (acked | done) != 4'd0;
+  assign links_acked      = wait_ack == 4'd0 & acked != 4'd0;
+  assign announce         = restarting & initiator & ~announced & (links_acked | timer_expired);
+  assign asked            = requested != 4'd0;
+  assign symbols_complete = initiator ? (announced | links_acked) & (~asked | partner_finish) :
+                                        partner_finish;
   assign flushed          = ~begin_pending & ~flush_busy & out_idle;
-  assign finish           = restarting & flushed & (symbols_complete | timer_expired) &
-                            ev_trunk_request == 4'd0;
+  assign ending           = restarting & flushed & (symbols_complete | timer_expired) & ~request_in;
 
   // RESPONDER START
   logic begin_now;
@@ -104,35 +124,46 @@
   logic [3:0] done_next;
   logic [3:0] request_wanted_next;
   logic [3:0] done_wanted_next;
+  logic [3:0] finish_wanted_next;
   logic [3:0] relinking_next;
+  logic [3:0] relinked_next;
+  logic       partner_finish_next;
 
   always_comb
     for (int l = 0; l < 4; l++) begin
       logic clear;
       logic request_set;
       logic done_set;
+      logic finish_set;
 
       clear = start_responder;
 
-      request_set = restarting_now & initiator_now & exchange[l] & ~acked[l];
+      request_set = restarting_now & initiator_now & ~announced_now & exchange[l] & ~acked[l];
       done_set    = (restarting_now & acked[l] & exchange[l]) |
                     (~restarting_now & initiator & exchange[l]) |
                     (restarting_now & initiator_now & ev_trunk_ack[l] & ~acked[l]);
+      finish_set  = announce | (announced_now & initiator_now & exchange[l]);
 
       seen_next[l]      = (seen[l] & ~clear) |
-                          (restarting_now & (ev_trunk_request[l] | ev_trunk_ack[l] | ev_trunk_done[l]));
-      fresh_next[l]     = (fresh[l] & ~clear & ~ev_link_request[l] & ~sent_ack[l]) | ev_trunk_request[l];
-      requested_next[l] = (requested[l] & ~clear) | ev_trunk_request[l];
+                          (restarting_now & (request_taken[l] | ev_trunk_ack[l] | ev_trunk_done[l] |
+                                             ev_trunk_finish[l]));
+      fresh_next[l]     = (fresh[l] & ~clear & ~ev_link_request[l] & ~sent_ack[l]) | request_taken[l];
+      requested_next[l] = (requested[l] & ~clear) | request_taken[l];
       acked_next[l]     = (acked[l] & ~clear) | (restarting_now & initiator_now & ev_trunk_ack[l]);
       done_next[l]      = (done[l] & ~clear) | (restarting_now & ev_trunk_done[l]);
 
       request_wanted_next[l] = (request_wanted[l] & ~clear & ~sent_request[l]) | request_set;
       done_wanted_next[l]    = (done_wanted[l] & ~clear & ~sent_done[l]) | done_set;
+      finish_wanted_next[l]  = (finish_wanted[l] & ~clear & ~sent_finish[l]) | finish_set;
 
-      relinking_next[l] = (relinking[l] & link_enable[l] & ~got_response[l]) | (begin_now & link_enable[l]);
+      // Every link starts again when a restart begins at a responder and when any restart
+      // ends, so that its ackIDs follow a partner that was reset meanwhile.
+      relinking_next[l] = (relinking[l] & link_enable[l] & ~got_response[l]) |
+                          ((begin_now | ending) & link_enable[l]);
+      relinked_next[l]  = (relinked[l] & ~sent_ack[l] & ~ending) | ev_link_request[l];
 
-      // Done stays wanted past the end, because the initiator keeps announcing it.
-      if (finish) begin
+      // Done and finish stay wanted past the end, because the initiator keeps announcing them.
+      if (ending) begin
         seen_next[l]           = 1'b0;
         fresh_next[l]          = 1'b0;
         requested_next[l]      = 1'b0;
@@ -142,13 +173,19 @@
       end
     end
 
+  // A request comes from a new core reset of the partner, so it cancels a finish already taken.
+  assign partner_finish_next = restarting_now & ~ending & ~request_in &
+                               ((partner_finish & ~start_responder) | ev_trunk_finish != 4'd0);
+
   // NEXT ROLE
   logic restarting_next;
   logic initiator_next;
+  logic announced_next;
   logic begin_pending_next;
 
-  assign restarting_next    = restarting_now & ~finish;
+  assign restarting_next    = restarting_now & ~ending;
   assign initiator_next     = initiator_now;
+  assign announced_next     = announced_now | announce;
   assign begin_pending_next = start_responder | (begin_pending & ~begin_now);
 
   // ROLE AND FLAGS
@@ -159,6 +196,8 @@
       begin_pending  <= 1'b0;
       flush_busy     <= 1'b0;
       timed_out      <= 1'b0;
+      announced      <= 1'b0;
+      partner_finish <= 1'b0;
       seen           <= '0;
       fresh          <= '0;
       requested      <= '0;
@@ -166,16 +205,20 @@
       done           <= '0;
       request_wanted <= '0;
       done_wanted    <= '0;
+      finish_wanted  <= '0;
       relinking      <= '0;
+      relinked       <= '0;
     end else begin
       restarting     <= restarting_next;
       initiator      <= initiator_next;
       begin_pending  <= begin_pending_next;
+      announced      <= announced_next;
+      partner_finish <= partner_finish_next;
       if (begin_now)
         flush_busy <= 1'b1;
       else if (flush_done)
         flush_busy <= 1'b0;
-      if (finish)
+      if (ending)
         timed_out <= ~symbols_complete;
       seen           <= seen_next;
       fresh          <= fresh_next;
@@ -184,34 +227,41 @@
       done           <= done_next;
       request_wanted <= request_wanted_next;
       done_wanted    <= done_wanted_next;
+      finish_wanted  <= finish_wanted_next;
       relinking      <= relinking_next;
+      relinked       <= relinked_next;
     end
   end
 
   // RESTART TIMER
-  // Runs from the first cycle with a link up and starts again at every acknowledge or done.
+  // Runs from the first cycle with a link up, or from the start at a responder, and starts again
+  // only at progress: a restart symbol that sets a flag not yet set. Symbols sent again after a
+  // link-request must not hold it off for ever. An end that waits only for the partner's finish
+  // allows twice the time, so that the initiator's own timer always expires first.
   logic symbol_heard;
 
-  assign symbol_heard = (ev_trunk_ack | ev_trunk_done) != 4'd0;
+  assign symbol_heard = ((request_taken & ~fresh) | (ev_trunk_ack & ~acked) | (ev_trunk_done & ~done) |
+                         (ev_trunk_finish & {4{~partner_finish}})) != 4'd0;
+  assign timer_limit  = (~initiator | announced) ? {gap_timeout, 1'b0} : {1'b0, gap_timeout};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       timer_started <= 1'b0;
       timer_count   <= '0;
       timer_expired <= 1'b0;
-    end else if (!restarting || finish) begin
+    end else if (!restarting || ending) begin
       timer_started <= 1'b0;
       timer_count   <= '0;
       timer_expired <= 1'b0;
     end else begin
-      if (link_up != 4'd0)
+      if (link_up != 4'd0 || begin_now)
         timer_started <= 1'b1;
       if (symbol_heard) begin
         timer_count   <= '0;
         timer_expired <= 1'b0;
       end else if ((timer_started | link_up != 4'd0) & ~timer_expired) begin
-        timer_count   <= timer_count + 20'd1;
-        timer_expired <= timer_count + 20'd1 >= gap_timeout;
+        timer_count   <= timer_count + 21'd1;
+        timer_expired <= timer_count + 21'd1 >= timer_limit;
       end
     end
   end
@@ -226,6 +276,7 @@
       send_request  <= '0;
       send_ack      <= '0;
       send_done     <= '0;
+      send_finish   <= '0;
       await_restart <= '0;
       rx_discard    <= '0;
       rx_hold       <= '0;
@@ -233,7 +284,7 @@
       ev_timeout    <= 1'b0;
     end else begin
       flush        <= begin_now;
-      restart_link <= begin_now ? link_enable : 4'd0;
+      restart_link <= begin_now | ending ? link_enable : 4'd0;
       for (int l = 0; l < 4; l++) begin
         logic ready;
         logic discarding;
@@ -241,22 +292,24 @@
         discarding = restarting_next & initiator_next & ~seen_next[l];
 
         send_ack[l]      <= restarting_next & fresh_next[l] & ready;
-        send_request[l]  <= restarting_next & initiator_next & request_wanted_next[l] &
+        send_request[l]  <= restarting_next & initiator_next & ~announced_next & request_wanted_next[l] &
                             ~acked_next[l] & ready;
         send_done[l]     <= done_wanted_next[l] & ready;
+        send_finish[l]   <= finish_wanted_next[l] & ready;
         await_restart[l] <= restarting_next & ready &
-                            ((initiator_next & ~acked_next[l]) |
-                             ((~initiator_next | requested_next[l]) & ~done_next[l]));
+                            ((initiator_next & ~announced_next & ~acked_next[l]) |
+                             ((~initiator_next | (announced_next & requested_next != 4'd0)) &
+                              requested_next[l] & ~partner_finish_next));
         rx_discard[l]    <= discarding;
         rx_hold[l]       <= restarting_next & ~discarding;
       end
-      ev_restart <= finish;
-      ev_timeout <= finish & ~symbols_complete;
+      ev_restart <= ending;
+      ev_timeout <= ending & ~symbols_complete;
     end
   end
 
   // STATUS
-  assign status = {awaited & {4{restarting}}, 1'b0, timed_out, initiator, restarting};
+  assign status = {wait_ack & {4{restarting}}, partner_finish, timed_out, initiator, restarting};
 
   always_comb
     for (int l = 0; l < 4; l++)
