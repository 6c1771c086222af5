// Distributor, egress register, retry store and link 0's transmitter behind the core reset flop.
`include "release.svh"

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
`ifdef RELEASE_14
  input  logic             request_again,
  input  logic [3:1]       other_link_up,     // link up of links 1 to 3
`endif
  input  logic [3:1]       other_rd_req,      // requests of links 1 to 3
  input  logic [3:1][8:0]  other_rd_row,
  input  logic [3:0][63:0] macro_rdata,       // DOUT of the four macros, joined by the proof script

  // Unit outputs
  output logic             fabric_in_ready,
  output logic             dist_idle,
`ifdef RELEASE_14
  output logic             dist_drop,
`endif
  output logic [3:0]       rd_gnt,
  output logic [3:0]       rd_valid,
  output logic             tx_valid,
  output logic [31:0]      tx_data,
  output logic [3:0]       tx_k,
  output logic             tx_rd_req,
  output logic [8:0]       tx_rd_row,
  output logic             tx_free_valid,
  output logic [4:0]       tx_free_words,
  output logic             sent_request,
  output logic             sent_ack,
  output logic             sent_done,
  output logic             sent_finish,
  output logic             took_response,
  output logic [4:0]       next_ackid,
  output logic [4:0]       oldest_ackid,
  output logic             link_up,
  output logic             link_enabled,
  output logic             wait_response,
  output logic             ev_tx_packet,
  output logic [4:0]       ev_lost,
`ifdef RELEASE_14
  output logic             ev_early,
`endif

  // Macro pins
  output logic [3:0]       macro_enable,
  output logic [3:0]       macro_write,
  output logic [3:0][8:0]  macro_address,
  output logic [3:0][63:0] macro_wdata,

  // Observed for the checks
  output logic             core_reset_n,
  output logic             store_write,
  output logic [1:0]       store_write_link,
  output logic [7:0]       store_write_addr
);

  // CORE RESET
  // The core reset leaves the last flop of the top's reset chain, so it changes just after an
  // edge and is low for at least one edge. The run starts inside a reset.
  logic core_rst_n;

  initial core_rst_n = 1'b0;

  always_ff @(posedge clk)
    core_rst_n <= rst_n;

  assign core_reset_n = core_rst_n;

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
`ifdef RELEASE_14
    .link_up         ({other_link_up, link_up}),
`endif
    .hash_salt       (hash_salt),
    .link_bias       (link_bias),
    .free_valid      (free_valid_q),
    .free_words      (free_words_q),
    .hold            (restarting),
    .sequence_clear  (restart_flush),
    .idle            (dist_idle),
`ifdef RELEASE_14
    .ev_drop         (dist_drop),
`endif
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

  assign store_write      = egress_valid;
  assign store_write_link = egress_link;
  assign store_write_addr = egress_addr;

  // RETRY STORE
  // The other links' requests are registers on the core reset in the top, so they are held low
  // here while it lasts.
  logic [3:0]       rd_req;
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

  assign rd_req[3:1] = core_rst_n ? other_rd_req : 3'b000;
  assign rd_row[3:1] = other_rd_row;

  assign macro_enable  = {u_store.u_ram3.memory_enable, u_store.u_ram2.memory_enable,
                          u_store.u_ram1.memory_enable, u_store.u_ram0.memory_enable};
  assign macro_write   = {u_store.u_ram3.write_enable, u_store.u_ram2.write_enable,
                          u_store.u_ram1.write_enable, u_store.u_ram0.write_enable};
  assign macro_address = {u_store.u_ram3.addr, u_store.u_ram2.addr,
                          u_store.u_ram1.addr, u_store.u_ram0.addr};
  assign macro_wdata   = {u_store.u_ram3.wdata, u_store.u_ram2.wdata,
                          u_store.u_ram1.wdata, u_store.u_ram0.wdata};

  // LINK 0 TRANSMITTER
  trk_link_tx u_tx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .enable        (link_enable[0]),
    .ack_timeout   (ack_timeout),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_k          (tx_k),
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
    .free_valid    (tx_free_valid),
    .free_words    (tx_free_words),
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
`ifdef RELEASE_14
    .request_again (request_again),
`endif
    .sent_request  (sent_request),
    .sent_ack      (sent_ack),
    .sent_done     (sent_done),
    .sent_finish   (sent_finish),
    .took_response (took_response),
    .next_ackid    (next_ackid),
    .oldest_ackid  (oldest_ackid),
    .link_up       (link_up),
    .link_enabled  (link_enabled),
    .wait_response (wait_response),
    .ev_tx_packet  (ev_tx_packet),
`ifdef RELEASE_14
    .ev_early      (ev_early),
`endif
    .ev_lost       (ev_lost)
  );

  assign tx_rd_req = rd_req[0];
  assign tx_rd_row = rd_row[0];

endmodule
