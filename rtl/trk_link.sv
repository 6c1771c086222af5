// One serial link: transmitter and receiver sharing the acknowledgement path.
module trk_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [15:0]  ack_timeout,

  input  logic         rx_valid,
  input  logic [31:0]  rx_data,
  input  logic [3:0]   rx_k,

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

  output logic         rxw_valid,
  output logic [31:0]  rxw_data,
  output logic         rxw_first,
  output logic         rxw_end,
  output logic         rxw_good,
  input  logic         room,

  output logic [31:0]  status,
  output logic         ev_tx_packet,
  output logic         ev_rx_packet,
  output logic         ev_rx_error,
  output logic         ev_retry,
  output logic [4:0]   ev_lost,

  input  logic         restart_link,
  input  logic         send_request,
  input  logic         send_ack,
  input  logic         send_done,
  input  logic         hold_packets,
  input  logic         await_restart,
  input  logic         rx_discard,
  input  logic         rx_hold,
  output logic         sent_request,
  output logic         sent_ack,
  output logic         sent_done,
  output logic         got_response,
  output logic         ev_link_request,
  output logic         ev_trunk_request,
  output logic         ev_trunk_ack,
  output logic         ev_trunk_done,
  output logic         ev_restart_discard
);

  // RECEIVER TO TRANSMITTER
  logic       ack_valid;
  logic [2:0] ack_type;
  logic [4:0] ack_param0;
  logic [4:0] ack_param1;
  logic       rcv_valid;
  logic [2:0] rcv_type;
  logic [4:0] rcv_param;
  logic [4:0] rx_expected;

  // STATUS FIELDS
  logic [4:0] next_ackid;
  logic [4:0] oldest_ackid;
  logic       link_up;
  logic       link_enabled;
  logic       wait_response;
  logic       retry_stopped;
  logic       error_stopped;

  trk_link_tx u_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (enable),
    .ack_timeout   (ack_timeout),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_k          (tx_k),
    .tx_ready      (tx_ready),
    .in_valid      (in_valid),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_empty      (in_empty),
    .in_addr       (in_addr),
    .in_data       (in_data),
    .rd_req        (rd_req),
    .rd_row        (rd_row),
    .rd_gnt        (rd_gnt),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .free_valid    (free_valid),
    .free_words    (free_words),
    .ack_valid     (ack_valid),
    .ack_type      (ack_type),
    .ack_param0    (ack_param0),
    .ack_param1    (ack_param1),
    .rcv_valid     (rcv_valid),
    .rcv_type      (rcv_type),
    .rcv_param     (rcv_param),
    .rx_expected   (rx_expected),
    .restart_link  (restart_link),
    .hold_packets  (hold_packets),
    .await_restart (await_restart),
    .send_request  (send_request),
    .send_ack      (send_ack),
    .send_done     (send_done),
    .sent_request  (sent_request),
    .sent_ack      (sent_ack),
    .sent_done     (sent_done),
    .took_response (got_response),
    .next_ackid    (next_ackid),
    .oldest_ackid  (oldest_ackid),
    .link_up       (link_up),
    .link_enabled  (link_enabled),
    .wait_response (wait_response),
    .ev_tx_packet  (ev_tx_packet),
    .ev_lost       (ev_lost)
  );

  trk_link_rx u_rx (
    .clk                (clk),
    .rst_n              (rst_n),
    .enable             (enable),
    .rx_valid           (rx_valid),
    .rx_data            (rx_data),
    .rx_k               (rx_k),
    .room               (room),
    .rx_hold            (rx_hold),
    .rx_discard         (rx_discard),
    .rxw_valid          (rxw_valid),
    .rxw_data           (rxw_data),
    .rxw_first          (rxw_first),
    .rxw_end            (rxw_end),
    .rxw_good           (rxw_good),
    .ack_valid          (ack_valid),
    .ack_type           (ack_type),
    .ack_param0         (ack_param0),
    .ack_param1         (ack_param1),
    .rcv_valid          (rcv_valid),
    .rcv_type           (rcv_type),
    .rcv_param          (rcv_param),
    .expected           (rx_expected),
    .retry_stopped      (retry_stopped),
    .error_stopped      (error_stopped),
    .ev_rx_packet       (ev_rx_packet),
    .ev_rx_error        (ev_rx_error),
    .ev_retry           (ev_retry),
    .ev_link_request    (ev_link_request),
    .ev_trunk_request   (ev_trunk_request),
    .ev_trunk_ack       (ev_trunk_ack),
    .ev_trunk_done      (ev_trunk_done),
    .ev_restart_discard (ev_restart_discard)
  );

  // LINK_STATUS FIELDS
  assign status = {3'b000, wait_response, error_stopped, retry_stopped, link_enabled, link_up,
                   3'b000, rx_expected, 3'b000, oldest_ackid, 3'b000, next_ackid};

endmodule
