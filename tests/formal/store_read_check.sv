// Kept reads of link 0 find their store rows written after the last core reset.
`include "release.svh"

module store_read_check (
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
  input  logic [3:0]       free_valid_q,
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
  input  logic [3:1]       other_link_up,
`endif
  input  logic [3:1]       other_rd_req,
  input  logic [3:1][8:0]  other_rd_row,
  input  logic [3:0][63:0] macro_rdata,
  input  logic [7:0]       watch_addr
);

  // UNIT
  logic            core_rst_n;
  logic            store_write;
  logic [1:0]      store_write_link;
  logic [7:0]      store_write_addr;
  logic [3:0]      rd_gnt, rd_valid;
  logic            rd_req;
  logic [8:0]      rd_row;

  store_read_unit u_unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .fabric_in_valid  (fabric_in_valid),
    .fabric_in_sop    (fabric_in_sop),
    .fabric_in_eop    (fabric_in_eop),
    .fabric_in_empty  (fabric_in_empty),
    .fabric_in_data   (fabric_in_data),
    .link_enable      (link_enable),
    .hash_salt        (hash_salt),
    .link_bias        (link_bias),
    .free_valid_q     (free_valid_q),
    .free_words_q     (free_words_q),
    .restarting       (restarting),
    .restart_flush    (restart_flush),
    .ack_timeout      (ack_timeout),
    .tx_ready         (tx_ready),
    .ack_valid        (ack_valid),
    .ack_type         (ack_type),
    .ack_param0       (ack_param0),
    .ack_param1       (ack_param1),
    .rcv_valid        (rcv_valid),
    .rcv_type         (rcv_type),
    .rcv_param        (rcv_param),
    .rx_expected      (rx_expected),
    .restart_link     (restart_link),
    .await_restart    (await_restart),
    .send_request     (send_request),
    .send_ack         (send_ack),
    .send_done        (send_done),
    .send_finish      (send_finish),
`ifdef RELEASE_14
    .request_again    (request_again),
    .other_link_up    (other_link_up),
    .dist_drop        (),
    .ev_early         (),
`endif
    .other_rd_req     (other_rd_req),
    .other_rd_row     (other_rd_row),
    .macro_rdata      (macro_rdata),
    .fabric_in_ready  (),
    .dist_idle        (),
    .rd_gnt           (rd_gnt),
    .rd_valid         (rd_valid),
    .tx_valid         (),
    .tx_data          (),
    .tx_k             (),
    .tx_rd_req        (rd_req),
    .tx_rd_row        (rd_row),
    .tx_free_valid    (),
    .tx_free_words    (),
    .sent_request     (),
    .sent_ack         (),
    .sent_done        (),
    .sent_finish      (),
    .took_response    (),
    .next_ackid       (),
    .oldest_ackid     (),
    .link_up          (),
    .link_enabled     (),
    .wait_response    (),
    .ev_tx_packet     (),
    .ev_lost          (),
    .macro_enable     (),
    .macro_write      (),
    .macro_address    (),
    .macro_wdata      (),
    .core_reset_n     (core_rst_n),
    .store_write      (store_write),
    .store_write_link (store_write_link),
    .store_write_addr (store_write_addr)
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
    else if (store_write && store_write_link == 2'd0 && store_write_addr == watch_addr)
      written <= 1'b1;

  // KEPT READS
  // The macro reads on the grant edge, and the data reaches the transmitter three cycles later.
  // It enters the FIFO only if the request was not discarded at its grant and no flush came in
  // the grant cycle or in the two cycles after it.
  logic       granted;
  logic [2:0] read_pipe;                      // grant, one stage a cycle
  logic [2:0] kept_pipe;                      // no discard or flush so far
  logic [2:0] stale_pipe;                     // watched row not yet written at the grant

  assign granted = rd_req && rd_gnt[0];

  always_ff @(posedge clk)
    if (!core_rst_n) begin
      read_pipe  <= '0;
      kept_pipe  <= '0;
      stale_pipe <= '0;
    end else begin
      read_pipe  <= {read_pipe[1:0], granted};
      kept_pipe  <= {kept_pipe[1] & ~u_unit.u_tx.flush, kept_pipe[0] & ~u_unit.u_tx.flush,
                     ~u_unit.u_tx.rd_discard & ~u_unit.u_tx.flush};
      stale_pipe <= {stale_pipe[1:0], rd_row[8:1] == watch_addr && !written};
    end

  always_comb
    if (core_rst_n) begin
      assert (u_unit.u_tx.fill_from_store == (read_pipe[2] && kept_pipe[2]));
`ifndef SENT_CHECK
      assert (!(read_pipe[2] && kept_pipe[2] && stale_pipe[2]));
`endif
    end

`ifdef SENT_CHECK
  // SENT WORDS
  // A FIFO entry is marked while it holds a word of a watched row read before the row was
  // written again. Entries are written at their place behind the write pointer even under a
  // flush, as in the transmitter. A consumed word is sent, and it also enters the CRC and the
  // held bytes of later words.
  logic [15:0] marked;

  always_ff @(posedge clk)
    if (!core_rst_n)
      marked <= '0;
    else
      for (int entry = 0; entry < 16; entry++)
        if (4'(4'(entry) - u_unit.u_tx.fifo_wp[3:0]) < 4'(u_unit.u_tx.fill_count))
          marked[entry] <= u_unit.u_tx.fill_from_store && stale_pipe[2];

  always_comb
    if (core_rst_n)
      assert (!(u_unit.u_tx.consume && marked[u_unit.u_tx.fifo_rp[3:0]]));
`endif

endmodule
