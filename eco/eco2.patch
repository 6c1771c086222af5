diff -ruN a/rtl/srio_trunk.sv b/rtl/srio_trunk.sv
--- a/rtl/srio_trunk.sv
+++ b/rtl/srio_trunk.sv
@@ -128,6 +128,8 @@
   logic [3:0]      await_restart, rx_discard, rx_hold;
   logic [3:0]      sent_request, sent_ack, sent_done, sent_finish, got_response;
   logic [3:0]      ev_link_request, ev_trunk_request, ev_trunk_ack, ev_trunk_done, ev_trunk_finish;
+  logic [3:0]      ev_trunk_repeat;
+  logic            request_again;
   logic [3:0]      ev_restart_discard;
   logic [7:0]      restart_status;
   logic [3:0][2:0] restart_flags;
@@ -141,6 +143,7 @@
   logic         dist_sop, dist_eop;
   logic [3:0]   dist_empty;
   logic [127:0] dist_data;
+  logic         ev_drop;
 
   logic [3:0]      free_valid, free_valid_q;
   logic [3:0][4:0] free_words, free_words_q;
@@ -156,6 +159,7 @@
     .fabric_in_data  (fabric_in_data),
     .fabric_in_ready (fabric_in_ready),
     .link_enable     (link_enable),
+    .link_up         (link_up),
     .hash_salt       (hash_salt),
     .link_bias       (link_bias),
     .free_valid      (free_valid_q),
@@ -163,6 +167,7 @@
     .hold            (restarting),
     .sequence_clear  (restart_flush),
     .idle            (dist_idle),
+    .ev_drop         (ev_drop),
     .dist_valid      (dist_valid),
     .dist_link       (dist_link),
     .dist_addr       (dist_addr),
@@ -242,6 +247,7 @@
   logic [3:0][31:0] link_status;
   logic [3:0]       ev_tx_packet, ev_rx_packet, ev_rx_error, ev_retry;
   logic [3:0][4:0]  ev_lost;
+  logic [3:0]       ev_early;
 
   trk_link u_link0 (
     .clk                (clk),
@@ -281,12 +287,14 @@
     .ev_rx_error        (ev_rx_error[0]),
     .ev_retry           (ev_retry[0]),
     .ev_lost            (ev_lost[0]),
+    .ev_early           (ev_early[0]),
 
     .restart_link       (restart_link[0]),
     .send_request       (send_request[0]),
     .send_ack           (send_ack[0]),
     .send_done          (send_done[0]),
     .send_finish        (send_finish[0]),
+    .request_again      (request_again),
     .hold_packets       (restarting),
     .await_restart      (await_restart[0]),
     .rx_discard         (rx_discard[0]),
@@ -301,6 +309,7 @@
     .ev_trunk_ack       (ev_trunk_ack[0]),
     .ev_trunk_done      (ev_trunk_done[0]),
     .ev_trunk_finish    (ev_trunk_finish[0]),
+    .ev_trunk_repeat    (ev_trunk_repeat[0]),
     .ev_restart_discard (ev_restart_discard[0])
   );
 
@@ -342,12 +351,14 @@
     .ev_rx_error        (ev_rx_error[1]),
     .ev_retry           (ev_retry[1]),
     .ev_lost            (ev_lost[1]),
+    .ev_early           (ev_early[1]),
 
     .restart_link       (restart_link[1]),
     .send_request       (send_request[1]),
     .send_ack           (send_ack[1]),
     .send_done          (send_done[1]),
     .send_finish        (send_finish[1]),
+    .request_again      (request_again),
     .hold_packets       (restarting),
     .await_restart      (await_restart[1]),
     .rx_discard         (rx_discard[1]),
@@ -362,6 +373,7 @@
     .ev_trunk_ack       (ev_trunk_ack[1]),
     .ev_trunk_done      (ev_trunk_done[1]),
     .ev_trunk_finish    (ev_trunk_finish[1]),
+    .ev_trunk_repeat    (ev_trunk_repeat[1]),
     .ev_restart_discard (ev_restart_discard[1])
   );
 
@@ -403,12 +415,14 @@
     .ev_rx_error        (ev_rx_error[2]),
     .ev_retry           (ev_retry[2]),
     .ev_lost            (ev_lost[2]),
+    .ev_early           (ev_early[2]),
 
     .restart_link       (restart_link[2]),
     .send_request       (send_request[2]),
     .send_ack           (send_ack[2]),
     .send_done          (send_done[2]),
     .send_finish        (send_finish[2]),
+    .request_again      (request_again),
     .hold_packets       (restarting),
     .await_restart      (await_restart[2]),
     .rx_discard         (rx_discard[2]),
@@ -423,6 +437,7 @@
     .ev_trunk_ack       (ev_trunk_ack[2]),
     .ev_trunk_done      (ev_trunk_done[2]),
     .ev_trunk_finish    (ev_trunk_finish[2]),
