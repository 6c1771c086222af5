// Distributor, egress register, retry store and link 0's transmitter, with a watched store beat.
module store_read_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fabric_in_valid,
  input  logic             fabric_in_sop,
  input  logic             fabric_in_eop,
  input  logic [3:0]       fabric_in_empty,
  input  logic [127:0]     fabric_in_data,
  input  logic [3:0]       link_enable,
  input  logic [15:0]      hash_salt,
  input  logic [7:0]       link_bias,
  input  logic [3:0]       free_valid_q,      // released words of the four links
  input  logic [3:0][4:0]  free_words_q,
  input  logic             restarting,
  input  logic             restart_flush,
  input  logic [15:0]      ack_timeout,
  input  logic             tx_ready,
  input  logic             ack_valid,
  input  logic [2:0]       ack_type,
  input  logic [4:0]       ack_param0,
  input  logic [4:0]       ack_param1,
  input  logic             rcv_valid,
  input  logic [2:0]       rcv_type,
  input  logic [4:0]       rcv_param,
  input  logic [4:0]       rx_expected,
  input  logic             restart_link,
  input  logic             await_restart,
  input  logic             send_request,
  input  logic             send_ack,
  input  logic             send_done,
  input  logic             send_finish,
  input  logic [3:1]       other_rd_req,      // requests of links 1 to 3
  input  logic [3:1][8:0]  other_rd_row,
  input  logic [7:0]       watch_addr
);

  // CORE RESET
  logic core_rst_n;

  initial core_rst_n = 1'b0;

  always_ff @(posedge clk)
    core_rst_n <= rst_n;

  // FABRIC FRAMING
  // Every packet taken from fabric_in after a core reset starts with sop and ends with eop. The
  // interface leaves open whether the fabric may finish a packet that a core reset cut, so this
  // rule is an input assumption of the run.
  logic fabric_in_ready;
  logic fabric_take;
  logic fabric_open;

  assign fabric_take = fabric_in_valid & fabric_in_ready;

  always_ff @(posedge clk)
    if (!core_rst_n)
      fabric_open <= 1'b0;
    else if (fabric_take)
      fabric_open <= ~fabric_in_eop;

  always_comb
    if (core_rst_n && fabric_take)
      assume (fabric_in_sop == ~fabric_open);

  // DISTRIBUTOR
  logic         dist_valid;
  logic [1:0]   dist_link;
  logic [7:0]   dist_addr;
  logic         dist_sop, dist_eop;
  logic [3:0]   dist_empty;
  logic [127:0] dist_data;

  trk_distributor #(.FLOWS(32)) u_dist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .fabric_in_valid (fabric_in_valid),
    .fabric_in_sop   (fabric_in_sop),
    .fabric_in_eop   (fabric_in_eop),
    .fabric_in_empty (fabric_in_empty),
    .fabric_in_data  (fabric_in_data),
    .fabric_in_ready (fabric_in_ready),
    .link_enable     (link_enable),
    .hash_salt       (hash_salt),
    .link_bias       (link_bias),
    .free_valid      (free_valid_q),
    .free_words      (free_words_q),
    .hold            (restarting),
    .sequence_clear  (restart_flush),
    .idle            (),
    .dist_valid      (dist_valid),
    .dist_link       (dist_link),
    .dist_addr       (dist_addr),
    .dist_sop        (dist_sop),
    .dist_eop        (dist_eop),
    .dist_empty      (dist_empty),
    .dist_data       (dist_data)
  );

  // EGRESS REGISTER
  // The statements of the top, taken from the sources by the proof script.
  logic scan_en;

  assign scan_en = 1'b0;

  `include "egress_register.svh"

  // RETRY STORE
  logic [3:0]       rd_req, rd_gnt, rd_valid;
  logic [3:0][8:0]  rd_row;
  logic [3:0][63:0] rd_data;

  trk_retry_store u_store (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (1'b0),
    .wr_valid (egress_valid),
    .wr_link  (egress_link),
    .wr_addr  (egress_addr),
    .wr_data  (egress_data),
    .rd_req   (rd_req),
    .rd_row   (rd_row),
    .rd_gnt   (rd_gnt),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  assign rd_req[3:1] = other_rd_req;
  assign rd_row[3:1] = other_rd_row;

  // LINK 0 TRANSMITTER
  trk_link_tx u_tx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .enable        (link_enable[0]),
    .ack_timeout   (ack_timeout),
    .tx_valid      (),
    .tx_data       (),
    .tx_k          (),
    .tx_ready      (tx_ready),
    .in_valid      (egress_link_valid[0]),
    .in_sop        (egress_sop),
    .in_eop        (egress_eop),
    .in_empty      (egress_empty),
    .in_addr       (egress_addr),
    .in_data       (egress_data),
    .rd_req        (rd_req[0]),
    .rd_row        (rd_row[0]),
    .rd_gnt        (rd_gnt[0]),
    .rd_valid      (rd_valid[0]),
    .rd_data       (rd_data[0]),
    .free_valid    (),
    .free_words    (),
    .ack_valid     (ack_valid),
    .ack_type      (ack_type),
    .ack_param0    (ack_param0),
    .ack_param1    (ack_param1),
    .rcv_valid     (rcv_valid),
    .rcv_type      (rcv_type),
    .rcv_param     (rcv_param),
    .rx_expected   (rx_expected),
    .restart_link  (restart_link),
    .hold_packets  (restarting),
    .await_restart (await_restart),
    .send_request  (send_request),
    .send_ack      (send_ack),
    .send_done     (send_done),
    .send_finish   (send_finish),
    .sent_request  (),
    .sent_ack      (),
    .sent_done     (),
    .sent_finish   (),
    .took_response (),
    .next_ackid    (),
    .oldest_ackid  (),
    .link_up       (),
    .link_enabled  (),
    .wait_response (),
    .ev_tx_packet  (),
    .ev_lost       ()
  );

  // WATCHED BEAT
  // Beat a of link 0 fills rows 2a and 2a+1 of the link. The flag clears in every core reset
  // and sets with a write of the beat outside it.
  logic [7:0] watch;
  logic       first;
  logic       written;

  initial first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    watch <= watch_addr;
  end

  always_comb
    if (!first)
      assume (watch_addr == watch);

  always_ff @(posedge clk)
    if (!core_rst_n)
      written <= 1'b0;
    else if (egress_valid && egress_link == 2'd0 && egress_addr == watch_addr)
      written <= 1'b1;

  always_comb
    if (core_rst_n && rd_req[0] && rd_gnt[0] && rd_row[0][8:1] == watch_addr)
      assert (written);

endmodule