+    .ev_trunk_repeat    (ev_trunk_repeat[2]),
     .ev_restart_discard (ev_restart_discard[2])
   );
 
@@ -464,12 +479,14 @@
     .ev_rx_error        (ev_rx_error[3]),
     .ev_retry           (ev_retry[3]),
     .ev_lost            (ev_lost[3]),
+    .ev_early           (ev_early[3]),
 
     .restart_link       (restart_link[3]),
     .send_request       (send_request[3]),
     .send_ack           (send_ack[3]),
     .send_done          (send_done[3]),
     .send_finish        (send_finish[3]),
+    .request_again      (request_again),
     .hold_packets       (restarting),
     .await_restart      (await_restart[3]),
     .rx_discard         (rx_discard[3]),
@@ -484,6 +501,7 @@
     .ev_trunk_ack       (ev_trunk_ack[3]),
     .ev_trunk_done      (ev_trunk_done[3]),
     .ev_trunk_finish    (ev_trunk_finish[3]),
+    .ev_trunk_repeat    (ev_trunk_repeat[3]),
     .ev_restart_discard (ev_restart_discard[3])
   );
 
@@ -617,6 +635,7 @@
     .ev_trunk_ack     (ev_trunk_ack),
     .ev_trunk_done    (ev_trunk_done),
     .ev_trunk_finish  (ev_trunk_finish),
+    .ev_trunk_repeat  (ev_trunk_repeat),
     .dist_idle        (dist_idle & ~egress_valid),
     .flush_done       (flush_done),
     .out_idle         (out_idle),
@@ -627,6 +646,7 @@
     .send_ack         (send_ack),
     .send_done        (send_done),
     .send_finish      (send_finish),
+    .request_again    (request_again),
     .await_restart    (await_restart),
     .rx_discard       (rx_discard),
     .rx_hold          (rx_hold),
@@ -672,7 +692,9 @@
     .ev_restart         (ev_restart),
     .ev_restart_discard (ev_restart_discard),
     .ev_restart_flush   (ev_restart_flush),
-    .ev_restart_timeout (ev_restart_timeout)
+    .ev_restart_timeout (ev_restart_timeout),
+    .ev_drop            (ev_drop),
+    .ev_early           (ev_early)
   );
 
   trk_axi_slave u_axi (
diff -ruN a/rtl/trk_csr.sv b/rtl/trk_csr.sv
--- a/rtl/trk_csr.sv
+++ b/rtl/trk_csr.sv
@@ -35,11 +35,13 @@
   input  logic            ev_restart,
   input  logic [3:0]      ev_restart_discard,
   input  logic [2:0]      ev_restart_flush,
-  input  logic            ev_restart_timeout
+  input  logic            ev_restart_timeout,
+  input  logic            ev_drop,
+  input  logic [3:0]      ev_early
 );
 
-  localparam logic [31:0] ID_VALUE   = 32'h5254_0101;
-  localparam int          COUNTERS   = 24;
+  localparam logic [31:0] ID_VALUE   = 32'h5254_0102;
+  localparam int          COUNTERS   = 29;
   localparam logic [31:0] STATUS_USED = 32'h1F1F_1F1F;  // LINK_STATUS bits driven by the link
 
   function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
@@ -63,11 +65,12 @@
   assign hit_gap_timeout = addr == 10'h004;
   assign hit_link_bias   = addr == 10'h005;
 
-  // Counters occupy byte addresses 0x080 to 0x0DC in index order.
+  // Counters occupy byte addresses 0x080 to 0x0F0 in index order.
   logic        counter_window;
   logic [4:0]  counter_index;
   assign counter_window = (addr[11:8] == 4'h0) &&
-                          (addr[7:6] == 2'b10 || addr[7:4] == 4'hC || addr[7:4] == 4'hD);
+                          (addr[7:6] == 2'b10 || addr[7:4] == 4'hC || addr[7:4] == 4'hD ||
+                           addr[7:4] == 4'hE || addr[7:2] == 6'h3C);
   assign counter_index  = {addr[6], addr[5:2]};
 
   // HANDSHAKE
@@ -182,6 +185,25 @@
       event_amount[23] <= {6'h0, ev_restart_timeout};
     end
 
+  logic fault_events, fault_events_clk;
+
+  assign fault_events = ev_drop | (ev_early != '0);
+
+  trk_clock_gate u_gate_fault_events (
+    .clk(clk), .enable(in_reset | fault_events | (event_amount[28:24] != '0)), .scan_en(scan_en), .gated_clk(fault_events_clk)
+  );
+
+  always_ff @(posedge fault_events_clk or negedge rst_n)
+    if (!rst_n)
+      event_amount[28:24] <= '0;
+    else begin
+      event_amount[24] <= {6'h0, ev_drop};
+      event_amount[25] <= {6'h0, ev_early[0]};
+      event_amount[26] <= {6'h0, ev_early[1]};
+      event_amount[27] <= {6'h0, ev_early[2]};
+      event_amount[28] <= {6'h0, ev_early[3]};
+    end
+
   // COUNTERS
   // A clearing write wins over an event of the same cycle, and that event is then counted.
   logic [COUNTERS-1:0][31:0] count;
diff -ruN a/rtl/trk_distributor.sv b/rtl/trk_distributor.sv
--- a/rtl/trk_distributor.sv
+++ b/rtl/trk_distributor.sv
@@ -14,6 +14,7 @@
   output logic             fabric_in_ready,
 
   input  logic [3:0]       link_enable,
+  input  logic [3:0]       link_up,
   input  logic [15:0]      hash_salt,
   input  logic [7:0]       link_bias,
 
@@ -23,6 +24,7 @@
   input  logic             hold,
   input  logic             sequence_clear,
   output logic             idle,
+  output logic             ev_drop,
 
   output logic             dist_valid,
   output logic [1:0]       dist_link,
@@ -173,8 +175,14 @@
   logic in_packet;                            // stamped packet whose last word has not left
   logic in_packet_next;
   logic quiet;
+  logic drop;                                 // word without sop outside a packet
+  logic forward;                              // word that goes to a link
+  logic hold_extended;
 
-  assign in_packet_next = advance ? ~head_eop : in_packet;
+  assign drop    = head_valid & ~head_sop & ~in_packet;
+  assign forward = advance & ~drop;
+
+  assign in_packet_next = forward ? ~head_eop : in_packet;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -182,19 +190,45 @@
       quiet     <= 1'b0;
     end else begin
       in_packet <= in_packet_next;
-      quiet     <= hold & (quiet | ~in_packet_next);
+      quiet     <= hold_extended & (quiet | ~in_packet_next);
+    end
+  end
+
+  // Every enabled link restarts as the hold falls, and its link_up reaches the pick two cycles
+  // later. Quiet is registered, so one more cycle of hold covers them, and no first word goes to
+  // a link about to go down.
+  logic hold_delay;
+
+  assign hold_extended = hold | hold_delay;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hold_delay <= 1'b0;
+      ev_drop    <= 1'b0;
+    end else begin
+      hold_delay <= hold;
+      ev_drop    <= drop;
     end
   end
 
   assign idle = quiet & ~dist_valid;
 
   // ELIGIBILITY
+  // Link up comes from the far side of the die and is registered here first.
   logic [3:0] qualify;
   logic       link_found;
+  logic [3:0] link_up_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      link_up_q <= '0;
+    else
+      link_up_q <= link_up;
+  end
 
   always_comb begin
     for (int l = 0; l < 4; l++) begin
-      qualify[l] = link_enable[l] && held[l] != 5'(MAX_HELD) &&
+      qualify[l] = link_enable[l] && link_up_q[l] && held[l] != 5'(MAX_HELD) &&
                    backlog[l] <= 9'(LINK_WORDS - MAX_WORDS);
     end
   end
@@ -266,7 +300,7 @@
 
   always_comb begin
     for (int l = 0; l < 4; l++) begin
-      word_to[l] = advance && word_link == 2'(l);
+      word_to[l] = forward && word_link == 2'(l);
     end
   end
 
@@ -329,7 +363,7 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) dist_valid <= 1'b0;
-    else        dist_valid <= advance;
+    else        dist_valid <= forward;
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/trk_link.sv b/rtl/trk_link.sv
--- a/rtl/trk_link.sv
+++ b/rtl/trk_link.sv
@@ -44,12 +44,14 @@
   output logic         ev_rx_error,
   output logic         ev_retry,
   output logic [4:0]   ev_lost,
+  output logic         ev_early,
 
   input  logic         restart_link,
   input  logic         send_request,
   input  logic         send_ack,
   input  logic         send_done,
   input  logic         send_finish,
+  input  logic         request_again,
   input  logic         hold_packets,
   input  logic         await_restart,
   input  logic         rx_discard,
@@ -64,6 +66,7 @@
   output logic         ev_trunk_ack,
   output logic         ev_trunk_done,
   output logic         ev_trunk_finish,
+  output logic         ev_trunk_repeat,
   output logic         ev_restart_discard
 );
 
@@ -124,6 +127,7 @@
     .send_ack      (send_ack),
     .send_done     (send_done),
     .send_finish   (send_finish),
+    .request_again (request_again),
     .sent_request  (sent_request),
     .sent_ack      (sent_ack),
     .sent_done     (sent_done),
@@ -135,7 +139,8 @@
     .link_enabled  (link_enabled),
     .wait_response (wait_response),
     .ev_tx_packet  (ev_tx_packet),
-    .ev_lost       (ev_lost)
+    .ev_lost       (ev_lost),
+    .ev_early      (ev_early)
   );
 
   trk_link_rx u_rx (
@@ -172,6 +177,7 @@
     .ev_trunk_ack       (ev_trunk_ack),
     .ev_trunk_done      (ev_trunk_done),
     .ev_trunk_finish    (ev_trunk_finish),
+    .ev_trunk_repeat    (ev_trunk_repeat),
     .ev_restart_discard (ev_restart_discard)
   );
 
diff -ruN a/rtl/trk_link_pkg.sv b/rtl/trk_link_pkg.sv
--- a/rtl/trk_link_pkg.sv
+++ b/rtl/trk_link_pkg.sv
@@ -27,6 +27,7 @@
   localparam logic [2:0] CMD_TRUNK_ACK     = 3'b001;
   localparam logic [2:0] CMD_TRUNK_DONE    = 3'b010;
   localparam logic [2:0] CMD_TRUNK_FINISH  = 3'b011;
+  localparam logic [2:0] CMD_TRUNK_REPEAT  = 3'b100;
 
   // PARAMETER1 VALUES
   localparam logic [4:0] BUFFER_STATUS = 5'h1F;
diff -ruN a/rtl/trk_link_rx.sv b/rtl/trk_link_rx.sv
--- a/rtl/trk_link_rx.sv
+++ b/rtl/trk_link_rx.sv
@@ -37,6 +37,7 @@
   output logic        ev_trunk_ack,
   output logic        ev_trunk_done,
   output logic        ev_trunk_finish,
+  output logic        ev_trunk_repeat,
   output logic        ev_restart_discard
 );
 
@@ -184,7 +185,7 @@
   assign events_set     = rxw_first || rxw_end || rxw_good || ack_valid || rcv_valid ||
                           ev_rx_packet || ev_rx_error || ev_retry || ev_link_request ||
                           ev_trunk_request || ev_trunk_ack || ev_trunk_done || ev_trunk_finish ||
-                          ev_restart_discard;
+                          ev_trunk_repeat || ev_restart_discard;
   assign ack_fields_set = {ack_type, ack_param0, ack_param1} != {S0_RESPONSE, expected, PORT_OK};
 
   trk_clock_gate u_control_gate (
@@ -338,6 +339,7 @@
       ev_trunk_ack       <= 1'b0;
       ev_trunk_done      <= 1'b0;
       ev_trunk_finish    <= 1'b0;
+      ev_trunk_repeat    <= 1'b0;
       ev_restart_discard <= 1'b0;
     end else begin
       ev_link_request    <= respond;
@@ -345,6 +347,7 @@
       ev_trunk_ack       <= trunk_symbol && cmd == CMD_TRUNK_ACK;
       ev_trunk_done      <= trunk_symbol && cmd == CMD_TRUNK_DONE;
       ev_trunk_finish    <= trunk_symbol && cmd == CMD_TRUNK_FINISH;
+      ev_trunk_repeat    <= trunk_symbol && cmd == CMD_TRUNK_REPEAT;
       ev_restart_discard <= packet_good && dropped;
     end
   end
diff -ruN a/rtl/trk_link_tx.sv b/rtl/trk_link_tx.sv
--- a/rtl/trk_link_tx.sv
+++ b/rtl/trk_link_tx.sv
@@ -43,6 +43,7 @@
   input  logic         send_ack,
   input  logic         send_done,
   input  logic         send_finish,
+  input  logic         request_again,    // send request again in place of request
   output logic         sent_request,
   output logic         sent_ack,
   output logic         sent_done,
@@ -55,7 +56,8 @@
   output logic         link_enabled,
   output logic         wait_response,
   output logic         ev_tx_packet,
-  output logic [4:0]   ev_lost
+  output logic [4:0]   ev_lost,
+  output logic         ev_early
 );
 
   import trk_link_pkg::*;
@@ -74,6 +76,8 @@
 
   logic        lreq_pending;
   logic        restart_pending;
+  logic        open;            // open packet in slot cur_q, from its SOP to its EOP or recovery
+  logic        open_accepted;   // and the partner has accepted it early
   logic [15:0] timer;
 
   logic        packet_active;
@@ -168,7 +172,14 @@
   logic [4:0]  rcv_distance;
   logic        rcv_outstanding;
   logic        rcv_in_window;
+  logic        rcv_open;
+  logic        rcv_past_open;
+  logic        rcv_after_open;
+  logic [5:0]  held_span;
+  logic        rcv_held;
+  logic        rcv_early;
   logic        halted;
+  logic        got_early;
   logic        got_accept;
   logic        got_retry;
   logic        got_reject;
@@ -183,13 +194,24 @@
   assign sent_span       = send_q - acc_q;
   assign rcv_distance    = rcv_slot - acc_q;
   assign rcv_outstanding = rcv_distance < sent_span;
-  assign rcv_in_window   = rcv_distance <= sent_span;
+  assign rcv_open        = open && rcv_slot == cur_q;
+  assign rcv_past_open   = open && rcv_slot == send_q;
+  assign rcv_after_open  = rcv_past_open && open_accepted;
+  assign held_span       = {1'b0, tail_q - acc_q} + {5'd0, ingest_active};
+  assign rcv_held        = {1'b0, rcv_distance} < held_span;
+  assign rcv_early       = rcv_open || (rcv_held && !rcv_outstanding);
+  assign rcv_in_window   = rcv_distance <= sent_span && !rcv_past_open;
   assign halted          = lreq_pending || restart_pending || wait_response;
 
-  assign got_accept   = enable && rcv_valid && rcv_type == S0_ACCEPTED && rcv_outstanding;
+  // An acceptance of the open packet, or of a held packet not sent since the last resume,
+  // releases nothing. It stops the link as a reject does, and while the link is already halted
+  // it is only counted.
+  assign got_early    = enable && rcv_valid && rcv_type == S0_ACCEPTED && rcv_early;
+  assign got_accept   = enable && rcv_valid && rcv_type == S0_ACCEPTED && rcv_outstanding && !rcv_open;
   assign got_retry    = enable && rcv_valid && rcv_type == S0_RETRY && rcv_outstanding && !halted;
   assign got_reject   = enable && rcv_valid && !halted &&
-                        (rcv_type == S0_NOT_ACCEPTED || (rcv_type == S0_RETRY && !rcv_outstanding));
+                        (rcv_type == S0_NOT_ACCEPTED || (rcv_type == S0_RETRY && !rcv_outstanding) ||
+                         (rcv_type == S0_ACCEPTED && rcv_early));
   assign got_response = enable && rcv_valid && rcv_type == S0_RESPONSE && wait_response && !restart_now;
 
   // Acknowledge timer. The compare is registered, so the limit is taken one lower, and limits
@@ -308,6 +330,7 @@
   logic [2:0]  symbol_cmd;
   logic        start_now;
   logic        end_packet;
+  logic        close_packet;
   logic        sent_lreq;
   logic        sent_restart;
   logic        consume;
@@ -343,16 +366,18 @@
 
   assign out_trunk     = tx_valid && tx_symbol && tx_data[10:8] == S1_TRUNK;
   assign trunk_ack     = send_ack && !(out_trunk && tx_data[7:5] == CMD_TRUNK_ACK);
-  assign trunk_request = send_request && !(out_trunk && tx_data[7:5] == CMD_TRUNK_REQUEST);
+  assign trunk_request = send_request && !(out_trunk && (tx_data[7:5] == CMD_TRUNK_REQUEST ||
+                                                        tx_data[7:5] == CMD_TRUNK_REPEAT));
   assign trunk_done    = send_done && !(out_trunk && tx_data[7:5] == CMD_TRUNK_DONE);
   assign trunk_finish  = send_finish && !(out_trunk && tx_data[7:5] == CMD_TRUNK_FINISH);
   assign trunk_due     = trunk_ack || trunk_request || trunk_done || trunk_finish;
   assign answers_sent  = ack_count <= 3'd1 && !ack_valid;
-  assign trunk_cmd     = trunk_request ? CMD_TRUNK_REQUEST :
+  assign trunk_cmd     = trunk_request ? (request_again ? CMD_TRUNK_REPEAT : CMD_TRUNK_REQUEST) :
                          trunk_ack     ? CMD_TRUNK_ACK :
                          trunk_done    ? CMD_TRUNK_DONE : CMD_TRUNK_FINISH;
 
-  assign sent_request = out_trunk && tx_ready && tx_data[7:5] == CMD_TRUNK_REQUEST;
+  assign sent_request = out_trunk && tx_ready && (tx_data[7:5] == CMD_TRUNK_REQUEST ||
+                                                  tx_data[7:5] == CMD_TRUNK_REPEAT);
   assign sent_ack     = out_trunk && tx_ready && tx_data[7:5] == CMD_TRUNK_ACK;
   assign sent_done    = out_trunk && tx_ready && tx_data[7:5] == CMD_TRUNK_DONE;
   assign sent_finish  = out_trunk && tx_ready && tx_data[7:5] == CMD_TRUNK_FINISH;
@@ -366,6 +391,7 @@
     symbol_cmd   = 3'b000;
     start_now    = 1'b0;
     end_packet   = 1'b0;
+    close_packet = 1'b0;
     sent_lreq    = 1'b0;
     sent_restart = 1'b0;
     if (enable && out_space) begin
@@ -378,6 +404,7 @@
           send_symbol  = 1'b1;
           symbol_type1 = S1_EOP;
           end_packet   = 1'b1;
+          close_packet = 1'b1;
         end else if ((ack_waiting && word_index != 7'd0) || !word_ready) begin
           // An acknowledgement waits one word after the SOP, so the first word follows at once
           send_symbol  = 1'b1;
@@ -441,6 +468,8 @@
       send_next = tail_next;
     else if (got_retry)
       send_next = rcv_slot;
+    else if (got_response && rcv_after_open)
+      send_next = cur_q;
     else if (got_response)
       send_next = rcv_in_window ? rcv_slot : acc_q;
   end
@@ -451,6 +480,8 @@
       acc_next = rcv_slot + 5'd1;
     else if (got_response && rcv_in_window)
       acc_next = rcv_slot;
+    else if (got_response && rcv_after_open)
+      acc_next = cur_q;
   end
 
   logic [6:0] send_length;
@@ -492,8 +523,12 @@
         acc_q <= acc_next;
 
       // A link-response outside the sent range comes from a restarted partner. Its ackID is
-      // adopted for the oldest held packet, and every held packet is sent again.
-      if (got_response && !rcv_in_window)
+      // adopted for the oldest held packet, and every held packet is sent again. A partner that
+      // accepted the open packet early expects the next ackID, so the open packet goes again
+      // under that ackID and every slot from it moves up by one.
+      if (got_response && rcv_after_open)
+        ack_offset <= ack_offset + 5'd1;
+      else if (got_response && !rcv_in_window)
         ack_offset <= rcv_param - acc_q;
 
       if (!enable || restart_now || stop || (timer_expired && wait_response))
@@ -542,7 +577,7 @@
   assign release_now    = head_q != acc_q;
   assign release_lost   = release_now && head_q == lost_start && lost_start != lost_end;
   assign release_length = length_table[head_q];
-  assign adopt_lost     = (got_response && !rcv_in_window) ? sent_span : 5'd0;
+  assign adopt_lost     = (got_response && !rcv_in_window && !rcv_after_open) ? sent_span : 5'd0;
 
   logic release_clk;
 
@@ -892,6 +927,30 @@
   always_ff @(posedge held_clk)
     held_low <= fifo_head[15:0];
 
+  // OPEN PACKET
+  // A stomp for a link-request leaves the packet open, so that the link-response can tell
+  // whether a partner that accepted it early counted it. Without that acceptance, a response
+  // naming the slot after it comes from a reset partner.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      open          <= 1'b0;
+      open_accepted <= 1'b0;
+      ev_early      <= 1'b0;
+    end else begin
+      if (!enable || restart_now || got_retry || got_response || close_packet)
+        open <= 1'b0;
+      else if (start_now)
+        open <= 1'b1;
+
+      if (!enable || restart_now || got_retry || got_response || close_packet || start_now)
+        open_accepted <= 1'b0;
+      else if (got_early && rcv_open)
+        open_accepted <= 1'b1;
+
+      ev_early <= got_early;
+    end
+  end
+
   // OUTPUT AND SKID REGISTERS
   logic        drain;
   logic        next_valid;
diff -ruN a/rtl/trk_restart.sv b/rtl/trk_restart.sv
--- a/rtl/trk_restart.sv
+++ b/rtl/trk_restart.sv
@@ -17,6 +17,7 @@
   input  logic [3:0]      ev_trunk_ack,
   input  logic [3:0]      ev_trunk_done,
   input  logic [3:0]      ev_trunk_finish,
+  input  logic [3:0]      ev_trunk_repeat,
 
   input  logic            dist_idle,
   input  logic            flush_done,
@@ -29,6 +30,7 @@
   output logic [3:0]      send_ack,
   output logic [3:0]      send_done,
   output logic [3:0]      send_finish,
+  output logic            request_again,      // an acknowledge of this restart is held
   output logic [3:0]      await_restart,
   output logic [3:0]      rx_discard,
   output logic [3:0]      rx_hold,
@@ -79,8 +81,10 @@
 
   // A running end takes a request only behind a link-request on the same link, which every new
   // core reset of the partner sends first. A request still in flight from a restart that has
-  // just ended is dropped.
-  assign request_taken   = ev_trunk_request & (restarting ? 4'hf : relinked);
+  // just ended is dropped. A request again comes from a partner that holds our acknowledge, so a
+  // running end ignores it.
+  assign request_taken   = (ev_trunk_request & (restarting ? 4'hf : relinked)) |
+                           (ev_trunk_repeat & {4{restarting}});
   assign start_responder = ~restarting & (request_taken != 4'd0);
   assign restarting_now  = restarting | start_responder;
   assign initiator_now   = initiator & ~start_responder;
@@ -313,6 +317,7 @@
       send_ack      <= '0;
       send_done     <= '0;
       send_finish   <= '0;
+      request_again <= 1'b0;
       await_restart <= '0;
       rx_discard    <= '0;
       rx_hold       <= '0;
@@ -324,8 +329,11 @@
       for (int l = 0; l < 4; l++) begin
         logic ready;
         logic discarding;
+        logic finish_awaited;
         ready      = link_up[l] & ~relinking_next[l] & ~begin_pending_next;
         discarding = restarting_next & initiator_next & ~seen_next[l];
+        // A finish that does not count leaves an initiator that has not announced still waiting
+        finish_awaited = ~partner_finish_next | (initiator_next & ~announced_next & ~finish_counted_next);
 
         send_ack[l]      <= restarting_next & fresh_next[l] & ready;
         send_request[l]  <= restarting_next & initiator_next & ~announced_next & request_wanted_next[l] &
@@ -334,10 +342,11 @@
         send_finish[l]   <= finish_wanted_next[l] & ready;
         await_restart[l] <= restarting_next & ready &
                             ((initiator_next & ~announced_next & ~acked_next[l]) |
-                             (requested_next[l] & ~partner_finish_next));
+                             (requested_next[l] & finish_awaited));
         rx_discard[l]    <= discarding;
         rx_hold[l]       <= restarting_next & ~discarding;
       end
+      request_again <= acked_next != 4'd0;
       ev_restart <= ending;
       ev_timeout <= ending & ~symbols_complete;
     end
diff -ruN a/tb/srio_trunk_tb.sv b/tb/srio_trunk_tb.sv
--- a/tb/srio_trunk_tb.sv
+++ b/tb/srio_trunk_tb.sv
@@ -3735,25 +3735,30 @@
   endtask
 
   // EARLY ACCEPTANCE
-  // Link 1's partner accepts every packet at its first word while fabric_in pauses behind that
-  // word, so the link releases the packet before its end has reached the packet table. That
-  // release reads the row left by the slot's previous packet, so a first pass of 32 packets of
-  // the same length fills every row before the early pass. A link pick from idle links then
-  // shows whether link 1's backlog came back to zero.
+  // Link 1's partner accepts each packet at its first word while fabric_in pauses behind that
+  // word. The design stomps the open packet, sends link-request and, on the link-response that
+  // names the next ackID, sends the packet again whole, which the partner then accepts at its
+  // end. A first pass of 32 packets of the same length fills every row of the packet table
+  // before the early pass, as an older release freed the row's length on such an acceptance. A
+  // link pick from idle links then shows whether link 1's backlog came back to zero.
   task automatic early_accept_pick();
-    trk_packet packets[$];
-    int        hashed[$];
-    int        lengths[$];
-    int        early;
+    trk_packet   packets[$];
+    int          hashed[$];
+    int          lengths[$];
+    int          early;
+    int          requests;
+    logic [31:0] value;
 
     wait_partners_idle(1000);
     wait_cycles(30);
     fabric_in_pause_pct = 0;
     full_rate_partners();
     reg_write(REG_LINK_BIAS, 32'hFF);
+    reg_write(REG_EARLY_ACCEPTS + 12'h4, 32'h0);
     early = stat_rx_early_accepts[1];
     for (int pass = 0; pass < 2; pass++) begin
       partner_early_accept[1] = (pass == 1);
+      requests = stat_rx_link_requests[1];
       for (int i = 0; i < 32; i++) begin
         packets.push_back(hashed_packet(1, 276));
         packets[$].pause_after_word = 1;
@@ -3770,6 +3775,13 @@
     if (stat_rx_early_accepts[1] - early != 32)
       bench_error($sformatf("early acceptance: %0d packets accepted early, expected 32",
                             stat_rx_early_accepts[1] - early));
+    reg_read(REG_EARLY_ACCEPTS + 12'h4, value);
+    if (value != 32'(stat_rx_early_accepts[1] - early))
+      bench_error($sformatf("early acceptance: EARLY_ACCEPTS 1 reads %0d, the partner accepted %0d early", value,
+                            stat_rx_early_accepts[1] - early));
+    if (stat_rx_link_requests[1] - requests != stat_rx_early_accepts[1] - early)
+      bench_error($sformatf("early acceptance: %0d link-requests on link 1 for %0d early acceptances",
+                            stat_rx_link_requests[1] - requests, stat_rx_early_accepts[1] - early));
 
     reg_write(REG_LINK_BIAS, 32'h10);
     wait_cycles(30);
@@ -3931,8 +3943,9 @@
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("release=%s", release_name))
-      release_name = "1.2";
+      release_name = "1.4";
     finish_rules = release_name != "1.1";
+    rules_1_4 = finish_rules && release_name != "1.2" && release_name != "1.3";
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     seed_value = $urandom(seed);
diff -ruN a/tb/trk_bench_pkg.sv b/tb/trk_bench_pkg.sv
--- a/tb/trk_bench_pkg.sv
+++ b/tb/trk_bench_pkg.sv
@@ -22,6 +22,7 @@
   localparam logic [2:0] CMD_ACKNOWLEDGE  = 3'b001;
   localparam logic [2:0] CMD_DONE         = 3'b010;
   localparam logic [2:0] CMD_FINISH       = 3'b011;
+  localparam logic [2:0] CMD_REQUEST_AGAIN = 3'b100;
 
   localparam logic [4:0] CAUSE_ACKID     = 5'd1;
   localparam logic [4:0] CAUSE_SYMBOL    = 5'd2;
@@ -60,9 +61,11 @@
   localparam logic [11:0] REG_RESTART_DISCARDS   = 12'h0D4;
   localparam logic [11:0] REG_RESTART_FLUSHES    = 12'h0D8;
   localparam logic [11:0] REG_RESTART_TIMEOUTS   = 12'h0DC;
+  localparam logic [11:0] REG_EARLY_ACCEPTS      = 12'h0E4;
 
   localparam logic [31:0] ID_RELEASE_1_1 = 32'h5254_0100;
   localparam logic [31:0] ID_RELEASE_1_2 = 32'h5254_0101;
+  localparam logic [31:0] ID_RELEASE_1_4 = 32'h5254_0102;
   localparam logic [31:0] RESTART_STATUS_RESET = 32'h0000_0003;
 
   // PACKET
@@ -284,7 +287,7 @@
   bit  partner_checks[4];
   bit  partner_strict[4];
   bit  partner_flush[4];
-  bit  partner_early_accept[4];   // packet-accepted goes out at the first word, ahead of the end
+  bit  partner_early_accept[4];   // packet-accepted goes out at the first word, ahead of the end, once a packet
   bit  partner_ready_hold[4];     // tx_ready toward the design held low
   logic [31:0] partner_idle_data[4];   // driven on rx_data and rx_k while rx_valid is low
   logic [3:0]  partner_idle_k[4];
@@ -340,6 +343,7 @@
   // set, as software at both ends would, and far_link_enable gives them otherwise.
   // With finish_rules clear the far end keeps the rules of release 1.1 (no finish, ends on done).
   bit  finish_rules;
+  bit  rules_1_4;                 // release 1.4: ID revision 2, request again
   bit  far_follows_dut;
   bit  dut_link_enable[4];
   bit  far_link_enable[4];
@@ -395,7 +399,9 @@
 
   // ID of the release whose trunk-restart rules the bench follows
   function automatic logic [31:0] id_value();
-    return finish_rules ? ID_RELEASE_1_2 : ID_RELEASE_1_1;
+    if (!finish_rules)
+      return ID_RELEASE_1_1;
+    return rules_1_4 ? ID_RELEASE_1_4 : ID_RELEASE_1_2;
   endfunction
 
   function automatic void bench_error(input string message);
diff -ruN a/tb/trk_link_partner.sv b/tb/trk_link_partner.sv
--- a/tb/trk_link_partner.sv
+++ b/tb/trk_link_partner.sv
@@ -24,6 +24,8 @@
   bit          rx_corrupt_this;
   bit          rx_accepted_early;
   bit          rx_discard_this;
+  logic [15:0] early_tag;         // trunk tag of the last packet accepted early
+  bit          early_tag_valid;
   logic [31:0] rx_words[$];
   longint      sop_visible_since;
   longint      rx_sop_seen;
@@ -115,7 +117,10 @@
     if (raw_in_packet)
       bench_error($sformatf("link %0d: trunk-restart symbol (cmd %b) inside a packet", LINK, cmd));
     case (cmd)
-      CMD_REQUEST: begin
+      // A restarting end takes request again as a request, and a running end ignores it.
+      CMD_REQUEST, CMD_REQUEST_AGAIN: begin
+        if (cmd == CMD_REQUEST_AGAIN && !far_restarting)
+          return;
         stat_requests_seen[LINK]++;
         if (!dut_may_request)
           bench_error($sformatf("link %0d: trunk-restart request from a design that is no initiator", LINK));
@@ -445,7 +450,7 @@
       else if (!(symbol[10:8] inside {STYPE1_LINK_REQUEST, STYPE1_TRUNK}) && symbol[7:5] != 3'b000)
         peer_error("nonzero cmd field");
       else if (symbol[10:8] == STYPE1_TRUNK && !(symbol[7:5] inside {CMD_REQUEST, CMD_ACKNOWLEDGE, CMD_DONE}) &&
-               !(finish_rules && symbol[7:5] == CMD_FINISH))
+               !(finish_rules && symbol[7:5] == CMD_FINISH) && !(rules_1_4 && symbol[7:5] == CMD_REQUEST_AGAIN))
         peer_error($sformatf("trunk-restart symbol with cmd %b", symbol[7:5]));
       if (cmd_corrupt_rx_symbol[LINK] > 0) begin
         cmd_corrupt_rx_symbol[LINK]--;
@@ -521,11 +526,14 @@
       end
 
       // The acceptance leaves before the CRC has been checked. A bad packet is still reported
-      // at its end, but it cannot be refused any more.
-      if (partner_early_accept[LINK] && !rx_corrupt_this) begin
+      // at its end, but it cannot be refused any more. The design stomps a packet accepted this
+      // way and sends it again whole, so the same tag is not accepted early a second time.
+      if (partner_early_accept[LINK] && !rx_corrupt_this && !(early_tag_valid && word[15:0] == early_tag)) begin
         ack_queue.push_back({STYPE0_ACCEPTED, rx_expected, BUFFER_STATUS});
         rx_expected = rx_expected + 5'd1;
         rx_accepted_early = 1;
+        early_tag = word[15:0];
+        early_tag_valid = 1;
         stat_rx_early_accepts[LINK]++;
       end
     end
@@ -783,6 +791,7 @@
       rx_in_packet = 0;
       rx_corrupt_this = 0;
       rx_accepted_early = 0;
+      early_tag_valid = 0;
       rx_words.delete();
       sop_visible_since = -1;
       rx_sop_seen = -1;
